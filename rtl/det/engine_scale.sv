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
  // Two block RAMs read near the end of the slot before the step, whose output
  // registers hold the state for the step: {gain A, half exponent A, gain B},
  // written at init, and {half exponent B, peak msb, K, sd}, written at init
  // and by the scan. The scan keeps only the msb of its peak, because K and sd
  // depend on nothing else and the msb of a maximum is the maximum of the msbs.
  (* ram_style = "block" *) logic [32:0] gain_mem [16];
  (* ram_style = "block" *) logic [19:0] scan_mem [16];
  logic [32:0] gain_state;
  logic [19:0] scan_state;

  // The gains are read a cycle early, so that -G is ready for the first product.
  always_ff @(posedge clk) begin
    if (cycle == 5'd22) gain_state <= gain_mem[next_context];
    if (slot_end)       scan_state <= scan_mem[next_context];
  end

  logic [12:0]        gain_a, gain_b;
  logic signed [6:0]  half_a, half_b;
  logic [4:0]         peak_top;
  logic [3:0]         shift_k, round_sd;

  assign {gain_a, half_a, gain_b}              = gain_state;
  assign {half_b, peak_top, shift_k, round_sd} = scan_state;

  logic [3:0] issue, drain;
  logic       issue_on, drain_on;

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

  // One decoder takes floor A in cycle 2 and floor B in cycle 3, and the table
  // answers for A in cycle 5 and for B in cycle 6. The floor code is taken by
  // the stage's own product count, away from the engine's cycle counter.
  logic [15:0]       floor_decoded;
  logic [6:0]        half_a_new, half_b_new;
  logic [8:0]        rom_address;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0]       rom_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [12:0]       gain_a_new, gain_b_new;

  // The table's lines carry 16 bits, of which G uses 13.
  (* ram_style = "block" *) logic [15:0] gain_rom [0:383];
  initial $readmemh(GAIN_FILE, gain_rom);

  logic [15:0] floor_code;
  logic [8:0]  floor_mantissa;

  assign floor_decoded = decode_floor(floor_code);

  always_ff @(posedge clk) begin
    floor_code     <= issue[1] ? word[1][15:0] : word[0][15:0];
    if (cycle == 5'd2) half_a_new <= floor_decoded[15:9];
    if (cycle == 5'd3) half_b_new <= floor_decoded[15:9];
    floor_mantissa <= floor_decoded[8:0];
    rom_address    <= floor_mantissa - 9'd128;
    rom_data       <= gain_rom[rom_address];
    if (cycle == 5'd5) gain_a_new <= rom_data[12:0];
    if (cycle == 5'd6) gain_b_new <= rom_data[12:0];
  end

  // PRODUCTS
  // Product j is I (j even) or Q of word j / 2, words 0 to 7 in every pass.
  // Its operands enter in cycle j and it is read in cycle j + 3. The scan
  // takes -G for a negative mantissa, so that its products are |I G|.
  logic [17:0] operand_a, operand_b;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [35:0] product;                     // within 29 bits
  /* verilator lint_on UNUSEDSIGNAL */
  logic [17:0] negated_a, negated_b;

  always_ff @(posedge clk) begin
    negated_a <= -18'(gain_a);
    negated_b <= -18'(gain_b);
  end

  engine_sequence #(.FIRST(0)) products_in_order (
    .clk(clk), .rst(rst), .slot_end(slot_end), .products(5'd16),
    .issue_on(issue_on), .issue(issue), .drain_on(drain_on), .drain(drain)
  );

  always_comb begin
    logic [15:0] mantissa;
    mantissa  = issue[0] ? word[issue[3:1]][15:0] : word[issue[3:1]][31:16];
    operand_a = 18'($signed(mantissa));
    if (scan && mantissa[15]) operand_b = issue[1] ? negated_b : negated_a;
    else                      operand_b = {5'd0, issue[1] ? gain_b : gain_a};
    if (!issue_on) begin
      operand_a = '0;
      operand_b = '0;
    end
  end

  engine_multiplier multiplier (.clk(clk), .a(operand_a), .b(operand_b), .a_held(), .product(product));

  // ROUNDING
  // The shift is 12 + e/2 + K - s (no K in the scan). Anything from 30 up leaves
  // a 29-bit product at 0 or -1 exactly as the full shift would, so it is capped.
  // Product j's word code is taken in cycle j and its shift in j + 1.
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

  // Every product lies within 29 bits. Twice the product is shifted right by
  // the amount in two steps, by 8 floor(amount / 8) and then by the rest, which
  // keeps 19 bits and whether they hold it. Halving with the carry then rounds,
  // and halving without it truncates the scan's magnitudes. The scan takes the
  // msb of a shifted magnitude as msb(|I G|) less the amount.
  function automatic logic [4:0] msb28(input logic [27:0] value);
    logic [4:0] top;
    top = 5'd0;
    for (int b = 0; b < 28; b++)
      if (value[b]) top = 5'(b);
    return top;
  endfunction

  logic [4:0]  amount_wait, amount_next;
  logic        sample_early, sample_wait, sample_next;
  logic [29:0] doubled;

  assign doubled = {product[28:0], 1'b0};

  always_ff @(posedge clk) begin
    early_code    <= code[issue[3:1]];
    early_antenna <= issue[1];
    sample_early  <= code[issue[3:1]] <= 4'd6;
    amount_wait   <= shift_amount;
    sample_wait   <= sample_early;
    amount_next   <= amount_wait;
    sample_next   <= sample_wait;
  end

  logic [25:0] coarse;
  logic        coarse_fits, coarse_sign;
  logic [4:0]  coarse_amount, coarse_top;
  logic [3:0]  coarse_slot;
  logic        coarse_on, coarse_sample, coarse_peak;

  // Words without a sample (codes 7 to 15) count as zero.
  always_ff @(posedge clk) begin
    coarse        <= 26'($signed(doubled) >>> {amount_next[4:3], 3'd0});
    coarse_fits   <= amount_next[4:3] != 2'd0 || doubled[29:26] == {4{doubled[29]}};
    coarse_sign   <= doubled[29];
    coarse_amount <= amount_next;
    coarse_top    <= msb28(product[27:0]);
    coarse_on     <= drain_on;
    coarse_slot   <= drain;
    coarse_sample <= sample_next;
    coarse_peak   <= !(in_index == LAST_FRAME_STEP && drain[3]);
  end

  function automatic logic [18:0] shift_right(input logic [25:0] value, input logic [2:0] distance);
    logic [25:0] moved;
    moved = value;
    for (int s = 2; s >= 0; s--)
      if (distance[s]) moved = 26'($signed(moved) >>> (1 << s));
    return moved[18:0];
  endfunction

  logic [18:0] shifted;
  logic        shifted_fits, shifted_sign;
  logic [4:0]  shifted_top;
  logic [3:0]  shifted_slot;
  logic        shifted_on, shifted_sample, shifted_peak;

  always_ff @(posedge clk) begin
    logic [25:0] differs;
    logic        spare;
    differs = coarse ^ {26{coarse_sign}};
    spare   = 1'b1;
    for (int b = 18; b < 26; b++)
      if (b >= 18 + int'(coarse_amount[2:0]) && differs[b]) spare = 1'b0;
    shifted        <= shift_right(coarse, coarse_amount[2:0]);
    shifted_fits   <= coarse_fits && spare;
    shifted_sign   <= coarse_sign;
    shifted_top    <= (coarse_top >= coarse_amount) ? coarse_top - coarse_amount : 5'd0;
    shifted_slot   <= coarse_slot;
    shifted_on     <= coarse_on;
    shifted_sample <= coarse_sample;
    shifted_peak   <= coarse_peak;
  end

  logic [17:0] halved;
  logic [17:0] saturated;

  assign halved = 18'((shifted + 19'(!scan)) >> 1);

  always_comb begin
    if (!shifted_sample)                      saturated = 18'd0;
    else if (!shifted_fits)                   saturated = shifted_sign ? 18'h20000 : 18'h1FFFF;
    else if (!scan && shifted == 19'h3FFFF)   saturated = 18'h1FFFF;
    else                                      saturated = halved;
  end

  // The scan covers n0 - 1 to n0 + 124, the first half of its last step.
  logic [15:0][17:0] y;
  logic [4:0]        scan_top;

  always_ff @(posedge clk) begin
    if (cycle == 5'd0) scan_top <= '0;
    if (shifted_on) begin
      y[shifted_slot] <= saturated;
      if (shifted_sample && shifted_peak && shifted_top > scan_top) scan_top <= shifted_top;
    end
  end

  // K AND sd AT THE END OF THE SCAN
  logic [4:0] top_new, top_left;
  logic [3:0] k_new, sd_new;

  always_ff @(posedge clk)
    top_new <= (in_index == 11'd0 || scan_top > peak_top) ? scan_top : peak_top;

  always_comb begin
    k_new    = (top_new >= 5'd15) ? 4'(top_new - 5'd14) : 4'd0;
    top_left = top_new - 5'(k_new);
    sd_new   = (top_left >= 5'd8) ? 4'({top_left, 1'b0} - 6'd14) : 4'd0;
  end

  // STATE UPDATE
  always_ff @(posedge clk) begin
    if (in_valid && in_kind == KIND_INIT && cycle == 5'd7) begin
      gain_mem[in_context] <= {gain_a_new, half_a_new, gain_b_new};
      scan_mem[in_context] <= {half_b_new, 13'd0};
    end
    if (in_valid && scan && !in_mark && cycle == 5'd23)
      scan_mem[in_context] <= {half_b, top_new, in_last ? k_new : shift_k, in_last ? sd_new : round_sd};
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
