// Grants the export queue to one packet writer at a time, when the whole packet fits.
module export_writer #(
  parameter int SPACE_BITS = 12
) (
  input  logic                  clk,
  input  logic                  rst,

  // DECODER
  input  logic                  dec_req,
  input  logic [15:0]           dec_words,     // words after the descriptor
  output logic                  dec_gnt,
  input  logic                  dec_valid,
  input  logic [31:0]           dec_data,
  input  logic                  dec_last,

  // IQ EXPORTER
  input  logic                  iq_req,
  input  logic [15:0]           iq_words,
  output logic                  iq_gnt,
  input  logic                  iq_valid,
  input  logic [31:0]           iq_data,
  input  logic                  iq_last,

  // QUEUE
  input  logic [SPACE_BITS-1:0] queue_space,
  output logic                  queue_valid,
  output logic [35:0]           queue_word
);

  // ROOM
  // Room is judged from the word count of the cycle before, so a request
  // must have been up for one cycle before it can be granted.
  logic dec_room, iq_room, dec_held, iq_held;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      dec_room <= 1'b0;
      iq_room  <= 1'b0;
      dec_held <= 1'b0;
      iq_held  <= 1'b0;
    end else begin
      dec_room <= 17'(queue_space) >= 17'(dec_words) + 17'd1;
      iq_room  <= 17'(queue_space) >= 17'(iq_words) + 17'd1;
      dec_held <= dec_req;
      iq_held  <= iq_req;
    end

  // GRANT
  // pkt_gnt is a one-cycle strobe. The granted writer owns the queue until
  // its pkt_last word, and requests are looked at again only after a gap
  // that lets the queue space catch up with the packet just written.
  typedef enum logic [1:0] {IDLE, DECODER, EXPORTER, GAP} state_t;

  state_t     state;
  logic [1:0] gap;
  logic       iq_last_won;
  logic       dec_waits, iq_waits, iq_turn;

  // The turn is settled before room is judged, so a long IQ packet is not
  // starved by short messages that always fit. The turn takes the decoder's
  // request of the cycle before, so the decoder's request logic does not
  // reach the exporter's grant. The two differ only when the decoder drops
  // a request that was not granted, and then neither side is granted for
  // that one cycle.
  assign dec_waits = dec_req && dec_held;
  assign iq_waits  = iq_req && iq_held;
  assign iq_turn   = iq_waits && !(dec_held && iq_last_won);
  assign dec_gnt   = state == IDLE && dec_waits && !iq_turn && dec_room;
  assign iq_gnt    = state == IDLE && iq_turn && iq_room;

  logic first;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state       <= IDLE;
      gap         <= '0;
      iq_last_won <= 1'b0;
      first       <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (dec_gnt) begin
            state       <= DECODER;
            iq_last_won <= 1'b0;
            first       <= 1'b1;
          end else if (iq_gnt) begin
            state       <= EXPORTER;
            iq_last_won <= 1'b1;
            first       <= 1'b1;
          end
        end
        DECODER: begin
          if (dec_valid) first <= 1'b0;
          if (dec_valid && dec_last) begin
            state <= GAP;
            gap   <= '0;
          end
        end
        EXPORTER: begin
          if (iq_valid) first <= 1'b0;
          if (iq_valid && iq_last) begin
            state <= GAP;
            gap   <= '0;
          end
        end
        GAP: begin
          gap <= gap + 1'b1;
          if (gap == 2'd3) state <= IDLE;
        end
      endcase
    end

  // WORDS
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      queue_valid <= 1'b0;
      queue_word  <= '0;
    end else begin
      queue_valid <= (state == DECODER && dec_valid) || (state == EXPORTER && iq_valid);
      if (state == EXPORTER) queue_word <= {2'b00, iq_last, first, iq_data};
      else                   queue_word <= {2'b00, dec_last, first, dec_data};
    end

endmodule
