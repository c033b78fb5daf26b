// Engine stage 3: training tone correlation, or each antenna's one-symbol product.
module engine_product (
  input  logic              clk,
  input  logic              rst,
  input  logic [4:0]        cycle,
  input  logic              slot_end,

  input  logic              in_valid,
  input  logic [3:0]        in_context,
  input  logic [2:0]        in_kind,
  input  logic [10:0]       in_index,
  input  logic              in_last,
  input  logic [3:0]        in_down,
  input  logic [3:0]        in_shift,
  input  logic [3:0]        in_round,
  input  logic [7:0][17:0]  in_dq,
  input  logic [7:0][17:0]  in_x,

  output logic              out_valid,
  output logic [3:0]        out_context,
  output logic [2:0]        out_kind,
  output logic [10:0]       out_index,
  output logic              out_last,
  output logic [3:0]        out_shift,
  output logic [3:0]        out_round,
  output logic [3:0][35:0]  out_tone,       // S_A Re, S_A Im, S_B Re, S_B Im from [0]
  output logic [7:0][17:0]  out_d,          // Re, Im of A and B on path 0's grid, A on 1's, B on 2's
  output logic [1:0]        out_dropped,    // antenna left out of path 0
  output logic [1:0][10:0]  out_drop_symbol,
  output logic [7:0][17:0]  out_x
);

  localparam logic [2:0] KIND_TONE = 3'd2;

  logic tone, symbol;
  assign tone   = in_kind == KIND_TONE;
  assign symbol = in_kind > KIND_TONE;

  // PRODUCTS
  // Tone, j = 4f + 2a + c: dq of frame f and antenna a times TC (c = 0) or -TS
  // at the frame's tone index 4i + f - 1, which counts only from 0 to 124.
  // Symbol, j = 4g + 0..3 for the pairs g of in_x (A and B of path 0, A of
  // path 1, B of path 2): xI pI, xQ pQ, xQ pI, xI pQ.
  logic [17:0] operand_a, operand_b;
  logic [17:0] operand_held;
  logic [35:0] product;
  logic [3:0]  issue, drain;
  logic        issue_on, drain_on;
  logic [7:0]  issue_point;

  engine_sequence #(.FIRST(1)) products_in_order (
    .clk(clk), .rst(rst), .slot_end(slot_end), .products(5'd16),
    .issue_on(issue_on), .issue(issue), .drain_on(drain_on), .drain(drain)
  );

  assign issue_point = 8'({in_index[5:0], issue[3:2]}) - 8'd1;

  // TRAINING TONE TABLE
  // {TC, -TS} of point j, read a cycle ahead of the product that uses it. The
  // sine is stored negated so that every tone sum only adds.
  (* ram_style = "block" *) logic [19:0] tone_rom [0:127];
  logic [19:0] tone_word;
  logic [6:0]  next_point;

  initial
    for (int j = 0; j < 128; j++)
      tone_rom[j] = (j < 125) ? {rx_pkg::tc_tone(j), 10'(-rx_pkg::ts_tone(j))} : 20'd0;

  assign next_point = 7'({in_index[4:0], cycle[3:2]}) - 7'd1;

  always_ff @(posedge clk)
    tone_word <= tone_rom[next_point];

  // PREVIOUS SYMBOL
  // x[k-1] of the context, one word of in_x per address, read a cycle ahead of
  // its product. Each word is written back from the held operand once its last
  // read has passed: word 2g + 1 in cycle 4g + 4, word 2g in cycle 4g + 5.
  (* ram_style = "block" *) logic [17:0] previous_mem [128];
  logic [17:0] previous;
  logic        previous_write;
  logic [2:0]  previous_word;

  always_ff @(posedge clk)
    previous <= previous_mem[{in_context, cycle[3:2], cycle[0]}];

  assign previous_write = in_valid && symbol && cycle >= 5'd4 && cycle <= 5'd17 && cycle[1] == 1'b0;
  assign previous_word  = {2'(cycle[4:2] - 3'd1), !cycle[0]};

  always_ff @(posedge clk)
    if (previous_write) previous_mem[{in_context, previous_word}] <= operand_held;

  logic [15:0][17:0] words_a;
  assign words_a = {in_x, in_dq};

  always_comb begin
    logic [2:0] word_a;
    word_a    = tone ? issue[3:1] : {issue[3:2], issue[1] ^ issue[0]};
    operand_a = words_a[{!tone, word_a}];
    operand_b = tone ? 18'($signed(issue[0] ? tone_word[9:0] : tone_word[19:10])) : previous;
    if (!issue_on || (tone && issue_point > 8'd124)) begin
      operand_a = '0;
      operand_b = '0;
    end
  end

  engine_multiplier multiplier (.clk(clk), .a(operand_a), .b(operand_b), .a_held(operand_held),
                                .product(product));

  // TONE SUMS
  // The four sums turn through one adder, sum c mod 4 at the adder in cycle c.
  // Products are 0 outside the slot's sixteen, so a tone step adds in every
  // cycle. Each sum starts from the stored one at its first product, and is
  // stored back from ring[2] in cycles 18 to 21.
  (* ram_style = "block" *) logic [35:0] tone_mem [64];
  logic [35:0]      tone_stored;
  logic [3:0][35:0] ring;
  logic             ring_load;
  logic [35:0]      ring_base, ring_term;

  always_ff @(posedge clk)
    tone_stored <= tone_mem[{in_context, 2'(cycle + 5'd1)}];

  always_ff @(posedge clk)
    if (in_valid && tone && cycle >= 5'd18 && cycle <= 5'd21)
      tone_mem[{in_context, 2'(cycle - 5'd2)}] <= ring[2];

  assign ring_load = cycle >= 5'd4 && cycle <= 5'd7;
  assign ring_base = ring_load ? ((in_index == 11'd0) ? 36'd0 : tone_stored) : ring[0];
  assign ring_term = tone ? product : 36'd0;

  always_ff @(posedge clk)
    ring <= {ring_base + ring_term, ring[3:1]};

  // SYMBOL PRODUCTS
  // Each symbol part is rounded by sd as sat18(rnd(., sd)): twice the part is
  // shifted right by sd, which keeps 19 bits and whether they hold it, and is
  // then halved with its carry.
  function automatic logic [37:0] above_each(input logic [37:0] value);
    logic [37:0] differs, above;
    differs   = value ^ {38{value[37]}};
    above[37] = 1'b0;
    for (int b = 36; b >= 0; b--) above[b] = above[b + 1] || differs[b + 1];
    return above;
  endfunction

  function automatic logic [18:0] shift_right(input logic [37:0] value, input logic [3:0] distance);
    logic [37:0] moved;
    moved = value;
    for (int s = 3; s >= 0; s--)
      if (distance[s]) moved = 38'($signed(moved) >>> (1 << s));
    return moved[18:0];
  endfunction

  logic signed [36:0] pair_sum;
  logic               finished, shifting;
  logic [2:0]         finished_index, shifting_index;
  logic signed [36:0] finished_sum;
  logic [37:0]        doubled, above;
  logic [18:0]        shifted;
  logic               shifted_fits, shifted_sign;
  logic [17:0]        halved;
  logic [7:0][17:0]   d;

  assign doubled = {finished_sum, 1'b0};
  assign above   = above_each(doubled);
  assign halved  = 18'((shifted + 19'd1) >> 1);

  always_ff @(posedge clk) begin
    finished <= 1'b0;
    if (drain_on && !tone) begin
      if (!drain[0]) begin
        pair_sum <= 37'($signed(product));
      end else begin
        finished       <= 1'b1;
        finished_index <= drain[3:1];
        finished_sum   <= pair_sum + (37'($signed(product)) ^ {37{drain[1]}}) + 37'(drain[1]);
      end
    end

    shifting       <= finished;
    shifting_index <= finished_index;
    shifted        <= shift_right(doubled, in_round);
    shifted_fits   <= !above[6'd17 + 6'(in_round)];
    shifted_sign   <= doubled[37];

    if (shifting) begin
      if (!shifted_fits)             d[shifting_index] <= shifted_sign ? 18'h20000 : 18'h1FFFF;
      else if (shifted == 19'h3FFFF) d[shifting_index] <= 18'h1FFFF;
      else                           d[shifting_index] <= halved;
    end
  end

  // DROPPED ANTENNAS
  // A word without a sample takes its antenna out of path 0 from that symbol on.
  // Each symbol pass starts with both antennas in, and repeats the same steps.
  (* ram_style = "block" *) logic [23:0] drop_mem [16];
  logic [1:0]       dropped, down_now, dropped_new;
  logic [1:0][10:0] drop_symbol, drop_symbol_new;

  always_ff @(posedge clk)
    if (cycle == 5'd0) {dropped, drop_symbol} <= drop_mem[in_context];

  always_ff @(posedge clk)
    if (in_valid && symbol && cycle == 5'd20) drop_mem[in_context] <= {dropped_new, drop_symbol_new};

  always_comb begin
    down_now[0] = in_down[0] || in_down[2];
    down_now[1] = in_down[1] || in_down[3];
    for (int a = 0; a < 2; a++) begin
      if (in_index == 11'd0) begin
        dropped_new[a]     = down_now[a];
        drop_symbol_new[a] = 11'd0;
      end else begin
        dropped_new[a]     = dropped[a] || down_now[a];
        drop_symbol_new[a] = dropped[a] ? drop_symbol[a] : in_index;
      end
    end
  end

  // OUTPUT
  always_ff @(posedge clk or posedge rst)
    if (rst)           out_valid <= 1'b0;
    else if (slot_end) out_valid <= in_valid;

  always_ff @(posedge clk)
    if (slot_end) begin
      out_context     <= in_context;
      out_kind        <= in_kind;
      out_index       <= in_index;
      out_last        <= in_last;
      out_shift       <= in_shift;
      out_round       <= in_round;
      out_tone        <= {ring[0], ring[3], ring[2], ring[1]};
      out_d           <= d;
      out_dropped     <= dropped_new;
      out_drop_symbol <= drop_symbol_new;
      out_x           <= in_x;
    end

endmodule
