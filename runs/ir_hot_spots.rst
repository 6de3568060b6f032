IR hot spots
============

The release build signed off both levels with the static drop well inside
the specification's shares (0.4% in the partition, 2.0% in the top, both at
the virus power), but each level's worst drop sat in one small place rather
than across the grid. This run clears those places with the three means
that the specification names: spread clock buffers, local straps and more
vias, and keeps the timing of the partition.

Hot spots in the release build
------------------------------

Sign-off's voltage maps (``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv``
of each level's run) list every cell's supply pin. Binned at one row, the
partition's map is flat at 0.1 to 0.5 mV with a few points standing out,
all of them clock buffers:

.. code-block:: text

   drop/VDD: 0.22429 % (at most 0.4), 1.57 mV at macro_clock_buffer_2 (85.806, 14.85)
   drop/VSS: 0.30457 % (at most 0.4), 2.13 mV at macro_clock_buffer_2 (85.806, 14.58)

The next ones were the four other macro clock buffers (1.3 to 1.5 mV), the
cells at the row ends beside the east register files (1.4 mV) and pairs of
tree buffers on the same rails (1.1 mV).

In the top the partitions stand out, ``u_part2`` and ``u_part0`` twice as
far as ``u_part1`` and ``u_part3``:

.. code-block:: text

   drop/VDD 0.89843 % (at most 2), 6.29 mV at u_part2 (277.884, 56.517)
   drop/VSS 0.91471 % (at most 2), 6.4 mV at u_part2 (277.884, 56.133)

Causes
------

Partition. Every cell reaches the M5 straps through one via stack a strap
crossing, from its 18 nm M1 and M2 rails up through V2, V3 and V4, some
46 ohm with the kit's resistances. A BUFx12f clock buffer draws about 50 uA
on average, so one stack that carries a whole buffer drops over 2 mV, and the
rail between two straps adds about 40 ohm for 1.35 um. The macro clock
buffer, a copy of the leaf next to the macro, was placed halfway between
that leaf and the macro's clock pins. On the east stack that put it at the
row end, which runs 1.9 um past the last strap (85.08 um) to 86.94 um, so
the buffer and the hold buffers of the register file's inputs hung on one
via stack. Tree buffers that CTS placed next to each other share a stack
in the same way.

Top. The solver feeds each partition's current into the middle of each of
its M6 supply pins, and from there it runs along the pin to the nearest M7
strap. The die-wide M7 straps are 10.8 um apart and the partitions 102.8 um,
so each partition meets them at another phase: the middle of ``u_part1`` and
``u_part3`` lies within 0.4 to 1.8 um of a strap of each net, that of
``u_part0`` and ``u_part2`` 4.4 to 6.4 um away. With about 0.4 mA a pin, the
M6 run alone (6 ohm for 5 um of a 0.288 um strap) gave some 2.5 mV of the
6.4 mV at ``u_part2``. M7 carries almost no signal over the partitions
(480 um of the top's 17.5 mm, all over ``u_part2``).

Fixes
-----

Clock buffers (``flow/common/clock_tree_finish.tcl``). Once the tree is
built, the ground straps on the lowest strap layer and the rows give a list
of slots, each midway between two straps on a row that runs past both. A
macro's clock buffer goes into the narrowest free slot within 15 um of the
old midpoint that has no other clock cell on the same rails between the same
straps, at a free place in the row, so that the legalizer leaves it there.
It is still a copy of the leaf, fed from the leaf's input. A tree buffer
that shares its rails with another clock cell moves to such a slot within
4 um (12 of 176 tree buffers in the partition, 116 of 307 in the top).

Partition straps (``flow/cpr_part/pdn.tcl``). Three more M5 straps of each
net, midway between the others, stand in the 8 um next to the row ends on
each side, the columns that face the register files' pins. The last pair on
the east side now stands 0.3 um inside the row ends. The M6 pins are
unchanged, so the partition's LEF keeps its supply pins.

Top straps (``flow/cpr_top/pdn.tcl``). A pair of M7 straps stands over the
middle of each partition that has no die-wide pair within 2.7 um of it,
that is over ``u_part0`` and ``u_part2``. The pairs run the height of the
die like the others, 2 pairs against 42.

A first version gave every partition its own M7 straps every 5.4 um, with
the die-wide straps cut at the partitions. It missed top setup at SS by
13 ps (``scan_in[0]`` to ``u_part0``) and was dropped.

Results
-------

Drop at the virus power in sign-off, with the hot spot that it names. The
release build is commit ``68a6ac9``. The partition's figures are from its
whole run, the top's from a run of its timing, power, IR and grid checks.

.. list-table::
   :header-rows: 1

   * - Level and rail
     - Release build
     - After
   * - partition VDD (limit 0.4%)
     - 1.57 mV (0.224%), ``macro_clock_buffer_2`` at (85.8, 14.9) um
     - 1.14 mV (0.163%), ``clkbuf_leaf_2_clk`` at (24.2, 24.0) um
   * - partition VSS (limit 0.4%)
     - 2.13 mV (0.305%), ``macro_clock_buffer_2`` at (85.8, 14.6) um
     - 1.05 mV (0.149%), ``clkbuf_leaf_95_clk`` at (78.3, 14.6) um
   * - top VDD (limit 2.0%)
     - 6.29 mV (0.898%), ``u_part2`` at (277.9, 56.5) um
     - 4.79 mV (0.685%), ``u_part1`` at (175.1, 56.5) um
   * - top VSS (limit 2.0%)
     - 6.40 mV (0.915%), ``u_part2`` at (277.9, 56.1) um
     - 4.31 mV (0.615%), ``clkbuf_6_1__f_clk`` at (224.5, 104.2) um

In the partition the five macro clock buffers now read 0.80 to 1.01 mV on
VSS, against 1.30 to 2.13 mV, and the worst places are single tree buffers
at about 1.1 mV spread over the block, with no place standing out.

In the top the partitions' own figures are now:

.. list-table::
   :header-rows: 1

   * - Instance
     - VDD before
     - VDD after
     - VSS before
     - VSS after
   * - ``u_part0``
     - 5.83 mV
     - 3.10 mV
     - 5.94 mV
     - 2.77 mV
   * - ``u_part1``
     - 4.82 mV
     - 4.80 mV
     - 3.89 mV
     - 3.87 mV
   * - ``u_part2``
     - 6.29 mV
     - 3.32 mV
     - 6.40 mV
     - 3.12 mV
   * - ``u_part3``
     - 4.27 mV
     - 4.25 mV
     - 3.41 mV
     - 3.38 mV

The top's worst VDD place is now ``u_part1``, whose VSS strap lies 0.8 um
from its middle but whose VDD strap lies 1.8 um away, inside the 2.7 um that
the rule leaves alone. The worst VSS place is the band's south edge above
the channel between ``u_part1`` and ``u_part2`` (a tree buffer at 4.31 mV,
the band's cells at 4.2 mV in the release build), which this run did not
treat.

Timing and SLVT
---------------

Setup at SS and hold at FF from sign-off (functional mode, the worst of
each), SLVT from ``make vt-share``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release build
     - After
   * - partition setup, SS
     - +19.7 ps
     - +24.1 ps
   * - partition hold, FF
     - +7.5 ps
     - +8.3 ps
   * - partition SLVT
     - 14.3%
     - 14.3%
   * - top setup, SS
     - +36.2 ps
     - +14.4 ps
   * - top hold, FF
     - +9.0 ps
     - +2.0 ps
   * - top SLVT
     - 23.4%
     - 18.5%

The macro clock buffers keep their role. At SS their pins see the clock
17.0 to 20.5 ps after the registers' mean (18.1 to 20.3 ps before), and at
FF 8.2 to 11.4 ps (9.6 to 12.1 ps). With the same grid, the buffers' slots
move their macros' arrival by at most 1.3 ps from the old midpoints.

The partition's placement does not change, but its clock tree does: any
change of the grid leads the tree builder to other buffers (123 BUFx12f,
20 BUFx8 and 4 BUFx4 here, 138 BUFx12f and 10 BUFx8 before), and timing
then moves by several picoseconds either way. With two more straps on the
east side instead of three, sign-off read setup at +15.0 ps, 4.7 ps short
of the release build, and the third pair gave the +24.1 ps above. The
tree's insertion delay fell from 165.3 to 156.2 ps and its skew rose from
8.0 to 13.3 ps, within the limits.

What was run
------------

All in a clone of commit ``6c7c8dd`` with the changes above, at four
threads, one sign-off run at a time except where two ran at two each:

- ``make macro-views``, ``make final LEVEL=cpr_part`` and ``make final
  LEVEL=cpr_top``, both routed with no router violation.
- ``signoff run signoff/cpr_part.toml``, whole: ``SIGNOFF PASS cpr_part: 29
  passed``, DRC with no violation beyond the stock rules, the record check
  within 2%.
- ``signoff run signoff/cpr_top.toml --only timing,power,ir,grid``: all 11
  checks pass (``SIGNOFF PARTIAL``).
- Earlier versions: partition power and IR of three other grids, with
  timing for one of them, and the top's timing and grid with the first top
  grid (setup at SS -13.0 ps, FAIL).

The top's whole run (DRC, LVS, bench, levels and the rest) was not run, nor
``make ir-drop`` at 1.25 times the power, nor flat timing, nor the scan
shift simulation on the new netlists.

Open points
-----------

The top's timing in this record is that of the top's scripts before its
new clock distribution. Once that landed, the top was built again on this
partition: sign-off setup at SS +36.1 ps and hold at FF +11.1 ps, SLVT
11.1% of the top's cells (run record *Top clock distribution to the
partitions*, commit ``58b2f91``).

A partition's drop in the top is only what the solver makes of its current
fed into the middle of each M6 pin. The extra M7 pairs shorten that run,
which is real, but the gain in the figure is larger than in the silicon,
where the current enters along the whole pin. The partition's own run
covers the drop inside it.

At the 0 um alignment, which is the worse one and the one that sign-off now
solves, the top's worst place after the fix is ``u_part1``, whose VDD
strap lies 1.8 um from its middle, inside the 2.7 um that the rule leaves
alone (6.59 mV VDD, 5.70 mV VSS at the virus power by ``make ir-drop``).

The new via stacks raise the markers of the stock via rules that sign-off
does not judge in the partition (V4.M5.AUX.2 from 8,911 to 10,355,
V2.M3.AUX.2 from 4,168 to 4,890).

The timing of both levels moves by several picoseconds with any change to
the grid, through the tree builder, so the margins above are those of this
build and no more.
