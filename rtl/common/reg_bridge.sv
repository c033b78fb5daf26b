// Register bus bridge from dsp_clk into another clock domain, with timeout.
module reg_bridge #(
  parameter int TIMEOUT = 256
) (
  // MASTER SIDE
  input  logic        m_clk,
  input  logic        m_rst,
  input  logic        m_req,
  input  logic [15:0] m_addr,
  input  logic        m_write,
  input  logic [31:0] m_wdata,
  output logic        m_ack,
  output logic [31:0] m_rdata,
  output logic        m_err,
  input  logic        far_down,     // far domain lost or in reset, m_clk

  // FAR SIDE
  input  logic        s_clk,
  input  logic        s_rst,
  output logic        s_req,
  output logic [15:0] s_addr,
  output logic        s_write,
  output logic [31:0] s_wdata,
  input  logic        s_ack,
  input  logic [31:0] s_rdata,
  input  logic        s_err
);

  // MASTER
  logic        req_toggle, busy, issued;
  logic [15:0] hold_addr;
  logic        hold_write;
  logic [31:0] hold_wdata;
  logic [15:0] next_addr;
  logic        next_write;
  logic [31:0] next_wdata;
  logic [$clog2(TIMEOUT)-1:0] timer;
  logic        ack_toggle, answer_err, answer_tag;
  logic [31:0] answer_rdata;
  logic        outstanding;
  logic        ack_seen;
  logic        held_err, held_tag;
  logic [31:0] held_rdata;
  logic        held_good;

  (* async_reg = "true" *) logic [1:0] ack_sync;

  always_ff @(posedge m_clk or posedge m_rst)
    if (m_rst) begin
      ack_sync <= '0;
      ack_seen <= 1'b0;
    end else begin
      ack_sync <= {ack_sync[0], ack_toggle};
      ack_seen <= ack_sync[1];
    end

  // The far answer is copied in the cycle in which its toggle is seen and is
  // used only from this copy, so a far reset after that cannot change it.
  // The copy goes straight into flops with no logic ahead of them.
  always_ff @(posedge m_clk)
    if (ack_sync[1] != ack_seen) begin
      held_rdata <= answer_rdata;
      held_err   <= answer_err;
      held_tag   <= answer_tag;
    end

  // An echo made by a far reset carries the tag of an older answer, and is
  // taken as an error.
  assign held_good = !held_err && held_tag == req_toggle;

  // A toggle that the far side has not echoed yet is outstanding, also
  // after its request timed out. The next request is held back until the
  // echo, so a late answer is dropped and never taken for the next one.
  assign outstanding = req_toggle != ack_seen;

  always_ff @(posedge m_clk or posedge m_rst)
    if (m_rst) begin
      req_toggle <= 1'b0;
      busy       <= 1'b0;
      issued     <= 1'b0;
      timer      <= '0;
      hold_addr  <= '0;
      hold_write <= 1'b0;
      hold_wdata <= '0;
      next_addr  <= '0;
      next_write <= 1'b0;
      next_wdata <= '0;
      m_ack      <= 1'b0;
      m_rdata    <= '0;
      m_err      <= 1'b0;
    end else begin
      m_ack   <= 1'b0;
      m_rdata <= '0;
      m_err   <= 1'b0;
      if (m_req && !busy) begin
        busy       <= 1'b1;
        issued     <= 1'b0;
        timer      <= '0;
        next_addr  <= m_addr;
        next_write <= m_write;
        next_wdata <= m_wdata;
      end else if (busy) begin
        timer <= timer + 1'b1;
        if (issued && !outstanding) begin
          busy    <= 1'b0;
          m_ack   <= 1'b1;
          m_rdata <= held_good ? held_rdata : 32'h0;
          m_err   <= !held_good;
        end else if (far_down) begin
          busy  <= 1'b0;
          m_ack <= 1'b1;
          m_err <= 1'b1;
        end else if (!issued && !outstanding) begin
          hold_addr  <= next_addr;
          hold_write <= next_write;
          hold_wdata <= next_wdata;
          req_toggle <= !req_toggle;
          issued     <= 1'b1;
        end else if (timer == $clog2(TIMEOUT)'(TIMEOUT - 2)) begin
          busy  <= 1'b0;
          m_ack <= 1'b1;
          m_err <= 1'b1;
        end
      end
    end

  // FAR
  logic       seen_toggle, active, adopt;
  logic [1:0] prime;

  (* async_reg = "true" *) logic [1:0] req_sync;

  always_ff @(posedge s_clk or posedge s_rst)
    if (s_rst) req_sync <= '0;
    else       req_sync <= {req_sync[0], req_toggle};

  // After a reset the far side adopts the master's toggle as already
  // answered, with an error, so a request cut by the reset is not
  // executed afterwards and does not read as a success.
  always_ff @(posedge s_clk or posedge s_rst)
    if (s_rst) begin
      prime       <= '0;
      adopt       <= 1'b0;
      seen_toggle <= 1'b0;
      ack_toggle  <= 1'b0;
      active      <= 1'b0;
      s_req       <= 1'b0;
      s_addr      <= '0;
      s_write     <= 1'b0;
      s_wdata     <= '0;
    end else begin
      s_req <= 1'b0;
      adopt <= 1'b0;
      if (prime != 2'd3) begin
        prime <= prime + 1'b1;
        adopt <= prime == 2'd2;
      end else if (adopt) begin
        seen_toggle <= req_sync[1];
        ack_toggle  <= req_sync[1];
      end else if (!active && req_sync[1] != seen_toggle) begin
        seen_toggle <= req_sync[1];
        active      <= 1'b1;
        s_req       <= 1'b1;
        s_addr      <= hold_addr;
        s_write     <= hold_write;
        s_wdata     <= hold_wdata;
      end else if (active && s_ack) begin
        active     <= 1'b0;
        ack_toggle <= seen_toggle;
      end
    end

  // The answer has no reset, so a far reset never changes an answer that
  // the master may be copying. It is written in the same edge as the
  // toggle, and its tag is the toggle it answers.
  always_ff @(posedge s_clk)
    if (adopt) begin
      answer_rdata <= '0;
      answer_err   <= 1'b1;
      answer_tag   <= req_sync[1];
    end else if (active && s_ack) begin
      answer_rdata <= s_rdata;
      answer_err   <= s_err;
      answer_tag   <= seen_toggle;
    end

endmodule
