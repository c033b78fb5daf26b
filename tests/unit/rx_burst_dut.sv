// Ring writer, burst detector, dsp copies of the detector settings and the job FIFO, joined as at the top level.
module rx_burst_dut (
  input  logic               dsp_clk,
  input  logic               dsp_rst,
  input  logic               det_clk,
  input  logic               det_rst,

  input  logic               a_valid,
  input  logic [8:0]         a_bin,
  input  logic [21:0]        a_i, a_q,
  input  logic [23:0]        a_frame,
  input  logic               a_first, a_up,
  input  logic               b_valid,
  input  logic [8:0]         b_bin,
  input  logic [21:0]        b_i, b_q,
  input  logic [23:0]        b_frame,
  input  logic               b_first, b_up,

  input  logic               det_in_reset,
  input  logic               bus_req,
  input  logic [15:0]        bus_addr,
  input  logic               bus_write,
  input  logic [31:0]        bus_wdata,
  input  logic               bus_ack,
  input  logic               bus_err,
  input  logic [3:0]         copy_entry,
  output logic [13:0]        copy_map,
  output logic [15:0]        copy_energy,
  output logic [15:0]        copy_correlation,
  input  logic [31:0]        slot_start,
  input  logic               notice_valid,
  input  logic [35:0]        notice_data,

  output logic               word_valid,
  output logic [23:0]        word_frame,
  output logic               job_valid,           // write side of the job FIFO
  output logic [63:0]        job_data,
  output logic               job_full,
  output logic [31:0]        fifo_drops,
  output logic [23:0]        ring_frame,

  output logic               det_job_valid,       // read side in det_clk
  output logic [63:0]        det_job_data,
  input  logic               det_job_ready,
  output logic               ring_ok
);

  logic [13:0] map [16];
  logic [15:0] energy_threshold, correlation_threshold;

  det_copies u_copies (
    .clk(dsp_clk), .det_in_reset, .bus_req, .bus_addr, .bus_write, .bus_wdata, .bus_ack, .bus_err,
    .map, .energy_threshold, .correlation_threshold
  );

  assign copy_map         = map[copy_entry];
  assign copy_energy      = energy_threshold;
  assign copy_correlation = correlation_threshold;

  logic        word_antenna;
  logic [3:0]  word_entry;
  logic [35:0] word_data;
  logic [21:0] word_i, word_q;
  logic [35:0] rd_data_a, rd_data_b;

  rings u_rings (
    .dsp_clk, .dsp_rst, .det_clk, .det_rst,
    .a_valid, .a_bin, .a_i, .a_q, .a_frame, .a_first, .a_up,
    .b_valid, .b_bin, .b_i, .b_q, .b_frame, .b_first, .b_up,
    .map,
    .word_valid, .word_entry, .word_antenna, .word_frame, .word_data, .word_i, .word_q,
    .rd_addr_a(14'd0), .rd_addr_b(14'd0), .rd_data_a, .rd_data_b, .ring_frame
  );

  burst_detect u_detect (
    .clk(dsp_clk), .rst(dsp_rst),
    .word_valid, .word_entry, .word_antenna, .word_frame, .word_data, .word_i, .word_q,
    .map, .energy_threshold, .correlation_threshold, .slot_start,
    .job_valid, .job_data, .job_full, .fifo_drops,
    .notice_valid, .notice_data
  );

  job_fifo u_fifo (
    .dsp_clk, .dsp_link_rst(dsp_rst), .wr_valid(job_valid), .wr_data(job_data), .wr_full(job_full),
    .notice_out_valid(), .notice_out_data(), .det_clk, .det_link_rst(det_rst), .job_valid(det_job_valid), .job_data(det_job_data), .job_ready(det_job_ready),
    .ring_ok, .notice_in_valid(1'b0), .notice_in_data(36'd0)
  );

endmodule
