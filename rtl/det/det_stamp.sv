// Time stamp of a frame time against the newest sixteen pulse records.
module det_stamp (
  input  logic        clk,

  input  logic        in_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [23:0] in_frame,          // stamped modulo 2**21 frames
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [4:0]  in_r,              // 0..23, 1/24 of a frame

  input  logic [64:0] pulse_new,         // {P, m_P, hold}
  input  logic [64:0] pulse_old,
  input  logic        pulse_old_valid,

  output logic        out_valid,
  output logic [31:0] out_pulse,
  output logic [31:0] out_pair,
  output logic [7:0]  out_fraction,
  output logic        out_hold
);

  localparam int RECORDS = 16;

  // Frame f stands for pair 2048 f - 14465 = 2048 (f - 8) + 1919.
  localparam logic [10:0] PAIR_LOW = 11'd1919;

  // floor(65536 r / 3) for r = 0..23
  function automatic logic [18:0] step_of(input logic [4:0] r);
    logic [18:0] value;
    value = 19'd0;
    for (int k = 0; k < 24; k++)
      if (r == 5'(k)) value = 19'((k * 65536) / 3);
    return value;
  endfunction

  // The valid strobe has no reset port; it starts clear and follows
  // in_valid by two cycles, so a det reset upstream empties it in two cycles.
  logic [1:0] valid_pipe;

  initial valid_pipe = 2'b00;

  always_ff @(posedge clk)
    valid_pipe <= {valid_pipe[0], in_valid};

  assign out_valid = valid_pipe[1];

  // RECORD HISTORY
  // The history follows the two newest records on the ports. A new count
  // whose older record is the newest kept shifts in, one with the newest's
  // count replaces it, and any other pair starts the history again from the
  // two, as after a reset of the crossing. Without an older record the
  // newest is kept alone (dsp reset, or the first record after a det reset).
  // An update waits while in_valid is high, so the history cannot move
  // between the two stages of a stamp.
  logic [64:0]        history [RECORDS];
  logic [RECORDS-1:0] kept;

  logic same_newest, same_count, older_is_newest, older_is_second;

  assign same_newest     = pulse_new == history[0];
  assign same_count      = pulse_new[64:33] == history[0][64:33];
  assign older_is_newest = pulse_old == history[0];
  assign older_is_second = kept[1] && pulse_old == history[1];

  always_ff @(posedge clk)
    if (!in_valid) begin
      if (!pulse_old_valid) begin
        history[0] <= pulse_new;
        kept       <= RECORDS'(1);
      end else if (older_is_second && (same_newest || same_count)) begin
        history[0] <= pulse_new;
      end else if (older_is_newest && !same_count) begin
        history[0] <= pulse_new;
        for (int k = 1; k < RECORDS; k++)
          history[k] <= history[k - 1];
        kept <= {kept[RECORDS-2:0], 1'b1};
      end else begin
        history[0] <= pulse_new;
        history[1] <= pulse_old;
        kept       <= RECORDS'(3);
      end
    end

  // DISTANCE TO EACH MARKER
  // The oldest kept record passes by rule, which makes the select one
  // priority pick. It is split at the register: the first record that
  // passes in each group of four is found here, the first group later.
  localparam int GROUPS = RECORDS / 4;

  logic [31:0]        frame_pair;
  logic [31:0]        w [RECORDS];
  logic [RECORDS-1:0] pass, group_first;
  logic [GROUPS-1:0]  group_pass;

  assign frame_pair = {in_frame[20:0] - 21'd8, PAIR_LOW};

  always_comb begin
    for (int k = 0; k < RECORDS; k++) begin
      w[k]    = frame_pair - history[k][32:1];
      pass[k] = kept[k] && (!w[k][31] || k == RECORDS - 1 || !kept[(k + 1) % RECORDS]);
    end
    for (int k = 0; k < RECORDS; k++) begin
      group_first[k] = pass[k];
      for (int j = 0; j < RECORDS; j++)
        if (j / 4 == k / 4 && j < k) group_first[k] = group_first[k] && !pass[j];
    end
    for (int g = 0; g < GROUPS; g++)
      group_pass[g] = pass[4 * g] || pass[4 * g + 1] || pass[4 * g + 2] || pass[4 * g + 3];
  end

  logic [31:0]        distance [RECORDS];
  logic [RECORDS-1:0] first_in_group;
  logic [GROUPS-1:0]  passing_group;
  logic [18:0]        step;

  always_ff @(posedge clk) begin
    for (int k = 0; k < RECORDS; k++)
      distance[k] <= w[k];
    first_in_group <= group_first;
    passing_group  <= group_pass;
    step           <= step_of(in_r);
  end

  // RECORD SELECT
  // The history holds still for this stage, so the records are those the
  // distances were taken from.
  logic [RECORDS-1:0] chosen;

  always_comb
    for (int k = 0; k < RECORDS; k++) begin
      chosen[k] = first_in_group[k];
      for (int g = 0; g < GROUPS; g++)
        if (g < k / 4) chosen[k] = chosen[k] && !passing_group[g];
    end

  // STAMP
  // One record is chosen, so the selects are plain AND-OR trees. v = 256 w
  // + step has zero low bits in its first term.
  logic [31:0] distance_pick, pulse_pick;
  logic        hold_pick;

  always_comb begin
    distance_pick = '0;
    pulse_pick    = '0;
    hold_pick     = 1'b0;
    for (int k = 0; k < RECORDS; k++) begin
      distance_pick = distance_pick | (distance[k] & {32{chosen[k]}});
      pulse_pick    = pulse_pick | (history[k][64:33] & {32{chosen[k]}});
      hold_pick     = hold_pick | (history[k][0] && chosen[k]);
    end
  end

  always_ff @(posedge clk) begin
    out_pulse    <= pulse_pick;
    out_pair     <= distance_pick + 32'(step[18:8]);
    out_fraction <= step[7:0];
    out_hold     <= hold_pick;
  end

  // SIMULATION CHECKS
`ifndef SYNTHESIS
  always @(posedge clk)
    if (valid_pipe[0] && $countones(chosen) != 1)
      $error("det_stamp: %0d records chosen", $countones(chosen));
`endif

endmodule
