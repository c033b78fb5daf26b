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
  localparam int GROUPS  = RECORDS / 4;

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

  // w = 2048 (f - 8) + 1919 - m_P is below 2**31 exactly when the 21-bit
  // difference of f and this key is, with one borrow from the low 11 bits.
  function automatic logic [20:0] key_of(input logic [31:0] marker);
    return marker[31:11] + 21'(marker[10:0] > PAIR_LOW) + 21'd8;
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
  //
  // The two newest records stay in flops for the port compares. Older ones
  // go into a ring in LUT RAM, one write a shift, and only their keys are
  // kept in flops for the sixteen tests.
  logic [64:0]        newest, second;
  logic [20:0]        key [RECORDS];
  logic [RECORDS-1:0] kept;
  logic [3:0]         ring_top;          // slot of the third newest

  logic [64:0] ring [RECORDS];
  logic        ring_we;
  logic [3:0]  ring_slot;

  // Any start slot serves, and the initial value only keeps four-state
  // simulation out of X.
  initial ring_top = 4'd0;

  // The history moves every second cycle. The records on the ports are
  // taken into flops of this stamp in one cycle, compared with the history
  // in the next, and the history moves at the end of the one after, from
  // the registered compares and the records they were made on. The ports
  // change only at a new pulse, so the two cycles cost nothing, and the
  // 65-bit compares and the route from the ports each get a cycle of their own.
  logic        phase;                    // high in the compare cycle
  logic [64:0] record_new, record_old;
  logic        record_old_valid;

  initial phase = 1'b0;

  always_ff @(posedge clk)
    phase <= !phase;

  // A copy in each stamp, which synthesis would otherwise share between them.
  (* keep *) always_ff @(posedge clk)
    if (!phase) begin
      record_new       <= pulse_new;
      record_old       <= pulse_old;
      record_old_valid <= pulse_old_valid;
    end

  logic same_newest, same_count, older_is_newest, older_is_second, shift_in;

  always_ff @(posedge clk)
    if (phase) begin
      same_newest     <= record_new == newest;
      same_count      <= record_new[64:33] == newest[64:33];
      older_is_newest <= record_old == newest;
      older_is_second <= kept[1] && record_old == second;
    end

  assign shift_in  = record_old_valid && !(older_is_second && (same_newest || same_count)) &&
                     older_is_newest && !same_count;

  assign ring_we   = !phase && !in_valid && shift_in;
  assign ring_slot = ring_top + 4'd1;

  always_ff @(posedge clk)
    if (ring_we) ring[ring_slot] <= second;

  always_ff @(posedge clk)
    if (!phase && !in_valid) begin
      newest <= record_new;
      key[0] <= key_of(record_new[32:1]);
      if (!record_old_valid) begin
        kept <= RECORDS'(1);
      end else if (older_is_second && (same_newest || same_count)) begin
      end else if (shift_in) begin
        second <= newest;
        for (int k = 1; k < RECORDS; k++)
          key[k] <= key[k - 1];
        kept     <= {kept[RECORDS-2:0], 1'b1};
        ring_top <= ring_slot;
      end else begin
        second <= record_old;
        key[1] <= key_of(record_old[32:1]);
        kept   <= RECORDS'(3);
      end
    end

  // DISTANCE TO EACH MARKER
  // The oldest kept record passes by rule, which makes the select one
  // priority pick. It is split at the register: the first record that
  // passes in each group of four is found here, with its ring slot, and
  // the first group later.
  logic [20:0]        difference [RECORDS];
  logic [RECORDS-1:0] pass;
  logic [GROUPS-1:0]  group_pass;
  logic [1:0]         group_first [GROUPS];

  always_comb begin
    for (int k = 0; k < RECORDS; k++) begin
      difference[k] = in_frame[20:0] - key[k];
      pass[k]       = kept[k] && (!difference[k][20] || k == RECORDS - 1 || !kept[(k + 1) % RECORDS]);
    end
    for (int g = 0; g < GROUPS; g++) begin
      group_pass[g]  = pass[4 * g] || pass[4 * g + 1] || pass[4 * g + 2] || pass[4 * g + 3];
      group_first[g] = pass[4 * g] ? 2'd0 : pass[4 * g + 1] ? 2'd1 : pass[4 * g + 2] ? 2'd2 : 2'd3;
    end
  end

  logic [GROUPS-1:0] passing_group;
  logic [3:0]        group_slot [GROUPS];
  logic [1:0]        first_of_newest;    // first passing record of group 0
  logic [31:0]       base;               // pair of the frame time with the step's whole pairs
  logic [7:0]        fraction;

  logic [18:0] step;
  assign step = step_of(in_r);

  always_ff @(posedge clk) begin
    passing_group   <= group_pass;
    first_of_newest <= group_first[0];
    // record k lies in ring slot ring_top + 2 - k
    for (int g = 0; g < GROUPS; g++)
      group_slot[g] <= ring_top + 4'd2 - 4'(4 * g) - 4'(group_first[g]);
    base     <= {in_frame[20:0] - 21'd8, PAIR_LOW} + 32'(step[18:8]);
    fraction <= step[7:0];
  end

  // RECORD SELECT
  // The history holds still for this stage, so the records are those the
  // tests were made on.
  logic [3:0]  pick_slot;
  logic [64:0] ring_pick, record;

  always_comb begin
    pick_slot = group_slot[3];
    for (int g = GROUPS - 2; g >= 0; g--)
      if (passing_group[g]) pick_slot = group_slot[g];
  end

  assign ring_pick = ring[pick_slot];

  always_comb
    if (passing_group[0] && first_of_newest == 2'd0)      record = newest;
    else if (passing_group[0] && first_of_newest == 2'd1) record = second;
    else                                                  record = ring_pick;

  // STAMP
  // The outputs hold from one stamp to the next, so a user may read them late.
  always_ff @(posedge clk)
    if (valid_pipe[0]) begin
      out_pulse    <= record[64:33];
      out_pair     <= base - record[32:1];
      out_fraction <= fraction;
      out_hold     <= record[0];
    end

  // SIMULATION CHECKS
`ifndef SYNTHESIS
  always @(posedge clk)
    if (valid_pipe[0] && passing_group == '0)
      $error("det_stamp: no record chosen");
`endif

endmodule
