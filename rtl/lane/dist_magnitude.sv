// Square-root table, clamp and sign of the distance.
module dist_magnitude #(
  parameter int TAG_BITS = 3
) (
  input  logic                clk, rst,
  input  logic                in_valid,
  input  logic [12:0]         in_key,      // 2 D^2 + e - 1
  input  logic                in_b,
  input  logic                in_inside, in_edge, in_layer, in_group,
  input  logic [TAG_BITS-1:0] in_tag,
  output logic                out_valid,
  output logic [9:0]          out_s,
  output logic                out_inside, out_layer, out_group,
  output logic [TAG_BITS-1:0] out_tag
);

  logic [8:0] magnitude_table [2048];

  `include "dist_sqrt_table.svh"

  // TABLE READ
  // The key arrives less one, so that keys 1 to 2,048 fill the table exactly.
  // Key 2,049 (D^2 = 1,024 won by an edge pixel) gives 256 either way.
  logic [8:0] magnitude_1, magnitude_2;
  logic beyond_1, group_1, group_2;
  logic [3:0] centre_1, centre_2;         // {group, layer, edge, inside}
  logic [TAG_BITS-1:0] tag_1, tag_2;
  logic valid_1, valid_2;

  always_ff @(posedge clk) begin
    magnitude_1 <= magnitude_table[in_key[10:0]];
    beyond_1 <= in_key[12:11] != 2'd0;
    group_1 <= in_key[0] ? in_layer ^ in_b : in_b;      // odd key less one, e = 0
    centre_1 <= {in_group, in_layer, in_edge, in_inside};
    tag_1 <= in_tag;
  end

  always_ff @(posedge clk) begin
    magnitude_2 <= beyond_1 ? 9'd256 : magnitude_1;
    group_2 <= group_1;
    centre_2 <= centre_1;
    tag_2 <= tag_1;
  end

  // SIGN AND GROUP
  // A clamped pixel gets group 0, which keeps the second edge table off
  // entries +256 and -256.
  always_ff @(posedge clk) begin
    if (centre_2[1])
      out_s <= '0;
    else if (centre_2[0])
      out_s <= {1'b0, magnitude_2};
    else
      out_s <= -{1'b0, magnitude_2};
    if (centre_2[1])
      out_group <= centre_2[3];
    else
      out_group <= group_2 && !magnitude_2[8];
    {out_layer, out_inside} <= {centre_2[2], centre_2[0]};
    out_tag <= tag_2;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      valid_1 <= in_valid;
      valid_2 <= valid_1;
      out_valid <= valid_2;
    end
  end

endmodule
