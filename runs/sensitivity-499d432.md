# Sensitivity of both model chains at 499d432

We ran `python3 model/py/sensitivity.py run --cores 12` at 499d432, with `osier_rx` built from that commit's
`model/cpp`, and then the float chain alone over the same scenes at 83c891e (`--chains float --warm 430
--readable-after 0 --grids-from ...`), which counts a float message the way `osier_rx` reports it. `sensitivity.py
merge` joined the two scene logs. Every scene holds 16 AIS bursts on bins 24 apart, both antennas at -69 dBFS
noise unless the case says otherwise, `SIM_SHORT` slots, `ENERGY_THRESHOLD` 0xFFFF and `CORRELATION_THRESHOLD`
0x78. Each level has 1,008 messages per chain. The 20 % level comes from a logistic fit by maximum likelihood,
its sigma from a binomial parametric bootstrap of 1,000 draws.

| Case | Float (dBFS) | Bit-exact (dBFS) | Bit-exact less float | SNR at the float level |
|---|---|---|---|---|
| (a) both antennas, equal floors | -96.90 +/- 0.05 | -96.77 +/- 0.05 | +0.13 dB | 8.14 dB |
| (b) offsets of +/-1 kHz | -96.28 +/- 0.05 | -96.10 +/- 0.05 | +0.18 dB | 8.75 dB |
| (c) antenna A down, B alone | -94.37 +/- 0.07 | not run | | 10.67 dB |
| (d) A's floor 20 dB above B's | -94.34 +/- 0.11 | -94.12 +/- 0.07 | +0.22 dB | 10.69 dB |
| (e) -0.2 dBFS tone in another channel | -96.76 +/- 0.05 | -96.47 +/- 0.08 | +0.29 dB | 8.28 dB |

Every bit-exact figure lies inside the 0.5 dB limit. Case (d) is no worse than B alone in the float chain
(-94.34 against -94.37 dBFS). SNR is in 25 kHz against antenna B's noise with the ADC's 1/12 LSB^2 added,
-105.04 dBFS for -69 dBFS of noise.

| Case | Levels (dBFS) | Float errors | Float errors, eventual | Bit-exact errors |
|---|---|---|---|---|
| (a) | -97.3 / -96.5 | 287 / 138 | 212 / 88 | 324 / 155 |
| (b) | -96.4 / -95.6 | 226 / 97 | 194 / 77 | 268 / 120 |
| (c) | -95.2 / -94.4 | 393 / 207 | 393 / 207 | |
| (d) | -94.2 / -93.4 | 180 / 92 | 147 / 65 | 216 / 106 |
| (e) | -97.4 / -96.6 | 366 / 170 | 284 / 131 | 442 / 229 |

From the run log:

```
bit-exact driver from model/cpp at 499d432
pilot: 45 scenes in 218 s
main: 630 scenes at 54.7 s each on 12 cores, about 48 min
```

The pilot took 218 s and the main run about 48 minutes, the float pass about 20 minutes, all on 12 cores of a
machine that other runs held at a load of 20 to 35.

## What changed on the way

The first attempt ran at the register reset values of that morning, `ENERGY_THRESHOLD` 0x0400 and
`CORRELATION_THRESHOLD` 0x64. Noise alone then opened about 50 rises per stream in 1,000 frames, because the
detector's floor sits at a quarter of the mean noise, and the float PER of case (a) stayed near 30 % from -92 to
-86 dBFS. Raising the energy threshold made it worse at low level, since energy jobs then start late in the ramp
and the hold ignores the correlator's earlier start (37 errors in 64 at -95 dBFS at 0x1000, 49 at 0x2000, 18 at
0xFFFF). We left energy detection out of the runs with 0xFFFF.

A run at 0xFFFF and 0x64 was stopped after 138 scenes, because the correlator's first peak above 100 is often the
training match 4 bits early, whose 32-frame hold hides the true peak. Float errors on 96 messages at -95 and
-93 dBFS fell from 23 and 12 to none at 0x78. The pilot of that run put case (a) at -94.3 dBFS in the float
chain, 2.6 dB worse than the table.

A run with the first logistic fit picked nonsense levels, because the plain Newton iteration diverged on pilot
curves with a stray error at the top level, and was stopped. The fit now halves its steps.

The first comparison gave the bit-exact chain 0.48 dB worse than the float chain in case (a). The float model
reported a context's good frames at the end of the scene even when another path was still running, while
`osier_rx` reports a context only once all three paths have ended, which a single-antenna path that misses its
end flag can delay by 1,280 bits. In one bit-exact scene 4 of 16 contexts were still waiting 150 frames after the
last burst. Counting the float chain the same way brings the difference to 0.13 dB. The eventual count is kept in
the table because it is what the receiver decodes, and the waiting itself breaks the specification's 5 ms from end
flag to packet.

## Not checked

Case (c) has no bit-exact figure, because `osier_rx` cannot hold an antenna down. The run used the bit-exact
model of 499d432, whose rings are readable from the reset. Later commits keep `ring_ok` low for the first 1,008
frames, so the scenes now start their bursts after frame 1,100. The float pass took the detector revision that
landed in between (1,200-frame hold and energy hysteresis), and its eventual counts differ from the first float
pass in 117 of 10,080 messages. Real slots, the real 1PPS and the time stamps were not part of the run.
