-- TMOB message model: two threads, two lines, one buffer set of two ways

type
  thread_t: 0..1;
  line_t: 0..1;
  way_t: 0..1;
  data_t: 0..1;

  entry_t: record
    valid: boolean;
    owner: thread_t;
    line: line_t;
    data: data_t;
  end;

  spill_t: record
    valid: boolean;
    thread: thread_t;
    line: line_t;
    data: data_t;
    illegal: boolean;
  end;

  phase_t: enum { IDLE, WAITING, DRAINING };

  drain_t: record
    valid: boolean;
    way: way_t;
    line: line_t;
    data: data_t;
    last: boolean;
  end;

  done_t: record
    valid: boolean;
    thread: thread_t;
    fail: boolean;
  end;

  request_t: record
    valid: boolean;
    thread: thread_t;
    marked: boolean;
  end;

  txn_t: enum { RUNNING, COMMITTING };

  line_flags_t: array [thread_t] of array [line_t] of boolean;
  line_data_t: array [thread_t] of array [line_t] of data_t;

var
  -- buffer
  entry: array [way_t] of entry_t;
  overflow: array [thread_t] of boolean;
  signature: line_flags_t;
  seed_pending: boolean;
  spill: spill_t;
  request: request_t;
  phase: phase_t;
  commit_thread: thread_t;
  commit_marked: boolean;
  drain: drain_t;
  offered: boolean;
  done: done_t;

  -- L2 and its one way in the colliding set
  txn: array [thread_t] of txn_t;
  aborted: array [thread_t] of boolean;
  slot: spill_t;

  -- what the L2 has handed over, and what snoops must see
  handed: line_flags_t;
  sent: line_data_t;
  present: line_flags_t;

function holds(t: thread_t; l: line_t): boolean;
begin
  return exists w: way_t do entry[w].valid & entry[w].owner = t & entry[w].line = l end;
end;

function has_lines(t: thread_t): boolean;
begin
  return exists w: way_t do entry[w].valid & entry[w].owner = t end;
end;

function spill_ready(): boolean;
begin
  return !spill.valid & (phase = IDLE | drain.valid);
end;

function l2_room(): boolean;
begin
  -- The committing thread's own L2 lines count as committed from its first
  -- drained line on, because a failed commit never sends a line.
  return !slot.valid | (txn[slot.thread] = COMMITTING & slot.thread = commit_thread);
end;

procedure clear_entry(w: way_t);
begin
  entry[w].valid := false;
  undefine entry[w].owner;
  undefine entry[w].line;
  undefine entry[w].data;
end;

procedure clear_slot();
begin
  slot.valid := false;
  undefine slot.thread;
  undefine slot.line;
  undefine slot.data;
  undefine slot.illegal;
end;

procedure clear_thread(t: thread_t);
begin
  for w: way_t do
    if entry[w].valid & entry[w].owner = t then
      clear_entry(w);
    end;
  end;
  for l: line_t do
    signature[t][l] := false;
  end;
  overflow[t] := false;
end;

procedure forget_txn(t: thread_t);
begin
  for l: line_t do
    handed[t][l] := false;
    present[t][l] := false;
    undefine sent[t][l];
  end;
end;

procedure abort_thread(t: thread_t);
begin
  if phase != IDLE & commit_thread = t then
    return;
  end;
  clear_thread(t);
  if spill.valid & spill.thread = t then
    spill.valid := false;
    undefine spill.thread;
    undefine spill.line;
    undefine spill.data;
    undefine spill.illegal;
  end;
  for w: way_t do
    assert !(entry[w].valid & entry[w].owner = t) "entry of an aborted thread";
  end;
end;

startstate
begin
  for w: way_t do
    clear_entry(w);
  end;
  for t: thread_t do
    overflow[t] := false;
    txn[t] := RUNNING;
    aborted[t] := false;
    for l: line_t do
      signature[t][l] := false;
    end;
    forget_txn(t);
  end;
  seed_pending := false;
  spill.valid := false;
  undefine request;
  request.valid := false;
  phase := IDLE;
  undefine commit_thread;
  commit_marked := false;
  drain.valid := false;
  offered := false;
  done.valid := false;
  clear_slot();
end;

-- L2 writes a line of a running transaction
ruleset t: thread_t; l: line_t do
  rule "l2 write"
    txn[t] = RUNNING & !slot.valid
  ==>
  begin
    slot.valid := true;
    slot.thread := t;
    slot.line := l;
    -- every spill of a line carries data unlike the copy already handed over
    slot.data := (handed[t][l] ? 1 - sent[t][l] : 0);
    slot.illegal := false;
  end;
end;

-- spill
rule "l2 spill"
  slot.valid & spill_ready() & txn[slot.thread] = RUNNING
==>
begin
  spill := slot;
  spill.illegal := phase != IDLE & commit_thread = slot.thread;
  assert !spill.illegal "legal spill taken as a protocol error";
  handed[slot.thread][slot.line] := true;
  present[slot.thread][slot.line] := true;
  sent[slot.thread][slot.line] := slot.data;
  clear_slot();
end;

rule "l2 spill of the committing thread"
  slot.valid & spill_ready() & txn[slot.thread] = COMMITTING & !done.valid
==>
begin
  spill := slot;
  spill.illegal := phase != IDLE & commit_thread = slot.thread;
  clear_slot();
end;

rule "spill write"
  spill.valid
==>
var
  t: thread_t;
  l: line_t;
  target: 0..2;
begin
  t := spill.thread;
  l := spill.line;
  target := 2;
  if spill.illegal then
    -- dropped and counted as a protocol error
  elsif exists w: way_t do entry[w].valid & entry[w].owner != t & entry[w].line = l end then
    overflow[t] := true;
  else
    for w: way_t do
      if target = 2 & entry[w].valid & entry[w].owner = t & entry[w].line = l then
        target := w;
      end;
    end;
    for w: way_t do
      if target = 2 & !entry[w].valid then
        target := w;
      end;
    end;
    if target = 2 then
      overflow[t] := true;
    else
      entry[target].valid := true;
      entry[target].owner := t;
      entry[target].line := l;
      entry[target].data := spill.data;
      signature[t][l] := true;
    end;
  end;
  if handed[t][l] then
    present[t][l] := holds(t, l);
  end;
  spill.valid := false;
  undefine spill.thread;
  undefine spill.line;
  undefine spill.data;
  undefine spill.illegal;
end;

-- commit request, held until taken, and abort
ruleset t: thread_t do
  rule "l2 commit"
    txn[t] = RUNNING & !request.valid
  ==>
  begin
    request.valid := true;
    request.thread := t;
    request.marked := false;
  end;

  -- The L2 refills its way after an abort, so that an abort of the other
  -- thread never makes room for a drained line (only its spill does).
  rule "l2 abort"
    txn[t] = RUNNING
  ==>
  begin
    abort_thread(t);
    forget_txn(t);
    if request.valid & request.thread = t then
      request.marked := true;
      aborted[t] := true;
    end;
  end;

  rule "l2 abort of the committing thread"
    txn[t] = COMMITTING & !done.valid
  ==>
  begin
    abort_thread(t);
  end;
end;

rule "commit taken"
  request.valid & phase = IDLE
==>
begin
  txn[request.thread] := COMMITTING;
  phase := WAITING;
  commit_thread := request.thread;
  commit_marked := request.marked;
  undefine request;
  request.valid := false;
end;

rule "drain start"
  phase = WAITING & !done.valid & !(spill.valid & spill.thread = commit_thread)
==>
begin
  if overflow[commit_thread] | commit_marked then
    clear_thread(commit_thread);
    for l: line_t do
      present[commit_thread][l] := false;
    end;
    done.valid := true;
    done.thread := commit_thread;
    done.fail := true;
    phase := IDLE;
    undefine commit_thread;
    commit_marked := false;
  elsif !has_lines(commit_thread) then
    for l: line_t do
      signature[commit_thread][l] := false;
    end;
    done.valid := true;
    done.thread := commit_thread;
    done.fail := false;
    phase := IDLE;
    undefine commit_thread;
    commit_marked := false;
  else
    phase := DRAINING;
  end;
end;

-- drain line and its acceptance
rule "drain line"
  phase = DRAINING & !drain.valid
==>
var
  found: boolean;
begin
  found := false;
  for w: way_t do
    if !found & entry[w].valid & entry[w].owner = commit_thread then
      found := true;
      drain.valid := true;
      drain.way := w;
      drain.line := entry[w].line;
      drain.data := entry[w].data;
      drain.last := true;
      offered := true;
    elsif found & entry[w].valid & entry[w].owner = commit_thread then
      drain.last := false;
    end;
  end;
  assert found "drain running without a line";
end;

rule "l2 drain accept"
  drain.valid & l2_room()
==>
var
  t: thread_t;
begin
  t := commit_thread;
  if !handed[t][drain.line] then
    error "drained a line the L2 never spilled";
  end;
  assert drain.data = sent[t][drain.line] "drained data is not the last spilled data";

  if slot.valid then
    clear_slot();
  end;
  handed[t][drain.line] := false;
  present[t][drain.line] := false;
  undefine sent[t][drain.line];

  clear_entry(drain.way);
  assert drain.last = !has_lines(t) "last flag wrong";
  if drain.last then
    for l: line_t do
      signature[t][l] := false;
    end;
    done.valid := true;
    done.thread := t;
    done.fail := false;
    phase := IDLE;
    undefine commit_thread;
    commit_marked := false;
  end;
  drain.valid := false;
  undefine drain.way;
  undefine drain.line;
  undefine drain.data;
  undefine drain.last;
end;

rule "l2 done"
  done.valid
==>
var
  t: thread_t;
begin
  t := done.thread;
  if txn[t] != COMMITTING then
    error "done for a thread that is not committing";
  end;
  if !done.fail then
    for l: line_t do
      assert !handed[t][l] "commit done without a spilled line";
    end;
  end;
  assert !aborted[t] | done.fail "aborted transaction reported success";
  assert !offered | !done.fail "fail after a drain valid of the same commit";
  aborted[t] := false;
  offered := false;
  if slot.valid & slot.thread = t then
    clear_slot();
  end;
  forget_txn(t);
  txn[t] := RUNNING;
  done.valid := false;
  undefine done.thread;
  undefine done.fail;
end;

-- snoops
ruleset l: line_t do
  rule "snoop"
    true
  ==>
  var
    conflict: array [thread_t] of boolean;
  begin
    for t: thread_t do
      conflict[t] :=
        (signature[t][l] & holds(t, l)) |
        (spill.valid & spill.thread = t & spill.line = l);
      assert !present[t][l] | conflict[t] "false clear";
    end;
  end;
end;

-- hash seeds
rule "seed write"
  !seed_pending
==>
begin
  seed_pending := true;
end;

rule "seed switch"
  seed_pending & !spill.valid &
  forall t: thread_t do forall l: line_t do !signature[t][l] end end
==>
begin
  -- Bits set under the old seeds need not cover any line under the new ones,
  -- so a switch leaves every signature empty.
  for t: thread_t do
    for l: line_t do
      signature[t][l] := false;
    end;
  end;
  seed_pending := false;
end;

-- properties
invariant "one owner per line"
  forall v: way_t do forall w: way_t do
    (v != w & entry[v].valid & entry[w].valid) -> entry[v].line != entry[w].line
  end end;

-- a re-spill in flight is newer than the stored copy
invariant "stored data is the last spilled data"
  forall w: way_t do
    entry[w].valid ->
      (handed[entry[w].owner][entry[w].line] &
       (sent[entry[w].owner][entry[w].line] = entry[w].data |
        (spill.valid & !spill.illegal & spill.thread = entry[w].owner & spill.line = entry[w].line)))
  end;

invariant "signature covers stored lines"
  forall w: way_t do
    entry[w].valid -> signature[entry[w].owner][entry[w].line]
  end;

invariant "present line is stored or in flight"
  forall t: thread_t do forall l: line_t do
    present[t][l] -> (holds(t, l) | (spill.valid & spill.thread = t & spill.line = l))
  end end;

liveness "commit ends"
  phase = IDLE & !done.valid;
