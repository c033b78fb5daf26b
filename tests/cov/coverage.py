import os
import re
import shutil
import subprocess
import threading
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

THRESHOLD = 90.0
WORST_SHOWN = 12
SLOWDOWN = 2          # coverage counters slow a run, so each test gets twice its time-out

# The unit mains never call final(), so the coverage build writes the
# counters from the model's destructor, the last point at which they exist.
# One process may build several models in turn, so each write gets its own
# file.
DESTRUCTOR = re.compile(r"^(V\w+)::~\1\(\) \{$", re.M)
HOOK = ('    {\n'
        '        static int coverage_writes = 0;\n'
        '        if (const char* file = std::getenv("COVERAGE_FILE"))\n'
        '            vlSymsp->_vm_contextp__->coveragep()->write(std::string(file) + "." + '
        'std::to_string(coverage_writes++) + ".dat");\n'
        '    }\n')


# SELECTION
def selected_tests(runner, pattern):
    """The CI's unit and top-level tests that run a Verilator build, without the negative cases."""
    tests = []
    for test in runner.TESTS:
        spec = runner.BUILDS[test.build]
        if test.suite in ("unit", "top") and spec.kind in ("sv", "cc") and not test.expect_fail \
                and pattern in test.name:
            tests.append(test)
    return tests


def rtl_files(root):
    return sorted(p for p in (root / "rtl").glob("*/*.sv"))


# BUILD
def build(runner, builder, key, folder):
    """Verilate one build with line coverage, place the write hook, compile. Returns (command, why)."""
    spec = runner.BUILDS[key]
    root = runner.ROOT
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    log = folder / "build.log"
    absent = runner.missing_files(spec.sources + spec.cpp)
    if absent:
        return None, "missing " + ", ".join(absent)
    sources = [str(root / p) for p in runner.ordered_sources(spec)]
    obj = folder / "obj"

    # Coverage keeps the module hierarchy apart unless told to flatten, and
    # the top-level scenarios read internal signals by their flattened names.
    cmd = ["verilator", "--Mdir", obj, "--top-module", spec.top, "-O3", "--x-assign", "fast",
           "--x-initial", "unique", "--coverage-line", "--flatten", "--timing"] + runner.VERILATOR_FLAGS \
        + runner.library_args() + [f"-I{root / 'tests/common'}"] + [f"-D{d}" for d in spec.defines] \
        + [f"-G{p}" for p in spec.params] + [str(root / "tests/cov/coverage.vlt")]
    if spec.kind == "sv":
        cmd += ["--main", "--exe"] + sources
    else:
        cmd += ["--cc", "--exe", "-CFLAGS", f"-std=c++17 -O2 -I{root / 'tests/common'} -I{root / 'model/cpp'}"]
        if spec.model:
            libs, why = builder.get_model()
            if libs is None:
                return None, why
            cmd += ["-LDFLAGS", " ".join(str(lib) for lib in libs)]
        cmd += sources + [str(root / p) for p in spec.cpp]
    cmd += ["-o", "sim"]
    taken = builder.cores.take(spec.cores)
    try:
        rc, late = runner.run_command(cmd, log, spec.timeout)
        if late:
            return None, f"verilation timed out after {spec.timeout} s"
        if rc != 0:
            return None, f"verilation failed (see {log})"
        model = obj / f"V{spec.top}.cpp"
        text = model.read_text() if model.exists() else ""
        if len(DESTRUCTOR.findall(text)) != 1:
            return None, f"no model destructor in {model} to hold the coverage write"
        text = DESTRUCTOR.sub(lambda m: m.group(0) + "\n" + HOOK, text, count=1)
        model.write_text('#include <cstdlib>\n#include <string>\n#include "verilated_cov.h"\n' + text)
        rc, late = runner.run_command(["make", "-C", obj, "-f", f"V{spec.top}.mk", f"-j{taken}", "sim"],
                                      log, spec.timeout)
    finally:
        builder.cores.give(taken)
    exe = obj / "sim"
    if late:
        return None, f"build timed out after {spec.timeout} s"
    if rc != 0 or not exe.exists():
        return None, f"build failed (see {log})"
    return [exe], None


class CoverageBuilder:
    def __init__(self, runner, builder, folder):
        self.runner = runner
        self.builder = builder
        self.folder = folder
        self.results = {}
        self.events = {}
        self.lock = threading.Lock()

    def get(self, key):
        with self.lock:
            if key in self.results:
                return self.results[key]
            event = self.events.get(key)
            owner = event is None
            if owner:
                event = self.events[key] = threading.Event()
        if not owner:
            event.wait()
            return self.results[key]
        try:
            result = build(self.runner, self.builder, key, self.folder / "builds" / key)
        except Exception as error:
            result = (None, f"build crashed: {error}")
        with self.lock:
            self.results[key] = result
        event.set()
        return result


# RUN
def run_test(runner, builds, test, folder):
    start = time.time()
    cmd, why = builds.get(test.build)
    if cmd is None:
        return False, why, time.time() - start
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    log = folder / "run.log"
    data = folder / "coverage"
    environment = dict(os.environ, COVERAGE_FILE=str(data))
    timeout = test.timeout * SLOWDOWN
    taken = builds.builder.cores.take(1)
    try:
        with open(log, "ab") as out:
            proc = subprocess.Popen([str(c) for c in cmd + test.args + [f"+verilator+coverage+file+{data}.main.dat"]],
                                    cwd=runner.ROOT, stdout=out, stderr=subprocess.STDOUT, env=environment,
                                    start_new_session=True)
            try:
                rc, late = proc.wait(timeout=timeout), False
            except subprocess.TimeoutExpired:
                os.killpg(proc.pid, 9)
                proc.wait()
                rc, late = -1, True
    finally:
        builds.builder.cores.give(taken)
    seconds = time.time() - start
    if late:
        return False, f"timed out after {timeout} s", seconds
    files = sorted(folder.glob("coverage*.dat"))
    if not files:
        return False, f"exit status {rc}, no coverage data written", seconds
    text = log.read_text(errors="replace")
    ok, detail = runner.verdict(test, rc, False, text)
    return True, f"{len(files)} data file(s), test {'passed' if ok else 'failed'}: {detail}", seconds


# MERGE AND REPORT
def merge(files, folder, log):
    merged = folder / "merged.dat"
    info = folder / "merged.info"
    for path in (merged, info):
        if path.exists():
            path.unlink()
    with open(log, "w") as out:
        status = subprocess.run(["verilator_coverage", "--write", str(merged)] + [str(f) for f in files],
                                stdout=out, stderr=subprocess.STDOUT).returncode
        if status == 0:
            status = subprocess.run(["verilator_coverage", "--write-info", str(info), str(merged)],
                                    stdout=out, stderr=subprocess.STDOUT).returncode
    if status != 0 or not info.exists():
        return None, f"verilator_coverage failed (see {log})"
    return info, None


def read_info(info):
    """Line counts by source file from an lcov trace: {file: {line: count}}."""
    lines, current = {}, None
    for number, raw in enumerate(info.read_text().splitlines(), 1):
        if raw.startswith("SF:"):
            current = lines.setdefault(os.path.realpath(raw[3:]), {})
        elif raw.startswith("DA:"):
            if current is None:
                raise ValueError(f"{info}:{number}: DA before SF")
            line, count = raw[3:].split(",")[:2]
            current[int(line)] = max(current.get(int(line), 0), int(count))
        elif raw.startswith(("TN:", "BRDA:", "BRF:", "BRH:", "LF:", "LH:", "FN", "end_of_record")) or not raw:
            continue
        else:
            raise ValueError(f"{info}:{number}: unparsed line '{raw[:60]}'")
    return lines


def ranges(numbers):
    spans, start, last = [], None, None
    for n in sorted(numbers):
        if start is None:
            start = last = n
        elif n == last + 1:
            last = n
        else:
            spans.append(f"{start}" if start == last else f"{start}-{last}")
            start = last = n
    if start is not None:
        spans.append(f"{start}" if start == last else f"{start}-{last}")
    return ",".join(spans)


def files_read(folder):
    """Source files that Verilator read for the builds under folder."""
    read = set()
    for listing in folder.glob("builds/*/obj/*__verFiles.dat"):
        for line in listing.read_text(errors="replace").splitlines():
            if line.startswith("S "):
                read.add(os.path.realpath(line.rsplit('"', 2)[-2]))
    return read


def report(root, info, read, threshold, out):
    try:
        counts = read_info(info)
    except ValueError as error:
        return False, [str(error)]
    rows, faults = [], []
    for path in rtl_files(root):
        data = counts.get(os.path.realpath(path))
        name = str(path.relative_to(root))
        if not data:
            # Structural modules and packages have no statement to count.
            if os.path.realpath(path) not in read and re.search(r"^\s*module\b", path.read_text(), re.M):
                faults.append(f"{name} holds a module but no covered build read it")
            rows.append((name, 0, 0, "no statements" if os.path.realpath(path) in read else "not read"))
            continue
        hit = sum(1 for c in data.values() if c > 0)
        rows.append((name, hit, len(data), ranges(l for l, c in data.items() if c == 0)))
    total_hit = sum(r[1] for r in rows)
    total = sum(r[2] for r in rows)
    with open(out, "w") as table:
        table.write("| File | Lines hit | Lines | Coverage | Lines not hit |\n|---|---|---|---|---|\n")
        for name, hit, lines, missed in sorted(rows):
            share = f"{100.0 * hit / lines:.1f} %" if lines else "-"
            table.write(f"| `{name}` | {hit} | {lines} | {share} | {missed} |\n")
        table.write(f"| total | {total_hit} | {total} | {100.0 * total_hit / max(total, 1):.1f} % | |\n")
    worst = sorted((r for r in rows if r[2]), key=lambda r: r[1] / r[2])[:WORST_SHOWN]
    print("coverage: worst files")
    for name, hit, lines, missed in worst:
        print(f"coverage: {100.0 * hit / lines:6.1f} %  {hit:6d} of {lines:6d}  {name}")
    if total == 0:
        faults.append("no line of the RTL has coverage data")
        return False, faults
    share = 100.0 * total_hit / total
    print(f"coverage: RTL lines {total_hit} of {total}, {share:.2f} %, threshold {threshold:.1f} %, "
          f"{len(rows)} files (table in {out})")
    if share < threshold:
        faults.append(f"line coverage {share:.2f} % is below {threshold:.1f} %")
    return not faults, faults


def main(runner, args):
    started = time.time()
    folder = runner.BUILD / "coverage"
    folder.mkdir(parents=True, exist_ok=True)
    tests = selected_tests(runner, args.pattern)
    if not tests:
        print("coverage: no test matches")
        print("0 passed, 1 failed")
        return 1
    failures = []

    if not args.reuse:
        builder = runner.Builder(runner.Cores(args.jobs))
        builds = CoverageBuilder(runner, builder, folder)

        def work(test):
            try:
                ok, detail, seconds = run_test(runner, builds, test, folder / "runs" / test.name)
            except Exception as error:
                ok, detail, seconds = False, f"runner error: {error}", 0.0
            print(f"{'RUN ' if ok else 'FAIL'} {test.name:24} {seconds:7.1f} s  {detail}", flush=True)
            if not ok:
                failures.append(f"{test.name}: {detail}")

        with ThreadPoolExecutor(max_workers=len(tests)) as pool:
            list(pool.map(work, tests))

    files = []
    for test in tests:
        found = sorted((folder / "runs" / test.name).glob("coverage*.dat"))
        if not found and not any(f.startswith(test.name + ":") for f in failures):
            failures.append(f"{test.name}: no coverage data in {folder / 'runs' / test.name}")
        files += found
    if files and not failures:
        info, why = merge(files, folder, folder / "merge.log")
        if info is None:
            failures.append(why)
        else:
            read = files_read(folder)
            if not read:
                failures.append(f"no Verilator file list under {folder / 'builds'}")
            ok, faults = report(runner.ROOT, info, read, args.threshold, folder / "coverage.md")
            failures += faults
    for failure in failures:
        print(f"FAIL coverage: {failure}")
    print(f"coverage: {len(tests)} runs, {len(files)} data files, {time.time() - started:.0f} s")
    print(f"{0 if failures else 1} passed, {1 if failures else 0} failed")
    return 1 if failures else 0
