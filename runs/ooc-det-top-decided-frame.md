# Out-of-context timing of det_top with the end notice's frame from the deciding step

det_top went through `make ooc UNIT=det_top` on seeds 1 and 2 (det_clk at 102.4 MHz, eth_tx_clk at
166 MHz) on the tree before the change (0ecbb0a) and on the tree that takes `X` from the RUN step's
path 0 position (bce216e). Each run synthesized its own netlist from the same sources.

The change removes the per-context last frame read and the logic that chose it (`tail_frame`,
`read_final`, the mark index and the forward check on the step), and adds a 16-bit subtract from
`read_symbol` and `read_phase`, registered without an enable, and a write flag in cycle 0 of the next
slot. Synthesis gives 93 LUT4 and 122 flip-flops fewer.

On seed 1 the worst path after the change is the engines' ring read request, from engine 1's cycle
counter through `read_allowed` and the arbiter's `iq_rd_gnt` into engine 0's grant pipe, mostly routing:

```
Info: 2.75 ns logic, 7.63 ns routing
ERROR: Max frequency for clock        'clk': 96.32 MHz (FAIL at 102.41 MHz)
```

| Tree | LUT4 | TRELLIS_FF | DPR16X4 | CCU2C | det_clk, seed 1 | det_clk, seed 2 | Limit on seed 1 | Limit on seed 2 |
|---|---|---|---|---|---|---|---|---|
| 0ecbb0a, before | 18,500 | 16,108 | 443 | 3,464 | 99.85 MHz | 100.12 MHz | engine 0 `angle_next` into the tone store | IQ exporter, `end_write_slot` into `head_write` |
| bce216e, after | 18,407 | 15,986 | 443 | 3,444 | 96.32 MHz | 108.54 MHz | ring read request through the arbiter's grant | reporter's stamp fraction into `stamp_valid` |

The critical path of either seed after the change does not run through the new registers
(`end_value`, `end_step`, `end_write`, `end_frame`, `decided`). The seed 1 loss lies on logic that the
change did not touch, and seed 2 gained 8.4 MHz, so we read both as placement spread. eth_tx_clk passed
in every run. det_top still misses 102.4 MHz on seed 1, so the target is not met. Not run: seeds 3
and 4, hold, and the complete image.
