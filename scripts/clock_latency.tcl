# Clock latencies and ingress windows at one corner (CORNER slow, typical or fast; PARASITICS
# placement or extracted), as tables in STAGE_OUT for check_clocks.py

source flow/setup.tcl

# One corner a session: with several loaded, a divided clock takes the slow latency up to its
# divider at the fast corner too.
set corner $::env(CORNER)
foreach lib [concat $cell_libs($corner) $macro_libs] {
  read_liberty $lib
}
read_db $::env(STAGE_IN)
set out $::env(STAGE_OUT)
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $rc_script
set_propagated_clock [all_clocks]

set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "placement"}]
if {$parasitics eq "extracted"} {
  extract_parasitics -ext_model_file $rcx_rules -for_timing
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

proc arrival {pin side edges} {
  set values {}
  foreach edge $edges {
    set value [get_property $pin arrival_${side}_$edge]
    if {$value ne "" && abs($value) < 1e20} {
      lappend values $value
    }
  }
  if {![llength $values]} {
    return ""
  }
  if {$side eq "max"} {
    return [tcl::mathfunc::max {*}$values]
  }
  tcl::mathfunc::min {*}$values
}

# Sinks by clock
# A gate or divider drives a clock of its own and is no sink; memories are listed apart, since
# their clock pins are meant to lead the registers.
# A register under a divided clock also sees the divider's master: it counts for the divided one.
set divided {}
set dividers {}
foreach clock [all_clocks] {
  if {[get_property $clock is_generated]} {
    lappend divided [get_name $clock]
    foreach cell [get_fanin -to [get_property $clock sources] -only_cells] {
      lappend dividers [get_full_name $cell]
    }
  }
}

set sinks [open $out/clocks_$corner.tsv w]
puts $sinks "clock\tkind\tpin\tearly_ps\tlate_ps\tslew_ps"
foreach clock [all_clocks] {
  set name [get_name $clock]
  set period_offset [sta::time_sta_ui [lindex [$clock waveform] 0]]
  foreach pin [all_registers -rise_clock $name -clock_pins] {
    set reaching [lmap other [get_property $pin clocks] { get_name $other }]
    if {$name ni $divided && [llength [lmap other $reaching { expr {$other in $divided ? $other : [continue]} }]]} {
      continue
    }
    set inst [$pin instance]
    if {[get_property $inst ref_name] in $macro_masters} {
      continue
    } elseif {[get_full_name $inst] in $dividers} {
      set kind divider
    } else {
      set kind register
      foreach output [get_pins -of_objects $inst -filter "direction == output"] {
        if {[get_property $output is_clock]} {
          set kind gate
        }
      }
    }
    set early [arrival $pin min rise]
    set late [arrival $pin max rise]
    if {$early eq "" || $late eq ""} {
      puts $sinks "$name\t$kind\t[get_full_name $pin]\t-\t-\t-"
      continue
    }
    set slew [get_property $pin slew_max_rise]
    puts $sinks [format "%s\t%s\t%s\t%.2f\t%.2f\t%.2f" $name $kind [get_full_name $pin] \
      [expr {$early - $period_offset}] [expr {$late - $period_offset}] $slew]
  }
}

# Memory clock pins, each under the clock that reaches it
foreach inst [get_cells -filter "ref_name =~ fake*" *] {
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    if {![get_property [get_property $pin liberty_port] is_clock]} {
      continue
    }
    foreach clock [get_property $pin clocks] {
      set name [get_name $clock]
      if {$name ni $divided && [llength $divided] && [llength [lmap other [get_property $pin clocks] { expr {[get_name $other] in $divided ? 1 : [continue]} }]]} {
        continue
      }
      puts $sinks [format "%s\t%s\t%s\t%.2f\t%.2f\t%.2f" $name memory [get_full_name $pin] \
        [arrival $pin min rise] [arrival $pin max rise] [get_property $pin slew_max_rise]]
    }
  }
}
close $sinks

# Ingress window
# Each data and frame bit against its forwarded clock, both counted from their pins: the bit's
# delay to the D pin of its capture flop, and the clock's to that flop's clock pin.
set window [open $out/ingress_$corner.tsv w]
puts $window "channel\tport\tflop\tdata_early_ps\tdata_late_ps\tclock_early_ps\tclock_late_ps"
foreach channel {0 1 2 3} {
  set clock_port [get_ports rx_fclk$channel]
  set clock_start_early [arrival $clock_port min rise]
  set clock_start_late [arrival $clock_port max rise]
  foreach port [get_ports "rx${channel}_data* rx${channel}_frame*"] {
    set ends [get_fanout -from $port -endpoints_only]
    set data_pins {}
    foreach end $ends {
      if {![get_property $end is_port] && [get_property $end direction] eq "input"} {
        lappend data_pins $end
      }
    }
    if {[llength $data_pins] != 1} {
      puts $window "$channel\t[get_full_name $port]\t[llength $data_pins] ends\t-\t-\t-\t-"
      continue
    }
    set data_pin [lindex $data_pins 0]
    set flop [$data_pin instance]
    set clock_pin [get_pins -of_objects $flop -filter "is_register_clock"]
    set data_early [expr {[arrival $data_pin min {rise fall}] - [arrival $port min {rise fall}]}]
    set data_late [expr {[arrival $data_pin max {rise fall}] - [arrival $port max {rise fall}]}]
    set clock_early [expr {[arrival $clock_pin min rise] - $clock_start_early}]
    set clock_late [expr {[arrival $clock_pin max rise] - $clock_start_late}]
    puts $window [format "%s\t%s\t%s\t%.2f\t%.2f\t%.2f\t%.2f" $channel [get_full_name $port] \
      [get_full_name $flop] $data_early $data_late $clock_early $clock_late]
  }
}
close $window

# Cells by threshold flavour
# Taps and fill are left out: they have no threshold of their own to choose.
if {$corner eq "slow"} {
  set counts [dict create R 0 L 0 SL 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]} {
      continue
    }
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
      dict incr counts $flavour
    }
  }
  set cells [open $out/cells.tsv w]
  puts $cells "flavour\tcells"
  dict for {flavour count} $counts {
    puts $cells "$flavour\t$count"
  }
  close $cells
}
