Download and pass protocol
==========================

The stripe cache is run by ``slot_manager`` in the ``sdram`` domain. It owns
the two slot states, the one download in progress and the pass accounting,
and it is the only place where frames from the host, stripe-syncs from the
stage and pass requests from the dispatcher meet. We checked this protocol
with two Murphi models before and while its RTL was written, and the rules
that they settled are in the specification ("Slots and downloads" and "Passes
and dies").

- The message model (``model/murphi/message.m``) has the host, the link, the
  slot states and the pass accounting, one message or event per step.
- The pipeline model (``model/murphi/pipeline.m``) follows
  ``rtl/sdram/slot_manager.sv`` register by register, one clock per step.

``make model`` runs both with rumur (two verifier threads, C built with
``gcc -O2 -mcx16``) and fails on an error, on a run longer than five minutes
and on output that it cannot parse. It also replays each counterexample below
with its rule set back, on one thread, and fails if the error does not come
back. It is not part of ``make ci``.

Message model
-------------

The swath has three stripes with die counts 1, 2 and 1, so the stage sends
four stripe-syncs. A stripe is two band data frames and a band end, and a slot
holds two frames.

- The host sends stripe k to slot k mod 2 once that slot is empty or stuck
  loading. When every frame of an attempt is through, it reads SLOTn_STRIPE and
  either moves on or sends the stripe again. Once per run it sends an oversized
  attempt of three data frames.
- The link holds up to two frames. It drops, corrupts (bad FCS) or duplicates
  any of them, goes down (frames on the wire are lost and LINKDOWN follows the
  ones already in the FIFO) and comes up, and an ``rx`` reset empties it.
- A SLOT_CMD abort can arrive at any time.
- ``slot_manager`` keeps the slot states, the download registers, the payload
  of the loading slot as one tag per frame, the die count, the remaining and
  granted passes, the unserved count and the flush request.
- The dispatcher requests and takes grants, the stripe reader is busy with a
  pass until its last band is parsed, the lanes hold up to two granted passes
  and prime the oldest, and the packer sends one die at a time. A flush comes
  from a faulted sync or from a ``render`` or ``pixel`` reset at any time.

A frame that no row of the download table expects is an error of the model.
The checks are:

- a slot becomes valid only with the two frames of its stripe in order, and
  with that stripe's descriptor;
- only the loading slot is ever aborted, and no frame changes the rendering
  slot;
- a download never writes past the slot end, and never into the slot that the
  stripe reader is reading;
- each sync takes a pass of the stripe and die it belongs to, and a die that
  leaves whole is the image of its own stripe and die, also across a swath
  switch, a late download and faulted syncs;
- from every state the swath can still complete (a rumur liveness property),
  so no state traps the protocol.

Pipeline model
--------------

Each step is one ``sdram`` clock with every register computed from its value
at the start of the clock. A clock sees the FIFO head that ``mac_rx`` writes
next (or none), one event from another domain and the write port's ready.
The entry register of ``slot_manager`` stands in for the FIFO head, because
it holds nothing that a slot state decides and the model may leave the head
empty in any clock. Its START sequence compare is modelled as a compare with
the load_seq of the clock before. The sync events are served, faulted and
ignored (rendering disabled), and an ignored one is only counted. The model
has the frame decision at START, the hold and write registers, the
outcome applied in the next clock, the SLOT_CMD abort and the killed frame,
the link reset, the pass control with its chosen, carried-out and settling
clocks, its registered views, the request, the stripe reader and the flush.
A slot holds two words, a chunk two words and a band data frame up to two.

At the end of every clock the model puts its state into a canonical form.
This merges states that differ only in values that no later clock reads, or
in a renaming of ghost labels, so it removes no behaviour and no check:

- a slot's memory is dropped unless a download is filling the slot, because
  only the validation of that download reads it;
- the ghost labels are rotated so that the latest band data frame has label 0,
  because labels are only compared with one another;
- the fields of the event chosen by the pass control are undefined after the
  clock that carries it out;
- a frame that writes nothing keeps no slot number, and a frame killed by a
  SLOT_CMD abort is treated as an ignored frame for the rest of its length.

The checks are:

- every write goes to a loading or empty slot, never to a valid or rendering
  one or to the slot being read;
- the words of a chunk are at consecutive addresses, and a chunk ends at its
  boundary;
- a slot becomes valid holding exactly the words of its committed frames,
  compared word by word against a tag of frame and word;
- no clock has two download outcomes, and the download side and the pass side
  never write one slot state in one clock;
- the slot states agree with the download and rendering registers, the stripe
  reader is only ever on the rendering slot, and no more passes are granted
  than remain;
- no outcome leaves rx_open open, and no START is taken with a sequence
  compare older than the last applied append or new load.

Results
-------

Both models pass. The current figures are from ``make model`` at commit
20355bd, which took 2 min 24 s in all. The machine has 15 cores and was
shared, with a load average of 11 to 13 from other work during the run. The
pipeline figures of earlier commits are kept beside them.

==============  ===========  =========  ===========  =======  ==================================
Model           Commit       States     Rules fired  Time     Size
==============  ===========  =========  ===========  =======  ==================================
message         20355bd      759,304    7,528,148    20.0 s   3 stripes, 4 syncs, link of 2
pipeline        20355bd      781,551    13,136,971   50.2 s   slot of 2 words, 1 die, 2 ghosts
pipeline        e1fd22e      864,830    13,946,358   55.5 s   as above, dead frame fields kept
pipeline        e3fab19      3,479,206  60,164,396   220.0 s  as above, no canonical form
pipeline        9e79512      3,195,588  52,549,928   209.4 s  as above, no sequence compare
pipeline        24c8b94      2,296,106  35,537,764   141.7 s  as above, no ignored sync
==============  ===========  =========  ===========  =======  ==================================

The pipeline model of e3fab19 took 220.0 s in ``make model`` there and 221.0 s
when we ran it alone again, close to the five-minute limit of ``run.py``, and
on a loaded machine it gave no result within the limit. The canonical form
cut its states by a factor of 4.5. The table below compares the two models,
each run by ``run.py`` with two verifier threads. Alone means with no other
run of ours, while the machine carried other work (load average 2 to 13). For
the loaded runs we started twelve busy loops at nice 19 and ran the verifier
at nice 19 beside them (load average 26 to 27), so that the verifier had far
less than two cores.

.. list-table:: Pipeline model alone and loaded
   :header-rows: 1

   * - Model
     - States
     - Alone
     - Loaded
   * - e3fab19
     - 3,479,206
     - 221.0 s
     - no result within 300 s
   * - 20355bd
     - 781,551
     - 50.2 s
     - 188.7 s

``make model`` as a whole passed under the same load in 6 min 28 s, with
138.6 s for the pipeline model and 63.2 s for the message model.

Three checks were seen to fail on the model of 20355bd, each with the trace
length that the model of e3fab19 gives:

- With the frame end taken out of the closing term of rx_open, ``run.py``
  stopped on "outcome with rx_open left open" after 256 states and 3 clocks.
- With the second word of every band data frame written with another ghost
  label, it stopped on "valid slot with other payload" after 52,671 states and
  13 clocks (150,202 states before the canonical form).
- The replay of ``ENTRY_CATCH_UP=false`` stops on "START sequence compare out
  of date" after 1,103 states and 5 clocks.

The message model with a link of three frames also passes, with 3,379,136
states in 123.4 s (``model/murphi/run.py model/murphi/message.m --set
LINK_DEPTH=3`` at commit 64be4b2, whose models are those of 24c8b94). It is not
part of ``make model``.

The pipeline model at its first full size ran past five minutes (7.45 million
states after 475 s, still growing), so we cut it to the size above. The cuts
are listed below.

What the models leave out
-------------------------

The message model leaves out:

- ``sdram`` and ``ctrl`` resets, which empty both slots by design;
- SLOT_CMD release and clear, which skip dies on purpose;
- descriptors that fail their check, slot bytes above 1, and CRC collisions
  (the payload is compared exactly);
- the status frames, because the host decides from SLOTn_STRIPE;
- stripes longer than two frames, die counts above 2 and swaths longer than
  three stripes.

The pipeline model leaves out:

- larger sizes than those of the Results table: slots of more than two words,
  chunks and band data frames of more than two words, sequence numbers above
  1, more than one die a stripe, more than one unserved sync, and link resets
  longer than two clocks;
- words of band data frames two frames apart, which carry the same ghost
  label, so a stale word of the frame two back that lands where the latest
  frame's word of the same index belongs passes the data check;
- the CRC and descriptor values (a band end is one word whose counts and
  descriptor either match or not) and the LINKDOWN entry, whose path is that
  of a lone DROP with another code;
- release of slot 1, SLOT_CMD clear, the status event's content, the counters,
  the grant descriptor and the stripe identifiers;
- syncs, requests and releases closer than the pass control takes to handle
  one (they are at least ten clocks apart in the design);
- flushes longer than one clock, which only make the registered grant view
  more cautious;
- the decodes that the entry register carries other than the START
  sequence compare, which simulation checks against the decode of the
  taking clock instead (SDRAM controller, stripe reader and dispatcher,
  section Frame decision of slot_manager), and the render enable crossing,
  which the packer resolves before the sync event leaves.

Both models take two timing facts as given. Priming a pass and sending a die
take far longer than an event crossing or a flush, so neither ends while a
sync event is in flight or a flush is pending. A served sync that leaves the
packer before a flush reaches it is seen by ``slot_manager`` before the
``sdram`` flush ends, which the flush's four clocks in each domain give (see
the replay of FLUSH_TAKES_SYNCS below for what happens otherwise).

A third fact lies outside both models. A slot is made valid as soon as its
last payload words have been taken by the write port, and ``sdram_ctrl`` must
then never let a read of the slot overtake those writes.

What we had to decide
---------------------

- One point-to-point link does not reorder frames, so the link keeps order. It
  does duplicate, which covers a host that sends a frame twice.
- A duplicate, like any frame out of sequence, aborts the download with
  ``SEQ``, and so does seq 0 for a slot that is loading. The host sends the
  stripe again.
- A band end for an empty slot and a slot byte above 1 are dropped with
  ``NOSLOT``, and a band end out of sequence aborts with ``SEQ``.
- An append does not compare the stripe identifier. A mixed download needs
  the host to start another stripe while its first frame is lost, and the
  stripe CRC then fails.
- Status frames are advice. The host reads SLOTn_STRIPE, which keeps the
  identifier of the last download that made the slot valid.
- A start takes from the unserved count only the dies that it covers, and a
  sync that finds the rendering slot at 0 passes is unserved.
- A finished slot stays rendering until the stripe reader has finished its
  last granted pass and any flush that a faulted sync requested has run.
- The pass number is the die count less the remaining passes plus the passes
  granted and not used, so it counts skipped dies and is the die's index in
  its stripe.
- A faulted sync requests a flush unless one is requested or running. A flush
  drops every granted pass and any pending request, and no pass is granted
  while a flush is requested or running.
- A SLOT_CMD abort waits for a clock that takes no entry and applies no
  outcome, and marks a frame in flight that counted on the download.
- Payload is written ahead through a hold register, which knows the chunk's
  last word when the next entry arrives. The outcome is applied one clock
  after COMMIT, and ``slot_manager`` takes no entry in that clock.
- An entry is taken only while the write register is empty, so a payload word
  takes two clocks, twice the line rate. This is the only stall besides the
  write port's own and the frame end below.
- rx_open closes on every frame end and abort, whether or not it has an
  outcome, and stays closed in the clock after an outcome is applied. The
  model checks that no outcome leaves it open. The entry register compares a
  START's sequence with load_seq as it was in the clock before, and the
  second closed clock keeps that compare from predating an append.
- A sync that comes while rendering is disabled is ignored in the packer and
  only counted by ``slot_manager``, so no domain serves or faults it.

Counterexamples and testbench cases
-----------------------------------

Each settled rule has a setting that puts the old rule back, and
``make model`` checks that the error returns. Each is a case for the
top-level testbench.

The replays run the verifier on one thread (``run.py --threads 1``). With two
threads the first error and its trace depend on which thread reaches an error
state first, and one replay of ``TABLE_COMPLETE=false`` once stopped at "band
end out of sequence has no row" instead. One thread expands the states in a
fixed breadth-first order, so every run reports the same first error with the
same shortest trace. Each replay runs its verifier twice (``--repeat 2``) and
fails unless the two error traces are equal. The full checks keep two threads,
because a run that finds no error visits the same states in any order.

.. list-table:: Replays of ``make model`` at commit 20355bd
   :header-rows: 1

   * - Replay
     - First error, both runs
     - Rules fired in the trace after reset
     - States
   * - message, ``CARRY_UNSERVED=false``
     - sync takes another die's pass
     - 21
     - 99,239
   * - message, ``DRAIN_BEFORE_EMPTY=false``
     - reader never on a slot under download
     - 11
     - 7,877
   * - message, ``FLUSH_TAKES_SYNCS=false``
     - granted passes are counted
     - 15
     - 24,155
   * - message, ``TABLE_COMPLETE=false``
     - band end for an empty slot has no row
     - 6
     - 475
   * - pipeline, ``DRAIN_BEFORE_EMPTY=false``
     - reader only on the rendering slot
     - 20
     - 164,474
   * - pipeline, ``APPLY_BUBBLE=false``
     - restart of the slot itself
     - 7
     - 10,882
   * - pipeline, ``ENTRY_CATCH_UP=false``
     - START sequence compare out of date
     - 5
     - 1,103

The pipeline replays find the same first errors with traces of the same
length as the model of e3fab19, which needed 686,646, 23,072 and 2,331 states
for them.

The two output files of each replay differ only in the run time of the
summary. At commit ee9e9aa, with the models of e3fab19,
``make model`` passed in 6 min 51 s (message 759,304 states, pipeline
3,479,206 states in 216.5 s), and six replays gave identical traces twice on
one thread. The seventh, ``ENTRY_CATCH_UP=false``, still ran once on the
default threads there; it replays on one thread twice from the next commit,
whose run of it alone gave identical traces of 2,331 states. At commit 6c10384, whose pipeline model has the ignored sync of
render enable, ``make model`` passed again in 5 min 38 s. Every replay gave
the same first error twice, the message replays with the states above, and
the pipeline replays with 21 steps and 629,445 states (``DRAIN_BEFORE_EMPTY``)
and 7 steps and 9,821 states (``APPLY_BUBBLE``). The full pipeline check took
178.1 s on two threads for 3,195,588 states. The comparison was seen to fail on a replay that is not
deterministic. ``run.py model/murphi/message.m --set TABLE_COMPLETE=false
--expect-error "band end" --threads 2 --repeat 10``, run three times at commit
c15e75b, failed each time at the second run. In the last of them both runs
found "band end for an empty slot has no row", the first with a trace of 16
steps and the second with 7.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Case
     - Replay
     - What the model found, and what the case checks
   * - late_stripe_covered
     - message, ``CARRY_UNSERVED=false``
     - Three syncs pass before stripe 0 (one die) is loaded. Its start clears
       the unserved count of 3, so stripe 1 starts with both passes and the
       fourth sync, which belongs to stripe 2, takes stripe 1's pass. The case
       holds the first download back for three syncs and checks that stripe 0
       goes straight to empty, SYNC_UNSERVED reads 2 and then 0, and stripe 1
       starts with no pass.
   * - finished_slot_still_read
     - message and pipeline, ``DRAIN_BEFORE_EMPTY=false``
     - A faulted sync uses the slot's last pass while the stripe reader is
       still reading it. The slot empties at once, and the next download
       writes into it under the reader. The case starts a download into that
       slot right after the last sync and checks that its frames get
       ``BUSY`` until the pass is read, and that the die is exact.
   * - served_sync_across_flush
     - message, ``FLUSH_TAKES_SYNCS=false``
     - A render reset flush ends before the event of a served sync arrives.
       The pass is granted again, and ``slot_manager`` then counts fewer
       granted passes than the lanes hold, so a later die can carry another
       die's pass, or at a swath switch another stripe. The case resets
       ``render`` right after a served sync and checks the pass numbers and
       stripes of the following dies.
   * - band_end_lost_data
     - message, ``TABLE_COMPLETE=false``
     - The band data frames are lost and the band end finds its slot empty,
       for which the table had no row. The case drops the first data frame
       of a stripe and checks ``NOSLOT`` for the rest and the band end, with
       no slot state changed.
   * - entry_catch_up
     - pipeline, ``ENTRY_CATCH_UP=false``
     - The START of a band data frame waits in the entry register while the
       previous frame's append is applied, and is taken in the next clock
       with a sequence compare made against the old load_seq. The frame is
       aborted with ``SEQ``. The case starts a download right after an
       ``sdram`` reset, so that its frames queue in the FIFO behind the
       SDRAM initialization and meet back to back, and checks ``OK`` and an
       exact die.
   * - duplicate_start
     - pipeline, ``APPLY_BUBBLE=false``
     - A band data frame with seq 0 is followed at once by a copy. The copy
       is decided in the clock that applies the first frame's outcome, sees
       the slot still empty, and starts the slot's download a second time.
       The case writes the two frames back to back into the FIFO and checks
       ``SEQ`` for the copy.

slot_manager out of context
---------------------------

The RTL was timed alone at commit 9566c47 with
``yosys -p "read_slang rtl/sdram/slot_manager.sv rtl/common/sync_bit.sv
rtl/common/reset_sync.sv --top slot_manager; synth_ecp5 -top slot_manager
-json slot_manager.json"`` and ``nextpnr-ecp5 --85k --package CABGA554
--speed 7 --out-of-context --json slot_manager.json --freq 178 --placer static
--seed N``. It takes 1,083 flip-flops and 1,599 LUTs and no block RAM or
multiplier.

====  ==========
Seed  Fmax
====  ==========
1     185.3 MHz
2     170.8 MHz
3     182.5 MHz
====  ==========

The aim is 178 MHz, a third above the 133.33 MHz clock. Seed 2 misses it by
4%, on a path of five LUTs from the entry decode through the frame outcome to
the slot bit of the pending status, 3.9 ns of its 5.9 ns in routing.

Stripe CRC
~~~~~~~~~~

The full place and route at commit c358c0c missed the ``sdram`` clock
(117.6 and 117.8 MHz on seeds 4 and 3 against 133.33 MHz). The worst path of
seed 4 ran from the read register of the ``rx`` → ``sdram`` FIFO through seven
LUTs into ``crc_data``, 8.51 ns. Nothing but the entry decode sat on ``data``
itself. The depth came from ``crc_step(32'd0, data)``, which ABC mapped as one
XOR network shared by the 32 CRC bits, 9 LUTs deep when the unit was
synthesized alone, with the word enable on top.

We now split the word's share of the CRC over two clocks. Each CRC bit depends
on 12 to 17 bits of the word. Its taps are cut into groups of four, and the
groups are registered (``crc_groups``, 127 of its 160 bits in use) with the
same enable as the hold register. In the next clock ``crc_data`` takes the
parity of at most five groups, so the FIFO word passes one or two LUTs and
``crc_data`` two. The fold into ``frame_crc`` follows one
clock later than before. A one-word frame can reach its outcome before that
fold, so the download stores ``crc_final`` (the running value with any pending
fold) into ``load_crc`` instead of ``frame_crc``. The CRC at COMMIT and the
band end check are unchanged, and no outcome moves by a clock. The pipeline
model leaves out the CRC values, so it did not change.

.. list-table:: slot_manager out of context at 178 MHz, ``flow/ooc.sh slot_manager 178 <dir> N``
   :header-rows: 1

   * - Seed
     - Before (commit 0971401)
     - After (commit 7609efc)
   * - 1
     - 185.3 MHz
     - 183.6 MHz
   * - 2
     - 170.8 MHz
     - 193.4 MHz
   * - 3
     - 182.5 MHz
     - 181.9 MHz
   * - LUT4, flip-flops
     - 933, 1,083
     - 996, 1,195

No worst path of the three seeds ends at a CRC register any more. They now
run through the frame outcome and pass decode into the status and abort
registers, 5.2 to 5.5 ns.

The one-word case was checked in a scratch Icarus testbench of the unit alone
(a one-word download, a two-frame download whose second frame has one word,
and two bad CRCs, on the unit before and after the change). With ``load_crc``
taken from ``frame_crc`` the first two fail with ``CRC``. That testbench is
not part of the repository.

``make tb-top`` gave 31 passes and one miss at both commits, and the miss is
the same (``reset_sdram`` reads SYNC_TOTAL as 1 and FAULT bit 6 set right
after the ``sdram`` reset, with the same check lines). ``make model`` passed at
7609efc with the state counts given in Results. At 0971401 it stopped in the
replay of ``TABLE_COMPLETE=false``, which found "band end out of sequence has
no row" first. The models do not read the RTL and were the same at both
commits, so the replay's first error most likely depends on which verifier
thread reaches an error first. The full design was placed and routed again at
1815450 and 8b19a92, where no worst sdram path ends at a CRC register
(``runs/``).
