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
  input  logic [3:0][35:0]  in_tone,        // S_A Re, S_A Im, S_B Re, S_B Im from [0]
  input  logic [7:0][17:0]  in_d,           // Re, Im of A and B on path 0's grid, A on 1's, B on 2's
  input  logic [1:0]        in_dropped,
  input  logic [1:0][10:0]  in_drop_symbol,
  input  logic [7:0][17:0]  in_x,

  output logic              angle_start,
  output logic [3:0]        angle_context,
  output logic [2:1][35:0]  angle_re,       // S_A in 1, S_B in 2
  output logic [2:1][35:0]  angle_im,

  output logic              out_valid,      // run symbols from k = 1
  output logic [3:0]        out_context,
  output logic [10:0]       out_index,
  output logic [2:0][13:0]  out_z,
  output logic [2:0][10:0]  out_scale,      // S_p
  output logic [1:0]        out_dropped,
  output logic [1:0][10:0]  out_drop_symbol,
  output logic [7:0][17:0]  out_x,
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
  // {sums (u of the third pass as {Re, Im} of 26 bits, or A of the fourth
  // as 36 bits), w, sz, S} of each path, path 0 lowest
  localparam int PATH_BITS  = 52 + 20 + 5 + 11;
  localparam int STATE_BITS = 3 * PATH_BITS;

  (* ram_style = "block" *) logic [STATE_BITS-1:0] state_mem [16];
  logic [STATE_BITS-1:0] state;
  logic                  state_write;

  always_ff @(posedge clk)
    if (cycle == 5'd0) state <= state_mem[in_context];

  logic [51:0] sums [3];
  logic [19:0] weight [3];
  logic [4:0]  scale_shift [3];
  logic [10:0] scale [3];

  always_comb
    for (int p = 0; p < 3; p++)
      {sums[p], weight[p], scale_shift[p], scale[p]} = state[PATH_BITS*p +: PATH_BITS];

  // ANGLE AT THE END OF THE TONE PASS
  assign angle_start   = in_valid && in_kind == KIND_TONE && in_last && cycle == 5'd1;
  assign angle_context = in_context;
  assign angle_re[1]   = in_tone[0];
  assign angle_im[1]   = in_tone[1];
  assign angle_re[2]   = in_tone[2];
  assign angle_im[2]   = in_tone[3];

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
    d_re[1] = 19'($signed(in_d[4]));
    d_im[1] = 19'($signed(in_d[5]));
    d_re[2] = 19'($signed(in_d[6]));
    d_im[2] = 19'($signed(in_d[7]));
  end

  // PRODUCTS OF THE FOURTH PASS AND THE RUN
  // z_p = Im(D_p) Re(w_p) - Re(D_p) Im(w_p), with path 0 taken antenna by antenna
  // so that every operand stays within 18 bits.
  logic [17:0] operand_a, operand_b;
  logic [35:0] product;
  logic [2:0]  issue, drain;
  logic        issue_on, drain_on;
  logic [17:0] d_word [8];

  always_comb
    for (int w = 0; w < 8; w++) d_word[w] = in_d[w];

  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0] issue_count, drain_count;     // eight products use three bits
  /* verilator lint_on UNUSEDSIGNAL */

  engine_sequence #(.FIRST(1)) products_in_order (
    .clk(clk), .rst(rst), .slot_end(slot_end), .products(5'd8),
    .issue_on(issue_on), .issue(issue_count), .drain_on(drain_on), .drain(drain_count)
  );

  assign issue = issue_count[2:0];
  assign drain = drain_count[2:0];

  always_comb begin
    logic [1:0]  path;
    logic [19:0] w;
    path      = (issue < 3'd4) ? 2'd0 : (issue < 3'd6 ? 2'd1 : 2'd2);
    w         = weight[path];
    operand_a = issue[0] ? d_word[{issue[2:1], 1'b0}] : d_word[{issue[2:1], 1'b1}];
    operand_b = issue[0] ? {{8{w[9]}}, w[9:0]} : {{8{w[19]}}, w[19:10]};
    if (!issue_on) begin
      operand_a = '0;
      operand_b = '0;
    end
  end

  engine_multiplier multiplier (.clk(clk), .a(operand_a), .b(operand_b), .a_held(), .product(product));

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

  // |z_p| and z_p plus its rounding half follow in the cycle after z_p is
  // complete, so that the path pipeline only selects them.
  logic [35:0]        z_half [3];
  logic [35:0]        z_magnitude_ready [3];
  logic signed [35:0] z_plus_ready [3];
  logic               z_complete;
  logic [1:0]         z_path;

  always_ff @(posedge clk) begin
    for (int p = 0; p < 3; p++)
      z_half[p] <= (scale_shift[p] == 5'd0) ? 36'd0 : 36'd1 << (scale_shift[p] - 5'd1);
    z_complete <= drain_on && drain[0] && drain[2:1] != 2'd0;
    z_path     <= drain[2:1] - 2'd1;
    if (z_complete) begin
      z_magnitude_ready[z_path] <= z[z_path] < 0 ? 36'(-z[z_path]) : 36'(z[z_path]);
      z_plus_ready[z_path]      <= z[z_path] + $signed(z_half[z_path]);
    end
  end

  // PATH PIPELINE
  // Path p enters in cycle 11 + p and leaves six cycles later, a step a cycle:
  // the running sums, magnitudes and the rounded z_p, the maximum and msb, the
  // shifts su_p and sz_p, w_p and A_p >> sz_p, and S_p = (A_p >> sz_p) >> 4.
  function automatic logic [5:0] msb36(input logic [35:0] value);
    logic [5:0] top;
    top = 6'd0;
    for (int b = 0; b < 36; b++)
      if (value[b]) top = 6'(b);
    return top;
  endfunction

  logic [1:0]  enter_path;
  logic        enter;

  assign enter      = cycle >= 5'd11 && cycle <= 5'd13;
  assign enter_path = 2'(cycle - 5'd11);

  logic [5:1]         lane_on;
  logic [1:0]         lane_path [1:5];
  logic signed [25:0] u_re [1:5], u_im [1:5];
  logic [35:0]        z_magnitude;
  logic signed [35:0] z_plus, z_shifted;
  logic [4:0]         z_shift;
  logic [35:0]        a_old;
  logic [35:0]        total [2:5];
  logic [25:0]        magnitude_re, magnitude_im, big;
  logic [5:0]         top;
  logic [4:0]         su, sz [4:5];
  logic [14:0]        reduced;

  logic [51:0] sums_new [3];
  logic [19:0] weight_new [3];
  logic [4:0]  scale_shift_new [3];
  logic [10:0] scale_new [3];
  logic [13:0] z_round [3];

  always_ff @(posedge clk) begin
    lane_on <= {lane_on[4:1], enter};
    lane_path[1] <= enter_path;
    for (int l = 2; l <= 5; l++) lane_path[l] <= lane_path[l-1];

    // 1: u_p + D_p, |z_p|, z_p plus the rounding half
    u_re[1]     <= (in_index == 11'd0) ? 26'sd0 : $signed(sums[enter_path][51:26]) + 26'(d_re[enter_path]);
    u_im[1]     <= (in_index == 11'd0) ? 26'sd0 : $signed(sums[enter_path][25:0]) + 26'(d_im[enter_path]);
    z_magnitude <= z_magnitude_ready[enter_path];
    a_old       <= (in_index == 11'd0) ? 36'd0 : sums[enter_path][35:0];
    z_shift     <= scale_shift[enter_path];
    z_plus      <= z_plus_ready[enter_path];

    // 2: A_p, |u_p| and the shifted z_p
    total[2]     <= (in_index == 11'd0) ? 36'd0 : a_old + z_magnitude;
    magnitude_re <= u_re[1] < 0 ? 26'(-u_re[1]) : 26'(u_re[1]);
    magnitude_im <= u_im[1] < 0 ? 26'(-u_im[1]) : 26'(u_im[1]);
    z_shifted    <= z_plus >>> z_shift;
    u_re[2] <= u_re[1];
    u_im[2] <= u_im[1];

    // 3: the larger part, msb of A_p, z_p saturated
    big      <= (magnitude_re > magnitude_im) ? magnitude_re : magnitude_im;
    top      <= msb36(total[2]);
    total[3] <= total[2];
    u_re[3]  <= u_re[2];
    u_im[3]  <= u_im[2];
    if (lane_on[2]) begin
      if (z_shifted > 36'sd8191)       z_round[lane_path[2]] <= 14'h1FFF;
      else if (z_shifted < -36'sd8192) z_round[lane_path[2]] <= 14'h2000;
      else                             z_round[lane_path[2]] <= z_shifted[13:0];
    end

    // 4: su_p and sz_p
    su       <= (big >= 26'd512) ? 5'(msb36(36'(big)) - 6'd8) : 5'd0;
    sz[4]    <= (top > 6'd14) ? 5'(top - 6'd14) : 5'd0;
    total[4] <= total[3];
    u_re[4]  <= u_re[3];
    u_im[4]  <= u_im[3];

    // 5: w_p and the reduced A_p
    reduced  <= 15'(total[4] >> sz[4]);
    sz[5]    <= sz[4];
    total[5] <= total[4];
    u_re[5]  <= u_re[4];
    u_im[5]  <= u_im[4];
    if (lane_on[4]) weight_new[lane_path[4]] <= {10'(u_re[4] >>> su), 10'(u_im[4] >>> su)};

    // 6: S_p
    if (lane_on[5]) begin
      scale_new[lane_path[5]]       <= 11'(reduced >> 4);
      scale_shift_new[lane_path[5]] <= sz[5];
      if (in_kind == KIND_SUM) sums_new[lane_path[5]] <= {u_re[5], u_im[5]};
      else                     sums_new[lane_path[5]] <= {16'd0, total[5]};
    end
  end

  // STATE UPDATE
  logic [STATE_BITS-1:0] state_next;

  always_comb begin
    state_next = state;
    for (int p = 0; p < 3; p++) begin
      if (in_kind == KIND_SUM)
        state_next[PATH_BITS*p +: PATH_BITS] = {sums_new[p], in_last ? weight_new[p] : weight[p],
                                                scale_shift[p], scale[p]};
      else
        state_next[PATH_BITS*p +: PATH_BITS] = {sums_new[p], weight[p],
                                                in_last ? scale_shift_new[p] : scale_shift[p],
                                                in_last ? scale_new[p] : scale[p]};
    end
  end

  assign state_write = in_valid && cycle == 5'd20 && (in_kind == KIND_SUM || in_kind == KIND_SOFT);

  always_ff @(posedge clk)
    if (state_write) state_mem[in_context] <= state_next;

  // OUTPUT
  assign acquired         = slot_end && in_valid && in_kind == KIND_SOFT && in_last;
  assign acquired_context = in_context;
  assign acquired_k       = in_shift;
  assign acquired_sd      = in_round;

  always_comb
    for (int p = 0; p < 3; p++) begin
      acquired_w[p]  = weight[p];
      acquired_sz[p] = scale_shift_new[p];
      acquired_s[p]  = scale_new[p];
    end

  always_ff @(posedge clk or posedge rst)
    if (rst)           out_valid <= 1'b0;
    else if (slot_end) out_valid <= in_valid && in_kind == KIND_RUN && in_index != 11'd0;

  always_ff @(posedge clk)
    if (slot_end) begin
      out_context     <= in_context;
      out_index       <= in_index;
      out_dropped     <= in_dropped;
      out_drop_symbol <= in_drop_symbol;
      out_x           <= in_x;
      for (int p = 0; p < 3; p++) begin
        out_z[p]     <= z_round[p];
        out_scale[p] <= scale[p];
        out_sum[p]   <= {d_re[p], d_im[p]};
      end
    end

endmodule
