# Out-of-context timing of the IQ exporter, export queue and det_top

Each unit was synthesized alone with `synth_ecp5 -nowidelut` and placed and routed with
`nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static --seed 1`, with
`flow/ooc_clocks.py` setting det_clk (`clk`) to 102.4 MHz and eth_tx_clk to 166 MHz, each clock plus a
third. `OOC_UNIT` picks the unit's line in that script. The earlier runs below were made by hand with
the same two commands on the det files only. The runs of the sixteen pulse records were made with
`make ooc UNIT=iq_exporter SEED=n` and `make ooc UNIT=export_queue SEED=n`, which read every RTL file.

## iq_exporter

The first image missed on the sample path. The ring shift, the rounding add, the exponent shift, the
saturation compare and the packer ran in one cycle from the value stage to `pkt_data`:

```
ERROR: Max frequency for clock 'clk': 87.76 MHz (FAIL at 102.41 MHz)
```

We split it into three registered stages: the value with its ring shift undone, then the rounded
value with its two bound tests, then the 12-bit code. One pair of bound comparators serves both the
exponent search and the saturation, and the bounds are case tables rather than shifts.

The exporter was then rewritten to follow the bit-exact model (a map mark cuts the whole group,
found by a mark pass over every entry, and jobs wait per head in a queue in LUT RAM). That image
read the queue RAM from an address taken from the head record RAM in the same cycle, and the two
chained LUT RAM reads became the critical path. The queue is now read a cycle later from registered
pointers.

| Image | Max frequency | Critical path |
|---|---|---|
| first, per-entry cut | 87.76 MHz | value stage to packer in one cycle |
| sample path in three stages | 121.68 MHz | |
| group cut, queue pointers in flops | 115.85 MHz | |
| queue pointers in the head record | 113.58 MHz | |
| stale-request withdraw added | 106.25 MHz | head RAM read feeding the queue RAM address |
| queue read a cycle later, 8a9234f | 112.66 MHz | exponent search compare into the state |

Resources of the committed unit: 65 TRELLIS_DPR16X4, 1,879 LUT4, 393 CCU2C, 1,289 flip-flops, no
block RAM or multiplier. Moving the 16 heads' queue pointers from flops into the head record took
synthesis from 2,281 to 1,873 LUT4. With the export queue, writer and registers this is well over
the plan's 2,500 LUTs for framing, time stamps and IQ export, and it is left as a known issue.

## Sixteen pulse records in det_stamp

det_stamp now keeps the newest sixteen pulse records itself and stamps from the newest whose `w`
passes, or from the oldest kept. The first image took the priority pick straight after the sixteen
32-bit subtracts and registered the one-hot choice. That passed on seed 1 at 107.46 MHz, but letting
the oldest record pass by rule, which removed the select's last mux, moved the placement and missed:

```
ERROR: Max frequency for clock 'clk': 102.05 MHz (FAIL at 102.41 MHz)
Info: 3.09 ns logic, 6.71 ns routing
```

Both critical paths ran from a history flop through `time_stamp.w` and `time_stamp.pick` into
`time_stamp.chosen`. The distances were then registered and the whole pick made in the second stage.
The exporter stamps at `r = 0`, so that stage has no add and holds only the pick and the AND-OR select.
That image passed here, but inside det_decode the same second stage limited det_clk at 92.54 MHz on
its seed 1 (3.32 ns logic, 7.48 ns routing). The first passing record of each group of four is now
found ahead of the register and the first passing group after it, which leaves one LUT level in
front of the select. det_decode with e3ec21a, synthesized and placed by hand with the same two
commands on seed 1, then reached 98.25 MHz (FAIL at 102.41 MHz, 3.03 ns logic, 7.15 ns routing, 19,370
LUT4). Its worst path now runs from the engine report's `held` through `pkt_words` to the flop of the
report's stamp valid, and no longer through the record pick.

| Image | Seed | Max frequency of clk | Critical path | LUT4 | Flip-flops |
|---|---|---|---|---|---|
| two records, 8a9234f | 1 | 112.66 MHz | exponent search compare into the state | 1,879 | 1,289 |
| sixteen, pick after the subtracts, 5c6d4e4 | 1 | 107.46 MHz | history flop, subtract, pick | 2,953 | 2,774 |
| oldest passes by rule, 56fab0b | 1 | 102.05 MHz (FAIL) | history flop, subtract, pick | 2,932 | 2,774 |
| pick in the second stage, c4c4558 | 1 | 123.96 MHz | `exp_now` to `exp_try` | 3,426 | 2,758 |
| pick in the second stage, c4c4558 | 2 | 118.23 MHz | `exp_now` to `exp_try` | 3,426 | 2,758 |
| pick split by groups of four, e3ec21a | 1 | 120.31 MHz | `exp_now` to `exp_try` | 2,995 | 2,777 |
| pick split by groups of four, e3ec21a | 2 | 111.27 MHz | `exp_now` to `exp_try` | 2,995 | 2,777 |

The sixteen records cost 1,116 LUT4 and 1,488 flip-flops in the exporter alone. det_stamp synthesized
alone (with `in_r` free) is 1,305 LUT4, 233 CCU2C and 1,660 flip-flops, and each engine's report stage
holds one more copy, so the det side carries three. This puts framing, time stamps and IQ export
further over the plan's 2,500 LUTs, and it stays a known issue. One shared list with a stamp port per
user would hold the records once.

## export_queue

The read clock missed first. The packet gate added the unread count, the words held in the read
pipeline and the descriptor's word count in one cycle. The gate now counts the words behind the
output register a cycle ahead and uses the count only while the descriptor has sat still for a
cycle, so a word is never counted twice.

| Image | eth_tx_clk | clk |
|---|---|---|
| first | 161.52 MHz (FAIL at 166) | 214.50 MHz |
| gate registered | 198.45 MHz | 224.77 MHz |
| next Gray read pointer registered, ad22ddf | 197.78 MHz | 235.79 MHz |
| Gray decode as trees, b094f86 | 198.57 MHz | 228.99 MHz |

Resources: 4 DP16KD, 171 LUT4, 44 CCU2C, 228 flip-flops (ad22ddf).

The unit has not changed since b094f86. Through `make ooc` it gives the figures below, with 4 DP16KD,
191 LUT4, 44 CCU2C and 242 flip-flops.

| Seed | eth_tx_clk | clk |
|---|---|---|
| 1 | 198.57 MHz | 228.99 MHz |
| 2 | 198.65 MHz | 237.70 MHz |

## det_top

The whole det side, with the scheduler and both engines of the working tree at the time of each run,
was placed as one unit. The engines limit det_clk in every run, and their paths are listed for the
record only. The read side of the export queue missed at first inside det_top although it passed
alone, because the larger placement spread a long logic chain:

```
Info: 3.42 ns logic, 5.78 ns routing
ERROR: Max frequency for clock 'eth_tx_clk': 108.66 MHz (FAIL at 166.00 MHz)
```

Three changes took it through. The Gray code of the next read pointer is kept in a register, the
compares of the read pointer with the write pointer are made a cycle ahead from the values both
will take, and the Gray decode is one XOR tree per bit instead of a serial chain of eleven LUTs.

| Image | det_clk | Limit of det_clk | eth_tx_clk | Limit of eth_tx_clk |
|---|---|---|---|---|
| first | 36.69 MHz | engine soft-value multiply | 108.66 MHz | read pointer increment and compare |
| next Gray pointer registered | 54.22 MHz | engine scale | 159.97 MHz | read pointer compares |
| compares a cycle ahead | 74.76 MHz | engine interpolator | 156.13 MHz | serial Gray decode |
| Gray decode as trees | 77.64 MHz | engine gain table address | 193.95 MHz | |

det_top fails out of context on det_clk, in the engines, and passes on eth_tx_clk. Resources of the
last image: 19,527 LUT4, 3,396 CCU2C, 16,595 flip-flops, 667 TRELLIS_DPR16X4, 18 DP16KD and 8
MULT18X18D.

## Not run

- det_top through `make ooc` with the sixteen records. Its engines limit det_clk out of context.
- det_decode on seeds other than 1 with e3ec21a.
- Seeds other than 1 and 2, and any seed for det_top.
- Hold, which the out-of-context runs do not check.

## Complete-image revision

The complete image packed at 94.7 % of the device's LUTs, which no placer legalises, and the receive
side held about three times the plan's estimate. We cut the det-side units without changing what
they show at their ports. Packets, counters and stamps stay the same, on the same cycles wherever a
neighbour depends on them.

- det_stamp kept all sixteen pulse records and their sixteen 32-bit distances in flip-flops and
  picked the stamp through two 16-way AND-OR selects. Now only the two newest records stay in flops,
  for the compares with the ports. Older records go into a ring of LUT RAM with one write a shift.
  Each kept record leaves a 21-bit key in flops, the high 21 bits of its marker plus the borrow of
  the low 11 bits and the 8 frames of the offset, so the test of `w` is one 21-bit subtract against
  the frame. The first passing record of each group of four is found ahead of the register together
  with its ring slot. The second stage reads the chosen record and forms `out_pair` from the
  registered frame time less its marker. The outputs hold from one stamp to the next.
- The exporter reads its stamp from those held outputs and no longer copies them.
- The exporter writes its head records and its job queue in the cycle of the decision rather than a
  cycle later from registered copies. The next state is always the scan, so no read of the same
  record follows in the next cycle.
- A frame pair lands from the ring straight in the value stage. A read is issued only with nothing
  in flight, so the pair lands three cycles after its grant, when the value stage has taken at least
  three steps of the pair before, and the holding register went. A simulation check reports a pair
  that lands earlier.
- The block's distance to the newest frame is the age that the withdraw test already keeps.
- det_regs answers reads of the map from a copy in LUT RAM that is written with the map, so the
  sixteen entries need no read select in flops. An entry reads as zero until it is written after the
  reset, as the flops do.

Each unit synthesized alone with `synth_ecp5 -nowidelut` (the exporter holds its own det_stamp):

| Unit | Commit | LUT4 | CCU2C | TRELLIS_FF | TRELLIS_DPR16X4 |
|---|---|---|---|---|---|
| det_stamp | 2f84129 | 1,305 | 233 | 1,660 | 0 |
| det_stamp | 65621e5 | 437 | 238 | 588 | 17 |
| iq_exporter | 2f84129 | 2,995 | 575 | 2,777 | 65 |
| iq_exporter | 4a8cf20 | 2,235 | 567 | 1,397 | 82 |
| det_regs | 2f84129 | 518 | 36 | 340 | 0 |
| det_regs | c5dbb8f | 398 | 36 | 356 | 4 |

Out of context we ran the same yosys and nextpnr commands as `make ooc` by hand, with
`OOC_CLOCKS=clk=102.4`, because det_stamp has no entry in the Makefile's list:

| Unit | Commit | TRELLIS_COMB | TRELLIS_FF | Seed 1 | Seed 2 |
|---|---|---|---|---|---|
| det_stamp | 2f84129 | 1,845 | 1,660 | 125.22 MHz | not run |
| det_stamp | 65621e5 | 1,105 | 588 | 135.30 MHz | 129.55 MHz |
| iq_exporter | 2f84129 | 4,775 | 2,777 | 120.31 MHz | 111.27 MHz |
| iq_exporter | 4a8cf20 | 4,113 | 1,397 | 118.91 MHz | 126.28 MHz |
| det_regs | 2f84129 | 608 | 340 | 252.40 MHz | not run |
| det_regs | c5dbb8f | 512 | 356 | 233.54 MHz | not run |

The exporter's seed 1 limit now runs from det_stamp's second record through the record select into
the `out_pair` subtract. det_decode holds the other det_stamp, so the stamp's cut counts twice in
the image, about 740 TRELLIS_COMB and 1,070 flip-flops for each copy.

The stamp test, the engine, deframe and scheduler tests that hold det_stamp inside det_decode, the
export queue test, regmap_walk and the receive scenarios of the top-level testbench (`top -k rx`)
passed with these units, every message and IQ packet equal to the model. rx_single and rx2_arrival
passed as well. The tree we ran still listed both as known misses, which the runner counts as
failures, and they have since left the list.

The exporter has no unit test of its own, so each of its steps was also run in a comparison
testbench kept outside the project, against the exporter and stamp of 2f84129 on the same random
jobs, end records, grants and ring words. The steps that keep
every cycle were compared cycle for cycle. The pair that lands straight in the value stage changes
when reads are made, so it was compared packet for packet for each entry and burst. Both
comparisons failed as they should on a block length of 231, and the cycle comparison on a stamp with
its hold bit stuck at 0. det_regs was compared cycle for cycle with the unit of 2f84129 over random
bus traffic and resets, and that comparison failed on a copy that reads the map's RAM without
its written bits.

det_top of 70b013d, with the engines of that tree, went through `make ooc UNIT=det_top` on seed 1.
It still fails on det_clk in the engines and passes on eth_tx_clk:

```
Info: Max frequency for clock 'eth_tx_clk': 196.23 MHz (PASS at 166.00 MHz)
ERROR: Max frequency for clock        'clk': 76.19 MHz (FAIL at 102.41 MHz)
```

The det_clk path runs inside engine 0's report stage, from `held` to `remaining`. The unit
synthesized to 17,325 LUT4, 3,345 CCU2C, 14,900 flip-flops, 427 TRELLIS_DPR16X4, 48 DP16KD and 8
MULT18X18D, and packed to 28,385 TRELLIS_COMB. At 2f84129 the same unit gave 24,216 LUT4, 3,998
CCU2C, 21,422 flip-flops, 599 TRELLIS_DPR16X4 and 52 DP16KD, but the engines changed in between
as well, so the difference is not ours alone.

Not run: seeds 3 and 4, det_top on seed 2, hold. One det_stamp shared by det_decode and the
exporter would save another copy, but it needs stamp ports on det_decode.
