# Sign-off of rmsc release 1.1, a functional ECO on the routed database of release 1.0

include = ["signoff/rmsc.limits.toml", "signoff/rmsc_common.toml", "signoff/rmsc_bumps.toml"]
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
except = []
reason = "the cells that drove only the old read and address logic are removed by the ECO"

[[goal]]
figure = "cells_moved"
max = 0
