// Reset bridge on a global network, taken by a LUT RAM write enable on another clock.
module cdc_global_lut_ram (
  input  logic clk25,
  input  logic other_clk,
  input  logic reset_in,
  output logic count_top,
  output logic core_rst,
  output logic core_link_rst,
  output logic other_down
);

  // PLL, 125 MHz
  logic core_clk;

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
    .LOCK()
  );

  // OTHER_CLK RESET ON A GLOBAL NETWORK
  logic rst_other_bridge, rst_other;
  logic [15:0] count;

  reset_sync u_other_sync (.clk(other_clk), .rst_in(reset_in), .rst_out(rst_other_bridge));

  DCCA u_rst_other_global (.CLKI(rst_other_bridge), .CE(1'b1), .CLKO(rst_other));

  always_ff @(posedge other_clk or posedge rst_other)
    if (rst_other) count <= '0;
    else           count <= count + 16'd1;

  assign count_top = count[15];

  // CORE_CLK FOLLOWERS
  // The table's write enable takes the global network, whose delay nextpnr
  // counts as 0 ns, and must fail. The others take the bridge's own output.
  (* ram_style = "distributed" *) logic [3:0] table_mem [16];
  logic [3:0] write_address = '0;
  logic [3:0] read_word;

  always_ff @(posedge core_clk) begin
    write_address <= write_address + 4'd1;
    if (!rst_other)
      table_mem[write_address] <= write_address;
  end

  assign read_word = table_mem[~write_address];
  assign core_rst = ^read_word;

  reset_sync u_core_link (.clk(core_clk), .rst_in(rst_other_bridge), .rst_out(core_link_rst));
  sync_bit u_down_sync (.clk(core_clk), .rst(1'b0), .d(rst_other_bridge), .q(other_down));

endmodule
