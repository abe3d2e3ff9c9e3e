// Stripe slot states, band downloads and pass accounting in the sdram domain.
module slot_manager (
  input  logic         clk,
  input  logic         rst,

  // rx -> sdram FIFO, read side
  input  logic         rx_valid,
  output logic         rx_ready,
  input  logic [35:0]  rx_entry,            // {kind, data}
  input  logic         link_reset,          // rx domain in reset, synchronized here

  // sdram_ctrl write port
  output logic         wr_valid,
  input  logic         wr_ready,
  output logic [23:0]  wr_addr,
  output logic [31:0]  wr_data,
  output logic         wr_last,

  // stripe_reader
  output logic         read_start,          // one clock per granted pass
  output logic         read_slot,
  output logic [31:0]  read_bytes,
  input  logic         read_busy,           // from the clock after read_start to the pass end

  // pass handshake with the dispatcher
  input  logic         pass_request,        // toggle, render domain
  output logic         pass_grant,          // toggle
  output logic         grant_slot,
  output logic [15:0]  grant_pass,
  output logic [5:0]   grant_width64,
  output logic [15:0]  grant_length,
  output logic         grant_bank,
  output logic         grant_two_sets,
  output logic [31:0]  grant_layer_map,     // group 31:16, enable 15:0
  output logic [54:0]  grant_cv,            // cv4 .. cv0, 11 bits each
  output logic [54:0]  grant_ch,            // ch4 .. ch0

  // sync events from the packer
  input  logic         pixel_rst,           // asynchronous
  input  logic         sync_toggle,         // pixel domain
  input  logic         sync_served,         // pixel domain, held with the toggle
  input  logic         sync_ignored,        // pixel domain, held with the toggle

  // flush supervisor
  input  logic         flush,
  output logic         flush_request,       // toggle

  // SLOT_CMD from reg_bridge
  input  logic         command_valid,       // one clock
  input  logic [3:0]   command,

  // download status to reg_bridge
  output logic         status_valid,
  input  logic         status_ready,
  output logic [76:0]  status_event,        // {code, slot, states, passes0, passes1, bytes}

  // FAULT causes
  output logic         faulted_pulse,
  output logic         unserved_pulse,

  // registers, read through a snapshot
  output logic [293:0] status
);

  // CODES
  localparam logic [1:0] EMPTY     = 2'd0;
  localparam logic [1:0] LOADING   = 2'd1;
  localparam logic [1:0] VALID     = 2'd2;
  localparam logic [1:0] RENDERING = 2'd3;

  localparam logic [3:0] KIND_START    = 4'd1;
  localparam logic [3:0] KIND_STRIPE   = 4'd2;
  localparam logic [3:0] KIND_WORD     = 4'd3;
  localparam logic [3:0] KIND_COMMIT   = 4'd4;
  localparam logic [3:0] KIND_DROP     = 4'd5;
  localparam logic [3:0] KIND_LINKDOWN = 4'd6;

  localparam logic [7:0] CODE_OK      = 8'd0;
  localparam logic [7:0] CODE_BUSY    = 8'd1;
  localparam logic [7:0] CODE_SEQ     = 8'd2;
  localparam logic [7:0] CODE_FCS     = 8'd3;
  localparam logic [7:0] CODE_SIZE    = 8'd4;
  localparam logic [7:0] CODE_LINK    = 8'd5;
  localparam logic [7:0] CODE_CRC     = 8'd6;
  localparam logic [7:0] CODE_COUNT   = 8'd7;
  localparam logic [7:0] CODE_DESC    = 8'd8;
  localparam logic [7:0] CODE_NOSLOT  = 8'd9;
  localparam logic [7:0] CODE_RESTART = 8'd10;
  localparam logic [7:0] CODE_ABORT   = 8'd11;

  localparam logic [2:0] ACTION_IGNORE   = 3'd0;
  localparam logic [2:0] ACTION_NOSLOT   = 3'd1;
  localparam logic [2:0] ACTION_BUSY     = 3'd2;
  localparam logic [2:0] ACTION_SEQ      = 3'd3;
  localparam logic [2:0] ACTION_APPEND   = 3'd4;
  localparam logic [2:0] ACTION_NEWLOAD  = 3'd5;
  localparam logic [2:0] ACTION_ENDCHECK = 3'd6;

  localparam logic [1:0] PHASE_IDLE = 2'd0;
  localparam logic [1:0] PHASE_HEAD = 2'd1;
  localparam logic [1:0] PHASE_BODY = 2'd2;

  localparam logic [2:0] PASS_NONE    = 3'd0;
  localparam logic [2:0] PASS_SYNC    = 3'd1;
  localparam logic [2:0] PASS_COMMAND = 3'd2;
  localparam logic [2:0] PASS_START   = 3'd3;
  localparam logic [2:0] PASS_FINISH  = 3'd4;
  localparam logic [2:0] PASS_GRANT   = 3'd5;

  localparam logic [3:0] END_WORDS = 4'd11;

  // CRC-32
  function automatic logic [31:0] crc_step(input logic [31:0] crc, input logic [31:0] data);
    logic [31:0] next;
    next = crc;
    for (int i = 0; i < 32; i++)
      next = (next >> 1) ^ ((next[0] ^ data[i]) ? 32'hEDB8_8320 : 32'h0);
    return next;
  endfunction

  // Bit j of a 32-bit CRC shift is the parity of the running value under
  // SHIFT_MASK[j], which gives the loop a balanced XOR tree.
  function automatic logic [1023:0] shift_masks();
    logic [1023:0] masks;
    logic [31:0]   column;
    for (int i = 0; i < 32; i++) begin
      column = crc_step(32'd1 << i, 32'd0);
      for (int j = 0; j < 32; j++)
        masks[32 * j + i] = column[j];
    end
    return masks;
  endfunction

  localparam logic [1023:0] SHIFT_MASK = shift_masks();

  // Each CRC bit depends on 12 to 17 bits of a word. Its taps are cut into
  // groups of four, so a group is one LUT behind the FIFO and a CRC bit is
  // the parity of at most five group flops.
  function automatic logic [5119:0] group_masks();
    logic [5119:0] masks;
    int            taps;
    masks = '0;
    for (int j = 0; j < 32; j++) begin
      taps = 0;
      for (int i = 0; i < 32; i++) begin
        if (SHIFT_MASK[32 * j + i]) begin
          masks[32 * (5 * j + taps / 4) + i] = 1'b1;
          taps++;
        end
      end
    end
    return masks;
  endfunction

  localparam logic [5119:0] GROUP_MASK = group_masks();

  // CROSSINGS
  // The packer's reset returns its sync toggle to zero, so a pixel reset
  // also resets this side of that crossing. The dispatcher never resets its
  // request toggle, and each edge of it is one request.
  logic pixel_reset_here, sync_reset;
  logic request_now, request_seen, request_pending;
  logic toggle_now, served_now, ignored_now, toggle_late, sync_seen, sync_take;

  reset_sync pixel_side_reset (.clk(clk), .rst_async(pixel_rst), .rst(pixel_reset_here));

  assign sync_reset = rst | pixel_reset_here;

  sync_bit request_sync (.clk(clk), .rst(rst), .d(pass_request), .q(request_now));
  sync_bit #(.WIDTH(3)) sync_event_sync (
    .clk(clk), .rst(sync_reset), .d({sync_ignored, sync_served, sync_toggle}),
    .q({ignored_now, served_now, toggle_now})
  );

  // The toggle takes one flop more than the class bits, so the class is
  // settled when the event is chosen even if both changed in one clock.
  // After a reset of this side alone the packer's toggle keeps its value, so
  // sync_seen takes the toggle as it comes through the synchronizer for the
  // first four clocks instead of counting its level as a sync.
  logic [2:0] sync_settle;

  always_ff @(posedge clk or posedge sync_reset) begin
    if (sync_reset) begin
      toggle_late <= 1'b0;
      sync_seen   <= 1'b0;
      sync_settle <= 3'd4;
    end else begin
      toggle_late <= toggle_now;
      if (sync_settle != 3'd0) begin
        sync_settle <= sync_settle - 3'd1;
        sync_seen <= toggle_late;
      end else if (sync_take) begin
        sync_seen <= toggle_late;
      end
    end
  end

  // SLOTS
  logic [1:0]   slot_state [2];
  logic [31:0]  slot_stripe [2];
  logic [23:0]  slot_words [2];
  logic [5:0]   slot_width64 [2];
  logic [15:0]  slot_length [2];
  logic [15:0]  slot_dies [2];
  logic         slot_bank [2];
  logic         slot_two_sets [2];
  logic [31:0]  slot_layer_map [2];
  logic [109:0] slot_coefficients [2];   // ch4 .. ch0, cv4 .. cv0

  // DOWNLOAD
  logic         load_active, load_slot;
  logic [31:0]  load_stripe;
  logic [15:0]  load_seq;
  logic [23:0]  load_words;
  logic [31:0]  load_crc;

  // FRAME IN FLIGHT
  logic [1:0]   phase;
  logic [2:0]   action;
  logic         frame_slot, frame_killed, frame_oversize;
  logic [31:0]  frame_stripe;
  logic [23:0]  frame_address;
  logic [31:0]  frame_crc, crc_data, crc_final;
  logic [159:0] crc_groups;                // five per CRC bit
  logic         word_due, crc_due;

  // BAND END
  logic [3:0]   end_words, end_index;
  logic         end_store;
  logic [31:0]  end_data;
  logic         frames_match, bytes_match, crc_match, descriptor_ok, end_complete;
  logic         frames_next, bytes_next, crc_next, descriptor_next, complete_next;
  logic         end_good;
  logic [7:0]   end_fault;

  // WRITE PATH
  // A payload word waits in the hold register until the next entry shows
  // whether it ends its frame, so that the chunk's last word is known.
  logic         hold_valid, hold_close;
  logic [23:0]  hold_addr;
  logic [31:0]  hold_data;

  // OUTCOMES APPLIED IN THE NEXT CLOCK
  logic         apply_abort, apply_validate, apply_newload, apply_append, applying;
  logic         apply_abort_slot;

  // PASS CONTROL
  logic         rendering, render_slot;
  logic [15:0]  passes, outstanding, unserved;
  logic         flush_pending, read_started;
  logic [1:0]   release_pending;
  logic         clear_pending, abort_pending;

  // COUNTERS
  logic [31:0]  sync_total, sync_served_count, sync_faulted_count;
  logic [31:0]  download_aborts, download_busy;

  // ENTRY REGISTER
  // The FIFO head is decoded on its way into this register, so the frame
  // decision starts from one-hot kinds and START flags. The decision still
  // reads the slot states of the clock that takes the entry.
  logic        entry_valid, entry_load, rx_open, accept;
  logic [31:0] entry_data;
  logic        entry_start, entry_stripe, entry_word, entry_end, entry_commit, entry_drop, entry_linkdown;
  logic        entry_known, entry_band_end, entry_slot_ok, entry_seq_zero, entry_seq_equal;
  logic        entry_frames_equal, entry_bytes_equal, entry_crc_equal;
  logic        entry_shape_bad, entry_dies_bad, entry_pair_bad;

  logic entry_reset;

  // Each kind is also held ANDed with entry_valid, so that a take is one
  // gate of rx_open.
  logic waiting_start, waiting_stripe, waiting_word, waiting_end, waiting_commit;
  logic waiting_drop, waiting_linkdown;

  assign rx_ready    = !link_reset && (!entry_valid || rx_open);
  assign entry_load  = rx_valid && rx_ready;
  assign entry_reset = rst | link_reset;

  // The FIFO read side is reset with the rx domain, and the entry that it
  // had already handed over is dropped at once with it, like the FIFO head.
  // accept therefore needs no link_reset term, which keeps the link reset
  // synchronizer out of every frame decision path.
  // The waiting kinds are formed again every clock from entry_valid and the
  // decoded kind, instead of holding, so that they can never disagree with
  // the pair that they copy.
  logic entry_held;

  assign entry_held = entry_valid && !rx_open;

  always_ff @(posedge clk or posedge entry_reset) begin
    if (entry_reset) begin
      entry_valid      <= 1'b0;
      waiting_start    <= 1'b0;
      waiting_stripe   <= 1'b0;
      waiting_word     <= 1'b0;
      waiting_end      <= 1'b0;
      waiting_commit   <= 1'b0;
      waiting_drop     <= 1'b0;
      waiting_linkdown <= 1'b0;
    end else if (entry_load) begin
      entry_valid      <= 1'b1;
      waiting_start    <= rx_entry[35:32] == KIND_START;
      waiting_stripe   <= rx_entry[35:32] == KIND_STRIPE;
      waiting_word     <= rx_entry[35:32] == KIND_WORD;
      waiting_end      <= rx_entry[35:32] == KIND_COMMIT || rx_entry[35:32] == KIND_DROP ||
                          rx_entry[35:32] == KIND_LINKDOWN;
      waiting_commit   <= rx_entry[35:32] == KIND_COMMIT;
      waiting_drop     <= rx_entry[35:32] == KIND_DROP;
      waiting_linkdown <= rx_entry[35:32] == KIND_LINKDOWN;
    end else begin
      entry_valid      <= entry_held;
      waiting_start    <= entry_held && entry_start;
      waiting_stripe   <= entry_held && entry_stripe;
      waiting_word     <= entry_held && entry_word;
      waiting_end      <= entry_held && entry_end;
      waiting_commit   <= entry_held && entry_commit;
      waiting_drop     <= entry_held && entry_drop;
      waiting_linkdown <= entry_held && entry_linkdown;
    end
  end

`ifdef FORMAL
  // ENTRY KIND INVARIANT
  // The kinds come from one field, so at most one of them is set. The
  // equivalence proof needs this stated, because the kind registers hold
  // for as long as an entry waits, which no induction depth covers.
  always_comb
    if (entry_valid) begin
      assert (3'(entry_start) + 3'(entry_stripe) + 3'(entry_word) + 3'(entry_commit) +
              3'(entry_drop) + 3'(entry_linkdown) <= 3'd1);
      assert (entry_end == (entry_commit || entry_drop || entry_linkdown));
    end
`endif

  // A START can wait here while the last outcome is applied, so its
  // sequence compare is made again every clock, and rx_open stays closed
  // for the clock after an apply to let it catch up. Both compares are
  // registered and the choice between them is made after the flops, which
  // keeps entry_load out of the compare. The band end compares are made
  // once, since a band end word follows its own START and no outcome can
  // come in between.
  logic seq_loaded, seq_equal_new, seq_equal_held;

  assign entry_seq_equal = seq_loaded ? seq_equal_new : seq_equal_held;

  always_ff @(posedge clk) begin
    seq_loaded     <= entry_load;
    seq_equal_new  <= rx_entry[15:0] == load_seq;
    seq_equal_held <= entry_data[15:0] == load_seq;

    if (entry_load) begin
      entry_data     <= rx_entry[31:0];
      entry_start    <= rx_entry[35:32] == KIND_START;
      entry_stripe   <= rx_entry[35:32] == KIND_STRIPE;
      entry_word     <= rx_entry[35:32] == KIND_WORD;
      entry_commit   <= rx_entry[35:32] == KIND_COMMIT;
      entry_drop     <= rx_entry[35:32] == KIND_DROP;
      entry_linkdown <= rx_entry[35:32] == KIND_LINKDOWN;
      entry_end      <= rx_entry[35:32] == KIND_COMMIT || rx_entry[35:32] == KIND_DROP ||
                        rx_entry[35:32] == KIND_LINKDOWN;
      entry_known    <= rx_entry[31:24] == 8'h01 || rx_entry[31:24] == 8'h02;
      entry_band_end <= rx_entry[31:24] == 8'h02;
      entry_slot_ok  <= rx_entry[23:17] == '0;
      entry_seq_zero <= rx_entry[15:0] == '0;

      entry_frames_equal <= rx_entry[31:0] == {16'd0, load_seq};
      entry_bytes_equal  <= rx_entry[31:0] == {6'd0, load_words, 2'b00};
      entry_crc_equal    <= rx_entry[31:0] == ~load_crc;
      entry_shape_bad    <= rx_entry[21:16] != '0 || rx_entry[31:16] < 16'd576 ||
                            rx_entry[31:16] > 16'd2048 || rx_entry[15:0] == '0;
      entry_dies_bad     <= rx_entry[31:16] == '0 || rx_entry[15:9] != '0 || rx_entry[7:1] != '0;
      entry_pair_bad     <= rx_entry[31:27] != '0 || rx_entry[15:11] != '0;
    end
  end

  // ENTRY DECODE
  // An entry is taken only while the write register is empty, no outcome
  // is being applied and none was applied in the clock before. That costs
  // a clock per payload word, at twice the line rate, and two per frame end,
  // and keeps wr_ready out of the decode. rx_open is that condition, formed
  // a clock ahead.
  logic [31:0] data;
  logic        take_start, take_stripe, take_word, take_end;
  logic        in_frame, in_body;         // copies of phase
  logic        append_frame;              // copy of action == ACTION_APPEND
  logic        writes_live, endcheck_live, newload_frame, busy_frame, status_frame;
  logic        commit_aborts, append_fits;
  logic [3:0]  commit_code;

  assign data = entry_data;

  assign accept = entry_valid && rx_open;

  assign take_start  = rx_open && waiting_start;
  assign take_stripe = rx_open && waiting_stripe;
  assign take_word   = rx_open && waiting_word;
  assign take_end    = rx_open && waiting_end;

  // FRAME DECISION AT START
  // The decision reads the slot states of this clock and stands until the
  // frame ends. Only the frame itself can make an empty slot load, and an
  // abort in between marks the frame killed.
  // start_action is kept as a net of its own. Synthesis of the whole design
  // otherwise merged it into action and append_frame seven LUTs deep.
  logic            start_named;
  logic [1:0]      named_state;
  (* keep *) logic [2:0] start_action;

  assign start_named = data[16];
  assign named_state = slot_state[start_named];

  always_comb begin
    start_action = ACTION_IGNORE;
    if (entry_known) begin
      if (!entry_slot_ok)
        start_action = ACTION_NOSLOT;
      else if (named_state == LOADING)
        start_action = !entry_seq_equal ? ACTION_SEQ :
                       !entry_band_end ? ACTION_APPEND : ACTION_ENDCHECK;
      else if (named_state == EMPTY)
        start_action = !entry_band_end && entry_seq_zero ? ACTION_NEWLOAD : ACTION_NOSLOT;
      else
        start_action = ACTION_BUSY;
    end
  end

  // PAYLOAD WORDS
  logic word_writes, word_fits, end_take;

  assign word_writes = take_word && in_body && writes_live;
  assign word_fits   = !frame_address[23];
  assign end_take    = take_word && in_body && endcheck_live;

  // BAND END CHECKS
  // Each field is checked in the clock that takes it, from the compares of
  // the entry register. The verdict is registered with the last word, the
  // layer map, which has no check of its own, and uses the flags that were
  // registered words before.
  always_comb begin
    frames_next     = frames_match;
    bytes_next      = bytes_match;
    crc_next        = crc_match;
    descriptor_next = descriptor_ok;
    complete_next   = end_complete;
    if (take_start) begin
      frames_next     = 1'b0;
      bytes_next      = 1'b0;
      crc_next        = 1'b0;
      descriptor_next = 1'b1;
      complete_next   = 1'b0;
    end else if (end_take) begin
      complete_next = end_words == END_WORDS - 4'd1;
      case (end_words)
        4'd0: frames_next = entry_frames_equal;
        4'd1: bytes_next  = entry_bytes_equal;
        4'd2: crc_next    = entry_crc_equal;
        4'd3: descriptor_next = descriptor_ok && !entry_shape_bad;
        4'd4: descriptor_next = descriptor_ok && !entry_dies_bad;
        4'd5, 4'd6, 4'd7, 4'd8, 4'd9: descriptor_next = descriptor_ok && !entry_pair_bad;
        default: ;
      endcase
    end
  end

  // FRAME OUTCOME
  logic       commit_now, abort_frame, append_now, newload_now, validate_now, frame_status;
  logic [7:0] frame_code;

  assign commit_now   = rx_open && waiting_commit && in_body;
  assign abort_frame  = (rx_open && load_active &&
                         ((waiting_start && in_frame) || waiting_drop || waiting_linkdown)) ||
                        (commit_now && (commit_aborts || (endcheck_live && !end_good)));
  assign append_now   = commit_now && append_fits;
  assign newload_now  = commit_now && newload_frame;
  assign validate_now = commit_now && endcheck_live && end_good;
  assign frame_status = commit_now && (status_frame || (endcheck_live && end_good));

  // mac_rx ends every frame, so a START inside one is taken as a DROP
  always_comb begin
    frame_code = CODE_OK;
    if ((take_start && in_frame) || (rx_open && waiting_drop))
      frame_code = CODE_FCS;
    else if (rx_open && waiting_linkdown)
      frame_code = CODE_LINK;
    else if (commit_now)
      frame_code = !endcheck_live ? {4'd0, commit_code} : end_good ? CODE_OK : end_fault;
  end

  // ABORTS FROM OUTSIDE THE FRAME
  // A SLOT_CMD abort waits for a clock that takes no entry and applies no
  // outcome, and so does the abort of a link reset, which stays high.
  logic command_abort, link_abort, abort_now, closing;

  assign command_abort = abort_pending && !accept && !link_reset && !applying;
  assign link_abort    = link_reset && load_active && !applying;
  assign abort_now     = link_abort || (command_abort && load_active) || abort_frame;

  // rx_open closes on every entry or abort that can have an outcome, which
  // needs no frame decision.
  assign closing = take_end || (take_start && in_frame) || link_abort || command_abort || applying;

  // FRAME FLAGS
  logic [2:0] action_next;
  logic       killed_next, oversize_next, new_frame;

  assign new_frame     = take_start && !link_reset;
  assign action_next   = new_frame ? (in_frame ? ACTION_IGNORE : start_action) : action;
  assign killed_next   = !new_frame &&
                         (frame_killed || (command_abort && in_frame &&
                          (action == ACTION_APPEND || action == ACTION_ENDCHECK ||
                           action == ACTION_SEQ)));
  assign oversize_next = !new_frame && (frame_oversize || (word_writes && !word_fits));

  // FRAME CLASS
  // The commit decision reads these flags, formed from the frame registers
  // of the clock before. They are read only together with a take, and the
  // clock after every change of action, frame_killed or load_active takes
  // nothing: a START leaves the frame in its head, and an abort or an apply
  // closes rx_open. frame_oversize can change in the clock right before a
  // COMMIT, so its next value is used, and end_good is read directly.
  logic oversize_seen;

  assign oversize_seen = frame_oversize || (word_writes && !word_fits);

  always_ff @(posedge clk) begin
    writes_live   <= (action == ACTION_APPEND || action == ACTION_NEWLOAD) && !frame_killed;
    endcheck_live <= action == ACTION_ENDCHECK && !frame_killed;
    newload_frame <= action == ACTION_NEWLOAD;
    busy_frame    <= action == ACTION_BUSY;
    status_frame  <= action == ACTION_NOSLOT || action == ACTION_BUSY;

    commit_aborts <= (load_active && (action == ACTION_NEWLOAD ||
                                      (action == ACTION_SEQ && !frame_killed))) ||
                     (action == ACTION_APPEND && !frame_killed && oversize_seen);
    append_fits   <= action == ACTION_APPEND && !frame_killed && !oversize_seen;

    case (action)
      ACTION_NOSLOT:  commit_code <= CODE_NOSLOT[3:0];
      ACTION_BUSY:    commit_code <= CODE_BUSY[3:0];
      ACTION_SEQ:     commit_code <= CODE_SEQ[3:0];
      ACTION_APPEND:  commit_code <= frame_killed ? CODE_OK[3:0] : CODE_SIZE[3:0];
      ACTION_NEWLOAD: commit_code <= CODE_RESTART[3:0];
      default:        commit_code <= CODE_OK[3:0];
    endcase
  end

  // WRITE REGISTER
  logic emit_now, wr_valid_next, hold_close_next;

  assign emit_now        = hold_valid && ((word_writes && word_fits) || take_start || take_end ||
                                          (hold_close && !wr_valid));
  assign wr_valid_next   = emit_now || (wr_valid && !wr_ready);
  assign hold_close_next = (hold_close || (link_reset && hold_valid)) && !(hold_close && !wr_valid);

  // FRAME AND DOWNLOAD REGISTERS
  logic [1:0] phase_next;

  always_comb begin
    phase_next = phase;
    if (link_reset)
      phase_next = PHASE_IDLE;
    else if (take_start)
      phase_next = PHASE_HEAD;
    else if (take_stripe && phase == PHASE_HEAD)
      phase_next = PHASE_BODY;
    else if (take_end)
      phase_next = PHASE_IDLE;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      phase          <= PHASE_IDLE;
      in_frame       <= 1'b0;
      in_body        <= 1'b0;
      action         <= ACTION_IGNORE;
      append_frame   <= 1'b0;
      frame_slot     <= 1'b0;
      frame_killed   <= 1'b0;
      frame_oversize <= 1'b0;
      rx_open        <= 1'b1;
      hold_valid     <= 1'b0;
      hold_close     <= 1'b0;
      wr_valid       <= 1'b0;
      wr_last        <= 1'b0;
      word_due       <= 1'b0;
      crc_due        <= 1'b0;
      apply_abort    <= 1'b0;
      apply_validate <= 1'b0;
      apply_newload  <= 1'b0;
      apply_append   <= 1'b0;
      load_active    <= 1'b0;
      load_slot      <= 1'b0;
      abort_pending  <= 1'b0;
      slot_stripe[0] <= '0;
      slot_stripe[1] <= '0;
    end else begin
      // frame sequencing
      phase    <= phase_next;
      in_frame <= phase_next != PHASE_IDLE;
      in_body  <= phase_next == PHASE_BODY;

      if (new_frame)
        frame_slot <= start_named;
      action         <= action_next;
      append_frame   <= action_next == ACTION_APPEND;
      frame_killed   <= killed_next;
      frame_oversize <= oversize_next;
      word_due       <= word_writes && word_fits;
      crc_due        <= word_due;

      // hold and write registers
      rx_open    <= !wr_valid_next && !hold_close_next && !closing;
      hold_close <= hold_close_next;
      if (wr_valid && wr_ready)
        wr_valid <= 1'b0;
      if (emit_now) begin
        wr_valid <= 1'b1;
        wr_last  <= !(word_writes && word_fits) || hold_addr[5:0] == 6'd63;
      end
      if (word_writes && word_fits)
        hold_valid <= 1'b1;
      else if (emit_now)
        hold_valid <= 1'b0;

      // outcomes, applied in the next clock
      apply_abort    <= abort_now;
      apply_validate <= validate_now;
      apply_newload  <= newload_now;
      apply_append   <= append_now;
      apply_abort_slot <= load_slot;

      if (apply_abort || apply_validate)
        load_active <= 1'b0;
      if (apply_newload) begin
        load_active <= 1'b1;
        load_slot   <= frame_slot;
      end
      if (apply_validate)
        slot_stripe[load_slot] <= load_stripe;

      // commands
      if (command_valid && command[2])
        abort_pending <= 1'b1;
      else if (command_abort)
        abort_pending <= 1'b0;
    end
  end

  assign applying = apply_abort || apply_validate || apply_newload || apply_append;

  // RUNNING CRC
  // The CRC is linear, so a word's own share is formed over two clocks, its
  // tap groups with the hold register and their parity in the next clock,
  // and folded into the running value in the clock after. The loop keeps
  // only the shift of the running value. A one-word frame can see its COMMIT
  // before that fold, so the download takes frame_crc_next, not frame_crc.
  // An apply never meets a STRIPE, because rx_open is closed while it is
  // applied. Giving the download the loop's own next value keeps synthesis
  // from building crc_final apart from the STRIPE choice, which cost the
  // loop a LUT level.
  logic [31:0] frame_crc_next;

  // The shift is built from the same groups of four taps as a word's share,
  // each kept as a net of its own. Synthesis of the whole design otherwise
  // shared partial parities between bits and made the loop six LUTs deep.
  (* keep *) logic [159:0] shift_groups;

  always_comb begin
    for (int g = 0; g < 160; g++)
      shift_groups[g] = ^(frame_crc & GROUP_MASK[32 * g +: 32]);
    for (int j = 0; j < 32; j++)
      crc_final[j] = crc_due ? ^shift_groups[5 * j +: 5] ^ crc_data[j] : frame_crc[j];
  end

  assign frame_crc_next = take_stripe ? (append_frame ? load_crc : 32'hFFFF_FFFF) : crc_final;

  always_ff @(posedge clk) begin
    if (word_writes && word_fits)
      for (int g = 0; g < 160; g++)
        crc_groups[g] <= ^(data & GROUP_MASK[32 * g +: 32]);
    for (int j = 0; j < 32; j++)
      crc_data[j] <= ^crc_groups[5 * j +: 5];
    frame_crc <= frame_crc_next;
  end

  // FRAME DATA
  always_ff @(posedge clk) begin
    if (word_writes && word_fits) begin
      hold_addr     <= {frame_slot, frame_address[22:0]};
      hold_data     <= data;
      frame_address <= frame_address + 24'd1;
    end
    if (emit_now) begin
      wr_addr <= hold_addr;
      wr_data <= hold_data;
    end

    // the frame's start address and CRC follow from its action, one clock
    // after the decision
    if (take_stripe) begin
      frame_stripe  <= data;
      frame_address <= append_frame ? load_words : 24'd0;
    end

    if (take_start)
      end_words <= '0;
    else if (end_take && end_words != 4'd15)
      end_words <= end_words + 4'd1;

    frames_match  <= frames_next;
    bytes_match   <= bytes_next;
    crc_match     <= crc_next;
    descriptor_ok <= descriptor_next;
    end_complete  <= complete_next;
    end_good      <= complete_next && frames_match && bytes_match && crc_match && descriptor_next;
    end_fault     <= !(complete_next && frames_match && bytes_match) ? CODE_COUNT :
                     !crc_match ? CODE_CRC : CODE_DESC;

    end_store <= end_take && end_words >= 4'd3 && end_words <= 4'd10;
    if (end_take) begin
      end_index <= end_words;
      end_data  <= data;
    end

    // The descriptor is stored into the loading slot one clock after its
    // word, since nothing reads it before the slot renders.
    if (end_store) begin
      case (end_index)
        4'd3: begin
          slot_width64[load_slot] <= end_data[27:22];
          slot_length[load_slot]  <= end_data[15:0];
        end
        4'd4: begin
          slot_dies[load_slot]     <= end_data[31:16];
          slot_bank[load_slot]     <= end_data[8];
          slot_two_sets[load_slot] <= end_data[0];
        end
        4'd10: slot_layer_map[load_slot] <= end_data;
        default: ;
      endcase

      // coefficient pairs, cv0 and cv1 first
      for (int pair = 0; pair < 5; pair++) begin
        if (end_index == 4'(pair + 5)) begin
          slot_coefficients[load_slot][22 * pair +: 11]      <= end_data[26:16];
          slot_coefficients[load_slot][22 * pair + 11 +: 11] <= end_data[10:0];
        end
      end
    end

    if (apply_append) begin
      load_words <= frame_address;
      load_seq   <= load_seq + 16'd1;
      load_crc   <= frame_crc_next;
    end
    if (apply_newload) begin
      load_stripe <= frame_stripe;
      load_words  <= frame_address;
      load_seq    <= 16'd1;
      load_crc    <= frame_crc_next;
    end
    if (apply_validate)
      slot_words[load_slot] <= load_words;
  end

  // PASS DECISIONS
  // A pass event is chosen from settled registers and carried out in the
  // next clock. The clock after that only lets the counts settle, so the
  // comparisons behind a choice come from registers. The order is a sync, a
  // command, a slot start, a finished slot, a grant.
  logic [2:0]  pass_op, pass_choice;
  logic        reading, pass_hold, deciding, pass_settling;
  logic        passes_zero, grant_room;
  logic [1:0]  valid_seen;
  logic [15:0] choice_dies;
  logic        command_take;
  logic        op_served, op_ignored, op_slot, op_clear, op_counts, op_release_rendering, op_unserved_full;
  logic [1:0]  op_release;
  logic        op_covered;
  logic [15:0] op_unserved_left, op_passes_left;
  logic [16:0] unserved_left;

  assign reading   = read_started || read_busy;
  assign pass_hold = flush || flush_pending;
  assign deciding  = pass_op == PASS_NONE && !pass_settling;

  always_comb begin
    pass_choice = PASS_NONE;
    if (sync_settle == 3'd0 && toggle_late != sync_seen)
      pass_choice = PASS_SYNC;
    else if (release_pending != '0 || clear_pending)
      pass_choice = PASS_COMMAND;
    else if (!rendering && valid_seen != '0)
      pass_choice = PASS_START;
    else if (rendering && passes_zero && !reading && !pass_hold)
      pass_choice = PASS_FINISH;
    else if (rendering && grant_room && request_pending && !reading && !pass_hold)
      pass_choice = PASS_GRANT;
  end

  assign sync_take     = deciding && pass_choice == PASS_SYNC;
  assign command_take  = deciding && pass_choice == PASS_COMMAND;
  assign unserved_left = {1'b0, unserved} - {1'b0, choice_dies};

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      pass_op       <= PASS_NONE;
      pass_settling <= 1'b0;
    end else begin
      pass_op       <= deciding ? pass_choice : PASS_NONE;
      pass_settling <= pass_op != PASS_NONE;
    end
  end

  // Only a carried-out event or a flush changes the counts, and a flush
  // holds the choice for several clocks, so these registered views are
  // current in every clock that decides.
  always_ff @(posedge clk) begin
    passes_zero <= passes == '0;
    grant_room  <= passes > outstanding;
    valid_seen  <= {slot_state[1] == VALID, slot_state[0] == VALID};
    choice_dies <= slot_state[0] == VALID ? slot_dies[0] : slot_dies[1];

    if (deciding) begin
      op_served            <= served_now;
      op_ignored           <= ignored_now;
      op_slot              <= !valid_seen[0];
      op_release           <= release_pending;
      op_clear             <= clear_pending;
      op_counts            <= rendering && !passes_zero;
      op_release_rendering <= rendering && release_pending[render_slot];
      op_unserved_full     <= unserved == 16'hFFFF;

      // The sign of one difference tells whether the unserved count covers
      // every die of the slot, and the other difference is its passes.
      op_covered       <= !unserved_left[16];
      op_unserved_left <= unserved_left[15:0];
      op_passes_left   <= choice_dies - unserved;
    end
  end

  // NEXT SLOT STATES
  // The download side changes only loading and empty slots, the pass side
  // only valid and rendering ones, so the two never meet on one slot.
  logic [1:0] state_next [2];

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      state_next[s] = slot_state[s];

      if (apply_abort && apply_abort_slot == 1'(s))
        state_next[s] = EMPTY;
      if (apply_validate && load_slot == 1'(s))
        state_next[s] = VALID;
      if (apply_newload && frame_slot == 1'(s))
        state_next[s] = LOADING;

      if (pass_op == PASS_COMMAND && op_release[s] && slot_state[s] == VALID)
        state_next[s] = EMPTY;
      if (pass_op == PASS_START && op_slot == 1'(s))
        state_next[s] = op_covered ? EMPTY : RENDERING;
      if (pass_op == PASS_FINISH && render_slot == 1'(s))
        state_next[s] = EMPTY;
    end
  end

  // SLOT STATES AND PASS CONTROL
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      slot_state[0]      <= EMPTY;
      slot_state[1]      <= EMPTY;
      rendering          <= 1'b0;
      render_slot        <= 1'b0;
      passes             <= '0;
      outstanding        <= '0;
      unserved           <= '0;
      pass_grant         <= 1'b0;
      request_seen       <= 1'b0;
      request_pending    <= 1'b0;
      read_start         <= 1'b0;
      read_started       <= 1'b0;
      flush_request      <= 1'b0;
      flush_pending      <= 1'b0;
      release_pending    <= '0;
      clear_pending      <= 1'b0;
      faulted_pulse      <= 1'b0;
      unserved_pulse     <= 1'b0;
      sync_total         <= '0;
      sync_served_count  <= '0;
      sync_faulted_count <= '0;
    end else begin
      slot_state[0]  <= state_next[0];
      slot_state[1]  <= state_next[1];
      read_start     <= 1'b0;
      faulted_pulse  <= 1'b0;
      unserved_pulse <= 1'b0;

      if (read_busy)
        read_started <= 1'b0;

      request_seen <= request_now;
      if (request_now != request_seen)
        request_pending <= 1'b1;

      case (pass_op)
        // A sync that the packer ignored while rendering was disabled is
        // counted and changes nothing else.
        PASS_SYNC: begin
          sync_total <= sync_total + 32'd1;
          if (!op_ignored && !op_counts) begin
            unserved_pulse <= 1'b1;
            if (!op_unserved_full)
              unserved <= unserved + 16'd1;
          end else if (!op_ignored) begin
            passes <= passes - 16'd1;
            if (outstanding != '0)
              outstanding <= outstanding - 16'd1;
            if (op_served) begin
              sync_served_count <= sync_served_count + 32'd1;
            end else begin
              sync_faulted_count <= sync_faulted_count + 32'd1;
              faulted_pulse      <= 1'b1;
              if (!flush && !flush_pending) begin
                flush_request <= ~flush_request;
                flush_pending <= 1'b1;
              end
            end
          end
        end

        PASS_COMMAND: begin
          if (op_release_rendering)
            passes <= outstanding;
          if (op_clear)
            unserved <= '0;
        end

        PASS_START: begin
          unserved    <= op_covered ? op_unserved_left : 16'd0;
          outstanding <= '0;
          if (!op_covered) begin
            rendering   <= 1'b1;
            render_slot <= op_slot;
            passes      <= op_passes_left;
          end
        end

        PASS_FINISH: begin
          rendering   <= 1'b0;
          outstanding <= '0;
        end

        PASS_GRANT: begin
          pass_grant      <= ~pass_grant;
          request_pending <= 1'b0;
          outstanding     <= outstanding + 16'd1;
          read_start      <= !flush;
          read_started    <= 1'b1;
        end

        default: ;
      endcase

      // A flush drops every granted pass and any request made before it. The
      // dispatcher is held in flush until this side has left it, so its next
      // request comes afterwards.
      if (flush) begin
        outstanding     <= '0;
        request_pending <= 1'b0;
        read_started    <= 1'b0;
        flush_pending   <= 1'b0;
      end

      release_pending <= (command_take ? 2'b00 : release_pending) |
                         (command_valid ? command[1:0] : 2'b00);
      clear_pending   <= (command_take ? 1'b0 : clear_pending) | (command_valid && command[3]);
    end
  end

  // GRANT DESCRIPTOR
  // Loaded with the grant toggle and held until the next grant, so the
  // render side reads it stable once it has seen the toggle through two
  // flops.
  // A grant is chosen in a clock with no pass event in flight and no flush,
  // so the counts hold in the clock before it and their difference can be
  // taken a clock early.
  logic [15:0] grant_left;

  always_ff @(posedge clk) begin
    grant_left <= outstanding - passes;

    if (pass_op == PASS_GRANT) begin
      grant_slot      <= render_slot;
      grant_pass      <= slot_dies[render_slot] + grant_left;
      grant_width64   <= slot_width64[render_slot];
      grant_length    <= slot_length[render_slot];
      grant_bank      <= slot_bank[render_slot];
      grant_two_sets  <= slot_two_sets[render_slot];
      grant_layer_map <= slot_layer_map[render_slot];
      grant_cv        <= slot_coefficients[render_slot][54:0];
      grant_ch        <= slot_coefficients[render_slot][109:55];
      read_slot       <= render_slot;
      read_bytes      <= {6'd0, slot_words[render_slot], 2'b00};
    end
  end

  // DOWNLOAD STATUS
  // An outcome is noted in its own clock and reported in the next, with the
  // slot states that it leaves. An outcome that finds the previous status
  // not yet taken is not reported, and the host reads the slot registers for
  // the state that counts.
  logic        status_due, due_link, due_command, due_slot, due_busy;
  logic        due_load_slot, due_frame_slot;
  logic [7:0]  due_code;
  logic [31:0] due_bytes;
  logic [15:0] passes_for [2];

  always_comb begin
    for (int s = 0; s < 2; s++)
      passes_for[s] = rendering && render_slot == 1'(s) ? passes : 16'd0;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      status_due      <= 1'b0;
      status_valid    <= 1'b0;
      download_aborts <= '0;
      download_busy   <= '0;
    end else begin
      status_due <= abort_now || frame_status;
      if (status_ready)
        status_valid <= 1'b0;
      if (status_due && (!status_valid || status_ready))
        status_valid <= 1'b1;
      if (apply_abort)
        download_aborts <= download_aborts + 32'd1;
      if (due_busy)
        download_busy <= download_busy + 32'd1;
    end
  end

  // The slot of a status is chosen one clock after its outcome, from the
  // applied outcome and copies of both slot registers, to keep the frame
  // decision out of the choice. An abort or a band end reports the loading
  // slot, and any other outcome the slot that its frame named.
  assign due_slot = apply_abort || apply_validate ? due_load_slot : due_frame_slot;

  always_ff @(posedge clk) begin
    due_code       <= frame_code;
    due_busy       <= commit_now && busy_frame;
    due_link       <= link_abort;
    due_command    <= command_abort;
    due_load_slot  <= load_slot;
    due_frame_slot <= frame_slot;
    due_bytes      <= load_active ? {6'd0, load_words, 2'b00} : 32'd0;
    if (status_due && (!status_valid || status_ready))
      status_event <= {due_link ? CODE_LINK : due_command ? CODE_ABORT : due_code,
                       due_slot, state_next[1], state_next[0],
                       passes_for[0], passes_for[1], due_bytes};
  end

`ifndef SYNTHESIS
  // ENTRY REGISTER CHECKS
  // The entry register may delay an entry but must never change its
  // outcome. Each decode that it carries must equal the decode of the clock
  // that takes the entry, and rx_open must close on every outcome.
  logic [3:0]  kind;
  logic [11:0] entry_decode, entry_decode_now;
  logic [5:0]  word_checks, word_checks_now;

  always_ff @(posedge clk)
    if (entry_load)
      kind <= rx_entry[35:32];

  assign entry_decode = {entry_start, entry_stripe, entry_word, entry_end, entry_commit, entry_drop,
                         entry_linkdown, entry_known, entry_band_end, entry_slot_ok, entry_seq_zero,
                         entry_seq_equal};
  assign entry_decode_now = {kind == KIND_START, kind == KIND_STRIPE, kind == KIND_WORD,
                             kind == KIND_COMMIT || kind == KIND_DROP || kind == KIND_LINKDOWN,
                             kind == KIND_COMMIT, kind == KIND_DROP, kind == KIND_LINKDOWN,
                             data[31:24] == 8'h01 || data[31:24] == 8'h02, data[31:24] == 8'h02,
                             data[23:17] == '0, data[15:0] == '0, data[15:0] == load_seq};
  assign word_checks = {entry_frames_equal, entry_bytes_equal, entry_crc_equal,
                        entry_shape_bad, entry_dies_bad, entry_pair_bad};
  assign word_checks_now = {data == {16'd0, load_seq}, data == {6'd0, load_words, 2'b00}, data == ~load_crc,
                            data[21:16] != '0 || data[31:16] < 16'd576 || data[31:16] > 16'd2048 ||
                            data[15:0] == '0,
                            data[31:16] == '0 || data[15:9] != '0 || data[7:1] != '0,
                            data[31:27] != '0 || data[15:11] != '0};

  logic outcome_now;

  assign outcome_now = abort_now || validate_now || newload_now || append_now;

  always @(posedge clk)
    if (outcome_now && !closing)
      $error("slot_manager: outcome with rx_open left open");

  always @(posedge clk)
    if (accept && (entry_decode != entry_decode_now || (take_word && in_body &&
                                                         word_checks != word_checks_now)))
      $error("slot_manager: entry register decode %h/%h differs from this clock's %h/%h",
             entry_decode, word_checks, entry_decode_now, word_checks_now);

  // STATUS SLOT CHECK
  // The slot chosen after the outcome must equal the choice made in the
  // clock of the outcome, in every clock that can load a status.
  logic due_slot_decided;

  always_ff @(posedge clk)
    due_slot_decided <= abort_now || validate_now ? load_slot : frame_slot;

  always @(posedge clk)
    if (status_due && due_slot != due_slot_decided)
      $error("slot_manager: status slot %b differs from the slot %b of its outcome",
             due_slot, due_slot_decided);
`endif

  // REGISTER VECTOR
  assign status = {rendering && slot_width64[render_slot] < 6'd28,
                   render_slot,
                   slot_state[1], slot_state[0],
                   slot_stripe[1], slot_stripe[0],
                   passes_for[1], passes_for[0],
                   download_busy, download_aborts,
                   16'd0, unserved,
                   sync_faulted_count, sync_served_count, sync_total};

endmodule
