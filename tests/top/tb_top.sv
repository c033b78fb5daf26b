// Top-level wrapper for the testbench: pins, pull-ups and the probes the scoreboard reads.
`timescale 1ns/1fs
module tb_top (
  input  logic        ref_clk,
  input  logic        adc_a_dco,
  input  logic [6:0]  adc_a_d,
  input  logic        adc_b_dco,
  input  logic [6:0]  adc_b_d,
  input  logic        eth_clk25,
  input  logic        eth_rxc,
  input  logic        eth_rx_ctl,
  input  logic [3:0]  eth_rxd,
  output logic        eth_txc,
  output logic        eth_tx_ctl,
  output logic [3:0]  eth_txd,
  output logic        eth_mdc,
  output logic        eth_rst_n,
  output logic        adc_sclk,
  output logic [1:0]  adc_cs_n,
  input  logic        adc_sdio_drive,    // ADC model drives SDIO
  input  logic        adc_sdio_value,
  output logic        adc_sdio_seen,
  input  logic        pps_in,
  output logic [3:0]  led,

  // PROBES
  output logic        dsp_clk,
  output logic [31:0] pair_count,
  output logic        bus_req,
  output logic [15:0] bus_addr,
  output logic        bus_ack,
  output logic        bus_err,
  output logic        rst_dsp,
  output logic        rst_det,
  output logic        rst_eth_tx,
  output logic        rst_eth_rx,
  output logic        por_dsp,
  output logic        eth_req,
  output logic        eth_tx_down,
  output logic        eth_rx_down,
  output logic signed [31:0] export_credit,       // packet builder's rate credit
  output logic signed [31:0] export_credit_max,
  output logic signed [31:0] export_credit_rate,
  output logic [3:0]  domain_down,
  output logic        rec_valid,
  output logic        rec_ready,
  output logic [31:0] rec_data,
  output logic [13:0] chain_a_s0, chain_a_s1,
  output logic        chain_a_pps, chain_a_up,
  output logic [13:0] chain_b_s0, chain_b_s1,
  output logic        chain_b_pps, chain_b_up,
  output logic        dec_a_valid, dec_a_up,
  output logic [17:0] dec_a_i, dec_a_q,
  output logic [31:0] dec_a_index,
  output logic        dec_b_valid, dec_b_up,
  output logic [17:0] dec_b_i, dec_b_q,
  output logic [31:0] dec_b_index,
  output logic        chan_a_valid, chan_a_first, chan_a_up,
  output logic [8:0]  chan_a_bin,
  output logic [21:0] chan_a_i, chan_a_q,
  output logic [23:0] chan_a_frame,
  output logic        chan_b_valid, chan_b_first, chan_b_up,
  output logic [8:0]  chan_b_bin,
  output logic [21:0] chan_b_i, chan_b_q,
  output logic [23:0] chan_b_frame,

  // RECEIVE SIDE PROBES
  output logic         det_clk,
  output logic         ring_word_valid,
  output logic [3:0]   ring_word_entry,
  output logic         ring_word_antenna,
  output logic [23:0]  ring_word_frame,
  output logic [35:0]  ring_word_data,
  output logic [223:0] map_copy,          // dsp copy of the map, entry e at 14e
  output logic         ring_readout,      // the ring writer starts a frame's read-out
  output logic [15:0]  energy_copy,
  output logic [15:0]  correlation_copy,
  output logic [31:0]  slot_start,
  output logic         burst_job_valid,
  output logic         burst_job_full,
  output logic [63:0]  burst_job_data,
  output logic         det_job_valid,
  output logic         det_job_ready,
  output logic [63:0]  det_job_data,
  output logic [23:0]  det_ring_frame,
  output logic [64:0]  det_pulse_new,
  output logic [64:0]  det_pulse_old,
  output logic         det_pulse_old_valid,

  // ENGINE TRACE, the decoder's trace port for each engine e
  output logic [1:0]   trace_symbol_valid,
  output logic [47:0]  trace_start,
  output logic [7:0]   trace_entry,
  output logic [21:0]  trace_symbol,
  output logic [143:0] trace_x,
  output logic [227:0] trace_d,
  output logic [83:0]  trace_z,
  output logic [575:0] trace_metric,
  output logic [5:0]   trace_decision,
  output logic [1:0]   trace_acq_valid,
  output logic [47:0]  trace_acq_start,
  output logic [7:0]   trace_acq_entry,
  output logic [7:0]   trace_k,
  output logic [7:0]   trace_sd,
  output logic [31:0]  trace_angle,
  output logic [13:0]  trace_tau,
  output logic [119:0] trace_w,
  output logic [29:0]  trace_sz,
  output logic [65:0]  trace_s
);

  wire eth_mdio;
  wire adc_sdio;

  // PHY and ADC ends of the bidirectional pins
  assign eth_mdio = 1'bz;
  assign adc_sdio = adc_sdio_drive ? adc_sdio_value : 1'bz;
  pullup (eth_mdio);
  pullup (adc_sdio);
  assign adc_sdio_seen = adc_sdio;

  osier_top #(.SIM_SHORT(1'b1)) dut (
    .ref_clk, .adc_a_dco, .adc_a_d, .adc_b_dco, .adc_b_d,
    .eth_clk25, .eth_rxc, .eth_rx_ctl, .eth_rxd, .eth_txc, .eth_tx_ctl, .eth_txd,
    .eth_mdc, .eth_mdio, .eth_rst_n,
    .adc_sclk, .adc_sdio, .adc_cs_n,
    .pps_in, .led
  );

  // PROBES
  // The chain input of each antenna is the capture stream after the restart
  // sequencer, the pair that enters the trim in the cycle where pair_count
  // holds its number.
  assign dsp_clk      = dut.dsp_clk;
  assign bus_req      = dut.bus_req;
  assign bus_addr     = dut.bus_addr;
  assign bus_ack      = dut.bus_ack;
  assign bus_err      = dut.bus_err;
  assign rst_dsp      = dut.rst_dsp;
  assign rst_det      = dut.rst_det;
  assign rst_eth_tx   = dut.rst_eth_tx;
  assign rst_eth_rx   = dut.rst_eth_rx;
  assign por_dsp      = dut.por_dsp;
  assign eth_req      = dut.u_host.core.eth_req;
  assign eth_tx_down  = dut.u_host.core.tx_down;
  assign eth_rx_down  = dut.u_host.core.rx_down;
  assign export_credit      = dut.u_host.core.builder.credit;
  assign export_credit_max  = dut.u_host.core.builder.CREDIT_MAX;
  assign export_credit_rate = dut.u_host.core.builder.CREDIT_RATE;
  assign domain_down  = dut.domain_down;
  assign rec_valid    = dut.rec_valid;
  assign rec_ready    = dut.rec_ready;
  assign rec_data     = dut.rec_data;
  assign pair_count   = dut.pair_count;
  assign chain_a_s0   = dut.seq_a_s0;
  assign chain_a_s1   = dut.seq_a_s1;
  assign chain_a_pps  = dut.seq_a_pps;
  assign chain_a_up   = dut.seq_a_up;
  assign chain_b_s0   = dut.seq_b_s0;
  assign chain_b_s1   = dut.seq_b_s1;
  assign chain_b_pps  = dut.seq_b_pps;
  assign chain_b_up   = dut.seq_b_up;
  assign dec_a_valid  = dut.dec_a_valid;
  assign dec_a_up     = dut.dec_a_up;
  assign dec_a_i      = dut.dec_a_i;
  assign dec_a_q      = dut.dec_a_q;
  assign dec_a_index  = dut.dec_a_index;
  assign dec_b_valid  = dut.dec_b_valid;
  assign dec_b_up     = dut.dec_b_up;
  assign dec_b_i      = dut.dec_b_i;
  assign dec_b_q      = dut.dec_b_q;
  assign dec_b_index  = dut.dec_b_index;
  assign chan_a_valid = dut.chan_a_valid;
  assign chan_a_first = dut.chan_a_first;
  assign chan_a_up    = dut.chan_a_up;
  assign chan_a_bin   = dut.chan_a_bin;
  assign chan_a_i     = dut.chan_a_i;
  assign chan_a_q     = dut.chan_a_q;
  assign chan_a_frame = dut.chan_a_frame;
  assign chan_b_valid = dut.chan_b_valid;
  assign chan_b_first = dut.chan_b_first;
  assign chan_b_up    = dut.chan_b_up;
  assign chan_b_bin   = dut.chan_b_bin;
  assign chan_b_i     = dut.chan_b_i;
  assign chan_b_q     = dut.chan_b_q;
  assign chan_b_frame = dut.chan_b_frame;

  assign det_clk             = dut.det_clk;
  assign ring_word_valid     = dut.ring_word_valid;
  assign ring_word_entry     = dut.ring_word_entry;
  assign ring_word_antenna   = dut.ring_word_antenna;
  assign ring_word_frame     = dut.ring_word_frame;
  assign ring_word_data      = dut.ring_word_data;
  assign ring_readout        = dut.u_rings.start;
  assign energy_copy         = dut.dsp_energy_threshold;
  assign correlation_copy    = dut.dsp_correlation_threshold;
  assign slot_start          = dut.slot_start;
  assign burst_job_valid     = dut.burst_job_valid;
  assign burst_job_full      = dut.burst_job_full;
  assign burst_job_data      = dut.burst_job_data;
  assign det_job_valid       = dut.det_job_valid;
  assign det_job_ready       = dut.det_job_ready;
  assign det_job_data        = dut.det_job_data;
  assign det_ring_frame      = dut.det_ring_frame;
  assign det_pulse_new       = dut.det_pulse_new;
  assign det_pulse_old       = dut.det_pulse_old;
  assign det_pulse_old_valid = dut.det_pulse_old_valid;

  assign trace_symbol_valid = dut.u_det.decode.trace_symbol_valid;
  assign trace_start        = dut.u_det.decode.trace_start;
  assign trace_entry        = dut.u_det.decode.trace_entry;
  assign trace_symbol       = dut.u_det.decode.trace_symbol;
  assign trace_x            = dut.u_det.decode.trace_x;
  assign trace_d            = dut.u_det.decode.trace_d;
  assign trace_z            = dut.u_det.decode.trace_z;
  assign trace_metric       = dut.u_det.decode.trace_metric;
  assign trace_decision     = dut.u_det.decode.trace_decision;
  assign trace_acq_valid    = dut.u_det.decode.trace_acq_valid;
  assign trace_acq_start    = dut.u_det.decode.trace_acq_start;
  assign trace_acq_entry    = dut.u_det.decode.trace_acq_entry;
  assign trace_k            = dut.u_det.decode.trace_k;
  assign trace_sd           = dut.u_det.decode.trace_sd;
  assign trace_angle        = dut.u_det.decode.trace_angle;
  assign trace_tau          = dut.u_det.decode.trace_tau;
  assign trace_w            = dut.u_det.decode.trace_w;
  assign trace_sz           = dut.u_det.decode.trace_sz;
  assign trace_s            = dut.u_det.decode.trace_s;

  for (genvar e = 0; e < 16; e++) begin : g_map
    assign map_copy[14*e +: 14] = dut.dsp_map[e];
  end

endmodule
