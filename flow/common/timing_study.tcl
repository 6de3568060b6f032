# Failing paths of one routed level at one mode and corner, by unit and stage

set started [clock milliseconds]
set failures {}

foreach variable {STUDY_DEF STUDY_LEF_FILES STUDY_LIBERTY STUDY_SPEF STUDY_SDC STUDY_CORNER STUDY_DIR} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    error "No $variable given"
  }
}
foreach file [concat $::env(STUDY_DEF) $::env(STUDY_LEF_FILES) $::env(STUDY_LIBERTY) $::env(STUDY_SPEF) $::env(STUDY_SDC)] {
  if {![file readable $file]} {
    error "Missing input $file"
  }
}
set out $::env(STUDY_DIR)
file mkdir $out
set corner $::env(STUDY_CORNER)
set mode [lindex [split [file rootname [file tail $::env(STUDY_SDC)]] .] end]
set memory_masters {fakeregfile_64x64 fakeregfile_32x46 fakeram7_256x32 fakeram7_128x64}

# Layout
foreach lef $::env(STUDY_LEF_FILES) {
  read_lef $lef
}
foreach library $::env(STUDY_LIBERTY) {
  read_liberty $library
}
read_def $::env(STUDY_DEF)
set block [ord::get_db_block]
set design [$block getName]
set units_per_um [[ord::get_db_tech] getDbUnitsPerMicron]

# Parasitics, with the divider that the file declares
set channel [open $::env(STUDY_SPEF)]
set divider ""
while {[gets $channel line] >= 0} {
  if {[regexp {^\*DIVIDER\s+(\S+)} $line -> divider]} {
    break
  }
}
close $channel
if {$divider eq ""} {
  error "No *DIVIDER in the header of $::env(STUDY_SPEF)"
}
set_hierarchy_separator $divider
read_spef $::env(STUDY_SPEF)

# Settings of the timer that runs this script, ahead of the constraints,
# whose port budgets already time the design
if {[info exists ::env(STUDY_TIMER_SETUP)] && $::env(STUDY_TIMER_SETUP) ne ""} {
  source $::env(STUDY_TIMER_SETUP)
}

# Constraints of the mode on the built tree
set ::clock_tree_built 1
sta::redirect_string_begin
set read_failed [catch {source $::env(STUDY_SDC)} message]
set sdc_log [sta::redirect_string_end]
if {$read_failed} {
  lappend failures "constraints: $message"
}
foreach line [lsearch -all -inline -nocase -regexp [split $sdc_log "\n"] {warning|error}] {
  lappend failures "constraints: $line"
}
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1

# The port budgets ask for clock arrivals before the port loads are set, and
# the timer keeps the net models that it made then. A second read times the
# port nets with their loads, as sign-off does.
read_spef $::env(STUDY_SPEF)

# Register that each clock's port budgets count from, with its clock
# arrival, late and early
write_sdc -no_timestamp -digits 6 $out/effective.sdc
set channel [open $out/effective.sdc]
set references {}
foreach line [split [read $channel] "\n"] {
  if {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{(\S+)\}\] .*-reference_pin \[get_pins \{(\S+)\}\]} $line -> - clock pin]} {
    dict set references $clock $pin 1
  }
}
close $channel
set reference_rows {}
dict for {clock pins} $references {
  foreach pin [dict keys $pins] {
    set late [get_property [get_pins $pin] arrival_max_rise]
    set early [get_property [get_pins $pin] arrival_min_rise]
    lappend reference_rows [format "%s\t%s\t%.1f\t%.1f" $clock $pin $late $early]
  }
}

# Drivers of loaded nets without parasitics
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
set listing 0
foreach line [split $annotation "\n"] {
  if {[regexp {Found \d+ unannotated} $line]} {
    set listing 1
  } elseif {[regexp {Found \d+ partially} $line]} {
    set listing 2
  } elseif {[set name [string trim $line]] ne "" && $listing} {
    if {$listing == 2 || [has_loads $name]} {
      lappend unannotated $name
    }
  }
}
if {[llength $unannotated]} {
  lappend failures "[llength $unannotated] loaded nets without full parasitics, such as [join [lrange $unannotated 0 3] {, }]"
}

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock
set setup_log [string trim [sta::redirect_string_end]]
if {$setup_log ne ""} {
  lappend failures "check_setup: [lindex [split $setup_log "\n"] 0]"
}

# Units by the leading instance names of an end. The first pattern that
# matches names the unit, and an unlisted name gives its own first part.
set unit_patterns {
  {^u_phases\.} test_phases
  {^g_lane\[\d+\]\.g_phase\[\d+\]\.u_rotator\.} rotator
  {^g_lane\[\d+\]\.g_phase\[\d+\]\.u_distance\.} distance
  {^u_window\.g_memory\[\d+\]\.} history
  {^u_window\.} window
  {^u_argmin_lane\d\.} argmin
  {^u_cancel\.} cancel
  {^u_taps\.} tap_derotator
  {^u_link\.} link
  {^u_delay\.} delay_line
  {^u_tracker\.} tracker
  {^u_unwrap\.} unwrap
  {^g_final\[\d+\]\.u_rotator\.} final_rotator
  {^g_final\[\d+\]\.u_slicer\.} slicer
  {^u_timer\.} block_timer
  {^valid_stage\[} valid_pipeline
  {^u_part\d/} partition_view
  {^u_estimator\.u_update\.} master_update
  {^u_estimator\.u_test\.} pilot_test
  {^u_estimator\.u_window\.} pilot_window
  {^u_estimator\.u_search\.} pilot_search
  {^u_estimator\.u_store\.} pilot_store
  {^u_estimator\.} estimator
  {^u_channel\d\.} channel_exchange
  {^u_eq\.} equalizer_register
  {^u_demap\.} demapper_register
  {^u_slice\.} slice_exchange
  {^u_reload\.} coefficient_reload
  {^u_port_core\.} port_core
  {^u_port_front\.} port_front
  {^u_reset\.} reset
  {^spare_} spare
}
proc unit_of {name} {
  foreach {pattern unit} $::unit_patterns {
    if {[regexp $pattern $name]} {
      return $unit
    }
  }
  regsub {\[.*$|[./$].*$} $name {} first
  regsub {^u_} $first {} first
  return $first
}

# Kind of a path's start or end: port, memory, partition view or register
proc kind_of {pin} {
  if {[get_property $pin is_port]} {
    return port
  }
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {$master in $::memory_masters} {
    return memory
  }
  if {[get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] is_macro]} {
    return view
  }
  return register
}

# Clock pin arrival of the register or macro behind a pin, early or late
proc clock_arrival {pin side} {
  if {[get_property $pin is_port]} {
    return ""
  }
  set cell [get_cells -of_objects $pin]
  foreach clock_pin [get_pins -of_objects $cell] {
    if {[get_property $clock_pin is_register_clock]} {
      set value [get_property $clock_pin [expr {$side eq "max" ? "arrival_max_rise" : "arrival_min_rise"}]]
      if {[string is double -strict $value] && abs($value) < 1e20} {
        return $value
      }
    }
  }
  return ""
}

proc ps {value {form %.1f}} {
  expr {$value eq "" ? "-" : [format $form $value]}
}

# Stage data of one path: cells on the data path, adder cells and the
# longest run of them (inverters and buffers between them do not end a
# run), the largest fan-out, routed wire and net capacitance
proc path_stages {end side} {
  set cells {}
  set nets {}
  set start_cell ""
  set start_pin [get_property $end startpoint]
  if {![get_property $start_pin is_port]} {
    set start_cell [get_full_name [get_cells -of_objects $start_pin]]
  }
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} {
      if {[get_property $pin direction] eq "input"} {
        lappend nets [get_nets -of_objects $pin]
      }
      continue
    }
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      lappend nets $net
    }
    set cell [get_cells -of_objects $pin]
    if {[get_full_name $cell] ne $start_cell} {
      lappend cells [get_property $cell ref_name]
    }
  }

  set counts {FA 0 HA 0 MAJ 0 XOR 0 BUF 0}
  set run 0
  set longest 0
  foreach master $cells {
    if {[regexp {^FA} $master]} {
      set type FA
    } elseif {[regexp {^HA} $master]} {
      set type HA
    } elseif {[regexp {^MAJ} $master]} {
      set type MAJ
    } elseif {[regexp {^X(N)?OR} $master]} {
      set type XOR
    } elseif {[regexp {^(INV|BUF|HB)} $master]} {
      dict incr counts BUF
      continue
    } else {
      set run 0
      continue
    }
    dict incr counts $type
    incr run
    set longest [expr {max($longest, $run)}]
  }

  set widest 0
  set widest_net "-"
  set wire_um 0.0
  set capacitance 0.0
  set unrouted 0
  foreach net $nets {
    set fanout [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] \
      + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
    if {$fanout > $widest} {
      set widest $fanout
      set widest_net [get_full_name $net]
    }
    set wire [[sta::sta_to_db_net $net] getWire]
    if {$wire eq "NULL"} {
      incr unrouted
    } else {
      set wire_um [expr {$wire_um + double([$wire getLength]) / $::units_per_um}]
    }
    set capacitance [expr {$capacitance + [get_property $net capacitance]}]
  }

  set end_pin [get_property $end endpoint]
  set launch [clock_arrival $start_pin $side]
  set capture [expr {[get_property $end_pin is_port] ? "" : [$end target_clk_delay] * 1e12}]
  list [llength $cells] [dict get $counts FA] [dict get $counts HA] [dict get $counts MAJ] [dict get $counts XOR] \
    $longest [dict get $counts BUF] $widest $widest_net [format %.1f $wire_um] $unrouted [format %.1f $capacitance] \
    [ps $launch] [ps $capture] [format %.1f [expr {[$end check_crpr] * 1e12}]]
}

# Every timed endpoint of one side, the worst path of each
set endpoint_file [open $out/endpoints.tsv w]
puts $endpoint_file [join {check slack_ps class unit start end} \t]
set unit_file [open $out/units.tsv w]
puts $unit_file [join {check unit endpoints failing tns_ps worst_ps worst_end} \t]
set stage_file [open $out/stages.tsv w]
puts $stage_file [join {check unit rank slack_ps start end cells fa ha maj xor adder_series buffers \
  fanout fanout_net wire_um unrouted_nets cap_ff launch_clock_ps capture_clock_ps crpr_ps \
  slack_before_ps slack_after_ps} \t]
set stage_rows {}

foreach side {max min} check {setup hold} {
  set worst_of {}
  foreach end [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
    set name [get_full_name [get_property $end endpoint]]
    set slack [get_property $end slack]
    if {![dict exists $worst_of $name] || $slack < [lindex [dict get $worst_of $name] 0]} {
      dict set worst_of $name [list $slack $end]
    }
  }
  if {![dict size $worst_of]} {
    lappend failures "no $check check in the design"
    continue
  }

  set by_unit {}
  foreach name [dict keys $worst_of] {
    lassign [dict get $worst_of $name] slack end
    set start_pin [get_property $end startpoint]
    set end_pin [get_property $end endpoint]
    set end_kind [kind_of $end_pin]
    set unit [expr {$end_kind eq "port" ? "ports" : [unit_of $name]}]
    dict lappend by_unit $unit [list $slack $end]
    if {$slack < 0} {
      set class "[kind_of $start_pin]-$end_kind"
      puts $endpoint_file [join [list $check [format %.1f $slack] $class $unit [get_full_name $start_pin] $name] \t]
    }
  }

  # Per unit, and the biggest three failing groups ranked for stage data
  set failing_units {}
  foreach unit [lsort [dict keys $by_unit]] {
    set ends [lsort -real -index 0 [dict get $by_unit $unit]]
    dict set by_unit $unit $ends
    set failing 0
    set total 0.0
    foreach pair $ends {
      if {[lindex $pair 0] < 0} {
        incr failing
        set total [expr {$total + [lindex $pair 0]}]
      }
    }
    lassign [lindex $ends 0] worst worst_end
    puts $unit_file [join [list $check $unit [llength $ends] $failing [format %.1f $total] [format %.1f $worst] \
      [get_full_name [get_property $worst_end endpoint]]] \t]
    if {$failing} {
      lappend failing_units [list $unit $failing]
    }
  }
  set biggest [lmap pair [lrange [lsort -integer -decreasing -index 1 $failing_units] 0 2] { lindex $pair 0 }]
  foreach unit [lsort [dict keys $by_unit]] {
    set ranks [expr {$unit in $biggest ? 3 : 1}]
    set rank 0
    foreach pair [lrange [dict get $by_unit $unit] 0 [expr {$ranks - 1}]] {
      lassign $pair slack end
      incr rank
      if {$check eq "hold" && $slack >= 0} {
        continue
      }
      set start_pin [get_property $end startpoint]
      set end_pin [get_property $end endpoint]
      lappend stage_rows [list [concat [list $check $unit $rank [format %.1f $slack] \
        [get_full_name $start_pin] [get_full_name $end_pin]] [path_stages $end $side]] \
        $side [kind_of $start_pin] [get_full_name [get_cells -quiet -of_objects $start_pin]] \
        [kind_of $end_pin] [get_full_name [get_cells -quiet -of_objects $end_pin]]]
    }
  }
}
close $endpoint_file
close $unit_file

# Room for clock skew on each path above: the worst slack of the same side
# into the launching register and out of the capturing one. A new search
# frees the path ends of the last, so this runs after the stage data.
proc worst_slack {side args} {
  set worst ""
  foreach end [find_timing_paths -path_delay $side {*}$args -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
foreach row $stage_rows {
  lassign $row fields side start_kind start_cell end_kind end_cell
  set before ""
  set after ""
  if {$start_kind eq "register"} {
    set data_pins [lmap pin [get_pins -of_objects [get_cells $start_cell] -filter "direction == input"] {
      if {[get_property $pin is_register_clock]} continue
      set pin
    }]
    set before [worst_slack $side -to $data_pins]
  }
  if {$end_kind eq "register"} {
    set after [worst_slack $side -from [get_cells $end_cell]]
  }
  puts $stage_file [join [concat $fields [list [ps $before] [ps $after]]] \t]
}
close $stage_file

# Memory paths: the worst from each macro's outputs and to its inputs, with
# the clock-to-output of the launching macro and the check of the capturing
# one as timed here, derates included
set memory_file [open $out/memories.tsv w]
puts $memory_file [join {instance master direction check slack_ps failing far_end clock_ps arc_ps} \t]
set memories [lsort [lmap cell [get_cells -quiet *] {
  if {[get_property $cell ref_name] ni $memory_masters} continue
  get_full_name $cell
}]]
foreach instance $memories {
  set cell [get_cells $instance]
  set master [get_property $cell ref_name]
  set inputs [get_pins -of_objects $cell -filter "direction == input"]
  foreach side {max min} check {setup hold} {
    foreach direction {out in} {
      if {$direction eq "out"} {
        set ends [find_timing_paths -path_delay $side -from $cell -group_path_count 100000 -endpoint_path_count 1]
      } else {
        set ends [find_timing_paths -path_delay $side -to $inputs -group_path_count 100000 -endpoint_path_count 1]
      }
      if {![llength $ends]} {
        puts $memory_file [join [list $instance $master $direction $check untimed 0 - - -] \t]
        continue
      }
      set ends [lsort -real -index 0 [lmap end $ends { list [get_property $end slack] $end }]]
      set failing 0
      foreach pair $ends {
        if {[lindex $pair 0] < 0} {
          incr failing
        }
      }
      lassign [lindex $ends 0] slack end
      if {$direction eq "out"} {
        set macro_pin [get_property [lindex [get_property $end points] 0] pin]
        set clock [clock_arrival $macro_pin $side]
        set arc [expr {$clock eq "" ? "" : [get_property [lindex [get_property $end points] 0] arrival] - $clock}]
        set far [get_full_name [get_property $end endpoint]]
        set clock [ps $clock]
      } else {
        set clock [format %.1f [expr {[$end target_clk_delay] * 1e12}]]
        set arc [expr {[$end margin] * 1e12}]
        set far [get_full_name [get_property $end startpoint]]
      }
      puts $memory_file [join [list $instance $master $direction $check [format %.1f $slack] $failing $far $clock [ps $arc]] \t]
    }
  }
}
close $memory_file
if {![llength $memories]} {
  lappend failures "no memory of $memory_masters in $design"
}

# Ports: the worst setup and hold path through each, the far end, and the
# time that the setup path spends inside this level (from the port for an
# input, from the launching clock pin for an output)
set port_file [open $out/ports.tsv w]
puts $port_file [join {port direction setup_ps hold_ps inside_ps setup_far_end hold_far_end} \t]
set port_registers {}
foreach port [lsort -dictionary [lmap port [concat [all_inputs -no_clocks] [all_outputs]] { get_full_name $port }]] {
  set direction [get_property [get_ports $port] direction]
  set row [list $port $direction]
  set far_ends {}
  set inside ""
  foreach side {max min} {
    if {$direction eq "input"} {
      set ends [find_timing_paths -path_delay $side -from [get_ports $port] -group_path_count 1 -endpoint_path_count 1]
    } else {
      set ends [find_timing_paths -path_delay $side -to [get_ports $port] -group_path_count 1 -endpoint_path_count 1]
    }
    set worst ""
    set far "-"
    foreach end $ends {
      set slack [get_property $end slack]
      if {$worst ne "" && $slack >= $worst} {
        continue
      }
      set worst $slack
      set far_pin [get_property $end [expr {$direction eq "input" ? "endpoint" : "startpoint"}]]
      set far [get_full_name $far_pin]
      if {[kind_of $far_pin] eq "register"} {
        dict set port_registers [get_full_name [get_cells -of_objects $far_pin]] $direction
      }
      if {$side eq "max"} {
        set points [get_property $end points]
        if {$direction eq "input"} {
          set inside [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
        } else {
          set launch [clock_arrival $far_pin max]
          set inside [expr {$launch eq "" ? "" : [get_property [lindex $points end] arrival] - $launch}]
        }
      }
    }
    lappend row [expr {$worst eq "" ? "untimed" : [format %.1f $worst]}]
    lappend far_ends $far
  }
  puts $port_file [join [concat $row [list [ps $inside]] $far_ends] \t]
}
close $port_file

# Clock arrival at register clock pins, midway between early and late so
# that the derates cancel, by group
proc latency {pin} {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e20 || abs($early) > 1e20} {
    return ""
  }
  expr {($late + $early) / 2.0}
}
set skew_file [open $out/skew.tsv w]
puts $skew_file [join {clock group pins min_ps mean_ps max_ps spread_ps} \t]
foreach clock [lmap clock [all_clocks] { get_name $clock }] {
  set groups {}
  set unreached 0
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    set value [latency $pin]
    if {$value eq ""} {
      incr unreached
      continue
    }
    set kind [kind_of $pin]
    if {$kind eq "register"} {
      dict lappend groups registers $value
      dict lappend groups "unit [unit_of $name]" $value
      if {[dict exists $port_registers $name]} {
        dict lappend groups "[dict get $port_registers $name] port registers" $value
      }
    } else {
      dict lappend groups [dict get {memory memories view "partition views"} $kind] $value
    }
  }
  if {$unreached} {
    lappend failures "$unreached clock pins of $clock get no rising edge"
  }
  foreach group [lsort [dict keys $groups]] {
    set values [dict get $groups $group]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts $skew_file [join [list $clock $group [llength $values] [format %.1f $low] [format %.1f $mean] \
      [format %.1f $high] [format %.1f [expr {$high - $low}]]] \t]
  }
}
close $skew_file

# Session record, with the verdict that the summary script reads
set seconds [expr {([clock milliseconds] - $started) / 1000.0}]
set session [open $out/session.tsv w]
puts $session "design\t$design"
puts $session "mode\t$mode"
puts $session "corner\t$corner"
puts $session "def\t$::env(STUDY_DEF)"
puts $session "spef\t$::env(STUDY_SPEF)"
puts $session "sdc\t$::env(STUDY_SDC)"
puts $session "liberty\t$::env(STUDY_LIBERTY)"
puts $session "period_ps\t[get_property [get_clocks clk] period]"
puts $session "timer\t[file tail [info nameofexecutable]]"
foreach row $reference_rows {
  puts $session "reference\t$row"
}
puts $session "unannotated\t[llength $unannotated]"
puts $session "seconds\t[format %.0f $seconds]"
foreach failure $failures {
  puts $session "failure\t$failure"
}
puts $session "result\t[expr {[llength $failures] ? "FAIL" : "complete"}]"
close $session

foreach failure $failures {
  puts "FAIL $design $mode $corner: $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "Timing study of $design, $mode at $corner, written to $out in [format %.0f $seconds] s"
