# Pins of the crossing test pair on the LFE5U-85F-8BG381
LOCATE COMP "clk_a" SITE "A19";
IOBUF PORT "clk_a" IO_TYPE=LVCMOS33;
FREQUENCY PORT "clk_a" 100 MHZ;

LOCATE COMP "clk_b" SITE "G3";
IOBUF PORT "clk_b" IO_TYPE=LVCMOS33;
FREQUENCY PORT "clk_b" 125 MHZ;

LOCATE COMP "d" SITE "B19";
IOBUF PORT "d" IO_TYPE=LVCMOS33;

LOCATE COMP "q" SITE "A18";
IOBUF PORT "q" IO_TYPE=LVCMOS33;
