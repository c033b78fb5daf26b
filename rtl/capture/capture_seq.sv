// Restart sequencer of one antenna's capture, in dsp_clk.
module capture_seq #(
  parameter int STABLE_CYCLES = 102400,   // 1 ms of dsp_clk
  parameter int ROUTE_CYCLES = 8,         // longer than the longest routed reset delay
  parameter int START_TIMEOUT = 256
) (
  input  logic        clk,                // dsp_clk
  input  logic        rst,

  // SAMPLE FIFO
  input  logic [28:0] fifo_data,          // {pps, s1, s0}
  input  logic        fifo_valid,
  input  logic        fifo_slip,
  input  logic        fifo_lost,
  output logic        fifo_flush,

  // GEARING
  output logic        eclk_stop,
  output logic        gear_rst,
  output logic [6:0]  delay_loadn,
  output logic [6:0]  delay_move,
  output logic        delay_direction,
  output logic        align_toggle,
  output logic [6:0]  align_mask,

  // REGISTER SIDE
  input  logic [6:0]  delay_taps [7],     // quasi-static, applied at every restart
  input  logic [6:0]  align_pairs,        // quasi-static, pairs slipped at every restart
  input  logic        restart_request,    // one-cycle strobe

  // STATUS
  output logic        up,
  output logic        restarting,
  output logic [15:0] loss_count,
  output logic [15:0] slip_count,
  output logic [15:0] restart_count,

  // CAPTURE STREAM
  output logic [13:0] out_s0,
  output logic [13:0] out_s1,
  output logic        out_pps,
  output logic        out_up
);

  localparam int STEP_CYCLES = 8;
  localparam int LONGEST = (STABLE_CYCLES > START_TIMEOUT) ? STABLE_CYCLES : START_TIMEOUT;
  localparam int COUNT_WIDTH = $clog2(LONGEST + 1);

  // RESTART SEQUENCE
  // The edge clock is held stopped while CLKDIVF and all IDDRX2F leave reset,
  // and it only restarts once the slowest reset route has settled, so every
  // gearbox starts its word on the same edge. Power-up takes the same path.
  typedef enum logic [3:0] {
    STOPPING, RESETTING, RELEASING, STARTING, LOADING, MOVING, ALIGNING, FILLING, RUNNING, DOWN
  } state_t;

  state_t      state;
  logic [COUNT_WIDTH-1:0] count;
  logic        count_done;
  logic [6:0]  moves [7];
  logic [6:0]  taps_less_one [7];
  logic [6:0]  behind;              // moves[k] < delay_taps[k], kept a cycle ahead
  logic        moving;

  function automatic logic [15:0] bump(input logic [15:0] value);
    return (value == 16'hFFFF) ? value : value + 16'd1;
  endfunction

  always_comb
    case (state)
      STOPPING, RESETTING, LOADING, ALIGNING:
                 count_done = (count == COUNT_WIDTH'(STEP_CYCLES - 1));
      RELEASING: count_done = (count == COUNT_WIDTH'(ROUTE_CYCLES - 1));
      STARTING:  count_done = (count == COUNT_WIDTH'(START_TIMEOUT - 1));
      DOWN:      count_done = (count == COUNT_WIDTH'(STABLE_CYCLES - 1));
      default:   count_done = 1'b0;
    endcase

  // TAP COMPARE
  // The tap settings come from the register block across the die, so each
  // compare is registered, with the step taken in the same cycle counted
  // against the setting less one, to avoid a cycle of lag.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      behind <= '0;
      for (int k = 0; k < 7; k++)
        taps_less_one[k] <= '0;
    end else
      for (int k = 0; k < 7; k++) begin
        taps_less_one[k] <= delay_taps[k] - 7'd1;
        if (state == LOADING && count_done)
          behind[k] <= delay_taps[k] != '0;
        else if (state == MOVING && moving && behind[k] && count[1:0] == 2'd3)
          behind[k] <= moves[k] < taps_less_one[k];
        else
          behind[k] <= moves[k] < delay_taps[k];
      end

  assign moving = behind != '0;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state <= STOPPING;
      count <= '0;
      eclk_stop <= 1'b1;
      gear_rst <= 1'b1;
      fifo_flush <= 1'b1;
      delay_loadn <= '1;
      delay_move <= '0;
      align_toggle <= 1'b0;
      align_mask <= '0;
      loss_count <= '0;
      slip_count <= '0;
      restart_count <= '0;
      for (int k = 0; k < 7; k++)
        moves[k] <= '0;
    end else begin
      count <= count + 1'b1;

      case (state)
        // The capture side's copy of the slip toggle clears with the gear
        // reset, so this side clears too, to avoid replaying the last slip.
        STOPPING:
          if (count_done) begin
            state <= RESETTING;
            gear_rst <= 1'b1;
            align_toggle <= 1'b0;
            count <= '0;
          end
        RESETTING:
          if (count_done) begin
            state <= RELEASING;
            gear_rst <= 1'b0;
            count <= '0;
          end
        RELEASING:
          if (count_done) begin
            state <= STARTING;
            eclk_stop <= 1'b0;
            restart_count <= bump(restart_count);
            count <= '0;
          end
        STARTING:
          if (!fifo_lost) begin
            state <= LOADING;
            delay_loadn <= '0;
            count <= '0;
          end else if (count_done) begin
            state <= DOWN;
            count <= '0;
          end

        // Taps return to zero with LOADN and climb by MOVE pulses of two
        // cycles high and two low, all pairs together
        LOADING:
          if (count_done) begin
            state <= MOVING;
            delay_loadn <= '1;
            count <= '0;
            for (int k = 0; k < 7; k++)
              moves[k] <= '0;
          end
        MOVING:
          if (!moving) begin
            state <= ALIGNING;
            align_mask <= align_pairs;
            count <= '0;
          end else
            for (int k = 0; k < 7; k++)
              if (behind[k]) begin
                delay_move[k] <= (count[1:0] < 2'd2);
                if (count[1:0] == 2'd3)
                  moves[k] <= moves[k] + 7'd1;
              end

        // Mask first, toggle a cycle later, go on once the slip has crossed
        ALIGNING: begin
          if (count == COUNT_WIDTH'(1) && align_mask != '0)
            align_toggle <= ~align_toggle;
          if (count_done) begin
            state <= FILLING;
            fifo_flush <= 1'b0;
          end
        end
        FILLING:
          if (fifo_valid)
            state <= RUNNING;
        RUNNING:
          ;
        DOWN:
          // The clock must be back without a gap for STABLE_CYCLES
          if (fifo_lost)
            count <= '0;
          else if (count_done) begin
            state <= STOPPING;
            eclk_stop <= 1'b1;
            count <= '0;
          end
        default:
          state <= STOPPING;
      endcase

      // Loss and slip once the clock has been seen after a restart
      if (state == LOADING || state == MOVING || state == ALIGNING || state == FILLING ||
          state == RUNNING) begin
        if (fifo_lost) begin
          state <= DOWN;
          fifo_flush <= 1'b1;
          delay_loadn <= '1;
          delay_move <= '0;
          loss_count <= bump(loss_count);
          count <= '0;
        end else if (fifo_slip) begin
          state <= STOPPING;
          eclk_stop <= 1'b1;
          fifo_flush <= 1'b1;
          slip_count <= bump(slip_count);
          count <= '0;
        end
      end

      if (restart_request) begin
        state <= STOPPING;
        eclk_stop <= 1'b1;
        fifo_flush <= 1'b1;
        delay_loadn <= '1;
        delay_move <= '0;
        count <= '0;
      end
    end

  assign delay_direction = 1'b0;
  assign restarting = (state != RUNNING) && (state != DOWN);

  // CAPTURE STREAM
  assign up = (state == RUNNING) && fifo_valid;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      {out_pps, out_s1, out_s0} <= '0;
      out_up <= 1'b0;
    end else begin
      {out_pps, out_s1, out_s0} <= up ? fifo_data : '0;
      out_up <= up;
    end

endmodule
