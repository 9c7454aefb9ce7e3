# Sign-off of rmsc release 1.2, a functional ECO on the routed database of release 1.1

include = ["signoff/rmsc.limits.toml", "signoff/rmsc_common.toml", "signoff/rmsc_shadow.toml", "signoff/rmsc_bumps.toml"]
design = "build/eco2/src/design.json"

[files]
synth = "build/eco2/synth/rmsc.v"
def = "build/eco2/pnr/final.def"
gds = "build/eco2/pnr/final.gds"

# The frame's cycle count crosses into hclk as held data, loaded on the
# done_event of the same toggle.
[[crossing]]
scheme = "qualified"
from = ["u_cdc.cycle_hold*"]
reason = "cycle_hold is loaded on frame_done and held until the next frame's end, and u_regs.frame_cycles copies it only on done_event, which follows from u_cdc.u_done_sync"

# Layout of release 1.1 that the ECO starts from
[frozen]
start = "build/eco1/pnr/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
# the 153 cells of release 1.1 that drove only the replaced count, read and ID logic, which the
# ECO removes (build/eco2/pnr/reports/eco_cells.txt)
except = [
  "_066422_", "_066505_", "_066507_", "_066509_", "_066511_", "_066513_",
  "_066515_", "_066517_", "_066518_", "_066520_", "eco1__049896_", "eco1__049898_",
  "eco1__049925_", "eco1__049930_", "eco1__064479_", "eco1__064480_", "eco1__064481_", "eco1__064484_",
  "eco1__064488_", "eco1__064491_", "eco1__064495_", "eco1__064497_", "eco1__064499_", "eco1__064502_",
  "eco1__064504_", "eco1__064509_", "eco1__064510_", "eco1__064511_", "eco1__066974_", "eco1__066975_",
  "eco1__066976_", "eco1__066977_", "eco1__066978_", "eco1__066979_", "eco1__066980_", "eco1__066981_",
  "eco1__066982_", "eco1__066983_", "eco1__066984_", "eco1__067367_", "eco1__067368_", "eco1__067369_",
  "eco1__067370_", "eco1__067371_", "eco1__067372_", "eco1__067373_", "eco1__067374_", "eco1__067375_",
  "eco1__067376_", "eco1__067377_", "eco1__067380_", "eco1__067381_", "eco1__067382_", "eco1__067383_",
  "eco1__067385_", "eco1__067386_", "eco1__067388_", "eco1__067389_", "eco1__067390_", "eco1__067391_",
  "eco1__067392_", "eco1__067393_", "eco1__067394_", "eco1__067395_", "eco1__067396_", "eco1__067397_",
  "eco1__067398_", "eco1__067399_", "eco1__067400_", "eco1__067402_", "eco1__067403_", "eco1__067404_",
  "eco1__067405_", "eco1__067406_", "eco1__067408_", "eco1__067409_", "eco1__067410_", "eco1__067411_",
  "eco1__067412_", "eco1__067413_", "eco1__067414_", "eco1__067415_", "eco1__067417_", "eco1__067418_",
  "eco1__067419_", "eco1__067420_", "eco1__067421_", "eco1__067423_", "eco1__067425_", "eco1__067427_",
  "load_slew29176", "load_slew29240", "load_slew29241", "load_slew29275", "load_slew29294", "rebuffer18397",
  "rebuffer18557", "rebuffer25318", "rebuffer29332", "rebuffer29337", "rebuffer29338", "rebuffer29340",
  "rebuffer29352", "rebuffer29354", "rebuffer29356", "rebuffer29359", "rebuffer29364", "rebuffer29365",
  "rebuffer8858", "rebuffer8859", "rebuffer8861", "remap19301", "remap19458", "remap19460",
  "remap22468", "remap22589", "remap22590", "remap22591", "remap22613", "remap22649",
  "remap22650", "remap22651", "remap22722", "remap24798", "remap24918", "remap28324",
  "remap28325", "remap28326", "remap28327", "remap28432", "remap29370", "remap29371",
  "remap29372", "remap29373", "remap29374", "remap29375", "remap29376", "remap29377",
  "remap29378", "remap29379", "remap29380", "remap29381", "remap29382", "remap29383",
  "remap29384", "remap29385", "remap29386", "remap29387", "remap29388", "remap29389",
  "remap29390", "remap29391", "remap29392",
]
reason = "the ECO removes the start cells that drive nothing once the changed registers take their new logic"

[[goal]]
figure = "cells_moved"
max = 0

# The plan copies 229 cells and 24 registers and adds about three clock leaf buffers. Release 1.1's
# repair added about half as many cells again as it copied, and the plan leaves about 155 start
# cells driving nothing.
[[goal]]
figure = "cells_added"
max = 450

[[goal]]
figure = "cells_removed"
max = 200
