# Picture of an area of a routed level with its spare cells highlighted

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# Spare flops in one colour, the gates and tie cells in another
select -type Inst -name {spare_*_flop*} -highlight 0
foreach pattern {spare_*_nand* spare_*_nor* spare_*_inv* spare_*_buf* spare_*_aoi* spare_*_oai* spare_*_xor* spare_*_tie*} {
  select -type Inst -name $pattern -highlight 1
}

set view {}
foreach option {Nets/Power Nets/Ground Nets/Signal Nets/Clock Misc/Instances/names Layers/M1 Layers/M2 Layers/M3 Layers/M4 Layers/M5 Layers/M6 Layers/M7 Layers/V1 Layers/V2 Layers/V3 Layers/V4 Layers/V5 Layers/V6} {
  lappend view -display_option [list $option false]
}
save_image -area $::env(IMAGE_AREA) -width 1200 {*}$view $::env(IMAGE)
exit
