// Round-robin share of the two ring read ports between the decoder and the IQ exporter.
module ring_arbiter (
  input  logic        clk,
  input  logic        rst,

  // DECODER
  input  logic        dec_req,
  input  logic [13:0] dec_addr,
  output logic        dec_gnt,
  output logic [35:0] dec_data_a,
  output logic [35:0] dec_data_b,

  // IQ EXPORTER
  input  logic        iq_req,
  input  logic [13:0] iq_addr,
  output logic        iq_gnt,
  output logic [35:0] iq_data_a,
  output logic [35:0] iq_data_b,

  // RINGS
  output logic [13:0] rd_addr_a,
  output logic [13:0] rd_addr_b,
  input  logic [35:0] rd_data_a,
  input  logic [35:0] rd_data_b
);

  // GRANT
  logic iq_last;                         // the exporter had the last contested cycle

  assign dec_gnt = dec_req && !(iq_req && !iq_last);
  assign iq_gnt  = iq_req && !(dec_req && iq_last);

  always_ff @(posedge clk or posedge rst)
    if (rst)                     iq_last <= 1'b0;
    else if (dec_req && iq_req)  iq_last <= iq_gnt;

  // ADDRESS
  // The rings answer two cycles after their address, so one register here
  // puts the word pair three cycles after the granted request.
  logic [13:0] address;

  always_ff @(posedge clk)
    address <= iq_gnt ? iq_addr : dec_addr;

  assign rd_addr_a = address;
  assign rd_addr_b = address;

  assign dec_data_a = rd_data_a;
  assign dec_data_b = rd_data_b;
  assign iq_data_a  = rd_data_a;
  assign iq_data_b  = rd_data_b;

endmodule
