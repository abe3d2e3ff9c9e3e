// Receive MAC: preamble, address filter, message parser and FCS check.
`include "dp16kd_cell.svh"

module mac_rx (
  input  logic         clk,
  input  logic         rst,

  input  logic [7:0]   rx_data,
  input  logic         rx_valid,
  input  logic         rx_error,
  input  logic         link_up,

  input  logic         address_load,
  input  logic [47:0]  address_value,

  output logic         download_write,
  output logic [35:0]  download_entry,
  input  logic         download_full,

  output logic         request_write,
  output logic [35:0]  request_entry,
  input  logic         request_full,

  output logic [143:0] status
);

  localparam logic [3:0] KIND_START    = 4'd1;
  localparam logic [3:0] KIND_STRIPE   = 4'd2;
  localparam logic [3:0] KIND_WORD     = 4'd3;
  localparam logic [3:0] KIND_COMMIT   = 4'd4;
  localparam logic [3:0] KIND_DROP     = 4'd5;
  localparam logic [3:0] KIND_LINKDOWN = 4'd6;

  localparam logic [3:0] KIND_HEAD    = 4'd1;
  localparam logic [3:0] KIND_ADDRESS = 4'd2;
  localparam logic [3:0] KIND_DATA    = 4'd3;

  localparam logic [47:0] RESET_ADDRESS  = 48'h0200_5ED2_DB00;
  localparam logic [31:0] CRC_RESIDUE    = 32'hDEBB_20E3;
  localparam logic [8:0]  BAND_WORDS_MAX = 9'd373;
  localparam logic [8:0]  END_WORDS      = 9'd11;
  localparam logic [10:0] END_LAST       = 11'(22 + 4 * END_WORDS - 1);   // position of the last band end byte
  localparam logic [15:0] ACCESSES_MAX   = 16'd180;

  localparam logic [1:0] CLASS_NONE     = 2'd0;
  localparam logic [1:0] CLASS_BAND     = 2'd1;
  localparam logic [1:0] CLASS_REGISTER = 2'd2;

  // OWN ADDRESS
  logic [47:0] own_address;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      own_address <= RESET_ADDRESS;
    else if (address_load)
      own_address <= address_value;
  end

  // LINE STATE
  localparam logic [1:0] LINE_IDLE     = 2'd0;
  localparam logic [1:0] LINE_PREAMBLE = 2'd1;
  localparam logic [1:0] LINE_FRAME    = 2'd2;
  localparam logic [1:0] LINE_DISCARD  = 2'd3;

  logic [1:0] line_state;
  logic       frame_byte, frame_end;

  assign frame_byte = line_state == LINE_FRAME && rx_valid;
  assign frame_end  = line_state == LINE_FRAME && !rx_valid;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      line_state <= LINE_IDLE;
    end else begin
      case (line_state)
        LINE_IDLE:
          if (rx_valid)
            line_state <= rx_data == 8'hD5 ? LINE_FRAME :
                          rx_data == 8'h55 ? LINE_PREAMBLE : LINE_DISCARD;
        LINE_PREAMBLE:
          if (!rx_valid)
            line_state <= LINE_IDLE;
          else if (rx_data == 8'hD5)
            line_state <= LINE_FRAME;
          else if (rx_data != 8'h55)
            line_state <= LINE_DISCARD;
        default:
          if (!rx_valid)
            line_state <= LINE_IDLE;
      endcase
    end
  end

  // FCS
  logic [31:0] crc, crc_next;
  logic        error_seen;

  mac_crc32 crc_step (.crc(crc), .data(rx_data), .next(crc_next));

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      crc        <= 32'hFFFF_FFFF;
      error_seen <= 1'b0;
    end else if (line_state != LINE_FRAME) begin
      crc        <= 32'hFFFF_FFFF;
      error_seen <= 1'b0;
    end else if (rx_valid) begin
      crc        <= crc_next;
      error_seen <= error_seen | rx_error;
    end
  end

  // FCS HOLD-BACK
  // The parser sees each byte four bytes late, so the FCS never reaches it.
  logic [31:0] delay;
  logic [2:0]  delay_count;
  logic        parse_valid, parse_end, frame_good;
  logic [7:0]  parse_byte;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      delay_count <= '0;
      parse_valid <= 1'b0;
      parse_end   <= 1'b0;
      frame_good  <= 1'b0;
    end else begin
      if (line_state != LINE_FRAME)
        delay_count <= '0;
      else if (rx_valid && delay_count != 3'd4)
        delay_count <= delay_count + 3'd1;
      parse_valid <= frame_byte && delay_count == 3'd4;
      parse_end   <= frame_end;
      frame_good  <= crc == CRC_RESIDUE && !error_seen;
    end
  end

  always_ff @(posedge clk) begin
    if (frame_byte)
      delay <= {delay[23:0], rx_data};
    parse_byte <= delay[31:24];
  end

  // HEADER PARSE
  // Position decodes are registered one byte ahead, so every test below is
  // a flag rather than a compare on the byte count.
  logic [10:0] position;        // bytes from the destination address
  logic [23:0] recent;          // last three parsed bytes, newest in 7:0
  logic [31:0] recent_next;
  logic [7:0]  own_byte;
  logic        address_match, type_match;
  logic [47:0] source;
  logic [1:0]  frame_class;
  logic        write_frame, band_end_frame;
  logic        in_address, in_source, next_type, next_header, next_stripe, next_count;
  logic        band_body, access_body;
  logic [2:0]  address_index;
  logic        position_last, next_band, next_access;
  logic        type_band, type_register, type_band_end, type_write;
  logic        band_slot, access_slot;

  assign recent_next = {recent[23:0], parse_byte};
  assign own_byte    = own_address[{3'd5 - address_index, 3'b000} +: 8];

  logic at_header, band_now, register_now;
  logic at_stripe, at_count, band_word_now, access_word_now;

  assign at_header       = parse_valid && next_header;
  assign at_stripe       = parse_valid && next_stripe;
  assign at_count        = parse_valid && next_count;
  assign band_word_now   = parse_valid && band_slot;
  assign access_word_now = parse_valid && access_slot;
  assign band_now        = at_header && address_match && type_match && type_band;
  assign register_now    = at_header && address_match && type_match && type_register;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      position       <= '0;
      address_index  <= '0;
      address_match  <= 1'b1;
      type_match     <= 1'b0;
      frame_class    <= CLASS_NONE;
      write_frame    <= 1'b0;
      band_end_frame <= 1'b0;
      in_address     <= 1'b1;
      in_source      <= 1'b0;
      next_type      <= 1'b0;
      next_header    <= 1'b0;
      next_stripe    <= 1'b0;
      next_count     <= 1'b0;
      band_body      <= 1'b0;
      access_body    <= 1'b0;
      position_last  <= 1'b0;
      next_band      <= 1'b0;
      next_access    <= 1'b0;
      band_slot      <= 1'b0;
      access_slot    <= 1'b0;
    end else if (parse_end) begin
      position       <= '0;
      address_index  <= '0;
      address_match  <= 1'b1;
      type_match     <= 1'b0;
      frame_class    <= CLASS_NONE;
      in_address     <= 1'b1;
      in_source      <= 1'b0;
      next_type      <= 1'b0;
      next_header    <= 1'b0;
      next_stripe    <= 1'b0;
      next_count     <= 1'b0;
      band_body      <= 1'b0;
      access_body    <= 1'b0;
      position_last  <= 1'b0;
      next_band      <= 1'b0;
      next_access    <= 1'b0;
      band_slot      <= 1'b0;
      access_slot    <= 1'b0;
    end else if (parse_valid) begin
      if (position != 11'h7FF)
        position <= position + 11'd1;
      address_index <= address_index + 3'd1;
      in_address    <= in_address && address_index != 3'd5;
      in_source     <= (in_address && address_index == 3'd5) ||
                       (in_source && position != 11'd11);
      next_type     <= position == 11'd12;
      next_header   <= position == 11'd16;
      next_stripe   <= position == 11'd20;
      next_count    <= position == 11'd22;
      band_body     <= band_body || position == 11'd24;
      access_body   <= access_body || position == 11'd26;

      // word slots of the next byte
      position_last <= position_last || position == 11'h7FE;
      next_band     <= position == 11'd23;
      next_access   <= position == 11'd25;
      band_slot     <= (band_body || next_band) && position[1:0] == 2'b00 &&
                       !register_now && (band_now || frame_class == CLASS_BAND);
      access_slot   <= (access_body || next_access) &&
                       (position[1:0] == 2'b10 || position_last) &&
                       (register_now || (frame_class == CLASS_REGISTER && !band_now));

      if (in_address && parse_byte != own_byte)
        address_match <= 1'b0;
      if (next_type)
        type_match <= recent_next[15:0] == 16'h88B5;
      if (band_now)
        frame_class <= CLASS_BAND;
      if (register_now)
        frame_class <= CLASS_REGISTER;
      if (at_header) begin
        write_frame    <= type_write;
        band_end_frame <= type_band_end;
      end
    end
  end

  // message type flags follow the byte that reaches recent[23:16]
  always_ff @(posedge clk) begin
    if (parse_valid) begin
      recent        <= recent_next[23:0];
      type_band     <= recent[15:8] == 8'h01 || recent[15:8] == 8'h02;
      type_register <= recent[15:8] == 8'h03 || recent[15:8] == 8'h04;
      type_band_end <= recent[15:8] == 8'h02;
      type_write    <= recent[15:8] == 8'h03;
      if (in_source)
        source <= {source[39:0], parse_byte};
    end
  end

  // BAND FRAMES
  // Band data words are packed little-endian, band end words as big-endian
  // numbers, so the slot manager reads the band end fields directly.
  logic [8:0]  band_words;
  logic        band_shape_ok, band_too_long, band_step;
  logic        band_at_end, band_at_max, band_full;
  logic        band_words_some, band_words_some_next, band_shape_data, end_length;
  logic        emit, drop_now;
  logic [35:0] emit_entry;
  logic [31:0] little_endian;

  assign little_endian = {parse_byte, recent[7:0], recent[15:8], recent[23:16]};
  assign band_full     = band_end_frame ? band_at_end : band_at_max;
  assign band_too_long = band_word_now && band_full;
  assign band_step     = band_word_now && !band_full;
  assign band_shape_ok = band_end_frame ? end_length : band_shape_data;

  assign band_words_some_next = band_step ? band_words != 9'h1FF : band_words_some;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      band_words      <= '0;
      band_at_end     <= 1'b0;
      band_at_max     <= 1'b0;
      band_words_some <= 1'b0;
      band_shape_data <= 1'b0;
      end_length      <= 1'b0;
    end else if (parse_end) begin
      band_words      <= '0;
      band_at_end     <= 1'b0;
      band_at_max     <= 1'b0;
      band_words_some <= 1'b0;
      band_shape_data <= 1'b0;
      end_length      <= 1'b0;
    end else begin
      if (band_step)
        band_words <= band_words + 9'd1;
      band_words_some <= band_words_some_next;
      band_at_end     <= band_step ? band_words == END_WORDS - 9'd1 : band_at_end;
      band_at_max     <= band_step ? band_words == BAND_WORDS_MAX - 9'd1 : band_at_max;
      if (parse_valid) begin
        band_shape_data <= band_words_some_next && position[1:0] == 2'b01;
        end_length      <= position == END_LAST;
      end
    end
  end

  // The entry is chosen from registered flags alone, and emit says whether
  // it goes out.
  assign emit = band_now ||
                (at_stripe && frame_class == CLASS_BAND) ||
                band_step ||
                (parse_end && frame_class == CLASS_BAND && frame_good && band_shape_ok);

  assign emit_entry = parse_end   ? {KIND_COMMIT, 21'd0, band_words, 2'b00} :
                      band_body   ? {KIND_WORD, band_end_frame ? recent_next : little_endian} :
                      next_header ? {KIND_START, recent_next} : {KIND_STRIPE, recent_next};

  assign drop_now = band_too_long ||
                    (parse_end && !frame_good) ||
                    (parse_end && frame_class == CLASS_BAND && !band_shape_ok);

  // EMISSION STAGE
  logic        emit_q, drop_q, end_q, good_q, commit_q;
  logic [35:0] emit_entry_q;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      emit_q   <= 1'b0;
      drop_q   <= 1'b0;
      end_q    <= 1'b0;
      good_q   <= 1'b0;
      commit_q <= 1'b0;
    end else begin
      emit_q   <= emit;
      drop_q   <= drop_now;
      end_q    <= parse_end;
      good_q   <= frame_good;
      commit_q <= parse_end && emit;
    end
  end

  always_ff @(posedge clk)
    emit_entry_q <= emit_entry;

  // DOWNLOAD FIFO OUTPUT
  // The stream cannot wait, so an entry that finds the output register taken
  // drops the rest of its frame. The DROP then goes out as soon as there is
  // room, and a frame that starts before that is dropped with it. Every frame
  // with a bad FCS ends in DROP, alone if it never got a START.
  logic slot_free, frame_dropped, drop_pending, delivered_band;
  logic link_seen, linkdown_pending;

  assign slot_free      = !download_write || !download_full;
  assign delivered_band = commit_q && !frame_dropped && slot_free && !drop_pending;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      download_write   <= 1'b0;
      frame_dropped    <= 1'b0;
      drop_pending     <= 1'b0;
      link_seen        <= 1'b0;
      linkdown_pending <= 1'b0;
    end else begin
      if (!download_full)
        download_write <= 1'b0;

      if (emit_q && !frame_dropped) begin
        if (slot_free && !drop_pending) begin
          download_write <= 1'b1;
        end else begin
          frame_dropped <= 1'b1;
          drop_pending  <= 1'b1;
        end
      end else if (drop_q && !frame_dropped) begin
        frame_dropped <= 1'b1;
        drop_pending  <= 1'b1;
      end else if (drop_pending && slot_free) begin
        download_write <= 1'b1;
        drop_pending   <= 1'b0;
      end else if (linkdown_pending && slot_free && frame_class != CLASS_BAND) begin
        download_write   <= 1'b1;
        linkdown_pending <= 1'b0;
      end

      if (end_q)
        frame_dropped <= 1'b0;

      link_seen <= link_up;
      if (link_seen && !link_up)
        linkdown_pending <= 1'b1;
    end
  end

  // The entry register loads on slot_free alone, and its data follows the
  // same priority as the write above. It may change while download_write is
  // low, where the FIFO ignores it, so its load enable stays two inputs wide.
  always_ff @(posedge clk) begin
    if (slot_free) begin
      if (emit_q && !frame_dropped)
        download_entry <= emit_entry_q;
      else if (drop_pending)
        download_entry <= {KIND_DROP, 32'd0};
      else
        download_entry <= {KIND_LINKDOWN, 32'd0};
    end
  end

  // REGISTER FRAMES
  // Requests are held in a ring and become visible to the copy engine only
  // when the FCS is good. Room for the whole frame is reserved two clocks
  // after the count byte, still ahead of the first access word.
  // Reads stop at ring_commit and a frame never stores past its reservation,
  // so a read never meets a write to the same slot.
  logic [9:0]  ring_write, ring_commit, ring_read;
  logic [9:0]  ring_room, needed;
  logic [7:0]  count;
  logic        count_ready, count_ok, head_ready, room_ok, head_store;
  logic [8:0]  remaining;
  logic        storing, expect_data, ring_store, delivered_register;
  logic        remaining_zero;
  logic [35:0] ring_entry;
  logic [7:0]  message_type;
  logic [15:0] tag;

  assign head_store = head_ready && room_ok;
  assign ring_store = head_store || (access_word_now && storing && !remaining_zero);
  assign ring_entry = head_store ? {KIND_HEAD, message_type, count, tag}
                                 : {expect_data ? KIND_DATA : KIND_ADDRESS, recent_next};

  assign delivered_register = parse_end && frame_class == CLASS_REGISTER && frame_good &&
                              storing && remaining_zero;

  always_ff @(posedge clk) begin
    if (at_header) begin
      message_type <= recent_next[31:24];
      tag          <= recent_next[15:0];
    end
    if (at_count) begin
      count  <= recent_next[7:0];
      needed <= write_frame ? {recent_next[8:0], 1'b1} : {1'b0, recent_next[8:0]} + 10'd1;
    end
  end

  // count_ok is read only by head_ready, exactly one clock after at_count, so
  // it is compared on every clock without the at_count enable.
  always_ff @(posedge clk)
    count_ok <= recent_next[15:0] <= ACCESSES_MAX;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      ring_write  <= '0;
      ring_commit <= '0;
      ring_room   <= 10'd512;
      count_ready <= 1'b0;
      head_ready  <= 1'b0;
      room_ok     <= 1'b0;
      storing     <= 1'b0;
      expect_data <= 1'b0;
      remaining   <= '0;
      remaining_zero <= 1'b1;
    end else begin
      ring_room   <= 10'd512 - (ring_write - ring_read);
      count_ready <= at_count && frame_class == CLASS_REGISTER;
      head_ready  <= count_ready && count_ok;
      room_ok     <= ring_room >= needed;
      if (ring_store)
        ring_write <= ring_write + 10'd1;
      if (head_store) begin
        storing     <= 1'b1;
        expect_data <= 1'b0;
        remaining   <= needed[8:0] - 9'd1;
        remaining_zero <= needed[8:0] == 9'd1;
      end else if (ring_store) begin
        expect_data <= write_frame && !expect_data;
        remaining   <= remaining - 9'd1;
        remaining_zero <= remaining == 9'd1;
      end
      if (parse_end) begin
        storing <= 1'b0;
        if (delivered_register)
          ring_commit <= ring_write;
        else
          ring_write <= ring_commit;
      end
    end
  end

  // REQUEST FIFO OUTPUT
  // The ring is one DP16KD in its 36-bit form, port A writing and port B
  // reading. Its read latch is the fetch stage and its output register drives
  // request_entry, because the latch alone has 5 ns from clock to output and
  // the FIFO's RAM may be placed far away. A read is issued only when the
  // fetch stage is empty or moves on in the same clock, so a full FIFO holds
  // both stages and loses nothing.
  logic        fetch_valid, output_free, output_load, copy_more, read_issue;
  wire  [35:0] ring_out;

  assign output_free = !request_write || !request_full;
  assign output_load = output_free && fetch_valid;
  assign copy_more   = ring_read != ring_commit;
  assign read_issue  = copy_more && (!fetch_valid || output_free);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      ring_read     <= '0;
      fetch_valid   <= 1'b0;
      request_write <= 1'b0;
    end else begin
      if (read_issue)
        ring_read <= ring_read + 10'd1;
      if (read_issue)
        fetch_valid <= 1'b1;
      else if (output_free)
        fetch_valid <= 1'b0;
      if (output_free)
        request_write <= fetch_valid;
    end
  end

  // Port A writes all four bytes through the byte enables on ADA[3:0], as
  // Yosys maps the 36-bit form. OCEA is driven like OCEB, because the lower
  // half of the word leaves on DOA and the documents at hand do not say which
  // enable loads that output register.
  DP16KD #(
    .DATA_WIDTH_A(36), .DATA_WIDTH_B(36),
    .REGMODE_A("OUTREG"), .REGMODE_B("OUTREG"),
    .GSR("DISABLED")
  ) ring (
    .DIA17(ring_entry[17]), .DIA16(ring_entry[16]), .DIA15(ring_entry[15]), .DIA14(ring_entry[14]),
    .DIA13(ring_entry[13]), .DIA12(ring_entry[12]), .DIA11(ring_entry[11]), .DIA10(ring_entry[10]),
    .DIA9(ring_entry[9]), .DIA8(ring_entry[8]), .DIA7(ring_entry[7]), .DIA6(ring_entry[6]),
    .DIA5(ring_entry[5]), .DIA4(ring_entry[4]), .DIA3(ring_entry[3]), .DIA2(ring_entry[2]),
    .DIA1(ring_entry[1]), .DIA0(ring_entry[0]),
    .ADA13(ring_write[8]), .ADA12(ring_write[7]), .ADA11(ring_write[6]), .ADA10(ring_write[5]),
    .ADA9(ring_write[4]), .ADA8(ring_write[3]), .ADA7(ring_write[2]), .ADA6(ring_write[1]),
    .ADA5(ring_write[0]), .ADA4(1'b0), .ADA3(ring_store), .ADA2(ring_store), .ADA1(ring_store),
    .ADA0(ring_store),
    .CEA(1'b1), .OCEA(output_load), .CLKA(clk), .WEA(1'b1), .RSTA(1'b0), .CSA2(1'b0), .CSA1(1'b0),
    .CSA0(1'b0),
    .DOA17(ring_out[17]), .DOA16(ring_out[16]), .DOA15(ring_out[15]), .DOA14(ring_out[14]),
    .DOA13(ring_out[13]), .DOA12(ring_out[12]), .DOA11(ring_out[11]), .DOA10(ring_out[10]),
    .DOA9(ring_out[9]), .DOA8(ring_out[8]), .DOA7(ring_out[7]), .DOA6(ring_out[6]),
    .DOA5(ring_out[5]), .DOA4(ring_out[4]), .DOA3(ring_out[3]), .DOA2(ring_out[2]),
    .DOA1(ring_out[1]), .DOA0(ring_out[0]),
    .DIB17(ring_entry[35]), .DIB16(ring_entry[34]), .DIB15(ring_entry[33]), .DIB14(ring_entry[32]),
    .DIB13(ring_entry[31]), .DIB12(ring_entry[30]), .DIB11(ring_entry[29]), .DIB10(ring_entry[28]),
    .DIB9(ring_entry[27]), .DIB8(ring_entry[26]), .DIB7(ring_entry[25]), .DIB6(ring_entry[24]),
    .DIB5(ring_entry[23]), .DIB4(ring_entry[22]), .DIB3(ring_entry[21]), .DIB2(ring_entry[20]),
    .DIB1(ring_entry[19]), .DIB0(ring_entry[18]),
    .ADB13(ring_read[8]), .ADB12(ring_read[7]), .ADB11(ring_read[6]), .ADB10(ring_read[5]),
    .ADB9(ring_read[4]), .ADB8(ring_read[3]), .ADB7(ring_read[2]), .ADB6(ring_read[1]),
    .ADB5(ring_read[0]), .ADB4(1'b0), .ADB3(1'b0), .ADB2(1'b0), .ADB1(1'b0), .ADB0(1'b0),
    .CEB(read_issue), .OCEB(output_load), .CLKB(clk), .WEB(1'b0), .RSTB(1'b0), .CSB2(1'b0),
    .CSB1(1'b0), .CSB0(1'b0),
    .DOB17(ring_out[35]), .DOB16(ring_out[34]), .DOB15(ring_out[33]), .DOB14(ring_out[32]),
    .DOB13(ring_out[31]), .DOB12(ring_out[30]), .DOB11(ring_out[29]), .DOB10(ring_out[28]),
    .DOB9(ring_out[27]), .DOB8(ring_out[26]), .DOB7(ring_out[25]), .DOB6(ring_out[24]),
    .DOB5(ring_out[23]), .DOB4(ring_out[22]), .DOB3(ring_out[21]), .DOB2(ring_out[20]),
    .DOB1(ring_out[19]), .DOB0(ring_out[18])
  );

  assign request_entry = ring_out;

`ifndef SYNTHESIS
  always @(posedge clk)
    if (ring_store && read_issue && ring_write[8:0] == ring_read[8:0])
      $error("mac_rx: ring slot %0d read and written in one clock", ring_read[8:0]);

  // PRECOMPUTED FLAGS
  // The checks start after the first reset, which sets every flag. The type
  // flags follow recent, which has no reset, so they are checked where the
  // parser reads them.
  /* verilator lint_off PROCASSINIT */
  logic flags_live = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always @(posedge clk)
    if (rst)
      flags_live <= 1'b1;

  always @(posedge clk)
    if (flags_live && !rst) begin
      if (position_last != (position == 11'h7FF))
        $error("mac_rx: position_last differs from its compare");
      if (next_band != (position == 11'd24) || next_access != (position == 11'd26))
        $error("mac_rx: a position flag differs from its compare");
      if (at_header && (type_band != (recent[23:16] == 8'h01 || recent[23:16] == 8'h02) ||
          type_register != (recent[23:16] == 8'h03 || recent[23:16] == 8'h04) ||
          type_band_end != (recent[23:16] == 8'h02) || type_write != (recent[23:16] == 8'h03)))
        $error("mac_rx: a message type flag differs from its compare");
      if (band_slot != (band_body && frame_class == CLASS_BAND && position[1:0] == 2'b01))
        $error("mac_rx: band_slot differs from its compare");
      if (access_slot != (access_body && frame_class == CLASS_REGISTER && position[1:0] == 2'b11))
        $error("mac_rx: access_slot differs from its compare");
      if (band_at_end != (band_words == END_WORDS) || band_at_max != (band_words == BAND_WORDS_MAX))
        $error("mac_rx: a band word limit flag differs from its compare");
      if (band_words_some != (band_words != 9'd0))
        $error("mac_rx: band_words_some differs from its compare");
      if (end_length != (position == END_LAST + 11'd1) ||
          band_shape_data != (band_words != 9'd0 && position[1:0] == 2'b10))
        $error("mac_rx: a band shape flag differs from its compare");
      if (remaining_zero != (remaining == 9'd0))
        $error("mac_rx: remaining_zero differs from its compare");
    end
`endif

  // COUNTERS
  logic [31:0] accepted, fcs_errors, ignored;
  logic        delivered_register_q;

  // The host address survives an rx reset, so that the LINK status of the
  // download that the reset aborted still reaches the host.
  /* verilator lint_off PROCASSINIT */
  logic [47:0] host_address = '0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      delivered_register_q <= 1'b0;
    else
      delivered_register_q <= delivered_register;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      accepted     <= '0;
      fcs_errors   <= '0;
      ignored      <= '0;
    end else if (end_q) begin
      if (!good_q)
        fcs_errors <= fcs_errors + 32'd1;
      else if (delivered_band || delivered_register_q)
        accepted <= accepted + 32'd1;
      else
        ignored <= ignored + 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (end_q && good_q && (delivered_band || delivered_register_q))
      host_address <= source;
  end

  assign status = {host_address, ignored, fcs_errors, accepted};

endmodule
