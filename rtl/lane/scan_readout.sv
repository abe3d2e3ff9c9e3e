// Band readout: prefix XOR along each row, clear-on-read and the mask stream.
module scan_readout (
  input  logic        clk, rst,
  input  logic        band_ready,
  input  logic [15:0] band_index,
  input  logic [5:0]  band_rows,
  input  logic        band_first,
  output logic        reading,
  output logic        band_done,
  input  logic [15:0] draw_length,
  input  logic [5:0]  draw_width64,
  input  logic        draw_bank, draw_two_sets, draw_slot,
  input  logic [54:0] draw_cv, draw_ch,
  input  logic [15:0] draw_number,
  input  logic [8:0]  window_width,
  input  logic [11:0] band_count,
  output logic [9:0]  plane_read_addr,
  input  logic [23:0] plane_read_data0, plane_read_data1,
  output logic        plane_clear,
  output logic        plane_clear_select,
  output logic [9:0]  plane_clear_addr,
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

  typedef enum logic [1:0] {WAIT, RUN, DRAIN} state_t;
  state_t state;

  logic [4:0]  row, last_row;
  logic [8:0]  column, last_column, clear_from;
  logic        first_band;
  logic [15:0] current_band;
  logic [11:0] pass_bands, slack;
  logic        issue, credit;

  logic        word_valid;
  logic        fetch_valid, fetch_select, fetch_row_start, fetch_pass_start, fetch_clear;
  logic [2:0]  fetch_field;
  logic [9:0]  fetch_addr;

  logic [2:0]  queued;
  logic        pass_pending;

  // BAND SEQUENCE
  assign reading = state != WAIT;
  assign credit = 4'(queued) + 4'(fetch_valid) + 4'(word_valid) < 4'd4;
  assign issue = state == RUN && credit;
  assign band_done = state == DRAIN && !fetch_valid;

  always_ff @(posedge clk) begin
    if (rst)
      state <= WAIT;
    else
      case (state)
        WAIT:
          if (band_ready)
            state <= RUN;
        RUN:
          if (issue && row == last_row && column == last_column)
            state <= DRAIN;
        default:
          if (band_done)
            state <= WAIT;
      endcase
  end

  always_ff @(posedge clk) begin
    if (state == WAIT) begin
      row <= 5'd0;
      column <= 9'd0;
      last_row <= 5'(band_rows - 6'd1);
      first_band <= band_first;
      current_band <= band_index;
      if (band_first) begin
        last_column <= window_width - 9'd1;
        clear_from <= window_width - 9'd64;
        pass_bands <= band_count;
        slack <= {draw_width64, 7'd0} > 13'd2304 ? 12'({draw_width64, 7'd0} - 13'd2304) : 12'd0;
      end
    end else if (issue) begin
      if (column == last_column) begin
        column <= 9'd0;
        row <= row + 5'd1;
      end else begin
        column <= column + 9'd1;
      end
    end
  end

  // PLANE READ
  // Each word holds the columns c, c + 64, ... of one row, so it is cleared
  // when its last field in the row has been read.
  assign plane_read_addr = {row[4:1], column[5:0]};

  always_ff @(posedge clk) begin
    if (rst)
      fetch_valid <= 1'b0;
    else
      fetch_valid <= issue;
  end

  always_ff @(posedge clk) begin
    fetch_select <= row[0];
    fetch_field <= column[8:6];
    fetch_addr <= plane_read_addr;
    fetch_row_start <= column == 9'd0;
    fetch_pass_start <= column == 9'd0 && row == 5'd0 && first_band;
    fetch_clear <= column >= clear_from;
  end

  assign plane_clear = fetch_valid && fetch_clear;
  assign plane_clear_select = fetch_select;
  assign plane_clear_addr = fetch_addr;

  // PREFIX XOR
  // The block RAM word is registered before the field select, to keep the
  // RAM clock-to-output delay off the XOR chain.
  logic        word_row_start, word_pass_start;
  logic [2:0]  word_field;
  logic [23:0] word;
  logic [3:0]  pixel;
  logic        pixel_inside, pixel_layer, pixel_group, inside_run, layer_run;

  always_ff @(posedge clk) begin
    if (rst)
      word_valid <= 1'b0;
    else
      word_valid <= fetch_valid;
  end

  always_ff @(posedge clk) begin
    word <= fetch_select ? plane_read_data1 : plane_read_data0;
    word_field <= fetch_field;
    word_row_start <= fetch_row_start;
    word_pass_start <= fetch_pass_start;
  end

  assign pixel = word[4*word_field +: 4];
  assign pixel_inside = pixel[0] ^ (inside_run && !word_row_start);
  assign pixel_layer = pixel[2] ^ (layer_run && !word_row_start);
  assign pixel_group = pixel[1] && pixel[3];

  always_ff @(posedge clk)
    if (word_valid) begin
      inside_run <= pixel_inside;
      layer_run <= pixel_layer;
    end

  // OUTPUT QUEUE
  logic [5:0] entry [4];
  logic [1:0] write_ptr, read_ptr;
  logic [5:0] head;
  logic       apply_pass;

  assign head = entry[read_ptr];
  assign apply_pass = queued != 3'd0 && head[5] && pass_pending;
  assign mask_valid = queued != 3'd0 && advance_ok && !(head[5] && pass_pending);
  assign {mask_pass_start, mask_row_start, mask_group, mask_layer, mask_edge, mask_inside} = head;

  always_ff @(posedge clk) begin
    if (rst)
      for (int slot = 0; slot < 4; slot++)
        entry[slot] <= '0;
    else if (word_valid)
      entry[write_ptr] <= {word_pass_start, word_row_start, pixel_group, pixel_layer, pixel[1], pixel_inside};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= 2'd0;
      read_ptr <= 2'd0;
      queued <= 3'd0;
    end else begin
      write_ptr <= write_ptr + 2'(word_valid);
      read_ptr <= read_ptr + 2'(mask_valid);
      queued <= queued + 3'(word_valid) - 3'(mask_valid);
    end
  end

  // PASS VALUES
  // They are taken from the draw side when the first pixel of the pass reaches
  // the head. The draw side still holds this pass then, because it cannot
  // claim band 2 before band 0 has been read, and a pass has at least three
  // bands.
  always_ff @(posedge clk) begin
    if (rst) begin
      pass_pending <= 1'b0;
      pass_length <= '0;
      pass_width64 <= '0;
      pass_bank <= 1'b0;
      pass_two_sets <= 1'b0;
      pass_slot <= 1'b0;
      pass_cv <= '0;
      pass_ch <= '0;
      pass_number <= '0;
    end else if (state == WAIT && band_ready && band_first) begin
      pass_pending <= 1'b1;
    end else if (apply_pass) begin
      pass_pending <= 1'b0;
      pass_length <= draw_length;
      pass_width64 <= draw_width64;
      pass_bank <= draw_bank;
      pass_two_sets <= draw_two_sets;
      pass_slot <= draw_slot;
      pass_cv <= draw_cv;
      pass_ch <= draw_ch;
      pass_number <= draw_number;
    end
  end

  // DENSE BAND
  // Only a wait inside a pass counts. Band 0 waits for a pass that may not
  // have been granted yet.
  logic        waiting_in_pass;
  logic [12:0] waited;

  always_ff @(posedge clk) begin
    if (rst) begin
      waiting_in_pass <= 1'b0;
      dense <= 1'b0;
      dense_band <= '0;
    end else begin
      dense <= 1'b0;
      if (band_done) begin
        waiting_in_pass <= 17'(current_band) + 17'd1 < 17'(pass_bands);
        dense_band <= current_band + 16'd1;
        waited <= 13'd0;
      end else if (state == WAIT && band_ready) begin
        waiting_in_pass <= 1'b0;
      end else if (state == WAIT && waiting_in_pass && advance_ok) begin
        dense <= waited == {1'b0, slack};
        if (waited != 13'h1fff)
          waited <= waited + 13'd1;
      end
    end
  end

endmodule
