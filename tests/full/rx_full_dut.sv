// Receive side from the channelizer streams to the export stream, joined as at the top level.
module rx_full_dut (
  input  logic               dsp_clk,
  input  logic               dsp_rst,
  input  logic               det_clk,
  input  logic               det_rst,

  input  logic               a_valid,
  input  logic [8:0]         a_bin,
  input  logic signed [21:0] a_i, a_q,
  input  logic [23:0]        a_frame,
  input  logic               a_first, a_up,
  input  logic               b_valid,
  input  logic [8:0]         b_bin,
  input  logic signed [21:0] b_i, b_q,
  input  logic [23:0]        b_frame,
  input  logic               b_first, b_up,
  input  logic [31:0]        slot_start,

  input  logic               copy_req,            // dsp side of the register bus
  input  logic [15:0]        copy_addr,
  input  logic [31:0]        copy_wdata,
  input  logic               copy_ack,

  input  logic               bus_req,             // det side of the register bus
  input  logic [15:0]        bus_addr,
  input  logic               bus_write,
  input  logic [31:0]        bus_wdata,
  output logic               bus_ack,
  output logic [31:0]        bus_rdata,
  output logic               bus_err,

  output logic               export_valid,
  output logic [31:0]        export_data,
  output logic               export_last,
  output logic [31:0]        fifo_drops,
  output logic [23:0]        ring_frame,
  output logic               ring_ok
);

  // DSP COPIES
  logic [13:0] map [16];
  logic [15:0] energy_threshold, correlation_threshold;

  det_copies u_copies (
    .clk(dsp_clk), .det_in_reset(det_rst),
    .bus_req(copy_req), .bus_addr(copy_addr), .bus_write(1'b1), .bus_wdata(copy_wdata),
    .bus_ack(copy_ack), .bus_err(1'b0),
    .map, .energy_threshold, .correlation_threshold
  );

  // RINGS AND DETECTOR
  logic        word_valid, word_antenna;
  logic [3:0]  word_entry;
  logic [23:0] word_frame;
  logic [35:0] word_data;
  logic [21:0] word_i, word_q;
  logic [13:0] rd_addr_a, rd_addr_b;
  logic [35:0] rd_data_a, rd_data_b;
  logic        job_valid, job_full;
  logic [63:0] job_data;
  logic        notice_valid, det_notice_valid;
  logic [35:0] notice_data, det_notice_data;

  rings u_rings (
    .dsp_clk, .dsp_rst, .det_clk, .det_rst,
    .a_valid, .a_bin, .a_i, .a_q, .a_frame, .a_first, .a_up,
    .b_valid, .b_bin, .b_i, .b_q, .b_frame, .b_first, .b_up,
    .map,
    .word_valid, .word_entry, .word_antenna, .word_frame, .word_data, .word_i, .word_q,
    .rd_addr_a, .rd_addr_b, .rd_data_a, .rd_data_b, .ring_frame
  );

  burst_detect u_detect (
    .clk(dsp_clk), .rst(dsp_rst),
    .word_valid, .word_entry, .word_antenna, .word_frame, .word_data,
    .word_i(signed'(word_i)), .word_q(signed'(word_q)),
    .map, .energy_threshold, .correlation_threshold, .slot_start,
    .job_valid, .job_data, .job_full, .fifo_drops, .notice_valid, .notice_data
  );

  // CROSSINGS
  logic        det_job_valid, det_job_ready;
  logic [63:0] det_job_data;
  logic [64:0] pulse_new, pulse_old;
  logic        pulse_old_valid;

  job_fifo u_fifo (
    .dsp_clk, .dsp_link_rst(dsp_rst), .wr_valid(job_valid), .wr_data(job_data), .wr_full(job_full),
    .det_clk, .det_link_rst(det_rst), .job_valid(det_job_valid), .job_data(det_job_data),
    .job_ready(det_job_ready), .ring_frame, .ring_ok,
    .notice_out_valid(notice_valid), .notice_out_data(notice_data),
    .notice_in_valid(det_notice_valid), .notice_in_data(det_notice_data)
  );

  // No 1PPS reaches the run, so det keeps the reset record {0, 0, 1}.
  pulse_cross u_pulse (
    .dsp_clk, .dsp_rst, .dsp_link_rst(dsp_rst),
    .time_pulse(32'd0), .time_pair(32'd0), .pair_count(32'd0), .holdover(1'b1),
    .det_clk, .det_link_rst(det_rst), .pulse_new, .pulse_old, .pulse_old_valid
  );

  // DETECTOR DOMAIN
  // The export queue is read on det_clk, which leaves its crossing
  // untimed here but changes no packet.
  det_top u_det (
    .clk(det_clk), .rst(det_rst), .link_rst(det_rst),
    .job_valid(det_job_valid), .job_data(det_job_data), .job_ready(det_job_ready),
    .notice_valid(det_notice_valid), .notice_data(det_notice_data),
    .rd_addr_a, .rd_addr_b, .rd_data_a, .rd_data_b, .ring_frame, .ring_ok,
    .pulse_new, .pulse_old, .pulse_old_valid,
    .bus_req, .bus_addr, .bus_write, .bus_wdata, .bus_ack, .bus_rdata, .bus_err,
    .eth_tx_clk(det_clk), .eth_tx_rst(det_rst),
    .export_valid, .export_ready(1'b1), .export_data, .export_last
  );

endmodule
