// Behavioural model of IDDRX2F for simulation only.
`timescale 1ns / 1ps
module IDDRX2F #(
  parameter GSR = "ENABLED",
  parameter integer RST_DELAY_PS = 0   // extra reset arrival delay, model only
) (
  input  wire D,
  input  wire SCLK,
  input  wire ECLK,
  input  wire RST,
  input  wire ALIGNWD,
  output reg  Q3,
  output reg  Q2,
  output reg  Q1,
  output reg  Q0
);

  // RESET ARRIVAL
  // +IDDRX2F_RST_SKEW_PS=n delays the reset of the instance with index k in
  // its path (pair[k]) by k * n / 6, so pair 0 sees no delay and pair 6 all
  // of n, and the spread of the routes is exactly n.
  integer skew_ps = 0;
  integer delay_ps = 0;
  reg rst_seen = 1'b1;

  function automatic integer path_index(input string path);
    integer index, value;
    bit digits;
    index = 0;
    value = 0;
    digits = 1'b0;
    for (int i = 0; i < path.len(); i++)
      if (path[i] >= "0" && path[i] <= "9") begin
        value = value * 10 + (integer'(path[i]) - 48);
        digits = 1'b1;
      end else begin
        if (path[i] == "]" && digits) index = value;
        value = 0;
        digits = 1'b0;
      end
    return index;
  endfunction

  initial begin
    string path;
    integer index;
    path = $sformatf("%m");
    index = path_index(path);
    if (index > 6) index = 6;
    delay_ps = RST_DELAY_PS;
    if ($value$plusargs("IDDRX2F_RST_SKEW_PS=%d", skew_ps))
      delay_ps = delay_ps + index * skew_ps / 6;
  end

  // Reset edges are queued and replayed after the arrival delay, so a
  // pulse shorter than the delay still arrives whole
  realtime rst_due [0:15];
  reg      rst_level [0:15];
  integer  rst_head = 0;
  integer  rst_tail = 0;
  event    rst_queued;

  always @(RST) begin
    rst_due[rst_tail % 16] = $realtime + delay_ps * 1ps;
    rst_level[rst_tail % 16] = RST;
    rst_tail = rst_tail + 1;
    -> rst_queued;
  end

  always begin
    if (rst_head == rst_tail)
      @(rst_queued);
    else begin
      if (rst_due[rst_head % 16] > $realtime)
        #(rst_due[rst_head % 16] - $realtime);
      rst_seen = rst_level[rst_head % 16];
      rst_head = rst_head + 1;
    end
  end

  // GEARING
  // A word is two ECLK cycles. The first ECLK rising edge after the reset
  // has arrived carries bit 0 of a word. That edge must also be a rising
  // edge of SCLK, as it is when CLKDIVF leaves reset on the same edge. A
  // start one edge later hands every word over at the wrong edge, and the
  // model then delivers torn words, the new upper bits with the lower bits
  // of the word before. A release that arrives while ECLK already runs can
  // meet either edge in silicon, so the model takes the wrong one. ECLK ran
  // through the release when the start edge follows another edge by less
  // than 20 ns, while a restart after the sequencer's stop follows a gap of
  // more than 200 ns.
  realtime last_rise = -1.0e9;
  reg       running = 1'b0;
  reg       slot = 1'b0;
  reg       slip_request = 1'b0;
  reg       align_seen = 1'b0;
  reg       start_late = 1'b0;
  reg [3:0] bits = 4'b0;
  reg [3:0] word = 4'b0;
  reg [3:0] word_before = 4'b0;
  reg       word_valid = 1'b0;

  always @(posedge ECLK or negedge ECLK or posedge rst_seen)
    if (rst_seen) begin
      running = 1'b0;
      slip_request = 1'b0;
      word_valid <= 1'b0;
      if (ECLK) last_rise = $realtime;
    end else if (ECLK) begin
      if (!running) begin
        running = 1'b1;
        slot = 1'b0;
        start_late = SCLK || ($realtime - last_rise < 20.0);    // SCLK has not yet moved on this edge
      end else if (slip_request && slot)
        slip_request = 1'b0;
      else
        slot = ~slot;
      bits[{slot, 1'b0}] = D;
      last_rise = $realtime;
    end else if (running) begin
      bits[{slot, 1'b1}] = D;
      if (slot) begin
        word_before <= word;
        word <= bits;
        word_valid <= 1'b1;
      end
      // ALIGNWD comes from the SCLK domain, so it is sampled between SCLK edges
      if (ALIGNWD && !align_seen)
        slip_request = 1'b1;
      align_seen = ALIGNWD;
    end

  // OUTPUT REGISTER
  always @(posedge SCLK or posedge rst_seen)
    if (rst_seen)
      {Q3, Q2, Q1, Q0} <= 4'b0;
    else
      {Q3, Q2, Q1, Q0} <= !word_valid ? 4'b0 : start_late ? {word[3:2], word_before[1:0]} : word;

endmodule
