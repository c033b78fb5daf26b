// Channel map, thresholds and counters of the detector domain.
module det_regs (
  input  logic        clk,
  input  logic        rst,

  input  logic        bus_req,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] bus_addr,              // page decoded by the bridge
  input  logic        bus_write,
  input  logic [31:0] bus_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        bus_ack,
  output logic [31:0] bus_rdata,
  output logic        bus_err,

  output logic [13:0] map [16],
  output logic [15:0] energy_threshold,
  output logic [7:0]  correlation_threshold,

  input  logic [31:0] dropped_jobs,          // scheduler
  input  logic [31:0] iq_dropped_jobs,       // IQ exporter
  input  logic [31:0] jobs,
  input  logic [31:0] frames_good,
  input  logic [31:0] frames_failed,
  input  logic [31:0] cut_jobs,              // engines
  input  logic [31:0] iq_cut_jobs,           // IQ exporter
  input  logic [31:0] no_flag,
  input  logic [4:0]  busy0,
  input  logic [4:0]  busy1,
  input  logic [31:0] iq_jobs
);

  // ADDRESSES
  localparam logic [7:0] MAP_LAST              = 8'h0F;
  localparam logic [7:0] ENERGY_THRESHOLD      = 8'h10;
  localparam logic [7:0] DROPPED_JOBS          = 8'h11;
  localparam logic [7:0] CORRELATION_THRESHOLD = 8'h12;
  localparam logic [7:0] JOBS                  = 8'h13;
  localparam logic [7:0] FRAMES_GOOD           = 8'h14;
  localparam logic [7:0] FRAMES_FAILED         = 8'h15;
  localparam logic [7:0] CUT_JOBS              = 8'h16;
  localparam logic [7:0] NO_FLAG               = 8'h17;
  localparam logic [7:0] CONTEXTS              = 8'h18;
  localparam logic [7:0] IQ_JOBS               = 8'h19;

  logic [7:0] offset;
  assign offset = bus_addr[7:0];

  // SUMS AND PEAKS
  logic [31:0] dropped_total, cut_total;
  logic [4:0]  peak0, peak1;
  logic [4:0]  peak0_now, peak1_now;

  assign peak0_now = busy0 > peak0 ? busy0 : peak0;
  assign peak1_now = busy1 > peak1 ? busy1 : peak1;

  // A read of CONTEXTS returns the peaks up to and including its own cycle
  // and restarts them from the counts of that cycle.
  logic read_contexts;
  assign read_contexts = bus_req && !bus_write && offset == CONTEXTS;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      dropped_total <= '0;
      cut_total     <= '0;
      peak0         <= '0;
      peak1         <= '0;
    end else begin
      dropped_total <= dropped_jobs + iq_dropped_jobs;
      cut_total     <= cut_jobs + iq_cut_jobs;
      peak0         <= read_contexts ? busy0 : peak0_now;
      peak1         <= read_contexts ? busy1 : peak1_now;
    end

  // MAP READ-BACK
  // A copy of the map in LUT RAM serves register reads, so the sixteen
  // entries need no read select in flops. The RAM has no reset, so an entry
  // reads as zero until it is written after the reset.
  logic [12:0] map_copy [16];
  logic [15:0] map_written;
  logic [12:0] map_read;
  logic        map_write;

  assign map_write = bus_req && bus_write && offset <= MAP_LAST;

  always_ff @(posedge clk)
    if (map_write)
      map_copy[offset[3:0]] <= {bus_wdata[13:10], bus_wdata[8:0]};

  always_ff @(posedge clk or posedge rst)
    if (rst)            map_written <= '0;
    else if (map_write) map_written[offset[3:0]] <= 1'b1;

  assign map_read = map_written[offset[3:0]] ? map_copy[offset[3:0]] : 13'd0;

  // ACCESS
  logic        read_only, known;
  logic [31:0] read_value;

  always_comb begin
    known      = 1'b1;
    read_only  = 1'b1;
    read_value = '0;
    if (offset <= MAP_LAST) begin
      read_only  = 1'b0;
      read_value = {18'd0, map_read[12:9], 1'b0, map_read[8:0]};
    end else begin
      case (offset)
        ENERGY_THRESHOLD: begin
          read_only  = 1'b0;
          read_value = {16'd0, energy_threshold};
        end
        CORRELATION_THRESHOLD: begin
          read_only  = 1'b0;
          read_value = {24'd0, correlation_threshold};
        end
        DROPPED_JOBS:  read_value = dropped_total;
        JOBS:          read_value = jobs;
        FRAMES_GOOD:   read_value = frames_good;
        FRAMES_FAILED: read_value = frames_failed;
        CUT_JOBS:      read_value = cut_total;
        NO_FLAG:       read_value = no_flag;
        CONTEXTS:      read_value = {3'd0, peak1_now, 3'd0, peak0_now, 3'd0, busy1, 3'd0, busy0};
        IQ_JOBS:       read_value = iq_jobs;
        default:       known = 1'b0;
      endcase
    end
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      for (int e = 0; e < 16; e++) map[e] <= '0;
      energy_threshold      <= 16'h2000;
      correlation_threshold <= 8'h78;
      bus_ack               <= 1'b0;
      bus_rdata             <= '0;
      bus_err               <= 1'b0;
    end else begin
      bus_ack   <= bus_req;
      bus_err   <= 1'b0;
      bus_rdata <= '0;

      if (bus_req) begin
        if (!known || (bus_write && read_only)) begin
          bus_err <= 1'b1;
        end else if (bus_write) begin
          if (offset <= MAP_LAST)
            map[offset[3:0]] <= {bus_wdata[13:10], 1'b0, bus_wdata[8:0]};
          else if (offset == ENERGY_THRESHOLD)
            energy_threshold <= bus_wdata[15:0];
          else
            correlation_threshold <= bus_wdata[7:0];
        end else begin
          bus_rdata <= read_value;
        end
      end
    end

endmodule
