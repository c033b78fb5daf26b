// Pulse-record time stamps of det_stamp against the sixteen-record rules.
`timescale 1ns/1ps
module test_stamp;

  localparam int RECORDS = 16;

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

  logic [64:0] kept [$];          // newest first
  int ref_records = RECORDS;      // a bad reference keeps fewer

  function automatic logic [31:0] offset_of(logic [23:0] frame, logic [31:0] marker);
    logic [31:0] base;
    base = {frame[20:0], 11'd0};
    return base - 32'd14465 - marker;
  endfunction

  // The list moves on every second edge, counted from the first, without
  // in_valid. The ports are sampled on those same edges, and the list moves
  // from the sample of the one before. A pair that repeats the list's two
  // newest changes nothing.
  bit          even_edge = 1;
  logic [64:0] sampled_new = 0, sampled_old = 0;
  logic        sampled_old_valid = 0;

  task automatic take_ports();
    if (!sampled_old_valid) begin
      kept = '{sampled_new};
    end else if (bad_expect != 3 && kept.size() > 0 && sampled_new[64:33] == kept[0][64:33] &&
                 (kept.size() > 1 ? sampled_old == kept[1] : 1'b0)) begin
      kept[0] = sampled_new;
    end else if (kept.size() > 0 && sampled_old == kept[0]) begin
      kept.push_front(sampled_new);
      if (kept.size() > ref_records) void'(kept.pop_back());
    end else begin
      kept = '{sampled_new, sampled_old};
    end
  endtask

  task automatic sample_ports();
    sampled_new       = pulse_new;
    sampled_old       = pulse_old;
    sampled_old_valid = pulse_old_valid;
  endtask

  function automatic stamp_t reference(logic [23:0] frame, logic [4:0] r, output int index);
    logic [31:0] w;
    logic [39:0] v;
    stamp_t s;
    index = kept.size() - 1;
    for (int k = kept.size() - 1; k >= 0; k--) begin
      w = offset_of(frame, kept[k][32:1]);
      if (!w[31]) index = k;
    end
    w = offset_of(frame, kept[index][32:1]);
    v = {w, 8'd0} + 40'((65536 * int'(r)) / 3);
    s.pulse = kept[index][64:33];
    s.pair = v[39:8];
    s.fraction = v[7:0];
    s.hold = kept[index][0];
    return s;
  endfunction

  // CHECKER
  // Every stamp is expected from the list as it stands at its input edge and
  // must appear exactly two cycles later.
  typedef struct packed {
    longint cycle;
    stamp_t expect_stamp;
    logic [23:0] frame;
    logic [4:0] r;
    int index;
    int size;
    bit failed;                   // the chosen record fails its test
  } pending_t;

  pending_t queue[$];
  longint cycle = 0;
  int errors = 0, checked = 0, fallback = 0, single_failed = 0, held = 0;
  int picked [RECORDS];
  int bad_expect = 0;
  bit ports_moved = 0;            // ports changed since the last edge
  int change_cycle_stamps = 0;    // stamps in the cycle the ports changed

  task automatic fail(string text);
    if (errors < 10) $display("FAIL stamp: %s", text);
    errors++;
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;

    if (in_valid) begin
      pending_t p;
      logic [31:0] distance;
      p.cycle = cycle;
      p.frame = in_frame;
      p.r = in_r;
      p.expect_stamp = reference(in_frame, in_r, p.index);
      p.size = kept.size();
      distance = offset_of(in_frame, kept[p.index][32:1]);
      p.failed = distance[31];
      queue.push_back(p);
      if (ports_moved) change_cycle_stamps++;
      if (bad_expect == 4 && even_edge) take_ports();
    end else if (even_edge) begin
      take_ports();
    end
    if (even_edge) sample_ports();
    even_edge = !even_edge;

    if (out_valid) begin
      if (queue.size() == 0 || queue[0].cycle + 2 != cycle) begin
        fail($sformatf("out_valid in cycle %0d with no input two cycles before", cycle));
      end else begin
        pending_t p;
        stamp_t got;
        p = queue.pop_front();
        got = '{out_pulse, out_pair, out_fraction, out_hold};
        if (bad_expect == 1 && checked == 5000) p.expect_stamp.fraction ^= 8'h01;
        if (got !== p.expect_stamp)
          fail($sformatf("frame %h r %0d: pulse %h pair %h fraction %h hold %b, expected %h %h %h %b (record %0d of %0d)",
                         p.frame, p.r, out_pulse, out_pair, out_fraction, out_hold,
                         p.expect_stamp.pulse, p.expect_stamp.pair, p.expect_stamp.fraction,
                         p.expect_stamp.hold, p.index, p.size));
        if (p.index < RECORDS) picked[p.index]++;
        if (p.size == 1 && p.failed) single_failed++;
        if (p.size == RECORDS && p.failed) fallback++;
        if (p.expect_stamp.hold) held++;
        checked++;
      end
    end
    while (queue.size() > 0 && queue[0].cycle + 2 < cycle) begin
      pending_t lost;
      lost = queue.pop_front();
      fail($sformatf("no out_valid two cycles after the input of cycle %0d", lost.cycle));
    end
  end

  // ports_moved marks the first edge after a port change
  always @(posedge clk) ports_moved <= 0;

  // STIMULUS
  task automatic offer(logic [23:0] frame, logic [4:0] r);
    in_valid <= 1;
    in_frame <= frame;
    in_r <= r;
    @(posedge clk);
    in_valid <= 0;
  endtask

  task automatic show(logic [64:0] newest, logic [64:0] older, logic older_valid);
    pulse_new <= newest;
    pulse_old <= older;
    pulse_old_valid <= older_valid;
    ports_moved <= 1;
  endtask

  // A frame whose stamp lies near marker m, so that w falls on either side of 2**31
  function automatic logic [23:0] frame_near(logic [31:0] marker, int spread);
    logic [31:0] pair;
    pair = marker + 32'd14465 + 32'($urandom_range(2 * spread) - spread);
    return {3'($urandom), pair[31:11]};
  endfunction

  // DSP SIDE
  // The two newest records as the crossing shows them, with a chain of
  // pulses one period apart and virtual pulses that real ones replace.
  logic [64:0] chain [$];         // newest first

  task automatic dsp_reset();
    chain = '{{32'd0, 32'd0, 1'b1}};
    show(chain[0], 65'd0, 1'b0);
  endtask

  task automatic next_pulse(logic [31:0] period, bit virtual_pulse);
    logic [31:0] pulse, marker;
    pulse = chain[0][64:33] + 32'd1;
    marker = chain[0][32:1] + period;
    chain.push_front({pulse, marker, virtual_pulse});
    if (chain.size() > 40) void'(chain.pop_back());
    show(chain[0], chain[1], 1'b1);
  endtask

  task automatic real_replaces_virtual(int late);
    chain[0] = {chain[0][64:33], chain[0][32:1] + 32'(late), 1'b0};
    show(chain[0], chain[1], 1'b1);
  endtask

  // Stamps near every kept marker, before the oldest and at random
  task automatic stamp_around(int spread, int random_count);
    int last;
    last = kept.size() < chain.size() ? kept.size() : chain.size();
    for (int k = 0; k < last; k++)
      for (int n = 0; n < 3; n++) offer(frame_near(chain[k][32:1], spread), 5'($urandom_range(23)));
    for (int n = 0; n < 4; n++)
      offer(frame_near(chain[last - 1][32:1] - 32'd400000, 200000), 5'($urandom_range(23)));
    for (int n = 0; n < random_count; n++) begin
      offer(24'($urandom), 5'($urandom_range(23)));
      repeat ($urandom_range(1)) @(posedge clk);
    end
  endtask

  initial begin
    logic [31:0] period;
    int block;
    if ($value$plusargs("bad_expect=%d", bad_expect)) ;
    if (bad_expect == 2) ref_records = RECORDS - 1;
    repeat (3) @(posedge clk);

    // after a dsp reset {0, 0, 1} alone, used whatever its test gives
    dsp_reset();
    repeat (2) @(posedge clk);
    for (int k = 0; k < 200; k++) offer(24'($urandom), 5'($urandom_range(23)));
    repeat (2) @(posedge clk);

    for (block = 0; block < 60; block++) begin
      case (block % 4)
        0: period = 32'd196608;                                     // SIM_SHORT slots
        1: period = 32'd102400000 + 32'($urandom_range(4096) - 2048);
        2: period = 32'd196608 + 32'($urandom_range(64) - 32);
        default: period = 32'd4096 + 32'($urandom_range(256));      // markers close together
      endcase
      if (block % 10 == 9) dsp_reset();
      else if (block % 10 == 5) begin
        // a det reset: the dsp side sends its two newest again, and an
        // unrelated pair starts the list over
        chain = '{{32'($urandom), 32'($urandom), 1'b0}, {32'($urandom), 32'($urandom), 1'b1}};
        show(chain[0], chain[1], 1'b1);
      end
      repeat (2) @(posedge clk);

      for (int n = 0; n < 24; n++) begin
        next_pulse(period, $urandom_range(3) == 0);
        case ($urandom_range(3))
          0: ;                                      // stamp in the cycle of the change
          1: @(posedge clk);                        // one cycle later
          default: repeat (2) @(posedge clk);
        endcase
        if (chain[0][0] && $urandom_range(1) == 0) begin
          offer(frame_near(chain[0][32:1], 3000), 5'($urandom_range(23)));
          real_replaces_virtual($urandom_range(2000));
          repeat ($urandom_range(2)) @(posedge clk);
        end
        stamp_around(period > 32'd100000 ? 6000 : 1500, 4);
      end
      repeat (4) @(posedge clk);
    end

    // F modulo 2**21 across its wrap
    chain = '{{32'd77, 32'hFFFF_C7A0, 1'b0}, {32'd76, 32'hFFFC_C7A0, 1'b0}};
    show(chain[0], chain[1], 1'b1);
    repeat (2) @(posedge clk);
    for (int k = 0; k < 64; k++) offer({3'($urandom), 21'h1FFFE0 + 21'(k)}, 5'($urandom_range(23)));
    repeat (6) @(posedge clk);

    // COVERAGE
    if (queue.size() != 0) fail($sformatf("%0d inputs never answered", queue.size()));
    for (int k = 0; k < RECORDS; k++)
      if (picked[k] < 100) fail($sformatf("only %0d stamps took record %0d", picked[k], k));
    if (fallback < 100) fail($sformatf("only %0d stamps from the oldest of sixteen records, none passing", fallback));
    if (single_failed < 50) fail($sformatf("only %0d stamps from a single record that fails its test", single_failed));
    if (change_cycle_stamps < 100) fail($sformatf("only %0d stamps in the cycle of a change", change_cycle_stamps));
    if (errors == 0 && checked > 20000) begin
      $display("stamps by record: %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d",
               picked[0], picked[1], picked[2], picked[3], picked[4], picked[5], picked[6], picked[7],
               picked[8], picked[9], picked[10], picked[11], picked[12], picked[13], picked[14], picked[15]);
      $display("PASS %0d stamps equal to the sixteen-record rules, %0d from the oldest of sixteen with none passing, %0d from a single failing record, %0d in the cycle of a change, %0d in holdover",
               checked, fallback, single_failed, change_cycle_stamps, held);
    end else
      $display("FAIL stamp: %0d errors in %0d stamps", errors, checked);
    $finish;
  end

endmodule
