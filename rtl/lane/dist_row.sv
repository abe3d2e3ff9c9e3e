// Horizontal distance pass, a registered minimum over the 65 column keys around the centre.
module dist_row #(
  parameter int TAG_BITS = 3
) (
  input  logic                clk, rst,
  input  logic                in_valid,
  input  logic [11:0]         in_key,      // column key less one
  input  logic [7:0]          in_rank,     // {dy, e, b}, orders the keys with fewer bits
  input  logic                in_inside, in_edge, in_layer,
  input  logic [TAG_BITS-1:0] in_tag,
  output logic                out_valid,
  output logic [12:0]         out_key,     // smallest 2 D^2 + e, less one
  output logic                out_b,       // smallest b at that key
  output logic                out_inside, out_edge, out_layer, out_group,
  output logic [TAG_BITS-1:0] out_tag
);

  localparam int REACH = 32;
  localparam int TAPS = 2 * REACH + 1;
  localparam int LEAVES = REACH + 1;
  localparam int LEVELS = $clog2(LEAVES);

  function automatic int width_of(input int level);
    int count;
    count = LEAVES;
    for (int l = 0; l < level; l++)
      count = (count + 1) / 2;
    return count;
  endfunction

  function automatic int base_of(input int level);
    int base;
    base = 0;
    for (int l = 0; l < level; l++)
      base = base + width_of(l);
    return base;
  endfunction

  localparam int NODES = base_of(LEVELS + 1);

  // COLUMN WINDOW
  // Tap 0 is the newest column and tap REACH the centre pixel. The window
  // shifts only on a valid column, and the leaves sample it one clock later.
  logic [11:0] tap_key [TAPS];
  logic [7:0] tap_rank [TAPS];
  logic [TAPS-1:0] tap_inside, tap_edge, tap_layer;
  logic [TAG_BITS-1:0] tap_tag;
  logic tap_valid;

  always_ff @(posedge clk)
    if (in_valid) begin
      tap_key[0] <= in_key;
      tap_rank[0] <= in_rank;
      for (int t = 1; t < TAPS; t++) begin
        tap_key[t] <= tap_key[t-1];
        tap_rank[t] <= tap_rank[t-1];
      end
      tap_inside <= {tap_inside[TAPS-2:0], in_inside};
      tap_edge <= {tap_edge[TAPS-2:0], in_edge};
      tap_layer <= {tap_layer[TAPS-2:0], in_layer};
      tap_tag <= in_tag;
    end

  // LEAVES
  // A node holds {key, b}, so the tree orders by key and then by b. Leaf j
  // takes the nearer of columns x - j and x + j and adds 2 j^2 to the key. A
  // column whose own centre pixel is of the opposite class gives dy = 0 and
  // b = its layer, so the key of the leaf register is set straight to
  // 2 j^2 - 1. Every key carries the same offset of -1, which keeps the order
  // and lets the table start at key 1.
  logic [TAPS-1:0] opposite;
  logic [13:0] node [NODES];

  assign opposite = ~tap_edge & (tap_inside ^ {TAPS{tap_inside[REACH]}});

  always_ff @(posedge clk)
    node[0] <= {13'(tap_key[REACH]), tap_rank[REACH][0]};

  for (genvar j = 1; j <= REACH; j++) begin : leaves
    logic left_nearer, b;
    logic [11:0] nearer;

    assign left_nearer = tap_rank[REACH-j] < tap_rank[REACH+j];
    assign nearer = left_nearer ? tap_key[REACH-j] : tap_key[REACH+j];

    assign b = opposite[REACH-j] && opposite[REACH+j] ? tap_layer[REACH-j] && tap_layer[REACH+j]
             : opposite[REACH-j] ? tap_layer[REACH-j]
             : opposite[REACH+j] ? tap_layer[REACH+j]
             : left_nearer ? tap_rank[REACH-j][0] : tap_rank[REACH+j][0];

    always_ff @(posedge clk) begin
      if (opposite[REACH-j] || opposite[REACH+j])
        node[j][13:1] <= 13'(2 * j * j - 1);
      else
        node[j][13:1] <= 13'(nearer) + 13'(2 * j * j);
      node[j][0] <= b;
    end
  end

  // MINIMUM TREE
  for (genvar level = 1; level <= LEVELS; level++) begin : tree
    localparam int BASE = base_of(level);
    localparam int BELOW = base_of(level - 1);

    for (genvar i = 0; i < width_of(level); i++) begin : nodes
      if (2*i + 1 < width_of(level - 1)) begin : pair
        always_ff @(posedge clk)
          node[BASE + i] <= node[BELOW + 2*i] < node[BELOW + 2*i + 1]
                            ? node[BELOW + 2*i] : node[BELOW + 2*i + 1];
      end else begin : single
        always_ff @(posedge clk)
          node[BASE + i] <= node[BELOW + 2*i];
      end
    end
  end

  assign {out_key, out_b} = node[base_of(LEVELS)];

  // CENTRE PIXEL AND VALID
  // The b of an edge column is the group of its own centre pixel.
  logic [3:0] centre [LEVELS+1];          // {group, layer, edge, inside}
  logic [TAG_BITS-1:0] tag [LEVELS+1];
  logic [LEVELS:0] valid;

  always_ff @(posedge clk) begin
    centre[0] <= {tap_edge[REACH] && tap_rank[REACH][0], tap_layer[REACH], tap_edge[REACH], tap_inside[REACH]};
    tag[0] <= tap_tag;
    for (int level = 1; level <= LEVELS; level++) begin
      centre[level] <= centre[level-1];
      tag[level] <= tag[level-1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tap_valid <= 1'b0;
      valid <= '0;
    end else begin
      tap_valid <= in_valid;
      valid <= {valid[LEVELS-1:0], tap_valid};
    end
  end

  assign out_valid = valid[LEVELS];
  assign {out_group, out_layer, out_edge, out_inside} = centre[LEVELS];
  assign out_tag = tag[LEVELS];

endmodule
