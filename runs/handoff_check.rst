Hand-off views read back as the chip reads them
===============================================

``make handoff-check LEVEL=cpr_top`` reads the top's hand-off folder the way
chip integration will, and holds it against the routed DEF and the sign-off
run of the same layout. ``scripts/check_handoff.py`` does the reading and
the comparing, and ``flow/common/handoff_timing.tcl`` times the Liberty
view in OpenSTA. The three inputs are parameters (``HANDOFF_CHECK_VIEWS``,
``HANDOFF_CHECK_DEF`` and ``HANDOFF_CHECK_SIGNOFF``), so the ECO's views are
checked by the same command. The run ends with ``HANDOFF CHECK PASS`` or
``FAIL``, and a missing file, figure or section fails it.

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
       placement and orientation applied). Pins in the LEF alone. For
       ``VDD`` and ``VSS`` the same, and also that each M9 strap of the net
       in ``SPECIALNETS`` lies inside a LEF pin shape of that net. Every
       layer that the DEF routes on (M1 to M9) must have a LEF obstruction
       over the whole outline.
   * - constraints
     - The func SDC of the hand-off against the limits: both clock periods,
       setup and hold uncertainty, and the ``-max`` and ``-min`` delay of
       every ``eq_*``, ``dm_*``, ``slx_*`` and ``rp_*`` port. A port of
       these groups with no budget fails, unless it is a clock or is bounded
       by ``set_max_delay`` alone (``rst_n``, ``rp_rst_n``).
   * - timing
     - Sign-off ran on the routed DEF given (by the hash in its report).
       The Liberty pins against the LEF's signal and supply pins. Setup at
       SS and hold at FF of every port with a budget, timed on the view,
       against the same port's slack in sign-off.

Timing at the port budgets
--------------------------

The view is linked under a small generated wrapper and timed alone, as the
chip will time it. The clocks, the uncertainty and the scan straps come
from the hand-off func SDC, and the budgets, the port driver
(``BUFx2_ASAP7_75t_L``, on ``clk`` too) and the 10 fF load from the limits.
No derate is set, because the view's arcs already hold the block's tree and
its variation.

Sign-off counts a budget from a reference register near the mean clock
arrival, and it times that register's clock path at the derate of the
analysis: late in setup for inputs and outputs alike, early in hold. A
flat run of the release layout with the project's constraints gave exactly
sign-off's slacks (``slx_out[13]`` 179.46 ps, ``eq_data[86]`` 197.18 ps at
SS) and showed the reference at 324.4 ps in setup at SS and 164.1 ps in
hold at FF, against means of 302.2 and 176.4 ps. The wrapper therefore
starts the outside world at the mean arrival from sign-off's report
(``clock_arrival_*_func_*_ns``) times 1.05 in setup and 0.95 in hold.

The tolerance has two parts:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Part
     - Size and reason
   * - reference against the derated mean
     - 3% of the mean arrival. The reference is not exactly at the mean,
       and derated slews add to the 5%. In the flat runs the difference was
       +7.1 ps at SS (2.4%) and -3.4 ps at FF (2.0%).
   * - view tables
     - 5 ps for interpolation in the view's tables, the port slew and the
       driver's own derate. With the reference part taken off, the ``clk``
       inputs of the release views differed from sign-off by 3.5 ps at most.

This gives 14.1 ps for ``clk`` at SS, 10.3 ps at FF, and 6.8 and 6.0 ps
for ``rp_clk``. A port outside it fails, and so does a port that is missing
on either side or misses its budget on the view.

Sign-off's per-port slacks are read from its timing facts
(``timing/func/CORNER/sta.tsv``), since ``report.json`` keeps only the worst
item of each check. The facts hold the worst path of every endpoint. A port
whose register is bound by another path has no row and fails as missing.

Release 1.0 views
-----------------

On the release build's views, DEF and sign-off the check fails. The
manifest, the LEF (504 pins, 72 M9 straps a rail, M1 to M9 blocked) and the
constraints pass. The timing fails on 141 outputs in setup at SS and on one
input that sign-off has no row for.

.. list-table:: Slack in ps, view minus sign-off over each group
   :header-rows: 1

   * - Check
     - Group
     - Ports
     - View worst
     - Sign-off worst
     - Difference
     - Tolerance
   * - setup SS
     - ``eq_*`` inputs
     - 130
     - 181.3
     - 174.4
     - +3.9 to +7.9
     - 14.1
   * - setup SS
     - ``slx_*`` inputs
     - 44
     - 61.1
     - 56.7
     - +3.6 to +5.2
     - 14.1
   * - setup SS
     - ``rp_*`` inputs
     - 44
     - 4865.9
     - 4862.7
     - +2.8 to +4.1
     - 6.8
   * - setup SS
     - ``dm_*`` outputs
     - 129
     - 286.4
     - 266.0
     - +11.8 to +22.3
     - 14.1
   * - setup SS
     - ``slx_*`` outputs
     - 44
     - 186.1
     - 172.7
     - +12.7 to +15.0
     - 14.1
   * - setup SS
     - ``rp_*`` outputs
     - 33
     - 4833.3
     - 4828.9
     - +3.5 to +4.9
     - 6.8
   * - hold FF
     - ``eq_*`` inputs
     - 130
     - 20.8
     - 17.4
     - +3.3 to +6.5
     - 10.3
   * - hold FF
     - ``slx_*`` inputs
     - 44
     - 33.6
     - 27.0
     - +5.8 to +6.8
     - 10.3
   * - hold FF
     - ``rp_*`` inputs
     - 44
     - 14.0
     - 12.7
     - +1.1 to +1.8
     - 6.0
   * - hold FF
     - ``dm_*`` outputs
     - 129
     - 53.0
     - 46.9
     - +2.9 to +9.3
     - 10.3
   * - hold FF
     - ``slx_*`` outputs
     - 44
     - 46.6
     - 40.6
     - +5.4 to +6.9
     - 10.3
   * - hold FF
     - ``rp_*`` outputs
     - 33
     - 52.4
     - 48.3
     - +4.1 to +5.3
     - 6.0

The inputs agree with sign-off. The outputs do not, because the views'
clock-to-output arcs carry no on-chip variation, while their setup and hold
arcs do. The flat run with every derate set to 1 gave the view's arrival at
``slx_out[13]``:

.. list-table:: Arrival at ``slx_out[13]`` at SS, from the ``clk`` edge
   :header-rows: 1

   * - Timing
     - Arrival (ps)
   * - sign-off, 5% derates
     - 428.7
   * - flat, no derate
     - 408.3
   * - hand-off view (from its slack)
     - 409.0

So a chip that times our outputs on the SS view sees them about 5% of the
clock-to-output delay early, 19 to 29 ps at SS once the reference part is
taken off. The early arcs (the groups with an ``sdf_cond``, where the view
writer puts early times) are close to nominal too, so output hold at FF is
optimistic by up to 13 ps, which the tolerance still passes. A view written by OpenROAD's own
``write_timing_model`` from the same database carries no derate on any arc,
and the check fails it on inputs too (+25.0 to +34.6 ps for ``eq_*`` at
SS). The views are written by ``flow/common/write_views.tcl``, which this
work does not change.

``eq_pilot`` fails as missing. Its register ``u_eq.pair_pilot`` is bound in
setup by the path from ``eq_valid`` (246.2 ps), so the facts have no row
that starts at ``eq_pilot``. The view gives it 298.6 ps.

Failing inputs
--------------

Each bad input is a copy of the release folder with one file changed and
the manifest written again, as a faulty view writer would leave it. The
table gives the errors that the release run does not have.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Input
     - New errors
   * - LEF with ``eq_data[5]`` moved 1 um east
     - ``pin eq_data[5]: 1 shapes only in the LEF [M5 (78.856 151.116
       78.88 151.2)], 1 only in the DEF [M5 (77.856 151.116 77.88
       151.2)]``
   * - SS Liberty with the setup arc of ``slx_in[8]`` 100 ps larger
     - ``setup SS: slx_in[8] -28.9 ps on the view, 65.9 ps in sign-off
       (-94.8, tolerance 14.1)`` and ``slx_in[8] misses on the view by
       28.9 ps``
   * - SS Liberty without the setup arc of ``eq_data[5]``
     - ``setup SS: eq_data[5] has no constrained path in the view``

On the work tree's own ``build`` folder the check also fails: the hand-off
folder there is older than the routed DEF, its DEF is not that DEF, and 470
of the 504 pins differ.
That folder has no sign-off report, so its timing section fails as missing.
A missing sign-off folder or hand-off folder fails every section that needs
it.

Not checked
-----------

- Shift mode, TT, setup at FF and hold at SS.
- The scan ports (their setup is false in func, and their hold is not
  compared) and the resets, which have a ``set_max_delay`` bound and no
  budget.
- The GDS, netlist, SPEF and shift SDC, beyond their hashes.
- Obstructions beyond the cover of each routed layer, and cut layers.
- Polygon pin shapes, which fail as not compared.
- The view's clock tree, slew and capacitance limits and its pin
  capacitances.
- Sign-off's output budgets count from the reference at the late derate, so
  the outside capture register is taken late. A chip run that takes it
  early sees our outputs about 10% of the mean arrival (30 ps at SS)
  tighter than sign-off does.
- The facts file is sign-off's own table, whose format ``signoff help``
  does not give. A change of its format makes the check fail.

Output arcs with the derate
--------------------------

The cause of the 141 output misses is the writer of the timing views, which
derates the input checks but leaves the clock-to-output arcs nominal. The
hand-off now scales those arcs by the constraints' derate of each view's use
(``VIEW_OUTPUT_DERATE`` in ``flow/common/write_views.tcl``, 1.05 for SS and
0.95 for FF, TT nominal). The partition's abstract that the top's flow reads
is written without it, so the layout of release 1.0 does not change.

The views rewritten so from the same routed top of release 1.0, checked
against the same sign-off run, pass every section:

.. code-block:: text

   setup SS:
     group            ports  view worst  sign-off worst  difference from      to  tolerance
     dm_* outputs       129       259.9           266.0            -10.1    -0.3       14.1
     eq_pilot: no path of its own in sign-off's timing, held to the group's worst (298.6 ps on the view, at least 160.4)
     eq_* inputs        130       181.3           174.4             +3.9    +7.9       14.1
     slx_* outputs       44       165.5           172.7             -7.6    -5.0       14.1
   hold FF:
     dm_* outputs       129        41.7            46.9             -9.9    -3.2       10.3
     slx_* outputs       44        35.6            40.6             -5.6    -4.4       10.3
   HANDOFF CHECK PASS

``eq_pilot``, which has no row of its own in sign-off's facts because its
register is reported through ``eq_valid``, is now held from one side to the
worst sign-off slack of its group, less the tolerance, and no longer fails
as missing. The views of release 1.1 are checked the same way in the
release build.
