Flow parasitics against sign-off's extraction
=============================================

The flow repairs timing on its own estimates of the wires. Placement
estimates take one resistance and capacitance per micron
(``set_wire_rc``), and global-route estimates take one pair per routing
layer and one resistance per via (``set_layer_rc``). Until now both came from
the platform's ``setRC.tcl``. After detailed routing the layout tool
extracts the layout itself with the platform's ``rcx_patterns.rules`` and
writes ``6_final.spef``, which becomes ``build/LEVEL/final/LEVEL.spef``.
Sign-off extracts the routed DEF again in OpenROAD (OpenRCX) with the same
rules file, after it sets the resistance of each cut layer (17.2 ohm on V1
to V3, 11.8 on V4 and V5, 8.2 on V6 and V7, 6.3 on V8 and V9). Its SS, FF
and TT files are one extraction, byte for byte. The release 1.3 record
found a top port net at 5.0 fF in the flow against 7.2 fF in sign-off, so
closure was aiming at other figures than those that sign off.

We compared the three on the 800 ps build of both levels, whose routed
DEFs have the SHA-256 ``fe2b6cc1...`` (partition) and ``1de4b408...``
(top). Nothing was rebuilt. All inputs were first copied into a folder of
their own under ``build/``, since the levels' folders are rebuilt by other
work, and the paths below (``in/LEVEL/...``) are in that copy.

What was compared
-----------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Parasitics
     - Source
   * - sign-off
     - ``build/LEVEL/parasitics/SS.spef`` (``make parasitics``)
   * - flow's extraction
     - ``6_final.spef`` of the flow, on ``6_final.odb``
   * - global-route estimate
     - ``estimate_parasitics -global_routing`` on ``5_1_grt.odb``, written
       out with ``-spef_file``
   * - placement estimate
     - ``estimate_parasitics -placement`` on the same cells
       (``5_1_grt.odb``), so it shows the wire values and not the placer

Apart from the fillers, ``5_1_grt.odb`` and ``6_final.odb`` hold the same
33,719 (partition) and 30,422 (top) instances with the same masters, so a
difference at an endpoint comes from the wires alone.

Nets were compared by ``scripts/fit_parasitics.py``. For every net it sums
the ground and coupling capacitance and the resistors of each SPEF, and it
reads each net's wire length on every layer and its vias on every cut layer
from the DEF. A least-squares fit without a constant term over the signal
nets on default rules (36,000 in the partition, 25,947 at the top) then
gives each extraction's capacitance per micron of each layer, and its
resistance per micron and per via. The script stops with the file and line
of the first line it can't read. We saw it do so on a SPEF with one
capacitor line cut short, on a DEF with an unknown word in a route, on a
SPEF that ends inside a net and with a cell LEF in place of the technology
LEF, each with exit status 1.

.. code-block:: shell

   python3 scripts/fit_parasitics.py --lef $TECH_LEF compare --def in/cpr_top/cpr_top.def \
     --reference in/cpr_top/signoff_SS.spef --net 'eq_data[67]' \
     flow=in/cpr_top/6_final.spef estimate=timing/cpr_top_SS_grt.spef calibrated=timing/cpr_top_SS_cal.spef
   python3 scripts/fit_parasitics.py --lef $TECH_LEF fit \
     --layout in/cpr_part/cpr_part.def in/cpr_part/signoff_SS.spef \
     --layout in/cpr_top/cpr_top.def in/cpr_top/signoff_SS.spef

Timing was compared endpoint by endpoint. Each session in the layout tool
read the Liberty of the corner (LVT and SLVT cells, the memory views of
``build/views``, and at the top the partition's view of that corner), the
database, then the parasitics, then ``constraints/LEVEL.func.sdc`` with
the clock tree taken as built and ``tools/flat_timer.tcl``. The constraints
come after the parasitics because the port budgets pick their reference
register from the clock arrivals. Each session wrote the worst slack of
every constrained endpoint. We took sign-off's 2,000 worst setup endpoints
at SS and its 2,000 worst hold endpoints at FF and subtracted the slack on
sign-off's SPEF from the slack of each other run. The session scripts are
not in the repository. On sign-off's SPEF these sessions gave the same
worst slack as sign-off's own timing:

.. list-table:: Worst slack in ps, func
   :header-rows: 1

   * - Level
     - Setup SS, session
     - Setup SS, sign-off
     - Hold FF, session
     - Hold FF, sign-off
   * - partition
     - 16.47
     - 16.47
     - 7.04
     - 6.89
   * - top
     - 1.76
     - 1.99
     - 10.05
     - 10.04

Sign-off's partition figures come from ``signoff run signoff/cpr_part_1250.toml
--only slack`` (into a folder of its own) on the same DEF, since the run in
``build/signoff_quick/part_g2`` was made on an earlier one. The top's come
from ``build/signoff_quick/top_g3``, whose DEF is this one.

Nets before the change
----------------------

Ratios to sign-off. The totals are over every net in all the files (36,183
in the partition and 26,261 at the top), and the per-net figures over the
nets of 0.5 fF or more in sign-off (7,793 and 7,630).

.. list-table::
   :header-rows: 1

   * - Level
     - Parasitics
     - C total
     - C per net, median (5% to 95%)
     - R total
     - R per net, median (5% to 95%)
   * - partition
     - flow's extraction
     - 1.109
     - 1.111 (1.019 to 1.223)
     - 0.979
     - 0.981 (0.974 to 0.992)
   * - partition
     - global-route estimate
     - 1.193
     - 1.179 (0.939 to 1.447)
     - 1.074
     - 1.039 (0.840 to 1.325)
   * - top
     - flow's extraction
     - 1.090
     - 1.109 (1.006 to 1.235)
     - 0.985
     - 0.986 (0.975 to 0.996)
   * - top
     - global-route estimate
     - 1.248
     - 1.239 (0.977 to 1.593)
     - 1.112
     - 1.078 (0.760 to 1.677)

.. list-table:: Capacitance per micron of routed wire (fF/um), fitted against the DEF
   :header-rows: 1

   * - Layer
     - Partition wire (um)
     - Partition, sign-off
     - Partition, flow
     - Top wire (um)
     - Top, sign-off
     - Top, flow
     - Platform's estimate value
   * - M2
     - 27,157
     - 0.172
     - 0.207
     - 33,366
     - 0.150
     - 0.173
     - 0.185
   * - M3
     - 39,799
     - 0.140
     - 0.157
     - 40,704
     - 0.126
     - 0.142
     - 0.154
   * - M4
     - 32,189
     - 0.146
     - 0.156
     - 59,913
     - 0.125
     - 0.136
     - 0.189
   * - M5
     - 18,352
     - 0.146
     - 0.158
     - 25,243
     - 0.172
     - 0.188
     - 0.172
   * - M6
     - 13,740
     - 0.152
     - 0.145
     - 56,466
     - 0.142
     - 0.145
     - 0.176
   * - M7
     -
     -
     -
     - 18,833
     - 0.173
     - 0.176
     - 0.147

Resistance agrees. Both extractions fit to the rules' values at minimum
width within 0.6% on every layer (M2 29.7, M3 31.3, M4 18.0, M5 19.0, M6
11.9 and M7 12.5 ohm/um), and their vias fit to 17.6 to 17.7 ohm on V1 to
V3 in sign-off against 17.0 to 17.1 in the flow. The platform's estimate
values are higher on the lower layers: 46.2 ohm/um on M2, 36.3 on M3 and
20.3 on M4.

Cause
-----

The final extraction differs in its engine, not in its inputs. Both read
the same rules, and the flow's extraction takes its via resistance from
``set_layer_rc -via``, whose platform values are the ones that sign-off
sets on the cut layers. (In a session without Liberty the same lines give
the vias almost nothing, and the net resistance falls to 0.40 of the
flow's. The flow always reads Liberty first.) The layout tool's extractor
then puts far more of each net's capacitance to ground and less into
coupling: 19.1 pF of ground and 3.5 pF of coupling in the partition against
sign-off's 12.0 and 8.3 pF, and 28.8 and 9.0 pF at the top against 20.8
and 13.9 pF. Short wires on M2 and M3 come out 10 to 20% high. Long wires
that run beside others on one layer come out low, and these are mostly the
port buses at the top:

.. code-block:: text

   build        net            wire (um)            sign-off   flow
   800 ps       dm_data[74]    M6 45, M5 4          7.28 fF    6.23 fF
   800 ps       eq_data[64]    M6 19, M5 5          2.91 fF    2.50 fF
   800 ps       eq_data[67]    M6 15, M5 5          2.10 fF    2.16 fF
   release 1.2  eq_data[67]    M6 35, M5 3          6.66 fF    4.43 fF

The last line is the net of the release 1.3 finding, on the release 1.2
layout, which is the same 2.2 fF apart. Nets whose capacitance is at least
60% coupling in sign-off read 1.067 (median) in the flow, against 1.10 for
the rest.

We tried to bring the layout tool's extraction to sign-off's by its own
settings, on the same session as the flow's (which reproduces
``6_final.spef``):

.. list-table:: Flow's extraction against sign-off, C total and per net (5% to 95%)
   :header-rows: 1

   * - Setting
     - Partition
     - Top
   * - as in the flow
     - 1.109 (1.019 to 1.223)
     - 1.090 (1.006 to 1.235)
   * - the tool's older extraction engines (three, all alike)
     - 1.068 (0.996 to 1.142)
     - 1.069 (0.998 to 1.148)
   * - ``-context_depth 1``
     - 1.027 (0.948 to 1.099)
     - 0.991 (0.901 to 1.088)
   * - older engine with ``-context_depth 1``
     - 0.990 (0.918 to 1.041)
     - 0.972 (0.881 to 1.028)

None of these is sign-off's engine. OpenROAD itself at ``-context_depth 1``
reads the partition 0.896 of its default, so at equal settings the layout
tool still reads 15% more. ``-coupling_threshold`` changed nothing,
and ``-cc_model 1`` moved the partition to 1.024 with a wider spread (0.915
to 1.150). We kept the flow's
extraction as it is. Our own OpenROAD script, with the same rules and cut
resistances, reproduces sign-off's SPEF of both levels byte for byte but
for the ``*DATE`` line, so sign-off's extraction can stand in wherever the
flow's final SPEF is read.

The estimates differ in their values. Against the fit over both levels, the
platform's ``setRC.tcl`` reads capacitance 16 to 48% high on M2, M3, M4 and
M6, 4% high on M5 and 15% low on M7, and resistance 13 to 56% high on M2 to
M4. Its values were fitted by the platform on
other designs. The remaining spread comes from the global routes
themselves. At the top they put 16% more wire on M2 to M4 and 17 to 19%
less on M5 to M7 than the detailed routes (the totals agree within 1%),
and no unit value can follow that.

Change
------

``flow/common/parasitics.tcl`` replaces the platform's file for every stage
of both levels (``LAYER_PARASITICS_FILE``). It holds:

* each routing layer's capacitance, fitted to sign-off's extraction of both
  levels together (``fit_parasitics.py fit`` above), and its resistance,
  which is the rules' value that the same fit reproduces,
* the means of these over the routed signal and clock wire for
  ``set_wire_rc``,
* sign-off's cut resistances for the vias. These are unchanged, and the
  flow's own extraction reads them too, so ``6_final.spef`` stays the same.
  The extraction with the new file gave the flow's per-net values to the
  sixth digit and its total resistance to 2 ohm in 8.1 Mohm.

We also fitted the capacitance against the global routes' own lengths per
layer (read by pricing one layer at a time). It gave 3.72 against 4.06 ps of
spread in the partition and 7.18 against 7.29 ps at the top, and needs one
estimate per layer, so we kept the fit against the DEF.

Nets after the change
---------------------

.. list-table:: Global-route estimate against sign-off
   :header-rows: 1

   * - Level
     - Values
     - C total
     - C per net, median (5% to 95%)
     - R total
     - R per net, median (5% to 95%)
   * - partition
     - platform
     - 1.193
     - 1.179 (0.939 to 1.447)
     - 1.074
     - 1.039 (0.840 to 1.325)
   * - partition
     - new
     - 0.963
     - 0.944 (0.740 to 1.179)
     - 0.993
     - 0.963 (0.782 to 1.194)
   * - top
     - platform
     - 1.248
     - 1.239 (0.977 to 1.593)
     - 1.112
     - 1.078 (0.760 to 1.677)
   * - top
     - new
     - 1.017
     - 1.011 (0.797 to 1.324)
     - 0.995
     - 0.989 (0.709 to 1.407)

``eq_data[67]`` now reads 2.48 fF in the estimate (3.47 before) against
sign-off's 2.10 fF.

Endpoints before and after
--------------------------

Slack of each run minus the slack on sign-off's SPEF, in ps, over
sign-off's 2,000 worst endpoints. The worst slack is the run's own.

.. list-table:: Partition
   :header-rows: 1

   * - Check
     - Parasitics
     - Worst
     - Mean
     - Std. dev.
     - Range
   * - setup SS
     - flow's extraction
     - 12.93
     - -4.98
     - 1.71
     - -11.7 to +5.4
   * - setup SS
     - global route, platform
     - 9.45
     - -10.51
     - 4.66
     - -41.2 to +6.2
   * - setup SS
     - global route, new
     - 16.82
     - -0.34
     - 4.06
     - -11.1 to +19.6
   * - setup SS
     - placement, platform
     - 9.79
     - -9.64
     - 5.34
     - -44.4 to +5.0
   * - setup SS
     - placement, new
     - 18.69
     - +1.83
     - 5.18
     - -10.4 to +21.2
   * - hold FF
     - flow's extraction
     - 6.53
     - +0.32
     - 0.27
     - -1.2 to +2.0
   * - hold FF
     - global route, platform
     - 10.01
     - +0.59
     - 1.10
     - -3.1 to +7.7
   * - hold FF
     - global route, new
     - 8.54
     - +0.07
     - 0.71
     - -4.2 to +3.5
   * - hold FF
     - placement, platform
     - 10.10
     - +0.71
     - 1.07
     - -5.3 to +7.9
   * - hold FF
     - placement, new
     - 9.34
     - +0.31
     - 0.75
     - -5.6 to +4.4

.. list-table:: Top
   :header-rows: 1

   * - Check
     - Parasitics
     - Worst
     - Mean
     - Std. dev.
     - Range
   * - setup SS
     - flow's extraction
     - 1.18
     - -4.60
     - 3.85
     - -24.3 to +15.1
   * - setup SS
     - global route, platform
     - -27.20
     - -14.68
     - 14.27
     - -115.6 to +25.4
   * - setup SS
     - global route, new
     - 5.75
     - -1.94
     - 7.29
     - -73.8 to +50.7
   * - setup SS
     - placement, platform
     - 0.29
     - -16.09
     - 18.55
     - -104.2 to +12.8
   * - setup SS
     - placement, new
     - 4.85
     - +1.32
     - 7.84
     - -35.7 to +69.3
   * - hold FF
     - flow's extraction
     - 11.22
     - +0.43
     - 0.39
     - -2.3 to +8.2
   * - hold FF
     - global route, platform
     - -3.97
     - +0.34
     - 2.77
     - -17.6 to +15.3
   * - hold FF
     - global route, new
     - 5.62
     - +0.02
     - 1.34
     - -8.0 to +14.2
   * - hold FF
     - placement, platform
     - 12.77
     - +0.87
     - 1.73
     - -4.4 to +19.1
   * - hold FF
     - placement, new
     - 12.04
     - +0.30
     - 1.15
     - -4.4 to +15.0

With the platform's values the global-route estimate read setup 10.5 ps
(partition) and 14.7 ps (top) worse than sign-off on average, and the top's
worst endpoint failed by 27.2 ps where sign-off passes by 1.8 ps. With the
new values both levels are centred within 2 ps. The flow's extraction keeps
its 5 ps of setup pessimism and its 0.3 to 0.4 ps at hold, since it was not
changed.

The largest differences that remain:

* Top, setup. ``u_estimator.u_test.product_im[5][10]`` reads 14.7 ps in the
  estimate against 88.4 ps. Its worst path crosses ``net867``
  (``rebuffer867`` to seven loads), which is routed over 157 um on M5 to
  M7. The estimate gives it 6.1 kohm and 38.0 fF (7.7 kohm before) against
  sign-off's 2.7 kohm and 32.6 fF, because its global route lies lower.
* Partition, setup. 45 endpoints read more than 10 ps better than sign-off
  (none before), at most ``u_phases.g_phase[0].g_lane[0].sin_value[5]``,
  +19.6 ps. Its last net (``_24933_``, 55 um, nearly all on M4) is 9.33 fF
  in sign-off, 5.2 fF of it coupling, and 6.93 fF in the estimate. The
  partition's M4 alone fits to 0.146 fF/um against 0.128 over both levels.
* Top, hold. The slice inputs (``u_slice.input_q[*]``) read up to 8.0 ps
  worse than sign-off (17.6 ps before).

Config lines
------------

Both ``flow/cpr_part/config.mk`` and ``flow/cpr_top/config.mk`` take:

.. code-block:: make

   # Wire parasitics of every stage's estimates
   export LAYER_PARASITICS_FILE = $(PROJECT_ROOT)/flow/common/parasitics.tcl

and the Makefile's floorplan stamp takes ``flow/common/parasitics.tcl``,
so that a change of the values runs the layout again from placement.

In the flow
-----------

Both levels were then built with the fitted file as the flow's
``LAYER_PARASITICS_FILE``, and flat timing now reads sign-off's extraction
of both levels. The figures are sign-off's (``--only slack,clocks``) and the
flow's clock report on its own extraction, on the working tree of the
commit that adopts the file.

.. list-table::
   :header-rows: 1

   * - Build
     - Partition setup / hold (ps)
     - Top setup / hold (ps)
     - Top skew, port registers (flow, SS)
   * - platform values, lane copies, branch balance
     - +20.5 / +7.5
     - +3.0 / +9.1
     - 67.5 ps, 35.7 ps
   * - fitted values
     - +9.4 / +9.7
     - -1.5 / +9.1, 6 slice-exchange inputs miss
     - 43.1 ps, 25.6 ps
   * - and the top's hold margin 10 ps (13 before)
     - as above
     - -6.7 / +8.0, 12 slice-exchange inputs miss
     - 45.1 ps, 26.0 ps
   * - and the flow closing the slice exchange 10 ps inside its budget
     - as above
     - +14.8 / +7.1
     - see the release record

The partition's repair stopped earlier on the centred estimate, so its
setup fell from +20.5 to +9.4 ps, still met. At the top the tree built on
the fitted values came out far more even (skew 43.1 against 67.5 ps). The
slice-exchange inputs were the one group that the centred estimate let
through: they keep 195 ps inside at 800 ps for their wire, hold buffers and
the clock's derate, and the layout tool's timer counts their budget from
another register than sign-off's (4 ps) and read them up to 13 ps better
than sign-off at that build. The flow's mode of the top's constraints now
closes them 10 ps inside the budget, which sign-off and the hand-off
constraints do not see.

What was not checked
--------------------

* A setup margin for the whole of repair was not tried; the slice
  exchange alone got one.
* The top's ``CTS_PARTITION_AIM_PS`` was set against the estimate with
  the platform's values and was not derived again; flat timing shows where
  the partitions' registers land.
* The flow's stage 3_5 (detailed placement) sources the platform's file
  itself. It does not repair timing. The project's own scripts that source
  ``$PLATFORM_DIR/setRC.tcl`` directly (``place_mode.tcl``,
  ``write_views.tcl``, ``flat_timing.tcl``, ``clock_report.tcl`` and
  ``write_mode_sdc.tcl`` in ``flow/common``) still read the platform's
  values.
* The flow's final SPEF, which the final clock reports read, is still the
  layout tool's extraction.
* Only func mode, the 2,000 worst endpoints of each check, setup at SS and
  hold at FF were compared. Shift mode, TT, slew and capacitance limits
  were not.
* The placement estimate was timed on the routed placement and tree, not
  at the placement stage.
* The fit rests on one build of each level. The two levels' unit
  capacitances differ by up to 0.03 fF/um (partition M4 0.146, top 0.125),
  so a much denser or sparser layout will fit differently.
