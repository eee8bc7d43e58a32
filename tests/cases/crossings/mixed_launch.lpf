LOCATE COMP "clk_a" SITE "B11";
IOBUF PORT "clk_a" IO_TYPE=LVCMOS33;
LOCATE COMP "clk_b" SITE "B12";
IOBUF PORT "clk_b" IO_TYPE=LVCMOS33;
LOCATE COMP "clk_c" SITE "E6";
IOBUF PORT "clk_c" IO_TYPE=LVCMOS33;
LOCATE COMP "in_a" SITE "D6";
IOBUF PORT "in_a" IO_TYPE=LVCMOS33;
LOCATE COMP "in_b" SITE "E7";
IOBUF PORT "in_b" IO_TYPE=LVCMOS33;
LOCATE COMP "result" SITE "C7";
IOBUF PORT "result" IO_TYPE=LVCMOS33;
FREQUENCY PORT "clk_a" 125 MHz;
FREQUENCY PORT "clk_b" 150 MHz;
FREQUENCY PORT "clk_c" 100 MHz;
