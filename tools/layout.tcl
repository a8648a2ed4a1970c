# The layout tool's own commands that the route and ECO stages call, behind project procedures, so
# that the layout scripts in flow/ hold only OpenROAD's commands. Sourced by flow/route.tcl and
# flow/eco.tcl.

# Repair setup and hold on extracted wires in ROUNDS rounds, each routed on ROUTE_LAYERS (the
# router's layer options) and extracted with EXTRACTION (the extraction's options) again; a round
# that makes timing or routing worse is taken back. SETUP_MARGIN and HOLD_MARGIN are in ps; an
# empty SETUP_MARGIN leaves the tool's own.
proc repair_on_extracted_wires {rounds setup_margin hold_margin extraction route_layers} {
  set margins [list -hold_margin $hold_margin]
  if {$setup_margin ne ""} {
    set margins [list -setup_margin $setup_margin {*}$margins]
  }
  repair_routed_timing -rounds $rounds {*}$margins -extract_args $extraction -route_args $route_layers
}

# Mend the router markers that remain after the repair rounds
proc mend_route_markers {} {
  finish_route
}

# The number of wiring faults (opens and wires that reach no pin) in the routed design
proc wiring_fault_count {} {
  return [check_wiring]
}

# Time the inputs of a gate that carry one signal one at a time, each by its own arc, as OpenSTA
# does, rather than as switching together, as the layout tool does by default
proc time_shared_inputs_apart {} {
  set_joint_inputs 0
}
