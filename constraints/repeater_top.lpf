# REFERENCE CLOCK, bank 7
LOCATE COMP "ref_clk" SITE "C5";
IOBUF PORT "ref_clk" IO_TYPE=LVCMOS25;
FREQUENCY PORT "ref_clk" 30.72 MHZ;

# PLL OUTPUTS
FREQUENCY NET "clk_cxl" 122.88 MHZ;
FREQUENCY NET "clk_txfwd" 122.88 MHZ;
FREQUENCY NET "clk_slv" 92.16 MHZ;
FREQUENCY NET "clk_ctl" 61.44 MHZ;

# WATCHDOG OSCILLATOR
# OSCG at 310 / 5 MHz, constrained above its nominal 62 MHz for its tolerance
FREQUENCY NET "clocks.clk_osc" 72.0 MHZ;

# DL0 RECEIVE, path 0, bank 7
LOCATE COMP "rx_clk[0]" SITE "P6";
LOCATE COMP "rx_data[0]" SITE "K5";
LOCATE COMP "rx_data[1]" SITE "J4";
LOCATE COMP "rx_frame[0]" SITE "J3";
IOBUF PORT "rx_clk[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "rx_data[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "rx_data[1]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "rx_frame[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
FREQUENCY PORT "rx_clk[0]" 122.88 MHZ;

# DL1 RECEIVE, path 1, bank 6
LOCATE COMP "rx_clk[1]" SITE "R7";
LOCATE COMP "rx_data[2]" SITE "T4";
LOCATE COMP "rx_data[3]" SITE "V6";
LOCATE COMP "rx_frame[1]" SITE "R3";
IOBUF PORT "rx_clk[1]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "rx_data[2]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "rx_data[3]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "rx_frame[1]" IO_TYPE=LVDS DIFFRESISTOR=100;
FREQUENCY PORT "rx_clk[1]" 122.88 MHZ;

# UL0 RECEIVE, path 2, bank 2
LOCATE COMP "rx_clk[2]" SITE "P27";
LOCATE COMP "rx_data[4]" SITE "K28";
LOCATE COMP "rx_data[5]" SITE "J29";
LOCATE COMP "rx_frame[2]" SITE "J30";
IOBUF PORT "rx_clk[2]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "rx_data[4]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "rx_data[5]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "rx_frame[2]" IO_TYPE=LVDS DIFFRESISTOR=100;
FREQUENCY PORT "rx_clk[2]" 122.88 MHZ;

# UL1 RECEIVE, path 3, bank 3
LOCATE COMP "rx_clk[3]" SITE "R26";
LOCATE COMP "rx_data[6]" SITE "T29";
LOCATE COMP "rx_data[7]" SITE "V27";
LOCATE COMP "rx_frame[3]" SITE "R30";
IOBUF PORT "rx_clk[3]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "rx_data[6]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "rx_data[7]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "rx_frame[3]" IO_TYPE=LVDS DIFFRESISTOR=100;
FREQUENCY PORT "rx_clk[3]" 122.88 MHZ;

# DL0 TRANSMIT, path 0, bank 2
LOCATE COMP "tx_clk[0]" SITE "D29";
LOCATE COMP "tx_frame[0]" SITE "B32";
LOCATE COMP "tx_data[0]" SITE "F30";
LOCATE COMP "tx_data[1]" SITE "F31";
LOCATE COMP "mute[0]" SITE "C29";
LOCATE COMP "alarm[0]" SITE "C30";
IOBUF PORT "tx_clk[0]" IO_TYPE=LVDS;
IOBUF PORT "tx_frame[0]" IO_TYPE=LVDS;
IOBUF PORT "tx_data[0]" IO_TYPE=LVDS;
IOBUF PORT "tx_data[1]" IO_TYPE=LVDS;
IOBUF PORT "mute[0]" IO_TYPE=LVCMOS25;
IOBUF PORT "alarm[0]" IO_TYPE=LVCMOS25;

# DL1 TRANSMIT, path 1, bank 3
LOCATE COMP "tx_clk[1]" SITE "N32";
LOCATE COMP "tx_frame[1]" SITE "R32";
LOCATE COMP "tx_data[2]" SITE "T32";
LOCATE COMP "tx_data[3]" SITE "Y26";
LOCATE COMP "mute[1]" SITE "AB26";
LOCATE COMP "alarm[1]" SITE "AC27";
IOBUF PORT "tx_clk[1]" IO_TYPE=LVDS;
IOBUF PORT "tx_frame[1]" IO_TYPE=LVDS;
IOBUF PORT "tx_data[2]" IO_TYPE=LVDS;
IOBUF PORT "tx_data[3]" IO_TYPE=LVDS;
IOBUF PORT "mute[1]" IO_TYPE=LVCMOS25;
IOBUF PORT "alarm[1]" IO_TYPE=LVCMOS25;

# UL0 TRANSMIT, path 2, bank 7
LOCATE COMP "tx_clk[2]" SITE "D4";
LOCATE COMP "tx_frame[2]" SITE "B1";
LOCATE COMP "tx_data[4]" SITE "F3";
LOCATE COMP "tx_data[5]" SITE "F2";
LOCATE COMP "mute[2]" SITE "C4";
LOCATE COMP "alarm[2]" SITE "C3";
IOBUF PORT "tx_clk[2]" IO_TYPE=LVDS;
IOBUF PORT "tx_frame[2]" IO_TYPE=LVDS;
IOBUF PORT "tx_data[4]" IO_TYPE=LVDS;
IOBUF PORT "tx_data[5]" IO_TYPE=LVDS;
IOBUF PORT "mute[2]" IO_TYPE=LVCMOS25;
IOBUF PORT "alarm[2]" IO_TYPE=LVCMOS25;

# UL1 TRANSMIT, path 3, bank 6
LOCATE COMP "tx_clk[3]" SITE "N1";
LOCATE COMP "tx_frame[3]" SITE "R1";
LOCATE COMP "tx_data[6]" SITE "T1";
LOCATE COMP "tx_data[7]" SITE "Y7";
LOCATE COMP "mute[3]" SITE "AB7";
LOCATE COMP "alarm[3]" SITE "AC6";
IOBUF PORT "tx_clk[3]" IO_TYPE=LVDS;
IOBUF PORT "tx_frame[3]" IO_TYPE=LVDS;
IOBUF PORT "tx_data[6]" IO_TYPE=LVDS;
IOBUF PORT "tx_data[7]" IO_TYPE=LVDS;
IOBUF PORT "mute[3]" IO_TYPE=LVCMOS25;
IOBUF PORT "alarm[3]" IO_TYPE=LVCMOS25;

# HOST SPI AND RESET, bank 0
LOCATE COMP "spi_sck" SITE "A2";
LOCATE COMP "spi_mosi" SITE "A3";
LOCATE COMP "spi_miso" SITE "A4";
LOCATE COMP "spi_cs_n" SITE "A5";
LOCATE COMP "host_irq" SITE "D7";
LOCATE COMP "host_rst_n" SITE "C7";
IOBUF PORT "spi_sck" IO_TYPE=LVCMOS33;
IOBUF PORT "spi_mosi" IO_TYPE=LVCMOS33;
IOBUF PORT "spi_miso" IO_TYPE=LVCMOS33;
IOBUF PORT "spi_cs_n" IO_TYPE=LVCMOS33 PULLMODE=UP;
IOBUF PORT "host_irq" IO_TYPE=LVCMOS33;
IOBUF PORT "host_rst_n" IO_TYPE=LVCMOS33 PULLMODE=UP;

# CONFIGURATION FLASH, bank 8, clock through USRMCLK
LOCATE COMP "flash_cs_n" SITE "AG3";
LOCATE COMP "flash_mosi" SITE "AK2";
LOCATE COMP "flash_miso" SITE "AJ2";
IOBUF PORT "flash_cs_n" IO_TYPE=LVCMOS33;
IOBUF PORT "flash_mosi" IO_TYPE=LVCMOS33;
IOBUF PORT "flash_miso" IO_TYPE=LVCMOS33;
