# Cells and flops by unit, from a synthesis that keeps the hierarchy: gatesyn tools/unit_sizes.tcl top=T files=LIST sdc=FILE out=DIR threads=N gate_bits=N

foreach word $argv {
  set option([lindex [split $word =] 0]) [join [lrange [split $word =] 1 end] =]
}
source flow/setup.tcl
set out $option(out)
file mkdir $out

set_thread_count $option(threads)

# Libraries and sources as in synth.tcl
foreach lib $cell_libs(slow) {
  read_liberty $lib
}
foreach lib $macro_libs {
  read_liberty $lib
}
set_dont_use $synth_dont_use
read_lef $tech_lef
read_lef {*}$cell_lefs {*}$macro_lefs

set files {}
set list [open $option(files)]
foreach line [split [read $list] \n] {
  if {[string trim $line] ne ""} {
    lappend files [string trim $line]
  }
}
close $list
read_rtl -top $option(top) -ignore_assertions {*}$files

# Every module keeps its cells, but logic is still optimised over the borders, so the total stays
# near the flat netlist's. The synchronizers keep their borders as in the flow.
# Modules under 100 gates go into their parents, among them the clock divider, whose buffer the
# constraints look for among the top's own cells to define cfg_clk.
set_keep_hierarchy -all -across -min_size 100
set_keep_hierarchy pbuf_sync pbuf_reset_sync

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

read_sdc -read_dir /opt/signoff $option(sdc)
set_clock_latency 0 [all_clocks]

set gates [get_cells * -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
  set_dont_touch $gates
}

unset_dont_use ICGx2_ASAP7_75t_R
set_clock_gating -cells ICGx2_ASAP7_75t_R -min_bits $option(gate_bits)

synthesize -effort high

report_results > $out/results.txt
report_cell_usage -flat > $out/cell_usage.txt

# Cell names begin with their unit's path, so that the cells can be counted by unit
write_netlist -flat -paths $out/$option(top).v
