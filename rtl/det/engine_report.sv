// Reports of a context: message packets of its frames as their paths end, its counts and its end notice.
module engine_report (
  input  logic              clk,
  input  logic              rst,
  input  logic [4:0]        cycle,

  input  logic              ring_ok,
  input  logic [15:0]       pending,        // contexts waiting for their last report
  input  logic [15:0]       early,          // contexts with a good frame ended since their last report
  input  logic [15:0]       cut,
  input  logic [15:0]       lost,           // ended on an expired frame
  output logic              take,           // clears early of take_context
  output logic              take_final,     // and pending as well
  output logic [3:0]        take_context,
  output logic              release_valid,  // context free again
  output logic [3:0]        release_context,
  output logic              active,         // a context is held for its report
  input  logic              assigned,       // a job took assigned_context
  input  logic [3:0]        assigned_context,

  output logic [3:0]        job_context,
  input  logic [23:0]       job_start,      // J
  input  logic [3:0]        job_entry,
  input  logic [2:0][6:0]   job_tau,        // tau_p
  input  logic [15:0]       job_end,        // frame of the last decided bit, valid in cycle 13
  input  logic              job_decided,    // job_end holds a frame of this job

  output logic [3:0]        record_context,
  input  logic [323:0]      record,         // path records, valid in cycles 13 to 15
  output logic [10:0]       bits_address,
  input  logic [31:0]       bits_data,

  input  logic [8:0]        map_bins [16],

  output logic              stamp_valid,    // frame to stamp at r = 0, a one-cycle request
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

  output logic              notice_valid,   // held until notice_taken
  output logic [35:0]       notice_data,
  input  logic              notice_taken,

  output logic              count_good,
  output logic              count_failed,
  output logic              count_no_flag,
  output logic              count_cut,
  output logic              count_lost
);

  localparam logic [1:0] NO_FLAG = 2'd0;
  localparam logic [1:0] GOOD    = 2'd1;

  // The arrival x = 24 n0 + tau + 125 (kf - 1) - C_A is split into frames and
  // 1/24 as (n0 + 5 (kf - 1) - BIAS) + (tau + 5 (kf - 1) - C_A + 24 BIAS) with a
  // bias that keeps the second part positive for every kf from 8.
  localparam int BIAS = (rx_pkg::C_A > 35) ? (rx_pkg::C_A - 35 + 23) / 24 : 0;

  typedef enum logic [3:0] {
    IDLE, LOAD, DECIDE, ORDER, NEXT, ARRIVE, DIVIDE, STAMP, REQUEST, SEND, SENT, CLOSE, FINISH
  } state_t;

  state_t state;

  // PATH RECORDS
  localparam int RECORD_BITS = 108;

  logic [3*RECORD_BITS-1:0] held;
  logic [3:0]      context_id;
  logic            last;                    // the context's last report
  logic            short;                   // cut or expired, so only good frames go out
  logic            cut_kept;
  logic [23:0]     start;
  logic [3:0]      entry;
  logic [2:0][6:0] tau;
  logic [15:0]     start_kept;
  logic [15:0]     decided_end;
  logic            decided_kept;
  logic [15:0]     end_kept;                // X, from DECIDE on
  logic            dismissed;               // let go by ring_ok during the report

  logic [1:0]  result [3];
  logic [10:0] count [3];
  logic [5:0]  kf [3];
  logic [1:0]  used [3];

  always_comb
    for (int p = 0; p < 3; p++) begin
      result[p] = held[RECORD_BITS*p + 2 +: 2];
      count[p]  = held[RECORD_BITS*p + 30 +: 11];
      kf[p]     = held[RECORD_BITS*p + 57 +: 6];
      used[p]   = held[RECORD_BITS*p + 63 +: 2];
    end

  // Path order and repeats
  logic ahead [3][3];                       // path q ended ahead of path p
  logic same [3][3];                        // equal n and last 16 bits

  always_ff @(posedge clk)
    if (state == DECIDE)
      for (int p = 0; p < 3; p++)
        for (int q = 0; q < 3; q++) begin
          logic [10:0] end_p, end_q;
          logic        equal;
          end_p = held[RECORD_BITS*p + 97 +: 11];
          end_q = held[RECORD_BITS*q + 97 +: 11];
          equal = held[RECORD_BITS*p + 11 +: 16] == held[RECORD_BITS*q + 11 +: 16] && count[p] == count[q];
          if (q < p) begin
            ahead[p][q] <= end_q <= end_p;
            ahead[q][p] <= !(end_q <= end_p);
            same[p][q]  <= equal;
            same[q][p]  <= equal;
          end else if (q == p) begin
            ahead[p][q] <= 1'b0;
            same[p][q]  <= 1'b1;
          end
        end

  assign job_context    = context_id;
  assign active         = state != IDLE;
  assign record_context = context_id;

  // FRAMES TO REPORT
  // Every good frame in the order its path ended, path order within a step,
  // unless one that ended before it has the same n and last 16 bits; in the
  // last report of a context with none, the failed frame of path 0, or else of
  // the first of paths 1 and 2 that found a start flag. A path still running
  // holds no result, and frames already sent are left out in ORDER.
  logic [2:0] good, flagged, chosen;
  logic [2:0]       sent [16];
  logic [15:0]      noticed;

  always_comb begin
    for (int p = 0; p < 3; p++) begin
      good[p]    = result[p] == GOOD;
      flagged[p] = result[p] != NO_FLAG;
    end
    for (int p = 0; p < 3; p++) begin
      chosen[p] = good[p];
      for (int q = 0; q < 3; q++)
        if (good[q] && ahead[p][q] && same[p][q]) chosen[p] = 1'b0;
    end
    if (good == 3'b000 && last && !short) begin
      if (flagged[0])      chosen = 3'b001;
      else if (flagged[1]) chosen = 3'b010;
      else if (flagged[2]) chosen = 3'b100;
    end
  end


  logic [2:0] remaining;
  logic [1:0] path;

  // the remaining path that ended first
  logic [2:0] leading;
  logic [1:0] next_path;

  always_comb begin
    next_path = 2'd0;
    for (int p = 0; p < 3; p++) begin
      leading[p] = remaining[p];
      for (int q = 0; q < 3; q++)
        if (q != p && remaining[q] && ahead[p][q]) leading[p] = 1'b0;
      if (leading[p]) next_path = 2'(p);
    end
  end

  // ARRIVAL
  logic [23:0] frames;
  logic [10:0] rest;
  logic [31:0] pulse, pair;
  logic [7:0]  fraction;
  logic        hold;

  // The frame is stamped at r = 0 and the part of a pair for r is added here
  // from a table of floor(65536 r / 3), because det_stamp divides by 3 in one
  // cycle and that path missed 102.4 MHz. v = 256 w + step has zero low bits in
  // its first term, so pair gains step >> 8 and fraction is step & 255.
  function automatic logic [18:0] pair_step(input logic [4:0] r);
    logic [18:0] value;
    value = 19'd0;
    for (int k = 0; k < 24; k++)
      if (r == 5'(k)) value = 19'((k * 65536) / 3);
    return value;
  endfunction

  logic [18:0] step;

  always_ff @(posedge clk)
    step <= pair_step(rest[4:0]);

  assign stamp_frame = frames;

  // PACKET
  logic [10:0] n;
  logic [5:0]  bit_words;
  logic [15:0] words;
  logic [15:0] word;
  logic        fetch;
  logic [7:0]  status;
  logic [31:0] mask;
  logic [10:0] bits_left;

  assign bit_words = 6'((count[path] + 11'd31) >> 5);

  // A cycle behind path, which is set in NEXT, well before REQUEST.
  always_ff @(posedge clk) begin
    words <= 16'd7 + 16'(bit_words);
    n     <= count[path];
  end

  assign status    = {2'b00, path, used[path][1] && path != 2'd1, used[path][0] && path != 2'd2,
                      hold, good[path]};
  assign bits_left = n - {word[5:0] - 6'd8, 5'd0};
  assign mask      = (bits_left >= 11'd32) ? 32'hFFFF_FFFF : ~(32'hFFFF_FFFF >> bits_left[4:0]);

  always_comb begin
    case (word)
      16'd0: pkt_data = {8'd1, 8'd0, words};
      16'd1, 16'd4: pkt_data = pulse;
      16'd2, 16'd5: pkt_data = pair;
      16'd3: pkt_data = {status, 4'd0, entry, 7'd0, map_bins[entry]};
      16'd6: pkt_data = {fraction, 8'd0, 5'd0, n};
      16'd7: pkt_data = 32'd0;
      default: pkt_data = bits_data & mask;
    endcase
  end

  logic [6:0] path_base;

  always_ff @(posedge clk)
    case (path)
      2'd0:    path_base <= 7'd0;
      2'd1:    path_base <= 7'd33;
      default: path_base <= 7'd66;
    endcase

  assign bits_address = {context_id, path_base + 7'(word - 16'd8)};

  // END NOTICE
  // A context gives one notice, with its first good frame or else with its
  // release. IDLE starts no report while the notice of the last one waits,
  // so a notice never meets a full register.
  logic notice_issue;

  assign notice_issue = !noticed[context_id] &&
                        ((state == SENT && good[path]) || (state == CLOSE && last));

  always_ff @(posedge clk or posedge rst)
    if (rst)               notice_valid <= 1'b0;
    else if (notice_issue) notice_valid <= 1'b1;
    else if (notice_taken) notice_valid <= 1'b0;

  always_ff @(posedge clk)
    if (notice_issue) notice_data <= {entry, start_kept, end_kept};

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      for (int c = 0; c < 16; c++) sent[c] <= 3'b000;
      noticed <= '0;
    end else begin
      if (state == SENT) sent[context_id] <= sent[context_id] | (3'b001 << path);
      if (notice_issue)  noticed[context_id]    <= 1'b1;
      if (assigned) begin
        sent[assigned_context]    <= 3'b000;
        noticed[assigned_context] <= 1'b0;
      end
    end

  assign pkt_valid    = (state == SEND) && !fetch;
  assign pkt_last     = pkt_valid && word == words;
  assign pkt_words    = words;

  // SEQUENCE
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state         <= IDLE;
      take          <= 1'b0;
      release_valid <= 1'b0;
      pkt_req       <= 1'b0;
      stamp_valid   <= 1'b0;
      count_good    <= 1'b0;
      count_failed  <= 1'b0;
      count_no_flag <= 1'b0;
      count_cut     <= 1'b0;
      count_lost    <= 1'b0;
      context_id    <= '0;
      word          <= '0;
      fetch         <= 1'b0;
      take_final    <= 1'b0;
      last          <= 1'b0;
      dismissed     <= 1'b0;
    end else begin
      take          <= 1'b0;
      take_final    <= 1'b0;
      release_valid <= 1'b0;
      stamp_valid   <= 1'b0;
      count_good    <= 1'b0;
      count_failed  <= 1'b0;
      count_no_flag <= 1'b0;
      count_cut     <= 1'b0;
      count_lost    <= 1'b0;

      if (active && !ring_ok) dismissed <= 1'b1;

      case (state)
        IDLE: begin
          logic [15:0] waiting, first;
          logic [3:0]  pick;
          logic        seen;
          waiting = pending | early;
          pick = 4'd0;
          for (int c = 15; c >= 0; c--)
            if (waiting[c]) pick = 4'(c);
          seen = 1'b0;
          for (int c = 0; c < 16; c++) begin
            first[c] = waiting[c] && !seen;
            seen     = seen || waiting[c];
          end
          dismissed <= 1'b0;
          if (waiting != 16'd0 && ring_ok && !notice_valid) begin
            context_id   <= pick;
            last         <= (first & pending) != 16'd0;
            take         <= 1'b1;
            take_final   <= (first & pending) != 16'd0;
            take_context <= pick;
            state        <= LOAD;
          end
        end

        // A cut or expired context goes through the records as well, because
        // good frames that ended before the cut still go out.
        LOAD:
          if (cycle == 5'd13) begin
            held       <= record;
            start      <= job_start;
            entry      <= job_entry;
            tau        <= job_tau;
            start_kept <= job_start[15:0];
            decided_end  <= job_end;
            decided_kept <= job_decided;
            cut_kept   <= cut[context_id];
            short      <= cut[context_id] || lost[context_id];
            state      <= DECIDE;
          end

        // Some path is chosen exactly when some path found a start flag, so
        // the release of a flagless context does not wait for the path order.
        DECIDE: begin
          end_kept <= decided_kept ? decided_end : start_kept;
          if (last && !short && flagged == 3'b000) begin
            count_no_flag <= 1'b1;
            state         <= CLOSE;
          end else begin
            start <= start + 24'd42 - 24'(BIAS);
            state <= ORDER;
          end
        end

        ORDER: begin
          remaining <= chosen & ~sent[context_id];
          state     <= NEXT;
        end

        NEXT:
          if (remaining == 3'b000) begin
            state <= CLOSE;
          end else begin
            path  <= next_path;
            state <= ARRIVE;
          end

        ARRIVE: begin
          logic [10:0] steps;
          steps  = 11'(kf[path]) - 11'd1;
          steps  = (steps << 2) + steps;
          frames <= start + 24'(steps);
          rest   <= 11'(tau[path]) + steps - 11'(rx_pkg::C_A) + 11'(24 * BIAS);
          state  <= DIVIDE;
        end

        DIVIDE:
          if (rest >= 11'd24) begin
            rest   <= rest - 11'd24;
            frames <= frames + 24'd1;
          end else begin
            stamp_valid <= 1'b1;
            state       <= STAMP;
          end

        STAMP:
          if (stamp_out_valid) begin
            pulse    <= stamp_pulse;
            pair     <= stamp_pair + 32'(step[18:8]);
            fraction <= step[7:0];
            hold     <= stamp_hold;
            pkt_req  <= 1'b1;
            state    <= REQUEST;
          end

        REQUEST:
          if (pkt_gnt) begin
            pkt_req <= 1'b0;
            word    <= 16'd0;
            fetch   <= 1'b0;
            state   <= SEND;
          end

        SEND:
          // Bit words take a cycle to read, so each is preceded by a gap.
          if (fetch) begin
            fetch <= 1'b0;
          end else if (word == words) begin
            state <= SENT;
          end else begin
            word  <= word + 16'd1;
            fetch <= word + 16'd1 >= 16'd8;
          end

        SENT: begin
          count_good   <= good[path];
          count_failed <= !good[path];
          remaining    <= remaining & ~(3'b001 << path);
          state        <= NEXT;
        end

        // A context let go by ring_ok while it was held here is released
        // after an early report too, because nothing else frees it.
        CLOSE: begin
          if (last || dismissed) begin
            release_valid   <= 1'b1;
            release_context <= context_id;
          end
          if (last) begin
            count_cut  <= short && cut_kept;
            count_lost <= short && !cut_kept;
          end
          state <= FINISH;
        end

        default: state <= IDLE;
      endcase
    end

  // SIMULATION CHECKS
`ifndef SYNTHESIS
  always @(posedge clk)
    if (!rst && notice_issue && notice_valid && !notice_taken)
      $error("engine_report: end notice of context %0d lost, the last one still waits", context_id);
`endif

endmodule
