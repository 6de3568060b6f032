# Metal-only change on a routed level: spare cells that are already placed
# are wired into the netlist by the change files in ECO_CHANGE_FILES, in
# order. No cell is added, removed, moved or resized, fill included, so the
# base layers stay as released. With ECO_ESTIMATE set the session stops
# before routing and reports the new nets and paths on wires estimated from
# the placement, which is the plan that the routing is judged against.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_release.odb 6_0_release.sdc

set block [ord::get_db_block]
set report_dir $::env(REPORTS_DIR)
set estimate_only [expr {[info exists ::env(ECO_ESTIMATE)] && $::env(ECO_ESTIMATE) ne ""}]

# Hook scripts run inside a procedure, so what the procedures below share is
# global
set ::eco_touched {}
set ::eco_new_nets {}
set ::eco_spares {}
set ::eco_edits 0

proc eco_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 931 "Metal ECO: no instance $name."
  }
  return $inst
}

# A pin named as instance/pin, the instance name being all before the last /
proc eco_pin {name} {
  set cut [string last / $name]
  set iterm [[eco_inst [string range $name 0 [expr {$cut - 1}]]] findITerm [string range $name [expr {$cut + 1}] end]]
  if {$iterm eq "NULL"} {
    utl::error FLW 932 "Metal ECO: no pin $name."
  }
  return $iterm
}

proc eco_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 940 "Metal ECO: no net $name."
  }
  return $net
}

proc eco_touch {net} {
  $net setDoNotTouch 0
  dict set ::eco_touched [$net getName] $net
}

# A spare is taken only while unused: a gate with its output free and its
# inputs on its group's tie nets, a flop with its data input on a tie net.
# Its inputs leave the tie nets here. So a spare that one change has used is
# refused by the next.
proc eco_take_spare {name} {
  set inst [eco_inst $name]
  if {![regexp {^spare_(\d+)_} $name -> group]} {
    utl::error FLW 933 "Metal ECO: $name is not a spare cell."
  }
  if {[lsearch -exact $::eco_spares $name] >= 0} {
    utl::error FLW 941 "Metal ECO: spare $name is taken twice."
  }
  set flop [string match *SDF* [[$inst getMaster] getName]]
  set tied {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isSpecial] || [$iterm getSigType] in {POWER GROUND}} continue
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    set net_name [expr {$net eq "NULL" ? "" : [$net getName]}]
    set on_tie [regexp "^spare_${group}_(low|high)\$" $net_name]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL" && !($flop && $net_name eq "${name}_qn")} {
        utl::error FLW 934 "Metal ECO: spare $name already drives $net_name."
      }
    } elseif {$flop && $pin in {CLK SE SI}} {
      continue
    } elseif {!$on_tie} {
      utl::error FLW 935 "Metal ECO: spare $name has input $pin on $net_name, not on its tie nets, so it is in use."
    } else {
      eco_touch $net
      lappend tied $iterm
    }
  }
  $inst setDoNotTouch 0
  foreach iterm $tied {
    $iterm disconnect
  }
  lappend ::eco_spares $name
}

proc eco_new_net {name} {
  if {[[ord::get_db_block] findNet $name] ne "NULL"} {
    utl::error FLW 942 "Metal ECO: net $name exists already."
  }
  set net [odb::dbNet_create [ord::get_db_block] $name]
  lappend ::eco_new_nets $name
  eco_touch $net
}

proc eco_disconnect {pin} {
  set iterm [eco_pin $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    utl::error FLW 943 "Metal ECO: $pin is not connected."
  }
  eco_touch $net
  $iterm disconnect
  incr ::eco_edits
}

# A pin is connected only once it is free, so every change of a used pin is
# written as a disconnect and a connect
proc eco_connect {pin net_name} {
  set iterm [eco_pin $pin]
  if {[$iterm getNet] ne "NULL"} {
    utl::error FLW 944 "Metal ECO: $pin is on [[$iterm getNet] getName]; disconnect it first."
  }
  set inst [$iterm getInst]
  if {[$inst isDoNotTouch]} {
    utl::error FLW 945 "Metal ECO: $pin is on a dont_touch cell."
  }
  set net [eco_net $net_name]
  eco_touch $net
  $iterm connect $net
  incr ::eco_edits
}

# Routing starts from the released global routes, so that only the nets
# whose wires are taken out below are routed again
source $::env(PLATFORM_DIR)/fastroute.tcl
if {!$estimate_only} {
  global_route -start_incremental
}

foreach change_file $::env(ECO_CHANGE_FILES) {
  utl::info FLW 938 "Metal ECO: applying $change_file."
  source $change_file
}
if {$::eco_edits == 0} {
  utl::error FLW 939 "Metal ECO: ECO_CHANGE_FILES make no edit."
}

# Every pin of a new net has a driver and a load
foreach name $::eco_new_nets {
  set net [eco_net $name]
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {$drivers != 1 || $loads == 0} {
    utl::error FLW 946 "Metal ECO: new net $name has $drivers drivers and $loads loads."
  }
}

# Half the perimeter of each touched net's pins, in um
proc eco_net_span {net} {
  if {[llength [$net getITerms]] == 0} {
    return 0.0
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend xs $x
    lappend ys $y
  }
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [expr {double([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / $units}]
}

set summary [open $report_dir/metal_eco_summary.txt w]
puts $summary "edits $::eco_edits"
puts $summary "spares_used [llength $::eco_spares]"
puts $summary "spares [lsort $::eco_spares]"
puts $summary "nets_touched [dict size $::eco_touched]"
puts $summary "new_nets [llength $::eco_new_nets]"
puts $summary "new_net_names $::eco_new_nets"
puts $summary "# net pins span_um"
dict for {name net} $::eco_touched {
  puts $summary "net $name [llength [$net getITerms]] [format %.1f [eco_net_span $net]]"
}
close $summary

if {$estimate_only} {
  # Wires estimated from the placement, each new net's worst path at each
  # corner of the session
  estimate_parasitics -placement
  foreach corner [sta::corners] {
    set corner_name [$corner name]
    foreach delay {max min} {
      set out $report_dir/metal_eco_estimate_${delay}_$corner_name.txt
      file delete $out
      foreach name $::eco_new_nets {
        report_checks -path_delay $delay -corner $corner_name -through [get_nets $name] \
          -fields {slew cap fanout} -digits 1 >> $out
      }
    }
  }
} else {
  # The touched nets lose their wires and are routed afresh, the rest keep
  # theirs
  dict for {name net} $::eco_touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $report_dir/5_route_drc.rpt -droute_end_iter 64 -verbose 1
  global_connect
  check_placement -verbose

  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
}
