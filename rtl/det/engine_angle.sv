// Angle of the training tone correlation by CORDIC, and the symbol grid offset tau.
module engine_angle (
  input  logic               clk,
  input  logic               rst,

  input  logic               start,
  input  logic [3:0]         start_context,
  input  logic signed [35:0] start_re,
  input  logic signed [35:0] start_im,

  output logic               done,
  output logic [3:0]         done_context,
  output logic [15:0]        angle,
  output logic [6:0]         tau
);

  localparam int C_T_MOD = ((rx_pkg::C_T % 125) + 125) % 125;

  typedef enum logic [3:0] {
    IDLE, LARGER, LEADING, MEASURE, SHIFT_COARSE, SHIFT_FINE, TURN, ROTATE, SCALE, FINISH
  } state_t;

  state_t state;

  function automatic logic [5:0] msb36(input logic [35:0] value);
    logic [5:0] top;
    top = 6'd0;
    for (int b = 0; b < 36; b++)
      if (value[b]) top = 6'(b);
    return top;
  endfunction

  logic [3:0]         context_hold;
  logic signed [35:0] re, im;
  logic [4:0]         shift_left;
  logic [3:0]         i;
  logic signed [23:0] x, y;
  logic [15:0]        a;

  // S is shifted by max(0, msb(max(|Re S|, |Im S|)) - 18), at most 17, in two
  // steps. From start to done the angle takes 22 cycles, less than a slot, so
  // the next context's start always finds the unit idle.
  logic [35:0] magnitude_re, magnitude_im, magnitude;
  logic [5:0]  top;

  assign magnitude_re = re[35] ? 36'(-re) : 36'(re);
  assign magnitude_im = im[35] ? 36'(-im) : 36'(im);


  // ITERATION
  logic signed [23:0] x_step, y_step;

  assign x_step = x >>> i;
  assign y_step = y >>> i;

  // The rotation runs from its own flag, away from the state decoding.
  logic turning, rotating;

  assign turning = state == TURN;

  always_ff @(posedge clk or posedge rst)
    if (rst) rotating <= 1'b0;
    else     rotating <= turning || (rotating && i != 4'd13);

  always_ff @(posedge clk)
    if (turning) begin
      x <= re < 0 ? 24'(-re) : 24'(re);
      y <= re < 0 ? 24'(-im) : 24'(im);
      a <= re < 0 ? 16'd32768 : 16'd0;
      i <= 4'd0;
    end else if (rotating) begin
      if (y >= 0) begin
        x <= x + y_step;
        y <= y - x_step;
        a <= a + rx_pkg::at_angle(int'(i));
      end else begin
        x <= x - y_step;
        y <= y + x_step;
        a <= a - rx_pkg::at_angle(int'(i));
      end
      i <= i + 4'd1;
    end

  // TAU
  // ((((C_F - A) mod 65536) 500) >> 16) + C_T modulo 125, with 500 = 512 - 16 + 4
  logic [15:0] turn;
  logic [9:0]  grid;
  logic [6:0]  grid_mod;

  assign turn = 16'(rx_pkg::C_F) - a;

  always_comb begin
    if (grid >= 10'd500)      grid_mod = 7'(grid - 10'd500);
    else if (grid >= 10'd375) grid_mod = 7'(grid - 10'd375);
    else if (grid >= 10'd250) grid_mod = 7'(grid - 10'd250);
    else if (grid >= 10'd125) grid_mod = 7'(grid - 10'd125);
    else                      grid_mod = 7'(grid);
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state <= IDLE;
      done  <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE:
          if (start) begin
            context_hold <= start_context;
            re           <= start_re;
            im           <= start_im;
            state        <= LARGER;
          end
        LARGER: begin
          magnitude <= (magnitude_re > magnitude_im) ? magnitude_re : magnitude_im;
          state     <= LEADING;
        end
        LEADING: begin
          top   <= msb36(magnitude);
          state <= MEASURE;
        end
        MEASURE: begin
          shift_left <= (top > 6'd18) ? 5'(top - 6'd18) : 5'd0;
          state      <= SHIFT_COARSE;
        end
        SHIFT_COARSE: begin
          re    <= re >>> {shift_left[4:3], 3'd0};
          im    <= im >>> {shift_left[4:3], 3'd0};
          state <= SHIFT_FINE;
        end
        SHIFT_FINE: begin
          re    <= re >>> shift_left[2:0];
          im    <= im >>> shift_left[2:0];
          state <= TURN;
        end
        TURN:
          state <= ROTATE;
        ROTATE:
          if (i == 4'd13) state <= SCALE;
        SCALE: begin
          grid  <= 10'(((26'(turn) << 9) - (26'(turn) << 4) + (26'(turn) << 2)) >> 16) + 10'(C_T_MOD);
          state <= FINISH;
        end
        default: begin
          done         <= 1'b1;
          done_context <= context_hold;
          angle        <= a;
          tau          <= grid_mod;
          state        <= IDLE;
        end
      endcase
    end

endmodule
