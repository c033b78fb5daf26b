BANK 1 VCCIO 2.5 V;
BANK 3 VCCIO 2.5 V;
BANK 4 VCCIO 3.3 V;

# CLOCKS
LOCATE COMP "clk25" SITE "A24";
IOBUF PORT "clk25" IO_TYPE=LVCMOS25;
FREQUENCY PORT "clk25" 25 MHz;
FREQUENCY NET "core_clk" 125 MHz;
LOCATE COMP "other_clk" SITE "H25";
IOBUF PORT "other_clk" IO_TYPE=LVCMOS25;
FREQUENCY PORT "other_clk" 76.8 MHz;

# INPUTS
LOCATE COMP "marker" SITE "AB25";
LOCATE COMP "level_in" SITE "AA22";
LOCATE COMP "data_in" SITE "AD25";
IOBUF PORT "marker" IO_TYPE=LVCMOS33;
IOBUF PORT "level_in" IO_TYPE=LVCMOS33;
IOBUF PORT "data_in" IO_TYPE=LVCMOS33;

# OUTPUTS
LOCATE COMP "marker_edge" SITE "AF25";
LOCATE COMP "locked_seen" SITE "AA23";
LOCATE COMP "level_seen" SITE "AB24";
LOCATE COMP "data_seen" SITE "AA24";
LOCATE COMP "core_rst" SITE "AE25";
IOBUF PORT "marker_edge" IO_TYPE=LVCMOS33;
IOBUF PORT "locked_seen" IO_TYPE=LVCMOS33;
IOBUF PORT "level_seen" IO_TYPE=LVCMOS33;
IOBUF PORT "data_seen" IO_TYPE=LVCMOS33;
IOBUF PORT "core_rst" IO_TYPE=LVCMOS33;
