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

  logic tone;
  assign tone = in_kind == KIND_TONE;

  // CONTEXT STATE
  // {S_A Re, S_A Im, S_B Re, S_B Im, x[k-1] in the order of in_x, dropped,
  // drop symbols}
  localparam int STATE_BITS = 4 * 36 + 144 + 2 + 22;

  (* ram_style = "block" *) logic [STATE_BITS-1:0] state_mem [16];
  logic [STATE_BITS-1:0] state, state_next;
  logic                  state_write;

  always_ff @(posedge clk)
    if (cycle == 5'd0) state <= state_mem[in_context];

  always_ff @(posedge clk)
    if (state_write) state_mem[in_context] <= state_next;

  logic signed [35:0] tone_re_a, tone_im_a, tone_re_b, tone_im_b;
  logic [143:0]       last_x;
  logic [1:0]         dropped;
  logic [1:0][10:0]   drop_symbol;

  assign {tone_re_a, tone_im_a, tone_re_b, tone_im_b, last_x, dropped, drop_symbol} = state;

  // PRODUCTS
  // Tone, j = 4f + 2a + c: dq of frame f and antenna a times TC (c = 0) or TS
  // at the frame's tone index 4i + f - 1, which counts only from 0 to 124.
  // Symbol, j = 4g + 0..3 for the pairs g of in_x (A and B of path 0, A of
  // path 1, B of path 2): xI pI, xQ pQ, xQ pI, xI pQ.
  logic [143:0] x_flat;
  logic [1:0]   issue_frame, drain_frame;
  logic [7:0]   issue_point, drain_point;
  logic [17:0]  operand_a, operand_b;
  logic [35:0]  product;
  logic [3:0]   issue, drain;
  logic         issue_on, drain_on;

  assign x_flat = in_x;

  engine_sequence #(.FIRST(1)) products_in_order (
    .clk(clk), .rst(rst), .slot_end(slot_end), .products(5'd16),
    .issue_on(issue_on), .issue(issue), .drain_on(drain_on), .drain(drain)
  );

  assign issue_frame = issue[3:2];
  assign drain_frame = drain[3:2];
  assign issue_point = 8'({in_index[5:0], issue_frame}) - 8'd1;

  // TRAINING TONE TABLE
  // {TC, TS} of point j, read a cycle ahead of the product that uses it.
  (* ram_style = "block" *) logic [19:0] tone_rom [0:127];
  logic [19:0] tone_word;
  logic [1:0]  next_frame;
  logic [6:0]  next_point;

  initial
    for (int j = 0; j < 128; j++)
      tone_rom[j] = (j < 125) ? {rx_pkg::tc_tone(j), rx_pkg::ts_tone(j)} : 20'd0;

  assign next_frame = 2'(cycle >> 2);
  assign next_point = 7'({in_index[4:0], next_frame}) - 7'd1;

  always_ff @(posedge clk)
    tone_word <= tone_rom[next_point];
  assign drain_point = 8'({in_index[5:0], drain_frame}) - 8'd1;

  function automatic logic in_tone(input logic [7:0] point);
    return point <= 8'd124;                 // 255 stands for -1
  endfunction

  logic [17:0] dq_word [8];
  logic [17:0] x_now [8];
  logic [17:0] x_before [8];

  always_comb
    for (int w = 0; w < 8; w++) begin
      dq_word[w]  = in_dq[w];
      x_now[w]    = in_x[w];
      x_before[w] = last_x[18*w +: 18];
    end

  always_comb begin
    logic [9:0]        tone_value;
    logic [2:0]        real_part, imag_part;
    tone_value = issue[0] ? tone_word[9:0] : tone_word[19:10];
    real_part  = {issue[3:2], 1'b0};
    imag_part  = {issue[3:2], 1'b1};
    operand_a  = '0;
    operand_b  = '0;
    if (tone) begin
      if (in_tone(issue_point)) begin
        operand_a = dq_word[issue[3:1]];
        operand_b = {{8{tone_value[9]}}, tone_value};
      end
    end else begin
      case (issue[1:0])
        2'd0:    begin operand_a = x_now[real_part]; operand_b = x_before[real_part]; end
        2'd1:    begin operand_a = x_now[imag_part]; operand_b = x_before[imag_part]; end
        2'd2:    begin operand_a = x_now[imag_part]; operand_b = x_before[real_part]; end
        default: begin operand_a = x_now[real_part]; operand_b = x_before[imag_part]; end
      endcase
    end
    if (!issue_on) begin
      operand_a = '0;
      operand_b = '0;
    end
  end

  engine_multiplier multiplier (.clk(clk), .a(operand_a), .b(operand_b), .product(product));

  // SUMS
  // Each symbol part is rounded by sd in the two cycles after its pair is summed.
  logic signed [35:0] sum_re_a, sum_im_a, sum_re_b, sum_im_b;
  logic signed [36:0] pair_sum;
  logic               finished, rounding, shifting;
  logic [2:0]         finished_index, rounding_index, shifting_index;
  logic signed [36:0] shifted;
  logic signed [36:0] finished_sum, rounding_sum;
  logic [7:0][17:0]   d;

  always_ff @(posedge clk) begin
    if (cycle == 5'd1) begin
      sum_re_a <= (in_index == 11'd0) ? 36'sd0 : tone_re_a;
      sum_im_a <= (in_index == 11'd0) ? 36'sd0 : tone_im_a;
      sum_re_b <= (in_index == 11'd0) ? 36'sd0 : tone_re_b;
      sum_im_b <= (in_index == 11'd0) ? 36'sd0 : tone_im_b;
    end else if (drain_on && tone && in_tone(drain_point)) begin
      case (drain[1:0])
        2'd0:    sum_re_a <= sum_re_a + $signed(product);
        2'd1:    sum_im_a <= sum_im_a - $signed(product);
        2'd2:    sum_re_b <= sum_re_b + $signed(product);
        default: sum_im_b <= sum_im_b - $signed(product);
      endcase
    end

    finished <= 1'b0;
    if (drain_on && !tone) begin
      if (!drain[0]) begin
        pair_sum <= 37'($signed(product));
      end else begin
        finished       <= 1'b1;
        finished_index <= drain[3:1];
        finished_sum   <= drain[1] ? pair_sum - 37'($signed(product)) : pair_sum + 37'($signed(product));
      end
    end

    rounding       <= finished;
    rounding_index <= finished_index;
    rounding_sum   <= (in_round == 4'd0) ? finished_sum : finished_sum + (37'sd1 <<< (in_round - 4'd1));

    shifting       <= rounding;
    shifting_index <= rounding_index;
    shifted        <= rounding_sum >>> in_round;

    if (shifting) begin
      if (shifted > 37'sd131071)       d[shifting_index] <= 18'h1FFFF;
      else if (shifted < -37'sd131072) d[shifting_index] <= 18'h20000;
      else                             d[shifting_index] <= shifted[17:0];
    end
  end

  // DROPPED ANTENNAS
  // A word without a sample takes its antenna out of path 0 from that symbol on.
  // Each symbol pass starts with both antennas in, and repeats the same steps.
  logic [1:0]       down_now, dropped_new;
  logic [1:0][10:0] drop_symbol_new;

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

  // STATE UPDATE
  always_comb begin
    state_write = in_valid && cycle == 5'd20 && in_kind >= KIND_TONE;
    if (tone) state_next = {sum_re_a, sum_im_a, sum_re_b, sum_im_b, last_x, dropped, drop_symbol};
    else      state_next = {tone_re_a, tone_im_a, tone_re_b, tone_im_b, x_flat, dropped_new, drop_symbol_new};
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
      out_tone        <= {sum_im_b, sum_re_b, sum_im_a, sum_re_a};
      out_d           <= d;
      out_dropped     <= dropped_new;
      out_drop_symbol <= drop_symbol_new;
      out_x           <= in_x;
    end

endmodule
