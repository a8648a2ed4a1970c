# Views of the slow and fast corners for the stages from the clock tree on; STAGE_IN is the last stage's database

source flow/setup.tcl
if {[info exists memory_libs]} {
  set macro_libs $memory_libs
}

# Setup is timed at SS and hold at both corners; the ECO stage adds TT. The memories have one typical
# view, so the same file serves every corner, with the SDC's wider derates on it.
if {![info exists flow_corners]} {
  set flow_corners {slow fast}
}
define_corners {*}$flow_corners
foreach corner $flow_corners {
  foreach lib [concat $cell_libs($corner) $macro_libs] {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(STAGE_IN)

# The scenes of flow_corners time the mode func; time_both_modes adds shift.
set_mode func
set flow_scan_free 1
read_sdc constraints/func.sdc
source $rc_script
set_dont_use $repair_dont_use

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out $::env(STAGE_OUT)
set_routing_layers -signal $signal_layers -clock $clock_layers

# Clock wires are priced as M5, where the tree is routed, rather than by the platform's average layer.
set_wire_rc -clock -layer M5

# Both modes, once the tree is built: func in the scenes slow and fast, shift in shift_slow and
# shift_fast, so that repairs and reports take both. In shift mode the configuration flops take
# core_clk through the test multiplexer, later than cfg_clk reaches them in func mode, and every
# scan flop takes its scan input: hold from scan_in[7] into the configuration registers met in func
# mode alone and missed by 4.7 ps at FF in shift mode in sign-off (signoff-03b).
proc time_both_modes {} {
  uplevel #0 {
    set ::clock_tree_built 1
    set flow_scan_free 1
    read_sdc constraints/func.sdc
    set_propagated_clock [all_clocks]
    set flow_scan_free 0
    read_sdc -mode shift constraints/shift.sdc
    foreach corner $flow_corners {
      define_scene shift_$corner -mode shift -liberty [concat $cell_libs($corner) $macro_libs]
    }
    set_mode shift
    set_propagated_clock [all_clocks]
    set_mode func
    set flow_scan_free 1
    set flow_modes [list func $flow_corners shift [lmap corner $flow_corners { string cat shift_$corner }]]
  }
}
set flow_modes [list func $flow_corners]

# Worst setup and hold slack of each clock in each scene, the endpoints that miss and their total
proc corner_slacks {file} {
  set report [open $file w]
  puts $report [format "%-10s %-10s %12s %8s %12s %8s" clock corner "setup (ps)" missed "hold (ps)" missed]
  set totals {}
  foreach {mode scenes} $::flow_modes {
    set_mode $mode
    foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
      foreach corner $scenes {
        set line [list $clock $corner]
        foreach delay {max min} {
          set worst ""
          set missed 0
          foreach path [find_timing_paths -path_delay $delay -to [get_clocks $clock] -scenes $corner \
              -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
            set slack [sta::time_sta_ui [$path slack]]
            incr missed
            dict set totals "$corner $delay" [expr {[dict exists $totals "$corner $delay"] ? [dict get $totals "$corner $delay"] + $slack : $slack}]
            if {$worst eq "" || $slack < $worst} {
              set worst $slack
            }
          }
          if {$worst eq ""} {
            foreach path [find_timing_paths -path_delay $delay -to [get_clocks $clock] -scenes $corner -group_path_count 1] {
              set slack [sta::time_sta_ui [$path slack]]
              if {$worst eq "" || $slack < $worst} {
                set worst $slack
              }
            }
          }
          lappend line [expr {$worst eq "" ? "nan" : $worst}] $missed
        }
        puts $report [format "%-10s %-10s %12.1f %8d %12.1f %8d" {*}$line]
      }
    }
  }
  set_mode func
  foreach {mode scenes} $::flow_modes {
    foreach corner $scenes {
      foreach delay {max min} {
        set total [expr {[dict exists $totals "$corner $delay"] ? [dict get $totals "$corner $delay"] : 0.0}]
        puts $report [format "total negative slack, %s, %s: %.1f ps" $corner [expr {$delay eq "max" ? "setup" : "hold"}] $total]
      }
    }
  }
  close $report
}
