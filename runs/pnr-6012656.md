# Place and route of the complete image, fcb5973 to bc8245c

We ran the committed flow (`make pnr SEED=n`: static placer, every clock from the LPF, the floorplan of
e1fe8f5) on four netlists, each synthesized from a clean key by `make synth`, with the seeds side by side on
one machine. The image packs at 83 % of the LUTs in every one of them, and the router, not the placer, bounds
the run: two of the sixteen seeds finished routing in the time we gave them, both seed 2.

| Netlist | What it adds | TRELLIS_COMB | TRELLIS_FF | DP16KD | MULT18X18D |
|---|---|---|---|---|---|
| fcb5973 | the engine_report and burst_detect timing fixes since 1e993e3 | 69,162 | 59,506 | 181 | 70 |
| 6012656 | the 1PPS monitor, job rule, PHY reset, statistics intake, budget credit and export queue fixes | 69,435 | 59,521 | 181 | 70 |
| 841b9ea | the 1PPS monitor's timer restarting at 1 | 69,337 | 59,521 | 181 | 70 |
| bc8245c | the capture sequencer's registered tap compares | 69,721 | 59,633 | 181 | 70 |

## 6012656 seed 2, routed

This is the first complete image that meets det_clk. Placement took about 20 minutes (SA 578 s) and routing
2,607 s. `flow/pnr_check.py`:

```
clock                            target MHz achieved MHz  result
adc_a_clk                            102.41       196.27  pass
adc_b_clk                            102.41       307.31  pass
det_clk                               76.80        78.81  pass
dsp_clk                              102.41        77.80  FAIL
eth_rxc                              125.00       157.06  pass
eth_tx_clk                           125.00       154.30  pass
floorplan: split at column 69, 51 left, 51 right, 125 centre RAM and multiplier cells checked
hold: 0 hold or min-time violation lines in the log
```

The dsp_clk path runs from the register block's delay tap settings (`dsp_regs`, tile 64,62) through the
capture sequencer's seven tap compares, placed at tile 97,83, to antenna A's sequencer state at tile 3,88. Of
its 12.85 ns, 2.98 and 4.16 ns are two routes across the die:

```
Info:   clk-to-q  0.40  0.40 Source ...TRELLIS_FF_Q.Q                         rtl/top/dsp_regs.sv:54
Info:    routing  2.98  3.37 Net ... (64,62) -> (97,83)                       rtl/capture/capture_seq.sv:153
Info:    routing  4.16  8.67 Net ... (98,83) -> (5,78)
Info:      setup  ...  12.85 Source ...TRELLIS_FF_Q.DI                        rtl/capture/capture_seq.sv:84
```

bc8245c registers each compare and counts a step against the setting less one, so the sequence keeps its
cycles. `capture_taps` checks every lane's MOVE pulses against its setting (passes on both versions, and
fails on a copy whose compare lags a cycle).

The other sign-off checks on this image:

| Check | Result |
|---|---|
| `tools/hold_check.py` | PASS, no hold or min-time violation, 6 clocks |
| `tools/io_budget.py` | FAIL on the two RGMII receive IDDRX1F rows left open in the budget note, every other row within its budget; 1PPS routes 4.916, 3.516 and 2.701 ns against 9.766 |
| `tools/cdc_check.py` (tool of 841b9ea) | FAIL, 308 faults, listed below |
| `ecppack --compress` | packs, 1,871,500 bytes (not a release bitstream, dsp_clk fails) |

The crossing faults are 279 unlisted arcs (66 into the IQ exporter's time stamp and 73 into and out of engine
0, between dsp_clk and det_clk, 34 from eth_tx_clk into the Ethernet register bridge's held read data, and
single bits of the pulse records and the job FIFO's read data), five listed rows not found under their names,
and eight reset nets whose routed delay exceeds the 8.000 ns bound of an Ethernet crossing
(`u_host.core.rx_link.any_rst` 10.598 ns, the eth_rx reset synchronizer's input 9.892 ns, the eth_tx one's
8.876 ns and `u_host.core.tx_link.any_rst` 8.448 ns, each both ways). The crossing tool's later fixes trace the unlisted arcs to a multiplier that nextpnr times
on the wrong clock, to tool faults and to rows under old names, and leave 29 faults on this image and 11 on
841b9ea's (`runs/crossings-841b9ea.md`).

![placement of 6012656 seed 2](placement-6012656.png)

The picture is `tools/placement_png.py` on seed 2's routed netlist: antenna A blue, antenna B red, statistics
and time base green, host port orange, the receive side among the grey.

## 841b9ea seed 2, routed

Seed 2 of 841b9ea routed after 6,723 s of router1 (placement SA 948 s). It misses both internal clocks:

```
adc_a_clk                            102.41       279.88  pass
adc_b_clk                            102.41       325.95  pass
det_clk                               76.80        71.40  FAIL
dsp_clk                              102.41        71.18  FAIL
eth_rxc                              125.00       161.79  pass
eth_tx_clk                           125.00       131.10  pass
hold: 0 hold or min-time violation lines in the log
```

Its dsp_clk path is the same tap compare, this time from antenna B's sequencer (tile 116,90) to antenna A's
(tile 2,40), with a 4.49 ns route from column 68 to column 3, which bc8245c removes. Its det_clk path runs from
`engine_report`'s held record (tile 19,77) through the report's select (tile 70,25) into `export_writer`, with
3.37 and 3.13 ns routes; in 6012656 seed 2 det_clk met at 78.81 MHz, so this path depends on the placement.
`tools/hold_check.py` passes, `tools/io_budget.py` fails only on the two open RGMII receive rows (1PPS 5.484,
2.838 and 3.121 ns against 9.766), every reset net lies within its bound, `tools/cdc_check.py` of 841b9ea gives
282 faults (271 unlisted arcs, the five rows not found), and ecppack packs 1,866,268 bytes.

## Seeds that did not finish

| Netlist, seed | Placement estimate det_clk / dsp_clk / eth_tx_clk (MHz) | State when ended |
|---|---|---|
| fcb5973, 1 | 60.27 / 55.79 / 101.45 | routing, 270,570 arcs left after 4,801 s |
| fcb5973, 2 | 60.93 / 71.46 / 153.63 | routing, 248,089 arcs left after 4,859 s |
| fcb5973, 3 | 66.21 / 60.27 / 120.47 | routing, 183,321 arcs left after 5,005 s |
| fcb5973, 4 | | static placer in strict legalisation for over 90 minutes |
| 6012656, 1 | | routing, 284,858 arcs left after 3,373 s |
| 6012656, 3 | | routing, 75,043 arcs left after 5,134 s |
| 6012656, 4 | | strict legalisation for over 50 minutes |
| 841b9ea, 1 | 62.04 / 55.41 / 129.85 | routing, 278,369 arcs left after 2,918 s |
| 841b9ea, 3 | 63.53 / 63.55 / 132.47 | routing, 295,088 arcs left after 3,094 s |
| 841b9ea, 4 | 59.36 / 59.36 / 85.24 | routing, 281,137 arcs left after 3,353 s |

Two side runs of 6012656, seeds 5 and 6, were ended in placement to free their cores for bc8245c.

## Routing congestion

A side run of fcb5973 seed 1 with nextpnr's router2 and its congestion map (`--router2-heatmap`) shows where
the routing runs short. The overuse fell to 5,284 wires at iteration 17 and then rose again, to 14,425 at
iteration 28, as router2 did on 1e993e3. At iteration 26 the overused wires lie in columns 0 to 23 (antenna A's
chain) and 48 to 63 (the left of the centre band) and hardly right of column 72. The nets with the most
overused wires are `rst_det`, `domain_down[2]` and `por_dsp`, fabric-routed resets of thousands of
flip-flops, and after them the engines' and the IQ exporter's control. nextpnr promoted only the six clocks to
the global network. The static placer spreads every group at the image's own utilisation (COMB 82.7 % against
its 70 % target), so the dense centre-left has no room to give.

## bc8245c

None of bc8245c's seeds routed. Seeds 1, 2 and 4 placed in 8 to 9 minutes of SA and were ended after about
5,900 s of router1 with 271,054 to 297,956 arcs left; seed 3 stayed in strict legalisation for 80 minutes.

| Seed | Placement estimate det_clk / dsp_clk / eth_tx_clk (MHz) | State when ended |
|---|---|---|
| 1 | 62.72 / 59.58 / 128.11 | routing, 297,956 arcs left after 5,958 s |
| 2 | 68.35 / 62.79 / 163.11 | routing, 292,753 arcs left after 5,916 s |
| 3 | | strict legalisation for 80 minutes |
| 4 | 70.16 / 58.27 / 152.04 | routing, 271,054 arcs left after 5,800 s |

## Not run

Every check on a bc8245c image, which none of its seeds produced; seeds 1, 3 and 4 of 6012656 and 841b9ea to
the end.
