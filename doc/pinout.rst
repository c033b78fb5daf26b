Pin and bank plan
=================

The device is an LFE5U-85F, speed grade 8, in the CABGA554 package. The two
ADCs sit on either side of the board, so antenna A uses the left edge
(bank 6) and antenna B the right edge (bank 3). The board reference enters
the upper-left PLL from bank 7. RGMII and the PHY management lines take the
top edge (bank 1), and the slow 3.3 V signals take the bottom edge
(bank 4). Bank 8 is kept for configuration.

Every site below comes from the Trellis database for this device and
package, and the constraint file ``constraints/osier.lpf`` holds exactly
this plan. A port that is a differential input names only its true pin. The
complement pin follows from ``IO_TYPE=LVDS`` and is listed here so that the
board and the pin check can keep it free.

Bank voltages
-------------

.. list-table::
   :header-rows: 1

   * - Bank
     - Side
     - VCCIO
     - Use
   * - 0
     - top left
     - 2.5 V
     - spare, single-ended only
   * - 1
     - top right
     - 2.5 V
     - RGMII, PHY management, 25 MHz PHY oscillator
   * - 2
     - right upper
     - 2.5 V
     - spare
   * - 3
     - right lower
     - 2.5 V
     - ADC B
   * - 4
     - bottom right
     - 3.3 V
     - ADC SPI, GNSS 1PPS, status LEDs
   * - 6
     - left lower
     - 2.5 V
     - ADC A
   * - 7
     - left upper
     - 2.5 V
     - board reference
   * - 8
     - bottom left
     - 3.3 V
     - configuration flash

The LVDS receivers and the 100 ohm on-die termination exist only in the
left and right banks (2, 3, 6 and 7), and they need VCCIO at 2.5 V, which
is why all four are at 2.5 V. The top and bottom banks accept single-ended
inputs only.

The constraint file records these voltages as ``BANK n VCCIO v V``
lines. nextpnr 0.11 reads and ignores them, so ``tools/pincheck.py``
enforces them instead. Every IO_TYPE must match its bank's VCCIO
(LVCMOS25 and LVDS on a 2.5 V bank, LVCMOS33 on a 3.3 V bank).

Left edge
---------

ADC A uses DQS group LDQ53 of bank 6. Its DCO takes the primary clock pin
PCLKT6_0 and the seven data pairs take the other seven pairs of the same
group, so all fifteen pins lie within four PIO rows (47 to 56) of the DCO.
The DCO reaches the bank's edge clock (ECLKSYNCB) and CLKDIVF through
dedicated routing, and every data pin has its own DELAYF and IDDRX2F.

.. list-table::
   :header-rows: 1

   * - Port
     - Pin
     - Complement
     - Bank
     - VCCIO
     - IO_TYPE
     - Termination
     - Function
   * - ``ref_clk``
     - C2
     - C1
     - 7
     - 2.5 V
     - LVDS
     - 100 ohm on die
     - ULC_GPLL0T_IN, 102.4 MHz
   * - ``adc_a_dco``
     - H2
     - H1
     - 6
     - 2.5 V
     - LVDS
     - 100 ohm on die
     - PCLKT6_0, 204.8 MHz
   * - ``adc_a_d[0]``
     - H3
     - J3
     - 6
     - 2.5 V
     - LVDS
     - 100 ohm on die
     - data (PCLKT6_1 pin)
   * - ``adc_a_d[1]``
     - K2
     - J1
     - 6
     - 2.5 V
     - LVDS
     - 100 ohm on die
     - data (GR_PCLK6_0 pin)
   * - ``adc_a_d[2]``
     - K3
     - L3
     - 6
     - 2.5 V
     - LVDS
     - 100 ohm on die
     - data (GR_PCLK6_1 pin)
   * - ``adc_a_d[3]``
     - L2
     - M1
     - 6
     - 2.5 V
     - LVDS
     - 100 ohm on die
     - data (LDQS53 pin)
   * - ``adc_a_d[4]``
     - K1
     - L1
     - 6
     - 2.5 V
     - LVDS
     - 100 ohm on die
     - data
   * - ``adc_a_d[5]``
     - N1
     - N2
     - 6
     - 2.5 V
     - LVDS
     - 100 ohm on die
     - data (complement is VREF1_6)
   * - ``adc_a_d[6]``
     - N3
     - M3
     - 6
     - 2.5 V
     - LVDS
     - 100 ohm on die
     - data

N2 doubles as the bank's VREF pin. It is free to serve as a complement
because bank 6 carries no referenced standard (SSTL or HSUL).

Right edge
----------

ADC B mirrors ADC A in DQS group RDQ53 of bank 3.

.. list-table::
   :header-rows: 1

   * - Port
     - Pin
     - Complement
     - Bank
     - VCCIO
     - IO_TYPE
     - Termination
     - Function
   * - ``adc_b_dco``
     - H25
     - H26
     - 3
     - 2.5 V
     - LVDS
     - 100 ohm on die
     - PCLKT3_0, 204.8 MHz
   * - ``adc_b_d[0]``
     - H24
     - J24
     - 3
     - 2.5 V
     - LVDS
     - 100 ohm on die
     - data (PCLKT3_1 pin)
   * - ``adc_b_d[1]``
     - K25
     - J26
     - 3
     - 2.5 V
     - LVDS
     - 100 ohm on die
     - data (GR_PCLK3_0 pin)
   * - ``adc_b_d[2]``
     - K24
     - L24
     - 3
     - 2.5 V
     - LVDS
     - 100 ohm on die
     - data (GR_PCLK3_1 pin)
   * - ``adc_b_d[3]``
     - L25
     - M26
     - 3
     - 2.5 V
     - LVDS
     - 100 ohm on die
     - data (RDQS53 pin)
   * - ``adc_b_d[4]``
     - K26
     - L26
     - 3
     - 2.5 V
     - LVDS
     - 100 ohm on die
     - data
   * - ``adc_b_d[5]``
     - N26
     - N25
     - 3
     - 2.5 V
     - LVDS
     - 100 ohm on die
     - data (complement is VREF1_3)
   * - ``adc_b_d[6]``
     - N24
     - M24
     - 3
     - 2.5 V
     - LVDS
     - 100 ohm on die
     - data

Top edge
--------

All of the Ethernet signals are in bank 1 at 2.5 V, with no termination in
the device. The receive clock takes PCLKT1_0, and the 25 MHz PHY oscillator
enters the upper-right PLL (URC) on its dedicated input. The transmit
outputs use the fast slew rate. Trellis can set DRIVE only on 3.3 V pins,
so they keep the default drive.

.. list-table::
   :header-rows: 1

   * - Port
     - Pin
     - Dir
     - IO_TYPE
     - Function
   * - ``eth_rxc``
     - D13
     - in
     - LVCMOS25
     - PCLKT1_0, 125 MHz
   * - ``eth_rx_ctl``
     - B13
     - in
     - LVCMOS25
     - RGMII receive
   * - ``eth_rxd[0]``
     - B14
     - in
     - LVCMOS25
     - RGMII receive
   * - ``eth_rxd[1]``
     - A14
     - in
     - LVCMOS25
     - RGMII receive
   * - ``eth_rxd[2]``
     - A15
     - in
     - LVCMOS25
     - RGMII receive
   * - ``eth_rxd[3]``
     - D16
     - in
     - LVCMOS25
     - RGMII receive
   * - ``eth_clk25``
     - A24
     - in
     - LVCMOS25
     - URC_GPLL1T_IN, 25 MHz
   * - ``eth_txc``
     - E16
     - out
     - LVCMOS25, fast slew
     - RGMII transmit clock from ODDRX1F
   * - ``eth_tx_ctl``
     - B16
     - out
     - LVCMOS25, fast slew
     - RGMII transmit
   * - ``eth_txd[0]``
     - C16
     - out
     - LVCMOS25, fast slew
     - RGMII transmit
   * - ``eth_txd[1]``
     - A16
     - out
     - LVCMOS25, fast slew
     - RGMII transmit
   * - ``eth_txd[2]``
     - A17
     - out
     - LVCMOS25, fast slew
     - RGMII transmit
   * - ``eth_txd[3]``
     - B17
     - out
     - LVCMOS25, fast slew
     - RGMII transmit
   * - ``eth_mdc``
     - C17
     - out
     - LVCMOS25
     - PHY management clock
   * - ``eth_mdio``
     - D17
     - inout
     - LVCMOS25, pull-up
     - PHY management data
   * - ``eth_rst_n``
     - E17
     - out
     - LVCMOS25
     - PHY reset, active low

The general-routing clock pins of bank 1 (C13 and C14) and PCLKT1_1 (E13)
are left free.

Bottom edge
-----------

Bank 4 has only 14 bonded pins in this package. We use 9 of them, and
AA25, AB26, AA26, AD26 and AC26 remain spare.

.. list-table::
   :header-rows: 1

   * - Port
     - Pin
     - Dir
     - IO_TYPE
     - Function
   * - ``adc_sclk``
     - AA22
     - out
     - LVCMOS33
     - ADC SPI clock
   * - ``adc_sdio``
     - AA23
     - inout
     - LVCMOS33
     - ADC SPI data (3-wire)
   * - ``adc_cs_n[0]``
     - AB24
     - out
     - LVCMOS33
     - ADC A chip select
   * - ``adc_cs_n[1]``
     - AA24
     - out
     - LVCMOS33
     - ADC B chip select
   * - ``pps_in``
     - AB25
     - in
     - LVCMOS33
     - GNSS 1PPS
   * - ``led[0]``
     - AE25
     - out
     - LVCMOS33
     - status LED, high while antenna A is up (``STATUS`` bit 2)
   * - ``led[1]``
     - AD25
     - out
     - LVCMOS33
     - status LED, high while antenna B is up (``STATUS`` bit 3)
   * - ``led[2]``
     - AF25
     - out
     - LVCMOS33
     - status LED, high while the 1PPS is present (``STATUS`` bit 4)
   * - ``led[3]``
     - AE26
     - out
     - LVCMOS33
     - status LED, high while both PLLs are locked (``STATUS``
       bits 6 and 7)

The 1PPS pin is in the bottom-right corner, nearer ADC B's capture logic
than ADC A's. Its routed delay to each capture synchronizer is budgeted in
the I/O budget note.

Reserved pins
-------------

Bank 8 holds the configuration port and is reserved for the SPI flash. Its
13 user-capable pins are AA1, AB1, AC1, AD1, AE1, AF2, AD2, AE2 (D7 to D0),
AB2 (SN/CSN), AC2 (CS1N), AA2 (HOLDN/DI), AB3 (DOUT/CSON) and AD3
(WRITEN). No design port may use them. The dedicated configuration pins
(CCLK, PROGRAMN, INITN, DONE, CFG and JTAG) are not user I/O.

Clock pins
----------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Frequency
     - Route
   * - ``ref_clk``
     - C2
     - 102.4 MHz
     - dedicated input of the ULC PLL, which makes ``dsp_clk`` and
       ``det_clk``
   * - ``adc_a_dco``
     - H2
     - 204.8 MHz
     - bank 6 ECLK0 through ECLKSYNCB, CLKDIVF gives ``adc_a_clk``
   * - ``adc_b_dco``
     - H25
     - 204.8 MHz
     - bank 3 ECLK0 through ECLKSYNCB, CLKDIVF gives ``adc_b_clk``
   * - ``eth_rxc``
     - D13
     - 125 MHz
     - primary clock pin to the global network
   * - ``eth_clk25``
     - A24
     - 25 MHz
     - dedicated input of the URC PLL, which makes ``eth_tx_clk``

The constraint file gives a ``FREQUENCY NET`` for ``dsp_clk``,
``det_clk``, ``eth_tx_clk``, ``adc_a_clk`` and ``adc_b_clk``. nextpnr
applies them only if the top level keeps those exact net names, and it
warns and drops any that it cannot find, so the top level must name its
clock nets this way.

Checks
------

``tools/pincheck.py`` reads the constraint file, the top level's port list
(a yosys JSON netlist, the SystemVerilog header or a plain list) and the
Trellis database. It prints one line per fault and fails on:

* a port without a site or IO_TYPE, or a constraint on a name that is not
  a port;
* a pin that is not bonded in CABGA554, a pin used twice, or a pin in
  bank 8;
* a differential or referenced IO_TYPE outside banks 2, 3, 6 and 7, a
  differential port on a complement site, or a complement pin taken by
  another port;
* a differential input without ``DIFFRESISTOR=100``;
* an IO_TYPE or direction that nextpnr 0.11 and ecppack do not accept;
* a bank without a ``BANK`` line, a bank holding IO_TYPEs of two voltages,
  or an IO_TYPE whose voltage differs from its bank's line;
* a ``FREQUENCY PORT`` on a pin that is neither a clock pin nor a PLL
  input;
* a port group whose members lie in more than one bank;
* an LPF command that it cannot parse.

A missing database, port list or top module is a failure too. The bad
plans in ``tests/cases/pins_bad_*.lpf`` each carry the message that they
must produce, and ``tests/tools/test_pincheck.py`` runs them.

The accepted IO_TYPEs were found by running every candidate through
nextpnr-ecp5 and ecppack as an input, an output and a bidirectional pin of
bank 6. Note that nextpnr alone accepts an unknown input type such as
``LVDS25`` and writes it to the configuration, and only ecppack refuses it,
so the pin check cannot rely on the place and route run to catch it.
``tools/pincheck.py --probe-iotypes`` repeats the probe over 120 type and
direction pairs in about 30 s and fails when the tools' answer differs from
its table. It must be rerun after any nextpnr or Trellis upgrade.

A throwaway top level with the ports of this plan, both PLLs, both edge
clocks with CLKDIVF, a DELAYF and IDDRX2F on every ADC data pin and
IDDRX1F and ODDRX1F on RGMII was placed, routed and packed on the
constraint file. nextpnr promoted each DCO to ECLK0 of its own bank, placed
the PLLs at the upper-left and upper-right corners and accepted every
site. ``tests/tools/test_pincheck.py`` repeats this run on every change.
The whole top level (``make pnr SEED=1`` on commit 3f9465b) then placed
and routed all 42 port pins on this plan with the same edge clocks and PLL
sites and met every clock.

The same run shows two plan errors that nextpnr does not name. An ADC lane
moved to another bank is given a bridged edge clock of that bank and routes
without a warning, although its clock then takes another path. An LVDS
input on a complement site is placed, and routing then fails with an error
about the IDDRX2F's SLIP wire. The pin check catches both, the first
through the ``DEFINE PORT GROUP`` lines that tie each ADC's lanes to the
bank of its DCO.

In that image the configuration sets VCCIO only for banks 1 (2.5 V) and 4
(3.3 V), which hold single-ended outputs. Banks 3, 6 and 7 carry only LVDS
inputs, for which nextpnr sets the bank's differential reference and leaves
VCCIO unset. Their 2.5 V therefore rests on the board supply, and the
``BANK`` lines record it for the pin check.
