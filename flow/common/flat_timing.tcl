# Flat timing of the top with the routed partition linked into each copy

set out $::env(FLAT_DIR)
set design $::env(DESIGN_NAME)
set started [clock milliseconds]

proc require {variable} {
  if {![file readable $::env($variable)]} {
    error "Missing input $variable: $::env($variable)"
  }
}

# Parasitics of a top that is only placed, from its placement, with the
# partition as its abstract. The timing step reads them like an extracted
# SPEF and marks every figure as an estimate.
if {$::env(FLAT_STEP) eq "estimate"} {
  require TOP_DEF
  foreach lef $::env(FLAT_LEF_FILES) {
    read_lef $lef
  }
  # Without Liberty the wire values are taken in other units
  foreach library $::env(FLAT_LIBERTY) {
    read_liberty $library
  }
  read_def $::env(TOP_DEF)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
  estimate_parasitics -placement -spef_file $::env(TOP_SPEF)
  exit
}

foreach variable {TOP_NETLIST TOP_SPEF PART_NETLIST PART_SPEF FLAT_SDC} {
  require $variable
}

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set parasitics $::env(TOP_PARASITICS)
set report $out/${mode}_$corner.txt
set failures {}

proc append_line {file text} {
  set channel [open $file a]
  puts $channel $text
  close $channel
}

# A time in ps, or a dash where there is none
proc ps {value {form %.1f}} {
  expr {$value eq "" ? "-" : [format $form $value]}
}

# Netlists, linked through the partition module
foreach library $::env(FLAT_LIBERTY) {
  read_liberty $library
}
read_verilog $::env(PART_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design $design

set part_name $::env(PART_NAME)
set part_instances [lsort [lmap cell [get_cells *] {
  if {[get_property $cell ref_name] ne $part_name} continue
  get_full_name $cell
}]]
if {$part_instances ne [lsort $::env(PART_INSTANCES)]} {
  lappend failures "the top holds $part_name as {$part_instances}, not {$::env(PART_INSTANCES)}"
}

# Parasitics: the top's own nets, then each partition copy
read_spef $::env(TOP_SPEF)
foreach instance $::env(PART_INSTANCES) {
  read_spef -path $instance $::env(PART_SPEF)
}

# Every driver whose net has a load must be annotated in full. Outputs that
# drive nothing (unused carry and memory bits) have no net in the SPEF.
proc has_loads {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    return 1
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return 0
  }
  expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1}
}
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
set partial {}
set section ""
foreach line [split $annotation "\n"] {
  if {[regexp {Found \d+ unannotated} $line]} {
    set section unannotated
  } elseif {[regexp {Found \d+ partially} $line]} {
    set section partial
  } elseif {[set name [string trim $line]] ne "" && $section ne ""} {
    if {$section eq "partial" || [has_loads $name]} {
      lappend $section $name
    }
  }
}
set annotation_text "Drivers of loaded nets without parasitics: [llength $unannotated], in part only: [llength $partial]"
set missing [concat $unannotated $partial]
if {[llength $missing] > 0} {
  lappend failures "[llength $missing] loaded nets not annotated in full, such as [join [lrange $missing 0 3] {, }]"
}

# The timer tells of parasitics that it can't use at its first delay
# calculation, so that runs here, ahead of the constraints
sta::redirect_string_begin
report_checks -unconstrained -group_path_count 1 -format end
set delay_log [sta::redirect_string_end]
foreach line [lsearch -all -inline -nocase -regexp [split $delay_log "\n"] {warning|error}] {
  lappend failures "parasitics: $line"
}

# Constraints of the mode, on the built tree. A constraint that matches
# nothing counts as an error.
set ::clock_tree_built 1
sta::redirect_string_begin
set read_failed [catch {read_sdc $::env(FLAT_SDC)} message]
set read_log [sta::redirect_string_end]
lappend failures {*}[lsearch -all -inline -nocase -regexp [split $read_log "\n"] {warning|error}]
if {$read_failed} {
  lappend failures "read_sdc: $message"
}
set_propagated_clock [all_clocks]

# Timer settings of the tool that runs this script, so that it reads delays
# from the tables alone, as sign-off does
if {[info exists ::env(FLAT_TIMER_SETUP)] && $::env(FLAT_TIMER_SETUP) ne ""} {
  source $::env(FLAT_TIMER_SETUP)
}

# The partition's register files are derated by its own constraints, which
# a flat run does not read, so every memory with a typical view only gets
# the top's 10% here
set memories [get_lib_cells [lmap memory $::env(FLAT_MEMORIES) { string cat */ $memory }]]
if {[llength $memories] != [llength $::env(FLAT_MEMORIES)]} {
  lappend failures "memory Liberty found for [llength $memories] of: $::env(FLAT_MEMORIES)"
}
if {[llength $memories] > 0} {
  set_timing_derate -cell_delay -early 0.90 $memories
  set_timing_derate -cell_delay -late 1.10 $memories
}

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock
set setup_log [string trim [sta::redirect_string_end]]
if {$setup_log ne ""} {
  set lines [lmap line [split $setup_log "\n"] { string trim $line }]
  lappend failures "[lindex $lines 0] [join [lrange $lines 1 4] {, }]"
}

# Worst slack of one side over every path group, or nothing
proc worst_slack {side args} {
  set worst ""
  foreach end [find_timing_paths -path_delay $side {*}$args -group_path_count 1] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Failing endpoints of one side with their slack
proc failing_endpoints {side} {
  set failing {}
  foreach end [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1] {
    set slack [get_property $end slack]
    set endpoint [get_full_name [get_property $end endpoint]]
    if {$slack < 0 && (![dict exists $failing $endpoint] || $slack < [dict get $failing $endpoint])} {
      dict set failing $endpoint $slack
    }
  }
  return $failing
}

# The partition copy that holds a pin or cell, or top
proc level_of {name} {
  set copy [lindex [split $name /] 0]
  expr {$copy in $::env(PART_INSTANCES) ? $copy : "top"}
}

set figures {}
set failing_levels {}
foreach side {max min} check {setup hold} {
  set worst [worst_slack $side]
  set failing [failing_endpoints $side]
  set count [dict size $failing]
  if {$worst eq ""} {
    lappend failures "no $check check in the design"
  } elseif {$worst < 0} {
    lappend failures [format "%s slack %.1f ps, %d endpoints failing" $check $worst $count]
  }
  lappend figures $worst [tcl::mathop::+ 0.0 {*}[dict values $failing]] $count
  set levels {}
  foreach endpoint [dict keys $failing] {
    dict incr levels [level_of $endpoint]
  }
  lappend failing_levels $check [lsort -stride 2 $levels]
}

set channel [open $report w]
puts $channel "Flat timing of $design, mode $mode, corner $corner"
puts $channel "Top: $::env(TOP_NETLIST), parasitics $parasitics from $::env(TOP_SPEF)"
puts $channel "Partition: $::env(PART_NETLIST) with $::env(PART_SPEF) on $::env(PART_INSTANCES)"
puts $channel "Constraints: $::env(FLAT_SDC)"
puts $channel "Timer: [file tail [info nameofexecutable]]"
puts $channel $annotation_text
foreach name $missing {
  puts $channel "  not annotated: $name"
}
if {$setup_log ne ""} {
  puts $channel $setup_log
}
foreach {check levels} $failing_levels {worst total count} $figures {
  puts $channel "[string totitle $check]: worst [ps $worst] ps, total [ps $total] ps, $count endpoints failing $levels"
}
close $channel

# Worst paths
append_line $report "\nWorst setup endpoints"
report_checks -path_delay max -group_path_count 10 -format end >> $report
report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} >> $report
append_line $report "\nWorst hold endpoints"
report_checks -path_delay min -group_path_count 10 -format end >> $report
report_checks -path_delay min -group_path_count 3 -fields {slew capacitance fanout} >> $report

# Registers and memories of each partition copy, and the top's own
set partition_registers {}
set top_registers {}
foreach cell [all_registers -cells] {
  set level [level_of [get_full_name $cell]]
  if {$level eq "top"} {
    lappend top_registers $cell
  } else {
    dict lappend partition_registers $level $cell
  }
}
set all_partition_registers [concat {*}[dict values $partition_registers]]

proc least {values} {
  set values [lsearch -all -inline -not -exact $values ""]
  expr {[llength $values] ? [tcl::mathfunc::min {*}$values] : ""}
}

# Hold inside each copy, and across its boundary to the top or to another copy
set top_from [concat $top_registers [all_inputs -no_clocks]]
set top_to [concat $top_registers [all_outputs]]
set inside {}
set across [list [worst_slack min -from $top_from -to $all_partition_registers] \
  [worst_slack min -from $all_partition_registers -to $top_to]]
dict for {copy registers} $partition_registers {
  lappend inside [worst_slack min -from $registers -to $registers]
  set others [concat {*}[dict values [dict remove $partition_registers $copy]]]
  lappend across [worst_slack min -from $registers -to $others]
}
set hold_inside [least $inside]
set hold_across [least $across]
append_line $report "\nHold inside a partition: worst [ps $hold_inside] ps, across its boundary: worst [ps $hold_across] ps"
append_line $report "\nWorst hold paths that start inside a partition"
report_checks -path_delay min -from $all_partition_registers -group_path_count 3 >> $report
append_line $report "\nWorst hold paths that end inside a partition"
report_checks -path_delay min -to $all_partition_registers -group_path_count 3 >> $report
append_line $report "\nWorst hold path from the top into a partition"
report_checks -path_delay min -from $top_from -to $all_partition_registers >> $report
append_line $report "\nWorst hold path from a partition to the top"
report_checks -path_delay min -from $all_partition_registers -to $top_to >> $report

# Paths that are not wholly inside one partition copy: those that end at the
# top's own registers or outputs, those from the top into a copy, and those
# from one copy to another. The worst of these is the top's tightest path,
# which the per-group lists above hide behind the partitions' own paths.
proc path_class {start end} {
  set from [level_of $start]
  set to [level_of $end]
  if {$from eq $to} {
    return $from
  }
  return "$from to $to"
}

proc outside_paths {side count} {
  global top_from top_to all_partition_registers partition_registers
  set searches [list [list -to $top_to] [list -from $top_from -to $all_partition_registers]]
  dict for {copy registers} $partition_registers {
    set others [concat {*}[dict values [dict remove $partition_registers $copy]]]
    lappend searches [list -from $registers -to $others]
  }
  set paths {}
  foreach search $searches {
    foreach end [find_timing_paths -path_delay $side {*}$search -group_path_count $count -endpoint_path_count 1] {
      set start_pin [get_property $end startpoint]
      set end_pin [get_property $end endpoint]
      set start [get_full_name $start_pin]
      set finish [get_full_name $end_pin]
      lappend paths [list [get_property $end slack] $start $finish [path_class $start $finish] $start_pin $end_pin]
    }
  }
  lrange [lsort -real -index 0 $paths] 0 [expr {$count - 1}]
}

set outside_worst {}
foreach side {max min} check {setup hold} {
  set paths [outside_paths $side 10]
  append_line $report "\nWorst $check paths outside the partitions (slack in ps, start, end, class)"
  foreach path $paths {
    lassign $path slack start finish class
    append_line $report [format "  %8.1f  %-48s %-48s %s" $slack $start $finish $class]
  }
  if {[llength $paths] == 0} {
    lappend failures "no $check path outside the partitions"
    lappend outside_worst ""
    continue
  }
  lassign [lindex $paths 0] slack start finish class start_pin end_pin
  lappend outside_worst $slack
  append_line $report [format "Tightest %s path outside the partitions: %.1f ps, %s to %s (%s)" $check $slack $start $finish $class]
  report_checks -path_delay $side -from $start_pin -to $end_pin -fields {slew capacitance fanout} >> $report
}

# Scan port paths, which the functional mode times too
set scan_in_ports [get_ports -quiet scan_in*]
set scan_out_ports [get_ports -quiet scan_out*]
if {[llength $scan_in_ports] == 0 || [llength $scan_out_ports] == 0} {
  lappend failures "no scan ports to time"
}
append_line $report "\nScan ports (worst slack in ps)"
foreach side {max min} check {setup hold} {
  set from_inputs [worst_slack $side -from $scan_in_ports]
  set to_outputs [worst_slack $side -to $scan_out_ports]
  append_line $report [format "  %-5s scan_in to the partitions %s, partitions to scan_out %s" $check [ps $from_inputs] [ps $to_outputs]]
}

# Clock latency at the register clock pins, midway between early and late so
# that the derates cancel, by group. A pin that no rising edge reaches has
# an infinite arrival and no latency.
proc latency {pin} {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e20 || abs($early) > 1e20} {
    return ""
  }
  expr {($late + $early) / 2.0}
}
proc spread {values} {
  if {![llength $values]} {
    return {0 "" "" ""}
  }
  list [llength $values] [tcl::mathfunc::min {*}$values] \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values]
}
append_line $report "\nClock latency at register and memory clock pins (ps)"
append_line $report [format "%-8s %-16s %7s %9s %9s %9s" clock group pins min mean max]
set clock_figures {}

# Each copy's registers, by their mean, must lie within 10 ps of the mean of
# the top's own registers (Moonwort-CPR specification, Clock distribution).
# A copy late or early by more can miss hold across its edge.
set offset_limit 10.0
set main_offsets {}
foreach clock [lmap clock [all_clocks] { get_name $clock }] {
  set groups {}
  set unreached {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set kind [expr {[string match fake* [get_property $cell ref_name]] ? "memories" : "registers"}]
    set value [latency $pin]
    if {$value eq ""} {
      lappend unreached [get_full_name $pin]
    } else {
      dict lappend groups "[level_of [get_full_name $cell]] $kind" $value
    }
  }
  if {[llength $unreached] > 0} {
    lappend failures "[llength $unreached] clock pins of $clock get no rising edge, such as [join [lrange $unreached 0 3] {, }]"
  }
  foreach group [lsort [dict keys $groups]] {
    append_line $report [format "%-8s %-16s %7d %9.1f %9.1f %9.1f" $clock $group {*}[spread [dict get $groups $group]]]
  }
  set top_values [expr {[dict exists $groups "top registers"] ? [dict get $groups "top registers"] : {}}]
  set part_values [concat {*}[lmap copy $::env(PART_INSTANCES) {
    expr {[dict exists $groups "$copy registers"] ? [dict get $groups "$copy registers"] : {}}
  }]]
  lassign [spread $top_values] - top_min top_mean top_max
  lassign [spread $part_values] - part_min part_mean part_max
  set copy_offsets {}
  foreach copy $::env(PART_INSTANCES) {
    if {[llength $top_values] && [dict exists $groups "$copy registers"]} {
      lassign [spread [dict get $groups "$copy registers"]] - - copy_mean
      set offset [expr {$copy_mean - $top_mean}]
      lappend copy_offsets $offset
      set line [format "%-8s %s registers against the top's: mean %+.1f ps" $clock $copy $offset]
      if {$clock eq $::env(FLAT_MAIN_CLOCK)} {
        dict set main_offsets $copy $offset
        append line [format ", %s %.0f ps" [expr {abs($offset) <= $offset_limit ? "within" : "beyond"}] $offset_limit]
      }
      append_line $report $line
    }
  }
  if {[llength $top_values] && [llength $part_values]} {
    set all_values [concat $top_values $part_values]
    set skew [expr {[tcl::mathfunc::max {*}$all_values] - [tcl::mathfunc::min {*}$all_values]}]
    append_line $report [format "%-8s partition registers against the top's: mean %+.1f ps, spread of both %.1f ps" \
      $clock [expr {$part_mean - $top_mean}] $skew]
    if {$clock eq $::env(FLAT_MAIN_CLOCK)} {
      set clock_figures [list $top_mean $part_mean [expr {$part_mean - $top_mean}] $skew \
        [tcl::mathfunc::min {*}$copy_offsets] [tcl::mathfunc::max {*}$copy_offsets]]
    }
  }
}
if {![llength $clock_figures]} {
  lappend failures "no registers of $::env(FLAT_MAIN_CLOCK) at both levels"
  set clock_figures {"" "" "" "" "" ""}
}
foreach copy $::env(PART_INSTANCES) {
  if {![dict exists $main_offsets $copy]} {
    lappend failures "no $::env(FLAT_MAIN_CLOCK) registers of $copy to hold against the top's"
  } elseif {abs([dict get $main_offsets $copy]) > $offset_limit} {
    lappend failures [format "%s registers %+.1f ps from the mean of the top's own, beyond %.0f ps" \
      $copy [dict get $main_offsets $copy] $offset_limit]
  }
}
append_line $report ""
report_clock_latency >> $report
report_clock_skew >> $report
report_clock_skew -hold >> $report

# Summary row and the verdict of this session
set seconds [expr {([clock milliseconds] - $started) / 1000.0}]
set memory_mb ""
if {![catch {open /proc/self/status} status]} {
  if {[regexp {VmHWM:\s+(\d+)} [read $status] - peak]} {
    set memory_mb [expr {$peak / 1024}]
  }
  close $status
}
set summary $out/summary.txt
if {![file exists $summary]} {
  set channel [open $summary w]
  puts $channel "Flat timing of $design in [file tail [info nameofexecutable]]: top $::env(TOP_NETLIST) with\
    $parasitics parasitics, partition $::env(PART_NETLIST) and its SPEF on each of $::env(PART_INSTANCES)"
  puts $channel "Slack and latency in ps. Latency and skew are those of $::env(FLAT_MAIN_CLOCK) at the register\
    clock pins, partitions against the top's own, and copy_min and copy_max give the earliest and latest\
    copy. setup_out and hold_out are the worst paths that do not lie wholly inside one copy."
  puts $channel [format "%-6s %-6s %9s %10s %5s %9s %10s %5s %9s %9s %9s %9s %8s %8s %8s %8s %8s %7s %6s %6s %-9s %s" \
    mode corner setup_wns setup_tns fail hold_wns hold_tns fail hold_in hold_across setup_out hold_out \
    lat_top lat_part part-top copy_min copy_max skew s MB parasitic result]
  close $channel
}
set result [expr {[llength $failures] ? "FAIL" : "met"}]
lassign $figures setup_worst setup_total setup_count hold_worst hold_total hold_count
lassign $clock_figures top_mean part_mean part_offset skew copy_min copy_max
lassign $outside_worst setup_outside hold_outside
append_line $summary [format "%-6s %-6s %9s %10s %5d %9s %10s %5d %9s %9s %9s %9s %8s %8s %8s %8s %8s %7s %6.0f %6s %-9s %s" \
  $mode $corner [ps $setup_worst] [ps $setup_total] $setup_count [ps $hold_worst] [ps $hold_total] $hold_count \
  [ps $hold_inside] [ps $hold_across] [ps $setup_outside] [ps $hold_outside] [ps $top_mean] [ps $part_mean] \
  [ps $part_offset %+.1f] [ps $copy_min %+.1f] [ps $copy_max %+.1f] [ps $skew] $seconds $memory_mb $parasitics $result]

foreach failure $failures {
  puts "FAIL $mode $corner: $failure"
  append_line $report "FAIL $failure"
}
if {[llength $failures] > 0} {
  puts "Flat timing $mode $corner: [llength $failures] checks failed"
  exit 1
}
puts "PASS $mode $corner: flat timing met on $parasitics parasitics"
