# Receive side at -87 dBFS full load against the bit-exact model, 0a54eb4

We ran the full-load harness of `make fullload-rtl` once at 0a54eb4, with 20 loaded slots at -87 dBFS instead of the
default 75 at -80 dBFS. At this commit the model and `burst_detect` both take the least eight-frame power only from
sums whose eight words are up and unmarked, keep the floor `H` as an eight-frame sum and send `f16(H >> 3)` in the job
record. The scene is the one of the earlier epoch run, cut to slots 2 to 21: 16 AIS entries on every second bin from
64 to 94, a burst in every entry in every slot, 320 bursts over 31,946 frames, starts within 247 us of the slot and
carrier offsets within +/-1 kHz, against -69 dBFS noise on both antennas with antenna B 2 dB lower and 20 ns later.
The floors were not preloaded. The tree was exported from the commit, the harness was built as the make target builds
it, and the RTL ran in Verilator on one thread:

```
fullload --slots 20 --level -87 --threads 1 --channels ch-87.bin
```

The channel samples came from an earlier model-only run of the same scene, which generated them on one thread in
512 s and stored them with `--channels`.

| Figure | Model | RTL |
|---|---|---|
| Bursts sent | 320 | 320 |
| Reported once with a good FCS | 320 | 320 |
| Failed frames, other good frames | 0, 0 | 0, 0 |
| `JOBS` | 320 | 320 |
| `DROPPED_JOBS` | 0 | 0 |
| `JOB_FIFO_DROPS` | 0 | 0 |
| `CUT_JOBS`, `NO_FLAG`, `IQ_JOBS` | 0, 0, 0 | 0, 0, 0 |
| Export packets | 320 | 320 |

```
rtl 320 packets in 715 s (91478 dsp cycles/s): 320 of 320 bursts with a good FCS, 0 reported twice or more, 0 other good, 0 failed frames; ...
PASS rtl packets equal the model's as sets: 320 model, 320 rtl, 0 only in the model, 0 only in the rtl
PASS rtl counters equal the model's: DROPPED_JOBS 0/0, JOBS 320/320, FRAMES_GOOD 320/320, FRAMES_FAILED 0/0, CUT_JOBS 0/0, NO_FLAG 0/0, IQ_JOBS 0/0 (rtl/model)
PASS rtl: no dropped burst: 320 of 320 decoded, DROPPED_JOBS 0, JOB_FIFO_DROPS 0
0 failed
```

Every packet of the RTL equals one of the model's, and every counter is equal. The same scene had cost the model 6
bursts under the former rules, all in slot 2, where first floors of 0 made the groups rise in frame 2,667, the first
enabled frame, and opened energy jobs 14 to 19 frames before the bursts. Under the present rules those six jobs open
on rises 9 to 13 frames after the bursts' starts and decode on path 0. The models note gives the jobs one by one.

| Scene at -87 dBFS, 20 slots | Decoded by the model | Failed frames |
|---|---|---|
| Model at e0cb212 | 314 of 320 | 6 |
| Model at c37cd63 and RTL at 0a54eb4 | 320 of 320 | 0 |

The RTL took 715 s on a machine loaded well past its cores, at 91,000 dsp cycles a second against 282,000 in the
earlier epoch run.

A channel file is read back only when its header carries the same slots, level and seed and the same frame count. A
copy of the 20-slot file given to a 1-slot run was generated afresh and rewritten, and a second 1-slot run then read
it back. The seam, counter and packet plants of the harness were not run again at this commit.

Not run: the 75-slot epoch at -80 dBFS at this commit, whose last run (ac090e9) had 3 message packets reported from
different paths on the two sides, so whether those three remain is open. Also not run: any 1PPS, map write or reset
during the run, and the export queue on its own eth_tx_clk.
