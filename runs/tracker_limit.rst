Tracking at the frequency limit
===============================

At the specification's limit of 7 units a block an acquisition could leave a
carrier 15 units behind for good. With noiseless 16QAM on all four carriers
at +7.0 units a block, pilots at pairs 2, 5, 8 and 11, and the search
enabled after a reset, 5 to 11 of 110 acquisitions kept one carrier's
center 15 units behind its phase at the deciding pair. The chosen step of
+7 left the output 8 units behind, and the carrier made 2 to 288 wrong
mid-block decisions over 40 blocks with no sign of recovery. The same
happened at -7. The RTL followed the specification's loop exactly.

Cause: an acquisition or restart put the center on the pilot phase plus the
two steps taken since the pilots were measured, and those steps are only
the ramp while the carrier tracks. At a ramp equal to the largest step the
step can never gain on a lag, and the tracking test took every pilot error
within 16 units of a quadrant as in lock.

Fix
---

Three changes to the loop, tried first in the model (220 acquisitions a
ramp, last mid-block error counted from the enable):

.. list-table::
   :header-rows: 1

   * - Loop
     - +-7 with late errors
     - last error at +-7 (blocks)
     - ramp 0
   * - as released
     - 43 of 220
     - 61
     - 1
   * - outer test phases move the center by 9
     - 0 of 220
     - 13
     - 13 (restarts oscillate)
   * - and the restart taken against the next block's center
     - 0 of 220
     - 11
     - 1
   * - and no move in a block that takes an adjustment
     - 0 of 220
     - 2
     - 1

The lock test then still took the pilot phase against the next block's
center, which a ramp biases by about ``f (1 + (12 - p)/32)``; it now takes
the pilot phase against the center it was measured under, and only the
restart uses the next block's center. ``python3 model/studies.py`` passes 31
of 31 studies, and the old model fails 9 of them.

RTL: ``cpr_part_pkg::center_move`` and ``cpr_tracker`` in the partition (the
move is registered with the base, so the closing add stays one 8-bit add of
the chosen move plus its select) and ``cpr_master_update`` in the top. The
new testbench case ``acquisition`` (four acquisitions at +-7) fails on the
old RTL from pair 192 with 10 errors and passes on the new one.

Open
----

A review of the change found that with sparse pilots and crosstalk the
restart still lands two blocks of ramp behind the carrier, where the blind
search can slip a quadrant: with one pilot cycle every 16 blocks and taps
up to 12/128, 19 of 32 acquisitions at +-7 lost one carrier for 16 to 20
blocks, until the next window. Restarts aimed ahead by the ramp, or kept
with their move, did better there but worse with dense pilots, so no change
was made. With pilots in every block at 9 units a block (above the limit)
the carriers do not settle.
