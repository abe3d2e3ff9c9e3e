Render lane
===========

A lane turns the polygons of its window into its W-column share of every
output row. ``lane`` filters the broadcast bus on its own bit of
``bus_lanes`` and chains four stages without back-pressure.
Each stage passes one pixel per valid strobe, with ``row_start`` and
``pass_start`` on the first pixel of a row and of a pass, and latches the pass
parameters at its own ``pass_start``. The blur output is packed eight pixels
to a word into the lane FIFO.

==================  =====  ===================================================
Stage               Depth  Output
==================  =====  ===================================================
``scan_converter``  0      inside, edge, layer and edge group on mask rows
                           −36 … L + 35, W + 72 columns
``distance_unit``   18     s, inside, layer and group on rows −4 … L + 3,
                           W + 8 columns
``profile_unit``    4      v on the same rows and columns
``blur_unit``       12     output pixels on rows 0 … L − 1, W columns
==================  =====  ===================================================

Depth is the number of clocks from a valid input pixel to the output pixel that
it releases. For the scan converter it is the number of pixels that can still
leave once ``advance_ok`` falls. It is 0 because ``mask_valid`` is gated by
``advance_ok`` directly.

Profile unit
------------

The edge-brightness tables E_0 and E_1 each hold both banks in their own
DP16KD as 2,048 × 9, indexed by {bank, s}. Port A of each serves the register
bus and port B the pixels. The contrast table is held in registers (two banks
of four 9-bit gains and four 10-bit offsets) and serves both sets.

==============  ==============================================
cfg_addr        Contents
==============  ==============================================
0x4000 + k      E_0 bank 0 entry k, bits 7:0
0x4400 + k      E_0 bank 1 entry k
0x4800 + 2r     bank 0 region r gain, bits 8:0
0x4801 + 2r     bank 0 region r offset, bits 9:0
0x4810 + 2r     bank 1 region r gain
0x4811 + 2r     bank 1 region r offset
0x5000 + k      E_1 bank 0 entry k
0x5400 + k      E_1 bank 1 entry k
==============  ==============================================

cfg_addr bit 12, which is bit 14 of the byte address, selects the set.

A pixel reads E_g, where g is ``dist_group`` AND the two-set bit of its pass.
The bank and the two-set bit are latched together at ``dist_pass_start`` from
``pass_bank`` and ``pass_two_sets``, and the pass start pixel itself already
uses the new values. Both tables are read on every pixel, and the set bit,
registered beside the reads, selects one of them in the first clock. The
pipeline then selects the region's gain and offset, multiplies in one
MULT18X18D and rounds and clamps, four clocks in all, as before the second
set, so ``PROF_DEPTH`` and ``FREE_MIN`` in ``lane.sv`` are unchanged. The E
and gain registers of the second clock are the multiplier's A and B input
registers, and ``product_3`` is its output register. The offset is added
before the rounding shift, as (E·G + 256·offset + 128) >> 8, which equals the
specification's rounding followed by the offset because the shift takes the
floor. A single adder then follows the multiplier. The arithmetic is that of
the specification, section Profile and contrast, and the blur follows its
section Beam-spot blur.

Each RAM read is skipped on a clock where a register write hits its own
address in its own set. Yosys then sees no read-write collision and maps each
table to one block RAM with no bypass logic of its own. A pixel that reads the
entry being written in the set that it uses takes the new value from a bypass
register, so a write to the bank in use gives the old entry before that clock
and the new one from it on.

``table_conflict`` pulses for one clock after a write to E_0, E_1 or the
contrast table of the bank that the profile unit latched at its last
``dist_pass_start``, made while that pass is in progress. The unit takes
``pass_length`` and ``pass_width64`` with the bank and counts the L + 8 rows of
W + 8 pixels of the pass, where W is 8 · ``pass_width64``. The pass is in
progress from its pass start pixel up to the clock after its last pixel, or up
to a reset.

- A write two or more clocks after the last pixel, with no new pass started,
  counts no conflict. Neither does a write after a reset before the next pass
  start.
- A write in the clock of a pass start is judged by the state before that
  pass start. It counts for the bank of a pass that is still in progress in
  that clock, as the previous pass is when the next one follows right after
  its last pixel, and not for the bank that the new pass latches. The new
  bank counts from the next clock on.

Register reads answer on ``cfg_rdata`` two clocks after ``cfg_addr`` is stable.
The profile unit answers its table addresses, and every other address reads
0. That includes cfg_addr 0x0007, where release 1 had LAYER_MAP.

Beam-spot blur
--------------

The eight line buffers are one memory of 64-bit words, one word per column that
holds the eight rows above the current one. Each pixel reads its column and
writes the word back two clocks later, shifted by one row. With W + 8 ≤ 264
columns this is 512 × 64 in two DP16KD. A column is read again only a row later,
so the read and write addresses never meet. The read is still skipped on a
same-address write, for the same reason as in the profile unit.

The vertical and horizontal passes are one ``blur_kernel`` each. A kernel adds
the symmetric pairs, multiplies the five sums by their coefficients in five
MULT18X18D, adds the products with the rounding constant and saturates, five
clocks from taps to result. The pair sums are registered in the fabric and
then in the multipliers' A input registers. The coefficients go into the B
input registers, which load one clock after ``load``, and the products leave
from the output registers. The partial sums are added and saturated in one
stage, which keeps the kernel at five clocks. The horizontal window of nine u values moves only
on a valid u. Each kernel loads its coefficients when the first pixel of a pass
reaches its taps, so the pixels of the previous pass still in the pipeline keep
their own kernel.

Output words
------------

The header word is written with the first blur pixel of a pass and the row
words with every eighth pixel, so the two never fall on one clock. The header
fields (L, S/64, bank and pass number) are taken at ``dist_pass_start``, which
lies inside the pass that the scan converter reads.

Tag bit 2 is set on a row word once a dense band has been found in the word's
own pass. The scan converter runs up to a pass ahead of the blur output, so the
lane keeps one flag per pass parity. The scan converter's pass start clears the
flag of the new pass, ``dense`` sets the flag of the pass being read, and the
blur's pass start moves the output to the next flag.

The layer map comes with every pass as its pass start word P7 and is applied
inside the scan converter (Scan converter note, section Drawing), so the lane
holds no layer register. After a flush the next pass brings its own map.

FIFO throttle
-------------

``advance_ok`` is registered and is high when ``out_free`` was at least 8 on the
clock before. We derive the 8 words as follows.

- ``out_free`` counts a write of ``async_fifo`` from the clock after it. We
  allow 2 clocks, so that ``out_free`` may also pass through one register in
  the top level. Reads show late and only make ``out_free`` smaller.
- Take a clock c in which a mask pixel starts, so ``out_free`` was at least 8
  in clock c − 1. At the end of clock c − 1 at most 18 + 4 + 12 = 34 pixels are
  in the pipeline registers and 7 wait in the packing register. One more starts
  in clock c. These 42 pixels make at most 5 words.
- At most one header word can be due, because two pass starts are at least 73
  rows apart.
- Writes made in clocks c − 2 and c − 1 may be missing from ``out_free``.

Let t be any clock with a write and c the last clock up to t in which a pixel
started. Every word written after clock c − 1 comes from the pixels above or is
the header, so there are at most 6 of them. The FIFO had at least 8 − 2 = 6
free words after clock c − 1, so the write at t has room. The threshold is
``FREE_MIN`` in ``lane.sv``, computed from the four stage depths. A change of a
stage's depth must be copied there.

The simulation model of ``lane`` stops with an error when ``out_valid`` is high
while ``out_free`` is 0. The guard is left out of synthesis.

Resources and timing
--------------------

The scan converter, the profile unit and the whole lane were synthesized alone
and placed out of context at 100 MHz, a third above the 75 MHz render clock,
before and after the second table set (e9a19c9 and 3a0699a), each from a clean
export of its commit, with LANE 0 and two seeds side by side.

.. code-block:: sh

   flow/ooc.sh <top> 100 <output folder> <1 or 2>

At 3a0699a the distance unit does not yet have ``mask_group`` and
``dist_group``. The lane was therefore run with a copy of ``distance_unit.sv``
that adds the two ports, leaves ``mask_group`` unused and ties ``dist_group``
to 0. That copy is not part of the repository. The lane figures of 3a0699a
thus lack the distance unit's own growth, including its fifth window RAM.

====================  =======  ======  ======  =====  =====  =====  =====  ===  ====
Unit                  Commit   Seed 1  Seed 2  LUT4   CCU2C  COMB   FF     EBR  MULT
====================  =======  ======  ======  =====  =====  =====  =====  ===  ====
``scan_converter``    e9a19c9  121.67  128.21  1,231  292    2,145  1,312  5    0
``scan_converter``    3a0699a  121.40  123.44  1,300  292    2,214  1,361  9    0
``profile_unit``      e9a19c9  128.83  125.28  411    6      429    233    1    1
``profile_unit``      3a0699a  125.64  118.60  465    6      483    235    2    1
``lane``              e9a19c9  121.85  119.03  3,201  965    5,985  5,399  13   11
``lane``              3a0699a  120.12  116.09  3,247  968    6,041  5,371  18   11
====================  =======  ======  ======  =====  =====  =====  =====  ===  ====

Fmax is in MHz from the nextpnr report of each run, and every run meets
100 MHz. LUT4, CCU2C and FF are the Yosys counts. COMB is the nextpnr count of
TRELLIS_COMB cells after packing, which holds LUT4, carry and distributed RAM
logic. EBR is DP16KD and MULT is MULT18X18D. The scan converter and the lane
also use 18 TRELLIS_DPR16X4. The lane has 28 fewer flip-flops, because the
LAYER_MAP register and its read path are gone while the fourth plane bit adds
49 in the scan converter.

The profile unit is limited on both seeds by an E table's output through the
set and bypass select into the multiplier's A input register. The select is
now a LUT5 (two LUT4 and a PFUMX):

.. code-block:: text

   clk-to-q  5.05  edge_sets[1].edge_table.0.0.DOB5
   routing   1.03  edge_pixel_read[5]
   logic     0.35  edge_1 select (PFUMX)
   routing   1.46  edge_1[5] -> multiplier.multiplier.A5
   setup     0.06  (seed 1, 7.96 ns; seed 2, 8.43 ns)

Before the change the same path had a LUT4 and took 7.76 ns on seed 1. The
lane is limited in the scan converter on both seeds, as before: on seed 1 from
the input FIFO head into the decoder's ``vertex_x`` (8.32 ns, 5.20 ns of it
routing, 8.21 ns at e9a19c9), on seed 2 from a plane output into the readout
word register (8.61 ns, 8.40 ns at e9a19c9 for the same path).

Block RAM per lane, from the port widths of the synthesized cells:

=========================  ==============  ======  ============================
RAM                        Size            DP16KD  Ports
=========================  ==============  ======  ============================
scan input FIFO            512 × 34        1       36 bits
scan planes                4 × 1,024 × 24  8       1,024 × 18, two a plane
distance window            512 × 114       4       36 bits (release 1 window)
distance magnitude table   2,048 × 9       1       9 and 18 bits
E_0, E_1                   2 × 2,048 × 8   2       2,048 × 9
blur line buffer           512 × 64        2       36 bits
=========================  ==============  ======  ============================

That is 18 a lane at 3a0699a with the release 1 distance window. With the
window of 149 bits in five DP16KD that the distance unit needs for the edge
group, a lane takes 19, and the device 8 × 19 + 16 lane FIFO RAMs + 6 others
= 174 of 208 (126 in release 1). The requirements estimate 16 RAMs for the
profile units of eight lanes, which the two E tables a lane meet exactly, and
24 for the scan converters, which take 72.

The whole design was synthesized at 3a0699a with the same copy of the distance
unit (``flow/synth.sh``, then ``flow/check_synth.py``): 32,197 LUT4, 50,840
flip-flops, 159 DP16KD and 88 MULT18X18D, every count within the device. The
159 are 7 fewer than 8 × 18 + 22, because with ``dist_group`` tied to 0 nothing
reads E_1 in lanes 1 to 7 (the register bus reads lane 0 only), and Yosys
removes those tables. The packed design passes ``flow/check_pack.py`` and the
floorplan check of the files floorplan. The floorplan check of the lanes
floorplan fails, because each lane's RAM region holds one row of 13 DP16KD
sites (lane 0 needs 18, lanes 1 to 7 need 17 in this run).

Registered multipliers
----------------------

Every multiplier of the profile unit and the blur is one ``dsp_multiply``, which
instantiates a MULT18X18D with its A and B input registers and its output
register in use. Yosys maps an inferred product to a MULT18X18D with no
registers of its own, so the operand and product registers stayed in the fabric
and the routes to and from the DSP column were timed together with the
multiplier. With the registers inside the DSP, nextpnr times the paths up to
the input register pins and from the output register pins.

===========  =====  ==================================================
Port         Dir    Meaning
===========  =====  ==================================================
``clk``      in     CLK0 of every register
``a``        in     operand A, taken every clock (CE0 tied high)
``b_load``   in     CE1, enable of the B input register
``b``        in     operand B, taken when ``b_load`` is high
``product``  out    unsigned product of A and B as held two clocks before
===========  =====  ==================================================

================  ===============  ==========================================
Parameter         Value            Reason
================  ===============  ==========================================
REG_INPUTA_CLK    CLK0             operand A register
REG_INPUTB_CLK    CLK0, CE1        operand B register, held between loads
REG_PIPELINE_CLK  NONE             a third register would add a clock
REG_OUTPUT_CLK    CLK0             product register
GSR               DISABLED         no register has a reset value to keep
RST0              tied low         datapath registers are not reset
================  ===============  ==========================================

The output register is used instead of the pipeline register because nextpnr
picks the multiplier's timing from REG_INPUTA_CLK, REG_INPUTB_CLK and
REG_OUTPUT_CLK only, and treats every registered pin as clocked by CLK0. With
the pipeline register instead, nextpnr would time the P pins from the input
registers through the multiplier, as if no register followed it.
nextpnr can move the B enable to another CE pin of the DSP, and its log then
reports a remapped connection (in the runs below, CE1 of the profile
multiplier to CE0 and CE1 of some horizontal kernel multipliers to CE2).
``make signoff`` follows every such move on every seed with
``flow/dsp_check.py`` (Sign-off runs, section Multiplier registers).

The pixel latencies stay as they were (profile unit 4 clocks, kernel 5 and
blur 12), so ``FREE_MIN`` in ``lane.sv`` is unchanged. The simulation model is
``tb/prims/MULT18X18D.v``, which honours the clock, enable and reset selection
of each register and stops the run on any configuration it does not model.

Lane timing with registered multipliers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The lane was placed out of context at 100 MHz on seeds 1, 2 and 3 at four
commits, each from a clean export of its commit:

- da4b9ba, with the multipliers inferred;
- 16c5f39, with the registered multipliers alone;
- 7b7e269, which adds the fabric pair register and the one-stage sum;
- f83ba20, which adds the profile offset before the shift (the design as it
  stands).

.. code-block:: sh

   flow/ooc.sh lane 100 <output folder> <seed>

==========  ======  ======  ======  ======  ======  ===  ==========
Commit      Seed 1  Seed 2  Seed 3  COMB    FF      EBR  MULT18X18D
==========  ======  ======  ======  ======  ======  ===  ==========
da4b9ba     123.4   115.3   109.4   6,011   5,785   13   11
16c5f39     107.9   112.6   104.4   6,033   5,328   13   11
7b7e269     106.3   125.6   118.7   6,008   5,399   13   11
f83ba20     121.9   119.0   117.7   5,985   5,399   13   11
==========  ======  ======  ======  ======  ======  ===  ==========

Fmax is in MHz, from the nextpnr report of each run, and every run meets
100 MHz. The flip-flop count first falls by 457, which are the pair,
coefficient and product registers of both kernels and the E, gain and product
registers of the profile unit, less the bits that Yosys had already found
constant. At 7b7e269 it rises by 71, the fabric pair registers less the total
registers that the one-stage sum removes.

At da4b9ba, seed 2 was limited by the profile multiplier from ``gain_2``
through the DSP into ``product_3`` (8.68 ns, 4.72 ns of it routing), which is
the kind of path that missed the render clock in the full device. Seeds 1 and
3 were limited in the scan converter and at the scan converter to distance
unit boundary.

At 16c5f39, nextpnr timed no path through a multiplier, but every seed was
limited by the line buffer read port through a pair adder into the A input
register of a vertical multiplier. The line buffer is read without the DP16KD
output register, so its 4.9 to 5.1 ns clock-to-output was in that path, and
the DSP column was 1.8 to 2.3 ns of routing away:

.. code-block:: text

   clk-to-q  5.05  blur.line_buffer.0.1 DOB0
   routing   1.34  blur.line_read[54]
   logic     0.75  blur.vertical.multiply[3].multiplier.a_CCU2C_S1 (pair adder)
   routing   2.07  blur.vertical.pair[16] -> blur.vertical.multiply[3].multiplier.multiplier.A7
   setup     0.06  (seed 1, 9.27 ns)

At 7b7e269 the pair register ends that path next to the block RAM, and seed 1
was limited instead by the profile multiplier's P pins through the rounding
and offset adders into ``prof_value`` (9.41 ns, 6.00 ns of it routing, 2.83 ns
from the DSP to the first adder). At f83ba20 one adder is left there. On all
three seeds the lane is then limited outside the profile unit and the blur: in
the scan converter on seeds 1 and 2 (8.21 and 8.40 ns) and in the distance
unit's horizontal pass on seed 3 (8.50 ns).

The full-device place and route was not run for these commits, so the effect
on the render clock in the full device is not measured.

The unit testbenches, ``make tb-top`` (36 of 36) and the rest of ``make ci``
(20 passed, 0 failed) ran at f83ba20. ``make netlist-smoke`` passed both of its
scenarios (``one_stripe`` and ``registers``) on the netlists synthesized from
the RTL of 16c5f39 and of f83ba20, with all 88 MULT18X18D taken from
``tb/prims/MULT18X18D.v``.

Verification
------------

The unit testbenches of ``doc/testbench_units.rst`` check each stage and the
whole lane against the reference model (``make tb-scan tb-distance
tb-profile-blur tb-lane``, all in CI). The last band of a pass is closed by
band start B, which the dispatcher sends after band B − 1.

At 3a0699a only ``make tb-profile-blur`` builds, and it passes 27 of 27 with
``dist_group`` and ``pass_two_sets`` held at 0, that is with E_0 alone.
``make tb-scan`` drives the removed ``layer_map`` input and ``make tb-lane``
needs the distance unit's new ports, so neither builds until the testbenches
and the distance unit follow.

Three checks were run outside the repository at 3a0699a:

- A self-checking testbench of the profile unit alone with both sets, random
  tables, six passes of both banks with and without the two-set bit, random
  groups and E writes of either set, half of them to the entry being read.
  It checked 15,717 pixels (5,227 from E_1, 1,485 of them on a write to their
  own entry), ``table_conflict`` on every clock and 3,000 register reads of
  both sets, with no error. It failed as it should with the set fixed at E_0,
  with the bypass taken for a write to either set, with read-back from E_0
  only and with the two-set bit forced on.
- The scan converter copy described in the Scan converter note, section
  Verification.
- A copy of the lane testbench that adds P7 to every pass start and no longer
  writes LAYER_MAP, with the distance unit copy above: 30 of 30 passes exact
  against the model with the toggled edge bit, and 2 of 30 failing when P7 was
  ignored.
