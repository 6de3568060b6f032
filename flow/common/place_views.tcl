# Placed views of a level, and the checks on its macros, supplies and scan enable

set design $::env(DESIGN_NAME)
set out $::env(PLACED_DIR)
foreach library $::env(LIBERTY_FILES) {
  read_liberty $library
}
read_db $::env(PLACED_ODB)

write_def $out/$design.def
write_verilog $out/$design.v

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set core_middle [expr {([$core xMin] + [$core xMax]) / 2}]
set failures {}

# Cells, flavors and area
set cells 0
set fast 0
set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST CORE_SPACER}} continue
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_SL [$master getName]]} { incr fast }
}
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set summary [open $out/area.txt w]
puts $summary [format "%-24s %d" cells $cells]
puts $summary [format "%-24s %.1f" cell_area_um2 $cell_area]
puts $summary [format "%-24s %.1f" macro_area_um2 $macro_area]
puts $summary [format "%-24s %.1f" core_area_um2 $core_area]
puts $summary [format "%-24s %.1f" utilization_pct [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $summary [format "%-24s %.1f" slvt_share_pct [expr {100.0 * $fast / $cells}]]
close $summary

# Macros: placed and fixed, inside the core, on the manufacturing grid, apart
# from each other, and a macro with its pins on one side (a register file,
# not a partition) with that side toward the core's middle
set macros [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set inst
}]
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$macro getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  lassign [$macro getOrigin] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    lappend failures "macro $name is off the manufacturing grid at ($x, $y)"
  }
  foreach other $macros {
    if {$other eq $macro || [$other getName] <= $name} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macros $name and [$other getName] overlap"
    }
  }
  set pin_x {}
  foreach iterm [$macro getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set pin_box [$iterm getBBox]
    lappend pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  }
  set pins [expr {[tcl::mathop::+ {*}$pin_x] / double([llength $pin_x])}]
  set spread [expr {[tcl::mathfunc::max {*}$pin_x] - [tcl::mathfunc::min {*}$pin_x]}]
  set middle [expr {([$box xMin] + [$box xMax]) / 2.0}]
  if {$spread < [$box dx] / 2 && ($middle < $core_middle) != ($pins > $middle)} {
    lappend failures "macro $name ([$macro getOrient]) has its pins away from the logic"
  }
}

# Supplies: every supply pin on a net, and the grid with the macros whole.
# Cells are not legal yet, so their rails are judged by connection alone.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  if {[catch {check_power_grid -floorplanning -net [$net getName] -error_file $out/[$net getName].grid.rpt} message]} {
    lappend failures "supply net [$net getName] is not whole: $message"
  }
}

# Scan enable: the port reaches the SE pin of every scan flop and clock gate
set enable_pins [lmap iterm [concat {*}[lmap inst [$block getInsts] { $inst getITerms }]] {
  if {[[$iterm getMTerm] getName] ne "SE"} continue
  set iterm
}]
set reached [lsearch -all -inline [lmap pin [get_fanout -from [get_ports scan_en] -endpoints_only] { get_full_name $pin }] */SE]
if {[llength $reached] != [llength $enable_pins]} {
  lappend failures "scan_en reaches [llength $reached] of [llength $enable_pins] SE pins"
}

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures] > 0} {
  utl::error FLW 731 "[llength $failures] macro, supply or scan checks failed."
}
puts "PASS [llength $macros] macros placed legally, supplies connected, scan_en at [llength $reached] SE pins"
