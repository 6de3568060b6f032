# Partition grid: M1 and M2 rails, M5 and M6 straps, straps over each register
# file; the M6 straps are the supply pins that the top joins from M7

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cells. Straps every 2.7 um keep the 18 nm M2 rails short, also
# at the row ends beside the register files, where straps every 5.4 um
# left 5.6 mV of drop against the 2.8 mV that 0.4% allows.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Register files: their supply rails are M4 across the whole macro, and
# each one's current enters at the middle of those rails. M5 straps every
# 0.48 um cross each rail a dozen times or more. They stay 0.12 um wide,
# because under a wider strap the via's M4 pad takes the rail's whole 96 nm
# height, an even multiple of the M4 width, which the deck forbids.
define_pdn_grid -name register_files -voltage_domains CORE -macro \
  -cells {fakeregfile_32x46 fakeregfile_64x64} -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid register_files -layer M5 -width 0.12 -spacing 0.072 -pitch 0.48 -offset 0.5
add_pdn_connect -grid register_files -layers {M4 M5}
add_pdn_connect -grid register_files -layers {M5 M6}

# Columns facing the register files' pins. The macros' clock buffers and the
# hold buffers of their inputs gather here, and each cell draws its current
# through the via stacks of the nearest straps, some 46 ohm a stack from M2
# to M5. Three more straps of each net, midway between the others, halve the
# distance to a stack for the 8 um next to the row ends. On the east side
# the last strap had stood 1.9 um short of the row ends.
lassign [ord::get_core_area] core_lx core_ly core_ux core_uy
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set west_start $core_ux
set east_end $core_lx
foreach row [$block getRows] {
  set start [expr {[[$row getBBox] xMin] / double($dbu)}]
  set end [expr {[[$row getBBox] xMax] / double($dbu)}]
  if {$start > $core_lx + 0.01 && $start < $west_start} {
    set west_start $start
  }
  if {$end < $core_ux - 0.01 && $end > $east_end} {
    set east_end $end
  }
}
set strap_pitch 2.7
set column_offset [expr {0.3 + $strap_pitch / 2}]
set column_straps 3
set first [expr {int(ceil(($west_start - $core_lx - $column_offset) / $strap_pitch))}]
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch \
  -offset [expr {$column_offset + $first * $strap_pitch}] -number_of_straps $column_straps
set last [expr {int(floor(($east_end - 0.3 - $core_lx - $column_offset) / $strap_pitch))}]
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch \
  -offset [expr {$column_offset + ($last - $column_straps + 1) * $strap_pitch}] -number_of_straps $column_straps
