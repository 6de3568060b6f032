# Scan flops in place of the plain ones, chains left open until they are
# stitched after a first placement

set db [ord::get_db]
set block [ord::get_db_block]
set enable [[$block findBTerm scan_en] getNet]

# ASAP7's SDFH and SDFL have only QN, like DFFHQN and DFFLQN, so each drive
# swaps one to one, on the same clock edge, and the function is kept while SE
# is low. Until the chains are stitched, SI reads the flop's own QN. A tie
# cell on SI would cost a cell a flop, as repair gives every tied pin a tie
# cell of its own, and QN carries one SI load in the stitched chain anyway.
#
# No ASAP7 scan flop has an asynchronous set or reset. Flops with one are the
# reset synchronizers, which stay plain and out of the chains. They are
# listed, so that the floorplan check can hold the design to them.
set swapped 0
set kept {}
set missing {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {[regexp {^DFFASR} $master]} {
    lappend kept [list $name $master]
    continue
  }
  if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(\w+)$} $master -> edge drive flavor]} {
    if {[regexp {^(DFF|DHL|DLL)} $master]} {
      lappend missing "$name ($master)"
    }
    continue
  }

  set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$flavor]
  if {$scan_master eq "NULL"} {
    lappend missing "$name ($master)"
    continue
  }
  set connections {}
  foreach pin {D CLK QN} {
    dict set connections $pin [[$inst findITerm $pin] getNet]
  }
  $inst rename ${name}__plain
  set scan [odb::dbInst_create $block $scan_master $name]
  odb::dbInst_destroy $inst
  dict for {pin net} $connections {
    if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
  }
  [$scan findITerm SE] connect $enable

  set output [dict get $connections QN]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block ${name}__qn]
    [$scan findITerm QN] connect $output
  }
  [$scan findITerm SI] connect $output
  incr swapped
}

# Flops left plain
set listing [open $::env(REPORTS_DIR)/plain_flops.txt w]
foreach entry [lsort -index 0 $kept] {
  puts $listing [join $entry " "]
}
close $listing

utl::info FLW 712 "Scan flops: $swapped swapped, [llength $kept] with an asynchronous reset kept plain."
foreach entry $missing {
  utl::warn FLW 714 "No scan twin: $entry"
}
if {[llength $missing] > 0} {
  utl::error FLW 713 "[llength $missing] flops have no scan twin."
}
