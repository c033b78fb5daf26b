// Ring writer and read ports with the map held in test registers.
module rx_rings_dut (
  input  logic               dsp_clk,
  input  logic               dsp_rst,
  input  logic               det_clk,
  input  logic               det_rst,

  input  logic               a_valid,
  input  logic [8:0]         a_bin,
  input  logic [21:0]        a_i, a_q,
  input  logic [23:0]        a_frame,
  input  logic               a_first, a_up,
  input  logic               b_valid,
  input  logic [8:0]         b_bin,
  input  logic [21:0]        b_i, b_q,
  input  logic [23:0]        b_frame,
  input  logic               b_first, b_up,

  input  logic               map_write,       // dsp copy of one entry
  input  logic [3:0]         map_entry,
  input  logic [13:0]        map_value,

  output logic               word_valid,
  output logic [3:0]         word_entry,
  output logic               word_antenna,
  output logic [23:0]        word_frame,
  output logic [35:0]        word_data,
  output logic [21:0]        word_i, word_q,

  input  logic [13:0]        rd_addr_a, rd_addr_b,
  output logic [35:0]        rd_data_a, rd_data_b,
  output logic [23:0]        ring_frame
);

  logic [13:0] map [16];

  always_ff @(posedge dsp_clk)
    if (map_write) map[map_entry] <= map_value;

  initial for (int e = 0; e < 16; e++) map[e] = '0;

  rings u_rings (
    .dsp_clk, .dsp_rst, .det_clk, .det_rst,
    .a_valid, .a_bin, .a_i, .a_q, .a_frame, .a_first, .a_up,
    .b_valid, .b_bin, .b_i, .b_q, .b_frame, .b_first, .b_up,
    .map,
    .word_valid, .word_entry, .word_antenna, .word_frame, .word_data, .word_i, .word_q,
    .rd_addr_a, .rd_addr_b, .rd_data_a, .rd_data_b, .ring_frame
  );

endmodule
