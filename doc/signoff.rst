Sign-off runs
=============

A release is judged on four place and route runs of the full design, seeds 1
to 4, made from a clean checkout. ``make pnr`` synthesizes the top and runs
``flow/pnr.sh`` on every seed, and ``make signoff`` then checks the results
of every seed and writes the run record. ``make full`` runs every full-size
run side by side through ``scripts/run_checks.py``: place and route and then
sign-off, the rate runs of ``make tb-top-full``, coverage, the netlist smoke
test, the four-state run, the distance check, the full case checks and the
Murphi models. Each writes its log to ``build/full/`` and the run ends with
``full: N passed, M failed``, so a timing failure still leaves the record and
every other result. The make variable ``FLOORPLAN`` selects the floorplan
(Floorplan, Variants), and each floorplan keeps its seeds and its sign-off
results in its own folder, so both can be run side by side.

The committed seed is set by ``COMMITTED_SEED`` in ``mk/flow.mk`` and is seed
2. Seed 1 was the committed seed until the release run at fb5abb1, where it
missed the sdram clock (130.53 MHz against 133.33) on the slot manager's frame
decision, eight LUT levels inside one sdram clock, while seeds 2 to 4 met every
clock (``runs/2026-12-21-fb5abb1-release``). Of those three, seed 2 had the
widest smallest margin (16.8% on sdram, against 5.0% on seed 3 and 10.3% on
seed 4), so it was committed at 4764170. At 4740323, with the frame decision
and the dispatcher's length check registered ahead, every seed meets every
clock, and seed 3 is the one with at least 15% on every clock (15.7% on
sdram, against 12.8% on RXC for seed 2), so the bitstream is taken from
seed 3 (``runs/2026-12-22-4740323-lanes``). At 5db08e3, with mac_rx's header
parser registered ahead as well, seed 3 keeps at least 18.4% on every clock
and the other seeds 5.1% or more (``runs/2026-12-22-5db08e3-lanes``). The
release 1.1 run at e9a19c9 took its bitstream from seed 3. With the second
edge-brightness set (pnr at 6068ad1) seed 3 keeps only 4.4% on sdram, and seed
2 has the widest smallest margin, 12.7% on tx and at least 16.5% on every
other clock, so seed 2 is committed again from c0d1fe4
(``runs/2026-12-22-6068ad1-lanes``).

For each seed ``flow/pnr.sh`` leaves these files in
``build/flow/<floorplan>/seedN/``, and ``make pnr`` writes the commit of the
run and any tracked file that differed from it to
``build/flow/<floorplan>/commit``:

===================  ============================================================
File                 Written by
===================  ============================================================
nextpnr.log          ``--log``
report.json          ``--report`` with ``--detailed-timing-report``, so that every
                     register input carries its arrival time and clocks
routed.json          ``--write``, the routed netlist with names, clock nets and
                     sites
placement.svg        ``--placed-svg``
renderer.config      ``--textcfg``, the routed configuration with the PLL words
renderer.bit         ``ecppack``
floorplan.txt        ``flow/floorplan.py``, the regions and their use of logic
                     cells, block RAMs and multipliers
===================  ============================================================

Checks
------

``make signoff`` runs every check on every seed even after one has failed, so
that the record lists all of them, and fails at the end if any did.

===================  ==========================  ==================================================
Check                Reads                       Fails when
===================  ==========================  ==================================================
timing               report.json, nextpnr.log    a clock is below its target or a hold path is
                                                 violated, on the committed seed or on all three
                                                 others
cdc_report.py        routed.json, report.json,   a crossing load is not one of the accepted kinds
                     rtl/                        below, a crossing has no routed delay, or its delay
                                                 is not below one period of the faster clock
io_budget.py         routed.json, report.json,   a port is not registered in the I/O cell mode and
                     Interface timing budgets,   clock that its budget assumes, an interface clock
                     sdram_ctrl.sv, pins.txt,    is off the primary network, the transmit pads
                     Trellis timing database     differ, a figure is missing or differs from the
                                                 database, or a margin is negative
pll_check.py         renderer.config, Clock and  a PLL differs from the plan, a VCO leaves 400 to
                     reset plan                  800 MHz at 50 MHz ± 100 ppm, or an output differs
                                                 from its planned frequency or phase
dsp_check.py         routed.json,                a MULT18X18D register of the synthesized netlist
                     renderer_top.json           is lost or added, or its clock, enable or reset, or
                                                 a data or sign pin, is on another net after routing
placement_png.py     placement.svg,              the netlist has no placed cell, a cell lies
                     routed.json, floorplan.txt  outside the device or the picture exceeds 200 KB
===================  ==========================  ==================================================

The timing verdict in the record is taken from report.json, and nextpnr
prints a hold line only when some path violates hold. ``timing_summary.py``
gives a second verdict from the logs, and the record shows both.

``timing_summary.py`` also gives the worst slack between units on every seed,
for the paths from the dispatcher to the lanes and from the lanes to the
packer's lane FIFOs. The detailed net timing holds, for every register or RAM
input, the latest arrival of its clock and the cell driving its net, so a path
between two units is taken as an input of one on a net driven by the other.
This finds the registered hand-overs of these interfaces and misses a path
that passes through logic of the receiving unit before its first register.
The report has no setup time per input, so the largest setup time in the
report's critical paths is used for every one, which can only lower the
slack. The summary fails when the report has no detailed net timing or no
path of either kind.

A missing or unreadable file, a missing section such as the detailed net
timing, an unknown cell type and a figure that does not parse all fail the
check that needs them.

Multiplier registers
--------------------

nextpnr can move a MULT18X18D register to another enable pin and change its
``REG_*_CE`` parameter to match, and its log reports each move ("Connection
to CE1 remapped to CE0"). The simulation model reads the parameters that
synthesis wrote, so a wrong move would pass every testbench. ``dsp_check.py``
therefore follows each register through the move. For every multiplier of
``build/flow/renderer_top.json`` it takes the clock, enable and reset pins
named by the register's parameters before and after routing and requires the
same net on both, by any name of the bit or as the same constant. The data
and sign pins must keep their nets as well. nextpnr leaves a data pin open
where synthesis ties it to 0, and the check accepts that case only. The
record gives the moves that it found. At 23c8a8b every seed moved the B
enable of the eight profile multipliers to CE0 and of twelve vertical kernel
multipliers to CE2, and no register or pin changed its net
(``runs/2026-12-22-23c8a8b-lanes``). The bitstream itself was not read back.

Crossings
---------

nextpnr ignores ``set_false_path``, so ``cdc_report.py`` is the only place
where the crossings are listed and bounded. It walks the routed netlist back
from every register input, through logic cells, to the registers, RAM write
ports, pads and PLL lock outputs that launch it. A load whose launch clocks
include one other than its own is a crossing, and it must be one of these:

- the first stage of a synchronizer, a flip-flop whose output net is named
  ``cdc_meta`` and carries ``async_reg``, fed straight from the launching
  register or pad with no logic between;
- the asynchronous reset of a flip-flop of ``sync_bit`` or ``reset_sync``;
- a held word of ``cdc_handshake`` (and so of ``cdc_snapshot``), that is
  ``dst_data`` loaded from ``request_word`` or ``src_response`` from
  ``response_word``. Synthesis renames flip-flops freely, so these are found by
  the line of the ``always_ff`` block in their ``src`` attribute, and the
  blocks are read from ``cdc_handshake.sv`` itself;
- the read of an ``async_fifo`` LUT RAM into the read register of the same
  instance. A block RAM FIFO has no such path, because its read port is
  clocked;
- the reset of the ODDR71B serializers from the edge clock start block of
  ``clock_reset``, which is released while the edge clock is stopped (Clock
  and reset plan, Edge clock start).

The delay of a crossing is the largest arrival time at the load in the
detailed net timing, clock-to-out and logic included, and it must be below one
period of the faster of the two clocks (the capture clock for a pad). nextpnr
does not time the PLL lock outputs, so the three lock synchronizers are listed
as not bounded. The ECLKSYNCB stop and CLKDIVF reset inputs are listed apart,
because they are asynchronous controls of the clock cells. A crossing that
nextpnr timed but the walk did not find fails the report, because it means the
cell model of the walk is wrong.

The list of every load goes to ``build/signoff/<floorplan>/seedN/crossings.md``, and the
record carries the crossings by clock pair and kind and by group, a group
being the cell instance that the loads belong to.

Run record
----------

``flow/signoff_record.py`` writes ``build/signoff/<floorplan>/record.md`` and
copies it, with the placement picture of the committed seed, to
``runs/<date>-<short commit>-<floorplan>/``, the commit being that of the place
and route. The record names both commits, the command and the tool versions,
says whether the tracked files differed from either commit, and holds:

- the result of every check on every seed;
- Fmax per clock and hold violations per seed, and the utilization of the
  committed seed;
- the worst dispatcher-to-lane and lane-to-packer slack per seed;
- the crossings by clock pair and by group, the interface budgets and the PLL
  table of the committed seed;
- the last lines of the log of every check that failed, and every clock or
  hold missed on any seed, also when the committed seed and another meet
  every clock.

A record that decided something is committed with a few paragraphs on cause
and fix and a before-and-after table added by hand below the generated part.
Only a run from a clean checkout counts for a release.

A record names every file by its path in the repository or under ``build/``,
and the compiler path in the Yosys version line is cut to its name.
``signoff_record.py`` stops on a file outside both. ``make runs-check`` runs
in CI and fails on any absolute path in the text files under ``runs/``, and it
must also fail on ``tests/cases/records/absolute_path.md``.

Self-test
---------

``make signoff-selftest`` runs in CI. It runs each check on small inputs in
``tests/cases/signoff/``, written by hand in nextpnr's formats, and requires
the good input to pass and every bad one to fail with its own message, so that
a crash never counts as a caught fault.

===================  ========================================  ==========================================
Case                 Input                                     Expected message
===================  ========================================  ==========================================
cdc_good             six kinds of crossing, all accepted       passes
cdc_unsynchronized   a flip-flop taking a signal of the other  ``not synchronized``
                     clock directly
cdc_slow             a handshake word with 8.4 ns at 125 MHz   ``not below one period of the faster
                                                               clock``
pll_good             the routed words of the clock plan        passes
pll_r11              PLL B with its VCO at 800 MHz, design     ``VCO leaves the range``
                     review row R11
io_good              the renderer's I/O cells, from            passes
                     ``io_case.py``
io_unregistered      one DQ pad without its input register     ``does not use INFF``
io_slow_sdram        tAC raised to 7.4 ns in a copy of the     ``SDRAM read setup margin is negative``
                     figures
units_good           a dispatcher-to-lane, a lane-to-packer    passes, with 7.00 ns dispatcher to lane
                     and an internal lane path, seeds 1 and 2  (lane 3)
units_no_detail      seed 3 without detailed net timing        ``has no detailed net timing``
png_good             a few cells of five units on free sites,  passes
                     with two regions
png_unplaced         the same cells without sites              ``shows no placed cell``
===================  ========================================  ==========================================

The handshake and clock reset blocks of the crossing cases and the read
capture of the budget cases come from excerpts in ``tests/cases/signoff/rtl/``,
so that the cases do not move when the RTL changes.

Limits
------

- nextpnr models the global and edge clock trees with no delay and does not
  time I/O cell registers against their pins, so the interface budgets take
  those figures from the data sheet (External interface timing budgets).
- The crossing walk trusts net names, ``async_reg`` and ``src`` attributes as
  synthesis leaves them. A synchronizer flip-flop that synthesis merges with a
  different one loses its name and then fails the check.
- A multiplier with registers on more than one clock stops the walk, and one
  with registers on a single clock is taken as registered throughout.
