# Global routing, repair on its wires, antennas and detailed routing on M1 to M7

source flow/clock_corners.tcl
source tools/layout.tcl
time_both_modes

# Capacity
# M2 carries the follow-pins and most cell pins and M3 the pin escapes, so global routing leaves them
# more room than the upper layers. Cuts of 0.5 and 0.3 there overflowed M3 by 2,500 tracks in the
# logic channels, where 0.3 and 0.15 left 280.
set_global_routing_layer_adjustment M2 0.3
set_global_routing_layer_adjustment M3 0.15
set_global_routing_layer_adjustment M4-M7 0.1

# Overflow in tracks: the sum over the congestion report's gcell edges
proc route_overflow {report} {
  if {![file exists $report]} {
    return 0
  }
  set file [open $report]
  set text [read $file]
  close $file
  set overflow 0
  foreach {match tracks} [regexp -all -inline {congestion:(\d+)} $text] {
    incr overflow $tracks
  }
  return $overflow
}

file delete $out/congestion.rpt
global_route -allow_congestion -verbose -congestion_report_file $out/congestion.rpt
set overflow [route_overflow $out/congestion.rpt]

# Repair on the global routes
estimate_parasitics -global_routing
global_route -start_incremental

# Held inputs
# An input that a mode's case analysis holds has no timed path, so no timing repair sharpens its
# edge: test_mode reached the scan-out gates and the cfg_clk test multiplexer with up to 300 ps at
# SS. OpenSTA counts a held input's edge into the slew at its cell's output, where
# the layout tool counts only the inputs that switch, so timing after such a cell parted between
# the two by up to 3.5 ps (scan_out[7] in shift mode). A buffer beside each held input gives it an
# edge no slower than those of the inputs that switch there, so that both read the same slew.

# Ports that each mode holds by case analysis, as {mode {port value ...} ...}
proc held_ports {} {
  set held {}
  foreach {mode scenes} $::flow_modes {
    set_mode $mode
    set values {}
    foreach port [all_inputs] {
      set value [sta::pin_sim_logic_value [sta::get_port_pin_error port $port]]
      if {$value in {0 1}} {
        lappend values [get_name $port] $value
      }
    }
    lappend held $mode $values
  }
  set_mode func
  return $held
}

proc held_inputs {} {
  set held {}
  foreach {mode values} [held_ports] {
    if {![dict size $values]} {
      continue
    }
    set_mode $mode
    set ports [get_ports [dict keys $values]]
    foreach pin [get_fanout -from $ports -flat -trace_arcs all] {
      if {[get_property $pin is_port] || [get_property $pin direction] ne "input"
          || [sta::pin_sim_logic_value $pin] ni {0 1} || ![llength [get_timing_edges -from $pin]]} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      set switching [lmap other [get_pins -of_objects $cell] {
        expr {[sta::pin_sim_logic_value $other] in {0 1} ? [continue] : [get_property $other direction]}
      }]
      if {"input" in $switching && "output" in $switching} {
        lappend held [get_full_name $pin]
      }
    }
  }
  set_mode func
  return [lsort -unique $held]
}

set held_buffers {}
foreach name [held_inputs] {
  set box [[[$block findITerm $name] getInst] getBBox]
  set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  set buffer [insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -load_pins [get_pins $name] -location $location \
    -buffer_name held_buffer -net_name held_net]
  set_dont_touch $buffer
  lappend held_buffers "$name [$buffer getName]"
}
if {![llength $held_buffers]} {
  error "no held input found: the modes' case analysis holds test_mode at the scan-out gates"
}
set file [open $out/held_inputs.txt w]
puts $file [join $held_buffers \n]
close $file

# The layout tool gives a net that a mode holds no slew of its own, so no repair saw test_mode's
# branch to eight held buffers, a repair's INVx1 into 21 fF, at the 318 to 322 ps that sign-off
# reads there (signoff-11: 1.9 ps over the limit of 320). The repair of slew and load therefore runs
# with the held ports free in every mode, and keeps a tenth of each limit in hand for the routes;
# the case analysis is set again after it.
set held_ports [held_ports]
foreach {mode values} $held_ports {
  if {[dict size $values]} {
    set_mode $mode
    unset_case_analysis [get_ports [dict keys $values]]
  }
}
set_mode func
repair_design -slew_margin 10
foreach {mode values} $held_ports {
  set_mode $mode
  dict for {port value} $values {
    set_case_analysis $value [get_ports $port]
  }
}
set_mode func
repair_timing -setup
# As after the tree, hold repair may use the kit's delay cells. It mends only misses here, with no
# margin: the global routes price some core_clk leaves up to 31 ps late at FF, so a margin padded
# paths that met hold by 46 ps once extracted, on the setup-critical side of the cfg_clk to core_clk
# paths. The margin is kept after detailed routing and in the ECO stage, on extracted wires.
set delay_cells [get_lib_cells */HB*]
unset_dont_use $delay_cells
set cells_before [llength [$block getInsts]]
repair_timing -hold -hold_margin 0
set hold_buffers [expr {[llength [$block getInsts]] - $cells_before}]
set_dont_use $delay_cells
detailed_placement
file delete $out/congestion.rpt
global_route -end_incremental
set overflow [route_overflow $out/congestion.rpt]
estimate_parasitics -global_routing

check_placement -verbose
global_connect
write_db $out/global_route.odb
write_def $out/global_route.def
corner_slacks $out/global_route_corners.txt
set file [open $out/global_route_corners.txt a]
puts $file "hold buffers $hold_buffers"
puts $file "held inputs buffered [llength $held_buffers]"
puts $file "overflow $overflow"
close $file

# Detailed routing starts only on a global route near its targets, since a crowded or slow design
# takes hours there and does not close. The global route is pessimistic here: in route-03 one with
# 254 tracks of overflow, every crowded edge still with free tracks, and core_clk at -43.7 ps routed
# in three minutes with no violation and met setup at +0.3 ps once extracted.
set overflow_limit 300
set setup_limit -50.0
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
if {$overflow > $overflow_limit || $setup_slack < $setup_limit} {
  error [format "global route has %d tracks of overflow and %.1f ps of setup slack: detailed routing not started" \
    $overflow $setup_slack]
}

# Antennas
# The kit states no antenna rules and has no diode, so this only confirms that nothing is found.
set antenna_violations [check_antennas -report_file $out/antennas_global.txt]
if {$antenna_violations > 0} {
  error "$antenna_violations nets break the antenna rules on the global routes, and the kit has no diode cell"
}

# Detailed routing
# Signal wires start on M2, as global routing does, and M1 carries only the ways into cell pins. With
# M1 open to the router, its M1 wires over cell pins widened the M1 over the cells' V0 (2
# V0.M1.AUX.3 markers in sign-off's deck on route-06d), walled pins in (5 markers left), and the
# routes after each repair round left 20,000 to 25,000 markers and were undone. From M2 the same
# clock tree routed with no marker and every repair round was kept (route-07).
set route_layers {-bottom_routing_layer M2 -top_routing_layer M7}
detailed_route {*}$route_layers -output_drc $out/drc.rpt -verbose 1

# Repair on extracted wires, routed again in each round
repair_on_extracted_wires 3 "" 2 [list -ext_model_file $rcx_rules] $route_layers
mend_route_markers
detailed_route {*}$route_layers -check_only -output_drc $out/drc.rpt
set file [open $out/drc.rpt]
set drc_count [regexp -all -line {^violation type:} [read $file]]
close $file
set wiring_faults [wiring_fault_count]
check_antennas -report_file $out/antennas.txt

write_db $out/routed.odb
write_def $out/routed.def
write_verilog $out/routed.v

# Timing on extracted wires
extract_parasitics -ext_model_file $rcx_rules -for_timing
source flow/report.tcl
corner_slacks $out/routed_corners.txt
set file [open $out/routed_corners.txt a]
puts $file "router violations $drc_count"
puts $file "wiring faults $wiring_faults"
close $file
