# Sensitivity of both model chains at caa9bfe

We ran the sensitivity runner at caa9bfe from a tree exported with `git archive`, so that edits in the checkout
could not enter the run, with `osier_rx` built from that tree:

```
python3 model/py/sensitivity.py run --cores 6 --cases c,f,a,d,b,e --resume \
    --grids-from build/sens/run-caa9bfe/grids-main.json --out build/sens/run-caa9bfe --commit caa9bfe
```

This is the first run under the detector's present rules in both models: the least clean eight-frame power, `H`
kept as an eight-frame sum, and 1,333-frame floor periods from the first up frame, which sets the first floors at
frame 1,348. It is also the first with a bit-exact figure for case (c), through `osier_rx --down A` (78de087),
which puts shift code 15 in A's ring words, freezes A's floors, opens no job on A and keeps A off path 0.

Every scene holds 16 AIS bursts of 168 data bits on bins 24 apart, at -69 dBFS of noise on both antennas unless
the case says otherwise, under `SIM_SHORT` slots. Cases (a) to (e) run at `ENERGY_THRESHOLD` 0xFFFF and
`CORRELATION_THRESHOLD` 0x78 with the bursts 1,100 to 1,200 frames after the reset, case (d) from 1,400. Case
(f) is case (a) at both registers' reset values, 0x2000 and 0x78 (*Host interface*, detector registers), with
the bursts from frame 1,400 so that the floors are set and the energy detector is live, which is the image as it
ships. Each level holds 63 scenes (1,008 messages) per chain. The 20 % level comes from a logistic fit by
maximum likelihood, its sigma from a binomial parametric bootstrap of 1,000 draws. SNR is in 25 kHz against
antenna B's noise with the ADC's 1/12 LSB^2 added, -105.04 dBFS for -69 dBFS of noise.

| Case | Float (dBFS) | Bit-exact (dBFS) | Bit-exact less float | SNR, float / bit-exact |
|---|---|---|---|---|
| (a) both antennas, equal floors | -96.87 +/- 0.04 | -96.71 +/- 0.04 | +0.16 dB | 8.17 / 8.33 dB |
| (b) offsets of +/-1 kHz | -96.19 +/- 0.05 | -95.99 +/- 0.05 | +0.20 dB | 8.85 / 9.05 dB |
| (c) antenna A down, B alone | -94.05 +/- 0.06 | -93.90 +/- 0.08 | +0.15 dB | 10.99 / 11.14 dB |
| (d) A's floor 20 dB above B's | -94.26 +/- 0.06 | -94.19 +/- 0.07 | +0.07 dB | 10.78 / 10.85 dB |
| (e) -0.2 dBFS tone in another channel | -96.73 +/- 0.04 | -96.38 +/- 0.06 | +0.35 dB | 8.31 / 8.66 dB |
| (f) (a) at the reset thresholds | -96.78 +/- 0.04 | -96.60 +/- 0.04 | +0.19 dB | 8.26 / 8.44 dB |

Every bit-exact figure lies inside the 0.5 dB limit of its float figure, by at least 0.15 dB. Case (d) is no worse
than B alone in either chain: -94.26 against -94.05 dBFS in the float chain and -94.19 against -93.90 dBFS in the
bit-exact chain. Both antennas gain 2.8 dB over B alone. The image as it ships, case (f), reaches 20 % PER at
-96.60 dBFS (8.44 dB SNR) in the bit-exact chain, 0.11 dB worse than case (a) at `ENERGY_THRESHOLD` 0xFFFF. The
tone of (e) costs 0.14 dB in the float chain and 0.33 dB in the bit-exact chain against (a), and (e) keeps the
smallest margin to the limit.

| Case | Level (dBFS) | SNR (dB) | Float errors (PER) | Bit-exact errors (PER) |
|---|---|---|---|---|
| (a) | -97.2 | 7.84 | 284 (28.2 %) | 344 (34.1 %) |
| (a) | -96.4 | 8.64 | 118 (11.7 %) | 137 (13.6 %) |
| (b) | -96.5 | 8.54 | 271 (26.9 %) | 325 (32.2 %) |
| (b) | -95.7 | 9.34 | 121 (12.0 %) | 149 (14.8 %) |
| (c) | -94.7 | 10.34 | 344 (34.1 %) | 375 (37.2 %) |
| (c) | -93.9 | 11.14 | 176 (17.5 %) | 202 (20.0 %) |
| (d) | -94.9 | 10.14 | 335 (33.2 %) | 358 (35.5 %) |
| (d) | -94.1 | 10.94 | 175 (17.4 %) | 186 (18.5 %) |
| (e) | -97.0 | 8.04 | 264 (26.2 %) | 348 (34.5 %) |
| (e) | -96.2 | 8.84 | 112 (11.1 %) | 169 (16.8 %) |
| (f) | -97.2 | 7.84 | 317 (31.4 %) | 379 (37.6 %) |
| (f) | -96.4 | 8.64 | 126 (12.5 %) | 159 (15.8 %) |

Each row holds 1,008 messages per chain. Against the runs of earlier commits, the bit-exact figure of (a) moved
from -96.81 dBFS (2295d65) to -96.71 dBFS, that of (b) from -96.10 dBFS (499d432) to -95.99 dBFS and that of
(e) from -96.43 dBFS (2295d65) to -96.38 dBFS.

## Levels and time

The pilot, one scene per case and level from -100 to -92 dBFS (-88 dBFS for (f)), ran from a tree exported at
93fba9f, whose `model/cpp`, `rtl/gen` and float model equal caa9bfe's, and its last seven scenes at caa9bfe. Its
scenes of (d) and its first six of (f) had their bursts at 2,700 frames. The main levels are the pilot's, except
for (a) and (f), which we set to -97.2 and -96.4 dBFS. The pilot's fit put (a) at -96.4 dBFS, because single
stray errors at -96 to -92 dBFS pull a fit of 16 messages a level flat, while the short check's 48 messages a
level gave 19 % (float) and 27 % (bit-exact) PER at -97 dBFS. Case (f) took the levels of (a), so that both
cases run the same bursts at the same levels.

From the run logs:

```
bit-exact driver from model/cpp at 93fba9f
pilot: 58 scenes at 41.7 s each on 6 cores, about 7 min
bit-exact driver from model/cpp at caa9bfe
resume: 51 scenes from .../run-caa9bfe/pilot.jsonl, 7 to run
pilot: 58 scenes in 196 s
resume: 6 scenes from .../run-caa9bfe/main.jsonl, 750 to run
main: 756 scenes in 8708 s
```

The pilot took 23 minutes (17:52 to 18:15 UTC) and the main run 145 minutes (18:20 to 20:45 UTC) on 6 cores of a
machine that other runs held at a load of 21 to 32 on 15 cores. A scene took 17 to 33 s in the float chain and 31
to 63 s in `osier_rx` on average per case, against 8 to 18 s and 25 s on an idle core.

## What changed on the way

The first attempt at 93fba9f was sized from the 42 s that one scene took before the pool started. In the pool a
scene took about 120 s, and the main run of 756 scenes would have taken over four hours. We moved the bursts of
(d) and (f) from frame 2,700 to 1,400 (caa9bfe), which the first floors at 1,348 allow and which cuts those scenes
by a third, and ordered the cases c, f, a, d, b, e, so that the missing bit-exact figure and the figure of the
image as it ships came first. The scene logs were kept across the three stops, so only the scenes in flight at
each stop ran again.

## Observations

- At the reset thresholds the energy detector opened 79 jobs more than the bursts in 58 of the 126 float scenes
  of (f), against 2 in (a), and 219 float contexts were still running at the scene end against 131 in (a). These
  jobs cost no message here, since the correlator's job of each burst had opened first, but they hold contexts.
  We did not look at where they start.
- The bit-exact chain's upper level of (c) sits at 20.0 % PER, so its 20 % point lies at the edge of its two
  levels rather than between them.
- One good frame of the float chain in (e) matched no burst of its entry. No other good frame of either chain
  did. We did not look at that frame.

## Not checked

Real slots and the real 1PPS, noise levels other than -69 dBFS, an antenna lost in mid-burst or rejoining (the
`--down` option has no rejoin, since the model's channelizer runs on where the RTL's restarts from zeros), and
time stamps were not part of the run. The figures are not checked against the RTL, which matches the bit-exact
model on short frames only.

## Short check

`sensitivity.py short`, run from the tree exported at caa9bfe, passes with the counts of 0a54eb4:

```
PASS exact chain against the reference at -96/-97/-98 dBFS: errors 4 (4) at -96, 13 (10) at -97, 29 (25) at -98 of 48 each, sum 46 against 39, tolerance 11
PASS float chain against the reference at -96/-97/-98 dBFS: errors 3 (3) at -96, 9 (9) at -97, 22 (19) at -98 of 48 each, sum 34 against 31, tolerance 9
PASS bit-exact within 0.5 dB of float: float -97.05 dBFS, bit-exact -96.72 dBFS, difference +0.33 dB, 1 sigma 0.27 dB
```

It fails when either curve moves. `sens_short_neg_level` (1.5 dB less in front of the float chain) gave 82 errors
against 31, and `--plant exact-level` (1 dB less in front of the bit-exact chain) gave 70 against 39:

```
FAIL exact chain against the reference at -96/-97/-98 dBFS: errors 7 (4) at -96, 22 (10) at -97, 41 (25) at -98 of 48 each, sum 70 against 39, tolerance 11
```

Both ran from the checkout, the second with the `model/cpp` of 78de087. Its difference test passed at +0.79 dB,
because 9 scenes give a combined sigma of 0.26 dB and the test allows 0.5 dB plus two sigma, so only the count
tests catch a move of 1 dB. The reference figures are those of 2295d65, and the bit-exact sum already uses 7 of
its 11 errors of tolerance.
