# Setup and hold at the sampled inputs and clock-to-output at the sampled outputs, in ps from the
# clock's edge at the block's pin, timed flat on the hand-off netlist and SPEF or on the timing
# abstract alone (ABSTRACT_SIDE flat or abstract)

source flow/setup.tcl
set side $::env(ABSTRACT_SIDE)
set mode $::env(HANDOFF_MODE)
set corner $::env(CORNER)
set folder $::env(HANDOFF_DIR)
set code [string tolower [dict get $corner_codes $corner]]

# Sample: port, direction, interface and the clock at the block's pin that the port is timed to
set sample {}
set file [open $folder/work/sample.tsv]
gets $file
while {[gets $file line] >= 0} {
  lappend sample [split $line \t]
}
close $file

if {$side eq "flat"} {
  foreach lib [concat $cell_libs($corner) $macro_libs] {
    read_liberty $lib
  }
  read_verilog $folder/$design_top.v
  link_design $design_top
  read_spef $folder/${design_top}_$code.spef

  # The constraints that the views were written from, without uncertainty, which is the station
  # top's to add
  set ::clock_tree_built 1
  read_sdc $folder/work/views_$mode.sdc
  set_propagated_clock [all_clocks]
  set_clock_uncertainty -setup 0 [all_clocks]
  set_clock_uncertainty -hold 0 [all_clocks]

  # OpenSTA passes no clock edge through a clock gate whose test enable is held at 1, which leaves
  # every gated register untimed in shift mode. The scan enable is held at the scan flops' own
  # multiplexers instead of at its port, so that the gates pass the clock as the layout tool's do.
  if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*"] -filter "lib_pin_name == SE"]
  }
} else {
  read_liberty $folder/${design_top}_${mode}_$code.lib
  read_verilog $folder/work/abstract_top.v
  link_design ${design_top}_abstract

  # Each port on its clock at time 0, and the load that the flat constraints give it
  foreach clock [lsort -unique [lmap entry $sample { lindex $entry 3 }]] {
    create_clock -name $clock -period 1000 [get_ports $clock]
  }
  set_propagated_clock [all_clocks]

  # The views hold the block's variation in their setup and hold checks, but not in their delays,
  # which take the station top's derates like any cell's.
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05

  foreach entry $sample {
    lassign $entry name direction interface clock
    if {$direction eq "input"} {
      set_input_delay 0 -clock $clock [get_ports $name]
    } else {
      set_output_delay 0 -clock $clock [get_ports $name]
    }
  }
  set_load 5 [all_outputs]
}

proc ps {seconds} {
  sta::time_sta_ui $seconds
}

proc arrival {pin key} {
  set value [get_property $pin $key]
  if {$value eq "" || ![string is double -strict $value] || abs($value) > 1e20} {
    return ""
  }
  return $value
}

proc worst {values side} {
  set values [lmap value $values { expr {$value eq "" ? [continue] : $value} }]
  if {![llength $values]} {
    return ""
  }
  tcl::mathfunc::$side {*}$values
}

proc value {number} {
  expr {$number eq "" ? "-" : [format %.2f $number]}
}

# Inputs: setup is how long before the clock edge at its pin the port must settle, hold how long
# after it the port must stay, each the largest over the port's endpoints: the data's delay from
# the port against the capture clock's latency and the register's own check.
# Outputs: the latest and earliest arrival at the port after the launching edge at time 0.
# Arrivals are read as properties, which the timer does not compute on demand.
sta::worst_slack_cmd max
sta::worst_slack_cmd min
set result [open $folder/work/${side}_${mode}_$corner.tsv w]
puts $result "port\tdirection\tinterface\tsetup_ps\thold_ps\tlate_ps\tearly_ps"
foreach entry $sample {
  lassign $entry name direction interface clock
  set pin [sta::get_port_pin_error port [get_ports $name]]
  set setup ""
  set hold ""
  set late ""
  set early ""
  if {$direction eq "input"} {
    set start_late [worst [list [arrival $pin arrival_max_rise] [arrival $pin arrival_max_fall]] max]
    set start_early [worst [list [arrival $pin arrival_min_rise] [arrival $pin arrival_min_fall]] min]
    if {$start_late ne ""} {
      foreach path [find_timing_paths -from $pin -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
        set margin [expr {[ps [$path data_arrival_time]] - $start_late - [ps [$path target_clk_delay]] + [ps [$path margin]]}]
        set setup [worst [list $setup $margin] max]
      }
    }
    if {$start_early ne ""} {
      foreach path [find_timing_paths -from $pin -path_delay min -group_path_count 100000 -endpoint_path_count 1] {
        set margin [expr {[ps [$path target_clk_delay]] + [ps [$path margin]] - ([ps [$path data_arrival_time]] - $start_early)}]
        set hold [worst [list $hold $margin] max]
      }
    }
  } else {
    set late [worst [list [arrival $pin arrival_max_rise] [arrival $pin arrival_max_fall]] max]
    set early [worst [list [arrival $pin arrival_min_rise] [arrival $pin arrival_min_fall]] min]
  }
  puts $result [join [list $name $direction $interface [value $setup] [value $hold] [value $late] [value $early]] \t]
}
close $result
