Trial synthesis at P = 4, 6 and 8
=================================

The partition was synthesized at the slow corner (SS, 0.63 V, 100 C) with the
888.8 ps clock, LVT as the main flavor and SLVT allowed, at three test-phase
counts, to set ``TEST_PHASES`` against the planned 28,000 cells (findings R5
and R13 of the design review). Command: ``make synth LEVEL=cpr_part
TEST_PHASES=P`` at commit ``e420c4d``, with the partition's flow constraints.

.. list-table::
   :header-rows: 1

   * - P
     - Cells
     - Flops
     - Cell area (um2)
     - SLVT share
   * - 4
     - 17,505
     - 2,475
     - 2,414.9
     - 5.1%
   * - 6
     - 22,680
     - 3,129
     - 3,105.3
     - 5.7%
   * - 8
     - 27,015
     - 3,605
     - 3,673.0
     - 5.2%

The register files add 559 um2 of Liberty area in each case. P = 8 comes
nearest the planned size, 3.5% under it, and was chosen. The estimate of
28,000 stood for P = 6, where the count is 19% under it: the plan's 80
multipliers and 24 squarers come out smaller than assumed, since the
rotators multiply by 8-bit table values and the squarers take 7-bit errors.
Nothing was padded or cut to reach the figure. The top's own logic came to
17,112 cells in its first trial with the partition as a black box, over the
planned 12,000, mostly in the pilot test (5,351) and the pipelined angle
computation (4,608); the top's limit of 24,000 cells holds it.

Synthesis biases toward LVT with a leakage price (0.15) on the cell choice.
At P = 6 the default price gave 10.5% SLVT cells and 0.15 gave 5.5% for 0.5%
more area.

Not judged here: timing after placement, which is in the placement record.
