# Timing ECO on the routed layout, on extracted wires at SS, TT and FF in both modes

set flow_corners {slow typical fast}
source flow/clock_corners.tcl
source tools/layout.tcl
set extraction [list -ext_model_file $rcx_rules]

# Port budgets count from the register nearest the mean clock arrival, which the constraints pick as
# they are read. Read on extracted wires, as sign-off reads them, rather than on none: picked without
# wires, the reference left the path from eg3_ready into egress 3's frame register at +6.3 ps here
# and at -4.3 ps in sign-off; picked on extracted wires, the same layout read -6.9 ps (cts-04).
extract_parasitics {*}$extraction -for_timing
time_both_modes
set_global_routing_layer_adjustment M2 0.3
set_global_routing_layer_adjustment M3 0.15
set_global_routing_layer_adjustment M4-M7 0.1
set route_layers {-bottom_routing_layer M2 -top_routing_layer M7}

# Margins
# Sign-off extracts the same wires with its own settings and times one corner a session. On route-08
# it read setup 1.0 ps and hold 3.1 ps worse than the flow (signoff-05 against route-08), so the ECO
# aims well past both.
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 5.0}]
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 8.0}]

# Limits and cells before
proc limit_violations {} {
  set count 0
  foreach {mode scenes} $::flow_modes {
    set_mode $mode
    foreach kind {max_slew max_capacitance max_fanout} {
      foreach scene $scenes {
        set text [report_check_types -$kind -violators -scenes $scene]
        incr count [regexp -all -line {\(VIOLATED\)} $text]
      }
    }
  }
  set_mode func
  return $count
}

proc cell_masters {} {
  set masters [dict create]
  foreach inst [$::block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

extract_parasitics {*}$extraction -for_timing
corner_slacks $out/before.txt
set limits_before [limit_violations]
set masters_before [cell_masters]

# Repair on extracted wires, routed and extracted again in each round
repair_on_extracted_wires 3 $setup_margin $hold_margin $extraction $route_layers
mend_route_markers
detailed_route {*}$route_layers -check_only -output_drc $out/drc.rpt
set file [open $out/drc.rpt]
set drc_count [regexp -all -line {^violation type:} [read $file]]
close $file
set wiring_faults [wiring_fault_count]
check_antennas -report_file $out/antennas.txt
check_placement -verbose
global_connect

write_db $out/eco.odb
write_def $out/eco.def
write_verilog $out/eco.v

# After
extract_parasitics {*}$extraction -for_timing
source flow/report.tcl
corner_slacks $out/eco_corners.txt
set file [open $out/eco_corners.txt a]
puts $file "router violations $drc_count"
puts $file "wiring faults $wiring_faults"
close $file
set limits_after [limit_violations]

# Changes
set masters_after [cell_masters]
set resized {}
set removed {}
set added {}
dict for {name master} $masters_before {
  if {![dict exists $masters_after $name]} {
    lappend removed "$name $master"
  } elseif {[dict get $masters_after $name] ne $master} {
    lappend resized "$name $master [dict get $masters_after $name]"
  }
}
dict for {name master} $masters_after {
  if {![dict exists $masters_before $name]} {
    lappend added "$name $master"
  }
}

proc slack_table {file} {
  set table [dict create]
  set report [open $file]
  gets $report
  while {[gets $report line] >= 0} {
    if {[llength $line] == 6 && [string is double [lindex $line 2]]} {
      dict set table "[lindex $line 0] [lindex $line 1]" [lrange $line 2 end]
    }
  }
  close $report
  return $table
}

set before [slack_table $out/before.txt]
set after [slack_table $out/eco_corners.txt]
set summary [open $out/eco.txt w]
puts $summary [format "setup margin %.1f ps, hold margin %.1f ps" $setup_margin $hold_margin]
puts $summary [format "cells resized %d, added %d, removed %d" [llength $resized] [llength $added] [llength $removed]]
puts $summary [format "slew, capacitance and fanout violations: %d before, %d after" $limits_before $limits_after]
puts $summary "router violations $drc_count, wiring faults $wiring_faults"
puts $summary ""
puts $summary [format "%-10s %-12s %10s %10s %10s %10s" clock scene "setup was" "setup now" "hold was" "hold now"]
dict for {key values} $after {
  set was [expr {[dict exists $before $key] ? [dict get $before $key] : {nan 0 nan 0}}]
  puts $summary [format "%-10s %-12s %10.1f %10.1f %10.1f %10.1f" {*}$key \
    [lindex $was 0] [lindex $values 0] [lindex $was 2] [lindex $values 2]]
}
puts $summary ""
foreach {kind list} [list resized $resized added $added removed $removed] {
  foreach line $list {
    puts $summary "$kind $line"
  }
}
close $summary
