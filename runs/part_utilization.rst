Partition start utilization at 52%
==================================

The floorplan check had been widened to a ceiling of 60% so that the
1.25 GHz grade's partition passed. Restored to 52% within 2%, it failed the
release 1.4 partition, built again from its commit::

   FAIL utilization: 54.5% of 8828 um2 at the start of placement, 52% planned, 50 to 54% allowed

The figure counts the 1,224 tap cells (0.40%). Of the core, flops take
15.4%, the register files 7.3% and logic 31.5%, and the 16 test-phase
rotators alone 37.6% of the cell area. The partition used the kit's list of
cells to avoid, which bars every small inverting gate (xp). Each AOI, OAI,
NAND and NOR gate was then built from x1 cells or larger, and synthesis
chose larger non-inverting cells instead (2,674 AO32x1 alone).

Synthesis and floorplan only, on the working tree's RTL, counted as the
check counts:

.. list-table::
   :header-rows: 1

   * - Settings
     - Start
     - Sign-off setup / hold (SS / FF)
   * - as before
     - 54.58% (54.55 to 54.75 over 4 seeds)
     - +19.0 / +9.4 ps
   * - small inverting gates allowed, hold buffers still barred
     - 50.29% (50.22 to 50.35)
     - +11.6 / +8.2 ps
   * - with the hold buffers allowed too
     - 50.72%
     - +8.9 / +9.4 ps, slew 320.5 ps on a hold-buffer chain (limit 320)
   * - higher synthesis effort
     - 53.75 to 53.85%
     - +13.2 / +9.1 ps
   * - registers that synthesis may merge
     - 53.80%
     - not run; drops the lane copies, an earlier timing fix

The second row is taken (``flow/cpr_part/config.mk``): the start is 50.3%
in the build of this change, routing demand fell (wire 130.8 mm against
135.7 mm), and sign-off's setup margin moved from +19.0 to +11.6 ps. It
sits 0.3% above the band's floor, so a cut of a few hundred cells would
fail the check from below.
