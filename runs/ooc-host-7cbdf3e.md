# Out-of-context timing of the host port after the credit floor

Two changes touch the logic of the host port (cf0550e and 7cbdf3e). The export credit in
`rtl/host/packet_builder.sv` now saturates at -4,096 bytes, with its floor test registered a cycle
early for a busy and for an idle cycle, and a held frame is chosen only with the wire idle. The
statistics packer's ready (`rtl/host/stats_packer.sv`, dsp_clk) is now gated by the queue's full flag
in every state. packet_builder and host_core, which holds both, were timed alone with
`make ooc UNIT=name SEED=1`, eth_tx_clk and eth_rx_clk at 166 MHz and dsp_clk at 136 MHz, before the
changes (an export of fcb5973) and after them.

```
Info: Max frequency for clock 'clk': 196.70 MHz (PASS at 166.00 MHz)
Info: Max frequency for clock 'eth_rx_clk': 192.09 MHz (PASS at 166.00 MHz)
Info: Max frequency for clock 'eth_tx_clk': 174.43 MHz (PASS at 166.00 MHz)
Info: Max frequency for clock    'dsp_clk': 153.63 MHz (PASS at 136.02 MHz)
```

| Unit, clock | Target MHz | fcb5973 | 7cbdf3e |
|---|---|---|---|
| packet_builder, eth_tx_clk | 166 | 182.35 | 196.70 |
| host_core, eth_rx_clk | 166 | 166.69 | 192.09 |
| host_core, eth_tx_clk | 166 | 179.99 | 174.43 |
| host_core, dsp_clk | 136 | 149.43 | 153.63 |
| packet_builder LUT4 / flip-flops | | 978 / 601 | 1,002 / 602 |
| host_core LUT4 / flip-flops | | 3,978 / 3,575 | 3,954 / 3,576 |

The eth_rx_clk logic did not change, so its move from 166.69 to 192.09 MHz is placement. The worst
eth_tx_clk path of host_core after the change is the builder's IP header sum (`sum` through its adder,
the fold and four LUT levels back into `sum`), 1.80 ns of logic and 3.93 ns of routing, which the change
did not touch either. It still clears 166 MHz by 5 %. Neither the credit nor the packer's ready is on a
reported critical path.

Only seed 1 was run, and the change has not been through a full-image place and route.
