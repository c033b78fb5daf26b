# Place and route of the complete image, 1e993e3

We synthesized 1e993e3 from an exported tree with `make synth` and ran the committed flow, `make pnr SEED=n`
(static placer, every clock from the LPF, the floorplan of e1fe8f5), for seeds 1 to 4 side by side. This is the
first complete image that a placer finished. Seed 1 also routed; seeds 2 to 4 placed and were still routing when
the runs were ended. Two side runs of seed 1 are listed below the table.

| Resource | Used | Device | Share |
|---|---|---|---|
| TRELLIS_COMB (LUT4, carry halves, LUT RAM) | 69,472 | 83,640 | 83 % |
| TRELLIS_FF | 59,719 | 83,640 | 71 % |
| DP16KD | 181 | 208 | 87 % |
| MULT18X18D | 70 | 156 | 44 % |

The image shrank from 79,166 TRELLIS_COMB at 2f84129 (94.7 %), where no placer legalised it, through the engine
stages, the engine core, the stamps, the IQ exporter and the burst detector held in LUT RAM and block RAM. The
floorplan split the die at column 69 and gave the centre band (columns 26 to 98) the rings' and detectors' 116
DP16KD, after its earlier symmetric growth left the right chain 24 of its 28 multipliers (e1fe8f5).

## Seed 1, routed

`flow/pnr_check.py` on the routed image:

```
clock                            target MHz achieved MHz  result
adc_a_clk                            102.41       325.84  pass
adc_b_clk                            102.41       304.69  pass
det_clk                               76.80        73.14  FAIL
dsp_clk                              102.41        79.28  FAIL
eth_rxc                              125.00       151.75  pass
eth_tx_clk                           125.00       145.75  pass
floorplan: split at column 69, 51 left, 51 right, 125 centre RAM and multiplier cells checked
hold: 0 hold or min-time violation lines in the log
```

![placement of seed 1](placement-1e993e3.png)

The picture is `tools/placement_png.py` on seed 1's routed netlist: antenna A blue, antenna B red, statistics and
time base green, host port orange, and the receive side among the grey of the centre band.

`tools/hold_check.py` passes (no hold or min-time violation, 6 clocks). Placement took about 35 minutes (SA
653 s) and routing 6,826 s, at a machine load of 18 to 25.

The dsp_clk path runs inside `burst_detect`, from the scan's entry counter to the dsp copy of the map held by the
register bus and back into the group state, with 10.96 of its 12.61 ns in routes:

```
Info:    routing  3.31  3.71 Net u_burst.entry_type_..._D[1] (55,18) -> (58,75)
Info:    routing  2.62  9.09 Net u_burst.entry_type[0] (54,68) -> (54,18)
Info:    routing  2.78  12.61 Net u_burst.term_valid_... -> u_burst.head_type_TRELLIS_FF_Q_1.CE
Info: 1.65 ns logic, 10.96 ns routing
```

The map and thresholds were read straight from the dsp copies since 44787c9. 5862a58 registers their type,
group and threshold bits inside `burst_detect` again (145.82 MHz alone against 136). The det_clk path runs inside
`engine_report`, from the held deframer records through the leading-path choice to the stamp request, the path
that d05c699 splits over two new states (`det_decode` alone 79.79 to 104.71 MHz). Neither fix has been placed in
the complete image.

The crossing check ran on this image:

```
python3 tools/cdc_check.py report.json constraints/crossings.tsv --lpf constraints/osier.lpf --netlist routed.json
cdc_check: FAIL, 492 fault(s)
```

Every listed crossing that the report times lies within its bound (worst 5.13 ns, the eth_tx reset link, against
8.000 ns). The faults are 481 arcs that `constraints/crossings.tsv` does not list (299 dsp_clk to det_clk, 148
det_clk to dsp_clk, 34 eth_tx_clk to dsp_clk), five listed rows that the report does not show under their
names (the job FIFO's memory, for one, appears as `u_job_fifo.queue.g_distributed.mem`), and the six known
untimed rows (sample-FIFO LUT RAM reads, the edge-clock stops and the CLKDIVF resets). Most unlisted arcs end in
the engines' multiplier and block RAM stages and the IQ exporter's stamp, which suggests that the check takes the
clock of a registered multiplier or block RAM port from the wrong pin. We did not trace them.

## Seeds 2 to 4 and the side runs

| Run | Placement estimate, det_clk / dsp_clk / eth_tx_clk (MHz) | State when ended |
|---|---|---|
| seed 2 | 49.28 / 63.60 / 111.31 | routing, 284,266 arcs left after 4,236 s |
| seed 3 | 54.40 / 55.28 / 118.41 | routing, 222,559 arcs left after 3,706 s |
| seed 4 | 52.13 / 67.93 / 128.12 | routing, 44,607 arcs left after 4,567 s |
| seed 1, router2 | placed as seed 1 | overuse rising from 15,067 to 59,463 wires over iterations 20 to 31 |
| seed 1, HeAP placer | | stopped in legalisation: no legal site for a `u_stats` flip-flop after 10,001 tries |

The router spends most of its time in the centre band, where the rings, the burst detector, both engines and the
IQ exporter share 73 columns, so its runtime, not the placer's, now bounds a four-seed run. Seed 1's placement
estimate (det_clk 62.20, dsp_clk 61.87 MHz) was well below what its routing reached.

Not run: ecppack (no seed met every clock), the I/O budget on this image, and seeds 2 to 4 to the end.
