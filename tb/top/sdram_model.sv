// Behavioural 512 Mb x32 SDR SDRAM with sparse storage and command timing checks.
`timescale 1ns/1ps
/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */
/* verilator lint_off ZERODLY */
module sdram_model #(
  // ns unless named in clocks
  parameter real    T_AC      = 5.4,
  parameter real    T_OH      = 2.7,
  parameter real    T_HZ      = 5.4,
  parameter real    T_IS      = 1.5,
  parameter real    T_IH      = 0.8,
  parameter real    T_FLIGHT  = 0.0,          // clock out plus data back, added to read data
  parameter real    T_RCD     = 15.0,
  parameter real    T_RP      = 15.0,
  parameter real    T_RAS     = 37.0,
  parameter real    T_RAS_MAX = 100000.0,
  parameter real    T_RC      = 60.0,
  parameter real    T_RRD     = 14.0,
  parameter real    T_WR      = 14.0,
  parameter real    T_RFC     = 66.0,
  parameter real    T_INIT    = 100000.0,
  parameter real    T_REFI    = 7812.5,       // 64 ms / 8,192
  parameter integer REFRESH_SLACK  = 8,       // refreshes that may be postponed or pulled in
  parameter integer T_MRD_CLOCKS   = 2,
  parameter integer INIT_REFRESHES = 2,
  parameter integer POOL_PAGES     = 4096,    // 1,024 words each
  parameter integer REPORT_LIMIT   = 20
) (
  input  logic        clk,
  input  logic        cke,
  input  logic        cs_n,
  input  logic        ras_n,
  input  logic        cas_n,
  input  logic        we_n,
  input  logic [1:0]  ba,
  input  logic [12:0] a,
  input  logic [3:0]  dqm,
  inout  wire  [31:0] dq
);

  localparam integer CL = 3;
  localparam integer BL = 8;
  localparam real    EPSILON = 0.001;

  integer errors = 0;
  integer notes = 0;
  real    flight = T_FLIGHT;

  // REPORTING
  task automatic fail(input string text);
    errors = errors + 1;
    if (errors <= REPORT_LIMIT)
      $display("sdram_model: ERROR at %0.3f ns: %s", $realtime, text);
    if (errors == REPORT_LIMIT)
      $display("sdram_model: further errors are counted only");
  endtask

  task automatic note(input string text);
    notes = notes + 1;
    if (notes <= REPORT_LIMIT)
      $display("sdram_model: note at %0.3f ns: %s", $realtime, text);
  endtask

  // SPARSE STORAGE
  // Word address {bank, row, column} is 24 bits. Pages of 1,024 words are
  // taken from a fixed pool on first write, so the model also runs in Icarus.
  integer directory [0:16383];
  logic [31:0] pool [0:POOL_PAGES*1024-1];
  integer pages_used = 0;

  task automatic forget_contents;
    integer k;
    for (k = 0; k < 16384; k = k + 1)
      directory[k] = -1;
    pages_used = 0;
  endtask

  initial forget_contents;

  // Never-written words read as a pattern of their address.
  function automatic logic [31:0] read_word(input logic [23:0] address);
    integer page;
    page = directory[address[23:10]];
    if (page < 0)
      read_word = {8'hA5, address};
    else
      read_word = pool[page * 1024 + 32'(address[9:0])];
  endfunction

  task automatic write_word(input logic [23:0] address, input logic [31:0] data, input logic [3:0] mask);
    integer page;
    logic [31:0] old;
    integer b;
    page = directory[address[23:10]];
    if (page < 0) begin
      if (pages_used == POOL_PAGES) begin
        fail("page pool exhausted, raise POOL_PAGES");
        return;
      end
      page = pages_used;
      pages_used = pages_used + 1;
      directory[address[23:10]] = page;
      for (b = 0; b < 1024; b = b + 1)
        pool[page * 1024 + b] = {8'hA5, address[23:10], b[9:0]};
    end
    old = pool[page * 1024 + 32'(address[9:0])];
    for (b = 0; b < 4; b = b + 1)
      if (!mask[b])
        old[8*b +: 8] = data[8*b +: 8];
    pool[page * 1024 + 32'(address[9:0])] = old;
  endtask

  // INPUT SETUP AND HOLD
  real last_edge = -1000.0;
  real previous_edge = -1000.0;
  real last_input_change = -1000.0;
  real last_dq_change = -1000.0;
  logic [3:0] drive_enable = 4'd0;
  logic [31:0] drive_value = 32'd0;
  logic write_edge_next = 1'b0;           // the next edge samples write data
  real t_drive_end = -1000.0;             // model releases DQ
  logic driving = 1'b0;                   // a read word is due on DQ

  genvar g;
  generate
    for (g = 0; g < 4; g = g + 1) begin : gen_drive
      assign dq[8*g +: 8] = drive_enable[g] ? drive_value[8*g +: 8] : 8'bz;
    end
  endgenerate

  always @(cke or cs_n or ras_n or cas_n or we_n or ba or a or dqm) begin
    if ($realtime - last_edge < T_IH - EPSILON && last_edge > 0.0)
      fail($sformatf("command or address changed %0.3f ns after the clock edge, hold is %0.1f ns",
                     $realtime - last_edge, T_IH));
    last_input_change = $realtime;
  end

  always @(dq) begin
    if (drive_enable == 4'd0) begin
      if (write_edge_next && $realtime - last_edge < T_IH - EPSILON)
        fail($sformatf("write data changed %0.3f ns after the clock edge, hold is %0.1f ns",
                       $realtime - last_edge, T_IH));
      last_dq_change = $realtime;
    end
  end

  // STATE
  logic [3:0]  bank_open = 4'd0;
  logic [12:0] open_row [0:3];
  real t_activate [0:3];
  real t_precharge [0:3];                 // when the bank started closing
  real t_write_end [0:3];                 // last write data edge into the bank
  real t_last_activate = -1.0e9;
  real t_refresh = -1.0e9;
  real t_clock_start = -1.0;
  real t_cke_high = -1.0;
  logic cke_before = 1'b0;
  longint unsigned cycle = 0;
  longint unsigned mode_cycle = 0;

  // init: 0 waiting, 1 precharged, 2 running
  integer init_state = 0;
  integer init_refreshes = 0;
  logic   mode_set = 1'b0;

  // refresh balance in refreshes, kept at or below REFRESH_SLACK
  real refresh_credit = 0.0;
  real t_credit = 0.0;
  logic decayed = 1'b0;                  // refresh late or a row open past tRAS max
  real t_decayed = 0.0;

  integer k_init;
  initial begin
    for (k_init = 0; k_init < 4; k_init = k_init + 1) begin
      open_row[k_init] = 13'd0;
      t_activate[k_init] = -1.0e9;
      t_precharge[k_init] = -1.0e9;
      t_write_end[k_init] = -1.0e9;
    end
  end

  // BURST STATE
  // Read words wait in a ring indexed by the edge at which the controller
  // samples them. Write bursts take DQ at each edge while write_left > 0.
  logic        read_pending [0:15];
  logic [31:0] read_data [0:15];
  logic [3:0]  dqm_history [0:15];       // DQM sampled at each edge
  integer      write_left = 0;
  logic [1:0]  burst_bank = 2'd0;
  logic [12:0] burst_row = 13'd0;
  logic [8:0]  burst_column = 9'd0;
  integer      burst_index = 0;
  logic        burst_auto_precharge = 1'b0;
  integer      k_ring;

  // TRAFFIC COUNTS
  // Data words on DQ and commands, read by the testbench at its marks.
  longint      read_words = 0;
  longint      write_words = 0;
  longint      activates = 0;
  longint      refreshes = 0;
  longint      busy_cycles = 0;                 // edges with a word on DQ

  initial begin
    for (k_ring = 0; k_ring < 16; k_ring = k_ring + 1) begin
      read_pending[k_ring] = 1'b0;
      read_data[k_ring] = 32'd0;
      dqm_history[k_ring] = 4'd0;
    end
  end

  function automatic logic [8:0] burst_column_at(input logic [8:0] start, input logic [2:0] index);
    burst_column_at = {start[8:3], start[2:0] + index};
  endfunction

  task automatic check_since(input real since, input real limit, input string what);
    if ($realtime - since < limit - EPSILON)
      fail($sformatf("%s after %0.3f ns, needs %0.1f ns", what, $realtime - since, limit));
  endtask

  // A bank closes once its precharge starts and takes T_RP from then on.
  task automatic close_bank(input logic [1:0] bank, input real at);
    if (bank_open[bank] && at - t_activate[bank] < T_RAS - EPSILON)
      fail($sformatf("PRECHARGE of bank %0d %0.3f ns after ACTIVE, tRAS is %0.1f ns", bank,
                     at - t_activate[bank], T_RAS));
    if (bank_open[bank] && at - t_write_end[bank] < T_WR - EPSILON)
      fail($sformatf("PRECHARGE of bank %0d %0.3f ns after the last write data, tWR is %0.1f ns", bank,
                     at - t_write_end[bank], T_WR));
    if (bank_open[bank])
      t_precharge[bank] = at;
    bank_open[bank] = 1'b0;
  endtask

  task automatic update_credit;
    refresh_credit = refresh_credit - ($realtime - t_credit) / T_REFI;
    t_credit = $realtime;
  endtask

  // A READ or WRITE ends the burst in progress where its own data begins:
  // words due from edge cycle + from on are dropped.
  task automatic cancel_reads(input integer from, input string why);
    integer k;
    logic any;
    any = 1'b0;
    for (k = from; k < 16; k = k + 1) begin
      any = any | read_pending[4'(cycle + 64'(k))];
      read_pending[4'(cycle + 64'(k))] = 1'b0;
    end
    if (any)
      note($sformatf("read burst cut short by %s", why));
  endtask

  function automatic logic reads_due;
    integer k;
    reads_due = 1'b0;
    for (k = 0; k < 16; k = k + 1)
      reads_due = reads_due | read_pending[k];
  endfunction

  // COMMANDS
  always @(posedge clk) begin : edge_process
    logic [3:0]  command;
    logic [1:0]  bank;
    logic [23:0] address;
    logic [3:0]  mask;
    integer      k;
    logic [3:0]  slot;
    logic [31:0] sampled;

    previous_edge = last_edge;
    last_edge = $realtime;
    cycle = cycle + 1;
    if (t_clock_start < 0.0)
      t_clock_start = $realtime;
    if (cke && t_cke_high < 0.0)
      t_cke_high = $realtime;

    // Commands count only while CKE is high at this edge and the last one,
    // so the pins may hold anything before CKE first rises.
    command = {cs_n, ras_n, cas_n, we_n};
    if (!(cke === 1'b1 && cke_before === 1'b1)) begin
      if (init_state == 2 && cke !== 1'b1 && cke_before === 1'b1) begin
        if (write_left > 0 || reads_due())
          fail("CKE low during a burst, clock suspend is not modelled");
        else
          note("CKE low after initialization, taken as power-down");
      end
      command = 4'b1111;
    end else if ($isunknown(cs_n) || (!cs_n && $isunknown({ras_n, cas_n, we_n}))) begin
      fail($sformatf("unknown command %b%b%b%b", cs_n, ras_n, cas_n, we_n));
      command = 4'b1111;
    end else if (!cs_n && ((({ras_n, cas_n, we_n} == 3'b011 || {ras_n, cas_n, we_n} == 3'b101 ||
                               {ras_n, cas_n, we_n} == 3'b100) && $isunknown({ba, a})) ||
                             ({ras_n, cas_n, we_n} == 3'b010 && ($isunknown(a[10]) || (!a[10] && $isunknown(ba)))) ||
                             ({ras_n, cas_n, we_n} == 3'b000 && $isunknown(a)))) begin
      fail($sformatf("unknown bank or address %b %b with command %b%b%b", ba, a, ras_n, cas_n, we_n));
    end
    cke_before = cke;
    bank = ba;
    dqm_history[cycle[3:0]] = dqm;

    if ($realtime - last_input_change < T_IS - EPSILON && !command[3])
      fail($sformatf("command or address changed %0.3f ns before the clock edge, setup is %0.1f ns",
                     $realtime - last_input_change, T_IS));

    // refresh balance
    if (init_state == 2) begin
      update_credit;
      if (refresh_credit < -REFRESH_SLACK && !decayed) begin
        decayed = 1'b1;
        t_decayed = $realtime;
      end
      if (refresh_credit > REFRESH_SLACK)
        refresh_credit = REFRESH_SLACK;
    end

    // write data of a running burst
    if (write_left > 0) begin
      if ($realtime - last_dq_change < T_IS - EPSILON)
        fail($sformatf("write data changed %0.3f ns before the clock edge, setup is %0.1f ns",
                       $realtime - last_dq_change, T_IS));
      sampled = dq;
      address = {burst_bank, burst_row, burst_column_at(burst_column, 3'(burst_index))};
      write_word(address, sampled, dqm);
      write_words = write_words + 1;
      busy_cycles = busy_cycles + 1;
      t_write_end[burst_bank] = $realtime;
      burst_index = burst_index + 1;
      write_left = write_left - 1;
      if (write_left == 0 && burst_auto_precharge)
        close_bank(burst_bank, $realtime + T_WR);
    end

    if (command[3] || command == 4'b0111) begin
      // deselect or NOP
    end else if (init_state < 2 && command != 4'b0010 && command != 4'b0001 && command != 4'b0000) begin
      fail($sformatf("command %b before the initialization sequence is complete", command[2:0]));
    end else begin
      if (mode_set && cycle - mode_cycle < 64'(T_MRD_CLOCKS))
        fail($sformatf("command %0d clocks after MODE REGISTER SET, tMRD is %0d clocks",
                       cycle - mode_cycle, T_MRD_CLOCKS));
      check_since(t_refresh, T_RFC, "command after AUTO REFRESH");

      case (command[2:0])
        3'b011: begin // ACTIVE
          if (decayed)
            fail($sformatf("ACTIVE with the contents decayed since %0.3f ns", t_decayed));
          if (bank_open[bank])
            fail($sformatf("ACTIVE to bank %0d, which is open", bank));
          check_since(t_precharge[bank], T_RP, "ACTIVE after PRECHARGE");
          check_since(t_activate[bank], T_RC, "ACTIVE after ACTIVE, same bank");
          check_since(t_last_activate, T_RRD, "ACTIVE after ACTIVE, other bank");
          bank_open[bank] = 1'b1;
          open_row[bank] = a;
          t_activate[bank] = $realtime;
          t_last_activate = $realtime;
          activates = activates + 1;
          t_write_end[bank] = -1.0e9;
        end

        3'b101, 3'b100: begin // READ, WRITE
          if (!bank_open[bank])
            fail($sformatf("%s to bank %0d, which is closed", command[0] ? "READ" : "WRITE", bank));
          if (decayed)
            fail($sformatf("%s with the contents decayed since %0.3f ns", command[0] ? "READ" : "WRITE", t_decayed));
          check_since(t_activate[bank], T_RCD, command[0] ? "READ after ACTIVE" : "WRITE after ACTIVE");
          if (write_left > 0)
            note("write burst cut short by a new command");
          write_left = 0;
          burst_bank = bank;
          burst_row = open_row[bank];
          burst_column = a[8:0];
          burst_index = 0;
          burst_auto_precharge = a[10];
          if (command[0]) begin
            cancel_reads(CL, "a new READ");
            for (k = 0; k < BL; k = k + 1) begin
              slot = 4'(cycle + 64'(CL) + 64'(k));
              read_pending[slot] = 1'b1;
              read_data[slot] = read_word({bank, open_row[bank], burst_column_at(a[8:0], 3'(k))});
            end
            if (a[10])
              close_bank(bank, $realtime + BL * ($realtime - previous_edge));
          end else begin
            if (reads_due())
              fail("WRITE while read data is still due on the bus");
            if (t_drive_end > $realtime - T_IS + EPSILON)
              fail($sformatf("WRITE data must be on DQ %0.1f ns before the edge, the model drives it until %0.3f ns",
                             T_IS, t_drive_end));
            cancel_reads(0, "a WRITE");
            // the first word is on DQ now
            if ($realtime - last_dq_change < T_IS - EPSILON)
              fail($sformatf("write data changed %0.3f ns before the clock edge, setup is %0.1f ns",
                             $realtime - last_dq_change, T_IS));
            write_word({bank, open_row[bank], a[8:0]}, dq, dqm);
            write_words = write_words + 1;
            busy_cycles = busy_cycles + 1;
            t_write_end[bank] = $realtime;
            burst_index = 1;
            write_left = BL - 1;
          end
        end

        3'b010: begin // PRECHARGE
          if (write_left > 0 && (a[10] || bank == burst_bank)) begin
            note("write burst cut short by PRECHARGE");
            write_left = 0;
          end
          if (a[10]) begin
            for (k = 0; k < 4; k = k + 1)
              close_bank(2'(k), $realtime);
            if (init_state == 0) begin
              if ($realtime - t_cke_high < T_INIT - EPSILON || t_cke_high < 0.0)
                fail($sformatf("PRECHARGE ALL %0.3f ns after CKE rose, the power-up wait is %0.1f ns",
                               $realtime - t_cke_high, T_INIT));
              init_state = 1;
              init_refreshes = 0;
            end
          end else begin
            close_bank(bank, $realtime);
          end
          if (reads_due())
            note("PRECHARGE during a read burst");
        end

        3'b001: begin // AUTO REFRESH
          if (bank_open != 4'd0)
            fail("AUTO REFRESH with a bank open");
          for (k = 0; k < 4; k = k + 1)
            check_since(t_precharge[k], T_RP, "AUTO REFRESH after PRECHARGE");
          if (init_state == 0)
            fail("AUTO REFRESH before the PRECHARGE ALL of initialization");
          if (init_state == 1)
            init_refreshes = init_refreshes + 1;
          if (init_state == 2) begin
            refresh_credit = refresh_credit + 1.0;
            if (refresh_credit > REFRESH_SLACK)
              refresh_credit = REFRESH_SLACK;
          end
          t_refresh = $realtime;
          refreshes = refreshes + 1;
        end

        3'b000: begin // MODE REGISTER SET
          if (bank_open != 4'd0)
            fail("MODE REGISTER SET with a bank open");
          if (a[2:0] != 3'b011 || a[3] != 1'b0 || a[6:4] != 3'd3 || a[12:7] != 6'd0)
            fail($sformatf("mode word %b, the model takes only CL3, sequential BL8, burst write", a));
          mode_set = 1'b1;
          mode_cycle = cycle;
          if (init_state == 1) begin
            if (init_refreshes < INIT_REFRESHES)
              fail($sformatf("MODE REGISTER SET after %0d initialization refreshes, needs %0d",
                             init_refreshes, INIT_REFRESHES));
            // A second initialization after a controller reset loses the
            // contents, so the decay before it is not an error.
            if (decayed)
              note($sformatf("contents decayed from %0.3f ns until the new initialization, dropped",
                             t_decayed));
            if (pages_used > 0 && init_state == 1 && t_credit > 0.0)
              forget_contents;
            init_state = 2;
            decayed = 1'b0;
            refresh_credit = 0.0;
            t_credit = $realtime;
          end
        end

        default: begin
          fail("BURST TERMINATE is not used with BL8 and is not modelled");
        end
      endcase
    end

    // A PRECHARGE ALL after running starts a new initialization only when the
    // contents have decayed, which is how a controller reset looks from here.
    if (init_state == 2 && decayed && !cs_n && command[2:0] == 3'b010 && a[10]) begin
      init_state = 1;
      init_refreshes = 0;
    end

    // A row open past tRAS max loses its data, like a late refresh, and the
    // same new initialization excuses it.
    for (k = 0; k < 4; k = k + 1)
      if (bank_open[k] && $realtime - t_activate[k] > T_RAS_MAX && !decayed) begin
        note($sformatf("bank %0d open for %0.3f ns, past tRAS max of %0.1f ns", k, $realtime - t_activate[k],
                       T_RAS_MAX));
        decayed = 1'b1;
        t_decayed = $realtime;
      end

    // read data for the next edge
    slot = 4'(cycle + 1);
    mask = dqm_history[4'(cycle + 15)];
    if (read_pending[4'(cycle)]) begin
      read_pending[4'(cycle)] = 1'b0;
      read_words = read_words + 1;
      busy_cycles = busy_cycles + 1;
      // the word sampled at this edge turns invalid after tOH
      schedule($realtime + T_OH + flight, ~read_data[4'(cycle)], 4'hF);
    end
    if (read_pending[slot]) begin
      schedule($realtime + T_AC + flight, read_data[slot], ~mask);
      driving = 1'b1;
      t_drive_end = $realtime + 1.0e9;
    end else if (driving) begin
      schedule($realtime + T_HZ + flight, 32'd0, 4'd0);
      driving = 1'b0;
      t_drive_end = $realtime + T_HZ + flight;
    end
    write_edge_next = write_left > 0;
  end

  // OUTPUT DRIVER
  // Changes of DQ wait in a queue in time order and one process applies
  // them. With the round trip added, a change can fall after the next clock
  // edge, and queued changes stay exact where delayed nonblocking
  // assignments to one variable would overlap.
  real         change_time [0:15];
  logic [31:0] change_value [0:15];
  logic [3:0]  change_enable [0:15];
  integer      change_head = 0;
  integer      change_tail = 0;

  task automatic schedule(input real at, input logic [31:0] value, input logic [3:0] enable);
    if (change_tail - change_head == 16) begin
      fail("DQ change queue overflow");
      return;
    end
    change_time[change_tail % 16] = at;
    change_value[change_tail % 16] = value;
    change_enable[change_tail % 16] = enable;
    change_tail = change_tail + 1;
  endtask

  always begin : output_driver
    wait (change_head != change_tail);
    if (change_time[change_head % 16] > $realtime)
      #(change_time[change_head % 16] - $realtime);
    drive_value = change_value[change_head % 16];
    drive_enable = change_enable[change_head % 16];
    change_head = change_head + 1;
  end

  // END OF RUN
  // Contents that decayed before the run ended were never excused by a new
  // initialization.
  task automatic final_check;
    if (decayed)
      fail($sformatf("contents decayed since %0.3f ns and no new initialization", t_decayed));
  endtask

endmodule
/* verilator lint_on ZERODLY */
/* verilator lint_on PROCASSINIT */
/* verilator lint_on BLKSEQ */
