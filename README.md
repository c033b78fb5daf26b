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

The image holds every unit of the product on the board's real pinout. It
packs at 81 % of the device's LUT4 and 73 % of its flip-flops. Its image
of record, seed 5 of 838c81c, meets every clock but dsp_clk, which reaches
91.70 MHz against 102.4 (see Open), with det_clk at 89.06 MHz.

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | the design from ADC pins to UDP packets: rates, widths, latency, sizes and margins, resets and failures |
| `doc/units.rst` | streams between units and the bit-exact arithmetic of every stage, the receive side included |
| `doc/interface.rst` | UDP packet formats, command repeats and the register map |
| `doc/clocks_resets.rst` | PLLs, clocks, crossings and the reset tree |
| `doc/pinout.rst` | pin and bank plan by side |
| `doc/io_budgets.rst` | ADC capture window, RGMII skew, 1PPS paths, ADC SPI and MDIO |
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
plan, synthesizes and packs the whole image, checks that the first flop of
every listed synchronizer feeds only its second, and runs the planted-fault
check. It prints each stage's time, writes it to `build/ci_times.txt`, and
ends with a line `ci: N passed, N failed, N known misses`. A test listed in
`tests/known_misses.tsv` with its reason is counted as a known miss when it
fails, and fails the run when it passes, so the list is kept exact. Eight
top-level negative runs of 290 s or more, each a check run on its bad input,
run with `make full` rather than in CI: `pps_extra_edge_neg_due`,
`pps_extra_edge_neg_count`, `top_neg_stats`, `top_neg_rx_ring`,
`reset_adc_a_neg_skew`, `export_budget_flood_neg`, `phy_reset_neg_hold`
and `dr3_reset_det_neg_release`.

| Target | What it does |
|---|---|
| `make synth`, `make pack` | synthesis of the whole image (`flow/synth.py`: `synth_ecp5 -nowidelut`, with the synchronous resets of four flip-flops or fewer taken into the data input), packing on the LPF |
| `make crossings` | the synchronizer structure rules of `tools/cdc_check.py` on the synthesized image |
| `make pnr SEED=n` | full place and route with the floorplan and every clock constrained (`ROUTER=router2` to route with router2) |
| `make seeds` | seeds 1 to 4 side by side, judged by the committed-seed rule |
| `make bitstream` | ecppack of the committed seed |
| `make ooc UNIT=name` | one unit alone, out of context, at its clock plus a third |
| `make faults` | the planted-fault table of `tests/cases/faults.tsv` |
| `make sensitivity` | packet error rate against level on both model chains, cases (a) to (f), all cores |
| `make model` | the Murphi models of the host command protocol (needs Rumur, Debian package `rumur`), outside CI |
| `python3 tests/run.py coverage`, `gate` | RTL line coverage of the CI tests, and the smoke test on the synthesized netlist |
| `make fullload-rtl` | the receive RTL fed with bit-exact channel samples, 75 real slots of full load |
| `make full` | full-length top-level runs (rates, full load, mixed load, failover), the long receive scenarios and the longer negative runs |
| `make release` | every result from committed files, from a clean checkout |

`build/` may be a link to a cache folder. Each stage keys its output folder
by a hash of its inputs and tool versions, so a stage is redone when the
content of its inputs changes.

## Status

The figures below name the commit and run they come from. The RTL and
synthesis flow of the present commit are those of 838c81c (synthesis key
`49b7838be7291f59`), and its layout figures come from seeds 3 and 5 of that
netlist (`runs/pnr-838c81c.md`). The RTL before the pulse-record steps and
the synthesis of small resets was placed and routed at 02a786f
(`runs/pnr-02a786f.md`); the first image (capture, mixer, channelizer,
statistics and Ethernet) met every clock on four seeds at 83a9d3f
(`runs/seeds-83a9d3f.md`). CI figures come from `.ci/run` on a fresh clone
of 63a7c63 with an empty HOME; the present commit differs from it in
documents and run records only.
The review findings and their state are in `doc/design_review.rst`.

### Met

| Item | Figure |
|---|---|
| Complete image packs on the pin plan | 838c81c: 67,810 of 83,640 LUT4 (81 %) and 61,741 flip-flops (73 %) in the packer's count (`runs/pnr-838c81c.md`); at 02a786f 72,686 TRELLIS_COMB cells (86.9 %) with the LUT RAM and carry cells, 181 of 208 DP16KD (87.0 %), 70 of 156 MULT18X18D, 8 DCCA (`runs/pnr-02a786f.md`); `make pack` fails above 100 % of any resource |
| Complete image placed and routed | 838c81c, seed 5 of the committed flow: adc_a_clk 345.30, adc_b_clk 187.44, det_clk 89.06, eth_rxc 159.36 and eth_tx_clk 157.58 MHz against 102.4, 102.4, 76.8, 125 and 125, dsp_clk 91.70 (Open); seed 3: det_clk 82.47, dsp_clk 87.80; hold check passes; `global_check` passes (1.419 ns against 2.000); every block in its region; the bitstream packs (1,910,503 bytes, not a release image). Router1 took 4,442 and 5,338 s, and every one of five seeds passed the placer's strict legalisation (`runs/pnr-838c81c.md`, with its placement picture). At 02a786f, before the pulse-record steps and the synthesis of small resets, seeds 3 and 6 reached dsp_clk 72.64 and 78.08 MHz (`runs/pnr-02a786f.md`) |
| Design defects mended, each with a test that fails on the earlier RTL | the 1PPS monitor counts only pulses and decides the loss, and holdover follows it (`pps_extra_edge`, `stats_extra_edge`, `stats_unmarked`, `stats_half_edge`); one job per AIS burst before the first floors (`rx_first_floors`, `burst_first_floors`) and for a burst that never lifts its group, whose data peaks opened further jobs (`rx_data_peaks`, `burst_data_peaks`), with a burst's end now taken from 32 frames in a row below the threshold after a high frame (`burst_dip`); a burst that lifts its group inside the hold-off of a job that a weak burst's training peak opened now opens its own job, on an antenna that has been below the fall threshold for 32 frames in a row since that opening (`rx_rise_after_weak`, `burst_below_rise`, `burst_quiet`, `burst_peak_window`); a floor is the larger of the leasts of two interleaved sets of aligned eight-frame blocks, so one low window no longer sets it and noise alone opens no job at the reset threshold (`rx_floor_blocks`, `burst_floor_blocks`, and the noise check of `rx_model`: no job in 40,000 frames on eight entries, noise 2.56 dB below the threshold, where the former rule opened one); `eth_rst_n` released 1,024,000 dsp_clk cycles after `por_dsp` (`phy_reset`, `reset_ctrl_phy`); no statistics word taken while eth_tx is in reset (`stats_tx_hold`, `host_stats_reset`); the export credit saturates at -4,096 and +4,096 bytes (`export_budget_flood`, `host_budget`); the export queue compares on the second synchronizer flop, and `make crossings` fails a first flop that feeds logic (12 faults on the earlier netlist); each AIS job's engine returns an end notice with the frame of the bit that ended its first good frame, and a training peak that starts after it opens a job inside the hold-off, so a weak burst after a weak burst's peak job is decoded (`rx_weak_after_peak`, `burst_notice_*`, and the two-burst check of `rx_model`); a good frame is reported when its path ends, so the messages of a two-sector collision leave within 5 ms of their end flags while the third path runs on (`rx_collision_latency`, `engine_report`) |
| First image placed and routed (83a9d3f) | seeds 1 to 4 meet every clock, dsp_clk 115.11 to 121.94 MHz against 102.4; bitstream 1,046,947 bytes |
| Sensitivity, bit-exact against float (20 % PER, 168-bit messages, 1,008 messages a level) | ad385c3, every case within 0.5 dB: (a) both antennas -96.84 and -96.63 dBFS (+0.21 dB, 8.41 dB SNR in 25 kHz); (b) +/-1 kHz offsets +0.23 dB; (c) A down, B alone -93.99 and -93.89 dBFS (+0.10 dB); (d) A's noise 20 dB above B's +0.15 dB and no worse than B alone in either chain (-94.14 against -93.89 dBFS bit-exact); (e) -0.2 dBFS tone in another channel +0.34 dB; the image at its reset thresholds -96.69 dBFS bit-exact. Sigma 0.04 to 0.07 dB (`runs/sensitivity-ad385c3.md`) |
| Time of arrival | the specification bounds the engine's estimate as 5.49 + 416.7 + 83.3 ns + 3.29 sigma(SNR), from 736 messages of the bit-exact chain; the training tone's Hann window holds the clean estimate within 0.51/24 frame over job starts where the flat window moved it by -4.2 to +13.3/24 frame; `rx_single`, `rx2_arrival` and `rx2_arrival_ppm` meet it at the pins, for example +137 ns at -50 dBFS and -1,530 ns at -88 dBFS, A and B equal in holdover (055baaf) |
| Dropped bursts, receive RTL fed with bit-exact channel samples (`make fullload-rtl`) | e1fe8f5: 75 real slots at -80 dBFS from unloaded floors, 1,200 of 1,200 decoded, `DROPPED_JOBS` and `JOB_FIFO_DROPS` 0, every packet and counter equal to the model (`runs/fullload-e1fe8f5.md`) |
| Dropped bursts, mixed load and export rate at the pins, full length | e1fe8f5, slots 1 to 5 with the bursts 1.5 ms before each slot's pin time (Open): `full_load` 80 of 80, no drop, 2.26 Mb/s at the RGMII pins; `full_mixed` 30 of 30 one-slot and both five-slot messages and 220 IQ packets, 19.68 Mb/s; `full_export_worst` 400 IQ packets, 34.44 Mb/s; everything equal to the model (`runs/full-e1fe8f5.md`) |
| Rates at real slot length | `full_rates`: 12.8 Msps out of each decimator and 49.99 to 50.03 ksps on each of the 512 channels of both antennas |
| Failover at full load | a lost ADC clock reported in the status packet and register within 4.00 us of the last edge; 80 of 80 messages decoded through the loss; the antenna up again 1.024 ms after its clock returns, with no reload; after the rejoin every message of the next slots uses both antennas in the slot-0 runs (`runs/full-e1fe8f5.md`) |
| Host command protocol | Murphi models of the messages and of `host_control` cycle by cycle pass (1,681,317 and 6,614,232 states) and all 28 planted faults give their counterexample (`make model`, 438 s, 18d55a4); the two RTL faults they led to (a repeat of another operation count, a bus answer after the time-out) are fixed and tested by `host_repeats` |
| Register map and domain resets | `regmap_walk` over the whole map through the UDP port; each domain reset alone by the host with an access in the first cycle after its release |
| Receive scenarios at the top level, RTL equal to the bit-exact model | in CI: `rx_single`, `rx3_two_sector` (RX-3), `dr8_vde_group` (DR-8), `rx_asm_iq`, `dr3_job_fifo` (DR-3), `rx4_map_change` (RX-4), `rx5_threshold_copy` (RX-5), `rx2_arrival` (RX-2), `rx_lost_a`; in the longer suite `rx16_late_pulse` (RX-16), `dr7_rejoin` (DR-7) and `rx2_arrival_ppm` (SR-d) |
| Units out of context | `det_decode` 104.71 MHz (d05c699, seed 1, against 102.4); `burst_detect` 143.82 and 137.49 on seeds 1 and 2 with the end notices (0cf387f, against 136); `det_top` 96.32 and 108.54 on seeds 1 and 2 (bce216e, against 102.4, so seed 1 misses); `iq_exporter` 122.47 (e5f1f86, seed 1, against 102.4); `det_copies` 432.90 (47dde22); `time_base` 142.63 (3145ef0, seed 1); `packet_builder` 196.70 and `host_core` 174.43, 192.09 and 153.63 on eth_tx, eth_rx and dsp (7cbdf3e, against 166, 166 and 136); `export_queue` 195.69 and 239.52 (1ec287e, eth_tx and det); rings 174.89 and 124.53 (6a62e0a, dsp and det); `det_stamp` 135.30 (seeds 1 and 2) |
| Receive-side area, module alone | the four engine stages 7,095 to 4,152 LUT and carry cells per engine; the engine core 10,172 to 8,543 flip-flops; `det_stamp` 1,845 to 1,105 and `iq_exporter` 4,775 to 4,113 LUT and carry cells; `burst_detect` 4,768 to 3,890 (2f84129 to the present, `runs/ooc-rx-*.md`) |
| Release checks | line coverage 95.17 % of 5,963 RTL lines, and the gate-level smoke test passes on the synthesized netlist (f2dafae, RTL of 42253a3); neither was run on the present RTL |
| CI | `.ci/run` on a fresh clone of 63a7c63 with an empty HOME, beside three to five place-and-route runs: 171 passed, 0 failed, 7 known misses, in 1,564 s (top 1,241, models 1,482, synth 1,372; `runs/ci-times.md`) |
| Planted faults | 6 of 6 caught (`tests/cases/faults.tsv`) |

### Open

These are the known issues of this image. Each has its reason.

| Item | State and reason |
|---|---|
| Complete image timing | dsp_clk misses its 102.4 MHz target on every layout, so there is no release bitstream. The image of record (838c81c seed 5) reaches 91.70 MHz, above the 90.55 MHz of the b181488 image, and seed 3 of the same netlist 87.80 MHz with det_clk at 82.47. Both are limited by the register bus's write into antenna A's trim settings, from `regs_a_bus` through the address decode of `u_dsp_regs` into `u_trim_a` (10.91 and 11.39 ns, 8.89 ns of it routing on seed 5); the next fix is to register the decoded write enables beside the trim unit. Seed 5's det_clk path runs from engine 1's `angle_next` into its tone store (11.23 ns). Out of context, `det_top` reaches 96.32 and 108.54 MHz on seeds 1 and 2 against 102.4 (bce216e) |
| Router and placer | router1 took 4,442 and 5,338 s on seeds 5 and 3 of 838c81c and 5,386 and 6,039 s on seeds 6 and 3 of 02a786f, against 2,790 to 3,940 s at 1a7b911; seeds 2, 6 and 14 of 838c81c were stopped in router1 with 67,397 to 196,574 arcs left. Router2 diverged on two placements of 02a786f (overuse lowest at about 22,000 wires, then rising). Three of eight seeds of 02a786f stayed in the static placer's strict legalisation for 30 to 65 minutes; after the synthesis of small resets took the clock and LSR classes from 389 to 182, all seven seeds of the new netlists passed it. `make seeds` needs every clock met and was not run |
| Crossing check on the routed images (DR-15) | the structure check of `make crossings` passes on the present netlist (87 crossings). `tools/cdc_check.py` on 838c81c seed 5 fails on eleven untimed rows only: the ten of earlier images (PLL lock outputs, sample-FIFO and job-FIFO LUT RAM reads, edge-clock stops and CLKDIVF resets) and the notice queue's LUT RAM read, which nextpnr does not time (`runs/pnr-838c81c.md`) |
| Pulse records after a det reset | a record with a new pulse count that enters the unit from about four dsp_clk cycles before to two after the dsp end leaves a det-only crossing reset arrives while the older record is being sent again, so det shows the new record over the record before the replaced newest (`pulse_cross_det_release`, a known miss, also in the unit before its timing change) |
| Pulse records against the unit before its timing change | with resets at random times, a record within about two dsp_clk cycles of a crossing reset's edge reaches det one value apart from the earlier unit, one value fewer when a det reset cuts it and one more when a holdover flip comes during the sending again (`pulse_cross_unseparated`, a known miss). The new unit equals the earlier one fed two cycles late in every det_clk cycle, and the two agree value for value when records keep 32 cycles from a reset request and 60 from its end (`pulse_cross`). Records 1 to 3 dsp_clk cycles apart are compared with the late unit and the record rule only, because the earlier unit's handshake can take another record of such a run (`pulse_cross_close_records`) |
| Synthesis of small synchronous resets (CR-21 to CR-23) | `flow/synth.py` counts a reset class by its R net alone, so enable-over-reset flip-flops and resets used at both polarities still leave classes of one to three flip-flops on LSR (10 flip-flops in 4 classes of the image; `small_resets`, a known miss). The script ends through `os._exit`, which drops the closing lines of `yosys.log`, and it does not itself fail when it finds no synchronous flip-flop; the recipe fails without a netlist |
| Units out of context (CR-26) | `make ooc` still synthesizes a unit with plain `synth_ecp5`, not through `flow/synth.py`, so the figures out of context are not from the image's synthesis |
| Global network delay | nextpnr and the ECP5 database give the global networks no delay, so the reset paths of rst_dsp and rst_det are reported without it. `global_check` holds each bridge within 2.000 ns of its DCCA and leaves 7.478 ns of dsp_clk and 10.733 ns of det_clk to the network, an open figure until it is measured; loads behind logic have no budget of their own (CR-6) |
| Job rule hold-off (CR-10) | the hold-off of a job opened by a rise in a burst's ramp-up ends 40 to 70 frames before a one-slot burst with four stuffing bits ends; whether it must reach the end is not settled |
| Floorplan check of multipliers (CR-9) | `pnr_check` checks multipliers against the RAM groups' columns only; a DSP block shared by two clocks is caught by `cdc_check`'s multiplier rule instead |
| Area | the receive side is still about three times the plan's estimates (LUT and carry cells from 79,166 at 2f84129 to 69,721 at bc8245c). Next steps: one stamp shared by det_decode and the IQ exporter, one operand bus between the interpolator and the product stage, and the centre band's congestion |
| Full-length load runs | the e1fe8f5 load, mixed and export runs had each slot's bursts 1.5 ms before the slot's pin time and -84 dBFS, 0.2 dB short of 10 dB above case (a); the testbench was corrected (273dc26) but the runs were not repeated. The five-slot runs of A's failover fail the rejoin check on 1 of 32 messages, a report from B's own path, which also happens with both antennas up; whether every message after a rejoin must come from both antennas' path is not settled. B's five-slot run with the corrected driver, and `full_pps` (over a second of simulated time, three to six hours here), were not run |
| `rx9_dsp_reset` (RX-9) | after a dsp reset det takes AIS jobs that start before frame 0 and the engines read frames written before the reset, reporting four messages with `DROPPED_JOBS` unchanged; the path from `ring_ok` to the scheduler is not yet traced. Known miss |
| `rx17_remap_floor` (RX-17) | a map mark keeps the floor period's running least, so an entry moved to a bin 12 dB louder keeps a quiet floor and its burst opens no job; the RTL equals the model, so the rule itself must restart the least. Known miss |
| `rx_noise_floors` | on 2 LSB rms of noise per ADC over eight AIS entries and 40,000 frames (bit-exact model of cc722a3), one floor period of entry 4 on antenna A (bin 30) sets `H` at 0.186 of the stream's mean eight-frame sum, against a bound of 0.2. The larger of two block leasts can still fall that low, and the noise then comes within 2.56 dB of the reset threshold, where the bound of 2 dB is met and no job opens. Known miss |
| Arrival bound in the field (RX-20, RX-21) | no packet carries the SNR that the bound needs, so a host cannot apply it per message; a same-channel burst from another sector moves the estimate beyond the bound in about half of such collisions (a floating-point check) |
| Map writes during the detector's frame work (RX-22) | burst_detect takes the map and thresholds as they change during its frame work, up to 1,024 cycles after a frame's last word, where the model takes them at the frame's read-out |
| 1PPS monitor and markers (CR-1) | a marker sampled a pair after its pin edge, exactly half a period after a pulse, counts at the time base and not at the monitor, which leaves the loss without holdover for half a period. With both antennas down the time base still holds over on its own timer once an edge has counted since the last pulse, so STATUS then shows 1PPS present and holdover together. Not run: whether a dsp reset taken while the 1PPS pin is high yields a false first marker |
| Job rule limits (CR-4, CR-16, CR-20) | a burst that does not lift its group is told from the burst before it only by that job's end notice. The hold-off keeps only its latest ignored peak for a notice that comes late, so when a later peak of the next burst comes before the notice it replaces the training peak (`burst_notice_kept_training`, a known miss; it needs a notice some 450 frames late). A job that a full job FIFO drops, or one in the notice queue at a reset, gives no notice and keeps its 1,200-frame hold-off. A job opened by a data or noise peak finds no start flag and ends some 47 bits after its start, and a later data peak of the same weak burst can then open another job. A burst within about 3 dB above the threshold can stay below the fall threshold for more than the 32 frames in mid-burst, and a training-like data peak then opens a second job (`burst_dip_weak`, a known miss at -78 to -76 dBFS in its scene; `burst_dip` passes at -75.8 dBFS). An antenna that returns in the first floor period blocks the exceptions until its own floors are set. The cases of CR-11 with an ordinary burst at -83 to -80 dBFS and of CR-12 with one antenna's first floors set in mid-burst were not written |
| Host port | during a long eth_tx outage the control block forms a status packet before the reply queue has room, so events that set while it waits leave in a second packet; `async_fifo` opens its write side on its own release rather than after seeing the far end released; the `rst_eth_rx` and `rst_eth_tx` synchronizers into dsp_clk in `osier_top` feed STATUS bits that `host_core` replaces, so synthesis removes them. The budget floor forgives reply debt beyond -4,096 bytes by design. A dsp reset between the time base's intake of a `UTC_SECONDS` write, or a statistics read in progress, and its answer leaves the request to the 512-cycle time-out rather than an error answer (found by reading the register bus, not run) |
| Collision of a short and a long message (CR-17) | the 64-bit run-on after a good frame ends the other paths, so a 72-bit message strong on A and a 168-bit one strong on B in one slot give one message (`engine_runon`, a known miss); the rule is the specification's, and the bit-exact model with a 400-bit run-on decodes both |
| UTC epochs in holdover | after a `UTC_SECONDS` write that changes which pulses are even seconds in holdover, the epoch number steps by two from the last anchored epoch and falls behind the even pulse's count (`stats_utc_holdover_epochs`, a known miss); the epoch starts follow the setting |
| End notice checks | holding the notice's frame at the first good frame while the reporter is busy for a whole step is not exercised by any case; notices made after a dsp reset reach the detector and are discarded, with no case written (CR-19) |
| CI time | the twenty-minute aim is missed: 1,747 s on an idle machine at b2472b3, 1,564 and 1,891 s beside place-and-route runs at 63a7c63 and 5885cc0. The unit, top and model stages share the machine's cores, and each has grown with the receive-side tests. The project's CI run of fc2c791 failed at 2,088 s because `sens_short` passed its 600 s time-out under that load, so every test now gets twice its time-out figure; `flow/ci.sh` fails a run past 3,600 s. Eight top-level negative runs were moved to the full-length suite |
| Other review rows | RX-11 and RX-14 have no test yet |
| I/O budgets | `tools/io_budget.py` on 838c81c seed 5 passes every routed row (1PPS to the adc_a_clk, adc_b_clk and dsp_clk synchronizers 6.921, 5.807 and 4.597 ns against 9.766) and fails on the RGMII receive IDDRX1F setup and hold rows, which `doc/io_budgets.rst` leaves open. The ADC SPI and MDIO budgets rest on assumed pin delays and are not read by it, and the SDIO turnaround leaves 0.23 ns between the FPGA's release (9.77 ns) and the assumed ADC drive (10 ns) |
| Testbench | `AdcDriver::restart` still resumes the waveform where it stopped, so scenarios that restart a clock other than the corrected failover runs see the returned antenna's signal late; `dr4_lost_adc` and `adc_rejoin` do not clear `EVENTS` before the loss and may pass on a routine status packet; `rx_export_hold`'s allowances for a record cut by the reset or discarded while export is off were not exercised |
| Map mark with both antennas down | the burst detector sees marks only through the ring words, so a mark in a frame where both antennas are down is missed |
| Statistics block RAM, host port area | 16 DP16KD against the estimate of 6 (194 bits per stream); host port about 3,980 LUT4 against 3,000 |
| Stated limits | in-band sine above -0.12 dBFS clips at `u1` (DR-18); NCO words off the 3,125 Hz grid give spurs up to -72.2 dBc (DR-13); trim gain kept at unity (DR-20) |
| ECP5 simulation models | DELAYF step, IDDRX2F slip and reset hand-over, ECLKSYNCB stop latency and DP16KD narrow modes follow Lattice's behaviour as documented, not silicon |
