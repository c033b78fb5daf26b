// Pulse-record time stamps of det_stamp against the arithmetic of the pulse records.
`timescale 1ns/1ps
module test_stamp;

  logic        clk = 0;
  logic        in_valid = 0;
  logic [23:0] in_frame = 0;
  logic [4:0]  in_r = 0;
  logic [64:0] pulse_new = 0, pulse_old = 0;
  logic        pulse_old_valid = 0;
  logic        out_valid, out_hold;
  logic [31:0] out_pulse, out_pair;
  logic [7:0]  out_fraction;

  always #6.5104 clk = ~clk;

  det_stamp u_dut (
    .clk, .in_valid, .in_frame, .in_r, .pulse_new, .pulse_old, .pulse_old_valid,
    .out_valid, .out_pulse, .out_pair, .out_fraction, .out_hold
  );

  // REFERENCE
  typedef struct packed {
    logic [31:0] pulse;
    logic [31:0] pair;
    logic [7:0]  fraction;
    logic        hold;
  } stamp_t;

  function automatic logic [31:0] offset_of(logic [23:0] frame, logic [31:0] marker);
    logic [31:0] base;
    base = {frame[20:0], 11'd0};
    return base - 32'd14465 - marker;
  endfunction

  function automatic stamp_t reference(logic [23:0] frame, logic [4:0] r, logic [64:0] newest,
                                       logic [64:0] older, logic older_valid);
    logic [64:0] record;
    logic [31:0] w;
    logic [39:0] v;
    stamp_t s;
    record = newest;
    w = offset_of(frame, newest[32:1]);
    if (w[31] && older_valid) begin
      record = older;
      w = offset_of(frame, older[32:1]);
    end
    v = {w, 8'd0} + 40'((65536 * int'(r)) / 3);
    s.pulse = record[64:33];
    s.pair = v[39:8];
    s.fraction = v[7:0];
    s.hold = record[0];
    return s;
  endfunction

  // CHECKER
  // Each input is queued with the cycle it was offered in, and its stamp must
  // appear exactly two cycles later.
  typedef struct packed {
    longint cycle;
    stamp_t expect_stamp;
    logic [23:0] frame;
    logic [4:0] r;
    bit older_used;
  } pending_t;

  pending_t queue[$];
  longint cycle = 0;
  int errors = 0, checked = 0, older_taken = 0, wrapped = 0, held = 0;
  int bad_expect = 0;

  task automatic fail(string text);
    if (errors < 10) $display("FAIL stamp: %s", text);
    errors++;
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (out_valid) begin
      if (queue.size() == 0 || queue[0].cycle + 2 != cycle) begin
        fail($sformatf("out_valid in cycle %0d with no input two cycles before", cycle));
      end else begin
        pending_t p;
        stamp_t got;
        p = queue.pop_front();
        got = '{out_pulse, out_pair, out_fraction, out_hold};
        if (bad_expect != 0 && checked == 5000) p.expect_stamp.fraction ^= 8'h01;
        if (got !== p.expect_stamp)
          fail($sformatf("frame %h r %0d: pulse %h pair %h fraction %h hold %b, expected %h %h %h %b%s",
                         p.frame, p.r, out_pulse, out_pair, out_fraction, out_hold,
                         p.expect_stamp.pulse, p.expect_stamp.pair, p.expect_stamp.fraction,
                         p.expect_stamp.hold, p.older_used ? " (older record)" : ""));
        checked++;
      end
    end
    while (queue.size() > 0 && queue[0].cycle + 2 < cycle) begin
      pending_t lost;
      lost = queue.pop_front();
      fail($sformatf("no out_valid two cycles after the input of cycle %0d", lost.cycle));
    end
  end

  // STIMULUS
  task automatic offer(logic [23:0] frame, logic [4:0] r);
    pending_t p;
    logic [31:0] w;
    in_valid <= 1;
    in_frame <= frame;
    in_r <= r;
    w = offset_of(frame, pulse_new[32:1]);
    p.cycle = cycle;
    p.expect_stamp = reference(frame, r, pulse_new, pulse_old, pulse_old_valid);
    p.frame = frame;
    p.r = r;
    p.older_used = w[31] && pulse_old_valid;
    if (p.older_used) older_taken++;
    if (p.expect_stamp.hold) held++;
    if (offset_of(frame, p.older_used ? pulse_old[32:1] : pulse_new[32:1]) < 32'd2048 ||
        frame[20:0] < 21'd4 || frame[20:0] > 21'h1FFFFB)
      wrapped++;
    queue.push_back(p);
    @(posedge clk);
    in_valid <= 0;
  endtask

  // A frame whose sample is near marker m_P, so that w falls on either side of 2**31
  function automatic logic [23:0] frame_near(logic [31:0] marker, int spread);
    logic [31:0] pair;
    pair = marker + 32'd14465 + 32'($urandom_range(2 * spread) - spread);
    return {$urandom_range(7) == 0 ? 3'($urandom) : 3'd0, pair[31:11]};
  endfunction

  task automatic set_records(logic [31:0] new_marker, logic [31:0] period, bit older_valid);
    logic [31:0] pulse;
    pulse = $urandom;
    pulse_new <= {pulse, new_marker, 1'($urandom_range(3) == 0)};
    pulse_old <= {pulse - 32'd1, new_marker - period, 1'($urandom_range(3) == 0)};
    pulse_old_valid <= older_valid;
    repeat (4) @(posedge clk);
  endtask

  initial begin
    logic [31:0] marker, period;
    int block;
    if ($value$plusargs("bad_expect=%d", bad_expect)) ;
    repeat (3) @(posedge clk);

    // after a dsp reset: {0, 0, 1} and no older record
    pulse_new <= {32'd0, 32'd0, 1'b1};
    pulse_old_valid <= 0;
    repeat (4) @(posedge clk);
    for (int k = 0; k < 200; k++) offer(24'($urandom_range(2000)), 5'($urandom_range(23)));
    repeat (4) @(posedge clk);

    for (block = 0; block < 400; block++) begin
      case (block % 4)
        0: marker = $urandom;
        1: marker = 32'hFFFF_FFFF - 32'($urandom_range(40000));   // m_P about to wrap
        2: marker = 32'($urandom_range(40000));
        default: marker = {11'h7FF, 21'($urandom)};
      endcase
      period = (block % 3 == 0) ? 32'd196608 : 32'd102400000 + 32'($urandom_range(4096) - 2048);
      set_records(marker, period, block % 5 != 4);

      // back-to-back inputs around the newest marker, then random frames
      for (int k = 0; k < 40; k++) offer(frame_near(marker, 6000), 5'($urandom_range(23)));
      for (int k = 0; k < 20; k++) begin
        offer(24'($urandom), 5'($urandom_range(23)));
        repeat ($urandom_range(2)) @(posedge clk);
      end
      repeat (4) @(posedge clk);
    end

    // frame counter wrap of F modulo 2**21
    set_records(32'hFFFF_C7A0, 32'd196608, 1);
    for (int k = 0; k < 64; k++) offer({3'($urandom), 21'h1FFFE0 + 21'(k)}, 5'($urandom_range(23)));
    repeat (6) @(posedge clk);

    if (queue.size() != 0) fail($sformatf("%0d inputs never answered", queue.size()));
    if (older_taken < 1000) fail($sformatf("only %0d stamps took the older record", older_taken));
    if (errors == 0 && checked > 20000)
      $display("PASS %0d stamps equal to the formula, %0d from the older record, %0d near a wrap, %0d in holdover",
               checked, older_taken, wrapped, held);
    else
      $display("FAIL stamp: %0d errors in %0d stamps", errors, checked);
    $finish;
  end

endmodule
