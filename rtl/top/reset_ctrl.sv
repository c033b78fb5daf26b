// Power-on and per-domain resets with asynchronous assertion and synchronous release.
module reset_ctrl #(
  parameter int POR_CYCLES  = 1024,    // dsp_clk cycles after lock
  parameter int HOST_CYCLES = 16,      // width of a host-commanded reset
  parameter int PHY_CYCLES  = 1024000  // 10 ms of dsp_clk, also under SIM_SHORT
) (
  input  logic dsp_clk,
  input  logic det_clk,
  input  logic eth_tx_clk,
  input  logic eth_rx_clk,
  input  logic core_locked,
  input  logic eth_locked,

  // host-commanded resets, one dsp_clk pulse each
  input  logic host_rst_dsp,
  input  logic host_rst_det,
  input  logic host_rst_eth_tx,
  input  logic host_rst_eth_rx,

  output logic por_dsp,                // control block only
  output logic phy_rst_n,              // eth_rst_n pin
  output logic rst_dsp,
  output logic rst_det,
  output logic rst_eth_tx,
  output logic rst_eth_rx
);

  // POWER-ON
  logic core_down;
  logic eth_down;

  assign core_down = !core_locked;
  assign eth_down  = !eth_locked;

  localparam int POR_BITS = $clog2(POR_CYCLES + 1);
  localparam logic [POR_BITS-1:0] POR_LAST = POR_BITS'(POR_CYCLES);

  // The count powers up at zero, so the release does not rely on seeing a
  // rising edge of the lock-loss reset at configuration.
  logic por_sync;
  logic [POR_BITS-1:0] por_count;
  logic por_next;                      // por_dsp of the next cycle

  initial por_count = '0;

  reset_sync u_por_sync (.clk(dsp_clk), .rst_in(core_down), .rst_out(por_sync));

  always_ff @(posedge dsp_clk or posedge por_sync)
    if (por_sync)                    por_count <= '0;
    else if (por_count != POR_LAST) por_count <= por_count + 1'b1;

  // por_dsp and the dsp and det bridge inputs come straight from flops that
  // load their next value, so they change in the same cycles as the gates
  // they replace and a long route to a bridge carries no logic behind it.
  assign por_next = por_count != POR_LAST && por_count != POR_LAST - 1'b1;

  initial por_dsp = 1'b1;

  always_ff @(posedge dsp_clk or posedge por_sync)
    if (por_sync) por_dsp <= 1'b1;
    else          por_dsp <= por_next;

  // PHY RESET
  // The pin rises on the PHY_CYCLES-th edge after por_dsp releases and
  // drops with por_dsp, so the PHY follows every power-on reset.
  localparam int PHY_BITS = $clog2(PHY_CYCLES);
  localparam logic [PHY_BITS-1:0] PHY_LAST = PHY_BITS'(PHY_CYCLES - 1);

  logic [PHY_BITS-1:0] phy_count;

  always_ff @(posedge dsp_clk or posedge por_dsp)
    if (por_dsp) begin
      phy_count <= '0;
      phy_rst_n <= 1'b0;
    end else begin
      if (phy_count != PHY_LAST) phy_count <= phy_count + 1'b1;
      phy_rst_n <= phy_count == PHY_LAST;
    end

  // HOST RESET STRETCH
  function automatic logic [$clog2(HOST_CYCLES+1)-1:0] stretch_next(
    input logic [$clog2(HOST_CYCLES+1)-1:0] count, input logic start);
    if (start)           return HOST_CYCLES[$clog2(HOST_CYCLES+1)-1:0];
    else if (count != 0) return count - 1'b1;
    else                 return count;
  endfunction

  logic [$clog2(HOST_CYCLES+1)-1:0] dsp_count, det_count, tx_count, rx_count;
  logic tx_hold, rx_hold;

  always_ff @(posedge dsp_clk or posedge por_dsp)
    if (por_dsp) begin
      dsp_count <= '0;
      det_count <= '0;
      tx_count  <= '0;
      rx_count  <= '0;
      tx_hold   <= 1'b0;
      rx_hold   <= 1'b0;
    end else begin
      dsp_count <= stretch_next(dsp_count, host_rst_dsp);
      det_count <= stretch_next(det_count, host_rst_det);
      tx_count  <= stretch_next(tx_count,  host_rst_eth_tx);
      rx_count  <= stretch_next(rx_count,  host_rst_eth_rx);
      tx_hold   <= host_rst_eth_tx || tx_count > 1;
      rx_hold   <= host_rst_eth_rx || rx_count > 1;
    end

  // DOMAIN BRIDGES
  logic dsp_request, det_request;

  initial begin
    dsp_request = 1'b1;
    det_request = 1'b1;
  end

  always_ff @(posedge dsp_clk or posedge por_sync)
    if (por_sync) begin
      dsp_request <= 1'b1;
      det_request <= 1'b1;
    end else begin
      dsp_request <= por_next || host_rst_dsp || dsp_count > 1;
      det_request <= por_next || host_rst_det || det_count > 1;
    end

  reset_sync u_dsp_sync    (.clk(dsp_clk),    .rst_in(dsp_request),                   .rst_out(rst_dsp));
  reset_sync u_det_sync    (.clk(det_clk),    .rst_in(det_request),                   .rst_out(rst_det));
  reset_sync u_eth_tx_sync (.clk(eth_tx_clk), .rst_in(por_dsp || eth_down || tx_hold), .rst_out(rst_eth_tx));
  reset_sync u_eth_rx_sync (.clk(eth_rx_clk), .rst_in(por_dsp || eth_down || rx_hold), .rst_out(rst_eth_rx));

endmodule
