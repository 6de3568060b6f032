#!/usr/bin/env python3
"""Tracking studies on the reference model; exits 1 if any expectation fails."""

import argparse
import math
import multiprocessing
import random
import sys

from channel import Traffic, decision_errors, phase_error, ramp, random_pilot_store
from cpr_model import ADDR_CONTROL, BLOCK, CARRIERS, COS, SIN, CprModel, angle8

PILOTS_ON = 1
RELOAD_ON = 2

rows = []


def check(study, measured, expected, passed):
    rows.append((study, measured, expected, passed))


def new_model(phases, store=None):
    model = CprModel(phases)
    for index, entry in enumerate(store or []):
        model.store_write(index, entry)
    return model


def errors_total(counts):
    return sum(e for e, _ in counts), sum(n for _, n in counts)


def wrap(value):
    return (value + 128.0) % 256.0 - 128.0


def first_adjust(run, carrier, after=0):
    for block in range(after, len(run.adjust)):
        if run.adjust[block][carrier]:
            return block
    return None


# Shared arithmetic

def arithmetic():
    quarter = COS[:65]

    def from_quarter(p):
        p &= 255
        if p <= 64:
            return quarter[p]
        if p <= 128:
            return -quarter[128 - p]
        if p <= 192:
            return -quarter[p - 128]
        return quarter[256 - p]

    symmetric = all(COS[p] == from_quarter(p) and SIN[p] == from_quarter(p - 64) for p in range(256))
    worst = {}
    for radius in (300, 1000, 1 << 20):
        errors = []
        for i in range(4096):
            angle = 2 * math.pi * i / 4096
            x = round(radius * math.cos(angle))
            y = round(radius * math.sin(angle))
            errors.append(abs(wrap(angle8(x, y) - angle * 128 / math.pi)))
        worst[radius] = max(errors)
    check("trig table and angle8",
          f"quarter-wave table {'gives' if symmetric else 'does not give'} the full table, angle8 error "
          + ", ".join(f"{v:.2f} at radius {r}" for r, v in worst.items()),
          "table symmetric, angle8 within 1 unit from radius 300",
          symmetric and max(worst.values()) <= 1.0)


# Frequency limit

def ramp_run(phases, rate, blocks, seed):
    traffic = Traffic(blocks * BLOCK, seed=seed)
    traffic.set_valid(0, blocks * BLOCK)
    traffic.phase = [ramp(rate), ramp(-rate), ramp(rate), ramp(-rate)]
    traffic.noise = 1.0
    stim, sent = traffic.render([])
    return traffic, sent, new_model(phases).run(stim)


def frequency_limit(phases):
    limit = phases - 1
    reach = phases + 1
    blocks = 160
    for rate in (limit - 0.5, limit, reach, reach + 0.25):
        traffic, sent, run = ramp_run(phases, rate, blocks, seed=11)
        worst = max(abs(phase_error(run, traffic, b, c))
                    for b in range(2, blocks - 4) for c in range(CARRIERS))
        errors, total = errors_total(decision_errors(run, sent, 2 * BLOCK))
        leaves = [b for b in range(2, blocks - 4)
                  if max(abs(phase_error(run, traffic, b, c)) for c in range(CARRIERS)) > 16]
        name = f"ramp +-{rate:g} units/block, no pilots"
        measured = f"max |error| {worst:.1f}, {errors}/{total} wrong decisions"
        if rate <= limit:
            check(name, measured, f"|error| <= {phases} (within the test grid), no wrong decision",
                  worst <= phases and errors == 0)
        elif rate == reach:
            check(name, measured, f"followed with the error past the grid: |error| <= 16, no wrong decision",
                  worst > phases and worst <= 16 and errors == 0)
        else:
            check(name, f"error past 16 from block {leaves[0] if leaves else '-'}, {errors}/{total} wrong decisions",
                  "error grows past 16 and slips", bool(leaves) and errors > 0)


# Window loss at block edges

def block_edges(phases):
    rate = phases - 1.5
    blocks = 100
    traffic = Traffic(blocks * BLOCK, seed=12)
    traffic.set_valid(0, blocks * BLOCK)
    traffic.phase = [ramp(rate), ramp(-rate), ramp(rate / 2), ramp(-rate / 3)]
    traffic.noise = 1.0
    stim, _ = traffic.render([])
    run = new_model(phases).run(stim)
    by_position = [[] for _ in range(BLOCK)]
    for c in range(CARRIERS):
        for t in range(5 * BLOCK, (blocks - 5) * BLOCK):
            for n in (2 * t, 2 * t + 1):
                by_position[t % BLOCK].append(abs(wrap(traffic.phase[c](n) - run.phi[c][n])))
    groups = [(0, 3), (4, 7), (8, 23), (24, 27), (28, 31)]
    cells = []
    for low, high in groups:
        values = [v for p in range(low, high + 1) for v in by_position[p]]
        cells.append(f"{low}-{high}: {sum(values) / len(values):.2f}/{max(values):.1f}")
    print(f"  symbol phase error by pair position in block, ramp {rate:g} units/block (mean/max units):")
    print("    " + ", ".join(cells))

    # pairs 8 to 23 have their whole window in the block
    inner = [v for p in range(8, 24) for v in by_position[p]]
    edge = [v for p in list(range(0, 8)) + list(range(24, 32)) for v in by_position[p]]
    inner_mean = sum(inner) / len(inner)
    edge_mean = sum(edge) / len(edge)
    # at an edge we allow one grid step, the two units by which an outer move carries the next
    # grid past its step, and the drift over half a block
    bound = 4 + rate / 2
    check(f"window loss, ramp {rate:g}", f"pairs 8-23 mean {inner_mean:.2f} max {max(inner):.1f}, "
          f"others mean {edge_mean:.2f} max {max(edge):.1f}",
          f"pairs 8-23 mean <= 1 and max <= 3, others max <= {bound:g} and mean worse than 8-23",
          inner_mean <= 1 and max(inner) <= 3 and max(edge) <= bound and edge_mean > inner_mean)


# Continuity at master updates

def master_continuity(phases, store):
    rate = 3.0
    spacing = 16 * BLOCK
    blocks = 220
    traffic = Traffic(blocks * BLOCK, seed=13)
    traffic.set_valid(0, blocks * BLOCK)
    traffic.pilots_every(spacing, 0, blocks * BLOCK, entry=0, phase=7)
    traffic.phase = [ramp(rate, start) for start in (0.0, 40.0, -70.0, 120.0)]
    traffic.noise = 1.0
    stim, sent = traffic.render(store)
    run = new_model(phases, store).run(stim, [(0, ADDR_CONTROL, PILOTS_ON)])
    anchor = next(b for b in range(blocks) if any(run.adjust[b]))
    settled = anchor + 2
    changes = [b for b in range(settled, blocks - 2) if run.master[b + 1] != run.master[b]]
    jumps = {b: abs(wrap(phase_error(run, traffic, b + 1, c) - phase_error(run, traffic, b, c)))
             for b in range(settled, blocks - 2) for c in range(CARRIERS)}
    at_change = max((jumps[b] for b in changes), default=0.0)
    elsewhere = max(v for b, v in jumps.items() if b not in changes)
    worst = max(abs(phase_error(run, traffic, b, c)) for b in range(settled, blocks - 2) for c in range(CARRIERS))
    restarts = sum(1 for b in range(settled, blocks) for c in range(CARRIERS) if run.adjust[b][c])
    errors, total = errors_total(decision_errors(run, sent, (settled + 1) * BLOCK))
    check(f"common ramp {rate:g}, pilots every {spacing // BLOCK} blocks",
          f"{len(changes)} master changes, error step at them {at_change:.1f} (elsewhere {elsewhere:.1f}), "
          f"max |error| {worst:.1f}, {restarts} adjustments, {errors}/{total} wrong",
          "no larger step at a master change, |error| <= 6, no adjustment",
          len(changes) > 0 and at_change <= elsewhere and worst <= 6 and restarts == 0 and errors == 0)


# Acquisition from mid-frame

def acquisition(phases, store, entry=37):
    blocks = 90
    traffic = Traffic(blocks * BLOCK, seed=14)
    traffic.set_valid(0, blocks * BLOCK)
    traffic.pilots_every(6, 0, blocks * BLOCK, entry=entry, phase=2)
    traffic.phase = [ramp(1.0, start) for start in (20.0, 90.0, -40.0, 130.0)]
    traffic.noise = 1.0
    stim, sent = traffic.render(store)
    run = new_model(phases, store).run(stim, [(0, ADDR_CONTROL, PILOTS_ON)])
    misses = sum(1 for e in run.events if e[1] == "miss")
    lock = next(e for e in run.events if e[1] == "lock")
    last_miss = max(e[0] for e in run.events if e[1] == "miss")
    early_hits = sum(1 for e in run.events if e[1] == "hit" and e[0] < last_miss)
    hits_after = sum(1 for e in run.events if e[1] == "hit" and last_miss < e[0] <= lock[0])
    pilots_before = sum(1 for t in range(lock[0] - 3) if traffic.pilot[t] is not None)
    anchor = next(b for b in range(blocks) if any(run.adjust[b]))
    master = run.master[anchor + 1]
    phase0 = traffic.phase[0](2 * (BLOCK * (anchor - 1) + 16))
    after = anchor + 3
    worst = max(abs(phase_error(run, traffic, b, c)) for b in range(after, blocks - 2) for c in range(CARRIERS))
    errors, total = errors_total(decision_errors(run, sent, after * BLOCK))
    check(f"stream from pilot entry {entry}",
          f"{misses} misses, {early_hits} chance hits, locked at pilot {pilots_before} (cycle {lock[0]}), "
          f"anchored in block {anchor}, "
          f"master {master} against carrier 0 at {phase0 % 256:.0f}, max |center error| {worst:.1f}, "
          f"{errors}/{total} wrong",
          f"{entry} misses, lock on the third hit after them, master within 3, |error| <= 6, no wrong decision",
          misses == entry and hits_after == 3 and pilots_before == entry + 3 + early_hits
          and abs(wrap(master - phase0)) <= 3
          and worst <= 6 and errors == 0)


# Acquisition at the limit

ACQUIRE_PILOTS = (2, 5, 8, 11)
ACQUIRE_TAPS = 12
ACQUIRE_BLOCKS = {1: 24, 8: 48}


def taps_word(hw, he):
    return ((hw[0] & 255) << 24) | ((hw[1] & 255) << 16) | ((he[0] & 255) << 8) | (he[1] & 255)


def acquire(task):
    """One acquisition from reset, as (blocks from enable to anchored, last block with a wrong
    mid-block decision counted from anchored or None, worst center error once settled)."""
    phases, rate, crosstalk, spacing, settled, seed = task
    rng = random.Random(seed)
    blocks = ACQUIRE_BLOCKS[spacing]
    enable = seed % 4
    starts = [rng.uniform(0.0, 256.0) for _ in range(CARRIERS)]
    level = ACQUIRE_TAPS if crosstalk else 0
    taps = [((0, 0) if c == 0 else (rng.randint(-level, level), rng.randint(-level, level)),
             (0, 0) if c == CARRIERS - 1 else (rng.randint(-level, level), rng.randint(-level, level)))
            for c in range(CARRIERS)]

    traffic = Traffic(blocks * BLOCK, seed=rng.getrandbits(32))
    traffic.set_valid(0, blocks * BLOCK)
    entry = 0
    for block in range(enable, blocks, spacing):
        for pair in ACQUIRE_PILOTS[:4 if spacing == 1 else 1]:
            traffic.pilot[BLOCK * block + pair] = entry
            entry += 1
    traffic.phase = [ramp(rate, start) for start in starts]
    if crosstalk:
        traffic.crosstalk = lambda c, t: taps[c]
    store = random_pilot_store(3)
    stim, sent = traffic.render(store)

    # plan 0 matches the channel, and pilots and reload are enabled together
    model = new_model(phases, store)
    for c in range(CARRIERS):
        model.store_write(0x100 + c, taps_word(*taps[c]))
    run = model.run(stim, [(BLOCK * enable, ADDR_CONTROL, PILOTS_ON | RELOAD_ON)])
    shown = next((t for t, status in enumerate(run.status_seen) if status & 2), None)
    if shown is None:
        return None, None, None
    anchor = shown // BLOCK
    last = None
    for block in range(anchor, blocks - 1):
        if sum(e for e, _ in decision_errors(run, sent, BLOCK * block + 8, BLOCK * block + 24)):
            last = block - anchor
    worst = max(abs(phase_error(run, traffic, b, c))
                for b in range(anchor + settled, blocks - 1) for c in range(CARRIERS))
    return anchor - enable, last, worst


def acquisition_settling(phases, pool):
    limit = phases - 1
    rates = [limit, limit - 0.5, limit - 1, 3.0, 0.0]

    # (rates, crosstalk, blocks between pilot cycles, acquisitions of each sign, settling bound).
    # Block A, in which STATUS shows anchored, still has the old quadrants, and A + 1 starts two
    # blocks of ramp behind, a lag that the outer moves close at two units a block. With
    # crosstalk A + 1 also takes taps rotated by the old offsets, which can throw a carrier out
    # of lock. Its restart comes from the window of A + 2, since the window of A + 1 was measured
    # before the acquisition's adjustment, and the restart's own lag takes four more blocks to
    # close. With one pilot cycle every S blocks, a carrier that slips a quadrant behind the lag
    # waits S blocks for the next window. The pilot phase of a single pilot cycle carries the
    # uncancelled crosstalk, so with crosstalk that window can still miss, and the one after it
    # corrects the carrier.
    sparse = 8
    settings = [(rates[:1], False, 1, 110, 1), (rates[1:], False, 1, 12, 1),
                (rates[:1], True, 1, 64, 7), (rates[1:], True, 1, 12, 7),
                ([limit], False, sparse, 24, sparse + 2), ([0.0], False, sparse, 8, sparse + 2),
                ([limit], True, sparse, 32, 2 * sparse + 4), ([0.0], True, sparse, 8, 2 * sparse + 4)]
    tasks = []
    for number, (group, crosstalk, spacing, count, bound) in enumerate(settings):
        for index, rate in enumerate(group):
            for sign in ((1, -1) if rate else (1,)):
                base = 100000 * (number + 1) + 1000 * (2 * index + (sign < 0))
                # the error is judged once the lag of the last possible restart has closed
                tasks += [(phases, sign * rate, crosstalk, spacing, bound + 5, base + k) for k in range(count)]
    results = iter(pool.map(acquire, tasks) if pool else map(acquire, tasks))

    for group, crosstalk, spacing, count, bound in settings:
        for rate in group:
            outcomes = [next(results) for _ in range(count * (2 if rate else 1))]
            delays = {o[0] for o in outcomes}
            settle = max((o[1] for o in outcomes if o[1] is not None), default=0)
            late = sum(1 for o in outcomes if o[1] is not None and o[1] > bound)
            worst = max((o[2] for o in outcomes if o[2] is not None), default=0.0)
            delay = 1 if spacing == 1 else 2 * spacing + 1
            name = (f"acquisition, ramp {'+-' if rate else ''}{rate:g}, "
                    + (f"taps {ACQUIRE_TAPS}/128" if crosstalk else "no crosstalk")
                    + (", pilots every block" if spacing == 1 else f", pilot every {spacing} blocks"))
            measured = (f"{len(outcomes)} acquisitions anchored {'/'.join(sorted(map(str, delays)))} blocks after "
                        f"enable, last wrong mid-block decision {settle} blocks after anchored ({late} later than "
                        f"{bound}), max |error| {worst:.1f} from block A + {bound + 5}")
            expected = (f"anchored {delay} block(s) after enable, no wrong decision in pairs 8-23 later than "
                        f"{bound} blocks after anchored")
            check(name, measured, expected, delays == {delay} and late == 0)


# Valid gaps

def valid_gaps(phases, store):
    blocks = 160
    length = blocks * BLOCK
    traffic = Traffic(length, seed=15)
    traffic.set_valid(0, length)
    traffic.set_invalid(1000, 1300)
    traffic.set_invalid(2000, 2300, junk=True)
    for t in range(2000, 2300, 9):
        traffic.flag_only[t] = True
    for t in range(3200, 4800, 17):
        traffic.valid[t] = False
    traffic.pilots_every(BLOCK, 0, length, entry=0, phase=5)
    traffic.phase = [lambda n, p=p: p for p in (10.0, 50.0, -30.0, 100.0)]
    traffic.noise = 1.0
    stim, sent = traffic.render(store)
    run = new_model(phases, store).run(stim, [(0, ADDR_CONTROL, PILOTS_ON)])
    for first, last, name in ((1000, 1300, "zero"), (2000, 2300, "random")):
        # the update of the last window before the gap lands two blocks later
        inside = range((first - 1) // BLOCK + 2, last // BLOCK + 1)
        held = all(run.offset[b] == run.offset[inside[0]] and run.master[b] == run.master[inside[0]]
                   and run.step[b - 1] == [0] * CARRIERS for b in inside)
        errors, total = errors_total(decision_errors(run, sent, last, last + 10 * BLOCK))
        check(f"300-cycle gap, {name} data",
              f"offsets {'held' if held else 'moved'} over blocks {inside[0]}-{inside[-1]}, "
              f"{errors}/{total} wrong after it",
              "offsets and master held, no wrong decision", held and errors == 0)
    gapped = range(3200 // BLOCK + 1, 4800 // BLOCK - 1)
    skipped = sum(1 for b in gapped if not run.step_valid[b])
    errors, total = errors_total(decision_errors(run, sent, 3200, 4800))
    check("one-cycle gap every 17 cycles, static phase",
          f"{skipped} of {len(gapped)} steps skipped, {errors}/{total} wrong",
          "every step skipped, no wrong decision", skipped == len(gapped) and errors == 0)

    # the same gaps under a ramp and without pilots
    traffic = Traffic(length, seed=16)
    traffic.set_valid(0, length)
    for t in range(0, length, 17):
        traffic.valid[t] = False
    traffic.phase = [ramp(2.0)] * CARRIERS
    traffic.noise = 1.0
    stim, sent = traffic.render([])
    run = new_model(phases).run(stim)
    moved = sum(1 for b in range(blocks - 1) if run.step_valid[b])
    worst = max(abs(phase_error(run, traffic, b, 0)) for b in range(blocks - 2))
    errors, total = errors_total(decision_errors(run, sent))
    check("one-cycle gap every 17 cycles, ramp 2, no pilots",
          f"{moved} steps taken, max |error| {worst:.1f}, {errors}/{total} wrong",
          "no step taken, so the tracking is lost", moved == 0 and worst > 16)


# Review cases

def carrier_phases(phases, store):
    results = {}
    for starts in ((0.0, 128.0, 0.0, 128.0), (0.0, 0.0, 0.0, 0.0)):
        blocks = 40
        traffic = Traffic(blocks * BLOCK, seed=17)
        traffic.set_valid(0, blocks * BLOCK)
        traffic.pilots_every(BLOCK, 0, blocks * BLOCK, entry=0, phase=9)
        traffic.phase = [lambda n, p=p: p for p in starts]
        traffic.noise = 1.0
        stim, sent = traffic.render(store)
        run = new_model(phases, store).run(stim, [(0, ADDR_CONTROL, PILOTS_ON)])
        lock = next(e[0] for e in run.events if e[1] == "lock")
        misses = sum(1 for e in run.events if e[1] == "miss")
        anchor = next(b for b in range(blocks) if any(run.adjust[b]))
        worst = max(abs(phase_error(run, traffic, b, c)) for b in range(anchor + 1, blocks - 2)
                    for c in range(CARRIERS))
        errors, total = errors_total(decision_errors(run, sent, (anchor + 1) * BLOCK))
        results[starts] = (lock, misses, worst, errors, total)
    (lock, misses, worst, errors, total), (plain_lock, _, _, _, _) = results.values()
    check("carrier phases 0, 128, 0, 128",
          f"lock in cycle {lock} ({plain_lock} with equal phases), {misses} misses, "
          f"max |error| {worst:.1f}, {errors}/{total} wrong",
          "same lock cycle as equal phases, no miss, no wrong decision",
          lock == plain_lock and misses == 0 and worst <= 6 and errors == 0)


def quadrant(phases, store):
    blocks = 80
    jump = 40
    traffic = Traffic(blocks * BLOCK, seed=18)
    traffic.set_valid(0, blocks * BLOCK)
    traffic.pilots_every(2 * BLOCK, 0, blocks * BLOCK, entry=0, phase=3)
    traffic.phase = [lambda n: 0.0, lambda n: 0.0, lambda n: 0.0,
                     lambda n: 60.0 + (64.0 if n >= 2 * jump * BLOCK else 0.0)]
    traffic.noise = 1.0
    stim, sent = traffic.render(store)
    run = new_model(phases, store).run(stim, [(0, ADDR_CONTROL, PILOTS_ON)])
    anchor = next(b for b in range(blocks) if any(run.adjust[b]))
    before = run.center(anchor, 3)
    after = run.center(anchor + 1, 3)
    errors, total = decision_errors(run, sent, (anchor + 1) * BLOCK, jump * BLOCK)[3]
    fixed = first_adjust(run, 3, jump)
    fixed_by = fixed + 1 if fixed is not None else None
    late, late_total = decision_errors(run, sent, (fixed_by or blocks) * BLOCK)[3]
    check("carrier 3 at master + 60",
          f"center {before} before the first adjustment, {after} after, {errors}/{total} wrong; "
          f"a quarter-turn jump in block {jump} is adjusted by {run.adjust[fixed][3] if fixed else '-'} "
          f"for block {fixed_by}, {late}/{late_total} wrong after",
          "center 60 +- 6 after acquisition, jump adjusted by 64 within 6 blocks, no wrong decision",
          abs(wrap(after - 60)) <= 6 and errors == 0 and fixed is not None
          and run.adjust[fixed][3] == 64 and fixed_by - jump <= 6 and late == 0)


def relative_drift(phases, store):
    blocks = 80
    begin = 10 * BLOCK
    traffic = Traffic(blocks * BLOCK, seed=19)
    traffic.set_valid(0, blocks * BLOCK)
    traffic.pilots_every(BLOCK, 0, blocks * BLOCK, entry=0, phase=9)
    drift = ramp(1.0, 0.0, begin)
    traffic.phase = [lambda n: 0.0, lambda n: 0.0,
                     lambda n: drift(min(n, 2 * (begin + 60 * BLOCK))), lambda n: 0.0]
    traffic.noise = 1.0
    stim, sent = traffic.render(store)
    run = new_model(phases, store).run(stim, [(0, ADDR_CONTROL, PILOTS_ON)])
    anchor = next(b for b in range(blocks) if any(run.adjust[b]))
    restarts = [b for b in range(anchor + 1, blocks) if run.adjust[b][2]]
    start = run.offset[begin // BLOCK][2]
    end = run.offset[begin // BLOCK + 62][2]
    moved = wrap(end - start)
    errors, total = decision_errors(run, sent, (anchor + 1) * BLOCK)[2]
    check("carrier 2 drifts +1 unit/block for 60 blocks",
          f"offset moved {moved:+.0f}, adjustments in blocks {restarts or 'none'}, {errors}/{total} wrong",
          "offset follows by 35 to 60 (the master takes a share), no adjustment, no wrong decision",
          not restarts and 35 <= moved <= 60 and errors == 0)


def skipped_update(phases, store):
    blocks = 80
    rate = 2.0

    def build(gap_block):
        traffic = Traffic(blocks * BLOCK, seed=20)
        traffic.set_valid(0, blocks * BLOCK)
        if gap_block is not None:
            traffic.set_invalid(BLOCK * gap_block + 8, BLOCK * gap_block + 16)
        traffic.pilots_every(BLOCK, 0, blocks * BLOCK, entry=0, phase=25)
        traffic.phase = [ramp(rate, start) for start in (0.0, 30.0, 60.0, -20.0)]
        traffic.noise = 1.0
        stim, sent = traffic.render(store)
        return traffic, sent, new_model(phases, store).run(stim, [(0, ADDR_CONTROL, PILOTS_ON)])

    traffic, _, run = build(None)
    anchor = next(b for b in range(blocks) if any(run.adjust[b]))
    block = next(b for b in range(anchor + 4, blocks) if run.master[b + 1] != run.master[b])
    traffic, sent, run = build(block)
    change = run.master[block + 1] - run.master[block]
    moves = [(run.center(block + 1, c) - run.center(block, c) - run.adjust[block][c]) & 255
             for c in range(CARRIERS)]
    jump = max(abs(wrap(phase_error(run, traffic, block + 1, c) - phase_error(run, traffic, block, c)))
               for c in range(CARRIERS))
    errors, total = errors_total(decision_errors(run, sent, (block + 1) * BLOCK, (block + 6) * BLOCK))
    check("gap over the deciding pair at a master change",
          f"block {block}: step {'taken' if run.step_valid[block] else 'skipped'}, master moves {change:+d}, "
          f"centers move {moves}, error step {jump:.1f}, {errors}/{total} wrong after",
          "step skipped, centers unmoved, error step <= ramp + 1",
          not run.step_valid[block] and change != 0 and moves == [0] * CARRIERS
          and jump <= rate + 1 and errors == 0)


def lock_loss(phases, store):
    spacing = 8
    blocks = 110
    bad = range(40, 44)
    traffic = Traffic(blocks * BLOCK, seed=21)
    traffic.set_valid(0, blocks * BLOCK)
    traffic.pilots_every(spacing, 0, blocks * BLOCK, entry=0, phase=3)
    traffic.phase = [ramp(1.0, start) for start in (10.0, 60.0, -20.0, 90.0)]
    traffic.noise = 1.0

    # four pilot cycles carry another entry's points
    pilots = [t for t in range(blocks * BLOCK) if traffic.pilot[t] is not None]
    sent_store = list(store)
    for k in bad:
        entry = traffic.pilot[pilots[k]]
        sent_store[entry] = store[(entry + 128) % 256]
    stim, sent = traffic.render(sent_store)
    run = new_model(phases, store).run(stim, [(0, ADDR_CONTROL, PILOTS_ON)])
    losses = [e[0] for e in run.events if e[1] == "loss"]
    locks = [e[0] for e in run.events if e[1] == "lock"]
    relock = [t for t in locks if losses and t > losses[0]]
    misses = sum(1 for e in run.events if e[1] == "miss" and losses and losses[0] < e[0] < relock[0]) \
        if relock else None
    errors, total = errors_total(decision_errors(run, sent, pilots[50], relock[0] if relock else None))
    check("four bad pilots while locked",
          f"lock lost in cycle {losses[0] if losses else '-'}, {misses} misses before it locks again "
          f"in cycle {relock[0] if relock else '-'}, {errors}/{total} wrong meanwhile",
          "loss on the fourth miss, then lock again on the same entry after three hits, with no search; "
          "the corrupted entries come round again 256 pilots later, so twice",
          len(losses) == 2 and len(relock) == 2 and misses == 0)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--phases", type=int, default=8, help="test phases (4, 6 or 8)")
    parser.add_argument("--jobs", type=int, default=4, help="processes for the acquisition study")
    args = parser.parse_args()
    store = random_pilot_store(3)
    print(f"test phases {args.phases}")

    arithmetic()
    frequency_limit(args.phases)
    block_edges(args.phases)
    master_continuity(args.phases, store)
    acquisition(args.phases, store)
    if args.jobs > 1:
        with multiprocessing.Pool(args.jobs) as pool:
            acquisition_settling(args.phases, pool)
    else:
        acquisition_settling(args.phases, None)
    valid_gaps(args.phases, store)
    carrier_phases(args.phases, store)
    quadrant(args.phases, store)
    relative_drift(args.phases, store)
    skipped_update(args.phases, store)
    lock_loss(args.phases, store)

    width = max(len(r[0]) for r in rows)
    for study, measured, expected, passed in rows:
        print(f"{'PASS' if passed else 'FAIL'}  {study:<{width}}  {measured}")
        if not passed:
            print(f"      {'':<{width}}  expected: {expected}")
    failed = sum(1 for r in rows if not r[3])
    print(f"{len(rows) - failed} of {len(rows)} studies pass")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
