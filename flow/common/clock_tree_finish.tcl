# Once the tree is built: macros back on it, port budgets from its arrival,
# then timing repair and legal places

# Each macro gets a copy of the leaf cell that drives its nearest ungated
# register, fed from the same net, so that its clock pins see about the
# registers' insertion delay. A copy of the cell keeps the polarity where
# the leaf is an inverter.
set block [ord::get_db_block]
set macros {}
foreach entry $::macro_clock_pins {
  lassign $entry macro pin
  dict lappend macros $macro $pin
}
set hung 0
dict for {macro pins} $macros {
  set inst [$block findInst $macro]
  set x 0
  set y 0
  foreach pin $pins {
    set box [[$inst findITerm $pin] getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set x [expr {$x / [llength $pins]}]
  set y [expr {$y / [llength $pins]}]

  set nearest ""
  set best 0
  dict for {name _} $::macro_clock_neighbors {
    set register [$block findInst $name]
    lassign [$register getLocation] register_x register_y
    set distance [expr {abs($register_x - $x) + abs($register_y - $y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $register
      set best $distance
    }
  }
  if {$nearest eq ""} {
    utl::error FLW 762 "No ungated register to hang $macro on."
  }

  set leaf_net [[$nearest findITerm CLK] getNet]
  set leaf [$leaf_net getFirstOutput]
  if {$leaf eq "NULL"} {
    set clock_net $leaf_net
  } else {
    set leaf_inst [$leaf getInst]
    set feed NULL
    foreach iterm [$leaf_inst getITerms] {
      if {[$iterm isInputSignal]} {
        set feed [$iterm getNet]
      }
    }
    set copy [odb::dbInst_create $block [$leaf_inst getMaster] macro_clock_buffer_$hung]
    set clock_net [odb::dbNet_create $block macro_clock_$hung]
    $clock_net setSigType CLOCK
    foreach iterm [$copy getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $feed
      } elseif {[$iterm isOutputSignal]} {
        $iterm connect $clock_net
      }
    }
    lassign [$leaf_inst getLocation] leaf_x leaf_y
    $copy setLocation [expr {($leaf_x + $x) / 2}] [expr {($leaf_y + $y) / 2}]
    $copy setPlacementStatus PLACED
  }
  foreach pin $pins {
    [$inst findITerm $pin] connect $clock_net
  }
  incr hung
}
global_connect
utl::info FLW 763 "[dict size $macros] macros hung on the register tree, [llength $::macro_clock_pins] clock pins."

# Port budgets count from the registers' mean clock arrival, which the
# constraints can find once the tree is there
set ::clock_tree_built 1
source $::env(CTS_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# A level's own corrections to the built tree
if {[info exists ::env(CTS_BALANCE_TCL)]} {
  source $::env(CTS_BALANCE_TCL)
}

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
