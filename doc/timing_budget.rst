External interface timing budgets
=================================

Every external interface of the renderer is registered in its I/O cells. The
RGMII pins use IDDRX1F and ODDRX1F cells, the SDRAM pins use the I/O cell
flip-flops on ``sdram`` and a forwarded clock from an ODDRX1F on PLL B's
shifted output, and the nine LVDS pairs use ODDR71B serializers on one edge
clock. Timing at the pins is therefore set by the I/O cells, the clock
networks and the board, not by fabric routing.

nextpnr's ECP5 timing model gives the global and edge clock trees no delay
and does not time an I/O cell register against its pin, so the routed design
cannot supply a clock-to-pad or pad-to-register figure for these ports. We
build those figures from three sources:

- the ECP5 timing database of Project Trellis at speed grade 7, the one that
  nextpnr itself times with, for the I/O cell and buffer delays of the SDRAM
  pads (``IOLOGIC`` and ``PIO`` entries of ``timing/speed_7/cells.json``);
- assumed figures for the PHY, the SDRAM, the board and the parts of the
  device that the database does not model (clock network skew, jitter,
  output-to-output skew), each marked assumed;
- the routed design, for what it does fix.

The routed design fixes the following, and ``flow/io_budget.py`` checks each:

- every port of an interface is registered in an I/O cell of the expected
  mode, on the expected clock net, driven by the expected PLL output;
- the SDRAM register clock, the SDRAM pad clock and the RGMII transmit clock
  reach their I/O cells through a DCCA, that is on the primary network;
- the phase of the SDRAM pad clock and the frequencies, read from the routed
  PLL settings;
- the I/O type of the SDRAM pads, for which the database figures are looked
  up, and one I/O type, drive and slew rate on the six RGMII transmit pads;
- the routed delay from the stripe-sync pad to its first flip-flop;
- that the six RGMII transmit pads share one bank, and that the nine LVDS
  pairs share one bank, one edge clock from PLL C CLKOP and one divided clock
  from the CLKDIVF.

The check reads the figures below, compares every figure whose source is the
timing database with the database itself, computes each margin and fails on a
negative margin, a missing figure, a figure that differs from the database or
a port that is not registered as listed. It finds the database through
``TRELLIS_DB`` or beside ``ecppack``, as ``flow/pins.py`` does, and fails when
it cannot. It finds the pad of each port by the port net on the pad's B pin,
because nextpnr names a pad after its buffer cell, and the explicit BB cells
of the DQ pads after their instances (``pads.dq[0].pad``). ``make signoff``
runs it on every seed, gives its verdict for every seed in the run record and
copies the committed seed's table into it. The other seeds' tables stay in
the build folder (``build/signoff/<floorplan>/seedN/budget.md``).

Figures
-------

Times are in ns. A figure marked assumed is a board, PHY, SDRAM or device
figure that the board design or the named data sheet must confirm. None of
the assumed ECP5 figures has been checked against the data sheet here. The
database figures are those of its I/O type at the database's own load and
conditions, with no term for drive strength, slew rate or the board's load.

===================  ======================================================  =====  =====  ======  ====================================
Symbol               Figure                                                  Min    Max    Unit    Source
===================  ======================================================  =====  =====  ======  ====================================
rgmii_phy_valid      PHY data valid before and after RXC (TsetupT, TholdT)   1.2           ns      RGMII v2.0, delay in the PHY,
                                                                                                   assumed
rgmii_rx_board       RXD and RX_CTL trace mismatch against RXC                      0.2    ns      board, assumed
ddr_rx_setup         IDDRX1F setup at the pins, RXC on a PCLK pad, centered         0.5    ns      ECP5 family data sheet, assumed
ddr_rx_hold          IDDRX1F hold at the pins, same case                            0.5    ns      ECP5 family data sheet, assumed
rgmii_phy_skew       data against TXC skew that the PHY accepts (TskewT)            0.5    ns      RGMII v2.0, assumed
ddr_tx_skew          skew between ODDRX1F outputs of one type on one                0.3    ns      ECP5 family data sheet, assumed
                     primary clock in one bank
rgmii_tx_board       TXD and TX_CTL trace mismatch against TXC                      0.1    ns      board, assumed
oreg_output          I/O output register, clock to buffer (OREG)             1.109  1.109  ns      ECP5 timing database, speed 7
tsreg_output         I/O tristate register, clock to buffer (TSREG)          0.898  0.898  ns      ECP5 timing database, speed 7
oddr_output          ODDRX1F, clock to buffer                                0.861  0.865  ns      ECP5 timing database, speed 7
pad_output           output buffer to pad, SDRAM I/O type                    1.903  2.433  ns      ECP5 timing database, speed 7
pad_enable           buffer enable to pad, SDRAM I/O type                    2.158  2.783  ns      ECP5 timing database, speed 7
pad_input            pad to input register, SDRAM I/O type                   0.956  1.055  ns      ECP5 timing database, speed 7
ireg_setup           I/O input register setup (IREG)                                0.378  ns      ECP5 timing database, speed 7
ireg_hold            I/O input register hold (IREG)                                 0.285  ns      ECP5 timing database, speed 7
pll_output_skew      CLKOP against CLKOS of one PLL at I/O cells of banks           0.3    ns      ECP5 family data sheet, assumed
                     0 and 1, both on the primary network
pll_jitter           PLL output jitter, launch edge against capture edge            0.1    ns      ECP5 family data sheet, assumed
sdram_setup          SDRAM input setup (tIS, tDS)                            1.5           ns      SDRAM, 133 MHz CL3 grade, assumed
sdram_hold           SDRAM input hold (tIH, tDH)                             0.8           ns      SDRAM, 133 MHz CL3 grade, assumed
sdram_access         SDRAM access time from the clock at CL3 (tAC)                  5.4    ns      SDRAM, 133 MHz CL3 grade, assumed
sdram_output_hold    SDRAM output hold after the clock (tOH)                 2.7           ns      SDRAM, 133 MHz CL3 grade, assumed
sdram_clock_trace    SDRAM clock trace                                       0.3    0.5    ns      board, assumed
sdram_data_trace     DQ trace                                                0.3    0.5    ns      board, assumed
sdram_board          command and DQ trace mismatch against the clock                0.2    ns      board, assumed
lvds_output_skew     pair-to-pair skew of ODDR71B outputs on one edge               0.3    ns      ECP5 family data sheet, assumed
                     clock in one bank, package included
lvds_board           pair-to-pair trace mismatch on the board                       0.1    ns      board, assumed
lvds_cable           connector and cable pair-to-pair skew                          0.2    ns      board, assumed
lvds_window          comparator deskew window                                1             bit     requirements, one bit
sync_pulse           stripe-sync high time at the pin                        4             clock   Renderer specification,
                                                                                                   Stripe-sync and latency
sync_distortion      pulse width lost between the stage and the pin                 5.0    ns      board, assumed
sync_aperture        setup plus hold of the first synchronizer flip-flop            0.5    ns      ECP5 family data sheet, assumed
io_in_buffer         pad to fabric through the input buffer                         1.5    ns      ECP5 family data sheet, assumed
===================  ======================================================  =====  =====  ======  ====================================

RGMII receive
-------------

The PHY adds the RXC delay (RGMII-ID), so data arrive centered on both RXC
edges, and RXC runs on the primary clock network from its PCLK pad into five
IDDRX1F cells. The check requires those cells on the net of the RXC pad.

::

    setup margin = rgmii_phy_valid - rgmii_rx_board - ddr_rx_setup
    hold margin  = rgmii_phy_valid - rgmii_rx_board - ddr_rx_hold

With the figures above both margins are 0.5 ns. The hold margin is the one to
watch, because a primary clock delays RXC at the cells against the data. If
the data sheet's hold figure for this case exceeds 1.0 ns, the data need an
input delay (DELAYF) or the PHY a smaller RXC delay.

RGMII transmit
--------------

TXC leaves through an ODDRX1F of its own that drives 1 then 0, on the same
``tx`` clock net as the five data cells, and the PHY adds the TXC delay. The
FPGA must therefore put TXC and the data on the pins at the same time, and the
PHY accepts them up to TskewT apart in either direction.

===================  =========  ==================================================
Term                 ns         Source
===================  =========  ==================================================
rgmii_phy_skew       +0.5       RGMII v2.0, assumed
ddr_tx_skew          −0.3       assumed, see below
rgmii_tx_board       −0.1       board, assumed
skew margin          0.1
===================  =========  ==================================================

The six paths are alike in every figure that the design sets. Each is an
ODDRX1F (0.861 to 0.865 ns in the database) into an LVCMOS33 output at drive
8 and fast slew (1.903 to 2.433 ns), all in bank 2 on one ``tx`` net from
PLL A CLKOP through a DCCA. The check requires the six cells on that one net
through a DCCA, in one bank and with one I/O type, drive and slew rate. The
database gives the six paths the same delay, so ddr_tx_skew holds
only what it does not model: clock arrival across the bank and buffer to
buffer mismatch on one die. The routed design adds nothing, because no fabric
path reaches the pins.

The margin cannot be widened by the design. Both ends of the PHY's window are
0.5 ns, and every loss is a spread of unknown sign. A PLL phase on TXC, a
DELAYG on TXC or on the data, or the other clock edge moves TXC against the
data by a fixed amount, which adds to one side of the window what it takes
from the other, so the lesser side can only shrink. The margin grows only when
a figure does: the data sheet's output skew for this case in place of the
assumed 0.3 ns, a PHY whose own window is wider than TskewT, or a board
mismatch below 0.1 ns.

We also worked through moving the TXC delay from the PHY into the FPGA, with
TXC on a PLL A output shifted 90 degrees (2.0 ns) and the PHY's transmit delay
switched off. The PHY then needs 1.0 ns of setup and of hold at its pins
(RGMII v2.0, TsetupR and TholdR), and each side is 2.0 − ddr_tx_skew −
rgmii_tx_board − pll_output_skew − pll_jitter − 1.0 = 0.2 ns. The gain of
0.1 ns rests wholly on the assumed PLL skew and needs the PHY strapped
differently on the board, so we keep the PHY delay.

SDRAM
-----

Commands, addresses, DQM and write data leave from I/O cell flip-flops on
``sdram`` (PLL B CLKOP). The SDRAM clock pin is driven by an ODDRX1F on PLL B
CLKOS, which trails CLKOP by the shift φ, so the SDRAM samples each word on the
clock edge φ after it left. ``sdram_ctrl`` takes word 0 of a read burst into
the I/O input registers CAPTURE edges of CLKOP after the edge on which the
READ left, and the check reads CAPTURE and CL from ``rtl/sdram/sdram_ctrl.sv``
(4 and 3). The SDRAM drives word 0 tAC after its clock edge CL − 1 and holds
it tOH after edge CL. T is 7.5 ns.

Every time is counted from the CLKOP edge at the PLL. Both PLL B outputs reach
their I/O cells through the primary network, so the network's delay is common
to the launch of the SDRAM clock and to the capture of the read data, and to
the launch of a command and the SDRAM clock that samples it. It cancels in
every margin, and only the skew between the two outputs (pll_output_skew) and
the jitter remain. The clock pad and the data pads take opposite ends of the
database range, which covers their mismatch on one die and more.

The first word of a write that follows a read or an idle bus leaves through
the tristate register, because the DQ enable rises with it, and it reaches the
pad later than a word from the output register. It has a setup margin of its
own.

The terms of each margin, in ns, at φ = 3.1875 ns, with the margins as the
check prints them:

========================  ========  =======  ==========  =======  =======  =======
Term                      Source    Write    First word  Write    Read     Read
                                    setup    setup       hold     setup    hold
========================  ========  =======  ==========  =======  =======  =======
T                         routed                         +7.5
CAPTURE T                 RTL                                     +30.0    −30.0
(CL − 1) T, CL T          RTL                                     −15.0    +22.5
φ                         routed    +3.1875  +3.1875     −3.1875  −3.1875  +3.1875
oddr_output, clock pad    database  +0.861   +0.861      −0.865   −0.865   +0.861
pad_output, clock pad     database  +1.903   +1.903      −2.433   −2.433   +1.903
oreg_output               database  −1.109               +1.109
pad_output, data pad      database  −2.433               +1.903
tsreg_output              database           −0.898
pad_enable                database           −2.783
pll_output_skew           assumed   −0.3     −0.3        −0.3     −0.3     −0.3
pll_jitter                assumed   −0.1     −0.1        −0.1     −0.1     −0.1
sdram_board               assumed   −0.2     −0.2        −0.2
sdram_setup, sdram_hold   assumed   −1.5     −1.5        −0.8
sdram_clock_trace         assumed                                 −0.5     +0.3
sdram_access              assumed                                 −5.4
sdram_output_hold         assumed                                          +2.7
sdram_data_trace          assumed                                 −0.5     +0.3
pad_input                 database                                −1.055   +0.956
ireg_setup, ireg_hold     database                                −0.378   −0.285
margin                              0.309    0.170       2.626    0.281    2.022
========================  ========  =======  ==========  =======  =======  =======

T and φ come from the PLL B parameters of the routed netlist (``routed.json``),
and CAPTURE and CL from ``rtl/sdram/sdram_ctrl.sv``. Every margin moves by plus or minus φ, so the margins hold together
for φ from 3.017 to 3.469 ns (145 to 167 degrees), and the check prints that
window for the routed PLL settings. The first write word sets the start and
the read setup the end. The hold margins are wide, because both round trips
through the pads end at the same clock network that started them.

The pad clock moves in steps of 0.1875 ns, one eighth of the 666.7 MHz VCO
period. Two steps lie in the window:

===========  ========================  ==================  =================
φ            CLKOS_CPHASE, FPHASE      Read setup (ns)     First word setup
===========  ========================  ==================  =================
3.1875 ns    6, 1 (153 degrees)        0.281               0.170
3.375 ns     6, 2 (162 degrees)        0.094               0.358
===========  ========================  ==================  =================

``clock_reset`` sets 153 degrees, which leaves 0.170 ns on the thinner side
against 0.094 ns at 162 degrees. The best single shift would be 3.243 ns, with
0.226 ns on both sides.

Earlier budgets
~~~~~~~~~~~~~~~

This note and the SDRAM note used to keep two budgets for the same pads, with
different windows. The SDRAM note's budget, from the same database
figures, gave 2.88 to 3.47 ns. This note's gave 3.20 to 4.10 ns, from four
lumped device figures that were never checked: 2.5 to 4.5 ns from the PLL edge
to an output pad, and 0.0 and 1.5 ns setup and hold at an input pad, both
counted from the PLL edge. Both held the primary network's delay, and the read
hold took the least of the first against the most of the second. The spread
between the least and the most network delay was thus charged against the
read hold, though launch and capture share one PLL and one kind of network.
That made the read hold 0.175 ns at 162 degrees. Counted
once, as above, the read hold is 2.210 ns at 162 degrees and 2.022 ns at 153
degrees, and the thin sides are the read setup and the first write word.

==========================  ==============  ================  ================
Margin (ns)                 Lumped figures  Database figures  Database figures
                            162 degrees     162 degrees       153 degrees
==========================  ==============  ================  ================
write setup                 1.175           0.497             0.309
first write word setup      not computed    0.358             0.170
write hold                  2.625           2.439             2.626
read setup                  0.725           0.094             0.281
read hold                   0.175           2.210             2.022
==========================  ==============  ================  ================

The lumped column is the check's output at 8b19a92 (``make signoff``, every
seed). The database columns are the arithmetic of the table above, and the
check gives the same figures on its self-test netlist
(``tests/cases/signoff/io_case.py``) at either phase.

What does not widen the window
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sum of the first write word's setup and the read setup is 0.452 ns
whatever φ is, because one shift sets both the SDRAM clock against the
commands and the read data against the capture clock. We weighed the
following and took none of them here:

- An input delay on the DQ pads (DELAYG). nextpnr-ecp5 0.11.1 accepts it and
  packs it with the input and output registers into one SIOLOGIC. It delays
  the read data, which shortens the read setup, the side that binds.
- An output delay on the SDRAM clock pad (DELAYG with OUTDEL). nextpnr packs it
  after the ODDRX1F, so φ could be set finer than the PLL step. The timing
  database has no figure for the delay cell, so its delay and spread would be
  assumed, and at best it gains 0.056 ns, the distance from 3.1875 ns to the
  best shift.
- The falling edge of CLKOP for the read data. The input register then takes
  word 0 half a period later and hands it to ``sdram_ctrl`` on the same edge
  as now, so CAPTURE stays 4. The write hold and the read hold bind, and the
  best step (φ = 5.4375 ns, CPHASE 7, FPHASE 5) leaves 0.377 ns on the write
  hold and 0.522 ns on the read hold. nextpnr packs a falling-edge input
  register beside the rising-edge output and tristate registers (CLKIMUX INV,
  CLKOMUX CLK), but it still times the net out of that register from the
  rising edge, so the half-period path to ``sdram_ctrl`` would be checked
  against a whole period. The testbench's shortest SDRAM round trip (3.1 ns)
  also lies below the 3.11 ns that this shift needs in simulation. It is the
  next step for these margins once that path has a bound of its own.
- A capture clock of its own, a PLL B output between CLKOP and CLKOS. It
  separates the read window from the command window, and each could then
  be centered with about 1 ns a side. It adds a clock domain between the
  input registers and ``sdram_ctrl``, which ``sdram_ctrl``, the top level, the
  crossing check and the PLL plan would all have to take in. It is the way to
  widen these margins further.

The DELAYG and falling-edge cases were placed and routed with nextpnr-ecp5
0.11.1 in a probe of PLL B, the ODDRX1F clock pad and one DQ pad with its
three registers on their own pins. The probe is not in the repository.

LVDS pair-to-pair skew
----------------------

Pair k carries bits 7k to 7k + 6 of each word and the clock pair carries
1100011, all serialized by ODDR71B cells in bank 6 on one ECLKSYNCB output
and one CLKDIVF output. The comparator deskews each pair by up to one bit,
so the skew between any two of the nine pairs must stay below one unit
interval. The unit interval is half the edge clock period, 1.786 ns at the
routed 280 MHz.

::

    skew margin = lvds_window UI - lvds_output_skew - lvds_board - lvds_cable

The margin is 1.186 ns. No fabric path reaches the pins, because the check
requires every pair in a serializer on the shared clocks, so the routed design
adds no skew of its own to this sum.

Stripe-sync input
-----------------

``stripe_sync_i`` is asynchronous to the pixel clock and is sampled through
``sync_bit`` in the packer. Its pulse must be seen, and the path to the first
flip-flop must stay below one pixel period like every other crossing. The
pixel period P is 12.5 ns, from the routed PLL C and CLKDIVF settings.

::

    pulse margin = sync_pulse P - sync_distortion - P - sync_aperture
    path margin  = P - routed pad-to-flip-flop delay - io_in_buffer - sync_aperture

The pulse margin is 32.0 ns. The path margin takes the routed delay from the
run's timing report, so it exists only per run. A pad-to-flip-flop delay below
10.5 ns meets it.

Routed results
--------------

The latest routed result is ``make pnr`` at 5db08e3 with ``make signoff`` on
seed 3, the committed seed (``runs/2026-12-22-5db08e3-lanes``). The check
passes on every seed. Only the stripe-sync path margin takes a routed delay,
so every other margin of the committed seed is the arithmetic above: RGMII
receive 0.500 ns, LVDS 1.186 ns and stripe-sync pulse 32.000 ns besides the
table below. The stripe-sync pad reaches its first flip-flop in 4.474 ns on
seed 3, a path margin of 6.026 ns (4.313 ns at 4740323). The record holds the committed seed's table
only, so the path margins of the other seeds are not given here. Release 1.0
was judged on the routing of 4764170 with seed 2, where the pad reached its
flip-flop in 4.898 ns (``runs/2026-12-21-4764170-lanes``), and the run at
af76bf2 gave the same margins on seed 1 with the pad at 4.558 ns
(``runs/2026-12-21-af76bf2-lanes``).

The database figures first ran at commit 3ad9791, whose RTL, constraints and
flow are those of 606f146, on seeds 1 and 2 (``make pnr SEEDS="1 2"`` at
606f146 and ``make signoff SEEDS="1 2"`` at 3ad9791,
``runs/2026-12-21-3ad9791``). The 8b19a92 run before it used the lumped
figures.

==========================  =======================  =======================  =======================  =======================
Margin (ns)                 8b19a92, seed 1          3ad9791, seeds 1 and 2   af76bf2, seed 1          4764170, seed 2
==========================  =======================  =======================  =======================  =======================
RGMII transmit skew         0.100                    0.100                    0.100                    0.100
SDRAM write setup           1.175                    0.309                    0.309                    0.309
SDRAM first write word      not computed             0.170                    0.170                    0.170
SDRAM write hold            2.625                    2.626                    2.626                    2.626
SDRAM read setup            0.725                    0.281                    0.281                    0.281
SDRAM read hold             0.175                    2.022                    2.022                    2.022
SDRAM window                3.200 to 4.100 ns        3.017 to 3.469 ns        3.017 to 3.469 ns        3.017 to 3.469 ns
routed pad clock shift      3.375 ns (162 degrees)   3.1875 ns (153 degrees)  3.1875 ns (153 degrees)  3.1875 ns (153 degrees)
stripe-sync path            5.957                    5.957 and 5.768          5.942                    5.602
==========================  =======================  =======================  =======================  =======================

In the routed design of 3ad9791 nextpnr times the 32 nets from the DQ input
registers to ``sdram_ctrl`` on ``sdram_clk``, 1.31 to 2.71 ns on seed 1, so
the read data path beyond the pads is covered by the clock's own timing.
