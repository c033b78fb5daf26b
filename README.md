# osier-vdes

osier-vdes is the FPGA image of a two-antenna maritime VHF monitor front end
for an LFE5U-85F, speed grade 8, in the CABGA554 package, together with the
board's pin, bank and clock plan. Each antenna's 14-bit ADC is sampled at
204.8 Msps in the second Nyquist zone, mixed to baseband, decimated by 16 to
12.8 Msps and channelized into 512 channels of 25 kHz at 50 ksps. Power and
noise floor are tracked on all 1,024 channel streams every slot. Sixteen
host-mapped channels of each antenna go into rings, a burst detector opens
jobs on them, two GMSK diversity engines decode AIS from both antennas, and
ASM and VDE bursts are exported as two-antenna IQ. Everything leaves through
a gigabit UDP port that also carries the host's register traffic. The RTL is
SystemVerilog in the subset that Yosys (read_slang), Verilator and Icarus
accept.

The image now holds every unit of the product on the board's real pinout.
It synthesizes and packs, but the complete image has not yet been placed
and routed: at 86 % of the device's LUTs no placement finished (see Open).

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | the design from ADC pins to UDP packets: rates, widths, latency, sizes and margins, resets and failures |
| `doc/units.rst` | streams between units and the bit-exact arithmetic of every stage, the receive side included |
| `doc/interface.rst` | UDP packet formats, command repeats and the register map |
| `doc/clocks_resets.rst` | PLLs, clocks, crossings and the reset tree |
| `doc/pinout.rst` | pin and bank plan by side |
| `doc/io_budgets.rst` | ADC capture window, RGMII skew and 1PPS paths |
| `doc/filters.rst` | decimator and prototype filters with their achieved figures |
| `doc/models.rst` | floating-point and bit-exact models, stimulus generator, power match, sensitivity |
| `doc/design_review.rst` | review findings, their fixes and the tests that cover them |
| `runs/` | records of synthesis, place-and-route, sensitivity, full-load, crossing and CI runs |

## Build and test

The flow uses Yosys 0.69 with read_slang, nextpnr-ecp5 0.11, ecppack,
Verilator 5, Icarus Verilog 13, g++ and Python 3 with numpy. `.ci/run`
installs whatever a new machine lacks and then calls the test command:

    make test

`make test` lints the RTL, checks the generated tables, runs the model and
tool tests, the unit tests and the short top-level testbench, checks the pin
plan, synthesizes and packs the whole image and runs the planted-fault
check. It prints each stage's time, writes it to `build/ci_times.txt`, and
ends with a line `ci: N passed, N failed, N known misses`. A test listed in
`tests/known_misses.tsv` with its reason is counted as a known miss when it
fails, and fails the run when it passes, so the list is kept exact.

| Target | What it does |
|---|---|
| `make synth`, `make pack` | synthesis of the whole image, packing on the LPF |
| `make pnr SEED=n` | full place and route with the floorplan and every clock constrained |
| `make seeds` | seeds 1 to 4 side by side, judged by the committed-seed rule |
| `make bitstream` | ecppack of the committed seed |
| `make ooc UNIT=name` | one unit alone, out of context, at its clock plus a third |
| `make faults` | the planted-fault table of `tests/cases/faults.tsv` |
| `make sensitivity` | packet error rate against level on both model chains, cases (a) to (e), all cores |
| `make fullload-rtl` | the receive RTL fed with bit-exact channel samples, 75 real slots of full load |
| `make full` | full-length top-level runs (rates, full load, mixed load, failover) and the long receive scenarios |
| `make release` | every result from committed files, from a clean checkout |

`build/` may be a link to a cache folder. Each stage keys its output folder
by a hash of its inputs and tool versions, so a stage is redone when the
content of its inputs changes.

## Status

The figures below name the commit and run they come from. The first image
(capture, mixer, channelizer, statistics and Ethernet) was placed and routed
at 83a9d3f (`runs/seeds-83a9d3f.md`); the complete image has been
synthesized and packed, not placed. CI figures come from `.ci/run` on a
fresh clone of c419673 with an empty HOME. The review findings and
their state are in `doc/design_review.rst`.

### Met

| Item | Figure |
|---|---|
| Complete image packs on the pin plan | 47880c7: 79,302 of 83,640 LUT and carry cells (94.8 %), 66,396 flip-flops (79.4 %), 185 of 208 DP16KD (88.9 %), 70 of 156 MULT18X18D, 42 I/O; `make pack` fails above 100 % of any resource |
| First image placed and routed (83a9d3f) | seeds 1 to 4 meet every clock, dsp_clk 115.11 to 121.94 MHz against 102.4; 33,721 LUT and carry cells (40 %); bitstream 1,046,947 bytes |
| Hold check | `tools/hold_check.py` passes seeds 1 to 4 of 83a9d3f and fails a shift register routed with global promotion off (`tests/tools/test_hold_check.py`), so nextpnr's hold analysis is shown to work on this device |
| Sensitivity, bit-exact against float (20 % PER, 168-bit messages, 1,008 messages a level) | 499d432: (a) both antennas -96.90 and -96.77 dBFS (+0.13 dB, 8.1 dB SNR in 25 kHz); (b) +/-1 kHz offsets +0.18 dB; (d) A's noise 20 dB above B's +0.22 dB, float no worse than B alone (-94.34 against -94.37); (e) -0.2 dBFS tone in another channel +0.29 dB. 2295d65: (a) +0.14 dB, (e) +0.35 dB. Sigma 0.05 to 0.11 dB (`runs/sensitivity-*.md`) |
| Full load, bit-exact model | 20 loaded real slots from unloaded floors, 16 AIS entries on both antennas: 320 of 320 decoded at -80 and at -87 dBFS, no drop (c37cd63) |
| Full load, receive RTL fed with bit-exact channel samples (`make fullload-rtl`) | 0a54eb4: 20 slots at -87 dBFS, 320 of 320 on both sides, every packet and counter equal to the model; ac090e9: 75 slots (one epoch) at -80 dBFS, 1,200 of 1,200, `DROPPED_JOBS` and `JOB_FIFO_DROPS` 0, 3 packets reported from another path than the model's (`runs/fullload-*.md`) |
| Rates at real slot length | `full_rates` (8342765): 12.8 Msps out of each decimator and 1,333 or 1,334 words in a slot on each of the 512 channels of both antennas (50 ksps), 2,673 frames equal to the model (`runs/full-e2c5fb7.md`) |
| Receive-side unit tests against the specification and the bit-exact model | all 29 pass at be34a52: rings, burst detector, job FIFO, dsp copies, time stamps (16 records), scheduler (RX-10), engines per symbol (RX-12, RX-15), deframer, export queue |
| Receive scenarios at the top level, RTL equal to the bit-exact model | in CI: `rx3_two_sector` (RX-3), `dr8_vde_group` (DR-8), `rx_asm_iq`, `rx4_map_change` (RX-4), `rx5_threshold_copy` (RX-5) and `rx_lost_a` pass, every ring word, job record, engine trace value and packet equal to the model; `dr7_rejoin` (DR-7) passes in the longer suite (630fb0c); `rx_single` and `rx2_arrival` decode every message equal to the model and miss only on arrival time (Open) |
| Register map through the UDP port | `regmap_walk`: every register's reset value, write and read-back, refused writes, 3,700 unmapped accesses and every rule where two requests meet |
| Domain resets | each domain reset alone by the host (eth_rx and eth_tx included), with a register access in the first cycle after the release timed by the testbench |
| Review rows | SR-a, DR-1, DR-7, DR-8, DR-14, DR-16, DR-17, DR-21 to DR-24, SR-b, SR-c and RX-3 to RX-7, RX-10, RX-12, RX-15, RX-18, RX-19 closed with their tests |
| Units out of context (seed 1, seed 2) | rings 172.47/136.82 and 176.03/124.91 MHz (dsp/det against 136/102.4); burst_detect 152.30 and 150.31 (136); job_fifo, pulse_cross and det_copies above 180; iq_exporter 120.31 and 111.27 (102.4); export_queue 198.57 and 198.65 (166); host_core eth_rx_clk 186.50 and 192.46 (166) |
| CI | `.ci/run` on a fresh clone of c419673: 97 passed, 0 failed, 3 known misses, in 992 s (unit 142, top 796, faults 43, synth 500, models 421) |
| Planted faults | 6 of 6 caught (`tests/cases/faults.tsv`, two drawn in the receive RTL) |

### Open

These are the known issues of this image. Each has its reason.

| Item | State and reason |
|---|---|
| Complete image placed and routed | not done. At 86 % of the LUTs (8b14339) the static placer did not finish legalisation in 61 minutes and the analytic placer did not finish refinement in 55 minutes on a machine at load 22 to 37 (`runs/pnr-8b14339.md`). The image is now at 94.8 %, so no clock, hold, crossing or floorplan figure exists for it |
| Area | the receive side is far over the plan's estimates: `det_decode` (scheduler and both engines) 20,538 LUT4 and 3,328 CCU2C at 557c247 against about 9,500 LUTs, because each engine carries a full per-path datapath with double-buffered stage registers; `burst_detect` 4,768 LUT and carry cells against 3,500; `iq_exporter` alone 2,995 LUT4 against 2,500 for framing, stamps and IQ export. Next steps: one datapath for both engines' contexts and single-buffered stages |
| `det_decode` timing | 57.15 MHz out of context at 4f7e8de against 102.4; the read-window fix of c18c2dd and the later commits were not placed |
| Time of arrival | arrivals from the engine's timing estimate lie up to 5.1 us from the pin time (`rx_single` -4.0 to +5.1 us, `rx2_arrival` -2.4 to -3.2 us) against the testbench's 833 ns. The RTL equals the model, and A and B agree within 3.8 ns around a pulse, but in holdover they differ by one 833 ns step. The specification gives no bound for the engine's estimate yet. Listed in `tests/known_misses.tsv` |
| Dropped bursts at the top level through the pins | `full_load` was stopped after slot 1 (10 of 16 decoded, with the engine before its revision); not rerun at real length on the present RTL |
| Mixed load, export rate at the RGMII pins, worst export case | `full_mixed` and `full_export_worst` stopped after slot 1; no export rate measured |
| Failover with decoding at full load, 1PPS lost at full load | `full_failover_a`/`_b` stopped after slot 1, no status packet within 21 ms of the loss by then; `full_pps` cannot reach a missing pulse within a run (one second is 37.5 slots) |
| Sensitivity at the present commit | the full run is from 499d432 (cases a, b, d, e) and 2295d65 (a, e); later detector rules (clean least, eight-frame floors) were not rerun beyond the short check; case (c) has no bit-exact figure because `osier_rx` cannot hold an antenna down; the runs set `ENERGY_THRESHOLD` 0xFFFF (energy detection off) and `CORRELATION_THRESHOLD` 0x78 |
| CI time | 992 s on a fresh clone of c419673 against the 1,200 s budget, with the machine otherwise idle. Ten receive scenarios run in CI and seven more (`rx_collisions`, `rx_export_hold`, `rx2_arrival_ppm`, `dr7_rejoin` and three negatives) in the `top_rx_long` suite, which `make full` and `make release` run; that suite was not run at c419673 |
| `dr3_job_fifo` (DR-3) | after the det reset the RTL ring of a newly mapped entry holds a signal sample where the model holds the reset map's word; the testbench's timing of the map copy or the rings are at fault, not yet found. Listed in `tests/known_misses.tsv` |
| Review rows still open | DR-3, DR-15 (crossing check on a routed image), RX-1, RX-2, RX-8, RX-9, RX-11, RX-13, RX-14, RX-16, RX-17: tests not yet written or not passing, as the table says |
| Clock crossings | `tools/cdc_check.py` bounds the timed arcs of the first image (34f8324) and fails on 6 untimed rows (sample-FIFO LUT RAM reads, edge-clock stop, CLKDIVF reset); the receive side's rows are in `constraints/crossings.tsv` but no routed image checks them |
| I/O budgets | ADC and RGMII figures partly assumed; the ECP5 RGMII receive window is open; `tools/io_budget.py` does not exist |
| Release runs | line coverage and the gate-level smoke test are not written (`make release` fails on them) |
| Map mark with both antennas down | the burst detector sees marks only through the ring words, so a mark in a frame where both antennas are down is missed |
| Statistics block RAM, host port area | 16 DP16KD against the estimate of 6 (194 bits per stream); host port about 3,790 LUT4 against 3,000 |
| Stated limits | in-band sine above -0.12 dBFS clips at `u1` (DR-18); NCO words off the 3,125 Hz grid give spurs up to -72.2 dBc (DR-13); trim gain kept at unity (DR-20) |
| ECP5 simulation models | DELAYF step, IDDRX2F slip and reset hand-over, ECLKSYNCB stop latency and DP16KD narrow modes follow Lattice's behaviour as documented, not silicon |

