// Pair and frame counters, 1PPS tracking and the slot grid of the dsp domain.
module time_base #(
  parameter bit        SIM_SHORT     = 1'b0,
  parameter int        MARKER_LAG    = 0,        // cycles from pair_count to the trim output pair
  parameter int        MARKER_WINDOW = 16,       // wait for the other antenna's marker
  parameter int        HOLD_FRAMES   = 8,        // a slot start stays shown this long
  parameter bit [15:0] BASE          = 16'h0040,
  parameter int        START_FRAME   = 0,        // frame number at reset, tests near a wrap
  parameter int        LATE_FRAMES   = 64        // a marker later than this in slot 0 restarts it
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        pps_async,       // GNSS 1PPS pin
  input  logic        a_pps,
  input  logic        a_up,
  input  logic        b_pps,
  input  logic        b_up,

  output logic [31:0] pair_count,
  output logic [31:0] frame,

  output logic [31:0] slot_start,
  output logic [7:0]  slot_number,
  output logic [31:0] epoch_number,
  output logic [31:0] pps_period,
  output logic [31:0] pulse_count,
  output logic [31:0] pulse_pair,      // marker pair of pulse_count on the reference time line
  output logic        pps_lost,
  output logic        holdover,
  output logic        ref_b,
  output logic [15:0] marker_skew,
  output logic [31:0] span_pairs,      // reference antenna, up to SPAN_SECONDS periods
  output logic [31:0] span_info,       // 16 antenna, 4:0 periods in span_pairs

  input  logic        bus_req,
  input  logic [15:0] bus_addr,
  input  logic        bus_write,
  input  logic [31:0] bus_wdata,
  output logic        bus_ack,
  output logic [31:0] bus_rdata,
  output logic        bus_err
);

  localparam int FRAMES_PER_EPOCH = SIM_SHORT ? 192 : 100000;
  localparam int SLOTS_PER_EPOCH  = SIM_SHORT ? 3 : 75;
  localparam int PPS_PAIRS        = SIM_SHORT ? 196608 : 102400000;
  // 1 ms, scaled with the period and rounded up to a power of two when short
  localparam int LATE_PAIRS       = SIM_SHORT ? 256 : 102400;
  localparam int SLOT_QUOTIENT    = FRAMES_PER_EPOCH / SLOTS_PER_EPOCH;
  localparam int SLOT_REMAINDER   = FRAMES_PER_EPOCH % SLOTS_PER_EPOCH;
  localparam int FIRST_OFFSET     = SLOT_QUOTIENT + ((SLOT_REMAINDER != 0) ? 1 : 0);
  localparam int PERIOD_TOLERANCE = PPS_PAIRS / 64;
  localparam int SPAN_SECONDS     = 16;
  localparam logic [31:0] FRAME_ZERO = 32'(START_FRAME);
  localparam logic [31:0] PAIR_ZERO  = 32'(START_FRAME) << 11;

  // PAIR AND FRAME COUNTERS
  logic [31:0] frame_previous;

  always_ff @(posedge clk)
    if (rst) begin
      pair_count     <= PAIR_ZERO;
      frame          <= FRAME_ZERO;
      frame_previous <= FRAME_ZERO - 32'd1;
    end else begin
      pair_count <= pair_count + 32'd1;
      if (pair_count[10:0] == 11'h7FF) begin
        frame          <= frame + 32'd1;
        frame_previous <= frame;
      end
    end

  // PIN PULSE MONITOR
  // Only an edge that counts as a pulse restarts the loss timer, so an extra
  // edge between pulses cannot put off the loss. Its limits come from the
  // period in use below. The timer restarts at 1, so at the next edge it
  // holds the edge spacing that the marker rule judges.
  logic        pin_level, pin_last;
  logic        pin_seen;
  logic        pin_counts;
  logic        pin_unmarked;     // a counted edge that no pulse has followed yet
  logic [31:0] pin_age;
  logic [31:0] period_half;
  logic [31:0] virtual_limit;
  logic        pulse_taken;

  sync_bit u_pps_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (pps_async),
    .q   (pin_level)
  );

  assign pin_counts = pin_level && !pin_last && (!pin_seen || pin_age >= period_half);

  always_ff @(posedge clk)
    if (rst) begin
      pin_last     <= 1'b0;
      pin_seen     <= 1'b0;
      pin_unmarked <= 1'b0;
      pin_age      <= '0;
      pps_lost     <= 1'b0;
    end else begin
      pin_last <= pin_level;
      if (pulse_taken)
        pin_unmarked <= 1'b0;
      if (pin_counts) begin
        pin_seen     <= 1'b1;
        pin_unmarked <= 1'b1;
        pin_age      <= 32'd1;
        pps_lost     <= 1'b0;
      end else begin
        if (pin_age != 32'hFFFF_FFFF)
          pin_age <= pin_age + 32'd1;
        if (pin_age >= virtual_limit)
          pps_lost <= 1'b1;
      end
    end

  // MARKER WINDOW
  // The first marker of a pulse opens a short window for the other
  // antenna's marker, so a reference that dies just before the pulse is
  // replaced by the other antenna corrected by the measured skew.
  logic        a_event, b_event;
  logic [31:0] marker_pair;
  logic        window_open;
  logic [7:0]  window_timer;
  logic        window_a, window_b;
  logic [31:0] window_a_pair, window_b_pair;
  logic        window_close;

  assign a_event      = a_pps && a_up;
  assign b_event      = b_pps && b_up;
  assign marker_pair  = pair_count - 32'(MARKER_LAG);
  assign window_close = window_open && ((window_a && window_b) || window_timer == 8'd0);

  always_ff @(posedge clk)
    if (rst) begin
      window_open  <= 1'b0;
      window_timer <= '0;
      window_a     <= 1'b0;
      window_b     <= 1'b0;
    end else if (window_close) begin
      window_open <= 1'b0;
      window_a    <= 1'b0;
      window_b    <= 1'b0;
    end else begin
      if (window_open)
        window_timer <= window_timer - 8'd1;
      else if (a_event || b_event) begin
        window_open  <= 1'b1;
        window_timer <= 8'(MARKER_WINDOW - 1);
      end
      if (a_event && !window_a) begin
        window_a      <= 1'b1;
        window_a_pair <= marker_pair;
      end
      if (b_event && !window_b) begin
        window_b      <= 1'b1;
        window_b_pair <= marker_pair;
      end
    end

  // MARKERS, PERIODS AND SKEW
  logic [31:0] marker_a, marker_b;
  logic        have_a, have_b;
  logic [31:0] period_a, period_b;
  logic [31:0] skew;
  logic        decided;
  logic [31:0] decided_pair;
  logic        decided_a, decided_b;
  logic [31:0] decided_a_pair, decided_b_pair;

  always_ff @(posedge clk)
    if (rst) begin
      marker_a <= '0;
      marker_b <= '0;
      have_a   <= 1'b0;
      have_b   <= 1'b0;
      period_a <= '0;
      period_b <= '0;
      skew     <= '0;
      decided  <= 1'b0;
    end else begin
      decided <= window_close;
      if (window_close) begin
        if (window_a) begin
          marker_a <= window_a_pair;
          have_a   <= 1'b1;
          if (have_a)
            period_a <= window_a_pair - marker_a;
        end
        if (window_b) begin
          marker_b <= window_b_pair;
          have_b   <= 1'b1;
          if (have_b)
            period_b <= window_b_pair - marker_b;
        end
        if (window_a && window_b)
          skew <= window_b_pair - window_a_pair;
        decided_pair   <= window_a ? window_a_pair : window_b_pair - skew;
        decided_a      <= window_a;
        decided_b      <= window_b;
        decided_a_pair <= window_a_pair;
        decided_b_pair <= window_b_pair;
      end
    end

  assign ref_b       = !a_up;
  assign pps_period  = ref_b ? period_b : period_a;
  assign marker_skew = skew[15:0];

  // PERIOD IN USE
  logic [31:0] period_seen;
  logic [31:0] period_error;
  logic [31:0] period_used;

  always_ff @(posedge clk)
    if (rst) begin
      period_seen   <= 32'(PPS_PAIRS);
      period_error  <= '0;
      period_used   <= 32'(PPS_PAIRS);
      period_half   <= 32'(PPS_PAIRS / 2);
      virtual_limit <= 32'(PPS_PAIRS + LATE_PAIRS);
    end else begin
      period_seen   <= pps_period;
      period_error  <= (pps_period >= 32'(PPS_PAIRS)) ? pps_period - 32'(PPS_PAIRS)
                                                      : 32'(PPS_PAIRS) - pps_period;
      period_used   <= (period_error <= 32'(PERIOD_TOLERANCE)) ? period_seen : 32'(PPS_PAIRS);
      period_half   <= period_used >> 1;
      virtual_limit <= period_used + 32'(LATE_PAIRS);
    end

  // PULSES
  logic        have_pulse;
  logic        virtual_last;
  logic [31:0] last_pair;
  assign pulse_pair = last_pair;
  logic [31:0] last_frame;
  logic [31:0] pulse_age;
  logic        epoch_parity;     // pulses whose count has this parity are even seconds
  logic        utc_pending;
  logic        utc_parity;
  logic [31:0] utc_base;
  logic        pulse_increment;
  logic        count_parity_next;
  logic        utc_named;            // parity that a UTC setting names for the next pulse
  logic        utc_named_due;
  logic [31:0] decided_frame;
  logic [31:0] decided_delta;
  logic        marker_new, marker_replace;
  logic        virtual_due;
  logic        anchor;
  logic [31:0] anchor_frame;
  logic [31:0] anchor_count;

  // the marker is less than a frame old, so its low bits tell its frame
  assign decided_frame = (decided_pair[10:0] > pair_count[10:0]) ? frame_previous : frame;
  assign decided_delta = decided_pair - last_pair;

  // classify one cycle after the decision to keep the compares short
  logic        class_new, class_replace;
  logic [31:0] class_pair, class_frame;
  logic        class_a, class_b;
  logic [31:0] class_a_pair, class_b_pair;

  always_ff @(posedge clk)
    if (rst) begin
      class_new     <= 1'b0;
      class_replace <= 1'b0;
    end else begin
      class_new     <= decided && (!have_pulse || decided_delta >= period_half);
      class_replace <= decided && have_pulse && decided_delta < period_half && virtual_last;
      class_pair    <= decided_pair;
      class_frame   <= decided_frame;
      class_a       <= decided_a;
      class_b       <= decided_b;
      class_a_pair  <= decided_a_pair;
      class_b_pair  <= decided_b_pair;
    end

  assign marker_new     = class_new;
  assign marker_replace = class_replace;

  // the UTC setting takes effect at the pulse it names
  logic [31:0] pulse_count_plus_one;   // kept beside pulse_count to avoid an adder
  logic [31:0] pulse_count_plus_two;   // for the UTC compares of the cycle after a pulse
  logic        virtual_ready;
  logic        period_passed;
  logic        virtual_entry;
  logic [1:0]  pulse_settle;           // pulse_age is stale for two cycles after a pulse
  logic [31:0] virtual_frame_step;

  assign count_parity_next = utc_named_due ? utc_named : epoch_parity;
  assign pulse_increment   = marker_new || virtual_due;
  assign pulse_taken       = marker_new || marker_replace || virtual_due;

  // Holdover starts when the monitor declares the loss. Markers that stop
  // while the pin still pulses, with both antennas down, start it only when
  // the last pulse is a period plus 1 ms old and an edge has counted since,
  // so the marker timer never runs ahead of the monitor at a real loss.
  assign virtual_entry = pps_lost ? period_passed : virtual_ready && pin_unmarked;
  assign virtual_due   = have_pulse && (holdover ? virtual_ready : virtual_entry)
                         && !decided && !class_new && !class_replace && pulse_settle == 2'd0;

  always_ff @(posedge clk)
    if (rst) begin
      have_pulse           <= 1'b0;
      virtual_last         <= 1'b0;
      holdover             <= 1'b0;
      last_pair            <= '0;
      last_frame           <= FRAME_ZERO;
      pulse_count          <= '0;
      pulse_count_plus_one <= 32'd1;
      pulse_count_plus_two <= 32'd2;
      pulse_age            <= '0;
      pulse_settle         <= 2'd0;
      virtual_ready        <= 1'b0;
      period_passed        <= 1'b0;
      virtual_frame_step   <= '0;
      anchor               <= 1'b0;
      anchor_frame         <= FRAME_ZERO;
      anchor_count         <= '0;
    end else begin
      pulse_age          <= pair_count - last_pair;
      virtual_ready      <= pulse_age >= virtual_limit;
      period_passed      <= pulse_age >= period_used;
      virtual_frame_step <= (32'(last_pair[10:0]) + period_used) >> 11;
      anchor             <= 1'b0;
      if (pulse_settle != 2'd0)
        pulse_settle <= pulse_settle - 2'd1;

      if (marker_new || marker_replace) begin
        have_pulse    <= 1'b1;
        virtual_last  <= 1'b0;
        holdover      <= 1'b0;
        last_pair     <= class_pair;
        last_frame    <= class_frame;
        pulse_settle  <= 2'd3;
        anchor_frame  <= class_frame;
        if (marker_new) begin
          pulse_count          <= pulse_count_plus_one;
          pulse_count_plus_one <= pulse_count_plus_two;
          pulse_count_plus_two <= pulse_count_plus_two + 32'd1;
          anchor_count         <= pulse_count_plus_one;
          anchor               <= ((pulse_count[0] ^ 1'b1) == count_parity_next);
        end else begin
          anchor_count <= pulse_count;
          anchor       <= (pulse_count[0] == epoch_parity);
        end
      end else if (virtual_due) begin
        // holdover keeps the predicted grid, so a virtual pulse moves no slot
        virtual_last         <= 1'b1;
        holdover             <= 1'b1;
        last_pair            <= last_pair + period_used;
        last_frame           <= last_frame + virtual_frame_step;
        pulse_count          <= pulse_count_plus_one;
        pulse_count_plus_one <= pulse_count_plus_two;
        pulse_count_plus_two <= pulse_count_plus_two + 32'd1;
        pulse_settle         <= 2'd3;
      end
    end

  // MARKER SPANS
  // Each antenna keeps the pair counts of its last 16 counted markers, so
  // the host can scale a second by the span of 16 periods, which holds a
  // sixteenth of the quantization of one marker. A gap in the markers, with
  // the antenna down or the pulse virtual, starts the history again, and
  // the span last formed stays shown meanwhile.
  logic [31:0] history_a [SPAN_SECONDS];
  logic [31:0] history_b [SPAN_SECONDS];
  logic [3:0]  history_next_a, history_next_b;
  logic [4:0]  history_depth_a, history_depth_b;
  logic [31:0] oldest_a, oldest_b;
  logic [31:0] span_a, span_b;
  logic [4:0]  seconds_a, seconds_b;
  logic        push_a, push_b;

  assign push_a   = (marker_new || marker_replace) && class_a;
  assign push_b   = (marker_new || marker_replace) && class_b;
  assign oldest_a = history_a[(history_depth_a == 5'(SPAN_SECONDS)) ? history_next_a : 4'd0];
  assign oldest_b = history_b[(history_depth_b == 5'(SPAN_SECONDS)) ? history_next_b : 4'd0];

  always_ff @(posedge clk) begin
    if (push_a) history_a[history_next_a] <= class_a_pair;
    if (push_b) history_b[history_next_b] <= class_b_pair;
  end

  always_ff @(posedge clk)
    if (rst) begin
      history_next_a  <= '0;
      history_next_b  <= '0;
      history_depth_a <= '0;
      history_depth_b <= '0;
      span_a          <= '0;
      span_b          <= '0;
      seconds_a       <= '0;
      seconds_b       <= '0;
    end else begin
      if (push_a) begin
        history_next_a <= history_next_a + 4'd1;
        if (history_depth_a != 5'(SPAN_SECONDS))
          history_depth_a <= history_depth_a + 5'd1;
        if (history_depth_a != 5'd0) begin
          span_a    <= class_a_pair - oldest_a;
          seconds_a <= history_depth_a;
        end
      end
      if (push_b) begin
        history_next_b <= history_next_b + 4'd1;
        if (history_depth_b != 5'(SPAN_SECONDS))
          history_depth_b <= history_depth_b + 5'd1;
        if (history_depth_b != 5'd0) begin
          span_b    <= class_b_pair - oldest_b;
          seconds_b <= history_depth_b;
        end
      end

      if (!a_up || virtual_due) begin
        history_next_a  <= '0;
        history_depth_a <= '0;
      end
      if (!b_up || virtual_due) begin
        history_next_b  <= '0;
        history_depth_b <= '0;
      end
    end

  assign span_pairs = ref_b ? span_b : span_a;
  assign span_info  = {15'd0, ref_b, 11'd0, ref_b ? seconds_b : seconds_a};

  // PREDICTED EPOCH START
  // Two registered steps; the result is read only at the start of an
  // epoch's last slot, long after the pulse that changes it.
  logic [31:0] predicted_epoch;
  logic [31:0] predicted_span;
  logic [31:0] predicted_offset;
  logic [31:0] epoch_start;

  logic        next_pulse_even;

  always_ff @(posedge clk)
    if (rst) begin
      next_pulse_even  <= 1'b0;
      predicted_span   <= 32'(PPS_PAIRS);
      predicted_offset <= '0;
      predicted_epoch  <= FRAME_ZERO + 32'(FRAMES_PER_EPOCH);
    end else begin
      next_pulse_even  <= (pulse_count[0] ^ 1'b1) == count_parity_next;
      predicted_span   <= next_pulse_even ? period_used : period_used << 1;
      predicted_offset <= (32'(last_pair[10:0]) + predicted_span) >> 11;
      predicted_epoch  <= have_pulse ? last_frame + predicted_offset : epoch_start + 32'(FRAMES_PER_EPOCH);
    end

  // SLOT SEQUENCER
  // next_start is derived two cycles after any change, so advances wait for
  // it through sequence_hold.
  logic [31:0] current_start;
  logic [7:0]  current_slot;
  logic [31:0] current_epoch;
  logic [31:0] next_start;
  logic [7:0]  next_slot;
  logic [31:0] next_epoch;
  logic [31:0] offset_base;
  logic [7:0]  offset_remainder;
  logic [31:0] slot_offset;
  logic [1:0]  sequence_hold;
  logic        advance;
  logic [7:0]  following_slot;
  logic        anchor_late;
  logic [8:0]  remainder_sum;

  assign advance          = sequence_hold == 2'd0 && $signed(frame - next_start) >= 0 && !anchor;
  assign following_slot   = (next_slot == 8'(SLOTS_PER_EPOCH - 1)) ? 8'd0 : next_slot + 8'd1;
  assign anchor_late      = current_slot == 8'd0 && (anchor_frame - current_start) < 32'(FIRST_OFFSET)
                            && (anchor_frame - current_start) <= 32'(LATE_FRAMES);
  assign remainder_sum    = 9'(offset_remainder) + 9'(SLOT_REMAINDER);

  always_ff @(posedge clk)
    if (rst) begin
      current_start    <= FRAME_ZERO;
      current_slot     <= '0;
      current_epoch    <= '0;
      epoch_start      <= FRAME_ZERO;
      next_slot        <= 8'd1;
      next_epoch       <= '0;
      offset_base      <= 32'(SLOT_QUOTIENT);
      offset_remainder <= 8'(SLOT_REMAINDER);
      sequence_hold    <= 2'd3;
    end else begin
      if (sequence_hold != 2'd0)
        sequence_hold <= sequence_hold - 2'd1;

      if (anchor) begin
        if (!anchor_late) begin
          current_start <= anchor_frame;
          current_slot  <= 8'd0;
        end
        current_epoch    <= anchor_count;
        epoch_start      <= anchor_frame;
        next_slot        <= 8'd1;
        next_epoch       <= anchor_count;
        offset_base      <= 32'(SLOT_QUOTIENT);
        offset_remainder <= 8'(SLOT_REMAINDER);
        sequence_hold    <= 2'd3;
      end else if (advance) begin
        current_start <= next_start;
        current_slot  <= next_slot;
        current_epoch <= next_epoch;
        if (next_slot == 8'd0)
          epoch_start <= next_start;
        next_slot     <= following_slot;
        if (following_slot == 8'd0) begin
          next_epoch <= next_epoch + 32'd2;
        end else if (following_slot == 8'd1) begin
          offset_base      <= 32'(SLOT_QUOTIENT);
          offset_remainder <= 8'(SLOT_REMAINDER);
        end else if (remainder_sum >= 9'(SLOTS_PER_EPOCH)) begin
          offset_base      <= offset_base + 32'(SLOT_QUOTIENT) + 32'd1;
          offset_remainder <= 8'(remainder_sum - 9'(SLOTS_PER_EPOCH));
        end else begin
          offset_base      <= offset_base + 32'(SLOT_QUOTIENT);
          offset_remainder <= 8'(remainder_sum);
        end
        sequence_hold <= 2'd3;
      end
    end

  // next_start = epoch_start + ceil(next_slot * FRAMES_PER_EPOCH / SLOTS_PER_EPOCH)
  always_ff @(posedge clk)
    if (rst) begin
      slot_offset <= 32'(FIRST_OFFSET);
      next_start  <= FRAME_ZERO + 32'(FIRST_OFFSET);
    end else begin
      slot_offset <= offset_base + ((offset_remainder != 8'd0) ? 32'd1 : 32'd0);
      next_start  <= (next_slot == 8'd0) ? predicted_epoch : epoch_start + slot_offset;
    end

  // SLOT OUTPUTS
  // The age of the shown start is registered to keep the subtractor off the
  // output mux. A start that has just moved is at most a frame old, so it
  // is shown in the cycle where the registered age still belongs to the
  // start before.
  logic [31:0] frames_since_start;
  logic        start_moved;

  always_ff @(posedge clk)
    if (rst) begin
      frames_since_start <= '0;
      start_moved        <= 1'b1;
    end else begin
      frames_since_start <= frame - current_start;
      start_moved        <= (anchor && !anchor_late) || advance;
    end

  always_ff @(posedge clk)
    if (rst) begin
      slot_start   <= FRAME_ZERO;
      slot_number  <= '0;
      epoch_number <= '0;
    end else if (start_moved || frames_since_start < 32'(HOLD_FRAMES)) begin
      slot_start   <= current_start;
      slot_number  <= current_slot;
      epoch_number <= current_epoch;
    end else begin
      slot_start   <= next_start;
      slot_number  <= next_slot;
      epoch_number <= next_epoch;
    end

  // REGISTERS
  // A UTC_SECONDS write is judged in the cycle after its request, against a
  // pulse count that already holds any pulse of the request cycle.
  logic [31:0] utc_pulse;
  logic [31:0] utc_seconds;
  logic        utc_write;
  logic [31:0] utc_write_data;
  logic        utc_accept;
  logic        utc_now;
  logic [3:0]  register_index;
  logic        pulse_ahead;     // utc_pulse > pulse_count
  logic        pulse_named;     // utc_pulse == pulse_count_plus_one
  logic        base_named;      // utc_base == pulse_count_plus_one

  assign register_index = bus_addr[3:0];
  assign utc_accept     = utc_write && pulse_ahead;
  assign utc_now        = utc_accept && pulse_named;
  assign utc_named      = utc_now ? utc_pulse[0] ^ utc_write_data[0] : utc_parity;
  assign utc_named_due  = utc_now || (utc_pending && base_named);

  // The 32-bit compares against the pulse count are registered, so the pulse
  // decision reaches utc_pending through none of them. Each is formed for
  // the operands of the next cycle, with a pulse in this cycle and a write
  // accepted in this cycle picked by late selects, so base_named is exact in
  // every cycle. pulse_ahead and pulse_named lag a UTC_PULSE write by one
  // cycle, but they are used only with utc_write set, which follows a
  // UTC_SECONDS request, and the bus carries one request a cycle, so
  // utc_pulse never changes in the cycle before that.
  always_ff @(posedge clk)
    if (rst) begin
      pulse_ahead <= 1'b0;
      pulse_named <= 1'b0;
      base_named  <= 1'b0;
    end else begin
      pulse_ahead <= pulse_increment ? utc_pulse > pulse_count_plus_one : utc_pulse > pulse_count;
      pulse_named <= pulse_increment ? utc_pulse == pulse_count_plus_two : utc_pulse == pulse_count_plus_one;
      if (utc_accept)
        base_named <= pulse_increment ? utc_pulse == pulse_count_plus_two : utc_pulse == pulse_count_plus_one;
      else
        base_named <= pulse_increment ? utc_base == pulse_count_plus_two : utc_base == pulse_count_plus_one;
    end

  always_ff @(posedge clk)
    if (rst) begin
      bus_ack        <= 1'b0;
      bus_err        <= 1'b0;
      bus_rdata      <= '0;
      utc_pulse      <= '0;
      utc_seconds    <= '0;
      utc_base       <= '0;
      utc_pending    <= 1'b0;
      utc_parity     <= 1'b0;
      utc_write      <= 1'b0;
      utc_write_data <= '0;
      epoch_parity   <= 1'b0;
    end else begin
      bus_ack   <= 1'b0;
      bus_err   <= 1'b0;
      bus_rdata <= '0;
      utc_write <= 1'b0;

      if (utc_write) begin
        bus_ack <= 1'b1;
        bus_err <= !utc_accept;
        if (utc_accept) begin
          utc_seconds <= utc_write_data;
          utc_base    <= utc_pulse;
          utc_pending <= 1'b1;
          utc_parity  <= utc_pulse[0] ^ utc_write_data[0];
        end
      end

      if (pulse_increment && utc_named_due) begin
        epoch_parity <= utc_named;
        utc_pending  <= 1'b0;
      end

      if (bus_req && bus_addr[15:4] == BASE[15:4]) begin
        if (bus_write && register_index == 4'd5) begin
          utc_write      <= 1'b1;
          utc_write_data <= bus_wdata;
        end else begin
          bus_ack <= 1'b1;
          if (bus_write) begin
            if (register_index == 4'd4) utc_pulse <= bus_wdata;
            else                        bus_err   <= 1'b1;
          end else begin
            case (register_index)
              4'd0:    bus_rdata <= pulse_count;
              4'd1:    bus_rdata <= period_a;
              4'd2:    bus_rdata <= period_b;
              4'd3:    bus_rdata <= skew;
              4'd4:    bus_rdata <= utc_pulse;
              4'd5:    bus_rdata <= utc_seconds;
              4'd6:    bus_rdata <= utc_base;
              default: bus_err   <= 1'b1;
            endcase
          end
        end
      end
    end

  // SIMULATION CHECKS
`ifndef SYNTHESIS
  always @(posedge clk)
    if (!rst) begin
      if (base_named != (utc_base == pulse_count_plus_one))
        $error("time_base: stale UTC base compare, base %0d, next pulse %0d", utc_base, pulse_count_plus_one);
      if (utc_write && (pulse_ahead != (utc_pulse > pulse_count) || pulse_named != (utc_pulse == pulse_count_plus_one)))
        $error("time_base: stale UTC_PULSE compare, UTC_PULSE %0d, pulse %0d", utc_pulse, pulse_count);
    end
`endif

endmodule
