# Scan chains stitched by location, after the first global placement

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_count $::env(SCAN_CHAINS)
set buffer_master [$db findMaster $::env(SCAN_PORT_BUFFER)]
if {$buffer_master eq "NULL"} {
  utl::error FLW 751 "No scan port buffer $::env(SCAN_PORT_BUFFER)."
}

# Scan flops by place
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set flop_count [llength $flops]
if {$flop_count < 2 * $chain_count} {
  utl::error FLW 752 "Only $flop_count scan flops for $chain_count chains."
}

# Each chain takes a column of the core, west to east, with near-equal
# counts. It runs south along the west half of its column and back north
# along the east half, so that both of its ends lie at the north edge with
# the scan pins. Each half is walked in bands of six flops, the direction
# across the band alternating, to keep the hops short.
set band 6
set base [expr {$flop_count / $chain_count}]
set extra [expr {$flop_count % $chain_count}]
set by_x [lsort -integer -index 1 $flops]
set first 0
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$base + ($chain < $extra ? 1 : 0)}]
  set column [lrange $by_x $first [expr {$first + $length - 1}]]
  incr first $length
  set half [expr {($length + 1) / 2}]
  set order {}
  foreach part [list [lrange $column 0 $half-1] [lrange $column $half end]] direction {-decreasing -increasing} {
    set along_y [lsort -integer -index 2 $direction $part]
    set flip 0
    for {set start 0} {$start < [llength $along_y]} {incr start $band} {
      set group [lrange $along_y $start [expr {$start + $band - 1}]]
      lappend order {*}[lsort -integer -index 1 [expr {$flip ? "-decreasing" : "-increasing"}] $group]
      set flip [expr {!$flip}]
    }
  }
  lappend chains [lmap entry $order { lindex $entry 0 }]
}

# No chain may end on the first stage of a synchronizer, which would then
# feed the scan output as well as its second stage. Such a flop trades
# places with the one before it.
set first_stages [expr {[info exists ::env(SCAN_SYNC_FIRST_STAGES)] ? $::env(SCAN_SYNC_FIRST_STAGES) : ""}]
set chains [lmap chain $chains {
  set last [lindex $chain end]
  foreach pattern $first_stages {
    if {[string match $pattern [$last getName]]} {
      set chain [concat [lrange $chain 0 end-2] [list $last [lindex $chain end-1]]]
      break
    }
  }
  set chain
}]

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

# A buffer between a port's net and the chain, placed at the pin
proc scan_port_buffer {block master name x y input output} {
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
set core [$block getCoreArea]
set listing [open $::env(REPORTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set flops_of_chain [lindex $chains $chain]
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL"} {
    utl::error FLW 753 "Chain $chain has no scan_in or scan_out port."
  }

  set in_pin [[lindex [$in_port getBPins] 0] getBBox]
  set in_x [expr {([$in_pin xMin] + [$in_pin xMax]) / 2}]
  set in_y [expr {min([$in_pin yMin], [$core yMax] - 2 * $dbu)}]
  set head_net [odb::dbNet_create $block scan_head_$chain]
  scan_port_buffer $block $buffer_master scan_input_$chain $in_x $in_y [$in_port getNet] $head_net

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
  set out_pin [[lindex [$out_port getBPins] 0] getBBox]
  set out_x [expr {([$out_pin xMin] + [$out_pin xMax]) / 2}]
  set out_y [expr {min([$out_pin yMin], [$core yMax] - 2 * $dbu)}]
  scan_port_buffer $block $buffer_master scan_output_$chain $out_x $out_y $previous $out_net

  puts $listing "chain $chain length [llength $flops_of_chain] inverted [expr {[llength $flops_of_chain] % 2}]"
  foreach inst $flops_of_chain {
    puts $listing "  [$inst getName]"
  }
}
close $listing
global_connect

set lengths [lmap chain $chains { llength $chain }]
utl::info FLW 754 "Scan chains: $chain_count stitched, lengths [lsort -integer -unique $lengths], $flop_count flops."
