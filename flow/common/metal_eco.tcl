# Metal-only change on a routed level: spare cells that are already placed
# are wired into named nets. No cell is added, removed or moved, fill
# included, so the base layers stay as released.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_release.odb 6_0_release.sdc

set block [ord::get_db_block]
set report_dir $::env(REPORTS_DIR)

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 931 "Metal ECO: no instance $name."
  }
  return $inst
}

# A pin named as instance/pin, the instance name being all before the last /
proc find_pin {name} {
  set cut [string last / $name]
  set iterm [[find_inst [string range $name 0 [expr {$cut - 1}]]] findITerm [string range $name [expr {$cut + 1}] end]]
  if {$iterm eq "NULL"} {
    utl::error FLW 932 "Metal ECO: no pin $name."
  }
  return $iterm
}

# A spare must still be unused: its output free and its inputs on its
# group's tie nets
proc take_spare {name} {
  set inst [find_inst $name]
  if {![string match spare_* $name]} {
    utl::error FLW 933 "Metal ECO: $name is not a spare cell."
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      utl::error FLW 934 "Metal ECO: spare $name already drives [$net getName]."
    }
    if {[$iterm isInputSignal] && ($net eq "NULL" || ![regexp {^spare_\d+_(low|high)$} [$net getName]])} {
      utl::error FLW 935 "Metal ECO: spare $name has an input off its tie nets."
    }
  }
  $inst setDoNotTouch 0
  return $inst
}

# Routing starts from the released global routes, so that only the nets
# whose wires are taken out below are routed again
source $::env(PLATFORM_DIR)/fastroute.tcl
global_route -start_incremental

# Each edit puts two spare inverters in series ahead of one load pin: the
# load's net drives the first, and the second drives the load
set touched {}
set edits 0
foreach {first second load} $::env(METAL_ECO_INVERTER_PAIRS) {
  set load_pin [find_pin $load]
  set source_net [$load_pin getNet]
  if {$source_net eq "NULL"} {
    utl::error FLW 936 "Metal ECO: $load is not connected."
  }
  set cells {}
  foreach name [list $first $second] {
    set inst [take_spare $name]
    if {![string match INV* [[$inst getMaster] getName]]} {
      utl::error FLW 937 "Metal ECO: $name is not an inverter."
    }
    lappend cells $inst
  }
  lassign $cells first_inst second_inst
  foreach inst $cells {
    set tie [[$inst findITerm A] getNet]
    $tie setDoNotTouch 0
    dict set touched [$tie getName] $tie
    [$inst findITerm A] disconnect
  }
  set middle_net [odb::dbNet_create $block ${first}_eco]
  set load_net [odb::dbNet_create $block ${second}_eco]
  [$first_inst findITerm A] connect $source_net
  [$first_inst findITerm Y] connect $middle_net
  [$second_inst findITerm A] connect $middle_net
  [$second_inst findITerm Y] connect $load_net
  $load_pin disconnect
  $load_pin connect $load_net
  foreach net [list $source_net $middle_net $load_net] {
    dict set touched [$net getName] $net
  }
  incr edits
  utl::info FLW 938 "Metal ECO: $first and $second inserted ahead of $load on [$source_net getName]."
}
if {$edits == 0} {
  utl::error FLW 939 "Metal ECO: METAL_ECO_INVERTER_PAIRS names no edit."
}

# The touched nets lose their wires and are routed afresh, the rest keep
# theirs
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $report_dir/5_route_drc.rpt -droute_end_iter 64 -verbose 1
global_connect
check_placement -verbose

set summary [open $report_dir/metal_eco_summary.txt w]
puts $summary "edits $edits"
puts $summary "nets_touched [dict size $touched]"
puts $summary "nets [lsort [dict keys $touched]]"
close $summary

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
