// Lane output FIFOs and the packer.
module out_stage (
  input  logic             render_clk,
  input  logic             render_rst,       // render reset or flush
  input  logic [7:0]       lane_valid,
  input  logic [7:0][71:0] lane_word,
  output logic [7:0][9:0]  lane_free,

  input  logic             clk,              // pixel clock
  input  logic             rst,
  input  logic             count_rst,
  input  logic             flush,
  input  logic [23:0]      latency,
  input  logic             stripe_sync,
  input  logic             render_enable,
  input  logic             sync_faulted,

  output logic             sync_toggle,
  output logic             sync_served,
  output logic             sync_ignored,
  output logic             enabled,
  output logic [55:0]      word,
  output logic             primed,
  output logic             busy,
  output logic             reduced_rate,
  output logic             dense,
  output logic             die_cut,
  output logic [31:0]      dies_sent
);

  // LANE FIFOS
  // Each is two 512 x 36 block RAMs side by side, read as eight pixels. A
  // pixel flush or reset puts the write side in reset up to a few render
  // clocks before the render flush reaches the lanes, and the words that a
  // lane writes meanwhile are refused. They belong to the flushed pass.
  logic [7:0]       lane_empty, lane_read, unused_full;
  logic [7:0][71:0] lane_data;
  logic [7:0][9:0]  lane_used;

  generate
    for (genvar i = 0; i < 8; i++) begin : gen_lane_fifo
      async_fifo #(.WIDTH(72), .DEPTH_LOG2(9), .FULL_WRITE_IS_ERROR(1'b1)) lane_fifo (
        .wr_clk(render_clk), .wr_rst(render_rst), .wr_en(lane_valid[i]), .wr_data(lane_word[i]),
        .wr_full(unused_full[i]), .wr_free(lane_free[i]),
        .rd_clk(clk), .rd_rst(rst | flush), .rd_en(lane_read[i]), .rd_data(lane_data[i]),
        .rd_empty(lane_empty[i]), .rd_used(lane_used[i])
      );
    end
  endgenerate

  // PACKER
  packer pack (
    .clk(clk), .rst(rst), .count_rst(count_rst), .flush_in(flush),
    .lane_empty(lane_empty), .lane_data(lane_data), .lane_used(lane_used), .lane_read(lane_read),
    .latency(latency), .stripe_sync(stripe_sync), .render_enable(render_enable),
    .sync_toggle(sync_toggle), .sync_served(sync_served), .sync_ignored(sync_ignored),
    .sync_faulted(sync_faulted),
    .enabled(enabled), .word(word),
    .primed(primed), .busy(busy), .reduced_rate(reduced_rate), .dense(dense),
    .die_cut(die_cut), .dies_sent(dies_sent)
  );

endmodule
