# Final stage: fill, supplies, and the database, DEF and netlist that sign-off and the GDS read

source flow/read.tcl
set db [ord::get_db]

proc router_violations {report} {
  global out
  detailed_route -bottom_routing_layer M1 -top_routing_layer M7 -check_only -output_drc $out/$report
  set file [open $out/$report]
  set count [regexp -all -line {^violation type:} [read $file]]
  close $file
  return $count
}

# Fill
# Every gap in the rows is filled so that wells and implants run unbroken, with decap cells first and
# plain fillers in what is left. A gap takes the threshold flavour of its neighbours, so each flavour is
# offered. Decap cells carry M1 inside, which may meet the router's few M1 wires, so the router's check
# runs again on the filled rows and the stage stops if the count of violations rises.
set routed_violations [router_violations drc_routed.rpt]
set decap_masters [concat {*}[lmap tag $vt_tags {
  lmap size {10 6 4 2 1} { string cat DECAPx${size}_ASAP7_75t_$tag }
}]]
filler_placement -prefix FILL_ [concat $decap_masters $fill_masters]
check_placement -verbose
set filled_violations [router_violations drc.rpt]
if {$filled_violations > $routed_violations} {
  error "the fill raised the router's violations from $routed_violations to $filled_violations; see $out/drc.rpt"
}

# Supplies
global_connect
set supply_pins {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        dict lappend supply_pins [$master getName] [$mterm getName] [$mterm getSigType]
      }
    }
  }
}
set loose {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $supply_pins $master_name]} continue
  foreach {pin kind} [dict get $supply_pins $master_name] {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      lappend loose "[$inst getName]/$pin"
    }
  }
}
if {[llength $loose] > 0} {
  error "[llength $loose] supply pins are on no supply net of their kind, first [lrange $loose 0 4]"
}
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $out/grid_$net.rpt
}

# Views
# The netlist leaves out the cells that have no logic: taps, decaps and fill.
set physical_masters {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if {[string match {*TAPCELL*} [$master getName]] || [$master getType] eq "CORE_SPACER"} {
      lappend physical_masters [$master getName]
    }
  }
}

write_db $out/$design_top.odb
write_def $out/$design_top.def
write_verilog -remove_cells $physical_masters $out/$design_top.v

# GDS
# The platform has no layout for the memories, so they stay empty cells, which sign-off takes as
# black boxes drawn by their LEF pins.
set cell_gds [lmap tag $vt_tags { string cat $platform_dir/gds/asap7sc7p5t_28_${tag}_220121a.gds }]
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
exec $python scripts/gds_merge.py --def $out/$design_top.def --top $design_top \
  --tech $platform_dir/KLayout/asap7.lyt --lef $tech_lef {*}$cell_lefs {*}$macro_lefs \
  --gds {*}$cell_gds --allow-empty [join $macro_masters |] --out $out/$design_top.gds >& $out/gds.log

# Summary
set counts [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    dict incr counts [expr {[string match DECAP* [$master getName]] ? "decap cells" : "fill cells"}]
  }
}
set summary [open $out/final.txt w]
puts $summary "instances [llength [$block getInsts]]"
dict for {kind count} $counts {
  puts $summary "$kind $count"
}
puts $summary "router violations before fill $routed_violations, after $filled_violations"
close $summary
