// Time stamp of a frame time against the two newest pulse records.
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

  // Frame f stands for pair 2048 f - 14465 = 2048 (f - 8) + 1919.
  localparam logic [10:0] PAIR_LOW = 11'd1919;

  // floor(65536 r / 3) for r = 0..23
  function automatic logic [18:0] step_of(input logic [4:0] r);
    return 19'((32'(r) * 32'd65536) / 32'd3);
  endfunction

  // The valid strobe has no reset port; it starts clear and follows
  // in_valid by two cycles, so a det reset upstream empties it in two cycles.
  logic [1:0] valid_pipe;

  initial valid_pipe = 2'b00;

  always_ff @(posedge clk)
    valid_pipe <= {valid_pipe[0], in_valid};

  assign out_valid = valid_pipe[1];

  // DISTANCE TO EACH MARKER
  logic [31:0] frame_pair;
  logic [31:0] w_new, w_old;

  assign frame_pair = {in_frame[20:0] - 21'd8, PAIR_LOW};

  logic        pick_old;
  logic [31:0] dist_new, dist_old;
  logic [18:0] step;
  logic        use_old;
  logic [31:0] pulse_pick;
  logic        hold_pick;

  assign w_new    = frame_pair - pulse_new[32:1];
  assign w_old    = frame_pair - pulse_old[32:1];
  assign pick_old = w_new[31] && pulse_old_valid;

  always_ff @(posedge clk) begin
    dist_new   <= w_new;
    dist_old   <= w_old;
    step       <= step_of(in_r);
    use_old    <= pick_old;
    pulse_pick <= pick_old ? pulse_old[64:33] : pulse_new[64:33];
    hold_pick  <= pick_old ? pulse_old[0] : pulse_new[0];
  end

  // STAMP
  logic [39:0] stamp;

  assign stamp = {use_old ? dist_old : dist_new, 8'd0} + 40'(step);

  always_ff @(posedge clk) begin
    out_pulse    <= pulse_pick;
    out_pair     <= stamp[39:8];
    out_fraction <= stamp[7:0];
    out_hold     <= hold_pick;
  end

endmodule
