# LEF and the timing view of one corner, for a level's integration
#
# Run once a corner, each in a session of its own. With two corners loaded,
# the fast view takes the slow clock-to-output and hides hold misses one
# level up.

set view_name $::env(VIEW_NAME)
set corner $::env(VIEW_CORNER)
set out_dir $::env(VIEW_DIR)
file mkdir $out_dir

foreach lib_file $::env(VIEW_LIB_FILES) {
  read_liberty $lib_file
}
read_db $::env(VIEW_DB)

# Once the tree is built, its delay belongs in the view
set clock_loads [get_pins -quiet -filter "direction == input" \
  -of_objects [get_nets -of_objects [get_ports clk]]]
set ::clock_tree_built 0
foreach pin $clock_loads {
  set cell [get_lib_cells -of_objects [get_cells -of_objects $pin]]
  if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
    set ::clock_tree_built 1
  }
}

# The view mode of the constraints has no port drivers. A driver on the clock
# port would be counted into every arc of the view.
set ::sdc_mode view
read_sdc $::env(VIEW_SDC)
set written_sdc $out_dir/${view_name}_$corner.sdc
write_sdc $written_sdc
set sdc_channel [open $written_sdc]
set sdc_text [read $sdc_channel]
close $sdc_channel
if {[regexp -line {^\s*set_driving_cell.*$} $sdc_text line]} {
  utl::error FLW 801 "The view constraints still drive a port: $line"
}

# Parasitics of this corner from a folder of one SPEF a corner (SS.spef),
# or estimates before routing
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(VIEW_SPEF_DIR)] && $::env(VIEW_SPEF_DIR) ne ""} {
  read_spef $::env(VIEW_SPEF_DIR)/$corner.spef
} else {
  estimate_parasitics -placement
}
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

# Timer settings of the tool that runs this script, so that the view reads
# delays as sign-off does
if {[info exists ::env(VIEW_TIMER_SETUP)] && $::env(VIEW_TIMER_SETUP) ne ""} {
  source $::env(VIEW_TIMER_SETUP)
}

# Outputs driven by a tie cell, such as scan_out while the chains are open
set constant_outputs {}
foreach port [get_ports -quiet * -filter "direction == output"] {
  foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $port]] {
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set lib_cell [get_lib_cells -of_objects [get_cells -of_objects $pin]]
    set function [get_property [get_lib_pins [get_name $lib_cell]/[get_property $pin lib_pin_name]] function]
    if {$function in {0 1}} {
      dict set constant_outputs [get_name $port] $function
    }
  }
}

set lib_file $out_dir/${view_name}_$corner.lib
write_timing_model -library_name ${view_name}_$corner $lib_file

# The model has no arc to a constant output, so the level above would count
# it as an unconstrained endpoint. Each such pin gets its value as its
# function, which timing then takes as a constant, as it does for a tie cell.
set lib_channel [open $lib_file]
set lib_text [read $lib_channel]
close $lib_channel
dict for {port value} $constant_outputs {
  set header "pin(\"$port\") \{\n"
  set at [string first $header $lib_text]
  if {$at < 0} {
    utl::error FLW 803 "The timing view has no pin group for the constant output $port."
  }
  set end [expr {$at + [string length $header]}]
  set lib_text "[string range $lib_text 0 $end-1]      function : \"$value\";\n[string range $lib_text $end end]"
}
# The writer leaves the clock-to-output arcs at their nominal delays, though
# it derates the input checks. For the hand-off, VIEW_OUTPUT_DERATE scales
# those arcs by the constraints' derate of the corner's use (late for a
# setup view, early for a hold view), as sign-off times the paths behind
# the outputs.
if {[info exists ::env(VIEW_OUTPUT_DERATE)] && $::env(VIEW_OUTPUT_DERATE) ne ""} {
  set derate $::env(VIEW_OUTPUT_DERATE)
  set scaled 0
  set direction ""
  set clocked 0
  set in_delay 0
  set lines {}
  foreach line [split $lib_text "\n"] {
    if {[regexp {^\s*pin\(} $line]} {
      set direction ""
    }
    regexp {^\s*direction : (\w+);} $line -> direction
    if {[regexp {^\s*timing\(\) \{} $line]} {
      set clocked 0
    }
    if {[regexp {^\s*timing_type : (rising_edge|falling_edge);} $line]} {
      set clocked 1
    }
    if {[regexp {^\s*cell_(rise|fall)\(} $line]} {
      set in_delay [expr {$direction eq "output" && $clocked}]
    } elseif {[regexp {^\s*\}} $line]} {
      set in_delay 0
    }
    if {$in_delay && [regexp {^\s*(values\()?"[-0-9.,]+"} $line]} {
      set numbers {}
      regexp {"([-0-9.,]+)"} $line -> numbers
      set derated [join [lmap value [split $numbers ,] { format %.2f [expr {$value * $derate}] }] ,]
      set line [string map [list "\"$numbers\"" "\"$derated\""] $line]
      incr scaled
    }
    lappend lines $line
  }
  set lib_text [join $lines "\n"]
  utl::info FLW 805 "Clock-to-output arcs scaled by $derate: $scaled table rows."
}

set lib_channel [open $lib_file w]
puts -nonewline $lib_channel $lib_text
close $lib_channel
utl::info FLW 804 "[dict size $constant_outputs] outputs are constant in the view: [lsort -dictionary [dict keys $constant_outputs]]"

write_abstract_lef -bloat_occupied_layers $out_dir/$view_name.lef
utl::info FLW 802 "Wrote the $corner view and the LEF of $view_name (clock tree [expr {$::clock_tree_built ? "built" : "ideal"}])."
