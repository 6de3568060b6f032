# Timing of the placed level in one mode, after the checks on its constraints

set out $::env(PLACED_DIR)
set mode $::env(MODE)

proc append_line {file text} {
  set channel [open $file a]
  puts $channel $text
  close $channel
}

foreach library $::env(LIBERTY_FILES) {
  read_liberty $library
}
read_db $::env(PLACED_ODB)

# A constraint that matches nothing must stop the flow, so every warning
# while the constraints are read counts as an error
utl::redirectStringBegin
set read_failed [catch {read_sdc $::env(MODE_SDC)} message]
set read_log [utl::redirectStringEnd]
set failures [lsearch -all -inline -regexp [split $read_log "\n"] {WARNING|ERROR}]
if {$read_failed} {
  lappend failures $message
}

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock
set setup_log [string trim [utl::redirectStringEnd]]
if {$setup_log ne ""} {
  lappend failures {*}[split $setup_log "\n"]
}

# Timing at the slow corner, clocks ideal
set report $out/timing_$mode.txt
report_wns > $report
report_tns >> $report
report_worst_slack -max >> $report
report_checks -path_delay max -group_path_count 20 -format end >> $report
report_checks -path_delay max -group_path_count 3 -fields {fanout} >> $report

# The link ports and the registers behind them
set link_ports [get_ports {nbw_in* nbe_in*}]
if {[llength $link_ports] > 0} {
  set link_registers [get_fanout -from $link_ports -endpoints_only -only_cells]
  append_line $report "\nFrom the link ports"
  report_checks -path_delay max -from $link_ports >> $report
  append_line $report "\nFrom the link-pin registers"
  report_checks -path_delay max -from $link_registers >> $report
}

# The slice-exchange ports, whose budget leaves 284 ps inside the top
set slice_outputs [get_ports {slx_out*}]
if {[llength $slice_outputs] > 0} {
  append_line $report "\nTo the slice-exchange outputs"
  report_checks -path_delay max -to $slice_outputs >> $report
  append_line $report "\nFrom the slice-exchange inputs"
  report_checks -path_delay max -from [get_ports {slx_in*}] >> $report
}

foreach failure $failures {
  puts "FAIL $mode: $failure"
}
if {[llength $failures] > 0} {
  utl::error FLW 741 "Mode $mode: [llength $failures] constraint checks failed."
}
puts "PASS $mode: constraints match the design, every endpoint is timed"
