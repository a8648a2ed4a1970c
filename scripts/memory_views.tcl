# Memory views for sign-off's power: the platform's Liberty without energy per access or leakage

# Sign-off adds each memory's power from the specification to what its Liberty view states, and the
# platform's views state an energy per clock edge of their own (6.9 mW on a 32x46 in the workload,
# against the specification's 0.6). So sign-off reads these copies, and each memory draws the
# specification's figure alone. Pins and timing arcs are unchanged.

source flow/setup.tcl
set out [lindex $argv 0]
file mkdir $out

proc without_groups {text group} {
  set kept ""
  set start 0
  while {[regexp -indices -start $start "\\m$group\\s*\\(\[^)\]*\\)\\s*\\x7b" $text found]} {
    lassign $found first last
    append kept [string range $text $start [expr {$first - 1}]]
    set depth 1
    set index [expr {$last + 1}]
    while {$depth > 0} {
      switch -- [string index $text $index] {
        "\{" { incr depth }
        "\}" { incr depth -1 }
        "" { error "unbalanced $group group" }
      }
      incr index
    }
    set start $index
  }
  append kept [string range $text $start end]
}

foreach lib $macro_libs {
  set file [open $lib]
  set text [read $file]
  close $file
  set text [without_groups $text internal_power]
  regsub -all {\mcell_leakage_power\s*:\s*[0-9.eE+-]+\s*;} $text {cell_leakage_power : 0 ;} text
  if {[regexp {internal_power|cell_leakage_power\s*:\s*[1-9]} $text]} {
    error "[file tail $lib] still states power"
  }
  set file [open $out/[file tail $lib] w]
  puts -nonewline $file $text
  close $file
}
