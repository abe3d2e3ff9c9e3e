// Nine-tap symmetric filter with rounding and saturation, five multipliers.
module blur_kernel #(
  parameter int TAP_WIDTH = 8,
  parameter int SHIFT = 6,
  parameter int OUT_WIDTH = 12,
  parameter int TAG_WIDTH = 1
) (
  input  logic                   clk, rst,
  input  logic [9*TAP_WIDTH-1:0] taps,          // tap k in bits k*TAP_WIDTH, tap 4 is the centre
  input  logic                   load,          // take coefficients with these taps
  input  logic [54:0]            coefficients,  // coefficient k in bits 11k + 10 : 11k
  input  logic [TAG_WIDTH-1:0]   in_tag,
  output logic [OUT_WIDTH-1:0]   result,
  output logic [TAG_WIDTH-1:0]   out_tag
);

  localparam int LATENCY = 5;
  localparam int PAIR_WIDTH = TAP_WIDTH + 1;
  localparam int PRODUCT_WIDTH = PAIR_WIDTH + 11;
  localparam int SUM_WIDTH = TAP_WIDTH + 15;     // nine taps of at most 2047
  localparam int ROUND = 1 << (SHIFT - 1);

  function automatic logic [TAP_WIDTH-1:0] tap(input int k);
    return taps[k*TAP_WIDTH +: TAP_WIDTH];
  endfunction

  // PAIRS
  // The pairs are registered in the fabric and again in the multiplier's
  // input registers, so that the vertical pass reads the line buffer, which
  // has no output register, into a register next to it and not into the DSP
  // column. The clock is taken back by adding and saturating in one stage.
  logic [PAIR_WIDTH-1:0] pair [5];
  logic                  load_1;

  always_ff @(posedge clk) begin
    pair[0] <= PAIR_WIDTH'(tap(4));
    for (int k = 1; k < 5; k++)
      pair[k] <= PAIR_WIDTH'(tap(4 - k)) + PAIR_WIDTH'(tap(4 + k));
  end

  always_ff @(posedge clk) begin
    if (rst)
      load_1 <= 1'b0;
    else
      load_1 <= load;
  end

  // PRODUCTS
  // The coefficient register is the B input register. It loads one clock
  // after load, with the first pair of a pass, so the coefficients must hold
  // for that clock, and the pixels of the last pass still in the pipeline
  // keep their own kernel.
  logic [PRODUCT_WIDTH-1:0] product [5];

  for (genvar k = 0; k < 5; k++) begin : multiply
    dsp_multiply #(.A_WIDTH(PAIR_WIDTH), .B_WIDTH(11), .PRODUCT_WIDTH(PRODUCT_WIDTH)) multiplier (
      .clk,
      .a(pair[k]),
      .b_load(load_1),
      .b(coefficients[11*k +: 11]),
      .product(product[k])
    );
  end

  // SUM AND SATURATE
  logic [SUM_WIDTH-1:0] partial [3];
  /* verilator lint_off UNUSEDSIGNAL */
  logic [SUM_WIDTH-1:0] total;                  // bits below SHIFT are rounded off
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk) begin
    partial[0] <= SUM_WIDTH'(product[0]) + SUM_WIDTH'(product[1]);
    partial[1] <= SUM_WIDTH'(product[2]) + SUM_WIDTH'(product[3]);
    partial[2] <= SUM_WIDTH'(product[4]) + SUM_WIDTH'(ROUND);
  end

  assign total = partial[0] + partial[1] + partial[2];

  always_ff @(posedge clk) begin
    if (|total[SUM_WIDTH-1:SHIFT+OUT_WIDTH])
      result <= '1;
    else
      result <= total[SHIFT+OUT_WIDTH-1:SHIFT];
  end

  // TAGS
  logic [TAG_WIDTH-1:0] tag_delay [LATENCY];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int k = 0; k < LATENCY; k++)
        tag_delay[k] <= '0;
    end else begin
      tag_delay[0] <= in_tag;
      for (int k = 1; k < LATENCY; k++)
        tag_delay[k] <= tag_delay[k-1];
    end
  end

  assign out_tag = tag_delay[LATENCY-1];

endmodule
