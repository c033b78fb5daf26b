# Gate-level smoke run of 2f40cf6

`tests/run.py gate` synthesizes the whole image with `make synth`, writes the netlist as Verilog with yosys
and simulates it in Verilator at the pins. The cells come from the models that yosys ships (LUT4,
TRELLIS_FF, CCU2C and TRELLIS_DPR16X4 from `share/ecp5/common_sim.vh` and `ccu2c_sim.vh`, the tristate
buffer from `share/simcells.v`). The I/O and clock cells, the block RAM and the multiplier come from
`sim/ecp5`, because the DP16KD of yosys's `cells_sim.v` is a blackbox and it has no MULT18X18D. The same
pin-level harness runs on the RTL, and the suite compares what the two runs send, line for line.

We ran it on 2 cores in a clean export of 2f40cf6 at a machine load of about 30 on 15 cores.

## Scenario

The harness drives the board reference, both ADCs with a tone and noise on their LVDS pins, the PHY clocks
and RGMII receive pins, and one 1PPS edge at 150 us. The host model then sends an ARP request and thirteen
register commands, and the run ends 20 us after the pulse, at 170 us.

| Step | Expected |
|---|---|
| ARP request | a reply |
| `IDENTITY`, `VERSION` | 0x5644_4553, 0x0001_0001 |
| `SCRATCH` write and read | 0xA5C3_0F1E back |
| `STATUS` | both ADC clocks present, both PLLs locked |
| `MAP` of entry 0 (det), `HOST_MAC_HIGH` (eth_tx), the first `DELAY_TAP` of each antenna | answered without an error |
| `SEQUENCER` and `FIFO_STATUS` of both antennas | antenna up, FIFO filled, no slip |
| 1PPS edge | a status packet with the pulse count one higher |

Every frame that leaves the RGMII transmit pins is logged with the time at which it ended, and so is every
register value read. The suite fails when either run fails its own checks, times out or does not build, and
when the two logs differ in any line.

## Result

The suite passed in 1,798 s (30 minutes). The netlist ran 170 us of the image in 17 s and matched the RTL in
all 33 compared lines, the 18 device frames included.

```
gate: rtl build 75 s
gate: netlist of 8f7f7cb2c43921d5: 109645 cells, 75 MB of Verilog
gate: rtl run 2 s for 170.0 us
gate: netlist build 1372 s
gate: netlist run 17 s for 170.0 us
gate: netlist equal to the RTL: 18 frames, 33 lines compared
1 passed, 0 failed
```

| Stage | Time (s) | Note |
|---|---|---|
| `make synth` with the RTL build beside it | 407 | 38,354 LUT4, 10,787 CCU2C, 59,444 TRELLIS_FF, 762 TRELLIS_DPR16X4, 181 DP16KD, 70 MULT18X18D |
| RTL run | 2 | |
| netlist verilation | 450 | 5.9 GB of memory |
| netlist C++ on 2 jobs | 919 | 194 files at `-O1` |
| netlist run | 17 | about 10 us of the image a second |

The first netlist build, of c3e4d0b, had Verilator join all the netlist's C++ into one file per job, which
left a single compiler on some 450 MB of source. We stopped it after 6 minutes and now keep the files apart
(`--output-groups 0`). That netlist (110,039 cells) then built by hand in 16 minutes on 2 jobs, and its run
of the same 170 us also matched the RTL line for line.

## Seen failing

| Case | Output |
|---|---|
| RTL run of c3e4d0b, when the harness still expected a read-side FIFO fill of 6 to 10 | `FAIL sample FIFO A occupancy 5` |
| yosys not on the path | `FAIL gate: make synth failed` |
| netlist of c3e4d0b run with its pulse 1 us late, against the RTL log | `netlist differs from the RTL at line 18: RTL 'frame 11 ends 101.952942 us ...', netlist 'frame 11 ends 102.952912 us ...'` |

## Not checked

The run shows the netlist alive through every pin and equal to the RTL on what leaves the pins, but no
channel sample, statistics record, message or IQ packet passes the pins in 170 us. A statistics packet needs
a whole slot of 26.67 ms at real length, about 157 times this run, so it would take some 45 minutes at the
speed measured here, and we left it out. The datapath from the mixer to the detectors is therefore
simulated at gate level but not compared. Zero-delay cell models show logic faults of synthesis, not timing,
and every flop starts at zero in both runs, which hides a flop that the RTL leaves uninitialised on purpose.
