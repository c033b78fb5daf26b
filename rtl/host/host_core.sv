// Host port core: receive path, control block, queues, builder and transmit MAC.
module host_core (
  input  logic        eth_rx_clk,
  input  logic        eth_rx_rst,
  input  logic        rx_ctl_rise,
  input  logic        rx_ctl_fall,
  input  logic [3:0]  rx_rise,
  input  logic [3:0]  rx_fall,

  input  logic        eth_tx_clk,
  input  logic        eth_tx_rst,
  output logic        tx_ctl_rise,
  output logic        tx_ctl_fall,
  output logic [3:0]  tx_rise,
  output logic [3:0]  tx_fall,

  output logic        eth_mdc,
  output logic        eth_mdio_o,
  output logic        eth_mdio_oe,
  input  logic        eth_mdio_i,

  output logic        adc_sclk,
  output logic [1:0]  adc_cs_n,
  output logic        adc_sdio_o,
  output logic        adc_sdio_oe,
  input  logic        adc_sdio_i,

  input  logic        dsp_clk,
  input  logic        por_rst,
  input  logic        dsp_rst,

  output logic        bus_req,
  output logic [15:0] bus_addr,
  output logic        bus_write,
  output logic [31:0] bus_wdata,
  input  logic        bus_ack,
  input  logic [31:0] bus_rdata,
  input  logic        bus_err,

  input  logic [3:0]  domain_down,
  output logic [5:0]  domain_reset,
  input  logic [31:0] status_in,
  input  logic [31:0] time_pulse,
  input  logic [31:0] time_pair,
  input  logic [31:0] time_span,
  input  logic [31:0] time_span_info,

  input  logic        stats_valid,
  output logic        stats_ready,
  input  logic [31:0] stats_data,
  input  logic        stats_last,

  input  logic        export_valid,
  output logic        export_ready,
  input  logic [31:0] export_data,
  input  logic        export_last
);

  // CROSSING RESETS
  logic rx_side_rst, rx_link_dsp_rst;      // command queue
  logic tx_link_dsp_rst, tx_side_rst;      // reply, status and statistics queues
  logic settings_tx_rst, settings_rx_rst;  // settings copy

  crossing_reset rx_link (
    .a_clk (eth_rx_clk), .a_rst_in (eth_rx_rst), .b_clk (dsp_clk), .b_rst_in (por_rst),
    .a_rst_out (rx_side_rst), .b_rst_out (rx_link_dsp_rst)
  );

  crossing_reset tx_link (
    .a_clk (dsp_clk), .a_rst_in (por_rst), .b_clk (eth_tx_clk), .b_rst_in (eth_tx_rst),
    .a_rst_out (tx_link_dsp_rst), .b_rst_out (tx_side_rst)
  );

  crossing_reset settings_link (
    .a_clk (eth_tx_clk), .a_rst_in (eth_tx_rst), .b_clk (eth_rx_clk), .b_rst_in (eth_rx_rst),
    .a_rst_out (settings_tx_rst), .b_rst_out (settings_rx_rst)
  );

  // ETH_TX REGISTERS
  logic [47:0] dev_mac, host_mac;
  logic [31:0] dev_ip, host_ip;
  logic [15:0] dev_port, host_port;
  logic [3:0]  export_enable;
  logic        frame_sent, frame_cut, record_discarded;
  logic        eth_s_req, eth_s_write, eth_s_ack, eth_s_err;
  logic [15:0] eth_s_addr;
  logic [31:0] eth_s_wdata, eth_s_rdata;

  eth_registers registers (
    .clk (eth_tx_clk), .rst (eth_tx_rst),
    .bus_req (eth_s_req), .bus_addr (eth_s_addr), .bus_write (eth_s_write), .bus_wdata (eth_s_wdata),
    .ack (eth_s_ack), .rdata (eth_s_rdata), .err (eth_s_err),
    .dev_mac, .dev_ip, .dev_port, .host_mac, .host_ip, .host_port, .export_enable,
    .frame_sent, .frame_cut, .record_discarded,
    .mdc (eth_mdc), .mdio_o (eth_mdio_o), .mdio_oe (eth_mdio_oe), .mdio_i (eth_mdio_i)
  );

  // RECEIVE PATH
  logic [47:0] rx_mac;
  logic [31:0] rx_ip;
  logic [15:0] rx_port;

  setting_cross #(
    .WIDTH (96),
    .RESET_VALUE ({48'h0200_0000_0001, 32'hC0A8_0A02, 16'd5000})
  ) rx_settings (
    .src_clk (eth_tx_clk), .src_rst (settings_tx_rst), .src_value ({dev_mac, dev_ip, dev_port}),
    .dst_clk (eth_rx_clk), .dst_rst (settings_rx_rst), .dst_value ({rx_mac, rx_ip, rx_port})
  );

  logic       byte_valid, frame_start, frame_end, frame_good, fcs_error;
  logic [7:0] byte_data;

  mac_rx receive_mac (
    .clk (eth_rx_clk), .rst (eth_rx_rst),
    .ctl_rise (rx_ctl_rise), .ctl_fall (rx_ctl_fall), .d_rise (rx_rise), .d_fall (rx_fall),
    .byte_valid, .byte_data, .frame_start, .frame_end, .frame_good, .fcs_error
  );

  logic        cmd_wr_en, cmd_wr_commit, cmd_wr_abort;
  logic [9:0]  cmd_wr_space;
  logic [32:0] cmd_wr_data;
  logic        fcs_toggle, drop_toggle;

  udp_receiver receiver (
    .clk (eth_rx_clk), .rst (eth_rx_rst),
    .dev_mac (rx_mac), .dev_ip (rx_ip), .dev_port (rx_port),
    .byte_valid, .byte_data, .frame_start, .frame_end, .frame_good, .fcs_error,
    .fifo_en (cmd_wr_en), .fifo_data (cmd_wr_data), .fifo_commit (cmd_wr_commit),
    .fifo_abort (cmd_wr_abort), .fifo_space (cmd_wr_space),
    .fcs_toggle, .drop_toggle
  );

  logic [32:0] cmd_rd_data;
  logic        cmd_rd_empty, cmd_rd_pop;

  async_fifo #(.WIDTH(33), .ADDR_BITS(9), .BLOCK_RAM(1'b1)) command_queue (
    .wr_clk (eth_rx_clk), .wr_rst (rx_side_rst), .wr_en (cmd_wr_en), .wr_data (cmd_wr_data),
    .wr_commit (cmd_wr_commit), .wr_abort (cmd_wr_abort), .wr_full (), .wr_space (cmd_wr_space),
    .rd_clk (dsp_clk), .rd_rst (rx_link_dsp_rst), .rd_en (cmd_rd_pop), .rd_data (cmd_rd_data),
    .rd_empty (cmd_rd_empty)
  );

  // RECEIVE EVENTS
  // The toggles take one stage more than the reset flag, so the jump of a
  // toggle at an eth_rx reset always falls inside the mute window.
  logic       fcs_seen, drop_seen, fcs_last, drop_last, rx_down, tx_down;
  logic [2:0] mute;
  logic       fcs_event, drop_event;

  sync_bit #(.STAGES(3)) fcs_sync  (.clk (dsp_clk), .rst (por_rst), .d (fcs_toggle),  .q (fcs_seen));
  sync_bit #(.STAGES(3)) drop_sync (.clk (dsp_clk), .rst (por_rst), .d (drop_toggle), .q (drop_seen));
  // Each eth domain shows that it is out of reset through a flop of its
  // own, which is cleared at once by its reset and then synchronized.
  logic rx_alive, tx_alive, rx_alive_seen, tx_alive_seen;

  always_ff @(posedge eth_rx_clk or posedge eth_rx_rst)
    if (eth_rx_rst) rx_alive <= 1'b0;
    else            rx_alive <= 1'b1;

  always_ff @(posedge eth_tx_clk or posedge eth_tx_rst)
    if (eth_tx_rst) tx_alive <= 1'b0;
    else            tx_alive <= 1'b1;

  sync_bit rx_alive_sync (.clk (dsp_clk), .rst (por_rst), .d (rx_alive), .q (rx_alive_seen));
  sync_bit tx_alive_sync (.clk (dsp_clk), .rst (por_rst), .d (tx_alive), .q (tx_alive_seen));

  assign rx_down = !rx_alive_seen;
  assign tx_down = !tx_alive_seen;

  always_ff @(posedge dsp_clk or posedge por_rst)
    if (por_rst) begin
      fcs_last  <= 1'b0;
      drop_last <= 1'b0;
      mute      <= '1;
    end else begin
      fcs_last  <= fcs_seen;
      drop_last <= drop_seen;
      if (rx_down)        mute <= '1;
      else if (mute != 0) mute <= mute - 1'b1;
    end

  assign fcs_event  = fcs_seen  != fcs_last  && !rx_down && mute == 0;
  assign drop_event = drop_seen != drop_last && !rx_down && mute == 0;

  // CONTROL BLOCK
  // STATUS bits 12 and 13 come from the eth resets, and bits 31:16 are
  // reserved, so those inputs go unused.
  logic unused_status;

  assign unused_status = ^{status_in[31:16], status_in[13:12]};

  logic        out_en, out_commit;
  logic [9:0]  out_space;
  logic [32:0] out_data;
  logic        eth_req, spi_req, eth_ack, eth_err, spi_ack, spi_err;
  logic [31:0] eth_rdata, spi_rdata;

  host_control control (
    .clk (dsp_clk), .rst (por_rst),
    .cmd_data (cmd_rd_data), .cmd_empty (cmd_rd_empty), .cmd_pop (cmd_rd_pop),
    .out_en, .out_data, .out_commit, .out_space,
    .bus_req, .bus_addr, .bus_write, .bus_wdata, .bus_ack, .bus_rdata, .bus_err,
    .eth_req, .spi_req, .eth_ack, .eth_rdata, .eth_err, .spi_ack, .spi_rdata, .spi_err,
    .domain_down, .domain_reset,
    .status_in ({status_in[15:14], tx_down, rx_down, status_in[11:0]}),
    .time_pulse, .time_pair, .time_span, .time_span_info, .fcs_event, .drop_event
  );

  reg_bridge eth_bridge (
    .m_clk (dsp_clk), .m_rst (por_rst),
    .m_req (eth_req), .m_addr (bus_addr), .m_write (bus_write), .m_wdata (bus_wdata),
    .m_ack (eth_ack), .m_rdata (eth_rdata), .m_err (eth_err), .far_down (tx_down),
    .s_clk (eth_tx_clk), .s_rst (eth_tx_rst),
    .s_req (eth_s_req), .s_addr (eth_s_addr), .s_write (eth_s_write), .s_wdata (eth_s_wdata),
    .s_ack (eth_s_ack), .s_rdata (eth_s_rdata), .s_err (eth_s_err)
  );

  adc_spi spi (
    .clk (dsp_clk), .rst (por_rst),
    .req (spi_req), .addr (bus_addr), .write (bus_write), .wdata (bus_wdata),
    .ack (spi_ack), .rdata (spi_rdata), .err (spi_err),
    .sclk (adc_sclk), .cs_n (adc_cs_n), .sdio_o (adc_sdio_o), .sdio_oe (adc_sdio_oe),
    .sdio_i (adc_sdio_i)
  );

  // REPLY AND STATUS QUEUE
  logic [32:0] ctrl_rd_data;
  logic        ctrl_rd_empty, ctrl_rd_pop;

  async_fifo #(.WIDTH(33), .ADDR_BITS(9), .BLOCK_RAM(1'b1)) control_queue (
    .wr_clk (dsp_clk), .wr_rst (tx_link_dsp_rst), .wr_en (out_en), .wr_data (out_data),
    .wr_commit (out_commit), .wr_abort (1'b0), .wr_full (), .wr_space (out_space),
    .rd_clk (eth_tx_clk), .rd_rst (tx_side_rst), .rd_en (ctrl_rd_pop), .rd_data (ctrl_rd_data),
    .rd_empty (ctrl_rd_empty)
  );

  // STATISTICS
  logic        packer_rst;
  logic        stats_wr_en, stats_wr_commit, stats_wr_abort, stats_wr_full;
  logic [32:0] stats_wr_data;
  logic [32:0] stats_rd_data;
  logic        stats_rd_empty, stats_rd_pop;

  assign packer_rst = dsp_rst | por_rst;

  stats_packer packer (
    .clk (dsp_clk), .rst (packer_rst),
    .stats_valid, .stats_ready, .stats_data, .stats_last, .time_pulse, .time_pair,
    .fifo_en (stats_wr_en), .fifo_data (stats_wr_data), .fifo_commit (stats_wr_commit),
    .fifo_abort (stats_wr_abort), .fifo_full (stats_wr_full)
  );

  async_fifo #(.WIDTH(33), .ADDR_BITS(9), .BLOCK_RAM(1'b1)) statistics_queue (
    .wr_clk (dsp_clk), .wr_rst (tx_link_dsp_rst), .wr_en (stats_wr_en), .wr_data (stats_wr_data),
    .wr_commit (stats_wr_commit), .wr_abort (stats_wr_abort), .wr_full (stats_wr_full),
    .wr_space (),
    .rd_clk (eth_tx_clk), .rd_rst (tx_side_rst), .rd_en (stats_rd_pop), .rd_data (stats_rd_data),
    .rd_empty (stats_rd_empty)
  );

  // TRANSMIT PATH
  logic       tx_valid, tx_last, tx_abort, tx_ready, wire_busy;
  logic [7:0] tx_data;

  packet_builder builder (
    .clk (eth_tx_clk), .rst (eth_tx_rst),
    .dev_mac, .dev_ip, .dev_port, .host_mac, .host_ip, .host_port, .export_enable,
    .ctrl_data (ctrl_rd_data), .ctrl_empty (ctrl_rd_empty), .ctrl_pop (ctrl_rd_pop),
    .stats_data (stats_rd_data), .stats_empty (stats_rd_empty), .stats_pop (stats_rd_pop),
    .export_valid, .export_ready, .export_data, .export_last,
    .tx_valid, .tx_data, .tx_last, .tx_abort, .tx_ready, .wire_busy,
    .frame_sent, .frame_cut, .record_discarded
  );

  mac_tx transmit_mac (
    .clk (eth_tx_clk), .rst (eth_tx_rst),
    .tx_valid, .tx_data, .tx_last, .tx_abort, .tx_ready, .wire_busy,
    .ctl_rise (tx_ctl_rise), .ctl_fall (tx_ctl_fall), .d_rise (tx_rise), .d_fall (tx_fall)
  );

endmodule
