# Sign-off of rmsc release 1.1, a functional ECO on the routed database of release 1.0

include = ["signoff/rmsc.limits.toml", "signoff/rmsc_common.toml", "signoff/rmsc_shadow.toml", "signoff/rmsc_bumps.toml"]
design = "build/eco1/src/design.json"

[files]
synth = "build/eco1/synth/rmsc.v"
def = "build/eco1/pnr/final.def"
gds = "build/eco1/pnr/final.gds"

# The frame's cycle count crosses into hclk as held data, loaded on the
# done_event of the same toggle.
[[crossing]]
scheme = "qualified"
from = ["u_cdc.cycle_hold*"]
reason = "cycle_hold is loaded on frame_done and held until the next frame's end, and u_regs.frame_cycles copies it only on done_event, which follows from u_cdc.u_done_sync"

# Layout of release 1.0 that the ECO starts from
[frozen]
start = "build/pnr/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
# the 115 cells that drove only the replaced read, address and frame-done logic, which the ECO
# removes (build/eco1/pnr/reports/eco_cells.txt)
except = [
  "_066375_", "_066378_", "_066381_", "_066384_", "_066385_", "_066386_", "_066388_", "_066389_",
  "_066404_", "_066407_", "_066409_", "_066410_", "_066414_", "_066417_", "_066418_", "_066420_",
  "_066425_", "_066428_", "_066431_", "_066433_", "_066436_", "_066442_", "_066444_", "_066446_",
  "_066447_", "_066450_", "_066451_", "_066452_", "_066453_", "_066458_", "_066459_", "_066460_",
  "_066463_", "_066465_", "_066467_", "_066469_", "_066471_", "_066473_", "_066475_", "_066477_",
  "_066481_", "_066482_", "_066485_", "_066487_", "_066488_", "_066490_", "_066491_", "_066493_",
  "_066494_", "_066496_", "_066497_", "_066500_", "_066501_", "_066503_", "_082534_", "_082535_",
  "_082686_", "_083197_", "_083198_", "_083240_", "_083241_", "_083242_", "_083243_", "_083244_",
  "_083245_", "_083246_", "_083247_", "_083248_", "_083249_", "_083250_", "_083251_", "_083252_",
  "_083253_", "_083254_", "_083255_", "rebuffer22998", "rebuffer23030", "rebuffer24593", "rebuffer9475", "rebuffer9998",
  "remap14990", "remap15002", "remap15118", "remap15119", "remap19459", "remap19506", "remap19546", "remap19572",
  "remap19573", "remap19575", "remap19608", "remap19609", "remap19674", "remap19715", "remap19716", "remap22628",
  "remap22629", "remap22632", "remap22643", "remap22706", "remap22707", "remap22708", "remap24847", "remap24854",
  "remap24921", "remap24922", "remap24939", "remap28333", "remap28334", "remap28415", "remap28416", "remap28417",
  "remap28523", "remap28524", "remap28631",
]
reason = "the ECO removes the start cells that drive nothing once the changed registers take their new logic"

[[goal]]
figure = "cells_moved"
max = 0

# about 450 cells of new logic and registers, eight clock leaf buffers and the repair of the new nets
[[goal]]
figure = "cells_added"
max = 800

[[goal]]
figure = "cells_removed"
max = 150
