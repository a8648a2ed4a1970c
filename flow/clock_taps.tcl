# Helpers for taps on a built clock tree

# Midway between early and late arrival of the clock's rising edge at a pin, in ps; empty if it has none
proc clock_arrival {pin clock corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 [timer_object $pin] }
  if {[regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

# A pin, or a port where no pin has the name
proc timer_object {name} {
  set object [get_pins -quiet $name]
  if {![llength $object]} {
    set object [get_ports $name]
  }
  return $object
}

# Timer name of a database pin: the instance name keeps its escapes
proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Driver of a net, as a timer pin or port name
proc driver_name {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [pin_name $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  return ""
}

# The net and every net below it through buffers, which is where a pin of the same clock may hang
proc buffered_nets {net} {
  set found [list $net]
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found [$output getNet]
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $found
}

# Mean arrival over the registers of a clock, gates, dividers and memories left out
proc register_mean {clock corner} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -rise_clock $clock -clock_pins -edge_triggered] {
    set inst [$pin instance]
    if {[get_property $inst ref_name] in $::macro_masters} {
      continue
    }
    # A register of a divided clock also sees its master
    set others [lmap other [get_property $pin clocks] { expr {[get_name $other] eq $clock ? [continue] : $other} }]
    if {[llength $others]} {
      continue
    }
    set time [clock_arrival [get_full_name $pin] $clock $corner]
    if {$time ne ""} {
      set sum [expr {$sum + $time}]
      incr count
    }
  }
  if {!$count} {
    error "no register of $clock has an arrival at the $corner corner"
  }
  expr {$sum / $count}
}

# Manhattan distance in um from a pin to a net's driver
proc distance {iterm net} {
  set driver_box ""
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      set driver_box [$other getBBox]
    }
  }
  foreach bterm [$net getBTerms] {
    set driver_box [$bterm getBBox]
  }
  if {$driver_box eq ""} {
    return 1e9
  }
  set box [$iterm getBBox]
  expr {(abs([$box xCenter] - [$driver_box xCenter]) + abs([$box yCenter] - [$driver_box yCenter])) / double($::dbu)}
}

# Where a net's driver stands, in um
proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set box [$iterm getBBox]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
  }
  list [expr {[$box xCenter] / double($::dbu)}] [expr {[$box yCenter] / double($::dbu)}]
}

# Nets under root within reach (um) of a pin, as {arrival net} in order of arrival; the reach
# doubles until some net is found
proc tap_candidates {iterm root clock corner reach} {
  set nets {}
  foreach net [buffered_nets $root] {
    if {![llength [$net getBTerms]]} {
      lappend nets $net
    }
  }
  set found {}
  while {![llength $found]} {
    foreach net $nets {
      if {[distance $iterm $net] > $reach} {
        continue
      }
      set time [clock_arrival [driver_name $net] $clock $corner]
      if {$time ne ""} {
        lappend found [list $time $net]
      }
    }
    if {$reach > 1000} {
      error "no net of [$root getName] with a clock arrival reaches [pin_name $iterm]"
    }
    set reach [expr {2 * $reach}]
  }
  lsort -real -index 0 $found
}

# The latest candidate at or before a time, or else the earliest
proc latest_before {candidates time} {
  set chosen [lindex $candidates 0]
  foreach candidate $candidates {
    if {[lindex $candidate 0] <= $time} {
      set chosen $candidate
    }
  }
  return $chosen
}

# Hangs a clock pin, through a buffer of its own, on the net under root from which the pin is reached
# nearest to target (ps) without passing it, or else earliest. The buffer stands at the tap and drives
# the wire to the pin. Each try is timed, since the wire to the pin differs from tap to tap.
proc tap_through_buffer {iterm root clock corner target reach buffer_master} {
  set candidates [tap_candidates $iterm $root $clock $corner $reach]
  lassign [latest_before $candidates $target] time net
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  set buffer [insert_buffer -buffer_cell $buffer_master -load_pins [get_pins [pin_name $iterm]] \
    -location [driver_location $net] -buffer_name clock_tap -net_name clock_tap]
  set buffer [$::block findInst [get_full_name $buffer]]
  set input [$buffer findITerm A]
  set tried {}
  for {set round 0} {$round < 5} {incr round} {
    estimate_parasitics -placement
    set arrival [clock_arrival [pin_name $iterm] $clock $corner]
    dict set tried $net $arrival
    lassign [latest_before $candidates [expr {$time + $target - $arrival}]] time next
    if {[dict exists $tried $next]} {
      break
    }
    set net $next
    $input disconnect
    $input connect $net
    lassign [driver_location $net] x y
    $buffer setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  }

  # Best try: the latest arrival at or before target, or else the earliest
  set best ""
  dict for {net arrival} $tried {
    if {$best eq ""} {
      set best $net
      continue
    }
    set best_arrival [dict get $tried $best]
    if {($arrival <= $target && ($best_arrival > $target || $arrival > $best_arrival))
        || ($arrival > $target && $best_arrival > $target && $arrival < $best_arrival)} {
      set best $net
    }
  }
  if {[$input getNet] ne $best} {
    $input disconnect
    $input connect $best
    lassign [driver_location $best] x y
    $buffer setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  }
  return $buffer
}

# Delays a clock pin by buffers in front of it until it reaches target (ps) within half a buffer;
# returns the buffers added
proc delay_to {iterm clock corner target buffer step} {
  set added 0
  while {1} {
    estimate_parasitics -placement
    set time [clock_arrival [pin_name $iterm] $clock $corner]
    if {$time eq "" || $target - $time < $step / 2.0 || $added >= 8} {
      return $added
    }
    insert_buffer -buffer_cell $buffer -load_pins [get_pins [pin_name $iterm]] -buffer_name clock_delay -net_name clock_delay
    incr added
  }
}

# Removes buffers left driving nothing, up the tree from a net
proc remove_idle_buffers {net} {
  while {$net ne "NULL" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
    set driver [lindex [$net getITerms] 0]
    set inst [$driver getInst]
    if {![$driver isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
      return
    }
    set input [$inst findITerm A]
    set upper [$input getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $upper
  }
}
