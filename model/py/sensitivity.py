#!/usr/bin/env python3
import argparse
import json
import math
import os
import subprocess
import sys
import time
from multiprocessing import Pool
from pathlib import Path

import numpy as np

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent.parent
sys.path.insert(0, str(HERE))
import ais_tx  # noqa: E402
import osier_float  # noqa: E402
import rx_float  # noqa: E402

OUT = ROOT / "build/rxf"
CHANNEL_HZ = 25e3
ZONE_HZ = ais_tx.ADC_RATE / 2
TARGET_PER = 0.2

# SCENES
# Sixteen AIS bursts per scene, one per mapped entry, on a grid of bins 24
# apart with a random shift. Bursts start once the rings are readable, before
# the first floors, so that every job scales both antennas alike.
CHANNELS = 16
BIN_FIRST, BIN_STEP, BIN_SHIFT = -180, 24, 8
WARM_FRAMES = 1100                 # past the 1,008 frames before ring_ok
SPREAD_FRAMES = 100
TAIL_FRAMES = 150
NOISE_DBFS = -69.0

# ENERGY_THRESHOLD 0xFFFF leaves burst detection to the correlator below about
# 18 dB SNR. Energy-opened jobs start late in the ramp at these levels, and
# the 1,200-frame hold after them hides the correlator's better start.
# CORRELATION_THRESHOLD 0x78, its reset value: the training repeats every 4
# bits, so at 0x64 the match 4 bits early often passes first and its 32-frame
# hold hides the true peak.
SETTINGS = {"plan": "short", "energy_threshold": 0xFFFF, "correlation_threshold": 0x78, "warm": WARM_FRAMES,
            "readable_after": rx_float.READABLE_FRAMES}

CASES = {
    "a": {"title": "both antennas, equal floors", "noise": (NOISE_DBFS, NOISE_DBFS), "offset": 500.0},
    "b": {"title": "carrier offsets of +/-1 kHz", "noise": (NOISE_DBFS, NOISE_DBFS), "offset": 1000.0,
          "edges": True},
    "c": {"title": "antenna A down, B alone", "noise": (NOISE_DBFS, NOISE_DBFS), "offset": 500.0,
          "down": "a"},
    "d": {"title": "A's floor 20 dB above B's", "noise": (NOISE_DBFS + 20.0, NOISE_DBFS), "offset": 500.0,
          "warm": 1400},
    "e": {"title": "full-scale tone in another channel", "noise": (NOISE_DBFS, NOISE_DBFS), "offset": 500.0,
          "tone_dbfs": -0.2},
    "f": {"title": "(a) at the reset thresholds, floors set", "noise": (NOISE_DBFS, NOISE_DBFS), "offset": 500.0,
          "energy_threshold": 0x2000, "correlation_threshold": 0x78, "warm": 1400, "pilot_high": -88.0},
}


def case_settings(case, settings=SETTINGS):
    # Cases (d) and (f) need the detector's floors, which are first set at
    # frame 1,348, so their bursts start at 1,400.
    out = dict(settings)
    for key in ("energy_threshold", "correlation_threshold", "warm"):
        if key in CASES[case]:
            out[key] = CASES[case][key]
    return out


def noise_in_channel_dbfs(noise_dbfs):
    # analog noise over the Nyquist zone plus the ADC's own 1/12 LSB^2, in 25 kHz
    analog = 0.5 * ais_tx.FULL_SCALE ** 2 * 10.0 ** (noise_dbfs / 10.0)
    total = analog + 1.0 / 12.0
    return 10.0 * math.log10(total / (0.5 * ais_tx.FULL_SCALE ** 2) * CHANNEL_HZ / ZONE_HZ)


def snr_db(level_dbfs, case):
    # against antenna B, which is up in every case
    return level_dbfs - noise_in_channel_dbfs(CASES[case]["noise"][1])


def scene_seed(case, level, index):
    if case == "f":
        case = "a"
    key = (ord(case) << 40) ^ (int(round(level * 100)) & 0xFFFFF) << 16 ^ index
    return int(ais_tx.mix64(key) & 0x7FFFFFFF) | 1


def build_scene(case, level, index, warm=WARM_FRAMES):
    spec = CASES[case]
    seed = scene_seed(case, level, index)
    rng = np.random.default_rng(seed)
    shift = int(rng.integers(0, BIN_SHIFT))
    bins = [BIN_FIRST + BIN_STEP * k + shift for k in range(CHANNELS)]
    bursts = []
    messages = []
    for k, b in enumerate(bins):
        if spec.get("edges"):
            offset = spec["offset"] * (1 if rng.integers(0, 2) else -1)
        else:
            offset = float(rng.uniform(-spec["offset"], spec["offset"]))
        start = (warm + float(rng.uniform(0, SPREAD_FRAMES))) / rx_float.FRAME_RATE
        burst = ais_tx.Burst("ais", 160e6 + b * CHANNEL_HZ, level, start=start, offset_hz=offset,
                             phase=float(rng.uniform(0, 2 * math.pi)), seed=seed * CHANNELS + k + 1)
        bursts.append(burst)
        messages.append(ais_tx.byte_order(burst.message))
    if "tone_dbfs" in spec:
        # half-way between two mapped bins and off its own bin centre
        tone_bin = bins[8] - BIN_STEP // 2 + 0.3
        bursts.append(ais_tx.Burst("tone", 160e6 + tone_bin * CHANNEL_HZ, spec["tone_dbfs"], start=0.0,
                                   phase=float(rng.uniform(0, 2 * math.pi))))
    antennas = [ais_tx.Antenna(noise_db=spec["noise"][a]) for a in range(2)]
    scene = ais_tx.Scene(bursts, antennas, seed=seed)
    last = max(b.start + b.length for b in bursts if b.kind == "ais") * rx_float.FRAME_RATE
    frames = int(math.ceil((last + TAIL_FRAMES) / 16.0)) * 16
    words = [rx_float.map_word(1, b % 512) for b in bins]
    return {"scene": scene, "bins": bins, "words": words, "messages": messages, "frames": frames,
            "down": spec.get("down", "")}


def score(frames, built):
    # A message counts as received when a good frame of its own entry carries
    # exactly its bits. Good frames that match no burst are counted apart.
    received = [False] * CHANNELS
    stray = 0
    for entry, bits in frames:
        want = built["messages"][entry] if 0 <= entry < CHANNELS else None
        if want is not None and len(bits) == len(want) + 16 and bits[:-16] == want:
            received[entry] = True
        else:
            stray += 1
    return received, stray


def weakened(scene, loss_db):
    return ais_tx.Scene([ais_tx.Burst(b.kind, b.rf_hz, b.level_db - loss_db, b.start, None if b.kind == "ais"
                                      else b.length, b.offset_hz, b.phase, b.seed, b.mmsi, b.antennas)
                         for b in scene.bursts], scene.antennas, scene.seed)


# FLOAT CHAIN

def run_float(built, settings):
    count = built["frames"] * 2 * rx_float.PAIRS_PER_FRAME
    down = ("a" in built["down"], "b" in built["down"])
    scene = built["scene"]
    if settings.get("plant") == "level":
        # bursts 1.5 dB weaker in the float chain only, to show the check failing
        scene = weakened(scene, 1.5)
    samples = []
    for a in range(2):
        if down[a]:
            samples.append(np.zeros(count, dtype=np.int64))
        else:
            samples.append(rx_float.render_fast(scene, a, count))
    constants = rx_float.engine_constants()
    plan = osier_float.SIM_SHORT if settings["plan"] == "short" else osier_float.REAL
    result = rx_float.receive(samples, built["words"], down, plan=plan, constants=constants,
                              energy_threshold=settings["energy_threshold"],
                              correlation_threshold=settings["correlation_threshold"],
                              readable_after=settings.get("readable_after", rx_float.READABLE_FRAMES))
    # a good frame is reported when its own path ends
    frames = [(f.entry, f.bits) for f in result["frames"] if f.good]
    received, stray = score(frames, built)
    statuses = {}
    for c in result["contexts"]:
        statuses[c.status] = statuses.get(c.status, 0) + 1
    return {"received": received, "stray": stray, "jobs": len(result["jobs"]), "contexts": statuses}


# BIT-EXACT CHAIN
# model/cpp provides osier_rx, which runs a scene file through the bit-exact
# chain and prints one line per message packet.

def exact_tool(out=None, commit=None):
    # With a commit, the driver is built from that commit's model/cpp, so that
    # a long run does not pick up files being edited in the checkout.
    out = out or OUT / "exact"
    source = ROOT / "model/cpp"
    if commit:
        source = Path(out).resolve() / ("src-" + commit) / "model/cpp"
        if not source.exists():
            source.parent.parent.mkdir(parents=True, exist_ok=True)
            archive = subprocess.run(["git", "-C", str(ROOT), "archive", commit, "model/cpp"], capture_output=True)
            if archive.returncode:
                raise RuntimeError("git archive %s: %s" % (commit, archive.stderr.decode().strip()))
            subprocess.run(["tar", "-x", "-C", str(source.parent.parent)], input=archive.stdout, check=True)
        out = Path(out) / commit
    if not (source / "rx_main.cpp").exists():
        return None
    out = Path(out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    done = subprocess.run(["make", "-s", "-C", str(source), "OUT=%s" % out, "-j2",
                           str(out / "osier_rx")], capture_output=True, text=True)
    tool = out / "osier_rx"
    if done.returncode or not tool.exists():
        raise RuntimeError("osier_rx build failed: " + (done.stderr or done.stdout).strip()[-400:])
    return tool


def parse_exact(text):
    # "msg frame F engine E entry E bin B path P good G ... n N ... bits HEX"
    frames = []
    for line in text.splitlines():
        fields = line.split()
        if not fields or fields[0] != "msg":
            continue
        values = dict(zip(fields[1::2], fields[2::2]))
        try:
            entry = int(values["entry"])
            good = int(values["good"])
            n = int(values["n"])
            digits = values.get("bits", "") if n == 0 else values["bits"]
            bits = [(int(c, 16) >> (3 - b)) & 1 for c in digits for b in range(4)][:n]
        except (KeyError, ValueError):
            raise RuntimeError("osier_rx: unparsed line %r" % line)
        if len(bits) != n:
            raise RuntimeError("osier_rx: %d bits for n = %d in %r" % (len(bits), n, line))
        if good:
            frames.append((entry, bits))
    if not any(line.startswith("counters ") for line in text.splitlines()):
        raise RuntimeError("osier_rx: no counters line, the run did not finish")
    return frames


def run_exact(built, tool, work, settings):
    work = Path(work)
    work.mkdir(parents=True, exist_ok=True)
    name = work / ("%d-%d.scene" % (os.getpid(), built["scene"].seed))
    scene = built["scene"]
    if settings.get("plant") == "exact-level":
        # bursts 1 dB weaker in the bit-exact chain only, to show the check failing
        scene = weakened(scene, 1.0)
    name.write_text(scene.to_text())
    command = [str(tool), "--scene", str(name), "--frames", str(built["frames"]), "--threads", "1",
               "--energy-threshold", str(settings["energy_threshold"]),
               "--correlation-threshold", str(settings["correlation_threshold"])]
    if settings["plan"] == "short":
        command.append("--sim-short")
    for antenna in built["down"]:
        command += ["--down", antenna.upper()]
    for e, word in enumerate(built["words"]):
        command += ["--map", "%d:1:0:%d" % (e, word & 0x1FF)]
    try:
        done = subprocess.run(command, capture_output=True, text=True, timeout=1800)
    finally:
        name.unlink()
    if done.returncode:
        raise RuntimeError("osier_rx exit %d: %s" % (done.returncode, done.stderr.strip()[-300:]))
    received, stray = score(parse_exact(done.stdout), built)
    return {"received": received, "stray": stray}


# ONE SCENE

def scene_task(task):
    case, level, index, chains, settings, tool = task
    settings = case_settings(case, settings)
    built = build_scene(case, level, index, settings.get("warm", WARM_FRAMES))
    out = {"case": case, "level": level, "index": index}
    start = time.time()
    if "float" in chains:
        out["float"] = run_float(built, settings)
        out["float_s"] = time.time() - start
    if "exact" in chains:
        start = time.time()
        out["exact"] = run_exact(built, tool, OUT / "work", settings)
        out["exact_s"] = time.time() - start
    return out


def run_tasks(tasks, cores, log=None, resume=False):
    # With resume, scenes already in the log are taken from it and not run again.
    results = []
    if resume and log and Path(log).exists():
        wanted = {(t[0], t[1], t[2]): t for t in tasks}
        for line in Path(log).read_text().splitlines():
            r = json.loads(line)
            key = (r["case"], r["level"], r["index"])
            task = wanted.get(key)
            if task and all(chain in r for chain in task[3]):
                results.append(r)
                del wanted[key]
        tasks = [t for t in tasks if (t[0], t[1], t[2]) in wanted]
        print("resume: %d scenes from %s, %d to run" % (len(results), log, len(tasks)), flush=True)
    elif log and Path(log).exists():
        Path(log).unlink()
    if not tasks:
        return results
    out = open(log, "a") if log else None
    try:
        if cores <= 1:
            found = map(scene_task, tasks)
        else:
            pool = Pool(cores)
            found = pool.imap_unordered(scene_task, tasks)
        for result in found:
            results.append(result)
            if out:
                out.write(json.dumps(result) + "\n")
                out.flush()
        if cores > 1:
            pool.close()
            pool.join()
    finally:
        if out:
            out.close()
    return results


# CURVE FIT
# PER against level is fitted with a logistic curve in the level, by
# maximum likelihood on the binomial counts. The 20 % level comes from the
# fit, and its uncertainty from a parametric bootstrap that redraws every
# level's error count from the binomial of its observed rate.

def logistic_fit(levels, errors, totals, iterations=100):
    # Newton steps on the log-likelihood, halved until it rises, from a
    # least-squares line through the empirical logits.
    x = np.asarray(levels, dtype=float)
    k = np.asarray(errors, dtype=float)
    n = np.asarray(totals, dtype=float)
    centre = float(x.mean())
    u = x - centre

    def likelihood(beta):
        eta = beta[0] + beta[1] * u
        return float(np.sum(k * eta - n * np.logaddexp(0.0, eta)))

    logits = np.log((k + 0.5) / (n - k + 0.5))
    slope, intercept = np.polyfit(u, logits, 1) if len(set(levels)) > 1 else (0.0, float(logits.mean()))
    beta = np.array([intercept, slope])
    current = likelihood(beta)
    for _ in range(iterations):
        p = 1.0 / (1.0 + np.exp(-np.clip(beta[0] + beta[1] * u, -500, 500)))
        w = n * p * (1 - p) + 1e-12
        gradient = np.array([np.sum(k - n * p), np.sum((k - n * p) * u)])
        hessian = np.array([[np.sum(w), np.sum(w * u)], [np.sum(w * u), np.sum(w * u * u)]])
        step = np.linalg.solve(hessian + 1e-9 * np.eye(2), gradient)
        scale = 1.0
        while scale > 1e-6:
            trial = beta + scale * step
            value = likelihood(trial)
            if value >= current:
                break
            scale /= 2
        else:
            break
        beta, improvement = trial, value - current
        current = value
        if improvement < 1e-12 and np.abs(scale * step).max() < 1e-9:
            break
    return float(beta[0]), float(beta[1]), centre


def level_at(per, fit):
    a, b, centre = fit
    if b >= 0:
        return float("nan")
    return centre + (math.log(per / (1 - per)) - a) / b


def sensitivity(levels, errors, totals, draws=1000, seed=1):
    fit = logistic_fit(levels, errors, totals)
    estimate = level_at(TARGET_PER, fit)
    rng = np.random.default_rng(seed)
    rates = np.asarray(errors, dtype=float) / np.asarray(totals, dtype=float)
    samples = []
    for _ in range(draws):
        redrawn = rng.binomial(totals, rates)
        value = level_at(TARGET_PER, logistic_fit(levels, redrawn, totals))
        if math.isfinite(value):
            samples.append(value)
    samples = np.array(samples)
    sigma = float(samples.std()) if len(samples) > 1 else float("nan")
    return {"level": estimate, "sigma": sigma, "slope_per_db": fit[1],
            "interval": [float(np.percentile(samples, 16)), float(np.percentile(samples, 84))]
            if len(samples) > 1 else [float("nan")] * 2}


def tally(results, chain):
    table = {}
    for r in results:
        if chain not in r:
            continue
        key = (r["case"], r["level"])
        row = table.setdefault(key, {"messages": 0, "errors": 0, "stray": 0, "scenes": 0})
        row["messages"] += len(r[chain]["received"])
        row["errors"] += r[chain]["received"].count(False)
        row["stray"] += r[chain]["stray"]
        row["scenes"] += 1
    return table


def curve(table, case):
    rows = sorted((lvl, row) for (c, lvl), row in table.items() if c == case)
    return [lvl for lvl, _ in rows], [row["errors"] for _, row in rows], [row["messages"] for _, row in rows]


# FULL RUN

def full_run(args):
    chains = args.chains.split(",")
    if args.commit:
        # an exported tree of that commit, whose model/cpp is built as it is
        commit = args.commit
        tool = exact_tool(OUT / "exact" / commit) if "exact" in chains else None
    else:
        commit = subprocess.run(["git", "-C", str(ROOT), "rev-parse", "--short", "HEAD"], capture_output=True,
                                text=True).stdout.strip()
        tool = exact_tool(commit=commit) if "exact" in chains else None
    print("bit-exact driver from model/cpp at %s" % commit, flush=True)
    if "exact" in chains and tool is None:
        raise SystemExit("sensitivity: model/cpp/rx_main.cpp is not present, so the bit-exact chain "
                         "cannot run (use --chains float)")
    cases = args.cases.split(",")
    settings = dict(SETTINGS, warm=args.warm, readable_after=args.readable_after)
    OUT.mkdir(parents=True, exist_ok=True)
    log = []

    # pilot: 1 dB steps, one scene each
    tasks = []
    for c in cases:
        high = max(args.pilot_high, CASES[c].get("pilot_high", args.pilot_high))
        tasks += [(c, float(lvl), i, chains_for(c, chains), settings, tool)
                  for lvl in np.arange(args.pilot_low, high + 0.01, 1.0) for i in range(args.pilot_scenes)]
    earlier = json.loads(Path(args.grids_from).read_text())["grids"] if args.grids_from else {}
    if earlier:
        tasks = []
    elif not args.resume:
        estimate_run(tasks, args.cores, "pilot")
    start = time.time()
    pilot = run_tasks(tasks, args.cores, OUT / ("pilot%s.jsonl" % args.tag), args.resume)
    log.append("pilot: %d scenes in %.0f s" % (len(tasks), time.time() - start))
    print(log[-1], flush=True)

    # main: levels around the pilot's 20 % levels of both chains
    tasks = []
    grids = {}
    for c in cases:
        if c in earlier:
            grids[c] = earlier[c]
            tasks += [(c, lvl, 1000 + i, chains_for(c, chains), settings, tool) for lvl in grids[c]
                      for i in range(min(args.scenes, CASES[c].get("scenes", args.scenes)))]
            continue
        centres = []
        for chain in chains_for(c, chains):
            levels, errors, totals = curve(tally(pilot, chain), c)
            value = sensitivity(levels, errors, totals, draws=0)["level"] if any(errors) else float("nan")
            if not math.isfinite(value) or not levels[0] - 2 <= value <= levels[-1] + 2:
                # no usable fit: the pilot level closest to 20 % PER
                rates = [abs(k / n - TARGET_PER) for k, n in zip(errors, totals)]
                value = levels[int(np.argmin(rates))]
                log.append("pilot of case %s, %s chain: no fit, centred on %.1f dBFS" % (c, chain, value))
                print(log[-1], flush=True)
            centres.append(value)
        # PER rises about 30 % per dB near 20 %, so two levels 0.8 dB apart
        # around the pilot's 20 % point bracket it inside 10 to 40 %
        middle = round(float(np.mean(centres)) * 10) / 10
        offsets = (np.arange(args.levels) - (args.levels - 1) / 2) * args.step
        grids[c] = [round(middle + float(o), 2) for o in offsets]
        scenes = min(args.scenes, CASES[c].get("scenes", args.scenes))
        tasks += [(c, lvl, 1000 + i, chains_for(c, chains), settings, tool) for lvl in grids[c]
                  for i in range(scenes)]
    if pilot:
        estimate_run(tasks, args.cores, "main", pilot)
    start = time.time()
    main_results = run_tasks(tasks, args.cores, OUT / ("main%s.jsonl" % args.tag), args.resume)
    log.append("main: %d scenes in %.0f s" % (len(tasks), time.time() - start))
    print(log[-1], flush=True)

    named = list(chains)
    summary = summarize(main_results, cases, named)
    summary["grids"] = grids
    summary["log"] = log
    summary["commit"] = commit
    summary["settings"] = settings
    summary["pilot"] = {chain: {"%s %.1f" % k: v for k, v in tally(pilot, chain).items()} for chain in named}
    (OUT / ("sensitivity%s.json" % args.tag)).write_text(json.dumps(summary, indent=1))
    print(table_text(summary))
    return 0


def merge_run(args):
    # scenes from several logs, a later log's chains replacing an earlier one's
    scenes = {}
    for name in args.logs:
        for line in Path(name).read_text().splitlines():
            r = json.loads(line)
            scenes.setdefault((r["case"], r["level"], r["index"]), {}).update(r)
    grids = json.loads(Path(args.grids_from).read_text())["grids"]
    results = [r for (c, lvl, i), r in scenes.items() if c in grids and lvl in grids[c] and i >= 1000]
    cases = [c for c in args.cases.split(",") if c in grids]
    present = [c for c in ("float", "float_eventual", "exact") if any(c in r for r in results)]
    summary = summarize(results, cases, present)
    summary["grids"] = grids
    summary["settings"] = SETTINGS
    summary["logs"] = args.logs
    Path(args.out).write_text(json.dumps(summary, indent=1))
    print(table_text(summary))
    return 0


def chains_for(case, chains):
    return list(chains)


# SHORT RUN
# Case (a) at three levels with three scenes each, both chains, against the
# figures in tests/cases/sens_short.txt. The scenes are fixed by their seeds,
# so an unchanged chain gives the same counts, and a change of the chain
# moves the messages that lie near their own threshold, all the same way.
# The check therefore sums the errors over the three levels. Its tolerance
# is half the change that the reference curve (a logistic fit) predicts for a
# move of 1 dB, and at least 2 errors.

REFERENCE = ROOT / "tests/cases/sens_short.txt"
SHORT_LEVELS = [-96.0, -97.0, -98.0]
SHORT_SCENES = 3
SHIFT_DB = 1.0


def read_reference(path):
    rows = {}
    for line in Path(path).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 4 or fields[0] not in ("float", "exact"):
            raise ValueError("%s: unparsed line %r" % (path, line))
        rows[(fields[0], float(fields[1]))] = (int(fields[2]), int(fields[3]))
    if not rows:
        raise ValueError("%s holds no figures" % path)
    return rows


def shift_change(levels, errors, totals, shift=SHIFT_DB):
    # expected change of the summed errors when the fitted curve moves by shift dB
    a, b, centre = logistic_fit(levels, errors, totals)
    before = sum(n / (1 + math.exp(-(a + b * (lvl - centre)))) for lvl, n in zip(levels, totals))
    after = sum(n / (1 + math.exp(-(a + b * (lvl + shift - centre)))) for lvl, n in zip(levels, totals))
    return abs(after - before)


def short_run(args):
    results = []

    def record(ok, name, detail):
        results.append(bool(ok))
        print("%s %s: %s" % ("PASS" if ok else "FAIL", name, detail), flush=True)

    start = time.time()
    tool = None
    if "exact" in args.chains.split(","):
        try:
            commit = None
            if args.pinned:
                commit = subprocess.run(["git", "-C", str(ROOT), "rev-parse", "--short", "HEAD"],
                                        capture_output=True, text=True).stdout.strip()
            tool = exact_tool(OUT / "short", commit)
            if tool is None:
                record(False, "bit-exact driver builds", "model/cpp/rx_main.cpp is not present")
        except RuntimeError as error:
            record(False, "bit-exact driver builds", str(error))
    chains = ["float"] + (["exact"] if tool else [])
    settings = dict(SETTINGS, plant=args.plant) if args.plant else SETTINGS
    tasks = [("a", lvl, 2000 + i, chains, settings, tool) for lvl in SHORT_LEVELS for i in range(SHORT_SCENES)]
    try:
        found = run_tasks(tasks, args.cores)
    except Exception as error:   # a crashed scene fails the run
        record(False, "short sensitivity run", "%s: %s" % (type(error).__name__, error))
        found = []
    if found:
        record(True, "short sensitivity run", "%d scenes of 16 messages, chains %s, %.0f s" % (
            len(found), "+".join(chains), time.time() - start))

    if args.write_reference:
        lines = ["# Generated by model/py/sensitivity.py short --write-reference, do not edit.",
                 "# chain, level (dBFS), messages, errors for case (a)"]
        for chain in chains:
            for (c, lvl), row in sorted(tally(found, chain).items()):
                lines.append("%s %.1f %d %d" % (chain, lvl, row["messages"], row["errors"]))
        Path(args.reference).write_text("\n".join(lines) + "\n")
        print("wrote %s" % args.reference)

    try:
        reference = read_reference(args.reference)
    except (OSError, ValueError) as error:
        record(False, "reference figures", str(error))
        reference = {}
    expected_chains = sorted({chain for chain, _ in reference})
    for chain in expected_chains:
        name = "%s chain against the reference" % chain
        if chain not in chains:
            record(False, name, "the chain did not run")
            continue
        table = tally(found, chain)
        levels = [lvl for lvl in SHORT_LEVELS if (chain, lvl) in reference]
        missing = [lvl for lvl in SHORT_LEVELS if (chain, lvl) not in reference or ("a", lvl) not in table]
        if missing or any(table[("a", lvl)]["messages"] != reference[(chain, lvl)][0] for lvl in levels):
            record(False, name, "levels %s missing or of another size" % missing)
            continue
        totals = [reference[(chain, lvl)][0] for lvl in levels]
        expected = [reference[(chain, lvl)][1] for lvl in levels]
        got = [table[("a", lvl)]["errors"] for lvl in levels]
        if not 0 < sum(expected) < sum(totals):
            record(False, name, "reference curve has no slope")
            continue
        limit = max(2, int(shift_change(levels, expected, totals) / 2))
        detail = ", ".join("%d (%d) at %.0f" % (k, r, lvl) for k, r, lvl in zip(got, expected, levels))
        record(abs(sum(got) - sum(expected)) <= limit, name + " at %s dBFS" % "/".join("%.0f" % l for l in levels),
               "errors %s of %d each, sum %d against %d, tolerance %d" % (
                   detail, totals[0], sum(got), sum(expected), limit))

    # bit-exact against float at 20 % PER
    if len(chains) == 2 and found:
        fits = {}
        for chain in chains:
            levels, errors, totals = curve(tally(found, chain), "a")
            fits[chain] = sensitivity(levels, errors, totals, draws=300)
        gap = fits["exact"]["level"] - fits["float"]["level"]
        sigma = math.hypot(fits["exact"]["sigma"], fits["float"]["sigma"])
        # a fit too loose to judge is a failure, not a pass
        record(math.isfinite(gap) and sigma <= 1.0 and abs(gap) <= 0.5 + 2 * sigma, "bit-exact within 0.5 dB of float",
               "float %.2f dBFS, bit-exact %.2f dBFS, difference %+.2f dB, 1 sigma %.2f dB" % (
                   fits["float"]["level"], fits["exact"]["level"], gap, sigma))

    passed = sum(results)
    print("%d passed, %d failed" % (passed, len(results) - passed))
    return 1 if len(results) - passed else 0


def estimate_run(tasks, cores, name, sample=None):
    # seconds per scene from an earlier phase, or from one scene now
    if not tasks:
        return
    if sample:
        per = np.mean([r.get("float_s", 0) + r.get("exact_s", 0) for r in sample])
    else:
        t0 = time.time()
        scene_task(tasks[len(tasks) // 2])
        per = time.time() - t0
    print("%s: %d scenes at %.1f s each on %d cores, about %.0f min" %
          (name, len(tasks), per, cores, len(tasks) * per / max(cores, 1) / 60), flush=True)


def summarize(results, cases, chains):
    out = {"cases": {}}
    for c in cases:
        entry = {"title": CASES[c]["title"], "noise_dbfs": CASES[c]["noise"], "chains": {}}
        for chain in chains:
            table = tally(results, chain)
            levels, errors, totals = curve(table, c)
            rows = [{"level_dbfs": lvl, "snr_db": snr_db(lvl, c), "messages": n, "errors": k,
                     "per": k / n, "stray": table[(c, lvl)]["stray"]}
                    for lvl, k, n in zip(levels, errors, totals)]
            fit = sensitivity(levels, errors, totals) if len(levels) >= 2 else None
            if fit:
                fit["snr_db"] = snr_db(fit["level"], c)
            entry["chains"][chain] = {"rows": rows, "fit": fit}
        out["cases"][c] = entry
    return out


def table_text(summary):
    lines = ["| Case | Chain | PER 20 % level (dBFS) | SNR in 25 kHz (dB) | 1 sigma (dB) | Messages |",
             "|---|---|---|---|---|---|"]
    for c, entry in summary["cases"].items():
        for chain, data in entry["chains"].items():
            fit = data["fit"]
            total = sum(r["messages"] for r in data["rows"])
            if fit:
                lines.append("| (%s) %s | %s | %.2f | %.2f | %.2f | %d |" % (
                    c, entry["title"], chain, fit["level"], fit["snr_db"], fit["sigma"], total))
    lines.append("")
    lines.append("| Case | Chain | Level (dBFS) | SNR (dB) | Messages | Errors | PER |")
    lines.append("|---|---|---|---|---|---|---|")
    for c, entry in summary["cases"].items():
        for chain, data in entry["chains"].items():
            for r in data["rows"]:
                lines.append("| (%s) | %s | %.1f | %.2f | %d | %d | %.3f |" % (
                    c, chain, r["level_dbfs"], r["snr_db"], r["messages"], r["errors"], r["per"]))
    return "\n".join(lines)


def main():
    global OUT
    parser = argparse.ArgumentParser(description="packet error rate against level, float and bit-exact chains")
    sub = parser.add_subparsers(dest="command", required=True)
    full = sub.add_parser("run", help="full run of every case")
    full.add_argument("--cases", default="a,b,c,d,e,f")
    full.add_argument("--chains", default="float,exact")
    full.add_argument("--cores", type=int, default=15)
    full.add_argument("--scenes", type=int, default=63, help="scenes of 16 messages per level")
    full.add_argument("--pilot-scenes", type=int, default=1)
    full.add_argument("--pilot-low", type=float, default=-100.0)
    full.add_argument("--pilot-high", type=float, default=-92.0)
    full.add_argument("--levels", type=int, default=2)
    full.add_argument("--resume", action="store_true", help="keep the scenes already in the scene logs of --out")
    full.add_argument("--tag", default="", help="suffix of the log and summary names")
    full.add_argument("--warm", type=int, default=WARM_FRAMES, help="frames before the first burst")
    full.add_argument("--readable-after", type=int, default=rx_float.READABLE_FRAMES,
                      help="frames after the reset before the float rings are readable (0 for a model "
                           "older than that rule)")
    full.add_argument("--grids-from", help="take the main levels from an earlier summary and skip the pilot")
    full.add_argument("--commit", help="the commit that an exported tree (git archive) holds, when it is run "
                                       "from there")
    merge = sub.add_parser("merge", help="one summary from the scene logs of several runs")
    merge.add_argument("logs", nargs="+")
    merge.add_argument("--grids-from", required=True)
    merge.add_argument("--cases", default="a,b,c,d,e,f")
    merge.add_argument("--out", default=str(OUT / "sensitivity-merged.json"))
    full.add_argument("--step", type=float, default=0.8, help="dB between the main run's levels")
    short = sub.add_parser("short", help="short run of case (a) against the committed reference figures")
    short.add_argument("--cores", type=int, default=2)
    short.add_argument("--reference", default=str(REFERENCE))
    short.add_argument("--write-reference", action="store_true")
    short.add_argument("--chains", default="float,exact")
    short.add_argument("--pinned", action="store_true", help="build osier_rx from the committed model/cpp")
    short.add_argument("--plant", choices=["level", "exact-level"],
                       help="a 1.5 dB loss in front of the float receiver, or 1 dB in front of the bit-exact one")
    one = sub.add_parser("scene", help="one scene, for a look at its jobs")
    one.add_argument("case")
    one.add_argument("level", type=float)
    one.add_argument("--index", type=int, default=0)
    one.add_argument("--chains", default="float")
    for command in (full, short, one):
        command.add_argument("--out", default=str(OUT), help="folder of the scene logs, summaries and driver builds")
    args = parser.parse_args()
    # The pool's workers take OUT from this process, so it is set before them.
    if args.command != "merge":
        OUT = Path(args.out).resolve()
    if args.command == "run":
        return full_run(args)
    if args.command == "short":
        return short_run(args)
    if args.command == "merge":
        return merge_run(args)
    chains = args.chains.split(",")
    commit = subprocess.run(["git", "-C", str(ROOT), "rev-parse", "--short", "HEAD"], capture_output=True,
                            text=True).stdout.strip()
    tool = exact_tool(commit=commit) if "exact" in chains else None
    print(json.dumps(scene_task((args.case, args.level, args.index, chains, SETTINGS, tool)), indent=1))
    return 0


if __name__ == "__main__":
    sys.exit(main())
