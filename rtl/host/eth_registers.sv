// Ethernet address, export and PHY management registers in eth_tx_clk.
module eth_registers (
  input  logic        clk,
  input  logic        rst,

  input  logic        bus_req,
  input  logic [15:0] bus_addr,
  input  logic        bus_write,
  input  logic [31:0] bus_wdata,
  output logic        ack,
  output logic [31:0] rdata,
  output logic        err,

  output logic [47:0] dev_mac,
  output logic [31:0] dev_ip,
  output logic [15:0] dev_port,
  output logic [47:0] host_mac,
  output logic [31:0] host_ip,
  output logic [15:0] host_port,
  output logic [3:0]  export_enable,

  input  logic        frame_sent,
  input  logic        frame_cut,
  input  logic        record_discarded,

  output logic        mdc,
  output logic        mdio_o,
  output logic        mdio_oe,
  input  logic        mdio_i
);

  logic        req, write;
  logic [31:0] wdata;
  logic [31:0] tx_frames;
  logic [15:0] cut_count, discard_count;
  logic [31:0] mdio_command;
  logic [15:0] mdio_data;
  logic        mdio_busy;
  logic        mdio_start;

  // The register is decoded as the request is taken, so the write enables
  // come straight from flops.
  localparam int REGISTERS = 13;

  logic [REGISTERS-1:0] select, select_next;
  logic                 read_only;

  always_comb begin
    select_next = '0;
    if (bus_addr[15:8] == 8'h11)
      case (bus_addr[7:0])
        8'h00: select_next[0]  = 1'b1;
        8'h01: select_next[1]  = 1'b1;
        8'h02: select_next[2]  = 1'b1;
        8'h03: select_next[3]  = 1'b1;
        8'h04: select_next[4]  = 1'b1;
        8'h05: select_next[5]  = 1'b1;
        8'h06: select_next[6]  = 1'b1;
        8'h07: select_next[7]  = 1'b1;
        8'h08: select_next[8]  = 1'b1;
        8'h09: select_next[9]  = 1'b1;
        8'h0A: select_next[10] = 1'b1;
        8'h10: select_next[11] = 1'b1;
        8'h11: select_next[12] = 1'b1;
        default: ;
      endcase
  end

  assign read_only = select[9] || select[10] || select[12];

  logic [31:0] read_value;

  // One-hot select, so the read is a plain AND-OR
  always_comb
    read_value = ({32{select[0]}}  & {16'h0, dev_mac[47:32]})
               | ({32{select[1]}}  & dev_mac[31:0])
               | ({32{select[2]}}  & dev_ip)
               | ({32{select[3]}}  & {16'h0, dev_port})
               | ({32{select[4]}}  & {16'h0, host_mac[47:32]})
               | ({32{select[5]}}  & host_mac[31:0])
               | ({32{select[6]}}  & host_ip)
               | ({32{select[7]}}  & {16'h0, host_port})
               | ({32{select[8]}}  & {28'h0, export_enable})
               | ({32{select[9]}}  & tx_frames)
               | ({32{select[10]}} & {cut_count, discard_count})
               | ({32{select[11]}} & mdio_command)
               | ({32{select[12]}} & {mdio_busy, 15'h0, mdio_data});

  // REQUEST REGISTER
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      req    <= 1'b0;
      write  <= 1'b0;
      wdata  <= '0;
      select <= '0;
    end else begin
      req    <= bus_req;
      write  <= bus_write;
      wdata  <= bus_wdata;
      select <= select_next;
    end

  // REGISTERS
  logic do_write;

  assign do_write = req && write && !read_only;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      ack           <= 1'b0;
      rdata         <= '0;
      err           <= 1'b0;
      dev_mac       <= 48'h0200_0000_0001;
      dev_ip        <= 32'hC0A8_0A02;
      dev_port      <= 16'd5000;
      host_mac      <= 48'hFFFF_FFFF_FFFF;
      host_ip       <= 32'hC0A8_0A01;
      host_port     <= 16'd5000;
      export_enable <= 4'b1000;
      mdio_command  <= '0;
      mdio_start    <= 1'b0;
      tx_frames     <= '0;
      cut_count     <= '0;
      discard_count <= '0;
    end else begin
      ack        <= req;
      rdata      <= (req && !write) ? read_value : 32'h0;
      err        <= req && (select == '0 || (write && read_only) || (write && select[11] && mdio_busy));
      mdio_start <= do_write && select[11] && !mdio_busy;
      if (do_write && select[0])  dev_mac[47:32]  <= wdata[15:0];
      if (do_write && select[1])  dev_mac[31:0]   <= wdata;
      if (do_write && select[2])  dev_ip          <= wdata;
      if (do_write && select[3])  dev_port        <= wdata[15:0];
      if (do_write && select[4])  host_mac[47:32] <= wdata[15:0];
      if (do_write && select[5])  host_mac[31:0]  <= wdata;
      if (do_write && select[6])  host_ip         <= wdata;
      if (do_write && select[7])  host_port       <= wdata[15:0];
      if (do_write && select[8])  export_enable   <= wdata[3:0];
      if (do_write && select[11] && !mdio_busy) mdio_command <= wdata & 32'h13FF_FFFF;  // reserved bits read as 0
      if (frame_sent)       tx_frames     <= tx_frames + 1'b1;
      if (frame_cut)        cut_count     <= cut_count + 1'b1;
      if (record_discarded) discard_count <= discard_count + 1'b1;
    end

  // MDIO
  // MDC is eth_tx_clk / 50. MDIO changes after MDC falls and read data is
  // taken as MDC rises, where the PHY holds it.
  logic [5:0]  mdio_bit;
  logic        mdio_next_bit;
  logic [4:0]  mdc_count;
  logic        mdc_tick;                // mdc_count is at 24
  logic        mdio_read;

  // Frame bit after the current one: preamble, start, opcode, PHY,
  // register, turnaround and data
  logic [5:0]  frame_bit;              // mdio_bit + 1, kept in a register
  logic [31:0] frame_tail;

  assign frame_tail = {2'b01, mdio_command[28] ? 2'b10 : 2'b01, mdio_command[25:21],
                       mdio_command[20:16], 2'b10, mdio_command[15:0]};
  assign mdio_next_bit = frame_bit[5] ? frame_tail[~frame_bit[4:0]] : 1'b1;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      mdio_busy  <= 1'b0;
      mdio_read  <= 1'b0;
      mdio_bit   <= '0;
      frame_bit  <= 6'd1;
      mdc_count  <= '0;
      mdc_tick   <= 1'b0;
      mdio_data  <= '0;
      mdc        <= 1'b0;
      mdio_o     <= 1'b0;
      mdio_oe    <= 1'b0;
    end else if (mdio_start) begin
      mdio_busy  <= 1'b1;
      mdio_read  <= mdio_command[28];
      mdio_bit   <= '0;
      frame_bit  <= 6'd1;
      mdc_count  <= '0;
      mdc_tick   <= 1'b0;
      mdc        <= 1'b0;
      mdio_o     <= 1'b1;
      mdio_oe    <= 1'b1;
    end else if (mdio_busy) begin
      mdc_tick <= mdc_count == 5'd23;
      if (!mdc_tick) begin
        mdc_count <= mdc_count + 1'b1;
      end else begin
        mdc_count <= '0;
        mdc       <= !mdc;
        if (!mdc) begin
          if (mdio_read && mdio_bit >= 6'd48)
            mdio_data <= {mdio_data[14:0], mdio_i};
        end else if (mdio_bit == 6'd63) begin
          mdio_busy <= 1'b0;
          mdio_oe   <= 1'b0;
          mdio_o    <= 1'b0;
        end else begin
          mdio_bit   <= frame_bit;
          frame_bit  <= frame_bit + 1'b1;
          mdio_o     <= mdio_next_bit;
          if (mdio_read && mdio_bit == 6'd45)
            mdio_oe <= 1'b0;
        end
      end
    end

endmodule
