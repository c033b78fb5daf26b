// Three-wire SPI master for the ADC configuration ports, on the register bus.
module adc_spi (
  input  logic        clk,
  input  logic        rst,

  input  logic        req,
  input  logic [15:0] addr,
  input  logic        write,
  input  logic [31:0] wdata,
  output logic        ack,
  output logic [31:0] rdata,
  output logic        err,

  output logic        sclk,
  output logic [1:0]  cs_n,
  output logic        sdio_o,
  output logic        sdio_oe,
  input  logic        sdio_i
);

  logic [31:0] command;
  logic [7:0]  divider, half_count;
  logic [7:0]  read_data;
  logic        busy, is_read;
  logic [22:0] shift;                   // bits after the one on SDIO
  logic [4:0]  bit_index;

  // REGISTERS
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      ack   <= 1'b0;
      rdata <= '0;
      err   <= 1'b0;
    end else begin
      ack   <= req;
      rdata <= '0;
      err   <= 1'b0;
      if (req)
        case (addr)
          16'h1200: begin rdata <= command; err <= write && busy; end
          16'h1201: begin rdata <= {busy, 23'h0, read_data}; err <= write; end
          16'h1202: rdata <= {24'h0, divider};
          default:  err <= 1'b1;
        endcase
      if (req && (addr > 16'h1202 || (write && (addr == 16'h1201 || (addr == 16'h1200 && busy)))))
        rdata <= '0;
    end

  // TRANSFER
  // The device drives SDIO after the falling edge and the ADC samples on the
  // rising edge, so outputs change only when SCLK falls.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      command    <= '0;
      divider    <= 8'd9;
      busy       <= 1'b0;
      is_read    <= 1'b0;
      shift      <= '0;
      bit_index  <= '0;
      half_count <= '0;
      read_data  <= '0;
      sclk       <= 1'b0;
      cs_n       <= 2'b11;
      sdio_o     <= 1'b0;
      sdio_oe    <= 1'b0;
    end else begin
      if (req && write && addr == 16'h1202)
        divider <= wdata[7:0];

      if (req && write && addr == 16'h1200 && !busy) begin
        command    <= wdata & 32'h019F_FFFF;  // reserved bits read as 0
        busy       <= 1'b1;
        is_read    <= wdata[23];
        shift      <= {2'b00, wdata[20:8], wdata[7:0]};
        bit_index  <= '0;
        half_count <= '0;
        sclk       <= 1'b0;
        cs_n       <= wdata[24] ? 2'b01 : 2'b10;
        sdio_o     <= wdata[23];
        sdio_oe    <= 1'b1;
      end else if (busy) begin
        if (half_count != divider) begin
          half_count <= half_count + 1'b1;
        end else begin
          half_count <= '0;
          if (!sclk) begin
            sclk <= 1'b1;
            if (is_read && bit_index >= 5'd16)
              read_data <= {read_data[6:0], sdio_i};
          end else begin
            sclk <= 1'b0;
            if (bit_index == 5'd23) begin
              busy    <= 1'b0;
              cs_n    <= 2'b11;
              sdio_oe <= 1'b0;
              sdio_o  <= 1'b0;
            end else begin
              bit_index <= bit_index + 1'b1;
              shift     <= {shift[21:0], 1'b0};
              sdio_o    <= shift[22];
              if (is_read && bit_index == 5'd15)
                sdio_oe <= 1'b0;
            end
          end
        end
      end
    end

endmodule
