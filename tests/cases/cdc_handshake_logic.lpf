BANK 3 VCCIO 2.5 V;
BANK 4 VCCIO 3.3 V;
BANK 6 VCCIO 2.5 V;

# CLOCKS
LOCATE COMP "det_clk" SITE "H2";
IOBUF PORT "det_clk" IO_TYPE=LVCMOS25;
FREQUENCY PORT "det_clk" 76.8 MHz;
LOCATE COMP "dsp_clk" SITE "H25";
IOBUF PORT "dsp_clk" IO_TYPE=LVCMOS25;
FREQUENCY PORT "dsp_clk" 102.4 MHz;

# INPUTS
LOCATE COMP "send" SITE "AB25";
LOCATE COMP "data_in[0]" SITE "AA22";
LOCATE COMP "data_in[1]" SITE "AD25";
LOCATE COMP "data_in[2]" SITE "AF25";
LOCATE COMP "data_in[3]" SITE "AE25";
IOBUF PORT "send" IO_TYPE=LVCMOS33;
IOBUF PORT "data_in[0]" IO_TYPE=LVCMOS33;
IOBUF PORT "data_in[1]" IO_TYPE=LVCMOS33;
IOBUF PORT "data_in[2]" IO_TYPE=LVCMOS33;
IOBUF PORT "data_in[3]" IO_TYPE=LVCMOS33;

# OUTPUTS
LOCATE COMP "data_seen[0]" SITE "AA23";
LOCATE COMP "data_seen[1]" SITE "AB24";
LOCATE COMP "data_seen[2]" SITE "AA24";
LOCATE COMP "data_seen[3]" SITE "AE26";
IOBUF PORT "data_seen[0]" IO_TYPE=LVCMOS33;
IOBUF PORT "data_seen[1]" IO_TYPE=LVCMOS33;
IOBUF PORT "data_seen[2]" IO_TYPE=LVCMOS33;
IOBUF PORT "data_seen[3]" IO_TYPE=LVCMOS33;
