// Synchronous resets whose LSR classes are small only after flip-flop legalisation.
module small_resets (
  input  logic       clk,
  input  logic       clear,
  input  logic [7:0] enable,
  input  logic [7:0] d,
  output logic [7:0] held,       // enable over reset, one LSR net each
  output logic [2:0] cleared,    // reset on clear high
  output logic [2:0] preset,     // set on clear low
  output logic [9:0] wide        // a class of ten, left on LSR
);

  for (genvar i = 0; i < 8; i++)
    always_ff @(posedge clk)
      if (enable[i]) held[i] <= clear ? 1'b0 : d[i];

  always_ff @(posedge clk)
    if (clear) cleared <= '0;
    else       cleared <= d[2:0];

  always_ff @(posedge clk)
    if (!clear) preset <= '1;
    else        preset <= d[5:3];

  always_ff @(posedge clk)
    if (clear && d[7]) wide <= '0;
    else               wide <= {d, d[1:0]};

endmodule
