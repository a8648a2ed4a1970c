include = "signoff/nanded_pbuf.limits.toml"
design = "design.json"
# About 420,000 instances with fill: the routing check alone took 52 minutes at two jobs
patience = 4

[files]
synth = "build/synth/nanded_pbuf.v"
def = "build/final/nanded_pbuf.def"
gds = "build/final/nanded_pbuf.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/macros/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/macros/fakeregfile_32x46.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

# Ports that the locked limits leave out; the specification gives their reasons
[[timing.port]]
name = ["fc*_grant*", "cfg_phase"]
modes = ["func"]
output_ns = [0.0, 0.30]

[[timing.port]]
name = ["irq"]
modes = ["func"]
output_ns = [0.0, 0.60]

[[timing.port]]
name = ["test_mode"]
input_ns = [0.0, 0.33]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.30]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.30]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Shift mode times the functional interfaces to the same budgets
[[timing.port]]
name = ["rx*_data*", "rx*_frame*"]
modes = ["shift"]
input_ns = [0.33, 0.67]

[[timing.port]]
name = ["eg*"]
modes = ["shift"]
output_ns = [0.0, 0.30]
input_ns = [0.0, 0.33]

[[timing.port]]
name = ["s_axil_*", "irq"]
modes = ["shift"]
input_ns = [0.0, 0.60]
output_ns = [0.0, 0.60]

[[timing.port]]
name = ["fc*_grant*", "cfg_phase"]
modes = ["shift"]
output_ns = [0.0, 0.30]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained after placement; functional mode holds the test inputs at 0"

# AXI4-Lite pins that the register block never reads or drives (interface, Registers)
[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awprot", "s_axil_arprot", "s_axil_wstrb", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]"]
reason = "accesses are 32 bits wide and aligned, wstrb and the protection bits are ignored, and no register has a writable bit above 28"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp", "s_axil_rresp"]
reason = "every access is answered OKAY: an address not in the map reads 0 and ignores writes"
