# Pins by interface: ingress and credits west, egress east, control, clocks and test south

proc bits {name first last} {
  set names {}
  for {set i $first} {$i <= $last} {incr i} {
    lappend names "$name\[$i\]"
  }
  return $names
}

proc span {edge from to} {
  format "%s:%.3f-%.3f" $edge $from $to
}

# Ingress
# Each channel has its quarter of the west edge, channel 0 south, with its bits in order around its
# forwarded clock and its credit grants at the north end.
set quarter [expr {$height / 4.0}]
foreach i {0 1 2 3} {
  set channel [concat [bits rx${i}_data 0 127] [bits rx${i}_frame 0 7] rx_fclk$i rx${i}_rst_n \
    [bits rx${i}_frame 8 15] [bits rx${i}_data 128 255] [bits fc${i}_hdr_grant 0 2] [bits fc${i}_chunk_grant 0 2]]
  set_io_pin_constraint -pin_names $channel -region [span left [expr {$i * $quarter}] [expr {($i + 1) * $quarter}]]
  set_io_pin_constraint -pin_names $channel -group -order
}

# Egress
# Each channel has its quarter of the east edge below the keep-out, channel 0 south, bits in order.
set east_quarter [expr {($height - $keepout_side) / 4.0}]
foreach j {0 1 2 3} {
  set channel [concat [bits eg${j}_data 0 255] [bits eg${j}_frame 0 15] eg${j}_valid eg${j}_ready eg${j}_np_stall]
  set_io_pin_constraint -pin_names $channel -region [span right [expr {$j * $east_quarter}] [expr {($j + 1) * $east_quarter}]]
  set_io_pin_constraint -pin_names $channel -group -order
}

# Control, clocking and test
# core_clk enters in the middle of the south edge, where the trunk starts. The scan pins of each chain
# sit under the flops of that chain: the rx chains under the west band, the core chains spread in order
# over the whole edge.
set control {}
foreach bterm [$block getBTerms] {
  if {[string match s_axil_* [$bterm getName]]} {
    lappend control [$bterm getName]
  }
}
set control [concat [lsort -dictionary $control] irq cfg_rst_n]
set_io_pin_constraint -pin_names $control -region [span bottom [expr {0.15 * $width}] [expr {0.42 * $width}]]
set clocking {test_mode core_rst_n core_clk cfg_phase scan_en}
set_io_pin_constraint -pin_names $clocking -region [span bottom [expr {0.45 * $width}] [expr {0.55 * $width}]]
set_io_pin_constraint -pin_names $clocking -group -order
foreach k {0 1 2 3} {
  set_io_pin_constraint -pin_names [list "scan_in\[$k\]" "scan_out\[$k\]"] \
    -region [span bottom [expr {$k * 0.03 * $width}] [expr {($k + 1) * 0.03 * $width}]]
}
set core_chain_step [expr {$width / 28.0}]
for {set k 4} {$k < 32} {incr k} {
  set_io_pin_constraint -pin_names [list "scan_in\[$k\]" "scan_out\[$k\]"] \
    -region [span bottom [expr {($k - 4) * $core_chain_step}] [expr {($k - 3) * $core_chain_step}]]
}

# Supply straps at the edges
# The M5 and M7 straps reach the south edge, and a pin on one shorts to it, so the pin placer skips
# each strap's span with a spacing on either side. West and east pins go on M4 and clear the M6 straps.
proc strap_spans {layer_name} {
  global block dbu width
  set reach [expr {round(0.5 * $dbu)}]
  set clearance [expr {round(0.1 * $dbu)}]
  set spans {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name || [$box yMin] >= $reach} continue
        lappend spans [list [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}]]
      }
    }
  }
  set merged {}
  foreach span [lsort -integer -index 0 $spans] {
    if {[llength $merged] && [lindex $span 0] <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max([lindex $merged end 1], [lindex $span 1])}]
    } else {
      lappend merged $span
    }
  }
  if {![llength $merged]} {
    error "no $layer_name strap reaches the south edge"
  }
  lmap span $merged {
    span bottom [expr {max(0.0, [lindex $span 0] / double($dbu))}] [expr {min($width, [lindex $span 1] / double($dbu))}]
  }
}

set excluded [list top:* [span right [expr {$height - $keepout_side}] $height]]
lappend excluded {*}[strap_spans M5]
lappend excluded {*}[strap_spans M7]
set exclude_args {}
foreach region $excluded {
  lappend exclude_args -exclude $region
}

place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical {*}$exclude_args
