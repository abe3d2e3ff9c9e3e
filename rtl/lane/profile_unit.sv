// Edge-brightness tables and material contrast of one lane.
module profile_unit (
  input  logic        clk, rst,
  input  logic        dist_valid,
  input  logic [9:0]  dist_s,
  input  logic        dist_inside, dist_layer, dist_group, dist_row_start, dist_pass_start,
  input  logic        pass_bank, pass_two_sets,
  input  logic [15:0] pass_length,
  input  logic [5:0]  pass_width64,
  input  logic        cfg_valid,
  input  logic [15:0] cfg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] cfg_data,                 // only bits 9:0 are table data
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] cfg_rdata,
  output logic        prof_valid,
  output logic [7:0]  prof_value,
  output logic        prof_row_start, prof_pass_start,
  output logic        table_conflict
);

  // REGISTER MAP
  logic edge_hit, contrast_hit, cfg_set, cfg_bank;
  logic [1:0] cfg_region;

  assign edge_hit     = cfg_addr[15:13] == 3'b010 && !cfg_addr[11];  // 0x4000 to 0x47FF, 0x5000 to 0x57FF
  assign contrast_hit = cfg_addr[15:5] == 11'h240 && !cfg_addr[3];   // 0x4800 to 0x4817
  assign cfg_set      = cfg_addr[12];
  assign cfg_bank     = edge_hit ? cfg_addr[10] : cfg_addr[4];
  assign cfg_region   = cfg_addr[2:1];

  logic [1:0] edge_write;                       // per set
  logic       contrast_write;

  assign edge_write     = {2{cfg_valid && edge_hit}} & {cfg_set, !cfg_set};
  assign contrast_write = cfg_valid && contrast_hit;

  // PASS BANK AND SET
  // The set of a pixel is its distance group, taken only in a two-set pass.
  logic bank, two_sets, pass_active, pixel_bank, pixel_group;

  assign pixel_bank = dist_valid && dist_pass_start ? pass_bank : bank;
  assign pixel_group = dist_group && (dist_valid && dist_pass_start ? pass_two_sets : two_sets);

  always_ff @(posedge clk) begin
    if (rst) begin
      bank <= 1'b0;
      two_sets <= 1'b0;
    end else if (dist_valid && dist_pass_start) begin
      bank <= pass_bank;
      two_sets <= pass_two_sets;
    end
  end

  // PASS IN PROGRESS
  // Each pass brings L + 8 rows of W + 8 pixels. A write in the last pixel's
  // clock still reaches its gain and offset, and the pass ends one clock
  // after that. With no pass in progress no bank is in use.
  logic [16:0] rows_left;
  logic [8:0]  column_count, column_last;
  logic        last_pixel, pass_ended;

  assign last_pixel = dist_valid && !dist_pass_start && !dist_row_start &&
                      rows_left == '0 && column_count == column_last;

  always_ff @(posedge clk) begin
    if (dist_valid && dist_pass_start) begin
      rows_left <= {1'b0, pass_length} + 17'd7;
      column_last <= {pass_width64, 3'd0} + 9'd7;
    end else if (dist_valid && dist_row_start) begin
      rows_left <= rows_left - 17'd1;
    end

    if (dist_valid)
      column_count <= dist_pass_start || dist_row_start ? 9'd1 : column_count + 9'd1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pass_active <= 1'b0;
      pass_ended <= 1'b0;
    end else begin
      pass_ended <= last_pixel;
      if (dist_valid && dist_pass_start)
        pass_active <= 1'b1;
      else if (pass_ended)
        pass_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      table_conflict <= 1'b0;
    else
      table_conflict <= (edge_write != 2'b00 || contrast_write) && pass_active && cfg_bank == bank;
  end

  // EDGE TABLES
  // E_0 and E_1 each hold both banks in their own 2048 x 9 block RAM. Port A
  // serves the register bus and port B the pixels. Each read is skipped when
  // a write hits its own address, so that synthesis sees no read-write
  // collision and adds no bypass of its own. The pixel port then takes the
  // written entry from edge_bypass instead.
  logic [10:0] pixel_index;
  logic [7:0]  edge_cfg_read [2];
  logic [7:0]  edge_pixel_read [2];
  logic [7:0]  edge_bypass;
  logic        edge_bypass_hit, group_1;

  assign pixel_index = {pixel_bank, dist_s};

  for (genvar set = 0; set < 2; set++) begin : edge_sets
    logic [7:0] edge_table [2048];
    logic [7:0] cfg_read, pixel_read;

    always_ff @(posedge clk) begin
      if (edge_write[set])
        edge_table[cfg_addr[10:0]] <= cfg_data[7:0];
      else
        cfg_read <= edge_table[cfg_addr[10:0]];
    end

    always_ff @(posedge clk) begin
      if (!(edge_write[set] && cfg_addr[10:0] == pixel_index))
        pixel_read <= edge_table[pixel_index];
    end

    assign edge_cfg_read[set] = cfg_read;
    assign edge_pixel_read[set] = pixel_read;
  end

  always_ff @(posedge clk) begin
    edge_bypass_hit <= edge_write[pixel_group] && cfg_addr[10:0] == pixel_index;
    edge_bypass <= cfg_data[7:0];
    group_1 <= pixel_group;
  end

  // CONTRAST TABLE
  logic [8:0] gain [2][4];
  logic [9:0] offset [2][4];

  always_ff @(posedge clk) begin
    if (contrast_write && !cfg_addr[0])
      gain[cfg_bank][cfg_region] <= cfg_data[8:0];
    if (contrast_write && cfg_addr[0])
      offset[cfg_bank][cfg_region] <= cfg_data[9:0];
  end

  // READ BACK
  logic [15:0] read_addr;

  always_ff @(posedge clk)
    read_addr <= cfg_addr;

  always_ff @(posedge clk) begin
    if (read_addr[15:13] == 3'b010 && !read_addr[11])
      cfg_rdata <= {24'd0, edge_cfg_read[read_addr[12]]};
    else if (read_addr[15:5] == 11'h240 && !read_addr[3] && !read_addr[0])
      cfg_rdata <= {23'd0, gain[read_addr[4]][read_addr[2:1]]};
    else if (read_addr[15:5] == 11'h240 && !read_addr[3])
      cfg_rdata <= {22'd0, offset[read_addr[4]][read_addr[2:1]]};
    else
      cfg_rdata <= '0;
  end

  // PIXEL PIPELINE
  // Stage 1 reads E_0 and E_1 and picks one, stage 2 picks the region's gain and offset, stage 3
  // multiplies and stage 4 rounds and clamps. The E and gain registers of
  // stage 2 and the product register of stage 3 are those of the multiplier.
  localparam int TAG_BITS = 3;                  // {pass start, row start, valid}

  logic [TAG_BITS-1:0] tag_1, tag_2, tag_3;
  logic [2:0]  region_1;                        // {bank, layer, inside}
  logic [7:0]  edge_1;
  logic [8:0]  gain_1;
  logic [9:0]  offset_2;
  logic [19:0] bias_3;                          // 256 offset + 128
  logic [16:0] product_3;

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_1 <= '0;
      tag_2 <= '0;
      tag_3 <= '0;
      {prof_pass_start, prof_row_start, prof_valid} <= '0;
    end else begin
      tag_1 <= {dist_valid && dist_pass_start, dist_valid && dist_row_start, dist_valid};
      tag_2 <= tag_1;
      tag_3 <= tag_2;
      {prof_pass_start, prof_row_start, prof_valid} <= tag_3;
    end
  end

  always_ff @(posedge clk) begin
    region_1 <= {pixel_bank, dist_layer, dist_inside};

    offset_2 <= offset[region_1[2]][region_1[1:0]];
    bias_3 <= {{2{offset_2[9]}}, offset_2, 8'd128};
  end

  assign edge_1 = edge_bypass_hit ? edge_bypass : edge_pixel_read[group_1];
  assign gain_1 = gain[region_1[2]][region_1[1:0]];

  dsp_multiply #(.A_WIDTH(8), .B_WIDTH(9), .PRODUCT_WIDTH(17)) multiplier (
    .clk,
    .a(edge_1),
    .b_load(1'b1),
    .b(gain_1),
    .product(product_3)
  );

  // ROUND AND CLAMP
  // The offset is added before the shift, as 256 offset + 128, so that a
  // single adder follows the multiplier. The floor of the shift makes this
  // equal to rounding first and adding the offset after.
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [19:0] value_sum;                // bits 7:0 are rounded off
  /* verilator lint_on UNUSEDSIGNAL */

  assign value_sum = $signed({3'b000, product_3}) + $signed(bias_3);

  always_ff @(posedge clk) begin
    if (value_sum[19])
      prof_value <= 8'd0;
    else if (|value_sum[18:16])
      prof_value <= 8'd255;
    else
      prof_value <= value_sum[15:8];
  end

endmodule
