#!/usr/bin/env python3
import argparse
import os
import re
import sys


def main():
    parser = argparse.ArgumentParser(
        description="Judge hold on a routed image from the nextpnr log of its place-and-route run.")
    parser.add_argument("folder", help="pnr output folder holding nextpnr.log")
    args = parser.parse_args()

    log_path = os.path.join(args.folder, "nextpnr.log")
    if not os.path.isfile(log_path):
        print(f"hold_check: FAIL no log at {log_path}")
        return 1
    lines = open(log_path, errors="replace").read().splitlines()

    # The analyser runs after routing and prints hold paths only when it
    # finds one, so the final timing section must be there for a pass.
    routed = [i for i, line in enumerate(lines) if "Routing complete" in line]
    if not routed:
        print("hold_check: FAIL the log has no finished routing")
        return 1
    final = lines[routed[-1]:]
    clocks = [line for line in final if re.search(r"Max frequency for clock", line)]
    if not clocks:
        print("hold_check: FAIL the log has no timing analysis after routing")
        return 1

    violations = [line.strip() for line in lines if "Hold/min time violation for" in line]
    summary = [line.strip() for line in lines if re.search(r"\d+ Hold/min time violations", line)]
    for line in summary + violations[:10]:
        print(f"hold_check: {line}")
    if violations or summary:
        print(f"hold_check: FAIL, {len(violations)} hold or min-time violations")
        return 1
    print(f"hold_check: PASS, no hold or min-time violation after routing, {len(clocks)} clocks analysed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
