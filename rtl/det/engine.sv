// One detector engine: sixteen AIS contexts interleaved slot by slot through a shared datapath.
module engine #(
  parameter int SLOT_PHASE = 0,             // offset of this engine's slot in the 16-cycle grid
  parameter     GAIN_FILE  = "rtl/gen/engine_gain.hex"
) (
  input  logic              clk,
  input  logic              rst,

  input  logic [23:0]       ring_frame,
  input  logic              ring_ok,
  output logic              rd_req,
  output logic [13:0]       rd_addr,
  input  logic              rd_gnt,
  input  logic [35:0]       rd_data_a,
  input  logic [35:0]       rd_data_b,

  input  logic              assign_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]       assign_job,       // entry and floors used
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [23:0]       assign_start,
  output logic [4:0]        busy_count,

  input  logic [8:0]        map_bins [16],

  output logic              stamp_valid,
  output logic [23:0]       stamp_frame,
  input  logic              stamp_out_valid,
  input  logic [31:0]       stamp_pulse,
  input  logic [31:0]       stamp_pair,
  input  logic              stamp_hold,

  output logic              pkt_req,
  output logic [15:0]       pkt_words,
  input  logic              pkt_gnt,
  output logic              pkt_valid,
  output logic [31:0]       pkt_data,
  output logic              pkt_last,

  output logic              notice_valid,
  output logic [35:0]       notice_data,
  input  logic              notice_taken,

  output logic              count_good,
  output logic              count_failed,
  output logic              count_no_flag,
  output logic              count_cut,
  output logic              count_lost,

  output logic              trace_symbol_valid,
  output logic [3:0]        trace_context,
  output logic [23:0]       trace_start,
  output logic [3:0]        trace_entry,
  output logic [10:0]       trace_symbol,
  output logic [3:0][17:0]  trace_x,
  output logic [2:0][37:0]  trace_d,
  output logic [2:0][13:0]  trace_z,
  output logic [2:0][3:0][23:0] trace_metric,
  output logic [2:0]        trace_decision,
  output logic              trace_acq_valid,
  output logic [3:0]        trace_acq_context,
  output logic [23:0]       trace_acq_start,
  output logic [3:0]        trace_acq_entry,
  output logic [3:0]        trace_k,
  output logic [3:0]        trace_sd,
  output logic [15:0]       trace_angle,
  output logic [6:0]        trace_tau,
  output logic [3:0][17:0]  trace_x_path,
  output logic [2:0][15:0]  trace_path_angle,
  output logic [2:0][6:0]   trace_path_tau,
  output logic [2:0][19:0]  trace_w,
  output logic [2:0][4:0]   trace_sz,
  output logic [2:0][10:0]  trace_s
);

  localparam logic [2:0] IDLE   = 3'd0;
  localparam logic [2:0] NEW    = 3'd1;
  localparam logic [2:0] SCAN   = 3'd2;
  localparam logic [2:0] TONE   = 3'd3;
  localparam logic [2:0] SUM    = 3'd4;
  localparam logic [2:0] SOFT   = 3'd5;
  localparam logic [2:0] RUN    = 3'd6;
  localparam logic [2:0] REPORT = 3'd7;

  localparam logic [2:0] KIND_INIT = 3'd0;
  localparam logic [2:0] KIND_TONE = 3'd2;

  // SLOT GRID
  // Every context owns one slot of 24 cycles in 16, busy or not, so a context's
  // next step enters only after its previous one has left every stage.
  localparam logic [4:0] SLOT_LAST = 5'd23;

  logic [4:0] cycle;
  logic [3:0] slot_context;
  logic       slot_end;

  assign slot_end = cycle == SLOT_LAST;

  // at_cycle[k] is high in cycle k, from a register, to keep the decoding of
  // the counter off the paths that it enables.
  logic [3:0] at_cycle;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      cycle        <= 5'(SLOT_PHASE);
      slot_context <= '0;
      for (int k = 0; k < 4; k++) at_cycle[k] <= SLOT_PHASE == k;
    end else begin
      cycle    <= slot_end ? 5'd0 : cycle + 5'd1;
      at_cycle <= {at_cycle[2:0], slot_end};
      if (slot_end) slot_context <= slot_context + 4'd1;
    end

  // CONTEXT CONTROL
  logic [15:0]      busy, cut, done, pending;
  logic [15:0]      early;              // a good frame ended, not yet reported
  logic [15:0]      frozen;             // end_frame kept for the end notice
  logic [15:0]      decided;            // a step with k >= 14 has run
  logic [15:0]      end_frame [16];     // low bits of the frame of t_(0,k-14)
  logic [15:0]      tau_ready;          // the path grids of the job are known
  logic [15:0]      lost;               // ended on an expired frame
  logic [15:0]      fresh;              // assigned, first step not yet taken
  logic [2:0]       phase [16];         // pass of a busy context that is not fresh
  logic [10:0]      step_index [16];
  logic [23:0]      position_frame [16];
  logic [2:0][4:0] position_phase [16];   // r_p of the last symbol step
  logic [2:0][4:0] position_delta [16];   // n_p - n_0
  logic [23:0]      job_start [16];
  logic [3:0]       job_entry [16];
  logic [31:0]      job_floor [16];     // f16 floor codes {B, A}
  logic [2:0][6:0]  job_tau [16];
  logic [2:0][7:0]  job_grid [16];      // {frames, phase} of each tau_p
  logic [2:0][15:0] job_angle [16];

  // step write-back, a cycle after the slot
  logic        index_write, position_write;
  logic [10:0] index_kept;
  logic [2:0]  phase_kept;
  logic [3:0]  t0_context;

  // free context and busy count
  // The lowest free context is found from the next value of busy and kept in
  // a register, so that an assignment only decodes it.
  logic [15:0] busy_next;
  logic [3:0]  free_context;
  logic        free_any;
  logic        taken;
  logic [4:0]  busy_total;

  assign taken = assign_valid && free_any;

  always_comb begin
    busy_total = 5'd0;
    for (int c = 0; c < 16; c++)
      busy_total = busy_total + 5'(busy[c]);
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      free_context <= 4'd0;
      free_any     <= 1'b1;
    end else begin
      free_context <= 4'd0;
      for (int c = 15; c >= 0; c--)
        if (!busy_next[c]) free_context <= 4'(c);
      free_any <= busy_next != 16'hFFFF;
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) busy_count <= '0;
    else     busy_count <= busy_total;

  // STAGE 0: STEP CHOICE AND RING READS
  logic        s_busy, s_cut, s_done;
  logic [2:0]  s_phase;
  logic [10:0] s_index;
  logic [23:0] s_frame, s_start;
  logic [3:0]  s_entry;
  logic        s_ready;

  // The job memories have one read port, taken by stage 0 in cycle 0, the
  // symbol trace in cycle 1, the report in cycle 13 and the acquisition trace in
  // the last cycle.
  logic [3:0]  job_address;
  logic [3:0]  report_job;
  logic [3:0]  acquired_context;
  logic [3:0]  t5_context;
  logic [23:0] job_start_read;
  logic [3:0]  job_entry_read;
  logic [2:0][6:0] job_tau_read;

  always_comb
    if (at_cycle[0])        job_address = slot_context;
    else if (at_cycle[1])   job_address = t5_context;
    else if (cycle == 5'd13) job_address = report_job;
    else                    job_address = acquired_context;

  assign job_start_read = job_start[job_address];
  assign job_entry_read = job_entry[job_address];
  assign job_tau_read   = job_tau[job_address];

  // decided is read with registered addresses only, to keep its select off
  // the job memory address.
  logic [15:0] end_frame_read;

  assign end_frame_read = end_frame[job_address];

  logic [10:0]     index_read;
  logic [2:0][4:0] phase_read, delta_read;
  logic [2:0][7:0] grid_read;
  logic [31:0]     floor_read;         // a busy context's floors do not change

  assign index_read = step_index[slot_context];
  assign phase_read = position_phase[slot_context];
  assign delta_read = position_delta[slot_context];
  assign grid_read  = job_grid[slot_context];
  assign floor_read = job_floor[slot_context];

  always_ff @(posedge clk)
    if (at_cycle[0]) begin
      s_busy    <= busy[slot_context];
      s_cut     <= cut[slot_context];
      s_done    <= done[slot_context];
      s_phase   <= !busy[slot_context] ? IDLE : fresh[slot_context] ? NEW : phase[slot_context];
      s_index   <= index_read;
      s_frame   <= position_frame[slot_context];
      s_ready   <= tau_ready[slot_context];
      s_start   <= job_start_read;
      s_entry   <= job_entry_read;
    end

  // Frames of the step. The first two passes take n0 - 1 + 4i to n0 + 2 + 4i.
  // A symbol step k takes frames n_p and n_p + 1 of every path's grid, with
  // t_(p,k) = 24 n0 + tau_p + 125 k = 24 n_p + r_p, and every frame between the
  // last one of step k - 1 and the newest of step k, so that a map mark in any
  // frame is seen. Frames are given as offsets from a base: n0 for k = 0 and
  // the previous n_0 after it. Path p's frame lies delta_p frames from path 0's.
  // Each path's next offset is found in cycle 0, the window in cycle 1 and its
  // frames in cycle 2.
  logic        reading, symbol_pass;
  logic [23:0] frame_base;
  logic signed [4:0] offset_first, offset_last;
  logic signed [4:0] path_offset [3];
  logic [4:0]  path_phase_next [3];
  logic signed [4:0] after_last;       // first frame after those of step k - 1

  always_ff @(posedge clk)
    if (at_cycle[0]) begin
      logic signed [4:0] delta [3];
      logic signed [4:0] highest;
      for (int p = 0; p < 3; p++) begin
        logic [4:0] moved;
        logic [7:0] grid;
        delta[p] = (p == 0) ? 5'sd0 : $signed(delta_read[p]);
        moved    = phase_read[p] + 5'd5;
        grid     = grid_read[p];
        if (index_read == 11'd0) begin
          path_offset[p]     <= 5'(grid[7:5]);
          path_phase_next[p] <= grid[4:0];
        end else if (moved >= 5'd24) begin
          path_offset[p]     <= delta[p] + 5'sd6;
          path_phase_next[p] <= moved - 5'd24;
        end else begin
          path_offset[p]     <= delta[p] + 5'sd5;
          path_phase_next[p] <= moved;
        end
      end
      highest = delta[0];
      for (int p = 1; p < 3; p++)
        if (delta[p] > highest) highest = delta[p];
      after_last <= highest + 5'sd2;
    end

  assign reading     = s_busy && !s_cut && !s_done && s_phase >= SCAN && s_phase <= RUN &&
                       (s_phase <= TONE || s_ready);
  assign symbol_pass = s_phase >= SUM;

  // The least and greatest offsets, and whether the frame after step k - 1
  // comes before all of them, from comparisons made side by side.
  always_comb begin
    logic signed [4:0] low, high;
    logic              below_1, below_2, above_1, above_2, below_21, above_21, after_first;
    below_1  = path_offset[1] < path_offset[0];
    below_2  = path_offset[2] < path_offset[0];
    below_21 = path_offset[2] < path_offset[1];
    above_1  = path_offset[1] > path_offset[0];
    above_2  = path_offset[2] > path_offset[0];
    above_21 = path_offset[2] > path_offset[1];
    if (below_2 && below_21)      low = path_offset[2];
    else if (below_1)             low = path_offset[1];
    else                          low = path_offset[0];
    if (above_2 && above_21)      high = path_offset[2];
    else if (above_1)             high = path_offset[1];
    else                          high = path_offset[0];
    after_first = after_last < path_offset[0] && after_last < path_offset[1] &&
                  after_last < path_offset[2];

    if (!symbol_pass) begin
      frame_base   = s_start + 24'd41 + 24'({s_index, 2'b00});
      offset_first = 5'sd0;
      offset_last  = 5'sd3;
    end else if (s_index == 11'd0) begin
      frame_base   = s_start + 24'd42;
      offset_first = low;
      offset_last  = high + 5'sd1;
    end else begin
      frame_base   = s_frame;
      offset_first = after_first ? after_last : low;
      offset_last  = high + 5'sd1;
    end
  end

  // The window is found in cycle 1 as offsets and added to its base in cycle 2.
  logic [23:0]       window_base;
  logic signed [4:0] window_first, window_last;
  logic signed [4:0] window_offset [3];
  logic [4:0]        window_phase [3];
  logic              window_symbol;

  always_ff @(posedge clk)
    if (at_cycle[1]) begin
      window_base   <= frame_base;
      window_first  <= offset_first;
      window_last   <= offset_last;
      window_symbol <= symbol_pass;
      for (int p = 0; p < 3; p++) begin
        window_offset[p] <= path_offset[p];
        window_phase[p]  <= path_phase_next[p];
      end
    end

  logic [23:0] read_first;
  logic [23:0] read_symbol;
  logic [3:0]  read_count;
  logic [2:0][4:0] read_phase;
  logic [2:0][2:0] read_at;             // window index of n_p
  logic [2:0][4:0] read_delta;
  logic        read_allowed, read_expired;
  logic [23:0] newest, age_first;
  logic        behind_first;

  assign age_first  = newest - read_first;
  assign behind_first = 24'(read_first - ring_frame) >= 24'h800000;

  always_ff @(posedge clk) begin
    newest <= ring_frame - 24'd1;
    if (at_cycle[2]) begin
      read_first  <= window_base + 24'(window_first);
      read_count  <= 4'(window_last - window_first + 5'sd1);
      read_symbol <= window_base + 24'(window_offset[0]);
      for (int p = 0; p < 3; p++) begin
        read_phase[p] <= window_symbol ? window_phase[p] : 5'd0;
        read_delta[p] <= 5'(window_offset[p] - window_offset[0]);
      end
      // the first passes keep frames 0 to 3 of the step in words 0 to 7
      read_at[0] <= window_symbol ? 3'(window_offset[0] - window_first) : 3'd2;
      read_at[1] <= window_symbol ? 3'(window_offset[1] - window_first) : 3'd0;
      read_at[2] <= window_symbol ? 3'(window_offset[2] - window_first) : 3'd0;
    end
    // A frame that is neither readable nor ahead of ring_frame has expired.
    if (at_cycle[3]) begin
      // the last frame, read_count - 1 after the first, is readable as well
      read_allowed <= ring_ok && age_first < 24'd1008 &&
                      (age_first[23:4] != 20'd0 || age_first[3:0] >= read_count - 4'd1);
      read_expired <= ring_ok && age_first >= 24'd1008 && behind_first;
    end
  end

  // Reads are answered three cycles after their grant. A step whose reads are
  // not all granted by cycle 19 is dropped and tried again in the next round.
  // read_allowed of the previous step stays until cycle 3, when no read is asked.
  // Words 4 to 7 are A and B of n_0 and n_0 + 1, words 0 and 2 A of n_1 and
  // n_1 + 1, words 1 and 3 B of n_2 and n_2 + 1.
  logic [3:0]       issued, returned;
  logic [2:0]       grant_pipe;
  logic [7:0][35:0] words;
  logic             marked;
  logic             touched;

  assign rd_req  = reading && read_allowed && cycle >= 5'd4 && cycle <= 5'd19 && issued < read_count;
  assign rd_addr = {s_entry, read_first[9:0] + 10'(issued)};

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      issued     <= '0;
      returned   <= '0;
      grant_pipe <= '0;
      marked     <= 1'b0;
    end else begin
      grant_pipe <= {grant_pipe[1:0], rd_req && rd_gnt};
      if (slot_end) begin
        issued   <= '0;
        returned <= '0;
        marked   <= 1'b0;
      end else begin
        if (rd_req && rd_gnt) issued <= issued + 4'd1;
        if (grant_pipe[2]) begin
          returned <= returned + 4'd1;
          if (rd_data_a[35:32] == 4'd14 || rd_data_b[35:32] == 4'd14) marked <= 1'b1;
        end
      end
    end

  always_ff @(posedge clk)
    if (grant_pipe[2]) begin
      if (returned == 4'(read_at[0]))         {words[5], words[4]} <= {rd_data_b, rd_data_a};
      if (returned == 4'(read_at[0]) + 4'd1)  {words[7], words[6]} <= {rd_data_b, rd_data_a};
      if (returned == 4'(read_at[1]))         words[0] <= rd_data_a;
      if (returned == 4'(read_at[1]) + 4'd1)  words[2] <= rd_data_a;
      if (returned == 4'(read_at[2]))         words[1] <= rd_data_b;
      if (returned == 4'(read_at[2]) + 4'd1)  words[3] <= rd_data_b;
    end

  // Step outcome at the end of the slot
  logic init_step, report_step, read_step;

  assign init_step   = s_busy && s_phase == NEW;
  assign report_step = s_busy && s_phase >= SCAN && s_phase <= RUN &&
                       (s_cut || s_done || read_expired);
  assign read_step   = reading && read_allowed && returned == read_count;

  // ASSIGNMENT, RELEASE AND STEP COMMIT
  logic       release_valid;
  logic [3:0] release_context;
  logic       take;
  logic [3:0] take_context;
  logic       report_active;
  logic [3:0] report_context;
  logic       cut_set, cut_clear, done_set, good_set;
  logic [3:0] cut_context, done_context;
  logic       take_final;

  always_ff @(posedge clk or posedge rst)
    if (rst) touched <= 1'b0;
    else if (slot_end) touched <= 1'b0;
    else if ((assign_valid && free_context == slot_context) ||
             (release_valid && release_context == slot_context) || !ring_ok)
      touched <= 1'b1;

  logic       commit;
  logic [2:0] phase_next;
  logic [10:0] index_next;

  assign commit = slot_end && !touched && (init_step || report_step || read_step);

  always_comb begin
    phase_next = s_phase;
    index_next = s_index + 11'd1;
    if (init_step) begin
      phase_next = SCAN;
      index_next = 11'd0;
    end else if (report_step) begin
      phase_next = REPORT;
    end else if ((s_phase == SCAN || s_phase == TONE) && s_index == 11'd31) begin
      phase_next = s_phase + 3'd1;
      index_next = 11'd0;
    end else if ((s_phase == SUM || s_phase == SOFT) && s_index == 11'd16) begin
      phase_next = s_phase + 3'd1;
      index_next = 11'd0;
    end else if (s_phase == RUN && s_index == 11'd2047) begin
      index_next = s_index;
    end
  end

  always_comb begin
    busy_next = busy;
    if (release_valid) busy_next[release_context] = 1'b0;
    if (!ring_ok)
      for (int c = 0; c < 16; c++)
        if (!(report_active && report_context == 4'(c))) busy_next[c] = 1'b0;
    if (taken) busy_next[free_context] = 1'b1;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      busy    <= '0;
      lost    <= '0;
      cut     <= '0;
      done    <= '0;
      pending <= '0;
      fresh   <= '0;
    end else begin
      busy <= busy_next;

      if (commit) begin
        if (report_step) begin
          pending[slot_context] <= 1'b1;
          lost[slot_context]    <= !s_cut && !s_done;
        end
      end

      if (cut_set)   cut[cut_context]   <= 1'b1;
      if (cut_clear) cut[cut_context]   <= 1'b0;
      if (done_set)  done[done_context] <= 1'b1;
      if (take && take_final) pending[take_context] <= 1'b0;

      // A dsp reset empties the rings, so every context is let go except one
      // whose packet is on its way out.
      if (!ring_ok)
        for (int c = 0; c < 16; c++)
          if (!(report_active && report_context == 4'(c))) pending[c] <= 1'b0;

      if (index_write) fresh[t0_context] <= 1'b0;
      if (taken) begin
        fresh[free_context]   <= 1'b1;
        cut[free_context]     <= 1'b0;
        done[free_context]    <= 1'b0;
        pending[free_context] <= 1'b0;
      end
    end

  // EARLY REPORTS
  // A step that ends a path with a good frame asks for a report at once, and
  // a later step's request stands over the take of an earlier one. Steps
  // still in the stages when ring_ok lets their context go ask for nothing.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      early  <= '0;
      frozen <= '0;
    end else begin
      if (take) early[take_context] <= 1'b0;
      if (!ring_ok)
        for (int c = 0; c < 16; c++)
          if (!(report_active && report_context == 4'(c))) early[c] <= 1'b0;
      if (good_set && ring_ok && busy[done_context]) begin
        early[done_context]  <= 1'b1;
        frozen[done_context] <= 1'b1;
      end
      if (taken) begin
        early[free_context]  <= 1'b0;
        frozen[free_context] <= 1'b0;
      end
    end

  // DECIDED FRAME
  // The end notice names the frame of t_(0,k-14), the bit that step k
  // decides, for the step of the first good frame, which stays once frozen is
  // set, or else for the last RUN step with k >= 14. With t_(0,k) = 24 n + r
  // that frame is n - 73, or n - 72 when r >= 22. A marked step is not run,
  // so it leaves the value alone. The value is formed from the step's own
  // position registers while the slot runs and written in cycle 0 of the
  // next slot, beside position_frame.
  logic [15:0] end_value;
  logic        end_step, end_write;

  always_ff @(posedge clk) begin
    end_value <= read_symbol[15:0] - ((read_phase[0] >= 5'd22) ? 16'd72 : 16'd73);
    end_step  <= s_phase == RUN && s_index >= 11'd14;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) end_write <= 1'b0;
    else     end_write <= commit && read_step && end_step && !marked;

  always_ff @(posedge clk)
    if (end_write && !frozen[t0_context]) end_frame[t0_context] <= end_value;

  always_ff @(posedge clk or posedge rst)
    if (rst) decided <= '0;
    else begin
      if (end_write) decided[t0_context] <= 1'b1;
      if (taken) decided[free_context] <= 1'b0;
    end

  always_ff @(posedge clk)
    if (taken) begin
      job_start[free_context] <= assign_start;
      job_entry[free_context] <= assign_job[59:56];
      job_floor[free_context] <= assign_job[31:0];
    end

  // STAGE 0 OUTPUT
  logic              t0_valid;
  logic [2:0]        t0_kind;
  logic [10:0]       t0_index;
  logic              t0_last;
  logic [2:0][4:0]   t0_phase;
  logic [7:0][35:0]  t0_words;
  logic              t0_mark;

  always_ff @(posedge clk or posedge rst)
    if (rst)           t0_valid <= 1'b0;
    else if (slot_end) t0_valid <= !touched && (init_step || read_step);

  // init_step again from a register, for the wide word selection
  logic init_kept;

  always_ff @(posedge clk)
    if (at_cycle[1]) init_kept <= s_busy && s_phase == NEW;

  always_ff @(posedge clk)
    if (slot_end) begin
      t0_context <= slot_context;
      t0_kind    <= init_kept ? KIND_INIT : s_phase - 3'd1;
      t0_index   <= s_index;
      t0_last    <= (s_phase <= TONE) ? s_index == 11'd31 : s_index == 11'd16;
      t0_phase   <= read_phase;
      t0_words   <= init_kept ? {216'd0, 20'd0, floor_read[31:16], 20'd0, floor_read[15:0]} : words;
      t0_mark    <= !init_kept && marked;
    end

  // The step's pass, index and position go back in cycle 0 of the next slot,
  // from registers, under the context that t0_context keeps.

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      index_write    <= 1'b0;
      position_write <= 1'b0;
    end else begin
      index_write    <= commit;
      position_write <= commit && read_step && symbol_pass;
    end

  always_ff @(posedge clk) begin
    if (slot_end) begin
      index_kept <= index_next;
      phase_kept <= phase_next;
    end
    if (index_write) begin
      step_index[t0_context] <= index_kept;
      phase[t0_context]      <= phase_kept;
    end
    if (position_write) begin
      position_frame[t0_context] <= read_symbol;
      position_phase[t0_context] <= read_phase;
      position_delta[t0_context] <= read_delta;
    end
  end

  // STAGE 1: SCALING
  logic              t1_valid;
  logic [3:0]        t1_context;
  logic [2:0]        t1_kind;
  logic [10:0]       t1_index;
  logic              t1_last;
  logic [2:0][4:0]   t1_phase;
  logic [15:0][17:0] t1_y;
  logic [3:0]        t1_down, t1_shift, t1_round;

  engine_scale #(.GAIN_FILE(GAIN_FILE)) scale (
    .clk(clk), .rst(rst), .cycle(cycle), .slot_end(slot_end),
    .in_valid(t0_valid), .in_context(t0_context), .in_kind(t0_kind), .in_index(t0_index),
    .in_last(t0_last), .in_phase(t0_phase), .in_words(t0_words), .in_mark(t0_mark),
    .next_context(slot_context),
    .out_valid(t1_valid), .out_context(t1_context), .out_kind(t1_kind), .out_index(t1_index),
    .out_last(t1_last), .out_phase(t1_phase), .out_y(t1_y), .out_down(t1_down),
    .out_shift(t1_shift), .out_round(t1_round),
    .cut_set(cut_set), .cut_clear(cut_clear), .cut_context(cut_context)
  );

  // STAGE 2: DISCRIMINATOR OR INTERPOLATION
  logic              t2_valid;
  logic [3:0]        t2_context;
  logic [2:0]        t2_kind;
  logic [10:0]       t2_index;
  logic              t2_last;
  logic [3:0]        t2_down, t2_shift, t2_round;
  logic [7:0][17:0]  t2_dq;
  logic [7:0][17:0]  t2_x;

  engine_interp interp (
    .clk(clk), .rst(rst), .cycle(cycle), .slot_end(slot_end),
    .in_valid(t1_valid), .in_context(t1_context), .in_kind(t1_kind), .in_index(t1_index),
    .in_last(t1_last), .in_phase(t1_phase), .in_y(t1_y), .in_down(t1_down),
    .in_shift(t1_shift), .in_round(t1_round),
    .out_valid(t2_valid), .out_context(t2_context), .out_kind(t2_kind), .out_index(t2_index),
    .out_last(t2_last), .out_down(t2_down), .out_shift(t2_shift), .out_round(t2_round),
    .out_dq(t2_dq), .out_x(t2_x)
  );

  // STAGE 3: TONE CORRELATION OR SYMBOL PRODUCT
  logic              t3_valid;
  logic [3:0]        t3_context;
  logic [2:0]        t3_kind;
  logic [10:0]       t3_index;
  logic              t3_last;
  logic [3:0]        t3_shift, t3_round;
  logic [3:0][35:0]  t3_tone;
  logic [7:0][17:0]  t3_d, t3_x;
  logic [1:0]        t3_dropped;
  logic [1:0][10:0]  t3_drop_symbol;

  engine_product products (
    .clk(clk), .rst(rst), .cycle(cycle), .slot_end(slot_end),
    .in_valid(t2_valid), .in_context(t2_context), .in_kind(t2_kind), .in_index(t2_index),
    .in_last(t2_last), .in_down(t2_down), .in_shift(t2_shift), .in_round(t2_round),
    .in_dq(t2_dq), .in_x(t2_x),
    .out_valid(t3_valid), .out_context(t3_context), .out_kind(t3_kind), .out_index(t3_index),
    .out_last(t3_last), .out_shift(t3_shift), .out_round(t3_round), .out_tone(t3_tone),
    .out_d(t3_d), .out_dropped(t3_dropped), .out_drop_symbol(t3_drop_symbol), .out_x(t3_x)
  );

  // STAGE 4: ACQUISITION SUMS AND SOFT VALUES
  logic              angle_start;
  logic [3:0]        angle_context;
  logic [2:1][35:0]  angle_re, angle_im;
  logic              angle_done;
  logic [15:0]       angle_value;
  logic [6:0]        angle_tau;

  logic              t4_valid;
  logic [3:0]        t4_context;
  logic [10:0]       t4_index;
  logic [2:0][13:0]  t4_z;
  logic [2:0][10:0]  t4_scale;
  logic [1:0]        t4_dropped;
  logic [1:0][10:0]  t4_drop_symbol;
  logic [7:0][17:0]  t4_x;
  logic [2:0][37:0]  t4_sum;

  logic              acquired;
  logic [3:0]        acquired_k, acquired_sd;
  logic [2:0][19:0]  acquired_w;
  logic [2:0][4:0]   acquired_sz;
  logic [2:0][10:0]  acquired_s;

  engine_soft soft_values (
    .clk(clk), .rst(rst), .cycle(cycle), .slot_end(slot_end),
    .in_valid(t3_valid), .in_context(t3_context), .in_kind(t3_kind), .in_index(t3_index),
    .in_last(t3_last), .in_shift(t3_shift), .in_round(t3_round), .in_tone(t3_tone),
    .in_d(t3_d), .in_dropped(t3_dropped), .in_drop_symbol(t3_drop_symbol), .in_x(t3_x),
    .angle_start(angle_start), .angle_context(angle_context),
    .angle_re(angle_re), .angle_im(angle_im),
    .out_valid(t4_valid), .out_context(t4_context), .out_index(t4_index), .out_z(t4_z),
    .out_scale(t4_scale), .out_dropped(t4_dropped), .out_drop_symbol(t4_drop_symbol),
    .out_x(t4_x), .out_sum(t4_sum),
    .acquired(acquired), .acquired_context(acquired_context), .acquired_k(acquired_k),
    .acquired_sd(acquired_sd), .acquired_w(acquired_w), .acquired_sz(acquired_sz),
    .acquired_s(acquired_s)
  );

  // PATH ANGLES
  // One CORDIC takes the three paths of a context in turn, 66 cycles, so the
  // sums of the tone pass wait in a store and a context's first step of the
  // third pass waits for its taus (tau_ready). Tone passes that end in
  // consecutive slots therefore cost some contexts a round or two. The paths
  // go in the order 1, 0, 2, so that S_0 = S_A + S_B is formed by adding S_B
  // to the S_A already held for path 1.
  logic [1:0][35:0] tone_store_re [16];
  logic [1:0][35:0] tone_store_im [16];
  logic [15:0]      angle_pending;
  logic             angle_running, angle_go;
  logic [3:0]       angle_owner;
  logic [1:0]       angle_path;
  logic [35:0]      angle_in_re, angle_in_im;
  logic [3:0]       angle_next;         // lowest pending context, from a register
  logic             angle_waiting;
  logic [15:0]      pending_next;
  logic [1:0][15:0] angle_kept;         // paths 0 and 1 until path 2 is done
  logic [1:0][6:0]  tau_kept;
  logic [1:0][7:0]  grid_kept;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0]       angle_done_context;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk)
    if (angle_start) begin
      tone_store_re[angle_context] <= {angle_re[2], angle_re[1]};
      tone_store_im[angle_context] <= {angle_im[2], angle_im[1]};
    end

  // engine_soft raises angle_start in cycle 1 for the last step of a tone
  // pass. The same step is seen here in cycle 0 from the stage 3 registers, so
  // that the pending list does not wait for the decoding of the cycle counter.
  logic       tone_ended;
  logic [3:0] tone_context;

  always_ff @(posedge clk or posedge rst)
    if (rst) tone_ended <= 1'b0;
    else     tone_ended <= at_cycle[0] && t3_valid && t3_kind == KIND_TONE && t3_last;

  always_ff @(posedge clk)
    if (at_cycle[0]) tone_context <= t3_context;

  always_comb begin
    pending_next = angle_pending;
    if (!angle_running && angle_waiting) pending_next[angle_next] = 1'b0;
    if (tone_ended) pending_next[tone_context] = 1'b1;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      angle_pending <= '0;
      angle_next    <= 4'd0;
      angle_waiting <= 1'b0;
      angle_running <= 1'b0;
      angle_go      <= 1'b0;
      angle_path    <= 2'd0;
      tau_ready     <= '0;
    end else begin
      angle_pending <= pending_next;
      angle_next    <= 4'd0;
      for (int c = 15; c >= 0; c--)
        if (pending_next[c]) angle_next <= 4'(c);
      angle_waiting <= pending_next != 16'd0;

      angle_go <= 1'b0;
      if (!angle_running && angle_waiting) begin
        angle_running <= 1'b1;
        angle_go      <= 1'b1;
        angle_owner   <= angle_next;
        angle_path    <= 2'd1;
      end else if (angle_running && angle_done) begin
        if (angle_path == 2'd2) begin
          angle_running          <= 1'b0;
          tau_ready[angle_owner] <= 1'b1;
        end else begin
          angle_go   <= 1'b1;
          angle_path <= (angle_path == 2'd1) ? 2'd0 : 2'd2;
        end
      end
      if (taken) tau_ready[free_context] <= 1'b0;
      if (tone_ended) tau_ready[tone_context] <= 1'b0;
    end

  // S_1 = S_A, S_0 = S_1 + S_B, S_2 = 0 + S_B
  logic angle_load;

  assign angle_load = (!angle_running && angle_waiting) ||
                      (angle_running && angle_done && angle_path != 2'd2);

  always_ff @(posedge clk) begin
    logic [3:0] owner;
    owner = angle_running ? angle_owner : angle_next;
    if (angle_load) begin
      angle_in_re <= angle_in_re + (angle_running ? tone_store_re[owner][1] : tone_store_re[owner][0]);
      angle_in_im <= angle_in_im + (angle_running ? tone_store_im[owner][1] : tone_store_im[owner][0]);
    end else if (!(angle_running && angle_path == 2'd1)) begin
      angle_in_re <= '0;
      angle_in_im <= '0;
    end
  end

  engine_angle tone_angle (
    .clk(clk), .rst(rst),
    .start(angle_go), .start_context(angle_owner),
    .start_re(angle_in_re), .start_im(angle_in_im),
    .done(angle_done), .done_context(angle_done_context),
    .angle(angle_value), .tau(angle_tau)
  );

  // tau_p as whole frames and the phase r within the frame
  logic [7:0] angle_grid;

  always_comb
    if (angle_tau >= 7'd120)     angle_grid = {3'd5, 5'(angle_tau - 7'd120)};
    else if (angle_tau >= 7'd96) angle_grid = {3'd4, 5'(angle_tau - 7'd96)};
    else if (angle_tau >= 7'd72) angle_grid = {3'd3, 5'(angle_tau - 7'd72)};
    else if (angle_tau >= 7'd48) angle_grid = {3'd2, 5'(angle_tau - 7'd48)};
    else if (angle_tau >= 7'd24) angle_grid = {3'd1, 5'(angle_tau - 7'd24)};
    else                         angle_grid = {3'd0, 5'(angle_tau)};

  always_ff @(posedge clk)
    if (angle_running && angle_done) begin
      angle_kept[angle_path[0]] <= angle_value;
      tau_kept[angle_path[0]]   <= angle_tau;
      grid_kept[angle_path[0]]  <= angle_grid;
      if (angle_path == 2'd2) begin
        job_tau[angle_owner]   <= {angle_tau, tau_kept[1], tau_kept[0]};
        job_grid[angle_owner]  <= {angle_grid, grid_kept[1], grid_kept[0]};
        job_angle[angle_owner] <= {angle_value, angle_kept[1], angle_kept[0]};
      end
    end

  // STAGE 5: ADD, COMPARE, SELECT
  logic                 t5_valid;
  logic [10:0]          t5_index;
  logic [2:0]           t5_decision;
  logic [2:0][3:0][23:0] t5_metric;

  engine_acs acs (
    .clk(clk), .rst(rst), .slot_end(slot_end),
    .in_valid(t4_valid), .in_context(t4_context), .in_index(t4_index),
    .in_z(t4_z), .in_scale(t4_scale),
    .out_valid(t5_valid), .out_context(t5_context), .out_index(t5_index),
    .out_decision(t5_decision), .out_metric(t5_metric)
  );

  // Stage 4 values that travel beside the ACS stage
  logic [1:0]        t5_dropped;
  logic [1:0][10:0]  t5_drop_symbol;
  logic [7:0][17:0]  t5_x;
  logic [2:0][37:0]  t5_sum;
  logic [2:0][13:0]  t5_z;

  always_ff @(posedge clk)
    if (slot_end) begin
      t5_dropped     <= t4_dropped;
      t5_drop_symbol <= t4_drop_symbol;
      t5_x           <= t4_x;
      t5_sum         <= t4_sum;
      t5_z           <= t4_z;
    end

  // STAGE 6: DEFRAMING
  logic [3:0]   record_context;
  logic [323:0] record;
  logic [10:0]  bits_address;
  logic [31:0]  bits_data;

  engine_deframe deframe (
    .clk(clk), .rst(rst), .slot_end(slot_end),
    .in_valid(t5_valid), .in_context(t5_context), .in_index(t5_index),
    .in_decision(t5_decision), .in_dropped(t5_dropped), .in_drop_symbol(t5_drop_symbol),
    .done_set(done_set), .good_set(good_set), .done_context(done_context),
    .record_context(record_context), .record(record),
    .bits_address(bits_address), .bits_data(bits_data)
  );

  // REPORT
  engine_report report (
    .clk(clk), .rst(rst), .cycle(cycle),
    .ring_ok(ring_ok), .pending(pending), .early(early), .cut(cut), .lost(lost),
    .take(take), .take_final(take_final), .take_context(take_context),
    .release_valid(release_valid), .release_context(release_context),
    .active(report_active),
    .assigned(taken), .assigned_context(free_context),
    .job_context(report_job), .job_start(job_start_read),
    .job_entry(job_entry_read), .job_tau(job_tau_read),
    .job_end(end_frame_read), .job_decided(decided[report_job]),
    .record_context(record_context), .record(record),
    .bits_address(bits_address), .bits_data(bits_data),
    .map_bins(map_bins),
    .stamp_valid(stamp_valid), .stamp_frame(stamp_frame), .stamp_out_valid(stamp_out_valid),
    .stamp_pulse(stamp_pulse), .stamp_pair(stamp_pair), .stamp_hold(stamp_hold),
    .pkt_req(pkt_req), .pkt_words(pkt_words), .pkt_gnt(pkt_gnt), .pkt_valid(pkt_valid),
    .pkt_data(pkt_data), .pkt_last(pkt_last),
    .notice_valid(notice_valid), .notice_data(notice_data), .notice_taken(notice_taken),
    .count_good(count_good), .count_failed(count_failed),
    .count_no_flag(count_no_flag), .count_cut(count_cut), .count_lost(count_lost)
  );

  assign report_context = report_job;

  // TRACE
  // The ACS results and the stage 4 values beside them are complete after the
  // edge that ends a slot, and the job memories answer for them in cycle 1, so
  // the symbol record goes out in cycle 2.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      trace_symbol_valid <= 1'b0;
      trace_acq_valid    <= 1'b0;
    end else begin
      trace_symbol_valid <= cycle == 5'd1 && t5_valid;
      trace_acq_valid    <= acquired;
    end

  always_ff @(posedge clk) begin
    if (cycle == 5'd1) begin
      trace_context  <= t5_context;
      trace_start    <= job_start_read;
      trace_entry    <= job_entry_read;
      trace_symbol   <= t5_index;
      trace_x        <= t5_x[3:0];
      trace_x_path   <= t5_x[7:4];
      trace_d        <= t5_sum;
      trace_z        <= t5_z;
      trace_metric   <= t5_metric;
      trace_decision <= t5_decision;
    end
    if (acquired) begin
      trace_acq_context <= acquired_context;
      trace_acq_start   <= job_start_read;
      trace_acq_entry   <= job_entry_read;
      trace_k           <= acquired_k;
      trace_sd          <= acquired_sd;
      trace_angle       <= job_angle[acquired_context][0];
      trace_tau         <= job_tau_read[0];
      trace_path_angle  <= job_angle[acquired_context];
      trace_path_tau    <= job_tau_read;
      trace_w           <= acquired_w;
      trace_sz          <= acquired_sz;
      trace_s           <= acquired_s;
    end
  end

  // SIMULATION CHECKS
`ifndef SYNTHESIS
  always @(posedge clk)
    if (!rst && (tone_ended != angle_start || (angle_start && tone_context != angle_context)))
      $error("engine: the tone pass's end seen in cycle 0 differs from angle_start");
`endif

endmodule
