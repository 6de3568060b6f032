Top sign-off
============

``signoff run signoff/cpr_top.toml --record`` on the routed top of commit
``e7a991f`` (``make final LEVEL=cpr_top``, built on the routed partition of
the partition's passing run), six cores, 63 minutes:

.. code-block:: text

   SIGNOFF FAIL cpr_top (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults, record

Every check but the IR drop passed. The layout took five
builds after the first whole run; *Top scan, clock tree and routing* and
*Top IR drop* give the causes and fixes. The figures below are from this
run unless a line says otherwise.

Timing
------

Extracted parasitics, propagated clock, 5% derates and 10% on the two
memories, which have a typical view only. The partitions are timed by their
views (one session a corner). TNS is 0 everywhere.

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off, on the views
     - Flat timing (``make flat-timing``)
   * - func setup at SS
     - +36.2 ps
     - +14.4 ps
   * - hold at FF
     - +9.0 ps
     - +9.0 ps (func and shift)
   * - shift setup at SS
     - met
     - +498.0 ps
   * - hold inside a partition, flat
     - (not judged at the top)
     - +26.8 ps at SS, +9.0 ps at FF
   * - clock insertion delay of the top's registers, SS
     - 310.8 ps
     - 312.7 ps (partitions' registers 312.5 ps)

The flat run links the routed partition into each copy with its SPEF. Its
port budgets count from the mean arrival over every register, the
partitions' included, so its port paths differ by a few ps from sign-off's.

Power and IR
------------

Power at the virus workload is 243.6 mW, of which each partition's
55.8 mW comes from its own run. Sign-off adds the specification's estimate
of each register file and memory to the placeholder Liberty's own power for
it, so the macros count about 150 mW where the estimates give 22 mW. At
that power it read the drop at the 25 um alignment of the bump array as:

.. code-block:: text

   PASS  drop/VDD
   FAIL  drop/VSS: 2.0296 % (at most 2), 14.2 mV at u_part2 (277.884, 56.133)

``make ir-drop`` takes this run's power for the top's own cells and the
estimates alone for the macros, and solves both alignments at 1.25 times:

.. code-block:: text

   cpr_top VDD, 0 um: worst drop 5.218 mV, 0.828% of 0.63 V, limit 2.50% PASS
   cpr_top VSS, 0 um: worst drop 5.257 mV, 0.834% of 0.63 V, limit 2.50% PASS
   cpr_top VDD, 25 um: worst drop 4.996 mV, 0.793% of 0.63 V, limit 2.50% PASS
   cpr_top VSS, 25 um: worst drop 5.768 mV, 0.916% of 0.63 V, limit 2.50% PASS
   both levels VDD: partition 2.510 mV + top 5.218 mV = 7.728 mV, 1.227% of 0.63 V, limit 3.00% PASS
   both levels VSS: partition 2.924 mV + top 5.768 mV = 8.692 mV, 1.380% of 0.63 V, limit 3.00% PASS

Its worst places are the clock tree's leaf buffers at the mouths of the
channels, ``clkbuf_leaf_23_clk`` at (225.0, 105.0) um beside ``u_part1`` and
``clkbuf_leaf_41_clk`` at (330.8, 104.2) um beside ``u_part3``, 11 to 21 um
from the nearest feed. The sign-off miss was listed in ``signoff/pending``
as a fault of the command, with ``make ir-drop`` standing in. The cause
turned out to be the kit's memory views, whose placeholder power sign-off
adds to the estimates, as the last paragraph below says.

Other checks
------------

DRC is clean beyond the stock rules (182,921 markers in rules that stock
blocks break too, on 148 windows of 10 um), LVS and the routing trace are
clean, and the router left no violation. The levels check found the
partition's passing run on the same GDS. Function checks pass on the RTL
and the gate netlist (bench 16 items, throughput 8.00 symbols a cycle,
latency 24 cycles), coverage 99.86% of lines and 99.63% of branches,
mutants caught 30 of 30 and 17 of 20, equivalence, crossings and structure
pass. The run recorded its figures in ``runs/signoff.csv``.

The own checks on the same layout: ``make scan-shift LEVEL=cpr_top`` passes
(36 chains, 17,506 flops), ``make vt-share`` gives 14.3% SLVT in the
partition, 23.4% in the top and 15.8% in the whole design, and
``make reset-check`` passes.

This run read every register file and memory twice. With the memories at
their estimates the top's IR check passes (0.90% VDD, 0.91% VSS), and the
release build from a clean checkout gives SIGNOFF PASS at both levels (see
*Release build*).
