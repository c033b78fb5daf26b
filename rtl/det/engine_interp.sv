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

  // LAST SAMPLE OF THE PREVIOUS TONE STEP
  (* ram_style = "distributed" *) logic [71:0] previous_mem [16];
  logic [71:0] previous;

  always_ff @(posedge clk)
    if (cycle == 5'd0) previous <= previous_mem[in_context];

  always_ff @(posedge clk)
    if (in_valid && tone && cycle == 5'd20)
      previous_mem[in_context] <= {in_y[15], in_y[14], in_y[13], in_y[12]};

  // PRODUCTS
  // Tone, j = 4f + t: disc of frame f against frame f - 1 (the stored sample
  // for f = 0) is yq yi' - yi yq' of A (t = 0, 1), then of B. Symbol, pair m of
  // j = 2m, 2m + 1: y[n] (64 - F) and y[n+1] F, for I A, Q A, I B, Q B of path
  // 0 (words 4 to 7), then I A, Q A of path 1 and I B, Q B of path 2 (words 0 to 3).
  logic [17:0] sample [20];                 // the stored frame, then words 0 to 7
  logic [7:0]  weight;
  logic [17:0] operand_a, operand_b;
  logic [35:0] product;
  logic [3:0]  issue, drain;
  logic        issue_on, drain_on;
  logic [1:0]  weight_path;

  always_comb begin
    for (int w = 0; w < 4; w++) sample[w] = previous[18*w +: 18];
    for (int w = 0; w < 16; w++) sample[4 + w] = in_y[w];
  end

  assign weight_path = !issue[3] ? 2'd0 : (issue[2] ? 2'd2 : 2'd1);
  assign weight      = rx_pkg::f_weight(int'(in_phase[weight_path]));
  engine_sequence #(.FIRST(1)) products_in_order (
    .clk(clk), .rst(rst), .slot_end(slot_end), .products(5'd16),
    .issue_on(issue_on), .issue(issue), .drain_on(drain_on), .drain(drain)
  );

  // Sample word 4 (f + 1) + 2 a + q is part q of antenna a in frame f.
  logic [4:0] now_word, before_word;

  always_comb begin
    now_word    = {3'(issue[3:2]) + 3'd1, issue[1], !issue[0]};
    before_word = {1'b0, issue[3:2], issue[1], issue[0]};
  end

  always_comb begin
    if (tone) begin
      operand_a = sample[now_word];
      operand_b = sample[before_word];
    end else if (!issue[3]) begin
      operand_a = issue[0] ? sample[5'd16 + 5'(issue[2:1])] : sample[5'd12 + 5'(issue[2:1])];
      operand_b = issue[0] ? {10'd0, weight} : {10'd0, 8'd64 - weight};
    end else begin
      operand_a = issue[0] ? sample[5'd8 + 5'(issue[2:1])] : sample[5'd4 + 5'(issue[2:1])];
      operand_b = issue[0] ? {10'd0, weight} : {10'd0, 8'd64 - weight};
    end
    if (!issue_on) begin
      operand_a = '0;
      operand_b = '0;
    end
  end

  engine_multiplier multiplier (.clk(clk), .a(operand_a), .b(operand_b), .a_held(), .product(product));

  // SUMS
  // Tone: disc = p0 - p1 for each frame and antenna. Symbol: pairs p0 + p1.
  // Each finished sum is rounded in the two cycles after it: sat18(rnd(disc, sd)),
  // disc itself when sd is 0, or sat18(rnd(., 6)) for a symbol.
  logic signed [37:0] total;
  logic signed [37:0] term;
  logic               finished, rounding, shifting;
  logic [2:0]         finished_index, rounding_index, shifting_index;
  logic signed [37:0] shifted;
  logic signed [37:0] finished_sum, rounding_sum;
  logic [3:0]         amount;
  logic [7:0][17:0]   rounded;

  assign term   = (tone && drain[0]) ? -38'($signed(product)) : 38'($signed(product));
  assign amount = tone ? in_round : 4'd6;

  always_ff @(posedge clk) begin
    finished <= 1'b0;
    if (drain_on) begin
      total <= term;
      if (drain[0]) begin
        finished       <= 1'b1;
        finished_index <= drain[3:1];
        finished_sum   <= total + term;
      end
    end

    rounding       <= finished;
    rounding_index <= finished_index;
    rounding_sum   <= (amount == 4'd0) ? finished_sum : finished_sum + (38'sd1 <<< (amount - 4'd1));

    shifting       <= rounding;
    shifting_index <= rounding_index;
    shifted        <= rounding_sum >>> amount;

    if (shifting) begin
      if (shifted > 38'sd131071)       rounded[shifting_index] <= 18'h1FFFF;
      else if (shifted < -38'sd131072) rounded[shifting_index] <= 18'h20000;
      else                             rounded[shifting_index] <= shifted[17:0];
    end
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

endmodule
