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
| (b) offsets of +/-1 kHz | running | running | | |
| (c) antenna A down, B alone | -94.05 +/- 0.06 | -93.90 +/- 0.08 | +0.15 dB | 10.99 / 11.14 dB |
| (d) A's floor 20 dB above B's | -94.26 +/- 0.06 | -94.19 +/- 0.07 | +0.07 dB | 10.78 / 10.85 dB |
| (e) -0.2 dBFS tone in another channel | not run | not run | | |
| (f) (a) at the reset thresholds | -96.78 +/- 0.04 | -96.60 +/- 0.04 | +0.19 dB | 8.26 / 8.44 dB |

Every bit-exact figure so far lies inside the 0.5 dB limit of its float figure. Case (d) is no worse than B
alone in either chain: -94.26 against -94.05 dBFS in the float chain and -94.19 against -93.90 dBFS in the
bit-exact chain. The image as it ships, case (f), reaches 20 % PER at -96.60 dBFS (8.44 dB SNR) in the bit-exact
chain, 0.11 dB above case (a) at 0xFFFF.

| Case | Level (dBFS) | SNR (dB) | Float errors (PER) | Bit-exact errors (PER) |
|---|---|---|---|---|
| (a) | -97.2 | 7.84 | 284 (28.2 %) | 344 (34.1 %) |
| (a) | -96.4 | 8.64 | 118 (11.7 %) | 137 (13.6 %) |
| (c) | -94.7 | 10.34 | 344 (34.1 %) | 375 (37.2 %) |
| (c) | -93.9 | 11.14 | 176 (17.5 %) | 202 (20.0 %) |
| (d) | -94.9 | 10.14 | 335 (33.2 %) | 358 (35.5 %) |
| (d) | -94.1 | 10.94 | 175 (17.4 %) | 186 (18.5 %) |
| (f) | -97.2 | 7.84 | 317 (31.4 %) | 379 (37.6 %) |
| (f) | -96.4 | 8.64 | 126 (12.5 %) | 159 (15.8 %) |

The run is still going on cases (b) and (e), which this record will take when they end.
