# Out-of-context timing of det_top with early reports and end notices

det_top went through `make ooc UNIT=det_top` (seed 1, det_clk at 102.4 MHz and eth_tx_clk at 166 MHz from
`flow/ooc_clocks.py`) on the tree before the change (20cb208) and on three images of it. The seed 2 rows
were placed by hand with the same nextpnr command on the same netlists.

The first image lost 14 MHz. Its worst path ran from engine 0's cycle counter through the decode of
`slot_end` into a stage 0 flop, almost all of it routing:

```
Info: 1.40 ns logic, 10.09 ns routing
ERROR: Max frequency for clock        'clk': 87.04 MHz (FAIL at 102.41 MHz)
```

The registers that keep the last frame read, and the good-end request from the deframer, had been
enabled by `slot_end`, a net that already reaches every stage of the engine. They now load in cycle 0
of the next slot from `at_cycle[0]`, and the deframer raises the good end from its own step count.

The second image showed the notice's frame itself. The job memory address, decoded from the cycle
counter, selected `read_any` among sixteen flops and then `X` for the notice register. The reporter now
takes `read_any` at its own registered context and forms `X` a cycle later, in DECIDE.

In the third image the worst path is the engines' own ring read request, from the cycle counter through
`read_allowed` and the ring arbiter's grant into the read address, which the change did not touch, with
8.47 ns of routing:

```
Info: 2.39 ns logic, 8.47 ns routing
ERROR: Max frequency for clock        'clk': 92.07 MHz (FAIL at 102.41 MHz)
```

| Image | LUT4 | TRELLIS_FF | DPR16X4 | CCU2C | det_clk, seed 1 | det_clk, seed 2 | Limit on seed 1 |
|---|---|---|---|---|---|---|---|
| 20cb208, before | 17,665 | 15,469 | 427 | 3,413 | 101.40 MHz | 97.13 MHz | IQ exporter, job slot write into the end record |
| 246a1c6, first | 18,414 | 16,058 | 443 | 3,473 | 87.04 MHz | | engine cycle counter, `slot_end` into stage 0 |
| 355949b, second | 18,423 | 16,062 | 443 | 3,472 | 91.15 MHz | | job memory address, `read_any` select into `X` |
| 31b9c81, third | 18,488 | 16,096 | 443 | 3,472 | 92.07 MHz | 89.19 MHz | engine ring read request through the arbiter's grant |

On seed 2 the tree before the change was limited by engine 0's cycle counter into the `slot_end`
decode, and the third image by the IQ exporter's exponent search, neither of them new logic. The
change adds about 820 LUT4 and 630 flip-flops, and the two seeds put the third image 9.3 and 7.9 MHz
below the tree it started from. eth_tx_clk passed in every image. det_top missed 102.4 MHz before the
change as well, so the target is not met.

The reporter's `sent` flags became an unpacked array after these runs (0bfae17), for Icarus, which
changes no logic but was not placed again. Not run: seeds 3 and 4, hold, and the complete image.
