# =============================================================================
# global_clocks.lpf : pins of the global network test design
# =============================================================================

# -----------------------------------------------------------------------------
# Bank supplies
# -----------------------------------------------------------------------------
BANK 0 VCCIO 3.3 V;
BANK 1 VCCIO 3.3 V;
BANK 2 VCCIO 3.3 V;
BANK 3 VCCIO 3.3 V;
BANK 6 VCCIO 3.3 V;
BANK 7 VCCIO 3.3 V;

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------
LOCATE COMP "clk_in[1]" SITE "A17";     # PCLKT0_1
LOCATE COMP "clk_in[2]" SITE "A18";     # PCLKT1_0
LOCATE COMP "clk_in[3]" SITE "P27";     # PCLKT2_0
LOCATE COMP "clk_in[4]" SITE "N27";     # PCLKT2_1
LOCATE COMP "clk_in[5]" SITE "R26";     # PCLKT3_0
LOCATE COMP "clk_in[6]" SITE "P28";     # PCLKT3_1
LOCATE COMP "clk_in[7]" SITE "R7";      # PCLKT6_0
LOCATE COMP "clk_in[8]" SITE "P5";      # PCLKT6_1
LOCATE COMP "clk_in[9]" SITE "P6";      # PCLKT7_0
LOCATE COMP "clk_in[10]" SITE "N6";     # PCLKT7_1
LOCATE COMP "clk_in[11]" SITE "C17";    # PCLKT0_0
IOBUF PORT "clk_in[1]" IO_TYPE=LVCMOS33;
IOBUF PORT "clk_in[2]" IO_TYPE=LVCMOS33;
IOBUF PORT "clk_in[3]" IO_TYPE=LVCMOS33;
IOBUF PORT "clk_in[4]" IO_TYPE=LVCMOS33;
IOBUF PORT "clk_in[5]" IO_TYPE=LVCMOS33;
IOBUF PORT "clk_in[6]" IO_TYPE=LVCMOS33;
IOBUF PORT "clk_in[7]" IO_TYPE=LVCMOS33;
IOBUF PORT "clk_in[8]" IO_TYPE=LVCMOS33;
IOBUF PORT "clk_in[9]" IO_TYPE=LVCMOS33;
IOBUF PORT "clk_in[10]" IO_TYPE=LVCMOS33;
IOBUF PORT "clk_in[11]" IO_TYPE=LVCMOS33;

# -----------------------------------------------------------------------------
# Data
# -----------------------------------------------------------------------------
LOCATE COMP "d[0]" SITE "A10";
LOCATE COMP "d[1]" SITE "A11";
LOCATE COMP "d[2]" SITE "A13";
LOCATE COMP "d[3]" SITE "A14";
LOCATE COMP "d[4]" SITE "A15";
LOCATE COMP "d[5]" SITE "A2";
LOCATE COMP "d[6]" SITE "A3";
LOCATE COMP "d[7]" SITE "A4";
LOCATE COMP "d[8]" SITE "A5";
LOCATE COMP "d[9]" SITE "A7";
LOCATE COMP "d[10]" SITE "A8";
LOCATE COMP "d[11]" SITE "A9";
LOCATE COMP "q[0]" SITE "B10";
LOCATE COMP "q[1]" SITE "B11";
LOCATE COMP "q[2]" SITE "B14";
LOCATE COMP "q[3]" SITE "B7";
LOCATE COMP "q[4]" SITE "B8";
LOCATE COMP "q[5]" SITE "C10";
LOCATE COMP "q[6]" SITE "C11";
LOCATE COMP "q[7]" SITE "C13";
LOCATE COMP "q[8]" SITE "C14";
LOCATE COMP "q[9]" SITE "C15";
LOCATE COMP "q[10]" SITE "C16";
LOCATE COMP "q[11]" SITE "C7";
IOBUF PORT "d[0]" IO_TYPE=LVCMOS33;
IOBUF PORT "d[1]" IO_TYPE=LVCMOS33;
IOBUF PORT "d[2]" IO_TYPE=LVCMOS33;
IOBUF PORT "d[3]" IO_TYPE=LVCMOS33;
IOBUF PORT "d[4]" IO_TYPE=LVCMOS33;
IOBUF PORT "d[5]" IO_TYPE=LVCMOS33;
IOBUF PORT "d[6]" IO_TYPE=LVCMOS33;
IOBUF PORT "d[7]" IO_TYPE=LVCMOS33;
IOBUF PORT "d[8]" IO_TYPE=LVCMOS33;
IOBUF PORT "d[9]" IO_TYPE=LVCMOS33;
IOBUF PORT "d[10]" IO_TYPE=LVCMOS33;
IOBUF PORT "d[11]" IO_TYPE=LVCMOS33;
IOBUF PORT "q[0]" IO_TYPE=LVCMOS33;
IOBUF PORT "q[1]" IO_TYPE=LVCMOS33;
IOBUF PORT "q[2]" IO_TYPE=LVCMOS33;
IOBUF PORT "q[3]" IO_TYPE=LVCMOS33;
IOBUF PORT "q[4]" IO_TYPE=LVCMOS33;
IOBUF PORT "q[5]" IO_TYPE=LVCMOS33;
IOBUF PORT "q[6]" IO_TYPE=LVCMOS33;
IOBUF PORT "q[7]" IO_TYPE=LVCMOS33;
IOBUF PORT "q[8]" IO_TYPE=LVCMOS33;
IOBUF PORT "q[9]" IO_TYPE=LVCMOS33;
IOBUF PORT "q[10]" IO_TYPE=LVCMOS33;
IOBUF PORT "q[11]" IO_TYPE=LVCMOS33;
