// Job record queue into det_clk and end notice queue back into dsp_clk, under one joint reset.
module job_fifo (
  input  logic        dsp_clk,
  input  logic        dsp_link_rst,     // reset bridge output
  input  logic        wr_valid,
  input  logic [63:0] wr_data,
  output logic        wr_full,
  output logic        notice_out_valid,
  output logic [35:0] notice_out_data,

  input  logic        det_clk,
  input  logic        det_link_rst,     // reset bridge output
  output logic        job_valid,
  output logic [63:0] job_data,
  input  logic        job_ready,
  input  logic [23:0] ring_frame,
  output logic        ring_ok,
  input  logic        notice_in_valid,
  input  logic [35:0] notice_in_data
);

  // CROSSING RESET
  logic wr_side_rst, rd_side_rst;

  crossing_reset link (
    .a_clk (dsp_clk), .a_rst_in (dsp_link_rst), .b_clk (det_clk), .b_rst_in (det_link_rst),
    .a_rst_out (wr_side_rst), .b_rst_out (rd_side_rst)
  );

  // Each end shows that it has left the reset through a flop of its own,
  // cleared at once by the reset, and the far end waits to see it.
  logic wr_alive, rd_alive, wr_alive_seen, rd_alive_seen;

  always_ff @(posedge dsp_clk or posedge wr_side_rst)
    if (wr_side_rst) wr_alive <= 1'b0;
    else             wr_alive <= 1'b1;

  always_ff @(posedge det_clk or posedge rd_side_rst)
    if (rd_side_rst) rd_alive <= 1'b0;
    else             rd_alive <= 1'b1;

  sync_bit rd_alive_sync (.clk (dsp_clk), .rst (wr_side_rst), .d (rd_alive), .q (rd_alive_seen));
  sync_bit wr_alive_sync (.clk (det_clk), .rst (rd_side_rst), .d (wr_alive), .q (wr_alive_seen));

  // RECORD COUNT
  // The writer counts its records against the reader's count of records
  // taken, which crosses back in Gray code, so exactly 32 are held while the
  // reader stalls. The queue's own full flag would also count the words in
  // its read pipeline.
  localparam int HELD = 32;

  logic [5:0] written, taken, taken_gray, taken_gray_seen, taken_seen, held;
  logic       accept, credit_full;
  logic       queue_full, queue_empty, pop;

  always_ff @(posedge det_clk or posedge rd_side_rst)
    if (rd_side_rst) begin
      taken      <= '0;
      taken_gray <= '0;
    end else begin
      if (pop)
        taken <= taken + 6'd1;
      taken_gray <= taken ^ (taken >> 1);
    end

  for (genvar b = 0; b < 6; b++) begin : g_taken_sync
    sync_bit taken_sync (.clk (dsp_clk), .rst (wr_side_rst), .d (taken_gray[b]), .q (taken_gray_seen[b]));
  end

  always_ff @(posedge dsp_clk or posedge wr_side_rst)
    if (wr_side_rst) begin
      written    <= '0;
      taken_seen <= '0;
    end else begin
      if (accept)
        written <= written + 6'd1;
      for (int b = 0; b < 6; b++)
        taken_seen[b] <= ^(taken_gray_seen >> b);
    end

  assign held        = written - taken_seen;
  assign credit_full = held >= 6'(HELD);
  assign wr_full     = queue_full || !rd_alive_seen || credit_full;
  assign accept      = wr_valid && !wr_full;

  // QUEUE
  // Every job record is one word, so each word carries the start mark and
  // is published as soon as it is written.
  logic [64:0] head;

  async_fifo #(.WIDTH(65), .ADDR_BITS(5), .BLOCK_RAM(1'b0)) queue (
    .wr_clk (dsp_clk), .wr_rst (wr_side_rst), .wr_en (accept),
    .wr_data ({1'b1, wr_data}), .wr_commit (1'b1), .wr_abort (1'b0),
    .wr_full (queue_full), .wr_space (),
    .rd_clk (det_clk), .rd_rst (rd_side_rst), .rd_en (pop), .rd_data (head),
    .rd_empty (queue_empty)
  );

  // READ SIDE
  // A word without the start mark belongs to a record cut by a reset and is
  // dropped.
  logic head_seen;

  assign head_seen = !queue_empty && wr_alive_seen;
  assign job_valid = head_seen && head[64];
  assign job_data  = head[63:0];
  assign pop       = head_seen && (!head[64] || job_ready);

  // RING READS
  // After a dsp reset the rings still hold up to 1,008 frames from before it
  // under the new frame numbers, so reads wait until ring_frame reaches 1,008.
  // The count is sampled only a few cycles after the writer's release has
  // been seen, because the zero that the reset leaves in ring_frame takes
  // its own synchronizers and may trail the alive flag.
  localparam int READABLE = 1008;

  logic [3:0] alive_delay;
  logic       ring_filled;

  always_ff @(posedge det_clk or posedge rd_side_rst)
    if (rd_side_rst) begin
      alive_delay <= '0;
      ring_filled <= 1'b0;
    end else begin
      alive_delay <= {alive_delay[2:0], wr_alive_seen};
      if (alive_delay[3] && ring_frame >= 24'(READABLE))
        ring_filled <= 1'b1;
    end

  assign ring_ok = wr_alive_seen && ring_filled;

  // END NOTICES
  // The dsp side takes a notice every cycle, so at most one notice a
  // det_clk cycle cannot fill the queue. Each side waits for the far end's
  // alive flag, so a notice is neither written nor read across a reset.
  logic notice_full, notice_empty, notice_pop;

  async_fifo #(.WIDTH(36), .ADDR_BITS(5), .BLOCK_RAM(1'b0)) notices (
    .wr_clk (det_clk), .wr_rst (rd_side_rst), .wr_en (notice_in_valid && wr_alive_seen),
    .wr_data (notice_in_data), .wr_commit (1'b1), .wr_abort (1'b0),
    .wr_full (notice_full), .wr_space (),
    .rd_clk (dsp_clk), .rd_rst (wr_side_rst), .rd_en (notice_pop), .rd_data (notice_out_data),
    .rd_empty (notice_empty)
  );

  assign notice_pop       = !notice_empty && rd_alive_seen;
  assign notice_out_valid = notice_pop;

  // SIMULATION CHECKS
`ifndef SYNTHESIS
  always @(posedge dsp_clk)
    if (!wr_side_rst && wr_valid && rd_alive_seen && !credit_full && queue_full)
      $error("job_fifo: the queue filled before 32 records were held");

  always @(posedge det_clk)
    if (!rd_side_rst && notice_in_valid && wr_alive_seen && notice_full)
      $error("job_fifo: end notice dropped on a full notice queue");
`endif

endmodule
