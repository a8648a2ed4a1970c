# Margins, port budgets and crossings of both modes, after their clocks

set rx_clocks [get_clocks rx_fclk*]
if {$mode eq "func"} {
  set config_clock cfg_clk
} else {
  set config_clock core_clk
}

# Uncertainty
set_clock_uncertainty -setup 20 [get_clocks core_clk]
set_clock_uncertainty -setup 30 $rx_clocks
set_clock_uncertainty -hold 8 [all_clocks]
if {$mode eq "func"} {
  set_clock_uncertainty -setup 40 [get_clocks cfg_clk]
}

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set memory_cells [get_lib_cells {*/fakeram7_256x256 */fakeram7_256x32 */fakeregfile_32x46 */fakeregfile_128x64}]
# The memories have only a typical view, so their own delays carry twice the variation margin.
set_timing_derate -early 0.90 -cell_delay $memory_cells
set_timing_derate -late 1.10 -cell_delay $memory_cells

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set config [at_mean_arrival $config_clock]

# Ingress
# Source-synchronous: each bit is stable from 330 ps before to 330 ps after its rx_fclk edge at the
# pins, so the window counts from the clock pin. In shift mode it counts from the registers, as the
# other ports do, since the tester drives both.
foreach i {0 1 2 3} {
  if {$mode eq "func"} {
    set forwarded [list -clock rx_fclk$i]
  } else {
    set forwarded [at_mean_arrival rx_fclk$i]
  }
  set_input_delay {*}$forwarded -max 670 [get_ports "rx${i}_data* rx${i}_frame*"]
  set_input_delay {*}$forwarded -min 330 [get_ports "rx${i}_data* rx${i}_frame*"]
}

# Credit grants
set_output_delay {*}$core -max 300 [get_ports fc*_grant*]
set_output_delay {*}$core -min 0 [get_ports fc*_grant*]

# Egress
set_output_delay {*}$core -max 300 [get_ports "eg*_data* eg*_frame* eg*_valid"]
set_output_delay {*}$core -min 0 [get_ports "eg*_data* eg*_frame* eg*_valid"]
set_input_delay {*}$core -max 330 [get_ports "eg*_ready eg*_np_stall"]
set_input_delay {*}$core -min 0 [get_ports "eg*_ready eg*_np_stall"]

# Control
set axi_inputs [get_ports s_axil_* -filter "direction == input"]
set axi_outputs [get_ports s_axil_* -filter "direction == output"]
set_input_delay {*}$config -max 600 $axi_inputs
set_input_delay {*}$config -min 0 $axi_inputs
set_output_delay {*}$config -max 600 [concat $axi_outputs [get_ports irq]]
set_output_delay {*}$config -min 0 [concat $axi_outputs [get_ports irq]]

# Clocking
set_output_delay {*}$core -max 300 [get_ports cfg_phase]
set_output_delay {*}$core -min 0 [get_ports cfg_phase]

# Test
if {$mode eq "shift"} {
  set scan_budget 2000
} else {
  set scan_budget 300
}
set_input_delay {*}$core -max 330 [get_ports test_mode]
set_input_delay {*}$core -min 0 [get_ports test_mode]
if {![info exists flow_scan_free] || !$flow_scan_free} {
  set_input_delay {*}$core -max 330 [get_ports scan_en]
  set_input_delay {*}$core -min 0 [get_ports scan_en]
}
foreach k {0 1 2 3} {
  set chain [at_mean_arrival rx_fclk$k]
  set_input_delay {*}$chain -max $scan_budget [get_ports "scan_in\[$k\]"]
  set_input_delay {*}$chain -min 0 [get_ports "scan_in\[$k\]"]
  set_output_delay {*}$chain -max $scan_budget [get_ports "scan_out\[$k\]"]
  set_output_delay {*}$chain -min 0 [get_ports "scan_out\[$k\]"]
}
for {set k 4} {$k < 32} {incr k} {
  set_input_delay {*}$core -max $scan_budget [get_ports "scan_in\[$k\]"]
  set_input_delay {*}$core -min 0 [get_ports "scan_in\[$k\]"]
  set_output_delay {*}$core -max $scan_budget [get_ports "scan_out\[$k\]"]
  set_output_delay {*}$core -min 0 [get_ports "scan_out\[$k\]"]
}

# Resets
set reset_pins [get_ports {core_rst_n cfg_rst_n rx0_rst_n rx1_rst_n rx2_rst_n rx3_rst_n}]
# Each reset pin is asserted asynchronously and released through a synchronizer of its own clock.
# Its wire to the synchronizers is bounded within one core period.
set_max_delay 600 -ignore_clock_latency -from $reset_pins
# An asynchronous pin has no hold check.
set_false_path -hold -from $reset_pins

# Crossings
# Each rx domain meets the core only at synchronizers (the Gray write pointer and the cleared flag into
# the core, the Gray read pointer and the ready flag back). The FIFO words cross inside the register files, which are read
# only behind the synchronized write pointer. Each crossing is bounded below one core period, so that the
# bits of a pointer land in the same capture cycle; its hold is not checked, as the clocks have no phase.
foreach i {0 1 2 3} {
  # Write pointer and cleared flag into the core, bounded below one core period
  set_max_delay 600 -ignore_clock_latency -from [get_clocks rx_fclk$i] -to [get_clocks core_clk]
  # Write pointer and cleared flag into the core: unrelated clocks, no hold
  set_false_path -hold -from [get_clocks rx_fclk$i] -to [get_clocks core_clk]
  # Read pointer and ready flag back to the channel, bounded below one core period
  set_max_delay 600 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_fclk$i]
  # Read pointer and ready flag back to the channel: unrelated clocks, no hold
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_fclk$i]
}
