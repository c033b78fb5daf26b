#!/usr/bin/env python3
import argparse
import math
import subprocess
import sys
import time
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(ROOT / "model/py"))
import ais_tx  # noqa: E402
import power_match  # noqa: E402
import rx_float  # noqa: E402

OUT = ROOT / "build/rxf/tests"
BINS = [-180 + 24 * k for k in range(16)]
THRESHOLD = 0xFFFF                 # correlator alone, as in the sensitivity runs
LATENCY_FRAMES = 14465 / 2048

# PLANTED FAULTS
# Each plant must turn the named check into a FAIL line.
PLANTS = {
    "render": "fast render against the C++ generator",
    "stuffing": "deframer rules",
    "template": "correlator finds the training",
    "symbol": "bursts decode on every path",
    "down": "antenna A down",
    "clean_zero": "float floors from clean sums",
    "threshold": "float energy rise and fall",
}
PLANTED = set()

results = []


def record(ok, name, detail):
    results.append(bool(ok))
    print("%s %s: %s" % ("PASS" if ok else "FAIL", name, detail), flush=True)


def plant(name):
    PLANTED.add(name)
    if name == "render":
        original = ais_tx.gmsk_phase
        ais_tx.gmsk_phase = lambda symbols, u: original(symbols, u) * 1.01
    elif name == "stuffing":
        rx_float.Deframer.feed = _feed_without_unstuffing
    elif name == "template":
        original = rx_float.ais_template
        rx_float.ais_template = lambda root=rx_float.ROOT: original(root)[::-1].copy()
    elif name == "symbol":
        rx_float.SYMBOL_TIME = 126
    elif name == "down":
        original = rx_float.channel_rings

        def ignore_down(samples, map_words, down=(False, False), designs=None):
            return original(samples, map_words, (False, False), designs)
        rx_float.channel_rings = ignore_down


_feed = rx_float.Deframer.feed


def _feed_without_unstuffing(self, bit, number):
    if self.result.flag_symbol >= 0 and self.ones == 5 and bit == 0:
        self.ones = 0
        self.collected.append(0)
        return False
    return _feed(self, bit, number)


# SCENES

def scene_of(level, noise=-69.0, seed=7, offsets=None):
    rng = np.random.default_rng(seed)
    bursts = []
    for k, b in enumerate(BINS):
        offset = offsets[k] if offsets else float(rng.uniform(-800, 800))
        start = (1400 + float(rng.uniform(0, 100))) / rx_float.FRAME_RATE
        bursts.append(ais_tx.Burst("ais", 160e6 + b * 25e3, level, start=start, offset_hz=offset,
                                   phase=float(rng.uniform(0, 6.28)), seed=seed * 100 + k + 1))
    antennas = [ais_tx.Antenna(noise_db=noise), ais_tx.Antenna(noise_db=noise)]
    last = max(b.start + b.length for b in bursts) * rx_float.FRAME_RATE
    frames = int(math.ceil((last + 150) / 16.0)) * 16
    return ais_tx.Scene(bursts, antennas, seed=seed), frames


def words():
    return [rx_float.map_word(1, b % 512) for b in BINS]


def received(result, scene, path=None):
    out = []
    for k, burst in enumerate(scene.bursts[:16]):
        want = ais_tx.byte_order(burst.message)
        hit = [f for f in result["frames"] if f.entry == k and f.good and f.bits[:-16] == want
               and (path is None or f.path == path)]
        out.append(hit[0] if hit else None)
    return out


def render(scene, frames, down=(False, False)):
    count = frames * 2 * rx_float.PAIRS_PER_FRAME
    return [np.zeros(count, dtype=np.int64) if down[a] else rx_float.render_fast(scene, a, count)
            for a in range(2)]


# CHECKS

def check_render(tool):
    # four bursts wholly inside the run, so that each goes through the spectrum
    scene, _ = scene_of(-30.0, noise=-69.0, seed=3)
    for k, burst in enumerate(scene.bursts):
        burst.start = (10 + 3 * k) / rx_float.FRAME_RATE
    scene.bursts = scene.bursts[:4]
    scene.antennas[1].gain_db = -3.0
    scene.antennas[0].delay = 1.5e-9
    frames = 1344
    reference = rx_float.render_scene(scene, frames * rx_float.PAIRS_PER_FRAME, OUT, tool)
    details = []
    ok = True
    for a in range(2):
        mine = rx_float.render_fast(scene, a, frames * 2 * rx_float.PAIRS_PER_FRAME)
        d = np.abs(mine - reference[a])
        differing = int(np.count_nonzero(d))
        ok &= int(d.max()) <= 1 and differing * 10000 <= len(d)
        details.append("%s: %d of %d differ, at most %d LSB" % ("AB"[a], differing, len(d), int(d.max())))
    record(ok, PLANTS["render"], "; ".join(details))


def check_deframer():
    problems = []
    message = [int(b) for b in ais_tx.payload(11)]
    body = ais_tx.frame_bits(message)[ais_tx.TRAINING_BITS:]        # flag, stuffed data and FCS, flag

    def run(bits, first=20):
        d = rx_float.Deframer()
        number = 2
        for _ in range(first - 2):
            d.feed(0, number)
            number += 1
        for b in bits:
            if d.feed(b, number):
                break
            number += 1
        return d.result

    r = run(body + [0, 1])
    if not (r.good and r.n == 184 and r.bits[:-16] == ais_tx.byte_order(message)):
        problems.append("clean frame not good (%s, n %d)" % (r.why, r.n))
    if r.flag_symbol != 20:
        problems.append("flag at bit %d, 20 expected" % r.flag_symbol)
    r = run(body, first=41)
    if r.flag_symbol >= 0 or r.why != "no flag":
        problems.append("flag at bit 41 accepted")
    r = run(ais_tx.FLAG + [1] * 7)
    if r.good or r.why != "abort":
        problems.append("seven ones not an abort (%s)" % r.why)
    flipped = list(body)
    flipped[40] ^= 1
    r = run(flipped + [0, 1])
    if r.good:
        problems.append("a flipped bit passed the check")
    long_body = ais_tx.FLAG + [0, 1, 0] * 400
    r = run(long_body)
    if r.good or r.why != "too long":
        problems.append("1,200 bits without an end not failed as too long (%s)" % r.why)
    record(not problems, PLANTS["stuffing"], "; ".join(problems) or "flag window, stuffing, end, abort, length")


def check_correlator():
    # One clean burst on one entry, with an energy threshold so high that only
    # the correlator can open a job. Channel frame f holds the input of about
    # frame f - 7 (the 14,465-pair latency of the time stamps), so the start
    # 209 frames before the peak lands near the burst start plus 7. The
    # training repeats every 4 bits, and the first peak above the threshold
    # may be the match 4 bits (20.8 frames) early, whose 32-frame hold then
    # hides the true one, so that start is accepted too.
    burst = ais_tx.Burst("ais", 160e6 + 40 * 25e3, -90.0, start=1200 / rx_float.FRAME_RATE, seed=5)
    scene = ais_tx.Scene([burst], [ais_tx.Antenna(noise_db=-69.0), ais_tx.Antenna(noise_db=-69.0)], seed=9)
    frames = 2688
    samples = render(scene, frames)
    map_words = [rx_float.map_word(1, 40)] + [0] * 15
    rings = rx_float.channel_rings(samples, map_words)
    detector = rx_float.Detector(rings, energy_threshold=0xFFFF)
    jobs = detector.run()
    expected = burst.start * rx_float.FRAME_RATE + LATENCY_FRAMES
    peaks = [j for j in jobs if j.peak]
    best = max(np.abs(detector.correlation[(0, 0)]).max(), np.abs(detector.correlation[(1, 0)]).max())
    period = 4 * rx_float.FRAME_RATE / ais_tx.AIS_BAUD
    ok = len(jobs) == 1 and len(peaks) == 1 and jobs[0].antennas == 3 and \
        min(abs(peaks[0].start - expected), abs(peaks[0].start - expected + period)) <= 8
    record(ok, PLANTS["template"], "%d jobs, start %s against %.1f, antennas %s, peak |corr| %d of 167" % (
        len(jobs), [j.start for j in jobs], expected, [j.antennas for j in jobs], best))


def check_decode():
    scene, frames = scene_of(-80.0)
    samples = render(scene, frames)
    result = rx_float.receive(samples, words(), energy_threshold=THRESHOLD)
    problems = []
    errors = []
    for k, burst in enumerate(scene.bursts):
        want = ais_tx.byte_order(burst.message)
        contexts = [c for c in result["contexts"] if c.job.head == k]
        for path in range(3):
            if not any(c.paths[path].good and c.paths[path].bits[:-16] == want for c in contexts):
                problems.append("entry %d path %d" % (k, path))
    hits = received(result, scene, 0)
    for k, hit in enumerate(hits):
        if hit is None:
            continue
        true_flag = (scene.bursts[k].start + 32 / ais_tx.AIS_BAUD) * rx_float.FRAME_RATE
        errors.append(hit.arrival - true_flag)
        if hit.antennas != 3:
            problems.append("entry %d path 0 used antennas %d" % (k, hit.antennas))
    matched = [h for h in received(result, scene) if h is not None]
    stray = [f for f in result["frames"] if f.good and not any(f is h for h in matched)]
    if stray:
        problems.append("%d good frames match no burst" % len(stray))
    spread = float(np.std(errors)) if errors else float("nan")
    if not errors or spread > 0.15:
        problems.append("arrival spread %.3f frames" % spread)
    record(not problems, PLANTS["symbol"], ("missed " + ", ".join(problems)) if problems else
           "16 of 16 on each path, arrival less flag time %.3f +/- %.3f frames" % (np.mean(errors), spread))


def check_down():
    scene, frames = scene_of(-80.0, seed=8)
    samples = render(scene, frames, down=(True, False))
    result = rx_float.receive(samples, words(), down=(True, False), energy_threshold=THRESHOLD)
    problems = []
    hits = received(result, scene)
    if any(h is None for h in hits):
        problems.append("missed entries %s" % [k for k, h in enumerate(hits) if h is None])
    bad = [f for f in result["frames"] if f.antennas & 1]
    if bad:
        problems.append("%d frames claim antenna A" % len(bad))
    a_jobs = [j for j in result["jobs"] if j.antennas & 1]
    if a_jobs:
        problems.append("%d jobs carry an event of antenna A" % len(a_jobs))
    if result["rings"].up[0].any():
        problems.append("antenna A reads as up")
    record(not problems, PLANTS["down"], "; ".join(problems) or "16 of 16 from B alone, no frame or job uses A")


def check_detector():
    # One IQ entry at power 1 from the first up frame and 0 before, then E
    # stepped across both thresholds with H = 8: 200 and 201 around the rise,
    # 101 and 100 around the fall.
    first_up = rx_float.FIRST_UP_FRAME
    floors_at = first_up + rx_float.FLOOR_PERIOD
    steps = [1] * 20 + [193] + [1] * 8 + [194] + [13] * 8 + [10] + [13] * 8 + [9] + [1] * 20
    powers = np.array([0] * first_up + [1] * (floors_at - first_up) + steps, dtype=float)
    if "clean_zero" in PLANTED:
        # one zero in each of the two interleaved sets of eight-frame blocks
        powers[500] = 0.0
        powers[508] = 0.0
    frames = len(powers)
    samples = np.zeros((frames, 16), dtype=complex)
    samples[:, 0] = np.sqrt(powers)
    up = np.arange(frames) >= first_up
    rings = rx_float.Rings([samples, samples.copy()], [up, up.copy()], [rx_float.map_word(2, 79)] + [0] * 15)
    detector = rx_float.Detector(rings, energy_threshold=6433 if "threshold" in PLANTED else 6432)
    jobs = detector.run()

    hi, floor = detector.floor_trace[0] if detector.floor_trace else (None, np.full((2, 16), np.nan))
    record(hi == floors_at and floor[0][0] == 8.0 and floor[1][0] == 8.0, PLANTS["clean_zero"],
           "H %s and %s at frame %s, expected 8 at frame %d" % (floor[0][0], floor[1][0], hi, floors_at))

    rise = floors_at + 29
    fall = floors_at + 47
    got = [(j.kind, j.start, j.floors) for j in jobs]
    want = [(2, rise - rx_float.RISE_LEAD, (1.0, 1.0)), (3, fall, (0.0, 0.0))]
    record(got == want, PLANTS["threshold"], "jobs %s, expected %s" % (got, want))


def check_noise():
    scene, frames = scene_of(-80.0, seed=9)
    scene.bursts = []
    samples = render(scene, 1600)
    rings = rx_float.channel_rings(samples, words())
    jobs = rx_float.Detector(rings, energy_threshold=THRESHOLD).run()
    record(len(jobs) == 0, "no job on noise", "%d jobs in 1,600 frames of 16 entries" % len(jobs))


# RUN

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--plant", choices=sorted(PLANTS), help="break one part and run only its check")
    parser.add_argument("--skip-plants", action="store_true")
    parser.add_argument("--out", help="build folder, build/rxf/tests by default")
    args = parser.parse_args()
    global OUT
    if args.out:
        OUT = Path(args.out).resolve()
    OUT.mkdir(parents=True, exist_ok=True)
    start = time.time()

    tool = None
    try:
        tool = power_match.build(OUT)
    except (RuntimeError, OSError) as error:
        record(False, "scene driver builds", str(error))

    checks = [
        (PLANTS["render"], lambda: check_render(tool)),
        (PLANTS["stuffing"], check_deframer),
        (PLANTS["template"], check_correlator),
        (PLANTS["symbol"], check_decode),
        (PLANTS["down"], check_down),
        (PLANTS["clean_zero"], check_detector),
        ("no job on noise", check_noise),
    ]
    if args.plant:
        plant(args.plant)
        wanted = PLANTS["clean_zero"] if args.plant == "threshold" else PLANTS[args.plant]
        checks = [c for c in checks if c[0] == wanted]
    for name, check in checks:
        if tool is None and name == PLANTS["render"]:
            record(False, name, "no scene driver")
            continue
        try:
            check()
        except Exception as error:   # a crash is a failure of that check
            record(False, name, "%s: %s" % (type(error).__name__, error))

    if not args.plant and not args.skip_plants:
        for name, check_name in PLANTS.items():
            done = subprocess.run([sys.executable, __file__, "--plant", name, "--out", str(OUT)],
                                  capture_output=True, text=True, timeout=600)
            caught = [l for l in done.stdout.splitlines() if l.startswith("FAIL ") and check_name in l]
            record(done.returncode != 0 and bool(caught), "planted %s is caught" % name,
                   caught[0][:140] if caught else "no FAIL line for '%s'" % check_name)

    passed = sum(results)
    failed = len(results) - passed
    print("%d passed, %d failed in %.0f s" % (passed, failed, time.time() - start))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
