// =============================================================================
// DP16KD.sv : ECP5 18 Kb true dual-port block RAM, gate-level model
// =============================================================================
`timescale 1ns / 1ps

module DP16KD #(
  parameter integer DATA_WIDTH_A        = 18,
  parameter integer DATA_WIDTH_B        = 18,
  parameter         REGMODE_A           = "NOREG",
  parameter         REGMODE_B           = "NOREG",
  parameter         RESETMODE           = "SYNC",
  parameter         ASYNC_RESET_RELEASE = "SYNC",
  parameter         CSDECODE_A          = "0b000",
  parameter         CSDECODE_B          = "0b000",
  parameter         WRITEMODE_A         = "NORMAL",
  parameter         WRITEMODE_B         = "NORMAL",
  parameter         CLKAMUX             = "CLKA",
  parameter         CLKBMUX             = "CLKB",
  parameter         GSR                 = "ENABLED",
  parameter         INIT_DATA           = "STATIC",
  parameter [319:0] INITVAL_00          = 320'h0,
  parameter [319:0] INITVAL_01          = 320'h0,
  parameter [319:0] INITVAL_02          = 320'h0,
  parameter [319:0] INITVAL_03          = 320'h0,
  parameter [319:0] INITVAL_04          = 320'h0,
  parameter [319:0] INITVAL_05          = 320'h0,
  parameter [319:0] INITVAL_06          = 320'h0,
  parameter [319:0] INITVAL_07          = 320'h0,
  parameter [319:0] INITVAL_08          = 320'h0,
  parameter [319:0] INITVAL_09          = 320'h0,
  parameter [319:0] INITVAL_0A          = 320'h0,
  parameter [319:0] INITVAL_0B          = 320'h0,
  parameter [319:0] INITVAL_0C          = 320'h0,
  parameter [319:0] INITVAL_0D          = 320'h0,
  parameter [319:0] INITVAL_0E          = 320'h0,
  parameter [319:0] INITVAL_0F          = 320'h0,
  parameter [319:0] INITVAL_10          = 320'h0,
  parameter [319:0] INITVAL_11          = 320'h0,
  parameter [319:0] INITVAL_12          = 320'h0,
  parameter [319:0] INITVAL_13          = 320'h0,
  parameter [319:0] INITVAL_14          = 320'h0,
  parameter [319:0] INITVAL_15          = 320'h0,
  parameter [319:0] INITVAL_16          = 320'h0,
  parameter [319:0] INITVAL_17          = 320'h0,
  parameter [319:0] INITVAL_18          = 320'h0,
  parameter [319:0] INITVAL_19          = 320'h0,
  parameter [319:0] INITVAL_1A          = 320'h0,
  parameter [319:0] INITVAL_1B          = 320'h0,
  parameter [319:0] INITVAL_1C          = 320'h0,
  parameter [319:0] INITVAL_1D          = 320'h0,
  parameter [319:0] INITVAL_1E          = 320'h0,
  parameter [319:0] INITVAL_1F          = 320'h0,
  parameter [319:0] INITVAL_20          = 320'h0,
  parameter [319:0] INITVAL_21          = 320'h0,
  parameter [319:0] INITVAL_22          = 320'h0,
  parameter [319:0] INITVAL_23          = 320'h0,
  parameter [319:0] INITVAL_24          = 320'h0,
  parameter [319:0] INITVAL_25          = 320'h0,
  parameter [319:0] INITVAL_26          = 320'h0,
  parameter [319:0] INITVAL_27          = 320'h0,
  parameter [319:0] INITVAL_28          = 320'h0,
  parameter [319:0] INITVAL_29          = 320'h0,
  parameter [319:0] INITVAL_2A          = 320'h0,
  parameter [319:0] INITVAL_2B          = 320'h0,
  parameter [319:0] INITVAL_2C          = 320'h0,
  parameter [319:0] INITVAL_2D          = 320'h0,
  parameter [319:0] INITVAL_2E          = 320'h0,
  parameter [319:0] INITVAL_2F          = 320'h0,
  parameter [319:0] INITVAL_30          = 320'h0,
  parameter [319:0] INITVAL_31          = 320'h0,
  parameter [319:0] INITVAL_32          = 320'h0,
  parameter [319:0] INITVAL_33          = 320'h0,
  parameter [319:0] INITVAL_34          = 320'h0,
  parameter [319:0] INITVAL_35          = 320'h0,
  parameter [319:0] INITVAL_36          = 320'h0,
  parameter [319:0] INITVAL_37          = 320'h0,
  parameter [319:0] INITVAL_38          = 320'h0,
  parameter [319:0] INITVAL_39          = 320'h0,
  parameter [319:0] INITVAL_3A          = 320'h0,
  parameter [319:0] INITVAL_3B          = 320'h0,
  parameter [319:0] INITVAL_3C          = 320'h0,
  parameter [319:0] INITVAL_3D          = 320'h0,
  parameter [319:0] INITVAL_3E          = 320'h0,
  parameter [319:0] INITVAL_3F          = 320'h0
) (
  input  wire DIA0, DIA1, DIA2, DIA3, DIA4, DIA5, DIA6, DIA7, DIA8,
  input  wire DIA9, DIA10, DIA11, DIA12, DIA13, DIA14, DIA15, DIA16, DIA17,
  input  wire ADA0, ADA1, ADA2, ADA3, ADA4, ADA5, ADA6,
  input  wire ADA7, ADA8, ADA9, ADA10, ADA11, ADA12, ADA13,
  input  wire CEA, OCEA, CLKA, WEA, RSTA, CSA0, CSA1, CSA2,
  output wire DOA0, DOA1, DOA2, DOA3, DOA4, DOA5, DOA6, DOA7, DOA8,
  output wire DOA9, DOA10, DOA11, DOA12, DOA13, DOA14, DOA15, DOA16, DOA17,

  input  wire DIB0, DIB1, DIB2, DIB3, DIB4, DIB5, DIB6, DIB7, DIB8,
  input  wire DIB9, DIB10, DIB11, DIB12, DIB13, DIB14, DIB15, DIB16, DIB17,
  input  wire ADB0, ADB1, ADB2, ADB3, ADB4, ADB5, ADB6,
  input  wire ADB7, ADB8, ADB9, ADB10, ADB11, ADB12, ADB13,
  input  wire CEB, OCEB, CLKB, WEB, RSTB, CSB0, CSB1, CSB2,
  output wire DOB0, DOB1, DOB2, DOB3, DOB4, DOB5, DOB6, DOB7, DOB8,
  output wire DOB9, DOB10, DOB11, DOB12, DOB13, DOB14, DOB15, DOB16, DOB17
);

  // ---------------------------------------------------------------------------
  // Pins as buses
  // ---------------------------------------------------------------------------
  wire [17:0] data_in_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
                           DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  wire [17:0] data_in_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
                           DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  wire [13:0] address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7,
                           ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  wire [13:0] address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7,
                           ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};

  wire [17:0] out_a;
  wire [17:0] out_b;

  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
          DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = out_a;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
          DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = out_b;

  // ---------------------------------------------------------------------------
  // Configuration
  // ---------------------------------------------------------------------------
  // The 36-bit width is the pseudo dual-port mode: port A writes through DIA
  // and DIB, port B reads through DOA and DOB, and the low four address bits
  // of port A are byte enables.
  localparam bit PSEUDO_DUAL = (DATA_WIDTH_A == 36);

  localparam [2:0] SELECT_A = {CSDECODE_A[23:16] == "1", CSDECODE_A[15:8] == "1", CSDECODE_A[7:0] == "1"};
  localparam [2:0] SELECT_B = {CSDECODE_B[23:16] == "1", CSDECODE_B[15:8] == "1", CSDECODE_B[7:0] == "1"};

  function automatic bit width_ok(input integer width);
    width_ok = (width == 1 || width == 2 || width == 4 || width == 9 || width == 18);
  endfunction

  function automatic bit mode_ok(input [8*15-1:0] mode);
    mode_ok = (mode == "NORMAL" || mode == "WRITETHROUGH" || mode == "READBEFOREWRITE");
  endfunction

  initial begin
    if (!(width_ok(DATA_WIDTH_A) || PSEUDO_DUAL) || !(width_ok(DATA_WIDTH_B) || DATA_WIDTH_B == 36))
      $fatal(1, "%m: data widths %0d and %0d are not supported", DATA_WIDTH_A, DATA_WIDTH_B);
    if (PSEUDO_DUAL != (DATA_WIDTH_B == 36))
      $fatal(1, "%m: the 36-bit width must be set on both ports");
    if (RESETMODE != "SYNC" && RESETMODE != "ASYNC")
      $fatal(1, "%m: RESETMODE %s is not supported", RESETMODE);
    if ((REGMODE_A != "NOREG" && REGMODE_A != "OUTREG") || (REGMODE_B != "NOREG" && REGMODE_B != "OUTREG"))
      $fatal(1, "%m: REGMODE %s, %s is not supported", REGMODE_A, REGMODE_B);
    if (!mode_ok(WRITEMODE_A) || !mode_ok(WRITEMODE_B))
      $fatal(1, "%m: WRITEMODE %s, %s is not supported", WRITEMODE_A, WRITEMODE_B);
  end

  // ---------------------------------------------------------------------------
  // Array
  // ---------------------------------------------------------------------------
  // 1,024 words of 18 bits, each two 9-bit bytes. INITVAL_nn holds words 16nn
  // to 16nn+15 at a stride of 20 bits. The 1, 2 and 4-bit widths reach only
  // the eight low bits of each byte, in order.
  localparam [20479:0] INIT_ALL = {
    INITVAL_3F, INITVAL_3E, INITVAL_3D, INITVAL_3C,
    INITVAL_3B, INITVAL_3A, INITVAL_39, INITVAL_38,
    INITVAL_37, INITVAL_36, INITVAL_35, INITVAL_34,
    INITVAL_33, INITVAL_32, INITVAL_31, INITVAL_30,
    INITVAL_2F, INITVAL_2E, INITVAL_2D, INITVAL_2C,
    INITVAL_2B, INITVAL_2A, INITVAL_29, INITVAL_28,
    INITVAL_27, INITVAL_26, INITVAL_25, INITVAL_24,
    INITVAL_23, INITVAL_22, INITVAL_21, INITVAL_20,
    INITVAL_1F, INITVAL_1E, INITVAL_1D, INITVAL_1C,
    INITVAL_1B, INITVAL_1A, INITVAL_19, INITVAL_18,
    INITVAL_17, INITVAL_16, INITVAL_15, INITVAL_14,
    INITVAL_13, INITVAL_12, INITVAL_11, INITVAL_10,
    INITVAL_0F, INITVAL_0E, INITVAL_0D, INITVAL_0C,
    INITVAL_0B, INITVAL_0A, INITVAL_09, INITVAL_08,
    INITVAL_07, INITVAL_06, INITVAL_05, INITVAL_04,
    INITVAL_03, INITVAL_02, INITVAL_01, INITVAL_00
  };

  reg [17:0] words [0:1023];

  integer index;
  initial begin
    for (index = 0; index < 1024; index = index + 1)
      words[index] = INIT_ALL[20 * index +: 18];
  end

  function automatic integer bit_position(input integer data_bit);
    bit_position = (data_bit / 16) * 18 + (data_bit % 16) + ((data_bit % 16) >= 8 ? 1 : 0);
  endfunction

  function automatic [17:0] read_word(input integer width, input [13:0] address);
    reg [17:0] value;
    integer    bit_index;
    value = 18'h0;
    case (width)
      18: value = words[address[13:4]];
      9:  value = {9'h0, words[address[13:4]][9 * address[3] +: 9]};
      default:
        for (bit_index = 0; bit_index < width; bit_index = bit_index + 1) begin
          value[bit_index] = words[bit_position((address >> $clog2(width)) * width + bit_index) / 18]
                                  [bit_position((address >> $clog2(width)) * width + bit_index) % 18];
        end
    endcase
    read_word = value;
  endfunction

  // Byte enables apply to the 18-bit width, in bits 1 and 0 of the address.
  task automatic write_word(input integer width, input [13:0] address, input [17:0] data);
    integer bit_index;
    integer position;
    case (width)
      18: begin
        if (address[0]) words[address[13:4]][8:0]  = data[8:0];
        if (address[1]) words[address[13:4]][17:9] = data[17:9];
      end
      9: words[address[13:4]][9 * address[3] +: 9] = data[8:0];
      default:
        for (bit_index = 0; bit_index < width; bit_index = bit_index + 1) begin
          position = bit_position((address >> $clog2(width)) * width + bit_index);
          words[position / 18][position % 18] = data[bit_index];
        end
    endcase
  endtask

  // ---------------------------------------------------------------------------
  // Ports
  // ---------------------------------------------------------------------------
  wire clock_a = (CLKAMUX == "INV") ? !CLKA : CLKA;
  wire clock_b = (CLKBMUX == "INV") ? !CLKB : CLKB;

  wire select_a = ({CSA2, CSA1, CSA0} == SELECT_A);
  wire select_b = ({CSB2, CSB1, CSB0} == SELECT_B);

  wire async_reset_a = (RESETMODE == "ASYNC") && RSTA;
  wire async_reset_b = (RESETMODE == "ASYNC") && RSTB;

  // Port B holds 36 bits in the pseudo dual-port mode.
  reg [17:0] latch_a;
  reg [17:0] register_a;
  reg [35:0] latch_b;
  reg [35:0] register_b;

  initial begin
    latch_a    = 18'h0;
    register_a = 18'h0;
    latch_b    = 36'h0;
    register_b = 36'h0;
  end

  // A write during an output reset of the same port is let through and
  // reported, because the documents do not say which of the two wins.
  reg [17:0] next_a;
  reg [17:0] old_a;

  always @(posedge clock_a or posedge async_reset_a) begin
    if (async_reset_a) begin
      latch_a    <= 18'h0;
      register_a <= 18'h0;
    end else begin
      if (RSTA)
        register_a <= 18'h0;
      else if (OCEA)
        register_a <= latch_a;

      next_a = latch_a;
      if (CEA && select_a && WEA) begin
        if (RSTA)
          $display("%m: port A written during its output reset at %0t", $time);
        if (PSEUDO_DUAL) begin
          if (address_a[0]) words[{address_a[13:5], 1'b0}][8:0]  = data_in_a[8:0];
          if (address_a[1]) words[{address_a[13:5], 1'b0}][17:9] = data_in_a[17:9];
          if (address_a[2]) words[{address_a[13:5], 1'b1}][8:0]  = data_in_b[8:0];
          if (address_a[3]) words[{address_a[13:5], 1'b1}][17:9] = data_in_b[17:9];
        end else begin
          old_a = read_word(DATA_WIDTH_A, address_a);
          write_word(DATA_WIDTH_A, address_a, data_in_a);
          if (WRITEMODE_A == "WRITETHROUGH")
            next_a = read_word(DATA_WIDTH_A, address_a);
          else if (WRITEMODE_A == "READBEFOREWRITE")
            next_a = old_a;
        end
      end else if (CEA && select_a && !PSEUDO_DUAL) begin
        next_a = read_word(DATA_WIDTH_A, address_a);
      end
      latch_a <= RSTA ? 18'h0 : next_a;
    end
  end

  reg [35:0] next_b;
  reg [17:0] old_b;

  always @(posedge clock_b or posedge async_reset_b) begin
    if (async_reset_b) begin
      latch_b    <= 36'h0;
      register_b <= 36'h0;
    end else begin
      if (RSTB)
        register_b <= 36'h0;
      else if (OCEB)
        register_b <= latch_b;

      next_b = latch_b;
      if (CEB && select_b && PSEUDO_DUAL) begin
        next_b = {words[{address_b[13:5], 1'b1}], words[{address_b[13:5], 1'b0}]};
      end else if (CEB && select_b && WEB) begin
        if (RSTB)
          $display("%m: port B written during its output reset at %0t", $time);
        old_b = read_word(DATA_WIDTH_B, address_b);
        write_word(DATA_WIDTH_B, address_b, data_in_b);
        if (WRITEMODE_B == "WRITETHROUGH")
          next_b = {18'h0, read_word(DATA_WIDTH_B, address_b)};
        else if (WRITEMODE_B == "READBEFOREWRITE")
          next_b = {18'h0, old_b};
      end else if (CEB && select_b) begin
        next_b = {18'h0, read_word(DATA_WIDTH_B, address_b)};
      end
      latch_b <= RSTB ? 36'h0 : next_b;
    end
  end

  // ---------------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------------
  wire [17:0] port_a_out = (REGMODE_A == "OUTREG") ? register_a : latch_a;
  wire [35:0] port_b_out = (REGMODE_B == "OUTREG") ? register_b : latch_b;

  assign out_a = PSEUDO_DUAL ? port_b_out[17:0]  : port_a_out;
  assign out_b = PSEUDO_DUAL ? port_b_out[35:18] : port_b_out[17:0];

endmodule
