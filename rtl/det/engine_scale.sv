// Engine stage 1: ring words scaled by the floor gain, and the peak scan of acquisition.
module engine_scale #(
  parameter GAIN_FILE = "rtl/gen/engine_gain.hex"
) (
  input  logic              clk,
  input  logic              rst,
  input  logic [4:0]        cycle,          // cycle within the slot
  input  logic              slot_end,

  input  logic              in_valid,
  input  logic [3:0]        in_context,
  input  logic [2:0]        in_kind,
  input  logic [10:0]       in_index,
  input  logic              in_last,
  input  logic [2:0][4:0]   in_phase,       // r_p of each path
  input  logic [7:0][35:0]  in_words,       // frame f of the first passes: A in 2f, B in 2f + 1
  input  logic              in_mark,        // a word of the step carried shift code 14
  input  logic [3:0]        next_context,   // context of the next slot's step

  output logic              out_valid,
  output logic [3:0]        out_context,
  output logic [2:0]        out_kind,
  output logic [10:0]       out_index,
  output logic              out_last,
  output logic [2:0][4:0]   out_phase,
  output logic [15:0][17:0] out_y,          // I then Q of each word
  output logic [3:0]        out_down,       // words 4 to 7 carried no sample
  output logic [3:0]        out_shift,      // K
  output logic [3:0]        out_round,      // sd

  output logic              cut_set,
  output logic              cut_clear,
  output logic [3:0]        cut_context
);

  localparam logic [2:0] KIND_INIT = 3'd0;
  localparam logic [2:0] KIND_SCAN = 3'd1;
  localparam logic [10:0] LAST_FRAME_STEP = 11'd31;

  logic scan;

  assign scan = in_kind == KIND_SCAN;

  // CONTEXT STATE
  // {gain A, half exponent A, gain B, half exponent B, peak, K, sd}
  localparam int STATE_BITS = 13 + 7 + 13 + 7 + 28 + 4 + 4;

  (* ram_style = "distributed" *) logic [STATE_BITS-1:0] state_mem [16];
  logic [STATE_BITS-1:0] state;
  logic                  state_write;
  logic [STATE_BITS-1:0] state_next;

  always_ff @(posedge clk)
    if (state_write) state_mem[in_context] <= state_next;

  // The next step's state is read in the last cycle of the slot before it, so
  // that the first product can enter in cycle 0.
  always_ff @(posedge clk)
    if (slot_end) state <= state_mem[next_context];

  logic [12:0]        gain_a, gain_b;
  logic signed [6:0]  half_a, half_b;
  logic [27:0]        peak;
  logic [3:0]         shift_k, round_sd;

  assign {gain_a, half_a, gain_b, half_b, peak, shift_k, round_sd} = state;

  // WORD FIELDS
  logic [35:0] word [8];
  logic [3:0]  code [8];

  always_comb
    for (int w = 0; w < 8; w++) begin
      word[w] = in_words[w];
      code[w] = word[w][35:32];
    end

  // FLOOR GAIN AT INIT
  // v is the f16 floor code (mantissa at its exponent, 1 for 0). With
  // L = msb(v) and e = 2 floor((L - 7) / 2), m = v >> e is the mantissa moved by
  // d = exponent - e, which stays within -2..8, so no wide shifter is needed.
  function automatic logic [3:0] msb10(input logic [9:0] value);
    logic [3:0] top;
    top = 4'd0;
    for (int b = 0; b < 10; b++)
      if (value[b]) top = 4'(b);
    return top;
  endfunction

  function automatic logic [15:0] decode_floor(input logic [15:0] floor_code);
    logic [9:0]        mantissa;
    logic [5:0]        exponent;
    logic signed [7:0] l;
    logic signed [6:0] half;
    logic signed [7:0] move;
    logic [8:0]        m;
    if (floor_code[9:0] == 10'd0) begin
      mantissa = 10'd1;
      exponent = 6'd0;
    end else begin
      mantissa = floor_code[9:0];
      exponent = floor_code[15:10];
    end
    l    = 8'(msb10(mantissa)) + 8'(exponent);
    half = 7'((l - 8'sd7) >>> 1);
    move = 8'(exponent) - 8'(2 * half);
    m    = (move >= 0) ? 9'(18'(mantissa) << move[3:0]) : 9'(18'(mantissa) >> (-move));
    return {half, m};                         // e/2 and m
  endfunction

  // Both floors are decoded in cycle 1, and the table is read for A in cycle 3
  // and for B in cycle 4 from a registered address.
  logic [15:0]       floor_a, floor_b;
  logic [8:0]        rom_address;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0]       rom_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [12:0]       gain_a_new, gain_b_new;

  // The table's lines carry 16 bits, of which G uses 13.
  (* ram_style = "block" *) logic [15:0] gain_rom [0:383];
  initial $readmemh(GAIN_FILE, gain_rom);

  always_ff @(posedge clk) begin
    if (cycle == 5'd1) begin
      floor_a <= decode_floor(word[0][15:0]);
      floor_b <= decode_floor(word[1][15:0]);
    end
    if (cycle == 5'd2) rom_address <= floor_a[8:0] - 9'd128;
    if (cycle == 5'd3) rom_address <= floor_b[8:0] - 9'd128;
    rom_data <= gain_rom[rom_address];
    if (cycle == 5'd4) gain_a_new <= rom_data[12:0];
    if (cycle == 5'd5) gain_b_new <= rom_data[12:0];
  end

  // PRODUCTS
  // Product j is I (j even) or Q of word j / 2, words 0 to 7 in every pass.
  // Its operands enter in cycle j and it is read in cycle j + 3.
  logic [17:0] operand_a, operand_b;
  logic [35:0] product;
  logic [3:0]  issue, drain;
  logic        issue_on, drain_on;

  engine_sequence #(.FIRST(0)) products_in_order (
    .clk(clk), .rst(rst), .slot_end(slot_end), .products(5'd16),
    .issue_on(issue_on), .issue(issue), .drain_on(drain_on), .drain(drain)
  );

  always_comb begin
    logic [15:0] mantissa;
    mantissa  = issue[0] ? word[issue[3:1]][15:0] : word[issue[3:1]][31:16];
    operand_a = {{2{mantissa[15]}}, mantissa};
    operand_b = {5'd0, issue[1] ? gain_b : gain_a};
    if (!issue_on) begin
      operand_a = '0;
      operand_b = '0;
    end
  end

  engine_multiplier multiplier (.clk(clk), .a(operand_a), .b(operand_b), .a_held(), .product(product));

  // ROUNDING
  // The shift is 12 + e/2 + K - s (no K in the scan). Anything from 30 up leaves
  // a 29-bit product at 0 or -1 exactly as the full shift would, so it is capped.
  // Product j's word code is taken in cycle j, its shift in j + 1 and its
  // rounding half in j + 2, a cycle before the product.
  logic [3:0]        early_code;
  logic              early_antenna;
  logic signed [7:0] base_a, base_b;
  logic signed [8:0] shift_full;
  logic [4:0]        shift_amount;

  // 12 + e/2 + K of each antenna, fixed for the slot and taken in cycle 0
  always_ff @(posedge clk) begin
    base_a <= 8'sd12 + 8'(half_a) + (scan ? 8'sd0 : 8'($signed({1'b0, shift_k})));
    base_b <= 8'sd12 + 8'(half_b) + (scan ? 8'sd0 : 8'($signed({1'b0, shift_k})));
  end

  always_comb begin
    shift_full = 9'(early_antenna ? base_b : base_a) - 9'({5'd0, early_code});
    if (shift_full > 9'sd30)     shift_amount = 5'd30;
    else if (shift_full < 9'sd1) shift_amount = 5'd1;
    else                         shift_amount = shift_full[4:0];
  end

  logic [4:0]         amount_wait, amount_next;
  logic [35:0]        half_next;
  logic               sample_early, sample_wait, sample_next;
  logic signed [35:0] sum_hold;
  logic [4:0]         amount_hold;
  logic [3:0]         slot_hold;
  logic               hold_on, hold_sample, hold_peak;

  // Words without a sample (codes 7 to 15) count as zero.
  always_ff @(posedge clk) begin
    early_code    <= code[issue[3:1]];
    early_antenna <= issue[1];
    sample_early  <= code[issue[3:1]] <= 4'd6;
    amount_wait   <= shift_amount;
    sample_wait   <= sample_early;
    amount_next   <= amount_wait;
    half_next     <= 36'd1 << (amount_wait - 5'd1);
    sample_next   <= sample_wait;

    hold_on     <= drain_on;
    slot_hold   <= drain;
    amount_hold <= amount_next;
    hold_sample <= sample_next;
    hold_peak   <= !(in_index == LAST_FRAME_STEP && drain[3]);
    if (scan) sum_hold <= product[35] ? -$signed(product) : $signed(product);
    else      sum_hold <= $signed(product) + $signed(half_next);
  end

  logic signed [35:0] shifted;
  logic [3:0]         shifted_slot;
  logic               shifted_on, shifted_sample, shifted_peak;
  logic [17:0]        saturated;

  always_ff @(posedge clk) begin
    shifted        <= sum_hold >>> amount_hold;
    shifted_slot   <= slot_hold;
    shifted_on     <= hold_on;
    shifted_sample <= hold_sample;
    shifted_peak   <= hold_peak;
  end

  always_comb begin
    if (!shifted_sample)             saturated = 18'd0;
    else if (shifted > 36'sd131071)  saturated = 18'h1FFFF;
    else if (shifted < -36'sd131072) saturated = 18'h20000;
    else                             saturated = shifted[17:0];
  end

  // The scan covers n0 - 1 to n0 + 124, the first half of its last step.
  logic [15:0][17:0] y;
  logic [27:0]       scan_peak;

  always_ff @(posedge clk) begin
    if (cycle == 5'd0) scan_peak <= '0;
    if (shifted_on) begin
      y[shifted_slot] <= saturated;
      if (shifted_sample && shifted_peak && shifted[27:0] > scan_peak) scan_peak <= shifted[27:0];
    end
  end

  // K AND sd AT THE END OF THE SCAN
  function automatic logic [4:0] msb28(input logic [27:0] value);
    logic [4:0] top;
    top = 5'd0;
    for (int b = 0; b < 28; b++)
      if (value[b]) top = 5'(b);
    return top;
  endfunction

  // The new peak, its msb, then K and sd, a cycle each from cycle 21.
  logic [27:0] peak_new;
  logic [3:0]  k_new;
  logic [4:0]  peak_top, top_left;
  logic [3:0]  sd_new;

  always_ff @(posedge clk) begin
    peak_new <= (in_index == 11'd0 || scan_peak > peak) ? scan_peak : peak;
    peak_top <= msb28(peak_new);
  end

  always_comb begin
    k_new    = (peak_top >= 5'd15) ? 4'(peak_top - 5'd14) : 4'd0;
    top_left = peak_top - 5'(k_new);
    sd_new   = (top_left >= 5'd8) ? 4'({top_left, 1'b0} - 6'd14) : 4'd0;
  end

  // STATE UPDATE
  always_comb begin
    state_write = 1'b0;
    state_next  = state;
    if (in_valid && in_kind == KIND_INIT && cycle == 5'd7) begin
      state_write = 1'b1;
      state_next  = {gain_a_new, 7'(floor_a[15:9]), gain_b_new, 7'(floor_b[15:9]), 28'd0, 4'd0, 4'd0};
    end else if (in_valid && scan && !in_mark && cycle == 5'd23) begin
      state_write = 1'b1;
      state_next  = {gain_a, half_a, gain_b, half_b, peak_new,
                     in_last ? k_new : shift_k, in_last ? sd_new : round_sd};
    end
  end

  // OUTPUT
  assign cut_set     = slot_end && in_valid && in_kind != KIND_INIT && in_mark;
  assign cut_clear   = slot_end && in_valid && in_kind == KIND_INIT;
  assign cut_context = in_context;

  always_ff @(posedge clk or posedge rst)
    if (rst)           out_valid <= 1'b0;
    else if (slot_end) out_valid <= in_valid && !(in_kind != KIND_INIT && in_mark);

  always_ff @(posedge clk)
    if (slot_end) begin
      out_context <= in_context;
      out_kind    <= in_kind;
      out_index   <= in_index;
      out_last    <= in_last;
      out_phase   <= in_phase;
      out_y       <= y;
      out_shift   <= shift_k;
      out_round   <= round_sd;
      for (int w = 0; w < 4; w++) out_down[w] <= code[4 + w] > 4'd6 && code[4 + w] != 4'd14;
    end

endmodule
