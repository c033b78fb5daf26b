LOCATE COMP "clk" SITE "B10";
LOCATE COMP "d" SITE "C10";
LOCATE COMP "q" SITE "D10";
FREQUENCY PORT "clk" 50 MHZ;
