# Clock tree with early bank memories, the divider tap, and timing repair at both corners

source flow/setup.tcl

# Early memory clocks
# The bank memories should be clocked ahead of their registers by about their 50 ps hold time, so
# that their 2,600 inputs need few hold buffers. The tree builder places a sink early by the clock
# tree latency that its Liberty view states, so it reads copies of the bank views that state one.
# Timing ignores that latency: the copies time exactly as the originals. 65 ps at SS gives about
# 35 ps at FF; more pushes the rest of the tree past its insertion limit, since the tree builder
# delays the registers to the memories' lead: 70 ps left the latest register at 380.1 ps on the RTL
# of d05587b and 65 ps at 375.0 ps (cts-05). The other memories are
# left at the registers' mean: the north ones are the furthest sinks, and the FIFOs' clock pins
# read or write from the channels' own registers, whose trees must stay shallow.
set memory_lead {fakeram7_256x256 clk 0.065 fakeram7_256x32 clk 0.065}
set arc_template {        timing() {
            timing_type : KIND;
            timing_sense : positive_unate;
            cell_rise(scalar) { values ("LATENCY"); }
            cell_fall(scalar) { values ("LATENCY"); }
        }
}
set memory_libs {}
foreach master $macro_masters lib $macro_libs {
  set file [open $lib]
  set text [read $file]
  close $file
  foreach {lead_master pin latency} $memory_lead {
    if {$lead_master ne $master} {
      continue
    }
    set arcs ""
    foreach kind {max_clock_tree_path min_clock_tree_path} {
      append arcs [string map [list KIND $kind LATENCY $latency] $arc_template]
    }
    set pattern [string map [list PIN $pin] {(pin\(PIN\)\s*\{[^\}]*?clock : true;\n)}]
    if {![regsub $pattern $text "\\1$arcs" text]} {
      error "no clock pin $pin in $lib"
    }
  }
  set copy $::env(STAGE_OUT)/[file tail $lib]
  set file [open $copy w]
  puts -nonewline $file $text
  close $file
  lappend memory_libs $copy
}

source flow/clock_corners.tcl
source flow/clock_taps.tcl
estimate_parasitics -placement

# Clock gates
# Every gate becomes the SLVT gate of twice the drive, which takes a level of buffers out of the larger
# groups; together that takes about 20 ps off the insertion at SS.
set gate_master [$db findMaster ICGx4_ASAP7_75t_SL]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
  }
}

# Divider branch
# The RTL draws the divider flop and the cfg_clk root buffer in RVT. From FF to SS their delay grows
# about twice as much as that of the SLVT tree, so a tap aimed at SS left the cfg_clk registers
# 64 ps ahead of the core_clk leaves that they talk to at FF, and the hold cells for that sat on
# setup paths that were critical at SS (route-08). The same cells in SLVT track the tree.
foreach {name master} {u_clock_div.u_divider DFFHQNx1_ASAP7_75t_SL u_clock_div.u_cfg_clock_root BUFx4_ASAP7_75t_SL
    u_clock_div.u_cfg_clock_test_mux AO22x2_ASAP7_75t_SL} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name on the cfg_clk branch"
  }
  $inst swapMaster [$db findMaster $master]
}

# Tree
# The bound is on the tree as estimated with clock wires on M5. Routed, the tree has come out about
# 25 ps later on the mean and 50 ps wider, from leaves whose wires run through crowded channels. A
# bound of 50 ps left the estimate at 34 ps and the routed tree at 380.7 ps of insertion and 63.1 ps
# of skew at SS (route-07); 30 ps gave 373.6 ps and 56.7 ps (cts-03).
# Tree buffers are of one flavour, SLVT: the stock mix of three tracked the corners apart, and its
# slower buffers set the insertion at SS. Without the two smallest sizes the routed tree came out
# 3.7 ps earlier at its latest register and its skew 5 ps narrower (cts-02). Without BUFx8 as well,
# the banks' gated subtrees, whose registers spread along their memories, lost a level: on the
# mended RTL the latest register at SS went from 384.9 ps (signoff-08) to 375.2 ps and the mean
# from 355.8 to 343.7 ps, routed and extracted (cts-04).
set tree_buffers [lmap size {12f 16f} { string cat BUFx${size}_ASAP7_75t_SL }]
clock_tree_synthesis -max_skew 30 -buf_list $tree_buffers -root_buf BUFx24_ASAP7_75t_SL
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_cts -out_file $out/cts.txt

# Divider on an early tap
# The divider takes its clock, through a buffer of its own, from the trunk net where the cfg_clk
# registers then land on the core_clk registers' mean at SS, so that the paths between the two
# domains see no more skew than either domain.
set cfg_source [get_property [get_clocks cfg_clk] sources]
set divider ""
foreach cell [get_fanin -to $cfg_source -startpoints_only -only_cells] {
  if {[get_full_name $cell] ne ""} {
    set divider [$block findInst [get_full_name $cell]]
  }
}
if {$divider eq "" || $divider eq "NULL"} {
  error "no divider flop drives the cfg_clk root"
}
set divider_clock [$divider findITerm CLK]
set delay_buffer BUFx2_ASAP7_75t_SL
set delay_step 10.0
set former [$divider_clock getNet]
set core_mean [register_mean core_clk slow]
set divider_time [clock_arrival [pin_name $divider_clock] core_clk slow]
set cfg_depth [expr {[register_mean cfg_clk slow] - $divider_time}]
set divider_target [expr {$core_mean - $cfg_depth}]
tap_through_buffer $divider_clock [$block findNet core_clk] core_clk slow $divider_target 150.0 BUFx12f_ASAP7_75t_SL
remove_idle_buffers $former
estimate_parasitics -placement
set divider_target [expr {[clock_arrival [pin_name $divider_clock] core_clk slow] + [register_mean core_clk slow] - [register_mean cfg_clk slow]}]
set divider_buffers [delay_to $divider_clock core_clk slow $divider_target $delay_buffer $delay_step]

set taps [open $out/taps.txt w]
puts $taps [format "divider %s: cfg_clk subtree %.1f ps, tap aimed at %.1f ps at SS, delay buffers %d" \
  [$divider getName] $cfg_depth $divider_target $divider_buffers]
estimate_parasitics -placement
puts $taps [format "after the tap: core_clk mean %.1f ps, cfg_clk mean %.1f ps at SS" \
  [register_mean core_clk slow] [register_mean cfg_clk slow]]
close $taps

source flow/scan_reorder.tcl

# Port budgets follow the tree; repair from here on takes shift mode too
time_both_modes
estimate_parasitics -placement

# Repair at both corners, in both modes
repair_design
repair_timing -setup
# Hold repair may use the kit's delay cells, which the setup lists keep out for their narrow pins;
# one of them does the work of several buffers.
set delay_cells [get_lib_cells */HB*]
unset_dont_use $delay_cells
set cells_before [llength [$block getInsts]]
repair_timing -hold -hold_margin 5
set hold_buffers [expr {[llength [$block getInsts]] - $cells_before}]
set_dont_use $delay_cells
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

write_db $out/cts.odb
write_def $out/cts.def
write_verilog $out/cts.v
source flow/report.tcl
corner_slacks $out/corners.txt
set file [open $out/corners.txt a]
puts $file "hold buffers $hold_buffers"
close $file
