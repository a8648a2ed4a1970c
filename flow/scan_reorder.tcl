# Scan chains in clock leaf order, after the tree
#
# The chains were stitched by location before the tree, so a shift often runs between flops of
# two leaves whose clocks differ by up to the tree's skew, and at FF such a path missed hold: in
# the first tree of this stage 10,300 of 11,690 hold cells fed scan inputs. Each chain keeps its
# flops, and so its domain and length; only the order changes, so that the flops of one leaf net
# follow each other and a chain changes leaf once a leaf.

source flow/scan_common.tcl

# The flop or port that drives a scan input, through the buffers and inverters of repair
proc scan_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      return $inst
    }
    if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
      return ""
    }
    set net NULL
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        set net [$input getNet]
      }
    }
  }
  return ""
}

# Chains as they stand
set follower [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set source [scan_source [$inst findITerm SI]]
  if {$source eq ""} {
    error "scan input of [$inst getName] is driven by neither a scan flop nor a scan pin"
  }
  set key [expr {[string match scan_in* $source] ? $source : [$source getName]}]
  if {[dict exists $follower $key]} {
    error "[$inst getName] and [[dict get $follower $key] getName] both follow $key"
  }
  dict set follower $key $inst
}
set scan_chains {}
for {set k 0} {$k < 32} {incr k} {
  set flops {}
  set key "scan_in\[$k\]"
  while {[dict exists $follower $key]} {
    set inst [dict get $follower $key]
    lappend flops $inst
    set key [$inst getName]
  }
  if {![llength $flops]} {
    error "no flop follows scan_in\[$k\]"
  }
  lappend scan_chains $flops
}
set chained [tcl::mathop::+ {*}[lmap flops $scan_chains { llength $flops }]]
if {$chained != [dict size $follower]} {
  error "[dict size $follower] scan flops, [expr {$chained}] on chains from the scan pins"
}

# Order within a chain
# Leaves are visited up the west half of the chain's column and down its east half, as the chains
# were stitched, by the centre of each leaf's flops; inside a leaf the flops go by rows. The
# synchronizer first stage rule of the stitching still holds: such a flop is never last.
proc leaf_order {flops} {
  set leaves [dict create]
  foreach inst $flops {
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set centres {}
  dict for {leaf members} $leaves {
    set x 0
    set y 0
    foreach inst $members {
      lassign [$inst getLocation] inst_x inst_y
      incr x $inst_x
      incr y $inst_y
    }
    set count [llength $members]
    lappend centres [list $leaf [expr {$x / $count}] [expr {$y / $count}]]
  }
  set by_x [lsort -integer -index 1 $centres]
  set half [expr {[llength $by_x] / 2}]
  set up [lsort -integer -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
  set order {}
  set rising 1
  foreach entry [concat $up $down] {
    set members [lmap inst [dict get $leaves [lindex $entry 0]] { list $inst {*}[$inst getLocation] }]
    set members [lsort -integer -index 1 $members]
    if {$rising} {
      set members [lsort -integer -index 2 $members]
    } else {
      set members [lsort -integer -decreasing -index 2 $members]
    }
    lappend order {*}[lmap member $members { lindex $member 0 }]
    set rising [expr {!$rising}]
  }
  for {set i [expr {[llength $order] - 1}]} {$i >= 0} {incr i -1} {
    if {![first_stage [lindex $order $i]]} {
      return [concat [lreplace $order $i $i] [list [lindex $order $i]]]
    }
  }
  error "every flop of a chain is a synchronizer's first stage"
}

# Restitching
# Buffers that fed only the old scan inputs are removed once nothing reads them.
proc drop_unread {net} {
  global block
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      odb::dbNet_destroy $net
      return
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
      return
    }
    set input_net NULL
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        set input_net [$input getNet]
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input_net
  }
}

set leaf_changes_before 0
set leaf_changes_after 0
set listing [open $out/scan_chains.txt w]
for {set k 0} {$k < 32} {incr k} {
  set flops [lindex $scan_chains $k]
  set order [leaf_order $flops]
  foreach chain [list $flops $order] counter {leaf_changes_before leaf_changes_after} {
    set last ""
    foreach inst $chain {
      set leaf [[[$inst findITerm CLK] getNet] getName]
      if {$last ne "" && $leaf ne $last} {
        incr $counter
      }
      set last $leaf
    }
  }

  set old_nets {}
  foreach inst $flops {
    set si [$inst findITerm SI]
    lappend old_nets [$si getNet]
    $si disconnect
  }
  set gate [$block findInst "scan_chain_${k}_gate"]
  if {$gate eq "NULL"} {
    error "no gate scan_chain_${k}_gate before scan_out\[$k\]"
  }
  set gate_input [$gate findITerm A]
  lappend old_nets [$gate_input getNet]
  $gate_input disconnect

  set net [[$block findBTerm "scan_in\[$k\]"] getNet]
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
  }
  $gate_input connect $net
  foreach old $old_nets {
    drop_unread $old
  }
  puts $listing [format "chain %2d  %5d flops  %s .. %s" $k [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]]
}
close $listing
puts [format "scan chains: leaf changes along the chains %d before, %d after" $leaf_changes_before $leaf_changes_after]
