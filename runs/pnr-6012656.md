# Place and route of the complete image, fcb5973 to bc8245c

We ran the committed flow (`make pnr SEED=n`: static placer, every clock from the LPF, the floorplan of
e1fe8f5) on four netlists, each synthesized from a clean key by `make synth`, with the seeds side by side on
one machine. The image packs at 83 % of the LUTs in every one of them, and the router, not the placer, bounds
the run: one seed in eleven finished routing in the time we gave it.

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
single bits of the pulse records and the job FIFO's read data) and the reset bridges whose routed delay
exceeds the 8.000 ns bound of an Ethernet crossing (`u_host.core.rx_link.any_rst` 10.598 ns, the eth_rx reset
synchronizer's input 9.892 ns, `u_host.core.tx_link.any_rst` 8.448 ns).

![placement of 6012656 seed 2](placement-6012656.png)

The picture is `tools/placement_png.py` on seed 2's routed netlist: antenna A blue, antenna B red, statistics
and time base green, host port orange, the receive side among the grey.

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
| 841b9ea, 2 | 59.97 / 55.16 / 111.40 | routing, 63,978 arcs left after 5,444 s |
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

(filled in below when its seeds end)

## Not run

The crossing check with the tool's later fixes, the I/O budget and ecppack on a bc8245c image; seeds 2 to 4 of
6012656 to the end.
