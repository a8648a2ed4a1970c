# Views, design and constraints of a layout stage; STAGE_IN is the netlist or the last stage's database

source flow/setup.tcl

foreach lib [concat $cell_libs(slow) $macro_libs] {
  read_liberty $lib
}

if {[file extension $::env(STAGE_IN)] eq ".odb"} {
  read_db $::env(STAGE_IN)
} else {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_verilog $::env(STAGE_IN)
  link_design $design_top
}

set flow_scan_free 1
read_sdc constraints/func.sdc
source $rc_script
set_dont_use $repair_dont_use

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out $::env(STAGE_OUT)
