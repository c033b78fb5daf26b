// Two-antenna maritime VHF monitor front end on the LFE5U-85F.
module osier_top #(
  parameter bit SIM_SHORT = 1'b0
) (
  input  logic       ref_clk,
  input  logic       adc_a_dco,
  input  logic [6:0] adc_a_d,
  input  logic       adc_b_dco,
  input  logic [6:0] adc_b_d,

  input  logic       eth_clk25,
  input  logic       eth_rxc,
  input  logic       eth_rx_ctl,
  input  logic [3:0] eth_rxd,
  output logic       eth_txc,
  output logic       eth_tx_ctl,
  output logic [3:0] eth_txd,
  output logic       eth_mdc,
  inout  wire        eth_mdio,
  output logic       eth_rst_n,

  output logic       adc_sclk,
  inout  wire        adc_sdio,
  output logic [1:0] adc_cs_n,

  input  logic       pps_in,
  output logic [3:0] led
);

  localparam int STABLE_CYCLES = SIM_SHORT ? 2048 : 102400;   // 1 ms of clean heartbeat
  localparam int TRIM_LATENCY  = 3;

  // CLOCKS AND RESETS
  logic dsp_clk, det_clk, eth_tx_clk, eth_rx_clk;
  logic core_locked, eth_locked;
  logic por_dsp, rst_dsp, rst_det, rst_eth_tx, rst_eth_rx;
  logic rst_dsp_bridge, rst_det_bridge;
  logic [5:0] domain_reset;
  logic [1:0] domain_reset_q;

  clock_gen u_clock_gen (
    .ref_clk     (ref_clk),
    .clk25       (eth_clk25),
    .dsp_clk     (dsp_clk),
    .det_clk     (det_clk),
    .eth_tx_clk  (eth_tx_clk),
    .core_locked (core_locked),
    .eth_locked  (eth_locked)
  );

  reset_ctrl u_reset_ctrl (
    .dsp_clk         (dsp_clk),
    .det_clk         (det_clk),
    .eth_tx_clk      (eth_tx_clk),
    .eth_rx_clk      (eth_rx_clk),
    .core_locked     (core_locked),
    .eth_locked      (eth_locked),
    .host_rst_dsp    (domain_reset[2]),
    .host_rst_det    (domain_reset[3]),
    .host_rst_eth_tx (domain_reset[5]),
    .host_rst_eth_rx (domain_reset[4]),
    .por_dsp         (por_dsp),
    .phy_rst_n       (eth_rst_n),
    .rst_dsp         (rst_dsp_bridge),
    .rst_det         (rst_det_bridge),
    .rst_eth_tx      (rst_eth_tx),
    .rst_eth_rx      (rst_eth_rx)
  );

  // rst_dsp and rst_det reach their thousands of flip-flops on two of the
  // global networks that the six clocks leave free, not on fabric routing.
  // Every crossing takes the bridge's own output instead, because nextpnr
  // counts a global network as 0 ns and would leave its delay unbounded.
  DCCA u_rst_dsp_global (.CLKI(rst_dsp_bridge), .CE(1'b1), .CLKO(rst_dsp));
  DCCA u_rst_det_global (.CLKI(rst_det_bridge), .CE(1'b1), .CLKO(rst_det));

  // REGISTER BUS
  // The bus is registered once on the way out, in one copy per target that
  // loads only on that target's requests, so each copy is placed beside its
  // target. The dsp registers take one copy for each antenna's pages, which
  // lie on opposite sides of the die. The answer is registered once on the
  // way back, before the control block and the dsp copies of the detector
  // settings.
  logic        bus_req, bus_write, bus_ack, bus_err;
  logic [15:0] bus_addr;
  logic [31:0] bus_wdata, bus_rdata;

  logic hit_time, hit_regs_a, hit_regs_b, hit_stats, hit_det;

  assign hit_time   = bus_addr[15:4] == 12'h004;
  assign hit_regs_a = bus_addr[15:8] == 8'h01 || bus_addr[15:8] == 8'h03;
  assign hit_regs_b = bus_addr[15:8] == 8'h02 || bus_addr[15:8] == 8'h04 || bus_addr[15:8] == 8'h05;
  assign hit_stats  = bus_addr[15:11] == 5'b00001;
  assign hit_det    = bus_addr[15:8] == 8'h10;

  typedef struct packed {
    logic        write;
    logic [15:0] addr;
    logic [31:0] wdata;
  } bus_request_t;

  bus_request_t bus_request;
  logic         time_req, regs_a_req, regs_b_req, stats_req, det_req, copies_req, miss_req;
  bus_request_t time_bus, regs_a_bus, regs_b_bus, stats_bus, det_bus, copies_bus;

  assign bus_request = {bus_write, bus_addr, bus_wdata};

  always_ff @(posedge dsp_clk or posedge por_dsp)
    if (por_dsp) begin
      time_req   <= 1'b0;
      regs_a_req <= 1'b0;
      regs_b_req <= 1'b0;
      stats_req  <= 1'b0;
      det_req    <= 1'b0;
      copies_req <= 1'b0;
      miss_req   <= 1'b0;
    end else begin
      time_req   <= bus_req && hit_time;
      regs_a_req <= bus_req && hit_regs_a;
      regs_b_req <= bus_req && hit_regs_b;
      stats_req  <= bus_req && hit_stats;
      det_req    <= bus_req && hit_det;
      copies_req <= bus_req;
      miss_req   <= bus_req && !(hit_time || hit_regs_a || hit_regs_b || hit_stats || hit_det);
    end

  // The copies have the same input and differ only in their enables, which
  // synthesis would otherwise merge into one set of flops.
  (* keep *) always_ff @(posedge dsp_clk) if (bus_req && hit_time)   time_bus   <= bus_request;
  (* keep *) always_ff @(posedge dsp_clk) if (bus_req && hit_regs_a) regs_a_bus <= bus_request;
  (* keep *) always_ff @(posedge dsp_clk) if (bus_req && hit_regs_b) regs_b_bus <= bus_request;
  (* keep *) always_ff @(posedge dsp_clk) if (bus_req && hit_stats)  stats_bus  <= bus_request;
  (* keep *) always_ff @(posedge dsp_clk) if (bus_req && hit_det)    det_bus    <= bus_request;
  (* keep *) always_ff @(posedge dsp_clk) if (bus_req)               copies_bus <= bus_request;

  // ANSWER
  logic        time_ack, regs_a_ack, regs_b_ack, stats_ack, det_ack;
  logic        time_err, regs_a_err, regs_b_err, stats_err, det_err;
  logic [31:0] time_rdata, regs_a_rdata, regs_b_rdata, stats_rdata, det_rdata;
  logic        miss_ack;

  // Datapath units in reset still answer, with an error, so the bus never
  // waits. The test is made in the cycle in which the unit sees the request.
  always_ff @(posedge dsp_clk or posedge por_dsp)
    if (por_dsp) miss_ack <= 1'b0;
    else         miss_ack <= miss_req || (rst_dsp && (time_req || regs_a_req || regs_b_req || stats_req));

  always_ff @(posedge dsp_clk or posedge por_dsp)
    if (por_dsp) begin
      bus_ack   <= 1'b0;
      bus_err   <= 1'b0;
      bus_rdata <= '0;
    end else begin
      bus_ack   <= time_ack || regs_a_ack || regs_b_ack || stats_ack || det_ack || miss_ack;
      bus_err   <= miss_ack || (time_ack && time_err) || (regs_a_ack && regs_a_err) ||
                   (regs_b_ack && regs_b_err) || (stats_ack && stats_err) || (det_ack && det_err);
      bus_rdata <= miss_ack   ? 32'd0 :
                   time_ack   ? time_rdata :
                   regs_a_ack ? regs_a_rdata :
                   regs_b_ack ? regs_b_rdata :
                   stats_ack  ? stats_rdata :
                   det_ack    ? det_rdata : 32'd0;
    end

  // ANTENNA A CAPTURE
  logic        adc_a_clk;
  logic [13:0] cap_a_s0, cap_a_s1;
  logic        cap_a_pps, cap_a_heartbeat;
  logic        eclk_stop_a, gear_rst_a;
  logic [6:0]  delay_loadn_a, delay_move_a, align_mask_a;
  logic        delay_direction_a, align_toggle_a;
  logic [28:0] fifo_a_data;
  logic        fifo_a_valid, fifo_a_slip, fifo_a_lost, fifo_a_flush;
  logic [4:0]  fifo_a_fill;
  logic [6:0]  delay_taps_a [7];
  logic [6:0]  align_pairs_a;
  logic        restart_a, restart_reg_a;
  logic        up_a, restarting_a;
  logic [15:0] slip_count_a, restart_count_a;
  logic [13:0] seq_a_s0, seq_a_s1;
  logic        seq_a_pps, seq_a_up;

  adc_capture u_capture_a (
    .adc_dco         (adc_a_dco),
    .adc_d           (adc_a_d),
    .pps_in          (pps_in),
    .eclk_stop       (eclk_stop_a),
    .gear_rst        (gear_rst_a),
    .delay_loadn     (delay_loadn_a),
    .delay_move      (delay_move_a),
    .delay_direction (delay_direction_a),
    .delay_limit     (),
    .align_toggle    (align_toggle_a),
    .align_mask      (align_mask_a),
    .adc_clk         (adc_a_clk),
    .adc_eclk        (),
    .s0              (cap_a_s0),
    .s1              (cap_a_s1),
    .pps             (cap_a_pps),
    .heartbeat       (cap_a_heartbeat)
  );

  sample_fifo u_fifo_a (
    .wr_clk    (adc_a_clk),
    .wr_data   ({cap_a_pps, cap_a_s1, cap_a_s0}),
    .heartbeat (cap_a_heartbeat),
    .rd_clk    (dsp_clk),
    .rst       (rst_dsp),
    .flush     (fifo_a_flush),
    .rd_data   (fifo_a_data),
    .rd_valid  (fifo_a_valid),
    .slip      (fifo_a_slip),
    .lost      (fifo_a_lost),
    .fill      (fifo_a_fill)
  );


  capture_seq #(.STABLE_CYCLES(STABLE_CYCLES)) u_seq_a (
    .clk             (dsp_clk),
    .rst             (rst_dsp),
    .fifo_data       (fifo_a_data),
    .fifo_valid      (fifo_a_valid),
    .fifo_slip       (fifo_a_slip),
    .fifo_lost       (fifo_a_lost),
    .fifo_flush      (fifo_a_flush),
    .eclk_stop       (eclk_stop_a),
    .gear_rst        (gear_rst_a),
    .delay_loadn     (delay_loadn_a),
    .delay_move      (delay_move_a),
    .delay_direction (delay_direction_a),
    .align_toggle    (align_toggle_a),
    .align_mask      (align_mask_a),
    .delay_taps      (delay_taps_a),
    .align_pairs     (align_pairs_a),
    .restart_request (restart_a),
    .up              (up_a),
    .restarting      (restarting_a),
    .loss_count      (),
    .slip_count      (slip_count_a),
    .restart_count   (restart_count_a),
    .out_s0          (seq_a_s0),
    .out_s1          (seq_a_s1),
    .out_pps         (seq_a_pps),
    .out_up          (seq_a_up)
  );

  // ANTENNA B CAPTURE
  logic        adc_b_clk;
  logic [13:0] cap_b_s0, cap_b_s1;
  logic        cap_b_pps, cap_b_heartbeat;
  logic        eclk_stop_b, gear_rst_b;
  logic [6:0]  delay_loadn_b, delay_move_b, align_mask_b;
  logic        delay_direction_b, align_toggle_b;
  logic [28:0] fifo_b_data;
  logic        fifo_b_valid, fifo_b_slip, fifo_b_lost, fifo_b_flush;
  logic [4:0]  fifo_b_fill;
  logic [6:0]  delay_taps_b [7];
  logic [6:0]  align_pairs_b;
  logic        restart_b, restart_reg_b;
  logic        up_b, restarting_b;
  logic [15:0] slip_count_b, restart_count_b;
  logic [13:0] seq_b_s0, seq_b_s1;
  logic        seq_b_pps, seq_b_up;

  adc_capture u_capture_b (
    .adc_dco         (adc_b_dco),
    .adc_d           (adc_b_d),
    .pps_in          (pps_in),
    .eclk_stop       (eclk_stop_b),
    .gear_rst        (gear_rst_b),
    .delay_loadn     (delay_loadn_b),
    .delay_move      (delay_move_b),
    .delay_direction (delay_direction_b),
    .delay_limit     (),
    .align_toggle    (align_toggle_b),
    .align_mask      (align_mask_b),
    .adc_clk         (adc_b_clk),
    .adc_eclk        (),
    .s0              (cap_b_s0),
    .s1              (cap_b_s1),
    .pps             (cap_b_pps),
    .heartbeat       (cap_b_heartbeat)
  );

  sample_fifo u_fifo_b (
    .wr_clk    (adc_b_clk),
    .wr_data   ({cap_b_pps, cap_b_s1, cap_b_s0}),
    .heartbeat (cap_b_heartbeat),
    .rd_clk    (dsp_clk),
    .rst       (rst_dsp),
    .flush     (fifo_b_flush),
    .rd_data   (fifo_b_data),
    .rd_valid  (fifo_b_valid),
    .slip      (fifo_b_slip),
    .lost      (fifo_b_lost),
    .fill      (fifo_b_fill)
  );


  capture_seq #(.STABLE_CYCLES(STABLE_CYCLES)) u_seq_b (
    .clk             (dsp_clk),
    .rst             (rst_dsp),
    .fifo_data       (fifo_b_data),
    .fifo_valid      (fifo_b_valid),
    .fifo_slip       (fifo_b_slip),
    .fifo_lost       (fifo_b_lost),
    .fifo_flush      (fifo_b_flush),
    .eclk_stop       (eclk_stop_b),
    .gear_rst        (gear_rst_b),
    .delay_loadn     (delay_loadn_b),
    .delay_move      (delay_move_b),
    .delay_direction (delay_direction_b),
    .align_toggle    (align_toggle_b),
    .align_mask      (align_mask_b),
    .delay_taps      (delay_taps_b),
    .align_pairs     (align_pairs_b),
    .restart_request (restart_b),
    .up              (up_b),
    .restarting      (restarting_b),
    .loss_count      (),
    .slip_count      (slip_count_b),
    .restart_count   (restart_count_b),
    .out_s0          (seq_b_s0),
    .out_s1          (seq_b_s1),
    .out_pps         (seq_b_pps),
    .out_up          (seq_b_up)
  );

  // The restart strobes are registered beside the sequencers, because the
  // host's reset request comes from the control block across the die.
  always_ff @(posedge dsp_clk or posedge por_dsp)
    if (por_dsp) begin
      domain_reset_q <= '0;
      restart_a      <= 1'b0;
      restart_b      <= 1'b0;
    end else begin
      domain_reset_q <= domain_reset[1:0];
      restart_a      <= restart_reg_a || (domain_reset[0] && !domain_reset_q[0]);
      restart_b      <= restart_reg_b || (domain_reset[1] && !domain_reset_q[1]);
    end

  // SETTINGS
  logic signed [15:0] trim_offset_a, trim_offset_b;
  logic signed [17:0] trim_gain_a, trim_gain_b;
  logic [31:0]        nco_fw;
  logic               chain_up_a, chain_up_b;
  logic [31:0]        stats_drops;
  logic [31:0]        job_fifo_drops;

  dsp_regs u_dsp_regs (
    .clk           (dsp_clk),
    .rst           (rst_dsp),
    .a_req         (regs_a_req),
    .a_addr        (regs_a_bus.addr),
    .a_write       (regs_a_bus.write),
    .a_wdata       (regs_a_bus.wdata),
    .a_ack         (regs_a_ack),
    .a_rdata       (regs_a_rdata),
    .a_err         (regs_a_err),
    .b_req         (regs_b_req),
    .b_addr        (regs_b_bus.addr),
    .b_write       (regs_b_bus.write),
    .b_wdata       (regs_b_bus.wdata),
    .b_ack         (regs_b_ack),
    .b_rdata       (regs_b_rdata),
    .b_err         (regs_b_err),
    .delay_taps_a  (delay_taps_a),
    .delay_taps_b  (delay_taps_b),
    .align_pairs_a (align_pairs_a),
    .align_pairs_b (align_pairs_b),
    .trim_offset_a (trim_offset_a),
    .trim_offset_b (trim_offset_b),
    .trim_gain_a   (trim_gain_a),
    .trim_gain_b   (trim_gain_b),
    .nco_fw        (nco_fw),
    .restart_a     (restart_reg_a),
    .restart_b     (restart_reg_b),
    .fill_a        (fifo_a_fill),
    .fill_b        (fifo_b_fill),
    .slips_a       (slip_count_a),
    .slips_b       (slip_count_b),
    .restarts_a    (restart_count_a),
    .restarts_b    (restart_count_b),
    .up_a          (up_a),
    .up_b          (up_b),
    .seq_state_a   ({restarting_a, 3'd0}),
    .seq_state_b   ({restarting_b, 3'd0}),
    .chain_up_a    (chain_up_a),
    .chain_up_b    (chain_up_b),
    .stats_drops   (stats_drops),
    .job_fifo_drops (job_fifo_drops)
  );

  // TIME BASE
  logic signed [15:0] trim_a_s0, trim_a_s1, trim_b_s0, trim_b_s1;
  logic               trim_a_pps, trim_a_up, trim_b_pps, trim_b_up;
  logic [31:0] pair_count, slot_start, epoch_number, pps_period, pulse_count;
  logic [31:0] pulse_pair, time_pair;
  logic [31:0] span_pairs, span_info;
  logic [7:0]  slot_number;
  logic        pps_lost, holdover;

  time_base #(.SIM_SHORT(SIM_SHORT), .MARKER_LAG(TRIM_LATENCY)) u_time_base (
    .clk          (dsp_clk),
    .rst          (rst_dsp),
    .pps_async    (pps_in),
    .a_pps        (trim_a_pps),
    .a_up         (trim_a_up),
    .b_pps        (trim_b_pps),
    .b_up         (trim_b_up),
    .pair_count   (pair_count),
    .frame        (),
    .slot_start   (slot_start),
    .slot_number  (slot_number),
    .epoch_number (epoch_number),
    .pps_period   (pps_period),
    .pulse_count  (pulse_count),
    .pulse_pair   (pulse_pair),
    .pps_lost     (pps_lost),
    .holdover     (holdover),
    .ref_b        (),
    .marker_skew  (),
    .span_pairs   (span_pairs),
    .span_info    (span_info),
    .bus_req      (time_req),
    .bus_addr     (time_bus.addr),
    .bus_write    (time_bus.write),
    .bus_wdata    (time_bus.wdata),
    .bus_ack      (time_ack),
    .bus_rdata    (time_rdata),
    .bus_err      (time_err)
  );

  // Pairs since the current pulse's marker, for time stamps and packet headers
  assign time_pair = pair_count - pulse_pair;

  // ANTENNA A CHAIN
  logic               dec_a_valid, dec_a_up;
  logic signed [17:0] dec_a_i, dec_a_q;
  logic [31:0]        dec_a_index;
  logic               chan_a_valid, chan_a_first, chan_a_up;
  logic [8:0]         chan_a_bin;
  logic signed [21:0] chan_a_i, chan_a_q;
  logic [23:0]        chan_a_frame;

  trim u_trim_a (
    .clk     (dsp_clk),
    .rst     (rst_dsp),
    .offset  (trim_offset_a),
    .gain    (trim_gain_a),
    .in_s0   (seq_a_s0),
    .in_s1   (seq_a_s1),
    .in_pps  (seq_a_pps),
    .in_up   (seq_a_up),
    .out_s0  (trim_a_s0),
    .out_s1  (trim_a_s1),
    .out_pps (trim_a_pps),
    .out_up  (trim_a_up)
  );

  logic [31:0] trim_pair;
  assign trim_pair = pair_count - 32'(TRIM_LATENCY);

  ddc u_ddc_a (
    .clk        (dsp_clk),
    .rst        (rst_dsp),
    .pair_count (trim_pair),
    .fw         (nco_fw),
    .in_s0      (trim_a_s0),
    .in_s1      (trim_a_s1),
    .in_up      (trim_a_up),
    .out_valid  (dec_a_valid),
    .out_i      (dec_a_i),
    .out_q      (dec_a_q),
    .out_index  (dec_a_index),
    .out_up     (dec_a_up)
  );

  channelizer u_chan_a (
    .clk       (dsp_clk),
    .rst       (rst_dsp),
    .in_valid  (dec_a_valid),
    .in_i      (dec_a_i),
    .in_q      (dec_a_q),
    .in_index  (dec_a_index),
    .in_up     (dec_a_up),
    .out_valid (chan_a_valid),
    .out_bin   (chan_a_bin),
    .out_i     (chan_a_i),
    .out_q     (chan_a_q),
    .out_frame (chan_a_frame),
    .out_first (chan_a_first),
    .out_up    (chan_a_up)
  );

  // ANTENNA B CHAIN
  logic               dec_b_valid, dec_b_up;
  logic signed [17:0] dec_b_i, dec_b_q;
  logic [31:0]        dec_b_index;
  logic               chan_b_valid, chan_b_first, chan_b_up;
  logic [8:0]         chan_b_bin;
  logic signed [21:0] chan_b_i, chan_b_q;
  logic [23:0]        chan_b_frame;

  trim u_trim_b (
    .clk     (dsp_clk),
    .rst     (rst_dsp),
    .offset  (trim_offset_b),
    .gain    (trim_gain_b),
    .in_s0   (seq_b_s0),
    .in_s1   (seq_b_s1),
    .in_pps  (seq_b_pps),
    .in_up   (seq_b_up),
    .out_s0  (trim_b_s0),
    .out_s1  (trim_b_s1),
    .out_pps (trim_b_pps),
    .out_up  (trim_b_up)
  );

  ddc u_ddc_b (
    .clk        (dsp_clk),
    .rst        (rst_dsp),
    .pair_count (trim_pair),
    .fw         (nco_fw),
    .in_s0      (trim_b_s0),
    .in_s1      (trim_b_s1),
    .in_up      (trim_b_up),
    .out_valid  (dec_b_valid),
    .out_i      (dec_b_i),
    .out_q      (dec_b_q),
    .out_index  (dec_b_index),
    .out_up     (dec_b_up)
  );

  channelizer u_chan_b (
    .clk       (dsp_clk),
    .rst       (rst_dsp),
    .in_valid  (dec_b_valid),
    .in_i      (dec_b_i),
    .in_q      (dec_b_q),
    .in_index  (dec_b_index),
    .in_up     (dec_b_up),
    .out_valid (chan_b_valid),
    .out_bin   (chan_b_bin),
    .out_i     (chan_b_i),
    .out_q     (chan_b_q),
    .out_frame (chan_b_frame),
    .out_first (chan_b_first),
    .out_up    (chan_b_up)
  );

  assign chain_up_a = chan_a_up;
  assign chain_up_b = chan_b_up;

  // B STREAM STAGGER
  // Both chains run on the same strobe phase, so B is held two cycles to
  // give the statistics unit one stream sample every second cycle.
  logic               stag_valid [2];
  logic [8:0]         stag_bin   [2];
  logic signed [21:0] stag_i     [2];
  logic signed [21:0] stag_q     [2];
  logic [23:0]        stag_frame [2];
  logic               stag_first [2];
  logic               stag_up    [2];

  always_ff @(posedge dsp_clk or posedge rst_dsp)
    if (rst_dsp) begin
      stag_valid[0] <= 1'b0;
      stag_valid[1] <= 1'b0;
    end else begin
      stag_valid[0] <= chan_b_valid;
      stag_valid[1] <= stag_valid[0];
    end

  always_ff @(posedge dsp_clk) begin
    stag_bin[0]   <= chan_b_bin;
    stag_i[0]     <= chan_b_i;
    stag_q[0]     <= chan_b_q;
    stag_frame[0] <= chan_b_frame;
    stag_first[0] <= chan_b_first;
    stag_up[0]    <= chan_b_up;
    stag_bin[1]   <= stag_bin[0];
    stag_i[1]     <= stag_i[0];
    stag_q[1]     <= stag_q[0];
    stag_frame[1] <= stag_frame[0];
    stag_first[1] <= stag_first[0];
    stag_up[1]    <= stag_up[0];
  end

  // STATISTICS
  logic        rec_valid, rec_ready, rec_last;
  logic [31:0] rec_data;

  channel_stats u_stats (
    .clk          (dsp_clk),
    .rst          (rst_dsp),
    .a_valid      (chan_a_valid),
    .a_bin        (chan_a_bin),
    .a_i          (chan_a_i),
    .a_q          (chan_a_q),
    .a_frame      (chan_a_frame),
    .a_first      (chan_a_first),
    .a_up         (chan_a_up),
    .b_valid      (stag_valid[1]),
    .b_bin        (stag_bin[1]),
    .b_i          (stag_i[1]),
    .b_q          (stag_q[1]),
    .b_frame      (stag_frame[1]),
    .b_first      (stag_first[1]),
    .b_up         (stag_up[1]),
    .slot_start   (slot_start),
    .slot_number  (slot_number),
    .epoch_number (epoch_number),
    .pps_period   (pps_period),
    .bus_req      (stats_req),
    .bus_addr     (stats_bus.addr),
    .bus_write    (stats_bus.write),
    .bus_wdata    (stats_bus.wdata),
    .bus_ack      (stats_ack),
    .bus_rdata    (stats_rdata),
    .bus_err      (stats_err),
    .rec_valid    (rec_valid),
    .rec_ready    (rec_ready),
    .rec_data     (rec_data),
    .rec_last     (rec_last),
    .drop_count   (stats_drops),
    // The burst detector keeps floors of its own (RX-1), so the tap stays open.
    .floor_valid  (),
    .floor_stream (),
    .floor_value  (),
    .floor_moved  (),
    .floor_done   ()
  );

  // DSP COPIES OF THE DETECTOR SETTINGS
  logic [13:0] dsp_map [16];
  logic [15:0] dsp_energy_threshold, dsp_correlation_threshold;
  logic        det_down;

  sync_bit #(.RESET_VALUE(1'b1)) u_det_down_sync (
    .clk (dsp_clk), .rst (por_dsp), .d (rst_det_bridge), .q (det_down)
  );

  det_copies u_det_copies (
    .clk                   (dsp_clk),
    .det_in_reset          (det_down),
    .bus_req               (copies_req),
    .bus_addr              (copies_bus.addr),
    .bus_write             (copies_bus.write),
    .bus_wdata             (copies_bus.wdata),
    .bus_ack               (bus_ack),
    .bus_err               (bus_err),
    .map                   (dsp_map),
    .energy_threshold      (dsp_energy_threshold),
    .correlation_threshold (dsp_correlation_threshold)
  );

  // RINGS
  logic               ring_word_valid, ring_word_antenna;
  logic [3:0]         ring_word_entry;
  logic [23:0]        ring_word_frame;
  logic [35:0]        ring_word_data;
  logic signed [21:0] ring_word_i, ring_word_q;
  logic [13:0]        ring_addr_a, ring_addr_b;
  logic [35:0]        ring_data_a, ring_data_b;
  logic [23:0]        det_ring_frame;

  rings u_rings (
    .dsp_clk      (dsp_clk),
    .dsp_rst      (rst_dsp),
    .det_clk      (det_clk),
    .det_rst      (rst_det),
    .a_valid      (chan_a_valid),
    .a_bin        (chan_a_bin),
    .a_i          (chan_a_i),
    .a_q          (chan_a_q),
    .a_frame      (chan_a_frame),
    .a_first      (chan_a_first),
    .a_up         (chan_a_up),
    .b_valid      (stag_valid[1]),
    .b_bin        (stag_bin[1]),
    .b_i          (stag_i[1]),
    .b_q          (stag_q[1]),
    .b_frame      (stag_frame[1]),
    .b_first      (stag_first[1]),
    .b_up         (stag_up[1]),
    .map          (dsp_map),
    .word_valid   (ring_word_valid),
    .word_entry   (ring_word_entry),
    .word_antenna (ring_word_antenna),
    .word_frame   (ring_word_frame),
    .word_data    (ring_word_data),
    .word_i       (ring_word_i),
    .word_q       (ring_word_q),
    .rd_addr_a    (ring_addr_a),
    .rd_addr_b    (ring_addr_b),
    .rd_data_a    (ring_data_a),
    .rd_data_b    (ring_data_b),
    .ring_frame   (det_ring_frame)
  );

  // BURST DETECTION AND JOB FIFO
  logic        burst_job_valid, burst_job_full;
  logic [63:0] burst_job_data;
  logic        det_job_valid, det_job_ready, ring_ok;
  logic [63:0] det_job_data;
  logic        det_notice_valid, burst_notice_valid;
  logic [35:0] det_notice_data, burst_notice_data;

  burst_detect u_burst (
    .clk                   (dsp_clk),
    .rst                   (rst_dsp),
    .word_valid            (ring_word_valid),
    .word_entry            (ring_word_entry),
    .word_antenna          (ring_word_antenna),
    .word_frame            (ring_word_frame),
    .word_data             (ring_word_data),
    .word_i                (ring_word_i),
    .word_q                (ring_word_q),
    .map                   (dsp_map),
    .energy_threshold      (dsp_energy_threshold),
    .correlation_threshold (dsp_correlation_threshold),
    .slot_start            (slot_start),
    .job_valid             (burst_job_valid),
    .job_data              (burst_job_data),
    .job_full              (burst_job_full),
    .fifo_drops            (job_fifo_drops),
    .notice_valid          (burst_notice_valid),
    .notice_data           (burst_notice_data)
  );

  // A reset of either domain resets both ends of the job FIFO, and ring_ok
  // holds det off the rings until that reset has crossed and 1,008 frames
  // have been written since the writer's reset.
  job_fifo u_job_fifo (
    .dsp_clk      (dsp_clk),
    .dsp_link_rst (rst_dsp_bridge),
    .wr_valid     (burst_job_valid),
    .wr_data      (burst_job_data),
    .wr_full      (burst_job_full),
    .notice_out_valid (burst_notice_valid),
    .notice_out_data  (burst_notice_data),
    .det_clk      (det_clk),
    .det_link_rst (rst_det_bridge),
    .job_valid    (det_job_valid),
    .job_data     (det_job_data),
    .job_ready    (det_job_ready),
    .ring_frame   (det_ring_frame),
    .ring_ok      (ring_ok),
    .notice_in_valid (det_notice_valid),
    .notice_in_data  (det_notice_data)
  );

  // PULSE RECORDS
  logic [64:0] det_pulse_new, det_pulse_old;
  logic        det_pulse_old_valid;

  pulse_cross u_pulse_cross (
    .dsp_clk         (dsp_clk),
    .dsp_rst         (rst_dsp),
    .dsp_link_rst    (rst_dsp_bridge),
    .time_pulse      (pulse_count),
    .time_pair       (time_pair),
    .pair_count      (pair_count),
    .holdover        (holdover),
    .det_clk         (det_clk),
    .det_link_rst    (rst_det_bridge),
    .pulse_new       (det_pulse_new),
    .pulse_old       (det_pulse_old),
    .pulse_old_valid (det_pulse_old_valid)
  );

  // DETECTOR DOMAIN
  logic        det_s_req, det_s_write, det_s_ack, det_s_err;
  logic [15:0] det_s_addr;
  logic [31:0] det_s_wdata, det_s_rdata;
  logic        export_valid, export_ready, export_last;
  logic [31:0] export_data;

  reg_bridge u_det_bridge (
    .m_clk    (dsp_clk),
    .m_rst    (por_dsp),
    .m_req    (det_req),
    .m_addr   (det_bus.addr),
    .m_write  (det_bus.write),
    .m_wdata  (det_bus.wdata),
    .m_ack    (det_ack),
    .m_rdata  (det_rdata),
    .m_err    (det_err),
    .far_down (det_down),
    .s_clk    (det_clk),
    .s_rst    (rst_det),
    .s_req    (det_s_req),
    .s_addr   (det_s_addr),
    .s_write  (det_s_write),
    .s_wdata  (det_s_wdata),
    .s_ack    (det_s_ack),
    .s_rdata  (det_s_rdata),
    .s_err    (det_s_err)
  );

  det_top u_det (
    .clk             (det_clk),
    .rst             (rst_det),
    .link_rst        (rst_det_bridge),
    .job_valid       (det_job_valid),
    .job_data        (det_job_data),
    .job_ready       (det_job_ready),
    .notice_valid    (det_notice_valid),
    .notice_data     (det_notice_data),
    .rd_addr_a       (ring_addr_a),
    .rd_addr_b       (ring_addr_b),
    .rd_data_a       (ring_data_a),
    .rd_data_b       (ring_data_b),
    .ring_frame      (det_ring_frame),
    .ring_ok         (ring_ok),
    .pulse_new       (det_pulse_new),
    .pulse_old       (det_pulse_old),
    .pulse_old_valid (det_pulse_old_valid),
    .bus_req         (det_s_req),
    .bus_addr        (det_s_addr),
    .bus_write       (det_s_write),
    .bus_wdata       (det_s_wdata),
    .bus_ack         (det_s_ack),
    .bus_rdata       (det_s_rdata),
    .bus_err         (det_s_err),
    .eth_tx_clk      (eth_tx_clk),
    .eth_tx_rst      (rst_eth_tx),
    .export_valid    (export_valid),
    .export_ready    (export_ready),
    .export_data     (export_data),
    .export_last     (export_last)
  );

  // HOST PORT
  logic eth_mdio_o, eth_mdio_oe, adc_sdio_o, adc_sdio_oe;
  logic [3:0]  domain_down;
  logic [31:0] status_word;
  logic        core_locked_dsp, eth_locked_dsp, rst_eth_rx_dsp, rst_eth_tx_dsp;

  sync_bit u_core_lock_sync (.clk(dsp_clk), .rst(por_dsp), .d(core_locked), .q(core_locked_dsp));
  sync_bit u_eth_lock_sync  (.clk(dsp_clk), .rst(por_dsp), .d(eth_locked),  .q(eth_locked_dsp));
  sync_bit #(.RESET_VALUE(1'b1)) u_rx_rst_sync (.clk(dsp_clk), .rst(por_dsp), .d(rst_eth_rx), .q(rst_eth_rx_dsp));
  sync_bit #(.RESET_VALUE(1'b1)) u_tx_rst_sync (.clk(dsp_clk), .rst(por_dsp), .d(rst_eth_tx), .q(rst_eth_tx_dsp));

  // A restart strobe in flight counts as restarting, so an antenna reads as
  // down from the same cycle as when the strobe went straight to its sequencer.
  assign domain_down = {det_down, rst_dsp, !up_b || restarting_b || restart_b,
                        !up_a || restarting_a || restart_a};

  assign status_word = {18'd0,
                        rst_eth_tx_dsp, rst_eth_rx_dsp,
                        domain_down,
                        eth_locked_dsp, core_locked_dsp,
                        holdover, !pps_lost,
                        up_b, up_a,
                        !fifo_b_lost, !fifo_a_lost};

  host_port u_host (
    .eth_rxc      (eth_rxc),
    .eth_rx_ctl   (eth_rx_ctl),
    .eth_rxd      (eth_rxd),
    .eth_txc      (eth_txc),
    .eth_tx_ctl   (eth_tx_ctl),
    .eth_txd      (eth_txd),
    .eth_mdc      (eth_mdc),
    .eth_mdio_o   (eth_mdio_o),
    .eth_mdio_oe  (eth_mdio_oe),
    .eth_mdio_i   (eth_mdio),
    .adc_sclk     (adc_sclk),
    .adc_cs_n     (adc_cs_n),
    .adc_sdio_o   (adc_sdio_o),
    .adc_sdio_oe  (adc_sdio_oe),
    .adc_sdio_i   (adc_sdio),
    .eth_rx_clk   (eth_rx_clk),
    .eth_tx_clk   (eth_tx_clk),
    .dsp_clk      (dsp_clk),
    .por_rst      (por_dsp),
    .dsp_rst      (rst_dsp),
    .eth_rx_rst   (rst_eth_rx),
    .eth_tx_rst   (rst_eth_tx),
    .bus_req      (bus_req),
    .bus_addr     (bus_addr),
    .bus_write    (bus_write),
    .bus_wdata    (bus_wdata),
    .bus_ack      (bus_ack),
    .bus_rdata    (bus_rdata),
    .bus_err      (bus_err),
    .domain_down  (domain_down),
    .domain_reset (domain_reset),
    .status_in    (status_word),
    .time_pulse   (pulse_count),
    .time_pair    (time_pair),
    .time_span    (span_pairs),
    .time_span_info (span_info),
    .stats_valid  (rec_valid),
    .stats_ready  (rec_ready),
    .stats_data   (rec_data),
    .stats_last   (rec_last),
    .export_valid (export_valid),
    .export_ready (export_ready),
    .export_data  (export_data),
    .export_last  (export_last)
  );

  assign eth_mdio = eth_mdio_oe ? eth_mdio_o : 1'bz;
  assign adc_sdio = adc_sdio_oe ? adc_sdio_o : 1'bz;

  // STATUS LEDS
  assign led = {core_locked_dsp && eth_locked_dsp, !pps_lost, up_b, up_a};

endmodule
