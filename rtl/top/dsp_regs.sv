// Capture, trim and NCO registers of both antennas in dsp_clk.
module dsp_regs (
  input  logic               clk,
  input  logic               rst,

  // pages 0x01 and 0x03, beside antenna A's chain
  input  logic               a_req,
  input  logic [15:0]        a_addr,
  input  logic               a_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]        a_wdata,          // fields end at bit 17
  /* verilator lint_on UNUSEDSIGNAL */
  output logic               a_ack,
  output logic [31:0]        a_rdata,
  output logic               a_err,

  // pages 0x02, 0x04 and 0x05, beside antenna B's chain and the host port
  input  logic               b_req,
  input  logic [15:0]        b_addr,
  input  logic               b_write,
  input  logic [31:0]        b_wdata,
  output logic               b_ack,
  output logic [31:0]        b_rdata,
  output logic               b_err,

  // settings
  output logic [6:0]         delay_taps_a [7],
  output logic [6:0]         delay_taps_b [7],
  output logic [6:0]         align_pairs_a,
  output logic [6:0]         align_pairs_b,
  output logic signed [15:0] trim_offset_a,
  output logic signed [15:0] trim_offset_b,
  output logic signed [17:0] trim_gain_a,
  output logic signed [17:0] trim_gain_b,
  output logic [31:0]        nco_fw,
  output logic               restart_a,        // one-cycle strobe
  output logic               restart_b,

  // status
  input  logic [4:0]         fill_a,
  input  logic [4:0]         fill_b,
  input  logic [15:0]        slips_a,
  input  logic [15:0]        slips_b,
  input  logic [15:0]        restarts_a,
  input  logic [15:0]        restarts_b,
  input  logic               up_a,
  input  logic               up_b,
  input  logic [3:0]         seq_state_a,
  input  logic [3:0]         seq_state_b,
  input  logic               chain_up_a,
  input  logic               chain_up_b,
  input  logic [31:0]        stats_drops,
  input  logic [31:0]        job_fifo_drops
);

  // Each antenna's settings are written, read and answered from its own
  // request port, so no path from a request register to an answer register
  // reaches the far antenna's side of the die. The shared page goes with B.

  // ANTENNA A WRITES
  logic [7:0] a_page, a_offset;

  assign a_page   = a_addr[15:8];
  assign a_offset = a_addr[7:0];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      for (int k = 0; k < 7; k++)
        delay_taps_a[k] <= '0;
      align_pairs_a <= '0;
      trim_offset_a <= '0;
      trim_gain_a   <= 18'sh08000;
      restart_a     <= 1'b0;
    end else begin
      restart_a <= 1'b0;
      if (a_req && a_write) begin
        if (a_page == 8'h01) begin
          if (a_offset < 8'd7)       delay_taps_a[a_offset[2:0]] <= a_wdata[6:0];
          else if (a_offset == 8'd7) align_pairs_a               <= a_wdata[6:0];
        end
        if (a_page == 8'h03)
          case (a_offset)
            8'h00:   trim_offset_a <= a_wdata[15:0];
            8'h01:   trim_gain_a   <= a_wdata[17:0];
            8'h04:   restart_a     <= a_wdata[0];
            default: ;
          endcase
      end
    end

  // ANTENNA B AND SHARED WRITES
  logic [7:0] b_page, b_offset;

  assign b_page   = b_addr[15:8];
  assign b_offset = b_addr[7:0];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      for (int k = 0; k < 7; k++)
        delay_taps_b[k] <= '0;
      align_pairs_b <= '0;
      trim_offset_b <= '0;
      trim_gain_b   <= 18'sh08000;
      nco_fw        <= 32'hC800_0000;
      restart_b     <= 1'b0;
    end else begin
      restart_b <= 1'b0;
      if (b_req && b_write) begin
        if (b_page == 8'h02) begin
          if (b_offset < 8'd7)       delay_taps_b[b_offset[2:0]] <= b_wdata[6:0];
          else if (b_offset == 8'd7) align_pairs_b               <= b_wdata[6:0];
        end
        if (b_page == 8'h04)
          case (b_offset)
            8'h00:   trim_offset_b <= b_wdata[15:0];
            8'h01:   trim_gain_b   <= b_wdata[17:0];
            8'h04:   restart_b     <= b_wdata[0];
            default: ;
          endcase
        if (b_page == 8'h05 && b_offset == 8'h00)
          nco_fw <= b_wdata;
      end
    end

  // ANTENNA A READS
  logic        a_hit, a_writable;
  logic [31:0] a_value;

  always_comb begin
    a_hit      = 1'b0;
    a_writable = 1'b0;
    a_value    = '0;
    if (a_page == 8'h01) begin
      if (a_offset < 8'd7) begin
        a_hit = 1'b1; a_writable = 1'b1;
        a_value = {25'd0, delay_taps_a[a_offset[2:0]]};
      end else if (a_offset == 8'd7) begin
        a_hit = 1'b1; a_writable = 1'b1;
        a_value = {25'd0, align_pairs_a};
      end
    end
    if (a_page == 8'h03)
      case (a_offset)
        8'h00: begin a_hit = 1'b1; a_writable = 1'b1; a_value = {16'd0, trim_offset_a}; end
        8'h01: begin a_hit = 1'b1; a_writable = 1'b1; a_value = {14'd0, trim_gain_a}; end
        8'h02: begin a_hit = 1'b1; a_value = {slips_a, 11'd0, fill_a}; end
        8'h03: begin a_hit = 1'b1; a_value = {restarts_a, 11'd0, up_a, seq_state_a}; end
        8'h04: begin a_hit = 1'b1; a_writable = 1'b1; end
        default: ;
      endcase
  end

  // ANTENNA B AND SHARED READS
  logic        b_hit, b_writable;
  logic [31:0] b_value;

  always_comb begin
    b_hit      = 1'b0;
    b_writable = 1'b0;
    b_value    = '0;
    if (b_page == 8'h02) begin
      if (b_offset < 8'd7) begin
        b_hit = 1'b1; b_writable = 1'b1;
        b_value = {25'd0, delay_taps_b[b_offset[2:0]]};
      end else if (b_offset == 8'd7) begin
        b_hit = 1'b1; b_writable = 1'b1;
        b_value = {25'd0, align_pairs_b};
      end
    end
    if (b_page == 8'h04)
      case (b_offset)
        8'h00: begin b_hit = 1'b1; b_writable = 1'b1; b_value = {16'd0, trim_offset_b}; end
        8'h01: begin b_hit = 1'b1; b_writable = 1'b1; b_value = {14'd0, trim_gain_b}; end
        8'h02: begin b_hit = 1'b1; b_value = {slips_b, 11'd0, fill_b}; end
        8'h03: begin b_hit = 1'b1; b_value = {restarts_b, 11'd0, up_b, seq_state_b}; end
        8'h04: begin b_hit = 1'b1; b_writable = 1'b1; end
        default: ;
      endcase
    if (b_page == 8'h05)
      case (b_offset)
        8'h00: begin b_hit = 1'b1; b_writable = 1'b1; b_value = nco_fw; end
        8'h01: begin b_hit = 1'b1; b_value = {30'd0, chain_up_b, chain_up_a}; end
        8'h02: begin b_hit = 1'b1; b_value = stats_drops; end
        8'h10: begin b_hit = 1'b1; b_value = job_fifo_drops; end
        default: ;
      endcase
  end

  // ANSWERS
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      a_ack   <= 1'b0;
      a_rdata <= '0;
      a_err   <= 1'b0;
      b_ack   <= 1'b0;
      b_rdata <= '0;
      b_err   <= 1'b0;
    end else begin
      a_ack   <= a_req;
      a_err   <= a_req && (!a_hit || (a_write && !a_writable));
      a_rdata <= (a_req && a_hit && !a_write) ? a_value : '0;
      b_ack   <= b_req;
      b_err   <= b_req && (!b_hit || (b_write && !b_writable));
      b_rdata <= (b_req && b_hit && !b_write) ? b_value : '0;
    end

endmodule
