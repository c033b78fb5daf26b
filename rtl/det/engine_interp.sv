// Engine stage 2: discriminator of the tone pass, or each antenna's sample at the symbol.
module engine_interp (
  input  logic              clk,
  input  logic              rst,
  input  logic [4:0]        cycle,
  input  logic              slot_end,

  input  logic              in_valid,
  input  logic [3:0]        in_context,
  input  logic [2:0]        in_kind,
  input  logic [10:0]       in_index,
  input  logic              in_last,
  input  logic [2:0][4:0]   in_phase,       // r_p of each path
  input  logic [15:0][17:0] in_y,           // frame f, antenna a: I in 4f + 2a, Q above it
  input  logic [3:0]        in_down,
  input  logic [3:0]        in_shift,
  input  logic [3:0]        in_round,

  output logic              out_valid,
  output logic [3:0]        out_context,
  output logic [2:0]        out_kind,
  output logic [10:0]       out_index,
  output logic              out_last,
  output logic [3:0]        out_down,
  output logic [3:0]        out_shift,
  output logic [3:0]        out_round,
  output logic [7:0][17:0]  out_dq,         // tone pass: dq of frame f in 2f (A) and 2f + 1 (B)
  output logic [7:0][17:0]  out_x           // symbol: I A, Q A, I B, Q B on path 0's grid,
                                            // I A, Q A on path 1's, I B, Q B on path 2's
);

  localparam logic [2:0] KIND_TONE = 3'd2;

  logic tone;
  assign tone = in_kind == KIND_TONE;

  // PRODUCTS
  // Tone, j = 4f + 2a + t: disc of frame f against frame f - 1 is yq yi' - yi yq'
  // of A (t = 0, 1), then of B. Symbol, pair m of j = 2m, 2m + 1: y[n] (64 - F)
  // and y[n+1] F, for I A, Q A, I B, Q B of path 0 (words 8 to 15), then I A,
  // Q A of path 1 and I B, Q B of path 2 (words 0 to 7).
  logic [17:0] operand_a, operand_b;
  logic [17:0] operand_held;
  logic [35:0] product;
  logic [3:0]  issue, drain;
  logic        issue_on, drain_on;
  logic [3:0]  word_a;
  logic [1:0]  weight_path;
  logic [2:0][7:0] weight, weight_rest;    // F and 64 - F of each path

  engine_sequence #(.FIRST(1)) products_in_order (
    .clk(clk), .rst(rst), .slot_end(slot_end), .products(5'd16),
    .issue_on(issue_on), .issue(issue), .drain_on(drain_on), .drain(drain)
  );

  assign weight_path = !issue[3] ? 2'd0 : (issue[2] ? 2'd2 : 2'd1);
  assign word_a      = tone ? {issue[3:1], !issue[0]} : {!issue[3], issue[0], issue[2:1]};

  // The weights are formed from r_p a cycle ahead. r_p changes at the slot
  // end, and product 0 enters two cycles later.
  always_ff @(posedge clk)
    for (int p = 0; p < 3; p++) begin
      weight[p]      <= rx_pkg::f_weight(int'(in_phase[p]));
      weight_rest[p] <= 8'd64 - rx_pkg::f_weight(int'(in_phase[p]));
    end

  // Frame f - 1 of a tone product is the operand a of product j - 3 (j even)
  // or j - 5, and for f = 0 the last frame of the context's previous tone step,
  // kept one word per address and read a cycle ahead.
  (* ram_style = "block" *) logic [17:0] previous_mem [64];
  logic [17:0]      previous;
  logic [5:2][17:0] operand_delay;        // operand a, 2 to 5 cycles later

  always_ff @(posedge clk)
    if (cycle < 5'd4) previous <= previous_mem[{in_context, cycle[1:0]}];

  always_ff @(posedge clk)
    if (in_valid && tone && cycle >= 5'd14 && cycle <= 5'd17)
      previous_mem[{in_context, !cycle[1], !cycle[0]}] <= operand_held;

  always_ff @(posedge clk)
    operand_delay <= {operand_delay[4:2], operand_held};

  always_comb begin
    operand_a = in_y[word_a];
    if (!tone)                operand_b = {10'd0, issue[0] ? weight[weight_path] : weight_rest[weight_path]};
    else if (issue[3:2] == 0) operand_b = previous;
    else                      operand_b = issue[0] ? operand_delay[5] : operand_delay[3];
    if (!issue_on) begin
      operand_a = '0;
      operand_b = '0;
    end
  end

  engine_multiplier multiplier (.clk(clk), .a(operand_a), .b(operand_b), .a_held(operand_held),
                                .product(product));

  // SUMS
  // Tone: disc = p0 - p1 for each frame and antenna. Symbol: pairs p0 + p1.
  // A sum is shifted by sd (6 for a symbol) less one and then halved with its
  // carry, which rounds as sat18(rnd(., sd)) does, or by 0 as disc itself.
  logic signed [37:0] first_term;
  logic               finished, shifting;
  logic [2:0]         finished_index, shifting_index;
  logic signed [37:0] finished_sum;
  logic [3:0]         amount;
  logic [18:0]        shifted;
  logic               shifted_fits, shifted_sign;
  logic [7:0][17:0]   rounded;

  assign amount = tone ? in_round : 4'd6;

  always_ff @(posedge clk) begin
    finished <= 1'b0;
    if (drain_on) begin
      if (!drain[0]) begin
        first_term <= 38'($signed(product));
      end else begin
        finished       <= 1'b1;
        finished_index <= drain[3:1];
        finished_sum   <= first_term + (38'($signed(product)) ^ {38{tone}}) + 38'(tone);
      end
    end
  end

  // Twice the sum shifted right by sd keeps 19 bits, which hold it when every
  // bit from 18 + sd up equals the sign.
  function automatic logic [38:0] above_each(input logic [38:0] value);
    logic [38:0] differs, above;
    differs   = value ^ {39{value[38]}};
    above[38] = 1'b0;
    for (int b = 37; b >= 0; b--) above[b] = above[b + 1] || differs[b + 1];
    return above;
  endfunction

  function automatic logic [18:0] shift_right(input logic [38:0] value, input logic [3:0] distance);
    logic [38:0] moved;
    moved = value;
    for (int s = 3; s >= 0; s--)
      if (distance[s]) moved = 39'($signed(moved) >>> (1 << s));
    return moved[18:0];
  endfunction

  logic [38:0] doubled;
  logic [38:0] above;

  assign doubled = {finished_sum, 1'b0};
  assign above   = above_each(doubled);

  always_ff @(posedge clk) begin
    shifting       <= finished;
    shifting_index <= finished_index;
    shifted        <= shift_right(doubled, amount);
    shifted_fits   <= !above[6'd17 + 6'(amount)];
    shifted_sign   <= doubled[38];
  end

  logic [17:0] halved;
  assign halved = 18'((shifted + 19'd1) >> 1);

  always_ff @(posedge clk)
    if (shifting) begin
      if (!shifted_fits)                 rounded[shifting_index] <= shifted_sign ? 18'h20000 : 18'h1FFFF;
      else if (shifted == 19'h3FFFF)     rounded[shifting_index] <= 18'h1FFFF;
      else                               rounded[shifting_index] <= halved;
    end

  // OUTPUT
  always_ff @(posedge clk or posedge rst)
    if (rst)           out_valid <= 1'b0;
    else if (slot_end) out_valid <= in_valid;

  always_ff @(posedge clk)
    if (slot_end) begin
      out_context <= in_context;
      out_kind    <= in_kind;
      out_index   <= in_index;
      out_last    <= in_last;
      out_down    <= in_down;
      out_shift   <= in_shift;
      out_round   <= in_round;
      out_dq      <= rounded;
      out_x       <= rounded;
    end

  // SIMULATION CHECKS
  // The registered weights hold only if r_p is steady from the cycle before
  // the first product to the last one.
`ifndef SYNTHESIS
  logic [2:0][4:0] phase_before;

  always @(posedge clk) begin
    if (!rst && issue_on && in_phase != phase_before)
      $error("engine_interp: r_p changed less than a cycle before a product");
    phase_before <= in_phase;
  end
`endif

endmodule
