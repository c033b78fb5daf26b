# Place and route of the complete image, 02a786f

We ran `make synth` and then `make pnr SEED=n` for seeds 1 to 8 side by side on the RTL of 02a786f,
whose RTL is that of the landing commit (synthesis key `c61e223e786c5c7a`). The RTL holds the
burst detector's end notices and the notice queue, the engines' early reports, the register bus with a
request and answer register for each antenna's settings, the time base's UTC compares taken a cycle
ahead and the IQ exporter's registered end offsets and exponent tries. The image packs to 72,686
TRELLIS_COMB (86.9 %), 61,681 TRELLIS_FF (73.7 %), 847 TRELLIS_RAMW, 181 DP16KD, 70 MULT18X18D and
8 DCCA, against 70,914 TRELLIS_COMB and 60,693 TRELLIS_FF at 1a7b911.

No seed finished. The layout of 1a7b911 (`runs/pnr-1a7b911.md`) stays the last finished one.

| Seed | Placement | Router1 at the stop |
|---|---|---|
| 1, 2, 5, 7, 8 | stopped in strict legalisation of 76,815 cells after 55 minutes | not reached |
| 3 | 824 s of static placement | stopped after 4,818 s, 31,038 arcs left |
| 4 | 858 s | stopped after 4,689 s, 124,263 arcs left |
| 6 | 805 s | stopped after 4,814 s, 31,232 arcs left |

The machine carried the tests, the crossing check and four CI runs beside the layout. Router1 had
about 312,000 arcs to route and cleared about 13 arcs a second in its last quarter hour on seeds 3
and 6, while seed 4 stayed between 124,000 and 147,000 arcs left for its last 2,000 s. The runs were
stopped at 05:02 so that the landing's CI could run on a free machine.

The placer's estimates before routing, the only timing figures of this RTL in the complete image:

| Seed | det_clk MHz | dsp_clk MHz | eth_tx_clk MHz | eth_rxc MHz |
|---|---|---|---|---|
| 3 | 66.41 | 48.81 | 156.62 | 136.48 |
| 4 | 69.02 | 54.97 | 139.18 | 175.35 |
| 6 | 69.89 | 50.72 | 114.48 | 206.78 |

These come before routing and compare with no recorded estimate of 1a7b911, so they show neither a
gain nor a loss.

Three earlier runs of the timing changes alone (seeds 5, 7 and 10 of synthesis key `ce722039123c15d2`,
without the end notices and early reports, 39,088 LUT4 and 60,810 flip-flops) passed strict
legalisation in 20 to 25 minutes and were stopped in router1 after 4,659 to 5,067 s with 62,286 to
207,290 arcs left.

## Causes

Router1 on this design has needed 2,790 to 3,940 s on the seeds that finished at 1a7b911 and left tens
of thousands of arcs on others, which points at congestion in the centre band, where the rings, the
burst detector and both engines sit. This RTL adds about 1,770 LUT and carry cells and 990 flip-flops,
most of them in the centre units (the notice logic of the detector and the early report of the
engines). The share of the machine's load in the slow routing was not separated. The strict
legaliser's stall on five of eight seeds was not traced.

## Out of context

| Unit | Seed 1 MHz | Seed 2 MHz | Target MHz | Commit |
|---|---|---|---|---|
| `burst_detect` | 143.82 | 137.49 | 136 | 0cf387f |
| `det_top` | 96.32 | 108.54 | 102.4 | bce216e |
| `iq_exporter` | 122.47 | not run | 102.4 | e5f1f86 |
| `time_base` | 142.63 | not run | 136 | 3145ef0 |

## Not run

The routed timing, hold, global, crossing and I/O budget checks, the bitstream and the placement
picture, since no seed routed. `make seeds`, `make release`, the full-length runs, coverage and the
gate-level smoke test on this RTL.
