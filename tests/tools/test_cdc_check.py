#!/usr/bin/env python3
import glob
import json
import os
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CASES = os.path.join(ROOT, "tests", "cases")
TOOL = os.path.join(ROOT, "tools", "cdc_check.py")
GOOD_REPORT = "tests/cases/cdc_good_report.json"

# Units with a synchronizer of their own, with the files each is read from
UNITS = {
    "export_queue": ["rtl/common/reset_sync.sv", "rtl/common/crossing_reset.sv", "rtl/det/export_queue.sv"],
    "async_fifo": ["rtl/common/async_fifo.sv"],
    "sample_fifo": ["rtl/common/sync_bit.sv", "rtl/common/reset_sync.sv", "rtl/capture/sample_fifo.sv"],
    "reg_bridge": ["rtl/common/reg_bridge.sv"],
    "setting_cross": ["rtl/host/setting_cross.sv"],
    "job_fifo": ["rtl/common/sync_bit.sv", "rtl/common/reset_sync.sv", "rtl/common/crossing_reset.sv",
                 "rtl/common/async_fifo.sv", "rtl/rings/job_fifo.sv"],
    "pulse_cross": ["rtl/common/sync_bit.sv", "rtl/common/reset_sync.sv", "rtl/common/crossing_reset.sv",
                    "rtl/rings/pulse_cross.sv"],
}


def cdc_check(*args):
    result = subprocess.run([sys.executable, TOOL, *args], capture_output=True, text=True, cwd=ROOT)
    return result.returncode, result.stdout + result.stderr


def cells_bb():
    datdir = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True, check=True).stdout.strip()
    return os.path.join(datdir, "ecp5", "cells_bb.v")


def synthesize(sources, top, netlist, parameters=()):
    overrides = "".join(f" -G {item}" for item in parameters)
    subprocess.run(["yosys", "-q", "-p", f"read_slang{overrides} {' '.join(sources)} --top {top}; "
                                         f"synth_ecp5 -nowidelut -top {top} -json {netlist}"],
                   cwd=ROOT, check=True, capture_output=True)


def expectation(path):
    with open(path) as handle:
        first = handle.readline()
    if not first.startswith("# expect: "):
        raise AssertionError(f"{path} has no expect line")
    return first[len("# expect: "):].strip()


class CrossingCheck(unittest.TestCase):

    # The pointer tap and pin synchronizer designs are synthesized and routed
    # with the compare on the second flop and on the first, the shared DSP
    # block once.
    @classmethod
    def setUpClass(cls):
        cls.work = tempfile.TemporaryDirectory()
        designs = {"tap": (["tests/cases/cdc_pointer_tap.sv"], "cdc_pointer_tap", (0, 1)),
                   "pin": ([cells_bb(), "rtl/common/sync_bit.sv", "rtl/common/reset_sync.sv",
                            "tests/cases/cdc_pin_sync.sv"], "cdc_pin_sync", (0, 1)),
                   "dsp": ([cells_bb(), "rtl/det/engine_multiplier.sv", "tests/cases/cdc_dsp_share.sv"],
                           "cdc_dsp_share", (None,)),
                   "handshake": (["rtl/common/sync_bit.sv", "tests/cases/cdc_handshake_logic.sv"],
                                 "cdc_handshake_logic", (None,)),
                   "global": ([cells_bb(), "rtl/common/sync_bit.sv", "rtl/common/reset_sync.sv",
                               "tests/cases/cdc_global_reset.sv"], "cdc_global_reset", (None,)),
                   "lut_ram": ([cells_bb(), "rtl/common/sync_bit.sv", "rtl/common/reset_sync.sv",
                                "tests/cases/cdc_global_lut_ram.sv"], "cdc_global_lut_ram", (None,),
                               "cdc_global_reset")}
        for prefix, (sources, top, taps, *board) in designs.items():
            for tap in taps:
                name = os.path.join(cls.work.name, prefix + ("" if tap is None else str(tap)))
                synthesize(sources, top, f"{name}.json", [] if tap is None else [f"TAP_FIRST={tap}"])
                script = f"tests/cases/{top}.py"
                subprocess.run(["nextpnr-ecp5", "--85k", "--package", "CABGA554", "--speed", "8", "--seed", "1",
                                "--json", f"{name}.json", "--lpf", f"tests/cases/{board[0] if board else top}.lpf",
                                *(["--pre-place", script] if os.path.exists(os.path.join(ROOT, script)) else []),
                                "--detailed-timing-report", "--report", f"{name}_report.json",
                                "--write", f"{name}_routed.json", "-q"],
                               cwd=ROOT, check=True, capture_output=True)

    @classmethod
    def tearDownClass(cls):
        cls.work.cleanup()

    def scratch(self, name):
        return os.path.join(self.work.name, name)

    def test_good_report_passes(self):
        code, output = cdc_check(GOOD_REPORT, "tests/cases/cdc_good.tsv")
        self.assertEqual(code, 0, output)
        self.assertIn("PASS, 3 crossing(s)", output)
        self.assertIn("gray      eth_tx_clk -> det_clk read_gray[*]: 5 net(s)", output)

    # DR-10: 10 ns passes against det_clk's 13.02 ns but not against eth_tx_clk's 8 ns.
    def test_pointer_bit_at_ten_nanoseconds(self):
        code, output = cdc_check("tests/cases/cdc_bad_dr10_report.json", "tests/cases/cdc_good.tsv")
        self.assertEqual(code, 1, output)
        self.assertIn("net read_gray[2] to gray_bits[2].u_sync.chain_TRELLIS_FF_Q takes 10.395 ns, "
                      "over the 8.000 ns bound", output)

    def test_good_netlist_passes(self):
        code, output = cdc_check(GOOD_REPORT, "tests/cases/cdc_good.tsv", "--netlist", "tests/cases/cdc_good_netlist.json")
        self.assertEqual(code, 0, output)
        self.assertNotIn("drivers not checked", output)
        self.assertIn("gray      eth_tx_clk -> det_clk gray_bits[*].u_sync.chain*: 5 first flop(s), "
                      "each driving only its second flop", output)
        self.assertIn("sync      eth_tx_clk -> det_clk u_toggle.chain*: 1 first flop(s)", output)

    def test_netlist_without_connections(self):
        with tempfile.TemporaryDirectory() as work:
            with open(os.path.join(CASES, "cdc_good_netlist.json")) as handle:
                design = json.load(handle)
            for body in design["modules"].values():
                body["cells"] = {name: {"type": cell["type"]} for name, cell in body["cells"].items()}
            path = os.path.join(work, "types.json")
            with open(path, "w") as handle:
                json.dump(design, handle)
            code, output = cdc_check(GOOD_REPORT, "tests/cases/cdc_good.tsv", "--netlist", path)
        self.assertEqual(code, 1, output)
        self.assertIn("netlist has no connections", output)

    def test_logic_on_crossing(self):
        code, output = cdc_check(GOOD_REPORT, "tests/cases/cdc_good.tsv",
                                 "--netlist", "tests/cases/cdc_bad_logic_netlist.json")
        self.assertEqual(code, 1, output)
        self.assertIn("crossing driven by TRELLIS_COMB cell", output)

    def test_reset_rows_may_be_driven_by_logic(self):
        with tempfile.TemporaryDirectory() as work:
            path = os.path.join(work, "reset.tsv")
            with open(os.path.join(ROOT, "tests", "cases", "cdc_good.tsv")) as handle:
                text = handle.read()
            with open(path, "w") as handle:
                handle.write(text.replace("read_gray[*]\tdet_clk\tgray_bits[*].u_sync.chain*\tgray",
                                          "read_gray[*]\tdet_clk\tgray_bits[*].u_sync.chain*\treset"))
            code, output = cdc_check(GOOD_REPORT, path, "--netlist", "tests/cases/cdc_bad_logic_netlist.json")
        self.assertEqual(code, 0, output)
        self.assertIn("reset     eth_tx_clk -> det_clk read_gray[*]", output)

    def test_bad_lists(self):
        lists = sorted(glob.glob(os.path.join(CASES, "cdc_bad_*.tsv")))
        self.assertGreaterEqual(len(lists), 4)
        for path in lists:
            with self.subTest(crossings=os.path.basename(path)):
                code, output = cdc_check(GOOD_REPORT, path)
                self.assertEqual(code, 1, output)
                self.assertIn(expectation(path), output)

    def test_draft_rows_must_be_classified(self):
        code, output = cdc_check(GOOD_REPORT, "--draft")
        self.assertEqual(code, 0, output)
        self.assertIn("eth_tx_clk\tread_gray[*]\tdet_clk\tgray_bits[*].u_sync.chain_TRELLIS_FF_Q*\tREVIEW\t-", output)
        self.assertIn("eth_tx_clk\ttoggle\tdet_clk\tu_toggle.chain_TRELLIS_FF_Q*\tREVIEW\t-", output)
        with tempfile.TemporaryDirectory() as work:
            path = os.path.join(work, "draft.tsv")
            with open(path, "w") as handle:
                handle.write(output)
            code, checked = cdc_check(GOOD_REPORT, path)
        self.assertEqual(code, 1, checked)
        self.assertIn("unknown kind 'REVIEW'", checked)

    # SYNCHRONIZER FIRST FLOPS
    def test_second_flop_tap_passes(self):
        code, output = cdc_check("--structure", "tests/cases/cdc_pointer_tap.tsv", "--netlist", self.scratch("tap0.json"))
        self.assertEqual(code, 0, output)
        self.assertIn("gray_meta*: 5 first flop(s), each driving only its second flop", output)
        self.assertIn("no timing report", output)
        code, output = cdc_check(self.scratch("tap0_report.json"), "tests/cases/cdc_pointer_tap.tsv",
                                 "--netlist", self.scratch("tap0_routed.json"))
        self.assertEqual(code, 0, output)
        self.assertIn("gray_meta*: 5 first flop(s), each driving only its second flop", output)

    def test_first_flop_tap_fails(self):
        for args in (["--structure", "tests/cases/cdc_pointer_tap.tsv", "--netlist", self.scratch("tap1.json")],
                     [self.scratch("tap1_report.json"), "tests/cases/cdc_pointer_tap.tsv",
                      "--netlist", self.scratch("tap1_routed.json")]):
            with self.subTest(netlist=args[-1]):
                code, output = cdc_check(*args)
                self.assertEqual(code, 1, output)
                self.assertIn("gray_meta*: 5 first flop(s), 5 driving other logic", output)
                self.assertRegex(output, r"first flop gray_meta_TRELLIS_FF_Q drives \d+ load\(s\), "
                                         r"not only the second flop: gray_hold_TRELLIS_FF_Q\S* \(TRELLIS_FF\)")

    def test_structure_row_not_found(self):
        with tempfile.TemporaryDirectory() as work:
            path = os.path.join(work, "moved.tsv")
            with open(os.path.join(CASES, "cdc_pointer_tap.tsv")) as handle:
                text = handle.read()
            with open(path, "w") as handle:
                handle.write(text.replace("gray_meta*", "gray_first*"))
            code, output = cdc_check("--structure", path, "--netlist", self.scratch("tap0.json"))
        self.assertEqual(code, 1, output)
        self.assertIn("no flip-flop of the netlist on eth_tx_clk matches and takes data from det_clk", output)

    def test_structure_arguments(self):
        code, output = cdc_check("--structure", "tests/cases/cdc_pointer_tap.tsv")
        self.assertEqual(code, 2, output)
        self.assertIn("--structure needs --netlist", output)
        code, output = cdc_check("--structure", GOOD_REPORT, "tests/cases/cdc_good.tsv",
                                 "--netlist", self.scratch("tap0.json"))
        self.assertEqual(code, 2, output)

    # PIN-FED AND UNLISTED SYNCHRONIZERS
    def routed(self, name, crossings):
        return cdc_check(self.scratch(f"{name}_report.json"), crossings, "--lpf", "tests/cases/cdc_pin_sync.lpf",
                         "--netlist", self.scratch(f"{name}_routed.json"))

    def test_pin_synchronizer_passes(self):
        code, output = cdc_check("--structure", "tests/cases/cdc_pin_sync.tsv", "--netlist", self.scratch("pin0.json"))
        self.assertEqual(code, 0, output)
        self.assertIn("pin -> core_clk marker_sync*: 1 first flop(s), each driving only its second flop", output)
        self.assertIn("pin -> core_clk u_lock_sync.chain*: 1 first flop(s), each driving only its second flop", output)
        self.assertIn("data_seen*: 1 flip-flop(s), none keeps async_reg, so a capture", output)
        self.assertIn("async_reg 4 synchronizer chain(s) take a crossing", output)

    def test_pin_synchronizer_tap_fails(self):
        for args in (["--structure", "tests/cases/cdc_pin_sync.tsv", "--netlist", self.scratch("pin1.json")],
                     [self.scratch("pin1_report.json"), "tests/cases/cdc_pin_sync.tsv",
                      "--lpf", "tests/cases/cdc_pin_sync.lpf", "--netlist", self.scratch("pin1_routed.json")]):
            with self.subTest(netlist=args[-1]):
                code, output = cdc_check(*args)
                self.assertEqual(code, 1, output)
                self.assertIn("pin -> core_clk marker_sync*: 1 first flop(s), 1 driving other logic", output)
                self.assertRegex(output, r"cdc_pin_sync.tsv:3: pin -> core_clk marker_sync\*: first flop \S+ "
                                         r"drives 2 load\(s\), not only the second flop")

    def test_unlisted_synchronizer_fails(self):
        message = ("unlisted synchronizer u_level_sync.chain_TRELLIS_FF_Q on core_clk (async_reg net "
                   "u_level_sync.chain) takes data or reset from other_clk, and no row names it")
        code, output = cdc_check("--structure", "tests/cases/cdc_pin_sync_unlisted.tsv",
                                 "--netlist", self.scratch("pin0.json"))
        self.assertEqual(code, 1, output)
        self.assertIn(message, output)
        self.assertIn("FAIL, 1 fault(s)", output)
        code, output = self.routed("pin0", "tests/cases/cdc_pin_sync_unlisted.tsv")
        self.assertEqual(code, 1, output)
        self.assertIn("unlisted synchronizer u_level_sync.chain_TRELLIS_FF_Q on core_clk", output)

    def test_unlisted_lock_synchronizer_fails(self):
        with tempfile.TemporaryDirectory() as work:
            path = os.path.join(work, "no_lock.tsv")
            with open(os.path.join(CASES, "cdc_pin_sync.tsv")) as handle:
                text = handle.read()
            with open(path, "w") as handle:
                handle.write(text.replace("pin\t*\tcore_clk\tu_lock_sync.chain*\tpin\t-\n", ""))
            code, output = cdc_check("--structure", path, "--netlist", self.scratch("pin0.json"))
        self.assertEqual(code, 1, output)
        self.assertIn("unlisted synchronizer u_lock_sync.chain_TRELLIS_FF_Q on core_clk", output)
        self.assertIn("takes data or reset from pin", output)

    # nextpnr gives a PLL's LOCK output no timing, so its rows have no delay.
    def test_pll_lock_is_untimed(self):
        code, output = self.routed("pin0", "tests/cases/cdc_pin_sync.tsv")
        self.assertEqual(code, 1, output)
        self.assertIn("pin -> core_clk marker_sync*: 1 first flop(s), each driving only its second flop", output)
        self.assertIn("cdc_pin_sync.tsv:7: pin -> core_clk *: 1 arc(s) cross through a PLL lock output", output)
        self.assertIn("cdc_pin_sync.tsv:8: pin -> core_clk *: 2 arc(s) cross through a PLL lock output", output)
        self.assertIn("FAIL, 2 fault(s)", output)

    def test_netlist_without_async_reg(self):
        with open(self.scratch("pin0.json")) as handle:
            design = json.load(handle)
        for body in design["modules"].values():
            for entry in body.get("netnames", {}).values():
                entry.get("attributes", {}).pop("async_reg", None)
        path = self.scratch("no_async.json")
        with open(path, "w") as handle:
            json.dump(design, handle)
        code, output = cdc_check("--structure", "tests/cases/cdc_pin_sync.tsv", "--netlist", path)
        self.assertEqual(code, 1, output)
        self.assertIn("no net keeps async_reg", output)

    # RESET ON A GLOBAL NETWORK
    # The DCCA on the bridge's output is no clock, so its loads on core_clk
    # take their crossing from other_clk. nextpnr counts its network as
    # 0 ns, so u_core_follow, which takes it, fails, while u_core_link and
    # u_down_sync take the bridge's own output and pass.
    GLOBAL_FAULT = ("crossing other_clk -> core_clk through DCCA u_rst_other_global, fed by TRELLIS_FF "
                    "rst_other_bridge_TRELLIS_FF_Q, into 3 input(s) (core_rst_TRELLIS_FF_Q.LSR, "
                    "u_core_follow.chain_TRELLIS_FF_Q.LSR and 1 more) has no bound, because nextpnr counts the "
                    "global network as 0 ns; take net rst_other_bridge instead")

    def test_global_reset_listed(self):
        code, output = cdc_check("--structure", "tests/cases/cdc_global_reset.tsv",
                                 "--netlist", self.scratch("global.json"))
        self.assertEqual(code, 1, output)
        self.assertIn("sync      other_clk -> core_clk u_down_sync.chain*: 1 first flop(s), "
                      "each driving only its second flop", output)
        self.assertIn("async_reg 4 synchronizer chain(s) take a crossing", output)
        self.assertIn(self.GLOBAL_FAULT, output)
        self.assertIn("FAIL, 1 fault(s)", output)
        code, output = cdc_check(self.scratch("global_report.json"), "tests/cases/cdc_global_reset.tsv",
                                 "--netlist", self.scratch("global_routed.json"))
        self.assertEqual(code, 1, output)
        self.assertRegex(output, r"reset     other_clk -> core_clk \*: 1 net\(s\), worst \S+ ns \(rst_other\)")
        self.assertRegex(output, r"reset     other_clk -> core_clk rst_other_bridge: 1 net\(s\), worst \S+ ns "
                                 r"\(rst_other_bridge\)")
        self.assertRegex(output, r"sync      other_clk -> core_clk rst_other_bridge: 1 net\(s\), worst \S+ ns "
                                 r"\(rst_other_bridge\)")
        self.assertIn("global    1 DCCA(s) carry a register or logic output, 1 crossing group(s) run through them",
                      output)
        self.assertIn(self.GLOBAL_FAULT, output)
        self.assertIn("FAIL, 1 fault(s)", output)

    # With u_core_follow moved to the bridge's output, nothing crosses through the DCCA.
    def test_global_reset_from_bridge(self):
        with open(self.scratch("global_routed.json")) as handle:
            design = json.load(handle)
        body = next(iter(design["modules"].values()))
        bridge = body["cells"]["u_rst_other_global"]["connections"]["CLKI"]
        for name, cell in body["cells"].items():
            if name.startswith(("u_core_follow.", "core_rst_")) and cell["type"] == "TRELLIS_FF":
                cell["connections"]["LSR"] = bridge
        path = self.scratch("global_bridge_routed.json")
        with open(path, "w") as handle:
            json.dump(design, handle)
        code, output = cdc_check(self.scratch("global_report.json"), "tests/cases/cdc_global_reset.tsv",
                                 "--netlist", path)
        self.assertIn("global    1 DCCA(s) carry a register or logic output, no crossing runs through them", output)
        self.assertEqual(code, 0, output)

    def test_global_reset_unlisted(self):
        code, output = cdc_check("--structure", "tests/cases/cdc_global_reset_unlisted.tsv",
                                 "--netlist", self.scratch("global.json"))
        self.assertEqual(code, 1, output)
        self.assertRegex(output, r"unlisted synchronizer u_core_follow\.chain_TRELLIS_FF_Q\S* on core_clk \(async_reg "
                                 r"net u_core_follow\.chain\S*\) takes data or reset from other_clk, and no row names it")
        self.assertIn(self.GLOBAL_FAULT, output)
        self.assertIn("FAIL, 2 fault(s)", output)
        code, output = cdc_check(self.scratch("global_report.json"), "tests/cases/cdc_global_reset_unlisted.tsv",
                                 "--netlist", self.scratch("global_routed.json"))
        self.assertEqual(code, 1, output)
        self.assertIn("unlisted crossing other_clk -> core_clk: net rst_other to u_core_follow.chain_TRELLIS_FF_Q", output)
        self.assertIn("unlisted synchronizer u_core_follow.chain_TRELLIS_FF_Q", output)

    # A LUT RAM on core_clk whose write enable takes the global network
    # samples it with no bound, like a flip-flop.
    def test_global_reset_into_lut_ram(self):
        code, output = cdc_check("--structure", "tests/cases/cdc_global_lut_ram.tsv",
                                 "--netlist", self.scratch("lut_ram.json"))
        self.assertEqual(code, 1, output)
        self.assertIn("crossing other_clk -> core_clk through DCCA u_rst_other_global, fed by TRELLIS_FF "
                      "rst_other_bridge_TRELLIS_FF_Q, into 1 input(s) (table_mem.0.0.WRE) has no bound", output)
        self.assertIn("FAIL, 1 fault(s)", output)
        code, output = cdc_check(self.scratch("lut_ram_report.json"), "tests/cases/cdc_global_lut_ram.tsv",
                                 "--netlist", self.scratch("lut_ram_routed.json"))
        self.assertEqual(code, 1, output)
        self.assertRegex(output, r"reset     other_clk -> core_clk \*: 1 net\(s\), worst \S+ ns \(table_mem")
        self.assertRegex(output, r"crossing other_clk -> core_clk through DCCA u_rst_other_global, fed by "
                                 r"TRELLIS_FF rst_other_bridge_TRELLIS_FF_Q, into 4 input\(s\) "
                                 r"\(table_mem\.0\.0\$DPRAM_COMB0\.WRE, table_mem\.0\.0\$DPRAM_COMB1\.WRE and 2 more\)")
        self.assertIn("FAIL, 1 fault(s)", output)

    # The table cell stands in for each kind of sampling cell, its write
    # enable renamed to the input under test and its write clock to the
    # clock that samples it. Each fails on core_clk and passes on other_clk.
    SAMPLING_CELLS = [
        ("TRELLIS_DPR16X4", {}, {}),
        ("DP16KD", {"WRE": "WEA", "WCK": "CLKA"}, {}),
        ("PDPW16KD", {"WRE": "CER", "WCK": "CLKR"}, {}),
        ("MULT18X18D", {"WRE": "CE1", "WCK": "CLK2"},
         {"REG_INPUTA_CLK": "NONE", "REG_OUTPUT_CLK": "CLK2", "REG_OUTPUT_CE": "CE1"}),
        ("MULT18X18D", {"WRE": "RST3", "WCK": "CLK1"},
         {"REG_INPUTA_CLK": "CLK1", "REG_INPUTA_RST": "RST3", "REG_OUTPUT_CLK": "NONE"}),
        ("MULT18X18D", {"WRE": "A4", "WCK": "CLK0"}, {"REG_INPUTA_CLK": "NONE", "REG_PIPELINE_CLK": "CLK0"}),
        ("ODDRX1F", {"WRE": "RST", "WCK": "SCLK"}, {}),
        ("IOLOGIC", {"WRE": "LSR", "WCK": "CLK"}, {}),
    ]

    def retyped(self, kind, ports, parameters, clock):
        with open(self.scratch("lut_ram.json")) as handle:
            design = json.load(handle)
        body = design["modules"]["cdc_global_lut_ram"]
        cell = body["cells"]["table_mem.0.0"]
        cell["type"] = kind
        cell["parameters"] = dict(parameters)
        if clock is not None:
            cell["connections"]["WCK"] = body["netnames"][clock]["bits"]
        for old, new in ports.items():
            cell["connections"][new] = cell["connections"].pop(old)
            cell["port_directions"][new] = cell["port_directions"].pop(old)
        path = self.scratch(f"retyped_{kind}_{'_'.join(ports.values())}_{clock}.json")
        with open(path, "w") as handle:
            json.dump(design, handle)
        return cdc_check("--structure", "tests/cases/cdc_global_lut_ram.tsv", "--netlist", path)

    def test_global_reset_into_sampling_cells(self):
        for kind, ports, parameters in self.SAMPLING_CELLS:
            with self.subTest(cell=kind, ports=ports):
                code, output = self.retyped(kind, ports, parameters, None)
                self.assertEqual(code, 1, output)
                self.assertIn(f"into 1 input(s) (table_mem.0.0.{ports.get('WRE', 'WRE')}) has no bound", output)
                code, output = self.retyped(kind, ports, parameters, "other_clk")
                self.assertEqual(code, 0, output)
                self.assertIn("global    1 DCCA(s) carry a register or logic output, no crossing runs through them",
                              output)

    def test_global_reset_into_unknown_cell(self):
        code, output = self.retyped("DELAYF", {"WRE": "LOADN"}, {}, None)
        self.assertEqual(code, 1, output)
        self.assertIn("DCCA u_rst_other_global, fed by TRELLIS_FF rst_other_bridge_TRELLIS_FF_Q, drives 1 input(s) "
                      "whose sampling clock the check cannot tell (table_mem.0.0.LOADN (DELAYF)), so a crossing "
                      "through them cannot be ruled out", output)
        self.assertIn("FAIL, 1 fault(s)", output)

    # MULTIPLIER IN A SHARED DSP BLOCK
    def test_multiplier_on_shared_block(self):
        with open(self.scratch("dsp_routed.json")) as handle:
            cells = next(iter(json.load(handle)["modules"].values()))["cells"]
        self.assertEqual(cells["u_det.multiplier"]["parameters"]["REG_INPUTA_CLK"], "CLK1",
                         "nextpnr no longer moves the det_clk multiplier to CLK1, so the case tests nothing")
        code, output = cdc_check(self.scratch("dsp_report.json"), "tests/cases/cdc_dsp_share.tsv",
                                 "--netlist", self.scratch("dsp_routed.json"))
        self.assertEqual(code, 1, output)
        self.assertNotIn("unlisted crossing", output)
        self.assertIn("multiplier u_det.multiplier has its registers on CLK1 (det_clk) but nextpnr times them on "
                      "CLK0 (dsp_clk), so 37 arc(s) through it are timed against the wrong clock", output)
        self.assertIn("FAIL, 1 fault(s)", output)

    # The capturing side's logic renames the net, so held[*] names the register.
    def test_handshake_through_logic(self):
        code, output = cdc_check(self.scratch("handshake_report.json"), "tests/cases/cdc_handshake_logic.tsv",
                                 "--netlist", self.scratch("handshake_routed.json"))
        self.assertEqual(code, 0, output)
        self.assertRegex(output, r"handshake dsp_clk -> det_clk held\[\*\]: 4 net\(s\), worst \S+ ns \(held_LUT4")
        code, output = cdc_check(self.scratch("handshake_report.json"), "tests/cases/cdc_handshake_logic.tsv")
        self.assertEqual(code, 1, output)
        self.assertIn("crossing dsp_clk -> det_clk held[*] to data_seen* not found in the report", output)

    # Each unit's own list names its first flops as the image's list does.
    def test_unit_synchronizers(self):
        for unit, sources in UNITS.items():
            with self.subTest(unit=unit):
                netlist = self.scratch(f"{unit}.json")
                synthesize(sources, unit, netlist)
                code, output = cdc_check("--structure", f"tests/cases/cdc_unit_{unit}.tsv", "--netlist", netlist)
                self.assertEqual(code, 0, output)
                self.assertNotIn("driving other logic", output)

    # CHECKS THAT CANNOT RUN
    def test_report_without_net_timings(self):
        code, output = cdc_check("tests/cases/cdc_bad_no_detail_report.json", "tests/cases/cdc_good.tsv")
        self.assertEqual(code, 1, output)
        self.assertIn("no detailed_net_timings", output)

    def test_missing_report(self):
        code, output = cdc_check("tests/cases/no_such_report.json", "tests/cases/cdc_good.tsv")
        self.assertEqual(code, 1, output)

    def test_missing_list(self):
        code, output = cdc_check(GOOD_REPORT, "tests/cases/no_such_list.tsv")
        self.assertEqual(code, 1, output)


if __name__ == "__main__":
    unittest.main(verbosity=2)
