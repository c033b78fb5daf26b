// Held data under a toggle, which the capturing side takes through logic of its own.
module cdc_handshake_logic (
  input  logic       dsp_clk,
  input  logic       det_clk,
  input  logic       send,
  input  logic [3:0] data_in,
  output logic [3:0] data_seen
);

  // SEND, DSP_CLK
  logic       request = 1'b0;
  logic [3:0] held = '0;

  always_ff @(posedge dsp_clk)
    if (send) begin
      held <= data_in;
      request <= !request;
    end

  // TAKE, DET_CLK
  logic       request_seen, request_last = 1'b0;
  logic [3:0] mask = '0;

  sync_bit u_request_sync (.clk(det_clk), .rst(1'b0), .d(request), .q(request_seen));

  always_ff @(posedge det_clk) begin
    request_last <= request_seen;
    mask <= mask + 4'd1;
    if (request_seen != request_last)
      data_seen <= held ^ mask;
  end

endmodule
