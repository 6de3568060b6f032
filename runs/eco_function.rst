Functional ECO: tests of LOCK_LOSSES
====================================

The ECO adds the read-only register ``LOCK_LOSSES`` (0x205). The pilot-position
search exports its ``lock_lost`` term, the estimator and the top pass it on,
and ``cpr_port_core`` counts it in 16 bits, saturating at 0xFFFF, with the
synchronous clear of its ``rst_n``. The RTL change is ``eco/lock_losses.patch``
and the bench change ``eco/lock_losses_tb.patch``. Both are applied to the copy
in ``build/cpr_top_eco/source`` by ``make eco-source LEVEL=cpr_top``, and
everything below ran on that copy. The released ``rtl/`` and ``tb/`` are
unchanged.

Read timing
-----------

The count and ``STATUS.locked`` change together, at the end of the cycle in
which the result of the fourth missed pilot takes effect (cycle ``t + 4`` of
the pilot at pair time ``t``). A register read takes its value in the cycle in
which the core performs the access, the cycle before ``core_ack`` rises. A
read performed in the cycle that counts a loss therefore returns the count
before that loss, and a read performed one cycle later returns the count
after it. We saw both sides:

.. list-table::
   :header-rows: 1

   * - Where
     - Read performed in
     - Returned
   * - ``lock_losses`` run, second loss counted in cycle 619
     - cycle 619
     - 1 (before)
   * - same run with the ``X`` line moved to cycle 620 (a copy of the case)
     - cycle 620
     - 2 (after)
   * - same run with the ``X`` line expecting 2 in cycle 619 (a copy of the case)
     - cycle 619
     - 1, and the run fails as it should
   * - unit bench, loss in the access cycle, then in the cycle before it
     - both
     - before, then after, also at 0xFFFF

A copy of the bench that printed the core's state showed the access of every
timed read in the cycle that the bench had worked out from the clock edges
(293, 484, 619, 1227 and 1609). That copy is not part of the project, because
the bench never looks inside ``dut``.

The lock_losses run
-------------------

The case ``tests/cases/lock_losses`` (1840 cycles, written by
``model/gen_cases.py``) starts at pilot entry 3 with a pilot cycle every 5
cycles, so the search misses three times and then locks. Three corrupted
pilots in a row then keep the lock, and four runs of four corrupted pilots
lose it in cycles 439, 619, 1539 and 1659, each followed by a lock on the same
entry. ``pilot_enable`` is cleared in the block from cycle 1056 with the
search locked. While it is low a burst of back-to-back pilots takes the stream
round to entry 4, so that after it is set again (block from 1376) the search
misses four times while unlocked before it locks. The model counts the losses
as the RTL does and also gives the value that a read performed in any cycle
finds.

The case format gains two commands. ``R cycle addr data`` is a read raised in
a given cycle, whose value the case keeps steady for 32 cycles. ``X cycle addr
data`` is a read that the core performs in exactly the given cycle. For it the
bench holds ``rst_n`` low a few more cycles before pair time 0 (9 here, at
most 2048), until an ``rp_clk`` edge leads to that cycle with 150 ps to spare
on both sides of every ``clk`` edge, and fails when none does. The bench then
raises the request 2 ns ahead of that edge.

.. list-table::
   :header-rows: 1

   * - Read
     - Expected
     - Shows
   * - ``LOCK_LOSSES``, raised in cycle 288
     - 0
     - lock gained, three misses while searching, none counted
   * - ``LOCK_LOSSES``, raised in cycle 480
     - 1
     - the first loss counted, three misses in lock not counted
   * - ``LOCK_LOSSES``, performed in cycle 619
     - 1
     - read in the cycle that counts the second loss
   * - ``LOCK_LOSSES``, raised in cycle 896
     - 2
     - a write of 0xFFFFFFFF to 0x205 in cycle 800 ignored
   * - ``STATUS``, raised in cycle 1120
     - 0
     - the search cleared by ``pilot_enable``
   * - ``LOCK_LOSSES``, raised in cycle 1216
     - 2
     - the clear neither counted nor cleared the count
   * - ``LOCK_LOSSES``, raised in cycle 1600
     - 3
     - misses while searching again not counted, the third loss counted, and
       a reset of ``rp_rst_n`` alone in cycle 1440 kept the count
   * - ``LOCK_LOSSES`` at the end
     - 4
     - the fourth loss
   * - ``LOCK_LOSSES``, raised in the first cycle after a ``rst_n`` reset
     - 0
     - the reset clears it

The run takes 0.18 s in Verilator (18 us simulated, most of it the preload of
the pilot store), and all 13 runs together 3.4 s one after another. Sign-off's
bench check, which builds the bench and runs all 13, took 70 s. The 12
earlier runs pass unchanged on the patched RTL. The ``regport`` run still
reads 0x205 among its unlisted addresses and expects 0, which holds because
no loss occurs in it.

Unit bench
----------

``tests/eco/port_core_tb.sv`` drives ``cpr_port_core`` with ``lock_lost`` and
the request at its own inputs. It brings the count to 0xFFFE with 65,534
pulses at one a cycle, then to 0xFFFF, shows that later pulses, also those in
a read's access cycle, leave it there, reads it through the request interface
at 0x205 and clears it with ``rst_n``. It also checks the reset value, writes
of ones and zeros, the neighbors 0x204 and 0x206 and the read timing above.
It passes in the simulator (four states, 65,730 cycles, 0.25 s) and in
Verilator.

Mutants
-------

``tests/eco/mutants.py`` applies each mutant to a copy of the patched sources
and runs its tests in order until one fails. All 17 were killed:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Tests
     - Killed by
   * - increment removed
     - unit, lock_losses
     - unit
   * - count condition inverted
     - unit, lock_losses
     - unit
   * - count in every cycle
     - unit, lock_losses
     - unit
   * - saturation compare at 16'hfffe
     - unit, lock_losses
     - unit
   * - saturation removed
     - unit, lock_losses
     - unit
   * - read decode at 0x204
     - unit, lock_losses
     - unit
   * - read decode at 0x206
     - unit, lock_losses
     - unit
   * - read bits shifted up by one
     - unit, lock_losses
     - unit
   * - bits 31:16 not zero
     - unit, lock_losses
     - unit
   * - reset value 1
     - unit, lock_losses
     - unit
   * - reset removed
     - unit, lock_losses
     - unit
   * - cleared by ``pilot_enable``
     - unit, lock_losses
     - unit
   * - ``lock_lost`` tied low at the port core
     - lock_losses
     - lock_losses
   * - ``lock_lost`` taken from ``window_update``
     - lock_losses
     - lock_losses
   * - ``lock_lost`` on the third miss
     - lock_losses
     - lock_losses
   * - ``lock_lost`` also on a miss while unlocked
     - lock_losses
     - lock_losses
   * - ``lock_lost`` when ``pilot_enable`` clears the lock
     - lock_losses
     - lock_losses

Sign-off runs the top-level bench but not the unit bench, so we also ran
every mutant against the ``lock_losses`` run alone (``--tests
test=lock_losses``). It kills 15 of the 17. The two saturation mutants
survive it, since the run never comes near 0xFFFF, and only the unit bench
kills them. A reset value of 1 dies at the first read. A lost reset dies
only at the read after the final ``rst_n`` reset, because Verilator starts
the register at zero, so the reset at the start of the case cannot show it.

The script must also report what it cannot kill. Run against the ``regport``
run alone, which has no loss of lock, the two saturation mutants survive and
the script exits 1:

.. code-block:: text

   SURVIVED saturation at 16'hfffe                        by none (46 s)
   SURVIVED saturation removed                            by none (45 s)
   0 of 2 mutants killed

Coverage of the new lines
-------------------------

From the sign-off coverage run below, read with ``verilator_coverage`` from
its data files, for all 13 runs together and for the ``lock_losses`` run
alone. The figures are Verilator's point counts, that is evaluations of the
decode and cycles of the register's branches:

.. list-table::
   :header-rows: 1

   * - Line
     - All runs
     - lock_losses run
   * - ``cpr_port_core``: ``10'h205:`` read decode
     - 1560
     - 1358
   * - ``cpr_port_core``: ``if (!rst_n)`` clear
     - 1909
     - 156
   * - ``cpr_port_core``: increment branch taken
     - 5
     - 4
   * - ``cpr_port_core``: increment branch not taken
     - 290,926
     - 19,725
   * - ``cpr_pilot_search``: ``else if (lock_lost)`` taken
     - 5
     - 4

Sign-off's own figures over the whole RTL are 709 of 710 lines and 274 of
275 branches. The one point left is the ``default`` arm of the port core's
state machine, which no state code reaches. The ``lock_lost`` assignment in
``cpr_pilot_search`` is a continuous
assignment, which has no line or branch point of its own. The saturated
arm of the compare (count at 0xFFFF with ``lock_lost`` high) is reached only
by the unit bench, which sign-off does not run.

Sign-off
--------

``signoff run signoff/cpr_top_eco.toml -j 4 --only design,bench,coverage,mutants``
after ``make eco-source LEVEL=cpr_top``:

.. code-block:: text

   FAIL  design       13 of 14 items passed, 28 s
           fail bench/runs: 13 runs (at most 12)
   PASS  coverage     3 of 3 items passed, 44 s
   PASS  bench        17 of 17 items passed, 70 s
   PASS  mutants      2 of 2 items passed, 565 s
   SIGNOFF FAIL cpr_top_eco (not signed off): 3 passed; failed: design; not run: lock, gatesim, ...

We also ran sign-off's gate-level check (``--only gatesim``) on the
synthesized and the routed netlists of the ECO as they stood in
``build/cpr_top_eco`` at the time. All 13 runs passed on both, from three
random starts and from all ones:

.. code-block:: text

   PASS  gatesim      26 of 26 items passed, 177 s

The routed netlist was still being worked on, so the check has to be
repeated on the final one.

The design check fails on the run count alone: the bench has 13 runs and
sign-off takes at most 12. The other items of that check pass, among them
that the bench does not reach inside the design. Of the drawn mutants, one
lies in the new logic (``lock_lost`` stuck at 0 in the increment condition),
and the ``lock_losses`` run caught it. The three control survivors are the
ones that *Top-level testbench* already explains for the release.

What was not checked
--------------------

- The 13-run bench fails sign-off's design check until the run count is
  settled (the ``lock_losses`` run folded into an existing run, or another
  run merged).
- Only one exact read fits in a run. A second one, in the cycle after a
  later loss, found no start within 2048 cycles for the three losses we tried,
  because the ``rp_clk`` edges must fall in the right part of the ``clk``
  period at both reads. The value after a loss is shown at the top level only
  with a copy of the case, and in the unit bench.
- Saturation is not reached at the top level. With back-to-back pilots a
  loss takes at least 11 cycles, so 65,535 of them need about 720,000
  cycles, far beyond the bench's time budget.
- The bench places an exact read from the port's structure (request
  registered at an ``rp_clk`` edge, two ``clk`` flops, the access one cycle
  later). The interface document gives the two flops but not the extra
  cycle. A change of that pipeline makes the run fail at the exact read,
  not pass silently.
- Only the ``lock_losses`` run was repeated in the four-state simulator on
  the RTL (it passed, in under a minute). The other 12 were run in Verilator
  and by sign-off's gate-level check.

Twelve runs
-----------

Sign-off's design check allows a bench of twelve runs at most, and the
record above failed it on the thirteenth. The test patch now keeps the 12
runs of release 1.0: the ``lock_losses`` case is played inside the run
``midframe_restart``, after that run's own case and a ``rst_n`` restart, in
the way that ``reset_clk`` plays two cases. The restart's reset of ``rst_n`` clears
the count, so the lock-loss case starts from a count of zero. Every check
that ``midframe_restart`` made in release 1.0 is still made on its own case.
The ``regport`` run no longer takes 0x205 for an unlisted address.

Rerun on the patched copy of the sources, with ``designs/cpr_top_eco.json``
back to the 12 plusargs of release 1.0:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - sign-off design
     - PASS, 14 of 14 items
   * - sign-off bench
     - PASS, 16 of 16 items, 3.2 s of simulation for all runs
   * - sign-off coverage
     - PASS, lines 99.86%, branches 99.64%
   * - sign-off mutants
     - PASS, 30 of 30 over all modules, 17 of 20 in control logic (the
       three survivors of release 1.0)
   * - sign-off gatesim, on the synthesized netlist and the ECO's routed
       netlist (SHA-256 ``7ecaf953...`` and ``c8aaa009...``)
     - PASS, 24 of 24 items
   * - ``tests/eco/mutants.py``
     - 17 of 17 killed: 12 by the unit bench, 5 (the loss term) by the run
       ``midframe_restart``
   * - ``model/gen_cases.py --check tests/cases``, ``model/studies.py``
     - pass, 15 of 15 studies; the 11 cases of release 1.0 unchanged

The figures of the coverage table above were taken with the thirteenth run
and were not taken again. The two saturation mutants are still killed by
the unit bench alone, since the bench would need about 720,000 cycles to
reach 0xFFFF.
