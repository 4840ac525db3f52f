# Planted hold violation, LFE5U-85F in CABGA554

# clock
LOCATE COMP "clk" SITE "P3";
IOBUF PORT "clk" IO_TYPE=LVCMOS25;
FREQUENCY PORT "clk" 100 MHz;

# data
LOCATE COMP "enable" SITE "C22";
LOCATE COMP "d" SITE "D22";
LOCATE COMP "q" SITE "E8";
IOBUF PORT "enable" IO_TYPE=LVCMOS33;
IOBUF PORT "d" IO_TYPE=LVCMOS33;
IOBUF PORT "q" IO_TYPE=LVCMOS33;
