// Flush level for one domain, acknowledged once held for four of its clocks.
module flush_domain #(
  parameter int COPIES = 1                  // consumers with a register each
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              level,          // ctrl domain
  output logic [COPIES-1:0] flush,

  input  logic              ctrl_clk,
  input  logic              ctrl_rst,
  output logic              ack             // ctrl domain
);

  logic level_at_clk;
  logic [1:0] held;
  logic       seen;

  // The flush reads high while the domain is in reset.
  sync_bit #(.RESET_VALUE(1'b1)) level_sync (.clk(clk), .rst(rst), .d(level), .q(level_at_clk));

  // CONSUMER COPIES
  // Every consumer takes the level from its own register, which the placer
  // puts beside it, so no net from the synchronizer has to cross the die in
  // one clock. keep on the process stops synthesis from merging the equal
  // registers, which it does when keep is on the signal only.
  genvar i;
  generate
    for (i = 0; i < COPIES; i++) begin : gen_copy
      logic copy;

      (* keep *)
      always_ff @(posedge clk or posedge rst) begin
        if (rst)
          copy <= 1'b1;
        else
          copy <= level_at_clk;
      end

      assign flush[i] = copy;
    end
  endgenerate

  // ACKNOWLEDGE
  // The hold is counted on a copy, the stage that the consumers see.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      held <= '0;
      seen <= 1'b0;
    end else if (!flush[0]) begin
      held <= '0;
      seen <= 1'b0;
    end else if (held != 2'd3) begin
      held <= held + 1'b1;
    end else begin
      seen <= 1'b1;
    end
  end

  sync_bit ack_sync (.clk(ctrl_clk), .rst(ctrl_rst), .d(seen), .q(ack));

`ifndef SYNTHESIS
  // Every copy must have read high for four clocks whenever seen is high.
  logic [2:0] high_clocks;

  always @(posedge clk or posedge rst) begin
    if (rst)
      high_clocks <= '0;
    else if (flush != '1)
      high_clocks <= '0;
    else if (high_clocks != 3'd7)
      high_clocks <= high_clocks + 1'b1;
  end

  always @(posedge clk)
    if (!rst && (flush != '0 && flush != '1))
      $error("flush_domain: copies differ (%b)", flush);
    else if (!rst && seen && high_clocks < 3'd4)
      $error("flush_domain: acknowledged after %0d clocks of flush", high_clocks);
`endif

endmodule
