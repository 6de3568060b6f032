Top placement
=============

``make place LEVEL=cpr_top`` on four threads, after ``make place
LEVEL=cpr_part``: the partition's abstract (LEF and SS and FF views
written from the placed partition, one corner per session), synthesis of the
top with the partition as a black box and cells named by module, the
floorplan with its fences, the scan-flop swap, global placement and repair,
then timing per mode at SS with ideal clocks.

First runs
----------

The first runs met the target only by chance. With small changes of the
netlist the func WNS moved between -11 and -116 ps, always on the same path:
from the slice-exchange register at the west pins, through about 215 ps of
buffered wire along the north band, into the entry stage of the angle
computation in the estimator.

.. code-block:: text

   u_slice.input_q[43] -> u_estimator.u_update.u_angle.stage_x[1][*]   -115.6 ps

The neighbor's word went straight from the pin register into the sum with
our own pilot sum and the first angle step. The slice window now ends one
cycle earlier (pairs ``32(w + 1)`` to ``32(w + 1) + 18``), so the word
reaches the estimator from a register of its own in the cycle the update is
formed. The model and the cases moved with it, and all bench runs pass.

Result
------

At commit ``d2a6a7c``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - func WNS / TNS
     - -115.6 ps / -2,535.6 ps
     - -19.57 ps / -19.57 ps
   * - shift WNS
     - 0
     - 0 (worst slack +465.6 ps)
   * - top cells
     - 19,360
     - 19,383 (2,804 um2, 8.5% SLVT)
   * - utilization of the top's core
     - 60.3%
     - 60.2%, with 37,669 um2 of partitions and memories

The one endpoint left is a step of the angle computation:

.. code-block:: text

   u_estimator.u_update.u_angle.stage_y[8][23]   -19.57 (VIOLATED)
   u_estimator.u_update.u_angle.stage_y[8][22]    +0.40 (MET)

The die is 453.6 x 151.2 um (3:1), with 6.7 um channels, an 8.6 um south
strip and a 46.4 um north band. The four checks after placement passed in
all three modes, and the 11 floorplan targets of the top passed. In the
flow's own mode, which leaves ``scan_en`` free and times it at half the
period, WNS is -85.7 ps on ``scan_en`` to the scan enables of the channel
registers; the sign-off modes hold ``scan_en`` by case analysis in func and
time it at 10 ns in shift.

Not run: clock tree, hold, routing, IR drop and equivalence of the top.
