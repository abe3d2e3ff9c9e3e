// Vertical distance pass, one read-modify-write of the column's window word per pixel.
module dist_column #(
  parameter int TAG_BITS = 3
) (
  input  logic                clk, rst,
  input  logic                in_valid,
  input  logic [8:0]          in_column,
  input  logic                in_inside, in_edge, in_layer, in_group,
  input  logic [TAG_BITS-1:0] in_tag,
  output logic                out_valid,
  output logic [11:0]         out_key,     // 2 dy^2 + e - 1, or EMPTY_KEY
  output logic [7:0]          out_rank,    // {dy, e, b}, in the order of {out_key, b}
  output logic                out_inside, out_edge, out_layer,
  output logic [TAG_BITS-1:0] out_tag
);

  localparam int REACH = 32;
  localparam int COLUMNS = 512;
  localparam logic [5:0] FAR = 6'd33;            // no candidate within reach
  localparam logic [11:0] EMPTY_KEY = 12'd2049;  // D^2 = 1025, past the clamp

  // WINDOW WORD
  // Rows above the centre are kept only as counters of rows since the last
  // pixel of each class, saturating at REACH, each with the b bit of that
  // pixel (its layer, or its group for the edge class). The centre row and
  // the rows below it are kept raw. The newest row is the live pixel, not stored.
  localparam int CLASS_LSB = 0;                  // {edge, inside} of rows r-32 .. r-1
  localparam int LAYER_LSB = 2 * REACH;          // layer of rows r-32 .. r-1
  localparam int GROUP_LSB = 3 * REACH;          // edge group of rows r-32 .. r-1
  localparam int SINCE_LSB = 4 * REACH;          // {b, since} of outside, inside, edge
  localparam int WORD_BITS = 4 * REACH + 21;

  function automatic logic [6:0] since_next(input logic [6:0] since, input logic hit, input logic b);
    if (hit)
      return {b, 6'd0};
    return {since[6], since[5:0] >= 6'(REACH) ? 6'(REACH) : since[5:0] + 6'd1};
  endfunction

  function automatic logic [6:0] first_set(input logic [REACH-1:0] rows, input logic [REACH-1:0] bits);
    logic [6:0] nearest;                    // {distance, b}
    nearest = {FAR, 1'b0};
    for (int k = REACH - 1; k >= 0; k--)
      if (rows[k])
        nearest = {6'(k + 1), bits[k]};
    return nearest;
  endfunction

  function automatic logic [6:0] nearer(input logic [6:0] a, input logic [6:0] b);
    return a < b ? a : b;
  endfunction

  function automatic logic [11:0] key_less_one(input logic [6:0] rank);
    logic [11:0] key;
    key = '0;                               // rank 1, an edge pixel at the centre
    for (int dy = 1; dy <= REACH; dy++)
      for (int e = 0; e <= 1; e++)
        if (rank == 7'(2 * dy + e))
          key = 12'(2 * dy * dy + e - 1);
    return key;
  endfunction

  // STORAGE
  // Zero at configuration so that simulation starts without unknowns. Stale
  // words after a flush or from the previous pass are harmless, because the
  // first output row comes 64 rows into a pass, when every word of the
  // window has been rewritten at least 32 times by the pass itself.
  logic [WORD_BITS-1:0] window [COLUMNS];

  initial
    for (int a = 0; a < COLUMNS; a++)
      window[a] = '0;

  // READ
  logic [WORD_BITS-1:0] ram_data, word;
  logic [8:0]           column_1, column_2;
  logic [3:0]           pixel_1, pixel_2;   // {group, layer, edge, inside}
  logic [TAG_BITS-1:0]  tag_1, tag_2;
  logic                 valid_1, valid_2;

  always_ff @(posedge clk) begin
    ram_data <= window[in_column];
    word <= ram_data;
    column_1 <= in_column;
    column_2 <= column_1;
    pixel_1 <= {in_group, in_layer, in_edge, in_inside};
    pixel_2 <= pixel_1;
    tag_1 <= in_tag;
    tag_2 <= tag_1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
    end else begin
      valid_1 <= in_valid;
      valid_2 <= valid_1;
    end
  end

  // UNPACK
  logic [REACH:0] row_inside, row_edge;      // index 0 is the centre row
  logic [REACH:0] row_layer, row_group;
  logic [6:0] since_outside, since_inside, since_edge;

  for (genvar k = 0; k < REACH; k++) begin : unpack
    assign row_inside[k] = word[CLASS_LSB + 2*k];
    assign row_edge[k] = word[CLASS_LSB + 2*k + 1];
  end

  assign row_inside[REACH] = pixel_2[0];
  assign row_edge[REACH] = pixel_2[1];
  assign row_layer = {pixel_2[2], word[LAYER_LSB +: REACH]};
  assign row_group = {pixel_2[3], word[GROUP_LSB +: REACH]};
  assign since_outside = word[SINCE_LSB +: 7];
  assign since_inside = word[SINCE_LSB + 7 +: 7];
  assign since_edge = word[SINCE_LSB + 14 +: 7];

  // WRITE BACK
  logic [WORD_BITS-1:0] word_next;
  logic centre_inside, centre_edge;

  assign centre_inside = row_inside[0];
  assign centre_edge = row_edge[0];

  for (genvar k = 0; k < REACH; k++) begin : shift_up
    assign word_next[CLASS_LSB + 2*k] = row_inside[k+1];
    assign word_next[CLASS_LSB + 2*k + 1] = row_edge[k+1];
  end

  assign word_next[LAYER_LSB +: REACH] = row_layer[REACH:1];
  assign word_next[GROUP_LSB +: REACH] = row_group[REACH:1];
  assign word_next[SINCE_LSB +: 7] = since_next(since_outside, !centre_edge && !centre_inside, row_layer[0]);
  assign word_next[SINCE_LSB + 7 +: 7] = since_next(since_inside, !centre_edge && centre_inside, row_layer[0]);
  assign word_next[SINCE_LSB + 14 +: 7] = since_next(since_edge, centre_edge, row_group[0]);

  // The write lands two clocks after the read of its column, and that column
  // is read again only on the next row, so the RAM needs no bypass.
  always_ff @(posedge clk)
    if (valid_2)
      window[column_2] <= word_next;

  // CANDIDATES
  // Opposite means a non-edge pixel whose inside bit differs from the centre.
  // Its b is its layer, and the b of an edge pixel is its group.
  logic [REACH-1:0] below_opposite_3, below_edge_3;
  logic [6:0] above_opposite_3, above_edge_3;    // {distance, b}
  logic [3:0] centre_3;                          // {group, layer, edge, inside}
  logic [TAG_BITS-1:0] tag_3;
  logic valid_3;
  logic [REACH-1:0] below_layer_3, below_group_3;

  always_ff @(posedge clk) begin
    for (int k = 1; k <= REACH; k++) begin
      below_opposite_3[k-1] <= !row_edge[k] && row_inside[k] != centre_inside;
      below_edge_3[k-1] <= row_edge[k];
    end
    below_layer_3 <= row_layer[REACH:1];
    below_group_3 <= row_group[REACH:1];
    above_opposite_3 <= centre_inside ? {since_outside[5:0] + 6'd1, since_outside[6]}
                                      : {since_inside[5:0] + 6'd1, since_inside[6]};
    above_edge_3 <= {since_edge[5:0] + 6'd1, since_edge[6]};
    centre_3 <= {row_group[0], row_layer[0], centre_edge, centre_inside};
    tag_3 <= tag_2;
  end

  // NEAREST BELOW
  logic [6:0] below_opposite_4, below_edge_4, above_opposite_4, above_edge_4;
  logic [3:0] centre_4;
  logic [TAG_BITS-1:0] tag_4;
  logic valid_4;

  always_ff @(posedge clk) begin
    below_opposite_4 <= first_set(below_opposite_3, below_layer_3);
    below_edge_4 <= first_set(below_edge_3, below_group_3);
    above_opposite_4 <= above_opposite_3;
    above_edge_4 <= above_edge_3;
    centre_4 <= centre_3;
    tag_4 <= tag_3;
  end

  // COLUMN RANK
  // An opposite pixel wins a tie with an edge pixel at the same row distance,
  // whatever their b. Above and below at the same distance, b = 0 wins.
  logic [6:0] gap_opposite, gap_edge;       // {distance, b}
  logic edge_wins;
  logic [7:0] rank_5;                       // {dy, e, b}
  logic [2:0] centre_5;
  logic [TAG_BITS-1:0] tag_5;
  logic valid_5;

  assign gap_opposite = nearer(above_opposite_4, below_opposite_4);
  assign gap_edge = nearer(above_edge_4, below_edge_4);
  assign edge_wins = gap_edge[6:1] < gap_opposite[6:1];

  always_ff @(posedge clk) begin
    if (centre_4[1])
      rank_5 <= {6'd0, 1'b1, centre_4[3]};
    else if (edge_wins)
      rank_5 <= {gap_edge[6:1], 1'b1, gap_edge[0]};
    else
      rank_5 <= {gap_opposite[6:1], 1'b0, gap_opposite[0]};
    centre_5 <= centre_4[2:0];
    tag_5 <= tag_4;
  end

  // COLUMN KEY
  always_ff @(posedge clk) begin
    out_key <= rank_5[7:2] == FAR ? EMPTY_KEY : key_less_one(rank_5[7:1]);
    out_rank <= rank_5;
    {out_layer, out_edge, out_inside} <= centre_5;
    out_tag <= tag_5;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_3 <= 1'b0;
      valid_4 <= 1'b0;
      valid_5 <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      valid_3 <= valid_2;
      valid_4 <= valid_3;
      valid_5 <= valid_4;
      out_valid <= valid_5;
    end
  end

endmodule
