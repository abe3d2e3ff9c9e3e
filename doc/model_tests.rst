Model unit tests
================

The programs in ``model/tests/`` test the C++ reference model against the
renderer specification. We wrote them from the specification alone. Every
expected value is either written out by hand (words, bytes, pixel spans, s
values) or computed by code inside the test that follows the specification's
wording: an even–odd rasterizer on unit steps, a search of the 65 × 65 window,
the profile and blur formulas and a bitwise CRC-32. No expected value comes
from a model function. The hand-built scan conversion cases take only their
eight pass start words from the model (``pass_start_words``, whose bits
``dispatcher_bus`` checks on its own). The random cases feed polygons through
the model's host encoder and dispatcher and compare the lanes' result with a
raster of the original polygons, so a fault in any of these stages shows.

Each program prints one line per check, ``pass`` or ``FAIL`` followed by what
was checked, then a count of checks and failures, and exits non-zero on any
failure. ``make model-tests`` builds every ``model/tests/*.cpp`` against
``build/model/libd2db.a``, runs it and ends with "N passed, M failed".
``smoke`` and ``distance_brute`` come with the model and are described in the
reference model note.

Tests
-----

Sections are those of the renderer specification unless another document is
named.

.. list-table::
   :header-rows: 1
   :widths: 18 60 22

   * - Program
     - What it checks
     - Section
   * - ``band_format``
     - Edge code bytes and the direction table. Band header and polygon record
       words bit by bit, with every header field at its largest value, zero
       padding in the last edge word and an N = 0 record. The first-vertex rule
       on outlines listed from another corner, and edges longer than 32 pixels.
       Zone starts, ends and lanes at five widths, with the S = 2,048 values
       by hand. B and band rows for six lengths, geometry limits, outlines the
       host must refuse, and the eight slot words of one rectangle.
     - Stripe geometry, Zones, Band format
   * - ``clipping``
     - 180 random layouts at S = 576, 1,024 and 2,048, some reaching
       120 pixels past the supplied layout, some unclipped and some in zone
       order. Record fields in range, every piece closed and inside its band
       rows, its zone columns and the window of each lane of its zone, first
       vertex topmost and leftmost, pieces in rounds over the zones. The XOR of
       a polygon's pieces equals the polygon on every layout pixel, inside and
       edge bits, and each 45-degree step is in exactly one piece. The
       dispatcher sends each record to the lanes of its zone. A 368-code comb
       is split into records that still tile it, and an unclipped piece right
       of column 2,011 goes out in zone 13 or 14.
     - Band format, Host rules, Zones
   * - ``dispatcher_bus``
     - Pass start words P0 to P7, with the two-set bit (P0 bit 23) and the
       layer map (P7). The whole bus of a hand-built slot: routing
       to one, two and eight lanes, spare words skipped, the N = 0 record,
       band start B last. Marker bits 23:16 are not checked. Six format errors
       (bad marker, index out of order, record past the word count, polygon
       count too high, slot ending in or before a band header), each sending
       the remaining band starts with no polygons and not sending the record.
     - Band format; Units and their interfaces, Render path
   * - ``ethernet``
     - CRC-32 of "123456789" (0xCBF43926) and other known values, and a
       bitwise CRC on random blocks. Header, register write and read bytes,
       400 writes split at 180. Frame layout, EtherType 0x88B5, padding to
       60 bytes, FCS low byte first and the residue 0x2144DF1C, a full
       1,518-byte band data frame. Decoder refusals, and download status and
       register reply decoded from hand-written bytes. The 32 descriptor
       bytes with the flags byte and the layer map, and their limits (byte 7
       bits 7:1 zero, any layer map). Downloads of ten sizes: 40 to 1,492
       bytes a frame in multiples of 4, sequence numbers, band end counts,
       stripe CRC and descriptor in a 44-byte body.
     - Ethernet messages, Slot descriptor
   * - ``scan_conversion``
     - Hand-drawn masks for half-open spans, both 45-degree orientations with
       their edge pixels, crossings left and right of the window (parity,
       layer and edge bits), disabled tags, layer groups and all four regions
       with the layer map in P7, band rows, an open outline, rows past L + 35
       and band start B. Edge groups: group-1 diagonals of both orientations
       with their acute vertices, a square cut along each diagonal into a
       group-0 and a group-1 half (edge mark cancels, layer changes, inside
       stays), two group-1 halves (a plain square), a group-1 diagonal left
       of the window, and the two-set bit and layer map in the scan result.
       Then 36 random layouts through host and dispatcher, 288 lane masks
       against a whole-stripe raster with random layer maps.
     - Scan conversion, Layers; Units and their interfaces, Render path
   * - ``distance_small``
     - R(n) for n up to 1,100, and the absence of ties. 22 hand-made masks:
       one opposite pixel at distance 1 gives s = ±4, an opposite pixel at
       (3, 4) gives 36, an edge pixel at (3, 4) gives R(25) = 40, ties go to
       the opposite pixel, the clamp at D² > 1,024, the square window edge,
       the sign, s = 0 on edge pixels. 24 random masks against a search, the
       R1 jog (D² = 545) and the lane region bounds.
     - Distance transform
   * - ``profile_tables``
     - Rounding and clamping of v at eleven hand points, E indexed by the
       10-bit pattern of s, the four regions and both banks over every
       reachable s. E_0, E_1 and contrast addresses (address bit 14 selects
       E_1), field widths, cfg_addr values, the former LAYER_MAP address
       reading 0, no contrast table with bit 14 set, and table_writes.
     - Profile and contrast; Renderer interface, Tables
   * - ``blur_kernel``
     - Identity kernel (u = 16v, output = v), rounding of u and of the output
       at their half points, saturation at 4,095 and 255, tap positions, and
       30 random planes against a direct nine-by-nine sum.
     - Beam-spot blur
   * - ``lvds_framing``
     - Header, row and idle words bit by bit at S = 576, 640 and 2,048, SOL,
       EOL, zero pixels past S, parity, the order of bits on each pair, the
       received-die checker, and lane FIFO header and row words.
     - LVDS word; Units and their interfaces, Output
   * - ``rate_figures``
     - 33 checks that recompute stated figures from their inputs: lane rate
       and margin, band clocks, slack, SDRAM budget, slot capacity, LVDS
       capacity and the format limits.
     - Rate, Dense-band flag, SDRAM budget, Slot capacity, LVDS capacity
   * - ``pipeline``
     - Ten whole passes (S = 576 and 1,024, both banks, random tables,
       kernels and layer maps, one unclipped, one with a bad marker in band 2,
       one with a saturating kernel, three with two sets and random E_1)
       against a renderer written in the test. Lane masks, s, g, v, u, output
       pixels, lane FIFO words and the ``render_pass`` image must agree on
       every value.
     - Scan conversion to Beam-spot blur
   * - ``two_sets``
     - g by hand on 24 masks: the nearer of a group-0 and a group-1 piece,
       region 2, ties of b at equal key above and below, left and right and
       across columns, edge winners, an opposite pixel of b = 1 beating an
       edge pixel of b = 0, the own group of edge pixels, g = 0 at D² 1,021
       and 1,024 for an edge winner, at 1,025 and with no candidate. Both
       the transform and the brute force against a search by (key, b) on
       every pixel of 32 random masks with random layer and group bits and of
       a two-group layout. E_0 and E_1 in ``profile_value`` and ``profile``,
       E_0 at the clamp. The ``two_sets`` and ``edge1`` statements, E_1
       defaults, register writes of both sets, descriptor and band end bytes.
     - Distance transform, Profile and contrast, Slot descriptor

``make model-tests`` at commit 0e3e093 gave "10 passed, 3 failed" in 24 s
with the library already built, and "13 passed, 0 failed" after the fixes
below. At commit 4bb4eb9 it gave "14 passed, 0 failed" in 28 s. The random
masks of ``two_sets`` had 2,466 pixels whose winner was decided by b, and the
two-group layout 144.

Failing tests
-------------

Three checks failed at commit 0e3e093. Each was traced to its cause and fixed
there, so that the tests themselves are unchanged except for the figure that
the specification corrected.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Program
     - Check
     - Cause and fix
   * - ``clipping``
     - unclipped rectangle at column 2,030 goes out in zone 13 or 14
     - The host encoder threw on a zone 15 piece beyond x0's reach. It now
       sends a piece wholly right of column 2,011 in zone 14 and cuts a piece
       across that column, as Band format says.
   * - ``scan_conversion``
     - band start 6 after band 3 ends the pass
     - The model's lane closed a pass only on band start B. Any index of B or
       more now closes it, and Render path in Units and their interfaces says
       so.
   * - ``rate_figures``
     - R at S = 1,792
     - The specification gave 437.5. It now gives 454.1 = 600 × 224/296, and
       the test's stated figure follows the text.

No test fails at present.

Failure on bad input
--------------------

We planted one fault at a time in a copy of ``model/src`` at commit 0e3e093,
built the copy into its own library and ran the ``model-tests`` rule against
it::

    g++ -std=c++17 -O2 -Imodel/include -c COPY/*.cpp    # one object a file
    ar rcs DIR/libd2db.a *.o
    make model-tests BUILD=DIR MODEL_OBJECTS= MODEL_LIBRARY=DIR/libd2db.a

Leaving ``MODEL_OBJECTS`` empty stops the rule from rebuilding the library from
the unchanged sources. The commands that made the copies were run by hand and
are not committed. Every fault was caught, each by the test aimed at it and
by none of the model's own two programs.

.. list-table::
   :header-rows: 1
   :widths: 20 40 28 12

   * - Fault
     - Change
     - Programs with new failing checks
     - New failing checks
   * - CRC preset
     - ``crc = previous ^ 0xFFFFFFFF`` becomes ``crc = previous``
     - ``ethernet``
     - 21
   * - Diagonal column
     - crossing column ``min(x, x + dx)`` becomes ``max`` in ``scan_convert``
     - ``scan_conversion``, ``pipeline``
     - 45
   * - Half pixel
     - ``4 · (1 − e)`` becomes ``4 · e``
     - ``distance_small``, ``pipeline``
     - 49
   * - Blur rounding
     - ``(a + 32) >> 6`` becomes ``(a + 31) >> 6``
     - ``blur_kernel``, ``pipeline``
     - 23
   * - Round order
     - zone order and round order swapped in ``make_pieces``
     - ``clipping``
     - 2
   * - Profile rounding
     - ``+ 128) >> 8`` becomes ``+ 127) >> 8``
     - ``profile_tables``, ``pipeline``
     - 17
   * - Marker bits
     - bits 31:16 of the marker word compared with 0xBA00
     - ``dispatcher_bus``
     - 1

The second edge table set was checked the same way at commit 4bb4eb9, one
fault at a time in a copy of ``model/src``. ``d2db_distcheck`` was built
against each copy too, and its run (24 masks) is in the last column.

.. list-table::
   :header-rows: 1
   :widths: 20 36 32 12

   * - Fault
     - Change
     - Programs with new failing checks
     - Distance check
   * - Edge mark set
     - ``edge ^= 1`` becomes ``edge = 1`` in ``scan_convert``
     - ``scan_conversion`` (2)
     - passes
   * - Group of every piece
     - the edge-group bit toggles for group-0 diagonals too
     - ``scan_conversion`` (4), ``pipeline`` (33)
     - passes
   * - Tie order
     - the vertical pass ranks b = 1 before b = 0
     - ``two_sets`` (12), ``pipeline`` (24)
     - 153,725 differ
   * - Brute-force tie order
     - the brute force keeps the larger b
     - ``two_sets`` (10)
     - 1,494 differ
   * - Group at the clamp
     - g is no longer forced to 0 at \|s\| = 256
     - ``two_sets`` (6), ``pipeline`` (11)
     - 2,075 differ
   * - Two-set bit ignored
     - ``profile`` takes E_g with two sets off
     - ``two_sets`` (1), ``pipeline`` (10)
     - passes
   * - Set decode
     - E_1 at ``cfg_addr`` bit 11 instead of 12
     - ``profile_tables`` (3)
     - passes
   * - P0 bit
     - two sets in P0 bit 24
     - ``dispatcher_bus`` (1), ``scan_conversion`` (1), ``pipeline`` (15)
     - passes
   * - P7
     - P7 always 0x0000FFFF
     - ``dispatcher_bus`` (1), ``scan_conversion`` (8), ``pipeline`` (46)
     - passes
   * - E_1 default
     - E_1 copied from E_0 only where the case gives ``edge1``
     - ``two_sets`` (2)
     - passes

Not covered
-----------

- The model has no slot manager, so slot states, download status codes,
  passes, unserved syncs and resets are not tested here.
- Case files, the case tools, ``frames.bin`` and the load figures of
  ``band_loads`` are not tested, except the two-set statements, the register
  writes and the band end frame that ``two_sets`` checks.
- The release 1 images are compared by ``make release1-check``, not by these
  programs.
- The worst-error table of the distance transform is measured by
  ``make distance-check``, not by these programs.
- DENSE, FAULT and the dense tag are timing effects that the model does not
  predict.
