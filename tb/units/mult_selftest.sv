// Self-check of the MULT18X18D model in four register configurations.
`timescale 1ns/1ps

module mult_selftest;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic [17:0] a, b;
  logic        signed_a, signed_b;
  logic [3:0]  enable, reset;

  // CONFIGURATIONS
  // comb has no register, lane is that of dsp_multiply, full has every
  // register with a synchronous reset, and async has the output register
  // alone on CLK1 with an asynchronous reset.
  wire [35:0] comb_p, lane_p, full_p, async_p;

  MULT18X18D comb (
    .A17(a[17]), .A16(a[16]), .A15(a[15]), .A14(a[14]), .A13(a[13]), .A12(a[12]), .A11(a[11]), .A10(a[10]),
    .A9(a[9]), .A8(a[8]), .A7(a[7]), .A6(a[6]), .A5(a[5]), .A4(a[4]), .A3(a[3]), .A2(a[2]), .A1(a[1]), .A0(a[0]),
    .B17(b[17]), .B16(b[16]), .B15(b[15]), .B14(b[14]), .B13(b[13]), .B12(b[12]), .B11(b[11]), .B10(b[10]),
    .B9(b[9]), .B8(b[8]), .B7(b[7]), .B6(b[6]), .B5(b[5]), .B4(b[4]), .B3(b[3]), .B2(b[2]), .B1(b[1]), .B0(b[0]),
    .P35(comb_p[35]), .P34(comb_p[34]), .P33(comb_p[33]), .P32(comb_p[32]), .P31(comb_p[31]), .P30(comb_p[30]),
    .P29(comb_p[29]), .P28(comb_p[28]), .P27(comb_p[27]), .P26(comb_p[26]), .P25(comb_p[25]), .P24(comb_p[24]),
    .P23(comb_p[23]), .P22(comb_p[22]), .P21(comb_p[21]), .P20(comb_p[20]), .P19(comb_p[19]), .P18(comb_p[18]),
    .P17(comb_p[17]), .P16(comb_p[16]), .P15(comb_p[15]), .P14(comb_p[14]), .P13(comb_p[13]), .P12(comb_p[12]),
    .P11(comb_p[11]), .P10(comb_p[10]), .P9(comb_p[9]), .P8(comb_p[8]), .P7(comb_p[7]), .P6(comb_p[6]),
    .P5(comb_p[5]), .P4(comb_p[4]), .P3(comb_p[3]), .P2(comb_p[2]), .P1(comb_p[1]), .P0(comb_p[0]),
    .SIGNEDA(signed_a), .SIGNEDB(signed_b), .SOURCEA(1'b0), .SOURCEB(1'b0),
    .CLK0(clk), .CLK1(clk), .CLK2(1'b0), .CLK3(1'b0),
    .CE0(enable[0]), .CE1(enable[1]), .CE2(enable[2]), .CE3(enable[3]),
    .RST0(reset[0]), .RST1(reset[1]), .RST2(reset[2]), .RST3(reset[3])
  );

  MULT18X18D #(
    .REG_INPUTA_CLK("CLK0"), .REG_INPUTA_CE("CE0"), .REG_INPUTA_RST("RST0"),
    .REG_INPUTB_CLK("CLK0"), .REG_INPUTB_CE("CE1"), .REG_INPUTB_RST("RST0"),
    .REG_OUTPUT_CLK("CLK0"), .REG_OUTPUT_CE("CE0"), .REG_OUTPUT_RST("RST0"),
    .GSR("DISABLED")
  ) lane (
    .A17(a[17]), .A16(a[16]), .A15(a[15]), .A14(a[14]), .A13(a[13]), .A12(a[12]), .A11(a[11]), .A10(a[10]),
    .A9(a[9]), .A8(a[8]), .A7(a[7]), .A6(a[6]), .A5(a[5]), .A4(a[4]), .A3(a[3]), .A2(a[2]), .A1(a[1]), .A0(a[0]),
    .B17(b[17]), .B16(b[16]), .B15(b[15]), .B14(b[14]), .B13(b[13]), .B12(b[12]), .B11(b[11]), .B10(b[10]),
    .B9(b[9]), .B8(b[8]), .B7(b[7]), .B6(b[6]), .B5(b[5]), .B4(b[4]), .B3(b[3]), .B2(b[2]), .B1(b[1]), .B0(b[0]),
    .P35(lane_p[35]), .P34(lane_p[34]), .P33(lane_p[33]), .P32(lane_p[32]), .P31(lane_p[31]), .P30(lane_p[30]),
    .P29(lane_p[29]), .P28(lane_p[28]), .P27(lane_p[27]), .P26(lane_p[26]), .P25(lane_p[25]), .P24(lane_p[24]),
    .P23(lane_p[23]), .P22(lane_p[22]), .P21(lane_p[21]), .P20(lane_p[20]), .P19(lane_p[19]), .P18(lane_p[18]),
    .P17(lane_p[17]), .P16(lane_p[16]), .P15(lane_p[15]), .P14(lane_p[14]), .P13(lane_p[13]), .P12(lane_p[12]),
    .P11(lane_p[11]), .P10(lane_p[10]), .P9(lane_p[9]), .P8(lane_p[8]), .P7(lane_p[7]), .P6(lane_p[6]),
    .P5(lane_p[5]), .P4(lane_p[4]), .P3(lane_p[3]), .P2(lane_p[2]), .P1(lane_p[1]), .P0(lane_p[0]),
    .SIGNEDA(1'b0), .SIGNEDB(1'b0), .SOURCEA(1'b0), .SOURCEB(1'b0),
    .CLK0(clk), .CLK1(1'b0), .CLK2(1'b0), .CLK3(1'b0),
    .CE0(1'b1), .CE1(enable[1]), .CE2(1'b1), .CE3(1'b1),
    .RST0(1'b0), .RST1(1'b0), .RST2(1'b0), .RST3(1'b0)
  );

  MULT18X18D #(
    .REG_INPUTA_CLK("CLK0"), .REG_INPUTA_CE("CE2"), .REG_INPUTA_RST("RST1"),
    .REG_INPUTB_CLK("CLK0"), .REG_INPUTB_CE("CE3"), .REG_INPUTB_RST("RST1"),
    .REG_PIPELINE_CLK("CLK0"), .REG_PIPELINE_CE("CE0"), .REG_PIPELINE_RST("RST2"),
    .REG_OUTPUT_CLK("CLK0"), .REG_OUTPUT_CE("CE1"), .REG_OUTPUT_RST("RST3")
  ) full (
    .A17(a[17]), .A16(a[16]), .A15(a[15]), .A14(a[14]), .A13(a[13]), .A12(a[12]), .A11(a[11]), .A10(a[10]),
    .A9(a[9]), .A8(a[8]), .A7(a[7]), .A6(a[6]), .A5(a[5]), .A4(a[4]), .A3(a[3]), .A2(a[2]), .A1(a[1]), .A0(a[0]),
    .B17(b[17]), .B16(b[16]), .B15(b[15]), .B14(b[14]), .B13(b[13]), .B12(b[12]), .B11(b[11]), .B10(b[10]),
    .B9(b[9]), .B8(b[8]), .B7(b[7]), .B6(b[6]), .B5(b[5]), .B4(b[4]), .B3(b[3]), .B2(b[2]), .B1(b[1]), .B0(b[0]),
    .P35(full_p[35]), .P34(full_p[34]), .P33(full_p[33]), .P32(full_p[32]), .P31(full_p[31]), .P30(full_p[30]),
    .P29(full_p[29]), .P28(full_p[28]), .P27(full_p[27]), .P26(full_p[26]), .P25(full_p[25]), .P24(full_p[24]),
    .P23(full_p[23]), .P22(full_p[22]), .P21(full_p[21]), .P20(full_p[20]), .P19(full_p[19]), .P18(full_p[18]),
    .P17(full_p[17]), .P16(full_p[16]), .P15(full_p[15]), .P14(full_p[14]), .P13(full_p[13]), .P12(full_p[12]),
    .P11(full_p[11]), .P10(full_p[10]), .P9(full_p[9]), .P8(full_p[8]), .P7(full_p[7]), .P6(full_p[6]),
    .P5(full_p[5]), .P4(full_p[4]), .P3(full_p[3]), .P2(full_p[2]), .P1(full_p[1]), .P0(full_p[0]),
    .SIGNEDA(signed_a), .SIGNEDB(signed_b), .SOURCEA(1'b0), .SOURCEB(1'b0),
    .CLK0(clk), .CLK1(1'b0), .CLK2(1'b0), .CLK3(1'b0),
    .CE0(enable[0]), .CE1(enable[1]), .CE2(enable[2]), .CE3(enable[3]),
    .RST0(1'b0), .RST1(reset[1]), .RST2(reset[2]), .RST3(reset[3])
  );

  MULT18X18D #(
    .REG_OUTPUT_CLK("CLK1"), .REG_OUTPUT_CE("CE0"), .REG_OUTPUT_RST("RST0"),
    .RESETMODE("ASYNC")
  ) async (
    .A17(a[17]), .A16(a[16]), .A15(a[15]), .A14(a[14]), .A13(a[13]), .A12(a[12]), .A11(a[11]), .A10(a[10]),
    .A9(a[9]), .A8(a[8]), .A7(a[7]), .A6(a[6]), .A5(a[5]), .A4(a[4]), .A3(a[3]), .A2(a[2]), .A1(a[1]), .A0(a[0]),
    .B17(b[17]), .B16(b[16]), .B15(b[15]), .B14(b[14]), .B13(b[13]), .B12(b[12]), .B11(b[11]), .B10(b[10]),
    .B9(b[9]), .B8(b[8]), .B7(b[7]), .B6(b[6]), .B5(b[5]), .B4(b[4]), .B3(b[3]), .B2(b[2]), .B1(b[1]), .B0(b[0]),
    .P35(async_p[35]), .P34(async_p[34]), .P33(async_p[33]), .P32(async_p[32]), .P31(async_p[31]),
    .P30(async_p[30]), .P29(async_p[29]), .P28(async_p[28]), .P27(async_p[27]), .P26(async_p[26]),
    .P25(async_p[25]), .P24(async_p[24]), .P23(async_p[23]), .P22(async_p[22]), .P21(async_p[21]),
    .P20(async_p[20]), .P19(async_p[19]), .P18(async_p[18]), .P17(async_p[17]), .P16(async_p[16]),
    .P15(async_p[15]), .P14(async_p[14]), .P13(async_p[13]), .P12(async_p[12]), .P11(async_p[11]),
    .P10(async_p[10]), .P9(async_p[9]), .P8(async_p[8]), .P7(async_p[7]), .P6(async_p[6]), .P5(async_p[5]),
    .P4(async_p[4]), .P3(async_p[3]), .P2(async_p[2]), .P1(async_p[1]), .P0(async_p[0]),
    .SIGNEDA(1'b0), .SIGNEDB(1'b0), .SOURCEA(1'b0), .SOURCEB(1'b0),
    .CLK0(1'b0), .CLK1(clk), .CLK2(1'b0), .CLK3(1'b0),
    .CE0(enable[0]), .CE1(1'b1), .CE2(1'b1), .CE3(1'b1),
    .RST0(reset[0]), .RST1(1'b0), .RST2(1'b0), .RST3(1'b0)
  );

  // EXPECTED PRODUCTS
  function automatic logic [35:0] multiply(input logic [17:0] x, input logic sign_x,
                                           input logic [17:0] y, input logic sign_y);
    logic signed [36:0] wide_x, wide_y;
    wide_x = sign_x ? 37'(signed'(x)) : 37'(x);
    wide_y = sign_y ? 37'(signed'(y)) : 37'(y);
    return 36'(wide_x * wide_y);
  endfunction

  logic [17:0] lane_a, lane_b, full_a, full_b;
  logic        full_sign_a, full_sign_b;
  logic [35:0] lane_expected, full_piped, full_expected, async_expected;

  always_ff @(posedge clk) begin
    lane_a <= a;
    if (enable[1])
      lane_b <= b;
    lane_expected <= multiply(lane_a, 1'b0, lane_b, 1'b0);

    if (reset[1]) begin
      {full_a, full_sign_a, full_b, full_sign_b} <= '0;
    end else begin
      if (enable[2])
        {full_a, full_sign_a} <= {a, signed_a};
      if (enable[3])
        {full_b, full_sign_b} <= {b, signed_b};
    end
    if (reset[2])
      full_piped <= '0;
    else if (enable[0])
      full_piped <= multiply(full_a, full_sign_a, full_b, full_sign_b);
    if (reset[3])
      full_expected <= '0;
    else if (enable[1])
      full_expected <= full_piped;
  end

  always_ff @(posedge clk or posedge reset[0]) begin
    if (reset[0])
      async_expected <= '0;
    else if (enable[0])
      async_expected <= multiply(a, 1'b0, b, 1'b0);
  end

  // STIMULUS AND CHECKS
  // Every output is compared on the falling edge, and then the inputs change.
  // Reset 0 changes a quarter clock later, so that the asynchronous reset
  // acts between edges.
  integer cycle, errors = 0, checks = 0, seed = 7;

  task automatic check(input string name, input logic [35:0] got, input logic [35:0] expected);
    checks = checks + 1;
    if (got !== expected) begin
      errors = errors + 1;
      if (errors <= 10)
        $display("mult_selftest: cycle %0d %s P %h, expected %h", cycle, name, got, expected);
    end
  endtask

  initial begin
    {a, b, signed_a, signed_b} = '0;
    enable = 4'b1111;
    reset = 4'b1111;
    for (cycle = 0; cycle < 20000; cycle = cycle + 1) begin
      @(negedge clk);
      if (cycle >= 4) begin
        check("comb", comb_p, multiply(a, signed_a, b, signed_b));
        check("lane", lane_p, lane_expected);
        check("full", full_p, full_expected);
        check("async", async_p, async_expected);
      end
      a = 18'($random(seed));
      b = 18'($random(seed));
      signed_a = 1'($random(seed));
      signed_b = 1'($random(seed));
      enable = cycle < 2 ? 4'b1111 : 4'($random(seed) | $random(seed));
      reset[3:1] = cycle < 2 ? 3'b111 : {($random(seed) & 63) == 0, ($random(seed) & 63) == 0, ($random(seed) & 63) == 0};
      #2.5;
      reset[0] = cycle < 2 || ($random(seed) & 63) == 0;
    end
    $display("mult_selftest: %0d checks, %0d errors", checks, errors);
    if (errors != 0)
      $fatal(1, "mult_selftest: FAIL");
    $finish;
  end

endmodule
