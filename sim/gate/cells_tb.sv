// =============================================================================
// cells_tb.sv : directed tests of the gate-level cell models
// =============================================================================
`timescale 1ns / 1ps

module cells_tb;

  int passed;
  int failed;

  task automatic check(input bit condition, input string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %0t: %s", $time, message);
    end
  endtask

  // ---------------------------------------------------------------------------
  // LUT4
  // ---------------------------------------------------------------------------
  // The reference functions are written out, not read from INIT.
  logic [3:0] lut_in;
  wire        lut_and, lut_or, lut_xor, lut_pass_a, lut_pass_d, lut_mux;

  LUT4 #(.INIT(16'h8000)) lut_and4 (.A(lut_in[0]), .B(lut_in[1]), .C(lut_in[2]), .D(lut_in[3]), .Z(lut_and));
  LUT4 #(.INIT(16'hFFFE)) lut_or4  (.A(lut_in[0]), .B(lut_in[1]), .C(lut_in[2]), .D(lut_in[3]), .Z(lut_or));
  LUT4 #(.INIT(16'h6996)) lut_xor4 (.A(lut_in[0]), .B(lut_in[1]), .C(lut_in[2]), .D(lut_in[3]), .Z(lut_xor));
  LUT4 #(.INIT(16'hAAAA)) lut_a    (.A(lut_in[0]), .B(lut_in[1]), .C(lut_in[2]), .D(lut_in[3]), .Z(lut_pass_a));
  LUT4 #(.INIT(16'hFF00)) lut_d    (.A(lut_in[0]), .B(lut_in[1]), .C(lut_in[2]), .D(lut_in[3]), .Z(lut_pass_d));
  LUT4 #(.INIT(16'hACAC)) lut_m    (.A(lut_in[0]), .B(lut_in[1]), .C(lut_in[2]), .D(lut_in[3]), .Z(lut_mux));

  task automatic test_lut4();
    for (int value = 0; value < 16; value++) begin
      lut_in = 4'(value);
      #1;
      check(lut_and == &lut_in, $sformatf("LUT4 AND4 at %b", lut_in));
      check(lut_or == |lut_in, $sformatf("LUT4 OR4 at %b", lut_in));
      check(lut_xor == ^lut_in, $sformatf("LUT4 XOR4 at %b", lut_in));
      check(lut_pass_a == lut_in[0], $sformatf("LUT4 A at %b", lut_in));
      check(lut_pass_d == lut_in[3], $sformatf("LUT4 D at %b", lut_in));
      check(lut_mux == (lut_in[2] ? lut_in[0] : lut_in[1]), $sformatf("LUT4 C ? A : B at %b", lut_in));
    end
  endtask

  // ---------------------------------------------------------------------------
  // PFUMX and L6MUX21
  // ---------------------------------------------------------------------------
  logic [2:0] mux_in;
  wire        pfumx_out, l6mux_out;

  PFUMX   pfumx (.ALUT(mux_in[0]), .BLUT(mux_in[1]), .C0(mux_in[2]), .Z(pfumx_out));
  L6MUX21 l6mux (.D0(mux_in[0]), .D1(mux_in[1]), .SD(mux_in[2]), .Z(l6mux_out));

  task automatic test_muxes();
    for (int value = 0; value < 8; value++) begin
      mux_in = 3'(value);
      #1;
      check(pfumx_out == (mux_in[2] ? mux_in[0] : mux_in[1]), $sformatf("PFUMX at %b", mux_in));
      check(l6mux_out == (mux_in[2] ? mux_in[1] : mux_in[0]), $sformatf("L6MUX21 at %b", mux_in));
    end
  endtask

  // ---------------------------------------------------------------------------
  // TRELLIS_FF
  // ---------------------------------------------------------------------------
  logic ff_clk = 1'b0;
  logic ff_ce, ff_lsr, ff_di;
  wire  q_async_reset, q_async_set, q_sync_reset, q_sync_set, q_inverted_clock, q_inverted_enable, q_plain;

  TRELLIS_FF #(.CEMUX("CE"), .CLKMUX("CLK"), .LSRMUX("LSR"), .REGSET("RESET"), .SRMODE("ASYNC"))
    ff_async_reset (.CLK(ff_clk), .CE(ff_ce), .LSR(ff_lsr), .DI(ff_di), .M(1'b0), .Q(q_async_reset));
  TRELLIS_FF #(.CEMUX("CE"), .CLKMUX("CLK"), .LSRMUX("LSR"), .REGSET("SET"), .SRMODE("ASYNC"))
    ff_async_set (.CLK(ff_clk), .CE(ff_ce), .LSR(ff_lsr), .DI(ff_di), .M(1'b0), .Q(q_async_set));
  TRELLIS_FF #(.CEMUX("CE"), .CLKMUX("CLK"), .LSRMUX("LSR"), .REGSET("RESET"), .SRMODE("LSR_OVER_CE"))
    ff_sync_reset (.CLK(ff_clk), .CE(ff_ce), .LSR(ff_lsr), .DI(ff_di), .M(1'b0), .Q(q_sync_reset));
  TRELLIS_FF #(.CEMUX("CE"), .CLKMUX("CLK"), .LSRMUX("LSR"), .REGSET("SET"), .SRMODE("LSR_OVER_CE"))
    ff_sync_set (.CLK(ff_clk), .CE(ff_ce), .LSR(ff_lsr), .DI(ff_di), .M(1'b0), .Q(q_sync_set));
  TRELLIS_FF #(.CEMUX("1"), .CLKMUX("INV"), .LSRMUX("LSR"), .REGSET("RESET"), .SRMODE("ASYNC"))
    ff_inverted_clock (.CLK(ff_clk), .CE(ff_ce), .LSR(1'b0), .DI(ff_di), .M(1'b0), .Q(q_inverted_clock));
  TRELLIS_FF #(.CEMUX("INV"), .CLKMUX("CLK"), .LSRMUX("LSR"), .REGSET("RESET"), .SRMODE("ASYNC"))
    ff_inverted_enable (.CLK(ff_clk), .CE(ff_ce), .LSR(1'b0), .DI(ff_di), .M(1'b0), .Q(q_inverted_enable));
  TRELLIS_FF #(.GSR("AUTO"), .CEMUX("1"), .CLKMUX("CLK"), .LSRMUX("LSR"), .REGSET("SET"), .SRMODE("LSR_OVER_CE"))
    ff_plain (.CLK(ff_clk), .CE(), .LSR(1'b0), .DI(ff_di), .M(), .Q(q_plain));

  task automatic ff_edge(input logic enable, input logic reset, input logic data);
    ff_ce  = enable;
    ff_lsr = reset;
    ff_di  = data;
    #5 ff_clk = 1'b1;
    #5 ff_clk = 1'b0;
    #1;
  endtask

  task automatic test_trellis_ff();
    check(q_async_reset === 1'b0 && q_sync_reset === 1'b0 && q_plain === 1'b1 && q_async_set === 1'b1,
          "TRELLIS_FF start value differs from REGSET");

    // load and hold
    ff_edge(1'b1, 1'b0, 1'b1);
    check(q_async_reset && q_sync_reset && q_async_set && q_sync_set, "TRELLIS_FF did not load 1 with CE high");
    check(q_inverted_enable === 1'b0, "TRELLIS_FF CEMUX INV loaded with CE high");
    ff_edge(1'b0, 1'b0, 1'b0);
    check(q_async_reset && q_sync_reset, "TRELLIS_FF loaded with CE low");
    check(q_inverted_enable === 1'b0, "TRELLIS_FF CEMUX INV loaded 0 with CE low");
    ff_edge(1'b0, 1'b0, 1'b1);
    check(q_inverted_enable === 1'b1, "TRELLIS_FF CEMUX INV did not load with CE low");

    // synchronous reset overrides CE low, asynchronous reset acts at once
    ff_ce  = 1'b0;
    ff_lsr = 1'b1;
    #1;
    check(q_async_reset === 1'b0 && q_async_set === 1'b1, "TRELLIS_FF ASYNC did not act before the clock edge");
    check(q_sync_reset === 1'b1, "TRELLIS_FF LSR_OVER_CE acted before the clock edge");
    #4 ff_clk = 1'b1;
    #5 ff_clk = 1'b0;
    check(q_sync_reset === 1'b0 && q_sync_set === 1'b1, "TRELLIS_FF LSR_OVER_CE did not act with CE low");
    ff_edge(1'b1, 1'b0, 1'b0);
    check(q_sync_set === 1'b0 && q_async_set === 1'b0, "TRELLIS_FF did not load 0 after reset");

    // inverted clock takes the falling edge
    ff_di = 1'b1;
    #5 ff_clk = 1'b1;
    #1 check(q_inverted_clock === 1'b0, "TRELLIS_FF CLKMUX INV loaded on the rising edge");
    #4 ff_clk = 1'b0;
    #1 check(q_inverted_clock === 1'b1, "TRELLIS_FF CLKMUX INV did not load on the falling edge");
    check(q_plain === 1'b1, "TRELLIS_FF CEMUX 1 did not load");
  endtask

  // ---------------------------------------------------------------------------
  // CCU2C
  // ---------------------------------------------------------------------------
  // The adder slice has the XOR of A and B as its propagate term (INIT bits 11
  // to 8 with D high) and A as its generate term (bits 3 to 0). The
  // subtracter uses XNOR, with the carry in held high.
  localparam [15:0] ADD_INIT      = 16'b1001_0110_1010_1010;
  localparam [15:0] SUBTRACT_INIT = 16'b0110_1001_1010_1010;

  logic [3:0] sum_a, sum_b;
  logic       carry_in;
  wire  [3:0] sum, difference;
  wire        carry_low, carry_out, borrow_low, borrow_out;

  CCU2C #(.INIT0(ADD_INIT), .INIT1(ADD_INIT), .INJECT1_0("NO"), .INJECT1_1("NO")) adder_low (
    .CIN(carry_in), .A0(sum_a[0]), .B0(sum_b[0]), .C0(1'b0), .D0(1'b1),
    .A1(sum_a[1]), .B1(sum_b[1]), .C1(1'b0), .D1(1'b1), .S0(sum[0]), .S1(sum[1]), .COUT(carry_low));
  CCU2C #(.INIT0(ADD_INIT), .INIT1(ADD_INIT), .INJECT1_0("NO"), .INJECT1_1("NO")) adder_high (
    .CIN(carry_low), .A0(sum_a[2]), .B0(sum_b[2]), .C0(1'b0), .D0(1'b1),
    .A1(sum_a[3]), .B1(sum_b[3]), .C1(1'b0), .D1(1'b1), .S0(sum[2]), .S1(sum[3]), .COUT(carry_out));

  CCU2C #(.INIT0(SUBTRACT_INIT), .INIT1(SUBTRACT_INIT), .INJECT1_0("NO"), .INJECT1_1("NO")) subtracter_low (
    .CIN(1'b1), .A0(sum_a[0]), .B0(sum_b[0]), .C0(1'b0), .D0(1'b1),
    .A1(sum_a[1]), .B1(sum_b[1]), .C1(1'b0), .D1(1'b1), .S0(difference[0]), .S1(difference[1]), .COUT(borrow_low));
  CCU2C #(.INIT0(SUBTRACT_INIT), .INIT1(SUBTRACT_INIT), .INJECT1_0("NO"), .INJECT1_1("NO")) subtracter_high (
    .CIN(borrow_low), .A0(sum_a[2]), .B0(sum_b[2]), .C0(1'b0), .D0(1'b1),
    .A1(sum_a[3]), .B1(sum_b[3]), .C1(1'b0), .D1(1'b1), .S0(difference[2]), .S1(difference[3]), .COUT(borrow_out));

  task automatic test_ccu2c();
    logic [4:0] expected;
    for (int value = 0; value < 512; value++) begin
      {carry_in, sum_a, sum_b} = 9'(value);
      #1;
      expected = 5'(sum_a) + 5'(sum_b) + 5'(carry_in);
      check({carry_out, sum} === expected,
            $sformatf("CCU2C %0d + %0d + %0d gave %0d", sum_a, sum_b, carry_in, {carry_out, sum}));
      expected = 5'(sum_a) + {1'b0, ~sum_b} + 5'd1;
      check({borrow_out, difference} === expected,
            $sformatf("CCU2C %0d - %0d gave %b", sum_a, sum_b, {borrow_out, difference}));
    end
  endtask

  // ---------------------------------------------------------------------------
  // TRELLIS_DPR16X4
  // ---------------------------------------------------------------------------
  logic       lutram_clk = 1'b0;
  logic       lutram_we;
  logic [3:0] lutram_wad, lutram_rad, lutram_di;
  wire  [3:0] lutram_do, lutram_init_do;

  TRELLIS_DPR16X4 #(.WCKMUX("WCK"), .WREMUX("WRE"), .INITVAL(64'h0)) lutram (
    .DI(lutram_di), .WAD(lutram_wad), .WRE(lutram_we), .WCK(lutram_clk), .RAD(lutram_rad), .DO(lutram_do));
  TRELLIS_DPR16X4 #(.WCKMUX("INV"), .WREMUX("WRE"), .INITVAL(64'hFEDC_BA98_7654_3210)) lutram_init (
    .DI(4'h0), .WAD(4'h0), .WRE(1'b0), .WCK(lutram_clk), .RAD(lutram_rad), .DO(lutram_init_do));

  task automatic test_trellis_dpr16x4();
    logic [3:0] shadow [16];
    for (int word = 0; word < 16; word++) begin
      lutram_rad = 4'(word);
      #1;
      check(lutram_init_do === 4'(word), $sformatf("TRELLIS_DPR16X4 INITVAL word %0d reads %h", word, lutram_init_do));
    end
    for (int step = 0; step < 64; step++) begin
      lutram_wad = 4'($urandom);
      lutram_di  = 4'($urandom);
      lutram_we  = 1'($urandom);
      lutram_rad = lutram_wad;
      if (lutram_we) shadow[lutram_wad] = lutram_di;
      #5 lutram_clk = 1'b1;
      #5 lutram_clk = 1'b0;
    end
    for (int word = 0; word < 16; word++) begin
      lutram_rad = 4'(word);
      #1;
      if (!$isunknown(shadow[word]))
        check(lutram_do === shadow[word], $sformatf("TRELLIS_DPR16X4 word %0d reads %h, wrote %h", word, lutram_do, shadow[word]));
    end

    // the read is asynchronous, so a new address shows at once
    lutram_wad = 4'd5;
    lutram_di  = 4'hA;
    lutram_we  = 1'b1;
    lutram_rad = 4'd5;
    #5 lutram_clk = 1'b1;
    #1 check(lutram_do === 4'hA, "TRELLIS_DPR16X4 write not visible after the edge");
    lutram_we = 1'b0;
    lutram_di = 4'h3;
    #4 lutram_clk = 1'b0;
    #5 lutram_clk = 1'b1;
    #1 check(lutram_do === 4'hA, "TRELLIS_DPR16X4 written with WRE low");
    #4 lutram_clk = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // DP16KD
  // ---------------------------------------------------------------------------
  // Four blocks: 18-bit true dual port with NORMAL and WRITETHROUGH ports,
  // 36-bit pseudo dual port with an output register, 9-bit write against
  // 18-bit read with READBEFOREWRITE, chip select and INITVAL, and 1-bit ports
  // with the asynchronous output reset.
  logic        ram_clk = 1'b0;
  logic [17:0] dia, dib;
  logic [13:0] ada, adb;
  logic        cea, ceb, wea, web, rsta, rstb, oceb;
  logic [2:0]  csa, csb;
  wire  [17:0] tdp_doa, tdp_dob, pdp_doa, pdp_dob, mixed_doa, mixed_dob, narrow_doa, narrow_dob;

  `define DP16KD_PINS(DOA, DOB) \
    .DIA0(dia[0]), .DIA1(dia[1]), .DIA2(dia[2]), .DIA3(dia[3]), .DIA4(dia[4]), .DIA5(dia[5]), \
    .DIA6(dia[6]), .DIA7(dia[7]), .DIA8(dia[8]), .DIA9(dia[9]), .DIA10(dia[10]), .DIA11(dia[11]), \
    .DIA12(dia[12]), .DIA13(dia[13]), .DIA14(dia[14]), .DIA15(dia[15]), .DIA16(dia[16]), .DIA17(dia[17]), \
    .ADA0(ada[0]), .ADA1(ada[1]), .ADA2(ada[2]), .ADA3(ada[3]), .ADA4(ada[4]), .ADA5(ada[5]), .ADA6(ada[6]), \
    .ADA7(ada[7]), .ADA8(ada[8]), .ADA9(ada[9]), .ADA10(ada[10]), .ADA11(ada[11]), .ADA12(ada[12]), .ADA13(ada[13]), \
    .CEA(cea), .OCEA(1'b1), .CLKA(ram_clk), .WEA(wea), .RSTA(rsta), .CSA0(csa[0]), .CSA1(csa[1]), .CSA2(csa[2]), \
    .DOA0(DOA[0]), .DOA1(DOA[1]), .DOA2(DOA[2]), .DOA3(DOA[3]), .DOA4(DOA[4]), .DOA5(DOA[5]), \
    .DOA6(DOA[6]), .DOA7(DOA[7]), .DOA8(DOA[8]), .DOA9(DOA[9]), .DOA10(DOA[10]), .DOA11(DOA[11]), \
    .DOA12(DOA[12]), .DOA13(DOA[13]), .DOA14(DOA[14]), .DOA15(DOA[15]), .DOA16(DOA[16]), .DOA17(DOA[17]), \
    .DIB0(dib[0]), .DIB1(dib[1]), .DIB2(dib[2]), .DIB3(dib[3]), .DIB4(dib[4]), .DIB5(dib[5]), \
    .DIB6(dib[6]), .DIB7(dib[7]), .DIB8(dib[8]), .DIB9(dib[9]), .DIB10(dib[10]), .DIB11(dib[11]), \
    .DIB12(dib[12]), .DIB13(dib[13]), .DIB14(dib[14]), .DIB15(dib[15]), .DIB16(dib[16]), .DIB17(dib[17]), \
    .ADB0(adb[0]), .ADB1(adb[1]), .ADB2(adb[2]), .ADB3(adb[3]), .ADB4(adb[4]), .ADB5(adb[5]), .ADB6(adb[6]), \
    .ADB7(adb[7]), .ADB8(adb[8]), .ADB9(adb[9]), .ADB10(adb[10]), .ADB11(adb[11]), .ADB12(adb[12]), .ADB13(adb[13]), \
    .CEB(ceb), .OCEB(oceb), .CLKB(ram_clk), .WEB(web), .RSTB(rstb), .CSB0(csb[0]), .CSB1(csb[1]), .CSB2(csb[2]), \
    .DOB0(DOB[0]), .DOB1(DOB[1]), .DOB2(DOB[2]), .DOB3(DOB[3]), .DOB4(DOB[4]), .DOB5(DOB[5]), \
    .DOB6(DOB[6]), .DOB7(DOB[7]), .DOB8(DOB[8]), .DOB9(DOB[9]), .DOB10(DOB[10]), .DOB11(DOB[11]), \
    .DOB12(DOB[12]), .DOB13(DOB[13]), .DOB14(DOB[14]), .DOB15(DOB[15]), .DOB16(DOB[16]), .DOB17(DOB[17])

  DP16KD #(.DATA_WIDTH_A(18), .DATA_WIDTH_B(18), .WRITEMODE_A("NORMAL"), .WRITEMODE_B("WRITETHROUGH"),
           .REGMODE_A("NOREG"), .REGMODE_B("NOREG"), .RESETMODE("SYNC"))
    ram_tdp (`DP16KD_PINS(tdp_doa, tdp_dob));

  DP16KD #(.DATA_WIDTH_A(36), .DATA_WIDTH_B(36), .REGMODE_A("NOREG"), .REGMODE_B("OUTREG"), .RESETMODE("SYNC"))
    ram_pdp (`DP16KD_PINS(pdp_doa, pdp_dob));

  DP16KD #(.DATA_WIDTH_A(9), .DATA_WIDTH_B(18), .WRITEMODE_A("READBEFOREWRITE"), .CSDECODE_A("0b101"),
           .CSDECODE_B("0b000"), .INITVAL_01({16{20'h3_0201}}))
    ram_mixed (`DP16KD_PINS(mixed_doa, mixed_dob));

  DP16KD #(.DATA_WIDTH_A(1), .DATA_WIDTH_B(1), .RESETMODE("ASYNC"), .ASYNC_RESET_RELEASE("ASYNC"))
    ram_narrow (`DP16KD_PINS(narrow_doa, narrow_dob));

  task automatic ram_edge();
    #5 ram_clk = 1'b1;
    #5 ram_clk = 1'b0;
  endtask

  task automatic ram_idle();
    {cea, ceb, wea, web, rsta, rstb} = '0;
    oceb = 1'b1;
    csa  = 3'b000;
    csb  = 3'b000;
    dia  = '0;
    dib  = '0;
  endtask

  task automatic test_dp16kd();
    logic [17:0] previous_output;
    ram_idle();

    // 18-bit write on A, read on B, byte enables in address bits 1 and 0
    cea = 1'b1; wea = 1'b1; ada = {10'd37, 4'b0011}; dia = 18'h2_5A5A;
    ram_edge();
    ada = {10'd38, 4'b0011}; dia = 18'h1_1111;
    ram_edge();
    ada = {10'd37, 4'b0010}; dia = 18'h3_FFFF;
    ram_edge();
    wea = 1'b0; cea = 1'b0;
    ceb = 1'b1; adb = {10'd37, 4'b0000};
    ram_edge();
    check(tdp_dob === 18'h3_FE5A, $sformatf("DP16KD x18 byte enable: read %h", tdp_dob));
    ceb = 1'b0; adb = {10'd38, 4'b0000};
    ram_edge();
    check(tdp_dob === 18'h3_FE5A, "DP16KD output changed with CE low");
    ceb = 1'b1;
    ram_edge();
    check(tdp_dob === 18'h1_1111, $sformatf("DP16KD x18 second word: read %h", tdp_dob));

    // write modes: NORMAL keeps the output, WRITETHROUGH shows the new word
    cea = 1'b1; wea = 1'b0; ada = {10'd38, 4'b0000};
    ram_edge();
    previous_output = tdp_doa;
    wea = 1'b1; ada = {10'd38, 4'b0011}; dia = 18'h0_4444;
    ram_edge();
    check(tdp_doa === previous_output, $sformatf("DP16KD NORMAL changed the output on a write to %h", tdp_doa));
    wea = 1'b0; cea = 1'b0;
    web = 1'b1; adb = {10'd38, 4'b0011}; dib = 18'h2_2222;
    ram_edge();
    check(tdp_dob === 18'h2_2222, $sformatf("DP16KD WRITETHROUGH output %h", tdp_dob));
    web = 1'b0;

    // synchronous output reset
    rstb = 1'b1;
    ram_edge();
    check(tdp_dob === 18'h0, "DP16KD RSTB did not clear the output");
    rstb = 1'b0;
    ceb = 1'b0;

    // chip select: port A of ram_mixed answers only to 0b101
    ram_idle();
    cea = 1'b1; wea = 1'b1; csa = 3'b000; ada = {11'd6, 3'b000}; dia = 18'h0_0AB;
    ram_edge();
    csa = 3'b101; ada = {11'd7, 3'b000}; dia = 18'h0_1CD;
    ram_edge();
    check(mixed_doa[8:0] === 9'h000, $sformatf("DP16KD READBEFOREWRITE output %h, old word was 0", mixed_doa));
    wea = 1'b0; cea = 1'b0;
    ceb = 1'b1; adb = {10'd3, 4'b0000};
    ram_edge();
    check(mixed_dob === {9'h1CD, 9'h000}, $sformatf("DP16KD x9 write, x18 read, chip select: %h", mixed_dob));

    // INITVAL_01 holds words 16 to 31
    adb = {10'd20, 4'b0000};
    ram_edge();
    check(mixed_dob === 18'h3_0201, $sformatf("DP16KD INITVAL word 20 reads %h", mixed_dob));

    // 36-bit pseudo dual port: four byte enables, output register adds a cycle
    ram_idle();
    cea = 1'b1; wea = 1'b1; ada = {9'd100, 5'b01111}; dia = 18'h1_2345; dib = 18'h2_6789;
    ram_edge();
    ada = {9'd100, 5'b00100}; dia = 18'h3_FFFF; dib = 18'h0_0000;
    ram_edge();
    wea = 1'b0; cea = 1'b0;
    ceb = 1'b1; adb = {9'd100, 5'b00000};
    ram_edge();
    check({pdp_dob, pdp_doa} !== {18'h2_6600, 18'h1_2345}, "DP16KD OUTREG gave the data without the register cycle");
    ceb = 1'b0;
    ram_edge();
    check({pdp_dob, pdp_doa} === {18'h2_6600, 18'h1_2345}, $sformatf("DP16KD x36 read %h", {pdp_dob, pdp_doa}));
    oceb = 1'b0; ceb = 1'b1; adb = {9'd101, 5'b00000};
    ram_edge();
    ram_edge();
    check({pdp_dob, pdp_doa} === {18'h2_6600, 18'h1_2345}, "DP16KD output register loaded with OCE low");

    // 1-bit ports: every address holds one bit, and RSTB clears at once
    ram_idle();
    for (int address = 0; address < 40; address++) begin
      cea = 1'b1; wea = 1'b1; ada = 14'(address * 397); dia = 18'(address % 3 == 0);
      ram_edge();
    end
    ram_idle();
    for (int address = 0; address < 40; address++) begin
      ceb = 1'b1; adb = 14'(address * 397);
      ram_edge();
      check(narrow_dob[0] === (address % 3 == 0), $sformatf("DP16KD x1 address %0d reads %b", address * 397, narrow_dob[0]));
    end
    adb = 14'(0);
    ram_edge();
    check(narrow_dob[0] === 1'b1, "DP16KD x1 address 0 does not read 1");
    #2 rstb = 1'b1;
    #1 check(narrow_dob[0] === 1'b0, "DP16KD ASYNC reset waited for the clock");
    rstb = 1'b0;
    ram_idle();
  endtask

  // ---------------------------------------------------------------------------
  // MULT18X18D
  // ---------------------------------------------------------------------------
  logic [17:0] mult_a, mult_b;
  logic        signed_a, signed_b;
  wire  [35:0] product;

  `define MULT_PINS \
    .A0(mult_a[0]), .A1(mult_a[1]), .A2(mult_a[2]), .A3(mult_a[3]), .A4(mult_a[4]), .A5(mult_a[5]), \
    .A6(mult_a[6]), .A7(mult_a[7]), .A8(mult_a[8]), .A9(mult_a[9]), .A10(mult_a[10]), .A11(mult_a[11]), \
    .A12(mult_a[12]), .A13(mult_a[13]), .A14(mult_a[14]), .A15(mult_a[15]), .A16(mult_a[16]), .A17(mult_a[17]), \
    .B0(mult_b[0]), .B1(mult_b[1]), .B2(mult_b[2]), .B3(mult_b[3]), .B4(mult_b[4]), .B5(mult_b[5]), \
    .B6(mult_b[6]), .B7(mult_b[7]), .B8(mult_b[8]), .B9(mult_b[9]), .B10(mult_b[10]), .B11(mult_b[11]), \
    .B12(mult_b[12]), .B13(mult_b[13]), .B14(mult_b[14]), .B15(mult_b[15]), .B16(mult_b[16]), .B17(mult_b[17]), \
    .SIGNEDA(signed_a), .SIGNEDB(signed_b), .SOURCEA(1'b0), .SOURCEB(1'b0), \
    .P0(product[0]), .P1(product[1]), .P2(product[2]), .P3(product[3]), .P4(product[4]), .P5(product[5]), \
    .P6(product[6]), .P7(product[7]), .P8(product[8]), .P9(product[9]), .P10(product[10]), .P11(product[11]), \
    .P12(product[12]), .P13(product[13]), .P14(product[14]), .P15(product[15]), .P16(product[16]), .P17(product[17]), \
    .P18(product[18]), .P19(product[19]), .P20(product[20]), .P21(product[21]), .P22(product[22]), .P23(product[23]), \
    .P24(product[24]), .P25(product[25]), .P26(product[26]), .P27(product[27]), .P28(product[28]), .P29(product[29]), \
    .P30(product[30]), .P31(product[31]), .P32(product[32]), .P33(product[33]), .P34(product[34]), .P35(product[35])

  MULT18X18D multiplier (`MULT_PINS);

  task automatic test_mult18x18d();
    longint expected;
    for (int step = 0; step < 200; step++) begin
      mult_a   = 18'($urandom);
      mult_b   = 18'($urandom);
      signed_a = 1'(step % 2);
      signed_b = 1'((step / 2) % 2);
      if (step == 0) begin mult_a = 18'h3_FFFF; mult_b = 18'h3_FFFF; end
      #1;
      expected = (signed_a ? longint'($signed(mult_a)) : longint'(mult_a)) *
                 (signed_b ? longint'($signed(mult_b)) : longint'(mult_b));
      check(product === 36'(expected),
            $sformatf("MULT18X18D %h x %h signed %b%b gave %h, expected %h",
                      mult_a, mult_b, signed_a, signed_b, product, 36'(expected)));
    end
  endtask

  // ---------------------------------------------------------------------------
  // TRELLIS_IO
  // ---------------------------------------------------------------------------
  logic io_i, io_t;
  logic pad_drive;
  logic pad_drive_enable;
  wire  pad_in, pad_out, pad_bidir;
  wire  o_in, o_out, o_bidir;

  assign pad_in    = pad_drive;
  assign pad_bidir = pad_drive_enable ? pad_drive : 1'bz;

  TRELLIS_IO #(.DIR("INPUT"))  io_input  (.B(pad_in),    .I(1'b0), .T(1'b1), .O(o_in));
  TRELLIS_IO #(.DIR("OUTPUT")) io_output (.B(pad_out),   .I(io_i), .T(),     .O(o_out));
  TRELLIS_IO #(.DIR("BIDIR"))  io_bidir  (.B(pad_bidir), .I(io_i), .T(io_t), .O(o_bidir));

  task automatic test_trellis_io();
    pad_drive_enable = 1'b0;
    for (int value = 0; value < 4; value++) begin
      {pad_drive, io_i} = 2'(value);
      io_t = 1'b0;
      #1;
      check(o_in === pad_drive, "TRELLIS_IO INPUT does not follow the pad");
      check(pad_out === io_i, "TRELLIS_IO OUTPUT with T open does not drive");
      check(pad_bidir === io_i && o_bidir === io_i, "TRELLIS_IO BIDIR with T low does not drive");
      io_t = 1'b1;
      #1;
      // an undriven net resolves to a level in Verilator, so only Icarus sees Z
`ifndef VERILATOR
      check(pad_bidir === 1'bz, "TRELLIS_IO BIDIR with T high drives the pad");
`endif
      pad_drive_enable = 1'b1;
      #1;
      check(o_bidir === pad_drive, "TRELLIS_IO BIDIR does not read the pad");
      pad_drive_enable = 1'b0;
    end

    // only a four-state simulator keeps the unknown
    io_t = 1'bx;
    #1;
    if (io_t === 1'bx)
      check(pad_bidir === 1'bx, "TRELLIS_IO BIDIR with an unknown T drives a known level");
  endtask

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------
  initial begin
    test_lut4();
    test_muxes();
    test_trellis_ff();
    test_ccu2c();
    test_trellis_dpr16x4();
    test_dp16kd();
    test_mult18x18d();
    test_trellis_io();
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "cells_tb: %0d checks failed", failed);
    $finish;
  end

endmodule
