# Power grid: M1 rails and M2 follow-pins, M5/M6 straps over cells and memories, M7 straps up to an
# M8/M9 mesh whose M9 straps are the supply pins

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# Straps
# M5 pairs stand 2.7 um apart: at 5.4 um the rails and their via stacks up to M5 took most of the
# drop, in the short rows beside the memories above all. M6 reaches M8 through narrow M7 straps,
# since vias stacked along each M8 strap leave M7 bars that no vertical wire can cross.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.288 -pitch 10.8 -offset 3.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -pitch 5.4 -offset 1.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Vias from M6 up stand 114 nm apart, since the kit's rules space V6 to V8 cuts wider than the via
# generator does.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.114
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.114
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Memories join the M5 straps from their M4 supply pins
define_pdn_grid -name memories -voltage_domains CORE -macro -default -halo $macro_halo
add_pdn_connect -grid memories -layers {M4 M5}

pdngen
