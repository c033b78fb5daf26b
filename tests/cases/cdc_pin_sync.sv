// Pin, PLL lock and level synchronizers, with an optional tap on the marker's first flop.
module cdc_pin_sync #(
  parameter bit TAP_FIRST = 1'b0
) (
  input  logic clk25,
  input  logic other_clk,
  input  logic marker,
  input  logic level_in,
  input  logic data_in,
  output logic marker_edge,
  output logic locked_seen,
  output logic level_seen,
  output logic data_seen,
  output logic core_rst
);

  // PLL, 125 MHz
  logic core_clk, locked;

  EHXPLLL #(
    .CLKI_DIV(1),
    .CLKOP_ENABLE("ENABLED"),
    .CLKOP_DIV(5),
    .CLKOP_CPHASE(2),
    .CLKOP_FPHASE(0),
    .FEEDBK_PATH("CLKOP"),
    .CLKFB_DIV(5)
  ) u_pll (
    .RST(1'b0),
    .STDBY(1'b0),
    .CLKI(clk25),
    .CLKOP(core_clk),
    .CLKFB(core_clk),
    .PHASESEL0(1'b0),
    .PHASESEL1(1'b0),
    .PHASEDIR(1'b1),
    .PHASESTEP(1'b1),
    .PHASELOADREG(1'b1),
    .PLLWAKESYNC(1'b0),
    .ENCLKOP(1'b0),
    .ENCLKOS(1'b0),
    .ENCLKOS2(1'b0),
    .ENCLKOS3(1'b0),
    .LOCK(locked)
  );

  // MARKER PIN
  (* async_reg = "true" *) logic [1:0] marker_sync = '0;
  logic marker_last = 1'b0;
  logic marker_level;

  assign marker_level = TAP_FIRST ? marker_sync[0] : marker_sync[1];

  always_ff @(posedge core_clk) begin
    marker_sync <= {marker_sync[0], marker};
    marker_last <= marker_sync[1];
    marker_edge <= marker_level && !marker_last;
  end

  // PLL LOCK
  sync_bit u_lock_sync (.clk(core_clk), .rst(1'b0), .d(locked), .q(locked_seen));
  reset_sync u_core_reset (.clk(core_clk), .rst_in(!locked), .rst_out(core_rst));

  // LEVEL FROM OTHER_CLK
  logic level_held = 1'b0;

  always_ff @(posedge other_clk)
    level_held <= level_in;

  sync_bit u_level_sync (.clk(core_clk), .rst(1'b0), .d(level_held), .q(level_seen));

  // TIMED CAPTURE
  always_ff @(posedge core_clk)
    data_seen <= data_in;

endmodule
