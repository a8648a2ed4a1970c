# Placement

source flow/read.tcl
set db [ord::get_db]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Cells fill about half of the free rows, so a density a little above that keeps the crossbar spread.
set density 0.62

# Price of speed
# The outline is fixed by the synthesized area, so cells that repair adds cost no die. At the default
# price the placement repair stopped 36.9 ps short, saying that further steps gained less than the
# area they cost (place-11). The setting is kept in the database for the later stages.
set_opt_config -area_per_period 10

# A first placement gives the scan flops the places that the chains follow
global_placement -density $density
source flow/scan_stitch.tcl

# Port buffers
# Each port meets the block's logic through a buffer of its own, so that the chip sees one known
# load or driver at every pin. The clock inputs are left to the tree.
buffer_ports -inputs -outputs
global_placement -timing_driven -routability_driven -density $density
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
improve_placement

# Legalization and the wire-length passes move cells off the repaired paths; a second repair takes
# back what they cost.
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose

# Cells made after the grid, such as the scan-out gates, join the supplies here
global_connect

write_db $out/placed.odb
write_def $out/placed.def
write_verilog $out/placed.v
source flow/report.tcl

# Congestion for the record, by a global route that is not kept
set_global_routing_layer_adjustment M2-M7 0.25
global_route -allow_congestion -verbose -congestion_report_file $out/congestion.rpt
