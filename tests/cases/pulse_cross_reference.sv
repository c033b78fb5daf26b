// Copy of pulse_cross before its timing change, kept as the reference of its unit test.
module pulse_cross_reference (
  input  logic        dsp_clk,
  input  logic        dsp_rst,
  input  logic        dsp_link_rst,     // reset bridge output
  input  logic [31:0] time_pulse,       // pulse count
  input  logic [31:0] time_pair,        // pairs since the pulse's marker
  input  logic [31:0] pair_count,
  input  logic        holdover,

  input  logic        det_clk,
  input  logic        det_link_rst,     // reset bridge output
  output logic [64:0] pulse_new,        // {P, m_P, hold}
  output logic [64:0] pulse_old,
  output logic        pulse_old_valid
);

  localparam logic [64:0] NO_PULSE = {32'd0, 32'd0, 1'b1};

  // NEWEST TWO RECORDS
  // A change of any field is a record. One with the newest's pulse count
  // replaces it, as at the det end, so a real pulse that takes a virtual
  // one's place leaves the older record alone.
  logic [64:0] now_record, last_record;
  logic [64:0] latest, older;
  logic        older_valid;
  logic        record_changed;

  assign now_record     = {time_pulse, pair_count - time_pair, holdover};
  assign record_changed = now_record != last_record;

  always_ff @(posedge dsp_clk)
    if (dsp_rst) begin
      last_record <= now_record;
      latest      <= NO_PULSE;
      older_valid <= 1'b0;
    end else begin
      last_record <= now_record;
      if (record_changed) begin
        latest <= now_record;
        if (now_record[64:33] != latest[64:33]) begin
          older       <= latest;
          older_valid <= 1'b1;
        end
      end
    end

  // CROSSING RESET
  // Either reset restarts the handshake at both ends. The dsp end then sends
  // its two newest records again, older first, so a det reset alone keeps
  // the time line.
  logic send_rst, take_rst;

  crossing_reset link (
    .a_clk (dsp_clk), .a_rst_in (dsp_link_rst), .b_clk (det_clk), .b_rst_in (det_link_rst),
    .a_rst_out (send_rst), .b_rst_out (take_rst)
  );

  // SEND
  // The held record stays unchanged from its toggle until the echo, so the
  // det end samples settled data.
  logic        request, echo_seen, busy;
  logic        send_older, send_latest;
  logic [64:0] held;
  logic        echo, request_seen, first_taken;

  sync_bit echo_sync (.clk (dsp_clk), .rst (send_rst), .d (echo), .q (echo_seen));

  assign busy = request != echo_seen;

  always_ff @(posedge dsp_clk or posedge send_rst)
    if (send_rst) begin
      request     <= 1'b0;
      send_older  <= 1'b1;
      send_latest <= 1'b1;
      held        <= NO_PULSE;
    end else begin
      if (!busy && send_older) begin
        send_older <= 1'b0;
        if (older_valid) begin
          held    <= older;
          request <= !request;
        end
      end else if (!busy && send_latest) begin
        send_latest <= 1'b0;
        held        <= latest;
        request     <= !request;
      end
      if (record_changed && !dsp_rst)
        send_latest <= 1'b1;
    end

  // TAKE
  sync_bit request_sync (.clk (det_clk), .rst (take_rst), .d (request), .q (request_seen));

  always_ff @(posedge det_clk or posedge take_rst)
    if (take_rst) begin
      echo            <= 1'b0;
      first_taken     <= 1'b0;
      pulse_new       <= NO_PULSE;
      pulse_old       <= '0;
      pulse_old_valid <= 1'b0;
    end else if (request_seen != echo) begin
      echo        <= request_seen;
      first_taken <= 1'b1;
      pulse_new   <= held;
      if (first_taken && held[64:33] != pulse_new[64:33]) begin
        pulse_old       <= pulse_new;
        pulse_old_valid <= 1'b1;
      end
    end

  // SIMULATION CHECKS
`ifndef SYNTHESIS
  logic        was_busy;
  logic [64:0] was_held;

  always @(posedge dsp_clk) begin
    if (!send_rst && busy && was_busy && held != was_held)
      $error("pulse_cross_reference: record changed while its toggle crosses");
    was_busy <= busy;
    was_held <= held;
  end
`endif

endmodule
