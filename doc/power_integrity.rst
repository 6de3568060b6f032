Moonwort-CPR power-virus IR record
==================================

This record gives the static IR drop of the block under its power virus,
the workload that draws the most current that the function allows. It is
written for chip integration, which places the block on the chip's bump
array and runs the chip's own IR analysis. Every figure names the run that
made it. Figures that include the SRAMs' share of the power are estimates,
because the kit's memories have no power model of their own.

Workload
--------

The power virus is the testbench run ``+test=virus``, on the routed netlists
of both levels. It keeps every part of the data path and the tracking loop
busy at once:

- full-scale random 16QAM on all four carriers in every cycle, so every
  multiplier, squarer and window sum toggles at its widest;
- a frequency-offset ramp at the tracker's limit of 7 units a block, of
  opposite sign on neighbouring carriers, so that the centre of every
  carrier's search moves at every update and the derotated taps change with
  it;
- a coefficient reload at every update, with all 64 channel plans filled
  with random full-scale sets beforehand, the register port switching the
  active plan every 192 cycles and rewriting idle plans in between.

The run delivers 8.00 symbols per cycle with a latency of 24 cycles, as
every functional run does. Sign-off reads the switching activity over the
sustained stretch of the run, after the stores have been preloaded through
the register port: from 31,321.3 to 33,823.9 ns, 2,816 cycles of ``clk``.
Power is computed at the typical corner (0.7 V), and each rail's current
follows from it.

Power
-----

.. list-table:: Power at the virus workload, sign-off's power check
   :header-rows: 1

   * - Level
     - Total
     - Of which memories (estimates)
     - Of which partitions
     - Run
   * - ``cpr_part``
     - 24.9 mW
     - 5.0 mW
     - n/a
     - release build of ``c6d018e``
   * - ``cpr_top``
     - 113.9 mW
     - 2.0 mW of its own
     - 99.6 mW
     - release build of ``c6d018e``

The memories' power is the specification's estimate at full activity:
1.4 mW for the 64x64 register file and 0.9 mW for each 32x46 in a
partition, 0.8 mW for the 256x32 pilot store and 1.2 mW for the 128x64
coefficient store in the top. The kit's memory views carry placeholder
power of their own, so sign-off and our script read copies of them with
that power removed (``make macro-views``), and each macro's power is its
estimate alone. Of the 24.9 mW of a partition, 20 percent is therefore an
estimate.

Supply and bumps
----------------

Supply enters from one bump array on a 50 um pitch over the block, with VDD
and VSS alternating as a checkerboard, so that each rail's bumps stand
100 um apart along a row. In the analysis each bump is a set of source
points on its net's M9 straps under a 16 um pad. The block's place on the
chip's array is not known, so the array is solved at two alignments, with
offsets of 0 and 25 um in each direction, and the worse one counts. A bump
centred on the die's edge feeds the straps under its half of the pad.

The drops of the two levels add. The partition's share runs from its M6
supply pins to its cells, with the pins held ideal, and the top's from the
bumps to those pins, with each partition's current drawn at one node joined
to the middle of each of its M6 pins. The limit of 3% per rail at 1.25
times the virus power is 2.4% at the virus power, because static drop
scales with current. It is shared out as 0.4% to the partition and 2.0% to
the top, at the virus power, and all percentages here are of the slow
corner's 0.63 V unless they say otherwise.

Two runs give the figures. Sign-off's ``ir`` check solves each level at
the virus power, at one bump alignment for the top. Our own script,
``make ir-drop``, solves with the same solver, resistances, instance
powers and bump sources at 1.25 times that power, at both alignments, and
adds the partition's worst drop to the top's. At 1.0 times it reads
sign-off's worst drop to within 0.2% on both rails at both levels (run
record *IR script against sign-off*).

Results
-------

Drops are in mV at each level's worst place, with the share of 0.63 V in
parentheses. *Before* is the layout of the release build of ``68a6ac9``,
*after* that of the release build of ``c6d018e``, which carries the fixes
below. All figures are from ``make ir-drop`` on those layouts (run record
*IR script against sign-off* for the first), and sign-off's own figures
follow the table.

.. list-table:: Worst drop at the virus power
   :header-rows: 1

   * - Level and rail
     - Alignment
     - Before
     - After
     - Limit
   * - partition VDD
     - its pins
     - 1.57 (0.25%)
     - 1.14 (0.18%)
     - 0.4%
   * - partition VSS
     - its pins
     - 2.13 (0.34%)
     - 1.05 (0.17%)
     - 0.4%
   * - top VDD
     - 0 um
     - 7.75 (1.23%)
     - 6.59 (1.05%)
     - 2.0%
   * - top VSS
     - 0 um
     - 7.42 (1.18%)
     - 5.70 (0.90%)
     - 2.0%
   * - top VDD
     - 25 um
     - 6.30 (1.00%)
     - 4.96 (0.79%)
     - 2.0%
   * - top VSS
     - 25 um
     - 6.41 (1.02%)
     - 5.14 (0.82%)
     - 2.0%

.. list-table:: Worst drop at 1.25 times the virus power
   :header-rows: 1

   * - Level and rail
     - Before
     - After
     - Limit
   * - partition VDD
     - 1.96 (0.31%)
     - 1.43 (0.23%)
     - 0.5%
   * - partition VSS
     - 2.67 (0.42%)
     - 1.31 (0.21%)
     - 0.5%
   * - top VDD, worse alignment (0 um)
     - 9.69 (1.54%)
     - 8.23 (1.31%)
     - 2.5%
   * - top VSS, worse alignment (0 um)
     - 9.28 (1.47%)
     - 7.12 (1.13%)
     - 2.5%
   * - both levels, VDD
     - 11.65 (1.85%)
     - 9.66 (1.53%)
     - 3.0%
   * - both levels, VSS
     - 11.94 (1.90%)
     - 8.43 (1.34%)
     - 3.0%

Both levels meet the specification's 3% per rail at 1.25 times the virus
power with about half of it to spare, an estimate for the memories' share.

Sign-off's ``ir`` check solves the top at the 0 um alignment, the worse
one, and each partition at its pins, at the virus power:

.. code-block:: text

   cpr_top   drop/VDD 0.941 % (at most 2), 6.59 mV at u_part1 (175.068, 56.517)
   cpr_top   drop/VSS 0.81386 % (at most 2), 5.7 mV at u_part1 (175.068, 56.133)
   cpr_part  drop/VDD 0.16314 % (at most 0.4), 1.14 mV at clkbuf_leaf_2_clk (24.246, 24.03)
   cpr_part  drop/VSS 0.14943 % (at most 0.4), 1.05 mV at clkbuf_leaf_95_clk (78.3, 14.58)

These are shares of 0.7 V, and they equal the script's figures at 1.0
times to the last digit that sign-off prints.

Hot spots and their fixes
-------------------------

The places below are those of the worst drop before and after, at the
virus power. The cause and the fix of each are in the run record *IR hot
spots*.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Level and rail
     - Before
     - After
     - Fix
   * - partition VDD
     - ``macro_clock_buffer_2`` at (85.8, 14.9) um, beside register file 1
     - ``clkbuf_leaf_2_clk`` at (24.2, 24.0) um
     - clock buffers moved into slots midway between two ground straps,
       away from other clock cells and from the register files' supply
       entry
   * - partition VSS
     - ``macro_clock_buffer_2`` at (85.8, 14.6) um
     - ``clkbuf_leaf_95_clk`` at (78.3, 14.6) um
     - the same, and three more M5 strap pairs in the 8 um next to the row
       ends, where the register files' pins face the logic
   * - top, both rails, 0 um
     - ``u_part2`` at (277.9, 56.5) um
     - ``u_part1`` at (175.1, 56.5) um
     - an M7 strap pair over the middle of ``u_part0`` and ``u_part2``,
       whose middles lay 4.4 to 6.4 um from the nearest M7 strap of each net
   * - top, both rails, 25 um
     - ``u_part2`` at (277.9, 56.5) um
     - a buffer of the band's south edge beside ``u_part3`` at (331.3,
       104.2) um
     - the same

The macros' clock buffers still give their macros the registers' clock,
17 to 21 ps after the registers' mean at SS, as before. Timing was kept:
the partition's setup at SS went from +19.7 to +24.1 ps and its hold at
FF from +7.5 to +8.3 ps, and the top's setup at SS stayed at +36.1 ps
(+36.2 before) while its hold at FF went from +9.0 to +11.1 ps. SLVT fell
from 23.4% to 11.1% of the top's cells and stayed at 14.3% in the
partition. These figures are from sign-off's timing in the release build
of ``c6d018e`` and of ``68a6ac9``.

After the fixes the top's worst place at 0 um is the node of ``u_part1``,
whose VDD strap lies 1.8 um from its middle and was left alone.

What is not solved
------------------

The drop is static. No dynamic or vectorless analysis was run, so local
droop from the clock edges and the decoupling that would meet it are not
covered.

Only the two alignments of the bump array that the plan names were solved,
and only one phase of the checkerboard, the one with a VDD bump at the
array's origin (the die's lower left corner at 0 um, 25 um in from it at
25 um). The other phase swaps the rails' bumps and was not solved.

A partition's current is drawn at one node in the top's solve and over its
cells in its own, and the two drops are added. This counts the run along
the partition's M6 pins in both, so the sum is pessimistic.

The memories' power is an estimate at full activity, not a model. The
kit's memories have no layout, so the solvers take them as their LEF supply
pins, and their current enters the grid there.

Current density on the grid was written out by the solver but not judged.
