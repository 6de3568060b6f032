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

proc append_line {file text} {
  set channel [open $file a]
  puts $channel $text
  close $channel
}

# Tree cells by level from the clock pin: a level is a buffer or inverter
# stage, and a clock gate counts as one
set block [ord::get_db_block]
set levels {}
set cells {}
set sinks 0
set macro_pins {}
set front [list [[$block findBTerm clk] getNet]]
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

# Insertion delay at each register clock pin, midway between its early
# and late arrival so that the derates cancel, and the spread of those
# that face a port
proc insertion {pin} {
  expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}
}
set delays {}
foreach pin [all_registers -clock_pins] {
  if {![string match SDF* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  dict set delays [get_full_name $pin] [insertion $pin]
}
set values [dict values $delays]
set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
set port_registers {}
foreach cell [concat [get_fanout -from [all_inputs -no_clocks] -endpoints_only -only_cells] \
                [get_fanin -to [all_outputs] -startpoints_only -only_cells]] {
  set pin [get_full_name $cell]/CLK
  if {[dict exists $delays $pin]} {
    dict set port_registers $pin [expr {abs([dict get $delays $pin] - $mean)}]
  }
}
set port_offset [tcl::mathfunc::max 0 {*}[dict values $port_registers]]

set channel [open $out w]
puts $channel "Corner $::env(CLOCK_CORNER), parasitics $parasitics"
puts $channel "Register clock pins: $sinks, macro clock pins: [llength $macro_pins]"
puts $channel [format "Insertion delay (ps): min %.1f, mean %.1f, max %.1f; skew %.1f" \
  [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values] \
  [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
puts $channel [format "Port registers: %d, at most %.1f ps from the mean" [dict size $port_registers] $port_offset]
puts $channel "Tree cells by level: [join [lmap {level count} $levels { set count }] { / }]"
dict for {master count} [lsort -stride 2 $cells] {
  puts $channel [format "  %-24s %d" $master $count]
}
close $channel
report_clock_latency >> $out
report_clock_skew >> $out
report_clock_skew -hold >> $out

# The macros' clock pins against the registers
if {[llength $macro_pins] > 0} {
  append_line $out "\nArrival at the macro clock pins"
  foreach pin $macro_pins {
    report_arrival [get_pins $pin] >> $out
  }
}
