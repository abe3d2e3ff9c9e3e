// Exact clamped signed distance of every window pixel, vertical pass then horizontal pass.
module distance_unit #(
  /* verilator lint_off UNUSEDPARAM */
  parameter int LANE = 0
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic        clk, rst,
  input  logic        mask_valid, mask_inside, mask_edge, mask_layer, mask_row_start, mask_pass_start,
  input  logic        mask_group,                    // edge group, 0 on a non-edge pixel
  input  logic [15:0] pass_length,
  input  logic [5:0]  pass_width64,
  output logic        dist_valid,
  output logic [9:0]  dist_s,
  output logic        dist_inside, dist_layer, dist_group, dist_row_start, dist_pass_start
);

  // Clocks from a sampled mask_valid to its dist_valid, which is also the
  // most output pixels that can still appear once mask_valid stops. The
  // lane's throttle counts on this figure.
  /* verilator lint_off UNUSEDPARAM */
  localparam int PIPELINE_DEPTH = 18;
  /* verilator lint_on UNUSEDPARAM */

  localparam int REACH = 32;
  localparam int FIRST_OUTPUT = 2 * REACH;      // first output row and column of the window
  localparam int TAG_BITS = 3;                  // {first of pass, first of row, output}

  // The unit follows the row and pass marks alone. Every pass brings its own
  // L + 72 rows of W + 72 pixels, so the geometry ports are not needed here.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [21:0] unused_geometry;
  /* verilator lint_on UNUSEDSIGNAL */
  assign unused_geometry = {pass_length, pass_width64};

  // POSITION
  // The row count saturates at FIRST_OUTPUT + 1, which is enough to tell
  // the first output row from the later ones.
  logic [8:0] column_count, column;
  logic [6:0] row_count, row;

  always_comb begin
    column = mask_row_start || mask_pass_start ? 9'd0 : column_count;
    if (mask_pass_start)
      row = 7'd0;
    else if (mask_row_start)
      row = row_count > 7'(FIRST_OUTPUT) ? row_count : row_count + 7'd1;
    else
      row = row_count;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      column_count <= '0;
      row_count <= '0;
    end else if (mask_valid) begin
      column_count <= column + 9'd1;
      row_count <= row;
    end
  end

  // INPUT REGISTERS
  logic in_valid, in_inside, in_edge, in_layer, in_group;
  logic [8:0] in_column;
  logic [TAG_BITS-1:0] in_tag;
  logic output_pixel;

  assign output_pixel = row >= 7'(FIRST_OUTPUT) && column >= 9'(FIRST_OUTPUT);

  always_ff @(posedge clk) begin
    in_column <= column;
    in_inside <= mask_inside;
    in_edge <= mask_edge;
    in_layer <= mask_layer;
    in_group <= mask_group;
    in_tag <= {output_pixel && row == 7'(FIRST_OUTPUT) && column == 9'(FIRST_OUTPUT),
               output_pixel && column == 9'(FIRST_OUTPUT),
               output_pixel};
  end

  always_ff @(posedge clk) begin
    if (rst)
      in_valid <= 1'b0;
    else
      in_valid <= mask_valid;
  end

  // VERTICAL PASS
  logic column_valid, column_inside, column_edge, column_layer;
  logic [11:0] column_key;
  logic [7:0] column_rank;
  logic [TAG_BITS-1:0] column_tag;

  dist_column #(.TAG_BITS(TAG_BITS)) vertical (
    .clk, .rst,
    .in_valid, .in_column, .in_inside, .in_edge, .in_layer, .in_group, .in_tag,
    .out_valid(column_valid), .out_key(column_key), .out_rank(column_rank),
    .out_inside(column_inside), .out_edge(column_edge), .out_layer(column_layer),
    .out_tag(column_tag)
  );

  // HORIZONTAL PASS
  logic row_valid, row_b, row_inside, row_edge, row_layer, row_group;
  logic [12:0] row_key;
  logic [TAG_BITS-1:0] row_tag;

  dist_row #(.TAG_BITS(TAG_BITS)) horizontal (
    .clk, .rst,
    .in_valid(column_valid), .in_key(column_key), .in_rank(column_rank),
    .in_inside(column_inside), .in_edge(column_edge), .in_layer(column_layer),
    .in_tag(column_tag),
    .out_valid(row_valid), .out_key(row_key), .out_b(row_b),
    .out_inside(row_inside), .out_edge(row_edge), .out_layer(row_layer), .out_group(row_group),
    .out_tag(row_tag)
  );

  // SQUARE ROOT AND SIGN
  logic final_valid;
  logic [TAG_BITS-1:0] final_tag;

  dist_magnitude #(.TAG_BITS(TAG_BITS)) signed_distance (
    .clk, .rst,
    .in_valid(row_valid), .in_key(row_key), .in_b(row_b),
    .in_inside(row_inside), .in_edge(row_edge), .in_layer(row_layer), .in_group(row_group),
    .in_tag(row_tag),
    .out_valid(final_valid), .out_s(dist_s),
    .out_inside(dist_inside), .out_layer(dist_layer), .out_group(dist_group),
    .out_tag(final_tag)
  );

  assign dist_valid = final_valid && final_tag[0];
  assign dist_row_start = dist_valid && final_tag[1];
  assign dist_pass_start = dist_valid && final_tag[2];

endmodule
