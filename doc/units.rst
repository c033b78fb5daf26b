Unit interfaces and arithmetic
==============================

This note fixes the streams between units, the arithmetic of every DSP stage
to the bit, the register bus, and the top-level ports. The RTL and the
bit-exact model both implement exactly what is written here, so that the
testbench can compare them sample for sample. The specification
(``specification.rst``) derives the sizes and margins behind these choices.

Conventions
-----------

All samples are two's complement. Two operators are used throughout.

``rnd(x, s)``
   Round half up by ``s`` bits: ``(x + 2**(s-1)) >> s`` with an arithmetic
   shift, for ``s >= 1``. It is exact integer arithmetic at full width.

``satB(x)``
   Clamp ``x`` to ``[-2**(B-1), 2**(B-1) - 1]``.

Products and sums are formed at full precision before ``rnd`` and ``sat``.
``pair`` is one dsp_clk cycle's worth of ADC data (two samples). The dsp
domain keeps a free-running 32-bit ``pair_count`` from its reset; every
antenna's chain is phased from this one counter, so both antennas share
NCO phase, decimation phase and frame boundaries.

Sample streams
--------------

Every stream in the dsp domain runs without back-pressure. A stream is
either one word every cycle or one word on a fixed cadence with a valid
strobe. There are no data-dependent stalls after the sample FIFO.

.. list-table::
   :header-rows: 1

   * - Stream
     - Signals
     - Rate
   * - Capture out (per antenna, dsp_clk)
     - ``s0[13:0]``, ``s1[13:0]`` (``s0`` first in time), ``pps`` (marker
       on the pair in which the 1PPS rising edge was sampled), ``up``
     - every cycle; zeros with ``up = 0`` while the antenna is down
   * - Trim out
     - ``s0[15:0]``, ``s1[15:0]``, ``pps``, ``up``
     - every cycle
   * - Decimator out
     - ``valid``, ``i[17:0]``, ``q[17:0]``, ``index[31:0]`` (output sample
       number ``n``, low 32 bits), ``up``
     - one strobe every 8 cycles, 12.8 Msps
   * - Channelizer out
     - ``valid``, ``bin[8:0]``, ``i[21:0]``, ``q[21:0]``, ``frame[23:0]``,
       ``first`` (first bin of a frame), ``up``
     - one strobe every 4 cycles; 512 bins per 2,048-cycle frame

Antenna B's channelizer output strobes exactly 2 cycles after antenna A's,
so the statistics unit sees one stream sample every 2 cycles. Bins leave
the FFT in bit-reversed order (see below) and carry their bin number.
``bin`` is the FFT index ``b`` in ``0..511``; ``b >= 256`` are the negative
frequencies ``b - 512``.

ADC capture
-----------

Pair ``k`` (``k = 0..6``) carries sample bit ``2k`` on the rising DCO edge
and bit ``2k + 1`` on the falling edge that follows. In IDDRX2F terms
``Q0`` is the earliest bit, so ``s0 = {Q1, Q0}`` and ``s1 = {Q3, Q2}`` per
pair, before the word-alignment check of the capture unit.

Offset and gain trim
--------------------

::

   y = sat16( rnd( (4*x + offset) * gain, 15 ) )

``x`` is the 14-bit sample, ``offset`` a signed 16-bit register, ``gain`` a
signed 18-bit register with ``0x08000`` as unity. With the reset values
(``offset = 0``, ``gain = 0x08000``) ``y = 4*x``.

NCO mixer
---------

The phase of sample ``m = 2*pair_count + j`` (``j`` = 0 for ``s0``, 1 for
``s1``) is ``phase = (m * fw) mod 2**32`` with ``fw`` the 32-bit frequency
word (reset value ``0xC800_0000``, 160.000 MHz). The table index is
``p = phase[31:20]``.

The cosine table is built from a quarter wave so that every symmetry holds
exactly::

   qw[i]      = round(131071 * cos(pi*i/2048)),   i = 0..1024
   cos_tab[p] =  qw[p]          for p in    0..1024
              = -qw[2048 - p]   for p in 1025..2048
              = -qw[p - 2048]   for p in 2049..3072
              =  qw[4096 - p]   for p in 3073..4095
   sin_tab[p] = cos_tab[(p - 1024) mod 4096]

The mixer multiplies by ``exp(-j*phase)``::

   i = sat19( rnd( y * cos_tab[p], 14 ) )
   q = sat19( rnd( y * (-sin_tab[p]), 14 ) )

Decimate by 16
--------------

Four half-band stages, each decimating by 2. Stage ``k`` has integer
coefficients ``h_k[0..N_k-1]`` with ``S_k`` fractional bits, and works on
``i`` and ``q`` alike::

   u1[c] = sat18( rnd( sum_t h1[t] * z[2c + 1 - t],  S1 ) )   c = pair_count
   u2[n] = sat18( rnd( sum_t h2[t] * u1[2n + 1 - t], S2 ) )
   u3[n] = sat18( rnd( sum_t h3[t] * u2[2n + 1 - t], S3 ) )
   u4[n] = sat18( rnd( sum_t h4[t] * u3[2n + 1 - t], S4 ) )

``z`` is the 19-bit mixer output at 204.8 Msps. Output sample ``u4[n]``
depends on input samples up to ``z[16n + 15]``, that is up to pair
``8n + 7``. The coefficients come from ``tools/gen_tables.py`` and live in
``rtl/gen/coeffs_pkg.sv`` and ``model/cpp/gen/tables.h``. Samples before
a chain restart count as zero in both RTL and model.

While ``up`` is 0 the mixer output of that pair is zero and ``pair_count``
still advances, so a gap in the capture stream enters every stage as zero
samples, and only a reset clears the stage history. Because ``u4[n]``
reaches back 265 pairs, a gap of more than 512 pairs leaves the same
history as a restart, which is how the model treats it. The ``up`` of
``u4[n]`` is the ``up`` of pair ``8n + 7``. The low 29 bits of ``index``
are ``pair_count[31:3]`` of that pair, and the top three bits count the
``pair_count`` wraps seen between outputs that are up since the reset. The
trim output follows its input by 3 cycles, and ``ddc`` raises ``valid``
for ``u4[n]`` 49 cycles after the edge that takes pair ``8n + 7``.

Polyphase channelizer
---------------------

Frame ``f`` ends with decimator sample ``n_f = 256 f + 255`` (pair
``2048 f + 2047``). With ``x_f[t] = u4[n_f - 4095 + t]``, ``t = 0..4095``,
and the prototype ``hq[0..4095]`` (signed 18-bit, 16 fractional bits)::

   v[m] = sat22( rnd( sum_{k=0..7} hq[m + 512 k] * x_f[m + 512 k], 14 ) )

for ``m = 0..511``. ``v`` carries two more fractional bits than the
decimator output.

The 512-point transform is a radix-2 decimation-in-frequency pipeline of
nine stages, ``s = 0..8``, with span ``L = 256 >> s``. Its input is
``v[0..511]`` in natural order. Within every group of ``2L`` consecutive
words, word ``t`` (``t < L``) is paired with word ``t + L``::

   A' = sat22( rnd( a + b, 1 ) )
   B' = sat22( rnd( (a - b) * W[t << s], 17 ) )    (complex multiply)

``A'`` takes position ``t`` and ``B'`` position ``t + L``. ``a - b`` is
kept at 23 bits and the complex product is formed exactly before rounding
(real part ``dr*wr - di*wi``, imaginary ``dr*wi + di*wr``). The twiddle
table holds ``W[k] = exp(-j*2*pi*k/512)`` for ``k = 0..255`` with 16
fractional bits, built from a quarter wave like the NCO table so that
``W[0] = 65536`` and ``W[128] = -65536 j`` exactly. Stages whose twiddles
are only 1 and ``-j`` may skip the multiplier, provided the result is the
same as the formula.

After stage 8, output position ``j`` holds bin ``b = bitrev9(j)``. The
channel sample is then corrected for the half-frame hop::

   c_f[b] = X_f[b]                 if b*f is even
          = sat22( -X_f[b] )      if b*f is odd

The total gain is ``1/512`` in the transform and ``4`` from ``v``, so a
tone at a bin centre leaves with four times its decimator amplitude times
the prototype's gain at that frequency.

Butterfly rounding. Both butterfly outputs round half to even rather than
half up: ``A' = sat22( rne(a + b, 1) )`` and ``B' = sat22( rne((a - b) *
W[t << s], 17) )``, where ``rne(x, s)`` equals ``rnd(x, s)`` except that a
value exactly halfway between two results goes to the even one. Round half
up adds a quarter LSB to each part of every one-bit rounding, and the nine
stages stack it into the low bins (2.25 LSB in bin 0). With a full-scale
tone that bias leaves about a fifth of the bins less than 9 dB below the
in-channel ADC noise, and none with half to even (specification, noise
budget).

Channelizer stream. The channelizer takes ``index`` to rise by one on every
strobe, and a decimator restart always comes with a channelizer reset. The
RTL does not fill a gap in ``index`` with zeros as the model does. After a
reset the history counts as zero, and the output starts with the first
frame whose last input ``n_f`` arrives after the reset. ``up`` is set for
frame ``f`` when ``up`` was set on all 4,096 inputs of ``x_f``. Inputs from
before a reset count as down, so ``up`` returns once 4,096 inputs have
arrived since the restart. The word of position ``j = 0`` (with ``first``)
leaves exactly 127 cycles after the strobe of ``n_f``, and positions 1 to
511 follow every 4 cycles.

Channel statistics
------------------

For every stream (antenna ``a``, bin ``b``) and every frame::

   p = i*i + q*q                                   (44-bit unsigned)

Slots are counted in frames (see Time base). Within a slot:

* ``slot_sum`` is the sum of ``p`` over every frame of the slot (56 bits);
* the frames of the slot are grouped into blocks of 64 from the first frame
  of the slot, the block sums are ``blk`` (50 bits), and a partial block at
  the end of the slot is left out of the minimum;
* ``slot_min`` is the minimum over the complete blocks of ``blk >> 6``.

At the end of every slot in which the antenna was up for the whole slot and
at least one block completed, the noise floor ``nf`` (44 bits) moves toward
``slot_min``::

   d  = slot_min - nf
   nf = nf + (d >>> 2)          if d < 0
   nf = nf + ((d + 63) >>> 6)   otherwise

The rising step rounds up, so that a floor below 64 can still rise. A quiet
channel carries a power near 10, and a truncated step would leave a floor
that starts at zero there for ever. Otherwise ``nf`` holds. A host write to the preload register of a stream
sets ``nf`` directly and takes effect from the next slot end's update.

Statistics are exported as 16-bit codes of unsigned values::

   f16(v) = v                                     if v < 1024
          = (e << 10) | ((v >> e) & 1023),  e = msb(v) - 9,  otherwise

so that ``e`` (6 bits) counts the dropped bits and the mantissa keeps the
bits below the leading one. Each stream's word in a statistics packet is
``{f16(slot_sum), f16(nf)}``.

Reading of f16 and nf. Where the sentence above and the formula differ,
the formula holds: with ``e = msb(v) - 9`` the leading one stays in bit 9
of the mantissa, so every code with ``e >= 1`` has a mantissa of at least
512 and keeps nine bits below the leading one. The ``nf`` in a record is
the value after that slot end's update. The RTL and the bit-exact model
both work this way.

Floor tap. Every slot end shows each stream's floor once on a tap in
dsp_clk, for the burst detector. A stream is shown as its close passes the
update, so the 1,024 streams come in the order of the first frame of the
next slot, all within one frame of the slot end (the limit is 4,096
cycles). ``floor_done`` follows the last of them. The first slot end after
a dsp reset closes no slot and shows nothing.

.. list-table:: ``channel_stats`` floor tap (dsp_clk)
   :header-rows: 1

   * - Port
     - Width
     - Meaning
   * - ``floor_valid``
     - 1
     - one-cycle strobe, one stream shown
   * - ``floor_stream``
     - 10
     - ``s = a*512 + b``
   * - ``floor_value``
     - 44
     - ``nf`` after this slot end's update, or the held value when the rule
       did not run
   * - ``floor_moved``
     - 1
     - 1 when the update rule ran for the stream (antenna up for the whole
       slot and at least one complete block)
   * - ``floor_done``
     - 1
     - one-cycle strobe after the last stream of the slot end

The tap shows the result of the update. A preload that meets the same
stream's update in one cycle is stored but not shown until the next slot
end. In the bit-exact model the shown values are ``nf`` and, for
``floor_moved``, the antenna's up flag with a block count above zero, both
in the record that ``close_slot`` returns.

Time base
---------

Frames are numbered by ``f = pair_count >> 11``. The time base keeps the
pair count of the latest 1PPS marker of each antenna and the pair count
between successive markers of the reference antenna. Slot boundaries are
frame numbers. Within a 2-second epoch starting at the frame that contains
an even-numbered pulse's marker, slot ``k`` starts at frame offset
``ceil(k * FRAMES_PER_EPOCH / SLOTS_PER_EPOCH)``. The real values are
100,000 frames and 75 slots, giving slots of 1,334, 1,333 and 1,333 frames.
The simulation-only top-level parameter ``SIM_SHORT`` sets 192 frames and 3
slots per epoch, 64 frames per slot, a 1PPS period of 96 frames
(196,608 pairs), and a capture clock proof of 2,048 dsp_clk cycles (20 us)
instead of 1 ms.

Frame numbers. They come from a 32-bit frame counter that advances whenever
``pair_count[10:0]`` wraps, so ``f = pair_count >> 11`` holds modulo 2**21
only. Tags carry the low bits of the frame number, and every comparison of
frame or pair numbers is made modulo the width of the field compared.

The time base drives ``slot_start`` with the frame number at which the
next slot starts. The statistics unit compares it with the channelizer's
``frame`` tag, which is why the tag travels with the samples.

Slot start as shown. The streams reach the statistics unit a little after
their frame has ended on the counter, so ``slot_start`` keeps a slot's first
frame for 8 frames after that frame begins and only then moves to the
following slot's. ``slot_number`` and ``epoch_number`` belong to the slot
whose start is shown. The statistics unit ends a slot at the first bin of
each antenna whose ``frame`` tag equals ``slot_start[23:0]``. This holds
while the streams lag the counter by less than 8 frames and by more than the
marker decision, which takes the trim latency, the 16-pair marker window and
5 cycles. An even pulse's marker that falls in slot 0 of the predicted
epoch, at most 64 frames after the slot's start, moves only the following
slots. One that falls later in slot 0, or anywhere else, starts slot 0 at
its own frame and ends the running slot there. The 64 frames cover the 1 ms
late window (50 frames) and the drift of a pulse at 100 ppm (10 frames), so
a late pulse of a running epoch never restarts its slot 0.

First epoch after a reset. Until the first even pulse's marker after a dsp
datapath reset, the predicted epoch is epoch 0, starting at frame 0, and its
slots are numbered and exported like any other. The rule above then places
the first real epoch against it. A marker in frames 0 to 64 leaves slot 0
of epoch 0 running to the marker's frame plus the length of slot 0 (64
frames under ``SIM_SHORT``, 1,334 at full length), and a later one, such as
a marker at frame 1,000, ends slot 0 of epoch 0 there and starts slot 0 of
the new epoch.

Marker spans. Each antenna keeps the pair counts of its last 17 markers
that were taken as pulses, and at each new one forms the span from the
oldest kept to the newest and the number of periods in it, up to 16. An
antenna that goes down, or a virtual pulse, empties that antenna's history,
and the last span formed stays shown until the history holds two markers
again. The time base shows the span of the reference antenna, which the
status packet carries (*Host interface*, Status).

Loss and holdover. The pulse monitor times the 1PPS from its last counted
edge, and the time base times its pulses from the last pulse's marker pair,
which the capture path puts some pairs later. Both use the same limit, the
period in use plus 1 ms, so the monitor declares a loss first, and the time
base takes its first virtual pulse in the next cycle when the last pulse is
at least a period old. The time base's own timer starts holdover only when
the monitor has counted an edge that no pulse has followed.

Test start frame. The time base parameter ``START_FRAME`` (0 in the image)
sets the frame number at reset, and ``pair_count`` starts at
``START_FRAME << 11`` modulo 2**32, so a unit test can start just below the
wrap of the 24-bit frame tag.

Statistics export
-----------------

The statistics unit hands each slot's results to the host port as a record
on a dsp_clk stream with back-pressure (``valid``, ``ready``, ``data[31:0]``,
``last``). The record starts with a header of four words and continues with
1,024 words, one per stream in the order ``s = a*512 + b``:

.. list-table::
   :header-rows: 1

   * - Word
     - Contents
   * - 0
     - ``{8'hA5, slot[7:0], up_b, up_a, 3'b0, frames[10:0]}``: slot number
       within the epoch, antenna-up flags for the whole slot, frames in the slot
   * - 1
     - epoch number (pulse count of the epoch's even pulse, 32 bits)
   * - 2
     - first frame number of the slot (32 bits)
   * - 3
     - pairs between the last two markers of the reference antenna
   * - 4..1027
     - ``{f16(slot_sum), f16(nf)}`` for stream ``s = word - 4``

A record is written whole or not at all. When the host port cannot take a
record before the next slot ends, that record is dropped and counted.

Taking and dropping records. A record counts as taken when its first word
is accepted, and a taken record is sent whole unless a dsp datapath or eth_tx
reset cuts it (*Host interface*, Resets). The host port accepts no word
while its statistics queue shows full, as the queue does from an eth_tx
reset until the release has crossed to dsp_clk. A record still offered but
not taken when the next slot ends is withdrawn, so ``valid`` can fall
without a transfer, and it is counted as dropped. The ``frames`` field
saturates at 2,047. The noise floors are cleared to zero in the 1,024 cycles
after a dsp reset, and a preload access in that time is answered with
``err``. A preload write that meets the same stream's slot-end update takes
effect after it.

Receive side
------------

The receive side starts at the two channelizer streams and ends at the
export stream of the host port. Ring writer, burst detector and job FIFO
write side run on dsp_clk, everything after the job FIFO and the ring read
ports on det_clk. All frame numbers on this side are 24-bit frame tags and
are compared modulo ``2**24`` (or ``2**16`` where a field has 16 bits).
Three constants of the engine are set from the floating-point model
(``C_T``, ``C_A``, ``R_HI`` and ``R_LO`` below) and written here once.

Map copy
~~~~~~~~

A map entry is the 14-bit register value ``{type[1:0], group[1:0], 1'b0,
bin[8:0]}`` (*Host interface*, detector). Type 0 is off, 1 AIS decode, 2 IQ
export. Entry ``e`` heads a group when its type is not 0 and it lies in no
earlier head's group. A head of type 2 with group field ``g`` covers entries
``e`` to ``min(e + g, 15)``, whose own type and group fields are then
ignored. A head of type 1 always covers its own entry only.

The dsp domain keeps a copy of the map, ``ENERGY_THRESHOLD`` and
``CORRELATION_THRESHOLD``. It loads a copy when the register bus completes
a write to that register without ``err``, and loads the registers' reset
values while the det domain is in reset.

Ring writer
~~~~~~~~~~~

For every frame ``f``, the writer captures the channel sample of each
entry's bin from both channelizer streams. Several entries may name the
same bin, and each of them is written. After the last bin of frame ``f`` of
antenna B it writes the 32 ring words of frame ``f`` and presents each on
its output stream, in the order entry 0 A, entry 0 B, entry 1 A, and so on.
A ring word is ``{s[3:0], I[15:0], Q[15:0]}``:

* ``s = 15``, ``I = Q = 0`` when the stream's ``up`` is 0;
* ``s = 14``, ``I = Q = 0`` for both antennas of entry ``e`` in the first
  frame written after the dsp copy of entry ``e`` changed (map mark);
* otherwise ``s`` is the least value in ``0..6`` for which ``rnd(i, s)``
  and ``rnd(q, s)`` both lie in ``[-32768, 32767]`` (``i`` and ``q`` for
  ``s = 0``), or 6 when none does, and ``I = sat16(rnd(i, s))``,
  ``Q = sat16(rnd(q, s))``.

Word ``(e, f)`` of antenna ``a`` is stored at address ``{e[3:0], f[9:0]}``
of that antenna's ring. Once all 32 words of frame ``f`` are stored, the
writer sets ``ring_frame = f + 1``, which crosses to det_clk as a 24-bit
Gray count. In det_clk, frame ``g`` is readable while
``(ring_frame - 1 - g) mod 2**24 < 1008``. A dsp datapath reset clears
``ring_frame`` to 0, and the det side treats every frame as unreadable
until the job FIFO's crossing reset has completed and ``ring_frame`` has
reached 1,008 since the reset (``ring_ok``), because until then the rule
above would take frames written before the reset for new ones.

.. list-table:: ``rings`` ports
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Use
   * - ``a_valid``, ``a_bin``, ``a_i``, ``a_q``, ``a_frame``, ``a_first``, ``a_up``
     - in
     - 1, 9, 22, 22, 24, 1, 1
     - dsp
     - channelizer stream of antenna A; ``b_*`` likewise for B
   * - ``map``
     - in
     - 16 x 14
     - dsp
     - dsp copy of the map
   * - ``word_valid``, ``word_entry``, ``word_antenna``, ``word_frame``, ``word_data``, ``word_i``, ``word_q``
     - out
     - 1, 4, 1, 24, 36, 22, 22
     - dsp
     - every ring word as it is stored, with the channel sample it came from
   * - ``rd_addr_a``, ``rd_addr_b``
     - in
     - 14
     - det
     - read address ``{entry, frame[9:0]}``
   * - ``rd_data_a``, ``rd_data_b``
     - out
     - 36
     - det
     - ring word, two det_clk cycles after its address
   * - ``ring_frame``
     - out
     - 24
     - det
     - ``ring_frame`` after the crossing

Readings of the ring writer. The bit-exact model and the RTL take these:

* A down antenna's word has ``s = 15`` even in the frame of a map mark.
* A mark follows a change of the dsp copy's value. A write of the same
  value leaves no mark.

Burst detector
~~~~~~~~~~~~~~

The detector works on the ring writer's output stream, once per frame for
each of the 32 mapped streams, and keeps its own floor ``H`` for each of
them.

Power and floor. The power of a stream in frame ``f`` is ``p = i*i + q*q``
of the channel sample (44 bits), and 0 for a word with ``s >= 14``, because
in the frame of a map mark the sample may come from either bin. ``E[f]`` is the sum of ``p`` over frames
``f - 7`` to ``f`` (47 bits). Over each floor period the detector keeps two
leasts of the stream, ``L0``, the least ``E`` of the frames with
``f mod 16 = 7``, and ``L1``, that of the frames with ``f mod 16 = 15``,
where ``f`` is the frame number whose low 16 bits are a job's start. These
are the sums of disjoint, aligned eight-frame blocks. Only an ``E`` whose
eight words all have ``s < 14`` is taken, because a sum that reaches into
the down frames of the chain's start or into a map mark holds zeros and
would set a floor far below the noise. At the end of the period, when the
antenna was up for the whole period and both leasts are set,
``m = max(L0, L1)`` and::

   d = m - H
   H = m                       if H has not been set since the dsp reset
   H = H + (d >>> 2)           if d < 0
   H = H + ((d + 63) >>> 6)    otherwise

``H`` is kept as an eight-frame sum (47 bits) rather than a power per
frame, because a quiet channel's least sum of about 20 would round to a
floor of 2 or 0 per frame and hold its groups high.

The larger of two leasts is taken because one low window must not set a
floor. At 2 LSB rms of noise the channel samples are small integers and the
eight-frame sum has a long lower tail. The noise check of the receive
self-test (``rx_model``) runs the bit-exact model on that noise for 40,000
frames on eight AIS entries and fails when a job opens. Its figures are in
the run record *Noise floors of the detector*.

Floor periods are 1,333 frames long, counted from the first frame after the
dsp reset in which either antenna's words are up, under real and
``SIM_SHORT`` slots alike, so that the down frames of the chain's start do
not cost the first period. Every period holds the gap
between two slot-synchronous bursts, and the least eight-frame power finds
it, so ``H`` does not climb under full AIS load, where the statistics
unit's block minimum does (RX-1). The gap keeps at least 43 quiet frames
after the tail of the eight-frame sum, which hold two aligned blocks of
each kind. A period tied to the 64-frame slots of
``SIM_SHORT`` would let a burst lift ``H`` within its own length (RX-11).
A group is never high on an antenna while one of its streams there has no
``H`` set. A map change of entry ``e``, in the frame of its mark, returns both
of its ``H`` to not set and clears its group's high, hold-off and job state
(RX-17).

Antenna enable. An antenna opens no job while it is down, and again from
the slot in which it comes back until the end of the first whole slot in
which it is up. Its ``H`` is frozen while it is down. A group is never
high on an antenna that is not enabled, so that one held down since the
reset, whose power and floor are both 0, does not keep its groups high.

Energy. For a group with entries ``G`` and antenna ``a``, ``P_a[f]`` is the
sum of ``E[f]`` over the group's streams of antenna ``a`` and ``F_a`` the
sum of their ``H``. The group becomes high on antenna ``a`` in a frame in
which::

   P_a[f] * 256 >= F_a * ENERGY_THRESHOLD   and   P_a[f] > 0

and stays high until a frame in which ``P_a[f] * 512 < F_a *
ENERGY_THRESHOLD``. A rise is a frame in which an enabled antenna becomes
high, a fall one in which the group stops being high on every antenna. The
fall sits 3 dB below the rise because the tail of a burst crosses a single
threshold several times with the noise on it, and each second rise would
open a job just ahead of the next slot's burst.

Correlation. On type 1 entries, for each antenna,
``c[f] = +1`` when ``Q_f * I_(f-5) - I_f * Q_(f-5) >= 0`` and ``-1``
otherwise, from the 16-bit ring mantissas (a word with ``s >= 14`` counts
as zero). Then::

   corr[f] = sum_(k=0..166) t[k] * c[f - 166 + k]

with the template ``t[k]`` of ``rtl/gen/ais_template.hex``, generated by
``tools/gen_tables.py``: the sign of ``Im(y[k] * conj(y[k - 5]))`` for the
noise-free GMSK envelope ``y`` of four training bits, the 24-bit training
sequence and the start flag, NRZI from level 1, with sample 0 at the start
of the first training bit and four training bits before it. A peak is a
frame ``f`` with ``|corr[f]| >= CORRELATION_THRESHOLD``,
``|corr[f]| >= |corr[f - 1]|`` and ``|corr[f]| > |corr[f + 1]|``, decided
in frame ``f + 1``. After a peak the same stream reports no peak for 32
frames.

Jobs. An event is a rise (any group) or a peak (type 1) on an enabled
antenna, with start frame ``f - 8`` for a rise in frame ``f`` and ``f - 209``
for a peak at frame ``f``. An event that finds no job of its group opened in
the last 6 frames opens one and sets its antenna bit, and an event within
those 6 frames only sets its antenna bit. The job is written to the job
FIFO 6 frames after it opened. On a type 1 group, an event in the 1,200
frames after a job opened opens no new job, because it belongs to that
burst. There are three exceptions, each of them a new burst:

* a peak whose start frame lies more than 64 frames after that job's start,
  when for every antenna enabled in the event's frame the group has been
  low on that antenna in some frame since the job opened, is a burst that
  the energy detector missed;
* a rise on an antenna, when in the frames from the opening to the frame
  before the rise the group was high on neither antenna and that antenna
  has been quiet, is a burst after a job whose own burst never lifted the
  group;
* a peak whose start frame lies after the end frame ``X`` that the
  detector holds for that job (end notices, below) starts after the end of
  that job's message.

The group is below the threshold on an antenna in a frame when the
antenna is enabled, every stream of the group on it has its ``H`` set and
the group is not high on it. It has been low on that antenna since the job
opened once it has been below there in 32 frames in a row, each of them
after a frame since the opening, the frame of the opening included, in
which the group was high on either antenna. While the group has not been
high since the opening, the same count runs instead on the frames after
the opening in which the antenna is enabled, every stream of the group on
it has its ``H`` set and ``P_a[f] * 512 < F_a * ENERGY_THRESHOLD``, and the
antenna has been quiet once the count reaches 32. A group without floors
is therefore never low or quiet, and before the first floors or after a
map change the later peaks of a burst open no second job. Nor does its
rise when the first floors are set in mid-burst, or on an antenna that is
enabled again in mid-burst, because that antenna was never quiet before it
turned high.

End notices. The detector engines return one end notice for each AIS job
taken from the job FIFO, with the job's head entry, its start frame and an
end frame ``X``, each of them the low 16 bits:

* a context that reports a good frame gives as ``X`` the frame ``n`` of
  ``t_(0,k-14)``, with ``k`` the step in which it reports the first of
  them;
* a context released without a good frame, cut or expired ones included,
  gives the same of its last step ``k``, or its start frame when it made no
  step with ``k >= 14``;
* a job that the scheduler drops gives its start frame.

Step ``k`` decides the bit numbered ``k - 14``, so ``X`` is the frame of the
bit that ended the frame on path 0's grid rather than the newest frame
read, which lies some 73 frames later. A second burst in the same slot,
or the next slot's burst after a job that opened late or found no frame,
can start within those 73 frames of the end.

The notices cross into dsp_clk through a queue of 32 beside the job FIFO.
det_clk writes at most one notice a cycle and dsp_clk takes one a cycle,
so the queue does not fill. The detector keeps the latest notice of each
head entry, and a notice replaces the one kept for its head unless the kept
one's start frame is later (a 16-bit difference above 0). In the group's
step of a frame the detector takes the kept notice when the group is type
1, its head is the notice's, and its latest job has been written with the
notice's start frame. It then holds ``X`` until the group's next job opens.
A kept notice of any other job is discarded in that step. A peak with start
frame ``s`` lies after ``X`` when ``s - X``, as a 16-bit two's complement
difference, is above 0.

The detector also keeps, for each type 1 group, the latest peak that the
hold-off kept from opening a job, with its start frame and antenna bits,
until the group's next job opens. When the detector takes a notice and the
kept peak lies after its ``X``, the kept peak opens its job in that step,
with its own start frame and antennas, as a peak-opened job. A notice comes
within a few frames of the end flag while the context runs in real time,
but under full load a job may start 850 frames behind, and the next burst's
training peak can then come before the notice. A map change clears the
held ``X`` and the kept peak with the rest of the group's state (RX-17).

A burst that never lifts the group leaves it below the threshold in every
frame of its data, and only the end notice tells its end. Its data peaks
come before its end flag, so they open no job, while the training peak of
the next burst starts after it. A job that a data peak or a noise peak
opened usually finds no start flag and is released some 47 bits after its
start, so a later data peak of the same burst can open a job of its own,
which ends the same way and counts in ``NO_FLAG``. A later burst that lifts
the group opens its own job at its rise. The quiet count uses the fall
threshold, 3 dB below the rise, because a burst whose training peak opened
its job and whose sum lies just under the rise threshold can cross it later
in the burst. Such a burst stays above the fall threshold, so its late rise
opens no second job.

The 32 frames, four times the eight-frame sum, keep a burst whose sum dips
below the fall threshold for a few frames in mid-burst from being taken for
ended. They fit the gap of 50 to 71 frames between a one-slot burst and the
next one 1,321 frames after its start, of which the eight-frame sum of a
strong burst still holds up to seven. A burst within about 3 dB above the
threshold can stay below it for far longer, and its data peaks can then
open a second job. An antenna that is not enabled tells nothing about the
burst and need not have been low. One that is enabled again within the
1,200 frames must itself have been low, because the burst may still be on
there. The 1,200 frames stay below the 1,321 frames between two
slot-synchronous bursts 40 nautical miles apart. A one-slot burst with its
ramps and the slot's four stuffing bits is 1,250 to 1,271 frames long, so
the hold-off covers it when a peak opened the job, but that of a job opened
by a rise in the ramp-up ends 40 to 70 frames before the burst does.
Training peaks one training period early and alternating data inside the
message then open no second job.

On a type 2 group a rise opens a job only when the group was not high on either
antenna in the frame before, and the fall that follows writes an end record
with the frame of the fall. A job written when the FIFO is full is dropped
and counted in ``JOB_FIFO_DROPS``.

Job record. One 64-bit word, with these fields:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63
     - record start mark, 1
   * - 62:60
     - 0
   * - 59:56
     - map entry of the group head
   * - 55:54
     - kind: 1 AIS decode, 2 IQ export, 3 IQ end
   * - 53:52
     - antennas with an event, bit 0 A, bit 1 B (0 for an end record)
   * - 51:36
     - start frame, or the frame of the fall for an end record, low 16 bits
   * - 35:34
     - group size less one
   * - 33
     - 1 when a peak opened the job
   * - 32
     - 0
   * - 31:16
     - ``f16(H >> 3)`` of antenna B's stream of the head entry
   * - 15:0
     - ``f16(H >> 3)`` of antenna A's stream of the head entry

.. list-table:: ``burst_detect`` ports (dsp_clk)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Use
   * - ``word_*``
     - in
     -
     - ring writer output stream
   * - ``map``, ``energy_threshold``, ``correlation_threshold``
     - in
     - 16 x 14, 16, 16
     - dsp copies
   * - ``slot_start``
     - in
     - 32
     - from the time base, as for the statistics unit
   * - ``job_valid``, ``job_data``, ``job_full``
     - out, out, in
     - 1, 64, 1
     - job FIFO write side; a job offered while ``job_full`` is dropped
   * - ``fifo_drops``
     - out
     - 32
     - ``JOB_FIFO_DROPS``
   * - ``notice_valid``, ``notice_data``
     - in
     - 1, 36
     - end notice from the notice queue, ``{head[3:0], start[15:0], X[15:0]}``

Readings of the burst detector. The bit-exact model and the RTL take these:

* Frames before a dsp reset count as zero power and as zero ring words, so
  their ``c`` is +1.
* A floor period's update takes effect at frames ``u + 1,333``, ``u +
  2,666`` and so on, with ``u`` the first frame after the dsp reset in which
  either antenna is up, and a slot's enable of a returning antenna at the
  first frame of the next slot, both before that frame's words. The
  channelizer's words are first up at frame 15 after a dsp reset, so the
  first floors are set at frame 1,348.
* Words from before a dsp reset are not among the eight words with ``s <
  14``, so the first ``E`` that enters the least ends seven frames after
  the first up frame. A sum may reach back into the previous floor period.
  A period in which no ``E`` qualifies leaves ``H`` as it was.
* A frame with ``P_a[f] = 0`` ends a high as well as allowing none to
  start. This only matters when ``F_a`` is 0, where the falling rule alone
  would keep the group high.
* A map change is seen in the frame of its mark, from the dsp copy's change.
  It clears the group state kept under the entry itself and under the head
  of its group in the new map.
* Peaks are found on every stream whatever its type or enable. Only a type
  1 entry on an enabled antenna turns a peak at ``f`` into an event, and
  the event belongs to frame ``f + 1``, where the peak is decided. After a
  peak at ``f``, frames ``f + 1`` to ``f + 32`` give none.
* Within a frame the groups are taken in head order. For each group the job
  opened 6 frames earlier is written first, then the events follow in the
  order rise A, rise B, peak A, peak B. An event joins a job opened 0 to 5
  frames before it, and on a type 1 group an event up to 1,200 frames after
  the opening is otherwise ignored, except the peak and the rise described
  above. For the peak an antenna has been low since the opening when 32
  frames in a row after the opening frame, the event's own frame included,
  were below on it, and the group was high on either antenna in some frame
  from the opening frame to the one before the first of them. The antennas
  that must have been low are those enabled in the event's frame. For the
  rise the antenna has been quiet when 32 frames in a row after the opening
  frame, before the rise's own frame, were below the fall threshold on it,
  and the group was high on neither antenna from the opening frame to the
  frame before the rise. A rise of A that this rule ignores does not join
  a job that a rise of B opens in the same frame.
* Over a floor period each stream keeps the least ``E`` of the frames with
  ``f mod 16 = 7`` and that of the frames with ``f mod 16 = 15``. A period
  in which either of them was not taken leaves ``H`` as it was.
* A notice taken in a group's step of frame ``f`` acts in that step, after
  the job opened 6 frames earlier is written and before its events, so a
  notice can be taken in the step that writes its job. The peak that the
  notice's kept peak opens is written 6 frames later like any other job,
  and a peak of the same step joins it. The bit-exact model takes each
  notice in the frame after the one in which its context reported or was
  released, and the RTL some frames later. The two open the same jobs when
  no peak of the group falls between them.
* A peak that the hold-off keeps from opening a job joins the kept peak,
  adding its antenna bit, when its start frame lies 0 to 5 frames after
  the kept one's (a 16-bit difference), as it would join a job that the
  kept peak had opened. Any other such peak replaces the kept peak.
* A notice stays under its head entry until the step of a group with that
  head. An entry that is off or inside a larger group keeps its notice
  until it heads a group again, where the notice is taken or discarded
  like any other.
* An end record carries the head, kind 3, the frame of the fall and the
  group size, and zeros elsewhere. A fall that comes before its job has
  been written is written right after the job, in the same frame.

Pulse records
~~~~~~~~~~~~~

Whenever the pulse count, its marker or the holdover flag changes, the dsp
domain sends to det_clk the record ``{P[31:0], m_P[31:0], hold}``: the pulse
count, the pair count of its marker on the reference time line
(``pair_count - time_pair`` in the cycle of the change) and 1 for a virtual
pulse. A real pulse that takes a virtual one's place therefore sends a
record with the same ``P`` (RX-16). det_clk keeps the newest 16 records, and
a record with the ``P`` of the newest replaces it. After a dsp reset it holds
``{0, 0, 1}`` alone, and after a det reset alone the dsp domain sends its
two newest records again. Sixteen records cover the ten or more pulses
that pass under ``SIM_SHORT`` between a message's arrival and its stamp
(RX-13).

Time stamps. A time ``x = 24 F + r`` in 1/24 of a frame, with ``F`` the
frame number modulo ``2**21`` and ``r`` in ``0..23``, is stamped from the
newest record whose ``w = (2048 F - 14465 - m_P) mod 2**32`` is below
``2**31``, or the oldest record kept when none passes::

   v        = 256 * w + floor(65536 * r / 3)     (mod 2**40)
   pulse    = P
   pair     = v >> 8
   fraction = v & 255
   hold     = hold of that record

With a single record (after a dsp reset), that record is used even when
it fails the test.

Pulse records in ``det_stamp``. Each ``det_stamp`` keeps its own list of
the sixteen records, built from the two on its ports. A record whose
``pulse_old`` is the newest kept is shifted in, one with the newest's ``P``
replaces it, and with ``pulse_old_valid`` low ``pulse_new`` is kept alone.
Any other pair starts the list again from the two, which also serves a
testbench that sets both ports at once. The list moves only on every
second det_clk edge, counted from configuration. It samples the ports on
those edges and moves on the next one from that sample and from compares
registered in the cycle between, and never in a cycle with ``in_valid``
high, so that it cannot move between the two stages of a stamp. A change
therefore reaches the list two to four cycles after the ports show it, and
a stamp asked for in those cycles uses the list without that record. The
pulse records change once a pulse, so the delay is of no consequence.
This replaces the reading with ``pulse_cross`` below that the RTL keeps
two records.

Scheduler
~~~~~~~~~

AIS jobs take contexts, IQ jobs go to the IQ exporter. The scheduler reads
the job FIFO into a pending list of 32 jobs in arrival order, so that end
records never wait behind a job. The 24-bit start is rebuilt as the frame
at or before ``ring_frame - 1`` whose low 16 bits are the job's. A pending
job whose start is 850 or more frames old, ``(ring_frame - 1 - J) mod
2**24 >= 850``, is dropped and counted in ``DROPPED_JOBS``, because the
acquisition reads frames ``J + 41`` to ``J + 166`` four times and at four
times real time that takes 126 frame periods (RX-10). An AIS job that finds
the pending list full is dropped and counted the same way, and IQ records
always pass. When a context is free, the oldest pending AIS job takes it,
in the engine with fewer busy contexts, engine 0 on a tie.

Readings of the scheduler. Only AIS jobs enter the pending list, and IQ
jobs and end records pass to the IQ exporter in FIFO order. The start is
rebuilt when a job leaves the FIFO. The model checks a job's age when the
job is about to take a context, and a dropped job lets the next oldest try
at once. The RTL drops the oldest job as soon as it is too old, which drops
the same jobs earlier.

Engine
~~~~~~

Each context decodes one AIS job through three paths: the floor-weighted
sum of both antennas (path 0), antenna A alone (path 1) and antenna B alone
(path 2). Frames are read from the rings. A frame ``g`` is ahead while
``(g - ring_frame) mod 2**24 < 2**23``, and a context waits for it. A frame
that is neither ahead nor readable has expired, and a context that needs
one ends at once, reports nothing and counts its job in ``DROPPED_JOBS``.

Sample scaling. For antenna ``a``, ``v`` is the value of the job's
``f16(H >> 3)`` code (the mantissa placed back at its exponent, 1 when it is 0).
With ``L = msb(v)``, ``e = 2 * floor((L - 7) / 2)`` and ``m = v >> e``
(``v << -e`` when ``e < 0``), ``m`` lies in ``128..511`` and
``G = round(2**16 / sqrt(m))`` (``rtl/gen/engine_gain.hex``). A ring word
``{s, I, Q}`` with ``s <= 6`` gives::

   y = sat18( rnd( I * G, 12 + e/2 + K - s ) )      likewise for Q

where ``K`` is the context's extra shift below. A word with ``s = 15``
gives 0 and drops the antenna from path 0 from that symbol on. A word with
``s = 14`` ends the context as cut.

Acquisition. With ``n0 = J + 42`` for the job's start frame ``J``, the
context makes four passes over frames ``n0 - 1`` to ``n0 + 124``:

1. ``M`` is the largest ``|I * G| >> (12 + e/2 - s)`` over both antennas'
   I and Q, and ``K`` the least value ``>= 0`` with ``M >> K < 2**15``.
   ``sd = max(0, 2 * msb(M >> K) - 14)``.
2. For each antenna ``a`` that is up, ``disc_a[n] = yq[n] * yi[n-1] -
   yi[n] * yq[n-1]``, ``dq_a[n] = sat18(rnd(disc_a[n], sd))`` (``disc_a``
   when ``sd = 0``), and::

      S_a = sum_(j=0..124) dq_a[n0 + j] * (TC[j] - i TS[j])

   with ``TC[j] = round(511 h[j] cos(2 pi 6 j / 125))`` and ``TS`` likewise
   with the sine (0 for an antenna that is down), where ``h[j] = sin^2(pi
   x)`` with ``x = 6 (j + 0.5 - 9) / 500`` for ``x`` in ``(0, 1)`` and 0
   elsewhere, a Hann window over four of the six tone periods (points 9 to
   91). Path 0 takes ``S_0 = S_A + S_B``, path 1 ``S_1 = S_A`` and path 2
   ``S_2 = S_B``. Each ``S_p`` is shifted right by ``max(0, msb(max(|Re
   S_p|, |Im S_p|)) - 18)`` and its angle ``A_p`` (16 bits a turn) taken by
   the CORDIC below. Path ``p``'s symbol grid is ``tau_p = (((((65536 - A_p
   + C_F) mod 65536) * 500) >> 16) + C_T) mod 125``, and its symbol ``k``
   lies at ``t_(p,k) = 24 n0 + tau_p + 125 k`` in 1/24 of a frame. A flat
   window over all 125 points took in the ramp before the training and the
   flag after it, so ``tau`` moved by up to 13/24 frame as the job's start
   moved against the burst (*Specification*, Time of arrival). Each path has its own grid because two ships
   that collide from different sectors a symbol apart would otherwise share
   a grid half a symbol off for both (RX-15).
3. Symbol products (below) for ``k = 1..16`` give ``u_p = sum D_p[k]`` for
   each path. ``su_p`` is the least shift with ``max(|Re u_p|, |Im u_p|)
   >> su_p < 512`` and ``w_p = u_p >> su_p`` (both parts).
4. ``z_p[k] = Im(D_p[k]) * Re(w_p) - Re(D_p[k]) * Im(w_p)`` for ``k =
   1..16`` gives ``A_p = sum |z_p[k]|``, ``sz_p = max(0, msb(A_p) - 14)``
   and ``S_p = (A_p >> sz_p) >> 4``.

   Passes 3 and 4 use the first 16 symbols rather than all 24 of the
   training, because an energy job's window can start up to 8 bits late,
   and the start flag's equal levels would then bias ``u_p`` by 26 to 37
   degrees (RX-14).

CORDIC. With ``(X, Y)`` the shifted ``S``: when ``X < 0``, negate both
and start at ``A = 32768``, else at 0. Then for ``i = 0..13``, when
``Y >= 0``: ``X, Y, A = X + (Y >>> i), Y - (X >>> i), A + AT[i]``, else
``X - (Y >>> i), Y + (X >>> i), A - AT[i]``, with ``AT[i] =
round(65536 atan(2**-i) / (2 pi))`` and ``A`` kept modulo 65536.

Symbol products. For ``t = t_(p,k)``, ``n = t div 24`` and ``r = t mod
24``, each antenna's sample at the symbol of path ``p`` is::

   x[k] = sat18( y[n] + rnd( (y[n+1] - y[n]) * F[r], 6 ) ),   F[r] = round(64 r / 24)

and its product ``d[k] = x[k] * conj(x[k-1])`` rounded as
``sat18(rnd(d, sd))`` per part. ``D_0`` is the sum over the antennas not
dropped of their products on path 0's grid, ``D_1`` antenna A's on path 1's
grid and ``D_2`` antenna B's on path 2's grid (19 bits). Each path's soft
value is::

   z_p[k] = sat14( rnd( Im(D_p[k]) Re(w_p) - Re(D_p[k]) Im(w_p), sz_p ) )

Viterbi. Each path runs a four-state trellis from ``k = 1``, with states
``s = 2 b(a_(k-1)) + b(a_k)``, ``b(+1) = 1``, ``b(-1) = 0``, metrics
``M[s]`` of 24 bits starting at 0 and survivors ``V[s]`` of 16 bits starting
at 0. For symbol ``k`` and each new state ``s' = 2 b(a_k) + b(a_(k+1))``, the
two candidates ``s = 2 p + b(a_k)`` score::

   M[s] + sign(a_k) * R(q) * z_p[k] - ((S_p * R(q)**2) >> 5)

where ``q`` counts the neighbours ``a_(k-1)``, ``a_(k+1)`` equal to ``a_k``,
``R(2) = R_HI``, ``R(1) = 16`` and ``R(0) = R_LO``. The larger score wins,
``p = 0`` on a tie, ``M'[s']`` is the score and ``V'[s'] = ((V[s] << 1) |
b(a_(k+1))) mod 2**16``. All four ``M'`` then have ``M'[0]`` subtracted.
The decision on ``a_(k-14)`` is bit 15 of ``V'`` of the state with the
largest ``M'``, the lowest index on a tie, and it is used from ``k = 15`` on.

Deframing. Each path turns its decisions into bits, 1 where a decision
equals the one before and 0 where it differs, numbering each bit by the
symbol of its decision. The start flag is the first ``01111110`` whose
first bit has a number in ``8..40``. With none by bit 47 the path ends
without a frame. After the flag, each bit is handled in turn:

* after five ones, a 0 is a stuffed bit and is removed;
* after five ones, a 1 makes six. A 0 next ends the frame, and the last six
  collected bits belong to the flag, so ``n`` is the count less six. A 1
  next aborts the frame as failed;
* otherwise the bit is collected.

A frame fails when it is aborted, when more than 1,030 bits are collected,
or when 1,280 bits pass after the start flag with no end. An ended frame is
good when ``n >= 16`` and the ISO/IEC 3309 check (register preset to ones)
over its ``n`` bits leaves ``0xF0B8``.

Report. A path that ends with a good frame reports it at once, except one
whose ``n`` and last 16 bits equal those of a frame the context has already
reported. Path 1 ends when antenna A leaves path 0, path 2 when antenna B
does, and path 0 when both have. Once a good frame has been reported, every
path still running ends 64 bits after the end flag of that frame, counted
in symbols. When all three paths have ended without a good frame, the
context reports path 0's failed frame, or else the first of paths 1 and 2
that found a start flag, and with no start flag on any path it reports
nothing and counts ``NO_FLAG``. Reporting at each path's end keeps a good
frame within the 5 ms limit when another path runs on to 1,031 bits, as a
path with a dead antenna does (RX-12). The arrival of a frame is the time stamp of
``t_(k_f) - 125 - C_A``, with ``k_f`` the number of the flag's first bit.
A cut context reports nothing and counts ``CUT_JOBS``.

Readings of the engine. The bit-exact model and the RTL take these:

* Shift codes 7 to 13 never occur and are read as 15.
* Antenna ``a`` leaves path 0 from symbol ``k`` on (from symbol 1 when
  ``k = 0``) when a word behind its ``x[k]`` on path 0's grid, in frame
  ``n`` or ``n + 1`` of ``t_(0,k)``, has ``s = 15``. Frames read only by the
  acquisition drop nothing. A path that ends because its antennas have left
  path 0 ends before its step ``k``.
* Every step reads the frames of all three grids, whichever paths still
  run, so the context reads every frame from ``n0 - 1`` to the last frame
  ``n + 1`` of its last step. A word with ``s = 14`` in any of them cuts
  it, and a frame that has expired ends it, even when some paths have
  already ended. Good frames reported before stand.
* The trellis steps ``k = 1..16`` use the ``D_p[k]`` of pass 3. The model
  keeps ``M'`` modulo ``2**24`` after the subtraction, a bound that the
  metrics do not reach.
* The decision at ``k = 15`` is bit 15 of a survivor that still holds its
  starting zero. It only serves as the reference for bit 2, so the first
  bit is numbered 2.
* A path that has ended stops its trellis, and its per-symbol values are
  undefined from then on.
* A failed frame reports the bits collected when it failed: all of them
  after an abort or 1,280 bits, 1,031 when it grew too long, and the count
  less six when it ended with ``n < 16`` or a bad check, but at least 0 (an
  end flag right after the start flag leaves five collected ones). Since
  stuffing removes at most one bit in six, a frame always grows too long
  before 1,280 bits have passed.
* A path stopped by its antennas or by the 64 bits after a good frame fails
  with the bits collected so far. The 64 bits count from the bit that ended
  the first good frame reported, and the other paths stop after the step
  whose bit number reaches that bit plus 64.
* A message's antenna is used when it has not left path 0 at symbol
  ``k_f``. A good frame is reported, and stamped, in the step where its
  path ends, and a failed frame in the step where the last path ends. The
  bin is the det map's at that time.
* The per-symbol values give ``x[k]`` of both antennas on path 0's grid and
  of antenna A on path 1's grid and B on path 2's, and ``A_p`` and
  ``tau_p`` of every path.

Constants: ``C_T = 115``, ``C_F = 67``, ``C_A = 2``, ``R_HI = 17``,
``R_LO = 12`` (``rtl/gen/rx_pkg.sv`` and ``model/cpp/gen/rx_tables.h`` carry
the same values, both generated by ``tools/gen_tables.py``). They come from
``rx_calibrate`` (``model/cpp``), which runs the engine's steps in double
precision on generator AIS bursts in bin 79, through the bit-exact decimator
and channelizer, at 0 and +/-1 kHz, clean and at 13 dB in-channel SNR, with
the carrier and the training level taken over 16 training symbols:

* ``C_T`` gives the widest least eye (smallest ``a_k z[k]`` over the data of
  the clean bursts, relative to the training level), 0.70 of the training
  level, with the product intervals 2.0/125 symbol from the symbol centres;
* ``C_A`` and ``C_F`` place the cut of ``tau``. The bit-exact engine with
  both at 0 gives, over the clean bursts and nine job starts (``d``, the
  training's first frame less ``n0``, from +9 to -39), a mean offset
  ``beta = 1.99`` of the arrival before the cut against the pin time, in
  1/24 frame. ``C_A = ceil(beta - 1/2)`` and ``C_F = round(65536 (1/2 +
  C_A - beta) / 500)`` then put every clean arrival within half a step of
  its pin time: -0.51 to +0.50 at each job start, means -0.07 to +0.06;
* ``R_HI`` and ``R_LO`` are the mean ``|z|`` of the clean data symbols with
  two and with no equal neighbours, in sixteenths of the training level
  (17.35 and 11.60).

Before the tone window below, the same run gave ``C_T = 120`` and ``C_A =
3``, with ``C_A`` taken at job starts where the flat window's error changes
fastest with ``d``.

Per-symbol values. The bit-exact model gives, for every context and
symbol, ``x[k]`` of each antenna, ``D_p[k]``, ``z_p[k]``, the four ``M'``
and the decision of each path, and for each context ``K``, ``sd``, ``A``,
``tau``, ``w_p``, ``sz_p`` and ``S_p``. The engine testbench compares them
one for one.

Report timing in the RTL. The RTL forms a message packet after the step
in which the context reports it: a good frame after the step in which its
path ends, whatever the other paths still do, and the failed frame of a
context without a good one after its last step. It forms one packet at a
time for each engine, so a message is stamped and takes its bin up to one
round of its engine's slots (384 det_clk cycles) after that step, and later
again while other contexts of the same engine are reporting, which is about
three frames when all sixteen report together. Frames, bits, steps and
counts are those of the model. The stamp and the bin differ from the
model's only when a pulse record or the map changes in that time. The end
notice of a context leaves with its first good frame's packet, or with its
release when it has none.

IQ exporter
~~~~~~~~~~~

The IQ exporter keeps one export state for each map entry and takes IQ jobs
and end records from the scheduler. It copies frames ``J`` to ``E`` of every
entry of the group, with ``E`` the end record's frame or ``J + 6666``,
whichever comes first, and it stops before a frame that carries the map
mark. It reads a frame only once it is 32 frames older than the newest
readable frame, so that the end record has arrived. A second job for a
group waits until the first has ended.

Frames go out in blocks of 232, the last one shorter. For each block and
each entry of the group in order, one packet is written. Per antenna the
exponent ``e`` is the least value for which ``rnd(v, e)`` fits 12 bits for
the I and Q of every sample of that antenna in the packet, with ``v = I <<
s`` (0 for ``s >= 14``), and the sample goes out as ``sat12(rnd(v, e))``
(``v`` when ``e = 0``). Each packet's samples are therefore read twice.

Readings of the IQ exporter. The text above leaves the following open. The
RTL and the bit-exact model read it this way:

* Frame ``E`` itself is copied. An end record belongs to the oldest job of
  its head that has no end yet, and is ignored when there is none.
* Jobs for a head that is busy wait in arrival order. A job whose start is
  not readable when its turn comes is dropped and counted in
  ``DROPPED_JOBS``.
* The burst number is the count of IQ jobs started since the det domain
  left reset and before this one, modulo ``2**16``. The bin in a packet is
  the det map's when the packet is written.
* A map mark on any entry of the group ends the run of every entry before
  the marked frame, so all entries keep one length. The packets of that
  block have the cut and last flags. To see a mark on the first frame of
  the next block, the exporter also checks the frame after every block that
  does not end the run, and a mark on frame ``J`` gives no packet at all.
  Either way the job counts once in ``CUT_JOBS``.
* The holdover flag is the hold bit of the first sample's stamp, and the
  antenna-up flags cover the samples of that packet.

The RTL adds three bounds that the model, which always keeps up, never
meets. At most four jobs wait for one head, and a fifth is dropped and
counted in ``DROPPED_JOBS``. A run whose next block starts on a frame that
is no longer readable, or whose packet is still waiting for the export
queue when that frame stops being readable, ends without a last packet and
is counted the same way. While ``ring_ok`` is 0 every run ends and every waiting job is
discarded, neither counted.

Export packets
~~~~~~~~~~~~~~

Engines and the IQ exporter write whole packets into the export queue in
the host port's export format (*Host interface*, host port ports), one
packet at a time. Body words carry bytes in network order, the first byte
in bits 31:24. A writer is granted the queue only when the queue has room
for its whole packet.

Order of writers. The decoder and the IQ exporter take turns when both
wait for the queue, and the turn is settled before the room test, so a long
IQ packet is never passed over by shorter messages that fit. The two share
the ring read port in the same way, one granted request at a time.

A message packet is the descriptor ``{8'd1, 8'd0, words}``, the header words
``pulse`` and ``pair`` of the arrival, then::

   {status[7:0], entry[7:0], 7'd0, bin[8:0]}
   pulse
   pair
   {fraction[7:0], 8'd0, n[15:0]}
   32'd0                                 (level, carrier offset)
   ceil(n / 32) words of bits, first bit in bit 31

with status bit 0 good, 1 holdover, 2 antenna A used, 3 antenna B used and
bits 5:4 the path. An IQ packet is the descriptor ``{8'd2, 8'd0, words}``,
the first sample's ``pulse`` and ``pair``, then::

   {flags[7:0], entry[7:0], 7'd0, bin[8:0]}
   {burst[15:0], index[15:0]}
   pulse
   pair
   {ea[7:0], eb[7:0], m[15:0]}
   ceil(6m / 4) words of samples, three bytes per antenna and sample

with flags bit 0 first, 1 last, 2 holdover, 3 antenna A up (no sample of A
with ``s = 15``), 4 antenna B up, 5 cut. The time of frame ``g``'s sample is
the stamp of ``x = 24 g``. A message's antenna ``a`` is used when its path
includes ``a`` and ``a`` was not dropped before the start flag.

Receive-side blocks
~~~~~~~~~~~~~~~~~~~

The dsp-side blocks sit in ``rtl/rings`` and the det-side blocks in
``rtl/det``, under one ``det_top``.

.. list-table::
   :header-rows: 1

   * - Module
     - Clock
     - Contents
   * - ``rings``
     - dsp, det
     - ring writer, 64 EBR, ``ring_frame`` crossing
   * - ``burst_detect``
     - dsp
     - floors, energy, correlator, events, job records
   * - ``job_fifo``
     - dsp, det
     - 32 x 65 crossing FIFO with start marks and the crossing reset, and
       the 32 x 36 notice queue back into dsp_clk under the same reset
   * - ``pulse_cross``
     - dsp, det
     - pulse records into det_clk
   * - ``det_top``
     - det, eth_tx
     - scheduler, two engines, IQ exporter, export writer and queue, detector registers

Ports of the dsp-side blocks. The tables of ``rings`` and ``burst_detect``
above leave out clocks and resets, and three blocks have no table. We take
``dsp_clk``, ``dsp_rst``, ``det_clk`` and ``det_rst`` for every block with
two clocks, ``clk`` and ``rst`` for ``burst_detect``, and add ``det_copies``
for the dsp copies of the map and thresholds. The other ports are these:

.. list-table::
   :header-rows: 1

   * - Module
     - Port
     - Dir
     - Width
     - Clock
     - Use
   * - ``job_fifo``
     - ``wr_valid``, ``wr_data``, ``wr_full``
     - in, in, out
     - 1, 64, 1
     - dsp
     - from ``burst_detect``; full while either end is in reset or its release has not crossed
   * - ``job_fifo``
     - ``job_valid``, ``job_data``, ``job_ready``, ``ring_ok``
     - out, out, in, out
     - 1, 64, 1, 1
     - det
     - start-marked records to ``det_top``; ``ring_ok`` is 1 once both ends have left the crossing reset and seen each other
   * - ``job_fifo``
     - ``notice_in_valid``, ``notice_in_data``
     - in
     - 1, 36
     - det
     - end notices from ``det_top``; a notice written while either side is in the crossing reset, or before the det side has seen the dsp side's release, is dropped
   * - ``job_fifo``
     - ``notice_out_valid``, ``notice_out_data``
     - out
     - 1, 36
     - dsp
     - to ``burst_detect``, one notice a cycle, with no back pressure
   * - ``pulse_cross``
     - ``time_pulse``, ``time_pair``, ``pair_count``, ``holdover``
     - in
     - 32, 32, 32, 1
     - dsp
     - pulse count, pairs since its marker, pair count, holdover flag
   * - ``pulse_cross``
     - ``pulse_new``, ``pulse_old``, ``pulse_old_valid``
     - out
     - 65, 65, 1
     - det
     - newest two records ``{P, m_P, hold}``
   * - ``det_copies``
     - ``clk``, ``det_in_reset``
     - in
     - 1, 1
     - dsp
     - ``det_in_reset`` is the det domain reset as seen in dsp_clk
   * - ``det_copies``
     - ``bus_req``, ``bus_addr``, ``bus_write``, ``bus_wdata``, ``bus_ack``, ``bus_err``
     - in
     - 1, 16, 1, 32, 1, 1
     - dsp
     - the register bus after its request register, and its registered answer
   * - ``det_copies``
     - ``map``, ``energy_threshold``, ``correlation_threshold``
     - out
     - 16 x 14, 16, 16
     - dsp
     - to ``rings`` and ``burst_detect``

The 32 words of frame ``f`` leave ``rings`` on consecutive cycles, the first
seven cycles after the strobe of antenna B's last bin. ``word_i`` and
``word_q`` carry the captured channel sample of every word, also when
``s`` is 14 or 15. ``burst_detect`` clears its histories in the 256 cycles
after its reset and finishes a frame within 1,024 cycles of the frame's last
word, because its correlator takes the 32 streams in four passes of eight,
so a testbench must leave those gaps. The job FIFO holds 32 records
while its reader stalls, because the writer counts them against the count of
records taken, which crosses back in Gray code. A det reset alone
restarts the pulse record handshake, and the dsp end then sends its older
and newest records again, older first. ``det_copies`` keeps bit 9 of a map entry
at 0 and only bits 7:0 of ``CORRELATION_THRESHOLD``, as the registers do.

``ring_ok`` and the ring count. ``job_fifo`` also takes ``ring_frame`` from
``rings`` (in, 24 bits, det_clk), and ``ring_ok`` is 1 once both ends have
left the crossing reset and seen each other and ``ring_frame`` has since been
seen at 1,008 or more. The count is taken only from four det_clk cycles after
the writer's release has crossed, because the zero that a dsp reset leaves in
``ring_frame`` comes through synchronizers of its own. A det reset alone
clears the det copy of ``ring_frame`` as well, so in the 1,008 frames after a
wrap of the 24-bit count such a reset holds ``ring_ok`` low until the count
passes 1,008 again.

Map marks and floor periods in ``burst_detect``. The detector counts floor
periods in frames seen from the first frame in which either antenna is up,
whatever their tags, and sees a map change through the mark on the entry's
words (``s = 14``). When both
antennas are down in the frame of the mark, both words carry ``s = 15`` and
the change is not seen, so the RTL keeps that entry's floors and group
state where the bit-exact model, which takes the mark from the dsp copy,
clears them.

Pulse records in ``pulse_cross``. The det end keeps the newest two records
on ``pulse_new`` and ``pulse_old``, a record with the newest's ``P``
replaces it, and after a det reset alone both come again. ``det_stamp``
builds the sixteen records from these two, as its own paragraph above
states.

End notices in ``det_top``. Each engine's reporter and the scheduler hold
a notice in a register of their own until ``det_decode`` takes it. It takes
one a cycle, in turn from the source after the one it served last, into the
register behind ``notice_valid``. A source with a notice waiting makes no
new one: the reporter starts no report, and the scheduler neither drops the
head of its list nor reads an AIS job that would find the list full. A
waiting notice is taken within three cycles, so these stalls cost a few
cycles at most. The simulation checks in ``engine_report``, ``scheduler``
and ``det_decode`` fail when a notice would be written over, or when the
notices made differ from those passed on and those still held.

The RTL forms ``X`` from the position that a RUN step keeps for path 0.
With ``t_(0,k) = 24 n + r``, the frame of ``t_(0,k-14)`` is ``n - 73``, or
``n - 72`` when ``r >= 22``. The engine computes this from the step's read
registers while the slot runs and writes it, with a flag that a step with
``k >= 14`` has run, in cycle 0 of the next slot, beside ``position_frame``.
A step that meets a map mark is not run and leaves the value alone, and the
first good frame's step freezes it. The reporter takes the value, or the
start frame when the flag is clear, with the job's other fields in cycle 13.
For a context that meets an expired frame, the RTL's last step can come
before the model's, because the model reads each frame as it is written.

A context let go when ``ring_ok`` falls gives no notice while the crossing
reset that lowers ``ring_ok`` lasts, because the notice queue drops what det
writes then. A context whose report is under way is released when that
report ends, and a notice it or the scheduler makes after the crossing
reset, while ``ring_ok`` waits for its 1,008 frames, reaches the detector,
which discards it, because no job of its group has been written since the
reset.

.. list-table:: ``det_top`` ports
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Use
   * - ``clk``, ``rst``
     - in
     - 1
     -
     - det_clk and the det domain reset
   * - ``job_valid``, ``job_data``, ``job_ready``
     - in, in, out
     - 1, 64, 1
     - det
     - job FIFO read side, start-marked records only
   * - ``rd_addr_a``, ``rd_addr_b``, ``rd_data_a``, ``rd_data_b``, ``ring_frame``, ``ring_ok``
     - out, out, in, in, in, in
     - 14, 14, 36, 36, 24, 1
     - det
     - ring read ports; ``ring_ok`` is 0 while the job FIFO's crossing reset runs
   * - ``pulse_new``, ``pulse_old``, ``pulse_old_valid``
     - in
     - 65, 65, 1
     - det
     - newest two pulse records ``{P, m_P, hold}``
   * - ``bus_req``, ``bus_addr``, ``bus_write``, ``bus_wdata``, ``bus_ack``, ``bus_rdata``, ``bus_err``
     - in, in, in, in, out, out, out
     - 1, 16, 1, 32, 1, 32, 1
     - det
     - far side of the det register bridge
   * - ``eth_tx_clk``, ``eth_tx_rst``
     - in
     - 1
     -
     - export queue read clock and reset
   * - ``export_valid``, ``export_ready``, ``export_data``, ``export_last``
     - out, in, out, out
     - 1, 1, 32, 1
     - eth_tx
     - to the host port
   * - ``notice_valid``, ``notice_data``
     - out
     - 1, 36
     - det
     - end notices ``{head[3:0], start[15:0], X[15:0]}`` to the notice queue

Export queue
~~~~~~~~~~~~

The export queue is 2,048 words of 36 bits in block RAM, written on det_clk
and read on eth_tx_clk through the host port's ``export_*`` stream. Bit 32
marks a descriptor and bit 33 the last word. The read pointer crosses as
Gray code. The write side publishes its pointer only after a packet's last
word, so the reader never sees part of a packet. A det or eth_tx reset
resets both ends through the crossing reset, and the packet being written
is abandoned.

The read side offers a descriptor only once every word of its packet has
crossed, so ``export_valid`` stays high to the last word at any read rate.
A det reset while a packet is being read ends it early, like an eth_tx
reset, and the host port then drops words up to the next last word, which
costs the packet after it as well.

Register bus
------------

Register traffic is carried on one bus in the dsp domain, owned by the
control block, which only a power-on reset clears.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``req``
     - 1
     - one-cycle request strobe from the control block
   * - ``addr``
     - 16
     - word address
   * - ``write``
     - 1
     - write when set, read otherwise
   * - ``wdata``
     - 32
     - write data
   * - ``ack``
     - 1
     - one-cycle completion strobe from the addressed unit
   * - ``rdata``
     - 32
     - read data, valid with ``ack``
   * - ``err``
     - 1
     - error status, valid with ``ack``

A unit in the dsp domain acknowledges within 8 cycles. A unit in another
domain is reached through a request/acknowledge bridge that times out
after 256 dsp_clk cycles with ``err``, and aborts at once with ``err`` when
its domain is lost or in reset. Every request receives exactly one ``ack``.

The bus is registered once on each side of the top-level decoder, because
the control block and its targets lie across the die from each other.
Each target (time base, capture and trim settings, statistics, det bridge
and the dsp copies of the detector settings) has its own request register,
loaded only by its own requests, and the merged answer is registered once
before the control block. The capture and trim settings have two such
targets, because each antenna's settings are placed beside its own chain
on its own side of the die. Pages ``0x01`` and ``0x03`` take one request
register and answer register, and pages ``0x02``, ``0x04`` and ``0x05``
take the other, so that no bus path between two registers has to cross
the die more than once. A request thus reaches its unit one cycle after the control block
issues it, and the answer reaches the control block one cycle after the
unit gives it. A dsp unit in reset is answered with
``err`` in place of the unit, from the cycle in which the unit would have
seen the request.

.. list-table:: Address map
   :header-rows: 1

   * - Range
     - Domain
     - Contents
   * - ``0x0000-0x00FF``
     - dsp (control)
     - identity, status, domain resets, time base, UTC
   * - ``0x0100-0x01FF``
     - dsp
     - capture A settings: delay taps, word slips (applied at a restart)
   * - ``0x0200-0x02FF``
     - dsp
     - capture B settings
   * - ``0x0300-0x03FF``
     - dsp
     - antenna A trim, FIFO status, restart sequencer
   * - ``0x0400-0x04FF``
     - dsp
     - antenna B trim, FIFO status, restart sequencer
   * - ``0x0500-0x05FF``
     - dsp
     - NCO frequency word, chain status
   * - ``0x0800-0x0FFF``
     - dsp
     - noise-floor preload: stream ``s = a*512 + b`` has its low 32 bits at
       ``0x0800 + 2*s`` and its high 12 bits at ``0x0801 + 2*s``
   * - ``0x1000-0x10FF``
     - det_clk
     - detector domain
   * - ``0x1100-0x11FF``
     - eth_tx_clk
     - MAC and IP addresses, UDP ports, export control
   * - ``0x1200-0x12FF``
     - dsp
     - ADC SPI master

``interface.rst`` holds every register with its fields and reset value.

Top-level ports
---------------

Differential inputs are one port each; the complement pin follows from the
constraint (``IO_TYPE=LVDS``).

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Use
   * - ``ref_clk``
     - in
     - 1
     - 102.4 MHz board reference, LVDS, bank 7
   * - ``adc_a_dco``, ``adc_b_dco``
     - in
     - 1
     - ADC data clock, LVDS, 204.8 MHz
   * - ``adc_a_d``, ``adc_b_d``
     - in
     - 7
     - ADC data pairs, LVDS, 409.6 Mb/s
   * - ``eth_clk25``
     - in
     - 1
     - 25 MHz PHY oscillator
   * - ``eth_rxc``, ``eth_rx_ctl``, ``eth_rxd``
     - in
     - 1, 1, 4
     - RGMII receive
   * - ``eth_txc``, ``eth_tx_ctl``, ``eth_txd``
     - out
     - 1, 1, 4
     - RGMII transmit
   * - ``eth_mdc``, ``eth_mdio``, ``eth_rst_n``
     - out, inout, out
     - 1
     - PHY management and reset
   * - ``adc_sclk``, ``adc_sdio``, ``adc_cs_n``
     - out, inout, out
     - 1, 1, 2
     - ADC SPI (3-wire)
   * - ``pps_in``
     - in
     - 1
     - GNSS 1PPS, LVCMOS33
   * - ``led``
     - out
     - 4
     - status LEDs

Source tree
-----------

.. list-table::
   :header-rows: 1

   * - Folder
     - Contents
   * - ``rtl/common``
     - synchronizers, asynchronous FIFOs, reset bridges, register bridge
   * - ``rtl/capture``
     - LVDS capture, sample FIFO, trim, restart sequencer
   * - ``rtl/ddc``
     - NCO mixer and decimator
   * - ``rtl/chan``
     - polyphase filter and FFT
   * - ``rtl/stats``
     - channel statistics, time base
   * - ``rtl/host``
     - RGMII MAC, ARP, UDP, command parser, reply cache, packet builder
   * - ``rtl/top``
     - top level, clocking, reset controller, control block
   * - ``rtl/gen``
     - generated coefficient and table files (with their generator)
   * - ``sim/ecp5``
     - behavioural models of the ECP5 primitives, for simulation only
   * - ``model/py``, ``model/cpp``
     - floating-point and bit-exact models
   * - ``tests``
     - unit tests, top-level testbench, ``cases`` and ``fixtures``
   * - ``constraints``, ``flow``, ``tools``
     - LPF, floorplan, flow scripts, checkers

Split of the control range
~~~~~~~~~~~~~~~~~~~~~~~~~~

The range ``0x0000-0x00FF`` is split in two. ``0x0000-0x003F`` is held by
the control block itself, which sits in the host port (``rtl/host``) rather
than in ``rtl/top``. ``0x0040-0x00FF`` holds the time base registers, which
belong to the dsp datapath and so return ``err`` while it is in reset. The
control block answers ``0x0000-0x003F``, ``0x1100-0x12FF`` and every
address from ``0x1300`` up (with ``err``) itself, and puts only
``0x0040-0x10FF`` on the bus. The bus decoder at the top level answers every
address in that range, with ``err`` where no register sits.
