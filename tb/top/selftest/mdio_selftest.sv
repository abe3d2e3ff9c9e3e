// Check of the MDIO PHY model against a behavioural station, with planted frame faults.
`timescale 1ns/1ps
/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */
/* verilator lint_off ZERODLY */
module mdio_selftest;

  logic mdc = 1'b0;
  logic station_drive = 1'b0;
  logic station_value = 1'b1;
  tri1  mdio;

  assign mdio = station_drive ? station_value : 1'bz;

  mdio_phy #(.PHY_ADDRESS(5'd1)) phy (.mdc(mdc), .mdio(mdio));

  integer misses = 0;

  task automatic expect_value(input string what, input logic [15:0] got, input logic [15:0] want);
    if (got != want) begin
      misses = misses + 1;
      $display("mdio_selftest: %s is %h, expected %h", what, got, want);
    end
  endtask

  task automatic expect_count(input string what, input integer got, input integer want);
    if (got != want) begin
      misses = misses + 1;
      $display("mdio_selftest: %s is %0d, expected %0d", what, got, want);
    end
  endtask

  // STATION
  // Each bit starts at the MDC fall. The station changes MDIO change_at ns
  // after the fall, samples just before the rise, and releases the line for
  // the data of a read and for one idle bit at the end. A read turnaround of
  // 11 is released too, any other is driven as a planted fault.
  task automatic frame(input logic [1:0] opcode, input logic [4:0] phy_address,
                       input logic [4:0] register, input logic [15:0] value,
                       input integer preamble, input logic [1:0] turnaround,
                       input real half, input real change_at, output logic [15:0] result);
    logic [31:0] body;
    logic        reading;
    body = {2'b01, opcode, phy_address, register, turnaround, value};
    reading = opcode == 2'b10;
    result = '0;
    for (int k = 0; k < preamble + 33; k++) begin
      mdc = 1'b0;
      #(change_at);
      if (k < preamble) begin
        station_drive = 1'b1;
        station_value = 1'b1;
      end else if (k < preamble + 32 && !(reading && k >= preamble + (turnaround == 2'b11 ? 14 : 16))) begin
        station_drive = 1'b1;
        station_value = body[31 - (k - preamble)];
      end else begin
        station_drive = 1'b0;
      end
      #(half - change_at);
      if (k >= preamble + 16 && k < preamble + 32)
        result = {result[14:0], mdio};
      mdc = 1'b1;
      #(half);
    end
  endtask

  task automatic write_register(input logic [4:0] phy_address, input logic [4:0] register,
                                input logic [15:0] value);
    logic [15:0] unused;
    frame(2'b01, phy_address, register, value, 32, 2'b10, 200.0, 0.0, unused);
  endtask

  task automatic read_register(input logic [4:0] phy_address, input logic [4:0] register,
                               output logic [15:0] value);
    frame(2'b10, phy_address, register, 16'h0000, 32, 2'b11, 200.0, 0.0, value);
  endtask

  // A planted fault must raise the model's error count.
  task automatic expect_errors(input string what, input integer errors_before);
    if (phy.errors == errors_before) begin
      misses = misses + 1;
      $display("mdio_selftest: %s raised no error", what);
    end
  endtask

  initial begin
    logic [15:0] value;
    integer errors_before;

    // CLEAN FRAMES
    #1000;
    write_register(5'd1, 5'd4, 16'hA5C3);
    read_register(5'd1, 5'd4, value);
    expect_value("register 4 after a write", value, 16'hA5C3);
    read_register(5'd1, 5'd2, value);
    expect_value("identifier register 2", value, 16'h0D2D);
    write_register(5'd1, 5'd1, 16'h0000);
    read_register(5'd1, 5'd1, value);
    expect_value("read-only register 1 after a write", value, 16'h796D);
    read_register(5'd7, 5'd4, value);
    expect_value("read of PHY address 7", value, 16'hFFFF);
    write_register(5'd7, 5'd4, 16'h0000);
    read_register(5'd1, 5'd4, value);
    expect_value("register 4 after a write to PHY address 7", value, 16'hA5C3);
    expect_count("model errors on clean frames", phy.errors, 0);
    expect_count("writes", phy.writes, 2);
    expect_count("reads", phy.reads, 4);
    expect_count("frames to another address", phy.foreign, 2);

    // PLANTED FAULTS
    // The idle bit of the frame before counts as preamble, as on the line.
    errors_before = phy.errors;
    frame(2'b01, 5'd1, 5'd5, 16'h1111, 30, 2'b10, 200.0, 0.0, value);
    expect_errors("a preamble of 30 bits and the idle bit", errors_before);
    read_register(5'd1, 5'd5, value);
    expect_value("register 5 after a write with a short preamble", value, 16'h0000);

    errors_before = phy.errors;
    frame(2'b01, 5'd1, 5'd5, 16'h2222, 32, 2'b00, 200.0, 0.0, value);
    expect_errors("a write turnaround of 00", errors_before);

    errors_before = phy.errors;
    frame(2'b01, 5'd1, 5'd5, 16'h2222, 32, 2'b11, 200.0, 0.0, value);
    expect_errors("a write turnaround of 11", errors_before);

    errors_before = phy.errors;
    frame(2'b11, 5'd1, 5'd5, 16'h0000, 32, 2'b10, 200.0, 0.0, value);
    expect_errors("opcode 11", errors_before);

    errors_before = phy.errors;
    frame(2'b10, 5'd1, 5'd2, 16'h0000, 32, 2'b11, 150.0, 0.0, value);
    expect_errors("MDC at 300 ns", errors_before);

    errors_before = phy.errors;
    frame(2'b01, 5'd1, 5'd6, 16'h5555, 32, 2'b10, 200.0, 195.0, value);
    expect_errors("MDIO changed 5 ns before the MDC rise", errors_before);

    errors_before = phy.errors;
    frame(2'b10, 5'd1, 5'd2, 16'h0000, 32, 2'b01, 200.0, 0.0, value);
    expect_errors("station driving 0 in the read turnaround", errors_before);

    $display("mdio_selftest: %0d model errors on planted faults", phy.errors);
    $display("mdio_selftest: %s", misses == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
/* verilator lint_on ZERODLY */
/* verilator lint_on PROCASSINIT */
/* verilator lint_on BLKSEQ */
