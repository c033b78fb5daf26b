# Full-length top-level runs at e1fe8f5

We ran the load and failover scenarios of `make full` in Verilator at the real slot length, through the pins of
the image and against the bit-exact model, as the e2c5fb7 runs did. The receive scoreboard compares every ring
word, job record, engine trace record and export packet with the model, and only the statistics record checks
are off. Each scene has -66 dBFS of noise on both antennas and AIS bursts at -84 dBFS, 9.8 dB above the
bit-exact case (a) sensitivity of 2295d65 (-96.81 dBFS at -69 dBFS of noise) moved by the 3 dB of extra noise, so
the bursts are 0.2 dB weaker than the 10 dB margin asks. The bursts of one slot start within 247 us of each
other (40 nautical miles) with carrier offsets drawn over +/-1 kHz, but in these runs each slot's bursts started 1.5 ms before the slot's
pin time, not at it (below). The map is written before the channelizer's first up frame, floors are never
preloaded, and slot 1 (from 28.17 ms) is the first whole slot with detection enabled. Every run loaded slots 1
to 5, the first whole slot and the four after it.

The image was built with `make full-sim` from a tree exported by `git archive` so that no uncommitted file of
the checkout entered it. The load runs used the tree of e1fe8f5 with `+slots=5`. The failover runs used the RTL,
model and harness of e1fe8f5 with `tests/top/scenarios_full.cpp` of cf97fdb and then of e6e2dbc, which change
only the testbench (below). The five runs went side by side with `FULL_TIMEOUT` set to end by 20:58 UTC, from a speed of 16 s per
simulated millisecond in the first minutes. The later runs took the benches named in the table, each on the RTL,
model and harness of e1fe8f5 with only `tests/top/scenarios_full.cpp` (and for the negatives the `Makefile`)
of that commit, and every run ended by 20:59 UTC.

## Runs

| Run | Tree | Needs (simulated) | Result | Wall time |
|---|---|---|---|---|
| `full_load`, 16 AIS entries | e1fe8f5 | 163 ms | pass, 80 of 80 messages | 3,790 s |
| `full_mixed`, 8 AIS (2 of 5 slots), a VDE group, 4 ASM entries as IQ | e1fe8f5 | 163 ms | pass, 32 of 32 messages, 220 IQ packets | 3,767 s |
| `full_export_worst`, 16 IQ entries in four VDE groups | e1fe8f5 | 163 ms | pass, 400 IQ packets | 3,763 s |
| `full_failover_a`, first start | e1fe8f5 | 166 ms | stopped at 37 ms, EVENTS not cleared before the loss | 864 s |
| `full_failover_b`, first start | e1fe8f5 | 166 ms | stopped at 37 ms, as above | 866 s |
| `full_failover_a` | cf97fdb bench | 163 ms | fail, 80 of 80 messages, the job-antenna check | 3,534 s |
| `full_failover_b` | cf97fdb bench | 166 ms | fail, 80 of 80 messages, the job-antenna check | 3,706 s |
| `full_failover_a` | e6e2dbc bench | 163 ms | fail, 80 of 80 messages, none of slots 4 and 5 used A | 2,712 s |
| `full_failover_b` | e6e2dbc bench | 166 ms | fail, 80 of 80 messages, none of slots 4 and 5 used B | 2,741 s |
| `full_rates` | e6e2dbc bench | 30 ms | pass, 12.8 Msps and 50 ksps on both antennas | 640 s |
| `neg_load`, drop and wire plants | e6e2dbc bench | 60 ms | pass, both planted checks failed | 1,321 s |
| `neg_loss`, loss-time plants | 7bdb381 bench | 36 ms | pass, both planted checks failed | 874 s |
| `neg_rejoin`, rejoin plant | 974bf94 bench | 110 ms | pass, the planted check failed | 1,329 s |
| `neg_rate`, rate plant | 974bf94 bench | 30 ms | pass, the planted check failed | 320 s |
| `full_failover_a`, slots 0 to 3 | a72a199 bench | 110 ms | fail, slot 0 not detected and 7 of 16 in slot 1; rejoin slot 3: 16 of 16 with both | 1,054 s |
| `full_failover_b`, slots 0 to 3 | a72a199 bench | 110 ms | fail, slot 0 not detected and 9 of 16 in slot 1; rejoin slot 3: 16 of 16 with both | 1,062 s |
| `full_failover_a`, slots 1 to 5 | a72a199 bench | 163 ms | fail, 80 of 80 messages, 31 of 32 of slots 4 and 5 with both | 1,446 s |
| `full_failover_a`, slots 0 to 3 | 273dc26 bench | 110 ms | fail, slot 0 only (sent before detection is enabled); 48 of 48 in slots 1 to 3, slot 3: 16 of 16 with both | 983 s |
| `full_failover_b`, slots 0 to 3 | 273dc26 bench | 110 ms | fail, slot 0 only; 48 of 48 in slots 1 to 3, slot 3: 16 of 16 with both | 1,014 s |
| `full_pps` | | | not run | |

In every run the scoreboard found no ring word, job record, engine trace or packet that differs from the model.

```
receive side: 80 job records compared, 0 offered while the FIFO was full, 19036 symbols and 80 acquisitions of the engine trace compared
receive side: 260961 ring words checked, 80 jobs taken (80 AIS, 0 IQ), 80 model packets, 80 of 80 messages and 0 of 0 IQ packets matched, 0 cut and 0 without a flag in the model
PASS 16 AIS entries on both antennas in every slot: every message decoded, no job dropped
```

## Rates

`full_rates` counts over one real slot from 3.5 ms (26.667 ms) and checks every channel frame of the run
against the model, 1,507 on each antenna.

| Figure | A | B |
|---|---|---|
| Decimator output | 12.8 Msps | 12.8 Msps |
| Channel words | 25.6 M/s | 25.6 M/s |
| Least and most words of one bin, as a rate | 49.9875 and 50.025 ksps | the same |

## Load runs

Each run prints its slot figures 1.5 ms into the next slot and reads both drop counters over the UDP port then.
The last column counts the messages decoded by the end of the run.

| Run | Slot | Sent | Decoded once, good FCS, at slot + 1.5 ms | `DROPPED_JOBS` | `JOB_FIFO_DROPS` | Decoded by the end |
|---|---|---|---|---|---|---|
| `full_load` | 1 | 16 | 15 | 0 | 0 | 16 |
| | 2 to 5 | 16 each | 16 each | 0 | 0 | 16 each |
| `full_mixed` (one-slot AIS) | 1 to 5 | 6 each | 6 each | 0 | 0 | 6 each |
| `full_mixed` (five-slot AIS, entries 2 and 5) | 1 | 2 | | 0 | 0 | 2 |
| `full_export_worst` | 1 to 5 | 0 | 0 | 0 | 0 | 0 |
| `full_failover_a`, cf97fdb bench | 1 to 5 | 16 each | 15, 16, 16, 16, 16 | 0 | 0 | 16 each |
| `full_failover_b`, cf97fdb bench | 1 to 5 | 16 each | 15, 16, 16, 16, 14 | 0 | 0 | 16 each |

Every message sent was reported exactly once with a good FCS, and both counters read 0 at the end of every run.
The bursts of these runs started 1.5 ms before their slot's pin time (see Causes and fixes), so zero dropped
bursts is shown for slot-synchronous bursts on a grid 1.5 ms ahead of the device's, not yet on its own.
In slot 1 one message of the 16 had not left the device 1.5 ms into slot 2 and came later, and in the failover
run of B two of slot 5. The target sets no latency, so these count as decoded. The mixed run exported its VDE
group and its four ASM entries as 25 IQ jobs and 220 IQ packets, and the worst export case 20 IQ jobs and 400
packets, each equal to the model's.

| Export at the RGMII pins, 134.8 ms from slot 1 | Frames | Rate | Limit |
|---|---|---|---|
| `full_load` | 114 | 2.26 Mb/s | 51 Mb/s |
| `full_mixed` | 286 | 19.68 Mb/s | 51 Mb/s |
| `full_export_worst` | 434 | 34.44 Mb/s | 51 Mb/s |

The rate counts every byte with TX_CTL high from preamble to FCS plus the 12-byte gap, so it holds the
statistics and status packets too. The worst export case has a VDE burst of 0.8 slot on each four-entry group
in every slot, so the export is idle for a fifth of each slot. At 0.8 of the budget's 38.4 Mb/s of continuous IQ
with the statistics and overhead it comes to about 34 Mb/s, which the run shows.

## Failover

ADC A (or B) stops 0.3 slot into slot 2 and returns 0.7 slot into slot 2. The testbench reads `STATUS` in a loop
from the stop, so the loss times resolve to one register read (about 4 us) and include its round trip.

| Figure | A, cf97fdb bench | B, cf97fdb bench | A, e6e2dbc bench | B, e6e2dbc bench |
|---|---|---|---|---|
| Last DCO edge to status packet with the clock lost | 4.00 us | 4.00 us | 4.00 us | 4.00 us |
| Last DCO edge to `STATUS` read with the clock lost | 4.00 us | 4.00 us | 4.00 us | 4.00 us |
| Clock's return to `STATUS` antenna up | 1.024 ms | 1.024 ms | 1.024 ms | 1.024 ms |
| Messages of slots 1 to 5, decoded once | 80 of 80 | 80 of 80 | 80 of 80 | 80 of 80 |
| `DROPPED_JOBS`, `JOB_FIFO_DROPS` at the end | 0, 0 | 0, 0 | 0, 0 | 0, 0 |
| Datapath restarts (pair count) | 0 | 0 | 0 | 0 |

The lost antenna was reported within 4 us, every message of the slots that followed was decoded from the
other antenna, and the antenna came back without a reload. In these runs no good message of slots 3 to 5 used
the returned antenna, where every one from slot 4 must. Status bits 2 and 3 of the good messages, by the slot
of their burst, from the e6e2dbc runs:

| Slot | `full_failover_a`: both, B alone | `full_failover_b`: both, A alone |
|---|---|---|
| 1 | 15, 1 | 15, 1 |
| 2 (loss at 0.3, return at 0.7 of the slot) | 14, 2 | 16, 0 |
| 3 | 0, 16 | 1, 15 |
| 4 | 0, 16 | 0, 16 |
| 5 | 0, 16 | 0, 16 |

```
figure messages_both_after_rejoin 0
figure messages_single_after_rejoin 32
FAIL 32 messages without both antennas and 0 with both from the slot after the first whole valid slot (t=163012.000 us)
```

This was a testbench fault, not one of the image. The ADC
driver takes each sample from the source by the count of samples it has driven, not by its edge time, so a
stopped driver resumes the waveform where it stopped. The returned antenna's copy of every later burst reached
the pins 10.7 ms (0.4 slot) after the other antenna's. A run with `+first_slot=0 +slots=3 +explain_from=2`
(775a50b bench) listed each context of the first slot after the rejoin. The returned antenna's path found no
start flag in 15 of 16 contexts and no good frame in any, its training sum was a fraction of the other
antenna's, and its timing bore no relation to the other antenna's. Before the loss both paths agreed:

| Contexts, antenna A against B | Slot 1, the loss slot, its 7 undecoded contexts | Slot 2, after the rejoin, all 16 |
|---|---|---|
| Acquisition tau, difference in 1/24 frame modulo a symbol | 1 to 8 | 2 to 59 |
| Training sum, A over B | 0.48 to 4.0 | 0.06 to 1.4 |
| A alone: flag found, good frame | 5 of 7, 0 | 1 of 16, 0 |
| B alone: good frame | 0 of 7 | 16 of 16 |

That run starts at slot 0, so its loss falls in slot 1, whose bursts began before detection was enabled. It
decoded 7 of the 16 bursts of that slot, where the loss slot of the full runs decoded 16 of 16. We did not
trace those nine, since the variant is not one of the planned scenes.

Every packet still equals the model's, because the model takes the same ring words. a72a199 moves the source
on by the samples of the stop before the clock returns (`samples_skipped` gives the count). The harness's own
`AdcDriver::restart` in `tests/common/adc.cpp` keeps the fault for the other scenarios that restart a clock,
and we did not check whether any of their checks depends on the waveform's pin time.

With the returned antenna on pin time (a72a199 bench) we ran the five-slot failover of A once more, and the
short variant that starts at slot 0 (loss in slot 1, first whole valid slot 2, checked from slot 3) for A and
for B, both before and after the bursts were put on their slots' pin times (273dc26 bench). All of them ended by
20:59 UTC. Good messages by the antennas they used:

| Run | Slot of loss | After the rejoin, slot by slot: both, other antenna alone | Decoded | Verdict |
|---|---|---|---|---|
| `full_failover_a`, slots 1 to 5, a72a199 | 2 | slot 3: 16, 0; slot 4: 15, 1; slot 5: 16, 0 | 80 of 80 | fail, 1 message of slot 4 from B alone |
| `full_failover_a`, slots 0 to 3, a72a199 | 1 | slot 2: 16, 0; slot 3: 16, 0 | slot 1: 7 of 16 | fail on slots 0 and 1 |
| `full_failover_b`, slots 0 to 3, a72a199 | 1 | slot 2: 16, 0; slot 3: 16, 0 | slot 1: 9 of 16 | fail on slots 0 and 1 |
| `full_failover_a`, slots 0 to 3, 273dc26 | 1 | slot 2: 16, 0; slot 3: 16, 0 | slots 1 to 3: 48 of 48 | fail on slot 0 alone |
| `full_failover_b`, slots 0 to 3, 273dc26 | 1 | slot 2: 16, 0; slot 3: 16, 0 | slots 1 to 3: 48 of 48 | fail on slot 0 alone |

Once the antenna's waveform stays on pin time, the image uses it again in every message from the first slot
after the rejoin, with no reload and no drop, and every packet equals the model's. The one miss of the five-slot
run is a message of slot 4 reported from B's own path. Slot 1, with both antennas up throughout, also had one
such message in every failover run, because a context reports the first of its paths that ends with a good
frame. The check counts every message without both antennas from slot 4 on, so this run fails it, and the
target as the check reads it is missed by 1 of 32 messages. The slot-0 variant sends slot-0 bursts before
detection is enabled, so those 16 fail by design. With the bursts on pin time its jobs of slot 3 carry both
antennas' bits (14 of 16 for A's run, 16 of 16 for B's), where the jobs of the runs 1.5 ms early carried none.
The five-slot failover runs of A and B on the 273dc26 bench were not run.
## Causes and fixes

The first failover starts would have failed on the loss report without a fault in the image. `EVENTS` still
held the bits that the bring-up set, and only a bit that goes from 0 to 1 sends a status packet, so the loss
could not send one and the run would have waited a whole slot. The wait also pushed the clock's return past the
slot boundary it was planned for. We stopped both runs at 37 ms and cf97fdb clears `EVENTS` before the loss.
The short `dr4_lost_adc` and `adc_rejoin` scenarios do not clear `EVENTS` before their loss either, and their
1.92 ms `SIM_SHORT` 1PPS period can bring a pulse-count status packet within their 1 ms window.

The runs of the cf97fdb bench then failed on the rejoin check alone. It counted the AIS jobs taken from slot 4
by their antenna bits and found 16 of B alone (of A alone for `full_failover_b`) and none of both. The check
was wrong in two ways. It took the scoreboard's det_clk cycles, counted from the scoreboard's start after the
bring-up, as pin time, and because the bursts started before their slot (below) it saw only those of slot 5's bursts.
More important, a job's antenna bits only say which detectors opened it, while an engine context reads both
antennas' rings whatever the job's bits. e6e2dbc judges the rejoin by the antennas
that each good message used (status bits 2 and 3), and gives the jobs and messages of each slot by antenna as
figures.

The bursts were planned from the first 1PPS edge before the bring-up had set it, so each slot's bursts started
1.5 ms before the slot's pin time. Their job records, equal to the model's, show it: in slots 2 to 5 each job
rose 10 to 33 frames after its burst's start, a burst's own rise, and the slot-1 bursts started at frames 1,338
to 1,349, before the first floors (1,348) and the first enabled frame (1,408), so all 16 groups rose in frame
1,408. The load was otherwise as planned, and the device's slot boundary, with its per-slot ring shifts, fell
1.5 ms into every burst. 273dc26 sets the first edge before the scene is planned. For the failover runs this
also meant that each job of a slot was opened by the other antenna before the returned one was enabled at the
slot boundary, so no job of slots 3 to 5 carries its bit:

| Jobs taken in slot, by antenna bits | 1 | 2 | 3 | 4 |
|---|---|---|---|---|
| `full_failover_a`, e6e2dbc bench | 32 both | 16 B | 16 B | 16 B |
| `full_failover_b`, e6e2dbc bench | 32 both | 16 A | 16 A | 16 A |

Slot 1 counts the jobs of slot 2's bursts too, since those started before the slot-2 boundary. In `full_load`
78 of the 80 jobs carry both antennas' bits and 2 carry A alone.

## Negative runs

Each negative plants a fault in the checks it names and passes only when every one of them fails with its
text. `neg_load` adds one to the `JOB_FIFO_DROPS` it reads and sets the rate limit just under the rate
measured. `neg_loss` sets both loss limits one femtosecond under the times measured, because the plant of
e2c5fb7 (a one-microsecond wait) no longer fails once `EVENTS` is cleared and the packet comes with the first
read. `neg_rejoin` reads every message as one without antenna B, and starts at slot 0 so that it ends at 110
ms; its slot-0 bursts, sent before detection is enabled, fail as well.

```
FAIL export at the RGMII pins 2.855 Mb/s, above 2.852 Mb/s (t=59539.333 us)
FAIL JOB_FIFO_DROPS reads 1 (t=59545.333 us)
FAIL no status packet with the clock lost within 4.000 us (t=36170.667 us)
FAIL STATUS did not show the clock lost within 4.000 us (t=36170.667 us)
FAIL 16 messages without both antennas and 0 with both from the slot after the first whole valid slot (t=109678.667 us)
```

## Before and after

| Figure | e2c5fb7 | e1fe8f5 |
|---|---|---|
| `full_load`, slots judged | slot 1 | slots 1 to 5 |
| `full_load`, decoded | 10 of 16 | 80 of 80 |
| `full_mixed`, one-slot messages decoded | 3 of 6 (slot 1) | 30 of 30, and both five-slot messages |
| Worst export case | IQ burst numbers one above the model's | 400 of 400 IQ packets equal |
| Export rate at the pins | not reached | 2.26, 19.68 and 34.44 Mb/s |
| Loss to status packet | none within 21 ms | 4.00 us (A and B) |
| `DROPPED_JOBS`, `JOB_FIFO_DROPS` | 0, 0 | 0, 0 |
| Negatives failing as planted | rate, loss | rate, load, loss, rejoin |

## Speed

The machine ran other simulations and place-and-route at a load of 20 to 37 on 15 cores. A run took 16 s per
simulated millisecond before the bursts and 21 to 33 s with them, about 63 minutes for 163 ms. Later in the
evening the five-slot failover run of the a72a199 bench took 1,446 s (9 s per millisecond).

## Not run or not met

* `full_pps` is not run. A missing 1PPS at the real period needs over a second of simulated time, three to six
  hours at these speeds. The scenario fails on purpose.
* The load runs and the five-slot failover runs have not been repeated with the bursts at their slots' pin
  times (273dc26); a five-slot run takes 25 to 60 minutes here. Until then the zero-drop figures hold for bursts
  1.5 ms ahead of the slot grid, and the rejoin is shown at pin time only over slots 0 to 3.
* The rejoin check fails on 1 of 32 messages in the five-slot run of A (a72a199 bench), a report from B's own
  path while both antennas were up. The five-slot run of B with the driver fix was not run.
* The 1PPS loss at full load is not run (above), so its part of the failover target is open.
* The loss times include one register read's round trip and resolve to it.
* The worst export case is 0.8 of a slot of IQ per group, not the continuous carrier of the export budget.
* The AIS level is 0.2 dB below the 10 dB margin over case (a).
* The long receive scenarios (`top_rx_long`) were not run.
