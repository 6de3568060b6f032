Register port across one-sided resets
=====================================

Two faults of the register port were found with the top-level testbench at
``clk`` 800 ps and ``rp_clk`` 10 ns. A reset of ``rst_n`` while ``rp_req``
was still high cleared the core's request synchronizer and state but not the
front end's request level, so after the reset the core took the old request
as new, performed it again with whatever command was then on the pins, and
acknowledged it a second time. A write of 0x4 to ``STATUS`` was performed
twice and its second acknowledge was taken by the next transfer, and in
another trial ``COEF[0][3]`` read d25c5638 where the plan held 00000000. A
reset of ``rp_rst_n`` alone cleared only the front end, while the core's
state ``ACCESS`` went on waiting for a cycle without a pilot. When the burst
ended, the cut write was performed (``PILOT[e]`` read f9c42240 instead of
b2a3212f), a ``CONTROL`` write after the reset waited for the burst and was
never performed, and with the requester idle the core's one-cycle
acknowledge reached ``rp_ack`` with ``rp_req`` low in about a tenth of the
trials.

Fix
---

The clk side's handshake registers (request synchronizer, state, command
and read data, acknowledge) now take ``rp_rst_n`` through a synchronizer on
``clk`` and one more register, and no longer ``rst_n``. The extra register
makes every handshake flop take the reset at the same edge: a review of the
change showed that without it a port reset falling in the cycle of a
coefficient row read cleared the command flops one edge before the state,
and the write-back went to row 0. No access is performed while the ``clk``
domain is in reset, an access whose request falls is dropped, and the
acknowledge is a level held only with the request. The configuration and
status registers keep the ``rst_n`` reset.

Tests
-----

.. list-table::
   :header-rows: 1

   * - Test
     - Old port core
     - Repaired
   * - port core unit bench, 11 new tests
     - 8 fail (3 show behavior that was already right)
     - PASS, 71,033 cycles
   * - port core mutants
     - n/a
     - 52 of 52 killed (19 new)
   * - testbench run ``reset_clk`` (16 trials of ``rst_n`` in each phase)
     - FAIL
     - PASS
   * - testbench run ``reset_rp`` (31 trials of ``rp_rst_n`` cutting a
       pilot write in a burst)
     - FAIL
     - PASS
   * - the other 10 runs
     - PASS
     - PASS

The bench's new monitor in every run checks one acknowledge per request, and
that ``rp_ack`` never rises with ``rp_req`` low. One older check was widened
from three to four ``rp_clk`` edges: an access performed just before ``rst_n``
falls keeps its acknowledge, which can reach ``rp_ack`` on the third edge of
the reset. Seed sweeps on the repaired port passed 400 Verilator and 60
simulator runs.

Not checked: whether ``rst_n`` fell between a coefficient write's read and
its write-back cannot be seen at the pins. The front end still drives its
synchronous resets straight from its synchronizer, so a ``rp_rst_n`` falling
just before an ``rp_clk`` edge can clear some ``rp_rdata`` bits at that
edge while ``rp_ack`` stays high for one cycle. The interface document
promises zeros from the second edge.
