# Sensitivity of both model chains at ad385c3

We ran the sensitivity runner at ad385c3, the first commit with the windowed training tone and the grid fraction
`C_F` in both models, from a tree exported with `git archive`:

```
python3 model/py/sensitivity.py run --cores 10 --resume --cases a,b,c,d,e,f \
    --grids-from grids-caa9bfe.json --out out --commit ad385c3
```

The scenes, settings and fit are those of the caa9bfe run: 16 AIS bursts of 168 data bits a scene on bins 24 apart,
-69 dBFS of noise unless the case says otherwise, `ENERGY_THRESHOLD` 0xFFFF and `CORRELATION_THRESHOLD` 0x78 for
(a) to (e), and both registers at their reset values 0x2000 and 0x78 for (f). Each level holds 63 scenes (1,008
messages) per chain, the 20 % level comes from a logistic fit by maximum likelihood and its sigma from a binomial
bootstrap. The main levels were taken from the caa9bfe run's grid file, so no pilot ran. The run started on 5
cores, was stopped after 83 scenes when cores came free and resumed on 10 with the logged scenes kept; the 756
scenes took 2,463 s after the resume.

| Case | Float (dBFS) | Bit-exact (dBFS) | Bit-exact less float | SNR, float / bit-exact |
|---|---|---|---|---|
| (a) both antennas, equal floors | -96.84 +/- 0.04 | -96.63 +/- 0.05 | +0.21 dB | 8.20 / 8.41 dB |
| (b) offsets of +/-1 kHz | -96.15 +/- 0.04 | -95.92 +/- 0.05 | +0.23 dB | 8.89 / 9.12 dB |
| (c) antenna A down, B alone | -93.99 +/- 0.06 | -93.89 +/- 0.07 | +0.10 dB | 11.05 / 11.15 dB |
| (d) A's floor 20 dB above B's | -94.29 +/- 0.06 | -94.14 +/- 0.06 | +0.15 dB | 10.75 / 10.90 dB |
| (e) -0.2 dBFS tone in another channel | -96.64 +/- 0.04 | -96.30 +/- 0.06 | +0.34 dB | 8.39 / 8.73 dB |
| (f) (a) at the reset thresholds | -96.86 +/- 0.04 | -96.69 +/- 0.05 | +0.17 dB | 8.18 / 8.35 dB |

Every bit-exact figure lies within 0.5 dB of its float figure, case (e) by the least (0.16 dB). Case (d) is no
worse than B alone in either chain. Against caa9bfe the bit-exact figures moved by +0.08 (a), +0.07 (b), +0.01
(c), +0.05 (d), +0.08 (e) and -0.09 dB (f), within about 1.3 combined sigma each.

| Case | Level (dBFS) | SNR (dB) | Float errors (PER) | Bit-exact errors (PER) |
|---|---|---|---|---|
| (a) | -97.2 | 7.84 | 291 (28.9 %) | 359 (35.6 %) |
| (a) | -96.4 | 8.64 | 123 (12.2 %) | 154 (15.3 %) |
| (b) | -96.5 | 8.54 | 286 (28.4 %) | 332 (32.9 %) |
| (b) | -95.7 | 9.34 | 122 (12.1 %) | 163 (16.2 %) |
| (c) | -94.7 | 10.34 | 378 (37.5 %) | 406 (40.3 %) |
| (c) | -93.9 | 11.14 | 185 (18.4 %) | 203 (20.1 %) |
| (d) | -94.9 | 10.14 | 339 (33.6 %) | 388 (38.5 %) |
| (d) | -94.1 | 10.94 | 168 (16.7 %) | 194 (19.2 %) |
| (e) | -97.0 | 8.04 | 288 (28.6 %) | 371 (36.8 %) |
| (e) | -96.2 | 8.84 | 123 (12.2 %) | 182 (18.1 %) |
| (f) | -97.2 | 7.84 | 286 (28.4 %) | 336 (33.3 %) |
| (f) | -96.4 | 8.64 | 120 (11.9 %) | 145 (14.4 %) |

What the run leaves open:

* The bit-exact level of (c) at -94.7 dBFS lies at 40.3 %, just above the 10 to 40 % region, and its -93.9 dBFS
  level at 20.1 %, so that 20 % point sits at the edge of its two levels. The levels were not moved for this run.
* The levels came from the caa9bfe grid file, and the window moved no case by more than 0.1 dB, so every other
  level stays inside the region.
* Only the models ran. The RTL equals the bit-exact model in the engine and top-level tests, which was not
  rerun here.
