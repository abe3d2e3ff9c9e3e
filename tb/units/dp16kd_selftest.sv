// Self-check of the DP16KD model in four configurations.
`timescale 1ns/1ps

module dp16kd_selftest;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  // CONFIGURATIONS
  // ring is the 36-bit form with output registers as mac_rx instantiates it,
  // plain the same form without them, with byte enables and an asynchronous
  // reset. dual_a and dual_b are true dual-port forms that mix 9 and 18-bit
  // ports and cover the three write modes and both register modes.
  logic        wide_write, wide_read, wide_output, wide_reset, plain_reset;
  logic [8:0]  wide_write_word, wide_read_word;
  logic [3:0]  wide_bytes;
  logic [35:0] wide_data;
  wire  [35:0] ring_out, plain_out;

  dp16kd_pins #(.WIDTH_A(36), .WIDTH_B(36), .REGMODE_A("OUTREG"), .REGMODE_B("OUTREG")) ring (
    .clk(clk),
    .ce_a(1'b1), .oce_a(wide_output), .we_a(1'b1), .rst_a(1'b0),
    .address_a({wide_write_word, 1'b0, {4{wide_write}}}), .data_a(wide_data[17:0]), .out_a(ring_out[17:0]),
    .ce_b(wide_read), .oce_b(wide_output), .we_b(1'b0), .rst_b(wide_reset),
    .address_b({wide_read_word, 5'd0}), .data_b(wide_data[35:18]), .out_b(ring_out[35:18])
  );

  dp16kd_pins #(.WIDTH_A(36), .WIDTH_B(36), .RESETMODE("ASYNC")) plain (
    .clk(clk),
    .ce_a(wide_write), .oce_a(1'b1), .we_a(1'b1), .rst_a(1'b0),
    .address_a({wide_write_word, 1'b0, wide_bytes}), .data_a(wide_data[17:0]), .out_a(plain_out[17:0]),
    .ce_b(wide_read), .oce_b(1'b1), .we_b(1'b0), .rst_b(plain_reset),
    .address_b({wide_read_word, 5'd0}), .data_b(wide_data[35:18]), .out_b(plain_out[35:18])
  );

  logic [1:0]  enable, output_enable, write, sync_reset, async_reset;
  logic [13:0] address [2];
  logic [17:0] data [2];
  wire  [17:0] dual_a_out [2];
  wire  [17:0] dual_b_out [2];

  dp16kd_pins #(.WIDTH_A(9), .WIDTH_B(18), .REGMODE_A("OUTREG"), .REGMODE_B("NOREG"),
                .WRITEMODE_A("READBEFOREWRITE"), .WRITEMODE_B("WRITETHROUGH")) dual_a (
    .clk(clk),
    .ce_a(enable[0]), .oce_a(output_enable[0]), .we_a(write[0]), .rst_a(sync_reset[0]),
    .address_a(address[0]), .data_a(data[0]), .out_a(dual_a_out[0]),
    .ce_b(enable[1]), .oce_b(output_enable[1]), .we_b(write[1]), .rst_b(sync_reset[1]),
    .address_b(address[1]), .data_b(data[1]), .out_b(dual_a_out[1])
  );

  dp16kd_pins #(.WIDTH_A(18), .WIDTH_B(9), .REGMODE_A("NOREG"), .REGMODE_B("OUTREG"),
                .RESETMODE("ASYNC")) dual_b (
    .clk(clk),
    .ce_a(enable[0]), .oce_a(output_enable[0]), .we_a(write[0]), .rst_a(async_reset[0]),
    .address_a(address[0]), .data_a(data[0]), .out_a(dual_b_out[0]),
    .ce_b(enable[1]), .oce_b(output_enable[1]), .we_b(write[1]), .rst_b(async_reset[1]),
    .address_b(address[1]), .data_b(data[1]), .out_b(dual_b_out[1])
  );

  // EXPECTED OUTPUTS, 36-BIT FORM
  // The reference memories hold 36-bit words, so they do not share the
  // model's row layout.
  logic [35:0] ring_memory [512];
  logic [35:0] plain_memory [512];
  logic [35:0] ring_latch, ring_expected, plain_expected;

  always_ff @(posedge clk) begin
    if (wide_write)
      ring_memory[wide_write_word] <= wide_data;
    if (wide_reset) begin
      ring_latch <= '0;
      ring_expected <= '0;
    end else begin
      if (wide_read)
        ring_latch <= ring_memory[wide_read_word];
      if (wide_output)
        ring_expected <= ring_latch;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++)
      if (wide_write && wide_bytes[k])
        plain_memory[wide_write_word][9 * k +: 9] <= wide_data[9 * k +: 9];
  end

  always_ff @(posedge clk or posedge plain_reset) begin
    if (plain_reset)
      plain_expected <= '0;
    else if (wide_read)
      plain_expected <= plain_memory[wide_read_word];
  end

  // EXPECTED OUTPUTS, TRUE DUAL PORT
  // The reference memories hold 9-bit bytes, dual_a in 0 to 2,047 and dual_b
  // from 2,048. An 18-bit word w is bytes 2w (bits 8:0) and 2w + 1, and a
  // 9-bit word at address a is byte a[13:3].
  localparam integer NORMAL = 0, WRITETHROUGH = 1, READBEFOREWRITE = 2;

  logic [8:0]  bytes [4096];
  logic [17:0] latch_a [2], latch_b [2], expected_a [2], expected_b [2];

  // One port of a reference memory: the bytes after the clock, and the word
  // that the read latch takes if load is set.
  task automatic port_step(input integer base, input integer width, input integer mode, input logic we,
                           input logic [13:0] where, input logic [17:0] value,
                           output logic load, output logic [17:0] word);
    logic [17:0] old_word, new_word;
    integer low;
    if (width == 18) begin
      low = base + 2 * where[13:4];
      old_word = {bytes[low + 1], bytes[low]};
      new_word = old_word;
      if (we && where[0]) new_word[8:0] = value[8:0];
      if (we && where[1]) new_word[17:9] = value[17:9];
      if (we) begin
        bytes[low] = new_word[8:0];
        bytes[low + 1] = new_word[17:9];
      end
    end else begin
      low = base + where[13:3];
      old_word = {9'd0, bytes[low]};
      new_word = {9'd0, value[8:0]};
      if (we) bytes[low] = value[8:0];
    end
    load = !we || mode != NORMAL;
    word = we && mode == WRITETHROUGH ? new_word : old_word;
  endtask

  logic        load_a, load_b;
  logic [17:0] word_a, word_b;

  always @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (sync_reset[p]) begin
        latch_a[p] <= '0;
        expected_a[p] <= '0;
      end else begin
        if (enable[p]) begin
          port_step(0, p == 0 ? 9 : 18, p == 0 ? READBEFOREWRITE : WRITETHROUGH, write[p], address[p], data[p],
                    load_a, word_a);
          if (load_a)
            latch_a[p] <= word_a;
        end
        if (p == 0 && output_enable[p])
          expected_a[p] <= latch_a[p];
      end
    end
  end

  always @(posedge clk or posedge async_reset[0] or posedge async_reset[1]) begin
    for (int p = 0; p < 2; p++) begin
      if (async_reset[p]) begin
        latch_b[p] <= '0;
        expected_b[p] <= '0;
      end else if (clk) begin
        if (enable[p]) begin
          port_step(2048, p == 0 ? 18 : 9, NORMAL, write[p], address[p], data[p], load_b, word_b);
          if (load_b)
            latch_b[p] <= word_b;
        end
        if (p == 1 && output_enable[p])
          expected_b[p] <= latch_b[p];
      end
    end
  end

  // STIMULUS AND CHECKS
  // Every output is compared on the falling edge, and then the inputs change.
  // The two ports of one memory never meet on a row in the same clock, a
  // read never meets a write to its word, and a port never writes while its
  // reset is asserted, because the block RAM leaves those cases undefined.
  // The asynchronous resets change a quarter clock later, between edges.
  integer cycle, errors = 0, checks = 0, seed = 11;
  logic [1:0]  next_async;
  logic        lower;

  task automatic check(input string name, input logic [35:0] got, input logic [35:0] expected);
    checks = checks + 1;
    if (got !== expected) begin
      errors = errors + 1;
      if (errors <= 10)
        $display("dp16kd_selftest: cycle %0d %s %h, expected %h", cycle, name, got, expected);
    end
  endtask

  initial begin
    for (int i = 0; i < 512; i++) begin
      ring_memory[i] = '0;
      plain_memory[i] = '0;
    end
    for (int i = 0; i < 4096; i++)
      bytes[i] = '0;
    {wide_write, wide_read, wide_output, wide_write_word, wide_read_word, wide_bytes, wide_data} = '0;
    {enable, output_enable, write} = '0;
    address[0] = '0;
    address[1] = '0;
    data[0] = '0;
    data[1] = '0;
    wide_reset = 1'b1;
    plain_reset = 1'b1;
    sync_reset = 2'b11;
    async_reset = 2'b11;
    for (cycle = 0; cycle < 20000; cycle = cycle + 1) begin
      @(negedge clk);
      if (cycle >= 4) begin
        check("ring", ring_out, ring_expected);
        check("plain", plain_out, plain_expected);
        check("dual_a port A", {18'd0, dual_a_out[0]}, {18'd0, expected_a[0]});
        check("dual_a port B", {18'd0, dual_a_out[1]}, {18'd0, latch_a[1]});
        check("dual_b port A", {18'd0, dual_b_out[0]}, {18'd0, latch_b[0]});
        check("dual_b port B", {18'd0, dual_b_out[1]}, {18'd0, expected_b[1]});
      end

      wide_write = 1'($random(seed));
      wide_read = ($random(seed) & 3) != 0;
      wide_output = ($random(seed) & 3) != 0;
      wide_write_word = 9'($random(seed) & 31);
      wide_read_word = 9'($random(seed) & 31);
      if (wide_read && wide_write && wide_read_word == wide_write_word)
        wide_write_word[0] = ~wide_write_word[0];
      wide_bytes = 4'($random(seed));
      wide_data = {4'($random(seed)), 32'($random(seed))};
      wide_reset = cycle < 2 || ($random(seed) & 63) == 0;

      lower = 1'($random(seed));
      for (int p = 0; p < 2; p++) begin
        address[p] = {6'd0, lower ^ p[0], 3'($random(seed)), 4'($random(seed))};
        data[p] = 18'($random(seed));
        enable[p] = ($random(seed) & 3) != 0;
        output_enable[p] = ($random(seed) & 3) != 0;
        sync_reset[p] = cycle < 2 || ($random(seed) & 63) == 0;
        next_async[p] = cycle < 2 || ($random(seed) & 63) == 0;
        write[p] = 1'($random(seed)) && !sync_reset[p] && !next_async[p];
      end
      #2.5;
      plain_reset = cycle < 2 || ($random(seed) & 63) == 0;
      async_reset = next_async;
    end
    $display("dp16kd_selftest: %0d checks, %0d errors", checks, errors);
    if (errors != 0)
      $fatal(1, "dp16kd_selftest: FAIL");
    $finish;
  end

endmodule

// The model's pins as vectors, chip selects 0.
module dp16kd_pins #(
  parameter integer WIDTH_A = 18,
  parameter integer WIDTH_B = 18,
  parameter [127:0] REGMODE_A = "NOREG",
  parameter [127:0] REGMODE_B = "NOREG",
  parameter [127:0] WRITEMODE_A = "NORMAL",
  parameter [127:0] WRITEMODE_B = "NORMAL",
  parameter [127:0] RESETMODE = "SYNC"
) (
  input         clk,
  input         ce_a, oce_a, we_a, rst_a,
  input  [13:0] address_a,
  input  [17:0] data_a,
  output [17:0] out_a,
  input         ce_b, oce_b, we_b, rst_b,
  input  [13:0] address_b,
  input  [17:0] data_b,
  output [17:0] out_b
);
  DP16KD #(
    .DATA_WIDTH_A(WIDTH_A), .DATA_WIDTH_B(WIDTH_B), .REGMODE_A(REGMODE_A), .REGMODE_B(REGMODE_B),
    .WRITEMODE_A(WRITEMODE_A), .WRITEMODE_B(WRITEMODE_B), .RESETMODE(RESETMODE), .GSR("DISABLED")
  ) ram (
    .DIA17(data_a[17]), .DIA16(data_a[16]), .DIA15(data_a[15]), .DIA14(data_a[14]), .DIA13(data_a[13]),
    .DIA12(data_a[12]), .DIA11(data_a[11]), .DIA10(data_a[10]), .DIA9(data_a[9]), .DIA8(data_a[8]),
    .DIA7(data_a[7]), .DIA6(data_a[6]), .DIA5(data_a[5]), .DIA4(data_a[4]), .DIA3(data_a[3]),
    .DIA2(data_a[2]), .DIA1(data_a[1]), .DIA0(data_a[0]),
    .ADA13(address_a[13]), .ADA12(address_a[12]), .ADA11(address_a[11]), .ADA10(address_a[10]),
    .ADA9(address_a[9]), .ADA8(address_a[8]), .ADA7(address_a[7]), .ADA6(address_a[6]), .ADA5(address_a[5]),
    .ADA4(address_a[4]), .ADA3(address_a[3]), .ADA2(address_a[2]), .ADA1(address_a[1]), .ADA0(address_a[0]),
    .CEA(ce_a), .OCEA(oce_a), .CLKA(clk), .WEA(we_a), .RSTA(rst_a), .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
    .DOA17(out_a[17]), .DOA16(out_a[16]), .DOA15(out_a[15]), .DOA14(out_a[14]), .DOA13(out_a[13]),
    .DOA12(out_a[12]), .DOA11(out_a[11]), .DOA10(out_a[10]), .DOA9(out_a[9]), .DOA8(out_a[8]),
    .DOA7(out_a[7]), .DOA6(out_a[6]), .DOA5(out_a[5]), .DOA4(out_a[4]), .DOA3(out_a[3]),
    .DOA2(out_a[2]), .DOA1(out_a[1]), .DOA0(out_a[0]),
    .DIB17(data_b[17]), .DIB16(data_b[16]), .DIB15(data_b[15]), .DIB14(data_b[14]), .DIB13(data_b[13]),
    .DIB12(data_b[12]), .DIB11(data_b[11]), .DIB10(data_b[10]), .DIB9(data_b[9]), .DIB8(data_b[8]),
    .DIB7(data_b[7]), .DIB6(data_b[6]), .DIB5(data_b[5]), .DIB4(data_b[4]), .DIB3(data_b[3]),
    .DIB2(data_b[2]), .DIB1(data_b[1]), .DIB0(data_b[0]),
    .ADB13(address_b[13]), .ADB12(address_b[12]), .ADB11(address_b[11]), .ADB10(address_b[10]),
    .ADB9(address_b[9]), .ADB8(address_b[8]), .ADB7(address_b[7]), .ADB6(address_b[6]), .ADB5(address_b[5]),
    .ADB4(address_b[4]), .ADB3(address_b[3]), .ADB2(address_b[2]), .ADB1(address_b[1]), .ADB0(address_b[0]),
    .CEB(ce_b), .OCEB(oce_b), .CLKB(clk), .WEB(we_b), .RSTB(rst_b), .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
    .DOB17(out_b[17]), .DOB16(out_b[16]), .DOB15(out_b[15]), .DOB14(out_b[14]), .DOB13(out_b[13]),
    .DOB12(out_b[12]), .DOB11(out_b[11]), .DOB10(out_b[10]), .DOB9(out_b[9]), .DOB8(out_b[8]),
    .DOB7(out_b[7]), .DOB6(out_b[6]), .DOB5(out_b[5]), .DOB4(out_b[4]), .DOB3(out_b[3]),
    .DOB2(out_b[2]), .DOB1(out_b[1]), .DOB0(out_b[0])
  );
endmodule
