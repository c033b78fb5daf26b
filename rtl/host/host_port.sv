// Gigabit UDP host port with its RGMII cells, command path and register bus master.
module host_port (
  // RGMII
  input  logic        eth_rxc,
  input  logic        eth_rx_ctl,
  input  logic [3:0]  eth_rxd,
  output logic        eth_txc,
  output logic        eth_tx_ctl,
  output logic [3:0]  eth_txd,

  // PHY management, tristate at the top level
  output logic        eth_mdc,
  output logic        eth_mdio_o,
  output logic        eth_mdio_oe,
  input  logic        eth_mdio_i,

  // ADC SPI, tristate at the top level
  output logic        adc_sclk,
  output logic [1:0]  adc_cs_n,
  output logic        adc_sdio_o,
  output logic        adc_sdio_oe,
  input  logic        adc_sdio_i,

  // Clocks and resets
  output logic        eth_rx_clk,
  input  logic        eth_tx_clk,
  input  logic        dsp_clk,
  input  logic        por_rst,      // control block, dsp_clk
  input  logic        dsp_rst,      // dsp datapath
  input  logic        eth_rx_rst,
  input  logic        eth_tx_rst,

  // Register bus master, 0x0040 to 0x10FF
  output logic        bus_req,
  output logic [15:0] bus_addr,
  output logic        bus_write,
  output logic [31:0] bus_wdata,
  input  logic        bus_ack,
  input  logic [31:0] bus_rdata,
  input  logic        bus_err,

  // Domains: adc_a, adc_b, dsp, det, and for resets eth_rx, eth_tx
  input  logic [3:0]  domain_down,
  output logic [5:0]  domain_reset,
  input  logic [31:0] status_in,
  input  logic [31:0] time_pulse,
  input  logic [31:0] time_pair,
  input  logic [31:0] time_span,
  input  logic [31:0] time_span_info,

  // Statistics export record, dsp_clk
  input  logic        stats_valid,
  output logic        stats_ready,
  input  logic [31:0] stats_data,
  input  logic        stats_last,

  // Message and IQ packets, eth_tx_clk
  input  logic        export_valid,
  output logic        export_ready,
  input  logic [31:0] export_data,
  input  logic        export_last
);

  logic [3:0] rx_rise, rx_fall;
  logic       rx_ctl_rise, rx_ctl_fall;
  logic [3:0] tx_rise, tx_fall;
  logic       tx_ctl_rise, tx_ctl_fall;

  assign eth_rx_clk = eth_rxc;

  // RGMII CELLS
  rgmii_rx_io rx_io (
    .clk      (eth_rx_clk),
    .rx_ctl   (eth_rx_ctl),
    .rxd      (eth_rxd),
    .ctl_rise (rx_ctl_rise),
    .ctl_fall (rx_ctl_fall),
    .d_rise   (rx_rise),
    .d_fall   (rx_fall)
  );

  rgmii_tx_io tx_io (
    .clk      (eth_tx_clk),
    .ctl_rise (tx_ctl_rise),
    .ctl_fall (tx_ctl_fall),
    .d_rise   (tx_rise),
    .d_fall   (tx_fall),
    .txc      (eth_txc),
    .tx_ctl   (eth_tx_ctl),
    .txd      (eth_txd)
  );

  // CORE
  host_core core (
    .eth_rx_clk   (eth_rx_clk),
    .eth_rx_rst   (eth_rx_rst),
    .rx_ctl_rise  (rx_ctl_rise),
    .rx_ctl_fall  (rx_ctl_fall),
    .rx_rise      (rx_rise),
    .rx_fall      (rx_fall),
    .eth_tx_clk   (eth_tx_clk),
    .eth_tx_rst   (eth_tx_rst),
    .tx_ctl_rise  (tx_ctl_rise),
    .tx_ctl_fall  (tx_ctl_fall),
    .tx_rise      (tx_rise),
    .tx_fall      (tx_fall),
    .eth_mdc      (eth_mdc),
    .eth_mdio_o   (eth_mdio_o),
    .eth_mdio_oe  (eth_mdio_oe),
    .eth_mdio_i   (eth_mdio_i),
    .adc_sclk     (adc_sclk),
    .adc_cs_n     (adc_cs_n),
    .adc_sdio_o   (adc_sdio_o),
    .adc_sdio_oe  (adc_sdio_oe),
    .adc_sdio_i   (adc_sdio_i),
    .dsp_clk      (dsp_clk),
    .por_rst      (por_rst),
    .dsp_rst      (dsp_rst),
    .bus_req      (bus_req),
    .bus_addr     (bus_addr),
    .bus_write    (bus_write),
    .bus_wdata    (bus_wdata),
    .bus_ack      (bus_ack),
    .bus_rdata    (bus_rdata),
    .bus_err      (bus_err),
    .domain_down  (domain_down),
    .domain_reset (domain_reset),
    .status_in    (status_in),
    .time_pulse   (time_pulse),
    .time_pair    (time_pair),
    .time_span    (time_span),
    .time_span_info (time_span_info),
    .stats_valid  (stats_valid),
    .stats_ready  (stats_ready),
    .stats_data   (stats_data),
    .stats_last   (stats_last),
    .export_valid (export_valid),
    .export_ready (export_ready),
    .export_data  (export_data),
    .export_last  (export_last)
  );

endmodule
