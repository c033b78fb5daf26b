I/O timing budgets
==================

nextpnr times each clock domain alone and does not time the device pins,
so the ADC capture windows, the RGMII skew, the 1PPS paths and the ADC SPI
and MDIO ports are budgeted here by hand. Figures we have not measured or
routed ourselves are marked *assumed* and name their source. Rows marked
*open* still lack a figure, and the budget is not closed until every one of
them is filled.

Routed delays serve only where the path runs through fabric routing (the
1PPS and the clock crossings). For the dedicated clock paths, nextpnr 0.11
uses fixed placeholder delays. Its SDF gives 250 ps from a clock pin to
its ECLKSYNCB or DCC, 100 ps on to the edge-clock buffer, and 0 ps from
there or from a global buffer to every IOLOGIC clock pin. The ADC and RGMII
windows are therefore budgeted from the device's pin-level figures, which
already include the clock tree.

ADC capture
-----------

Each ADC sends 7 LVDS pairs at 409.6 Mb/s with a 204.8 MHz DCO, two bits
per pair per sample (one on each DCO edge). The DCO enters a PCLK pin,
drives the bank's ECLKSYNCB and clocks IDDRX2F on every data pin, and a
DELAYF sits in front of each IDDRX2F. The host finds each pair's eye by
sweeping the tap registers while the ADC sends its test pattern, and the
restart sequencer loads the chosen taps into the DELAYF elements at every
restart, so the sample point can be placed anywhere within one bit.

The bit period is 1 / 409.6 MHz = 2.441 ns. The table spends it on the
window that the receiver needs and on every source of uncertainty, with
each plus-or-minus term counted at its full width.

.. list-table::
   :header-rows: 1

   * - Term
     - Width (ps)
     - Source
   * - Bit period
     - 2441
     - 1 / 409.6 MHz
   * - IDDRX2F setup plus hold, clock on a PCLK pin, centered interface
     - -640
     - assumed 0.320 ns each, ECP5 and ECP5-5G High-Speed I/O Interface
       technical note, receive centered interface constraint example (at
       800 Mb/s); the ECP5 and ECP5-5G Family Data Sheet, external
       switching characteristics section, governs
   * - ADC data-to-DCO skew, +/-300 ps
     - -600
     - assumed, until the ADC is chosen; its data sheet's LVDS output
       timing table replaces it
   * - DCO duty-cycle distortion, 48 to 52 %
     - -195
     - assumed, until the ADC is chosen; 2 % of the 4.883 ns DCO period
       on each side
   * - Board skew within an ADC's 8 pairs, +/-50 ps
     - -100
     - board rule: pairs matched to within 7 mm of the DCO pair
   * - Jitter, ADC output and ECLK tree, +/-100 ps
     - -200
     - assumed, not taken from a document; we found no public figure for
       the edge clock tree alone
   * - DELAYF step after calibration
     - -25
     - assumed 25 ps per tap over 128 taps, the step of Lattice's
       Simulation Library File for DELAYF in ECP5U/M, LIFMD (a behavioural
       model, not a characterised figure, and the value the project's own
       DELAYF model uses); the host's eye scan measures the eye width in
       taps
   * - Margin
     - 681
     - 340 ps on each side of the sample point

The budget assumes that the sample point sits in the middle of the bit.
An ADC whose DCO is centred in the data eye gives that with the DELAYF at
zero. An edge-aligned one needs half a bit (1.22 ns, about 49 taps) of data
delay, which the eye scan finds. The scan also removes the static part of
the ADC skew and the board skew, so in operation the margin grows by their
static share. The DELAYF range (about 3.2 ns if the assumed step holds)
exceeds one bit period, so every phase of the data relative to the DCO can
be reached. If the eye scan finds the range short, the host can slip the
pair's word alignment by one bit instead.

RGMII
-----

The PHY is used in its internal-delay mode on both paths, so the FPGA
sends and receives edge-aligned RGMII at its own pins and needs no clock
shift of its own. Cycle time is 8 ns and each data bit lasts one half cycle
(4 ns).

Receive. The PHY delays RXC inside itself, so at its pins the data is valid
for a minimum setup and hold around each RXC edge. ``eth_rxc`` enters
PCLKT1_0 and clocks IDDRX1F on the data pins from the primary clock
network.

.. list-table::
   :header-rows: 1

   * - Term
     - Setup side (ns)
     - Hold side (ns)
     - Source
   * - Data valid at the PHY pins, internal delay on
     - 1.20
     - 1.20
     - assumed TsetupT and TholdT, Reduced Gigabit Media Independent
       Interface (RGMII) Version 2.0, timing specifics table
   * - Board skew, RXC against RXD and RX_CTL
     - -0.05
     - -0.05
     - board rule: matched to within 7 mm
   * - Window at the FPGA pins
     - 1.15
     - 1.15
     - RGMII Version 2.0 asks for at least 1.0 ns each at the receiver
   * - IDDRX1F setup and hold, clock on a PCLK pin through the primary
       clock network
     - open
     - open
     - ECP5 and ECP5-5G Family Data Sheet, external switching
       characteristics section (generic DDRX1 inputs, clock and data
       centered)
   * - Margin
     - open
     - open
     - 1.15 ns less the row above

If the device figure does not fit, a DELAYG on each data input can move the
window toward the side with spare margin.

Transmit. TXC comes from an ODDRX1F with D0 = 1 and D1 = 0, clocked by
``eth_tx_clk`` like the data ODDRX1Fs, so clock and data leave the device
aligned. The PHY adds the delay that centres TXC in the data.

.. list-table::
   :header-rows: 1

   * - Term
     - Skew (ns)
     - Source
   * - Allowed TXC-to-data skew at the PHY, internal delay on
     - +/-0.50
     - assumed TskewT, Reduced Gigabit Media Independent Interface (RGMII)
       Version 2.0, timing specifics table
   * - ODDRX1F clock-to-out spread between TXC and data
     - +/-0.16
     - assumed, the GDDRX2 aligned transmit figure of the ECP5 and
       ECP5-5G High-Speed I/O Interface technical note; the data sheet's
       GDDRX1 figure replaces it
   * - Board skew
     - +/-0.05
     - board rule: matched to within 7 mm
   * - Margin
     - +/-0.29
     -

1PPS
----

``pps_in`` is sampled by two-flop synchronizers in ``adc_a_clk``,
``adc_b_clk`` and ``dsp_clk``. Each synchronizer adds an uncertainty of one
period of its clock, which the time base already carries. The routed delay
from the pin to each first flop adds to the ADC-to-stamp latency, and the
difference between the two ADC domains appears in the measured marker skew.
The crossing check's pin rows print these delays from the routed report.

.. list-table::
   :header-rows: 1

   * - Path
     - Routed delay (ns)
     - Bound (ns)
   * - pin AB25 to ``u_capture_a.pps_sync`` in ``adc_a_clk``
     - 6.172
     - 9.766
   * - pin AB25 to ``u_capture_b.pps_sync`` in ``adc_b_clk``
     - 3.441
     - 9.766
   * - pin AB25 to ``u_time_base.u_pps_sync`` in ``dsp_clk``
     - 2.142
     - 9.766
   * - difference, ``adc_a_clk`` less ``adc_b_clk``
     - 2.731
     - stated with the latency constant

The bound is one period of the 102.4 MHz capture clocks, which keeps each
pin delay below the synchronizer's own uncertainty. The figures come from
``make pnr SEED=1`` on commit 3f9465b, an image that met every clock
(``dsp_clk`` at 115.1 MHz), read by the crossing check's pin rows. An
earlier image (commit 6941a33, seed 1, ``dsp_clk`` missed) gave 6.886,
2.791 and 4.339 ns, so the rows move with placement by up to 2.2 ns and
must be read again from the release image. The difference favours antenna
B because the pin sits in the bottom-right corner, and it appears in the
measured marker skew between the antennas.

ADC SPI
-------

The SPI master runs in ``dsp_clk`` and makes SCLK in a register of its own,
``d + 1`` dsp_clk periods high and as many low, with ``d`` the value of
``SPI_DIVIDER``. The edge that lowers SCLK also changes SDIO, and the edge
that raises SCLK takes the read data. A read bit must therefore make the
whole round trip, from the dsp_clk edge that lowers SCLK through the ADC and
back to the capturing flip-flop, within ``d + 1`` dsp_clk periods. The table
closes it at ``d = 3``.

.. list-table::
   :header-rows: 1

   * - Term
     - Time (ns)
     - Source
   * - Half SCLK period at ``d = 3``
     - 39.063
     - 4 dsp_clk periods
   * - ``dsp_clk`` edge to the ``adc_sclk`` pin
     - -9.766
     - assumed one dsp_clk period, the bound that the crossing check sets on
       the ``adc_sdio`` pin row; no check reads output pins, and the 1PPS
       pin paths above route in 2.1 to 6.9 ns
   * - Board trace, SCLK
     - -1.000
     - assumed, up to 150 mm of trace, until the board is routed
   * - ADC, SCLK falling edge to read data on SDIO
     - -10.000
     - assumed, until the ADC is chosen; tEN_SDIO, the time SDIO takes to
       turn to an output after SCLK falls, in the AD6655 data sheet, Timing
       Specifications (SPI timing requirements); the ADS4449 data sheet (14
       bits, 250 Msps, DDR LVDS), Serial Register Readout, gives about 8 ns
   * - Board trace, SDIO
     - -1.000
     - assumed, as for SCLK
   * - ``adc_sdio`` pin to ``u_host.core.spi.read_data``
     - -9.766
     - bound of the crossing check's pin row, one dsp_clk period
   * - Margin
     - 7.531
     -

At ``d = 2`` the same terms leave -2.23 ns, so 3 is the least divider that
the budget allows. The reset value 9 leaves 66.1 ns. The other SPI
requirements hold from ``d = 2``. SCLK then has a period of 58.6 ns against
the least 40 ns of the same AD6655 table, and SDIO changes half a period
(29.3 ns) before the rising edge that the ADC samples, which leaves 19.5 ns
after any skew between the two output paths, against 2 ns of setup and
hold. Read data changes only after the next falling edge, so the capture
has a whole half period of hold.

MDIO
----

The MDIO master runs in ``eth_tx_clk`` and makes MDC in a register of its
own, 25 eth_tx_clk periods high and 25 low (2.5 MHz). The edge that lowers
MDC changes MDIO, and the edge that raises MDC takes the read data. The PHY
sends each read bit after a rising edge of MDC, so the bit has one MDC
period from the edge that raised MDC to the one that takes it.

.. list-table::
   :header-rows: 1

   * - Term
     - Time (ns)
     - Source
   * - MDC period
     - 400.000
     - 50 eth_tx_clk periods
   * - ``eth_tx_clk`` edge to the ``eth_mdc`` pin
     - -8.000
     - assumed one eth_tx_clk period, the bound that the crossing check sets
       on the ``eth_mdio`` pin row
   * - Board trace, MDC
     - -1.000
     - assumed, up to 150 mm of trace, until the board is routed
   * - PHY, MDC rising edge to read data on MDIO
     - -300.000
     - assumed, until the PHY is chosen; the longest delay that IEEE Std
       802.3, clause 22.3.4 (MDIO timing relationship to MDC), allows a PHY
   * - Board trace, MDIO
     - -1.000
     - assumed, as for MDC
   * - ``eth_mdio`` pin to ``u_host.core.registers.mdio_data``
     - -8.000
     - bound of the crossing check's pin row, one eth_tx_clk period
   * - Margin
     - 82.000
     -

Written bits change 200 ns before and after the rising edge of MDC, against
the 10 ns of setup and hold in the same clause. MDC has no setting, so this
budget derives no limit. ``tools/io_budget.py`` reads neither this budget
nor the ADC SPI one, and their figures come from no routed image.

Clock crossings
---------------

Every crossing net is bounded from the routed report by
``tools/cdc_check.py``. A net's routed delay plus the launching flop's
clock-to-output, and for a Gray bus the bit-to-bit skew, must stay below
the shorter of the two clock periods. Any crossing that touches an Ethernet
clock is held to 8.000 ns. Handshake rows may state their handshake's
settle time instead. The check fails when a listed crossing is missing from
the report, when a crossing net in the report is not listed, and, given the
routed netlist (``--netlist``), when a Gray or synchronizer input is driven
by anything but a flip-flop. Handshake data may pass through logic, because
it is sampled only after its qualifier has crossed, and so may the
asynchronous input of a reset bridge, which only asserts asynchronously.

The crossing list is a tab-separated file with these columns:

.. list-table::
   :header-rows: 1

   * - Column
     - Contents
   * - ``source_clock``
     - launching clock net (``dsp_clk``), or ``pin`` for a source with no
       clock, an input pin or a PLL's ``LOCK``
   * - ``source_net``
     - pattern on the launching register's output net, with ``*`` and
       ``?`` only, so that bit indices in brackets stay literal
   * - ``dest_clock``
     - capturing clock net
   * - ``dest_cell``
     - pattern on the capturing cell
   * - ``kind``
     - ``gray``, ``sync``, ``handshake``, ``reset`` or ``pin``
   * - ``bound_ns``
     - ``-``, or the settle time on a handshake row

Patterns match the output net of the source because yosys may name a
register cell after the port of the synchronizer that it feeds, while the
net keeps the register's own name. ``tools/cdc_check.py REPORT --draft``
prints every crossing of a routed report as a row of kind ``REVIEW``, which
the check refuses until each row has been given its kind. The image of
commit 3f9465b has 396 crossing arcs in 70 such rows, and its Ethernet
receive clock appears as ``eth_rxc``, the name of its pin.
