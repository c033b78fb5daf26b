// Channel power, slot sums and noise floors of all 1,024 channel streams.
module channel_stats (
  input  logic               clk,
  input  logic               rst,

  input  logic               a_valid,
  input  logic [8:0]         a_bin,
  input  logic signed [21:0] a_i,
  input  logic signed [21:0] a_q,
  input  logic [23:0]        a_frame,
  input  logic               a_first,
  input  logic               a_up,

  input  logic               b_valid,
  input  logic [8:0]         b_bin,
  input  logic signed [21:0] b_i,
  input  logic signed [21:0] b_q,
  input  logic [23:0]        b_frame,
  input  logic               b_first,
  input  logic               b_up,

  input  logic [31:0]        slot_start,    // frame of the slot shown by the time base
  input  logic [7:0]         slot_number,
  input  logic [31:0]        epoch_number,
  input  logic [31:0]        pps_period,

  input  logic               bus_req,
  input  logic [15:0]        bus_addr,
  input  logic               bus_write,
  input  logic [31:0]        bus_wdata,
  output logic               bus_ack,
  output logic [31:0]        bus_rdata,
  output logic               bus_err,

  output logic               rec_valid,
  input  logic               rec_ready,
  output logic [31:0]        rec_data,
  output logic               rec_last,

  output logic [31:0]        drop_count,

  output logic               floor_valid,   // one stream's floor after a slot end
  output logic [9:0]         floor_stream,
  output logic [43:0]        floor_value,
  output logic               floor_moved,
  output logic               floor_done     // every stream of the slot end shown
);

  localparam int STAGES = 11;

  // 4-bit square as a table, so no multiplier cell is inferred
  function automatic logic [7:0] square4(input logic [3:0] x);
    case (x)
      4'd0:  return 8'd0;    4'd1:  return 8'd1;    4'd2:  return 8'd4;    4'd3:  return 8'd9;
      4'd4:  return 8'd16;   4'd5:  return 8'd25;   4'd6:  return 8'd36;   4'd7:  return 8'd49;
      4'd8:  return 8'd64;   4'd9:  return 8'd81;   4'd10: return 8'd100;  4'd11: return 8'd121;
      4'd12: return 8'd144;  4'd13: return 8'd169;  4'd14: return 8'd196;  default: return 8'd225;
    endcase
  endfunction

  // STREAM SELECT
  // A and B strobe on alternate even cycles, so at most one is valid. The
  // streams and the time base are registered here first because they come
  // from across the die.
  logic               in_valid;
  logic               in_ant;
  logic [8:0]         in_bin;
  logic signed [21:0] in_i, in_q;
  logic [23:0]        in_frame;
  logic               in_first;
  logic               in_up;
  logic [31:0]        slot_start_q;
  logic [7:0]         slot_number_q;
  logic [31:0]        epoch_number_q;
  logic [31:0]        pps_period_q;

  always_ff @(posedge clk) begin
    if (rst) in_valid <= 1'b0;
    else     in_valid <= a_valid | b_valid;
    in_ant         <= b_valid;
    in_bin         <= b_valid ? b_bin   : a_bin;
    in_i           <= b_valid ? b_i     : a_i;
    in_q           <= b_valid ? b_q     : a_q;
    in_frame       <= b_valid ? b_frame : a_frame;
    in_first       <= b_valid ? b_first : a_first;
    in_up          <= b_valid ? b_up    : a_up;
    slot_start_q   <= slot_start;
    slot_number_q  <= slot_number;
    epoch_number_q <= epoch_number;
    pps_period_q   <= pps_period;
  end

  // SLOT CONTEXT PER ANTENNA
  logic [1:0]        slot_open;
  logic [1:0]        closing;        // frame 0 of a slot that closes the previous one
  logic [1:0]        update_ok;      // closed slot was up throughout with a complete block
  logic [1:0]        up_whole;
  logic [1:0][15:0]  frame_index;

  logic [31:0]       slot_first_a;
  logic [7:0]        slot_number_a;
  logic [31:0]       slot_epoch_a;

  logic        boundary;
  logic        op_active;
  logic        op_close;
  logic        op_update;
  logic [15:0] op_index;
  logic [15:0] index_now;

  always_comb begin
    index_now = frame_index[in_ant];
    boundary  = in_valid && in_first && (in_frame == slot_start_q[23:0]);
    op_active = in_valid && (boundary || slot_open[in_ant]);

    if (boundary) begin
      op_index  = 16'd0;
      op_close  = slot_open[in_ant];
      op_update = up_whole[in_ant] && (index_now >= 16'd63);
    end else begin
      op_index  = in_first ? index_now + 16'd1 : index_now;
      op_close  = closing[in_ant] && !in_first;
      op_update = update_ok[in_ant];
    end
  end

  always_ff @(posedge clk)
    if (rst) begin
      slot_open     <= '0;
      closing       <= '0;
      update_ok     <= '0;
      up_whole      <= '0;
      frame_index   <= '0;
      slot_first_a  <= '0;
      slot_number_a <= '0;
      slot_epoch_a  <= '0;
    end else if (in_valid) begin
      if (boundary) begin
        slot_open[in_ant]   <= 1'b1;
        closing[in_ant]     <= slot_open[in_ant];
        update_ok[in_ant]   <= op_update;
        up_whole[in_ant]    <= in_up;
        frame_index[in_ant] <= 16'd0;
        if (!in_ant) begin
          slot_first_a  <= slot_start_q;
          slot_number_a <= slot_number_q;
          slot_epoch_a  <= epoch_number_q;
        end
      end else begin
        up_whole[in_ant] <= up_whole[in_ant] & in_up;
        if (in_first) begin
          closing[in_ant] <= 1'b0;
          if (index_now != 16'hFFFF)
            frame_index[in_ant] <= op_index;
        end
      end
    end

  // EXPORT BANKS AND READER STATE
  logic [1:0]  bank_ready;     // complete and not yet taken
  logic        write_bank;
  logic [10:0] write_count;
  logic        writing;
  logic        read_active;
  logic        read_taken;     // first word accepted by the reader
  logic        read_abort;
  logic        queue_pop;
  logic        read_bank;
  logic        read_start;
  logic        read_start_bank;
  logic        close_a;        // a cycle after the boundary, with the closed slot's header
  logic        close_b;
  logic        new_write_bank;
  logic [31:0] closed_word0;
  logic [31:0] closed_epoch;
  logic [31:0] closed_first;
  logic [31:0] closed_pairs;
  logic        closed_up_b;
  logic [10:0] frames_closed;

  assign frames_closed = (frame_index[0] >= 16'd2047) ? 11'd2047 : 11'(frame_index[0] + 16'd1);

  always_ff @(posedge clk) begin
    if (rst) begin
      close_a <= 1'b0;
      close_b <= 1'b0;
    end else begin
      close_a <= boundary && !in_ant && slot_open[0];
      close_b <= boundary &&  in_ant && slot_open[1];
    end
    if (boundary && !in_ant) begin
      closed_word0 <= {8'hA5, slot_number_a, 1'b0, up_whole[0], 3'b000, frames_closed};
      closed_epoch <= slot_epoch_a;
      closed_first <= slot_first_a;
      closed_pairs <= pps_period_q;
    end
    if (boundary && in_ant)
      closed_up_b <= up_whole[1];
  end

  // A record counts as taken once its first word is accepted. One that is
  // offered but not taken by the next slot end is withdrawn and dropped.
  assign read_start      = !read_active && (bank_ready != 2'b00) && !close_a;
  assign read_start_bank = !bank_ready[0];
  assign read_abort      = close_a && read_active && !read_taken && !queue_pop;

  always_comb
    if (read_active && !read_abort) new_write_bank = !read_bank;
    else                            new_write_bank = !write_bank;

  // PIPELINE CONTROL
  logic [STAGES:1]       pipe_valid;
  logic [STAGES:1][9:0]  pipe_stream;
  logic [STAGES:1][15:0] pipe_index;
  logic [STAGES:1]       pipe_close;
  logic [STAGES:1]       pipe_update;
  logic [STAGES:1]       pipe_host_low;     // host wrote nf after this op read it
  logic [STAGES:1]       pipe_host_high;

  logic signed [21:0] op1_i, op1_q, op2_q;

  logic        host_write_now;
  logic        host_write_high;
  logic [9:0]  host_stream;

  always_ff @(posedge clk)
    if (rst) begin
      pipe_valid <= '0;
    end else begin
      pipe_valid[1] <= op_active;
      for (int s = 2; s <= STAGES; s++)
        pipe_valid[s] <= pipe_valid[s-1];
    end

  always_ff @(posedge clk) begin
    pipe_stream[1]    <= {in_ant, in_bin};
    pipe_index[1]     <= op_index;
    pipe_close[1]     <= op_close;
    pipe_update[1]    <= op_update;
    pipe_host_low[1]  <= 1'b0;
    pipe_host_high[1] <= 1'b0;
    for (int s = 2; s <= STAGES; s++) begin
      pipe_stream[s]    <= pipe_stream[s-1];
      pipe_index[s]     <= pipe_index[s-1];
      pipe_close[s]     <= pipe_close[s-1];
      pipe_update[s]    <= pipe_update[s-1];
      pipe_host_low[s]  <= pipe_host_low[s-1];
      pipe_host_high[s] <= pipe_host_high[s-1];
      // ops between their read at stage 4 and their write at stage 8
      if (s >= 5 && s <= 8 && host_write_now && pipe_stream[s-1] == host_stream) begin
        if (host_write_high) pipe_host_high[s] <= 1'b1;
        else                 pipe_host_low[s]  <= 1'b1;
      end
    end
    op1_i <= in_i;
    op1_q <= in_q;
    op2_q <= op1_q;
  end

  // SQUARER
  // One 18x18 multiplier is shared: i enters one cycle after the op, q the
  // next. The low 4 bits of each operand are squared and crossed in LUTs.
  logic signed [21:0] square_in;
  logic signed [17:0] square_high;
  logic [3:0]         square_low;
  logic signed [35:0] product_high;
  logic signed [21:0] product_cross;
  logic [7:0]         product_low;
  logic [43:0]        square_out;
  logic [43:0]        square_i;
  logic [43:0]        power;

  assign square_in = pipe_valid[1] ? op1_i : op2_q;

  always_ff @(posedge clk) begin
    square_high   <= square_in[21:4];
    square_low    <= square_in[3:0];

    product_high  <= square_high * square_high;
    product_cross <= (square_low[0] ? 22'(square_high)      : 22'sd0)
                   + (square_low[1] ? 22'(square_high) <<< 1 : 22'sd0)
                   + (square_low[2] ? 22'(square_high) <<< 2 : 22'sd0)
                   + (square_low[3] ? 22'(square_high) <<< 3 : 22'sd0);
    product_low   <= square4(square_low);

    square_out    <= 44'({product_high[35:0], product_low}) + 44'(45'(product_cross) <<< 5);

    if (pipe_valid[4])
      square_i <= square_out;
    power <= square_i + square_out;
  end

  // STATE MEMORIES
  // acc word: {slot_min[43:0], blk[49:0], slot_sum[55:0]}
  (* ram_style = "block" *) logic [149:0] acc_mem   [0:1023];
  (* ram_style = "block" *) logic [31:0]  nf_low_mem  [0:1023];
  (* ram_style = "block" *) logic [11:0]  nf_high_mem [0:1023];

  logic [9:0]   read_address;
  logic [149:0] acc_read, acc_held;
  logic [31:0]  nf_low_read, nf_low_held;
  logic [11:0]  nf_high_read, nf_high_held;

  logic         clearing;
  logic [9:0]   clear_address;

  logic         acc_write;
  logic [149:0] acc_write_data;
  logic         nf_low_write, nf_high_write;
  logic [9:0]   nf_write_address;
  logic [31:0]  nf_low_write_data;
  logic [11:0]  nf_high_write_data;

  logic         host_read_now;

  assign read_address = pipe_valid[4] ? pipe_stream[4] : host_stream;

  always_ff @(posedge clk) begin
    acc_read     <= acc_mem[read_address];
    nf_low_read  <= nf_low_mem[read_address];
    nf_high_read <= nf_high_mem[read_address];
    acc_held     <= acc_read;
    nf_low_held  <= nf_low_read;
    nf_high_held <= nf_high_read;
  end

  always_ff @(posedge clk) begin
    if (acc_write)
      acc_mem[pipe_stream[8]] <= acc_write_data;
    if (nf_low_write)
      nf_low_mem[nf_write_address] <= nf_low_write_data;
    if (nf_high_write)
      nf_high_mem[nf_write_address] <= nf_high_write_data;
  end

  // noise floors are cleared after reset, so the model's zero start holds
  always_ff @(posedge clk)
    if (rst) begin
      clearing      <= 1'b1;
      clear_address <= '0;
    end else if (clearing) begin
      clear_address <= clear_address + 10'd1;
      if (clear_address == 10'd1023)
        clearing <= 1'b0;
    end

  // UPDATE STAGE 1
  logic [55:0] e1_sum_new;
  logic [49:0] e1_blk_new;
  logic [43:0] e1_min_old, e1_nf_old;
  logic signed [44:0] e1_diff;

  logic [55:0] sum_old;
  logic [49:0] blk_old;
  logic [43:0] min_old, nf_old;

  assign sum_old = acc_held[55:0];
  assign blk_old = acc_held[105:56];
  assign min_old = acc_held[149:106];
  assign nf_old  = {nf_high_held, nf_low_held};

  always_ff @(posedge clk) begin
    e1_sum_new      <= ((pipe_index[6] == 16'd0) ? 56'd0 : sum_old) + 56'(power);
    e1_blk_new      <= ((pipe_index[6][5:0] == 6'd0) ? 50'd0 : blk_old) + 50'(power);
    e1_min_old      <= min_old;
    e1_nf_old       <= nf_old;
    e1_diff         <= $signed({1'b0, min_old}) - $signed({1'b0, nf_old});
  end

  // UPDATE STAGE 2
  logic [55:0] e2_sum_new;
  logic [49:0] e2_blk_new;
  logic [43:0] e2_min_new;
  logic [43:0] e2_nf_new;

  logic [43:0] block_power;
  logic signed [45:0] nf_step;

  // a rising step rounds up, so a floor below 64 can still rise
  assign block_power = e1_blk_new[49:6];
  assign nf_step     = e1_diff[44] ? 46'(e1_diff >>> 2) : (46'(e1_diff) + 46'sd63) >>> 6;

  always_ff @(posedge clk) begin
    e2_sum_new <= e1_sum_new;
    e2_blk_new <= e1_blk_new;
    if (pipe_index[7][5:0] == 6'd63 &&
        (pipe_index[7] == 16'd63 || block_power < e1_min_old))
      e2_min_new <= block_power;
    else
      e2_min_new <= e1_min_old;
    if (pipe_close[7] && pipe_update[7])
      e2_nf_new <= 44'($signed({2'b00, e1_nf_old}) + nf_step);
    else
      e2_nf_new <= e1_nf_old;
  end

  assign acc_write      = pipe_valid[8];

  // FLOOR TAP
  // Every close op passes stage 8 once per stream and slot end, within one
  // frame of the boundary. The count starts again at each boundary of A.
  logic [9:0] floor_count;
  logic       floor_last;

  always_ff @(posedge clk)
    if (rst) begin
      floor_valid <= 1'b0;
      floor_last  <= 1'b0;
      floor_done  <= 1'b0;
      floor_count <= '0;
    end else begin
      floor_valid <= pipe_valid[8] && pipe_close[8];
      floor_last  <= pipe_valid[8] && pipe_close[8] && floor_count == 10'd1023;
      floor_done  <= floor_last;
      if (close_a)
        floor_count <= '0;
      else if (pipe_valid[8] && pipe_close[8])
        floor_count <= floor_count + 10'd1;
    end

  always_ff @(posedge clk) begin
    floor_stream <= pipe_stream[8];
    floor_value  <= e2_nf_new;
    floor_moved  <= pipe_update[8];
  end
  assign acc_write_data = {e2_min_new, e2_blk_new, e2_sum_new};

  // EXPORT CODES
  // slot_sum is coded from stage 6 and nf from stage 8, both three cycles
  logic [15:0] sum_code, nf_code;
  logic [15:0] sum_code_delayed, sum_code_aligned;
  logic [31:0] export_word;

  f16_encode #(.WIDTH(56)) u_sum_code (
    .clk   (clk),
    .value (sum_old),
    .code  (sum_code)
  );

  f16_encode #(.WIDTH(44)) u_nf_code (
    .clk   (clk),
    .value (e2_nf_new),
    .code  (nf_code)
  );

  always_ff @(posedge clk) begin
    sum_code_delayed <= sum_code;
    sum_code_aligned <= sum_code_delayed;
  end

  assign export_word = {sum_code_aligned, nf_code};

  // REGISTER BUS
  logic        host_pending;
  logic        host_is_write;
  logic        host_high;
  logic [31:0] host_wdata;
  logic [1:0]  host_read_wait;
  logic        in_range;

  assign in_range = (bus_addr[15:11] == 5'b00001);

  assign host_write_now  = host_pending && host_is_write && !clearing && !pipe_valid[8];
  assign host_write_high = host_high;
  assign host_read_now   = host_pending && !host_is_write && !clearing && !pipe_valid[4]
                           && host_read_wait == 2'd0;

  always_comb begin
    nf_write_address   = pipe_stream[8];
    nf_low_write_data  = e2_nf_new[31:0];
    nf_high_write_data = e2_nf_new[43:32];
    nf_low_write       = pipe_valid[8] && pipe_close[8] && !pipe_host_low[8];
    nf_high_write      = pipe_valid[8] && pipe_close[8] && !pipe_host_high[8];
    if (clearing) begin
      nf_write_address   = clear_address;
      nf_low_write_data  = '0;
      nf_high_write_data = '0;
      nf_low_write       = 1'b1;
      nf_high_write      = 1'b1;
    end else if (host_write_now) begin
      nf_write_address   = host_stream;
      nf_low_write_data  = host_wdata;
      nf_high_write_data = host_wdata[11:0];
      nf_low_write       = !host_high;
      nf_high_write      = host_high;
    end
  end

  always_ff @(posedge clk)
    if (rst) begin
      host_pending   <= 1'b0;
      host_read_wait <= 2'd0;
      bus_ack        <= 1'b0;
      bus_err        <= 1'b0;
      bus_rdata      <= '0;
    end else begin
      bus_ack <= 1'b0;
      bus_err <= 1'b0;
      if (bus_req && in_range && !host_pending) begin
        host_pending  <= 1'b1;
        host_is_write <= bus_write;
        host_high     <= bus_addr[0];
        host_stream   <= bus_addr[10:1];
        host_wdata    <= bus_wdata;
      end

      // accesses during the clear after reset are refused
      if (host_pending && clearing) begin
        host_pending <= 1'b0;
        bus_ack      <= 1'b1;
        bus_err      <= 1'b1;
        bus_rdata    <= '0;
      end else if (host_write_now) begin
        host_pending <= 1'b0;
        bus_ack      <= 1'b1;
        bus_rdata    <= '0;
      end else if (host_read_now) begin
        host_read_wait <= 2'd1;
      end else if (host_read_wait == 2'd1) begin
        host_read_wait <= 2'd0;
        host_pending   <= 1'b0;
        bus_ack        <= 1'b1;
        bus_rdata      <= host_high ? {20'd0, nf_high_read} : nf_low_read;
      end
    end

  // EXPORT MEMORY
  (* ram_style = "block" *) logic [31:0] export_mem [0:2047];

  logic        export_write;
  logic [31:0] export_read_data;
  logic [31:0] export_read_held;
  logic [10:0] export_read_address;

  assign export_write = pipe_valid[11] && pipe_close[11];

  always_ff @(posedge clk) begin
    if (export_write)
      export_mem[{write_bank, pipe_stream[11]}] <= export_word;
    export_read_data <= export_mem[export_read_address];
    export_read_held <= export_read_data;
  end

  // RECORD HEADERS
  logic [1:0][31:0] header_word0;
  logic [1:0][31:0] header_epoch;
  logic [1:0][31:0] header_first;
  logic [1:0][31:0] header_pairs;
  logic [31:0]      drops;


  // BANK MANAGEMENT
  always_ff @(posedge clk)
    if (rst) begin
      bank_ready   <= '0;
      write_bank   <= 1'b1;
      write_count  <= '0;
      writing      <= 1'b0;
      drops        <= '0;
      header_word0 <= '0;
      header_epoch <= '0;
      header_first <= '0;
      header_pairs <= '0;
    end else begin
      if (export_write && writing) begin
        write_count <= write_count + 11'd1;
        if (write_count == 11'd1023) begin
          writing                <= 1'b0;
          bank_ready[write_bank] <= 1'b1;
        end
      end

      if (read_start)
        bank_ready[read_start_bank] <= 1'b0;

      // a record not taken by the next slot end is dropped
      if (close_a) begin
        bank_ready <= '0;
        drops      <= drops + 32'(bank_ready[0]) + 32'(bank_ready[1]) + 32'(read_abort);
        write_bank  <= new_write_bank;
        write_count <= '0;
        writing     <= 1'b1;
        header_word0[new_write_bank] <= closed_word0;
        header_epoch[new_write_bank] <= closed_epoch;
        header_first[new_write_bank] <= closed_first;
        header_pairs[new_write_bank] <= closed_pairs;
      end

      if (close_b && write_bank)  header_word0[1][15] <= closed_up_b;
      if (close_b && !write_bank) header_word0[0][15] <= closed_up_b;
    end

  assign drop_count = drops;

  // RECORD READER
  // Words are read two cycles ahead into a four-entry queue; credits keep
  // it from overflowing while the reader is stalled.
  logic [10:0] issue_index;
  logic        issue;
  logic [1:0]  flight_valid;
  logic [1:0][31:0] flight_header;
  logic [1:0]  flight_is_header;
  logic [1:0]  flight_last;
  logic [32:0] queue [0:3];
  logic [32:0] queue_word;
  logic [2:0]  queue_count;
  logic [1:0]  queue_head, queue_tail;
  logic [2:0]  credits_used;
  logic        queue_push;
  logic [32:0] push_word;
  logic [31:0] header_now;

  always_comb
    case (issue_index[1:0])
      2'd0:    header_now = header_word0[read_bank];
      2'd1:    header_now = header_epoch[read_bank];
      2'd2:    header_now = header_first[read_bank];
      default: header_now = header_pairs[read_bank];
    endcase

  assign credits_used        = queue_count + 3'(flight_valid[0]) + 3'(flight_valid[1]);
  assign issue               = read_active && issue_index <= 11'd1027 && credits_used < 3'd4;
  assign export_read_address = {read_bank, 10'(issue_index - 11'd4)};
  assign queue_pop           = rec_valid && rec_ready;
  assign queue_push          = flight_valid[1];
  assign push_word           = {flight_last[1], flight_is_header[1] ? flight_header[1] : export_read_held};

  always_ff @(posedge clk)
    if (rst) begin
      read_active  <= 1'b0;
      read_taken   <= 1'b0;
      read_bank    <= 1'b0;
      issue_index  <= '0;
      flight_valid <= '0;
      queue_count  <= '0;
      queue_head   <= '0;
      queue_tail   <= '0;
    end else begin
      if (read_start) begin
        read_active <= 1'b1;
        read_taken  <= 1'b0;
        read_bank   <= read_start_bank;
        issue_index <= '0;
      end else if (issue) begin
        issue_index <= issue_index + 11'd1;
      end

      flight_valid[0]     <= issue && !read_abort;
      flight_is_header[0] <= issue_index < 11'd4;
      flight_header[0]    <= header_now;
      flight_last[0]      <= issue_index == 11'd1027;
      flight_valid[1]     <= flight_valid[0] && !read_abort;
      flight_is_header[1] <= flight_is_header[0];
      flight_header[1]    <= flight_header[0];
      flight_last[1]      <= flight_last[0];

      if (queue_push) begin
        queue[queue_tail] <= push_word;
        queue_tail        <= queue_tail + 2'd1;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 2'd1;
        read_taken <= 1'b1;
        if (queue_word[32])
          read_active <= 1'b0;
      end
      queue_count <= queue_count + 3'(queue_push) - 3'(queue_pop);

      if (read_abort) begin
        read_active <= 1'b0;
        queue_count <= '0;
        queue_head  <= '0;
        queue_tail  <= '0;
      end
    end

  assign queue_word = queue[queue_head];
  assign rec_valid  = queue_count != 3'd0;
  assign rec_data   = queue_word[31:0];
  assign rec_last   = queue_word[32];

  // SIMULATION CHECKS
`ifndef SYNTHESIS
  always @(posedge clk)
    if (!rst && in_valid && pipe_valid[1])
      $error("channel_stats: stream samples less than two cycles apart");
`endif

endmodule
