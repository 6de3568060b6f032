# Pin sides of the top, taken from where the partitions stand

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

set part_span {}
set band_bottom 0.0
foreach inst [$block getInsts] {
  if {[regexp {^u_part(\d)$} [$inst getName] -> carrier]} {
    set bbox [$inst getBBox]
    dict set part_span $carrier [list [expr {double([$bbox xMin]) / $dbu}] [expr {double([$bbox xMax]) / $dbu}]]
    set band_bottom [expr {double([$bbox yMax]) / $dbu}]
  }
}

set constrained {}
proc constrain {region patterns} {
  upvar constrained constrained
  set ports [get_ports $patterns]
  set_io_pin_constraint -region $region -pin_names $ports
  foreach port $ports {
    lappend constrained [get_full_name $port]
  }
}

# North: clock and reset in the middle, each carrier's equalizer bits above
# its partition
set middle [expr {$die_width / 2}]
constrain [format "top:%.3f-%.3f" [expr {$middle - 4}] [expr {$middle + 4}]] {clk rst_n eq_valid eq_pilot}
dict for {carrier span} $part_span {
  lassign $span x1 x2
  set low [expr {32 * $carrier}]
  set bits {}
  for {set bit $low} {$bit < $low + 32} {incr bit} {
    lappend bits "eq_data\[$bit\]"
    lappend dm_bits($carrier) "dm_data\[$bit\]"
  }
  constrain [format "top:%.3f-%.3f" $x1 $x2] $bits
  constrain [format "bottom:%.3f-%.3f" $x1 $x2] $dm_bits($carrier)
}

# South: the valid bit beside carrier 0's data
lassign [dict get $part_span 0] x1 x2
constrain [format "bottom:%.3f-%.3f" $x1 $x2] dm_valid

# West and east, both beside the band
set band [format "%.3f-%.3f" $band_bottom $die_height]
constrain left:$band {slx_in* slx_out*}
constrain right:$band {rp_* scan_*}

# Every signal port must have a side
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getName] ni $constrained} {
    utl::error FLW 120 "Port [$bterm getName] has no side."
  }
}
