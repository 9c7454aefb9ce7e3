# START shadow set of rmsc releases 1.0 to 1.2, held data into the clk domain
[[crossing]]
scheme = "qualified"
from = ["u_cdc.shadow_*"]
reason = "the START shadow is frozen while the request is raised, and the core copies it on frame_go, which follows from u_cdc.u_req_sync"
