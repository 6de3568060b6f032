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
routed top of commit ``32a3194`` (``build/cpr_top/final/clock_SS.txt``,
extracted wires):

.. code-block:: text

   Clock clk from port clk
   Insertion delay (ps): min 314.4, mean 343.7, max 367.5; skew 53.1
   Port registers: 3007, at most 29.3 ps from the mean
     u_part2/clk  cpr_part  pin 178.3, own tree 164.1, registers 342.3, -1.4 from the clk mean
     u_part0/clk  cpr_part  pin 188.9, own tree 164.1, registers 352.9, +9.2 from the clk mean
     u_part1/clk  cpr_part  pin 183.0, own tree 164.1, registers 347.1, +3.3 from the clk mean
     u_part3/clk  cpr_part  pin 192.6, own tree 164.1, registers 356.6, +12.9 from the clk mean
   Clock rp_clk from port rp_clk
   Insertion delay (ps): min 65.7, mean 70.2, max 71.2; skew 5.4

At FF the partitions' registers lie between -2.2 and +4.9 ps of the top's
mean (205.9 ps). The skew of 53 ps is that of all the top's registers,
the gated branches included. The registers on port paths lie within 29.3 ps
of the mean, and the pilot store's clock pin 37 ps after it.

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
