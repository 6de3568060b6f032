"""Channel and traffic for the model studies and the case generator."""

import math
import random

from cpr_model import CARRIERS, CODE_LEVEL, LANES, pack_symbols, sat8

LEVELS = (-96, -32, 32, 96)
BLOCK_PAIRS = 32


def random_pilot_store(seed):
    rng = random.Random(seed)
    return [rng.getrandbits(32) for _ in range(256)]


def pilot_symbols(entry):
    """Transmitted pilot symbols of one pilot cycle, [carrier][lane] = (I, Q) levels."""
    symbols = []
    for c in range(CARRIERS):
        lanes = []
        for l in range(LANES):
            point = (entry >> (8 * c + 4 * l)) & 15
            lanes.append((CODE_LEVEL[point >> 2], CODE_LEVEL[point & 3]))
        symbols.append(lanes)
    return symbols


def ramp(rate, start=0.0, begin=0):
    """Phase in 8-bit units that moves by rate units a block from pair time begin."""
    per_symbol = rate / 64.0
    return lambda n: start + per_symbol * max(0, n - 2 * begin)


class Trajectory:
    """Piecewise linear phase in 8-bit units, by symbol number.

    Each change is (pair time, rate in units a block, jump in units) and holds
    from that pair time on.
    """

    def __init__(self, start=0.0, changes=()):
        self.knots = [(0, start, 0.0)]
        phase = start
        last, rate = 0, 0.0
        for pair, new_rate, jump in sorted(changes):
            phase += rate * (pair - last) / BLOCK_PAIRS + jump
            self.knots.append((2 * pair, phase, new_rate / 64.0))
            last, rate = pair, new_rate

    def __call__(self, n):
        for symbol, phase, slope in reversed(self.knots):
            if n >= symbol:
                return phase + slope * (n - symbol)
        return self.knots[0][1]


class Traffic:
    """A stream under construction, one entry a pair time."""

    def __init__(self, length, seed):
        self.length = length
        self.rng = random.Random(seed)
        self.valid = [False] * length
        self.pilot = [None] * length
        self.flag_only = [False] * length
        self.junk = [False] * length
        self.corrupt = [False] * length
        self.slx = [0] * length
        self.phase = [lambda n: 0.0] * CARRIERS
        self.noise = 0.0
        self.crosstalk = None

    def set_valid(self, first, last):
        for t in range(first, min(last, self.length)):
            self.valid[t] = True

    def set_invalid(self, first, last, junk=False):
        for t in range(first, min(last, self.length)):
            self.valid[t] = False
            self.junk[t] = junk

    def pilots_every(self, spacing, first, last, entry=0, phase=0):
        """Pilot cycles at first + phase + k * spacing, with sequence entries from entry."""
        t = first + phase
        while t < min(last, self.length):
            if self.valid[t]:
                self.pilot[t] = entry % 256
                entry += 1
            t += spacing
        return entry

    def corrupt_pilots(self, first, count):
        """Corrupts the next count pilot cycles from pair time first, and returns their pair times."""
        cycles = [t for t in range(first, self.length) if self.pilot[t] is not None][:count]
        if len(cycles) < count:
            raise ValueError(f"fewer than {count} pilot cycles from pair time {first}")
        for t in cycles:
            self.corrupt[t] = True
        return cycles

    def render(self, pilot_store):
        """Equalizer stream and the transmitted symbols.

        Returns stim, a list of (flags, eq_data, slx_in), and sent, a list of
        [carrier][lane] = (I, Q) levels, or None for an invalid pair.
        """
        rng = self.rng
        stim = []
        sent = []
        for t in range(self.length):
            if not self.valid[t]:
                word = rng.getrandbits(128) if self.junk[t] else 0
                flags = 2 if self.flag_only[t] else 0
                stim.append((flags, word, self.slx[t]))
                sent.append(None)
                continue
            # a corrupted pilot cycle keeps its flag and its place in the sequence, with random symbols
            if self.pilot[t] is not None and not self.corrupt[t]:
                symbols = pilot_symbols(pilot_store[self.pilot[t]])
            else:
                symbols = [[(rng.choice(LEVELS), rng.choice(LEVELS)) for _ in range(LANES)]
                           for _ in range(CARRIERS)]
            received = []
            for c in range(CARRIERS):
                lanes = []
                taps = self.crosstalk(c, t) if self.crosstalk else None
                for l in range(LANES):
                    re, im = symbols[c][l]
                    if taps is not None:
                        for neighbor, (hr, hi) in ((c - 1, taps[0]), (c + 1, taps[1])):
                            if 0 <= neighbor < CARRIERS:
                                sr, si = symbols[neighbor][l]
                                re += (hr * sr - hi * si) / 128.0
                                im += (hr * si + hi * sr) / 128.0
                    angle = 2 * math.pi * self.phase[c](2 * t + l) / 256.0
                    cos = math.cos(angle)
                    sin = math.sin(angle)
                    rr = re * cos - im * sin
                    ri = re * sin + im * cos
                    if self.noise:
                        rr += rng.gauss(0.0, self.noise)
                        ri += rng.gauss(0.0, self.noise)
                    lanes.append((sat8(math.floor(rr + 0.5)), sat8(math.floor(ri + 0.5))))
                received.append(lanes)
            flags = 1 | (2 if self.pilot[t] is not None else 0)
            stim.append((flags, pack_symbols(received), self.slx[t]))
            sent.append(symbols)
        return stim, sent


def decision_errors(run, sent, first=0, last=None, carriers=range(CARRIERS)):
    """Symbol decisions that differ from the sent symbols, as (errors, symbols) per carrier."""
    last = len(sent) if last is None else last
    result = []
    for c in carriers:
        errors = total = 0
        for t in range(first, last):
            if sent[t] is None:
                continue
            for l in range(LANES):
                total += 1
                if run.decisions[c][2 * t + l] != sent[t][c][l]:
                    errors += 1
        result.append((errors, total))
    return result


def phase_error(run, traffic, block, carrier):
    """Channel phase at the deciding pair of a block less the center, signed, in 8-bit units."""
    n = 2 * (32 * block + 12)
    error = traffic.phase[carrier](n) - run.center(block, carrier)
    return (error + 128.0) % 256.0 - 128.0

