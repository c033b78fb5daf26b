Specification
=============

The receiver digitizes two VHF antennas and delivers their maritime traffic
over gigabit Ethernet. Each antenna has its own 14-bit ADC at 204.8 Msps,
sampling the band in the second Nyquist zone. Each stream is captured on its
own side of the device, trimmed, mixed to baseband, decimated by 16 to
12.8 Msps complex and split by a polyphase filter bank into 512 channels of
25 kHz at 50 ksps. Statistics run on all 1,024 channel streams. Sixteen
host-mapped channels of each antenna are kept in rings, a burst detector
opens jobs on them, and two detector engines combine both antennas to
decode AIS or to export ASM and VDE bursts as IQ. Messages, IQ, statistics
and status leave through one UDP port, which also carries the host's
register commands.

The stage arithmetic, the streams between units, the register bus and the
top-level ports are fixed in *Unit interfaces and arithmetic*. Packet
formats and registers are in *Host interface*, pins in *Pin and bank plan*,
pin timing in *I/O timing budgets*, and clocks, crossings and the reset
tree in *Clocks and resets*. This note derives the main sizes and margins
and gives the remaining rates, widths, latencies and limits that
verification needs. Figures marked as computed come from
``model/py/budget/noise_budget.py`` and ``model/py/budget/plan_figures.py``,
which read the committed tables in ``rtl/gen``.

Latency limits
--------------

From the sample FIFO on, no unit stalls on data, so every latency below is
a constant of the build. The testbench checks each one against its limit and
checks that it does not change within a run.

.. list-table::
   :header-rows: 1

   * - Path
     - Limit
   * - Trim input of pair ``8n + 7`` to decimator output ``u4[n]``
     - 64 dsp_clk cycles
   * - Trim input of pair ``2048f + 2047`` to the last bin of frame ``f``
     - 6,144 dsp_clk cycles (3 frames)
   * - Last bin of a slot's last frame to the first word of its statistics record
     - 4,096 dsp_clk cycles
   * - Last sample of a start flag, or of an energy rise, to its job in the job FIFO
     - 16 frames
   * - Last bit of an end flag at the channelizer output to the message packet published in the export queue
     - 5 ms with every context busy
   * - ADC clock loss, or a 1PPS declared lost, to its status packet on the wire
     - 1 ms

The sample FIFO's own delay is set by its start level (see Buffers) and
does not enter the time stamps, because the 1PPS marker travels with the
samples.

Noise budget
------------

We size every word so that, with a full-scale tone in another channel, the
ADC's own noise in a 25 kHz channel stays at least 9 dB above the rounding
floor of each stage. At 9 dB a floor raises the channel noise by 0.5 dB,
which is the whole allowance between the bit-exact and the floating-point
sensitivity. The ADC SNR is taken as 69 dBFS over its Nyquist zone
(*assumed* until the ADC is chosen), which puts the ADC noise of one
channel at -105.1 dBFS.

Full scale at each stage is the level that a full-scale ADC sine reaches
there. It is 2^15 at the trim output, a complex tone of magnitude 2^17 from
the mixer to the decimator output, and 2^19 at the channel output, so the
22-bit channel word keeps 12 dB of headroom for the prototype's branch
gains and for several strong signals at once. A full-scale input just
reaches the mixer's 19-bit limit, which clips only the most negative sample
at a table peak, and that by one LSB. The first half-band passes part of
the mixer's image of a real sine, so a sine in the band clips ``u1`` above
-0.12 dBFS (*Filters*, stage 1 headroom). The full-scale tone of this
budget is therefore 0.12 dB lower in practice, which moves no margin by
more than that.

Computed floors, in dBFS within one channel:

.. list-table::
   :header-rows: 1

   * - Stage
     - Bits
     - Output rate
     - Floor (dBFS)
     - Margin (dB)
   * - Mixer
     - 19
     - 204.8 Msps
     - -149.3
     - 44.1
   * - Decimator stages 1 to 4
     - 18
     - 102.4 to 12.8 Msps
     - -146.3 to -137.2
     - 41.1 to 32.1
   * - Polyphase sum
     - 22
     - 12.8 Msps
     - -149.3
     - 44.1
   * - FFT, typical bin
     - 22
     - 50 ksps
     - -118.2
     - 13.1
   * - FFT, worst bin
     - 22
     - 50 ksps
     - -117.7
     - 12.6

The trim is exact at unity gain, and the budget holds there. At other gains
its rounding error depends on the sample value with a short period (32 LSB
at 0x8100), which 2 LSB of ADC noise does not smooth, so it acts as a weak
nonlinearity rather than a floor. In a two-carrier run it lifted the bin of
the third-order product by 1.3 dB (*Models and stimulus*, observations). We
therefore keep the trim gain at unity. A gain difference between the
antennas needs no trim, because the engines weight each antenna by its own
floor.

The FFT floors are measured by running the
exact butterflies on 400 frames of ADC-level noise plus a full-scale tone
and comparing with the same butterflies in floating point, and they are
counted over the whole 50 kHz of a channel sample rather than 25 kHz,
which errs on the safe side. All stages together add 0.24 dB to the ADC
noise in the worst bin. The script exits with an error when any margin
falls below 9 dB, and it does so for an FFT word two bits narrower
(``--coarser fft=2``, margin 1.1 dB).

The butterflies round half to even. With round half up, as the arithmetic
was first written, each one-bit rounding adds a quarter LSB to both parts,
the bias collects in the low bins, bin 0 ends 1.0 dB above the ADC noise
and 99 bins fall short of the margin (``--rounding up``).

Two coefficient effects are not rounding floors and are stated on their
own:

* The FFT twiddles have 16 fractional bits. They leave a full-scale tone a
  spur of up to -104.9 dBc in one other bin, level with the in-channel ADC
  noise. For a tone 10 dB below full scale the spur is 10 dB below the
  noise. Seventeen fractional bits would lower it to -113.4 dBc but need a
  special case for the unit twiddles, so we keep 16 and let the
  sensitivity test with a full-scale tone (DR-1) judge.
* The NCO looks up 12 phase bits, so a frequency word with any of its low
  20 bits set carries a phase truncation error. For words that are
  multiples of 2^16, a 3,125 Hz grid that holds every 25 kHz channel
  centre, the error repeats within 16 samples and its spurs lie at least
  12.8 MHz from the tone, where the decimator removes them. Other words
  put spurs of up to -72.2 dBc within 10 MHz of the tone, inside the band,
  and 0xC800_1000 (160.0002 MHz) reaches that level. A full-scale tone then
  leaves spurs at -72 dBFS, 33 dB above the in-channel ADC noise, so the
  noise budget holds only for words on the 3,125 Hz grid. The default word
  0xC800_0000 has no truncation error, and its table spurs (-114.3 dBc)
  all lie more than 10 MHz from the tone.

Filters
-------

The decimator is four half-band stages of 7, 11, 19 and 55 taps, generated
with the other tables by ``tools/gen_tables.py``. Its targets are a
passband of +/-5.0 MHz (bins -200 to +200, 155.0 to 165.0 MHz at the
default word) with at most 0.1 dB ripple, and at least 90 dB rejection of
every image that folds into the passband. Bins beyond +/-200 are
transition-band channels. They are computed, counted and exported like the
others, but their alias rejection falls from the target at bin 200 to 0 dB
at bin 256, so the host should not map them.

The prototype has 4,096 taps, eight per branch, and a gain of exactly one at
every bin centre. Its targets are at most 0.1 dB ripple within +/-10 kHz
and at least 90 dB rejection beyond 37.5 kHz, the offset that aliases into
the channel at 50 ksps.

Every target is met (*Filters*). The cascade's ripple stays within
0.00024 dB and its worst image is 93.14 dB down, 92.85 dB when measured on
the integer model. The prototype's ripple is -0.081 to +0.001 dB within
+/-10 kHz, it rejects the next channel's centre by 89.3 dB, and everything
beyond 37.5 kHz by 92.0 dB, which is the channelizer's alias rejection.

Channelizer
-----------

Each antenna has its own polyphase filter and FFT on dsp_clk. For each frame
the filter forms the 512 words ``v[m]`` at one word every 4 cycles, so a
frame takes exactly its 2,048-cycle period. Each word needs eight
complex-by-real products, which four multipliers supply in its 4 cycles,
and the 4,096-sample history fills 8 EBR.

The FFT is a radix-2 decimation-in-frequency pipeline of nine stages with
single-path delay feedback, advancing one word every 4 cycles. Stage ``s``
holds ``256 >> s`` words in its feedback delay, 511 words of 44 bits in
all. Each stage delivers one word every 4 cycles, which needs at most one
complex product, that is four real products, so one MULT18X18D per stage
suffices, with the bits of the 23-bit operand beyond 18 taken as LUT
partial products. Stages 7 and 8 use only the twiddles 1 and ``-j`` and may
do without it. With the filter's four, each antenna's channelizer needs at
most 13 of its 18 multipliers. The bins leave in bit-reversed order with
their bin numbers, so no reorder buffer is needed.
This replaces the plan's memory-based radix-4 engine, because a pipeline
matches the one-word-per-4-cycles stream and needs no frame buffer.

Time base
---------

The 1PPS is sampled by a two-flop synchronizer in each capture domain, and
the marker goes on the pair that leaves the capture register in the cycle in
which the synchronized pulse first reads high. The time base in dsp_clk
keeps, for each antenna, the pair count of its latest marker and the pairs
between its last two markers, and the skew between the two antennas'
markers of the same pulse (normally -1, 0 or +1 pair). A separate
synchronizer in dsp_clk feeds the pulse monitor, which alone decides that
the 1PPS is lost.

Pulses
~~~~~~

The reference antenna is A while it is up, otherwise B. The first marker of
a pulse opens a window of 16 pairs for the other antenna's marker. The
pulse is placed at the reference antenna's marker, or at the other
antenna's marker less the measured skew when the reference has none in the
window. The period in use is the measured period while it lies within 1/64
of the nominal period, otherwise the nominal one. A marker less than half
the period in use after the previous pulse does not count as a new pulse.
The pulse count increments at every pulse, real or virtual, and restarts at
0 when the dsp datapath leaves reset.

The pulse monitor counts the rising edges of its own synchronized 1PPS in
the same way. The first edge after reset counts, and a later one counts
when it comes at least half the period in use after the last counted edge.
When no edge has counted for the period in use plus 1 ms (102,400 pairs, or
256 pairs under ``SIM_SHORT``), the monitor declares the 1PPS lost. The
time base then enters holdover and places a virtual pulse one period after
the last pulse. In holdover it places the next one, again one period after
the last, whenever the last pulse is a period plus 1 ms old. Holdover ends
at the next real pulse. A real pulse less than half a period after a
virtual one takes the virtual one's place and count.

Before the first pulse there is no virtual pulse and no holdover, and the
pulse count stays 0, though the monitor declares the 1PPS lost a period and
1 ms after the dsp reset. With both antennas down the 1PPS still reaches the
monitor but no marker arrives. The time base then enters holdover without a
declared loss when the last pulse is a period plus 1 ms old and the monitor
has counted an edge since, so that the slot grid runs on.

Slots and epochs
~~~~~~~~~~~~~~~~

An epoch is two seconds and starts at the frame that contains the marker of
an even pulse, the parity following the host's UTC setting (*Host
interface*, time base registers). Slot ``k`` of an epoch starts at frame
offset ``ceil(k * 100000 / 75)``, so slots have 1,334, 1,333 and 1,333
frames in turn (computed), and the last slot ends where the next epoch
starts. A free-running reference therefore only changes the last slot, by
2 frames at 20 ppm and 10 frames at 100 ppm. The statistics record's 11-bit
frame field holds every such slot.

The statistics unit needs each slot start before the frame arrives, so the
time base predicts the next epoch start from the last marker and the
measured period. Slot 0 starts at the predicted frame when the marker has
not yet arrived, so a missing even pulse leaves the grid where the
prediction put it. A marker that arrives after that, at most 64 frames
into slot 0, only moves the starts of the following slots, and one that
arrives later in slot 0 starts slot 0 again at its own frame. Only the first
epoch after a dsp reset, whose slot 0 is predicted from nothing, meets the
second case (*Unit interfaces and arithmetic*, Time base). In holdover the
grid runs on from the prediction, so a virtual pulse moves no slot. Under ``SIM_SHORT`` an epoch
is 192 frames in 3 slots of 64, and the 1PPS period 96 frames.

Time of arrival
~~~~~~~~~~~~~~~

A message's arrival is the pin time of the first bit of its start flag. The
device reports it as a pulse count ``P``, the pairs ``q`` since ``P``'s marker
on the reference antenna's time line, and a fraction of a pair (*Host
interface*, decoded message). The host turns it into time with ``N_P``, the
pairs in the second of pulse ``P`` on the reference antenna::

   t = UTC(P) + (q + fraction) / N_P + C_pin

``N_P`` is ``S / K`` from the status packet of pulse ``P + 1``, where ``S`` is
the span in pairs of the reference antenna's last ``K`` periods, ``K`` up to
16 (*Host interface*, Status). In holdover the last span stands for it. We
scale by the measured rate instead of the nominal 102,400,000 pairs,
because a free-running reference 20 ppm fast would otherwise put an arrival
at the end of the second 20.0 us late.

Each marker lies up to one pair after its pulse, so the pairs between two
markers can be almost a pair short of the second, which puts an arrival at
the end of the second up to 9.8 ns late. Over 16 periods that term is a
sixteenth of a pair, so with the single stamp's 4.883 ns the bound is::

   |error| <= 4.883 ns + (q / N_P) * 9.766 ns / K

which is 5.49 ns at the end of a second with ``K = 16`` (computed, with the
pulse phase swept over one pair in ``model/py/budget/plan_figures.py``) and
14.65 ns while ``K = 1``. We chose the 16-period span over the two-marker
count with its wider bound because it cuts both the marker quantization
and the 1PPS jitter to a sixteenth, at the cost of a lag that stays below
0.75 ns while the reference changes its rate by less than 0.1 ppb per
second (assumed).

The device forms ``q`` from the engine's timing estimate. The channel sample
of frame ``f`` stands for pair ``2048f - 14465`` (computed from the committed
group delays: 265 ADC samples in the decimator, 2,047.5 decimator samples in
the prototype), so an estimate ``phi`` frames after the sample of frame ``f``
gives ``q = 2048 (f + phi) - 14465 - m_P`` modulo 2^32, with ``m_P`` the pair
count of marker ``P``.

We checked this delay as the phase slope of tones 1 and 2 kHz either side
of the centres of bins 79, -120 and 160 through the bit-exact decimator and
channelizer, and found it within 1.0 ns of ``2048f - 14465``.

The engine takes the flag's first bit from the phase of the training tone in
frames ``n0`` to ``n0 + 124``, with ``n0`` set by the job's start (*Unit
interfaces and arithmetic*, Engine). Where that window falls on the burst
depends on the event that opened the job. The training's first frame lies up
to 9 frames after ``n0`` for the energy job of a strong burst, near ``n0``
for a training peak, and 40 frames or more before ``n0`` for the energy job
of a burst near sensitivity. A flat window over the whole tone pass took in
the ramp before the training and the flag after it, and moved the estimate
by -4.2 to +13.3 steps of 1/24 frame (833.3 ns) from 9 frames after ``n0``
to 41 frames before it, so strong bursts arrived early and weak ones late. The tone sum therefore has a Hann
window over four of the six tone periods, which holds the clean estimate
within 0.05 step of its mean over the whole range and at carrier offsets up
to 1 kHz. It raises the standard deviation of the noise by about 40 % (4.25
against 3.03 steps at 14 dB).

An arrival's error against the flag's pin time then has four parts:

* the stamp's own 5.49 ns above;
* the cut of the estimate to a whole step, which ``C_F`` centres on the pin
  time, at most 416.7 ns;
* an offset ``b = 83.3 ns``, the largest mean error of clean bursts over job
  starts, carrier offsets and start phases (0.07 step), taken as 0.1 step;
* noise of standard deviation ``sigma(rho)``, with ``rho`` the in-channel
  SNR.

``rho`` is the mean power of the burst's channel samples over its 24
training bits against the mean noise power in the same bin, less one. A
message of path 0 takes the sum of its antennas' ``rho``, because that path
adds their tone sums. The noise of the tone sum is the product of the
signal and the channel noise, plus that of the noise with itself, against a
tone whose amplitude grows with the signal power, hence::

   sigma(rho)^2 = (535 / rho + 500 / rho^2) steps^2

   |error| <= 5.49 ns + 416.7 ns + 83.3 ns + 3.29 sigma(rho)

where 3.29 ``sigma`` holds 99.9 % of a normal error. This is 0.67 us at
52 dB, 2.5 us at 30 dB, 12 us at 15 dB and 24 us at 9 dB. Two messages
whose flags reach the pins together share the time line, and their cuts
differ by at most one step, so their arrivals differ by at most::

   833.3 ns + 2 (5.49 ns + 83.3 ns) + 3.29 sqrt(sigma(rho_1)^2 + sigma(rho_2)^2)

We fitted the two coefficients by maximum likelihood to 736 messages of the
bit-exact receive chain (``rx_calibrate spread 6``), with the cut's
variance of 1/12 step^2 taken out. The run has 16 AIS channels over the band
and short messages at -50 to -94 dBFS against -66 dBFS noise, at carrier
offsets of 0, +480, -900 and +/-1,000 Hz, on both antennas, on A alone and
on B alone, with random phases and starts, and the burst detector opens the
jobs. One message, at 11.1 dB, lay beyond the bound (0.14 %). Errors are in
steps, and the model's standard deviation includes the cut.

.. list-table:: Arrival error of the bit-exact chain against in-channel SNR
   :header-rows: 1

   * - SNR (dB)
     - Messages
     - Mean
     - Std
     - Largest
     - Model std
     - Bound at the lower SNR (us)

   * - 6 to 9
     - 39
     - -2.62
     - 9.10
     - 20.82
     - 10.62
     - 35.82
   * - 9 to 12
     - 89
     - 0.25
     - 7.88
     - 25.79
     - 7.34
     - 24.29
   * - 12 to 15
     - 96
     - -0.84
     - 5.19
     - 13.54
     - 5.13
     - 16.90
   * - 15 to 18
     - 94
     - 0.09
     - 3.37
     - 8.36
     - 3.36
     - 11.95
   * - 18 to 21
     - 34
     - -0.31
     - 1.93
     - 4.66
     - 2.36
     - 8.55
   * - 21 to 24
     - 61
     - 0.11
     - 1.43
     - 3.60
     - 1.63
     - 6.18
   * - 24 to 27
     - 35
     - -0.11
     - 0.94
     - 2.44
     - 1.21
     - 4.51
   * - 30 to 33
     - 64
     - -0.01
     - 0.70
     - 1.39
     - 0.70
     - 2.51
   * - 33 to 36
     - 32
     - -0.02
     - 0.51
     - 1.01
     - 0.53
     - 1.93
   * - 39 to 42
     - 62
     - 0.05
     - 0.33
     - 0.81
     - 0.35
     - 1.22
   * - 42 to 45
     - 33
     - 0.03
     - 0.29
     - 0.56
     - 0.32
     - 1.01
   * - 48 to 51
     - 20
     - 0.07
     - 0.33
     - 0.52
     - 0.30
     - 0.76
   * - 51 to 54
     - 45
     - 0.06
     - 0.31
     - 0.52
     - 0.30
     - 0.68
   * - 54 to 57
     - 31
     - 0.03
     - 0.28
     - 0.50
     - 0.29
     - 0.63


``C_pin`` is the fixed latency from ADC pin to time stamp, stated against
the 1PPS. It is the time from the 1PPS edge at ``pps_in`` to the DCO edge at
the ADC pins that carries the first bit of the marked pair's first sample.
The gearbox takes two capture cycles from a pair's first bit to the capture
register, and so does the synchronizer from the capture edge that first
sees the pulse to the marker, so the marked pair is exactly the one whose
first bit was taken at that edge (``rtl/capture/adc_capture.sv``). Hence::

   C_pin = d_pps - d_sclk + 4.883 ns +/- 4.883 ns

where ``d_pps`` is the routed delay from ``pps_in`` to the capture
synchronizer's first flop, plus its setup time, and ``d_sclk`` the delay
from the DCO pin to the capture clock at that flop. The ADC's own pipeline
delay lies before its pins and is not part of it. The capture units of the
two antennas are identical, so ``C_pin`` is the same for both to within the
difference of their ``d_pps - d_sclk``, which *I/O timing budgets* bounds
from the routed image. The +/-4.883 ns is the synchronizer's uncertainty of
one pair period and bounds the error of a single time stamp. **Routed value
of d_pps - d_sclk: open** until the first routed image.

Rings
-----

Each of the 16 map entries has one ring per antenna, 32 rings of 1,024
samples (20.48 ms). Ring addresses are the low 10 bits of the frame number.
The ring writer in dsp_clk takes each entry's bin from both channelizer
streams once per frame.

A ring word is ``{shift[3:0], I[15:0], Q[15:0]}``, 36 bits, so each ring is
two EBR in 512 x 36 mode and the rings fill 64 EBR. The 16 rings of an
antenna are read through one port of 16,384 x 36 in det_clk. For a channel
sample ``(i, q)`` the shift ``s`` is the smallest value from 0 to 6 for which
``rnd(i, s)`` and ``rnd(q, s)`` both fit 16 bits (``i`` and ``q`` themselves
for ``s = 0``), and 6 when none does. ``I = sat16(rnd(i, s))``, likewise ``Q``. The
sample reads back as ``I << s``. Shift code 15 marks a sample written while
the antenna was down, with ``I = Q = 0``. Codes 7 to 14 are not used. This
replaces the plan's 18-bit word with one shift per channel and slot,
because a shift chosen from a quiet channel's floor leaves a burst above
-12 dBFS to clip, while a shift per sample stores every sample below
-24 dBFS exactly and larger ones to 15 bits.

The count of frames written crosses to det_clk as a 24-bit Gray count, the
width of the frame tag, because time stamps need the whole frame number and
16 bits would wrap every 1.3 s. A context may read a frame while fewer than
1,008 newer frames have been written. The 16 frames of guard cover the crossing and the read pipeline.
A dsp datapath reset invalidates every ring.

Burst detection
---------------

Burst detection runs in dsp_clk on the 32 mapped streams. A group of up to
four adjacent entries has one energy detector on its summed power, which
compares the power summed over 8 frames with eight times the group's
summed floor scaled by ``ENERGY_THRESHOLD``. On AIS entries a correlator
matches the sign of the one-symbol phase change against the 24-bit training
sequence and start flag as transmitted after NRZI and GMSK, at 5.2083
samples per bit. The arithmetic, the event rules and the job record are
in *Unit interfaces and arithmetic*, receive side.

A detection on either antenna opens one job, and a detection on the other
antenna within 6 frames of it joins the same job. The start of an AIS job
opened by the correlator lies 40 bits (209 frames) before the correlation
peak, and that of an energy job 8 frames before the rise. An antenna that
is down, or that has not yet had one whole slot of valid statistics since
it came back, opens no job. The map and the two thresholds are det_clk
registers, so the dsp side keeps a copy of each that it loads when the bus
completes a write to them without error, and returns to their reset values
while the det domain is in reset (RX-5).

The detector keeps its own floor for each mapped stream, taken once a slot
from the least eight-frame powers of two interleaved sets of aligned
blocks, the larger of the two, so that one low window does not set a
floor. This replaces the statistics unit's floor, because under full load
every 64-frame block of a slot holds signal and that floor climbs to the
burst level (RX-1), while the gap between two slot-synchronous AIS bursts
still holds quiet blocks of both sets.

One AIS burst opens one job, also before the detector's first floors are
set. A later training peak of the same group opens another job when the
group has since been seen above its threshold and then below it for 32
frames in a row, on floors already set, on every enabled antenna, or when
it starts after the end of the first job's message. A later burst that
lifts the group opens its own job at its rise.

The end of a message is known only to the engine that decodes it, so the
engine returns one end notice for each AIS job to the detector, with the
frame of the bit that ended that job's first good frame, or of its last
decided bit when it has none. A burst that never lifts the group above its threshold
is never seen to end by energy, and at the sensitivity level with
``ENERGY_THRESHOLD`` 0xFFFF no burst lifts it. Its data peaks come before its end
flag and open no further job, while the training peak of the next burst
comes after it and opens one. Energy alone cannot tell a data peak from
that training peak, nor a dip in mid-burst from the gap before the next
burst. A burst within about 3 dB above the threshold can lift the group
and then stay below the fall threshold for more than 32 frames in
mid-burst, and a data peak that looks like training then opens a second
job.

The correlator works on the sign of ``Im(x[n] conj(x[n - 5]))`` rather than
on a one-sample discriminator. At the sensitivity level the one-sample sign
agrees with the template only about 62 % of the time and the correlation
would rarely pass its threshold, while over one symbol the phase step of
about 63 degrees stands well above the noise. Energy opens the job for
most AIS bursts, and the correlator finds the training of a burst that
starts while the channel is already busy.

Carrier offsets of up to +/-1 kHz are within the specification's range. The
AIS transmitter tolerance is +/-500 Hz, and the margin covers the reference
of an older transmitter.

Scheduler and detector engines
------------------------------

Two engines in det_clk hold 16 contexts each for AIS decoding. The
scheduler gives the oldest AIS job a free context, in the engine with fewer
busy contexts (engine 0 on a tie). A job whose start frame is no longer
readable when a context frees is dropped and counted in ``DROPPED_JOBS``. A
job that finds the job FIFO full is dropped in the dsp domain and counted in
``JOB_FIFO_DROPS``, because the count has to be kept where the drop
happens. A dropped burst is either of the two.

IQ jobs take no context. The IQ exporter keeps one export state for each
map entry, because an IQ copy needs no state per sample beyond its
position, and with every entry exporting at once IQ jobs would otherwise
hold 16 of the 32 contexts. With a burst in every mapped channel of both antennas in
every slot, at most 16 jobs open per slot, and a context is held for its
burst plus at most the 20.48 ms of ring it starts behind, so no more than
two contexts per entry are busy at once, 32 in all. A job may wait until
its start is 850 frames old, that is up to 635 frames (12.7 ms) after a
correlator job reaches the FIFO, before it is dropped, which leaves the
acquisition 158 frames of the ring to read at four times real time.

A context reads both antennas' rings from its start frame and runs faster
than real time until it reaches the newest readable frame. With all 16
contexts of an engine busy, each must still be served at four times real
time at least. One antenna's ring read port gives 76.8 M words/s against
1.6 M words/s for 32 contexts in real time (computed).

Per context, an engine:

* undoes each sample's ring shift and takes the symbol timing from the
  training correlation;
* interpolates each antenna to one sample per symbol and forms its
  one-symbol product ``x[k] * conj(x[k - 1])``;
* scales each antenna's samples by the inverse square root of that entry's
  floor from the job word (the ``f16`` code taken to 8 or 9 significant
  bits, a floor of zero read as one), so that the sum of the antennas'
  products divides each by its own floor;
* removes the carrier offset estimated over the training sequence and runs
  a Viterbi equaliser of at least 4 states for the GMSK intersymbol
  interference;
* undoes NRZI, finds the flags, removes stuffed bits and checks the frame
  check sequence.

Each context runs three paths through its own add-compare-select
recursion: the weighted sum of both antennas, antenna A alone and antenna B
alone. It reports every distinct frame that passes its check, so that two
bursts colliding from different sectors (ship X strong on A, ship Y strong
on B) are both decoded where the sum alone would lose both (RX-3).

Dividing by the floor before adding replaces the plan's plain sum, because
the plain sum weights each antenna by its signal power. With antenna B
5 dB stronger than A but its floor 10 dB higher, the plain sum of the
products detects 2.7 dB worse than A alone and the weighted sum 1.2 dB
better, in the high-SNR limit where the signal-by-noise terms dominate.

The contexts are interleaved through an engine, so the add-compare-select
recursion of one context may take as many cycles as there are contexts in
flight. With one context active the engine waits for the loop rather than
shortening it. A sample whose ring shift code is 15 removes that antenna
from the context's sum from that sample on.

A context is released when its frames have been reported, when no start
flag appears within 16 symbols of the expected position on any path, or
when no end flag appears within 1,280 bits (5 slots). A context that reads
a map mark (ring shift code 14) ends at once and counts the job in
``CUT_JOBS``, so no part of the new bin is attributed to it (RX-4).

Framing
~~~~~~~

Frames follow *Design and Implementation of an SDR Receiver for the VHF
Band*, sections 7.1 to 7.4 (Data Packets): a 24-bit training sequence of
alternating bits, the start flag 0x7E, 168 to 1,008 data bits, a 16-bit
frame check sequence and the end flag 0x7E. Data and frame check sequence
are bit-stuffed with a 0 after every five consecutive ones, and the whole
is NRZI coded, a 0 changing the level. The frame check sequence is the
ISO/IEC 3309 one with its register preset to ones. A frame is good when the
check over data and frame check sequence leaves the residue 0xF0B8. Good and
failed frames are both reported (*Host interface*, decoded message).

An engine writes each message, and each IQ packet, into the export queue in
the form that the host port reads (*Host interface*, host port ports): the
descriptor, the pulse and pair words of the common header, then the body.
The export queue publishes a packet only after its last word, and a context
that is released or reset with a packet half written abandons it.

IQ export
~~~~~~~~~

The IQ exporter copies both antennas' samples of every entry of its group
from the job's start frame, until the group's power summed over 8 frames
falls below the detector's threshold, or for at most 5 slots (6,667
frames). The burst detector sends the frame of that fall as an end record
through the job FIFO, so the summed floor of the group never has to reach
det_clk (RX-2), and the exporter stays 32 frames behind the newest frame so
that the end record is in before it reads past the fall. Packets carry up to 232 samples of one entry. The exponent of each
antenna is the smallest ``e`` for which every sample of the packet fits 12
bits, with ``I = sat12(rnd(i, e))`` (``i`` itself for ``e = 0``) and ``i`` the
22-bit value rebuilt from the ring. The exporter reads each packet's samples
twice, first for the exponents.

Host port and export budget
---------------------------

The host port follows *Host interface*. A register command is a repeat only
when a valid stored entry matches both its session and its sequence number.
This replaces the plan's match on the sequence number alone, because a
host that restarts and numbers its commands from 1 again would otherwise
have its first command taken for the previous run's last one and not
executed.

The export load at its worst, with every frame counted from preamble to
gap, is computed as follows:

.. list-table::
   :header-rows: 1

   * - Load
     - Mb/s
   * - IQ, all 16 entries, both antennas, 232 samples a packet
     - 41.21
   * - Statistics, four packets a slot
     - 1.35
   * - Messages, 32 a slot at the longest length
     - 2.52
   * - Status
     - 0.00
   * - Total, against the 51 Mb/s limit
     - 45.08

Buffers
-------

.. list-table::
   :header-rows: 1

   * - Buffer
     - Crossing
     - Depth x width
     - Rules
   * - Sample FIFO, one per antenna
     - adc_x_clk to dsp_clk
     - 16 x 29, LUT RAM
     - Reads start at a read-side fill of ``START_LEVEL`` and run while it
       stays within ``LOW_LIMIT`` and ``HIGH_LIMIT``, all three derived and
       set in ``rtl/capture/sample_fifo.sv``. A fill outside the limits
       while the heartbeat is present is a slip, counted and followed by a
       restart.
   * - Job FIFO
     - dsp_clk to det_clk
     - 32 x 65, LUT RAM
     - A full FIFO drops the job and counts it in ``JOB_FIFO_DROPS``.
   * - Notice queue
     - det_clk to dsp_clk
     - 32 x 36, LUT RAM
     - The dsp side takes a notice every cycle, so the queue does not fill.
       Notices in the queue at a reset of either end are lost, and their
       jobs keep the hold-off without an end frame. So do jobs that a full
       job FIFO drops.
   * - Pulse records
     - dsp_clk to det_clk
     - 65 bits, request and acknowledge toggles
     - The newest record is held while its toggle crosses.
   * - Rings
     - dsp_clk to det_clk
     - 32 x 1,024 x 36, 64 EBR
     - see Rings
   * - Export queue
     - det_clk to eth_tx_clk
     - 2,048 x 36, 4 EBR
     - A packet is published only when complete. A context waits while the
       queue lacks room for its next packet.
   * - Command, reply, status and statistics queues
     - eth_rx_clk and dsp_clk, dsp_clk and eth_tx_clk
     - *Host interface*
     - Each holds at least one whole packet and publishes a packet only
       when it is complete.

The job FIFO takes the 16 jobs that slot-synchronous AIS transmissions open
within a few frames of a slot start, with room for as many again.

Every crossing queue marks the first word of each record. After a queue
reset the writer abandons the record it was writing and resumes with the
next one, and the reader drops words until it reads a start mark. This
replaces the plan's plain reset of both ends, because a cut record would
otherwise be read as a record of its own: a statistics record cut after 600
of its 1,028 words would come back as 428 words whose first the packer takes
for a header.

Resets of one domain
--------------------

Each domain can be reset alone, through ``DOMAIN_RESET``, the restart
sequencer or a failure. A reset of either end resets both ends of every
queue between the two domains. While the logic behind a port is in reset,
the port accepts no transfer, and it stays so until the release has crossed
back to the other side (*Clocks and resets*). Meanwhile every queue end
that faces the domain shows full to its writer and empty to its reader, the
register bridge into the domain answers each access with an error, and a
capture in reset delivers zeros with ``up = 0``.

.. list-table::
   :header-rows: 1

   * - Domain reset
     - Discards
     - Other domains see
     - Ports meanwhile
   * - adc_a or adc_b (capture)
     - gearbox and word alignment, capture counters, the sample FIFO
       contents
     - The antenna is down. Its capture stream carries zeros with
       ``up = 0``, its noise floors are frozen, it opens no jobs and running
       contexts drop it.
     - Register accesses to its capture block return an error at once. The
       FIFO's read side delivers nothing.
   * - dsp datapath
     - pair and frame counts, pulse count, UTC setting, trim, NCO and delay
       tap settings, noise floors, both chains, the statistics record being
       written, burst detection, the rings
     - Both captures restart through their sequencers, which belong to the
       dsp datapath. The job FIFO resets at both ends, det releases every
       context and drops queued jobs, and the statistics record being
       written is dropped (*Host interface*, Resets).
     - Accesses to dsp datapath registers return an error. The control
       block still answers.
   * - det
     - contexts, scheduler, engines, the map and detector registers
     - The job FIFO and export queue reset at both ends. Jobs offered
       meanwhile are dropped and counted, and the dsp copies of the map and
       thresholds return to their reset values.
     - Accesses to det registers return an error.
   * - eth_rx, eth_tx
     - *Host interface*, Resets
     - *Host interface*, Resets
     - *Host interface*, Resets

The control block, with the repeat store, register bus and ADC SPI master,
is cleared only at power-on, so a reset command is always answered. After a
dsp datapath reset the host must write the delay taps, trim, NCO,
noise-floor preload and UTC settings again. The restart that follows the
reset loads the cleared taps into the DELAYF elements, so registers and
elements agree. After a det reset the host must write the map again.

Failures
--------

Lost ADC clock
~~~~~~~~~~~~~~

A capture clock is declared lost when its heartbeat has not changed for 64
dsp_clk cycles (625 ns). From that cycle the antenna is down: its FIFO
delivers nothing, its chain is fed zeros with ``up = 0``, pending register
accesses to its capture block end with an error, ring samples carry shift
code 15, and every running context goes on with the other antenna alone.
Its noise floors and detectors are frozen. The status bits change and a
status packet is sent within the limit above, well inside the slot. The
time base takes its pulses from the other antenna, corrected by the
measured skew.

When the heartbeat has been present for 1 ms without a gap, the antenna's
restart sequencer (``rtl/capture/capture_seq.sv``) brings the capture back
without a reload. It stops the edge clock, resets every IDDRX2F and CLKDIVF
together, releases them while the edge clock is still stopped, and restarts
the edge clock only after the longest routed reset delay. Power-up, a dsp
reset, a restart request and a slip take the same path but start the
capture as soon as the heartbeat is seen. Only a clock that returns after a
loss, or one whose heartbeat does not appear within the start time-out, is
proven for 1 ms first. *Clocks and resets* gives the steps and their timing.
This replaces the plan's order, which released the IDDRX2F reset after
restarting the edge clock, because IDDRX2F and CLKDIVF keep separate word
phases and a release on a running edge clock can start them on different
edges, so that every word is handed over at the wrong edge. Every restart
also loads the delay taps from their registers into the DELAYF elements and
repeats the word alignment, so the antenna comes back with the eye position
that the host set.

The antenna's chain starts from zeros, and a channel stream is up from the
first frame whose 4,096 decimator samples all come from valid input, about
17 frames after the FIFO restarts. The antenna rejoins at the next slot
start. Its noise floors update again after that slot, and detection on its
streams resumes one slot later, so the rejoin raises no false bursts.

Lost 1PPS
~~~~~~~~~

The pulse monitor declares the 1PPS lost as described under Pulses. The
status bit changes and a status packet goes out, the time base enters
holdover, and every message and IQ packet carries the holdover flag until
the next real pulse. Decoding on both antennas continues. The pulse
returns without a reload and ends holdover at once.
