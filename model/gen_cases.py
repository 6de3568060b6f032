#!/usr/bin/env python3
"""Writes the top-level testbench cases from the reference model, and checks them."""

import argparse
import os
import random
import sys

from channel import Traffic, Trajectory, decision_errors, phase_error, random_pilot_store
from cpr_model import (ADDR_CONTROL, ADDR_FRAME_MISMATCH, ADDR_LOCK_LOSSES, ADDR_MASTER, ADDR_STATUS,
                       ADDR_UPDATES, BLOCK, CARRIERS, PILOT_LATENCY, SLX_LAST, SLX_SEND, STATUS_LOCK_LOST,
                       UPDATE_POSITION, CprModel, ModelError, slx_word)

GENERATOR = "model/gen_cases.py"
PILOT_SEED = 1
START = 160
TAIL = 64
MIN_TIMED_GAP = 96
FINAL_READS = [ADDR_STATUS, ADDR_MASTER, ADDR_FRAME_MISMATCH, ADDR_UPDATES, ADDR_CONTROL]

PILOT_ENABLE = 0x001
RELOAD_ENABLE = 0x002


def control(plan=0, pilots=True, reload=False):
    return (plan << 8) | (RELOAD_ENABLE if reload else 0) | (PILOT_ENABLE if pilots else 0)


def coef_addr(plan, carrier):
    return 0x100 + 4 * plan + carrier


def tap_word(hw, he):
    return ((hw[0] & 255) << 24) | ((hw[1] & 255) << 16) | ((he[0] & 255) << 8) | (he[1] & 255)


class Case:

    def __init__(self, name, summary, length, seed):
        self.name = name
        self.summary = summary
        self.traffic = Traffic(length, seed)
        self.preload = []
        self.control = []
        self.timed = []
        self.timed_reads = []
        self.exact_reads = []
        self.exact_writes = []
        self.reads = list(FINAL_READS)
        self.after = None
        self.ends_in_reset = False
        self.notes = []

    @property
    def length(self):
        return self.traffic.length

    def writes(self):
        return ([(0, a, d) for a, d in self.control]
                + [(cycle + BLOCK, a, d) for cycle, a, d in self.timed])


# Helpers

def pilot_preload(store):
    return [(index, entry) for index, entry in enumerate(store)]


def run_case(case, model, store):
    stim, sent = case.traffic.render(store)
    run = model.run(stim, case.writes(), exact_writes=case.exact_writes)
    return stim, sent, run


def preload_model(model, case):
    for addr, data in case.preload:
        model.store_write(addr, data)


def neighbor_words(case, store, phases, seed, spacing):
    """slx_in words from a neighbor slice on our block timing that has run since before our pair time 0.

    The neighbor sees our pilot cycles and channel, with its own data and noise,
    and had locked on the entries before our first one during a run-in.
    """
    traffic = case.traffic
    first = next(t for t in range(case.length) if traffic.pilot[t] is not None)
    entry = traffic.pilot[first]
    run_in = spacing * entry + 64
    offset = run_in + (-run_in) % BLOCK

    neighbor = Traffic(case.length + offset, seed)
    for t in range(case.length):
        neighbor.valid[t + offset] = traffic.valid[t]
        neighbor.pilot[t + offset] = traffic.pilot[t]
    run_in_start = first + offset - spacing * entry
    neighbor.set_valid(run_in_start - 32, first + offset)
    for k in range(entry):
        neighbor.pilot[run_in_start + spacing * k] = k
    neighbor.phase = [lambda n, c=c: traffic.phase[c](max(0, n - 2 * offset)) for c in range(CARRIERS)]
    neighbor.noise = traffic.noise

    model = CprModel(phases)
    for index, word in enumerate(store):
        model.store_write(index, word)
    stim, _ = neighbor.render(store)
    run = model.run(stim, [(0, ADDR_CONTROL, control())])
    return run.slx_out[offset:offset + case.length]


def smooth_phases(starts, rates, phases):
    """Linear phases, with each rate kept a unit under the tracker's limit."""
    bound = phases - 2
    return [Trajectory(s, [(0, max(-bound, min(bound, r)), 0.0)]) for s, r in zip(starts, rates)]


# Cases

def case_virus(phases, store):
    limit = phases - 1
    case = Case("virus", "sustained power virus: full-scale random 16QAM every cycle, "
                f"ramps of +-{limit} units/block, a reload at every update, plan switches every 192 cycles",
                3040, seed=101)
    traffic = case.traffic
    traffic.set_valid(START, case.length - TAIL)
    traffic.pilots_every(16, START, case.length - 2 * TAIL, entry=0, phase=5)
    traffic.phase = [Trajectory(s, [(0, r, 0.0)])
                     for s, r in zip((0.0, 40.0, 90.0, -60.0), (limit, -limit, limit, -limit))]
    traffic.noise = 2.0

    rng = random.Random(102)
    case.preload = pilot_preload(store)
    case.preload += [(coef_addr(p, c), rng.getrandbits(32)) for p in range(64) for c in range(CARRIERS)]
    case.control = [(ADDR_CONTROL, control(0, reload=True))]

    # switch through plans 1, 2, ... and rewrite plans from 63 down, which never become active
    plan = 0
    rewrite = 0
    for k, cycle in enumerate(range(192, case.length - TAIL, MIN_TIMED_GAP)):
        if k % 2 == 0:
            plan += 1
            case.timed.append((cycle, ADDR_CONTROL, control(plan, reload=True)))
        else:
            case.timed.append((cycle, coef_addr(63 - rewrite // 4, rewrite % 4), rng.getrandbits(32)))
            rewrite += 1
    case.notes.append("decisions are not meant to be right: the random taps do not match the channel")
    return case


RESET_PLAN = 5
RESET_SPACING = 16
RESET_PHASE = 3
# rst_n stays low for RESET_PAUSE - 3 cycles, the shortest reset allowed
RESET_PAUSE = 7


def reset_taps(carrier):
    hw = (0, 0) if carrier == 0 else (9 + carrier, -6 + carrier)
    he = (0, 0) if carrier == CARRIERS - 1 else (-7 - carrier, 10 - carrier)
    return hw, he


def reset_channel(phases):
    starts = (10.0, 70.0, -40.0, 100.0)
    bound = phases - 2
    rates = tuple(max(-bound, min(bound, r)) for r in (2.0, -1.0, 3.0, 0.0))
    return starts, rates


def case_reset_a(phases, store):
    case = Case("reset_a", "first segment of a mid-traffic rst_n reset after a non-default configuration",
                1213, seed=201)
    traffic = case.traffic
    traffic.set_valid(START, case.length)
    case.last_entry = traffic.pilots_every(RESET_SPACING, START, case.length, entry=0, phase=RESET_PHASE)
    case.next_pilot = next(t for t in range(case.length, case.length + RESET_SPACING)
                           if (t - START - RESET_PHASE) % RESET_SPACING == 0)
    starts, rates = reset_channel(phases)
    traffic.phase = smooth_phases(starts, rates, phases)
    traffic.crosstalk = lambda c, t: reset_taps(c)
    traffic.noise = 1.0
    case.preload = pilot_preload(store)
    case.preload += [(coef_addr(RESET_PLAN, c), tap_word(*reset_taps(c))) for c in range(CARRIERS)]
    case.control = [(ADDR_CONTROL, control(RESET_PLAN, reload=True))]
    case.reads = []
    case.ends_in_reset = True
    case.notes.append("ends in mid-traffic: the testbench asserts rst_n after the last line, so the "
                      "words of the last pairs and any later slx_out word are never seen")
    case.notes.append("no final reads, as the stream ends in the reset")
    return case


def case_reset_b(phases, store, first_case):
    case = Case("reset_b", "traffic from pair time 0 after the mid-traffic reset that ends reset_a",
                1664, seed=202)
    traffic = case.traffic
    traffic.set_valid(0, case.length - TAIL)
    # the pilots due during the reset are lost, and the search needs one miss for each entry
    resume = first_case.length + RESET_PAUSE
    entry = first_case.last_entry + len(range(first_case.next_pilot, resume, RESET_SPACING))
    dense_end = 224 + 5 * (entry + 20)
    entry = traffic.pilots_every(5, 224, dense_end, entry=entry)
    traffic.pilots_every(16, dense_end, case.length - 2 * TAIL, entry=entry, phase=7)
    starts, rates = reset_channel(phases)
    traffic.phase = [lambda n, s=s, r=r: s + r * (n + 2 * resume) / 64.0 for s, r in zip(starts, rates)]
    traffic.crosstalk = lambda c, t: reset_taps(c)
    traffic.noise = 1.0
    case.after = "reset_a"
    case.timed = [(160, ADDR_CONTROL, control(RESET_PLAN, reload=True))]
    case.notes.append("follows reset_a in the same simulation: no preload, the stores keep what reset_a wrote")
    case.notes.append("no C line, so traffic starts at pair time 0 with CONTROL at its reset value")
    return case


def case_midframe(phases, store):
    case = Case("midframe", "stream starting at pilot entry 37 with the slice exchange of a running neighbor",
                2400, seed=301)
    traffic = case.traffic
    traffic.set_valid(START, case.length - TAIL)
    traffic.pilots_every(8, START, case.length - 2 * TAIL, entry=37, phase=4)
    traffic.phase = smooth_phases((20.0, 90.0, -40.0, 130.0), (1.0, 1.0, 1.0, 1.0), phases)
    traffic.noise = 1.0
    traffic.slx = neighbor_words(case, store, phases, seed=302, spacing=8)
    case.preload = pilot_preload(store)
    case.control = [(ADDR_CONTROL, control())]
    return case


RESTART_MISSES = 780
RESTART_LOSS = 1100


def case_midframe_restart(phases, store):
    case = Case("midframe_restart", "stream after a rst_n reset at pilot entry 100, slice exchange absent, "
                "three corrupted pilots in a row while locked, then four", 1600, seed=401)
    traffic = case.traffic
    traffic.set_valid(START, case.length - TAIL)
    entry = traffic.pilots_every(5, START, START + 5 * 120, entry=100)
    traffic.pilots_every(16, START + 5 * 120, case.length - 2 * TAIL, entry=entry, phase=6)

    # one miss short of losing the lock, a few hits after it is gained. Random symbols pass the
    # pilot test about one time in ten, so the expectations check that all three miss.
    case.corrupted = traffic.corrupt_pilots(RESTART_MISSES, 3)
    case.notes.append("pilot cycles " + ", ".join(map(str, case.corrupted)) + " carry random symbols, "
                      "and the lock must hold through their three misses")

    # four in a row lose the lock, and the search locks again on the same entry
    case.lost = traffic.corrupt_pilots(RESTART_LOSS, 4)
    case.notes.append("pilot cycles " + ", ".join(map(str, case.lost)) + " carry random symbols, "
                      "so the lock is lost and gained again after three hits")
    traffic.phase = smooth_phases((-30.0, 45.0, 110.0, 200.0), (2.0, -2.0, 0.0, 1.0), phases)
    traffic.noise = 1.0
    case.preload = pilot_preload(store)
    case.control = [(ADDR_CONTROL, control())]
    return case


BURSTS = [(481, 20), (760, 30), (1060, 32), (1153, 20)]
BURST_WRITES = [480, 768, 1152]


def case_pilot_burst(phases, store):
    case = Case("pilot_burst", "back-to-back pilot bursts with pilot store rewrites landing in them, "
                "then one pilot cycle every 8 blocks", 2900, seed=501)
    traffic = case.traffic
    traffic.set_valid(START, case.length - TAIL)

    # a run during the search, pilots to lock, then runs while locked
    entry = traffic.pilots_every(1, 170, 190, entry=2)
    entry = traffic.pilots_every(6, 200, 470, entry=entry)
    for first, count in BURSTS:
        entry = traffic.pilots_every(1, first, first + count, entry=entry)
    traffic.pilots_every(256, 1300, case.length - 2 * TAIL, entry=entry, phase=17)
    traffic.phase = smooth_phases((5.0, -60.0, 30.0, 150.0), (3.0, -2.0, 1.0, 4.0), phases)
    traffic.noise = 1.0
    case.preload = pilot_preload(store)
    case.control = [(ADDR_CONTROL, control())]

    # rewrite the entry used in the middle of the burst with its own value
    for cycle in BURST_WRITES:
        index = traffic.pilot[cycle + 10]
        case.timed.append((cycle, index, store[index]))
    case.notes.append("pilot store writes in cycles " + ", ".join(map(str, BURST_WRITES))
                      + " meet a burst, so each ack must come after its burst ends")
    return case


MISALIGN = ["aligned", "late 3", "late 4", "early 16", "early 17", "double", "frame", "late 20", "frame late 2",
            "frame late 1", "frame early 8"]
SHIFTS = {"late 3": 3, "late 4": 4, "early 16": -16, "early 17": -17, "late 20": 20, "frame late 2": 2,
          "frame late 1": 1, "frame early 8": -8}


def case_slx_misaligned(phases, store):
    case = Case("slx_misaligned", "slice exchange shifted in time, partly outside the window or in the next "
                "one, with frame bits that disagree", 2800, seed=601)
    traffic = case.traffic
    traffic.set_valid(START, case.length - TAIL)

    # lock comes after about 103 pilots and entry 0 after 156, so the frame start is ours too
    entry = traffic.pilots_every(5, START, START + 5 * 170, entry=100)
    traffic.pilots_every(12, START + 5 * 170, case.length - 2 * TAIL, entry=entry, phase=3)
    traffic.phase = smooth_phases((0.0, 64.0, 128.0, 192.0), (1.0, 2.0, -1.0, 0.0), phases)
    traffic.noise = 1.0
    case.preload = pilot_preload(store)
    case.control = [(ADDR_CONTROL, control())]
    aligned = neighbor_words(case, store, phases, seed=602, spacing=5)

    # our own run tells which windows count pilots and where our frame start is
    model = CprModel(phases)
    preload_model(model, case)
    traffic.slx = aligned
    _, _, run = run_case(case, model, store)
    ours = {t // BLOCK - 1: (run.slx_out[t] >> 42) & 1 for t in range(case.length) if run.slx_out[t]}

    words = [0] * case.length
    rng = random.Random(603)
    pattern = 0
    for t in range(case.length):
        if not aligned[t]:
            continue
        window = t // BLOCK - 1
        kind = MISALIGN[pattern % len(MISALIGN)] if window in ours else "aligned"
        if window in ours:
            pattern += 1
        word = aligned[t]
        if kind.startswith("frame"):
            word ^= 1 << 42
        shift = SHIFTS.get(kind, 0)
        if words[t + shift]:
            raise SystemExit(f"slx_misaligned: two words meet in cycle {t + shift}")
        words[t + shift] = word
        if kind == "double":
            words[t - 11] = slx_word(1, rng.getrandbits(20), rng.getrandbits(20))
    traffic.slx = words

    # the mismatch count from the words as they now fall
    case.expected_mismatch = 0
    for window in range(case.length // BLOCK):
        base = BLOCK * (window + 1)
        taken = [w for w in words[base:base + SLX_LAST + 1] if w >> 43]
        if taken and (taken[-1] >> 42) & 1 != ours.get(window, 0):
            case.expected_mismatch += 1
    case.notes.append("each window with our pilots takes the next of: " + ", ".join(MISALIGN))
    return case


def case_gaps(phases, store):
    case = Case("gaps", "300-cycle gaps of zero and of random invalid data, then a one-cycle gap every "
                "17 cycles", 2560, seed=701)
    traffic = case.traffic
    traffic.set_valid(START, case.length - TAIL)
    traffic.set_invalid(700, 1000)
    traffic.set_invalid(1300, 1600, junk=True)
    for t in range(1303, 1600, 11):
        traffic.flag_only[t] = True
    for t in range(1800, 2300, 17):
        traffic.valid[t] = False
    traffic.pilots_every(BLOCK, START, case.length - 2 * TAIL, entry=0, phase=9)
    traffic.phase = smooth_phases((15.0, -80.0, 40.0, 100.0), (0.5, -0.5, 0.0, 0.25), phases)
    traffic.noise = 1.0
    case.preload = pilot_preload(store)
    case.control = [(ADDR_CONTROL, control())]
    case.notes.append("the random gap carries eq_pilot on some invalid cycles, which must not count")
    return case


def case_ramps(phases, store):
    limit = phases - 1
    split = 1504
    common = min(3.0, phases - 2.0)
    case = Case("ramps", f"ramps of +-{limit} and +-{limit - 0.5:g} units/block, then a common ramp of {common:g} "
                "with one pilot cycle every 8 blocks", 3008, seed=801)
    traffic = case.traffic
    traffic.set_valid(START, case.length - TAIL)
    entry = traffic.pilots_every(64, START, split, entry=0, phase=11)
    traffic.pilots_every(256, split, case.length - 2 * TAIL, entry=entry, phase=21)
    rates = (limit, -limit, limit - 0.5, -(limit - 0.5))
    traffic.phase = [Trajectory(s, [(0, r, 0.0), (split, common, 0.0)])
                     for s, r in zip((0.0, 30.0, -50.0, 100.0), rates)]
    traffic.noise = 1.0
    case.preload = pilot_preload(store)
    case.control = [(ADDR_CONTROL, control())]
    return case


QUADRANT_STEP = 800
# a common phase step that the master follows, since it follows nothing else here
COMMON_STEP = (1500, 6.0)


def quadrant_traffic(case, gap):
    traffic = Traffic(case.length, seed=901)
    traffic.set_valid(START, case.length - TAIL)
    if gap is not None:
        traffic.set_invalid(BLOCK * gap + 10, BLOCK * gap + 42)
    traffic.pilots_every(64, START, case.length - 2 * TAIL, entry=0, phase=11)
    change = QUADRANT_STEP
    pair, jump = COMMON_STEP
    traffic.phase = [Trajectory(0.0, [(pair, 0.0, jump)]), Trajectory(128.0, [(pair, 0.0, jump)]),
                     Trajectory(0.0, [(change, 1.0, 0.0), (pair, 1.0, jump), (change + 60 * BLOCK, 0.0, 0.0)]),
                     Trajectory(128.0, [(change, 0.0, -68.0), (pair, 0.0, jump)])]
    traffic.noise = 1.0
    return traffic


def case_quadrant(phases, store):
    case = Case("quadrant", "phases 0, 128, 0, 128; carrier 3 steps to master + 60; carrier 2 drifts "
                "+1 unit/block for 60 blocks; a gap over a master change", 2848, seed=901)
    case.preload = pilot_preload(store)
    case.control = [(ADDR_CONTROL, control())]

    # put the gap on the first block whose master changes and keep it where that still holds
    case.traffic = quadrant_traffic(case, None)
    model = CprModel(phases)
    preload_model(model, case)
    _, _, run = run_case(case, model, store)
    for block in range(45, 80):
        if run.master[block + 1] == run.master[block]:
            continue
        case.traffic = quadrant_traffic(case, block)
        model = CprModel(phases)
        preload_model(model, case)
        _, _, gapped = run_case(case, model, store)
        if gapped.master[block + 1] != gapped.master[block] and not gapped.step_valid[block]:
            case.gap_block = block
            case.notes.append(f"the gap covers pairs {BLOCK * block + 10} to {BLOCK * block + 41}, "
                              f"over the master change into block {block + 1}")
            return case
    raise SystemExit("quadrant: no block found for the gap over a master change")


RELOAD_SWITCHES = [(480, 2), (1152, 7), (1536, 3), (1920, 2), (2208, 3)]
RELOAD_REWRITES = [672, 768, 864, 960]
RELOAD_MISMATCH = (1920 + 2 * BLOCK, 2208 + 2 * BLOCK)


def reload_taps(plan, carrier, version=0):
    sign = -1 if (plan + version) % 2 else 1
    hw = (0, 0) if carrier == 0 else (sign * (9 + plan % 3 + carrier), 8 - 3 * carrier + version * 4)
    he = (0, 0) if carrier == CARRIERS - 1 else (-(7 + carrier) + version * 3, sign * (12 - plan % 3 - carrier))
    return hw, he


def case_reload(phases, store):
    case = Case("reload", "plans with distinct taps matching the channel crosstalk, plan switches, "
                "an in-place rewrite of an idle plan and a switch to it", 2720, seed=1001)
    traffic = case.traffic
    traffic.set_valid(START, case.length - TAIL)
    traffic.pilots_every(BLOCK, START, case.length - 2 * TAIL, entry=0, phase=13)
    traffic.phase = smooth_phases((0.0, 50.0, -70.0, 120.0), (2.0, -2.0, 1.0, 3.0), phases)
    traffic.noise = 1.0

    case.preload = pilot_preload(store)
    for plan in (1, 2, 3, 7):
        case.preload += [(coef_addr(plan, c), tap_word(*reload_taps(plan, c))) for c in range(CARRIERS)]
    case.control = [(ADDR_CONTROL, control(1, reload=True))]
    for cycle, plan in RELOAD_SWITCHES:
        case.timed.append((cycle, ADDR_CONTROL, control(plan, reload=True)))
    for c, cycle in enumerate(RELOAD_REWRITES):
        case.timed.append((cycle, coef_addr(7, c), tap_word(*reload_taps(7, c, version=1))))
    case.timed.sort()
    case.reads += [coef_addr(7, c) for c in range(CARRIERS)]

    # the channel carries the crosstalk of the plan in use, but for one stretch of a wrong plan
    def plan_in(block):
        plan = 1
        for cycle, selected in RELOAD_SWITCHES:
            if cycle + 2 * BLOCK <= BLOCK * block:
                plan = selected
        if RELOAD_MISMATCH[0] <= BLOCK * block < RELOAD_MISMATCH[1]:
            plan = 3
        return plan

    def crosstalk(carrier, t):
        plan = plan_in(t // BLOCK)
        return reload_taps(plan, carrier, version=1 if plan == 7 else 0)

    traffic.crosstalk = crosstalk
    case.plan_in = plan_in
    case.notes.append(f"pairs {RELOAD_MISMATCH[0]} to {RELOAD_MISMATCH[1] - 1} carry the crosstalk of plan 3 "
                      "while plan 2 is loaded, so decisions there may be wrong")
    return case


LOSS_SPACING = 5
LOSS_RUNS = [420, 600, 1520, 1640]
LOSS_SHORT_RUN = 320
LOSS_OFF = 1024
LOSS_ON = 1344
LOSS_IGNORED_WRITE = 800


def case_lock_losses(phases, store):
    case = Case("lock_losses", "losses of lock from runs of four corrupted pilots, a read in the cycle that "
                "counts a loss, pilot_enable cleared while locked, and a write to LOCK_LOSSES", 1840, seed=1204)
    traffic = case.traffic
    traffic.set_valid(START, case.length - TAIL)

    # the search misses three times before it meets entry 3, and locks on the third hit after that
    entry = traffic.pilots_every(LOSS_SPACING, START, 1000, entry=3)

    # while pilot_enable is low a run of back-to-back pilots takes the stream round to entry 4,
    # so the search misses four times once it is set again
    burst = 256 + 4 - entry
    entry = traffic.pilots_every(1, 1100, 1100 + burst, entry=entry)
    traffic.pilots_every(LOSS_SPACING, 1400, case.length - 2 * TAIL, entry=entry)

    case.short_run = traffic.corrupt_pilots(LOSS_SHORT_RUN, 3)
    case.notes.append("pilot cycles " + ", ".join(map(str, case.short_run)) + " carry random symbols, "
                      "three misses that keep the lock")
    case.loss_runs = [traffic.corrupt_pilots(first, 4) for first in LOSS_RUNS]
    for run in case.loss_runs:
        case.notes.append("pilot cycles " + ", ".join(map(str, run)) + " carry random symbols, so the lock is "
                          f"lost in cycle {run[-1] + PILOT_LATENCY}")
    traffic.phase = smooth_phases((15.0, -50.0, 80.0, 160.0), (1.0, -1.0, 2.0, 0.0), phases)
    traffic.noise = 1.0
    case.preload = pilot_preload(store)
    case.control = [(ADDR_CONTROL, control())]
    case.timed = [(LOSS_IGNORED_WRITE, ADDR_LOCK_LOSSES, 0xFFFFFFFF),
                  (LOSS_OFF, ADDR_CONTROL, control(pilots=False)),
                  (LOSS_ON, ADDR_CONTROL, control())]
    case.timed_reads = [(288, ADDR_LOCK_LOSSES), (480, ADDR_LOCK_LOSSES), (896, ADDR_LOCK_LOSSES),
                        (1120, ADDR_STATUS), (1216, ADDR_LOCK_LOSSES), (1600, ADDR_LOCK_LOSSES)]
    case.exact_reads = [(case.loss_runs[1][-1] + PILOT_LATENCY, ADDR_LOCK_LOSSES)]
    case.notes.append(f"pilot_enable falls in the block from cycle {LOSS_OFF + BLOCK} with the search locked, "
                      f"and is set again from cycle {LOSS_ON + BLOCK}")
    case.notes.append("the exact read is performed in the cycle in which the second loss is counted, "
                      "and finds the count before it")
    case.reads = FINAL_READS + [ADDR_LOCK_LOSSES]
    return case


FLAG_STRETCHES = [(160, 352), (928, 1184), (1696, 1920)]
FLAG_LOSS_RUNS = [280, 1100]
FLAG_HOLD_WRITE = (544, 0xFFFFFFFB)
FLAG_CLEAR_WRITE = (736, STATUS_LOCK_LOST)
FLAG_LAST_WRITE = (1344, 0x00000000)
# read cycle and whether lock_lost is set then
FLAG_READS = [(448, 1), (640, 1), (832, 0), (1248, 1), (1568, 1)]
FLAG_COUNT_READ = 1000


def case_lock_lost(phases, store):
    case = Case("lock_lost", "STATUS lock_lost set by losses of lock, held over reads and writes without bit 2, "
                "cleared by a write of bit 2, and set by a loss in the cycle of a clearing write", 2048, seed=1305)
    traffic = case.traffic
    traffic.set_valid(START, case.length - TAIL)

    # pilots come in stretches, and STATUS is read between them, where ptr and locked stay put
    entry = 0
    for first, last in FLAG_STRETCHES:
        entry = traffic.pilots_every(LOSS_SPACING, first, last, entry=entry)
    case.loss_runs = [traffic.corrupt_pilots(first, 4) for first in FLAG_LOSS_RUNS]
    for run in case.loss_runs:
        case.notes.append("pilot cycles " + ", ".join(map(str, run)) + " carry random symbols, so the lock is "
                          f"lost in cycle {run[-1] + PILOT_LATENCY}")
    traffic.phase = smooth_phases((40.0, -20.0, 130.0, 75.0), (1.0, 2.0, -1.0, 0.0), phases)
    traffic.noise = 1.0
    case.preload = pilot_preload(store)
    case.control = [(ADDR_CONTROL, control())]
    case.timed = [(FLAG_HOLD_WRITE[0], ADDR_STATUS, FLAG_HOLD_WRITE[1]),
                  (FLAG_CLEAR_WRITE[0], ADDR_STATUS, FLAG_CLEAR_WRITE[1]),
                  (FLAG_LAST_WRITE[0], ADDR_STATUS, FLAG_LAST_WRITE[1])]
    case.timed_reads = sorted([(cycle, ADDR_STATUS) for cycle, _ in FLAG_READS] + [(FLAG_COUNT_READ, ADDR_LOCK_LOSSES)])
    case.exact_writes = [(case.loss_runs[1][-1] + PILOT_LATENCY, ADDR_STATUS, STATUS_LOCK_LOST)]
    case.notes.append("the exact write of bit 2 is performed in the cycle of the second loss, "
                      "which sets lock_lost all the same")
    case.reads = FINAL_READS + [ADDR_LOCK_LOSSES]
    return case


ACQUIRE_SEED = 1401
ACQUIRE_SEGMENTS = 4
ACQUIRE_TRACK = 20
ACQUIRE_GAP = 5
ACQUIRE_PILOTS = (2, 5, 8, 11)


def case_acquisition(phases, store, seed=ACQUIRE_SEED):
    limit = phases - 1
    case = Case("acquisition", f"acquisitions at ramps of +-{limit} units/block, from reset and after the "
                "search is stopped over a gap and started again", 0, seed=seed)
    period = ACQUIRE_TRACK + ACQUIRE_GAP
    first = START // BLOCK
    case.enables = [first + period * k for k in range(ACQUIRE_SEGMENTS)]
    length = BLOCK * (case.enables[-1] + ACQUIRE_TRACK + 2) + TAIL
    case.traffic = traffic = Traffic(length, seed)
    rng = random.Random(seed + 1)

    # each carrier starts at a random phase and jumps to another one in every gap, where the
    # loop stands still, so that every acquisition meets the loop as it leaves its start
    changes = [[(0, limit if c % 2 == 0 else -limit, 0.0)] for c in range(CARRIERS)]
    starts = [rng.uniform(0.0, 256.0) for _ in range(CARRIERS)]
    for enable in case.enables:
        traffic.set_valid(BLOCK * enable, BLOCK * (enable + ACQUIRE_TRACK + 2))
        entry = 0
        for block in range(enable, enable + ACQUIRE_TRACK):
            for pair in ACQUIRE_PILOTS:
                traffic.pilot[BLOCK * block + pair] = entry
                entry += 1
        if enable > first:
            for c in range(CARRIERS):
                changes[c].append((BLOCK * enable - BLOCK // 2, changes[c][0][1], rng.uniform(0.0, 256.0)))
    traffic.phase = [Trajectory(starts[c], changes[c]) for c in range(CARRIERS)]

    # plan 0 holds zero taps, and the search is stopped in the block after the last pilots, so
    # that their window forms its update with the search stopped
    case.preload = pilot_preload(store) + [(coef_addr(0, c), 0) for c in range(CARRIERS)]
    case.control = [(ADDR_CONTROL, control(0, reload=True))]
    for enable in case.enables:
        if enable > first:
            case.timed.append((BLOCK * (enable - 2), ADDR_CONTROL, control(0, reload=True)))
        case.timed.append((BLOCK * (enable + ACQUIRE_TRACK - 1), ADDR_CONTROL, control(0, pilots=False, reload=True)))
    case.exact_reads = [(BLOCK * (first + 1) + UPDATE_POSITION + 1, ADDR_STATUS)]
    case.notes.append("pilots at pairs " + ", ".join(map(str, ACQUIRE_PILOTS)) + f" of {ACQUIRE_TRACK} blocks "
                      "from each enable, from entry 0, so that the search locks in the first block and anchors "
                      "in the next")
    case.notes.append("the search is enabled for the blocks from " + ", ".join(str(e - 1) for e in case.enables[1:])
                      + " and stopped for the blocks from "
                      + ", ".join(str(e + ACQUIRE_TRACK) for e in case.enables))
    case.notes.append("the exact read is performed in the first cycle in which STATUS shows anchored")
    case.grid = phases
    return case


def acquisition_expectations(case, run, sent):
    problems = []
    traffic = case.traffic
    for enable in case.enables:
        anchor = enable + 1
        stop = enable + ACQUIRE_TRACK
        locks = [e[0] for e in run.events if e[1] == "lock" and BLOCK * enable <= e[0] < BLOCK * stop]
        seen = BLOCK * anchor + UPDATE_POSITION + 1
        if not locks or locks[0] >= BLOCK * anchor or run.status_seen[seen - 1] & 2 or not run.status_seen[seen] & 2:
            problems.append(f"the search enabled for block {enable} does not lock in it and show anchored "
                            f"in cycle {seen}")

        # the centers restart on the pilot phases, two blocks of ramp behind, and the outer
        # moves close the lag
        lags = [abs(phase_error(run, traffic, anchor + 1, c)) for c in range(CARRIERS)]
        worst = max(abs(phase_error(run, traffic, b, c)) for b in range(anchor + 5, stop + 1) for c in range(CARRIERS))
        if max(lags) < 12 or worst > case.grid + 1:
            problems.append(f"acquisition in block {anchor}: center errors {lags} in the next block, "
                            f"{worst:.1f} from block {anchor + 5}")
        errors = sum(e for e, _ in decision_errors(run, sent, BLOCK * (anchor + 2), BLOCK * (stop + 1)))
        if errors:
            problems.append(f"{errors} wrong decisions after the acquisition in block {anchor}")

        # the window before the stop forms its update as an acquisition
        update = BLOCK * stop + UPDATE_POSITION
        if not run.slx_out[BLOCK * stop + SLX_SEND] or not run.status_seen[update + 1] & 2 \
                or run.status_seen[update + 2] & 2:
            problems.append(f"the window of block {stop - 1} forms no acquisition with the search stopped")
    return problems


def lock_lost_expectations(case, run):
    problems = []
    losses = [e[0] for e in run.events if e[1] == "loss"]
    locks = [e[0] for e in run.events if e[1] == "lock"]
    expected = [pilots[-1] + PILOT_LATENCY for pilots in case.loss_runs]
    if losses != expected:
        problems.append(f"losses in cycles {losses}, expected {expected}")
    for loss, later in zip(losses, losses[1:] + [case.length]):
        if not any(loss < t < later for t in locks):
            problems.append(f"no lock between the loss in cycle {loss} and cycle {later}")
    cycle, _, _ = case.exact_writes[0]
    if len(losses) < 2 or cycle != losses[1]:
        problems.append(f"the exact write in cycle {cycle} is not in the cycle of the second loss")
    if run.status_seen[cycle] & STATUS_LOCK_LOST or not run.status_seen[cycle + 1] & STATUS_LOCK_LOST:
        problems.append(f"lock_lost is not clear before and set after the exact write in cycle {cycle}")
    for read, flag in FLAG_READS:
        value = run.read_in_cycle(ADDR_STATUS, read + BLOCK // 2)
        if bool(value & STATUS_LOCK_LOST) != bool(flag) or not value & 1:
            problems.append(f"STATUS read in cycle {read} finds {value:08x}")
    if run.registers[ADDR_LOCK_LOSSES] != len(case.loss_runs) or not run.registers[ADDR_STATUS] & STATUS_LOCK_LOST:
        problems.append(f"LOCK_LOSSES {run.registers[ADDR_LOCK_LOSSES]} and STATUS "
                        f"{run.registers[ADDR_STATUS]:08x} at the end")
    return problems


# Checks on a built case

def check_case(case, run):
    problems = []
    traffic = case.traffic
    valid = [t for t in range(case.length) if traffic.valid[t]]
    if case.control and valid and valid[0] < START:
        problems.append(f"first valid pair {valid[0]} before the C writes have landed")

    last = None
    first_allowed = START if case.control else 128
    for cycle, addr, data in case.timed:
        if cycle % BLOCK or cycle < first_allowed or cycle >= case.length:
            problems.append(f"T write in cycle {cycle} is off the grid or outside the stream")
        if last is not None and cycle - last < MIN_TIMED_GAP:
            problems.append(f"T writes in cycles {last} and {cycle} are closer than {MIN_TIMED_GAP}")
        last = cycle
        block = cycle // BLOCK
        if 0x100 <= addr < 0x200 and run.plan[block + 1] == (addr - 0x100) // 4:
            problems.append(f"T write in cycle {cycle} rewrites plan {(addr - 0x100) // 4} as it is reloaded")
        if addr < 0x100 and case.pilot_values.get(addr) != data:
            problems.append(f"T write in cycle {cycle} changes pilot entry {addr}")
        # pilot_enable is sampled at the block edge after the write, wherever in its block the
        # design performs it
        if addr == ADDR_CONTROL:
            window = range(cycle + BLOCK - 4, min(case.length, cycle + BLOCK + 4))
            before = case.control_at(cycle)
            if (before ^ data) & PILOT_ENABLE and any(traffic.pilot[t] is not None for t in window):
                problems.append(f"pilot_enable changes in cycle {cycle} with pilots nearby")

    # the design clears lock_lost between 2 and 15 cycles after a T write is raised, the model
    # from the next block, so no loss may fall in between
    losses = [e[0] for e in run.events if e[1] == "loss"]
    for cycle, addr, data in case.timed:
        if addr == ADDR_STATUS and data & STATUS_LOCK_LOST and any(cycle <= t <= cycle + BLOCK for t in losses):
            problems.append(f"T write in cycle {cycle} clears lock_lost next to a loss of lock")

    operations = sorted([cycle for cycle, _, _ in case.timed] + [cycle for cycle, _ in case.timed_reads]
                        + [cycle - 16 for cycle, _ in case.exact_reads]
                        + [cycle - 16 for cycle, _, _ in case.exact_writes])
    for earlier, later in zip(operations, operations[1:]):
        if later - earlier < MIN_TIMED_GAP:
            problems.append(f"port operations in cycles {earlier} and {later} are closer than {MIN_TIMED_GAP}")
    for cycle, addr in case.timed_reads:
        seen = {run.read_in_cycle(addr, t) for t in range(cycle, cycle + BLOCK + 1)}
        if len(seen) != 1 or cycle < first_allowed or cycle >= case.length:
            problems.append(f"R read of {addr:03x} in cycle {cycle} can find {len(seen)} values")

    if not case.ends_in_reset and any(run.slx_out[case.length:]):
        problems.append("an slx_out word falls after the stream")
    return problems


def control_history(case):
    def control_at(cycle):
        value = 0
        for addr, data in case.control:
            if addr == ADDR_CONTROL:
                value = data
        for when, addr, data in case.timed:
            if addr == ADDR_CONTROL and when < cycle:
                value = data
        return value
    return control_at


# Files

def write_case(case, folder, stim, run, phases):
    os.makedirs(folder, exist_ok=True)
    lines = [f"# written by {GENERATOR} ({case.name}, test phases {phases})",
             f"# {case.summary}"]
    lines += [f"# {note}" for note in case.notes]
    lines += [f"P {addr:03x} {data:08x}" for addr, data in case.preload]
    lines += [f"C {addr:03x} {data:08x}" for addr, data in case.control]
    lines += [f"T {cycle} {addr:03x} {data:08x}" for cycle, addr, data in case.timed]
    lines += [f"R {cycle} {addr:03x} {run.read_in_cycle(addr, cycle + BLOCK // 2):08x}"
              for cycle, addr in case.timed_reads]
    # exact reads and writes in one list, in cycle order
    exact = [(cycle, f"X {cycle} {addr:03x} {run.read_in_cycle(addr, cycle):08x}") for cycle, addr in case.exact_reads]
    exact += [(cycle, f"W {cycle} {addr:03x} {data:08x}") for cycle, addr, data in case.exact_writes]
    lines += [line for _, line in sorted(exact)]
    lines += [f"E {addr:03x} {run.read(addr):08x}" for addr in case.reads]
    with open(os.path.join(folder, "setup.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(os.path.join(folder, "stim.hex"), "w") as handle:
        for flags, data, slx in stim:
            handle.write(f"{flags:x} {data:032x} {slx:011x}\n")
    with open(os.path.join(folder, "expect.hex"), "w") as handle:
        for t in range(len(stim)):
            handle.write(f"{run.dm_valid[t]:x} {run.dm_data[t]:032x} {run.slx_out[t]:011x}\n")


def read_case(folder):
    setup = {"P": [], "C": [], "T": [], "E": [], "R": [], "X": [], "W": []}
    with open(os.path.join(folder, "setup.txt")) as handle:
        for line in handle:
            fields = line.split("#", 1)[0].split()
            if not fields:
                continue
            kind = fields[0]
            if kind in ("T", "R", "X", "W") and len(fields) == 4:
                setup[kind].append((int(fields[1]), int(fields[2], 16), int(fields[3], 16)))
            elif kind in ("P", "C", "E") and len(fields) == 3:
                setup[kind].append((int(fields[1], 16), int(fields[2], 16)))
            else:
                raise ValueError(f"{folder}: bad setup line: {line.strip()}")

    def hex_lines(name, widths):
        rows = []
        with open(os.path.join(folder, name)) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.split()
                if [len(f) for f in fields] != widths:
                    raise ValueError(f"{folder}/{name}:{number}: expected fields of {widths} digits")
                rows.append(tuple(int(f, 16) for f in fields))
        return rows

    stim = hex_lines("stim.hex", [1, 32, 11])
    expect = hex_lines("expect.hex", [1, 32, 11])
    return setup, stim, expect


def verify(folder, model):
    """Run the model on a written case and compare; returns a list of problems."""
    setup, stim, expect = read_case(folder)
    problems = []
    if len(stim) != len(expect):
        problems.append(f"stim.hex has {len(stim)} lines and expect.hex {len(expect)}")
    for addr, data in setup["P"]:
        model.store_write(addr, data)
    writes = [(0, a, d) for a, d in setup["C"]] + [(c + BLOCK, a, d) for c, a, d in setup["T"]]
    run = model.run(stim, writes, exact_writes=setup["W"])
    for t, (valid, data, slx) in enumerate(expect[:len(stim)]):
        got = (run.dm_valid[t], run.dm_data[t], run.slx_out[t])
        if got != (valid, data, slx):
            problems.append(f"line {t + 1} of expect.hex differs from the model")
            break
    for addr, data in setup["E"]:
        if run.read(addr) != data:
            problems.append(f"E {addr:03x}: model reads {run.read(addr):08x}, file has {data:08x}")
    # a timed read is performed between 2 and 15 cycles after it is raised
    for cycle, addr, data in setup["R"]:
        seen = {run.read_in_cycle(addr, t) for t in range(cycle + 2, cycle + 16)}
        if seen != {data}:
            problems.append(f"R {cycle} {addr:03x}: model reads {sorted(seen)}, file has {data:08x}")
    for cycle, addr, data in setup["X"]:
        if run.read_in_cycle(addr, cycle) != data:
            problems.append(f"X {cycle} {addr:03x}: model reads {run.read_in_cycle(addr, cycle):08x}, "
                            f"file has {data:08x}")
    return problems


# Main

BUILDERS = [case_virus, case_reset_a, case_reset_b, case_midframe, case_midframe_restart,
            case_pilot_burst, case_slx_misaligned, case_gaps, case_ramps, case_quadrant, case_reload,
            case_lock_losses, case_lock_lost, case_acquisition]
CASE_ORDER = [(builder.__name__[len("case_"):], "reset_a" if builder is case_reset_b else None)
              for builder in BUILDERS]


def build_all(phases, outdir):
    store = random_pilot_store(PILOT_SEED)
    summary = []
    failures = []
    models = {}
    cases = {}
    for builder in BUILDERS:
        if builder is case_reset_b:
            case = builder(phases, store, cases["reset_a"])
        else:
            case = builder(phases, store)
        cases[case.name] = case
        model = models[case.after] if case.after else CprModel(phases)
        preload_model(model, case)
        case.pilot_values = {i: model.pilot_store[i] for i in range(256)}
        case.control_at = control_history(case)
        stim, sent, run = run_case(case, model, store)
        models[case.name] = model

        problems = check_case(case, run)
        problems += expectations(case, run, sent)
        folder = os.path.join(outdir, case.name)
        write_case(case, folder, stim, run, phases)
        failures += [f"{case.name}: {p}" for p in problems]
        summary.append(describe(case, run, sent, folder))

    # read every case back and run the model on the files alone
    failures += check_all(phases, outdir)
    return summary, failures


def expectations(case, run, sent):
    """What each case is meant to show, checked on the model's own results."""
    problems = []
    if not any(e[1] == "lock" for e in run.events):
        problems.append("never locks")
    if case.name == "virus":
        first = (START + BLOCK) // BLOCK + 2
        last = (case.length - TAIL) // BLOCK
        still = [b for b in range(first, last) if run.used_taps[b] == run.used_taps[b - 1]]
        case.notes.append(f"the rotated taps change in {last - first - len(still)} of {last - first} blocks "
                          f"from block {first}")
        if still:
            problems.append(f"rotated taps unchanged in blocks {still[:5]}")
    if case.name == "slx_misaligned" and not any(w >> 42 & 1 for w in run.slx_out):
        problems.append("our frame start is never sent")
    if case.name == "midframe_restart":
        outcome = {e[0] - PILOT_LATENCY: e[1] for e in run.events if e[1] in ("hit", "miss")}
        lock = next((e[0] for e in run.events if e[1] == "lock"), case.length)
        after = next(t for t in range(case.corrupted[-1] + 1, case.length) if case.traffic.pilot[t] is not None)
        seen = [outcome.get(t) for t in case.corrupted + [after]]
        held = [t for t, kind in outcome.items()
                if kind == "hit" and lock < t + PILOT_LATENCY and t < case.corrupted[0]]
        if not held or seen != ["miss", "miss", "miss", "hit"]:
            problems.append(f"corrupted pilots give {seen}, with {len(held)} hits while locked before them")
        losses = [e[0] for e in run.events if e[1] == "loss"]
        relocks = [e[0] for e in run.events if e[1] == "lock" and losses and e[0] > losses[0]]
        missed = [outcome.get(t) for t in case.lost]
        if missed != ["miss"] * 4 or len(losses) != 1 or losses[0] < case.lost[-1] or not relocks:
            problems.append(f"four corrupted pilots give {missed}, losses {losses}, locks after {relocks}")
    if case.name == "lock_losses":
        problems += lock_loss_expectations(case, run)
    if case.name == "lock_lost":
        problems += lock_lost_expectations(case, run)
    if case.name == "acquisition":
        problems += acquisition_expectations(case, run, sent)
    if case.name == "slx_misaligned" and run.registers[ADDR_FRAME_MISMATCH] != case.expected_mismatch:
        problems.append(f"FRAME_MISMATCH {run.registers[ADDR_FRAME_MISMATCH]}, "
                        f"expected {case.expected_mismatch}")
    if case.name == "reload":
        for block in range(len(run.plan) - 1):
            if run.plan[block] is not None and BLOCK * block < case.length - TAIL:
                if case.plan_in(block) != run.plan[block] and not (
                        RELOAD_MISMATCH[0] <= BLOCK * block < RELOAD_MISMATCH[1]):
                    problems.append(f"block {block} loads plan {run.plan[block]}, channel has {case.plan_in(block)}")
                    break
        anchor = next(b for b in range(len(run.adjust)) if any(run.adjust[b]))
        good = bad = 0
        for first, last in ((BLOCK * (anchor + 2), RELOAD_MISMATCH[0]), (RELOAD_MISMATCH[1] + 2 * BLOCK, None)):
            good += sum(e for e, _ in decision_errors(run, sent, first, last))
        bad = sum(e for e, _ in decision_errors(run, sent, *RELOAD_MISMATCH))
        if good or not bad:
            problems.append(f"{good} wrong decisions with the right plan, {bad} with the wrong one")
    if case.name not in ("virus", "reload", "acquisition"):
        anchor = next((b for b in range(len(run.adjust)) if any(run.adjust[b])), None)
        if anchor is None:
            problems.append("never anchored")
        else:
            # after an adjustment the taps are rotated by the old offsets for one block, and the
            # center restarts on the pilot phase, behind a ramping carrier, so the carriers take a
            # few blocks to settle
            settle = BLOCK * (anchor + 6)
            errors = sum(e for e, _ in decision_errors(run, sent, settle))
            if case.name == "quadrant":
                errors -= sum(e for e, _ in decision_errors(run, sent, QUADRANT_STEP, QUADRANT_STEP + 4 * BLOCK))
            if errors:
                problems.append(f"{errors} wrong decisions after the carriers settle")
    return problems


def lock_loss_expectations(case, run):
    problems = []
    outcome = {e[0] - PILOT_LATENCY: e[1] for e in run.events if e[1] in ("hit", "miss")}
    locks = [e[0] for e in run.events if e[1] == "lock"]
    losses = [e[0] for e in run.events if e[1] == "loss"]
    expected = [pilots[-1] + PILOT_LATENCY for pilots in case.loss_runs]
    if losses != expected:
        problems.append(f"losses in cycles {losses}, expected {expected}")
    for pilots in [case.short_run] + case.loss_runs:
        seen = [outcome.get(t) for t in pilots]
        if seen != ["miss"] * len(pilots):
            problems.append(f"corrupted pilots {pilots} give {seen}")

    # locked again after every loss, and locked when pilot_enable falls
    for loss, later in zip(losses, losses[1:] + [case.length]):
        if not any(loss < t < later for t in locks):
            problems.append(f"no lock between the loss in cycle {loss} and cycle {later}")
    off = case.timed[1][0] + BLOCK
    if run.status_seen[off - 1] & 1 != 1 or run.status_seen[off + 1] & ~STATUS_LOCK_LOST != 0:
        problems.append(f"STATUS {run.status_seen[off - 1]:x} before and {run.status_seen[off + 1]:x} "
                        f"after pilot_enable falls")

    # the search misses while unlocked after pilot_enable is set again, and none of them counts
    on = case.timed[2][0] + BLOCK
    relock = next((t for t in locks if t > on), case.length)
    searching = [t for t, kind in outcome.items() if kind == "miss" and on < t + PILOT_LATENCY < relock]
    if not searching:
        problems.append("no miss while unlocked after pilot_enable is set again")
    if run.lock_losses_seen[relock] != run.lock_losses_seen[off - 1]:
        problems.append("LOCK_LOSSES changes between the fall of pilot_enable and the next lock")

    cycle, _ = case.exact_reads[0]
    if len(losses) < 2 or cycle != losses[1]:
        problems.append(f"the exact read in cycle {cycle} is not in the cycle of the second loss")
    if run.registers[ADDR_LOCK_LOSSES] != len(case.loss_runs):
        problems.append(f"LOCK_LOSSES ends at {run.registers[ADDR_LOCK_LOSSES]}")
    return problems


def describe(case, run, sent, folder):
    valid = sum(1 for v in case.traffic.valid if v)
    pilots = sum(1 for p in case.traffic.pilot if p is not None)
    lock = next((e[0] for e in run.events if e[1] == "lock"), None)
    size = sum(os.path.getsize(os.path.join(folder, f)) for f in ("setup.txt", "stim.hex", "expect.hex"))
    wrong = sum(e for e, _ in decision_errors(run, sent))
    return (case.name, case.length, valid, pilots, len(case.timed), lock, run.registers[ADDR_UPDATES],
            run.registers[ADDR_FRAME_MISMATCH], wrong, size)


def check_all(phases, outdir):
    """Run the model on the case files alone, in generation order."""
    failures = []
    checked = {}
    for name, after in CASE_ORDER:
        folder = os.path.join(outdir, name)
        if not os.path.isdir(folder):
            failures.append(f"{name}: missing")
            continue
        model = checked.get(after) if after else CprModel(phases)
        if model is None:
            failures.append(f"{name}: cannot run without {after}")
            continue
        try:
            problems = verify(folder, model)
            checked[name] = model
        except (OSError, ValueError, ModelError) as error:
            problems = [str(error)]
        failures += [f"{name}: {p}" for p in problems]
        print(f"{name:<18}{'ok' if not problems else 'FAIL'}")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("outdir", help="folder that receives one folder per case")
    parser.add_argument("--phases", type=int, default=8, help="test phases (4, 6 or 8)")
    parser.add_argument("--check", action="store_true", help="only check the cases already in outdir")
    args = parser.parse_args()

    if args.check:
        failures = check_all(args.phases, args.outdir)
        for failure in failures:
            print(f"FAIL {failure}")
        return 1 if failures else 0

    summary, failures = build_all(args.phases, args.outdir)
    print(f"{'case':<18}{'cycles':>7}{'valid':>7}{'pilots':>7}{'T':>4}{'lock':>6}{'upd':>5}"
          f"{'fm':>4}{'wrong':>7}{'KB':>6}")
    for name, cycles, valid, pilots, timed, lock, updates, mismatch, wrong, size in summary:
        print(f"{name:<18}{cycles:>7}{valid:>7}{pilots:>7}{timed:>4}{lock if lock is not None else '-':>6}"
              f"{updates:>5}{mismatch:>4}{wrong:>7}{size / 1024:>6.0f}")
    for failure in failures:
        print(f"FAIL {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
