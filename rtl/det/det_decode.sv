// AIS decoding: the scheduler and two engines of sixteen contexts each.
module det_decode #(
  parameter GAIN_FILE = "rtl/gen/engine_gain.hex"
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        job_valid,
  input  logic [63:0] job_data,
  output logic        job_ready,

  output logic        iq_valid,
  output logic [63:0] iq_data,
  input  logic        iq_ready,

  input  logic [23:0] ring_frame,
  input  logic        ring_ok,

  output logic        rd_req,
  output logic [13:0] rd_addr,
  input  logic        rd_gnt,
  input  logic [35:0] rd_data_a,
  input  logic [35:0] rd_data_b,

  input  logic [64:0] pulse_new,
  input  logic [64:0] pulse_old,
  input  logic        pulse_old_valid,

  input  logic [8:0]  map_bins [16],

  output logic        pkt_req,
  output logic [15:0] pkt_words,
  input  logic        pkt_gnt,
  output logic        pkt_valid,
  output logic [31:0] pkt_data,
  output logic        pkt_last,

  output logic        notice_valid,      // end notices, at most one a cycle
  output logic [35:0] notice_data,

  output logic [31:0] dropped_jobs,
  output logic [31:0] jobs,
  output logic [31:0] frames_good,
  output logic [31:0] frames_failed,
  output logic [31:0] cut_jobs,
  output logic [31:0] no_flag,
  output logic [4:0]  busy0,
  output logic [4:0]  busy1,

  // SIMULATION TRACE
  // Index e of every field is engine e. Symbol records: trace_symbol_valid[e]
  // is high for one cycle per run symbol k >= 1 of a context, in symbol order
  // for each context, with
  //   trace_context, trace_start, trace_entry   context, start frame J, map entry
  //   trace_symbol                               k
  //   trace_x[e][0..3]                           x[k] on path 0's grid: I A, Q A, I B, Q B (18 bits)
  //   trace_x_path[e][0..3]                      x[k]: I A, Q A on path 1's grid, I B, Q B on path 2's
  //   trace_d[e][p]                              D_p[k] as {Re, Im} (19 bits each)
  //   trace_z[e][p]                              z_p[k]
  //   trace_metric[e][p][s]                      M'[s] after M'[0] is taken off
  //   trace_decision[e][p]                       b(a_(k-14)), from k = 15 on
  // for p = 0 (both antennas), 1 (A) and 2 (B). The values of a path that has
  // ended are undefined. Acquisition records: trace_acq_valid[e] is high for
  // one cycle when a context has finished its four passes, with K, sd, A_0 and
  // tau_0 in trace_angle and trace_tau, A_p and tau_p of every path in
  // trace_path_angle[e][p] and trace_path_tau[e][p], trace_w[e][p] = w_p as
  // {Re, Im} (10 bits each), sz_p and S_p. A cut job stops its records wherever
  // the mark was read. trace_x_path, trace_path_angle and trace_path_tau are
  // signals of this module, read by hierarchical name, because det_top names
  // every port of it.
  output logic [1:0]                  trace_symbol_valid,
  output logic [1:0][3:0]             trace_context,
  output logic [1:0][23:0]            trace_start,
  output logic [1:0][3:0]             trace_entry,
  output logic [1:0][10:0]            trace_symbol,
  output logic [1:0][3:0][17:0]       trace_x,
  output logic [1:0][2:0][37:0]       trace_d,
  output logic [1:0][2:0][13:0]       trace_z,
  output logic [1:0][2:0][3:0][23:0]  trace_metric,
  output logic [1:0][2:0]             trace_decision,
  output logic [1:0]                  trace_acq_valid,
  output logic [1:0][3:0]             trace_acq_context,
  output logic [1:0][23:0]            trace_acq_start,
  output logic [1:0][3:0]             trace_acq_entry,
  output logic [1:0][3:0]             trace_k,
  output logic [1:0][3:0]             trace_sd,
  output logic [1:0][15:0]            trace_angle,
  output logic [1:0][6:0]             trace_tau,
  output logic [1:0][2:0][19:0]       trace_w,
  output logic [1:0][2:0][4:0]        trace_sz,
  output logic [1:0][2:0][10:0]       trace_s
);

  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0][3:0][17:0] trace_x_path;
  logic [1:0][2:0][15:0] trace_path_angle;
  logic [1:0][2:0][6:0]  trace_path_tau;
  /* verilator lint_on UNUSEDSIGNAL */

  // SCHEDULER
  logic [31:0] scheduler_drops;
  logic [31:0] expired_jobs;                // contexts ended on an expired frame
  logic        assign_valid, assign_engine;
  logic [63:0] assign_job;
  logic [23:0] assign_start;
  logic [2:0]        source_valid, source_taken;    // engines 0 and 1, then the scheduler
  logic [2:0][35:0]  source_data;

  scheduler pending_jobs (
    .clk(clk), .rst(rst),
    .job_valid(job_valid), .job_data(job_data), .job_ready(job_ready),
    .iq_valid(iq_valid), .iq_data(iq_data), .iq_ready(iq_ready),
    .ring_frame(ring_frame), .ring_ok(ring_ok),
    .busy0(busy0), .busy1(busy1),
    .assign_valid(assign_valid), .assign_engine(assign_engine),
    .assign_job(assign_job), .assign_start(assign_start),
    .notice_valid(source_valid[2]), .notice_data(source_data[2]), .notice_taken(source_taken[2]),
    .dropped_jobs(scheduler_drops), .jobs(jobs)
  );

  // ENGINES
  logic [1:0]        engine_rd_req, engine_rd_gnt;
  logic [1:0][13:0]  engine_rd_addr;
  logic [1:0]        engine_pkt_req, engine_pkt_gnt, engine_pkt_valid, engine_pkt_last;
  logic [1:0][15:0]  engine_pkt_words;
  logic [1:0][31:0]  engine_pkt_data;
  logic [1:0]        good, failed, flagless, cut, lost;
  logic [1:0][4:0]   busy;
  logic [1:0]        stamp_request, stamp_done;
  logic [1:0][23:0]  stamp_frame;
  logic [31:0]       stamp_pulse, stamp_pair;
  logic              stamp_hold;

  for (genvar e = 0; e < 2; e++) begin : engines
    engine #(.SLOT_PHASE(8 * e), .GAIN_FILE(GAIN_FILE)) decoder (
      .clk(clk), .rst(rst),
      .ring_frame(ring_frame), .ring_ok(ring_ok),
      .rd_req(engine_rd_req[e]), .rd_addr(engine_rd_addr[e]), .rd_gnt(engine_rd_gnt[e]),
      .rd_data_a(rd_data_a), .rd_data_b(rd_data_b),
      .assign_valid(assign_valid && assign_engine == 1'(e)),
      .assign_job(assign_job), .assign_start(assign_start),
      .busy_count(busy[e]),
      .map_bins(map_bins),
      .stamp_valid(stamp_request[e]), .stamp_frame(stamp_frame[e]),
      .stamp_out_valid(stamp_done[e]), .stamp_pulse(stamp_pulse), .stamp_pair(stamp_pair),
      .stamp_hold(stamp_hold),
      .pkt_req(engine_pkt_req[e]), .pkt_words(engine_pkt_words[e]), .pkt_gnt(engine_pkt_gnt[e]),
      .pkt_valid(engine_pkt_valid[e]), .pkt_data(engine_pkt_data[e]),
      .pkt_last(engine_pkt_last[e]),
      .notice_valid(source_valid[e]), .notice_data(source_data[e]), .notice_taken(source_taken[e]),
      .count_good(good[e]), .count_failed(failed[e]), .count_no_flag(flagless[e]),
      .count_cut(cut[e]), .count_lost(lost[e]),
      .trace_symbol_valid(trace_symbol_valid[e]), .trace_context(trace_context[e]),
      .trace_start(trace_start[e]), .trace_entry(trace_entry[e]), .trace_symbol(trace_symbol[e]), .trace_x(trace_x[e]),
      .trace_d(trace_d[e]), .trace_z(trace_z[e]), .trace_metric(trace_metric[e]),
      .trace_decision(trace_decision[e]),
      .trace_acq_valid(trace_acq_valid[e]), .trace_acq_context(trace_acq_context[e]),
      .trace_acq_start(trace_acq_start[e]), .trace_acq_entry(trace_acq_entry[e]), .trace_k(trace_k[e]), .trace_sd(trace_sd[e]),
      .trace_angle(trace_angle[e]), .trace_tau(trace_tau[e]), .trace_x_path(trace_x_path[e]),
      .trace_path_angle(trace_path_angle[e]), .trace_path_tau(trace_path_tau[e]), .trace_w(trace_w[e]),
      .trace_sz(trace_sz[e]), .trace_s(trace_s[e])
    );
  end

  assign busy0 = busy[0];
  assign busy1 = busy[1];

  // ARRIVAL STAMPS
  // Both engines' reporters share one det_stamp. A request waits until the
  // stamp before it is out, and when both wait they take turns.
  logic [1:0]       stamp_waiting;
  logic [1:0][23:0] stamp_waiting_frame;
  logic             stamp_busy, stamp_owner, stamp_in_valid, stamp_out_valid;
  logic [23:0]      stamp_in_frame;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0]       stamp_fraction;             // always 0 at r = 0
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      stamp_waiting  <= '0;
      stamp_busy     <= 1'b0;
      stamp_owner    <= 1'b0;
      stamp_in_valid <= 1'b0;
    end else begin
      stamp_in_valid <= 1'b0;
      for (int e = 0; e < 2; e++)
        if (stamp_request[e]) stamp_waiting[e] <= 1'b1;
      if (!stamp_busy && stamp_waiting != 2'b00) begin
        logic pick;
        pick = (stamp_waiting == 2'b11) ? !stamp_owner : stamp_waiting[1];
        stamp_owner          <= pick;
        stamp_busy           <= 1'b1;
        stamp_in_valid       <= 1'b1;
        stamp_waiting[pick]  <= 1'b0;
      end
      if (stamp_out_valid) stamp_busy <= 1'b0;
    end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 2; e++)
      if (stamp_request[e]) stamp_waiting_frame[e] <= stamp_frame[e];
    if (!stamp_busy)
      stamp_in_frame <= stamp_waiting_frame[(stamp_waiting == 2'b11) ? !stamp_owner : stamp_waiting[1]];
  end

  det_stamp arrival_stamp (
    .clk             (clk),
    .in_valid        (stamp_in_valid),
    .in_frame        (stamp_in_frame),
    .in_r            (5'd0),
    .pulse_new       (pulse_new),
    .pulse_old       (pulse_old),
    .pulse_old_valid (pulse_old_valid),
    .out_valid       (stamp_out_valid),
    .out_pulse       (stamp_pulse),
    .out_pair        (stamp_pair),
    .out_fraction    (stamp_fraction),
    .out_hold        (stamp_hold)
  );

  assign stamp_done[0] = stamp_out_valid && !stamp_owner;
  assign stamp_done[1] = stamp_out_valid && stamp_owner;

  // RING READ PORT
  // The engines' read windows sit half a slot apart; when both ask at once the
  // one not served last goes first.
  logic last_read;
  logic read_owner;

  assign read_owner       = (engine_rd_req == 2'b11) ? !last_read : engine_rd_req[1];
  assign rd_req           = |engine_rd_req;
  assign rd_addr          = engine_rd_addr[read_owner];
  assign engine_rd_gnt[0] = rd_gnt && engine_rd_req[0] && !read_owner;
  assign engine_rd_gnt[1] = rd_gnt && engine_rd_req[1] && read_owner;

  always_ff @(posedge clk or posedge rst)
    if (rst)                 last_read <= 1'b0;
    else if (rd_req && rd_gnt) last_read <= read_owner;

  // PACKET PORT
  // One engine holds the port from its request to its last word, which is
  // found from a count of its own taken at the grant, so that the engine's
  // word compare does not reach these registers.
  logic        packet_busy, packet_owner, packet_sending;
  logic [15:0] words_left;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      packet_busy    <= 1'b0;
      packet_owner   <= 1'b0;
      packet_sending <= 1'b0;
      words_left     <= '0;
    end else if (!packet_busy) begin
      if (engine_pkt_req != 2'b00) begin
        packet_busy  <= 1'b1;
        packet_owner <= (engine_pkt_req == 2'b11) ? !packet_owner : engine_pkt_req[1];
      end
    end else if (pkt_req && pkt_gnt) begin
      packet_sending <= 1'b1;
      words_left     <= pkt_words;
    end else if (pkt_valid) begin
      if (words_left == 16'd0) begin
        packet_busy    <= 1'b0;
        packet_sending <= 1'b0;
      end else begin
        words_left <= words_left - 16'd1;
      end
    end

  assign pkt_req           = packet_busy && !packet_sending && engine_pkt_req[packet_owner];
  assign pkt_words         = engine_pkt_words[packet_owner];
  assign engine_pkt_gnt[0] = pkt_gnt && pkt_req && !packet_owner;
  assign engine_pkt_gnt[1] = pkt_gnt && pkt_req && packet_owner;
  assign pkt_valid         = packet_busy && engine_pkt_valid[packet_owner];
  assign pkt_data          = engine_pkt_data[packet_owner];
  assign pkt_last          = packet_busy && engine_pkt_last[packet_owner];

  // END NOTICES
  // Each source holds its notice until it is taken here, one a cycle in turn
  // after the source taken last.
  logic [1:0] notice_last;
  logic [1:0] notice_pick;
  logic       notice_any;

  always_comb begin
    logic [2:0][1:0] order;
    case (notice_last)
      2'd0:    order = {2'd0, 2'd2, 2'd1};
      2'd1:    order = {2'd1, 2'd0, 2'd2};
      default: order = {2'd2, 2'd1, 2'd0};
    endcase
    notice_pick = order[0];
    notice_any  = source_valid != 3'b000;
    for (int k = 2; k >= 0; k--)
      if (source_valid[order[k]]) notice_pick = order[k];
    source_taken = '0;
    source_taken[notice_pick] = notice_any;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      notice_valid <= 1'b0;
      notice_last  <= 2'd2;
    end else begin
      notice_valid <= notice_any;
      if (notice_any) notice_last <= notice_pick;
    end

  always_ff @(posedge clk)
    if (notice_any) notice_data <= source_data[notice_pick];

  // COUNTERS
  // events of both engines
  function automatic logic [31:0] both(input logic [1:0] events);
    return 32'({events[0] && events[1], events[0] != events[1]});
  endfunction

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      frames_good   <= '0;
      frames_failed <= '0;
      expired_jobs  <= '0;
      dropped_jobs  <= '0;
      cut_jobs      <= '0;
      no_flag       <= '0;
    end else begin
      frames_good   <= frames_good + both(good);
      frames_failed <= frames_failed + both(failed);
      cut_jobs      <= cut_jobs + both(cut);
      no_flag       <= no_flag + both(flagless);
      expired_jobs  <= expired_jobs + both(lost);
      dropped_jobs  <= scheduler_drops + expired_jobs;
    end

  // SIMULATION CHECKS
`ifndef SYNTHESIS
  always @(posedge clk)
    if (!rst && pkt_valid && (words_left == 16'd0) != pkt_last)
      $error("det_decode: the packet's own word count and pkt_last disagree");

  // Every notice made is held by its source, in the output register, or gone out.
  longint notices_made, notices_out;
  int     notices_new;

  always_comb
    notices_new = int'(engines[0].decoder.report.notice_issue) + int'(engines[1].decoder.report.notice_issue) +
                  int'(pending_jobs.head_drop) + int'(pending_jobs.full_drop);

  always @(posedge clk)
    if (rst) begin
      notices_made <= 0;
      notices_out  <= 0;
    end else begin
      if (notices_made != notices_out + longint'($countones(source_valid)) + longint'(notice_valid))
        $error("det_decode: %0d end notices made, %0d out and %0d held", notices_made, notices_out,
               $countones(source_valid) + int'(notice_valid));
      notices_made <= notices_made + longint'(notices_new);
      notices_out  <= notices_out + longint'(notice_valid);
    end
`endif

endmodule
