// Export packet queue from det_clk to the host port on eth_tx_clk, published a whole packet at a time.
module export_queue #(
  parameter int ADDR_BITS = 11
) (
  input  logic                 clk,
  input  logic                 link_rst,      // reset bridge output
  input  logic                 wr_valid,
  input  logic [35:0]          wr_word,       // {2'b0, last, descriptor, data}
  output logic [ADDR_BITS:0]   wr_space,      // free words, 0 while either end is in reset

  input  logic                 eth_tx_clk,
  input  logic                 eth_tx_rst,
  output logic                 export_valid,
  input  logic                 export_ready,
  output logic [31:0]          export_data,
  output logic                 export_last
);

  localparam int DEPTH = 1 << ADDR_BITS;

  function automatic logic [ADDR_BITS:0] to_gray(input logic [ADDR_BITS:0] b);
    return b ^ (b >> 1);
  endfunction

  // Each bit is its own reduction, so the XORs form trees, not a chain.
  function automatic logic [ADDR_BITS:0] from_gray(input logic [ADDR_BITS:0] g);
    logic [ADDR_BITS:0] b;
    for (int i = 0; i <= ADDR_BITS; i++) b[i] = ^(g >> i);
    return b;
  endfunction

  // RESETS
  logic wr_rst, rd_rst;

  crossing_reset link (
    .a_clk     (clk),
    .a_rst_in  (link_rst),
    .b_clk     (eth_tx_clk),
    .b_rst_in  (eth_tx_rst),
    .a_rst_out (wr_rst),
    .b_rst_out (rd_rst)
  );

  // WRITE SIDE
  logic [ADDR_BITS:0] wr_ptr, commit_ptr, publish_ptr, publish_gray;
  logic [ADDR_BITS:0] rd_gray_sync, rd_ptr_seen, fill;
  logic               wr_live, packet_open, full_q;
  logic [ADDR_BITS:0] space_q;
  logic               word_first, word_last, do_write, rewind;

  (* async_reg = "true" *) logic [ADDR_BITS:0] rd_gray_meta, rd_gray_hold;

  always_ff @(posedge clk or posedge wr_rst)
    if (wr_rst) begin
      rd_gray_meta <= '0;
      rd_gray_hold <= '0;
      rd_ptr_seen  <= '0;
    end else begin
      rd_gray_meta <= rd_gray_sync;
      rd_gray_hold <= rd_gray_meta;
      rd_ptr_seen  <= from_gray(rd_gray_hold);
    end

  assign word_first = wr_word[32];
  assign word_last  = wr_word[33];
  assign fill       = wr_ptr - rd_ptr_seen;
  assign wr_space   = wr_live ? space_q : '0;

  // Words are taken only inside a packet that began with its descriptor, so
  // the tail of a packet cut by a reset is dropped. A word that finds the
  // queue full abandons its packet rather than publish part of it, and a
  // descriptor inside an open packet starts again from the last commit.
  logic               in_packet;
  logic [ADDR_BITS:0] slot_ptr;

  assign in_packet = wr_live && wr_valid && (packet_open || word_first);
  assign do_write  = in_packet && !full_q;
  assign rewind    = in_packet && full_q;
  assign slot_ptr  = (word_first && packet_open) ? commit_ptr : wr_ptr;

  // Full and space are registered from the pointers of the cycle before, so
  // space may count one word too many while a word is written. The export
  // writer leaves a gap after every packet before it grants the next.
  always_ff @(posedge clk or posedge wr_rst)
    if (wr_rst) begin
      wr_live      <= 1'b0;
      packet_open  <= 1'b0;
      full_q       <= 1'b1;
      space_q      <= '0;
      wr_ptr       <= '0;
      commit_ptr   <= '0;
      publish_ptr  <= '0;
      publish_gray <= '0;
    end else begin
      wr_live <= 1'b1;
      full_q  <= fill >= (ADDR_BITS+1)'(DEPTH - 1);
      space_q <= (fill >= (ADDR_BITS+1)'(DEPTH - 1)) ? '0 : (ADDR_BITS+1)'(DEPTH - 1) - fill;

      if (rewind) begin
        wr_ptr      <= commit_ptr;
        packet_open <= 1'b0;
      end else if (do_write) begin
        wr_ptr      <= slot_ptr + 1'b1;
        packet_open <= !word_last;
        if (word_last) commit_ptr <= slot_ptr + 1'b1;
      end

      // One step per cycle, because the Gray pointer may change one bit
      // between two samples of the reader.
      if (publish_ptr != commit_ptr) begin
        publish_ptr  <= publish_ptr + 1'b1;
        publish_gray <= to_gray(publish_ptr + 1'b1);
      end
    end

  // STORAGE
  logic [ADDR_BITS-1:0] wr_addr, rd_addr;
  logic                 ram_read;
  logic [35:0]          ram_data;

  (* ram_style = "block" *) logic [35:0] mem [DEPTH];

  assign wr_addr = slot_ptr[ADDR_BITS-1:0];

  always_ff @(posedge clk)
    if (do_write) mem[wr_addr] <= wr_word;

  always_ff @(posedge eth_tx_clk)
    if (ram_read) ram_data <= mem[rd_addr];

  // READ SIDE
  logic [ADDR_BITS:0] rd_ptr, rd_gray_next, rd_gray_ahead, wr_ptr_seen, unread;
  logic               ram_ready, ram_valid, out_valid, move, take;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [35:0]        out_word;                // bits 35:34 are spare
  /* verilator lint_on UNUSEDSIGNAL */

  (* async_reg = "true" *) logic [ADDR_BITS:0] wr_gray_meta, wr_gray_hold;

  always_ff @(posedge eth_tx_clk or posedge rd_rst)
    if (rd_rst) begin
      wr_gray_meta <= '0;
      wr_gray_hold <= '0;
      wr_ptr_seen  <= '0;
    end else begin
      wr_gray_meta <= publish_gray;
      wr_gray_hold <= wr_gray_meta;
      wr_ptr_seen  <= from_gray(wr_gray_hold);
    end

  assign rd_addr      = rd_ptr[ADDR_BITS-1:0];
  assign move         = ram_valid && (!out_valid || take);
  assign ram_read     = ram_ready && (!ram_valid || move);
  assign rd_gray_next = ram_read ? rd_gray_ahead : rd_gray_sync;

  // Only the second flop of the write pointer feeds the compares, because
  // the first may still be resolving. Both outcomes of the read are compared
  // from registers, so the read decision only picks one of them.
  logic ready_if_read, ready_if_idle;

  assign ready_if_read = rd_gray_ahead != wr_gray_hold;
  assign ready_if_idle = rd_gray_sync != wr_gray_hold;

  always_ff @(posedge eth_tx_clk or posedge rd_rst)
    if (rd_rst) begin
      rd_ptr        <= '0;
      rd_gray_ahead <= to_gray((ADDR_BITS+1)'(1));
      rd_gray_sync  <= '0;
      ram_ready     <= 1'b0;
      ram_valid     <= 1'b0;
      out_valid     <= 1'b0;
      out_word      <= '0;
    end else begin
      rd_gray_sync <= rd_gray_next;
      ram_ready    <= ram_read ? ready_if_read : ready_if_idle;
      if (ram_read) begin
        rd_ptr        <= rd_ptr + 1'b1;
        rd_gray_ahead <= to_gray(rd_ptr + (ADDR_BITS+1)'(2));
        ram_valid     <= 1'b1;
      end else if (move) begin
        ram_valid <= 1'b0;
      end
      if (move) begin
        out_word  <= ram_data;
        out_valid <= 1'b1;
      end else if (take) begin
        out_valid <= 1'b0;
      end
    end

  // PACKET GATE
  // The host port sends a frame as it reads it, so a descriptor is offered
  // only once every word of its packet has crossed. The count of words
  // behind the output is registered and used only while the descriptor has
  // sat in the output for a cycle, so it never counts a word twice. Words
  // ahead of a descriptor can only be left by a reset and are dropped.
  logic               sending, whole, settled;
  logic [ADDR_BITS:0] behind;

  assign unread = wr_ptr_seen - rd_ptr;

  always_ff @(posedge eth_tx_clk or posedge rd_rst)
    if (rd_rst) begin
      sending <= 1'b0;
      whole   <= 1'b0;
      settled <= 1'b0;
      behind  <= '0;
    end else begin
      behind  <= unread + (ADDR_BITS+1)'(ram_valid);
      settled <= out_valid && !move;
      whole   <= settled && out_valid && out_word[32] && !sending &&
                 17'(behind) >= 17'(out_word[15:0]);
      if (!sending && whole && out_valid)
        sending <= 1'b1;
      else if (take && out_word[33])
        sending <= 1'b0;
    end

  assign export_valid = sending && out_valid;
  assign export_data  = out_word[31:0];
  assign export_last  = out_word[33];
  assign take         = out_valid && (sending ? export_ready : !out_word[32]);

endmodule
