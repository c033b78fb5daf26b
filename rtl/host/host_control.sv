// Control block: command records in, register bus master, repeat store, replies and status out.
module host_control (
  input  logic        clk,
  input  logic        rst,          // power-on only

  // Command queue, show-ahead
  input  logic [32:0] cmd_data,
  input  logic        cmd_empty,
  output logic        cmd_pop,

  // Reply and status queue
  output logic        out_en,
  output logic [32:0] out_data,
  output logic        out_commit,
  input  logic [9:0]  out_space,

  // Register bus to the dsp-domain decoder
  output logic        bus_req,
  output logic [15:0] bus_addr,
  output logic        bus_write,
  output logic [31:0] bus_wdata,
  input  logic        bus_ack,
  input  logic [31:0] bus_rdata,
  input  logic        bus_err,

  // Ethernet register bridge and ADC SPI master
  output logic        eth_req,
  output logic        spi_req,
  input  logic        eth_ack,
  input  logic [31:0] eth_rdata,
  input  logic        eth_err,
  input  logic        spi_ack,
  input  logic [31:0] spi_rdata,
  input  logic        spi_err,

  input  logic [3:0]  domain_down,
  output logic [5:0]  domain_reset,     // adc_a, adc_b, dsp, det, eth_rx, eth_tx
  input  logic [15:0] status_in,
  input  logic [31:0] time_pulse,
  input  logic [31:0] time_pair,
  input  logic [31:0] time_span,
  input  logic [31:0] time_span_info,
  input  logic        fcs_event,
  input  logic        drop_event
);

  localparam logic [31:0] IDENTITY = 32'h5644_4553;
  localparam logic [31:0] VERSION  = 32'h0001_0001;

  localparam logic [7:0] RECORD_COMMAND = 8'h01;
  localparam logic [7:0] RECORD_ARP     = 8'h02;

  localparam logic [7:0] KIND_ARP    = 8'h00;
  localparam logic [7:0] KIND_STATUS = 8'h04;
  localparam logic [7:0] KIND_REPLY  = 8'h05;

  localparam int BUS_TIMEOUT = 512;

  typedef enum logic [3:0] {
    IDLE, COLLECT, DISPATCH, FETCH_OP, FETCH_DATA, ISSUE, WAIT, STORE, FINISH, EMIT
  } state_t;

  typedef enum logic [1:0] {EMIT_ARP, EMIT_REPLY, EMIT_STATUS} emit_t;

  state_t state;
  emit_t  emit_kind;

  // COMMAND AND REPLY BUFFERS
  logic [31:0] command_buffer [32];
  logic [31:0] reply_buffer   [32];
  logic [4:0]  command_index, command_read, reply_write_index, reply_read;
  logic        command_write, reply_write;
  logic [31:0] command_word, reply_word, reply_write_data;
  logic [4:0]  command_length;
  logic [7:0]  record_type;

  always_ff @(posedge clk)
    if (command_write) command_buffer[command_index] <= cmd_data[31:0];

  always_ff @(posedge clk)
    if (reply_write) reply_buffer[reply_write_index] <= reply_write_data;

  assign command_word = command_buffer[command_read];
  assign reply_word   = reply_buffer[reply_read];

  // REPEAT STORE
  logic        stored_valid;
  logic [31:0] stored_session, stored_sequence;
  logic [3:0]  stored_count;
  logic [31:0] command_session, command_sequence;
  logic        repeat_hit;
  logic [3:0]  op_count, op_index;
  logic        op_failed;
  logic [15:0] op_addr;
  logic        op_write;
  logic [31:0] op_wdata;

  // LOCAL REGISTERS
  logic [15:0] status_q, events, event_mask, cause;     // STATUS bits 31:16 are reserved
  logic [31:0] scratch;
  logic [15:0] executed_count, repeat_count, fcs_count, drop_count;
  logic [4:0]  reset_timer [6];
  logic        status_pending;
  logic [31:0] last_pulse;
  logic        cause_take;

  // BUS ACCESS
  logic [9:0]  bus_timer;
  logic        bus_pending;         // request not answered yet, also after its time-out
  logic        bus_held;            // request waits for the pending answer
  logic        local_ack, local_err, local_err_q;
  logic [31:0] local_rdata, local_rdata_q;
  logic        done;
  logic        done_err;
  logic [31:0] done_rdata;
  logic [1:0]  target;              // 0 local, 1 bus, 2 eth bridge, 3 spi

  localparam logic [1:0] TARGET_LOCAL = 2'd0;
  localparam logic [1:0] TARGET_BUS   = 2'd1;
  localparam logic [1:0] TARGET_ETH   = 2'd2;
  localparam logic [1:0] TARGET_SPI   = 2'd3;

  // Address decode of one operation: target and whether it is refused
  // before any access because its domain is down or nothing sits there.
  logic [1:0] decode_target;
  logic       decode_refused;

  always_comb begin
    decode_target  = TARGET_BUS;
    decode_refused = 1'b0;
    case (op_addr[15:8])
      8'h00:
        if (op_addr[7:6] == 2'b00) decode_target  = TARGET_LOCAL;
        else                       decode_refused = domain_down[2];
      8'h01: decode_refused = domain_down[0];
      8'h02: decode_refused = domain_down[1];
      8'h03, 8'h04, 8'h05, 8'h06, 8'h07, 8'h08, 8'h09, 8'h0A, 8'h0B, 8'h0C, 8'h0D, 8'h0E, 8'h0F:
             decode_refused = domain_down[2];
      8'h10: decode_refused = domain_down[3];
      8'h11: decode_target  = TARGET_ETH;
      8'h12: decode_target  = TARGET_SPI;
      default: begin
        decode_target  = TARGET_LOCAL;
        decode_refused = 1'b1;
      end
    endcase
  end

  logic [1:0] issue_target;
  logic       issue_refused;

  // Local register access, answered in the cycle after the request
  always_comb begin
    local_err   = 1'b0;
    local_rdata = '0;
    case (op_addr)
      16'h0000: begin local_rdata = IDENTITY; local_err = op_write; end
      16'h0001: begin local_rdata = VERSION;  local_err = op_write; end
      16'h0002: begin local_rdata = {16'h0, status_q}; local_err = op_write; end
      16'h0003: local_rdata = {16'h0, events};
      16'h0004: local_rdata = {16'h0, event_mask};
      16'h0005: local_rdata = {26'h0, status_in[13:12], domain_down};
      16'h0006: begin local_rdata = {repeat_count, executed_count}; local_err = op_write; end
      16'h0007: begin local_rdata = {fcs_count, drop_count};        local_err = op_write; end
      16'h0008: local_rdata = scratch;
      default:  local_err = 1'b1;
    endcase
    if (local_err) local_rdata = '0;
  end

  // EMIT WORDS
  logic [4:0]  emit_index;
  logic [4:0]  emit_last;
  logic [31:0] snap_pulse, snap_pair, snap_span, snap_span_info;
  logic [31:0] emit_word;
  logic [15:0] status_cause;

  // The buffer read addresses run one step ahead in registers, so that
  // the emitted word is one table read and a select away from its flop.
  logic [4:0] emit_command_read, emit_reply_read, op_read;

  // Each record word comes from one source, picked one-hot from the record
  // kind and word index, so the word is a single AND-OR.
  logic [4:0]  reply_words;
  logic [31:0] descriptor_word;
  logic        pick_descriptor, pick_mac_high, pick_command, pick_port, pick_pulse, pick_pair;
  logic        pick_reply, pick_status, pick_events, pick_cause, pick_commands, pick_errors;
  logic        pick_span, pick_span_info;

  assign reply_words = 5'd9 + {op_count, 1'b0};

  always_comb begin
    command_read = state == EMIT ? emit_command_read : op_read;
    reply_read   = emit_reply_read;

    case (emit_kind)
      EMIT_ARP:   descriptor_word = {KIND_ARP, 8'h00, 16'd3};
      EMIT_REPLY: descriptor_word = {KIND_REPLY, 8'h00, 11'd0, reply_words};
      default:    descriptor_word = {KIND_STATUS, 8'h00, 16'd9};
    endcase

    pick_descriptor = emit_index == 5'd0;
    pick_mac_high   = emit_kind != EMIT_STATUS && emit_index == 5'd1;
    pick_command    = (emit_kind == EMIT_ARP && emit_index >= 5'd2) ||
                      (emit_kind == EMIT_REPLY && (emit_index == 5'd2 || emit_index == 5'd3));
    pick_port       = emit_kind == EMIT_REPLY && emit_index == 5'd4;
    pick_pulse      = (emit_kind == EMIT_REPLY && emit_index == 5'd5) ||
                      (emit_kind == EMIT_STATUS && emit_index == 5'd1);
    pick_pair       = (emit_kind == EMIT_REPLY && emit_index == 5'd6) ||
                      (emit_kind == EMIT_STATUS && emit_index == 5'd2);
    pick_reply      = emit_kind == EMIT_REPLY && emit_index >= 5'd7;
    pick_status     = emit_kind == EMIT_STATUS && emit_index == 5'd3;
    pick_events     = emit_kind == EMIT_STATUS && emit_index == 5'd4;
    pick_cause      = emit_kind == EMIT_STATUS && emit_index == 5'd5;
    pick_commands   = emit_kind == EMIT_STATUS && emit_index == 5'd6;
    pick_errors     = emit_kind == EMIT_STATUS && emit_index == 5'd7;
    pick_span       = emit_kind == EMIT_STATUS && emit_index == 5'd8;
    pick_span_info  = emit_kind == EMIT_STATUS && emit_index == 5'd9;

    emit_word = ({32{pick_descriptor}} & descriptor_word)
              | ({32{pick_mac_high}}   & {16'h0, command_word[15:0]})
              | ({32{pick_command}}    & command_word)
              | ({32{pick_port}}       & {command_word[31:16], 16'h0})
              | ({32{pick_pulse}}      & snap_pulse)
              | ({32{pick_pair}}       & snap_pair)
              | ({32{pick_reply}}      & (reply_word | {7'h0, repeat_hit && emit_index == 5'd9, 24'h0}))
              | ({32{pick_status}}     & {16'h0, status_q})
              | ({32{pick_events}}     & {16'h0, events})
              | ({32{pick_cause}}      & {16'h0, status_cause})
              | ({32{pick_commands}}   & {repeat_count, executed_count})
              | ({32{pick_errors}}     & {fcs_count, drop_count})
              | ({32{pick_span}}       & snap_span)
              | ({32{pick_span_info}}  & snap_span_info);
  end

  // A record is written only once the queue has room for all of it, so
  // the words can go out through a register without a full check.
  logic emit_go;

  // Every command word is taken as it arrives. A record start in the
  // middle of another record means the other was cut by a queue reset.
  assign cmd_pop       = (state == IDLE || state == COLLECT) && !cmd_empty;
  assign command_write = cmd_pop && (cmd_data[32] || state == COLLECT);

  always_comb begin
    command_index = '0;
    if (state == COLLECT && !cmd_data[32]) command_index = command_length;
  end

  // CONTROL SEQUENCE
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state             <= IDLE;
      emit_kind         <= EMIT_STATUS;
      command_length    <= '0;
      record_type       <= '0;
      stored_valid      <= 1'b0;
      stored_session    <= '0;
      stored_sequence   <= '0;
      stored_count      <= '0;
      command_session   <= '0;
      command_sequence  <= '0;
      repeat_hit        <= 1'b0;
      op_count          <= '0;
      op_index          <= '0;
      op_failed         <= 1'b0;
      op_addr           <= '0;
      op_write          <= 1'b0;
      op_wdata          <= '0;
      target            <= TARGET_LOCAL;
      issue_target      <= TARGET_LOCAL;
      issue_refused     <= 1'b0;
      local_err_q       <= 1'b0;
      local_rdata_q     <= '0;
      bus_req           <= 1'b0;
      eth_req           <= 1'b0;
      spi_req           <= 1'b0;
      bus_timer         <= '0;
      bus_held          <= 1'b0;
      local_ack         <= 1'b0;
      reply_write       <= 1'b0;
      reply_write_index <= '0;
      reply_write_data  <= '0;
      emit_index        <= '0;
      emit_last         <= '0;
      snap_pulse        <= '0;
      snap_pair         <= '0;
      snap_span         <= '0;
      snap_span_info    <= '0;
      executed_count    <= '0;
      repeat_count      <= '0;
      cause_take        <= 1'b0;
      emit_go           <= 1'b0;
      emit_command_read <= '0;
      emit_reply_read   <= '0;
      op_read           <= '0;
      out_en            <= 1'b0;
      out_data          <= '0;
      out_commit        <= 1'b0;
    end else begin
      out_en      <= 1'b0;
      out_commit  <= 1'b0;
      bus_req     <= 1'b0;
      eth_req     <= 1'b0;
      spi_req     <= 1'b0;
      local_ack   <= 1'b0;
      reply_write <= 1'b0;
      cause_take  <= 1'b0;
      case (state)
        IDLE:
          if (!cmd_empty) begin
            if (cmd_data[32]) begin
              state          <= COLLECT;
              record_type    <= cmd_data[31:24];
              command_length <= 5'd1;
            end
          end else if (status_pending) begin
            state      <= EMIT;
            emit_kind  <= EMIT_STATUS;
            emit_index <= '0;
            emit_last  <= 5'd9;
            snap_pulse <= time_pulse;
            snap_pair  <= time_pair;
            snap_span      <= time_span;
            snap_span_info <= time_span_info;
            cause_take <= 1'b1;
          end

        COLLECT:
          if (!cmd_empty) begin
            if (cmd_data[32]) begin
              record_type    <= cmd_data[31:24];
              command_length <= 5'd1;
            end else begin
              command_length <= command_length + 1'b1;
              if (command_length == 5'd4) op_count         <= cmd_data[3:0];
              if (command_length == 5'd5) command_session  <= cmd_data[31:0];
              if (command_length == 5'd6) command_sequence <= cmd_data[31:0];
              if ((record_type == RECORD_ARP && command_length == 5'd2) ||
                  (record_type == RECORD_COMMAND && command_length >= 5'd8 &&
                   command_length == 5'd6 + {op_count, 1'b0}))
                state <= DISPATCH;
              if (record_type != RECORD_ARP && record_type != RECORD_COMMAND)
                state <= IDLE;
            end
          end

        DISPATCH: begin
          snap_pulse <= time_pulse;
          snap_pair  <= time_pair;
          emit_index <= '0;
          op_index   <= '0;
          op_read    <= 5'd7;
          op_failed  <= 1'b0;
          if (record_type == RECORD_ARP) begin
            state     <= EMIT;
            emit_kind <= EMIT_ARP;
            emit_last <= 5'd3;
          end else begin
            emit_kind <= EMIT_REPLY;
            emit_last <= reply_words;
            repeat_hit <= stored_valid && stored_session == command_session &&
                          stored_sequence == command_sequence;
            // A repeat is answered with the stored reply as it stands, whatever
            // operation count it carries itself.
            if (stored_valid && stored_session == command_session &&
                stored_sequence == command_sequence) begin
              state        <= EMIT;
              op_count     <= stored_count;
              emit_last    <= 5'd9 + {stored_count, 1'b0};
              repeat_count <= repeat_count + 1'b1;
            end else begin
              state             <= FETCH_OP;
              stored_valid      <= 1'b0;
              reply_write       <= 1'b1;
              reply_write_index <= 5'd0;
              reply_write_data  <= command_session;
            end
          end
        end

        FETCH_OP: begin
          op_read  <= op_read + 1'b1;
          op_addr  <= command_word[15:0];
          op_write <= command_word[16];
          state    <= FETCH_DATA;
          if (op_index == 4'd0) begin
            reply_write       <= 1'b1;
            reply_write_index <= 5'd1;
            reply_write_data  <= command_sequence;
          end
        end

        FETCH_DATA: begin
          op_wdata      <= command_word;
          issue_target  <= decode_target;
          issue_refused <= decode_refused;
          state         <= ISSUE;
        end

        ISSUE: begin
          local_err_q   <= local_err;
          local_rdata_q <= local_rdata;
          target    <= issue_target;
          bus_timer <= '0;
          bus_held  <= 1'b0;
          state     <= WAIT;
          if (op_failed || issue_refused) begin
            local_ack <= 1'b1;
            target    <= TARGET_LOCAL;
          end else
            case (issue_target)
              TARGET_LOCAL: local_ack <= 1'b1;
              TARGET_BUS:
                if (bus_pending) bus_held <= 1'b1;
                else             bus_req  <= 1'b1;
              TARGET_ETH:   eth_req   <= 1'b1;
              default:      spi_req   <= 1'b1;
            endcase
        end

        WAIT: begin
          bus_timer <= bus_timer + 1'b1;
          if (!done && bus_held && !bus_pending) begin
            bus_held  <= 1'b0;
            bus_req   <= 1'b1;
            bus_timer <= '0;
          end
          if (done) begin
            reply_write       <= 1'b1;
            reply_write_index <= 5'd3 + {op_index, 1'b0};
            reply_write_data  <= {op_failed ? 8'd2 : {7'd0, done_err}, 7'd0, op_write, op_addr};
            if (done_err) op_failed <= 1'b1;
            state <= STORE;
          end
        end

        STORE: begin
          reply_write       <= 1'b1;
          reply_write_index <= 5'd4 + {op_index, 1'b0};
          reply_write_data  <= (op_failed || op_write) ? 32'h0 : done_rdata;
          if (op_index + 1'b1 == op_count) begin
            state <= FINISH;
          end else begin
            op_index <= op_index + 1'b1;
            op_read  <= op_read + 1'b1;
            state    <= FETCH_OP;
          end
        end

        FINISH: begin
          reply_write       <= 1'b1;
          reply_write_index <= 5'd2;
          reply_write_data  <= {6'h0, op_failed, 1'b0, 8'h0, 12'h0, op_count};
          stored_valid      <= 1'b1;
          stored_session    <= command_session;
          stored_sequence   <= command_sequence;
          stored_count      <= op_count;
          executed_count    <= executed_count + 1'b1;
          state             <= EMIT;
        end

        // The room check waits while an eth_tx reset is requested, so the
        // reset's asynchronous path to the reply queue has 15 cycles, not 2.
        EMIT:
          if (!emit_go) begin
            emit_go <= out_space > {5'h0, emit_last} && !domain_reset[5];
          end else begin
            out_en     <= 1'b1;
            out_data   <= {emit_index == 5'd0, emit_word};
            out_commit <= emit_index == emit_last;
            emit_index <= emit_index + 1'b1;
            emit_command_read <= emit_index;
            emit_reply_read   <= emit_index - 5'd6;
            if (emit_index == emit_last) begin
              emit_go <= 1'b0;
              state   <= IDLE;
            end
          end

        default: state <= IDLE;
      endcase
    end

  // Completion of the current operation, from whichever target it went to
  logic [31:0] done_rdata_raw;

  always_comb begin
    done           = 1'b0;
    done_err       = 1'b0;
    done_rdata_raw = '0;
    if (state == WAIT)
      case (target)
        TARGET_LOCAL: begin
          done           = local_ack;
          done_err       = op_failed || issue_refused || local_err_q;
          done_rdata_raw = local_rdata_q;
        end
        TARGET_BUS: begin
          done           = (bus_ack && !bus_held) || bus_timer == 10'(BUS_TIMEOUT - 1);
          done_err       = bus_held || !bus_ack || bus_err;
          done_rdata_raw = bus_rdata;
        end
        TARGET_ETH: begin
          done           = eth_ack;
          done_err       = eth_err;
          done_rdata_raw = eth_rdata;
        end
        default: begin
          done           = spi_ack;
          done_err       = spi_err;
          done_rdata_raw = spi_rdata;
        end
      endcase
  end

  // The bus carries no tag, so no request goes out while an earlier one may
  // still be answered. A dsp reset ends that wait because it resets every bus
  // unit but the det bridge, which answers within its own 256-cycle time-out.
  always_ff @(posedge clk or posedge rst)
    if (rst)                            bus_pending <= 1'b0;
    else if (bus_req)                   bus_pending <= 1'b1;
    else if (bus_ack || domain_down[2]) bus_pending <= 1'b0;

  logic [31:0] held_rdata;

  always_ff @(posedge clk or posedge rst)
    if (rst) held_rdata <= '0;
    else if (done) held_rdata <= done_err ? 32'h0 : done_rdata_raw;

  assign done_rdata = held_rdata;

  assign bus_addr  = op_addr;
  assign bus_write = op_write;
  assign bus_wdata = op_wdata;

  // LOCAL REGISTER WRITES AND EVENTS
  logic        local_write;
  logic [15:0] changed;

  assign local_write = state == WAIT && target == TARGET_LOCAL && local_ack && !local_err_q &&
                       op_write && !op_failed && !issue_refused;
  assign changed     = status_in ^ status_q;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      status_q       <= '0;
      events         <= '0;
      event_mask     <= 16'h003F;
      cause          <= '0;
      status_cause   <= '0;
      scratch        <= '0;
      status_pending <= 1'b0;
      last_pulse     <= '0;
      fcs_count      <= '0;
      drop_count     <= '0;
      for (int i = 0; i < 6; i++) reset_timer[i] <= '0;
    end else begin
      status_q   <= status_in;
      last_pulse <= time_pulse;

      // A hardware set wins over a host clear in the same cycle
      events <= (events & ~((local_write && op_addr == 16'h0003) ? op_wdata[15:0] : 16'h0)) | changed;

      if (cause_take) begin
        status_cause   <= cause;
        cause          <= changed & event_mask & ~events;
        status_pending <= 1'b0;
      end else begin
        cause <= cause | (changed & event_mask & ~events);
      end
      if (|(changed & event_mask & ~events) || time_pulse != last_pulse)
        status_pending <= 1'b1;

      if (local_write && op_addr == 16'h0004) event_mask <= op_wdata[15:0];
      if (local_write && op_addr == 16'h0008) scratch    <= op_wdata;

      for (int i = 0; i < 6; i++)
        if (local_write && op_addr == 16'h0005 && op_wdata[i])
          reset_timer[i] <= 5'd16;
        else if (reset_timer[i] != 0)
          reset_timer[i] <= reset_timer[i] - 1'b1;

      if (fcs_event)  fcs_count  <= fcs_count + 1'b1;
      if (drop_event) drop_count <= drop_count + 1'b1;
    end

  for (genvar i = 0; i < 6; i++) begin : g_reset
    assign domain_reset[i] = reset_timer[i] != 0;
  end

endmodule
