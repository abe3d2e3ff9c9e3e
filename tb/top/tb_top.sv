// Top-level testbench of renderer_top, driven by a compiled scenario.
`timescale 1ns/1ps

`ifndef TB_CLOCK_RESET
`define TB_CLOCK_RESET dut.clocks
`endif
`ifndef TB_PACKER
`define TB_PACKER dut.output_packer
`endif


module tb_top;

  // COMMAND CODES
  // These match tb/top/scenario.py.
  localparam integer OP_SEND          = 1;
  localparam integer OP_WAIT_SENT     = 2;
  localparam integer OP_WAIT_REPLY    = 3;
  localparam integer OP_WAIT_STATUS   = 4;
  localparam integer OP_WAIT_NS       = 5;
  localparam integer OP_SYNC          = 6;
  localparam integer OP_WAIT_READY    = 7;
  localparam integer OP_WAIT_DIES     = 8;
  localparam integer OP_RESET         = 9;
  localparam integer OP_WAIT_RELEASE  = 10;
  localparam integer OP_STOP_RXC      = 11;
  localparam integer OP_LINK_DOWN     = 12;
  localparam integer OP_CLOCKS        = 13;
  localparam integer OP_PINS          = 14;
  localparam integer OP_MARK          = 15;
  localparam integer OP_WAIT_PIXELS   = 16;
  localparam integer OP_WAIT_WORDS    = 17;
  localparam integer OP_WAIT_FRAMES   = 18;
  localparam integer OP_RELEASE       = 19;
  localparam integer OP_END           = 20;
  localparam integer OP_DEPOSIT       = 21;
  localparam integer OP_FLIGHT        = 22;
  localparam integer OP_WAIT_ROWS     = 23;

  // reset targets
  localparam integer DOMAIN_CTRL   = 0;
  localparam integer DOMAIN_RX     = 1;
  localparam integer DOMAIN_TX     = 2;
  localparam integer DOMAIN_RENDER = 3;
  localparam integer DOMAIN_SDRAM  = 4;
  localparam integer DOMAIN_PIXEL  = 5;
  localparam integer PLL_A         = 6;
  localparam integer PLL_B         = 7;
  localparam integer PLL_C         = 8;

  // OSCILLATOR
  real  oscillator_ppm = 0.0;
  real  oscillator_next = 0.0;
  logic clk50 = 1'b0;

  always begin
    oscillator_next = oscillator_next + 10.0 / (1.0 + 1.0e-6 * oscillator_ppm);
    #(oscillator_next - $realtime);
    clk50 = ~clk50;
  end

  // PINS
  logic        reset_n = 1'b0;
  logic        stripe_sync = 1'b0;
  logic        phy_int_n = 1'b1;
  wire         rxc;
  wire  [3:0]  rxd;
  wire         rx_ctl;
  wire         txc;
  wire  [3:0]  txd;
  wire         tx_ctl;
  wire         mdc;
  tri1         mdio;
  wire         phy_reset_n;
  wire         sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  wire  [1:0]  sdram_ba;
  wire  [12:0] sdram_a;
  wire  [3:0]  sdram_dqm;
  wire  [31:0] sdram_dq;
  wire         lvds_clk;
  wire  [7:0]  lvds_data;
  wire         stage_ready, dense_band, fault;
  wire  [3:0]  led;

  renderer_top dut (
    .clk50_i(clk50),
    .reset_n_i(reset_n),
    .rgmii_rxc_i(rxc),
    .rgmii_rxd_i(rxd),
    .rgmii_rx_ctl_i(rx_ctl),
    .rgmii_txc_o(txc),
    .rgmii_txd_o(txd),
    .rgmii_tx_ctl_o(tx_ctl),
    .mdc_o(mdc),
    .mdio_io(mdio),
    .phy_reset_n_o(phy_reset_n),
    .phy_int_n_i(phy_int_n),
    .sdram_clk_o(sdram_clk),
    .sdram_cke_o(sdram_cke),
    .sdram_cs_n_o(sdram_cs_n),
    .sdram_ras_n_o(sdram_ras_n),
    .sdram_cas_n_o(sdram_cas_n),
    .sdram_we_n_o(sdram_we_n),
    .sdram_ba_o(sdram_ba),
    .sdram_a_o(sdram_a),
    .sdram_dqm_o(sdram_dqm),
    .sdram_dq_io(sdram_dq),
    .lvds_clk_o(lvds_clk),
    .lvds_data_o(lvds_data),
    .stripe_sync_i(stripe_sync),
    .stage_ready_o(stage_ready),
    .dense_band_o(dense_band),
    .fault_o(fault),
    .led_o(led)
  );

  // MODELS
  // TXC and TXD leave ODDRX1F cells on the same tx clock edge.
  rgmii_phy #(.TX_CLOCK_DELAY(0.0)) phy (
    .rxc(rxc), .rxd(rxd), .rx_ctl(rx_ctl),
    .txc(txc), .txd(txd), .tx_ctl(tx_ctl)
  );

  // The part's figures are those assumed by the SDRAM controller note. Read
  // data reaches the pins later than the pad clock edge by the clock's output
  // delay and both traces, 3.1 ns at the least with the assumed figures of
  // the interface timing budget. A scenario can set another value.
  // The page pool covers the whole part, because the real oversize run
  // fills a slot.
  sdram_model #(
    .T_RAS(42.0), .T_WR(15.0), .T_RFC(70.0), .T_INIT(200000.0), .INIT_REFRESHES(8), .T_FLIGHT(3.1),
    .POOL_PAGES(16384)
  ) sdram (
    .clk(sdram_clk), .cke(sdram_cke), .cs_n(sdram_cs_n), .ras_n(sdram_ras_n), .cas_n(sdram_cas_n),
    .we_n(sdram_we_n), .ba(sdram_ba), .a(sdram_a), .dqm(sdram_dqm), .dq(sdram_dq)
  );

  // The PHY answers on address 1 and drives read data 300 ns after the MDC
  // rise, the latest that clause 22 allows.
  mdio_phy #(.PHY_ADDRESS(5'd1), .OUTPUT_DELAY(300.0)) management (.mdc(mdc), .mdio(mdio));

  wire [55:0] packer_word;
  wire        pixel_clock;
`ifdef TB_FAST_LVDS
  assign packer_word = `TB_PACKER.word;
`else
  assign packer_word = 56'd0;
`endif
  assign pixel_clock = `TB_CLOCK_RESET.pixel_clk;

  lvds_receiver lvds (
    .lvds_clk(lvds_clk), .lvds_data(lvds_data), .fast_clk(pixel_clock), .fast_word(packer_word)
  );

  // EVENT LOG
  integer events = 0;
  integer errors = 0;
  string  directory;

  task automatic log_event(input string text);
    if (events != 0) begin
      $fwrite(events, "%0.3f %s\n", $realtime, text);
      $fflush(events);
    end
  endtask

  task automatic fail(input string text);
    errors = errors + 1;
    $display("tb_top: ERROR at %0.3f ns: %s", $realtime, text);
    log_event({"error ", text});
  endtask

  always @(posedge stripe_sync)
    log_event("sync");

  // BACKGROUND SENDER
  // Frames queue here so that syncs, resets and waits can run while a
  // download is on the link.
  integer queue_frame [0:65535];
  integer queue_fault [0:65535];
  integer queue_argument [0:65535];
  integer queue_argument2 [0:65535];
  integer queue_head = 0;
  integer queue_tail = 0;
  logic   sending = 1'b0;

  always begin : sender
    integer entry;
    wait (queue_head != queue_tail);
    sending = 1'b1;
    entry = queue_head % 65536;
    phy.send(queue_frame[entry], queue_fault[entry], queue_argument[entry], queue_argument2[entry]);
    log_event($sformatf("sent %0d %0d", queue_frame[entry], queue_fault[entry]));
    queue_head = queue_head + 1;
    sending = 1'b0;
  end

  // RESET INJECTION
  // A domain alone is reset by forcing the request behind its reset in
  // clock_reset, and a PLL by forcing its lock low, so the supervisor sees
  // the same conditions as from a real loss.
  task automatic apply_reset(input integer target, input logic on);
    if (on)
      log_event($sformatf("reset %0d on", target));
    else
      log_event($sformatf("reset %0d off", target));
    case (target)
      DOMAIN_CTRL:   reset_n = !on;
      DOMAIN_RX:     if (on) force `TB_CLOCK_RESET.want_rx = 1'b1;     else release `TB_CLOCK_RESET.want_rx;
      DOMAIN_TX:     if (on) force `TB_CLOCK_RESET.want_tx = 1'b1;     else release `TB_CLOCK_RESET.want_tx;
      DOMAIN_RENDER: if (on) force `TB_CLOCK_RESET.want_render = 1'b1; else release `TB_CLOCK_RESET.want_render;
      DOMAIN_SDRAM:  if (on) force `TB_CLOCK_RESET.want_sdram = 1'b1;  else release `TB_CLOCK_RESET.want_sdram;
      DOMAIN_PIXEL:  if (on) force `TB_CLOCK_RESET.want_pixel = 1'b1;  else release `TB_CLOCK_RESET.want_pixel;
      PLL_A:         if (on) force `TB_CLOCK_RESET.pll_a_lock = 1'b0;  else release `TB_CLOCK_RESET.pll_a_lock;
      PLL_B:         if (on) force `TB_CLOCK_RESET.pll_b_lock = 1'b0;  else release `TB_CLOCK_RESET.pll_b_lock;
      PLL_C:         if (on) force `TB_CLOCK_RESET.pll_c_lock = 1'b0;  else release `TB_CLOCK_RESET.pll_c_lock;
      default:       fail($sformatf("unknown reset target %0d", target));
    endcase
  endtask

  task automatic pulse_reset(input integer target, input real duration);
    apply_reset(target, 1'b1);
    #(duration);
    apply_reset(target, 1'b0);
  endtask

  // RESET RELEASES
  // Each domain counts the falls of its reset, and every reset command arms
  // all six counts, so that a wait for a release neither misses one that came
  // before it nor returns on one from before the reset. A domain reset is
  // released synchronously, so its fall is on the domain's first clock.
  integer releases [0:5];
  integer armed [0:5];
  integer k_release;

  initial
    for (k_release = 0; k_release < 6; k_release = k_release + 1) begin
      releases[k_release] = 0;
      armed[k_release] = 0;
    end

  always @(negedge `TB_CLOCK_RESET.ctrl_rst)   releases[DOMAIN_CTRL]   = releases[DOMAIN_CTRL] + 1;
  always @(negedge `TB_CLOCK_RESET.rx_rst)     releases[DOMAIN_RX]     = releases[DOMAIN_RX] + 1;
  always @(negedge `TB_CLOCK_RESET.tx_rst)     releases[DOMAIN_TX]     = releases[DOMAIN_TX] + 1;
  always @(negedge `TB_CLOCK_RESET.render_rst) releases[DOMAIN_RENDER] = releases[DOMAIN_RENDER] + 1;
  always @(negedge `TB_CLOCK_RESET.sdram_rst)  releases[DOMAIN_SDRAM]  = releases[DOMAIN_SDRAM] + 1;
  always @(negedge `TB_CLOCK_RESET.pixel_rst)  releases[DOMAIN_PIXEL]  = releases[DOMAIN_PIXEL] + 1;

  task automatic arm_releases;
    integer k;
    for (k = 0; k < 6; k = k + 1)
      armed[k] = releases[k];
  endtask

  task automatic wait_release(input integer target);
    integer domain;
    case (target)
      PLL_A:   domain = DOMAIN_RENDER;
      PLL_B:   domain = DOMAIN_SDRAM;
      PLL_C:   domain = DOMAIN_PIXEL;
      default: domain = target;
    endcase
    if (domain < 0 || domain > 5) begin
      fail($sformatf("unknown reset target %0d", target));
    end else begin
      while (releases[domain] == armed[domain])
        @(releases[domain]);
      log_event($sformatf("released %0d", target));
    end
  endtask

  // WAITS WITH A TIMEOUT
  logic   timed_out = 1'b0;
  real    deadline = 0.0;

  task automatic start_timer(input longint microseconds);
    deadline = $realtime + 1000.0 * microseconds;
    timed_out = 1'b0;
  endtask

  // One check every 100 ns is fine-grained enough for every wait below.
  task automatic tick;
    #100.0;
    if ($realtime > deadline)
      timed_out = 1'b1;
  endtask

  // SEQUENCER
  integer commands = 0;
  integer line = 0;
  integer dies_missing = 0;
  logic   done = 1'b0;

  initial begin : sequencer
    integer op, count;
    longint a1, a2, a3, a4;
    integer k;

    if (!$value$plusargs("scenario=%s", directory)) begin
      $display("tb_top: ERROR: no +scenario=DIRECTORY");
      $finish;
    end
    events = $fopen({directory, "/events.txt"}, "w");
    commands = $fopen({directory, "/commands.txt"}, "r");
    if (events == 0 || commands == 0) begin
      $display("tb_top: ERROR: cannot open the files of %s", directory);
      $finish;
    end
    phy.load_frames({directory, "/frames.bin"});
    phy.open_log({directory, "/tx_frames.txt"});
    lvds.open_output({directory, "/dies"});
`ifdef TB_FAST_LVDS
    lvds.fast_mode = 1'b1;
    log_event("fast_lvds");
`endif

    #1000.0;
    reset_n = 1'b1;
    log_event("board_reset_released");

    // PLL lock, the 256-clock lock filter and the in-band link take about
    // 7 us, and a frame sent before that is lost, as it would be on the bench.
    #20000.0;
    log_event("start");

    while (!done) begin
      count = $fscanf(commands, "%d %d %d %d %d\n", op, a1, a2, a3, a4);
      line = line + 1;
      if (count != 5) begin
        fail($sformatf("commands.txt line %0d cannot be read", line));
        op = OP_END;
        a1 = 0;
      end
      case (op)
        OP_SEND: begin
          k = queue_tail % 65536;
          queue_frame[k] = 32'(a1);
          queue_fault[k] = 32'(a2);
          queue_argument[k] = 32'(a3);
          queue_argument2[k] = 32'(a4);
          queue_tail = queue_tail + 1;
        end
        OP_WAIT_SENT: begin
          start_timer(a1);
          while ((queue_head != queue_tail || sending) && !timed_out)
            tick;
          if (timed_out)
            fail($sformatf("line %0d: frames not sent within %0d us", line, a1));
        end
        OP_WAIT_REPLY: begin
          start_timer(a2);
          while (!phy.tag_seen[16'(a1)] && !timed_out)
            tick;
          if (timed_out)
            fail($sformatf("line %0d: no reply with tag %0d within %0d us", line, a1, a2));
        end
        OP_WAIT_STATUS: begin
          start_timer(a2);
          while (phy.statuses < a1 && !timed_out)
            tick;
          if (timed_out)
            fail($sformatf("line %0d: %0d status frames, not %0d, within %0d us", line, phy.statuses, a1, a2));
        end
        OP_WAIT_FRAMES: begin
          start_timer(a2);
          while (phy.frames_good + phy.frames_errored < a1 && !timed_out)
            tick;
          if (timed_out)
            fail($sformatf("line %0d: fewer than %0d transmit frames within %0d us", line, a1, a2));
        end
        OP_WAIT_NS:
          #(1.0 * a1);
        OP_SYNC: begin
          stripe_sync = 1'b1;
          #(1.0 * a1);
          stripe_sync = 1'b0;
        end
        OP_WAIT_READY: begin
          start_timer(a1);
          while (!stage_ready && !timed_out)
            tick;
          if (timed_out)
            fail($sformatf("line %0d: stage_ready_o low for %0d us", line, a1));
        end
        // Waits for die a1 of the scenario. A die that does not come is
        // logged and the run goes on, so that the dies after it are still
        // checked, each one die earlier in the count.
        OP_WAIT_DIES: begin
          start_timer(a2);
          while (lvds.dies_received < a1 + 1 - dies_missing && !timed_out)
            tick;
          if (timed_out) begin
            log_event($sformatf("die_missing %0d", a1));
            dies_missing = dies_missing + 1;
            timed_out = 1'b0;
          end
        end
        OP_WAIT_WORDS: begin
          start_timer(a2);
          while (!(lvds.in_frame && lvds.frame_words >= a1) && !timed_out)
            tick;
          if (timed_out)
            fail($sformatf("line %0d: no frame reached %0d words within %0d us", line, a1, a2));
        end
        // Checked every pixel clock, so that a sync can follow the last word
        // of a row into the idle words after it.
        OP_WAIT_ROWS: begin
          start_timer(a2);
          while (!(lvds.in_frame && lvds.frame_rows >= a1) && !timed_out) begin
            @(posedge pixel_clock);
            if ($realtime > deadline)
              timed_out = 1'b1;
          end
          if (timed_out)
            fail($sformatf("line %0d: no frame reached %0d rows within %0d us", line, a1, a2));
        end
        OP_WAIT_PIXELS:
          repeat (a1) @(posedge pixel_clock);
        OP_RESET: begin
          arm_releases;
          if (a2 == 0)
            apply_reset(32'(a1), 1'b1);
          else
            fork
              pulse_reset(32'(a1), 1.0 * a2);
            join_none
          // The forked call takes its arguments when it starts, so let it
          // start before the next command overwrites them.
          #0;
        end
        OP_RELEASE:
          apply_reset(32'(a1), 1'b0);
        OP_WAIT_RELEASE: begin
          wait_release(32'(a1));
        end
        OP_STOP_RXC: begin
          log_event($sformatf("rxc_stop %0d", a1));
          fork
            phy.stop_clock(1.0 * a1);
          join_none
          #0;
        end
        OP_LINK_DOWN: begin
          log_event($sformatf("link_down %0d", a1));
          fork
            begin
              phy_int_n = 1'b0;
              phy.link_down(1.0 * a1);
              phy_int_n = 1'b1;
            end
          join_none
          #0;
        end
        OP_CLOCKS: begin
          oscillator_ppm = 0.001 * a1;
          phy.set_clock(0.001 * a2, 0.001 * a3, 1.0 * a4);
          log_event($sformatf("clocks %0d %0d %0d %0d", a1, a2, a3, a4));
        end
        OP_PINS:
          log_event($sformatf("pins %0d ready %b dense %b fault %b led %b", a1, stage_ready, dense_band, fault, led));
        OP_MARK:
          log_event($sformatf("mark %0d %0d %0d %0d %0d %0d %0d", a1, sdram.read_words, sdram.write_words,
                              sdram.busy_cycles, sdram.activates, sdram.refreshes, sdram.cycle));
        // A deposit forces a register for one clock and releases it, so it
        // keeps the value until the design next writes it.
        OP_DEPOSIT: begin
          log_event($sformatf("deposit %0d %0d", a1, a2));
`ifdef TB_SLOT_MANAGER
          case (a1)
            0: begin
              force `TB_SLOT_MANAGER.load_words = 24'(a2);
              #10.0;
              release `TB_SLOT_MANAGER.load_words;
            end
            default: fail($sformatf("line %0d: nothing to deposit as %0d", line, a1));
          endcase
`else
          fail($sformatf("line %0d: this build has no slot_manager to deposit into", line));
`endif
        end
        OP_FLIGHT: begin
          sdram.flight = 0.001 * a1;
          log_event($sformatf("flight %0d", a1));
        end
        OP_END: begin
          #(1.0 * a1);
          done = 1'b1;
        end
        default:
          fail($sformatf("line %0d: unknown command %0d", line, op));
      endcase
      if (timed_out) begin
        log_event("timeout");
        done = 1'b1;
      end
    end
    finish_run;
  end

  // WATCHDOG
  initial begin : watchdog
    longint limit;
    if (!$value$plusargs("limit_us=%d", limit))
      limit = 100000;
    #(1000.0 * limit);
    fail($sformatf("run passed its limit of %0d us", limit));
    finish_run;
  end

  // SUMMARY
  task automatic finish_run;
    integer summary;
    sdram.final_check;
    summary = $fopen({directory, "/summary.txt"}, "w");
    $fwrite(summary, "time_ns %0.3f\n", $realtime);
    $fwrite(summary, "tb_errors %0d\n", errors);
    $fwrite(summary, "sdram_errors %0d\n", sdram.errors);
    $fwrite(summary, "sdram_notes %0d\n", sdram.notes);
    $fwrite(summary, "sdram_pages %0d\n", sdram.pages_used);
    $fwrite(summary, "phy_errors %0d\n", phy.errors);
    $fwrite(summary, "mdio_errors %0d\n", management.errors);
    $fwrite(summary, "phy_frames_sent %0d\n", phy.frames_sent);
    $fwrite(summary, "tx_frames_good %0d\n", phy.frames_good);
    $fwrite(summary, "tx_frames_bad %0d\n", phy.frames_bad);
    $fwrite(summary, "tx_frames_errored %0d\n", phy.frames_errored);
    $fwrite(summary, "lvds_errors %0d\n", lvds.errors);
    $fwrite(summary, "lvds_words %0d\n", lvds.words_seen);
    $fwrite(summary, "lvds_pixel_words %0d\n", lvds.pixel_words);
    $fwrite(summary, "lvds_lock_losses %0d\n", lvds.lock_losses);
    $fwrite(summary, "dies_received %0d\n", lvds.dies_received);
    $fwrite(summary, "dies_cut %0d\n", lvds.dies_cut);
    $fwrite(summary, "dies_open %0d\n", lvds.in_frame);
    $fwrite(summary, "finished 1\n");
    $fclose(summary);
    $fclose(events);
    $finish;
  endtask

endmodule
