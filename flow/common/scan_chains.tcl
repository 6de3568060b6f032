# Scan chains stitched by location, after the first global placement

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [$db findMaster $::env(SCAN_PORT_BUFFER)]
if {$buffer_master eq "NULL"} {
  utl::error FLW 751 "No scan port buffer $::env(SCAN_PORT_BUFFER)."
}

# Chains by port number, and the clock of each where a level has several
if {[info exists ::env(SCAN_CHAIN_PORTS)]} {
  set chain_ports $::env(SCAN_CHAIN_PORTS)
} else {
  set chain_ports {}
  for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
    lappend chain_ports $chain
  }
}
set chain_clocks [expr {[info exists ::env(SCAN_CHAIN_CLOCKS)] ? $::env(SCAN_CHAIN_CLOCKS) : ""}]
if {$chain_clocks ne "" && [llength $chain_clocks] != [llength $chain_ports]} {
  utl::error FLW 755 "SCAN_CHAIN_CLOCKS names [llength $chain_clocks] clocks for [llength $chain_ports] chains."
}
set column_parts [expr {[info exists ::env(SCAN_CHAIN_COLUMNS)] ? $::env(SCAN_CHAIN_COLUMNS) : 2}]

# The clock port that a flop's clock pin reaches through gates and buffers
proc clock_port {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set feed [$inst findITerm CLK]
    if {$feed eq "NULL"} {
      set feed [$inst findITerm A]
    }
    if {$feed eq "NULL" || [$feed getNet] eq "NULL"} {
      return ""
    }
    set net [$feed getNet]
  }
  return ""
}

# Scan flops by clock and place
set flops {}
set flop_count 0
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set clock ""
  if {$chain_clocks ne ""} {
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    if {$clock ni $chain_clocks} {
      utl::error FLW 756 "Scan flop [$inst getName] is clocked from '$clock', which has no chain."
    }
  }
  set box [$inst getBBox]
  dict lappend flops $clock [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  incr flop_count
}

# Each clock's chains take columns of the core, west to east, with
# near-equal counts. A column is walked in parts of equal count, west to
# east, south along the first part, north along the next and so on, so that
# with an even count of parts both ends of the chain lie at the north edge.
# Each part is walked in bands of six flops, the direction across the band
# alternating, to keep the hops short.
set band 6
set chains {}
foreach port $chain_ports clock [expr {$chain_clocks eq "" ? [lrepeat [llength $chain_ports] ""] : $chain_clocks}] {
  dict lappend ports_of_clock $clock $port
}
dict for {clock ports} $ports_of_clock {
  if {![dict exists $flops $clock]} {
    utl::error FLW 757 "No scan flops on clock '$clock' for chains $ports."
  }
  set clock_flops [dict get $flops $clock]
  set chain_count [llength $ports]
  if {[llength $clock_flops] < 2 * $chain_count} {
    utl::error FLW 752 "Only [llength $clock_flops] scan flops for $chain_count chains."
  }
  set base [expr {[llength $clock_flops] / $chain_count}]
  set extra [expr {[llength $clock_flops] % $chain_count}]
  set by_x [lsort -integer -index 1 $clock_flops]
  set first 0
  foreach port $ports {
    set chain [lsearch $ports $port]
    set length [expr {$base + ($chain < $extra ? 1 : 0)}]
    set column [lrange $by_x $first [expr {$first + $length - 1}]]
    incr first $length
    set order {}
    for {set part 0} {$part < $column_parts} {incr part} {
      set start [expr {($part * $length + $column_parts - 1) / $column_parts}]
      set end [expr {(($part + 1) * $length + $column_parts - 1) / $column_parts - 1}]
      set direction [expr {$part % 2 ? "-increasing" : "-decreasing"}]
      set along_y [lsort -integer -index 2 $direction [lrange $column $start $end]]
      set flip 0
      for {set index 0} {$index < [llength $along_y]} {incr index $band} {
        set group [lrange $along_y $index [expr {$index + $band - 1}]]
        lappend order {*}[lsort -integer -index 1 [expr {$flip ? "-decreasing" : "-increasing"}] $group]
        set flip [expr {!$flip}]
      }
    }
    dict set chains $port [lmap entry $order { lindex $entry 0 }]
  }
}

# Falling-edge flops go just after the first flop of their chain. A rising
# flop then stands at both ends, where the scan port budgets count from the
# rising edge, and each mixed hop is a half-period path.
dict for {port chain} $chains {
  set falling {}
  set rising {}
  foreach inst $chain {
    if {[string match SDFL* [[$inst getMaster] getName]]} {
      lappend falling $inst
    } else {
      lappend rising $inst
    }
  }
  if {[llength $falling] == 0} continue
  if {[llength $rising] == 0} {
    utl::error FLW 758 "Chain $port holds falling-edge flops only."
  }
  dict set chains $port [concat [lrange $rising 0 0] $falling [lrange $rising 1 end]]
}

# No chain may end on the first stage of a synchronizer, which would then
# feed the scan output as well as its second stage. Such a flop trades
# places with the one before it.
set first_stages [expr {[info exists ::env(SCAN_SYNC_FIRST_STAGES)] ? $::env(SCAN_SYNC_FIRST_STAGES) : ""}]
dict for {port chain} $chains {
  set last [lindex $chain end]
  foreach pattern $first_stages {
    if {[string match $pattern [$last getName]]} {
      dict set chains $port [concat [lrange $chain 0 end-2] [list $last [lindex $chain end-1]]]
      break
    }
  }
}

# The output net of a flop, made if the flop has none
proc scan_output_net {block inst} {
  set output [$inst findITerm QN]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$inst getName]__qn]
    $output connect $net
  }
  return $net
}

# A buffer between a port's net and the chain, placed at the pin or just
# inside the core from it
proc scan_port_buffer {block master name port input output} {
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set pin [[lindex [$port getBPins] 0] getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set x [expr {max([$core xMin] + 2 * $dbu, min($x, [$core xMax] - 2 * $dbu))}]
  set y [expr {min([$pin yMin], [$core yMax] - 2 * $dbu)}]
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  return $buffer
}

# Stitch: scan_in[k], its buffer, each flop's SI from the previous QN, and
# a buffer from the last QN to scan_out[k] in place of the tie cell. The
# chain holds QN from flop to flop, so a chain of odd length returns the
# shifted data inverted.
set listing [open $::env(REPORTS_DIR)/scan_chains.txt w]
foreach chain $chain_ports {
  set flops_of_chain [dict get $chains $chain]
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL"} {
    utl::error FLW 753 "Chain $chain has no scan_in or scan_out port."
  }

  set head_net [odb::dbNet_create $block scan_head_$chain]
  scan_port_buffer $block $buffer_master scan_input_$chain $in_port [$in_port getNet] $head_net

  set previous $head_net
  foreach inst $flops_of_chain {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [scan_output_net $block $inst]
  }

  set out_net [$out_port getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  scan_port_buffer $block $buffer_master scan_output_$chain $out_port $previous $out_net

  puts $listing "chain $chain length [llength $flops_of_chain] inverted [expr {[llength $flops_of_chain] % 2}]"
  foreach inst $flops_of_chain {
    puts $listing "  [$inst getName]"
  }
}
close $listing
global_connect

set lengths [lmap chain $chain_ports { llength [dict get $chains $chain] }]
utl::info FLW 754 "Scan chains: [llength $chain_ports] stitched, lengths [lsort -integer -unique $lengths], $flop_count flops."
