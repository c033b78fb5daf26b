#!/usr/bin/env python3
import argparse
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
MODELS = ["host_messages", "host_control"]
LIMIT = 300          # seconds per model run, generation and compile not counted
THREADS = 2


def run(cmd, log, timeout=None):
    with open(log, "w") as out:
        try:
            proc = subprocess.run(cmd, stdout=out, stderr=subprocess.STDOUT, timeout=timeout)
            return proc.returncode, False
        except subprocess.TimeoutExpired:
            return -1, True


def check(name, source, folder, threads, limit):
    """Build and run one model; returns (status, states, seconds, text)."""
    folder.mkdir(parents=True, exist_ok=True)
    model = folder / f"{name}.m"
    if model != source:
        shutil.copyfile(source, model)
    c_file, exe = folder / f"{name}.c", folder / name
    rc, _ = run(["rumur", "--threads", str(threads), "--colour", "off", "--output", c_file, model],
                folder / f"{name}.rumur.log")
    if rc != 0:
        return "generation failed", 0, 0.0, (folder / f"{name}.rumur.log").read_text()
    rc, _ = run(["cc", "-std=gnu11", "-O2", "-mcx16", "-o", exe, c_file, "-lpthread"],
                folder / f"{name}.cc.log")
    if rc != 0:
        return "compile failed", 0, 0.0, (folder / f"{name}.cc.log").read_text()
    log = folder / f"{name}.log"
    start = time.time()
    rc, late = run([exe], log, limit)
    seconds = time.time() - start
    text = log.read_text(errors="replace")
    found = re.search(r"(\d+) states, (\d+) rules fired", text)
    states = int(found.group(1)) if found else 0
    if late:
        return f"ran past {limit} s", states, seconds, text
    if "No error found" in text and rc == 0:
        return "pass", states, seconds, text
    return "error", states, seconds, text


def first_error(text):
    for line in text.splitlines():
        if "error trace" in line or "No error found" in line:
            continue
        if re.search(r"failed|[Dd]eadlock|error|not hit", line):
            return line.strip()
    return "no error line"


def mutants():
    """Rows that share a mutant's name are applied together."""
    table = {}
    for number, line in enumerate((HERE / "mutants.tsv").read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 5:
            raise SystemExit(f"mutants.tsv line {number}: expected 5 tab-separated fields")
        model, name, find, replace, expect = fields
        entry = table.setdefault(name, {"model": model, "edits": [], "expect": expect})
        if entry["model"] != model or entry["expect"] != expect:
            raise SystemExit(f"mutants.tsv line {number}: {name} names another model or outcome")
        entry["edits"].append((find.replace("\\n", "\n"), replace.replace("\\n", "\n")))
    return table


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build/mur")
    parser.add_argument("--no-mutants", action="store_true")
    parser.add_argument("--limit", type=int, default=LIMIT)
    args = parser.parse_args()
    build = Path(args.build).resolve()
    if shutil.which("rumur") is None:
        print("FAIL rumur is not installed (apt package rumur)")
        return 1
    if shutil.which("cc") is None:
        print("FAIL no C compiler")
        return 1

    failures = 0
    print(f"{'model':34} {'result':22} {'states':>10} {'seconds':>8}")
    for name in MODELS:
        source = HERE / f"{name}.m"
        if not source.exists():
            print(f"FAIL {name}: {source} is missing")
            failures += 1
            continue
        status, states, seconds, text = check(name, source, build / name, THREADS, args.limit)
        print(f"{name:34} {status:22} {states:10d} {seconds:8.1f}", flush=True)
        if status != "pass":
            print(f"FAIL {name}: {status}: {first_error(text)}")
            failures += 1
        # rumur itself counts a cover that is never hit as an error
        for cover, hits in re.findall(r'cover "([^"]*)" (hit \d+ times|not hit)', text):
            print(f"  cover {cover:44} {hits}")

    if not args.no_mutants:
        for name, entry in mutants().items():
            model, expect = entry["model"], entry["expect"]
            text = (HERE / f"{model}.m").read_text()
            counts = [text.count(find) for find, _ in entry["edits"]]
            if counts != [1] * len(counts):
                print(f"FAIL mutant {name}: its texts occur {counts} times in {model}.m, not once each")
                failures += 1
                continue
            for find, replace in entry["edits"]:
                text = text.replace(find, replace)
            folder = build / "mutants" / name
            folder.mkdir(parents=True, exist_ok=True)
            (folder / f"{model}.m").write_text(text)
            # one thread, so that the first error found is always the same
            status, states, seconds, output = check(model, folder / f"{model}.m", folder, 1, args.limit)
            caught = status == "error" and expect in output
            shown = expect if caught else (first_error(output) if status == "error" else status)
            print(f"{'  ' + name:34} {('caught' if caught else 'MISSED'):22} {states:10d} {seconds:8.1f}  {shown[:90]}",
                  flush=True)
            if not caught:
                print(f"FAIL mutant {name}: expected '{expect}', got {status}: {shown}")
                failures += 1

    print("PASS every model and mutant as expected" if failures == 0 else f"FAIL {failures} checks")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
