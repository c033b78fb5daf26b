// Dsp copies of the channel map and the two detector thresholds.
module det_copies (
  input  logic        clk,
  input  logic        det_in_reset,     // det domain in reset, seen in dsp_clk

  input  logic        bus_req,
  input  logic [15:0] bus_addr,
  input  logic        bus_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] bus_wdata,        // fields end at bit 15
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        bus_ack,
  input  logic        bus_err,

  output logic [13:0] map [16],
  output logic [15:0] energy_threshold,
  output logic [15:0] correlation_threshold
);

  localparam logic [15:0] ENERGY_RESET      = 16'h2000;
  localparam logic [15:0] CORRELATION_RESET = 16'h0078;

  // REQUEST HOLD
  // The bus carries one request at a time, so the write is held from its
  // request to its completion.
  logic        held_map, held_energy, held_correlation;
  logic [3:0]  held_entry;
  logic [15:0] held_data;

  always_ff @(posedge clk)
    if (det_in_reset) begin
      held_map         <= 1'b0;
      held_energy      <= 1'b0;
      held_correlation <= 1'b0;
    end else if (bus_req) begin
      held_map         <= bus_write && bus_addr[15:4] == 12'h100;
      held_energy      <= bus_write && bus_addr == 16'h1010;
      held_correlation <= bus_write && bus_addr == 16'h1012;
      held_entry       <= bus_addr[3:0];
      held_data        <= bus_wdata[15:0];
    end

  // COPIES
  // The write enables are registered, one per copy, so the completion on
  // the bus reaches the 256 copy flops through no logic of its own.
  logic [15:0] load_map;
  logic        load_energy, load_correlation;

  always_ff @(posedge clk)
    if (det_in_reset) begin
      load_map         <= '0;
      load_energy      <= 1'b0;
      load_correlation <= 1'b0;
    end else begin
      for (int e = 0; e < 16; e++)
        load_map[e] <= bus_ack && !bus_err && held_map && held_entry == 4'(e);
      load_energy      <= bus_ack && !bus_err && held_energy;
      load_correlation <= bus_ack && !bus_err && held_correlation;
    end

  always_ff @(posedge clk)
    if (det_in_reset) begin
      for (int e = 0; e < 16; e++) map[e] <= '0;
      energy_threshold      <= ENERGY_RESET;
      correlation_threshold <= CORRELATION_RESET;
    end else begin
      for (int e = 0; e < 16; e++)
        if (load_map[e]) map[e] <= {held_data[13:10], 1'b0, held_data[8:0]};
      if (load_energy)
        energy_threshold <= held_data[15:0];
      if (load_correlation)
        correlation_threshold <= {8'd0, held_data[7:0]};
    end

endmodule
