// IQ export of every entry of a group, in packets of up to 232 frames with one exponent per antenna.
module iq_exporter (
  input  logic        clk,
  input  logic        rst,

  // IQ JOBS AND END RECORDS
  input  logic        iq_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] iq_data,               // job record, floors unused here
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        iq_ready,

  // RINGS
  input  logic [23:0] ring_frame,
  input  logic        ring_ok,
  output logic        rd_req,
  output logic [13:0] rd_addr,
  input  logic        rd_gnt,
  input  logic [35:0] rd_data_a,
  input  logic [35:0] rd_data_b,

  // TIME
  input  logic [64:0] pulse_new,
  input  logic [64:0] pulse_old,
  input  logic        pulse_old_valid,

  input  logic [8:0]  map_bins [16],

  // PACKETS
  output logic        pkt_req,
  output logic [15:0] pkt_words,
  input  logic        pkt_gnt,
  output logic        pkt_valid,
  output logic [31:0] pkt_data,
  output logic        pkt_last,

  output logic [31:0] dropped_jobs,
  output logic [31:0] cut_jobs,
  output logic [31:0] iq_jobs
);

  localparam logic [12:0] LIMIT    = 13'd6666;   // 5 slots after the start
  localparam logic [12:0] BLOCK    = 13'd232;
  localparam logic [23:0] LAG      = 24'd32;
  localparam logic [23:0] READABLE = 24'd1008;
  localparam int          QUEUED   = 4;          // jobs that may wait for one head

  // RUNNING JOBS
  // One record per group head in LUT RAM, with frame offsets counted from
  // the job's start. The active bits live in flops so that a reset or a
  // ring invalidation clears every head at once.
  typedef struct packed {
    logic [23:0] start;
    logic [12:0] block;        // first frame of the next block
    logic [4:0]  index;        // packet index of that block
    logic [12:0] last;         // last frame to copy
    logic        end_known;
    logic [1:0]  size;         // entries less one
    logic [15:0] burst;
    logic [1:0]  queue_first;  // waiting jobs, slot of the oldest
    logic [2:0]  queue_count;
    logic [2:0]  queue_ended;  // waiting jobs whose end is known
  } head_t;

  head_t       heads [16];
  head_t       head_read, head_write, work;
  logic [3:0]  read_head, write_head;
  logic        head_we;
  logic [15:0] active;
  logic [15:0] queued;         // jobs wait, so the queue fields hold

  // The write is taken into flops in the decision cycle and made in the
  // SCAN cycle that always follows, before any read of a head record, so the
  // decision logic does not reach the LUT RAM in one cycle.
  head_t       head_write_q;
  logic [3:0]  write_head_q;
  logic        head_we_q;

  always_ff @(posedge clk or posedge rst)
    if (rst) head_we_q <= 1'b0;
    else     head_we_q <= head_we;

  always_ff @(posedge clk) begin
    head_write_q <= head_write;
    write_head_q <= write_head;
  end

  always_ff @(posedge clk)
    if (head_we_q) heads[write_head_q] <= head_write_q;

  assign head_read = heads[read_head];

  // WAITING JOBS
  // Up to four jobs per head wait in arrival order, and the head record
  // keeps their queue pointers. End records follow their jobs in the same
  // order, so the waiting jobs whose end is known are always the oldest
  // ones, and a count of them is enough.
  logic [25:0] queue_jobs [64];              // {start, size}
  logic [13:0] queue_ends [64];              // {end_known, last}
  logic [5:0]  queue_read_slot, job_write_slot, end_write_slot;
  logic        job_we, end_we;
  logic [25:0] job_write, job_read;
  logic [13:0] end_write, end_read;
  logic [2:0]  read_count, read_ended;

  assign read_count = queued[read_head] ? head_read.queue_count : 3'd0;
  assign read_ended = queued[read_head] ? head_read.queue_ended : 3'd0;

  always_ff @(posedge clk) begin
    if (job_we) queue_jobs[job_write_slot] <= job_write;
    if (end_we) queue_ends[end_write_slot] <= end_write;
  end

  assign job_read = queue_jobs[queue_read_slot];
  assign end_read = queue_ends[queue_read_slot];

  // RECORD FIELDS
  // The record is taken into flops in SCAN, so the scheduler's LUT RAM read
  // ends there and never reaches the head record's write port.
  logic [3:0]  rec_head;
  logic [1:0]  rec_kind;
  logic [15:0] rec_frame;
  logic [1:0]  rec_size;
  logic [15:0] running_offset, queued_offset;   // end frames from the start, formed in REC_SLOT
  logic [12:0] running_end, queued_end;

  logic [23:0] newest;
  assign newest = ring_frame - 24'd1;

  // FSM
  typedef enum logic [4:0] {
    SCAN, REC_READ, REC_SLOT, REC_WRITE, EVAL_READ, EVAL_SUM, EVAL_DIST, DECIDE,
    MARKS, PLAN, ENTRY, PASS1, EXPONENT, REQUEST, HEADER, PASS2, FLUSH, BLOCK_END
  } state_t;

  state_t state;

  // Scan and record registers
  logic [3:0]  scan_head;
  logic [23:0] rec_start;
  logic        rec_readable;
  logic [1:0]  head_first;
  logic [2:0]  head_count, head_ended;
  logic [23:0] next_start;
  logic [1:0]  next_size;
  logic [12:0] next_last;
  logic        next_end_known;

  // Block registers
  logic [23:0] block_frame, check_frame;
  logic        at_end, passed;
  logic [8:0]  block_frames;
  logic [23:0] dist_check, dist_next;
  logic [23:0] waited;         // age of the block's first frame
  logic [8:0]  cut_at;         // first marked frame of the group, from the block start
  logic        cut;

  // Entry registers
  logic [2:0]  entry_index;
  logic [3:0]  entry;
  logic [8:0]  count;          // frames in the packet
  logic        up_a, up_b;
  logic [3:0]  exp_a, exp_b, exp_try;
  logic        fit, fit_valid;   // the try of the cycle before, and whether there was one
  logic [3:0]  fit_exp;
  logic [31:0] stamp_pulse, stamp_pair;   // held by the stamp until the next block
  logic        stamp_hold;
  logic [2:0]  header_word;
  logic [15:0] words;

  // FRAME READER
  // Reads one frame pair at a time, at most one in flight, so a pass runs
  // at one frame per four cycles, the rate of the value stage. A pair lands
  // three cycles after its grant, when the value stage has taken at least
  // three steps of the pair before, so it needs no buffer.
  logic        reading;
  logic [23:0] read_frame;
  logic [8:0]  reads_left;
  logic [2:0]  flight;
  logic        take;

  assign rd_req  = reading && reads_left != 0 && flight == 3'd0;
  assign rd_addr = {entry, read_frame[9:0]};

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      flight <= '0;
    end else begin
      flight <= {flight[1:0], rd_req && rd_gnt};
    end

  // VALUE STAGE
  // Four values per frame pair, A I, A Q, B I, B Q, one a cycle. The mark
  // scan takes frame pairs without passing them on.
  logic [71:0] pair;
  logic        pair_valid;
  logic [1:0]  step;
  logic [8:0]  frame_count;    // frames taken in this pass
  logic        marked;

  logic [35:0] word_now;
  logic [3:0]  shift_now;
  logic [15:0] mantissa_now;
  logic signed [21:0] value_now;

  assign word_now     = step[1] ? pair[35:0] : pair[71:36];
  assign shift_now    = word_now[35:32];
  assign mantissa_now = step[0] ? word_now[15:0] : word_now[31:16];
  assign value_now    = shift_now >= 4'd14 ? 22'sd0 :
                        22'(signed'({{6{mantissa_now[15]}}, mantissa_now}) <<< shift_now[2:0]);

  assign take   = flight[2];
  assign marked = rd_data_a[35:32] == 4'd14 || rd_data_b[35:32] == 4'd14;

  // EXPONENT BOUNDS
  // rnd(v, e) fits 12 bits exactly when lower(e) <= v < upper(e), with
  // upper(e) = 2**(11+e) - 2**(e-1) and lower(e) = -2**(11+e) - 2**(e-1).
  function automatic logic signed [23:0] upper(input logic [3:0] e);
    case (e)
      4'd0 : upper = 24'sd2048;
      4'd1 : upper = 24'sd4095;
      4'd2 : upper = 24'sd8190;
      4'd3 : upper = 24'sd16380;
      4'd4 : upper = 24'sd32760;
      4'd5 : upper = 24'sd65520;
      4'd6 : upper = 24'sd131040;
      4'd7 : upper = 24'sd262080;
      4'd8 : upper = 24'sd524160;
      4'd9 : upper = 24'sd1048320;
      4'd10: upper = 24'sd2096640;
      4'd11: upper = 24'sd4193280;
      default: upper = 24'sd4194304;
    endcase
  endfunction

  function automatic logic signed [23:0] lower(input logic [3:0] e);
    case (e)
      4'd0 : lower = -24'sd2048;
      4'd1 : lower = -24'sd4097;
      4'd2 : lower = -24'sd8194;
      4'd3 : lower = -24'sd16388;
      4'd4 : lower = -24'sd32776;
      4'd5 : lower = -24'sd65552;
      4'd6 : lower = -24'sd131104;
      4'd7 : lower = -24'sd262208;
      4'd8 : lower = -24'sd524416;
      4'd9 : lower = -24'sd1048832;
      4'd10: lower = -24'sd2097664;
      4'd11: lower = -24'sd4195328;
      default: lower = -24'sd4194304;
    endcase
  endfunction

  logic signed [21:0] max_a, min_a, max_b, min_b;

  // SAMPLE PIPELINE
  // Three stages after the value stage: the value with its ring shift
  // undone, then the rounded value with its bound tests, then the code.
  logic               value_valid;
  logic               value_b;         // antenna B
  logic signed [21:0] value;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      value_valid <= 1'b0;
      value_b     <= 1'b0;
      value       <= '0;
    end else begin
      value_valid <= pair_valid;
      value_b     <= step[1];
      value       <= value_now;
    end

  // One pair of bound comparators serves both the exponent search, on the
  // extremes of one antenna, and the saturation of each sample code.
  logic               exp_antenna;     // antenna under search, B when set
  logic [3:0]         exp_now, bound_exp;
  logic signed [21:0] bound_high, bound_low;
  logic               below_upper, above_lower;

  assign exp_now     = value_b ? exp_b : exp_a;
  assign bound_exp   = state == EXPONENT ? exp_try : exp_now;
  assign bound_high  = state == EXPONENT ? (exp_antenna ? max_b : max_a) : value;
  assign bound_low   = state == EXPONENT ? (exp_antenna ? min_b : min_a) : value;
  assign below_upper = 24'(bound_high) < upper(bound_exp);
  assign above_lower = 24'(bound_low) >= lower(bound_exp);

  logic               round_valid, round_high, round_low;
  logic [3:0]         round_exp;
  logic signed [22:0] rounded;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [22:0] scaled;                // low 12 bits once in range
  /* verilator lint_on UNUSEDSIGNAL */
  logic               code_valid;
  logic [11:0]        code;

  assign scaled = rounded >>> round_exp;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      round_valid <= 1'b0;
      round_high  <= 1'b0;
      round_low   <= 1'b0;
      round_exp   <= '0;
      rounded     <= '0;
      code_valid  <= 1'b0;
      code        <= '0;
    end else begin
      round_valid <= value_valid && state == PASS2;
      round_high  <= !below_upper;
      round_low   <= !above_lower;
      round_exp   <= exp_now;
      rounded     <= 23'(value) + (exp_now == 4'd0 ? 23'sd0 : (23'sd1 <<< (exp_now - 4'd1)));
      code_valid  <= round_valid;
      if (round_high)     code <= 12'h7FF;
      else if (round_low) code <= 12'h800;
      else                code <= scaled[11:0];
    end

  logic pipe_busy;
  assign pipe_busy = pair_valid || value_valid || round_valid || code_valid ||
                     flight != 3'd0 || reads_left != 0;

  // PACKER
  // Codes of 12 bits go into words of 32, first in the top bits. A packet
  // holds 48 bits a frame, so 0 or 16 bits are left for the last word.
  logic [31:0] pack;
  logic [4:0]  pack_bits;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [43:0] pack_joined;                  // top bits spill past a word
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:0] pack_word;
  logic        pack_full;

  assign pack_joined = {pack, code};
  assign pack_full   = pack_bits >= 5'd20;

  always_comb
    case (pack_bits)
      5'd28:   pack_word = pack_joined[39:8];
      5'd24:   pack_word = pack_joined[35:4];
      default: pack_word = pack_joined[31:0];
    endcase

  // FLAGS
  logic [7:0] flags;
  assign flags = {2'b00, cut, up_b, up_a, stamp_hold, at_end || cut, work.index == 5'd0};

  // TIME STAMP
  logic        stamp_go;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0]  stamp_fraction;               // samples start on whole frames
  logic        stamp_valid;
  /* verilator lint_on UNUSEDSIGNAL */

  det_stamp time_stamp (
    .clk             (clk),
    .in_valid        (stamp_go),
    .in_frame        (block_frame),
    .in_r            (5'd0),
    .pulse_new       (pulse_new),
    .pulse_old       (pulse_old),
    .pulse_old_valid (pulse_old_valid),
    .out_valid       (stamp_valid),
    .out_pulse       (stamp_pulse),
    .out_pair        (stamp_pair),
    .out_fraction    (stamp_fraction),
    .out_hold        (stamp_hold)
  );

  // RAM ADDRESSES
  assign read_head       = (state == EVAL_READ) ? scan_head : rec_head;
  // The queue is read a cycle after the head record, from its registered
  // pointers, so the two LUT RAM reads are never chained.
  assign queue_read_slot = (state == EVAL_SUM) ? {scan_head, work.queue_first} :
                           {rec_head, head_first + 2'(head_ended)};

  assign iq_ready = state == REC_WRITE;

  // The entries past the group, or past entry 15, are skipped.
  logic entry_used;
  assign entry_used = entry_index <= 3'(work.size) && 5'(scan_head) + 5'(entry_index) <= 5'd15;

  // RECORD AND QUEUE WRITES
  // The queue is written in the cycle of the decision and the head record in
  // the next. The next state is always SCAN, which reads neither.
  logic rec_drop, rec_queue, rec_opens, end_running, end_queued, next_stale;

  assign rec_drop    = rec_kind == 2'd2 && (!rec_readable || head_count == 3'(QUEUED));
  assign rec_queue   = rec_kind == 2'd2 && !rec_drop && (active[rec_head] || head_count != 3'd0);
  assign rec_opens   = rec_kind == 2'd2 && !rec_drop && !rec_queue;
  assign end_running = rec_kind == 2'd3 && active[rec_head] && !work.end_known;
  assign end_queued  = rec_kind == 2'd3 && !end_running && head_ended < head_count;
  assign next_stale  = dist_next[23] || dist_next >= READABLE;

  // The end offsets are held to the limit in REC_WRITE, so the queue's LUT
  // RAM read in REC_SLOT feeds only the subtractor.
  assign running_end = held_to_limit(running_offset);
  assign queued_end  = held_to_limit(queued_offset);

  always_comb begin
    head_we        = 1'b0;
    write_head     = scan_head;
    head_write     = work;
    job_we         = 1'b0;
    end_we         = 1'b0;
    job_write_slot = {rec_head, head_first + 2'(head_count)};
    end_write_slot = {rec_head, head_first + 2'(head_count)};
    job_write      = {rec_start, rec_size};
    end_write      = {1'b0, LIMIT};

    case (state)
      REC_WRITE: begin
        write_head = rec_head;
        if (rec_queue) begin
          job_we                 = 1'b1;
          end_we                 = 1'b1;
          head_write.queue_count = head_count + 3'd1;
          head_write.queue_ended = head_ended;
          head_we                = 1'b1;
        end
        if (rec_opens) begin
          head_write.start     = rec_start;
          head_write.block     = '0;
          head_write.index     = '0;
          head_write.last      = LIMIT;
          head_write.end_known = 1'b0;
          head_write.size      = rec_size;
          head_write.burst     = iq_jobs[15:0];
          head_we              = 1'b1;
        end
        if (end_running) begin
          head_write.last      = running_end;
          head_write.end_known = 1'b1;
          head_we              = 1'b1;
        end
        if (end_queued) begin
          end_we                 = 1'b1;
          end_write_slot         = {rec_head, head_first + 2'(head_ended)};
          end_write              = {1'b1, queued_end};
          head_write.queue_ended = head_ended + 3'd1;
          head_we                = 1'b1;
        end
      end

      DECIDE:
        if (ring_ok && !active[scan_head]) begin
          head_write.queue_first = work.queue_first + 2'd1;
          head_write.queue_count = head_count - 3'd1;
          head_write.queue_ended = head_ended == 3'd0 ? 3'd0 : head_ended - 3'd1;
          head_we                = 1'b1;
          if (!next_stale) begin
            head_write.start     = next_start;
            head_write.block     = '0;
            head_write.index     = '0;
            head_write.last      = next_last;
            head_write.end_known = next_end_known;
            head_write.size      = next_size;
            head_write.burst     = iq_jobs[15:0];
          end
        end

      BLOCK_END: begin
        head_write.block = work.block + BLOCK;
        head_write.index = work.index + 5'd1;
        head_we          = 1'b1;
      end

      default: ;
    endcase
  end

  // SEQUENCER
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state          <= SCAN;
      active         <= '0;
      queued         <= '0;
      scan_head      <= '0;
      work           <= '0;
      rec_head       <= '0;
      rec_kind       <= '0;
      rec_frame      <= '0;
      rec_size       <= '0;
      running_offset <= '0;
      queued_offset  <= '0;
      rec_start      <= '0;
      rec_readable   <= 1'b0;
      head_first     <= '0;
      head_count     <= '0;
      head_ended     <= '0;
      next_start     <= '0;
      next_size      <= '0;
      next_last      <= '0;
      next_end_known <= 1'b0;
      block_frame    <= '0;
      check_frame    <= '0;
      at_end         <= 1'b0;
      passed         <= 1'b0;
      block_frames   <= '0;
      dist_check     <= '0;
      dist_next      <= '0;
      waited         <= '0;
      cut_at         <= '0;
      cut            <= 1'b0;
      entry_index    <= '0;
      entry          <= '0;
      count          <= '0;
      up_a           <= 1'b1;
      up_b           <= 1'b1;
      exp_a          <= '0;
      exp_b          <= '0;
      exp_try        <= '0;
      fit            <= 1'b0;
      fit_valid      <= 1'b0;
      fit_exp        <= '0;
      exp_antenna    <= 1'b0;
      max_a          <= '0;
      min_a          <= '0;
      max_b          <= '0;
      min_b          <= '0;
      stamp_go       <= 1'b0;
      header_word    <= '0;
      words          <= '0;
      reading        <= 1'b0;
      read_frame     <= '0;
      reads_left     <= '0;
      pair           <= '0;
      pair_valid     <= 1'b0;
      step           <= '0;
      frame_count    <= '0;
      pack           <= '0;
      pack_bits      <= '0;
      pkt_req        <= 1'b0;
      pkt_words      <= '0;
      pkt_valid      <= 1'b0;
      pkt_data       <= '0;
      pkt_last       <= 1'b0;
      dropped_jobs   <= '0;
      cut_jobs       <= '0;
      iq_jobs        <= '0;
    end else begin
      stamp_go  <= 1'b0;
      pkt_valid <= 1'b0;
      pkt_last  <= 1'b0;

      waited <= newest - block_frame;

      // Reads are counted a cycle after their grant, from flight[0], so the
      // grant, which comes from the engines' requests, loads one flop only.
      // The next request waits for flight to empty, and a pass ended early
      // has cleared reads_left, which the count then leaves at zero.
      if (flight[0] && reads_left != 0) begin
        read_frame <= read_frame + 24'd1;
        reads_left <= reads_left - 9'd1;
      end

      // value stage
      if (take) begin
        pair        <= {rd_data_a, rd_data_b};
        pair_valid  <= state != MARKS;
        step        <= '0;
        frame_count <= frame_count + 9'd1;
        if (state == MARKS && marked && frame_count < cut_at)
          cut_at <= frame_count;
        if (state == PASS1) begin
          if (rd_data_a[35:32] == 4'd15) up_a <= 1'b0;
          if (rd_data_b[35:32] == 4'd15) up_b <= 1'b0;
        end
      end else if (pair_valid) begin
        step <= step + 2'd1;
        if (step == 2'd3) pair_valid <= 1'b0;
      end

      if (value_valid && state == PASS1) begin
        if (value > (value_b ? max_b : max_a)) begin
          if (value_b) max_b <= value;
          else         max_a <= value;
        end
        if (value < (value_b ? min_b : min_a)) begin
          if (value_b) min_b <= value;
          else         min_a <= value;
        end
      end

      if (code_valid) begin
        pkt_valid <= pack_full;
        pkt_data  <= pack_word;
        pack      <= pack_joined[31:0];
        pack_bits <= pack_full ? pack_bits - 5'd20 : pack_bits + 5'd12;
        if (pack_full) words <= words - 16'd1;
        pkt_last  <= pack_full && words == 16'd1;
      end

      case (state)
        // A record goes first, then the next head in turn. A ring
        // invalidation ends every run and drops every waiting job.
        SCAN: begin
          if (!ring_ok && (active != '0 || queued != '0)) begin
            active <= '0;
            queued <= '0;
          end else if (iq_valid) begin
            rec_head  <= iq_data[59:56];
            rec_kind  <= iq_data[55:54];
            rec_frame <= iq_data[51:36];
            rec_size  <= iq_data[35:34];
            state     <= REC_READ;
          end else begin
            state <= EVAL_READ;
          end
        end

        // RECORDS
        REC_READ: begin
          work         <= head_read;
          head_first   <= head_read.queue_first;
          head_count   <= read_count;
          head_ended   <= read_ended;
          rec_start    <= {newest[23:16] - 8'(rec_frame > newest[15:0]), rec_frame};
          rec_readable <= ring_ok && (newest[15:0] - rec_frame) < 16'(READABLE);
          state        <= REC_SLOT;
        end

        REC_SLOT: begin
          next_start     <= job_read[25:2];
          running_offset <= rec_frame - work.start[15:0];
          queued_offset  <= rec_frame - job_read[17:2];
          state          <= REC_WRITE;
        end

        REC_WRITE: begin
          state <= SCAN;
          if (rec_drop)  dropped_jobs     <= dropped_jobs + 32'd1;
          if (rec_queue) queued[rec_head] <= 1'b1;
          if (rec_opens) begin
            active[rec_head] <= 1'b1;
            iq_jobs          <= iq_jobs + 32'd1;
          end
        end

        // BLOCK TEST
        EVAL_READ: begin
          work           <= head_read;
          head_count     <= read_count;
          head_ended     <= read_ended;
          if (active[scan_head] || queued[scan_head]) begin
            state <= EVAL_SUM;
          end else begin
            state     <= SCAN;
            scan_head <= scan_head + 4'd1;
          end
        end

        EVAL_SUM: begin
          next_start     <= job_read[25:2];
          next_size      <= job_read[1:0];
          next_end_known <= end_read[13];
          next_last      <= end_read[12:0];
          block_frame    <= work.start + 24'(work.block);
          if (work.block + 13'd231 >= work.last) begin
            at_end       <= 1'b1;
            block_frames <= 9'(work.last - work.block) + 9'd1;
            check_frame  <= work.start + 24'(work.last);
          end else begin
            at_end       <= 1'b0;
            block_frames <= 9'd232;
            check_frame  <= work.start + 24'(work.block) + 24'd232;
          end
          passed <= work.end_known && work.last < work.block;
          state  <= EVAL_DIST;
        end

        EVAL_DIST: begin
          dist_check <= newest - check_frame;
          dist_next  <= newest - next_start;
          state      <= DECIDE;
        end

        DECIDE: begin
          state     <= SCAN;
          scan_head <= scan_head + 4'd1;
          if (!ring_ok) begin
            // left to the scan, which clears every head
          end else if (active[scan_head]) begin
            if (passed) begin
              active[scan_head] <= 1'b0;
            end else if (!waited[23] && waited >= READABLE) begin
              active[scan_head] <= 1'b0;
              dropped_jobs      <= dropped_jobs + 32'd1;
            end else if (!dist_check[23] && dist_check >= LAG) begin
              scan_head   <= scan_head;
              entry_index <= '0;
              cut_at      <= 9'h1FF;
              stamp_go    <= 1'b1;
              state       <= MARKS;
            end
          end else begin
            queued[scan_head] <= head_count != 3'd1;
            if (next_stale) begin
              dropped_jobs <= dropped_jobs + 32'd1;
            end else begin
              active[scan_head] <= 1'b1;
              iq_jobs           <= iq_jobs + 32'd1;
            end
          end
        end

        // MAP MARKS
        // Every entry of the group is read over the block and the frame
        // after it, because a mark on any entry ends the whole group.
        MARKS: begin
          if (!reading) begin
            if (entry_used) begin
              entry       <= scan_head + 4'(entry_index);
              reading     <= 1'b1;
              read_frame  <= block_frame;
              reads_left  <= block_frames + 9'(!at_end);
              frame_count <= '0;
            end else begin
              state <= PLAN;
            end
          end else if (!pipe_busy) begin
            reading     <= 1'b0;
            entry_index <= entry_index + 3'd1;
          end
        end

        PLAN: begin
          entry_index <= '0;
          cut         <= cut_at <= block_frames;
          count       <= cut_at < block_frames ? cut_at : block_frames;
          state       <= ENTRY;
          if (cut_at == 9'd0) begin
            active[scan_head] <= 1'b0;
            cut_jobs          <= cut_jobs + 32'd1;
            scan_head         <= scan_head + 4'd1;
            state             <= SCAN;
          end
        end

        // ENTRIES OF THE BLOCK
        ENTRY: begin
          entry <= scan_head + 4'(entry_index);
          if (!entry_used) begin
            state <= BLOCK_END;
          end else begin
            state       <= PASS1;
            reading     <= 1'b1;
            read_frame  <= block_frame;
            reads_left  <= count;
            frame_count <= '0;
            up_a        <= 1'b1;
            up_b        <= 1'b1;
            max_a       <= '0;
            min_a       <= '0;
            max_b       <= '0;
            min_b       <= '0;
          end
        end

        PASS1: begin
          if (!ring_ok) begin
            reads_left <= '0;
            if (!pipe_busy) begin
              reading <= 1'b0;
              state   <= SCAN;
            end
          end else if (!pipe_busy) begin
            reading     <= 1'b0;
            exp_try     <= '0;
            fit_valid   <= 1'b0;
            exp_antenna <= 1'b0;
            state       <= EXPONENT;
          end
        end

        // Each try's result is registered and used a cycle later, so the
        // bound compare does not reach the packet request. The try made in
        // that cycle is dropped. e = 11 always fits, so exp_try stops at 12.
        EXPONENT: begin
          exp_try   <= exp_try + 4'd1;
          fit       <= (below_upper && above_lower) || exp_try == 4'd11;
          fit_exp   <= exp_try;
          fit_valid <= 1'b1;
          if (fit_valid && fit) begin
            exp_try     <= '0;
            fit_valid   <= 1'b0;
            exp_antenna <= 1'b1;
            if (exp_antenna) exp_b <= fit_exp;
            else             exp_a <= fit_exp;
            if (exp_antenna) begin
              pkt_req   <= 1'b1;
              pkt_words <= 16'd7 + (((16'(count) << 2) + (16'(count) << 1) + 16'd3) >> 2);
              state     <= REQUEST;
            end
          end
        end

        // The queue can be held for long by the link, so the request is
        // withdrawn once the block's first frame is no longer readable.
        // After the grant the emit pass takes under a frame, well inside
        // the 16 frames of ring past the readable ones.
        REQUEST: begin
          words <= pkt_words;
          if (pkt_gnt) begin
            pkt_req     <= 1'b0;
            header_word <= '0;
            state       <= HEADER;
          end else if (!ring_ok) begin
            pkt_req <= 1'b0;
            state   <= SCAN;
          end else if (!waited[23] && waited >= READABLE) begin
            pkt_req           <= 1'b0;
            active[scan_head] <= 1'b0;
            dropped_jobs      <= dropped_jobs + 32'd1;
            scan_head         <= scan_head + 4'd1;
            state             <= SCAN;
          end
        end

        HEADER: begin
          pkt_valid   <= 1'b1;
          header_word <= header_word + 3'd1;
          if (header_word != 3'd0) words <= words - 16'd1;
          case (header_word)
            3'd0: pkt_data <= {8'd2, 8'd0, pkt_words};
            3'd1: pkt_data <= stamp_pulse;
            3'd2: pkt_data <= stamp_pair;
            3'd3: pkt_data <= {flags, 4'd0, entry, 7'd0, map_bins[entry]};
            3'd4: pkt_data <= {work.burst, 11'd0, work.index};
            3'd5: pkt_data <= stamp_pulse;
            3'd6: pkt_data <= stamp_pair;
            default: pkt_data <= {4'd0, exp_a, 4'd0, exp_b, 7'd0, count};
          endcase
          if (header_word == 3'd7) begin
            state       <= PASS2;
            reading     <= 1'b1;
            read_frame  <= block_frame;
            reads_left  <= count;
            frame_count <= '0;
            pack_bits   <= '0;
          end
        end

        PASS2: begin
          if (!pipe_busy) begin
            reading <= 1'b0;
            state   <= FLUSH;
          end
        end

        FLUSH: begin
          if (pack_bits != 5'd0) begin
            pkt_valid <= 1'b1;
            pkt_data  <= {pack[15:0], 16'd0};
            pkt_last  <= 1'b1;
          end
          entry_index <= entry_index + 3'd1;
          state       <= ENTRY;
        end

        BLOCK_END: begin
          if (at_end || cut) active[scan_head] <= 1'b0;
          if (cut) cut_jobs <= cut_jobs + 32'd1;
          scan_head <= scan_head + 4'd1;
          state     <= SCAN;
        end

        default: state <= SCAN;
      endcase
    end

  // SIMULATION CHECKS
`ifndef SYNTHESIS
  always @(posedge clk)
    if (!rst && take && pair_valid && step != 2'd3)
      $error("iq_exporter: frame pair landed at step %0d of the one before", step);

  always @(posedge clk)
    if (!rst && head_we_q && state != SCAN)
      $error("iq_exporter: head record write pending outside SCAN, state %0d", state);
`endif

  function automatic logic [12:0] held_to_limit(input logic [15:0] offset);
    return offset > 16'(LIMIT) ? LIMIT : offset[12:0];
  endfunction

endmodule
