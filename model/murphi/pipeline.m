-- slot_manager receive pipeline and pass control, one rule firing per clock.

const
  SLOT_WORDS: 2;                -- payload words that fit one slot
  CHUNK_WORDS: 2;               -- write chunk, closed at each multiple
  FRAME_WORDS: 2;               -- most payload words in a band data frame
  MAX_SEQ: 1;
  GHOSTS: 2;                    -- frame labels, reused in turn
  DIES: 1;
  MAX_UNSERVED: 1;
  HELD: 2;                      -- clocks that a link reset lasts

  -- Settled rules, false replays their counterexamples (see doc/protocol.rst).
  DRAIN_BEFORE_EMPTY: true;
  APPLY_BUBBLE: true;           -- no entry is taken while an outcome is applied
  ENTRY_CATCH_UP: true;         -- nor in the clock after

type
  slot_t: 0..1;
  seq_t: 0..MAX_SEQ;
  load_seq_t: 0..MAX_SEQ+1;
  address_t: 0..SLOT_WORDS;
  word_t: 0..SLOT_WORDS-1;
  index_t: 0..FRAME_WORDS-1;
  count_t: 0..FRAME_WORDS;
  ghost_t: 0..GHOSTS-1;
  dies_t: 0..DIES;
  unserved_t: 0..MAX_UNSERVED;
  held_t: 0..HELD;

  slot_state_t: enum { EMPTY, LOADING, VALID, RENDERING };
  kind_t: enum { K_START, K_STRIPE, K_WORD, K_COMMIT, K_DROP };
  phase_t: enum { P_IDLE, P_HEAD, P_BODY };
  action_t: enum { A_IGNORE, A_NOSLOT, A_BUSY, A_SEQ, A_APPEND, A_NEWLOAD, A_ENDCHECK };
  source_t: enum { G_IDLE, G_STRIPE, G_BODY };
  pass_op_t: enum { OP_NONE, OP_SYNC, OP_COMMAND, OP_START, OP_FINISH, OP_GRANT };
  event_t: enum { E_NONE, E_SERVED, E_FAULTED, E_IGNORED, E_REQUEST, E_ABORT, E_RELEASE0,
                  E_LINK_RESET, E_FLUSH, E_READER_DONE };

  tag_t: record                 -- which frame and word a payload word came from
    ghost: ghost_t;
    index: index_t;
  end;

  entry_t: record
    kind: kind_t;
    band_end: boolean;          -- START: type 0x02
    slot: slot_t;               -- START
    seq: seq_t;                 -- START
    tag: tag_t;                 -- WORD of a band data frame
    counts_ok: boolean;         -- WORD of a band end, counts and CRC match
    descriptor_ok: boolean;     -- WORD of a band end
  end;

  write_t: record
    slot: slot_t;
    address: word_t;
    tag: tag_t;
    last: boolean;
  end;

var
  -- mac_rx, FROM WHICH THE FIFO HEAD COMES
  source: source_t;
  source_end: boolean;
  source_words: count_t;
  source_ghost: ghost_t;
  link_reset: held_t;           -- clocks left

  -- FRAME IN FLIGHT
  phase: phase_t;
  action: action_t;
  frame_slot: slot_t;
  frame_address: address_t;
  frame_words: count_t;
  frame_killed: boolean;
  frame_oversize: boolean;
  end_good: boolean;
  frame_tags: array [index_t] of tag_t;

  -- WRITE PATH
  rx_open: boolean;
  hold_valid: boolean;
  hold: write_t;
  hold_close: boolean;
  wr_valid: boolean;
  out: write_t;

  -- OUTCOMES APPLIED IN THE NEXT CLOCK
  apply_abort: boolean;
  apply_abort_slot: slot_t;
  apply_validate: boolean;
  apply_newload: boolean;
  apply_append: boolean;
  apply_slot: slot_t;           -- frame_slot, held through the applying clock
  apply_words: address_t;       -- frame_address, held through the applying clock

  -- DOWNLOAD
  load_active: boolean;
  load_slot: slot_t;
  load_seq: load_seq_t;
  seq_compared: load_seq_t;     -- load_seq of the last clock, used by the entry register
  load_words: address_t;
  abort_pending: boolean;

  -- SLOTS
  slot_state: array [slot_t] of slot_state_t;

  -- PASS CONTROL
  pass_op: pass_op_t;
  pass_settling: boolean;
  passes_zero: boolean;
  grant_room: boolean;
  valid_seen: array [slot_t] of boolean;
  op_served: boolean;
  op_ignored: boolean;
  op_slot: slot_t;
  op_release: array [slot_t] of boolean;
  op_counts: boolean;
  op_covered: boolean;
  op_passes_left: dies_t;
  op_unserved_left: unserved_t;
  rendering: boolean;
  render_slot: slot_t;
  passes: dies_t;
  outstanding: dies_t;
  unserved: unserved_t;
  sync_pending: boolean;
  sync_served: boolean;
  sync_ignored: boolean;        -- rendering disabled in the packer
  request_pending: boolean;
  release_pending: array [slot_t] of boolean;
  flush: boolean;
  flush_pending: boolean;
  read_start: boolean;
  read_started: boolean;
  read_busy: boolean;
  read_slot: slot_t;

  -- SDRAM AND REFERENCE
  chunk_open: boolean;
  chunk_next: address_t;
  chunk_slot: slot_t;
  memory: array [slot_t] of array [word_t] of tag_t;
  reference: array [slot_t] of array [word_t] of tag_t;

-- SDRAM WRITE PORT
-- The controller takes wr_addr with the first word of a chunk and counts on
-- from there, so every later word of a chunk must follow its predecessor.
procedure sdram_takes(w: write_t);
begin
  assert slot_state[w.slot] = LOADING | slot_state[w.slot] = EMPTY "write into a valid or rendering slot";
  assert !((read_started | read_busy) & read_slot = w.slot) "write into a slot being read";
  if chunk_open then
    assert w.slot = chunk_slot & w.address = chunk_next "chunk not contiguous";
  end;
  assert w.last | (w.address + 1) % CHUNK_WORDS != 0 "chunk runs past its boundary";
  -- A word for an empty slot that no new download is filling is left over
  -- from an aborted frame. It is not kept, since the next download of that
  -- slot starts only after every earlier write has landed.
  if slot_state[w.slot] = LOADING |
     (phase != P_IDLE & action = A_NEWLOAD & frame_slot = w.slot) |
     (apply_newload & apply_slot = w.slot) then
    memory[w.slot][w.address] := w.tag;
  end;
  if w.last then
    chunk_open := false;
    undefine chunk_slot;
    undefine chunk_next;
  else
    chunk_open := true;
    chunk_slot := w.slot;
    chunk_next := w.address + 1;
  end;
end;

procedure rotate(var t: tag_t);
begin
  if !isundefined(t.ghost) then
    t.ghost := (t.ghost + GHOSTS - source_ghost) % GHOSTS;
  end;
end;

procedure clear_frame();
begin
  phase := P_IDLE;
  action := A_IGNORE;
  undefine frame_slot;
  undefine frame_address;
  undefine frame_words;
  frame_killed := false;
  frame_oversize := false;
  end_good := false;
  undefine frame_tags;
end;

-- START
startstate "reset"
begin
  source := G_IDLE;
  undefine source_end;
  undefine source_words;
  source_ghost := 0;
  link_reset := 0;

  clear_frame();

  rx_open := true;
  hold_valid := false;
  undefine hold;
  hold_close := false;
  wr_valid := false;
  undefine out;

  apply_abort := false;
  undefine apply_abort_slot;
  apply_validate := false;
  apply_newload := false;
  apply_append := false;
  undefine apply_slot;
  undefine apply_words;

  load_active := false;
  undefine load_slot;
  undefine load_seq;
  undefine seq_compared;
  undefine load_words;
  abort_pending := false;

  for s: slot_t do
    slot_state[s] := EMPTY;
    release_pending[s] := false;
    valid_seen[s] := false;
  end;

  pass_op := OP_NONE;
  pass_settling := false;
  passes_zero := true;
  grant_room := false;
  undefine op_served;
  undefine op_ignored;
  undefine op_slot;
  undefine op_release;
  undefine op_counts;
  undefine op_covered;
  undefine op_passes_left;
  undefine op_unserved_left;
  rendering := false;
  render_slot := 0;
  passes := 0;
  outstanding := 0;
  unserved := 0;
  sync_pending := false;
  sync_served := false;
  sync_ignored := false;
  request_pending := false;
  flush := false;
  flush_pending := false;
  read_start := false;
  read_started := false;
  read_busy := false;
  undefine read_slot;

  chunk_open := false;
  undefine chunk_next;
  undefine chunk_slot;
  undefine memory;
  undefine reference;
end;

-- mac_rx
-- The entry that mac_rx writes next, with its source advanced past it.
function next_entry(pick: 0..9): entry_t;
var e: entry_t;
begin
  undefine e;
  switch source
  case G_IDLE:
    if pick <= 8 then
      e.kind := K_START;
      e.band_end := pick > 4;
      e.slot := ((pick - 1) / 2) % 2;
      e.seq := (pick - 1) % 2;
      source := G_STRIPE;
      source_end := e.band_end;
      source_words := 0;
      if !e.band_end then source_ghost := (source_ghost + 1) % GHOSTS; end;
    else
      e.kind := K_DROP;
    end;
  case G_STRIPE:
    e.kind := K_STRIPE;
    source := G_BODY;
  case G_BODY:
    if pick = 1 then
      e.kind := K_WORD;
      e.tag.ghost := source_ghost;
      e.tag.index := source_words;
      source_words := source_words + 1;
    elsif pick = 2 then
      e.kind := K_COMMIT;
    elsif pick = 3 then
      e.kind := K_DROP;
    else
      -- the band end's fields either match the download or not
      e.kind := K_WORD;
      e.counts_ok := pick != 5;
      e.descriptor_ok := pick != 6;
      source_words := source_words + 1;
    end;
    if pick = 2 | pick = 3 then
      source := G_IDLE;
      undefine source_end;
      undefine source_words;
    end;
  end;
  return e;
end;

-- CLOCK
-- One firing is one sdram clock. The rulesets pick this clock's inputs: the
-- FIFO head (pick 0 for an empty FIFO), one event from another domain, and
-- the write port's ready. The head is what mac_rx writes next, and since its
-- content is seen only when it is taken, it is picked in that clock. Every
-- register is computed from the values that it had at the start of the clock.
ruleset pick: 0..9; event: event_t; wr_ready: boolean do
rule "clock"
  (pick = 0 |
   (link_reset = 0 &
    ((source = G_IDLE & pick <= 9) |
     (source = G_STRIPE & pick = 1) |
     (source = G_BODY & !source_end & pick <= 3 & (pick != 1 | source_words < FRAME_WORDS)) |
     (source = G_BODY & source_end & (pick = 3 | (pick = 2 & source_words = 1) |
                                      (pick >= 4 & pick <= 6 & source_words = 0)))))) &
  -- A sync, a request or a release comes only while the pass control is
  -- idle, because in the design they are at least ten clocks apart.
  ((event != E_SERVED & event != E_FAULTED & event != E_IGNORED & event != E_REQUEST &
    event != E_RELEASE0) |
   (pass_op = OP_NONE & !pass_settling & !sync_pending & !request_pending &
    !release_pending[0] & !release_pending[1] & !flush)) &
  (event != E_ABORT | (!abort_pending & load_active)) &
  (event != E_FLUSH | !flush) &
  (event != E_LINK_RESET | link_reset = 0) &
  (event != E_READER_DONE | read_busy) &
  (!wr_ready | wr_valid)
==>
var
  accept, applying, link_now, flushing, reading, pass_hold, deciding: boolean;
  emit_now, hold_close_next, frame_ending, closing: boolean;
  abort_now, validate_now, newload_now, append_now: boolean;
  command_abort, link_abort: boolean;
  abort_slot: slot_t;
  e: entry_t;
  start_action: action_t;
  emit: write_t;
  statuses: 0..3;
  old_state: array [slot_t] of slot_state_t;
  download_wrote: array [slot_t] of boolean;
  choice, old_op: pass_op_t;
  zero_view, room_view, old_read_start: boolean;
  seen_view: array [slot_t] of boolean;
  seq_before: load_seq_t;
begin
  if isundefined(load_seq) then undefine seq_before; else seq_before := load_seq; end;
  for s: slot_t do
    old_state[s] := slot_state[s];
    download_wrote[s] := false;
    seen_view[s] := slot_state[s] = VALID;
  end;
  statuses := 0;
  abort_now := false;
  validate_now := false;
  newload_now := false;
  append_now := false;
  emit_now := false;
  frame_ending := false;
  undefine emit;
  undefine start_action;
  undefine abort_slot;

  applying := apply_abort | apply_validate | apply_newload | apply_append;
  link_now := link_reset > 0;
  flushing := flush;
  reading := read_started | read_busy;
  pass_hold := flushing | flush_pending;
  zero_view := passes = 0;
  room_view := passes > outstanding;
  old_op := pass_op;
  old_read_start := read_start;

  -- WRITE PORT
  if wr_valid & wr_ready then
    sdram_takes(out);
  end;

  -- ENTRY
  if APPLY_BUBBLE then
    accept := pick != 0 & rx_open & !link_now;
  else
    accept := pick != 0 & (rx_open | applying) & !link_now;
  end;
  command_abort := abort_pending & !accept & !link_now & !applying;
  link_abort := link_now & load_active & !applying;

  if accept then
    e := next_entry(pick);

    switch e.kind
    case K_START:
      assert phase = P_IDLE "START inside a frame";
      switch old_state[e.slot]
      case LOADING:
        assert load_active & load_slot = e.slot "loading slot without a download";
        -- the entry register compared the sequence with load_seq of the last clock
        assert !isundefined(seq_compared) & seq_compared = load_seq "START sequence compare out of date";
        if e.seq != load_seq then
          start_action := A_SEQ;
        elsif e.band_end then
          start_action := A_ENDCHECK;
        else
          start_action := A_APPEND;
        end;
      case EMPTY:
        if !e.band_end & e.seq = 0 then start_action := A_NEWLOAD; else start_action := A_NOSLOT; end;
      else
        start_action := A_BUSY;
      end;
      -- every earlier write has landed, so the slot's old words no longer matter
      if start_action = A_NEWLOAD then undefine memory[e.slot]; end;
      clear_frame();
      action := start_action;
      phase := P_HEAD;
      -- only a frame that writes needs its slot
      if start_action = A_APPEND | start_action = A_NEWLOAD then frame_slot := e.slot; end;
      frame_words := 0;

    case K_STRIPE:
      assert phase = P_HEAD "STRIPE out of place";
      phase := P_BODY;
      -- a killed frame writes nothing, so its start address does not matter
      if action = A_APPEND & !frame_killed then frame_address := load_words; else frame_address := 0; end;

    case K_WORD:
      assert phase = P_BODY "WORD out of place";
      if action = A_APPEND | action = A_NEWLOAD then
        assert !isundefined(e.tag.ghost) "band end word in a band data frame";
        frame_tags[frame_words] := e.tag;
        frame_words := frame_words + 1;
        if !frame_killed then
          if frame_address = SLOT_WORDS then
            frame_oversize := true;
          else
            if hold_valid then
              emit := hold;
              emit.last := (hold.address + 1) % CHUNK_WORDS = 0;
              emit_now := true;
            end;
            hold_valid := true;
            hold.slot := frame_slot;
            hold.address := frame_address;
            hold.tag := e.tag;
            hold.last := false;
            frame_address := frame_address + 1;
          end;
        end;
      elsif action = A_ENDCHECK & !frame_killed then
        end_good := frame_words = 0 & e.counts_ok & e.descriptor_ok;
        frame_words := frame_words + 1;
      end;

    else
      -- COMMIT and DROP close the write chunk and decide the outcome
      frame_ending := true;
      if hold_valid then
        emit := hold;
        emit.last := true;
        emit_now := true;
        hold_valid := false;
        undefine hold;
      end;

      if e.kind = K_COMMIT then
        assert phase = P_BODY "COMMIT out of place";
        switch action
        case A_NOSLOT, A_BUSY:
          statuses := statuses + 1;
        case A_SEQ:
          if !frame_killed & load_active then abort_now := true; statuses := statuses + 1; end;
        case A_APPEND:
          if frame_killed then
          elsif frame_oversize then
            abort_now := true;
            statuses := statuses + 1;
          else
            append_now := true;
            for i: index_t do
              if i < frame_words then
                reference[load_slot][load_words + i] := frame_tags[i];
              end;
            end;
          end;
        case A_NEWLOAD:
          assert !frame_oversize "new download past the slot end";
          if load_active then
            -- RESTART of the other slot's download
            assert load_slot != frame_slot "restart of the slot itself";
            abort_now := true;
            statuses := statuses + 1;
          end;
          newload_now := true;
          undefine reference[frame_slot];
          for i: index_t do
            if i < frame_words then reference[frame_slot][i] := frame_tags[i]; end;
          end;
        case A_ENDCHECK:
          if frame_killed then
          elsif frame_words = 1 & end_good then
            validate_now := true;
            statuses := statuses + 1;
          else
            abort_now := true;
            statuses := statuses + 1;
          end;
        else
        end;
      else
        if load_active then abort_now := true; statuses := statuses + 1; end;
      end;

      if newload_now | append_now then
        apply_slot := frame_slot;
        apply_words := frame_address;
      end;
      clear_frame();
    end;
  end;

  -- ABORTS FROM OUTSIDE THE FRAME
  -- A SLOT_CMD abort waits for a clock that takes no entry and applies no
  -- outcome, and so does the abort of a link reset.
  if link_abort then
    abort_now := true;
    statuses := statuses + 1;
  end;
  if command_abort then
    abort_pending := false;
    if load_active then abort_now := true; statuses := statuses + 1; end;
    -- a killed frame acts as an ignored one for the rest of its length
    if phase != P_IDLE & (action = A_APPEND | action = A_ENDCHECK | action = A_SEQ) then
      frame_killed := true;
      action := A_IGNORE;
      undefine frame_slot;
      frame_words := 0;
      undefine frame_tags;
      frame_oversize := false;
      end_good := false;
      if phase = P_BODY then frame_address := 0; end;
    end;
  end;
  if link_now then
    clear_frame();
  end;
  assert statuses <= 1 "two download outcomes in one clock";
  if abort_now then abort_slot := load_slot; end;

  -- WRITE REGISTER
  if hold_valid & hold_close & !wr_valid & !emit_now then
    emit := hold;
    emit.last := true;
    emit_now := true;
    hold_valid := false;
    undefine hold;
  end;
  hold_close_next := (hold_close | (link_now & hold_valid)) & !(hold_close & !wr_valid);
  if wr_valid & wr_ready then
    wr_valid := false;
    undefine out;
  end;
  if emit_now then
    assert !wr_valid "write port overrun";
    wr_valid := true;
    out := emit;
  end;
  hold_close := hold_close_next & hold_valid;
  -- rx_open closes on every frame end and abort, whether it has an outcome
  -- or not, and in the clock after an outcome is applied
  closing := frame_ending | link_abort | command_abort | (ENTRY_CATCH_UP & applying);
  assert closing | !(abort_now | validate_now | newload_now | append_now) "outcome with rx_open left open";
  rx_open := !wr_valid & !hold_close & !closing;

  -- OUTCOMES DECIDED IN THE LAST CLOCK
  if apply_abort then
    assert old_state[apply_abort_slot] = LOADING "abort of a slot that is not loading";
    slot_state[apply_abort_slot] := EMPTY;
    download_wrote[apply_abort_slot] := true;
    undefine reference[apply_abort_slot];
    undefine memory[apply_abort_slot];
    load_active := false;
    undefine load_slot;
    undefine load_seq;
    undefine load_words;
  end;
  if apply_validate then
    for a: word_t do
      if a < load_words then
        assert memory[load_slot][a] = reference[load_slot][a] "valid slot with other payload";
      end;
    end;
    slot_state[load_slot] := VALID;
    download_wrote[load_slot] := true;
    undefine reference[load_slot];
    undefine memory[load_slot];
    load_active := false;
    undefine load_slot;
    undefine load_seq;
    undefine load_words;
  end;
  if apply_newload then
    assert old_state[apply_slot] = EMPTY "new download into a busy slot";
    slot_state[apply_slot] := LOADING;
    download_wrote[apply_slot] := true;
    load_active := true;
    load_slot := apply_slot;
    load_seq := 1;
    load_words := apply_words;
  end;
  if apply_append then
    assert load_active "append without a download";
    load_seq := load_seq + 1;
    load_words := apply_words;
  end;
  if !(newload_now | append_now) then
    undefine apply_slot;
    undefine apply_words;
  end;
  apply_abort := abort_now;
  apply_validate := validate_now;
  apply_newload := newload_now;
  apply_append := append_now;
  if abort_now then apply_abort_slot := abort_slot; else undefine apply_abort_slot; end;

  -- PASS CONTROL, CHOICE
  deciding := old_op = OP_NONE & !pass_settling;
  choice := OP_NONE;
  if sync_pending then
    choice := OP_SYNC;
  elsif release_pending[0] | release_pending[1] then
    choice := OP_COMMAND;
  elsif !rendering & (valid_seen[0] | valid_seen[1]) then
    choice := OP_START;
  elsif rendering & passes_zero & !reading & !pass_hold then
    choice := OP_FINISH;
  elsif rendering & grant_room & request_pending & !reading & !pass_hold then
    choice := OP_GRANT;
  end;
  if !deciding then choice := OP_NONE; end;

  -- PASS CONTROL, THE EVENT CHOSEN IN THE LAST CLOCK
  read_start := false;
  if read_busy then read_started := false; end;
  switch old_op
  case OP_SYNC:
    -- a sync ignored while rendering is disabled is only counted
    if op_ignored then
    elsif op_counts then
      passes := passes - 1;
      if outstanding > 0 then outstanding := outstanding - 1; end;
      if !op_served & !flushing & !flush_pending then flush_pending := true; end;
      if passes = 0 & !DRAIN_BEFORE_EMPTY then
        assert !download_wrote[render_slot] "slot written by both sides in one clock";
        slot_state[render_slot] := EMPTY;
        rendering := false;
        render_slot := 0;
      end;
    elsif unserved < MAX_UNSERVED then
      unserved := unserved + 1;
    end;
  case OP_COMMAND:
    for s: slot_t do
      if op_release[s] then
        if old_state[s] = VALID then
          assert !download_wrote[s] "slot written by both sides in one clock";
          slot_state[s] := EMPTY;
        elsif rendering & render_slot = s then
          passes := outstanding;
        end;
      end;
    end;
  case OP_START:
    assert old_state[op_slot] = VALID "start of a slot that is not valid";
    assert !download_wrote[op_slot] "slot written by both sides in one clock";
    outstanding := 0;
    unserved := op_unserved_left;
    if op_covered then
      slot_state[op_slot] := EMPTY;
    else
      slot_state[op_slot] := RENDERING;
      rendering := true;
      render_slot := op_slot;
      passes := op_passes_left;
    end;
  case OP_FINISH:
    assert !download_wrote[render_slot] "slot written by both sides in one clock";
    assert outstanding = 0 "finished slot with a pass granted";
    slot_state[render_slot] := EMPTY;
    rendering := false;
    render_slot := 0;
  case OP_GRANT:
    assert passes > outstanding "grant past the slot's passes";
    outstanding := outstanding + 1;
    request_pending := false;
    read_start := !flushing;
    read_started := true;
    read_slot := render_slot;
  else
  end;

  -- the fields of the chosen event are read in this clock only
  if old_op != OP_NONE then
    undefine op_served;
    undefine op_ignored;
    undefine op_slot;
    undefine op_release;
    undefine op_counts;
    undefine op_covered;
    undefine op_passes_left;
    undefine op_unserved_left;
  end;

  if deciding then
    switch choice
    case OP_SYNC:
      op_served := sync_served;
      op_ignored := sync_ignored;
      op_counts := rendering & !passes_zero;
      sync_pending := false;
      sync_served := false;
      sync_ignored := false;
    case OP_COMMAND:
      for s: slot_t do
        op_release[s] := release_pending[s];
        release_pending[s] := false;
      end;
    case OP_START:
      if valid_seen[0] then op_slot := 0; else op_slot := 1; end;
      op_covered := unserved >= DIES;
      if unserved >= DIES then
        op_unserved_left := unserved - DIES;
        op_passes_left := 0;
      else
        op_unserved_left := 0;
        op_passes_left := DIES - unserved;
      end;
    else
    end;
  end;
  pass_settling := old_op != OP_NONE;
  pass_op := choice;

  -- a flush clears every granted pass and the reader
  if flushing then
    outstanding := 0;
    request_pending := false;
    read_started := false;
    read_start := false;
    read_busy := false;
    undefine read_slot;
    flush_pending := false;
  end;

  -- stripe_reader is busy from the clock after read_start
  if old_read_start & !flushing then read_busy := true; end;
  if !read_started & !read_busy & !read_start then undefine read_slot; end;

  -- registered views
  passes_zero := zero_view;
  grant_room := room_view;
  for s: slot_t do valid_seen[s] := seen_view[s]; end;
  if !rendering then render_slot := 0; end;

  if isundefined(seq_before) then undefine seq_compared; else seq_compared := seq_before; end;

  -- CANONICAL FORM
  -- A slot's memory is read only by the validation of the download that
  -- fills it, and ghost labels are only compared with one another. Dead
  -- memory is dropped and the labels are rotated so that the latest band data
  -- frame has label 0, which merges states that differ only there.
  for s: slot_t do
    if slot_state[s] != LOADING & !(phase != P_IDLE & action = A_NEWLOAD & frame_slot = s) &
       !(apply_newload & apply_slot = s) then
      undefine memory[s];
    end;
  end;
  if source_ghost != 0 then
    for s: slot_t do
      for a: word_t do
        rotate(memory[s][a]);
        rotate(reference[s][a]);
      end;
    end;
    for i: index_t do rotate(frame_tags[i]); end;
    if hold_valid then rotate(hold.tag); end;
    if wr_valid then rotate(out.tag); end;
    source_ghost := 0;
  end;

  -- HELD INPUTS
  if link_reset > 0 then link_reset := link_reset - 1; end;
  flush := false;

  -- EVENTS FROM OTHER DOMAINS, SEEN FROM THE NEXT CLOCK
  switch event
  case E_SERVED, E_FAULTED, E_IGNORED:
    sync_pending := true;
    sync_served := event = E_SERVED;
    sync_ignored := event = E_IGNORED;
  case E_REQUEST:
    request_pending := true;
  case E_ABORT:
    abort_pending := true;
  case E_RELEASE0:
    release_pending[0] := true;
  case E_LINK_RESET:
    -- the FIFO read side is in reset with the rx domain
    link_reset := HELD;
    source := G_IDLE;
    undefine source_end;
    undefine source_words;
  case E_FLUSH:
    -- A flush lasts four clocks or more. One clock is modelled, which only
    -- makes the registered grant view more cautious after it.
    flush := true;
  case E_READER_DONE:
    read_busy := false;
    if !read_started & !read_start then undefine read_slot; end;
  else
  end;

end;
end;

-- PROPERTIES
invariant "one download at a time"
  (load_active -> slot_state[load_slot] = LOADING) &
  forall s: slot_t do
    slot_state[s] = LOADING -> ((load_active & load_slot = s) | (apply_abort & apply_abort_slot = s))
  end;

invariant "rendering slot state"
  forall s: slot_t do slot_state[s] = RENDERING -> (rendering & render_slot = s) end;

invariant "reader only on the rendering slot"
  (read_start | read_started | read_busy) -> (rendering & read_slot = render_slot);

invariant "granted passes within the count"
  rendering -> outstanding <= passes;
