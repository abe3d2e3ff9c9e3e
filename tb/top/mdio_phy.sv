// Clause 22 management slave of the PHY, with a small register file and MDC and MDIO checks.
`timescale 1ns/1ps
/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */
module mdio_phy #(
  parameter logic [4:0] PHY_ADDRESS  = 5'd1,
  parameter real        OUTPUT_DELAY = 300.0,   // ns after the MDC rise, the clause 22 limit
  parameter integer     REPORT_LIMIT = 20
) (
  input  wire mdc,
  inout  wire mdio
);

  // Clause 22 timing, ns
  // The period check allows 1 ps of rounding in the oscillator model.
  localparam real MDC_PERIOD_MIN = 399.999;
  localparam real MDC_PHASE_MIN  = 160.0;
  localparam real SETUP_MIN      = 10.0;
  localparam real HOLD_MIN       = 10.0;

  integer errors = 0;
  integer writes = 0;
  integer reads = 0;
  integer foreign = 0;       // frames to another PHY address

  task automatic fail(input string text);
    errors = errors + 1;
    if (errors <= REPORT_LIMIT)
      $display("mdio_phy: ERROR at %0.3f ns: %s", $realtime, text);
  endtask

  // REGISTERS
  // Registers 1 to 3 (status and identifier) are read-only.
  logic [15:0] registers [32];

  initial begin
    for (int k = 0; k < 32; k++)
      registers[k] = 16'h0000;
    registers[0] = 16'h1140;
    registers[1] = 16'h796D;
    registers[2] = 16'h0D2D;
    registers[3] = 16'hB001;
  end

  function automatic logic read_only(input logic [4:0] register);
    return register >= 5'd1 && register <= 5'd3;
  endfunction

  // OUTPUT DRIVER
  logic drive = 1'b0;
  logic drive_value = 1'b1;

  assign mdio = drive ? drive_value : 1'bz;

  task automatic drive_after(input logic enable, input logic value);
    drive <= #(OUTPUT_DELAY) enable;
    drive_value <= #(OUTPUT_DELAY) value;
  endtask

  // FRAME STATE
  // position counts the bits after the preamble: 0 and 1 start, 2 and 3
  // opcode, 4 to 8 PHY address, 9 to 13 register, 14 and 15 turnaround,
  // 16 to 31 data.
  integer      ones = 0;
  logic        lost = 1'b0;
  logic        in_frame = 1'b0;
  integer      position = 0;
  logic [12:0] header = '0;
  logic [15:0] data = '0;
  logic        reading = 1'b0;
  logic        answering = 1'b0;
  logic [4:0]  register_address = '0;
  logic [15:0] read_value = '0;

  // Bits that the station drives, for the setup and hold checks
  logic station_bit;
  assign station_bit = !in_frame || position < 14 || !reading;

  // MDC AND MDIO TIMING
  real last_rise = -1.0e9;
  real last_fall = -1.0e9;
  real last_change = -1.0e9;

  always @(mdio) begin
    last_change = $realtime;
    if (station_bit && $realtime - last_rise < HOLD_MIN)
      fail($sformatf("MDIO changed %0.1f ns after the MDC rise", $realtime - last_rise));
  end

  always @(negedge mdc) begin
    if ($realtime - last_rise < MDC_PHASE_MIN)
      fail($sformatf("MDC high for %0.1f ns", $realtime - last_rise));
    last_fall = $realtime;
  end

  // BIT SEQUENCER
  always @(posedge mdc) begin
    logic bit_value;

    if ($realtime - last_rise < MDC_PERIOD_MIN)
      fail($sformatf("MDC period of %0.1f ns", $realtime - last_rise));
    if ($realtime - last_fall < MDC_PHASE_MIN)
      fail($sformatf("MDC low for %0.1f ns", $realtime - last_fall));
    if (station_bit && $realtime - last_change < SETUP_MIN)
      fail($sformatf("MDIO changed %0.1f ns before the MDC rise", $realtime - last_change));
    last_rise = $realtime;
    bit_value = mdio;

    if (!in_frame) begin
      if (bit_value === 1'b1) begin
        ones = ones + 1;
      end else begin
        // A short preamble is reported once, and the bits up to the next
        // full preamble are ignored.
        if (ones < 32 && !lost)
          fail($sformatf("start after a preamble of %0d bits", ones));
        if (bit_value !== 1'b0)
          fail("MDIO unknown in the preamble");
        in_frame = ones >= 32;
        lost = ones < 32;
        position = 1;
        header = '0;
        ones = 0;
      end
    end else begin
      if (position < 14) begin
        header = {header[11:0], bit_value};
        if (bit_value !== 1'b0 && bit_value !== 1'b1)
          fail($sformatf("MDIO unknown at frame bit %0d", position));
      end

      // header complete: start, opcode, PHY address, register
      if (position == 13) begin
        register_address = header[4:0];
        reading = header[11:10] == 2'b10;
        answering = header[9:5] == PHY_ADDRESS;
        if (!header[12])
          fail("start field is not 01");
        if (header[11:10] != 2'b10 && header[11:10] != 2'b01)
          fail($sformatf("opcode %b", header[11:10]));
        if (!answering)
          foreign = foreign + 1;
        read_value = registers[register_address];
      end

      // turnaround and data
      if (reading) begin
        if (position == 14 && answering) begin
          if (bit_value !== 1'b1)
            fail("MDIO low in the first turnaround bit of a read");
          drive_after(1'b1, 1'b0);
        end
        if (position >= 15 && position <= 30 && answering)
          drive_after(1'b1, read_value[30 - position]);
        if (position >= 15 && answering && drive && bit_value !== drive_value)
          fail($sformatf("MDIO is %b while the PHY drives %b", bit_value, drive_value));
        if (position == 31 && answering) begin
          drive_after(1'b0, 1'b1);
          reads = reads + 1;
        end
      end else if (position >= 14) begin
        if (position == 14 && bit_value !== 1'b1)
          fail("write turnaround does not start with 1");
        if (position == 15 && bit_value !== 1'b0)
          fail("write turnaround does not end with 0");
        if (position >= 16)
          data = {data[14:0], bit_value};
        if (position == 31 && answering) begin
          writes = writes + 1;
          if (!read_only(register_address))
            registers[register_address] = data;
        end
      end

      if (position == 31)
        in_frame = 1'b0;
      position = position + 1;
    end
  end

endmodule
/* verilator lint_on PROCASSINIT */
/* verilator lint_on BLKSEQ */
