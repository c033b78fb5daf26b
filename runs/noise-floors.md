# Noise floors of the detector

We ran the bit-exact model's noise checks at 205d26c, whose burst detector is that of cc722a3 (floor from
the larger of two interleaved block leasts, quiet-antenna rise):

```
python3 tests/model/run.py --noise-floors
python3 tests/model/run.py --receive
```

Both run 40,000 frames of 2 LSB rms Gaussian noise per ADC on eight AIS entries with every threshold at
its reset value (`ENERGY_THRESHOLD` 0x2000, a rise at 32 times the floor).

| Check | Result |
|---|---|
| noise opens no job at the reset threshold (`rx_model`) | PASS: 0 jobs, `H` at 0.186 to 0.384 of the mean `E`, noise peak 2.56 dB below the rise threshold (entry 4, antenna A, frame 7,441) |
| plant `single_least`: one least over every sum of the period | caught: 1 job, `H` at 0.100 to 0.248 of the mean, noise peak 0.22 dB above the threshold |
| noise floors at least 0.2 of the mean (`rx_noise_floors`) | FAIL at 0.186 against the bound of 0.2, a known miss |

```
PASS noise opens no job at the reset threshold: 0 jobs in 40000 frames, H against the mean E 0.186 to 0.384
  (bound 0.2), largest E / (32 H) -2.56 dB (bound -2) on entry 4 antenna 0 at frame 7441, 58.7 s
PASS planted model single_least is caught: FAIL noise opens no job at the reset threshold: 1 jobs in 40000
  frames, H against the mean E 0.100 to 0.248 (bound 0.2), largest E / (32 H) 0.22 dB (bound -2) ...
FAIL noise floors at least 0.2 of the mean: 0 jobs in 40000 frames, H against the mean E 0.186 to 0.384
  (bound 0.2), largest E / (32 H) -2.56 dB (bound -2) on entry 4 antenna 0 at frame 7441, 28.2 s
```

The receive self-test passed 59 of 59 checks with its plants. The floor's lower tail comes from the
small integer samples of a quiet channel, and the larger of two leasts keeps one low window from setting
it.
