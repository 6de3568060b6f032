Top scan, clock tree and routing
================================

``make final LEVEL=cpr_top`` on the routed partition's abstract (LEF and one
Liberty view a corner, each written in a session of its own), eight to ten
threads. The top took about four minutes from placement to GDS once it
routed. Four runs decided the layout.

Scan chains
-----------

The stitching script now takes its chains' ports and clocks from the level's
settings. The top gets chains 32 to 34 on ``clk`` (1,003, 1,002 and 1,002
flops) and chain 35 on ``rp_clk`` (79 flops). Each clock's chains share the
core in columns, and each column is walked in 14 strips, because the top's
flops spread over the whole width. The two falling-edge flops of the
acknowledge synchronizer stand right after chain 35's first flop, so a
rising-edge flop sits at both scan ports. The partition's chains came out
flop for flop as before (its placed netlist and listing compared equal in a
fresh clone).

Clock tree
----------

The first tree hung the partitions like the memories, after the tree was
built. We kept them on the tree instead, as sinks with the insertion delay of
their views (164 ps at SS, 99 ps at FF), and hung only the two memories on
the register tree. The builder then joins each partition's clock pin about
180 ps after the root. Its balance varied by some 30 ps from one build to
the next (the partitions' registers from -28 to +13 ps of the top's mean),
and the scan port paths to the western partitions followed it, from +14 to
-18 ps. ``flow/cpr_top/partition_clock.tcl`` now puts a delay buffer (some
33 ps at SS) at the clock pin of a partition that comes out more than half
of that early, after the tree is built and before timing repair. On the
routed top of commit ``e7a991f`` (``build/cpr_top/final/clock_SS.txt``,
extracted wires):

.. code-block:: text

   Clock clk from port clk
   Insertion delay (ps): min 295.2, mean 312.7, max 337.1; skew 42.0
   Port registers: 3007, at most 24.5 ps from the mean
     u_part3/clk  cpr_part  pin 151.8, own tree 164.1, registers 315.9, +3.2 from the clk mean
     u_part0/clk  cpr_part  pin 162.6, own tree 164.1, registers 326.7, +14.0 from the clk mean
     u_part1/clk  cpr_part  pin 157.2, own tree 164.1, registers 321.3, +8.6 from the clk mean
     u_part2/clk  cpr_part  pin 183.5, own tree 164.1, registers 347.6, +34.9 from the clk mean
   Clock rp_clk from port rp_clk
   Insertion delay (ps): min 65.2, mean 69.4, max 69.9; skew 4.7

At FF the partitions' registers lie between +1.7 and +17.3 ps of the top's
mean (184.8 ps). The skew of 42 ps is that of all the top's registers, the
gated branches included, and the registers on port paths lie within
24.5 ps of the mean. Three of the partitions took a delay buffer each after
the tree (``u_part3`` none). ``u_part2``, 18 ps short of the aim before its
buffer and 10 ps past it after, came out 35 ps late on the routed wires,
which the timing allows for (flat +14.4 ps at SS).

In the flow's own mode, ``scan_en`` was timed at half the functional period
and its 3,095 loads missed by 218 ps after the tree, which steered repair to
a path that no sign-off mode times. The flow mode now gives it the whole
period. The sign-off modes hold it by case analysis, as before.

Routing
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Global route
     - Cause
     - Fix
   * - pilot store over the middle channel
     - stopped: 1,709 nets must cross x = 222 um, 881 tracks
     - the store blocks M1 to M4 over 42 of the band's 46 um, exactly where
       the estimator, slice exchange, register port and western scan ports
       meet
     - store over the channel between the third and fourth partitions,
       estimator west of it, its region made inclusive for repeaters
   * - store moved, the flow's repair at global route
     - stopped: 832 nets must cross channel 2 at y 32 to 80 um, 540 tracks
     - the repair buffered 9,540 nets into or over the partitions and
       memories to a slew far below any Liberty limit (10,460 buffers), and
       the buffers went into the channels
     - the top skips that repair and repairs setup and hold in its own hook
       (``flow/cpr_top/route_repair.tcl``)
   * - both fixes
     - no overflow; WNS -4.7 ps in the flow mode (one scan input path), hold
       +10.0 ps
     - 
     - detailed route: 0 violations

With the store in the middle the placed scan input paths to ``u_part0``
also missed by up to 130 ps after the tree, because repeaters could not
stand in the estimator's exclusive region and one stage ran 100 um
unbuffered. Timed on the global routes, whose long wires lie on M6 and M7,
the worst of them was -4.7 ps in the flow mode, and sign-off met it.

Sign-off timing of the routed top
---------------------------------

``signoff run signoff/cpr_top.toml --only slack,electrical,clocks,corners,parasitics,sdc,constrained,exceptions``
on this layout passed every item but the stale rows of ``signoff/pending``:

.. code-block:: text

   figures: period_ns=0.8888 setup_slack_ns=0.009714 hold_slack_ns=0.008053
            timed_endpoints=14280 exceptions=10 excepted_endpoints=324

These figures rest on the partition's views, not on flat timing.
