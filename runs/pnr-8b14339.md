# Place and route of the first complete image, 8b14339

We synthesized 8b14339, the first commit with the receive side in `osier_top`, in a clean export with `make
synth`, and tried to place it with the committed flow (`make pnr SEED=1`, static placer) and with nextpnr's
analytic placer. None of the runs reached routing, so this image has no timing figure.

| Resource | Used | Device | Share |
|---|---|---|---|
| TRELLIS_COMB (LUT4, carry halves, LUT RAM) | 72,758 | 83,640 | 86 % |
| TRELLIS_FF | 61,842 | 83,640 | 73 % |
| DP16KD | 151 | 208 | 72 % |
| MULT18X18D | 70 | 156 | 44 % |

Synthesis gave 40,248 LUT4, 11,000 CCU2C, 994 TRELLIS_DPR16X4 and 61,842 flip-flops. The first image (83a9d3f)
had 33,721 TRELLIS_COMB, so the receive side added about 39,000. Out of context at that commit, `det_decode` (the
scheduler and both engines) took about 31,300 TRELLIS_COMB, `det_top` without it about 6,000, `burst_detect` 4,420
and `rings` 2,311. The floorplan put the rings and detectors in a centre region of columns 40 to 93 with 82 of its
96 DP16KD, and each chain outside it on its own side (23 DP16KD and 28 MULT18X18D each).

| Run | Placer | Stopped at | Wall time |
|---|---|---|---|
| `make pnr SEED=1` | static | still in strict legalisation of 76,846 cells | 61 min |
| the same netlist, one seed, by hand | HeAP | simulated annealing refinement, iteration 10 of no stated count | 45 min |
| the same, `--parallel-refine --threads 4` | HeAP | refinement iteration 20 | 55 min |

The analytic placer finished its own part in 905 s, 592 s of it in strict legalisation, and the refinement then
took about 4 minutes per iteration. The machine carried other simulations and place-and-route runs at a load of
22 to 37 on 15 cores throughout, so every figure above is slower than on a quiet machine by an unknown factor.

From the log of the HeAP run:

```
Info: HeAP Placer Time: 904.77s
Info:   of which strict legalisation: 591.57s
Info:   at iteration #20: temp = 0.000000, timing cost = 5677, wirelen = 846684
```

The cause is density. The static placer that took 11 minutes for the 40 % image cannot legalise 86 % of the
LUTs in an hour, and the receive side is about four times its plan estimate in the engines. Later commits share
one 16-record time stamp between both engines (about 2,000 LUT4 and 3,200 flip-flops less), and the next steps are
the engines' context state in block RAM (57 DP16KD are free) and one datapath for both engines' contexts, then a
four-seed run on a quiet machine. Not run: any routing, the hold check, the crossing check and the floorplan
check of a routed image of the complete design.
