Top-level testbench
===================

The top-level testbench drives ``renderer_top`` through its pins only, in
Verilator with ``--timing``. A PHY model sends band and register frames on
RGMII and checks what comes back, an SDRAM model holds the stripe cache and
checks every command against the part's timing, and an LVDS receiver
deserializes the image and writes each die to a file. A scenario file names
the layout cases, the frames, the syncs, the faults and the expected outcomes,
and a checker compares the run with the C++ reference model afterwards.

The testbench is written from the specification and the interface note. It
reaches into the design only where the pins cannot serve:

- in ``clock_reset``, the reset requests and PLL locks that it forces, and the
  domain resets that it watches to act in the first clock after one ends;
- in ``slot_manager``, one deposit of the loading download's word count, in
  the ``oversize`` scenario only;
- in the packer, its output word, in fast mode only.

Structure
---------

============================  ===================================================
File                          Contents
============================  ===================================================
``tb/top/tb_top.sv``          oscillator, board reset, stripe-sync, reset
                              injection, the scenario sequencer, the models and
                              ``renderer_top``
``tb/top/rgmii_phy.sv``       RGMII PHY model
``tb/top/sdram_model.sv``     512 Mb x32 SDR SDRAM model
``tb/top/lvds_receiver.sv``   7:1 LVDS receiver model
``tb/top/mdio_phy.sv``        clause 22 management slave of the PHY
``tb/top/scenario.py``        scenario compiler and checker
``tb/top/run.py``             runs the model self-checks and the scenarios, two
                              at a time, and prints ``N passed, M failed``
``tb/top/scenarios/``         the short scenarios of ``make tb-top``
``tb/top/full/``              the full-size runs of ``make tb-top-full``
``tb/top/selftest/``          one self-check per model, each with planted faults
============================  ===================================================

A run goes through three steps.

#. ``scenario.py compile`` runs ``d2db_case`` on every case that the scenario
   names (with its overrides, cached under ``build/tbtop/cases``), and writes
   ``frames.bin`` (every frame the run may send), ``commands.txt`` (one
   numeric command a line for the sequencer), ``expectedK.hex`` (the model's
   LVDS words of each expected die) and ``expect.json``. It reads the slot
   descriptor from the last 32 bytes of the stripe's band end and refuses a band
   end body of other than 44 bytes, so a model tool that writes the release 1
   layout fails every scenario that downloads.
#. The simulator runs the commands and writes ``events.txt`` (syncs, resets,
   pins, errors), ``tx_frames.txt`` (every frame the renderer sent),
   ``dies/dieK.hex`` with ``dies/dies.txt`` (every frame on the LVDS pairs with
   its start time) and ``summary.txt`` (error counts of each model).
#. ``scenario.py check`` compares these with the expectations and lists every
   miss.

A scenario passes only when the simulation finished, no model or wait reported
an error, every expected die, status frame and register value matched, and no
die, status frame or reply came that the scenario did not expect.

Models
------

Oscillator and stripe-sync
~~~~~~~~~~~~~~~~~~~~~~~~~~

The 50 MHz oscillator runs at a settable offset in ppm. Edge times are kept in
real nanoseconds and every delay is taken from the accumulated time, so that
offsets of a few ppm survive the 1 ps rounding. The board reset is held for
1 µs at the start, and the first command runs 20 µs later, once the PLLs have
locked and the domains have left reset. A stripe-sync pulse rises when the
sequencer reaches it, with no relation to the pixel clock, and lasts 100 ns
(eight pixel clocks) unless the scenario sets its width.

RGMII PHY
~~~~~~~~~

The PHY model reads ``frames.bin`` (Reference model note, section on tool
outputs: a 16-bit little-endian length, then the frame from destination
through FCS) and sends any frame by index with 7 preamble bytes, the SFD and
at least 12 idle bytes after it. Between frames it sends the RGMII in-band
status (link up, 1000 Mb/s, full duplex) on both edges. The nibble for each
RXC edge is driven by a nonblocking assignment on the edge before it, so the
DUT samples settled data and the PHY adds no time steps between clock edges.
This stands for the centred data of a PHY with the RGMII-ID delay. Setup and
hold at the pins are not simulated (RGMII timing budget in the Ethernet note).

RXC has its own offset in ppm and drifts around it in a triangle of settable
swing and period, so the receive clock slides slowly against the oscillator.

=============  ==========================================================
Fault          Effect
=============  ==========================================================
``corrupt``    XOR of one byte (offset from the destination address) with
               a mask, FCS left as it was
``cut``        the frame ends after a given number of bytes, with no FCS
``rxer``       RX_ER asserted on one byte
``drop``       the frame is not sent
``duplicate``  the frame is sent twice
``stop``       RXC stops after a given byte of the frame for a given time
=============  ==========================================================

The scenario can also stop RXC between frames and report link down in the
in-band status, in which case ``phy_int_n_i`` is pulled low for the same time.

On the transmit side the model takes TXD and TX_CTL on each TXC edge. TXC and
the data leave ODDRX1F cells on the same ``tx`` clock edge, so the new nibble
is settled when the edge is seen; the model can also sample on a delayed TXC
(its self-check uses one). It checks every frame: 7 preamble bytes and the
SFD, at least 64 bytes from destination to FCS and at least 12 idle bytes
before it. A frame with a bad FCS or TX_ER is counted, and a scenario fails on
it unless it allows it (a reset that cuts a frame). Every frame is written to
``tx_frames.txt``, and the sequencer can wait for a reply tag or a count of
status frames.

SDR SDRAM
~~~~~~~~~

The SDRAM model is a 512 Mb x32 part: 4 banks, 8,192 rows, 512 columns, CAS
latency 3 and sequential bursts of 8. It samples commands on the rising edge
of ``sdram_clk_o`` and stores data in 1,024-word pages taken from a fixed pool
on first write, so it needs no associative arrays and also runs in Icarus. A
word that was never written reads as 0xA5 followed by its address.

Read data is driven tAC after the edge before the one that samples it and held
until tOH after that edge. Between tOH and tAC the model drives the inverse of
the old word, so a controller that samples outside the valid window reads
wrong data. DQM masks read data two clocks later and write data at once.

Real boards delay the read data by the clock's output delay, its trace to the
part and the data's trace back. The model adds this round trip to tAC, tOH and
tHZ. The testbench takes 3.1 ns and ``sdram_flight_max`` runs at 5.5 ns. These
bracket the round trip of External interface timing budgets, section SDRAM,
which is 3.36 to 4.30 ns from the pad clock's register to the DQ pins and 4.32
to 5.35 ns to the input register. With PLL B's CLKOS at 153 degrees
(3.1875 ns) and CAPTURE = 4, the simulation reads the right words for a round
trip between 1.6125 and 6.4125 ns: the first word is valid from
2 × 7.5 + 5.4 + T to 3 × 7.5 + 2.7 + T ns after the READ at the pins, and the
input register takes it 26.8125 ns after it. A sweep of T in a bench of
``sdram_ctrl``, ``sdram_io`` and this model alone (not in the repository, run
in Icarus and Verilator at commit 1815450, with CLKOS at 162 degrees) gave 64
wrong words of 64 at 1.3 and 6.5 ns and none at 1.5 to 6.0 ns. The
simulation takes the data with no setup or hold, which the budget covers.

Every figure below is an error when broken, and an error fails the scenario.
The model takes the figures as parameters, with typical ones of the -7 speed
grade as defaults. The testbench sets those that the SDRAM note assumes for
the part (SDRAM controller, stripe reader and dispatcher, "Timing
parameters").

======================================  ===========  =========================
Check                                   Figure       Source
======================================  ===========  =========================
tRCD, ACTIVE to READ or WRITE           15 ns        SDRAM note, assumed
tRP, PRECHARGE to ACTIVE or REFRESH     15 ns        SDRAM note, assumed
tRAS, ACTIVE to PRECHARGE               42 ns        SDRAM note, assumed
tRAS max, a row open                    100 µs       -7 grade, assumed
tRC, ACTIVE to ACTIVE, same bank        60 ns        SDRAM note, assumed
tRRD, ACTIVE to ACTIVE, other bank      14 ns        SDRAM note, assumed
tWR, last write data to PRECHARGE       15 ns        SDRAM note, assumed
tRFC, REFRESH to any command            70 ns        SDRAM note, assumed
tMRD, MODE REGISTER SET to command      2 clocks     SDRAM note, assumed
tAC, tOH (CL3)                          5.4, 2.7 ns  SDRAM note, assumed
tHZ                                     5.4 ns       -7 grade, assumed
tIS, tIH, commands, address, DQ, DQM    1.5, 0.8 ns  SDRAM note, assumed
power-up wait before PRECHARGE ALL      200 µs       SDRAM note, assumed
refreshes before MODE REGISTER SET      8            SDRAM note, assumed
refresh                                 8,192 in     specification
                                        64 ms
======================================  ===========  =========================

Each check is made against the time between the two commands at the pins, so
an oscillator offset shortens a whole number of clocks and a figure that the
controller meets with no margin fails with a fast oscillator. The model also
checks:

- the initialization order: nothing but NOP before PRECHARGE ALL, then the
  refreshes of the table, then MODE REGISTER SET with CL3, sequential BL8 and
  burst write;
- bank state: ACTIVE only to a closed bank, READ and WRITE only to an open one,
  REFRESH and MODE REGISTER SET only with every bank closed;
- bus turnaround: a WRITE while read data is still due, or whose data would
  meet the model's read data on DQ;
- refresh: a balance of refreshes against elapsed time at one per 7.8125 µs,
  which may run at most 8 behind (postponed) or 8 ahead (pulled in), the
  usual allowance of SDR parts.

A controller reset stops refresh, which is an error only if the data is used
again. When the refresh balance falls behind and the controller then starts a
new initialization (PRECHARGE ALL, refreshes, MODE REGISTER SET) before any
ACTIVE, the model drops its contents and notes it, because the specification
empties both slots on an ``sdram`` reset. A row left open past tRAS max is
treated the same way. A READ, WRITE or ACTIVE while the contents are decayed is
an error, and so is a run that ends with them decayed.

Commands count only on an edge where CKE is high and was high at the edge
before, so the pins may hold anything before CKE first rises. CKE falling after
initialization is taken as power-down and noted, and an error if a burst is
running. A READ or WRITE that interrupts a read burst ends it where its own
data begins, and is noted. BURST TERMINATE and self refresh are not modelled
and are errors, and so is an unknown value on a command pin, or on a bank or
address pin that the command uses.

LVDS receiver
~~~~~~~~~~~~~

The receiver takes the clock pair and the eight data pairs as single-ended
signals. It measures the period of the clock pair from rising edge to rising
edge, and once four periods in a row agree within 1%, it locks with bit 5 at
each rising edge, where the pattern 1100011 goes from 0 to 1. Every change on
any of the nine pairs closes a run of equal bits, whose length is its duration
over a seventh of the period, rounded. Reading bits from the runs instead of
sampling at bit centres adds no time steps to the simulation, which would
otherwise cost about a fifth of the run time. Pair k bit b is word bit 7k + b
(Renderer specification, "LVDS word"). The receiver checks:

- the clock pair reads 1100011 on every word, and rises only before bit 5;
- the parity bit of every word, frame or not;
- every word outside a frame is 0, and a frame starts with a header word;
- the word after a frame that ended on a FAULT word is 0;
- no word has both LV and HDR.

A frame runs from its header to the first word with FV clear, which must be 0,
or to the first word after the header with FV and FAULT set and LV clear,
which ends a cut die (Renderer specification, "LVDS word"). Any later word of
a cut die is therefore an error, and so is a nonzero word that is not a
header outside a frame, which starts no frame. The header of a die cut in its
countdown carries FAULT too, and does not end the frame.
Each frame is written to ``dies/dieK.hex`` with its start time (the start of
bit 0 of its header) and the mean clock period since lock. A clock that jumps
by more than 1%, or a run of more than two words with no change on the clock
pair, ends the frame in progress as cut and counts a lock loss, which fails the
scenario unless it allows one (a ``pixel`` or board reset). The first word
after a lock has only its bits 5 and 6 and is dropped.

Fast mode (``-DTB_FAST_LVDS``) takes the packer's 56-bit word on every pixel
clock instead and skips the bit sampling. The word is seen one clock after the
packer registers it and before ``lvds_tx``, so fast-mode latencies are shorter
than bit-mode ones by the serializer path. Only ``make tb-top-full`` uses fast
mode, and its results say so.

MDIO PHY
~~~~~~~~

The management model sits on ``mdc_o`` and ``mdio_io``, which has a pull-up in
the testbench. It follows the clause 22 frame of IEEE 802.3 bit by bit on the
MDC rising edge: preamble, start, opcode, PHY address, register address,
turnaround and 16 data bits. It answers on PHY address 1 and holds 32
registers of 16 bits. Registers 1 to 3 (status and identifier) are read-only.

=========  =======  ==================
Register   Reset    Write
=========  =======  ==================
0          0x1140   stored
1          0x796D   ignored
2          0x0D2D   ignored
3          0xB001   ignored
4 to 31    0x0000   stored
=========  =======  ==================

In a read it leaves the first turnaround bit to the pull-up, then drives 0 and
the 16 data bits, each 300 ns after the MDC rise, the latest output delay that
clause 22 allows. A frame to another address is followed but not answered, so
its read data are the pull-up's ones. The model counts an error for:

- a start after fewer than 32 preamble ones, reported once until the next
  full preamble (the idle bit after a frame counts as a one, as on the line);
- a start field other than 01, or an opcode other than 01 and 10;
- a write turnaround other than 10, or MDIO low in the first turnaround bit of
  a read;
- MDIO differing from what the model drives in a read;
- an MDC period below 400 ns, or a high or low phase below 160 ns;
- an MDIO change by the station less than 10 ns before or after an MDC rise.

Scenarios
---------

A scenario is a text file. Statements run in order, and each statement that
waits has a timeout in µs after which the run ends with a miss. A die that
does not come is the exception: it is a miss and the run goes on.

====================================  ==================================================
Statement                             Meaning
====================================  ==================================================
``stripe NAME CASE key=value``        a stripe from ``tests/cases/CASE.case``, with
                                      ``dies``, ``slot``, ``bank``, ``stripe_id`` or
                                      ``latency`` overridden; lines after it that start
                                      with ``+`` are added to the case
``registers NAME tables=B``           the stripe's table and LATENCY writes and then
                                      CONTROL = 1, one frame at a time, each waiting for
                                      its reply with status 0 (``tables=1`` sends only
                                      bank 1 of E_0, E_1 and the contrast table); E_1
                                      goes only for a two-set stripe unless
                                      ``edge1=yes``, because 1,024 writes take about
                                      0.4 ms of simulated time
``rewrite NAME ADDRESS …``            register write frames that write the stripe's own
                                      table values at these addresses again
``download NAME``                     queues the band data frames and the band end, with
                                      ``from``, ``to``, ``end=no`` and
                                      ``fault=K:KIND:ARGUMENTS``
``frame NAME K``                      one band frame (``end`` for the band end), with
                                      ``slot``, ``sequence``, ``stripe`` changed and the
                                      FCS recomputed, or with a ``fault``
``bandend NAME field=value``          the band end with a changed count or descriptor
                                      field (``frames``, ``bytes``, ``crc``, ``width``,
                                      ``length``, ``dies``, ``bank``, ``flags``,
                                      ``layer_map``)
``bigdownload bytes=N``               band data frames of zero payload, with ``slot``,
                                      ``sequence`` and ``stripe_id``
``sent``                              waits until every queued frame is sent
``status CODE slot=K``                the next status frame has this code; waits for it
                                      unless ``wait=no``; ``CODE*`` takes any number of
                                      them
``read REG==V REG&M==V``              a register read frame; each access can be checked
                                      with ``==``, ``>=``, ``<=``, ``!=``;
                                      ``reply=optional`` for a reply that a reset may
                                      lose
``write REG=V``                       a register write frame
``queue BASE N FIRST``                one frame of N table writes, BASE + 4k =
                                      (FIRST + k) mod 256, sent without waiting; its
                                      reply must echo every access in order, and
                                      ``reply=optional`` allows none
``poll REG&M==V tries=N``             up to N read frames of one register, each sent
                                      after the reply to the one before; the first
                                      reply that meets the condition passes it, and
                                      every try is sent either way
``counters``                          reads SYNC_TOTAL, SYNC_SERVED, SYNC_FAULTED and
                                      DIES_SENT and checks them against the syncs and
                                      dies of the scenario since each counter's domain
                                      was last reset
``ready``                             waits for ``stage_ready_o``
``sync served|faulted|unserved``      one stripe-sync pulse and its expected class
``dies NAME FIRST LAST``              a ``ready``, a served sync and an exact die for
                                      each pass from FIRST to LAST, with the die
                                      options
``mark K``                            logs the SDRAM model's data words, activates and
                                      refreshes; each pair of marks in a row gives the
                                      read and write MB/s and the DQ occupancy between
                                      them
``die NAME PASS exact|cut|flagged``   waits for the next frame and compares it with the
                                      model's die of that pass; ``dense``, ``fault``,
                                      ``rate`` and ``row_words`` add checks
``pins fault=1 dense=0``              samples the stage pins
``reset DOMAIN T``                    resets a domain for T µs, without waiting
``released DOMAIN``                   waits for the first clock after its reset
``rxc_stop T``, ``link_down T``       stops RXC, or reports link down, for T µs
``clocks osc= rxc= drift=``           oscillator and RXC offsets in ppm, RXC swing in
                                      ppm and its period in µs
``sdram flight=T``                    the SDRAM read round trip in ns
``deposit load_words V``              sets the loading download's word count in
                                      ``slot_manager``
``wait T``, ``pixels N``,             waits for T µs, N pixel clocks, or until the frame
``words N``, ``rows N``               on the pairs has N words or N words with EOL;
                                      ``rows`` is checked on every pixel clock, so the
                                      next statement runs within one pixel clock of the
                                      receiver taking the last word of row N − 1
``allow lock_loss|tx_error``          permits a lost LVDS clock, or a transmit frame
                                      with a bad FCS or TX_ER
====================================  ==================================================

Reset targets are ``ctrl`` (the board reset pin), ``rx``, ``tx``, ``render``,
``sdram`` and ``pixel`` (each alone, by forcing its reset request in
``clock_reset``), and ``pll_a``, ``pll_b`` and ``pll_c`` (the PLL's lock forced
low, which resets the domains behind it as a real loss of lock would).

An exact die must match the model's words in every pixel and every control
bit, with idle words allowed between rows and after the last row. DENSE and
parity are left out of the comparison, because parity is checked by the
receiver and the model does not predict DENSE. ``dense=0`` or ``dense=1`` on a
die checks it. ``fault=0`` requires FAULT clear on every word of the die,
header, row and idle words alike, and ``fault=rows`` requires FAULT on at
least one row word, which only a sync faulted while the die leaves gives. A cut die must end with a word that has FV and FAULT set and LV
clear, or with a lost clock, and every word before must agree with the
model's die as far as it goes, FAULT aside. A flagged die is a cut die that
may also be complete with FAULT set from some word on, which is what a sync
faulted while the die leaves gives (Renderer specification, "LVDS word"). A
die that does not come within its wait (1.5 ms unless the statement says
otherwise) is a miss, and the run goes on with the next statement.

Short scenarios
~~~~~~~~~~~~~~~

``make tb-top`` runs these. Each sets its own oscillator and RXC offsets and
RXC drift, and uses stripes of 576 columns and 16 to 40 rows unless it says
otherwise.

==============================  ==========================================================
Scenario                        What it shows
==============================  ==========================================================
``one_stripe``                  one stripe downloaded and rendered twice, both dies exact,
                                counters and status read back
``swath``                       two stripes with their own tables (bank 0 and 1) and
                                kernels; a sync while die A 0 leaves is faulted and cuts
                                it, A's last die leaves while the lanes prime B, and B's
                                dies use B's tables and kernel
``two_sets``                    two_sets_2048 (2,048 × 128) with two sets on: pieces of
                                both edge groups side by side, abutting, overlapping and
                                nested, 45-degree edges of each group, pixels equidistant
                                from both groups, E_0 and E_1 apart but at the clamp, and
                                an isolated group-1 feature on a flat field; both dies
                                exact
``two_sets_lanes``              two_sets_lanes_2048 (2,048 × 64) with two sets on: in the
                                core zone of every lane, lanes 2 and 6 included, triangles
                                of both groups on one diagonal leaning both ways, an
                                overlap, parallel and crossed 45-degree bars, acute
                                vertices and a disabled tag, and across every lane
                                boundary a diamond in the overlap zone and a wire cut
                                into three pieces; the describe lines give the zone and
                                lanes of each; both dies exact
``swath_two_sets``              a one-set stripe (slot 0, bank 0) and then a two-set
                                stripe with another layer map (slot 1, bank 1); the lanes
                                prime B's first pass while A's last drains, and every die
                                is exact
``table_write_set1``            during a two-set die of bank 0, a write of the stripe's
                                own values to E_1 of bank 0 counts a table conflict, a
                                write to E_1 of bank 1 does not, and one to E_0 of bank 0
                                does; that die and the next are exact
``table_write_after_stripe``    a write of E_0 of bank 1 during a die of bank 1 counts a
                                table conflict; once both slots are empty and 50 µs more
                                have passed, writes of bank 1 and bank 0 count none
``flush_order``                 ``swath`` with E_1 written for both stripes, which moves
                                A's faulted sync onto a lane FIFO write in the clock
                                between the pixel and the render flush (see Found and
                                fixed)
``busy_frames``                 while slot 0 renders: a frame naming slot 0 (BUSY), a
                                frame of slot 1's download with its slot field flipped
                                (bad FCS, FCS), a duplicate band end after slot 1 is valid
                                (BUSY); every die exact
``oversize``                    a download into slot 0 that would pass the slot end while
                                slot 1 renders ends with SIZE; slot 1's dies exact
``late_download``               two syncs before any slot is valid are unserved, the slot
                                starts with its die count less two, and its dies carry
                                pass numbers 2 and 3
``last_pass_fault``             with N = 20,000 the lanes draw pass 0 and prime pass 1,
                                the last of slot 0, during the countdown; a second sync
                                then uses up that pass, and slot 1 takes over
``sync_before_priming``         a sync right after the download is faulted and uses up
                                pass 0; pass 1 is exact
``double_sync_countdown``       second pulses 16 and 3,000 pixel clocks after a served
                                one, both in the countdown
``double_sync_leaving``         a second pulse while the die leaves, and a sync right
                                after a die before the next pass primes
``fault_sync_row_gap``          with N = 0 the packer waits for the lanes with idle words
                                in every row; a faulted sync right after the last word of
                                row 3 ends the die with exactly one FAULT word and then 0,
                                and a faulted sync in mid-row of a later die puts FAULT on
                                its row words
``unserved_sync_countdown``     a one-die stripe with N = 1,500; a second sync 5 µs after
                                the served one is unserved, and the die is exact with
                                FAULT clear on every word; SYNC_UNSERVED 1, FAULT 0x40
``unserved_sync_leaving``       the same with N = 600 and the second sync once the first
                                row has left
``reduced_rate``                the reduced-rate bit at S = 1,024 and its absence at S =
                                2,048, in the header and in STATUS
``desc_refused``                a descriptor with S = 512 is refused (DESC), and the
                                stripe sent again loads
``link_drop``                   RXC stops for 5 µs inside a band data frame (LINK), and
                                the link recovers without a reset
``link_down_inband``            link down in the in-band status for 20 µs during a
                                download (LINK)
``dense``                       an unclipped rail in zone 15 (2.78 crossings per window
                                pixel) makes the die late and dense, and it stays exact
``format_error``                a bad band marker: the rest of the die renders empty and
                                FAULT bit 1 is set
``registers``                   reset values with VERSION 0x00020000, an address outside
                                the map and the unlisted 0x001C (status bit 0), write and
                                read-back, E_0 and E_1 of one bank kept apart, an E_1
                                entry at the clamp written and read back
``reset_render``                ``render`` reset alone in mid-die; a table write held
                                across it
``reset_pixel``                 PLL C lock lost in mid-die; a LATENCY write held across it
                                and a sync in the first pixel clock after it
``reset_sdram``                 PLL B lock lost in mid-die; both slots empty, a SLOT_CMD
                                write held across it
``reset_rx``                    ``rx`` reset alone inside a band data frame; the rest of
                                the frame arrives in the first rx clocks after it
``reset_tx``                    ``tx`` reset alone during a long reply; a reply made
                                during the reset leaves after it
``reset_ctrl``                  board reset in mid-die; a register read right after it
``reset_pll_a``                 PLL A lock lost in mid-die, resetting ``render`` and
                                ``tx`` together
``reset_ctrl_two_sets``,        each of the seven reset scenarios above on the two-set
``reset_rx_two_sets``,          stripe two_sets_576, with the same access right after the
``reset_tx_two_sets``,          reset; in ``reset_render_two_sets`` the held write goes
``reset_pll_a_two_sets``,       to E_1 of bank 1, and in ``reset_rx_two_sets`` the
``reset_render_two_sets``,      interrupted download is a second two-set stripe with
``reset_sdram_two_sets``,       another layer map while the first renders; every one
``reset_pixel_two_sets``        ends with an exact two-set die
``request_fifo_full``           three frames of 120 table writes and a read back to back,
                                which fill the request FIFO while the first is carried
                                out, every write echoed in order; the same burst with an
                                ``rx`` reset while the FIFO is full, no partial reply, and
                                a read sent as it ends
``mdio``                        MDIO writes and reads through the register bus, busy
                                right after each start and polled until clear, a written
                                value and the identifier read back, a write to read-only
                                register 1 and a write while busy both without effect,
                                and a read of PHY address 7, which does not answer
``mdio_fast``                   MDIO writes and reads with the oscillator at +100 ppm, MDC
                                still above the 400 ns minimum period of clause 22
``late_stripe_covered``         protocol counterexample: three unserved syncs, a one-die
                                stripe that goes straight to empty, a two-die stripe that
                                takes the rest, then a stripe that renders
``finished_slot_still_read``    protocol counterexample: a download into slot 0 right
                                after a faulted sync used its last pass; BUSY only until
                                the pass is read, then a clean load
``served_sync_across_flush``    protocol counterexample: a render reset right after a
                                served sync, then the pass numbers and stripes of five
                                dies across a swath switch
``band_end_lost_data``          protocol counterexample: the first band data frame is
                                lost, the rest and the band end get NOSLOT
``duplicate_start``             protocol counterexample: the seq 0 frame twice back to
                                back, SEQ for the copy
``entry_catch_up``              protocol counterexample: a download queued in the FIFO
                                behind the SDRAM initialization after an ``sdram`` reset,
                                so that each START waits while the append before it is
                                applied; OK and an exact die
==============================  ==========================================================

The last six are the counterexamples of the protocol models, listed in the
protocol note (Download and pass protocol, "Counterexamples and testbench
cases").

Each reset scenario ends with a die that must be exact. The access in the
first clock after a reset is made by a request that is already waiting when
the reset ends: a register write held by the handshake for ``render``,
``pixel`` and ``sdram``, a frame on the wire for ``rx``, a reply waiting in the
FIFO for ``tx``, and a sync pulse raised as ``pixel_rst`` falls.

The ``oversize`` scenario deposits a word count 100 words short of the slot end
into ``slot_manager``'s count of the loading download (``load_words``) after
its first frame, because 32 MB take 270 ms of simulated time. This is the only
write into the design. ``tb/top/full/oversize_real.scn`` sends the real
33,555,080 bytes.

Full-size runs
~~~~~~~~~~~~~~

=====================  ==========================================================
Scenario               What it shows
=====================  ==========================================================
``density_limit``      comb_limit_2048 (0.394 to 0.399 byte per window pixel in
                       every band and lane) stretched to 2,048 rows, two dies,
                       each at 400 Mpixel/s or more (fast mode)
``comb_rail``          rail_fingers_2048 stretched to 2,048 rows, at 400 Mpixel/s
                       or more (fast mode)
``oversize_real``      a real 32 MB download into slot 0 ends with SIZE while
                       slot 1 renders (fast mode)
``lvds_width_bit``     at S = 2,048 every row is 342 pixel words on the pairs,
                       and the die is exact through the serializers (bit mode)
``whole_slot_limit``   comb_limit_2048 stretched to 40,056 rows, which fill
                       33,536,976 bytes of the slot, downloads at the link's
                       full rate, then renders twice while the same stripe
                       downloads into slot 1 with back-to-back frames, then the
                       second stripe's first die follows; every die exact at
                       400 Mpixel/s or more, also from header to header, no
                       DENSE, no BUSY, and the SDRAM traffic (fast mode)
``whole_slot_``        ``whole_slot_limit`` on comb_limit_two_sets_2048, whose
``two_sets``           combs alternate between group 0 and group 1 with two sets
                       on, stretched the same way to 40,056 rows and 33,536,976
                       bytes (fast mode)
``density_limit_``     comb_limit_two_sets_2048 (combs of group 0 and group 1
``two_sets``           alternating, 0.394 to 0.399 byte per window pixel in every
                       band and lane, two sets on) stretched to 2,048 rows, two
                       dies, each at 400 Mpixel/s or more, DENSE 0 (fast mode)
``diag_limit_``        diag_limit_two_sets_2048 (45-degree bars, triangle pairs
``two_sets``           and crossed bars of both groups, 0.394 to 0.399 byte per
                       window pixel in every band and lane, two sets on)
                       stretched to 2,048 rows, two dies, each at 400 Mpixel/s
                       or more, DENSE 0 (fast mode)
``concurrent_``        comb_limit_2048 at 2,048 rows renders 32 dies while the
``download``           40,056-row stripe downloads into slot 1 with back-to-back
                       frames from the first sync on, then the whole-slot
                       stripe's first die follows the swath switch; every die
                       exact at 400 Mpixel/s or more, no DENSE, no BUSY, and the
                       SDRAM traffic of the overlap (fast mode)
``lane_order``         lane_order_2048 (zone by zone) and the same layout in
                       round order at 2,048 rows, both exact, rate and DENSE
                       recorded (fast mode)
``lane_order_limit``   comb_limit_2048 at 2,048 rows listed zone by zone, exact,
                       rate and DENSE recorded (fast mode)
=====================  ==========================================================

The rate of a die is S × L over the time from the start of its header to the
end of its last word. The runs also give the swath rate from one die's header
to the next, which includes the 72 halo rows and the band set-up of each pass.

Latency
~~~~~~~

Every exact die is timed from the rising edge of ``stripe_sync_i`` that served
it to the start of bit 0 of its header word, in mean periods of the pair clock
since lock, because single periods carry the 1 ps rounding of every edge. The
checker subtracts ceil(16N/15) for the LATENCY value in force at that sync
(Renderer specification, "Stripe-sync and latency"), and the remainder must
lie from 5 + 1/7 to 6 + 1/7 pixel clocks in bit mode (4 to 5 in fast mode):
the header is in the packer's word register after clock 0 + 3 and enters the
ODDR71B on clock 0 + 5, clock 0 comes up to one pixel clock after the pin
(Clock and reset plan, "Stripe-sync timing"), and the serializer model starts
bit 0 one edge-clock half period, 1/7 pixel clock, after its SCLK edge.

How to run
----------

===========================  ========================================================
Command                      What it does
===========================  ========================================================
``make tb-top``              builds ``build/tbtop/bit/obj/Vtb_top``, runs the six
                             self-checks and every scenario in
                             ``tb/top/scenarios``, two at a time, and writes
                             ``build/tbtop/runs/results.txt``
``make tb-top-full``         builds both simulators and runs ``tb/top/full``,
                             writing ``results.txt`` under ``build/tbtop/full-bit``
                             and ``build/tbtop/full-fast``
``make tb-top-selftest``     the six self-checks alone
``make tb-top-lint``         Verilator ``-Wall`` and Icarus on the models, in CI
``tb/top/run.py FILE.scn``   one scenario, its files kept in
                             ``build/tbtop/runs/NAME``
===========================  ========================================================

The simulator is built with ``-O2`` and one thread. A simulator that does not
build leaves no binary behind, and every scenario then fails.

Self-checks
-----------

Each model, and the checker's comparisons, has a self-check that also shows
that its checks fail on bad input.

- ``selftest_phy`` loops the PHY's RGMII output back into its own transmit
  checker. Of six sends, three good frames must pass and the corrupted and the
  cut frame must each be reported as a bad FCS, and the RX_ER frame counted.
  RXC is measured within 2 ppm of +100 ppm and −50 ppm, and stays low while
  stopped.
- ``selftest_sdram`` runs a legal initialization, writes a burst that wraps in
  its 8-word block and reads it back on the CL3 edges, and checks that the
  data has already changed 3 ns after each edge. It reads the burst again with
  a round trip of 3.1 ns and writes right after it. It then plants a tRCD
  violation, an ACTIVE to an open bank, a PRECHARGE inside a write burst and a
  refresh starved for 12 intervals, and the model must report exactly one
  error for each. ``selftest_sdram_verilator`` runs the same check in
  Verilator, because the model's DQ timing depends on how the simulator orders
  delayed assignments.
- ``selftest_lvds`` drives the receiver from the ODDR71B and CLKDIVF models
  of ``tb/prims`` and sends two dies. It plants a parity error, a word outside
  a frame and a clock pair word of 1110011, and the receiver must report
  exactly these three. It then sends a die cut after its first row, which
  must end on its FAULT word with one row counted, and a die cut in its
  countdown, whose header carries FAULT, with no error. A cut die followed by
  two more FAULT words must give exactly two errors.
- ``selftest_checker`` runs the die and status comparisons of
  ``scenario.py`` on hand-made words: a die with idle and DENSE words must
  pass, and a flipped pixel bit, a missing row, a word after the die, a
  dropped LV, a cut die without its FAULT word and a complete die that was
  expected cut must each be found. ``fault=0`` must find FAULT on the header
  and on an idle word, and ``fault=rows`` must refuse a cut die whose only
  FAULT is on its closing word. ``BUSY*`` then ``OK`` must take
  BUSY, BUSY, OK and refuse NOSLOT, OK. A poll must pass when its second of
  three replies meets the condition, and fail when none does.
- ``selftest_mdio`` drives the MDIO model from a behavioural station. A write
  and its read-back, the identifier, a write to read-only register 1 and a
  read and a write of PHY address 7 must give the expected data with no error.
  It then plants a preamble of 30 ones, write turnarounds of 00 and 11, opcode
  11, MDC at 300 ns, an MDIO change 5 ns before the MDC rise and a station
  that drives the read turnaround, and each must raise the model's error
  count. The write with the short preamble must leave its register unchanged.

Each self-check was also seen to fail on a broken copy. With the pixel bits
left out of the compared mask, ``selftest_checker`` failed on "one pixel bit
flipped" and "cut die, wrong pixel" (not committed). The SDRAM model of commit
1815450, whose DQ release kept moving once the round trip passed a clock less
tHZ, reported a WRITE into its read data under today's ``selftest_sdram``, and
the model of commit 0971401, whose delayed assignments overlapped, read word 6
as word 7 under ``selftest_sdram_verilator``. A copy of the MDIO model that
stored writes to read-only registers failed ``selftest_mdio`` on "read-only
register 1 after a write", and one without the check of the second write
turnaround bit failed it on "a write turnaround of 11". With the poll's
comparison forced true or false, ``selftest_checker`` failed on "poll never
met" and on "poll met at its second read" (none of these committed).

Results
-------

``make tb-top`` from a clean export of commit c167585, the first with the
second contrast-table set in the model, the RTL and the testbench, ran 53
tests (47 scenarios and the six self-checks) on two cores, Verilator build
included. 52 passed and ``flush_order`` failed (Failing cases). The 46
passing scenarios simulated 52.1 ms, of which the ten two-set scenarios took
16.6 ms and 282 s of wall time. Their 67 exact dies left 5.15 to 6.13 pixel
clocks after ceil(16N/15), inside 5 + 1/7 to 6 + 1/7, and neither the SDRAM
model nor the PHY model reported an error. Both runs below shared the machine
with other jobs, so their wall times compare only roughly.

=========================  ========  ======  =========  ==========
Commit                     Tests     Passed  Simulated  Wall time
=========================  ========  ======  =========  ==========
e9a19c9 (working tree)     42        42      35.5 ms    5 min 39 s
c167585 (clean export)     53        52      52.1 ms    9 min 8 s
=========================  ========  ======  =========  ==========

Most of the added time is in the two-set scenarios. A table load of a
two-set stripe writes E_1 too, 1,024 more writes a bank, which take about
0.4 ms of simulated time. A one-set stripe leaves them out.

``two_sets``, ``swath_two_sets`` and ``table_write_set1`` were each seen to
fail on a copy of the RTL with one fault planted (none committed):

- with the pixel's group forced to 0 in ``profile_unit``, ``two_sets`` failed
  on both dies and ``swath_two_sets`` on both dies of B;
- with TABLE_CONFLICTS counting writes to E_0 and the contrast table only,
  ``table_write_set1`` read 0 where 1 was due;
- with the dispatcher sending each pass the layer map of the grant before,
  ``swath_two_sets`` failed on the first die of each stripe and passed the
  second.

``two_sets_lanes`` was added at commit 2b7bd32. Run with ``two_sets`` by
``tb/top/run.py`` on two cores at that commit, it simulated 2.15 ms in 36 s
of wall time, against 2.71 ms in 49 s for ``two_sets``, and both passed.
It and ``diag_limit_two_sets`` were each seen to fail on a fault planted in
a copy of the scenario, with the RTL unchanged (none committed):

- with entry 0 of E_1 in bank 0 written as 0x10 after the table load,
  ``two_sets_lanes`` failed on die 0 with 12,492 pixels wrong in all eight
  lanes, and a one-die copy of ``diag_limit_two_sets`` failed on the first
  row word of its die;
- with the band end carrying layer map 0x00C4FF7F, which moves tag 9 into
  group 0, ``two_sets_lanes`` failed on die 0 with 20,073 pixels wrong, all
  in lanes 2 to 5, where tag 9 is drawn (lanes 2 and 5, the diamond on the
  boundary of lanes 2 and 3, the wire across that of lanes 4 and 5).

``scenario.py compile`` builds ``whole_slot_two_sets`` in 68 s. In a copy
with a limit of 2.5 ms on the fast-mode simulator it sent the table writes and
the first 130 band data frames of A before the limit stopped it, as expected.
The full run inside ``make full`` at 7831063 passed in 4 h 19 min, with
all three dies exact at 468.3 Mpixel/s and the SDRAM traffic of
``whole_slot_limit`` to the digit (``runs/2026-12-23-7831063-release``).

``make tb-top`` from a clean export of commit 48bed07 (``git archive``, so no
file of the shared working tree took part) ran 36 tests in 6 min 30 s on two
cores, Verilator build included, and all 36 passed. The 31 scenarios
simulated 32.1 ms in all, at about 70 µs of simulated time per second.

The 46 exact dies left 5.15 to 6.10 pixel clocks after ceil(16N/15), timed from
the sync pin to the start of bit 0 of the header. The clock plan's
5 + 1/7 to 6 + 1/7 holds (Clock and reset plan, "Stripe-sync timing", with
the serializer model's 1/7 clock to the first bit).

The SDRAM model found no timing error in any scenario, also with the
oscillator at +100 and −100 ppm, where every spacing that the controller
counts in whole clocks of 7.5 ns is shortened or lengthened by 1.5 ps per
15 ns. Its notes were PRECHARGE during a read burst (the controller precharges
8 clocks after READ, which leaves the burst whole), CKE low during an
``sdram`` reset, and the contents dropped at each new initialization after
one.

``make tb-top`` at commit 890553a, in the working tree rather than a clean
export, ran 39 tests (33 scenarios and six self-checks) on two cores, and all
39 passed. The ``mdio`` reads come from the MDIO model, which drives its data
300 ns after each MDC rise. In throwaway builds with that delay raised to 365
and 370 ns, ``mdio`` failed on its first read-back (0x52E1 for 0xA5C3, one bit
late), and at 350 ns it passed. This agrees with the master's sample 360 ns
after the rise (Ethernet side, "Register bridge") at that commit, when MDC was
50 MHz divided by 20. That MDC period was exactly the 400 ns minimum of clause
22, so a fast oscillator made it short. MDC is now divided by 22 and read data
are sampled 400 ns after the rise. With the divider of 20 restored in a
throwaway build, ``mdio_fast`` failed with 192 MDIO errors from the model, and
with 22 both ``mdio`` and ``mdio_fast`` pass. ``make coverage`` at commit
17c2122 counted all 38 lines of ``mdio_master.sv`` (36.8% before) and 96.8%
of the 3,304 RTL lines, with every scenario passing.

Full-size runs
~~~~~~~~~~~~~~

``make tb-top-full`` from a clean export of commit 3010431. The two rate runs
and ``oversize_real`` ran in fast mode, and ``lvds_width_bit`` in bit mode.

==================  =================  ===============================================  ======
Run                 Stripe             Figures                                          Result
==================  =================  ===============================================  ======
``density_limit``   2,048 × 2,048,     471.1 Mpixel/s per die, 468.2 over the second    pass
                    0.398 byte per     half of the rows, 451.8 from one header to the
                    pixel              next with N = 4,096; 11,787 idle words in a
                                       die, none with DENSE
``comb_rail``       2,048 × 2,048      471.1 Mpixel/s per die, 468.1 over the second    pass
                                       half; no DENSE
``lvds_width_bit``  2,048 × 16         342 pixel words in every row, no idle word,      pass
                                       478.9 Mpixel/s, exact through the serializers
``oversize_real``   576 × 24 in        SIZE for slot 0 at 277.3 ms, on the frame that   pass
                    slot 1, 32 MB      passes the slot end; DL_ABORTS 1, slot 0 empty,
                    into slot 0        slot 1's die exact (commit acb8a9f)
==================  =================  ===============================================  ======

The rate over the second half of the rows equals the lanes' own rate,
600 × 256/328 = 468.3 Mpixel/s, so the density limit costs no stall there. The
die rate is higher because the lane FIFOs fill during the countdown, and the
LVDS link caps it at 2,048 pixels in 342 words of 12.5 ns, 479.1 Mpixel/s.
The fast-mode latencies were 4.17 to 4.76 pixel clocks after ceil(16N/15),
inside 4 to 5.

The four longer runs ran from the working tree of commit cb43b21 (RTL of
da4b9ba), each alone with ``tb/top/run.py --mode fast``, and all four passed.
Their record is ``runs/2026-12-21-cb43b21-full-length``.
``concurrent_download`` ran again at commit 087169e, with the registered
multipliers, the mac_rx fetch stage, the slot_manager entry register and
render enable, and gave the same figures in 2 h 33 min.

=========================  ==================  ===========================================  ==========
Run                        Stripe              Figures                                      Wall time
=========================  ==================  ===========================================  ==========
``whole_slot``             2,048 × 39,062,     two dies exact, 468.3 Mpixel/s per die,      2 h 30 min
                           80 Mpixel, 0.398    468.2 over the second half, 467.3 from
                           byte per pixel      header to header; download 123.5 MB/s on
                           worst, 0.319 mean   DQ, each die reads 149 MB/s
``concurrent_download``    A 2,048 × 2,048,    25 dies of A exact at 471.1 Mpixel/s per     1 h 57 min
                           B the whole slot    die and 468.2 over the second half during
                                               B's 210.4 ms download, then B's first die
                                               exact at 468.3; 150.5 MB/s read and
                                               112.1 MB/s written over the overlap, 49.2%
                                               of DQ edges busy; DL_BUSY 0, no DENSE
``lane_order``             2,048 × 2,048       zone by zone 471.6 Mpixel/s, round order     9 min
                                               471.3, both exact, DENSE 0
``lane_order_limit``       2,048 × 2,048,      two dies exact at 471.3 Mpixel/s, DENSE 0    9 min
                           zone by zone
=========================  ==================  ===========================================  ==========

The whole slot covers what the 2,048-row runs could not: the rate holds over
80 Mpixel, and a concurrent download at the link's full rate costs no pixel
clock, because every die left at the lanes' own rate with or without it.
``whole_slot_concurrent`` then rendered the whole-slot stripe twice while the
same stripe downloaded into the other slot. It ran alone from the working tree
of commit a7dcec0 (RTL and testbench of fb5abb1), with
``tb/top/run.py --mode fast``, and passed in 3 h 55 min
(``runs/2026-12-21-a7dcec0-whole-slot-concurrent``).

=========================  ==================  ===========================================  ==========
Run                        Stripe              Figures                                      Wall time
=========================  ==================  ===========================================  ==========
``whole_slot_concurrent``  A and B both the    A's two dies exact at 468.3 Mpixel/s, 468.2  3 h 55 min
                           whole-slot stripe   over the second half, 467.3 from header to
                                               header; die 0 under B's whole download in
                                               170.9 ms (171.3 ms alone), 149.0 MB/s read
                                               and 123.5 MB/s written, 51.1% of DQ edges
                                               busy; DL_BUSY 0, no DENSE
=========================  ==================  ===========================================  ==========

The stripe carries 0.398 byte per pixel in its worst band and lane but 0.319
over the stripe, so its reads stay below the specification's 210 MB/s read
budget.

The density figures of the runs above were taken per output pixel. Per
window pixel, as the specification measures density, the comb of these
runs has 0.311 byte per pixel in every band and lane, so they ran at about
78% of the density limit (Reference model, "Layout cases"). From 36c77ca the
comb reaches 0.394 to 0.399 byte per window pixel in every band and lane,
and ``whole_slot_limit`` replaces ``whole_slot`` and
``whole_slot_concurrent``.

At the density limit
~~~~~~~~~~~~~~~~~~~~

The runs below used the scenario files of 36c77ca on the fast-mode simulator
built from the RTL of fb5abb1, which 36c77ca leaves unchanged, each with
``tb/top/run.py --mode fast`` in the working tree
(``runs/2026-12-22-36c77ca-density-limit``). The RTL changes after 36c77ca
(slot manager, dispatcher, mac_rx ring) keep every port cycle for cycle,
which the two equivalence proofs show for the slot manager and the
dispatcher, but the runs were not repeated on them.

=========================  ==================  ===========================================  ==========
Run                        Stripe              Figures                                      Wall time
=========================  ==================  ===========================================  ==========
``density_limit``          2,048 × 2,048,      two dies exact at 471.1 Mpixel/s, 468.2      10 min
                           0.394 to 0.399      over the second half, 450.8 from header to
                                               header; 11,787 idle words, no DENSE
``lane_order_limit``       the same, zone by   two dies exact at 433.1 Mpixel/s, 431.1      10 min
                           zone                over the second half, 411.1 from header to
                                               header; 74,273 idle words, DENSE 0
``concurrent_download``    A 2,048 × 2,048,    32 dies of A exact at 471.1 Mpixel/s, 468.2  2 h 26 min
                           B 2,048 × 40,056    over the second half, 450.8 from header to
                                               header, during B's download; B's first die
                                               exact at 468.3; over the overlap
                                               (297.4 ms) 192.5 MB/s read, 114.9 MB/s
                                               written, 57.6% of DQ edges busy; B's die
                                               alone 190.9 MB/s read, 35.8% busy; no
                                               BUSY, no DENSE
``whole_slot_limit``       A and B 2,048 ×     A's two dies and B's first die exact at      3 h 53 min
                           40,056, 33,536,976  468.3 Mpixel/s, 468.2 over the second half,
                           bytes each          467.3 from header to header; over A's die 0
                                               under B's download 191.0 MB/s read and
                                               123.5 MB/s written, 59.0% of DQ edges busy;
                                               B's die alone 190.8 MB/s, 35.8%; no BUSY,
                                               no DENSE
=========================  ==================  ===========================================  ==========

Zone-by-zone order at the limit stays above 400 Mpixel/s although the
specification rates only round order, and no band waited long enough to be
dense. The reads follow d × (S + 72)/S × R (Renderer specification, "SDRAM
budget").

45-degree edges at the density limit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``diag_limit_two_sets`` ran alone with ``tb/top/run.py --mode fast`` in the
working tree of 4e15fbb, whose scenario file d112e03 then committed
unchanged, on the fast-mode simulator built from the RTL of 7831063
(``runs/2026-12-23-d112e03-diag-limit``). The run simulated 34.4 ms.

=========================  ==================  ===========================================  ==========
Run                        Stripe              Figures                                      Wall time
=========================  ==================  ===========================================  ==========
``diag_limit_two_sets``    2,048 × 2,048,      two dies exact at 471.1 Mpixel/s, 468.2      10 min
                           0.397 to 0.399      over the second half, 451.2 from header to
                                               header; 11,886 and 11,888 idle words, no
                                               DENSE
=========================  ==================  ===========================================  ==========

The figures equal those of the comb at the same density (``density_limit``
and ``density_limit_two_sets``, 450.8 from header to header), so 45-degree
edges of both groups cost no render clock at the limit. The diagonal stripe
draws 0.298 crossings per window pixel against the comb's 0.631, because each
of its short shapes takes a polygon header of its own, so the edge engines
carry about half the comb's load.

``oversize_real`` first ran at commit 3010431 and failed on two faults of the
testbench, while the design gave the same outcome as above. The SDRAM model's
page pool held 16 MB and ran out at 138.8 ms, and the download sent two frames
past the one that ended it, which drew two NOSLOT statuses that the scenario
did not expect. The pool now covers the part and the download ends on the
frame that passes the slot end. The run at commit acb8a9f, from a clean export
with ``tb/top/run.py --mode fast`` on this scenario alone, passed in 1 h 23 min
of wall time.

Failing cases
~~~~~~~~~~~~~

No scenario failed at commit d9bf9a3, where ``make tb-top`` passed 53 of 53.
``flush_order`` failed at c167585 (below, Found and fixed).

No scenario failed at commit 48bed07 or at 890553a. The list below keeps every
case that failed on an earlier commit, with its cause and the fix.

Found and fixed
~~~~~~~~~~~~~~~

Runs on earlier commits failed for causes that are fixed now.

- ``flush_order`` failed at c167585. A faulted sync raises the flush level of
  the pixel and render domains together, but the lane FIFOs' write side takes
  the pixel flush through its own reset synchronizer, which asserts at once,
  up to a few render clocks before ``render_flush`` resets the lanes. A lane
  that wrote then met a write side in reset (``wr_free`` 0), and the lane's
  full-FIFO assertion stopped the simulation. The FIFO refuses such a word,
  which belongs to the pass being flushed, so the image was never at risk.
  ``swath`` met the same edge at merge 54ea71b. From d9bf9a3 the check lives
  in ``async_fifo`` (parameter ``FULL_WRITE_IS_ERROR``, set for the lane
  FIFOs) and fires only on a write refused outside the write side's reset.
  With the lanes' throttle planted as ``FREE_MIN = 0`` in a copy, a scenario
  that primes a 400-row pass at S = 576 and waits 2 ms for the sync stopped on
  ``write refused while full`` in lane 4's FIFO, and passed on the RTL of
  d9bf9a3. The race is timing only, so it may also exist on the release 1 RTL,
  where no scenario met it.

- Before commit 5eea8e1 the packer set FAULT on every word of a leaving die,
  idle words too, after any sync that was not ignored. A faulted sync then
  ended the frame twice, and an unserved one marked a complete die. With the
  receiver ending a frame at its FAULT word, the testbench of this rule on
  the RTL of 118d247 failed ``double_sync_leaving`` and ``swath`` on one word
  after the FAULT word, ``fault_sync_row_gap`` on eleven,
  ``unserved_sync_leaving`` on 572 and ``unserved_sync_countdown`` on FAULT
  in its header. The same RTL counted a table conflict for a write after the
  stripe had ended (``table_write_after_stripe``, 2 where 1 was due). From
  5eea8e1 only row words carry FAULT, from the sync that ``slot_manager``
  faulted, and a lane counts no conflict once its pass has ended.
- After an ``rx`` reset, download status frames (LINK, then the OK of the next
  download) went to 00:00:00:00:00:00, because the learned host address was
  cleared (``link_drop``, ``link_down_inband``, ``reset_rx``). Fixed in commit
  63acf8f.
- A flush during the countdown of a served die (a second sync, or a render
  reset right after the sync) sent no frame at all for that die
  (``double_sync_countdown``, ``last_pass_fault``,
  ``served_sync_across_flush``). The specification now sends the header with
  FAULT and the closing FAULT word (Renderer specification, "LVDS word"), and
  the RTL does so at commit 3010431.
- The specification's reset table was read, at first, to keep the SYNC and DL
  counters across an ``sdram`` reset. The interface note now says that each
  counter restarts with its domain, and the scenarios follow it.
- After PLL B lost lock in mid-die and the ``sdram`` domain was reset alone,
  SYNC_TOTAL read 1 and FAULT bit 6 (unserved sync) was set with no
  stripe-sync after the reset (``reset_sdram`` at commit 3010431). The last
  seen sync toggle in ``slot_manager`` returned to 0 on its own reset while the
  packer's toggle kept its value, so the first clocks after the reset counted
  a sync that did not happen. Fixed in commit cfcb538, which takes the toggle
  as it stands after the reset.

The same runs found faults of the testbench itself, each fixed before the
figures above: forked resets that took their arguments after the sequencer
had moved on, a wait for a reset release that could miss one that came
before it, latencies converted with a single clock period that carried 1 ps
of rounding, and the SDRAM model's two DQ timing faults described under
Self-checks.

What is not checked
~~~~~~~~~~~~~~~~~~~

- Setup and hold at the RGMII and LVDS pins, and pair-to-pair skew, which the
  zero-delay simulation cannot show (External interface timing budgets).
- The SDRAM part's figures, tHZ (5.4 ns) and tRAS max (100 µs), which are
  assumed, as in the SDRAM note.
- PHY output delays below 300 ns, and an MDIO frame cut by a ``ctrl`` reset.
- SLOT_CMD release and the lane-order cases, which the lane testbenches cover
  instead (Lane unit testbenches). TABLE_CONFLICTS is checked in
  ``table_write_set1`` and ``table_write_after_stripe`` only, for single
  writes during a die of bank 0 or bank 1 and after the stripe has ended, and
  not for the contrast table or a write as a pass starts.
- A change of layer map or two-set bit is seen only where slots change
  (``swath_two_sets``), because both come from the descriptor of a slot.
- The clamp rule of the second set (a pixel at ``|s|`` = 256 reads E_0) is
  shown by the sparse two-set stripes of ``make tb-top`` only. Neither
  density-limit stripe has a pixel at the clamp.
- At the density limit, two-set stripes run in round order only, and the
  45-degree one (``diag_limit_two_sets``) at 2,048 rows only, not over a whole
  slot or under a concurrent download.
- A download of 32 MB in ``make tb-top``, which uses the deposit described
  above; ``make tb-top-full`` sends it.
- Tables written to the bank in use while a pass renders, with values that
  differ from those in use: the interface note leaves the pixel where the
  change takes effect open, so no exact image can be expected.

Checks on the testbench files
-----------------------------

The models and self-checks pass Verilator 5.046 ``--lint-only -Wall`` (with
BLKSEQ, PROCASSINIT and ZERODLY turned off inside the behavioural models) and
compile in
Icarus Verilog 13 ``-g2012``, where the self-checks run. Yosys ``read_slang``
elaborates for synthesis and refuses the models' real-valued formats,
``fork``/``join_none`` and file I/O, so the testbench files are not checked
with it.
