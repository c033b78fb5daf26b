Clocks and resets
=================

The device runs on three clock sources. Each ADC sends its own 204.8 MHz
data clock (DCO), the board reference at 102.4 MHz feeds the core PLL, and
the PHY's 25 MHz oscillator feeds the Ethernet PLL. The board reference also
clocks both ADCs, so the capture clocks and dsp_clk have exactly the same
frequency and differ only in phase. det_clk comes from the same VCO as
dsp_clk but is treated as unrelated to it. The receive clock comes from the
PHY and follows the link partner, so it is unrelated to every other clock.

PLLs
----

Both PLLs are EHXPLLL with feedback from CLKOP, so the VCO runs at the PFD
frequency times ``CLKFB_DIV`` times ``CLKOP_DIV``.

.. list-table::
   :header-rows: 1

   * - Setting
     - Core PLL
     - Ethernet PLL
   * - Site and input pin
     - upper left (ULC), ``ref_clk`` on C2 (bank 7, LVDS)
     - upper right (URC), ``eth_clk25`` on A24 (bank 1)
   * - Input
     - 102.4 MHz
     - 25 MHz
   * - ``CLKI_DIV``
     - 1
     - 1
   * - PFD
     - 102.4 MHz
     - 25 MHz
   * - ``CLKFB_DIV``
     - 1
     - 5
   * - VCO
     - 614.4 MHz
     - 625 MHz
   * - ``CLKOP_DIV``, ``CLKOP_CPHASE``
     - 6, 3: dsp_clk 102.4 MHz
     - 5, 2: eth_tx_clk 125 MHz
   * - ``CLKOS_DIV``, ``CLKOS_CPHASE``
     - 8, 3: det_clk 76.8 MHz
     - not used

The PFD and VCO lie inside the ranges of the ECP5 and ECP5-5G Family Data
Sheet (3.125 to 400 MHz and 400 to 800 MHz), and the settings are the ones
``ecppll`` derives for these frequencies. ``model/py/budget/plan_figures.py``
checks them.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Frequency
     - Period
     - Drives
   * - ``adc_a_eclk``, ``adc_b_eclk``
     - DCO pin (PCLKT6_0, PCLKT3_0) through the bank's ECLKSYNCB
     - 204.8 MHz
     - 4.883 ns
     - the antenna's seven IDDRX2F and its CLKDIVF
   * - ``adc_a_clk``, ``adc_b_clk``
     - CLKDIVF, edge clock divided by 2
     - 102.4 MHz
     - 9.766 ns
     - capture, 1PPS synchronizer and marker, heartbeat, sample FIFO write
       side, capture registers
   * - ``dsp_clk``
     - core PLL CLKOP
     - 102.4 MHz
     - 9.766 ns
     - control block, register bus, ADC SPI, restart sequencers, sample FIFO
       read sides, trim, mixer, decimators, channelizers, statistics, time
       base, burst detection, ring write
   * - ``det_clk``
     - core PLL CLKOS
     - 76.8 MHz
     - 13.021 ns
     - ring read, job FIFO read side, scheduler, detector engines, detector
       registers, export queue write side
   * - ``eth_rx_clk``
     - ``eth_rxc`` on PCLKT1_0
     - 125 MHz
     - 8.000 ns
     - RGMII receive, frame check, command queue write side
   * - ``eth_tx_clk``
     - Ethernet PLL CLKOP
     - 125 MHz
     - 8.000 ns
     - packet builder, MAC transmit, RGMII transmit (``eth_txc`` through an
       ODDRX1F), MDIO, Ethernet registers

Each unit is also timed alone, out of context, at a third above its clock
(136 MHz in dsp_clk, 102 MHz in det_clk, 166 MHz in the Ethernet clocks),
so that the full device keeps some margin.

Crossings
---------

nextpnr times each clock alone, so every crossing is bounded by
``tools/cdc_check.py`` from the routed delays, as *I/O timing budgets*
describes. The bound for a synchronized bit or a Gray pointer is the
shorter of the two clock periods, for the routed delay and for the
bit-to-bit skew alike, and it is 8.000 ns for every crossing that touches
an Ethernet clock. A Gray pointer may change every source cycle, so a
bound against the longer period would let two changes overlap. Handshake
data must settle within the handshake, so its bound is the request's own
delay plus one destination period.

Only the last flop of a synchronizer feeds logic. The first flop may still
be resolving when the next edge samples it, so it drives the second flop
and nothing else. The crossing check fails a gray, sync or pin row whose
first flop has any other load, in the routed netlist and, with
``--structure``, in the synthesized one. A pin row counts as a
synchronizer when its flops keep ``async_reg``. The others are timed
captures (the ADC SPI and MDIO read data).

Every synchronizer and reset bridge declares its flops ``async_reg``, and
synthesis keeps the attribute on their output nets. The check therefore
also fails the first flop of any ``async_reg`` chain that takes data,
enable or reset from another clock, a pin or a PLL's ``LOCK`` when no row
from that source names it. A reset bridge whose request comes from its own
clock (``u_reset_ctrl.u_dsp_sync``) takes no crossing and needs no row.
Every chain that takes a crossing must have its row.

The dsp and det resets reach their loads through DCCAs fed by flip-flops
(see Reset networks). The check treats such a DCCA as logic, so its loads
take the clock that launches its input, and a row may name the bridge's
own net. A DCCA fed by a pin, a PLL or a CLKDIVF, as nextpnr inserts on
every clock, still names its clock. nextpnr counts the global network
behind a DCCA as 0 ns, so a crossing through one would pass with a delay
that means nothing. The check therefore fails every input that another
clock or a pin reaches through a DCCA fed by a register or logic, judged
by the clock of the cell that samples it, in the routed and the
synthesized netlist alike, and names the DCCA and the net before it. The
sampled inputs are those of flip-flops, LUT RAM write ports, block RAM
ports, multiplier registers, I/O registers and clock cell controls. A
load of such a DCCA whose sampling clock the check cannot tell fails too.

nextpnr gives the PLLs' ``LOCK`` outputs no timing. The two lock
synchronizers and the power-on reset bridge therefore have no routed delay,
and their rows fail the routed check, as the LUT RAM and clock control rows
do.

nextpnr also times every register of a MULT18X18D on ``CLK0``. When it
places an engine's det_clk multiplier in a DSP block whose ``CLK0`` carries
dsp_clk, the multiplier's registers move to ``CLK1`` and the report files
its paths as crossings between the two clocks, which nextpnr does not time.
The check takes a multiplier's clocks from its ``REG_*_CLK`` selects in the
routed netlist and fails such a multiplier, because its det_clk paths are
then checked by nothing.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signals
     - Method
     - Bound
   * - ``pps_in`` pin
     - adc_a_clk, adc_b_clk, dsp_clk
     - 1PPS
     - two-flop synchronizer in each domain
     - 9.766 ns from the pin
   * - adc_x_clk
     - dsp_clk
     - sample FIFO write pointer, 5 bits
     - Gray pointer, two flops
     - 9.766 ns
   * - adc_x_clk
     - dsp_clk
     - sample FIFO words, LUT RAM
     - written at the edge that moves the pointer, read two dsp_clk edges
       after the pointer arrives at the earliest
     - 9.766 ns
   * - adc_x_clk
     - dsp_clk
     - heartbeat
     - toggle, two-flop synchronizer
     - 9.766 ns
   * - dsp_clk
     - adc_x_clk
     - edge clock stop, IDDRX2F and CLKDIVF resets, capture reset
     - restart sequencer, applied while the edge clock is stopped, then 8
       dsp_clk cycles of wait
     - 9.766 ns, against the 78.1 ns wait
   * - dsp_clk
     - det_clk
     - rings (EBR written on dsp_clk, read on det_clk)
     - frames written as a 24-bit Gray count, two flops; a context reads only
       frames at least one count old
     - 9.766 ns
   * - dsp_clk, det_clk
     - det_clk, dsp_clk
     - job FIFO alive flags (each end out of reset)
     - level, two-flop synchronizer
     - 9.766 ns
   * - dsp_clk, det_clk
     - det_clk, dsp_clk
     - job FIFO and notice queue write and read pointers, and the job
       FIFO's count of records taken, 6 bits each
     - Gray pointer, two flops
     - 9.766 ns
   * - det_clk, eth_tx_clk
     - eth_tx_clk, det_clk
     - export queue published write pointer and read pointer
     - Gray pointer, two flops
     - 8.000 ns
   * - dsp_clk, eth_tx_clk
     - eth_tx_clk, dsp_clk
     - statistics, reply and status queue pointers
     - Gray pointer, two flops
     - 8.000 ns
   * - eth_rx_clk, dsp_clk
     - dsp_clk, eth_rx_clk
     - command queue pointers
     - Gray pointer, two flops
     - 8.000 ns
   * - dsp_clk
     - adc_x_clk, det_clk, eth_tx_clk
     - register bus requests and answers
     - request and answer toggles with held data (``rtl/common/reg_bridge.sv``)
     - toggles 9.766 ns (8.000 ns for eth_tx_clk); data, handshake
   * - eth_rx_clk
     - dsp_clk
     - bad-FCS and dropped-command events
     - toggle, three-flop synchronizer
     - 8.000 ns
   * - eth_tx_clk
     - eth_rx_clk
     - device MAC, IP and port for the receive filter
     - held value with a toggle (``rtl/host/setting_cross.sv``)
     - toggle 8.000 ns; data, handshake
   * - every domain
     - dsp_clk
     - in-reset and lost flags, eth link status
     - level, two-flop synchronizer
     - shorter period
   * - core and Ethernet PLL ``LOCK``
     - dsp_clk
     - PLL lock, and core lock as the ``por_dsp`` request
     - level, two-flop synchronizer each, and the ``por_dsp`` reset bridge
     - none, because nextpnr does not time ``LOCK``
   * - any reset source
     - each domain
     - resets
     - asynchronous assertion, release through the destination's own
       three-flop chain (``rtl/common/reset_sync.sv``)
     - assertion not timed; release as a synchronized bit

No other data crosses between dsp_clk and det_clk. The noise floors that
the engines need travel in the job word, and the dsp copies of the map and
energy threshold are loaded from the register bus in dsp_clk, so neither
adds a crossing (*Specification*, Burst detection).

Resets
------

All resets are active high, asserted asynchronously and released
synchronously to the clock they serve.

Power-on reset
~~~~~~~~~~~~~~

``por_dsp`` is asserted from configuration until the core PLL has been
locked for 1,024 dsp_clk cycles. It clears the control block, which holds
the command decoder, the repeat store, the register bus, the reply path,
the domain reset register and the ADC SPI master, and nothing else resets
those. A loss of core PLL lock asserts ``por_dsp`` again, because the board
reference has then failed and with it every clock but the Ethernet ones.
``por_dsp`` also resets every other domain.

.. list-table::
   :header-rows: 1

   * - Domain
     - Reset by
     - Released
   * - control block (dsp_clk)
     - ``por_dsp``
     - first, 1,024 cycles after core lock
   * - dsp datapath
     - ``por_dsp``, ``DOMAIN_RESET`` bit 2
     - after the control block, through its own chain
   * - det
     - ``por_dsp``, ``DOMAIN_RESET`` bit 3
     - with the dsp datapath, through its own chain
   * - eth_tx
     - ``por_dsp``, loss of Ethernet PLL lock, ``DOMAIN_RESET`` bit 5
     - once the Ethernet PLL is locked, through its own chain
   * - eth_rx
     - ``por_dsp``, loss of Ethernet PLL lock, ``DOMAIN_RESET`` bit 4
     - once ``eth_rxc`` runs, through its own chain
   * - adc_a, adc_b
     - ``por_dsp``, a dsp datapath reset, the antenna's restart sequencer,
       ``DOMAIN_RESET`` bits 0 and 1
     - by the restart sequencer as soon as the heartbeat is seen, and only
       after 1 ms of clean heartbeat when the clock returns after a loss or
       did not start within the start time-out (*Specification*, Lost ADC
       clock)
   * - PHY (``eth_rst_n``)
     - ``por_dsp``
     - 1,024,000 dsp_clk cycles (10 ms, *assumed* PHY figure) after
       ``por_dsp`` releases, also under ``SIM_SHORT``

At power-up the resets therefore release in this order: the control block
once the core PLL has locked, then the dsp datapath and det, then each
capture as soon as its heartbeat is seen, eth_tx once the Ethernet
PLL has locked, the PHY 10 ms after the control block, and eth_rx once the
PHY's receive clock runs. The PHY is held in reset again whenever
``por_dsp`` is asserted, and no other reset reaches it.

A host reset through ``DOMAIN_RESET`` enters the same bridges. The control
block holds the request for 16 dsp_clk cycles, and the reset controller
(``rtl/top/reset_ctrl.sv``) holds it 15 cycles longer before the domain's
own chain releases it. For adc_a and adc_b the request starts the restart
sequence instead. The control block and the reply path are not reset by an
eth_rx or eth_tx reset, so a reset command for either domain is answered.
An eth_rx reset also resets both ends of the command queue, an eth_tx reset
both ends of the reply, status, statistics and export queues, and either of
them both ends of the settings copy from eth_tx_clk to eth_rx_clk
(*Host interface*, Resets).

Reset networks
~~~~~~~~~~~~~~

The dsp datapath and det resets each reach several thousand flip-flops,
so they are carried on two of the global networks that the six clocks
leave free. The bridges ``u_reset_ctrl.u_dsp_sync`` and
``u_reset_ctrl.u_det_sync`` drive ``rst_dsp_bridge`` and ``rst_det_bridge``
into the DCCAs ``u_rst_dsp_global`` and ``u_rst_det_global``, whose outputs
``rst_dsp`` and ``rst_det`` reach the loads in their own domains. Every
crossing takes the bridge's output instead of the global network, so that
its routed delay is all fabric and the report gives it in full. The
det_down synchronizer in dsp_clk and the reset links of the job FIFO, the
pulse records and the export queue therefore read ``rst_dsp_bridge`` and
``rst_det_bridge`` (the ``dsp_link_rst``, ``det_link_rst`` and
``link_rst`` inputs of their units).

nextpnr counts the DCCA and the global network as 0 ns, because the ECP5
database has no figures for them. The release path that it times from a
bridge to its loads is therefore only the bridge flop's clock-to-Q and its
route to the DCCA's CLKI. We bound that sum at 2.000 ns, so that most of
each period is left to the part that nextpnr does not model.
``tools/global_check.py`` checks the bound on the routed image in every
release. nextpnr reports no timing for a net that ends at a CLKI, so the
check reads the sum as the arrival at the global network's loads, and it
fails when the loads differ, because the global network would then have
delays of its own.

The delay of the DCC and the global network is not modeled and stays an
open figure until it is measured. Its budget is the period less 2.000 ns
less the LSR setup (0.287 ns in nextpnr's speed grade 8 figures):

.. list-table::
   :header-rows: 1

   * - Network
     - Clock
     - Period
     - Budget for the DCC and global network
   * - ``rst_dsp``
     - dsp_clk
     - 9.766 ns
     - 7.479 ns
   * - ``rst_det``
     - det_clk
     - 13.021 ns
     - 10.734 ns

Capture restart
~~~~~~~~~~~~~~~

The restart sequencer of each antenna runs in dsp_clk
(``rtl/capture/capture_seq.sv``). At power-on, when the clock returns after
a loss, and on request it:

#. stops the edge clock through the ECLKSYNCB ``STOP`` input and holds it
   stopped for 8 dsp_clk cycles;
#. asserts the common reset of the seven IDDRX2F, CLKDIVF and the geared
   logic for 8 cycles;
#. releases it while the edge clock is still stopped;
#. waits 8 dsp_clk cycles (78.1 ns), longer than any routed reset delay,
   then restarts the edge clock;
#. once the heartbeat is seen, returns every DELAYF to zero with ``LOADN``
   and steps it up to its register value with ``MOVE``;
#. slips the word of the pairs that the host marked;
#. releases the sample FIFO, which fills to its start level and starts the
   capture stream.

A slip in the sample FIFO restarts the whole sequence. A clock that is lost
during the sequence, or whose heartbeat is not seen within 256 dsp_clk
cycles (2.5 us) of the edge clock restart, sends it back to waiting for 1 ms
of clean heartbeat.

IDDRX2F and CLKDIVF each keep a word phase, and both must start from the
same edge-clock edge. With the edge clock stopped at the release, the first
edge after the restart is that edge for both. The geared logic shares the
same reset, and because its clock is stopped at the release too, it starts
cleanly on the first divided edge.

Crossing queue resets
~~~~~~~~~~~~~~~~~~~~~

Both ends of a crossing queue share one reset bridge
(``rtl/common/crossing_reset.sv``). The two reset requests are ORed and
assert both ends at once through their asynchronous resets, so each end has
taken the reset before the other can leave it, even with the far clock
stopped. Each end then leaves through its own chain. Until an end has seen
the far end out of reset through a synchronizer, its write side shows full
and its read side shows empty, so no transfer is accepted while the logic
behind either end is in reset. An end whose clock is stopped stays in reset
until the clock returns.

The writer abandons a record that a queue reset cut, and the reader drops
words until it reads the start mark of a record (*Specification*,
Buffers).

Register bridge
~~~~~~~~~~~~~~~

Every register access to adc_a_clk, adc_b_clk, det_clk and eth_tx_clk
goes through a bridge that answers within 256 dsp_clk cycles. An access
that gets no answer by then ends with an error. When the far domain is
declared lost or enters reset, the bridge ends a pending access at once
with an error, and it answers every further access with an error while the
domain stays down. A request whose answer has not returned holds back the
next request to that domain, so a late answer is never taken for the next
one. After a far reset, the far side takes the pending request as already
answered and does not execute it. Every request on the bus therefore gets
exactly one answer, and a dead clock never holds the bus.
