# Sensitivity at 2295d65, and the short check at c4c4558

We ran `python3 model/py/sensitivity.py run --cores 12 --tag _head` at 2295d65 with the revised receive rules in
both models: a symbol grid per path, carrier and training level over 16 symbols, each good frame reported when
its path ends, 1,333-frame floor periods and `ring_ok` from frame 1,008. The bursts start 1,100 to 1,200 frames
after the reset (case (d) at 2,700). The bit-exact driver of the first 24 scenes came from 2295d65 and the rest,
after a resume, from c780a5a, whose `model/cpp` differs only in the reset value of `CORRELATION_THRESHOLD`, which
the runs set to 0x78 themselves. Settings are otherwise those of the 499d432 record.

| Case | Float (dBFS) | Bit-exact (dBFS) | Bit-exact less float | SNR at the float level |
|---|---|---|---|---|
| (a) both antennas, equal floors | -96.95 +/- 0.06 | -96.81 +/- 0.06 | +0.14 dB | 8.09 dB |
| (e) -0.2 dBFS tone in another channel | -96.78 +/- 0.06 | -96.43 +/- 0.09 | +0.35 dB | 8.26 dB |

| Case | Levels (dBFS) | Float errors | Bit-exact errors | Messages per level |
|---|---|---|---|---|
| (a) | -97.0 / -96.2 | 211 / 95 | 237 / 116 | 1,008 |
| (e) | -97.2 / -96.4 | 270 / 152 | 345 / 197 | 1,008 |
| (d) | -94.8 | 185 | 225 | 592 |

Both bit-exact figures lie inside the 0.5 dB limit. The tone costs 0.17 dB in the float chain and 0.38 dB in the
bit-exact chain against case (a). The run was stopped in case (d) at 37 of its 126 scenes, to end within the
afternoon, so (d) has one level and no fit, and cases (b) and (c) were not run at this commit.

## Short check at c4c4558

The detector then started its floor periods at the first up frame, so the first floors are set at frame 1,348,
while the short check's bursts (1,100 to 1,200 frames) are on the air. Regenerating the figures at c4c4558 gave the
bit-exact chain 30, 30 and 37 errors in 48 at -96, -97 and -98 dBFS, against 4, 10 and 25 at 2295d65, and the float
chain 3, 9 and 21. We kept the 2295d65 figures, so the check now fails on the bit-exact chain.

The job records show the cause. At -69 dBFS noise the bit-exact floors come out at 0, 1 or 2, and 10 of 16
entries opened an energy job at frame 1,354 with start 1,340, in the middle of their bursts:

```
frame 1354 entry 0 start 1340 peak 0 floors 0 1
frame 1354 entry 3 start 1340 peak 0 floors 0 0
frame 1354 entry 15 start 1340 peak 0 floors 0 0
```

A group with a floor of 0 is high on any power above 0, even at `ENERGY_THRESHOLD` 0xFFFF, so it rises as soon
as its floors are set and, with noise on it, seldom falls again, and the 1,200-frame hold keeps the correlator's
job out. The float floors of the same streams lie between 1.1 and 2.9. The float model also opens such a job for
a burst of 25 dB SNR in progress at frame 1,348, which is why its own tests now start their bursts at 1,400.

## Not checked

Cases (b) and (c) and the second level of (d) at this commit, and any run at -66 dBFS noise, where the floors
round to 0 less often. The float chain's arrival mean moved from 7.09 to 7.42 frames after the flag time when its
test bursts moved past the first floors, and we did not find out why.
