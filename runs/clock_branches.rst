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

Not checked
-----------

The moves are judged on the placement estimate. Each move adds load to its
new net, which the script does not foresee, so a branch can land a few
picoseconds off its aim. The partition's tree (12.5 ps of skew) is left to
the tree builder.
