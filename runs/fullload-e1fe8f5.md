# Receive side at full load against the bit-exact model, e1fe8f5

We ran `make fullload-rtl FULLLOAD_THREADS=3` once at e1fe8f5, from a tree exported with `git archive`, with the
default 75 loaded slots at -80 dBFS. The scene is that of the ac090e9 run: 16 AIS entries on every second bin from
64 to 94 and one 168-bit message in every entry in every real slot from slot 2 to slot 76, 1,200 bursts over
105,288 frames (2.1 s), with the floors not preloaded. Each burst starts within 247 us of its slot start (40
nautical miles) with a carrier offset within +/-1 kHz, against -69 dBFS noise on both antennas, antenna B 2 dB
lower and 20 ns later. The level is 16.8 dB above the bit-exact case (a) sensitivity of 2295d65 (-96.81 dBFS).
The channel samples came from the bit-exact generator, decimator and channelizer in 12 chunks on three threads,
and the RTL (`det_copies`, `rings`, `burst_detect`, `job_fifo`, `pulse_cross` and `det_top`) ran in Verilator on
one thread, fed with the same samples as the bit-exact receive model.

| Figure | Model | RTL |
|---|---|---|
| Bursts sent | 1,200 | 1,200 |
| Reported once with a good FCS | 1,200 | 1,200 |
| Failed frames, other good frames | 0, 0 | 0, 0 |
| `JOBS` | 1,200 | 1,200 |
| `DROPPED_JOBS` | 0 | 0 |
| `JOB_FIFO_DROPS` | 0 | 0 |
| `CUT_JOBS`, `NO_FLAG`, `IQ_JOBS` | 0, 0, 0 | 0, 0, 0 |
| Export packets | 1,200 | 1,200 |

```
model 1200 packets in 2.0 s: 1200 of 1200 bursts with a good FCS, 0 reported twice or more, 0 other good, 0 failed frames; JOBS 1200 DROPPED_JOBS 0 JOB_FIFO_DROPS 0 NO_FLAG 0 most busy 8 8
rtl 1200 packets in 951 s (226807 dsp cycles/s): 1200 of 1200 bursts with a good FCS, 0 reported twice or more, 0 other good, 0 failed frames; JOB_FIFO_DROPS 0 DROPPED_JOBS 0 JOBS 1200 FRAMES_GOOD 1200 FRAMES_FAILED 0 CUT_JOBS 0 NO_FLAG 0 IQ_JOBS 0
PASS rtl packets equal the model's as sets: 1200 model, 1200 rtl, 0 only in the model, 0 only in the rtl
PASS rtl counters equal the model's: DROPPED_JOBS 0/0, JOBS 1200/1200, FRAMES_GOOD 1200/1200, FRAMES_FAILED 0/0, CUT_JOBS 0/0, NO_FLAG 0/0, IQ_JOBS 0/0 (rtl/model)
PASS rtl: no dropped burst: 1200 of 1200 decoded, DROPPED_JOBS 0, JOB_FIFO_DROPS 0
0 failed
```

No burst was missed on either side, so each of the 75 slots had 16 of 16 messages with a good FCS. The harness
lists missed bursts by entry and slot and listed none. It reads the counters once, after the last frame and 40
frames of drain, and since they only count up, both drop counters were 0 in every slot. At most 8 contexts of
an engine were busy at once in the model.

Every RTL packet now equals one of the model's. At ac090e9 three message packets carried the same 184 bits on
both sides but were reported from the summed path in the RTL and from an antenna-alone path in the model. The
engine has since been given a symbol grid per path with good frames reported in the order their paths end
(3203b7e), and no packet differs now. We did not replay those three contexts to see which rule had split them.

| Scene at -80 dBFS, 75 slots | Decoded, model and RTL | Packets only on one side | Drops |
|---|---|---|---|
| ac090e9 | 1,200 and 1,200 | 3 and 3 | 0 |
| e1fe8f5 | 1,200 and 1,200 | 0 and 0 | 0 |

The run took 37 minutes at a load of 14 to 35 on 15 cores: 1,268 s to generate the channel samples on three
threads, 2.0 s for the model and 951 s for the RTL (227,000 dsp cycles a second).

Not run at this commit: the seam, counter and packet plants of the harness (last seen failing at ac090e9), the
scene at -87 dBFS, and any 1PPS, map write or reset during the run. The export queue runs on det_clk in this
bench, not on its own eth_tx_clk.
