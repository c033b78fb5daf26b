// Pulse records of pulse_cross against the record rule and against the unit before its timing change.
`timescale 1ns/1ps
module test_pulse_cross;

  localparam logic [64:0] NO_PULSE = {32'd0, 32'd0, 1'b1};
  localparam realtime DSP_PERIOD = 9.7656;
  localparam realtime DET_PERIOD = 13.0208;
  localparam realtime LAG_LIMIT  = 6 * DSP_PERIOD;   // new unit behind the reference
  localparam int      RECORD_GAP = 32;               // least dsp_clk cycles between records

  // CLOCKS
  logic dsp_clk = 0, det_clk = 0;

  always #4.8828 dsp_clk = ~dsp_clk;   // 102.4 MHz
  always #6.5104 det_clk = ~det_clk;   // 76.8 MHz

  // RESET BRIDGES
  // The requests are dsp_clk flops and each bridge releases on its own
  // clock, as in the top level, where dsp_rst and dsp_link_rst are the same
  // bridge output.
  logic dsp_request = 1, det_request = 1;
  logic rst_dsp_bridge, rst_det_bridge;
  int   dsp_hold = 0, det_hold = 0;    // request cycles still to come

  reset_sync u_dsp_sync (.clk(dsp_clk), .rst_in(dsp_request), .rst_out(rst_dsp_bridge));
  reset_sync u_det_sync (.clk(det_clk), .rst_in(det_request), .rst_out(rst_det_bridge));

  always @(posedge dsp_clk) begin
    dsp_request <= dsp_hold > 0;
    det_request <= det_hold > 0;
    if (dsp_hold > 0) dsp_hold--;
    if (det_hold > 0) det_hold--;
  end

  // TIME BASE
  logic [31:0] time_pulse = 0, time_pair = 0, pair_count = 32'hFFFF_F000;
  logic        holdover = 1;
  logic [31:0] next_pulse = 0, next_marker = 32'hFFFF_F000;
  logic        next_hold = 1;

  always @(posedge dsp_clk) begin
    pair_count <= pair_count + 1;
    time_pair  <= pair_count + 1 - next_marker;
    time_pulse <= next_pulse;
    holdover   <= next_hold;
  end

  // UNITS
  logic [64:0] new_pulse_new, new_pulse_old, ref_pulse_new, ref_pulse_old;
  logic        new_old_valid, ref_old_valid;

  pulse_cross u_dut (
    .dsp_clk, .dsp_rst(rst_dsp_bridge), .dsp_link_rst(rst_dsp_bridge),
    .time_pulse, .time_pair, .pair_count, .holdover,
    .det_clk, .det_link_rst(rst_det_bridge),
    .pulse_new(new_pulse_new), .pulse_old(new_pulse_old), .pulse_old_valid(new_old_valid)
  );

  pulse_cross_reference u_reference (
    .dsp_clk, .dsp_rst(rst_dsp_bridge), .dsp_link_rst(rst_dsp_bridge),
    .time_pulse, .time_pair, .pair_count, .holdover,
    .det_clk, .det_link_rst(rst_det_bridge),
    .pulse_new(ref_pulse_new), .pulse_old(ref_pulse_old), .pulse_old_valid(ref_old_valid)
  );

  // The same reference with the time base and dsp_rst two dsp_clk cycles
  // late and the link resets on time is the new unit's exact timing, so it
  // is compared in every cycle.
  logic [31:0] late_pulse[2], late_pair[2], late_count[2];
  logic        late_hold[2], late_rst[2];
  logic [64:0] late_pulse_new, late_pulse_old;
  logic        late_old_valid;

  always @(posedge dsp_clk) begin
    late_pulse <= '{time_pulse, late_pulse[0]};
    late_pair  <= '{time_pair, late_pair[0]};
    late_count <= '{pair_count, late_count[0]};
    late_hold  <= '{holdover, late_hold[0]};
    late_rst   <= '{rst_dsp_bridge, late_rst[0]};
  end

  pulse_cross_reference u_late (
    .dsp_clk, .dsp_rst(late_rst[1]), .dsp_link_rst(rst_dsp_bridge),
    .time_pulse(late_pulse[1]), .time_pair(late_pair[1]), .pair_count(late_count[1]), .holdover(late_hold[1]),
    .det_clk, .det_link_rst(rst_det_bridge),
    .pulse_new(late_pulse_new), .pulse_old(late_pulse_old), .pulse_old_valid(late_old_valid)
  );

  // REPORTING
  int    errors = 0;
  int    bad_expect = 0;
  string events[$];

  function automatic string show_record(logic [64:0] record);
    return $sformatf("{P %0d, m_P 0x%08h, hold %0d}", record[64:33], record[32:1], record[0]);
  endfunction

  function automatic string show(logic [130:0] seen);
    return $sformatf("new %s old %s valid %0d", show_record(seen[130:66]), show_record(seen[65:1]), seen[0]);
  endfunction

  task automatic note(string text);
    events.push_back($sformatf("%t: %s", $realtime, text));
    if (events.size() > 16) void'(events.pop_front());
  endtask

  bit events_shown = 0;
  int shown = 0;

  task automatic fail(string text, bit with_events = 0);
    if (shown < 10) begin
      shown++;
      $display("FAIL %s at %t", text, $realtime);
      if (with_events && !events_shown) begin
        foreach (events[i]) $display("  %s", events[i]);
        events_shown = 1;
      end
    end
    errors++;
  endtask

  // DET END
  // Each unit's distinct (pulse_new, pulse_old, pulse_old_valid) values are
  // kept in full for the rule checks and queued for the comparison.
  logic [130:0] new_history[$], ref_history[$];
  logic [130:0] new_pending[$], ref_pending[$];
  realtime      new_times[$], ref_times[$];
  bit           watching = 0;
  bit           sequenced = 1;   // compare the two units value for value
  int           compared = 0;
  realtime      lag_least = 1e9, lag_most = -1e9;

  always @(posedge det_clk)
    if (watching) begin
      logic [130:0] new_seen, ref_seen;
      new_seen = {new_pulse_new, new_pulse_old, new_old_valid};
      ref_seen = {ref_pulse_new, ref_pulse_old, ref_old_valid};
      if (new_history.size() == 0 || new_seen != new_history[$]) begin
        note($sformatf("new unit shows %s", show(new_seen)));
        new_history.push_back(new_seen);
        new_pending.push_back(new_seen);
        new_times.push_back($realtime);
      end
      if (ref_history.size() == 0 || ref_seen != ref_history[$]) begin
        note($sformatf("reference shows %s", show(ref_seen)));
        ref_history.push_back(ref_seen);
        ref_pending.push_back(ref_seen);
        ref_times.push_back($realtime);
      end

      while (sequenced && new_pending.size() > 0 && ref_pending.size() > 0) begin
        logic [130:0] new_value, ref_value;
        realtime lag;
        new_value = new_pending.pop_front();
        ref_value = ref_pending.pop_front();
        lag = new_times.pop_front() - ref_times.pop_front();
        compared++;
        if (bad_expect == 1 && compared == 40) ref_value[66] = !ref_value[66];
        if (new_value != ref_value)
          fail($sformatf("sequence mismatch at value %0d: new unit %s, reference %s",
                         compared, show(new_value), show(ref_value)), 1);
        else if (lag < -DET_PERIOD - 0.01 || lag > LAG_LIMIT)
          fail($sformatf("sequence lag at value %0d: new unit %.1f ns after the reference, %s",
                         compared, lag, show(new_value)), 1);
        if (lag < lag_least) lag_least = lag;
        if (lag > lag_most) lag_most = lag;
      end
    end

  // EXACT TIMING
  int cycles_compared = 0;
  int det_mismatches = 0, dsp_mismatches = 0;

  always @(posedge det_clk)
    if (watching) begin
      logic [130:0] late_seen;
      late_seen = {late_pulse_new, late_pulse_old, late_old_valid};
      cycles_compared++;
      if (bad_expect == 3 && cycles_compared == 5000) late_seen[0] = !late_seen[0];
      if ({new_pulse_new, new_pulse_old, new_old_valid} != late_seen) begin
        det_mismatches++;
        if (det_mismatches > 1) errors++;
        else fail($sformatf("cycle mismatch: new unit %s, late reference %s",
                       show({new_pulse_new, new_pulse_old, new_old_valid}),
                       show(late_seen)), 1);
      end
    end

  // Only the first mismatch of each end is shown, so that the rule checks
  // still show theirs.
  always @(posedge dsp_clk)
    if (watching && (u_dut.latest != u_late.latest || u_dut.older_valid != u_late.older_valid ||
                     (u_dut.older_valid && u_dut.older != u_late.older) || u_dut.held != u_late.held ||
                     u_dut.request != u_late.request)) begin
      dsp_mismatches++;
      if (dsp_mismatches > 1)
        errors++;
      else
        fail($sformatf("cycle mismatch at the dsp end: new unit newest %s older %s valid %0d, late reference newest %s older %s valid %0d",
                       show_record(u_dut.latest), show_record(u_dut.older), u_dut.older_valid,
                       show_record(u_late.latest), show_record(u_late.older), u_late.older_valid), 1);
    end

  // STIMULUS
  task automatic dsp_cycles(int count);
    repeat (count) @(posedge dsp_clk);
    #0.5;
  endtask

  task automatic set_record(logic [31:0] pulse, logic [31:0] marker, logic hold);
    next_pulse  = pulse;
    next_marker = marker;
    next_hold   = hold;
    note($sformatf("record %s", show_record({pulse, marker, hold})));
  endtask

  task automatic request_reset(bit dsp, bit det, int cycles);
    if (dsp) dsp_hold = cycles;
    if (det) det_hold = cycles;
    note($sformatf("%s reset request for %0d dsp_clk cycles", dsp && det ? "dsp and det" : dsp ? "dsp" : "det", cycles));
  endtask

  // RULE MODEL
  // The newest two records, and the det end's values once the handshake has
  // settled.
  logic [64:0] model_latest = NO_PULSE, model_older = '0;
  logic        model_older_valid = 0;

  task automatic model_record(logic [64:0] record);
    if (record[64:33] == model_latest[64:33] && bad_expect != 2) begin
      model_latest = record;
    end else begin
      model_older       = model_latest;
      model_older_valid = 1;
      model_latest      = record;
    end
  endtask

  task automatic model_dsp_reset();
    model_latest      = NO_PULSE;
    model_older_valid = 0;
  endtask

  task automatic record_step(logic [31:0] pulse, logic [31:0] marker, logic hold);
    set_record(pulse, marker, hold);
    model_record({pulse, marker, hold});
  endtask

  function automatic logic [130:0] expected_state();
    return {model_latest, model_older_valid ? model_older : 65'd0, model_older_valid};
  endfunction

  int rule_checks = 0;

  task automatic check_state(string label);
    logic [130:0] want;
    want = expected_state();
    rule_checks++;
    if ({new_pulse_new, new_pulse_old, new_old_valid} != want)
      fail($sformatf("rule, %s: new unit shows %s, expected %s", label,
                     show({new_pulse_new, new_pulse_old, new_old_valid}), show(want)));
    if ({ref_pulse_new, ref_pulse_old, ref_old_valid} != want)
      fail($sformatf("rule, %s: reference shows %s, expected %s", label,
                     show({ref_pulse_new, ref_pulse_old, ref_old_valid}), show(want)));
  endtask

  // The dsp end's newest two against the rule, for records too close
  // together for the det end to take each one.
  task automatic check_dsp_state(string label);
    rule_checks++;
    if (u_dut.latest != model_latest || u_dut.older_valid != model_older_valid ||
        (model_older_valid && u_dut.older != model_older))
      fail($sformatf("rule at the dsp end, %s: new unit newest %s older %s valid %0d, expected newest %s older %s valid %0d",
                     label, show_record(u_dut.latest), show_record(u_dut.older), u_dut.older_valid,
                     show_record(model_latest), show_record(model_older), model_older_valid));
  endtask

  // The det end's values since a mark, against a list, for both units.
  task automatic check_sequence(string label, int new_mark, int ref_mark, logic [130:0] want[$]);
    rule_checks++;
    for (int unit = 0; unit < 2; unit++) begin
      logic [130:0] seen[$];
      string        text;
      if (unit == 0) for (int i = new_mark; i < new_history.size(); i++) seen.push_back(new_history[i]);
      else           for (int i = ref_mark; i < ref_history.size(); i++) seen.push_back(ref_history[i]);
      text = "";
      foreach (seen[i]) text = {text, " [", show(seen[i]), "]"};
      if (seen.size() != want.size()) begin
        fail($sformatf("rule, %s: %s showed %0d values, expected %0d:%s", label,
                       unit == 0 ? "new unit" : "reference", seen.size(), want.size(), text));
      end else begin
        foreach (want[i])
          if (seen[i] != want[i])
            fail($sformatf("rule, %s: %s value %0d is %s, expected %s", label,
                           unit == 0 ? "new unit" : "reference", i, show(seen[i]), show(want[i])));
      end
    end
  endtask

  // Waits for the dsp bridge to release and sets a record that the units
  // take in the first cycle after the release.
  task automatic record_at_dsp_release(logic [31:0] pulse, logic [31:0] marker, logic hold);
    while (!(dsp_request == 0 && rst_dsp_bridge && u_dsp_sync.chain[1] == 0)) dsp_cycles(1);
    record_step(pulse, marker, hold);
    dsp_cycles(1);
    if (rst_dsp_bridge) fail("stimulus: the dsp bridge did not release with the record");
  endtask

  // A det reset alone leaves the newest two in place and sends them again,
  // the older first.
  task automatic det_reset_step(int cycles);
    int new_mark, ref_mark;
    logic [130:0] want[$], sent[$], last;
    new_mark = new_history.size();
    ref_mark = ref_history.size();
    request_reset(0, 1, cycles);
    dsp_cycles(400);
    sent = '{{NO_PULSE, 65'd0, 1'b0}};
    if (model_older_valid) begin
      sent.push_back({model_older, 65'd0, 1'b0});
      sent.push_back({model_latest, model_older, 1'b1});
    end else begin
      sent.push_back({model_latest, 65'd0, 1'b0});
    end
    last = new_history[new_mark - 1];
    foreach (sent[i])
      if (sent[i] != last) begin
        want.push_back(sent[i]);
        last = sent[i];
      end
    check_sequence($sformatf("det reset of %0d cycles", cycles), new_mark, ref_mark, want);
    check_state($sformatf("after a det reset of %0d cycles", cycles));
  endtask

  task automatic run_rules();
    logic [31:0] marker;
    int new_mark, ref_mark;
    logic [130:0] none[$];

    // power-on with a record on the inputs, then the no-pulse record alone
    dsp_cycles(300);
    check_state("after power-on");
    new_mark = new_history.size();
    ref_mark = ref_history.size();
    dsp_cycles(500);
    check_sequence("inputs unchanged after power-on", new_mark, ref_mark, none);

    // holdover flip on a new count, then same-count replacements
    marker = 32'h0000_1234;
    record_step(5, marker, 1);
    dsp_cycles(200);
    check_state("first record");
    record_step(5, marker, 0);
    dsp_cycles(200);
    check_state("holdover flip under the same count");
    marker += 384;
    record_step(5, marker, 0);
    dsp_cycles(200);
    check_state("marker moved under the same count");

    // new counts push the newest to older
    marker += 204800;
    record_step(6, marker, 1);
    dsp_cycles(200);
    check_state("new count");
    marker += 384;
    record_step(6, marker, 0);
    dsp_cycles(200);
    check_state("real pulse in a virtual one's place");
    marker += 204800;
    record_step(7, marker, 0);
    dsp_cycles(200);
    check_state("second new count");

    // det resets alone
    det_reset_step(1);
    det_reset_step(2);
    det_reset_step(5);
    det_reset_step(16);

    // dsp reset: the no-pulse record until a change
    new_mark = new_history.size();
    ref_mark = ref_history.size();
    request_reset(1, 0, 1);
    model_dsp_reset();
    dsp_cycles(600);
    check_sequence("dsp reset of 1 cycle, inputs unchanged", new_mark, ref_mark,
                   '{{NO_PULSE, 65'd0, 1'b0}});
    check_state("after a dsp reset of 1 cycle");
    det_reset_step(3);

    // a record in the first cycle after a dsp release
    request_reset(1, 0, 6);
    model_dsp_reset();
    marker += 204800;
    record_at_dsp_release(8, marker, 0);
    dsp_cycles(300);
    check_state("record in the first cycle after a dsp release");

    // a count of zero after a dsp reset replaces the no-pulse record
    request_reset(1, 0, 4);
    model_dsp_reset();
    record_at_dsp_release(0, 32'h0000_0077, 0);
    dsp_cycles(300);
    check_state("count zero after a dsp reset");
    record_step(1, 32'h0003_2077, 0);
    dsp_cycles(200);
    check_state("count one after count zero");

    // both resets together, then a record under them that is not a change
    request_reset(1, 1, 10);
    model_dsp_reset();
    dsp_cycles(4);
    marker = 32'hFFFF_FF00;
    set_record(9, marker, 1);
    dsp_cycles(400);
    check_state("record set inside a dsp and det reset");
    record_step(9, marker, 0);
    dsp_cycles(200);
    check_state("holdover flip after a dsp and det reset");
    det_reset_step(8);
  endtask

  // Records 0 to 15 cycles after the dsp end leaves a det-only crossing
  // reset, while the older record is being sent again.
  task automatic run_det_release();
    logic [31:0] marker;
    marker = 32'h0100_0000;
    dsp_cycles(300);
    for (int pulse = 1; pulse <= 3; pulse++) begin
      marker += 204800;
      record_step(pulse, marker, 0);
      dsp_cycles(200);
    end
    check_state("three counts before the det reset");
    for (int shift = 0; shift < 16; shift++) begin
      request_reset(0, 1, 4);
      while (!(u_dut.send_rst && u_dut.link.a_bridge.chain[1] == 0)) dsp_cycles(1);
      dsp_cycles(shift);
      marker += 204800;
      record_step(model_latest[64:33] + 1, marker, 0);
      dsp_cycles(400);
      check_state($sformatf("record %0d dsp_clk cycles after a det release", shift));
    end
  endtask

  // RANDOM TRAFFIC
  // Records change at random times, at least RECORD_GAP cycles apart. In
  // the separated traffic a reset is requested only RECORD_GAP cycles after
  // the last record, and no record follows until RESET_QUIET cycles after
  // the request ends, because a record within two cycles of a crossing
  // reset's edge reaches det one value apart in the two units. In the
  // unseparated traffic the resets come at random times of their own.
  localparam int RESET_QUIET = 60;

  int  records_sent = 0, resets_sent = 0;
  bit  records_done = 0;
  bit  separated = 1;

  task automatic random_reset();
    int kind, cycles;
    kind   = $urandom_range(2);
    cycles = $urandom_range(3) == 0 ? 1 : $urandom_range(40, 1);
    request_reset(kind != 1, kind != 0, cycles);
    resets_sent++;
    if (separated) dsp_cycles(cycles + RESET_QUIET);
  endtask

  task automatic random_change(inout logic [31:0] pulse, inout logic [31:0] marker, inout logic hold);
    int kind;
    kind = $urandom_range(9);
    if (kind < 4) begin
      pulse  = $urandom_range(15) == 0 ? $urandom : pulse + 1;
      marker = marker + 204800 + $urandom_range(20) - 10;
      hold   = $urandom_range(3) == 0;
    end else if (kind < 7) begin
      marker = marker + $urandom_range(400, 1);
      hold   = 0;
    end else begin
      hold = !hold;
    end
    set_record(pulse, marker, hold);
    records_sent++;
  endtask

  task automatic random_records(int count);
    logic [31:0] pulse, marker;
    logic        hold;
    pulse  = next_pulse;
    marker = next_marker;
    hold   = next_hold;
    for (int n = 0; n < count; n++) begin
      dsp_cycles($urandom_range(RECORD_GAP, RECORD_GAP + ($urandom_range(3) == 0 ? 2000 : 300)));
      if (separated && $urandom_range(7) == 0) random_reset();
      else random_change(pulse, marker, hold);
    end
    records_done = 1;
  endtask

  task automatic random_resets();
    while (!records_done) begin
      dsp_cycles($urandom_range(50, 4000));
      if (!records_done) random_reset();
    end
  endtask

  // CLOSE RECORDS
  // Runs of two to six records 1 to 3 dsp_clk cycles apart. A record one
  // cycle behind another is compared in step 2 with the one that step 3 is
  // writing in the same cycle. Each run settles before the next. Without a reset the det end
  // takes only newest records, so after one run in four a det reset alone,
  // far from any record, has the older one sent again.
  // The value-for-value comparison is off, because the handshake of the
  // on-time reference samples a run two cycles earlier and can take another
  // of its records, so the late reference alone is compared.
  int close_runs = 0, close_compares = 0, close_decisive = 0;

  // step 2 against a record in step 3
  always @(posedge dsp_clk)
    if (watching && !u_dut.rst_1 && !u_dut.rst_2 && u_dut.changed_2 && u_dut.record_1 != u_dut.last_record) begin
      close_compares++;
      if (u_dut.record_2[64:33] != u_dut.latest[64:33]) close_decisive++;
    end

  task automatic run_close_records(int count);
    logic [31:0] pulse, marker;
    logic        hold;
    int          run_length;
    dsp_cycles(300);
    pulse  = next_pulse;
    marker = next_marker;
    hold   = next_hold;
    while (records_sent < count) begin
      run_length = $urandom_range(6, 2);
      close_runs++;
      for (int n = 0; n < run_length; n++) begin
        if (n > 0) dsp_cycles($urandom_range(3, 1));
        random_change(pulse, marker, hold);
        model_record({pulse, marker, hold});
      end
      dsp_cycles($urandom_range(400, 100));
      check_dsp_state($sformatf("close records, run ending with record %0d", records_sent));
      if (new_pulse_new != model_latest)
        fail($sformatf("rule, close records, run ending with record %0d: new unit shows %s at det, newest is %s",
                       records_sent, show_record(new_pulse_new), show_record(model_latest)));
      if ($urandom_range(3) == 0) begin
        det_reset_step($urandom_range(16, 1));
        resets_sent++;
      end
    end
    if (close_decisive == 0)
      fail("stimulus: no record was compared with a newest of another count in step 3");
  endtask

  // MAIN
  string scenario = "all";
  int    seed = 1, count = 2000;

  initial begin
    #50ms;
    $display("FAIL stalled: watchdog expired after %0d records", records_sent);
    $finish;
  end

  initial begin
    $timeformat(-9, 1, " ns", 0);
    void'($value$plusargs("bad_expect=%d", bad_expect));
    void'($value$plusargs("scenario=%s", scenario));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("records=%d", count));
    if ($test$plusargs("unseparated")) separated = 0;
    void'($urandom(seed));

    // power-on, with a record on the inputs that is not the no-pulse one
    next_pulse  = 4;
    next_marker = 32'h0000_0400;
    next_hold   = 0;
    dsp_hold    = 8;
    det_hold    = 8;
    dsp_cycles(20);
    watching = 1;

    if (scenario == "all" || scenario == "rules") run_rules();
    if (scenario == "det_release") run_det_release();
    if (scenario == "close_records") begin
      sequenced = 0;
      run_close_records(count);
    end
    if (scenario == "all" || scenario == "random") begin
      if (separated) begin
        random_records(count);
      end else begin
        fork
          random_records(count);
          random_resets();
        join
      end
    end
    dsp_cycles(500);

    if (sequenced && (new_pending.size() != 0 || ref_pending.size() != 0))
      fail($sformatf("sequence length: new unit showed %0d values, reference %0d",
                     new_history.size(), ref_history.size()));
    if (errors == 0 && scenario == "close_records")
      $display("PASS %0d records in %0d runs 1 to 3 cycles apart and %0d det resets between runs (seed %0d), %0d compared with the record in step 3, %0d of them under another count than the newest, %0d rule checks, %0d det_clk cycles equal to the late reference",
               records_sent, close_runs, resets_sent, seed, close_compares, close_decisive, rule_checks, cycles_compared);
    else if (errors == 0)
      $display("PASS %0d rule checks, %0d records and %0d resets at random (seed %0d, %0s), %0d det-end values equal to the reference, new unit %.1f to %.1f ns behind, %0d det_clk cycles equal to the late reference",
               rule_checks, records_sent, resets_sent, seed, separated ? "separated" : "unseparated", compared, lag_least, lag_most, cycles_compared);
    else
      $display("FAIL %0d errors, %0d rule checks, %0d det-end values compared (seed %0d)",
               errors, rule_checks, compared, seed);
    $finish;
  end

endmodule
