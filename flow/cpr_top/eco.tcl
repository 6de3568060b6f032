# Functional ECO on the released routed top. The registers of the change and
# their fan-in cones come from the resynthesized netlist (ECO_PATCH, written
# by scripts/eco_cones.py). Only the new cells are placed, every start cell
# stays where it is, and only the nets that the patch touches are routed
# again.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_release.odb 6_0_release.sdc
source $::env(ECO_PATCH)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set report_dir $::env(REPORTS_DIR)

set start_names {}
foreach inst [$block getInsts] {
  dict set start_names [$inst getName] 1
}

# Synthesis writes a register's bus index in brackets, which the database
# holds escaped
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst $name]
  }
  if {$inst eq "NULL"} {
    utl::error FLW 901 "ECO: no instance $name in the routed database."
  }
  return $inst
}

# Routing starts from the release's global routes, so that only the nets
# marked dirty below are routed again
source $::env(PLATFORM_DIR)/fastroute.tcl
global_route -start_incremental

# Cone inputs: each net of the patch that a start register, macro or port
# drives is that driver's net in the routed database
set patch_nets {}
set touched_nets {}
foreach input $eco_inputs {
  lassign $input name kind source pin
  if {$kind eq "port"} {
    set bterm [$block findBTerm $source]
    if {$bterm eq "NULL"} {
      utl::error FLW 902 "ECO: no port $source."
    }
    set net [$bterm getNet]
  } elseif {$kind eq "instance"} {
    set iterm [[find_inst $source] findITerm $pin]
    if {$iterm eq "NULL"} {
      utl::error FLW 903 "ECO: $source has no pin $pin."
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block eco_net_[$iterm getInst]_$pin]
      $iterm connect $net
    }
  } else {
    utl::error FLW 904 "ECO: cone input $name is driven by a $kind, which the patch can't take."
  }
  dict set patch_nets $name $net
  dict set touched_nets [$net getName] $net
}

proc patch_net {name} {
  global patch_nets block
  if {![dict exists $patch_nets $name]} {
    dict set patch_nets $name [odb::dbNet_create $block $name]
  }
  return [dict get $patch_nets $name]
}

# Registers. A new one is the scan twin of its synthesized flop, as at the
# floorplan. A changed one keeps its place and takes its new D cone.
set new_insts {}
set new_flops {}
set repair_insts {}
set old_d_nets {}
foreach register $eco_registers {
  lassign $register name master kind connections
  if {$kind eq "new"} {
    if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(\w+)$} $master -> edge drive flavor]} {
      utl::error FLW 905 "ECO: register $name is a $master, which has no scan twin here."
    }
    set flop [odb::dbInst_create $block [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$flavor] [db_name $name]]
    foreach {pin net} $connections {
      [$flop findITerm $pin] connect [patch_net $net]
    }
    lappend new_insts $flop
    lappend new_flops $flop
  } else {
    set flop [find_inst $name]
    set data [$flop findITerm D]
    lappend old_d_nets [$data getNet]
    $data disconnect
    $data connect [patch_net [dict get $connections D]]
  }
}

# Cone gates
foreach cell $eco_cells {
  lassign $cell name master connections
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  if {$inst eq "NULL"} {
    utl::error FLW 906 "ECO: could not make $name ($master)."
  }
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect [patch_net $net]
  }
  lappend new_insts $inst
}

# Dead logic: the gates that drove the changed registers' old D pins and now
# drive nothing, and behind them whatever is left without a load
proc net_loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

set removed {}
set pending {}
foreach net $old_d_nets {
  lappend pending [$net getName]
}
while {[llength $pending] > 0} {
  set net [$block findNet [lindex $pending 0]]
  set pending [lrange $pending 1 end]
  if {$net eq "NULL" || [net_loads $net] > 0} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [$inst isDoNotTouch]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend pending [[$iterm getNet] getName]
      }
    }
    lappend removed [list [$inst getName] [$master getName]]
    odb::dbInst_destroy $inst
  }
  dict unset touched_nets [$net getName]
  odb::dbNet_destroy $net
}

# First places: each new cell at the mean of the pins it connects, the start
# cells' pins fixed, iterated so that a cone settles between its ends
proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set is_new {}
foreach inst $new_insts {
  dict set is_new [$inst getName] 1
}
set places {}
set sum_x 0.0
set sum_y 0.0
set fixed_count 0
foreach input $eco_inputs {
  set net [dict get $patch_nets [lindex $input 0]]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    lassign [inst_center [$driver getInst]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr fixed_count
  }
}
foreach inst $new_insts {
  dict set places [$inst getName] [list [expr {$sum_x / $fixed_count}] [expr {$sum_y / $fixed_count}]]
}
for {set round 0} {$round < 30} {incr round} {
  foreach inst $new_insts {
    set x 0.0
    set y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} continue
        if {[dict exists $is_new [$neighbour getName]]} {
          lassign [dict get $places [$neighbour getName]] px py
        } else {
          lassign [inst_center $neighbour] px py
        }
        set x [expr {$x + $px}]
        set y [expr {$y + $py}]
        incr count
      }
    }
    if {$count > 0} {
      dict set places [$inst getName] [list [expr {$x / $count}] [expr {$y / $count}]]
    }
  }
}

# Room. Each first place moves to the nearest fill cell outside the exclusive
# fences, which stands only where rows are free of macros and partitions,
# and the fill under and beside it is taken out. A cell that lands in an
# inclusive fence joins its group, since the placer keeps other cells out. New fill closes what the new
# cells leave free once they are routed.
set fences {}
set inclusive {}
foreach group [$block getGroups] {
  set region [$group getRegion]
  if {$region eq "NULL"} continue
  foreach box [$region getBoundaries] {
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$region getRegionType] eq "EXCLUSIVE"} {
      lappend fences $corners
    } else {
      lappend inclusive [list $group {*}$corners]
    }
  }
}
proc in_fence {x y} {
  global fences
  foreach fence $fences {
    lassign $fence x1 y1 x2 y2
    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
      return 1
    }
  }
  return 0
}

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set fill_by_row {}
foreach inst [$block getInsts] {
  if {![string match FILLER_* [$inst getName]]} continue
  lassign [inst_center $inst] x y
  if {[in_fence $x $y]} continue
  set box [$inst getBBox]
  dict lappend fill_by_row [expr {[$box yMin] / $row_height}] [list $inst [$box xMin] [$box xMax]]
}

proc nearest_fill {x y} {
  global fill_by_row row_height
  set row [expr {round($y) / $row_height}]
  set best ""
  for {set offset 0} {$offset < 200} {incr offset} {
    if {$best ne "" && $offset * $row_height > $best_cost} break
    foreach near [lsort -unique [list [expr {$row - $offset}] [expr {$row + $offset}]]] {
      if {![dict exists $fill_by_row $near]} continue
      foreach entry [dict get $fill_by_row $near] {
        lassign $entry fill x1 x2
        set cost [expr {abs(($x1 + $x2) / 2 - $x) + $offset * $row_height}]
        if {$best eq "" || $cost < $best_cost} {
          set best [list [expr {($x1 + $x2) / 2}] [expr {$near * $row_height + $row_height / 2}]]
          set best_cost $cost
        }
      }
    }
  }
  return $best
}

set window_x [expr {round(1.5 * $dbu)}]
set window_rows 2
set fill_removed {}
set first_places {}

proc make_room {inst x y} {
  global fill_by_row row_height window_x window_rows fill_removed
  set row [expr {round($y) / $row_height}]
  for {set near [expr {$row - $window_rows}]} {$near <= $row + $window_rows} {incr near} {
    if {![dict exists $fill_by_row $near]} continue
    set kept {}
    foreach entry [dict get $fill_by_row $near] {
      lassign $entry fill x1 x2
      if {$x2 < $x - $window_x || $x1 > $x + $window_x} {
        lappend kept $entry
        continue
      }
      lappend fill_removed [$fill getName]
      odb::dbInst_destroy $fill
    }
    dict set fill_by_row $near $kept
  }
}

proc join_inclusive_fence {inst x y} {
  global inclusive
  foreach entry $inclusive {
    lassign $entry group x1 y1 x2 y2
    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
      $group addInst $inst
    }
  }
}

foreach inst $new_insts {
  lassign [dict get $places [$inst getName]] x y
  set place [nearest_fill $x $y]
  if {$place eq ""} {
    utl::error FLW 910 "ECO: no free row near [$inst getName]."
  }
  lassign $place x y
  dict set first_places [$inst getName] [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  join_inclusive_fence $inst $x $y
  make_room $inst $x $y
}

# Legal places for the new cells alone
proc place_new_cells {} {
  global block is_new
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $is_new [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}
place_new_cells

# Clock: each new flop hangs on the nearest leaf of the clk register tree,
# four at most on one leaf, which keeps its delay within a few ps. A leaf
# counts only if it drives flops alone: the tree's upper leaves clock the
# clock gates, well over 100 ps earlier.
set leaves {}
foreach inst [$block getInsts] {
  if {![regexp {^clkbuf_leaf_\d+_clk$} [$inst getName]]} continue
  set net [[$inst findITerm Y] getNet]
  set flops_only 1
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT" && ![string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      set flops_only 0
    }
  }
  if {$flops_only} {
    lappend leaves [list $net {*}[inst_center $inst]]
  }
}
if {[llength $leaves] == 0} {
  utl::error FLW 907 "ECO: no leaf buffers of the clk tree."
}
set leaf_limit 4
set leaf_taken {}
foreach flop $new_flops {
  lassign [inst_center $flop] x y
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf net lx ly
    if {[dict exists $leaf_taken [$net getName]] && [dict get $leaf_taken [$net getName]] >= $leaf_limit} continue
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  [$flop findITerm CLK] connect $best
  dict incr leaf_taken [$best getName]
  dict set touched_nets [$best getName] $best
  utl::info FLW 908 [format "ECO: %s on %s, %.1f um from its buffer" [$flop getName] [$best getName] \
    [expr {double($best_distance) / $dbu}]]
}

# Scan enable: each new flop takes the net of the nearest start scan flop,
# a leaf of the scan_en buffer tree
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $is_new [$inst getName]]} {
    lappend scan_flops [list [[$inst findITerm SE] getNet] {*}[inst_center $inst]]
  }
}
foreach flop $new_flops {
  lassign [inst_center $flop] x y
  set best ""
  foreach entry $scan_flops {
    lassign $entry net fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  [$flop findITerm SE] connect $best
}

# Scan: the new flops join the ends of the clk chains, which stay within one
# flop of each other as the stitching made them. Each chain takes its share
# in a nearest-neighbour walk from its last flop, ahead of its output
# buffer, the chain nearest the new flops first.
set lengths {}
set listing_in [open $::env(ECO_SCAN_LISTING)]
while {[gets $listing_in line] >= 0} {
  if {[regexp {^chain (\d+) length (\d+)} $line -> number length]} {
    dict set lengths $number $length
  }
}
close $listing_in
set total [llength $new_flops]
foreach chain $::env(ECO_SCAN_CHAINS) {
  incr total [dict get $lengths $chain]
}
set chain_count [llength $::env(ECO_SCAN_CHAINS)]
set shares {}
set index 0
foreach chain $::env(ECO_SCAN_CHAINS) {
  set target [expr {$total / $chain_count + ($index < $total % $chain_count ? 1 : 0)}]
  dict set shares $chain [expr {$target - [dict get $lengths $chain]}]
  incr index
}

set sum_x 0
set sum_y 0
foreach flop $new_flops {
  lassign [inst_center $flop] x y
  incr sum_x $x
  incr sum_y $y
}
set center_x [expr {$sum_x / [llength $new_flops]}]
set center_y [expr {$sum_y / [llength $new_flops]}]
set by_distance {}
foreach chain $::env(ECO_SCAN_CHAINS) {
  set tail_net [[[$block findInst scan_output_$chain] findITerm A] getNet]
  lassign [inst_center [[$tail_net getFirstOutput] getInst]] x y
  lappend by_distance [list $chain [expr {abs($x - $center_x) + abs($y - $center_y)}]]
}

set left $new_flops
set appended {}
foreach entry [lsort -integer -index 1 $by_distance] {
  set chain [lindex $entry 0]
  set buffer_input [[$block findInst scan_output_$chain] findITerm A]
  set previous [$buffer_input getNet]
  dict set touched_nets [$previous getName] $previous
  lassign [inst_center [[$previous getFirstOutput] getInst]] x y
  set order {}
  for {set count 0} {$count < [dict get $shares $chain]} {incr count} {
    set best 0
    set best_distance -1
    for {set index 0} {$index < [llength $left]} {incr index} {
      lassign [inst_center [lindex $left $index]] fx fy
      set distance [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    set flop [lindex $left $best]
    set left [lreplace $left $best $best]
    lappend order $flop
    lassign [inst_center $flop] x y
  }
  $buffer_input disconnect
  foreach flop $order {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  $buffer_input connect $previous
  dict set appended $chain $order
  utl::info FLW 909 "ECO: [llength $order] flops at the end of chain $chain."
}
if {[llength $left] > 0} {
  utl::error FLW 911 "ECO: [llength $left] new flops are in no chain."
}

# The chain listing, with the new flops at the ends of their chains
proc append_flops {out chain} {
  global appended
  if {[dict exists $appended $chain]} {
    foreach flop [dict get $appended $chain] {
      puts $out "  [$flop getName]"
    }
  }
}
set listing_in [open $::env(ECO_SCAN_LISTING)]
set listing_out [open $report_dir/scan_chains.txt w]
set current ""
while {[gets $listing_in line] >= 0} {
  if {[regexp {^chain (\d+) length (\d+)} $line -> number length]} {
    append_flops $listing_out $current
    set current $number
    if {[dict exists $appended $number]} {
      set length [expr {$length + [llength [dict get $appended $number]]}]
      set line "chain $number length $length inverted [expr {$length % 2}]"
    }
  }
  puts $listing_out $line
}
append_flops $listing_out $current
close $listing_in
close $listing_out

# Timing of the new logic, repaired on the new cells and nets alone: every
# start cell and net is held as it is for the length of the repair
estimate_parasitics -placement
set held {}
foreach inst [$block getInsts] {
  if {![dict exists $is_new [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
set patch_net_names {}
dict for {name net} $patch_nets {
  dict set patch_net_names [$net getName] 1
}
set held_nets {}
foreach net [$block getNets] {
  if {![dict exists $patch_net_names [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
report_worst_slack -max
report_worst_slack -min
repair_design
# The new paths aim 20 ps over the placement estimate. At no margin the
# counter's enable, which starts at the pilot test's totals, came out of
# routing at +17 ps flat, the top's worst path, against +29 ps for the
# release's worst path outside the partitions.
repair_timing -setup -repair_tns 100 -setup_margin 20
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
foreach inst $held {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}

# Cells that the repair added join the new ones and get room of their own,
# as do resized cells
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
    utl::error FLW 912 "ECO: the repair left [$inst getName] unplaced."
  }
}
set new_insts {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_names $name]} continue
  lappend new_insts $inst
  lassign [inst_center $inst] x y
  if {![dict exists $is_new $name]} {
    dict set is_new $name 1
    lappend repair_insts $inst
    set place [nearest_fill $x $y]
    if {$place ne ""} {
      lassign $place x y
      $inst setLocation [expr {round($x)}] [expr {round($y)}]
      join_inclusive_fence $inst $x $y
    }
  }
  make_room $inst $x $y
}
place_new_cells
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 3 -fields {fanout capacitance slew} > $report_dir/eco_placed_setup.txt
report_checks -path_delay min -group_path_count 3 > $report_dir/eco_placed_hold.txt

# The repair's cells take the ECO's prefix, as the cone's do
foreach inst $repair_insts {
  $inst rename eco_[$inst getName]
}

global_connect

# Routing of the touched nets alone: the new nets, the start nets that gained
# a load, the clock leaves and the chain's last hop. Their old wires go, so
# that the router takes them afresh.
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set touched_nets [$net getName] $net
    }
  }
}
dict for {name net} $touched_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $report_dir/5_route_drc.rpt -droute_end_iter 64 -verbose 1
filler_placement -prefix eco_fill_ $::env(FILL_CELLS)
global_connect
check_placement -verbose

# What the ECO did, for the run record and sign-off's [frozen] table
set summary [open $report_dir/eco_summary.txt w]
puts $summary "cells_added [llength $new_insts]"
puts $summary "flops_added [llength $new_flops]"
puts $summary "repair_cells [llength $repair_insts]"
puts $summary "cells_removed [llength $removed]"
puts $summary "fill_removed [llength $fill_removed]"
puts $summary "nets_rerouted [dict size $touched_nets]"
puts $summary "scan_chains [dict keys $appended]"
close $summary
set listing [open $report_dir/eco_cells.txt w]
foreach inst $new_insts {
  lassign [inst_center $inst] x y
  set first [expr {[dict exists $first_places [$inst getName]] ? [dict get $first_places [$inst getName]] : "repair"}]
  puts $listing [format "added %s %s %.3f %.3f first %s" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $first]
}
foreach entry $removed {
  puts $listing "removed [join $entry { }]"
}
foreach name $fill_removed {
  puts $listing "fill_removed $name"
}
close $listing

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
