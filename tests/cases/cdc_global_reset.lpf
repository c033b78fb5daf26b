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
LOCATE COMP "reset_in" SITE "AB25";
IOBUF PORT "reset_in" IO_TYPE=LVCMOS33;

# OUTPUTS
LOCATE COMP "count_top" SITE "AA23";
LOCATE COMP "core_rst" SITE "AE25";
LOCATE COMP "core_link_rst" SITE "AD25";
LOCATE COMP "other_down" SITE "AF25";
IOBUF PORT "count_top" IO_TYPE=LVCMOS33;
IOBUF PORT "core_rst" IO_TYPE=LVCMOS33;
IOBUF PORT "core_link_rst" IO_TYPE=LVCMOS33;
IOBUF PORT "other_down" IO_TYPE=LVCMOS33;
