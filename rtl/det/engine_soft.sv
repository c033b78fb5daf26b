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

  logic sum_pass, soft_pass;

  assign sum_pass  = in_kind == KIND_SUM;
  assign soft_pass = in_kind == KIND_SOFT;

  // CONTEXT STATE
  // w_p of every path and {S_p, sz_p} of every path are read in cycle 0 and
  // held for the step. The running sums (u_p of the third pass as {Re, Im} of
  // 26 bits, or A_p of the fourth) sit one path to an address and are read as
  // each path enters the path pipeline.
  (* ram_style = "block" *) logic [59:0] weight_mem [16];
  (* ram_style = "block" *) logic [47:0] scale_mem [16];
  (* ram_style = "block" *) logic [51:0] sums_mem [64];
  logic [2:0][19:0] weight;
  logic [2:0][10:0] scale;
  logic [2:0][4:0]  scale_shift;
  logic [51:0]      sums;

  always_ff @(posedge clk)
    if (cycle == 5'd0) begin
      weight                <= weight_mem[in_context];
      {scale, scale_shift}  <= scale_mem[in_context];
    end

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
  // so that every operand stays within 18 bits. A dropped antenna's products
  // are 0.
  logic [17:0] operand_a, operand_b;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [35:0] product;                     // within 28 bits
  /* verilator lint_on UNUSEDSIGNAL */
  logic [2:0]  issue, drain;
  logic        issue_on, drain_on;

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
    operand_a = in_d[{issue[2:1], !issue[0]}];
    operand_b = issue[0] ? {{8{w[9]}}, w[9:0]} : {{8{w[19]}}, w[19:10]};
    if (!issue_on || (issue[2] == 1'b0 && in_dropped[issue[1]])) begin
      operand_a = '0;
      operand_b = '0;
    end
  end

  engine_multiplier multiplier (.clk(clk), .a(operand_a), .b(operand_b), .a_held(), .product(product));

  // z_0 is complete in cycle 8, z_1 in 10 and z_2 in 12, and each is taken into
  // z_next for the path pipeline, which wants them in cycles 11, 12 and 13. A
  // product of an 18-bit part and a 10-bit weight lies within 28 bits, so z_p
  // lies within 30.
  logic signed [27:0] partial;
  logic signed [28:0] difference;
  logic signed [29:0] z_sum, z_next;
  logic [44:0]        z_next_above;         // bits 13 to 29 in use

  assign difference = 29'(partial) - 29'($signed(product[27:0]));

  always_ff @(posedge clk) begin
    if (drain_on) begin
      if (!drain[0])
        partial <= $signed(product[27:0]);
      else
        z_sum <= (drain[2:1] == 2'd1 ? z_sum : 30'sd0) + 30'(difference);
    end
    if (cycle == 5'd8 || cycle == 5'd11 || cycle == 5'd12) begin
      z_next       <= z_sum;
      z_next_above <= above_each({z_sum, 1'b0});
    end
  end

  // PATH PIPELINE
  // Path p enters in cycle 11 + p, a step a cycle: the running sums and the
  // shifted z_p, their store, |u_p| and the msb of A_p, then su_p, sz_p and
  // A_p >> sz_p, and S_p = (A_p >> sz_p) >> 4 six cycles after the path
  // entered. w_p follows from u_p read back from the store.
  function automatic logic [5:0] msb36(input logic [35:0] value);
    logic [5:0] top;
    top = 6'd0;
    for (int b = 0; b < 36; b++)
      if (value[b]) top = 6'(b);
    return top;
  endfunction

  function automatic logic [14:0] normalized(input logic [35:0] value, input logic [4:0] distance);
    logic [35:0] moved;
    moved = value;
    for (int s = 4; s >= 0; s--)
      if (distance[s]) moved = moved >> (1 << s);
    return moved[14:0];
  endfunction

  logic       enter;
  logic [1:0] enter_path;
  logic [1:0] read_path;

  assign enter      = cycle >= 5'd11 && cycle <= 5'd13;
  assign enter_path = 2'(cycle - 5'd11);

  // Sums are read a cycle ahead of their path and stored as the path leaves
  // step 1. For w_p, u_p is read back twice from cycle 15 on, and its two
  // parts are taken in cycles 16 + 2p and 17 + 2p and shifted a cycle later.
  assign read_path = (cycle <= 5'd12) ? 2'(cycle - 5'd10) : 2'((cycle - 5'd15) >> 1);

  always_ff @(posedge clk)
    sums <= sums_mem[{in_context, read_path}];

  logic [5:1]         lane_on;
  logic [1:0]         lane_path [1:5];
  logic signed [25:0] u_re, u_im;
  logic [35:0]        total_first, total_second;
  logic [25:0]        big;                  // |Re u_p| | |Im u_p|, whose msb is that of the larger
  logic [5:0]         top;
  logic [4:0]         sz_next;

  assign sz_next = (top > 6'd14) ? 5'(top - 6'd14) : 5'd0;
  logic [4:0]         su;
  logic [2:0][4:0]    su_kept;
  logic [4:0]         sz [3:5];
  logic [14:0]        reduced [3:5];
  logic [9:0]         weight_re_new [3];
  logic [9:0]         weight_im_new [3];
  logic [2:0][4:0]    scale_shift_new;
  logic [2:0][10:0]   scale_new;
  logic [2:0][13:0]   z_round;

  // z_p rounded by sz_p: twice z_p shifted right by sz_p keeps 15 bits, which
  // hold it when every bit from 14 + sz_p up equals the sign, and halving with
  // the carry rounds.
  function automatic logic [44:0] above_each(input logic [30:0] value);
    logic [30:0] differs;
    logic [44:0] above;
    differs = value ^ {31{value[30]}};
    above   = '0;
    for (int b = 29; b >= 0; b--) above[b] = above[b + 1] || differs[b + 1];
    return above;
  endfunction

  function automatic logic [14:0] shift_right(input logic [30:0] value, input logic [4:0] distance);
    logic [30:0] moved;
    moved = value;
    for (int s = 4; s >= 0; s--)
      if (distance[s]) moved = 31'($signed(moved) >>> (1 << s));
    return moved[14:0];
  endfunction

  logic [4:0]  z_shift;
  logic [30:0] z_doubled;
  logic [14:0] z_shifted;
  logic        z_fits, z_sign;
  logic [13:0] z_halved;

  // sz_p is taken from the block RAM's output a cycle before its path enters.
  logic [5:0] z_fits_bit;

  always_ff @(posedge clk) begin
    z_shift    <= scale_shift[2'(cycle - 5'd10)];
    z_fits_bit <= 6'd13 + 6'(scale_shift[2'(cycle - 5'd10)]);
  end

  assign z_doubled = {z_next, 1'b0};
  assign z_halved  = 14'((z_shifted + 15'd1) >> 1);

  always_ff @(posedge clk) begin
    lane_on <= {lane_on[4:1], enter};
    lane_path[1] <= enter_path;
    for (int l = 2; l <= 5; l++) lane_path[l] <= lane_path[l-1];

    // 1: u_p + D_p, A_p + |z_p|, z_p shifted
    u_re        <= (in_index == 11'd0) ? 26'sd0 : $signed(sums[51:26]) + 26'(d_re[enter_path]);
    u_im        <= (in_index == 11'd0) ? 26'sd0 : $signed(sums[25:0]) + 26'(d_im[enter_path]);
    total_first <= (in_index == 11'd0) ? 36'd0 :
                   sums[35:0] + (36'($signed(z_next)) ^ {36{z_next[29]}}) + 36'(z_next[29]);
    z_shifted   <= shift_right(z_doubled, z_shift);
    z_fits      <= !z_next_above[z_fits_bit];
    z_sign      <= z_next[29];

    // 2: |Re u_p| | |Im u_p|, msb of A_p, z_p saturated
    big          <= (u_re < 0 ? 26'(-u_re) : 26'(u_re)) | (u_im < 0 ? 26'(-u_im) : 26'(u_im));
    top          <= msb36(total_first);
    total_second <= total_first;
    if (lane_on[1]) begin
      if (!z_fits)                  z_round[lane_path[1]] <= z_sign ? 14'h2000 : 14'h1FFF;
      else if (z_shifted == 15'h3FFF) z_round[lane_path[1]] <= 14'h1FFF;
      else                          z_round[lane_path[1]] <= z_halved;
    end

    // 3: su_p, sz_p and A_p >> sz_p
    su         <= (big >= 26'd512) ? 5'(msb36(36'(big)) - 6'd8) : 5'd0;
    sz[3]      <= sz_next;
    reduced[3] <= normalized(total_second, sz_next);

    // 4 and 5: su_p kept for w_p
    if (lane_on[3]) su_kept[lane_path[3]] <= su;
    sz[4]      <= sz[3];
    reduced[4] <= reduced[3];
    sz[5]      <= sz[4];
    reduced[5] <= reduced[4];

    // 6: S_p
    if (lane_on[5]) begin
      scale_new[lane_path[5]]       <= 11'(reduced[5] >> 4);
      scale_shift_new[lane_path[5]] <= sz[5];
    end
  end

  // w_p, one part a cycle, Re of path p in cycle 17 + 2p and Im in 18 + 2p,
  // with the part and its shift taken into registers a cycle before
  logic signed [25:0] weight_in;
  logic [9:0]         weight_shifted;
  logic [4:0]         weight_distance;
  logic [5:0]         weight_step;

  always_ff @(posedge clk) begin
    weight_in       <= cycle[0] ? $signed(sums[25:0]) : $signed(sums[51:26]);
    weight_distance <= su_kept[2'((cycle - 5'd16) >> 1)];
    weight_step     <= {weight_step[4:0], cycle == 5'd16};
  end

  always_comb begin
    logic [25:0] moved;
    moved = weight_in;
    for (int s = 4; s >= 0; s--)
      if (weight_distance[s]) moved = 26'($signed(moved) >>> (1 << s));
    weight_shifted = moved[9:0];
  end

  always_ff @(posedge clk)
    for (int p = 0; p < 3; p++) begin
      if (weight_step[2*p])     weight_re_new[p] <= weight_shifted;
      if (weight_step[2*p + 1]) weight_im_new[p] <= weight_shifted;
    end

  // STATE UPDATE
  always_ff @(posedge clk) begin
    if (in_valid && (sum_pass || soft_pass) && lane_on[1])
      sums_mem[{in_context, lane_path[1]}] <= sum_pass ? {u_re, u_im} : {16'd0, total_first};
    if (in_valid && sum_pass && in_last && cycle == 5'd23)
      weight_mem[in_context] <= {weight_re_new[2], weight_im_new[2], weight_re_new[1], weight_im_new[1],
                                 weight_re_new[0], weight_im_new[0]};
    if (in_valid && soft_pass && in_last && cycle == 5'd20)
      scale_mem[in_context] <= {scale_new, scale_shift_new};
  end

  // OUTPUT
  assign acquired         = slot_end && in_valid && in_kind == KIND_SOFT && in_last;
  assign acquired_context = in_context;
  assign acquired_k       = in_shift;
  assign acquired_sd      = in_round;
  assign acquired_w       = weight;
  assign acquired_sz      = scale_shift_new;
  assign acquired_s       = scale_new;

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
