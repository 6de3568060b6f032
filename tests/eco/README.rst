Tests of the functional ECO
===========================

The ECO adds the read-only register ``LOCK_LOSSES`` (0x205), which counts the
losses of lock of the pilot-position search. Its RTL and bench changes are
patches in ``eco/``, so everything here runs on the patched copy that
``make eco-source LEVEL=cpr_top`` leaves in ``build/cpr_top_eco/source``.
The top-level bench covers the register with the ``lock_losses`` case, and
the two tests here add what that case cannot reach in a few seconds.

Bench of release 1.1
--------------------

The bench keeps the twelve runs of release 1.0, with the same plusargs, since
sign-off takes twelve runs at most. The ``lock_losses`` case runs as a second
case in the ``midframe_restart`` run:

.. list-table::
   :header-rows: 1

   * - Run
     - Cases
     - Change from 1.0
   * - ``midframe_restart``
     - ``midframe_restart``, then ``lock_losses``
     - The first case runs as in 1.0, to its end reads. ``lock_losses``
       then starts from a case reset of its own.
   * - ``regport``
     - ``reload``
     - 0x205 is read and written with the registers, no longer with the
       unlisted addresses. It must read 0 after power-up, after writes of
       ones, with ``CONTROL`` set and no traffic, and after a reset of
       ``rst_n``.
   * - the other ten
     - as in 1.0
     - none

We chose ``midframe_restart`` because its case is the release's stream about
the search keeping and losing lock (three corrupted pilots that keep it, four
that lose it), and the run now holds all five losses of lock that the bench
makes (the coverage data count five increments, all in this run). It also
has no port traffic of its own once configured, so nothing competes with the
timed reads of ``lock_losses``. ``reset_clk`` ends its first case in
mid-traffic, and ``regport`` reads the stores during traffic, which would have
to be kept off the new case's reads.

The two cases share the same pilot preload, which the bench now writes once.
A preload that an earlier case of the run already wrote with the same value is
skipped, so ``midframe_restart`` starts at the same time as in 1.0 (preload
done at 15,468.2 ns in both) and runs the same steps. With ``+case=`` either case
runs alone, for example ``+test=midframe_restart +case=lock_losses``.

``lock_losses`` uses two commands of the case format that release 1.0 did not
have, ``R`` (a read raised in a given cycle) and ``X`` (a read performed in
exactly a given cycle), as *Test cases* describes. For the ``X`` read the bench
holds ``rst_n`` low for a few more cycles before pair time 0 (9 in this run),
until an ``rp_clk`` edge leads to that cycle with 150 ps to spare on both sides
of every ``clk`` edge. That delay is made only in a case reset, so a case with
``X`` lines is never entered by the mid-traffic restart of ``reset_clk``. It
starts from its own reset, and the case before it runs to its end first.

Besides its reads, ``lock_losses`` brings two steps of its own. A reset of
``rp_rst_n`` alone falls 96 cycles after the last timed write (cycle 1440), and
the next read must still find the count. After the end reads a reset of
``rst_n`` must clear the count, for a read raised in the first cycle after it.

Unit bench
----------

``port_core_tb.sv`` drives ``cpr_port_core`` alone, with ``lock_lost`` and the
request at its own inputs, so it needs neither a force nor a path into the
hierarchy. It shows that:

- the count reads 0 after reset, and the other status inputs and
  ``window_update`` leave it alone,
- each cycle with ``lock_lost`` high adds one, and a read at 0x205 returns the
  count in bits 15:0 with bits 31:16 zero, while 0x204 and 0x206 are unchanged,
- a read performed in the cycle in which a loss is counted returns the count
  before that loss, and a read performed one cycle later returns the count
  after it,
- writes of ones and zeros to 0x205 are acknowledged and ignored, and leave
  the read data at zero,
- 65,534 losses at one a cycle bring the count to 0xFFFE, the next to 0xFFFF,
  and later losses, also those that meet a read, leave it at 0xFFFF,
- a reset of ``rst_n`` clears it, also with ``lock_lost`` high during the
  reset, and the count starts again from 0.

The core performs a register read in the cycle just before ``core_ack``
rises, and the bench checks that this comes four cycles after the request,
since the read timing above rests on it. The run prints ``PORT CORE PASS``
or ``PORT CORE FAIL`` as its last line. It takes about 66,000 cycles.

To run it with the simulator (four states), after ``make eco-source``::

   make eco-unit LEVEL=cpr_top

Mutants
-------

``mutants.py`` applies each of its hand-written mutants of the new logic to a
copy of the patched sources, builds the benches that should catch it with
Verilator and runs them. It prints ``KILLED`` or ``SURVIVED`` for each mutant
and exits 1 if any survives, or 2 if the tests fail on the unmutated sources
or a mutant no longer matches the text it replaces::

   make eco-mutants LEVEL=cpr_top
   python3 tests/eco/mutants.py --out DIR --only saturation
   python3 tests/eco/mutants.py --out DIR --tests test=regport

``--tests`` runs every mutant against other tests instead of its own, which
shows how much a test can see. A mutant of the port core is run against the
unit bench and then the ``midframe_restart`` run, and one of the search or the
top's wiring against that run alone. A run that hangs for two minutes counts
as a kill. The whole list takes about 8 minutes on four threads, most of it
in building the top-level bench once for each mutant.
