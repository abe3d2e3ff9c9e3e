// Unsigned product in one MULT18X18D, with its input and output registers in use.
module dsp_multiply #(
  parameter int A_WIDTH = 18,
  parameter int B_WIDTH = 18,
  parameter int PRODUCT_WIDTH = A_WIDTH + B_WIDTH
) (
  input  logic                     clk,
  input  logic [A_WIDTH-1:0]       a,
  input  logic                     b_load,         // B register enable
  input  logic [B_WIDTH-1:0]       b,
  output logic [PRODUCT_WIDTH-1:0] product         // a and b of two clocks before
);

  logic [17:0] a_port, b_port;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [35:0] p_port;
  /* verilator lint_on UNUSEDSIGNAL */

  assign a_port = 18'(a);
  assign b_port = 18'(b);
  assign product = p_port[PRODUCT_WIDTH-1:0];

  // The registers are clocked by CLK0, which is the only clock that nextpnr
  // times a registered multiplier by. The B register takes CE1, so that it
  // holds its operand between loads, and every other register takes CE0.
  /* verilator lint_off PINMISSING */
  MULT18X18D #(
    .REG_INPUTA_CLK("CLK0"), .REG_INPUTA_CE("CE0"), .REG_INPUTA_RST("RST0"),
    .REG_INPUTB_CLK("CLK0"), .REG_INPUTB_CE("CE1"), .REG_INPUTB_RST("RST0"),
    .REG_INPUTC_CLK("NONE"),
    .REG_PIPELINE_CLK("NONE"),
    .REG_OUTPUT_CLK("CLK0"), .REG_OUTPUT_CE("CE0"), .REG_OUTPUT_RST("RST0"),
    .CLK0_DIV("ENABLED"),
    .GSR("DISABLED"),
    .RESETMODE("SYNC"),
    .MULT_BYPASS("DISABLED")
  ) multiplier (
    .A17(a_port[17]), .A16(a_port[16]), .A15(a_port[15]), .A14(a_port[14]), .A13(a_port[13]),
    .A12(a_port[12]), .A11(a_port[11]), .A10(a_port[10]), .A9(a_port[9]), .A8(a_port[8]), .A7(a_port[7]),
    .A6(a_port[6]), .A5(a_port[5]), .A4(a_port[4]), .A3(a_port[3]), .A2(a_port[2]), .A1(a_port[1]),
    .A0(a_port[0]),
    .B17(b_port[17]), .B16(b_port[16]), .B15(b_port[15]), .B14(b_port[14]), .B13(b_port[13]),
    .B12(b_port[12]), .B11(b_port[11]), .B10(b_port[10]), .B9(b_port[9]), .B8(b_port[8]), .B7(b_port[7]),
    .B6(b_port[6]), .B5(b_port[5]), .B4(b_port[4]), .B3(b_port[3]), .B2(b_port[2]), .B1(b_port[1]),
    .B0(b_port[0]),
    .P35(p_port[35]), .P34(p_port[34]), .P33(p_port[33]), .P32(p_port[32]), .P31(p_port[31]),
    .P30(p_port[30]), .P29(p_port[29]), .P28(p_port[28]), .P27(p_port[27]), .P26(p_port[26]),
    .P25(p_port[25]), .P24(p_port[24]), .P23(p_port[23]), .P22(p_port[22]), .P21(p_port[21]),
    .P20(p_port[20]), .P19(p_port[19]), .P18(p_port[18]), .P17(p_port[17]), .P16(p_port[16]),
    .P15(p_port[15]), .P14(p_port[14]), .P13(p_port[13]), .P12(p_port[12]), .P11(p_port[11]),
    .P10(p_port[10]), .P9(p_port[9]), .P8(p_port[8]), .P7(p_port[7]), .P6(p_port[6]), .P5(p_port[5]),
    .P4(p_port[4]), .P3(p_port[3]), .P2(p_port[2]), .P1(p_port[1]), .P0(p_port[0]),
    .SIGNEDA(1'b0), .SIGNEDB(1'b0), .SOURCEA(1'b0), .SOURCEB(1'b0),
    .CLK0(clk), .CE0(1'b1), .CE1(b_load), .RST0(1'b0)
  );
  /* verilator lint_on PINMISSING */

endmodule
