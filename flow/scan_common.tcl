# Scan procedures shared by the stitching and the reordering after the tree

set sync_paths {}
set list [open $::env(SYNCHRONIZERS)]
foreach line [split [read $list] \n] {
  lassign [split $line \t] path module
  if {$module eq "pbuf_sync"} {
    lappend sync_paths "$path."
  }
}
close $list

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# A synchronizer's first stage takes its data from outside the synchronizer
proc first_stage {inst} {
  global sync_paths
  set name [string map {\\ {}} [$inst getName]]
  foreach path $sync_paths {
    if {[string first $path $name] != 0} continue
    set net [[$inst findITerm D] getNet]
    while {$net ne "NULL"} {
      if {[llength [$net getBTerms]]} {
        return 1
      }
      set driver [driver_of $net]
      if {$driver eq ""} {
        return 1
      }
      set source [$driver getInst]
      if {[regexp {^(BUF|INV|CKINV|HB)} [[$source getMaster] getName]]} {
        foreach input [$source getITerms] {
          if {[$input isInputSignal]} {
            set net [$input getNet]
          }
        }
        continue
      }
      return [expr {[string first $path [string map {\\ {}} [$source getName]]] != 0}]
    }
    return 1
  }
  return 0
}
