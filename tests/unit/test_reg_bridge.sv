// Register bridge into a far domain that stops, answers late or enters reset.
`timescale 1ns/1fs
module test_reg_bridge;

  localparam real DSP_PERIOD = 9.765625;
  localparam int TIMEOUT = 256;

  // CLOCKS
  logic m_clk = 0;
  logic a_clk = 0;                        // stoppable far clock, adc_a_clk
  logic d_clk = 0;                        // live far clock, det_clk
  bit a_running = 1;

  always #(DSP_PERIOD / 2) m_clk = ~m_clk;
  always #(13.0208333 / 2) d_clk = ~d_clk;
  initial begin
    #2.7;
    forever begin
      #(DSP_PERIOD / 2);
      if (a_running) a_clk = ~a_clk;
    end
  end

  // MASTER BUS
  logic m_rst = 1;
  logic m_req = 0, m_write = 0;
  logic [15:0] m_addr = '0;
  logic [31:0] m_wdata = '0;
  logic a_req, d_req;
  logic a_ack, d_ack, a_err, d_err;
  logic [31:0] a_rdata, d_rdata;
  logic a_down = 0;
  logic a_rst = 1, d_rst = 1;

  assign a_req = m_req && m_addr[15:8] == 8'h01;
  assign d_req = m_req && m_addr[15:8] == 8'h10;

  // FAR UNITS
  // Each answers after its own latency. Reads return a value made from the
  // address and the count of writes it has executed, so a stale answer is
  // told apart from the right one.
  logic a_s_req, a_s_write, a_s_ack = 0, a_s_err = 0;
  logic [15:0] a_s_addr;
  logic [31:0] a_s_wdata, a_s_rdata = '0;
  logic d_s_req, d_s_write, d_s_ack = 0, d_s_err = 0;
  logic [15:0] d_s_addr;
  logic [31:0] d_s_wdata, d_s_rdata = '0;

  reg_bridge #(.TIMEOUT(TIMEOUT)) u_bridge_a (
    .m_clk, .m_rst, .m_req(a_req), .m_addr, .m_write, .m_wdata,
    .m_ack(a_ack), .m_rdata(a_rdata), .m_err(a_err), .far_down(a_down),
    .s_clk(a_clk), .s_rst(a_rst), .s_req(a_s_req), .s_addr(a_s_addr), .s_write(a_s_write),
    .s_wdata(a_s_wdata), .s_ack(a_s_ack), .s_rdata(a_s_rdata), .s_err(a_s_err)
  );

  reg_bridge #(.TIMEOUT(TIMEOUT)) u_bridge_d (
    .m_clk, .m_rst, .m_req(d_req), .m_addr, .m_write, .m_wdata,
    .m_ack(d_ack), .m_rdata(d_rdata), .m_err(d_err), .far_down(1'b0),
    .s_clk(d_clk), .s_rst(d_rst), .s_req(d_s_req), .s_addr(d_s_addr), .s_write(d_s_write),
    .s_wdata(d_s_wdata), .s_ack(d_s_ack), .s_rdata(d_s_rdata), .s_err(d_s_err)
  );

  int a_latency = 3, d_latency = 5;
  int a_executed = 0, d_executed = 0;
  logic [31:0] a_last_wdata = '0, d_last_wdata = '0;

  logic a_busy = 0, d_busy = 0;
  int a_count = 0, d_count = 0;
  logic [15:0] a_hold_addr, d_hold_addr;
  logic a_hold_write, d_hold_write;

  always @(posedge a_clk or posedge a_rst)
    if (a_rst) begin
      a_busy <= 0;
      a_s_ack <= 0;
    end else begin
      a_s_ack <= 0;
      if (!a_busy && a_s_req) begin
        a_busy <= 1;
        a_count <= a_latency;
        a_hold_addr <= a_s_addr;
        a_hold_write <= a_s_write;
        a_executed <= a_executed + 1;
        if (a_s_write) a_last_wdata <= a_s_wdata;
      end else if (a_busy && a_count > 0) begin
        a_count <= a_count - 1;
      end else if (a_busy) begin
        a_busy <= 0;
        a_s_ack <= 1;
        a_s_err <= 0;
        a_s_rdata <= a_hold_write ? 32'h0 : {a_hold_addr, 16'(a_executed)};
      end
    end

  always @(posedge d_clk or posedge d_rst)
    if (d_rst) begin
      d_busy <= 0;
      d_s_ack <= 0;
    end else begin
      d_s_ack <= 0;
      if (!d_busy && d_s_req) begin
        d_busy <= 1;
        d_count <= d_latency;
        d_hold_addr <= d_s_addr;
        d_hold_write <= d_s_write;
        d_executed <= d_executed + 1;
        if (d_s_write) d_last_wdata <= d_s_wdata;
      end else if (d_busy && d_count > 0) begin
        d_count <= d_count - 1;
      end else if (d_busy) begin
        d_busy <= 0;
        d_s_ack <= 1;
        d_s_err <= 0;
        d_s_rdata <= d_hold_write ? 32'h0 : {d_hold_addr, 16'(d_executed)};
      end
    end

  // ACK ACCOUNTING
  int errors = 0;
  int timeout_limit = TIMEOUT;
  int pending = 0, acks = 0, requests = 0;
  logic got_err;
  logic [31:0] got_rdata;
  int waited;
  int worst_err_wait = 0;
  int first_cycle_errors = 0;

  task automatic fail(string text);
    if (errors < 10) $display("FAIL %s at %0t", text, $time);
    errors++;
  endtask

  always @(posedge m_clk) begin
    if (m_req) begin
      requests++;
      if (pending != 0) fail("request sent while one is pending");
      pending++;
    end
    if (a_ack || d_ack) begin
      acks++;
      if (a_ack && d_ack) fail("two acks in one cycle");
      if (pending == 0) fail("ack without a pending request");
      pending = 0;
    end
  end

  // One request, then its ack, counting dsp_clk cycles.
  task automatic access(input logic [15:0] addr, input logic write, input logic [31:0] wdata,
                        input int limit);
    @(posedge m_clk);
    #0.1;
    m_req = 1;
    m_addr = addr;
    m_write = write;
    m_wdata = wdata;
    @(posedge m_clk);
    #0.1;
    m_req = 0;
    waited = 1;
    while (!(a_ack || d_ack) && waited < 4 * TIMEOUT) begin
      @(posedge m_clk);
      #0.1;
      waited++;
    end
    got_err = a_ack ? a_err : d_err;
    if (got_err && waited > worst_err_wait) worst_err_wait = waited;
    got_rdata = a_ack ? a_rdata : d_rdata;
    if (!(a_ack || d_ack)) fail($sformatf("timeout: no ack for %h after %0d cycles", addr, waited));
    else if (waited > limit)
      fail($sformatf("timeout: ack for %h after %0d cycles, limit %0d", addr, waited, limit));
    // the ack is a single cycle
    @(posedge m_clk);
    #0.1;
    if (a_ack || d_ack) fail("ack longer than one cycle");
  endtask

  task automatic expect_read(input logic [15:0] addr, input int executed, string label);
    access(addr, 0, 0, timeout_limit);
    if (got_err) fail($sformatf("%s: read of %h returned err", label, addr));
    else if (got_rdata !== {addr, 16'(executed)})
      fail($sformatf("%s: read of %h returned %h, expected %h", label, addr, got_rdata,
                     {addr, 16'(executed)}));
  endtask

  task automatic expect_error(input logic [15:0] addr, input int limit, string label);
    access(addr, 0, 0, limit);
    if (!got_err) fail($sformatf("%s: read of %h did not return err", label, addr));
  endtask

  initial begin
    int executed_before;
    if ($value$plusargs("timeout_limit=%d", timeout_limit)) ;
    repeat (5) @(posedge m_clk);
    m_rst = 0;
    a_rst = 0;
    d_rst = 0;
    repeat (10) @(posedge m_clk);

    // normal reads and writes into both domains
    expect_read(16'h0101, 1, "normal");
    access(16'h0102, 1, 32'h1234_5678, timeout_limit);
    if (got_err || a_last_wdata != 32'h1234_5678) fail("write into adc_a domain");
    expect_read(16'h1003, 1, "normal");
    for (int n = 0; n < 20; n++) expect_read(16'h1000 + 16'(n), n + 2, "normal");

    // far clock stops one cycle after the request
    fork
      access(16'h0107, 0, 0, timeout_limit);
      begin
        @(posedge m_clk);
        @(posedge a_clk);
        a_running = 0;
      end
    join
    if (!got_err) fail("stopped clock: access returned without err");
    executed_before = a_executed;
    expect_read(16'h1005, 22, "live domain after a stopped one");

    // declared lost: every access to it ends with err at once
    a_down = 1;
    repeat (2) @(posedge m_clk);
    expect_error(16'h0103, 4, "lost domain");
    expect_read(16'h1006, 23, "live domain beside a lost one");

    // the clock returns through a far reset, and the cut request is not
    // executed afterwards
    a_rst = 1;
    a_running = 1;
    repeat (10) @(posedge a_clk);
    a_rst = 0;
    repeat (10) @(posedge a_clk);
    a_down = 0;
    repeat (10) @(posedge m_clk);
    if (a_executed != executed_before) fail("request cut by the stop executed after the far reset");
    expect_read(16'h0104, a_executed + 1, "restarted domain");

    // late answer: the far unit answers after the timeout
    a_latency = 400;
    access(16'h0105, 0, 0, timeout_limit);
    if (!got_err) fail("late answer: first access did not time out with err");
    a_latency = 3;
    executed_before = a_executed;
    access(16'h0106, 0, 0, 2 * TIMEOUT + 50);
    if (got_err) begin
      // held behind the late echo, a second timeout is allowed
      expect_read(16'h0106, executed_before + 1, "after a late answer");
    end else if (got_rdata !== {16'h0106, 16'(executed_before + 1)})
      fail($sformatf("late answer taken for the next request: %h", got_rdata));

    // far reset during a pending access aborts it with err
    a_latency = 100;
    fork
      access(16'h0108, 0, 0, 40);
      begin
        repeat (20) @(posedge m_clk);
        a_rst = 1;
        a_down = 1;
      end
    join
    if (!got_err) fail("far reset: pending access did not end with err");
    a_latency = 3;
    repeat (20) @(posedge a_clk);
    a_rst = 0;
    repeat (10) @(posedge a_clk);
    a_down = 0;
    repeat (10) @(posedge m_clk);
    executed_before = a_executed;
    expect_read(16'h0109, executed_before + 1, "after a far reset");

    // far reset once the answer's toggle has reached the master's first
    // synchronizer flop, on both toggle levels: the executed read must
    // still return its data
    for (int round = 0; round < 2; round++) begin
      executed_before = a_executed;
      fork
        access(16'h010B, 0, 0, timeout_limit);
        begin
          @(posedge m_clk);
          while (!(u_bridge_a.busy && u_bridge_a.issued &&
                   u_bridge_a.ack_sync[0] == u_bridge_a.req_toggle))
            @(posedge m_clk);
          #1 a_rst = 1;
          repeat (3) @(posedge m_clk);
          #1 a_down = 1;
        end
      join
      if (a_executed != executed_before + 1)
        fail("answer capture: the read did not execute exactly once");
      else if (got_err)
        fail($sformatf("answer capture: far reset after the answer crossed turned read %0d into err",
                       round));
      else if (got_rdata !== {16'h010B, 16'(executed_before + 1)})
        fail($sformatf("answer capture: read %0d returned %h", round, got_rdata));
      repeat (10) @(posedge a_clk);
      a_rst = 0;
      repeat (10) @(posedge a_clk);
      a_down = 0;
      repeat (10) @(posedge m_clk);
      executed_before = a_executed;
      expect_read(16'h010C, executed_before + 1, "after the answer capture case");
    end

    // an access in each of the first cycles after the far reset ends: err
    // while the release has not crossed, the right data once it has
    for (int offset = 0; offset < 10; offset++) begin
      a_rst = 1;
      a_down = 1;
      repeat (8) @(posedge a_clk);
      #1.3 a_rst = 0;
      repeat (2) @(posedge m_clk);
      #0.1 a_down = 0;
      repeat (offset) @(posedge m_clk);
      executed_before = a_executed;
      access(16'h010A, 0, 0, timeout_limit);
      if (!got_err && got_rdata !== {16'h010A, 16'(executed_before + 1)})
        fail($sformatf("access %0d cycles after the release returned %h", offset, got_rdata));
      if (got_err && offset >= 6)
        fail($sformatf("access %0d cycles after the release still answered err", offset));
      if (got_err) first_cycle_errors++;
      repeat (30) @(posedge m_clk);
      if (a_executed > executed_before + 1) fail("access after a far reset executed twice");
    end

    repeat (20) @(posedge m_clk);
    if (pending != 0 || acks != requests) fail($sformatf("%0d requests, %0d acks", requests, acks));
    if (errors == 0)
      $display("PASS %0d requests, %0d acks, slowest err after %0d cycles, %0d of 10 accesses right after a far release answered err",
               requests, acks, worst_err_wait, first_cycle_errors);
    else
      $display("FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #2ms;
    $display("FAIL timeout: watchdog expired");
    $finish;
  end

endmodule
