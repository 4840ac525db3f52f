# Timing reader test design, LFE5U-85F in CABGA554

# clocks
LOCATE COMP "clk_a" SITE "P3";
IOBUF PORT "clk_a" IO_TYPE=LVCMOS25;
FREQUENCY PORT "clk_a" 250 MHz;
LOCATE COMP "clk_b" SITE "P4";
IOBUF PORT "clk_b" IO_TYPE=LVCMOS25;
FREQUENCY PORT "clk_b" 100 MHz;

# data
LOCATE COMP "din[0]" SITE "C22";
LOCATE COMP "din[1]" SITE "D22";
LOCATE COMP "din[2]" SITE "D21";
LOCATE COMP "din[3]" SITE "E21";
LOCATE COMP "dout" SITE "E8";
IOBUF PORT "din[0]" IO_TYPE=LVCMOS33;
IOBUF PORT "din[1]" IO_TYPE=LVCMOS33;
IOBUF PORT "din[2]" IO_TYPE=LVCMOS33;
IOBUF PORT "din[3]" IO_TYPE=LVCMOS33;
IOBUF PORT "dout" IO_TYPE=LVCMOS33;
