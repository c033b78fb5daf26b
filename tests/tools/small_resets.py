#!/usr/bin/env python3
"""Run flow/synth.py on a case and fail on any synchronous LSR class of SMALL_RESET flip-flops or fewer."""

import argparse
import collections
import json
import os
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SMALL_RESET = 4


def lsr_classes(netlist, top):
    module = netlist["modules"][top]
    classes = collections.Counter()
    for cell in module["cells"].values():
        if cell["type"] != "TRELLIS_FF" or cell["parameters"].get("SRMODE") == "ASYNC":
            continue
        lsr = cell["connections"].get("LSR", ["0"])[0]
        if lsr in ("0", "1"):
            continue
        classes[(cell["connections"]["CLK"][0], lsr)] += 1
    return classes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--case", default="tests/cases/small_resets.sv")
    parser.add_argument("--top", default="small_resets")
    parser.add_argument("--synth", default="flow/synth.py")
    args = parser.parse_args()

    with tempfile.TemporaryDirectory() as folder:
        env = dict(os.environ, OSIER_READ=f"read_slang {ROOT / args.case} --top {args.top}",
                   OSIER_SYNTH_FLAGS="-nowidelut", OSIER_TOP=args.top, OSIER_SYNTH_DIR=folder)
        result = subprocess.run(["yosys", "-q", "-l", f"{folder}/yosys.log", "-y", str(ROOT / args.synth)],
                                env=env, cwd=ROOT, capture_output=True, text=True)
        netlist_path = Path(folder) / "osier.json"
        if result.returncode != 0 or not netlist_path.exists():
            print(f"FAIL synthesis: exit status {result.returncode}, netlist {'written' if netlist_path.exists() else 'missing'}")
            return 1
        classes = lsr_classes(json.loads(netlist_path.read_text()), args.top)

    small = {key: count for key, count in classes.items() if count <= SMALL_RESET}
    if not classes:
        print("FAIL no synchronous LSR class in the netlist, so the case tests nothing")
        return 1
    if small:
        print(f"FAIL {len(small)} synchronous LSR classes of {SMALL_RESET} flip-flops or fewer left "
              f"({sum(small.values())} flip-flops), sizes {sorted(small.values())}")
        return 1
    print(f"PASS {len(classes)} synchronous LSR classes, none of {SMALL_RESET} flip-flops or fewer")
    return 0


if __name__ == "__main__":
    sys.exit(main())
