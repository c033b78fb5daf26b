#!/usr/bin/env python3
"""Bound the fabric delay from every flip-flop that drives a global network to its DCCA."""

import argparse
import json
import os
import re
import sys

BOUND_NS = 2.0

# Cells whose output is a clock, so a DCCA fed by one buffers a clock
CLOCK_SOURCES = ("TRELLIS_IO", "EHXPLLL", "CLKDIVF", "ECLKSYNCB", "DCSC", "DCCA", "OSCG")

GLOBAL_LINE = re.compile(r"^Info:\s+routing clock net (\S+) using global (\d+)\s*$")


def clock_name(event):
    """'posedge $glbnet$det_clk' -> 'det_clk'; '$glbnet$eth_rxc$TRELLIS_IO_IN' -> 'eth_rxc'."""
    name = re.sub(r"^(posedge|negedge)\s+", "", event.strip())
    if name.startswith("$glbnet$"):
        name = name[len("$glbnet$"):]
    return name.split("$", 1)[0]


def load_json(path, what, add):
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        add(path, f"cannot read {what} ({error})")
        return None


# INPUTS
def read_routed(path, add):
    design = load_json(path, "routed netlist", add)
    if design is None:
        return None
    modules = design.get("modules", {})
    tops = [body for body in modules.values()
            if str(body.get("attributes", {}).get("top", "0")).strip("0") != ""]
    body = tops[0] if len(tops) == 1 else (next(iter(modules.values())) if len(modules) == 1 else None)
    if body is None or "cells" not in body or "netnames" not in body:
        add(path, "cannot tell the top module of the routed netlist, or it has no cells or nets")
        return None
    return body


def read_report(path, add):
    report = load_json(path, "timing report", add)
    if report is None:
        return None
    missing = [key for key in ("fmax", "critical_paths", "detailed_net_timings") if key not in report]
    if missing:
        add(path, f"report has no {', '.join(missing)}; run nextpnr with --report and --detailed-timing-report")
        return None
    return report


def read_globals(path, add):
    """Global network of each net from the router's log, by net name."""
    try:
        with open(path, errors="replace") as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        add(path, f"cannot read log ({error.strerror})")
        return None
    networks = {}
    for number, line in enumerate(lines, 1):
        if "routing clock net" not in line:
            continue
        match = GLOBAL_LINE.match(line)
        if match is None:
            add(f"{path}:{number}", f"unparsed line '{line.strip()}'")
            continue
        networks[match.group(1)] = int(match.group(2))
    if not networks:
        add(path, "log has no 'routing clock net' line, so global routing did not finish")
    return networks


# FIGURES FROM THE REPORT
def report_figures(report, types, add, where):
    """Clock-to-Q of each flip-flop that starts a critical path, and the largest LSR setup."""
    clock_to_q = {}
    lsr_setup = None
    for path in report["critical_paths"]:
        for step in path.get("path", []):
            kind = step.get("type")
            try:
                delay = float(step["delay"])
            except (KeyError, TypeError, ValueError):
                add(where, f"critical path step without a delay: {json.dumps(step)[:120]}")
                continue
            start, end = step.get("from", {}), step.get("to", {})
            if kind == "clk-to-q" and start.get("port") == "Q" and types.get(start.get("cell")) == "TRELLIS_FF":
                clock_to_q[start["cell"]] = max(delay, clock_to_q.get(start["cell"], 0.0))
            elif kind == "setup" and end.get("port") == "LSR":
                lsr_setup = delay if lsr_setup is None else max(lsr_setup, delay)
    if not clock_to_q:
        add(where, "no flip-flop clk-to-q in the report's critical paths")
    if lsr_setup is None:
        add(where, "no LSR setup in the report's critical paths")
    return clock_to_q, lsr_setup


def periods(report):
    found = {}
    for key, entry in report["fmax"].items():
        if isinstance(entry, dict) and entry.get("constraint"):
            found[clock_name(key)] = 1000.0 / float(entry["constraint"])
    return found


# CHECK
def check(folder, add, say):
    routed_path = os.path.join(folder, "routed.json")
    report_path = os.path.join(folder, "report.json")
    log_path = os.path.join(folder, "nextpnr.log")
    body = read_routed(routed_path, add)
    report = read_report(report_path, add)
    networks = read_globals(log_path, add)
    if body is None or report is None or networks is None:
        return 0

    cells = body["cells"]
    types = {name: cell.get("type", "") for name, cell in cells.items()}
    drivers = {}
    for name, cell in cells.items():
        directions = cell.get("port_directions", {})
        for port, bits in cell.get("connections", {}).items():
            if directions.get(port) == "output":
                for bit in bits:
                    if not isinstance(bit, str):
                        drivers[bit] = (name, port)
    names, routed = {}, set()
    for net, entry in body["netnames"].items():
        for bit in entry.get("bits", []):
            names.setdefault(bit, net)
            if "ROUTING" in entry.get("attributes", {}):
                routed.add(bit)

    def net_bit(name, port):
        bits = [bit for bit in cells[name].get("connections", {}).get(port, []) if not isinstance(bit, str)]
        return bits[0] if bits else None

    # A DCCA whose input is a pin, a PLL or a clock divider buffers a clock.
    # One fed by a flip-flop puts that flop's output on a global network.
    buffers, checked = 0, []
    for name in sorted(cells):
        if types[name] != "DCCA":
            continue
        source = net_bit(name, "CLKI")
        driver = drivers.get(source)
        if source is None or driver is None:
            add(routed_path, f"DCCA {name} has no driver on CLKI")
        elif types.get(driver[0]) == "TRELLIS_FF":
            checked.append((name, driver[0], source))
        elif types.get(driver[0]) in CLOCK_SOURCES:
            buffers += 1
        else:
            add(routed_path, f"DCCA {name} takes CLKI from {types.get(driver[0]) or 'an unknown'} cell {driver[0]}, "
                             "neither a flip-flop nor a clock source, so its global network may glitch")
    say(f"{buffers} DCCA(s) buffer a clock, {len(checked)} take CLKI from a flip-flop")
    if not checked:
        add(routed_path, "no DCCA takes CLKI from a flip-flop, so no reset of the design is on a global network")
        return 0

    clock_to_q, lsr_setup = report_figures(report, types, add, report_path)
    clock_periods = periods(report)
    timings = {}
    for entry in report["detailed_net_timings"]:
        timings.setdefault(entry.get("driver"), []).append(entry)
    if not clock_to_q or lsr_setup is None:
        return 0

    passed = 0
    for dcca, flop, source in checked:
        net = names.get(source, f"bit {source}")
        output = net_bit(dcca, "CLKO")
        network_net = names.get(output, f"bit {output}")
        label = f"{net} to {dcca}.CLKI"
        if "NEXTPNR_BEL" not in cells[dcca].get("attributes", {}):
            add(routed_path, f"{label}: DCCA {dcca} is not placed")
            continue
        if source not in routed:
            add(routed_path, f"{label}: net {net} has no routing in the routed netlist")
            continue
        if network_net not in networks:
            add(log_path, f"{label}: the log does not route {network_net} on a global network")
            continue
        clock_bit = net_bit(flop, "CLK")
        clock = clock_name(names.get(clock_bit, "")) if clock_bit is not None else None
        if not clock or clock not in clock_periods:
            add(report_path, f"{label}: no constrained clock for flip-flop {flop}")
            continue

        # nextpnr reports no timing for a net into a DCCA. Each load of the
        # global network shows the arrival from the flop's clock edge, and
        # with the DCCA and the global network at 0 ns that arrival is the
        # clock-to-Q plus the route into CLKI.
        entries = [entry for entry in timings.get(dcca, []) if entry.get("port") == "CLKO"]
        arrivals = []
        for entry in entries:
            for endpoint in entry.get("endpoints", []):
                delay = endpoint.get("delay")
                if (not isinstance(delay, list) or len(delay) != 2
                        or not all(isinstance(value, (int, float)) for value in delay)):
                    add(report_path, f"{label}: unparsed endpoint delay {json.dumps(endpoint)[:120]}")
                    continue
                arrivals.append(float(delay[1]))
        if not arrivals:
            add(report_path, f"{label}: the report has no load of {network_net}, the output of {dcca}")
            continue
        spread = max(arrivals) - min(arrivals)
        if spread > 0.0005:
            add(report_path, f"{label}: the {len(arrivals)} loads of {network_net} differ by {spread:.3f} ns, so "
                             "the global network has delays of its own and the route into CLKI cannot be read")
            continue
        total = max(arrivals)
        launch = clock_to_q.get(flop, max(clock_to_q.values()))
        route = total - launch
        if route < 0:
            add(report_path, f"{label}: arrival {total:.3f} ns is below the {launch:.3f} ns clock-to-Q")
            continue

        period = clock_periods[clock]
        left = period - BOUND_NS - lsr_setup
        result = "pass" if total <= BOUND_NS else "FAIL"
        say(f"{label}: {clock}, global {networks[network_net]} ({network_net}), route {route:.3f} ns + "
            f"clock-to-Q {launch:.3f} ns = {total:.3f} ns, bound {BOUND_NS:.3f} ns, {result}")
        say(f"{network_net}: {left:.3f} ns of the {period:.3f} ns {clock} period left to the global network "
            f"after {BOUND_NS:.3f} ns and the {lsr_setup:.3f} ns LSR setup")
        if total > BOUND_NS:
            add(label, f"{total:.3f} ns from {flop} to the DCCA, over the {BOUND_NS:.3f} ns bound")
        else:
            passed += 1
    return passed


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="place-and-route folder with report.json (nextpnr --report, written "
                                       "with --detailed-timing-report), routed.json (--write) and nextpnr.log")
    args = parser.parse_args(argv)

    faults, notes = [], []

    def add(where, message):
        faults.append(f"{where}: {message}")

    passed = check(args.folder, add, notes.append)
    for line in notes + faults:
        print(f"global_check: {line}")
    if faults:
        print(f"global_check: FAIL, {len(faults)} fault(s)")
        return 1
    print(f"global_check: PASS, {passed} global network(s) driven within {BOUND_NS:.3f} ns of their flip-flop")
    return 0


if __name__ == "__main__":
    sys.exit(main())
