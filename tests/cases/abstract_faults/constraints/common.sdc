# Port budgets of the stand-in

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set_input_delay {*}$core -max 330 [get_ports eg0_ready]
read_sdc /work/other/extra.sdc
