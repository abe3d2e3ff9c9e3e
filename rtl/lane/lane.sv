// One render lane: scan conversion, distance, profile and blur into the lane FIFO.
module lane #(
  parameter int LANE = 0
) (
  input  logic        clk, rst,
  input  logic        bus_valid,
  input  logic [7:0]  bus_lanes,
  input  logic [1:0]  bus_kind,
  input  logic [31:0] bus_data,
  output logic        lane_afull,
  input  logic        cfg_valid,
  input  logic [15:0] cfg_addr,
  input  logic [31:0] cfg_data,
  output logic [31:0] cfg_rdata,
  output logic        out_valid,
  output logic [71:0] out_data,
  input  logic [9:0]  out_free,
  output logic        dense,
  output logic [15:0] dense_band,
  output logic        table_conflict
);

  // FIFO THROTTLE
  // Clocks from a pixel entering each stage to its output, which is also the
  // most pixels that a stage can still give once its input stops. The scan
  // converter gates mask_valid with advance_ok itself and adds none.
  localparam int SCAN_DEPTH = 0;
  localparam int DIST_DEPTH = 18;
  localparam int PROF_DEPTH = 4;
  localparam int BLUR_DEPTH = 12;

  // out_free may miss our own writes of the last FREE_LAG clocks. After the
  // clock that samples out_free, one more mask pixel can start, seven pixels
  // can wait in the packing register and one header word can be due.
  localparam int FREE_LAG = 2;
  localparam int LATE_PIXELS = SCAN_DEPTH + DIST_DEPTH + PROF_DEPTH + BLUR_DEPTH + 1;
  localparam int FREE_MIN = FREE_LAG + 1 + (LATE_PIXELS + 7) / 8;

  logic advance_ok;

  always_ff @(posedge clk) begin
    if (rst)
      advance_ok <= 1'b0;
    else
      advance_ok <= out_free >= 10'(FREE_MIN);
  end

  // SCAN CONVERTER
  logic        mask_valid, mask_inside, mask_edge, mask_group, mask_layer, mask_row_start, mask_pass_start;
  logic [15:0] pass_length, pass_number;
  logic [5:0]  pass_width64;
  logic        pass_bank, pass_two_sets;
  logic [54:0] pass_cv, pass_ch;
  /* verilator lint_off UNUSEDSIGNAL */
  logic        pass_slot;                       // not part of the header word
  /* verilator lint_on UNUSEDSIGNAL */

  scan_converter #(.LANE(LANE)) scan (
    .clk, .rst,
    .in_valid(bus_valid && bus_lanes[LANE]),
    .in_kind(bus_kind),
    .in_data(bus_data),
    .in_afull(lane_afull),
    .advance_ok,
    .mask_valid, .mask_inside, .mask_edge, .mask_group, .mask_layer, .mask_row_start, .mask_pass_start,
    .pass_length, .pass_width64, .pass_bank, .pass_two_sets, .pass_slot, .pass_cv, .pass_ch, .pass_number,
    .dense, .dense_band
  );

  // DISTANCE
  logic       dist_valid, dist_inside, dist_layer, dist_group, dist_row_start, dist_pass_start;
  logic [9:0] dist_s;

  distance_unit #(.LANE(LANE)) distance (
    .clk, .rst,
    .mask_valid, .mask_inside, .mask_edge, .mask_group, .mask_layer, .mask_row_start, .mask_pass_start,
    .pass_length, .pass_width64,
    .dist_valid, .dist_s, .dist_inside, .dist_layer, .dist_group, .dist_row_start, .dist_pass_start
  );

  // PROFILE
  logic        prof_valid, prof_row_start, prof_pass_start;
  logic [7:0]  prof_value;

  profile_unit profile (
    .clk, .rst,
    .dist_valid, .dist_s, .dist_inside, .dist_layer, .dist_group, .dist_row_start, .dist_pass_start,
    .pass_bank, .pass_two_sets, .pass_length, .pass_width64,
    .cfg_valid, .cfg_addr, .cfg_data, .cfg_rdata,
    .prof_valid, .prof_value, .prof_row_start, .prof_pass_start,
    .table_conflict
  );

  // BLUR
  logic       blur_valid, blur_row_start, blur_pass_start;
  logic [7:0] blur_pixel;

  blur_unit blur (
    .clk, .rst,
    .prof_valid, .prof_value, .prof_row_start, .prof_pass_start,
    .pass_width64, .pass_length, .pass_cv, .pass_ch,
    .blur_valid, .blur_pixel, .blur_row_start, .blur_pass_start
  );

  // HEADER FIELDS
  // Taken at the distance unit's pass start, which is still inside the pass
  // that the scan converter reads, and held until the blur's pass start.
  logic [15:0] header_length, header_number;
  logic [5:0]  header_width64;
  logic        header_bank;

  always_ff @(posedge clk) begin
    if (dist_valid && dist_pass_start) begin
      header_length <= pass_length;
      header_width64 <= pass_width64;
      header_bank <= pass_bank;
      header_number <= pass_number;
    end
  end

  // DENSE FLAG
  // The scan converter runs up to a pass ahead of the blur output, so each
  // pass parity keeps its own flag.
  logic       scan_parity, out_parity;
  logic [1:0] dense_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      scan_parity <= 1'b0;
      out_parity <= 1'b0;
      dense_seen <= 2'b00;
    end else begin
      if (mask_valid && mask_pass_start) begin
        scan_parity <= !scan_parity;
        dense_seen[!scan_parity] <= 1'b0;
      end
      if (dense)
        dense_seen[scan_parity] <= 1'b1;
      if (blur_valid && blur_pass_start)
        out_parity <= !out_parity;
    end
  end

  // PACKING
  logic [55:0] packed_pixels;
  logic [2:0]  slot, pixel_slot;
  logic        first_word, word_done;

  assign pixel_slot = blur_row_start ? 3'd0 : slot;
  assign word_done = blur_valid && pixel_slot == 3'd7;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot <= 3'd0;
      first_word <= 1'b0;
    end else if (blur_valid) begin
      slot <= pixel_slot + 3'd1;
      if (blur_row_start)
        first_word <= 1'b1;
      else if (word_done)
        first_word <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (blur_valid)
      packed_pixels[8*pixel_slot +: 8] <= blur_pixel;
  end

  // OUTPUT WORDS
  // A header and a row word never fall on the same clock, because the
  // header goes with the first pixel of the pass and a row word with the
  // eighth pixel of a row.
  always_ff @(posedge clk) begin
    if (rst)
      out_valid <= 1'b0;
    else
      out_valid <= (blur_valid && blur_pass_start) || word_done;
  end

  always_ff @(posedge clk) begin
    if (blur_valid && blur_pass_start)
      out_data <= {8'h01, 24'd0, header_number, 1'b0, header_bank, header_width64, header_length};
    else
      out_data <= {5'd0, dense_seen[out_parity], first_word, 1'b0, blur_pixel, packed_pixels};
  end

endmodule
