# Parasitics of the layout for the hand-off, extracted from its DEF as sign-off extracts them;
# STAGE_IN is the layout's DEF, STAGE_OUT the hand-off folder

source flow/setup.tcl
set out $::env(STAGE_OUT)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(STAGE_IN)

# Cut resistance
# The technology LEF gives the cuts none. The platform's RC script gives them in kilohms, and the
# extraction reads them from the database in ohms.
set tech [ord::get_db_tech]
set file [open $rc_script]
foreach {line layer value} [regexp -all -inline -line {^set_layer_rc -via (\S+) -resistance (\S+)} [read $file]] {
  [$tech findLayer $layer] setResistance [expr {$value * 1000.0}]
  puts "cut $layer [[$tech findLayer $layer] getResistance] ohm"
}
close $file

# Extraction
# The kit's rules hold one model, so SS, TT and FF get the same nominal wires and no corner has a
# maximum or minimum RC of its own. The layout tool's own extraction of route-08 differed from this
# one: OpenSTA read func setup at SS on it 6.4 ps worse.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rcx_rules
write_spef $out/${design_top}_ss.spef
foreach code {tt ff} {
  file copy -force $out/${design_top}_ss.spef $out/${design_top}_$code.spef
}
