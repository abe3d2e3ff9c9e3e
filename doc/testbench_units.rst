Lane unit testbenches
=====================

Each render lane stage has its own testbench, and a fifth one runs the whole
lane. They are Verilator models driven from C++ clock by clock, with the C++
reference model (``build/model/libd2db.a``) linked in, so the expected value of
every output comes from the model stage that the specification defines:
``scan_convert``, ``lane_distance``, ``profile_value``, ``blur_vertical`` with
``blur_horizontal``, and ``render_lane``. The testbenches were written from the
renderer specification and the units note, not from the RTL. They add what the
model leaves out, which is timing: bus gaps, ``advance_ok`` stalls, a slow
packer, held band starts, resets in mid-pass and table writes during a pass.
Where a case is small enough, the pixels that matter were also worked out by
hand from the rules of the specification. The testbench then checks these
pixels in the model and in the unit, so an error shared by both still fails.

=====================  ==================================  =====  ========
Target                 Unit under test                     Cases  Run time
=====================  ==================================  =====  ========
``tb-scan``            ``scan_converter``, LANE 0, 3, 7    183    10.5 s
``tb-distance``        ``distance_unit``                   50     3.3 s
``tb-profile-blur``    ``profile_unit``, ``blur_unit``     46     2.5 s
``tb-lane``            ``lane``, LANE 5                    44     2.2 s
=====================  ==================================  =====  ========

The case counts and run times are from the testbench binaries, one core
each, at commit e32ff16 for ``tb-scan`` and ``tb-distance`` and at commit
c65417b for ``tb-profile-blur`` and ``tb-lane``. A clean build and run of all
four targets
(``make BUILD=build/tbunits/clean tb-scan tb-distance tb-profile-blur tb-lane``)
took 134 s at commit e32ff16, almost all of it in Verilator and the C++
compiler. The four targets are in ``CI_CHECKS``.

Common rules
------------

- Every clock the testbench sets the inputs, evaluates, samples the outputs
  and then takes the rising edge. A transfer is a sampled clock with its strobe
  high.
- Every case prints one ``PASS`` or ``FAIL`` line with the first four errors,
  and the last line is ``N passed, M failed``. The exit status is 0 only when
  no case failed. A crash or a time-out (900 s, ``TB_UNITS_TIMEOUT``) fails the
  target and prints its exit status after the last line.
- Gaps, stalls and pauses are random bursts from fixed splitmix64 seeds, so a
  run repeats exactly. ``--seed N`` changes every seed.
- Each output pixel must come exactly one stage depth after an input pixel:
  18 clocks for the distance unit, 4 for the profile unit and 12 for the blur.
  The lane's FIFO throttle is derived from these depths (Render lane note,
  section FIFO throttle), so a change of depth fails here first.
- Reset cases offer input on every clock of the reset, which must be dropped,
  require the outputs to be quiet from the first clock edge in reset on, and
  start the next pass in the first clock after the reset. The output of the
  dropped pass up to the reset is checked like any other.
- A model is built with ``-Wno-fatal``. Warnings are the lint target's job, and a
  planted fault that only draws a warning still has to be simulated.

Scan converter
--------------

The testbench sends the words that ``lane_words(dispatch(...))`` gives for the
lane, pass start, band starts (band B included), polygon headers and edge words,
and holds the bus three clocks after ``in_afull`` rises, as the dispatcher's
registers do. ``advance_ok`` falls in random bursts. It compares every pixel
{inside, edge, layer, group}, ``mask_row_start`` and ``mask_pass_start`` with
``scan_convert``, checks the pass values (L, S/64, bank, two-set bit, slot,
both kernels and the pass number) on every pixel of the pass, and fails on a
pixel with ``advance_ok`` low or after the last expected pixel. The layer map
of a pass goes in its pass start word P7, so every pass of a run can have its
own. Each run feeds its passes
back to back into one reset lane, and one case in each run is one pass. The
testbench sends as fast as ``in_afull`` allows, so the input FIFO is almost
full for most of most passes, and every case line gives the clocks with
``in_afull`` high.

=============================  ===================================================
Run                            Passes
=============================  ===================================================
line and space                 ``lines_v`` and ``lines_h`` at S = 2,048, 576 and 1,024
contacts                       ``contacts`` at three widths, ``lane_order_2048``
45-degree lines and jogs       the ``diagonal`` cases, ``diagonal_lines_2048``, and
                               10-pixel wires with 45-degree jogs of both
                               orientations in every lane and across every lane
                               boundary at S = 2,048, 576 and 1,024
edges outside the window       ``unclipped_wires_2048`` and ``unclipped_rail_1024``
                               (zone 15), ``open_outlines_2048``, ``zone_edges``,
                               the jogs sent unclipped in zone 15
layers                         ``layers_2048`` with layer map 0x0024FFF7, two passes
layer groups                   tags 0 to 3 overlapping, layer map 0x000A00F7 (tag 3
                               disabled but in group 1), S = 576 and 2,048
both layer groups              the same at S = 1,024 with layer map 0x000AFFFF
edge groups                    the edge group features below at S = 2,048 and 1,920,
                               a second time with the tags of the two groups
                               swapped in the polygons and in the layer map
layer map per pass             six passes with five layer maps, one set and two,
                               random polygons and the edge group features,
                               ``advance_ok`` held low for 20,000 clocks at the
                               last band of each pass but the last
two-set cases                  ``two_sets_2048`` passes 0 and 1 and
                               ``comb_limit_two_sets_2048`` pass 1
empty bands                    ``empty_full_2048``, ``short_stripe_576`` (L = 1),
                               ``format_error_1_576``, ``bank1_1024``
dense bands                    ``comb_limit`` at 2,048 and 1,024, ``rail_fingers``
dense threshold                bands held near the slack, see below
random polygons                900 random rectangles, diamonds and 45-degree
                               parallelograms on eight tags, overlapping, at six
                               widths, the last one unclipped
flush in mid-pass              reset during ``contacts_2048``, then two passes
single pass                    ``contacts_576`` alone, with nothing after it
=============================  ===================================================

W = 72, 128 and 256 and lanes 0, 3 and 7 are all covered, since every run goes
through all three lanes.

Edge groups
~~~~~~~~~~~

The edge group features are drawn in every lane, 26 columns apart, and between
236 and 290 of their pixels in each lane window were worked out by hand from
the crossing rules:

- single diagonals of group 0 and group 1, leaning both ways, on both sides of
  the piece,
- the acute vertex of a group-1 right triangle at the top and at the bottom,
  where the vertical side and the diagonal cross one row in one pixel, so the
  layer toggles twice and only the stored group bit gives group 1,
- a group-0 and a group-1 triangle on one diagonal, leaning both ways, where
  the edge marks cancel, the layer changes and the pixel stays inside,
- two triangles of one group on one diagonal, and two pieces crossing so that
  two diagonals pass through one centre, in group 0, group 1 and one of each,
- a group-1 diamond, a piece of a disabled tag, and a diagonal that starts on
  the vertical side of a rectangle of the other group.

In the layer map run, the next pass is sent while the last band of the current
one waits for ``advance_ok``. A case fails unless every word of the next pass
up to its band start 1 has been taken before the last pixel of the current
pass leaves. Each lane and pass met this with all of those words (9 to 86).

Dense rule
~~~~~~~~~~

The specification counts the clocks in which the readout waits for the next
band with ``advance_ok`` high, and a band is dense when the count exceeds the
slack max(0, 48W − 32(W + 72)). The testbench sees the mask port only, so at
each band start b ≥ 1 it counts the clocks with ``advance_ok`` high since the
last pixel of band b − 1 (the gap G) and collects the ``dense`` pulses since
then. Up to four pixels can still leave after the readout starts to wait, and
a band that has become ready takes four clocks to show its first pixel, so G
differs from the readout's own count by at most four clocks either way.

- G > slack + 6 needs exactly one pulse with ``dense_band`` = b.
- G + 6 ≤ slack allows no pulse.
- In between, at most one pulse, for band b.
- A pulse inside a band, for another band or before band 0 of a pass fails.

In the dense threshold run ``advance_ok`` never falls, and there the port sees
exactly three clocks more than the readout counts, so the rule is applied with
no margin: a pulse if and only if G − 3 > slack. The start word of band b + 1
closes band b, so the testbench holds that word until the last pixel of band
b − 1 is out plus a set delay. The run gave, on all three lanes:

=======  ====  =====  =========  ========
Case     Band  Slack  Gap G      Pulse
=======  ====  =====  =========  ========
W = 256  2     1,792  1,752      no
W = 256  3     1,792  1,832      yes
W = 256  4     1,792  1,795      no
W = 256  5     1,792  1,796      yes
W = 256  6     1,792  9          no
W = 128  3     0      38         yes
=======  ====  =====  =========  ========

The boundary sits between G = 1,795 and 1,796, so a wait of 1,792 clocks gives
no pulse and 1,793 gives one, which is the specification's "exceeds".
``unclipped_rail_1024`` (2.78 crossings per window pixel) is found dense twice
on every lane without any hold. The ``comb_limit`` cases at 0.4 byte per pixel
are never dense.

Distance unit
-------------

The testbench streams masks of W + 72 columns by L + 72 rows with random gaps
and compares s, inside, layer, the edge group g (``dist_group``),
``dist_row_start`` and ``dist_pass_start`` with ``lane_distance`` on every pixel
of rows −4 … L + 3 and columns iW − 4 … (i+1)W + 3. The runs marked below take
their expected values from ``distance_brute_force`` instead, which searches
every candidate of the window in the order (key, b). ``mask_group`` is set only
on edge pixels, as the scan converter sends it. The distance unit has no
two-set input, so g is compared as for a two-set pass.

======================  ===========================================================
Run                     Passes
======================  ===========================================================
jog                     pattern at x ≤ 0 and on columns 1 … 15 from row 16 down, at
                        S = 2,048 and 576. The case also fails if the model does
                        not give D² = 545 at (32, 0).
diagonal lines          lines 6 and 1 pixels wide along both 45-degree
                        orientations, so the zero crossing on edge pixels is
                        checked on both
random masks            noise, sparse inside, sparse edges and random blocks at
                        W = 72, 128 and 256
random masks, more      eight random masks on lanes 0 to 7, S from 576 to 2,048,
seeds                   L from 1 to 40
uniform masks           all inside, all outside, all inside on layer 1, edge
                        pixels everywhere, one edge pixel
scan model masks        the model's lane masks of five cases
passes back to back     W = 72, L = 20, then W = 256, L = 40, W = 128, L = 1 and
                        W = 256, L = 33 with no gap between the passes
group at equal keys     brute force. Equal keys from a b = 0 and a b = 1 candidate
                        above and below, left and right and across rows (D² = 25),
                        edge winners of both groups, an edge winner against an
                        other-class winner of smaller key, and p in each region;
                        winners at D² = 961, 1,024 and 2,048 and no candidate; edge
                        pixels with and without candidates. 33 pixels were worked
                        out by hand.
group on random masks   brute force. Ten random masks with group bits on 30 to 70%
                        of the edge pixels, and blobs with edge pixels of both
                        groups
two-set case masks      brute force. The model's masks of ``two_sets_2048`` on
                        lanes 0 and 4 and ``comb_limit_two_sets_2048`` on lane 6
flush in mid-pass       reset after 30,000 mask pixels, then a new pass
======================  ===========================================================

Profile unit and blur
---------------------

The profile testbench loads random tables into both sets and both banks
through ``cfg`` (4,096 E entries and 16 contrast registers, with junk in the
unused data bits) and reads back every one of them, plus 16 addresses that hold
nothing, two clocks after ``cfg_addr`` settles. The empty addresses include the
old LAYER_MAP, E addresses with bit 11 set and the place of a contrast table of
set 1. Pixels carry random s patterns (all 1,024 in some passes, the reachable
−256 … 256 in others) in all four regions. ``pass_bank``, ``pass_two_sets``,
``pass_length`` and ``pass_width64`` are random on every clock except the pass
start, where the last two carry the pass's L and W/8 (L + 8 rows of W + 8
pixels). ``dist_group`` is random between pixels as well, so a pixel that uses
a live input instead of the latched one fails. A pixel reads E_g with
g = ``dist_group`` AND the latched two-set bit.

The conflict model follows the rule of the Render lane note, section Profile
unit. A table write counts when it goes to the bank latched at the last pass
start while that pass is in progress, which is from its pass start pixel up to
the clock after its last pixel and not after a reset. A write in the clock of
a pass start is judged by the state before that pass start.
``table_conflict`` must pulse exactly one clock after each such write and
never otherwise, and the number of pulses in each run must match.

- Banks: four passes back to back, bank 0, 1, 0, 1.
- Writes during a pass: a table write every 5 to 60 pixels to either bank.
  The interface note leaves open which pixel sees such a write first, so
  pixels within two clocks of it may show the old or the new value and every
  other pixel must be exact.
- Saturation: gains of 511 with offsets +511 and −512, gain 0 with offset −1.
- Reset in mid-pass: the tables keep their contents, and a table write and the
  next pass start come in the first clock after the reset. The pass starts
  offered during the reset carry the bank of that write, so a bank latched in
  reset would turn the write into a conflict.
- Two sets, reset in mid-pass: a one-set pass of bank 1, then a two-set pass
  of bank 0 that is reset after 700 pixels, when 255 pixels that read E_1
  have left. In the first clock after the reset, E_1 entry 40 of bank 0 is
  written with its top bit flipped and a one-set pass of bank 1 starts. A
  two-set pass of bank 0 follows, in which a quarter of the g = 1 pixels have
  s = 40 and bank 0 has unit gains and zero offsets, so 179 pixels must show
  the new entry. No conflict may follow the write, because the reset ended
  the pass that latched bank 0.
- Two sets: five passes of both banks, one set and two, with g random on every
  pixel but those at s = ±256, where the distance unit sends g = 0.
- E_0 at the clamp: E_1 entries 0x100 and 0x300 of both banks are written to
  differ from E_0, then two-set passes of s = +256 and −256 only must give the
  E_0 values.
- Writes to both sets during a pass: writes to E_0 and E_1 of either bank and
  to the contrast table, during one-set and two-set passes. A conflict must
  follow each write to the latched bank, whichever set it goes to, and none
  may follow a write to the other bank.
- Pass end: five passes, each with writes at set clocks from its last pixel,
  below. Once the last pixel but one is in, the testbench fixes the clock of
  the last pixel, of these writes and of the next pass start.

Writes of the pass end run go to E_0 unless marked. A clock is given from
the last pixel (0 is the clock of the last pixel itself). Outside the clocks
in the table, ``dist_valid`` has random gaps.

====  ====  ===  =  ==========================  ================================  ===========
Pass  Bank  W    L  ``dist_valid``              Writes (clock, bank)              Conflict at
====  ====  ===  =  ==========================  ================================  ===========
1     1     72   3  low for 40 clocks after     0 (1), +1 (1, offset),            0, +1
                                                +2 (1, E_1), +3 (1, gain),
                                                +20 (1), +30 (0)
2     0     128  1  low for 6 clocks before     −6 (0), −1 (0, E_1), 0 (1),       −6, −1, +1
                    and 4 after                 +1 (0, gain), +2 (0),
                                                +3 (0, E_1)
3     1     256  2  low for 2 clocks before,    −2 (1), 0 (0, E_1), +1 (1),       −2, +1, +3
                    pass 4 starts at +1         +2 (1, E_1), +3 (0)
4     0     72   6  pass 5 starts at +1         +1 (1), +2 (1, E_1),              +2
                                                +3 (0, offset)
5     1     72   1  end of the run              +1 (1, E_1), +2 (1), +3 (0),      +1
                                                +200 (1, E_1), +600 (1, gain)
====  ====  ===  =  ==========================  ================================  ===========

The write at +1 after pass 3 goes to the old bank in the clock of the next pass
start and counts. The one at +1 after pass 4 goes to the bank that the next
pass latches in that clock and does not.

The blur testbench streams v over rows −4 … L + 3 and W + 8 columns and
compares every output pixel and marker with ``blur_vertical`` and
``blur_horizontal``. The pass inputs (W, L and both kernels) are random on every
clock except the pass start.

- Identity kernels (1,024, 0, 0, 0, 0), which must return v.
- Random 11-bit kernels, Gaussian kernels and L = 1, back to back with different
  W and L, so the pixels of one pass leave with their own kernel.
- Random kernels of gain exactly 1,024 (four side taps below 129, the centre
  tap making up the rest), with random and pattern v, so that no output
  saturates.
- Saturation: every coefficient 2,047 with v = 255, each direction alone at its
  largest, and u saturated at 4,095 with an output below 255.
- Reset in mid-pass, then a new pass.

Lane
----

The lane testbench sends the whole broadcast bus of ``dispatch``, so the lane
must drop the words for other lanes, and holds a word for this lane three
clocks after ``lane_afull``. It loads both sets of both table banks through
``cfg``, with an all-ones write to the old LAYER_MAP address (``cfg_addr``
0x0007) among them, reads that address back as 0, reads back the contrast
registers, 64 random entries of each set and six empty addresses, and then
compares every 72-bit FIFO word (header, tags and pixels) with ``render_lane``.
The layer map and the two-set bit of each pass come in its pass start words.

The lane FIFO is modelled with 512 words. ``out_free`` counts a write two
clocks late and a read three to eight clocks late, the worst that the Render
lane note allows. The packer reads in random bursts, and the slow packer run
keeps the FIFO almost full for most of the pass. The testbench fails on any
word written while ``out_free`` is 0 and on any word beyond 512 held, and the
lane's own ``$error`` fails the run as well.

Apart from the write in the first clock after a reset, ``cfg`` writes nothing
while passes run, and every ``table_conflict`` fails the run. In the run of
one set then two sets, E_0, E_1, a gain and an offset of bank 0, the bank of
its last pass, are written 1, 2, 3 and 500 clocks after the last word of the
run has left the lane. No conflict may follow, and the four addresses must
read back their new values. This is the case "writes to bank 0 after the last
pass".

The model leaves the dense tag clear. The testbench reads ``mask_valid`` and
``mask_pass_start`` inside the lane to find the pass that each ``dense`` pulse
belongs to, and requires tag bit 2 on exactly the row words of that pass
written two clocks or more after the pulse. It reads ``advance_ok`` only for
the figures below.

=================================  ==================================  ========  ============
Run                                Passes                              Lowest    advance_ok
                                                                       out_free  low (clocks)
=================================  ==================================  ========  ============
contacts, two dies                 ``contacts_2048`` passes 0 and 1    510       0
diagonal, then other widths        S = 2,048, 576, 1,024, 576 (L = 1)  456       0
random tables and kernel           ``random_tables_2048`` twice        3         456
layers                             ``layers_2048``                     —         —
bank 1 and slot 1                  ``bank1_1024``, ``zone_edges_576``  —         —
slow packer                        ``comb_limit_2048``,                3         122,388
                                   ``contacts_576``
dense bands                        ``lines_h_2048`` with band 3 held,  —         —
                                   ``unclipped_rail_1024``,
                                   ``lines_v_2048``
random polygons, tables, kernels   random at S = 2,048, 1,024, 576     474       0
one set, then two sets             one set at S = 1,024, then two      504       0
                                   sets at 2,048 (identity kernels)
                                   and 576, three layer maps,
                                   E_0 and E_1 random
two-set cases                      ``two_sets_2048`` passes 0 and 1,   438       0
                                   ``comb_limit_two_sets_2048``
flush in mid-pass                  reset in ``layers_2048``, then the  510       1
                                   next pass
flush in mid-pass, two sets        see below                           510       1
=================================  ==================================  ========  ============

The figures are from ``make tb-lane`` at commit e32ff16, and those of the
two-set flush at commit 4eb9f7b. A dash marks a run
with a packer that never pauses. The lowest ``out_free`` of
3 agrees with the derivation in the Render lane note, which leaves at least 2
words free.

The lane testbench reads ``mask_valid``, ``mask_pass_start`` and
``advance_ok`` inside the lane. ``tb/units/lane.vlt`` makes only these three
public. With ``--public-flat-rw`` every port of the eleven MULT18X18D models
was registered as well, and g++ took over half an hour on the symbol table.

Reset in mid-pass with two sets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tables are random, with E_0 and E_1 different in both banks, gains from
128 to 240 and offsets from −40 to 0. The run has four passes at S = 2,048:

=======================  =======  ====  ==========  =================================
Pass                     Sets     Bank  Layer map   Kernels
=======================  =======  ====  ==========  =================================
``two_sets_2048`` 0      two      1     0x0004FFFF  the case's
``two_sets_lanes_2048``  two      0     0x02C4FF7F  the case's, reset after 1,000 words
``two_sets_lanes_2048``  one      1     0x0020FFFF  the case's
``two_sets_lanes_2048``  two      0     0x0022FFFF  identity
=======================  =======  ====  ==========  =================================

Lane 5 draws features of both groups in both cases. Its window holds tags 1
and 2 of ``two_sets_2048``, and tags 1, 2, 5, 6, 7 and 9 of
``two_sets_lanes_2048``, where the case's own map disables tag 7. The last
layer map puts each of these tags in the other group and enables tag 7.

The testbench takes g from the model's distance plane of each pass. The
1,000 words written before the reset cover 31 full rows, which depend on
distance rows −4 to 34, and those rows hold 4,942 pixels with g = 1. The run fails if that count is 0, and the
1,000 words are compared with the model.

The third pass waits on the bus until the reset, so the lane still holds
the pass words of the two-set pass when it is reset. In the first clock after
the reset the bus carries the first pass start word of the one-set pass and
``cfg`` writes E_1 entry 0x3EC of bank 0 (s = −20) with its top bit flipped.
That entry is the one that the most core pixels of the last pass read with
g = 1 (246 of them), and 74 of its words differ from those with the old
entry, which the run also requires. Every word of the last two passes must
equal the model with the new entry, no ``table_conflict`` may follow the
write, and the entry must read back with its new value after the run.

Multiplier model
----------------

``make tb-mult`` checks ``tb/prims/MULT18X18D.v``, the model that the RTL
simulations and the netlist run use for every multiplier. ``mult_selftest``
drives random operands, signs, enables and resets into four configurations
for 20,000 clocks and compares P on every clock with products that it
computes itself.

===========  ==========================================================  =======
Instance     Registers                                                   Latency
===========  ==========================================================  =======
``comb``     none, signed operands                                       0
``lane``     A and B on CLK0, B enabled by CE1, output on CLK0 (as       2
             ``dsp_multiply``)
``full``     A, B, pipeline and output, each with its own CE and a       3
             synchronous reset
``async``    output alone on CLK1, asynchronous reset between edges      1
===========  ==========================================================  =======

The check runs in Icarus and in Verilator, and then on three faulty copies of
the model in Icarus, each of which must fail. At commit 9ce8131 it printed:

.. code-block:: text

   mult_selftest: 79984 checks, 0 errors
   mult_selftest: 79984 checks, 0 errors
   tb-mult: bypass plant caught: mult_selftest: 79984 checks, 40699 errors
   tb-mult: enable plant caught: mult_selftest: 79984 checks, 23070 errors
   tb-mult: product plant caught: mult_selftest: 79984 checks, 78828 errors

The bypass copy skips the output register, the enable copy ignores every
register enable, and the product copy inverts bit 8 of the product. The model
has no Yosys simulation model to be compared with, and the RTL and the netlist
of ``make netlist-models`` instantiate the same model, so this self-check is
its only check. ``tb-mult`` is in ``CI_CHECKS``.

Block RAM model
---------------

``make tb-dp16kd`` checks ``tb/prims/DP16KD.v``, the block RAM model of the
RTL simulations. ``dp16kd_selftest`` drives random addresses, data, enables,
output enables and resets into four configurations for 20,000 clocks and
compares every output on every clock with reference memories of its own. The
36-bit references hold whole words and the true dual-port ones hold 9-bit
bytes, so neither shares the model's layout of 18-bit rows.

==========  ============================================================  =======
Instance    Configuration                                                 Latency
==========  ============================================================  =======
``ring``    36-bit, output registers, all byte enables on each write      2
            (as ``mac_rx``), synchronous reset
``plain``   36-bit, no output register, random byte enables, write        1
            enabled by CEA, asynchronous reset between edges
``dual_a``  port A 9-bit READBEFOREWRITE with output register, port B     2 and 1
            18-bit WRITETHROUGH, synchronous resets
``dual_b``  port A 18-bit NORMAL, port B 9-bit NORMAL with output         1 and 2
            register, asynchronous resets
==========  ============================================================  =======

The stimulus avoids what the block RAM leaves undefined. The two ports of one
memory never touch the same row in one clock, a 36-bit read never meets a
write to its word, and a port never writes while its reset is asserted.

The check runs in Icarus and in Verilator, and then on four faulty copies of
the model in Icarus, each of which must fail. At commit 994599a it printed:

.. code-block:: text

   dp16kd_selftest: 119976 checks, 0 errors
   dp16kd_selftest: 119976 checks, 0 errors
   tb-dp16kd: outreg plant caught: dp16kd_selftest: 119976 checks, 39365 errors
   tb-dp16kd: enable plant caught: dp16kd_selftest: 119976 checks, 9680 errors
   tb-dp16kd: writemode plant caught: dp16kd_selftest: 119976 checks, 7073 errors
   tb-dp16kd: bytes plant caught: dp16kd_selftest: 119976 checks, 12956 errors

The outreg copy drops both output registers, the enable copy ignores OCEA
and OCEB, the writemode copy gives the old word for a WRITETHROUGH write on
port B, and the bytes copy writes bits 26:18 of a 36-bit word under the byte
enable of bits 17:9. Each configuration that the model refuses (a width of 4,
an unknown REGMODE or WRITEMODE, unequal REGMODE in the 36-bit form) stopped
the run with ``$fatal`` in a separate trial that is not part of the target.

The model is checked only against its own reference memories. The timing of
the output register, the 36-bit pin order and the behaviour of OCEA in the
36-bit form come from the Trellis cell definitions and nextpnr, not from a
Lattice document, and no bitstream was read back. ``tb-dp16kd`` is in
``CI_CHECKS``.

Running
-------

.. code-block:: sh

   make tb-scan                                  # or tb-distance, tb-profile-blur, tb-lane
   make tb-lane TB_ARGS="--only dense --seed 7"  # runs whose name contains "dense"
   make tb-units-plant                           # every testbench must fail on a planted fault
   make tb-mult                                  # MULT18X18D model, with its planted faults
   make tb-dp16kd                                # DP16KD model, with its planted faults
   make tb-units-coverage                        # line coverage of rtl/lane, outside CI

Binaries, Verilator models and logs are written to ``build/tbunits/``.

Planted faults
--------------

``make tb-units-plant`` runs each testbench with ``--plant``, which corrupts the
testbench's own data, and passes only if every run fails. ``expected`` flips one
bit of one expected value, and ``free`` makes the lane testbench report
``out_free`` 0 for 200 clocks in the middle of the output. At commit d641872 it
printed:

.. code-block:: text

   tb_scan --only contacts --plant expected failed as it must: FAIL contacts lane 0: contacts_576 pass 0: 1 error; pixel (100, -30) ...
   tb_distance --only jog --plant expected failed as it must: FAIL jog: R1 jog: 1 error; pixel (-4, 32) ...
   tb_profile_blur --only identity --plant expected failed as it must: FAIL blur identity: identity kernels, random v: 1 error; row 2 column 0 ...
   tb_lane --only contacts --plant expected failed as it must: FAIL contacts, two dies: contacts_2048 pass 0: 1 error; word 40 ...
   tb_lane --only contacts --plant free failed as it must: FAIL contacts, two dies: contacts_2048 pass 0: 4 errors; word written with out_free 0 at clock 28884; ...

The free fault also raised the lane's own ``$error`` (``word written into a full
lane FIFO``). A private copy of ``tb_distance.cpp`` with the distance depth set
to 17 failed both passes of the jog run (1,867 and 231 errors).

Faults of the second table set
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each check added for the second table set was run once on a faulty copy of
the working tree, made with one ``sed`` edit as the check was added (commits
0ee2c45 to 1d02fe7) and built in a separate build folder. The copies were not
committed. Every fault below made its target fail, with the cases listed for
the runs that were selected.

==================  ===============================================  =================================================
File                Fault                                            Failing cases
==================  ===============================================  =================================================
``dist_magnitude``  g not forced to 0 at ``|s|`` = 256               ``at the clamp`` (18 errors), hand-worked pixel
                                                                     (680, 0) among them
``dist_magnitude``  an edge pixel gets group 0, not its own          all 13 group cases of ``tb-distance``
``dist_row``        leaf b of two other-class columns ORed           ``equal keys`` and 9 random masks
                    instead of ANDed
``dist_row``        tree compares keys alone, left wins a tie        ``equal keys`` and 9 random masks
``tb_distance``     hand-worked g of one tie set to 0                ``equal keys``, in the model and in the unit
``scan_engine``     edge mark set, not toggled                       all 9 ``edge groups`` cases (104 to 136 errors)
``scan_readout``    group taken from the layer toggle of the pixel   all 9 ``edge groups`` cases, at the two acute
                    (``pixel[1] && pixel[2]``)                       vertices and the group-0 diagonal on a group-1
                                                                     side only
``scan_decoder``    two-set bit taken from P0 bit 22                 6 ``edge groups`` cases (pass values)
``scan_decoder``    a bank 1 pass keeps the previous layer map       6 ``layer map per pass`` cases
``tb_scan``         expected masks all drawn with layer map          15 of the 18 ``layer map per pass`` cases
                    0x00C3FF7F
``profile_unit``    g not ANDed with the two-set bit                 3 one-set passes with random g
``profile_unit``    two-set bit from the live input                  7 cases of ``two sets`` and writes to both sets
``profile_unit``    set bit ignored, E_1 on every two-set pixel      6 cases, both ``E_0 at the clamp`` among them
``profile_unit``    set decoded from ``cfg_addr`` bit 13             the read back (4,082 errors)
``profile_unit``    conflict only on E_0 writes                      ``E_0 at the clamp`` and writes to both sets
``lane``            ``mask_group`` of the distance unit tied to 0    both two-set passes of ``one set, then two sets``
``lane``            ``pass_two_sets`` of the profile unit tied to 0  both two-set passes of ``one set, then two sets``
``tb_lane``         old LAYER_MAP address expected to read all ones  ``layers: tables through cfg``
==================  ===============================================  =================================================

The layer-toggle fault is the rule that the edge group of a pixel could be
derived from the layer plane. In a full ``tb-scan`` run at commit f76c054 it
failed 39 of 174 cases: the edge group features, the layer map runs and the
random polygons, where overlapping pieces put a vertical side and a diagonal
into one pixel. Every run of a case file and both layer group runs passed, so
the generated cases alone would not have found it.

Faults of the two-set reset runs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each fault below was planted in a copy of ``rtl/lane`` in the build folder at
commit 4eb9f7b, and ``tb_lane`` and ``tb_profile_blur`` were built on the copy
and run in full, ``tb_scan`` as well for the last one. The copies were not
committed. Every case not listed passed.

==================  ==============================================  ==================================================
File                Fault                                           Failing cases
==================  ==============================================  ==================================================
``profile_unit``    bank, two-set bit and pass flag not reset       ``tb-lane``: the one-set pass of the two-set flush
                                                                    (conflict after the write). ``tb-profile-blur``:
                                                                    both reset runs, one conflict pulse each
``profile_unit``    an E_1 write in the first clock after a reset   ``tb-lane``: the two-set flush, its read back
                    is dropped                                      (0x68 for 0xE8) and its last pass (74 errors).
                                                                    ``tb-profile-blur``: the last pass of the two-set
                                                                    reset run (179 errors)
``scan_decoder``    a one-set pass keeps the layer map of the       ``tb-lane``: the one-set pass of the two-set flush
                    two-set pass before it                          (1,274 errors). ``tb-scan``: the swapped edge
                                                                    groups with one set and two layer map per pass
                                                                    cases, on every lane (9 cases)
==================  ==============================================  ==================================================

Before commit 4eb9f7b the one-set reset run of the profile testbench passed
with the first fault, because a pass start offered during the reset could
latch the other bank in the faulty copy. Before commit 5764841, when the next
pass was sent before the reset, the lane's two-set flush passed with the
third fault.

Faults of the pass end checks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each fault below was planted in a copy of ``tb_profile_blur.cpp`` or of
``profile_unit.sv`` in the build folder at commit c65417b, and the testbenches
were built on the copy and run in full. The copies were not committed. The
clocks are those of the pass end table, and every case not listed passed.

==============================  ==================================================  =============================================
Fault                           Failing cases                                       Writes that failed
==============================  ==================================================  =============================================
model ends the pass in the      pass end 1, 2, 3 and 5                              +1 of each
clock of its last pixel
model ends the pass two         pass end 1, 2 and 5                                 +2 of each
clocks after its last pixel
model ends the pass one clock   pass end 1, 2, 3 and 5                              0, +1, −6, −1, −2
after its last pixel but one
model keeps the pass until the  saturation, both ``E_0 at the clamp`` passes, pass  +2, +3, +20 and +200
next pass start                 end 1, 2 and 5
model counts the new bank in    saturation, pass 1 of ``reset in mid-pass``,        +1 after pass 3 and after pass 4
the clock of its pass start     bank 1 of ``E_0 at the clamp``, pass end 3 and 4
model keeps the pass end of     12 cases, among them both write runs and all five   among them +3 after pass 3 and +2 after pass 4
the pass before a new pass      pass end cases
``pass_width64`` driven as      pass end 1, 2, 3 and 5                              0, −6, −1, −2 and +1
W/8 − 1
``pass_length`` driven as       saturation, both ``E_0 at the clamp`` passes, pass  +2, +3, +20 and +200
L + 1                           end 1, 2 and 5
``pass_length`` driven as       four cases of the two write runs, pass end 1, 2, 3  0, −6, −1, −2 and +1
L − 1                           and 5
``profile_unit`` of commit      ``tb-profile-blur``: saturation, both               +2, +3, +20 and +200. ``tb-lane``: all four
118d247, with the two new       ``E_0 at the clamp`` passes, pass end 1, 2 and 5.   writes
inputs unused                   ``tb-lane``: writes to bank 0 after the last pass
==============================  ==================================================  =============================================

The planted ``profile_unit`` keeps a pass in progress until the next pass
start, as the unit did before it counted the pass geometry. Before the
testbench drove ``pass_length`` and ``pass_width64``, the new unit failed 7
cases of ``tb-profile-blur``, because both inputs read 0 and every pass ended
in its eighth row.

Faults in the RTL
~~~~~~~~~~~~~~~~~

When this trial was made, ``tests/mutants.tsv`` had no row in ``rtl/lane``. The
lane rows that CI now runs are described in ``doc/mutants.rst``. We drew faults in a clone of the repository with the project's own tool,
``scripts/mutants.py draw --seed 101 --count 16`` at commit 3f084db and
``--seed 202 --count 40`` at commit ca2d035, over the thirteen stage files, and
ran them with ``scripts/mutants.py run``. The table in the clone was not
committed.

Of the 56 faults drawn, 29 do not compile, nearly all of them ``compare-flip``
on a nonblocking assignment (``<=`` turned into ``>``), and the runner counted
them as caught. One more (seed 202, M033) could not be planted, because its
line appears three times in ``scan_decoder.sv`` once indentation is stripped.
The 27 faults that build gave:

=====  ===================  =================  ======  ======================================
Seed   File                 Operator           Result  Fault
=====  ===================  =================  ======  ======================================
101    scan_engine          arith-swap         caught  column step of a segment reversed
101    scan_fifo            const-step         caught  output from the second head slot
101    distance_unit        arith-swap         caught  row count goes down at a row start
101    scan_converter       compare-flip       caught  plane sweep never ends
101    dist_magnitude       bit-invert         caught  ``valid_2`` set by reset
101    blur_unit            bit-invert         missed  ``line_write`` set by reset
202    dist_magnitude       bit-invert         caught  ``out_valid`` set by reset
202    profile_unit         logic-swap         caught  E written by any cfg write
202    scan_converter       logic-swap         caught  buffer free during the sweep
202    blur_kernel          arith-swap         caught  rounding constant four times too big
202    scan_fifo            compare-flip       caught  writes only when full
202    blur_kernel          const-step         caught  wrong products in a partial sum
202    dist_row             const-step         caught  reach of 33 columns
202    dist_magnitude       compare-flip       caught  clamp inverted
202    dist_magnitude       bit-invert         caught  sign of s forced
202    dist_row             const-step         caught  one tree node dropped
202    scan_converter       compare-flip       caught  engines write the buffer being read
202    dist_magnitude       const-step         caught  layer from the wrong bit
202    scan_readout         const-step         caught  pixel field four bits wide
202    profile_unit         const-step         caught  gain always from bank 0
202    distance_unit        logic-swap         caught  output pixel on either row or column
202    profile_unit         logic-swap         caught  conflict without a pass or bank match
202    profile_unit         const-step         missed  E read index 12 bits wide
202    profile_unit         const-step         missed  tag of 4 bits
202    scan_readout         const-step         missed  plane read address 11 bits wide
202    distance_unit        const-step         missed  tag of 4 bits
202    scan_engine          const-step         missed  step sign-extended by one more bit
=====  ===================  =================  ======  ======================================

Every missed fault is equivalent.

- ``line_write`` set by reset writes one line buffer word during reset, and
  every word is rewritten eight times before an output row reads it.
- The other five widen a value by one bit that is then dropped by truncation,
  or that is 0 for every address that is used: an E address has bit 11 clear,
  a tag gains a constant 0 on top, and the extra bit of the read address and
  of the column step falls off the 10-bit and 16-bit destinations.

Coverage
--------

``make tb-units-coverage`` rebuilds everything with ``--coverage-line``, runs the
four testbenches and merges their data. At commit 5ed362b it gave 1,032 of
1,043 coverage points (98.0%) and every line of ``rtl/lane`` but three:

At commit 000519d, with the second edge-brightness set, it gave 1,046 of 1,049
lines (99.7%), and the three missed lines are the same three: a pass start
that meets an open band, the default of the pass word case (a ninth pass
word) and the hit branch of ``since_next`` in ``dist_column``.

- ``scan_decoder``: a pass start that finds a band still open. Since band start
  B closes every pass this happens only after a dispatcher that stops in
  mid-pass without a flush, and the model has no such stream.
- ``scan_decoder``: more than seven pass start words in a row (eight since the
  second edge-brightness set).
- ``dist_column``: one return of ``since_next``, which Verilator attributes to
  the function body although the results of the distance cases depend on it.

Failing cases and open points
-----------------------------

No case fails at commit e32ff16, on the scan converter and profile unit of
3a0699a and the distance unit of aa559de and 348b0cc. No case of
``tb-profile-blur`` or ``tb-lane`` fails at commit c65417b.

- The interface note gives no conflict outcome for a table write in the clock
  of a pass start. The testbenches judge it by the state before that pass
  start, as the lane note does, which also makes the write in the first clock
  after a reset conflict-free. With a model that counts the new bank from the
  pass start pixel's own clock, 5 cases fail (section Faults of the pass end
  checks).
- The pass end is checked at W = 72, 128 and 256 and L = 1 to 6 only. The
  profile unit's row count at L = 65,535, where L + 7 needs 17 bits, is not
  run.
- The lane testbench makes no table write while a pass runs, so it checks the
  lane's conflict only where none may come. The profile testbench checks the
  pulses themselves.

- The distance testbench sets ``mask_group`` only on edge pixels, as the port
  contract says, and the profile testbench sends g = 0 wherever s = ±256, as
  the distance unit does. Neither unit is checked on input outside that
  contract.
- The distance unit has no two-set input, so its g is checked as for a
  two-set pass. The two-set bit is applied in the profile unit and is checked
  there and in the lane.
- The two-set case runs use ``two_sets_2048`` and ``comb_limit_two_sets_2048``,
  and the lane's two-set flush also ``two_sets_lanes_2048``, on lane 5.
  ``diag_limit_two_sets_2048`` (45-degree shapes of both groups at the density
  limit) runs in the top-level testbench only. The unit testbenches therefore
  see no 45-degree edge at the density limit, and in lanes 2 and 6 no two-set
  feature but the combs of ``comb_limit_two_sets_2048`` in lane 6 of the
  distance testbench.
- Every pass value is latched again at each pass start, and the pass start
  pixel of the profile unit already uses the new bank and two-set bit. A
  two-set bit or layer map that survives a reset is therefore seen only where
  the next pass does not replace it, or through the conflict flag that goes
  with the bank. A two-set bit alone that survives in the profile unit or in
  the scan readout changes no output and is not caught.
- The lane's two-set flush holds the next pass until the reset. In the
  one-set flush the whole next pass has been sent before the reset. A lane
  that has taken the pass words of a one-set pass before the reset draws it
  with its own map even when it drops the map of a one-set pass that follows
  a two-set pass, the third fault of section Faults of the two-set reset
  runs.
- After a reset the lane counts no conflict until the next pass start (Render
  lane note, section Profile unit), although a ``render`` reset leaves the
  slot rendering. The interface note now states this outcome (section Where
  requests meet). The top-level testbench does not check that interval.
- The layer map run cannot see inside the scan converter. It shows that the
  next pass had sent its band 0 before the last pixel of the current pass, not
  that the engines drew it then, and it relies on the scan FIFO being shorter
  than that band.
- In the random passes of the layer map run, the two-set bit equals the bank
  bit. Only the ``edge groups`` run tells the two apart.
- The random profile tables saturate v at 0 or 255 on part of the pixels,
  which hides the E value there. The identity-kernel two-set pass of the lane
  and the ``E_0 at the clamp`` passes are the ones where every E value shows.
- Line coverage (``make tb-units-coverage``) was not run again for the second
  table set. The figures in the coverage section are those of commit 5ed362b.

- Before the units note added band start B (commit 354f64c), the case "single
  pass with nothing after it" stopped at row 92 of ``contacts_576`` on every
  lane, because a band is closed only by the next band or pass start. The
  testbench then had to send a trailing pass start to finish a run. The
  contract now closes every pass, and the case passes unchanged.
- ``scripts/mutants.py`` applies ``compare-flip`` to the first ``<=`` of a line,
  which in RTL is nearly always a nonblocking assignment, and a mutant that does
  not build counts as caught. The operator should skip assignments, and the
  runner should report a mutant that does not build instead of counting it.
  Its draw also takes lines that are unique only with their indentation, which
  the runner then cannot plant.
- The lane runs at LANE 5 only. The scan converter, the only stage that uses
  LANE, runs at 0, 3 and 7.
- Outputs during the first clock of a reset are not checked. Every unit resets
  synchronously and the next stage is in the same reset.
- A random 11-bit kernel has a gain of about nine in each direction, so
  nearly every output of the random-kernel, reset and longest-stripe blur runs
  saturates at 255. With an extra register in every multiplier
  (REG_PIPELINE_CLK set to CLK0 in a copy of ``dsp_multiply.sv`` at commit
  68bb706) those runs still passed, while the identity, Gaussian and unity-gain
  runs and every profile pixel run failed (15 of 27 cases). These
  runs therefore check the markers and the saturation, and only the identity,
  Gaussian and unity-gain runs check the arithmetic of the blur datapath.
- The tests do not cover four-state values. The Verilator models start from
  zero, as the FPGA does after configuration, and the reset cases start from
  whatever a pass left behind.
