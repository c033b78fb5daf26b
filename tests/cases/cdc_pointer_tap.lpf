BANK 4 VCCIO 3.3 V;
BANK 6 VCCIO 2.5 V;
BANK 3 VCCIO 2.5 V;

# CLOCKS
LOCATE COMP "det_clk" SITE "H2";
IOBUF PORT "det_clk" IO_TYPE=LVCMOS25;
FREQUENCY PORT "det_clk" 76.8 MHz;
LOCATE COMP "eth_tx_clk" SITE "H25";
IOBUF PORT "eth_tx_clk" IO_TYPE=LVCMOS25;
FREQUENCY PORT "eth_tx_clk" 125 MHz;

# INPUTS
LOCATE COMP "push" SITE "AB25";
LOCATE COMP "pop" SITE "AA22";
IOBUF PORT "push" IO_TYPE=LVCMOS33;
IOBUF PORT "pop" IO_TYPE=LVCMOS33;

# OUTPUTS
LOCATE COMP "ready" SITE "AF25";
LOCATE COMP "level[0]" SITE "AA23";
LOCATE COMP "level[1]" SITE "AB24";
LOCATE COMP "level[2]" SITE "AA24";
LOCATE COMP "level[3]" SITE "AE25";
LOCATE COMP "level[4]" SITE "AD25";
IOBUF PORT "ready" IO_TYPE=LVCMOS33;
IOBUF PORT "level[0]" IO_TYPE=LVCMOS33;
IOBUF PORT "level[1]" IO_TYPE=LVCMOS33;
IOBUF PORT "level[2]" IO_TYPE=LVCMOS33;
IOBUF PORT "level[3]" IO_TYPE=LVCMOS33;
IOBUF PORT "level[4]" IO_TYPE=LVCMOS33;
