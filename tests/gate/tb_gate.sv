// Pin-only wrapper of the top level, for the netlist and the RTL alike.
`timescale 1ns/1fs
module tb_gate (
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
  output logic       eth_rst_n,
  output logic       adc_sclk,
  output logic [1:0] adc_cs_n,
  output logic       adc_sdio_seen,
  output logic       eth_mdio_seen,
  input  logic       pps_in,
  output logic [3:0] led
);

  wire eth_mdio;
  wire adc_sdio;

  // nothing drives the far ends of the bidirectional pins
  pullup (eth_mdio);
  pullup (adc_sdio);
  assign adc_sdio_seen = adc_sdio;
  assign eth_mdio_seen = eth_mdio;

  osier_top dut (
    .ref_clk, .adc_a_dco, .adc_a_d, .adc_b_dco, .adc_b_d,
    .eth_clk25, .eth_rxc, .eth_rx_ctl, .eth_rxd, .eth_txc, .eth_tx_ctl, .eth_txd,
    .eth_mdc, .eth_mdio, .eth_rst_n,
    .adc_sclk, .adc_sdio, .adc_cs_n,
    .pps_in, .led
  );

endmodule
