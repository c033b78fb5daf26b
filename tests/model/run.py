#!/usr/bin/env python3
import argparse
import math
import os
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent

# PLANTED FAULTS
# Each planted input must turn the named check into a FAIL line.
PLANTS = {
    "table": "prototype table",
    "twiddle": "twiddle symmetry",
    "hex": "hex files match",
    "f16": "f16 hand-picked",
    "fft": "transform against",
    "nco": "NCO table symmetry",
    "ddc": "decimator against formulas",
    "gain": "decimator passband gain",
    "alias": "decimator alias rejection",
    "channel": "channel tone in bin",
    "stats": "statistics slot",
    "slots": "slot grid",
    "rne": "transform rounds half",
    "restart": "restart clears",
    "poly": "polyphase sum",
}

# Each planted input must turn the named receive check into a FAIL line;
# the value names the group of checks to run and the check.
RX_PLANTS = {
    "tables": ("tables", "receive tables against"),
    "template": ("tables", "AIS template"),
    "hex": ("tables", "receive hex files"),
    "ring": ("units", "ring word shift"),
    "scaling": ("units", "engine scaling"),
    "stamp": ("units", "time stamps from"),
    "job": ("units", "job record"),
    "deframer": ("units", "deframer edge cases"),
    "clean_zero": ("detector", "least E over eight"),
    "threshold": ("detector", "energy rise at"),
    "early_up": ("floors", "first floors one period"),
    "dirty_sums": ("floors", "first floors from the larger"),
    "one_least": ("floors", "first floors from the larger"),
    "faint": ("floors", "silent antennas"),
    "weak_b": ("decode", "decode on both antennas"),
    "late": ("decode", "arrival within"),
    "uncut": ("arrival", "arrival against the job start"),
    "low_peak": ("decode", "each burst opens one job"),
    "deaf": ("antenna", "antenna B"),
    "unstuffed": ("flag", "0x7E byte"),
    "too_long": ("long", "1,008 data bits"),
    "split_group": ("vde", "one IQ job"),
    "samples": ("vde", "IQ samples rebuild"),
    "same_value": ("cut", "map change cuts"),
    "early_second": ("weak", "weak burst after"),
}
RX_CHECKS = 27

# Copies of the bit-exact model with one rule changed, each text replaced
# exactly once, and the receive check that must fail on the copy
MODEL_PLANTS = {
    "single_least": ("rx_detect.cpp",
                  [("if ((g & 7) == 7 && s.clean == 8 &&", "if (s.clean == 8 &&"),
                   ("std::max(s.least[0], s.least[1])", "std::min(s.least[0], s.least[1])")],
                  "noise", "noise opens no job"),
}

results = []


def record(ok, name, detail):
    results.append(ok)
    print("%s %s: %s" % ("PASS" if ok else "FAIL", name, detail), flush=True)


# A time-out catches a hang. The figures below are about twice a run's time
# on an idle machine; CI runs its three lanes on the same cores, so each run
# is given TIMEOUT_SCALE times its figure, as in tests/run.py.
TIMEOUT_SCALE = 2


def run(cmd, timeout=600, **kwargs):
    timeout *= TIMEOUT_SCALE
    try:
        done = subprocess.run([str(c) for c in cmd], capture_output=True, text=True, timeout=timeout, **kwargs)
        return done.returncode, done.stdout + done.stderr
    except subprocess.TimeoutExpired:
        return None, "timed out after %d s" % timeout
    except OSError as error:
        return None, str(error)


def tail(text):
    lines = [l for l in text.splitlines() if l.strip()]
    return lines[-1][:160] if lines else "no output"


def check_osier_rx(out):
    # One burst through the whole chain, bits against the Python generator.
    sys.path.insert(0, str(ROOT / "model/py"))
    import ais_tx

    burst = ais_tx.Burst("ais", 161.975e6, -50.0, start=21.0e-3, offset_hz=250.0, seed=5, mmsi=211000042)
    scene = ais_tx.Scene([burst], [ais_tx.Antenna(noise_db=-69.0), ais_tx.Antenna(gain_db=-2.0, noise_db=-69.0)],
                         seed=3)
    scene_file = out / "rx_scene.txt"
    scene_file.write_text(scene.to_text())
    data = ais_tx.byte_order(burst.message)
    bits = data + ais_tx.fcs_bits(data)
    sent = "".join("%x" % int("".join(map(str, (bits + [0, 0, 0])[k:k + 4])), 2) for k in range(0, len(bits), 4))

    exe = out / "osier_rx"
    rc, text = run([exe, "--scene", scene_file, "--sim-short"])
    good = [l for l in text.splitlines() if l.startswith("msg ") and " good 1 " in l and l.endswith(" bits " + sent)]
    timing = [l for l in text.splitlines() if l.startswith("run ") and " s per 64-frame slot" in l]
    record(rc == 0 and len(good) >= 1 and bool(timing), "osier_rx decodes a generator burst",
           (timing[0] if timing else tail(text)) if good else "no good message with the sent bits: " + tail(text))

    rc, text = run([exe, "--scene", scene_file, "--map", "3:1:0"])
    record(rc == 2 and "E:TYPE:GROUP:BIN" in text, "osier_rx rejects a malformed map entry", tail(text))

    # ANTENNA DOWN
    rc, text = run([exe, "--scene", scene_file, "--sim-short", "--jobs", "--trace", "--down", "A"])
    ok, detail = antenna_a_down(rc, text, sent)
    record(ok, "osier_rx --down A decodes on B alone", detail)
    rc, text = run([exe, "--scene", scene_file, "--sim-short", "--jobs", "--trace"])
    ok, detail = antenna_a_down(rc, text, sent)
    record(not ok, "antenna-down check rejects a run with A up", detail)
    rc, text = run([exe, "--scene", scene_file, "--down", "C"])
    record(rc == 2 and "--down takes" in text, "osier_rx rejects a malformed --down", tail(text))


def antenna_a_down(rc, text, sent):
    # A down from the reset: no job names A, every symbol has A's sample at 0
    # and A off path 0, and the message is good with B alone used.
    lines = text.splitlines()
    jobs = [l.split() for l in lines if l.startswith("job ")]
    symbols = [l.split() for l in lines if l.startswith("symbol ")]
    good = [l for l in lines if l.startswith("msg ") and " good 1 " in l and l.endswith(" bits " + sent)]
    if rc != 0 or not jobs or not symbols or not good:
        return False, "exit %s, %d jobs, %d symbols, %d good messages" % (rc, len(jobs), len(symbols), len(good))
    job_a = sum(int(f[f.index("antennas") + 1]) & 1 for f in jobs)
    sample_a = sum(f[f.index("x") + 1:f.index("x") + 3] != ["0", "0"] for f in symbols)
    path_a = sum(f[f.index("dropped") + 1][0] != "1" for f in symbols)
    used_b = sum(" used 01 " in l for l in good)
    detail = "%d of %d jobs with A, %d of %d symbols with a sample of A or A on path 0, %d of %d good with B alone" % (
        job_a, len(jobs), max(sample_a, path_a), len(symbols), used_b, len(good))
    return job_a == 0 and sample_a == 0 and path_a == 0 and used_b == len(good), detail


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", help="build folder (default build/model, or the test build's rx_model "
                                           "folder with --receive and rx_noise with --noise-floors)")
    parser.add_argument("--receive", action="store_true", help="run the receive-side checks only")
    parser.add_argument("--noise-floors", action="store_true", help="run the noise floor check only")
    args = parser.parse_args()
    if args.out:
        out = Path(args.out).resolve()
    elif args.receive or args.noise_floors:
        out = Path(os.environ.get("TEST_BUILD", ROOT / "build" / "tests")).resolve() / (
            "rx_noise" if args.noise_floors else "rx_model")
    else:
        out = ROOT / "build" / "model"
    out.mkdir(parents=True, exist_ok=True)

    # BUILD
    jobs = "-j2" if args.receive or args.noise_floors else "-j4"
    rc, text = run(["make", "-C", ROOT / "model/cpp", "OUT=%s" % out, jobs])
    record(rc == 0, "model library builds", "make OUT=%s" % out if rc == 0 else tail(text))
    if args.noise_floors:
        noise_floors(out)
        passed = sum(results)
        print("%d passed, %d failed" % (passed, len(results) - passed))
        return 1 if len(results) > passed else 0
    if not args.receive:
        dsp_checks(out)
    receive_checks(out)
    if not args.receive:
        tool_checks(out)

    passed = sum(results)
    failed = len(results) - passed
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


def dsp_checks(out):
    test_exe = out / "model_test"
    rc, text = run(["g++", "-std=c++17", "-O2", "-Wall", "-Wextra", "-I%s" % (ROOT / "model/cpp"),
                    ROOT / "tests/model/model_test.cpp", out / "libosier_model.a", "-pthread", "-o", test_exe])
    record(rc == 0, "self-test program builds", tail(text) if rc else "g++ -std=c++17 -O2")

    # SELF-TESTS
    if test_exe.exists():
        rc, text = run([test_exe, "--root", ROOT])
        lines = text.splitlines()
        checks = [l for l in lines if l.startswith("PASS ") or l.startswith("FAIL ")]
        for line in checks:
            results.append(line.startswith("PASS "))
            print(line, flush=True)
        closing = lines[-1] if lines else ""
        fails = sum(l.startswith("FAIL ") for l in checks)
        expected = "%d passed, %d failed" % (len(checks) - fails, fails)
        record(bool(checks) and closing == expected and (rc == 0) == (fails == 0),
               "self-test program completes", closing or tail(text))

        for plant, check_name in PLANTS.items():
            rc, text = run([test_exe, "--root", ROOT, "--plant", plant])
            caught = [l for l in text.splitlines() if l.startswith("FAIL ") and check_name in l]
            record(rc not in (0, None) and bool(caught), "planted %s is caught" % plant,
                   caught[0][:120] if caught else "no FAIL line for '%s'" % check_name)
    else:
        record(False, "model self-tests", "no test program")


def receive_checks(out):
    rx_exe = out / "rx_test"
    rc, text = run(["g++", "-std=c++17", "-O2", "-Wall", "-Wextra", "-I%s" % (ROOT / "model/cpp"),
                    ROOT / "tests/model/rx_test.cpp", out / "libosier_model.a", "-pthread", "-o", rx_exe])
    record(rc == 0, "receive self-test program builds", tail(text) if rc else "g++ -std=c++17 -O2")
    if rx_exe.exists():
        rc, text = run([rx_exe, "--root", ROOT], timeout=1800)
        lines = text.splitlines()
        checks = [l for l in lines if l.startswith("PASS ") or l.startswith("FAIL ")]
        for line in checks:
            results.append(line.startswith("PASS "))
            print(line, flush=True)
        closing = lines[-1] if lines else ""
        fails = sum(l.startswith("FAIL ") for l in checks)
        expected = "%d passed, %d failed" % (len(checks) - fails, fails)
        record(len(checks) == RX_CHECKS and closing == expected and (rc == 0) == (fails == 0),
               "receive self-test program completes", "%s, %d checks expected" % (closing or tail(text), RX_CHECKS))

        for plant, (group, check_name) in RX_PLANTS.items():
            rc, text = run([rx_exe, "--root", ROOT, "--only", group, "--plant", plant], timeout=600)
            caught = [l for l in text.splitlines() if l.startswith("FAIL ") and check_name in l]
            record(rc not in (0, None) and bool(caught), "planted receive %s is caught" % plant,
                   caught[0][:120] if caught else "no FAIL line for '%s'" % check_name)
    else:
        record(False, "receive self-tests", "no test program")

    for plant, (source, edits, group, check_name) in MODEL_PLANTS.items():
        ok, detail = planted_model(out, plant, source, edits, group, check_name)
        record(ok, "planted model %s is caught" % plant, detail)

    check_osier_rx(out)


def planted_model(out, plant, source, edits, group, check_name):
    copy = out / ("plant_" + plant)
    if copy.exists():
        shutil.rmtree(copy)
    shutil.copytree(ROOT / "model/cpp", copy / "src")
    path = copy / "src" / source
    text = path.read_text()
    for original, mutated in edits:
        if text.count(original) != 1:
            return False, "'%s' found %d times in %s, expected once" % (original, text.count(original), source)
        text = text.replace(original, mutated)
    path.write_text(text)
    rc, log = run(["make", "-C", copy / "src", "OUT=%s" % (copy / "build"), "-j2"])
    if rc != 0:
        return False, "planted model does not build: " + tail(log)
    exe = copy / "rx_test"
    rc, log = run(["g++", "-std=c++17", "-O2", "-I%s" % (copy / "src"), ROOT / "tests/model/rx_test.cpp",
                   copy / "build" / "libosier_model.a", "-pthread", "-o", exe])
    if rc != 0:
        return False, "receive self-test program does not build on the planted model: " + tail(log)
    rc, log = run([exe, "--root", ROOT, "--only", group], timeout=600)
    caught = [l for l in log.splitlines() if l.startswith("FAIL ") and check_name in l]
    return rc not in (0, None) and bool(caught), caught[0][:240] if caught else "no FAIL line for '%s'" % check_name


def noise_floors(out):
    rx_exe = out / "rx_test"
    rc, text = run(["g++", "-std=c++17", "-O2", "-Wall", "-Wextra", "-I%s" % (ROOT / "model/cpp"),
                    ROOT / "tests/model/rx_test.cpp", out / "libosier_model.a", "-pthread", "-o", rx_exe])
    record(rc == 0, "receive self-test program builds", tail(text) if rc else "g++ -std=c++17 -O2")
    if rc != 0:
        return
    rc, text = run([rx_exe, "--root", ROOT, "--only", "noise_floors"], timeout=600)
    checks = [l for l in text.splitlines() if l.startswith("PASS ") or l.startswith("FAIL ")]
    for line in checks:
        results.append(line.startswith("PASS "))
        print(line, flush=True)
    record(len(checks) == 1 and (rc == 0) == checks[0].startswith("PASS "), "noise floor run completes", tail(text))


def tool_checks(out):
    # GENERATED TABLES
    rc, text = run([sys.executable, ROOT / "tools/gen_tables.py", "--check"])
    record(rc == 0, "generated tables are current", tail(text))

    # REFERENCE TOOL
    ref = out / "osier_ref"
    case = out / "ref_tone.txt"
    with open(case, "w") as f:
        for pair in range(40000):
            x = [round(3000 * math.cos(2 * math.pi * (161.975e6 / 204.8e6) * (2 * pair + j))) for j in range(2)]
            f.write("%d %d %d\n" % (pair, x[0], x[1]))
    power = out / "ref_tone_power.txt"
    rc, text = run([ref, "--in", case, "--power", power])
    peak_ok = False
    detail = tail(text)
    if rc == 0 and power.exists():
        last = {}
        for line in power.read_text().splitlines():
            frame, b, p = (int(v) for v in line.split())
            if frame != last.get("frame"):
                last = {"frame": frame, "best": (-1, -1)}
            if p > last["best"][1]:
                last["best"] = (b, p)
        peak_ok = last.get("best", (-1,))[0] == 79
        detail = "frame %s peaks in bin %s" % (last.get("frame"), last.get("best", (None,))[0])
    record(peak_ok, "osier_ref puts 161.975 MHz in bin 79", detail)

    bad = out / "ref_bad.txt"
    bad.write_text("0 1 2\n1 3\n")
    rc, text = run([ref, "--in", bad])
    record(rc not in (0, None) and "line 2" in text, "osier_ref rejects a malformed line", tail(text))


if __name__ == "__main__":
    sys.exit(main())
