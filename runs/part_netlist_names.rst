Partition netlist names
=======================

The first whole sign-off run on the routed partition stopped in every check
that reads the final netlist (structure, equiv, rtl, crossings, power and
what follows from it):

.. code-block:: text

   ERROR rtl  error run: yosys exited with 1: .../layout/final.v:144363:
   ERROR: Cannot add cell `\macro_clock_0' because a signal with the same
   name was already created at .../layout/final.v:30946.7-30946.20!

The clock hook had named the leaf buffer of each register file and the net
that it drives alike (``macro_clock_0``). The layout database allows that,
but Verilog does not. The buffers are now ``macro_clock_buffer_k`` and
their nets ``macro_clock_k``. A scan of the final netlist finds no other
name that is both a cell and a wire (29,980 cells, 33,984 wires), and the
next run read the netlist in every check.

The placed flow does not write these cells, so the CI path could not have
shown this. Only the final netlist carries them.
