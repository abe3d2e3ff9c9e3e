// Polygon scan converter of one render lane.
module scan_converter #(
  parameter int LANE = 0
) (
  input  logic        clk, rst,
  input  logic        in_valid,
  input  logic [1:0]  in_kind,
  input  logic [31:0] in_data,
  output logic        in_afull,
  input  logic        advance_ok,
  output logic        mask_valid, mask_inside, mask_edge, mask_group, mask_layer, mask_row_start, mask_pass_start,
  output logic [15:0] pass_length,
  output logic [5:0]  pass_width64,
  output logic        pass_bank, pass_two_sets, pass_slot,
  output logic [54:0] pass_cv, pass_ch,
  output logic [15:0] pass_number,
  output logic        dense,
  output logic [15:0] dense_band
);

  // INPUT FIFO
  logic        head_valid, head_pop;
  logic [1:0]  head_kind;
  logic [31:0] head_data;

  scan_fifo #(.WIDTH(34), .ADDR_BITS(9), .AFULL_FREE(8)) input_fifo (
    .clk, .rst,
    .in_valid, .in_data({in_kind, in_data}), .in_afull,
    .out_valid(head_valid), .out_data({head_kind, head_data}), .out_pop(head_pop)
  );

  // DRAW SIDE
  logic        buffer_free, engines_idle, band_claim, band_close, band_first;
  logic [15:0] band_index;
  logic [5:0]  band_rows;
  logic [15:0] draw_length, draw_number;
  logic [5:0]  draw_width64;
  logic        draw_bank, draw_two_sets, draw_slot;
  logic [54:0] draw_cv, draw_ch;
  logic [8:0]  window_width;
  logic [11:0] band_count;
  logic [1:0]       segment_push, segment_room;
  logic [1:0][4:0]  segment_row;
  logic [1:0][15:0] segment_column;
  logic [1:0][3:0]  segment_extra;
  logic [1:0]       segment_step;
  logic             segment_group;

  scan_decoder #(.LANE(LANE)) decoder (
    .clk, .rst,
    .head_valid, .head_kind, .head_data, .head_pop,
    .buffer_free, .engines_idle,
    .band_claim, .band_close, .band_index, .band_rows, .band_first,
    .pass_length(draw_length), .pass_width64(draw_width64), .pass_bank(draw_bank),
    .pass_two_sets(draw_two_sets), .pass_slot(draw_slot), .pass_cv(draw_cv), .pass_ch(draw_ch),
    .pass_number(draw_number),
    .window_width, .band_count,
    .segment_push, .segment_room, .segment_row, .segment_column, .segment_extra,
    .segment_step, .segment_group
  );

  logic [9:0]  engine_read_addr [2];
  logic [23:0] engine_read_data [2];
  logic        engine_write [2];
  logic [9:0]  engine_write_addr [2];
  logic [23:0] engine_write_data [2];
  logic [1:0]  engine_idle;

  for (genvar engine = 0; engine < 2; engine++) begin : engines
    scan_engine edge_engine (
      .clk, .rst,
      .segment_push(segment_push[engine]),
      .segment_row(segment_row[engine]),
      .segment_column(segment_column[engine]),
      .segment_extra(segment_extra[engine]),
      .segment_step,
      .segment_group,
      .segment_room(segment_room[engine]),
      .window_width,
      .plane_read_addr(engine_read_addr[engine]),
      .plane_read_data(engine_read_data[engine]),
      .plane_write(engine_write[engine]),
      .plane_write_addr(engine_write_addr[engine]),
      .plane_write_data(engine_write_data[engine]),
      .idle(engine_idle[engine])
    );
  end

  assign engines_idle = &engine_idle;

  // BUFFER STATE
  // Two buffers alternate between drawing and readout. A buffer is full from
  // the end of its drawing until its readout has cleared the last word.
  logic [1:0]  full;
  logic        draw_buffer, read_buffer;
  logic [15:0] buffer_band [2];
  logic [5:0]  buffer_rows [2];
  logic [1:0]  buffer_first;
  logic        sweeping;
  logic [9:0]  sweep_addr;
  logic        reading, band_done;

  assign buffer_free = !full[draw_buffer] && !sweeping;

  always_ff @(posedge clk) begin
    if (rst) begin
      full <= 2'b00;
      draw_buffer <= 1'b0;
      read_buffer <= 1'b0;
    end else begin
      if (band_close) begin
        full[draw_buffer] <= 1'b1;
        draw_buffer <= !draw_buffer;
      end
      if (band_done) begin
        full[read_buffer] <= 1'b0;
        read_buffer <= !read_buffer;
      end
    end
  end

  always_ff @(posedge clk)
    if (band_claim) begin
      buffer_band[draw_buffer] <= band_index;
      buffer_rows[draw_buffer] <= band_rows;
      buffer_first[draw_buffer] <= band_first;
    end

  // A reset or flush can leave a band half drawn, so every plane is cleared
  // before the first band is claimed.
  always_ff @(posedge clk) begin
    if (rst) begin
      sweeping <= 1'b1;
      sweep_addr <= '0;
    end else if (sweeping) begin
      sweep_addr <= sweep_addr + 10'd1;
      if (sweep_addr == 10'h3ff)
        sweeping <= 1'b0;
    end
  end

  // READOUT
  logic [9:0]  readout_addr, clear_addr;
  logic [23:0] readout_data [2];
  logic        clear, clear_select;

  scan_readout readout (
    .clk, .rst,
    .band_ready(full[read_buffer]),
    .band_index(buffer_band[read_buffer]),
    .band_rows(buffer_rows[read_buffer]),
    .band_first(buffer_first[read_buffer]),
    .reading, .band_done,
    .draw_length, .draw_width64, .draw_bank, .draw_two_sets, .draw_slot, .draw_cv, .draw_ch, .draw_number,
    .window_width, .band_count,
    .plane_read_addr(readout_addr),
    .plane_read_data0(readout_data[0]),
    .plane_read_data1(readout_data[1]),
    .plane_clear(clear), .plane_clear_select(clear_select), .plane_clear_addr(clear_addr),
    .advance_ok,
    .mask_valid, .mask_inside, .mask_edge, .mask_group, .mask_layer, .mask_row_start, .mask_pass_start,
    .pass_length, .pass_width64, .pass_bank, .pass_two_sets, .pass_slot, .pass_cv, .pass_ch, .pass_number,
    .dense, .dense_band
  );

  // PLANES
  // Plane [buffer][engine] holds the rows of one parity of one buffer. The
  // readout owns a buffer while it reads it, the engines own it otherwise.
  logic [23:0] plane_data [2][2];

  for (genvar buffer = 0; buffer < 2; buffer++) begin : buffers
    for (genvar engine = 0; engine < 2; engine++) begin : parities
      logic        owned, write;
      logic [9:0]  read_addr, write_addr;
      logic [23:0] write_data;

      assign owned = reading && read_buffer == 1'(buffer);
      assign read_addr = owned ? readout_addr : engine_read_addr[engine];
      assign write = sweeping ||
          (owned ? clear && clear_select == 1'(engine)
                 : engine_write[engine] && draw_buffer == 1'(buffer));
      assign write_addr = sweeping ? sweep_addr : owned ? clear_addr : engine_write_addr[engine];
      assign write_data = sweeping || owned ? 24'd0 : engine_write_data[engine];

      scan_plane plane (
        .clk,
        .write, .write_addr, .write_data,
        .read_addr, .read_data(plane_data[buffer][engine])
      );
    end
  end

  for (genvar engine = 0; engine < 2; engine++) begin : plane_reads
    assign engine_read_data[engine] = plane_data[draw_buffer][engine];
    assign readout_data[engine] = plane_data[read_buffer][engine];
  end

endmodule
