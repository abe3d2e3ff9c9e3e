// Parses the stripe stream and broadcasts pass, band and polygon words to the lanes.
module dispatcher #(
  parameter int GATE_LOG2 = 7
) (
  input  logic        clk,
  input  logic        rst,

  output logic        pass_request,
  input  logic        pass_grant,
  input  logic        grant_slot,
  input  logic [15:0] grant_pass,
  input  logic [5:0]  grant_width64,
  input  logic [15:0] grant_length,
  input  logic        grant_bank,
  input  logic        grant_two_sets,
  input  logic [31:0] grant_layer_map,
  input  logic [54:0] grant_cv,
  input  logic [54:0] grant_ch,

  input  logic        stripe_valid,
  output logic        stripe_ready,
  input  logic [35:0] stripe_data,

  input  logic [7:0]  lane_afull,

  output logic        bus_valid,
  output logic [7:0]  bus_lanes,
  output logic [1:0]  bus_kind,
  output logic [31:0] bus_data,

  output logic [7:0]   lane_bus_valid,
  output logic [63:0]  lane_bus_lanes,
  output logic [15:0]  lane_bus_kind,
  output logic [255:0] lane_bus_data,

  output logic        format_error
);

  localparam logic [1:0] KIND_HEADER = 2'd0;
  localparam logic [1:0] KIND_EDGES  = 2'd1;
  localparam logic [1:0] KIND_BAND   = 2'd2;
  localparam logic [1:0] KIND_PASS   = 2'd3;

  function automatic logic [7:0] zone_lanes(input logic [3:0] zone);
    if (zone == 4'd15)
      zone_lanes = 8'hFF;
    else if (!zone[0])
      zone_lanes = 8'b0000_0001 << zone[3:1];
    else
      zone_lanes = 8'b0000_0011 << zone[3:1];
  endfunction

  // GRANT SYNCHRONIZER
  // pass_request is never reset, so a flush makes no edge of its own and the
  // only edge after it is the request below.
  logic       grant_sync, grant_seen;
  logic       grant_pending;
  /* verilator lint_off PROCASSINIT */
  logic       request_toggle = 1'b0;
  /* verilator lint_on PROCASSINIT */

  sync_bit grant_synchronizer (.clk(clk), .rst(1'b0), .d(pass_grant), .q(grant_sync));

  assign pass_request = request_toggle;

  // DESCRIPTOR
  logic        pass_slot;
  logic [15:0] pass_number;
  logic [5:0]  pass_width64;
  logic [15:0] pass_length;
  logic        pass_bank, pass_two_sets;
  logic [31:0] pass_layer_map;
  logic [54:0] pass_cv, pass_ch;
  logic [11:0] band_total;

  always_ff @(posedge clk) begin
    if (grant_sync != grant_seen && !rst) begin
      pass_slot <= grant_slot;
      pass_number <= grant_pass;
      pass_width64 <= grant_width64;
      pass_length <= grant_length;
      pass_bank <= grant_bank;
      pass_two_sets <= grant_two_sets;
      pass_layer_map <= grant_layer_map;
      pass_cv <= grant_cv;
      pass_ch <= grant_ch;
    end
  end

  // PARSER STATE
  typedef enum logic [3:0] {
    REQUEST, WAIT_GRANT, PASS_START, BAND_MARKER, BAND_SIZE, POLYGON, EDGES,
    SKIP, CLOSE_BANDS, DONE, DISCARD
  } state_t;

  state_t      state;
  logic [2:0]  pass_word;
  logic [11:0] band;
  logic [15:0] band_left;          // words left in the band
  logic        band_empty;         // band_left is zero
  logic        record_past;        // the head word as a header would run past band_left
  logic [15:0] polygons_left;
  logic [6:0]  edge_left;
  logic [7:0]  dest;
  logic        seen_last;          // the last word of the pass has been read
  logic [7:0]  afull;

  always_ff @(posedge clk)
    afull <= lane_afull;

  // INPUT BUFFER
  // Two entries with each word decoded on entry, so stripe_ready comes from
  // a register and the parser works from registered fields only.
  logic        head_valid, tail_valid;
  logic [31:0] head_word, tail_word;
  logic        head_last, tail_last;
  logic        head_marker, tail_marker;          // bits 31:24 are 0xBA
  logic [6:0]  head_edges, tail_edges;            // ceil(N/4)
  logic [7:0]  head_lanes, tail_lanes;            // lanes of the zone in bits 11:8
  logic        consume;
  logic        take;

  assign stripe_ready = !tail_valid && !rst;
  assign take = stripe_valid && stripe_ready;

  logic        in_last, in_marker;
  logic [6:0]  in_edges;
  logic [7:0]  in_lanes;
  assign in_last = stripe_data[35:32] == 4'd1;
  assign in_marker = stripe_data[31:24] == 8'hBA;
  assign in_edges = 7'((9'(stripe_data[7:0]) + 9'd3) >> 2);
  assign in_lanes = zone_lanes(stripe_data[11:8]);

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else begin
      if (consume) begin
        head_valid <= tail_valid || take;
        tail_valid <= tail_valid && take;
      end else if (take) begin
        head_valid <= 1'b1;
        tail_valid <= head_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (consume ? !tail_valid : !head_valid) begin
      head_word <= stripe_data[31:0];
      head_last <= in_last;
      head_marker <= in_marker;
      head_edges <= in_edges;
      head_lanes <= in_lanes;
    end else if (consume) begin
      head_word <= tail_word;
      head_last <= tail_last;
      head_marker <= tail_marker;
      head_edges <= tail_edges;
      head_lanes <= tail_lanes;
    end
    if (!tail_valid || consume) begin
      tail_word <= stripe_data[31:0];
      tail_last <= in_last;
      tail_marker <= in_marker;
      tail_edges <= in_edges;
      tail_lanes <= in_lanes;
    end
  end

  logic [31:0] word;
  logic        word_last;
  assign word = head_word;
  assign word_last = head_last;

  logic [6:0]  record_edges;
  logic [7:0]  word_lanes;
  logic        marker_good;
  assign record_edges = head_edges;
  assign word_lanes = head_lanes;
  assign marker_good = head_marker && word[15:0] == {4'd0, band};

  logic [255:0] pass_start_words;
  logic [31:0]  pass_start_word;
  assign pass_start_words = {
    pass_layer_map,
    15'd0, pass_slot, pass_number,
    10'd0, pass_ch[54:33],
    10'd0, pass_ch[32:11],
    10'd0, pass_ch[10:0], pass_cv[54:44],
    10'd0, pass_cv[43:22],
    10'd0, pass_cv[21:0],
    8'd0, pass_two_sets, pass_bank, pass_width64, pass_length
  };
  assign pass_start_word = pass_start_words[32*pass_word +: 32];

  // RECORD GATE
  // Lane words wait here until their record is complete, so a record that
  // the end of the slot cuts short is dropped whole and never reaches a lane.
  // Pass and band starts are complete as they are written.
  localparam int GATE = 1 << GATE_LOG2;

  (* ram_style = "distributed" *) logic [41:0] gate [GATE];   // {lanes, kind, data}
  logic [GATE_LOG2-1:0] gate_write, gate_commit, gate_read;
  logic        gate_room;          // two entries free, a clock old
  logic        append, append_commit, rollback;
  logic [7:0]  append_lanes;
  logic [1:0]  append_kind;
  logic [31:0] append_data;
  logic        send;
  logic [41:0] gate_head;

  always_ff @(posedge clk)
    if (append)
      gate[gate_write] <= {append_lanes, append_kind, append_data};

  always_ff @(posedge clk) begin
    if (rst) begin
      gate_write <= '0;
      gate_commit <= '0;
      gate_read <= '0;
      gate_room <= 1'b0;
    end else begin
      if (rollback)
        gate_write <= gate_commit;
      else if (append)
        gate_write <= gate_write + 1'b1;
      if (append && append_commit)
        gate_commit <= gate_write + 1'b1;
      if (send)
        gate_read <= gate_read + 1'b1;
      gate_room <= GATE_LOG2'(gate_write - gate_read) < GATE_LOG2'(GATE - 3);
    end
  end

  // SENDER
  assign gate_head = gate[gate_read];
  assign send = gate_read != gate_commit && (afull & gate_head[41:34]) == 8'd0;

  // PARSER
  logic error_at_band, error_after_band;       // a format error before or after the band start

  always_comb begin
    consume = 1'b0;
    append = 1'b0;
    rollback = 1'b0;
    error_at_band = 1'b0;
    error_after_band = 1'b0;
    case (state)
      PASS_START:
        append = gate_room;
      BAND_MARKER:
        // a marker that is the last word leaves the band without its counts
        if (seen_last || (head_valid && (!marker_good || word_last)))
          error_at_band = 1'b1;
        else if (head_valid && gate_room) begin
          consume = 1'b1;
          append = 1'b1;
        end
      BAND_SIZE:
        consume = head_valid;
      POLYGON:
        if (band_empty || seen_last)
          error_after_band = 1'b1;
        else if (head_valid && record_past)
          error_after_band = 1'b1;
        else if (head_valid && gate_room) begin
          consume = 1'b1;
          append = 1'b1;
        end
      EDGES:
        if (seen_last) begin
          rollback = 1'b1;
          error_after_band = 1'b1;
        end else if (head_valid && gate_room) begin
          consume = 1'b1;
          append = 1'b1;
        end
      SKIP:
        consume = head_valid && !seen_last && !band_empty;
      CLOSE_BANDS:
        append = gate_room;
      DISCARD:
        consume = head_valid;
      default: ;
    endcase
  end

  // GATE ENTRY
  // The entry follows the state alone and is written only with append, so
  // the length check stays off the gate RAM write data.
  always_comb begin
    append_commit = 1'b1;
    append_lanes = 8'hFF;
    append_kind = KIND_BAND;
    append_data = {20'd0, band};
    case (state)
      PASS_START: begin
        append_kind = KIND_PASS;
        append_data = pass_start_word;
      end
      POLYGON: begin
        append_commit = record_edges == 7'd0;
        append_lanes = word_lanes;
        append_kind = KIND_HEADER;
        append_data = word;
      end
      EDGES: begin
        append_commit = edge_left == 7'd1;
        append_lanes = dest;
        append_kind = KIND_EDGES;
        append_data = word;
      end
      default: ;
    endcase
  end

  // RECORD LENGTH CHECK
  // band_empty and record_past are registered a clock ahead from the values
  // that the head and band_left are about to take, so the carry chains end
  // in these two registers and not in consume. A consume refills the head
  // from the tail or the stripe, and only a consume changes band_left.
  logic [6:0]  refill_edges;
  logic [15:0] size_words;         // word count field of a band size word
  logic [15:0] consumed_left;      // band_left after a consume in this state
  logic        consumed_empty;

  assign refill_edges = tail_valid ? tail_edges : in_edges;
  assign size_words = word[15:0];

  always_comb
    case (state)
      BAND_SIZE: begin
        consumed_left = size_words;
        consumed_empty = size_words == 16'd0;
      end
      POLYGON, EDGES, SKIP: begin
        consumed_left = band_left - 16'd1;
        consumed_empty = band_left == 16'd1;
      end
      default: begin
        consumed_left = band_left;
        consumed_empty = band_empty;
      end
    endcase

  always_ff @(posedge clk) begin
    if (rst) begin
      band_empty <= 1'b1;
      record_past <= 1'b1;
    end else if (consume) begin
      band_empty <= consumed_empty;
      record_past <= 16'(refill_edges) >= consumed_left;
    end else if (!head_valid)
      record_past <= 16'(in_edges) >= band_left;
  end

  // After the last record of a band, the words up to its word count are
  // skipped, and after band B - 1 band start B closes the pass.
  logic [11:0] band_next;
  logic        last_band;
  assign band_next = band + 12'd1;
  assign last_band = band_next == band_total;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= REQUEST;
      grant_seen <= grant_sync;
      grant_pending <= 1'b0;
      pass_word <= '0;
      band <= '0;
      band_total <= '0;
      band_left <= '0;
      polygons_left <= '0;
      edge_left <= '0;
      dest <= '0;
      seen_last <= 1'b0;
      format_error <= 1'b0;
    end else begin
      format_error <= error_at_band || error_after_band;

      if (grant_sync != grant_seen) begin
        grant_seen <= grant_sync;
        grant_pending <= 1'b1;
      end

      if (consume && word_last)
        seen_last <= 1'b1;

      case (state)
        REQUEST: begin
          request_toggle <= !request_toggle;
          state <= WAIT_GRANT;
        end

        WAIT_GRANT:
          if (grant_pending) begin
            grant_pending <= grant_sync != grant_seen;
            pass_word <= '0;
            band <= '0;
            band_total <= 12'((17'(pass_length) + 17'd103) >> 5);
            seen_last <= 1'b0;
            state <= PASS_START;
          end

        PASS_START:
          if (append) begin
            pass_word <= pass_word + 3'd1;
            if (pass_word == 3'd7)
              state <= BAND_MARKER;
          end

        BAND_MARKER:
          if (error_at_band)
            state <= CLOSE_BANDS;
          else if (consume)
            state <= BAND_SIZE;

        BAND_SIZE:
          if (consume) begin
            polygons_left <= word[31:16];
            band_left <= word[15:0];
            if (word[31:16] != 16'd0)
              state <= POLYGON;
            else if (last_band) begin
              band <= band_next;
              state <= CLOSE_BANDS;
            end else begin
              band <= band_next;
              state <= SKIP;
            end
          end

        POLYGON:
          if (error_after_band) begin
            band <= band_next;
            state <= CLOSE_BANDS;
          end else if (consume) begin
            dest <= word_lanes;
            edge_left <= record_edges;
            band_left <= band_left - 16'd1;
            polygons_left <= polygons_left - 16'd1;
            if (record_edges != 7'd0)
              state <= EDGES;
            else if (polygons_left == 16'd1) begin
              band <= band_next;
              if (last_band)
                state <= CLOSE_BANDS;
              else
                state <= SKIP;
            end
          end

        EDGES:
          if (error_after_band) begin
            band <= band_next;
            state <= CLOSE_BANDS;
          end else if (consume) begin
            edge_left <= edge_left - 7'd1;
            band_left <= band_left - 16'd1;
            if (edge_left == 7'd1) begin
              if (polygons_left == 16'd0) begin
                band <= band_next;
                if (last_band)
                  state <= CLOSE_BANDS;
                else
                  state <= SKIP;
              end else
                state <= POLYGON;
            end
          end

        SKIP:
          if (consume)
            band_left <= band_left - 16'd1;
          else if (band_empty || seen_last)
            state <= BAND_MARKER;

        CLOSE_BANDS:
          if (append) begin
            band <= band_next;
            if (band == band_total)
              state <= DONE;
          end

        DONE: begin
          request_toggle <= !request_toggle;
          if (seen_last)
            state <= WAIT_GRANT;
          else
            state <= DISCARD;
        end

        DISCARD:
          if (consume && word_last)
            state <= WAIT_GRANT;

        default:
          state <= REQUEST;
      endcase
    end
  end

  // BROADCAST REGISTER
  always_ff @(posedge clk) begin
    if (rst)
      bus_valid <= 1'b0;
    else
      bus_valid <= send;
  end

  always_ff @(posedge clk)
    {bus_lanes, bus_kind, bus_data} <= gate_head;

  // LANE COPIES
  // keep stops Yosys from merging the eight copies back into one register, so
  // each can be placed beside its own lane.
  for (genvar i = 0; i < 8; i++) begin : copy
    (* keep *)
    always_ff @(posedge clk) begin
      if (rst)
        lane_bus_valid[i] <= 1'b0;
      else
        lane_bus_valid[i] <= bus_valid;
    end

    (* keep *)
    always_ff @(posedge clk) begin
      lane_bus_lanes[8*i +: 8] <= bus_lanes;
      lane_bus_kind[2*i +: 2] <= bus_kind;
      lane_bus_data[32*i +: 32] <= bus_data;
    end
  end

`ifndef SYNTHESIS
  // LENGTH CHECK AGAINST ITS EXPRESSION
  // Checked on every clock after the first reset, not only in the states that
  // read the two flags, so that the proof of the flags is inductive.
  /* verilator lint_off PROCASSINIT */
  logic reset_seen = 1'b0;
  /* verilator lint_on PROCASSINIT */
  logic [7:0] record_words;
  assign record_words = 8'(head_edges) + 8'd1;

  always @(posedge clk)
    if (rst)
      reset_seen <= 1'b1;

  always @(posedge clk)
    if (reset_seen && !rst) begin
      assert (band_empty == (band_left == 16'd0))
        else $error("dispatcher: band_empty %b with band_left %0d", band_empty, band_left);
      assert (record_past == (16'(record_words) > band_left))
        else $error("dispatcher: record_past %b with %0d record words and band_left %0d",
                    record_past, record_words, band_left);
    end
`endif

endmodule
