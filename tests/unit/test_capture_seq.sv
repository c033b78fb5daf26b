// Delay tap steps of the capture restart sequencer against its tap settings.
`timescale 1ns/1ps
module test_capture_seq;

  logic clk = 0, rst = 1;
  logic [28:0] fifo_data = '0;
  logic fifo_valid = 0, fifo_slip = 0, fifo_lost = 0;
  logic fifo_flush, eclk_stop, gear_rst, delay_direction, align_toggle;
  logic [6:0] delay_loadn, delay_move, align_mask;
  logic [6:0] delay_taps [7];
  logic [6:0] align_pairs = '0;
  logic restart_request = 0;
  logic up, restarting, out_pps, out_up;
  logic [15:0] loss_count, slip_count, restart_count;
  logic [13:0] out_s0, out_s1;

  always #4.8828125 clk = ~clk;

  capture_seq #(.STABLE_CYCLES(64)) u_dut (
    .clk, .rst, .fifo_data, .fifo_valid, .fifo_slip, .fifo_lost, .fifo_flush, .eclk_stop, .gear_rst,
    .delay_loadn, .delay_move, .delay_direction, .align_toggle, .align_mask, .delay_taps, .align_pairs,
    .restart_request, .up, .restarting, .loss_count, .slip_count, .restart_count, .out_s0, .out_s1,
    .out_pps, .out_up
  );

  int failures = 0;
  int bias = 0;             // a planted error in the expected count of lane 0

  task automatic fail(string text);
    if (failures < 10) $display("FAIL %s at %0t", text, $time);
    failures++;
  endtask

  // PULSE COUNTS
  // Every lane counts its MOVE pulses since its last LOADN and checks that
  // each is two cycles high.
  int pulses [7];
  int high_cycles [7];
  logic [6:0] move_last = '0;

  always @(posedge clk) begin
    #0.1;
    for (int k = 0; k < 7; k++) begin
      if (!delay_loadn[k]) begin
        pulses[k] = 0;
        if (delay_move[k]) fail($sformatf("lane %0d moves during LOADN", k));
      end
      if (delay_move[k]) begin
        high_cycles[k]++;
        if (!move_last[k]) pulses[k]++;
      end else begin
        if (move_last[k] && high_cycles[k] != 2)
          fail($sformatf("lane %0d MOVE pulse %0d cycles high, expected 2", k, high_cycles[k]));
        high_cycles[k] = 0;
      end
    end
    move_last = delay_move;
  end

  task automatic run(string name, input logic [6:0] taps [7]);
    for (int k = 0; k < 7; k++) delay_taps[k] = taps[k];
    rst = 1;
    repeat (4) @(posedge clk);
    #1 rst = 0;
    repeat (1200) @(posedge clk);
    #1;
    for (int k = 0; k < 7; k++)
      if (pulses[k] != int'(taps[k]) + (k == 0 ? bias : 0))
        fail($sformatf("%s: lane %0d stepped %0d taps, set to %0d", name, k, pulses[k], taps[k]));
    if (delay_move != '0) fail({name, ": MOVE still high after the steps"});
  endtask

  logic [6:0] taps_a [7] = '{7'd0, 7'd1, 7'd5, 7'd2, 7'd127, 7'd3, 7'd64};
  logic [6:0] taps_b [7] = '{7'd127, 7'd0, 7'd0, 7'd1, 7'd1, 7'd2, 7'd0};
  logic [6:0] taps_c [7] = '{7'd0, 7'd0, 7'd0, 7'd0, 7'd0, 7'd0, 7'd0};

  initial begin
    void'($value$plusargs("taps_bias=%d", bias));
    for (int k = 0; k < 7; k++) begin
      pulses[k] = 0;
      high_cycles[k] = 0;
    end
    run("mixed", taps_a);
    run("one long lane", taps_b);
    run("no steps", taps_c);
    run("mixed again", taps_a);
    if (failures == 0)
      $display("PASS every lane stepped exactly its tap setting, in two-cycle MOVE pulses after LOADN");
    else
      $display("FAIL %0d failures", failures);
    $finish;
  end

endmodule
