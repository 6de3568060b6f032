# Paths through the new nets of a metal-only ECO at one mode and corner, on
# the routed database and its extraction, with each net's routed length

foreach library $::env(LIBERTY_FILES) {
  read_liberty $library
}
read_db $::env(LAYOUT_ODB)
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(LAYOUT_SPEF)

# New and touched nets, as the ECO's summary lists them, the spares' tie
# nets aside
set new_nets {}
set nets {}
set summary [open $::env(ECO_SUMMARY)]
while {[gets $summary line] >= 0} {
  if {[lindex $line 0] eq "new_net_names"} {
    set new_nets [lrange $line 1 end]
  } elseif {[lindex $line 0] eq "net" && ![regexp {^spare_\d+_(low|high)$} [lindex $line 1]]} {
    lappend nets [lindex $line 1]
  }
}
close $summary
if {[llength $new_nets] == 0} {
  utl::error FLW 950 "No new nets in $::env(ECO_SUMMARY)."
}

set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set mode [file rootname [file tail $::env(LAYOUT_SDC)]]
set mode [lindex [split $mode .] end]
set corner [expr {[string match *_FF_* [lindex $::env(LIBERTY_FILES) 0]] ? "FF" : "SS"}]
set report [open $::env(REPORT) w]
puts $report "# net kind mode corner routed_um setup_slack_ps hold_slack_ps setup_endpoint"
foreach name $nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 951 "No net $name in the ECO's database."
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    utl::error FLW 952 "Net $name has no routed wire."
  }
  set length [expr {double([$wire getLength]) / $units}]
  set figures {}
  set endpoint ""
  foreach delay {max min} {
    set paths [find_timing_paths -path_delay $delay -through [get_nets $name] -group_path_count 1]
    if {[llength $paths] == 0} {
      lappend figures untimed
      continue
    }
    set path [lindex $paths 0]
    lappend figures [format %.1f [get_property $path slack]]
    if {$delay eq "max"} {
      set endpoint [get_full_name [get_property $path endpoint]]
    }
  }
  set kind [expr {$name in $new_nets ? "new" : "touched"}]
  puts $report [format "%s %s %s %s %.1f %s %s %s" $name $kind $mode $corner $length {*}$figures $endpoint]
}
close $report
