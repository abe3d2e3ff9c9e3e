// Output packer: lane FIFO reads, stripe-sync latency, gearbox and LVDS framing.
module packer (
  input  logic             clk,             // pixel clock
  input  logic             rst,
  input  logic             count_rst,       // board reset only, for the counter
  input  logic             flush_in,

  input  logic [7:0]       lane_empty,
  input  logic [7:0][71:0] lane_data,       // {tag, pixels}, first word fall-through
  input  logic [7:0][9:0]  lane_used,
  output logic [7:0]       lane_read,

  input  logic [23:0]      latency,         // N in render clocks
  input  logic             stripe_sync,     // pad, asynchronous
  input  logic             render_enable,   // CONTROL bit 0, ctrl domain
  input  logic             sync_faulted,    // one clock per faulted sync, from slot_manager

  output logic             sync_toggle,     // one change per sampled edge
  output logic             sync_served,     // class of the last edge, held
  output logic             sync_ignored,    // held with sync_served
  output logic             enabled,         // render_enable in this domain

  output logic [55:0]      word,

  output logic             primed,
  output logic             busy,
  output logic             reduced_rate,
  output logic             dense,
  output logic             die_cut,         // one-clock pulse
  output logic [31:0]      dies_sent
);

  localparam int FV = 48;
  localparam int LV = 49;
  localparam int SOL = 50;
  localparam int EOL = 51;
  localparam int HDR = 52;
  localparam int DENSE = 53;
  localparam int FAULT = 54;

  localparam logic [5:0] FULL_RATE_WIDTH64 = 6'd28;   // S = 1,792

  // The flush comes from the supervisor across the die, so it is taken
  // through one flop here.
  logic flush;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      flush <= 1'b1;
    else
      flush <= flush_in;
  end

  // STRIPE-SYNC EDGE
  // Render enable gates the edge here and nowhere else, so the packer and
  // slot_manager always agree on whether a sync was ignored. A die already
  // counting down or leaving is not touched by the enable.
  logic sync_level, sync_seen, sync_event, sync_edge;

  sync_bit sync_input (.clk(clk), .rst(rst), .d(stripe_sync), .q(sync_level));
  sync_bit enable_input (.clk(clk), .rst(rst), .d(render_enable), .q(enabled));

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      sync_seen <= 1'b0;
    else
      sync_seen <= sync_level;
  end

  assign sync_event = sync_level & ~sync_seen;
  assign sync_edge  = sync_event & enabled;

  // PRIMING
  // Every lane must show a header at its head with a whole row behind it,
  // and the eight headers must agree. The check is two clocks old when a
  // sync is served, which is safe because only the packer pops the lane
  // FIFOs and a flush clears it.
  logic [7:0]  lane_ready;
  logic [5:0]  head_width64;
  logic [15:0] head_length;

  always_ff @(posedge clk) begin
    head_width64 <= lane_data[0][21:16];
    head_length  <= lane_data[0][15:0];
  end

  generate
    for (genvar i = 0; i < 8; i++) begin : gen_ready
      logic        head_is_header;
      logic [39:0] head_fields;
      assign head_is_header = lane_data[i][64];
      assign head_fields    = lane_data[i][39:0];
      always_ff @(posedge clk or posedge rst) begin
        if (rst)
          lane_ready[i] <= 1'b0;
        else
          lane_ready[i] <= !flush && !lane_empty[i] && head_is_header &&
                           head_fields == lane_data[0][39:0] && lane_used[i] > {4'd0, head_fields[21:16]};
      end
    end
  endgenerate

  // STATE
  typedef enum logic [1:0] {IDLE, COUNT, SEND, ENDING} state_t;
  state_t state;

  logic        served, depart;
  logic [29:0] credit;                          // 16N less 15 per pixel clock, signed
  logic [15:0] length, rows_left;
  logic [5:0]  width64;
  logic [7:0]  pass_number;
  logic        die_dense, die_fault;

  // The lane FIFOs can be emptied by a render reset a few clocks ahead of
  // the flush, so a sync is served only if no FIFO is empty right now.
  assign served = sync_edge && primed && lane_empty == '0 && state == IDLE && !flush;
  assign depart = state == COUNT && (credit == '0 || credit[29]);

  // GEARBOX
  // The buffer holds the pixels of one row only, the oldest in byte 0, and
  // every byte at or above count is zero. Reads of the next row start in the
  // clock that sends the last word of the current one.
  logic [13:0][7:0] buffer, shifted, buffer_next;
  logic [3:0]       count, remain;
  logic [2:0]       read_lane;
  logic [4:0]       read_word;
  logic             read_row_done, sol_pending;
  logic             emit, eol, read, read_allowed, read_last_of_lane;
  logic [7:0]       read_select;              // read_lane, one-hot
  logic             last_row;                 // rows_left is 1
  logic [71:0]      read_data;
  logic             read_empty;

  logic [4:0]       unused_tag;

  assign read_data  = lane_data[read_lane];
  assign unused_tag = read_data[71:67];
  assign read_empty = lane_empty[read_lane];

  assign emit     = state == SEND && (count >= 4'd6 || (read_row_done && count != '0));
  assign eol      = emit && read_row_done && count <= 4'd6;
  assign remain   = eol ? 4'd0 : emit ? count - 4'd6 : count;
  assign read_allowed = (state == COUNT || state == SEND) && !flush &&
                        (eol || (emit ? count <= 4'd12 : count <= 4'd6)) &&
                        (!read_row_done || (eol && !last_row));
  assign read         = read_allowed && !read_empty;
  assign read_last_of_lane = read_word == width64[4:0] - 5'd1;

  assign shifted = eol ? '0 : emit ? buffer >> 48 : buffer;
  // count is always even, and a read comes only with remain at 6 or less,
  // so a lane word lands at byte 0, 2, 4 or 6.
  assign buffer_next = read ? shifted | (112'(read_data[63:0]) << {remain[2:1], 4'b0000}) : shifted;

  // The FIFO pops are on the slowest path, so each one is taken from the
  // one-hot lane select and its own empty flag.
  assign lane_read = {8{served}} | ({8{read_allowed}} & read_select & ~lane_empty);

  // OUTPUT WORD
  logic [54:0] header_word, next_word;

  always_comb begin
    header_word        = '0;
    header_word[15:0]  = {4'd0, width64, 6'd0};
    header_word[31:16] = length;
    header_word[39:32] = pass_number;
    header_word[40]    = width64 < FULL_RATE_WIDTH64;
    header_word[FV]    = 1'b1;
    header_word[HDR]   = 1'b1;
    header_word[DENSE] = die_dense;
    header_word[FAULT] = die_fault;
  end

  logic [47:0] buffer_low;

  assign buffer_low = buffer[5:0];

  always_comb begin
    next_word = '0;
    if (state == ENDING || (flush && state == SEND)) begin
      next_word[FV]    = 1'b1;
      next_word[FAULT] = 1'b1;
    end else if (flush) begin
      // A served die that a flush cuts in its countdown still leaves, as its
      // header and one FAULT word, so that every served sync gets a frame.
      if (state == COUNT) begin
        next_word        = header_word;
        next_word[FAULT] = 1'b1;
      end
    end else if (depart) begin
      next_word = header_word;
    end else if (state == SEND) begin
      // An idle word with FAULT would read as the frame end, so only the
      // row words carry it.
      next_word[FV]    = 1'b1;
      next_word[DENSE] = die_dense;
      if (emit) begin
        next_word[47:0]  = buffer_low;
        next_word[LV]    = 1'b1;
        next_word[FAULT] = die_fault;
        next_word[SOL]  = sol_pending;
        next_word[EOL]  = eol;
      end
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      word <= '0;
    else
      word <= {^next_word, next_word};
  end

  // DIE CONTROL
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state         <= IDLE;
      primed        <= 1'b0;
      credit        <= '0;
      length        <= '0;
      rows_left     <= '0;
      last_row      <= 1'b0;
      width64       <= '0;
      pass_number   <= '0;
      die_dense     <= 1'b0;
      die_fault     <= 1'b0;
      die_cut       <= 1'b0;
      count         <= '0;
      read_lane     <= '0;
      read_select   <= 8'd1;
      read_word     <= '0;
      read_row_done <= 1'b0;
      sol_pending   <= 1'b0;
      sync_toggle   <= 1'b0;
      sync_served   <= 1'b0;
      sync_ignored  <= 1'b0;
    end else begin
      primed  <= &lane_ready && head_width64 != '0 && head_length != '0 && !flush;
      die_cut <= 1'b0;

      if (sync_event) begin
        sync_toggle  <= ~sync_toggle;
        sync_served  <= served;
        sync_ignored <= !enabled;
      end

      count <= read ? remain + 4'd8 : remain;

      if (read) begin
        die_dense <= die_dense | read_data[66];
        if (read_data[64] || read_data[65] != (read_word == '0))
          die_fault <= 1'b1;
        if (read_last_of_lane) begin
          read_word   <= '0;
          read_lane   <= read_lane + 3'd1;
          read_select <= {read_select[6:0], read_select[7]};
          if (read_lane == 3'd7)
            read_row_done <= 1'b1;
        end else begin
          read_word <= read_word + 5'd1;
        end
      end

      if (emit)
        sol_pending <= eol;

      if (eol) begin
        rows_left <= rows_left - 16'd1;
        last_row  <= rows_left == 16'd2;
        if (!(read && read_last_of_lane && read_lane == 3'd7))
          read_row_done <= 1'b0;
      end

      // Only slot_manager knows whether a sync found passes left, so a sync
      // marks the leaving die once it comes back classed as faulted. The
      // flush that follows it takes longer to come round.
      if (sync_faulted && state != IDLE)
        die_fault <= 1'b1;

      case (state)
        IDLE: begin
          if (served) begin
            state         <= COUNT;
            credit        <= {2'd0, latency, 4'd0};
            length        <= lane_data[0][15:0];
            rows_left     <= lane_data[0][15:0];
            last_row      <= lane_data[0][15:0] == 16'd1;
            width64       <= lane_data[0][21:16];
            pass_number   <= lane_data[0][31:24];
            die_dense     <= 1'b0;
            die_fault     <= 1'b0;
            count         <= '0;
            read_lane     <= '0;
            read_select   <= 8'd1;
            read_word     <= '0;
            read_row_done <= 1'b0;
            sol_pending   <= 1'b1;
          end
        end
        COUNT: begin
          credit <= credit - 30'd15;
          if (flush) begin
            state   <= ENDING;
            die_cut <= 1'b1;
          end else if (depart) begin
            state <= SEND;
          end
        end
        ENDING: begin
          state <= IDLE;
        end
        default: begin
          if (flush) begin
            state   <= IDLE;
            die_cut <= 1'b1;
          end else if (eol && last_row) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk)
    buffer <= (state == IDLE) ? '0 : buffer_next;

  // STATUS
  logic die_done;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      die_done <= 1'b0;
    else
      die_done <= state == SEND && !flush && eol && last_row;
  end

  always_ff @(posedge clk or posedge count_rst) begin
    if (count_rst)
      dies_sent <= '0;
    else if (die_done)
      dies_sent <= dies_sent + 32'd1;
  end

  assign busy         = state != IDLE;
  assign reduced_rate = width64 < FULL_RATE_WIDTH64;
  assign dense        = die_dense;

endmodule
