// Scheduler and engines with the map bins held in test registers and the scheduler's assignments brought out.
module rx_decode_dut (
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

  input  logic        bin_write,
  input  logic [3:0]  bin_entry,
  input  logic [8:0]  bin_value,

  output logic        pkt_req,
  output logic [15:0] pkt_words,
  input  logic        pkt_gnt,
  output logic        pkt_valid,
  output logic [31:0] pkt_data,
  output logic        pkt_last,

  output logic        notice_valid,
  output logic [35:0] notice_data,

  output logic [31:0] dropped_jobs,
  output logic [31:0] jobs,
  output logic [31:0] frames_good,
  output logic [31:0] frames_failed,
  output logic [31:0] cut_jobs,
  output logic [31:0] no_flag,
  output logic [4:0]  busy0,
  output logic [4:0]  busy1,

  output logic        assign_valid,
  output logic        assign_engine,
  output logic [63:0] assign_job,
  output logic [23:0] assign_start,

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
  output logic [1:0][3:0][17:0]       trace_x_path,
  output logic [1:0][2:0][15:0]       trace_path_angle,
  output logic [1:0][2:0][6:0]        trace_path_tau,
  output logic [1:0][2:0][19:0]       trace_w,
  output logic [1:0][2:0][4:0]        trace_sz,
  output logic [1:0][2:0][10:0]       trace_s
);

  logic [8:0] map_bins [16];

  always_ff @(posedge clk)
    if (bin_write) map_bins[bin_entry] <= bin_value;

  initial for (int e = 0; e < 16; e++) map_bins[e] = '0;

  det_decode u_decode (.*);

  assign assign_valid  = u_decode.assign_valid;
  assign assign_engine = u_decode.assign_engine;
  assign assign_job    = u_decode.assign_job;
  assign assign_start  = u_decode.assign_start;

  assign trace_x_path     = u_decode.trace_x_path;
  assign trace_path_angle = u_decode.trace_path_angle;
  assign trace_path_tau   = u_decode.trace_path_tau;

endmodule
