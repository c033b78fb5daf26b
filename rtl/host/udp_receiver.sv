// Frame filter for ARP requests and register commands, writing command records.
module udp_receiver (
  input  logic        clk,
  input  logic        rst,

  input  logic [47:0] dev_mac,
  input  logic [31:0] dev_ip,
  input  logic [15:0] dev_port,

  input  logic        byte_valid,
  input  logic [7:0]  byte_data,
  input  logic        frame_start,
  input  logic        frame_end,
  input  logic        frame_good,
  input  logic        fcs_error,

  output logic        fifo_en,
  output logic [32:0] fifo_data,    // bit 32 marks the first word of a record
  output logic        fifo_commit,
  output logic        fifo_abort,
  input  logic [9:0]  fifo_space,

  output logic        fcs_toggle,
  output logic        drop_toggle
);

  localparam logic [7:0] RECORD_COMMAND = 8'h01;
  localparam logic [7:0] RECORD_ARP     = 8'h02;

  logic [10:0] index;
  logic [39:0] shift;
  logic [47:0] shift_next;
  logic [47:0] src_mac, arp_mac;
  logic [31:0] src_ip;
  logic [15:0] src_port, udp_length, payload_length;
  logic [15:0] ip_payload_length, command_length;   // expected UDP lengths
  logic [15:0] checksum;
  logic        dst_me, dst_broadcast;
  logic        is_arp, is_ip, ok, ours, overflow, in_payload;
  logic        mac_match, broadcast_match, ip_match, port_match;
  logic        check_fail;
  logic        is_0001, is_0800, is_0604, is_0601, fragment_clear, count_valid, is_45, is_17;
  logic        late;                  // index is 64 or more
  logic [5:0]  early_index;
  logic [10:0] payload_end;

  logic [10:0] at;
  logic [45:0] near;                  // one-hot index while it is below 46

  assign shift_next = {shift, byte_data};
  assign at         = frame_start ? 11'd0 : index;

  // BYTE POSITIONS
  // near follows index as a one-hot shift register, so a field position is
  // one flop and frame_start instead of an 11-bit compare. The compare chain
  // from index into the field captures missed 166 MHz out of context.
  always_ff @(posedge clk or posedge rst)
    if (rst)                            near <= 46'd1;
    else if (byte_valid && frame_start) near <= 46'd2;
    else if (byte_valid)                near <= {near[44:0], 1'b0};

  function automatic logic at_byte(input logic [5:0] position);
    return !frame_start && near[position];
  endfunction

  // The end-around carry cannot carry again, as the sum of two 16-bit
  // words with a carry out is at most 0x1FFFE
  function automatic logic [15:0] add_ones(input logic [15:0] sum, input logic [15:0] word);
    logic [16:0] total;
    total = {1'b0, sum} + {1'b0, word};
    return total[15:0] + {15'h0, total[16]};
  endfunction

  // FIELD CAPTURE
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      index         <= '0;
      shift         <= '0;
      src_mac       <= '0;
      arp_mac       <= '0;
      src_ip        <= '0;
      src_port      <= '0;
      ip_payload_length <= '0;
      udp_length    <= '0;
      payload_length <= '0;
      command_length <= '0;
      checksum      <= '0;
      dst_me        <= 1'b0;
      dst_broadcast <= 1'b0;
      is_arp        <= 1'b0;
      is_ip         <= 1'b0;
      ok            <= 1'b0;
      ours          <= 1'b0;
      payload_end   <= '0;
      in_payload    <= 1'b0;
      late            <= 1'b0;
      mac_match       <= 1'b0;
      broadcast_match <= 1'b0;
      is_0001         <= 1'b0;
      is_0800         <= 1'b0;
      is_0604         <= 1'b0;
      is_0601         <= 1'b0;
      fragment_clear  <= 1'b0;
      count_valid     <= 1'b0;
      is_45           <= 1'b0;
      is_17           <= 1'b0;
      ip_match        <= 1'b0;
      port_match      <= 1'b0;
    end else begin
      // Bytes come in every cycle of a frame, so only the index waits for
      // byte_valid. Between frames the index stands at 64 or more, or the
      // frame was too short to be accepted, and nothing decoded from it
      // can reach the queue.

      // Field matches are taken every byte and used one byte later
      is_0001         <= shift_next[15:0] == 16'h0001;
      is_0800         <= shift_next[15:0] == 16'h0800;
      is_0604         <= shift_next[15:0] == 16'h0604;
      is_0601         <= shift_next[15:0] == 16'h0601;
      fragment_clear  <= shift_next[13:0] == 14'h0;
      count_valid     <= shift_next[15:0] != 16'd0 && shift_next[15:0] <= 16'd8;
      is_45           <= byte_data == 8'h45;
      is_17           <= byte_data == 8'd17;
      mac_match       <= shift_next == dev_mac;
      broadcast_match <= shift_next == 48'hFFFF_FFFF_FFFF;
      ip_match        <= shift_next[31:0] == dev_ip;
      port_match      <= shift_next[15:0] == dev_port;

      if (frame_start || at == payload_end) in_payload <= 1'b0;
      else if (is_ip && at_byte(44))        in_payload <= 1'b1;

      shift <= shift_next[39:0];
      if (frame_start)           late <= 1'b0;
      else if (index == 11'd63)  late <= 1'b1;

      if (byte_valid && frame_start) begin
        index    <= 11'd1;
        checksum <= '0;
        ok       <= 1'b1;
        ours     <= 1'b0;
        is_arp   <= 1'b0;
        is_ip    <= 1'b0;
      end else if (byte_valid && index != 11'h7FF) begin
        index <= index + 1'b1;
      end

      if (at_byte(15) || at_byte(17) || at_byte(19) || at_byte(21) || at_byte(23) ||
          at_byte(25) || at_byte(27) || at_byte(29) || at_byte(31) || at_byte(33))
        checksum <= add_ones(checksum, shift_next[15:0]);

      if (at_byte(6)) begin
        dst_me        <= mac_match;
        dst_broadcast <= broadcast_match;
      end
      if (at_byte(11)) src_mac <= shift_next;
      if (at_byte(13)) begin
        is_arp <= shift_next[15:0] == 16'h0806 && (dst_me || dst_broadcast);
        is_ip  <= shift_next[15:0] == 16'h0800 && dst_me;
      end

      if (!frame_start && check_fail) ok <= 1'b0;

      // ARP request for the device address
      if (is_arp) begin
        if (at_byte(27)) arp_mac <= shift_next;
        if (at_byte(31)) src_ip  <= shift_next[31:0];
        if (at_byte(42)) ours    <= 1'b1;
      end

      // IPv4 and UDP to the device port
      if (is_ip) begin
        if (at_byte(17)) ip_payload_length <= shift_next[15:0] - 16'd20;
        if (at_byte(29)) src_ip   <= shift_next[31:0];
        if (at_byte(35)) src_port <= shift_next[15:0];
        if (at_byte(38) && port_match) ours <= ok;
        if (at_byte(39)) begin
          udp_length     <= shift_next[15:0];
          payload_length <= shift_next[15:0] - 16'd8;
          payload_end    <= 11'(shift_next[15:0]) + 11'd33;
        end
        if (at_byte(45)) command_length <= 16'd20 + {shift_next[12:0], 3'b000};
      end
    end

  // FIELD CHECKS
  // Every check that fails clears ok through one OR, not a chain of
  // assignments, and each uses a match taken on the byte before. All
  // checks sit below byte 64, so six index bits and a flag decode them.
  assign early_index = late ? 6'd0 : index[5:0];

  always_comb begin
    check_fail = 1'b0;
    if (early_index == 6'd14 && !is_arp && !is_ip)
      check_fail = 1'b1;
    if (is_arp)
      case (early_index)
        6'd16:   check_fail = !is_0001;
        6'd18:   check_fail = !is_0800;
        6'd20:   check_fail = !is_0604;
        6'd22:   check_fail = !is_0001;
        6'd42:   check_fail = !ip_match;
        default: ;
      endcase
    if (is_ip)
      case (early_index)
        6'd15:   check_fail = !is_45;
        6'd22:   check_fail = !fragment_clear;
        6'd24:   check_fail = !is_17;
        6'd34:   check_fail = checksum != 16'hFFFF || !ip_match;
        6'd38:   check_fail = !port_match;
        6'd40:   check_fail = udp_length != ip_payload_length;
        6'd44:   check_fail = !is_0601;
        6'd46:   check_fail = !count_valid || udp_length != command_length;
        default: ;
      endcase
  end

  // RECORD WRITES
  // A write is chosen in the byte cycle and formed one cycle later from
  // fields that are still, which keeps the byte decode off the data path.
  typedef enum logic [3:0] {
    WRITE_NONE, WRITE_COMMAND, WRITE_MAC_LOW, WRITE_IP, WRITE_PORT, WRITE_PAYLOAD,
    WRITE_ARP, WRITE_ARP_MAC_LOW, WRITE_ARP_IP
  } write_t;

  write_t      write_now, write_sel;
  logic [31:0] payload_word;

  always_comb begin
    // No write falls on the first byte, so the position is decoded directly
    write_now = WRITE_NONE;
    if (byte_valid && !frame_start && ok) begin
      if (is_ip) begin
        if      (near[14]) write_now = WRITE_COMMAND;
        else if (near[15]) write_now = WRITE_MAC_LOW;
        else if (near[30]) write_now = WRITE_IP;
        else if (near[40]) write_now = WRITE_PORT;
        else if (in_payload && index[1:0] == 2'd1) write_now = WRITE_PAYLOAD;
      end else if (is_arp) begin
        if      (near[28]) write_now = WRITE_ARP;
        else if (near[29]) write_now = WRITE_ARP_MAC_LOW;
        else if (near[32]) write_now = WRITE_ARP_IP;
      end
    end
  end

  logic [32:0] write_word;

  always_comb
    case (write_sel)
      WRITE_COMMAND:     write_word = {1'b1, RECORD_COMMAND, 8'h00, src_mac[47:32]};
      WRITE_MAC_LOW:     write_word = {1'b0, src_mac[31:0]};
      WRITE_PORT:        write_word = {1'b0, src_port, payload_length};
      WRITE_PAYLOAD:     write_word = {1'b0, payload_word};
      WRITE_ARP:         write_word = {1'b1, RECORD_ARP, 8'h00, arp_mac[47:32]};
      WRITE_ARP_MAC_LOW: write_word = {1'b0, arp_mac[31:0]};
      default:           write_word = {1'b0, src_ip};
    endcase

  // Room for the longest record (23 words) is checked once at the start of
  // the frame, because only this side adds words to the queue.
  logic complete, room, room_seen;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      fifo_en     <= 1'b0;
      fifo_data   <= '0;
      write_sel   <= WRITE_NONE;
      payload_word <= '0;
      fifo_commit <= 1'b0;
      fifo_abort  <= 1'b0;
      room        <= 1'b0;
      room_seen   <= 1'b0;
      overflow    <= 1'b0;
      complete    <= 1'b0;
      fcs_toggle  <= 1'b0;
      drop_toggle <= 1'b0;
    end else begin
      write_sel    <= write_now;
      payload_word <= shift_next[31:0];
      fifo_en      <= write_sel != WRITE_NONE && room;
      fifo_data    <= write_word;
      room_seen    <= fifo_space >= 10'd24;
      fifo_commit <= 1'b0;
      fifo_abort  <= 1'b0;
      if (byte_valid && frame_start) begin
        overflow <= 1'b0;
        complete <= 1'b0;
        room     <= room_seen;
      end
      if (write_sel != WRITE_NONE && !room)
        overflow <= 1'b1;
      if (byte_valid && ((is_ip && in_payload && at == payload_end) ||
                         (is_arp && at_byte(42))))
        complete <= 1'b1;
      if (frame_end) begin
        if (frame_good && ok && complete && !overflow)
          fifo_commit <= 1'b1;
        else
          fifo_abort <= 1'b1;
        if (fcs_error)
          fcs_toggle <= !fcs_toggle;
        else if (frame_good && ours && is_ip && (!ok || !complete || overflow))
          drop_toggle <= !drop_toggle;
      end
    end

endmodule
