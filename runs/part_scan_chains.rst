Partition scan chains
=====================

The flops are swapped to SDFH after the floorplan. Once the first global
placement has given them places, ``flow/common/scan_chains.tcl`` stitches
them into eight chains. The core is cut into eight columns of near-equal
flop count, west to east, and chain k takes column k. It runs south along
the west half of its column and back north along the east half, in bands
of six flops with the direction across a band alternating, so both ends lie
at the north edge beside the scan pins. Each scan port gets a buffer of its
own at the pin, and the buffer at ``scan_out[k]`` replaces the tie cell of
the RTL.

SDFH has only QN, so each flop passes the shifted bit on inverted. A chain
of odd length returns the pattern inverted, which the shift test must
expect. The partition has no synchronizer, so no chain can end on a first
stage. The rule is still in the stitch and in the floorplan check for the
top's sake.

First run
---------

The placed checks stopped the flow: the sixteen port buffers were made in
the database after the supplies had been connected.

.. code-block:: text

   FAIL supply pin scan_input_0/VDD is not connected
   ...
   FAIL supply pin scan_output_7/VSS is not connected

The stitch now ends with a global connect, and the next run passed.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - chains
     - 8, from ``scan_in[k]`` to ``scan_out[k]``
   * - lengths
     - 451 (chains 0 to 4, inverting), 450 (chains 5 to 7)
   * - scan flops on a chain
     - 3,605 of 3,605
   * - ``scan_en`` tree
     - the port buffer and three levels of buffers, at most 32 SE pins a net
   * - func WNS after placement
     - +17.9 ps (it was +21.6 ps before the stitch)

``make check-floorplan`` traces each chain in the DEF through buffers and
inverters and holds the count, the lengths (within one flop) and the
membership of every scan flop. It failed as it should on three broken
copies of the placed DEF: one SI pin taken off its net (chain 0 stops after
one flop), the last flop of chain 7 renamed to a synchronizer's first stage,
and the two output buffers of chains 0 and 1 swapped. ``make final`` runs the
same check on the routed DEF, where hold buffers sit in some of the links,
and it passed there too.

The placed netlist was proved equal to the RTL with ``scan_en`` held at 0
and the scan outputs removed.

``make scan-shift LEVEL=cpr_part`` at commit ``82acecd`` shifts a pattern
through the routed netlist's chains at 10 ns with the kit's cell models
and finds each chain's length and polarity from its output alone:

.. code-block:: text

   chain 0: 451 flops, inverting
   chain 5: 450 flops, not inverting
   PASS scan shift: 8 chains, 3605 flops, 707 cycles at 10.0 ns

It failed as it should on a copy with one scan input moved to another
chain (chain 6 fits no length) and on a copy with the output buffers of
chains 0 and 5 swapped. Only shifting is checked, without delays.
