// Clause 22 management master for the PHY.
module mdio_master #(
  parameter int HALF_PERIOD = 11        // clocks per MDC phase, 2.27 MHz at 50 MHz
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        start,
  input  logic        read,
  input  logic [4:0]  phy_address,
  input  logic [4:0]  register_address,
  input  logic [15:0] write_data,
  output logic        busy,
  output logic [15:0] read_data,

  output logic        mdc,
  output logic        mdio_out,
  output logic        mdio_oe,
  input  logic        mdio_in
);

  localparam int PHASE_BITS = $clog2(2 * HALF_PERIOD);

  // INPUT SYNCHRONIZER
  // The sample is taken two clocks late, at 400 ns after the previous MDC
  // rise, which still meets the PHY's 300 ns output delay. MDC is 440 ns
  // rather than clause 22's 400 ns minimum, so a fast oscillator keeps it legal.
  logic mdio_sync;

  sync_bit mdio_in_sync (.clk(clk), .rst(rst), .d(mdio_in), .q(mdio_sync));

  // FRAME
  // Bits 63 to 0: preamble, start, opcode, PHY, register, turnaround, data,
  // and one idle bit with the driver off.
  logic [63:0]           frame;
  logic [6:0]            bit_count;
  logic [PHASE_BITS-1:0] phase;
  logic                  reading;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      busy      <= 1'b0;
      reading   <= 1'b0;
      bit_count <= '0;
      phase     <= '0;
      mdc       <= 1'b0;
      mdio_out  <= 1'b1;
      mdio_oe   <= 1'b0;
      frame     <= '0;
      read_data <= '0;
    end else if (!busy) begin
      mdc <= 1'b0;
      if (start) begin
        busy      <= 1'b1;
        reading   <= read;
        bit_count <= 7'd65;
        phase     <= '0;
        frame     <= {32'hFFFF_FFFF, 2'b01, read ? 2'b10 : 2'b01, phy_address,
                      register_address, read ? 2'b11 : 2'b10,
                      read ? 16'hFFFF : write_data};
      end
    end else begin
      phase <= phase + 1'b1;

      if (phase == '0) begin
        mdc       <= 1'b0;
        mdio_out  <= frame[63];
        mdio_oe   <= bit_count > 7'd1 && !(reading && bit_count <= 7'd19);
        frame     <= {frame[62:0], 1'b1};
        bit_count <= bit_count - 7'd1;
      end

      if (phase == PHASE_BITS'(HALF_PERIOD)) begin
        mdc <= 1'b1;
        if (reading && bit_count <= 7'd16 && bit_count != 7'd0)
          read_data <= {read_data[14:0], mdio_sync};
      end

      if (phase == PHASE_BITS'(2 * HALF_PERIOD - 1)) begin
        phase <= '0;
        if (bit_count == 7'd0) begin
          busy    <= 1'b0;
          mdio_oe <= 1'b0;
        end
      end
    end
  end

endmodule
