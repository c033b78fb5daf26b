// Gray pointer crossing whose compare reads the second synchronizer flop, or the first with TAP_FIRST.
module cdc_pointer_tap #(
  parameter bit TAP_FIRST = 1'b0
) (
  input  logic       det_clk,
  input  logic       eth_tx_clk,
  input  logic       push,
  input  logic       pop,
  output logic       ready,
  output logic [4:0] level
);

  // WRITE POINTER, DET_CLK
  logic [4:0] write_count = '0;
  logic [4:0] write_gray = '0;

  always_ff @(posedge det_clk) begin
    if (push) write_count <= write_count + 5'd1;
    write_gray <= write_count ^ (write_count >> 1);
  end

  // READ SIDE, ETH_TX_CLK
  (* async_reg = "true" *) logic [4:0] gray_meta = '0;
  (* async_reg = "true" *) logic [4:0] gray_hold = '0;
  logic [4:0] read_count = '0;
  logic [4:0] compared;

  assign compared = TAP_FIRST ? gray_meta : gray_hold;

  always_ff @(posedge eth_tx_clk) begin
    gray_meta <= write_gray;
    gray_hold <= gray_meta;
    if (pop && ready) read_count <= read_count + 5'd1;
    ready <= (read_count ^ (read_count >> 1)) != compared;
    level <= gray_hold;
  end

endmodule
