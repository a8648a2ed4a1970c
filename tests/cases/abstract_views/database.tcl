# The stand-in's database, its netlist linked without a floorplan, for the view script; STAGE_IN is
# the netlist, STAGE_OUT the folder of the database

source flow/setup.tcl
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach lib $cell_libs(slow) {
  read_liberty $lib
}
read_verilog $::env(STAGE_IN)
link_design $design_top
write_db $::env(STAGE_OUT)/$design_top.odb
