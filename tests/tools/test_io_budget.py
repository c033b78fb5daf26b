#!/usr/bin/env python3
import os
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CASES = os.path.join(ROOT, "tests", "cases")
TOOL = os.path.join(ROOT, "tools", "io_budget.py")
REPORT = os.path.join(CASES, "io_budget_report.json")
LATE_REPORT = os.path.join(CASES, "io_budget_late_report.json")
NOTE = os.path.join(CASES, "io_budget_note.rst")
LPF = os.path.join(CASES, "io_budget.lpf")


def io_budget(report, note, lpf=LPF):
    result = subprocess.run([sys.executable, TOOL, report, note, "--lpf", lpf], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def edited_note(work, *changes):
    with open(NOTE) as handle:
        text = handle.read()
    for old, new in changes:
        assert old in text, old
        text = text.replace(old, new, 1)
    path = os.path.join(work, "note.rst")
    with open(path, "w") as handle:
        handle.write(text)
    return path


class IoBudget(unittest.TestCase):

    def test_closed_budget_passes(self):
        code, output = io_budget(REPORT, NOTE)
        self.assertEqual(code, 0, output)
        self.assertIn("io_budget: PASS", output)
        self.assertIn("pps_in to u_capture_a.pps_sync               5.653  routed", output)
        self.assertIn("Margin                                                       901.000  derived", output)

    def test_assumed_figures_are_marked(self):
        code, output = io_budget(REPORT, NOTE)
        assumed = [line for line in output.splitlines() if line.endswith("  assumed")]
        # five ADC rows over two antennas, two receive rows over two sides, two transmit rows
        self.assertEqual(len(assumed), 3 * 2 + 2 * 2 + 2, output)
        self.assertIn("7 rows of the note rest on assumed figures", output)

    def test_late_pps_and_missing_capture_fail(self):
        code, output = io_budget(LATE_REPORT, NOTE)
        self.assertEqual(code, 1, output)
        self.assertIn("pps_in to u_capture_a.pps_sync takes 10.210 ns, over the 9.766 ns bound", output)
        self.assertIn("no delay-line path into the input register of adc_b_d[3]", output)
        self.assertIn("routed spread of the 7 delay-line paths                     -350.000  routed", output)

    def test_open_figure_fails(self):
        with tempfile.TemporaryDirectory() as work:
            note = edited_note(work, ("     - -0.40\n", "     - open\n"))
            code, output = io_budget(REPORT, note)
        self.assertEqual(code, 1, output)
        self.assertIn("RGMII receive setup: 'IDDRX1F setup and hold' has no figure (open)", output)

    def test_negative_margin_fails(self):
        with tempfile.TemporaryDirectory() as work:
            note = edited_note(work, ("     - -200\n", "     - -1200\n"), ("     - 901\n", "     - -99\n"))
            code, output = io_budget(REPORT, note)
        self.assertEqual(code, 1, output)
        self.assertIn("ADC A: margin -99 ps is negative", output)
        self.assertIn("ADC B: margin -99 ps is negative", output)

    def test_wrong_stated_margin_fails(self):
        with tempfile.TemporaryDirectory() as work:
            note = edited_note(work, ("     - +/-0.29\n", "     - +/-0.39\n"))
            code, output = io_budget(REPORT, note)
        self.assertEqual(code, 1, output)
        self.assertIn("RGMII transmit: 'Margin' states +/-0.39, its terms give 0.290 ns", output)

    def test_bound_over_the_clock_period_fails(self):
        with tempfile.TemporaryDirectory() as work:
            note = edited_note(work, ("     - 9.766\n", "     - 12.000\n"))
            code, output = io_budget(REPORT, note)
        self.assertEqual(code, 1, output)
        self.assertIn("exceeds the 9.765 ns period of adc_a_clk", output)

    def test_missing_section_fails(self):
        with tempfile.TemporaryDirectory() as work:
            note = edited_note(work, ("1PPS\n----\n", "Pulse\n-----\n"))
            code, output = io_budget(REPORT, note)
        self.assertEqual(code, 1, output)
        self.assertIn("section '1PPS' has no table 1", output)

    def test_unparsed_path_fails(self):
        with tempfile.TemporaryDirectory() as work:
            note = edited_note(work, ("pin AB25 to ``u_capture_b.pps_sync``", "pad AB25 into ``u_capture_b.pps_sync``"))
            code, output = io_budget(REPORT, note)
        self.assertEqual(code, 1, output)
        self.assertIn("unparsed path 'pad AB25 into", output)

    def test_unlocated_pin_fails(self):
        with tempfile.TemporaryDirectory() as work:
            lpf = os.path.join(work, "empty.lpf")
            with open(lpf, "w"):
                pass
            code, output = io_budget(REPORT, NOTE, lpf)
        self.assertEqual(code, 1, output)
        self.assertIn("no port is located at site AB25", output)

    def test_unreadable_inputs_fail(self):
        with tempfile.TemporaryDirectory() as work:
            bare = os.path.join(work, "bare.json")
            with open(bare, "w") as handle:
                handle.write('{"fmax": {}}')
            code, output = io_budget(bare, NOTE)
            self.assertEqual(code, 1, output)
            self.assertIn("report has no detailed_net_timings", output)
            code, output = io_budget(os.path.join(work, "absent.json"), NOTE)
            self.assertEqual(code, 1, output)
            self.assertIn("cannot read the routed report", output)
            code, output = io_budget(REPORT, os.path.join(work, "absent.rst"))
            self.assertEqual(code, 1, output)
            self.assertIn("cannot read the budget note", output)

    # Only figures that the note leaves open may stop the project's own note.
    def test_project_note_is_read(self):
        code, output = io_budget(REPORT, os.path.join(ROOT, "doc", "io_budgets.rst"),
                                 os.path.join(ROOT, "constraints", "osier.lpf"))
        faults = [line for line in output.splitlines() if ": " in line[len("io_budget: "):]
                  and line.startswith("io_budget: ") and ("rst:" in line or "report:" in line)]
        for fault in faults:
            self.assertIn("has no figure", fault, output)
        for heading in ("ADC A capture window", "RGMII receive, setup side", "RGMII transmit skew", "1PPS paths"):
            self.assertIn(heading, output)


if __name__ == "__main__":
    unittest.main()
