Top clock tree at 800 ps: branches off the mean
================================================

The top's register skew rose from 41.1 to 59.6 ps in release 1.2, from one
leaf of the master clock gate's branch. At 800 ps the port registers must
stay within 40 ps of their mean (5% of the period), and the first routed
top of the grade missed that: sign-off read ``u_demap.dm_data[127]`` 48.1 ps
after the mean at SS (2 of 347 port registers over), with 84.4 ps of skew
on the flow's extraction.

Cause
-----

We dumped every register's clock arrival with its leaf and clock gate on
the first build's tree and grouped them. Inside the branch of each clock
gate the registers lay within a few picoseconds of one another, but whole
branches were off the mean (SS, flow's extraction):

.. code-block:: text

   u_estimator.u_window.u_gate_hold        n= 138  mean 355.8  (+58 on the mean 297.5)
   u_estimator.u_window.u_gate_accumulate  n= 138  mean 355.2  (+58)
   u_port_core.u_gate_control              n=   8  mean 317.4  (+20)
   u_estimator.u_update.u_gate_master      n=  72  mean 310.3  (+13)
   ungated, leaf clkbuf_leaf_74_clk        n=   2  (+33, dm_data[127] at 398 um, 7 um)

The tree builder balances a gated branch as one sink at the gate's clock
pin. The pilot window's gates were tapped at 139 ps, and the three buffer
levels behind the weak gate cell took the rest. The single late leaves
were south-strip leaves at the end of long wires, later still at FF than
at SS.

Trials at the tree stage
------------------------

Each trial rebuilt only the tree stage on the same placement (skew and the
port registers' largest distance from their mean, placement estimate, SS):

.. list-table::
   :header-rows: 1

   * - Tree
     - Skew (ps)
     - Port registers (ps)
     - Setup after the tree's repair (ps)
   * - as built, ``-max_skew 30``
     - 78.8
     - 54.5
     - +0.6
   * - ``-max_skew 15``
     - 65.7
     - 41.0
     - not read
   * - no skew on purpose
     - 78.8
     - 54.5
     - +0.6
   * - sink clusters of 12 within 25 um
     - 47.1
     - 29.4
     - -49.6 (repair taken back)
   * - sink clusters of 10 within 20 um
     - 80.9
     - 53.9
     - not read
   * - sink clusters of 16 within 25 um
     - 75.6
     - 52.1
     - not read
   * - branches moved, the ungated tree only, two rounds
     - 51.2
     - 33.3
     - +5.4
   * - branches moved, also the leaves behind the gates
     - 60.3
     - 30.4
     - +5.1

The cluster settings moved the result far either way between neighbouring
values, so they were left as they were.

Fix
---

``flow/common/clock_branch_balance.tcl`` runs after the tree is built and
the memories are hung, before the partitions' delay chains. It takes the
registers' mean arrival at the slow and the fast corner, then each branch
of the ungated tree (a clock gate, or a leaf buffer) and then each leaf
behind a gate. A branch whose registers lie more than 8 ps off the mean at
either corner moves, once, to the tree net within 60 um whose arrival,
with the new wire, cancels its offset best at both corners. The first
routed build with it put the gated branches within 17 ps of the mean, but
the south-strip leaves stayed 45 to 48 ps late at TT and FF, because the
moves were judged at one corner. Judged at both, the top passed sign-off's
clock check at every corner. With the flow's estimates fitted to sign-off's
extraction (run record *Flow parasitics against sign-off's extraction*),
the same script gave the figures below.

.. list-table::
   :header-rows: 1

   * - Build (flow's extraction)
     - Skew SS (ps)
     - Port registers SS (ps)
     - Skew FF (ps)
     - Port registers FF (ps)
   * - first routed top at 800 ps
     - 84.4
     - 54.1
     - not read
     - not read
   * - branches moved, judged at both corners
     - 67.5
     - 35.7
     - 50.5
     - 31.5
   * - and the fitted wire values
     - 45.1
     - 26.0
     - 31.1
     - 17.5

Sign-off's figures of the release build are in the release record. The
script moves branches between nets of the tree and adds no cell; the new
wires are routed with the rest of the tree.

Moves that missed their aim
---------------------------

Sign-off of the recorded 1.4 build (sources of ``21b80db``) read the
register skew at 71.0 ps, above the 59.6 ps of release 1.3. The pilot
window's hold registers were the latest (355 ps against a mean of 309 ps at
SS) and the demapper strip the earliest (284 ps). The top built again with
the partition's corrected views (commit ``2759f4c``) read 66.6 ps in the same
way.

We timed every register's clock arrival on that build three ways: the
balance's own estimate on the tree stage's database, the clock report's
estimate on M5, and the flow's extraction of the routed top. The three
agreed within a few picoseconds on each leaf (the hold leaves +16, +16 and
+20 ps from the mean), so the estimate was not at fault. The moves were.
The log of the tree stage shows the chain:

.. code-block:: text

   u_estimator.u_window.u_gate_hold.u_icg: -11.0 ps (slow) and -9.2 ps (fast) from the mean,
     moved from clknet_leaf_2_clk to clknet_leaf_1_clk (3.0 ps off by the estimate).
   clkbuf_leaf_0_u_estimator_u_window__0139_: +24.7 ps (slow) and +9.3 ps (fast) from the mean,
     moved from clknet_2_0__f_u_estimator_u_window__0139_ to clknet_0_u_estimator_u_window__0139_
   ... the same for its other six leaves

The gate landed some 30 ps later than aimed, because the leaf net that it
joined has a slow edge and the gate's delay follows its input slew. The
gated pass then found all seven leaves behind it late and hung each of
them on the gate's own net, which an ICGx1 drives, so the gate slowed and
the whole branch stayed 17 to 22 ps late. Three leaves of the master
phase's gate were moved the same way and left its fourth leaf 53 ps late.

The balance now times each move again on the placement estimate before it
keeps it. Up to three target nets are tried, best foreseen first, and a
move stays only if its branch comes at least 2 ps nearer the mean and the
root-mean-square distance from the mean of the registers behind the tree's
root (the clock port, or the gate) does not grow. A move that fails is
taken back. On the same placement 9 branches moved instead of 43, and the
pilot window's gate stayed where the tree builder put it (FLW-0770, "no
move of 2 timed brought it nearer without a wider spread").

.. list-table:: Top tree at SS (the same placement, ``2759f4c`` against ``944010e``)
   :header-rows: 1

   * - Balance
     - Skew, tree stage estimate (ps)
     - Skew, flow's extraction (ps)
     - Skew, sign-off (ps)
     - Port registers, sign-off (ps)
     - Setup SS / hold FF, sign-off (ps)
   * - moves foreseen
     - 73.7
     - 68.5
     - 66.6
     - 19.9
     - +8.3 / +7.2
   * - moves timed again
     - 36.7
     - 46.0
     - 46.1
     - 21.7
     - +15.0 / +8.9

The sign-off figures come from ``signoff run signoff/cpr_top_1250.toml
--only slack,clocks`` on each build, and the new build's whole run is in
the release record. The same top built with 4 and with 6 threads gave the
same GDS.

Not checked
-----------

The latest registers in sign-off are now the master phase's
(``u_estimator.u_update.mst_phase``, 321 ps against a mean of 298 ps at SS),
which the balance's estimate put within 8 ps of the mean, so it did not try
them. The earliest are a spare group's two flops (275 ps). The partition's
tree (11.3 ps of skew) is left to the tree builder.
