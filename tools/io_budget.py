#!/usr/bin/env python3
"""Close the I/O timing budgets of the budget note against the routed delays of one image."""

import argparse
import json
import re
import sys

ADC_PAIRS = 7
RGMII_RECEIVE = ["eth_rxd[0]", "eth_rxd[1]", "eth_rxd[2]", "eth_rxd[3]", "eth_rx_ctl"]
RGMII_TRANSMIT = ["eth_txd[0]", "eth_txd[1]", "eth_txd[2]", "eth_txd[3]", "eth_tx_ctl"]

# Rows that the note derives from the rows above them
DERIVED = re.compile(r"^(Window|Margin)\b")


class Faults:
    def __init__(self):
        self.items = []

    def add(self, where, message):
        self.items.append(f"{where}: {message}")


# BUDGET NOTE
def read_sections(path, faults):
    """Map each section title to the list-tables under it, in order."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        faults.add(path, f"cannot read the budget note ({error.strerror})")
        return {}
    sections, title = {}, None
    number = 0
    while number < len(lines):
        line = lines[number]
        following = lines[number + 1] if number + 1 < len(lines) else ""
        if line.strip() and re.fullmatch(r"-{3,}", following.strip()) and len(following.strip()) >= len(line.strip()):
            title = line.strip()
            sections.setdefault(title, [])
            number += 2
            continue
        if line.strip().startswith(".. list-table::"):
            table, number = read_list_table(lines, number + 1, path, faults)
            sections.setdefault(title, []).append(table)
            continue
        number += 1
    return sections


def read_list_table(lines, number, path, faults):
    """Rows of one list-table as lists of cell texts, header row first."""
    rows, cell = [], None
    start = number
    while number < len(lines) and (not lines[number].strip() or lines[number].startswith(" ")):
        text = lines[number]
        stripped = text.strip()
        if stripped.startswith(":"):
            pass
        elif stripped.startswith("* -"):
            rows.append([stripped[3:].strip()])
            cell = rows[-1]
        elif stripped == "-" or stripped.startswith("- "):
            if not rows:
                faults.add(f"{path}:{number + 1}", "table cell before its first row")
            else:
                rows[-1].append(stripped[1:].strip())
        elif stripped:
            if cell is None or not rows:
                faults.add(f"{path}:{number + 1}", f"unparsed table line '{stripped}'")
            else:
                rows[-1][-1] = (rows[-1][-1] + " " + stripped).strip()
        number += 1
    widths = {len(row) for row in rows}
    if len(widths) > 1:
        faults.add(f"{path}:{start}", f"table rows have {sorted(widths)} cells")
    return dict(line=start, rows=rows), number


def figure(text):
    """'-640' -> -640.0, '+/-0.50' -> 0.5, 'open' or '' -> None."""
    text = text.strip().replace(",", "")
    match = re.fullmatch(r"(\+/-)?\s*([-+]?\d+(\.\d+)?)", text)
    return float(match.group(2)) if match else None


def kind_of(source):
    source = source.strip().lower()
    if source.startswith("assumed"):
        return "assumed"
    if source.startswith("board rule"):
        return "board rule"
    return "given"


# ROUTED REPORT
def read_report(path, faults):
    try:
        report = json.load(open(path))
    except (OSError, ValueError) as error:
        faults.add(path, f"cannot read the routed report ({error})")
        return None
    if "detailed_net_timings" not in report:
        faults.add(path, "report has no detailed_net_timings; route with --detailed-timing-report")
        return None
    return report


def read_sites(path, faults):
    try:
        text = re.sub(r"(#|//)[^\n]*", "", open(path).read())
    except OSError as error:
        faults.add(path, f"cannot read the LPF ({error.strerror})")
        return {}
    return {site: port for port, site in re.findall(r'LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"([^"]+)"', text)}


def clock_name(event):
    name = re.sub(r"^(posedge|negedge)\s+", "", event.strip())
    if name.startswith("<"):
        return None
    if name.startswith("$glbnet$"):
        name = name[len("$glbnet$"):]
    return name.split("$", 1)[0]


def capture_delays(report, port):
    """Delay-line to input register delays of a pin whose capture sits in its I/O cell."""
    cell = f"{port}$tr_io$IOL"
    return [endpoint["delay"][1] for net in report["detailed_net_timings"]
            if net.get("driver") == cell and net.get("port") == "INDD"
            for endpoint in net.get("endpoints", []) if endpoint.get("cell") == cell]


def io_cell_nets(report, port):
    cell = f"{port}$tr_io$IOL"
    return [net["net"] for net in report["detailed_net_timings"]
            if net.get("driver") == cell or any(endpoint.get("cell") == cell for endpoint in net.get("endpoints", []))]


def pin_delay(report, port, prefix, clock):
    delays = [endpoint["delay"][1] for net in report["detailed_net_timings"]
              if net.get("driver") == f"{port}$tr_io"
              for endpoint in net.get("endpoints", [])
              if endpoint.get("cell", "").startswith(prefix) and clock_name(endpoint.get("event", "")) == clock]
    return max(delays) if delays else None


# BUDGETS
def table_of(sections, title, index, columns, path, faults):
    tables = sections.get(title, [])
    if len(tables) <= index:
        faults.add(path, f"section '{title}' has no table {index + 1}")
        return None
    table = tables[index]
    if not table["rows"] or len(table["rows"][0]) != columns:
        faults.add(f"{path}:{table['line']}", f"table {index + 1} of '{title}' must have {columns} columns")
        return None
    return table


def close_sum(name, table, column, path, faults, say, extra=(), unit="ps", skew=False):
    """Add up a budget column, check each derived row against the terms above it, return the margin."""
    tolerance = 1.0 if unit == "ps" else 0.005
    total, missing, margin = 0.0, False, None
    for position, row in enumerate(table["rows"][1:]):
        term, value, source = row[0], figure(row[column]), row[-1]
        if DERIVED.match(term):
            computed = None if missing else total
            if computed is not None and value is not None and abs(value - computed) > tolerance:
                faults.add(f"{path}:{table['line']}", f"{name}: '{term}' states {row[column]}, its terms give "
                                                      f"{computed:.3f} {unit}")
            shown = "open" if computed is None else f"{computed:9.3f}"
            say(f"  {term[:58]:58} {shown:>9}  derived, stated {row[column] or 'nothing'}")
            if term.startswith("Margin"):
                margin = computed
                for label, amount in extra:
                    say(f"  {label:58} {amount + 0.0:9.3f}  routed")
                    if margin is not None:
                        margin += amount
                if extra:
                    shown = "open" if margin is None else f"{margin:9.3f}"
                    say(f"  {'Margin on the routed image':58} {shown:>9}  derived")
            continue
        if value is None:
            faults.add(f"{path}:{table['line']}", f"{name}: '{term[:60]}' has no figure ({row[column] or 'empty'})")
            missing = True
            say(f"  {term[:58]:58} {'open':>9}  missing")
            continue
        if skew and position > 0:
            value = -abs(value)
        total += value
        say(f"  {term[:58]:58} {value + 0.0:9.3f}  {kind_of(source)}")
    if margin is None and not missing:
        faults.add(f"{path}:{table['line']}", f"{name}: the table has no Margin row")
    return margin


def adc_budget(sections, report, path, faults, say):
    table = table_of(sections, "ADC capture", 0, 3, path, faults)
    if table is None:
        return
    for antenna in "ab":
        delays = []
        for pair in range(ADC_PAIRS):
            port = f"adc_{antenna}_d[{pair}]"
            found = capture_delays(report, port)
            if not found:
                faults.add("report", f"ADC {antenna.upper()}: no delay-line path into the input register of {port}, "
                                     "so its capture is not in the I/O cell")
            delays += found
        spread = (max(delays) - min(delays)) * 1000.0 if delays else None
        say(f"io_budget: ADC {antenna.upper()} capture window (ps)")
        extra = [] if spread is None else [(f"routed spread of the {ADC_PAIRS} delay-line paths", -spread)]
        margin = close_sum(f"ADC {antenna.upper()}", table, 1, path, faults, say, extra)
        if spread is None:
            faults.add("report", f"ADC {antenna.upper()}: no routed capture delay, margin not closed")
        elif margin is not None and margin < 0:
            faults.add(path, f"ADC {antenna.upper()}: margin {margin:.0f} ps is negative")


def rgmii_budget(sections, report, path, faults, say):
    receive = table_of(sections, "RGMII", 0, 4, path, faults)
    transmit = table_of(sections, "RGMII", 1, 3, path, faults)
    for ports, side in ((RGMII_RECEIVE, "input register"), (RGMII_TRANSMIT, "output register")):
        for port in ports:
            if not io_cell_nets(report, port):
                faults.add("report", f"RGMII: {port} has no {side} in its I/O cell in the report")
    if receive is not None:
        for column, side in ((1, "setup"), (2, "hold")):
            say(f"io_budget: RGMII receive, {side} side (ns)")
            margin = close_sum(f"RGMII receive {side}", receive, column, path, faults, say, unit="ns")
            if margin is not None and margin < 0:
                faults.add(path, f"RGMII receive: {side} margin {margin:.3f} ns is negative")
    if transmit is not None:
        say("io_budget: RGMII transmit skew (ns, each side)")
        margin = close_sum("RGMII transmit", transmit, 1, path, faults, say, unit="ns", skew=True)
        if margin is not None and margin < 0:
            faults.add(path, f"RGMII transmit: margin {margin:.3f} ns is negative")


def clock_periods(report):
    return {clock_name(key): 1000.0 / entry["constraint"] for key, entry in report.get("fmax", {}).items()
            if clock_name(key) and entry.get("constraint")}


def pps_budget(sections, report, sites, path, faults, say):
    table = table_of(sections, "1PPS", 0, 3, path, faults)
    if table is None:
        return
    say("io_budget: 1PPS paths (ns)")
    periods = clock_periods(report)
    routed = {}
    for row in table["rows"][1:]:
        path_text, stated, bound_text = row
        match = re.fullmatch(r"pin (\S+) to ``([^`]+)`` in ``([^`]+)``", path_text)
        if match:
            site, prefix, clock = match.groups()
            port = sites.get(site)
            if port is None:
                faults.add(path, f"1PPS: no port is located at site {site}")
                continue
            delay = pin_delay(report, port, prefix + ".", clock)
            bound = figure(bound_text)
            if delay is None:
                faults.add("report", f"1PPS: no routed path from {port} ({site}) to {prefix} in {clock}")
                continue
            if bound is None:
                faults.add(path, f"1PPS: path to {prefix} has no bound ({bound_text})")
                continue
            # The bound is one period of the capturing clock, so a note that
            # states more than the routed image's period is wrong.
            if clock not in periods:
                faults.add("report", f"1PPS: the report gives no period for {clock}")
            elif bound > periods[clock] + 0.002:
                faults.add(path, f"1PPS: bound {bound:.3f} ns for {prefix} exceeds the {periods[clock]:.3f} ns "
                                 f"period of {clock}")
            routed[clock] = delay
            say(f"  {port} to {prefix:32} {delay:7.3f}  routed, bound {bound:.3f}, stated {stated}")
            if delay > bound:
                faults.add("report", f"1PPS: {port} to {prefix} takes {delay:.3f} ns, over the {bound:.3f} ns bound")
            continue
        match = re.fullmatch(r"difference, ``([^`]+)`` less ``([^`]+)``", path_text)
        if match:
            first, second = match.groups()
            if first in routed and second in routed:
                say(f"  {first} less {second:35} {routed[first] - routed[second]:7.3f}  routed, {bound_text}")
            else:
                faults.add("report", f"1PPS: difference {first} less {second} lacks a routed path")
            continue
        faults.add(path, f"1PPS: unparsed path '{path_text}'")


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="nextpnr --report JSON written with --detailed-timing-report")
    parser.add_argument("budgets", help="the I/O budget note (reStructuredText)")
    parser.add_argument("--lpf", default="constraints/osier.lpf", help="LPF that locates the pins the note names")
    args = parser.parse_args(argv)

    faults = Faults()
    lines = []
    sections = read_sections(args.budgets, faults)
    report = read_report(args.report, faults)
    sites = read_sites(args.lpf, faults)
    if report is not None and sections:
        adc_budget(sections, report, args.budgets, faults, lines.append)
        rgmii_budget(sections, report, args.budgets, faults, lines.append)
        pps_budget(sections, report, sites, args.budgets, faults, lines.append)

    for line in lines:
        print(line if line.startswith("io_budget:") else "io_budget: " + line)
    assumed = sum(1 for tables in sections.values() for table in tables for row in table["rows"][1:]
                  if kind_of(row[-1]) == "assumed")
    print(f"io_budget: {assumed} rows of the note rest on assumed figures, marked 'assumed' above")
    for fault in faults.items:
        print(f"io_budget: {fault}")
    if faults.items:
        print(f"io_budget: FAIL, {len(faults.items)} fault(s)")
        return 1
    print("io_budget: PASS, every budget closed with a margin of zero or more")
    return 0


if __name__ == "__main__":
    sys.exit(main())
