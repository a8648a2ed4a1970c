# The stand-in's constraints: one clock at its pin, no driving cell and no uncertainty
create_clock -name core_clk -period 666.67 [get_ports core_clk]
set_input_delay 100 -clock core_clk [get_ports s_axil_wdata*]
set_output_delay 100 -clock core_clk [get_ports s_axil_rdata*]
set_load 5 [all_outputs]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
