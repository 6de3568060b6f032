# Static IR drop of one level at a multiple of its power-virus power

set level $::env(IR_LEVEL)
set out $::env(IR_DIR)
set scale $::env(IR_SCALE)
set supply $::env(IR_SUPPLY_V)
set reference $::env(IR_REFERENCE_V)
set limit $::env(IR_LIMIT_PCT)
set estimate [expr {$::env(IR_POWER_ESTIMATE) eq "1"}]
set failures {}
file mkdir $out
set report [open $out/report.txt w]

proc say {text} {
  puts $text
  puts $::report $text
}

proc stop {text} {
  say "FAIL $text"
  close $::report
  exit 1
}

proc physical {master} {
  expr {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}}
}

# Instance powers of a sign-off run, in W, by instance name without escapes
proc read_powers {folder} {
  set path $folder/power/instances.tsv
  if {![file readable $path]} { stop "no power table $path" }
  set stream [open $path]
  gets $stream header
  if {[lindex [split $header \t] 5] ne "total_w"} { stop "$path: unexpected columns: $header" }
  set powers [dict create]
  while {[gets $stream line] >= 0} {
    set fields [split $line \t]
    dict set powers [lindex $fields 0] [list [lindex $fields 1] [lindex $fields 5]]
  }
  close $stream
  return $powers
}

# Routed layout
foreach lef $::env(IR_LEFS) {
  if {![file readable $lef]} { stop "no LEF $lef" }
  read_lef $lef
}
if {![file readable $::env(IR_DEF)]} { stop "no routed DEF $::env(IR_DEF)" }
read_def $::env(IR_DEF)
set block [ord::get_db_block]
set db [ord::get_db]
set tech [ord::get_db_tech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Sheet resistance in ohm a square and via resistance in ohm a cut, as
# sign-off takes them: the platform's wire values at each layer's minimum
# width. The platform has none for M8, M9 and V9, which take the values of
# M7 and V8. The flow's own figures for M8 and M9 (8.4 and 8.9 ohm/um, from
# the extraction rules) are lower by 11 to 16%, so they are not used here.
# Nothing in this session calls set_layer_rc, which the solver would prefer.
set resistances {
  M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.380 M7 0.401 M8 0.401 M9 0.401
  V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3
}
foreach {name ohms} $resistances {
  set layer [$tech findLayer $name]
  if {$layer eq "NULL"} { stop "no layer $name in the technology LEF" }
  $layer setResistance $ohms
}

# Macro estimates at full activity, in W. Sign-off adds each to what the
# macro's Liberty view still gives (its pins, since the run-time views carry
# no placeholder power), and so do we.
set macro_watts [dict create]
foreach {cell milliwatts} $::env(IR_MACRO_MW) {
  dict set macro_watts $cell [expr {$milliwatts * 1e-3}]
}

# Partition power for the top: its own run with the macro estimates added,
# which is the power_mw of the partition's sign-off report
set part_name $::env(IR_PART_NAME)
if {$level ne $part_name} {
  set part_watts 0.0
  set part_logic_watts 0.0
  set part_logic_area 0.0
  dict for {name entry} [read_powers $::env(IR_PART_SIGNOFF_DIR)] {
    lassign $entry cell watts
    set part_watts [expr {$part_watts + $watts}]
    if {[dict exists $macro_watts $cell]} {
      set part_watts [expr {$part_watts + [dict get $macro_watts $cell]}]
      continue
    }
    set master [$db findMaster $cell]
    if {$master eq "NULL"} { stop "cell $cell of the partition's power table is not in the LEFs" }
    if {[physical $master]} continue
    set part_logic_watts [expr {$part_logic_watts + $watts}]
    set part_logic_area [expr {$part_logic_area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  }
  say [format "partition power %.2f mW from %s (its table plus the macro estimates)" [expr {$part_watts * 1e3}] $::env(IR_PART_SIGNOFF_DIR)]
}

# Power of the level's own cells: its sign-off run, or with the estimate
# flag a uniform density taken from the partition's logic
set own_table $::env(IR_SIGNOFF_DIR)/power/instances.tsv
if {[file readable $own_table]} {
  set own [read_powers $::env(IR_SIGNOFF_DIR)]
  set stand_in 0
  set basis "the sign-off run in $::env(IR_SIGNOFF_DIR)"
} elseif {$estimate && $level ne $part_name} {
  set own {}
  set stand_in 1
  set density [expr {$part_logic_watts / $part_logic_area}]
  set basis [format "ESTIMATE: no sign-off power table %s, so the top's own cells take the partition's logic density, %.3f uW/um2" $own_table [expr {$density * 1e6}]]
} else {
  stop "no sign-off power table $own_table (IR_POWER_ESTIMATE=1 lets the top take a stand-in density)"
}
say "power basis: $basis"

# Every instance's power, scaled
set totals [dict create logic 0.0 macro 0.0 partition 0.0]
set missing {}
set powered {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set master [$inst getMaster]
  set cell [$master getName]
  set table_watts [expr {[dict exists $own $name] ? [lindex [dict get $own $name] 1] : 0.0}]
  if {[dict exists $macro_watts $cell]} {
    set watts [expr {$table_watts + [dict get $macro_watts $cell]}]
    dict set totals macro [expr {[dict get $totals macro] + $watts}]
  } elseif {$cell eq $part_name} {
    set watts $part_watts
    dict set totals partition [expr {[dict get $totals partition] + $watts}]
  } elseif {[physical $master]} {
    set watts 0.0
  } elseif {[dict exists $own $name]} {
    set watts $table_watts
    dict set totals logic [expr {[dict get $totals logic] + $watts}]
  } elseif {$stand_in} {
    set watts [expr {$density * [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    dict set totals logic [expr {[dict get $totals logic] + $watts}]
  } else {
    lappend missing $name
    continue
  }
  if {[dict exists $own $name]} { dict unset own $name }
  set watts [expr {$watts * $scale}]
  set_pdnsim_inst_power -inst [$inst getName] -power $watts
  if {$watts > 0} { dict set powered $name 1 }
}
if {[llength $missing] > 0} {
  stop "[llength $missing] instances have no power in $own_table, such as [lrange $missing 0 4]"
}

# A row left over names a cell that is not in this layout, so the table
# belongs to another run
set stale 0
dict for {name entry} $own {
  if {[lindex $entry 1] > 0} { incr stale }
}
if {$stale > 0} {
  stop "$stale powered instances of $own_table are not in $::env(IR_DEF), such as [lrange [dict keys $own] 0 4]"
}

set total [expr {([dict get $totals logic] + [dict get $totals macro] + [dict get $totals partition]) * $scale}]
say [format "power at %.2f times: logic %.2f mW, macros %.2f mW (estimates included), partitions %.2f mW, total %.2f mW" \
  $scale [expr {[dict get $totals logic] * $scale * 1e3}] [expr {[dict get $totals macro] * $scale * 1e3}] \
  [expr {[dict get $totals partition] * $scale * 1e3}] [expr {$total * 1e3}]]

# Blocks, for naming the places of the worst drop
set blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set box [$inst getBBox]
  lappend blocks [list [string map {\\ {}} [$inst getName]] [[$inst getMaster] getName] \
    [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}

proc box_distance {x y left bottom right top} {
  set dx [expr {max($left - $x, 0, $x - $right)}]
  set dy [expr {max($bottom - $y, 0, $y - $top)}]
  expr {hypot($dx, $dy)}
}

proc place_feature {x y feeds} {
  set nearest ""
  set nearest_distance 1e9
  foreach entry $::blocks {
    lassign $entry name cell left bottom right top
    set distance [box_distance $x $y $left $bottom $right $top]
    if {$distance < $nearest_distance} {
      set nearest_distance $distance
      set nearest "$name ($cell)"
    }
  }
  set feed_distance 1e9
  foreach feed $feeds {
    set feed_distance [expr {min($feed_distance, [box_distance $x $y {*}$feed])}]
  }
  if {$nearest eq ""} {
    set text "no block"
  } elseif {$nearest_distance == 0} {
    set text "over $nearest"
  } else {
    set text [format "%.1f um from %s" $nearest_distance $nearest]
  }
  format "%s, nearest feed %.1f um" $text $feed_distance
}

# Feeds: the partition at its supply pins, the top at its bumps
set nets $::env(IR_NETS)
foreach net $nets {
  set supply_net [$block findNet $net]
  if {$supply_net eq "NULL"} { stop "no net $net in $::env(IR_DEF)" }
  set voltage [expr {[$supply_net getSigType] eq "POWER" ? $supply : 0.0}]
  set_pdnsim_net_voltage -net $net -voltage $voltage
}
set alignments $::env(IR_ALIGNMENTS)
if {$alignments eq ""} { set alignments pins }

set summary [open $out/summary.txt w]
puts $summary "# level net feed worst_mv pct_of_reference limit_pct scale reference_v verdict basis"
set separation $::env(IR_SPOT_SEPARATION_UM)
foreach alignment $alignments {
  foreach net $nets {
    set supply_net [$block findNet $net]
    set ground [expr {[$supply_net getSigType] eq "GROUND"}]
    set voltage [expr {$ground ? 0.0 : $supply}]

    # Feed boxes in um, for the distance to each hot spot
    set feeds {}
    if {$alignment eq "pins"} {
      set feed_options {}
      set feed_text "its supply pins"

      # The solver feeds every pin shape of the net. A block is fed at its
      # pins on their highest layer alone, so pins on two layers stop here.
      set pin_layers {}
      foreach port [$supply_net getBTerms] {
        foreach pin [$port getBPins] {
          foreach box [$pin getBoxes] {
            lappend feeds [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
            set layer [[$box getTechLayer] getName]
            if {$layer ni $pin_layers} { lappend pin_layers $layer }
          }
        }
      }
      if {[llength $pin_layers] > 1} { stop "the pins of $net lie on [join $pin_layers { and }], and a block is fed on its highest pin layer alone" }
      if {[llength $pin_layers] == 1} { append feed_text " on [lindex $pin_layers 0]" }
    } else {
      set sources $::env(IR_SOURCE_DIR)/${net}_$alignment.vsrc
      if {![file readable $sources]} { stop "no source file $sources" }
      set feed_options [list -vsrc $sources]
      set feed_text "the bumps at an offset of $alignment um"

      # The solver moves a source that misses the wires to the nearest node
      # without a word, so each point must lie on a strap of its net here
      set straps {}
      foreach wire [$supply_net getSWires] {
        foreach box [$wire getWires] {
          if {[$box isVia] || [[$box getTechLayer] getName] ne $::env(IR_SOURCE_LAYER)} continue
          lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      set stray {}
      set stream [open $sources]
      while {[gets $stream line] >= 0} {
        lassign [split [string map {" " ""} $line] ,] x y size
        set half [expr {$size / 2.0}]
        lappend feeds [list [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
        set on_strap 0
        foreach strap $straps {
          if {[box_distance [expr {$x * $dbu}] [expr {$y * $dbu}] {*}$strap] == 0} { set on_strap 1; break }
        }
        if {!$on_strap} { lappend stray "($x, $y)" }
      }
      close $stream
      if {[llength $stray] > 0} {
        stop "[llength $stray] points of $sources lie on no $::env(IR_SOURCE_LAYER) strap of $net in $::env(IR_DEF), such as [join [lrange $stray 0 2] {, }]"
      }
    }
    if {[llength $feeds] == 0} { stop "$net has no feed in $alignment" }

    set voltages $out/${net}_$alignment.voltage.csv
    file delete $voltages
    if {[catch {analyze_power_grid -net $net {*}$feed_options -voltage_file $voltages} message]} {
      lappend failures "$net fed at $feed_text did not solve: $message"
      continue
    }
    if {![file readable $voltages]} {
      lappend failures "$net fed at $feed_text wrote no voltages"
      continue
    }

    # Drop at the supply pin of each instance that draws current
    set rows {}
    set reached [dict create]
    set stream [open $voltages]
    gets $stream
    while {[gets $stream line] >= 0} {
      lassign [split $line ,] name pin layer x y volts
      set name [string map {\\ {}} $name]
      if {![dict exists $powered $name]} continue
      set drop [expr {$ground ? $volts : $voltage - $volts}]
      lappend rows [list $drop $x $y $name $layer]
      dict set reached $name 1
    }
    close $stream
    set unsolved 0
    dict for {name flag} $powered {
      if {![dict exists $reached $name]} { incr unsolved }
    }
    if {[llength $rows] == 0 || $unsolved > 0} {
      lappend failures "$net fed at $feed_text: $unsolved powered instances have no voltage"
      continue
    }
    set rows [lsort -real -decreasing -index 0 $rows]
    set worst [lindex $rows 0 0]
    set worst_mv [expr {$worst * 1e3}]
    set pct [expr {100.0 * $worst / $reference}]
    set verdict [expr {$pct <= $limit ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} { lappend failures [format "%s fed at %s drops %.3f%% (limit %.2f%%)" $net $feed_text $pct $limit] }
    say ""
    say [format "%s %s fed at %s: worst drop %.3f mV, %.3f%% of %.2f V (%.3f%% of %.2f V), limit %.2f%% %s" \
      $level $net $feed_text $worst_mv $pct $reference [expr {100.0 * $worst / $supply}] $supply $limit $verdict]
    puts $summary [format "%s %s %s %.4f %.4f %.2f %s %s %s %s" $level $net $alignment $worst_mv $pct $limit $scale $reference $verdict \
      [expr {$stand_in ? "estimate" : "signoff"}]]

    # Worst places, each at least the separation from those before it
    set spots {}
    foreach row $rows {
      lassign $row drop x y name layer
      set near 0
      foreach spot $spots {
        if {hypot([lindex $spot 1] - $x, [lindex $spot 2] - $y) < $separation} { set near 1; break }
      }
      if {$near} continue
      lappend spots $row
      if {[llength $spots] == 5} break
    }
    say [format "  %-4s %8s %9s %9s  %s" rank drop_mv x_um y_um "instance (cell); place"]
    set rank 0
    foreach spot $spots {
      lassign $spot drop x y name layer
      set inst [$block findInst $name]
      if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $name]] }
      set cell [expr {$inst eq "NULL" ? "?" : [[$inst getMaster] getName]}]
      set place [place_feature $x $y $feeds]
      # The solver injects a block's whole current at one node, tied to the
      # centre of each of its supply pin shapes
      if {$inst ne "NULL" && [[$inst getMaster] getType] eq "BLOCK"} {
        set place "the block's own node, joined to the middle of each of its supply pins"
      }
      say [format "  %-4d %8.3f %9.2f %9.2f  %s (%s); %s" [incr rank] [expr {$drop * 1e3}] $x $y $name $cell $place]
    }
  }
}
close $summary

# Both levels' worst drops add, so the top holds their sum to the whole limit
if {$level ne $part_name} {
  set part_summary $::env(IR_PART_RESULT)
  if {![file readable $part_summary]} {
    lappend failures "no partition result $part_summary for the sum of both levels"
  } else {
    set part_worst [dict create]
    set stream [open $part_summary]
    while {[gets $stream line] >= 0} {
      if {[string match "#*" $line]} continue
      lassign $line part_level net feed worst_mv pct part_limit part_scale part_reference
      if {$part_scale != $scale || $part_reference != $reference} {
        lappend failures "the partition result $part_summary is at $part_scale times and $part_reference V, not $scale and $reference"
      }
      if {![dict exists $part_worst $net] || $worst_mv > [dict get $part_worst $net]} { dict set part_worst $net $worst_mv }
    }
    close $stream
    set top_worst [dict create]
    set stream [open $out/summary.txt]
    while {[gets $stream line] >= 0} {
      if {[string match "#*" $line]} continue
      lassign $line top_level net feed worst_mv
      if {![dict exists $top_worst $net] || $worst_mv > [dict get $top_worst $net]} { dict set top_worst $net $worst_mv }
    }
    close $stream
    say ""
    foreach net $nets {
      if {![dict exists $part_worst $net] || ![dict exists $top_worst $net]} {
        lappend failures "no worst drop of $net at both levels"
        continue
      }
      set sum_mv [expr {[dict get $part_worst $net] + [dict get $top_worst $net]}]
      set sum_pct [expr {100.0 * $sum_mv * 1e-3 / $reference}]
      set verdict [expr {$sum_pct <= $::env(IR_TOTAL_LIMIT_PCT) ? "PASS" : "FAIL"}]
      if {$verdict eq "FAIL"} { lappend failures [format "%s drops %.3f%% over both levels (limit %.2f%%)" $net $sum_pct $::env(IR_TOTAL_LIMIT_PCT)] }
      say [format "both levels %s: partition %.3f mV + top %.3f mV = %.3f mV, %.3f%% of %.2f V, limit %.2f%% %s" \
        $net [dict get $part_worst $net] [dict get $top_worst $net] $sum_mv $sum_pct $reference $::env(IR_TOTAL_LIMIT_PCT) $verdict]
    }
  }
}

say ""
if {$stand_in} { say "NOTE the top's own power is a stand-in estimate, so these figures are estimates" }
foreach failure $failures { say "FAIL $failure" }
if {[llength $failures] > 0} {
  close $report
  exit 1
}
say "PASS IR drop of $level"
close $report
