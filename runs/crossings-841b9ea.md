# Crossing check on the routed images of 6012656 and 841b9ea

We ran `tools/cdc_check.py` on two seed-2 images of the complete design, both routed by `make seeds` with
the committed flow: `build/pnr/c2c07741fdd20c15` (6012656) and `build/pnr/bc449b42ee2c1107` (841b9ea,
whose RTL differs from 6012656 only in `rtl/stats/time_base.sv`). Neither image meets dsp_clk (77.80 and
71.18 MHz against 102.4), and the second misses det_clk too (71.40 MHz against 76.8).

```
python3 tools/cdc_check.py report.json constraints/crossings.tsv --lpf constraints/osier.lpf --netlist routed.json
```

On the synthesized netlist of 841b9ea, `make crossings` found 178 synchronizer chains that take a
crossing, each with its row.

## Causes and fixes

The check at 841b9ea failed the 6012656 image with 308 faults, 279 of them unlisted arcs. We traced each
group of arcs to its launching registers in the routed netlist.

- 73 arcs ran into and out of engine 0's scale multiplier. nextpnr placed it at X27/Y58/MULT18_5, in the
  DSP block of antenna A's mixer multipliers, gave dsp_clk to the block's `CLK0` and moved the engine's
  registers to `CLK1`. Its timing model clocks every multiplier register from `CLK0`, so the report filed
  the engine's own det_clk paths as crossings, and nextpnr never timed them. On the 841b9ea image the same
  happened to engine 1's scale multiplier (X26/Y58/MULT18_4). The check now takes a multiplier's clocks
  from its `REG_*_CLK` selects and fails the multiplier itself (fb46143, case `cdc_dsp_share`).
- 78 arcs carried the pulse records from `u_pulse_cross.held`. Synthesis took the held word through the
  det side's compare logic into the enables of the exporter's stamp, or named the net after a compare
  LUT, so the endpoint net did not match `u_pulse_cross.held*`. The list format names the launching
  register's output net, and the check now matches that net behind logic (fb46143, case
  `cdc_handshake_logic`).
- 68 arcs were the register answers, which the bridges now hold in `answer_*` and copy into `held_*`. Their
  rows still named `u_det.regs.bus_*` and `u_host.core.registers.*`. The rows now name the answer
  registers (07f3ac0).
- 60 arcs were the job FIFO's LUT RAM, which sits in `u_job_fifo.queue.g_distributed.mem`. Under that name
  its row fails for want of a delay, as the sample FIFOs' rows do.

The pulse records' reset link is merged by synthesis into the job FIFO's, so its two rows were not found
and were removed. We found no crossing in the design that the list lacked.

```
cdc_check: report: multiplier u_det.decode.engines[1].decoder.scale.multiplier.multiplier has its registers on CLK1 (det_clk) but nextpnr times them on CLK0 (dsp_clk), so 66 arc(s) through it are timed against the wrong clock
cdc_check: handshake det_clk -> dsp_clk u_det_bridge.answer_*: 34 net(s), worst 2.265 ns (u_det_bridge.answer_rdata[30]), skew 0.897 ns, bound 9.765 ns
cdc_check: FAIL, 11 fault(s)
```

| Faults | 6012656, check at 841b9ea | 6012656, fixed check and list | 841b9ea, check at 841b9ea | 841b9ea, fixed check and list |
|---|---|---|---|---|
| Unlisted arcs | 279 | 0 | 271 | 0 |
| Rows not found | 5 | 0 | 5 | 0 |
| Reset arcs over their bound | 18 | 18 | 0 | 0 |
| Untimed rows | 6 | 10 | 6 | 10 |
| Multiplier timed on the wrong clock | | 1 | | 1 |
| Total | 308 | 29 | 282 | 11 |

The four more untimed rows are the PLL lock rows added for CR-2 and the job FIFO memory under its name.

## Still failing

- On the 6012656 image the reset requests of the command, reply and statistics queues and of the eth_rx and
  eth_tx reset bridges arrive in 8.220 to 10.598 ns against 8.000 ns. On the 841b9ea image the same rows
  hold with 2.255 ns to spare, so the routes depend on placement.
- Each image has one scale multiplier whose det_clk paths nextpnr does not time. Their routed net delays
  on the 6012656 image are at most 2.600 ns into the multiplier and 2.703 ns out of it, but nothing checks
  them against the det_clk period. Keeping the engines' multipliers out of the chains' DSP blocks in the
  floorplan would remove the fault. That was not tried.
- The ten untimed rows have no routed delay and stay failing until they are bounded.

## Not checked

We checked only the two seed-2 images. Seeds 1, 3 and 4 of both commits had not finished routing by
03:00 UTC on the day of these runs.
