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
  output logic [2:0][3:0][23:0] out_metric  // M' after M'[0] is taken off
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
  // Four 36-bit words per context and path: {8'd0, V3, V2, V1, V0, M3, M2, M1}.
  // M0 is always 0 after the subtraction and is not stored.
  (* ram_style = "block" *) logic [35:0] path_mem [0:255];
  logic [7:0]  read_address, write_address;
  logic [35:0] read_data, write_data;
  logic        write_enable;

  always_ff @(posedge clk) begin
    read_data <= path_mem[read_address];
    if (write_enable) path_mem[write_address] <= write_data;
  end

  assign read_address = {in_context, step[3:2], step[1:0]};

  // The first symbol starts from zero metrics and survivors.
  logic [143:0] fetched;
  logic         first_symbol;

  always_ff @(posedge clk) begin
    if (step == 5'd0) first_symbol <= in_index == 11'd1;
    if (step >= 5'd1 && step <= 5'd12) fetched <= {first_symbol ? 36'd0 : read_data, fetched[143:36]};
  end

  // BRANCH METRICS
  // bm(b, q) = sign(a_k) R(q) z - ((S R(q)^2) >> 5), with q the number of
  // neighbours equal to a_k.
  function automatic int r_of(input int q);
    return (q == 2) ? rx_pkg::R_HI : ((q == 1) ? 16 : rx_pkg::R_LO);
  endfunction

  // Products by the constants R and R^2 as shifts and adds
  function automatic logic signed [23:0] times_constant(input logic signed [23:0] x, input int c);
    logic signed [23:0] total;
    total = 24'sd0;
    for (int b = 0; b < 13; b++)
      if (((c >> b) & 1) != 0) total = total + (x <<< b);
    return total;
  endfunction

  // Path p's z and S are taken in cycle 1 + p, its metrics formed in 2 + p
  // and kept from 3 + p until its turn.
  logic [1:0]         metric_path;
  logic signed [13:0] z_taken;
  logic [10:0]        scale_taken;
  logic signed [21:0] branch [2][3];

  assign metric_path = 2'(step - 5'd1);

  always_ff @(posedge clk) begin
    z_taken     <= in_z[metric_path];
    scale_taken <= in_scale[metric_path];
    if (step >= 5'd2 && step <= 5'd4)
      for (int q = 0; q < 3; q++) begin
        logic signed [23:0] gain, penalty;
        gain    = times_constant(24'(z_taken), r_of(q));
        penalty = times_constant(24'(scale_taken), r_of(q) * r_of(q)) >>> 5;
        branch[1][q] <= 22'(gain - penalty);
        branch[0][q] <= 22'(-gain - penalty);
      end
  end

  logic signed [21:0] branch_path [3][2][3];

  always_ff @(posedge clk)
    if (step >= 5'd3 && step <= 5'd5)
      for (int b = 0; b < 2; b++)
        for (int q = 0; q < 3; q++)
          branch_path[2'(step - 5'd3)][b][q] <= branch[b][q];

  // ADD, COMPARE, SELECT
  // Path p's words are complete in cycle 4p + 5, where the eight scores are
  // added. The comparison and selection follow in cycle 4p + 6, the subtraction
  // of M'[0] in 4p + 7, the comparison of states 0 with 1 and 2 with 3 in 4p + 8,
  // and the decision in 4p + 9.
  logic [1:0] acs_path, finish_path;
  logic       acs_score, acs_select, acs_wrap, acs_pair, acs_finish;

  assign acs_score   = (step == 5'd5) || (step == 5'd9) || (step == 5'd13);
  assign acs_select  = (step == 5'd6) || (step == 5'd10) || (step == 5'd14);
  assign acs_wrap    = (step == 5'd7) || (step == 5'd11) || (step == 5'd15);
  assign acs_pair    = (step == 5'd8) || (step == 5'd12) || (step == 5'd16);
  assign acs_finish  = (step == 5'd9) || (step == 5'd13) || (step == 5'd17);
  assign acs_path    = 2'(step[3:2] - 2'd1);
  assign finish_path = 2'((step - 5'd9) >> 2);

  logic signed [24:0] metric [4];
  logic [15:0]        survivor [4];

  always_comb begin
    metric[0] = 25'sd0;
    for (int s = 1; s < 4; s++) metric[s] = 25'($signed(fetched[24*(s-1) +: 24]));
    for (int s = 0; s < 4; s++) survivor[s] = fetched[72 + 16*s +: 16];
  end

  // Score of state next from predecessor p is scores[2 next + p].
  logic signed [24:0] scores [8];
  logic [15:0]        candidates [8];

  always_ff @(posedge clk)
    if (acs_score)
      for (int next = 0; next < 4; next++) begin
        logic bit_k, bit_next;
        bit_k    = next[1];
        bit_next = next[0];
        for (int p = 0; p < 2; p++) begin
          logic [1:0] q;
          q = 2'(p == int'(bit_k)) + 2'(bit_next == bit_k);
          scores[2 * next + p]     <= metric[2 * p + int'(bit_k)] + 25'(branch_path[acs_path][bit_k][q]);
          candidates[2 * next + p] <= {survivor[2 * p + int'(bit_k)][14:0], bit_next};
        end
      end

  logic signed [24:0] chosen [4];
  logic [15:0]        chosen_survivor [4];

  always_ff @(posedge clk)
    if (acs_select)
      for (int next = 0; next < 4; next++)
        if (scores[2 * next + 1] > scores[2 * next]) begin
          chosen[next]          <= scores[2 * next + 1];
          chosen_survivor[next] <= candidates[2 * next + 1];
        end else begin
          chosen[next]          <= scores[2 * next];
          chosen_survivor[next] <= candidates[2 * next];
        end

  logic [2:0]  decision;
  logic [23:0] normalized [3][4];

  // The largest M' is taken among the stored 24-bit values, lowest state first.
  logic signed [23:0] wrapped [4];
  logic [15:0]        wrapped_survivor [4];

  always_ff @(posedge clk)
    if (acs_wrap)
      for (int s = 0; s < 4; s++) begin
        wrapped[s]          <= 24'(chosen[s] - chosen[0]);
        wrapped_survivor[s] <= chosen_survivor[s];
      end

  logic signed [23:0] low_best, high_best;
  logic               low_decision, high_decision;
  logic signed [23:0] finished_metric [4];
  logic [15:0]        finished_survivor [4];

  always_ff @(posedge clk)
    if (acs_pair) begin
      low_best      <= (wrapped[1] > wrapped[0]) ? wrapped[1] : wrapped[0];
      low_decision  <= (wrapped[1] > wrapped[0]) ? wrapped_survivor[1][15] : wrapped_survivor[0][15];
      high_best     <= (wrapped[3] > wrapped[2]) ? wrapped[3] : wrapped[2];
      high_decision <= (wrapped[3] > wrapped[2]) ? wrapped_survivor[3][15] : wrapped_survivor[2][15];
      for (int s = 0; s < 4; s++) begin
        finished_metric[s]   <= wrapped[s];
        finished_survivor[s] <= wrapped_survivor[s];
      end
    end

  always_ff @(posedge clk)
    if (acs_finish) begin
      decision[finish_path] <= (high_best > low_best) ? high_decision : low_decision;
      for (int s = 0; s < 4; s++) normalized[finish_path][s] <= finished_metric[s];
    end

  // WRITE-BACK
  // Path p's four words go back in cycles 4p + 10 to 4p + 13, while the last
  // path's words may still be read from other addresses.
  logic [143:0] back_words;
  logic [1:0]   back_word;
  logic         back_on;
  logic [1:0]   back_path;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      back_on <= 1'b0;
    end else begin
      if (acs_finish) begin
        back_on   <= in_valid;
        back_path <= finish_path;
        back_word <= 2'd0;
      end else if (back_on) begin
        back_word <= back_word + 2'd1;
        if (back_word == 2'd3) back_on <= 1'b0;
      end
    end

  always_ff @(posedge clk)
    if (acs_finish)
      back_words <= {8'd0, finished_survivor[3], finished_survivor[2], finished_survivor[1],
                     finished_survivor[0], finished_metric[3], finished_metric[2], finished_metric[1]};
    else if (back_on)
      back_words <= {36'd0, back_words[143:36]};

  assign write_enable  = back_on;
  assign write_address = {in_context, back_path, back_word};
  assign write_data    = back_words[35:0];

  // OUTPUT
  logic [2:0][3:0][23:0] metric_now;

  for (genvar p = 0; p < 3; p++) begin : metric_paths
    for (genvar s = 0; s < 4; s++) begin : metric_states
      assign metric_now[p][s] = normalized[p][s];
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
      out_metric   <= metric_now;
    end

endmodule
