Partition sign-off
==================

``signoff run signoff/cpr_part.toml`` on the routed partition of ``make
final LEVEL=cpr_part``, six cores, 24 minutes:

.. code-block:: text

   SIGNOFF PASS cpr_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

It took three whole runs. The first stopped on the netlist names (see
*Partition netlist names*) and on the IR drop (see *Partition IR drop*).
It also failed the bench and gate simulation in ``midframe_restart``, on
``slx_out`` at cycle 1232, because it ran while the top's slice word and its
cases were being changed; with them in place, every run passes. The second
run, with the denser grid, passed every check but kept failing the stale
rows of ``signoff/pending``, which is read when a run starts. It wrote the
figures to ``runs/signoff.csv``. The third ran with the partition's rows
removed.

Timing
------

Extracted parasitics, propagated clock, 5% derates, 10% on the register
files, which have a typical view only (so every path through them is an
estimate). TNS is 0 everywhere.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ps)
     - Hold (ps)
     - Outputs, setup / hold (ps)
   * - func, SS
     - +21.8
     - +25.3
     - +249.5 / +100.7
   * - func, TT
     - +254.7
     - +13.9
     - +348.5 / +69.4
   * - func, FF
     - +319.7
     - +7.8
     - +405.4 / +49.8
   * - shift, SS
     - +6,505
     - +25.3
     - +6,627 / +100.7
   * - shift, FF
     - +6,698
     - +7.8
     - +6,783 / +49.8

The worst setup path is still the cancellation sum
(``u_cancel.g_lane[1].west_ii[6]`` to ``result_re[4]``). The worst hold is a
scan link (``distance[7]`` QN to the next SI) at FF, which the 10 ps hold
margin of the repair brought to +7.8 ps against the 8 ps hold uncertainty.

Other checks
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - clock latency / skew (sign-off, SS)
     - 164 ps / 8.5 ps; port registers within 4.9 ps of the mean (limit 44 ps)
   * - clock slew at the registers (TT)
     - 23.4 ps (limit 60)
   * - slew and capacitance
     - no pin over, worst slew 183 ps of 320 at SS
   * - router violations, opens, shorts
     - 0, 0 of 34,261 nets, 0
   * - DRC
     - 0 beyond the rules that stock blocks break (20,643 markers there, 36 of 100 windows)
   * - LVS
     - 0 opens, shorts, unlabeled ports or wells without a tap
   * - antenna
     - not applicable, ASAP7 has no antenna rules
   * - IR drop at the virus power
     - VDD 0.28%, VSS 0.29% (limit 0.4%), estimate for the register files
   * - power
     - 55.8 mW, of which 36.0 mW register files (estimate), 2.3 mW clock, 0.7 mW leakage
   * - cells / SLVT
     - 29,974 placed cells (27,005 logic cells), 13.7% SLVT (limit 25%)
   * - utilization
     - 55.2% of the 8,829 um2 core
   * - scan
     - 8 chains, 450 and 451 flops, all 3,605 scan flops stitched

Not checked here
----------------

A shift simulation through the chains, flat timing with the top, the drop
at 1.25 times the virus power with the top's bumps, and DRC on the 64 windows
that the deck did not draw. The GDS is written again on every ``make
final``; the layout is the same (the DEF was byte for byte equal on a
rebuild), but the file's bytes are not. On the rebuilt GDS, drc, lvs and
routing were run again alone and passed. The top's levels check still needs
a whole partition run on the GDS that it reads.

Register-file straps
--------------------

The top's DRC, which checks five times as many windows of the partitions as
the partition's own run, found 835 markers of M4.W.3 (an M4 shape whose
height is an even multiple of the M4 width) over the register files: under
the 0.216 um M5 straps of the register-file grid, the M4 pads of the vias
took the whole 96 nm height of the files' supply rails. The straps are now
0.12 um wide and twice as many (every 0.48 um), and the pads 24 nm high.
The partition was built again (commit ``d9f4223``) and signed off whole:

.. code-block:: text

   SIGNOFF PASS cpr_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - First layout (``e1aef4d``)
     - Register-file straps (``d9f4223``)
   * - setup at SS, func
     - +21.8 ps
     - +19.7 ps
   * - hold at FF
     - +7.8 ps
     - +7.5 ps
   * - IR drop at the virus power, VDD / VSS
     - 0.28% / 0.29%
     - 0.31% / 0.30%
   * - IR drop at 1.25 times, macros at the estimates (``make ir-drop``)
     - not run
     - 0.40% / 0.46% (limit 0.5%)
   * - clock skew, latency
     - 8.5 ps, 164 ps
     - 7.8 ps, 164 ps
   * - cells, SLVT share
     - 29,974, 13.7%
     - 29,978, 14.3%
   * - DRC beyond the stock rules, stock markers
     - 0
     - 0, 21,607
