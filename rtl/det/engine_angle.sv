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

  typedef enum logic [2:0] {IDLE, LARGER, MEASURE, SHIFT, TURN, ROTATE, FINISH} state_t;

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
  logic [5:0]         shift_left;
  logic [3:0]         i;
  logic signed [23:0] x, y;
  logic [15:0]        a;

  // S is shifted by max(0, msb(max(|Re S|, |Im S|)) - 18), in steps of 8, 4, 2
  // and 1, so that the whole angle takes less than a slot.
  logic [35:0] magnitude_re, magnitude_im, magnitude;
  logic [5:0]  top;

  assign magnitude_re = re[35] ? 36'(-re) : 36'(re);
  assign magnitude_im = im[35] ? 36'(-im) : 36'(im);
  assign top          = msb36(magnitude);

  // ITERATION
  logic signed [23:0] x_step, y_step;

  assign x_step = x >>> i;
  assign y_step = y >>> i;

  // TAU
  // 500 = 512 - 16 + 4
  logic [15:0] turn;
  logic [8:0]  scaled;
  logic [9:0]  grid;

  assign turn   = 16'd0 - a;
  assign scaled = 9'(((26'(turn) << 9) - (26'(turn) << 4) + (26'(turn) << 2)) >> 16);

  always_comb begin
    grid = 10'(scaled) + 10'(C_T_MOD);
    for (int n = 0; n < 4; n++)
      if (grid >= 10'd125) grid = grid - 10'd125;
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
          state     <= MEASURE;
        end
        MEASURE: begin
          shift_left <= (top > 6'd18) ? top - 6'd18 : 6'd0;
          state      <= SHIFT;
        end
        SHIFT:
          if (shift_left >= 6'd8) begin
            re         <= re >>> 8;
            im         <= im >>> 8;
            shift_left <= shift_left - 6'd8;
          end else if (shift_left >= 6'd4) begin
            re         <= re >>> 4;
            im         <= im >>> 4;
            shift_left <= shift_left - 6'd4;
          end else if (shift_left >= 6'd2) begin
            re         <= re >>> 2;
            im         <= im >>> 2;
            shift_left <= shift_left - 6'd2;
          end else if (shift_left == 6'd1) begin
            re         <= re >>> 1;
            im         <= im >>> 1;
            shift_left <= 6'd0;
          end else begin
            state <= TURN;
          end
        TURN: begin
          if (re < 0) begin
            x <= 24'(-re);
            y <= 24'(-im);
            a <= 16'd32768;
          end else begin
            x <= 24'(re);
            y <= 24'(im);
            a <= 16'd0;
          end
          i     <= 4'd0;
          state <= ROTATE;
        end
        ROTATE: begin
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
          if (i == 4'd13) state <= FINISH;
        end
        default: begin
          done         <= 1'b1;
          done_context <= context_hold;
          angle        <= a;
          tau          <= grid[6:0];
          state        <= IDLE;
        end
      endcase
    end

endmodule
