# Out-of-context timing of the ring writer and the burst detector

Both units were synthesized alone with `synth_ecp5 -nowidelut` and placed and routed with
`nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static --seed 1`. The
rows up to c98eefd and 9f4fd32 were run as `make ooc UNIT=rings OOC_UNIT=rings OOC_FREQ=136`,
because the Makefile did not list the units then. It now does, so `make ooc UNIT=rings` (or
`burst_detect`, `job_fifo`, `pulse_cross`, `det_copies`) takes each clock's target from the unit's
entry in `flow/ooc_clocks.py`. `rings` is timed at 136 MHz on dsp_clk and 102.4 MHz on det_clk,
`burst_detect` at 136 MHz.

## rings

The first image inferred each antenna's 16 rings as one 16,384 x 36 memory, and yosys built it from
32 EBR in 512 x 36 mode behind a 32-way read select. It was only synthesized (1,737 LUT4). Splitting the
store into one 1,024 x 36 memory per ring cut the select to 16 ways, but the first routed image then
failed on dsp_clk through the ring word's rounding, a variable shift feeding the 16-bit range compare:

```
Info: Max frequency for clock 'det_clk': 117.14 MHz (PASS at 102.41 MHz)
ERROR: Max frequency for clock 'dsp_clk': 111.09 MHz (FAIL at 136.02 MHz)
```

We now form all seven rounded candidates in one stage, each as one increment whose top bits must be
equal for the value to fit, and pick the least fitting shift in the next. The read select still cost
15 LUT4 per bit with wide LUTs off, so each pair of rings became one 2,048 x 36 memory, four EBR in
2,048 x 9 mode, and the select shrank to eight ways.

| Image | dsp_clk | det_clk | LUT4 | CCU2C |
|---|---|---|---|---|
| one 1,024 x 36 memory per ring | 111.09 MHz | 117.14 MHz | 2,275 | 265 |
| rounded candidates | 174.25 MHz | 116.00 MHz | 2,201 | 135 |
| 2,048 x 9 ring pairs | 168.24 MHz | 133.07 MHz | 1,677 | 135 |
| count taken on two equal samples, c98eefd | 172.47 MHz | 136.82 MHz | 1,695 | 135 |

The last image takes the frame count in det_clk only when two samples agree, because the jump to the
first frame after a dsp reset changes several Gray bits at once. Its resources: 64 DP16KD, 48
TRELLIS_DPR16X4 for the two-frame capture buffer, 2,311 TRELLIS_COMB and 1,582 flip-flops.

## burst_detect

The first image failed at 68.28 MHz. The threshold multiplier took its part index as `step_count % 3`,
and yosys built a divider ahead of it. With the parts picked by a case, the path ran from the
multiplier output through the part shift into the 62-bit sum (79.50 MHz), so the shift got a stage of
its own. The next limits were in the group state: the event logic fed the LUT RAM write data directly
(120.71 MHz), and with the write held one cycle the increment of the state's age sat ahead of the
job and hold-off compares (131.15 MHz). Comparing the stored age against bounds one lower removed it.

That image passed but sat 1,100 LUTs over the plan, so we shared one f16 encoder and one threshold sum
between the antennas and let the correlator count agreements instead of summing signed terms. The
32-way pick of a stream's count then limited the peak step (136.63 MHz), and after a register there the
select of the power to compare did (127.16 MHz). Registering that select left the group state as the
limit (133.14 MHz), and the terms that need only the stored state are now registered while the group's
sums are formed, many cycles before the event step.

| Image | clk | LUT4 | CCU2C |
|---|---|---|---|
| first | 68.28 MHz | 3,429 | 665 |
| part index by a case | 79.50 MHz | 3,367 | 636 |
| part shift registered, model's event rules | 120.71 MHz | 2,425 | 636 |
| group state written a cycle later | 131.15 MHz | 2,469 | 636 |
| age compared before its increment | 139.24 MHz | 2,479 | 636 |
| shared encoder and threshold sum, agreement counts | 136.63 MHz | 2,247 | 572 |
| stream count registered | 127.16 MHz | 2,262 | 572 |
| compared power registered | 133.14 MHz | 2,262 | 572 |
| state terms registered ahead, 387e78b | 141.02 MHz | 2,273 | 572 |
| fall 3 dB below the rise, peak window, 9f4fd32 | 143.60 MHz | 2,382 | 590 |

The last row follows the revised detector rules, whose hysteresis picks the compare's power a cycle
ahead and whose peak window is registered with the other state terms.

Resources of the last image: 4 DP16KD (power, mantissa and sign histories), 5 MULT18X18D (two
squares, two phase-step products, the threshold product), 95 TRELLIS_DPR16X4, 4,420 TRELLIS_COMB and
2,950 flip-flops. The plan allows 3,500 LUTs for the unit, so it is still over by about 920.

## Third detector revision

The 1,200-frame hold-off with its late-peak exception, no power for a word with `s >= 14` and the
low state of an antenna that is not enabled (af1b147) widen the group state's age to 11 bits and
add one flag. The image then passed seed 1 by 0.05 MHz and failed seed 2:

```
Info: Max frequency for clock 'clk': 136.07 MHz (PASS at 136.02 MHz)
ERROR: Max frequency for clock 'clk': 131.03 MHz (FAIL at 136.02 MHz)
```

On both seeds the path ran from `frame_number` through three carry chains in one cycle: the peak
start `frame_number - 210`, its offset from the held job's start and the compare against 64. The
frame number is fixed for the whole frame's work, so the two starts are now registered once per
frame and the offset gets a register of its own before the compare. Seed 2 then passed at 138.58
MHz, limited by the 32-way pick of the head's peak bits ahead of the event logic. The head is fixed
from the group's read step on, so that pick is registered with the other state terms as well
(bd64334). The event step comes at least 13 cycles after the head is chosen, and the unit test
checks every job record of the stepped logic.

| Image | Seed 1 | Seed 2 | LUT4 | CCU2C |
|---|---|---|---|---|
| third revision, af1b147 | 136.07 MHz | 131.03 MHz | 2,405 | 587 |
| starts and peak offset registered | 152.00 MHz | 138.58 MHz | 2,393 | 586 |
| head's peak bits registered, bd64334 | 152.88 MHz | 159.74 MHz | 2,388 | 586 |

The limits of that image were the phase step's 32-bit compare on seed 1 and the threshold
product on seed 2.

The review's revision followed (77ff5ca): floor periods of 1,333 frames counted in the detector, a
group low while one of its floors is not set, and a map mark that unsets the entry's floors and
clears the state under the entry and its group's head. The group state now keeps the 24-bit frame
of its opening instead of an age, so the hold-off runs on while the entry heads no group, as in the
bit-exact model. The image lost 9 MHz on seed 1 through the event logic, from the registered
`high` through the low-since-open and rise terms into the held state. Both antennas' `high` is known
in the last multiply cycle, so those terms are registered there and taken in the event step
(b1a341b). The limit is then the head step's mask of marked entries on seed 1 and the event logic
on seed 2.

| Image | Seed 1 | Seed 2 | LUT4 | CCU2C |
|---|---|---|---|---|
| review revision, 77ff5ca | 144.07 MHz | 152.79 MHz | 2,546 | 611 |
| energy terms registered, b1a341b | 148.30 MHz | 148.21 MHz | 2,545 | 611 |
| periods from the first frame up, no high on zero power, ec5ad29 | 157.88 MHz | 144.80 MHz | 2,591 | 611 |

The last row starts the floor periods at the first frame in which either antenna is up and keeps
a group low on a power of 0. Its seed 2 limit runs from the map copy through the head scan's
group size. Resources of ec5ad29: 4 DP16KD, 5 MULT18X18D, 99 TRELLIS_DPR16X4, 4,695 TRELLIS_COMB
and 3,099 flip-flops, about 1,200 LUTs over the plan's 3,500.

The floor revision followed (23381c6). Only an eight-frame sum whose words all have `s < 14`
enters the least `E` of a period, so each stream keeps a 3-bit run of clean words beside its `E`
and a flag that the period's least is set. `H` is now kept as an eight-frame sum of 47 bits, the
group's floor sum grows to 49 bits and the threshold product to 65 bits, and the rise and fall
compare `256 P` and `512 P` against it. The three parts of the floor sum still fit the one
multiplier (17, 17 and 15 bits). The image closes with about 15 MHz to spare on both seeds:

```
Info: Max frequency for clock 'clk': 152.30 MHz (PASS at 136.02 MHz)
Info: Max frequency for clock 'clk': 150.31 MHz (PASS at 136.02 MHz)
```

| Image | Seed 1 | Seed 2 | LUT4 | CCU2C |
|---|---|---|---|---|
| periods from the first frame up, ec5ad29 | 157.88 MHz | 144.80 MHz | 2,591 | 611 |
| clean sums, floor kept as a sum, 23381c6 | 152.30 MHz | 150.31 MHz | 2,622 | 620 |

The seed 1 limit runs from the head's type through the event logic into the held group state, and
the seed 2 limit from the sequencer's count into the group state's write enable. Neither path
touches the wider floor arithmetic. Resources of 23381c6: 4 DP16KD, 5 MULT18X18D, 103
TRELLIS_DPR16X4, 4,768 TRELLIS_COMB and 3,146 flip-flops, about 1,270 LUTs over the plan's 3,500.

`job_fifo` now takes `ring_frame` and holds `ring_ok` low until the count has reached 1,008 after
the reset (815fec0). `rings` itself did not change and was timed again through the new target.

| Unit | Clock | Seed 1 | Seed 2 |
|---|---|---|---|
| rings | dsp_clk | 172.47 MHz | 176.03 MHz |
| rings | det_clk | 136.82 MHz | 124.91 MHz |
| job_fifo, 815fec0 | dsp_clk | 199.64 MHz | 190.73 MHz |
| job_fifo, 815fec0 | det_clk | 221.29 MHz | 231.43 MHz |
| pulse_cross, before 2dc0ced | dsp_clk | 213.63 MHz | |
| pulse_cross, before 2dc0ced | det_clk | 339.33 MHz | |
| pulse_cross, 2dc0ced | dsp_clk | 182.05 MHz | 183.45 MHz |
| pulse_cross, 2dc0ced | det_clk | 220.60 MHz | 207.00 MHz |
| det_copies | clk | 340.25 MHz | |

## Second seed

Seed 2 of the committed units, with the same commands and `SEED=2`:

| Unit | Clock | Seed 1 | Seed 2 |
|---|---|---|---|
| rings, before c98eefd | dsp_clk | 168.24 MHz | 173.61 MHz |
| rings, before c98eefd | det_clk | 133.07 MHz | 124.25 MHz |
| burst_detect, 387e78b | clk | 141.02 MHz | 142.07 MHz |
| burst_detect, 9f4fd32 | clk | 143.60 MHz | 142.76 MHz |

## Not checked

Only seed 1 was run for the intermediate images before the third revision, and only seed 1 of
`det_copies`, which gave 340.25 MHz again after its reset value changed (ec5ad29). The margin of `burst_detect`
is now 12.0 % on seed 1 and 10.5 % on seed 2, and the rows above show how much placement moves it. Seeds 3 and 4 were not run. The crossings inside
`rings` (the Gray count and the EBR read on det_clk) are not timed by nextpnr and are left to the
project's crossing check.

## Complete-image revision

The complete image packed at 94.7 % of the device's LUTs, and burst_detect sat about 1,270 LUTs over
the plan's 3,500. A frame leaves 2,048 dsp_clk cycles for 32 streams, and the detector used fewer
than 500 of them after the words, so we traded cycles for logic in the work done once a frame and
removed registers that only carried a value down the word pipeline. Every job record stays as the
bit-exact model gives it.

- The correlator runs in four passes of eight streams over the 167 terms, each pass followed by the
  peak step of its streams, so eight agreement counters serve where there were 32. A frame's work
  now ends about 1,000 cycles after its last word instead of within 512, and the unit note says so.
- The group sums of power and floor take one adder each. The reads alternate A and B, so the sum of
  the antenna not being read waits in the second register and the two rotate on every read.
- The threshold test subtracts each of the three products of `F * T` from a remainder that starts
  at `256 P` or `512 P` and drops its low 17 bits after each part, because no later part can change
  them. The sign of the last remainder is the test. This replaced the shifted product, the 65-bit
  sum and the 65-bit compare.
- The threshold multiplier is idle while the words pass, so it forms I's cross term of the square.
  Q's is still formed in LUTs.
- The floor step `H + ((d + 63) >>> 6)` is taken as `H + (d >>> 6)` with a carry in for any low
  bits, and a first floor as `H + d`, so one adder serves all three cases.
- The map and thresholds come from the dsp copies' registers without a second register, the energy
  state is written a stage before the floor state, the power history is read a stage later, and the
  job record goes straight into `job_data`.
- The peak bits are kept as two bits an entry in LUT RAM, and A's bit waits a cycle for B's.
- The event step's terms that need only the stored state (the waiting end, the running IQ job, the
  open job and whether a rise may open one) are registered a cycle after the first row of such
  terms, still well ahead of the event step.

Without that last change seed 1 failed, on a path from `head_type` through nine LUTs of the event
logic into the held group state:

```
ERROR: Max frequency for clock 'clk': 134.54 MHz (FAIL at 136.02 MHz)
Info: 2.30 ns logic, 5.13 ns routing
```

| Image | LUT4 | CCU2C | TRELLIS_FF | TRELLIS_COMB | Seed 1 | Seed 2 |
|---|---|---|---|---|---|---|
| 23381c6, as at 2f84129 | 2,622 | 620 | 3,146 | 4,768 | 152.30 MHz | 150.31 MHz |
| passes, rotating sums, 44787c9 | 2,365 | 526 | 2,677 | 4,231 | 145.60 MHz | 156.67 MHz |
| remainder, shared multiplier, carry in | 2,220 | 456 | 2,537 | 3,934 | 134.54 MHz (FAIL) | 144.84 MHz |
| event terms a cycle ahead, 1e993e3 | 2,220 | 456 | 2,541 | 3,934 | 148.85 MHz | 146.65 MHz |
| peak bits in LUT RAM, bee7f8c | 2,170 | 456 | 2,514 | 3,890 | 141.72 MHz | 141.78 MHz |

The unit still holds 4 DP16KD and 5 MULT18X18D, and 104 TRELLIS_DPR16X4. At 3,890 TRELLIS_COMB it
is about 400 over the plan's 3,500. The seed 1 limit of bee7f8c runs from the sign history's block
RAM through the pass select into `sign_held`. The burst tests, with the model check, passed after
each step, the rings test after the first and the last, and the receive scenarios of the top-level
testbench with 1e993e3 and again with bee7f8c.

Not checked: seeds 3 and 4, hold, and the unit inside the complete image. A second multiplier for
Q's cross term would save about 110 TRELLIS_COMB more, and we left it out to keep the unit at its
five multipliers.

## End notices

The end notices (9182947) add the kept notice of each head, the taken notice, and the held `X`
and kept peak of each group, which widen the group state by 37 bits. The notice store compares the
arriving start against the kept one in one cycle, and that path became the seed 1 limit, from
`notice_head` through the LUT RAM read of the kept start and the 16-bit difference into the kept
flags:

```
Info: Max frequency for clock 'clk': 143.82 MHz (PASS at 136.02 MHz)
Info: 2.16 ns logic, 4.80 ns routing
```

The seed 2 limit stayed in the floor step, from `energy6` into `least7`. The image before the
notices gave the same 143.82 MHz on seed 1, through the sign history's block RAM, and 147.58 MHz
on seed 2.

We tried three ways of reading the kept start a cycle early, with that cycle's store and take
forwarded, and kept none of them. With the kept starts in LUT RAM, yosys folded the new register
into the read port and moved it onto the address, which brought the read back into the compare
and added the forwarding mux (122.62 MHz). `ram_style = "logic"` was folded the same way (90.33
MHz). Plain flops kept the register, but the forwarding select and the compare still took six
LUT levels and more routing (130.17 MHz).

| Image | LUT4 | CCU2C | TRELLIS_FF | TRELLIS_COMB | Seed 1 | Seed 2 |
|---|---|---|---|---|---|---|
| before the notices, 20cb208 | 2,541 | 515 | 2,863 | 4,575 | 143.82 MHz | 147.58 MHz |
| end notices, 9182947 | 2,742 | 562 | 3,095 | 5,020 | 143.82 MHz | 137.49 MHz |
| kept start read early, LUT RAM | 2,740 | 562 | | 5,018 | 122.62 MHz (FAIL) | |
| the same, `ram_style = "logic"` | 3,159 | 562 | | 5,389 | 90.33 MHz (FAIL) | |
| the same, flops | 3,182 | 562 | 3,368 | 5,412 | 130.17 MHz (FAIL) | |

The notices cost 445 TRELLIS_COMB and 232 flip-flops, and 21 more TRELLIS_DPR16X4 (155). The
notice queue in `job_fifo` gave 192.31 MHz on dsp_clk and 224.22 MHz on det_clk (seed 1).

Not checked: seeds 3 and 4, hold, and the unit inside the complete image. The three failed rows
were run on seed 1 only.
