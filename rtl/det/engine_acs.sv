// Engine stage 5: add-compare-select of the three paths' four-state trellis.
module engine_acs (
  input  logic              clk,
  input  logic              rst,
  input  logic              slot_end,

  input  logic              in_valid,
  input  logic [3:0]        in_context,
  input  logic [10:0]       in_index,       // symbol k
  input  logic [2:0][13:0]  in_z,
  input  logic [2:0][10:0]  in_scale,

  output logic              out_valid,
  output logic [3:0]        out_context,
  output logic [10:0]       out_index,
  output logic [2:0]        out_decision,   // a_(k-14) of each path, from k = 15
  output logic [2:0][3:0][23:0] out_metric  // M' after M'[0] is taken off, until cycle 9
);

  // SLOT STEP
  // A count of its own, which stops at 20 and so stays apart from the engine's
  // cycle counter, keeps this stage's decoding close to it.
  logic [4:0] step;

  always_ff @(posedge clk or posedge rst)
    if (rst)                 step <= 5'd20;
    else if (slot_end)       step <= 5'd0;
    else if (step != 5'd20)  step <= step + 5'd1;

  // PATH MEMORY
  // One word per context and path, {8'd0, V3, V2, V1, V0, M3, M2, M1}, read in
  // cycle 4p + 3 and written back in 4p + 8. M0 is always 0 after the
  // subtraction and is not stored. The read holds its word until the next
  // path's read, so the survivors are taken from it directly in 4p + 6. A read
  // and a write never meet on one address, so no collision logic is built.
  (* ram_style = "block", no_rw_check *) logic [143:0] path_mem [0:63];
  logic [5:0]   read_address, write_address;
  logic [143:0] read_data, write_data;
  logic         read_enable, write_enable;
  logic         first_symbol;

  assign read_enable   = (step == 5'd3) || (step == 5'd7) || (step == 5'd11);
  assign read_address  = {in_context, step[3:2]};

  // The first symbol starts from zero metrics and survivors.
  always_ff @(posedge clk) begin
    if (step == 5'd0) first_symbol <= in_index == 11'd1;
    if (read_enable && first_symbol) read_data <= '0;
    else if (read_enable)            read_data <= path_mem[read_address];
    if (write_enable) path_mem[write_address] <= write_data;
  end

  logic [71:0] metrics_read;

  always_ff @(posedge clk)
    if ((step == 5'd4) || (step == 5'd8) || (step == 5'd12)) metrics_read <= read_data[71:0];

  // BRANCH METRICS
  // bm(b, q) = sign(a_k) R(q) z - ((S R(q)^2) >> 5), with q the number of
  // neighbours equal to a_k. Path p's z and S are taken in cycle 4p + 2, the
  // products by R and R^2 formed in 4p + 3 and the branch metrics in 4p + 4.
  function automatic int r_of(input int q);
    return (q == 2) ? rx_pkg::R_HI : ((q == 1) ? 16 : rx_pkg::R_LO);
  endfunction

  // Products by the constants R and R^2 as shifts and adds
  function automatic logic signed [19:0] times_r(input logic signed [13:0] x, input int c);
    logic signed [19:0] total;
    total = 20'sd0;
    for (int b = 0; b < 6; b++)
      if (((c >> b) & 1) != 0) total = total + (20'(x) <<< b);
    return total;
  endfunction

  function automatic logic [19:0] times_square(input logic [10:0] x, input int c);
    logic [19:0] total;
    total = 20'd0;
    for (int b = 0; b < 10; b++)
      if (((c >> b) & 1) != 0) total = total + (20'(x) << b);
    return total;
  endfunction

  logic               branch_take, branch_form, branch_add;
  logic [1:0]         branch_path;
  logic signed [13:0] z_taken;
  logic [10:0]        scale_taken;
  logic signed [19:0] gain [3];
  logic [14:0]        penalty [3];
  logic signed [21:0] branch [2][3];

  assign branch_take = (step == 5'd2) || (step == 5'd6) || (step == 5'd10);
  assign branch_form = (step == 5'd3) || (step == 5'd7) || (step == 5'd11);
  assign branch_add  = (step == 5'd4) || (step == 5'd8) || (step == 5'd12);
  assign branch_path = step[3:2];

  always_ff @(posedge clk) begin
    if (branch_take) begin
      z_taken     <= in_z[branch_path];
      scale_taken <= in_scale[branch_path];
    end
    if (branch_form)
      for (int q = 0; q < 3; q++) begin
        gain[q]    <= times_r(z_taken, r_of(q));
        penalty[q] <= 15'(times_square(scale_taken, r_of(q) * r_of(q)) >> 5);
      end
    if (branch_add)
      for (int q = 0; q < 3; q++) begin
        branch[1][q] <= 22'(gain[q]) - 22'(penalty[q]);
        branch[0][q] <= -22'(gain[q]) - 22'(penalty[q]);
      end
  end

  // ADD, COMPARE, SELECT
  // Path p's words are complete in cycle 4p + 5, where the eight scores are
  // added. The comparison and selection follow in cycle 4p + 6, the subtraction
  // of M'[0] in 4p + 7, the comparison of states 0 with 1 and 2 with 3 in 4p + 8,
  // and the decision in 4p + 9.
  //
  // The metrics are added in 22 bits and kept as 24. Every state is reached
  // from the best state of two symbols before, so the spread of the metrics
  // stays within twice the range of a branch metric, 2 (17 * 8192 + 17 * 8192
  // + (2047 * 289 >> 5)) = 594,028, and the scores within 751,778 of zero, both
  // below 2**20. The 24-bit values are then exact, as the model takes them.
  localparam int METRIC_BITS = 22;
  logic [1:0] finish_path;
  logic       acs_score, acs_select, acs_wrap, acs_pair, acs_finish;

  assign acs_score   = (step == 5'd5) || (step == 5'd9) || (step == 5'd13);
  assign acs_select  = (step == 5'd6) || (step == 5'd10) || (step == 5'd14);
  assign acs_wrap    = (step == 5'd7) || (step == 5'd11) || (step == 5'd15);
  assign acs_pair    = (step == 5'd8) || (step == 5'd12) || (step == 5'd16);
  assign acs_finish  = (step == 5'd9) || (step == 5'd13) || (step == 5'd17);
  assign finish_path = 2'((step - 5'd9) >> 2);

  logic signed [METRIC_BITS-1:0] metric [4];
  logic [15:0]                   survivor [4];

  always_comb
    for (int s = 0; s < 4; s++) begin
      metric[s]   = (s == 0) ? '0 : METRIC_BITS'($signed(metrics_read[24*(s-1) +: 24]));
      survivor[s] = read_data[72 + 16*s +: 16];
    end

  // Score of state next from predecessor p is scores[2 next + p], and each
  // state's candidate survivor is formed in the selection.
  logic signed [METRIC_BITS-1:0] scores [8];

  always_ff @(posedge clk)
    if (acs_score)
      for (int next = 0; next < 4; next++) begin
        logic bit_k;
        bit_k = next[1];
        for (int p = 0; p < 2; p++) begin
          logic [1:0] q;
          q = 2'(p == int'(bit_k)) + 2'(next[0] == bit_k);
          scores[2 * next + p] <= metric[2 * p + int'(bit_k)] + METRIC_BITS'(branch[bit_k][q]);
        end
      end

  logic signed [METRIC_BITS-1:0] chosen [4];
  logic [15:0]        chosen_survivor [4];

  always_ff @(posedge clk)
    if (acs_select)
      for (int next = 0; next < 4; next++) begin
        logic win;
        win                   = scores[2 * next + 1] > scores[2 * next];
        chosen[next]          <= win ? scores[2 * next + 1] : scores[2 * next];
        chosen_survivor[next] <= {survivor[2 * int'(win) + next / 2][14:0], 1'(next % 2)};
      end

  // The largest M' is taken, lowest state first.
  logic signed [METRIC_BITS-1:0] wrapped [4];

  always_ff @(posedge clk)
    if (acs_wrap)
      for (int s = 0; s < 4; s++) wrapped[s] <= chosen[s] - chosen[0];

  logic signed [METRIC_BITS-1:0] low_best, high_best;
  logic               low_decision, high_decision;
  logic [2:0]         decision;
  logic [23:0]        normalized [3][4];

  always_ff @(posedge clk)
    if (acs_pair) begin
      low_best      <= (wrapped[1] > wrapped[0]) ? wrapped[1] : wrapped[0];
      low_decision  <= (wrapped[1] > wrapped[0]) ? chosen_survivor[1][15] : chosen_survivor[0][15];
      high_best     <= (wrapped[3] > wrapped[2]) ? wrapped[3] : wrapped[2];
      high_decision <= (wrapped[3] > wrapped[2]) ? chosen_survivor[3][15] : chosen_survivor[2][15];
    end

  always_ff @(posedge clk)
    if (acs_finish) begin
      decision[finish_path] <= (high_best > low_best) ? high_decision : low_decision;
      for (int s = 0; s < 4; s++) normalized[finish_path][s] <= 24'(wrapped[s]);
    end

  // WRITE-BACK
  assign write_enable  = in_valid && acs_pair;
  assign write_address = {in_context, 2'((step - 5'd8) >> 2)};
  assign write_data    = {8'd0, chosen_survivor[3], chosen_survivor[2], chosen_survivor[1],
                          chosen_survivor[0], 24'(wrapped[3]), 24'(wrapped[2]), 24'(wrapped[1])};

  // OUTPUT
  // The metrics are read by the trace in cycle 1, before the first path's
  // are replaced in cycle 9, so they need no copy of their own.
  for (genvar p = 0; p < 3; p++) begin : metric_paths
    for (genvar s = 0; s < 4; s++) begin : metric_states
      assign out_metric[p][s] = normalized[p][s];
    end
  end

  always_ff @(posedge clk or posedge rst)
    if (rst)           out_valid <= 1'b0;
    else if (slot_end) out_valid <= in_valid;

  always_ff @(posedge clk)
    if (slot_end) begin
      out_context  <= in_context;
      out_index    <= in_index;
      out_decision <= decision;
    end

  // SIMULATION CHECKS
  // A metric or score of 2**20 or more would break the bound that the 22-bit
  // sums rely on, before any of them could wrap.
`ifndef SYNTHESIS
  localparam logic signed [METRIC_BITS-1:0] METRIC_LIMIT = METRIC_BITS'(1 << 20);

  always @(posedge clk)
    if (!rst && in_valid) begin
      if (acs_select)
        for (int i = 0; i < 8; i++)
          if (scores[i] >= METRIC_LIMIT || scores[i] <= -METRIC_LIMIT)
            $error("engine_acs: score %0d beyond the 22-bit bound", scores[i]);
      if (acs_pair)
        for (int i = 0; i < 4; i++)
          if (wrapped[i] >= METRIC_LIMIT || wrapped[i] <= -METRIC_LIMIT)
            $error("engine_acs: metric %0d beyond the 22-bit bound", wrapped[i]);
    end
`endif

endmodule
