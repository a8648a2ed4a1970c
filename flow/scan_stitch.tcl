# Scan chains, stitched by location

source flow/scan_common.tcl

# The clock pin that a register's clock comes from, through buffers, gates, multiplexers and dividers
proc clock_source {iterm {depth 0}} {
  set net [$iterm getNet]
  if {$net eq "NULL" || $depth > 64} {
    return ""
  }
  foreach bterm [$net getBTerms] {
    if {[regexp {^(core_clk|rx_fclk\d)$} [$bterm getName]]} {
      return [$bterm getName]
    }
  }
  set driver [driver_of $net]
  if {$driver eq ""} {
    return ""
  }
  set inst [$driver getInst]
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin ne "NULL"} {
    return [clock_source $clock_pin [expr {$depth + 1}]]
  }
  foreach input [$inst getITerms] {
    if {[$input isInputSignal]} {
      set source [clock_source $input [expr {$depth + 1}]]
      if {$source ne ""} {
        return $source
      }
    }
  }
  return ""
}

# Each chain climbs the west half of its flops and comes back down the east half, so that it starts
# and ends at its pins on the south edge. A synchronizer's first stage is never last, since its
# output may be metastable.
proc serpentine {flops} {
  set placed [lmap inst $flops { list $inst {*}[$inst getLocation] }]
  set by_x [lsort -integer -index 1 $placed]
  set half [expr {[llength $by_x] / 2}]
  set up [lsort -integer -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
  set order [lmap entry [concat $up $down] { lindex $entry 0 }]
  for {set i [expr {[llength $order] - 1}]} {$i >= 0} {incr i -1} {
    if {![first_stage [lindex $order $i]]} {
      return [concat [lreplace $order $i $i] [list [lindex $order $i]]]
    }
  }
  error "every flop of a chain is a synchronizer's first stage"
}

proc port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no pin $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Domains
foreach k {0 1 2 3} {
  set rx_flops($k) {}
}
set core_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set source [clock_source [$inst findITerm CLK]]
  if {[regexp {^rx_fclk(\d)$} $source -> k]} {
    lappend rx_flops($k) $inst
  } elseif {$source eq "core_clk"} {
    lappend core_flops $inst
  } else {
    error "scan flop [$inst getName] has no clock from a clock pin"
  }
}

# Chains
# Chains 0 to 3 each hold one rx domain. The core and cfg flops, which all shift on core_clk, fill
# chains 4 to 31 in 28 columns of equal count from west to east.
set chains {}
foreach k {0 1 2 3} {
  lappend chains $k [serpentine $rx_flops($k)]
}
set columns 28
set by_x [lsort -integer -index 1 [lmap inst $core_flops { list $inst {*}[$inst getLocation] }]]
set count [llength $by_x]
for {set column 0} {$column < $columns} {incr column} {
  set first [expr {$column * $count / $columns}]
  set last [expr {($column + 1) * $count / $columns - 1}]
  lappend chains [expr {4 + $column}] [serpentine [lmap entry [lrange $by_x $first $last] { lindex $entry 0 }]]
}

# Stitching
# The kit's scan flops have only QN, so every stage inverts. Each scan_out is gated by test_mode, so
# that it reads 0 in functional mode.
set test_mode [port_net test_mode]
set and_master [$db findMaster AND2x2_ASAP7_75t_R]
set buffer_master [$db findMaster BUFx3_ASAP7_75t_R]
set listing [open $out/scan_chains.txt w]
foreach {k flops} $chains {
  set net [port_net "scan_in\[$k\]"]
  foreach inst $flops {
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_chain_${k}_[$inst getName]"]
      $output connect $net
    }
  }

  # The RTL ties each scan_out low through a buffer from a shared tie cell; the gate takes its place.
  set out_net [port_net "scan_out\[$k\]"]
  set driver [driver_of $out_net]
  if {$driver ne ""} {
    set old [$driver getInst]
    if {![regexp {^(BUF|TIE)} [[$old getMaster] getName]]} {
      error "scan_out\[$k\] is driven by [$old getName], not by a tie"
    }
    set tie_net ""
    foreach input [$old getITerms] {
      if {[$input isInputSignal]} {
        set tie_net [$input getNet]
      }
    }
    odb::dbInst_destroy $old
    if {$tie_net ne "" && $tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1 && ![llength [$tie_net getBTerms]]} {
      odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
      odb::dbNet_destroy $tie_net
    }
  }
  set gate [odb::dbInst_create $block $and_master "scan_chain_${k}_gate"]
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect $test_mode
  set pin [[$block findBTerm "scan_out\[$k\]"] getBBox]
  $gate setLocation [$pin xMin] 0
  $gate setPlacementStatus PLACED

  # Port buffer
  # The port buffering that follows leaves out outputs that test_mode holds constant in func.
  set gated [odb::dbNet_create $block "scan_chain_${k}_gated"]
  [$gate findITerm Y] connect $gated
  set buffer [odb::dbInst_create $block $buffer_master "scan_chain_${k}_out_buffer"]
  [$buffer findITerm A] connect $gated
  [$buffer findITerm Y] connect $out_net
  $buffer setLocation [$pin xMin] 0
  $buffer setPlacementStatus PLACED

  puts $listing [format "chain %2d  %5d flops  %s .. %s" $k [llength $flops] [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}
close $listing
