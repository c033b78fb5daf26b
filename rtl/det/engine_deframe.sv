// Engine stage 6: NRZI, flags, bit stuffing and frame check of each path's decisions.
module engine_deframe (
  input  logic              clk,
  input  logic              rst,
  input  logic              slot_end,

  input  logic              in_valid,
  input  logic [3:0]        in_context,
  input  logic [10:0]       in_index,       // symbol k from 1; decision on a_(k-14)
  input  logic [2:0]        in_decision,
  input  logic [1:0]        in_dropped,
  input  logic [1:0][10:0]  in_drop_symbol,

  output logic              done_set,       // every path has ended
  output logic [3:0]        done_context,

  // reporter side, read in cycles 13 to 15 of a slot
  input  logic [3:0]        record_context,
  output logic [323:0]      record,
  input  logic [10:0]       bits_address,   // {context, word of the context}
  output logic [31:0]       bits_data       // one cycle after its address
);

  // SLOT STEP
  // A count of its own, which stops at 20 and so stays apart from the engine's
  // cycle counter, keeps this stage's decoding close to it.
  logic [4:0] step;

  always_ff @(posedge clk or posedge rst)
    if (rst)                 step <= 5'd20;
    else if (slot_end)       step <= 5'd0;
    else if (step != 5'd20)  step <= step + 5'd1;

  localparam logic [1:0] SEARCH = 2'd0;
  localparam logic [1:0] FRAME  = 2'd1;
  localparam logic [1:0] ENDED  = 2'd2;

  localparam logic [1:0] NO_FLAG = 2'd0;
  localparam logic [1:0] GOOD    = 2'd1;
  localparam logic [1:0] FAILED  = 2'd2;

  // PATH RECORD
  // {end step[10:0], partial[31:0], used[1:0], kf[5:0], crc[15:0], count[10:0],
  //  ones[2:0], history[21:0], previous, result[1:0], mode[1:0]} of each path,
  // and above them the run-on limit {set, bit[10:0]} of the context.
  localparam int RECORD_BITS = 108;
  localparam int STATE_BITS  = 3 * RECORD_BITS + 12;

  (* ram_style = "distributed" *) logic [STATE_BITS-1:0] record_mem [16];
  logic [STATE_BITS-1:0] state, state_next;
  logic                  state_write;

  // The reporter shares the read port in the cycles that the step leaves free.
  logic [STATE_BITS-1:0] record_read;

  assign record_read = record_mem[(step >= 5'd13) ? record_context : in_context];
  assign record      = record_read[323:0];

  always_ff @(posedge clk)
    if (step == 5'd0) state <= record_read;

  always_ff @(posedge clk)
    if (state_write) record_mem[in_context] <= state_next;

  // FRAME BITS
  // 33 words of 32 bits per path, at {context, 33 path + word}.
  (* ram_style = "block" *) logic [31:0] bits_mem [0:2047];
  logic [10:0] write_address;
  logic [31:0] write_data;
  logic        write_enable;

  always_ff @(posedge clk) begin
    if (write_enable) bits_mem[write_address] <= write_data;
    bits_data <= bits_mem[bits_address];
  end

  function automatic logic [15:0] crc_step(input logic [15:0] crc, input logic bit_in);
    return (crc[0] ^ bit_in) ? ((crc >> 1) ^ 16'h8408) : (crc >> 1);
  endfunction

  // ONE PATH A CYCLE
  // Whether 1,280 bits have passed since each path's flag is found in cycle 1.
  // Path p's record is then taken in cycle 2 + p and stepped in cycle 3 + p,
  // and a finished word is written two cycles later.
  logic [10:0] bit_number;
  logic [1:0]  path;
  logic        path_on;
  logic [RECORD_BITS-1:0] record_now, record_new;
  logic        word_write;
  logic [5:0]  word_index;
  logic [31:0] word_value;
  logic        decision;

  logic       take_on;
  logic [1:0] take_path;

  assign bit_number = in_index - 11'd14;
  assign take_on    = step >= 5'd2 && step <= 5'd4;
  assign take_path  = 2'(step - 5'd2);

  always_ff @(posedge clk) begin
    path_on <= take_on;
    path    <= take_path;
    case (take_path)
      2'd0:    record_now <= state[0 +: RECORD_BITS];
      2'd1:    record_now <= state[RECORD_BITS +: RECORD_BITS];
      default: record_now <= state[2*RECORD_BITS +: RECORD_BITS];
    endcase
    decision <= in_decision[take_path];
  end

  // The tests on the symbol number are taken in cycle 1 as well.
  logic [2:0]  timeout, gone;
  logic        first_step, first_decision, later_decision, flag_allowed, search_over;
  logic        run_out;
  logic [5:0]  flag_bit;
  logic        dropped_a, dropped_b;
  logic        limit_set;
  logic [10:0] limit_bit;

  assign {limit_set, limit_bit} = state[3*RECORD_BITS +: 12];

  // A path whose antennas have left path 0 ends before its step, and once a
  // good frame has ended, every path still running ends with the step whose bit
  // reaches that frame's end bit plus 64.
  always_ff @(posedge clk)
    if (step == 5'd1) begin
      for (int p = 0; p < 3; p++)
        timeout[p] <= bit_number - 11'(state[RECORD_BITS*p + 57 +: 6]) - 11'd7 == 11'd1280;
      gone[0]        <= in_dropped[0] && in_dropped[1];
      gone[1]        <= in_dropped[0];
      gone[2]        <= in_dropped[1];
      run_out        <= limit_set && in_index > 11'd14 && bit_number >= limit_bit;
      first_step     <= in_index == 11'd1;
      first_decision <= in_index == 11'd15;
      later_decision <= in_index > 11'd15;
      flag_allowed   <= bit_number >= 11'd15;
      search_over    <= bit_number >= 11'd47;
      flag_bit       <= 6'(bit_number - 11'd7);
      dropped_a      <= in_dropped[0] && in_drop_symbol[0] <= 11'(bit_number - 11'd7);
      dropped_b      <= in_dropped[1] && in_drop_symbol[1] <= 11'(bit_number - 11'd7);
    end


  logic        good_end;

  always_comb begin
    logic [1:0]  mode, result;
    logic        previous, bit_now, ended;
    logic [21:0] history;
    logic [2:0]  ones;
    logic [10:0] count, collected;
    logic [15:0] crc;
    logic [5:0]  kf;
    logic [1:0]  used;
    logic [31:0] partial;
    logic [10:0] end_step;
    logic        running;

    {end_step, partial, used, kf, crc, count, ones, history, previous, result, mode} = record_now;
    word_write = 1'b0;
    word_index = '0;
    word_value = '0;
    ended      = 1'b0;
    good_end   = 1'b0;

    if (first_step)
      {end_step, partial, used, kf, crc, count, ones, history, previous, result, mode} = '0;
    running   = mode != ENDED;
    collected = count;
    bit_now   = (decision == previous);

    if (running && gone[path]) begin
      result = (mode == FRAME) ? FAILED : NO_FLAG;
      ended  = mode == FRAME;
      mode   = ENDED;
    end else if (first_decision && mode != ENDED) begin
      previous = decision;
    end else if (later_decision && mode != ENDED) begin
      previous = decision;
      if (mode == SEARCH) begin
        history = {history[20:0], bit_now};
        if (flag_allowed && history[7:0] == 8'b0111_1110) begin
          // an antenna counts as used unless it was dropped by the flag's symbol
          mode    = FRAME;
          kf      = flag_bit;
          count   = '0;
          ones    = '0;
          crc     = 16'hFFFF;
          history = '0;
          partial = '0;
          used[0] = !dropped_a;
          used[1] = !dropped_b;
        end else if (search_over) begin
          mode   = ENDED;
          result = NO_FLAG;
        end
      end else begin
        if (ones == 3'd5) begin
          ones = bit_now ? 3'd6 : 3'd0;
        end else if (ones == 3'd6) begin
          mode  = ENDED;
          ended = 1'b1;
          if (bit_now) begin
            result = FAILED;
          end else begin
            count    = (count >= 11'd6) ? count - 11'd6 : 11'd0;
            result   = (count >= 11'd16 && crc == 16'hF0B8) ? GOOD : FAILED;
            good_end = result == GOOD;
          end
        end else begin
          if (count >= 11'd6) crc = crc_step(crc, history[5]);
          partial[5'd31 - count[4:0]] = bit_now;
          history   = {history[20:0], bit_now};
          ones      = bit_now ? ones + 3'd1 : 3'd0;
          count     = count + 11'd1;
          collected = count;
          if (count[4:0] == 5'd0) begin
            word_write = 1'b1;
            word_index = 6'(count[10:5] - 6'd1);
            word_value = partial;
            partial    = '0;
          end
          if (count > 11'd1030) begin
            mode   = ENDED;
            ended  = 1'b1;
            result = FAILED;
          end
        end
        if (!ended && timeout[path]) begin
          mode   = ENDED;
          ended  = 1'b1;
          result = FAILED;
        end
      end
      if (run_out && mode != ENDED) begin
        result = (mode == FRAME) ? FAILED : NO_FLAG;
        ended  = mode == FRAME;
        mode   = ENDED;
      end
    end
    // A frame that ends leaves its last partial word in the memory.
    if (ended && collected[4:0] != 5'd0) begin
      word_write = 1'b1;
      word_index = collected[10:5];
      word_value = partial;
    end
    if (running && mode == ENDED) end_step = in_index;
    record_new = {end_step, partial, used, kf, crc, count, ones, history, previous, result, mode};
  end

  logic [6:0]  path_base;
  logic        word_pending;
  logic [1:0]  word_path;
  logic [5:0]  word_at;
  logic [31:0] word_bits;

  always_comb
    case (word_path)
      2'd0:    path_base = 7'd0;
      2'd1:    path_base = 7'd33;
      default: path_base = 7'd66;
    endcase

  always_ff @(posedge clk) begin
    word_pending  <= in_valid && path_on && word_write;
    word_path     <= path;
    word_at       <= word_index;
    word_bits     <= word_value;
    write_enable  <= word_pending;
    write_address <= {in_context, path_base + 7'(word_at)};
    write_data    <= word_bits;
    if (step == 5'd2)
      state_next[3*RECORD_BITS +: 12] <= first_step ? 12'd0 : state[3*RECORD_BITS +: 12];
    if (path_on) begin
      case (path)
        2'd0:    state_next[0 +: RECORD_BITS]             <= record_new;
        2'd1:    state_next[RECORD_BITS +: RECORD_BITS]   <= record_new;
        default: state_next[2*RECORD_BITS +: RECORD_BITS] <= record_new;
      endcase
      // the first good frame to end sets the run-on limit
      if (good_end && !state_next[3*RECORD_BITS + 11])
        state_next[3*RECORD_BITS +: 12] <= {1'b1, 11'(bit_number + 11'd64)};
    end
  end

  logic finished;

  assign state_write = in_valid && step == 5'd6;
  assign finished    = in_valid &&
                       state_next[1:0] == ENDED &&
                       state_next[RECORD_BITS +: 2] == ENDED &&
                       state_next[2*RECORD_BITS +: 2] == ENDED;

  assign done_set     = slot_end && finished;
  assign done_context = in_context;

  logic unused;
  assign unused = ^{rst, GOOD};

endmodule
