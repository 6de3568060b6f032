# Die size of the top, from the partition's abstract

# The outline is a 3:1 rectangle. Along x it holds two end margins, the four
# partitions and three channels. Along y it holds the south strip, one
# partition and the north band:
#
#   W = 2 E + 4 Pw + 3 C          H = S + Ph + B          W = 3 H
#
# Pw and Ph come from the partition's LEF. The other terms are set as below.
#
# Grid. A partition's signal pins are on M4 and M5 tracks of its own, so its
# origin must sit on the top's M5 pitch in x (0.048) as well as on the site
# (0.054), and on the M4 pitch in y (0.048) as well as on a row (0.27). That
# gives steps of 0.432 um in x and 2.16 um in y for every macro origin.
#
# Channel C. Each channel holds the 80 exchange registers of one partition
# pair (40 bits each way). As scan flops (1.35 um wide) three to a row, they
# take 27 rows, against some 170 rows beside the partition's north half where
# the link pins are, so area is not the limit. The width is a 4.32 um fence
# between two 1.08 um keep-outs (6.48 um), rounded up until the partition
# pitch Pw + C is a whole number of 0.432 um steps. The specification's limit
# is 12 um.
#
# South strip S. It holds the 129 demapper registers, which need about 60 um2
# against some 3,000 um2 of rows, so the strip is set by the keep-out above it
# and a few rows of cells: 8.64 um (32 rows).
#
# North band B. The pilot store (8.36 x 42 um) stands upright in the band, so
# the band is 42 um plus a 2.16 um gap to the partitions and a 2.16 um gap to
# the north edge for the pins, 46.32 um at least.
#
# End margins E. With B at its least the die is set by its height, and the end
# margins take what is left of 3 H. They hold the tie cells of the two open
# link inputs and must be 4.32 um at least. A partition wider than about
# 136 um would make the row set the width instead, and the band grows to keep
# 3:1.
#
# Example: a partition of 96.12 um square gives C = 6.696, S = 8.64,
# B = 46.44 (H rounded up to a whole row), H = 151.2, W = 453.6, and end
# margins of 24.192 um (west) and 24.84 um (east).

set tech_dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set part_master [[ord::get_db] findMaster cpr_part]
if {$part_master eq "NULL"} {
  utl::error FLW 101 "The partition cpr_part has no LEF among the loaded libraries."
}
set part_width [expr {double([$part_master getWidth]) / $tech_dbu}]
set part_height [expr {double([$part_master getHeight]) / $tech_dbu}]

proc snap_up {value step} {
  expr {ceil($value / $step - 1e-6) * $step}
}
proc snap_down {value step} {
  expr {floor($value / $step + 1e-6) * $step}
}

set x_step 0.432
set y_step 2.16
set row_height 0.27
set keep_out 1.08

# Channel
set channel_width [expr {2 * $keep_out + 4.32}]
set part_pitch [snap_up [expr {$part_width + $channel_width}] $x_step]
set channel_width [expr {$part_pitch - $part_width}]
if {$channel_width > 12.0} {
  utl::error FLW 102 "A channel of [format %.3f $channel_width] um is over the 12 um limit."
}

# Strip and band
set strip_height 8.64
set band_least [expr {42.0 + 2 * $y_step}]

# Height first, then the width that keeps 3:1
set end_least 4.32
set row_width [expr {4 * $part_width + 3 * $channel_width + 2 * $end_least}]
set die_height [expr {$strip_height + $part_height + $band_least}]
if {3 * $die_height < $row_width} {
  set die_height [expr {$row_width / 3.0}]
}
set die_height [snap_up $die_height $row_height]
set die_width [expr {3 * $die_height}]
set band_height [expr {$die_height - $strip_height - $part_height}]

# End margins, the west one on the 0.432 um step
set end_west [snap_down [expr {($die_width - 4 * $part_width - 3 * $channel_width) / 2}] $x_step]
set end_east [expr {$die_width - $end_west - 4 * $part_width - 3 * $channel_width}]

# The core stands 1.08 um inside the die, so that rails and straps end short
# of the edge and only the M9 straps become supply pins
set core_margin 1.08
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $core_margin $core_margin \
  [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]

utl::info FLW 103 [format "partition %.3f x %.3f, channel %.3f, strip %.3f, band %.3f" \
  $part_width $part_height $channel_width $strip_height $band_height]
utl::info FLW 104 [format "die %.3f x %.3f, end margins %.3f west and %.3f east" \
  $die_width $die_height $end_west $end_east]
