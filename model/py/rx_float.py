#!/usr/bin/env python3
import argparse
import math
import os
import re
import subprocess
import sys
import tempfile
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent.parent
sys.path.insert(0, str(HERE))
import ais_tx  # noqa: E402
import osier_float  # noqa: E402

ENTRIES = 16
READABLE_FRAMES = 1008
FLOOR_PERIOD = 1333
FRAME_RATE = ais_tx.ADC_RATE / 16 / osier_float.FRAME_HOP     # 50 ksps
PAIRS_PER_FRAME = osier_float.PAIRS_PER_FRAME
FIRST_UP_FRAME = osier_float.HISTORY // osier_float.FRAME_HOP - 1   # first frame with 4,096 inputs

ENERGY_THRESHOLD = 0x2000
CORRELATION_THRESHOLD = 0x78
ENERGY_FRAMES = 8
TEMPLATE_LAG = 5
PEAK_HOLD = 32
JOIN_FRAMES = 6
AIS_HOLD = 1200
PEAK_AFTER = 64
LOW_FRAMES = 32
RISE_LEAD = 8
PEAK_LEAD = 209

ACQUIRE_OFFSET = 42
TRAINING_POINTS = 125
TRAINING_CYCLES = 6
TONE_FIRST = 9                     # Hann window of the tone sum, four periods from here
TONE_PERIODS = 4
TRAINING_SYMBOLS = 16                # symbols of the carrier and training level
SUBFRAMES = 24                     # time unit of the symbol grid, 1/24 frame
SYMBOL_TIME = 125                  # one symbol in 1/24 frame
VITERBI_DEPTH = 14
FLAG_FIRST, FLAG_LAST, FLAG_GIVE_UP = 8, 40, 47
MAX_COLLECTED = 1030
MAX_AFTER_FLAG = 1280
FLAG = [0, 1, 1, 1, 1, 1, 1, 0]
RESIDUE = 0xF0B8
GAIN_SCALE = 16.0                  # y = 16 c / sqrt(H)
SPREAD_SCALE = 1 / 16.0            # S_p = A_p / 16


# CONSTANTS AND TABLES

def engine_constants(root=ROOT):
    # The calibrated constants, from the generated package or, failing
    # that, the model header. Both carry the same values.
    names = ("C_T", "C_F", "C_A", "R_HI", "R_LO")
    sources = [(root / "rtl/gen/rx_pkg.sv", r"localparam\s+int\s+%s\s*=\s*(-?\d+)\s*;"),
               (root / "model/cpp/gen/rx_tables.h", r"constexpr\s+int\s+%s\s*=\s*(-?\d+)\s*;")]
    for path, pattern in sources:
        if not path.exists():
            continue
        text = path.read_text()
        values = {}
        for name in names:
            match = re.search(pattern % name, text)
            if match:
                values[name] = int(match.group(1))
        if len(values) == len(names):
            return values
        raise ValueError("%s lacks %s" % (path, ", ".join(n for n in names if n not in values)))
    raise FileNotFoundError("neither rtl/gen/rx_pkg.sv nor model/cpp/gen/rx_tables.h is present")


def ais_template(root=ROOT):
    path = root / "rtl/gen/ais_template.hex"
    values = []
    for line in path.read_text().splitlines():
        line = line.split("//", 1)[0].strip()
        if not line:
            continue
        if line not in ("0", "1"):
            raise ValueError("%s: template line %r is not 0 or 1" % (path, line))
        values.append(1 if line == "1" else -1)
    if len(values) != 167:
        raise ValueError("%s holds %d template points, 167 expected" % (path, len(values)))
    return np.array(values, dtype=np.int64)


# MAP

@dataclass
class Group:
    head: int
    kind: int                      # 1 AIS decode, 2 IQ export
    entries: list


def map_word(kind, bin_number, group=0):
    return ((kind & 3) << 12) | ((group & 3) << 10) | (bin_number & 0x1FF)


def groups_of(map_words):
    groups = []
    covered = set()
    for e, word in enumerate(map_words):
        kind = (word >> 12) & 3
        if kind == 0 or e in covered or kind == 3:
            continue
        size = ((word >> 10) & 3) + 1 if kind == 2 else 1
        members = list(range(e, min(e + size, ENTRIES)))
        covered.update(members)
        groups.append(Group(e, kind, members))
    return groups


# RING WRITER
# Rings hold the channel samples of each entry's bin as complex floats, with
# an up flag per antenna and frame. A down antenna reads as zero.

class Rings:
    def __init__(self, samples, up, map_words):
        self.samples = samples          # [antenna] (frames, 16) complex
        self.up = up                    # [antenna] (frames,) bool
        self.map = list(map_words)
        self.frames = samples[0].shape[0]

    def word(self, antenna, entry, frames):
        frames = np.asarray(frames)
        inside = (frames >= 0) & (frames < self.frames)
        index = np.clip(frames, 0, self.frames - 1)
        value = self.samples[antenna][index, entry]
        ok = inside & self.up[antenna][index]
        return np.where(ok, value, 0.0), ok


def channel_rings(samples, map_words, down=(False, False), designs=None):
    # Runs the float chain on both antennas' ADC samples from pair 0 and keeps
    # every entry's bin of every frame.
    frame_samples = 2 * PAIRS_PER_FRAME
    usable = min(len(samples[0]), len(samples[1])) // frame_samples * frame_samples
    bins = np.array([w & 0x1FF for w in map_words])
    stages, prototype = designs if designs else (osier_float.half_band_designs(), osier_float.prototype_design())
    kept, ups = [], []
    for a in range(2):
        chain = osier_float.Chain(stages=stages, prototype=prototype)
        blocks, numbers = [], []
        chunk = 16 * frame_samples
        for start in range(0, usable, chunk):
            frames, spectrum = chain.push_pairs(np.asarray(samples[a][start:start + chunk]))
            blocks.append(spectrum[:, bins])
            numbers.append(frames)
        numbers = np.concatenate(numbers)
        if len(numbers) and (numbers[0] != 0 or np.any(np.diff(numbers) != 1)):
            raise RuntimeError("float chain frames are not consecutive from 0")
        kept.append(np.concatenate(blocks))
        ups.append((numbers >= FIRST_UP_FRAME) & (not down[a]))
    return Rings(kept, ups, map_words)


# BURST DETECTOR

@dataclass
class Job:
    kind: int                      # 1 AIS, 2 IQ export, 3 IQ end
    head: int
    start: int                     # frame number (full, not 24-bit)
    antennas: int = 0              # bit 0 A, bit 1 B
    opened: int = 0                # frame of the opening event
    written: int = 0
    peak: bool = False
    size: int = 1
    floors: tuple = (0.0, 0.0)     # H / 8 of the head entry, A and B, when written


class Detector:
    def __init__(self, rings, plan=osier_float.SIM_SHORT, epoch_frame=0,
                 energy_threshold=ENERGY_THRESHOLD, correlation_threshold=CORRELATION_THRESHOLD,
                 template=None):
        self.rings = rings
        self.plan = plan
        self.epoch_frame = epoch_frame
        self.energy_threshold = energy_threshold
        self.correlation_threshold = correlation_threshold
        self.template = ais_template() if template is None else template
        self.groups = groups_of(rings.map)
        self.floor_trace = []

    def slot_ends(self, frames):
        count = 1
        while osier_float.slot_grid(self.epoch_frame, count, self.plan)[-1] < frames:
            count *= 2
        grid = osier_float.slot_grid(self.epoch_frame, count, self.plan)
        return [g for g in grid if g <= frames]

    def run(self):
        rings = self.rings
        frames = rings.frames
        up = np.array(rings.up)                                   # (2, frames)
        power = np.stack([np.abs(rings.samples[a]) ** 2 for a in range(2)])     # (2, frames, 16)
        cumulative = np.concatenate([np.zeros((2, 1, ENTRIES)), np.cumsum(power, axis=1)], axis=1)
        lower = np.maximum(np.arange(frames) - ENERGY_FRAMES + 1, 0)
        energy = cumulative[:, 1:, :] - cumulative[:, lower, :]    # E[f] over f-7 .. f

        # only a sum of eight up words enters the least E, none reaching back before the reset
        up_count = np.concatenate([np.zeros((2, 1)), np.cumsum(up, axis=1)], axis=1)
        clean = (up_count[:, 1:] - up_count[:, lower] == ENERGY_FRAMES) & (np.arange(frames) >= ENERGY_FRAMES - 1)

        # antenna enable, slot by slot
        grid = self.slot_ends(frames)
        enabled = np.zeros((2, frames), dtype=bool)
        whole_slot_seen = [False, False]
        for k in range(len(grid)):
            lo = grid[k]
            hi = grid[k + 1] if k + 1 < len(grid) else frames
            for a in range(2):
                if not up[a, lo:hi].all():
                    whole_slot_seen[a] = False
                enabled[a, lo:hi] = up[a, lo:hi] & whole_slot_seen[a]
                if k + 1 < len(grid) and hi <= frames and hi > lo and up[a, lo:hi].all():
                    whole_slot_seen[a] = True

        # floors, one update per 1,333-frame period counted from the first
        # frame in which either antenna is up
        floor = np.full((2, frames, ENTRIES), np.nan)             # H in force at each frame, an eight-frame sum
        current = np.full((2, ENTRIES), np.nan)
        either = np.nonzero(up[0] | up[1])[0]
        anchor = int(either[0]) if len(either) else frames
        for lo in range(anchor, frames, FLOOR_PERIOD):
            hi = min(lo + FLOOR_PERIOD, frames)
            floor[:, lo:hi] = current[:, None, :]
            if hi - lo < FLOOR_PERIOD:
                break
            # the larger of the leasts of the aligned blocks that end in frames
            # 7 and 15 mod 16
            frame = np.arange(lo, hi)
            blocks = [(frame % 16) == 7, (frame % 16) == 15]
            for a in range(2):
                kept = [clean[a, lo:hi] & block for block in blocks]
                if up[a, lo:hi].all() and all(k.any() for k in kept):
                    m = np.maximum(*[energy[a, lo:hi][k].min(axis=0) for k in kept])
                    d = m - current[a]
                    step = np.where(d < 0, d / 4.0, d / 64.0)
                    current[a] = np.where(np.isnan(current[a]), m, current[a] + step)
            self.floor_trace.append((hi, current.copy()))
        self.floor = floor
        self.enabled = enabled

        # energy per group and antenna, falling 3 dB below the rise; a group
        # is high or low only on an enabled antenna whose streams all have floors
        events = [[] for _ in range(frames + 2)]
        highs = {}
        lows = {}
        quiets = {}
        for group in self.groups:
            p = energy[:, :, group.entries].sum(axis=2) * 256.0
            f_sum = np.nan_to_num(floor[:, :, group.entries]).sum(axis=2) * self.energy_threshold
            floors_set = ~np.isnan(floor[:, :, group.entries]).any(axis=2)
            high = np.zeros((2, frames), dtype=bool)
            for a in range(2):
                rise_at = (p[a] > 0) & (p[a] >= f_sum[a])
                stay_at = (p[a] > 0) & (2.0 * p[a] >= f_sum[a])
                on = enabled[a] & floors_set[a]
                state = False
                row = high[a]
                for f in range(frames):
                    state = bool(on[f] and (stay_at[f] if state else rise_at[f]))
                    row[f] = state
                rise = high[a] & np.concatenate([[True], ~high[a, :-1]])
                for f in np.nonzero(rise)[0]:
                    events[f].append(("rise", group, a, int(f) - RISE_LEAD))
            highs[group.head] = high
            lows[group.head] = enabled & floors_set & ~high
            quiets[group.head] = enabled & floors_set & (2.0 * p < f_sum)

        # correlation on AIS entries
        self.correlation = {}
        for group in self.groups:
            if group.kind != 1:
                continue
            e = group.head
            for a in range(2):
                x, _ = rings.word(a, e, np.arange(frames))
                previous = np.concatenate([np.zeros(TEMPLATE_LAG, dtype=complex), x[:-TEMPLATE_LAG]])
                c = np.where(np.imag(x * np.conj(previous)) >= 0, 1, -1)
                n = len(self.template)
                corr = np.zeros(frames, dtype=np.int64)
                if frames >= n:
                    corr[n - 1:] = np.correlate(c, self.template, mode="valid")
                self.correlation[(a, e)] = corr
                size = np.abs(corr)
                last = None
                for f in range(1, frames - 1):
                    if size[f] < self.correlation_threshold or size[f] < size[f - 1] or size[f] <= size[f + 1]:
                        continue
                    if last is not None and f - last <= PEAK_HOLD:
                        continue
                    last = f
                    if enabled[a, f + 1]:
                        events[f + 1].append(("peak", group, a, f - PEAK_LEAD))

        # jobs
        jobs = []
        open_jobs = {}
        low_since = {}
        been_high = {}
        been_quiet = {}
        quiet_rise = {}
        low_run = {}
        for f in range(frames):
            for group in self.groups:
                job = open_jobs.get(group.head)
                if job is not None and f > job.opened:
                    # low after 32 frames in a row below, all after a high frame since
                    # the opening; while the group has not been high, 32 frames in a
                    # row below the fall threshold make an antenna quiet instead
                    quiet_rise[group.head] = been_quiet[group.head] & (not been_high[group.head])
                    if been_high[group.head]:
                        below = lows[group.head][:, f]
                    else:
                        below = quiets[group.head][:, f]
                    low_run[group.head] = np.where(below, np.minimum(low_run[group.head] + 1, LOW_FRAMES), 0)
                    if been_high[group.head]:
                        low_since[group.head] |= low_run[group.head] == LOW_FRAMES
                    else:
                        been_quiet[group.head] |= low_run[group.head] == LOW_FRAMES
                    been_high[group.head] |= bool(highs[group.head][:, f].any())
            for kind, group, a, start in events[f]:
                job = open_jobs.get(group.head)
                if job is not None and f - job.opened < JOIN_FRAMES:
                    job.antennas |= 1 << a
                    continue
                if group.kind == 1 and job is not None and f - job.opened <= AIS_HOLD:
                    # only a new burst: a peak that the energy detector missed, or
                    # a rise on a quiet antenna after a job whose burst never lifted
                    # the group
                    low = (low_since[group.head] | ~enabled[:, f]).all()
                    if not (kind == "peak" and low and start > job.start + PEAK_AFTER) and \
                            not (kind == "rise" and quiet_rise[group.head][a]):
                        continue
                if group.kind == 2 and (kind != "rise" or (f > 0 and highs[group.head][:, f - 1].any())):
                    continue
                job = Job(group.kind, group.head, start, 1 << a, f, f + JOIN_FRAMES, kind == "peak",
                          len(group.entries))
                open_jobs[group.head] = job
                low_since[group.head] = np.zeros(2, dtype=bool)
                been_high[group.head] = bool(highs[group.head][:, f].any())
                been_quiet[group.head] = np.zeros(2, dtype=bool)
                quiet_rise[group.head] = np.zeros(2, dtype=bool)
                low_run[group.head] = np.zeros(2, dtype=int)
                jobs.append(job)
            for job in jobs:
                if job.written == f:
                    job.floors = (floor[0, f, job.head] / 8.0, floor[1, f, job.head] / 8.0)
        for group in self.groups:
            if group.kind != 2:
                continue
            high = highs[group.head].any(axis=0)
            falls = np.nonzero(high[:-1] & ~high[1:])[0] + 1
            for f in falls:
                jobs.append(Job(3, group.head, int(f), 0, int(f), int(f), False, len(group.entries)))
        jobs.sort(key=lambda j: (j.written, j.kind))
        return [j for j in jobs if j.written < frames]


# ENGINE

@dataclass
class Frame:
    path: int
    entry: int
    good: bool
    bits: list
    n: int
    flag_symbol: int
    arrival: float                 # frames, from t_(k_f) - 125 - C_A
    antennas: int                  # used antennas, bit 0 A, bit 1 B


@dataclass
class PathResult:
    flag_symbol: int = -1
    ended: bool = False
    good: bool = False
    bits: list = field(default_factory=list)
    n: int = 0
    why: str = ""


class Deframer:
    def __init__(self):
        self.history = []
        self.result = PathResult()
        self.ones = 0
        self.after = 0
        self.collected = []

    def feed(self, bit, number):
        r = self.result
        if r.flag_symbol < 0:
            self.history = (self.history + [bit])[-8:]
            first = number - 7
            if self.history == FLAG and FLAG_FIRST <= first <= FLAG_LAST:
                r.flag_symbol = first
            elif number >= FLAG_GIVE_UP:
                r.ended, r.why = True, "no flag"
            return r.ended
        self.after += 1
        if self.ones == 6:
            if bit == 0:
                r.n = len(self.collected) - 6
                r.bits = self.collected[:r.n]
                r.good = r.n >= 16 and ais_tx.crc16(r.bits) == RESIDUE
                r.ended, r.why = True, "end flag" if r.good else "check sequence"
            else:
                r.ended, r.why, r.bits, r.n = True, "abort", self.collected, len(self.collected)
            return True
        if self.ones == 5:
            if bit == 0:
                self.ones = 0
            else:
                self.ones = 6
        else:
            self.collected.append(bit)
            self.ones = self.ones + 1 if bit else 0
            if len(self.collected) > MAX_COLLECTED:
                r.ended, r.why, r.bits, r.n = True, "too long", self.collected, len(self.collected)
                return True
        if self.after >= MAX_AFTER_FLAG:
            r.ended, r.why, r.bits, r.n = True, "no end", self.collected, len(self.collected)
        return r.ended


class PathRunner:
    # One path's trellis, four states s = 2 b(a_(k-1)) + b(a_k), stepped
    # symbol by symbol so that the context can stop it.
    def __init__(self, z, spread, r_of_q):
        self.z = z
        self.r_of_q = r_of_q
        self.penalty = [spread * r * r / 32.0 for r in r_of_q]
        self.metric = [0.0, 0.0, 0.0, 0.0]
        self.survivor = [0, 0, 0, 0]
        self.decisions = []
        self.deframer = Deframer()
        self.last_bit = 0                  # number of the newest bit

    def step(self, k):
        zk = self.z[k]
        new_metric = [0.0] * 4
        new_survivor = [0] * 4
        for s_new in range(4):
            bk, bnext = s_new >> 1, s_new & 1
            sign = 1.0 if bk else -1.0
            best, best_p = None, 0
            for p in (0, 1):
                q = (p == bk) + (bnext == bk)
                score = self.metric[2 * p + bk] + sign * self.r_of_q[q] * zk - self.penalty[q]
                if best is None or score > best:
                    best, best_p = score, p
            new_metric[s_new] = best
            new_survivor[s_new] = ((self.survivor[2 * best_p + bk] << 1) | bnext) & 0xFFFF
        base = new_metric[0]
        self.metric = [m - base for m in new_metric]
        self.survivor = new_survivor
        if k <= VITERBI_DEPTH:
            return False
        top = max(range(4), key=lambda s: (self.metric[s], -s))
        self.decisions.append((self.survivor[top] >> 15) & 1)
        if len(self.decisions) < 2:
            return False
        self.last_bit = k - VITERBI_DEPTH
        bit = 1 if self.decisions[-1] == self.decisions[-2] else 0
        return self.deframer.feed(bit, self.last_bit)

    def stop(self, why):
        r = self.deframer.result
        r.ended, r.why = True, why
        if r.flag_symbol >= 0:
            r.bits, r.n = list(self.deframer.collected), len(self.deframer.collected)


@dataclass
class Context:
    job: Job
    in_time: bool = True           # every path ended inside the samples
    n0: int = 0
    angle: float = 0.0                # path 0's
    tau: float = 0.0
    angles: list = field(default_factory=list)
    taus: list = field(default_factory=list)
    weights: list = field(default_factory=list)
    spreads: list = field(default_factory=list)
    paths: list = field(default_factory=list)
    frames: list = field(default_factory=list)
    status: str = ""
    trace: dict = field(default_factory=dict)


def decode(job, rings, constants, finish_at_end=True, keep_trace=False, products_only=False):
    context = Context(job)
    e = job.head
    n0 = job.start + ACQUIRE_OFFSET
    context.n0 = n0
    r_of_q = [float(constants["R_LO"]), 16.0, float(constants["R_HI"])]

    # sample scaling
    symbols_needed = FLAG_GIVE_UP + MAX_AFTER_FLAG + VITERBI_DEPTH + 4
    last_frame = n0 + (symbols_needed * SYMBOL_TIME) // SUBFRAMES + 8
    frames = np.arange(n0 - 1, last_frame + 1)
    y, ok = [], []
    for a in range(2):
        floor = job.floors[a]
        if not np.isfinite(floor) or floor <= 0:
            floor = 1.0
        word, valid = rings.word(a, e, frames)
        y.append(GAIN_SCALE * word / math.sqrt(floor))
        ok.append(valid)
    available = frames < rings.frames
    down = [~ok[a] & available for a in range(2)]

    # training tone per antenna, one grid per path
    index = np.arange(TRAINING_POINTS) + 1            # position of n0 + j in frames
    j = np.arange(TRAINING_POINTS)
    x = (j + 0.5 - TONE_FIRST) * TRAINING_CYCLES / (TONE_PERIODS * TRAINING_POINTS)
    window = np.where((x > 0) & (x < 1), np.sin(np.pi * x) ** 2, 0.0)
    tone = window * np.exp(-2j * np.pi * TRAINING_CYCLES * j / TRAINING_POINTS)
    tone_sum = [np.sum(np.imag(y[a][index] * np.conj(y[a][index - 1])) * tone) for a in range(2)]
    path_sums = [tone_sum[0] + tone_sum[1], tone_sum[0], tone_sum[1]]
    context.angles, context.taus = [], []
    for total in path_sums:
        angle = (math.atan2(total.imag, total.real) / (2 * math.pi) * 65536.0) % 65536.0
        context.angles.append(angle)
        # the bit-exact tau turns by C_F before its cut, which loses half a unit on average
        turn = ((65536.0 - angle + constants["C_F"]) % 65536.0) * 500.0 / 65536.0 - 0.5
        context.taus.append((turn + constants["C_T"]) % SYMBOL_TIME)
    context.angle, context.tau = context.angles[0], context.taus[0]

    # symbols on each grid, as far as the samples reach
    count = symbols_needed + 1
    grids = []
    for tau in context.taus:
        t = SUBFRAMES * n0 + tau + SYMBOL_TIME * np.arange(count)
        n = np.floor(t / SUBFRAMES).astype(np.int64)
        position = n - (n0 - 1)
        inside = (position + 1 < len(frames)) & available[np.minimum(position + 1, len(frames) - 1)]
        grids.append((t, position, t - SUBFRAMES * n, inside))
    usable = min(int(np.argmin(g[3])) if not g[3].all() else count for g in grids)

    def samples_on(a, grid):
        t, position, r, _ = grid
        position, r = position[:usable], r[:usable]
        x = y[a][position] + (y[a][position + 1] - y[a][position]) * r / SUBFRAMES
        d = np.concatenate([[0.0], x[1:] * np.conj(x[:-1])])
        return x, d

    on_path0 = [samples_on(a, grids[0]) for a in range(2)]
    x_path = [[on_path0[0][0], on_path0[1][0]], samples_on(0, grids[1])[0], samples_on(1, grids[2])[0]]
    d_a1 = samples_on(0, grids[1])[1]
    d_b2 = samples_on(1, grids[2])[1]

    # An antenna leaves path 0 from the first symbol whose two frames on
    # path 0's grid hold a down word (from symbol 1 when that is symbol 0).
    position0 = grids[0][1][:usable]
    live_symbol = [~np.logical_or.accumulate(down[a][position0] | down[a][position0 + 1]) for a in range(2)]
    dropped_symbol = [max(1, int(np.argmin(v))) if not v.all() else None for v in live_symbol]
    for a in range(2):
        if dropped_symbol[a] is not None:
            live_symbol[a][dropped_symbol[a]:] = False
            live_symbol[a][:dropped_symbol[a]] = True
    products = [on_path0[0][1] * live_symbol[0] + on_path0[1][1] * live_symbol[1], d_a1, d_b2]

    # carrier reference and training level per path
    runners = []
    for p in range(3):
        u = products[p][1:TRAINING_SYMBOLS + 1].sum()
        w = u / abs(u) if abs(u) > 0 else 0.0
        z = np.imag(products[p] * np.conj(w))
        spread = np.abs(z[1:TRAINING_SYMBOLS + 1]).sum() * SPREAD_SCALE
        context.weights.append(w)
        context.spreads.append(spread)
        context.trace[p] = {"z": z}
        runners.append(PathRunner(z, spread, r_of_q))
    context.trace["x"] = x_path
    context.trace["t"] = [g[0][:usable] for g in grids]
    if products_only:
        return context

    # paths in step, each good frame reported when its path ends
    reported = []
    running = [True, True, True]
    stop_bit = None
    for k in range(1, usable):
        for p in range(3):
            if not running[p]:
                continue
            gone = [a for a in range(2) if dropped_symbol[a] is not None and k >= dropped_symbol[a]]
            if (p == 1 and 0 in gone) or (p == 2 and 1 in gone) or (p == 0 and len(gone) == 2):
                runners[p].stop("antenna left")
                running[p] = False
                continue
            if runners[p].step(k):
                running[p] = False
                result = runners[p].deframer.result
                if result.good:
                    key = (result.n, tuple(result.bits[-16:]))
                    if key not in [(f.n, tuple(f.bits[-16:])) for f in reported]:
                        reported.append(make_frame(p, e, result, constants, dropped_symbol, context.taus[p], n0))
                    if stop_bit is None:
                        stop_bit = runners[p].last_bit + 64
            elif stop_bit is not None and runners[p].last_bit >= stop_bit:
                runners[p].stop("64 bits after a good frame")
                running[p] = False
        if not any(running):
            break
    for p in range(3):
        if running[p]:
            context.in_time = False
            if finish_at_end:
                runners[p].stop("scene end")
    context.paths = [r.deframer.result for r in runners]
    if keep_trace:
        for p in range(3):
            context.trace[p]["decisions"] = runners[p].decisions

    if not reported and context.in_time:
        candidates = [0, 1, 2] if context.paths[0].flag_symbol >= 0 else [1, 2]
        for p in candidates:
            if context.paths[p].flag_symbol >= 0:
                reported.append(make_frame(p, e, context.paths[p], constants, dropped_symbol, context.taus[p], n0))
                break
    context.frames = reported
    context.status = ("reported" if reported else "no flag") if context.in_time else "running at scene end"
    return context


def make_frame(path, entry, result, constants, dropped_symbol, tau, n0):
    k_f = result.flag_symbol
    t_flag = SUBFRAMES * n0 + tau + SYMBOL_TIME * k_f
    arrival = (t_flag - SYMBOL_TIME - constants["C_A"]) / SUBFRAMES
    used = 0
    for a in range(2):
        in_path = path == 0 or path == a + 1
        if in_path and (dropped_symbol[a] is None or dropped_symbol[a] > k_f):
            used |= 1 << a
    return Frame(path, entry, result.good, list(result.bits), result.n, k_f, arrival, used)


# WHOLE RECEIVE SIDE

def receive(samples, map_words, down=(False, False), plan=osier_float.SIM_SHORT, epoch_frame=0,
            constants=None, energy_threshold=ENERGY_THRESHOLD, correlation_threshold=CORRELATION_THRESHOLD,
            designs=None, keep_trace=False, readable_after=READABLE_FRAMES):
    constants = engine_constants() if constants is None else constants
    rings = channel_rings(samples, map_words, down, designs)
    detector = Detector(rings, plan, epoch_frame, energy_threshold, correlation_threshold)
    jobs = detector.run()
    # ring_ok stays low until 1,008 frames exist after the reset, and a job
    # taken before that has no readable start and is dropped
    dropped = [job for job in jobs if job.kind == 1 and job.written < readable_after]
    contexts = [decode(job, rings, constants, keep_trace=keep_trace) for job in jobs
                if job.kind == 1 and job.written >= readable_after]
    return {"rings": rings, "detector": detector, "jobs": jobs, "contexts": contexts, "dropped": dropped,
            "frames": [f for c in contexts for f in c.frames]}


def format_frame(frame, map_words):
    status = (1 if frame.good else 0) | (frame.antennas << 2) | (frame.path << 4)
    bits = "".join(str(b) for b in frame.bits)
    return "message entry %d bin %d status 0x%02x n %d arrival %.4f bits %s" % (
        frame.entry, map_words[frame.entry] & 0x1FF, status, frame.n, frame.arrival, bits or "-")


# SAMPLES FROM A SCENE

def render_scene(scene, pairs, out_dir, tool=None):
    # ADC samples of both antennas from the C++ generator, which is the same
    # generator as ais_tx.render and much faster.
    out_dir = Path(out_dir)
    out_dir.mkdir(parents=True, exist_ok=True)
    if tool is None:
        import power_match
        tool = power_match.build(out_dir)
    handle, name = tempfile.mkstemp(suffix=".scene", dir=out_dir)
    os.close(handle)
    try:
        Path(name).write_text(scene.to_text() if hasattr(scene, "to_text") else scene)
        prefix = name[:-len(".scene")]
        subprocess.run([str(tool), "--scene", name, "--samples", prefix, "--pairs", str(pairs)],
                       check=True, capture_output=True, text=True)
        samples = [np.fromfile("%s_%s.bin" % (prefix, s), dtype=np.int16).astype(np.int64) for s in "ab"]
        for s in "ab":
            os.remove("%s_%s.bin" % (prefix, s))
    finally:
        os.remove(name)
    return samples


RENDER_STEP = 64                   # ADC samples per point of a burst's envelope


def render_fast(scene, antenna, count):
    # The generator's samples 0 .. count - 1 of one antenna, with each AIS
    # burst built as its envelope on a grid of every 64th sample, placed in
    # the spectrum at its alias and brought to the ADC rate by one inverse
    # FFT. A burst must lie wholly inside the samples, or it is evaluated
    # sample by sample like a tone. The C++ generator's samples differ by at
    # most 1 LSB, in about one sample in 30,000 at -30 dBFS.
    if count % RENDER_STEP:
        raise ValueError("count must be a multiple of %d" % RENDER_STEP)
    ant = scene.antennas[antenna]
    gain = 10.0 ** (ant.gain_db / 20.0)
    fs = ais_tx.ADC_RATE
    coarse = count // RENDER_STEP
    if ais_tx.GMSK_TABLE is None:
        ais_tx.GMSK_TABLE = ais_tx.gmsk_phase_table()
    spectrum = np.zeros(count, dtype=complex)
    x = np.zeros(count)
    grid = np.arange(coarse) * RENDER_STEP
    t_grid = grid / fs - ant.delay
    bins = np.fft.fftfreq(coarse, 1.0 / coarse).astype(np.int64)
    for burst in scene.bursts:
        if antenna not in burst.antennas:
            continue
        first = (burst.start + ant.delay) * fs
        last = (burst.start + burst.length + ant.delay) * fs
        if burst.kind != "ais" or first < 2 * RENDER_STEP or last > count - 2 * RENDER_STEP:
            m = np.arange(count, dtype=np.int64)
            x += gain * ais_tx.burst_signal(burst, m / fs - ant.delay)
            continue
        amplitude = gain * ais_tx.FULL_SCALE * 10.0 ** (burst.level_db / 20.0)
        carrier = burst.rf_hz + burst.offset_hz
        alias = carrier - fs * math.floor(carrier / fs + 0.5)
        centre = int(round(alias * count / fs))
        rest = alias - centre * fs / count
        rel = t_grid - burst.start
        envelope = ais_tx.ramp(rel, burst.length, ais_tx.RAMP_BITS / ais_tx.AIS_BAUD)
        phase = ais_tx.gmsk_phase(burst.symbols, rel * ais_tx.AIS_BAUD) + 2 * math.pi * rest * grid / fs
        start_phase = burst.phase - 2 * math.pi * ((carrier * ant.delay) % 1.0)
        h = amplitude * envelope * np.exp(1j * (phase + start_phase))
        spectrum[(bins + centre) % count] += np.fft.fft(h) * RENDER_STEP
    x += np.real(np.fft.ifft(spectrum))
    if ant.noise_db is not None:
        sigma = ais_tx.FULL_SCALE * math.sqrt(0.5 * 10.0 ** (ant.noise_db / 10.0))
        x += sigma * ais_tx.gaussian(ais_tx.stream_key(scene.seed, ais_tx.NOISE_STREAM + 16 * antenna), 0, count)
    return ais_tx.quantize(x)


def main():
    parser = argparse.ArgumentParser(description="floating-point receive model on a scene file")
    parser.add_argument("scene", help="scene file in the generator's line format")
    parser.add_argument("--map", required=True,
                        help="comma-separated AIS bins for entries 0.. (negative bins allowed)")
    parser.add_argument("--frames", type=int, required=True, help="frames to run from pair 0")
    parser.add_argument("--down", default="", help="antennas held down, e.g. b")
    parser.add_argument("--real", action="store_true", help="full-length slots instead of SIM_SHORT")
    parser.add_argument("--build", default=str(ROOT / "build/rxf/tool"))
    args = parser.parse_args()
    bins = [int(b) % 512 for b in args.map.split(",") if b.strip()]
    words = [map_word(1, b) for b in bins] + [0] * (ENTRIES - len(bins))
    samples = render_scene(Path(args.scene).read_text(), args.frames * PAIRS_PER_FRAME, args.build)
    down = ("a" in args.down, "b" in args.down)
    result = receive(samples, words, down, osier_float.REAL if args.real else osier_float.SIM_SHORT)
    for frame in result["frames"]:
        print(format_frame(frame, words))
    counts = {}
    for c in result["contexts"]:
        counts[c.status] = counts.get(c.status, 0) + 1
    print("jobs %d contexts %s" % (len(result["jobs"]), counts))
    return 0


if __name__ == "__main__":
    sys.exit(main())
