// Reads one pass of a slot from SDRAM into the stripe FIFO.
module stripe_reader #(
  parameter int FIFO_DEPTH_LOG2 = 9
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        flush,

  input  logic        read_start,      // one clock per granted pass
  input  logic        read_slot,
  input  logic [31:0] read_bytes,
  output logic        read_busy,

  output logic        rd_req,
  input  logic        rd_ready,
  output logic [23:0] rd_addr,
  output logic [6:0]  rd_words,
  input  logic        rd_data_valid,
  input  logic [31:0] rd_data,

  output logic        fifo_write,
  output logic [35:0] fifo_data,
  input  logic [FIFO_DEPTH_LOG2:0] fifo_free
);

  localparam int COUNT_BITS = FIFO_DEPTH_LOG2 + 2;
  localparam int SLOT_WORDS = 1 << 23;
  // fifo_free may show a write up to two clocks late, three more words can be
  // between rd_data_valid and the FIFO by then, and the credit flags below
  // are a clock old.
  localparam int FREE_MARGIN = 7;

  // words in the pass, at most the slot's 2^23
  function automatic logic [23:0] words_of(input logic [31:0] bytes);
    logic over;
    over = bytes[31:26] != '0 || (bytes[25] && bytes[24:0] != '0);
    words_of = over ? 24'(SLOT_WORDS) : bytes[25:2] + 24'(bytes[1:0] != 2'd0);
  endfunction

  // START REGISTER
  logic        strobe;
  logic        strobe_slot;
  logic [23:0] strobe_words;

  always_ff @(posedge clk) begin
    if (rst || flush)
      strobe <= 1'b0;
    else
      strobe <= read_start;
  end

  always_ff @(posedge clk) begin
    strobe_slot <= read_slot;
    strobe_words <= words_of(read_bytes);
  end

  // PASS QUEUE
  logic        active;
  logic        slot;
  logic        pending;
  logic        pending_slot;
  logic [23:0] pending_words;
  logic [23:0] request_left;       // words not yet requested
  logic [23:0] receive_left;       // words not yet passed to the FIFO
  logic        one_left;
  logic        empty_pass;         // started with 0 bytes
  logic [22:0] next_offset;
  logic        finish;
  logic        start;
  logic        start_slot;
  logic [23:0] start_words;

  assign read_busy = active || pending || strobe;
  assign start = !active && (pending || strobe);
  assign start_slot = pending ? pending_slot : strobe_slot;
  assign start_words = pending ? pending_words : strobe_words;

  // CREDIT
  // Words already requested are counted against the free space, so every
  // chunk fits when it returns.
  logic [COUNT_BITS-1:0] in_flight;      // requested and not yet returned
  logic [COUNT_BITS-1:0] stale;          // still to return from a flushed pass
  logic        room_chunk, room_word;
  logic        request;
  logic        accept;
  logic        accepted;           // the counts take an accepted chunk one clock late
  logic        pass_word;
  logic        empty_word;

  // room_chunk is held low until in_flight has taken the last accepted chunk.
  always_ff @(posedge clk) begin
    room_chunk <= !accept && !accepted && COUNT_BITS'(fifo_free) >= in_flight + COUNT_BITS'(64 + FREE_MARGIN);
    room_word <= COUNT_BITS'(fifo_free) >= in_flight + COUNT_BITS'(1 + FREE_MARGIN);
  end

  assign rd_req = request && !flush;
  assign accept = rd_req && rd_ready;

  // The request is a register and stays low for three clocks after each
  // accept while the counts settle.
  always_ff @(posedge clk) begin
    if (rst) begin
      request <= 1'b0;
      accepted <= 1'b0;
    end else begin
      accepted <= accept;
      if (flush || (request && rd_ready))
        request <= 1'b0;
      else if (!request && !accepted)
        request <= active && request_left != '0 && room_chunk;
    end
  end

  always_ff @(posedge clk) begin
    if (!request && !accepted) begin
      rd_addr <= {slot, next_offset};
      rd_words <= request_left > 24'd64 ? 7'd64 : request_left[6:0];
    end
  end

  // RETURN REGISTER
  logic        in_keep;            // a returned word of the active pass
  logic [31:0] in_data;

  always_ff @(posedge clk) begin
    if (rst || flush)
      in_keep <= 1'b0;
    else
      in_keep <= rd_data_valid && stale == '0;
  end

  always_ff @(posedge clk)
    in_data <= rd_data;

  assign pass_word = in_keep && active;
  // A pass of 0 bytes still sends one last word (data 0), so the dispatcher
  // sees the pass end and reports the stripe as short.
  assign empty_word = active && empty_pass && room_word && !flush;
  assign finish = (pass_word && one_left) || empty_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_flight <= '0;
      stale <= '0;
    end else begin
      in_flight <= in_flight + (accepted ? COUNT_BITS'(rd_words) : '0) - COUNT_BITS'(rd_data_valid);
      if (flush)
        stale <= in_flight + (accepted ? COUNT_BITS'(rd_words) : '0) - COUNT_BITS'(rd_data_valid);
      else if (rd_data_valid && stale != '0)
        stale <= stale - COUNT_BITS'(1);
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      active <= 1'b0;
      pending <= 1'b0;
      slot <= 1'b0;
      pending_slot <= 1'b0;
      pending_words <= '0;
      request_left <= '0;
      receive_left <= '0;
      one_left <= 1'b0;
      empty_pass <= 1'b0;
      next_offset <= '0;
    end else begin
      if (accepted) begin
        request_left <= request_left - 24'(rd_words);
        next_offset <= next_offset + 23'(rd_words);
      end
      if (pass_word) begin
        receive_left <= receive_left - 24'd1;
        one_left <= receive_left == 24'd2;
      end
      if (finish)
        active <= 1'b0;
      if (start) begin
        active <= 1'b1;
        slot <= start_slot;
        request_left <= start_words;
        receive_left <= start_words;
        one_left <= start_words == 24'd1;
        empty_pass <= start_words == '0;
        next_offset <= '0;
      end

      // one pass can wait behind the one streaming
      if (strobe && !(start && !pending)) begin
        pending <= 1'b1;
        pending_slot <= strobe_slot;
        pending_words <= strobe_words;
      end else if (start && pending) begin
        pending <= 1'b0;
      end
    end
  end

  // FIFO WRITE
  always_ff @(posedge clk) begin
    if (rst || flush)
      fifo_write <= 1'b0;
    else
      fifo_write <= pass_word || empty_word;
  end

  always_ff @(posedge clk) begin
    fifo_data[31:0] <= empty_word ? 32'd0 : in_data;
    fifo_data[35:32] <= finish ? 4'd1 : 4'd0;
  end

endmodule
