// Export queue: whole packets in order under back-pressure, and det and eth_tx resets in mid-packet.
`timescale 1ns/1ps
module test_export;

  logic        clk = 0, eth_tx_clk = 0;
  logic        rst = 1, eth_tx_rst = 1;
  logic        wr_valid = 0;
  logic [35:0] wr_word = '0;
  logic [11:0] wr_space;
  logic        export_valid, export_ready = 0, export_last;
  logic [31:0] export_data;

  always #6.5104 clk = ~clk;          // det_clk
  always #4.0 eth_tx_clk = ~eth_tx_clk;

  export_queue u_dut (
    .clk, .link_rst(rst), .wr_valid, .wr_word, .wr_space,
    .eth_tx_clk, .eth_tx_rst, .export_valid, .export_ready, .export_data, .export_last
  );

  int errors = 0;
  int bad_expect = 0;

  task automatic fail(string text);
    if (errors < 12) $display("FAIL export: %s at %0t", text, $time);
    errors++;
  endtask

  // PACKETS
  // Packet n has a descriptor {kind, 0, words} and body words that name n
  // and their index, so any word out of place is seen.
  function automatic int length_of(int n);
    return 1 + ((n * 7919 + 13) % 366);
  endfunction

  function automatic logic [31:0] body_word(int n, int k);
    return {n[15:0], k[15:0]} ^ 32'h5A5A_0000;
  endfunction

  function automatic logic [31:0] descriptor(int n);
    return {(n % 2) ? 8'd2 : 8'd1, 8'd0, 16'(length_of(n))};
  endfunction

  // WRITER
  int    next_packet = 0;
  int    writing = -1;                 // packet being written
  int    word_index = 0;
  bit    writer_enable = 0;
  int    gap_rate = 0;                 // chance in 100 of an idle cycle inside a packet
  int    drop_rate = 0;                // chance in 100 that a packet is given up part way
  int    drop_at = 0;                  // word after which it is given up
  int    idle_after = 0;
  bit    cut_pending = 0;              // packet hit by a reset while written
  longint commit_time[int];            // packets whose last word went in
  bit    may_lose[int];                // committed before a reset that can empty the queue
  int    abandoned = 0, committed = 0;
  bit    in_reset_det = 0;

  always @(posedge clk) begin
    wr_valid <= 0;
    if (rst) begin
      if (writing >= 0) begin
        abandoned++;
        writing <= -1;
      end
      idle_after <= 2;
    end else if (writing < 0) begin
      if (idle_after > 0) begin
        idle_after <= idle_after - 1;
      end else if (writer_enable && wr_space >= 12'(length_of(next_packet) + 1)) begin
        writing <= next_packet;
        next_packet <= next_packet + 1;
        word_index <= 1;
        cut_pending <= 0;
        drop_at <= ($urandom_range(99) < drop_rate) ? $urandom_range(length_of(next_packet) - 1) : -1;
        wr_valid <= 1;
        wr_word <= {2'b00, length_of(next_packet) == 0, 1'b1, descriptor(next_packet)};
      end
    end else if (word_index - 1 == drop_at) begin
      // a writer that gives up its packet starts the next one with a
      // descriptor, and the queue must forget the part written
      abandoned++;
      writing <= -1;
    end else if ($urandom_range(99) >= gap_rate) begin
      wr_valid <= 1;
      wr_word <= {2'b00, word_index == length_of(writing), 1'b0, body_word(writing, word_index)};
      if (word_index == length_of(writing)) begin
        if (!cut_pending) begin
          commit_time[writing] = $time;
          committed++;
        end else begin
          abandoned++;
        end
        writing <= -1;
        idle_after <= 2;
      end else begin
        word_index <= word_index + 1;
      end
    end
  end

  // An eth_tx reset leaves the det-side writer running, so the rest of its
  // packet goes to a queue that must drop it.
  always @(posedge eth_tx_rst) if (writing >= 0) cut_pending = 1;
  always @(posedge rst) if (writing >= 0) cut_pending = 1;

  // Resets of either end may empty the queue of packets not yet read.
  always @(posedge rst or posedge eth_tx_rst)
    foreach (commit_time[n]) may_lose[n] = 1;

  // RESET PORTS
  // While either end is in reset, and until its release has crossed, the
  // writer sees no space and the reader no word.
  always @(posedge clk)
    if (rst && wr_space != 0) fail($sformatf("wr_space %0d during a det reset", wr_space));

  always @(posedge eth_tx_clk)
    if (eth_tx_rst && export_valid) fail("export_valid during an eth_tx reset");

  // READER
  int    ready_mode = 0;               // 0 always, 1 one word in four, 2 random, 3 stalled
  int    ready_count = 0;
  int    reading = -1;                 // packet whose descriptor was taken
  int    read_index = 0;
  int    received = 0, last_received = -1, lost_ok = 0;
  int    words_read = 0;
  bit    packet_started = 0;
  logic [31:0] pending_descriptor;

  always @(posedge eth_tx_clk) begin
    ready_count <= ready_count + 1;
    case (ready_mode)
      0: export_ready <= 1;
      1: export_ready <= (ready_count % 4) == 3;
      2: export_ready <= $urandom_range(99) < 40;
      default: export_ready <= 0;
    endcase
  end

  task automatic finish_packet(int n);
    if (n <= last_received) fail($sformatf("data: packet %0d after packet %0d", n, last_received));
    if (!commit_time.exists(n)) fail($sformatf("data: packet %0d was never committed", n));
    else if (commit_time[n] > $time) fail($sformatf("data: packet %0d read before its last word was written", n));
    for (int m = last_received + 1; m < n; m++)
      if (commit_time.exists(m)) begin
        if (may_lose.exists(m)) lost_ok++;
        else fail($sformatf("data: packet %0d lost without a reset", m));
      end
    last_received = n;
    received++;
  endtask

  always @(posedge eth_tx_clk) begin
    if (eth_tx_rst || rst) begin
      reading = -1;
      packet_started = 0;
    end else begin
      // once offered, a packet flows to its last word without a gap
      if (packet_started && !export_valid) fail($sformatf("data: export_valid fell inside packet %0d", reading));
      if (export_valid && export_ready) begin
        logic [31:0] expect_word;
        words_read++;
        if (!packet_started) begin
          // the descriptor names the length, the first body word the packet
          reading = -1;
          packet_started = 1;
          read_index = 0;
          pending_descriptor = export_data;
          if (export_last) begin
            fail("data: a descriptor with export_last");
            packet_started = 0;
          end
        end else begin
          read_index++;
          if (read_index == 1) begin
            reading = int'(export_data[31:16] ^ 16'h5A5A);
            if (pending_descriptor !== descriptor(reading))
              fail($sformatf("data: descriptor %h of packet %0d, expected %h", pending_descriptor, reading,
                             descriptor(reading)));
          end
          expect_word = body_word(reading, read_index);
          if (bad_expect != 0 && reading == 50 && read_index == 3) expect_word ^= 32'h1;
          if (export_data !== expect_word)
            fail($sformatf("data: word %0d of packet %0d is %h, expected %h", read_index, reading, export_data,
                           expect_word));
          if (export_last != (read_index == length_of(reading)))
            fail($sformatf("data: export_last %b on word %0d of packet %0d", export_last, read_index, reading));
          if (export_last) begin
            finish_packet(reading);
            packet_started = 0;
          end
        end
      end
    end
  end

  // PHASES
  task automatic run_packets(int count, int mode, int gaps, int limit_us);
    int target;
    longint deadline;
    target = committed + count;
    ready_mode = mode;
    gap_rate = gaps;
    writer_enable = 1;
    deadline = $time + longint'(limit_us) * 1000;
    while (committed < target && $time < deadline) @(posedge clk);
    if (committed < target) fail($sformatf("data: writer stalled at %0d of %0d packets", count - (target - committed), count));
  endtask

  task automatic drain(int limit_us);
    longint deadline;
    writer_enable = 0;
    ready_mode = 0;
    deadline = $time + longint'(limit_us) * 1000;
    while ((writing >= 0 || last_received < next_packet - 1) && $time < deadline) @(posedge clk);
    repeat (200) @(posedge clk);
    for (int m = last_received + 1; m < next_packet; m++)
      if (commit_time.exists(m) && !may_lose.exists(m)) fail($sformatf("data: packet %0d never read", m));
  endtask

  // A reset of one end while a packet is part written, then a packet
  // offered in the first cycle after the release
  task automatic reset_in_packet(bit det, int cycles);
    int waited;
    writer_enable = 1;
    waited = 0;
    while ((writing < 0 || word_index < 2 + $urandom_range(30)) && waited < 100000) begin
      @(posedge clk);
      waited++;
    end
    if (det) begin
      @(negedge clk) rst = 1;
      repeat (cycles) @(posedge clk);
      @(negedge clk) rst = 0;
    end else begin
      @(negedge eth_tx_clk) eth_tx_rst = 1;
      repeat (cycles) @(posedge eth_tx_clk);
      @(negedge eth_tx_clk) eth_tx_rst = 0;
    end
  endtask

  initial begin
    int resets;
    if ($value$plusargs("bad_expect=%d", bad_expect)) ;
    repeat (5) @(posedge clk);
    rst = 0;
    eth_tx_rst = 0;
    repeat (50) @(posedge clk);

    run_packets(200, 0, 0, 4000);
    run_packets(200, 0, 30, 4000);
    run_packets(300, 1, 0, 40000);          // the wire's rate, queue full
    run_packets(200, 2, 10, 40000);
    ready_mode = 3;                          // reader stalled, queue fills and holds
    writer_enable = 1;
    repeat (20000) @(posedge clk);
    if (wr_space > 12'd366) fail($sformatf("data: %0d words free with the reader stalled", wr_space));
    run_packets(100, 2, 0, 40000);
    drop_rate = 30;
    run_packets(300, 0, 10, 40000);
    run_packets(200, 1, 0, 40000);
    drop_rate = 0;
    drain(2000);

    resets = 0;
    for (int k = 0; k < 24; k++) begin
      ready_mode = k % 3;
      reset_in_packet(k % 2 == 0, 1 + $urandom_range(20));
      run_packets(3 + $urandom_range(5), k % 3, 10, 20000);
      resets++;
    end
    drain(4000);

    $display("export: %0d packets committed, %0d abandoned, %0d read, %0d lost to resets, %0d words read",
             committed, abandoned, received, lost_ok, words_read);
    if (errors == 0 && received > 1000 && abandoned >= 20)
      $display("PASS export: every packet whole and in order, %0d resets in mid-packet, nothing partial",
               resets);
    else
      $display("FAIL export: %0d errors, %0d packets read, %0d abandoned", errors, received, abandoned);
    $finish;
  end

endmodule
