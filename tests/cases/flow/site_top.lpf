LOCATE COMP "rx_clk[0]" SITE "P6";
IOBUF PORT "rx_clk[0]" IO_TYPE=LVCMOS25;
LOCATE COMP "rx_clk[1]" SITE "P27";
IOBUF PORT "rx_clk[1]" IO_TYPE=LVCMOS25;
LOCATE COMP "clk" SITE "K5";
IOBUF PORT "clk" IO_TYPE=LVCMOS25;
LOCATE COMP "clear" SITE "H2";
IOBUF PORT "clear" IO_TYPE=LVCMOS25;
LOCATE COMP "d[0]" SITE "K3";
IOBUF PORT "d[0]" IO_TYPE=LVCMOS25;
LOCATE COMP "d[1]" SITE "K30";
IOBUF PORT "d[1]" IO_TYPE=LVCMOS25;
LOCATE COMP "q[0]" SITE "L3";
IOBUF PORT "q[0]" IO_TYPE=LVCMOS25;
LOCATE COMP "q[1]" SITE "L30";
IOBUF PORT "q[1]" IO_TYPE=LVCMOS25;
