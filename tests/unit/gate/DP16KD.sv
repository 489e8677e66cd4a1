// DP16KD simulation model for the gate-level test: ECP5 and ECP5-5G Memory Usage Guide, True Dual-Port RAM
//
// Yosys ships DP16KD without behaviour, so the gate-level test binds this one. It
// covers the use in our netlist only: port A writes, port B reads, both ports at
// the same width of 9, 18 or 36 bits, chip selects decoded as 0b000 and an
// all-zero INITVAL. Anything else stops the simulation at time zero.

// Power-up values stand for the state after configuration.
// verilator lint_off PROCASSINIT
module DP16KD #(
  parameter DATA_WIDTH_A = 18,
  parameter DATA_WIDTH_B = 18,
  parameter REGMODE_A = "NOREG",
  parameter REGMODE_B = "NOREG",
  // verilator lint_off UNUSEDPARAM
  parameter RESETMODE = "SYNC",
  parameter ASYNC_RESET_RELEASE = "SYNC",
  parameter WRITEMODE_A = "NORMAL",
  parameter WRITEMODE_B = "NORMAL",
  parameter GSR = "ENABLED",
  parameter CLKAMUX = "CLKA",
  parameter CLKBMUX = "CLKB",
  // verilator lint_on UNUSEDPARAM
  parameter CSDECODE_A = "0b000",
  parameter CSDECODE_B = "0b000",
  parameter [319:0] INITVAL_00 = 0, INITVAL_01 = 0, INITVAL_02 = 0, INITVAL_03 = 0,
  parameter [319:0] INITVAL_04 = 0, INITVAL_05 = 0, INITVAL_06 = 0, INITVAL_07 = 0,
  parameter [319:0] INITVAL_08 = 0, INITVAL_09 = 0, INITVAL_0A = 0, INITVAL_0B = 0,
  parameter [319:0] INITVAL_0C = 0, INITVAL_0D = 0, INITVAL_0E = 0, INITVAL_0F = 0,
  parameter [319:0] INITVAL_10 = 0, INITVAL_11 = 0, INITVAL_12 = 0, INITVAL_13 = 0,
  parameter [319:0] INITVAL_14 = 0, INITVAL_15 = 0, INITVAL_16 = 0, INITVAL_17 = 0,
  parameter [319:0] INITVAL_18 = 0, INITVAL_19 = 0, INITVAL_1A = 0, INITVAL_1B = 0,
  parameter [319:0] INITVAL_1C = 0, INITVAL_1D = 0, INITVAL_1E = 0, INITVAL_1F = 0,
  parameter [319:0] INITVAL_20 = 0, INITVAL_21 = 0, INITVAL_22 = 0, INITVAL_23 = 0,
  parameter [319:0] INITVAL_24 = 0, INITVAL_25 = 0, INITVAL_26 = 0, INITVAL_27 = 0,
  parameter [319:0] INITVAL_28 = 0, INITVAL_29 = 0, INITVAL_2A = 0, INITVAL_2B = 0,
  parameter [319:0] INITVAL_2C = 0, INITVAL_2D = 0, INITVAL_2E = 0, INITVAL_2F = 0,
  parameter [319:0] INITVAL_30 = 0, INITVAL_31 = 0, INITVAL_32 = 0, INITVAL_33 = 0,
  parameter [319:0] INITVAL_34 = 0, INITVAL_35 = 0, INITVAL_36 = 0, INITVAL_37 = 0,
  parameter [319:0] INITVAL_38 = 0, INITVAL_39 = 0, INITVAL_3A = 0, INITVAL_3B = 0,
  parameter [319:0] INITVAL_3C = 0, INITVAL_3D = 0, INITVAL_3E = 0, INITVAL_3F = 0
) (
  input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
  input  DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  // Port A never reads, so its output enable and reset have no effect.
  // verilator lint_off UNUSEDSIGNAL
  input  CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0,
  // verilator lint_on UNUSEDSIGNAL
  output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
  output DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
  input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
  input  DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input  CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
  output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
  output DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

  localparam int WIDTH = DATA_WIDTH_A;
  localparam int GROUPS = WIDTH / 9;
  localparam int LOW_BIT = WIDTH == 36 ? 5 : WIDTH == 18 ? 4 : 3;

  wire [17:0] dia = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
                     DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  wire [17:0] dib = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
                     DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  wire [13:0] ada = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  // verilator lint_off UNUSEDSIGNAL
  wire [13:0] adb = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
  // verilator lint_on UNUSEDSIGNAL

  // setup check
  initial begin
    if (DATA_WIDTH_B != WIDTH || !(WIDTH == 9 || WIDTH == 18 || WIDTH == 36))
      $fatal(1, "%m: widths %0d and %0d are not modelled", DATA_WIDTH_A, DATA_WIDTH_B);
    if (CSDECODE_A != "0b000" || CSDECODE_B != "0b000")
      $fatal(1, "%m: only CSDECODE 0b000 is modelled");
    if (REGMODE_A != "NOREG")
      $fatal(1, "%m: port A reads are not modelled");
    if ({INITVAL_00, INITVAL_01, INITVAL_02, INITVAL_03, INITVAL_04, INITVAL_05, INITVAL_06, INITVAL_07,
         INITVAL_08, INITVAL_09, INITVAL_0A, INITVAL_0B, INITVAL_0C, INITVAL_0D, INITVAL_0E, INITVAL_0F,
         INITVAL_10, INITVAL_11, INITVAL_12, INITVAL_13, INITVAL_14, INITVAL_15, INITVAL_16, INITVAL_17,
         INITVAL_18, INITVAL_19, INITVAL_1A, INITVAL_1B, INITVAL_1C, INITVAL_1D, INITVAL_1E, INITVAL_1F,
         INITVAL_20, INITVAL_21, INITVAL_22, INITVAL_23, INITVAL_24, INITVAL_25, INITVAL_26, INITVAL_27,
         INITVAL_28, INITVAL_29, INITVAL_2A, INITVAL_2B, INITVAL_2C, INITVAL_2D, INITVAL_2E, INITVAL_2F,
         INITVAL_30, INITVAL_31, INITVAL_32, INITVAL_33, INITVAL_34, INITVAL_35, INITVAL_36, INITVAL_37,
         INITVAL_38, INITVAL_39, INITVAL_3A, INITVAL_3B, INITVAL_3C, INITVAL_3D, INITVAL_3E, INITVAL_3F} != 0)
      $fatal(1, "%m: INITVAL contents are not modelled");
  end

  // storage in 9-bit groups
  logic [8:0] groups [0:2047];

  initial for (int i = 0; i < 2048; i++) groups[i] = '0;

  // Port A writes. In 18 and 36-bit mode the low address pins are the group enables.
  wire [35:0] write_data = {dib, dia};
  wire [10:0] write_word = 11'(ada[13:LOW_BIT]);

  always @(posedge CLKA)
    if (CEA && WEA && {CSA2, CSA1, CSA0} == 3'b000)
      for (int g = 0; g < GROUPS; g++)
        if (WIDTH == 9 || ada[g]) groups[write_word * GROUPS + g] <= write_data[9*g +: 9];

  always @(posedge CLKB)
    assert (!(CEB && WEB)) else $error("%m: port B writes are not modelled");

  // port B reads, with the optional output register
  wire [10:0] read_word = 11'(adb[13:LOW_BIT]);
  logic [35:0] read_latch = '0;
  logic [35:0] read_out = '0;

  always @(posedge CLKB)
    if (RSTB) read_latch <= '0;
    else if (CEB && {CSB2, CSB1, CSB0} == 3'b000)
      for (int g = 0; g < GROUPS; g++) read_latch[9*g +: 9] <= groups[read_word * GROUPS + g];

  always @(posedge CLKB)
    if (RSTB) read_out <= '0;
    else if (OCEB) read_out <= read_latch;

  // String parameters compare as zero-padded constants of different widths.
  // verilator lint_off WIDTHEXPAND
  wire [35:0] read_data = REGMODE_B == "OUTREG" ? read_out : read_latch;
  // verilator lint_on WIDTHEXPAND

  // In 36-bit mode the read port also drives the DOA pins with the low half.
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
          DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = WIDTH == 36 ? read_data[35:18] : read_data[17:0];
  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
          DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = WIDTH == 36 ? read_data[17:0] : 18'd0;

endmodule
