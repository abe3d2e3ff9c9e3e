Units and their interfaces
==========================

This note fixes the signals between units, so that each unit can be built and
tested alone. Every stream below is valid/ready unless it says otherwise, with
a transfer on a clock where both are high. Widths are in bits.

Hierarchy
---------

=======================  ==========  ===========================================
Module                   Domain      Job
=======================  ==========  ===========================================
renderer_top             all         pins, PLLs, I/O cells, units below
clock_reset              all         PLLs, domain resets, supervisor, flush
rgmii_rx / rgmii_tx      rx / tx     DDR cells, nibble to byte
mac_rx                   rx          preamble, FCS check, address filter, parser
mac_tx                   tx          reply and status frames, FCS
reg_bridge               ctrl        register requests, replies, control regs
mdio_master              ctrl        clause 22 frames on MDC and MDIO
sdram_ctrl               sdram       commands, refresh, bursts, arbiter
sdram_write_buffer       sdram       write chunks ahead of the arbiter
sdram_io                 sdram       SDRAM pads and their I/O registers
slot_manager             sdram       slot states, downloads, passes
stripe_reader            sdram       reads a slot into the stripe FIFO
dispatcher               render      band parser, broadcast to lanes
lane                     render      one lane, the stages below
scan_converter           render      band buffers and edge engines
distance_unit            render      vertical and horizontal passes, sqrt
profile_unit             render      E and contrast tables
blur_unit                render      vertical and horizontal passes
out_stage                render/     eight lane FIFOs and the packer
                         pixel
packer                   pixel       lane FIFO read, gearbox, latency, framing
lvds_tx                  pixel/eclk  ODDR71B on nine pairs
async_fifo               two         Gray-pointer FIFO with both-side reset
cdc_handshake,           two         other crossing cells (Clock and reset
cdc_snapshot,                        plan, Clock crossings)
pulse_sync, sync_bit,
reset_sync,
flush_domain
=======================  ==========  ===========================================

Download path
-------------

``mac_rx`` writes each accepted band data frame into the ``rx`` → ``sdram``
FIFO as 36-bit entries {kind[3:0], data[31:0]}.

====  ===========  ===============================================
Kind  Name         Data
====  ===========  ===============================================
1     START        {type[7:0], slot[7:0], seq[15:0]}
2     STRIPE       stripe identifier
3     WORD         payload word, little-endian
4     COMMIT       FCS good, data = payload byte count
5     DROP         FCS bad or frame cut short
6     LINKDOWN     link lost, data 0
====  ===========  ===============================================

Band end frames send START, STRIPE and then their body as WORD entries
(frame count, byte count, CRC and the eight descriptor words). Each body word
is the big-endian value of its four bytes, so the first descriptor word is
{S, L} with S in bits 31:16. ``mac_rx`` writes nothing for a frame whose first
14 + 8 bytes are not a renderer message addressed to it, except that a frame
with a bad FCS always ends in DROP, even without a START before it.
``slot_manager`` treats such a lone DROP as an FCS error, which aborts the
loading download.
``slot_manager`` reads the FIFO, writes accepted payload words to SDRAM through
the write port of ``sdram_ctrl`` and applies the outcome at COMMIT or DROP.
Payload written before a DROP lies in the aborted slot only.

``slot_manager`` reports each outcome to ``reg_bridge`` as {code[7:0],
slot[0], states[3:0], passes0[15:0], passes1[15:0], bytes[31:0]} through the
16-entry ``sdram`` → ``ctrl`` event FIFO, and ``reg_bridge`` sends the status
frame.

SDRAM ports
-----------

``sdram_ctrl`` serves two ports in 64-word chunks, reads first unless the write
buffer is more than half full. A read never overtakes a write that the write
port has accepted, because a read waits while its slot still has words in the
write buffer. ``stripe_reader`` is started by ``slot_manager`` through
read_start, read_slot, read_bytes and read_busy (``doc/sdram.rst``) and never
writes more than the stripe FIFO's write-side free count. Addresses are 24-bit word addresses
{slot, a[22:0]} with the linear slot address a mapped as column
{a[10:5], a[2:0]}, bank a[4:3] and row {slot, a[22:11]}.

==========  ============================================================
Port        Signals
==========  ============================================================
write       wr_valid, wr_ready, wr_addr[23:0] (with the first word of a
            chunk), wr_data[31:0], wr_last
read        rd_req, rd_ready, rd_addr[23:0], rd_words[6:0] (1 to 64);
            rd_data_valid, rd_data[31:0] in order, 1 word a clock at
            most; the reader must have room for the whole chunk
==========  ============================================================

slot_manager ports
------------------

``slot_manager`` runs in the ``sdram`` domain. The toggles and class bit from
the render and pixel domains are synchronized inside it, and every other input
is synchronous to ``sdram``.

==================  =====  ===  ===================================================
Port                Width  Dir  Meaning
==================  =====  ===  ===================================================
clk, rst            1      in   ``sdram`` clock and reset
rx_valid            1      in   head of the ``rx`` → ``sdram`` FIFO is valid
rx_ready            1      out  head taken when both are high
rx_entry            36     in   {kind, data}, first word fall-through
link_reset          1      in   ``rx`` domain in reset, through a ``reset_sync``
                                in ``sdram``
wr_valid            1      out  write port of ``sdram_ctrl``
wr_ready            1      in   word taken when both are high
wr_addr             24     out  {slot, a[22:0]}, valid with every word
wr_data             32     out  payload word
wr_last             1      out  last word of a chunk
read_start          1      out  one clock per granted pass, to ``stripe_reader``
                                pass_start
read_slot           1      out  slot of that pass, held until the next start
read_bytes          32     out  bytes of the slot's download, held likewise
read_busy           1      in   ``stripe_reader`` busy, high from the clock after
                                read_start until the pass is read
pass_request        1      in   dispatcher toggle, one edge per request
pass_grant          1      out  toggle, one edge per grant
grant_*             —      out  descriptor of the Render path, loaded with the
                                grant edge and held until the next one
pixel_rst           1      in   ``pixel`` reset, asynchronous
sync_toggle         1      in   packer toggle, one edge per sync
sync_served         1      in   class of the last sync, held with the toggle
sync_ignored        1      in   last sync came while rendering was disabled,
                                held with the toggle
flush               1      in   ``sdram_flush`` from ``clock_reset``
flush_request       1      out  toggle to ``clock_reset``
command_valid       1      in   one-clock SLOT_CMD write from the sdram port
command             4      in   SLOT_CMD bits 3:0
status_valid        1      out  download event, held until taken
status_ready        1      in   event taken when both are high (the event FIFO
                                is not full)
status_event        77     out  event as in "reg_bridge ports and status vectors"
faulted_pulse       1      out  one clock per faulted sync, FAULT bit 0
unserved_pulse      1      out  one clock per unserved sync, FAULT bit 6
status              294    out  ``sdram`` status vector
==================  =====  ===  ===================================================

A write chunk holds 1 to 64 words of one frame at consecutive addresses and
ends at a multiple of 64 words or at the frame's end. ``slot_manager`` takes a
FIFO entry only while its write register is empty and no frame outcome is
being applied, so a payload word costs at least two clocks. A grant needs
read_busy low, so a pass is granted only after ``stripe_reader`` has finished
the one before.

The pass toggles count edges. ``slot_manager`` drops a pending request while
``flush`` is high, which relies on the order in "Flush" of the clock and reset
plan: the dispatcher leaves its flush after ``slot_manager`` has left it. The
pixel reset clears this side of the sync crossing, because the packer's reset
returns its toggle to zero. A served sync that leaves the packer before a flush
reaches it must be seen by ``slot_manager`` before the ``sdram`` flush ends,
which the flush's four clocks in each domain give with margin.

Render path
-----------

A pass is handed from ``slot_manager`` to the render domain by a request and a
grant. The dispatcher toggles ``pass_request`` when it has parsed the last band
of a pass, after a flush, and after reset. ``slot_manager`` answers by holding a
descriptor stable and toggling ``pass_grant``:

================  ======  ==========================================
Signal            Width   Meaning
================  ======  ==========================================
grant_slot        1       slot being read
grant_pass        16      pass number within the slot, from 0
grant_width64     6       S/64
grant_length      16      L
grant_bank        1       table bank
grant_two_sets    1       descriptor flags bit 0, two edge table sets
grant_layer_map   32      layer map, group per tag in 31:16, enable
                          per tag in 15:0
grant_cv          55      cv4 … cv0, 11 bits each, cv0 in 10:0
grant_ch          55      ch4 … ch0, likewise
================  ======  ==========================================

``stripe_reader`` then streams the slot's words through the ``sdram`` →
``render`` FIFO (36 bits, kind 0 a word, kind 1 the last word of the slot).
The dispatcher stops reading after band B − 1 and discards the rest of the
pass's words.

``slot_manager`` grants a pass only while the rendering slot has more remaining
passes than passes granted and not yet used up by a sync. A flush drops every
granted pass that no sync has used up.

The dispatcher drives one registered broadcast bus, copied once more near each
lane:

=============  =====  ===================================================
Signal         Width  Meaning
=============  =====  ===================================================
bus_valid      1      a word for the lanes in bus_lanes
bus_lanes      8      destination lanes
bus_kind       2      0 polygon header, 1 edge word, 2 band start, 3 pass
                      start
bus_data       32     the word
=============  =====  ===================================================

A pass start is eight words of kind 3 sent to every lane:

====  ==========================================================
Word  Contents
====  ==========================================================
P0    L in 15:0, S/64 in 21:16, bank in 22, two sets in 23
P1    cv0 in 10:0, cv1 in 21:11
P2    cv2 in 10:0, cv3 in 21:11
P3    cv4 in 10:0, ch0 in 21:11
P4    ch1 in 10:0, ch2 in 21:11
P5    ch3 in 10:0, ch4 in 21:11
P6    pass number in 15:0, slot in 16
P7    layer map, as grant_layer_map
====  ==========================================================

The lanes latch the bank, the two-set bit and the layer map from these words,
so a change of any of them between two stripes takes effect exactly at the
pass boundary, also while the lanes prime the next pass behind a draining one.

A band start (kind 2) carries the band index in 15:0 and goes to every lane.
After band B − 1 the dispatcher sends one more band start, with index B, which
closes the pass (a lane treats any band start with index B or more after band
B − 1 the same way): the lanes read out their last band on it, because a lane
learns that a band is complete only from the next band start.
Polygon headers and their edge words go to the lanes of their zone, or to every
lane for zone 15. A stripe format error (bad band marker, band index out of
order, a record past its band's word count) makes the dispatcher send the
remaining band starts of the pass with no polygons and raise ``format_error``.
The dispatcher compares a header's record length with the band's remaining
word count through a flag registered on the clock before, and its ports keep
the timing that they had with the check in the same clock (Floorplan,
"Length check registered ahead").

Each lane has its input FIFO inside ``scan_converter``, 512 × 34 ({kind,
data}), and returns ``lane_afull`` when fewer than 8 entries are free. The
dispatcher holds the bus while any destination lane is almost full.

Lane ports
~~~~~~~~~~

=================  =====  ====  ==============================================
Port               Width  Dir   Meaning
=================  =====  ====  ==============================================
clk, rst           1      in    render clock, reset or flush (active high)
bus_*              —      in    broadcast bus above, already registered
lane_afull         1      out   input FIFO almost full
cfg_valid          1      in    one-clock table write
cfg_addr           16     in    register byte address bits 17:2
cfg_data           32     in    write data
cfg_rdata          32     out   read data for cfg_addr, two clocks after it
                                is stable
out_valid          1      out   write of one 72-bit word into the lane FIFO
out_data           72     out   {tag[7:0], pixels[63:0]}
out_free           10     in    free words in the lane FIFO, write side
dense              1      out   one-clock pulse when a band is found dense
dense_band         16     out   index of that band
table_conflict     1      out   one-clock pulse on a table write to the bank
                                of the pass in progress
=================  =====  ====  ==============================================

The lane index is the parameter ``LANE``. cfg_addr 0x4000 + k and
0x4400 + k are E_0 banks 0 and 1, 0x5000 + k and 0x5400 + k are E_1 banks 0
and 1, 0x4800 + 2r and 0x4801 + 2r are gain and offset of region r in bank 0,
and 0x4810 + 2r and 0x4811 + 2r in bank 1. cfg_addr bit 12 selects the E set.

Inside a lane
-------------

Stages pass pixels with a ``valid`` strobe and no back-pressure. Each stage
gives at most one output pixel per input pixel, a fixed number of clocks later,
so line buffers and windows advance only on a valid input. The scan
converter's readout is the only source of pixels and advances only while the
output FIFO has room for every pixel that the free-running pipeline registers
still hold.

=============  ==============================  ================================
From → to      Payload                         Order
=============  ==============================  ================================
scan → dist    {inside, edge, layer}           rows −36 … L + 35, each W + 72
                                               columns left to right
dist → prof    {s[9:0], inside, layer}         rows −4 … L + 3, columns
                                               iW − 4 … (i+1)W + 3
prof → blur    v[7:0]                          as above
blur → FIFO    out[7:0]                        rows 0 … L − 1, columns
                                               iW … (i+1)W − 1
=============  ==============================  ================================

Each stage also carries ``row_start`` and ``pass_start`` with the first pixel of
a row and of a pass, and the scan converter gives the pass parameters (L, W,
bank, coefficients, pass number) that each later stage latches at its own
``pass_start``.

The lane output FIFO is two 512 × 36 RAMs side by side, written and read as
72 bits {tag[7:0], pixels[63:0]} with the leftmost pixel in bits 7:0. At each
pass start the lane first writes a header word with tag bit 0 set and L in
bits 15:0, S/64 in 21:16, bank in 22 and the pass number in 39:24. Row words
follow, W/8 per row, with tag bit 1 on the first word of each row and tag bit 2
set once the lane has found a dense band in this pass.

Output
------

``packer`` reads lane 0 to lane 7 for each row, W/8 words each, packs six
pixels per word into the 56-bit LVDS word and hands it to ``lvds_tx`` every
pixel clock. It is primed when every lane FIFO holds a header word and a
complete first row behind it. ``lvds_tx`` drives eight ODDR71B data cells and
one clock cell from the ECLKSYNCB and CLKDIVF outputs.

Sync events go from the packer to ``slot_manager`` by a toggle with two held
class bits, served (primed and idle) and ignored (rendering disabled).
``slot_manager`` only counts an ignored sync. It turns a sync that is neither
into a faulted one while a slot renders, which uses up the oldest granted
pass and requests a flush, and into an unserved one otherwise. Its faulted
pulse comes back to the packer through a ``pulse_sync``, and only then does
the packer set FAULT in the row words of a die that is counting down or
leaving. The flush that follows goes through the supervisor in ``ctrl``
and reaches the packer later, so the row words between the two carry FAULT.
Idle words never carry FAULT, because an idle word with FAULT is
the frame end. The packer takes CONTROL bit 0 through its own two flops, and
stage_ready_o is low while the bit is 0.

Flush
-----

A flush is run by the supervisor in ``clock_reset``. It is requested by
``slot_manager`` (faulted sync) and started by a reset of the ``render``,
``pixel`` or ``sdram`` domain. The supervisor holds ``flush`` high in the
``render`` domain, on the read side of the lane FIFOs and the packer in
``pixel``, and on ``stripe_reader``, ``slot_manager`` and the stripe FIFO write
side in ``sdram``, until each domain has seen it for at least four of its own
clocks. It then releases ``sdram`` and ``pixel``, and ``render`` only after
both have left the flush. The dispatcher then requests a pass. Slot states and
pass counts are never touched by a flush. The dispatcher's ``pass_request``
toggle is not reset by a flush, so a flush never makes a request edge of its
own. The sync event that asked for a flush reaches ``slot_manager`` before the
``sdram`` side of the flush ends, which the four-clock hold gives, so a flushed
pass is never granted twice. A flush empties the lane FIFOs, so a faulted sync
during a die's departure also ends that die, with FAULT.

Control
-------

``reg_bridge`` serves one register access at a time in the ``ctrl`` domain.
Table writes go to the render domain through a request/acknowledge
handshake with {addr[15:0], data[31:0]} held stable, and lane 0 answers reads
the same way. LATENCY goes to the ``pixel`` domain and SLOT_CMD to the ``sdram``
domain by the same kind of handshake. Counters and status come back as
handshake snapshots.

Coding rules
------------

- One SystemVerilog subset that Verilator (``--lint-only -Wall``), Icarus
  Verilog (``-g2012``) and Yosys ``read_slang`` all accept: modules, ``logic``,
  ``always_ff``, ``always_comb``, parameters, functions and generate loops. No
  interfaces, classes, structs on ports or assertions in synthesized files.
- RAMs are inferred. The multipliers are MULT18X18D instances in
  ``dsp_multiply``, so that their input and output registers are used. The
  only other instantiated cells are clocking and I/O cells, in
  ``clock_reset``, ``lvds_tx``, ``rgmii_rx``, ``rgmii_tx`` and ``sdram_io``.
- Each unit takes ``clk`` and an active-high ``rst`` that ``clock_reset``
  releases synchronously. Control state is reset, wide datapath registers are
  not.
- One module per file, named after the module, under ``rtl/``.

reg_bridge ports and status vectors
-----------------------------------

``reg_bridge`` runs in the ``ctrl`` domain and every input is synchronous to
``ctrl``. The integrator connects its ports to the crossing cells: the request
FIFO read side, the reply FIFO write side, one ``cdc_handshake`` source side for
each of the render, pixel and sdram ports and for the own address, and one
``cdc_snapshot`` source side for each status vector. The four snapshot cells
share ``snapshot_request``.

==================  =====  ===  ====================================================
Port                Width  Dir  Meaning
==================  =====  ===  ====================================================
clk, rst            1      in   ``ctrl`` clock and reset
request_entry       36     in   head of the ``rx`` → ``ctrl`` FIFO
request_empty       1      in   FIFO empty
request_read        1      out  pop
reply_write         1      out  write into the ``ctrl`` → ``tx`` FIFO
reply_entry         36     out  {last, first, bytes − 1 [1:0], data[31:0]}
reply_full          1      in   FIFO full
event_valid         1      in   download event from ``slot_manager``
event_ready         1      out  event taken when both are high
event_data          77     in   event, see below
port_request        49     out  {write, register byte address 17:2, data}, shared
render_valid        1      out  request to the render port, held until ready
render_ready        1      in   one-clock acknowledge
render_response     32     in   read data, taken with ready
pixel_valid         1      out  the same for the pixel port (LATENCY)
pixel_ready         1      in   acknowledge
pixel_response      32     in   read data
sdram_valid         1      out  the same for the sdram port (SLOT_CMD)
sdram_ready         1      in   acknowledge
sdram_response      32     in   read data
address_valid       1      out  own address offered, held until ready
address_value       48     out  {MAC_HI[15:0], MAC_LO}
address_ready       1      in   one-clock acknowledge
snapshot_request    1      out  held until every domain has answered
snapshot_busy       4      in   capture running, {pixel, render, sdram, rx}
snapshot_done       4      in   one-clock capture done, same order
rx_status           144    in   ``rx`` vector as captured
sdram_status        294    in   ``sdram`` vector as captured
render_status       32     in   ``render`` vector as captured
pixel_status        34     in   ``pixel`` vector as captured
pll_locked          3      in   PLL A, B and C locked
link_up             1      in   PHY link up
fault_event         8      in   one-clock events, bit i sets FAULT bit i
dense_event         1      in   one-clock event, a band was found dense
dense_band          16     in   its band index, valid with ``dense_event``
render_enable       1      out  CONTROL bit 0
phy_reset           1      out  CONTROL bit 1, PHY held in reset when high
fault_any           1      out  OR of the FAULT bits, drives fault_o
mdc                 1      out  management clock
mdio_out, mdio_oe   1      out  MDIO data and output enable
mdio_in             1      in   MDIO pad, synchronized inside
==================  =====  ===  ====================================================

The render port carries table accesses, the pixel port LATENCY at
address 0x0006 and the sdram port SLOT_CMD writes at address 0x0008, each with
the register byte address bits 17:2. Every port request is answered with ready,
and a read takes its data from the response in the same clock.

The event is {code[7:0], slot, states[3:0], passes0[15:0], passes1[15:0],
bytes[31:0]}, with code in bits 76:69, slot in 68, states in 67:64 (slot 0 in
65:64), passes0 in 63:48, passes1 in 47:32 and bytes in 31:0.

Each status vector is filled in its own domain. Counters are 32 bits and wrap,
except the unserved count, which has 16 bits and stops at 65,535.

``rx`` vector, filled by ``mac_rx``:

========  ====================================
Bits      Contents
========  ====================================
31:0      RX_FRAMES
63:32     RX_FCS_ERRORS
95:64     RX_IGNORED
143:96    source address of the last accepted
          frame, first byte in 143:136
========  ====================================

``sdram`` vector, filled by ``slot_manager``:

========  ====================================
Bits      Contents
========  ====================================
31:0      SYNC_TOTAL
63:32     SYNC_SERVED
95:64     SYNC_FAULTED
111:96    SYNC_UNSERVED (127:112 are 0)
159:128   DL_ABORTS
191:160   DL_BUSY
207:192   remaining passes of slot 0,
          0 unless it renders
223:208   the same for slot 1
255:224   stripe identifier of slot 0
287:256   stripe identifier of slot 1
289:288   slot 0 state
291:290   slot 1 state
292       rendering slot
293       reduced rate
========  ====================================

``render`` vector, bits 31:0 TABLE_CONFLICTS, counted in ``renderer_top`` from
lane 0's ``table_conflict``, because every lane sees the same table writes.

``pixel`` vector, filled by ``packer``: bits 31:0 DIES_SENT, bit 32 primed,
bit 33 packer busy.
