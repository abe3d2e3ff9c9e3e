// 7:1 LVDS receiver: deserializer, word checks, frame extraction and die files.
`timescale 1ns/1ps
/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */
/* verilator lint_off ZERODLY */
module lvds_receiver #(
  parameter integer REPORT_LIMIT = 20
) (
  input  logic        lvds_clk,
  input  logic [7:0]  lvds_data,
  input  logic        fast_clk,             // pixel clock, fast mode only
  input  logic [55:0] fast_word             // packer word, fast mode only
);

  localparam integer FV = 48;
  localparam integer LV = 49;
  localparam integer EOL = 51;
  localparam integer HDR = 52;
  localparam integer FAULT = 54;

  integer errors = 0;

  task automatic fail(input string text);
    errors = errors + 1;
    if (errors <= REPORT_LIMIT)
      $display("lvds_receiver: ERROR at %0.3f ns: %s", $realtime, text);
  endtask

  // SETTINGS
  logic   fast_mode = 1'b0;
  string  directory = "";
  integer index_file = 0;

  task automatic open_output(input string path);
    directory = path;
    index_file = $fopen({path, "/dies.txt"}, "w");
    if (index_file == 0)
      fail({"cannot write ", path, "/dies.txt"});
  endtask

  // FRAMES
  logic   in_frame = 1'b0;
  integer die_file = 0;
  integer dies_started = 0;
  integer dies_received = 0;
  integer dies_cut = 0;
  integer frame_words = 0;
  integer frame_rows = 0;
  integer idle_words = 0;
  integer words_seen = 0;
  real    frame_start = 0.0;
  real    frame_period = 0.0;
  real    word_period = 12.5;
  logic   frame_fault = 1'b0;
  logic   zero_due = 1'b0;                // the frame ended on a FAULT word
  integer lock_losses = 0;

  // statistics for rate figures
  longint unsigned pixel_words = 0;
  real    first_frame_start = -1.0;

  task automatic end_frame(input string how);
    if (die_file != 0) begin
      $fclose(die_file);
      die_file = 0;
    end
    if (index_file != 0) begin
      $fwrite(index_file, "%0d %0.3f %0.3f %0.6f %0d %0d %0d %s\n", dies_received, frame_start, $realtime,
              frame_period, frame_words, idle_words, frame_fault, how);
      $fflush(index_file);
    end
    if (frame_fault)
      dies_cut = dies_cut + 1;
    dies_received = dies_received + 1;
    in_frame = 1'b0;
  endtask

  // A frame ends at its first word with FV clear, which must be 0, or at its
  // first word other than the header with FV and FAULT set and LV clear,
  // which must be followed by 0. A frame starts only with a header word.
  task automatic take_word(input logic [55:0] word, input real start);
    words_seen = words_seen + 1;
    if (^word)
      fail($sformatf("parity error on word %014x", word));
    if (!in_frame) begin
      if (zero_due && word != 56'd0)
        fail($sformatf("word %014x follows a FAULT word that ended a frame, expected 0", word));
      else if (word != 56'd0 && !(word[FV] && word[HDR]))
        fail($sformatf("word %014x outside a frame", word));
      zero_due = 1'b0;
      if (word[FV] && word[HDR]) begin
        in_frame = 1'b1;
        frame_start = start;
        frame_period = word_period;
        frame_words = 0;
        frame_rows = 0;
        idle_words = 0;
        frame_fault = 1'b0;
        if (first_frame_start < 0.0)
          first_frame_start = start;
        dies_started = dies_started + 1;
        if (directory != "") begin
          die_file = $fopen($sformatf("%s/die%0d.hex", directory, dies_received), "w");
          if (die_file == 0)
            fail("cannot write a die file");
        end
      end
    end else if (!word[FV]) begin
      if (word != 56'd0)
        fail($sformatf("word %014x ends a frame, expected 0", word));
      end_frame("end");
    end
    if (in_frame) begin
      if (die_file != 0)
        $fwrite(die_file, "%014x\n", word);
      frame_words = frame_words + 1;
      if (!word[LV] && !word[HDR])
        idle_words = idle_words + 1;
      if (word[LV])
        pixel_words = pixel_words + 1;
      if (word[LV] && word[EOL])
        frame_rows = frame_rows + 1;
      if (word[FAULT])
        frame_fault = 1'b1;
      if (word[LV] && word[HDR])
        fail($sformatf("word %014x has both LV and HDR", word));
      if (word[FAULT] && !word[LV] && !word[HDR]) begin
        end_frame("end");
        zero_due = 1'b1;
      end
    end
  endtask

  // A lost clock ends a frame in progress, which the checker then sees as cut.
  task automatic lose_lock(input string why);
    lock_losses = lock_losses + 1;
    zero_due = 1'b0;
    if (in_frame) begin
      frame_fault = 1'b1;
      end_frame(why);
    end
  endtask

  // BIT MODE
  // Every change on the nine pairs closes a run of equal bits, whose length
  // in bit times is its duration over a seventh of the clock pair's period.
  // Bits are taken this way, not by sampling at bit centres, so the receiver
  // adds no simulation time steps of its own. The clock pair rises at the
  // start of bit 5, and pair k bit b is word bit 7k + b.
  localparam logic [6:0] CLOCK_PATTERN = 7'b1100011;   // bit 6 .. bit 0

  logic [8:0]  held = 9'd0;                // {clock pair, data pairs}
  real         last_change = 0.0;
  real         last_rise = -1.0;
  real         period = 0.0;
  real         unit = 0.0;
  integer      regular = 0;
  real         first_rise = 0.0;          // since lock, for the mean period
  integer      rises = 0;
  integer      position = -1;              // next bit of the word, -1 while unlocked
  logic        discard = 1'b0;
  logic [55:0] assembling = 56'd0;
  real         assembling_start = 0.0;

  task automatic push_run(input integer bits);
    integer n, pair;
    for (n = 0; n < bits; n = n + 1) begin
      if (held[8] != CLOCK_PATTERN[position])
        fail($sformatf("clock pair bit %0d is %b, the pattern is 1100011", position, held[8]));
      if (position == 0)
        assembling_start = last_change + n * unit;
      for (pair = 0; pair < 8; pair = pair + 1)
        assembling[7 * pair + position] = held[pair];
      position = position + 1;
      if (position == 7) begin
        if (!discard)
          take_word(assembling, assembling_start);
        discard = 1'b0;
        position = 0;
      end
    end
  endtask

  always @(lvds_clk or lvds_data) begin : bit_receiver
    real measured;
    integer bits;
    if (!fast_mode) begin
      // The clock pair holds a level for four bits at most, so a run of two
      // words means that the clock stopped. A shorter wrong run is left to
      // the pattern check.
      if (position >= 0) begin
        bits = $rtoi(($realtime - last_change) / unit + 0.5);
        if (bits > 14) begin
          lose_lock("clock");
          regular = 0;
          position = -1;
        end else begin
          push_run(bits);
        end
      end
      if (!held[8] && lvds_clk) begin
        measured = $realtime - last_rise;
        last_rise = $realtime;
        if (period > 0.0 && measured > 0.99 * period && measured < 1.01 * period) begin
          if (regular < 1000)
            regular = regular + 1;
        end else begin
          if (position >= 0)
            lose_lock("clock");
          regular = 0;
          position = -1;
        end
        period = measured;
        unit = period / 7.0;
        // Each edge is rounded to 1 ps, so latencies of thousands of clocks
        // are converted with the mean period since lock.
        if (regular == 0) begin
          first_rise = $realtime;
          rises = 0;
        end else begin
          rises = rises + 1;
          word_period = ($realtime - first_rise) / rises;
        end
        if (position >= 0 && position != 5) begin
          fail($sformatf("clock pair rose before bit %0d, not bit 5", position));
          lose_lock("alignment");
          regular = 0;
          position = -1;
        end
        // The first word after locking has only bits 5 and 6, so it is dropped.
        if (regular == 4) begin
          position = 5;
          discard = 1'b1;
        end
      end
      held = {lvds_clk, lvds_data};
      last_change = $realtime;
    end
  end

  // FAST MODE
  // The packer word is taken straight from the pixel clock, so no
  // serializer latency is seen and the clock pattern is not checked.
  real    first_fast = -1.0;
  integer fast_edges = 0;

  always @(posedge fast_clk) begin
    if (fast_mode) begin
      if (first_fast < 0.0)
        first_fast = $realtime;
      else
        fast_edges = fast_edges + 1;
      if (fast_edges > 0)
        word_period = ($realtime - first_fast) / fast_edges;
      take_word(fast_word, $realtime);
    end
  end

endmodule
/* verilator lint_on ZERODLY */
/* verilator lint_on PROCASSINIT */
/* verilator lint_on BLKSEQ */
