# Once the tree is built: macros back on it, port budgets from its arrival,
# then timing repair and legal places

# Each macro gets a copy of the leaf cell that drives its nearest ungated
# register, fed from the same net, so that its clock pins see about the
# registers' insertion delay. A copy of the cell keeps the polarity where
# the leaf is an inverter.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock buffers draw the most current of any cells, and each one's current
# goes down to the rails through the via stacks of the nearest straps, some
# 46 ohm a stack from M5 to M2. Halfway between leaf and macro, a macro's
# buffer landed at the row end beside the macro, past the last strap, where
# one stack took its whole current. Clock buffers therefore go into slots
# midway between two ground straps, on a row that runs past both, with no
# other clock cell on the same rails between those straps.
set ground NULL
foreach net [$block getNets] {
  if {[$net getSigType] eq "GROUND"} {
    set ground $net
    break
  }
}
set straps {}
set strap_level 0
foreach wire [$ground getSWires] {
  foreach box [$wire getWires] {
    if {[$box isVia]} continue
    set layer [$box getTechLayer]
    if {[$layer getType] ne "ROUTING" || [$box getDY] < 20 * [$box getDX]} continue
    set level [$layer getRoutingLevel]
    if {$strap_level == 0 || $level < $strap_level} {
      set strap_level $level
      set straps {}
    }
    if {$level == $strap_level} {
      lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
    }
  }
}
set straps [lsort -integer -index 0 $straps]

set ::clock_slots {}
foreach row [$block getRows] {
  set row_box [$row getBBox]
  set previous ""
  foreach strap $straps {
    lassign $strap strap_x strap_low strap_high
    if {$strap_x < [$row_box xMin] || $strap_x > [$row_box xMax]} continue
    if {$strap_low > [$row_box yMin] || $strap_high < [$row_box yMax]} continue
    if {$previous ne "" && $strap_x > $previous} {
      lappend ::clock_slots [list [expr {($previous + $strap_x) / 2}] [expr {([$row_box yMin] + [$row_box yMax]) / 2}] \
        [expr {$strap_x - $previous}] $row]
    }
    set previous $strap_x
  }
}

proc centre_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Clock cells by place, and the cells of each row by their extent, so that a
# moved buffer lands where the legalizer leaves it
set ::clock_places [dict create]
set ::row_cells [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  dict lappend ::row_cells [$box yMin] [list [$inst getName] [$box xMin] [$box xMax]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      dict set ::clock_places [$inst getName] [centre_of $inst]
      break
    }
  }
}

proc crowded {name x y gap row_height} {
  dict for {other place} $::clock_places {
    lassign $place other_x other_y
    if {$other ne $name && abs($other_x - $x) < $gap && abs($other_y - $y) < 2 * $row_height} {
      return 1
    }
  }
  return 0
}

# Origin of a cell of this width in the free stretch of a slot's row, between
# its straps and nearest the slot's middle, or nothing
proc free_origin {name slot width} {
  lassign $slot slot_x slot_y gap row
  set site [[$row getSite] getWidth]
  set row_origin [lindex [$row getOrigin] 0]
  set low [expr {$slot_x - $gap / 2}]
  set high [expr {$slot_x + $gap / 2}]
  set chosen ""
  for {set x [expr {$row_origin + $site * int(ceil(($low - $row_origin) / double($site)))}]} \
      {$x + $width <= $high} {incr x $site} {
    set clear 1
    foreach cell [dict get $::row_cells [[$row getBBox] yMin]] {
      lassign $cell other other_low other_high
      if {$other ne $name && $other_low < $x + $width + $site && $other_high > $x - $site} {
        set clear 0
        break
      }
    }
    if {$clear && ($chosen eq "" || abs($x + $width / 2 - $slot_x) < abs($chosen + $width / 2 - $slot_x))} {
      set chosen $x
    }
  }
  return $chosen
}

# The narrowest free slot within reach of a point, the nearest of those, as
# its row and the cell's origin in it
proc free_slot {inst x y reach} {
  set name [$inst getName]
  set width [[$inst getMaster] getWidth]
  set chosen ""
  foreach slot [lsort -integer -index 2 $::clock_slots] {
    lassign $slot slot_x slot_y gap row
    if {$chosen ne "" && $gap > $chosen_gap} break
    set distance [expr {abs($slot_x - $x) + abs($slot_y - $y)}]
    if {$distance > $reach || ($chosen ne "" && $distance >= $best)} continue
    if {[crowded $name $slot_x $slot_y $gap [[$row getBBox] getDY]]} continue
    set origin [free_origin $name $slot $width]
    if {$origin eq ""} continue
    set chosen [list $row $origin]
    set chosen_gap $gap
    set best $distance
  }
  return $chosen
}

proc move_to_slot {inst place} {
  lassign $place row origin
  set box [$inst getBBox]
  if {[dict exists $::row_cells [$box yMin]]} {
    dict set ::row_cells [$box yMin] [lsearch -all -inline -not -index 0 [dict get $::row_cells [$box yMin]] [$inst getName]]
  }
  $inst setOrient [$row getOrient]
  $inst setLocation $origin [[$row getBBox] yMin]
  $inst setPlacementStatus PLACED
  set box [$inst getBBox]
  dict lappend ::row_cells [$box yMin] [list [$inst getName] [$box xMin] [$box xMax]]
  dict set ::clock_places [$inst getName] [centre_of $inst]
}

# Macros, each on a copy of its leaf placed in a free slot near the midpoint
# of leaf and clock pins
set macros {}
foreach entry $::macro_clock_pins {
  lassign $entry macro pin
  dict lappend macros $macro $pin
}
set hung 0
dict for {macro pins} $macros {
  set inst [$block findInst $macro]
  set x 0
  set y 0
  foreach pin $pins {
    set box [[$inst findITerm $pin] getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set x [expr {$x / [llength $pins]}]
  set y [expr {$y / [llength $pins]}]

  set nearest ""
  set best 0
  dict for {name _} $::macro_clock_neighbors {
    set register [$block findInst $name]
    lassign [$register getLocation] register_x register_y
    set distance [expr {abs($register_x - $x) + abs($register_y - $y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $register
      set best $distance
    }
  }
  if {$nearest eq ""} {
    utl::error FLW 762 "No ungated register to hang $macro on."
  }

  set leaf_net [[$nearest findITerm CLK] getNet]
  set leaf [$leaf_net getFirstOutput]
  if {$leaf eq "NULL"} {
    set clock_net $leaf_net
  } else {
    set leaf_inst [$leaf getInst]
    set feed NULL
    foreach iterm [$leaf_inst getITerms] {
      if {[$iterm isInputSignal]} {
        set feed [$iterm getNet]
      }
    }
    set copy [odb::dbInst_create $block [$leaf_inst getMaster] macro_clock_buffer_$hung]
    set clock_net [odb::dbNet_create $block macro_clock_$hung]
    $clock_net setSigType CLOCK
    foreach iterm [$copy getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $feed
      } elseif {[$iterm isOutputSignal]} {
        $iterm connect $clock_net
      }
    }
    lassign [$leaf_inst getLocation] leaf_x leaf_y
    set middle_x [expr {($leaf_x + $x) / 2}]
    set middle_y [expr {($leaf_y + $y) / 2}]
    set slot [free_slot $copy $middle_x $middle_y [expr {15 * $dbu}]]
    if {$slot eq ""} {
      utl::warn FLW 764 "No free slot near $macro, its clock buffer stands halfway to the leaf."
      $copy setLocation $middle_x $middle_y
      $copy setPlacementStatus PLACED
      dict set ::clock_places [$copy getName] [centre_of $copy]
    } else {
      move_to_slot $copy $slot
    }
    lassign [$copy getLocation] copy_x copy_y
    utl::info FLW 765 [format "%s for %s at (%.3f, %.3f)." [$copy getName] $macro \
      [expr {$copy_x / double($dbu)}] [expr {$copy_y / double($dbu)}]]
  }
  foreach pin $pins {
    [$inst findITerm $pin] connect $clock_net
  }
  incr hung
}

# Tree buffers that share their rails with another clock cell move to a free
# slot within a few microns, which changes their wires by about as much
set moved 0
foreach name [lsort -dictionary [dict keys $::clock_places]] {
  set inst [$block findInst $name]
  if {![string match {BUF*} [[$inst getMaster] getName]] && ![string match {INV*} [[$inst getMaster] getName]]} continue
  if {[string match macro_clock_buffer_* $name]} continue
  # A fixed clock structure keeps its places
  if {[$inst getPlacementStatus] in {FIRM LOCKED} || [$inst isDoNotTouch]} continue
  lassign [dict get $::clock_places $name] x y
  set row_height [[$inst getMaster] getHeight]
  set gap 0
  foreach slot $::clock_slots {
    lassign $slot slot_x slot_y slot_gap
    if {abs($slot_x - $x) <= $slot_gap / 2 && abs($slot_y - $y) < $row_height / 2} {
      set gap $slot_gap
      break
    }
  }
  if {$gap == 0 || ![crowded $name $x $y $gap $row_height]} continue
  set slot [free_slot $inst $x $y [expr {4 * $dbu}]]
  if {$slot ne ""} {
    move_to_slot $inst $slot
    incr moved
  }
}
utl::info FLW 766 "$moved clock tree buffers moved off rails that another clock cell draws from."
global_connect
utl::info FLW 763 "[dict size $macros] macros hung on the register tree, [llength $::macro_clock_pins] clock pins."

# Port budgets count from the registers' mean clock arrival, which the
# constraints can find once the tree is there
set ::clock_tree_built 1
source $::env(CTS_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Branches that the tree builder left off the registers' mean
if {[info exists ::env(CTS_BRANCH_OFFSET_PS)]} {
  source $::env(PROJECT_ROOT)/flow/common/clock_branch_balance.tcl
}

# A level's own corrections to the built tree
if {[info exists ::env(CTS_BALANCE_TCL)]} {
  source $::env(CTS_BALANCE_TCL)
}

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
