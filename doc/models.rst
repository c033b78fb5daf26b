Models and stimulus
===================

We keep two models of the receive chain and one transmit-side generator
that feeds both. The bit-exact model in ``model/cpp`` implements *Unit
interfaces and arithmetic* to the bit and is the scoreboard of the
testbenches. The floating-point model in ``model/py/osier_float.py`` has the
same structure without any rounding or saturation, so the difference
between the two is the cost of the fixed-point design. The generator
(``model/py/ais_tx.py`` and ``model/cpp/ais_tx.cpp``) renders AIS and VDE-like
bursts, tones and noise as 14-bit ADC samples for both antennas.

Receive models
--------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Bit-exact model
     - Floating-point model
   * - Trim
     - ``sat16(rnd((4x + offset) gain, 15))``
     - ``(4x + offset) gain / 2^15``
   * - NCO mixer
     - 12-bit phase into the quarter-wave table, 19-bit output
     - exact ``exp(-j phase)`` of the same 32-bit phase, times
       ``131071 / 2^14``
   * - Decimate by 16
     - four integer half-bands, 18-bit outputs
     - the real-valued Remez designs before quantization
   * - Polyphase filter
     - 18-bit prototype, 22-bit ``v``
     - the Kaiser-windowed prototype before rounding, scaled to a sum of 512
   * - FFT
     - nine DIF stages, 16-bit twiddles, round half to even
     - ``fft(v) / 512``
   * - Hop correction
     - ``(-1)^(b f)``
     - the same
   * - Statistics
     - integer slot sums, block minima and floor update
     - the same rules in floating point

The float model takes its coefficients from ``tools/gen_tables.py``: the
half-bands from ``half_band_remez`` with the generator's stage list, the
prototype from the generator's cutoff, window and scaling. It can also run
with the committed integer taps (``committed_designs``), which separates
the coefficient rounding from the arithmetic rounding.

Both models take the same ADC samples from pair 0 and use the same indexing.
``u1[c]`` is formed from ``z[2c + 1]`` back, frame ``f`` ends with decimator
sample ``256 f + 255``, and samples before the start count as zero, so
frame numbers, bins and the hop sign agree one for one. On a frame of two
tones and an AIS burst the complex channel samples of the two models,
float with the committed taps, differ by at most 1.77 LSB of the 22-bit
word at a peak of 52,435.

The float statistics follow the rule of *Unit interfaces and arithmetic*
with real division in place of the shifts, and ``f16`` is taken of the
rounded values when a record is formed.

Stimulus generator
------------------

An AIS burst follows *Design and Implementation of an SDR Receiver for the
VHF Band*, sections 7.1 to 7.4.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Rule
   * - Ramp-up
     - 8
     - raised-cosine amplitude rise, NRZI level held
   * - Training sequence
     - 24
     - 0101..., starting with 0
   * - Start flag
     - 8
     - 0x7E, not stuffed
   * - Data
     - 168
     - each byte least significant bit first, stuffed
   * - Frame check sequence
     - 16
     - ISO/IEC 3309, register preset to ones, sent complemented and lowest
       bit first, stuffed
   * - End flag
     - 8
     - 0x7E
   * - Ramp-down
     - 8
     - raised-cosine fall, NRZI level held

A zero is stuffed after five ones in data and FCS. NRZI starts at level +1
and a 0 changes the level. The levels drive GMSK with BT 0.4 at 9,600 baud
and a phase step of exactly pi/2 per symbol. The Gaussian frequency pulse
is kept over +/-3 symbols and normalized there, and its integral is
tabulated at 1,024 points per symbol with linear interpolation. The payload
comes from the burst's seed. With an MMSI the first 38 bits form a message 1
header (message ID, repeat indicator 0, MMSI).

The VDE-like burst is pi/4-QPSK at 76,800 symbols/s with raised-cosine
pulses of roll-off 0.3, 99.8 kHz wide, so it covers four bins. Its symbols
come from the burst's seed, and it rises and falls over 8 symbols.

.. list-table:: Scene parameters
   :header-rows: 1

   * - Parameter
     - Meaning
   * - ``kind``
     - ``tone``, ``ais`` or ``vde``
   * - ``rf_hz``, ``offset_hz``
     - carrier and its offset, evaluated at the RF itself
   * - ``level_dbfs``
     - carrier level, 0 dBFS being a sine of amplitude 8,192 LSB
   * - ``start_s``, ``length_s``
     - start from ADC sample 0 (may be negative), length of a tone or VDE burst
   * - ``phase``, ``seed``, ``mmsi``
     - carrier phase, payload or symbol seed, optional MMSI
   * - ``antennas``
     - antennas that receive the burst
   * - antenna ``gain_db``, ``delay_s``
     - gain applied to every burst, and delay of the whole RF signal
   * - antenna ``noise_dbfs``
     - AWGN power over the Nyquist zone, before quantization
   * - scene ``seed``
     - noise seed

Sample ``m`` of an antenna is the sum of its bursts at ``t = m / 204.8 MHz -
delay``, in scene order, plus its noise, rounded half up and clipped to
-8,192 ... 8,191. Because the carrier is evaluated at its RF (156 to
163 MHz), the samples hold its second-zone alias at ``204.8 MHz - f``, and
the NCO word 0xC800_0000 places it in bin ``(f - 160 MHz) / 25 kHz``.

Both implementations draw their random numbers from a counter-based
splitmix64. Word ``i`` of a stream is ``mix64(key + (i + 1) * 0x9E3779B97F4A7C15)``,
with the key mixed from the scene or burst seed and a stream number (noise
``1 + 16a`` for antenna ``a``, payload 2, VDE symbols 3). Noise sample ``m``
uses words ``2m`` and ``2m + 1`` in the cosine branch of Box-Muller. Any
sample can be drawn alone, so numpy and C++ produce the same values in any
chunking. Both evaluate every expression in the same order. The agreement
rule is that frame bits are equal and samples differ by at most 1 LSB in at
most one sample in 10,000. The only remaining source of difference is the
last bit of ``cos``, ``log`` and ``erf`` in the two maths libraries. On the
test scene (8,388,608 samples per antenna, two AIS bursts, a VDE burst, a
tone and a clipped tone) no sample differs.

Power match
-----------

``model/py/power_match.py`` renders each case of
``tests/cases/ais_power_cases.json`` with the C++ generator, runs the
bit-exact chain and statistics on it (``model/py/scene_ref.cpp`` linked
with ``libosier_model.a``), and runs the float model on the same samples.
It compares every stream's slot sum over whole slots, under ``SIM_SHORT``
(three slots of 64 frames from frame 32) or, with ``--real``, one slot of
1,334 frames.

For a stream of float power ``P`` per frame the bit-exact power differs for
three reasons, and the window is built from them:

* Coefficient rounding is computed, not bounded. The float chain is run a
  second time with the committed taps, giving ``Pq``.
* Arithmetic rounding adds the chain's floor ``F`` on average. From the
  specification's noise budget, the stages add 0.24 dB to an in-channel ADC
  noise of -105.1 dBFS in the worst bin, so ``F`` is -117.6 dBFS, or 0.483
  in units of the 22-bit word squared. Its cross term with the stream
  varies from slot to slot with a standard deviation of ``sigma = 4.34
  sqrt(2 F / (N Pq))`` dB over ``N`` frames, and we allow 5 sigma.
* The 16-bit twiddles and the NCO table leave spurs of a strong tone 104.9
  and 114.3 dB down (specification, noise budget), which may land in any
  stream of the antenna. We allow their sum, scaled by the antenna's
  strongest stream ``Pmax``. The tables' gain errors add at most 0.001 dB.

The window on ``d = 10 log10(exact / float)`` is then::

   S    = Pmax (10^-10.49 + 10^-11.43)
   low  = 10 log10((Pq + F - S) / P) - 5 sigma - 0.001
   high = 10 log10((Pq + F + S) / P) + 5 sigma + 0.001

A stream counts as carrying signal when its float power lies 3 dB above the
median of its antenna. The script reports the worst ``d`` of each class,
fails on any stream outside its window, and ends with ``N passed, N
failed``. ``--fast`` runs the three cases marked fast in about 5 s and is
the configuration for CI, through ``tests/model/float_run.py``.

.. list-table:: Cases
   :header-rows: 1

   * - Case
     - Content
   * - ``tones_grid``
     - ten tones from 156.0 to 163.0 MHz at -20 to -60 dBFS, on and off bin
       centres, at DC and half-way between bins, one on each antenna alone;
       B 3 dB weaker with 2.5 ns delay and its own noise
   * - ``ais_pair``
     - AIS on both AIS channels at -40 and -55 dBFS with carrier offsets, one
       starting inside the run; B 4 dB stronger, 30 ns later
   * - ``noise_only``
     - noise at -69 dBFS on A and -72 dBFS on B
   * - ``ais_collision``
     - two overlapping AIS bursts on 161.975 MHz, 10 dB apart, one 2 kHz off,
       and a burst ending in the run on 162.025 MHz
   * - ``vde_and_ais``
     - a 3 ms VDE burst at 157.2375 MHz over bins -112 to -109 and an AIS burst
   * - ``strong_tone``
     - a -6 dBFS tone with a -80 dBFS tone and a -70 dBFS AIS burst; B 10 dB
       weaker

Results
-------

The figures below were produced at commit fd4d1ef by ``python3
model/py/power_match.py`` and ``python3 model/py/power_match.py --real``.
Both ended with "6 passed, 0 failed".

.. list-table::
   :header-rows: 1

   * - Case
     - Slots
     - Worst signal stream
     - Worst noise-only stream
     - Noise-only in bins +/-200, worst and mean
   * - ``tones_grid``
     - 3 x 64
     - +0.0010 dB
     - +0.880 dB (bin 261)
     - +0.739, +0.129 dB
   * - ``ais_pair``
     - 3 x 64
     - +0.096 dB
     - +1.023 dB (bin 255)
     - +0.866, +0.173 dB
   * - ``noise_only``
     - 3 x 64
     - none
     - +1.251 dB (bin 242)
     - +1.029, +0.251 dB
   * - ``ais_collision``
     - 3 x 64
     - +0.126 dB
     - +0.749 dB (bin 265)
     - +0.685, +0.153 dB
   * - ``vde_and_ais``
     - 3 x 64
     - +0.215 dB
     - +0.800 dB (bin 262)
     - +0.691, +0.167 dB
   * - ``strong_tone``
     - 3 x 64
     - +0.163 dB
     - +1.562 dB (bin 264)
     - +0.774, +0.183 dB
   * - ``tones_grid``
     - 1 x 1,334
     - +0.0004 dB
     - +0.408 dB (bin 254)
     - +0.292, +0.129 dB
   * - ``ais_pair``
     - 1 x 1,334
     - +0.039 dB
     - +0.449 dB (bin 257)
     - +0.293, +0.172 dB
   * - ``noise_only``
     - 1 x 1,334
     - none
     - +0.748 dB (bin 256)
     - +0.488, +0.254 dB
   * - ``ais_collision``
     - 1 x 1,334
     - +0.036 dB
     - +0.401 dB (bin 260)
     - +0.260, +0.154 dB
   * - ``vde_and_ais``
     - 1 x 1,334
     - +0.005 dB
     - +0.408 dB (bin 259)
     - +0.267, +0.171 dB
   * - ``strong_tone``
     - 1 x 1,334
     - +0.142 dB
     - +0.722 dB (bin 264)
     - +0.634, +0.181 dB

Tones agree to a thousandth of a dB. The largest signal differences lie in
weak streams beside a burst, where noise still dominates. With noise at
-69 dBFS the chain adds 0.13 to 0.18 dB on average over the protected band,
inside the specification's 0.24 dB for the worst bin. At -72 dBFS it adds
0.25 dB. The worst single streams lie in the transition band, where the
decimator lowers the noise and the floor weighs more. The full-length run
took about 45 s and the ``SIM_SHORT`` run about 8 s.

With the bit-exact trim gain set to 0x8100 (+0.068 dB, ``--gain 0x8100``)
the fast run fails two of its three cases, with all 72 signal streams of
``tones_grid`` outside their windows. ``noise_only`` still passes, because
a gain error that small hides in the noise windows.

Observations
------------

* The integer floor update cannot close a rising gap of less than 64,
  because ``d >>> 6`` is then zero. Channel noise at the ADC's own level is
  about 10 per frame, so from its reset value of 0 the bit-exact ``nf`` of
  a quiet stream never rises, while the float floor does. In the runs above
  1,000 to 1,024 of the 1,024 streams still had ``nf = 0`` after the last
  slot. A host preload, or a rising step rounded up, would avoid it. The
  power match compares slot sums only.
* A trim gain other than unity, set equally in both models (0x8100 and
  0x8123 on ``ais_pair``), moved bin 83 of antenna A 1.3 dB above the float
  and the -55 dBFS AIS stream in bin 81 by -0.024 dB. Bin 83 is where the
  third-order product of the two AIS carriers (2 x 162.025 - 161.975 MHz)
  falls. The trim's rounding error depends on the sample value with a
  period of 32 LSB at that gain, and 2 LSB of ADC noise does not smooth it,
  so it acts as a weak nonlinearity rather than the noise floor that the
  budget assumes for the trim. We did not study other gains.

Receive side
------------

The bit-exact model of the receive side follows *Unit interfaces and
arithmetic*, receive side, with the readings stated there. It sits in
``model/cpp`` beside the chain up to the channelizer, and the tables it
shares with the RTL come from ``tools/gen_tables.py``
(``model/cpp/gen/rx_tables.h``).

.. list-table::
   :header-rows: 1

   * - Block
     - File
     - Class or function
   * - Map copy, ring words, rings
     - ``rx_rings.cpp``
     - ``MapEntry``, ``map_groups``, ``ring_word``, ``Rings``
   * - Burst detector, job records
     - ``rx_detect.cpp``, ``rx_engine.cpp``
     - ``BurstDetector``, ``JobRecord``
   * - Engine context, deframer, report, time stamps, export packets
     - ``rx_engine.cpp``
     - ``EngineContext``, ``stamp``, ``message_packet``, ``iq_packet``
   * - Ring writer, job FIFO, scheduler, IQ exporter
     - ``rx_chain.cpp``
     - ``RxChain``
   * - Scene frames and slot grid
     - ``rx_scene.cpp``
     - ``SceneFrames``, ``SlotGrid``
   * - Command-line driver
     - ``rx_main.cpp``
     - ``osier_rx``
   * - Constant calibration
     - ``rx_calibrate.cpp``
     - ``rx_calibrate``

``RxChain`` takes one frame of both antennas' channel samples at a time,
with their ``up`` flags and whether a slot starts there, and hands back the
ring words, the job records, the export packets and the counters of the
detector registers. The engines are taken to keep up with the rings, so a
context runs as far as the readable frames allow each time a frame is
written, and finishes in the frame in which its last frame becomes readable.
The RTL finishes a little later. This moves nothing in a packet except a
message stamp taken when a pulse record arrives in between, and it changes
the order of packets from different writers, which the testbenches should
therefore compare as sets.

An engine testbench can drive one context alone. It stores ring words with
``Rings::store``, sets ``Rings::written`` to one past the newest frame,
builds an ``EngineContext`` from the job (``engine_job`` makes it from a job
record and the rings, rebuilding the start as the scheduler does) and calls
``advance`` until it returns true.
``acquisition()`` then holds ``K``, ``sd``, ``A``, ``tau``, ``w_p``,
``sz_p`` and ``S_p``, ``symbols()`` the per-symbol values of every step,
``path(p)`` each path's frame, and ``reports()`` the messages in report
order, which ``context_packets`` turns into export packets against the two
held pulse records. ``EngineConstants`` lets a test run other constants than the
committed ones.

Engine constants
~~~~~~~~~~~~~~~~

``rx_calibrate`` renders 48 AIS bursts in bin 79 on one antenna, clean at
-40 dBFS and at -92 dBFS against -69 dBFS noise (13 dB in the channel), at
0 and +/-1 kHz, with starts spread over a symbol. It passes them through the
bit-exact decimator and channelizer and runs the engine's steps in double
precision, without rounding, against the known symbols. It picks ``C_T``
from the least eye over 125 grid offsets, ``C_F`` from the mean clean
grid fraction over job starts, ``C_A`` from the mean arrival error, and
``R_HI`` and ``R_LO`` from the mean ``|z|`` of each neighbour pattern, then
runs the bit-exact engine with the rounded values. It also prints the
clean arrival error at nine job starts from 9 frames after the training to
39 frames before it, the range over which the windowed tone sum holds the
estimate. The values and figures are in *Unit interfaces and arithmetic*.
The run takes about 50 s.

``rx_calibrate spread N`` runs N scenes of 16 AIS channels through the whole
bit-exact receive chain, burst detector included, at levels from -50 to
-94 dBFS, several carrier offsets and on either or both antennas, and prints
each message's arrival error against its in-channel SNR. Its 736 messages
fix the noise term of the arrival bound (*Specification*, Time of
arrival).

Command line
~~~~~~~~~~~~

``osier_rx`` runs a scene in the generator's text format through the
bit-exact decimator, channelizer and receive side, frame by frame from pair
0, and prints one line per export packet. It is built with the model
(``make -C model/cpp``) and is the bit-exact side of the sensitivity runs.

.. list-table::
   :header-rows: 1

   * - Option
     - Meaning
   * - ``--scene FILE``
     - scene file, required
   * - ``--frames N``
     - frames to run; by default two slots past the end of the last burst
   * - ``--sim-short``
     - the ``SIM_SHORT`` slot grid (64-frame slots) instead of real slots
   * - ``--map E:TYPE:GROUP:BIN``
     - map entry ``E``; repeatable. Without it entry 0 is AIS in bin 79 and
       entry 1 AIS in bin 81.
   * - ``--map-write F:E:VALUE``
     - host write of ``MAP[E]`` before frame ``F``; repeatable
   * - ``--energy-threshold V``, ``--correlation-threshold V``
     - the two thresholds, reset values by default
   * - ``--pps PAIR``
     - real 1PPS markers at ``PAIR`` plus whole periods; without it no
       pulse arrives and every stamp is against the reset record
       ``{0, 0, 1}``
   * - ``--down ANTENNA[:F]``
     - antenna ``A`` or ``B`` down from frame ``F`` (0 by default) to the
       end of the run, as after a lost ADC clock: its ring words carry
       shift code 15, its floors are frozen, it opens no job and leaves
       path 0 of every context; repeatable. It has no rejoin, because
       the model's channelizer runs on where the RTL's starts again from
       zeros.
   * - ``--jobs``, ``--words``, ``--trace``
     - also print every job record, every export word, and each context's
       acquisition and per-symbol values
   * - ``--threads N``
     - 2 (default) renders and channelizes the antennas on two threads

.. list-table:: Output lines
   :header-rows: 1

   * - Line
     - Fields
   * - ``msg``
     - frame written, engine, entry, bin, path, good, hold, used (A then
       B), ``n``, pulse, pair, fraction, and the ``n`` bits in hex, first
       bit in the top bit of the first digit
   * - ``iq``
     - frame written, entry, bin, burst, index, flags, ``m``, ``ea``,
       ``eb``, pulse, pair
   * - ``counters``
     - ``JOBS``, ``DROPPED_JOBS``, ``JOB_FIFO_DROPS``, ``FRAMES_GOOD``,
       ``FRAMES_FAILED``, ``CUT_JOBS``, ``NO_FLAG``, ``IQ_JOBS`` and the most
       busy contexts of each engine
   * - ``run``
     - frames, seconds and seconds per slot

The chain starts from a dsp reset at pair 0. Frames 0 to 14 reach back
before it and are down, so every antenna opens its first job only after the
first whole slot, from frame 128 under ``SIM_SHORT`` and frame 2,667 with
real slots. No frame is readable before ``ring_frame`` reaches 1,008, so a
job that reaches the scheduler earlier is dropped and counted in
``DROPPED_JOBS``, and an IQ job is discarded. The floor periods count from
frame 15, the first frame that is up, so the floors are first set at frame
1,348, and until then only the correlator opens jobs. The first sum that
enters a floor is that of frames 15 to 22, so the first floors are taken
from up frames alone. A burst for a sensitivity run should start after
frame 1,348 (27 ms). A malformed option or scene line ends the run with
exit status 2.

.. list-table:: Run time (two threads, machine shared with other runs)
   :header-rows: 1

   * - Scene
     - Slots
     - Seconds per slot
   * - noise only, -69 dBFS on both antennas
     - 6 real
     - 0.66
   * - two AIS bursts near -96 dBFS in that noise
     - 4 real
     - 1.03 (1.34 on one thread)
   * - two AIS bursts at -50 and -60 dBFS
     - 27 ``SIM_SHORT``
     - 0.094 (0.169 on one thread)
   * - 16 AIS bursts in every slot (the full-load scene)
     - 23 real
     - 12.1

The generator's burst rendering takes most of the time (the pulse table
lookups, ``cos`` and ``pow`` for each sample of a burst). The receive side
itself takes under 2%.

Observations
~~~~~~~~~~~~

The figures below come from the model at c37cd63, which takes into a
floor only eight-frame sums whose eight words are up and unmarked, keeps
``H`` as an eight-frame sum and sends ``f16(H >> 3)`` in the job record
(unit note revisions f10a2de and 9b6358d). The full-load scene and the
single bursts come from ``tests/full`` (``fullload --model-only``, which
``make fullload-rtl`` builds, and ``single_bursts``, built with ``g++
-std=c++17 -O2 -Imodel/cpp`` against the model library and run with the
levels as arguments).

* Full load: 16 AIS entries on every second bin from 64 to 94, a burst in
  every entry in every real slot for 20 slots from slot 2, floors not
  preloaded. Each burst starts within 247 us of its slot start (a spread of
  40 nautical miles) with a carrier offset within +/-1 kHz, against -69 dBFS
  noise on both antennas, antenna B 2 dB lower. The table gives the outcome
  at two levels, the lower one 10 dB above the bit-exact sensitivity of
  case (a).

  .. list-table::
     :header-rows: 1

     * - Level (dBFS)
       - Decoded once
       - Failed frames
       - ``JOBS``
       - ``DROPPED_JOBS``, ``JOB_FIFO_DROPS``
       - Most busy contexts
     * - -80
       - 320 of 320
       - 0
       - 320
       - 0, 0
       - 8 and 8
     * - -87
       - 320 of 320
       - 0
       - 320
       - 0, 0
       - 8 and 8

  No burst was dropped or failed at either level. Each run took about 9
  minutes on one thread of a machine loaded by other runs, almost all of it
  in the channel samples, which ``--channels`` keeps in a file for
  further runs of the same scene.
* At e0cb212 the same scene at -87 dBFS decoded 314 of 320 bursts. The six
  misses are all in slot 2, the first loaded slot, in entries 0, 3, 6, 10,
  11 and 13. Each of them had a first floor of 0 on at least one antenna,
  taken from the sums over frames 15 to 21 that reach into the down frames.
  A group with ``F_a = 0`` is high on any power above 0, so it rose in frame
  2,667, the first frame in which the antennas are enabled under real
  slots. That opened an energy job with start 2,659, 14 to 19 frames before
  the burst, and the hold-off then kept out the correlator's later peak.
  The acquisition window starts that much early, and every path of these
  contexts ended with a failed check. Path 0 had 2 to 55 bit errors in its
  184 bits. From the same channel samples, the model at c37cd63 took first
  floors of 1 or 2 per frame (``H >> 3``), opened each of the six jobs on
  a rise 9 to 13 frames after the burst's start and decoded all six on
  path 0 with no bit error. The table gives the jobs of both runs, with
  frames counted from the burst's first ramp bit (``fullload`` prints them
  for every missed burst).

  .. list-table::
     :header-rows: 1

     * - Entry
       - Job start, e0cb212
       - First floors A, B (``f16``), e0cb212
       - Path 0 bit errors, e0cb212
       - Job start, c37cd63
       - First floors A, B (``f16``), c37cd63
     * - 0
       - -17.3
       - 0, 1
       - 2
       - +10.7
       - 1, 1
     * - 3
       - -16.9
       - 0, 1
       - 2
       - +12.1
       - 2, 1
     * - 6
       - -18.7
       - 0, 0
       - 2
       - +13.3
       - 2, 2
     * - 10
       - -14.2
       - 0, 0
       - 55
       - +8.8
       - 2, 0
     * - 11
       - -16.7
       - 1, 0
       - 4
       - +10.3
       - 1, 1
     * - 13
       - -17.7
       - 1, 0
       - 4
       - +13.3
       - 2, 1

* Single bursts in bin 79 against -69 dBFS noise on both antennas, offsets
  from -800 to +800 Hz, ``SIM_SHORT`` slots, starting at 60 ms, with
  ``ENERGY_THRESHOLD`` 0x2000 and ``CORRELATION_THRESHOLD`` 0x78.

  .. list-table::
     :header-rows: 1

     * - Level (dBFS)
       - Decoded, c37cd63
       - Jobs, c37cd63
       - Decoded, e0cb212
       - Jobs, e0cb212
     * - -80
       - 12 of 12
       - 12
       - 12 of 12
       - 23
     * - -91
       - 12 of 12
       - 12
       - 12 of 12
       - 23
     * - -93
       - 12 of 12
       - 12
       - 12 of 12
       - 23
     * - -95
       - 11 of 12
       - 12
       - 11 of 12
       - 23
     * - -97
       - 8 of 12
       - 12
       - 6 of 12
       - 23
     * - -99
       - 1 of 12
       - 12
       - 1 of 12
       - 23

  At c37cd63 every scene opened exactly one job. At e0cb212, 11 of the 12
  scenes also opened a job on noise at frame 1,340, the same at every
  level. That job came from a first floor of 0, set from the sums
  over frames 15 to 21 that still hold the zero power of the down frames.
  Under ``SIM_SHORT`` the antennas are enabled from frame 128, so the
  group's rise at frame 1,348 opened a job, and with real slots the same
  floor of 0 made the rise in frame 2,667 that cost the six full-load
  bursts above. The run of 72 scenes took 10 minutes on two threads.
* With the floor periods counted from frame 0, as before e0cb212, the first
  period held the 15 down frames and the floors were first set at frame
  2,666. Single bursts at 21 ms then gave 24, 13, 13 and 12 of 24 at -80,
  -91, -93 and -95 dBFS, because only the correlator opened jobs.
* An antenna whose channel is exactly zero has a floor of 0 once its first
  period ends. Under the former rule ``0 >= 0`` kept its groups high for
  good, and a copy of the model without ``P_a > 0`` fails the check with
  both antennas silent (2 jobs in 2,848 frames, with both antennas high
  in every frame from the first floors on). With ``P_a > 0`` that check
  opens no job.
* With 16 records kept, a message under ``SIM_SHORT`` is stamped against its
  own pulse. With ``--pps 50000`` bursts at 21 and 23 ms came out as pulse
  13, pair 82,479 and pulse 14, pair 90,671, 42 pairs after their flags' pin
  times. With two records kept they had come out against pulse 15 with a
  negative pair count.
* The correlator template is mostly the alternating training sequence, so
  at the former reset threshold of 100 the first local maximum above it was
  often one training period (4 bits, about 21 frames) before the true peak,
  and data that alternates for a few bytes reached it too. The figures above
  were taken at 100, and the reset value is now 120.
* In noise, a path finds a flag in random bits about one time in eight, so
  a false job often reports a short failed frame.

Earlier revisions of the detector were measured on the way:

* At the former reset values of ``ENERGY_THRESHOLD`` noise alone opened
  many jobs. With -69 dBFS noise on both antennas and two entries, four real
  slots opened 33 jobs at 0x400, 23 at 0x1000 and none at 0x2000, because
  the floor, the least eight-frame power, lies at 0.1 to 0.3 of the noise's
  mean.
* With a single threshold the tail of a burst could take ``E`` down through
  it and up again (727 and then 772 against 768), which opened a job 41
  frames before the next slot's burst and hid that burst's events (319 of
  320 at full load).
* With a peak opening its own job outside 16 frames before to 64 frames
  after the held job's start, the early training peak gave most bursts a
  second job: at full load 290 of 320 were reported twice, 640 jobs were
  opened, both engines reached 16 busy contexts and 8 jobs were dropped.
* With the 1,200-frame hold-off and slot-long floors, weak bursts lost
  their correlator job behind a late energy job. The table gives bursts
  decoded and, in brackets, jobs opened, for single bursts at 5 ms and 24 a
  level, under that rule and three variants in scratch builds.

.. list-table::
   :header-rows: 1

   * - Level (dBFS)
     - 1,200 frames
     - 300 frames, from 16 before
     - 300 frames, from 32 before
     - 300 frames, from 48 before
   * - -50
     - 24 (25)
     - 24 (38)
     - 24 (25)
     - 24 (25)
   * - -80
     - 24 (25)
     - 24 (40)
     - 24 (25)
     - 24 (25)
   * - -91
     - 22 (25)
     - 24 (50)
     - 24 (40)
     - 22 (26)
   * - -93
     - 15 (24)
     - 21 (48)
     - 18 (37)
     - 16 (27)
   * - -95
     - 3 (24)
     - 21 (46)
     - 16 (40)
     - 9 (33)
   * - -97
     - 8 (24)
     - 16 (37)
     - 13 (34)
     - 12 (33)

What was run
~~~~~~~~~~~~

* ``python3 tests/model/run.py --receive`` at c37cd63: 51 passed, 0
  failed, of them 24 receive checks, 23 receive planted faults and 2
  checks of ``osier_rx``. Three checks are new with the two detector
  revisions. The least floor on a hand-built stream must be 8, with the
  partial sums after the reset and the sums over a marked word left out,
  and a zero word that is not marked (H 7) fails it. The energy rule must
  not rise at ``E = 200`` and must rise at 201 with ``H = 8`` and
  ``ENERGY_THRESHOLD`` 6,432, stay high at 101 and fall at 100, and the
  job record must carry ``f16(H >> 3)``, and a threshold one higher fails
  it. The first floors of a noise scene must equal the least sum of eight
  up frames computed beside the model, and a least taken from frame 15 on
  (1 against 19 and 22) fails it. The model of e0cb212 was seen to fail
  all three (``H`` of 0 on the hand-built stream, and first floors of 2 and
  1 against 19 and 15 on the noise scene with its former seed).
* ``python3 tests/model/run.py`` at e0cb212: 88 passed, 0 failed in 624 s
  on a machine loaded by other runs, of them 21 receive checks, 19 receive
  planted faults and 2 checks of ``osier_rx``. The receive checks cover
  high-SNR bursts on both antennas at 0 and +/-1 kHz (the summed path and
  each antenna alone), one job per burst in its own entry, antenna B silent
  and B down, a 0x7E data byte, 1,008 data bits, the arrival within 1/8
  symbol, a four-entry VDE group giving one IQ job with one start,
  map-change cuts of an AIS and an IQ job, the IQ samples against their
  ring words, the deframer's edge cases, the first floors at frame 1,348,
  silent antennas that open no job, the receive tables, the AIS template
  rebuilt from the C++ pulse table, the hex files, ring words, engine
  scaling over every floor code, stamps from the kept pulse records and job
  records. Each has a planted fault that it catches (a weak antenna B,
  ``C_A`` off by 200, a correlation threshold of 40, no signal on B, data
  sent without stuffing, 1,016 data bits, the group split into four, a
  neighbouring bin, a map write of the same value, a flipped data bit,
  antennas up from frame 0, a faint burst on the silent antennas, and
  table, template, hex, shift, gain, marker and record faults). The
  ``osier_rx`` checks were seen to fail on a stand-in program that prints a
  wrong line. Before the one-job check counted the burst's own entry alone,
  it failed at e0cb212's rules on all three bursts, each of which also
  opened a job in bin 81 once the first floors were set in mid-burst.
* ``python3 tests/run.py model -k rx_model`` runs the same receive checks
  alone: 1 passed, 0 failed in 97 s, before the last change of ``C_T`` and
  ``C_A``.
* ``rx_calibrate 8``: the figures in *Unit interfaces and arithmetic*, in
  47 s.
* ``fullload --model-only --slots 20`` at -80 and -87 dBFS and
  ``single_bursts`` (``tests/full``) at c37cd63, for the figures above,
  and ``fullload`` built against the model of e0cb212 on the stored
  -87 dBFS channel samples, for its six misses. The e0cb212 figures of the
  single bursts are from the earlier run and were not repeated.
  Before it, ``osier_rx`` ran on a full-load scene under each revision of
  the detector rules, and single bursts through ``RxChain`` at up to eight
  levels under the rules of each revision and three scratch variants.
* ``make fullload-rtl``, the receive-side RTL against this model over one
  epoch, below.

Not run: a dsp or det reset in the middle of a run, which ``RxChain`` does
not model, and the 75-slot epoch against the RTL at the present rules.

Full load against the RTL
~~~~~~~~~~~~~~~~~~~~~~~~~

``make fullload-rtl`` (outside CI) builds ``tests/full/fullload.cpp``
around ``tests/full/rx_full_dut.sv``, which joins ``det_copies``,
``rings``, ``burst_detect``, ``job_fifo``, ``pulse_cross`` and ``det_top``
as the top level does, in Verilator on one thread. The harness renders the
full-load scene above for ``FULLLOAD_SLOTS`` loaded slots (75 by default,
one epoch) at ``FULLLOAD_LEVEL`` and passes it through the bit-exact
decimator and channelizer in chunks of frames on ``FULLLOAD_THREADS``
threads. Each chunk starts its chain 24 frames early and repeats the last
two frames of the chunk before it, and the run fails unless those seams
are equal. The bit-exact receive model and the RTL then take the same
channel samples, and the run compares every export packet as sets, the
detector counters and ``JOB_FIFO_DROPS``, and counts the bursts sent
against the good messages carrying their bits. For each burst that the
model misses it prints the contexts of that entry that started within 400
frames of it, with the job, the acquisition and each path's bit errors.
``--channels FILE`` writes the channel samples to a file and reads them
back on a later run of the same slots, level and seed, which leaves only
the receive side to run.

The bench differs from the top level in four ways. The channel streams
carry the 16 mapped bins and zeros elsewhere, which the receive side never
reads. No 1PPS arrives, so every stamp is against the reset record, as in
the model. The export queue is read on det_clk. The map and thresholds are
written before the first frame, while the words are still down, so the
writes leave no mark that either side sees.

``--plant seam``, ``--plant counter`` and ``--plant packet`` flip a bit of
one stored frame, add one to the model's ``DROPPED_JOBS`` and flip a bit of
one RTL packet, and were seen to fail the seam, drop and packet checks on
one loaded slot. At ac090e9 the RTL decoded all 1,200 bursts of the
epoch at -80 dBFS, with every counter equal to the model's and both drop
counters at 0, but 3 of the 1,200 message packets came from the summed path
in the RTL and from an antenna-alone path in the model (run record
*Receive side at full load against the bit-exact model, ac090e9*). At
0a54eb4, with the present detector rules on both sides, 20 loaded slots at
-87 dBFS gave 320 of 320 bursts on both sides with every packet and
counter equal (run record *Receive side at -87 dBFS full load against the
bit-exact model, 0a54eb4*).

Float receive model and sensitivity
-----------------------------------

``model/py/rx_float.py`` is the receive side of *Unit interfaces and
arithmetic* in double precision. It keeps the blocks and rules of the
bit-exact model and drops every rounding, saturation and shift, so that the
two receive chains differ only by the fixed-point design. It runs behind the
float chain of ``osier_float.py``, reads ``C_T``, ``C_A``, ``R_HI`` and
``R_LO`` from ``rtl/gen/rx_pkg.sv`` (or ``model/cpp/gen/rx_tables.h``) and
the template from ``rtl/gen/ais_template.hex``, and uses numpy alone.

.. list-table::
   :header-rows: 1

   * - Step
     - Bit-exact model
     - Float model
   * - Ring word
     - shift code and 16-bit mantissas
     - the complex channel sample, 0 in a down frame
   * - Detector floor ``H``
     - integer update, rising step rounded up
     - the same update with real division
   * - Energy, correlator, events, jobs
     - as specified
     - the same rules, with ``H / 8`` itself in the job in place of
       ``f16(H >> 3)``
   * - Sample scaling
     - ``G`` from 8 or 9 bits of ``f16(H >> 3)``, extra shift ``K``
     - ``y = 16 c / sqrt(H / 8)``
   * - Training tone and timing, one grid per path
     - ``dq`` after ``sd``, 10-bit tone, CORDIC, ``tau_p`` truncated
     - exact discriminator and tone, ``atan2``, ``tau_p`` not truncated
   * - Interpolation
     - ``F[r]`` of 6 bits
     - ``r / 24``
   * - Products, ``w_p``, ``S_p`` over 16 symbols
     - 18-bit products, ``w_p`` of 10 bits, ``z`` of 14 bits
     - exact products, ``w_p = u_p / |u_p|``, ``S_p = A_p / 16``
   * - Viterbi
     - 24-bit metrics, ``(S_p R^2) >> 5``
     - real metrics, ``S_p R^2 / 32``
   * - Deframer, path ends and report
     - as specified
     - the same

The model leaves out the scheduler's context limit (every AIS job gets a
context and reads the rings without waiting), the IQ exporter, map writes,
pulse records and resets. Its detector runs over the whole scene before
the contexts, so it takes no end notices, and inside the hold-off only the
low and quiet rules open a job. As ``ring_ok`` does, it drops an AIS job written
before 1,008 frames exist. A message's arrival is given as a frame time,
``(t_(k_f) - 125 - C_A) / 24`` on the reporting path's grid. A good frame
is reported when its path ends, as in the bit-exact model, and a context
still running at the end of the samples ends its paths there as failed.

``rx_float.render_fast`` renders a scene for the float chain about six times
faster than the C++ generator. It builds each AIS burst's envelope on every
64th sample, places its spectrum at the burst's alias and returns to the ADC
rate with one inverse FFT, and it draws the same noise. On four bursts at
-30 dBFS it differs from the C++ generator by 1 LSB in 122 and 87 of
5,505,024 samples per antenna, inside the agreement rule of the generator.

Sensitivity runs
~~~~~~~~~~~~~~~~

``model/py/sensitivity.py`` measures packet error on 168-bit messages
against level on both chains. A scene holds 16 AIS bursts, one in each of 16
entries on bins 24 apart (-180 to +180 plus a random shift of up to 7), with
random carrier phase and offset, starting 1,100 to 1,200 frames after pair
0, past the 1,008 frames in which ``ring_ok`` is low. The scene runs 150
frames past the last burst. The detector's floors are first set at frame
1,348, and the jobs of these bursts open before then, so every job scales
both antennas alike. Cases (d) and (f) need the floors and start their
bursts at 1,400. Both chains get the same scene file and seed. The float
chain takes ``render_fast`` samples, and the bit-exact chain is
``osier_rx``, built from the committed ``model/cpp``. A message counts as
received when a good frame of its own entry carries exactly its bits.

The runs use ``SIM_SHORT`` slots, ``ENERGY_THRESHOLD`` 0xFFFF and
``CORRELATION_THRESHOLD`` 0x78 in both chains. At 0xFFFF no energy rise
occurs below about 18 dB SNR, so the correlator opens every job. The
reasons for both values are under Observations. Case (f) takes both
registers at their reset values (0x2000 and 0x78) with the floors set, which
is the receiver as the image ships.

A level is given in dBFS of the carrier at the ADC input and as the SNR in
25 kHz of antenna B, which is up in every case. The noise in 25 kHz is the
rendered noise plus the ADC's own 1/12 LSB^2, spread over the 102.4 MHz
zone, which puts -69 dBFS of noise at -105.1 dBFS in the channel.

.. list-table::
   :header-rows: 1

   * - Case
     - Scene
   * - (a)
     - both antennas, noise -69 dBFS each, offsets uniform within +/-500 Hz
   * - (b)
     - as (a) with every offset at +1 or -1 kHz
   * - (c)
     - as (a) with antenna A down from the reset (``osier_rx --down A``)
   * - (d)
     - as (a) with A's noise at -49 dBFS, 20 dB above B's
   * - (e)
     - as (a) with a -0.2 dBFS tone 11.7 bins from the nearest mapped bin
   * - (f)
     - as (a) with the bursts from frame 1,400 and ``ENERGY_THRESHOLD``
       0x2000

A run starts with a pilot of one scene per case and level from -100 to -92
dBFS (-88 dBFS for case (f)) in 1 dB steps. A logistic curve in the level is
fitted to each chain's counts by maximum likelihood, and the main run takes
two levels 0.8 dB apart around the mean of the two chains' 20 % points, with
63 scenes (1,008 messages) per level and chain. The 20 % level comes from
the logistic fit of the main run, and its uncertainty from a parametric
bootstrap of 1,000 draws, each redrawing every level's error count from the
binomial of its observed rate. ``make sensitivity`` runs every case on 15
cores (``SENS_CORES``), and a run can resume from the scenes it has logged
in its folder (``--out``, ``build/rxf`` by default). A long run goes from a
tree exported from one commit with ``git archive``, with ``--commit`` naming
it, so that edits in the checkout do not enter it halfway.

Results
~~~~~~~

The figures below come from the run at ad385c3 (run record *Sensitivity of
both model chains at ad385c3*), from a tree exported at that commit, on 5
and then 10 cores. They belong to the present receive rules: the training
tone through a Hann window and the grid fraction ``C_F``, a symbol grid per
path, carrier and training level over 16 symbols, each good frame reported
when its path ends, the least clean eight-frame power as the floor and
1,333-frame floor periods from the first up frame. Each level carries 1,008
messages per chain, and every level lies inside 10 to 40 % PER except the
bit-exact chain of case (c) at -94.7 dBFS, at 40.3 %.

.. list-table:: PER 20 % level, dBFS at the ADC input (SNR in 25 kHz), ad385c3
   :header-rows: 1

   * - Case
     - Float
     - Bit-exact
     - Bit-exact less float
   * - (a) both antennas, equal floors
     - -96.84 (8.20 dB)
     - -96.63 (8.41 dB)
     - +0.21 dB
   * - (b) offsets of +/-1 kHz
     - -96.15 (8.89 dB)
     - -95.92 (9.12 dB)
     - +0.23 dB
   * - (c) antenna A down, B alone
     - -93.99 (11.05 dB)
     - -93.89 (11.15 dB)
     - +0.10 dB
   * - (d) A's floor 20 dB above B's
     - -94.29 (10.75 dB)
     - -94.14 (10.90 dB)
     - +0.15 dB
   * - (e) full-scale tone in another channel
     - -96.64 (8.39 dB)
     - -96.30 (8.73 dB)
     - +0.34 dB
   * - (f) (a) at the reset thresholds
     - -96.86 (8.18 dB)
     - -96.69 (8.35 dB)
     - +0.17 dB

The bootstrap sigma of every 20 % level is 0.04 to 0.07 dB, so every
bit-exact figure lies within the 0.5 dB limit of its float figure by more
than two combined sigma, case (e) by the least (0.16 dB). Case (d) is no
worse than B alone in either chain (bit-exact -94.14 against -93.89 dBFS,
float -94.29 against -93.99 dBFS). Both antennas gain 2.7 dB over B alone.
At its reset thresholds the image reaches 20 % PER at -96.69 dBFS in the
bit-exact chain. The windowed tone estimate, which raises the timing noise
by about 40 %, moved the bit-exact figures by +0.08 dB (a), +0.07 dB (b),
-0.09 dB (f) and +0.08 dB (e) against the caa9bfe run, each within about
1.3 combined sigma, so these runs do not resolve its cost.

.. list-table:: Errors per 1,008 messages, ad385c3
   :header-rows: 1

   * - Case
     - Level (dBFS)
     - Float
     - Bit-exact
   * - (a)
     - -97.2 / -96.4
     - 291 / 123
     - 359 / 154
   * - (b)
     - -96.5 / -95.7
     - 286 / 122
     - 332 / 163
   * - (c)
     - -94.7 / -93.9
     - 378 / 185
     - 406 / 203
   * - (d)
     - -94.9 / -94.1
     - 339 / 168
     - 388 / 194
   * - (e)
     - -97.0 / -96.2
     - 288 / 123
     - 371 / 182
   * - (f)
     - -97.2 / -96.4
     - 286 / 120
     - 336 / 145

Before the tone window, at caa9bfe, the bit-exact figures were -96.71 (a),
-95.99 (b), -93.90 (c), -94.19 (d), -96.38 (e) and -96.60 dBFS (f), each
within 0.5 dB of its float figure (run record *Sensitivity of both model
chains at caa9bfe*). Under earlier detector rules, case (a) came out at
-96.77 dBFS bit-exact at 499d432 and at -96.81 dBFS at 2295d65.

Short check
~~~~~~~~~~~

``tests/run.py model`` runs case (a) at -96, -97 and -98 dBFS with three
scenes each through both chains (``sensitivity.py short``, about 170 s on
two cores of the loaded machine) and compares each chain's errors with
``tests/cases/sens_short.txt``. The scenes are fixed by their seeds, so an
unchanged chain repeats its counts, and a change moves the messages near
their own threshold all the same way. The check therefore sums the errors
of the three levels and fails when the sum moves by more than half of what
the reference curve predicts for a 1 dB shift, and at least 2 errors. It
also fails when the bit-exact 20 % level lies more than 0.5 dB plus twice
its combined bootstrap sigma from the float one. The negative test
``sens_short_neg_level`` weakens every burst of the float chain by 1.5 dB
and must fail. ``--plant exact-level`` weakens the bit-exact chain's bursts
by 1 dB instead, and the check then failed with 70 errors against 39
(tolerance 11). It is run by hand and is not a test of ``tests/run.py``. A
chain changed on purpose needs new figures, written by ``sensitivity.py
short --write-reference --pinned`` from the committed model.

The reference figures were written at ad385c3 from the committed model: the
bit-exact chain makes 32, 10 and 4 errors at -98, -97 and -96 dBFS and the
float chain 25, 7 and 2, and the 20 % levels lie at -96.81 and -97.15 dBFS
(+0.34 dB, 1 sigma 0.23 dB). The tolerance is 15 errors for the bit-exact
sum and 12 for the float sum.

Observations
~~~~~~~~~~~~

* ``CORRELATION_THRESHOLD`` at its reset value 0x64 costs about 3 dB. The
  training repeats every 4 bits, the first local maximum above 100 is often
  the match 4 bits early (about 100 against 145 for the true peak), and the
  32-frame hold hides the true peak 21 frames later. That job starts 4 bits
  early and its acquisition window takes in four ramp bits. In float runs of
  96 messages at -95 and -93 dBFS (300-frame rules) the errors fell from 23
  and 12 at 0x64 to none at 0x78, and 0x6E, 0x78 and 0x82 gave the same
  counts within one error at -97 and -99 dBFS (10 to 11 and 55 to 56 errors
  in 64), while 0x8C missed detections (25 errors at -97 dBFS).
* Energy-opened AIS jobs start late at these levels. The rise needs the
  ramp to lift the eight-frame power well above the floor, so the job's
  acquisition window starts inside the training, and the hold then ignores
  the correlator's earlier start. Under the 300-frame rules and
  ``CORRELATION_THRESHOLD`` 0x64, 64 float messages at -95 dBFS gave 37
  errors at ``ENERGY_THRESHOLD`` 0x1000, 49 at 0x2000 and 18 at 0xFFFF.
* At the former reset value 0x0400, noise alone opened about 50 rises per
  stream in 1,000 frames under ``SIM_SHORT`` (the floor sits at a quarter of
  the mean noise, 0.17 with real slots), and the float PER of case (a) stayed
  near 30 % from -92 to -86 dBFS.
* Under the rules of 499d432 a context reported only when all three paths
  had ended, and a path that misses its end flag runs up to 1,280 bits past
  its start flag (6,667 frames). Near the 20 % level a single-antenna path
  often does, so a message that path 0 decoded waited up to 133 ms. In one
  bit-exact scene at -97 dBFS, 4 of 16 contexts were still waiting 150
  frames after the last burst, past the specification's 5 ms from end flag
  to packet. The revised report rule sends each good frame when its path
  ends (RX-12).
* At 499d432 both chains put the arrival about 1,000 pairs (12 units of
  1/24 frame) after the pin time of the flag's first bit, on 16 bursts at
  -80 dBFS with -69 dBFS noise (``C_A`` = 2). With the revised engine and
  ``C_A`` = 3, at c67a114, the same bursts gave -146 to +204 pairs in the
  bit-exact chain and -104 to +263 in the float chain.
* On bit-exact channel samples the float receive side decoded 105 of 128
  messages at -97 dBFS and on float channel samples 104, both with the
  eventual count, so the chain up to the channelizer costs nothing
  measurable there.
* From c4c4558 the first floors are set at frame 1,348, and at -69 dBFS
  noise the bit-exact floors come out at 0, 1 or 2. A group with a floor
  of 0 is high on any power above 0, so the bursts on the air then open
  energy jobs in mid-burst that fail and hold the correlator's job out. The
  short check's bit-exact chain went from 39 to 97 errors over its three
  levels, and the check fails there. The float floors of the same streams
  lie between 1.1 and 2.9. With ``H`` kept as an eight-frame sum and the
  least taken from clean sums alone, ``sensitivity.py short`` passes again
  at 0a54eb4. The bit-exact chain made 46 errors against the reference's
  39 (tolerance 11) and the float chain 34 against 31 (tolerance 9), with
  the 20 % levels at -96.72 and -97.05 dBFS. The run took 472 s on one
  core of the loaded machine.
* The detector's integer floor sits above the float floor at ADC-level
  noise (6 and 5 against 3.2 and 3.6 in one context), because every rising
  step is at least 1. This only scales the engine's samples.

What was run
~~~~~~~~~~~~

* ``python3 tests/model/rx_float_test.py`` at 75a842c: 15 passed, 0 failed
  in 107 s. Two checks are new and run the float detector on a hand-built
  stream of power 1 from the first up frame: the first floor must be 8,
  and an IQ entry must open its job on the rise at ``E = 201`` and end it
  at ``E = 100``, with ``H / 8`` in the job. A zero sample in the first
  period (``H`` 7) and a threshold one higher (the rise a frame later) were
  seen to fail them.
* ``python3 tests/model/rx_float_test.py`` at 2295d65: 11 passed, 0 failed
  in 207 s on the loaded machine. It checks ``render_fast``
  against the C++ generator, the deframer's flag window, stuffing, end,
  abort and length rules, a correlator-only job at the burst start or one
  training period early, 16 bursts at -80 dBFS decoded on each path with
  the arrival spread, antenna A down with B alone, and no job on 1,600
  frames of noise. Each of the first five has a planted fault that it was
  seen to catch (a 1 % GMSK phase error, no unstuffing, a reversed template,
  a 0.8 % slow symbol clock, the down flag ignored).
* ``python3 tests/run.py model`` at 949ffd5: 4 passed, 0 failed, and its
  ``sens_short`` tests again after the reference of 2295d65: 2 passed, 0
  failed (169 s and 53 s, three jobs at once on the loaded machine). The
  planted loss gave an error sum of 82 against 31.
* ``sensitivity.py short --write-reference --pinned`` at 2295d65: float
  -97.12 dBFS, bit-exact -96.88 dBFS on 144 messages a chain.
* The parser of ``osier_rx`` lines was seen to fail on a short bit field and
  on output without its counters line.

Not run: case (c) on the bit-exact chain, real slots, real 1PPS, and the
full run with bursts after frame 1,100 that the present bit-exact model
needs (its short check runs there). The float model has no scheduler
limit, IQ exporter, map writes or resets, so none of these is compared.

What was run
------------

* ``python3 tests/model/float_run.py``: 24 passed, 0 failed in 41 s. It
  checks the FCS against the check value 0x906E and the residue 0xF0B8 of
  CRC-16/IBM-SDLC ("Catalogue of parametrised CRC algorithms"; the residue
  also in RFC 1662, appendix C.2), the stuffing and NRZI examples of the
  thesis (figures 7.4 and 7.5), round trips through stuffing, NRZI and
  deframing, the first splitmix64 words from state 0, rendered levels and
  clipping, the GMSK pulse against a direct integration of the thesis's
  equation 7.1, a whole burst demodulated from its ADC samples back to its
  message, C++ against Python samples and frame bits, float against
  bit-exact channels bin for bin, ``f16`` and the float statistics record
  against the bit-exact words, and the fast power match. Each of these
  has a planted fault (wrong CRC polynomial, stuffing after six ones, NRZI
  on ones, a changed PRNG constant, 22 training bits, rounding down, a 2%
  level error, a two-symbol pulse span, a 2% slow symbol clock, no hop
  sign, ``f16`` keeping one bit too few, trim gain 0x8100) that it was seen
  to catch.
* ``python3 tests/model/float_run.py --full --skip-plants``: 14 passed, 0
  failed in 86 s. It compares 8,388,608 samples per antenna (41 ms, a
  whole AIS burst among the other signals) between C++ and Python, with no
  sample different, and runs every power-match case in both slot lengths.
* ``python3 tests/model/run.py`` after ``ais_tx.cpp`` joined the model
  library: 44 passed, 0 failed.

Not run: the generator against an independent AIS receiver or a recorded
burst (the demodulation check above is our own), and any test of ADC
nonlinearity or clock jitter, which the generator does not model. The
float tests are not yet part of ``tests/run.py``.
