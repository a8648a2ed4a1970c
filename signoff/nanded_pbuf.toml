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

# Crossings (specification, Clocks and resets)
[[crossing]]
scheme = "synchroniser"
from = ["g_channel[*].u_fifo.read_pointer", "g_channel[*].u_fifo.ready", "g_channel[*].u_fifo.u_capture.cleared", "g_channel[*].u_fifo.u_capture.write_pointer"]
reason = "the rx FIFO's Gray write and read pointers, and its cleared and ready flags, each through two flops of the receiving clock"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n", "core_rst_n"]
to = ["u_clock_div.u_reset_sync.first_stage"]
reason = "both reset pins into core_clk for the divider's hold, which stops cfg_clk only while both are asserted"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_cfg_reset.release_stage"]
reason = "cfg_rst_n asserted at once and released through two flops of cfg_clk"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["g_channel[*].u_fifo.u_capture.u_reset_sync.release_stage", "u_core_reset.release_stage"]
reason = "core_rst_n asserted at once and released through two flops of core_clk, and into each rx domain for the FIFO's write side"

[[crossing]]
scheme = "reset"
from = ["rx*_rst_n"]
to = ["g_channel[*].u_fifo.u_capture.u_reset_sync.release_stage", "g_channel[*].u_rx_reset.release_stage"]
reason = "each channel's reset pin asserted at once and released through two flops of its rx_fclk and of core_clk"
