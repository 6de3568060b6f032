Top IR drop
===========

The top is fed from the chip's bump array, 50 um apart with VDD and VSS as
a checkerboard, each bump a set of source points on its rail's M9 straps
under a 16 um pad (``make bump-sources``). Sign-off takes one alignment of
the array, and ``make ir-drop`` solves both (0 and 25 um) at 1.25 times the
virus power, with the macros at the specification's estimates, and adds the
partition's own drop.

First grid
----------

The first whole sign-off of the top (commit ``21fd68e``, 2 um M8 straps every
12.5 um and 2 um M9 straps every 25 um, bumps on the die's edge left out)
failed on both rails at the virus power:

.. code-block:: text

   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 6.708 % (at most 2), 47 mV at u_part2 (277.884, 56.517)
         fail drop/VSS: 6.4981 % (at most 2), 45.5 mV at u_part0 (72.252, 56.133)

Two causes showed in the reports. M8 and M9 are thin in ASAP7 (sign-off
reads some 0.4 ohm a square), and each rail had under a sixth of either
layer, so the current of a partition spread 40 to 80 um from the nearest
bump through a few narrow straps. The worst places were the partitions and
the south strip, whose nearest feed was the row of bumps at 50 um, because
the row on the die's south edge was left out. Second, sign-off counts each
register file and memory twice: the placeholder Liberty gives every clock
pin 1.345 pJ an edge (about 6.2 mW a register file at 1.125 GHz), and the
specification's estimate is added on top. Of the partition's 55.8 mW,
36.0 mW is macro power, against 5.0 mW of estimates, so sign-off solves
the top at 243 mW where the estimates give 113 mW. Our own script takes the
estimates alone.

Fixes and figures
-----------------

M8 and M9 now carry a 2 um strap of each rail every 6.25 um, about a third
of each layer per rail and the densest that the rules allow (2 um at most,
and a pitch of at least twice strap and space). A bump on the die's edge
feeds the straps under its half of the pad. M7, which brings the supply down
onto the partitions' M6 pins, was tried with its straps every 5.4 um
instead of 10.8 um. That cut the drop by up to 18%, but it took so much of
M7's tracks that the top missed setup and turned a third of its cells to
SLVT (see *Top scan, clock tree and routing*), so M7 stays at 10.8 um.

.. list-table:: ``make ir-drop`` at 1.25 times, worst drop in mV (share of 0.63 V), the top's own cells at a stand-in density
   :header-rows: 1

   * - Grid
     - VDD, 0 um
     - VSS, 0 um
     - VDD, 25 um
     - VSS, 25 um
   * - first (edge bumps in)
     - 13.39 (2.13%)
     - 14.57 (2.31%)
     - 13.06 (2.07%)
     - 13.05 (2.07%)
   * - M8 and M9 a third per rail
     - 3.86 (0.61%)
     - 4.24 (0.67%)
     - 4.36 (0.69%)
     - 3.91 (0.62%)
   * - and M7 every 5.4 um (not kept)
     - 3.28 (0.52%)
     - 3.17 (0.50%)
     - 4.06 (0.65%)
     - 3.22 (0.51%)

With the first grid the worst places at 0 um were the partitions
(``u_part2``, ``u_part0``) and the strip cells below them
(``u_demap.dm_data[12]`` at (24.9, 3.5) um, 46.6 um from the nearest feed).
With the new grid they are the estimator's cells in the band above
``u_part2`` (``u_estimator.u_update.u_angle`` at (279.3, 139.1) um at
25 um) and the partitions themselves.

Sign-off, with its double count, read the second grid at the 25 um
alignment as VDD within the limit and VSS at 2.03% (14.2 mV at ``u_part2``),
just over 2.0%.

Memories at their estimates
---------------------------

Sign-off now reads memory views without the kit's placeholder power
(``make macro-views``), so each macro counts with its estimate alone, as in
our own script. On the same layout (release build of ``0218438``) the top
solves at 113.7 mW instead of 243.6 mW, and the IR check passes at the 25 um
alignment:

.. code-block:: text

   PASS  ir           2 of 2 items passed
         drop/VDD 0.89843 % (at most 2), 6.29 mV at u_part2 (277.884, 56.517)
         drop/VSS 0.91471 % (at most 2), 6.4 mV at u_part2 (277.884, 56.133)

The hot spot is the same place in ``u_part2`` as before, where the
partition's M6 pins meet the top's M7 straps farthest from a bump. The
pending row for the top's IR check was removed, and *Release build* gives
the whole run.

Unchecked
---------

The solvers take each partition's supply pins as one node, so the drop
inside a partition comes from the partition's own run and is added. The
two alignments are the ones that the plan names, and the checkerboard's
other phase was not solved.
