# Spare cell groups on a regular grid through the standard-cell area

global obstructions free
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {$::env(SPARE_REACH_UM) * $dbu}]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# Make-up of a group: master and count of each kind
set kinds {}
foreach {kind name count} $::env(SPARE_GROUP_CELLS) {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 771 "No spare cell master $name."
  }
  lappend kinds [list $kind $master $count]
}
foreach {tie name} [list low $::env(SPARE_TIE_LOW) high $::env(SPARE_TIE_HIGH)] {
  set tie_master($tie) [$db findMaster $name]
  if {$tie_master($tie) eq "NULL"} {
    utl::error FLW 772 "No tie cell $name."
  }
}

# Obstructions: every macro with a halo, and hard placement blockages
set halo [expr {round($::env(SPARE_HALO_UM) * $dbu)}]
set obstructions {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend obstructions [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  lappend obstructions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc obstructed {x y} {
  global obstructions
  foreach box $obstructions {
    lassign $box x1 y1 x2 y2
    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
      return 1
    }
  }
  return 0
}

# Free places on a 2 um lattice of row centres. They give each group a legal
# start and measure the spread.
set step [expr {2 * $dbu}]
set free {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {([$box yMin] / $row_height) % int(ceil(double($step) / $row_height)) != 0} continue
  for {set x [expr {[$box xMin] + $step / 2}]} {$x < [$box xMax]} {incr x $step} {
    if {![obstructed $x $y]} {
      lappend free [list $x $y]
    }
  }
}

# Regions. A level with hardened blocks in a row splits its core into the
# band above them, the strip below, and the gaps between and beside them.
# Other macros only move the grid points that fall on them.
set regions {}
set row_blocks {}
if {[info exists ::env(SPARE_ROW_BLOCK)]} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(SPARE_ROW_BLOCK)} {
      set box [$inst getBBox]
      lappend row_blocks [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
if {[llength $row_blocks] == 0} {
  lappend regions [list core [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
} else {
  set row_blocks [lsort -integer -index 0 $row_blocks]
  set bottom [lindex $row_blocks 0 1]
  set top [lindex $row_blocks 0 3]
  lappend regions [list band [$core xMin] $top [$core xMax] [$core yMax]]
  lappend regions [list strip [$core xMin] [$core yMin] [$core xMax] $bottom]
  set left [$core xMin]
  set gap 0
  foreach box $row_blocks {
    if {[lindex $box 0] > $left} {
      lappend regions [list gap$gap $left $bottom [lindex $box 0] $top]
    }
    set left [lindex $box 2]
    incr gap
  }
  if {[$core xMax] > $left} {
    lappend regions [list gap$gap $left $bottom [$core xMax] $top]
  }
}

# Grid of each region: the fewest points whose cells, each a rectangle
# around its point, lie within the reach less a legalization allowance
set allowance [expr {$::env(SPARE_ALLOWANCE_UM) * $dbu}]
set design_reach [expr {$reach - $allowance}]
set points {}
foreach region $regions {
  lassign $region name x1 y1 x2 y2
  set width [expr {double($x2 - $x1)}]
  set height [expr {double($y2 - $y1)}]
  set best ""
  for {set rows 1} {$rows <= 50} {incr rows} {
    set half_height [expr {$height / (2 * $rows)}]
    if {$half_height >= $design_reach} continue
    set half_width [expr {sqrt($design_reach ** 2 - $half_height ** 2)}]
    set columns [expr {max(1, int(ceil($width / (2 * $half_width))))}]
    if {$best eq "" || $rows * $columns < [lindex $best 0] * [lindex $best 1]} {
      set best [list $rows $columns]
    }
  }
  lassign $best rows columns
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      lappend points [list $name [expr {$x1 + ($column + 0.5) * $width / $columns}] \
        [expr {$y1 + ($row + 0.5) * $height / $rows}]]
    }
  }
  utl::info FLW 773 [format "Spare groups in %s (%.1f x %.1f um): %d rows of %d." \
    $name [expr {$width / $dbu}] [expr {$height / $dbu}] $rows $columns]
}

# A point on a macro moves to the nearest free place
proc nearest_free {x y} {
  global free
  set best ""
  foreach place $free {
    lassign $place px py
    set distance [expr {hypot($px - $x, $py - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $place
      set best_distance $distance
    }
  }
  return $best
}

set clock_net [[$block findBTerm $::env(SPARE_CLOCK_PORT)] getNet]
set enable_net [[$block findBTerm scan_en] getNet]
set fences {}
foreach group [$block getGroups] {
  set region [$group getRegion]
  if {$region eq "NULL"} continue
  foreach box [$region getBoundaries] {
    lappend fences [list $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Cells of a group stand in two rows from its point, so that legalization
# moves them little. Gates and tie cells keep their inputs tied and are not
# touched by repair. The flops stay free of that, since the tree builder
# must take them as sinks: they sit on the clock and in the scan chains, D
# tied low.
set groups {}
set index 0
foreach point $points {
  lassign $point region x y
  if {[obstructed $x $y]} {
    lassign [nearest_free $x $y] x y
  }
  set x [expr {int($x / $site_width) * $site_width}]
  set y [expr {int($y / $row_height) * $row_height}]
  set prefix [format spare_%02d $index]
  set low_net [odb::dbNet_create $block ${prefix}_low]
  set high_net [odb::dbNet_create $block ${prefix}_high]
  set members {}
  foreach {tie net} [list low $low_net high $high_net] {
    set inst [odb::dbInst_create $block $tie_master($tie) ${prefix}_tie$tie]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $net
      }
    }
    $inst setDoNotTouch 1
    lappend members $inst
  }
  foreach entry $kinds {
    lassign $entry kind master count
    for {set n 0} {$n < $count} {incr n} {
      set inst [odb::dbInst_create $block $master ${prefix}_$kind$n]
      if {[string match SDF* [$master getName]]} {
        [$inst findITerm CLK] connect $clock_net
        [$inst findITerm SE] connect $enable_net
        [$inst findITerm D] connect $low_net
        set output [odb::dbNet_create $block ${prefix}_$kind${n}_qn]
        [$inst findITerm QN] connect $output
        [$inst findITerm SI] connect $output
      } else {
        # NAND and AOI inputs high, the rest low, so both ties carry loads
        set tie [expr {[regexp {^(NAND|AOI)} [$master getName]] ? $high_net : $low_net}]
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect $tie
          }
        }
        $inst setDoNotTouch 1
      }
      lappend members $inst
    }
  }
  $low_net setDoNotTouch 1
  $high_net setDoNotTouch 1

  set half [expr {([llength $members] + 1) / 2}]
  set cursor(0) $x
  set cursor(1) $x
  set count 0
  foreach inst $members {
    set lane [expr {$count < $half ? 0 : 1}]
    $inst setLocation $cursor($lane) [expr {$y + $lane * $row_height}]
    $inst setPlacementStatus PLACED
    set cursor($lane) [expr {$cursor($lane) + [[$inst getMaster] getWidth]}]
    incr count
  }
  foreach fence $fences {
    lassign $fence group x1 y1 x2 y2
    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
      foreach inst $members {
        $group addInst $inst
      }
    }
  }
  lappend groups [list $prefix $region $x $y]
  incr index
}
global_connect

# Spread: the farthest free place from its nearest group
set farthest 0
set farthest_place {}
foreach place $free {
  lassign $place px py
  set nearest ""
  foreach entry $groups {
    lassign $entry prefix region x y
    set distance [expr {hypot($px - $x, $py - $y)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  if {$nearest > $farthest} {
    set farthest $nearest
    set farthest_place $place
  }
}
set cells_per_group [expr {2 + [tcl::mathop::+ {*}[lmap entry $kinds { lindex $entry 2 }]]}]
utl::info FLW 774 [format "Spare cells: %d groups of %d cells, farthest free place %.1f um from a group (at %.1f, %.1f), reach %.1f um." \
  [llength $groups] $cells_per_group [expr {$farthest / $dbu}] \
  [expr {[lindex $farthest_place 0] / double($dbu)}] [expr {[lindex $farthest_place 1] / double($dbu)}] \
  $::env(SPARE_REACH_UM)]
if {$farthest > $reach} {
  utl::error FLW 775 "Spare groups leave places more than $::env(SPARE_REACH_UM) um from a group."
}
