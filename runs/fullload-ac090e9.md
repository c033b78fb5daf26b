# Receive side at full load against the bit-exact model, ac090e9

We ran `make fullload-rtl FULLLOAD_THREADS=6` once at ac090e9, with the default 75 loaded slots at -80 dBFS. The
scene holds 16 AIS entries on every second bin from 64 to 94 and a burst in every entry in every real slot from
slot 2 to slot 76, 1,200 bursts over 105,288 frames (2.1 s), with the floors not preloaded. Each burst starts within
247 us of its slot start (40 nautical miles) with a carrier offset within +/-1 kHz, against -69 dBFS noise on both
antennas, antenna B 2 dB lower and 20 ns later. The channel samples came from the bit-exact generator, decimator and
channelizer in 24 chunks on six threads, and the RTL (`det_copies`, `rings`, `burst_detect`, `job_fifo`,
`pulse_cross` and `det_top`) ran in Verilator on one thread, fed with the same samples as the bit-exact receive model.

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

No burst was dropped on either side, and every counter of the RTL equals the model's. The packet comparison failed
on 3 of the 1,200 message packets. Each carries the same 184 bits on both sides, but the model reported it from an
antenna-alone path and the RTL from the summed path, so the status and the arrival differ:

```
  model only: msg entry 9 bin 82 status 0x2b n 184 pair 93179007 fraction 0 (14 words)
  rtl only: msg entry 9 bin 82 status 0x0f n 184 pair 93179092 fraction 85 (14 words)
  model only: msg entry 4 bin 72 status 0x2b n 184 pair 134143017 fraction 170 (14 words)
  rtl only: msg entry 4 bin 72 status 0x0f n 184 pair 134143273 fraction 170 (14 words)
  model only: msg entry 9 bin 82 status 0x17 n 184 pair 199668863 fraction 0 (14 words)
  rtl only: msg entry 9 bin 82 status 0x0f n 184 pair 199668948 fraction 85 (14 words)
FAIL rtl packets equal the model's as sets: 1200 model, 1200 rtl, 3 only in the model, 3 only in the rtl
```

A report goes out from the first path that ends with a good frame, and the others repeat it and are suppressed. In
these three contexts path 2 (twice) or path 1 ended first in the model and path 0 in the RTL, so the per-symbol
steps of one side end a path at a different step, or the two sides order paths that end in the same step
differently. We did not trace which. The run stores no per-symbol trace, and the engine testbench, which compares
them one for one, is where the three contexts should be replayed. The harness now lists missed bursts by entry and
slot (be203cc), but not yet the context of a mismatched packet.

The run took 31 minutes: 914 s to generate the channel samples (about 3.5 cores on the loaded machine), 1.5 s for the
model and 764 s for the RTL, 282,000 dsp cycles a second, or 138 frames a second. On one loaded slot, a flipped bit
in one stored frame failed the seam check, one added `DROPPED_JOBS` the model's drop check, and a flipped bit of one
RTL packet the packet check alone (1 packet only in each set, counters equal). The same slot with no plant passed
every check. A first packet plant, started outside the repository root, also failed, but for the wrong reason: the
RTL found neither hex table, only warned, and its engines reported no flag on all 16 jobs. The harness now stops
with a FAIL line when the tables are missing (053c88e), which was seen on a run from the build folder.

Not run: the scene at -87 dBFS against the RTL (only the model ran it, for 20 slots: 314 of 320 decoded, 6 failed
frames, no drop), any 1PPS, map write or reset during the run, and the export queue on its own eth_tx_clk, which the
bench reads on det_clk.
