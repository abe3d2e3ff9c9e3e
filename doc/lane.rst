Render lane
===========

A lane turns the polygons of its window into its W-column share of every
output row. ``lane`` filters the broadcast bus on its own bit of
``bus_lanes``, holds LAYER_MAP and chains four stages without back-pressure.
Each stage passes one pixel per valid strobe, with ``row_start`` and
``pass_start`` on the first pixel of a row and of a pass, and latches the pass
parameters at its own ``pass_start``. The blur output is packed eight pixels
to a word into the lane FIFO.

==================  =====  ===================================================
Stage               Depth  Output
==================  =====  ===================================================
``scan_converter``  0      mask rows −36 … L + 35, W + 72 columns
``distance_unit``   18     s, inside, layer on rows −4 … L + 3, W + 8 columns
``profile_unit``    4      v on the same rows and columns
``blur_unit``       12     output pixels on rows 0 … L − 1, W columns
==================  =====  ===================================================

Depth is the number of clocks from a valid input pixel to the output pixel that
it releases. For the scan converter it is the number of pixels that can still
leave once ``advance_ok`` falls. It is 0 because ``mask_valid`` is gated by
``advance_ok`` directly.

Profile unit
------------

Both banks of the edge-brightness table share one DP16KD as 2,048 × 9, indexed
by {bank, s}. Port A serves the register bus and port B the pixels. The
contrast table is held in registers (two banks of four 9-bit gains and four
10-bit offsets). The pixel pipeline reads E, selects the region's gain and
offset, multiplies in one MULT18X18D and then rounds and clamps, four clocks in
all. The E and gain registers of the second clock are the multiplier's A and B
input registers, and ``product_3`` is its output register. The offset is added
before the rounding shift, as (E·G + 256·offset + 128) >> 8, which equals the
specification's rounding followed by the offset because the shift takes the
floor. A single adder then follows the multiplier. The arithmetic is that of the specification, section Profile and
contrast, and the blur follows its section Beam-spot blur.

Each RAM read is skipped on a clock where a register write hits its own
address. Yosys then sees no read-write collision and maps the table to one
block RAM with no bypass logic of its own. A pixel that reads the entry being
written takes the new value from a bypass register, so a write to the bank in
use gives the old entry before that clock and the new one from it on.

``table_conflict`` pulses for one clock after a table write to the bank that
the profile unit latched at its last ``dist_pass_start``. The pass counts as in
progress from that pass start until the next one or a reset, so a write just
after a pass has left the unit, to the bank it used, is also counted.

Register reads answer on ``cfg_rdata`` two clocks after ``cfg_addr`` is stable.
The profile unit answers its table addresses, ``lane`` answers LAYER_MAP, and
every other address reads 0.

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

LAYER_MAP is not cleared by ``rst``. A flush after a faulted sync drives the same
``rst``, and resetting LAYER_MAP there would turn every layer back on in the
middle of a swath. The register takes its reset value 0x0000FFFF at
configuration instead.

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

Every unit and the whole lane were synthesized alone and placed out of context
at 100 MHz, a third above the 75 MHz render clock, with two seeds run side by
side, with LANE 0. The files were exported from commit 965b05c, except that the
profile unit and the blur were run from commit a9f3432, whose files for these
two units are the same.

.. code-block:: sh

   yosys -p "read_slang -D SYNTHESIS -I rtl/lane <files> --top <top>; synth_ecp5 -top <top> -json <top>.json; stat"
   nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --json <top>.json \
       --freq 100 --placer static --seed <1 or 2>

====================  =====  ====  =====  ====  ===  ==========  ================
Unit                  COMB   LUT4  CCU2C  FF    EBR  MULT18X18D  Fmax, seeds 1, 2
====================  =====  ====  =====  ====  ===  ==========  ================
``scan_converter``    2145   1231  292    1312  5    0           121.7, 128.2 MHz
``distance_unit``     2798   1418  481    2939  5    0           131.2, 122.8 MHz
``profile_unit``      364    316   17     260   1    1           145.1, 142.7 MHz
``blur_unit``         700    240   181    1039  2    10          132.7, 134.0 MHz
``lane``              6011   3193  978    5785  13   11          123.4, 115.3 MHz
====================  =====  ====  =====  ====  ===  ==========  ================

COMB is the nextpnr count of TRELLIS_COMB cells after packing, which holds
LUT4, carry and distributed RAM logic. The scan converter and the lane also use
18 TRELLIS_DPR16X4. The lane's own logic (bus filter, LAYER_MAP, header and
packing registers) adds about 235 flip-flops to the four stages.

The slowest lane path of seed 2 runs from the profile unit's gain register
through the MULT18X18D into ``product_3`` (8.68 ns, of which 4.72 ns is
routing). Seed 1 is limited inside the scan converter (8.10 ns). Alone, the
profile unit is limited by its rounding adder and clamp (6.89 ns) and the blur
by the line buffer's read port and a pair adder (7.54 ns, 4.85 ns of it the
block RAM clock to output).

Eight lanes take 48,088 COMB cells, 104 EBR and 88 MULT18X18D. For the profile
unit and the blur alone that is 8,512 COMB cells, 24 EBR and 88 multipliers.
The requirements estimate 3,200 and 5,600 LUTs, 16 and 24 RAMs and 16 and 64
multipliers for these two units in eight lanes. The blur needs 80 multipliers,
five each way in every lane, but the distance unit uses none of the 16 that
were estimated for it, so the design's 88 stay under the estimated 96.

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
