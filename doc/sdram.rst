SDRAM controller, stripe reader and dispatcher
==============================================

The stripe cache is one 512 Mb x32 SDR SDRAM on banks 0 and 1. ``sdram_ctrl``
drives it through ``sdram_io`` in the ``sdram`` domain and serves two ports,
the download writes of ``slot_manager`` and the pass reads of
``stripe_reader``. The reader streams each granted pass into the stripe FIFO,
and ``dispatcher`` in the ``render`` domain parses that stream and broadcasts
pass, band and polygon words to the eight lanes. The ports between the units
are those of Units and their interfaces, sections SDRAM ports and Render path.
This note adds what those sections leave to the units.

Controller
----------

Every access is an 8-word burst at an aligned column, with the row left open.
A chunk of up to 64 words at any address becomes the bursts of the 8-word
blocks that it touches, and DQM masks the words of a write burst that lie
outside the chunk. Read words outside the chunk are dropped. The address
mapping is the contract's, so a sequential stream visits banks 0 to 3 in turn
and changes row every 2,048 words.

Bursts pass through a generator, a stage and a two-entry queue. The generator
keeps a shadow of the open row of each bank, as it will be when the burst
runs, and marks each burst with the precharge and activate that it needs. The
head of the queue (q0) waits for its column command. The entry behind it (q1)
precharges and activates its own bank meanwhile, if that bank differs from
q0's, so a row change is hidden behind the current burst.

A command is chosen on one clock and applied on the next, and q0 (with
refresh and init) and q1 take turns. Each of them gets a decision every four
clocks, which is enough for one column command and a precharge and an
activate in the 8 clocks of a burst. Every spacing below is a count of clocks
between applied commands. The scheduler rounds each up to its slots, so the
9 clocks from a write to its precharge, for example, become 10 or 12. No
timer load ever shortens a running wait, so no timer needs a compare at run
time.

Write buffer and arbitration
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The write port feeds a 128-word buffer in distributed RAM and a 16-entry
queue of chunk addresses. A writer chunk runs from the word with wr_addr to
the word with wr_last. Its words are pushed as a chunk at wr_last, at every
64-word address boundary and after 64 clocks without a word, so a stream that
never raises wr_last is still written in aligned whole bursts. A chunk is
picked only when all its words are in the buffer.

The arbiter picks a chunk when the generator is free:

- a write chunk, when the buffer holds more than 64 words,
- otherwise a read request, when one is waiting,
- otherwise a write chunk.

A read of a slot waits while the buffer still holds words of that slot, and
write chunks go first meanwhile. A slot that has just become valid is
therefore never read ahead of its last words. A word counts from the clock
after it was accepted.

Ports to the pads
~~~~~~~~~~~~~~~~~

=====================  =====  ===  ==========================================
Port                   Width  Dir  Meaning
=====================  =====  ===  ==========================================
ready                  1      out  init done, reads are taken from here on
io_cke                 1      out  clock enable, high from the first clock
io_cs_n to io_we_n     1      out  command of the clock, one bit each
io_ba, io_a            2, 13  out  bank and address
io_dqm                 4      out  1 during init and on masked write words
io_dq_out, io_dq_oe    32, 1  out  write word and its output enable
io_dq_in               32     in   word from the I/O input registers
=====================  =====  ===  ==========================================

Every output comes from a register.

A WRITE leaves the ``sdram_io`` output registers on the same edge as its
word 0. Word 0 of a READ is in the input registers CAPTURE = CL + 1 = 4 edges
after the edge on which the READ left, and rd_data_valid follows two clocks
later. The measured time from a read accept to its first word is 16 to 52
clocks, the longer ones behind a refresh or a row change.

Init and refresh
~~~~~~~~~~~~~~~~

After its reset the controller raises CKE, waits 200 µs (26,667 clocks) with
NOP, precharges all banks, gives 8 refreshes tRFC apart and loads the mode
register with 0x033 (burst of 8, sequential, CL 3). A reset of the ``sdram``
domain repeats the whole sequence.

The part needs 8,192 refreshes in 64 ms, one every 7.8125 µs on average. We
keep every single interval under 7.8 µs (1,040 clocks) by raising a refresh
every 900 clocks (6.75 µs). A refresh that falls due stops the arbiter and
waits for the bursts already in the generator, stage and queue:

- at most 12 bursts of 8 clocks (a 64-word chunk across 9 blocks and 3 more),
- one read to write turnaround of 4 clocks,
- one row change of 8 clocks,
- write recovery before the precharge, 10 clocks,
- two decision slots, 8 clocks.

That is 126 clocks, so the longest interval is 1,026 clocks or 7.70 µs. In
the bench described under Checks, the longest wait was 105 clocks and the
longest interval 7.44 µs.

Timing parameters
~~~~~~~~~~~~~~~~~

The controller takes the part's timing as parameters in clocks of 7.5 ns.
Every figure below is assumed for a 512 Mb x32 SDR SDRAM at CL 3 and
133.33 MHz, and the board design must confirm it against the part fitted.

=========  ===========  ======  ============================================
Parameter  Assumed      Clocks  Use
=========  ===========  ======  ============================================
tRCD       15 ns        2       activate to read or write
tRP        15 ns        2       precharge to activate
tRAS       42 ns        6       activate to precharge
tRC        60 ns        8       activate to activate, same bank
tRRD       14 ns        2       activate to activate, other bank
tWR        15 ns        2       last write word to precharge (9 after WRITE)
tRFC       70 ns        10      refresh to any activate or refresh
tMRD       2 clocks     2       mode register to the next command
CL         3            3       read command to word 0
REF        64 ms/8,192          one refresh every 7.8 µs at most
power-up   200 µs               then 8 refreshes before the mode register
tAC        5.4 ns               access time at CL 3
tOH        2.7 ns               output hold
tIS, tIH   1.5, 0.8 ns          command and address setup and hold
tDS, tDH   1.5, 0.8 ns          write data setup and hold
=========  ===========  ======  ============================================

Efficiency
~~~~~~~~~~

A burst moves 8 words in 8 clocks, and back-to-back bursts of a sequential
stream keep the data bus busy across chunk boundaries, because the next chunk
is picked while the queue still holds the last bursts of the previous one. The
losses are refresh (the queue drains, then a precharge, tRP, the refresh and
tRFC before the next activate, about 20 clocks in 900), 4 clocks at each
switch from read to write (a write follows a read after 12 clocks instead of
8) and the row changes that q1 cannot hide. The specification needs 331.3 MB/s
of the 533.3 MB/s peak, 62% (Renderer specification, SDRAM budget).

=======================================================  ==========
Traffic (bench described under Checks)                    Efficiency
=======================================================  ==========
one read stream of 32,768 words                           97.6%
read stream beside a saturating download                  96.6%
read stream beside a line-rate download, 1,034 switches   95.7%
=======================================================  ==========

Efficiency here is words moved over clocks while the demand exceeds the
capacity. The line-rate download writes 373-word frames, one word in four
clocks, with wr_last at each frame end.

Pads
----

``sdram_io`` holds all 56 signal pads and the clock pad. Every output, every
DQ output enable and every DQ input is registered in its I/O cell, and the
clock pad is an ODDRX1F on PLL B CLKOS with D0 = 1 and D1 = 0.

nextpnr-ecp5 (0.11.1 here) moves a flip-flop into an I/O cell only when the
flip-flop carries the attribute ``syn_useioff`` and its output drives nothing
but the pad, or its input comes from the pad alone. Without the attribute
every register stays in the fabric, and the pad paths cross the die.
``sdram_io`` also sets ``ioff_dir``, but ``synth_ecp5`` does not carry it to
the flip-flop, and nextpnr then tries the input role before the output role.
Two more things are needed:

- The DQ enable register must drive the T input of its buffer directly, which
  takes an explicit BB cell, because an inferred tristate puts an inverter in
  between.
- Each pad register is an ``always_ff`` block of its own with ``keep``.
  Otherwise Yosys merges registers with equal inputs (the four DQM bits, the
  32 enables) and no I/O cell can take the merged register.

nextpnr stops with an error when it cannot put a ``syn_useioff`` register
into its I/O cell. A pad without its register can therefore only come from
synthesis, which removes a register whose input is constant even with
``keep``, and then ties the pad to the constant.

A pinned build of the controller, pads and reader with PLL B on bank 0 and 1
pins placed all 57 pads with their registers in 57 SIOLOGIC cells. nextpnr
refuses I/O cell registers out of context, so ``sdram_io`` has no
out-of-context figure.

Pads in the whole design
~~~~~~~~~~~~~~~~~~~~~~~~

The first place and route of the whole design, at commit 3f63e60, had 47
SIOLOGIC cells of 141 in its pack log, and ``flow/io_budget.py`` reported 42
SDRAM pads as not registered in an I/O cell: sdram_ba_o[1:0], sdram_a_o bits
2, 3, 6 to 9, 11 and 12, and all 32 DQ pads. The netlist and the routed design
showed two causes, neither of them in ``sdram_io``:

- ``slot_manager`` was not yet in ``renderer_top`` at that commit. The write
  port of ``sdram_ctrl`` was tied idle and the stripe reader was never
  started, so only init, refresh and the mode register reached the pads. Yosys
  found the bank bits and the address bits that only row and column addresses
  drive constant at 0, and the DQ output and enable constant too, and removed
  those 74 registers. Their pads were tied to the constant.
- The check looked up each I/O cell by the port's name. An explicit BB cell
  gives its pad the instance name (``pads.dq[0].pad``), so the check did not
  find the 32 SIOLOGIC cells that did hold the DQ input registers.

Joining ``slot_manager`` (commit 62fb9d1) gave every pad register a live
input. The check now finds each pad by the port net on its B pin, and for a
pad without an I/O cell register it names the pad's driver. Every pin stays
where it was, because nextpnr packed all 57 pads on their present sites of
banks 0 and 1. Run on the routed netlist of commit 3f63e60, the new check
reports the first cause exactly:

::

    io_budget: sdram_a_o[2] is not registered in an I/O cell, its pad is driven by $PACKER_GND
    io_budget: sdram_dq_io[0] I/O cell does not use TXDATA0 TSDATA0

We synthesized commit 2c1838d from a clean export and placed and routed it
with seed 1, with these commands, and compare it with the first run:

::

    flow/synth.sh out/flow renderer_top
    nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json out/flow/renderer_top.json \
        --lpf flow/renderer.lpf --pack-only
    flow/pnr.sh out/flow/renderer_top.json out/flow/seed1 1
    python3 flow/io_budget.py --netlist out/flow/seed1/routed.json \
        --report out/flow/seed1/report.json --input-mhz 50

========================================  ===============  ===============
Seed 1                                    Commit 3f63e60   Commit 2c1838d
========================================  ===============  ===============
flip-flops with ``syn_useioff``           46               120
SIOLOGIC cells                            47 of 141        57 of 141
SDRAM ports flagged by io_budget.py       42               0
pad clock shift, routed                   180 degrees      162 degrees
io_budget.py                              fails            passes
========================================  ===============  ===============

The check's lines for the run at commit 2c1838d:

::

    | SDRAM | write setup | ... | 1.175 |
    | SDRAM | read hold | ... | 0.175 |
    Routed: SDRAM clock 133.333 MHz, pad clock shift 3.375 ns (162.0 degrees),
    shifts from 3.200 to 4.100 ns (154 to 197 degrees) meet every SDRAM margin

The same run missed its clocks, so nextpnr ended with an error after writing
the routed design. The ``sdram`` clock reached 123.03 MHz against 133.33 MHz,
with its worst path in the CRC of ``slot_manager``, and the ``render`` clock
69.14 MHz against 75 MHz. The reported worst path of the ``sdram`` clock is
not a pad path. The longest route into a pad register is that of the DQ
enable, 5.29 ns from one inverter to 32 SIOLOGIC cells along the top edge.

Pad timing and the clock phase
------------------------------

The commands and write data leave I/O registers on PLL B CLKOP, and the SDRAM
samples them on the pad clock, which trails CLKOP by the shift φ. Read data
comes back CL clocks after the SDRAM edge of the READ and is taken by the I/O
input registers on CLKOP, CAPTURE = 4 clocks after the READ left. The budget
of these pads, with its figures from the ECP5 timing database and its assumed
figures, is in External interface timing budgets, section SDRAM. It allows φ
from 3.017 to 3.469 ns, with the first word of a write (which leaves through
the tristate register) at the start and the read setup at the end, and
``clock_reset`` sets φ = 3.1875 ns (153 degrees).

The bench of Checks models these pads at both corners, with the traces at
0.5 and 0.4 ns, and moves the pad clock. With no skew it passed from 1.875 to
3.75 ns at the slow corner and from 1.875 to 4.5 ns at the fast one. It failed
on command setup at 1.5 and 1.6875 ns and on read data at 3.9375 ns (slow) and
5.25 ns (fast). At 3.375 ns it also passed with ±0.3 ns of skew at both
corners. The bench has no jitter and no trace mismatch, so its window is
wider than the budget's by about those.

Stripe reader
-------------

``stripe_reader`` runs one granted pass of a slot from word 0. Its start port
is driven by ``slot_manager``:

==============  ======  ===  =================================================
Port            Width   Dir  Meaning
==============  ======  ===  =================================================
read_start      1       in   one clock per granted pass
read_slot       1       in   slot of the pass, with read_start
read_bytes      32      in   byte count of the slot, with read_start
read_busy       1       out  from the clock after read_start to the last word
flush           1       in   drop the pass at once
rd_*                    out  read port of ``sdram_ctrl``
fifo_write      1       out  write one entry into the stripe FIFO
fifo_data       36      out  {kind[3:0], word}, kind 1 on the last word
fifo_free       10      in   free entries, ``wr_free`` of the FIFO
==============  ======  ===  =================================================

The pass has ceil(read_bytes/4) words, at most 2^23. The reader asks for
chunks of 64 words, the last one shorter, and asks only while the FIFO has
room for every word requested and not yet written plus a margin of 7 entries,
so the FIFO can never overflow. The margin covers a ``wr_free`` that shows a
write up to two clocks late. A pass of 0 bytes writes a single last word of
value 0, which the dispatcher reports as a format error. A start that comes
while a pass streams waits behind it, and one can wait.

A flush stops the requests at once and clears the pass. Words already
requested still return from the controller, and the reader counts them and
drops them, so the next pass starts clean.

Slot descriptor
---------------

``slot_manager`` checks and stores the descriptor from the band end words
that ``mac_rx`` passes on as big-endian values. The body is 11 words, and
words 3 to 10 are the descriptor.

======  ===========================  ====================================
Word    Contents                     Stored as
======  ===========================  ====================================
3       S in 31:16, L in 15:0        slot_width64 (S/64), slot_length
4       die count in 31:16, bank in  slot_dies, slot_bank, slot_two_sets
        15:8, flags in 7:0
5       cv0 in 26:16, cv1 in 10:0    slot_coefficients
6 to 9  cv2 … ch4, two a word        slot_coefficients
10      layer map                    slot_layer_map
======  ===========================  ====================================

Each word is checked in the clock that takes it, from compares made on its
way into the entry register. Word 4 fails when the die count is 0, the bank
byte is above 1 or flags bits 7:1 are set, and any layer map passes. The
descriptor is written into the loading slot one clock after its word, and a
band end that fails leaves a slot that returns to empty, so nothing reads a
partly written descriptor. The grant copies the rendering slot's fields into
the grant registers, among them ``grant_two_sets`` (flags bit 0) and
``grant_layer_map`` (32 bits).

Dispatcher
----------

``dispatcher`` takes the stripe FIFO read side into a two-entry buffer that
decodes each word on entry (marker, record length, zone lanes, last flag). A
parser follows the Renderer specification, section Band format, and the
dispatch function of the C++ model:

- eight pass start words from the latched descriptor, cv k and ch k in bits
  11k + 10 to 11k of grant_cv and grant_ch, the two-set bit in P0 bit 23 and
  the layer map as P7,
- per band, the marker, index and counts, then exactly the polygon count of
  records, then the rest of the band's words skipped,
- band start B after band B − 1,
- on a format error, every remaining band start up to B, no more polygons,
  and a one-clock ``format_error``,
- after band B − 1, a new request and the rest of the pass discarded up to
  its last word.

A marker that is the last word of the pass is a format error with no band
start for that band, because the band's counts are missing.

Each lane word goes through a 128-entry record gate in distributed RAM.
Pass and band starts are complete as they are written, and a polygon record
is released only when its last word is in. A record that the end of the pass
cuts short is rolled back and never reaches a lane. The gate adds the length
of one record to the latency and keeps one word a clock.

The sender takes released entries to the broadcast register while no
destination lane has lane_afull, which the dispatcher registers once. A word
chosen on clock d reaches the lane copies on d + 2. With lane_afull raised
one register after the lane's FIFO count, at most three words reach a lane
after the one that left it fewer than 8 free entries (the bench measured 4
entries left free at the least). Each of the eight lane copies of the
broadcast register is an ``always_ff`` block with ``keep``, so Yosys keeps
eight registers that can each be placed beside their lane.

pass_request is never reset, so a flush makes no edge on it and the dispatcher
requests exactly once after each flush or reset. While rst is high the grant
synchronizer follows pass_grant without taking it as a grant. The descriptor
is latched on the clock that sees the grant toggle through two flops.

Where requests meet
-------------------

==================================================  ==========================================
Case                                                Outcome
==================================================  ==========================================
read of a slot that still has buffered writes       write chunks go first, the read waits
read and write chunks both waiting                  read first unless more than 64 words wait
refresh due while chunks run                        the chunks finish, no new chunk is picked
                                                    until the refresh is done
read_start while a pass streams                     the new pass starts after the last word
flush with chunks in flight                         their words are dropped as they return
grant toggle while the dispatcher is in reset       ignored, the next request follows the
                                                    reset
lane_afull of a destination lane                    the sender holds, other lanes' words wait
                                                    behind it in order
==================================================  ==========================================

Timing and size
---------------

Each unit was synthesized and placed alone at commit 3ec607a with

::

    yosys -p "read_slang <files> --top <top>; synth_ecp5 -top <top> -json <top>.json"
    nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --json <top>.json --freq <MHz> --placer static --seed N

for seeds 1, 2 and 3, with ``sdram_write_buffer.sv`` among the files of
``sdram_ctrl``.

=============  =====  ======  ======  ======  ==========  ====  ===========  ======
Unit           Clock  Seed 1  Seed 2  Seed 3  LUT4 after  FF    DPR16X4      DP16KD
               (MHz)  (MHz)   (MHz)   (MHz)   packing
=============  =====  ======  ======  ======  ==========  ====  ===========  ======
sdram_ctrl     133.3  194.1   198.9   198.9   1,739       853   72           0
stripe_reader  133.3  188.4   185.4   190.3   400         251   0            0
dispatcher     75     104.8   102.2   101.2   1,613       766   88           0
=============  =====  ======  ======  ======  ==========  ====  ===========  ======

Out of context, nextpnr does not time paths from the top-level ports. We
therefore also placed the controller with the reader, and the dispatcher,
inside wrappers that register every port, at the same commit. The controller
with the reader reached 183.1, 173.0 and 182.0 MHz and the dispatcher 103.2,
113.0 and 109.1 MHz for seeds 1 to 3. The pinned build with PLL B and the pads
reached 162.7 MHz (seed 1). Its worst path runs from the flush input through
the gating of rd_req into the reader's request register. The wrappers and the
pinned build are not in the repository.

In the whole design that flush path ran from the single synchronizer flop of
the flush level, and took 5.9 and 6.5 ns of routing on seeds 2 and 4 at
832e2a0. Since e9c9cf0 the reader takes the flush from a register of its own
in ``flush_domain`` (Clock and reset plan, section Flush), and clears its
request on ``request && rd_ready`` without the flush term of the accept. We
timed the reader alone with ``flow/ooc.sh stripe_reader 178 <dir> N`` for
seeds 1 to 3, and the reader with the controller and one flush register in a
wrapper that registers every port, with the same nextpnr options. The
wrapper is not in the repository.

=========================  =======  ======  ======  ======
Run                        Commit   Seed 1  Seed 2  Seed 3
=========================  =======  ======  ======  ======
stripe_reader, ooc.sh      af85cf1  188.4   185.4   190.3
stripe_reader, ooc.sh      e9c9cf0  195.7   192.1   188.5
reader and controller      af85cf1  181.1   184.1   179.6
reader and controller      e9c9cf0  194.3   187.6   186.3
=========================  =======  ======  ======  ======

Figures are in MHz against 178 MHz. Every worst path of the wrapper runs, at
both commits, is the reader's credit compare from in_flight into room_chunk
or room_word, 5.2 to 5.6 ns, so out of context the flush path is not the limit
and these runs show only that the change costs nothing. The gain is in the
whole design, where ``make pnr signoff`` at 3a112c1 gave 139.5, 148.0, 151.8
and 143.8 MHz on seeds 1 to 4 (``runs/2026-12-21-3a112c1-lanes``). The worst
``sdram`` path of every seed now runs from the controller through pick_read
into the reader's room_chunk register.

The architecture estimated 2,200 LUTs and 4 block RAMs for the controller and
its arbiter, and 1,500 LUTs and 2 block RAMs for the dispatcher. Both use
distributed RAM instead, because a DP16KD inferred by Yosys has no output
register and its clock to output of over 5 ns held the controller near
167 MHz.

Frame decision of slot_manager
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The place and route at 8b19a92 missed the ``sdram`` clock on seeds 3 and 4
(119.6 and 123.5 MHz against 133.33 MHz). The worst paths ran from the head
register of the ``rx`` → ``sdram`` FIFO through the kind, frame type and slot
byte decodes of ``slot_manager`` and its frame decision (new_frame,
append_now, validate_now, due_code), 8.1 to 8.4 ns of logic and routing. The
same decision also closed rx_open, the condition for taking the next entry.

We moved the decodes out of that path. ``slot_manager`` now takes the FIFO
head into an entry register of its own, and the decodes that need no slot
state are made on the way in: the kind as one-hot bits, the frame type and
slot byte of a START, a sequence of 0 and the band end field checks. The
frame decision still reads the slot states of the clock that takes the
entry, so a START meets a pass start, a finished slot or a release exactly
as before. rx_open no longer waits for the decision. It closes on every frame
end and abort and in the clock after an outcome is applied, which costs at
most two clocks per frame.

Two decodes depend on download registers. The START sequence compare is made
again every clock against load_seq, and the closed rx_open after an applied
outcome keeps a START from being taken with a compare that predates an
append. The band end compares against load_seq, load_words and load_crc are
made once, when the word moves in, because a band end word always follows
its own START, after any earlier outcome has been applied. A link reset
clears the entry register at once, as it clears the FIFO head, so taking an
entry needs no term of the link reset.

In simulation two checks in ``slot_manager`` stop the run, one when a carried
decode differs from the decode of the clock that takes the entry, and one
when a frame outcome comes with rx_open left open. ``make tb-top`` passed 36
of 36 with both checks at 9e79512, and 37 of 37 with ``entry_catch_up`` at
1bf74f7, which ``make ci`` (19 passed, 0 failed) also ran.

Each check was seen to fail on ``one_stripe``. With ``entry_seq_zero``
planted as a compare with 1, the run stopped at the first START (``entry
register decode 815/04 differs from this clock's 817/04``). With the frame
end taken out of the closing term, it stopped at the first COMMIT
(``outcome with rx_open left open``).

The pipeline model found the case that needs the closed clock after an
apply (``ENTRY_CATCH_UP=false`` in Download and pass protocol), and the
scenario ``entry_catch_up`` reproduces it. Its download starts right after an
``sdram`` reset, so the frames wait in the FIFO behind the SDRAM
initialization and reach ``slot_manager`` back to back. With ``applying``
taken out of the closing term, the run stopped at the START of the second
frame (``entry register decode 814/06 differs from this clock's 815/06``),
and it passes with the term in place. We also printed every START taken in
such a clock over the 31 other scenarios with the term removed, and none was
printed, because their frames reach the FIFO with gaps between them.

We timed the unit alone at 178 MHz, a third above its clock, with
``flow/ooc.sh slot_manager 178 <dir> N`` for seeds 1 to 3 at the base commit
da4b9ba, at 1461f0a (entry register) and at 1bf74f7 (entry register cleared
by the link reset). Out of context nextpnr does not time the input ports, so
the FIFO head path is not seen there. We therefore also placed the unit
inside a wrapper that registers every input and output port, with the same
nextpnr options. The wrapper is not in the repository.

==================  ==========  ==========  ==========
Run                 Seed 1      Seed 2      Seed 3
==================  ==========  ==========  ==========
ooc.sh, da4b9ba     169.8 MHz   158.7 MHz   170.4 MHz
ooc.sh, 1461f0a     179.3 MHz   173.9 MHz   192.8 MHz
ooc.sh, 1bf74f7     172.4 MHz   197.9 MHz   194.5 MHz
wrapper, da4b9ba    172.2 MHz   180.1 MHz   162.1 MHz
wrapper, 1461f0a    178.8 MHz   179.7 MHz   178.3 MHz
wrapper, 1bf74f7    181.3 MHz   176.8 MHz   186.7 MHz
==================  ==========  ==========  ==========

The unit grew from 925 to 942 LUT4 and from 1,198 to 1,252 flip-flops
(``flow/ooc.sh`` seed 1, da4b9ba against 1bf74f7). No worst path of the runs
at 1461f0a and 1bf74f7 runs through the frame decision from the FIFO head.
Four of the six runs at 1bf74f7 reach 178 MHz. ``flow/ooc.sh`` seed 1
(172.4 MHz) ends at the load enable of the entry register, and the wrapper's
seed 2 (176.8 MHz) is the CRC loop, five LUTs from ``frame_crc`` back to
itself. Both are mostly routing, and both are about 30% above the clock.

The whole design was synthesized with ``make synth`` and placed and routed
with ``flow/pnr.sh build/flow/renderer_top.json build/flow/seedN N``, on the
seeds that missed the ``sdram`` clock at 8b19a92. Only the Fmax and hold
figures were read, and ``flow/cdc_report.py`` was run on seed 4 at 9e79512
and seed 3 at 1bf74f7, where it lists the render enable synchronizer
(``output_packer.pack.enable_input.cdc_meta``, 4.07 and 4.43 ns against
12.5 ns) and passes. The interface budgets and PLL checks were not run.

=============  ======  =================  =========  =========  =========
Clock          Target  8b19a92 seeds 3/4  9e79512    9e79512    1bf74f7
               (MHz)                      seed 3     seed 4     seed 3
=============  ======  =================  =========  =========  =========
sdram          133.33  119.6 / 123.5      113.5      156.8      149.8
render         75      83.7 / 86.5        91.5       87.1       88.8
pixel          80.01   101.2 / 106.5      83.3       93.6       84.4
RXC            125     116.7 / 128.7      130.2      136.5      129.1
tx             125     142.0 / 155.8      157.9      144.5      141.4
clk50          50      111.9 / 107.6      111.5      113.1      116.8
hold           0       0 / 0              not read   0          0
=============  ======  =================  =========  =========  =========

At 9e79512 seed 4 meets every clock with no hold violation, and its worst
``sdram`` path is the download FIFO's block RAM read into its output stage
(5.05 ns clock to output). Seed 3 missed the ``sdram`` clock on a path from
the link reset synchronizer through the entry decode and the band end checks
into ``end_good``, 8.81 ns with 6.88 ns of routing, which 1bf74f7 takes out
of the decode. At 1bf74f7 seed 3 meets every clock with no hold violation.
Its worst ``sdram`` path runs from the link reset synchronizer through the
link abort into the download event FIFO, 6.68 ns.

Seeds 1 and 2 were then placed and routed at 1bf74f7 with the same commands,
and seed 4 was not. Seed 2 meets every clock with no hold violation, the
``sdram`` clock with 1.2% to spare, on a path inside ``slot_manager`` into
the load enable of the entry register (7.41 ns, 5.88 ns of it routing). The
committed seed 1 misses two clocks, neither in ``slot_manager``. Its
``sdram`` path runs from the flush level synchronizer of ``clock_reset``
into ``stripe_reader`` (8.40 ns, 7.11 ns of it routing), and RXC is the
receive MAC.

=============  ======  =========  =========
Clock          Target  1bf74f7    1bf74f7
               (MHz)   seed 1     seed 2
=============  ======  =========  =========
sdram          133.33  119.1      134.9
render         75      81.0       87.8
pixel          80.01   88.7       92.1
RXC            125     98.5       131.5
tx             125     133.9      151.5
clk50          50      108.8      111.4
hold           0       0          0
=============  ======  =========  =========

At 1bf74f7 seeds 2 and 3 meet every clock, but the committed seed 1 does
not, so these runs do not meet the release rule.

Status slot of slot_manager
~~~~~~~~~~~~~~~~~~~~~~~~~~~

At 4764170 seed 1 missed the ``sdram`` clock at 130.53 MHz
(``runs/2026-12-21-4764170-lanes``). Its worst path ran from a register of
the frame decision through eight LUT4 levels into ``due_slot``, the slot
field of the pending download status, 7.66 ns with 5.54 ns of routing.
``due_slot`` took load_slot on an abort or a validated band end and
frame_slot otherwise, so the whole outcome decision (abort_now,
validate_now) sat in front of a one-bit choice.

The choice is now made one clock later. ``due_load_slot`` and
``due_frame_slot`` copy load_slot and frame_slot in the clock of the outcome,
and ``due_slot`` selects between them with apply_abort and apply_validate,
which hold abort_now and validate_now of that same clock. The status word
still loads ``due_slot`` in the clock after the outcome, so every output of
``slot_manager`` keeps its value in every clock. In the unit's own synthesis
the slot bit of ``status_event`` is now one LUT behind registers, where
``due_slot`` had seven LUT levels in front of it. apply_abort and status_due
still take the whole outcome decision, six LUT levels deep.

We timed the unit alone with ``flow/ooc.sh slot_manager 178 <dir> N`` for
seeds 1 to 3, side by side, at 36c77ca and at 4de5dc9. In synthesis the two
commits differ only in the status slot, and the figures are in MHz against
178 MHz.

=========================  ==========  ==========
Figure                     36c77ca     4de5dc9
=========================  ==========  ==========
seed 1                     172.4       185.6
seed 2                     197.9       181.9
seed 3                     194.5       200.0
LUT4, flip-flops           942, 1,252  1,005, 1,253
=========================  ==========  ==========

The worst path of seed 1 at 36c77ca ran from ``entry_valid`` through the
entry decode and emit_now into a flip-flop enable (5.80 ns, 4.28 ns of it
routing). At 4de5dc9 the worst paths of seeds 1 and 2 end at the enables
of ``wr_data`` and ``frame_address`` after four LUTs from the entry register
(5.39 and 5.50 ns, 4.10 and 4.21 ns of routing), and seed 3 at status_due
(5.00 ns). No worst path ends in the status slot. The unit grew by 63 LUT4,
which a two-input choice does not explain, and we did not trace it.

The whole design was synthesized at 4de5dc9 with ``flow/synth.sh``, as
``make synth`` does, and placed and routed with
``flow/pnr.sh build/flow/renderer_top.json <dir> N`` on seeds 1 and 2. Both
meet every clock with no hold violation (``flow/timing_summary.py``). Only
the Fmax and hold figures were read, and ``make signoff`` and seeds 3 and 4
were not run.

=============  ======  =========  =========  =========  =========
Clock          Target  4764170    4764170    4de5dc9    4de5dc9
               (MHz)   seed 1     seed 2     seed 1     seed 2
=============  ======  =========  =========  =========  =========
sdram          133.33  130.53     155.71     150.53     144.82
render         75      99.75      96.56      85.51      94.34
pixel          80.01   101.39     102.48     101.28     100.91
RXC            125     146.18     151.40     137.76     136.24
tx             125     150.47     146.95     156.57     145.35
clk50          50      112.18     110.82     110.08     102.75
hold           0       0          0          0          0
=============  ======  =========  =========  =========  =========

The worst ``sdram`` path of both seeds at 4de5dc9 is the rest of the same
decision, from the frame registers through abort_now into status_due, eight
LUT4 levels (6.64 and 6.91 ns, 4.52 and 4.78 ns of routing). status_due and
apply_abort take abort_now whole, so they are the next place to cut.

Two checks cover the change:

- In simulation, ``slot_manager`` keeps the old choice in a register of its
  own and stops the run when status_due is set and ``due_slot`` differs from
  it. ``make tb-top`` passed 42 of 42 with the check at 4de5dc9. With the two
  operands of the new choice swapped, ``busy_frames`` and
  ``band_end_lost_data`` stopped (``status slot 0 differs from the slot 1 of
  its outcome``), and six others passed because load_slot and frame_slot are
  equal at each of their status events.
- ``make formal-slot-manager`` proves the unit cycle equivalent to its copy at
  36c77ca, which ``formal/slot_manager/run.sh`` takes from git into the build
  folder. Every register that both copies hold is made an output, so the
  miter asserts each of them and every port equal in every clock, and sby
  proves it by k-induction of depth 3 (smtbmc with yices) in 2 min 39 s. Both
  copies start from the same all-zero state, and the asynchronous resets are
  taken as synchronous to the one clock, which is the sby default. With the
  operands swapped the same miter failed a bounded run at step 5 (a NOSLOT
  status for slot 1 reported as slot 0), and the induction ended undecided.
  The proof is not part of ``make ci`` or ``make full``.

Frame class of slot_manager
~~~~~~~~~~~~~~~~~~~~~~~~~~~

At 4de5dc9 every outcome of a frame (abort_now, validate_now, newload_now,
append_now) was decoded in the clock that took the entry, from the entry
kind and entry_valid, the phase, the 3-bit action, frame_killed,
frame_oversize, end_good and load_active, about twenty inputs in all. In the
whole-design netlist the register after abort_now was eight LUT4 levels
behind its source registers, and that path was the worst ``sdram`` path of
both seeds.

The decision now reads flags that are formed a clock ahead:

- ``waiting_start`` to ``waiting_linkdown`` are the entry kinds ANDed with
  entry_valid, so every take is rx_open and one flag. They are formed again
  in every clock from entry_valid and the decoded kind instead of holding.
- ``in_frame`` and ``in_body`` are registered copies of the phase decode,
  loaded from the next phase.
- The frame class holds what a COMMIT would do: ``commit_aborts`` (a SEQ or
  oversize APPEND abort, or the restart of a NEWLOAD), ``append_fits``,
  ``endcheck_live``, ``writes_live``, ``newload_frame``, ``status_frame``,
  ``busy_frame`` and the status code ``commit_code``. It is formed from
  action, frame_killed and load_active of the clock before.

The class may lag by a clock because the clock after every change of those
registers takes no entry. A START leaves the frame in its head, where no
COMMIT or payload word is taken, and a killing abort or an apply closes
rx_open for the next clock. frame_oversize and end_good can change in the
clock right before a COMMIT, so the class takes the oversize of a word in
that clock directly, and the decision reads end_good itself. abort_now is
now the OR of an abort from outside the frame (link reset or SLOT_CMD) and a
frame abort of rx_open and eight flags.

Four more paths of the unit were cut in the same way:

- The sequence compare of a waiting START is registered twice, against the
  FIFO head and against the held entry, and ``entry_seq_equal`` chooses
  between the two flops.
- ``append_frame`` is a registered copy of action == APPEND for the start
  value of the CRC and address at a STRIPE.
- ``grant_pass`` adds ``grant_left``, the difference of outstanding and
  passes taken a clock early, to the dies of the slot. A grant is chosen in a
  clock with no pass event in flight and no flush, so the counts hold in the
  clock before it.
- The CRC shift of the loop is built from the groups of four taps that a
  word's share already uses, each kept as a net (``shift_groups``), and the
  download takes ``frame_crc_next``, the value that the loop loads, in place
  of crc_final. ``start_action`` is kept as a net too. Without these, the
  synthesis of the whole design shared partial parities between bits and
  merged the START decision into its registers.

The unit alone was synthesized with ``flow/synth.sh`` and placed with
``nextpnr-ecp5 --out-of-context --placer static --freq 210`` for seeds 1 to 3,
as ``flow/ooc.sh slot_manager 210`` does.

==============================  ==========  ==========  ==========
Figure                          4de5dc9     99ce0a6     73cc7ab
==============================  ==========  ==========  ==========
Alone, seed 1 (MHz)             185.6       189.5       189.3
Alone, seed 2 (MHz)             181.9       189.4       185.4
Alone, seed 3 (MHz)             200.0       177.8       191.3
Alone, LUT4                     1,005       1,011       995
Alone, flip-flops               1,253       1,273       1,292
==============================  ==========  ==========  ==========

None of the three commits reaches the aim of 210 MHz alone. At 73cc7ab the
worst path of seeds 1 and 2 is the CRC loop, from frame_crc through four
LUT4 levels back into frame_crc (5.28 and 5.39 ns, 3.99 and 4.10 ns of it
routing). A bit of the shift has up to 17 taps, so the loop needs three
levels for its parity and one for the STRIPE and fold choice. Seed 3 ends in
a slot state after four LUT4 levels of the pass side (5.23 ns).

The whole design was synthesized at 73cc7ab with ``make synth`` and placed
and routed with ``flow/pnr.sh build/flow/renderer_top.json <dir> N lanes``
for seeds 1 to 4, side by side. The render and RXC figures also depend on
the dispatcher and mac_rx, which change elsewhere, so only the ``sdram``
column is the result of this work. Only the Fmax and hold figures were read
(``flow/timing_summary.py``), and ``make signoff`` was not run.

=============  ======  ==========  ==========  ==========  ==========  ==========
Clock          Target  4de5dc9     73cc7ab     73cc7ab     73cc7ab     73cc7ab
               (MHz)   worst of    seed 1      seed 2      seed 3      seed 4
                       seeds 1-2
=============  ======  ==========  ==========  ==========  ==========  ==========
sdram          133.33  144.82      160.41      161.21      162.44      152.53
render         75      85.51       94.97       97.96       98.98       95.92
pixel          80.01   100.91      107.50      103.51      106.33      104.32
RXC            125     136.24      153.19      156.27      155.62      159.85
tx             125     145.35      148.39      138.99      138.87      139.63
clk50          50      102.75      115.29      113.30      109.12      107.75
hold           0       0           0           0           0           0
=============  ======  ==========  ==========  ==========  ==========  ==========

At 73cc7ab seed 2 reaches 161.21 MHz on ``sdram``, 20.9% above its clock.
Its worst ``sdram`` path, and that of seed 3, is no longer in
``slot_manager``. It is the download FIFO's block RAM read into its head
register, 5.05 ns of clock-to-out and 1.16 ns of routing (6.20 ns), which
only the DP16KD output register would shorten. The worst ``sdram`` path of
seed 1 is in ``slot_manager``, from writes_live through word_writes and
emit_now into the enable of the write register, four LUT4 levels (6.23 ns,
4.93 ns of it routing).
The worst seed for ``sdram`` is seed 4 (152.53 MHz). Its worst path is the
bit 27 loop with six LUT4 levels, from frame_crc through three levels of
tap groups and three of parity and choice into load_crc (6.56 ns, 4.85 ns
of it routing). All four seeds meet every clock with no hold violation.

With the dispatcher and mac_rx changes merged as well, ``make pnr``
at 4740323 gave 150.22, 155.69, 154.20 and 161.21 MHz on ``sdram`` for seeds
1 to 4, every clock and hold met on every seed, and no worst ``sdram`` path in
``slot_manager`` (``runs/2026-12-22-4740323-lanes``). Seed 3 is committed.

Three checks cover the change:

- ``make formal-slot-manager`` proves the unit cycle equivalent to its copy at
  36c77ca, in 43 s at 99ce0a6 and in 3 min 10 s at 73cc7ab beside four
  place and route runs. The registers that only one copy holds are left out
  of the miter. The induction failed at first with both entry_commit and
  entry_drop set in its start state. The kind registers hold for as long as
  an entry waits, so no depth rules such a state out, and ``slot_manager``
  now asserts under ``FORMAL`` that at most one kind is set while
  entry_valid is set. The proof checks that assertion from reset and assumes
  it in the induction. With the oversize of the word before a COMMIT left out
  of the frame class, the base case passed and the induction failed (the
  reference applied an abort where the changed copy applied an append), so
  the target failed.
- ``make tb-top`` passed 42 of 42 at 99ce0a6 and at 73cc7ab, and ``make
  lint`` passed at both.
- The simulation check that an outcome closes rx_open is what the lagging
  frame class relies on. With link_abort taken out of the closing term in a
  copy of the RTL, ``reset_rx`` and ``link_drop`` stopped with ``outcome with
  rx_open left open``.

Descriptor of release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~

The 32-byte descriptor adds 33 bits per slot (the two-set bit and the layer
map) to ``slot_manager``, one band end word to its checks and one pass start
word to the dispatcher. We timed both units alone with
``flow/ooc.sh slot_manager 178 <dir> N`` and ``flow/ooc.sh dispatcher 100
<dir> N``, seeds 1 and 2 side by side, at e9a19c9 (28-byte descriptor) and at
d1177bf (32-byte descriptor).

===================  ======  ==========  ==========  ==========  ==========
Unit                 Clock   e9a19c9     e9a19c9     d1177bf     d1177bf
                     (MHz)   seed 1      seed 2      seed 1      seed 2
===================  ======  ==========  ==========  ==========  ==========
slot_manager (MHz)   133.33  189.29      185.36      191.68      179.02
slot_manager LUT4,           995, 1,292              958, 1,327
flip-flops
dispatcher (MHz)     75      135.94      127.62      128.49      116.70
dispatcher LUT4,             818, 768                880, 801
flip-flops
===================  ======  ==========  ==========  ==========  ==========

Both units stay more than a third above their clocks. The worst
``slot_manager`` path of every run is the CRC loop, from frame_crc through
four LUT4 into frame_crc (5.21 to 5.58 ns), which the descriptor does not
touch. The dispatcher at e9a19c9 was limited by the sender loop from the gate
read address (7.35 and 7.83 ns). At d1177bf both seeds end at the head
register enables after the band marker compare and the consume decision,
eight and nine cells deep (7.78 and 8.57 ns, 5.49 and 6.26 ns of it routing).
That path did not change, and we take the loss as placement spread from the
62 more LUT4 of the P7 choice and its registers. The whole design was not
placed and routed with the change.

``make formal-slot-manager`` and ``make formal-dispatcher`` now take both
copies of their unit from git, the reference at 36c77ca and the changed copy
at e9a19c9, the last commit with the 28-byte descriptor, so they stay the
record of the frame decision and length check refactors. With the scripts
of 457a14c the slot manager proof passed in 2 min 50 s, and a copy with the
two choices of ``due_slot`` swapped failed a bounded run at step 5, as the
script requires. The dispatcher's equivalence and both its planted copies
gave the expected results. Its flag assertions are also proved on the file of the working tree.
Apart from those flags, the current RTL of both units is covered by simulation
only.

Checks
------

Every file passes ``verilator --lint-only -Wall``, ``iverilog -g2012`` and
Yosys ``read_slang`` alone, with simulation models of BB and ODDRX1F for
``sdram_io``. The controller, pads and reader were simulated in Icarus against
a timing-checking SDRAM model, and the dispatcher against a Python
transcription of the model's dispatch function. Both benches and the SDRAM
model are outside the repository, and the project's own unit testbenches and
SDRAM model have not been run on these units.

- The memory bench checks every word of loads and passes at unaligned
  addresses and odd lengths, a read right after a load, a pass of 0 bytes, a
  flush in mid-pass, bus contention and the part's timing at the pins. 276,288
  words were checked with no error.
- The dispatcher bench runs 39 passes per seed with every format error of the
  specification and random cuts, random FIFO gaps and lane_afull from lane
  FIFO models, and a flush at five points of the stream. It checks every bus
  word, the eight copies and lane overflow. Twelve seeds passed.
- Each bench failed on a planted fault, and these were caught: a read to
  write turnaround of 8 clocks (contention and SDRAM errors), a capture one
  clock early (wrong data), overlap zones sent to one lane only (681 wrong
  words), lane_afull ignored (4,074 lane overflows) and the record rollback
  removed (1,639 wrong words). A tRCD of 1 clock and a turnaround of 9 clocks
  were not caught, because the command slots round both up to legal spacings.

Open points
-----------

- The thinnest pad margins are 0.17 ns (setup of the first write word) and
  0.28 ns (read setup). A capture clock of its own, for example on PLL B
  CLKOS2, would move the read window away from the command window.
- The DQ enable reaches its 32 pad registers through an inverter and 5.29 ns
  of routing (seed 1 at commit 2c1838d). A register per pad group for the
  inverted enable in ``sdram_ctrl`` would shorten it.
- Only seed 1 of the whole design has been placed and routed with the pads in
  their I/O cells, and it missed the ``sdram`` and ``render`` clocks.
- A write chunk must not run past the end of its slot, because its bursts
  would continue into the other slot. ``slot_manager`` stops a download there.
