Ethernet side
=============

The Ethernet side of the renderer runs gigabit only, in three clock domains.

=============  ======  ==========================================================
Module         Domain  Job
=============  ======  ==========================================================
rgmii_rx       rx      IDDRX1F on RXD[3:0] and RX_CTL, one byte per RXC period
mac_rx         rx      preamble, address filter, message parser, FCS check
rgmii_tx       tx      ODDRX1F on TXD[3:0], TX_CTL and TXC
mac_tx         tx      preamble, EtherType, padding, FCS, inter-frame gap
reg_bridge     ctrl    register frames, replies, status frames, control registers
mdio_master    ctrl    clause 22 management at 2.27 MHz
mac_crc32      any     CRC-32 step of one byte
=============  ======  ==========================================================

Band frames go from ``mac_rx`` straight into the ``rx`` → ``sdram`` FIFO. Register
frames go through ``mac_rx`` into the ``rx`` → ``ctrl`` FIFO, ``reg_bridge``
executes them and its replies reach ``mac_tx`` through the ``ctrl`` → ``tx``
FIFO. The ports of ``reg_bridge`` and the status vectors are listed in Units and
their interfaces, "reg_bridge ports and status vectors".

Ports
-----

Each module takes ``clk`` and an active-high ``rst`` of its own domain. The
FIFO ports match the write and read sides of ``async_fifo``, and the address
port matches the destination side of ``cdc_handshake``.


==================  =====  ===  ==================================================
Port                Width  Dir  Meaning
==================  =====  ===  ==================================================
**rgmii_rx**        —      —    receive cells
rgmii_rxd           4      in   RXD pads
rgmii_rx_ctl        1      in   RX_CTL pad
rx_data             8      out  byte, low nibble from the rising edge
rx_valid, rx_error  1      out  RX_DV and RX_ER of the byte
inband_link         1      out  link bit of the in-band status
**mac_rx**          —      —    receive MAC
rx_data             8      in   from ``rgmii_rx``
rx_valid, rx_error  1      in   from ``rgmii_rx``
link_up             1      in   link status, LINKDOWN on its falling edge
address_load        1      in   one-clock load of ``address_value``
address_value       48     in   own address, first byte on the wire in 47:40
download_write      1      out  write of ``download_entry``, taken when not full
download_entry      36     out  {kind[3:0], data[31:0]} of the Download path
download_full       1      in   download FIFO full
request_write       1      out  write of ``request_entry``, taken when not full
request_entry       36     out  register request entry, see Register frames
request_full        1      in   request FIFO full
status              144    out  ``rx`` status vector
**mac_tx**          —      —    transmit MAC
reply_entry         36     in   head of the reply FIFO
reply_empty         1      in   reply FIFO empty
reply_read          1      out  pop
tx_data             8      out  byte to ``rgmii_tx``
tx_valid, tx_error  1      out  TX_EN and TX_ER of the byte
**rgmii_tx**        —      —    transmit cells
tx_data             8      in   from ``mac_tx``
tx_valid, tx_error  1      in   from ``mac_tx``
rgmii_txc           1      out  TXC pad
rgmii_txd           4      out  TXD pads
rgmii_tx_ctl        1      out  TX_CTL pad
==================  =====  ===  ==================================================

Receive
-------

We take RX_DV on the rising edge and RX_DV XOR RX_ER on the falling edge, as
RGMII defines them. A frame starts with any number of 0x55 bytes and the SFD
0xD5. Any other byte before the SFD discards the burst to the end of RX_DV, and
such a burst is not counted. Frames are received with gaps down to 8 bytes.

The parser sees every byte four bytes late, so it never sees the FCS. The CRC
runs over all bytes after the SFD and the FCS is good when the CRC register ends
at the residue 0xDEBB20E3. A frame with RX_ER anywhere inside it counts as a bad
FCS.

Every frame that reaches its SFD is counted exactly once.

================  ==============================================================
Counter           Frames
================  ==============================================================
RX_FCS_ERRORS     bad FCS, RX_ER inside the frame, or cut short
RX_FRAMES         good FCS, own address, EtherType 0x88B5, type 1 to 4, and
                  delivered whole (band frame committed, register frame queued)
RX_IGNORED        good FCS but not delivered: other address (broadcast
                  included), other EtherType or type, a malformed message, a
                  register frame that finds no room, a band frame dropped for a
                  full download FIFO
================  ==============================================================

The source address of the last frame counted in RX_FRAMES is the destination of
every frame we send.

Band frames
~~~~~~~~~~~

Band data and band end frames are streamed into the download FIFO before the
FCS is known. The entries are those of Units and their interfaces, "Download
path". Band data payload words are packed little-endian, the first byte in bits
7:0. Band end body words are each taken as a big-endian number of four bytes, so
the frame count, byte count and stripe CRC arrive as values and the descriptor
words read {S, L}, {die count, bank, flags}, {cv0, cv1}, {cv2, cv3},
{cv4, ch0}, {ch1, ch2}, {ch3, ch4} and the layer map.

The payload of a band data frame is every byte between the message header and
the FCS, because the message has no length field. A band data payload is legal
when it is a multiple of 4 from 4 to 1,492 bytes, and a band end body when it
is exactly 44 bytes. A frame padded to the Ethernet minimum carries its pad as
payload, so the host must send at least 40 payload bytes in every band data
frame and pad the end of a stripe with zero words, which the dispatcher reads
past. A padded frame always arrives with 38 body bytes and ends in DROP, so a
short frame aborts the download rather than corrupting it.

==============================================  ==========================================
Frame                                           Entries
==============================================  ==========================================
band data, good FCS, legal length               START, STRIPE, WORD ..., COMMIT with the
                                                byte count
band end, good FCS, legal length                START, STRIPE, 11 WORD, COMMIT 44
band data or band end, bad FCS                  START, STRIPE, WORD ..., DROP
band data over 1,492 bytes, band end over 44    START, STRIPE, the words up to the
                                                limit, DROP
band frame of another wrong length              START, STRIPE, WORD ..., DROP
any other frame with a bad FCS                  DROP alone
band frame that meets a full FIFO               the entries written so far, then DROP
                                                as soon as there is room
==============================================  ==========================================

A frame with a bad FCS always ends in DROP, even when its header cannot be
trusted. A bit error in the destination, EtherType or type field would
otherwise hide a corrupted band frame, so a lone DROP is written for any bad
frame that never got a START. The slot manager must treat a lone DROP like any
other DROP, which aborts the loading download (``FCS``) and does nothing when
no slot loads.

The receive stream cannot wait. When an entry finds the FIFO full, the rest of
that frame is dropped and one DROP follows as soon as the FIFO has room. A band
frame that starts before that DROP is written is dropped with it, so the slot
manager sees exactly one DROP for both. Payload is never written out of order
or silently cut.

When the link status falls, one LINKDOWN entry is written after the end of any
band frame in progress. The status is the RGMII in-band status that a PHY may
send between frames (link in RXD[0]), taken only when both edges agree.
``rgmii_rx`` gives it on ``inband_link``. A PHY without in-band status holds it
low, so LINKDOWN never comes, and the supervisor's ``rx`` reset on link loss
aborts the download instead.

Register frames
~~~~~~~~~~~~~~~

A register frame is held in a ring of 512 entries in the ``rx`` domain and is
copied into the ``rx`` → ``ctrl`` FIFO only after its FCS is good. Room for the
whole frame is reserved when its count is known. A frame with a count above
180, a frame shorter than its count, and a frame that finds no room are
dropped, counted in RX_IGNORED and get no reply. Bytes after the last access
are padding and are ignored.

The ring holds one frame of 180 writes (361 entries) and the 512-entry FIFO
behind it holds more, but two maximum frames sent back to back do not fit while
the first is still being copied. We expect the host to wait for each reply, or
to keep frames small when it does not.

The ring is one DP16KD instance in its 36-bit form, written on port A and
read on port B, with the output registers on (REGMODE OUTREG). The copy into
the FIFO runs through the two stages of the RAM itself. The read latch is the
fetch stage, loaded by CEB, and the output register drives ``request_entry``,
loaded by OCEB when the fetch stage holds an entry and the output is free. A read is
issued only when the fetch stage is empty or passes its entry on in the same
clock, so a full FIFO holds both stages and the ring, and no entry is lost,
repeated or reordered. An entry leaves the ring's room count when it is read,
because it no longer needs a ring slot. An ``rx`` reset clears both valid
flags with the pointers and leaves the RAM's own registers alone, because
``request_write`` is low until a new entry has passed both stages.

Reads stop at the last committed entry and a frame never stores past the room
it reserved, so a read never meets a write to the same slot. A simulation
assertion in ``mac_rx`` stops the run if it happens.

``rx`` → ``ctrl`` FIFO entries are 36 bits, {kind[3:0], data[31:0]}:

====  =======  ===============================================
Kind  Name     Data
====  =======  ===============================================
1     HEAD     {type[7:0], count[7:0], tag[15:0]}
2     ADDRESS  register byte address
3     DATA     write data, after its ADDRESS (writes only)
====  =======  ===============================================

Transmit
--------

``reg_bridge`` writes each frame into the ``ctrl`` → ``tx`` FIFO as 36-bit entries
{last, first, bytes − 1 [1:0], data[31:0]}, sent most significant byte first.
The first three words are the destination and source addresses, and ``mac_tx``
adds the EtherType after them. ``mac_tx`` starts a frame only on an entry with
``first`` set and drops any other entry while idle. It pads to 60 bytes, adds
the FCS and keeps 12 idle bytes between frames.

``reg_bridge`` writes a frame on consecutive clocks at 50 MHz and ``mac_tx``
takes one word every four clocks at 125 MHz, so the FIFO does not run dry in
normal operation. If the next word is missing anyway (a ``ctrl`` reset in the
middle of a frame), ``mac_tx`` ends the frame with one byte of TX_ER, so the PHY
sends an error and the host drops the frame.

Register bridge
---------------

``reg_bridge`` takes a download event from the slot manager when it is idle,
ahead of any waiting register frame, and otherwise the next register frame. It
carries out one access at a time, writes each address and result into a reply
RAM (one DP16KD), and sends the reply after the last access. Writes are echoed
with the data written. Reads of write-only SLOT_CMD return 0.

===========================================  ========================
Access                                       ctrl clocks, simulated
===========================================  ========================
local register read                          3
local register write                         4
table, LATENCY or SLOT_CMD                   about 10 (port round
                                             trip 5 to 6)
status register read, first in the frame     one snapshot of all four
                                             domains in addition
===========================================  ========================

The figures come from the private self-check run described below. A reply then
takes 6 + 2n clocks to write into the FIFO. A frame of 180 local reads took 551
ctrl clocks from its HEAD to the start of the reply.

Counter reads follow the counter rule of Renderer interface, "Control and
status". At the start of each frame, and after each write that goes to another
domain, the snapshots are marked stale. The first status read after that raises
``snapshot_request`` and waits until every domain has returned a capture that
started while the request was high. A capture that was already running when the
request rose does not count. The reply's destination address comes from the
same snapshot of the ``rx`` vector.

Requests to the other domains use held valid, a one-clock ready and a response
taken with ready. A port or snapshot that does not answer within 4,095 ctrl
clocks (81.9 µs) is given up, for example while its domain stays in reset. A
port access then reads 0, a status read returns the last capture of the
domains that did not answer, and the reply sets status bit 1. Giving up is safe with the
handshake cells, because a request that a reset cut is never acknowledged
later.

=================  ====================================================
Reply status bit   Meaning
=================  ====================================================
0                  an address in the frame is not in the register map
1                  a domain did not answer (port reads 0, status reads the last capture)
=================  ====================================================

A HEAD that arrives in the middle of a frame, or a frame whose next entry does
not come within 4,095 clocks, means that the ``rx`` side was reset. The frame
is abandoned without a reply and its accesses already made stay made.

Download status frames carry the event's slot in byte 1 and 0 in the sequence
and stripe fields of the header. The body is code, states (slot 0 in bits 1:0,
slot 1 in 3:2), the remaining passes of slots 0 and 1, and the byte count.

The own address goes to ``mac_rx`` through a held-data handshake. It is offered
after reset, after every write of MAC_LO or MAC_HI and after the FAULT event of
an ``rx`` reset, because that reset returns the receive copy to 02:00:5E:D2:DB:00.
The address is written with two accesses, and frames between them see half of
the new address.

DENSE and FAULT are set by one-clock events and cleared by writing 1. An event
in the same clock as the clear wins. DENSE keeps the band of the first event
after it was cleared.

A write to MDIO starts a clause 22 frame when the master is idle and is
otherwise ignored. The frame is 32 preamble bits, start, opcode, PHY address,
register address, turnaround and 16 data bits, then one idle bit. MDC is 50 MHz
divided by 22 (440 ns), 10% above the 400 ns minimum period of clause 22, so
the oscillator's ±100 ppm cannot bring it below. Read data are sampled at the
MDC rising edge through a two-flop synchronizer, 400 ns after the previous
rising edge and so 100 ns after the latest PHY output delay of clause 22
(300 ns).

RGMII timing budget
-------------------

The PHY adds the clock delay in both directions (RGMII-ID), so RXC is used as it
arrives and TXC leaves edge-aligned with the data through an ODDRX1F of its own.
Every RGMII pin is in bank 2 and RXC is on a PCLK pad (Renderer interface,
Ports). The figures marked assumed are board and PHY figures that the board
design must confirm.

Receive, per edge at 125 MHz:

=================================================  ===========  ==========================
Item                                               ns           Source
=================================================  ===========  ==========================
PHY output setup and hold (TsetupT, TholdT)        1.2 and 1.2  RGMII v2.0, assumed
trace mismatch, RXD and RX_CTL against RXC         ± 0.2        board, assumed
setup and hold left at the FPGA pins               1.0 and 1.0  equal to TsetupR and
                                                                TholdR of RGMII v2.0
IDDRX1F setup and hold at the pins, RXC on PCLK    open         ECP5 family data sheet,
                                                                assumed in the budget
=================================================  ===========  ==========================

Transmit, at the PHY pins:

=================================================  ===========  ==========================
Item                                               ns           Source
=================================================  ===========  ==========================
skew the PHY accepts, data against TXC (TskewT)    ± 0.5        RGMII v2.0, assumed
trace mismatch, TXD and TX_CTL against TXC         ± 0.1        board, assumed
ODDRX1F output skew across bank 2                  open         ECP5 family data sheet,
                                                                assumed in the budget
PHY internal TXC delay                             about 2      PHY, assumed
=================================================  ===========  ==========================

nextpnr does not time pad-to-IOLOGIC paths against external figures. The
receive side must fit the FPGA's setup and hold inside 1.0 ns each way. The
transmit side has 0.4 ns each way for the output skew of six ODDRX1F cells in
one bank. External interface timing budgets, sections RGMII receive and RGMII
transmit, enters assumed ECP5 figures for both and gives the margins, and it
explains why the design cannot widen the transmit margin.

Out-of-context timing
---------------------

Each unit was synthesized alone and placed and routed out of context at commit
57a9222:

.. code-block:: sh

   yosys -p "read_slang rtl/mac/*.sv rtl/common/sync_bit.sv --top mac_rx;
             synth_ecp5 -top mac_rx -json mac_rx.json"
   nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context \
       --json mac_rx.json --freq 167 --placer static --seed 1

with ``mac_tx`` at 167 MHz and ``reg_bridge`` at 67 MHz in the same way, and
seeds 2 and 3 on the same netlists.

==========  =====  =====  ======  ======  ======  =====  ====  ======
Unit        Clock  Aim    Seed 1  Seed 2  Seed 3  LUT4   FF    DP16KD
==========  =====  =====  ======  ======  ======  =====  ====  ======
mac_rx      125    167    176.9   192.9   177.0   509    643   1
mac_tx      125    167    192.1   184.4   178.3   181    114   0
reg_bridge  50     67     145.2   144.1   151.0   1,665  613   1
==========  =====  =====  ======  ======  ======  =====  ====  ======

Frequencies are in MHz. ``rgmii_rx`` synthesizes to 5 IDDRX1F, 12 LUT4 and 11
flip-flops and ``rgmii_tx`` to 6 ODDRX1F and 10 flip-flops. nextpnr refuses to
pack a DDR cell that does not connect to a top-level pin, so these two are timed
only in the full design.

An earlier version of ``mac_rx`` reached 128.5 MHz and of ``mac_tx`` 153.8 MHz
(seed 1). Two fixes brought them to the table above.

- ``mac_rx`` compared the byte position and built the download entry in the
  same clock in which it checked the FIFO. Position tests are now flags
  registered one byte ahead, the entry is chosen from those flags alone and a
  register stage sits between the parser and the FIFO output. The room check
  for a register frame takes two clocks after the count byte.
- ``mac_tx`` selected the byte and advanced the CRC in one clock. The CRC now
  runs one byte behind the sequencer and takes the FCS bytes from its register
  on the way out.

Most of ``reg_bridge``'s LUTs are the read multiplexer of 27 registers over the
status vectors.

Ring read register
~~~~~~~~~~~~~~~~~~

The place-and-route run at 8b19a92 missed RXC on seed 3 at 116.7 MHz
(``runs/2026-12-21-8b19a92``). Its worst path went from the ring RAM's output
(5.05 ns clock to output) straight into the request FIFO's RAM, because the
ring's read register fed the FIFO with nothing in between. The copy now has
the output register described under Register frames.

We timed ``mac_rx`` alone with ``flow/ooc.sh mac_rx 167 OUTDIR SEED`` on seeds
1 to 3, at the branch base, after adding the output register, and after
marking the ring ``no_rw_check``. Later commits change only comments in
``mac_rx``.

=======  ===================================  ======  ======  ======  ====  ===
Commit   Ring read                            Seed 1  Seed 2  Seed 3  LUT4  FF
=======  ===================================  ======  ======  ======  ====  ===
da4b9ba  RAM to the ``request_entry`` port    197.2   188.1   207.9   525   643
4f095ec  RAM, bypass LUT, output register     156.3   159.1   158.1   536   678
c1e0d46  RAM to output register               165.0   162.6   160.8   473   599
=======  ===================================  ======  ======  ======  ====  ===

Frequencies are in MHz, with one DP16KD in every row. The first row does not
contain the path, because an out-of-context run does not time a path that
ends at a port. From 4f095ec on the path lies inside the unit and is the worst
one on every seed. At 4f095ec Yosys put a multiplexer behind the RAM for a
read that meets a write to the same slot (36 flip-flops of write data and a
LUT on each bit), which the base also had. ``no_rw_check`` removed it, and the
seed 1 path at c1e0d46 is the RAM and one route:

.. code-block:: text

   clk-to-q  5.05  5.05 Source ring.0.0.DOB10
   routing   1.02  6.06 Net fetch_entry[28] (62,46) -> (62,49)
   setup     0.00  6.06 Source request_entry_TRELLIS_FF_Q_28.M

The path takes 6.06 to 6.22 ns against 5.99 ns at the 167 MHz aim, so the
aim is missed by 1 to 4%. At 125 MHz it leaves 1.8 ns. Only the DP16KD output
register (REGMODE OUTREG) meets the aim, since the Trellis timing database
for speed 7 gives 0.80 to 0.86 ns from clock to output with it, against 4.80
to 4.85 ns without. Yosys does not infer that register for ECP5 block RAM,
which led to the instance described next.

Ring output register
~~~~~~~~~~~~~~~~~~~~

``mac_rx`` now instantiates the ring as a DP16KD with REGMODE OUTREG on both
ports, and the output register replaces the fabric ``request_entry``. The pins
follow Yosys's own mapping of a 36-bit RAM, which the design already uses for
every inferred 36-bit RAM:

- port A writes, with CEA and WEA held high and ``ring_store`` on the four
  byte enables ADA[3:0], the word address on ADA[13:5], bits 17:0 on DIA and
  bits 35:18 on DIB;
- port B reads, with ``read_issue`` on CEB, the word address on ADB[13:5],
  bits 17:0 on DOA and bits 35:18 on DOB;
- OCEA and OCEB both take the output load, because the low half leaves on DOA
  and no document at hand says which enable loads its register. Yosys's own
  36-bit mapping ties OCEA low, which is harmless only without output
  registers. RSTA and RSTB are tied low.

The ports of ``mac_rx`` see exactly the clocks they saw before. A read issued
at one edge reaches the read latch at that edge and ``request_entry`` at the
first later edge at which the output is free, as the fabric register did. The
request FIFO's handshake therefore needs no change.

The Yosys ECP5 cell list that the flow reads with ``read_slang`` has no
DP16KD, so ``mac_rx.sv`` includes a black box, ``rtl/mac/dp16kd_cell.svh``,
that only slang sees (``__slang__``). ``synth_ecp5`` replaces it with its own
cell, and the simulators take ``tb/prims/DP16KD.v`` (Lane unit testbenches,
section Block RAM model).

We timed ``mac_rx`` alone with ``flow/ooc.sh mac_rx 167 OUTDIR SEED`` on seeds
1 to 3, side by side, at the branch base and after the change.

=======  ================================  ======  ======  ======  ====  ===
Commit   Ring read                         Seed 1  Seed 2  Seed 3  LUT4  FF
=======  ================================  ======  ======  ======  ====  ===
36c77ca  RAM latch to fabric register      167.1   165.1   166.8   478   599
8c49cfc  RAM latch to RAM output register  186.5   182.0   183.6   490   565
=======  ================================  ======  ======  ======  ====  ===

Frequencies are in MHz, with one DP16KD in each row. The aim of 167 MHz is
met on every seed with 9 to 12% to spare. Synthesis mapped 34 flip-flops
fewer, since the 36 of ``request_entry`` are gone, and 12 LUT4 more. The ring read is no
longer among the worst paths. Each seed's worst path now lies in the header
parser, mostly routing:

============  =======  ==================================================  =======
Seed          Path ns  From, to                                            Routing
============  =======  ==================================================  =======
1             5.36     header parse register, through four LUTs, to the    4.07
                       enable of ``band_words``
2             5.49     ``own_address`` to the enable of a header parse     3.05
                       register
3             5.45     header parse register to the emission stage         3.78
============  =======  ==================================================  =======

An out-of-context run does not time ``request_entry`` into the request FIFO,
because that path ends at a port. In the full design it now starts at the
0.80 to 0.86 ns output of the register, against 5.05 ns before. The full
design was not placed and routed with this change.

At 8c49cfc ``make tb-top`` passed 42 of 42, ``make synth`` gave 126 DP16KD
as before, ``make lint``, ``make pack`` and ``make fourstate`` passed, and
the netlist smoke passed 31 of 31 with ``tb/prims/DP16KD.v`` as the netlist's
block RAM model. With the committed model list the smoke run stops, because
the netlist model refuses REGMODE OUTREG (Release verification runs, section
Netlist smoke).

In the full design we placed and routed the c1e0d46 netlist on seeds 1, 3 and
4 with ``flow/synth.sh`` and ``flow/pnr.sh`` as ``make pnr`` runs them, and
read the logs with ``flow/timing_summary.py``.

==========  ======  ====================  ====================
Clock       Target  8b19a92 seed 1, 3, 4  c1e0d46 seed 1, 3, 4
==========  ======  ====================  ====================
RXC         125     137.7, 116.7, 128.7   132.1, 144.2, 144.5
sdram       133.33  137.8, 119.6, 123.5   136.9, 133.0, 142.0
render      75      71.3, 83.7, 86.5      90.1, 74.3, 87.0
pixel       80.01   98.8, 101.2, 106.5    96.5, 97.1, 101.8
tx          125     158.6, 142.0, 155.8   160.6, 137.8, 157.4
==========  ======  ====================  ====================

Frequencies are in MHz. Seeds 1 and 4 meet every clock with no hold
violation. The worst RXC path is now inside ``mac_rx`` on every seed, in the
ring store decode (7.57 ns on seed 1, 6.93 ns on seed 3) or the emission
stage (6.92 ns on seed 4), most of it routing. On seed 3 sdram and render
still miss, as they did on other seeds at 8b19a92. Both are outside the
Ethernet side and were not worked on here. Seed 2, the crossings and the
interface budgets were not run, so this is not a sign-off run.

Frame counter and download entry
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At e88e441 every seed met every clock, but RXC on the committed seed reached
130.5 MHz (``runs/2026-12-21-e88e441-lanes``), short of 131.3 MHz, 5% above
the clock. Its worst path ran from ``at_count`` into ``count_ok`` (7.66 ns,
5.6 ns of it routing). At 3a112c1 the worst RXC paths ran from
``download_write`` through ``slot_free`` into the load enable of the 36
``download_entry`` registers, which decoded five signals.

Both registers now load on fewer signals. ``count_ok`` is compared on every
clock with no ``at_count`` enable, because ``head_ready`` reads it only in the
clock after ``at_count``, when it holds the compare of the count bytes.
``download_entry`` loads whenever ``slot_free`` is high and picks the emitted
entry, DROP or LINKDOWN in the order of the write decision. When no write
follows, it changes under a low ``download_write``, which the FIFO ignores, so
the FIFO receives the same writes as before.

We timed ``mac_rx`` alone with ``flow/ooc.sh mac_rx 167 OUTDIR SEED`` on seeds
1 to 3 at the branch base and after the change.

=======  ======  ======  ======  ====  ===
Commit   Seed 1  Seed 2  Seed 3  LUT4  FF
=======  ======  ======  ======  ====  ===
eda9103  165.0   162.6   160.8   473   599
96e4a80  167.1   165.1   166.8   478   599
=======  ======  ======  ======  ====  ===

Frequencies are in MHz. The worst path on every run is still the ring RAM
into ``request_entry`` (5.99 to 6.22 ns), described under Ring read register,
so these runs do not time the two paths above, which are long only when the
full design spreads ``mac_rx``.

In the full design, ``make pnr signoff`` at af76bf2 (the same netlist as
96e4a80) met every clock and hold on all four seeds
(``runs/2026-12-21-af76bf2-lanes``). RXC reached 144.9, 150.6, 136.2 and
158.4 MHz on seeds 1 to 4, against 130.5, 136.1, 140.5 and 136.0 MHz at
e88e441, so every seed is now more than 5% above the clock. The worst RXC
path is the ring RAM into ``request_entry`` on seed 1 and the ring store
decode on seed 3.

Header parser flags
~~~~~~~~~~~~~~~~~~~

In the full design at 4740323 the worst RXC path on every seed ran through
the header parser into flip-flop clock enables, six or seven LUT4 levels. The
parser's decisions are now registered a clock early, beside the counters they
come from, as the dispatcher and slot manager did before:

- ``band_slot`` and ``access_slot`` mark the byte of a band or access word,
  built from ``next_band`` and ``next_access`` (position 24 and 26) and
  ``position_last`` (the saturated position);
- ``type_band``, ``type_register``, ``type_band_end`` and ``type_write``
  decode the message type byte as it moves into ``recent[23:16]``;
- ``band_at_end`` and ``band_at_max`` hold the two band word limits, and
  ``band_words_some``, ``band_shape_data`` and ``end_length`` the frame shape
  test;
- ``remaining_zero`` replaces the compare of ``remaining``.

Each flag is compared with the expression it replaces in simulation, outside
synthesis. ``make formal-mac-rx`` proves the unit at e9a19c9 cycle equivalent
to 2f962a1 by k-induction: every shared register, every output except
``request_entry`` and every pin into the ring are equal on every clock. The
ring DP16KD is a black box in both copies, so the proof leaves its contents
and its read data (``request_entry``) to the equal pins. A copy with
``band_at_max`` one word early must fail with a trace, and it does.

The proof takes both copies from git. e9a19c9 is the last commit with the
40-byte band end body, and since the body grew to 44 bytes the two versions
no longer agree on a band end frame, so the proof stays a record of the
parser change. The current ``mac_rx`` is covered by simulation only, with
the flag checks above and the top-level testbench.

We timed the unit with ``flow/ooc.sh mac_rx 167 OUTDIR SEED`` on seeds 1 to 3
side by side.

=======  ======  ======  ======  ====  ===
Commit   Seed 1  Seed 2  Seed 3  LUT4  FF
=======  ======  ======  ======  ====  ===
2f962a1  186.5   182.0   183.6   490   565
cc89814  197.4   183.3   186.3   479   580
=======  ======  ======  ======  ====  ===

Frequencies are in MHz. The worst paths after the change are 5.07 to 5.45 ns
with 2.75 to 3.64 ns of routing. They end at a header parse enable on seeds 1
and 3 and at the ring's CEB from ``ring_read`` on seed 2. In the whole design
(``make pnr`` at 5db08e3, ``runs/2026-12-22-5db08e3-lanes``) RXC rose from
136.8 to 152.5 MHz over four seeds at 4740323 to 152.1 to 158.1 MHz. The
parser's ``at_count`` loop is still the worst RXC path on three seeds, at 6.5
to 6.6 ns.

What was checked
----------------

All seven modules lint clean with Verilator 5.046 ``--lint-only -Wall``, Icarus
Verilog 13 ``-g2012`` and Yosys ``read_slang``, each module as top. Icarus also
prints its note on constant selects in ``always_*`` processes, which is not a
warning on the code.

A private self-check, not part of the repository, ran in Icarus with behavioural
DDR cells, the project's own FIFO and handshake cells and a frame generator. It
looped the band, register and error frames of the tables above through
``rgmii_rx`` to ``rgmii_tx`` and compared every download entry, reply, port
request, MDIO frame and counter. A second run overflowed the register ring,
reset ``rx`` while requests were queued, held ``render`` and ``pixel`` in reset
during a read, and reset ``ctrl`` in the middle of a reply. It also checked that
no control output was unknown after reset.

The output register was run in the top-level testbench (Top-level
testbench). Every scenario passes at 890553a, among them the download scenarios that cross
``mac_rx`` (``busy_frames``, ``link_drop``, ``reset_rx``, ``format_error``,
``band_end_lost_data``). ``request_fifo_full`` sends three frames of 120
writes back to back. A probe in a copy of the RTL, not committed, saw the
FIFO full with both stages holding an entry in 46 stalls of 1,504 rx clocks in
all. Every write was echoed in order. The same burst with an ``rx`` reset in
such a stall gave no partial reply, and a read sent as the reset ended was
carried out. A copy of ``mac_rx`` that also read the ring on every store
stopped at the collision assertion in ``registers``.

``mdio_master`` was run against the testbench's clause 22 PHY model in the
``mdio`` scenario. Writes, reads, the busy bit, the ignored write while busy
and the ones of an address that does not answer came out as specified, and
the model found no fault in the frames.

Not checked here:

- the official unit testbench, which is written separately from the
  specification;
- the RGMII pin timing, which is open as said above;
- ``rgmii_rx`` and ``rgmii_tx`` placed at their pins;
- an access in the first clock after each reset ends, which is left to the
  official testbench.
