# Power grid of the top

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and mesh of the top's own rows. The M9 straps are the block's
# supply pins, where the bumps feed it.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 0.5

# Upper mesh over the whole die. M7 brings the supply down onto the
# partitions' M6 pins and also carries the top's signals, so its straps, at
# the widest that the rules allow, take a tenth of its tracks. Straps every
# 5.4 or 8.1 um cut the drop at the partitions by a few percent, but took so
# much of M7 that the top's repairs turned a quarter to a third of its cells
# to SLVT and still missed setup by 20 to 33 ps.
#
# M8 and M9 carry power only. They are thin in ASAP7 (some 0.4 ohm a square)
# and take straps of 2 um at most, so each rail gets a 2 um strap every
# 6.25 um on both, about a third of the layer, to spread the current of the
# sparse bumps. A 16 um bump pad then covers at least two M9 straps of each
# rail at any offset of the chip's bump array. The first M8 pair lies over
# the south strip.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.416 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.125 -pitch 6.25 -offset 3.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.125 -pitch 6.25 -offset 3.0

# A pair of M7 straps over the middle of each partition that has none
# within 2.7 um of it. Sign-off feeds a partition's current into the middle
# of each of its M6 pins, and with the straps every 10.8 um the middle of
# u_part0 and u_part2 lay 4.4 to 6.4 um from the nearest M7 strap of each
# net, which set the drop of the whole top. The pairs keep clear of the
# die-wide straps and take M7 tracks in two columns of the die only.
lassign [ord::get_core_area] core_lx core_ly core_ux core_uy
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set m7_pitch 10.8
set m7_offset 2.0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "cpr_part"} continue
  set box [$inst getBBox]
  set middle [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set phase [expr {fmod($middle - $core_lx - $m7_offset, $m7_pitch)}]
  if {$phase < 2.7 || $phase > $m7_pitch - 2.7 - 0.96} continue
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.416 -pitch $m7_pitch \
    -offset [expr {$middle - $core_lx - 0.48}] -number_of_straps 1
}

# Cut pitches keep the via arrays above M6 within the spacing of V6 to V8
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Partitions: their M6 straps are their supply pins and meet the M7 straps
define_pdn_grid -name partition -macro -cells {^cpr_part$} -voltage_domains CORE
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078

# Memories: M4 supply pins under M5 straps of their own
define_pdn_grid -name memory -macro -cells {^fakeram7_} -voltage_domains CORE
add_pdn_stripe -grid memory -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid memory -layers {M4 M5}
add_pdn_connect -grid memory -layers {M5 M6}
