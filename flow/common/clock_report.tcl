# Clock tree of a layout at one corner: skew, insertion delay and its cells

set out $::env(CLOCK_REPORT)
foreach library $::env(LIBERTY_FILES) {
  read_liberty $library
}
read_db $::env(LAYOUT_ODB)
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(LAYOUT_SPEF)]} {
  read_spef $::env(LAYOUT_SPEF)
  set parasitics "extracted"
} else {
  set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
  estimate_parasitics -placement
  set parasitics "estimated on $::env(CTS_WIRE_LAYER)"
}

# Tree cells by level from a clock pin: a level is a buffer or inverter
# stage, and a clock gate counts as one
proc tree_levels {block port} {
  set levels {}
  set cells {}
  set sinks 0
  set macro_pins {}
  set front [list [[$block findBTerm $port] getNet]]
  set depth 0
  while {[llength $front] > 0} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
          lappend macro_pins [$inst getName]/[[$iterm getMTerm] getName]
        } elseif {[regexp {^(BUF|INV|ICG)} [$master getName]]} {
          dict incr cells [$master getName]
          dict incr levels $depth
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        } else {
          incr sinks
        }
      }
    }
    set front $next
    incr depth
  }
  return [list $levels $cells $sinks $macro_pins]
}

# Insertion delay at a clock pin, midway between its early and late
# arrival so that the derates cancel
proc insertion {pin} {
  expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}
}

# A hardened block's own mean insertion delay for the slew at its clock pin,
# from its view at this corner. The view's min_clock_tree_path is the
# earliest register's early arrival and max_clock_tree_path the latest one's
# late arrival, so their midpoint stands for the mean register with the
# derates cancelled, as for the registers here. Flat timing of the top puts
# the partition's registers some 8 ps (SS) and 4 ps (FF) earlier than this.
proc view_insertion {master slew} {
  if {![info exists ::env(PART_ABSTRACT_DIR)]} {
    return ""
  }
  set path $::env(PART_ABSTRACT_DIR)/${master}_$::env(CLOCK_CORNER).lib
  if {![file exists $path]} {
    return ""
  }
  set channel [open $path]
  set text [read $channel]
  close $channel
  set total 0.0
  foreach kind {min max} {
    set table_pattern [string map [list KIND $kind] {KIND_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"}]
    set template_pattern {lu_table_template\(NAME\)\s*\{[^\}]*index_1\("([^"]+)"}
    if {![regexp $table_pattern $text -> template values]
        || ![regexp [string map [list NAME $template] $template_pattern] $text -> index]} {
      return ""
    }
    set total [expr {$total + [table_value [split $index ,] [split $values ,] $slew]}]
  }
  expr {$total / 2.0}
}

# A one-dimensional table at x, linear between its points and held at its ends
proc table_value {index values x} {
  set last [expr {[llength $index] - 1}]
  if {$x <= [lindex $index 0]} {
    return [lindex $values 0]
  }
  if {$x >= [lindex $index $last]} {
    return [lindex $values $last]
  }
  set i 1
  while {$x > [lindex $index $i]} {
    incr i
  }
  set x0 [lindex $index [expr {$i - 1}]]
  set y0 [lindex $values [expr {$i - 1}]]
  expr {$y0 + ([lindex $values $i] - $y0) * ($x - $x0) / ([lindex $index $i] - $x0)}
}

set block [ord::get_db_block]
set channel [open $out w]
puts $channel "Corner $::env(CLOCK_CORNER), parasitics $parasitics"
set port_facing [concat [get_fanout -from [all_inputs -no_clocks] -endpoints_only -only_cells] \
  [get_fanin -to [all_outputs] -startpoints_only -only_cells]]
set macro_lines {}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set port [get_name [lindex [get_property $clock sources] 0]]
  lassign [tree_levels $block $port] levels cells sinks macro_pins

  set delays {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {![string match SDF* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    dict set delays [get_full_name $pin] [insertion $pin]
  }
  if {[dict size $delays] == 0} {
    puts $channel "\nClock $clock_name: no scan registers"
    continue
  }
  set values [dict values $delays]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set port_registers {}
  foreach cell $port_facing {
    set pin [get_full_name $cell]/CLK
    if {[dict exists $delays $pin]} {
      dict set port_registers $pin [expr {abs([dict get $delays $pin] - $mean)}]
    }
  }
  set port_offset [tcl::mathfunc::max 0 {*}[dict values $port_registers]]

  puts $channel "\nClock $clock_name from port $port"
  puts $channel "Register clock pins: $sinks, macro clock pins: [llength $macro_pins]"
  puts $channel [format "Insertion delay (ps): min %.1f, mean %.1f, max %.1f; skew %.1f" \
    [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values] \
    [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
  puts $channel [format "Port registers: %d, at most %.1f ps from the mean" [dict size $port_registers] $port_offset]
  puts $channel "Tree cells by level: [join [lmap {level count} $levels { set count }] { / }]"
  dict for {master count} [lsort -stride 2 $cells] {
    puts $channel [format "  %-24s %d" $master $count]
  }

  # Macro clock pins against the registers, a block's with its own tree
  foreach name $macro_pins {
    set pin [get_pins $name]
    set master [get_property [get_cells -of_objects $pin] ref_name]
    set arrival [insertion $pin]
    set own [view_insertion $master [get_property $pin slew_max_rise]]
    if {$own eq ""} {
      lappend macro_lines [format "  %-40s %-18s pin %.1f, %+.1f from the %s mean" $name $master $arrival [expr {$arrival - $mean}] $clock_name]
    } else {
      set total [expr {$arrival + $own}]
      lappend macro_lines [format "  %-40s %-18s pin %.1f, own tree %.1f, registers %.1f, %+.1f from the %s mean" \
        $name $master $arrival $own $total [expr {$total - $mean}] $clock_name]
    }
  }
}
if {[llength $macro_lines] > 0} {
  puts $channel "\nMacro clock pins"
  puts $channel [join $macro_lines \n]
}
close $channel
report_clock_latency >> $out
report_clock_skew >> $out
report_clock_skew -hold >> $out
