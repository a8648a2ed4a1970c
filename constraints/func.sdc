# Functional mode of the payload buffer (ps, fF)

set mode func

# Clocks
create_clock -name core_clk -period 666.67 [get_ports core_clk]
create_clock -name rx_fclk0 -period 1000 [get_ports rx_fclk0]
create_clock -name rx_fclk1 -period 1000 [get_ports rx_fclk1]
create_clock -name rx_fclk2 -period 1000 [get_ports rx_fclk2]
create_clock -name rx_fclk3 -period 1000 [get_ports rx_fclk3]

# Divided clock
set cfg_root {}
foreach cell [get_cells *clock_div* -filter "ref_name =~ BUF*"] {
  foreach source [get_fanin -to [get_pins -of_objects $cell -filter "direction == input"] -startpoints_only -only_cells] {
    if {![get_property $source is_hierarchical]} {
      lappend cfg_root $cell
    }
  }
}
if {[llength $cfg_root] != 1} {
  error "expected one buffer after the cfg_clk divider flop, found [llength $cfg_root]"
}
# cfg_clk is core_clk halved by the divider flop. It is defined on the buffer that the flop drives,
# because a generated clock on the flop's own output stops the clock tree builder.
create_generated_clock -name cfg_clk -source [get_ports core_clk] -divide_by 2 [get_pins -of_objects $cfg_root -filter "direction == output"]

# Test controls
# Functional mode runs the divided cfg_clk, so the test multiplexer is held on its functional input.
set_case_analysis 0 [get_ports test_mode]

if {![info exists flow_scan_free] || !$flow_scan_free} {
  # Scan shift is off in functional mode.
  set_case_analysis 0 [get_ports scan_en]
} else {
  # The flow leaves scan_en free, so that the scan paths into every flop get hold repair. scan_en
  # changes only between shifts at the tester's 200 MHz, so its tree is bounded by 2 ns from the pin,
  # unclocked, and is no crossing into any domain.
  set_max_delay 2000 -from [get_ports scan_en]
}

source constraints/common.sdc
