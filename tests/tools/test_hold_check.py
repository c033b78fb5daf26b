#!/usr/bin/env python3
import os
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CASES = os.path.join(ROOT, "tests", "cases")
TOOL = os.path.join(ROOT, "tools", "hold_check.py")
DEVICE = ["--85k", "--package", "CABGA554", "--speed", "8"]


def route(work, *flags):
    netlist = os.path.join(work, "hold_skew.json")
    if not os.path.isfile(netlist):
        subprocess.run(["yosys", "-q", "-p", f"read_verilog {CASES}/hold_skew.v; "
                        f"synth_ecp5 -top hold_skew -json {netlist}"], check=True, cwd=ROOT)
    folder = os.path.join(work, "_".join(flag.strip("-") for flag in flags))
    os.makedirs(folder)
    result = subprocess.run(["nextpnr-ecp5", *DEVICE, "--json", netlist, "--lpf", f"{CASES}/hold_skew.lpf",
                             "--log", os.path.join(folder, "nextpnr.log"), *flags],
                            capture_output=True, text=True)
    return folder, result.returncode


def hold_check(folder):
    result = subprocess.run([sys.executable, TOOL, folder], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


class HoldCheck(unittest.TestCase):

    # Seed 2 with global promotion off routes the shift register's clock
    # through fabric, and three flop pairs miss hold by 0.14 ns.
    def test_skewed_clock_fails(self):
        with tempfile.TemporaryDirectory() as work:
            folder, status = route(work, "--no-promote-globals", "--seed", "2")
            code, output = hold_check(folder)
        self.assertNotEqual(status, 0)
        self.assertEqual(code, 1, output)
        self.assertIn("Hold/min time violation for clock", output)

    def test_global_clock_passes(self):
        with tempfile.TemporaryDirectory() as work:
            folder, status = route(work, "--seed", "2")
            code, output = hold_check(folder)
        self.assertEqual(status, 0)
        self.assertEqual(code, 0, output)
        self.assertIn("PASS", output)

    def test_unfinished_log_fails(self):
        with tempfile.TemporaryDirectory() as work:
            folder, _ = route(work, "--seed", "2")
            log = os.path.join(folder, "nextpnr.log")
            lines = open(log).read().splitlines()
            cut = next(i for i, line in enumerate(lines) if "Routing complete" in line)
            open(log, "w").write("\n".join(lines[:cut]) + "\n")
            code, output = hold_check(folder)
        self.assertEqual(code, 1, output)
        self.assertIn("no finished routing", output)

    def test_missing_log_fails(self):
        with tempfile.TemporaryDirectory() as work:
            code, output = hold_check(work)
        self.assertEqual(code, 1, output)


if __name__ == "__main__":
    unittest.main()
