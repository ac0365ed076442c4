LOCATE COMP "clk" SITE "C5";
IOBUF PORT "clk" IO_TYPE=LVCMOS25;
FREQUENCY PORT "clk" 100 MHZ;
LOCATE COMP "d" SITE "A10";
IOBUF PORT "d" IO_TYPE=LVCMOS33;
LOCATE COMP "q" SITE "A11";
IOBUF PORT "q" IO_TYPE=LVCMOS33;
LOCATE COMP "q_back" SITE "A13";
IOBUF PORT "q_back" IO_TYPE=LVCMOS33;
