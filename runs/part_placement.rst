Partition placement
===================

``make place LEVEL=cpr_part`` at commit ``e420c4d`` (P = 8), on six threads:
synthesis, the floorplan with the scan-flop swap, timing-driven global
placement and repair of slew and load, then timing per mode at SS with ideal
clocks. The outline came from the synthesized cell and macro area at 52%:
a 96.12 um square die with a 93.96 um core.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells after repair
     - 28,672 (3,605 scan flops, 5 clock gates)
   * - cell area / macro area
     - 4,052 um2 / 643 um2
   * - utilization
     - 52.4% at the start of placement, 53.2% after repair
   * - SLVT share
     - 12.2%
   * - WNS / TNS, func
     - +21.6 ps / 0
   * - WNS / TNS, shift
     - +6,523 ps / 0
   * - time
     - synthesis 16 s, floorplan 21 s, placement 31 s, checks 10 s

The worst path runs inside the cancellation, from a product register to the
sum (24 cells, mostly a full-adder chain):

.. code-block:: text

   Startpoint: u_cancel.g_lane[0].west_rr[5]$_DFF_P_
   Endpoint: u_cancel.g_lane[0].result_re[5]$_DFF_P_
                    21.61   slack (MET)

The link pins of finding R9 are registered at the pins, so the path from a
link input ends on its first register and the products start one cycle
later:

.. code-block:: text

   Startpoint: nbe_in[31] (input port clocked by clk)
   Endpoint: u_link.east_pair[31]$_DFF_P_
    266.64  266.64 ^ input external delay
     44.10  330.10 ^ input431/Y (BUFx2_ASAP7_75t_L)
            496.39   slack (MET)

   Startpoint: u_link.west_pair[0]$_DFF_P_
   Endpoint: u_cancel.g_lane[0].west_ri[14]$_DFF_P_
             42.27   slack (MET)

All four checks after placement passed: constraints match the design and
every endpoint is timed in the flow, func and shift modes, the five macros
are legal, every supply pin is connected and ``scan_en`` reaches all 3,610
scan enables. The floorplan check passed its 12 targets, and the placed
netlist was proved equal to the RTL with ``scan_en`` held at 0.

Not run: clock tree, hold, the FF corner, routing and IR drop. The timing
here has ideal clocks and placement estimates of the wires.
