# Scan flops and clock gates
# Every plain flop becomes the scan flop of the same drive, with its scan enable on scan_en. Flops of
# the reset synchronizers and flops that drive a clock (the cfg_clk divider) stay plain and off the
# chains, and flops with an asynchronous clear have no scan twin in the kit.

# A clock pin within a few cells of a net's loads
proc drives_clock {net depth} {
  if {$net eq "NULL" || $depth > 3} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[[$iterm getMTerm] getName] in {CLK clk wclk rclk}} {
      return 1
    }
    if {[[$iterm getInst] findITerm CLK] ne "NULL"} continue
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [drives_clock [$output getNet] [expr {$depth + 1}]]} {
        return 1
      }
    }
  }
  return 0
}

set reset_paths {}
set list [open $::env(SYNCHRONIZERS)]
foreach line [split [read $list] \n] {
  lassign [split $line \t] path module
  if {$module eq "pbuf_reset_sync"} {
    lappend reset_paths "$path."
  }
}
close $list

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive flavour]} continue
  set name [$inst getName]
  set in_reset 0
  foreach path $reset_paths {
    if {[string first $path [string map {\\ {}} $name]] == 0} {
      set in_reset 1
    }
  }
  if {$in_reset || [drives_clock [[$inst findITerm QN] getNet] 0]} {
    incr kept
    continue
  }

  # The scan flop has two pins more, so it takes the plain flop's place under the same name.
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
  foreach {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}

# Clock gates
# Synthesis ties the test enable of the gates that it infers low. Each gate takes scan_en instead, so
# that shifting clocks every flop behind it; the tie cells left without a load go.
set opened 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set test_enable [$inst findITerm SE]
  set old [$test_enable getNet]
  if {$old eq $scan_enable} continue
  $test_enable disconnect
  $test_enable connect $scan_enable
  incr opened
  if {$old eq "NULL" || [llength [$old getBTerms]] || [llength [$old getITerms]] != 1} continue
  set tie [[lindex [$old getITerms] 0] getInst]
  if {[string match TIE* [[$tie getMaster] getName]]} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $old
  }
}

global_connect
puts "scan flops: $swapped swapped, $kept reset synchronizer and clock flops kept plain"
puts "clock gates: $opened opened by scan_en"
