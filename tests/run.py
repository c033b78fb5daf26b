#!/usr/bin/env python3
import argparse
import os
import shutil
import signal
import subprocess
import sys
import threading
import time
from concurrent.futures import ThreadPoolExecutor
from dataclasses import dataclass, field
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BUILD = Path(os.path.abspath(os.environ.get("TEST_BUILD", ROOT / "build" / "tests")))
CORES = 15

RTL_DIRS = ["rtl/common", "rtl/capture", "rtl/ddc", "rtl/chan", "rtl/stats",
            "rtl/host", "rtl/top", "rtl/rings", "rtl/det", "sim/ecp5"]

VERILATOR_FLAGS = ["-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
                   "--timescale", "1ns/1ps", "+libext+.sv+.v"]

COMMON_CPP = ["tests/common/eth.cpp", "tests/common/rgmii.cpp"]


# TIME-OUTS
# A time-out catches a hang, not a slow run. The figures in TESTS and BUILDS
# are about twice a run's time on an idle machine, but CI runs its three lanes
# on the same cores, which has stretched runs to 0.97 of their figure and past
# it, so each run is given TIMEOUT_SCALE times its figure.
TIMEOUT_SCALE = 2


@dataclass
class Test:
    name: str
    suite: str                 # unit, top, top_rx_long, model or full
    build: str                 # key of a shared build
    args: list = field(default_factory=list)
    timeout: int = 300
    expect_fail: str = ""      # text the failure line must carry


@dataclass
class Build:
    kind: str                  # sv (verilator --binary), cc (verilator + C++ main), icarus, py (script), make (target)
    top: str
    sources: list              # project files the build reads, all must exist
    cpp: list = field(default_factory=list)
    model: bool = False        # link the bit-exact model library
    defines: list = field(default_factory=list)
    params: list = field(default_factory=list)
    cores: int = 2
    timeout: int = 900


# BUILDS
BUILDS = {
    "sample_fifo": Build("sv", "test_sample_fifo",
                         ["rtl/capture/sample_fifo.sv", "tests/unit/test_sample_fifo.sv"]),
    "reg_bridge": Build("sv", "test_reg_bridge",
                        ["rtl/common/reg_bridge.sv", "tests/unit/test_reg_bridge.sv"]),
    "async_fifo": Build("sv", "test_async_fifo",
                        ["rtl/common/async_fifo.sv", "tests/unit/test_async_fifo.sv"]),
    "async_fifo_block": Build("sv", "test_async_fifo",
                              ["rtl/common/async_fifo.sv", "tests/unit/test_async_fifo.sv"],
                              params=["BLOCK_RAM=1", "ADDR_BITS=5"]),
    "fifo_reset": Build("sv", "test_fifo_reset",
                        ["rtl/common/async_fifo.sv", "rtl/common/crossing_reset.sv",
                         "tests/unit/test_fifo_reset.sv"]),
    "fifo_reset_job": Build("sv", "test_fifo_reset",
                            ["rtl/common/async_fifo.sv", "rtl/common/crossing_reset.sv",
                             "tests/unit/test_fifo_reset.sv"], params=["ADDR_BITS=5"]),
    "fifo_reset_one_sided": Build("sv", "test_fifo_reset",
                                  ["rtl/common/async_fifo.sv", "tests/unit/test_fifo_reset.sv"],
                                  defines=["ONE_SIDED_RESET"]),
    "trim_ddc": Build("cc", "trim_ddc_dut",
                      ["rtl/capture/trim.sv", "rtl/ddc/ddc.sv", "rtl/gen/nco_qw.hex",
                       "tests/unit/trim_ddc_dut.sv"],
                      cpp=["tests/unit/test_trim_ddc.cpp"], model=True, cores=3),
    "channelizer": Build("cc", "channelizer",
                         ["rtl/chan/channelizer.sv", "rtl/gen/pfb_coef.hex",
                          "rtl/gen/fft_twiddle.hex"],
                         cpp=["tests/unit/test_channelizer.cpp"], model=True, cores=3),
    "stats": Build("cc", "stats_dut",
                   ["rtl/stats/channel_stats.sv", "rtl/stats/time_base.sv", "rtl/top/dsp_regs.sv",
                    "tests/unit/stats_dut.sv"],
                   cpp=["tests/unit/test_stats.cpp"], model=True, cores=3),
    "stats_wrap": Build("cc", "stats_dut",
                        ["rtl/stats/channel_stats.sv", "rtl/stats/time_base.sv", "rtl/top/dsp_regs.sv",
                         "tests/unit/stats_dut.sv"],
                        cpp=["tests/unit/test_stats.cpp"], model=True, cores=3,
                        params=["START_FRAME=16776916"]),
    "stats_full": Build("cc", "stats_dut",
                        ["rtl/stats/channel_stats.sv", "rtl/stats/time_base.sv", "rtl/top/dsp_regs.sv",
                         "tests/unit/stats_dut.sv"],
                        cpp=["tests/unit/test_stats.cpp"], model=True, cores=3, params=["SIM_SHORT=0"]),
    "host": Build("cc", "host_port", ["rtl/host/host_port.sv"],
                  cpp=["tests/unit/test_host.cpp", "tests/common/host_model.cpp"] + COMMON_CPP,
                  cores=3),
    "host_repeats": Build("cc", "host_port", ["rtl/host/host_port.sv"],
                          cpp=["tests/unit/test_host_repeats.cpp", "tests/common/host_model.cpp"] + COMMON_CPP),
    "host_export": Build("cc", "host_port", ["rtl/host/host_port.sv"],
                         cpp=["tests/unit/test_host_export.cpp", "tests/common/host_model.cpp"] + COMMON_CPP),
    "capture_seq": Build("sv", "test_capture_seq",
                         ["rtl/capture/capture_seq.sv", "tests/unit/test_capture_seq.sv"]),
    "reset_ctrl": Build("sv", "test_reset_ctrl",
                        ["rtl/common/reset_sync.sv", "rtl/top/reset_ctrl.sv", "tests/unit/test_reset_ctrl.sv"]),
    "top": Build("cc", "tb_top",
                 ["rtl/top/osier_top.sv", "tests/top/tb_top.sv"],
                 cpp=["tests/top/harness.cpp", "tests/top/scenarios.cpp", "tests/top/scenarios_rx.cpp",
                      "tests/top/scenarios_full.cpp", "tests/common/adc.cpp", "tests/common/host_model.cpp"] + COMMON_CPP,
                 model=True, cores=6, timeout=1500),
    "top_icarus": Build("icarus", "tb_top_fourstate",
                        ["rtl/top/osier_top.sv", "tests/top/tb_top_fourstate.sv"], cores=1),
    "rx_float": Build("py", "tests/model/rx_float_test.py",
                      ["model/py/rx_float.py", "rtl/gen/rx_pkg.sv", "rtl/gen/ais_template.hex"]),
    "sensitivity": Build("py", "model/py/sensitivity.py",
                         ["model/py/rx_float.py", "model/cpp/rx_main.cpp", "tests/cases/sens_short.txt"]),
    "rx_model": Build("py", "tests/model/run.py", ["model/cpp/rx.h", "tests/model/rx_test.cpp"]),
    "rx_noise": Build("py", "tests/model/run.py", ["model/cpp/rx.h", "tests/model/rx_test.cpp"]),
    # real slot length, built and run by make full
    "full": Build("make", "full", ["Makefile", "tests/top/scenarios_full.cpp", "tests/top/tb_top.sv"]),
    # receive side
    "stamp": Build("sv", "test_stamp", ["rtl/det/det_stamp.sv", "tests/unit/test_stamp.sv"]),
    "rings": Build("cc", "rx_rings_dut", ["rtl/rings/rings.sv", "tests/unit/rx_rings_dut.sv"],
                   cpp=["tests/unit/test_rings.cpp"], model=True),
    "burst": Build("cc", "rx_burst_dut",
                   ["rtl/rings/rings.sv", "rtl/rings/burst_detect.sv", "rtl/rings/det_copies.sv",
                    "rtl/rings/job_fifo.sv", "rtl/gen/ais_template.hex", "tests/unit/rx_burst_dut.sv"],
                   cpp=["tests/unit/test_burst.cpp"], model=True),
    "export": Build("sv", "test_export", ["rtl/det/export_queue.sv", "tests/unit/test_export.sv"]),
    "pulse_cross": Build("sv", "test_pulse_cross",
                         ["rtl/rings/pulse_cross.sv", "rtl/common/crossing_reset.sv", "rtl/common/reset_sync.sv",
                          "rtl/common/sync_bit.sv", "tests/cases/pulse_cross_reference.sv",
                          "tests/unit/test_pulse_cross.sv"]),
    "small_resets": Build("py", "tests/tools/small_resets.py",
                          ["flow/synth.py", "tests/cases/small_resets.sv", "tests/tools/small_resets.py"]),
    "decode": Build("cc", "rx_decode_dut",
                    ["rtl/det/det_decode.sv", "rtl/gen/engine_gain.hex", "tests/unit/rx_decode_dut.sv"],
                    cpp=["tests/unit/rx_decode_main.cpp", "tests/unit/test_scheduler.cpp",
                         "tests/unit/test_engine.cpp", "tests/unit/test_engine_cases.cpp",
                         "tests/unit/test_deframe.cpp"], model=True),
}

# TESTS
TESTS = [
    Test("sample_fifo", "unit", "sample_fifo", timeout=600),
    Test("sample_fifo_reverse", "unit", "sample_fifo", ["+sweep=-1"], timeout=600),
    Test("sample_fifo_stopped", "unit", "sample_fifo", ["+scenario=stopped"]),
    Test("sample_fifo_drift", "unit", "sample_fifo", ["+scenario=drift", "+cycles=200000"]),
    Test("sample_fifo_drift_ahead", "unit", "sample_fifo", ["+scenario=drift", "+drift=-8", "+cycles=200000"]),
    Test("sample_fifo_neg_limits", "unit", "sample_fifo", ["+cycles=20000", "+occupancy_max=7"],
         expect_fail="occupancy"),
    Test("reg_bridge", "unit", "reg_bridge"),
    Test("reg_bridge_neg_timeout", "unit", "reg_bridge", ["+timeout_limit=100"],
         expect_fail="timeout"),
    Test("async_fifo", "unit", "async_fifo"),
    Test("async_fifo_block", "unit", "async_fifo_block"),
    Test("async_fifo_neg_order", "unit", "async_fifo", ["+corrupt_expect=1"],
         expect_fail="data"),
    Test("fifo_reset", "unit", "fifo_reset"),
    Test("fifo_reset_job", "unit", "fifo_reset_job"),
    Test("fifo_reset_neg_one_sided", "unit", "fifo_reset_one_sided", expect_fail="stale"),
    Test("trim_ddc", "unit", "trim_ddc", timeout=600),
    Test("trim_ddc_neg_gain", "unit", "trim_ddc", ["+model_gain_offset=1", "+cases=tone"],
         expect_fail="mismatch"),
    Test("channelizer", "unit", "channelizer", timeout=900),
    Test("channelizer_neg_order", "unit", "channelizer", ["+model_bin_swap=1", "+cases=centre"],
         expect_fail="mismatch"),
    Test("stats", "unit", "stats", timeout=600),
    Test("stats_neg_floor", "unit", "stats", ["+model_nf_bias=1"], expect_fail="mismatch"),
    Test("stats_wrap", "unit", "stats_wrap", ["+scenario=wrap"], timeout=600),
    Test("stats_missing_pulse", "unit", "stats", ["+scenario=missing_pulse"], timeout=600),
    Test("stats_spans", "unit", "stats", ["+scenario=spans"], timeout=600),
    Test("stats_utc_edge", "unit", "stats", ["+scenario=utc_edge"], timeout=600),
    Test("stats_utc_edge_holdover", "unit", "stats", ["+scenario=utc_edge_holdover"], timeout=600),
    Test("stats_utc_holdover_epochs", "unit", "stats", ["+scenario=utc_edge_holdover", "+holdover_epoch_numbers=1"],
         timeout=600),
    Test("stats_extra_edge", "unit", "stats", ["+scenario=extra_edge"], timeout=600),
    Test("stats_unmarked", "unit", "stats", ["+scenario=unmarked"], timeout=600),
    Test("stats_half_edge", "unit", "stats", ["+scenario=half_edge"], timeout=600),
    Test("stats_first_epoch", "unit", "stats_full", ["+scenario=first_epoch"], timeout=900),
    Test("host", "unit", "host", timeout=600),
    Test("host_neg_fcs", "unit", "host", ["+accept_bad_fcs=1"], expect_fail="bad FCS"),
    Test("host_repeats", "unit", "host_repeats", timeout=600),
    Test("host_repeats_neg_behind", "unit", "host_repeats", ["+case=behind", "+bad_expect=1"],
         expect_fail="bus accesses to 0x0320"),
    Test("host_repeats_neg_late", "unit", "host_repeats", ["+case=late", "+bad_expect=2"],
         expect_fail="writes to 0x0323"),
    Test("host_repeats_neg_count", "unit", "host_repeats", ["+case=count", "+bad_expect=9"],
         expect_fail="stored pair of one"),
    Test("host_repeats_neg_late_answer", "unit", "host_repeats", ["+case=late_answer", "+bad_expect=10"],
         expect_fail="next read returned"),
    Test("host_repeats_neg_dead", "unit", "host_repeats", ["+case=dead", "+bad_expect=11"],
         expect_fail="held write reached the bus"),
    Test("host_repeats_neg_tx_reset_own", "unit", "host_repeats", ["+case=tx_reset_own", "+bad_expect=12"],
         expect_fail="reply to the reset"),
    Test("host_budget", "unit", "host_export", ["+case=budget"], timeout=600),
    Test("host_budget_neg_floor", "unit", "host_export", ["+case=budget", "+model_floor=-2048000"],
         timeout=600, expect_fail="after the credit reached zero"),
    Test("host_stats_reset", "unit", "host_export", ["+case=stats_reset"], timeout=600),
    Test("host_stats_reset_neg_window", "unit", "host_export", ["+case=stats_reset", "+window_extra_us=50"],
         timeout=600, expect_fail="while eth_tx was in reset"),
    Test("capture_taps", "unit", "capture_seq", timeout=300),
    Test("capture_taps_neg_bias", "unit", "capture_seq", ["+taps_bias=1"], timeout=300,
         expect_fail="lane 0 stepped"),
    Test("reset_ctrl_phy", "unit", "reset_ctrl", timeout=600),
    Test("reset_ctrl_phy_neg_count", "unit", "reset_ctrl", ["+expect_cycles=1023999"],
         timeout=600, expect_fail="PHY released"),
    Test("stamp", "unit", "stamp"),
    Test("stamp_neg_expect", "unit", "stamp", ["+bad_expect=1"], expect_fail="stamp"),
    Test("stamp_neg_records", "unit", "stamp", ["+bad_expect=2"], expect_fail="stamp"),
    Test("stamp_neg_replace", "unit", "stamp", ["+bad_expect=3"], expect_fail="stamp"),
    Test("stamp_neg_change", "unit", "stamp", ["+bad_expect=4"], expect_fail="stamp"),
    Test("rings", "unit", "rings"),
    Test("rings_neg_expect", "unit", "rings", ["+bad_expect=1"], expect_fail="ring word mismatch"),
    Test("burst", "unit", "burst", ["+cases=ais_energy,ais_peaks,peak_window,vde,corr_at"]),
    Test("burst_synthetic", "unit", "burst", ["+cases=groups,down,full_load,copies"]),
    Test("burst_intent", "unit", "burst", ["+cases=ais_energy,ais_peaks,vde,corr_at", "+intents=1"]),
    Test("burst_peak_window", "unit", "burst", ["+cases=peak_window", "+intents=1"]),
    Test("burst_synthetic_intent", "unit", "burst", ["+cases=groups,down,full_load,copies", "+intents=1"]),
    Test("burst_neg_expect", "unit", "burst", ["+bad_expect=1", "+cases=groups"], expect_fail="job record"),
    Test("burst_reference", "unit", "burst", ["+model_check=1"]),
    Test("burst_one_job", "unit", "burst", ["+cases=ais_energy", "+one_job=1"]),
    Test("burst_reference_neg", "unit", "burst", ["+model_check=1", "+bad_expect=1", "+cases=groups"],
         expect_fail="model check"),
    Test("burst_one_down", "unit", "burst", ["+cases=one_down", "+intents=1"]),
    Test("burst_data_peaks", "unit", "burst", ["+cases=data_peaks", "+intents=1"]),
    Test("burst_data_peaks_neg", "unit", "burst", ["+cases=data_peaks", "+bad_expect=2"],
         expect_fail="AIS jobs written"),
    Test("burst_one_down_neg", "unit", "burst", ["+cases=one_down", "+bad_expect=1"], expect_fail="job record"),
    Test("burst_first_floors", "unit", "burst", ["+cases=first_floors,first_floors_up", "+intents=1"]),
    Test("burst_dip", "unit", "burst", ["+cases=dip_75.8", "+intents=1"]),
    Test("burst_dip_weak", "unit", "burst", ["+cases=dip_78,dip_77,dip_76", "+intents=1"]),
    Test("burst_dip_neg", "unit", "burst", ["+cases=dip_75.8", "+bad_expect=2"], expect_fail="AIS jobs written"),
    Test("burst_hold", "unit", "burst", ["+cases=hold_inside,hold_outside", "+intents=1"]),
    Test("burst_hold_neg", "unit", "burst", ["+cases=hold_inside", "+bad_expect=2"], expect_fail="AIS jobs written"),
    Test("burst_quiet", "unit", "burst", ["+cases=quiet_reached,quiet_never,quiet_late_a", "+intents=1"]),
    Test("burst_quiet_reached_neg", "unit", "burst", ["+cases=quiet_reached", "+bad_expect=3"],
         expect_fail="AIS jobs written"),
    Test("burst_quiet_never_neg", "unit", "burst", ["+cases=quiet_never", "+bad_expect=2"],
         expect_fail="AIS jobs written"),
    Test("burst_quiet_late_a_neg", "unit", "burst", ["+cases=quiet_late_a", "+bad_expect=2"],
         expect_fail="AIS jobs written"),
    Test("burst_below_rise", "unit", "burst", ["+cases=below_rise,rise_at_floors", "+intents=1"]),
    Test("burst_below_rise_neg", "unit", "burst", ["+cases=below_rise", "+bad_expect=2"],
         expect_fail="AIS jobs written"),
    Test("burst_floor_blocks", "unit", "burst", ["+cases=floor_blocks", "+intents=1"]),
    Test("burst_floor_blocks_neg", "unit", "burst", ["+cases=floor_blocks", "+bad_expect=3"],
         expect_fail="floor code"),
    Test("burst_notice_after", "unit", "burst", ["+cases=notice_after,notice_at_x", "+intents=1"]),
    Test("burst_notice_after_neg", "unit", "burst", ["+cases=notice_after", "+bad_expect=2"],
         expect_fail="AIS jobs written"),
    Test("burst_notice_data_peak", "unit", "burst", ["+cases=notice_data_peak", "+intents=1"]),
    Test("burst_notice_data_peak_neg", "unit", "burst", ["+cases=notice_data_peak", "+bad_expect=2"],
         expect_fail="AIS jobs written"),
    Test("burst_notice_kept", "unit", "burst",
         ["+cases=notice_kept,notice_kept_late,notice_kept_latest,notice_kept_join", "+intents=1"]),
    Test("burst_notice_kept_neg", "unit", "burst", ["+cases=notice_kept", "+bad_expect=1"], expect_fail="job record"),
    Test("burst_notice_kept_training", "unit", "burst", ["+cases=notice_kept_training", "+intents=1"]),
    Test("burst_notice_other", "unit", "burst", ["+cases=notice_other,notice_older", "+intents=1"]),
    Test("burst_notice_other_neg", "unit", "burst", ["+cases=notice_other", "+bad_expect=2"],
         expect_fail="AIS jobs written"),
    Test("burst_notice_order", "unit", "burst", ["+cases=notice_order_up,notice_order_down", "+intents=1"]),
    Test("burst_notice_order_neg", "unit", "burst", ["+cases=notice_order_down", "+bad_expect=2"],
         expect_fail="AIS jobs written"),
    Test("burst_notice_map", "unit", "burst", ["+cases=notice_map", "+intents=1"]),
    Test("burst_notice_map_neg", "unit", "burst", ["+cases=notice_map", "+bad_expect=2"],
         expect_fail="AIS jobs written"),
    Test("burst_notice_iq", "unit", "burst", ["+cases=notice_iq", "+intents=1"]),
    Test("burst_notice_iq_neg", "unit", "burst", ["+cases=notice_iq", "+bad_expect=1"], expect_fail="job record"),
    Test("burst_notice_reference", "unit", "burst",
         ["+model_check=1", "+cases=notice_after,notice_at_x,notice_data_peak,notice_kept,notice_kept_late,"
          "notice_kept_latest,notice_kept_join,notice_other,notice_older,notice_order_up,notice_order_down,"
          "notice_map,notice_iq"]),
    Test("burst_notice_reference_neg", "unit", "burst", ["+model_check=1", "+bad_expect=1", "+cases=notice_kept"],
         expect_fail="model check"),
    Test("pulse_cross", "unit", "pulse_cross"),
    Test("pulse_cross_seed", "unit", "pulse_cross", ["+scenario=random", "+seed=7", "+records=4000"]),
    Test("pulse_cross_unseparated", "unit", "pulse_cross", ["+scenario=random", "+unseparated"]),
    Test("pulse_cross_det_release", "unit", "pulse_cross", ["+scenario=det_release"]),
    Test("pulse_cross_close_records", "unit", "pulse_cross", ["+scenario=close_records"]),
    Test("small_resets", "unit", "small_resets", timeout=600),
    Test("pulse_cross_neg_sequence", "unit", "pulse_cross", ["+bad_expect=1"], expect_fail="sequence mismatch"),
    Test("pulse_cross_neg_cycle", "unit", "pulse_cross", ["+scenario=random", "+bad_expect=3"],
         expect_fail="cycle mismatch"),
    Test("pulse_cross_neg_rule", "unit", "pulse_cross", ["+scenario=rules", "+bad_expect=2"], expect_fail="rule"),
    Test("export", "unit", "export"),
    Test("export_neg_expect", "unit", "export", ["+bad_expect=1"], expect_fail="data"),
    Test("scheduler", "unit", "decode", ["+test=scheduler"]),
    Test("scheduler_neg_order", "unit", "decode", ["+test=scheduler", "+bad_expect=1"], expect_fail="order"),
    Test("scheduler_rx10", "unit", "decode", ["+test=scheduler_rx10"]),
    Test("scheduler_rx10_neg", "unit", "decode", ["+test=scheduler_rx10", "+bad_expect=1"], expect_fail="DROPPED_JOBS"),
    Test("engine", "unit", "decode", ["+test=engine"]),
    Test("engine_neg_trace", "unit", "decode", ["+test=engine", "+bad_expect=1"], expect_fail="trace mismatch"),
    Test("engine_stalls", "unit", "decode", ["+test=engine", "+grant_rate=40", "+packet_delay=4000"]),
    Test("engine_rx12", "unit", "decode", ["+test=engine_case", "+case=rx12"]),
    Test("engine_rx12_neg_late", "unit", "decode", ["+test=engine_case", "+case=rx12", "+packet_delay=200000"],
         expect_fail="limit"),
    Test("engine_rx15", "unit", "decode", ["+test=engine_case", "+case=rx15"]),
    Test("engine_runon", "unit", "decode", ["+test=engine_case", "+case=runon"]),
    Test("engine_report", "unit", "decode", ["+test=engine_case", "+case=report"]),
    Test("engine_report_neg_late", "unit", "decode", ["+test=engine_case", "+case=report", "+packet_delay=1000"],
         expect_fail="report timing"),
    Test("engine_report_neg_limit", "unit", "decode", ["+test=engine_case", "+case=report", "+packet_delay=200000"],
         expect_fail="limit"),
    Test("deframe", "unit", "decode", ["+test=deframe"]),
    Test("deframe_neg_bits", "unit", "decode", ["+test=deframe", "+bad_expect=1"], expect_fail="deframe mismatch"),
    Test("tones_bursts", "top", "top", ["+scenario=tones_bursts"], timeout=900),
    Test("strong_weak", "top", "top", ["+scenario=strong_weak"], timeout=900),
    Test("eth_stalls", "top", "top", ["+scenario=eth_stalls"], timeout=900),
    Test("dr3_reset_dsp", "top", "top", ["+scenario=dr3_reset_dsp"], timeout=900),
    Test("dr3_reset_det", "top", "top", ["+scenario=dr3_reset_det"], timeout=900),
    Test("dr3_job_fifo", "top", "top", ["+scenario=dr3_job_fifo"], timeout=2400),
    Test("dr7_rejoin", "top_rx_long", "top", ["+scenario=dr7_rejoin"], timeout=2400),
    Test("dr8_vde_group", "top", "top", ["+scenario=dr8_vde_group"], timeout=2400),
    Test("reset_eth_tx", "top", "top", ["+scenario=reset_eth_tx"], timeout=900),
    Test("reset_eth_rx", "top", "top", ["+scenario=reset_eth_rx"], timeout=900),
    Test("reset_adc_a", "top", "top", ["+scenario=reset_adc_a"], timeout=900),
    Test("reset_adc_b", "top", "top", ["+scenario=reset_adc_b"], timeout=900),
    Test("reset_adc_a_neg_value", "top", "top", ["+scenario=reset_adc_a", "+first_value_bias=1"],
         timeout=900, expect_fail="after the release returned"),
    Test("dr3_reset_det_neg_release", "top_rx_long", "top", ["+scenario=dr3_reset_det", "+release_shift=-1"],
         timeout=900, expect_fail="gave result 1, expected 0"),
    Test("regmap_walk", "top", "top", ["+scenario=regmap_walk"], timeout=900),
    Test("regmap_walk_neg_reset", "top", "top", ["+scenario=regmap_walk", "+walk_bias=1"],
         timeout=900, expect_fail="SCRATCH reset value"),
    Test("reset_adc_a_skew", "top", "top", ["+scenario=reset_adc_a", "+IDDRX2F_RST_SKEW_PS=70000"],
         timeout=900),
    Test("reset_adc_a_neg_skew", "top_rx_long", "top", ["+scenario=reset_adc_a", "+IDDRX2F_RST_SKEW_PS=100000"],
         timeout=900, expect_fail="capture"),
    Test("dr2_repeat", "top", "top", ["+scenario=dr2_repeat"], timeout=900),
    Test("dr4_lost_adc", "top", "top", ["+scenario=dr4_lost_adc"], timeout=900),
    Test("dr4_lost_adc_skew", "top", "top", ["+scenario=dr4_lost_adc", "+IDDRX2F_RST_SKEW_PS=70000"],
         timeout=900),
    Test("dr4_lost_adc_neg_skew", "top", "top", ["+scenario=dr4_lost_adc", "+IDDRX2F_RST_SKEW_PS=100000"],
         timeout=900, expect_fail="capture"),
    Test("dr6_pps_handover", "top", "top", ["+scenario=dr6_pps_handover"], timeout=900),
    Test("pps_holdover", "top", "top", ["+scenario=pps_holdover"], timeout=900),
    Test("pps_extra_edge", "top", "top", ["+scenario=pps_extra_edge"], timeout=900),
    Test("pps_extra_edge_neg_count", "top_rx_long", "top", ["+scenario=pps_extra_edge", "+bad_expect=1"],
         timeout=900, expect_fail="after the extra edge"),
    Test("pps_extra_edge_neg_due", "top_rx_long", "top", ["+scenario=pps_extra_edge", "+bad_expect=2"],
         timeout=900, expect_fail="not declared lost"),
    Test("phy_reset", "top", "top", ["+scenario=phy_reset"], timeout=900),
    Test("phy_reset_neg_hold", "top_rx_long", "top", ["+scenario=phy_reset", "+bad_expect=1"],
         timeout=900, expect_fail="eth_rst_n released"),
    Test("stats_tx_hold", "top", "top", ["+scenario=stats_tx_hold"], timeout=900),
    Test("stats_tx_hold_neg_drops", "top", "top", ["+scenario=stats_tx_hold", "+bad_expect=1"],
         timeout=900, expect_fail="STATS_DROPS"),
    Test("adc_rejoin", "top", "top", ["+scenario=adc_rejoin"], timeout=900),
    Test("slip_restarts", "top", "top", ["+scenario=slip_restarts"], timeout=900),
    Test("top_neg_channel", "top", "top", ["+scenario=tones_bursts", "+model_channel_bias=1"],
         timeout=900, expect_fail="mismatch"),
    Test("top_neg_stats", "top_rx_long", "top", ["+scenario=tones_bursts", "+model_nf_bias=1"],
         timeout=900, expect_fail="statistics mismatch"),
    Test("top_neg_adc_pins", "top", "top", ["+scenario=tones_bursts", "+adc_swap_edges=1"],
         timeout=900, expect_fail="capture A"),
    Test("rx_single", "top", "top", ["+scenario=rx_single"], timeout=2400),
    Test("rx_collisions", "top_rx_long", "top", ["+scenario=rx_collisions"], timeout=2400),
    Test("rx3_two_sector", "top", "top", ["+scenario=rx3_two_sector"], timeout=2400),
    Test("rx_asm_iq", "top", "top", ["+scenario=rx_asm_iq"], timeout=2400),
    Test("rx_lost_a", "top", "top", ["+scenario=rx_lost_a"], timeout=2400),
    Test("rx4_map_change", "top", "top", ["+scenario=rx4_map_change"], timeout=2400),
    Test("rx5_threshold_copy", "top", "top", ["+scenario=rx5_threshold_copy"], timeout=2400),
    Test("rx_export_hold", "top_rx_long", "top", ["+scenario=rx_export_hold"], timeout=2400),
    Test("rx_export_hold_neg_record", "top_rx_long", "top", ["+scenario=rx_export_hold", "+bad_expect=1"],
         timeout=2400, expect_fail="no record for slot"),
    Test("rx_export_hold_neg_drops", "top_rx_long", "top", ["+scenario=rx_export_hold", "+bad_expect=2"],
         timeout=2400, expect_fail="STATS_DROPS"),
    Test("rx2_arrival", "top", "top", ["+scenario=rx2_arrival"], timeout=2400),
    Test("rx2_arrival_ppm", "top_rx_long", "top", ["+scenario=rx2_arrival_ppm"], timeout=2400),
    Test("rx9_dsp_reset", "top_rx_long", "top", ["+scenario=rx9_dsp_reset"], timeout=2400),
    Test("rx9_dsp_reset_neg", "top_rx_long", "top", ["+scenario=rx9_dsp_reset", "+bad_expect=1"],
         expect_fail="DROPPED_JOBS", timeout=2400),
    Test("rx9_dsp_reset_neg_iq", "top_rx_long", "top", ["+scenario=rx9_dsp_reset", "+bad_expect=2"],
         expect_fail="IQ packet of entry 1", timeout=2400),
    Test("rx16_late_pulse", "top_rx_long", "top", ["+scenario=rx16_late_pulse"], timeout=2400),
    Test("rx16_late_pulse_neg_count", "top_rx_long", "top", ["+scenario=rx16_late_pulse", "+bad_expect=1"],
         expect_fail="pulse 19", timeout=2400),
    Test("rx16_late_pulse_neg_hold", "top_rx_long", "top", ["+scenario=rx16_late_pulse", "+bad_expect=2"],
         expect_fail="holdover 0", timeout=2400),
    Test("rx16_late_pulse_neg_early", "top_rx_long", "top", ["+scenario=rx16_late_pulse", "+pulse_delay_pairs=128"],
         expect_fail="no virtual pulse", timeout=2400),
    Test("rx17_remap_floor", "top_rx_long", "top", ["+scenario=rx17_remap_floor"], timeout=2400),
    Test("rx17_remap_floor_neg", "top_rx_long", "top", ["+scenario=rx17_remap_floor", "+bad_expect=1"],
         expect_fail="expected 2", timeout=2400),
    Test("rx_first_floors", "top", "top", ["+scenario=rx_first_floors"], timeout=2400),
    Test("rx_first_floors_neg", "top_rx_long", "top", ["+scenario=rx_first_floors", "+bad_expect=1"],
         expect_fail="entry 5 (bin 150)", timeout=2400),
    Test("rx_data_peaks", "top", "top", ["+scenario=rx_data_peaks"], timeout=2400),
    Test("rx_data_peaks_neg", "top_rx_long", "top", ["+scenario=rx_data_peaks", "+bad_expect=1"],
         expect_fail="JOBS reads", timeout=2400),
    Test("rx_rise_after_weak", "top", "top", ["+scenario=rx_rise_after_weak"], timeout=2400),
    Test("rx_rise_after_weak_neg", "top_rx_long", "top", ["+scenario=rx_rise_after_weak", "+bad_expect=1"],
         expect_fail="JOBS reads", timeout=2400),
    Test("rx_weak_after_peak", "top", "top", ["+scenario=rx_weak_after_peak"], timeout=2400),
    Test("rx_weak_after_peak_neg", "top_rx_long", "top", ["+scenario=rx_weak_after_peak", "+bad_expect=1"],
         expect_fail="JOBS reads", timeout=2400),
    Test("rx_weak_after_peak_neg_rise", "top_rx_long", "top", ["+scenario=rx_weak_after_peak", "+bad_expect=2"],
         expect_fail="opened by a rise", timeout=2400),
    Test("rx_floor_blocks", "top", "top", ["+scenario=rx_floor_blocks"], timeout=2400),
    Test("rx_floor_blocks_neg", "top_rx_long", "top", ["+scenario=rx_floor_blocks", "+bad_expect=1"],
         expect_fail="JOBS reads", timeout=2400),
    Test("rx_collision_latency", "top", "top", ["+scenario=rx_collision_latency"], timeout=2400),
    Test("rx_collision_latency_neg", "top_rx_long", "top", ["+scenario=rx_collision_latency", "+bad_expect=1"],
         expect_fail="latency", timeout=2400),
    Test("export_budget_flood", "top", "top", ["+scenario=export_budget_flood"], timeout=900),
    Test("export_budget_flood_neg", "top_rx_long", "top",
         ["+scenario=export_budget_flood", "+floods=1", "+budget_bias_bytes=-2048"],
         expect_fail="held frames beyond the budget", timeout=900),
    Test("top_neg_rx_ring", "top_rx_long", "top", ["+scenario=rx_single", "+model_ring_bias=1"],
         timeout=900, expect_fail="ring word mismatch"),
    Test("top_neg_rx_arrival", "top_rx_long", "top", ["+scenario=rx_single", "+arrival_bias_ns=1000"],
         timeout=2400, expect_fail="from the flag's pin time"),
    Test("top_neg_rx_job", "top_rx_long", "top", ["+scenario=rx_single", "+model_job_bias=1"],
         timeout=2400, expect_fail="job record mismatch"),
    Test("top_neg_rx_iq", "top_rx_long", "top", ["+scenario=dr8_vde_group", "+model_iq_bias=1"],
         timeout=2400, expect_fail="IQ mismatch"),
    Test("top_neg_rx_trace", "top_rx_long", "top", ["+scenario=rx3_two_sector", "+model_trace_bias=1"],
         timeout=2400, expect_fail="engine trace mismatch"),
    Test("fourstate_smoke", "top", "top_icarus", timeout=900),
    Test("rx_float", "model", "rx_float", timeout=600),
    Test("rx_model", "model", "rx_model", ["--receive"], timeout=900),
    Test("rx_noise_floors", "model", "rx_noise", ["--noise-floors"], timeout=600),
    Test("sens_short", "model", "sensitivity", ["short"], timeout=600),
    Test("full", "full", "full", timeout=4200),
    Test("sens_short_neg_level", "model", "sensitivity", ["short", "--chains", "float", "--plant", "level"],
         timeout=600, expect_fail="float chain against the reference"),
]


# BUILD AND RUN
class Cores:
    def __init__(self, total):
        self.free = total
        self.total = total
        self.cond = threading.Condition()

    def take(self, count):
        count = min(count, self.total)
        with self.cond:
            while self.free < count:
                self.cond.wait()
            self.free -= count
        return count

    def give(self, count):
        with self.cond:
            self.free += count
            self.cond.notify_all()


def run_command(cmd, log, timeout, cwd=ROOT):
    """Run cmd with its output in log; returns (rc, timed_out)."""
    with open(log, "ab") as out:
        out.write(("$ " + " ".join(str(c) for c in cmd) + "\n").encode())
        out.flush()
        proc = subprocess.Popen([str(c) for c in cmd], cwd=cwd, stdout=out,
                                stderr=subprocess.STDOUT, start_new_session=True)
        try:
            return proc.wait(timeout=timeout), False
        except subprocess.TimeoutExpired:
            os.killpg(proc.pid, signal.SIGKILL)
            proc.wait()
            return -1, True


def missing_files(paths):
    return [p for p in paths if not (ROOT / p).exists()]


def library_args(prefix_y="-y"):
    args = []
    for d in RTL_DIRS:
        if (ROOT / d).is_dir():
            args += [prefix_y, str(ROOT / d)]
    return args


def packages():
    return sorted(str(p.relative_to(ROOT)) for p in (ROOT / "rtl" / "gen").glob("*_pkg.sv")) \
        if (ROOT / "rtl" / "gen").is_dir() else []


def ordered_sources(build):
    """Packages first, then the build's own files, without repeats."""
    seen, out = set(), []
    for p in packages() + build.sources:
        if p not in seen and p.endswith((".sv", ".v")):
            seen.add(p)
            out.append(p)
    return out


def build_model(folder, log, cores):
    if missing_files(["model/cpp/Makefile", "model/cpp/osier_model.h"]):
        return None, "bit-exact model not present (model/cpp/Makefile, osier_model.h)"
    folder.mkdir(parents=True, exist_ok=True)
    rc, late = run_command(["make", "-C", ROOT / "model/cpp", f"OUT={folder}", f"-j{cores}"],
                           log, 600)
    libs = sorted(folder.rglob("*.a"))
    if rc != 0 or late or not libs:
        why = "timed out" if late else f"exit status {rc}"
        return None, f"model build failed, {why} (see {log.relative_to(ROOT)})"
    return libs, None


class Builder:
    def __init__(self, cores):
        self.cores = cores
        self.lock = threading.Lock()
        self.results = {}
        self.events = {}
        self.model = None
        self.model_lock = threading.Lock()

    def get_model(self):
        with self.model_lock:
            if self.model is None:
                folder = BUILD / "model"
                if folder.exists():
                    shutil.rmtree(folder)
                folder.mkdir(parents=True)
                taken = self.cores.take(4)
                try:
                    self.model = build_model(folder, folder / "build.log", taken)
                finally:
                    self.cores.give(taken)
            return self.model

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
            result = self.build(key)
        except Exception as exc:   # a crashed build is a failed build
            result = (None, f"build crashed: {exc}")
        with self.lock:
            self.results[key] = result
        event.set()
        return result

    def build(self, key):
        spec = BUILDS[key]
        folder = BUILD / key
        if folder.exists():
            shutil.rmtree(folder)
        folder.mkdir(parents=True)
        log = folder / "build.log"
        absent = missing_files(spec.sources + spec.cpp)
        if absent:
            return None, "missing " + ", ".join(absent)
        sources = [str(ROOT / p) for p in ordered_sources(spec)]
        incdirs = [f"-I{ROOT / 'tests/common'}"]

        if spec.kind == "py":
            return [sys.executable, ROOT / spec.top], None

        if spec.kind == "make":
            return ["make", "--no-print-directory", "-C", ROOT, spec.top], None

        if spec.kind == "icarus":
            exe = folder / "sim.vvp"
            cmd = ["iverilog", "-g2012", "-o", exe, "-s", spec.top, "-Y", ".sv", "-Y", ".v",
                   f"-I{ROOT / 'tests/common'}"] + library_args() \
                + [f"-D{d}" for d in spec.defines] \
                + [f"-P{spec.top}.{p}" for p in spec.params] + sources
            taken = self.cores.take(1)
            try:
                rc, late = run_command(cmd, log, spec.timeout * TIMEOUT_SCALE)
            finally:
                self.cores.give(taken)
            if late:
                return None, f"build timed out after {spec.timeout} s"
            if rc != 0 or not exe.exists():
                return None, f"build failed (see {log.relative_to(ROOT)})"
            return ["vvp", "-n", exe], None

        cmd = ["verilator", "--build", "--Mdir", folder / "obj", "--top-module", spec.top,
               "-O3", "--x-assign", "fast", "--x-initial", "unique"] + VERILATOR_FLAGS \
            + library_args() + incdirs + [f"-D{d}" for d in spec.defines] \
            + [f"-G{p}" for p in spec.params]
        if spec.kind == "sv":
            cmd += ["--binary", "--timing", "-j", str(spec.cores)] + sources
        else:
            cmd += ["--cc", "--exe", "--timing", "-j", str(spec.cores),
                    "-CFLAGS", f"-std=c++17 -O2 -I{ROOT / 'tests/common'} -I{ROOT / 'model/cpp'}"]
            if spec.model:
                libs, why = self.get_model()
                if libs is None:
                    return None, why
                cmd += ["-LDFLAGS", " ".join(str(l) for l in libs)]
            cmd += sources + [str(ROOT / p) for p in spec.cpp]
        cmd += ["-o", "sim"]
        taken = self.cores.take(spec.cores)
        try:
            rc, late = run_command(cmd, log, spec.timeout * TIMEOUT_SCALE)
        finally:
            self.cores.give(taken)
        exe = folder / "obj" / "sim"
        if late:
            return None, f"build timed out after {spec.timeout} s"
        if rc != 0 or not exe.exists():
            return None, f"build failed (see {log.relative_to(ROOT)})"
        return [exe], None


def verdict(test, rc, late, text):
    """Return (passed, detail) from a finished run."""
    lines = text.splitlines()
    fails = [l for l in lines if l.startswith("FAIL")]
    passes = [l for l in lines if l.startswith("PASS")]
    if late:
        return False, f"timed out after {test.timeout * TIMEOUT_SCALE} s"
    if test.expect_fail:
        if not fails:
            return False, "negative case was not caught" + (f" ({passes[-1]})" if passes else "")
        if not any(test.expect_fail.lower() in l.lower() for l in fails):
            return False, f"caught for another reason: {fails[0][:160]}"
        return True, "caught: " + fails[0][:140]
    if fails:
        return False, fails[0][:200]
    if rc != 0:
        tail = lines[-1][:160] if lines else "no output"
        return False, f"exit status {rc}: {tail}"
    if not passes:
        return False, "no PASS line"
    return True, passes[-1][5:][:160]


def known_misses():
    """Tests that fail for a reason listed in tests/known_misses.tsv."""
    path = ROOT / "tests" / "known_misses.tsv"
    misses = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 2 or not fields[1].strip():
            raise SystemExit(f"tests/known_misses.tsv line {number}: expected a test name and a reason")
        misses[fields[0].strip()] = fields[1].strip()
    unknown = sorted(set(misses) - {t.name for t in TESTS})
    if unknown:
        raise SystemExit(f"tests/known_misses.tsv names no such test: {', '.join(unknown)}")
    return misses


def run_test(test, builder):
    start = time.time()
    cmd, why = builder.get(test.build)
    if cmd is None:
        return "fail", why, time.time() - start
    folder = BUILD / "runs" / test.name
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    log = folder / "run.log"
    taken = builder.cores.take(1)
    try:
        rc, late = run_command(cmd + test.args, log, test.timeout * TIMEOUT_SCALE)
    finally:
        builder.cores.give(taken)
    text = log.read_text(errors="replace")
    ok, detail = verdict(test, rc, late, text)
    return ("pass" if ok else "fail"), detail, time.time() - start


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("suite", choices=["unit", "top", "top_rx_long", "model", "full", "all", "coverage", "gate"])
    parser.add_argument("-k", dest="pattern", default="")
    parser.add_argument("-j", dest="jobs", type=int, default=CORES)
    parser.add_argument("--threshold", type=float, default=90.0, help="coverage: least share of RTL lines hit, %%")
    parser.add_argument("--reuse", action="store_true", help="coverage: merge the data of the last run again")
    args = parser.parse_args()

    # RELEASE SUITES
    if args.suite in ("coverage", "gate"):
        sys.path.insert(0, str(ROOT / "tests"))
        if args.suite == "coverage":
            from cov import coverage as suite
        else:
            from gate import gate as suite
        return suite.main(sys.modules[__name__], args)

    # The receive scenarios and the longer negative runs that CI has no time
    # for run with the full-length suite.
    wanted = {"all": {t.suite for t in TESTS} - {"full"}, "full": {"full", "top_rx_long"}}.get(args.suite, {args.suite})
    selected = [t for t in TESTS if t.suite in wanted and args.pattern in t.name]
    if not selected:
        print("no test matches")
        print("0 passed, 1 failed")
        return 1
    BUILD.mkdir(parents=True, exist_ok=True)
    builder = Builder(Cores(args.jobs))
    counts = {"pass": 0, "fail": 0, "miss": 0}
    lock = threading.Lock()
    misses = known_misses()

    def work(test):
        try:
            state, detail, seconds = run_test(test, builder)
        except Exception as exc:
            state, detail, seconds = "fail", f"runner error: {exc}", 0.0
        # A listed miss that fails is counted apart; one that passes fails
        # the run, so that the list is brought up to date.
        if test.name in misses:
            if state == "fail":
                state, detail = "miss", f"{detail}  [known miss: {misses[test.name]}]"
            else:
                state, detail = "fail", f"listed as a known miss but passed ({detail})"
        with lock:
            counts[state] += 1
            print(f"{state.upper():4} {test.name:24} {seconds:7.1f} s  {detail}", flush=True)

    # builds need threads of their own while tests wait on them
    with ThreadPoolExecutor(max_workers=max(len(selected), 1)) as pool:
        list(pool.map(work, selected))

    line = f"{counts['pass']} passed, {counts['fail']} failed"
    if counts["miss"]:
        line += f", {counts['miss']} known misses"
    print(line)
    return 1 if counts["fail"] else 0


if __name__ == "__main__":
    sys.exit(main())
