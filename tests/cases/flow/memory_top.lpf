# Pins of the memory-row case.
LOCATE COMP "clk" SITE "K5";
IOBUF PORT "clk" IO_TYPE=LVCMOS25;
LOCATE COMP "d" SITE "K3";
IOBUF PORT "d" IO_TYPE=LVCMOS25;
LOCATE COMP "q" SITE "L3";
IOBUF PORT "q" IO_TYPE=LVCMOS25;
