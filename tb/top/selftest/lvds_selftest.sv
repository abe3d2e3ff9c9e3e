// LVDS receiver fed by the ODDR71B and CLKDIVF models, with planted word faults.
`timescale 1ns/1ps
/* verilator lint_off INITIALDLY */
/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */
module lvds_selftest;

  // EDGE AND PIXEL CLOCKS
  logic eclk = 1'b0;
  logic divider_rst = 1'b1;
  wire  pixel_clk;

  always #(1.0e3 / 560.0) eclk = ~eclk;

  CLKDIVF #(.DIV("3.5")) divider (.CLKI(eclk), .RST(divider_rst), .ALIGNWD(1'b0), .CDIVX(pixel_clk));

  // SERIALIZERS
  logic [55:0] word = 56'd0;
  logic [6:0]  clock_pattern = 7'b1100011;    // D6 .. D0
  wire  [7:0]  lvds_data;
  wire         lvds_clk;

  genvar k;
  generate
    for (k = 0; k < 8; k = k + 1) begin : gen_pair
      ODDR71B pair (
        .SCLK(pixel_clk), .ECLK(eclk), .RST(divider_rst),
        .D0(word[7*k]), .D1(word[7*k+1]), .D2(word[7*k+2]), .D3(word[7*k+3]),
        .D4(word[7*k+4]), .D5(word[7*k+5]), .D6(word[7*k+6]), .Q(lvds_data[k])
      );
    end
  endgenerate

  ODDR71B clock_pair (
    .SCLK(pixel_clk), .ECLK(eclk), .RST(divider_rst),
    .D0(clock_pattern[0]), .D1(clock_pattern[1]), .D2(clock_pattern[2]), .D3(clock_pattern[3]),
    .D4(clock_pattern[4]), .D5(clock_pattern[5]), .D6(clock_pattern[6]), .Q(lvds_clk)
  );

  lvds_receiver receiver (.lvds_clk(lvds_clk), .lvds_data(lvds_data), .fast_clk(1'b0), .fast_word(56'd0));

  // WORDS
  function automatic logic [55:0] framed(input logic [54:0] bits);
    framed = {^bits, bits};
  endfunction

  task automatic put(input logic [55:0] value);
    @(posedge pixel_clk);
    word <= value;
  endtask

  task automatic die(input logic corrupt);
    put(framed({6'b001000, 1'b1, 48'h0000_0002_000C}));        // HDR, FV, S = 12, L = 2
    put(framed({6'b000011, 1'b1, 48'h0605_0403_0201}));        // SOL, LV, FV
    put(framed({6'b000101, 1'b1, 48'h0C0B_0A09_0807}));        // EOL, LV, FV
    put(framed({6'b000000, 1'b1, 48'h0}));                     // idle
    put(framed({6'b000011, 1'b1, 48'h1615_1413_1211}) ^ {55'd0, corrupt});
    put(framed({6'b000101, 1'b1, 48'h1C1B_1A19_1817}));
    put(56'd0);
  endtask

  // A die cut after its first row, ended by a FAULT word and then 0, or by a
  // FAULT word and more words.
  task automatic cut_die(input integer extra_words);
    put(framed({6'b001000, 1'b1, 48'h0000_0002_000C}));
    put(framed({6'b000011, 1'b1, 48'h0605_0403_0201}));
    put(framed({6'b100101, 1'b1, 48'h0C0B_0A09_0807}));        // FAULT, EOL, LV, FV
    put(framed({6'b100000, 1'b1, 48'h0}));                     // FAULT, FV
    repeat (extra_words) put(framed({6'b100000, 1'b1, 48'h0}));
    put(56'd0);
  endtask

  integer misses = 0;

  task automatic expect_count(input string what, input integer got, input integer want);
    if (got != want) begin
      misses = misses + 1;
      $display("lvds_selftest: %s is %0d, expected %0d", what, got, want);
    end
  endtask

  initial begin
    string directory;
    if (!$value$plusargs("out=%s", directory))
      directory = ".";
    receiver.open_output(directory);
    #100 divider_rst = 1'b0;
    repeat (20) put(56'd0);
    die(1'b0);
    repeat (5) put(56'd0);
    expect_count("dies", receiver.dies_received, 1);
    expect_count("errors after a clean die", receiver.errors, 0);
    expect_count("words in the die", receiver.frame_words, 6);
    expect_count("idle words", receiver.idle_words, 1);

    // parity error, a word outside a frame and a broken clock pattern
    die(1'b1);
    repeat (5) put(56'd0);
    expect_count("errors after a parity error", receiver.errors, 1);
    put(framed({6'b000000, 1'b0, 48'h1}));
    repeat (5) put(56'd0);
    expect_count("errors after a word outside a frame", receiver.errors, 2);
    @(posedge pixel_clk);
    clock_pattern <= 7'b1100111;
    @(posedge pixel_clk);
    clock_pattern <= 7'b1100011;
    repeat (5) put(56'd0);
    expect_count("errors after a bad clock word", receiver.errors, 3);
    expect_count("dies", receiver.dies_received, 2);

    // FAULT word ends a frame, the header with FAULT does not
    cut_die(0);
    repeat (5) put(56'd0);
    expect_count("errors after a cut die", receiver.errors, 3);
    expect_count("dies", receiver.dies_received, 3);
    expect_count("words in the cut die", receiver.frame_words, 4);
    expect_count("rows in the cut die", receiver.frame_rows, 1);
    put(framed({6'b101000, 1'b1, 48'h0000_0002_000C}));        // FAULT, HDR, FV
    put(framed({6'b100000, 1'b1, 48'h0}));
    repeat (5) put(56'd0);
    expect_count("errors after a die cut in its countdown", receiver.errors, 3);
    expect_count("dies", receiver.dies_received, 4);
    expect_count("words in the die cut in its countdown", receiver.frame_words, 2);

    // words after the FAULT word
    cut_die(2);
    repeat (5) put(56'd0);
    expect_count("errors after words that follow a FAULT word", receiver.errors, 5);
    expect_count("dies", receiver.dies_received, 5);

    $display("lvds_selftest: %s", misses == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
/* verilator lint_on INITIALDLY */
/* verilator lint_on PROCASSINIT */
/* verilator lint_on BLKSEQ */
