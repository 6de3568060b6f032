Release 1.3 timed at the 1.25 GHz grade's clock
================================================

The 1.25 GHz grade runs ``clk`` at 800 ps instead of 888.8 ps, and the
constraints on main already carry that period (``constraints/clk_period.sdc``).
Before any RTL change we timed the routed layouts of release 1.3, as they
are, against these constraints, to see which paths fail and why. Nothing was
built. The partition is ``cpr_part`` of the release build, and the top is the
metal-only ECO'd top, which is release 1.3, with the partition's 1.3
hand-off LEF and Liberty views. Both were timed on sign-off's extraction
(``parasitics/SS.spef`` and ``FF.spef`` of each level, which are the same
file, since the kit has one RC corner), with the cell Liberty of LVT and
SLVT at SS or FF and the memory views of ``build/views``. The runs were made
on commit ``98b9b86`` with the grade's period change to the constraints in
the work tree, as it stands in ``constraints/clk_period.sdc``.

How it was timed
----------------

``flow/common/timing_study.tcl`` times one level in one mode at one corner.
It reads the LEF and the routed DEF, the Liberty of the corner and the SPEF
(with the divider that its header declares), and sources the mode SDC with
the clock tree taken as built, as sign-off does. It writes tab-separated
tables of every failing endpoint, of each unit (failing count, TNS, worst
slack), of the stages of each unit's worst path, of the memory paths, of
every port and of the clock arrival at the registers. A session stops with
``FAIL`` when a constraint matches nothing, when a loaded net has no
parasitics, when ``check_setup`` reports anything, when a clock pin gets no
edge, or when setup, hold or the memories have no path at all. ``scripts/timing_study.py`` reads the tables of all sessions and
prints the summary tables below. It exits 1 on any line that it cannot
parse and on any session whose result is not ``complete``.

Each session ran in the layout tool with six threads, as the Makefile runs
its own scripts (``$(PNR_SCRIPT)``, ``tools/flow.mk``), from the repository's
root:

.. code-block:: shell

   for level in cpr_part cpr_top; do for mode in func shift; do for corner in SS FF; do
     STUDY_DEF=... STUDY_SPEF=.../parasitics/$corner.spef \
     STUDY_LEF_FILES=... STUDY_LIBERTY=... \
     STUDY_SDC=constraints/$level.$mode.sdc STUDY_CORNER=$corner \
     STUDY_DIR=build/study13/$level/${mode}_$corner STUDY_TIMER_SETUP=tools/flat_timer.tcl \
       $PNR_SCRIPT flow/common/timing_study.tcl
   done; done; done
   python3 scripts/timing_study.py build/study13/cpr_part build/study13/cpr_top -o build/study13/summary.txt

.. list-table::
   :header-rows: 1

   * - Input
     - Partition
     - Top
   * - DEF
     - ``rel13/cpr_part/final/cpr_part.def``
     - ``rel13/cpr_top_eco/final/cpr_top.def``
   * - LEF
     - technology, LVT and SLVT cells, the two register files
     - technology, LVT and SLVT cells, ``handoff/cpr_part/cpr_part.lef``,
       the two top memories
   * - Liberty
     - the cells at the corner, ``build/views/fakeregfile_*.lib``
     - the cells at the corner, ``handoff/cpr_part/cpr_part_SS.lib`` or
       ``_FF.lib``, ``build/views/fakeram7_*.lib``

``rel13`` is the build folder of the release build of 1.3 (a clean clone of
``3353ba0``). The
timer settings of ``tools/flat_timer.tcl`` are sourced before the
constraints, because the constraints' port budgets already time the design,
and with them sourced after, every top session stopped on a timer warning
about tied inputs of the partition views that those settings make moot.

To check the script against sign-off, the same sessions ran on a copy of
the constraints with the 1.3 period (888.8 ps). They gave +19.6 ps at the
partition and +35.5 ps at the top, where 1.3's sign-off gave +19.7 and
+35.7, on the same worst paths. The top's port paths come out about 4 ps
better here than in sign-off (``slx_in[32]`` +92.3 ps against sign-off's
+88.4 ps). The constraints' helper picks the register that the budgets count
from by another route in the layout tool than in sign-off's timer, here
``spare_29_flop0/CLK`` (330.0 ps late, 291.5 ps early) against sign-off's
``u_estimator.u_update.re_cos_high[7]/CLK`` (334.0 and 287.6 ps in the same
session). Every clk port of the top is therefore 4.0 ps optimistic for setup
and 3.9 ps for hold in the tables below. In the partition the two choices
differ by less than 0.1 ps.

Failing endpoints by unit
-------------------------

A unit is named from the leading instance names of the endpoint. Setup at SS
in func fails at both levels. Hold passes in every session (worst +26.3 ps at
SS and +9.0 ps at FF in the partition, +27.2 and +11.8 ps in the top), since
no hold path depends on the period. Setup at FF passes with +258.5 ps in the
partition and +92.1 ps in the top. Shift passes at both corners, and the
top's worst shift path (+438.4 ps at SS) is a register-port crossing under
the bound that follows the functional period in every mode.

.. list-table:: func, setup at SS
   :header-rows: 1

   * - Level
     - Unit
     - Endpoints
     - Failing
     - TNS (ps)
     - Worst (ps)
   * - cpr_part
     - all
     - 7,634
     - 482
     - -12,542.3
     - -69.2
   * -
     - rotator
     - 2,624
     - 196
     - -5,876.7
     - -69.2
   * -
     - cancel
     - 640
     - 71
     - -2,310.2
     - -67.2
   * -
     - final_rotator
     - 328
     - 22
     - -576.3
     - -62.5
   * -
     - tap_derotator
     - 452
     - 40
     - -1,171.4
     - -60.2
   * -
     - window
     - 554
     - 45
     - -1,157.3
     - -56.9
   * -
     - distance
     - 800
     - 101
     - -1,324.9
     - -36.2
   * -
     - unwrap
     - 128
     - 6
     - -108.6
     - -36.0
   * -
     - test_phases
     - 273
     - 1
     - -16.9
     - -16.9
   * - cpr_top
     - all
     - 7,163
     - 150
     - -3,000.1
     - -53.3
   * -
     - master_update
     - 2,218
     - 82
     - -1,702.6
     - -53.3
   * -
     - pilot_test
     - 1,389
     - 52
     - -1,088.0
     - -44.0
   * -
     - pilot_window
     - 554
     - 16
     - -209.5
     - -28.9

Every failing endpoint ends at a register inside its unit. Twelve of
``pilot_test``'s start at the pilot store's read data, and all others start
at registers. The worst of every other unit passes, the nearest being
``slice_exchange`` (+3.5 ps), ``pilot_search`` (+21.9 ps), ``port_core``
(+27.5 ps) and the partition's ``argmin`` (+51.7 ps).

Stages of the failing paths
---------------------------

For the worst path of each failing unit the table gives the cells on the
data path, the full adders, majority and XOR cells among them, the longest
run of such cells in series (inverters and buffers between them do not end
a run), the largest fan-out on the path, and the routed length of the nets
that the path passes, whole nets from the DEF. Clock loss is the late launch
less the early capture, after the pessimism removal, so it is what the clock
tree costs the path. The last two columns are the worst setup slack into the
launching register and out of the capturing one, which bound any clock skew
that could help. The second and third paths of the three largest groups at
each level (``rotator``, ``distance`` and ``cancel``, ``master_update``,
``pilot_test`` and ``pilot_window``) are in ``build/study13/summary.txt``.
They have the same form as the worst, except in ``master_update``, where
they are its error path, the table's second row for it.

.. list-table::
   :header-rows: 1

   * - Unit
     - Slack (ps)
     - Cells
     - FA, MAJ, XOR
     - In series
     - Fan-out
     - Wire (um)
     - Clock loss (ps)
     - Before, after (ps)
   * - rotator
     - -69.2
     - 24
     - 11, 2, 0
     - 13
     - 13 (repair buffer on ``cos_value[1]``)
     - 40
     - 21.6
     - +29.0, +468.9
   * - cancel
     - -67.2
     - 19
     - 12, 0, 1
     - 7
     - 21 (repair buffer after an XNOR of the tap bits)
     - 48
     - 14.7
     - +8.1, +239.4
   * - final_rotator
     - -62.5
     - 18
     - 11, 0, 0
     - 7
     - 13 (``u_unwrap.pair_held[3]``)
     - 35
     - 9.6
     - +647.6, +506.5
   * - tap_derotator
     - -60.2
     - 22
     - 11, 0, 1
     - 7
     - 21 (``u_taps.west_cos[1]``)
     - 44
     - 18.9
     - -14.4, +293.7
   * - window
     - -56.9
     - 23
     - 13, 0, 0
     - 13
     - 4
     - 29
     - 7.4
     - -32.9, +436.8
   * - distance
     - -36.2
     - 20
     - 10, 0, 0
     - 4
     - 10 (the clip select)
     - 36
     - 14.7
     - +525.8, -22.6
   * - unwrap
     - -36.0
     - 22
     - 5, 1, 2
     - 7
     - 14 (the wrapped phase, into the table)
     - 79
     - 12.8
     - +64.6, +23.4
   * - test_phases
     - -16.9
     - 19
     - 0, 0, 1
     - 1
     - 46 (``u_tracker.center_next[0]``)
     - 147
     - 18.8
     - +164.0, -38.4
   * - master_update, angle step
     - -53.3
     - 29
     - 9, 0, 0
     - 7
     - 4
     - 41
     - 10.3
     - +292.8, -27.3
   * - master_update, error
     - -50.9
     - 23
     - 4, 1, 2
     - 5
     - 18 (sign of ``stage_y[10]``)
     - 198
     - 21.5
     - -32.6, +443.7
   * - pilot_test
     - -44.0
     - 25
     - 3, 2, 2
     - 3
     - 11
     - 36
     - 17.7
     - +267.2, +225.0
   * - pilot_window
     - -28.9
     - 19
     - 15, 0, 1
     - 16
     - 3
     - 26
     - 51.3
     - +462.6, +120.5

The partition's failing units are the products and sums of the symbol path.
Each worst path is a product or a sum whose last adder is a ripple chain of
``FAx1`` carries at 33 to 40 ps a bit (the rotator's 13 adder cells take
472 ps, from 484 to 955 ps), behind a register with a fan-out of 13 to 21
that repair had buffered. In the rotator's path the cosine register's
output, its repair buffer and the partial product take 246 ps before the
first adder. The ``window`` path is the entering distance through a
three-operand sum, and ``unwrap`` is the wrapping add followed by the cosine
and sine table.
``test_phases`` is the center register's fan-out of 46 over 147 um of wire,
then the add of the test step and the table.

In the top, ``master_update`` holds five groups of failing endpoints, read
from their full path reports (``build/study13/paths``):

.. list-table::
   :header-rows: 1

   * - Paths
     - Failing
     - Worst (ps)
     - Form
   * - angle step to the next (``cpr_angle8``)
     - 17
     - -53.3
     - a 24-bit add as seven full adders and a ripple of ten AOI and OAI
       gates
   * - step 10 to ``error``
     - 12
     - -50.9
     - the sign of ``stage_y[10]`` to 18 loads, selects, four full adders
   * - ``master_entry`` to step 1
     - 18
     - -42.5
     - ``master_entry`` to 25 loads, then the entry's four sums and their
       select (28 cells)
   * - ``slot`` to the trig and derotation registers
     - 32
     - -36.3
     - ``slot[0]`` through a repair buffer to 11 loads, selects and tables
   * - ``re_cos_low`` to ``derotated_re``
     - 3
     - -42.4
     - a carry chain of five ``MAJx2`` and three full adders

Consecutive angle steps fail (the step after the worst has -27.3 ps), so no
step has room to give. ``pilot_window`` is a 17-bit sum as a plain ripple of
15 full adders, and 51.3 ps of its miss is clock: its capture
registers sit behind their clock gate at 276.7 ps early, while the
``u_test`` registers that launch it arrive at 341.3 ps late. Wires are short
on every failing path but ``test_phases`` and the error path of
``master_update``, which are both high fan-out nets.

Memory paths
------------

The memories have one typical view, which the constraints derate by 10%. As
timed, every macro's clock-to-output is 239.8 ps late and 196.2 ps early
(218 ps in the view), and its setup and hold checks are 50 ps, which the
cell-delay derate leaves as they are.

.. list-table:: func, setup at SS and hold at FF (ps)
   :header-rows: 1

   * - Memory
     - Read setup
     - Write and address setup
     - Write and address hold
     - Read hold
   * - delay line (64x64)
     - +465.3
     - +256.8
     - +28.1
     - +184.4
   * - history 0 to 3 (32x46), worst
     - +426.7
     - +84.8
     - +19.5
     - +197.4
   * - pilot store (256x32)
     - -23.2, 12 failing
     - +190.2
     - +25.7
     - +195.6
   * - coefficient store (128x64)
     - +294.5
     - +208.6
     - +21.0
     - +162.4

The only failing memory paths are the pilot store's reads into the pilot
products (``u_test.product_im[4][10]`` and eleven more). The store's clock
pin arrives at 346.5 ps late against 290.2 ps early at the capturing
register, which costs the path 36 ps after the pessimism removal, and the
read data then passes ten adder cells. The macro clocks in both levels arrive
after the registers' (mean 182.2 against 155.1 ps in the partition, 319.2
against 310.8 ps in the top, at SS).

Ports
-----

The top's budgets stay in picoseconds, while the partition's take 30% of the
period, so at 800 ps the partition has 560 ps inside each port path and the
slice exchange 222 ps. No port fails.

.. list-table:: func, worst setup at SS and hold at FF (ps)
   :header-rows: 1

   * - Level
     - Ports
     - Budget outside
     - Setup
     - Hold
     - Time inside, worst
   * - cpr_part
     - ``rst_n``
     - 240
     - +68.9
     - +23.7
     - 410.4
   * -
     - ``out_data``, ``out_valid``
     - 240
     - +171.5
     - +44.9
     - 346.4
   * -
     - ``nbe_out``, ``nbw_out``
     - 240
     - +307.3
     - +39.0
     - 206.5
   * -
     - the other inputs, ``scan_in`` among them
     - 240
     - +328.2
     - +10.9
     - 154.5
   * - cpr_top
     - ``slx_in``
     - 578
     - +3.5
     - +17.8
     - 116.3
   * -
     - ``slx_out``
     - 578
     - +63.6
     - +20.6
     - 131.5
   * -
     - ``eq_*``
     - 400
     - +130.8
     - +12.8
     - 195.4
   * -
     - ``dm_*``
     - 360
     - +178.1
     - +27.1
     - 196.9
   * -
     - ``rp_*``
     - 5,000
     - +4,815.5
     - +12.3
     - 152.7

The scan ports are untimed for setup in func by the constraints' false
paths, ``scan_en`` and ``scan_mode`` by case analysis, and the resets for
hold, as the constraints state.

Clock skew
----------

Clock arrival at the register clock pins, midway between early and late so
that the derates cancel (ps):

.. list-table::
   :header-rows: 1

   * - Level
     - Registers
     - SS min, mean, max
     - FF min, mean, max
     - SS spread
   * - cpr_part
     - all 3,635
     - 149.2, 155.1, 161.7
     - 87.6, 90.7, 93.5
     - 12.5
   * -
     - at input ports (164)
     - 151.1, 155.8, 161.3
     - 88.5, 91.1, 93.2
     - 10.3
   * -
     - at output ports (116)
     - 151.3, 155.2, 161.3
     - 88.5, 91.2, 93.1
     - 10.0
   * - cpr_top
     - all 3,087 of clk
     - 285.9, 310.8, 345.5
     - 169.9, 184.5, 209.6
     - 59.6
   * -
     - at input ports (175)
     - 286.1, 301.7, 327.1
     - 171.3, 180.6, 201.9
     - 41.0
   * -
     - at output ports (176)
     - 286.0, 309.7, 333.6
     - 171.9, 188.5, 207.9
     - 47.6
   * -
     - slice exchange (150)
     - 286.0, 297.1, 300.9
     - 170.5, 176.5, 179.7
     - 14.9
   * -
     - all 79 of rp_clk
     - 57.2, 57.8, 58.5
     - 33.3, 34.2, 34.7
     - 1.3

The top's tree is long because it balances its sinks to the partitions'
insertion delay, and with 5% on each side every 100 ps of clock path that
two registers do not share costs a path 10 ps. The partition's paths lose
7 to 24 ps to their clock, the top's 10 to 51 ps.

Flat timing
-----------

``make flat-timing LEVEL=cpr_top FLAT_DIR=build/study13/flat
FLAT_TOP_NETLIST=.../cpr_top_eco/final/cpr_top.v
FLAT_TOP_SPEF=.../cpr_top_eco/final/cpr_top.spef
FLAT_PART_NETLIST=.../cpr_part/final/cpr_part.v
FLAT_PART_SPEF=.../cpr_part/final/cpr_part.spef NUM_CORES=6`` took these
overrides as given (23 s). It times the router's SPEF of each level, as the
1.3 record did, and ended with ``FAIL flat timing`` on func at SS:

.. list-table:: Flat timing at 800 ps (ps)
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Failing
     - Setup outside the partitions
     - Hold
     - Hold inside, across
     - Clock spread
   * - func SS
     - -74.0
     - 2,342 (174 top, 542 in each copy)
     - -59.9
     - +24.4
     - +26.8, +58.8
     - 61.5
   * - func FF
     - +91.5
     - 0
     - +91.5
     - +8.9
     - +8.9, +27.5
     - 40.3
   * - shift SS
     - +428.7
     - 0
     - +428.7
     - +24.4
     - +26.8, +58.8
     - 61.5
   * - shift FF
     - +553.2
     - 0
     - +553.2
     - +8.9
     - +8.9, +27.5
     - 40.3

The worst path inside is the rotator's ``re_cos[14]`` in every copy, and
outside it is the same angle step as in the top's own timing. Both are
exactly 88.8 ps below the 1.3 flat figures (+14.8 and +28.9 ps).

The release figures at 800 ps
-----------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 888.8 ps (1.3 sign-off)
     - 800 ps (this study)
   * - partition, worst setup
     - +19.7
     - -69.2
   * - top, worst setup
     - +35.7
     - -53.3
   * - flat, inside the partitions
     - +14.8
     - -74.0
   * - slice exchange inputs
     - +88.7 (hand-off check, +88.4 in sign-off)
     - +3.5 (about -0.4 with sign-off's reference)

The internal paths do not change with the period, and the uncertainty,
setup checks and derates do not either, so every register path loses the
full 88.8 ps. The partition's worst goes from +19.7 to -69.2 ps on the same
path, ``u_phases.g_phase[7].cos_value[1]`` to
``g_lane[1].g_phase[7].u_rotator.re_cos[14]``, and the top's from +35.7 to
-53.3 ps on the angle step ``stage_x[7][7]`` to ``stage_y[8][23]``. The
slice exchange keeps its 578 ps outside, so its share inside shrinks from
310.8 to 222 ps and its inputs also lose 88.8 ps, from +92.3 to +3.5 ps in
this study. A partition port loses only 70% of the 88.8 ps (62.2 ps, seen on
``out_data[5]``, +233.6 to +171.5 ps), because its outside budget shrinks
with the period.

What the study suggests
-----------------------

Synthesis builds its adder trees and carry networks from the clock that it
is given, so the next synthesis at 800 ps may replace the ripple carries
above by wider networks. We expect a 17-bit carry network of four or five
levels of about 25 ps, where the ripple takes 33 to 40 ps a bit. That would
cover the paths whose miss lies in a ripple: ``rotator``, ``cancel``,
``final_rotator``, ``tap_derotator``, ``window``, ``distance``,
``pilot_window``, and in ``master_update`` the angle steps, the entry's sums
and the ``derotated_re`` chain. It would not cover ``test_phases`` (fan-out
and table), the error and ``slot`` paths of ``master_update`` (fan-out,
selects and tables), ``unwrap`` beyond its short add, the pilot store's late
clock, ``pilot_window``'s 51 ps of clock loss, or the slice exchange, which
has no logic. A sum ends at a register, so a product keeps its form within
its own stage. Only a trial synthesis at 800 ps can confirm any of this, and
none was run. Adding a pipeline stage would spend one of
the two spare cycles and change the 24-cycle latency that the specification
states, so the list keeps to changes that leave every pin's cycle behavior
as it is.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Group
     - Best fixed by
     - Reason from the data
   * - rotator
     - RTL, then the duplicated register
     - The product stage misses by 69 ps and the sum stage after it has
       +469 ps. Keeping the product as two carry-save rows and adding them
       in the sum stage moves the ripple there. A copy of each test
       phase's cosine and sine register per lane halves the fan-out of 13
       and removes the 41 ps repair buffer. Skew is not the choice, because
       the rotator's registers have as little as 9.6 ps of hold at FF.
   * - cancel
     - RTL, a tap register per lane
     - The tap register drives both lanes' products through a buffered
       fan-out of 21 (52 ps), and its own input has only +8.1 ps, so an
       earlier launch is not possible. The sum stage after has +239 ps for
       the carry-save rows.
   * - final_rotator
     - RTL or the clock
     - Its registers have +648 ps before and +507 ps after, so the product
       can move its ripple into the next stage, or a bounded skew can give
       it the 63 ps.
   * - tap_derotator
     - RTL, a register per product pair
     - ``west_cos`` drives 21 loads, and the angle stage before it misses by
       14 ps, so the launch cannot move. The sums after have +294 ps.
   * - window and distance
     - RTL and synthesis at 800 ps
     - They form a chain of two failing stages (the paths out of the
       distance registers fail by up to 22.6 ps, those into the window's
       launching distance registers by up to 32.9 ps), so skew only moves
       the miss between them. Both are adder forms that synthesis rebuilds.
       Distance's launching registers have +526 ps, so a bounded skew of
       40 ps there fixes distance alone.
   * - unwrap
     - RTL, inside its stage
     - The 8-bit wrapping add is fixed by the architecture, but the table
       behind it is not. Reading the cosine and sine of every candidate
       phase in parallel with the argmin and letting the index select one
       keeps the add and its select in the cycle. There is +64.6 ps before
       and +23.4 ps after, too little for skew.
   * - test_phases
     - RTL, a duplicated center register
     - ``center_next`` drives 46 loads over 147 um of wire, the known risk
       of the center's fan-out to the rotators. A copy per pair of test
       phases bounds it. An earlier launch (+164 ps before) also works but
       eats hold at FF on the paths out of the tracker.
   * - master_update, angle steps, entry and ``derotated_re``
     - synthesis at 800 ps, then RTL
     - Each step is a 24-bit add with a ripple carry, and consecutive steps
       fail, so skew has nothing to move. A carry network per step is what
       synthesis builds at a tighter clock. More stages would change when
       the angle is ready, which the specification times between the
       neighbor's last word and the master load. The entry's
       ``master_entry`` fan-out of 25 also wants a copy of the register.
   * - master_update, error and ``slot``
     - RTL, duplicated registers
     - The sign of ``stage_y[10]`` drives 18 loads over 198 um through a
       repair buffer, and the step before it also fails (-32.6 ps).
       ``slot[0]`` drives 11 loads through a repair buffer into selects and
       tables. A copy of each register per group of loads removes the
       buffers and keeps every cycle.
   * - pilot_test
     - the clock, or RTL
     - Its launching registers have +267 ps and its capture registers +225
       ps, so a bounded skew of 45 ps closes it, at the cost of hold
       buffers on the short paths into the delayed registers.
   * - pilot store reads
     - the clock
     - The macro's clock costs its reads 36 ps (346.5 ps late at its pin
       against 290.2 ps early at the capture). An earlier branch for it by
       30 ps gains on the reads and on the input hold (+25.7 ps at FF),
       and the input setup has +190 ps to give.
   * - pilot_window
     - the clock
     - 51 ps of clock loss on a 29 ps miss. Its capture registers, behind
       ``u_gate_hold``, arrive early, and the paths out of them have +120 ps.
       A bounded skew of 35 ps closes the group, and synthesis at 800 ps
       closes it anyway.
   * - slice exchange inputs
     - sizing, with the floorplan kept
     - The registers already sit at the pins (18 um from ``slx_in[32]``).
       Of the 116 ps inside, 93 ps are three hold buffers that give 42.5 ps
       at FF where 19 ps were missing (hold +23.9 ps at FF). One buffer
       fewer leaves about +10 ps of hold and 31 ps more setup. The next
       routed build's repair works at 800 ps and can make this choice
       itself. Clock skew is the weaker lever, because an earlier capture
       clock gains at FF only about 1/1.7 of what it costs at SS, and no
       logic in the path can give time.

Sizing and VT help none of the arithmetic groups much. ``FAx1`` is the kit's
only full adder, and a move of the chains to SLVT was not measured here
against the 25% limit.

The plan and what came of it
----------------------------

The plan took the cheapest well-founded fix for each group first and judged
it on the layout before the next.

.. list-table::
   :header-rows: 1
   :widths: 22 34 44

   * - Fix
     - Groups
     - Result on the 800 ps builds (sign-off, ``--only slack``)
   * - synthesis and layout at 800 ps, no RTL change
     - the ripple carries: rotator, cancel, final rotator, tap derotator,
       window, distance, master update's steps, pilot window
     - partition +19.4 ps setup, +7.6 ps hold; the worst path is now a
       cancellation product (``east_ir`` to ``result_im``) with a wide
       carry network, and no rotator path is among the worst
   * - RTL: a copy of each test phase's sine and cosine register per lane
       (H6)
     - rotator, test phases
     - partition +20.5 / +7.5 ps; the largest fan-out of a cosine bit 12
       (24 in 1.3), and no repair buffer on it
   * - clock: branches moved to the net that cancels their offset (H5)
     - pilot window, pilot store, pilot test; the top's port registers
     - top +3.0 / +9.1 ps, the clock check passes at every corner
   * - the flow's estimates fitted to sign-off's extraction (H7)
     - every group, through repair
     - partition +9.4 / +9.7 ps; top skew 43 ps (68 before); the slice
       exchange then missed by up to 6.7 ps
   * - floorplan kept, the slice exchange closed 10 ps inside its budget in
       the flow's constraints
     - slice exchange inputs
     - top +14.8 / +7.1 ps
   * - clock: each branch move timed again before it stays (H5)
     - the top's register skew, the pilot window and master phase branches
     - top +15.0 / +8.9 ps, skew 46.1 ps (71.0 before)

No further RTL change was needed: the carry-save products, the tap and
center copies and the parallel table of the unwrap in the table above stay
unbuilt, since the groups they address met at 800 ps once synthesis had the
grade's clock. Sizing and VT came from the flow's repair alone (the SLVT
share is in the release record).

Checks of the scripts
---------------------

.. list-table::
   :header-rows: 1

   * - Bad input
     - Result
   * - a copy of the partition's SPEF with ``*DIVIDER .``
     - the session stopped at the divider, which the timer takes as ``/``
       only, exit 1
   * - a copy of the func SDC with a false path to ``no_such_register/D``
     - two ``FAIL cpr_part func SS: constraints:`` lines, the missing pin
       and the empty false path, the session's result ``FAIL``, exit 1
   * - a SPEF that does not exist
     - ``Missing input ...``, exit 1
   * - a units table with ``-23l0.2`` as TNS
     - ``FAIL .../units.tsv:4: '-23l0.2' is not a number``, exit 1
   * - a stage row with a field missing
     - ``FAIL .../stages.tsv:3: 22 fields, not 23``, exit 1
   * - a session whose result is ``FAIL``
     - ``FAIL .../session.tsv: session result FAIL: ...``, exit 1
   * - a session without its ports table, or with an unknown line
     - ``FAIL .../ports.tsv: missing`` and ``unknown line``, exit 1

Not run: a trial synthesis at 800 ps, the TT corner, sign-off itself at the
new period, and any timing of a layout other than release 1.3. No figure
here rests on an estimated wire, but every memory figure rests on the
memories' single typical view with its 10% derate, so those are estimates.
