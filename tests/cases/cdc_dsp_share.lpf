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

# OUTPUTS
LOCATE COMP "dsp_bit" SITE "AA23";
LOCATE COMP "det_bit" SITE "AB24";
IOBUF PORT "dsp_bit" IO_TYPE=LVCMOS33;
IOBUF PORT "det_bit" IO_TYPE=LVCMOS33;
