# Timing and size of a stage at the slow corner, with the SDC's derates and uncertainties

set report $out/timing.txt
set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]

report_tns > $report
report_wns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
foreach clock $clocks {
  set file [open $report a]
  puts $file "\n=== setup, paths captured by $clock"
  close $file
  report_checks -path_delay max -path_group $clock -group_path_count 3 -format full_clock_expanded -digits 1 >> $report
  set file [open $report a]
  puts $file "\n=== hold, paths captured by $clock"
  close $file
  report_checks -path_delay min -to [get_clocks $clock] -group_path_count 1 -digits 1 >> $report
}
set file [open $report a]
puts $file "\n=== setup, crossings, resets and bounded pins"
close $file
report_checks -path_delay max -path_group {path delay} -group_path_count 3 -digits 1 >> $report
report_checks -path_delay max -path_group asynchronous -group_path_count 3 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report

# One line a clock: worst setup and hold slack, and the endpoints that miss
proc slacks {delay clock} {
  set paths [find_timing_paths -path_delay $delay -to [get_clocks $clock] -group_path_count 1000000 -slack_max 1e9]
  set worst ""
  set failing 0
  foreach path $paths {
    set slack [sta::time_sta_ui [$path slack]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      incr failing
    }
  }
  list $worst $failing [llength $paths]
}

set summary [open $out/slack.txt w]
foreach clock $clocks {
  lassign [slacks max $clock] setup setup_failing setup_ends
  lassign [slacks min $clock] hold hold_failing hold_ends
  puts $summary [format "%-10s setup %8.1f ps (%d of %d ends miss)  hold %8.1f ps (%d of %d ends miss)" \
    $clock $setup $setup_failing $setup_ends $hold $hold_failing $hold_ends]
}
puts $summary [format "setup tns %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
close $summary
