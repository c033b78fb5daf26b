#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys


def clock_name(net):
    """'$glbnet$dsp_clk' or 'dsp_clk$TRELLIS_IO_IN' -> 'dsp_clk'."""
    if net.startswith("$glbnet$"):
        net = net[len("$glbnet$"):]
    return net.split("$", 1)[0]


def lpf_clocks(path):
    clocks = {}
    pattern = re.compile(r'^\s*FREQUENCY\s+(PORT|NET)\s+"([^"]+)"\s+([0-9.]+)\s*MHZ\s*;', re.IGNORECASE)
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                clocks[match.group(2)] = float(match.group(3))
    return clocks


def derived_clocks(log_text):
    """Nets that nextpnr gave a derived constraint, from its log."""
    names = set()
    for match in re.finditer(r"constraint of [0-9.]+ MHz for net (\S+)", log_text):
        names.add(clock_name(match.group(1)))
    return names


REGION_UNITS = {
    "left": ("u_trim_a.", "u_ddc_a.", "u_chan_a.", "u_stats.acc_mem"),
    "right": ("u_trim_b.", "u_ddc_b.", "u_chan_b.", "u_stats.export_mem", "u_stats.nf_", "u_host."),
    "centre": ("u_rings.", "u_burst.", "u_det."),
}


def floorplan_problems(folder):
    """Every RAM and multiplier of a floorplanned unit inside the columns the pre-place script gave it."""
    out_path = os.path.join(folder, "nextpnr.out")
    text = open(out_path, errors="replace").read() if os.path.isfile(out_path) else ""
    match = re.search(r"floorplan: split at column (\d+)", text)
    if not match:
        return ["floorplan: the pre-place script reported no split column"]
    split = int(match.group(1))
    spans = {name: (int(x0), int(x1))
             for name, x0, x1 in re.findall(r"floorplan: (\w+) +x (\d+)\.\.(\d+):", text)}
    problems = [f"floorplan: the pre-place script reported no {name} region"
                for name in REGION_UNITS if name not in spans]
    if problems:
        return problems
    routed_path = os.path.join(folder, "routed.json")
    if not os.path.isfile(routed_path):
        return ["floorplan: no routed netlist to check the placement in"]
    with open(routed_path) as handle:
        modules = json.load(handle)["modules"]
    cells = next(iter(modules.values()))["cells"]
    counts = {name: 0 for name in REGION_UNITS}
    for name, cell in cells.items():
        if cell["type"] not in ("DP16KD", "MULT18X18D"):
            continue
        for region, prefixes in REGION_UNITS.items():
            if not name.startswith(prefixes):
                continue
            bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
            column = re.match(r"X(\d+)/", bel)
            if not column:
                problems.append(f"floorplan: {name} has no placement")
                continue
            counts[region] += 1
            x0, x1 = spans[region]
            x = int(column.group(1))
            if not x0 <= x <= x1:
                problems.append(f"floorplan: {name} at {bel} is outside the {region} columns {x0}..{x1}")
            if region != "centre" and (x < split) != (region == "left"):
                problems.append(f"floorplan: {name} at {bel} is off the {region} side of column {split}")
    for region in REGION_UNITS:
        if counts[region] == 0:
            problems.append(f"floorplan: no RAM or multiplier of the {region} units in the routed netlist")
    print(f"floorplan: split at column {split}, " +
          ", ".join(f"{counts[r]} {r}" for r in REGION_UNITS) + " RAM and multiplier cells checked")
    return problems


def main():
    parser = argparse.ArgumentParser(
        description="Judge a routed image: every clock constrained and met, from the nextpnr report.")
    parser.add_argument("folder", help="pnr output folder holding report.json and nextpnr.log")
    parser.add_argument("lpf")
    args = parser.parse_args()

    report_path = os.path.join(args.folder, "report.json")
    log_path = os.path.join(args.folder, "nextpnr.log")
    problems = []
    if not os.path.isfile(report_path):
        print(f"pnr_check: FAIL no report at {report_path}")
        return 1
    with open(report_path) as handle:
        report = json.load(handle)
    log_text = open(log_path, errors="replace").read() if os.path.isfile(log_path) else ""
    constrained = set(lpf_clocks(args.lpf)) | derived_clocks(log_text)

    fmax = report.get("fmax", {})
    if not fmax:
        problems.append("the report holds no clock")
    print(f"{'clock':32} {'target MHz':>10} {'achieved MHz':>12}  result")
    for net, figures in sorted(fmax.items()):
        name = clock_name(net)
        target = figures.get("constraint")
        achieved = figures.get("achieved")
        if name not in constrained:
            result = "FAIL unconstrained"
        elif target is None or achieved is None:
            result = "FAIL no figures"
        elif achieved < target:
            result = "FAIL"
        else:
            result = "pass"
        if result != "pass":
            problems.append(f"{name}: {result}")
        target_text = "-" if target is None else f"{target:.2f}"
        achieved_text = "-" if achieved is None else f"{achieved:.2f}"
        print(f"{name:32} {target_text:>10} {achieved_text:>12}  {result}")

    for line in log_text.splitlines():
        if re.search(r"unconstrained|no clock constraint", line, re.IGNORECASE):
            problems.append("log: " + line.strip())
    problems += floorplan_problems(args.folder)

    # The timing analyser prints hold paths only when it finds one
    # (tests/tools/test_hold_check.py shows it finding one on this device).
    hold_lines = [line for line in log_text.splitlines() if "Hold/min time violation" in line]
    problems += ["log: " + line.strip() for line in hold_lines]
    print(f"hold: {len(hold_lines)} hold or min-time violation lines in the log")

    for problem in problems:
        print(f"pnr_check: {problem}")
    print(f"pnr_check: {'FAIL' if problems else 'PASS'}, {len(fmax)} clocks")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
