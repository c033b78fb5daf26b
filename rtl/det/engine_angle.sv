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

  function automatic logic [5:0] msb36(input logic [35:0] value);
    logic [5:0] top;
    top = 6'd0;
    for (int b = 0; b < 36; b++)
      if (value[b]) top = 6'(b);
    return top;
  endfunction

  logic [4:0]         step;
  logic               running;
  logic [3:0]         context_hold;
  logic signed [35:0] re_hold, im_hold;
  logic [5:0]         shift;
  logic signed [23:0] x, y;
  logic [15:0]        a;

  // FIRST SHIFT
  logic [35:0] magnitude_re, magnitude_im, magnitude;

  assign magnitude_re = re_hold[35] ? 36'(-re_hold) : 36'(re_hold);
  assign magnitude_im = im_hold[35] ? 36'(-im_hold) : 36'(im_hold);
  assign magnitude    = (magnitude_re > magnitude_im) ? magnitude_re : magnitude_im;

  logic signed [35:0] x_shifted, y_shifted;

  assign x_shifted = re_hold >>> shift;
  assign y_shifted = im_hold >>> shift;

  // ITERATION
  logic [3:0]         i;
  logic signed [23:0] x_step, y_step;

  assign i      = 4'(step - 5'd2);
  assign x_step = x >>> i;
  assign y_step = y >>> i;

  // TAU
  logic [15:0] turn;
  logic [8:0]  scaled;
  logic [9:0]  grid;

  assign turn   = 16'd0 - a;
  assign scaled = 9'((32'(turn) * 32'd500) >> 16);

  always_comb begin
    grid = 10'(scaled) + 10'(C_T_MOD);
    for (int n = 0; n < 4; n++)
      if (grid >= 10'd125) grid = grid - 10'd125;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      running <= 1'b0;
      done    <= 1'b0;
      step    <= '0;
    end else begin
      done <= 1'b0;
      if (start && !running) begin
        running      <= 1'b1;
        step         <= 5'd0;
        context_hold <= start_context;
        re_hold      <= start_re;
        im_hold      <= start_im;
      end else if (running) begin
        step <= step + 5'd1;
        case (step)
          5'd0: shift <= (msb36(magnitude) > 6'd18) ? msb36(magnitude) - 6'd18 : 6'd0;
          5'd1: begin
            if (x_shifted < 0) begin
              x <= 24'(-x_shifted);
              y <= 24'(-y_shifted);
              a <= 16'd32768;
            end else begin
              x <= 24'(x_shifted);
              y <= 24'(y_shifted);
              a <= 16'd0;
            end
          end
          5'd16: begin
            running      <= 1'b0;
            done         <= 1'b1;
            done_context <= context_hold;
            angle        <= a;
            tau          <= grid[6:0];
          end
          default: begin
            if (y >= 0) begin
              x <= x + y_step;
              y <= y - x_step;
              a <= a + rx_pkg::at_angle(int'(i));
            end else begin
              x <= x - y_step;
              y <= y + x_step;
              a <= a - rx_pkg::at_angle(int'(i));
            end
          end
        endcase
      end
    end

endmodule
