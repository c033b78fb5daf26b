# Place and route of the complete image, 838c81c

The RTL of 838c81c adds the pulse-record rule in registered steps to that of 02a786f, and its
synthesis (`flow/synth.py`, from 859b809) takes the synchronous resets of four flip-flops or fewer
into the data input. The netlist (synthesis key `49b7838be7291f59`, unchanged to the landing commit)
has 40,232 LUT4, 11,248 CCU2C, 61,741 TRELLIS_FF and 847 TRELLIS_DPR16X4, against 40,260, 11,196,
61,681 and 847 at 02a786f. Its clock and LSR classes of flip-flops fell from 389 to 182, and the
flip-flops in synchronous LSR classes of four or fewer from 254 to 2.

We ran `make pnr SEED=n` for seeds 2, 3, 5, 6 and 14 side by side, from 09:13 and 09:33 UTC, while two
layouts of the netlist with the small-reset synthesis alone (859b809, seeds 3 and 6), two CI runs and
the unit and top-level tests of the pulse-record change shared the machine, at a load of 10 to 38.

## Placement

Every seed passed strict legalisation, where three of eight seeds of 02a786f had stayed for 30 to 65
minutes. The wirelength did not fall as a rule. The placer's wirelength at the end of refinement, with
the rise in legalisation in parentheses:

| Seed | 02a786f | 859b809 (small resets) | 838c81c |
|---|---|---|---|
| 2 | | | 758,657 (353,478) |
| 3 | 752,155 (408,039) | 659,447 (240,246) | 628,117 (227,690) |
| 5 | | | 674,318 (279,736) |
| 6 | 754,301 (357,270) | 777,535 (368,980) | 754,008 (390,138) |
| 14 | | | 700,383 (292,799) |

## Routing

Seeds 3 and 5 routed. Seed 5 meets det_clk and reaches 91.70 MHz on dsp_clk, above the 90.55 MHz of the
b181488 image and every layout since, but below the 102.4 MHz target. It is the image of record, and the
checks below were run on it (`build/pnr/baebbad3cf0116d7`).

| Seed | Router1 | det_clk MHz | dsp_clk MHz | eth_tx_clk MHz | eth_rxc MHz |
|---|---|---|---|---|---|
| 2 | stopped at 11:43 after 4,773 s, 67,397 arcs left | | | | |
| 3 | 5,338 s | 82.47 | 87.80 | 125.41 | 152.11 |
| 5 | 4,442 s | 89.06 | 91.70 | 157.58 | 159.36 |
| 6 | stopped at 10:47 after 2,158 s, 130,384 arcs left | | | | |
| 14 | stopped at 10:47 after 2,419 s, 196,574 arcs left | | | | |

The two layouts of 859b809 were stopped at 10:36 in router1, seed 3 after 1,654 s with 88,431 arcs left and
seed 6 after 1,727 s with 162,766, to leave the machine to the runs of 838c81c.

| Clock | Target MHz | b181488 seed 5 | 02a786f seed 6 | 838c81c seed 5 |
|---|---|---|---|---|
| det_clk | 76.80 | 83.74 | 88.36 | 89.06 |
| dsp_clk | 102.41 | 90.55 | 78.08 | 91.70 |
| eth_tx_clk | 125.00 | 166.00 | 143.82 | 157.58 |

## Causes

- dsp_clk, both seeds. The register bus's write into antenna A's trim settings, from a bit of
  `regs_a_bus` through the address decode of `u_dsp_regs` into the trim scale registers of `u_trim_a`
  (10.91 ns on seed 5 with 8.89 ns of routing, 11.39 ns on seed 3). On seed 5 the decode's LUTs lie
  between X40 and X56 and the trim registers at X8 to X15, so the path crosses the left half twice; on
  seed 3 the bus register sits at X117. The next fix is to register the decoded write enables beside
  the trim unit.
- det_clk, seed 5. Engine 1's `angle_next` into its tone store's LUT RAM and the adder behind it
  (11.23 ns), with a first route of 5.04 ns from X33 to X96.
- det_clk, seed 3. The job FIFO's writer-alive flag through the pending list's head logic and back
  (12.13 ns, 10.47 ns of routing).
- The time base and the pulse records limit neither seed.

## Seed 5

```
clock                            target MHz achieved MHz  result
adc_a_clk                            102.41       345.30  pass
adc_b_clk                            102.41       187.44  pass
det_clk                               76.80        89.06  pass
dsp_clk                              102.41        91.70  FAIL
eth_rxc                              125.00       159.36  pass
eth_tx_clk                           125.00       157.58  pass
floorplan: split at column 69, 60 left, 61 right, 129 centre RAM and multiplier cells checked
hold: 0 hold or min-time violation lines in the log
```

| Check | Result |
|---|---|
| `tools/hold_check.py` | PASS, 6 clocks |
| `tools/global_check.py` | PASS: rst_dsp_bridge 1.024 + 0.395 = 1.419 ns, bound 2.000 ns, 7.478 ns of dsp_clk left to the network |
| `tools/cdc_check.py` (routed) | FAIL, 11 faults, the untimed rows 109 to 119 of `constraints/crossings.tsv` only (PLL lock outputs, LUT RAM reads of the sample FIFOs, the job FIFO and the notice queue, clock controls), which nextpnr does not time, as on 02a786f |
| `tools/io_budget.py` | FAIL on the two RGMII receive rows left open; 1PPS routes 6.921, 5.807 and 4.597 ns against 9.766 |
| `ecppack --compress` | packs, 1,910,503 bytes (not a release bitstream, dsp_clk fails) |

The packer reports 67,810 of 83,640 LUT4 (81 %) and 61,741 flip-flops (73 %).

![placement of seed 5](placement-838c81c.png)

## Not run

The checks above on seed 3. `make seeds`, `make release`, the full-length runs, coverage and the gate-level smoke test
on this RTL.
