# Memories, placed from the data flow; each group is found by what it connects to

set macro_halo 1.08
set halo [expr {round($macro_halo * $dbu)}]
set site_step [expr {round($site_width * $dbu)}]
set row_step [expr {round($row_height * $dbu)}]
set core_width [expr {round($width * $dbu)}]
set core_height [expr {round($height * $dbu)}]
set keepout_x [lindex $keepout_dbu 0]
set keepout_y [lindex $keepout_dbu 1]
set short_row [expr {round(14.04 * $dbu)}]
set m4_pitch [expr {round(0.048 * $dbu)}]

# Room for a row of 14 um between two macros: both halos and an end cap at each end
set end_cap [[$db findMaster $tap_master] getWidth]
set row_room [expr {$short_row + 2 * $halo + 2 * $end_cap}]

proc on_sites {value} {
  global site_step
  expr {(($value + $site_step - 1) / $site_step) * $site_step}
}

proc on_rows {value} {
  global row_step
  expr {(($value + $row_step - 1) / $row_step) * $row_step}
}

proc macros_of {master_name} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  lmap pair [lsort -dictionary -index 0 $found] { lindex $pair 1 }
}

# Lower-left corner in database units, on the placement grid, fixed, with a halo
proc put {inst x y orient} {
  global dbu halo placements m4_pitch
  # The memory pins are M4 squares that lie on the M4 tracks only when y is a multiple of their pitch;
  # off it the router finds no access point.
  set y [expr {$y - $y % $m4_pitch}]
  place_macro -macro_name [$inst getName] -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst $halo $halo $halo $halo
  lappend placements [list [$inst getName] [[$inst getMaster] getName] $x $y $orient]
}

proc size_of {master_name} {
  global db
  set master [$db findMaster $master_name]
  list [$master getWidth] [$master getHeight]
}

proc input_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [[$iterm getNet] getName]
    }
  }
  return $nets
}

set placements {}

# FIFO register files
# Each channel's six sit in its own quarter of the west edge, channel 0 south, in two columns of
# three with their pins to the east. A file belongs to the channel whose rx_fclk pin drives its write clock.
lassign [size_of fakeregfile_32x46] fifo_width fifo_height
set edge_gap [on_sites [expr {round(2.16 * $dbu)}]]
set fifo_pin_gap [expr {round(3.24 * $dbu)}]
set fifo_columns [list $edge_gap [on_sites [expr {$edge_gap + $fifo_width + $fifo_pin_gap}]]]
set fifo_stack [expr {3 * $fifo_height + 2 * $row_step}]
foreach channel {0 1 2 3} {
  set fifo($channel) {}
}
foreach inst [macros_of fakeregfile_32x46] {
  set channel ""
  set net [[$inst findITerm wclk] getNet]
  if {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      regexp {^rx_fclk(\d)$} [$bterm getName] -> channel
    }
  }
  if {$channel eq ""} {
    error "no rx_fclk pin drives the write clock of [$inst getName]"
  }
  lappend fifo($channel) $inst
}
foreach channel {0 1 2 3} {
  if {[llength $fifo($channel)] != 6} {
    error "channel $channel has [llength $fifo($channel)] FIFO register files, not 6"
  }
  set band_middle [expr {($channel * 2 + 1) * $core_height / 8}]
  set bottom [on_rows [expr {$band_middle - $fifo_stack / 2}]]
  foreach inst $fifo($channel) index {0 1 2 3 4 5} {
    set x [lindex $fifo_columns [expr {$index / 3}]]
    set y [on_rows [expr {$bottom + ($index % 3) * ($fifo_height + $row_step)}]]
    put $inst $x $y MY
  }
}
set west_band [on_sites [expr {[lindex $fifo_columns 1] + $fifo_width + $row_room}]]

# Banks
# Two rows of four. Each pair of columns faces a shared logic channel: the west column mirrored so its
# pins face east, the east column at R0. The check-bit memory of a bank is the one that shares its
# inputs, and is stacked on it at the same pin edge.
lassign [size_of fakeram7_256x256] bank_width bank_height
lassign [size_of fakeram7_256x32] check_width check_height
set banks [macros_of fakeram7_256x256]
set checks [macros_of fakeram7_256x32]
if {[llength $banks] != [llength $checks] || [llength $banks] > 8} {
  error "[llength $banks] data and [llength $checks] check-bit memories do not fill two rows of four"
}
set back_gap [on_sites [expr {2 * $halo}]]

# The egress band keeps the plan's 35 um, and the width to spare goes to the two logic channels,
# where each bank's slots and multiplexers meet its pins.
set egress_band [expr {round(35.0 * $dbu)}]
set spare [expr {$core_width - $west_band - 4 * $bank_width - $back_gap - 2 * $row_room - $egress_band}]
set logic_channel [on_sites [expr {$row_room + max(0, $spare / 2)}]]
set column_x [list $west_band]
lappend column_x [on_sites [expr {[lindex $column_x 0] + $bank_width + $logic_channel}]]
lappend column_x [on_sites [expr {[lindex $column_x 1] + $bank_width + $back_gap}]]
lappend column_x [on_sites [expr {[lindex $column_x 2] + $bank_width + $logic_channel}]]
set column_orient {MY R0 MY R0}
set east_band [expr {$core_width - [lindex $column_x 3] - $bank_width}]
if {$east_band < $row_room} {
  error "the bank columns leave [expr {double($east_band) / $dbu}] um for the egress band"
}
set bottom_margin [on_rows [expr {round(10.8 * $dbu)}]]

# The two bank rows stand 40.5 um apart. Over a memory M6 is the only horizontal layer, and the
# reads that go east to the egress band and the writes that go east to the second channel need more
# tracks than M6 has over a bank; the corridor between the rows carries the rest on M2, M4 and M6.
set row_gap [on_rows [expr {round(40.5 * $dbu)}]]
set bank_row_y [list $bottom_margin [on_rows [expr {$bottom_margin + $bank_height + $check_height + $row_gap + $row_step}]]]
set free_checks $checks
foreach bank $banks index {0 1 2 3 4 5 6 7} {
  if {$bank eq ""} break
  set column [expr {$index % 4}]
  set x [lindex $column_x $column]
  set y [lindex $bank_row_y [expr {$index / 4}]]
  set orient [lindex $column_orient $column]
  put $bank $x $y $orient

  set nets [input_nets $bank]
  set best ""
  set best_shared 0
  foreach check $free_checks {
    set shared 0
    foreach net [input_nets $check] {
      if {$net in $nets} {
        incr shared
      }
    }
    if {$shared > $best_shared} {
      set best $check
      set best_shared $shared
    }
  }
  if {$best eq ""} {
    error "no check-bit memory shares an input with [$bank getName]"
  }
  set free_checks [lsearch -all -inline -not -exact $free_checks $best]
  set check_y [on_rows [expr {$y + $bank_height}]]
  if {$orient eq "MY"} {
    set check_x [expr {(($x + $bank_width - $check_width) / $site_step) * $site_step}]
  } else {
    set check_x $x
  }
  put $best $check_x $check_y $orient
  set top [expr {$check_y + $check_height}]
  if {$top > $keepout_y && $x + $bank_width > $keepout_x} {
    error "bank [$bank getName] reaches into the keep-out"
  }
}
set bank_top [expr {[lindex $bank_row_y 1] + $bank_height + $check_height + $row_step}]

# Header and link memories
# They serve the buffer manager in the north strip west of the keep-out, near the top edge. The two
# halves of the header face each other across a gap; the metadata and link memories face east,
# toward the buffer manager's logic between them and the keep-out.
lassign [size_of fakeregfile_128x64] table_width table_height
set tables [macros_of fakeregfile_128x64]
# A halo's height below the top edge, so that wires from the pins at the memories' north ends can
# also turn along the edge on M4: flush with it, 28 of 71 router markers of one route lay at the link
# memory's north end.
set table_y [expr {(($core_height - $table_height - $halo) / $row_step) * $row_step}]
if {$table_y < $bank_top + $halo} {
  error "the header memories do not fit above the banks"
}
# Two memories that face each other bring about 145 pins each into the gap between them, whose wires
# can leave it only along the gap on M3 and M5 or over the memories on M6. At the FIFOs' 3.24 um, 53
# of 93 router markers of one route lay at these pin edges, so the gap is twice that. With the link
# memory facing the metadata memory even so, 16 and 28 markers of two routes lay at its pin edge.
set table_pin_gap [on_sites [expr {2 * $fifo_pin_gap}]]
set table_channel [on_sites $row_room]
set table_orient {MY R0 MY MY}
set table_space [list $table_pin_gap $table_channel $table_pin_gap 0]
set table_group [expr {[llength $tables] * $table_width + 2 * $table_pin_gap + $table_channel}]
set table_x [on_sites [expr {($west_band + $keepout_x - $table_group) / 2}]]
foreach inst $tables orient $table_orient space $table_space {
  if {$inst eq ""} break
  put $inst $table_x $table_y $orient
  set table_x [on_sites [expr {$table_x + $table_width + $space}]]
}
if {$table_x > $keepout_x - $halo} {
  error "the header memories reach into the keep-out"
}

set listing [open $out/macros.txt w]
foreach placement $placements {
  lassign $placement name master x y orient
  puts $listing [format "%-48s %-20s %9.3f %9.3f %s" $name $master [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $orient]
}
close $listing
