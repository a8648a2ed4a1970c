# Functional mode of the stand-in, with constraints that reach outside the hand-off (ps, fF)

set mode func
create_clock -name core_clk -period 666.67 [get_ports core_clk]
source /opt/other/clocks.tcl
set margin $::env(PORT_MARGIN)

source constraints/common.sdc
