-- One counter bank, edge by edge: queue, single-port SRAM, forwarding, escape FIFO and RELEASE slot.
-- Counters saturate at ESCAPED, which stands for 15, and the overflow unit and sweeper are free-running.

-- SIZES
const
  FRAMES: 2;                -- one frame in each row
  QUEUE_DEPTH: 2;
  FIFO_DEPTH: 3;
  RECLAIM_DEPTH: 3;
  ESCAPED: 3;

type
  frame_t: 0..FRAMES-1;
  counter_t: 0..ESCAPED;
  opcode_t: enum { INC, DEC, SHARE, RELEASE };

  update_t: record
    frame: frame_t;
    op: opcode_t;
  end;

  -- expect is the row that the update must modify, for checking only
  stage_t: record
    valid: boolean;
    frame: frame_t;
    op: opcode_t;
    data: counter_t;
    expect: counter_t;
  end;

  row_reg_t: record
    valid: boolean;
    row: frame_t;
    data: counter_t;
  end;

  -- older_than_release marks an op issued before a RELEASE of its frame, kept for checking only
  escape_t: record
    frame: frame_t;
    dead: boolean;
    older_than_release: boolean;
  end;

-- STATE
var
  sram: array [frame_t] of counter_t;
  queue: array [0..QUEUE_DEPTH-1] of update_t;
  queue_count: 0..QUEUE_DEPTH;
  slot: record valid: boolean; frame: frame_t; end;
  read_stage: stage_t;      -- read captured by the SRAM
  data_stage: stage_t;      -- rd_q valid, modify in progress
  write_back: row_reg_t;    -- wb_q
  write_pending: boolean;
  written: row_reg_t;       -- row written at the last edge
  fifo: array [0..FIFO_DEPTH-1] of escape_t;
  fifo_count: 0..FIFO_DEPTH;
  reclaim_count: 0..RECLAIM_DEPTH;
  holding: boolean;         -- overflow unit grants nothing until the RELEASE is done

  -- reference holds the SRAM as it is after every update already read, in read order
  reference: array [frame_t] of counter_t;
  escaped_done: array [frame_t] of boolean;
  releasing: array [frame_t] of boolean;

-- HELPERS
function in_flight(): 0..2;
var n: 0..2;
begin
  n := 0;
  if read_stage.valid then n := n + 1; end;
  if data_stage.valid then n := n + 1; end;
  return n;
end;

procedure push_escape(f: frame_t);
begin
  assert fifo_count < FIFO_DEPTH "escape op lost at the modify stage";
  fifo[fifo_count].frame := f;
  fifo[fifo_count].dead := false;
  fifo[fifo_count].older_than_release := releasing[f];
  fifo_count := fifo_count + 1;
end;

procedure push_reclaim();
begin
  assert reclaim_count < RECLAIM_DEPTH "reclaim push lost at the modify stage";
  reclaim_count := reclaim_count + 1;
end;

-- the bank's own rule for one counter, used by the pipeline and by the reference
procedure modify(f: frame_t; op: opcode_t; var data: counter_t; pushing: boolean);
var c: counter_t;
begin
  c := data;
  switch op
  case INC:
    if c = ESCAPED then
      if pushing then push_escape(f); end;
    elsif c = ESCAPED - 1 then
      data := ESCAPED;
      if pushing then
        push_escape(f);
        escaped_done[f] := true;
      end;
    elsif c > 0 then
      data := c + 1;
    end;
  case DEC:
    if c = ESCAPED then
      if pushing then push_escape(f); end;
    elsif c > 0 then
      data := c - 1;
      if c = 1 & pushing then push_reclaim(); end;
    end;
  case SHARE:
    if c = 0 then
      data := 2;
    end;
  case RELEASE:
    assert c = ESCAPED "RELEASE on a counter that is not escaped";
    data := 0;
    if pushing then
      push_reclaim();
      for i: 0..FIFO_DEPTH-1 do
        if i < fifo_count then
          if fifo[i].frame = f then
            fifo[i].dead := true;
          end;
        end;
      end;
      escaped_done[f] := false;
      releasing[f] := false;
      holding := false;
    end;
  end;
end;

procedure issue(u: update_t);
var r: frame_t;
begin
  r := u.frame;
  read_stage.valid := true;
  read_stage.frame := u.frame;
  read_stage.op := u.op;
  read_stage.data := sram[r];
  read_stage.expect := reference[r];
  modify(u.frame, u.op, reference[r], false);
end;

-- EDGE
procedure edge(lane: 0..FRAMES * 3; pop: boolean; sweep: boolean; release: 0..FRAMES; hold: boolean);
var port_busy: boolean;
    last_write_back: row_reg_t;
    last_written: row_reg_t;
    source: counter_t;
    u: update_t;
    f: frame_t;
begin
  last_write_back := write_back;
  last_written := written;

  -- write stage, which wins the port
  port_busy := write_pending;
  undefine written;
  written.valid := false;
  if write_pending then
    sram[write_back.row] := write_back.data;
    written := write_back;
    write_pending := false;
  end;

  -- modify the youngest of wb_q and the row written since the read, else rd_q
  if data_stage.valid then
    f := data_stage.frame;
    source := data_stage.data;
    if last_written.valid & last_written.row = f then
      source := last_written.data;
    end;
    if last_write_back.valid & last_write_back.row = f then
      source := last_write_back.data;
    end;
    assert source = data_stage.expect "modify stage works on a stale row";
    write_back.valid := true;
    write_back.row := f;
    write_back.data := source;
    modify(f, data_stage.op, write_back.data, true);
    write_pending := write_back.data != source;
  end;

  -- rd_q
  data_stage := read_stage;
  undefine read_stage;
  read_stage.valid := false;

  -- read the RELEASE first, exempt from the escape FIFO stop, else the queue head with room for all in flight
  if !port_busy then
    if slot.valid & RECLAIM_DEPTH - reclaim_count > in_flight() then
      f := slot.frame;
      for i: 0..FIFO_DEPTH-1 do
        if i < fifo_count then
          if fifo[i].frame = f then
            fifo[i].older_than_release := true;
          end;
        end;
      end;
      u.frame := f;
      u.op := RELEASE;
      undefine slot;
      slot.valid := false;
      issue(u);
    elsif queue_count > 0
          & FIFO_DEPTH - fifo_count > in_flight()
          & RECLAIM_DEPTH - reclaim_count > in_flight() then
      u := queue[0];
      for i: 0..QUEUE_DEPTH-1 do
        if i + 1 < QUEUE_DEPTH then
          queue[i] := queue[i + 1];
        end;
      end;
      undefine queue[QUEUE_DEPTH - 1];
      queue_count := queue_count - 1;
      issue(u);
    end;
  end;

  -- queue write, one lane per edge
  if lane < FRAMES * 3 then
    queue[queue_count].frame := lane / 3;
    if lane % 3 = 0 then
      queue[queue_count].op := INC;
    elsif lane % 3 = 1 then
      queue[queue_count].op := DEC;
    else
      queue[queue_count].op := SHARE;
    end;
    queue_count := queue_count + 1;
  end;

  -- overflow unit grant, sweeper pop and RELEASE arrival
  if pop then
    assert fifo[0].dead | !fifo[0].older_than_release | releasing[fifo[0].frame]
           "op older than a finished RELEASE left alive in the escape FIFO";
    for i: 0..FIFO_DEPTH-1 do
      if i + 1 < FIFO_DEPTH then
        fifo[i] := fifo[i + 1];
      end;
    end;
    undefine fifo[FIFO_DEPTH - 1];
    fifo_count := fifo_count - 1;
  end;
  if sweep then
    reclaim_count := reclaim_count - 1;
  end;
  if release < FRAMES then
    slot.valid := true;
    slot.frame := release;
    releasing[release] := true;
    holding := hold;
  end;
end;

-- RULES
startstate
begin
  for r: frame_t do
    sram[r] := 0;
    reference[r] := 0;
  end;
  undefine queue;
  queue_count := 0;
  undefine slot;
  slot.valid := false;
  undefine read_stage;
  read_stage.valid := false;
  undefine data_stage;
  data_stage.valid := false;
  undefine write_back;
  write_back.valid := false;
  write_pending := false;
  undefine written;
  written.valid := false;
  undefine fifo;
  fifo_count := 0;
  reclaim_count := 0;
  holding := false;
  for f: frame_t do
    escaped_done[f] := false;
    releasing[f] := false;
  end;
end;

-- with hold the overflow unit grants nothing until the RELEASE is done, as with a full table
ruleset lane: 0..FRAMES * 3; pop: boolean; sweep: boolean; release: 0..FRAMES; hold: boolean do
  rule "edge"
    (lane < FRAMES * 3 -> queue_count < QUEUE_DEPTH)
    & (pop -> (fifo_count > 0 & !holding))
    & (sweep -> reclaim_count > 0)
    & (release < FRAMES -> (!slot.valid & escaped_done[release] & !releasing[release]))
    & (hold -> release < FRAMES)
  ==>
  begin
    edge(lane, pop, sweep, release, hold);
  end;
end;

-- PROPERTIES
invariant "SRAM holds the reference once the pipeline is empty"
  (!read_stage.valid & !data_stage.valid & !write_pending) -> sram = reference;
