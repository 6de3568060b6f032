Partition IR drop
=================

The specification gives the partition 0.4% of static drop at the
power-virus power, with the partition fed over its M6 supply pins. The first
whole run on the routed partition read well over twice that:

.. code-block:: text

   fail drop/VDD: 1.0581 % (at most 0.4), 7.41 mV at u_window.g_memory[1].u_history.u_macro (92, 9.648)
   fail drop/VSS: 1.1183 % (at most 0.4), 7.83 mV at u_window.g_memory[0].u_history.u_macro (4.12, 37.536)

and after the fix:

.. code-block:: text

   PASS  ir  2 of 2 items passed
   drop/VDD: 0.27657 % (at most 0.4), 1.94 mV at u_window.g_memory[0].u_history.u_macro (4.12, 38.304)
   drop/VSS: 0.28757 % (at most 0.4), 2.01 mV at macro_clock_buffer_2 (85.806, 15.66)

Cause
-----

Sign-off draws 55.8 mW from the partition in the sustained part of the
power-virus run. Of that, 36 mW are the five register files, each at 7.1 to
7.6 mW: the internal power of the platform's placeholder Liberty (6.05 mW at
1.125 GHz, from 1.345 pJ on each clock pin and edge) plus the
specification's estimate of 0.9 or 1.4 mW on top. Each register file's
current enters the grid at the middle of its M4 supply rails.

The largest currents in the grid (1.2 to 1.7 mA) ran through the M5 to M6
vias of the register files' own straps, which stood 1.92 um apart and
0.12 um wide and met the M6 straps only every 5.4 um. The second hot spot
was the row ends beside the register files: with M5 straps every 5.4 um,
the 18 nm M2 rails carried the last cells' current 3 to 4 um to the nearest
strap (5.6 mV at x = 86 um, beside the east stack).

Fix
---

In ``flow/cpr_part/pdn.tcl``:

.. list-table::
   :header-rows: 1

   * - Straps
     - Before
     - After
   * - M5 over the cells
     - 0.12 um every 5.4 um
     - 0.12 um every 2.7 um
   * - M6 over the cells (the supply pins)
     - 0.288 um every 5.4 um, 18 pins a net
     - 0.288 um every 2.7 um, 35 pins a net
   * - M5 over the register files
     - 0.12 um every 1.92 um
     - 0.216 um every 0.96 um

M6 carries little signal wire here (13.6 mm of 134.9 mm), so the extra
straps cost the router nothing that showed: it still had no overflow and no
violation. The denser grid took placement's func slack from +17.9 to
+6.0 ps, and sign-off setup at SS from +23.9 to +21.8 ps.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - VDD worst drop
     - 7.41 mV (1.06%), register file 1
     - 1.94 mV (0.28%), register file 0 at (4.1, 38.3) um
   * - VSS worst drop
     - 7.83 mV (1.12%), register file 0
     - 2.01 mV (0.29%), a clock buffer beside register file 1 at (85.8, 15.7) um
   * - hot spots
     - the four history files, then the row ends beside them
     - the register files, then the row ends beside the east stack

The register files' power is an estimate: their Liberty is a placeholder
with typical tables only, and the specification's figure is added to it.
Only the partition's own drop is judged here. The drop at 1.25 times the
virus power, and the top's share with the bumps, are the IR record's.
