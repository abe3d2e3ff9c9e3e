Reference model
===============

The C++17 model in ``model/`` is the golden reference that every RTL unit and
the top-level testbench are compared against. It follows the renderer
specification bit for bit, malformed input included, and splits the renderer
at the unit boundaries of "Units and their interfaces". Each stage is a plain
function from its input stream to its output stream, so a Verilator testbench
can link ``build/model/libd2db.a``, include ``model/include/d2db/d2db.hpp`` and
call one stage alone.

The model is built with ``g++ -std=c++17 -O2`` and has no dependencies beyond
the C++ library.

Stages
------

=====================  ====================================  =====================================
Header                 Main functions                        Gives
=====================  ====================================  =====================================
``host.hpp``           ``make_pieces``, ``encode_slot``,     pieces clipped to bands and zones,
                       ``band_loads``                        the slot word stream, load per lane
``frames.hpp``         ``make_download``,                    band data, band end and register
                       ``register_write_messages``,          messages, whole frames with FCS,
                       ``ethernet_frame``, ``decode_frame``  decoded reply and status frames
``registers.hpp``      ``LaneConfig::write``,                E_0, E_1 and contrast tables as a lane
                       ``table_writes``                      holds them, by bus or ``cfg_addr``
``dispatcher.hpp``     ``dispatch``, ``lane_words``          the broadcast bus of one pass
``scan.hpp``           ``scan_convert``, ``reference_mask``  mask rows −36 … L + 35 of one lane
``distance.hpp``       ``lane_distance``,                    s, inside, layer, D², e, b and g per
                       ``distance_brute_force``              pixel
``profile.hpp``        ``profile``                           v per pixel
``blur.hpp``           ``blur_vertical``,                    u, then the output pixels
                       ``blur_horizontal``
``lane.hpp``           ``render_lane``, ``render_pass``      lane FIFO words, the whole image
``lvds.hpp``           ``die_words``, ``check_die``          the die's LVDS words, received-die
                                                             check
``case_file.hpp``      ``read_case``, ``case_frames``        case files and table presets
=====================  ====================================  =====================================

Every plane is indexed by stripe row and stripe column, so a lane's mask starts
at column iW − 36 and its distance output at column iW − 4.

The host side keeps every band data payload between 40 and 1,492 bytes. The
last two frames of a download share their bytes when the last would be short,
and a slot shorter than 40 bytes gets zero words at its end.

Second edge table set
---------------------

Release 2 gives each lane two edge tables, E_0 (``Tables::edge``) and E_1
(``Tables::edge1``), each indexed by bank. The names and signatures that the
testbenches build on are these:

========================================================  ============================================
Name                                                      Meaning
========================================================  ============================================
``kGroupBit`` (8)                                         mask bit, the edge group of an edge pixel,
                                                          always clear beside a clear ``kEdgeBit``
``Tables::edge1``, ``Tables::edge_set(set)``              E_1 by bank, and either set by index
``edge_address(set, bank, k)``                            0x10000 + 0x4000 set + 0x1000 bank + 4k
``Descriptor::flags``, ``two_sets()``, ``layer_map``      byte 7 (bit 0 two sets) and bytes 28 to 31
``PassInfo::two_sets``, ``PassInfo::layer_map``           P0 bit 23 and P7
``pass_start_words(pass)``                                ``std::array<uint32_t, 8>``, P0 to P7
``scan_convert(lane, words)``                             mask with the layer map of P7
``DistancePixel::own_group``, ``winner_bit``, ``group``   the pixel's own edge group, b of the winner,
                                                          and g
``edge_group(pixel)``                                     g from e, b and the pixel's layer
``profile(distance, tables, bank, two_sets)``             v with E_g, g ANDed with the two-set bit
``profile_value(tables, bank, s, inside, layer, group)``  v of one pixel from E_group, group 0 by
                                                          default
========================================================  ============================================

The distance stage gives g as the distance unit does, without the pass's
two-set bit, and ``profile`` ANDs the two. ``scan_convert(lane, words,
layer_map)`` is kept for the release 1 testbenches and uses the given map in
place of P7. The former LAYER_MAP address (0x001C, ``cfg_addr`` 0x0007) is not
a lane address and reads 0.

The two-pass transform ranks each candidate by 4 D² + 2e + b, which is the
order (key, b) in one integer, so the vertical pass keeps one rank per column
and class as before. ``distance_brute_force`` searches every q of the window,
compares (key, b) as a pair and takes g from the winning pixel's own bits, so
the two share no code beyond \|s\|.

Readings of the specification
-----------------------------

Where the specification leaves a choice open, the model takes the reading
below. Each is a candidate for the specification itself.

- Descriptor fields and the band end counts are big-endian, like the message
  header.
- Register frames are zero-padded to 60 bytes before the FCS, which is
  harmless because they carry a count.
- The dispatcher reads as many records as the band's polygon count gives. A
  record whose 1 + ceil(N/4) words would pass the band's word count is a format
  error found at its header, which is then not sent. Words between the last
  record and the word count are skipped. A slot that ends before band B − 1 is
  a format error. Only bits 31:24 of the band marker are checked. A record with
  N = 0 is one word long and draws nothing.
- A crossing with c < 0 toggles both the parity and the layer bit of column 0.
- D², e and b are given for edge pixels too, from the same search, while their
  s is 0 and their g is their own edge group. With no candidate in the window,
  D² and b are 0 and the found flag is clear.
- The LVDS header word has FV and HDR set and LV clear, because it carries no
  pixels.
- Die k of a slot carries pass number k, since the model has no faulted or
  unserved syncs.

The model does not predict timing. The DENSE and FAULT bits of the LVDS word
and the dense tag of the lane FIFO words are always clear in its output. The
LVDS checker ignores DENSE and counts the words that carry it.

Case files
----------

A case is a small text file in ``tests/cases/``. A ``#`` starts a comment,
numbers are decimal or ``0x`` hex, and coordinates are pixel corners in stripe
coordinates. Only ``stripe`` is required.

=========================================  ==================================================
Statement                                  Meaning
=========================================  ==================================================
``name NAME``                              case name, default the file name
``stripe S L``                             stripe geometry, checked against the specification
``dies N``                                 die count of the descriptor, default 1
``latency N``                              LATENCY in render clocks, default 4,096
``bank B``, ``slot K``, ``stripe_id ID``   descriptor bank, slot, stripe identifier
``mac HOST RENDERER``                      48-bit addresses, default 0x02005ED2DB01 and the
                                           reset MAC_HI:MAC_LO
``kernel gauss SV SH``                     Gaussian taps of sigma SV and SH pixels summing
                                           to 1,024
``kernel taps CV0 … CV4 CH0 … CH4``        explicit 11-bit coefficients
``kernel random SEED``                     random coefficients below 2,048
``edge B erf OUT IN SIGMA PEAK WIDTH``     E_0 bank B, erf step from OUT to IN plus a
                                           Gaussian edge peak, in pixels
``edge B ramp``                            E_0 = 128 + s/2, nearly one value per s
``edge B random SEED``                     random E_0 bank B
``edge1 B KIND …``                         E_1 bank B, with the kinds of ``edge``
``contrast B R GAIN OFFSET``               gain and signed offset of region R in bank B
``two_sets on|off``                        descriptor byte 7 bit 0, default off
``layer_map VALUE``                        descriptor layer map, default 0x0000FFFF
``order rounds|lanes``                     piece order, rounds by default
``clip zones|none``                        ``none`` puts every piece in zone 15
``rect TAG X0 Y0 X1 Y1``                   columns [X0, X1) and rows [Y0, Y1)
``poly TAG X Y X Y …``                     closed outline, Manhattan and 45-degree edges
``comb TAG X0 X1 Y0 SPINE WIDTH PITCH L``  one polygon, a spine of SPINE rows over columns
                                           [X0, X1) with teeth WIDTH wide every PITCH
                                           columns, L rows long below (L > 0) or above
``array NX NY PX PY SHAPE …``              NX × NY copies of a rect, poly or comb, stepped
                                           by PX and PY
``piece BAND ZONE TAG X0 Y0 CODE …``       a raw record appended to the band, codes such as
                                           ``E32`` or ``SW4``, unchecked
``patch WORD VALUE``                       overwrites one word of the encoded slot
=========================================  ==================================================

A bank that the case names gets its tables written before the download. The
bank of the descriptor is always written, with an erf profile (48 to 176,
sigma 0.7, peak 40, width 0.8), gain 256 and offset 0 unless the case says
otherwise. E_1 of a written bank equals its E_0 unless ``edge1`` gives it, and
both sets are written. ``piece`` and ``patch`` make malformed stripes, and the mask check
below is not run on such cases.

Tools
-----

``make cmodel`` builds the library and four tools in ``build/model/``.

``d2db_case CASE --out DIR`` runs a case through the host and the renderer. It
also renders every lane mask against ``reference_mask``, which draws the case's
own polygons on whole rows with no bands or zones, and fails when any lane
pixel differs. This checks the encoder's clipping and splitting and the
dispatcher's zone routing. ``--keep-spikes`` leaves in the degenerate edges
that clipping leaves on a clip line, to check that they cancel by parity.

=======================  ==========================================================
File                     Contents
=======================  ==========================================================
``frames.bin``           every frame in send order, as a little-endian u16 length
                         and the bytes from destination through FCS: table and
                         LATENCY writes, band data, band end
``slot.hex``             slot words, 8 hex digits a line
``dieK.pgm``             image of die K, binary PGM
``dieK.lvds.hex``        LVDS words of die K, 14 hex digits a line, no idle words
``summary.txt``          geometry, frame count, bank, two-set bit, layer map, load
                         figures, format error, mask check result
``bus.hex``              broadcast bus of pass 0, {lanes[7:0], kind[3:0],
                         data[31:0]}
``laneI/bus.hex``        the words lane I receives, {kind[3:0], data[31:0]}
``laneI/mask.hex``       one digit a pixel, {group, layer, edge, inside}
``laneI/s.hex``          {g, layer, inside, s[9:0]}
``laneI/d2.hex``         {b, found, e, D²[11:0]}
``laneI/v.hex``          profile value v
``laneI/u.hex``          vertical blur u
``laneI/out.hex``        lane FIFO words, {tag[7:0], pixels[63:0]}
=======================  ==========================================================

The ``lane*`` files and ``bus.hex`` are written with ``--dump``. Every hex file
holds one value a token, one plane row a line and a ``//`` title line, so
``$readmemh`` reads it as it stands.

``d2db_gen --out DIR`` writes the committed cases and prints their load.
``d2db_distcheck`` is the distance check below. ``d2db_lvds_check EXPECTED
RECEIVED`` takes a die's expected words and a received word sequence with
idle and zero words, and names the first word that differs.

====================  ========  ==========================================================
Target                In CI     Does
====================  ========  ==========================================================
``cmodel``            no        library and tools
``model-tests``       yes       builds and runs every ``model/tests/*.cpp``, fails on
                                none, on a build failure, a nonzero exit or a time-out
``cases-check``       yes       regenerates the cases and compares them with
                                ``tests/cases``, then runs every case through
                                ``d2db_case``, also with ``--keep-spikes``
``cases``             no        rewrites ``tests/cases``
``model-cases``       no        outputs and dumps of every case in ``build/model/cases``
``cases-full``        full      writes and runs the full-length cases in
                                ``build/model/cases-full``, without LVDS files
``distance-check``    full      the full distance check
``release1-check``    full      images of every one-set case against the model at
                                e9a19c9, below
====================  ========  ==========================================================

Two programs in ``model/tests/`` come with the model: a build smoke (frames
decode, one pass renders, the LVDS checker accepts the die with idle words and
finds a flipped bit) and a short brute-force distance check. The others are
unit tests written from the specification, described in ``doc/model_tests.rst``.

Layout cases
------------

Each case file states the load it puts on the lanes, which the rate guarantee
is written against. The byte figure is the band header plus every record that
reaches one lane, over that lane's 32 × (W + 72) window pixels, as the
specification measures density, for the worst band and lane and for the
thinnest. The crossing figure is the row crossings drawn by one lane in one
band, over the same window pixels. The whole-slot figure (slot bytes over
S × L) includes the 72 halo rows, so it reads high on short stripes.

Until 36c77ca the byte figure was taken over the 32 × W output pixels, which
reads 328/256 = 1.28 times the window figure at S = 2,048. The comb that the
generator then chose for 0.398 byte per output pixel had 0.311 byte per window
pixel, so the density-limit runs recorded before that commit ran at about
78% of the specification's limit.

The table was printed by ``make cases`` at commit 36c77ca.

========================  ======  =====  ==============  ===============
Case                      S       L      Byte per pixel  Crossings per
                                         (worst window)  window pixel
========================  ======  =====  ==============  ===============
``lines_v``               2,048   96     0.032           0.250
``lines_h``               2,048   96     0.022           0.009
``contacts``              2,048   64     0.184           0.137
``diagonal``              2,048   120    0.016           0.054
``diagonal_lines``        2,048   64     0.065           0.225
``rail_fingers``          2,048   100    0.035           0.500
``empty_full``            2,048   160    0.005           0.018
``zone_edges``            2,048   128    0.007           0.029
``lane_order``            2,048   64     0.184           0.137
``unclipped_wires``       2,048   64     0.044           0.012
``comb_limit``            2,048   96     0.399           0.631
``layers``                2,048   64     0.009           0.026
``random_tables``         2,048   64     0.011           0.025
``open_outlines``         2,048   64     0.005           0.006
``comb_limit``            1,024   96     0.400           0.373
``unclipped_rail``        1,024   64     0.186           2.780
``contacts``              576     64     0.193           0.143
========================  ======  =====  ==============  ===============

The two-set cases were added at commit 4bb4eb9, and ``make cases`` printed
these figures there.

==============================  ======  =====  ==============  ===============
Case                            S       L      Byte per pixel  Crossings per
                                               (worst window)  window pixel
==============================  ======  =====  ==============  ===============
``two_sets``                    2,048   128    0.011           0.034
``comb_limit_two_sets``         2,048   96     0.399           0.631
==============================  ======  =====  ==============  ===============

``diag_limit_two_sets`` and ``two_sets_lanes`` were added at commits 4e15fbb
and 2b7bd32, and ``make cases`` printed these figures at 2b7bd32.

==============================  ======  =====  ==============  ===============
Case                            S       L      Byte per pixel  Crossings per
                                               (worst window)  window pixel
==============================  ======  =====  ==============  ===============
``diag_limit_two_sets``         2,048   96     0.399           0.298
``two_sets_lanes``              2,048   64     0.010           0.045
==============================  ======  =====  ==============  ===============

The remaining cases repeat these patterns at 1,024 and 576 columns
(``lines_v``, ``lines_h``, ``contacts``, ``diagonal``, ``rail_fingers``,
``zone_edges``), or cover a one-row stripe (``short_stripe_576``), bank 1 with
slot 1 (``bank1_1024``) and three format errors (``format_error_*_576``: a bad
marker in band 2, band 1 carrying index 2, and band 1's word count one short).

Notes on the patterns:

- ``comb_limit`` stacks combs of 1-pixel teeth in every band. The generator
  searches the mix of tooth pitches (2, 3 and 4) for the densest band at or
  under 0.4 byte per window pixel. At S = 2,048 every band and lane lies
  between 0.394 and 0.399. ``cases-full`` runs the same pattern over 39,000
  rows. ``make cases-full`` at commit 452eeb4 took
  1 min 52 s on one core and left 440 MB in ``build/model/cases-full``.
- ``unclipped_rail`` is the merged rail with 2-pixel fingers sent whole in
  zone 15. It draws 2.78 crossings per window pixel, past the two edge engines,
  and renders the same image as ``rail_fingers``.
- ``lane_order`` is ``contacts`` listed zone by zone instead of in rounds.
- ``open_outlines`` holds raw pieces that are open, named in the wrong zone or
  reach past a lane window.
- ``layers`` disables tag 3, puts tags 2 and 5 in group 1 and overlaps them, so
  all four contrast regions occur.
- ``random_tables`` uses random E, contrast and kernel values, which saturate u
  and the output.
- ``two_sets`` turns two sets on with tag 1 in group 0 and tag 2 in group 1.
  It has pieces of the two groups side by side, nested, overlapping, and cut
  along each diagonal, 45-degree edges and acute vertices of each group,
  pixels at equal distance from both groups (a 5-pixel gap, parallel diagonals
  26 pixels apart, a corner gap), and a group-1 square and diamond alone in
  flat fields. Every arrangement appears a second time with the groups
  swapped. E_1 (erf from 100 to 220) lies at least 43 above E_0 at every entry,
  the clamp entries included, so a pixel drawn from the wrong set, also at
  \|s\| = 256, changes the image.
- ``comb_limit_two_sets`` is ``comb_limit`` at S = 2,048 with every second comb
  in group 1 and two sets on, 0.394 to 0.399 byte per window pixel in every band
  and lane.
- ``diag_limit_two_sets`` holds the density limit with 45-degree edges. Every
  band has eight rows of shapes three pixel rows tall: bars 2 pixels wide
  leaning SE and SW in both groups, squares cut along either diagonal into a
  group-0 and a group-1 triangle, and a SE bar of one group crossing a SW bar
  of the other, aligned or one column apart, whose overlap is region 2. Tags 1
  and 4 are in group 0 and tags 2 and 3 in group 1 (layer map 0x000CFFFF).
  The generator searches the pitch of each kind of shape for the thinnest band
  and lane closest to 0.4 byte per window pixel with none above it, which gives
  0.397 to 0.399 in every band and lane. No pixel reaches the clamp. E_0 and
  E_1 are the tables of ``two_sets``. The search makes ``d2db_gen`` take about
  20 s instead of 7 s.
- ``two_sets_lanes`` puts the two-set features in every lane. The core zone of
  each lane has triangles of the two groups on one diagonal leaning both ways, a
  group-1 diamond over a group-0 rectangle, parallel bars of the two groups
  5 columns apart, a bar leaning the other way, acute vertices of each group, a
  nested diamond and a piece of tag 7, which the layer map 0x02C4FF7F disables.
  Each lane takes its own pair of tags out of 1 and 5 (group 0) and 2, 6 and 9
  (group 1), and the odd lanes swap the roles of the two groups. Across each
  lane boundary lie a diamond inside the overlap zone and a wire with
  45-degree ends that is cut into three pieces.

Distance check
--------------

``make distance-check`` compares the two-pass transform with a search of the
whole 65 × 65 window on 400 random masks, on constructed masks (the R1 jog,
empty, full, single pixels, a checkerboard), on the lane masks of a two-group
layout drawn with either tag in group 1, and on the lane masks of every
geometry case. D², e, s, b and g must agree on every pixel, and the jog's pixel
(32, 0) must read D² = 545. The random masks get layer rectangles and a group
bit on half their edge pixels from a generator of their own, so their inside
and edge bits are those of release 1's check. It then renders each geometry case through the
encoder, dispatcher and scan converter and measures s/8 against the signed
Euclidean distance from the pixel centre to the polygon outline, clamped at
32. It does this for the specified rule, for the former rule that subtracts ½
for every winner, and for a mask without edge pixels. The results are in the
worst-error table of the renderer specification, section "Distance transform". The
short version in ``model/tests/distance_brute.cpp`` runs 12 masks and the jog.

At commit 95dd0f1 the check compared 4,665,904 pixels, none different in D², e
or s and none in b or g (878,884 pixels with g = 1), in 45 s on one core. The
worst-error table is the same as at e9a19c9, line for line: 0.687 pixel over
all pixels and 0.523 within 31 pixels of the outline.

Two figures need reading. A convex corner shows 0.687 only where the nearest
opposite pixel lies at D² = 1,025 while the true distance is 31.3, because the
clamp acts on D². Near a 45-degree convex corner an edge-pixel winner can stand
0.7 pixel from the corner, and its distance gets no ½ subtracted, which gives
0.523 at 30.6 pixels out.

Release 1 equivalence
---------------------

With two sets off, release 2 must render release 1's image except where two
diagonal crossings meet at one pixel centre, whose edge mark now cancels.
``make release1-check`` builds the model of e9a19c9 from git (so the checkout
needs its history), renders every case without ``two_sets on`` through both
and compares the images byte for byte. A case named in ``RELEASE1_DIFFERENT``
must differ and every other case must not.

At commit d9c15c3 the 31 one-set cases gave the expected result in 12 s.
Only ``zone_edges_576`` differs. At S = 576 the lane width is 72, twice the
halo, so the generator's shapes 36 columns right of one lane boundary and 36
columns left of the next fall on the same columns, and six sets of squares and
diamonds are listed twice. The copies cancel by parity, and release 1 left
only the edge marks of the diamonds' diagonals, which now cancel too. We compared the lane masks of both models with ``--dump``: the 240
pixels that differ were edge pixels outside every piece in release 1 and are
empty in release 2, and every one of them lies under an even number (two or
more) of diagonal crossings of the case's outlines.
