# Pins of the hold test pair on the LFE5U-85F-8BG381
LOCATE COMP "clk" SITE "A19";
IOBUF PORT "clk" IO_TYPE=LVCMOS33;
FREQUENCY PORT "clk" 100 MHZ;

LOCATE COMP "d" SITE "B19";
IOBUF PORT "d" IO_TYPE=LVCMOS33;

LOCATE COMP "q" SITE "A18";
IOBUF PORT "q" IO_TYPE=LVCMOS33;
