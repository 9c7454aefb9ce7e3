# Sign-off settings that release 1.0 and its ECOs share

# Modes
[[mode]]
name = "func"
sdc = ["constraints/rmsc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rmsc_shift.sdc"]

# Port budgets that the specification states beside the limits
[[timing.port]]
name = ["hresetn"]
modes = ["func"]
input_ns = [0.0, 1.03]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_en"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# Functional ports keep their budgets in mode shift
[[timing.port]]
name = ["tile_*", "refw_*", "preq_*", "patch_*", "bayer_*", "wpl_*"]
modes = ["shift"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = ["vec_*"]
modes = ["shift"]
input_ns = [0.0, 0.41]
output_ns = [0.0, 0.41]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = ["ahb_*", "irq", "hresetn"]
modes = ["shift"]
input_ns = [0.0, 1.03]
output_ns = [0.0, 1.03]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# Macros, with the project's own models
[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps every flop for its scan twin and stitches the chains; the RTL ties scan_out low"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asynchronous at the pin and enters each domain through its own rmsc_sync; the test bypass is cut by test_mode = 0"

[[crossing]]
scheme = "synchroniser"
from = ["hreset_core_n"]
reason = "the retimed hresetn reaches the clk domain through u_cdc.u_hreset_sync"

# Handshake between the domains
[[crossing]]
scheme = "synchroniser"
from = ["rst_retime_n", "u_cdc.req", "u_cdc.ack", "u_cdc.done_toggle"]
reason = "the end of the core reset, the START request, its acknowledge and the frame-done toggle each pass an rmsc_sync"


# Inputs that the design leaves unread
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "only ahb_htrans[1] tells a NONSEQ or SEQ transfer from IDLE or BUSY"

[[allow]]
what = "unread_input"
names = ["tile_data[120]", "tile_data[121]", "tile_data[122]", "tile_data[123]",
         "tile_data[124]", "tile_data[125]", "tile_data[126]", "tile_data[127]",
         "patch_data[120]", "patch_data[121]", "patch_data[122]", "patch_data[123]",
         "patch_data[124]", "patch_data[125]", "patch_data[126]", "patch_data[127]"]
reason = "bits 127 to 120 of a tile or patch beat carry nothing"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[8]", "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]",
         "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]",
         "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]",
         "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "no register has a writable field in bits 15 to 8 or 31 to 24"
