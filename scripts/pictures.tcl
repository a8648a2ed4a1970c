# Pictures of a placed layout from its DEF: the cells, their density and the estimated routing congestion

source flow/setup.tcl
set def $::env(STAGE_IN)
set out $::env(STAGE_OUT)
set name [file rootname [file tail $def]]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $def

proc picture {file resolution args} {
  set options {}
  foreach {key value} [concat {Layers/* false Nets/* false Instances/Physical/* false} $args] {
    lappend options -display_option [list $key $value]
  }
  save_image -resolution $resolution {*}$options $file
}

# Cells are drawn only at a quarter micron a pixel or finer
picture $out/$name.png 0.25
picture $out/${name}_density.png 0.5 {Heat Maps/Placement Density} true
picture $out/${name}_congestion.png 0.5 {Heat Maps/Estimated Congestion (RUDY)} true

# A small one for the README
picture $out/${name}_small.png 1.0 {Heat Maps/Placement Density} true
