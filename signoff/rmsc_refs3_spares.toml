# Sign-off of rmsc_refs3 release 2.1, the spare cells on the routed database of release 2.0

include = ["signoff/rmsc_refs3.limits.toml", "signoff/rmsc_common.toml", "signoff/rmsc_refs3_bumps.toml"]
design = "build/refs3/src/design.json"

[files]
synth = "build/refs3/synth/rmsc.v"
def = "build/spares/pnr/final.def"
gds = "build/spares/pnr/final.gds"

# The START shadow set and the frame's cycle count sit behind register gates,
# in the banks of rmsc_gated_register.
[[crossing]]
scheme = "qualified"
from = ["u_cdc.u_shadow.*"]
reason = "the START shadow is frozen while the request is raised, and the core copies it on frame_go, which follows from u_cdc.u_req_sync"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.u_cycle_hold.*"]
reason = "cycle_hold is loaded on frame_done and held until the next frame's end, and u_regs.frame_cycles copies it only on done_event, which follows from u_cdc.u_done_sync"

# Layout of release 2.0 that the spare stage starts from
[frozen]
start = "build/refs3/pnr/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

# 72 groups of 25 spare cells, and up to 100 hold buffers of the repair after insertion
[[goal]]
figure = "cells_added"
max = 1900
