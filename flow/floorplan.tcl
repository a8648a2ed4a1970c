# Floorplan of the payload buffer

source flow/read.tcl
set db [ord::get_db]

# Macro area
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}

# Outline
# Derived at the RTL freeze from the cell and macro area at 58% utilization, on a 1.6:1 core
# less a keep-out square of a fifth of the height, on the site and row grid. The station top is
# planned around it, so it stays fixed and a later RTL change moves the utilization instead.
set width 256.986
set height 411.210
set keepout_share 0.2
foreach lib [$db getLibs] {
  set found [$lib findSite $site]
  if {$found ne "NULL"} {
    set site_width [expr {double([$found getWidth]) / $dbu}]
    set row_height [expr {double([$found getHeight]) / $dbu}]
  }
}
initialize_floorplan -die_area "0 0 $width $height" -core_area "0 0 $width $height" -site $site
source $track_script

# Keep-out
# The chip puts its process and thermal monitor here: no cell, pin or metal of the block.
set keepout_side [expr {round($height * $keepout_share / $row_height) * $row_height}]
set keepout [list [expr {$width - $keepout_side}] [expr {$height - $keepout_side}] $width $height]
set keepout_dbu [lmap value $keepout { expr {round($value * $dbu)} }]
odb::dbBlockage_create $block {*}$keepout_dbu
foreach layer [[$db getTech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer {*}$keepout_dbu
  }
}

# Rows end a halo's width from the keep-out
# Its obstruction on every layer walled in the pins of registers placed against it (route-06). The
# rows whose upper rail lies within that width below it end there too.
set keepout_margin [expr {round(1.08 * $dbu)}]
set row_end [expr {[lindex $keepout_dbu 0] - $keepout_margin}]
set row_step [expr {round($row_height * $dbu)}]
foreach row [$block getRows] {
  set origin [$row getOrigin]
  if {[lindex $origin 1] + $row_step + $keepout_margin <= [lindex $keepout_dbu 1]} continue
  set name [$row getName]
  set orient [$row getOrient]
  set sites [expr {($row_end - [lindex $origin 0]) / [$row getSpacing]}]
  set row_site [$row getSite]
  set spacing [$row getSpacing]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $row_site {*}$origin $orient HORIZONTAL $sites $spacing
}

source flow/macros.tcl

# Taps
# Row pieces under 14 um beside a macro get no tap, so they are cut away.
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 14.04

source flow/power.tcl
source flow/pins.tcl
source flow/scan_swap.tcl

# Record
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  set placed_area [expr {$placed_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set free_area [expr {$width * $height - $keepout_side * $keepout_side}]
set summary [open $out/floorplan.txt w]
puts $summary [format "core %.3f x %.3f um, aspect %.3f" $width $height [expr {$height / $width}]]
puts $summary [format "keep-out %.3f um square at %.3f %.3f" $keepout_side {*}[lrange $keepout 0 1]]
puts $summary [format "cells %.1f um2 (as scan flops), macros %.1f um2" $placed_area $macro_area]
puts $summary [format "utilization %.2f %%" [expr {100.0 * ($placed_area + $macro_area) / $free_area}]]
close $summary

write_db $out/floorplan.odb
write_def $out/floorplan.def
