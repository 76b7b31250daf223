# ============================================================================
# csv_top.lpf : pins, I/O standards and clocks of csv_top
# ============================================================================

# ----------------------------------------------------------------- clocks

# core_clk runs at 75 MHz on speed grade 7. The flow then reads a second
# constraint file after this one, whose core_clk line overrides the one here.
FREQUENCY PORT "osc_25m"        25.000 MHz;
FREQUENCY PORT "rx_clk_pad"    250.000 MHz;
FREQUENCY NET  "tx_eclk"       250.000 MHz;
FREQUENCY NET  "tx_clk"        125.000 MHz;
FREQUENCY NET  "rx_clk"        125.000 MHz;
FREQUENCY NET  "core_clk"       90.000 MHz;
FREQUENCY NET  "ctrl_clk"       50.000 MHz;

# ----------------------------------------------------------------- receive link, bank 6

LOCATE COMP "rx_clk_pad"       SITE "H3";
IOBUF  PORT "rx_clk_pad"       IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "rx_data_pad[0]"   SITE "K2";
IOBUF  PORT "rx_data_pad[0]"   IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "rx_data_pad[1]"   SITE "K3";
IOBUF  PORT "rx_data_pad[1]"   IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "rx_data_pad[2]"   SITE "L2";
IOBUF  PORT "rx_data_pad[2]"   IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "rx_data_pad[3]"   SITE "K1";
IOBUF  PORT "rx_data_pad[3]"   IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "rx_data_pad[4]"   SITE "N1";
IOBUF  PORT "rx_data_pad[4]"   IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "rx_data_pad[5]"   SITE "N3";
IOBUF  PORT "rx_data_pad[5]"   IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "rx_data_pad[6]"   SITE "P4";
IOBUF  PORT "rx_data_pad[6]"   IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "rx_data_pad[7]"   SITE "P6";
IOBUF  PORT "rx_data_pad[7]"   IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "rx_data_pad[8]"   SITE "R4";
IOBUF  PORT "rx_data_pad[8]"   IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "rx_data_pad[9]"   SITE "R6";
IOBUF  PORT "rx_data_pad[9]"   IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "rx_data_pad[10]"  SITE "V4";
IOBUF  PORT "rx_data_pad[10]"  IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "rx_data_pad[11]"  SITE "U6";
IOBUF  PORT "rx_data_pad[11]"  IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "rx_data_pad[12]"  SITE "W4";
IOBUF  PORT "rx_data_pad[12]"  IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "rx_data_pad[13]"  SITE "W5";
IOBUF  PORT "rx_data_pad[13]"  IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "rx_data_pad[14]"  SITE "T3";
IOBUF  PORT "rx_data_pad[14]"  IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "rx_data_pad[15]"  SITE "R3";
IOBUF  PORT "rx_data_pad[15]"  IO_TYPE=LVDS DIFFRESISTOR=100;

# ----------------------------------------------------------------- transmit link, banks 3 and 2

LOCATE COMP "tx_clk_pad"       SITE "H24";
IOBUF  PORT "tx_clk_pad"       IO_TYPE=LVDS;
LOCATE COMP "tx_data_pad[0]"   SITE "K25";
IOBUF  PORT "tx_data_pad[0]"   IO_TYPE=LVDS;
LOCATE COMP "tx_data_pad[1]"   SITE "L25";
IOBUF  PORT "tx_data_pad[1]"   IO_TYPE=LVDS;
LOCATE COMP "tx_data_pad[2]"   SITE "N26";
IOBUF  PORT "tx_data_pad[2]"   IO_TYPE=LVDS;
LOCATE COMP "tx_data_pad[3]"   SITE "P23";
IOBUF  PORT "tx_data_pad[3]"   IO_TYPE=LVDS;
LOCATE COMP "tx_data_pad[4]"   SITE "R23";
IOBUF  PORT "tx_data_pad[4]"   IO_TYPE=LVDS;
LOCATE COMP "tx_data_pad[5]"   SITE "V23";
IOBUF  PORT "tx_data_pad[5]"   IO_TYPE=LVDS;
LOCATE COMP "tx_data_pad[6]"   SITE "W23";
IOBUF  PORT "tx_data_pad[6]"   IO_TYPE=LVDS;
LOCATE COMP "tx_data_pad[7]"   SITE "T24";
IOBUF  PORT "tx_data_pad[7]"   IO_TYPE=LVDS;
LOCATE COMP "tx_data_pad[8]"   SITE "P25";
IOBUF  PORT "tx_data_pad[8]"   IO_TYPE=LVDS;
LOCATE COMP "tx_data_pad[9]"   SITE "V26";
IOBUF  PORT "tx_data_pad[9]"   IO_TYPE=LVDS;
LOCATE COMP "tx_data_pad[10]"  SITE "V24";
IOBUF  PORT "tx_data_pad[10]"  IO_TYPE=LVDS;
LOCATE COMP "tx_data_pad[11]"  SITE "K23";
IOBUF  PORT "tx_data_pad[11]"  IO_TYPE=LVDS;
LOCATE COMP "tx_data_pad[12]"  SITE "K22";
IOBUF  PORT "tx_data_pad[12]"  IO_TYPE=LVDS;
LOCATE COMP "tx_data_pad[13]"  SITE "J21";
IOBUF  PORT "tx_data_pad[13]"  IO_TYPE=LVDS;
LOCATE COMP "tx_data_pad[14]"  SITE "F22";
IOBUF  PORT "tx_data_pad[14]"  IO_TYPE=LVDS;
LOCATE COMP "tx_data_pad[15]"  SITE "F25";
IOBUF  PORT "tx_data_pad[15]"  IO_TYPE=LVDS;

# ----------------------------------------------------------------- oscillator and reset, bank 1

LOCATE COMP "osc_25m"          SITE "A24";
IOBUF  PORT "osc_25m"          IO_TYPE=LVCMOS33;
LOCATE COMP "reset_n"          SITE "B16";
IOBUF  PORT "reset_n"          IO_TYPE=LVCMOS33 PULLMODE=UP;

# ----------------------------------------------------------------- QSPI, bank 1

LOCATE COMP "qspi_sck"         SITE "B13";
IOBUF  PORT "qspi_sck"         IO_TYPE=LVCMOS33;
LOCATE COMP "qspi_cs_n"        SITE "B14";
IOBUF  PORT "qspi_cs_n"        IO_TYPE=LVCMOS33 PULLMODE=UP;
LOCATE COMP "qspi_io[0]"       SITE "A14";
IOBUF  PORT "qspi_io[0]"       IO_TYPE=LVCMOS33 PULLMODE=UP;
LOCATE COMP "qspi_io[1]"       SITE "A15";
IOBUF  PORT "qspi_io[1]"       IO_TYPE=LVCMOS33 PULLMODE=UP;
LOCATE COMP "qspi_io[2]"       SITE "D16";
IOBUF  PORT "qspi_io[2]"       IO_TYPE=LVCMOS33 PULLMODE=UP;
LOCATE COMP "qspi_io[3]"       SITE "E16";
IOBUF  PORT "qspi_io[3]"       IO_TYPE=LVCMOS33 PULLMODE=UP;

# ----------------------------------------------------------------- status, bank 0

LOCATE COMP "status_led[0]"    SITE "A5";
IOBUF  PORT "status_led[0]"    IO_TYPE=LVCMOS33 DRIVE=8;
LOCATE COMP "status_led[1]"    SITE "A6";
IOBUF  PORT "status_led[1]"    IO_TYPE=LVCMOS33 DRIVE=8;
LOCATE COMP "status_led[2]"    SITE "A8";
IOBUF  PORT "status_led[2]"    IO_TYPE=LVCMOS33 DRIVE=8;
LOCATE COMP "status_led[3]"    SITE "A9";
IOBUF  PORT "status_led[3]"    IO_TYPE=LVCMOS33 DRIVE=8;
LOCATE COMP "irq_n"            SITE "B8";
IOBUF  PORT "irq_n"            IO_TYPE=LVCMOS33 OPENDRAIN=ON PULLMODE=UP;
