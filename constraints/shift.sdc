# Scan shift mode of the payload buffer (ps, fF)

set mode shift

# Clocks
# Every clock pin shifts at 200 MHz from the tester. There is no cfg_clk in this mode, because the test
# multiplexer clocks the configuration flops from core_clk.
create_clock -name core_clk -period 5000 [get_ports core_clk]
create_clock -name rx_fclk0 -period 5000 [get_ports rx_fclk0]
create_clock -name rx_fclk1 -period 5000 [get_ports rx_fclk1]
create_clock -name rx_fclk2 -period 5000 [get_ports rx_fclk2]
create_clock -name rx_fclk3 -period 5000 [get_ports rx_fclk3]

# Test controls
# The test multiplexer puts every configuration flop on core_clk for shifting.
set_case_analysis 1 [get_ports test_mode]
# Every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

source constraints/common.sdc
