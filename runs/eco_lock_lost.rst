Metal-only ECO: STATUS lock_lost on the 1.2 spares
===================================================

Release 1.3 adds bit 2 of ``STATUS``, ``lock_lost``, set by every loss of
lock and cleared by a port write of one (specification, Revision history
1.3). The RTL change is one register in the port core. The layout change is
built into release 1.2's routed top by metal alone, from spare group 06. The
runs below were made in the repository's ``build/`` folder on commit
``3353ba0`` (the change file's comments were written out afterwards, with
the same edits), on release 1.2 as ``make release-1.2`` rebuilt it.

Feasibility
-----------

The change needs five terms of the release netlist: the pilot search's loss
of lock, the port's ``ACCESS`` state, the address decode of 0x201, the
write enable and data bit 2 of the held command, and ``run_rst_n``; and on
the read side the next state of ``core_rdata[2]`` and the select that loads
``STATUS`` into the read data. Synthesis renames and splits such terms, so
they were searched by function rather than by name. ``scripts/eco_terms.py``
evaluates every net of the 1.2 netlist on 16,384 random register states
with the cells' Liberty functions and lists the nets equal to each term
given in ``flow/cpr_top/eco_status_lock_lost.terms``::

   python3 scripts/eco_terms.py --netlist build/releases/1.2/build/cpr_top/final/cpr_top.v \
     --liberty '/opt/orfs/flow/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SS_nldm_*.lib*' \
     --terms flow/cpr_top/eco_status_lock_lost.terms

   access: 2 nets +_2192_ (AND3x1_ASAP7_75t_L), -_2245_ (INVx1_ASAP7_75t_L)
   status_address: 1 nets +u_port_core._0093_ (AND4x1_ASAP7_75t_L)
   command_we: 4 nets +_2190_ (INVx1_ASAP7_75t_L), -net1204 ...
   command_wdata2: 7 nets ... +net3326 (BUFx10_ASAP7_75t_L), -_0681_ (SDFHx1_ASAP7_75t_L)
   run_rst_n: 87 nets +_2251_ (INVx2_ASAP7_75t_SL), ...
   status_read_select: 1 nets +u_port_core._0163_ (AND2x2_ASAP7_75t_L)
   within lock_lost: 9 nets -net3419 (OR4x1_ASAP7_75t_L, 365 true), ..., +_2452_ (NOR2x1_ASAP7_75t_SL, 188 true), ...

Every term exists as a net. ``lock_lost`` has no net of its own in the
count's cone (synthesis merged it into the counter's enable), but
``_2452_`` carries it for the search, the estimator and the port core
alike: it is ``NOR2(net3419, _2415_)``, where ``net3419`` is low exactly
when a current result meets a locked search with three misses, and
``_2415_`` reads only ``symbol_total`` and ``carrier_total`` (the hit
compare). The equivalence proof after the change confirms the choice. The
read select ``_0163_`` already includes ``run_rst_n``, and the old next
state ``_0136_`` is zero whenever it is true (``STATUS`` bit 2 read zero),
so ``old | (select & flag)`` is the new next state. The script fails when a
term is true in too few vectors to tell nets apart: without the address
bias lines it printed ``FAIL status_address: true in 11 of 16384 vectors,
too few to tell nets apart; add a bias`` and exited 1.

The spare flop (``SDFHx1``) has no reset and only ``QN``. It therefore holds
the complement of the flag, so that ``QN`` is the flag, and the reset enters
the next-state gate. One group has exactly the cells this needs:

.. list-table::
   :header-rows: 1

   * - Spare
     - Function
     - Inputs
     - Output net
   * - ``spare_06_nand20``
     - access to 0x201, low
     - ``_2192_`` (ACCESS), ``u_port_core._0093_`` (address 0x201)
     - ``status_addressed_n``
   * - ``spare_06_nand21``
     - write of one to bit 2, low
     - ``_2190_`` (``command_we``), ``net3326`` (``command_wdata[2]``)
     - ``status_write_one_n``
   * - ``spare_06_nor20``
     - clearing write
     - the two above
     - ``status_clear``
   * - ``spare_06_inv0``
     - flag, complemented
     - ``spare_06_flop0_qn``
     - ``status_lock_lost_n``
   * - ``spare_06_nor21``
     - flag kept
     - ``status_lock_lost_n``, ``status_clear``
     - ``status_lock_lost_kept``
   * - ``spare_06_aoi220``
     - next flag, complemented
     - ``net2282`` (``run_rst_n``) twice, ``_2452_`` (``lock_lost``),
       ``status_lock_lost_kept``
     - ``status_lock_lost_next_n``
   * - ``spare_06_flop0``
     - flag register, D off its tie; clock leaf and chain unchanged
     - ``status_lock_lost_next_n``
     - ``spare_06_flop0_qn`` (the flag, and the chain's next SI)
   * - ``spare_06_oai220``
     - read data, complemented
     - ``u_port_core._0136_`` twice, ``u_port_core._0163_``, the flag
     - ``status_rdata2_n``
   * - ``spare_06_inv1``
     - read data
     - ``status_rdata2_n``
     - ``status_rdata2``, which replaces ``_0136_`` on ``core_rdata[2]/D``

Group 06 lies at (228.2, 127.8) um, 10.6 um from the centre of these terms.
The nearest other groups are 05 (30 um) and 26 (40 um). Where a term had
several copies, the copy with a pin nearest the group was taken: ``net2282``
(a ``BUFx3`` of ``run_rst_n`` whose nearest pin is 1.3 um from the group)
and ``net3326`` (the ``BUFx10`` copy of ``command_wdata[2]``, whose route
from (292.6, 145.3) to the coefficient store at (203, 110) passes 38 um of
the group).

Plan: ``make eco-plan LEVEL=cpr_top`` applies the edits to the 1.2 database
without routing and times the new paths on wires estimated from the
placement (both corners in one session, so an estimate). Half-perimeter of
each net's pins and the worst path through the new nets:

.. list-table::
   :header-rows: 1

   * - Net
     - Pins
     - Span (um)
   * - ``_2192_``, ``u_port_core._0093_``, ``_2190_``
     - 6, 7, 6
     - 9.2, 13.8, 10.7
   * - ``net3326``
     - 4
     - 126.6
   * - ``net2282``
     - 26
     - 32.9
   * - ``_2452_``
     - 5
     - 2.8
   * - ``u_port_core._0136_``, ``u_port_core._0163_``
     - 3, 8
     - 24.7, 10.9
   * - ``status_rdata2``
     - 2
     - 23.9
   * - the six other new nets
     - 2 each
     - 0.3 to 3.6

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Setup, slow (ps)
     - Hold, fast (ps)
   * - ``spare_06_flop0/D``
     - +180.2 (from ``symbol_total[4]`` through ``lock_lost``)
     - +41.9 (the flag's own loop)
   * - ``u_port_core.core_rdata[2]/D``
     - +73.6 (from ``command_addr[2]`` through the old next state)
     - +33.0 (from the flag)

Every new path had margin on estimated wires, so no spare buffer was put in.

The ECO
-------

``make eco LEVEL=cpr_top`` applies ``flow/cpr_top/eco_status_lock_lost.tcl``
to the rebuilt 1.2 database (``flow/cpr_top/eco.mk``): 29 edits, 9 spares,
8 new nets, 19 nets touched (the 8 new ones, the 9 existing nets above and
the group's two tie nets, which lost inputs). The router routed the
touched nets again, 2 violations in its first pass and 0 after the first
optimization pass, in about a second, and changed one neighbour,
``_2246_`` (an inverter output beside ``_2192_``), at one access point: an
M3 segment split at a via moved by 0.07 um, with a small M2 patch. Sign-off
therefore counts 20 nets rerouted (read by comparing the NETS sections of
the frozen check's start and final DEFs). The summary lists every touched net
(``build/cpr_top_eco/final/metal_eco_summary.txt``), and the hand-off spare
list marks the nine cells ``used``.

``make eco-paths LEVEL=cpr_top``, on the flow's extraction of the routed
change, one session a mode and corner:

.. list-table::
   :header-rows: 1

   * - Net
     - Routed (um)
     - func setup SS
     - func hold FF
     - endpoint
   * - ``status_addressed_n``, ``status_clear``
     - 1.0, 0.3
     - +294.0
     - +70.9
     - flag D
   * - ``status_write_one_n``
     - 0.5
     - +475.2
     - +117.3
     - flag D
   * - ``status_lock_lost_n``
     - 0.8
     - +699.5
     - +42.1
     - flag D
   * - ``status_lock_lost_kept``
     - 2.3
     - +294.0
     - +42.1
     - flag D
   * - ``status_lock_lost_next_n``
     - 3.7
     - +202.8
     - +42.1
     - flag D
   * - ``status_rdata2_n``, ``status_rdata2``
     - 1.5, 24.0
     - +115.8
     - +31.6
     - ``core_rdata[2]/D``
   * - ``_2452_`` (touched)
     - 2.8
     - +92.3
     - +62.1
     - ``u_search.locked/D``
   * - ``u_port_core._0136_`` (touched)
     - 24.9
     - +115.8
     - +74.1
     - ``core_rdata[2]/D``
   * - ``net3326`` (touched)
     - 129.1
     - +499.8
     - +63.6
     - coefficient store ``wd_in[2]``
   * - ``spare_06_flop0_qn`` (touched)
     - 2.7
     - +685.9
     - +27.3
     - next chain stage's SI

In shift mode every one of these paths has more than 9.2 ns of setup slack
and the same hold slack as in func. On the 1.2 layout, timed the same way,
``core_rdata[2]/D`` had +211.0 ps of setup and ``u_search.locked/D`` +104.5
ps, so the read data lost 95 ps to two gates and 48 um of wire, and the loss
of lock 12 ps to one more load. Neither is near the design's worst path.

Sign-off of the ECO'd top (``signoff/cpr_top_eco.toml``, ``--only
frozen,goals,equiv,rtl,slack``, first build):

::

   PASS  frozen       7 of 7 items passed, 41 s
   PASS  slack        42 of 42 items passed, 44 s
   PASS  equiv        6 of 6 items passed, 45 s
   PASS  rtl          7 of 7 items passed, 113 s
   cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 20
   setup_slack_ns=0.035686 hold_slack_ns=0.011789

``equiv`` compares the ECO'd netlist with the synthesized 1.3 RTL, and
matched the spare flop to ``status_lock_lost`` by its function. The goals
failed in that partial run only because the limits' other goals need a
whole run. ``make scan-shift LEVEL=cpr_top LAYOUT=eco`` passed through all
36 chains (17,704 flops, the spare flop among them in chain 32).

A second change is refused on a used spare: the same change file applied to
the ECO'd database stopped with ``[ERROR FLW-0935] Metal ECO: spare
spare_06_nand20 has input A on _2192_, not on its tie nets, so it is in
use.``

Traps met
---------

- The spares are dont_touch, and the database refuses to disconnect a pin
  of such a cell: the stage clears the mark before it takes the spare off
  its ties.
- The rebuild of 1.2 runs sign-off's extraction for the top's hand-off, and
  that needs the memory views first (``make macro-views``), or the run
  fails with no file ``build/views/fakeregfile_32x46.lib``.
- The 1.2 top's hand-off SPEF carried the time of its sign-off run, so its
  manifest could not be rebuilt (run record *Release builds*, Release 1.3).
- The timer's path slack is in the library's unit (ps), not in seconds.
- The touched nets were routed again in full, ``net3326`` (129 um) too.
  One untouched neighbour's wire changed at a pin access, which the frozen
  check allows (wires are not frozen, only the base layers), so the held
  wires method was not needed and was not tried.

Not tried: a change that needs a spare buffer on a long new net, and a
second change on top of this one (only its refusal of a used spare).
