// Shift register whose clock is kept off the global network, so routed skew can break hold.
module hold_skew(input wire clk, input wire d, output wire q);
  reg [255:0] a;
  always @(posedge clk) a <= {a[254:0], d ^ a[255] ^ a[100]};
  assign q = ^a;
endmodule
