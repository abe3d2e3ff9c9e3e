// Clock generation, domain resets and the flush supervisor.
module clock_reset #(
  parameter int LOCK_HOLD_CLOCKS = 256,     // ctrl clocks of steady lock before a release
  parameter int SDRAM_FLUSH_COPIES = 3,     // stripe_reader, slot_manager, stripe FIFO
  parameter int RX_STOP_CLOCKS = 100,      // ctrl clocks without RXC activity, 2 us
  parameter int LINK_RESET_CLOCKS = 32      // rx reset after a link loss
) (
  input  logic clk50,                       // oscillator, PLL input pad
  input  logic reset_n,                     // board reset, asynchronous
  input  logic rx_clk,                      // RXC from its pad
  input  logic link_up,                     // in-band link status, rx domain
  input  logic phy_int_n,                   // PHY interrupt pad, link change

  output logic ctrl_clk,
  output logic tx_clk,
  output logic render_clk,
  output logic sdram_clk,
  output logic sdram_pad_clk,               // sdram_clk shifted for the clock pad
  output logic eclk,
  output logic pixel_clk,
  output logic serializer_rst,              // ODDR71B reset, asynchronous

  output logic ctrl_rst,
  output logic rx_rst,
  output logic tx_rst,
  output logic render_rst,
  output logic sdram_rst,
  output logic pixel_rst,

  input  logic flush_request_toggle,        // sdram domain
  output logic render_flush,
  output logic pixel_flush,
  output logic [SDRAM_FLUSH_COPIES-1:0] sdram_flush,

  output logic [2:0] pll_locked,            // ctrl domain, C B A
  output logic       rx_clock_running,      // ctrl domain
  output logic       link_up_ctrl,          // ctrl domain
  output logic [3:0] reset_event            // ctrl domain pulses: rx, sdram, pixel, render
);

  // PLL A: 50 MHz / 2 * 5 = 125 MHz at CLKOP, VCO 750 MHz, CLKOS /10 = 75 MHz
  localparam int A_CLKI_DIV = 2;
  localparam int A_CLKFB_DIV = 5;
  localparam int A_CLKOP_DIV = 6;
  localparam int A_CLKOS_DIV = 10;

  // PLL B: 50 MHz / 3 * 8 = 133.33 MHz at CLKOP, VCO 666.67 MHz. CLKOS has
  // the same divider and trails CLKOP by 2.125 VCO periods (3.1875 ns, 153
  // degrees) for the SDRAM clock pad. Of the 0.1875 ns steps this one leaves
  // the most for both the first write word's setup and the read data's setup.
  localparam int B_CLKI_DIV = 3;
  localparam int B_CLKFB_DIV = 8;
  localparam int B_CLKOP_DIV = 5;
  localparam int B_CLKOS_DIV = 5;
  localparam int B_CLKOS_CPHASE = B_CLKOS_DIV - 1 + 2;
  localparam int B_CLKOS_FPHASE = 1;

  // PLL C: 50 MHz / 5 * 28 = 280 MHz at CLKOP, VCO 560 MHz
  localparam int C_CLKI_DIV = 5;
  localparam int C_CLKFB_DIV = 28;
  localparam int C_CLKOP_DIV = 2;

  assign ctrl_clk = clk50;

  // PLLS
  logic pll_a_op, pll_a_os, pll_a_lock;
  logic pll_b_op, pll_b_os, pll_b_lock;
  logic pll_c_op, pll_c_lock;
  logic unused_a_os2, unused_a_os3, unused_a_intlock, unused_a_refclk, unused_a_intfb;
  logic unused_b_os2, unused_b_os3, unused_b_intlock, unused_b_refclk, unused_b_intfb;
  logic unused_c_os, unused_c_os2, unused_c_os3, unused_c_intlock, unused_c_refclk, unused_c_intfb;

  (* FREQUENCY_PIN_CLKI = "50", FREQUENCY_PIN_CLKOP = "125", FREQUENCY_PIN_CLKOS = "75" *)
  EHXPLLL #(
    .CLKI_DIV(A_CLKI_DIV), .CLKFB_DIV(A_CLKFB_DIV),
    .CLKOP_DIV(A_CLKOP_DIV), .CLKOP_ENABLE("ENABLED"), .CLKOP_CPHASE(A_CLKOP_DIV - 1), .CLKOP_FPHASE(0),
    .CLKOS_DIV(A_CLKOS_DIV), .CLKOS_ENABLE("ENABLED"), .CLKOS_CPHASE(A_CLKOS_DIV - 1), .CLKOS_FPHASE(0),
    .FEEDBK_PATH("CLKOP")
  ) pll_a (
    .CLKI(clk50), .CLKFB(pll_a_op),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
    .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
    .ENCLKOP(1'b1), .ENCLKOS(1'b1), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(pll_a_op), .CLKOS(pll_a_os), .CLKOS2(unused_a_os2), .CLKOS3(unused_a_os3),
    .LOCK(pll_a_lock), .INTLOCK(unused_a_intlock), .REFCLK(unused_a_refclk), .CLKINTFB(unused_a_intfb)
  );

  (* FREQUENCY_PIN_CLKI = "50", FREQUENCY_PIN_CLKOP = "133.333", FREQUENCY_PIN_CLKOS = "133.333" *)
  EHXPLLL #(
    .CLKI_DIV(B_CLKI_DIV), .CLKFB_DIV(B_CLKFB_DIV),
    .CLKOP_DIV(B_CLKOP_DIV), .CLKOP_ENABLE("ENABLED"), .CLKOP_CPHASE(B_CLKOP_DIV - 1), .CLKOP_FPHASE(0),
    .CLKOS_DIV(B_CLKOS_DIV), .CLKOS_ENABLE("ENABLED"), .CLKOS_CPHASE(B_CLKOS_CPHASE), .CLKOS_FPHASE(B_CLKOS_FPHASE),
    .FEEDBK_PATH("CLKOP")
  ) pll_b (
    .CLKI(clk50), .CLKFB(pll_b_op),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
    .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
    .ENCLKOP(1'b1), .ENCLKOS(1'b1), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(pll_b_op), .CLKOS(pll_b_os), .CLKOS2(unused_b_os2), .CLKOS3(unused_b_os3),
    .LOCK(pll_b_lock), .INTLOCK(unused_b_intlock), .REFCLK(unused_b_refclk), .CLKINTFB(unused_b_intfb)
  );

  // PLL C takes the oscillator from its own input pad, so it is the one
  // placed in the lower left corner next to bank 6.
  (* FREQUENCY_PIN_CLKI = "50", FREQUENCY_PIN_CLKOP = "280" *)
  EHXPLLL #(
    .CLKI_DIV(C_CLKI_DIV), .CLKFB_DIV(C_CLKFB_DIV),
    .CLKOP_DIV(C_CLKOP_DIV), .CLKOP_ENABLE("ENABLED"), .CLKOP_CPHASE(C_CLKOP_DIV - 1), .CLKOP_FPHASE(0),
    .FEEDBK_PATH("CLKOP")
  ) pll_c (
    .CLKI(clk50), .CLKFB(pll_c_op),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
    .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
    .ENCLKOP(1'b1), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(pll_c_op), .CLKOS(unused_c_os), .CLKOS2(unused_c_os2), .CLKOS3(unused_c_os3),
    .LOCK(pll_c_lock), .INTLOCK(unused_c_intlock), .REFCLK(unused_c_refclk), .CLKINTFB(unused_c_intfb)
  );

  assign tx_clk        = pll_a_op;
  assign render_clk    = pll_a_os;
  assign sdram_clk     = pll_b_op;
  assign sdram_pad_clk = pll_b_os;

  // EDGE AND PIXEL CLOCKS
  logic eclk_stop, divider_rst;

  ECLKSYNCB eclk_sync (.ECLKI(pll_c_op), .STOP(eclk_stop), .ECLKO(eclk));

  CLKDIVF #(.DIV("3.5")) pixel_divider (
    .CLKI(eclk), .RST(divider_rst), .ALIGNWD(1'b0), .CDIVX(pixel_clk)
  );

  assign serializer_rst = divider_rst;

  // BOARD RESET
  reset_sync ctrl_reset (.clk(ctrl_clk), .rst_async(~reset_n), .rst(ctrl_rst));

  // LOCK FILTERS
  // A PLL counts as up once its lock has been steady for LOCK_HOLD_CLOCKS,
  // and as down on the first clock without lock.
  logic [2:0] lock_at_ctrl;
  logic [2:0] pll_up;

  sync_bit #(.WIDTH(3)) lock_sync (
    .clk(ctrl_clk), .rst(ctrl_rst), .d({pll_c_lock, pll_b_lock, pll_a_lock}), .q(lock_at_ctrl)
  );

  genvar p;
  generate
    for (p = 0; p < 3; p++) begin : gen_lock
      logic [$clog2(LOCK_HOLD_CLOCKS+1)-1:0] steady;
      always_ff @(posedge ctrl_clk or posedge ctrl_rst) begin
        if (ctrl_rst) begin
          steady    <= '0;
          pll_up[p] <= 1'b0;
        end else if (!lock_at_ctrl[p]) begin
          steady    <= '0;
          pll_up[p] <= 1'b0;
        end else if (steady != LOCK_HOLD_CLOCKS[$bits(steady)-1:0]) begin
          steady <= steady + 1'b1;
        end else begin
          pll_up[p] <= 1'b1;
        end
      end
    end
  endgenerate

  assign pll_locked = lock_at_ctrl;

  // EDGE CLOCK START
  // After PLL C locks, the edge clock is stopped while the divider leaves
  // reset, so that CLKDIVF and every ODDR71B start on the same edge.
  logic [4:0] eclk_step;

  always_ff @(posedge ctrl_clk or posedge ctrl_rst) begin
    if (ctrl_rst) begin
      eclk_step   <= '0;
      eclk_stop   <= 1'b0;
      divider_rst <= 1'b1;
    end else if (!pll_up[2]) begin
      eclk_step   <= '0;
      eclk_stop   <= 1'b0;
      divider_rst <= 1'b1;
    end else if (eclk_step != 5'd31) begin
      eclk_step   <= eclk_step + 1'b1;
      eclk_stop   <= eclk_step >= 5'd8 && eclk_step < 5'd24;
      divider_rst <= eclk_step < 5'd16;
    end
  end

  logic pixel_clock_ready;
  assign pixel_clock_ready = eclk_step == 5'd31;

  // RXC ACTIVITY
  // A counter on RXC toggles its top bit every 8 clocks, slowly enough for
  // the ctrl domain to see every change.
  logic       rx_monitor_rst;
  logic [3:0] rx_divider;
  logic       rx_toggle_at_ctrl, rx_toggle_seen;
  logic [$clog2(RX_STOP_CLOCKS+1)-1:0] rx_quiet;

  reset_sync rx_monitor_reset (.clk(rx_clk), .rst_async(ctrl_rst), .rst(rx_monitor_rst));

  always_ff @(posedge rx_clk or posedge rx_monitor_rst) begin
    if (rx_monitor_rst)
      rx_divider <= '0;
    else
      rx_divider <= rx_divider + 1'b1;
  end

  logic link_at_ctrl, interrupt_at_ctrl;

  sync_bit #(.WIDTH(3), .RESET_VALUE(3'b100)) rx_status_sync (
    .clk(ctrl_clk), .rst(ctrl_rst), .d({phy_int_n, link_up, rx_divider[3]}),
    .q({interrupt_at_ctrl, link_at_ctrl, rx_toggle_at_ctrl})
  );

  always_ff @(posedge ctrl_clk or posedge ctrl_rst) begin
    if (ctrl_rst) begin
      rx_toggle_seen   <= 1'b0;
      rx_quiet         <= '0;
      rx_clock_running <= 1'b0;
    end else begin
      rx_toggle_seen <= rx_toggle_at_ctrl;
      if (rx_toggle_at_ctrl != rx_toggle_seen) begin
        rx_quiet         <= '0;
        rx_clock_running <= 1'b1;
      end else if (rx_quiet != RX_STOP_CLOCKS[$bits(rx_quiet)-1:0]) begin
        rx_quiet <= rx_quiet + 1'b1;
      end else begin
        rx_clock_running <= 1'b0;
      end
    end
  end

  // LINK LOSS
  // A fall of the in-band link bit or of the PHY interrupt resets rx for
  // LINK_RESET_CLOCKS. Both are taken as edges, because the rx reset itself
  // clears the in-band bit and the interrupt stays low until it is read over
  // MDIO, which needs a working rx side.
  logic link_seen, interrupt_seen, link_lost;
  logic [$clog2(LINK_RESET_CLOCKS+1)-1:0] link_reset_left;

  assign link_lost = (link_seen && !link_at_ctrl) || (interrupt_seen && !interrupt_at_ctrl);

  always_ff @(posedge ctrl_clk or posedge ctrl_rst) begin
    if (ctrl_rst) begin
      link_seen       <= 1'b0;
      interrupt_seen  <= 1'b1;
      link_reset_left <= '0;
    end else begin
      link_seen      <= link_at_ctrl;
      interrupt_seen <= interrupt_at_ctrl;
      if (link_lost)
        link_reset_left <= LINK_RESET_CLOCKS[$bits(link_reset_left)-1:0];
      else if (link_reset_left != '0)
        link_reset_left <= link_reset_left - 1'b1;
    end
  end

  assign link_up_ctrl = link_at_ctrl;

  // DOMAIN RESET REQUESTS
  // The request flops drive only the asynchronous resets, and the flush and
  // the events work from the conditions behind them.
  logic want_rx, want_tx, want_render, want_sdram, want_pixel;
  logic request_rx, request_tx, request_render, request_sdram, request_pixel;
  logic [3:0] wanted;

  assign want_rx     = !rx_clock_running || link_lost || link_reset_left != '0;
  assign want_tx     = !pll_up[0];
  assign want_render = !pll_up[0];
  assign want_sdram  = !pll_up[1];
  assign want_pixel  = !pixel_clock_ready;

  always_ff @(posedge ctrl_clk or posedge ctrl_rst) begin
    if (ctrl_rst) begin
      request_rx     <= 1'b1;
      request_tx     <= 1'b1;
      request_render <= 1'b1;
      request_sdram  <= 1'b1;
      request_pixel  <= 1'b1;
    end else begin
      request_rx     <= want_rx;
      request_tx     <= want_tx;
      request_render <= want_render;
      request_sdram  <= want_sdram;
      request_pixel  <= want_pixel;
    end
  end

  always_ff @(posedge ctrl_clk or posedge ctrl_rst) begin
    if (ctrl_rst) begin
      wanted      <= '1;
      reset_event <= '0;
    end else begin
      wanted      <= {want_rx, want_sdram, want_pixel, want_render};
      reset_event <= {want_rx, want_sdram, want_pixel, want_render} & ~wanted;
    end
  end

  reset_sync rx_reset     (.clk(rx_clk),     .rst_async(request_rx),     .rst(rx_rst));
  reset_sync tx_reset     (.clk(tx_clk),     .rst_async(request_tx),     .rst(tx_rst));
  reset_sync render_reset (.clk(render_clk), .rst_async(request_render), .rst(render_rst));
  reset_sync sdram_reset  (.clk(sdram_clk),  .rst_async(request_sdram),  .rst(sdram_rst));
  reset_sync pixel_reset  (.clk(pixel_clk),  .rst_async(request_pixel),  .rst(pixel_rst));

  // FLUSH SUPERVISOR
  // Every flush raises the flush level of the three domains together. The
  // sdram and pixel levels are released first, and the render level only
  // after both have been seen low, so that the dispatcher's next pass request
  // never reaches slot_manager ahead of the flush.
  typedef enum logic [1:0] {FLUSH_IDLE, FLUSH_HOLD, FLUSH_OUTER, FLUSH_RENDER} flush_state_t;
  flush_state_t flush_state;

  logic flush_toggle_at_ctrl, flush_toggle_seen, flush_pending, flush_start;
  logic outer_level, render_level;
  logic render_ack, pixel_ack, sdram_ack;
  logic any_flush_reset;

  sync_bit flush_request_sync (
    .clk(ctrl_clk), .rst(ctrl_rst), .d(flush_request_toggle), .q(flush_toggle_at_ctrl)
  );

  assign any_flush_reset = want_render | want_sdram | want_pixel;
  assign flush_start = flush_pending || any_flush_reset || flush_toggle_at_ctrl != flush_toggle_seen;

  always_ff @(posedge ctrl_clk or posedge ctrl_rst) begin
    if (ctrl_rst) begin
      flush_state       <= FLUSH_HOLD;
      flush_toggle_seen <= 1'b0;
      flush_pending     <= 1'b0;
      outer_level       <= 1'b1;
      render_level      <= 1'b1;
    end else begin
      flush_toggle_seen <= flush_toggle_at_ctrl;
      case (flush_state)
        FLUSH_IDLE: begin
          flush_pending <= 1'b0;
          if (flush_start) begin
            flush_state  <= FLUSH_HOLD;
            outer_level  <= 1'b1;
            render_level <= 1'b1;
          end
        end
        FLUSH_HOLD: begin
          flush_pending <= 1'b0;
          if (!any_flush_reset && render_ack && pixel_ack && sdram_ack) begin
            flush_state <= FLUSH_OUTER;
            outer_level <= 1'b0;
          end
        end
        FLUSH_OUTER: begin
          if (flush_toggle_at_ctrl != flush_toggle_seen || any_flush_reset)
            flush_pending <= 1'b1;
          if (!pixel_ack && !sdram_ack) begin
            flush_state  <= FLUSH_RENDER;
            render_level <= 1'b0;
          end
        end
        default: begin
          if (flush_toggle_at_ctrl != flush_toggle_seen || any_flush_reset)
            flush_pending <= 1'b1;
          if (!render_ack)
            flush_state <= FLUSH_IDLE;
        end
      endcase
    end
  end

  flush_domain render_side (
    .clk(render_clk), .rst(render_rst), .level(render_level), .flush(render_flush),
    .ctrl_clk(ctrl_clk), .ctrl_rst(ctrl_rst), .ack(render_ack)
  );

  flush_domain pixel_side (
    .clk(pixel_clk), .rst(pixel_rst), .level(outer_level), .flush(pixel_flush),
    .ctrl_clk(ctrl_clk), .ctrl_rst(ctrl_rst), .ack(pixel_ack)
  );

  flush_domain #(.COPIES(SDRAM_FLUSH_COPIES)) sdram_side (
    .clk(sdram_clk), .rst(sdram_rst), .level(outer_level), .flush(sdram_flush),
    .ctrl_clk(ctrl_clk), .ctrl_rst(ctrl_rst), .ack(sdram_ack)
  );

endmodule
