Top clock distribution to the partitions
========================================

Until commit ``df2ee6a`` the tree builder took the four partition clock pins
as sinks with the insertion delay of their view, and
``flow/cpr_top/partition_clock.tcl`` put delay buffers at the pin of a
partition that came out early. The partitions' registers then landed from
-28 to +35 ps of the mean of the top's own registers, differently in every
build, and the paths that cross the die to them followed. On the release
layout of ``68a6ac9``, timed flat:

.. code-block:: text

   clk      u_part0 registers against the top's: mean -1.7 ps
   clk      u_part1 registers against the top's: mean -7.1 ps
   clk      u_part2 registers against the top's: mean +24.8 ps
   clk      u_part3 registers against the top's: mean -16.5 ps

H-tree
------

The partitions now have a clock distribution of their own, described in the
specification under *Timing*, *Clock distribution*: an H-tree of matched
buffers and wires from a root at the top of the middle channel to a leaf
over each clock pin, built before the tree builder runs, so that the builder
balances only the top's own registers. Delay chains chosen after the tree is
built bring the partitions to the mean of the top's registers.

Three things came out of the first builds. With the trunks unbuffered over
100 um, wire delay did not scale with the cells between corners and SS and
FF came apart by 11 ps, so repeaters stand at the quarter points. With one
branch buffer for each pair, the router shared one leaf's wire with the
other's and added 38 um to one of them, so each partition has a branch
buffer of its own. Left to choose, the router put the two halves on
different layers, and equal lengths came out 13 ps apart, so clock nets
that drive no register route on M6 and M7 (``MIN_CLK_ROUTING_LAYER``). That
also took some 35 ps off the register tree's trunks, and the H-tree, which
had been the faster, became the slower: the register tree therefore gets a
chain of its own ahead of its root.

Two builds
----------

Build A2 is the committed settings. Build B differs only in the placement
density of the top's own cells (``PLACE_DENSITY`` 0.56 for 0.55), which moves
every register of the top. Both were routed and timed flat. Lines from the
clock report of the routed top (``build/cpr_top/final/clock_SS.txt``):

.. code-block:: text

   A2 SS: Insertion delay (ps): min 265.3, mean 291.3, max 312.6; skew 47.3
   A2 FF: Insertion delay (ps): min 160.5, mean 174.1, max 193.2; skew 32.7
   B  SS: Insertion delay (ps): min 290.9, mean 314.9, max 339.7; skew 48.8
   B  FF: Insertion delay (ps): min 165.5, mean 186.5, max 203.3; skew 37.8

   A2: Partition clock delay: register tree 3 x BUFx4_ASAP7_75t_SL, partition clock 1 x BUFx6f_ASAP7_75t_SL
   B:  Partition clock delay: register tree 3 x BUFx4_ASAP7_75t_L,  partition clock 1 x BUFx2_ASAP7_75t_L

.. list-table:: Partitions' registers against the top's mean, in ps, u_part0 / 1 / 2 / 3
   :header-rows: 1

   * - Reading
     - A2, SS
     - A2, FF
     - B, SS
     - B, FF
   * - flat timing
     - +1.6 / +0.2 / -0.4 / -1.6
     - +6.5 / +5.6 / +5.1 / +4.2
     - +2.4 / +1.1 / +0.3 / -1.4
     - +3.0 / +2.1 / +1.3 / +0.1
   * - clock report, from the views
     - +10.1 / +8.7 / +8.2 / +6.9
     - +10.7 / +9.8 / +9.3 / +8.4
     - +10.9 / +9.6 / +8.8 / +7.1
     - +7.2 / +6.3 / +5.5 / +4.3

The register tree's own mean moved by 23.6 ps between the two builds, and
the partitions followed it within 1 ps at SS and 4 ps at FF. Flat timing,
which reads the partition's own netlist and parasitics, puts every
partition within 6.5 ps of the top's mean in both builds, inside the 10 ps
that the specification allows. The clock report reads the partition through
its view and puts it 8 ps (SS) and 4 ps (FF) later, a bias that the release
layout shows too. Its figures for ``u_part0`` pass 10 ps, so the spread is
judged by flat timing, and the delay chains aim 4 ps early to allow for the
bias. A third build with A2's settings gave the same netlist and SPEF.

Scan ports
----------

With the partitions on the mean, flat timing lists the paths outside the
partitions (``setup_out``, ``hold_out`` in its summary). In both builds the
tightest were the functional mode's scan port paths, and they moved with the
build:

.. code-block:: text

   A2  func SS: Tightest setup path outside the partitions: -1.0 ps, u_part0 to scan_out[0]
   B   func SS: Tightest setup path outside the partitions: +4.4 ps, u_part0 to scan_out[6]

These ports have half a period outside the block, and the path from the
western partitions to the east edge takes some 275 ps of wire and buffers.
The port budgets count from a reference register near the mean arrival,
which flat timing picks among all 17,400 registers, partitions' included, so
a few ps of clock placement move them. Earlier builds had read them from
+14 to -18 ps.

We took the cause to be the mode, not the path. In functional mode
``scan_en`` holds every scan flop on its functional input, so no register
takes ``scan_in``, and the tester reads ``scan_out`` in shift mode alone.
The functional mode therefore times their setup no longer
(``set_false_path -setup`` from ``scan_in`` and to ``scan_out``), and keeps
their hold. Shift mode times them at its own budget, as before. The
testbench now drives ``scan_in`` at random in every functional run, which on
the netlists shows that no register takes it. Sign-off's crossing check
takes an input without a setup check as asynchronous, and its first whole
run on this layout failed on the 32 partition chains' inputs
(``scan_in[31] (asynchronous) to u_part3.scan_in[7]``). They are now a
``static`` crossing in functional mode, with that reason
(``signoff/cpr_top.toml``, commit ``c6d018e``), which the check lists as
not verified. A scan pipeline register at
the east edge, the other choice, would have changed the frozen RTL, added a
flop to each of the 36 chains, and still left a path across the die in one
period of ``clk``.

Flat timing of A2 with the exception (commit ``dcc7cd7``, same layout):

.. code-block:: text

   mode   corner setup_wns hold_wns hold_in hold_across setup_out hold_out copy_min copy_max skew
   func   SS          11.8     17.7    26.8        41.6      11.8     17.7     -1.6      1.6 47.3
   func   FF         162.2      9.0     9.0        21.7     162.2      9.3      4.2      6.5 32.7
   shift  SS         508.8     17.7    26.8        41.6     508.8     17.7     -1.6      1.6 47.3
   shift  FF         634.4      9.0     9.0        21.7     634.4      9.3      4.2      6.5 32.7

   Tightest setup path outside the partitions: 11.8 ps, u_estimator.u_test.product_re[3][0] to u_estimator.u_test.carrier_mag[1][7] (top)
   Scan ports: hold scan_in to the partitions 17.7, partitions to scan_out 127.9

The top's tightest path is now the pilot estimator's magnitude test, a path
that lies wholly in the top.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release layout (``68a6ac9``)
     - A2
     - B
   * - partitions against the top's mean, flat, SS
     - -16.5 to +24.8
     - -1.6 to +1.6
     - -1.4 to +2.4
   * - same, FF
     - -9.3 to +8.7
     - +4.2 to +6.5
     - +0.1 to +3.0
   * - top's skew, SS / FF (clock report)
     - 42.0 / 34.3
     - 47.3 / 32.7
     - 48.8 / 37.8
   * - flat setup, func SS
     - +14.4 (inside the partitions)
     - -1.0 without the exception, +11.8 with it
     - +4.4 without the exception
   * - worst setup outside the partitions, func SS
     - +30.1 (estimator)
     - +11.8 (estimator, with the exception)
     - +4.4 (scan port)
   * - flat hold, func FF
     - +9.0
     - +9.0
     - +5.3 (``eq_pilot`` input)
   * - top's cells, routed
     - 22,788
     - 21,549
     - 22,924
   * - SLVT share, top / whole design
     - 23.42% / 15.75%
     - 15.28% / 14.44%
     - 11.74% / 13.88%
   * - router violations
     - 0
     - 0
     - 0

The estimator's path lost 18 ps against the release layout, where it was
+30.1 ps, and the top's skew grew by 5 ps. Both follow from the register
tree, which now routes its trunks on M6 and M7 and takes three buffers at
its root. Build B was not signed off and has no exception run. The figures
above rest on the release partition, before its grid and clock buffer
changes (run record *IR hot spots*).

With the new partition
----------------------

The partition's new grid moved its own tree from 164 to 156 ps (the view's
midpoint from 151 to 144 ps at SS), and the top was built again on it, with
the M7 strap pairs of the hot-spot fix (commit ``ba61f96``). Three things
showed there.

- Sign-off's timer found no parasitics on the four branch nets of the
  H-tree, which had the names of the buffers that drive them. A netlist
  cannot hold a net and a cell of one name, so the nets were renamed
  (``d224d5c``).
- The top's SLVT share rose to 28.6%, over the limit of 25%. The flow's own
  mode still timed the scan ports at the functional period. Its worst
  slack was -77 ps after the tree and -27 ps at global route, on
  ``scan_out[5]``, ``[1]`` and ``[0]``, and repair spent SLVT across the
  top without closing them. The
  flow's mode now leaves out their setup as the functional mode does
  (``3cb1cca``): SLVT 11.2%, sign-off setup +27.8 ps and hold +9.6 ps.
- Sign-off read hold at FF at +7.0 and then +9.6 ps, on scan hops between
  registers of the channels and of the south strip, where the flow's
  estimate had put them at its margin of 10 ps. Hold is now repaired to
  13 ps (``58b2f91``).

.. list-table:: The top on the new partition, sign-off timing and ``make vt-share``
   :header-rows: 1

   * - Build
     - Setup, SS
     - Hold, FF
     - SLVT of the top
     - Partitions against the top's mean, flat, SS / FF
   * - ``ba61f96``
     - +42.3
     - +7.0
     - 28.6%
     - +5.3 to +9.1 / +5.3 to +8.6
   * - ``3cb1cca``
     - +27.8
     - +9.6
     - 11.2%
     - -7.4 to -4.2 / +2.1 to +4.3
   * - ``58b2f91``
     - +36.1
     - +11.1
     - 11.1%
     - -5.1 to +0.7 / +3.2 to +7.4
   * - release layout (``68a6ac9``)
     - +36.2
     - +9.0
     - 23.4%
     - -16.5 to +24.8 / -9.3 to +8.7

The build of ``58b2f91`` has a top skew of 45.9 ps at SS and 34.2 ps at FF
(42.0 and 34.3 ps on the release layout) and 23,139 routed cells in the top
(22,788). A trial with the setup margin of repair at 40 ps instead gave
26.0% SLVT and was dropped. Flat timing of ``58b2f91``:

.. code-block:: text

   mode   corner setup_wns hold_wns hold_in hold_across setup_out hold_out copy_min copy_max skew
   func   SS          19.3     22.3    27.2        69.4      28.9     22.3     -5.1      0.7 45.9
   func   FF         159.6      8.6     9.2        29.4     159.6      8.6      3.2      7.4 34.2
   shift  SS         472.9     22.3    27.2        69.4     472.9     22.3     -5.1      0.7 45.9
   shift  FF         629.2      8.6     9.2        29.4     629.2      8.6      3.2      7.4 34.2

The worst flat setup, +19.3 ps, lies inside the partitions, and the worst
outside them is the estimator at +28.9 ps. Every partition is within 7.4 ps
of the top's mean at both corners. Flat hold at FF is +8.6 ps, against
+9.0 ps on the release layout, on a top path. The same layout is the one
that the release build of ``e404e0e`` rebuilt.
