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

# Each memory draws the specification's power alone: sign-off adds power.macro_mw to what Liberty
# states, so it reads copies of the platform's views without their energy and leakage
# (scripts/memory_views.tcl, make views).
[[macro]]
name = "fakeram7_256x256"
model = ["tb/macros/fakeram7_256x256.sv"]
lib = "build/views/fakeram7_256x256.lib"

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.sv"]
lib = "build/views/fakeram7_256x32.lib"

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/macros/fakeregfile_32x46.sv"]
lib = "build/views/fakeregfile_32x46.lib"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]
lib = "build/views/fakeregfile_128x64.lib"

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

# Drop analysis sources: the M9 nodes under each bump's 16 um pad, 50 um pitch per rail, written by
# scripts/bump_sources.py from the final DEF
[power]
sources.VDD = [
  ["M9", 9.1, 9.1], ["M9", 9.1, 14.5], ["M9", 9.1, 19.9], ["M9", 14.5, 9.1], ["M9", 14.5, 14.5], ["M9", 14.5, 19.9], ["M9", 19.9, 9.1], ["M9", 19.9, 14.5], ["M9", 19.9, 19.9],   # bump at 12.5 12.5
  ["M9", 57.7, 9.1], ["M9", 57.7, 14.5], ["M9", 57.7, 19.9], ["M9", 63.1, 9.1], ["M9", 63.1, 14.5], ["M9", 63.1, 19.9], ["M9", 68.5, 9.1], ["M9", 68.5, 14.5], ["M9", 68.5, 19.9],   # bump at 62.5 12.5
  ["M9", 106.3, 9.1], ["M9", 106.3, 14.5], ["M9", 106.3, 19.9], ["M9", 111.7, 9.1], ["M9", 111.7, 14.5], ["M9", 111.7, 19.9], ["M9", 117.1, 9.1], ["M9", 117.1, 14.5], ["M9", 117.1, 19.9],   # bump at 112.5 12.5
  ["M9", 154.9, 9.1], ["M9", 154.9, 14.5], ["M9", 154.9, 19.9], ["M9", 160.3, 9.1], ["M9", 160.3, 14.5], ["M9", 160.3, 19.9], ["M9", 165.7, 9.1], ["M9", 165.7, 14.5], ["M9", 165.7, 19.9],   # bump at 162.5 12.5
  ["M9", 208.9, 9.1], ["M9", 208.9, 14.5], ["M9", 208.9, 19.9], ["M9", 214.3, 9.1], ["M9", 214.3, 14.5], ["M9", 214.3, 19.9], ["M9", 219.7, 9.1], ["M9", 219.7, 14.5], ["M9", 219.7, 19.9],   # bump at 212.5 12.5
  ["M9", 9.1, 57.7], ["M9", 9.1, 63.1], ["M9", 9.1, 68.5], ["M9", 14.5, 57.7], ["M9", 14.5, 63.1], ["M9", 14.5, 68.5], ["M9", 19.9, 57.7], ["M9", 19.9, 63.1], ["M9", 19.9, 68.5],   # bump at 12.5 62.5
  ["M9", 57.7, 57.7], ["M9", 57.7, 63.1], ["M9", 57.7, 68.5], ["M9", 63.1, 57.7], ["M9", 63.1, 63.1], ["M9", 63.1, 68.5], ["M9", 68.5, 57.7], ["M9", 68.5, 63.1], ["M9", 68.5, 68.5],   # bump at 62.5 62.5
  ["M9", 106.3, 57.7], ["M9", 106.3, 63.1], ["M9", 106.3, 68.5], ["M9", 111.7, 57.7], ["M9", 111.7, 63.1], ["M9", 111.7, 68.5], ["M9", 117.1, 57.7], ["M9", 117.1, 63.1], ["M9", 117.1, 68.5],   # bump at 112.5 62.5
  ["M9", 154.9, 57.7], ["M9", 154.9, 63.1], ["M9", 154.9, 68.5], ["M9", 160.3, 57.7], ["M9", 160.3, 63.1], ["M9", 160.3, 68.5], ["M9", 165.7, 57.7], ["M9", 165.7, 63.1], ["M9", 165.7, 68.5],   # bump at 162.5 62.5
  ["M9", 208.9, 57.7], ["M9", 208.9, 63.1], ["M9", 208.9, 68.5], ["M9", 214.3, 57.7], ["M9", 214.3, 63.1], ["M9", 214.3, 68.5], ["M9", 219.7, 57.7], ["M9", 219.7, 63.1], ["M9", 219.7, 68.5],   # bump at 212.5 62.5
  ["M9", 9.1, 106.3], ["M9", 9.1, 111.7], ["M9", 9.1, 117.1], ["M9", 14.5, 106.3], ["M9", 14.5, 111.7], ["M9", 14.5, 117.1], ["M9", 19.9, 106.3], ["M9", 19.9, 111.7], ["M9", 19.9, 117.1],   # bump at 12.5 112.5
  ["M9", 57.7, 106.3], ["M9", 57.7, 111.7], ["M9", 57.7, 117.1], ["M9", 63.1, 106.3], ["M9", 63.1, 111.7], ["M9", 63.1, 117.1], ["M9", 68.5, 106.3], ["M9", 68.5, 111.7], ["M9", 68.5, 117.1],   # bump at 62.5 112.5
  ["M9", 106.3, 106.3], ["M9", 106.3, 111.7], ["M9", 106.3, 117.1], ["M9", 111.7, 106.3], ["M9", 111.7, 111.7], ["M9", 111.7, 117.1], ["M9", 117.1, 106.3], ["M9", 117.1, 111.7], ["M9", 117.1, 117.1],   # bump at 112.5 112.5
  ["M9", 154.9, 106.3], ["M9", 154.9, 111.7], ["M9", 154.9, 117.1], ["M9", 160.3, 106.3], ["M9", 160.3, 111.7], ["M9", 160.3, 117.1], ["M9", 165.7, 106.3], ["M9", 165.7, 111.7], ["M9", 165.7, 117.1],   # bump at 162.5 112.5
  ["M9", 208.9, 106.3], ["M9", 208.9, 111.7], ["M9", 208.9, 117.1], ["M9", 214.3, 106.3], ["M9", 214.3, 111.7], ["M9", 214.3, 117.1], ["M9", 219.7, 106.3], ["M9", 219.7, 111.7], ["M9", 219.7, 117.1],   # bump at 212.5 112.5
  ["M9", 9.1, 154.9], ["M9", 9.1, 160.3], ["M9", 9.1, 165.7], ["M9", 14.5, 154.9], ["M9", 14.5, 160.3], ["M9", 14.5, 165.7], ["M9", 19.9, 154.9], ["M9", 19.9, 160.3], ["M9", 19.9, 165.7],   # bump at 12.5 162.5
  ["M9", 57.7, 154.9], ["M9", 57.7, 160.3], ["M9", 57.7, 165.7], ["M9", 63.1, 154.9], ["M9", 63.1, 160.3], ["M9", 63.1, 165.7], ["M9", 68.5, 154.9], ["M9", 68.5, 160.3], ["M9", 68.5, 165.7],   # bump at 62.5 162.5
  ["M9", 106.3, 154.9], ["M9", 106.3, 160.3], ["M9", 106.3, 165.7], ["M9", 111.7, 154.9], ["M9", 111.7, 160.3], ["M9", 111.7, 165.7], ["M9", 117.1, 154.9], ["M9", 117.1, 160.3], ["M9", 117.1, 165.7],   # bump at 112.5 162.5
  ["M9", 154.9, 154.9], ["M9", 154.9, 160.3], ["M9", 154.9, 165.7], ["M9", 160.3, 154.9], ["M9", 160.3, 160.3], ["M9", 160.3, 165.7], ["M9", 165.7, 154.9], ["M9", 165.7, 160.3], ["M9", 165.7, 165.7],   # bump at 162.5 162.5
  ["M9", 208.9, 154.9], ["M9", 208.9, 160.3], ["M9", 208.9, 165.7], ["M9", 214.3, 154.9], ["M9", 214.3, 160.3], ["M9", 214.3, 165.7], ["M9", 219.7, 154.9], ["M9", 219.7, 160.3], ["M9", 219.7, 165.7],   # bump at 212.5 162.5
  ["M9", 9.1, 208.9], ["M9", 9.1, 214.3], ["M9", 9.1, 219.7], ["M9", 14.5, 208.9], ["M9", 14.5, 214.3], ["M9", 14.5, 219.7], ["M9", 19.9, 208.9], ["M9", 19.9, 214.3], ["M9", 19.9, 219.7],   # bump at 12.5 212.5
  ["M9", 57.7, 208.9], ["M9", 57.7, 214.3], ["M9", 57.7, 219.7], ["M9", 63.1, 208.9], ["M9", 63.1, 214.3], ["M9", 63.1, 219.7], ["M9", 68.5, 208.9], ["M9", 68.5, 214.3], ["M9", 68.5, 219.7],   # bump at 62.5 212.5
  ["M9", 106.3, 208.9], ["M9", 106.3, 214.3], ["M9", 106.3, 219.7], ["M9", 111.7, 208.9], ["M9", 111.7, 214.3], ["M9", 111.7, 219.7], ["M9", 117.1, 208.9], ["M9", 117.1, 214.3], ["M9", 117.1, 219.7],   # bump at 112.5 212.5
  ["M9", 154.9, 208.9], ["M9", 154.9, 214.3], ["M9", 154.9, 219.7], ["M9", 160.3, 208.9], ["M9", 160.3, 214.3], ["M9", 160.3, 219.7], ["M9", 165.7, 208.9], ["M9", 165.7, 214.3], ["M9", 165.7, 219.7],   # bump at 162.5 212.5
  ["M9", 208.9, 208.9], ["M9", 208.9, 214.3], ["M9", 208.9, 219.7], ["M9", 214.3, 208.9], ["M9", 214.3, 214.3], ["M9", 214.3, 219.7], ["M9", 219.7, 208.9], ["M9", 219.7, 214.3], ["M9", 219.7, 219.7],   # bump at 212.5 212.5
  ["M9", 9.1, 257.5], ["M9", 9.1, 262.9], ["M9", 9.1, 268.3], ["M9", 14.5, 257.5], ["M9", 14.5, 262.9], ["M9", 14.5, 268.3], ["M9", 19.9, 257.5], ["M9", 19.9, 262.9], ["M9", 19.9, 268.3],   # bump at 12.5 262.5
  ["M9", 57.7, 257.5], ["M9", 57.7, 262.9], ["M9", 57.7, 268.3], ["M9", 63.1, 257.5], ["M9", 63.1, 262.9], ["M9", 63.1, 268.3], ["M9", 68.5, 257.5], ["M9", 68.5, 262.9], ["M9", 68.5, 268.3],   # bump at 62.5 262.5
  ["M9", 106.3, 257.5], ["M9", 106.3, 262.9], ["M9", 106.3, 268.3], ["M9", 111.7, 257.5], ["M9", 111.7, 262.9], ["M9", 111.7, 268.3], ["M9", 117.1, 257.5], ["M9", 117.1, 262.9], ["M9", 117.1, 268.3],   # bump at 112.5 262.5
  ["M9", 154.9, 257.5], ["M9", 154.9, 262.9], ["M9", 154.9, 268.3], ["M9", 160.3, 257.5], ["M9", 160.3, 262.9], ["M9", 160.3, 268.3], ["M9", 165.7, 257.5], ["M9", 165.7, 262.9], ["M9", 165.7, 268.3],   # bump at 162.5 262.5
  ["M9", 208.9, 257.5], ["M9", 208.9, 262.9], ["M9", 208.9, 268.3], ["M9", 214.3, 257.5], ["M9", 214.3, 262.9], ["M9", 214.3, 268.3], ["M9", 219.7, 257.5], ["M9", 219.7, 262.9], ["M9", 219.7, 268.3],   # bump at 212.5 262.5
  ["M9", 9.1, 306.1], ["M9", 9.1, 311.5], ["M9", 9.1, 316.9], ["M9", 14.5, 306.1], ["M9", 14.5, 311.5], ["M9", 14.5, 316.9], ["M9", 19.9, 306.1], ["M9", 19.9, 311.5], ["M9", 19.9, 316.9],   # bump at 12.5 312.5
  ["M9", 57.7, 306.1], ["M9", 57.7, 311.5], ["M9", 57.7, 316.9], ["M9", 63.1, 306.1], ["M9", 63.1, 311.5], ["M9", 63.1, 316.9], ["M9", 68.5, 306.1], ["M9", 68.5, 311.5], ["M9", 68.5, 316.9],   # bump at 62.5 312.5
  ["M9", 106.3, 306.1], ["M9", 106.3, 311.5], ["M9", 106.3, 316.9], ["M9", 111.7, 306.1], ["M9", 111.7, 311.5], ["M9", 111.7, 316.9], ["M9", 117.1, 306.1], ["M9", 117.1, 311.5], ["M9", 117.1, 316.9],   # bump at 112.5 312.5
  ["M9", 154.9, 306.1], ["M9", 154.9, 311.5], ["M9", 154.9, 316.9], ["M9", 160.3, 306.1], ["M9", 160.3, 311.5], ["M9", 160.3, 316.9], ["M9", 165.7, 306.1], ["M9", 165.7, 311.5], ["M9", 165.7, 316.9],   # bump at 162.5 312.5
  ["M9", 208.9, 306.1], ["M9", 208.9, 311.5], ["M9", 208.9, 316.9], ["M9", 214.3, 306.1], ["M9", 214.3, 311.5], ["M9", 214.3, 316.9], ["M9", 219.7, 306.1], ["M9", 219.7, 311.5], ["M9", 219.7, 316.9],   # bump at 212.5 312.5
  ["M9", 9.1, 354.7], ["M9", 9.1, 360.1], ["M9", 9.1, 365.5], ["M9", 14.5, 354.7], ["M9", 14.5, 360.1], ["M9", 14.5, 365.5], ["M9", 19.9, 354.7], ["M9", 19.9, 360.1], ["M9", 19.9, 365.5],   # bump at 12.5 362.5
  ["M9", 57.7, 354.7], ["M9", 57.7, 360.1], ["M9", 57.7, 365.5], ["M9", 63.1, 354.7], ["M9", 63.1, 360.1], ["M9", 63.1, 365.5], ["M9", 68.5, 354.7], ["M9", 68.5, 360.1], ["M9", 68.5, 365.5],   # bump at 62.5 362.5
  ["M9", 106.3, 354.7], ["M9", 106.3, 360.1], ["M9", 106.3, 365.5], ["M9", 111.7, 354.7], ["M9", 111.7, 360.1], ["M9", 111.7, 365.5], ["M9", 117.1, 354.7], ["M9", 117.1, 360.1], ["M9", 117.1, 365.5],   # bump at 112.5 362.5
  ["M9", 154.9, 354.7], ["M9", 154.9, 360.1], ["M9", 154.9, 365.5], ["M9", 160.3, 354.7], ["M9", 160.3, 360.1], ["M9", 160.3, 365.5], ["M9", 165.7, 354.7], ["M9", 165.7, 360.1], ["M9", 165.7, 365.5],   # bump at 162.5 362.5
]
sources.VSS = [
  ["M9", 33.4, 33.4], ["M9", 33.4, 38.8], ["M9", 33.4, 44.2], ["M9", 38.8, 33.4], ["M9", 38.8, 38.8], ["M9", 38.8, 44.2], ["M9", 44.2, 33.4], ["M9", 44.2, 38.8], ["M9", 44.2, 44.2],   # bump at 37.5 37.5
  ["M9", 82, 33.4], ["M9", 82, 38.8], ["M9", 82, 44.2], ["M9", 87.4, 33.4], ["M9", 87.4, 38.8], ["M9", 87.4, 44.2], ["M9", 92.8, 33.4], ["M9", 92.8, 38.8], ["M9", 92.8, 44.2],   # bump at 87.5 37.5
  ["M9", 130.6, 33.4], ["M9", 130.6, 38.8], ["M9", 130.6, 44.2], ["M9", 136, 33.4], ["M9", 136, 38.8], ["M9", 136, 44.2], ["M9", 141.4, 33.4], ["M9", 141.4, 38.8], ["M9", 141.4, 44.2],   # bump at 137.5 37.5
  ["M9", 184.6, 33.4], ["M9", 184.6, 38.8], ["M9", 184.6, 44.2], ["M9", 190, 33.4], ["M9", 190, 38.8], ["M9", 190, 44.2], ["M9", 195.4, 33.4], ["M9", 195.4, 38.8], ["M9", 195.4, 44.2],   # bump at 187.5 37.5
  ["M9", 233.2, 33.4], ["M9", 233.2, 38.8], ["M9", 233.2, 44.2], ["M9", 238.6, 33.4], ["M9", 238.6, 38.8], ["M9", 238.6, 44.2], ["M9", 244, 33.4], ["M9", 244, 38.8], ["M9", 244, 44.2],   # bump at 237.5 37.5
  ["M9", 33.4, 82], ["M9", 33.4, 87.4], ["M9", 33.4, 92.8], ["M9", 38.8, 82], ["M9", 38.8, 87.4], ["M9", 38.8, 92.8], ["M9", 44.2, 82], ["M9", 44.2, 87.4], ["M9", 44.2, 92.8],   # bump at 37.5 87.5
  ["M9", 82, 82], ["M9", 82, 87.4], ["M9", 82, 92.8], ["M9", 87.4, 82], ["M9", 87.4, 87.4], ["M9", 87.4, 92.8], ["M9", 92.8, 82], ["M9", 92.8, 87.4], ["M9", 92.8, 92.8],   # bump at 87.5 87.5
  ["M9", 130.6, 82], ["M9", 130.6, 87.4], ["M9", 130.6, 92.8], ["M9", 136, 82], ["M9", 136, 87.4], ["M9", 136, 92.8], ["M9", 141.4, 82], ["M9", 141.4, 87.4], ["M9", 141.4, 92.8],   # bump at 137.5 87.5
  ["M9", 184.6, 82], ["M9", 184.6, 87.4], ["M9", 184.6, 92.8], ["M9", 190, 82], ["M9", 190, 87.4], ["M9", 190, 92.8], ["M9", 195.4, 82], ["M9", 195.4, 87.4], ["M9", 195.4, 92.8],   # bump at 187.5 87.5
  ["M9", 233.2, 82], ["M9", 233.2, 87.4], ["M9", 233.2, 92.8], ["M9", 238.6, 82], ["M9", 238.6, 87.4], ["M9", 238.6, 92.8], ["M9", 244, 82], ["M9", 244, 87.4], ["M9", 244, 92.8],   # bump at 237.5 87.5
  ["M9", 33.4, 130.6], ["M9", 33.4, 136], ["M9", 33.4, 141.4], ["M9", 38.8, 130.6], ["M9", 38.8, 136], ["M9", 38.8, 141.4], ["M9", 44.2, 130.6], ["M9", 44.2, 136], ["M9", 44.2, 141.4],   # bump at 37.5 137.5
  ["M9", 82, 130.6], ["M9", 82, 136], ["M9", 82, 141.4], ["M9", 87.4, 130.6], ["M9", 87.4, 136], ["M9", 87.4, 141.4], ["M9", 92.8, 130.6], ["M9", 92.8, 136], ["M9", 92.8, 141.4],   # bump at 87.5 137.5
  ["M9", 130.6, 130.6], ["M9", 130.6, 136], ["M9", 130.6, 141.4], ["M9", 136, 130.6], ["M9", 136, 136], ["M9", 136, 141.4], ["M9", 141.4, 130.6], ["M9", 141.4, 136], ["M9", 141.4, 141.4],   # bump at 137.5 137.5
  ["M9", 184.6, 130.6], ["M9", 184.6, 136], ["M9", 184.6, 141.4], ["M9", 190, 130.6], ["M9", 190, 136], ["M9", 190, 141.4], ["M9", 195.4, 130.6], ["M9", 195.4, 136], ["M9", 195.4, 141.4],   # bump at 187.5 137.5
  ["M9", 233.2, 130.6], ["M9", 233.2, 136], ["M9", 233.2, 141.4], ["M9", 238.6, 130.6], ["M9", 238.6, 136], ["M9", 238.6, 141.4], ["M9", 244, 130.6], ["M9", 244, 136], ["M9", 244, 141.4],   # bump at 237.5 137.5
  ["M9", 33.4, 184.6], ["M9", 33.4, 190], ["M9", 33.4, 195.4], ["M9", 38.8, 184.6], ["M9", 38.8, 190], ["M9", 38.8, 195.4], ["M9", 44.2, 184.6], ["M9", 44.2, 190], ["M9", 44.2, 195.4],   # bump at 37.5 187.5
  ["M9", 82, 184.6], ["M9", 82, 190], ["M9", 82, 195.4], ["M9", 87.4, 184.6], ["M9", 87.4, 190], ["M9", 87.4, 195.4], ["M9", 92.8, 184.6], ["M9", 92.8, 190], ["M9", 92.8, 195.4],   # bump at 87.5 187.5
  ["M9", 130.6, 184.6], ["M9", 130.6, 190], ["M9", 130.6, 195.4], ["M9", 136, 184.6], ["M9", 136, 190], ["M9", 136, 195.4], ["M9", 141.4, 184.6], ["M9", 141.4, 190], ["M9", 141.4, 195.4],   # bump at 137.5 187.5
  ["M9", 184.6, 184.6], ["M9", 184.6, 190], ["M9", 184.6, 195.4], ["M9", 190, 184.6], ["M9", 190, 190], ["M9", 190, 195.4], ["M9", 195.4, 184.6], ["M9", 195.4, 190], ["M9", 195.4, 195.4],   # bump at 187.5 187.5
  ["M9", 233.2, 184.6], ["M9", 233.2, 190], ["M9", 233.2, 195.4], ["M9", 238.6, 184.6], ["M9", 238.6, 190], ["M9", 238.6, 195.4], ["M9", 244, 184.6], ["M9", 244, 190], ["M9", 244, 195.4],   # bump at 237.5 187.5
  ["M9", 33.4, 233.2], ["M9", 33.4, 238.6], ["M9", 33.4, 244], ["M9", 38.8, 233.2], ["M9", 38.8, 238.6], ["M9", 38.8, 244], ["M9", 44.2, 233.2], ["M9", 44.2, 238.6], ["M9", 44.2, 244],   # bump at 37.5 237.5
  ["M9", 82, 233.2], ["M9", 82, 238.6], ["M9", 82, 244], ["M9", 87.4, 233.2], ["M9", 87.4, 238.6], ["M9", 87.4, 244], ["M9", 92.8, 233.2], ["M9", 92.8, 238.6], ["M9", 92.8, 244],   # bump at 87.5 237.5
  ["M9", 130.6, 233.2], ["M9", 130.6, 238.6], ["M9", 130.6, 244], ["M9", 136, 233.2], ["M9", 136, 238.6], ["M9", 136, 244], ["M9", 141.4, 233.2], ["M9", 141.4, 238.6], ["M9", 141.4, 244],   # bump at 137.5 237.5
  ["M9", 184.6, 233.2], ["M9", 184.6, 238.6], ["M9", 184.6, 244], ["M9", 190, 233.2], ["M9", 190, 238.6], ["M9", 190, 244], ["M9", 195.4, 233.2], ["M9", 195.4, 238.6], ["M9", 195.4, 244],   # bump at 187.5 237.5
  ["M9", 233.2, 233.2], ["M9", 233.2, 238.6], ["M9", 233.2, 244], ["M9", 238.6, 233.2], ["M9", 238.6, 238.6], ["M9", 238.6, 244], ["M9", 244, 233.2], ["M9", 244, 238.6], ["M9", 244, 244],   # bump at 237.5 237.5
  ["M9", 33.4, 281.8], ["M9", 33.4, 287.2], ["M9", 33.4, 292.6], ["M9", 38.8, 281.8], ["M9", 38.8, 287.2], ["M9", 38.8, 292.6], ["M9", 44.2, 281.8], ["M9", 44.2, 287.2], ["M9", 44.2, 292.6],   # bump at 37.5 287.5
  ["M9", 82, 281.8], ["M9", 82, 287.2], ["M9", 82, 292.6], ["M9", 87.4, 281.8], ["M9", 87.4, 287.2], ["M9", 87.4, 292.6], ["M9", 92.8, 281.8], ["M9", 92.8, 287.2], ["M9", 92.8, 292.6],   # bump at 87.5 287.5
  ["M9", 130.6, 281.8], ["M9", 130.6, 287.2], ["M9", 130.6, 292.6], ["M9", 136, 281.8], ["M9", 136, 287.2], ["M9", 136, 292.6], ["M9", 141.4, 281.8], ["M9", 141.4, 287.2], ["M9", 141.4, 292.6],   # bump at 137.5 287.5
  ["M9", 184.6, 281.8], ["M9", 184.6, 287.2], ["M9", 184.6, 292.6], ["M9", 190, 281.8], ["M9", 190, 287.2], ["M9", 190, 292.6], ["M9", 195.4, 281.8], ["M9", 195.4, 287.2], ["M9", 195.4, 292.6],   # bump at 187.5 287.5
  ["M9", 233.2, 281.8], ["M9", 233.2, 287.2], ["M9", 233.2, 292.6], ["M9", 238.6, 281.8], ["M9", 238.6, 287.2], ["M9", 238.6, 292.6], ["M9", 244, 281.8], ["M9", 244, 287.2], ["M9", 244, 292.6],   # bump at 237.5 287.5
  ["M9", 33.4, 330.4], ["M9", 33.4, 335.8], ["M9", 33.4, 341.2], ["M9", 38.8, 330.4], ["M9", 38.8, 335.8], ["M9", 38.8, 341.2], ["M9", 44.2, 330.4], ["M9", 44.2, 335.8], ["M9", 44.2, 341.2],   # bump at 37.5 337.5
  ["M9", 82, 330.4], ["M9", 82, 335.8], ["M9", 82, 341.2], ["M9", 87.4, 330.4], ["M9", 87.4, 335.8], ["M9", 87.4, 341.2], ["M9", 92.8, 330.4], ["M9", 92.8, 335.8], ["M9", 92.8, 341.2],   # bump at 87.5 337.5
  ["M9", 130.6, 330.4], ["M9", 130.6, 335.8], ["M9", 130.6, 341.2], ["M9", 136, 330.4], ["M9", 136, 335.8], ["M9", 136, 341.2], ["M9", 141.4, 330.4], ["M9", 141.4, 335.8], ["M9", 141.4, 341.2],   # bump at 137.5 337.5
  ["M9", 33.4, 384.4], ["M9", 33.4, 389.8], ["M9", 33.4, 395.2], ["M9", 38.8, 384.4], ["M9", 38.8, 389.8], ["M9", 38.8, 395.2], ["M9", 44.2, 384.4], ["M9", 44.2, 389.8], ["M9", 44.2, 395.2],   # bump at 37.5 387.5
  ["M9", 82, 384.4], ["M9", 82, 389.8], ["M9", 82, 395.2], ["M9", 87.4, 384.4], ["M9", 87.4, 389.8], ["M9", 87.4, 395.2], ["M9", 92.8, 384.4], ["M9", 92.8, 389.8], ["M9", 92.8, 395.2],   # bump at 87.5 387.5
  ["M9", 130.6, 384.4], ["M9", 130.6, 389.8], ["M9", 130.6, 395.2], ["M9", 136, 384.4], ["M9", 136, 389.8], ["M9", 136, 395.2], ["M9", 141.4, 384.4], ["M9", 141.4, 389.8], ["M9", 141.4, 395.2],   # bump at 137.5 387.5
]

# Layout files that the planted faults below damage in their copies of the project and read back:
# the routed stage's, until a later stage's layout takes its place in the checks
[vars]
layout_netlist = "build/eco/eco.v"
layout_def = "build/place/placed.def"
clock_tables = "build/eco/clocks"
slack_table = "build/eco/eco_corners.txt"

# Planted faults of the project's own checks, each written by a file in tests/faults
[[fault]]
name = "scan_links_swapped"
build = "python3 tests/faults/netlist_fault.py tests/faults/scan_links_swapped.txt $layout_netlist"
command = "python3 scripts/gate_sim.py scan --netlist $layout_netlist --listing build/cts/scan_chains.txt --out build/gate/fault_scan"
says = "FAIL  chain 9: ends at scan_out[20]"
needs = ["$layout_netlist"]

[[fault]]
name = "scan_link_cut"
build = "python3 tests/faults/netlist_fault.py tests/faults/scan_link_cut.txt $layout_netlist"
command = "python3 scripts/gate_sim.py scan --netlist $layout_netlist --listing build/cts/scan_chains.txt --out build/gate/fault_scan"
says = "FAIL  chain 14: dead end after 900 flops"
needs = ["$layout_netlist"]

# The trace does not look at SE, so only the shift simulation can fail here
[[fault]]
name = "scan_enable_open"
build = "python3 tests/faults/netlist_fault.py tests/faults/scan_enable_open.txt $layout_netlist"
command = "python3 scripts/gate_sim.py scan --netlist $layout_netlist --listing build/cts/scan_chains.txt --out build/gate/fault_scan"
says = "FAIL  chain 27:"
needs = ["$layout_netlist"]

[[fault]]
name = "reset_count_unset"
patch = "tests/faults/reset_count_unset.patch"
command = "python3 scripts/gate_sim.py reset --rtl --out build/gate/fault_reset_rtl"
says = "UNKNOWN fc0_hdr_grant"

[[fault]]
name = "reset_grant_held"
build = "python3 tests/faults/netlist_fault.py tests/faults/reset_grant_held.txt $layout_netlist"
command = "python3 scripts/gate_sim.py reset --netlist $layout_netlist --out build/gate/fault_reset"
says = "UNKNOWN fc3_chunk_grant"
needs = ["$layout_netlist"]

[[fault]]
name = "clock_ingress_bit_late"
build = "python3 tests/faults/clock_table.py $clock_tables slow port rx2_data[77] 250"
command = "python3 scripts/check_clocks.py $clock_tables signoff/pending"
says = "FAIL  slow channel 2: 1 bits outside"
needs = ["$clock_tables/clocks_slow.tsv", "$clock_tables/clocks_fast.tsv"]

[[fault]]
name = "clock_insertion_late"
build = "python3 tests/faults/clock_table.py $clock_tables fast clock core_clk 150"
command = "python3 scripts/check_clocks.py $clock_tables signoff/pending"
says = "FAIL  fast core_clk: insertion"
needs = ["$clock_tables/clocks_slow.tsv", "$clock_tables/clocks_fast.tsv"]

[[fault]]
name = "capture_bit_late"
build = "python3 tests/faults/clock_table.py $clock_tables fast port rx3_frame[6] 250"
command = "python3 scripts/capture_skew.py --tables $clock_tables --netlist $layout_netlist --out build/fault_capture_skew.tsv"
says = "FAIL  rx3_frame[6]: FF late skew"
needs = ["$layout_netlist"]

[[fault]]
name = "capture_clock_swapped"
build = "python3 tests/faults/netlist_fault.py tests/faults/capture_clock_swapped.txt $layout_netlist"
command = "python3 scripts/capture_skew.py --tables $clock_tables --netlist $layout_netlist --out build/fault_capture_skew.tsv"
says = "FAIL  rx1_data[5]: clocked from rx_fclk0 in place of rx_fclk1"
needs = ["$layout_netlist"]

[[fault]]
name = "placement_pin_north"
build = "python3 scripts/def_faults.py tests/faults/placement_pin_north.txt $layout_def $layout_def"
command = "python3 scripts/check_floorplan.py --def $layout_def --synchronizers build/synth/synchronizers.tsv --scan"
says = "pins on their interface's edge; not: ['rx2_data[100] north']"
needs = ["$layout_def"]

[[fault]]
name = "placement_memory_off_grid"
build = "python3 scripts/def_faults.py tests/faults/placement_memory_off_grid.txt $layout_def $layout_def"
command = "python3 scripts/check_floorplan.py --def $layout_def --synchronizers build/synth/synchronizers.tsv --scan"
says = "FAIL  memories on the site grid and the M4 track pitch"
needs = ["$layout_def"]

[[fault]]
name = "floorplan_memory_turned"
build = "python3 scripts/def_faults.py tests/faults/floorplan_memory_turned.txt build/floorplan/floorplan.def build/floorplan/floorplan.def"
command = "python3 scripts/check_floorplan.py --def build/floorplan/floorplan.def --stage floorplan --pending signoff/pending"
says = "FAIL  44 memories at R0 or MY"
needs = ["build/floorplan/floorplan.def"]

[[fault]]
name = "synthesis_slvt"
build = "sed -E -i -f tests/faults/synthesis_slvt.sed build/synth/cell_usage.txt"
command = "python3 scripts/cell_counts.py --check build/synth/cell_usage.txt"
says = "FAIL: SLVT is"

[[fault]]
name = "layout_slvt"
build = "sed -E -i -f tests/faults/layout_slvt.sed $clock_tables/cells.tsv"
command = "python3 scripts/check_clocks.py $clock_tables signoff/pending"
says = "FAIL  SLVT 100000 of"
needs = ["$clock_tables/clocks_slow.tsv", "$clock_tables/clocks_fast.tsv"]

[[fault]]
name = "route_hold_miss"
build = "sed -E -i -f tests/faults/route_hold_miss.sed $slack_table"
command = "python3 scripts/check_route.py $slack_table signoff/pending"
says = "FAIL core_clk fast hold -3.2 ps at 4 ends"

[[fault]]
name = "route_violations"
build = "sed -E -i -f tests/faults/route_violations.sed $slack_table"
command = "python3 scripts/check_route.py $slack_table signoff/pending"
says = "FAIL 3 router violations"
