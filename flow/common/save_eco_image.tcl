# Picture of the top's band after the ECO, with the new cells highlighted

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# New flops in one colour, the cones and their repair buffers in another
select -type Inst -name {u_port_core.lock_losses*} -highlight 0
foreach pattern {*.eco_* eco_[0-9]* eco_[a-eg-z]*} {
  select -type Inst -name $pattern -highlight 1
}

set view {}
foreach option {Nets/Power Nets/Ground Nets/Signal Nets/Clock Misc/Instances/names} {
  lappend view -display_option [list $option false]
}
save_image -area $::env(IMAGE_AREA) -width 1400 {*}$view $::env(IMAGE)
exit
