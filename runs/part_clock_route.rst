Partition clock tree and route
==============================

``make final LEVEL=cpr_part`` takes the placed partition through detailed
placement, the clock tree, global and detailed route, filler cells, the
final database and the GDS merge, on six threads.

Clock tree
----------

The tree starts at the ``clk`` pin in the middle of the north edge and is
built of LVT buffers with its skew bounded at 30 ps. The ten clock pins of
the register files come off the clock before the tree is built. Each
register file then gets a copy of the leaf buffer of its nearest ungated
register, fed from the same net, so that the macros are clocked with the
registers and not on a tree of their own. The constraints are read again
against the built tree, so that the port budgets count from the registers'
mean arrival, and timing is repaired at SS and FF with 10 ps of hold
margin.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - insertion delay at the registers, estimated (min / mean / max)
     - 174.0 / 176.9 / 180.2 ps
     - 97.5 / 100.7 / 104.4 ps
   * - insertion delay, extracted after route
     - 162.4 / 166.0 / 170.4 ps
     - 91.4 / 95.4 / 99.5 ps
   * - skew at the registers, extracted
     - 8.1 ps
     - 8.1 ps
   * - port registers from the mean arrival, extracted
     - at most 4.4 ps
     - at most 4.1 ps

The tree has 145 buffers in five levels and 5,088 um of wire. The figures
above are midway between the early and late arrival, so that the derates
cancel, and come from ``flow/common/clock_report.tcl``. Repair after the
tree left setup at +15.0 ps and hold at +10.0 ps, with 1,065 hold buffers.
In the final netlist, over half of the 1,359 hold buffers end on a scan
link, from one QN to the next SI a few microns away, or on an input of a
register file, whose hold time is 50 ps.

Pin access of the register files
--------------------------------

The first global route stopped before routing. The router found no access
point for 784 pins of the five register files, every signal pin they have.
A register file's pins are M4 bars on a 0.048 um pitch, and with the macros
placed on the core's lower edge (y = 1.08 um, half a pitch off) they lay
between M4's tracks. ``flow/cpr_part/macros.tcl`` now rounds each macro's
y up to a multiple of 0.048 um, which moved them by at most 0.06 um, and the
route went through.

Route
-----

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - global route overflow
     - none (the first pass had 583 tracks over, all removed)
   * - tightest area
     - 84% of what detailed routing can fill, beside the east register files
   * - setup / hold at global route, SS and FF
     - +12.3 ps / +10.0 ps, TNS 0
   * - hold buffers added at global route
     - 294
   * - router violations after detailed route
     - 0
   * - signal wire
     - 134,875 um on M2 to M6, none above M6
   * - antenna violations
     - 0 (ASAP7 has no antenna rules)

Timing was met at global route, so detailed route was started at once and
needed no second pass. Stage times: floorplan 15 s, placement 20 s and its
checks 5 s, clock tree 25 s, global route 14 s, detailed route 13 s, final
database and GDS 33 s.
