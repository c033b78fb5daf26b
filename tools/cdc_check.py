#!/usr/bin/env python3
"""Bound the routed delay and skew of every listed clock crossing, and check its synchronizer's structure."""

import argparse
import json
import re
import sys

KINDS = ("gray", "sync", "handshake", "reset", "pin")
COLUMNS = ["source_clock", "source_net", "dest_clock", "dest_cell", "kind", "bound_ns"]
ETHERNET_BOUND_NS = 8.0


def glob(pattern, text):
    """Match with '*' and '?' only, so that bit indices in brackets stay literal."""
    expression = re.escape(pattern).replace(r"\*", ".*").replace(r"\?", ".")
    return re.fullmatch(expression, text) is not None


def clock_name(event):
    """'posedge $glbnet$det_clk$TRELLIS_IO_IN' -> 'det_clk'; '<async>' -> None."""
    name = re.sub(r"^(posedge|negedge)\s+", "", event.strip())
    if name.startswith("<"):
        return None
    if name.startswith("$glbnet$"):
        name = name[len("$glbnet$"):]
    return name.split("$", 1)[0]


# INPUTS
def read_crossings(path, add):
    rows = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        add(path, f"cannot read crossing list ({error.strerror})")
        return None
    header_seen = False
    for number, raw in enumerate(lines, 1):
        where = f"{path}:{number}"
        if not raw.strip() or raw.lstrip().startswith("#"):
            continue
        fields = raw.rstrip("\n").split("\t")
        if not header_seen:
            if fields != COLUMNS:
                add(where, "first line must be the header " + "\\t".join(COLUMNS))
                return None
            header_seen = True
            continue
        if len(fields) != len(COLUMNS):
            add(where, f"expected {len(COLUMNS)} tab-separated fields, found {len(fields)}")
            continue
        row = dict(zip(COLUMNS, (field.strip() for field in fields)), where=where)
        if row["kind"] not in KINDS:
            add(where, f"unknown kind '{row['kind']}'")
            continue
        if row["kind"] == "pin" and row["source_clock"] != "pin":
            add(where, "a pin row takes source_clock 'pin'")
            continue
        if row["source_clock"] == "pin" and row["kind"] not in ("pin", "reset"):
            add(where, "source_clock 'pin' goes with kind 'pin' or 'reset' only")
            continue
        if row["bound_ns"] == "-":
            row["bound_ns"] = None
        elif row["kind"] != "handshake":
            add(where, f"a {row['kind']} crossing takes its bound from the clock periods, give '-'")
            continue
        else:
            try:
                row["bound_ns"] = float(row["bound_ns"])
            except ValueError:
                add(where, f"bound '{row['bound_ns']}' is not a number")
                continue
        rows.append(row)
    if not header_seen:
        add(path, "crossing list is empty")
        return None
    return rows


def read_report(path, add):
    try:
        report = json.load(open(path))
    except (OSError, ValueError) as error:
        add(path, f"cannot read timing report ({error})")
        return None
    if "detailed_net_timings" not in report:
        add(path, "report has no detailed_net_timings; run nextpnr with --detailed-timing-report")
        return None
    return report


def read_lpf_periods(path):
    periods = {}
    text = re.sub(r"(#|//)[^\n]*", "", open(path).read())
    for kind, name, mhz in re.findall(r'FREQUENCY\s+(PORT|NET)\s+"?([^"\s;]+)"?\s+([\d.]+)\s+MHz', text):
        periods[name] = 1000.0 / float(mhz)
    return periods


def clock_periods(report, lpf):
    periods = {}
    for key, entry in report.get("fmax", {}).items():
        name = clock_name(key)
        if name and entry.get("constraint"):
            periods[name] = 1000.0 / entry["constraint"]
    if lpf:
        for name, period in read_lpf_periods(lpf).items():
            periods.setdefault(name, period)
    return periods


def launch_delay(report):
    # Crossings leave flops, so a block RAM's clock-to-output on some
    # critical path must not set the allowance.
    delays = [step["delay"] for path in report.get("critical_paths", [])
              for step in path.get("path", [])
              if step.get("type") == "clk-to-q" and step.get("from", {}).get("port") == "Q"]
    return max(delays) if delays else None


# CHECK
def crossing_arcs(report, netlist=None, add=None):
    """Yield one arc per endpoint and launching clock, and the crossings that nextpnr does not time."""
    # nextpnr names one launch event per net, that of its first sink timing,
    # although logic fed from two clocks has a timing for each. Such a net
    # repeats its endpoints, and its clocks are traced in the routed netlist.
    feeds = {}
    for path in report.get("critical_paths", []):
        destination = clock_name(path.get("to", "<async>"))
        if destination is not None:
            feeds.setdefault(destination, set()).add(clock_name(path.get("from", "<async>")) or "pin")

    # nextpnr times every register of a multiplier on CLK0, but a multiplier
    # that shares its DSP block with another clock has its own on CLK1 to
    # CLK3. Its arcs, and those of the logic after it, take their clocks
    # from the routed netlist instead.
    traced = netlist is not None and netlist.connected
    misclocked = netlist.misclocked() if traced else {}
    downstream = netlist.downstream(misclocked) if misclocked else {}
    retimed = {}

    for net in report["detailed_net_timings"]:
        endpoints = net.get("endpoints", [])
        merged = {}
        repeated = False
        for endpoint in endpoints:
            destination = clock_name(endpoint.get("event", "<async>"))
            if destination is None:
                continue
            if endpoint["cell"] in misclocked:
                own = netlist.mult_clock(endpoint["cell"], endpoint["port"])
                if own is not None and own != destination:
                    retimed[endpoint["cell"]] = retimed.get(endpoint["cell"], 0) + 1
                    destination = own
            key = (endpoint["cell"], endpoint["port"], destination)
            low, high = endpoint["delay"]
            if key in merged:
                repeated = True
                merged[key] = (min(merged[key][0], low), max(merged[key][1], high))
            else:
                merged[key] = (low, high)
        # Logic from a pin or from the capturing clock itself adds no crossing,
        # so the netlist is needed only where the report shows paths from
        # another clock into one of the endpoints' clocks.
        if repeated:
            known = all(destination in feeds for _, _, destination in merged)
            foreign = {source for _, _, destination in merged for source in feeds.get(destination, ())
                       if source not in (destination, "pin")}
            repeated = not known or bool(foreign)
        if net["net"] in downstream:
            try:
                sources = sorted(netlist.launches(net.get("driver", "")))
            except LookupError as error:
                if add is not None:
                    add("report", f"net {net['net']}: {error}")
                continue
            if (clock_name(net.get("event", "<async>")) or "pin") not in sources:
                multiplier = downstream[net["net"]]
                retimed[multiplier] = retimed.get(multiplier, 0) + len(merged)
        elif repeated:
            if not traced:
                if add is not None:
                    add("report", f"net {net['net']} is launched from more than one clock and the report names "
                                  "only one; " + ("give --netlist to trace them" if netlist is None else
                                                  "the routed netlist has no connections to trace them"))
                continue
            try:
                sources = sorted(netlist.launches(net.get("driver", "")))
            except LookupError as error:
                if add is not None:
                    add("report", f"net {net['net']}: {error}")
                continue
            if not sources:
                if add is not None:
                    add("report", f"net {net['net']}: no clock or pin launches it in the routed netlist")
                continue
        else:
            sources = [clock_name(net.get("event", "<async>")) or "pin"]

        # nextpnr times a LUT RAM read from its read address only, so the
        # word that another clock wrote crosses with no delay in the report.
        writes = set()
        if traced:
            try:
                writes = netlist.ram_writes(net.get("driver", ""))
            except LookupError as error:
                if add is not None:
                    add("report", f"net {net['net']}: {error}")
        for (cell, port, destination), (low, high) in merged.items():
            for source in sources:
                yield dict(net=net["net"], driver=net.get("driver", ""), source=source,
                           destination=destination, cell=cell, port=port, low=low, high=high, untimed=None)
            for source in sorted(writes - {destination}):
                yield dict(net=net["net"], driver=net.get("driver", ""), source=source,
                           destination=destination, cell=cell, port=port, low=None, high=None,
                           untimed="a LUT RAM read")

    if traced:
        try:
            yield from netlist.control_arcs()
            yield from netlist.lock_arcs()
        except LookupError as error:
            if add is not None:
                add("netlist", str(error))

    for name, count in sorted(retimed.items()):
        if add is not None:
            own, shared = misclocked[name]
            add("report", f"multiplier {name} has its registers on {own} but nextpnr times them on CLK0 "
                          f"({shared}), so {count} arc(s) through it are timed against the wrong clock")


def read_netlist(path, add):
    try:
        design = json.load(open(path))
    except (OSError, ValueError) as error:
        add(path, f"cannot read netlist ({error})")
        return None
    modules = design.get("modules", {})
    tops = [body for body in modules.values()
            if str(body.get("attributes", {}).get("top", "0")).strip("0") != ""]
    body = tops[0] if len(tops) == 1 else (next(iter(modules.values())) if len(modules) == 1 else None)
    if body is None:
        add(path, "cannot tell the top module of the netlist")
        return None
    return Netlist(body)


class Netlist:
    """Cell types of a netlist and, where connections are given, the clocks behind each cell."""

    # Ports of a LUT RAM that belong to its write side
    WRITE_PORTS = re.compile(r"^(WCK|WRE|WD\d*|WAD\d*)$")
    CLOCK_PORTS = re.compile(r"^(CLK\w*|SCLK|ECLK|WCK)$")

    # Data inputs of a flip-flop, from its slice's LUT and direct
    DATA_PORTS = ("DI", "M")
    COMBINATIONAL = ("TRELLIS_COMB", "LUT4", "PFUMX", "L6MUX21", "CCU2C")

    # Cells whose output is a clock, so a DCCA fed by one buffers a clock
    CLOCK_SOURCES = ("TRELLIS_IO", "EHXPLLL", "CLKDIVF", "ECLKSYNCB", "DCSC", "OSCG")

    # Asynchronous controls of clock cells, which nextpnr does not time
    CONTROLS = {"ECLKSYNCB": ("ECLKO", ("STOP",)),
                "CLKDIVF": ("CDIVX", ("RST", "ALIGNWD")),
                "DCCA": ("CLKO", ("CE",)),
                "DCSC": ("DCSOUT", ("SEL0", "SEL1", "MODESEL")),
                "EHXPLLL": ("CLKOP", ("RST", "STDBY", "PHASESEL0", "PHASESEL1", "PHASEDIR", "PHASESTEP",
                                      "PHASELOADREG", "PLLWAKESYNC", "ENCLKOP", "ENCLKOS", "ENCLKOS2", "ENCLKOS3"))}

    def __init__(self, body):
        self.cells = body.get("cells", {})
        self.types = {name: cell.get("type", "") for name, cell in self.cells.items()}
        self.connected = any("connections" in cell for cell in self.cells.values())
        # A synthesized netlist gives a net every hierarchical name it has,
        # so the top-level name is kept where there is one.
        self.names = {}
        self.aliases = {}
        self.bit_names = {}
        self.async_bits = set()
        self.async_names = set()
        for name, entry in body.get("netnames", {}).items():
            bits = entry.get("bits", [])
            if str(entry.get("attributes", {}).get("async_reg", "")).strip("0") not in ("", "false"):
                self.async_names.add(name)
                self.async_bits.update(bit for bit in bits if not isinstance(bit, str))
            # A routed net keeps one name, and the source name of a merged
            # net survives only as its hdlname.
            hdlname = str(entry.get("attributes", {}).get("hdlname", "")).replace(" ", ".")
            for index, bit in enumerate(bits):
                self.aliases.setdefault(bit, []).append(name)
                suffix = "" if len(bits) == 1 else f"[{self.bit_index(entry, index)}]"
                self.bit_names.setdefault(bit, []).append(name + suffix)
                if hdlname and hdlname != name:
                    self.bit_names[bit].append(hdlname + suffix)
                kept = self.names.get(bit)
                if (kept is None or name.startswith("$glbnet$")
                        or ("." in kept and "." not in name and not kept.startswith("$glbnet$"))):
                    self.names[bit] = name
        self.drivers = {}
        self.sinks = {}
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for port, bits in cell.get("connections", {}).items():
                for bit in bits:
                    if isinstance(bit, str):
                        continue
                    if directions.get(port) == "output":
                        self.drivers[bit] = (name, port)
                    elif directions.get(port) == "input":
                        self.sinks.setdefault(bit, []).append((name, port))

        # Without I/O cells, as after synthesis, the top-level ports are the pins.
        self.inputs, self.outputs = set(), {}
        for name, port in body.get("ports", {}).items():
            for bit in port.get("bits", []):
                if port.get("direction") == "input":
                    self.inputs.add(bit)
                elif port.get("direction") == "output":
                    self.outputs[bit] = name
        self.clock_aliases = {}
        self.cache = {}
        self.buffers = {}

    @staticmethod
    def bit_index(entry, index):
        offset = entry.get("offset", 0)
        return offset + len(entry["bits"]) - 1 - index if entry.get("upto") else offset + index

    def clock(self, cell, port):
        bits = [bit for bit in cell.get("connections", {}).get(port, []) if not isinstance(bit, str)]
        if not bits:
            return None
        name = clock_name(self.names.get(bits[0], ""))
        if name not in self.clock_aliases:
            self.clock_aliases[name] = {name} | {clock_name(alias) for alias in self.aliases.get(bits[0], [])}
        return name

    def launches(self, name):
        """Clocks, or 'pin', that launch the output of cell NAME through any logic before it."""
        return self.cone(name)[0]

    def ram_writes(self, name):
        """Write clocks of the LUT RAMs that the logic before the output of cell NAME reads."""
        return self.cone(name)[1]

    def cone(self, name):
        if name not in self.cache:
            self.cache[name] = None
            self.cache[name] = self.trace(name)
        if self.cache[name] is None:
            raise LookupError(f"logic loop through cell {name}")
        return self.cache[name]

    def trace(self, name):
        cell = self.cells.get(name)
        if cell is None:
            raise LookupError(f"driver {name or '(none)'} is not in the routed netlist")
        if "connections" not in cell:
            raise LookupError(f"routed netlist has no connections for cell {name}")
        kind = cell.get("type", "")
        # A PLL's LOCK output has no clock, so it counts as a pin.
        if kind in ("TRELLIS_IO", "EHXPLLL"):
            return {"pin"}, set()
        if kind == "TRELLIS_FF":
            clock = self.clock(cell, "CLK")
            if clock is None:
                raise LookupError(f"flip-flop {name} has no clock")
            return {clock}, set()
        if kind == "MULT18X18D" and self.mult_clock(name, "P0") is not None:
            return {self.mult_clock(name, "P0")}, set()
        clocks, rams = set(), set()
        if kind == "TRELLIS_COMB":
            # A LUT RAM's output also carries what its write clock stored.
            write = self.clock(cell, "WCK") if cell.get("parameters", {}).get("MODE") == "DPRAM" else None
            if write:
                clocks.add(write)
                rams.add(write)
            inputs = [port for port in cell["connections"] if not self.WRITE_PORTS.match(port)]
        elif self.carries_signal(name):
            inputs = list(cell["connections"])
        else:
            clocks = {self.clock(cell, port) for port in cell["connections"] if self.CLOCK_PORTS.match(port)}
            clocks.discard(None)
            if clocks:
                return clocks, set()
            inputs = list(cell["connections"])
        directions = cell.get("port_directions", {})
        for port in inputs:
            if directions.get(port) != "input":
                continue
            more, reads = self.bits_cone(cell["connections"][port])
            clocks |= more
            rams |= reads
        return clocks, rams

    def register_names(self, name, clock):
        """Output net names of the flip-flops on CLOCK whose data reaches the output of cell NAME through logic."""
        names = []
        pending, seen = [name], {name}
        while pending:
            current = pending.pop()
            cell = self.cells.get(current)
            if cell is None or "connections" not in cell:
                raise LookupError(f"routed netlist has no connections for cell {current or '(none)'}")
            if cell.get("type") == "TRELLIS_FF":
                if clock in self.clock_aliases.get(self.clock(cell, "CLK"), ()):
                    names += [net for bit in cell["connections"].get("Q", []) for net in self.bit_names.get(bit, [])]
                continue
            if cell.get("type") not in self.COMBINATIONAL and not self.carries_signal(current):
                continue
            directions = cell.get("port_directions", {})
            for port, bits in cell["connections"].items():
                if directions.get(port) != "input" or self.WRITE_PORTS.match(port):
                    continue
                for bit in bits:
                    driver = self.drivers.get(bit) if not isinstance(bit, str) else None
                    if driver is not None and driver[0] not in seen:
                        seen.add(driver[0])
                        pending.append(driver[0])
        return names

    def bits_cone(self, bits):
        clocks, rams = set(), set()
        for bit in bits:
            if isinstance(bit, str):
                continue
            if bit in self.drivers:
                more, reads = self.cone(self.drivers[bit][0])
                clocks |= more
                rams |= reads
            elif bit in self.inputs:
                clocks.add("pin")
        return clocks, rams

    def carries_signal(self, name):
        """Whether cell NAME is a DCCA that puts a register or logic output, not a clock, on a global network."""
        # A DCCA that nextpnr inserts on a clock, or one on a pin or a PLL
        # output, names a clock. One on a reset bridge's output passes on
        # the clocks that launch its input instead.
        if self.types.get(name) != "DCCA":
            return False
        if name not in self.buffers:
            self.buffers[name] = None
            bits = [bit for bit in self.cells[name].get("connections", {}).get("CLKI", []) if not isinstance(bit, str)]
            driver = self.drivers.get(bits[0]) if bits else None
            if driver is None:
                signal = False
            else:
                kind = self.types.get(driver[0])
                signal = kind not in self.CLOCK_SOURCES and (kind != "DCCA" or self.carries_signal(driver[0]))
            self.buffers[name] = signal
        if self.buffers[name] is None:
            raise LookupError(f"loop of DCCAs through cell {name}")
        return self.buffers[name]

    def source_cell(self, name):
        """Cell NAME, or for a DCCA that carries a signal, the cell that drives its input."""
        seen = set()
        while self.carries_signal(name) and name not in seen:
            seen.add(name)
            bits = [bit for bit in self.cells[name]["connections"].get("CLKI", []) if not isinstance(bit, str)]
            name = self.drivers[bits[0]][0]
        return name

    def first_flops(self, pattern, source, destination):
        """Flip-flops named by PATTERN on clock DESTINATION whose data comes from clock SOURCE."""
        for name in sorted(self.cells):
            cell = self.cells[name]
            if cell.get("type") != "TRELLIS_FF":
                continue
            # Synthesis names a flop after one of its output nets, so a tap
            # can rename the first flop of a chain.
            if not (glob(pattern, name) or any(glob(pattern, net) for net in self.output_names(name))):
                continue
            own = self.clock(cell, "CLK")
            if own is None or destination not in self.clock_aliases[own]:
                continue
            data = [bit for port in self.DATA_PORTS for bit in cell["connections"].get(port, [])]
            launches = self.bits_cone(data)[0] - {own}
            if any(source in self.clock_aliases.get(launch, {launch}) for launch in launches):
                yield name

    def fanout(self, name):
        """Every input and top-level port that the output of flip-flop NAME drives."""
        loads = []
        for bit in self.cells[name]["connections"].get("Q", []):
            if isinstance(bit, str):
                continue
            loads += self.sinks.get(bit, [])
            if bit in self.outputs:
                loads.append((None, self.outputs[bit]))
        return loads

    # Register clock selects of a multiplier, by port
    MULT_INPUTS = {"A": "REG_INPUTA_CLK", "B": "REG_INPUTB_CLK", "C": "REG_INPUTC_CLK"}
    MULT_OUTPUTS = ("REG_OUTPUT_CLK", "REG_PIPELINE_CLK", "REG_INPUTA_CLK")

    def mult_clock(self, name, port):
        """Clock of the multiplier register behind PORT, or None where the port is not registered."""
        cell = self.cells[name]
        parameters = cell.get("parameters", {})
        if port.startswith("P"):
            selects = self.MULT_OUTPUTS
        elif port[:1] in self.MULT_INPUTS and port[1:].isdigit():
            selects = (self.MULT_INPUTS[port[:1]],)
        else:
            return None
        for select in selects:
            if str(parameters.get(select, "NONE")) != "NONE":
                return self.clock(cell, str(parameters[select]))
        return None

    def misclocked(self):
        """Multipliers with registers on a clock other than that of CLK0, by name."""
        found = {}
        for name, cell in sorted(self.cells.items()):
            if cell.get("type") != "MULT18X18D" or "connections" not in cell:
                continue
            parameters = cell.get("parameters", {})
            shared = self.clock(cell, "CLK0")
            selects = sorted({str(parameters[key]) for key in parameters
                              if key.startswith("REG_") and key.endswith("_CLK") and str(parameters[key]) != "NONE"})
            own = {self.clock(cell, select) for select in selects} - {shared}
            if own:
                found[name] = (", ".join(f"{select} ({self.clock(cell, select)})" for select in selects), shared)
        return found

    def downstream(self, multipliers):
        """Names of the nets that the outputs of MULTIPLIERS reach through logic, to the multiplier's name."""
        reached = {}
        for name in multipliers:
            connections = self.cells[name]["connections"]
            pending = [bit for port, bits in connections.items() if port.startswith("P")
                       for bit in bits if not isinstance(bit, str)]
            seen = set(pending)
            while pending:
                bit = pending.pop()
                reached.setdefault(self.names.get(bit, ""), name)
                for sink, _ in self.sinks.get(bit, []):
                    if self.types.get(sink) not in self.COMBINATIONAL and not self.carries_signal(sink):
                        continue
                    sink_cell = self.cells[sink]
                    for output, bits in sink_cell["connections"].items():
                        if sink_cell.get("port_directions", {}).get(output) == "output":
                            fresh = [item for item in bits if not isinstance(item, str) and item not in seen]
                            seen.update(fresh)
                            pending += fresh
        return reached

    def keeps_async(self, name):
        return any(bit in self.async_bits for bit in self.cells[name]["connections"].get("Q", [])
                   if not isinstance(bit, str))

    def output_names(self, name):
        return [net for bit in self.cells[name]["connections"].get("Q", []) if not isinstance(bit, str)
                for net in self.bit_names.get(bit, [])]

    def input_names(self, name):
        """Net names at the data, enable and reset of flip-flop NAME, and of the nets into DCCAs that carry them."""
        connections = self.cells[name]["connections"]
        pending = [bit for port in self.DATA_PORTS + ("CE", "LSR") for bit in connections.get(port, [])
                   if not isinstance(bit, str)]
        names, seen = [], set(pending)
        while pending:
            bit = pending.pop(0)
            names += self.bit_names.get(bit, [])
            driver = self.drivers.get(bit)
            if driver is not None and self.carries_signal(driver[0]):
                fresh = [item for item in self.cells[driver[0]]["connections"].get("CLKI", [])
                         if not isinstance(item, str) and item not in seen]
                seen.update(fresh)
                pending += fresh
        return names

    def on_clock(self, name, clock):
        own = self.clock(self.cells[name], "CLK")
        return own is not None and clock in self.clock_aliases[own]

    def foreign(self, name):
        """Clocks, or 'pin', other than its own that reach the data, enable or reset of flip-flop NAME."""
        cell = self.cells[name]
        own = self.clock(cell, "CLK")
        if own is None:
            raise LookupError(f"flip-flop {name} has no clock")
        bits = [bit for port in self.DATA_PORTS + ("CE", "LSR") for bit in cell["connections"].get(port, [])]
        return {launch for launch in self.bits_cone(bits)[0]
                if not self.clock_aliases.get(launch, {launch}) & self.clock_aliases[own]}

    def chain_head(self, name):
        """False for a later stage, whose data comes straight from an async_reg flop on the same clock."""
        connections = self.cells[name]["connections"]
        bits = [bit for port in self.DATA_PORTS for bit in connections.get(port, [])]
        for bit in bits:
            driver = self.drivers.get(bit)
            if driver is None or driver[1] != "Q" or self.types.get(driver[0]) != "TRELLIS_FF":
                return True
            earlier = self.cells[driver[0]]["connections"]
            if not self.keeps_async(driver[0]) or earlier.get("CLK") != connections.get("CLK"):
                return True
        return not bits

    def lock_arcs(self):
        """Arcs from the LOCK outputs of PLLs through logic to flip-flops, with no delay."""
        for name, cell in sorted(self.cells.items()):
            if cell.get("type") != "EHXPLLL":
                continue
            pending = [bit for port in ("LOCK", "INTLOCK") for bit in cell.get("connections", {}).get(port, [])
                       if not isinstance(bit, str)]
            seen = set(pending)
            while pending:
                bit = pending.pop()
                for sink, port in self.sinks.get(bit, []):
                    kind = self.types.get(sink)
                    if kind == "TRELLIS_FF" and port in self.DATA_PORTS + ("CE", "LSR"):
                        yield dict(net=self.names.get(bit, ""), driver=self.drivers.get(bit, ("", ""))[0],
                                   source="pin", destination=self.clock(self.cells[sink], "CLK"), cell=sink,
                                   port=port, low=None, high=None, untimed="a PLL lock output")
                    elif kind in self.COMBINATIONAL or self.carries_signal(sink):
                        connections = self.cells[sink]["connections"]
                        directions = self.cells[sink].get("port_directions", {})
                        for output, bits in connections.items():
                            if directions.get(output) == "output":
                                fresh = [item for item in bits if not isinstance(item, str) and item not in seen]
                                seen.update(fresh)
                                pending += fresh

    # Inputs of block RAMs by the clock port that samples them
    RAM_PORTS = {"DP16KD": ((re.compile(r"^((AD|DI|CS)A\d+|CEA|OCEA|WEA|RSTA)$"), "CLKA"),
                            (re.compile(r"^((AD|DI|CS)B\d+|CEB|OCEB|WEB|RSTB)$"), "CLKB")),
                 "PDPW16KD": ((re.compile(r"^(DI\d+|ADW\d+|BE\d+|CSW\d+|CEW)$"), "CLKW"),
                              (re.compile(r"^(ADR\d+|CSR\d+|CER|OCER|RST)$"), "CLKR"))}

    # I/O registers, whose every input but the clocks is sampled by the first clock named
    IO_REGISTERS = {"IOLOGIC": ("CLK", "ECLK"), "SIOLOGIC": ("CLK",), "IDDRX1F": ("SCLK",),
                    "ODDRX1F": ("SCLK",), "IDDRX2F": ("SCLK", "ECLK"), "ODDRX2F": ("SCLK", "ECLK"),
                    "IDDR71B": ("SCLK", "ECLK"), "ODDR71B": ("SCLK", "ECLK"), "OSHX2A": ("SCLK", "ECLK")}

    def sampling(self, name, port):
        """How input PORT of cell NAME takes its value: a list of the clock ports that sample it, 'through'
        where it passes on through logic, 'pin' where it leaves the device, or None where the check cannot tell."""
        cell = self.cells[name]
        kind = cell.get("type", "")
        parameters = cell.get("parameters", {})
        if kind == "TRELLIS_FF":
            return ["CLK"] if port in self.DATA_PORTS + ("CE", "LSR") else None
        if kind == "TRELLIS_COMB" and parameters.get("MODE") == "DPRAM" and self.WRITE_PORTS.match(port):
            return ["WCK"] if port != "WCK" else None
        if kind == "TRELLIS_DPR16X4":
            return ["WCK"] if port in ("DI", "WAD", "WRE") else ("through" if port == "RAD" else None)
        if kind in self.COMBINATIONAL or kind == "TRELLIS_RAMW" or self.carries_signal(name):
            return "through"
        if kind in self.RAM_PORTS:
            return next(([clock] for pattern, clock in self.RAM_PORTS[kind] if pattern.match(port)), None)
        if kind == "MULT18X18D":
            return self.mult_sampling(parameters, port)
        if kind in self.IO_REGISTERS:
            clocks = self.IO_REGISTERS[kind]
            return [clocks[0]] if port not in clocks else None
        if kind == "TRELLIS_IO":
            return "pin" if port in ("I", "T") else None
        if kind in self.CONTROLS and port in self.CONTROLS[kind][1]:
            return [self.CONTROLS[kind][0]]
        return None

    @staticmethod
    def mult_sampling(parameters, port):
        """The register clock selects of a multiplier that sample input PORT, or 'through' for none."""
        def select(key):
            return str(parameters.get(key, "NONE"))

        side = re.fullmatch(r"([ABC])\d+|(?:SIGNED|SOURCE)([AB])", port)
        if side:
            register = select(f"REG_INPUT{side.group(1) or side.group(2)}_CLK")
            later = [select(key) for key in ("REG_PIPELINE_CLK", "REG_OUTPUT_CLK") if select(key) != "NONE"]
            if register != "NONE":
                return [register]
            return later[:1] or "through"
        if re.fullmatch(r"(CE|RST)\d", port):
            # A clock enable or reset reaches every register that selects it.
            registers = {key.rsplit("_", 1)[0] for key in parameters
                         if key.startswith("REG_") and key.endswith(("_CE", "_RST")) and select(key) == port}
            return sorted({select(f"{register}_CLK") for register in registers} - {"NONE"})
        return None

    def global_crossings(self):
        """Inputs that another clock or a pin reaches through a DCCA carrying a signal, by DCCA and clock,
        and the loads of such a DCCA whose sampling clock the check cannot tell, by DCCA."""
        found, unknown = {}, {}
        for name in sorted(self.cells):
            if not self.carries_signal(name):
                continue
            sources = self.launches(name)
            pending = [bit for bit in self.cells[name]["connections"].get("CLKO", []) if not isinstance(bit, str)]
            seen = set(pending)
            while pending:
                bit = pending.pop()
                for sink, port in self.sinks.get(bit, []):
                    sink_cell = self.cells[sink]
                    how = self.sampling(sink, port)
                    if how is None:
                        unknown.setdefault(name, []).append(f"{sink}.{port} ({sink_cell.get('type')})")
                    elif how == "through":
                        for output, bits in sink_cell["connections"].items():
                            if sink_cell.get("port_directions", {}).get(output) == "output":
                                fresh = [item for item in bits if not isinstance(item, str) and item not in seen]
                                seen.update(fresh)
                                pending += fresh
                    elif how != "pin":
                        for clock_port in how:
                            own = self.clock(sink_cell, clock_port)
                            if own is None:
                                unknown.setdefault(name, []).append(
                                    f"{sink}.{port} ({sink_cell.get('type')}, {clock_port} unconnected)")
                                continue
                            aliases = self.clock_aliases.get(own, {own})
                            foreign = sorted(source for source in sources
                                             if not self.clock_aliases.get(source, {source}) & aliases)
                            if foreign:
                                found.setdefault((name, own, ", ".join(foreign)), []).append(f"{sink}.{port}")
        return found, unknown

    def control_arcs(self):
        """Arcs into the asynchronous controls of clock cells, with no delay."""
        for name, cell in sorted(self.cells.items()):
            if cell.get("type") not in self.CONTROLS or self.carries_signal(name):
                continue
            output, ports = self.CONTROLS[cell["type"]]
            destination = self.clock(cell, output)
            for port in ports:
                for bit in cell.get("connections", {}).get(port, []):
                    if isinstance(bit, str) or bit not in self.drivers:
                        continue
                    driver = self.drivers[bit][0]
                    for source in sorted(self.launches(driver)):
                        yield dict(net=self.names.get(bit, ""), driver=driver, source=source,
                                   destination=destination, cell=name, port=port, low=None, high=None,
                                   untimed="an asynchronous clock control")


def check(rows, report, periods, launch, add, say, netlist=None):
    cell_types = netlist.types if netlist is not None else None
    arcs = [arc for arc in crossing_arcs(report, netlist, add)
            if arc["source"] == "pin" or arc["source"] != arc["destination"]]
    covered = set()

    # The net at the capturing cell may be logic after the launching
    # register, so source_net also matches that register's output net.
    launched = {}

    def from_source(pattern, arc):
        if glob(pattern, arc["net"]):
            return True
        if netlist is None or not netlist.connected or arc["source"] == "pin":
            return False
        key = (arc["driver"], arc["source"])
        if key not in launched:
            try:
                launched[key] = netlist.register_names(arc["driver"], arc["source"])
            except LookupError:
                launched[key] = []
        return any(glob(pattern, name) for name in launched[key])

    for row in rows:
        where = row["where"]
        matched = [index for index, arc in enumerate(arcs)
                   if arc["source"] == row["source_clock"] and arc["destination"] == row["dest_clock"]
                   and glob(row["dest_cell"], arc["cell"]) and from_source(row["source_net"], arc)]
        label = f"{row['source_clock']} -> {row['dest_clock']} {row['source_net']}"
        if not matched:
            add(where, f"crossing {label} to {row['dest_cell']} not found in the report")
            continue
        covered.update(matched)

        selected = [arcs[index] for index in matched]
        for reason in sorted({arc["untimed"] for arc in selected if arc["untimed"]}):
            untimed = [arc for arc in selected if arc["untimed"] == reason]
            add(where, f"{label}: {len(untimed)} arc(s) cross through {reason}, which the report does not time, "
                       f"so they have no bound (net {untimed[0]['net']} to {untimed[0]['cell']}.{untimed[0]['port']})")
        selected = [arc for arc in selected if not arc["untimed"]]
        if not selected:
            continue

        clocks = [row["dest_clock"]] if row["source_clock"] == "pin" else [row["source_clock"], row["dest_clock"]]
        missing = [clock for clock in clocks if clock not in periods]
        if missing:
            add(where, f"no period known for {', '.join(missing)}; constrain it or give --lpf")
            continue
        bound = min(periods[clock] for clock in clocks)
        if any(clock.startswith("eth") for clock in clocks):
            bound = min(bound, ETHERNET_BOUND_NS)
        if row["bound_ns"] is not None:
            bound = row["bound_ns"]

        # Handshake data is sampled only after its qualifier has crossed, and a
        # reset bridge's input only asserts asynchronously, so logic may drive
        # either. A synchronizer or Gray input must come from a flop.
        if cell_types is not None and row["kind"] in ("gray", "sync"):
            for driver in sorted({netlist.source_cell(arc["driver"]) for arc in selected}):
                kind = cell_types.get(driver)
                if kind != "TRELLIS_FF":
                    add(where, f"{label}: crossing driven by {kind or 'an unknown'} cell {driver}, not a register")
        nets = sorted({arc["net"] for arc in selected})
        allowance = 0.0 if row["source_clock"] == "pin" else launch
        worst = max(selected, key=lambda arc: arc["high"])
        for arc in selected:
            if arc["high"] + allowance > bound:
                add(where, f"{label}: net {arc['net']} to {arc['cell']} takes "
                           f"{arc['high'] + allowance:.3f} ns, over the {bound:.3f} ns bound")
        skew = max(arc["high"] for arc in selected) - min(arc["low"] for arc in selected)
        if row["kind"] == "gray":
            if len(nets) < 2:
                add(where, f"{label}: Gray crossing matches only {len(nets)} net")
            elif skew > bound:
                add(where, f"{label}: bit-to-bit skew {skew:.3f} ns over the {bound:.3f} ns bound")
        say(f"{row['kind']:9} {label}: {len(nets)} net(s), worst {worst['high'] + allowance:.3f} ns"
            f" ({worst['net']}), skew {skew:.3f} ns, bound {bound:.3f} ns")

    for index, arc in enumerate(arcs):
        if index not in covered and arc["source"] != "pin":
            add("report", f"unlisted crossing {arc['source']} -> {arc['destination']}: "
                          f"net {arc['net']} to {arc['cell']}.{arc['port']}")


def check_globals(netlist, add, say):
    """Fail every crossing that runs through a DCCA fed by a register or logic."""
    # nextpnr counts a global network as 0 ns, so such a crossing has no
    # delay to bound. The DCCA's own input net must feed the crossing.
    buffers = [name for name in sorted(netlist.cells) if netlist.carries_signal(name)]
    try:
        found, unknown = netlist.global_crossings()
    except LookupError as error:
        add("netlist", str(error))
        return

    def feeding(name):
        bits = [bit for bit in netlist.cells[name]["connections"].get("CLKI", []) if not isinstance(bit, str)]
        feed = netlist.source_cell(name)
        return f"{netlist.types.get(feed)} {feed}", netlist.names.get(bits[0], "?") if bits else "?"

    def shown(loads):
        more = f" and {len(loads) - 2} more" if len(loads) > 2 else ""
        return f"{', '.join(sorted(loads)[:2])}{more}"

    for (name, destination, sources), loads in sorted(found.items()):
        feed, before = feeding(name)
        add("netlist", f"crossing {sources} -> {destination} through DCCA {name}, fed by {feed}, into "
                       f"{len(loads)} input(s) ({shown(loads)}) has no bound, because nextpnr counts the global "
                       f"network as 0 ns; take net {before} instead")
    for name, loads in sorted(unknown.items()):
        feed, before = feeding(name)
        add("netlist", f"DCCA {name}, fed by {feed}, drives {len(loads)} input(s) whose sampling clock the check "
                       f"cannot tell ({shown(loads)}), so a crossing through them cannot be ruled out; take net "
                       f"{before} there instead")
    say(f"global    {len(buffers)} DCCA(s) carry a register or logic output, "
        + (f"{len(found)} crossing group(s) run through them" if found else "no crossing runs through them"))


def covers_flop(row, netlist, name):
    """Whether ROW's dest_cell and dest_clock take in flip-flop NAME, by its cell or output net."""
    pattern = row["dest_cell"]
    return (netlist.on_clock(name, row["dest_clock"])
            and (glob(pattern, name) or any(glob(pattern, net) for net in netlist.output_names(name))))


def names_flop(row, netlist, name, sources):
    """Whether ROW lists the crossing from SOURCES into flip-flop NAME."""
    if row["kind"] == "handshake" or not covers_flop(row, netlist, name):
        return False
    if not any(row["source_clock"] in netlist.clock_aliases.get(source, {source}) for source in sources):
        return False
    return row["source_net"] == "*" or any(glob(row["source_net"], net) for net in netlist.input_names(name))


def check_synchronizers(rows, netlist, add, say):
    """Fail a synchronizer whose first flop drives anything but the second flop."""
    # A first flop may still be resolving when it is sampled, so only the
    # second flop may read it. A pin row whose flops keep no async_reg is a
    # timed capture, and a reset bridge takes the crossing on its reset.
    for row in rows:
        if row["kind"] not in ("gray", "sync", "pin"):
            continue
        where = row["where"]
        label = f"{row['source_clock']} -> {row['dest_clock']} {row['dest_cell']}"
        if row["kind"] == "pin":
            flops = [name for name, kind in netlist.types.items()
                     if kind == "TRELLIS_FF" and covers_flop(row, netlist, name)]
            if not any(netlist.keeps_async(name) for name in flops):
                say(f"pin       {label}: {len(flops)} flip-flop(s), none keeps async_reg, "
                    "so a capture and not a synchronizer")
                continue
        try:
            firsts = list(netlist.first_flops(row["dest_cell"], row["source_clock"], row["dest_clock"]))
        except LookupError as error:
            add(where, f"{label}: {error}")
            continue
        if not firsts:
            add(where, f"{label}: no flip-flop of the netlist on {row['dest_clock']} matches and takes data "
                       f"from {row['source_clock']}, so the synchronizer cannot be checked")
            continue
        bad = 0
        for name in firsts:
            clock = netlist.cells[name]["connections"].get("CLK")
            loads = netlist.fanout(name)
            if (len(loads) == 1 and loads[0][0] is not None
                    and netlist.types.get(loads[0][0]) == "TRELLIS_FF" and loads[0][1] in Netlist.DATA_PORTS
                    and netlist.cells[loads[0][0]]["connections"].get("CLK") == clock):
                continue
            bad += 1
            shown = ", ".join(f"port {port}" if cell is None else f"{cell}.{port} ({netlist.types.get(cell)})"
                              for cell, port in sorted(loads, key=str)[:3])
            more = f" and {len(loads) - 3} more" if len(loads) > 3 else ""
            add(where, f"{label}: first flop {name} drives {len(loads)} load(s), not only the second flop: "
                       f"{shown or 'none'}{more}")
        say(f"{row['kind']:9} {label}: {len(firsts)} first flop(s), "
            + ("each driving only its second flop" if not bad else f"{bad} driving other logic"))


def check_unlisted(rows, netlist, add, say):
    """Fail a synchronizer chain that keeps async_reg and takes a crossing that no row names."""
    # Every gray and sync row names async_reg flops, so a netlist without
    # any has lost its attributes.
    if not netlist.async_bits:
        if any(row["kind"] in ("gray", "sync") for row in rows):
            add("netlist", "no net keeps async_reg, so synchronizers missing from the list cannot be found")
        else:
            say("async_reg no net keeps async_reg, and the list has no gray or sync row")
        return
    heads = [name for name, kind in sorted(netlist.types.items())
             if kind == "TRELLIS_FF" and netlist.keeps_async(name) and netlist.chain_head(name)]
    crossing = 0
    for name in heads:
        try:
            sources = netlist.foreign(name)
        except LookupError as error:
            add("netlist", str(error))
            continue
        # A reset bridge whose request comes from its own clock is no crossing.
        if not sources:
            continue
        crossing += 1
        if any(names_flop(row, netlist, name, sources) for row in rows):
            continue
        cell = netlist.cells[name]
        nets = sorted({net for bit in cell["connections"].get("Q", []) if not isinstance(bit, str)
                       for net in netlist.aliases.get(bit, []) if net in netlist.async_names})
        add("netlist", f"unlisted synchronizer {name} on {netlist.clock(cell, 'CLK')} (async_reg net "
                       f"{', '.join(nets[:2])}) takes data or reset from {', '.join(sorted(sources))}, "
                       "and no row names it")
    say(f"async_reg {crossing} synchronizer chain(s) take a crossing, {len(heads) - crossing} chain(s) "
        "on their own clock need no row")


LIST_FORMAT = """\
The crossing list is tab-separated, with '#' comment lines and this header:

  source_clock  source_net  dest_clock  dest_cell  kind  bound_ns

source_net is a pattern on the launching register's output net and
dest_cell one on the capturing cell. Patterns know '*' and '?' only, so
bit indices in brackets stay literal. kind is gray, sync, handshake, reset
(the asynchronous input of a reset bridge) or pin. source_clock is 'pin'
for a source with no clock, an input pin or a PLL's LOCK output, on every
pin row and on reset rows fed from such a source. bound_ns is '-' except on
handshake rows, which may give their handshake's settle time.

With a routed netlist, crossings that nextpnr does not time (a LUT RAM
written on one clock and read on another, the asynchronous controls of
clock cells, a PLL's LOCK output) appear too, and a row that lists them
fails for want of a delay. source_net then also matches the output nets of
the launching registers behind logic. A multiplier whose registers sit on
CLK1 to CLK3 takes its clocks from the netlist, and fails because nextpnr
times it on CLK0.

A DCCA fed by a register or logic, such as a reset bridge's output on a
global network, is no clock. Its loads take the clocks that launch its
input, and source_net also matches the net into it. A DCCA fed by a pin,
a PLL or a clock divider keeps naming its clock. nextpnr counts the global
network behind such a DCCA as 0 ns, so with any netlist an input that
another clock or a pin reaches through it fails, judged by the clock of
the cell that samples it: a flip-flop's data, enable or reset, a LUT RAM's
write port, a block RAM port, a multiplier register's input, enable or
reset, an I/O register's input and a clock cell's control. Such a crossing
must take the net into the DCCA instead. A load of the DCCA whose sampling
clock the check cannot tell fails too.

With any netlist, the first flop of each gray and sync row, and of each
pin row whose flops keep async_reg (a flip-flop that dest_cell names by its
cell or output net, clocked by dest_clock, with data launched by
source_clock), must drive the data input of one flip-flop on the same clock
and nothing else. The first flop of every async_reg chain that takes data,
enable or reset from another clock or a pin must be named by a row from one
of those sources whose source_net, unless '*', names a net at its inputs.
A netlist that keeps no async_reg fails. --structure runs these rules alone
on a synthesized netlist.
"""


def draft(report, netlist=None, add=None):
    """Group the report's crossing arcs into list rows whose kind still has to be chosen."""
    def generalize(name):
        name = re.sub(r"\[\d+\]", "[*]", name)
        return re.sub(r"(_TRELLIS_FF_Q|_LUT4_Z|\$tr_io\$IOL)\S*$", r"\1*", name)

    rows = {}
    for arc in crossing_arcs(report, netlist, add):
        if arc["source"] == arc["destination"]:
            continue
        key = (arc["source"], generalize(arc["net"]), arc["destination"], generalize(arc["cell"]))
        rows[key] = rows.get(key, 0) + 1
    print("\t".join(COLUMNS))
    for (source, net, destination, cell), count in sorted(rows.items()):
        print(f"# {count} arc(s)")
        print("\t".join([source, net, destination, cell, "REVIEW", "-"]))
    return 0


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__, epilog=LIST_FORMAT,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("report", help="nextpnr --report JSON written with --detailed-timing-report; "
                                       "with --structure, the crossing list instead")
    parser.add_argument("crossings", nargs="?", help="crossing list (TSV)")
    parser.add_argument("--lpf", help="LPF whose FREQUENCY lines give periods missing from the report")
    parser.add_argument("--netlist", help="routed JSON netlist (nextpnr --write); crossing drivers must be registers, "
                                          "the first flop of every synchronizer row must drive its second flop "
                                          "alone, every async_reg synchronizer must be listed, and nets launched "
                                          "from several clocks are traced through it")
    parser.add_argument("--structure", action="store_true",
                        help="check only the synchronizers, their first flops and that each is listed, in the "
                             "synthesized or routed netlist given by --netlist, with no timing report")
    parser.add_argument("--draft", action="store_true",
                        help="print the report's crossings as list rows of kind REVIEW, which the check refuses "
                             "until each is classified")
    parser.add_argument("--launch", type=float,
                        help="clock-to-output added to every register-launched delay, ns "
                             "(default: the largest flip-flop clk-to-q in the report's critical paths)")
    args = parser.parse_args(argv)

    if args.draft:
        def stop(where, message):
            sys.exit(f"cdc_check: {where}: {message}")
        report = read_report(args.report, stop)
        netlist = read_netlist(args.netlist, stop) if args.netlist else None
        return draft(report, netlist, stop)
    if args.structure:
        if args.crossings is not None:
            parser.error("--structure takes the crossing list and no report")
        if args.netlist is None:
            parser.error("--structure needs --netlist")
        args.report, args.crossings = None, args.report
    if args.crossings is None:
        parser.error("a crossing list is required unless --draft is given")

    faults = []
    notes = []

    def add(where, message):
        faults.append(f"{where}: {message}")

    rows = read_crossings(args.crossings, add)
    netlist = read_netlist(args.netlist, add) if args.netlist else None
    if netlist is not None and not netlist.connected:
        add(args.netlist, "netlist has no connections, so LUT RAM reads, clock controls and synchronizer "
                          "first flops cannot be traced")
        netlist = None
    if args.structure:
        notes.append("no timing report, delays and skews not checked")
        if netlist is not None and rows is not None:
            check_synchronizers(rows, netlist, add, notes.append)
            check_unlisted(rows, netlist, add, notes.append)
            check_globals(netlist, add, notes.append)
    else:
        report = read_report(args.report, add)
        if report is not None and rows is not None and (args.netlist is None or netlist is not None):
            periods = clock_periods(report, args.lpf)
            launch = args.launch if args.launch is not None else launch_delay(report)
            if launch is None:
                add(args.report, "no clk-to-q delay in the report's critical paths; give --launch")
            else:
                if netlist is None:
                    notes.append("no routed netlist given, crossing drivers, synchronizer first flops and "
                                 "crossings through global networks not checked")
                check(rows, report, periods, launch, add, notes.append, netlist)
                if netlist is not None:
                    check_synchronizers(rows, netlist, add, notes.append)
                    check_unlisted(rows, netlist, add, notes.append)
                    check_globals(netlist, add, notes.append)

    for line in notes:
        print(f"cdc_check: {line}")
    for line in faults:
        print(f"cdc_check: {line}")
    if faults:
        print(f"cdc_check: FAIL, {len(faults)} fault(s)")
        return 1
    print(f"cdc_check: PASS, {len(rows)} crossing(s)")
    return 0


if __name__ == "__main__":
    # Tracing a long carry chain back to its flops recurses once per cell.
    sys.setrecursionlimit(100000)
    sys.exit(main())
