# Timing views of one mode at one corner (HANDOFF_MODE, CORNER slow, typical or fast); STAGE_IN is
# the layout, STAGE_OUT the hand-off folder with its SPEF and the mode's constraints

source flow/setup.tcl
source tools/layout.tcl
set mode $::env(HANDOFF_MODE)
set corner $::env(CORNER)
set out $::env(STAGE_OUT)
set code [string tolower [dict get $corner_codes $corner]]

# One corner a session: with several loaded, the fast view took the slow clock-to-output.
foreach lib [concat $cell_libs($corner) $macro_libs] {
  read_liberty $lib
}
read_db $::env(STAGE_IN)

set ::clock_tree_built 1
read_sdc $out/work/views_$mode.sdc
source $rc_script
set_propagated_clock [all_clocks]

# Parasitics of the hand-off, which the views must match
read_spef $out/${design_top}_$code.spef
report_parasitic_annotation

# Inputs of a gate that carry one signal are timed one at a time, each by its own arc, as the station
# top's flat timing and sign-off time them.
time_shared_inputs_apart

write_timing_model -library_name ${design_top}_${mode}_$code -cell_name $design_top \
  $out/${design_top}_${mode}_$code.lib
