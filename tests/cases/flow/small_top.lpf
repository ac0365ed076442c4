# CLOCK
LOCATE COMP "ref_clk" SITE "C5";
IOBUF PORT "ref_clk" IO_TYPE=LVCMOS25;
FREQUENCY PORT "ref_clk" 30.72 MHZ;

# BANK 0 INPUTS AND OUTPUTS
LOCATE COMP "rst_n" SITE "A10";
IOBUF PORT "rst_n" IO_TYPE=LVCMOS33;
LOCATE COMP "din[0]" SITE "A11";
IOBUF PORT "din[0]" IO_TYPE=LVCMOS33;
LOCATE COMP "din[1]" SITE "A13";
IOBUF PORT "din[1]" IO_TYPE=LVCMOS33;
LOCATE COMP "din[2]" SITE "A14";
IOBUF PORT "din[2]" IO_TYPE=LVCMOS33;
LOCATE COMP "din[3]" SITE "A15";
IOBUF PORT "din[3]" IO_TYPE=LVCMOS33;
LOCATE COMP "din[4]" SITE "A2";
IOBUF PORT "din[4]" IO_TYPE=LVCMOS33;
LOCATE COMP "din[5]" SITE "A3";
IOBUF PORT "din[5]" IO_TYPE=LVCMOS33;
LOCATE COMP "din[6]" SITE "A4";
IOBUF PORT "din[6]" IO_TYPE=LVCMOS33;
LOCATE COMP "din[7]" SITE "A5";
IOBUF PORT "din[7]" IO_TYPE=LVCMOS33;
LOCATE COMP "din[8]" SITE "A7";
IOBUF PORT "din[8]" IO_TYPE=LVCMOS33;
LOCATE COMP "din[9]" SITE "A8";
IOBUF PORT "din[9]" IO_TYPE=LVCMOS33;
LOCATE COMP "din[10]" SITE "A9";
IOBUF PORT "din[10]" IO_TYPE=LVCMOS33;
LOCATE COMP "din[11]" SITE "B10";
IOBUF PORT "din[11]" IO_TYPE=LVCMOS33;
LOCATE COMP "din[12]" SITE "B11";
IOBUF PORT "din[12]" IO_TYPE=LVCMOS33;
LOCATE COMP "din[13]" SITE "B14";
IOBUF PORT "din[13]" IO_TYPE=LVCMOS33;
LOCATE COMP "din[14]" SITE "B4";
IOBUF PORT "din[14]" IO_TYPE=LVCMOS33;
LOCATE COMP "din[15]" SITE "B7";
IOBUF PORT "din[15]" IO_TYPE=LVCMOS33;
LOCATE COMP "dout[0]" SITE "B8";
IOBUF PORT "dout[0]" IO_TYPE=LVCMOS33;
LOCATE COMP "dout[1]" SITE "C10";
IOBUF PORT "dout[1]" IO_TYPE=LVCMOS33;
LOCATE COMP "dout[2]" SITE "C11";
IOBUF PORT "dout[2]" IO_TYPE=LVCMOS33;
LOCATE COMP "dout[3]" SITE "C13";
IOBUF PORT "dout[3]" IO_TYPE=LVCMOS33;
LOCATE COMP "dout[4]" SITE "C14";
IOBUF PORT "dout[4]" IO_TYPE=LVCMOS33;
LOCATE COMP "dout[5]" SITE "C15";
IOBUF PORT "dout[5]" IO_TYPE=LVCMOS33;
LOCATE COMP "dout[6]" SITE "C16";
IOBUF PORT "dout[6]" IO_TYPE=LVCMOS33;
LOCATE COMP "dout[7]" SITE "C17";
IOBUF PORT "dout[7]" IO_TYPE=LVCMOS33;
LOCATE COMP "dout[8]" SITE "C7";
IOBUF PORT "dout[8]" IO_TYPE=LVCMOS33;
LOCATE COMP "dout[9]" SITE "C8";
IOBUF PORT "dout[9]" IO_TYPE=LVCMOS33;
LOCATE COMP "dout[10]" SITE "C9";
IOBUF PORT "dout[10]" IO_TYPE=LVCMOS33;
LOCATE COMP "dout[11]" SITE "D10";
IOBUF PORT "dout[11]" IO_TYPE=LVCMOS33;
LOCATE COMP "dout[12]" SITE "D11";
IOBUF PORT "dout[12]" IO_TYPE=LVCMOS33;
LOCATE COMP "dout[13]" SITE "D13";
IOBUF PORT "dout[13]" IO_TYPE=LVCMOS33;
LOCATE COMP "dout[14]" SITE "D14";
IOBUF PORT "dout[14]" IO_TYPE=LVCMOS33;
LOCATE COMP "dout[15]" SITE "D15";
IOBUF PORT "dout[15]" IO_TYPE=LVCMOS33;
LOCATE COMP "flag" SITE "D16";
IOBUF PORT "flag" IO_TYPE=LVCMOS33;
