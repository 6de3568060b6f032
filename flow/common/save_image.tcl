# Picture of a level, drawn from its DEF

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# Cells, macros and pins, with the grid left out
set view {}
foreach option {Nets/Power Nets/Ground Layers/M6 Misc/Instances/names} {
  lappend view -display_option [list $option false]
}
save_image -width 1200 {*}$view $::env(IMAGE)

# Routing demand of the placement
if {[info exists ::env(HEATMAP)]} {
  save_image -width 1200 {*}$view -display_option {{Heat Maps/Estimated Congestion (RUDY)} true} $::env(HEATMAP)
}
