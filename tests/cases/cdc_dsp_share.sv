// Registered multipliers on dsp_clk and det_clk that the pre-place script puts in one DSP block.
module cdc_dsp_share (
  input  logic dsp_clk,
  input  logic det_clk,
  output logic dsp_bit,
  output logic det_bit
);

  // DSP_CLK MULTIPLIER
  logic [17:0] dsp_count = '0;
  logic [35:0] dsp_product;

  always_ff @(posedge dsp_clk) begin
    dsp_count <= dsp_count + 18'd1;
    dsp_bit <= ^dsp_product;
  end

  engine_multiplier u_dsp (.clk(dsp_clk), .a(dsp_count), .b(~dsp_count), .a_held(), .product(dsp_product));

  // DET_CLK MULTIPLIER
  logic [17:0] det_count = '0;
  logic [35:0] det_product;

  always_ff @(posedge det_clk) begin
    det_count <= det_count + 18'd1;
    det_bit <= ^det_product;
  end

  engine_multiplier u_det (.clk(det_clk), .a(det_count), .b(~det_count), .a_held(), .product(det_product));

endmodule
