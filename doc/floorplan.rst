Floorplan
=========

The LFE5U-85F is a grid of tiles, X to the right and Y down, with the logic
tiles from row 2 to row 93. Its block RAM and multiplier sites lie in rows
that run across the whole array. nextpnr's device database gives these rows:

================  ==================  ===========================
Sites             Rows (Y)            Sites a row
================  ==================  ===========================
DP16KD            22, 46, 70, 82      52, from X 4 to X 120
MULT18X18D        10, 34, 58          52, from X 4 to X 119
================  ==================  ===========================

The renderer's eight lanes take about four fifths of the logic cells and of
the flip-flops (50,586 of 61,763 TRELLIS_COMB cells and 44,586 of 53,276
flip-flops). Each lane holds 19 block RAMs, 11 multipliers, 6,232 to 6,578
TRELLIS_COMB cells and 5,501 to 5,639 flip-flops. Its largest unit is the
distance transform, with 3,130 to 3,160 TRELLIS_COMB cells and 3,236
flip-flops. ``make unit-cells`` counts the cells of every lane and unit by
instance path in the netlist of ``make synth``, packed by nextpnr as ``make
pack`` does, and writes them to ``build/flow/unit_cells.txt``. It fails if a
lane or one of its units matches no cell. The packer adds a carry cell
wherever a carry chain is fed in or out from logic, and such a cell is
counted with the chain that it joins. A cell that synthesis names after a
net of the top level is counted outside the lanes. The figures are from
``make unit-cells`` at 9044e72, whose RTL is that of d9bf9a3, with the second
edge-brightness set. With one set (``make unit-cells`` at e9a19c9, in the
release 1.1 run) a lane had 13 block RAMs, 5,741 to 6,041 TRELLIS_COMB cells
and 5,173 to 5,363 flip-flops, and the distance transform 2,773 to 2,796
cells and 2,939 flip-flops.
The output packer and its serializers are pulled to the bank 6 LVDS pins on
the left edge, and mac_rx to the bank 2 RGMII pins.

Variants
--------

``flow/floorplan.py`` runs as nextpnr's pre-place script. The make variable
``FLOORPLAN``, which ``flow/pnr.sh`` passes on in the environment, selects one
of two floorplans:

- ``files`` holds only the output packer and the receive MAC, and lets the
  placer spread the lanes over the array beside the hard rows.
- ``lanes`` also fixes each lane's block RAMs and multipliers to its own
  share of the hard rows.

The default is ``lanes``, which gave the better worst-seed figure on every
clock in the comparison below.

Regions
-------

A cell joins a region by its instance path, or else by the RTL file in its
``src`` attribute, because synthesis names some flip-flops after the net that
feeds them. At commit 1815450 the packer's registered flush was named after
the supervisor's synchronizer, escaped the output region and was placed at
X 109, which left the pixel clock at 76 and 78 MHz on two of four seeds.

================  ==================  ============  =================================================
Region            Tiles (X, Y)        Variants      Cells
================  ==================  ============  =================================================
output_region     1 to 45, 40 to 94   both          ``output_packer`` (eight lane FIFOs and the
                                                    packer) and ``serializer`` (ODDR71B cells), and
                                                    any cell from ``rtl/output/``
receive_region    98 to 125, 30 to    both          ``receive`` (mac_rx), ``rgmii_receive``,
                  62                                ``request_fifo`` and the write side of
                                                    ``download_fifo``, and any cell from
                                                    ``mac_rx.sv`` and ``rgmii_rx.sv``
================  ==================  ============  =================================================

The output region covers the bank 6 pins of the LVDS pairs (rows 47 to 83 of
the left edge) and the block RAM rows beside them, which hold the 16 RAMs of the
lane FIFOs. Without it the placer put the packer between the lane FIFOs and the
pins, and the pixel clock reached only 54 to 67 MHz on four seeds at commit
3f63e60 (``runs/2026-12-21-e4725ea``). The receive region keeps mac_rx beside the
bank 2 RGMII pins and the write side of its FIFOs, because its frame decision
depends on the download FIFO's full flag. The download FIFO's write side is
named by its registers (``wr_bin``, ``wr_gray``, ``rd_pointer_sync`` and the
rest), because its ``wr_pointer_sync`` runs on the read clock, and it joined
the region at cb633f1.

The region was X 80 to 125, Y 1 to 60 until e88e441. In it mac_rx spread over
X 84 to 119, and RXC missed at 119.5 MHz on seed 4 at 832e2a0 and at
113.95 MHz on seed 3 at 3a112c1, each time on the path from mac_rx's
download_write register through slot_free into the load enable of the 36
download_entry registers, with 6.6 and 7.0 ns of routing. Synthesis names that
register after the download FIFO's pointer net, but its source file already
held it in the region. The narrower region, where the solver put most of
mac_rx, raised the worst RXC seed to 130.5 MHz and met every clock on all four
seeds (``make pnr signoff`` at e88e441, ``runs/2026-12-21-e88e441-lanes``).

Lane grid
---------

The lanes take a grid of four columns by two bands. The script reads the
hard sites from nextpnr's device database and places the column edges so
that each column holds a quarter of the sites of every multiplier row. The
upper band takes the first four hard rows and the lower band the other three.
A lane's 11 multipliers go to the multiplier row nearest the middle of its
band, and its 19 block RAMs to the block RAM row nearest that, both inside
the lane's column and in name order, which keeps each sub-unit's blocks side
by side. The 13 sites of that row's share take the first 13, and the other
six go to the band's second block RAM row, filled from the right end of the
column (``flow/floorplan.py`` since b421ce9). Lanes 0 to 3 sit in the upper band from left to right, and lanes 4
to 7 below them.

=======  =============  ===============  ==================  ==============
Lanes    X              Block RAM rows   Multiplier row      Sites a row
=======  =============  ===============  ==================  ==============
0 to 3   1 to 31,       22, then 46      34                  13 and 13
         32 to 60,
         61 to 91,
         92 to 126
4 to 7   as above       70, then 82      58                  13 and 13
=======  =============  ===============  ==================  ==============

The lane logic and the dispatcher are left to the placer. The fixed blocks
pull each lane's logic to its own column and band, and the eight lane buses
pull the dispatcher between them, as the placement picture of 832e2a0 shows.
With one edge-brightness set a lane had 13 block RAMs and filled its first
row's share exactly. With two it has 19, and the six in the second row sit at
the right end of the column, so the left ends of rows 46 and 82 stay free for
the 16 RAMs of the lane FIFOs in the output region. The region check at
6068ad1 gave 19 of 26 sites a lane and 16 of 57 for the output region.
The SDRAM controller, the slot manager, the register bridge, mac_tx and the
crossings float as in ``files``.

Two lane floorplans with more regions did not finish placement, because
nextpnr's static placer does not see regions until it legalises. Its strict
legaliser searches outward from each cell's analytic position, and a cell that
the solver left far from its region takes an ever wider search and rips up
the cells already placed there, which then search again.

- Every lane's logic held in a region of its column and band (X as above,
  Y 1 to 52 and 53 to 94), with a dispatcher region of 20 by 16 tiles at
  X 52 to 71, Y 42 to 57. Strict legalisation of the 65,063 cells had not
  ended after 22 minutes on any of the four seeds (``make pnr
  FLOORPLAN=lanes`` at bb50391), and the runs were stopped.
- The fixed lane blocks with only the dispatcher region (X 54 to 73, Y 38 to
  53). Strict legalisation had not ended after 12 minutes on any seed
  (``make pnr FLOORPLAN=lanes`` at 182beb2), and the runs were stopped.

A region therefore only suits cells that the solver already places near it,
such as the packer beside its LVDS pins.

An SDRAM region did legalise, but it made every clock worse. It held
``sdram_ctrl`` with its write buffer, ``stripe_reader``, ``slot_manager`` and
the ``sdram`` flush registers (5,745 cells) in X 60 to 125, Y 1 to 42, over
the SDRAM pins of the top edge, where the solver already puts most of them.
Placement took as long as without it. We ran it beside the lane floorplan of
cb633f1 on the same netlist (``make synth`` at e9c9cf0, ``flow/pnr.sh``
seed 1, the region added in a copy of the script), and it is not used.

==========  =========  ===========
Clock       lanes      SDRAM region
==========  =========  ===========
sdram       132.3      122.8
RXC         131.5      133.5
render      93.5       86.4
pixel       106.5      103.8
tx          152.4      134.4
ctrl        109.4      113.8
==========  =========  ===========

Both misses of the ``sdram`` clock run inside ``slot_manager``'s frame
decision, from the link reset synchronizer (lanes) and from the download FIFO
head (region), so the region did not reach the cause. It also covers the hard
rows of lanes 2 and 3, and render and tx fell with it, which we did not
trace further.

Comparison
----------

Both floorplans were placed and routed on the same netlist, four seeds each,
side by side (``make pnr signoff FLOORPLAN=files`` at bb50391 and
``FLOORPLAN=lanes`` at 832e2a0, ``runs/2026-12-21-bb50391-files`` and
``runs/2026-12-21-832e2a0-lanes``). The table gives the worst of the four
seeds, in MHz for the clocks and in ns of slack for the unit paths.

==========================  =======  =======  =======
Figure                      Target   files    lanes
==========================  =======  =======  =======
render                      75       71.3     85.7
pixel                       80.01    93.5     102.4
sdram                       133.33   119.5    122.4
RXC                         125      116.7    119.5
tx                          125      142.0    149.0
ctrl                        50       97.6     105.6
hold violations             0        0        0
dispatcher to lane slack             8.32     9.44
lane to packer slack                 9.29     8.81
seeds meeting every clock            seed 2   seed 3
==========================  =======  =======  =======

The lane floorplan raised the worst seed of every clock, and render passes
on all four seeds. The lane-to-packer slack fell by 0.5 ns, because lanes 6
and 7 sit at the right edge, far from the lane FIFOs. nextpnr does not time
the 280 MHz edge clock. The remaining misses are in the floating SDRAM side
and in mac_rx, and the record gives their paths.

With a flush register for each ``sdram`` consumer and the download FIFO's
write side in the receive region, ``make pnr signoff`` at 3a112c1 met every
clock on seeds 1, 2 and 4, and the worst seed reached 139.5 MHz on ``sdram`` and 95.5 MHz on
render (``runs/2026-12-21-3a112c1-lanes``). RXC still missed on seed 3
(114.0 MHz), in mac_rx's download output stage. With the narrower receive
region of e88e441 every seed met every clock, and the worst seeds reached
139.1 MHz on ``sdram`` and 130.5 MHz on RXC (``runs/2026-12-21-e88e441-lanes``).

The sign-off run at af76bf2, with the floorplan of e88e441 and a change to
mac_rx only, again met every clock with no hold violation on all four seeds
(``runs/2026-12-21-af76bf2-lanes``). The worst seed reached 86.0 MHz on
render, 99.2 on pixel, 141.4 on ``sdram``, 136.2 on RXC, 138.4 on tx and 105.9
on ctrl, and the unit paths kept 8.30 ns (dispatcher to lane) and 8.81 ns
(lane to packer) of slack.

The release commit fb5abb1 changes only the MDC divider after af76bf2. Its
``make pnr`` met every clock on seeds 2, 3 and 4 and missed ``sdram`` on seed 1
(130.53 MHz) in the slot manager's frame decision, so seed 2 became the
committed seed (Sign-off runs). Over seeds 2 to 4 the worst figures are 94.6
MHz on render, 102.5 on pixel, 140.0 on ``sdram``, 151.4 on RXC, 140.8 on tx
and 99.0 on ctrl, and the unit paths kept 8.89 ns and 8.75 ns of slack
(``runs/2026-12-21-4764170-lanes``, whose routing equals that of the release
run on every seed).

Render clock spread
-------------------

The render clock fell on every seed between ``make pnr signoff`` at e88e441
(96.5 to 101.6 MHz) and at af76bf2 (86.0 to 95.4 MHz), although only the RTL
of ``mac_rx`` differs between the two netlists
(``runs/2026-12-21-e88e441-lanes``, ``runs/2026-12-21-af76bf2-lanes``). We
read the worst render paths from the routed netlists of both runs and of the
``pnr`` stage of ``make full`` at fb5abb1, whose RTL differs from af76bf2 only
in the MDC divider of ``mdio_master``. That stage failed because the
``sdram`` clock missed on seed 1, which does not bear on the render paths.
The paths were traced with nextpnr's routed net delays and the cell delays of
its own path reports. The trace gives nextpnr's worst render path on every
seed below to within 0.001 ns.

The worst render path of every seed lies in the dispatcher. It starts at a
``head_edges`` register and runs through the carry chains of the record length
check (``record_words`` against ``band_left``), which the latest paths leave
at 4.2 to 4.7 ns. The consume decision that follows drives the enables of the
head and tail registers and the write data of the ``gate`` RAM. These paths lie inside
X 69 to 85, Y 37 to 56 on every seed, and routing makes up 6.6 to 7.9 ns of
each. The lanes' worst paths reach 9.6 to 10.3 ns in all three netlists.

============================  ==============  ==============  ==============
Seeds 1 to 4                  e88e441         af76bf2         fb5abb1
============================  ==============  ==============  ==============
render (MHz)                  96.5 to 101.6   86.0 to 95.4    94.6 to 99.8
head register enables (ns)    8.6 to 9.6      10.3 to 11.6    9.4 to 10.6
gate RAM write data (ns)      9.8 to 10.4     10.3 to 10.7    9.8 to 10.4
lanes, worst (ns)             9.8 to 10.1     9.7 to 10.3     9.7 to 9.9
nets after the length check   4               7               6
their delay (ns)              4.0 to 4.9      5.8 to 7.1      5.3 to 6.4
worst path, seeds             gate RAM 1-4    enables 1-3,    gate RAM 1-2,
                                              gate RAM 4      enables 3-4
============================  ==============  ==============  ==============

The times are arrival times, the latest of each group of endpoints on a seed,
and each cell gives the range over seeds 1 to 4 of ``make pnr`` at that
commit. The nets after the length check are those of the latest path to a
head register enable.

The dispatcher's RTL is the same in all three netlists, but synthesis mapped
the consume decision differently each time. At e88e441 it sits in one slice
(a LUT4 with a PFUMX and an L6MUX21) followed by two LUT4s, so four routed
nets follow the carry chain. At af76bf2 the same decision is a chain of LUT4s
in separate slices with seven routed nets, and at fb5abb1 it has six. Each
extra net costs about 0.6 ns, so at af76bf2 the head register enables arrive
about 2 ns later than at e88e441, and they became the worst path on most
seeds. The rest of the netlist changed too. Against e88e441, af76bf2 has 108
fewer LUT4 and 4 fewer L6MUX21, and fb5abb1 has 251 more LUT4 and 70 more
L6MUX21 than af76bf2 (``make synth``).

The placement did not move as a whole. On every seed of the three netlists the
mean position of the dispatcher's logic cells lies at X 75.2 to 78.9 and
Y 45.1 to 46.5, with a standard deviation of about 12 tiles in X and 9 in Y.
``mac_rx`` stays in the receive region with 90% of its cells at X 100 or more,
and 90% of the dispatcher's cells lie at X 90 or less. nextpnr's estimate
after placement (64.5 to 79.9 MHz) does not order the seeds as routing does.
Seed 3 at af76bf2 had the best estimate of its run and the worst routed
figure.

To separate the netlist from the seed, we placed the ``make synth`` netlist
of af76bf2 on seeds 5 to 8 and that of e88e441 on seeds 5 and 6 with
``flow/pnr.sh`` (``runs/2026-12-21-af76bf2-seeds``). Every seed met every
clock with no hold violation, and the two netlists did not overlap on any
seed.

==========  ==========  ==============  ==========================
Netlist     Seeds       render (MHz)    head register enables (ns)
==========  ==========  ==============  ==========================
e88e441     1 to 6      95.9 to 101.6   8.6 to 9.6
af76bf2     1 to 8      86.0 to 95.4    10.3 to 11.6
==========  ==========  ==============  ==========================

Within one netlist the seed moves the render clock by up to 9.4 MHz, but the
head register enables stay inside a band of 1.3 ns that is 0.7 ns from the
other netlist's band. The worst path of af76bf2 ends in a dispatcher register
enable on seven of its eight seeds.

The spread therefore follows the mapping of the dispatcher's consume decision,
which changed with each of the two RTL changes, neither of them in the
dispatcher. It does not come from ``mac_rx``'s logic, which no render path
touches, nor from a move of the placement. The following remains open:

- Which synthesis step remaps the dispatcher was not traced. ``synth_ecp5``
  maps the whole flattened design in one ``abc9`` run, which would let a
  change in one unit alter the mapping of another, but this was not shown.
- The spread between seeds of one netlist (86.0 to 95.4 MHz at af76bf2) comes
  from the routing of the same seven nets, 4.4 to 5.7 ns on seeds 1 to 4, and
  was not traced further.

Length check registered ahead
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

To take the mapping out of the render clock, the dispatcher now registers its
record length check a clock ahead. Two flags sit beside ``band_left``:

- ``band_empty`` is set while ``band_left`` is zero.
- ``record_past`` is set while the head word, read as a polygon header, needs
  more words than ``band_left`` (``record_words > band_left``).

Both are written from the values that the head registers and ``band_left``
take on the next clock. A consume refills the head from the tail or the
stripe and is the only change of ``band_left``, so the next values are known
from the state, the tail and the stripe word. The carry chains now end in
``record_past``, and the consume decision reads two flip-flops. The gate RAM
entry is chosen by the state alone, since it is written only with
``append``, so the check no longer reaches the RAM write data either. From a
state with matching flags, every output of the dispatcher is the same as
before, cycle for cycle. Synthesis of the dispatcher alone gives 818 LUT4, 126
PFUMX, 17 L6MUX21, 71 CCU2C and 768 flip-flops, against 863, 148, 22, 67 and
766 before.

We timed the dispatcher alone with ``flow/ooc.sh dispatcher 100`` on seeds 1
to 3, at 36c77ca and at 165e7d9. The levels are the cells on nextpnr's worst
path.

=====  ===========  =====================  ===========  =====================
Seed   36c77ca      levels                 165e7d9      levels
=====  ===========  =====================  ===========  =====================
1      111.7 MHz    10 CCU2C, 3 LUT4,      135.9 MHz    3 LUT4, 4 PFUMX
                    PFUMX, L6MUX21
2      103.1 MHz    10 CCU2C, 4 LUT4,      127.6 MHz    4 LUT4, 2 PFUMX
                    PFUMX, L6MUX21
3      101.6 MHz    10 CCU2C, 3 LUT4,      135.0 MHz    4 LUT4, 2 PFUMX
                    PFUMX, L6MUX21
=====  ===========  =====================  ===========  =====================

At 36c77ca every worst path starts at ``head_edges`` and ends in a head
register enable or the gate RAM. At 165e7d9 no worst path holds a carry
chain. On seeds 1 and 2 it is the sender, from the gate read address through
the distributed RAM and the lane full check back to the read address (7.4 and
7.8 ns).
On seed 3 it is the band marker check, from ``head_word`` through the compare
with ``band`` into the gate RAM write enable (7.4 ns). The marker compare is
now the deepest input of the consume decision and was left as it is.

The whole device, placed and routed by ``make pnr`` on seeds 1 to 4, gave the
render clock below. The RTL of 4764170 has the dispatcher of 36c77ca, and
4740323 has that of 165e7d9 with the slot manager and ``mac_rx`` changes of
the same commit (``runs/2026-12-22-4740323-lanes``).

=============  ===================================  ==========================================
Netlist        render (MHz), seeds 1 to 4           worst render path
=============  ===================================  ==========================================
4764170        99.75, 96.56, 98.09, 94.58           dispatcher length check into the head
                                                    register enables or the gate RAM
4740323        96.00, 99.24, 98.54, 100.25          seeds 1 and 4: lane 3, ``dist_valid``
                                                    through ``pixel_bank`` to an edge table
                                                    enable (8.6 and 8.2 ns of routing);
                                                    seeds 2 and 3: the band marker check
                                                    into the gate RAM write enable
5db08e3        98.01, 91.56, 99.46, 102.53          seeds 1, 2 and 4: lane 3's scan
                                                    converter, from the lane bus or its
                                                    input FIFO into the decoder; seed 3:
                                                    the band marker check
=============  ===================================  ==========================================

The spread over four seeds narrowed from 5.2 to 4.3 MHz and the worst seed
rose from 94.6 to 96.0 MHz. No render path of 4740323 or 5db08e3 holds the
length check, so its mapping no longer sets the render clock. At 5db08e3,
whose only change is in mac_rx, the spread widened again to 11.0 MHz, with
lane 3's scan converter placed away from the dispatcher on seed 2. The worst lane path
of seeds 1 and 4 crosses the die twice, because the profile unit's bank
logic is placed away from the edge table that its lane's block RAM share
fixes; this was not changed.

The change is checked in three ways:

- Simulation assertions in the dispatcher compare each flag with the
  expression that it replaces on every clock after the first reset. In a copy
  with ``>`` in place of ``>=`` in the consume update of ``record_past``, the
  assertion stopped ``one_stripe`` and ``format_error`` of the top-level
  testbench.
- ``formal/dispatcher/run.sh`` proves the two assertions and a miter of the
  dispatcher against its version at 36c77ca, with sby, smtbmc and
  k-induction, and all of it passed at 55711fc. The miter has a gate of 4 entries (``GATE_LOG2`` 2), and with
  ``small full`` as the second argument the script also proves it with the
  full gate of 128 entries, which takes about 15 minutes. Both versions start
  from the same state, whatever it is, with the two flags set from
  ``band_left`` and ``head_edges``, and reset is free on every clock. Every
  register that both versions have, every gate entry and every output stay
  equal. The script then runs a bounded check of 40 clocks (``abc bmc3``) on
  two planted copies and requires a counterexample from each: the ``>`` above,
  which fails both the assertion and the miter, and a polygon header sent to
  the lanes of the previous record (``append_lanes = dest``), which fails the
  miter's gate entries.
- The 42 top-level tests pass at 165e7d9.

The miter compares every shared register so that one step of induction
closes it. A first miter compared only the outputs, from the all-zero state,
and was left to ``abc pdr``. It proved the 4-entry gate once in 2 minutes, did
not finish a second run of the same model in 35 minutes, and ran out of its
50 minutes on the 128-entry gate.

Before the first reset the flags can disagree with ``band_left``, and on that
reset clock the two versions can then write different words into the gate
RAM. Such a word reaches the bus only while ``bus_valid`` is low, so the
proof starts from matching flags and does not cover the clocks up to the
first reset.

Capacity check
--------------

Before it constrains or fixes a cell, the script counts the cells of every region by
type against the sites inside its rectangle and stops nextpnr if a region is
over-full. Regions overlap, so a region can fit alone and still overfill a
tile shared with its neighbour. The check therefore applies Hall's condition
for every subset of regions and every cell type: the cells of the subset must
fit in the sites of the union of its rectangles. Fixed blocks are checked the
same way, against the sites of their row share. Only subsets of regions that
overlap one another are checked, and tiles are grouped by the regions that
cover them, so the check takes a fraction of a second.

======================================  ===========
Cell type                               Fill limit
======================================  ===========
TRELLIS_COMB, TRELLIS_FF, TRELLIS_RAMW  80%
DP16KD, MULT18X18D, ALU54B              100%
======================================  ===========

The logic limit leaves room for the slices' shared clock, reset and enable,
and for the placer's spreading. The table of every region goes to
``floorplan.txt`` beside the nextpnr log. An over-full region stops nextpnr
with exit code 125, as seen with the lane floorplan when the block RAM limit
was lowered to 90% in a copy of the script. The same check runs
on both variants in ``make pack``, on the packed design, so that a unit grown
on another branch shows up in CI and not first in place and route.
``make floorplan-check`` runs the check on ``tests/cases/floorplan/fits.json``,
which must pass, and on ``overfull.json``, in which every region fits alone and
only the union of three is over the limit, which must fail.

Fixed sites
-----------

Pins, banks and the oscillator's PLL input pad come from ``flow/pins.py`` and
are listed in ``doc/pins.txt``. nextpnr places PLL C at the lower left corner
(``EHXPLL_LL``), next to the oscillator pad and the bank 6 edge clock, and
PLLs A and B where their loads pull them. The clock plan gives the sites seen
in the routed design.

Placement
---------

Each place and route record under ``runs/`` has a picture of the placement of its
committed seed, drawn by ``flow/placement_png.py`` from the routed netlist.
Every tile takes the colour of the unit with most cells in it, with each lane
in its own colour. The regions and the fixed block rows of the lanes are
outlined, and a legend names the colours.
