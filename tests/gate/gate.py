import os
import re
import shutil
import subprocess
import time
from concurrent.futures import ThreadPoolExecutor

SYNTH_TIMEOUT = 2400
NETLIST_BUILD_TIMEOUT = 5400
RTL_BUILD_TIMEOUT = 1800
RUN_TIMEOUT = 3600

HARNESS = ["tests/gate/gate_main.cpp", "tests/common/adc.cpp", "tests/common/host_model.cpp",
           "tests/common/eth.cpp", "tests/common/rgmii.cpp"]

# Lines that must agree between the RTL run and the netlist run
COMPARED = re.compile(r"^(frame|read|status packet|gate:|PASS|FAIL) ")


def say(text):
    print(f"gate: {text}", flush=True)


# NETLIST
def synthesize(runner, folder):
    """The committed synthesis (make synth) and its netlist written as Verilog."""
    root = runner.ROOT
    log = folder / "synth.log"
    rc, late = runner.run_command(["make", "--no-print-directory", "synth"], log, SYNTH_TIMEOUT)
    if late:
        return None, f"make synth timed out after {SYNTH_TIMEOUT} s"
    json_netlist = root / "build" / "synth" / "osier.json"
    if rc != 0 or not json_netlist.exists():
        return None, f"make synth failed (see {log})"
    netlist = folder / "osier_netlist.v"
    rc, late = runner.run_command(["yosys", "-q", "-l", folder / "netlist.log", "-p",
                                   f"read_json {json_netlist.resolve()}; stat; write_verilog -noattr {netlist}"],
                                  log, 600)
    if rc != 0 or late or not netlist.exists():
        return None, f"netlist not written (see {log})"
    cells = re.search(r"^\s+(\d+) cells$", (folder / "netlist.log").read_text(), re.M)
    say(f"netlist of {json_netlist.resolve().parent.name}: {cells.group(1) if cells else 'unknown'} cells, "
        f"{netlist.stat().st_size / 1e6:.0f} MB of Verilog")
    return netlist, None


# BUILDS
def build(runner, name, folder, sources, cores, timeout, library):
    root = runner.ROOT
    obj = folder / name
    if obj.exists():
        shutil.rmtree(obj)
    log = folder / f"{name}_build.log"
    if log.exists():
        log.unlink()
    # Every flop starts at zero, as the device's GSR leaves a flop without a
    # set value, so the two runs start from the same state. Verilator would
    # join the netlist's C++ into one file per job, some 450 MB on one
    # compiler, so the files are kept apart.
    cmd = ["verilator", "--build", "--Mdir", obj, "--top-module", "tb_gate", "-O3", "--x-assign", "0",
           "--x-initial", "0", "--cc", "--exe", "--timing", "-j", str(cores), "--output-split", "20000",
           "--output-groups", "0",
           "-MAKEFLAGS", "OPT_FAST=-O1", "-MAKEFLAGS", "OPT_SLOW=-O0",
           "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "--timescale", "1ns/1ps",
           "+libext+.sv+.v"] + library + [f"-I{root / 'tests/common'}",
           "-CFLAGS", f"-std=c++17 -O1 -I{root / 'tests/common'}"] \
        + [str(s) for s in sources] + [str(root / p) for p in HARNESS] + ["-o", "sim"]
    start = time.time()
    rc, late = runner.run_command(cmd, log, timeout)
    seconds = time.time() - start
    exe = obj / "sim"
    if late:
        return None, f"{name} build timed out after {timeout} s"
    if rc != 0 or not exe.exists():
        return None, f"{name} build failed after {seconds:.0f} s (see {log})"
    say(f"{name} build {seconds:.0f} s")
    return exe, None


def rtl_build(runner, folder, cores):
    root = runner.ROOT
    sources = [root / p for p in runner.packages()] + [root / "rtl/top/osier_top.sv", root / "tests/gate/tb_gate.sv"]
    return build(runner, "rtl", folder, sources, cores, RTL_BUILD_TIMEOUT, runner.library_args())


def netlist_build(runner, folder, netlist, cores):
    """The netlist over the ECP5 cell models that yosys ships, and the project's models of the I/O and clock cells."""
    share = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True).stdout.strip()
    models = [f"{share}/ecp5/common_sim.vh", f"{share}/ecp5/ccu2c_sim.vh", f"{share}/simcells.v"]
    missing = [m for m in models if not os.path.exists(m)]
    if missing:
        return None, "yosys cell models missing: " + ", ".join(missing)
    # cells_sim.v holds DP16KD as a blackbox, so its two includes are read
    # alone and the block RAM comes from sim/ecp5.
    library = ["-y", str(runner.ROOT / "sim/ecp5"), f"-I{share}/ecp5"]
    return build(runner, "netlist", folder, models + [netlist, runner.ROOT / "tests/gate/tb_gate.sv"], cores,
                 NETLIST_BUILD_TIMEOUT, library)


# RUN AND COMPARE
def run(runner, name, exe, folder):
    log = folder / f"{name}.log"
    if log.exists():
        log.unlink()
    start = time.time()
    rc, late = runner.run_command([exe], log, RUN_TIMEOUT)
    seconds = time.time() - start
    text = log.read_text(errors="replace")
    lines = [line for line in text.splitlines() if COMPARED.match(line)]
    simulated = re.search(r"^gate: .* ([\d.]+) us simulated", text, re.M)
    say(f"{name} run {seconds:.0f} s for {simulated.group(1) if simulated else 'an unknown time'} us")
    if late:
        return None, f"{name} run timed out after {RUN_TIMEOUT} s"
    if rc != 0 or not any(line.startswith("PASS ") for line in lines):
        first = next((line for line in lines if line.startswith("FAIL")), f"exit status {rc}, no PASS line")
        return None, f"{name} run: {first[:200]} (see {log})"
    return lines, None


def side_by_side(cores, first, second):
    if cores < 2:
        return first(), second()
    with ThreadPoolExecutor(max_workers=1) as pool:
        later = pool.submit(second)
        return first(), later.result()


def compare(rtl_lines, gate_lines):
    for index in range(max(len(rtl_lines), len(gate_lines))):
        expected = rtl_lines[index] if index < len(rtl_lines) else "(nothing)"
        seen = gate_lines[index] if index < len(gate_lines) else "(nothing)"
        if expected != seen:
            return [f"netlist differs from the RTL at line {index + 1}: RTL '{expected[:120]}', "
                    f"netlist '{seen[:120]}'"]
    frames = sum(1 for line in gate_lines if line.startswith("frame "))
    say(f"netlist equal to the RTL: {frames} frames, {len(gate_lines)} lines compared")
    return []


def main(runner, args):
    started = time.time()
    folder = runner.BUILD / "gate"
    folder.mkdir(parents=True, exist_ok=True)
    failures = []
    cores = max(1, min(args.jobs, 15))

    # The RTL build runs while synthesis does, given two cores.
    (netlist, why), (rtl_exe, rtl_why) = side_by_side(cores, lambda: synthesize(runner, folder),
                                                      lambda: rtl_build(runner, folder, 1))
    if netlist is None:
        failures.append(why)
    if rtl_exe is None:
        failures.append(rtl_why)

    if not failures:
        rtl_lines, rtl_why = run(runner, "rtl", rtl_exe, folder)
        gate_exe, why = netlist_build(runner, folder, netlist, cores)
        if rtl_lines is None:
            failures.append(rtl_why)
        if gate_exe is None:
            failures.append(why)
        elif rtl_lines is not None:
            gate_lines, why = run(runner, "netlist", gate_exe, folder)
            if gate_lines is None:
                failures.append(why)
            else:
                failures += compare(rtl_lines, gate_lines)

    for failure in failures:
        print(f"FAIL gate: {failure}")
    say(f"{time.time() - started:.0f} s")
    print(f"{0 if failures else 1} passed, {1 if failures else 0} failed")
    return 1 if failures else 0
