Release verification runs
=========================

Three runs stand beside the testbenches at a release. Line coverage measures
how much of ``rtl/`` the unit and top-level testbenches execute. The netlist
smoke runs 31 top-level scenarios on the synthesized netlist, whose block
RAM and multiplier models are first checked against Yosys's own mapping. The
four-state run starts ``renderer_top`` in Icarus from power-up and watches for
X and Z after the resets end. Each check has a make target that fails on a
miss, and each was made to fail once on a planted fault (section Planted
faults).

Line coverage
-------------

``make coverage`` builds every testbench again with Verilator
``--coverage-line`` under ``build/verif/coverage`` and merges what they hit.

- The four unit testbenches (``tb-scan``, ``tb-distance``, ``tb-profile-blur``
  and ``tb-lane``) are built through their own ``TB_COVERAGE`` switch. Each
  writes its data into a directory of its own, because every testbench numbers
  its data files from ``0.dat`` and a shared directory would keep only the
  last one.
- The top-level testbench runs every short scenario of ``tb/top/scenarios``,
  two at a time. A wrapper passes ``+verilator+coverage+file+`` so that each
  scenario leaves ``coverage.dat`` in its own directory.
- ``verilator_coverage --write-info`` merges all data files, and
  ``scripts/coverage_report.py`` reports each file of ``rtl/`` and the total.
  A line counts as hit when any coverage point on it was hit by any run in any
  instance.

A file of ``rtl/`` that no testbench compiles has no coverage points, so it
would drop out of the total. Each such file is built alone for a census,
inside a top that puts each of its ports on an undriven wire, and its lines are
added with no hits. A file that cannot be built this way fails the report. A file whose census has no coverage point either (only
assignments and instances) holds no counted line.

We exclude no line. A ``coverage_off`` pragma anywhere in ``rtl/`` fails the
report, because it would remove lines without a written reason. A run that
fails its own checks still counts the lines it executed, and the log lists
it. A run that leaves no data file fails the target. The target fails when the
total is below 90% and prints the ten least covered files.

Result at commit 10e771e, which has the SDRAM side, the slot manager and the
dispatcher joined in ``renderer_top``, from ``make coverage`` in a clean
export of that commit with ``mk/verif.mk`` of commit 45d819f (13 min 16 s of
wall time on two cores):

- the four unit testbenches passed and wrote 65 data files;
- of the 28 top-level scenarios 21 passed and 7 failed their own checks
  (``double_sync_countdown``, ``last_pass_fault``, ``link_down_inband``,
  ``link_drop``, ``reset_rx``, ``reset_sdram`` and
  ``served_sync_across_flush``). All 28 left their data, and the lines of the
  failing ones count;
- the total is **96.4%, which meets the goal**.

===============================  =====  =====  ========  =========================
File                             Lines  Hit    Percent   Note
===============================  =====  =====  ========  =========================
rtl/common (7 files)             121    121    100.0%    cdc_snapshot.sv has no
                                                         counted line
rtl/lane (15 files)              1,043  1,040  99.7%     dist_sqrt_table.svh is
                                                         257 of them
rtl/mac/mac_rx.sv                243    234    96.3%
rtl/mac/mac_tx.sv                94     90     95.7%
rtl/mac/mdio_master.sv           38     14     36.8%
rtl/mac/reg_bridge.sv            229    207    90.4%
rtl/mac (3 other files)          27     27     100.0%
rtl/output/packer.sv             139    138    99.3%
rtl/output (2 other files)       2      2      100.0%    out_stage.sv has no
                                                         counted line
rtl/render/dispatcher.sv         243    217    89.3%
rtl/sdram/sdram_ctrl.sv          306    306    100.0%
rtl/sdram/sdram_write_buffer.sv  115    115    100.0%
rtl/sdram/slot_manager.sv        400    379    94.8%
rtl/sdram/stripe_reader.sv       88     83     94.3%
rtl/sdram/sdram_io.sv            9      9      100.0%
rtl/top/clock_reset.sv           107    105    98.1%
rtl/top/renderer_top.sv          60     59     98.3%
Total                            3,264  3,146  96.4%
===============================  =====  =====  ========  =========================

The lane lines come almost all from the unit testbenches. The square-root
table (``dist_sqrt_table.svh``) is 257 lines that run once at time zero, and
without it the total is 96.1%. The least covered file is the MDIO master,
because no scenario reads or writes MDIO, then the dispatcher (26 lines) and
the register bridge (22 lines). ``build/verif/coverage/annotated`` marks every
missed line.

The release 1.1 run at e9a19c9 gave 97.1% (3,357 of 3,456 lines), and
``make coverage`` at 9044e72, with the second edge-brightness set and its
scenarios, 97.3% (3,383 of 3,478). The least covered files there are the
dispatcher (24 lines missed), the register bridge (16) and the slot manager
(32).

At commit 3456cb1, before the joining, the target failed at 67.6%, because
the 761 lines of the SDRAM side and the dispatcher were in no testbench and
counted through the census with no hits. At commit b0a8146, before those
files were committed, it passed at 92.3% of 2,084 lines.

Netlist smoke
-------------

``make netlist-smoke`` takes the flow's own synthesis result
(``build/flow/renderer_top.json`` from ``flow/synth.sh``), renames the top to
``renderer_top_netlist`` and writes it with ``write_verilog -noattr``. The
top-level testbench then runs 31 of the 36 short scenarios against it in
Verilator, eight at a time, and checks them with the same checker as
``make tb-top``. The smoke scenario is ``one_stripe``: it downloads one
stripe, renders two dies that must match the model in every pixel and control
bit, and reads the counters back. The others add the register map, a reset
in mid-traffic of each domain that the wrapper can reset, link drops, swaths,
render enable, MDIO, drifting oscillators, refused and faulted frames and the
sync cases of the specification. The five that cannot run on the netlist are
listed below. Icarus was not used, because it runs the 99,000 cells far too
slowly for a millisecond of scenario.

``tb/netlist/prepare.py`` lists every cell type of the netlist with the model
that simulates it and refuses a netlist with a cell that has only a black box.
It also writes a wrapper named ``renderer_top`` around the netlist, so that
``tb_top.sv`` compiles unchanged. The wrapper's ``clocks`` block gives the
testbench the domain resets and the pixel clock by their netlist names.

The testbench resets a domain by forcing a PLL lock low or a reset request
high in ``clock_reset``. In the netlist a force on a copy of the net inside
the wrapper would reach none of its readers. ``prepare.py`` therefore writes a
copy of the netlist (``build/verif/netlist/rerouted_netlist.v``) in which the
one cell pin that drives each of four nets goes to a new output port, and the
net itself is driven from a new input port. The wrapper joins the two through
a variable with the RTL name in its ``clocks`` block, which the testbench
forces as it does in the RTL. ``prepare.py`` stops with an error when one of
the four nets does not have exactly one cell driver.

=================  ============  ================================================
Net                Driver        Readers in the netlist
=================  ============  ================================================
``pll_a_lock``     EHXPLLL LOCK  the lock synchronizer flop
``pll_b_lock``     EHXPLLL LOCK  the lock synchronizer flop
``pll_c_lock``     EHXPLLL LOCK  the lock synchronizer flop
``want_rx``        LUT4          ``request_rx`` (merged with ``wanted[3]``) and
                                 the LUT of ``reset_event[3]``
=================  ============  ================================================

We read the netlists of commits c1c374f and f86fc8a and found the same drivers
and readers in both, which are all the readers that the RTL gives these nets.
The other requests cannot be forced this way. Synthesis made ``want_render`` an
alias of ``want_tx``, and the ``wanted``, ``reset_event`` and flush start logic
of ``render``, ``sdram`` and ``pixel`` reads the condition behind the request
through LUTs of its own. A forced request would therefore reset its domain
without the flush and the FAULT bit that it gives in the RTL, and ``render``
would take ``tx`` with it. The wrapper ties these requests to 0, and
``make netlist-smoke`` refuses a scenario with ``reset tx``, ``reset render``,
``reset sdram`` or ``reset pixel`` before it builds anything.

=================  ======  ======================================
Cell               Count   Model
=================  ======  ======================================
LUT4               31,510  Yosys ``ecp5/cells_sim.v``
TRELLIS_FF         53,621  Yosys ``ecp5/cells_sim.v``
CCU2C              8,863   Yosys ``ecp5/cells_sim.v``
PFUMX              2,440   Yosys ``ecp5/cells_sim.v``
L6MUX21            102     Yosys ``ecp5/cells_sim.v``
TRELLIS_DPR16X4    364     Yosys ``ecp5/cells_sim.v``
``$_TBUF_``        1       Yosys ``simcells.v``
DP16KD             126     ``tb/prims/DP16KD.v``
MULT18X18D         88      ``tb/prims/MULT18X18D.v``
TRELLIS_IO         32      ``tb/netlist/TRELLIS_IO.v``
EHXPLLL            3       ``tb/prims/EHXPLLL.v``
ECLKSYNCB          1       ``tb/prims/ECLKSYNCB.v``
CLKDIVF            1       ``tb/prims/CLKDIVF.v``
ODDR71B            9       ``tb/prims/ODDR71B.v``
ODDRX1F            7       ``tb/prims/ODDRX1F.v``
IDDRX1F            5       ``tb/prims/IDDRX1F.v``
=================  ======  ======================================

The counts are those of the netlist at commit 10e771e. The Yosys libraries are
read where Yosys installs them, with Verilator ``-v``, after the project's
models, so that a project model replaces the black box of the same name.

Yosys 0.69 ships DP16KD and MULT18X18D as black boxes, so the project has
models of its own for them, and the RTL simulations and the netlist harness
read the same files. They cover exactly what this design uses, and any other
configuration stops the run with an error.

- DP16KD is modelled as 1,024 rows of 18 bits, in the 9 and 18-bit true
  dual-port forms (a 9-bit port beside an 18-bit one included) and the 36-bit
  form with port A writing and port B reading. A 9-bit word at address a is
  the half a[0] of row a >> 1, the layout that ``make netlist-models``
  confirms on the initial contents of the square-root table. Write modes NORMAL,
  WRITETHROUGH and READBEFOREWRITE act on the port's own output. A read on one
  port in the clock that the other port writes the same row returns the old
  row. The hardware leaves that case undefined, so the smoke run cannot find a
  design that relies on it. The output registers (REGMODE OUTREG) are loaded
  by OCEA and OCEB and cleared by RSTA and RSTB in either reset mode.
  ``mac_rx``'s ring is the one DP16KD of the design with output registers
  (Ethernet side, section Ring output register).
- MULT18X18D is instantiated by ``dsp_multiply`` with its input and output
  registers (Render lane note, section Registered multipliers). The model
  honours the clock, enable and reset selection of the A, B, pipeline and
  output registers and both reset modes, and the RTL simulations use the same
  file. Its cascade and register outputs are driven 0, and ``prepare.py``
  refuses a netlist that connects them.
- TRELLIS_IO, which ``synth_ecp5`` writes for the 32 SDRAM data pads, has a
  Yosys model, but Verilator refuses its procedural output enable as a
  tristate on a top-level port. ``tb/netlist/TRELLIS_IO.v`` replaces it with
  plain assignments, T high turning the driver off.

Until 8c49cfc the netlist harness had a block RAM model of its own without
output registers, which refused the ring and stopped ``make netlist-smoke`` at
time 0 (``registers``: "output registers are not modelled"). It was removed, and
``NETLIST_MODELS`` takes ``tb/prims/DP16KD.v``. With that model,
``make netlist-models`` found no mismatch in any of the six units at commit
8c49cfc, and a copy with the halves of a row swapped for 9-bit words gave
2,480 mismatches in ``dist_magnitude``, the plant that
``make netlist-models-plant`` now makes in it.

``make netlist-models`` checks the DP16KD model against Yosys's own reading of
it. The RTL and the netlist of a unit instantiate the same MULT18X18D model,
so here it is only carried along, and ``make tb-mult`` checks it instead (Lane
unit testbenches, section Multiplier model).
Six units that hold every RAM and multiplier form of the design are
synthesized alone and run beside their RTL on random inputs for 20,000 clocks
(50,000 for the blur), and every output must agree on every clock. Reset is
random at a low rate and start marks are rare, so that the pipelines deliver.
The run also counts the outputs that moved at all.

Result at commit 10e771e, from ``make netlist-models`` in a clean export of
that commit (1 min 21 s): no mismatch in any unit. The same six units gave the
same figures at commit 3456cb1.

.. list-table::
   :header-rows: 1
   :widths: 22 38 12 14 14

   * - Unit
     - Cells it exercises
     - Clocks
     - Outputs moved
     - Mismatches
   * - ``dist_magnitude``
     - DP16KD 9-bit with 18-bit port, initial contents
     - 20,000
     - 5 of 5
     - 0
   * - ``scan_plane``
     - DP16KD 18-bit, READBEFOREWRITE
     - 20,000
     - 1 of 1
     - 0
   * - ``profile_unit``
     - DP16KD 9-bit, NORMAL and READBEFOREWRITE, MULT18X18D
     - 20,000
     - 6 of 6
     - 0
   * - ``blur_unit``
     - DP16KD 36-bit, ten MULT18X18D
     - 50,000
     - 4 of 4
     - 0
   * - ``scan_engine``
     - TRELLIS_DPR16X4
     - 20,000
     - 6 of 6
     - 0
   * - ``async_fifo`` (36 × 512)
     - DP16KD 36-bit, both clocks tied together
     - 20,000
     - 5 of 5
     - 0

The fast LVDS mode has no packer word to tap in the netlist, so the netlist
smoke runs in bit mode only.

Result at commit 5cfc651, from ``make netlist-smoke`` on the flow's
synthesis of the RTL of fb5abb1 (``build/flow/renderer_top.json``, SHA-256
beginning a8b9935c): **all 31 scenarios pass** on the netlist. Synthesis took
6 min and the simulator build 24 min on two cores. The 31 scenarios then ran
eight at a time in 9 min 31 s. Every exact die matches the model in every
pixel and control bit, and each first word leaves inside the window of the
RTL runs, 5.16 to 6.08 pixel clocks after ceil(16N/15). The smoke set before
5cfc651 had ten of them (``one_stripe``, ``registers``, ``reset_sdram``,
``reset_pixel``, ``reset_pll_a``, ``reset_rx``, ``reset_ctrl``,
``link_drop``, ``swath`` and ``render_enable``), which also passed in
``make full`` at fb5abb1 (``runs/2026-12-21-fb5abb1-release``). The other 21
ran on the netlist for the first time (``runs/2026-12-21-5cfc651-netlist``).

============================  ============  =========  =====
Scenario                      First word    Simulated  Wall
============================  ============  =========  =====
``band_end_lost_data``        5.34          0.740 ms   84 s
``busy_frames``               5.41 to 5.78  1.280 ms   143 s
``dense``                     5.96          0.874 ms   96 s
``desc_refused``              5.94          0.881 ms   96 s
``double_sync_countdown``     no die        0.918 ms   101 s
``double_sync_leaving``       5.20          1.010 ms   113 s
``duplicate_start``           5.87          0.817 ms   93 s
``finished_slot_still_read``  5.51 to 6.00  1.030 ms   114 s
``format_error``              6.04          0.754 ms   86 s
``last_pass_fault``           5.54 to 5.99  1.997 ms   251 s
``late_download``             5.34          1.008 ms   118 s
``late_stripe_covered``       5.98          0.924 ms   109 s
``link_down_inband``          5.34          0.771 ms   95 s
``link_drop``                 5.20          0.845 ms   106 s
``mdio``                      no die        0.647 ms   79 s
``mdio_fast``                 no die        0.270 ms   35 s
``one_stripe``                5.27 to 5.71  0.988 ms   133 s
``oscillator_fast``           5.61 to 5.96  0.959 ms   129 s
``oscillator_slow``           5.73 to 6.08  0.959 ms   126 s
``reduced_rate``              5.90 to 6.08  1.264 ms   162 s
``registers``                 no die        0.056 ms   7 s
``render_enable``             5.44 to 6.07  1.346 ms   166 s
``request_fifo_full``         no die        0.206 ms   29 s
``reset_ctrl``                5.90          1.539 ms   186 s
``reset_pixel``               6.08          1.023 ms   122 s
``reset_pll_a``               5.99          1.035 ms   120 s
``reset_rx``                  5.27          0.826 ms   98 s
``reset_sdram``               5.96          1.418 ms   159 s
``sdram_flight_max``          5.69 to 6.03  0.959 ms   106 s
``swath``                     5.16 to 5.75  1.690 ms   210 s
``sync_before_priming``       5.52          0.801 ms   90 s
============================  ============  =========  =====

At commit 8c49cfc, where ``mac_rx``'s ring has output registers, the flow's
synthesis gave 126 DP16KD, one of them with REGMODE OUTREG. The smoke run
with ``NETLIST_JOBS=4`` and ``NETLIST_MODELS`` naming ``tb/prims/DP16KD.v``,
``tb/netlist/TRELLIS_IO.v`` and the other ``tb/prims`` models passed all 31
scenarios, ``request_fifo_full`` and ``registers`` among them. The committed
model list fails, as said under the cell models.

The reset scenarios check on the netlist what they check on the RTL. The
forced locks reset the domains behind them (FAULT bits 4 and 7 after PLL B, 3
after PLL C, 2 and 7 after PLL A, 5 after the ``rx`` reset), the cut dies end
as the specification says, and the access in the first clock after each reset
and the exact die after it pass.

On the netlist of c1c374f, which has no render enable, ``render_enable``
fails as it must, with 19 misses (12 min). Its first ignored sync is faulted
there, FAULT and SYNC_FAULTED read 1, the passes are used up, and the run ends
waiting 5 ms for ``stage_ready_o``.

These scenarios are not run on the netlist:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Scenario
     - Reason
   * - ``reset_render``, ``reset_render_two_sets``, ``served_sync_across_flush``
     - reset ``render`` alone, which the wrapper cannot force (see above)
   * - ``reset_tx``, ``reset_tx_two_sets``
     - resets ``tx`` alone, for the same reason
   * - ``entry_catch_up``
     - resets ``sdram`` alone through its request, for the same reason.
       ``reset_sdram`` resets the domain through PLL B instead
   * - ``oversize``
     - deposits a word count into ``slot_manager``'s ``load_words``. In the
       netlist these are 24 flip-flops that a force in the wrapper would not
       reach, so the netlist build defines no ``TB_SLOT_MANAGER`` and refuses
       the deposit
   * - the full-size runs of ``make tb-top-full``
     - fast mode needs the packer word, and the bit-mode runs of 2,048 rows
       were not tried on the netlist

Before this, at commit 10e771e, only ``one_stripe`` and ``registers`` ran on
the netlist, and both passed (199 s and 10 s).

Four-state run
--------------

``make fourstate`` runs ``tb_top.sv`` with the RTL of ``renderer_top`` and the
``tb/prims`` models in Icarus Verilog 13 (``-g2012``). ``fourstate_check`` is a
second top-level module beside it. The scenario ``tb/fourstate/fourstate.scn``
powers up, waits for the resets to end and sends a little traffic: register
reads and writes, a table write with its read-back, one stripe-sync with no
slot rendering and the download of a four-row stripe, after which the slot
starts rendering and the lanes prime its first pass. A run in Icarus
takes about 0.75 s of wall time per µs of simulated time.

Icarus refuses a ``force`` on a variable that a continuous assignment drives,
which is what ``tb_top.sv`` does to reset one domain alone. The run therefore
points the testbench's ``TB_CLOCK_RESET`` at ``fourstate_check``, whose
stand-in requests drive nothing, so the four-state run resets no domain alone.

Every output port is watched from the fourth clock of its domain after that
domain's reset ends, and is checked on every change and once when its group
starts. Each check waits 1 ps for the time step to settle, so that an X that
lasts only between two updates inside one time step is not reported.

.. list-table::
   :header-rows: 1
   :widths: 45 15 40

   * - Pins
     - Start
     - Checked
   * - mdc_o, mdio_io, phy_reset_n_o, fault_o, led_o
     - ``ctrl``
     - always
   * - rgmii_txc_o, rgmii_tx_ctl_o
     - ``tx``
     - always
   * - rgmii_txd_o
     - ``tx``
     - 1 ns after each TXC edge while TX_CTL is high
   * - sdram_clk_o, sdram_cke_o, sdram_cs_n_o, sdram_ras_n_o, sdram_cas_n_o, sdram_we_n_o, sdram_dqm_o
     - ``sdram``
     - always
   * - sdram_ba_o, sdram_a_o
     - ``sdram``
     - on the clock pin's rising edge with ACTIVE, READ, WRITE, PRECHARGE or MODE REGISTER SET
   * - sdram_dq_io
     - ``sdram``
     - on the eight beats of a write burst, in the bytes that DQM enables
   * - lvds_clk_o, lvds_data_o, stage_ready_o, dense_band_o
     - ``pixel``
     - always

The LVDS pairs carry a defined word on every pixel clock, zero outside a frame,
so they count as control outputs. ``select_signals.py`` refuses to build the
run when an output port of ``renderer_top`` is missing from the checker.

Internal signals are checked from the moment every domain is out of reset.
``tb/fourstate/select_signals.py`` picks them from the elaborated design
(``read_slang`` and ``write_json``), so that new units are watched as they
land. A net is picked when one word of its own name is valid, ready, state,
empty, full, afull, busy, pending, request, grant, toggle, ack, done, primed,
rst, flush, locked or running, or write, en or enable on a single bit, no word
is a data word (data, entry, word, addr, address, value, response, status,
band, count, bytes, rdata, head), and it is at most 8 bits wide. Row and pass
marks that travel with the pixels (start, first, last) are datapath and are
not picked, and neither are the fields of the pass descriptor (``grant_slot``,
``grant_bank`` and the others), which are held stable beside the
``pass_grant`` toggle. Aliases of one net are checked once, and an unpacked array is
checked element by element. The full list is written to
``build/verif/fourstate/signals.txt``.

Result at commit 10e771e, from ``make fourstate`` in a clean export of that
commit with the checker and scenario of this note (3 min 49 s): the scenario
passes, including the download status, the unserved sync, SYNC_UNSERVED,
FAULT bit 6 and ``fault_o``. The checker watched the 22 output ports and
1,456 internal control signals from 6.915 µs, when the last domain left reset,
to the end of the run at 233.8 µs. No output port was X or Z. Four internal
signals were X, all from the moment the internal checks start, so the
**target fails**:

- ``controller.q0_write``, ``controller.q1_write`` and
  ``controller.stage_write`` in ``sdram_ctrl``, the read-or-write flag of the
  command queue entries, which are not reset and stay X until the first
  command passes through;
- ``slots.named_state`` in ``slot_manager``, the state of the slot that the
  head of the download FIFO names, read through an index that is X while the
  FIFO has never been written.

Each is read only together with a valid or a start of its own, so neither is
known to do harm. The three write flags of ``sdram_ctrl`` now start at 0
(commit 67031aa), and ``named_state`` is listed in ``DECODED`` of
``tb/fourstate/select_signals.py`` with its reason, because it decodes the rx
FIFO word and nothing reads it without ``rx_valid``. With both changes
``make fourstate`` passes on the commit that adds ``DECODED`` (2 min 41 s): 1,469 internal
control signals and every output pin watched from 6.915 µs, and no X or Z
after the resets ended.

The clean-clone CI of 4100b1e failed ``fourstate`` on
``receive.type_write`` in ``mac_rx``, X from 6.915 µs. It is one of the message
type flags that 5db08e3 registers a clock early from ``recent``, the last
parsed bytes, which have no reset, and it is read only at a header, after the
bytes that load it. Resetting the flags broke the equivalence proof of
``mac_rx``, whose flags must follow ``recent`` on every clock, so
``type_write`` is listed in ``DECODED`` with that reason, as ``named_state``
is. ``make fourstate`` then passed with 1,475 internal control signals
watched, and with 1,467 at 9044e72, whose lanes hold the second
edge-brightness set and no LAYER_MAP register. The groups of watched signals at commit 10e771e were:

.. list-table::
   :header-rows: 1
   :widths: 45 10 45

   * - Instances
     - Signals
     - Words matched, for example
   * - ``renderer_top`` itself
     - 75
     - valid, ready, empty, full, write, pending, rst
   * - ``clocks``
     - 67
     - rst, flush, state, toggle, ack, locked, running
   * - ``bridge``, ``receive``, ``transmit``, ``rgmii_receive``, ``rgmii_transmit``
     - 48
     - state, valid, ready, busy, full, write
   * - five ``async_fifo``
     - 75
     - empty, full, en, rst, valid
   * - five ``cdc_handshake``, four ``cdc_snapshot``, four ``pulse_sync``
     - 261
     - request, toggle, ack, busy, valid, ready, rst
   * - ``controller`` (``sdram_ctrl``)
     - 27
     - valid, ready, write, pending, rst
   * - ``slots`` (``slot_manager``)
     - 36
     - pending, valid, busy, request, grant, state, flush
   * - ``reader`` (``stripe_reader``)
     - 9
     - busy, pending, request, write, ready
   * - ``dispatch`` (``dispatcher``)
     - 12
     - state, valid, ready, afull, request, grant
   * - ``output_packer``
     - 143
     - primed, busy, empty, ready, valid, flush, rst
   * - the eight lanes and their four stages
     - 696
     - valid, afull, full, pending, state, write, rst
   * - reset synchronizers and ``serializer``
     - 7
     - rst

Earlier forms of the checker taught three rules. With start, first, last and
read in the class it reported X on row and pass marks and on RAM read data
right after reset, which the coding rules allow. With no 1 ps wait it reported
X on ``contrast_write`` in every lane at 24.08 µs, which lasted no time at all
(``cfg_valid`` rises in the same time step in which ``cfg_addr`` leaves X, and
``contrast_write`` resolves to 0 before the step ends). With BA checked on
every PRECHARGE it reported ``sdram_ba_o`` X once at 206.3 µs at commit
10e771e. The part ignores BA when A10 is high, so BA now counts on a PRECHARGE
only with A10 low, and A10 always.

At commits 0e3e093 and 3456cb1, before the joining, the same checks saw no X
or Z at all, but the scenario failed there for want of a download status.

Planted faults
--------------

``make verif-plant`` plants a fault for each check in a private copy and
requires the check to fail for the planted reason.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Check
     - Planted fault
     - Outcome
   * - coverage
     - every hit count set to 0
     - fails, "total line coverage 0.0% is below the goal of 90%"
   * - coverage
     - the data of ``rtl/mac/reg_bridge.sv`` left out
     - fails, "rtl/mac/reg_bridge.sv has no coverage data and no census"
   * - coverage
     - a ``verilator coverage_off`` comment in a copy of ``mac_tx.sv``
     - fails, "coverage switched off in the source at rtl/mac/mac_tx.sv:2"
   * - netlist-models
     - DP16KD model with the two halves of a row swapped for 9-bit words
     - ``dist_magnitude`` fails, 2,480 mismatches in 20,000 clocks
   * - tb-mult
     - MULT18X18D model with bit 8 of the product inverted
     - fails, 78,828 errors in 79,984 checks
   * - netlist-smoke
     - a scenario that resets ``render`` alone (``reset_render``)
     - refused before the build, "reset_render.scn:15:reset render 20"
   * - netlist-smoke
     - PLL B's LOCK pin taken off ``pll_b_lock`` in a copy of the netlist
     - ``prepare.py`` stops, "clocks.pll_b_lock does not have exactly one
       cell driver in the netlist"
   * - netlist-smoke
     - bit 3 of LVDS pair 0 stuck at 1 in a copy of the netlist
     - ``registers`` fails, "lvds_errors 7776"
   * - fourstate
     - ``phy_reset_n_o`` XORed with X, and the reset value of the toggle in
       ``pulse_sync`` set to X, in a copy of the RTL
     - fails, X on ``phy_reset_n_o`` from 1.110 µs and on
       ``die_cut_crossing.toggle`` from 6.915 µs, then on ``fault_o``

Every plant turns a passing check into a failing one. The coverage and
DP16KD plants ran at commit 10e771e (``make coverage-plant`` on the data of the
coverage run above, whose own report passes at 96.4%, and
``make netlist-models-plant``), and the multiplier plant at commit 9ce8131
(``make tb-mult``). The four-state plant ran at commit 3456cb1
(``make fourstate-plant``), where the clean four-state checks see no X or Z.
The three netlist-smoke plants ran at commit 69875da on the netlist of
f86fc8a (``make netlist-smoke-plant``, 14 min 55 s), where every clean
scenario passes on the netlist. The stuck bit gave the same count at commit
3456cb1.

Not run and open
----------------

- The netlist smoke runs 31 of the 36 short scenarios. Five cannot run on
  the netlist, and the full-size runs were not run on the netlist (section
  Netlist smoke).
- The netlist runs in Verilator, which has two states, so it shows no X. X is
  covered by the four-state run on the RTL only.
- The netlist wrapper cannot reset ``tx``, ``render``, ``sdram`` or ``pixel``
  alone and has no fast LVDS mode, and the four-state run resets no domain
  alone either (section Four-state run). A ``render`` or ``tx`` reset alone is
  therefore checked on the RTL in Verilator only. The ``sdram`` and ``pixel``
  domains are reset on the netlist through PLL B and PLL C.
- The scenario compiler once kept the model's output of each case keyed by
  the case text alone, so after a change of ``d2db_case`` a build folder could
  hold stale register writes and dies. We met this once, when
  ``render_enable`` read CONTROL as 0 after its ``registers`` statement. The
  key now takes in the model tool's own content as well.
- The four-state run ends 20 µs after the download status, so the lanes only
  start on the first pass and no die leaves.
- ``netlist-models`` does not cover the TRELLIS_IO model, which has no unit of
  its own. The smoke run exercises it through the SDRAM data pads.
- The DP16KD model returns the old row when the other port writes it in the
  same clock. The block RAM leaves this undefined, so neither the netlist smoke
  nor ``netlist-models`` can find a design that depends on it.
- ``netlist-models`` drives random inputs, and it compares the units with
  their own RTL only. The MULT18X18D model is checked only against the
  products and latencies that ``mult_selftest`` computes itself, because no
  other model of the cell is installed.
- Line coverage counts executed lines only. It says nothing of toggles,
  branches or values, and a line hit by a failing scenario counts like any
  other.
- The checker files were checked with Verilator ``--lint-only -Wall`` and
  compiled by Icarus. The three cell models also pass Yosys ``read_slang``.
  ``fourstate_check.sv`` was not read by Yosys, because it is a testbench
  (string, file output, ``final`` and hierarchical references).

How to run
----------

===========================  ========================================================
Command                      What it does
===========================  ========================================================
``make coverage``            unit and top-level testbenches with line coverage,
                             report in ``build/verif/coverage/report.txt``, outside
                             CI
``make coverage-report``     the report again from the data of the last run
``make netlist-models``      the DP16KD and MULT18X18D models against Yosys's
                             mapping, six units, in CI
``make netlist-smoke``       31 scenarios on the synthesized netlist, outside CI
                             (about 40 min with synthesis)
``make fourstate``           the four-state run in Icarus, in CI (about 4 min)
``make verif-plant``         the planted faults of all four, outside CI
===========================  ========================================================
