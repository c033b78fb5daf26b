# Full-length top-level runs at e2c5fb7

We ran the `make full` scenarios in Verilator at the real slot length, with `SIM_SHORT` off in a copy of the
testbench wrapper. The image is driven through its pins and checked against the bit-exact model by the short
scenarios' receive scoreboard, which compares every ring word, job record, engine trace record and export
packet. Only the statistics record checks are off, because their model plans `SIM_SHORT` slots. Each scene has
-66 dBFS of noise on both antennas and AIS bursts at -84 dBFS. That is 10 dB above the bit-exact sensitivity of
case (a), -96.77 dBFS at -69 dBFS of noise, moved by the 3 dB of extra noise.

The first 1PPS edge is at 1.5 ms and the map is written before the channelizer's first up frame, so the first
floors are set at frame 1,348 and slot 1 (from 28.17 ms) is the first whole slot with detection enabled. Floors
are never preloaded. Every burst starts at its slot's pin time plus a delay drawn over 0 to 247 us (40 nautical
miles), with a carrier offset drawn over +/-1 kHz.

## Runs

The rates come from 8342765 and the rate negative from cbdbb33. Every other run used the tree of 38747cf with
`tests/top/scenarios_full.cpp` and the `Makefile` of e2c5fb7, built from an exported tree so that no
uncommitted file of the checkout entered the image.

| Run | Needs (simulated) | Result |
|---|---|---|
| `full_rates` | 53 ms | pass in 1,139 s |
| `full_load`, 16 AIS entries, slots 1 to 4 | 135 ms | fail, 10 of 16 messages in slot 1, cut at 76 ms |
| `full_mixed`, 8 AIS (2 of 5 slots), a VDE group, 4 ASM entries | 143 ms | fail, 3 of 6 one-slot messages in slot 1, cut at 77 ms |
| `full_export_worst`, 16 IQ entries | 135 ms | fail, IQ burst numbers one above the model's from 58.6 ms, no rate yet |
| `full_failover_a` | 135 ms | fail, 10 of 16 in slot 1, no status packet 21 ms after the loss, cut at 84 ms |
| `full_failover_b` | 135 ms | fail, 10 of 16 messages in slot 1, cut at 81 ms |
| `full_pps` | over 1 s | fail, not run |
| `neg_rate` (planted rate check) | 30 ms | pass, the check failed on both decimators |
| `neg_load` (planted drop and wire checks) | 57 ms | not finished, cut at 78 ms before its planted checks |
| `neg_loss` (planted loss-time check) | 36 ms | pass, the check failed |

## Rates

Over one real slot (26.667 ms from 26.82 ms, slot 1 of that run) both antennas gave the following. The rate
negative measured the same figures over the slot from 3.5 ms.

| Figure | A | B |
|---|---|---|
| Decimator output | 12.8 Msps | 12.8 Msps |
| Channel words | 25.6 M/s | 25.6 M/s |
| Least and most words of one bin | 1,333 and 1,334 (49.9875 and 50.025 ksps) | the same |
| Frames checked against the model | 2,673 | 2,673 |

A bin's count over a window that is not a whole number of frames is 1,333 or 1,334, so every one of the 512
channels runs at 50 ksps on both antennas.

## Load runs

We ended the load runs at 15:10 UTC, 26 minutes after their start, so only slot 1 of each was judged. Each run
prints its slot figures 1.5 ms into the next slot.

| Run | Messages sent in slot 1 | Decoded once, good FCS | DROPPED_JOBS | JOB_FIFO_DROPS | Jobs taken by then |
|---|---|---|---|---|---|
| `full_load` | 16 | 10 | 0 | 0 | 32 |
| `full_failover_a` | 16 | 10 | 0 | 0 | 32 |
| `full_failover_b` | 16 | 10 | 0 | 0 | 32 |
| `neg_load` (slot 1 only) | 16 | 10 | 0 | 0 | 25 |
| `full_mixed` (one-slot AIS only) | 6 | 3 | 0 | 0 | 31 |
| `full_export_worst` | 0 | 0 | 0 | 0 | 14 |

No job was dropped, but the zero-dropped-burst target is missed in slot 1. The RTL reported six of the sixteen
messages as failed frames where the bit-exact model decodes them, for example:

```
FAIL message mismatch: entry 10 word 2: RTL 0c0a003c 00000001 002ef8d4 550000b7, model 0d0a003c 00000001 002ef8d4 550000b8
FAIL message mismatch: entry 0 word 2: RTL 0c00014c 00000001 002f20d4 5500002b, model 0d00014c 00000001 002f20d4 550000b8
FAIL message mismatch: entry 11 word 2: RTL 0c0b0054 00000001 002f137f 00000008, model 0d0b0054 00000001 002f137f 000000b8
```

The model has the good flag and 184 bits (168 and the FCS), and the RTL ends the frame failed after 183, 43 or
8 bits. In the worst export case the IQ packets of the VDE group at entry 8 carry burst number 6
where the model has 5, with the same stamp and length:

```
FAIL IQ mismatch: entry 8 word 3: RTL 00060000 00000001 0052e77f 000000e8, model 00050000 00000001 0052e77f 000000e8
```
 In `neg_loss` a STATUS read showed ADC A's clock lost 2.0 us after its last DCO edge, read round trip
included. In `full_failover_a` no status packet with the clock bit clear had come 21 ms after the loss (at
84 ms) when the run was ended. The run waits a whole slot before it fails on that, so this
is not yet a failure. The export rate, the return time and the rejoin check were not reached.

## Findings

The receive scoreboard failed in every run with AIS jobs from the first whole slot, at the same jobs.

```
FAIL engine trace mismatch: acquisition of entry 0 from frame 1400: RTL K 0 A 47259 tau 9, model K 0 A 47259 tau 9
FAIL engine trace mismatch: acquisition of entry 14 from frame 1400: RTL K 0 A 37937 tau 80, model K 0 A 37937 tau 80
FAIL message mismatch: entry 15, first words 140f00b4 00000001 002f0cd4 55000009 00000000, has no model packet
```

The acquisition's K, angle and tau agree, so the difference lies in the fields the message leaves out (sd,
the path weights, sz or S). The message on entry 15 is one the model never made. We have not run the same
bursts at `SIM_SHORT`, so whether the slot length matters is open.

## Speed

The machine was shared with place-and-route and other simulations, at a load of 15 to 43 on 15 cores. A run
took 10 s per simulated millisecond at a load of 21 and 30 to 37 s at a load of 40 and more, which puts a slot
at 4.5 to 16 minutes and a four-slot run at 23 to 83 minutes. The 40-minute limit therefore holds only on a
quiet machine.

## Not run or not met

* `full_pps` is not run. The real 1PPS period is one second, 37.5 slots, so a missing pulse cannot be reached
  within a run's time limit. The scenario fails on purpose.
* The worst export case has VDE bursts of 0.8 slot on every group, not a continuous carrier, so its rate is
  below the continuous worst case of the export budget.
* The loss-time runs read STATUS through the UDP port, so the register time includes one read's round trip.
* No run of the four-slot set finished, so requirement 2 (four slots), the export rates of requirement 3 and
  every figure of requirement 4 are open. `neg_load` did not reach its planted checks, so the drop-counter and
  wire-rate checks have not been seen to fail. The rate and loss-time checks have.
* The load runs lost their first two starts. A map command of sixteen operations got no reply, since a command
  carries at most eight, and the map then went in after the first floor period had begun.
* The jobs taken by then include those of slot 2's first 1.5 ms. The scoreboard found no job record or ring
  word mismatch in any run.
