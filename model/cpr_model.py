"""Reference model of cpr_top with its four cpr_part, exact to the bit and to the pair time.

We step the block one pair time at a time. The cancellation, the test rotations
and the distances run as pairs arrive, the pilot search and the master run on
their own cycles, and the offsets close at each block edge from the deciding
pair of the block. The window sums, argmin and output words are formed after the
run, because by then every value they read is fixed.
"""

import math

CARRIERS = 4
LANES = 2
BLOCK = 32
DECIDING_PAIR = 12
PILOT_LATENCY = 4
SLX_LAST = 18
UPDATE_POSITION = 19
SLX_SEND = 16

ADDR_CONTROL = 0x200
ADDR_STATUS = 0x201
ADDR_FRAME_MISMATCH = 0x202
ADDR_MASTER = 0x203
ADDR_UPDATES = 0x204
ADDR_LOCK_LOSSES = 0x205
CONTROL_MASK = 0x3F03
STATUS_LOCK_LOST = 0x004

COS = [round(127 * math.cos(2 * math.pi * p / 256)) for p in range(256)]
SIN = [round(127 * math.sin(2 * math.pi * p / 256)) for p in range(256)]
ATAN = [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5]

LEVEL_CODE = {-96: 0b00, -32: 0b01, 32: 0b11, 96: 0b10}
CODE_LEVEL = {code: level for level, code in LEVEL_CODE.items()}
CODE_PILOT = {0b00: -3, 0b01: -1, 0b11: 1, 0b10: 3}


# Shared arithmetic

def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def signed8(value):
    return to_signed(value, 8)


def clamp(value, low, high):
    return low if value < low else high if value > high else value


def sat8(value):
    return clamp(value, -128, 127)


def sat6(value):
    return clamp(value, -32, 31)


def derot(re, im, phase):
    c = COS[phase & 255]
    s = SIN[phase & 255]
    return (re * c + im * s + 64) >> 7, (im * c - re * s + 64) >> 7


def level(value):
    if value >= 64:
        return 96
    if value >= 0:
        return 32
    if value >= -64:
        return -32
    return -96


def angle8(x, y):
    if x == 0 and y == 0:
        return 0
    z = 0
    if x < 0:
        x, y, z = -x, -y, 32768
    for i, step in enumerate(ATAN):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + step
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - step
    return ((z + 128) >> 8) % 256


def mag(re, im):
    a = abs(re)
    b = abs(im)
    return 2 * max(a, b) + min(a, b)


# Word packing

def unpack_symbols(word):
    """Equalizer word to [carrier][lane] = (I, Q)."""
    symbols = []
    for c in range(CARRIERS):
        lanes = []
        for l in range(LANES):
            field = (word >> (32 * c + 16 * l)) & 0xFFFF
            lanes.append((to_signed(field >> 8, 8), to_signed(field, 8)))
        symbols.append(lanes)
    return symbols


def pack_symbols(symbols):
    word = 0
    for c in range(CARRIERS):
        for l in range(LANES):
            re, im = symbols[c][l]
            word |= (((re & 255) << 8) | (im & 255)) << (32 * c + 16 * l)
    return word


def pilot_points(entry):
    """Pilot store entry to [carrier][lane] = (I value, Q value) in {-3, -1, 1, 3}."""
    points = []
    for c in range(CARRIERS):
        lanes = []
        for l in range(LANES):
            point = (entry >> (8 * c + 4 * l)) & 15
            lanes.append((CODE_PILOT[point >> 2], CODE_PILOT[point & 3]))
        points.append(lanes)
    return points


def unpack_taps(word):
    """COEF word to ((hw.re, hw.im), (he.re, he.im))."""
    parts = [to_signed(word >> shift, 8) for shift in (24, 16, 8, 0)]
    return (parts[0], parts[1]), (parts[2], parts[3])


def slx_word(frame, re, im):
    mask = (1 << 21) - 1
    return (1 << 43) | (frame << 42) | ((im & mask) << 21) | (re & mask)


def slx_fields(word):
    """slx word to (valid, frame, re, im)."""
    return (word >> 43) & 1, (word >> 42) & 1, to_signed(word, 21), to_signed(word >> 21, 21)


class ModelError(Exception):
    pass


class CprModel:
    """The block with its pilot and coefficient stores, which keep their contents between runs."""

    def __init__(self, phases=8):
        if phases not in (4, 6, 8):
            raise ValueError(f"test phases must be 4, 6 or 8, not {phases}")
        self.phases = phases
        self.steps = [2 * k - (phases - 1) for k in range(phases)]
        # the outer test phases move the center two units further, so that the
        # center gains on a ramp at the limit
        self.moves = [s + 2 * (s > 0) - 2 * (s < 0) if abs(s) == phases - 1 else s for s in self.steps]
        self.width = min(15, 46 // (phases // 2))
        self.pilot_store = [None] * 256
        self.coef_store = [None] * 256

    def store_write(self, addr, data):
        data &= 0xFFFFFFFF
        if addr < 0x100:
            self.pilot_store[addr] = data
        elif addr < 0x200:
            self.coef_store[addr - 0x100] = data
        else:
            raise ModelError(f"address {addr:#x} is not in a store")

    def run(self, stream, writes=(), tail=160, exact_writes=()):
        """Run from a reset of rst_n.

        stream holds one (flags, eq_data, slx_in) a cycle from pair time 0, and
        writes holds (cycle, addr, data) with the cycle from which each write is in
        effect, a multiple of 32. exact_writes holds (cycle, addr, data) for
        writes to STATUS that the design performs in exactly that cycle. Idle
        cycles are appended for the tail.
        """
        return _Run(self, stream, writes, tail, exact_writes)


class _Run:

    def __init__(self, model, stream, writes, tail, exact_writes=()):
        self.model = model
        self.steps = model.steps
        self.moves = model.moves
        self.phases = model.phases
        self.dist_max = (1 << model.width) - 1
        self.length = len(stream)
        self.cycles = len(stream) + tail
        self.cycles += (-self.cycles) % BLOCK

        self.writes = {}
        for cycle, addr, data in writes:
            if cycle % BLOCK:
                raise ModelError(f"write to {addr:#x} takes effect in cycle {cycle}, not at a block edge")
            self.writes.setdefault(cycle, []).append((addr, data))
        self.exact_writes = {}
        for cycle, addr, data in exact_writes:
            if addr != ADDR_STATUS:
                raise ModelError(f"write to {addr:#x} in a given cycle: only STATUS is modelled so")
            self.exact_writes.setdefault(cycle, []).append((addr, data))

        # control and status
        self.control = 0
        self.mismatch = 0
        self.updates = 0
        self.lock_losses = 0
        self.lock_lost = 0

        # tracking state by block
        blocks = self.cycles // BLOCK
        self.master = [0] * (blocks + 2)
        self.offset = [[0] * CARRIERS for _ in range(blocks + 1)]
        self.adjust = [[0] * CARRIERS for _ in range(blocks + 1)]
        self.step = [[0] * CARRIERS for _ in range(blocks)]
        self.step_valid = [False] * blocks
        self.taps = [[((0, 0), (0, 0))] * CARRIERS for _ in range(blocks + 1)]
        self.used_taps = [None] * blocks
        self.plan = [None] * (blocks + 1)
        self.master_set = {}

        # pilot search
        self.ptr = 0
        self.gen = 0
        self.hits = 0
        self.misses = 0
        self.locked = 0
        self.anchored = 0
        self.pending = {}
        self.windows = {}
        self.slx_taken = {}
        self.events = []

        # per-symbol data path
        self.valid = []
        self.y = [[] for _ in range(CARRIERS)]
        self.dist = [[] for _ in range(CARRIERS)]
        self.center_of = [[] for _ in range(CARRIERS)]
        self.zero_dist = (0,) * self.phases

        self.slx_out = [0] * self.cycles

        # registers as a read performed in each cycle finds them
        self.status_seen = []
        self.lock_losses_seen = []

        idle = (0, 0, 0)
        for t in range(self.cycles):
            self.status_seen.append(self._status())
            self.lock_losses_seen.append(self.lock_losses)
            self._cycle(t, stream[t] if t < self.length else idle)

        self._outputs()
        self.registers = {
            ADDR_CONTROL: self.control,
            ADDR_STATUS: self._status(),
            ADDR_FRAME_MISMATCH: self.mismatch,
            ADDR_MASTER: self.master[blocks],
            ADDR_UPDATES: self.updates,
            ADDR_LOCK_LOSSES: self.lock_losses,
        }

    # register port

    def _write(self, addr, data):
        if addr < 0x200:
            self.model.store_write(addr, data)
        elif addr == ADDR_CONTROL:
            self.control = data & CONTROL_MASK
        elif addr == ADDR_STATUS and data & STATUS_LOCK_LOST:
            self.lock_lost = 0

    def read(self, addr):
        if addr < 0x100:
            return self.model.pilot_store[addr]
        if addr < 0x200:
            return self.model.coef_store[addr - 0x100]
        return self.registers.get(addr, 0)

    def read_in_cycle(self, addr, cycle):
        """A read of STATUS or LOCK_LOSSES performed in the given cycle, which sees none of its own updates."""
        if addr == ADDR_STATUS:
            return self.status_seen[cycle]
        if addr == ADDR_LOCK_LOSSES:
            return self.lock_losses_seen[cycle]
        raise ModelError(f"no read in a given cycle for address {addr:#x}")

    def _status(self):
        return self.locked | (self.anchored << 1) | (self.lock_lost << 2) | (self.ptr << 8)

    # one pair time

    def _cycle(self, t, inputs):
        block, position = divmod(t, BLOCK)
        if position == 0:
            for addr, data in self.writes.get(t, ()):
                self._write(addr, data)
            self._begin_block(block)
        # a loss in this cycle sets lock_lost again after a clearing write
        for addr, data in self.exact_writes.get(t, ()):
            self._write(addr, data)

        flags, data, slx_in = inputs
        valid = flags & 1
        pilot = (flags >> 1) & 1 and valid
        symbols = unpack_symbols(data)

        self._datapath(valid, symbols)
        self._pilot_search(t, block, pilot, symbols)

        if block > 0 and position <= SLX_LAST and (slx_in >> 43) & 1:
            self.slx_taken[block - 1] = slx_in
        if block > 0 and position == SLX_SEND:
            self._send_slice(block - 1, t)
        # we form the update as the slice range closes, with anchored as it stands then
        if block > 0 and position == UPDATE_POSITION:
            self._update_master(block - 1)
        if position == BLOCK - 1:
            self._end_block(block)

    def _begin_block(self, block):
        # reload for the next block, sampled here and read early in this block
        pilot_enable = self.control & 1
        reload_enable = (self.control >> 1) & 1
        plan = (self.control >> 8) & 63
        self.pilot_enable = pilot_enable
        if reload_enable:
            taps = []
            for c in range(CARRIERS):
                word = self.model.coef_store[4 * plan + c]
                if word is None:
                    raise ModelError(f"reload in block {block} reads plan {plan}, carrier {c}, never written")
                taps.append(unpack_taps(word))
            self.taps[block + 1] = taps
            self.plan[block + 1] = plan
        else:
            self.taps[block + 1] = [((0, 0), (0, 0))] * CARRIERS

        # taps of this block, rotated by the offsets of the block before
        previous = self.offset[block - 1] if block > 0 else [0] * CARRIERS
        used = []
        for c in range(CARRIERS):
            hw, he = self.taps[block][c]
            west = previous[c - 1] if c > 0 else 0
            east = previous[c + 1] if c < CARRIERS - 1 else 0
            gw = tuple(sat8(v) for v in derot(hw[0], hw[1], west - previous[c]))
            ge = tuple(sat8(v) for v in derot(he[0], he[1], east - previous[c]))
            used.append((gw, ge))
        self.used_taps[block] = used
        self.block_taps = used
        self.centers = [(self.master[block] + self.offset[block][c]) & 255 for c in range(CARRIERS)]

    def _datapath(self, valid, x):
        steps = self.steps
        dist_max = self.dist_max
        zero = (0, 0)
        self.valid.append(valid)
        for c in range(CARRIERS):
            (gwr, gwi), (ger, gei) = self.block_taps[c]
            center = self.centers[c]
            for l in range(LANES):
                xr, xi = x[c][l]
                wr, wi = x[c - 1][l] if c > 0 else zero
                er, ei = x[c + 1][l] if c < CARRIERS - 1 else zero
                re = 128 * xr - (gwr * wr - gwi * wi) - (ger * er - gei * ei)
                im = 128 * xi - (gwr * wi + gwi * wr) - (ger * ei + gei * er)
                yr = sat8((re + 64) >> 7)
                yi = sat8((im + 64) >> 7)
                self.y[c].append((yr, yi))
                self.center_of[c].append(center)
                if not valid:
                    self.dist[c].append(self.zero_dist)
                    continue
                distances = []
                for s in steps:
                    zr, zi = derot(yr, yi, center + s)
                    dr = clamp(zr - level(zr), -64, 63)
                    di = clamp(zi - level(zi), -64, 63)
                    distances.append(min(dr * dr + di * di, dist_max))
                self.dist[c].append(tuple(distances))

    # pilot search

    def _pilot_test(self, x, entry):
        total = 0
        corr = 0
        sums = []
        points = pilot_points(entry)
        for c in range(CARRIERS):
            ar = ai = 0
            for l in range(LANES):
                pr, pi = points[c][l]
                xr, xi = x[c][l]
                ur = xr * pr + xi * pi
                ui = xi * pr - xr * pi
                total += mag(ur, ui)
                ar += ur
                ai += ui
            sums.append((ar, ai))
            corr += mag(ar, ai)
        return 8 * corr >= 7 * total and total > 0, sums

    def _pilot_search(self, t, block, pilot, x):
        # tests in flight are dropped while pilot_enable is low
        if not self.pilot_enable:
            self.ptr = self.gen = self.hits = self.misses = 0
            self.locked = self.anchored = 0
            self.pending.clear()
            return

        advance = 0
        if pilot:
            entry = self.model.pilot_store[self.ptr]
            if entry is None:
                raise ModelError(f"pilot cycle {t} reads pilot entry {self.ptr}, never written")
            hit, sums = self._pilot_test(x, entry)
            self.pending[t + PILOT_LATENCY] = (self.gen, hit, sums, self.ptr, block)
            advance = 1

        result = self.pending.pop(t, None)
        if result is not None:
            tag, hit, sums, index, window = result
            if tag != self.gen:
                self.events.append((t, "discard", index))
            elif hit:
                if self.locked:
                    self.misses = 0
                else:
                    self.hits += 1
                    if self.hits == 3:
                        self.locked = 1
                        self.misses = 0
                        self.events.append((t, "lock", index))
                self.events.append((t, "hit", index))
                # a hit counts once it leaves locked set, the locking hit included
                if self.locked:
                    self._count(window, sums, index)
            else:
                self.events.append((t, "miss", index))
                if self.locked:
                    self.misses += 1
                    if self.misses == 4:
                        self.locked = self.anchored = 0
                        self.hits = self.misses = 0
                        self.gen += 1
                        self.lock_losses = min(self.lock_losses + 1, 0xFFFF)
                        self.lock_lost = 1
                        self.events.append((t, "loss", index))
                else:
                    self.hits = 0
                    self.gen += 1
                    advance += 1
        self.ptr = (self.ptr + advance) & 255

    def _count(self, window, sums, index):
        state = self.windows.setdefault(window, {"sum": [(0, 0)] * CARRIERS, "count": 0, "frame": 0})
        state["sum"] = [(to_signed(s[0] + a[0], 17), to_signed(s[1] + a[1], 17))
                        for s, a in zip(state["sum"], sums)]
        state["count"] += 1
        if index == 0:
            state["frame"] = 1

    # master, adjustment and slice exchange

    def _aligned_sum(self, window, state):
        re = im = 0
        for c in range(CARRIERS):
            sr, si = state["sum"][c]
            # aligned to carrier 0 by the tracked phase differences
            dr, di = derot(sr, si, (self.offset[window][c] - self.offset[window][0]) & 255)
            re += dr
            im += di
        return re, im

    def _send_slice(self, window, t):
        state = self.windows.get(window)
        if state is None or state["count"] == 0:
            return
        re, im = self._aligned_sum(window, state)
        self.slx_out[t] = slx_word(state["frame"], re, im)

    def _update_master(self, window):
        state = self.windows.pop(window, None)
        ours = state["frame"] if state else 0

        # the last word taken in the range is compared, counted or not
        taken = self.slx_taken.pop(window, None)
        if taken is not None and slx_fields(taken)[1] != ours:
            self.mismatch = min(self.mismatch + 1, 0xFFFF)

        if state is None or state["count"] == 0:
            return
        self.updates = (self.updates + 1) & 0xFFFF

        # The lock test takes each pilot phase against the center it was
        # measured under, and a restart places the center on it, so it is taken
        # against the center of the block in which the adjustment is applied.
        angles = [angle8(*state["sum"][c]) for c in range(CARRIERS)]
        measured = [signed8(angles[c] - self.master[window] - self.offset[window][c]) for c in range(CARRIERS)]
        errors = [signed8(angles[c] - self.master[window + 1] - self.offset[window + 1][c]) for c in range(CARRIERS)]
        adjust = [0] * CARRIERS
        if not self.anchored:
            master = angles[0]
            adjust = [e & 255 for e in errors]
            self.anchored = 1
        else:
            re, im = self._aligned_sum(window, state)
            if taken is not None:
                _, _, nre, nim = slx_fields(taken)
                re += nre
                im += nim
            master = angle8(re, im)
            for c in range(CARRIERS):
                quadrant = (measured[c] + 32) // 64
                rest = measured[c] - 64 * quadrant
                adjust[c] = (64 * quadrant if abs(rest) <= 16 else errors[c]) & 255

        # window was measured before the previous adjustment took effect, in either mode
        for c in range(CARRIERS):
            if self.adjust[window][c]:
                adjust[c] = 0
        self.master_set[window + 2] = (master, adjust)

    # block edge

    def _end_block(self, block):
        steps = [0] * CARRIERS
        moves = [0] * CARRIERS
        first = BLOCK * block + DECIDING_PAIR - 8
        last = BLOCK * block + DECIDING_PAIR + 8
        ok = all(self.valid[first:last + 1])
        if ok:
            n = 2 * (BLOCK * block + DECIDING_PAIR)
            for c in range(CARRIERS):
                scores = [0] * self.phases
                for d in self.dist[c][n - 16:n + 17]:
                    for k in range(self.phases):
                        scores[k] += d[k]
                index = _argmin(scores)
                steps[c] = self.steps[index]
                moves[c] = self.moves[index]
        self.step[block] = steps
        self.step_valid[block] = ok

        master, adjust = self.master_set.pop(block + 1, (self.master[block], [0] * CARRIERS))
        self.master[block + 1] = master
        self.adjust[block] = adjust
        # a carrier that takes an adjustment takes no step in that block
        self.offset[block + 1] = [
            (self.offset[block][c] + (0 if adjust[c] else moves[c]) + self.master[block] - master + adjust[c]) & 255
            for c in range(CARRIERS)
        ]

    # window, argmin, derotation and decision

    def _outputs(self):
        count = len(self.valid)
        symbols = 2 * count
        self.chosen = [[0] * symbols for _ in range(CARRIERS)]
        self.phi = [[0] * symbols for _ in range(CARRIERS)]
        self.decisions = [[None] * symbols for _ in range(CARRIERS)]
        words = [[0] * symbols for _ in range(CARRIERS)]
        for c in range(CARRIERS):
            prefix = [[0] * (symbols + 1) for _ in range(self.phases)]
            for k in range(self.phases):
                running = 0
                column = prefix[k]
                for n, d in enumerate(self.dist[c]):
                    running += d[k]
                    column[n + 1] = running
            # every window is n - 16 to n + 16, so lane 1 of pair t ends at lane 1 of pair t + 8
            for n in range(symbols):
                if not self.valid[n // 2]:
                    continue
                low = max(0, n - 16)
                high = min(symbols, n + 17)
                scores = [prefix[k][high] - prefix[k][low] for k in range(self.phases)]
                k = _argmin(scores)
                phi = (self.center_of[c][n] + self.steps[k]) & 255
                zr, zi = derot(*self.y[c][n], phi)
                qr = level(zr)
                qi = level(zi)
                decision = (LEVEL_CODE[qr] << 2) | LEVEL_CODE[qi]
                words[c][n] = (decision << 12) | ((sat6(zr - qr) & 63) << 6) | (sat6(zi - qi) & 63)
                self.chosen[c][n] = k
                self.phi[c][n] = phi
                self.decisions[c][n] = (qr, qi)

        self.dm_valid = list(self.valid)
        self.dm_data = []
        for t in range(count):
            word = 0
            if self.valid[t]:
                for c in range(CARRIERS):
                    for l in range(LANES):
                        word |= words[c][2 * t + l] << (32 * c + 16 * l)
            self.dm_data.append(word)

    # views for the studies

    def center(self, block, carrier):
        return (self.master[block] + self.offset[block][carrier]) & 255


def _argmin(scores):
    best = 0
    for k in range(1, len(scores)):
        if scores[k] < scores[best]:
            best = k
    return best
