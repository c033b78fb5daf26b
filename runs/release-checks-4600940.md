# Coverage and gate-level run of 4600940

We ran `tests/run.py coverage -j 4` and `tests/run.py gate -j 2` side by side in a clean export of 4600940,
whose RTL is that of bc8245c, at a machine load of about 10 on 15 cores, with place-and-route runs beside them.

```
coverage: RTL lines 5655 of 5943, 95.15 %, threshold 90.0 %, 65 files
coverage: 76 runs, 91 data files, 2097 s
1 passed, 0 failed
```

The coverage suite takes every unit and top-level test of CI that runs a Verilator build, without the
negative cases, as in `runs/coverage-3697206.md`. It grew from 61 to 76 runs with the tests of the 1PPS
monitor, the job rule, the PHY reset, the statistics intake, the export budget and the capture taps. The
files with the fewest lines hit:

| File | Lines hit | Share |
|---|---|---|
| `rtl/ddc/ddc_halfband.sv` | 36 of 117 | 30.8 % |
| `rtl/ddc/ddc_halfband_mac.sv` | 63 of 97 | 64.9 % |
| `rtl/capture/trim.sv` | 13 of 18 | 72.2 % |
| `rtl/det/iq_exporter.sv` | 354 of 435 | 81.4 % |
| `rtl/ddc/ddc_mixer.sv` | 65 of 75 | 86.7 % |

```
gate: netlist of 89de7852d0e36832: 110051 cells, 74 MB of Verilog
gate: netlist build 941 s
gate: netlist run 15 s for 170.0 us
gate: netlist equal to the RTL: 18 frames, 33 lines compared
gate: 1211 s
1 passed, 0 failed
```

The gate-level smoke run is the scenario of `runs/gate-2f40cf6.md` on the synthesized netlist of this RTL.
The Icarus four-state run is CI's `fourstate_smoke`. Not run at this commit: the full-length runs (`make full`).
