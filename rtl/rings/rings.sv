// Ring writer, the 64-EBR ring store and the frame count crossing into det_clk.
module rings (
  input  logic               dsp_clk,
  input  logic               dsp_rst,
  input  logic               det_clk,
  input  logic               det_rst,

  input  logic               a_valid,
  input  logic [8:0]         a_bin,
  input  logic signed [21:0] a_i,
  input  logic signed [21:0] a_q,
  input  logic [23:0]        a_frame,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic               a_first,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic               a_up,

  input  logic               b_valid,
  input  logic [8:0]         b_bin,
  input  logic signed [21:0] b_i,
  input  logic signed [21:0] b_q,
  input  logic [23:0]        b_frame,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic               b_first,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic               b_up,

  input  logic [13:0]        map [16],

  output logic               word_valid,
  output logic [3:0]         word_entry,
  output logic               word_antenna,
  output logic [23:0]        word_frame,
  output logic [35:0]        word_data,
  output logic [21:0]        word_i,
  output logic [21:0]        word_q,

  input  logic [13:0]        rd_addr_a,
  input  logic [13:0]        rd_addr_b,
  output logic [35:0]        rd_data_a,
  output logic [35:0]        rd_data_b,
  output logic [23:0]        ring_frame
);

  // STREAM INPUT
  // The channelizers strobe A and B on alternate even cycles, so one
  // register stage carries both.
  logic               in_valid;
  logic               in_antenna;
  logic               in_last;
  logic               in_up;
  logic [8:0]         in_bin;
  logic signed [21:0] in_i, in_q;
  logic [23:0]        in_frame;
  logic [13:0]        map_q [16];

  always_ff @(posedge dsp_clk) begin
    if (dsp_rst) in_valid <= 1'b0;
    else         in_valid <= a_valid | b_valid;
    in_antenna <= b_valid;
    in_last    <= b_valid && b_bin == 9'd511;
    in_up      <= b_valid ? b_up    : a_up;
    in_bin     <= b_valid ? b_bin   : a_bin;
    in_i       <= b_valid ? b_i     : a_i;
    in_q       <= b_valid ? b_q     : a_q;
    in_frame   <= b_valid ? b_frame : a_frame;
    for (int e = 0; e < 16; e++)
      map_q[e] <= map[e];
  end

  // BIN MATCH
  // An entry whose map changed since the frame began is marked in it and
  // matches nothing more, because a second bin stored under it would replace
  // the sample that other entries already point to.
  logic [15:0]        match;
  logic [15:0]        marked_next;          // mark_pending of the next cycle
  logic               cap_antenna;
  logic               cap_last;
  logic               cap_up;
  logic               cap_parity;
  logic signed [21:0] cap_i, cap_q;
  logic [23:0]        cap_frame;

  always_ff @(posedge dsp_clk) begin
    for (int e = 0; e < 16; e++)
      match[e] <= in_valid && map_q[e][8:0] == in_bin && !marked_next[e];
    if (dsp_rst) cap_last <= 1'b0;
    else         cap_last <= in_valid && in_last;
    cap_antenna <= in_antenna;
    cap_up      <= in_up;
    cap_parity  <= in_frame[0];
    cap_i       <= in_i;
    cap_q       <= in_q;
    cap_frame   <= in_frame;
  end

  // CAPTURE BUFFER
  // A sample is stored once, under the lowest entry that names its bin, and
  // every matching entry records that entry as its source. The buffer holds
  // two frames, so frame f is read out while frame f + 1 arrives.
  logic [3:0]  lowest;
  logic [3:0]  source [64];                 // {antenna, parity, entry}
  logic [44:0] capture_word;

  (* ram_style = "distributed" *) logic [44:0] capture_mem [64];

  always_comb begin
    lowest = 4'd0;
    for (int e = 15; e >= 0; e--)
      if (match[e]) lowest = 4'(e);
  end

  assign capture_word = {cap_up, cap_i, cap_q};

  always_ff @(posedge dsp_clk)
    if (match != 16'd0)
      capture_mem[{cap_parity, cap_antenna, lowest}] <= capture_word;

  always_ff @(posedge dsp_clk)
    for (int j = 0; j < 64; j++)
      if (match[j % 16] && cap_antenna == (j >= 32) && cap_parity == ((j / 16) % 2 == 1))
        source[j] <= lowest;

  // MAP MARKS
  // A change seen up to the cycle in which frame f's read-out starts marks
  // frame f. Later captures already use the new map.
  logic [13:0] map_prev [16];
  logic [15:0] changed;
  logic [15:0] mark_pending;
  logic [15:0] mark_frame;
  logic        start;

  assign start = cap_last;

  always_comb
    for (int e = 0; e < 16; e++)
      changed[e] = map_q[e] != map_prev[e];

  assign marked_next = start ? 16'd0 : mark_pending | changed;

  always_ff @(posedge dsp_clk) begin
    for (int e = 0; e < 16; e++)
      map_prev[e] <= map_q[e];
    if (dsp_rst) begin
      mark_pending <= '0;
      mark_frame   <= '0;
    end else if (start) begin
      mark_frame   <= mark_pending | changed;
      mark_pending <= '0;
    end else begin
      mark_pending <= mark_pending | changed;
    end
  end

  // READ-OUT SEQUENCE
  logic        out_active;
  logic [4:0]  out_index;                   // {entry, antenna}
  logic        out_parity;
  logic [23:0] out_frame;

  always_ff @(posedge dsp_clk)
    if (dsp_rst) begin
      out_active <= 1'b0;
      out_index  <= '0;
      out_parity <= 1'b0;
      out_frame  <= '0;
    end else if (start) begin
      out_active <= 1'b1;
      out_index  <= '0;
      out_parity <= cap_frame[0];
      out_frame  <= cap_frame;
    end else if (out_active) begin
      out_index <= out_index + 5'd1;
      if (out_index == 5'd31)
        out_active <= 1'b0;
    end

  // STAGE 1: SOURCE LOOKUP
  logic        s1_valid, s1_last, s1_antenna, s1_parity;
  logic [3:0]  s1_entry, s1_source;

  always_ff @(posedge dsp_clk) begin
    if (dsp_rst) s1_valid <= 1'b0;
    else         s1_valid <= out_active;
    s1_last    <= out_index == 5'd31;
    s1_entry   <= out_index[4:1];
    s1_antenna <= out_index[0];
    s1_parity  <= out_parity;
    s1_source  <= source[{out_index[0], out_parity, out_index[4:1]}];
  end

  // STAGE 2: SAMPLE READ
  logic               s2_valid, s2_last, s2_antenna, s2_up, s2_mark;
  logic [3:0]         s2_entry;
  logic signed [21:0] s2_i, s2_q;

  always_ff @(posedge dsp_clk) begin
    if (dsp_rst) s2_valid <= 1'b0;
    else         s2_valid <= s1_valid;
    s2_last    <= s1_last;
    s2_entry   <= s1_entry;
    s2_antenna <= s1_antenna;
    s2_mark    <= mark_frame[s1_entry];
    {s2_up, s2_i, s2_q} <= capture_mem[{s1_parity, s1_antenna, s1_source}];
  end

  // STAGE 3: ROUNDED CANDIDATES
  // rnd(x, s) fits 16 bits exactly when x + 2**(s-1) has equal bits from
  // bit 15 + s up, so each shift costs one increment and no compare. At
  // s = 6 the mantissa saturates instead.
  function automatic logic signed [22:0] biased(input logic signed [21:0] x, input int s);
    return (s == 0) ? 23'(x) : 23'(x) + (23'sd1 <<< (s - 1));
  endfunction

  function automatic logic top_equal(input logic signed [22:0] y, input int s);
    logic [22:0] bits;
    bits = y >>> (15 + s);
    return bits == '0 || bits == '1;
  endfunction

  function automatic logic [15:0] saturated(input logic signed [22:0] y);
    if (top_equal(y, 6)) return y[21:6];
    return y[22] ? 16'h8000 : 16'h7FFF;
  endfunction

  logic               s3_valid, s3_last, s3_antenna, s3_up, s3_mark;
  logic [3:0]         s3_entry;
  logic signed [21:0] s3_i, s3_q;
  logic [6:0]         s3_fit;
  logic [6:0][15:0]   s3_round_i, s3_round_q;

  always_ff @(posedge dsp_clk) begin
    if (dsp_rst) s3_valid <= 1'b0;
    else         s3_valid <= s2_valid;
    s3_last    <= s2_last;
    s3_entry   <= s2_entry;
    s3_antenna <= s2_antenna;
    s3_up      <= s2_up;
    s3_mark    <= s2_mark;
    s3_i       <= s2_i;
    s3_q       <= s2_q;
    for (int s = 0; s < 6; s++) begin
      s3_fit[s]     <= top_equal(biased(s2_i, s), s) && top_equal(biased(s2_q, s), s);
      s3_round_i[s] <= 16'(biased(s2_i, s) >>> s);
      s3_round_q[s] <= 16'(biased(s2_q, s) >>> s);
    end
    s3_fit[6]     <= 1'b1;
    s3_round_i[6] <= saturated(biased(s2_i, 6));
    s3_round_q[6] <= saturated(biased(s2_q, 6));
  end

  // STAGE 4: RING WORD
  logic [2:0]  shift_choice;
  logic [35:0] ring_word;

  always_comb begin
    shift_choice = 3'd6;
    for (int s = 5; s >= 0; s--)
      if (s3_fit[s]) shift_choice = 3'(s);
  end

  always_comb
    if (!s3_up)       ring_word = {4'd15, 32'd0};
    else if (s3_mark) ring_word = {4'd14, 32'd0};
    else              ring_word = {1'b0, shift_choice, s3_round_i[shift_choice], s3_round_q[shift_choice]};

  logic word_last;

  always_ff @(posedge dsp_clk) begin
    if (dsp_rst) begin
      word_valid <= 1'b0;
      word_last  <= 1'b0;
    end else begin
      word_valid <= s3_valid;
      word_last  <= s3_valid && s3_last;
    end
    word_entry   <= s3_entry;
    word_antenna <= s3_antenna;
    word_frame   <= out_frame;
    word_data    <= ring_word;
    word_i       <= s3_i;
    word_q       <= s3_q;
  end

  // RING STORE
  // Each pair of rings is one 2,048 x 36 memory, four EBR in 2,048 x 9
  // mode, written on dsp_clk and read on det_clk. An antenna's eight pairs
  // form its 16,384-word read port behind an 8-way select.
  logic [7:0][35:0] read_a, read_b;
  logic [2:0]       select_a, select_b;

  for (genvar pair = 0; pair < 8; pair++) begin : g_ring
    (* ram_style = "block" *) logic [35:0] ring_a [2048];
    (* ram_style = "block" *) logic [35:0] ring_b [2048];

    always_ff @(posedge dsp_clk)
      if (word_valid && !word_antenna && word_entry[3:1] == 3'(pair))
        ring_a[{word_entry[0], word_frame[9:0]}] <= word_data;

    always_ff @(posedge dsp_clk)
      if (word_valid && word_antenna && word_entry[3:1] == 3'(pair))
        ring_b[{word_entry[0], word_frame[9:0]}] <= word_data;

    logic [35:0] out_a, out_b;

    always_ff @(posedge det_clk) begin
      out_a <= ring_a[rd_addr_a[10:0]];
      out_b <= ring_b[rd_addr_b[10:0]];
    end

    assign read_a[pair] = out_a;
    assign read_b[pair] = out_b;
  end

  always_ff @(posedge det_clk) begin
    select_a  <= rd_addr_a[13:11];
    select_b  <= rd_addr_b[13:11];
    rd_data_a <= read_a[select_a];
    rd_data_b <= read_b[select_b];
  end

  // FRAME COUNT
  // The count steps by one, so its Gray code changes one bit at a time and
  // the det side can take each bit through its own synchronizer. The first
  // frame after a reset is the exception.
  logic [23:0] ring_count;
  logic [23:0] ring_gray;

  always_ff @(posedge dsp_clk)
    if (dsp_rst) begin
      ring_count <= '0;
      ring_gray  <= '0;
    end else begin
      if (word_last)
        ring_count <= word_frame + 24'd1;
      ring_gray <= ring_count ^ (ring_count >> 1);
    end

  // FRAME COUNT IN DET_CLK
  // A value is taken only when two samples agree, because the jump to the
  // first frame after a dsp reset changes several bits at once and they may
  // arrive a cycle apart.
  logic [23:0] gray_seen, gray_last;
  logic [23:0] count_seen;

  for (genvar b = 0; b < 24; b++) begin : g_gray_sync
    sync_bit gray_sync (.clk(det_clk), .rst(det_rst), .d(ring_gray[b]), .q(gray_seen[b]));
  end

  always_comb
    for (int b = 0; b < 24; b++)
      count_seen[b] = ^(gray_seen >> b);

  always_ff @(posedge det_clk or posedge det_rst)
    if (det_rst) begin
      gray_last  <= '0;
      ring_frame <= '0;
    end else begin
      gray_last <= gray_seen;
      if (gray_seen == gray_last)
        ring_frame <= count_seen;
    end

  // SIMULATION CHECKS
`ifndef SYNTHESIS
  always @(posedge dsp_clk)
    if (!dsp_rst) begin
      if (a_valid && b_valid)
        $error("rings: antenna A and B strobes in the same cycle");
      if (start && out_active)
        $error("rings: frame %0d ends while the last one is still read out", cap_frame);
    end
`endif

endmodule
