Clock and reset plan
====================

The renderer has seven clocks. The 50 MHz oscillator runs the ``ctrl`` domain
directly and feeds three PLLs, and the PHY's RXC runs the ``rx`` domain. Every
domain has its own reset, asserted asynchronously and released on its own
clock, and a supervisor in ``clock_reset`` sequences the resets and the flush
of the render pipeline. The RTL is ``rtl/top/clock_reset.sv`` with the cells in
``rtl/common/``.

Clocks
------

==========  ===========  ==========================================  ==============================
Domain      Frequency    Source                                      Logic
==========  ===========  ==========================================  ==============================
``ctrl``    50 MHz       oscillator on ``clk50_i``                   reg_bridge, supervisor
``rx``      125 MHz      PHY RXC on ``rgmii_rxc_i``                  rgmii_rx, mac_rx
``tx``      125 MHz      PLL A CLKOP                                 mac_tx, rgmii_tx
``render``  75 MHz       PLL A CLKOS                                 dispatcher, eight lanes
``sdram``   133.33 MHz   PLL B CLKOP                                 sdram_ctrl, slot_manager
(pad)       133.33 MHz   PLL B CLKOS, shifted 153 degrees            ``sdram_clk_o`` only
``eclk``    280 MHz      PLL C CLKOP through ECLKSYNCB               ODDR71B edge clock
``pixel``   80 MHz       CLKDIVF /3.5 of ``eclk``                    lane FIFO reads, packer, SCLK
==========  ===========  ==========================================  ==============================

The packer runs on the CLKDIVF output itself, because every ODDR71B needs its
SCLK in the phase that CLKDIVF gives it against ECLK.

PLL settings
~~~~~~~~~~~~

Every PLL takes 50 MHz with feedback from CLKOP, so the output is
50 × CLKFB_DIV / CLKI_DIV and the VCO runs at CLKOP_DIV times that. The ECP5
VCO range is 400 to 800 MHz and the phase detector must stay above 3.125 MHz.

=====  ========  =========  =========  =====  ========  ============  ============================
PLL    CLKI_DIV  CLKFB_DIV  CLKOP_DIV  PFD    VCO       Margin        Outputs
=====  ========  =========  =========  =====  ========  ============  ============================
A      2         5          6          25     750       50 to 800     CLKOP 125, CLKOS /10 = 75
B      3         8          5          16.7   666.7     133 to 800    CLKOP 133.33, CLKOS /5 = 133.33
C      5         28         2          10     560       160 to 400    CLKOP 280
=====  ========  =========  =========  =====  ========  ============  ============================

Frequencies are in MHz and the margin is the distance to the nearer end of the
VCO range. An oscillator error of 100 ppm moves a VCO by less than 0.1 MHz, so
every margin holds with any crystal oscillator.

Each output's phase is set in VCO periods by CPHASE (whole periods) and FPHASE
(eighths). An output with divider D is in phase with the input at
CPHASE = D − 1 and FPHASE = 0. PLL B's CLKOS is shifted by 153 degrees, which is
2.125 VCO periods at D = 5, so it has CPHASE 6 and FPHASE 1 and trails CLKOP by
3.1875 ns. The SDRAM budget sets this phase (External interface timing budgets,
section SDRAM).

PLL input and placement
~~~~~~~~~~~~~~~~~~~~~~~

The LFE5U-85F has PLL input pads on the left side at both corners. We read them
from the ``function`` fields of the Trellis database (``iodb.json``,
``pio_metadata``) for the CABGA554 package.

=====  ====  ===============  ========
Ball   Bank  Function         Feeds
=====  ====  ===============  ========
W2     6     LLC_GPLL0T_IN    PLL_LLC
W3     6     LLC_GPLL0C_IN    PLL_LLC
C2     7     ULC_GPLL0T_IN    PLL_ULC
C1     7     ULC_GPLL0C_IN    PLL_ULC
=====  ====  ===============  ========

``clk50_i`` must be on W2, the true pad of the lower left PLL input, in bank 6
at LVCMOS25. PLL C then sits in PLL_LLC next to bank 6, where its CLKOP reaches
the left-side ECLKSYNCB and CLKDIVF that drive all nine LVDS pairs. PLLs A and
B take the oscillator from the primary clock network, because only one PLL can
use the dedicated input path. The ``ctrl`` domain uses the same global net.

A place and route of the top at commit fc8d6ad (lanes, SDRAM side and
dispatcher not yet in it) confirmed this. nextpnr placed ``clocks.pll_c`` at
``X2/Y94/EHXPLL_LL``, PLL B at ``EHXPLL_UL`` and PLL A at ``EHXPLL_LR``, and
promoted ``eclk`` to the bank 6 edge clock ECLK0. The run was
``nextpnr-ecp5 --85k --package CABGA554 --speed 7 --lpf flow/renderer.lpf
--placer static --seed 1`` on the Yosys netlist of ``renderer_top``. The full
design keeps these sites. ``pll_check.py`` found PLL C at LL, B at UL and A
at LR on seed 1 of ``make pnr signoff`` at af76bf2
(``runs/2026-12-21-af76bf2-lanes``).

Edge clock start
~~~~~~~~~~~~~~~~

CLKDIVF and the ODDR71B cells must leave reset on the same edge-clock edge, or
the serializers can start on different phases of SCLK. The supervisor
therefore runs a fixed sequence in ``ctrl`` clocks once PLL C has held lock for
256 clocks:

===========  ======================================================
ctrl clocks  Action
===========  ======================================================
0 to 7       divider and serializers in reset, edge clock running
8 to 15      edge clock stopped (ECLKSYNCB STOP)
16 to 23     divider and serializers leave reset, edge clock stopped
24 to 30     edge clock running
31           ``pixel`` reset request released
===========  ======================================================

Clock crossings
---------------

Every synchronizer flop is named ``cdc_meta`` (first stage) or ``cdc_sync``
(second stage) and carries ``async_reg``, so the crossing report can find every
crossing in the routed netlist. nextpnr ignores false paths, so every crossing
net is reported from the routed design and must be shorter than one period of
the faster clock. Two kinds are listed without a bound: the PLL lock
synchronizers, because nextpnr does not time a lock output, and the
ECLKSYNCB stop and CLKDIVF reset inputs of the edge clock start (Sign-off
runs, Crossings).

==================  ==================  ========================================  =============================
From                To                  Signals                                   Method
==================  ==================  ========================================  =============================
``rx``              ``sdram``           download entries, 36 bits                 async_fifo, 512 entries
``rx``              ``ctrl``            register requests, 36 bits                async_fifo, 512 entries
``ctrl``            ``tx``              replies and status frames, 36 bits        async_fifo, 512 entries
``ctrl``            ``rx``              own MAC address, 48 bits                  cdc_handshake
``ctrl``            ``render``          table accesses, both sets                 cdc_handshake, response
``ctrl``            ``pixel``           LATENCY                                   cdc_handshake, response
``ctrl``            ``sdram``           SLOT_CMD                                  cdc_handshake, response
``sdram``           ``ctrl``            download events, 77 bits                  async_fifo, 16 entries
``rx``              ``ctrl``            rx status vector, 144 bits                cdc_snapshot
``sdram``           ``ctrl``            sdram status vector, 294 bits             cdc_snapshot
``render``          ``ctrl``            render status vector, 32 bits             cdc_snapshot
``pixel``           ``ctrl``            pixel status vector, 34 bits              cdc_snapshot
``render``          ``ctrl``            dense event and band, 16 bits             cdc_handshake
``sdram``           ``ctrl``            faulted and unserved sync events          pulse_sync
``sdram``           ``pixel``           faulted sync event for the packer         pulse_sync
``render``          ``ctrl``            stripe format error                       pulse_sync
``pixel``           ``ctrl``            die cut short                             pulse_sync
``sdram``           ``render``          stripe words, 36 bits                     async_fifo, 512 entries
``render``          ``sdram``           pass request toggle                       sync_bit in slot_manager
``sdram``           ``render``          pass grant toggle, descriptor held        sync_bit in dispatcher
``render``          ``pixel``           lane words, 72 bits, eight FIFOs          async_fifo, 512 entries
``pixel``           ``sdram``           sync event toggle, served and ignored     sync_bit in slot_manager
                                        bits held
``pixel``           ``sdram``           pixel reset                               reset_sync in slot_manager
``ctrl``            ``pixel``           render enable, CONTROL bit 0              sync_bit in packer
``sdram``           ``ctrl``            flush request toggle                      sync_bit in clock_reset
pad                 ``pixel``           stripe-sync                               sync_bit in packer
``rx``              ``ctrl``            RXC activity, in-band link                sync_bit in clock_reset
pad                 ``ctrl``            PLL locks, PHY interrupt                  sync_bit in clock_reset
pad                 ``ctrl``            MDIO input                                sync_bit in mdio_master
``ctrl``            every domain        reset requests                            reset_sync
``ctrl``            ``pixel``           ODDR71B and CLKDIVF reset, ECLKSYNCB      edge clock start sequence
                                        stop
``ctrl``            render, pixel,      flush levels and acknowledges             flush_domain
                    sdram
``rx``              ``sdram``           rx reset (link_reset)                     reset_sync
==================  ==================  ========================================  =============================

The cells behave as follows.

- ``async_fifo`` has Gray pointers through two flops and a dual-clock block
  RAM. Its read side is first-word-fall-through from a fabric register,
  because the RAM's 5 ns clock-to-out leaves too little of a 12.5 ns period
  for the packer. ``wr_free`` and ``rd_used`` lag the far side and never
  overstate. The writer's flags come from flops and assume a write in the
  current clock, so at most one entry goes unused. A reset of either side resets both pointers, and each side holds
  its own part in reset until the other side's reset has left its
  synchronizer. While either side is in reset the writer sees full and the
  reader sees empty.
- ``sync_bit`` is two flops. A multi-bit value crosses through it only when its
  bits are independent flags.
- ``pulse_sync`` moves a toggle through two flops. Source pulses must be at
  least three destination clocks apart. Each side also resets on the other
  side's reset, so a toggle that returns to zero is never taken for a pulse.
- ``cdc_handshake`` loads the word into a source register, moves a toggle to
  the destination and gives a one-clock ``dst_valid`` with the word. The
  response is taken RESPONSE_DELAY destination clocks later and returned with
  the acknowledge toggle. A reset on either side clears both toggles, and a
  request that the reset cut is sent again once both sides are out of reset.
- ``cdc_snapshot`` is a handshake whose response is the status vector, taken
  in the same clock as the request arrives.
- The dispatcher takes the grant toggle through a ``sync_bit``
  (``grant_synchronizer``) that no reset clears, and loads the held descriptor
  in the clock in which the synchronized toggle differs from the last one it
  saw.
- The words and vectors that travel beside a toggle are loaded in the source
  clock in which the toggle moves and stay unchanged until the far side takes
  them, at least two of its clocks later, once the toggle has passed its two
  flops. They need no synchronizer, and their routed delay must stay below one
  destination period.

Resets
------

Each domain has one reset request flop in the ``ctrl`` domain and a
``reset_sync`` on its own clock. The request asserts the domain reset
asynchronously and its release reaches the domain after two of its clocks.
The board reset ``reset_n_i`` resets ``ctrl`` and through it every domain.

==========  ==========================================================
Domain      Reset held while
==========  ==========================================================
``ctrl``    ``reset_n_i`` is low
``rx``      ``ctrl`` in reset, RXC has stopped for 100 ctrl clocks
            (2 µs), or for 32 ctrl clocks after the in-band link bit or
            ``phy_int_n_i`` falls
``tx``      ``ctrl`` in reset, or PLL A has not held lock for 256 ctrl clocks
``render``  ``ctrl`` in reset, or PLL A has not held lock for 256 ctrl clocks
``sdram``   ``ctrl`` in reset, or PLL B has not held lock for 256 ctrl clocks
``pixel``   ``ctrl`` in reset, or PLL C and the edge clock start have not
            finished
==========  ==========================================================

A PLL that drops lock for a single ``ctrl`` clock resets its domains at once,
and they leave reset only after 256 clocks (5.1 µs) of steady lock. The link
and interrupt are taken on their falling edges and reset ``rx`` for a fixed
time, because a level would hold ``rx`` in reset for good: the reset clears the
in-band bit, and the interrupt stays low until it is read over MDIO, which
needs a working ``rx`` side. RXC activity is seen from a four-bit counter on
RXC whose top bit toggles every eight RXC clocks.

A rising edge of the reset condition of ``render``, ``pixel``, ``sdram`` or
``rx`` gives a one-clock ``reset_event`` in ``ctrl`` for the FAULT register
(bits 2 to 5). The ``tx`` reset has no event of its own, because it always
comes with the ``render`` reset.

Flush
-----

A flush is started by the flush request toggle of ``slot_manager`` and by a
reset request of the ``render``, ``pixel`` or ``sdram`` domain. The supervisor
raises two levels in ``ctrl``, one for ``sdram`` and ``pixel`` and one for
``render``, and each domain takes its level through a ``flush_domain`` cell.
The cell reads high while its domain is in reset, and acknowledges once the
flush has been high for four of the domain's own clocks.

#. Both levels are raised.
#. The supervisor waits until every reset request that starts a flush has
   ended and all three domains acknowledge.
#. The ``sdram`` and ``pixel`` level is released.
#. When both of those acknowledges have fallen, the ``render`` level is
   released.

The order keeps the dispatcher in flush until ``slot_manager`` has left it, so
the dispatcher's next pass request never reaches ``slot_manager`` while it is
still dropping granted passes. A request or a reset that arrives during steps
3 and 4 starts a new flush at once afterwards.

The domains connect as follows.

- ``render_flush`` resets the dispatcher, the eight lanes, the read side of the
  stripe FIFO and the write side of the lane FIFOs.
- ``pixel_flush`` resets the read side of the lane FIFOs and tells the packer
  to end a die in progress with one FV and FAULT word.
- ``sdram_flush`` resets ``stripe_reader`` and the write side of the stripe FIFO,
  and tells ``slot_manager`` to drop its granted passes.

Flush registers
~~~~~~~~~~~~~~~

Behind its synchronizer, ``flush_domain`` gives each consumer a register of its
own (parameter COPIES), and the placer puts each register beside its
consumer. The ``sdram`` domain has three, for ``stripe_reader``,
``slot_manager`` and the stripe FIFO, and ``render`` and ``pixel`` have one
each. With a single synchronizer flop driving all three ``sdram`` consumers,
the flush net took 5.9 and 6.5 ns of routing to the reader on seeds 2 and 4 of
``make pnr`` at 832e2a0, against a period of 7.5 ns. The copies carry
``keep`` on their process, because Yosys merges equal registers and a
``keep`` on the signal alone does not stop it.

The extra register changes no outcome, for these reasons.

- The level comes from ``ctrl`` through two flops, so the clock in which a
  domain first sees it already varies by one clock. A level that arrives one
  clock later is one that the synchronizer could have given anyway, and every
  step of the supervisor waits for acknowledges, never for a clock count.
- The copies take the same input on the same clock and reset to 1 together,
  so every consumer sees the flush begin and end in the same clock, as it did
  on one net.
- The hold of four clocks is counted on a copy, the stage that the consumers
  see. The acknowledge therefore rises only after every consumer has read the
  flush for four clocks, and falls in the clock after the copies fall, exactly
  as it did with the synchronizer output before.

The packer takes ``pixel_flush`` through one more register of its own, which
the count does not see. Its flush starts and ends one pixel clock after the
copy, so it has read the flush for three clocks when ``seen`` rises, and has
left it by the clock in which ``seen`` falls, before the acknowledge has
crossed to ``ctrl``.

In simulation ``flush_domain`` stops the run when two copies differ or when
``seen`` is high before every copy has read high for four clocks. ``make
tb-top`` passed 39 of 39 (33 scenarios and 6 selftests) with the copies at
e9c9cf0. With the hold counted on the synchronizer output instead, in a copy
of the RTL, the check stopped ``reset_render`` at 750.6 µs (``acknowledged
after 3 clocks of flush`` in ``clocks.sdram_side``). A flush that starts with
the domain's own reset does not show the difference, because the
synchronizer and the copies leave reset together.

Stripe-sync timing
------------------

The packer samples ``stripe_sync_i`` through two flops and serves a rising edge
when it is primed and idle and rendering is enabled. Let clock 0 be the first pixel clock edge that
samples the pin high. The packer's word register holds the header word after
edge ceil(16N/15) + 3. ``lvds_tx`` registers the word once more beside the I/O
cells and the ODDR71B takes it on the next SCLK edge, so the header is loaded
into the serializers ceil(16N/15) + 5 pixel clocks after clock 0, and the time
from the pin to clock 0 varies by up to one pixel clock. The serializer's own
delay to the first bit is measured in the top-level testbench.

Pixel domain timing
~~~~~~~~~~~~~~~~~~~

The pixel domain is timed out of context at 107 MHz, a third above its 80 MHz.
Every run used ``yosys -p "read_slang <files> --top <top>; synth_ecp5 -top
<top> -json <top>.json"`` and ``nextpnr-ecp5 --85k --package CABGA554 --speed 7
--out-of-context --freq 107 --placer static --seed 1``.

============================  =======  =====  ======  ===========  ===========
Unit                          Commit   LUT4   DP16KD  Pixel clock  Render clock
============================  =======  =====  ======  ===========  ===========
packer                        a0b0770  1,573  0       135.2 MHz    —
out_stage (8 FIFOs, packer)   5744f37  2,216  16      108.9 MHz    167.5 MHz
packer                        2d8e48d  1,585  0       122.7 MHz    —
out_stage (8 FIFOs, packer)   2d8e48d  2,216  16      119.0 MHz    181.3 MHz
============================  =======  =====  ======  ===========  ===========

Between the two pairs of runs the reset nets left the FIFO flags and the
packer's flush, the FIFO's full and free flags moved into flops, and the
packer gained the cut-in-countdown frame.

The block RAM's clock-to-out of 5.05 ns is why the FIFO head sits in a fabric
register. With the RAM output feeding the gearbox directly, a wrapper of the
same eight FIFOs and the packer (not committed, before a0b0770) routed at
72.9 MHz.

In the whole design the packer must also stay near bank 6, or the placer pulls
it between the lane FIFOs and the LVDS pins. We placed the top at commit
b0bf31b (lanes on an idle bus, no SDRAM side or dispatcher) with seed 1, once
as it is and once with every cell of ``output_packer`` and ``serializer`` held
in the region X 1 to 45, Y 40 to 94 by a pre-place script
(``ctx.createRectangularRegion`` and ``ctx.constrainCellToRegion``).

==============  ============  ============
Clock           No region     Region
==============  ============  ============
pixel, 80 MHz   65.8 MHz      99.6 MHz
render, 75 MHz  86.1 MHz      85.7 MHz
rx, 125 MHz     129.2 MHz     133.8 MHz
==============  ============  ============

Without the region the pixel path ran from a lane FIFO head at X 89 to the
packer's word register at X 3, with 13 ns of routing. The floorplan must keep
that region or an equivalent one.

Simulation models
-----------------

``tb/prims/`` holds behavioural models of the clock and I/O cells that Yosys
ships only as black boxes: EHXPLLL, ECLKSYNCB, CLKDIVF, ODDR71B, IDDRX1F,
ODDRX1F and BB. It also holds the MULT18X18D model of the lanes. They
run in Icarus Verilog and in Verilator with ``--timing``. The PLL model counts
time in ns and stops with an error when the precision is coarser than 1 ps, so
a testbench compiles it with ``--timescale 1ns/1ps`` (Verilator) or after a
file that sets that timescale (Icarus). It measures the input period, starts
its outputs after eight steady input periods, raises LOCK 32 periods later,
drops it on RST, a stopped input or a step of more than 0.5%, and follows slow
drift. Phase steps and standby are not modelled. ODDR71B sends D0 first, one
bit on each ECLK edge.

The models are test infrastructure only. Synthesis reads the Yosys black boxes.
