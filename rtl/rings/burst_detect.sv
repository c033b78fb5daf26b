// Burst detector with its own floors, energy test, training correlator and job records.
module burst_detect #(
  parameter TEMPLATE_FILE = "rtl/gen/ais_template.hex"
) (
  input  logic               clk,
  input  logic               rst,

  input  logic               word_valid,
  input  logic [3:0]         word_entry,
  input  logic               word_antenna,
  input  logic [23:0]        word_frame,
  input  logic [35:0]        word_data,
  input  logic signed [21:0] word_i,
  input  logic signed [21:0] word_q,

  input  logic [13:0]        map [16],
  input  logic [15:0]        energy_threshold,
  input  logic [15:0]        correlation_threshold,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]        slot_start,       // compared as a 24-bit tag
  /* verilator lint_on UNUSEDSIGNAL */

  output logic               job_valid,
  output logic [63:0]        job_data,
  input  logic               job_full,
  output logic [31:0]        fifo_drops,

  input  logic               notice_valid,
  input  logic [35:0]        notice_data      // {head, start, X}
);

  localparam int TEMPLATE_POINTS = 167;
  localparam int PEAK_HOLD       = 32;
  localparam int JOIN_FRAMES     = 6;
  localparam int AIS_HOLD        = 1200;
  localparam int PEAK_AFTER      = 64;
  localparam int LOW_FRAMES      = 32;
  localparam int RISE_LEAD       = 8;
  localparam int PEAK_LEAD       = 210;      // 209 before a peak decided one frame late
  localparam int TEMPLATE_START  = 29;       // |corr| of the zero history, |sum of t[k]|
  localparam int FLOOR_PERIOD    = 1333;

  localparam logic [1:0] TYPE_OFF = 2'd0;
  localparam logic [1:0] TYPE_AIS = 2'd1;
  localparam logic [1:0] TYPE_IQ  = 2'd2;

  // 4-bit square as a table, so no multiplier cell is inferred
  function automatic logic [7:0] square4(input logic [3:0] x);
    case (x)
      4'd0:  return 8'd0;    4'd1:  return 8'd1;    4'd2:  return 8'd4;    4'd3:  return 8'd9;
      4'd4:  return 8'd16;   4'd5:  return 8'd25;   4'd6:  return 8'd36;   4'd7:  return 8'd49;
      4'd8:  return 8'd64;   4'd9:  return 8'd81;   4'd10: return 8'd100;  4'd11: return 8'd121;
      4'd12: return 8'd144;  4'd13: return 8'd169;  4'd14: return 8'd196;  default: return 8'd225;
    endcase
  endfunction

  // CLEAR AFTER RESET
  // Every history starts as zero samples: p = 0, mantissas 0 and c = +1.
  logic       clearing;
  logic [7:0] clear_address;

  always_ff @(posedge clk)
    if (rst) begin
      clearing      <= 1'b1;
      clear_address <= '0;
    end else if (clearing) begin
      clear_address <= clear_address + 8'd1;
      if (clear_address == 8'd255)
        clearing <= 1'b0;
    end

  // SETTINGS
  // The dsp copies sit beside the register bus, so their type, group and
  // threshold bits are registered here before the scan selects them.
  logic [23:0] slot_frame;
  logic [3:0]  map_kind [16];               // type and group of each entry
  logic [15:0] energy_q, correlation_q;

  always_ff @(posedge clk) begin
    slot_frame <= slot_start[23:0];
    for (int e = 0; e < 16; e++)
      map_kind[e] <= map[e][13:10];
    energy_q      <= energy_threshold;
    correlation_q <= correlation_threshold;
  end

  // WORD INPUT
  logic               s1_valid, s1_slot, s1_first, s1_up, s1_mark, s1_zero;
  logic [4:0]         s1_stream;
  logic [23:0]        s1_frame;
  logic signed [15:0] s1_mi, s1_mq;
  logic signed [21:0] s1_i, s1_q;
  logic [1:0]         frame_up;
  logic               word_first;
  logic               word_zero;

  assign word_first = word_entry == 4'd0 && !word_antenna;
  assign word_zero  = word_data[35:33] == 3'b111;

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
      frame_up <= '0;
    end else begin
      s1_valid <= word_valid;
      if (word_valid) begin
        if (word_first)
          frame_up <= {1'b1, word_data[35:32] != 4'd15};
        else
          frame_up[word_antenna] <= frame_up[word_antenna] && word_data[35:32] != 4'd15;
      end
    end
    s1_slot     <= word_frame == slot_frame;
    s1_first    <= word_first;
    s1_up       <= word_data[35:32] != 4'd15;
    s1_mark     <= word_data[35:32] == 4'd14;
    s1_zero     <= word_zero;
    s1_stream   <= {word_entry, word_antenna};
    s1_frame    <= word_frame;
    s1_mi       <= word_zero ? 16'sd0 : word_data[31:16];
    s1_mq       <= word_zero ? 16'sd0 : word_data[15:0];
    // A marked or down word has no power, because in the frame of a map
    // mark word_i and word_q may still come from the old bin.
    s1_i        <= word_zero ? 22'sd0 : word_i;
    s1_q        <= word_zero ? 22'sd0 : word_q;
  end

  // MAP MARKS
  // An entry is marked when either of its words carries the mark. A's word
  // reaches the floor write six cycles after B's word has been seen.
  logic [15:0] frame_marks;

  always_ff @(posedge clk)
    if (s1_valid)
      frame_marks <= (s1_first ? 16'd0 : frame_marks) | (16'(s1_mark) << s1_stream[4:1]);

  // FLOOR PERIODS
  // Periods of 1,333 frames start at the first frame in which either
  // antenna is up. The frame's flag is formed at entry 0's B word and is
  // settled before entry 0's A word reaches the floor step.
  logic        period_started;
  logic        frame_period;                // the frame starts a floor period
  logic        first_up;
  logic [10:0] period_frame;                // frames since the period began

  always_ff @(posedge clk)
    if (rst) begin
      period_started <= 1'b0;
      frame_period   <= 1'b0;
      period_frame   <= '0;
    end else if (s1_valid && s1_first) begin
      first_up <= s1_up;
    end else if (s1_valid && s1_stream == 5'd1) begin
      if (!period_started) begin
        frame_period <= first_up || s1_up;
        if (first_up || s1_up) begin
          period_started <= 1'b1;
          period_frame   <= 11'd1;
        end
      end else begin
        frame_period <= period_frame == 11'd0;
        period_frame <= (period_frame == 11'(FLOOR_PERIOD - 1)) ? 11'd0 : period_frame + 11'd1;
      end
    end

  // WORD PIPELINE CONTROL
  localparam int LAST = 7;

  logic [LAST:2]       p_valid;
  logic [LAST:2]       p_zero;
  logic [LAST:2][4:0]  p_stream;
  logic [LAST:2][3:0]  p_frame;

  always_ff @(posedge clk) begin
    if (rst) p_valid <= '0;
    else     p_valid <= {p_valid[LAST-1:2], s1_valid};
    p_zero[2]     <= s1_zero;
    p_stream[2]   <= s1_stream;
    p_frame[2]    <= s1_frame[3:0];
    for (int s = 3; s <= LAST; s++) begin
      p_zero[s]     <= p_zero[s-1];
      p_stream[s]   <= p_stream[s-1];
      p_frame[s]    <= p_frame[s-1];
    end
  end

  // POWER HISTORY AND MANTISSA HISTORY
  // Eight frames of p per stream for the running sum, and the mantissas of
  // the last eight frames for the five-frame lag.
  (* ram_style = "block" *) logic [43:0] power_mem [256];
  (* ram_style = "block" *) logic [31:0] mantissa_mem [256];

  logic [43:0] power_read;
  logic [31:0] mantissa_read;
  logic        power_write;
  logic [7:0]  power_write_address;
  logic [43:0] power_write_data;
  logic [2:0]  lag_frame;

  assign lag_frame = s1_frame[2:0] - 3'd5;

  always_ff @(posedge clk) begin
    power_read    <= power_mem[{p_stream[2], p_frame[2][2:0]}];
    mantissa_read <= mantissa_mem[{s1_stream, lag_frame}];
  end

  always_ff @(posedge clk)
    if (clearing)
      mantissa_mem[clear_address] <= '0;
    else if (s1_valid)
      mantissa_mem[{s1_stream, s1_frame[2:0]}] <= {s1_mi, s1_mq};

  always_ff @(posedge clk)
    if (power_write)
      power_mem[power_write_address] <= power_write_data;

  // STREAM STATE
  // {clean run, E} of each stream, read early for the running sum, and
  // {h_set, H, B larger, B set, least B, A set, least A}, read late for the
  // floor update. A and B are the aligned blocks that end in frames 7 and 15
  // mod 16. The clean run counts the words with s < 14 in a row up to 7.
  localparam int ENERGY_BITS = 3 + 47;
  localparam int FLOOR_BITS  = 1 + 47 + 1 + 2 * (1 + 47);

  logic                   phase_b;                  // frame work after the words
  logic [4:0]             group_read_address;
  logic [ENERGY_BITS-1:0] energy_read;
  logic [FLOOR_BITS-1:0]  floor_read;
  logic                   state_write;
  logic [4:0]             state_write_address;
  logic [ENERGY_BITS-1:0] energy_write_data;
  logic [FLOOR_BITS-1:0]  floor_write_data;

  (* ram_style = "distributed" *) logic [ENERGY_BITS-1:0] energy_mem [32];
  (* ram_style = "distributed" *) logic [FLOOR_BITS-1:0] floor_mem [32];

  // The energy state is written at stage 6 and the floor state at stage 7.
  logic                   energy_write;
  logic [4:0]             energy_write_address;

  always_ff @(posedge clk) begin
    if (energy_write)
      energy_mem[energy_write_address] <= energy_write_data;
    if (state_write)
      floor_mem[state_write_address] <= floor_write_data;
  end

  always_ff @(posedge clk) begin
    energy_read <= energy_mem[phase_b ? group_read_address : p_stream[3]];
    floor_read  <= floor_mem[phase_b ? group_read_address : p_stream[5]];
  end

  // SQUARES
  // Each part takes one multiplier for its top 18 bits, and the low 4 bits
  // are squared in LUTs. I's cross term of the two comes from the threshold
  // multiplier, which is idle while the words pass, and Q's is formed in LUTs.
  logic signed [17:0] i_high, q_high;
  logic [3:0]         i_low, q_low;
  logic signed [35:0] i_hh, q_hh;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [34:0] shared_product;      // both products fit 33 bits
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [21:0] i_cross, q_cross;
  logic [7:0]         i_ll, q_ll;
  logic [43:0]        i_square, q_square;
  logic [43:0]        power;

  function automatic logic signed [21:0] cross_term(input logic signed [17:0] high, input logic [3:0] low);
    return (low[0] ? 22'(high)       : 22'sd0) + (low[1] ? 22'(high) <<< 1 : 22'sd0)
         + (low[2] ? 22'(high) <<< 2 : 22'sd0) + (low[3] ? 22'(high) <<< 3 : 22'sd0);
  endfunction

  assign i_cross = shared_product[21:0];

  always_ff @(posedge clk) begin
    i_high   <= s1_i[21:4];
    i_low    <= s1_i[3:0];
    q_high   <= s1_q[21:4];
    q_low    <= s1_q[3:0];

    i_hh     <= i_high * i_high;
    q_hh     <= q_high * q_high;
    q_cross  <= cross_term(q_high, q_low);
    i_ll     <= square4(i_low);
    q_ll     <= square4(q_low);

    i_square <= 44'({i_hh, i_ll}) + 44'(45'(i_cross) <<< 5);
    q_square <= 44'({q_hh, q_ll}) + 44'(45'(q_cross) <<< 5);

    power    <= i_square + q_square;
  end

  // PHASE STEP SIGN
  // c = +1 when Q_f * I_(f-5) - I_f * Q_(f-5) >= 0.
  logic signed [15:0] now_i, now_q, old_i, old_q;
  logic signed [31:0] turn_qi, turn_iq;
  logic               step_sign;
  logic [31:0]        frame_signs;
  logic signed [15:0] s2_mi, s2_mq;

  always_ff @(posedge clk) begin
    s2_mi     <= s1_mi;
    s2_mq     <= s1_mq;
    now_i     <= s2_mi;
    now_q     <= s2_mq;
    old_i     <= mantissa_read[31:16];
    old_q     <= mantissa_read[15:0];
    turn_qi   <= now_q * old_i;
    turn_iq   <= now_i * old_q;
    step_sign <= turn_qi >= turn_iq;
    if (p_valid[5])
      frame_signs[p_stream[5]] <= step_sign;
  end

  // ENERGY AND FLOOR
  logic        slot_open, period_open;
  logic [1:0]  slot_up, period_up;
  logic [1:0]  enable;

  logic [43:0] power_old;
  logic [46:0] rest5;
  logic [46:0] energy6;
  logic [2:0]  run5, run6;
  logic        clean5, clean6;           // the eight words of E have s < 14
  logic [1:0][46:0] least7;
  logic [1:0]  least_set7;
  logic        b_larger7;
  logic signed [47:0] floor_step7;
  logic        floor_round7;
  logic        update7;

  logic        h_set6, h_set7;
  logic [46:0] h6, h7;
  logic [1:0]  least_set6;
  logic [1:0][46:0] least6;
  logic        b_larger6;
  logic [46:0] larger6;
  logic signed [47:0] floor_diff6;
  logic        update6;
  logic        block_end6, block6;
  logic [1:0]  below_least6;

  assign h_set6        = floor_read[FLOOR_BITS-1];
  assign h6            = floor_read[FLOOR_BITS-2 -: 47];
  assign b_larger6     = floor_read[96];
  assign least_set6[1] = floor_read[95];
  assign least6[1]     = floor_read[94:48];
  assign least_set6[0] = floor_read[47];
  assign least6[0]     = floor_read[46:0];
  assign larger6       = b_larger6 ? least6[1] : least6[0];
  assign floor_diff6   = $signed({1'b0, larger6}) - $signed({1'b0, h6});
  assign update6       = frame_period && period_open && period_up[p_stream[6][0]] && least_set6 == 2'b11;
  assign block_end6    = p_frame[6][2:0] == 3'd7;
  assign block6        = p_frame[6][3];

  always_ff @(posedge clk) begin
    power_old   <= power_read;
    rest5       <= energy_read[46:0] - 47'(power_old);
    energy6     <= rest5 + 47'(power);

    clean5      <= !p_zero[4] && energy_read[49:47] == 3'd7;
    run5        <= p_zero[4] ? 3'd0 : energy_read[49:47] + 3'(energy_read[49:47] != 3'd7);
    clean6      <= clean5;
    run6        <= run5;
  end

  // Only the sum of an aligned block enters its least, so one low window
  // cannot set a floor alone. The larger least is tracked as the leasts
  // change, which keeps a compare off the floor update's path.
  always_comb
    for (int b = 0; b < 2; b++)
      below_least6[b] = energy6 < least6[b];

  always_ff @(posedge clk) begin
    least7     <= least6;
    least_set7 <= least_set6;
    b_larger7  <= b_larger6;
    if (frame_period) begin
      least7     <= {energy6, energy6};
      least_set7 <= {2{clean6 && block_end6}} & {block6, !block6};
      b_larger7  <= block6;
    end else if (clean6 && block_end6 && (!least_set6[block6] || below_least6[block6])) begin
      least7[block6]     <= energy6;
      least_set7[block6] <= 1'b1;
      b_larger7          <= block6 ? !below_least6[0] : below_least6[1];
    end
    update7     <= update6;
    h_set7      <= h_set6;
    h7          <= h6;
    // H + ((d + 63) >>> 6) is formed as H + (d >>> 6) with a carry in for
    // any low bits, and a first floor as H + d, so one adder serves all
    if (!h_set6)             floor_step7 <= floor_diff6;
    else if (floor_diff6[47]) floor_step7 <= floor_diff6 >>> 2;
    else                     floor_step7 <= floor_diff6 >>> 6;
    floor_round7 <= h_set6 && !floor_diff6[47] && floor_diff6[5:0] != 6'd0;
  end

  logic [46:0] h_next;

  always_comb
    if (!update7) h_next = h7;
    else          h_next = 47'($signed({1'b0, h7}) + floor_step7 + 48'(floor_round7));

  // A map mark returns the entry's floors to not set but keeps their value,
  // which a job record still carries.
  logic mark7;

  assign mark7 = frame_marks[p_stream[LAST][4:1]];

  always_comb begin
    state_write          = 1'b0;
    state_write_address  = p_stream[LAST];
    energy_write         = 1'b0;
    energy_write_address = p_stream[6];
    energy_write_data    = {run6, energy6};
    floor_write_data     = {(h_set7 | update7) && !mark7, h_next, b_larger7, least_set7[1], least7[1],
                            least_set7[0], least7[0]};
    if (clearing) begin
      state_write          = 1'b1;
      state_write_address  = clear_address[4:0];
      energy_write         = 1'b1;
      energy_write_address = clear_address[4:0];
      energy_write_data    = '0;
      floor_write_data     = '0;
    end else begin
      state_write  = p_valid[LAST];
      energy_write = p_valid[6];
    end
  end

  always_comb begin
    power_write         = 1'b0;
    power_write_address = {p_stream[5], p_frame[5][2:0]};
    power_write_data    = power;
    if (clearing) begin
      power_write         = 1'b1;
      power_write_address = clear_address;
      power_write_data    = '0;
    end else if (p_valid[5]) begin
      power_write = 1'b1;
    end
  end

  // FRAME END
  logic        frame_end;
  logic [23:0] frame_number;
  logic        frame_was_slot;

  assign frame_end = p_valid[LAST] && p_stream[LAST] == 5'd31;

  always_ff @(posedge clk)
    if (rst) begin
      slot_open   <= 1'b0;
      slot_up     <= '0;
      enable      <= '0;
      period_open <= 1'b0;
      period_up   <= '0;
    end else if (frame_end) begin
      if (frame_was_slot) begin
        slot_open <= 1'b1;
        slot_up   <= frame_up;
        enable    <= {2{slot_open}} & slot_up & frame_up;
      end else begin
        slot_up <= slot_up & frame_up;
        enable  <= enable & frame_up;
      end
      if (frame_period) begin
        period_open <= 1'b1;
        period_up   <= frame_up;
      end else begin
        period_up <= period_up & frame_up;
      end
    end

  // Taken from the first word, because the frame's work ends before the
  // next frame's words arrive.
  always_ff @(posedge clk)
    if (s1_valid && s1_first) begin
      frame_number   <= s1_frame;
      frame_was_slot <= s1_slot;
    end

  // TRAINING TEMPLATE
  logic template_bits [TEMPLATE_POINTS];

  initial $readmemh(TEMPLATE_FILE, template_bits);

`ifndef SYNTHESIS
  initial begin
    #0;
    for (int k = 0; k < TEMPLATE_POINTS; k++)
      if (template_bits[k] !== 1'b0 && template_bits[k] !== 1'b1)
        $fatal(1, "burst_detect: template %s missing or short at point %0d", TEMPLATE_FILE, k);
  end
`endif

  // FRAME SEQUENCER
  typedef enum logic [3:0] {
    IDLE, CORRELATE, PEAKS, HEAD, READ, MULTIPLY, EVENT, RECORD_JOB, RECORD_END
  } step_t;

  step_t step;
  logic [7:0] step_count;
  logic [1:0] pass;                      // correlator pass, eight streams each

  // CORRELATOR
  // One word of c per frame holds all 32 streams. The 167 terms are read
  // once per pass and summed for eight streams at a time, and each pass is
  // followed by the peak step of its streams, so the frame's work takes
  // about 1,000 cycles of the 2,048 between two frames.
  (* ram_style = "block" *) logic [31:0] sign_mem [256];

  logic [31:0]      sign_read;
  logic [7:0]       sign_held;
  logic [7:0]       sign_address;
  logic             sign_write;
  logic [7:0]       sign_write_address;
  logic [31:0]      sign_write_data;
  logic [1:0]       term_valid;
  logic [1:0]       term_template;
  logic [7:0]       agreements [8];      // corr = 2 * agreements - 167

  assign sign_address = frame_number[7:0] - 8'(TEMPLATE_POINTS - 1) + step_count;

  always_comb begin
    sign_write         = 1'b0;
    sign_write_address = frame_number[7:0];
    sign_write_data    = frame_signs;
    if (clearing) begin
      sign_write         = 1'b1;
      sign_write_address = clear_address;
      sign_write_data    = '1;
    end else if (step == IDLE && frame_end) begin
      sign_write         = 1'b1;
    end
  end

  always_ff @(posedge clk)
    if (sign_write)
      sign_mem[sign_write_address] <= sign_write_data;

  always_ff @(posedge clk) begin
    sign_read        <= sign_mem[sign_address];
    sign_held        <= 8'(sign_read >> {pass, 3'd0});
    term_valid       <= {term_valid[0], step == CORRELATE && step_count < 8'(TEMPLATE_POINTS)};
    term_template    <= {term_template[0], template_bits[step_count < 8'(TEMPLATE_POINTS) ? step_count : 8'd0]};
    if (step == CORRELATE && step_count == 8'd0) begin
      for (int s = 0; s < 8; s++) agreements[s] <= '0;
    end else if (term_valid[1]) begin
      for (int s = 0; s < 8; s++)
        if (sign_held[s] == term_template[1])
          agreements[s] <= agreements[s] + 8'd1;
    end
  end

  // PEAKS
  // Per stream: |corr| of the last two frames and the peak hold count. The
  // frame before the newest is the candidate, so a peak is decided one
  // frame late.
  localparam int PEAK_BITS = 8 + 8 + 6;

  (* ram_style = "distributed" *) logic [PEAK_BITS-1:0] peak_mem [32];

  logic                 peak_stage;
  logic [4:0]           peak_stream;
  logic [PEAK_BITS-1:0] peak_state;
  logic [7:0]           peak_next;
  logic [7:0]           peak_candidate, peak_before;
  logic [5:0]           peak_hold;
  logic                 peak_found;
  logic                 peak_write;
  logic [4:0]           peak_write_address;
  logic [PEAK_BITS-1:0] peak_write_data;

  function automatic logic [7:0] magnitude(input logic [7:0] agree);
    logic [8:0] twice;
    twice = {agree, 1'b0};
    return (twice >= 9'(TEMPLATE_POINTS)) ? 8'(twice - 9'(TEMPLATE_POINTS)) : 8'(9'(TEMPLATE_POINTS) - twice);
  endfunction

  assign peak_candidate = peak_state[21:14];
  assign peak_before    = peak_state[13:6];
  assign peak_hold      = peak_state[5:0];
  assign peak_found     = 16'(peak_candidate) >= correlation_q && peak_candidate >= peak_before
                          && peak_candidate > peak_next && peak_hold == 6'd0;

  logic       peak_issue;
  logic [4:0] issue_stream;
  logic [7:0] chosen_agreements;

  always_ff @(posedge clk) begin
    peak_issue        <= step == PEAKS && step_count < 8'd8;
    issue_stream      <= {pass, step_count[2:0]};
    chosen_agreements <= agreements[step_count[2:0]];
    peak_stage  <= peak_issue;
    peak_stream <= issue_stream;
    peak_state  <= peak_mem[issue_stream];
    peak_next   <= magnitude(chosen_agreements);
  end

  // PEAK BITS
  // Each entry's two peak bits are kept in LUT RAM for the head step. A's
  // bit waits a cycle for B's, which follows it in the same pass.
  (* ram_style = "distributed" *) logic [1:0] peak_pairs [16];

  logic       peak_a;
  logic [1:0] head_pair;

  always_ff @(posedge clk) begin
    if (peak_stage && !peak_stream[0])
      peak_a <= peak_found;
    if (peak_stage && peak_stream[0])
      peak_pairs[peak_stream[4:1]] <= {peak_found, peak_a};
  end

  always_comb begin
    peak_write         = 1'b0;
    peak_write_address = peak_stream;
    peak_write_data    = {peak_next, peak_candidate,
                          peak_found ? 6'(PEAK_HOLD) : (peak_hold != 6'd0 ? peak_hold - 6'd1 : 6'd0)};
    if (clearing) begin
      peak_write         = 1'b1;
      peak_write_address = clear_address[4:0];
      peak_write_data    = {8'(TEMPLATE_START), 8'(TEMPLATE_START), 6'd0};
    end else if (peak_stage) begin
      peak_write = 1'b1;
    end
  end

  always_ff @(posedge clk)
    if (peak_write)
      peak_mem[peak_write_address] <= peak_write_data;

  // GROUP STATE
  // A head keeps its state while the map changes around it, and a state
  // left by an earlier map is taken up again when the entry heads a group.
  typedef struct packed {
    logic [1:0]  high;          // high on each antenna in the frame before
    logic        open;          // opened and not yet written
    logic        recent;        // opened at most 1,200 frames before the last visit
    logic [1:0]  low_since_open; // low on each antenna in a frame after the opening
    logic        been_high;     // high on either antenna in a frame since the opening
    logic [1:0]  been_quiet;    // 32 frames in a row below the fall threshold, never high
    logic [11:0] low_run;       // frames in a row below (quiet while never high) on B (11:6) and A (5:0)
    logic [23:0] opened;        // frame of the last opening
    logic [15:0] start;
    logic [1:0]  antennas;
    logic        peak;
    logic        iq_running;    // IQ job written and not yet ended
    logic        end_waiting;   // fall seen before its job was written
    logic [15:0] end_frame;
    logic        opened_once;   // a job opened since the reset or map change
    logic        ended;         // end frame of the latest job held
    logic [15:0] end_mark;      // that end frame, X
    logic        kept;          // a peak kept from opening a job by the hold-off
    logic [15:0] kept_start;
    logic [1:0]  kept_antennas;
  } group_t;

  (* ram_style = "distributed" *) group_t group_mem [16];

  group_t      group_read;
  logic        group_write;
  logic [3:0]  group_write_address;
  group_t      group_write_data;

  // GROUP SCAN
  logic [4:0]  scan_entry;
  logic [3:0]  head;
  logic [1:0]  head_type;
  logic [2:0]  size;
  logic [2:0]  read_index;
  logic        read_valid;
  logic        read_antenna;
  logic        read_head;
  logic [1:0]  floors_set;
  logic        group_marked;
  logic [48:0] sum_power [2];
  logic [48:0] sum_floor [2];
  logic [43:0] head_floor;
  logic [3:0]  code_valid;
  logic [3:0]  code_antenna;
  logic [15:0] code_out;
  logic [15:0] head_code [2];
  logic [1:0]  high;
  logic [1:0]  under_fall;                 // 512 P < F * T on an enabled antenna with floors

  logic [1:0]  entry_type;
  logic [1:0]  entry_group;
  logic [2:0]  entry_size;
  logic [3:0]  entries_left;

  // The scanned entry's kind is looked up a cycle ahead, and the scan waits
  // a cycle after each move, because the lookup feeds the enables of the
  // whole head state and the map sits far from the sequencer.
  logic [3:0]  scan_kind;
  logic        scan_moved;

  always_ff @(posedge clk)
    scan_kind <= map_kind[scan_entry[3:0]];

  assign entry_type   = scan_kind[3:2];
  assign entry_group  = scan_kind[1:0];
  assign entries_left = 4'd15 - scan_entry[3:0];
  assign entry_size   = (entry_type == TYPE_IQ)
                        ? ((4'(entry_group) > entries_left) ? 3'(entries_left) : 3'(entry_group)) + 3'd1
                        : 3'd1;

  assign group_read_address = {head + 4'(read_index[2:1]), read_index[0]};

  // One encoder takes the head's floor of A, then of B, three cycles each.
  f16_encode #(.WIDTH(44)) floor_code (.clk (clk), .value (head_floor), .code (code_out));

  always_ff @(posedge clk) begin
    code_valid   <= {code_valid[2:0], read_valid && read_head};
    code_antenna <= {code_antenna[2:0], read_antenna};
    if (code_valid[3])
      head_code[code_antenna[3]] <= code_out;
  end

  // END NOTICES
  // The latest notice of each head is kept until the head's group step,
  // where it is moved into the taken registers. A notice that meets that
  // move for its own head replaces it whatever its start.
  logic        notice_in_valid;
  logic [3:0]  notice_head;
  logic [15:0] notice_start, notice_end;
  logic [15:0] notice_kept;
  logic [15:0] notice_kept_start [16];
  logic [15:0] notice_kept_end [16];
  logic [15:0] notice_difference;
  logic        notice_older, notice_store, notice_take_now;
  logic        taken_valid;
  logic [15:0] taken_start, taken_end;

  always_ff @(posedge clk) begin
    if (rst) notice_in_valid <= 1'b0;
    else     notice_in_valid <= notice_valid;
    {notice_head, notice_start, notice_end} <= notice_data;
  end

  assign notice_take_now   = step == READ && read_index == 3'd0;
  assign notice_difference = notice_kept_start[notice_head] - notice_start;
  assign notice_older      = notice_kept[notice_head] && !notice_difference[15] && notice_difference != 16'd0;
  assign notice_store      = notice_in_valid && (!notice_older || (notice_take_now && head == notice_head));

  always_ff @(posedge clk)
    if (rst) begin
      notice_kept <= '0;
      taken_valid <= 1'b0;
    end else begin
      if (notice_take_now) begin
        notice_kept[head] <= 1'b0;
        taken_valid       <= notice_kept[head];
      end
      if (notice_store)
        notice_kept[notice_head] <= 1'b1;
    end

  always_ff @(posedge clk) begin
    if (notice_take_now) begin
      taken_start <= notice_kept_start[head];
      taken_end   <= notice_kept_end[head];
    end
    if (notice_store) begin
      notice_kept_start[notice_head] <= notice_start;
      notice_kept_end[notice_head]   <= notice_end;
    end
  end

  // FLOOR TIMES THRESHOLD
  // F * ENERGY_THRESHOLD is formed from three parts of F in one multiplier,
  // A's parts first. The group becomes high on an antenna when 256 P >= F * T
  // and stays high while 512 P >= F * T. The compare is made a part at a
  // time from the bottom: each product is taken from the remainder, which
  // then drops its low 17 bits, whose value no later part can change.
  logic [16:0]        multiply_part;
  logic signed [17:0] shared_a;
  logic signed [16:0] shared_b;
  logic [32:0]        multiply_product;
  logic               multiply_valid, product_valid, remainder_valid;
  logic               multiply_antenna, product_antenna, remainder_antenna;
  logic               multiply_first, product_first;
  logic               multiply_last, product_last;
  logic signed [58:0] remainder;           // of C - F * T, 17 bits shifted out a part
  logic signed [58:0] remainder_fall;      // of 512 P - F * T
  logic [57:0]        compare_power;       // C, 256 P or 512 P
  logic [57:0]        fall_power;          // 512 P
  logic [1:0]         power_zero;

  always_comb
    case (step_count[2:0])
      // B's last read is still being added in this cycle, so A's sum has
      // not yet rotated into index 0
      3'd0:    multiply_part = sum_floor[1][16:0];
      3'd1:    multiply_part = sum_floor[0][33:17];
      3'd2:    multiply_part = 17'(sum_floor[0][48:34]);
      3'd3:    multiply_part = sum_floor[1][16:0];
      3'd4:    multiply_part = sum_floor[1][33:17];
      default: multiply_part = 17'(sum_floor[1][48:34]);
    endcase

  always_ff @(posedge clk) begin
    if (step == MULTIPLY) begin
      shared_a <= 18'(multiply_part);
      shared_b <= 17'(energy_q);
    end else begin
      shared_a <= s1_i[21:4];
      shared_b <= 17'(s1_i[3:0]);
    end
    shared_product <= shared_a * shared_b;
  end

  assign multiply_product = shared_product[32:0];

  always_ff @(posedge clk) begin
    multiply_valid <= step == MULTIPLY && step_count < 8'd6;
    case (step_count[2:0])
      3'd0:    {multiply_antenna, multiply_first, multiply_last} <= 3'b010;
      3'd1:    {multiply_antenna, multiply_first, multiply_last} <= 3'b000;
      3'd2:    {multiply_antenna, multiply_first, multiply_last} <= 3'b001;
      3'd3:    {multiply_antenna, multiply_first, multiply_last} <= 3'b110;
      3'd4:    {multiply_antenna, multiply_first, multiply_last} <= 3'b100;
      default: {multiply_antenna, multiply_first, multiply_last} <= 3'b101;
    endcase

    product_valid    <= multiply_valid;
    product_antenna  <= multiply_antenna;
    product_first    <= multiply_first;
    product_last     <= multiply_last;

    if (product_valid) begin
      remainder      <= (product_first ? $signed({1'b0, compare_power}) : remainder >>> 17)
                        - $signed({26'd0, multiply_product});
      remainder_fall <= (product_first ? $signed({1'b0, fall_power}) : remainder_fall >>> 17)
                        - $signed({26'd0, multiply_product});
    end
    remainder_valid   <= product_valid && product_last;
    remainder_antenna <= product_antenna;
  end

  // A's power is taken while its first product is subtracted, B's three
  // cycles later. A group that was high stays high down to half the threshold.
  always_ff @(posedge clk) begin
    if (step == MULTIPLY && step_count == 8'd4) begin
      compare_power <= group_read.high[1] ? {sum_power[1], 9'd0} : {1'b0, sum_power[1], 8'd0};
      fall_power    <= {sum_power[1], 9'd0};
    end else begin
      compare_power <= group_read.high[0] ? {sum_power[0], 9'd0} : {1'b0, sum_power[0], 8'd0};
      fall_power    <= {sum_power[0], 9'd0};
    end
    power_zero <= {sum_power[1] == '0, sum_power[0] == '0};
  end

  // An antenna that is not enabled, a group with a floor not set and a
  // power of 0 are low, because power and floor 0 would otherwise hold the
  // group high.
  always_ff @(posedge clk)
    if (remainder_valid) begin
      high[remainder_antenna]      <= enable[remainder_antenna] && floors_set[remainder_antenna]
                                      && !power_zero[remainder_antenna] && !remainder[58];
      under_fall[remainder_antenna] <= enable[remainder_antenna] && floors_set[remainder_antenna]
                                      && remainder_fall[58];
    end

  // EVENTS
  // The job opened six frames ago is written first, then the rises of A and
  // B and the peaks of A and B are taken in that order: the first that may
  // open a job opens one and the later ones join it. An IQ group's fall ends
  // its running job, or is kept when its job is not written yet.
  group_t      group_now;
  group_t      group_next;
  logic [1:0]  rise, peak, events;
  logic        fall;
  logic [1:0]  low_now;
  logic        low_enabled;
  logic        write_job, write_end, rise_opens, peak_opens, open, end_fall, end_waited;
  logic        running_now;
  logic [15:0] end_frame_now;
  logic [1:0]  job_kind;
  logic [63:0] job_record, end_record;

  // The terms that need only the stored state are registered while the
  // group's sums and threshold product are formed, because the state word
  // is read many cycles before the event step.
  logic        job_due, ais_holding, peak_far;
  logic        end_due, running_due, open_held;
  logic [1:0]  rise_allowed;
  logic        running_soon;
  logic [1:0]  head_peak;
  logic [1:0]  rise_ahead;
  logic        fall_ahead;
  logic [1:0]  low_ahead;
  logic        low_enabled_ahead;
  logic [23:0] since_open;
  logic [15:0] rise_start, peak_start;
  logic [15:0] peak_offset;              // peak start less the held job's start
  logic [15:0] kept_offset, end_offset, taken_offset, kept_end_offset;
  logic        notice_job, notice_match, notice_take;
  logic        kept_after, kept_opens, kept_join;
  logic        peak_after_taken, peak_after_held, peak_after_end;

  assign head_pair = peak_pairs[head];

  always_ff @(posedge clk) begin
    rise_start  <= 16'(frame_number - 24'(RISE_LEAD));
    peak_start  <= 16'(frame_number - 24'(PEAK_LEAD));
    since_open  <= frame_number - group_read.opened;
    job_due     <= group_read.open && since_open >= 24'(JOIN_FRAMES);
    ais_holding <= group_read.recent && since_open <= 24'(AIS_HOLD);
    peak_offset <= peak_start - group_read.start;
    peak_far    <= $signed(peak_offset) > $signed(16'(PEAK_AFTER));

    // end notice terms, offsets first
    kept_offset      <= peak_start - group_read.kept_start;
    end_offset       <= peak_start - group_read.end_mark;
    taken_offset     <= peak_start - taken_end;
    kept_end_offset  <= group_read.kept_start - taken_end;
    notice_job       <= taken_valid && head_type == TYPE_AIS && group_read.opened_once;
    notice_match     <= taken_start == group_read.start;
    kept_join        <= group_read.kept && kept_offset < 16'(JOIN_FRAMES);
    kept_after       <= group_read.kept && $signed(kept_end_offset) > 0;
    peak_after_taken <= $signed(taken_offset) > 0;
    peak_after_held  <= group_read.ended && $signed(end_offset) > 0;
    for (int a = 0; a < 2; a++)
      head_peak[a] <= head_type == TYPE_AIS && enable[a] && head_pair[a];
  end

  // A second row of terms follows from the first one cycle later, still
  // well ahead of the event step.
  assign running_soon = (group_read.iq_running || (job_due && head_type == TYPE_IQ))
                        && !(job_due && head_type == TYPE_IQ && group_read.end_waiting);

  // A notice is taken only for the latest job, once that job is written.
  always_ff @(posedge clk) begin
    notice_take    <= notice_job && notice_match && (!group_read.open || job_due);
    kept_opens     <= notice_job && notice_match && (!group_read.open || job_due) && kept_after;
    peak_after_end <= (notice_job && notice_match) ? peak_after_taken : peak_after_held;
  end

  always_ff @(posedge clk) begin
    end_due     <= job_due && head_type == TYPE_IQ && group_read.end_waiting;
    running_due <= running_soon;
    open_held   <= group_read.open && !job_due;
    case (head_type)
      TYPE_AIS: rise_allowed <= {2{!ais_holding}} | ({2{!group_read.been_high}} & group_read.been_quiet);
      TYPE_IQ:  rise_allowed <= {2{group_read.high == 2'b00 && !running_soon}};
      default:  rise_allowed <= 2'b11;
    endcase
  end

  // The energy terms are registered in the last multiply cycle, the first in
  // which both antennas' high is known, and taken in the event step. A group
  // turns low on an enabled antenna whose floors are all set only after 32
  // frames in a row below the threshold there, all after it has been high
  // since the job opened. A burst that the energy test never saw is never
  // seen to end, so the later peaks of its data, and of a burst before the
  // first floors, open no second job, and a burst near the threshold that
  // dips below it for a few frames is not taken for ended. While the group
  // has not been high the same count runs on frames below the fall
  // threshold, and 32 of them make the antenna quiet, so that a rise there
  // is a new burst and not the late rise of a burst near the threshold.
  logic [1:0] below, low_next, quiet_next;
  logic [1:0] quiet_ahead;
  logic [5:0] run_now [2];
  logic [5:0] run_next [2];
  logic [1:0] run_full;
  logic [11:0] run_ahead;

  assign below      = {2{group_read.recent}} & enable & floors_set
                      & (group_read.been_high ? ~high : under_fall);
  assign run_now[0] = group_read.low_run[5:0];
  assign run_now[1] = group_read.low_run[11:6];

  always_comb
    for (int a = 0; a < 2; a++) begin
      if (!below[a])                              run_next[a] = '0;
      else if (run_now[a] == 6'(LOW_FRAMES))      run_next[a] = 6'(LOW_FRAMES);
      else                                        run_next[a] = run_now[a] + 6'd1;
      run_full[a] = run_next[a] == 6'(LOW_FRAMES);
    end

  assign low_next   = group_read.low_since_open | ({2{group_read.been_high}} & run_full);
  assign quiet_next = group_read.been_quiet | ({2{!group_read.been_high}} & run_full);

  always_ff @(posedge clk) begin
    rise_ahead        <= enable & high & ~group_read.high;
    fall_ahead        <= group_read.high != 2'b00 && high == 2'b00;
    low_ahead         <= low_next;
    quiet_ahead       <= quiet_next;
    low_enabled_ahead <= (low_next | ~enable) == 2'b11;
    run_ahead         <= {run_next[1], run_next[0]};
  end

  always_comb begin
    group_now = group_read;
    rise      = rise_ahead;
    peak      = head_peak;
    events    = rise | peak;
    fall      = fall_ahead;
    low_now   = low_ahead;
    low_enabled = low_enabled_ahead;

    write_job   = job_due;
    end_waited  = end_due;
    running_now = running_due;

    // In the hold-off after an AIS job a peak opens a job when it starts
    // after the job's end notice, or well after the job's start once the
    // group has been low on every enabled antenna: a burst that the energy
    // test missed. A rise opens one there only on a quiet antenna of a group
    // that has not been high. The peak kept by the hold-off opens its job
    // when the notice shows that it came after the end.
    peak_opens = !ais_holding || (low_enabled && peak_far) || peak_after_end;
    rise_opens = (rise & rise_allowed) != 2'b00 && !open_held && !kept_opens;
    peak_opens = peak_opens && peak != 2'b00 && !open_held && !rise_opens && !kept_opens;
    open       = kept_opens || rise_opens || peak_opens;
    end_fall = head_type == TYPE_IQ && fall && running_now;
    write_end = end_waited || end_fall;
    end_frame_now = end_waited ? group_now.end_frame : frame_number[15:0];

    group_next                = group_now;
    group_next.high           = high;
    group_next.recent         = ais_holding;
    group_next.low_since_open = low_now;
    group_next.been_high      = group_now.been_high || high != 2'b00;
    group_next.been_quiet     = quiet_ahead;
    group_next.low_run        = run_ahead;
    if (write_job)
      group_next.open = 1'b0;
    if (end_waited)
      group_next.end_waiting = 1'b0;
    group_next.iq_running = running_now && !end_fall;
    if (group_now.open && !write_job)
      group_next.antennas = group_now.antennas | events;
    if (notice_take) begin
      group_next.ended    = 1'b1;
      group_next.end_mark = taken_end;
    end
    if (peak != 2'b00 && !open_held && !open) begin
      group_next.kept = 1'b1;
      if (kept_join) begin
        group_next.kept_antennas = group_now.kept_antennas | peak;
      end else begin
        group_next.kept_start    = peak_start;
        group_next.kept_antennas = peak;
      end
    end
    if (open) begin
      group_next.open           = 1'b1;
      group_next.recent         = 1'b1;
      group_next.low_since_open = 2'b00;
      group_next.been_high      = high != 2'b00;
      group_next.been_quiet     = 2'b00;
      group_next.low_run        = '0;
      group_next.opened         = frame_number;
      group_next.opened_once    = 1'b1;
      group_next.ended          = 1'b0;
      group_next.kept           = 1'b0;
      // a rise of A that may not open a job does not join the one B opens
      group_next.antennas       = kept_opens                     ? group_now.kept_antennas | events
                                : !rise_opens                    ? peak
                                : (rise[0] && rise_allowed[0]) ? events
                                :                                {events[1], peak[0]};
      group_next.peak           = !rise_opens;
      group_next.start          = kept_opens ? group_now.kept_start : rise_opens ? rise_start : peak_start;
    end
    if (head_type == TYPE_IQ && fall && !running_now && group_next.open) begin
      group_next.end_waiting = 1'b1;
      group_next.end_frame   = frame_number[15:0];
    end

    job_kind   = (head_type == TYPE_IQ) ? 2'd2 : 2'd1;
    job_record = {1'b1, 3'd0, head, job_kind, group_now.antennas, group_now.start,
                  2'(size - 3'd1), group_now.peak, 1'b0, head_code[1], head_code[0]};
    end_record = {1'b1, 3'd0, head, 2'd3, 2'b00, end_frame_now, 2'(size - 3'd1), 34'd0};
  end

  // SEQUENCER
  logic job_pending, end_pending_out;
  logic [63:0] end_held;

  always_ff @(posedge clk)
    if (rst) begin
      step        <= IDLE;
      step_count  <= '0;
      pass        <= '0;
      phase_b     <= 1'b0;
      scan_entry  <= '0;
      scan_moved  <= 1'b1;
      head        <= '0;
      head_type   <= '0;
      size        <= 3'd1;
      read_index  <= '0;
      read_valid  <= 1'b0;
      job_pending <= 1'b0;
      end_pending_out <= 1'b0;
    end else begin
      read_valid <= 1'b0;
      scan_moved <= 1'b0;

      case (step)
        IDLE:
          if (frame_end) begin
            step       <= CORRELATE;
            step_count <= '0;
            phase_b    <= 1'b1;
          end

        CORRELATE:
          if (step_count == 8'(TEMPLATE_POINTS + 2)) begin
            step       <= PEAKS;
            step_count <= '0;
          end else begin
            step_count <= step_count + 8'd1;
          end

        PEAKS:
          if (step_count == 8'd10) begin
            pass       <= pass + 2'd1;
            step_count <= '0;
            if (pass == 2'd3) begin
              step       <= HEAD;
              scan_entry <= '0;
              scan_moved <= 1'b1;
            end else begin
              step <= CORRELATE;
            end
          end else begin
            step_count <= step_count + 8'd1;
          end

        HEAD:
          if (scan_entry == 5'd16) begin
            step    <= IDLE;
            phase_b <= 1'b0;
          end else if (scan_moved) begin
            step <= HEAD;
          end else if (entry_type != TYPE_OFF) begin
            step         <= READ;
            group_marked <= ((frame_marks >> scan_entry[3:0]) & ~(16'hFFFF << entry_size)) != 16'd0;
            head         <= scan_entry[3:0];
            head_type    <= entry_type;
            size         <= entry_size;
            read_index   <= '0;
            step_count   <= '0;
          end else begin
            scan_entry <= scan_entry + 5'd1;
            scan_moved <= 1'b1;
          end

        READ: begin
          read_valid   <= 1'b1;
          read_antenna <= read_index[0];
          read_head    <= read_index[2:1] == 2'd0;
          read_index   <= read_index + 3'd1;
          if (read_index == 3'(2 * size - 1)) begin
            step       <= MULTIPLY;
            step_count <= '0;
          end
        end

        MULTIPLY:
          if (step_count == 8'd10) begin
            step <= EVENT;
          end else begin
            step_count <= step_count + 8'd1;
          end

        EVENT: begin
          job_pending     <= write_job;
          end_pending_out <= write_end;
          end_held        <= end_record;
          scan_entry      <= 5'(head) + 5'(size);
          scan_moved      <= 1'b1;
          step            <= RECORD_JOB;
        end

        RECORD_JOB:
          step <= RECORD_END;

        default:
          step <= HEAD;
      endcase
    end

  // SUMS OVER THE GROUP
  // The reads alternate A, B, A, B, so one adder serves both antennas: the
  // sum of the other antenna waits in the second register, and after the
  // last read A's sums sit in index 0 and B's in index 1.
  always_ff @(posedge clk)
    if (step == HEAD) begin
      floors_set <= 2'b11;
      for (int a = 0; a < 2; a++) begin
        sum_power[a] <= '0;
        sum_floor[a] <= '0;
      end
    end else if (read_valid) begin
      floors_set[read_antenna] <= floors_set[read_antenna] && floor_read[FLOOR_BITS-1];
      sum_power[1] <= sum_power[0] + 49'(energy_read[46:0]);
      sum_power[0] <= sum_power[1];
      sum_floor[1] <= sum_floor[0] + 49'(floor_read[FLOOR_BITS-2 -: 47]);
      sum_floor[0] <= sum_floor[1];
      // The record carries the floor per frame, H >> 3.
      if (read_head)
        head_floor <= floor_read[FLOOR_BITS-2 -: 44];
    end

  // GROUP STATE WRITES
  // The new state is written one cycle after it is formed, to keep the LUT
  // RAM write data off the event logic.
  group_t group_held;

  always_ff @(posedge clk) begin
    group_read <= group_mem[head];
    if (step == EVENT)
      group_held <= group_next;
  end

  // A map mark clears the state kept under each marked entry in the first
  // correlator pass, and the state of a head whose group holds a marked
  // entry in the head's first read cycle, well before the event step.
  always_comb begin
    group_write         = 1'b0;
    group_write_address = head;
    group_write_data    = group_held;
    if (clearing) begin
      group_write         = 1'b1;
      group_write_address = clear_address[3:0];
      group_write_data    = '0;
    end else if (step == CORRELATE && pass == 2'd0 && step_count < 8'd16) begin
      group_write         = frame_marks[step_count[3:0]];
      group_write_address = step_count[3:0];
      group_write_data    = '0;
    end else if (step == READ && read_index == 3'd0) begin
      group_write      = group_marked;
      group_write_data = '0;
    end else if (step == RECORD_JOB) begin
      group_write = 1'b1;
    end
  end

  always_ff @(posedge clk)
    if (group_write)
      group_mem[group_write_address] <= group_write_data;

  // RECORDS OUT
  // The job record is loaded at the event step and offered a cycle later.
  always_ff @(posedge clk)
    if (rst) begin
      job_valid  <= 1'b0;
      fifo_drops <= '0;
    end else begin
      job_valid <= 1'b0;
      if (step == EVENT && write_job)
        job_data <= job_record;
      if (step == RECORD_JOB && job_pending) begin
        job_valid <= 1'b1;
      end else if (step == RECORD_END && end_pending_out) begin
        job_valid <= 1'b1;
        job_data  <= end_held;
      end
      if (job_valid && job_full)
        fifo_drops <= fifo_drops + 32'd1;
    end

  // SIMULATION CHECKS
`ifndef SYNTHESIS
  always @(posedge clk)
    if (!rst) begin
      if (word_valid && (clearing || phase_b))
        $error("burst_detect: word of frame %0d while the last frame is still being worked", word_frame);
    end
`endif

endmodule
