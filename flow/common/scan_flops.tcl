# Scan flops in place of the plain ones, chains left open until they are
# stitched after a first placement

set db [ord::get_db]
set block [ord::get_db_block]
set enable [[$block findBTerm scan_en] getNet]

# ASAP7's SDFH has only QN, like DFFHQN, so each drive swaps one to one and
# the function is kept while SE is low. Until the chains are stitched, SI
# reads the flop's own QN. A tie cell on SI would cost a cell a flop, as
# repair gives every tied pin a tie cell of its own, and QN carries one SI
# load in the stitched chain anyway.
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master -> drive flavor]} continue
  set name [$inst getName]

  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  if {$scan_master eq "NULL"} {
    utl::error FLW 711 "No scan flop for $master ($name)."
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

set plain [llength [lsearch -all -regexp [lmap inst [$block getInsts] { [$inst getMaster] getName }] {^DFF}]]
utl::info FLW 712 "Scan flops: $swapped swapped, $plain plain flops left."
if {$plain > 0} {
  utl::error FLW 713 "$plain flops have no scan twin."
}
