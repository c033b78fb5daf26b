// Product sequence of one engine stage: which operand pair enters the multiplier, and which product comes out.
module engine_sequence #(
  parameter int FIRST = 1                   // cycle of the slot in which product 0 enters
) (
  input  logic       clk,
  input  logic       rst,
  input  logic       slot_end,
  input  logic [4:0] products,              // products in this slot, 16 at most

  output logic       issue_on,
  output logic [3:0] issue,
  output logic       drain_on,              // three cycles after issue_on
  output logic [3:0] drain
);

  // Each stage keeps its own count rather than decoding the engine's cycle
  // counter, whose many loads make it slow to reach. It stops at 40, so it is
  // not the same circuit as that counter and stays apart in synthesis.
  logic [5:0] step;
  logic [2:0] on_pipe;
  logic [3:0] index_pipe [3];

  always_ff @(posedge clk or posedge rst)
    if (rst)                  step <= 6'd40;
    else if (slot_end)        step <= 6'(64 - FIRST);
    else if (step != 6'd40)   step <= step + 6'd1;

  assign issue_on = step < 6'(products);
  assign issue    = step[3:0];

  always_ff @(posedge clk) begin
    on_pipe       <= {on_pipe[1:0], issue_on};
    index_pipe[0] <= issue;
    index_pipe[1] <= index_pipe[0];
    index_pipe[2] <= index_pipe[1];
  end

  assign drain_on = on_pipe[2];
  assign drain    = index_pipe[2];

endmodule
