Scan converter
==============

``scan_converter`` turns the bus words of one lane into the mask stream of the
specification, section Scan conversion. Every enabled piece is walked one edge
code per clock, and two edge engines toggle crossings into a band buffer of
32 rows by W + 72 columns. The engines split the rows by parity, so engine 0
draws the even band rows and engine 1 the odd ones, and each takes one
crossing per clock. Both buffers of a double buffer hold the two parities in
their own block RAMs, so band b + 1 is drawn while band b is read out. A pixel
of the band buffer has four bits (parity, edge, layer and edge group). The
readout forms the inside and layer bits by a prefix XOR along each row, takes
the edge and edge-group bits of the pixel itself and clears every word after
its last read.

==================  =============================================================
Module              Job
==================  =============================================================
``scan_fifo``       input FIFO, 512 × 34 in one block RAM, first-word fall-through
``scan_decoder``    pass words, layer map, band claims, polygon walk, row clip,
                    parity split
``scan_engine``     segment queue, crossing walk, window clip, read-modify-write
``scan_plane``      one 1,024 × 24 plane, inferred block RAM
``scan_readout``    prefix XOR, clear-on-read, output queue, pass values, dense
==================  =============================================================

Drawing
-------

The decoder reads the FIFO head. The eight pass start words P0 to P7 fill the
draw-side pass registers, and from them the window width, the band count
B = ceil((L + 72)/32) and the window column of every zone start are kept in
registers.

====  ===================================  ==================================
Word  Bits taken                           Register
====  ===================================  ==================================
P0    15:0, 21:16, 22, 23                  L, S/64, bank, two-set bit
P1    21:0                                 cv0, cv1
P2    21:0                                 cv2, cv3
P3    21:0                                 cv4, ch0
P4    21:0                                 ch1, ch2
P5    21:0                                 ch3, ch4
P6    15:0, 16                             pass number, slot
P7    15:0, 31:16                          layer enable and layer group per tag
====  ===================================  ==================================

A ninth word of kind 3 in a row is ignored. The layer map of P7 applies to every piece of the pass. A pass start
waits at the FIFO head while a band is open, so the previous pass has been
drawn completely when the new map is written, even though its last band may
still be read out.

A band start claims the next free buffer and computes the rows that the band
shows, min(32, L + 72 − 32b). A polygon header sets the vertex and looks up
its tag's enable and group bits, and each edge code then moves the vertex by
one code per clock.

A vertical or diagonal code becomes one segment, stored by its top row, its
crossing column there and its column step per row. The decoder clips the
segment to the band rows, moves its column to row 0 when it starts above the
band, and hands each engine the first row of its own parity, the column there
and the number of crossings (at most 16). Horizontal codes and rows outside
the band cost the decoder clock only.

Each engine keeps a 16-entry segment queue in LUT RAM and walks its segment
two rows at a time. A crossing left of the window toggles column 0 without an
edge mark, and one right of the window is dropped. The engine reads the plane
word and toggles the bits of the crossing's pixel:

- parity, for every crossing;
- layer, for a crossing of a group-1 piece;
- edge, for a diagonal step;
- edge group, for a diagonal step of a group-1 piece.

It then writes the word back.

Band buffer
-----------

A plane word holds six pixels of one row. For band row r and window column c
the plane is engine r[0] of the buffer, the address is {r[4:1], c[5:0]} and the
field is bits 4f + 3 … 4f of the word with f = c[8:6]. The window is at most
328 columns wide, so fields 0 to 5 cover it with no division.

==========  ==============================================================
Field bit   Contents
==========  ==============================================================
0           parity, toggled by every crossing
1           edge, toggled by every diagonal crossing in the window
2           layer, toggled by the crossings of a group-1 piece
3           edge group, toggled by every diagonal crossing of a group-1
            piece in the window
==========  ==============================================================

The edge group is stored because it cannot be taken from the layer plane. The
layer bit changes across a diagonal by the diagonal's group only where no
Manhattan crossing shares the pixel. At the acute vertex of a 45-degree right
triangle, a vertical edge and a diagonal leave one corner in the same row, and
the layer bit there is toggled twice by one piece.

The RAM sizes below are the port widths of the synthesized cells of the run
at 3a0699a.

==========================  ==========  ====================================
RAM                         Size        Cells
==========================  ==========  ====================================
input FIFO                  512 × 34    1 DP16KD, 36-bit ports (PDPW16KD
                                        mapping)
planes, 2 buffers × 2       1,024 × 24  8 DP16KD, two 1,024 × 18 cells a
                                        plane side by side, 24 of 36 bits used
segment queues, 2           16 × 28     14 TRELLIS_DPR16X4
band index per buffer       2 × 16      4 TRELLIS_DPR16X4
==========================  ==========  ====================================

Every RAM is inferred. The synthesis log maps the planes through
``$__DP16KD_`` and the FIFO through ``$__PDPW16KD_``, with no instantiated
cell in the source.

Readout
-------

The readout waits for a full buffer, then issues one word read per pixel for
every row that the band shows, W + 72 columns each. The RAM output is
registered, the field is selected, and the running inside and layer bits are
cleared at column 0. Pixels go through a four-entry output queue, and
``mask_valid`` is the queue head gated by ``advance_ok`` in the same clock. No
pixel leaves after ``advance_ok`` falls, so the lane needs no allowance for
pixels still inside the scan converter.

====================  ==================================================
Output                Value for pixel c of a row
====================  ==================================================
``mask_inside``       XOR of the parity bits of columns 0 to c
``mask_layer``        XOR of the layer bits of columns 0 to c
``mask_edge``         edge bit of column c
``mask_group``        edge bit AND edge-group bit of column c
``mask_row_start``    c = 0
``mask_pass_start``   c = 0 on the first row of the pass
``pass_*``            L, S/64, bank, two-set bit (``pass_two_sets``),
                      slot, cv, ch and pass number of the pass read out
====================  ==================================================

Because the edge bit is toggled, two diagonals through one pixel centre cancel
and leave a pixel that is not an edge pixel. ``mask_group`` is 0 on every
pixel that is not an edge pixel.

A word is cleared one clock after the read of its last field in the row, that
is at every column c ≥ W + 8. The engines never write rows beyond the rows of
the band or columns beyond the window, so a buffer is entirely clear once it
has been read. When the last word is cleared the buffer is released to the
draw side.

The pass values (``pass_length`` and the rest) are loaded when the first pixel
of a pass reaches the queue head, and that pixel is held for that one clock.
They come from the draw-side registers, which still hold the same pass then,
because the draw side cannot claim band 2 before band 0 has been read, and
every pass has at least three bands.

Throughput
----------

The readout takes 32(W + 72) clocks per band plus three for the band change,
10,499 clocks at W = 256. Drawing a band takes the larger of two counts, plus
about ten clocks to drain the pipeline at the band end.

- The decoder spends one clock on each polygon header, each edge code and each
  word of a disabled piece.
- Each engine spends one clock on each crossing in its own rows. A vertical or
  diagonal code splits its rows between the engines to within one.

A band of one crossing per window pixel (10,496 crossings at W = 256) takes
about 5,250 engine clocks, half its readout. At 0.4 byte per pixel a window
band holds at most 4,198 bytes, so even one edge code per byte stays under
4,200 decoder clocks.

Hazards
-------

- Read-modify-write. The plane output is registered, so a word is written two
  clocks after its read. A crossing that hits the word written in either of
  the two clocks before takes the newest written copy instead of the RAM
  output. The RAM itself is marked ``no_rw_check``, because a read that meets
  a write to its own address is always replaced this way.
- Segment queue. The segment stages never stall. The decoder takes a code only
  while both queues hold 12 entries or fewer, which leaves room for that code
  and the three segments ahead of it.
- Buffer ownership. A buffer is full from the end of its drawing until its
  last word is cleared. Drawing claims only a buffer that is not full, and the
  readout owns the RAM ports of the buffer it reads.
- Band end. A band is closed when the next band start or pass start reaches
  the FIFO head and every segment of the band has been written.
- Reset and flush. A reset can leave a band half drawn, so every plane is
  cleared in 1,024 clocks before the first claim. The FIFO takes words during
  that time. ``in_afull`` is high while ``rst`` is.
- Layer map after a reset. ``rst`` does not clear the layer map, but no band
  is claimed after a reset until a pass start has arrived, and every pass
  start carries its own P7.
- Dense band. The readout counts the clocks with ``advance_ok`` high while it
  waits for band b ≥ 1 of the pass it reads. When the count passes the slack
  max(0, 16W − 2,304) it pulses ``dense`` once with ``dense_band`` = b. A wait
  for band 0 is not counted, because the next pass may not be granted yet.

Band and pass boundaries
------------------------

Band 0 of the next pass is drawn while the last band of the current pass is
read. The last band shows only L + 72 − 32(B − 1) rows, so when it is short the
readout can wait up to one band of drawing at the pass change. This wait is
not a dense band.

A band start with an index of B or more closes the open band and opens none.
The dispatcher sends band start B after band B − 1, so the last band of a pass
is read out without waiting for the next pass.

Timing and size
---------------

The unit was synthesized and placed alone before and after the change to four
bits a pixel, at e9a19c9 and 3a0699a, each from a clean export of its commit,
with LANE 0 and two seeds side by side:

.. code-block:: sh

   flow/ooc.sh scan_converter 100 <output folder> <seed>

==========  ======  ======  =====  =====  =====  =====  ======  =======
Commit      Seed 1  Seed 2  LUT4   CCU2C  COMB   FF     DP16KD  DPR16X4
==========  ======  ======  =====  =====  =====  =====  ======  =======
e9a19c9     121.67  128.21  1,231  292    2,145  1,312  5       18
3a0699a     121.40  123.44  1,300  292    2,214  1,361  9       18
==========  ======  ======  =====  =====  =====  =====  ======  =======

Fmax is in MHz from the nextpnr report. LUT4, CCU2C and FF are the Yosys
counts, COMB the TRELLIS_COMB cells after packing. Both commits meet 100 MHz
on both seeds, with at least 23% above the 75 MHz render clock after the
change. The fourth plane bit adds 69 LUT4 and 49 flip-flops (the wider
forwarding registers of the engines and the wider readout word) and four
DP16KD.

Seed 1 of 3a0699a is limited by a plane output through the buffer and parity
select into the readout word register, as before the change:

.. code-block:: text

   clk-to-q  5.05  buffers[1].parities[0].plane.mem.0.1.DOB4
   (select)  5.48 ns logic, 2.76 ns routing in all
   setup     0.00  readout.word, 8.24 ns

Seed 2 is limited by the engine's ``active`` flag through the queue room
into the enable of the decoder's ``band_open`` (8.10 ns, 6.18 ns of it
routing). nextpnr-ecp5 checks no hold time here, and the unit has not been
placed in the full design since the change.

Verification
------------

``tb-scan`` sends the eight pass start words and checks ``mask_group`` and
``pass_two_sets`` on every pixel, with 183 cases at 6068ad1 (Lane unit
testbenches). Before it was brought to the eight words, a copy of it that adds P7 with the run's layer
map, together with a copy of the model's scan conversion that toggles the edge
bit and keeps the edge-group bit, was run outside the repository at 3a0699a:
162 of 162 passes at LANE 0, 3 and 7 agreed on every pixel, including
``mask_group`` (50,972 group pixels). The same copy failed when the edge bit
was set instead of toggled, when the group bit was toggled by every crossing
of a group-1 piece, when ``mask_group`` left out the edge bit and when P7 was
ignored.
