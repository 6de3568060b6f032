Hand-off views read back as the chip reads them
===============================================

``make handoff-check LEVEL=cpr_top`` (or ``LEVEL=cpr_part``) reads a
level's hand-off folder the way chip integration will, and holds it against
the routed DEF and the sign-off run of the same layout.
``scripts/check_handoff.py`` does the reading and the comparing, and
``flow/common/handoff_timing.tcl`` times both sides of the comparison. The
three inputs are parameters (``HANDOFF_CHECK_VIEWS``, ``HANDOFF_CHECK_DEF``
and ``HANDOFF_CHECK_SIGNOFF``), so the ECO's views are checked by the same
command. The run ends with ``HANDOFF CHECK PASS`` or ``FAIL``, and a missing
file, figure, script setting or timing run fails it.

What is compared
----------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Section
     - Comparison
   * - manifest
     - Every view is listed, and every listed file has its SHA-256.
   * - LEF and DEF
     - The hand-off DEF is the routed DEF given, byte for byte. The
       macro's ``SIZE`` against ``DIEAREA``. Every DEF pin against the
       LEF pin of the same name: direction, use, and the set of layer and
       rectangle pairs, both counted from the outline's lower left (DEF
       placement and orientation applied). Pins in the LEF alone. For the
       supply pins the same, and also that each strap of the net on the
       pin layer lies inside a LEF pin shape of that net. Every layer that
       the DEF routes on must have a LEF obstruction over the whole
       outline.
   * - constraints
     - The func SDC of the hand-off against the limits: the clock periods,
       setup and hold uncertainty, and the ``-max`` and ``-min`` delay of
       every port in the level's groups. A port of these groups with no
       budget fails, unless it is a clock or is bounded by
       ``set_max_delay`` alone.
   * - timing
     - Sign-off ran on the routed DEF given (by the hash in its report).
       The hand-off SPEF is sign-off's SS extraction, byte for byte but
       for the header's ``*DATE`` line. The Liberty pins against the LEF's
       signal and supply pins. Setup at SS and hold at FF of every port
       with a budget, timed on the view, against the same port timed on
       sign-off's own layout.

The port groups are ``eq_*``, ``dm_*``, ``slx_*`` and ``rp_*`` at the top,
and ``in_*``, ``mst_*``, ``cf_*``, ``nbw_*``, ``nbe_*`` and ``out_*`` at
the partition, whose budgets stand in its sign-off configuration.

Timing at the port budgets
--------------------------

Each side gets one figure a port: the worst path through it. For an input
this is the worst path that starts at the port, to any endpoint (a
register, or an output through logic); for an output, the worst path that
ends at it. A port with no constrained path on either side fails.

The sign-off side is sign-off's own layout timed again by the check. The
check reads sign-off's timing script of the corner
(``timing/func/CORNER/sta.tcl`` in the sign-off folder) for the Liberty
files, the layout database, the SPEF, the constraint files and the
variables that sign-off loaded, and builds the same session in OpenROAD:
parasitics read before and again after the constraints, propagated clocks
and on-chip variation. It runs none of the rest of that script. Timed this
way, every port whose worst path sign-off's facts also hold gave sign-off's
slack to 0.001 ps (195 ports at SS and 275 at FF of the partition), and no
fact row of a port was below the figure used.

The view is linked under a small generated wrapper and timed alone in
OpenSTA, as the chip will time it. The clocks, the uncertainty and the scan
straps come from the hand-off func SDC, and the budgets, the port driver
(``BUFx2_ASAP7_75t_L``, on the clock too) and the 10 fF load from the
limits. No derate is set, because the view's arcs already hold the block's
tree and its variation.

Sign-off counts every budget from a reference register near the mean clock
arrival, and times that register's clock at the derate of the analysis:
late in setup, early in hold, for inputs and outputs alike. The check reads
that register from the constraints of its sign-off session and its arrival
with ``report_arrival``, and starts the view's outside world at the same
time. Both sides then see the same outside world, and what is left between
them is the view's tables, the port slew and the driver's derate. The
tolerance is 5 ps for every clock.

The partition's views in release 1.2
------------------------------------

In the release 1.2 build the partition's read-back failed. With the earlier
comparison (sign-off's slack of a port taken from the endpoints whose worst
path starts at it, the outside world at the mean arrival times 1.05 or
0.95, tolerance 9.7 ps at SS) the ``in_*`` inputs read up to 35.1 ps lower
on the view, because sign-off's facts give ``in_data[7]``'s worst endpoint
(``u_link.nbe_out[7]``, 410.6 ps) under another start point and the input
register's 454.9 ps was compared instead. ``in_valid`` and ``mst_update``
had no figure of their own. With the worst path through each port on both
sides, the link and output groups still stood apart: ``nbe_*`` and
``nbw_*`` inputs +6.1 to +11.2 ps, their outputs -14.1 to -4.3 ps and
``out_*`` -12.2 to -9.7 ps at SS.

Each candidate cause was timed on sign-off's layout in OpenROAD, with
sign-off's Liberty, constraints and SPEF and one change at a time, and on
the view as the check times it:

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - Candidate
     - Figures
     - Cause
   * - reference register
     - Sign-off's reference ``g_final[1].u_rotator.im_sin[0]`` is clocked
       at 168.4 ps late at SS, against 162.9 ps for the mean (155.2 ps)
       times 1.05. At FF the reference (``g_lane[1].g_phase[5]...``) is at
       83.7 ps early, against 86.2 ps. Counting from the reference moved the
       same views by -5.5 ps on inputs and +5.5 ps on outputs at SS, and by
       -2.5 and +2.5 ps at FF.
     - yes, in the check
   * - extraction
     - Sign-off's layout and constraints with the flow's SPEF in place of
       sign-off's (reference pin held): port slacks move by -6.3 to
       +3.4 ps at SS (``nbw_out[4]`` 405.7 to 399.3 ps, ``nbe_out[11]``
       423.6 to 417.8 ps) and -1.3 to +2.9 ps at FF, and the reference
       register is clocked 2.2 ps later. Views written from sign-off's SPEF
       instead of the flow's bring the groups from -8.6 to +5.7 ps to
       -0.9 to +1.4 ps at SS.
     - yes, in the views
   * - port drivers
     - The views are written without drivers, and the check drives them
       with ``BUFx2_ASAP7_75t_L``. The view's pin capacitance holds the
       port net (``in_data[7]`` 0.67 fF, against 0.65 fF of net load in
       sign-off's timing), so the driver gives the same slew (9.7 against
       9.4 ps) and delay (1.96 against 2.05 ps). Taking the data drivers
       off raises input slacks by +4.2 to +24.8 ps on sign-off's layout
       and by +4.2 to +25.2 ps on the view, which stays 1.1 to 1.2 ps
       above sign-off's layout.
     - no
   * - clock-to-output derate and load
     - Both sides load each output with 10 fF. With the arcs scaled by
       1.05 the outputs agree within -0.9 to +0.1 ps at SS. Without the
       scaling the view reads them 13.5 to 23.2 ps high.
     - no (the derate is needed)
   * - fast-corner SPEF
     - Sign-off's ``FF.spef``, ``SS.spef`` and ``TT.spef`` are one
       extraction (ASAP7 has one rule set), byte for byte. An FF view
       written from ``FF.spef`` and one from ``SS.spef`` have the same
       bytes.
     - no

The same ports through the steps, setup slack at SS in ps:

.. list-table::
   :header-rows: 1

   * - Port
     - Sign-off's layout
     - Same, flow's SPEF
     - Flow-SPEF view, mean x 1.05
     - Flow-SPEF view, reference
     - Sign-off-SPEF view, reference
   * - ``in_data[7]``
     - 410.6
     - 411.0
     - 419.8
     - 414.3
     - 411.8
   * - ``nbe_in[26]``
     - 449.0
     - 451.3
     - 460.3
     - 454.8
     - 450.3
   * - ``nbw_out[4]``
     - 405.7
     - 399.3
     - 391.6
     - 397.1
     - 405.7
   * - ``out_data[15]``
     - 322.2
     - 318.2
     - 310.1
     - 315.6
     - 321.9

The top's read-back of release 1.2 passes with the same symmetric pattern
(``eq_*`` inputs +5.8 to +8.0 ps, ``dm_*`` outputs -7.8 to -7.2 ps,
``slx_*`` +7.6 and -7.6 ps at SS), which is the reference part again. The
top has not been checked again with the new comparison.

Fix
~~~

The check now times sign-off's layout itself and counts the budgets from
sign-off's reference, as described above. The partition's views and its
hand-off SPEF now carry sign-off's extraction, as the top's do, with each
corner written from that corner's SPEF. The top's flow reads the
partition's views before the partition is signed off, so ``make parasitics
LEVEL=cpr_part`` runs ``signoff run signoff/cpr_part.toml --only
parasitics`` into ``build/cpr_part/parasitics/run`` once the layout is
finished, and copies each corner's SPEF beside it with the header's date
emptied. Both the hand-off and the top's abstract read those copies, so the
abstract stays equal to the hand-off views, and the same layout gives the
same bytes. The extraction took 158 s and the check about two minutes.

The release 1.2 partition (``make handoff LEVEL=cpr_part`` then ``make
handoff-check LEVEL=cpr_part``, GDS unchanged) now passes:

.. code-block:: text

   == timing on the hand-off views against sign-off: PASS
      the hand-off SPEF is sign-off's SS extraction, the header's date aside
      setup SS: budgets of clk count from g_final[1].u_rotator.im_sin[0]$_DFF_P_/CLK, clock arrival 168.4 ps
      setup SS:
        group            ports  view worst  sign-off worst  difference from      to  tolerance
        cf_* inputs         33       395.9           394.6             +0.9    +1.4        5.0
        in_* inputs         33       409.9           408.8             +1.1    +1.3        5.0
        mst_* inputs        17       391.6           390.5             +0.9    +1.2        5.0
        nbe_* inputs        40       437.8           436.7             +0.8    +1.3        5.0
        nbe_* outputs       40       388.6           388.6             -0.4    -0.0        5.0
        nbw_* inputs        40       438.1           436.9             +1.1    +1.2        5.0
        nbw_* outputs       40       405.7           405.7             -0.3    +0.1        5.0
        out_* outputs       33       247.3           247.9             -0.9    -0.2        5.0
      hold FF: budgets of clk count from g_lane[1].g_phase[5].u_distance.error_im[4]$_DFF_P_/CLK, clock arrival 83.7 ps
      hold FF:
        group            ports  view worst  sign-off worst  difference from      to  tolerance
        cf_* inputs         33        11.1            10.9             -0.4    +1.0        5.0
        in_* inputs         33        11.1            11.0             -0.4    +0.3        5.0
        mst_* inputs        17        12.1            11.7             -0.4    +0.5        5.0
        nbe_* inputs        40        10.8            11.0             -0.3    +1.3        5.0
        nbe_* outputs       40        50.6            49.7             +0.9    +1.1        5.0
        nbw_* inputs        40        12.2            12.5             -0.3    -0.2        5.0
        nbw_* outputs       40        52.0            51.1             +0.9    +1.1        5.0
        out_* outputs       33        54.0            53.0             +0.9    +1.1        5.0
   HANDOFF CHECK PASS: build/handoff/cpr_part

.. list-table:: Partition, view minus sign-off at SS (setup) and FF (hold), ps
   :header-rows: 1

   * - Group
     - Before, SS
     - After, SS
     - Before, FF
     - After, FF
   * - ``in_*`` inputs
     - -35.1 to +9.1
     - +1.1 to +1.3
     - +0.8 to +2.3
     - -0.4 to +0.3
   * - ``nbe_*`` and ``nbw_*`` inputs
     - +6.1 to +11.2
     - +0.8 to +1.3
     - +0.2 to +2.8
     - -0.3 to +1.3
   * - ``nbe_*`` and ``nbw_*`` outputs
     - -14.1 to -4.3
     - -0.4 to +0.1
     - -2.0 to +2.2
     - +0.9 to +1.1
   * - ``out_*`` outputs
     - -12.2 to -9.7
     - -0.9 to -0.2
     - -0.7 to +0.7
     - +0.9 to +1.1
   * - tolerance
     - 9.7
     - 5.0
     - 7.7
     - 5.0

The partition's hand-off now differs from the release 1.2 record in its
views, SPEF and mode SDCs (the mode SDCs are written on sign-off's SPEF
too), and the top's abstract follows, since it reads the same files. A
``make final LEVEL=cpr_top`` from the RTL would build the top again on
those views. Release 1.3 does not, because its top is the metal-only ECO of
the 1.2 top, whose sign-off reads the new views.

The release build of 1.3 (``3353ba0``, run record *Release builds*) gave
the partition the figures above and the ECO'd top these, against the same
tolerance of 5 ps:

.. code-block:: text

   setup SS: budgets of clk count from u_estimator.u_update.re_cos_high[7]$_SDFF_PP0_/CLK, clock arrival 333.9 ps
     group            ports  view worst  sign-off worst  difference from      to  tolerance
     dm_* outputs       129       285.5           285.7             -0.6    +0.1        5.0
     eq_* inputs        130       216.0           215.7             -1.5    +0.7        5.0
     rp_* inputs         44      4862.1          4861.5             +0.5    +0.7        5.0
     rp_* outputs        33      4820.7          4820.5             +0.1    +0.2        5.0
     slx_* inputs        44        88.7            88.4             +0.2    +0.3        5.0
     slx_* outputs       44       181.1           181.5             -0.4    -0.3        5.0
   hold FF: eq_* inputs +0.1 to +3.5, every other group within -0.2 and +0.4
   HANDOFF CHECK PASS: build/handoff/cpr_top_eco

The top's offsets of release 1.2 (+5.8 to +8.0 ps on its inputs, -7.8 to
-7.2 on its outputs) had the partition's first cause: the outside world
started at the mean arrival times 1.05 (326.2 ps) instead of at the
reference register's own 333.9 ps. The check prints each distinct timer
warning once with its count since that build, which printed 850 lines of
the same warning on the two clocks of the top.

Failing inputs
--------------

Each bad input is a copy of a folder with one change, and the manifest
written again where the change is in the hand-off folder.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Input
     - Errors
   * - partition SS Liberty with the setup arc of ``in_data[7]`` 20 ps
       faster
     - ``setup SS: in_data[7] 431.8 ps on the view, 410.6 ps in sign-off's
       timing (+21.2, tolerance 5.0)``
   * - partition SS Liberty without the setup arc of ``in_data[7]``
     - ``setup SS: in_data[7] has no constrained path on the view``
   * - the release build's partition views and SPEF (the flow's
       extraction)
     - ``the hand-off SPEF is not sign-off's extraction`` and 52 ports
       outside the tolerance, such as ``setup SS: nbe_out[11] 415.5 ps on
       the view, 423.6 ps in sign-off's timing (-8.1, tolerance 5.0)``
   * - a sign-off folder without the FF timing script
     - ``missing: .../timing/func/FF/sta.tcl``

Earlier, with the previous comparison, the top's checks failed on a LEF pin
moved by 1 um, on a 100 ps larger setup arc and on a missing setup arc.

Release 1.0 views of the top
----------------------------

On the release 1.0 build the top's check failed on 141 outputs in setup at
SS. The views' clock-to-output arcs carried no on-chip variation, while
their setup and hold arcs did: ``slx_out[13]`` arrived at 428.7 ps in
sign-off, 408.3 ps in flat timing with every derate at 1, and 409.0 ps on
the view. The hand-off now scales those arcs by the constraints' derate of
each view's use (``VIEW_OUTPUT_DERATE`` in ``flow/common/write_views.tcl``,
1.05 for SS and 0.95 for FF, TT nominal), and the top's abstract of the
partition is written the same way.

The partition's views at 800 ps
-------------------------------

At 800 ps the partition's read-back failed on four outputs alone: the SS
view gave ``out_data[5]``, ``[11]``, ``[21]`` and ``[27]`` 12.1 to 12.4 ps
less slack than sign-off's layout (216.4 against 228.5 ps for
``out_data[11]``), and every other port was within 1.6 ps. These four are
the top bit of each lane's residual. In sign-off their worst path starts at
``valid_stage[23]``, whose inverted output (``INVx1``, fanout 13) feeds two
inputs of the ``AO32x1`` ahead of the output buffer:

.. code-block:: text

   174.02 ^ valid_stage[23]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
   288.22 ^ valid_stage[23]$_SDFF_PP0_/QN
   368.25 v _32517_/Y (INVx1_ASAP7_75t_L)
   427.56 v _32527_/Y (AO32x1_ASAP7_75t_L)
   475.94 v output552/Y (BUFx2_ASAP7_75t_L)
   228.46   slack (MET)

The SS view's Liberty marks exactly these four pins ``behind_joint_inputs``.
The layout tool, which writes the views, times the inputs of a gate that
carry one signal as switching together, and OpenSTA, which sign-off runs,
times them one by one. The flat timing had met the same difference before
(``tools/README.rst``). Written with the tool's timer set to one by one,
the views read the four outputs within 0.5 ps of sign-off, and the hold of
``mst_*`` at FF moved from -2.5 to -0.2 ps:

.. code-block:: text

   setup SS:  out_* outputs   33   228.3   228.5   -0.5   -0.1   5.0
   hold FF:   mst_* inputs    17    15.8    15.9   -0.2   +0.6   5.0
   HANDOFF CHECK PASS: build/handoff/cpr_part

The partition's layout is unchanged. The top reads the new views, so it
was built again (commit ``944010e``, with the clock branch balance of that
commit).

Not checked
-----------

- Shift mode, TT, setup at FF and hold at SS.
- The scan ports (their setup is false in func, and their hold is not
  compared) and the resets, which have a ``set_max_delay`` bound and no
  budget.
- The GDS, netlist and shift SDC beyond their hashes, and the SPEF beyond
  its equality with sign-off's.
- Obstructions beyond the cover of each routed layer, cut layers and
  polygon pin shapes (which fail as not compared).
- The view's clock tree, slew and capacitance limits and its pin
  capacitances.
- Sign-off's timing script is sign-off's own file, whose form ``signoff
  help`` does not give. The check reads only its ``set ::so::`` lines for
  the Liberty, layout, SPEF, constraints, variables and root, and fails
  when one is missing. Constraint files that those files source are read as
  they are now, not as sign-off read them. Sign-off's session also drops
  clock latencies set on pins and loads set on supply ports; the check does
  not, and the constraints set neither.
- The hand-off func SDC names another reference register
  (``g_final[1].u_rotator.re_cos[2]``) than sign-off's session does, since
  the layout tool picks it from its own arrivals. Its budgets are checked,
  its reference is not.
