Host interface
==============

The device talks to its host through one UDP port on gigabit Ethernet. The
host sends register commands to the device's port and gets a reply to each.
The device sends decoded messages, IQ exports, per-slot statistics and status
events to the host's address, which the host sets through registers. The
device answers ARP requests for its own IPv4 address and ignores every other
frame. Everything the host can see or set is described here, so that a host
model can be written from this note and the register bus described in the
note "Unit interfaces and arithmetic".

All multi-byte fields are big-endian (network order), and 32-bit words are
sent most significant byte first. Bits are numbered from 0 at the least
significant end. Reserved fields are sent as zero and ignored on receipt.

Ethernet, IPv4 and UDP
----------------------

The MAC runs at 1000 Mb/s full duplex over RGMII. We rely on the PHY's
internal delays in both directions, so receive data is sampled on both edges
of ``eth_rxc`` and ``eth_txc`` is sent edge-aligned with the data.

A received frame is accepted only if all of the following hold:

* the FCS is good and the frame is 64 to 1,518 bytes long (FCS included);
* the destination MAC is the device MAC, or broadcast for an ARP request;
* for ARP: hardware type 1, protocol type 0x0800, operation 1 (request) and
  a target IPv4 address equal to the device IP;
* for IPv4: version 4, header length 5 words, a good header checksum, not a
  fragment (MF clear, offset 0), protocol 17, destination the device IP;
* for UDP: destination port equal to the device port. The UDP checksum is
  not checked.

Other frames, VLAN-tagged frames included, are dropped. Frames with a bad FCS
are counted in ``RX_ERRORS``.

Every frame the device sends has a preamble of seven 0x55 bytes and one
0xD5, is padded to 64 bytes, ends with its FCS and is followed by a gap of at
least 12 byte times. IPv4 headers carry version 4, header length 5, DSCP 0,
identification 0, the DF flag, TTL 64 and protocol 17. The UDP checksum is
sent as 0. The source is always the device MAC, IP and port.

.. list-table:: Destinations
   :header-rows: 1

   * - Frame
     - Destination MAC, IP, UDP port
   * - ARP reply
     - sender hardware and protocol address of the request
   * - register reply
     - source MAC, IP and port of the command frame
   * - messages, IQ, statistics, status
     - ``HOST_MAC``, ``HOST_IP``, ``HOST_PORT``

An ARP reply is operation 2 with the device MAC and IP as sender and the
requester as target.

Packet kinds
------------

Every UDP payload, in either direction, starts with a 4-byte kind word.
Payloads from the device continue with the rest of a 16-byte common header.

.. list-table:: Common header
   :header-rows: 1

   * - Byte
     - Size
     - Field
   * - 0
     - 1
     - kind: 1 message, 2 IQ, 3 statistics, 4 status, 5 register reply,
       6 register command (host to device)
   * - 1
     - 1
     - version, 1 for this note
   * - 2
     - 1
     - part: statistics part 0 to 3, otherwise 0
   * - 3
     - 1
     - reserved
   * - 4
     - 4
     - sequence: packets of this kind sent since the eth_tx domain left reset,
       starting at 0
   * - 8
     - 4
     - pulse count at which the packet's content was formed
   * - 12
     - 4
     - pairs since the 1PPS marker of that pulse

A gap in the sequence of one kind means lost packets. The time stamp orders
packets, except at the end of holdover. A real pulse that takes a virtual
one's place keeps its count and moves its marker, so a packet formed after
it can carry an earlier stamp than one formed in holdover under the same
pulse count. The exact times are in the bodies. A pulse count is the number of
1PPS pulses (real, or generated in holdover) since the dsp domain left reset,
and a pair is one dsp_clk cycle (1/102.4 MHz).

Decoded message (kind 1)
~~~~~~~~~~~~~~~~~~~~~~~~

One decoded frame per packet, good or failed.

.. list-table::
   :header-rows: 1

   * - Byte
     - Size
     - Field
   * - 16
     - 1
     - status: bit 0 FCS good, bit 1 holdover, bit 2 antenna A used, bit 3
       antenna B used, bits 5:4 path (0 both antennas, 1 A alone, 2 B
       alone)
   * - 17
     - 1
     - channel map entry, 0 to 15
   * - 18
     - 2
     - bin, 0 to 511
   * - 20
     - 4
     - arrival: pulse count
   * - 24
     - 4
     - arrival: pairs since that pulse's marker
   * - 28
     - 1
     - arrival: fraction of a pair, in 1/256
   * - 29
     - 1
     - reserved
   * - 30
     - 2
     - bit count ``n``, data and FCS after removal of stuffed bits
   * - 32
     - 2
     - received level, reserved (0) in version 1
   * - 34
     - 2
     - carrier offset, reserved (0) in version 1
   * - 36
     - ``4*ceil(n/32)``
     - the ``n`` bits in order of reception, the first in bit 7 of byte 36,
       padded with zero bits

The arrival is the pin time of the first bit of the start flag. A message
of the longest AIS length (5 slots, 1,280 bits) gives a 196-byte payload.

IQ export (kind 2)
~~~~~~~~~~~~~~~~~~

An IQ burst of one bin is sent as a run of packets. For a VDE group, every bin
of the group has its own run with the same burst number and start.

.. list-table::
   :header-rows: 1

   * - Byte
     - Size
     - Field
   * - 16
     - 1
     - flags: bit 0 first packet of the burst, bit 1 last packet, bit 2
       holdover, bit 3 antenna A up, bit 4 antenna B up, bit 5 cut by a map
       write
   * - 17
     - 1
     - channel map entry
   * - 18
     - 2
     - bin
   * - 20
     - 2
     - burst number, counting IQ jobs, wrapping
   * - 22
     - 2
     - packet index within the burst, from 0
   * - 24
     - 4
     - first sample of this packet: pulse count
   * - 28
     - 4
     - first sample of this packet: pairs since that pulse's marker
   * - 32
     - 1
     - exponent A (``ea``)
   * - 33
     - 1
     - exponent B (``eb``)
   * - 34
     - 2
     - sample count ``m``, 1 to 232
   * - 36
     - ``6*m``, padded to 4
     - per sample, in time order: antenna A then B, each 12-bit I and 12-bit
       Q in three bytes (``I[11:4]``, ``{I[3:0], Q[11:8]}``, ``Q[7:0]``)

A sample of antenna A in channelizer units (22-bit ``i``, ``q``) is
``I << ea`` and ``Q << ea``, likewise for B. Successive samples are one
frame (2,048 pairs) apart.

Statistics (kind 3)
~~~~~~~~~~~~~~~~~~~

Each slot's statistics export record ("Unit interfaces and arithmetic",
section Statistics export) is sent as four packets, parts 0 to 3, each of
1,056 payload bytes.

.. list-table::
   :header-rows: 1

   * - Byte
     - Size
     - Field
   * - 16
     - 16
     - record words 0 to 3 (slot, flags and frames; epoch; first frame; pairs
       between markers)
   * - 32
     - 1,024
     - record words ``4 + 256*part`` to ``259 + 256*part``, that is
       ``{f16(slot_sum), f16(nf)}`` of streams ``256*part`` to
       ``256*part + 255``

The four parts of one record have consecutive sequence numbers and equal
bytes 8 to 31.

Status (kind 4)
~~~~~~~~~~~~~~~

A status packet is sent at every change of the pulse count, and whenever an
event bit that is set in ``EVENT_MASK`` goes from 0 to 1. At most one status
packet waits in the device, so events that set while one waits are carried
by it.

.. list-table::
   :header-rows: 1

   * - Byte
     - Size
     - Field
   * - 16
     - 4
     - ``STATUS`` when the packet was formed
   * - 20
     - 4
     - ``EVENTS`` when the packet was formed
   * - 24
     - 4
     - cause: the masked event bits that set since the last status packet,
       0 for a pulse-count packet
   * - 28
     - 4
     - ``COMMANDS``
   * - 32
     - 4
     - ``RX_ERRORS``
   * - 36
     - 4
     - span: pairs from the oldest to the newest of the last markers of the
       reference antenna, over the periods in byte 40
   * - 40
     - 4
     - span periods: bit 16 the antenna whose markers the span counts (0 A,
       1 B), 4:0 the number of 1PPS periods in the span, 1 to 16, or 0
       before the first

The device keeps the pair counts of the last 17 markers of each antenna
that were taken as pulses, so the span covers up to 16 periods, and the
host scales the second of pulse ``P`` by span divided by periods from the
status packet of pulse ``P + 1`` (*Specification*, Time of arrival). An
antenna that goes down starts its own history again, and a virtual pulse
starts both. Until two markers have arrived since then, the fields keep that
antenna's own last span, so an antenna that returns shows the span it had
before it went down. The antenna named is the reference antenna when the
packet was formed, A while it is up.

Register command (kind 6) and reply (kind 5)
--------------------------------------------

A command carries one to eight register operations, executed in order.

.. list-table:: Command payload
   :header-rows: 1

   * - Byte
     - Size
     - Field
   * - 0
     - 1
     - kind, 6
   * - 1
     - 1
     - version, 1
   * - 2
     - 2
     - operation count ``c``, 1 to 8
   * - 4
     - 4
     - session
   * - 8
     - 4
     - sequence
   * - ``12 + 8*k``
     - 4
     - operation ``k``: bit 16 write, bits 15:0 word address
   * - ``16 + 8*k``
     - 4
     - write data (ignored for a read)

The UDP payload must be exactly ``12 + 8*c`` bytes with a valid ``c``, kind and
version. Any other payload sent to the device port, including two commands
packed in one frame, is dropped without a reply and counted in
``RX_ERRORS``.

.. list-table:: Reply body (after the common header)
   :header-rows: 1

   * - Byte
     - Size
     - Field
   * - 16
     - 4
     - session of the command
   * - 20
     - 4
     - sequence of the command
   * - 24
     - 1
     - flags: bit 0 repeat (answered from the stored reply), bit 1 error (some
       operation did not return ok)
   * - 25
     - 1
     - reserved
   * - 26
     - 2
     - operation count ``c``
   * - ``28 + 8*k``
     - 4
     - operation ``k``: bits 31:24 result, bit 16 write, bits 15:0 address
   * - ``32 + 8*k``
     - 4
     - read data; 0 for a write and for a failed operation

The result of an operation is 0 for ok, 1 for an error returned by the bus
and 2 for an operation that was not executed because an earlier one in the
same command failed.

Repeats
~~~~~~~

The control block keeps one stored entry: the session, sequence and reply of
the last executed command. It is invalid after power-on. A command is a repeat
only when the stored entry is valid and matches both its session and its
sequence. The operations are not compared. A repeat is not executed again. It
is answered with the stored reply, with the repeat flag set. Every other
command executes, so a new session always executes, and then replaces the
stored entry, whatever its results.

The host keeps one command outstanding at a time and resends it unchanged when
its reply does not arrive. It accepts a reply only when both session and
sequence match the outstanding command, and drops every other reply, since a
copy of an earlier reply can still arrive. A new host run takes a session
number that no earlier run used (for example 32 random bits, since a number
taken from the time of day repeats within its resolution after a fast
restart), and treats a repeat flag on the first send of a command as an
error. A run that reused the stored session and sequence would be answered from
the stored entry, and its command would not execute.

These rules hold on a path that may lose or duplicate frames but keeps their
order, as one Ethernet segment or a switched network does for frames of one
priority. We rely on that order. A late copy of a command that arrives after a
newer command of its session has executed is executed again, because the
stored entry then holds the newer command, and its write can undo a write
whose reply the host has already accepted. A command that an earlier run left
outstanding can likewise land after the new run's first write. For the same
reason only one session may have commands outstanding at a time. While two
sessions interleave, a resend of one of them after a command of the other
executes again.

Commands are taken in order of arrival. The control block takes no word from
the command queue from the end of a command record until the last word of its
reply is written, and the stored entry is written when the last operation has
ended, before the reply starts. A repeat that arrives while its original is
still executing therefore waits behind it in the command queue and is then
answered from the stored entry, so the host gets two identical replies except
for the repeat flag. An ARP request or a status packet between the two changes
neither the stored entry nor the second reply. A command that arrives while
the command queue is full is dropped and counted, and its resend is treated
like any other command. The queue holds 512 words and takes a frame only when
at least 24 are free, so 22 commands of 8 operations can wait behind the one
that executes.

A command under the stored session and sequence is a repeat whatever its
operation count. It gets the stored reply exactly, with the stored count and
length, so the reply is well formed even when the counts differ.

The bridges into other domains answer within 256 dsp_clk cycles. An operation
that gets no answer on the bus within 512 cycles is ended with an error, which
catches a dsp unit that never answers. The bus carries no tag, so the control
block then issues no bus request until the late answer has arrived, and drops
that answer. A bus operation in the meantime waits for it and is then issued
with 512 cycles of its own, or ends with an error after 512 cycles without
reaching the bus. A dsp reset also ends the wait, because it resets every dsp
unit on the bus, and the det bridge never answers late. Operations on the
control block's own registers, the eth bridge and the ADC SPI port are not
held. A late answer therefore never completes another operation, and a unit
that never answers makes every later bus operation fail until a dsp reset.

An operation that ends by time-out stops the rest of its command, so a command
waits for a late answer at most once. A command of 8 operations is answered
within about 46 us of reaching the control block (nine waits of 512 cycles and
the reply), unless the reply queue is full.

The control block checks the reply queue for room once, before the first word
of a reply, and never while an eth_tx reset is requested (16 cycles from the
write). An eth_tx reset that a command requests thus has 15 cycles to reach the
reply queue through the asynchronous resets, so its own reply waits for the
release and is sent whole. A reset from elsewhere in the middle of a reply
cuts it. The words written after the release carry no start mark and are
dropped by the packet builder, and the host's resend is answered from the
stored entry.

Model check
^^^^^^^^^^^

We checked these rules with two Murphi models (``make model``, Rumur, outside
CI). In each, a message that a state does not expect is an error. The message
model holds the host runs, the link, the command queue, the executor with its
stored entry and the reply path. It checks that no command executes twice for
one session and sequence that the host sent once, that every reply the host
accepts matches its command and the register's value, that a write stays once
its reply is accepted, that the host can always finish its command and that no
state is stuck. The pipeline model runs ``host_control`` cycle by cycle, with
its command and reply buffers, stored entry, bus and reply queue handshakes
and no stall or bypass that the RTL lacks. It compares every reply word and
the repeat decision with the rules above, executed at once on registers of its
own.

.. list-table:: Model sizes (the smallest at which requests collide)
   :header-rows: 1

   * - Model
     - Size
     - States
     - Time, 2 threads
   * - messages
     - one host, one restart (2 sessions), sequences modulo 4, 2 frames in
       flight each way, a command queue of 2 commands, a reply queue of 1,
       one operation a command, register values 0 and 1
     - 1,681,317
     - 34 s
   * - pipeline
     - 2 sessions, sequences modulo 2, a queue of 2 records, at most one ARP
       request queued, commands of 1 or 2 operations from 5 kinds
     - 6,614,232
     - 82 s

The message model lets the link lose and duplicate any frame, and keep or drop
its order by a constant. Its frames must leave the link before their sequence
number comes round again, which an invariant checks. It leaves out multiple
operations, the time-outs, ARP and status packets, and resets other than the
two queue resets. The pipeline model leaves out the eth bridge and ADC SPI
targets, the length of bus waits (an answer or time-out comes in the cycle
after the request, or after the time-out for a late answer), gaps in the command queue
words other than before a record and the counters. Commands reach its queue
only in IDLE or WAIT and ARP requests only in IDLE or COLLECT, and an eth_tx
reset starts only while a reply waits for room or is being written, because
other cycles give the same futures. The pipeline model keeps the stored count of a
repeat's reply, the hold after a bus time-out and the room check's wait during
an eth_tx reset request. Its bus target may answer after the time-out or
never, and its host may reuse the stored pair with another count. While a late
answer is owed it sends no status event, eth_rx reset, new host run or command
without bus operations, and a dsp reset comes only in IDLE. The
``host_repeats`` cases ``count``, ``late_answer``, ``dead`` and
``tx_reset_own`` test the same three rules on the RTL.

Every property was seen to fail on a planted fault, and ``make model`` fails
unless each planted fault gives its counterexample. The counterexamples that a
host or an RTL change could meet are driven into the RTL by the
``host_repeats`` unit test of the host port.

.. list-table:: Planted faults and the tests that came from them
   :header-rows: 1

   * - Fault
     - Counterexample
     - Test case
   * - repeat test removed
     - a resend after a lost reply executes twice
     - ``resend``
   * - link reorders frames
     - a late copy after a newer command executes again, and an earlier
       run's command lands after the new run's write
     - ``late``
   * - two hosts at once
     - a resend after the other session's command executes again
     - ``sessions``
   * - queue taken out of order, store not set at the end
     - a repeat executes before or after its original
     - ``behind``
   * - session not compared, or reused by a new run
     - the new run's command is answered from the stored entry
     - ``reuse``
   * - no room check before a reply
     - a reply starts while its queue is in reset
     - ``tx_reset``
   * - repeat flag, reply read or reply length one word off, an operation
       issued after a failed one
     - a reply word or length differs from the rules
     - ``behind``
   * - no bus time-out
     - a bus target that never answers stops the block
     - ``behind`` (its third operation)
   * - host resend removed
     - a lost command leaves the host waiting
     - ``resend``, ``storm``
   * - bus request kept after its time-out
     - the next request is issued while the old one is pending
     - ``late_answer``, ``dead``

Register map
------------

Addresses are 16-bit word addresses. Access types: RW read and write, RO read
only (writes return an error), W write only (reads return 0), W1C write 1 to
clear. Reads have no side effects. Bits outside a register's listed fields
read 0 and are ignored on write, so a signed field is not sign-extended.

An access returns an error, reads 0 and writes nothing when:

* no register sits at the address;
* the domain that holds it is in reset or declared lost, or its bridge does
  not answer within 256 dsp_clk cycles;
* the register refuses the write (named below).

Control block (dsp, power-on reset only)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Type
     - Reset
     - Fields
   * - 0x0000
     - ``IDENTITY``
     - RO
     - 0x5644_4553
     - the characters "VDES"
   * - 0x0001
     - ``VERSION``
     - RO
     - 0x0001_0001
     - 31:16 design version, 15:0 interface version (1)
   * - 0x0002
     - ``STATUS``
     - RO
     - inputs
     - levels, see below
   * - 0x0003
     - ``EVENTS``
     - W1C
     - 0
     - 15:0, bit ``i`` is set whenever ``STATUS`` bit ``i`` changes
   * - 0x0004
     - ``EVENT_MASK``
     - RW
     - 0x0000_003F
     - 15:0, event bits that send a status packet
   * - 0x0005
     - ``DOMAIN_RESET``
     - RW
     - inputs
     - write 1: bit 0 adc_a, bit 1 adc_b, bit 2 dsp, bit 3 det, bit 4
       eth_rx, bit 5 eth_tx. Read: the domain's in-reset or lost flag, same
       bits
   * - 0x0006
     - ``COMMANDS``
     - RO
     - 0
     - 31:16 repeats answered, 15:0 commands executed, including those that
       a failed operation stopped (a read in a command does not count that
       command)
   * - 0x0007
     - ``RX_ERRORS``
     - RO
     - 0
     - 31:16 frames with a bad FCS, 15:0 commands dropped (malformed or queue
       full)
   * - 0x0008
     - ``SCRATCH``
     - RW
     - 0
     - free for the host

.. list-table:: ``STATUS`` bits
   :header-rows: 1

   * - Bit
     - Meaning when set
   * - 0, 1
     - ADC A, ADC B clock present
   * - 2, 3
     - antenna A, antenna B up in the datapath
   * - 4
     - 1PPS present. Set from the dsp reset until the pulse monitor first
       declares the loss, a period and 1 ms later when no pulse has come
   * - 5
     - time base in holdover. It can be set with bit 4 while both antennas
       are down (*Specification*, Pulses), and is for 17 pairs at a
       returning 1PPS, whose marker takes that much longer through the
       capture, the sample FIFO, trim and the marker window than the edge
       through the monitor's synchronizer. A status packet formed then
       shows both bits
   * - 6, 7
     - dsp PLL locked, eth PLL locked
   * - 8 to 11
     - adc_a, adc_b, dsp, det domain in reset or lost
   * - 12, 13
     - eth_rx, eth_tx domain in reset
   * - 31:14
     - reserved

A write of 1 to a ``DOMAIN_RESET`` bit asserts that domain's reset request
for 16 dsp_clk cycles. A write during a running request restarts the 16
cycles. The reply to a reset of the dsp, det or eth_rx domain is sent
normally, because the control block and the reply path are not reset by
it. An eth_tx reset also resets the reply queue (see Resets). Replies
queued before it are lost, and the reply to the reset command itself waits
until the queue is out of reset. A resend of the reset command, after its
reply was lost on the wire, is answered from the stored entry with the
repeat flag and does not reset again. Commands that were queued behind an
eth_rx reset command are lost with the command queue.

Where the hardware sets an ``EVENTS`` bit in the same cycle as a host write
clears it, the bit stays set.

Time base (dsp)
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Type
     - Reset
     - Fields
   * - 0x0040
     - ``PULSE_COUNT``
     - RO
     - 0
     - pulses since the dsp domain left reset
   * - 0x0041
     - ``PAIRS_A``
     - RO
     - 0
     - pairs between the last two markers of antenna A
   * - 0x0042
     - ``PAIRS_B``
     - RO
     - 0
     - pairs between the last two markers of antenna B
   * - 0x0043
     - ``MARKER_SKEW``
     - RO
     - 0
     - signed pairs, marker B minus marker A, of the last pulse seen on both
   * - 0x0044
     - ``UTC_PULSE``
     - RW
     - 0
     - pulse count named by the next ``UTC_SECONDS`` write
   * - 0x0045
     - ``UTC_SECONDS``
     - RW
     - 0
     - UTC second of pulse ``UTC_PULSE``. Read: the second last accepted
   * - 0x0046
     - ``UTC_BASE``
     - RO
     - 0
     - ``UTC_PULSE`` of the last accepted ``UTC_SECONDS`` write

A ``UTC_SECONDS`` write is refused with an error when ``UTC_PULSE`` is not
greater than ``PULSE_COUNT``, so a late or repeated write can never label a
pulse that has passed. A pulse that arrives in the same cycle as the write is
counted first. An accepted write takes effect at the named pulse, and the
epoch (even second) follows from it.

Capture settings (dsp, A at 0x0100, B at 0x0200)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The capture settings are held in dsp_clk beside the restart sequencer,
which applies them to the DELAYF and IDDRX2F elements at every restart.
Access is refused with an error while the antenna is down or restarting,
as for a domain in reset, and a dsp datapath reset clears them.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Type
     - Reset
     - Fields
   * - 0x00 to 0x06
     - ``DELAY_TAP``
     - RW
     - 0
     - 6:0 input delay taps of data pair 0 to 6
   * - 0x07
     - ``ALIGN``
     - RW
     - 0
     - 6:0 data pairs slipped by one bit pair at every restart

New tap and slip values take effect at the next restart, which a write of 1
to ``RESTART`` starts.

Antenna datapath (dsp, A at 0x0300, B at 0x0400)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Type
     - Reset
     - Fields
   * - 0x00
     - ``TRIM_OFFSET``
     - RW
     - 0
     - 15:0 signed offset
   * - 0x01
     - ``TRIM_GAIN``
     - RW
     - 0x0000_8000
     - 17:0 signed gain, 0x08000 is unity
   * - 0x02
     - ``FIFO_STATUS``
     - RO
     - 0
     - 31:16 slips, 4:0 occupancy
   * - 0x03
     - ``SEQUENCER``
     - RO
     - 0
     - 31:16 restarts, 4 antenna up, 3:0 sequencer state
   * - 0x04
     - ``RESTART``
     - W
     - 
     - write 1 to bit 0: restart the capture of this antenna

Trim values take effect on the next pair, with both samples of a pair using
the same values.

Mixer and noise floors (dsp)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Type
     - Reset
     - Fields
   * - 0x0500
     - ``NCO_FREQ``
     - RW
     - 0xC800_0000
     - frequency word ``fw``, used from the next pair
   * - 0x0501
     - ``CHAIN_STATUS``
     - RO
     - 0
     - bit 0 antenna A chain valid, bit 1 antenna B chain valid
   * - 0x0502
     - ``STATS_DROPS``
     - RO
     - 0
     - statistics records dropped because the host port took none of their
       words before the next slot end, since the dsp datapath left reset
   * - 0x0510
     - ``JOB_FIFO_DROPS``
     - RO
     - 0
     - jobs dropped because the job FIFO was full
   * - ``0x0800 + 2*s``
     - ``NF_LOW``
     - RW
     - 0
     - bits 31:0 of the noise floor of stream ``s``
   * - ``0x0801 + 2*s``
     - ``NF_HIGH``
     - RW
     - 0
     - 11:0 bits 43:32 of the noise floor of stream ``s``

A write to ``NF_LOW`` or ``NF_HIGH`` of stream ``s`` sets that half of its
floor at once ("Unit interfaces and arithmetic", Channel statistics), and the
other half keeps its value. Reads return the floor in use. Where a preload
write meets the slot-end update of the same stream in one cycle, the written
half wins and the other half takes the update.

Detector (det_clk)
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Type
     - Reset
     - Fields
   * - ``0x1000 + e``
     - ``MAP``
     - RW
     - 0
     - entry ``e`` = 0 to 15: 13:12 type (0 off, 1 AIS decode, 2 IQ export),
       11:10 further entries in its group (0 to 3), 8:0 bin
   * - 0x1010
     - ``ENERGY_THRESHOLD``
     - RW
     - 0x0000_2000
     - 15:0 ratio of short power to noise floor, 8 fractional bits; the
       floor is the larger of the least eight-frame powers of two
       interleaved sets of aligned blocks in a slot, and at the reset value
       noise alone opens no job
   * - 0x1011
     - ``DROPPED_JOBS``
     - RO
     - 0
     - jobs dropped because their start was overwritten
   * - 0x1012
     - ``CORRELATION_THRESHOLD``
     - RW
     - 0x0000_0078
     - 7:0 least ``|corr|`` of a training peak, out of 167; at 100 the
       first peak above the threshold was often the training's match one
       period (4 bits) early, which starts the job's window in the ramp
   * - 0x1013
     - ``JOBS``
     - RO
     - 0
     - AIS jobs given a context
   * - 0x1014
     - ``FRAMES_GOOD``
     - RO
     - 0
     - message packets with a good FCS
   * - 0x1015
     - ``FRAMES_FAILED``
     - RO
     - 0
     - message packets with a failed frame
   * - 0x1016
     - ``CUT_JOBS``
     - RO
     - 0
     - AIS and IQ jobs ended by a map mark
   * - 0x1017
     - ``NO_FLAG``
     - RO
     - 0
     - AIS jobs ended with no start flag on any path
   * - 0x1018
     - ``CONTEXTS``
     - RO
     - 0
     - 31:24 most busy contexts of engine 1 since the last read, 23:16 the
       same for engine 0, 12:8 busy contexts of engine 1, 4:0 of engine 0
   * - 0x1019
     - ``IQ_JOBS``
     - RO
     - 0
     - IQ jobs started

Counters wrap at 2^32. The dsp domain keeps a copy of ``MAP``,
``ENERGY_THRESHOLD`` and ``CORRELATION_THRESHOLD`` for burst detection,
which a det reset returns to these reset values.

A map write applies to jobs opened after it. It marks the entry's rings
for one frame, and a job that meets the mark ends as cut: a message is not
reported and an IQ burst ends with a packet that has the cut flag.

Ethernet (eth_tx_clk)
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Type
     - Reset
     - Fields
   * - 0x1100
     - ``MAC_HIGH``
     - RW
     - 0x0000_0200
     - 15:0 device MAC bits 47:32
   * - 0x1101
     - ``MAC_LOW``
     - RW
     - 0x0000_0001
     - device MAC bits 31:0 (default 02:00:00:00:00:01)
   * - 0x1102
     - ``IP``
     - RW
     - 0xC0A8_0A02
     - device IPv4 address (192.168.10.2)
   * - 0x1103
     - ``PORT``
     - RW
     - 0x0000_1388
     - 15:0 device UDP port (5000)
   * - 0x1104
     - ``HOST_MAC_HIGH``
     - RW
     - 0x0000_FFFF
     - 15:0 host MAC bits 47:32
   * - 0x1105
     - ``HOST_MAC_LOW``
     - RW
     - 0xFFFF_FFFF
     - host MAC bits 31:0 (default broadcast)
   * - 0x1106
     - ``HOST_IP``
     - RW
     - 0xC0A8_0A01
     - host IPv4 address (192.168.10.1)
   * - 0x1107
     - ``HOST_PORT``
     - RW
     - 0x0000_1388
     - 15:0 host UDP port (5000)
   * - 0x1108
     - ``EXPORT_ENABLE``
     - RW
     - 0x0000_0008
     - bit 0 messages, bit 1 IQ, bit 2 statistics, bit 3 status
   * - 0x1109
     - ``TX_FRAMES``
     - RO
     - 0
     - frames sent
   * - 0x110A
     - ``TX_DISCARDS``
     - RO
     - 0
     - 31:16 frames ended early with a complemented FCS (queue reset or a
       late export word), 15:0 records discarded because their kind is
       disabled or they are too long (a statistics record counts once, at
       its part 0)
   * - 0x1110
     - ``MDIO_COMMAND``
     - RW
     - 0
     - write starts a Clause 22 access: bit 28 read, 25:21 PHY, 20:16
       register, 15:0 write data. Refused while busy
   * - 0x1111
     - ``MDIO_STATUS``
     - RO
     - 0
     - bit 31 busy, 15:0 data of the last read

The MAC, IP and port settings reach the receive side within 1 us of the
write. A frame that arrives meanwhile is checked against the old or the new
value. A reply is sent from the settings in force when its frame starts, so
the reply to a command that changes the device address comes from the new
address. Records of a disabled kind are read and dropped and do not advance
that kind's sequence. MDC is eth_tx_clk divided by 50 (2.5 MHz).

ADC SPI (dsp, power-on reset only)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Type
     - Reset
     - Fields
   * - 0x1200
     - ``SPI_COMMAND``
     - RW
     - 0
     - write starts a transfer: bit 24 chip select (0 ADC A, 1 ADC B), bit 23
       read, 20:8 ADC register, 7:0 write data. Refused while busy
   * - 0x1201
     - ``SPI_STATUS``
     - RO
     - 0
     - bit 31 busy, 7:0 data of the last read
   * - 0x1202
     - ``SPI_DIVIDER``
     - RW
     - 0x0000_0009
     - 7:0 ``d``, SCLK = dsp_clk / (2 * (``d`` + 1)), at least 3
       (12.8 MHz) by *I/O timing budgets*, ADC SPI, and 5.12 MHz at reset.
       Smaller values are taken without an error

A transfer is 16 instruction bits (read flag, two zero bits, 13 address bits)
and 8 data bits, MSB first, driven on the falling edge of SCLK and sampled
by the ADC on the rising edge. For a read, SDIO turns around after the
instruction and the device samples it on the rising edge.

Export budget
-------------

Message, IQ and statistics frames are held frames, which wait for budget
so that the export stays within the specification's average of 51 Mb/s.
ARP replies, register replies and status packets share one queue that is
never held back, but their bytes count against the same budget. That queue
goes first, in its own order, and messages and IQ then take turns with
statistics.

The budget is a credit in bytes, kept to a thousandth of a byte:

* it fills at 51 Mb/s, 0.051 bytes in every eth_tx_clk cycle, up to a
  ceiling of 4,096 bytes, where it also starts after an eth_tx reset;
* every frame the device sends takes its length (at least 64 bytes, FCS
  included) plus 20 bytes for its preamble and gap, charged byte by byte as
  it goes out. Each of the four parts of a statistics record is a frame of
  its own;
* a held frame starts only once the frame before it has been charged in
  full and the credit is not negative, whatever its own length;
* the credit never falls below -4,096 bytes. An unheld frame that meets
  this floor is still sent, and the debt beyond the floor is not kept.

We set the floor from three figures:

* The longest frame the device sends is 1,518 bytes. Its 1,538 byte times
  cost 1,538 bytes and earn 78, and a held frame starts at zero or above,
  so held frames alone never take the credit below -1,460 bytes. The floor
  is reached only by unheld frames, and every held frame is charged in
  full.
* From the floor the credit is back at zero after 643 us. At the worst IQ
  load of the specification (41.21 Mb/s) the export queue takes at most
  3,310 bytes in that time, well inside its 8,192 bytes.
* Both limits lie inside the 24-bit signed count that holds the credit
  (+/-8,388 bytes), and the count saturates at each of them. A run of
  frames can therefore never wrap a debt into credit.

Resets
------

The control block, the repeat store, the register bus and the ADC SPI master
are cleared only by the power-on reset. A reset of eth_rx or eth_tx also
resets both ends of every queue between that domain and the control block.
Commands in the command queue are lost, and replies, status packets and
statistics parts queued for sending are lost, but the repeat store is kept,
so a resent command is still answered from it. A statistics record that an
eth_tx reset cuts is not sent whole. A frame being sent when eth_tx is reset
stops short and fails its FCS at the host. The Ethernet registers
(``0x1100-0x11FF``) return to their reset values and every kind's sequence
restarts at 0. A frame being received when eth_rx is reset is dropped, and
the first frame after the release is received normally.

A reset of the dsp datapath cuts the statistics record being written. Parts
already complete are sent, and the part being written is never sent. A
queue reset from the dsp end while a frame is being sent finishes that frame
early with a complemented FCS, and the frame is counted in ``TX_DISCARDS``.

Host port ports
---------------

The ``host_port`` module holds everything above except the time base,
capture, datapath and detector registers, which it reaches through its
register bus master port.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Use
   * - ``eth_rxc``, ``eth_rx_ctl``, ``eth_rxd``
     - in
     - 1, 1, 4
     - eth_rxc
     - RGMII receive pins
   * - ``eth_txc``, ``eth_tx_ctl``, ``eth_txd``
     - out
     - 1, 1, 4
     - eth_tx_clk
     - RGMII transmit pins
   * - ``eth_mdc``, ``eth_mdio_o``, ``eth_mdio_oe``, ``eth_mdio_i``
     - out, out, out, in
     - 1
     - eth_tx_clk
     - PHY management, tristate buffer at the top level
   * - ``adc_sclk``, ``adc_cs_n``, ``adc_sdio_o``, ``adc_sdio_oe``,
       ``adc_sdio_i``
     - out, out, out, out, in
     - 1, 2, 1, 1, 1
     - dsp_clk
     - ADC SPI, tristate buffer at the top level
   * - ``eth_rx_clk``
     - out
     - 1
     - 
     - receive clock after its input buffer, for the eth_rx reset bridge
   * - ``eth_tx_clk``
     - in
     - 1
     - 
     - 125 MHz transmit clock from the eth PLL
   * - ``dsp_clk``
     - in
     - 1
     - 
     - 102.4 MHz
   * - ``por_rst``
     - in
     - 1
     - dsp_clk
     - power-on reset of the control block
   * - ``dsp_rst``
     - in
     - 1
     - dsp_clk
     - dsp datapath reset
   * - ``eth_rx_rst``, ``eth_tx_rst``
     - in
     - 1
     - own clock
     - domain resets, asynchronous assertion, synchronous release
   * - ``bus_req``, ``bus_addr``, ``bus_write``, ``bus_wdata``
     - out
     - 1, 16, 1, 32
     - dsp_clk
     - register bus master, for addresses 0x0040 to 0x10FF
   * - ``bus_ack``, ``bus_rdata``, ``bus_err``
     - in
     - 1, 32, 1
     - dsp_clk
     - register bus completion
   * - ``domain_down``
     - in
     - 4
     - dsp_clk
     - adc_a, adc_b, dsp, det in reset or lost
   * - ``domain_reset``
     - out
     - 6
     - dsp_clk
     - host reset requests, ``DOMAIN_RESET`` bit order
   * - ``status_in``
     - in
     - 32
     - dsp_clk
     - ``STATUS`` levels (bits 12 and 13 are set inside)
   * - ``time_pulse``, ``time_pair``
     - in
     - 32, 32
     - dsp_clk
     - pulse count and pairs since its marker, for time stamps
   * - ``time_span``, ``time_span_info``
     - in
     - 32, 32
     - dsp_clk
     - status packet bytes 36 and 40, from the time base
   * - ``stats_valid``, ``stats_ready``, ``stats_data``, ``stats_last``
     - in, out, in, in
     - 1, 1, 32, 1
     - dsp_clk
     - statistics export record
   * - ``export_valid``, ``export_ready``, ``export_data``, ``export_last``
     - in, out, in, in
     - 1, 1, 32, 1
     - eth_tx_clk
     - message and IQ packets

The bus master issues one request at a time and waits for its ``ack``.
Requests to a domain flagged in ``domain_down`` are answered with an error
inside the host port and never reach the bus.

An export packet on ``export_data`` is a descriptor word ``{kind[7:0], 8'h0,
words[15:0]}``, where ``words`` counts the words after the descriptor, then
the pulse count and pair words of the common header, then the body from byte
16 on. The packet must be complete in the producer's queue before its
descriptor is offered, because the frame is sent as it is read. The stream
follows the usual valid and ready rules, and a word is taken in the cycle in
which ``export_ready`` is high. ``export_valid`` must stay high from the
descriptor to the word with ``export_last``. Once the frame has started the
wire takes one word every four eth_tx_clk cycles, and a word that comes later
than the wire needs it cuts the frame. The frame is then finished with a
complemented FCS, and the rest of the packet is read and dropped. A packet
whose descriptor counts more than 366 words would not fit a 1,472-byte
payload, so it is read, dropped and counted in ``TX_DISCARDS``.

Crossings
---------

Every crossing of the host port goes through one of the structures below.
The Gray pointers and toggles are bounded by the shorter of the two clock
periods, and the data held behind a toggle by the toggle's own settle time.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signals
     - Method
   * - eth_rx_clk
     - dsp_clk
     - command records
     - 512 x 33 queue in block RAM, Gray pointers, records published only
       after a good FCS
   * - dsp_clk
     - eth_tx_clk
     - replies and status, statistics
     - two 512 x 33 queues in block RAM, Gray pointers
   * - dsp_clk
     - eth_tx_clk
     - register access to ``0x1100-0x11FF``
     - request and acknowledge toggles, request and answer held while the
       toggle crosses
   * - eth_tx_clk
     - eth_rx_clk
     - device MAC, IP and port
     - repeated snapshot under a request and echo toggle pair
   * - eth_rx_clk
     - dsp_clk
     - bad FCS and dropped command counts
     - toggles through three flops, ignored while and just after eth_rx is
       in reset
   * - eth_rx_clk, eth_tx_clk
     - dsp_clk
     - ``STATUS`` bits 12 and 13
     - two-flop synchronizers
   * - any end
     - both ends
     - queue resets
     - either reset asserts both ends at once, and each end leaves reset on
       its own clock after three cycles
