# Power grid: M1 rails and M2 follow-pins, M5/M6 straps over cells and memories, an M8/M9 mesh whose M9 straps are the supply pins

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M8 -width 1.6 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -pitch 10.8 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Vias from M6 up to M8 stand 114 nm apart, since the kit's rules space V6 cuts wider than the via generator does.
add_pdn_connect -grid core -layers {M6 M8} -cut_pitch 0.114
# Vias between M8 and M9 stand 114 nm apart, for the same reason on V8.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Memories join the M5 straps from their M4 supply pins
define_pdn_grid -name memories -voltage_domains CORE -macro -default -halo $macro_halo
add_pdn_connect -grid memories -layers {M4 M5}

pdngen
