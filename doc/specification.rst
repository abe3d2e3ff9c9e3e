Renderer specification
======================

The renderer takes layout bands over gigabit Ethernet, caches two stripes in
SDRAM and renders each cached stripe once per die into an 8-bit image that
leaves on eight 7:1 LVDS pairs. It runs on an LFE5U-85F, speed grade 7, in the
CABGA554 package. This note fixes every external format, the arithmetic of the
image and the behaviour that a testbench checks. ``doc/interface.rst`` lists
the ports and registers, and the C++ model in ``model/`` implements this note
bit for bit.

Stripe geometry
---------------

A stripe is S columns by L rows of output pixels. S is a multiple of 64 from
576 to 2,048 and L runs from 1 to 65,535. Pixel (x, y) has its centre at
(x + 0.5, y + 0.5), with x to the right and y down the stripe.

The stripe is split into eight lanes of W = S/8 columns. Lane i owns the core
columns [iW, (i+1)W) and works on the window [iW − 36, (i+1)W + 36), which is
W + 72 columns wide. The 36-column halo is the 32-pixel distance clamp plus the
4-pixel blur radius. Rows are extended the same way, so the host supplies
layout for columns [−36, S + 36) and rows [−36, L + 36).

We keep S at 576 or more because a zone must never matter to more than two
lanes. With W < 72 the overlap zones overlap each other and a piece would have
to reach three lanes. The host pads a narrower stripe to 576 columns with its
surrounding layout. A descriptor with S below 576 is refused (status ``DESC``).

Zones
~~~~~

Across the stripe the layout is cut into fifteen zones, numbered 0 to 14.

=============  ==============================  ===========
Zone           Columns                          Lanes
=============  ==============================  ===========
0              [−36, W − 36)                    0
2i, i = 1..6   [iW + 36, (i+1)W − 36)           i
14             [7W + 36, S + 36)                7
2i + 1         [(i+1)W − 36, (i+1)W + 36)       i, i + 1
15             whole stripe, start −36          all eight
=============  ==============================  ===========

Even zones are core zones and odd zones are overlap zones centred on a lane
boundary. Zone 15 is for pieces that the host did not clip. It is legal and
renders correctly, but goes to every lane and costs every lane its edges.

Band format
-----------

Rows are cut into bands of 32 rows. Band b covers stripe rows
[32b − 36, 32b − 4), and a stripe has B = ceil((L + 72)/32) bands. The slot
holds the bands in order, each a band header followed by its polygon records.
The slot is a stream of 32-bit little-endian words (byte 0 of the stream is
bits 7:0 of word 0).

Band header, two words:

====  =======  ==========================================
Word  Bits     Field
====  =======  ==========================================
0     31:24    0xBA, band marker
0     23:16    0, ignored by the renderer
0     15:0     band index b, counting from 0
1     31:16    polygon count of the band
1     15:0     word count of the band's polygon records
====  =======  ==========================================

Polygon record, one header word and then the edge codes, four to a word:

====  =======  ==============================================================
Word  Bits     Field
====  =======  ==============================================================
0     31:27    y0, first vertex row within the band, 0 to 31
0     26:16    x0, first vertex column, counted from the zone start
0     15:12    layer tag, 0 to 15
0     11:8     zone, 0 to 15
0     7:0      edge code count N, 1 to 255
1..   7:0 ...  edge code k in byte k mod 4 of word 1 + k/4
====  =======  ==============================================================

The record takes 1 + ceil(N/4) words and unused bytes of its last word are 0.
x0 has 11 bits, so a zone 15 piece must start at or left of column 2,011, and
it may start at any vertex with y0 ≤ 31 that fits. A piece that lies wholly
right of column 2,011 matters to lane 7 alone and goes in zone 14. A piece
that crosses that column is cut there, and its right part goes in zone 14.
The first vertex is at the pixel corner (zone start + x0, 32b − 36 + y0). The
host picks the topmost vertex, leftmost among those, so that a clipped piece
always fits these fields.

An edge code is one byte: bits 7:5 are the direction and bits 4:0 are the
length less one, so one code moves 1 to 32 pixels. A longer edge takes several
codes in the same direction.

=====  =========  ========
Code   Direction  (dx, dy)
=====  =========  ========
0      E          (+1, 0)
1      SE         (+1, +1)
2      S          (0, +1)
3      SW         (−1, +1)
4      W          (−1, 0)
5      NW         (−1, −1)
6      N          (0, −1)
7      NE         (+1, −1)
=====  =========  ========

The host closes each polygon, so the last code ends on the first vertex. The
renderer does not check closure. It draws exactly the edges that the codes give,
so an open or self-crossing outline still renders a defined image, the even–odd
result of its crossings.

Host rules
~~~~~~~~~~

The host produces bands under these rules, which the rate guarantee assumes.

- Every vertex is on a pixel corner and every edge is horizontal, vertical or
  at 45 degrees.
- Polygons are clipped on integer lines to bands and to zones. A piece then
  lies in the window of the one or two lanes of its zone.
- Polygons are merged per layer group, so that no two pieces of the rendered
  layers touch or overlap inside one zone.
- Pieces are listed in rounds over the zones, one piece of each zone that still
  has pieces, in zone order. All lanes then draw side by side, and no lane's
  input FIFO holds back the others.

Input that breaks a rule renders by the even–odd rule of its crossings and only
costs time. A band whose pieces are not listed in rounds (all pieces of zone 0,
then all of zone 1, and so on) is never refused and renders exactly. Its lanes
start drawing one after another as the dispatcher reaches their pieces, so the
band can outlast its slack. The die then stretches, with idle words between
rows, and the band raises the dense flag like any other dense band.

The dispatcher reads exactly the polygon count of records in each band and
checks at each polygon header that the record ends within the band's word
count. Words left over after the last record are skipped. A band marker other
than 0xBA in bits 31:24, a band index out of order, a record that would run
past its band's word count and a slot that ends before band B − 1 are format
errors. From the first of them, the dispatcher sends every remaining band start
of the pass with no polygons, so the rest of the die renders empty, and sets
the format error bit of FAULT. The record that caused the error is not sent.
A record with N = 0 is legal and draws nothing. Overlapping pieces cancel where their parities meet, exactly as the
rule says.

Layers
~~~~~~

The 4-bit layer tag selects a bit of the slot's layer map. A tag whose enable
bit is clear is skipped. The group bit of an enabled tag puts the piece in
group 1 and its crossings also into a second parity plane, the layer plane, so
that every pixel carries a layer bit to the profile unit. The lanes latch the
layer map with the table bank and the two-set bit at the start of each pass,
so every pass of a slot draws with its own slot's map, also while the lanes
prime the first pass of a new slot during the last pass of the old one.

Scan conversion
---------------

The lane walks every edge code of every enabled piece, one unit step at a time,
from the first vertex. A step from corner (x, y) to (x + dx, y + dy) with
dy ≠ 0 crosses the centre line of row r = min(y, y + dy). Its crossing column
is t = x for a vertical step and t = min(x, x + dx) for a diagonal step, because
a 45-degree step crosses the row exactly at the centre of pixel t. The step
then acts on the band buffer when 0 ≤ r < 32.

- The crossing toggles the parity bit at window column c = t − (iW − 36), and
  the layer bit there too for a group-1 piece. A crossing with c < 0 toggles
  column 0 and a crossing with c ≥ W + 72 is dropped, so that edges outside the
  window still give the right parity inside it.
- A diagonal crossing with 0 ≤ c < W + 72 also toggles the edge bit of pixel
  c, and the edge-group bit there too for a group-1 piece.

Horizontal steps cross no row centre and do nothing. When the band is read out,
pixel c of row r has

- inside = XOR of the parity bits at columns 0 to c,
- layer = XOR of the layer bits at columns 0 to c,
- edge = the edge bit of column c,
- edge group = the edge-group bit of column c if edge is 1, and 0 otherwise.

This is the even–odd rule with pixel-centre sampling. A centre that lies on a
45-degree edge belongs to the region on its right (larger x), so every row of a
polygon is a half-open span [x_left, x_right) with no double count. Such a
pixel is also an edge pixel. Manhattan edges never pass through a centre.

Two diagonals through one centre cancel their edge marks, as two crossings in
one column cancel their parity. A group-0 and a group-1 triangle that share a
diagonal therefore meet with no edge pixel, as two squares that share a
vertical edge do, and only the layer bit changes across the diagonal.

The edge group is stored because it cannot be read from the layer plane. The
layer bit changes across a diagonal by the diagonal's group only where no
Manhattan crossing falls in the same pixel, and the acute vertex of every
45-degree right triangle, where a vertical edge and a diagonal leave one
corner into the same row, toggles the layer bit twice there.

Distance transform
------------------

The distance unit works on the mask rows in stripe order. For a pixel p that is
not an edge pixel, a candidate is a pixel q ≠ p within 32 pixels of p in x and in y that is an edge pixel or whose inside bit differs from that of p.
Each candidate has the key::

    key(q) = 2 · ((qx − px)² + (qy − py)²) + edge(q)

and the unit finds the smallest key, so the nearest candidate wins and an
opposite-class pixel beats an edge pixel at the same distance. With
D² = key >> 1 and e = key & 1, the magnitude in eighths of a pixel is::

    |s| = 256                            if there is no candidate or D² > 1,024
    |s| = min(256, R(D²) − 4 · (1 − e))  otherwise

where R(n) = floor(8·√n + 0.5). The ½ pixel is subtracted only when the winner
is of the opposite class, because the boundary then lies halfway between the
two centres. An edge pixel winner has the boundary through its own centre.
An edge pixel p has s = 0 whatever its own search finds.
8·√n is never an odd multiple of ½ for integer n, so R has no ties. The sign of
s is + inside the pattern and − outside, and an edge pixel has s = 0. s is a
10-bit two's complement value from −256 to +256 (±32 pixels in steps of 1/8).

The unit computes this in two passes. The vertical pass gives, for each column,
the row distance dy to the nearest candidate within ±32 rows and whether that
candidate is an edge pixel, preferring an opposite-class pixel at equal dy. The
horizontal pass takes the smallest 2(j² + dy(x + j)²) + e over the 65 columns
j = −32 … 32. A candidate with a smaller row distance always has the smaller key within
a column, so the two passes give exactly the smallest key of the definition.

Edge group
~~~~~~~~~~

Each pixel also gets the group g of the boundary that s measures to, which
selects its edge-brightness table. Every candidate q has a bit b(q), its edge
group when q is an edge pixel and its layer bit otherwise. Candidates are
ordered by key first, exactly as above, and among equal keys the one with
b = 0 wins. b belongs to q alone, so the order of two candidates is the same
for every p and one vertical candidate per column and class serves every
pixel of that class. For the winner q::

    g = b(q)                if e = 1
    g = layer(p) XOR b(q)   if e = 0

A boundary between opposite-class pixels toggles the layer bit exactly when it
is a group-1 boundary, so the second line gives its group. An edge pixel p
takes its own edge group, and g = 0 when there is no candidate, when
``|s|`` = 256 or when the slot's two-set bit is clear. Two winners with the same
key and b give the same g, so g is defined on every pixel.

The model checks D², e and the edge group g of the next section against a
brute-force search over the window, which must agree on every pixel. It also measures s/8 against the true Euclidean
distance from the pixel centre to the polygon boundary, for Manhattan edges,
convex and concave corners and both 45-degree orientations.

.. list-table:: Worst error of s against the true boundary distance
   :header-rows: 1

   * - Case
     - Worst error (pixels)
     - Run
   * - Manhattan edges, vertical and horizontal
     - 0.000
     - ``make distance-check`` at commit 9044e72
   * - Convex corner
     - 0.268, and 0.687 where D² > 1,024 reads 32 for a true 31.3
     - ``make distance-check`` at commit 9044e72
   * - Concave corner
     - 0.268, and 0.687 at the clamp as above
     - ``make distance-check`` at commit 9044e72
   * - 45-degree edge, both orientations
     - 0.293
     - ``make distance-check`` at commit 9044e72
   * - Diagonal line, 6 and 1 pixels wide
     - 0.293
     - ``make distance-check`` at commit 9044e72
   * - 45-degree jog and 45-degree corner
     - 0.523, at a convex corner 30.6 pixels away
     - ``make distance-check`` at commit 9044e72
   * - All cases
     - 0.687, and 0.523 with the true distance at most 31
     - ``make distance-check`` at commit 9044e72
   * - 45-degree cases, ½ subtracted for every winner
     - 0.556
     - ``make distance-check`` at commit 9044e72
   * - 45-degree cases, no edge plane
     - 0.556
     - ``make distance-check`` at commit 9044e72
   * - Two passes against brute force, D² and e
     - 0 of 4,665,904 pixels differ, R1 jog (32, 0) has D² = 545
     - ``make distance-check`` at commit 9044e72
   * - Edge group g and bit b against brute force, random two-layer masks included
     - 0 of 4,665,904 pixels differ, 878,884 of them with g = 1
     - ``make distance-check`` at commit 9044e72

Profile and contrast
--------------------

The profile unit turns (s, g, inside, layer) into a pixel value v through two
edge-brightness tables E_0 and E_1 and a material-contrast table. Each E has
1,024 entries of 8 bits, indexed by the 10-bit pattern of s, so 513 of them are
reachable. The contrast table has four regions, indexed by {layer, inside}:
0 outside, 1 inside of group 0, 2 outside with layer parity set (overlapping
input only) and 3 inside of group 1. Each region has a 9-bit unsigned gain G
(1.0 is 256) and a 10-bit two's complement offset O::

    v = clamp(((E_g[s] · G[region] + 128) >> 8) + O[region], 0, 255)

Every table exists in two banks. The slot descriptor names the bank and sets
the two-set bit, and the lanes latch both when a pass starts.

The pixel's own region selects G and O, so flat material keeps one level
whichever group's edge lies nearest. Only the edge profile follows the
boundary. A pixel at the clamp (``|s|`` = 256) reads E_0 whatever its group, so
E_0 and E_1 always meet there, and entries 256 and 768 of E_1 (s = ±256) are
stored and read back but never used for a pixel. A group-1 feature thus has no
ring at 32 pixels when the host loads an E_1 whose last entries differ from
E_0's.

With the two-set bit clear every pixel reads E_0, and an image equals that of
the one-set renderer of version 1.0 except where two diagonals pass through one
pixel centre, where the edge mark now cancels. Merged input has such a pixel
only where pieces of the two groups share a diagonal.

Beam-spot blur
--------------

The blur is separable and symmetric, with up to nine taps each way. The
descriptor gives five vertical coefficients cv0..cv4 and five horizontal
coefficients ch0..ch4, 11-bit unsigned, where 1.0 is 1,024. A shorter kernel
sets its outer coefficients to 0. The vertical pass runs on v over rows
[−4, L + 4) and columns [iW − 4, (i+1)W + 4) of each lane::

    a(x, y) = Σ_{k=−4..4} cv|k| · v(x, y + k)
    u(x, y) = min(4095, (a + 32) >> 6)

The horizontal pass gives the output pixel::

    h(x, y) = Σ_{k=−4..4} ch|k| · u(x + k, y)
    out(x, y) = min(255, (h + 8192) >> 14)

u is v in 8.4 fixed point. The pairs v(x, y + k) + v(x, y − k) are added before
the multiply, so each pass takes five multipliers.

Rate
----

A lane takes one mask pixel per render clock across its window, so at 75 MHz
eight lanes deliver::

    R = 600 · W / (W + 72) Mpixel/s

before stalls. At S = 2,048, R = 600 × 256/328 = 468.3 Mpixel/s, which leaves
14.6% for SDRAM and dense-band stalls against 400 Mpixel/s. R reaches
400 Mpixel/s at W = 144 exactly, but a stripe also has 72 halo rows and band
set-up, so we rate 400 Mpixel/s for S ≥ 1,792 (R = 454.1). Narrower stripes run
at their own R and the descriptor's reduced-rate status bit is set on them.

The rate holds for bands of at most 0.4 byte of band format per pixel of
layout, measured over each lane window (the bytes of the pieces that the lane
receives in a band, divided by 32 × (W + 72)), and listed in rounds as the host
rules say. A stripe of uniform density d has d bytes per pixel in every
window, so the figure is the same as the requirements' bytes per pixel. At 400 Mpixel/s a
band of one lane lasts 32 × W × 8/400 µs, 12,288 render clocks at W = 256,
against 10,496 clocks of readout. A lane window at 0.4 byte per pixel carries
0.4 × 32 × 328 = 4,198 bytes, so the dispatcher's one word per clock is far
from its limit. Merged, zone-clipped input has at most one crossing per window
pixel, 10,496 per band, and the two edge engines take 20,992.

Dense-band flag
~~~~~~~~~~~~~~~

A lane counts the render clocks in which its readout waits for the next band
to finish drawing while its output FIFO has room. The slack of a band is
max(0, 48W − 32(W + 72)) clocks, 1,792 at W = 256. When the wait exceeds the
slack, the band is dense: the lane sets the dense flag of the die, and the
index of the first dense band since the host last cleared DENSE goes to the
DENSE register. The image stays exact.
A dense band only stretches the die, with idle words between rows.

SDRAM budget
~~~~~~~~~~~~

The SDRAM is 32 bits at 133.33 MHz, 533.3 MB/s peak and 373.3 MB/s at 70%
efficiency. The requirements give 372 MB/s, which is the same figure rounded
down. At the density limit the dispatcher reads 0.4 × 400 = 160 MB/s, and
187 MB/s at the lanes' unstalled 468 Mpixel/s, because overlap pieces are read
once and broadcast. Downloads add at most the Ethernet payload rate,
125 × 1,492/1,538 = 121.3 MB/s for full frames (preamble, header, FCS and gap
included). The requirements quote 117 MB/s for downloads. We keep their
210 MB/s read budget and our 121.3 MB/s, 331.3 MB/s in all, 42 MB/s under
373.3 MB/s.

The slot also holds the 36 columns of layout beyond each stripe edge that
lanes 0 and 7 need, so a stripe of window density d reads d × (S + 72)/S
byte per output pixel. The full-length run ``whole_slot_limit``
(d = 0.394 to 0.399 at S = 2,048) read 191.0 MB/s at 468.3 Mpixel/s while
the other slot took 123.5 MB/s of download, 59.0% of DQ edges busy, and
0.3965 × 2,120/2,048 × 468.3 = 192 MB/s is the same figure. That is 9% under
the requirements' 210 MB/s, inside a tenth, so the budget stands.

Slot capacity
~~~~~~~~~~~~~

A slot is half the SDRAM, 33,554,432 bytes. 80 × 10⁶ pixels at 0.4 byte per
pixel are 32,000,000 bytes, which leaves 1,554,432 bytes for band headers
(8 bytes a band) and the 72 halo rows. At S = 2,048 a full slot of that density
holds 39,062 rows.

LVDS capacity
~~~~~~~~~~~~~

A 56-bit word carries six pixels per 80 MHz pixel clock, 480 Mpixel/s. A
2,048-pixel row takes ceil(2,048/6) = 342 words, 4.28 µs, against the lanes'
328/75 = 4.37 µs per row, so the packer never limits the rate.

Block RAM
---------

The LFE5U-85F has 208 DP16KD block RAMs of 18 Kbit. A DP16KD is at most
18 bits wide as a true dual-port RAM (1,024 × 18, or 2,048 × 9) and 36 bits
wide as a pseudo dual-port RAM (512 × 36), so each RAM below takes the cells
that its depth and port width need.

.. list-table::
   :header-rows: 1
   :widths: 30 22 12 12 12

   * - RAM
     - Depth × width
     - Cells
     - Per lane, 1.0
     - Per lane, 2.0
   * - Lane input FIFO
     - 512 × 34
     - 1
     - 1
     - 1
   * - Band buffer plane, 2 buffers × 2 row parities
     - 1,024 × 18 (1.0), 1,024 × 24 (2.0)
     - 1, then 2
     - 4
     - 8
   * - Distance window
     - 512 × 114 (1.0), 512 × 149 (2.0)
     - 4, then 5
     - 4
     - 5
   * - Magnitude table
     - 2,048 × 9
     - 1
     - 1
     - 1
   * - Edge-brightness table, both banks, E_0 and E_1
     - 2,048 × 9 each
     - 1 each
     - 1
     - 2
   * - Blur line buffer
     - 512 × 64
     - 2
     - 2
     - 2
   * - Lane
     -
     -
     - 13
     - 19

A plane word holds six pixels of one row, so it grows from 6 × 3 to 6 × 4 bits
with the edge-group bit, and one 18-bit port no longer holds it. The window
word holds 32 stored rows of four bits and three row counters of six bits,
each with the bit b of its nearest pixel, 149 bits in all.

Outside the lanes the eight lane output FIFOs take two 512 × 36 cells each,
and the receive ring, the register bridge, the reply, download, request and
stripe FIFOs one cell each, 22 cells in all. The device total is
8 × 13 + 22 = 126 cells for version 1.0 and 8 × 19 + 22 = 174 for version 2.0,
84% of the 208. The requirements estimate 128 for the first release.

Ethernet messages
-----------------

The link carries Ethernet II frames with EtherType 0x88B5 and at most 1,500
payload bytes. The renderer accepts frames addressed to its own MAC address
(MAC_LO, MAC_HI) and replies to the source address of the last frame it
accepted. Other EtherTypes and addresses are counted and ignored. Multi-byte
header fields are big-endian, and band payload bytes go to the slot in the
order received.

Every message starts with an 8-byte header.

=====  ======  ===========================================================
Byte   Size    Field
=====  ======  ===========================================================
0      1       type
1      1       slot (band data, band end, download status), 0 otherwise
2      2       sequence number (band data, band end) or tag (registers)
4      4       stripe identifier (band data, band end), 0 otherwise
=====  ======  ===========================================================

======  ====================  ==============================================
Type    Message               Body after the header
======  ====================  ==============================================
0x01    band data             40 to 1,492 payload bytes, a multiple of 4
0x02    band end              frame count (4), byte count (4), stripe CRC-32
                              (4), descriptor (32)
0x03    register write        count n (2), n × (address (4), data (4)),
                              n ≤ 180
0x04    register read         count n (2), n × address (4), n ≤ 180
0x81    register reply        count n (2), status (2), n × (address (4),
                              data (4))
0x82    download status       code (1), slot states (1), remaining passes of
                              slots 0 and 1 (2 + 2), byte count (4)
======  ====================  ==============================================

A band data frame carries at least 40 payload bytes, so that the frame never
needs Ethernet padding, which the renderer could not tell from payload. The
host ends a short stripe with zero words, which the dispatcher never reads
because it stops after the last band.

A register reply carries the tag of its request. A register frame with n = 0
is answered with a reply of count 0.

The stripe CRC-32 is the Ethernet CRC-32 (reflected polynomial 0xEDB88320,
initial value and final XOR 0xFFFFFFFF) over every band data payload byte of the
download in order. The frame count is the number of band data frames, which is
also the sequence number of the band end frame.

Slot descriptor
~~~~~~~~~~~~~~~

======  ====  ===========================================================
Offset  Size  Field
======  ====  ===========================================================
0       2     S, stripe width
2       2     L, stripe length
4       2     die count, 1 to 65,535
6       1     table bank, 0 or 1
7       1     flags, bit 0 two contrast sets, bits 7:1 zero
8       10    cv0 … cv4, 2 bytes each
18      10    ch0 … ch4, 2 bytes each
28      4     layer map, 15:0 enable per tag, 31:16 group per tag
======  ====  ===========================================================

A descriptor is valid when S is a multiple of 64 from 576 to 2,048, L ≥ 1, the
die count ≥ 1, the bank ≤ 1, bits 7:1 of byte 7 are 0 and every coefficient
is below 2,048. Every layer map is valid. A layer map of 0x0000FFFF enables
every tag in group 0.

Slots and downloads
-------------------

Each slot has the states empty, loading, valid and rendering, kept in the
``sdram`` domain, together with its write address, byte count, running CRC,
expected sequence number, stripe identifier and descriptor. The renderer
decides from these states, never from a frame header. At most one slot loads
at a time.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Event
     - Outcome
   * - band data, seq 0, named slot empty
     - any other loading download is aborted (``RESTART``), the named slot loads
   * - band data, named slot loading, seq as expected
     - payload appended, expected seq + 1
   * - band data, named slot loading, other seq
     - download aborted (``SEQ``)
   * - band data, named slot empty, seq ≠ 0
     - dropped (``NOSLOT``)
   * - band end, named slot empty
     - dropped (``NOSLOT``)
   * - band data or band end, slot byte above 1
     - dropped (``NOSLOT``)
   * - band end, named slot loading, other seq
     - download aborted (``SEQ``)
   * - band data or band end, named slot valid or rendering
     - dropped (``BUSY``), the loading download goes on
   * - payload would pass the slot end
     - download aborted (``SIZE``)
   * - frame with a bad FCS
     - the loading download is aborted (``FCS``)
   * - link drop or ``rx`` reset
     - the loading download is aborted (``LINK``)
   * - band end, named slot loading, counts and CRC match, descriptor valid
     - slot valid with its descriptor (``OK``)
   * - band end, counts or CRC differ
     - download aborted (``COUNT`` or ``CRC``)
   * - band end, descriptor invalid
     - download aborted (``DESC``)
   * - SLOT_CMD abort download
     - the loading download is aborted (``ABORT``)

The stripe identifier of a download is that of its seq 0 frame, and the
identifiers of later frames are not compared.

An aborted slot returns to empty, and a download status frame reports every
outcome except a silent append. Its byte count is that of the download that
is loading at the event, or 0 when none loads, and its slot states are those
after the event. ``RESTART`` names the aborted slot. A frame whose slot byte
is above 1 is reported with bit 0 of that byte as its slot. The code byte is
one of these.

====  =========  ====  =========
Code  Name       Code  Name
====  =========  ====  =========
0     OK         6     CRC
1     BUSY       7     COUNT
2     SEQ        8     DESC
3     FCS        9     NOSLOT
4     SIZE       10    RESTART
5     LINK       11    ABORT
====  =========  ====  =========

The slot-states byte holds slot 0's state in bits 1:0 and slot 1's in bits
3:2, coded as in the STATUS register (0 empty, 1 loading, 2 valid,
3 rendering). A slot never becomes valid without exactly the payload and
descriptor of one complete download, and a download never writes outside its
own slot.

Status frames are advice. An outcome that finds the status path full is not
reported, and frames of either direction can be lost, so the host decides from
the registers. SLOTn_STRIPE holds the stripe identifier of the last download
that made slot n valid and keeps it after the slot has returned to empty. Once
all frames of an attempt are through, the host reads it: the stripe is loaded
when it shows the stripe's identifier, and otherwise the host sends the stripe
again. A stripe identifier is used once per swath.

The SDRAM is initialised in the 200 µs after the ``sdram`` reset ends. A
download that starts in that time can meet a full download FIFO and end with
``FCS``, and nothing at the ports shows that the initialisation has ended, so
the host waits that long after a reset before it sends a stripe.

Passes and dies
~~~~~~~~~~~~~~~

A slot that is rendering has a count of remaining passes. Each stripe-sync edge
uses up one pass, whether it is served or faulted.

An edge that comes while rendering is disabled (CONTROL bit 0 at 0) is
ignored. It is counted in SYNC_TOTAL and changes nothing else. It is not
served, faulted or unserved, sends no die, sets no FAULT bit and uses up no
pass, and a die that is counting down or leaving finishes complete. The
packer decides whether an edge is ignored, and ``slot_manager`` takes that
decision with the edge. The rules below are for the edges that are not
ignored.

- A valid slot starts rendering when no slot renders. Its count starts at the
  die count less the syncs that found no pass to use since the last slot
  started (the unserved count). The start takes from the unserved count only
  the dies that it covers: when the unserved count is at least the die count,
  the slot goes straight back to empty and the rest of the count waits for the
  next slot, and otherwise the count is cleared.
- A sync is served when the lanes are primed with a pass and the packer is
  idle. The die then leaves after the programmed latency.
- Any other sync while a slot renders is faulted and counted. It uses up the
  pass that is priming or primed, which is flushed from the lanes and their
  FIFOs, so the next pass primes from row 0. A sync while a die is leaving uses
  up the pass after it, and the flush also ends the leaving die with FAULT.
- A sync with no slot rendering, or with the rendering slot's count at 0, is
  unserved and counted.
- When a slot's count reaches 0 the slot stays rendering until the stripe
  reader has finished the slot's last granted pass and any flush that a
  faulted sync requested has run. Then it returns to empty and the other slot,
  if valid, starts. Until then a download cannot write into the slot that the
  dispatcher may still be reading.
- A SLOT_CMD release of the rendering slot sets its count to the passes that
  are granted and not yet used, so no new pass starts. A release of a valid
  slot empties it, and a release of a loading or empty slot does nothing.

The lanes start priming a pass as soon as the previous one has been drawn, so
the image of every die is drawn from the start of its slot with the descriptor,
and with it the table bank, the two-set bit and the layer map, that the slot
latched when it started rendering.

Stripe-sync and latency
-----------------------

The stripe-sync input is sampled in the ``pixel`` domain through two flip-flops
and must stay high for at least 4 pixel clocks, and then low for at least 4
pixel clocks before its next rising edge. Render enable is sampled there
too, and gates the edge before the packer decides anything else. The LATENCY register holds N in
render clocks. The packer counts pixel clocks from the sampled rising edge and
credits 15 render clocks for every 16 pixel clocks, so the first word of the
die leaves at pixel clock ceil(16N/15) after the sampled edge, within one pixel
clock of N render clocks. A fixed offset of the synchronizer and serializer is
added to this and is measured in the testbench.

LVDS word
---------

Each pixel clock the packer sends one 56-bit word W on eight data pairs. Pair k
carries W[7k + 6 : 7k], bit 7k first, and the clock pair carries 1100011 in the
same seven bit times, first bit first.

========  ==========================================================
Bits      Field
========  ==========================================================
47:0      six pixels, the leftmost in bits 7:0
48        FV, frame valid
49        LV, line valid (the word carries pixels)
50        SOL, first word of a row
51        EOL, last word of a row
52        HDR, frame header word
53        DENSE, a dense band has slowed this die so far
54        FAULT, this die is incomplete or the sync was faulted
55        parity, XOR of bits 54:0
========  ==========================================================

A die is sent as one header word (FV and HDR set, LV clear), then L rows of
ceil(S/6) words each. Pixels past S in the last word of a row are 0. Between
rows, and while a lane is late, the packer sends idle words with FV set and LV
clear, and an idle word never carries FAULT. Outside a frame every word is 0.
The header word carries S in data bits 15:0, L in bits 31:16, the low 8 bits
of the die's pass number in bits 39:32 and the reduced-rate bit in bit 40.

When a die is cut short by a flush or by a reset of another domain, the packer
ends the frame at once with one word that has FV and FAULT set and LV clear,
then sends 0. A die whose countdown a flush cuts is sent as its header word
with FAULT set followed by that word, so every served sync gets a frame. A
reset of the ``pixel`` domain itself resets the packer too, so its words go to
0 at once. FAULT in a row word means that a sync was faulted while the die was
leaving, and it is set from the first row word after that sync's class has
reached the packer. An unserved sync changes no word of the die.

Resets
------

Every clock domain has its own reset, asserted asynchronously and released
synchronously, and held while its PLL is unlocked. No port accepts a transfer
while the logic behind it is in reset: each crossing FIFO reports full to its
writer and empty to its reader while either side is in reset, and every
crossing cell holds both of its sides in reset while either side is reset.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Domain
     - What a reset of this domain alone does
   * - ``ctrl``
     - Board reset. Every domain is reset, both slots are emptied and every register returns to its reset value, except the tables, which keep their contents.
   * - ``rx``
     - The loading download is aborted (``LINK``). Register requests not yet executed are lost and get no reply. The ``rx`` domain is reset while RXC has stopped for 2 µs, and for 32 ctrl clocks (640 ns) when the in-band link status or the PHY interrupt falls.
   * - ``tx``
     - Frames not yet sent are lost. The ``tx`` and ``render`` resets both follow the lock of PLL A, so a ``tx`` reset always comes with a ``render`` reset.
   * - ``sdram``
     - Both slots are emptied, SLOT0_STRIPE and SLOT1_STRIPE read 0 and the unserved count is cleared. The render pipeline is flushed and the packer ends any die in progress with FAULT.
   * - ``render``
     - The render pipeline is flushed and the packer ends any die in progress with FAULT. The next pass primes from row 0. Tables keep their contents.
   * - ``pixel``
     - The packer restarts idle, and the render pipeline is flushed so that the next pass primes from row 0.

A flush clears the dispatcher, the eight lanes and both ends of the stripe FIFO
and of the lane FIFOs. It never changes a slot state or a pass count. The
domains see the flush a few clocks apart, and a lane FIFO refuses the words
that its lane writes after the FIFO's write side has entered the flush and
before the lane has. They belong to the flushed pass.
