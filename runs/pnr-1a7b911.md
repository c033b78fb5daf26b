# Place and route of the complete image, 1a7b911

We ran `make pnr SEED=n` for seeds 1 to 10 side by side on the netlist of 1a7b911 (`make synth`, clean key),
with the floorplan of b181488. The RTL holds the burst detector's two-least floors and quiet-antenna rise
(0d3ef9a, cc722a3), the registered control paths (07604d8 to 96551c5) and the IQ exporter's delayed head
write (07713a6). The image packs to 70,914 TRELLIS_COMB (84 %), 60,693 TRELLIS_FF (72 %), 181 DP16KD,
70 MULT18X18D and 8 DCCA. The machine carried the ten runs and up to five test and review jobs at once.

| Seed | det_clk MHz | dsp_clk MHz | eth_tx_clk MHz | router1 s |
|---|---|---|---|---|
| 1 | not routed | | | stopped after 4,042 s, 20,198 arcs left |
| 2 | 83.07 | 79.43 | 143.33 | 2,791 |
| 3 | 73.07 | 61.61 | 148.04 | 1,416 |
| 4 | 90.60 | 72.70 | 146.93 | 2,879 |
| 5 | not placed | | | stopped in strict legalisation after 52 min |
| 6 | not routed | | | stopped after 3,818 s, 53,173 arcs left |
| 7 | 90.93 | 78.24 | 137.99 | 2,802 |
| 8 | not placed | | | stopped in strict legalisation after 52 min |
| 9 | 78.99 | 73.70 | 135.34 | 2,812 |
| 10 | 77.02 | 83.79 | 152.74 | 3,937 |

Targets are 76.8 MHz for det_clk, 102.4 for dsp_clk and 125 for eth_tx_clk. No seed meets dsp_clk, and no
seed reaches the figures of the b181488 image of record (det_clk 83.74 and dsp_clk 90.55 MHz on seed 5).
Seed 7 has the best det_clk, and is the image the checks below were run on (`build/pnr/170b7d88ac553301`).
Seed 10, the last to finish, has the best dsp_clk (83.79 MHz) with det_clk 77.02, and was not checked.

## Causes

- dsp_clk. On seeds 2, 7, 9 and 10 the path starts at one of the new per-target request registers of the
  register bus (`regs_bus`) and runs through the read select of the statistics unit, which gathers the
  trim and channelizer settings of both antennas, into `u_stats.bus_ack` (11.9 to 13.6 ns, routes of 2.1 to
  4.6 ns). The request register sits by the control block, and its loads lie on both sides of the split, so
  the path crosses the die twice. On seeds 3 and 4 it runs inside `u_time_base`, from `virtual_last` through
  the pulse decision into `utc_pending` (13.8 to 16.2 ns), with two routes of 4 to 6 ns because the time
  base's flops are pulled toward both antennas. The next fix is a request register on each side of the split
  for the targets there, an answer registered on each side, and the time base's 32-bit UTC compare taken
  a cycle ahead.
- det_clk. The IQ exporter's head write no longer appears. Seeds 7 and 9 are limited by the exporter's
  exponent search into the `pkt_req` enable (11.0 to 12.7 ns), seed 2 by engine 1's deframer.
- Router. Router1 took 2,790 to 3,940 s on five seeds and left 20,000 to 53,000 arcs on two more after
  3,800 to 4,050 s, against 917 to 1,746 s for b181488. The registered paths add about 1,000 flops, and the
  ten runs shared the machine with the tests, so the share of each cause was not separated. Seeds 5 and 8
  stayed in the static placer's strict legalisation, as seven of ten seeds of 55ddd56 did.

An earlier run of seeds 2, 5, 8, 9 and 10 on a35f2e5 (the same RTL without 07713a6, 7c4e290 and 96551c5)
gave det_clk 71.30 to 89.27 and dsp_clk 64.16 to 90.33 MHz, with the exporter's head write limiting
det_clk on seeds 5 and 8 (11.2 and 14.0 ns), which led to 07713a6. A single seed-5 run of the registered
control paths alone (96551c5, without the burst detector changes) reached det_clk 86.73 and dsp_clk
94.47 MHz.

## Seed 7

```
clock                            target MHz achieved MHz  result
adc_a_clk                            102.41       257.60  pass
adc_b_clk                            102.41       378.79  pass
det_clk                               76.80        90.93  pass
dsp_clk                              102.41        78.24  FAIL
eth_rxc                              125.00       159.49  pass
eth_tx_clk                           125.00       137.99  pass
floorplan: split at column 69, 60 left, 61 right, 129 centre RAM and multiplier cells checked
hold: 0 hold or min-time violation lines in the log
```

| Check | Result |
|---|---|
| `tools/hold_check.py` | PASS, 6 clocks |
| `tools/global_check.py` | PASS: rst_det_bridge 1.060 + 0.395 = 1.455 ns, rst_dsp_bridge 1.056 + 0.395 = 1.451 ns, bound 2.000 ns |
| `tools/cdc_check.py` (routed) | FAIL, 10 faults, the ten untimed rows (PLL lock, LUT RAM reads, clock controls), as on b181488 |
| `tools/io_budget.py` | FAIL on the two RGMII receive rows left open; 1PPS routes 5.329, 2.427 and 4.976 ns against 9.766 |
| `ecppack --compress` | packs, 1,903,748 bytes (not a release bitstream, dsp_clk fails) |

| Clock | b181488 seed 5 | 1a7b911 seed 7 |
|---|---|---|
| det_clk | 83.74 | 90.93 |
| dsp_clk | 90.55 | 78.24 |
| eth_tx_clk | 166.00 | 137.99 |

![placement of seed 7](placement-1a7b911.png)

The picture is `tools/placement_png.py` on seed 7's routed netlist: antenna A blue, antenna B red, statistics
and time base green, host port orange, the receive side among the grey.

## Not run

`make seeds`, `make release`, the full-length runs, coverage and the gate-level smoke test on this RTL.
