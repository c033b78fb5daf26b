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
  output logic              good_set,       // a path ended with a good frame, in cycle 7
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

  // PATH RECORDS
  // {end step[10:0], used[1:0], kf[5:0], crc[15:0], count[10:0], ones[2:0],
  //  history[21:0], previous, result[1:0], mode[1:0]} of each path in a memory
  // of its own, and the run-on limit {set, bit[10:0]} of the context. Each
  // path's record goes back as soon as it is stepped. The records reach the
  // reporter in its 108-bit layout, with zeros in place of the partial word.
  localparam int RECORD_BITS = 108;
  localparam int STORED_BITS = 76;

  (* ram_style = "distributed" *) logic [STORED_BITS-1:0] path_mem_0 [16];
  (* ram_style = "distributed" *) logic [STORED_BITS-1:0] path_mem_1 [16];
  (* ram_style = "distributed" *) logic [STORED_BITS-1:0] path_mem_2 [16];
  (* ram_style = "distributed" *) logic [11:0]            limit_mem [16];
  logic [3:0]                  record_address;
  logic [2:0][STORED_BITS-1:0] path_read;
  logic [11:0]                 limit_read, limit_next;
  logic [2:0]                  path_write;
  logic                        limit_write;

  // The reporter shares the read port in the cycles that the step leaves free.
  assign record_address = (step >= 5'd13) ? record_context : in_context;
  assign path_read[0]   = path_mem_0[record_address];
  assign path_read[1]   = path_mem_1[record_address];
  assign path_read[2]   = path_mem_2[record_address];
  assign limit_read     = limit_mem[record_address];

  for (genvar p = 0; p < 3; p++) begin : records
    assign record[RECORD_BITS*p +: RECORD_BITS] = {path_read[p][75:65], 32'd0, path_read[p][64:0]};
  end

  // FRAME BITS
  // 33 words of 32 bits per path, at {context, 33 path + word}. A path step
  // reads the word that takes its bit through port A in cycle 2 + p and writes
  // it back there in 5 + p. The reporter reads through port B, and only the
  // words of a path that has ended, so no read meets a write on one address
  // and the memory is built without collision logic.
  (* ram_style = "block", no_rw_check *) logic [31:0] bits_mem [0:2047];
  logic [10:0] word_address, take_address, write_address;
  logic [31:0] word_read, write_data;
  logic        write_enable;

  assign word_address = write_enable ? write_address : take_address;

  always_ff @(posedge clk) begin
    if (write_enable) bits_mem[word_address] <= write_data;
    word_read <= bits_mem[word_address];
  end

  always_ff @(posedge clk)
    bits_data <= bits_mem[bits_address];

  function automatic logic [15:0] crc_step(input logic [15:0] crc, input logic bit_in);
    return (crc[0] ^ bit_in) ? ((crc >> 1) ^ 16'h8408) : (crc >> 1);
  endfunction

  function automatic logic [6:0] path_base(input logic [1:0] path);
    case (path)
      2'd0:    return 7'd0;
      2'd1:    return 7'd33;
      default: return 7'd66;
    endcase
  endfunction

  // ONE PATH A CYCLE
  // Whether 1,280 bits have passed since each path's flag is found in cycle 1.
  // Path p's record is then taken in cycle 2 + p, with the tests on its count,
  // check sequence and history, and stepped in cycle 3 + p.
  logic [10:0] bit_number;
  logic [1:0]  path;
  logic        path_on;
  logic [STORED_BITS-1:0] record_now, record_new;
  logic        word_write;
  logic [5:0]  word_index;
  logic [31:0] word_value;
  logic        decision;

  logic       take_on;
  logic [1:0] take_path;

  assign bit_number = in_index - 11'd14;
  assign take_on    = step >= 5'd2 && step <= 5'd4;
  assign take_path  = 2'(step - 5'd2);

  // The tests on the symbol number are taken in cycle 1 as well.
  logic [2:0]  timeout, gone;
  logic        first_step, first_decision, later_decision, flag_allowed, search_over;
  logic        run_out;
  logic [5:0]  flag_bit;
  logic        dropped_a, dropped_b;
  logic        limit_set;
  logic [10:0] limit_bit;

  assign {limit_set, limit_bit} = limit_read;

  // A path whose antennas have left path 0 ends before its step, and once a
  // good frame has ended, every path still running ends with the step whose bit
  // reaches that frame's end bit plus 64. A path times out when its kf equals
  // the bit number less 1,287.
  logic [10:0] timeout_kf;

  always_ff @(posedge clk)
    if (step == 5'd0) timeout_kf <= bit_number - 11'd1287;

  always_ff @(posedge clk)
    if (step == 5'd1) begin
      for (int p = 0; p < 3; p++)
        timeout[p] <= timeout_kf == 11'(record[RECORD_BITS*p + 57 +: 6]);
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

  // The tests on each path's count, check sequence and history, and the
  // address of the word that takes its bit, are found for all three paths in
  // cycle 1 and picked with the record.
  logic [STORED_BITS-1:0] record_taken;
  logic [2:0][6:0] word_of;
  logic [2:0]  empty_of, long_of, six_of, good_of, flag_of;
  logic        gone_now, timeout_now;
  logic        count_empty, count_long, count_six, frame_good, flag_ahead;

  always_ff @(posedge clk)
    if (step == 5'd1)
      for (int p = 0; p < 3; p++) begin
        logic [10:0] count;
        logic [15:0] crc;
        logic [6:0]  history;
        count       = record[RECORD_BITS*p + 30 +: 11];
        crc         = record[RECORD_BITS*p + 41 +: 16];
        history     = record[RECORD_BITS*p + 5 +: 7];
        word_of[p]  <= path_base(2'(p)) + ((in_index == 11'd1) ? 7'd0 : 7'(count[10:5]));
        empty_of[p] <= count[4:0] == 5'd0;
        long_of[p]  <= count >= 11'd1030;
        six_of[p]   <= count >= 11'd6;
        good_of[p]  <= count >= 11'd22 && crc == 16'hF0B8;
        flag_of[p]  <= history == 7'b011_1111;
      end

  // The record of the first step is all zeros.
  assign record_taken = path_read[take_path];
  assign take_address = {in_context, word_of[take_path]};

  always_ff @(posedge clk) begin
    path_on     <= take_on;
    path        <= take_path;
    record_now  <= record_taken;
    decision    <= in_decision[take_path];
    gone_now    <= gone[take_path];
    timeout_now <= timeout[take_path];
    count_empty <= first_step || empty_of[take_path];
    count_long  <= !first_step && long_of[take_path];
    count_six   <= !first_step && six_of[take_path];
    frame_good  <= !first_step && good_of[take_path];
    flag_ahead  <= !first_step && flag_of[take_path];
  end

  logic        good_end;

  // The bit goes into the word read for it, which is new when the count is a
  // multiple of 32, and every word that takes a bit is written back.
  always_comb begin
    logic [1:0]  mode, result;
    logic        previous, bit_now, ended;
    logic [21:0] history;
    logic [2:0]  ones;
    logic [10:0] count;
    logic [15:0] crc;
    logic [5:0]  kf;
    logic [1:0]  used;
    logic [31:0] partial;
    logic [10:0] end_step;
    logic        running;

    {end_step, used, kf, crc, count, ones, history, previous, result, mode} = record_now;
    if (first_step)
      {end_step, used, kf, crc, count, ones, history, previous, result, mode} = '0;
    partial    = count_empty ? 32'd0 : word_read;
    word_write = 1'b0;
    word_index = count[10:5];
    ended      = 1'b0;
    good_end   = 1'b0;

    running = mode != ENDED;
    bit_now = (decision == previous);

    if (running && gone_now) begin
      result = (mode == FRAME) ? FAILED : NO_FLAG;
      mode   = ENDED;
    end else if (first_decision && mode != ENDED) begin
      previous = decision;
    end else if (later_decision && mode != ENDED) begin
      previous = decision;
      if (mode == SEARCH) begin
        history = {history[20:0], bit_now};
        if (flag_allowed && flag_ahead && !bit_now) begin
          // an antenna counts as used unless it was dropped by the flag's symbol
          mode    = FRAME;
          kf      = flag_bit;
          count   = '0;
          ones    = '0;
          crc     = 16'hFFFF;
          history = '0;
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
            count    = count_six ? count - 11'd6 : 11'd0;
            result   = frame_good ? GOOD : FAILED;
            good_end = frame_good;
          end
        end else begin
          word_write = 1'b1;
          if (count_six) crc = crc_step(crc, history[5]);
          partial[5'd31 - count[4:0]] = bit_now;
          history = {history[20:0], bit_now};
          ones    = bit_now ? ones + 3'd1 : 3'd0;
          count   = count + 11'd1;
          if (count_long) begin
            mode   = ENDED;
            ended  = 1'b1;
            result = FAILED;
          end
        end
        if (!ended && timeout_now) begin
          mode   = ENDED;
          result = FAILED;
        end
      end
      if (run_out && mode != ENDED) begin
        result = (mode == FRAME) ? FAILED : NO_FLAG;
        mode   = ENDED;
      end
    end
    word_value = partial;
    if (running && mode == ENDED) end_step = in_index;
    record_new = {end_step, used, kf, crc, count, ones, history, previous, result, mode};
  end

  logic        word_pending;
  logic [1:0]  word_path;
  logic [5:0]  word_at;
  logic [31:0] word_bits;

  always_ff @(posedge clk) begin
    word_pending  <= in_valid && path_on && word_write;
    word_path     <= path;
    word_at       <= word_index;
    word_bits     <= word_value;
    write_enable  <= word_pending;
    write_address <= {in_context, path_base(word_path) + 7'(word_at)};
    write_data    <= word_bits;
  end

  // Path p goes back to its memory in cycle 3 + p and the limit in cycle 6.
  logic [2:0][1:0] mode_next;

  always_comb
    for (int p = 0; p < 3; p++) path_write[p] = in_valid && path_on && path == 2'(p);

  assign limit_write = in_valid && step == 5'd6;

  always_ff @(posedge clk) begin
    if (path_write[0]) path_mem_0[in_context] <= record_new;
    if (path_write[1]) path_mem_1[in_context] <= record_new;
    if (path_write[2]) path_mem_2[in_context] <= record_new;
    if (limit_write)   limit_mem[in_context]  <= limit_next;
  end

  always_ff @(posedge clk) begin
    if (step == 5'd2) limit_next <= first_step ? 12'd0 : limit_read;
    if (path_on) begin
      mode_next[path] <= record_new[1:0];
      // the first good frame to end sets the run-on limit
      if (good_end && !limit_next[11]) limit_next <= {1'b1, 11'(bit_number + 11'd64)};
    end
  end

  logic finished;
  logic good_ended;

  assign finished = in_valid && mode_next[0] == ENDED && mode_next[1] == ENDED && mode_next[2] == ENDED;

  always_ff @(posedge clk)
    if (step == 5'd0)             good_ended <= 1'b0;
    else if (path_on && good_end) good_ended <= 1'b1;

  // The good end is raised from the stage's own count, which keeps it off the
  // wide slot_end net. It comes in cycle 7, long before the context's next step.
  assign done_set     = slot_end && finished;
  assign good_set     = step == 5'd7 && in_valid && good_ended;
  assign done_context = in_context;

  logic unused;
  assign unused = ^{rst, GOOD};

endmodule
