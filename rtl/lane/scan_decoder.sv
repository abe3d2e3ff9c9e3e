// Draw-side control: pass words, band claims, polygon walk and row clipping.
module scan_decoder #(
  parameter int LANE = 0
) (
  input  logic             clk, rst,
  input  logic             head_valid,
  input  logic [1:0]       head_kind,
  input  logic [31:0]      head_data,
  output logic             head_pop,
  input  logic             buffer_free,
  input  logic             engines_idle,
  output logic             band_claim,
  output logic             band_close,
  output logic [15:0]      band_index,
  output logic [5:0]       band_rows,
  output logic             band_first,
  output logic [15:0]      pass_length,
  output logic [5:0]       pass_width64,
  output logic             pass_bank, pass_two_sets, pass_slot,
  output logic [54:0]      pass_cv, pass_ch,
  output logic [15:0]      pass_number,
  output logic [8:0]       window_width,
  output logic [11:0]      band_count,
  output logic [1:0]       segment_push,
  input  logic [1:0]       segment_room,
  output logic [1:0][4:0]  segment_row,
  output logic [1:0][15:0] segment_column,
  output logic [1:0][3:0]  segment_extra,
  output logic [1:0]       segment_step,
  output logic             segment_group
);

  localparam logic [1:0] KIND_HEADER = 2'd0;
  localparam logic [1:0] KIND_EDGES = 2'd1;
  localparam logic [1:0] KIND_BAND = 2'd2;
  localparam logic [1:0] KIND_PASS = 2'd3;

  // Window column of a zone start, a multiple of W plus 0 or 72. The multiple
  // is built from shifts to keep it off the DSP blocks.
  function automatic logic [15:0] zone_origin(input int zone, input logic [5:0] width64);
    int multiple, magnitude;
    logic [15:0] offset, sum;
    if (zone == 0 || zone == 15) begin
      multiple = -LANE;
      offset = 16'd0;
    end else if (zone % 2 == 0) begin
      multiple = zone / 2 - LANE;
      offset = 16'd72;
    end else begin
      multiple = (zone + 1) / 2 - LANE;
      offset = 16'd0;
    end
    magnitude = multiple < 0 ? -multiple : multiple;
    sum = '0;
    for (int bit_index = 0; bit_index < 4; bit_index++)
      if (((magnitude >> bit_index) & 1) != 0)
        sum = sum + ({10'd0, width64} << (bit_index + 3));
    if (multiple < 0)
      sum = -sum;
    return sum + offset;
  endfunction

  // PASS WORDS
  logic [3:0] pass_word;
  logic       have_pass, new_pass;
  logic [15:0] zone_start [16];

  always_ff @(posedge clk) begin
    window_width <= {pass_width64, 3'd0} + 9'd72;
    band_count <= 12'((17'(pass_length) + 17'd103) >> 5);
    for (int zone = 0; zone < 16; zone++)
      zone_start[zone] <= zone_origin(zone, pass_width64);
  end

  // CONTROL
  typedef enum logic [2:0] {IDLE, CLOSE, BAND, ROWS, CLAIM} state_t;
  state_t state;

  logic        band_open, code_room, in_pass;
  logic [15:0] layer_enable, layer_group;
  logic [17:0] rows_left;

  logic        polygon_on, polygon_group;
  logic [7:0]  codes_left;
  logic [1:0]  code_slot;
  logic [15:0] vertex_x, vertex_y;

  logic        s1_valid, s2_valid;
  logic [1:0]  s3_valid;

  logic        take_code;
  logic [7:0]  code;

  // The segment stages never stall. A code is taken only while both queues
  // have room for it and for the three segments ahead of it.
  assign code_room = &segment_room;

  always_comb begin
    head_pop = 1'b0;
    take_code = 1'b0;
    if (state == IDLE && head_valid)
      case (head_kind)
        KIND_HEADER: head_pop = 1'b1;
        KIND_EDGES: begin
          take_code = polygon_on && codes_left != 8'd0 && code_room;
          head_pop = take_code ? code_slot == 2'd3 || codes_left == 8'd1 : !polygon_on || codes_left == 8'd0;
        end
        KIND_PASS: head_pop = !band_open;
        default: head_pop = 1'b0;
      endcase
    else if (state == CLAIM)
      head_pop = !in_pass || buffer_free;
  end

  assign band_claim = state == CLAIM && in_pass && buffer_free;
  assign band_first = new_pass;
  assign band_close = state == CLOSE && !s1_valid && !s2_valid && s3_valid == 2'b00 && engines_idle;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      band_open <= 1'b0;
      have_pass <= 1'b0;
      new_pass <= 1'b0;
      pass_word <= 4'd0;
      polygon_on <= 1'b0;
    end else begin
      case (state)
        IDLE:
          if (head_valid)
            case (head_kind)
              KIND_PASS:
                if (band_open)
                  state <= CLOSE;
                else begin
                  if (pass_word != 4'd8)
                    pass_word <= pass_word + 4'd1;
                  have_pass <= 1'b1;
                  new_pass <= 1'b1;
                  polygon_on <= 1'b0;
                end
              KIND_BAND:
                if (band_open)
                  state <= CLOSE;
                else
                  state <= BAND;
              KIND_HEADER: begin
                pass_word <= 4'd0;
                polygon_on <= band_open && layer_enable[head_data[15:12]];
              end
              default:
                pass_word <= 4'd0;
            endcase
        CLOSE:
          if (band_close) begin
            band_open <= 1'b0;
            polygon_on <= 1'b0;
            state <= IDLE;
          end
        BAND:
          state <= ROWS;
        ROWS:
          state <= CLAIM;
        default:
          if (head_pop) begin
            pass_word <= 4'd0;
            state <= IDLE;
            if (band_claim) begin
              band_open <= 1'b1;
              new_pass <= 1'b0;
            end
          end
      endcase
    end
  end

  // PASS AND BAND REGISTERS
  // P7 holds the layer map of the whole pass. It cannot reach a piece of the
  // previous pass, because a pass word waits at the FIFO head while a band is
  // open.
  always_ff @(posedge clk) begin
    if (state == IDLE && head_pop && head_kind == KIND_PASS)
      case (pass_word)
        4'd0: {pass_two_sets, pass_bank, pass_width64, pass_length} <= head_data[23:0];
        4'd1: pass_cv[21:0] <= head_data[21:0];
        4'd2: pass_cv[43:22] <= head_data[21:0];
        4'd3: {pass_ch[10:0], pass_cv[54:44]} <= head_data[21:0];
        4'd4: pass_ch[32:11] <= head_data[21:0];
        4'd5: pass_ch[54:33] <= head_data[21:0];
        4'd6: {pass_slot, pass_number} <= head_data[16:0];
        4'd7: {layer_group, layer_enable} <= head_data;
        default: ;
      endcase

    if (state == BAND) begin
      band_index <= head_data[15:0];
      in_pass <= have_pass && head_data[15:0] < {4'd0, band_count};
      rows_left <= 18'(pass_length) + 18'd72 - {head_data[12:0], 5'd0};
    end

    if (state == ROWS)
      band_rows <= rows_left >= 18'd32 ? 6'd32 : rows_left[5:0];
  end

  // POLYGON WALK
  logic [2:0]  direction;
  logic [4:0]  length_less_one;
  logic [15:0] forward, backward;
  logic        east, west, south, north;

  assign code = head_data[8*code_slot +: 8];
  assign direction = code[7:5];
  assign length_less_one = code[4:0];
  assign forward = {11'd0, length_less_one} + 16'd1;
  assign backward = {11'h7ff, ~length_less_one};
  assign east = direction == 3'd0 || direction == 3'd1 || direction == 3'd7;
  assign west = direction == 3'd3 || direction == 3'd4 || direction == 3'd5;
  assign south = direction == 3'd1 || direction == 3'd2 || direction == 3'd3;
  assign north = direction == 3'd5 || direction == 3'd6 || direction == 3'd7;

  always_ff @(posedge clk) begin
    if (state == IDLE && head_valid && head_kind == KIND_HEADER) begin
      vertex_x <= zone_start[head_data[11:8]] + {5'd0, head_data[26:16]};
      vertex_y <= {11'd0, head_data[31:27]};
      codes_left <= head_data[7:0];
      code_slot <= 2'd0;
      polygon_group <= layer_group[head_data[15:12]];
    end else if (take_code) begin
      vertex_x <= vertex_x + (east ? forward : west ? backward : 16'd0);
      vertex_y <= vertex_y + (south ? forward : north ? backward : 16'd0);
      codes_left <= codes_left - 8'd1;
      code_slot <= code_slot + 2'd1;
    end else if (state == IDLE && head_pop && head_kind == KIND_EDGES) begin
      code_slot <= 2'd0;
    end
  end

  // SEGMENT OF ONE CODE
  // A step crosses the centre line of its upper row. The segment is stored by
  // its top row and the crossing column there, walking down.
  logic [15:0] s1_top, s1_bottom, s1_base;
  logic [1:0]  s1_step;
  logic        s1_group, s2_group, s3_group;      // follows the codes, not the header

  always_ff @(posedge clk) begin
    if (rst)
      s1_valid <= 1'b0;
    else
      s1_valid <= take_code && (south || north);
  end

  always_ff @(posedge clk) begin
    s1_group <= polygon_group;
    s1_top <= north ? vertex_y + backward : vertex_y;
    s1_bottom <= vertex_y + (north ? 16'hffff : {11'd0, length_less_one});
    if (south) begin
      s1_step <= east ? 2'b01 : west ? 2'b11 : 2'b00;
      s1_base <= vertex_x + (west ? 16'hffff : 16'd0);
    end else begin
      s1_step <= east ? 2'b11 : west ? 2'b01 : 2'b00;
      s1_base <= vertex_x + (east ? {11'd0, length_less_one} : west ? backward : 16'd0);
    end
  end

  // CLIP TO THE BAND ROWS
  // A segment that starts above the band moves its column to row 0.
  logic        s1_above;
  logic [15:0] s1_column;
  logic [4:0]  s2_low, s2_high;
  logic [15:0] s2_column;
  logic [1:0]  s2_step;

  assign s1_above = s1_top[15];

  always_comb begin
    s1_column = s1_base;
    if (s1_above && s1_step == 2'b01)
      s1_column = s1_base - s1_top;
    else if (s1_above && s1_step == 2'b11)
      s1_column = s1_base + s1_top;
  end

  always_ff @(posedge clk) begin
    if (rst)
      s2_valid <= 1'b0;
    else
      s2_valid <= s1_valid && !s1_bottom[15] &&
          (s1_top[15] || s1_top < {10'd0, band_rows});
  end

  always_ff @(posedge clk) begin
    s2_low <= s1_above ? 5'd0 : s1_top[4:0];
    s2_high <= s1_bottom < {10'd0, band_rows} ? s1_bottom[4:0] : 5'(band_rows - 6'd1);
    s2_column <= s1_column;
    s2_step <= s1_step;
    s2_group <= s1_group;
  end

  // SPLIT BY ROW PARITY
  // Engine 0 owns the even band rows and engine 1 the odd ones.
  logic [4:0] s3_row [2];
  logic [15:0] s3_column [2];
  logic [3:0] s3_extra [2];
  logic [1:0] s3_step;

  always_ff @(posedge clk) begin
    if (rst)
      s3_valid <= 2'b00;
    else
      for (int engine = 0; engine < 2; engine++)
        s3_valid[engine] <= s2_valid &&
            6'(s2_low) + 6'(s2_low[0] != 1'(engine)) <= 6'(s2_high);
  end

  always_ff @(posedge clk) begin
    for (int engine = 0; engine < 2; engine++) begin
      s3_row[engine] <= s2_low + 5'(s2_low[0] != 1'(engine));
      s3_column[engine] <= s2_low[0] != 1'(engine) ?
          s2_column + {{14{s2_step[1]}}, s2_step} : s2_column;
      s3_extra[engine] <= 4'((s2_high - s2_low - 5'(s2_low[0] != 1'(engine))) >> 1);
    end
    s3_step <= s2_step;
    s3_group <= s2_group;
  end

  assign segment_push = s3_valid;
  assign segment_step = s3_step;
  assign segment_group = s3_group;
  always_comb
    for (int engine = 0; engine < 2; engine++) begin
      segment_row[engine] = s3_row[engine];
      segment_column[engine] = s3_column[engine];
      segment_extra[engine] = s3_extra[engine];
    end

endmodule
