// Behavioural model of the ECP5 block RAM with its optional output registers.
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off BLKSEQ */
module DP16KD (
  input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5,
         DIA4, DIA3, DIA2, DIA1, DIA0,
  input  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input  CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0,
  output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5,
         DOA4, DOA3, DOA2, DOA1, DOA0,
  input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5,
         DIB4, DIB3, DIB2, DIB1, DIB0,
  input  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input  CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
  output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5,
         DOB4, DOB3, DOB2, DOB1, DOB0
);
  parameter DATA_WIDTH_A = 18;
  parameter DATA_WIDTH_B = 18;
  parameter [127:0] REGMODE_A = "NOREG";
  parameter [127:0] REGMODE_B = "NOREG";
  parameter [127:0] RESETMODE = "SYNC";
  parameter [127:0] ASYNC_RESET_RELEASE = "SYNC";
  parameter [127:0] CSDECODE_A = "0b000";
  parameter [127:0] CSDECODE_B = "0b000";
  parameter [127:0] WRITEMODE_A = "NORMAL";
  parameter [127:0] WRITEMODE_B = "NORMAL";
  parameter [127:0] CLKAMUX = "CLKA";
  parameter [127:0] CLKBMUX = "CLKB";
  parameter [127:0] GSR = "ENABLED";
  parameter [319:0] INITVAL_00 = 320'h0, INITVAL_01 = 320'h0, INITVAL_02 = 320'h0, INITVAL_03 = 320'h0;
  parameter [319:0] INITVAL_04 = 320'h0, INITVAL_05 = 320'h0, INITVAL_06 = 320'h0, INITVAL_07 = 320'h0;
  parameter [319:0] INITVAL_08 = 320'h0, INITVAL_09 = 320'h0, INITVAL_0A = 320'h0, INITVAL_0B = 320'h0;
  parameter [319:0] INITVAL_0C = 320'h0, INITVAL_0D = 320'h0, INITVAL_0E = 320'h0, INITVAL_0F = 320'h0;
  parameter [319:0] INITVAL_10 = 320'h0, INITVAL_11 = 320'h0, INITVAL_12 = 320'h0, INITVAL_13 = 320'h0;
  parameter [319:0] INITVAL_14 = 320'h0, INITVAL_15 = 320'h0, INITVAL_16 = 320'h0, INITVAL_17 = 320'h0;
  parameter [319:0] INITVAL_18 = 320'h0, INITVAL_19 = 320'h0, INITVAL_1A = 320'h0, INITVAL_1B = 320'h0;
  parameter [319:0] INITVAL_1C = 320'h0, INITVAL_1D = 320'h0, INITVAL_1E = 320'h0, INITVAL_1F = 320'h0;
  parameter [319:0] INITVAL_20 = 320'h0, INITVAL_21 = 320'h0, INITVAL_22 = 320'h0, INITVAL_23 = 320'h0;
  parameter [319:0] INITVAL_24 = 320'h0, INITVAL_25 = 320'h0, INITVAL_26 = 320'h0, INITVAL_27 = 320'h0;
  parameter [319:0] INITVAL_28 = 320'h0, INITVAL_29 = 320'h0, INITVAL_2A = 320'h0, INITVAL_2B = 320'h0;
  parameter [319:0] INITVAL_2C = 320'h0, INITVAL_2D = 320'h0, INITVAL_2E = 320'h0, INITVAL_2F = 320'h0;
  parameter [319:0] INITVAL_30 = 320'h0, INITVAL_31 = 320'h0, INITVAL_32 = 320'h0, INITVAL_33 = 320'h0;
  parameter [319:0] INITVAL_34 = 320'h0, INITVAL_35 = 320'h0, INITVAL_36 = 320'h0, INITVAL_37 = 320'h0;
  parameter [319:0] INITVAL_38 = 320'h0, INITVAL_39 = 320'h0, INITVAL_3A = 320'h0, INITVAL_3B = 320'h0;
  parameter [319:0] INITVAL_3C = 320'h0, INITVAL_3D = 320'h0, INITVAL_3E = 320'h0, INITVAL_3F = 320'h0;

  localparam WIDE = DATA_WIDTH_A == 36 || DATA_WIDTH_B == 36;
  localparam ASYNC = RESETMODE == "ASYNC";
  localparam OUTPUT_A = REGMODE_A == "OUTREG";
  localparam OUTPUT_B = REGMODE_B == "OUTREG";

  // SUPPORTED CONFIGURATIONS
  // Anything else stops the run, because a guess at the hardware would let a
  // simulation pass or fail for the wrong reason.
  initial begin
    if (!((DATA_WIDTH_A == 9 || DATA_WIDTH_A == 18) && (DATA_WIDTH_B == 9 || DATA_WIDTH_B == 18)) &&
        !(DATA_WIDTH_A == 36 && DATA_WIDTH_B == 36))
      $fatal(1, "DP16KD %m: widths %0d and %0d are not modelled", DATA_WIDTH_A, DATA_WIDTH_B);
    if ((REGMODE_A != "NOREG" && REGMODE_A != "OUTREG") || (REGMODE_B != "NOREG" && REGMODE_B != "OUTREG"))
      $fatal(1, "DP16KD %m: unknown REGMODE");
    if (RESETMODE != "SYNC" && RESETMODE != "ASYNC")
      $fatal(1, "DP16KD %m: unknown RESETMODE");
    if ((WRITEMODE_A != "NORMAL" && WRITEMODE_A != "WRITETHROUGH" && WRITEMODE_A != "READBEFOREWRITE") ||
        (WRITEMODE_B != "NORMAL" && WRITEMODE_B != "WRITETHROUGH" && WRITEMODE_B != "READBEFOREWRITE"))
      $fatal(1, "DP16KD %m: unknown WRITEMODE");
    if (CSDECODE_A != "0b000" || CSDECODE_B != "0b000" || CLKAMUX != "CLKA" || CLKBMUX != "CLKB")
      $fatal(1, "DP16KD %m: chip select decode and inverted clocks are not modelled");
    // In the 36-bit form the two halves of a read leave through both output
    // stages, so both must be configured alike.
    if (WIDE && (REGMODE_A != REGMODE_B || WRITEMODE_A != "NORMAL" || WRITEMODE_B != "NORMAL"))
      $fatal(1, "DP16KD %m: the 36-bit form needs equal REGMODE and NORMAL write modes");
  end

  // STORAGE
  // 1,024 rows of 18 bits. An 18-bit word at address a is row a[13:4], a 9-bit
  // word is half a[3] of that row, and a 36-bit word is rows 2w (bits 17:0)
  // and 2w + 1 for w = a[13:5]. Row r starts at bit 20r of the INITVAL words.
  localparam [20479:0] INIT = {
    INITVAL_3F, INITVAL_3E, INITVAL_3D, INITVAL_3C, INITVAL_3B, INITVAL_3A, INITVAL_39, INITVAL_38,
    INITVAL_37, INITVAL_36, INITVAL_35, INITVAL_34, INITVAL_33, INITVAL_32, INITVAL_31, INITVAL_30,
    INITVAL_2F, INITVAL_2E, INITVAL_2D, INITVAL_2C, INITVAL_2B, INITVAL_2A, INITVAL_29, INITVAL_28,
    INITVAL_27, INITVAL_26, INITVAL_25, INITVAL_24, INITVAL_23, INITVAL_22, INITVAL_21, INITVAL_20,
    INITVAL_1F, INITVAL_1E, INITVAL_1D, INITVAL_1C, INITVAL_1B, INITVAL_1A, INITVAL_19, INITVAL_18,
    INITVAL_17, INITVAL_16, INITVAL_15, INITVAL_14, INITVAL_13, INITVAL_12, INITVAL_11, INITVAL_10,
    INITVAL_0F, INITVAL_0E, INITVAL_0D, INITVAL_0C, INITVAL_0B, INITVAL_0A, INITVAL_09, INITVAL_08,
    INITVAL_07, INITVAL_06, INITVAL_05, INITVAL_04, INITVAL_03, INITVAL_02, INITVAL_01, INITVAL_00};

  /* verilator lint_off MULTIDRIVEN */
  reg [17:0] rows [0:1023];
  /* verilator lint_on MULTIDRIVEN */

  integer row;

  initial begin
    for (row = 0; row < 1024; row = row + 1)
      rows[row] = INIT[20 * row +: 18];
    if (WIDE && INIT != 20480'd0)
      $fatal(1, "DP16KD %m: initial contents of a 36-bit memory are not modelled");
  end

  wire [17:0] data_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7,
                        DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  wire [17:0] data_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7,
                        DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  wire [13:0] address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3,
                           ADA2, ADA1, ADA0};
  wire [13:0] address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3,
                           ADB2, ADB1, ADB0};
  wire        select_a = {CSA2, CSA1, CSA0} == 3'b000;
  wire        select_b = {CSB2, CSB1, CSB0} == 3'b000;
  wire        clear_a = ASYNC && RSTA;
  wire        clear_b = ASYNC && RSTB;

  // Each port has a read latch, loaded by CE, and an output register behind
  // it, loaded by OCE. RST clears both. In the 36-bit form port B reads, and
  // the lower half of the word goes through latch_low and register_low.
  reg [17:0] latch_a, latch_b, latch_low;
  reg [17:0] register_a, register_b, register_low;

  initial begin
    {latch_a, latch_b, latch_low} = {54{1'b0}};
    {register_a, register_b, register_low} = {54{1'b0}};
  end

  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5,
          DOA4, DOA3, DOA2, DOA1, DOA0} = WIDE ? (OUTPUT_B ? register_low : latch_low) :
                                                 (OUTPUT_A ? register_a : latch_a);
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5,
          DOB4, DOB3, DOB2, DOB1, DOB0} = OUTPUT_B ? register_b : latch_b;

  function [17:0] read_word(input [17:0] word, input integer width, input upper);
    if (width == 18)
      read_word = word;
    else
      read_word = {9'd0, upper ? word[17:9] : word[8:0]};
  endfunction

  // PORT A
  // In the 36-bit form port A only writes, with byte enables on ADA[3:0] and
  // the upper half of the word on DIB.
  reg [9:0]  row_a;
  reg [17:0] old_a, new_a;

  always @(posedge CLKA or posedge clear_a) begin
    if (clear_a) begin
      latch_a <= 18'd0;
    end else if (!ASYNC && RSTA) begin
      latch_a <= 18'd0;
    end else if (CEA && select_a) begin
      if (WIDE) begin
        if (WEA) begin
          row_a = {address_a[13:5], 1'b0};
          new_a = rows[row_a];
          if (address_a[0]) new_a[8:0] = data_a[8:0];
          if (address_a[1]) new_a[17:9] = data_a[17:9];
          rows[row_a] <= new_a;
          new_a = rows[row_a + 10'd1];
          if (address_a[2]) new_a[8:0] = data_b[8:0];
          if (address_a[3]) new_a[17:9] = data_b[17:9];
          rows[row_a + 10'd1] <= new_a;
        end
      end else begin
        row_a = address_a[13:4];
        old_a = rows[row_a];
        new_a = old_a;
        if (DATA_WIDTH_A == 18) begin
          if (WEA && address_a[0]) new_a[8:0] = data_a[8:0];
          if (WEA && address_a[1]) new_a[17:9] = data_a[17:9];
        end else if (WEA) begin
          if (address_a[3]) new_a[17:9] = data_a[8:0];
          else              new_a[8:0] = data_a[8:0];
        end
        if (WEA)
          rows[row_a] <= new_a;
        if (!WEA || WRITEMODE_A != "NORMAL")
          latch_a <= read_word(WRITEMODE_A == "WRITETHROUGH" ? new_a : old_a, DATA_WIDTH_A, address_a[3]);
      end
    end
  end

  always @(posedge CLKA or posedge clear_a) begin
    if (clear_a)
      register_a <= 18'd0;
    else if (!ASYNC && RSTA)
      register_a <= 18'd0;
    else if (OCEA)
      register_a <= latch_a;
  end

  // PORT B
  reg [9:0]  row_b;
  reg [17:0] old_b, new_b;

  always @(posedge CLKB or posedge clear_b) begin
    if (clear_b) begin
      latch_b <= 18'd0;
      latch_low <= 18'd0;
    end else if (!ASYNC && RSTB) begin
      latch_b <= 18'd0;
      latch_low <= 18'd0;
    end else if (CEB && select_b) begin
      if (WIDE) begin
        row_b = {address_b[13:5], 1'b0};
        latch_low <= rows[row_b];
        latch_b <= rows[row_b + 10'd1];
      end else begin
        row_b = address_b[13:4];
        old_b = rows[row_b];
        new_b = old_b;
        if (DATA_WIDTH_B == 18) begin
          if (WEB && address_b[0]) new_b[8:0] = data_b[8:0];
          if (WEB && address_b[1]) new_b[17:9] = data_b[17:9];
        end else if (WEB) begin
          if (address_b[3]) new_b[17:9] = data_b[8:0];
          else              new_b[8:0] = data_b[8:0];
        end
        if (WEB)
          rows[row_b] <= new_b;
        if (!WEB || WRITEMODE_B != "NORMAL")
          latch_b <= read_word(WRITEMODE_B == "WRITETHROUGH" ? new_b : old_b, DATA_WIDTH_B, address_b[3]);
      end
    end
  end

  always @(posedge CLKB or posedge clear_b) begin
    if (clear_b) begin
      register_b <= 18'd0;
      register_low <= 18'd0;
    end else if (!ASYNC && RSTB) begin
      register_b <= 18'd0;
      register_low <= 18'd0;
    end else if (OCEB) begin
      register_b <= latch_b;
      register_low <= latch_low;
    end
  end

  // Which enable loads the lower output register in the 36-bit form is taken
  // here to be OCEB. A design that drives OCEA differently stops the run,
  // because the model could not tell it apart from one that does not.
  always @(posedge CLKB)
    if (WIDE && OUTPUT_B && OCEA !== OCEB)
      $fatal(1, "DP16KD %m: OCEA and OCEB differ in the 36-bit form with output registers");

endmodule
/* verilator lint_on BLKSEQ */
/* verilator lint_on UNUSEDPARAM */
/* verilator lint_on UNUSEDSIGNAL */
