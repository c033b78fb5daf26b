// Packet builder: queue records to ARP and UDP frames, with the export rate limit.
module packet_builder #(
  parameter int CREDIT_RATE = 51,       // thousandths of a byte per cycle, 51 Mb/s
  parameter int CREDIT_MAX  = 4096000,  // 4,096-byte burst
  parameter int CREDIT_MIN  = -4096000  // deepest debt kept
) (
  input  logic        clk,
  input  logic        rst,

  input  logic [47:0] dev_mac,
  input  logic [31:0] dev_ip,
  input  logic [15:0] dev_port,
  input  logic [47:0] host_mac,
  input  logic [31:0] host_ip,
  input  logic [15:0] host_port,
  input  logic [3:0]  export_enable,

  // Reply and status queue
  input  logic [32:0] ctrl_data,
  input  logic        ctrl_empty,
  output logic        ctrl_pop,

  // Statistics queue
  input  logic [32:0] stats_data,
  input  logic        stats_empty,
  output logic        stats_pop,

  // Message and IQ stream
  input  logic        export_valid,
  output logic        export_ready,
  input  logic [31:0] export_data,
  input  logic        export_last,

  // Transmit MAC
  output logic        tx_valid,
  output logic [7:0]  tx_data,
  output logic        tx_last,
  output logic        tx_abort,
  input  logic        tx_ready,
  input  logic        wire_busy,

  output logic        frame_sent,
  output logic        frame_cut,
  output logic        record_discarded
);

  localparam logic [1:0] SOURCE_CTRL   = 2'd0;
  localparam logic [1:0] SOURCE_STATS  = 2'd1;
  localparam logic [1:0] SOURCE_EXPORT = 2'd2;

  localparam logic [7:0] KIND_ARP   = 8'h00;
  localparam logic [7:0] KIND_REPLY = 8'h05;

  typedef enum logic [3:0] {
    CLEAR, IDLE, DESCRIPTOR, DECODE, DISPATCH, ADDRESS, PREPARE, CHECKSUM, FOLD, PRIME, SEND, DISCARD,
    FLUSH
  } state_t;

  state_t      state;
  logic [1:0]  source;
  logic        round_robin;

  // SOURCE SELECTION
  logic        word_valid, word_start, word_last, take;
  logic [31:0] word;
  logic        export_at_start;

  always_comb begin
    case (source)
      SOURCE_CTRL: begin
        word_valid = !ctrl_empty;
        word       = ctrl_data[31:0];
        word_start = ctrl_data[32];
      end
      SOURCE_STATS: begin
        word_valid = !stats_empty;
        word       = stats_data[31:0];
        word_start = stats_data[32];
      end
      default: begin
        word_valid = export_valid;
        word       = export_data;
        word_start = export_at_start;
      end
    endcase
    word_last = source == SOURCE_EXPORT && export_last;
  end

  // A word is popped in the cycle after it is taken, which keeps the
  // take decision off the queue's read logic. The next word shows one
  // cycle later, so nothing is taken while a pop is pending.
  logic pop_pending, pop_pending_d;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      pop_pending   <= 1'b0;
      pop_pending_d <= 1'b0;
    end else begin
      pop_pending   <= take;
      pop_pending_d <= pop_pending;
    end

  assign ctrl_pop     = pop_pending && source == SOURCE_CTRL;
  assign stats_pop    = pop_pending && source == SOURCE_STATS;
  assign export_ready = pop_pending && source == SOURCE_EXPORT;

  always_ff @(posedge clk or posedge rst)
    if (rst) export_at_start <= 1'b1;
    else if (export_ready) export_at_start <= export_last;

  // RATE CREDIT
  // Credit is kept in thousandths of a byte time. Every byte time on the
  // wire, preamble and gap included, costs 1000, and 51 are earned per
  // cycle, which holds the average to 51 Mb/s. The credit saturates at
  // both ends. Each limit test is registered a step early for the outcome
  // of the cycle in between, to keep the adder alone on its path.
  localparam int BUSY_COST = 1000 - CREDIT_RATE;

  localparam logic signed [23:0] CREDIT_TOP    = 24'(CREDIT_MAX);
  localparam logic signed [23:0] CREDIT_BOTTOM = 24'(CREDIT_MIN);
  localparam logic signed [23:0] FULL_LEVEL    = 24'(CREDIT_MAX - 2 * CREDIT_RATE);
  localparam logic signed [23:0] LOW_IF_BUSY   = 24'(CREDIT_MIN + 2 * BUSY_COST);
  localparam logic signed [23:0] LOW_IF_IDLE   = 24'(CREDIT_MIN + BUSY_COST - CREDIT_RATE);

  logic signed [23:0] credit;
  logic               credit_ok, credit_full, credit_low;

  // A held frame is chosen only once the frame before has been charged in
  // full, so it starts on the wire with the credit not negative.
  assign credit_ok = !credit[23] && !wire_busy;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      credit      <= CREDIT_TOP;
      credit_full <= 1'b1;
      credit_low  <= 1'b0;
    end else begin
      credit_full <= !wire_busy && credit >= FULL_LEVEL;
      credit_low  <= wire_busy ? credit < LOW_IF_BUSY : credit < LOW_IF_IDLE;
      if (wire_busy)
        credit <= credit_low ? CREDIT_BOTTOM : credit - 24'(BUSY_COST);
      else if (credit_full)
        credit <= CREDIT_TOP;
      else
        credit <= credit + 24'(CREDIT_RATE);
    end

  // FRAME FIELDS
  logic [7:0]  kind, part;
  logic [8:0]  remaining, remaining_dec;   // words left in the record
  logic        remaining_zero;
  logic [1:0]  address_index;
  logic [47:0] dst_mac, src_mac;
  logic [31:0] dst_ip, src_ip;
  logic [15:0] dst_port, src_port;
  logic [15:0] ip_length, udp_length;
  logic [10:0] last_pos;
  logic [31:0] frame_sequence;
  logic [19:0] sum;
  logic [2:0]  sum_step;
  logic [15:0] ip_checksum;
  logic        is_arp;
  logic        flush_after;
  logic        prime_step, lane_step;

  logic [31:0] descriptor;
  logic        descriptor_last;
  logic        oversize;
  logic        drop_record, count_drop;
  logic [8:0]  body_count;

  logic enabled;
  always_comb
    case (descriptor[31:24])
      8'h00, 8'h05: enabled = 1'b1;
      8'h01:        enabled = export_enable[0];
      8'h02:        enabled = export_enable[1];
      8'h03:        enabled = export_enable[2];
      8'h04:        enabled = export_enable[3];
      default:      enabled = 1'b0;
    endcase

  // A body of more than 366 words would not fit a 1,472-byte payload. The
  // address words of an ARP or reply record are not counted in its body,
  // but a record that is dropped is dropped whole.
  logic [8:0] body_words;

  assign oversize   = descriptor[15:0] > 16'd366;
  assign body_words = !enabled                  ? descriptor[8:0] :
                      descriptor[31:24] == KIND_ARP   ? descriptor[8:0] - 9'd3 :
                      descriptor[31:24] == KIND_REPLY ? descriptor[8:0] - 9'd4 :
                                                        descriptor[8:0];

  // SEQUENCE TABLE
  // The table is cleared entry by entry after a reset, as distributed RAM
  // has no reset of its own.
  logic [31:0] sequence_table [8];
  logic        sequence_write;
  logic [2:0]  clear_index;

  always_ff @(posedge clk)
    if (state == CLEAR)      sequence_table[clear_index] <= '0;
    else if (sequence_write) sequence_table[kind[2:0]]   <= frame_sequence + 1'b1;

  // HEADER BYTES
  // The header is looked up two positions ahead in two registered steps:
  // each group of eight bytes picks its byte by the low position bits, then
  // the group is picked by the high bits. The byte register itself only
  // chooses between header, body and a cut.
  logic [10:0] next_pos;              // position of the byte loaded next
  logic [5:0]  header_pos;            // position looked up into the lanes
  logic [2:0]  lane_group;            // group of the position held in the lanes
  logic [7:0]  lane [8];
  logic [7:0]  lane_q [8];
  logic [7:0]  header_next;
  logic        in_body;               // next_pos is 50 or more

  always_comb begin
    lane[7] = 8'h00;
    case (header_pos[2:0])
      3'd0: lane[0] = dst_mac[47:40];
      3'd1: lane[0] = dst_mac[39:32];
      3'd2: lane[0] = dst_mac[31:24];
      3'd3: lane[0] = dst_mac[23:16];
      3'd4: lane[0] = dst_mac[15:8];
      3'd5: lane[0] = dst_mac[7:0];
      3'd6: lane[0] = src_mac[47:40];
      3'd7: lane[0] = src_mac[39:32];
      default: lane[0] = 8'h00;
    endcase
    case (header_pos[2:0])
      3'd0: lane[1] = src_mac[31:24];
      3'd1: lane[1] = src_mac[23:16];
      3'd2: lane[1] = src_mac[15:8];
      3'd3: lane[1] = src_mac[7:0];
      3'd4: lane[1] = 8'h08;
      3'd5: lane[1] = is_arp ? 8'h06 : 8'h00;
      3'd6: lane[1] = is_arp ? 8'h00 : 8'h45;
      3'd7: lane[1] = is_arp ? 8'h01 : 8'h00;
      default: lane[1] = 8'h00;
    endcase
    case (header_pos[2:0])
      3'd0: lane[2] = is_arp ? 8'h08 : ip_length[15:8];
      3'd1: lane[2] = is_arp ? 8'h00 : ip_length[7:0];
      3'd2: lane[2] = is_arp ? 8'h06 : 8'h00;
      3'd3: lane[2] = is_arp ? 8'h04 : 8'h00;
      3'd4: lane[2] = is_arp ? 8'h00 : 8'h40;
      3'd5: lane[2] = is_arp ? 8'h02 : 8'h00;
      3'd6: lane[2] = is_arp ? src_mac[47:40] : 8'd64;
      3'd7: lane[2] = is_arp ? src_mac[39:32] : 8'd17;
      default: lane[2] = 8'h00;
    endcase
    case (header_pos[2:0])
      3'd0: lane[3] = is_arp ? src_mac[31:24] : ip_checksum[15:8];
      3'd1: lane[3] = is_arp ? src_mac[23:16] : ip_checksum[7:0];
      3'd2: lane[3] = is_arp ? src_mac[15:8] : src_ip[31:24];
      3'd3: lane[3] = is_arp ? src_mac[7:0] : src_ip[23:16];
      3'd4: lane[3] = is_arp ? src_ip[31:24] : src_ip[15:8];
      3'd5: lane[3] = is_arp ? src_ip[23:16] : src_ip[7:0];
      3'd6: lane[3] = is_arp ? src_ip[15:8] : dst_ip[31:24];
      3'd7: lane[3] = is_arp ? src_ip[7:0] : dst_ip[23:16];
      default: lane[3] = 8'h00;
    endcase
    case (header_pos[2:0])
      3'd0: lane[4] = is_arp ? dst_mac[47:40] : dst_ip[15:8];
      3'd1: lane[4] = is_arp ? dst_mac[39:32] : dst_ip[7:0];
      3'd2: lane[4] = is_arp ? dst_mac[31:24] : src_port[15:8];
      3'd3: lane[4] = is_arp ? dst_mac[23:16] : src_port[7:0];
      3'd4: lane[4] = is_arp ? dst_mac[15:8] : dst_port[15:8];
      3'd5: lane[4] = is_arp ? dst_mac[7:0] : dst_port[7:0];
      3'd6: lane[4] = is_arp ? dst_ip[31:24] : udp_length[15:8];
      3'd7: lane[4] = is_arp ? dst_ip[23:16] : udp_length[7:0];
      default: lane[4] = 8'h00;
    endcase
    case (header_pos[2:0])
      3'd0: lane[5] = is_arp ? dst_ip[15:8] : 8'h00;
      3'd1: lane[5] = is_arp ? dst_ip[7:0] : 8'h00;
      3'd2: lane[5] = is_arp ? 8'h00 : kind;
      3'd3: lane[5] = is_arp ? 8'h00 : 8'h01;
      3'd4: lane[5] = is_arp ? 8'h00 : part;
      3'd5: lane[5] = 8'h00;
      3'd6: lane[5] = is_arp ? 8'h00 : frame_sequence[31:24];
      3'd7: lane[5] = is_arp ? 8'h00 : frame_sequence[23:16];
      default: lane[5] = 8'h00;
    endcase
    case (header_pos[2:0])
      3'd0: lane[6] = is_arp ? 8'h00 : frame_sequence[15:8];
      3'd1: lane[6] = is_arp ? 8'h00 : frame_sequence[7:0];
      3'd2: lane[6] = 8'h00;
      3'd3: lane[6] = 8'h00;
      3'd4: lane[6] = 8'h00;
      3'd5: lane[6] = 8'h00;
      3'd6: lane[6] = 8'h00;
      3'd7: lane[6] = 8'h00;
      default: lane[6] = 8'h00;
    endcase
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      for (int g = 0; g < 8; g++) lane_q[g] <= '0;
      lane_group <= '0;
    end else if (lane_step) begin
      for (int g = 0; g < 8; g++) lane_q[g] <= lane[g];
      lane_group <= header_pos[5:3];
    end

  // BODY WORDS
  // Body words start at byte 50 and every four bytes after it. Each word
  // is fetched into a stage register ahead of its boundary, and a stage
  // still empty at the boundary cuts the frame.
  logic [31:0] stage_word, body_shift;
  logic        stage_valid;
  logic [8:0]  to_fetch, to_fetch_dec;
  logic        more_to_fetch, sending;
  logic        word_boundary, cut_now, fetch;

  assign word_boundary = !is_arp && in_body && next_pos[1:0] == 2'd2;
  assign cut_now       = word_boundary && !stage_valid;
  // A body word is any valid word without a start mark
  logic body_ready;

  assign body_ready = (source == SOURCE_CTRL   && !ctrl_empty  && !ctrl_data[32]) ||
                      (source == SOURCE_STATS  && !stats_empty && !stats_data[32]) ||
                      (source == SOURCE_EXPORT && export_valid);
  assign fetch      = sending && !stage_valid && more_to_fetch && !tx_last && !pop_pending &&
                      body_ready;

  // CONTROL
  always_comb begin
    take = 1'b0;
    case (state)
      DESCRIPTOR: take = word_valid && !pop_pending;
      ADDRESS:    take = word_valid && !word_start && !pop_pending;
      SEND:       take = fetch;
      DISCARD:    take = word_valid && !(source != SOURCE_EXPORT && word_start) && !remaining_zero &&
                         !pop_pending && !pop_pending_d;
      FLUSH:      take = word_valid && !export_at_start && !pop_pending;
      default:    take = 1'b0;
    endcase
  end

  assign lane_step = state == PRIME || (state == SEND && (!tx_valid || (tx_ready && !tx_last)));

  assign sequence_write = state == CHECKSUM && sum_step == 3'd0 && !is_arp;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state            <= CLEAR;
      clear_index      <= '0;
      source           <= SOURCE_CTRL;
      round_robin      <= 1'b0;
      kind             <= '0;
      descriptor       <= '0;
      descriptor_last  <= 1'b0;
      drop_record      <= 1'b0;
      count_drop       <= 1'b0;
      body_count       <= '0;
      part             <= '0;
      remaining        <= '0;
      remaining_dec    <= '0;
      remaining_zero   <= 1'b1;
      address_index    <= '0;
      dst_mac          <= '0;
      dst_ip           <= '0;
      dst_port         <= '0;
      src_mac          <= '0;
      src_ip           <= '0;
      src_port         <= '0;
      ip_length        <= '0;
      udp_length       <= '0;
      last_pos         <= '0;
      frame_sequence   <= '0;
      sum              <= '0;
      sum_step         <= '0;
      ip_checksum      <= '0;
      next_pos         <= '0;
      header_pos       <= '0;
      header_next      <= '0;
      prime_step       <= 1'b0;
      in_body          <= 1'b0;
      stage_word       <= '0;
      stage_valid      <= 1'b0;
      body_shift       <= '0;
      to_fetch         <= '0;
      to_fetch_dec     <= '0;
      more_to_fetch    <= 1'b0;
      sending          <= 1'b0;
      is_arp           <= 1'b0;
      flush_after      <= 1'b0;
      tx_valid         <= 1'b0;
      tx_data          <= '0;
      tx_last          <= 1'b0;
      tx_abort         <= 1'b0;
      frame_sent       <= 1'b0;
      frame_cut        <= 1'b0;
      record_discarded <= 1'b0;
    end else begin
      frame_sent       <= 1'b0;
      frame_cut        <= 1'b0;
      record_discarded <= 1'b0;

      // The descriptor, the stage and the address fields follow the source
      // word while they wait, so their last load is the word taken and no
      // take decision sits on their enables.
      if (state == DESCRIPTOR) begin
        descriptor      <= word;
        descriptor_last <= word_last;
      end
      if (!stage_valid) stage_word <= word;
      if (state == ADDRESS)
        case (address_index)
          2'd0: dst_mac[47:32] <= word[15:0];
          2'd1: dst_mac[31:0]  <= word;
          2'd2: dst_ip         <= word;
          default: dst_port    <= word[31:16];
        endcase

      // Counts move at most every other cycle, so they can be decremented
      // from values prepared a cycle ahead. Where a count is loaded, its
      // decrement is loaded with it. A discarded word is counted as it is
      // popped, and discard takes are three cycles apart so the zero test
      // has caught up.
      remaining_dec  <= remaining - 1'b1;
      remaining_zero <= remaining == 0;
      to_fetch_dec   <= to_fetch - 1'b1;

      case (state)
        CLEAR: begin
          clear_index <= clear_index + 1'b1;
          if (clear_index == 3'd7) state <= IDLE;
        end

        IDLE:
          if (!ctrl_empty) begin
            source <= SOURCE_CTRL;
            state  <= DESCRIPTOR;
          end else if (credit_ok && !stats_empty && (round_robin || !export_valid)) begin
            source      <= SOURCE_STATS;
            state       <= DESCRIPTOR;
            round_robin <= 1'b0;
          end else if (credit_ok && export_valid) begin
            source      <= SOURCE_EXPORT;
            state       <= DESCRIPTOR;
            round_robin <= 1'b1;
          end

        // A word without a start mark here is the tail of a cut record
        DESCRIPTOR:
          if (pop_pending) begin
            state <= DESCRIPTOR;
          end else if (!word_valid) begin
            state <= IDLE;
          end else if (!word_start) begin
            if (source == SOURCE_EXPORT && !word_last) state <= FLUSH;
            else                                       state <= IDLE;
          end else begin
            state <= DECODE;
          end

        // The descriptor's checks are registered here and acted on in
        // DISPATCH, which keeps the two count adders off the decode.
        DECODE: begin
          kind          <= descriptor[31:24];
          part          <= descriptor[23:16];
          drop_record   <= !enabled || oversize;
          count_drop    <= oversize || descriptor[31:24] != 8'h03 || descriptor[23:16] == 8'h00;
          body_count    <= oversize ? 9'h1FF : body_words;
          address_index <= '0;
          is_arp        <= descriptor[31:24] == KIND_ARP;
          flush_after   <= 1'b0;
          dst_mac       <= host_mac;
          dst_ip        <= host_ip;
          dst_port      <= host_port;
          src_mac       <= dev_mac;
          src_ip        <= dev_ip;
          src_port      <= dev_port;
          state         <= DISPATCH;
        end

        DISPATCH: begin
          remaining      <= body_count;
          remaining_dec  <= body_count - 1'b1;
          remaining_zero <= body_count == 0;
          if (drop_record) begin
            // A statistics record is counted once, at its part 0
            record_discarded <= count_drop;
            if (source == SOURCE_EXPORT && descriptor_last) state <= IDLE;
            else                                            state <= DISCARD;
          end else if (kind == KIND_ARP || kind == KIND_REPLY) begin
            state <= ADDRESS;
          end else begin
            state <= PREPARE;
          end
        end

        ADDRESS:
          if (word_valid && word_start && !pop_pending) begin
            state <= IDLE;
          end else if (pop_pending) begin
            address_index <= address_index + 1'b1;
            if (address_index == 2'd3 || (is_arp && address_index == 2'd2))
              state <= PREPARE;
          end

        PREPARE: begin
          frame_sequence <= sequence_table[kind[2:0]];
          to_fetch       <= remaining;
          to_fetch_dec   <= remaining - 1'b1;
          more_to_fetch  <= remaining != 0 && !is_arp;
          stage_valid    <= 1'b0;
          ip_length      <= 16'd36 + {5'h0, remaining, 2'b00};
          udp_length     <= 16'd16 + {5'h0, remaining, 2'b00};
          last_pos       <= is_arp ? 11'd41 : 11'd49 + {remaining, 2'b00};
          sum            <= 20'h0C511 + 20'd36 + {9'h0, remaining, 2'b00};
          sum_step       <= '0;
          state          <= CHECKSUM;
        end

        // One header word is added per cycle
        CHECKSUM: begin
          sum_step <= sum_step + 1'b1;
          case (sum_step)
            3'd0: sum <= sum + {4'h0, src_ip[31:16]};
            3'd1: sum <= sum + {4'h0, src_ip[15:0]};
            3'd2: sum <= sum + {4'h0, dst_ip[31:16]};
            default: begin
              sum   <= sum + {4'h0, dst_ip[15:0]};
              state <= FOLD;
            end
          endcase
        end

        FOLD: begin
          sum        <= {4'h0, sum[15:0]} + {16'h0, sum[19:16]};
          state      <= PRIME;
          header_pos <= '0;
          next_pos   <= '0;
          in_body    <= 1'b0;
          prime_step <= 1'b0;
        end

        // The second fold cannot carry again. The lanes fill for positions
        // 0 and 1 before the first byte goes out.
        PRIME: begin
          ip_checksum <= ~(sum[15:0] + {15'h0, sum[16]});
          header_pos  <= header_pos + 1'b1;
          prime_step  <= 1'b1;
          if (prime_step) begin
            header_next <= lane_q[lane_group];
            state       <= SEND;
            sending     <= 1'b1;
          end
        end

        SEND: begin
          if (fetch) begin
            stage_valid <= 1'b1;
            to_fetch      <= to_fetch_dec;
            more_to_fetch <= to_fetch_dec != 0 && !word_last;
            if (source == SOURCE_EXPORT && !word_last && to_fetch_dec == 0)
              flush_after <= 1'b1;
          end
          if (!tx_valid) begin
            tx_valid    <= 1'b1;
            tx_data     <= header_next;
            tx_last     <= 1'b0;
            tx_abort    <= 1'b0;
            next_pos    <= 11'd1;
            header_next <= lane_q[lane_group];
            header_pos  <= header_pos + 1'b1;
          end else if (tx_ready) begin
            if (tx_last) begin
              tx_valid   <= 1'b0;
              tx_last    <= 1'b0;
              sending    <= 1'b0;
              frame_sent <= !tx_abort;
              frame_cut  <= tx_abort;
              if (flush_after) state <= FLUSH;
              else             state <= IDLE;
            end else begin
              next_pos    <= next_pos + 1'b1;
              in_body     <= next_pos >= 11'd49;
              header_next <= lane_q[lane_group];
              header_pos  <= header_pos + 1'b1;
              tx_last     <= next_pos == last_pos;
              if (cut_now) begin
                tx_data  <= 8'h00;
                tx_last  <= 1'b1;
                tx_abort <= 1'b1;
                // A word fetched in this cycle that ends the packet leaves
                // nothing to flush.
                if (source == SOURCE_EXPORT && !export_at_start && !(fetch && word_last))
                  flush_after <= 1'b1;
              end else if (word_boundary) begin
                tx_data     <= stage_word[31:24];
                body_shift  <= {stage_word[23:0], 8'h00};
                stage_valid <= 1'b0;
              end else if (in_body) begin
                tx_data    <= body_shift[31:24];
                body_shift <= {body_shift[23:0], 8'h00};
              end else begin
                tx_data <= header_next;
              end
            end
          end
        end

        DISCARD:
          if ((remaining_zero && !pop_pending) ||
              (word_valid && source != SOURCE_EXPORT && word_start && !pop_pending)) begin
            if (source == SOURCE_EXPORT && !export_at_start) state <= FLUSH;
            else                                             state <= IDLE;
          end else begin
            if (pop_pending) remaining <= remaining_dec;
            if (take && word_last) state <= IDLE;
          end

        FLUSH:
          if (export_at_start || (take && word_last) || source != SOURCE_EXPORT)
            state <= IDLE;

        default: state <= IDLE;
      endcase
    end

endmodule
