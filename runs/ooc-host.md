# Out-of-context timing of host_core

host_core holds the receive filter, command queue, control block, reply path and transmit side of the
host port. It is timed alone with `make ooc UNIT=host_core SEED=n`, which places and routes it with
`--out-of-context --placer static` and per-clock targets from the Makefile: eth_rx_clk and eth_tx_clk at
166 MHz, dsp_clk at 136 MHz.

## Cause

On seed 1 the receive clock missed its target:

```
ERROR: Max frequency for clock 'eth_rx_clk': 164.58 MHz (FAIL at 166.00 MHz)
Info: 1.65 ns logic, 4.42 ns routing
```

The path ran from bit 1 of the byte index in `rtl/host/udp_receiver.sv` through six LUT4 levels into
the enable mux of a captured header field. The filter compared the 11-bit position `at` (the index, or 0
in the first byte) with a constant for every field it captures, and yosys shared those compares as a
chain of two- and three-input LUTs. Three quarters of the path was routing between them.

## Fix

The filter now keeps a 46-bit one-hot copy of the index (`near`), shifted on every byte and loaded
with bit 1 at the first byte, so `near[k]` is set exactly when the index is `k` for `k` below 46. Every
field capture, the header checksum window, the ARP end and the record writes now test one flop of
`near` and `frame_start` instead of an 11-bit compare. Only the payload end, which is compared with a
captured length, still uses `at`. The filter accepts and writes the same records in the same cycles as
before, so no test changed.

| Run | eth_rx_clk | eth_tx_clk | dsp_clk | LUT4 | Flip-flops |
|---|---|---|---|---|---|
| before, seed 1 | 164.58 MHz (fail) | 180.05 MHz | 162.39 MHz | 3,849 | 3,545 |
| before, seed 2 | 178.76 MHz | 178.00 MHz | 151.75 MHz | 3,849 | 3,545 |
| after, seed 1 | 186.50 MHz | 182.52 MHz | 157.98 MHz | 3,884 | 3,591 |
| after, seed 2 | 192.46 MHz | 173.19 MHz | 157.88 MHz | 3,884 | 3,591 |

The old filter passed on seed 2, so the miss was a placement on the edge rather than a path that could
not close. The fix takes the compare chain out, and both seeds now clear 166 MHz by 12 % or more.

The receive clock's worst path after the fix is 1.48 ns of logic and 3.89 ns of routing on seed 1, from
the index into the room check of the record writes.

## Checks run

- `tests/run.py unit -k host`: `host` and its negative case `host_neg_fcs` pass with the new filter.
- The top-level scenarios `reset_eth_tx`, `reset_eth_rx` and `eth_stalls` pass on a testbench built with
  the new filter. `reset_eth_tx` still places a bridge read in the first cycle after the release (attempt
  10) and `reset_eth_rx` still answers the frame that starts at the first receive edge after it.
- Verilator `-Wall` lint, Icarus elaboration and yosys read_slang of the filter alone are clean, apart
  from Icarus's usual note on constant selects in `always_*` blocks.

## Not run

Seeds 3 and 4 were not run, and the change has not been through a full-image place and route. The
before figure of seed 2 comes from `make ooc` in an export of 54b7b8c, the commit before the fix.
