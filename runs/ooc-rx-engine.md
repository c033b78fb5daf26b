# Out-of-context timing of det_decode

det_decode holds the scheduler and both engines. It was synthesized alone with `synth_ecp5 -nowidelut`
and placed and routed with
`nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --freq 102.4 --placer static --seed 1`,
with `OOC_UNIT=det_decode` picking det_clk (`clk`) at 102.4 MHz in `flow/ooc_clocks.py`, the clock
plus a third. The Makefile's `ooc` target does not list det_decode or pass `OOC_UNIT` yet, so we ran the
two commands by hand on `rtl/gen/rx_pkg.sv`, `rtl/det/det_stamp.sv` and our own files. Single stages
were timed the same way with the stage as top, which takes minutes where the whole unit takes twenty.

## Design as timed

Each engine gives its 16 contexts one slot of 24 cycles in turn, busy or not, so a context's next step
enters only after its previous one has left all seven stages. The add-compare-select recursion of a
context therefore has 384 cycles, and the ACS stage takes each path through five registered steps. A
context advances one symbol per round of 5.0 us, 20.8 times real time, and its acquisition takes 115
rounds. Each of the four arithmetic stages has one multiplier and its own product counter. The
arithmetic is the engine's before the review's revision of the unit notes (16 training symbols, a grid
per path, a report at each path's end), which the runs up to the tenth image predate.

## Runs

The first image missed by a factor of 2.6. The soft stage summed A_p, found its msb, shifted by sz_p and
multiplied by 683 in one cycle, and yosys had placed 32 of the 40 multipliers on constant products and
on multiplied array indices:

```
ERROR: Max frequency for clock 'clk': 38.59 MHz (FAIL at 102.40 MHz)
```

We wrote the constant products as shifts and adds, replaced every multiplied index by a case or an
unpacked array, put the training tone table in block RAM and ran the soft and deframing stages one path
a cycle. That left 8 multipliers. The later images then showed, in turn, the long arithmetic that each
stage still did in one cycle, and finally routing: the engine's cycle counter reaches every stage, and
paths that decoded it spent up to 10 ns on routes. Each arithmetic stage now counts its own products,
and the ACS and deframing stages their own slot cycles. The multiplier operands are registered in the
fabric as well as in the block, because the route to a multiplier column took most of a cycle.

| Image | LUT4 | DPR16X4 | CCU2C | MULT18X18D | DP16KD | Max frequency | Critical path |
|---|---|---|---|---|---|---|---|
| first, d66a36c | 28,380 | 744 | 3,674 | 40 | 12 | 38.59 MHz | soft stage: A_p sum, msb, shift and 683 product |
| second, c15b04c | 17,283 | 678 | 2,909 | 10 | 14 | 54.55 MHz | cycle counter, product index, scaling shift, rounding add |
| third, 8d7bbe6 | 17,147 | 628 | 2,913 | 8 | 14 | 73.64 MHz | symbol index into the ACS metrics, score add and compare |
| fifth, ed1fc4c | 16,759 | 628 | 2,911 | 8 | 14 | 79.27 MHz | floor code decoding into the gain table address |
| sixth, e60bef4 | 16,984 | 628 | 2,931 | 8 | 14 | 80.20 MHz | cycle counter decoding into the deframer's word path (9.5 ns of routing) |
| seventh, b714e41 | 17,005 | 628 | 2,973 | 8 | 14 | 88.14 MHz | soft stage: z_p selected, rounding half decoded and added in one cycle |
| eighth, 5548b5f | 17,235 | 664 | 2,965 | 8 | 14 | 82.31 MHz | ACS: path select of z and S into the branch metric adders (8.7 ns of routing) |
| ninth, 3bb0dfc | 17,152 | 664 | 2,974 | 8 | 14 | 105.29 MHz | deframer path step: record select, count and end tests (9.5 ns) |
| tenth, 5fd722a, seed 1 | 19,156 | 664 | 3,339 | 8 | 14 | 92.54 MHz | inside det_stamp (c4c4558): record pick and pair select |
| tenth, 5fd722a, seed 2 | 19,156 | 664 | 3,339 | 8 | 14 | 97.71 MHz | the same |

The fourth image was stopped before placement when the third had shown the ACS path. The ninth met
the target:

```
Info: 2.95 ns logic, 6.55 ns routing
Info: Max frequency for clock 'clk': 105.29 MHz (PASS at 102.41 MHz)
```

The tenth adds a cycle in front of each deframer path step, which the engine alone had shown on its
worst path, and it took in the new det_stamp, which keeps sixteen pulse records. Both engines' copies of
it then hold the worst path, from the registered distances through the priority pick of a record to the
stamp's pair register, and they add 2,000 LUT4 and 3,200 flip-flops:

```
Info: 3.32 ns logic, 7.48 ns routing
ERROR: Max frequency for clock 'clk': 92.54 MHz (FAIL at 102.41 MHz)
```

det_stamp belongs to the export side. One stamp shared by both engines' reports would halve its cost,
and a registered pick would take it off the critical path. Neither is done here. Single stages, timed at the commits of the middle runs:

| Stage | Max frequency alone |
|---|---|
| engine_scale | 133.40 MHz |
| engine_interp | 138.68 MHz |
| engine_product | 130.38 MHz |
| engine_soft | 113.21 MHz |
| engine_acs | 149.32 MHz |
| engine_deframe | 112.22 MHz |
| engine_angle | 117.88 MHz |
| engine_report | 101.72 MHz |
| scheduler | 146.63 MHz |

engine_report missed on a path inside det_stamp: `step_of` divides `65536 r` by 3 in one cycle, from the
report's registered `r` to the stamp's `step` register, and the engine alone then showed it at
97.45 MHz. The report now stamps the frame at `r = 0` and adds `floor(65536 r / 3)` from a table of its
own, which gives the same pair and fraction because the first term of the stamp has zero low bits. The
IQ exporter still takes the divided path through its own det_stamp. The engine alone, with its
hierarchy kept whole, went from 82.0 MHz to between 100.3 and 102.8 MHz over the same fixes; its last
run, at 5fd722a, gave 101.68 MHz.

## Resources

At 3bb0dfc nextpnr places 28,458 TRELLIS_COMB (34 % of the device), 664 TRELLIS_RAMW, 19,234
TRELLIS_FF, 14 DP16KD and 8 MULT18X18D. The plan's estimate for both engines was about 7,000 LUTs,
8 block RAMs and 16 multipliers, so the logic is four times the estimate and the block RAM 1.75 times.
Per engine the block RAM is the gain table, the tone table, the ACS path memory and four blocks of frame
bits. The logic goes to two full datapaths, double-buffered stage registers and 328 LUT RAM cells of
context state per engine. Moving the larger stage states into block RAM, or running both engines'
contexts through one datapath at 12 cycles a slot, are the two ways we see to bring it down, and
neither has been tried.

## Per-path revision

det_decode now follows the revised engine notes: passes 3 and 4 over k = 1..16, separate S_A and S_B,
an angle and a symbol grid per path, each path's x[k] on its own grid, paths ended by their antennas or
64 bits after the first good frame, and good frames reported in the order their paths ended. The
engine, RX-12, RX-15, deframe and scheduler unit tests pass on it. Every engine stage now does 16
products a slot, and the read window of a symbol step covers all three grids, up to 8 frames.

Both engines' reporters share one det_stamp, which they take in turn, instead of one copy each. The
first version gave each path its own CORDIC, and the stage synthesis below showed each at about 1,000
LUT4, so one CORDIC per engine now takes the three paths of a context in turn (66 cycles) from a store
of the tone sums. A context's first third-pass step waits until its taus are in, so tone passes that
end in consecutive slots cost some contexts a round or two. The product and soft stages' context
state, read once a slot through a register, moved from LUT RAM into block RAM.

Synthesis of det_decode alone (`synth_ecp5 -nowidelut`), before and after:

| Commit | LUT4 | CCU2C | DPR16X4 | TRELLIS_FF | DP16KD | MULT18X18D |
|---|---|---|---|---|---|---|
| 5fd722a, one grid, two det_stamp | 19,156 | 3,339 | 664 | not recorded | 14 | 8 |
| 4f7e8de, per-path, one det_stamp, three CORDICs per engine | 24,050 | 3,968 | 776 | 23,383 | 14 | 8 |
| 642a9b6, one CORDIC per engine | 20,503 | 3,326 | 848 | 22,741 | 14 | 8 |
| 557c247, product and soft state in block RAM | 20,538 | 3,328 | 560 | 21,589 | 48 | 8 |

nextpnr placed 4f7e8de at 38,472 TRELLIS_COMB and 776 TRELLIS_RAMW, and missed by far on seed 1
(seed 2 was stopped to free a core for synthesis):

```
Info: 7.31 ns logic, 10.19 ns routing
ERROR: Max frequency for clock 'clk': 57.15 MHz (FAIL at 102.41 MHz)
```

The worst path was the new read window of a symbol step, from `s_index` through each path's next
phase and frame offset, their least and greatest, the window's first frame and the read count, in one
cycle. The window is now found as offsets in cycle 1 and added to its 24-bit base in cycle 2, and the
reads start in cycle 4 instead of 3 (c18c2dd). That image has not been made, so the unit's
next worst path after this fix is not known. The later commits were not placed.

Single stages of 4f7e8de, synthesized alone:

| Stage | LUT4 | CCU2C | DPR16X4 | TRELLIS_FF |
|---|---|---|---|---|
| engine_scale | 943 | 139 | 19 | 1,033 |
| engine_interp | 1,297 | 73 | 18 | 613 |
| engine_product | 1,433 | 159 | 78 | 1,300 |
| engine_soft | 1,655 | 261 | 84 | 1,910 |
| engine_acs | 678 | 289 | 33 | 1,888 |
| engine_deframe | 873 | 84 | 84 | 971 |
| engine_report | 680 | 106 | 0 | 346 |
| engine_angle | 1,018 | 163 | 0 | 253 |

One engine synthesized whole at 4f7e8de gave 11,336 LUT4 and 11,022 flip-flops. The flip-flops are as
many as the LUTs, which points at the double-buffered stage registers (each stage holds its inputs for
a slot and its outputs for the next) as the next place to save. The deframer's path records (336 bits
a context) stay in LUT RAM, because the reporter reads them without a register.

## Not checked

Hold is not analysed, because nextpnr-ecp5 reports none. Every run but the last is on seed 1 alone, so
the 105.29 MHz of the ninth image is one placement, and the engine alone has landed either side of the
target between seeds of the same logic. The unit has not been timed inside the full image. The per-path
commits 642a9b6 and 557c247 have been synthesized but not placed, and were not timed.

## Stage area

Both engines carry the four multiplier stages, so each of their cells counts twice in the image. At
2f84129 the four stages of one engine took 5,315 LUT4 and 4,280 flip-flops, 7,095 TRELLIS_COMB once
packed. We cut them with every port and the cycle of every output change kept:

- State that a stage uses word by word sits in block RAM, one word to an address, and is read a cycle
  ahead of the product that needs it: x[k-1] and the tone sums of engine_product, the last tone frame
  of engine_interp and the running sums of engine_soft. The wide state registers and the multiplexers
  that picked a word from them are gone. engine_scale keeps its state in two block RAM output
  registers.
- Each field of a context's state is written under its own enable, which removes the 312-bit and
  264-bit write multiplexers of engine_product and engine_soft.
- engine_product turns its four tone sums through one adder. engine_interp takes frame f - 1 of a tone
  product from operand a three or five products earlier, and selects operand a with one index.
- Every rounding sat(rnd(v, s)) shifts 2v right by s, keeps 19 bits (15 for z_p) and whether they hold
  the value, and halves the result with its carry. This is exact for every s, and it replaces the
  rounding adder, the decoder of the half and the full-width shifter.
- engine_scale keeps only the msb of the scan peak, because K and sd depend on nothing else and the msb
  of a maximum is the maximum of the msbs. The scan takes -G for a negative mantissa, so its products
  are |I G| without a negation behind the multiplier.
- An add-or-subtract is one adder on the operand XOR its sign. Synthesis had built both and a
  multiplexer.
- Widths follow the operands where they are bounded: a scale product lies within 29 bits and z_p
  within 30.

Each stage was synthesized alone (`synth_ecp5 -nowidelut`, the stage as top, the whole RTL read) and
placed out of context at 102 MHz with `--placer static`, seed 1:

| Stage | Commit | LUT4 | CCU2C | TRELLIS_FF | DPR16X4 | DP16KD | TRELLIS_COMB | Max frequency |
|---|---|---|---|---|---|---|---|---|
| engine_scale | 2f84129 | 943 | 139 | 1,033 | 19 | 1 | 1,421 | 152.79 MHz |
| engine_scale | 4ea88b0 | 702 | 80 | 955 | 0 | 3 | 950 | 127.05 MHz |
| engine_interp | 2f84129 | 1,297 | 73 | 613 | 18 | 0 | 1,577 | 140.92 MHz |
| engine_interp | 4ea88b0 | 679 | 39 | 552 | 0 | 1 | 779 | 139.18 MHz |
| engine_product | 2f84129 | 1,424 | 159 | 988 | 0 | 10 | 1,800 | 132.31 MHz |
| engine_product | 4ea88b0 | 749 | 69 | 931 | 0 | 4 | 933 | 123.14 MHz |
| engine_soft | 2f84129 | 1,651 | 227 | 1,646 | 18 | 8 | 2,297 | 121.24 MHz |
| engine_soft | 4ea88b0 | 1,178 | 129 | 1,096 | 0 | 6 | 1,490 | 128.02 MHz |
| four stages | 2f84129 | 5,315 | 598 | 4,280 | 55 | 19 | 7,095 | |
| four stages | 4ea88b0 | 3,308 | 317 | 3,534 | 0 | 14 | 4,152 | |

The packed TRELLIS_COMB are 41 % fewer, the LUT4 38 %, the CCU2C 47 % and the flip-flops 17 %, and
each engine gives back five block RAMs. For both engines that is about 5,900 TRELLIS_COMB and 1,500
flip-flops of the image. Most of what is left is set by the ports. Every stage takes its operands from
a parallel input bus that holds for the slot, and the multiplexers that pick them one product at a
time cost about 800 LUT4. The output registers and the result registers behind them hold about 2,200
of the flip-flops.

engine_soft alone first missed, at 97.34 MHz from a block RAM output (4.10 ns from clock to output)
through the shifter of w_p, and then at 95.68 MHz from sz_p in the same block RAM through the select
of the rounding bit. Both now pass through a register first. The det_decode image of 271a95d, in the
next section, still showed w_p's registers and z_p's saturation bit of engine_soft at up to 11.20 ns
and the floor decoder of engine_scale at 11.03 ns, on paths that began at the engine's cycle counter
or ran through the whole saturation test. In 4ea88b0 engine_scale picks its floor code by its own
product count into a register ahead of the decoder, and engine_soft sets w_p's shift and target a
cycle early and forms the bits of the saturation test when z_p is taken. That image has not been made
again. We placed one engine alone on the same tree with the stages of 2f84129 and with ours. Both
miss on the read window of engine.sv, which the stages do not touch:

| Engine alone | TRELLIS_COMB | TRELLIS_FF | TRELLIS_RAMW | DP16KD | Max frequency |
|---|---|---|---|---|---|
| stages of 2f84129 | 14,723 | 10,172 | 257 | 24 | 66.17 MHz |
| stages of 4ea88b0 | 11,683 | 9,426 | 202 | 19 | 71.63 MHz |

```
Info:   clk-to-q  0.40  0.40 Source s_index_TRELLIS_FF_Q.Q
Info: 6.10 ns logic, 7.86 ns routing
ERROR: Max frequency for clock 'clk': 71.63 MHz (FAIL at 102.00 MHz)
```

engine_scale reads the state of `next_context` in cycles 22 and 23 of the slot before its step, so
`next_context` must hold over both, as the engine's slot counter does. A scan step writes its state in
cycle 23 to `in_context` on the edge that reads `next_context`, which the engine never makes the same
context. The stages now store some words during the slot rather than all in cycle 20, so a det reset
in the middle of a slot can leave that context's stored words different from what the stages of
2f84129 would hold. Every pass clears or overwrites them before a value that the engine uses depends
on them.

Besides the unit tests, each new stage was simulated beside its 2f84129 version with every output
compared in every cycle, in the engine, scheduler and deframing unit tests and under 200,000 slots of
random stage inputs. The comparison caught the fault we planted in a copy of each stage. That bench
is not part of the repository. Only seed 1 was placed, hold was not analysed, and the image with these
stages has not been placed.

## Complete-image revision

The complete image packs at 94.7 % of the device's LUTs and cannot be placed, and det_decode still
missed 102.4 MHz. This revision shortens the engine core's own paths and cuts the logic of engine.sv,
engine_acs.sv, engine_deframe.sv, det_decode.sv and scheduler.sv. What leaves an engine or det_decode
does not change: packets, counters and per-symbol trace values are those of 2f84129, which the unit
tests compare with the bit-exact model. The ports to the four multiplier stages keep their cycles,
and their values for every valid step. engine_angle now takes a context's paths in the order 1, 0, 2,
and engine_report finds zeros where the deframer's records held the partial word, which it never
reads, and records that are complete earlier in the slot than the cycle 13 in which it reads them.

### Timing

We placed and routed det_decode out of context as above, on seed 1, with `--detailed-timing-report`,
so that the report lists the arrival at every endpoint and not only the worst path. At 2f84129 the
worst path ran from `s_index` through the tau decoding, each path's next offset, the least and greatest
offset and the window's first frame in one cycle, and about 500 endpoints under the names of our files
missed the period:

```
Info: 6.28 ns logic, 9.70 ns routing
ERROR: Max frequency for clock 'clk': 62.56 MHz (FAIL at 102.41 MHz)
```

The fixes all stay within a context's slot of 24 cycles:

- Each path's next frame offset and phase are found in cycle 0 from the context memories and a new
  memory of tau as whole frames and phase (`job_grid`, written when the CORDIC finishes). The window's
  least and greatest offsets follow in cycle 1 from comparisons made side by side.
- The lowest free context and the lowest context waiting for the CORDIC are found from the next value
  of their masks and kept in registers. The end of a tone pass, which engine_soft raises in cycle 1,
  is taken from the stage 3 registers in cycle 0, and a simulation check compares the two.
- A step's index, pass and frame position go back to their LUT RAMs in cycle 0 of the next slot from
  registers, rather than behind the commit decision at the end of the slot.
- The ACS forms its branch metrics in two stages, the products by R and R² and then the sums.
- The deframer finds the tests on each path's count, check sequence and history, and the address of
  the word that takes its bit, for all three paths in cycle 1, and picks them with the record.
- det_decode ends a packet on its port from its own count of the packet's words, taken at the grant,
  which ends it where the engine's `pkt_last` does. The scheduler steps its counts after the pop.
- Registered strobes for cycles 0 to 3 replace the decoding of the cycle counter on wide enables.

| Image | Max frequency | Worst path | Failing endpoints in our files |
|---|---|---|---|
| 2f84129 | 62.56 MHz | engine.sv read window, 15.98 ns | about 500 |
| 06c65dd | 76.69 MHz | engine_report `frames`, 13.04 ns | about 70, worst the angle list at 10.91 ns |
| 271a95d | 79.79 MHz | engine_report `frames`, 12.53 ns | none, worst `free_context` at 9.06 ns |
| 271a95d, seed 2 | 78.18 MHz | engine_report `frames`, 12.79 ns | none, worst in the ACS at 8.65 ns |

The images after 2f84129 carry the other stages as they were committed at the time. At 271a95d every
failing endpoint lies in engine_report, engine_soft or engine_scale (seed 1):

| Endpoints | File | Worst arrival |
|---|---|---|
| `frames` (42), from `held` through the end-step comparisons, the leading path, its kf, 5 (kf - 1) and a 24-bit add | engine_report | 12.53 ns |
| `rest` (19), the same origin | engine_report | 11.97 ns |
| `release_context`, `remaining`, `stamp_valid` (9) | engine_report | 10.45 ns |
| `weight_im_new`, `weight_re_new` (119), `z_fits`, `z_shifted` | engine_soft | 11.20 ns |
| `floor_mantissa` (16) | engine_scale | 11.03 ns |

On seed 2 the same endpoints fail, and seven registers of engine_report's word counter, which yosys
names after the frame-bit address they feed, reach 10.19 ns.

### Area

Each module was synthesized alone with `synth_ecp5 -nowidelut`. The multiplier stages, engine_report,
engine_angle and det_stamp are held at 2f84129 in these runs, so that the figures show the changes of
this revision alone. "In det_top" is the module in a
wrapper that leaves the trace outputs open as det_top does, where yosys removes the trace registers
that the complete image never carries.

| Module | Commit | LUT4 | CCU2C | TRELLIS_FF | DPR16X4 | DP16KD |
|---|---|---|---|---|---|---|
| engine | 2f84129 | 9,612 | 1,463 | 10,172 | 257 | 24 |
| engine | 271a95d | 9,028 | 1,434 | 8,543 | 207 | 27 |
| engine in det_top | 2f84129 | 9,600 | 1,466 | 7,965 | 245 | 24 |
| engine in det_top | 271a95d | 9,163 | 1,435 | 6,696 | 195 | 27 |
| engine_acs | 2f84129 | 678 | 289 | 1,888 | 33 | 1 |
| engine_acs | 271a95d | 538 | 265 | 1,049 | 0 | 4 |
| engine_deframe | 2f84129 | 873 | 84 | 971 | 84 | 4 |
| engine_deframe | 271a95d | 652 | 117 | 261 | 60 | 4 |
| scheduler | 2f84129 | 198 | 107 | 214 | 76 | 0 |
| scheduler | 271a95d | 199 | 113 | 214 | 76 | 0 |
| det_decode | 2f84129 | 20,606 | 3,317 | 21,715 | 560 | 48 |
| det_decode | 271a95d | 19,562 | 3,275 | 18,473 | 460 | 54 |
| det_decode in det_top | 2f84129 | 20,424 | 3,325 | 18,001 | 552 | 48 |
| det_decode in det_top | 271a95d | 19,692 | 3,280 | 15,479 | 452 | 54 |

In det_top, det_decode loses 732 LUT4, 45 CCU2C, 100 DPR16X4 and 2,522 flip-flops. nextpnr packs a
DPR16X4 into four LUT sites and a RAMW (2,240 RAM LUTs for 560 of them at 2f84129), so the cut is
about 1,220 LUT sites. The timing fixes of 271a95d gave back about 100 LUT4 of the cut of 06c65dd,
mostly in the deframer's tests for all three paths at once, and the 22-bit ACS took 30 CCU2C off.

- The ACS keeps one word per context and path, `{V3..V0, M3, M2, M1}`, in four DP16KD, three more
  than before. It reads the word once in cycle 4p + 3 and writes it once in 4p + 8, takes the
  survivors from the read port and forms the candidate survivors in the selection, and gives the
  metrics to the trace from the registers of the last step. The metrics are added in 22 bits. Every
  state is reached from the best state of two symbols before, so their spread stays within twice the
  range of a branch metric (594,028) and the scores within 751,778 of zero, both below 2^20, and the
  24-bit values that are stored and traced are those of the model.
- The deframer keeps each path's record in a memory of its own and writes it back as the path is
  stepped, so neither a 336-bit copy of the context's records nor a 336-bit next state is held. The
  partial word lives in the frame-bit RAM, read through port A in cycle 2 + p and written in 5 + p,
  with port B left to the reporter, which takes 32 bits out of every record (84 to 60 DPR16X4). The
  reporter sees those bits as zero and does not use them.
- engine.sv keeps each context's pass in a LUT RAM with a register bit for a fresh job, where a
  register array had four writers, and reads the floors at the end of the slot from their memory. The
  CORDIC takes the paths in the order 1, 0, 2 and forms S_0 by adding S_B to the S_A that its input
  register holds for path 1, which replaces a three-way select of 72 bits. The last frame's age is
  found from the first.
- det_decode and the scheduler use one adder a counter.

Each engine now has 27 DP16KD, three more than at 2f84129.

### Checks

The engine (6), deframe (2) and scheduler (4) unit tests and `make lint` with Verilator, read_slang and
Icarus passed at every commit. Three simulation checks were each seen to fail once on a planted
fault, every time stopping engine_rx15: the tone pass's end taken in cycle 1 instead of 0 (`engine: the tone pass's
end seen in cycle 0 differs from angle_start`), the ACS limit lowered to 2^12 (`engine_acs: score 12744
beyond the 22-bit bound`), and det_decode's packet end taken at a count of 1 (`det_decode: the packet's
own word count and pkt_last disagree`). `tests/run.py top -k rx` ran 9 tests on 2 cores at 271a95d
(35 minutes) and again at 6a9146b with the checks in place (28 minutes), with the same result: 7
passed, and rx_single and rx2_arrival, which tests/known_misses.tsv lists as misses on the arrival
time, passed as well (every message equal to the model, arrivals within the testbench's bound), so the
run reports them as failures until their lines are removed. No check fired.

### Not checked

Only 271a95d was placed on a second seed, nextpnr-ecp5 reports no hold, and the unit was not timed
inside the complete image. The ACS metric bound is argued above and checked in simulation only on
the scenes of the tests. The engine was not placed alone, and the complete image has not been
synthesized or packed with this revision.

## Report stage

After the fixes above, det_decode still missed 102.4 MHz only in engine_report, apart from the
engine_soft and engine_scale paths that 4ea88b0 took off. A context's report read the three path
records in cycle 13 and then, in one cycle each, chose the frames from the end-step comparisons and
the repeat tests, and formed the next frame's arrival from the leading path, its kf, 5 (kf - 1) and a
24-bit add. On seed 2 the packet's word counter also waited on the frame length picked by the path.

The stage now takes those steps from registers:

- The order of the paths' ends and the repeat tests (equal n and last 16 bits) are registered in
  DECIDE from the held records, and a new ORDER state picks the frames to report from them.
- A context without a start flag is still released in DECIDE. Some frame is chosen exactly when some
  path found a flag, so that decision does not need the order.
- NEXT only picks the leading path. A new ARRIVE state forms its frame and rest from the registered
  path, with `start + 42 - BIAS` formed once in DECIDE.
- The packet's word count is registered a cycle after the path is set.
- The lowest pending context's cut and lost bits are tested through a mask of that context, beside
  the search for its number.

Packets and counts do not change. A stamp or bin can differ only where a pulse record or the map
changes in the cycles gained, which the report timing of the engine already allows. Each frame's stamp request and packet request come one
cycle later for ORDER and one more for each ARRIVE up to that frame, and a reported context is
released as much later. Neither engine.sv nor det_decode depends on those cycles: det_decode holds a
stamp request until det_stamp is free and grants packets in turn, and the release is taken in any
cycle of a slot. Taking the comparisons straight from the deframer's record in cycle 13 was tried
first and reached 100.47 MHz, failing at 9.95 ns from the deframer's step counter through the record
address and its LUT RAMs.

| Revision | Max frequency | Worst path | engine_report alone (LUT4, CCU2C, FF) |
|---|---|---|---|
| 271a95d | 79.79 MHz | engine_report `frames`, 12.53 ns | 684, 106, 346 |
| 9489970, arrival terms of all three paths in DECIDE | 102.65 MHz | engine_report state from engine.sv's context masks, 9.74 ns | 777, 148, 443 |
| d05c699 | 104.71 MHz | engine.sv `free_context`, 9.55 ns | 705, 118, 362 |

All runs are on seed 1, as above. At d05c699 engine_report's worst endpoints are `context_id` at
9.15 ns, `start` at 8.98 ns and `rest` at 8.91 ns. engine_soft and engine_scale no longer fail:
`floor_mantissa` is at 8.59 ns and the worst of engine_soft, `u_im`, at 8.55 ns. Without the mask
of the pending context, d05c699 reached 105.04 MHz, with its worst path at 9.52 ns into
engine_report's state.

```
Info: Max frequency for clock 'clk': 104.71 MHz (PASS at 102.41 MHz)
```

The engine, deframe, scheduler, export, stamp, rings and burst unit tests and `make lint` passed at
both revisions. A fault planted in the repeat test of the first version (`same` forced to zero) failed
engine, engine_rx12, engine_rx15 and engine_stalls with a packet the model does not have. Only seed 1 was placed, and
det_decode was not timed inside the complete image.
