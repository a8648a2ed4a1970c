# Synthesis at the slow corner: gatesyn tools/synth.tcl top=T files=LIST sdc=FILE out=DIR threads=N gate_bits=N

foreach word $argv {
  set option([lindex [split $word =] 0]) [join [lrange [split $word =] 1 end] =]
}
source flow/setup.tcl
set out $option(out)
file mkdir $out

set_thread_count $option(threads)

# Cells first, so that their units count; memories last
foreach lib $cell_libs(slow) {
  read_liberty $lib
}
foreach lib $macro_libs {
  read_liberty $lib
}
set_dont_use $synth_dont_use
read_lef $tech_lef
read_lef {*}$cell_lefs {*}$macro_lefs

# Sources
set files {}
set list [open $option(files)]
foreach line [split [read $list] \n] {
  if {[string trim $line] ne ""} {
    lappend files [string trim $line]
  }
}
close $list
read_rtl -top $option(top) -ignore_assertions {*}$files

# Synchronizers stay whole, so that the scan scripts can find their stages
set_keep_hierarchy pbuf_sync pbuf_reset_sync

# Registers stay as the RTL names them, with the value it stores, so that sign-off can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

read_sdc -read_dir /opt/signoff $option(sdc)

# Port budgets count from the registers' mean clock arrival, so no clock tree counts at the ports
set_clock_latency 0 [all_clocks]

# Clock gates stay as instantiated, the always-enabled ones too
set gates [get_cells * -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
  set_dont_touch $gates
}

set sync_list [open $out/synchronizers.tsv w]
foreach module {pbuf_sync pbuf_reset_sync} {
  foreach cell [get_cells -hierarchical * -filter "ref_name =~ ${module}*"] {
    puts $sync_list "[get_full_name $cell]\t$module"
  }
}
close $sync_list

# Inferred clock gates
# An enable shared by gate_bits register bits or more gets an ICG in place of its multiplexers.
unset_dont_use ICGx2_ASAP7_75t_R
set_clock_gating -cells ICGx2_ASAP7_75t_R -min_bits $option(gate_bits)

synthesize -effort high -stages $out/stages

report_results > $out/results.txt
report_cell_usage -flat > $out/cell_usage.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
write_netlist -flat $out/$option(top).v
write_register_record $out/registers.tsv
write_hints $out/hints
