// PHY reset pin against the power-on reset, through core and Ethernet lock losses.
`timescale 1ns/1ps
module test_reset_ctrl;

  logic dsp_clk = 0, det_clk = 0, eth_tx_clk = 0, eth_rx_clk = 0;
  logic core_locked = 0, eth_locked = 0;
  logic host_rst_dsp = 0, host_rst_det = 0, host_rst_eth_tx = 0, host_rst_eth_rx = 0;
  logic por_dsp, phy_rst_n, rst_dsp, rst_det, rst_eth_tx, rst_eth_rx;

  always #4.8828125 dsp_clk = ~dsp_clk;
  always #6.5104167 det_clk = ~det_clk;
  always #4.0 eth_tx_clk = ~eth_tx_clk;
  always #4.00008 eth_rx_clk = ~eth_rx_clk;

  reset_ctrl u_dut (
    .dsp_clk, .det_clk, .eth_tx_clk, .eth_rx_clk, .core_locked, .eth_locked,
    .host_rst_dsp, .host_rst_det, .host_rst_eth_tx, .host_rst_eth_rx,
    .por_dsp, .phy_rst_n, .rst_dsp, .rst_det, .rst_eth_tx, .rst_eth_rx
  );

  // 10 ms of dsp_clk
  int expect_cycles = 1024000;
  int failures = 0;

  task automatic fail(string text);
    if (failures < 10) $display("FAIL %s at %0t", text, $time);
    failures++;
  endtask

  // CHECKS
  // The pin is low in every cycle in which por_dsp is asserted, and drops
  // in the same time step as por_dsp rises.
  always @(negedge dsp_clk)
    if (por_dsp && phy_rst_n !== 1'b0) fail("PHY out of reset while por_dsp is asserted");

  always @(posedge por_dsp) begin
    #0.001;
    if (phy_rst_n !== 1'b0) fail("PHY reset not asserted with por_dsp");
  end

  // Counts dsp_clk edges from the release of por_dsp to the rise of the
  // pin, sampling just after each edge.
  task automatic measure(string name);
    int cycles;
    wait (por_dsp === 1'b0);
    cycles = 0;
    while (phy_rst_n !== 1'b1) begin
      @(posedge dsp_clk);
      #0.1;
      cycles++;
      if (por_dsp) begin
        fail({name, ": por_dsp asserted again while counting"});
        return;
      end
      if (cycles > expect_cycles + 16) begin
        fail($sformatf("%s: PHY still in reset %0d cycles after por_dsp released", name, cycles));
        return;
      end
    end
    if (cycles != expect_cycles)
      fail($sformatf("%s: PHY released %0d cycles after por_dsp, expected %0d", name, cycles, expect_cycles));
    else
      $display("%s: PHY released %0d dsp_clk cycles after por_dsp", name, cycles);
  endtask

  task automatic pulse(ref logic request);
    @(posedge dsp_clk);
    request <= 1'b1;
    @(posedge dsp_clk);
    request <= 1'b0;
  endtask

  initial begin
    if ($value$plusargs("expect_cycles=%d", expect_cycles)) ;

    // POWER-UP
    // Host resets and an Ethernet lock arriving during the count leave it alone.
    #1000;
    core_locked = 1;
    #1000;
    eth_locked = 1;
    fork
      measure("power-up");
      begin
        wait (por_dsp === 1'b0);
        repeat (1000) @(posedge dsp_clk);
        pulse(host_rst_dsp);
        pulse(host_rst_det);
        pulse(host_rst_eth_tx);
        pulse(host_rst_eth_rx);
      end
    join

    // ETHERNET LOCK LOSS
    repeat (100) @(posedge dsp_clk);
    eth_locked = 0;
    repeat (2000) @(posedge dsp_clk);
    if (phy_rst_n !== 1'b1) fail("PHY reset by a loss of Ethernet PLL lock");
    eth_locked = 1;

    // CORE LOCK LOSS AFTER THE RELEASE
    repeat (100) @(posedge dsp_clk);
    core_locked = 0;
    #5000;
    core_locked = 1;
    measure("relock");

    // CORE LOCK LOSS DURING THE COUNT
    repeat (10) @(posedge dsp_clk);
    core_locked = 0;
    #3000;
    core_locked = 1;
    wait (por_dsp === 1'b0);
    repeat (500000) @(posedge dsp_clk);
    if (phy_rst_n !== 1'b0) fail("PHY released early in the count");
    core_locked = 0;
    #3000;
    core_locked = 1;
    measure("count restarted");

    if (failures == 0)
      $display("PASS PHY reset released %0d dsp_clk cycles after por_dsp and asserted with it", expect_cycles);
    else
      $display("FAIL %0d failures", failures);
    $finish;
  end

endmodule
