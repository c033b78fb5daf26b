# Line coverage of 3697206

We measured the line coverage of the RTL under `rtl/` with `tests/run.py coverage` on a clean export of
3697206, on 2 cores of the shared machine at a load of 28 to 32 on 15 cores. The run took 4,330 s (72 minutes)
of wall clock, builds included.

```
TEST_BUILD=.../cov-3697206 python3 tests/run.py coverage -j 2
coverage: RTL lines 5478 of 5789, 94.63 %, threshold 90.0 %, 65 files
coverage: 61 runs, 74 data files, 4330 s
1 passed, 0 failed
```

## Method

The suite takes every unit and top-level test of the CI that runs a Verilator build, without the negative
cases, which repeat a scenario against a biased model. That is 27 top-level scenarios and 34 unit tests. Each
build is verilated with `--coverage-line` and `--flatten`, and each run writes its counters to its own file.
`verilator_coverage --write` merges the 74 files and `--write-info` turns the result into an lcov trace. A line
counts as hit when any coverage point on it ran. The testbench, `sim/ecp5` and the bit-exact model are not
counted.

The unit mains never call `final()`, so the suite places the counter write in the model's destructor of each
coverage build. A build that fails, a run that times out (twice the test's own limit) or leaves no data file,
an unparsed line of the trace, and an RTL file holding a module that no build read all fail the suite. Test
verdicts are printed but do not decide it: `rx_single` and `dr3_job_fifo` failed their own checks as in CI,
and their data still counts.

## Result

| Runs merged | Lines hit | Share of 5,789 lines |
|---|---|---|
| 27 top-level scenarios | 5,446 | 94.07 % |
| 34 unit tests | 4,583 | 79.17 % |
| all 61 | 5,478 | 94.63 % |

Seven files hold no statement that Verilator counts (`crossing_reset`, `ddc_multiplier`, `host_port`,
`rgmii_rx_io`, `rgmii_tx_io`, `clock_gen` and the two packages) and are left out of the total. Every other file
not listed below is at 100 %.

| File | Hit | Lines | Share | Lines not hit |
|---|---|---|---|---|
| `rtl/ddc/ddc_halfband.sv` | 36 | 117 | 30.8 % | 21-128, 243-248 |
| `rtl/ddc/ddc_halfband_mac.sv` | 63 | 97 | 64.9 % | 20-63, 116, 193-198 |
| `rtl/capture/trim.sv` | 13 | 18 | 72.2 % | 22-27 |
| `rtl/det/iq_exporter.sv` | 365 | 455 | 80.2 % | 212-241, 306, 511-577, 624-658, 689-692, 717-721, 757-765, 822 |
| `rtl/ddc/ddc_mixer.sv` | 65 | 75 | 86.7 % | 148-153, 170-175 |
| `rtl/capture/capture_seq.sv` | 110 | 124 | 88.7 % | 132-133, 152-156, 182-183, 197-201 |
| `rtl/top/reset_ctrl.sv` | 24 | 27 | 88.9 % | 54-56 |
| `rtl/host/stats_packer.sv` | 62 | 68 | 91.2 % | 86-87, 118-121 |
| `rtl/host/packet_builder.sv` | 334 | 362 | 92.3 % | 28 lines of the cut-record and flush paths |
| `rtl/det/engine_deframe.sv` | 141 | 147 | 95.9 % | 231-239 |
| 14 more files | | | 96.9 to 99.7 % | 1 to 5 lines each |

The lines not hit fall into three groups:

- Functions whose lines show no hits although their results are used, because Verilator evaluates them at
  elaboration. We traced this for the tap and digit tables of both half-band forms, which make up most of
  the misses in `ddc_halfband.sv` and `ddc_halfband_mac.sv`. The mixer's factor function and the reset
  stretch of `reset_ctrl` look the same but were not traced.
- Saturation branches that the CI stimulus never reaches: the rounding limits of the trim (its gain is kept
  at unity) and of both half-band forms.
- Recovery and limit paths that no CI scenario drives, as far as we read them: queue states of the IQ
  exporter with more than one job under one head and exports ended by their length limit, a record cut by
  an eth_tx reset inside an export word, the deframer's time-outs, a delay-tap move with nonzero taps and a
  FIFO slip in the restart states of the capture sequencer. We did not trace each line to its cause.

## Seen failing

| Case | Output |
|---|---|
| threshold above the figure (`--reuse --threshold 95`) | `FAIL coverage: line coverage 94.63 % is below 95.0 %` |
| data file of `rx4_map_change` moved away (`--reuse`) | `FAIL coverage: rx4_map_change: no coverage data in .../runs/rx4_map_change` |
| first top-level coverage build, before the internal signal that one scenario reads was kept public | `FAIL coverage: dr4_lost_adc: build failed` |

With the file back, `--reuse` passed again at 94.63 %.

## Not checked

Only line coverage was measured, not toggle, branch or expression coverage. The receive scenarios of the
longer suite and the full-length runs were not included, and neither were the negative cases. Commits after
3697206 changed the receive RTL, so the figure belongs to 3697206 alone.
