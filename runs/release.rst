Release build
=============

``make signoff`` on a clean clone of commit ``68a6ac9``, with an empty build
folder: both levels from the RTL to GDS, the hand-off views of each level,
the whole sign-off run of the partition and then of the top, and the
project's own checks. It is the first release build from a clean checkout,
and took 87 minutes on 15 cores (14 steps passed, 0 failed).

.. code-block:: text

   SIGNOFF PASS cpr_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS cpr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The layouts equal those of the stage builds that the earlier records
describe: the partition's routed DEF is that of commit ``d9f4223`` and the
top's that of ``e7a991f``, byte for byte, so the flow repeats exactly at a
pinned thread count. The GDS files were not compared.

Memory power
------------

The change that this build carries is in how sign-off reads the memories'
power. Sign-off adds each macro's estimate (``power.macro_mw`` of the
limits) to whatever the macro's Liberty states, and the kit's memory views
carry placeholder power, 1.345 pJ on every clock edge of a register file.
At our clock that is about 6 mW a macro, against the specification's 0.9
and 1.4 mW, so every register file and memory was counted twice, and the
top failed its IR check at 2.03% on VSS (*Top IR drop*). ``make
macro-views`` now writes run-time copies of the four memory views without
their internal and leakage power, timing and pins untouched, and both
sign-off configurations name them. The first build of this kind (commit
``0218438``) gave the figures below. Its partition run failed only the
record check, on the power figure, which was then renewed with ``--record``
(commit ``407bb95``), and its top run failed only the levels check, which
reads the partition's verdict.

.. list-table::
   :header-rows: 1

   * - Figure
     - Memories counted twice
     - Memories at their estimates
   * - partition power at the virus workload
     - 55.8 mW (macros 36.0)
     - 24.9 mW (macros 5.1)
   * - top power at the virus workload
     - 243.6 mW
     - 113.7 mW
   * - partition IR drop, VDD / VSS
     - 0.31% / 0.30%
     - 0.22% / 0.30%
   * - top IR drop, VDD / VSS (limit 2.0%)
     - 1.99% / 2.03%
     - 0.90% / 0.91%

The partition's VSS drop hardly moves, because its worst place is the
macro clock buffer beside a register file at (85.8, 14.6) um, whose own
current sets it. The top's worst place stays in ``u_part2`` at
(277.9, 56.1) um.

Timing
------

Worst slack of each mode and corner, in ps, with extracted parasitics and
propagated clocks. TNS is 0 in every mode and corner. The top is timed on
the partitions' views.

.. list-table::
   :header-rows: 1

   * - Level, mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - cpr_part, func
     - +19.7
     - +265.5
     - +349.7
     - +20.4
     - +12.6
     - +7.5
   * - cpr_part, shift
     - +6,536.5
     - +6,659.9
     - +6,727.5
     - +20.4
     - +12.6
     - +7.5
   * - cpr_top, func
     - +36.2
     - +120.0
     - +164.0
     - +22.2
     - +15.3
     - +9.0
   * - cpr_top, shift
     - +521.4
     - +609.6
     - +659.8
     - +22.2
     - +15.3
     - +9.0

Flat timing (``make flat-timing``) of the same layouts, with the routed
partition and its SPEF in each copy, passes: func setup +14.4 ps at SS,
hold +9.0 ps at FF, and shift met.

Other figures
-------------

.. list-table::
   :header-rows: 1

   * - Figure
     - cpr_part
     - cpr_top
   * - DRC beyond the stock rules
     - 0 (21,607 stock markers)
     - 0 (182,921 stock markers)
   * - LVS
     - clean, 0 of 34,267 nets open
     - clean, 0 of 25,054 nets open
   * - router violations
     - 0
     - 0
   * - clock latency and skew at SS
     - 163.8 ps, 7.8 ps
     - 310.8 ps, 42.6 ps
   * - port registers from the mean at SS
     - 3.6 ps
     - 17.1 ps
   * - placed cells
     - 29,978
     - 22,788 (125,132 in all levels)
   * - coverage, lines and branches
     - 100%, 100%
     - 99.86%, 99.63%
   * - mutants, all and control
     - 26 of 30, 18 of 20
     - 30 of 30, 17 of 20

The project's own checks passed in the same build: the scan shift through
the 8 chains of the partition and the 36 chains of the top (17,506 flops,
flat), flat timing, ``make ir-drop`` at 1.25 times the virus power
(partition 0.40% VDD and 0.46% VSS against 0.5%, top 0.83% and 0.92%
against 2.5%, both levels 1.23% and 1.38% against 3%), the
four-state reset check, and the SLVT share (partition 14.3%, top 23.4%,
whole design 15.8%). ``make ir-drop`` takes the estimates alone for the
macros, so its figures did not change with the memory views.

Unchecked
---------

The memories' power is the specification's estimate at full activity, so
the power and IR figures are estimates for that share. Sign-off's levels
check does not judge flat timing, which our own script covers.
