// Time base, channel statistics and the dsp registers joined as at the top level, with both streams driven by the test.
module stats_dut #(
  parameter bit SIM_SHORT   = 1'b1,
  parameter int START_FRAME = 0
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               pps_async,
  input  logic               a_pps,
  input  logic               b_pps,
  input  logic               marker_up,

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

  input  logic               bus_req,
  input  logic [15:0]        bus_addr,
  input  logic               bus_write,
  input  logic [31:0]        bus_wdata,
  output logic               bus_ack,
  output logic [31:0]        bus_rdata,
  output logic               bus_err,

  output logic               rec_valid,
  input  logic               rec_ready,
  output logic [31:0]        rec_data,
  output logic               rec_last,
  output logic [31:0]        drop_count,
  output logic [31:0]        pair_count,
  output logic [31:0]        pulse_count,
  output logic [31:0]        slot_start,
  output logic [31:0]        span_pairs,
  output logic [31:0]        span_info,
  output logic               pps_lost,
  output logic               holdover,

  output logic               floor_valid,
  output logic [9:0]         floor_stream,
  output logic [43:0]        floor_value,
  output logic               floor_moved,
  output logic               floor_done
);

  logic [31:0] frame, epoch_number, pps_period;
  logic [7:0]  slot_number;
  logic        ref_b;
  logic [15:0] marker_skew;
  logic        time_ack, time_err, stats_ack, stats_err, regs_ack, regs_err;
  logic [31:0] time_rdata, stats_rdata, regs_rdata;
  logic        regs_req;

  time_base #(.SIM_SHORT(SIM_SHORT), .MARKER_LAG(0), .START_FRAME(START_FRAME)) u_time_base (
    .clk, .rst, .pps_async, .a_pps, .a_up(marker_up), .b_pps, .b_up(marker_up),
    .pair_count, .frame, .slot_start, .slot_number, .epoch_number, .pps_period, .pulse_count,
    .pps_lost, .holdover, .ref_b, .marker_skew, .span_pairs, .span_info,
    .bus_req(bus_req && bus_addr[15:8] == 8'h00), .bus_addr, .bus_write, .bus_wdata,
    .bus_ack(time_ack), .bus_rdata(time_rdata), .bus_err(time_err)
  );

  channel_stats u_stats (
    .clk, .rst,
    .a_valid, .a_bin, .a_i, .a_q, .a_frame, .a_first, .a_up,
    .b_valid, .b_bin, .b_i, .b_q, .b_frame, .b_first, .b_up,
    .slot_start, .slot_number, .epoch_number, .pps_period,
    .bus_req(bus_req && bus_addr[15:11] == 5'b00001), .bus_addr, .bus_write, .bus_wdata,
    .bus_ack(stats_ack), .bus_rdata(stats_rdata), .bus_err(stats_err),
    .rec_valid, .rec_ready, .rec_data, .rec_last, .drop_count,
    .floor_valid, .floor_stream, .floor_value, .floor_moved, .floor_done
  );

  // CHAIN REGISTERS
  // Only the page with CHAIN_STATUS and the drop count is used here.
  logic [6:0] unused_taps_a [7];
  logic [6:0] unused_taps_b [7];

  assign regs_req = bus_req && bus_addr[15:8] == 8'h05;

  dsp_regs u_dsp_regs (
    .clk, .rst,
    .a_req (1'b0), .a_addr ('0), .a_write (1'b0), .a_wdata ('0), .a_ack (), .a_rdata (), .a_err (),
    .b_req (regs_req), .b_addr (bus_addr), .b_write (bus_write), .b_wdata (bus_wdata),
    .b_ack (regs_ack), .b_rdata (regs_rdata), .b_err (regs_err),
    .delay_taps_a (unused_taps_a), .delay_taps_b (unused_taps_b),
    .align_pairs_a (), .align_pairs_b (), .trim_offset_a (), .trim_offset_b (),
    .trim_gain_a (), .trim_gain_b (), .nco_fw (), .restart_a (), .restart_b (),
    .fill_a ('0), .fill_b ('0), .slips_a ('0), .slips_b ('0), .restarts_a ('0), .restarts_b ('0),
    .up_a (1'b1), .up_b (1'b1), .seq_state_a ('0), .seq_state_b ('0),
    .chain_up_a (a_up), .chain_up_b (b_up), .stats_drops (drop_count)
  );

  assign bus_ack   = time_ack || stats_ack || regs_ack;
  assign bus_err   = (time_ack && time_err) || (stats_ack && stats_err) || (regs_ack && regs_err);
  assign bus_rdata = time_ack ? time_rdata : stats_ack ? stats_rdata : regs_rdata;

endmodule
