# Place and route of the complete image, 838c81c

The RTL of 838c81c adds the pulse-record rule in registered steps to that of 02a786f, and its
synthesis (`flow/synth.py`, from 859b809) takes the synchronous resets of four flip-flops or fewer
into the data input. The netlist (synthesis key `49b7838be7291f59`, unchanged to the landing commit)
has 40,232 LUT4, 11,248 CCU2C, 61,741 TRELLIS_FF and 847 TRELLIS_DPR16X4, against 40,260, 11,196,
61,681 and 847 at 02a786f. Its clock and LSR classes of flip-flops fell from 389 to 182, and the
flip-flops in synchronous LSR classes of four or fewer from 254 to 2.

We ran `make pnr SEED=n` for seeds 2, 3, 5, 6 and 14 side by side, from 09:13 and 09:33 UTC, while two
layouts of the netlist with the small-reset synthesis alone (859b809, seeds 3 and 6), two CI runs and
the unit and top-level tests of the pulse-record change shared the machine, at a load of 10 to 38.

## Placement

Every seed passed strict legalisation, where three of eight seeds of 02a786f had stayed for 30 to 65
minutes. The wirelength did not fall as a rule. The placer's wirelength at the end of refinement, with
the rise in legalisation in parentheses:

| Seed | 02a786f | 859b809 (small resets) | 838c81c |
|---|---|---|---|
| 2 | | | 758,657 (353,478) |
| 3 | 752,155 (408,039) | 659,447 (240,246) | 628,117 (227,690) |
| 5 | | | 674,318 (279,736) |
| 6 | 754,301 (357,270) | 777,535 (368,980) | 754,008 (390,138) |
| 14 | | | 700,383 (292,799) |

## Routing

No seed had routed when the record was written (11:15 UTC), so there is no routed figure of this image.

| Seed | Router1 at 11:13 UTC |
|---|---|
| 2 | 75,131 arcs left after 2,993 s |
| 3 | 17,205 arcs left after 4,189 s |
| 5 | 32,822 arcs left after 3,145 s |
| 6 | stopped at 10:47 after 2,158 s, 130,384 arcs left |
| 14 | stopped at 10:47 after 2,419 s, 196,574 arcs left |

The two layouts of 859b809 were stopped at 10:36 in router1, seed 3 after 1,654 s with 88,431 arcs left and
seed 6 after 1,727 s with 162,766, to leave the machine to the runs of 838c81c.

## Not run

The routed timing, hold, global, crossing and I/O budget checks, the bitstream and the placement picture
of this image. `make seeds`, `make release`, the full-length runs, coverage and the gate-level smoke test
on this RTL.
