// Splits each statistics export record into four queue records of 256 streams.
module stats_packer (
  input  logic        clk,
  input  logic        rst,          // dsp datapath reset or power-on

  input  logic        stats_valid,
  output logic        stats_ready,
  input  logic [31:0] stats_data,
  input  logic        stats_last,

  input  logic [31:0] time_pulse,
  input  logic [31:0] time_pair,

  output logic        fifo_en,
  output logic [32:0] fifo_data,
  output logic        fifo_commit,
  output logic        fifo_abort,
  input  logic        fifo_full
);

  localparam logic [7:0] KIND_STATISTICS = 8'h03;

  typedef enum logic [1:0] {HEADER, PART_HEAD, PART_BODY, SKIP} state_t;

  state_t      state;
  logic [31:0] header [4];
  logic [31:0] snap_pulse, snap_pair;
  logic [1:0]  part;
  logic [8:0]  count;
  logic        fresh;
  logic        take;

  // No word is taken while the queue shows full, as it does through an
  // eth_tx reset, so a record offered then stays untaken and can be withdrawn.
  assign stats_ready = !fifo_full && (state == HEADER || state == SKIP || state == PART_BODY);
  assign take        = stats_valid && stats_ready;

  // QUEUE WORDS
  always_comb begin
    fifo_en     = 1'b0;
    fifo_data   = '0;
    fifo_commit = 1'b0;
    case (state)
      PART_HEAD: begin
        fifo_en = !fifo_full;
        case (count[2:0])
          3'd0:    fifo_data = {1'b1, KIND_STATISTICS, 6'h0, part, 16'd262};
          3'd1:    fifo_data = {1'b0, snap_pulse};
          3'd2:    fifo_data = {1'b0, snap_pair};
          3'd3:    fifo_data = {1'b0, header[0]};
          3'd4:    fifo_data = {1'b0, header[1]};
          3'd5:    fifo_data = {1'b0, header[2]};
          default: fifo_data = {1'b0, header[3]};
        endcase
      end
      PART_BODY: begin
        fifo_en     = take;
        fifo_data   = {1'b0, stats_data};
        fifo_commit = take && count == 9'd255;
      end
      default: ;
    endcase
  end

  // After a reset the queue is told once to drop what this side had
  // written of a cut record. A record that ends early is dropped too.
  assign fifo_abort = fresh || (state == PART_BODY && take && stats_last && count != 9'd255);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state      <= HEADER;
      part       <= '0;
      count      <= '0;
      fresh      <= 1'b1;
      snap_pulse <= '0;
      snap_pair  <= '0;
      for (int i = 0; i < 4; i++) header[i] <= '0;
    end else begin
      fresh <= 1'b0;
      case (state)
        HEADER:
          if (take) begin
            header[count[1:0]] <= stats_data;
            if (count == 9'd0) begin
              snap_pulse <= time_pulse;
              snap_pair  <= time_pair;
            end
            if (stats_last) begin
              count <= '0;
            end else if (count == 9'd3) begin
              count <= '0;
              part  <= '0;
              state <= PART_HEAD;
            end else begin
              count <= count + 1'b1;
            end
          end
        PART_HEAD:
          if (!fifo_full) begin
            if (count == 9'd6) begin
              count <= '0;
              state <= PART_BODY;
            end else begin
              count <= count + 1'b1;
            end
          end
        PART_BODY:
          if (take) begin
            count <= count + 1'b1;
            if (stats_last) begin
              count <= '0;
              state <= HEADER;
            end else if (count == 9'd255) begin
              count <= '0;
              part  <= part + 1'b1;
              if (part == 2'd3) state <= SKIP;
              else              state <= PART_HEAD;
            end
          end
        SKIP:
          if (take && stats_last) begin
            count <= '0;
            state <= HEADER;
          end
      endcase
    end

endmodule
