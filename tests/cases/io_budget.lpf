LOCATE COMP "pps_in" SITE "AB25";
IOBUF PORT "pps_in" IO_TYPE=LVCMOS33;
