#!/usr/bin/env python3
import json
import os
import shutil
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
TOOL = os.path.join(ROOT, "tools", "global_check.py")
DEVICE = ["--85k", "--package", "CABGA554", "--speed", "8"]
ROW = (r"rst_other_bridge to u_rst_other_global\.CLKI: other_clk, global \d+ \(rst_other\), "
       r"route (\S+) ns \+ clock-to-Q 0\.395 ns = (\S+) ns, bound 2\.000 ns, ")


def global_check(folder):
    result = subprocess.run([sys.executable, TOOL, folder], capture_output=True, text=True, cwd=ROOT)
    return result.returncode, result.stdout + result.stderr


class GlobalCheck(unittest.TestCase):

    # The reset design is routed as the placer leaves it, with the bridge's
    # flop next to its DCC, and with that flop held in the far corner.
    @classmethod
    def setUpClass(cls):
        cls.work = tempfile.TemporaryDirectory()
        datdir = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True,
                                check=True).stdout.strip()
        netlist = os.path.join(cls.work.name, "design.json")
        sources = [os.path.join(datdir, "ecp5", "cells_bb.v"), "rtl/common/sync_bit.sv", "rtl/common/reset_sync.sv",
                   "tests/cases/cdc_global_reset.sv"]
        subprocess.run(["yosys", "-q", "-p", f"read_slang {' '.join(sources)} --top cdc_global_reset; "
                                             f"synth_ecp5 -nowidelut -top cdc_global_reset -json {netlist}"],
                       cwd=ROOT, check=True, capture_output=True)
        cls.status = {}
        for name, script in (("near", None), ("far", "tests/cases/global_far_bridge.py")):
            folder = os.path.join(cls.work.name, name)
            os.makedirs(folder)
            result = subprocess.run(["nextpnr-ecp5", *DEVICE, "--seed", "1", "--json", netlist,
                                     "--lpf", "tests/cases/cdc_global_reset.lpf",
                                     *(["--pre-place", script] if script else []),
                                     "--detailed-timing-report", "--report", os.path.join(folder, "report.json"),
                                     "--write", os.path.join(folder, "routed.json"),
                                     "--log", os.path.join(folder, "nextpnr.log"), "-q"],
                                    cwd=ROOT, capture_output=True)
            cls.status[name] = result.returncode

    @classmethod
    def tearDownClass(cls):
        cls.work.cleanup()

    def copy(self, scratch):
        folder = os.path.join(scratch, "image")
        shutil.copytree(os.path.join(self.work.name, "near"), folder)
        return folder

    def edit_json(self, path, change):
        with open(path) as handle:
            data = json.load(handle)
        change(data)
        with open(path, "w") as handle:
            json.dump(data, handle)

    def test_near_bridge_passes(self):
        self.assertEqual(self.status["near"], 0)
        code, output = global_check(os.path.join(self.work.name, "near"))
        self.assertEqual(code, 0, output)
        self.assertRegex(output, ROW + "pass")
        self.assertIn("2 DCCA(s) buffer a clock, 1 take CLKI from a flip-flop", output)
        self.assertRegex(output, r"rst_other: \S+ ns of the 13\.020 ns other_clk period left to the global network "
                                 r"after 2\.000 ns and the 0\.287 ns LSR setup")
        self.assertIn("PASS, 1 global network(s)", output)

    # nextpnr meets other_clk here, because it counts the global network as 0 ns.
    def test_far_bridge_fails(self):
        self.assertEqual(self.status["far"], 0)
        code, output = global_check(os.path.join(self.work.name, "far"))
        self.assertEqual(code, 1, output)
        self.assertRegex(output, ROW + "FAIL")
        self.assertRegex(output, r"ns from rst_other_bridge_TRELLIS_FF_Q to the DCCA, over the 2\.000 ns bound")
        self.assertIn("FAIL, 1 fault(s)", output)

    def test_image_without_reset_dcca(self):
        with tempfile.TemporaryDirectory() as scratch:
            folder = self.copy(scratch)

            def drop(design):
                for body in design["modules"].values():
                    body["cells"].pop("u_rst_other_global")
            self.edit_json(os.path.join(folder, "routed.json"), drop)
            code, output = global_check(folder)
        self.assertEqual(code, 1, output)
        self.assertIn("no DCCA takes CLKI from a flip-flop", output)

    def test_dcca_fed_by_logic(self):
        with tempfile.TemporaryDirectory() as scratch:
            folder = self.copy(scratch)

            def to_logic(design):
                for body in design["modules"].values():
                    body["cells"]["rst_other_bridge_TRELLIS_FF_Q"]["type"] = "TRELLIS_COMB"
            self.edit_json(os.path.join(folder, "routed.json"), to_logic)
            code, output = global_check(folder)
        self.assertEqual(code, 1, output)
        self.assertIn("DCCA u_rst_other_global takes CLKI from TRELLIS_COMB cell rst_other_bridge_TRELLIS_FF_Q", output)

    def test_report_without_net_timings(self):
        with tempfile.TemporaryDirectory() as scratch:
            folder = self.copy(scratch)
            self.edit_json(os.path.join(folder, "report.json"), lambda report: report.pop("detailed_net_timings"))
            code, output = global_check(folder)
        self.assertEqual(code, 1, output)
        self.assertIn("report has no detailed_net_timings", output)

    def test_report_without_global_loads(self):
        with tempfile.TemporaryDirectory() as scratch:
            folder = self.copy(scratch)

            def drop(report):
                report["detailed_net_timings"] = [entry for entry in report["detailed_net_timings"]
                                                  if entry["driver"] != "u_rst_other_global"]
            self.edit_json(os.path.join(folder, "report.json"), drop)
            code, output = global_check(folder)
        self.assertEqual(code, 1, output)
        self.assertIn("the report has no load of rst_other, the output of u_rst_other_global", output)

    def test_global_network_with_delays(self):
        with tempfile.TemporaryDirectory() as scratch:
            folder = self.copy(scratch)

            def skew(report):
                entry = next(entry for entry in report["detailed_net_timings"]
                             if entry["driver"] == "u_rst_other_global")
                entry["endpoints"][0]["delay"] = [low + 0.3 for low in entry["endpoints"][0]["delay"]]
            self.edit_json(os.path.join(folder, "report.json"), skew)
            code, output = global_check(folder)
        self.assertEqual(code, 1, output)
        self.assertIn("loads of rst_other differ by 0.300 ns", output)

    def test_log_lines(self):
        for name, old, new, message in (
                ("unparsed", "using global", "on global", "unparsed line"),
                ("missing", "routing clock net rst_other ", "skipping clock net rst_other ",
                 "the log does not route rst_other on a global network")):
            with self.subTest(log=name), tempfile.TemporaryDirectory() as scratch:
                folder = self.copy(scratch)
                path = os.path.join(folder, "nextpnr.log")
                with open(path) as handle:
                    text = handle.read()
                self.assertIn(old, text)
                with open(path, "w") as handle:
                    handle.write(text.replace(old, new))
                code, output = global_check(folder)
                self.assertEqual(code, 1, output)
                self.assertIn(message, output)

    def test_missing_files(self):
        for name in ("report.json", "routed.json", "nextpnr.log"):
            with self.subTest(missing=name), tempfile.TemporaryDirectory() as scratch:
                folder = self.copy(scratch)
                os.remove(os.path.join(folder, name))
                code, output = global_check(folder)
                self.assertEqual(code, 1, output)
                self.assertIn(f"{name}: cannot read", output)


if __name__ == "__main__":
    unittest.main(verbosity=2)
