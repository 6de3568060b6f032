Spare cells and a metal-only change
===================================

Release 1.2 implements both levels again from the merged sources with spare
cell groups (specification, *Spare cells*), and tries the metal-only path on
a scratch change before release. The runs below were made in the
repository's ``build/`` folder on the commits named, with the tools of
``tools/README.rst``.

First build with spares
-----------------------

The first partition placement (commit ``0447aa1``'s scripts, before the
names were settled) stopped in the hook:

.. code-block:: text

   Error: global_place.tcl, 78 can't read "obstructions": no such variable

The flow sources a hook inside a procedure, so the variables that the
script's own procedures read are declared global. The next run placed 15
groups in 3 rows of 5 and routed clean, but its sign-off run failed nine
checks on one cause, a tie net named as its tie cell:

.. code-block:: text

   ERROR rtl  ... final.v:147803: ERROR: Cannot add cell `\spare_00_tie_high' because a
          signal with the same name was already created at final.v:34042.7-34042.24!
   FAIL  parasitics  30 of 34254 loaded nets have no or partial parasitics (unrouted or
          open?): spare_00_tie_high, spare_00_tie_low, ...

The tie cells are now ``spare_NN_tielow`` and ``spare_NN_tiehigh`` and their
nets ``spare_NN_low`` and ``spare_NN_high``. The layout was otherwise the
same, and the whole sign-off of the partition then passed (29 checks).

Spread and size
---------------

``scripts/spare_cells.py`` measures, on the routed DEF, the distance from
the centre of every row site outside the macros (1 um steps) to the nearest
group's centre:

.. list-table::
   :header-rows: 1

   * - Level
     - Groups
     - Spare cells
     - Sites measured
     - Farthest site
     - Reach
   * - ``cpr_part``
     - 15
     - 210, 30 of them flops
     - 29,368
     - 18.6 um (at 1.6, 64.1 um, west edge)
     - 20 um
   * - ``cpr_top``
     - 31
     - 434, 62 of them flops
     - 103,297
     - 29.6 um (at 207.6, 106.0 um, the band's foot over ``u_part1``)
     - 30 um

The spares are 210 of the partition's 30,219 routed cells (0.69%) and 434 of
the top's 23,032 (1.88%). A group takes 1.82 um2, so the partition's spares
take 27.3 um2 and move its starting utilization from 51.9% to 52.2% (4,579
and 4,606 um2 of the 8,829 um2 core, before the taps); after placement and
repair it stands at 53.5%. The partition's synthesized logic is unchanged
(27,015 cells), and its routed cells without the spares are 30,009 (1.0:
29,917).

Cost on the clock and timing
----------------------------

The spare flops add 30 sinks to the partition's ``clk`` tree and 62 to the
top's register tree. The partition's skew at SS went from 13.3 ps to
12.8 ps and its port registers from 8.0 to 7.0 ps from the mean, so the
sinks cost nothing seen there. The top's own register skew at SS rose from
41.1 ps (1.1, sign-off) to 59.5 ps, while sign-off's port skew stayed at
24.5 ps (1.1: 25.1). The latest registers are
``u_estimator.u_update.mst_phase[20]`` to ``[31]`` at 348 ps against a mean
of 313 ps: they hang on one leaf of the master clock gate's branch, whose
buffer drives 11 sinks spread along the band and takes 70 ps. They feed the
partitions' master inputs and are on no port path of the top. The branch
was not rebuilt, and its share of the skew was not compared with 1.1's.

The partition's worst setup path is the same as in 1.0, from the test
phase's cosine register ``u_phases.g_phase[7].cos_value`` into the lane-1
rotator (``re_cos[14]``), at +19.7 ps against +24.1 ps. The capture clock is
within 1 ps of 1.0's, and the data arrive 5.9 ps later: repair put a buffer
(``rebuffer1963``) on the cosine register's fan-out of 13, which in 1.0 the
register drove alone. The placement around it moved with the spare groups.
Flat timing of the top reads the same 4.5 ps inside the partitions (+14.8
against +19.3 ps).

Metal-only trial
----------------

``make trial`` (commit ``0447aa1``) put the two inverters of one group ahead
of a clock gate's enable at each level, a logically neutral change:

.. list-table::
   :header-rows: 1

   * - Level
     - Edit
     - Nets routed again
     - Router
   * - ``cpr_part``
     - ``spare_11_inv0``, ``spare_11_inv1`` ahead of
       ``u_taps.u_switch_gate.u_icg/ENA`` (net ``_04389_``), 10 um from the
       group
     - ``_04389_``, the two new nets, ``spare_11_low``
     - 0 violations, 11 s for the whole stage
   * - ``cpr_top``
     - ``spare_06_inv0``, ``spare_06_inv1`` ahead of
       ``u_port_core.u_gate_control.u_icg/ENA``, 12 um from the group
     - ``u_port_core.u_gate_control._01_``, the two new nets,
       ``spare_06_low``
     - 0 violations, 2 min 42 s for the whole stage

Sign-off of each trial (``signoff/LEVEL_trial.toml``, ``--only
frozen,equiv,slack,lvs,drc,routing``) passed all six checks at both levels,
with equivalence against the unchanged RTL's synthesis:

.. code-block:: text

   cpr_part_trial  frozen 7 of 7 (base_layers, placement, clock_tree, pins, pin_order,
                   outline, ports: 0 changes); cells_added 0, cells_removed 0,
                   cells_resized 0, cells_moved 0, nets_rerouted 4
                   setup +19.7 ps, hold +9.0 ps (release: the same)
   cpr_top_trial   frozen 7 of 7; cells_added 0, cells_removed 0, cells_resized 0,
                   cells_moved 0, nets_rerouted 4
                   setup +35.7 ps, hold +11.8 ps (release: the same)

The router took back the four touched nets alone at both levels. The
closing notes warned that it may also move neighbours and the clock
trunks; here it did not, so the held-wires method of those notes was not
needed and was not tried. What the trial took: the spares' do-not-touch mark
and their tie net's mark are cleared before the rewiring, the tie net loses
two loads and so is routed again too, and the spares' first check (output
free, inputs on the group's ties) refuses a spare that an earlier change
used. The top trial ran on the layout that the release build rebuilds
byte for byte (same GDS hash as the sign-off run's input). The trial's GDS
and databases are not kept or released.

Not tried: a change that uses a spare flop or a gate on two real nets, a
timing report of the edited enable path on its own (the worst paths of both
levels did not move), and DRC of the trial beyond the windows that sign-off's
deck samples.

The spread check on a bad input
-------------------------------

``scripts/spare_cells.py`` was run on a copy of the routed partition DEF
with the cells of group 10 removed (``grep -v '^    - spare_10_'``), to
see it fail once. The script then finds the sites that group 10 served too
far from any other group, and exits 1:

.. code-block:: text

   PASS spare spread: 15 groups, 210 cells, 0 used; farthest of 29368 sites is 18.6 um from a group (site at 1.6, 64.1, nearest spare_10), within 20.0 um
   FAIL spare spread: 14 groups, 196 cells, 0 used; farthest of 29368 sites is 32.7 um from a group (site at 1.6, 94.9, nearest spare_11), over 20.0 um

From release 1.3 the list also gives each spare's state, read from the
DEF's nets by the rule that the metal-only ECO takes a spare by: ``free``
while a gate's inputs (or a flop's data input) are on the group's tie nets
and a gate's output is open, ``used`` otherwise, ``tie`` for the tie cells.
On the ECO'd top it counts 9 used, all in ``spare_06``, and 0 on the 1.2 top.

The metal-only trial of release 1.2 (``make trial``) became the release's
ECO stage in 1.3 (run record *Metal-only ECO: STATUS lock_lost on the 1.2
spares*). Its inverter-pair edits and trial configurations were removed.
