# Pins of the pad-group case: rclk on the receive clock pad of path 0.
LOCATE COMP "rclk" SITE "P6";
IOBUF PORT "rclk" IO_TYPE=LVCMOS25;
LOCATE COMP "clk" SITE "K5";
IOBUF PORT "clk" IO_TYPE=LVCMOS25;
LOCATE COMP "d" SITE "K3";
IOBUF PORT "d" IO_TYPE=LVCMOS25;
LOCATE COMP "q" SITE "L3";
IOBUF PORT "q" IO_TYPE=LVCMOS25;
