# Pins of the cluster case: rclk and far on opposite sides of the device.
LOCATE COMP "rclk" SITE "P6";
IOBUF PORT "rclk" IO_TYPE=LVCMOS25;
LOCATE COMP "clk" SITE "K5";
IOBUF PORT "clk" IO_TYPE=LVCMOS25;
LOCATE COMP "d" SITE "K3";
IOBUF PORT "d" IO_TYPE=LVCMOS25;
LOCATE COMP "far" SITE "R30";
IOBUF PORT "far" IO_TYPE=LVCMOS25;
LOCATE COMP "q" SITE "L3";
IOBUF PORT "q" IO_TYPE=LVCMOS25;
