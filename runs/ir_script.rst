IR script against sign-off
==========================

``make ir-drop`` is our own static IR check. It takes the per-instance
power of a level's sign-off run, adds the macro estimates, scales the load
(1.25 times the virus power by default) and solves both rails, the
partition fed at its M6 supply pins and the top at the bumps of each
alignment. At 1.0 times and at the alignment that sign-off uses (25 um) it
should read what sign-off's ``ir`` check reads on the same layout. On the
release build (commit ``68a6ac9``) it did not:

.. code-block:: text

   sign-off, top:        drop/VDD 0.89843 % (at most 2), 6.29 mV at u_part2 (277.884, 56.517)
                         drop/VSS 0.91471 % (at most 2), 6.4 mV at u_part2 (277.884, 56.133)
   sign-off, partition:  drop/VDD 0.22429 % (at most 0.4), 1.57 mV at macro_clock_buffer_2 (85.806, 14.85)
                         drop/VSS 0.30457 % (at most 0.4), 2.13 mV at macro_clock_buffer_2 (85.806, 14.58)

   script at 1.0 times:  cpr_top VDD fed at the bumps at an offset of 25 um: worst drop 3.997 mV
                         cpr_top VSS fed at the bumps at an offset of 25 um: worst drop 4.615 mV
                         cpr_part VDD fed at its supply ports: worst drop 2.008 mV
                         cpr_part VSS fed at its supply ports: worst drop 2.339 mV

So the script was a third optimistic at the top and 10 to 28% pessimistic
in the partition. Sign-off's percentages are of 0.7 V, the script's of the
slow corner's 0.63 V, so the comparison below is in mV.

Cause
-----

We changed one input at a time and solved again at 1.0 times. Each solve
with the router's solver takes a second or two.

.. list-table:: Worst drop at 1.0 times in mV, top at the 25 um alignment
   :header-rows: 1

   * - Step
     - Partition VDD
     - Partition VSS
     - Top VDD
     - Top VSS
   * - script as it was
     - 2.008
     - 2.339
     - 3.997
     - 4.615
   * - sign-off's instance powers (macro estimates added, not replacing)
     - 2.008
     - 2.339
     - 4.001
     - 4.618
   * - sign-off's M8 and M9 resistance (0.401 ohm a square)
     - 2.008
     - 2.339
     - 4.170
     - 4.831
   * - bumps as 2 um pin boxes on M9 instead of a source file
     - 2.008
     - 2.339
     - 4.170
     - 4.831
   * - partition fed at its 35 M6 pin boxes instead of its ports
     - 2.008
     - 2.339
     -
     -
   * - the same inputs, solved by OpenROAD (the solver that sign-off runs)
     - 1.570
     - 2.132
     - 6.301
     - 6.408
   * - sign-off
     - 1.57
     - 2.13
     - 6.29
     - 6.40

The inputs explained little. The solver reads the layer resistance from the
database, and ``set_layer_rc`` writes it there at each layer's minimum
width, so M1 to M7 and the vias already had the kit's values. Only M8 and
M9 differed: the flow sets them from the extraction rules (0.336 and 0.356
ohm a square), where sign-off takes M7's 0.401. That added 4% at the top.
The power totals differed by 0.3% (24.83 against 24.91 mW in the partition,
113.35 against 113.67 mW at the top) because the script replaced each
macro's Liberty figure by its estimate where sign-off adds the two. The
bump points and the partition's feed gave the same figures either way.

The rest is the solver. On one DEF, with the same resistances, sources and
powers, the router's solver and OpenROAD's disagree in opposite directions
at the two levels:

* In the partition the M1 and M2 rails are joined by one via array of some
  2,600 cuts along each row. With only M1 resistive (every other layer at
  a thousandth of its value) the router's solver reads 0.61 mV and
  OpenROAD's 0.002 mV, so the router's solver joins the two rails far
  less closely than the array does. Its worst drop is 28% higher on VDD.
* At the top OpenROAD injects a partition's whole current at one node,
  tied to the middle of each of the partition's 35 M6 pins. That node is
  sign-off's hot spot. The router's solver reads the same node at 3.3 mV
  (VDD) and 3.4 mV (VSS) against 6.3 and 6.4 mV, so it spreads the current
  wider, and its worst places were clock buffers beside the partitions
  instead.

Fix
---

``make ir-drop`` now solves in openroad, on the level's routed DEF
(``build/LEVEL/final/LEVEL.def``) with the LEFs of the synthesis, as
sign-off does. The router's database can't be read there, so the DEF is the
input. ``scripts/ir_drop.tcl`` sets the sheet and via resistances itself
(the platform's wire values at minimum width, M8 and M9 at M7's value, V9
at V8's) and calls no ``set_layer_rc``, adds each macro estimate to the
macro's own figure, feeds the partition over its supply pins (and stops if
they lie on more than one layer, since sign-off feeds the highest alone),
and prints each worst drop in mV as a share of 0.63 V and of 0.7 V. The
bump source files and ``flow/cpr_top/layer_rc.tcl`` are unchanged. A missing
bump DEF now stops ``scripts/bump_sources.py`` with a FAIL line instead of
a traceback.

With ``IR_SCALE=1.0`` the figures compare directly with sign-off's report:

.. code-block:: text

   make ir-drop LEVEL=cpr_part IR_SCALE=1.0
   make ir-drop LEVEL=cpr_top IR_SCALE=1.0 IR_ALIGNMENTS=25

A top solve takes about 90 s a rail and alignment in openroad, so the top
now takes 4 to 5 minutes with both alignments (14 s before). The partition
takes 50 s.

Results
-------

.. list-table:: Worst drop at 1.0 times the virus power, in mV, release build ``68a6ac9``
   :header-rows: 1

   * - Level and rail
     - Alignment
     - Script before
     - Script after
     - Sign-off
     - After against sign-off
   * - partition VDD
     - pins
     - 2.008
     - 1.570
     - 1.57
     - 0.0%
   * - partition VSS
     - pins
     - 2.339
     - 2.132
     - 2.13
     - +0.1%
   * - top VDD
     - 25 um
     - 3.997
     - 6.301
     - 6.29
     - +0.2%
   * - top VSS
     - 25 um
     - 4.615
     - 6.408
     - 6.40
     - +0.1%
   * - top VDD
     - 0 um
     - 4.175
     - 7.749
     - not run
     -
   * - top VSS
     - 0 um
     - 4.206
     - 7.420
     - not run
     -

The hot spots now agree too: ``macro_clock_buffer_2`` at (85.81, 14.85) um in
the partition and the node of ``u_part2`` at (277.88, 56.52) um at the top,
then ``u_part0``.

.. list-table:: Worst drop at 1.25 times the virus power, in mV (share of 0.63 V), macros at their estimates
   :header-rows: 1

   * - Level and rail
     - 0 um, before
     - 0 um, after
     - 25 um, before
     - 25 um, after
     - Limit
   * - partition VDD (fed at its pins)
     - 2.510 (0.40%)
     - 1.962 (0.31%)
     - 2.510 (0.40%)
     - 1.962 (0.31%)
     - 0.5%
   * - partition VSS (fed at its pins)
     - 2.924 (0.46%)
     - 2.665 (0.42%)
     - 2.924 (0.46%)
     - 2.665 (0.42%)
     - 0.5%
   * - top VDD
     - 5.218 (0.83%)
     - 9.687 (1.54%)
     - 4.996 (0.79%)
     - 7.877 (1.25%)
     - 2.5%
   * - top VSS
     - 5.257 (0.83%)
     - 9.275 (1.47%)
     - 5.768 (0.92%)
     - 8.010 (1.27%)
     - 2.5%
   * - both levels VDD, worse alignment
     - 7.728 (1.23%)
     - 11.649 (1.85%)
     -
     -
     - 3.0%
   * - both levels VSS, worse alignment
     - 8.692 (1.38%)
     - 11.940 (1.90%)
     -
     -
     - 3.0%

.. code-block:: text

   both levels VDD: partition 1.962 mV + top 9.687 mV = 11.649 mV, 1.849% of 0.63 V, limit 3.00% PASS
   both levels VSS: partition 2.665 mV + top 9.275 mV = 11.940 mV, 1.895% of 0.63 V, limit 3.00% PASS
   PASS IR drop of cpr_top

Both levels still pass, with less margin than the script showed before. The
0 um alignment is now the worse one at the top, by 23% on VDD, and the
sign-off configuration names the 25 um alignment.

Bad inputs
----------

Each of these runs stopped with a FAIL line and a non-zero exit:

.. code-block:: text

   no power table (IR_SIGNOFF_DIR pointed at an empty folder):
   FAIL no sign-off power table build/bad/no_signoff_run/power/instances.tsv (IR_POWER_ESTIMATE=1 lets the top take a stand-in density)

   no source file (the script run by hand with an empty source folder):
   FAIL no source file build/bad/no_source/sources/VDD_25.vsrc

   no bump DEF (BUMP_DEF naming a missing file):
   FAIL no DEF build/bad/missing_floorplan.def

   source points on no strap (BUMP_DEF with every M9 strap moved 3 um east):
   FAIL 336 points of build/bad/stray/sources/VDD_25.vsrc lie on no M9 strap of VDD in build/cpr_top/final/cpr_top.def, such as (17.227, 18.000), (17.227, 20.000), (17.227, 22.000)

   partition pins on two layers (a copy of the DEF with one VDD pin added on M5):
   FAIL the pins of VDD lie on M6 and M5, and a block is fed on its highest pin layer alone

Unchecked
---------

No sign-off run exists for the 0 um alignment, so those figures rest on the
match at 25 um. The bump points still go in as a source file of 2 um
squares where sign-off takes pin boxes on M9. In OpenROAD the two gave
6.297 and 6.285 mV on VDD (0.2%), and VSS was not compared that way. The
per-instance power is still sign-off's, at the typical corner, with the
memories' share an estimate.

Agreement with sign-off is not accuracy. The two solvers differ by a third
on the same layout, and we did not settle which is closer to the silicon.
OpenROAD's model puts a partition's whole current into the middle of its
M6 pins, and the partition's own drop, solved with those pins ideal, is then
added, so the top's figure is likely pessimistic. The M8 and M9 sheet
resistance is sign-off's 0.401 ohm a square, 11 to 16% above what the
extraction rules give.
