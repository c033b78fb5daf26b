// Engine stage 4: path weights and scales of acquisition, and each path's soft value.
module engine_soft (
  input  logic              clk,
  input  logic              rst,
  input  logic [4:0]        cycle,
  input  logic              slot_end,

  input  logic              in_valid,
  input  logic [3:0]        in_context,
  input  logic [2:0]        in_kind,
  input  logic [10:0]       in_index,
  input  logic              in_last,
  input  logic [3:0]        in_shift,
  input  logic [3:0]        in_round,
  input  logic [1:0][35:0]  in_tone,        // Re, Im
  input  logic [3:0][17:0]  in_d,           // Re A, Im A, Re B, Im B
  input  logic [1:0]        in_dropped,
  input  logic [1:0][10:0]  in_drop_symbol,
  input  logic [3:0][17:0]  in_x,

  output logic              angle_start,
  output logic [3:0]        angle_context,
  output logic [35:0]       angle_re,
  output logic [35:0]       angle_im,

  output logic              out_valid,      // run symbols only
  output logic [3:0]        out_context,
  output logic [10:0]       out_index,
  output logic [2:0][13:0]  out_z,
  output logic [2:0][10:0]  out_scale,      // S_p
  output logic [1:0]        out_dropped,
  output logic [1:0][10:0]  out_drop_symbol,
  output logic [3:0][17:0]  out_x,
  output logic [2:0][37:0]  out_sum,        // D_p as {Re, Im}

  output logic              acquired,       // end of acquisition, for the trace
  output logic [3:0]        acquired_context,
  output logic [3:0]        acquired_k,
  output logic [3:0]        acquired_sd,
  output logic [2:0][19:0]  acquired_w,     // {Re, Im}
  output logic [2:0][4:0]   acquired_sz,
  output logic [2:0][10:0]  acquired_s
);

  localparam logic [2:0] KIND_TONE = 3'd2;
  localparam logic [2:0] KIND_SUM  = 3'd3;
  localparam logic [2:0] KIND_SOFT = 3'd4;
  localparam logic [2:0] KIND_RUN  = 3'd5;

  // CONTEXT STATE
  // {sums (u of the third pass, A of the fourth), w, sz, S}
  localparam int STATE_BITS = 156 + 60 + 15 + 33;

  (* ram_style = "distributed" *) logic [STATE_BITS-1:0] state_mem [16];
  logic [STATE_BITS-1:0] state, state_next;
  logic                  state_write;

  always_ff @(posedge clk)
    if (cycle == 5'd0) state <= state_mem[in_context];

  always_ff @(posedge clk)
    if (state_write) state_mem[in_context] <= state_next;

  logic [155:0]     sums;
  logic [2:0][19:0] weight;
  logic [2:0][4:0]  scale_shift;
  logic [2:0][10:0] scale;

  logic [59:0]      weight_flat;

  assign {sums, weight, scale_shift, scale} = state;
  assign weight_flat = weight;

  // ANGLE AT THE END OF THE TONE PASS
  assign angle_start   = in_valid && in_kind == KIND_TONE && in_last && cycle == 5'd1;
  assign angle_context = in_context;
  assign angle_re      = in_tone[1];
  assign angle_im      = in_tone[0];

  // PATH SUMS D_p
  logic signed [18:0] d_re [3];
  logic signed [18:0] d_im [3];

  always_comb begin
    logic signed [18:0] a_re, a_im, b_re, b_im;
    a_re = 19'($signed(in_d[0]));
    a_im = 19'($signed(in_d[1]));
    b_re = 19'($signed(in_d[2]));
    b_im = 19'($signed(in_d[3]));
    d_re[0] = (in_dropped[0] ? 19'sd0 : a_re) + (in_dropped[1] ? 19'sd0 : b_re);
    d_im[0] = (in_dropped[0] ? 19'sd0 : a_im) + (in_dropped[1] ? 19'sd0 : b_im);
    d_re[1] = a_re;
    d_im[1] = a_im;
    d_re[2] = b_re;
    d_im[2] = b_im;
  end

  // THIRD PASS: u_p = sum of D_p, then w_p = u_p >> su_p
  logic [155:0] u_new;
  logic [2:0][19:0] w_new;

  always_comb begin
    for (int p = 0; p < 3; p++) begin
      logic signed [25:0] old_re, old_im;
      old_re = (in_index == 11'd0) ? 26'sd0 : $signed(sums[52*p + 26 +: 26]);
      old_im = (in_index == 11'd0) ? 26'sd0 : $signed(sums[52*p +: 26]);
      if (in_index == 11'd0) begin
        u_new[52*p +: 52] = '0;
      end else begin
        u_new[52*p + 26 +: 26] = old_re + 26'(d_re[p]);
        u_new[52*p +: 26]      = old_im + 26'(d_im[p]);
      end
    end
  end

  function automatic logic [5:0] msb36(input logic [35:0] value);
    logic [5:0] top;
    top = 6'd0;
    for (int b = 0; b < 36; b++)
      if (value[b]) top = 6'(b);
    return top;
  endfunction

  logic [155:0] u_hold;

  always_comb begin
    for (int p = 0; p < 3; p++) begin
      logic signed [25:0] re, im;
      logic [25:0]        big;
      logic [4:0]         su;
      re  = $signed(u_hold[52*p + 26 +: 26]);
      im  = $signed(u_hold[52*p +: 26]);
      big = (re < 0 ? 26'(-re) : 26'(re)) > (im < 0 ? 26'(-im) : 26'(im)) ?
            (re < 0 ? 26'(-re) : 26'(re)) : (im < 0 ? 26'(-im) : 26'(im));
      su  = (big >= 26'd512) ? 5'(msb36(36'(big)) - 6'd8) : 5'd0;
      w_new[p] = {10'(re >>> su), 10'(im >>> su)};
    end
  end

  // PRODUCTS OF THE FOURTH PASS AND THE RUN
  // z_p = Im(D_p) Re(w_p) - Re(D_p) Im(w_p), with path 0 taken antenna by antenna
  // so that every operand stays within 18 bits.
  logic [17:0] operand_a, operand_b;
  logic [35:0] product;
  logic [2:0]  issue, drain;
  logic        issue_on, drain_on;

  assign issue_on = (cycle >= 5'd1) && (cycle <= 5'd8);
  assign issue    = 3'(cycle - 5'd1);
  assign drain_on = (cycle >= 5'd3) && (cycle <= 5'd10);
  assign drain    = 3'(cycle - 5'd3);

  always_comb begin
    logic [1:0] path;
    logic [1:0] antenna;
    path      = (issue < 3'd4) ? 2'd0 : (issue < 3'd6 ? 2'd1 : 2'd2);
    antenna   = {issue[1], 1'b0};
    operand_a = issue[0] ? in_d[antenna] : in_d[antenna + 1];
    operand_b = 18'($signed(weight_flat[20*path + (issue[0] ? 0 : 10) +: 10]));
    if (!issue_on) begin
      operand_a = '0;
      operand_b = '0;
    end
  end

  engine_multiplier multiplier (.clk(clk), .a(operand_a), .b(operand_b), .product(product));

  logic signed [35:0] partial;
  logic signed [35:0] z [3];

  always_ff @(posedge clk)
    if (drain_on) begin
      if (!drain[0]) begin
        partial <= $signed(product);
      end else begin
        case (drain[2:1])
          2'd0: z[0] <= in_dropped[0] ? 36'sd0 : partial - $signed(product);
          2'd1: z[0] <= z[0] + (in_dropped[1] ? 36'sd0 : partial - $signed(product));
          2'd2: z[1] <= partial - $signed(product);
          default: z[2] <= partial - $signed(product);
        endcase
      end
    end

  // FOURTH PASS: A_p = sum |z_p|, sz_p and S_p at its end
  logic [155:0]     a_new;
  logic [2:0][4:0]  sz_new;
  logic [2:0][10:0] s_new;

  always_comb begin
    a_new = '0;
    for (int p = 0; p < 3; p++) begin
      logic [35:0] old_a, magnitude, total;
      logic [5:0]  top;
      logic [4:0]  sz;
      logic [14:0] reduced;
      logic [25:0] times;
      old_a     = (in_index == 11'd0) ? 36'd0 : sums[36*p +: 36];
      magnitude = (z[p] < 0) ? 36'(-z[p]) : 36'(z[p]);
      total     = (in_index == 11'd0) ? 36'd0 : old_a + magnitude;
      a_new[36*p +: 36] = total;
      top       = msb36(total);
      sz        = (top > 6'd14) ? 5'(top - 6'd14) : 5'd0;
      reduced   = 15'(total >> sz);
      times     = 26'(reduced) * 26'd683;
      sz_new[p] = sz;
      s_new[p]  = 11'(times >> 14);
    end
  end

  // RUN: sat14(rnd(z_p, sz_p))
  logic [2:0][13:0] z_round;

  always_comb begin
    for (int p = 0; p < 3; p++) begin
      logic signed [35:0] shifted;
      if (scale_shift[p] == 5'd0) shifted = z[p];
      else shifted = (z[p] + (36'sd1 <<< (scale_shift[p] - 5'd1))) >>> scale_shift[p];
      if (shifted > 36'sd8191)       z_round[p] = 14'h1FFF;
      else if (shifted < -36'sd8192) z_round[p] = 14'h2000;
      else                           z_round[p] = shifted[13:0];
    end
  end

  // STATE UPDATE
  always_ff @(posedge clk)
    if (cycle == 5'd1) u_hold <= u_new;

  logic [155:0]     a_hold;
  logic [2:0][4:0]  sz_hold;
  logic [2:0][10:0] s_hold;
  logic [2:0][13:0] z_hold;

  always_ff @(posedge clk)
    if (cycle == 5'd11) begin
      a_hold  <= a_new;
      sz_hold <= sz_new;
      s_hold  <= s_new;
      z_hold  <= z_round;
    end

  always_comb begin
    state_write = 1'b0;
    state_next  = state;
    if (in_valid && cycle == 5'd12) begin
      if (in_kind == KIND_SUM) begin
        state_write = 1'b1;
        state_next  = {u_hold, in_last ? w_new : weight, scale_shift, scale};
      end else if (in_kind == KIND_SOFT) begin
        state_write = 1'b1;
        state_next  = {a_hold, weight, in_last ? sz_hold : scale_shift, in_last ? s_hold : scale};
      end
    end
  end

  // OUTPUT
  assign acquired         = slot_end && in_valid && in_kind == KIND_SOFT && in_last;
  assign acquired_context = in_context;
  assign acquired_k       = in_shift;
  assign acquired_sd      = in_round;
  assign acquired_w       = weight;
  assign acquired_sz      = sz_hold;
  assign acquired_s       = s_hold;

  always_ff @(posedge clk or posedge rst)
    if (rst)           out_valid <= 1'b0;
    else if (slot_end) out_valid <= in_valid && in_kind == KIND_RUN && in_index != 11'd0;

  always_ff @(posedge clk)
    if (slot_end) begin
      out_context     <= in_context;
      out_index       <= in_index;
      out_z           <= z_hold;
      out_scale       <= scale;
      out_dropped     <= in_dropped;
      out_drop_symbol <= in_drop_symbol;
      out_x           <= in_x;
      for (int p = 0; p < 3; p++) out_sum[p] <= {d_re[p], d_im[p]};
    end

endmodule
