// Edge engine: walks queued row segments and toggles its own band-buffer plane.
module scan_engine (
  input  logic        clk, rst,
  input  logic        segment_push,
  input  logic [4:0]  segment_row,
  input  logic [15:0] segment_column,          // signed window column
  input  logic [3:0]  segment_extra,           // crossings less one
  input  logic [1:0]  segment_step,            // signed column step per row
  input  logic        segment_group,
  output logic        segment_room,            // room for the segments in flight
  input  logic [8:0]  window_width,
  output logic [9:0]  plane_read_addr,
  input  logic [23:0] plane_read_data,
  output logic        plane_write,
  output logic [9:0]  plane_write_addr,
  output logic [23:0] plane_write_data,
  output logic        idle
);

  // SEGMENT QUEUE
  localparam int QUEUE_BITS = 28;

  logic [QUEUE_BITS-1:0] queue [16];
  logic [3:0] queue_write, queue_read;
  logic [4:0] queued, queued_next;
  logic [QUEUE_BITS-1:0] queue_head;
  logic take;

  always_ff @(posedge clk)
    if (segment_push)
      queue[queue_write] <= {segment_group, segment_step, segment_extra, segment_column, segment_row};

  assign queue_head = queue[queue_read];
  assign queued_next = queued + 5'(segment_push) - 5'(take);

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_write <= '0;
      queue_read <= '0;
      queued <= '0;
      segment_room <= 1'b0;
    end else begin
      queue_write <= queue_write + 4'(segment_push);
      queue_read <= queue_read + 4'(take);
      queued <= queued_next;
      segment_room <= queued_next <= 5'd12;
    end
  end

  // CROSSING WALK
  logic        active;
  logic [4:0]  row;
  logic [15:0] column;
  logic [3:0]  extra;
  logic [1:0]  step;
  logic        group;

  assign take = queued != '0 && (!active || extra == '0);

  always_ff @(posedge clk) begin
    if (rst)
      active <= 1'b0;
    else if (take)
      active <= 1'b1;
    else if (extra == '0)
      active <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (take) begin
      {group, step, extra, column, row} <= queue_head;
    end else begin
      row <= row + 5'd2;
      column <= column + {{13{step[1]}}, step, 1'b0};
      extra <= extra - 4'd1;
    end
  end

  // CLIP TO THE WINDOW
  // Crossings left of the window toggle column 0 so that the row parity inside
  // stays right. Crossings right of it are dropped.
  logic       left_of_window, right_of_window;
  logic [8:0] clipped;

  assign left_of_window = column[15];
  assign right_of_window = !column[15] && column >= {7'd0, window_width};
  assign clipped = left_of_window ? 9'd0 : column[8:0];

  logic       pick_valid, pick_mark, pick_group;
  logic [9:0] pick_addr;
  logic [2:0] pick_field;

  always_ff @(posedge clk) begin
    if (rst)
      pick_valid <= 1'b0;
    else
      pick_valid <= active && !right_of_window;
  end

  always_ff @(posedge clk) begin
    pick_addr <= {row[4:1], clipped[5:0]};
    pick_field <= clipped[8:6];
    pick_mark <= step != 2'd0 && !left_of_window;
    pick_group <= group;
  end

  assign plane_read_addr = pick_addr;

  // READ-MODIFY-WRITE
  // The block RAM output is registered once, because its clock-to-output
  // delay takes half the clock. A word read in either of the two clocks
  // before its last write is stale, so the update takes the newest written
  // copy instead.
  logic        load_valid, load_mark, load_group;
  logic [9:0]  load_addr;
  logic [2:0]  load_field;
  logic [23:0] load_word;

  logic        update_valid, update_mark, update_group;
  logic        update_after_last, update_after_previous;
  logic [9:0]  update_addr;
  logic [2:0]  update_field;

  logic        written_valid;
  logic [9:0]  written_addr;
  logic [23:0] last_written, previous_written, old_word, new_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      load_valid <= 1'b0;
      update_valid <= 1'b0;
      written_valid <= 1'b0;
    end else begin
      load_valid <= pick_valid;
      update_valid <= load_valid;
      written_valid <= update_valid;
    end
  end

  always_ff @(posedge clk) begin
    load_addr <= pick_addr;
    load_field <= pick_field;
    load_mark <= pick_mark;
    load_group <= pick_group;
    load_word <= plane_read_data;

    update_addr <= load_addr;
    update_field <= load_field;
    update_mark <= load_mark;
    update_group <= load_group;
    update_after_last <= update_valid && update_addr == load_addr;
    update_after_previous <= written_valid && written_addr == load_addr;

    written_addr <= update_addr;
    last_written <= new_word;
    previous_written <= last_written;
  end

  assign old_word = update_after_last ? last_written :
      update_after_previous ? previous_written : load_word;

  always_comb begin
    new_word = old_word;
    for (int field = 0; field < 6; field++)
      if (update_field == 3'(field)) begin
        new_word[4*field] = !old_word[4*field];
        new_word[4*field+1] = old_word[4*field+1] ^ update_mark;
        new_word[4*field+2] = old_word[4*field+2] ^ update_group;
        new_word[4*field+3] = old_word[4*field+3] ^ (update_mark && update_group);
      end
  end

  assign plane_write = update_valid;
  assign plane_write_addr = update_addr;
  assign plane_write_data = new_word;

  assign idle = queued == '0 && !active && !pick_valid && !load_valid && !update_valid;

endmodule
