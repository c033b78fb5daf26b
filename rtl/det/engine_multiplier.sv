// Signed 18 x 18 product on one MULT18X18D, ready three cycles after its operands.
module engine_multiplier (
  input  logic        clk,
  input  logic [17:0] a, b,
  output logic [17:0] a_held,               // a, a cycle later
  output logic [35:0] product
);

  // The operands are registered in the fabric as well as inside the block,
  // because the route from the operand multiplexers to a multiplier column
  // alone takes most of a cycle. The cascade and shift ports stay open because
  // the fabric cannot reach them.
  logic [17:0] b_held;

  always_ff @(posedge clk) begin
    a_held <= a;
    b_held <= b;
  end

  /* verilator lint_off PINMISSING */
  MULT18X18D #(
    .REG_INPUTA_CLK ("CLK0"),
    .REG_INPUTB_CLK ("CLK0"),
    .REG_OUTPUT_CLK ("CLK0"),
    .GSR            ("DISABLED")
  ) multiplier (
    .A0(a_held[0]), .A1(a_held[1]), .A2(a_held[2]), .A3(a_held[3]), .A4(a_held[4]), .A5(a_held[5]),
    .A6(a_held[6]), .A7(a_held[7]), .A8(a_held[8]), .A9(a_held[9]), .A10(a_held[10]),
    .A11(a_held[11]), .A12(a_held[12]), .A13(a_held[13]), .A14(a_held[14]), .A15(a_held[15]),
    .A16(a_held[16]), .A17(a_held[17]),
    .B0(b_held[0]), .B1(b_held[1]), .B2(b_held[2]), .B3(b_held[3]), .B4(b_held[4]), .B5(b_held[5]),
    .B6(b_held[6]), .B7(b_held[7]), .B8(b_held[8]), .B9(b_held[9]), .B10(b_held[10]),
    .B11(b_held[11]), .B12(b_held[12]), .B13(b_held[13]), .B14(b_held[14]), .B15(b_held[15]),
    .B16(b_held[16]), .B17(b_held[17]),
    .C0(1'b0), .C1(1'b0), .C2(1'b0), .C3(1'b0), .C4(1'b0), .C5(1'b0), .C6(1'b0), .C7(1'b0),
    .C8(1'b0), .C9(1'b0), .C10(1'b0), .C11(1'b0), .C12(1'b0), .C13(1'b0), .C14(1'b0),
    .C15(1'b0), .C16(1'b0), .C17(1'b0),
    .SIGNEDA(1'b1), .SIGNEDB(1'b1), .SOURCEA(1'b0), .SOURCEB(1'b0),
    .CLK0(clk), .CE0(1'b1), .RST0(1'b0),
    .P0(product[0]), .P1(product[1]), .P2(product[2]), .P3(product[3]), .P4(product[4]),
    .P5(product[5]), .P6(product[6]), .P7(product[7]), .P8(product[8]), .P9(product[9]),
    .P10(product[10]), .P11(product[11]), .P12(product[12]), .P13(product[13]),
    .P14(product[14]), .P15(product[15]), .P16(product[16]), .P17(product[17]),
    .P18(product[18]), .P19(product[19]), .P20(product[20]), .P21(product[21]),
    .P22(product[22]), .P23(product[23]), .P24(product[24]), .P25(product[25]),
    .P26(product[26]), .P27(product[27]), .P28(product[28]), .P29(product[29]),
    .P30(product[30]), .P31(product[31]), .P32(product[32]), .P33(product[33]),
    .P34(product[34]), .P35(product[35])
  );
  /* verilator lint_on PINMISSING */

endmodule
