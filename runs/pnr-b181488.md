# Place and route of the complete image, b181488

We ran `make pnr SEED=n` for seeds 1 to 10 side by side on one machine, on the netlist of the RTL of 42253a3
(`make synth`, clean key) with the floorplan of b181488. Every seed placed and routed. The RTL holds the
job-rule mend, rst_dsp and rst_det on global networks with the crossing links on the bridge outputs, the
burst detector's registered entry lookup and the engine report's registered bit count and base. The image
packs to 69,928 TRELLIS_COMB (83 %), 59,698 TRELLIS_FF (71 %), 181 DP16KD, 70 MULT18X18D and 8 DCCA.

| Seed | det_clk MHz | dsp_clk MHz | eth_tx_clk MHz | router1 s |
|---|---|---|---|---|
| 1 | 87.80 | 79.62 | 154.51 | 1,746 |
| 2 | 79.26 | 77.21 | 151.81 | 1,232 |
| 3 | 79.20 | 78.70 | 151.08 | 1,083 |
| 4 | 84.69 | 75.01 | 156.25 | 1,053 |
| 5 | 83.74 | 90.55 | 166.00 | 1,243 |
| 6 | 75.28 | 88.69 | 144.24 | 917 |
| 7 | 78.85 | 76.12 | 156.40 | 1,123 |
| 8 | 93.19 | 72.78 | 145.77 | 1,030 |
| 9 | 84.57 | 71.89 | 159.64 | 1,254 |
| 10 | 82.16 | 79.02 | 159.16 | 1,280 |

Targets are 76.8 MHz for det_clk, 102.4 for dsp_clk and 125 for eth_tx_clk. Every seed meets det_clk but
seed 6, none meets dsp_clk, and `flow/pnr_check.py` therefore fails every seed. Before this work the
figures stated for the complete image were det_clk 73.14 and dsp_clk 79.28 MHz (1e993e3). Seed 5 is above
both on both clocks and is the image the checks below were run on (`build/pnr/e4a818325a1aec33`).

## Causes and fixes

- Router runtime. Seeds of bc8245c ended with 270,000 to 300,000 arcs left after about 5,900 s of router1,
  with `rst_dsp` (9,408 loads) and `rst_det` (2,258) the nets with the most overused wires. On global
  networks through DCCAs, router1 finished 307,000 arcs in 917 to 1,746 s on every seed.
- dsp_clk. Seeds 7 and 8 of 55ddd56 reached 66.80 and 75.88 MHz on the burst detector's group scan, from
  the scanned entry through the map lookup to the enables of the head state (13.18 to 14.97 ns, four routes
  of about 3 ns). The lookup is now registered a cycle ahead.
- det_clk. The same seeds reached 73.95 and 73.36 MHz from `engine_report`'s path select through the bit
  count into `export_writer`, after a route of 4.73 to 5.03 ns. The count and the bit-word base are now taken
  a cycle behind path.
- Legalisation. Seven of ten seeds of 55ddd56 and nine of ten of 108473c stayed in the static placer's
  logic legalisation for 20 to 60 minutes. The 108473c netlist with the bc8245c floorplan passed it on three
  of four seeds and the present floorplan without its bridge region on both seeds tried. The bridge flops
  now get fixed sites in the logic tile nearest their DCCA (X67/Y2 and X66/Y2), and no seed hung.
- Floorplan. On seed 2 of 108473c four centre RAMs lay outside the centre, moved by the refinement's swaps
  with RAMs that had no region. Every RAM now has a region, and no seed shows a violation.

## Seed 5

```
clock                            target MHz achieved MHz  result
adc_a_clk                            102.41       368.19  pass
adc_b_clk                            102.41       289.35  pass
det_clk                               76.80        83.74  pass
dsp_clk                              102.41        90.55  FAIL
eth_rxc                              125.00       166.36  pass
eth_tx_clk                           125.00       166.00  pass
floorplan: split at column 69, 60 left, 61 right, 129 centre RAM and multiplier cells checked
hold: 0 hold or min-time violation lines in the log
```

The dsp_clk path runs from the statistics unit's bus error through the detector register bridge into the
enables of `det_copies`' map copy, 11.04 ns with routes of 2.60 and 2.38 ns across the die. The det_clk
path runs from the IQ job memory into the IQ exporter's head write, 11.94 ns, the path that also limits
det_top out of context.

| Check | Result |
|---|---|
| `tools/hold_check.py` | PASS, 6 clocks |
| `tools/global_check.py` | PASS: rst_dsp_bridge 1.054 + 0.395 = 1.449 ns, rst_det_bridge 1.188 + 0.395 = 1.583 ns, bound 2.000 ns |
| `tools/cdc_check.py` (routed) | FAIL, 10 faults, all of them the ten untimed rows (three PLL lock, three LUT RAM reads, four clock controls); no unlisted arc, no multiplier fault, no crossing through a DCCA |
| `tools/io_budget.py` | FAIL on the two RGMII receive rows left open; 1PPS routes 7.556, 2.491 and 4.072 ns against 9.766 |
| `ecppack --compress` | packs, 1,869,317 bytes (not a release bitstream, dsp_clk fails) |

![placement of seed 5](placement-b181488.png)

The picture is `tools/placement_png.py` on seed 5's routed netlist: antenna A blue, antenna B red, statistics
and time base green, host port orange, the receive side among the grey.

## Not run

`make seeds` and `make release` (the committed-seed rule needs every clock met); the full-length runs.
