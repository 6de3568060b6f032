# Partitions, memories and fences of the top

source [file join [file dirname [info script]] floorplan.tcl]

set dbu $tech_dbu
set part_bottom $strip_height
set band_bottom [expr {$strip_height + $part_height}]
set core_top [expr {$die_height - $core_margin}]
set core_right [expr {$die_width - $core_margin}]

proc to_dbu {microns} {
  global dbu
  expr {round($microns * $dbu)}
}

proc find_one_inst {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 110 "Expected one instance of $master_name, found [llength $found]."
  }
  return [lindex $found 0]
}

# Standard cells whose names match a pattern. The hierarchy may be written
# as . or /, and brackets in a name may carry a backslash.
proc insts_matching {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    if {[regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {$found eq {}} {
    utl::error FLW 111 "No instance matches $pattern."
  }
  return $found
}

proc cell_area {insts} {
  global dbu
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return $area
}

# The fences find a module's cells by its path, so the netlist must name its
# gates by module too (a flat netlist names them _123_). Glue logic of the top
# module itself stays below a fifth of the cells.
set flat_cells 0
set all_cells 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  incr all_cells
  if {![regexp {[./]} [$inst getName]]} {
    incr flat_cells
  }
}
if {$flat_cells > $all_cells / 5} {
  utl::error FLW 115 "$flat_cells of $all_cells cells carry no module path; synthesize with the module paths kept in the names."
}

# A region with its own group. Members stay inside, and in an exclusive
# region the rest stay outside.
proc make_fence {name box insts {type EXCLUSIVE}} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType $type
  lassign $box x1 y1 x2 y2
  odb::dbBox_create $region [to_dbu $x1] [to_dbu $y1] [to_dbu $x2] [to_dbu $y2]
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  set fill [expr {100.0 * [cell_area $insts] / (($x2 - $x1) * ($y2 - $y1))}]
  utl::info FLW 112 [format "fence %s: %d cells, %.1f%% of %.2f x %.2f um" \
    $name [llength $insts] $fill [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
}

proc place_fixed {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# Partitions in carrier order, carrier 0 at the west
set part_left {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "cpr_part"} {
    continue
  }
  if {![regexp {^u_part(\d)$} [$inst getName] -> carrier]} {
    utl::error FLW 113 "Partition [$inst getName] has no carrier number."
  }
  set x [expr {$end_west + $carrier * $part_pitch}]
  place_fixed $inst $x $part_bottom R0
  dict set part_left $carrier $x
}
if {[dict size $part_left] != 4} {
  utl::error FLW 114 "Found [dict size $part_left] partitions, not 4."
}

# Memories in the band. The pilot store is as tall as the band allows, so it
# stands over the channel between the third and fourth partitions, where it
# breaks no equalizer fence. It blocks the lower layers across most of the
# band, so it must not stand in the middle, where the most wires cross.
# East of it lie only the fourth carrier's registers and the register port.
# The estimator lies west of it, and the pins face west toward it. The
# coefficient store faces east toward the coefficient reload, in the gap
# between it and the estimator. The M4 pins stay on track with the bottom
# edge on the 0.048 um pitch.
set eq_depth 4.32
set sram_gap 2.16
set sram_bottom [snap_up [expr {$band_bottom + $sram_gap}] 0.048]
set pilot_channel [expr {[dict get $part_left 2] + $part_width}]
set pilot_store [find_one_inst fakeram7_256x32]
set pilot_width [expr {double([[$pilot_store getMaster] getWidth]) / $dbu}]
set pilot_x [snap_down [expr {$pilot_channel + ($channel_width - $pilot_width) / 2}] 0.054]
place_fixed $pilot_store $pilot_x $sram_bottom R0

# Pilot estimator west of the pilot store, under the equalizer registers.
# Its width follows its cell area at 55% of the region.
set estimator [insts_matching {^u_estimator[./]}]
set estimator_top [expr {$core_top - $eq_depth - $keep_out}]
set estimator_bottom [expr {$band_bottom + $keep_out}]
set estimator_width [snap_up [expr {[cell_area $estimator] / 0.55 \
  / ($estimator_top - $estimator_bottom)}] $x_step]
set estimator_right [expr {$pilot_x - $keep_out}]
set estimator_left [expr {$estimator_right - $estimator_width}]

set reload_gap 21.6
set coef_store [find_one_inst fakeram7_128x64]
set coef_width [expr {double([[$coef_store getMaster] getWidth]) / $dbu}]
set coef_x [snap_down [expr {$estimator_left - $keep_out - $reload_gap - $coef_width}] $x_step]
place_fixed $coef_store $coef_x $sram_bottom MY

# Memories keep cells off their pin edge and sides, so hold buffers on the
# pins can still sit close.
foreach sram [list $pilot_store $coef_store] {
  set bbox [$sram getBBox]
  set halo [to_dbu $keep_out]
  odb::dbBlockage_create [ord::get_db_block] \
    [expr {[$bbox xMin] - $halo}] [expr {[$bbox yMin] - $halo}] \
    [expr {[$bbox xMax] + $halo}] [expr {[$bbox yMax] + $halo}]
}

# Channel fences: the exchange registers of channel c sit beside the link
# pins, which are on the partitions' north half.
for {set channel 0} {$channel < 3} {incr channel} {
  set x1 [expr {[dict get $part_left $channel] + $part_width + $keep_out}]
  set x2 [expr {[dict get $part_left [expr {$channel + 1}]] - $keep_out}]
  set y1 [expr {$part_bottom + $part_height / 2}]
  set y2 [expr {$band_bottom - $keep_out}]
  make_fence channel$channel [list $x1 $y1 $x2 $y2] \
    [insts_matching "^u_channel${channel}\[./\]"]
}

# The lower halves of the channels hold no logic of their own. A repeater
# that the repair puts there takes a net of the band 100 um down and back
# (83 ps on a scan output that crosses the die), so the placer is kept out
# of them. The blockage is soft, because the row-end cells stand there.
for {set channel 0} {$channel < 3} {incr channel} {
  set x1 [expr {[dict get $part_left $channel] + $part_width}]
  set x2 [dict get $part_left [expr {$channel + 1}]]
  set blockage [odb::dbBlockage_create [ord::get_db_block] [to_dbu $x1] [to_dbu $part_bottom] \
    [to_dbu $x2] [to_dbu [expr {$part_bottom + $part_height / 2}]]]
  $blockage setSoft
}

# Equalizer registers along the north edge, carrier c above u_partc
for {set carrier 0} {$carrier < 4} {incr carrier} {
  set members {}
  foreach inst [insts_matching {^u_eq[./]pair_data\\?\[}] {
    regexp {pair_data\\?\[(\d+)} [$inst getName] -> bit
    if {$bit / 32 == $carrier} {
      lappend members $inst
    }
  }
  set x1 [dict get $part_left $carrier]
  make_fence equalizer$carrier [list $x1 [expr {$core_top - $eq_depth}] \
    [expr {$x1 + $part_width}] $core_top] $members
}

# Demapper registers in the south strip, carrier c below u_partc
for {set carrier 0} {$carrier < 4} {incr carrier} {
  set members {}
  foreach inst [insts_matching {^u_demap[./]dm_data\\?\[}] {
    regexp {dm_data\\?\[(\d+)} [$inst getName] -> bit
    if {$bit / 32 == $carrier} {
      lappend members $inst
    }
  }
  set x1 [dict get $part_left $carrier]
  make_fence demapper$carrier [list $x1 $core_margin \
    [expr {$x1 + $part_width}] [expr {$part_bottom - $keep_out}]] $members
}

# The estimator's region is inclusive. It spans most of the band's height, and
# the repeaters of the nets that cross the band east to west must stand in it.
make_fence estimator [list $estimator_left $estimator_bottom $estimator_right $estimator_top] $estimator INCLUSIVE

# Slice exchange pin registers at the west end of the band. An end fence is
# at least 4.32 um wide, so that a row holds a few flops side by side. The
# rest of the slice exchange feeds the estimator and is left to the placer.
set end_height [expr {$core_top - $band_bottom - $keep_out}]
set slice [insts_matching {^u_slice[./](input_q|slx_out)\\?\[}]
set slice_width [snap_up [expr {max(4.32, [cell_area $slice] / 0.5 / $end_height)}] $x_step]
make_fence slice [list $core_margin [expr {$band_bottom + $keep_out}] \
  [expr {$core_margin + $slice_width}] $core_top] $slice

# Register-port front end at the east end of the band, next to its pins
set front [insts_matching {^u_port_front[./]}]
set front_width [snap_up [expr {max(4.32, [cell_area $front] / 0.5 / $end_height)}] $x_step]
make_fence port_front [list [expr {$core_right - $front_width}] [expr {$band_bottom + $keep_out}] \
  $core_right $core_top] $front
