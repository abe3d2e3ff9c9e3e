// Dual-clock FIFO with Gray-code pointers and first-word-fall-through output.
module async_fifo #(
  parameter int WIDTH = 36,
  parameter int DEPTH_LOG2 = 9,
  /* verilator lint_off UNUSEDPARAM */
  parameter bit FULL_WRITE_IS_ERROR = 1'b0    // simulation check, writer never writes when full
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic                  wr_clk,
  input  logic                  wr_rst,
  input  logic                  wr_en,
  input  logic [WIDTH-1:0]      wr_data,
  output logic                  wr_full,
  output logic [DEPTH_LOG2:0]   wr_free,

  input  logic                  rd_clk,
  input  logic                  rd_rst,
  input  logic                  rd_en,
  output logic [WIDTH-1:0]      rd_data,
  output logic                  rd_empty,
  output logic [DEPTH_LOG2:0]   rd_used
);

  localparam int DEPTH = 1 << DEPTH_LOG2;

  function automatic logic [DEPTH_LOG2:0] to_gray(input logic [DEPTH_LOG2:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [DEPTH_LOG2:0] from_gray(input logic [DEPTH_LOG2:0] gray);
    logic [DEPTH_LOG2:0] value;
    value[DEPTH_LOG2] = gray[DEPTH_LOG2];
    for (int i = DEPTH_LOG2 - 1; i >= 0; i--)
      value[i] = value[i+1] ^ gray[i];
    return value;
  endfunction

  // RESETS
  // A reset of either side clears both pointers. Each side holds its own
  // reset until the other side's reset has also left its synchronizer, so
  // the pointers always restart from zero together.
  logic wr_sees_rd_rst, rd_sees_wr_rst;
  logic wr_reset, rd_reset;

  reset_sync wr_side_reset (.clk(wr_clk), .rst_async(rd_rst), .rst(wr_sees_rd_rst));
  reset_sync rd_side_reset (.clk(rd_clk), .rst_async(wr_rst), .rst(rd_sees_wr_rst));

  assign wr_reset = wr_rst | wr_sees_rd_rst;
  assign rd_reset = rd_rst | rd_sees_wr_rst;

  // STORAGE
  logic [WIDTH-1:0] memory [DEPTH];

  // WRITE SIDE
  logic [DEPTH_LOG2:0] wr_bin, wr_gray, rd_gray_at_wr, rd_bin_at_wr;
  logic [DEPTH_LOG2:0] wr_used;
  logic                wr_accept;

  // The flags come straight from flops, so no pointer arithmetic sits in
  // the writer's paths. They are computed from the count before this
  // clock's write and assume that write happened, which wastes at most one
  // entry. A reset sets them at once.
  logic [DEPTH_LOG2:0] wr_free_q;
  logic                wr_full_q;

  assign wr_used = wr_bin - rd_bin_at_wr;

  always_ff @(posedge wr_clk or posedge wr_reset) begin
    if (wr_reset) begin
      wr_full_q <= 1'b1;
      wr_free_q <= '0;
    end else begin
      wr_full_q <= wr_used >= (DEPTH_LOG2+1)'(DEPTH - 1);
      wr_free_q <= wr_used[DEPTH_LOG2] ? '0 : (DEPTH_LOG2+1)'(DEPTH - 1) - wr_used;
    end
  end

  assign wr_full   = wr_full_q;
  assign wr_free   = wr_free_q;
  assign wr_accept = wr_en & ~wr_full;

  always_ff @(posedge wr_clk) begin
    if (wr_accept)
      memory[wr_bin[DEPTH_LOG2-1:0]] <= wr_data;
  end

`ifndef SYNTHESIS
  // A write that meets the reset of either side is refused and belongs to a
  // flushed stream, so only a refusal outside reset is an error.
  logic wr_settled;

  always_ff @(posedge wr_clk or posedge wr_reset) begin
    if (wr_reset)
      wr_settled <= 1'b0;
    else
      wr_settled <= 1'b1;
  end

  always @(posedge wr_clk)
    if (FULL_WRITE_IS_ERROR && wr_settled && !wr_reset && wr_en && wr_full)
      $error("%m: write refused while full");
`endif

  always_ff @(posedge wr_clk or posedge wr_reset) begin
    if (wr_reset) begin
      wr_bin       <= '0;
      wr_gray      <= '0;
      rd_bin_at_wr <= '0;
    end else begin
      if (wr_accept) begin
        wr_bin  <= wr_bin + 1'b1;
        wr_gray <= to_gray(wr_bin + 1'b1);
      end
      rd_bin_at_wr <= from_gray(rd_gray_at_wr);
    end
  end

  // READ SIDE
  // Entries move from the RAM into its output register (stage one) and then
  // into a fabric register that is the head of the FIFO. The RAM output
  // never drives logic directly, because its clock-to-out alone is 5 ns. An
  // entry leaves the pointer count when it enters stage one, and is read
  // there only after the write pointer has crossed through two flops, so the
  // write has settled long before.
  logic [DEPTH_LOG2:0] rd_bin, rd_bin_next, rd_gray, wr_gray_at_rd, wr_bin_at_rd;
  logic [DEPTH_LOG2:0] rd_bin_step, rd_gray_step;
  logic [WIDTH-1:0]    stage_data;
  logic                stage_valid, head_valid, fetch, advance, stored;

  // rd_en arrives late in the clock, so it only selects between pointers
  // that are already computed.
  assign stored       = rd_gray != wr_gray_at_rd;
  assign advance      = stage_valid & (~head_valid | rd_en);
  assign fetch        = stored & (~stage_valid | ~head_valid | rd_en);
  assign rd_bin_step  = rd_bin + 1'b1;
  assign rd_gray_step = to_gray(rd_bin_step);
  assign rd_bin_next  = fetch ? rd_bin_step : rd_bin;
  assign rd_empty     = ~head_valid;

  // The count lags the empty flag, so it never overstates. Every term is a
  // flop that the read reset clears.
  assign rd_used = wr_bin_at_rd - rd_bin + (DEPTH_LOG2+1)'(stage_valid) + (DEPTH_LOG2+1)'(head_valid);

  always_ff @(posedge rd_clk) begin
    if (fetch)
      stage_data <= memory[rd_bin[DEPTH_LOG2-1:0]];
    if (advance)
      rd_data <= stage_data;
  end

  always_ff @(posedge rd_clk or posedge rd_reset) begin
    if (rd_reset) begin
      rd_bin       <= '0;
      rd_gray      <= '0;
      wr_bin_at_rd <= '0;
      stage_valid  <= 1'b0;
      head_valid   <= 1'b0;
    end else begin
      rd_bin       <= rd_bin_next;
      rd_gray      <= fetch ? rd_gray_step : rd_gray;
      wr_bin_at_rd <= from_gray(wr_gray_at_rd);
      stage_valid  <= fetch | (stage_valid & ~advance);
      head_valid   <= advance | (head_valid & ~rd_en);
    end
  end

  // POINTER SYNCHRONIZERS
  sync_bit #(.WIDTH(DEPTH_LOG2 + 1)) rd_pointer_sync (
    .clk(wr_clk), .rst(wr_reset), .d(rd_gray), .q(rd_gray_at_wr)
  );

  sync_bit #(.WIDTH(DEPTH_LOG2 + 1)) wr_pointer_sync (
    .clk(rd_clk), .rst(rd_reset), .d(wr_gray), .q(wr_gray_at_rd)
  );

endmodule
