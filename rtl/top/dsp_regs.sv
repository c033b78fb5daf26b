// Capture, trim and NCO registers of both antennas in dsp_clk.
module dsp_regs (
  input  logic               clk,
  input  logic               rst,

  input  logic               bus_req,
  input  logic [15:0]        bus_addr,
  input  logic               bus_write,
  input  logic [31:0]        bus_wdata,
  output logic               bus_ack,
  output logic [31:0]        bus_rdata,
  output logic               bus_err,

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

  // DECODE
  logic [7:0] page;
  logic [7:0] offset;
  logic       side_b;

  assign page   = bus_addr[15:8];
  assign offset = bus_addr[7:0];
  assign side_b = page == 8'h02 || page == 8'h04;

  // WRITES
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      for (int k = 0; k < 7; k++) begin
        delay_taps_a[k] <= '0;
        delay_taps_b[k] <= '0;
      end
      align_pairs_a <= '0;
      align_pairs_b <= '0;
      trim_offset_a <= '0;
      trim_offset_b <= '0;
      trim_gain_a   <= 18'sh08000;
      trim_gain_b   <= 18'sh08000;
      nco_fw        <= 32'hC800_0000;
      restart_a     <= 1'b0;
      restart_b     <= 1'b0;
    end else begin
      restart_a <= 1'b0;
      restart_b <= 1'b0;

      if (bus_req && bus_write) begin
        case (page)
          8'h01, 8'h02:
            if (offset < 8'd7) begin
              if (side_b) delay_taps_b[offset[2:0]] <= bus_wdata[6:0];
              else        delay_taps_a[offset[2:0]] <= bus_wdata[6:0];
            end else if (offset == 8'd7) begin
              if (side_b) align_pairs_b <= bus_wdata[6:0];
              else        align_pairs_a <= bus_wdata[6:0];
            end
          8'h03, 8'h04:
            case (offset)
              8'h00: if (side_b) trim_offset_b <= bus_wdata[15:0];
                     else        trim_offset_a <= bus_wdata[15:0];
              8'h01: if (side_b) trim_gain_b <= bus_wdata[17:0];
                     else        trim_gain_a <= bus_wdata[17:0];
              8'h04: if (side_b) restart_b <= bus_wdata[0];
                     else        restart_a <= bus_wdata[0];
              default: ;
            endcase
          8'h05:
            if (offset == 8'h00) nco_fw <= bus_wdata;
          default: ;
        endcase
      end
    end

  // READS
  logic        hit;
  logic        writable;
  logic [31:0] read_value;

  always_comb begin
    hit        = 1'b0;
    writable   = 1'b0;
    read_value = '0;
    case (page)
      8'h01, 8'h02:
        if (offset < 8'd7) begin
          hit        = 1'b1;
          writable   = 1'b1;
          read_value = {25'd0, side_b ? delay_taps_b[offset[2:0]] : delay_taps_a[offset[2:0]]};
        end else if (offset == 8'd7) begin
          hit        = 1'b1;
          writable   = 1'b1;
          read_value = {25'd0, side_b ? align_pairs_b : align_pairs_a};
        end
      8'h03, 8'h04:
        case (offset)
          8'h00: begin
            hit = 1'b1; writable = 1'b1;
            read_value = {{16{1'b0}}, side_b ? trim_offset_b : trim_offset_a};
          end
          8'h01: begin
            hit = 1'b1; writable = 1'b1;
            read_value = {14'd0, side_b ? trim_gain_b : trim_gain_a};
          end
          8'h02: begin
            hit = 1'b1;
            read_value = side_b ? {slips_b, 11'd0, fill_b} : {slips_a, 11'd0, fill_a};
          end
          8'h03: begin
            hit = 1'b1;
            read_value = side_b ? {restarts_b, 11'd0, up_b, seq_state_b}
                                : {restarts_a, 11'd0, up_a, seq_state_a};
          end
          8'h04: begin
            hit = 1'b1; writable = 1'b1;
          end
          default: ;
        endcase
      8'h05:
        case (offset)
          8'h00: begin hit = 1'b1; writable = 1'b1; read_value = nco_fw; end
          8'h01: begin hit = 1'b1; read_value = {30'd0, chain_up_b, chain_up_a}; end
          8'h02: begin hit = 1'b1; read_value = stats_drops; end
          8'h10: begin hit = 1'b1; read_value = job_fifo_drops; end
          default: ;
        endcase
      default: ;
    endcase
  end

  // ANSWER
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      bus_ack   <= 1'b0;
      bus_rdata <= '0;
      bus_err   <= 1'b0;
    end else begin
      bus_ack   <= bus_req;
      bus_err   <= bus_req && (!hit || (bus_write && !writable));
      bus_rdata <= (bus_req && hit && !bus_write) ? read_value : '0;
    end

endmodule
