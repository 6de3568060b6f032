# Register files on the west and east edges, in the south two thirds

lassign [ord::get_core_area] core_lx core_ly core_ux core_uy
set ceiling [expr {$core_ly + 2.0 * ($core_uy - $core_ly) / 3.0}]
set row_height 0.27
set gap [expr {2 * $row_height}]

# The register files' pins are M4 bars on a 0.048 um pitch, and the router
# reaches them only on M4's tracks, which lie 0.012 um above each multiple
# of 0.048 um. A macro's y is therefore rounded up to a multiple of 0.048 um.
set pin_pitch 0.048
proc on_pin_grid {y pitch} {
  expr {round(1000 * $pitch * ceil($y / $pitch - 1e-6)) / 1000.0}
}

proc macros_of {master} {
  lsort -dictionary [lmap cell [get_cells -filter "ref_name == $master"] { get_name $cell }]
}

# The delay line and history 0 stand on the west edge, the delay line in the
# corner next to the final derotation and the outputs. Histories 1 to 3
# stand on the east edge.
set histories [macros_of fakeregfile_32x46]
set stacks [dict create \
  west [concat [macros_of fakeregfile_64x64] [lindex $histories 0]] \
  east [lrange $histories 1 end]]

# A fakeregfile has all its pins on its west side: mirrored on the west edge,
# as drawn on the east edge, so that they face the logic
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
dict for {edge names} $stacks {
  set y [on_pin_grid $core_ly $pin_pitch]
  foreach name $names {
    set master [[$block findInst $name] getMaster]
    set width [expr {[$master getWidth] / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]
    if {$edge eq "west"} {
      set x $core_lx
      set orientation MY
    } else {
      set x [expr {$core_ux - $width}]
      set orientation R0
    }
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    set y [on_pin_grid [expr {$y + $row_height * ceil($height / $row_height) + $gap}] $pin_pitch]
  }
  if {$y - $gap > $ceiling + 1e-6} {
    utl::error FLW 721 "The $edge register files reach [expr {$y - $gap}] um, above the south two thirds ($ceiling um)."
  }
}
