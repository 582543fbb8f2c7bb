-- Escape protocol between the banks, the overflow unit and the DRAM overflow table.
-- Counters saturate at ESCAPED, which stands for 15, and reference counts stop at MAX_COUNT.

-- SIZES
const
  BANKS: 1;
  FRAMES: 2;
  ENTRIES: 1;
  QUEUE_DEPTH: 1;
  FIFO_DEPTH: 1;
  PENDING_LIMIT: 1;
  ESCAPED: 3;
  MAX_COUNT: 4;
  SLOTS: 2;                 -- fabric places, one per entry and generation
  GENERATIONS: 2;
  RESETS: 1;
  KEY_LAST: 8191;           -- above every message key

type
  frame_t: 0..FRAMES-1;
  bank_t: 0..BANKS-1;
  entry_t: 0..ENTRIES-1;
  count_t: 0..MAX_COUNT;
  counter_t: 0..ESCAPED;
  gen_t: 0..GENERATIONS-1;
  pending_t: 0..PENDING_LIMIT;
  delta_t: -PENDING_LIMIT..PENDING_LIMIT;
  slot_t: 0..SLOTS-1;
  stage_t: 0..2;            -- write, reduce, compare (oldest first)

  opcode_t: enum { INC, DEC, SHARE };
  escape_kind_t: enum { INIT, ADD_INC, ADD_DEC };
  entry_state_t: enum { FREE, SEND, OUTSTANDING, DUE, RELEASE_PENDING, RELEASE_SENT, DRAINING };
  message_state_t: enum { EMPTY, REQUEST, RESPONSE };

  -- rejected marks an update that the reference counts as an error, kept for checking only
  update_t: record
    frame: frame_t;
    op: opcode_t;
    rejected: boolean;
  end;

  escape_t: record
    frame: frame_t;
    kind: escape_kind_t;
    dead: boolean;
    rejected: boolean;
  end;

  entry_rec_t: record
    state: entry_state_t;
    frame: frame_t;
    first: escape_kind_t;   -- request of a SEND entry
    known: count_t;         -- DRAM count of a DUE entry
    incs: pending_t;
    decs: pending_t;
    drain: 0..3;            -- searches still to finish on a DRAINING entry
    inc_errors: pending_t;  -- pending ops whose reference outcome is an error
    dec_errors: pending_t;
  end;

  search_t: record
    valid: boolean;
    op: escape_t;
    old: boolean;           -- in the search when its bank took the RELEASE
    match: array [entry_t] of boolean;
    allocate: boolean;
    target: entry_t;
  end;

  request_t: record
    valid: boolean;
    frame: frame_t;
    init: boolean;
    delta: delta_t;
    gen: gen_t;
    entry: entry_t;
  end;

  message_t: record
    state: message_state_t;
    frame: frame_t;
    init: boolean;
    delta: delta_t;
    gen: gen_t;
    entry: entry_t;
    count: count_t;
  end;

  dram_t: record
    valid: boolean;
    count: count_t;
  end;

  reference_t: record
    count: count_t;
    escaped: boolean;
    owed_push: 0..2;
    awaiting_release: boolean;
  end;

-- STATE
var
  queue: array [bank_t] of array [0..QUEUE_DEPTH-1] of update_t;
  queue_count: array [bank_t] of 0..QUEUE_DEPTH;
  fifo: array [bank_t] of array [0..FIFO_DEPTH-1] of escape_t;
  fifo_count: array [bank_t] of 0..FIFO_DEPTH;
  slot: array [bank_t] of record valid: boolean; frame: frame_t; entry: entry_t; end;
  counter: array [frame_t] of counter_t;
  entries: array [entry_t] of entry_rec_t;
  stage: array [stage_t] of search_t;
  last_write: record valid: boolean; frame: frame_t; target: entry_t; end;
  request: request_t;
  fabric: array [slot_t] of message_t;
  dram: array [frame_t] of dram_t;
  generation: gen_t;
  resets: 0..RESETS;
  reference: array [frame_t] of reference_t;

-- HELPERS
function bank_of(f: frame_t): bank_t;
begin
  return f % BANKS;
end;

function live(s: entry_state_t): boolean;
begin
  return s = SEND | s = OUTSTANDING | s = DUE;
end;

function releasing(s: entry_state_t): boolean;
begin
  return s = RELEASE_PENDING | s = RELEASE_SENT;
end;

-- an old op still belongs to the entry whose RELEASE its bank has taken
function usable(e: entry_t; f: frame_t; old: boolean): boolean;
begin
  return entries[e].state != FREE & entries[e].frame = f
         & (live(entries[e].state) | releasing(entries[e].state)
            | (entries[e].state = DRAINING & old));
end;

procedure clear_stage(s: stage_t);
begin
  undefine stage[s];
  stage[s].valid := false;
end;

procedure free_entry(e: entry_t; var freed: array [entry_t] of boolean);
begin
  undefine entries[e];
  entries[e].state := FREE;
  freed[e] := true;
end;

procedure expect_error(rejected: boolean; counted: boolean);
begin
  assert rejected = counted "update outcome differs from the reference";
end;

procedure push_reclaim(f: frame_t);
begin
  assert reference[f].owed_push > 0 "frame pushed to reclaim without a count reaching zero";
  reference[f].owed_push := reference[f].owed_push - 1;
end;

-- dead and late escape ops are counted as errors of their own opcode on zero
procedure escape_error(op: escape_t);
begin
  assert op.kind != INIT "INIT discarded as an error";
  expect_error(op.rejected, true);
end;

function message_key(m: message_t): 0..KEY_LAST;
var key: 0..KEY_LAST;
begin
  if m.state = EMPTY then
    return KEY_LAST;
  end;
  key := 0;
  if m.state = RESPONSE then key := 1; end;
  key := key * FRAMES + m.frame;
  key := key * 2;
  if m.init then key := key + 1; end;
  key := key * (2 * PENDING_LIMIT + 1);
  if !isundefined(m.delta) then key := key + m.delta + PENDING_LIMIT; end;
  key := key * GENERATIONS + m.gen;
  key := key * ENTRIES + m.entry;
  key := key * (MAX_COUNT + 1);
  if !isundefined(m.count) then key := key + m.count; end;
  return key;
end;

-- the fabric is a set, so keep its slots sorted
procedure sort_fabric();
var spare: message_t;
begin
  for i: slot_t do
    for j := 0 to SLOTS - 2 do
      if message_key(fabric[j]) > message_key(fabric[j + 1]) then
        spare := fabric[j];
        fabric[j] := fabric[j + 1];
        fabric[j + 1] := spare;
      end;
    end;
  end;
end;

-- REFERENCE
-- the reference count in acceptance order, and whether each update must be an error
procedure reference_apply(var u: update_t);
begin
  alias r: reference[u.frame] do
    switch u.op
    case INC:
      u.rejected := r.count = 0;
      if !u.rejected then
        r.count := r.count + 1;
        if r.count = ESCAPED then
          r.escaped := true;
        end;
      end;
    case DEC:
      u.rejected := r.count = 0;
      if !u.rejected then
        r.count := r.count - 1;
        if r.count = 0 then
          r.owed_push := r.owed_push + 1;
          if r.escaped then
            r.awaiting_release := true;
          end;
          r.escaped := false;
        end;
      end;
    case SHARE:
      u.rejected := r.count != 0;
      if !u.rejected then
        r.count := 2;
      end;
    end;
  end;
end;

-- BANK
procedure escape_push(b: bank_t; u: update_t; kind: escape_kind_t);
begin
  alias x: fifo[b][fifo_count[b]] do
    x.frame := u.frame;
    x.kind := kind;
    x.dead := false;
    x.rejected := u.rejected;
  end;
  fifo_count[b] := fifo_count[b] + 1;
end;

procedure bank_update(b: bank_t);
var u: update_t;
    f: frame_t;
    c: counter_t;
begin
  u := queue[b][0];
  for i: 0..QUEUE_DEPTH-1 do
    if i + 1 < QUEUE_DEPTH then
      queue[b][i] := queue[b][i + 1];
    end;
  end;
  undefine queue[b][QUEUE_DEPTH - 1];
  queue_count[b] := queue_count[b] - 1;

  f := u.frame;
  c := counter[f];
  switch u.op
  case INC:
    if c = 0 then
      expect_error(u.rejected, true);
    elsif c = ESCAPED then
      escape_push(b, u, ADD_INC);
    elsif c = ESCAPED - 1 then
      expect_error(u.rejected, false);
      counter[f] := ESCAPED;
      escape_push(b, u, INIT);
    else
      expect_error(u.rejected, false);
      counter[f] := c + 1;
    end;
  case DEC:
    if c = 0 then
      expect_error(u.rejected, true);
    elsif c = ESCAPED then
      escape_push(b, u, ADD_DEC);
    else
      expect_error(u.rejected, false);
      counter[f] := c - 1;
      if c = 1 then
        push_reclaim(f);
      end;
    end;
  case SHARE:
    expect_error(u.rejected, c != 0);
    if c = 0 then
      counter[f] := 2;
    end;
  end;
end;

procedure bank_release(b: bank_t);
var f: frame_t;
    e: entry_t;
    searching: 0..3;
    freed: array [entry_t] of boolean;
begin
  f := slot[b].frame;
  e := slot[b].entry;
  undefine slot[b];
  slot[b].valid := false;
  assert counter[f] = ESCAPED "RELEASE on a counter that is not escaped";
  assert entries[e].state = RELEASE_SENT & entries[e].frame = f "RELEASE without its entry";

  counter[f] := 0;
  push_reclaim(f);
  reference[f].awaiting_release := false;

  for i := 0 to FIFO_DEPTH - 1 do
    if i < fifo_count[b] then
      if fifo[b][i].frame = f then
        fifo[b][i].dead := true;
      end;
    end;
  end;

  searching := 0;
  for s: stage_t do
    if stage[s].valid then
      if stage[s].op.frame = f then
        stage[s].old := true;
        searching := searching + 1;
      end;
    end;
  end;
  entries[e].state := DRAINING;
  entries[e].drain := searching;
  if searching = 0 then
    free_entry(e, freed);
  end;
end;

-- OVERFLOW UNIT
-- what the arbiter must know before a grant: the table and every op still in the search
function head_blocked(b: bank_t): boolean;
var h: escape_t;
    held: array [frame_t] of 0..2;         -- none, live, releasing
    frees: 0..ENTRIES;
    allocating: 0..3;
    incs: 0..PENDING_LIMIT + 3;
    decs: 0..PENDING_LIMIT + 3;
begin
  h := fifo[b][0];
  if h.dead then
    return false;
  end;

  for g: frame_t do
    held[g] := 0;
  end;
  frees := 0;
  incs := 0;
  decs := 0;
  for e: entry_t do
    if entries[e].state = FREE then
      frees := frees + 1;
    elsif live(entries[e].state) then
      held[entries[e].frame] := 1;
      if entries[e].frame = h.frame then
        incs := entries[e].incs;
        decs := entries[e].decs;
      end;
    elsif releasing(entries[e].state) then
      held[entries[e].frame] := 2;
    end;
  end;

  allocating := 0;
  for s: stage_t do
    if stage[s].valid then
      if !stage[s].old then
        alias g: stage[s].op.frame do
          if (s = 0 & stage[s].allocate) | (s != 0 & held[g] = 0) then
            allocating := allocating + 1;
            held[g] := 1;
          elsif held[g] = 1 & g = h.frame then
            if stage[s].op.kind = ADD_INC then incs := incs + 1; end;
            if stage[s].op.kind = ADD_DEC then decs := decs + 1; end;
          end;
        end;
      end;
    end;
  end;

  if held[h.frame] = 2 then
    return false;
  elsif held[h.frame] = 0 then
    return frees <= allocating;
  elsif h.kind = ADD_INC then
    return decs > 0 | incs >= PENDING_LIMIT;
  else
    return decs >= PENDING_LIMIT;
  end;
end;

procedure join(e: entry_t; op: escape_t);
begin
  alias t: entries[e] do
    assert op.kind != INIT "INIT found a live entry";
    if op.kind = ADD_INC then
      assert t.decs = 0 "INC joined behind a pending DEC";
      assert t.incs < PENDING_LIMIT "pending INC count past its limit";
      t.incs := t.incs + 1;
      if op.rejected then
        t.inc_errors := t.inc_errors + 1;
      end;
    elsif t.state = DUE & t.decs >= t.known + t.incs then
      expect_error(op.rejected, true);
    else
      assert t.decs < PENDING_LIMIT "pending DEC count past its limit";
      t.decs := t.decs + 1;
      if op.rejected then
        t.dec_errors := t.dec_errors + 1;
      end;
    end;
  end;
end;

procedure write_stage(var freed: array [entry_t] of boolean);
var e: entry_t;
begin
  alias w: stage[0] do
    e := w.target;
    if w.allocate then
      assert entries[e].state = FREE "allocation of an entry in use";
      undefine entries[e];
      entries[e].state := SEND;
      entries[e].frame := w.op.frame;
      entries[e].first := w.op.kind;
      entries[e].incs := 0;
      entries[e].decs := 0;
      entries[e].inc_errors := 0;
      entries[e].dec_errors := 0;
    else
      assert entries[e].state != FREE "search joined a freed entry";
      assert entries[e].frame = w.op.frame "search joined an entry of another frame";
      if live(entries[e].state) then
        join(e, w.op);
      else
        assert entries[e].state != DRAINING | w.old "new op joined a draining entry";
        escape_error(w.op);
        if entries[e].state = DRAINING then
          entries[e].drain := entries[e].drain - 1;
          if entries[e].drain = 0 then
            free_entry(e, freed);
          end;
        end;
      end;
    end;
  end;
end;

procedure take_response(r: slot_t; var freed: array [entry_t] of boolean);
var m: message_t;
    e: entry_t;
    avail: 0..MAX_COUNT + PENDING_LIMIT;
    errors: 0..PENDING_LIMIT;
    delta: delta_t;
begin
  m := fabric[r];
  undefine fabric[r];
  fabric[r].state := EMPTY;
  if m.gen = generation then
    e := m.entry;
    alias t: entries[e] do
      assert t.state = OUTSTANDING & t.frame = m.frame "response for an entry that is not outstanding";
      if m.count = 0 then
        assert t.inc_errors = t.incs & t.dec_errors = t.decs "ops pending on a zero count are not all errors";
        t.state := RELEASE_PENDING;
        undefine t.incs;
        undefine t.decs;
        undefine t.inc_errors;
        undefine t.dec_errors;
      elsif t.incs = 0 & t.decs = 0 then
        free_entry(e, freed);
      else
        avail := m.count + t.incs;
        if t.decs > avail then
          errors := t.decs - avail;
          delta := t.incs - avail;
        else
          errors := 0;
          delta := t.incs - t.decs;
        end;
        assert t.inc_errors = 0 & t.dec_errors = errors "errors on a response differ from the reference";
        if delta = 0 then
          free_entry(e, freed);
        else
          t.state := DUE;
          t.known := m.count;
          if delta > 0 then
            t.incs := delta;
            t.decs := 0;
          else
            t.incs := 0;
            t.decs := -delta;
          end;
          t.inc_errors := 0;
          t.dec_errors := 0;
        end;
      end;
    end;
  end;
end;

-- due entries go ahead of new ones, and an entry waits a cycle after it becomes due
procedure load_request(var before: array [entry_t] of entry_rec_t;
                       var freed: array [entry_t] of boolean);
var chosen: 0..ENTRIES;
    delta: delta_t;
begin
  chosen := ENTRIES;
  for e: entry_t do
    if chosen = ENTRIES & entries[e].state = DUE & before[e].state = DUE then
      chosen := e;
    end;
  end;
  for e: entry_t do
    if chosen = ENTRIES & entries[e].state = SEND & before[e].state = SEND then
      chosen := e;
    end;
  end;
  if chosen < ENTRIES then
    alias t: entries[chosen] do
      if t.state = DUE then
        assert t.decs <= t.known + t.incs "due entry holds more DECs than its count";
        assert t.inc_errors = 0 & t.dec_errors = 0 "due entry holds an op that the reference rejects";
        delta := t.incs - t.decs;
        if delta = 0 then
          free_entry(chosen, freed);
        else
          request.valid := true;
          request.frame := t.frame;
          request.init := false;
          request.delta := delta;
          request.gen := generation;
          request.entry := chosen;
          t.state := OUTSTANDING;
          t.incs := 0;
          t.decs := 0;
          undefine t.known;
        end;
      else
        request.valid := true;
        request.frame := t.frame;
        request.init := t.first = INIT;
        if t.first = ADD_INC then
          request.delta := 1;
        elsif t.first = ADD_DEC then
          request.delta := -1;
        end;
        request.gen := generation;
        request.entry := chosen;
        t.state := OUTSTANDING;
        undefine t.first;
      end;
    end;
  end;
end;

procedure send_release();
var sent: boolean;
begin
  sent := false;
  for e: entry_t do
    if !sent & entries[e].state = RELEASE_PENDING then
      alias s: slot[bank_of(entries[e].frame)] do
        if !s.valid then
          s.valid := true;
          s.frame := entries[e].frame;
          s.entry := e;
          entries[e].state := RELEASE_SENT;
          sent := true;
        end;
      end;
    end;
  end;
end;

-- choose the entry for the op in reduction, from its registered match and the two ops ahead
procedure reduce_stage(var before: array [entry_t] of entry_rec_t;
                       var freed: array [entry_t] of boolean;
                       wrote_valid: boolean; wrote_frame: frame_t; wrote_target: entry_t;
                       var next: search_t);
var f: frame_t;
    found: boolean;
begin
  next := stage[1];
  undefine next.match;
  f := next.op.frame;
  found := false;

  if wrote_valid & wrote_frame = f then
    if !freed[wrote_target] & usable(wrote_target, f, next.old) then
      found := true;
      next.target := wrote_target;
    end;
  end;
  if !found & last_write.valid then
    if last_write.frame = f & !freed[last_write.target] & usable(last_write.target, f, next.old) then
      found := true;
      next.target := last_write.target;
    end;
  end;
  for e: entry_t do
    if !found & stage[1].match[e] & before[e].state != FREE & !freed[e] & usable(e, f, next.old) then
      found := true;
      next.target := e;
    end;
  end;

  if found then
    next.allocate := false;
  else
    assert !next.old "old op found no entry";
    -- an entry freed in this cycle can be taken at once, so a match that vanished always finds one
    for e: entry_t do
      if !found & entries[e].state = FREE then
        found := true;
        next.target := e;
      end;
    end;
    assert found "search miss found no free entry";
    next.allocate := true;
  end;
end;

procedure unit_cycle(grant: 0..BANKS; response: 0..SLOTS);
var before: array [entry_t] of entry_rec_t;
    freed: array [entry_t] of boolean;
    wrote_valid: boolean;
    wrote_frame: frame_t;
    wrote_target: entry_t;
    next_write: search_t;
    next_reduce: search_t;
    next_compare: search_t;
    h: escape_t;
begin
  before := entries;
  for e: entry_t do
    freed[e] := false;
  end;

  -- write stage
  wrote_valid := stage[0].valid;
  if wrote_valid then
    wrote_frame := stage[0].op.frame;
    wrote_target := stage[0].target;
    write_stage(freed);
  end;

  -- response, due request, release
  if response < SLOTS then
    take_response(response, freed);
  end;
  if !request.valid then
    load_request(before, freed);
  end;
  send_release();

  -- reduction
  undefine next_write;
  next_write.valid := false;
  if stage[1].valid then
    reduce_stage(before, freed, wrote_valid, wrote_frame, wrote_target, next_write);
  end;

  -- compare against the table as it stood at the start of the cycle
  undefine next_reduce;
  next_reduce.valid := false;
  if stage[2].valid then
    next_reduce := stage[2];
    for e: entry_t do
      next_reduce.match[e] := before[e].state != FREE & before[e].frame = stage[2].op.frame
                              & (live(before[e].state) | releasing(before[e].state)
                                 | (before[e].state = DRAINING & stage[2].old));
    end;
  end;

  -- grant
  undefine next_compare;
  next_compare.valid := false;
  if grant < BANKS then
    h := fifo[grant][0];
    for i: 0..FIFO_DEPTH-1 do
      if i + 1 < FIFO_DEPTH then
        fifo[grant][i] := fifo[grant][i + 1];
      end;
    end;
    undefine fifo[grant][FIFO_DEPTH - 1];
    fifo_count[grant] := fifo_count[grant] - 1;
    if h.dead then
      escape_error(h);
    else
      next_compare.valid := true;
      next_compare.op := h;
      next_compare.old := false;
    end;
  end;

  stage[0] := next_write;
  stage[1] := next_reduce;
  stage[2] := next_compare;
  undefine last_write;
  last_write.valid := wrote_valid;
  if wrote_valid then
    last_write.frame := wrote_frame;
    last_write.target := wrote_target;
  end;
end;

function unit_busy(): boolean;
begin
  return stage[0].valid | stage[1].valid | stage[2].valid | last_write.valid
         | (!request.valid & exists e: entry_t do entries[e].state = DUE | entries[e].state = SEND end)
         | (exists e: entry_t do entries[e].state = RELEASE_PENDING
                                 & !slot[bank_of(entries[e].frame)].valid end);
end;

-- MEMORY FABRIC
procedure perform(s: slot_t);
var sum: -PENDING_LIMIT..MAX_COUNT + PENDING_LIMIT;
    stale: boolean;
begin
  alias m: fabric[s] do
    stale := m.gen != generation;
    alias d: dram[m.frame] do
      if m.init then
        d.valid := true;
        d.count := ESCAPED;
      elsif !d.valid then
        assert stale "ADD to a DRAM count that was never initialized";
      else
        sum := d.count + m.delta;
        if sum < 0 | sum > MAX_COUNT then
          assert stale "DRAM count left its range";
          undefine d.count;
          d.valid := false;
        else
          d.count := sum;
        end;
      end;
      m.state := RESPONSE;
      if d.valid then
        m.count := d.count;
      else
        m.count := 0;
      end;
    end;
  end;
end;

-- Everything that a core reset clears: queues, FIFOs, slots, counters, the reference, the table and the pipeline.
procedure clear_core();
begin
  for b: bank_t do
    undefine queue[b];
    queue_count[b] := 0;
    undefine fifo[b];
    fifo_count[b] := 0;
    undefine slot[b];
    slot[b].valid := false;
  end;
  for f: frame_t do
    counter[f] := 0;
    reference[f].count := 0;
    reference[f].escaped := false;
    reference[f].owed_push := 0;
    reference[f].awaiting_release := false;
  end;
  for e: entry_t do
    undefine entries[e];
    entries[e].state := FREE;
  end;
  for s: stage_t do
    clear_stage(s);
  end;
  undefine last_write;
  last_write.valid := false;
  undefine request;
  request.valid := false;
end;

-- RULES
startstate
begin
  clear_core();
  for f: frame_t do
    undefine dram[f];
    dram[f].valid := false;
  end;
  for s: slot_t do
    undefine fabric[s];
    fabric[s].state := EMPTY;
  end;
  generation := 0;
  resets := 0;
end;

ruleset f: frame_t; op: opcode_t do
  -- errors on a plain zero or a plain count never reach the overflow unit, so they are left out
  rule "accept update"
    queue_count[bank_of(f)] < QUEUE_DEPTH
    & (op = SHARE -> (reference[f].count = 0 & !reference[f].awaiting_release))
    & (op = INC -> (reference[f].count < MAX_COUNT & (reference[f].count > 0 | reference[f].awaiting_release)))
    & (op = DEC -> (reference[f].count > 0 | reference[f].awaiting_release))
  ==>
  var u: update_t;
      b: bank_t;
  begin
    b := bank_of(f);
    u.frame := f;
    u.op := op;
    reference_apply(u);
    queue[b][queue_count[b]] := u;
    queue_count[b] := queue_count[b] + 1;
  end;
end;

ruleset b: bank_t do
  rule "bank takes RELEASE"
    slot[b].valid
  ==>
  begin
    bank_release(b);
  end;

  -- the read stop: at this level one update is in flight, so one free FIFO place is enough
  rule "bank update"
    !slot[b].valid & queue_count[b] > 0 & fifo_count[b] < FIFO_DEPTH
  ==>
  begin
    bank_update(b);
  end;
end;

ruleset g: 0..BANKS; r: 0..SLOTS do
  rule "overflow unit cycle"
    (g = BANKS | (fifo_count[g] > 0 & !head_blocked(g)))
    & (r = SLOTS | fabric[r].state = RESPONSE)
    & (g < BANKS | r < SLOTS | unit_busy())
  ==>
  begin
    unit_cycle(g, r);
    sort_fabric();
  end;
end;

-- the fabric performs every request accepted before a core reset ahead of any accepted after it
rule "fabric accepts request"
  request.valid
  & (exists s: slot_t do fabric[s].state = EMPTY end)
  & !(exists s: slot_t do fabric[s].state = REQUEST & fabric[s].gen != generation end)
==>
var placed: boolean;
begin
  placed := false;
  for s: slot_t do
    if !placed & fabric[s].state = EMPTY then
      fabric[s].state := REQUEST;
      fabric[s].frame := request.frame;
      fabric[s].init := request.init;
      if !request.init then
        fabric[s].delta := request.delta;
      end;
      fabric[s].gen := request.gen;
      fabric[s].entry := request.entry;
      placed := true;
    end;
  end;
  undefine request;
  request.valid := false;
  sort_fabric();
end;

ruleset s: slot_t do
  rule "fabric performs request"
    fabric[s].state = REQUEST
  ==>
  begin
    perform(s);
    sort_fabric();
  end;
end;

-- the DRAM table and the fabric keep their contents across a core reset
rule "core reset"
  resets < RESETS
==>
begin
  clear_core();
  generation := (generation + 1) % GENERATIONS;
  resets := resets + 1;
end;

-- PROPERTIES
function frame_quiet(f: frame_t): boolean;
begin
  return !(exists i: 0..QUEUE_DEPTH-1 do i < queue_count[bank_of(f)] & queue[bank_of(f)][i].frame = f end)
         & !(exists i: 0..FIFO_DEPTH-1 do i < fifo_count[bank_of(f)] & fifo[bank_of(f)][i].frame = f end)
         & !(exists s: stage_t do stage[s].valid & stage[s].op.frame = f end)
         & !(exists e: entry_t do entries[e].state != FREE & entries[e].frame = f end)
         & !(request.valid & request.frame = f)
         & !(exists s: slot_t do fabric[s].state != EMPTY & fabric[s].gen = generation & fabric[s].frame = f end);
end;

invariant "quiet frame holds its reference count"
  forall f: frame_t do
    frame_quiet(f) ->
      (reference[f].owed_push = 0
       & (reference[f].escaped -> (counter[f] = ESCAPED & dram[f].valid & dram[f].count = reference[f].count))
       & (!reference[f].escaped -> counter[f] = reference[f].count))
  end;

invariant "one entry owns a frame"
  forall f: frame_t do
    forall e: entry_t do
      forall e2: entry_t do
        (e != e2 & entries[e].state != FREE & entries[e].state != DRAINING & entries[e].frame = f
         & entries[e2].state != FREE & entries[e2].state != DRAINING & entries[e2].frame = f) -> false
      end
    end
  end;

invariant "an entry only for an escaped counter"
  forall e: entry_t do
    (live(entries[e].state) | releasing(entries[e].state)) -> counter[entries[e].frame] = ESCAPED
  end;

invariant "one message per outstanding tag"
  forall e: entry_t do
    (entries[e].state = OUTSTANDING ->
       (request.valid & request.gen = generation & request.entry = e)
       | (exists s: slot_t do fabric[s].state != EMPTY & fabric[s].gen = generation & fabric[s].entry = e end))
    & !((request.valid & request.gen = generation & request.entry = e)
        & (exists s: slot_t do fabric[s].state != EMPTY & fabric[s].gen = generation & fabric[s].entry = e end))
  end;
