# Place and route of the complete image, 02a786f

The RTL of 02a786f holds the burst detector's end notices and the notice queue, the engines' early
reports, the register bus with a request and answer register for each antenna's settings, the time
base's UTC compares taken a cycle ahead and the IQ exporter's registered end offsets and exponent
tries. Its netlist (`make synth`, synthesis key `c61e223e786c5c7a`, also that of fc2c791 and 9a54b2c)
packs to 72,686 TRELLIS_COMB (86.9 %), 61,681 TRELLIS_FF (73.7 %), 847 TRELLIS_RAMW, 181 DP16KD,
70 MULT18X18D and 8 DCCA.

## Runs

A first run of seeds 1 to 8 shared the machine with tests and four CI runs and finished no seed. A
second run, of the flow of 9a54b2c (`make pnr SEED=n`, router1 unless named), had the machine to
itself and up to seven layouts at once.

| Seed | First run | Second run |
|---|---|---|
| 1, 2, 5, 7, 8 | stopped in strict legalisation after 55 min | not run |
| 3 | stopped in router1 after 4,818 s, 31,038 arcs left | routed, router1 6,039 s |
| 4 | stopped in router1 after 4,689 s, 124,263 arcs left | not run |
| 6 | stopped in router1 after 4,814 s, 31,232 arcs left | routed, router1 5,386 s |
| 3 and 6, `ROUTER=router2` | not run | overuse fell to 24,036 and 21,968 wires by iteration 9, then rose every iteration to 34,236 and 30,108 at 15; stopped |
| 9, 10 | not run | stopped in strict legalisation after 65 min |
| 13 | not run | stopped in strict legalisation after 30 min |
| 11, 12 | not run | stopped in router1 after 4,710 and 4,991 s, 78,645 and 32,384 arcs left |
| 14 | not run | stopped in router1 after 7,113 s, 17,289 arcs left |

The placement is the same for a seed in both runs (seed 3's placer estimate is det_clk 66.41 and
dsp_clk 48.81 MHz both times), so the first run's unfinished routes came from the machine's load.

## Routed figures

| Clock | Target MHz | Seed 3 | Seed 6 | b181488 seed 5 | 1a7b911 seed 7 |
|---|---|---|---|---|---|
| adc_a_clk | 102.41 | 254.45 | 250.82 | | 257.60 |
| adc_b_clk | 102.41 | 235.35 | 266.81 | | 378.79 |
| det_clk | 76.80 | 93.91 | 88.36 | 83.74 | 90.93 |
| dsp_clk | 102.41 | 72.64 | 78.08 | 90.55 | 78.24 |
| eth_rxc | 125.00 | 151.88 | 179.05 | | 159.49 |
| eth_tx_clk | 125.00 | 153.78 | 143.82 | 166.00 | 137.99 |

Neither seed meets dsp_clk, and neither reaches the 90.55 MHz of the b181488 image. Seed 6 is the
image the checks below were run on (`build/pnr/0d5fe23b16cf5dde`).

## Causes

- Seed 3, dsp_clk, 13.77 ns. The time base's pulse decision, from `virtual_last` at X25/Y9 through
  `pin_unmarked`, `period_passed`, `virtual_due` and `pulse_named` at X114 to X122, into the LSR of
  `utc_pending` at X23/Y67, with routes of 4.88 and 5.22 ns. The LSR of `utc_pending` is a LUT of its
  own, and a tile's eight flip-flops share one LSR, so the legaliser had put the flop in a tile far
  from its logic. Over the whole image, nine in ten flip-flops of the 218 LSR nets that carry one to
  four flip-flops lie 93 to 101 tiles from their farthest input, against 17 to 31 tiles for every
  larger class and for flip-flops without LSR (both seeds).
- Seed 6, dsp_clk, 12.81 ns. The pulse-record crossing, from `last_record` through the 65-bit record
  compare into the enables of the older record, 11.33 ns of it routing between X30 and X86.
- det_clk. Engine 0's report path select into `stamp_valid` and the stamp request (10.65 and 11.32 ns,
  a first route of 3.26 to 3.35 ns).
- Router. Router1 took 5,386 and 6,039 s. Router2's overuse stopped falling at about 22,000 wires,
  spread across the die, most of it in columns 104 to 119 and rows 8 to 48, on high-fanout valid and
  enable nets of the decimators and the engines (`--router2-heatmap`, seed 3, iteration 6).
- Legaliser. Three of the eight seeds of the second run stayed in strict legalisation. Its search for a flip-flop
  needs a tile whose flip-flops share the flop's clock and LSR, and the image has 389 such classes.

The next steps are the small synchronous resets taken into the data input by synthesis
(`flow/synth.py`), which leaves 2 flip-flops in LSR classes of four or fewer against 254, and the
pulse-record rule in registered steps.

## Seed 6

```
clock                            target MHz achieved MHz  result
adc_a_clk                            102.41       250.82  pass
adc_b_clk                            102.41       266.81  pass
det_clk                               76.80        88.36  pass
dsp_clk                              102.41        78.08  FAIL
eth_rxc                              125.00       179.05  pass
eth_tx_clk                           125.00       143.82  pass
floorplan: split at column 69, 60 left, 61 right, 129 centre RAM and multiplier cells checked
hold: 0 hold or min-time violation lines in the log
```

| Check | Result |
|---|---|
| `tools/hold_check.py` | PASS, 6 clocks |
| `tools/global_check.py` | PASS: rst_dsp_bridge 1.056 + 0.395 = 1.451 ns, bound 2.000 ns, 7.478 ns of dsp_clk left to the network |
| `tools/cdc_check.py` (routed) | FAIL, 11 faults: the ten untimed rows of 1a7b911 (PLL lock, LUT RAM reads, clock controls) and the notice queue's LUT RAM read, which nextpnr does not time either |
| `tools/io_budget.py` | FAIL on the two RGMII receive rows left open; 1PPS routes 6.948, 5.281 and 3.373 ns against 9.766 |
| `ecppack --compress` | packs, 1,927,955 bytes (not a release bitstream, dsp_clk fails) |

![placement of seed 6](placement-02a786f.png)

## Not run

`make seeds`, `make release`, the full-length runs, coverage and the gate-level smoke test on this RTL,
and the checks above on seed 3.
