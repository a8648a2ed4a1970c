# Budget registers of HANDOFF_MODE, and in func mode the LEF abstract and the netlists; STAGE_IN is
# the layout, STAGE_OUT the hand-off folder

source flow/setup.tcl
set mode $::env(HANDOFF_MODE)
set out $::env(STAGE_OUT)

# All three corners in one session, so that the register chosen for each clock lies nearest the
# mean arrival at SS, TT and FF together. No timing view is written here.
set corners {slow typical fast}
define_corners {*}$corners
foreach corner $corners {
  foreach lib [concat $cell_libs($corner) $macro_libs] {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(STAGE_IN)
set db [ord::get_db]

set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
source $rc_script
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $rcx_rules -for_timing

# Budget registers
# One line a clock: its name, the clock pin nearest its mean arrival, and that mean at each corner.
set references [open $out/work/references_$mode.tsv w]
puts $references "clock\tpin\t[join [lmap corner $corners { string cat mean_${corner}_ps }] \t]"
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
  set words [at_mean_arrival $clock]
  set at [lsearch $words -reference_pin]
  if {$at < 0} {
    error "no register found for the budgets of $clock"
  }
  set pin [get_full_name [lindex $words $at+1]]
  set means [lmap corner $corners { format %.2f [mean_clock_arrival $clock $corner] }]
  puts $references "$clock\t$pin\t[join $means \t]"
}
close $references

# LEF and netlists, once, in the func session
if {$mode eq "func"} {
  # Routing layers of the kit, which the check of the abstract reads
  set layers [open $out/work/routing_layers.txt w]
  foreach layer [[$db getTech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
      puts $layers [$layer getName]
    }
  }
  close $layers

  # Abstract and keep-out
  # The abstract obstructs every layer in use over the whole outline. The keep-out, the placement
  # blockage at the north-east corner, must stay open for the chip's monitor, so its corners go to
  # a file from which the hand-off cuts it out of the obstructions and draws the outline less the
  # keep-out on the overlap layer.
  set block [[$db getChip] getBlock]
  set die [$block getDieArea]
  set keepouts {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
      lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[llength $keepouts] != 1} {
    error "expected one placement blockage at the north-east corner, found [llength $keepouts]"
  }
  set dbu [$block getDbUnitsPerMicron]
  set corners_file [open $out/work/keepout.txt w]
  puts $corners_file [join [lmap value [lindex $keepouts 0] { format %.4f [expr {double($value) / $dbu}] }]]
  close $corners_file
  write_abstract_lef -bloat_occupied_layers $out/work/$design_top.full.lef

  # Netlists
  # Taps, decaps and fill have no logic and stay out, as in the final stage's netlist.
  set physical_masters {}
  foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
      if {[string match {*TAPCELL*} [$master getName]] || [$master getType] eq "CORE_SPACER"} {
        lappend physical_masters [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical_masters $out/$design_top.v
  write_verilog -include_pwr_gnd -remove_cells $physical_masters $out/${design_top}_supplies.v
}
