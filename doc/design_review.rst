Design review
=============

Before design work we worked concrete cases through the plan (rates,
buffer depths, clock crossings, resources and pins) and recomputed its
budgets. A second pass over the fixed plan gave six more cases (SR-a to
SR-f), and working the specification's figures and the first model runs
gave DR-12 to DR-20, and a review of the receive side as specified gave
RX-1 to RX-5. The first runs of the receive models and RTL gave RX-6 to
RX-9, and a review of the receive side's changes to the plan, by a reviewer
who had no part in them, gave RX-10 to RX-17. Later model runs gave RX-18
and RX-19. A review of the later changes to the 1PPS monitor, job rule,
PHY reset, statistics intake, export budget and export queue, by a reviewer
who had no part in them, gave CR-1 and CR-2, and a review of the later
changes to the job rule, the reset networks, the multiplier floorplan and
the scan and report timing, by a reviewer who had no part in them, gave
CR-3 to CR-7, and a review of the later mends of the job rule, the reset
crossings and the floorplan, by a reviewer who had no part in them, gave
CR-8 to CR-10, and a review of the later changes to the detector's floors
and job rule, by a reviewer who had no part in them, gave CR-11 to CR-14,
and a review of the later timing changes to the reset and restart paths,
the register bus, the IQ exporter, the arrival stamp and the engine, by a
reviewer who had no part in them, found no fault, and a review of the end
notices, the early reports and the second round of timing changes, by a
reviewer who had no part in them, gave CR-15 to CR-20, and a review of the
synthesis of small synchronous resets and of the pulse-record rule in
registered steps, by a reviewer who had no part in them, gave CR-21 to
CR-26. Every row holds a fault
shown by its failing case. A row stays open until the test or run named
for it exists and passes.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 29 16 8

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
     - Status
   * - DR-1
     - 18-bit channel words leave the in-channel ADC noise (-105 dBFS with a
       69 dBFS ADC) only 7 dB above the rounding floor, a 0.8 dB loss
       against the 0.5 dB allowed; more gain overflows the FFT on a strong
       ship.
     - high
     - Widths from an in-channel noise budget: 22-bit FFT and channel words,
       every stage at least 9 dB below the ADC noise (worst 12.6 dB).
     - ``model/py/budget/noise_budget.py`` (passes; fails with
       ``--coarser fft=2``); ``make sensitivity`` with and without a
       full-scale tone, bit-exact within +0.10 to +0.34 dB of float in
       every case (``runs/sensitivity-ad385c3.md``)
     - closed
   * - DR-2
     - A dsp reset whose reply is lost is resent and resets again. A UTC
       write lost and resent after its pulse labels the next pulse, so every
       arrival is 1 s early and the slot grid moves by half a slot.
     - high
     - Repeats answered from the stored reply without executing; control
       block cleared only at power-on; the UTC write names a pulse and is
       refused once it has passed.
     - ``dr2_repeat`` (passes)
     - closed
   * - DR-3
     - A det reset alone with the job FIFO empty after 21 jobs sets the read
       pointer to 0 while the write pointer stays at 21, so dsp sees the
       FIFO full and det reads 21 stale entries.
     - high
     - A reset of either end resets both ends of every crossing queue; a
       dsp reset invalidates the rings and releases every context.
     - ``fifo_reset`` and ``fifo_reset_job`` unit tests, ``dr3_reset_dsp``,
       ``dr3_reset_det`` and ``dr3_job_fifo`` (pass). ``dr3_job_fifo`` first
       failed on the ring writer, which stored a second bin under an entry
       moved in mid-frame and so overwrote the sample its first bin's other
       entries read; the ``rings`` unit test now moves such an entry and
       failed on the old writer
     - closed
   * - DR-4
     - An adc_a read is in flight when DCO A stops. No answer ever comes, the
       bus waits for ever and the image needs a reload.
     - high
     - 256-cycle timeout with an error on every bridge; a pending access
       ends at once when its domain is lost or enters reset.
     - ``tests/unit/test_reg_bridge`` and ``dr4_lost_adc`` (both pass)
     - closed
   * - DR-5
     - The board reference on A2/A3 in bank 0 cannot be a differential
       input, and "LVDS25" is no ECP5 IO_TYPE, so the first image cannot be
       packed.
     - high
     - Reference on C2/C1 in bank 7; IO_TYPE=LVDS with DIFFRESISTOR=100 on
       every differential input.
     - ``tools/pincheck.py`` with ``tests/cases/pins_bad_*`` (passes); the
       image of 83a9d3f through nextpnr on four seeds and ecppack
       (``runs/seeds-83a9d3f.md``)
     - closed
   * - DR-6
     - DCO A stops 30 cycles before a 1PPS edge. A never marks it, B's
       marker is ignored, and a false 1PPS loss with a second of holdover
       follows.
     - medium
     - Both antennas' markers kept for a 16-pair window, the other
       antenna's taken less the measured skew; 1PPS loss declared by the
       dsp_clk pulse monitor only.
     - ``dr6_pps_handover`` (passes)
     - closed
   * - DR-7
     - While A is down its floors track the zero-fed chain. At rejoin every
       A stream is far above floor plus threshold and 16 false jobs open.
     - medium
     - Floors and detectors of a down antenna frozen; detection resumes
       after one slot of valid statistics.
     - ``dr7_rejoin`` (passes at 630fb0c, now in ``top_rx_long``)
     - closed
   * - DR-8
     - A 100 kHz VDE burst over four bins opens four jobs with different
       starts, and the host gets fragments.
     - medium
     - Up to four adjacent entries form a group with one detector on their
       summed power and one job.
     - ``dr8_vde_group`` (passes at 630fb0c and 8c8fa6a: one job, one
       start and stamp in every bin, 28 of 28 IQ packets equal to the
       model)
     - closed
   * - DR-9
     - Reading from a read-side fill of 8 puts the true occupancy near 11
       and the write side's view at 13 to 14 of 16, so phase wander trips
       the limits; a stopped clock trips a slip before the loss.
     - medium
     - Start level and limits derived from the synchronizer latency and
       checked on the read side; a slip counts only while the heartbeat
       moves.
     - ``tests/unit/test_sample_fifo`` (passes: 0 slips and occupancy 7 to
       9 over 10^6 cycles of phase sweep with 2 ns wander; a stopped clock
       gives a loss)
     - closed
   * - DR-10
     - The export queue's read pointer from eth_tx_clk to det_clk passes
       with a 10 ns routed skew against the 13.02 ns destination period,
       though it can change every 8 ns.
     - medium
     - Delay and skew bounded by the shorter of the two periods.
     - ``tests/tools/test_cdc_check.py``, pointer bit at 10 ns (passes)
     - closed
   * - DR-11
     - A first message needs two slots (5.5 M dsp cycles) and a 1PPS-loss
       check a full second (102 M cycles); nine scenarios at 100 k cycles/s
       take 25 to 30 minutes.
     - medium
     - ``SIM_SHORT`` slot and 1PPS period in RTL and model, noise-floor
       preload, parallel builds, stage times in every CI run.
     - CI stage times, 194 s for the whole CI on a fresh clone (``runs/ci-times.md``)
     - closed
   * - SR-a
     - The plan resets CLKDIVF, restarts the edge clock and only then
       releases the IDDRX2F reset, so an IDDRX2F can start its word one
       edge-clock cycle away from CLKDIVF and hand every word over at the
       wrong edge.
     - high
     - Holds as stated: reset IDDRX2F and CLKDIVF together, release both
       with the edge clock stopped, restart it after the longest routed
       reset delay; same order at power-up.
     - ``reset_adc_a_skew`` and ``dr4_lost_adc_skew`` pass with a
       70 ns reset skew; ``reset_adc_a_neg_skew`` and
       ``dr4_lost_adc_neg_skew`` fail as expected at 100 ns, since the
       IDDRX2F model hands over torn words when released on a running edge
       clock
     - closed
   * - SR-b
     - A ring shift chosen per slot from a quiet channel's floor stays 0, so
       a burst above -12 dBFS in that channel clips at 18 bits.
     - medium
     - Holds as stated: 16-bit I and Q with a 4-bit shift per sample, 36
       bits, the same 64 EBR; exact below -24 dBFS.
     - ``rings`` unit test: a -1 dBFS burst in a quiet channel peaks at
       -1.00 dBFS with shift 4, unclipped (passes at be34a52)
     - closed
   * - SR-c
     - The plain sum of one-symbol products weights each antenna by its
       power: with B 5 dB stronger and its floor 10 dB higher, it detects
       2.7 dB worse than A alone. No crossing carries the floors to det_clk.
     - medium
     - Holds as stated: undo the ring shifts, divide each product by the
       entry's floor before adding (1.2 dB better than A alone); the floors
       travel as ``f16`` codes in the job word.
     - ``make sensitivity`` case (d), A's noise 20 dB above B's, against
       case (c), B alone: float -94.29 against -93.99 dBFS, bit-exact
       -94.14 against -93.89 dBFS (``runs/sensitivity-ad385c3.md``)
     - closed
   * - SR-d
     - A reference 20 ppm fast makes an arrival at the end of the second
       20.0 us late when pairs are scaled by the nominal rate.
     - medium
     - Holds as stated: pairs between markers of the same antenna reported
       for each second; arrival scaled by that count (error below 0.5 ns).
     - ``model/py/budget/plan_figures.py`` (passes); ``rx2_arrival_ppm``,
       the reference 20 ppm fast and arrivals late in a second within the
       arrival bound (passes, -222 ns, at 055baaf)
     - closed
   * - SR-e
     - An eth_tx reset cuts a statistics record after 600 of its 1,028
       words; the writer resumes and the packer takes word 600 for a
       header.
     - medium
     - Holds as stated: first word of every record marked; the writer
       abandons the cut record and the reader drops words until a start
       mark.
     - ``reset_eth_tx`` and ``dr3_reset_dsp`` (pass)
     - closed
   * - SR-f
     - A host restarts and numbers its commands from 1 again. The stored
       entry holds sequence 1 of the previous run, so the new first command
       is answered from the store and never executed.
     - medium
     - Holds as stated: a session number chosen afresh at each host start; a
       repeat needs a valid stored entry matching session and sequence.
     - ``host`` unit test, same sequence in a new session executed; ``dr2_repeat`` (pass)
     - closed
   * - DR-12
     - Round half up in the nine butterfly stages adds a quarter LSB per
       stage; in bin 0 the bias reaches 2.25 LSB per part, 1.0 dB above the
       ADC noise, and 99 bins miss the 9 dB margin.
     - high
     - Butterflies round half to even (*Unit interfaces and arithmetic*,
       butterfly rounding); worst bin then 12.6 dB.
     - ``noise_budget.py`` (passes; fails with ``--rounding up``); ``channelizer`` unit test against the model (passes)
     - closed
   * - DR-13
     - Frequency word 0xC800_1000 puts NCO truncation spurs of -72.2 dBc
       within 10 MHz of a tone; a full-scale tone leaves them 33 dB above
       the in-channel noise.
     - low
     - None: every channel centre lies on the 3,125 Hz grid, where the
       spurs fall in the decimator stop band; the specification limits the
       budget to that grid.
     - ``noise_budget.py`` spur table (passes)
     - closed
   * - DR-14
     - 16-bit twiddles leave a full-scale tone a spur of -104.9 dBc in one
       other bin, level with the in-channel ADC noise.
     - low
     - None yet: 17 fractional bits give -113.4 dBc but need a special
       case for the unit twiddles; the full-scale-tone sensitivity test
       decides.
     - ``make sensitivity`` case (e), a -0.2 dBFS tone in another
       channel: bit-exact +0.34 dB from float at ad385c3, within the
       0.5 dB (``runs/sensitivity-ad385c3.md``)
     - closed
   * - DR-15
     - The map and energy threshold are det_clk registers, but the ring
       writer and burst detector use them in dsp_clk. A write of bin 200
       over bin 79 can be taken as 207 for a frame through the unlisted
       crossing.
     - medium
     - A dsp copy loaded when the bus completes the write without error,
       cleared when det enters reset.
     - ``tools/cdc_check.py`` on the routed image (on 841b9ea seed 2 no
       unlisted arc and the register handshake rows within bound, but the
       check fails on ten untimed rows and an engine multiplier that nextpnr
       times on dsp_clk; on b181488 seed 5 no unlisted arc and no multiplier
       fault, and the ten untimed rows still fail); ``dr3_reset_det``
     - open
   * - DR-16
     - An even pulse that is missing is declared 1 ms (50 frames) after it
       was due, when the statistics unit has long passed the epoch's first
       frame, so slot 0 would start 48 frames late or slot 74 grow to 1,383
       frames.
     - medium
     - The time base predicts each epoch start from the last marker and the
       measured period; slot 0 starts there when the marker is late.
     - ``stats_missing_pulse`` (passes; fails on a wrong prediction)
     - closed
   * - DR-17
     - The channelizer's frame tag has 24 bits and the slot start 32. After
       2^24 frames (5.6 minutes) a magnitude comparison never matches again
       and the statistics stop.
     - low
     - Frame and pair numbers are compared modulo the width of the field
       (*Unit interfaces and arithmetic*, time base).
     - ``stats_wrap`` from frame ``2**24 - 300`` (passes; fails with a 32-bit compare)
     - closed
   * - DR-18
     - The 7-tap first half-band passes part of the mixer's image of a real
       sine, so ``u1`` clips for a sine in the band above -0.12 dBFS, and
       above -2.21 dBFS for one at the ADC's DC, where tone and image
       coincide.
     - low
     - None: in the band it costs the top 0.12 dB of the range. At the
       Nyquist-zone edges the band filter ahead of the ADC must take off
       more than 2.21 dB, a board requirement not checked here.
     - ``tools/gen_tables.py --report``
     - closed
   * - DR-19
     - A quiet stream carries a power near 10 per frame. From its reset
       value of 0 the floor's rising step ``d >>> 6`` is 0 for every gap
       below 64, so the floor stays 0 for ever, the energy detector fires on
       every frame and the floor weighting divides by zero.
     - high
     - The rising step rounds up, ``(d + 63) >>> 6`` (*Unit interfaces and
       arithmetic*, channel statistics).
     - ``stats`` unit test and ``model/py/power_match.py`` (pass; no floor left at zero)
     - closed
   * - DR-20
     - At trim gain 0x8100 the trim's rounding error repeats every 32 LSB
       of the sample, and 2 LSB of ADC noise does not smooth it. With two
       AIS carriers the bin of their third-order product rose 1.3 dB above
       the float model.
     - medium
     - Trim gain kept at unity, where the trim is exact; gain differences
       between antennas are left to the floor weighting (SR-c).
     - model power match at unity gain (passes)
     - closed
   * - DR-21
     - ``N_P`` is counted between two markers, and each marker lies up to a
       pair after its pulse, so ``N_P`` can fall almost one pair short. With
       102,402,048.98 pairs in the second and pulse ``P`` 0.01 pair after a
       capture edge, ``N_P`` is 102,402,048 and an arrival at 0.999 s is
       stamped 9.6 ns late. The computed 0.5 ns takes the true count rounded
       to the nearest pair, and the 4.883 ns stated for a single stamp
       leaves this term out.
     - medium
     - The status packet carries the pairs spanned by the last 16 markers
       of the reference antenna, which cuts the term to 1/16 pair. The
       stated bound for a single stamp becomes 5.49 ns.
     - ``plan_figures.py`` with the pulse phase swept over one pair:
       0.415 ns worst against 0.610 ns (passes; fails on a planted fault)
     - closed
   * - DR-22
     - The specification sends ``N_P`` in the status packet of pulse
       ``P + 1``, but the status packet carries only ``STATUS``, ``EVENTS``,
       the cause, ``COMMANDS`` and ``RX_ERRORS``. With ``EXPORT_ENABLE`` at
       its reset value (status only) the host receives no ``N_P`` and scales
       by 102,400,000 pairs, so an arrival at the end of a second is 20.0 us
       late at 20 ppm.
     - medium
     - The status packet of every pulse carries the pairs between the last
       two markers and the antenna they were counted on.
     - every status packet of every top-level scenario checked
       against the marker spacing; ``stats_spans`` (pass)
     - closed
   * - DR-23
     - After a dsp datapath reset the host names pulse 1 as an even second,
       and its marker arrives at frame 1,000, inside slot 0 of the predicted
       epoch 0. Slot 0 keeps frame 0 as its start and runs to frame 2,334,
       so its record reports 2,047 frames, the mean power taken from it
       reads 0.57 dB high (1.15 dB for a marker at frame 1,333), and epoch 1
       appears to start 20 ms before its pulse. Under ``SIM_SHORT`` the same
       slot has at most 127 frames, so CI cannot show it.
     - low
     - A marker that falls in slot 0 more than 64 frames after its start,
       as in the first epoch after a reset, starts slot 0 at its own frame
       and ends the running slot there. The 64 frames cover the 1 ms late
       window and the drift at 100 ppm.
     - ``stats_first_epoch`` at full slot length (passes; fails on the old rule)
     - closed
   * - DR-24
     - When the host port takes no statistics word across two slot ends
       (eth_tx held in reset, for example), the taken record waits and the
       next one is dropped in the statistics unit. The drop count reaches
       no register and no packet, and a dropped record never advances the
       statistics sequence, so the count that the drop rule promises cannot
       be read by the host or checked by the testbench.
     - low
     - ``STATS_DROPS`` at 0x0502, beside ``CHAIN_STATUS``.
     - ``stats`` unit test, ``ready`` low over two slot ends, 2 drops
       read over the bus (passes; fails with the register forced to 0)
     - closed
   * - RX-1
     - With a burst in every mapped channel in every slot, every 64-frame
       block of a slot holds signal, so the statistics floor climbs and
       passes a quarter of the burst power after 13 to 18 slots. Energy
       detection then stops and the lost bursts never reach
       ``DROPPED_JOBS``.
     - high
     - Burst detection keeps its own floor for each mapped stream from the
       least eight-frame power of each slot, which falls in the gap
       between slot-synchronous bursts. This replaces the review's fix
       (hold the statistics update after a slot with a job), which never
       lets a floor that starts at zero rise, because every slot of a
       low floor opens a job.
     - 20 loaded real slots from unloaded floors in the bit-exact model,
       320 of 320 at -80 and -87 dBFS; ``make fullload-rtl``, the RTL fed
       with bit-exact channel samples, 1,200 of 1,200 at -80 dBFS over 75
       slots from unloaded floors, every packet and counter equal to the
       model and no drop (e1fe8f5); ``full_load`` at the top level through
       the pins, 80 of 80 over slots 1 to 5 with ``DROPPED_JOBS`` and
       ``JOB_FIFO_DROPS`` 0 (e1fe8f5)
     - closed
   * - RX-2
     - A start flag 30,000 frames after marker ``P`` must be stamped with
       ``P``, the pairs since its marker and the holdover bit, but det_clk
       holds only 16 bits of frame number. An IQ context of a four-entry
       group needs the summed floors of all four entries.
     - high
     - Pulse records ``{P, m_P, hold}`` cross into det_clk at every pulse,
       ``ring_frame`` crosses with 24 bits, and the stamp arithmetic is
       fixed in *Unit interfaces and arithmetic*. The detector sends the
       fall of a group's summed power as an end record, so no floor has to
       reach det_clk.
     - ``det_stamp`` unit test, ``rx2_arrival`` (arrivals around a pulse
       and in holdover within the specification's arrival bound, A and B
       equal) and ``rx2_arrival_ppm`` (pass at 055baaf with the windowed tone
       estimate); ``dr8_vde_group`` ends on the group's power
       (passes)
     - closed
   * - RX-3
     - Ship X 20 dB above floor on A and at floor on B, ship Y the
       reverse, in one slot: the two detections join one job, the weighted
       sum holds both at 0 dB SIR and both fail, where each antenna alone
       decodes one.
     - medium
     - Every context runs three paths (weighted sum, A alone, B alone),
       each with its own add-compare-select recursion, and reports every
       distinct good frame.
     - ``rx3_two_sector`` (passes at 8c8fa6a, both ships decoded once,
       equal to the model); full-load context count at most 9 busy per
       engine in the model
     - closed
   * - RX-4
     - A map write at frame ``F + 400`` moves entry 3 from bin 79 to bin
       200. From ``F + 401`` the ring holds bin 200, and the running
       context decodes the rest from the wrong channel.
     - medium
     - A map change writes shift code 14 into both rings of the entry for
       one frame. A context that reads it ends and counts the job cut, and
       an IQ burst ends with a packet flagged cut.
     - ``rx4_map_change`` (passes at 8c8fa6a, ``CUT_JOBS`` counts both
       jobs, no packet of the new bin)
     - closed
   * - RX-5
     - At power-on or after a det reset the dsp copy of
       ``ENERGY_THRESHOLD`` clears to 0 while the register reads 0x0400, so
       every group is above threshold from the first frame.
     - medium
     - The dsp copies load the registers' reset values while det is in
       reset.
     - ``rx5_threshold_copy``: after power-on and after a det reset, with
       only the map written, each burst opens one job that ends with it
       (passes at c419673's scenario timing); ``regmap_walk`` and
       ``dr3_reset_det`` check the copies at their reset values (pass)
     - closed
   * - RX-6
     - The tail of a burst takes the eight-frame power down through a single
       threshold with noise on it (727, then 772 against 768), so the group
       rises again 41 frames before the next slot's burst, opens a job there
       and its hold-off hides that burst's own events. Seven loaded slots
       lost 10 of 112 bursts in the bit-exact chain.
     - high
     - The group falls 3 dB below its rise.
     - 20-slot full load in the bit-exact model, 320 of 320; ``burst``
       unit tests (pass at be34a52)
     - closed
   * - RX-7
     - The alternating training matches the template once every 4 bits, so
       the first local maximum above the threshold often lies one training
       period early. Its start then falls 17 to 30 frames before the energy
       job's, outside the peak window, and 290 of 320 bursts of a loaded
       run were decoded twice, with 8 jobs dropped.
     - high
     - A type 1 group's events open no job for 1,200 frames after its job,
       except a peak more than 64 frames after that job's start once the
       group has gone low.
     - ``burst_one_job`` and the model's one-job check (pass at
       be34a52 and c37cd63); full load 320 of 320, each once
     - closed
   * - RX-8
     - An antenna down since the dsp reset has power 0 and floor 0, and
       ``0 >= 0`` holds every type 2 group high, so no IQ job ever opens
       (0 instead of 81 in the model run with antenna B down).
     - medium
     - A group is never high on an antenna that is not enabled.
     - ``burst_one_down``: antenna B down from the dsp reset and a one-entry
       IQ group on A, one job from A and one end record for each burst, as
       the bit-exact detector gives (passes; fails on a copy whose high test
       drops the enable, floor and power terms)
     - closed
   * - RX-9
     - After a dsp reset ``ring_frame`` restarts at 0 and the readable rule
       takes frames written before the reset, up to 1,008 back, for new
       ones, so a job that starts before frame 0 reads stale samples.
     - medium
     - ``ring_ok`` stays low until 1,008 frames have been written since the
       reset.
     - ``rx9_dsp_reset``, jobs that start before frame 0 after a dsp reset
       (top_rx_long): fails. det takes AIS jobs starting up to 49 frames
       before frame 0 and the engines read frames written before the reset,
       reporting four messages with ``DROPPED_JOBS`` unchanged. The path from
       ``ring_ok`` to the scheduler is not yet traced (known miss)
     - open
   * - RX-10
     - A job granted with its start 960 frames old: at four times real time
       pass 4 of the acquisition reads ``J + 41`` 94.5 frame periods later,
       after it has left the window, and the rule "waits otherwise" holds
       the context for ``2**24 - 1,008`` frames (335 s).
     - high
     - A pending job is dropped once its start is 850 frames old, a frame
       that is neither ahead nor readable ends the context as dropped, and
       a full pending list drops the AIS job.
     - ``scheduler_rx10``: starts 960 and 1,000 frames old dropped, an
       expired context free within a slot (passes at be34a52; fails with
       starts of 849 and 848)
     - closed
   * - RX-11
     - Under ``SIM_SHORT`` (64-frame slots) a 20 dB burst lifts the
       detector's floor at every slot end inside it, from 0.25 N to 6.4 N
       after four slots, so the group falls 260 to 320 frames into the
       burst and the next burst never rises. Model and RTL agree, so CI
       passes on a detector that behaves unlike the real image.
     - medium
     - A floor period of 1,333 frames from the dsp reset, the same at real
       and ``SIM_SHORT`` length.
     - ``SIM_SHORT`` top-level run with three 1,333-frame IQ bursts, each
       export ending at its own fall (not yet written)
     - open
   * - RX-12
     - ADC A lost mid-message: path 1 decides alternating levels on zero
       soft values, finds no flag or abort and runs to 1,031 bits, so the
       good frame of paths 0 and 2 is reported 87 ms after its end flag
       against the 5 ms limit.
     - medium
     - A path ends when its antenna leaves path 0, each path reports its
       good frame when it ends, and the others end 64 bits after a
       reported frame's end flag.
     - ``engine_rx12``: good frame out 73 frames after its end flag,
       context free (passes at be34a52); ``engine_rx12_neg_late`` fails
       beyond 5 ms as planted
     - closed
   * - RX-13
     - Under ``SIM_SHORT`` a message is stamped at least 10 pulses (96
       frames each) after its arrival, so both of two kept records fail the
       test and every CI stamp is wrong in a way the model copies. After a
       det reset alone only the newest record is held.
     - medium
     - det_clk keeps 16 records, and a det reset alone has the dsp side
       send its two newest again.
     - ``stamp`` unit test with 16 records, replacement and the
       oldest-kept fallback (passes at be34a52); the pin-time check of
       ``rx_single`` and ``rx2_arrival`` against the arrival bound (pass at
       055baaf)
     - closed
   * - RX-14
     - An energy job of a 10 dB burst starts 4 to 5 bits late, so the 24
       symbols of the carrier estimate take in the start flag's equal
       levels, and the estimate is off by 26 to 37 degrees.
     - medium
     - Carrier and level are estimated over the first 16 training symbols.
     - bit-exact PER with energy-opened jobs at 9, 10 and 13 dB against jobs
       started at the true ramp (not yet run)
     - open
   * - RX-15
     - Ship X on antenna A and ship Y on B, Y one symbol (5.2 frames) later:
       the tone sum of both antennas puts one symbol grid half a symbol off
       for both, and paths 1 and 2 fail where each antenna alone decodes.
     - medium
     - Each path takes its symbol grid from its own tone sum.
     - ``engine_rx15`` with Y delayed 0, 5.2 and 15.6 frames, both ships
       decoded in the model and the RTL (passes at be34a52)
     - closed
   * - RX-16
     - A 1PPS edge 1.5 ms late replaces the virtual pulse under the same
       count, so no record is sent and det stamps the rest of the second
       against the virtual marker with holdover set.
     - medium
     - A record is sent whenever the count, the marker or the holdover flag
       changes, and replaces the newest with the same count.
     - ``rx16_late_pulse``: an edge 384 pairs late under ``SIM_SHORT`` (1.5
       times the loss margin), a virtual pulse first and then the real
       marker's record without holdover, both bursts stamped on the real
       marker within the arrival bound (passes, with three planted faults
       caught)
     - closed
   * - RX-17
     - A map change to a bin with 10 dB less noise keeps the old floor for 8
       slots, the other way round noise holds the group high for seconds,
       and the old job's hold-off hides the new bin's events. The resets
       table also said the dsp copies "clear", which would bring back RX-5.
     - low
     - A map change returns the entry's floors to not set and clears its
       group state; the table says the copies return to their reset values.
     - ``rx17_remap_floor``, remap from a quiet bin to one 12 dB louder
       (top_rx_long): fails with the RTL equal to the model. The mark keeps
       the floor period's running least, so the entry's floors come from
       the quiet bin, the group stays high and the burst opens no job. The
       mark must also restart the entry's least (known miss)
     - open
   * - RX-18
     - An antenna that is up but carries exactly zero (no noise reaches the
       ADC) gets a floor of 0, and ``0 >= 0`` keeps every group of it high,
       so each of its groups is held for 1,200 frames after any job.
     - low
     - A group is high only on a power above 0.
     - model self-test "silent antennas hold no group high" (passes at
       e0cb212; fails without the rule)
     - closed
   * - RX-19
     - The first floor period ran from frame 0 and held the 15 down frames
       of the chain's start, so it gave no update, and the first floors
       were set only at frame 2,666 (53 ms). Until then only the correlator
       opened jobs, and at -80 dBFS 3 of 24 bursts opened extra jobs.
     - low
     - The first period starts at the first frame in which either antenna
       is up.
     - model self-test of the first floors against the least clean sum
       (passes at c37cd63); ``burst`` unit tests (pass)
     - closed
   * - RX-20
     - The arrival bound depends on the in-channel SNR ``rho``, summed over
       both antennas on path 0, and no packet carries it: the level field is
       0 in version 1 and the slot statistics mix the burst with the rest of
       the slot. A message at 52 dB (bound 0.67 us) and one at 6 dB
       (35.8 us) look the same to the host, so only the testbench can apply
       the bound.
     - medium
     - Report an arrival quality in the message, for example ``|S_p|``
       against its floors as an 8-bit dB code, and state the bound in that
       code. Not done yet.
     - ``check_arrivals`` taking ``rho`` from that field, within 1 dB of the
       pin-measured value from 6 to 57 dB on every path (not yet written)
     - open
   * - RX-21
     - The bound takes a burst in the same channel as noise. With ship X
       30 dB above the floor on A and 16 dB on B, ship Y the reverse and one
       symbol later (14 dB SIR), Y's training moves path 1's estimate for X
       by a median of 2.9 to 3.2 steps and up to 6.5, against a bound of
       2.96 steps, so about half of such messages lie outside it (a
       floating-point check of the windowed tone sum, not the bit-exact
       chain).
     - medium
     - Limit the bound to messages with no other burst in the channel during
       the tone pass, or add a term of about ``32 sqrt(P_I / P_S)`` steps
       for a collision. Not done yet.
     - ``engine_rx15`` and ``rx3_two_sector`` with the arrival check, Y 1 and
       3 symbols late at 14 and 20 dB SIR (not yet written)
     - open
   * - RX-22
     - ``burst_detect`` reads the live dsp copies of the map and thresholds
       during its frame work, which now ends about 1,006 cycles after the
       frame's last word. An AIS entry that becomes IQ at another bin 300
       cycles after frame ``f``'s last word, with a job due in ``f``, gets an
       IQ job from ``f - 14`` where the model writes the AIS job, and the
       host receives bin 79's frames under bin 200. Threshold writes split a
       frame the same way.
     - medium
     - Latch the map's type and group bits and both thresholds at the
       frame's read-out start and use that copy for the frame's work. Not
       done yet.
     - ``burst`` unit test and a top-level run with map and threshold writes
       300 and 900 cycles after a frame's last word (not yet written)
     - open
   * - RX-23
     - Pass 2 of the engine notes still gave the flat tone tables and a grid
       without ``C_F``, and a later paragraph replaced both, so a check
       written from pass 2 would put clean arrivals 0.51 step early.
     - low
     - Pass 2 states the windowed tables and ``C_F`` once.
     - engine unit tests against the model, whose tables ``tools/gen_tables.py``
       writes for both (pass)
     - closed
   * - RX-24
     - The example of a fresh session number, one derived from the time of
       day, repeats within its resolution: a run that crashes after
       executing ``(43200, 1)`` and restarts within the second takes 43200
       again, and its first write is answered from the stored entry and
       never executed.
     - low
     - The example is 32 random bits, and the host treats a repeat flag on a
       command's first send as an error.
     - ``host_repeats`` case ``reuse``, a new run under the stored pair
       answered from the stored entry (passes)
     - closed
   * - CR-1
     - An extra 1PPS edge exactly half a period after a pulse (98,304 pairs
       under ``SIM_SHORT``), and no edge after it. The time base takes its
       marker as a pulse, because the marker spacing equals ``period_half``,
       but the monitor does not count the edge, because ``pin_age`` is one
       less than the spacing. The monitor declares the loss a period and
       1 ms after the pulse before, and the time base waits a period after
       the extra one, so for 98,064 pairs (about half a second at real
       length) STATUS shows the 1PPS lost without holdover and messages
       carry no holdover flag. With a spacing of 98,305 both rise in
       consecutive cycles.
     - low
     - The monitor's timer restarts at 1 at a counted edge, so it judges the
       same spacing as the marker rule. A marker sampled a pair after its pin
       edge, at a spacing of exactly half a period, still counts at the time
       base alone and leaves the same gap. Starting holdover at the
       monitor's loss in that case is not done.
     - ``stats_half_edge``: an edge exactly half a period after pulse 3 and
       none after it, the loss a period and 1 ms after that edge with
       holdover within 4 pairs (passes; failed with the loss 98,304 pairs
       early before the fix)
     - open
   * - CR-2
     - ``--structure`` checks only gray and sync rows. The three 1PPS
       synchronizers (``u_time_base.u_pps_sync`` and the captures'
       ``pps_sync``) are pin rows and are skipped, and the four
       synchronizers in ``osier_top`` that bring ``core_locked``,
       ``eth_locked``, ``rst_eth_rx`` and ``rst_eth_tx`` to dsp_clk are not
       in the crossing list. A synthesized pin-fed ``sync_bit`` whose first
       flop also drives a register passes (``cdc_check: PASS, 1
       crossing(s)``), and such a synchronizer cannot be listed as a sync
       row, which needs a source clock. A first-flop tap on any of these
       seven therefore passes CI.
     - low
     - A pin row whose flops keep ``async_reg`` gets the first-flop rule.
       The first flop of every ``async_reg`` chain that takes data, enable
       or reset from another clock, a pin or a PLL's ``LOCK`` must be named
       by a row from that source, and a netlist that keeps no
       ``async_reg`` fails. ``LOCK`` has no clock, so the two lock
       synchronizers and the ``por_dsp`` reset bridge are listed with
       source ``pin``. The synchronizers of ``rst_eth_rx`` and
       ``rst_eth_tx`` in ``osier_top`` feed only STATUS bits 12 and 13,
       which the host port fills from its own alive flags, so synthesis
       removes them and they have no row. ``make crossings`` on 841b9ea
       passes with 178 listed chains.
     - ``test_cdc_check`` cases ``cdc_pin_sync`` (a 1PPS-style pin
       synchronizer, a PLL lock synchronizer and reset bridge, and a level
       from another clock): the marker's first flop tapped fails,
       synthesized and routed, and the list without the level row fails as
       unlisted, where the check before the fix passed both. The good
       netlist passes ``--structure`` (passes)
     - closed
   * - CR-3
     - A job whose group never went high holds off every later burst of the
       group for 1,200 frames, at any level, because the group then never
       counts as low. In the ``burst`` testbench with the reset values, a
       two-byte AIS burst at -69 dBFS from frame 316 opens a peak job (start
       315) before the first floors are set at frame 1,349, and a one-slot
       burst at -60 dBFS from frame 1,416 rises inside the hold-off and is
       still high at its training peak, so it opens no job. With
       ``ENERGY_THRESHOLD`` 0xFFFF, as in the sensitivity runs, a two-byte and
       a one-slot burst at -76 dBFS, 500 frames apart, give one job. The RTL
       of 496da70 opened a job for the second burst by its peak in both cases
       (starts 1,415 and 1,199), and the RTL, the bit-exact model and the
       float model now agree on one job. A noise or data peak on a group that
       is not high thus hides every burst that starts within 990 frames after
       it, such as the next slot's burst when the peak came in the last 990
       frames of a slot.
     - medium
     - Let a rise inside the hold-off open a job when the group has not been
       high since the opening, because the energy detector then sees a burst
       that the open job did not (mended at cc722a3). A burst that does not
       lift the group is now told from the first burst by the engine's end
       notice: each AIS job returns the frame of the bit that ended its
       first good frame, or of its last decided bit, and a training peak
       that starts after that frame opens a job inside the hold-off. The
       latest peak that the hold-off ignored opens its job when the notice
       comes after it.
     - ``rx_weak_after_peak``: two 0.22 LSB bursts with 8 data bits on
       one entry at ``ENERGY_THRESHOLD`` 0xFFFF, from frames 1,352 and
       1,780, give two jobs and both messages (``_neg`` and
       ``_neg_rise`` expect a third job and a rise). ``burst_notice_*``
       drive notices into the detector alone, the kept peak included, and
       the receive self-test of the model checks the same scene.
       ``burst_hold`` keeps the detector's behaviour without notices
     - open until the listed tests pass on the routed RTL
   * - CR-4
     - The job rule still opens a second job for a burst near the threshold,
       although the specification now says one job whatever the burst's level.
       The ``burst`` testbench's burst with the training and a flag repeated
       in its data (generator seed 28) at -78 dBFS, with the reset values and
       floors set, rises on B (job start 727), falls below the 3 dB lower
       threshold in mid-burst, and its data peak then opens a second job on A
       (start 1,131). The same happens from -81 to -79 dBFS. The RTL, the
       bit-exact model and the float model agree.
     - low
     - Count a frame as low only after the group has stayed below the fall
       threshold for longer than the eight-frame window, for example 32 frames
       in a row, or state the limit and drop "whatever the burst's level". Not
       done yet.
     - ``burst_dip`` (-78 dBFS) gives one job on 8029c70 and two on
       05f202b. ``burst_dip_weak`` (-81 to -79 dBFS) gives two jobs on both,
       equal to the Jobs rule, because the group stays below the fall
       threshold for more than 32 frames in a row on both antennas in
       mid-burst (up to 273 frames on A and 137 on B at -81 dBFS), so it is
       a known miss
     - open
   * - CR-5
     - The job rule changed with no test that fails on the earlier RTL, and
       the ``burst`` testbench's own reference (``tests/unit/rx_burst_ref.h``)
       still counts a low frame with no high before it. None of the 13 cases
       of the ``burst`` tests tells the two rules apart, so all pass. On the
       case the change was made for, that testbench's data-peak burst at -76
       dBFS with ``ENERGY_THRESHOLD`` 0xFFFF after the first floors, the
       reference expects a second job (start 1,121) that the RTL and the
       bit-exact model do not write, so ``burst_reference`` and the RTL run
       both fail.
     - low
     - The reference takes the rule of the specification, and the case joins
       the ``burst`` tests. Not done yet.
     - ``burst_data_peaks`` and the top-level ``rx_data_peaks``, both
       passing on 8029c70. On the RTL of 496da70 the first writes 4, 3 and 4
       AIS jobs on entries 0 to 2 where 1, 1 and 2 are expected, and the
       second, as run at 8b643f6, reads JOBS 6 for 2 bursts
     - closed
   * - CR-6
     - Reset crossings still run through the global networks, whose delay
       nextpnr counts as 0 ns. The links of the job FIFO and pulse records
       take ``rst_dsp`` and ``rst_det``, and the export queue's link takes
       ``rst_det``, from the DCCAs' outputs. In the routed seed-8 image of
       55ddd56, ``cdc_check`` gives the det_clk to eth_tx_clk release of
       ``u_det.queue.link`` as 3.568 ns against 8.000 ns and passes it. With
       the global network at 4.5 ns, inside the 10.734 ns that *Clocks and
       resets*, Reset networks, allows ``rst_det``, the release arrives after
       8.07 ns, and the dsp_clk to det_clk release of the job FIFO (3.438 ns)
       exceeds its 9.765 ns bound once ``rst_dsp``'s network takes more than
       6.33 ns of its 7.479 ns. ``cdc_check`` passes such an arc where it
       fails an untimed one, and its ``cdc_global_reset`` case expects a
       bridge fed from the global network to pass. The same section says a
       crossing takes the bridge's output, which holds only for det_down. Its
       budget also counts only LSR loads, while in the same image 55 LUTs take
       ``rst_dsp``'s network and 36 take ``rst_det``'s, with some 700 and 870
       flip-flop inputs behind them.
     - medium
     - The links of the job FIFO, the pulse records and the export queue
       take ``rst_dsp_bridge`` and ``rst_det_bridge``, as det_down does, and
       ``cdc_check`` fails any crossing through a DCCA fed by a register or
       logic, in the synthesized and the routed netlist. Not done yet: the
       budget of a load behind logic, the period less its reported path.
     - ``test_cdc_check`` with ``cdc_global_reset`` (``u_core_follow`` on the
       global network fails, ``u_core_link`` on the bridge output passes);
       ``make crossings`` passes on the present netlist and fails on that of
       05f202b with three crossings through the DCCAs
     - open
   * - CR-7
     - The 2.000 ns bound from a reset bridge to its DCCA is left to the
       placer, because nothing holds the bridge's last flop beside its DCC. In
       the routed seeds 7 and 8 of 55ddd56 both DCCAs sit at X67/Y0. Seed 7
       placed ``rst_det_bridge``'s flop at X69/Y2 (1.444 ns), seed 8 at
       X69/Y27, where ``global_check`` fails ``rst_det`` at 2.381 ns while
       nextpnr meets det_clk at 78.36 MHz. A seed that meets every clock can
       thus fail the release on this placement alone.
     - medium
     - The floorplan fixes each bridge's last flop in the logic tile nearest
       the DCCA that nextpnr placed, a tile each.
     - ``global_check`` on the ten routed seeds of b181488, all passing
       (1.449 and 1.583 ns on seed 5, ``runs/pnr-b181488.md``)
     - closed
   * - CR-8
     - ``cdc_check`` follows the output of a DCCA fed by a register only into
       flip-flops and through LUT logic, so a crossing into any other cell
       passes. In ``cdc_global_reset`` with ``u_core_follow`` replaced by a
       16 x 4 LUT RAM on core_clk that is written only while ``rst_other`` is
       low, synthesis puts ``rst_other`` through a LUT into the ``WRE`` input
       of ``TRELLIS_DPR16X4`` ``table_mem.0.0``, and ``cdc_check
       --structure`` reports "no crossing runs through them" and "PASS, 4
       crossing(s)". Block RAM, multiplier and I/O register ports are
       skipped the same way. In the synthesized netlist of the RTL of
       35d7fa1 the only such loads of either global reset are the nine
       ``WRE`` inputs of ``u_stats.queue``, on dsp_clk, so the present
       design has no such crossing.
     - low
     - Every load of such a DCCA is judged by the clock of the cell that
       samples it: flip-flops, LUT RAM write ports in the synthesized and
       the routed netlist, DP16KD and PDPW16KD ports, multiplier register
       inputs, enables and resets, I/O registers and clock cell controls. A
       load whose sampling clock the check cannot tell fails.
     - ``test_cdc_check``: ``test_global_reset_into_lut_ram`` on
       ``cdc_global_lut_ram`` fails synthesized and routed, the retyped
       block RAM, multiplier and I/O register loads fail and pass on their
       own clock, an unknown load fails (67c4ad5, passing). ``make
       crossings`` on the RTL of 3624e9b passes, with the nine ``WRE``
       loads judged on dsp_clk.
     - closed
   * - CR-9
     - ``pnr_check`` checks each block RAM and multiplier only against the
       column span of its RAM group, while the floorplan gives the
       multipliers four regions. The engines' column of DSP blocks (69 to
       77 in the present seeds) and the centre columns left of it are not
       told apart, and a multiplier that no group names, such as
       ``u_stats.product_high``, which the floorplan puts with the centre's,
       is not checked at all. A routed netlist with ``u_burst``'s dsp_clk
       multiplier in ``X69/Y10/MULT18_1`` beside an engine multiplier in
       ``MULT18_0`` of the same block, an engine multiplier at ``X40/Y58``
       and ``u_stats.product_high`` at ``X110/Y58`` gives no floorplan
       problem. The shared block is then timed on one clock for both, the
       case that the engines' region was made for, and the refinement that
       moved RAMs out of their regions can do the same to multipliers.
     - medium
     - A block that holds registered multipliers of two clocks is failed by
       ``cdc_check``'s multiplier rule on the routed image, because one of
       them must take its registers from ``CLK1`` to ``CLK3``. Not done yet:
       ``pnr_check`` does not check the multiplier regions themselves.
     - ``test_cdc_check`` case ``cdc_dsp_share`` (fails a shared block);
       ``pnr_check`` on a routed netlist edited to place ``u_burst``'s
       multiplier in an engine block (not yet written)
     - open
   * - CR-10
     - Two figures of the Jobs rule do not follow from the burst. A one-slot
       burst with its ramps is 240 bits and up to the four stuffing bits of
       the slot's buffer, 1,250 to 1,271 frames. With the next burst 1,321
       frames after its start, 40 nautical miles nearer, the gap is 71 to 50
       frames, not about 80, and the eight-frame sum of a strong burst stays
       above the fall threshold for up to seven of them. The margin over the
       32 frames is then about 11 frames rather than about 48. Likewise the
       1,200 frames do not cover a one-slot message with its ramps. The
       hold-off of a job opened in the ramp-up ends some 40 to 70 frames
       before the burst does, so a rise on an antenna near its threshold in
       the end flag or the ramp-down can open a second job, whose hold-off
       then reaches over the next slot's burst.
     - low
     - The Jobs rule states the gap and the hold-off's end from the burst
       format. Not done yet: whether the hold-off must reach the end of the
       longest one-slot burst.
     - ``burst`` case of a one-slot burst with four stuffing bits, strong on
       A and near the threshold on B, and the next burst 1,321 frames after
       it, one job for each (not yet written)
     - open
   * - CR-11
     - The rise in the hold-off opens a second job for a burst near the
       threshold whose training peak opened the first, although the
       specification says one job for one AIS burst. In the ``burst_intent``
       case ``peak_window`` the weak -79 dBFS burst on bin 87 opens its job
       by its training peak, and the group then turns high on B in its data
       and opens a third AIS job (start 1,013), so the case's intent "the
       energy job and one opened by the peak" fails. In the same chain scene
       (noise -50 dBFS on both antennas, reset thresholds, floors set) an
       ordinary one-slot burst on bin 79 from frame 700, generator seeds 51
       to 54, opens a peak job (start 698 or 699) and, in 6 of the 16 runs
       at -83 to -80 dBFS, a second job when the group first turns high in
       its data: seed 54 at -83 dBFS with start
       1,036, seed 51 at -81 dBFS 727 frames after the opening with start
       1,628. The RTL of 0d3ef9a writes the same records as the bit-exact
       model. With the floors of 0d3ef9a and the rise exception taken out
       of the model, none of the 24 runs at -84 to -79 dBFS gives two jobs,
       and ``peak_window`` gives two on bin 87. Such a job starts in
       mid-message, so it holds a context for nothing, and its own hold-off
       reaches over the next slot's burst.
     - medium
     - Mended at cc722a3 by another rule than the suggestion, which would
       have hidden a burst that starts within a slot of a weak one. While
       the group has not been high, the 32-frame count runs on frames below
       the fall threshold, and only a rise on an antenna that reached it
       opens a job, so a burst whose sum lies just under the rise threshold
       never makes its antenna quiet.
     - ``burst_peak_window`` (bin 87 gives two jobs) and ``burst_quiet``
       (``quiet_never``) pass at 7c4e56f. The ``burst`` cases of the
       ordinary burst at -83, -81 and -80 dBFS were not written
     - open
   * - CR-12
     - The rise exception lets a frame below on one antenna admit a rise on
       the other, so an antenna whose floors or enable arrive in
       mid-burst opens a second job for the same burst. In the ``burst``
       testbench from the reset, with A down at frames 116 to 125 of the
       first floor period, B's floors are set at frame 1,349 and A's only
       at 2,682. A -60 dBFS burst on A alone (bin 81, seed 61) from frame
       2,350 opens a job by its training peak (start 2,349) while B is
       below, and A's first floors at 2,682 lift the group and open a
       second job (start 2,674). Likewise, in a case with two quiet floor
       periods ahead and slots of 600 frames, with B down at frames 700 to
       709, a burst from frame 1,000 at -80 dBFS on A and -60 dBFS on B
       opens a job by A's peak (start 999) and a second one when B is
       enabled at frame 1,850 (start 1,842). The units note's
       "nor does its rise when the first floors are set in mid-burst" does
       not hold for the first case. The RTL equals the bit-exact model in
       both, and neither opens a second job under the rule of b8ce4c4.
     - low
     - Mended at cc722a3: the quiet state is kept per antenna and a rise
       opens a job only on an antenna that has itself been quiet since the
       opening.
     - ``burst_quiet`` (``quiet_late_a``, A down until mid-burst and high
       when enabled) and ``burst_below_rise`` (``rise_at_floors``) pass at
       7c4e56f. The case with A's first floors set in mid-burst was not
       written
     - open
   * - CR-13
     - The new floors lie about 2.5 dB higher against the noise, which moves
       the CR-4 band up with the threshold, and ``burst_dip`` now fails. In
       its scene the head's ``f16(H >> 3)`` goes from 0x0090 and 0x00AA
       (B, A) at b8ce4c4 to 0x0106 and 0x0124. The -78 dBFS burst with the
       training repeated in its data (seed 28) rises only in mid-burst (job
       start 815, where b8ce4c4 gave one job at 727), falls below the fall
       threshold for 32 frames and its data peak opens a second job (start
       1,131). The RTL of 0d3ef9a writes both jobs, equal to the bit-exact
       model, so ``burst_dip`` fails on its count of AIS jobs whatever its
       reference, and the README's "``burst_dip`` passes at -78 dBFS" is no
       longer true. The bursts of ``burst_dip_weak`` (-81 to -79 dBFS) now
       give one job each, opened by the training peak without a rise.
     - low
     - The -78 dBFS burst stays in the known miss ``burst_dip_weak`` with
       -77 and -76 dBFS, and ``burst_dip`` now runs the dip at -75.8 dBFS,
       where one energy job with a dip still occurs. The CR-4 band itself
       is not mended.
     - ``burst_dip`` passes and ``burst_dip_weak`` fails (known miss) at
       7c4e56f
     - open
   * - CR-14
     - The noise-run figures in the documents cannot be made again and do
       not agree with the commit that gives them. The commit message of
       0d3ef9a says floors at 0.24 to 0.35 of the mean and a least of
       0.037, while the units note and the ``ENERGY_THRESHOLD`` row say
       0.25 to 0.42 and 0.04 to 0.12 for the same run. No script or run
       record in the repository makes either. A 40,000-frame noise run of
       the bit-exact detector at 2 LSB rms on each part (eight entries,
       both antennas, reset thresholds, three seeds) gives ``H`` at 0.27 to
       0.49 of the mean and noise peaks 4.3 to 5.4 dB below the threshold,
       not 3.5 dB. The detector's readings still say that only the peak is
       an exception in the hold-off, and that only a period with no
       qualifying ``E`` leaves ``H``, where a period with either least not
       set now does.
     - low
     - The figures are now those of the noise check in ``rx_model``
       (seed 11, eight entries, 40,000 frames), and the readings name the
       rise exception and the two leasts. Its bound of 0.2 of the mean is
       missed (``rx_noise_floors``, a known miss).
     - ``rx_model`` passes at 0b8c0d3 (no job, noise 2.56 dB below the
       threshold), ``rx_noise_floors`` fails (0.186)
     - closed

   * - CR-15
     - The end notice named the last frame read by its step, some 73 frames
       after the bit that ended the frame. On the bit-exact model of one
       168-bit burst (job start 1,056) the notice gave 2,349 where the
       frame of the deciding step's bit is 2,275, so a weak burst starting
       within those frames of the end stayed in the hold-off.
     - medium
     - ``X`` is the frame of ``t_(0,k-14)`` of the step that reports the
       first good frame, or of the last step, in the specification, the
       model and the RTL.
     - ``rx_weak_after_peak`` (fails with the older ``X``, passes at
       bce216e); the decode testbench compares each notice with the
       model's and fails on a planted ``k - 13``. Holding ``X`` at the
       first good frame while the reporter is busy for a whole step is
       not exercised by any case
     - open until the listed tests pass on the routed RTL
   * - CR-16
     - The hold-off keeps only its latest ignored peak. In the burst
       testbench, a training peak on A (start 657) and a later peak on B
       (start 957) both lie after ``X = 600`` and the notice comes in frame
       1,250; only the job at 957 is written. When that later peak is a
       data peak, its context finds no start flag and the message is lost.
       This needs a notice more than some 450 frames late.
     - low
     - Keep up to four ignored peaks per group and open the earliest that
       lies after ``X``. Not done.
     - ``burst_notice_kept_training`` (fails, a known miss)
     - open
   * - CR-17
     - The 64-bit run-on after a good frame ends the other paths, so in a
       two-sector collision of a 72-bit message strong on A and a 168-bit
       one strong on B in one slot, path 2 stops 96 bits before its own end
       flag and only one message is decoded, against RX-3. With the good
       frame now reported at its path's end the run-on only bounds how
       long a context is held.
     - medium
     - Stop only the paths that hold the reported frame's antenna, and let
       the other single-antenna path run to its own end. Not done: the
       rule is the specification's, and the bit-exact model with a 400-bit
       run-on decodes both messages.
     - ``engine_runon`` (fails, a known miss)
     - open
   * - CR-18
     - The time base's compares against the pulse count are taken a cycle
       ahead, and their pulse-cycle terms were never exercised: a planted
       swap of one of them passed every statistics test.
     - low
     - ``stats_utc_edge`` and ``stats_utc_edge_holdover`` put UTC writes one
       cycle before, in and after the cycle of a real and a virtual pulse.
       The planted swap fires the stale-compare assertion, and three more
       plants are caught by the assertions or the outcome. The same case
       found that in holdover the epoch number steps by two from the last
       anchored epoch, so after a write that changes the even pulses it
       falls behind the pulse count (``stats_utc_holdover_epochs``).
     - ``stats_utc_edge`` and ``stats_utc_edge_holdover`` pass;
       ``stats_utc_holdover_epochs`` fails, a known miss
     - open
   * - CR-19
     - Notices made after a dsp reset, by a report under way or by
       scheduler drops while ``ring_ok`` waits for its 1,008 frames, pass
       the crossing reset and reach the detector, where the documents said
       that none is given. The detector discards them, because no job of
       the group has been written since the reset. Found by reading.
     - low
     - The documents now say what happens. No change to the RTL.
     - none written
     - open
   * - CR-20
     - A job that a full job FIFO drops, every job written during a det
       reset among them, gives no notice and keeps the 1,200-frame
       hold-off with no ``X``, so a weak burst after its message is held
       off. Found by reading.
     - low
     - Have the detector take a dropped job's start as its ``X``. Not
       done; the specification states the limit.
     - none written
     - open
   * - CR-21
     - ``flow/synth.py`` counts a synchronous reset class by the name of
       its R net before the flip-flops are legalised. It leaves out the
       clock, the reset's polarity and the enable of an enable-over-reset
       flip-flop, which gets an LSR of its own (R and the enable). So
       classes of one to three flip-flops stay on LSR: 14 of 22 in
       ``tests/cases/small_resets.sv``, and 10 flip-flops in 4 classes of
       the image, 2 of them in one-flop synchronous classes of
       ``u_burst``.
     - low
     - Group by clock, R and their polarities, and by the enable for an
       enable-over-reset flip-flop, or count the LSR nets after
       legalisation. Not done in this layout's flow.
     - ``small_resets`` (fails, a known miss)
     - open
   * - CR-22
     - If ``synth_ecp5`` had no ``map_ffs`` label, ``flow/synth.py`` would
       finish with status 0 and write no netlist, and ``make synth`` would
       mark the stage done. Shown on a copy of the pass with the label
       renamed.
     - low
     - The recipe now fails without a netlist and a statistics file
       (``test -s``). The script itself still does not fail when it finds
       no synchronous flip-flop before the mapping.
     - none written
     - open
   * - CR-23
     - ``flow/synth.py`` leaves through ``os._exit``, which drops the
       buffered end of ``yosys.log`` (the statistics command line and the
       closing summary). ``osier.json`` and ``stat.txt`` are whole.
     - low
     - Flush the C streams before leaving. Not done in this layout's flow.
     - none written
     - open
   * - CR-24
     - The ``pulse_cross`` test kept records at least 32 cycles apart, so
       the selection of the record that the write step will hold, for a
       record one or two cycles after another, was never used: a mutant
       without it passed every row.
     - low
     - A row with records 1 to 3 cycles apart, checked cycle by cycle
       against the earlier unit fed two cycles late. The mutant fails it.
     - ``pulse_cross_close_records`` passes
     - closed
   * - CR-25
     - The window of ``pulse_cross_det_release`` was given as the first
       five cycles after the dsp end leaves the crossing reset, which is
       the earlier unit's. For the present unit it is a record entering
       the time base about four cycles before to two after that release.
     - low
     - The known-miss text and the README give the present window.
     - ``pulse_cross_det_release`` (fails, a known miss)
     - open
   * - CR-26
     - ``make ooc`` still runs plain ``synth_ecp5`` and does not key on
       ``flow/synth.py``, so the figures out of context no longer come
       from the image's synthesis. Found by reading.
     - low
     - Run the units out of context through ``flow/synth.py``. Not done;
       the README says so.
     - none written
     - open

Rechecked without fault, with the figures in the specification: the PLL
settings, the named clock and PLL input pins against the Trellis database,
the slot arithmetic and the statistics record's frame field at +/-100 ppm,
the ring slack and context count, the EBR and multiplier budgets of each
antenna's chain, and the export load with the host interface's packet
formats.
