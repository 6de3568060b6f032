# Partition pins by edge, then scan flops

lassign [ord::get_die_area] die_lx die_ly die_ux die_uy
set middle_x [expr {($die_lx + $die_ux) / 2.0}]
set middle_y [expr {($die_ly + $die_uy) / 2.0}]

# North and south pins on M5, east and west pins on M4, ten tracks apart.
# Both layers have their tracks at 0.012 um plus multiples of 0.048 um.
set pitch 0.48

proc on_track {position} {
  expr {0.012 + 0.048 * round(($position - 0.012) / 0.048)}
}

proc ports_of {pattern} {
  lsort -dictionary [lmap port [get_ports $pattern] { get_name $port }]
}

proc place_row {names layer first_x y pitch} {
  set x [on_track $first_x]
  foreach name $names {
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
}

# North: clock and reset in the middle, inputs and taps to the west of them,
# master and scan to the east
set north_west [concat cf_load [ports_of cf_data*] in_valid [ports_of in_data*]]
set north_east [concat mst_update [ports_of mst_phase*] [ports_of mst_adjust*] \
                  scan_en scan_mode [ports_of scan_in*] [ports_of scan_out*]]
place_row [list clk rst_n] M5 [expr {$middle_x - $pitch / 2}] $die_uy $pitch
place_row $north_west M5 [expr {$middle_x - $pitch * ([llength $north_west] + 0.5)}] $die_uy $pitch
place_row $north_east M5 [expr {$middle_x + $pitch * 1.5}] $die_uy $pitch

# South: the corrected pair, centered
set south [concat out_valid [ports_of out_data*]]
place_row $south M5 [expr {$middle_x - $pitch * [llength $south] / 2}] $die_ly $pitch

# West and east links in the north half. All partitions stand in the same
# orientation, so nbe_out[i] must be level with nbw_in[i], which it meets in
# the east neighbor, and nbe_in[i] level with nbw_out[i]. Each bit pair
# takes two rows, the input row above the output row.
set link_top [on_track [expr {$die_uy - 2.0}]]
set link_bits [llength [ports_of nbw_in*]]
for {set bit 0} {$bit < $link_bits} {incr bit} {
  set upper [expr {$link_top - 2 * $bit * $pitch}]
  set lower [expr {$upper - $pitch}]
  place_pin -pin_name "nbw_in\[$bit\]" -layer M4 -location [list $die_lx $upper] -force_to_die_boundary
  place_pin -pin_name "nbw_out\[$bit\]" -layer M4 -location [list $die_lx $lower] -force_to_die_boundary
  place_pin -pin_name "nbe_out\[$bit\]" -layer M4 -location [list $die_ux $upper] -force_to_die_boundary
  place_pin -pin_name "nbe_in\[$bit\]" -layer M4 -location [list $die_ux $lower] -force_to_die_boundary
}
if {$lower < $middle_y} {
  utl::error FLW 701 "Link pins reach below the middle of the west and east edges ($lower um)."
}

# Every port must have a place by now
set unplaced {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[llength [$bterm getBPins]] == 0} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  utl::error FLW 702 "Ports without a place: $unplaced"
}

source $::env(PROJECT_ROOT)/flow/common/scan_flops.tcl
