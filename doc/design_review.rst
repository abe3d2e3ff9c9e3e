Design review
=============

The plan was broken by working concrete cases through it before any RTL was
written, and again by a second reading of the plan against the requirements.
Every row below is a case that failed on the plan, the change it made, and the
test or run that covers it. Rows R12 to R17 come from the second reading.
Rows R18 to R22 come from the same kind of review of the second contrast-table
set, before its RTL was changed.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - A row pass that carries one nearest candidate. With pattern at x ≤ 0
       and in columns 1 to 15 from row 16 down, pixel (32, 0) keeps the corner
       candidate at column 15 and reads D = 32 against the true 23.35.
     - high
     - Horizontal pass is an exact minimum over 65 columns in a registered
       tree, so there is no row feedback loop.
     - ``make distance-check`` (D² equal to brute force on 4,566,064 pixels,
       jog pixel D² = 545) and the ``jog`` run of ``tb-distance`` in CI.
   * - R2
     - A merged rail with 2-pixel fingers across the stripe goes whole to every
       lane. Lane 7 gets 32,860 crossings against 20,992 engine clocks a band.
     - high
     - Host clips to zones (72-column overlap zones on lane boundaries), so a
       piece reaches one or two lanes only.
     - ``comb_rail`` of ``make tb-top-full`` at S = 2,048. The rate it gives
       is in the README.
   * - R3
     - A lane FIFO of one RAM reads four pixels a pixel clock, so output caps at
       320 Mpixel/s.
     - high
     - Two RAMs side by side, 72-bit reads of eight pixels, gearbox to six.
     - ``density_limit`` and ``lvds_width_bit`` of ``make tb-top-full`` (342
       words a row on the pairs). The rate is in the README.
   * - R4
     - A pixel centre on a 45-degree edge is assigned to one side, so the zero
       of s falls half a pixel from the edge.
     - high
     - Centres on a 45-degree edge are edge pixels with s = 0.
     - ``make distance-check``: worst error 0.293 pixel on 45-degree edges,
       both orientations (Distance transform in the specification).
   * - R5
     - S = 1,024 runs at 384 Mpixel/s before stalls and would be reported dense.
     - medium
     - Rating applies to S ≥ 1,792. Narrower stripes carry a reduced-rate bit.
     - ``reduced_rate`` scenario of ``tb-top`` in CI.
   * - R6
     - At a swath boundary the lanes are already primed with another pass of
       the old slot, and table writes for the next stripe hit the current one.
     - high
     - Per-slot descriptor with geometry, kernel, bank and die count, latched
       at render start. A slot switches only at a pass boundary.
     - ``swath`` scenario of ``tb-top`` in CI.
   * - R7
     - A frame naming the rendering slot, a slot field flipped by a bit error,
       or a duplicate after band end empties the stripe being rendered.
     - high
     - Decisions come from slot states in the ``sdram`` domain. Frames for a
       valid or rendering slot are dropped with BUSY.
     - ``make model`` (message model) and the ``busy_frames`` and
       ``duplicate_start`` scenarios of ``tb-top``.
   * - R8
     - A 36 MB download passes the end of slot 0 into slot 1.
     - high
     - Each download counts bytes and aborts at the first frame that would
       pass the slot end.
     - ``oversize`` scenario of ``tb-top`` (a deposited word count) and the
       real 32 MB download of ``tb-top-full``.
   * - R9
     - A PLL A unlock at row 5,000 leaves the two ends of the stripe FIFO out of
       step, and only a global reset recovers.
     - high
     - A domain reset resets both ends of its crossings and flushes the render
       pipeline. Slot states survive all but an ``sdram`` reset.
     - ``reset_ctrl``, ``reset_rx``, ``reset_tx``, ``reset_sdram``,
       ``reset_render``, ``reset_pixel`` and ``reset_pll_a`` scenarios of
       ``tb-top``.
   * - R10
     - N = 15,000 and a second sync 3,000 pixel clocks after the first either
       restarts the countdown or queues an extra pass.
     - medium
     - A sync is served only when primed and idle. Every other sync is faulted,
       counted and uses up a pass.
     - ``double_sync_countdown``, ``double_sync_leaving`` and
       ``sync_before_priming`` scenarios of ``tb-top``.
   * - R11
     - PLL B at VCO 800 MHz leaves the ECP5 range with a fast oscillator.
     - medium
     - VCO 666.7 MHz (CLKI_DIV 3, CLKFB_DIV 8, CLKOP_DIV 5).
     - ``flow/pll_check.py`` in ``make signoff`` on every seed, and its
       ``pll_r11`` self-test case in CI.
   * - R12
     - Edge y = x through the centres of (k, k). Pixel (10, 0) is nearest to
       the edge pixel (5, 5) at D = 7.07, the true distance, but the plan
       subtracts ½ and gives 6.57. Every pixel near a diagonal reads half a
       pixel short.
     - high
     - The key 2·D² + edge carries the winner's class through both passes. The
       ½ is subtracted only for an opposite-class winner, which wins ties.
     - ``make distance-check``: 0.293 pixel with the rule against 0.556 with
       ½ subtracted for every winner.
   * - R13
     - B's download is late, so its first two syncs find no slot and B's ten
       passes run two dies into the next stripe. A faulted sync that uses up
       the last pass of A while it is primed lets B's first die send A's image.
     - high
     - Syncs that find no slot rendering are counted and deducted from the next
       slot's die count. A faulted sync flushes the pass that it uses up.
     - ``make model`` and the ``late_download``, ``late_stripe_covered`` and
       ``last_pass_fault`` scenarios of ``tb-top``.
   * - R14
     - A ``pixel`` reset alone at row 1,000 leaves the lanes mid-die, so the
       next sync sends row 1,002 as row 0. An ``sdram`` reset mid-die leaves
       the lanes waiting forever and faults every later sync.
     - high
     - A ``pixel`` or ``sdram`` reset also flushes the render pipeline, ends the
       packer's frame with FAULT and starts the next pass from row 0.
     - ``reset_pixel`` and ``reset_sdram`` scenarios of ``tb-top``.
   * - R15
     - Polygons listed lane by lane at 0.4 byte per pixel. A lane's 64 one-pixel
       lines fill its 2 KB input FIFO while later lanes have nothing to draw,
       so a band takes 16,384 clocks against 12,288.
     - medium
     - The band format requires pieces in rounds over the zones. The lane-by-
       lane order stays legal and only costs time.
     - ``density_limit`` of ``tb-top-full`` in round order, and
       ``lane_order`` and ``lane_order_limit`` zone by zone at S = 2,048 and
       2,048 rows. The zone-by-zone dies were exact at 471.6 and
       471.3 Mpixel/s without DENSE (commit cb43b21). At one bus word a
       clock, the eight lanes' 1,050 words of a band at 0.4 byte per pixel
       take 8,400 of the band's 12,288 clocks even one lane after another.
   * - R16
     - The layer is lost at scan conversion, so the later second contrast set
       needs a new plane, a 32-row delay and a third window RAM per lane after
       closure.
     - medium
     - A layer bit per pixel travels from the scan converter to the profile
       unit now, and the contrast table is indexed by {layer, inside}.
     - ``tb-scan`` (both layer groups) and ``tb-profile-blur`` (all four
       regions) in CI.
   * - R17
     - S = 256 gives W = 32, overlap zones overlap each other, and column 50
       lies in three lane windows while a piece reaches only two.
     - medium
     - S must be 576 or more. A narrower descriptor is refused with DESC.
     - ``desc_refused`` scenario of ``tb-top``.
   * - R18
     - Candidates ordered by (D², set) drop the edge term. A background pixel
       at D² = 5 from a group-0 corner pixel (key 10) and from a group-1
       diagonal's edge pixel (key 11) takes the diagonal and moves s from
       −14 to −18 eighths, even with the two-set bit clear. A tie broken by
       set also depends on p, so one vertical candidate per column cannot
       serve a region-0 and a region-2 pixel beside it.
     - high
     - The release 1 order by key 2D² + e is kept exactly. Equal keys are
       broken by a bit of q alone (its edge group for an edge pixel, else its
       layer), and the group g is formed after the minimum.
     - ``make distance-check`` (g against a brute-force search on every
       pixel), the tie cases of ``tb-distance`` and the ``two_sets``
       scenario of ``tb-top``.
   * - R19
     - G and O that follow the boundary's set. Background at D² = 1,024
       beside a group-1 square takes set 1, and one pixel further out set 0,
       so a ring shows 32 pixels around every group-1 feature.
     - high
     - G and O stay indexed by the pixel's own region. Only E has two sets,
       and every pixel at ``|s|`` = 256 reads E_0, so the two sets meet at the
       clamp by construction.
     - Flat field around an isolated group-1 feature in the ``two_sets``
       scenario of ``tb-top``, and the clamp cases of ``tb-profile-blur``.
   * - R20
     - A group-0 and a group-1 triangle share a diagonal. Their crossings
       cancel in the parity plane but their edge marks are ORed, so an edge
       line with s = 0 appears inside continuous material, while two squares
       sharing a vertical edge show none.
     - medium
     - The edge mark is toggled like the parity, so two diagonals through
       one centre cancel.
     - Diagonal abutment cases of ``tb-scan`` and of the ``two_sets``
       scenario of ``tb-top``.
   * - R21
     - Stripe A draws tag 5 in group 0 and stripe B in group 1. The lanes
       prime B's first pass as soon as A's last pass is drawn, so no
       LAYER_MAP write time is safe.
     - high
     - The layer map moves into the slot descriptor with a new two-set bit,
       and the lanes latch both with the bank at the pass start. The
       LAYER_MAP register is removed.
     - ``swath_two_sets`` scenario of ``tb-top`` and the per-pass layer map
       cases of ``tb-scan``.
   * - R22
     - A stored edge group doubles every band buffer plane, because six
       3-bit pixels already fill an 18-bit port, which is 32 more RAMs, and
       a full-height layer plane with an edge-group plane makes the distance
       window six RAMs where four are used.
     - medium
     - The group of a non-edge winner is exact from the layer plane, which
       the window already holds, so only the edge group of stored rows is
       added and the window takes five RAMs. The block RAM count is restated
       from the as-built port widths in the specification, section Block
       RAM.
     - ``make unit-cells`` and the utilization of ``make pnr``.
