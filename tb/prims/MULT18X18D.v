// Behavioural model of the ECP5 18 x 18 multiplier with its input, pipeline and output registers.
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off DECLFILENAME */
module MULT18X18D (
  input  A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0,
  input  B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0,
  input  C17, C16, C15, C14, C13, C12, C11, C10, C9, C8, C7, C6, C5, C4, C3, C2, C1, C0,
  input  SIGNEDA, SIGNEDB, SOURCEA, SOURCEB,
  input  CLK3, CLK2, CLK1, CLK0, CE3, CE2, CE1, CE0, RST3, RST2, RST1, RST0,
  input  SRIA17, SRIA16, SRIA15, SRIA14, SRIA13, SRIA12, SRIA11, SRIA10, SRIA9, SRIA8, SRIA7,
         SRIA6, SRIA5, SRIA4, SRIA3, SRIA2, SRIA1, SRIA0,
  input  SRIB17, SRIB16, SRIB15, SRIB14, SRIB13, SRIB12, SRIB11, SRIB10, SRIB9, SRIB8, SRIB7,
         SRIB6, SRIB5, SRIB4, SRIB3, SRIB2, SRIB1, SRIB0,
  output SROA17, SROA16, SROA15, SROA14, SROA13, SROA12, SROA11, SROA10, SROA9, SROA8, SROA7,
         SROA6, SROA5, SROA4, SROA3, SROA2, SROA1, SROA0,
  output SROB17, SROB16, SROB15, SROB14, SROB13, SROB12, SROB11, SROB10, SROB9, SROB8, SROB7,
         SROB6, SROB5, SROB4, SROB3, SROB2, SROB1, SROB0,
  output ROA17, ROA16, ROA15, ROA14, ROA13, ROA12, ROA11, ROA10, ROA9, ROA8, ROA7, ROA6, ROA5,
         ROA4, ROA3, ROA2, ROA1, ROA0,
  output ROB17, ROB16, ROB15, ROB14, ROB13, ROB12, ROB11, ROB10, ROB9, ROB8, ROB7, ROB6, ROB5,
         ROB4, ROB3, ROB2, ROB1, ROB0,
  output ROC17, ROC16, ROC15, ROC14, ROC13, ROC12, ROC11, ROC10, ROC9, ROC8, ROC7, ROC6, ROC5,
         ROC4, ROC3, ROC2, ROC1, ROC0,
  output P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24, P23, P22, P21, P20, P19,
         P18, P17, P16, P15, P14, P13, P12, P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0,
  output SIGNEDP
);
  parameter [127:0] REG_INPUTA_CLK = "NONE";
  parameter [127:0] REG_INPUTA_CE = "CE0";
  parameter [127:0] REG_INPUTA_RST = "RST0";
  parameter [127:0] REG_INPUTB_CLK = "NONE";
  parameter [127:0] REG_INPUTB_CE = "CE0";
  parameter [127:0] REG_INPUTB_RST = "RST0";
  parameter [127:0] REG_INPUTC_CLK = "NONE";
  parameter [127:0] REG_INPUTC_CE = "CE0";
  parameter [127:0] REG_INPUTC_RST = "RST0";
  parameter [127:0] REG_PIPELINE_CLK = "NONE";
  parameter [127:0] REG_PIPELINE_CE = "CE0";
  parameter [127:0] REG_PIPELINE_RST = "RST0";
  parameter [127:0] REG_OUTPUT_CLK = "NONE";
  parameter [127:0] REG_OUTPUT_CE = "CE0";
  parameter [127:0] REG_OUTPUT_RST = "RST0";
  parameter [127:0] CLK0_DIV = "ENABLED";
  parameter [127:0] CLK1_DIV = "ENABLED";
  parameter [127:0] CLK2_DIV = "ENABLED";
  parameter [127:0] CLK3_DIV = "ENABLED";
  parameter [127:0] HIGHSPEED_CLK = "NONE";
  parameter [127:0] GSR = "ENABLED";
  parameter [127:0] CAS_MATCH_REG = "FALSE";
  parameter [127:0] SOURCEB_MODE = "B_SHIFT";
  parameter [127:0] MULT_BYPASS = "DISABLED";
  parameter [127:0] RESETMODE = "SYNC";

  // REGISTER SELECTION
  // Each register takes its clock, enable and reset by name. "NONE" bypasses
  // it, and any other name stops the run.
  function integer pick(input [127:0] name, input [127:0] kind);
    if (name == "NONE")
      pick = -1;
    else if (name[127:8] == kind[119:0] && name[7:0] >= "0" && name[7:0] <= "3")
      pick = {24'd0, name[7:0]} - 32'd48;
    else
      pick = -2;
  endfunction

  localparam integer INPUTA_CLOCK = pick(REG_INPUTA_CLK, "CLK");
  localparam integer INPUTA_ENABLE = pick(REG_INPUTA_CE, "CE");
  localparam integer INPUTA_RESET = pick(REG_INPUTA_RST, "RST");
  localparam integer INPUTB_CLOCK = pick(REG_INPUTB_CLK, "CLK");
  localparam integer INPUTB_ENABLE = pick(REG_INPUTB_CE, "CE");
  localparam integer INPUTB_RESET = pick(REG_INPUTB_RST, "RST");
  localparam integer PIPELINE_CLOCK = pick(REG_PIPELINE_CLK, "CLK");
  localparam integer PIPELINE_ENABLE = pick(REG_PIPELINE_CE, "CE");
  localparam integer PIPELINE_RESET = pick(REG_PIPELINE_RST, "RST");
  localparam integer OUTPUT_CLOCK = pick(REG_OUTPUT_CLK, "CLK");
  localparam integer OUTPUT_ENABLE = pick(REG_OUTPUT_CE, "CE");
  localparam integer OUTPUT_RESET = pick(REG_OUTPUT_RST, "RST");
  localparam ASYNC = RESETMODE == "ASYNC";

  // A shift source, a bypass or a clock divider would change what P holds,
  // so any of them stops the run instead of giving a wrong product.
  initial begin
    if (INPUTA_CLOCK < -1 || INPUTB_CLOCK < -1 || PIPELINE_CLOCK < -1 || OUTPUT_CLOCK < -1)
      $fatal(1, "MULT18X18D %m: unknown register clock");
    if (INPUTA_ENABLE < 0 || INPUTB_ENABLE < 0 || PIPELINE_ENABLE < 0 || OUTPUT_ENABLE < 0 ||
        INPUTA_RESET < 0 || INPUTB_RESET < 0 || PIPELINE_RESET < 0 || OUTPUT_RESET < 0)
      $fatal(1, "MULT18X18D %m: unknown register enable or reset");
    if (RESETMODE != "SYNC" && RESETMODE != "ASYNC")
      $fatal(1, "MULT18X18D %m: unknown RESETMODE");
    if (MULT_BYPASS != "DISABLED" || HIGHSPEED_CLK != "NONE")
      $fatal(1, "MULT18X18D %m: only the multiplier path is modelled");
    if ((INPUTA_CLOCK == 0 || INPUTB_CLOCK == 0 || PIPELINE_CLOCK == 0 || OUTPUT_CLOCK == 0) && CLK0_DIV != "ENABLED" ||
        (INPUTA_CLOCK == 1 || INPUTB_CLOCK == 1 || PIPELINE_CLOCK == 1 || OUTPUT_CLOCK == 1) && CLK1_DIV != "ENABLED" ||
        (INPUTA_CLOCK == 2 || INPUTB_CLOCK == 2 || PIPELINE_CLOCK == 2 || OUTPUT_CLOCK == 2) && CLK2_DIV != "ENABLED" ||
        (INPUTA_CLOCK == 3 || INPUTB_CLOCK == 3 || PIPELINE_CLOCK == 3 || OUTPUT_CLOCK == 3) && CLK3_DIV != "ENABLED")
      $fatal(1, "MULT18X18D %m: only undivided clocks are modelled");
  end

  always @(SOURCEA or SOURCEB)
    if (SOURCEA === 1'b1 || SOURCEB === 1'b1)
      $fatal(1, "MULT18X18D %m: the shift sources are not modelled");

  wire [3:0] clocks = {CLK3, CLK2, CLK1, CLK0};
  wire [3:0] enables = {CE3, CE2, CE1, CE0};
  wire [3:0] resets = {RST3, RST2, RST1, RST0};

  // INPUT REGISTERS
  // The sign of each operand is registered with it.
  wire [18:0] a_in = {SIGNEDA, A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0};
  wire [18:0] b_in = {SIGNEDB, B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0};
  wire [18:0] a_held, b_held;

  MULT18X18D_register #(.WIDTH(19), .CLOCK(INPUTA_CLOCK), .ENABLE(INPUTA_ENABLE), .RESET(INPUTA_RESET),
                        .ASYNC(ASYNC)) input_a (clocks, enables, resets, a_in, a_held);
  MULT18X18D_register #(.WIDTH(19), .CLOCK(INPUTB_CLOCK), .ENABLE(INPUTB_ENABLE), .RESET(INPUTB_RESET),
                        .ASYNC(ASYNC)) input_b (clocks, enables, resets, b_in, b_held);

  // MULTIPLIER
  wire [35:0] a_wide = {{18{a_held[18] & a_held[17]}}, a_held[17:0]};
  wire [35:0] b_wide = {{18{b_held[18] & b_held[17]}}, b_held[17:0]};
  wire [35:0] product = a_wide * b_wide;

  // PIPELINE AND OUTPUT REGISTERS
  wire [35:0] product_piped, product_out;

  MULT18X18D_register #(.WIDTH(36), .CLOCK(PIPELINE_CLOCK), .ENABLE(PIPELINE_ENABLE), .RESET(PIPELINE_RESET),
                        .ASYNC(ASYNC)) pipeline (clocks, enables, resets, product, product_piped);
  MULT18X18D_register #(.WIDTH(36), .CLOCK(OUTPUT_CLOCK), .ENABLE(OUTPUT_ENABLE), .RESET(OUTPUT_RESET),
                        .ASYNC(ASYNC)) out (clocks, enables, resets, product_piped, product_out);

  assign {P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24, P23, P22, P21, P20, P19,
          P18, P17, P16, P15, P14, P13, P12, P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0} =
          product_out;

  // The cascade, register and sign outputs are not modelled, and the netlist
  // check refuses a netlist that reads them.
  assign SIGNEDP = 1'b0;
  assign {SROA17, SROA16, SROA15, SROA14, SROA13, SROA12, SROA11, SROA10, SROA9, SROA8, SROA7,
          SROA6, SROA5, SROA4, SROA3, SROA2, SROA1, SROA0,
          SROB17, SROB16, SROB15, SROB14, SROB13, SROB12, SROB11, SROB10, SROB9, SROB8, SROB7,
          SROB6, SROB5, SROB4, SROB3, SROB2, SROB1, SROB0} = {36{1'b0}};
  assign {ROA17, ROA16, ROA15, ROA14, ROA13, ROA12, ROA11, ROA10, ROA9, ROA8, ROA7, ROA6, ROA5,
          ROA4, ROA3, ROA2, ROA1, ROA0,
          ROB17, ROB16, ROB15, ROB14, ROB13, ROB12, ROB11, ROB10, ROB9, ROB8, ROB7, ROB6, ROB5,
          ROB4, ROB3, ROB2, ROB1, ROB0,
          ROC17, ROC16, ROC15, ROC14, ROC13, ROC12, ROC11, ROC10, ROC9, ROC8, ROC7, ROC6, ROC5,
          ROC4, ROC3, ROC2, ROC1, ROC0} = {54{1'b0}};

endmodule

// One register of the multiplier, or a wire when CLOCK is -1.
module MULT18X18D_register #(
  parameter integer WIDTH = 1,
  parameter integer CLOCK = -1,
  parameter integer ENABLE = 0,
  parameter integer RESET = 0,
  parameter ASYNC = 0
) (
  input  [3:0]       clocks,
  input  [3:0]       enables,
  input  [3:0]       resets,
  input  [WIDTH-1:0] d,
  output [WIDTH-1:0] q
);
  reg [WIDTH-1:0] held;

  generate
    if (CLOCK < 0) begin : bypass
      assign q = d;
    end else if (ASYNC) begin : async_reset
      always @(posedge clocks[CLOCK] or posedge resets[RESET])
        if (resets[RESET])
          held <= {WIDTH{1'b0}};
        else if (enables[ENABLE])
          held <= d;
      assign q = held;
    end else begin : sync_reset
      always @(posedge clocks[CLOCK])
        if (resets[RESET])
          held <= {WIDTH{1'b0}};
        else if (enables[ENABLE])
          held <= d;
      assign q = held;
    end
  endgenerate

endmodule
/* verilator lint_on DECLFILENAME */
/* verilator lint_on UNUSEDPARAM */
/* verilator lint_on UNUSEDSIGNAL */
