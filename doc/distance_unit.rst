Distance unit
=============

``distance_unit`` gives every output pixel of a lane the clamped signed
distance s of the specification, section Distance transform, and the edge
group g that selects the pixel's edge-brightness table. Both are exact. Each
pixel gets the smallest (key, b) over its 65 × 65 neighbourhood, with key
2D² + e, the same winner that a brute-force search gives. The unit runs a
vertical pass per column and then a horizontal minimum over 65 columns, both
as straight pipelines with no feedback loop, and ends in one block RAM table
that turns the key into ``|s|``.

The bit b of a candidate q is its edge group when q is an edge pixel and its
layer otherwise. It depends on q alone, so one vertical candidate per column
and class serves every pixel of that class.

The unit has three submodules.

==================  ==========================================================
Module              Job
==================  ==========================================================
``dist_column``     window RAM, vertical pass, one rank and key per column
``dist_row``        65-column window, leaves and minimum tree
``dist_magnitude``  magnitude table, clamp, sign and group
==================  ==========================================================

Ports
-----

Every output is valid with ``dist_valid``, 18 clocks after its mask pixel.

=====================================  =====  ======  ============================================
Port                                   Dir    Width   Contents
=====================================  =====  ======  ============================================
``mask_valid``                         in     1       a mask pixel this clock
``mask_inside``, ``mask_edge``,        in     1 each  the pixel's inside, edge and layer bits
``mask_layer``
``mask_group``                         in     1       edge group of an edge pixel, 0 on every other
``mask_row_start``,                    in     1 each  first pixel of a window row, of a pass
``mask_pass_start``
``pass_length``, ``pass_width64``      in     16, 6   not used (section Position)
``dist_valid``                         out    1       an output pixel
``dist_s``                             out    10      s in eighths of a pixel, two's complement
``dist_inside``, ``dist_layer``        out    1 each  the pixel's own inside and layer bits
``dist_group``                         out    1       edge group g
``dist_row_start``,                    out    1 each  first output pixel of a row, of a pass
``dist_pass_start``
=====================================  =====  ======  ============================================

Vertical pass
-------------

While row r of the pass streams in, the centre row is y = r − 32. Every pixel
reads the word of its window column, computes that column's rank and key for
row y and writes the word back for the next row. The word does not hold 32 raw
rows above the centre. For each of the three pixel classes it holds the number
of rows since the last pixel of that class and the b of that pixel, which is
all the vertical pass needs from above.

==========  =====  ===========================================================
Bits        Width  Contents
==========  =====  ===========================================================
63:0        64     {edge, inside} of rows r − 32 … r − 1, the centre row first
95:64       32     layer of rows r − 32 … r − 1
127:96      32     edge group of rows r − 32 … r − 1
134:128     7      {b, rows since} the last non-edge outside pixel above the centre
141:135     7      {b, rows since} the last non-edge inside pixel
148:142     7      {b, rows since} the last edge pixel
==========  =====  ===========================================================

The counters saturate at 32, which reads as no candidate, and their b is then
not used. Row r itself is the live pixel and is not stored. The word is 149
bits and the window has at most W + 72 = 328 columns, so the RAM is 512 × 149
and Yosys maps it to five DP16KD cells of 512 × 36 (at commit aa559de, 31 bits
unused). Packing the counters into 15 bits would fit four cells, and we keep
the plain counters because the column logic stays simpler. The write-back
lands two clocks after the read of the same column, and that column is read
again only one row later, at least 144 pixels on, so there is no
read-during-write hazard and no bypass.

The rank of a column is measured against the class of its own centre pixel.
We look for the nearest opposite-class pixel and the nearest edge pixel
separately, above from the counters and below with a priority encoder over
the 32 raw rows that also returns the b of the row it finds. The candidates
are ordered as follows:

* the smaller row distance dy wins;
* at equal dy an opposite-class pixel beats an edge pixel, whatever their b;
* between the pixel above and the pixel below at equal dy and e, b = 0 wins.

A column whose centre is an edge pixel gets rank {0, 1, its group}. The column
is passed on as the 8-bit rank {dy, e, b} and as the key 2dy² + e − 1, with
2,049 when nothing lies within 32 rows. Both orders agree, so the horizontal
pass compares ranks and adds keys.

A flush or a new pass leaves stale words in the RAM. They do no harm. The
first output row of a pass comes 64 rows after its start, and by then every
word of the window holds rows of the pass alone. The counters need only the
32 rows above the centre, and a counter with no hit in them reads 32 whatever
it started from. The RAM is zero at configuration, which keeps simulation free
of unknowns.

Horizontal pass
---------------

The column results enter a 65-tap shift register that advances on each valid
column, with the centre pixel x at tap 32. Every leaf and tree node holds the
14-bit value {key, b}, so the tree orders by key and then by b exactly. Leaf j
(j = 1 … 32) takes the column of smaller rank among x − j and x + j and adds
2j² to its key. Leaf 0 is column x itself.

A column's rank is right for p whenever the column's centre pixel has the
class of p, or is an edge pixel. When the centre pixel of column x ± j is a
non-edge pixel of the other class, that pixel is itself the best candidate in
the column (dy = 0, e = 0, b = its layer). The key of the leaf register is
then set straight to 2j² − 1 by its synchronous set and reset inputs, which
costs no LUTs, and its b is that column's layer. When both columns are of
this kind, b is the AND of their layers.

The 33 leaves go through a registered tree of six levels (33, 17, 9, 5, 3, 2,
1). Every key in the pass carries the same offset of −1, which keeps the
order and makes the largest useful key, 2,048, the last entry of a
2,048-entry table.

Edge group
----------

The winner's e is the inverse of the lowest bit of the tree's key less one.
The group is then

* g = b when the winner is an edge pixel (e = 1);
* g = layer(p) XOR b when it is a non-edge pixel of the other class (e = 0);
* g = 0 when ``|s|`` = 256, which covers no candidate, D² > 1,024 and an edge
  winner at D² = 1,021 … 1,024, where R(D²) reaches 256;
* g = the pixel's own group when p is an edge pixel.

Two winners of equal (key, b) give the same g, so the result does not depend
on which of them the tree keeps. The clamp test reads bit 8 of the registered
magnitude, so the table's 256 and the test for keys past the table both clear
g. An edge pixel's leaf 0 already holds {0, its group}, the smallest value in
the tree, so the explicit choice in the last stage gives the same result as
the formula (a fault planted there is equivalent).

The unit forms g on every pass and has no input for the pass's two-set bit.
Forcing g to 0 on a one-set pass is left to the logic after the unit.

Magnitude table
---------------

Entry k of the table holds ``|s|`` for the key 2D² + e = k + 1, that is
min(256, R(D²) − 4(1 − e)) with R(n) = floor(8√n + 0.5). Entry 0 (D² = 0, an
edge pixel) holds 0. A tree result of 2,048 or more (key 2,049 and up) gives
256. Key 2,049 is D² = 1,024 won by an edge pixel, for which the formula also
gives 256, so the 1,024 clamp of the specification needs no other compare.
The table is generated by ``scripts/gen_sqrt_table.py`` into
``rtl/lane/dist_sqrt_table.svh`` with integer arithmetic and is cross-checked
there against floating point. ``--check`` compares the committed file with
the generator's output. It fills one DP16KD as 2,048 × 9.

The sign follows the centre pixel's inside bit and an edge pixel gets s = 0.
``dist_inside`` and ``dist_layer`` are the centre pixel's own bits. The group
is formed beside the table read and the clamp, as the section Edge group
describes.

Position
--------

The unit follows ``mask_row_start`` and ``mask_pass_start`` alone. A pass start
also starts a row. Window row and column are counted from these marks, and a
pixel is an output pixel when both are 64 or more, which gives rows −4 … L + 3
and window columns 32 … W + 39. The row count saturates at 65. ``pass_length``,
``pass_width64`` and ``LANE`` are not used, because every pass brings exactly
L + 72 rows of W + 72 pixels. A stream that breaks this rule is not detected
here.

Pipeline
--------

Every stage is one register, with valid bits reset and data not.

===============================  ======  ====================================
Stage                            Clocks  Module
===============================  ======  ====================================
input registers, position        1       ``distance_unit``
RAM read, RAM data register      2       ``dist_column``
candidates, nearest below        2       ``dist_column``
rank, key                        2       ``dist_column``
taps, leaves                     2       ``dist_row``
minimum tree                     6       ``dist_row``
table, clamp, sign and group     3       ``dist_magnitude``
total                            18
===============================  ======  ====================================

A mask pixel sampled at one clock edge gives its output pixel 18 clocks later,
and no stage holds a pixel back. The localparam ``PIPELINE_DEPTH`` (18) is
therefore also the largest number of output pixels that can still appear after
``mask_valid`` stops, which is the figure the lane throttle uses.

Resources and timing
--------------------

The figures compare commit e9a19c9, before the edge group, with commit
aa559de. Each was synthesized alone and placed out of context at 100 MHz on
seeds 1, 2 and 3.

.. code-block:: sh

   flow/ooc.sh distance_unit 100 OUT SEED

===========================  =======================  =======================
Resource per lane            e9a19c9                  aa559de
===========================  =======================  =======================
LUT4, logic                  1,418                    1,684
LUT4, carry                  962 (481 CCU2C)          1,084 (542 CCU2C)
LUT4, total                  2,380                    2,768
flip-flops                   2,939                    3,236
DP16KD                       5 (4 window, 1 table)    6 (5 window, 1 table)
MULT18X18D                   0                        0
===========================  =======================  =======================

The LUT count is the one that nextpnr reports before packing. Most flip-flops
are the 65 taps of 23 bits and the 70 tree registers of 14 bits. The leaf keys
still use the synchronous set and reset inputs, and both netlists have 519
flip-flops with a set or reset input.

====  ==========  ==========  ===============================================================
Seed  e9a19c9     aa559de     Worst path at aa559de
====  ==========  ==========  ===============================================================
1     131.15 MHz  143.53 MHz  ``above_opposite_4`` to ``rank_5``, 6.97 ns, 4.11 ns of it routing
2     122.84 MHz  144.28 MHz  ``below_opposite_4`` to ``rank_5``, 6.93 ns, 4.01 ns of it routing
3     125.41 MHz  144.11 MHz  ``below_opposite_4`` to ``rank_5``, 6.94 ns, 4.08 ns of it routing
====  ==========  ==========  ===============================================================

All six runs meet 100 MHz, a third above the 75 MHz render clock. At e9a19c9
the limit was the leaf stage (``tap_rank`` to a low leaf, 7.62 to 8.14 ns,
two thirds of it routing). At aa559de the limit is the column rank stage,
where the (dy, b) compare of above and below feeds the compare of the
opposite and edge candidates. The leaf stage is one compare bit wider but is
not the worst path on any of the three seeds, and we have not traced why.
An earlier version fed the table's block RAM output straight into a
subtractor for the half pixel, which put the 4.85 ns clock-to-output of the
DP16KD in a 7.9 ns path. Folding the half pixel into the table removed that
path. In the full device with eight lanes, seed 3 of the run at c358c0c had
its worst render path in this unit's row and column position logic (13.0 ns,
one routing hop of 5.5 ns) and met 75 MHz at 77.0 MHz. The full device has not
been placed with the five-RAM window yet.

Checks
------

At commit 348b0cc the three tools of the coding rules accept the four files
with no warning, with ``distance_unit`` as the top: Verilator
``--lint-only -Wall``, Icarus ``-g2012`` and Yosys ``read_slang``. Commit
348b0cc changes only comments and a loop variable against aa559de.

At commit aa559de the unit was compared pixel by pixel with a brute-force
search of the definition in Verilator, using a testbench that is not kept in
the repository. It ran 40 seeds of eight passes back to back, W from 64 to
256, L from 1 to 100 and ``mask_valid`` gaps of 0, 20 and 60%, with four
kinds of mask: random bits, a uniform class with a few opposite pixels, random
rectangles, and a uniform class with a few edge pixels. Layer and group bits
were random, the group only on edge pixels.

======================================================  ==========
Result at aa559de                                       Pixels
======================================================  ==========
compared (s, inside, layer, group, row and pass marks)  2,996,328
different from brute force                              0
g = 1                                                   788,987
winner decided by b (both b at the smallest key)        156,189
``|s|`` = 256                                           989,170
``|s|`` = 256 by an edge winner at D² ≤ 1,024           791
======================================================  ==========

Eight faults planted in copies of 348b0cc each gave mismatches on seeds 1
to 3: the OR of both layers in a doubly set leaf, the key test in place of
``|s|`` = 256, no clamp on g, the vertical compare without b, a counter that
keeps its old b on a hit, the edge counter taking the layer for b, a leaf
that takes b from one side only, and the two cases of the group formula
swapped. The fault in the explicit group of an edge pixel gave none, as the
section Edge group explains. That testbench did not reset the unit in the
middle of a pass.

``make tb-distance`` passes 34 of 34 at commit 348b0cc, with the flush in
mid-pass among them. It checks s, inside, layer and the marks, and does not
drive ``mask_group`` or read ``dist_group``. Neither replaces the distance
unit testbench that row R1 of the design review asks for, which is written
from the specification.
