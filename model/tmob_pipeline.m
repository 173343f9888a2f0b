-- TMOB pipelines cycle by cycle: two threads, two lines, one buffer set of two ways

const
  SKID_DEPTH: 4;

type
  thread_t: 0..1;
  line_t: 0..1;
  way_t: 0..1;
  pointer_t: 0..2;
  lag_t: 0..3;
  stage_t: 1..3;

  thread_flags_t: array [thread_t] of boolean;
  line_flags_t: array [thread_t] of array [line_t] of boolean;

  -- stale: older than the copy of the line the L2 handed over last
  entry_t: record
    valid: boolean;
    owner: thread_t;
    line: line_t;
    stale: boolean;
  end;

  spill_t: record
    valid: boolean;
    thread: thread_t;
    line: line_t;
    stale: boolean;
    old_seed: boolean;
    illegal: boolean;
  end;

  -- need: a line of the thread was present when the snoop was taken
  -- busy: the tags were taken in S2
  -- drained: the L2 took the thread's line on the drain port from S0 to S2
  snoop_t: record
    valid: boolean;
    stage: stage_t;
    line: line_t;
    old_seed: boolean;
    need: thread_flags_t;
    hit: thread_flags_t;
    busy: boolean;
    spill: thread_flags_t;
    drained: thread_flags_t;
  end;

  request_t: record
    valid: boolean;
    thread: thread_t;
  end;

  find_t: record
    valid: boolean;
    way: way_t;
    last: boolean;
  end;

  drain_line_t: record
    valid: boolean;
    way: way_t;
    line: line_t;
    stale: boolean;
    last: boolean;
  end;

  done_t: record
    valid: boolean;
    thread: thread_t;
    fail: boolean;
  end;

  txn_t: enum { RUNNING, COMMITTING };

  state_t: record
    -- tables
    entry: array [way_t] of entry_t;
    signature: line_flags_t;
    overflow: thread_flags_t;
    seed_pending: boolean;
    abort_clear: thread_flags_t;

    -- spill P1 and P2, snoop S1 to S3
    p1: spill_t;
    p2: spill_t;
    snoop: snoop_t;

    -- commit request held until taken, and an abort's mark on it
    request: request_t;
    request_marked: boolean;

    -- commit, drain D1 to D3 and the skid buffer that drives D4
    active: boolean;
    commit_thread: thread_t;
    commit_marked: boolean;
    started: boolean;
    pointer: pointer_t;
    d1: find_t;
    d2: drain_line_t;
    d3: drain_line_t;
    skid: array [0..SKID_DEPTH-1] of drain_line_t;
    held: boolean;
    done: done_t;

    -- L2: a set full of the other thread's lines has no room for a drained one
    txn: array [thread_t] of txn_t;
    full: boolean;
    handed: line_flags_t;

    -- the L2 aborted a thread whose commit request was up, and has seen a
    -- line of the active commit offered
    aborted: thread_flags_t;
    offered: boolean;

    -- lines snoops must see, and the drain rate while nothing holds it
    present: line_flags_t;
    lag: lag_t;
  end;

var
  st: state_t;

function holds(var s: state_t; t: thread_t; l: line_t): boolean;
begin
  return exists w: way_t do s.entry[w].valid & s.entry[w].owner = t & s.entry[w].line = l end;
end;

function has_lines(var s: state_t; t: thread_t): boolean;
begin
  return exists w: way_t do s.entry[w].valid & s.entry[w].owner = t end;
end;

function seed_switch(var s: state_t): boolean;
begin
  return s.seed_pending & !s.p1.valid & !s.p2.valid &
         forall t: thread_t do forall l: line_t do !s.signature[t][l] end end;
end;

function spill_ready(var s: state_t): boolean;
begin
  return !s.p1.valid & !seed_switch(s) & (!s.active | s.held);
end;

-- The L2 may start the next transaction of a thread in its done cycle,
-- because it has seen the last line taken or the commit is not active then.
function running(var s: state_t; t: thread_t): boolean;
begin
  return s.txn[t] = RUNNING | (s.done.valid & s.done.thread = t);
end;

-- A spill or abort of a committing thread is a protocol error that the L2
-- may still make while the commit is active.
function l2_may_act(var s: state_t; t: thread_t): boolean;
begin
  return running(s, t) | (s.active & s.commit_thread = t);
end;

function in_flight(var s: state_t; t: thread_t; l: line_t): boolean;
begin
  return (s.p1.valid & !s.p1.illegal & s.p1.thread = t & s.p1.line = l) |
         (s.p2.valid & !s.p2.illegal & s.p2.thread = t & s.p2.line = l);
end;

procedure clear_spill(var p: spill_t);
begin
  undefine p;
  p.valid := false;
end;

procedure clear_entry(var e: entry_t);
begin
  undefine e;
  e.valid := false;
end;

procedure clear_line(var d: drain_line_t);
begin
  undefine d;
  d.valid := false;
end;

procedure mark_stale(var d: drain_line_t; l: line_t);
begin
  if d.valid & d.line = l then
    d.stale := true;
  end;
end;

procedure discard_thread(var s: state_t; t: thread_t);
begin
  for w: way_t do
    if s.entry[w].valid & s.entry[w].owner = t then
      clear_entry(s.entry[w]);
    end;
  end;
  for l: line_t do
    s.signature[t][l] := false;
    s.present[t][l] := false;
  end;
  s.overflow[t] := false;
end;

startstate
begin
  undefine st;
  for w: way_t do
    clear_entry(st.entry[w]);
  end;
  for t: thread_t do
    st.overflow[t] := false;
    st.abort_clear[t] := false;
    st.txn[t] := RUNNING;
    st.aborted[t] := false;
    for l: line_t do
      st.signature[t][l] := false;
      st.present[t][l] := false;
      st.handed[t][l] := false;
    end;
  end;
  st.seed_pending := false;
  clear_spill(st.p1);
  clear_spill(st.p2);
  st.snoop.valid := false;
  st.request.valid := false;
  st.request_marked := false;
  st.active := false;
  st.commit_marked := false;
  st.started := false;
  st.d1.valid := false;
  clear_line(st.d2);
  clear_line(st.d3);
  for i: 0..SKID_DEPTH-1 do
    clear_line(st.skid[i]);
  end;
  st.held := false;
  st.done.valid := false;
  st.full := false;
  st.offered := false;
end;

-- One clock cycle. The inputs are what the L2, the snooper and the AXI
-- master drive in this cycle: spill is 0 for none or 1 + 2 * thread + line,
-- commit and abort are 0 for none or 1 + thread, snoop is 0 for none or 1
-- for line 0 (the two lines are interchangeable, so line 1 adds nothing).
-- A commit raises l2_commit_valid, which then holds until the commit is
-- taken. Drain ready 2 holds the drain back because the L2 set is full of the
-- other thread's lines, until one of them is spilled.
ruleset spill: 0..4; commit: 0..2; abort: 0..2; drain_ready: 0..2;
        snoop: 0..1; seed_write: boolean do
rule "cycle"
  (snoop = 0 | !st.snoop.valid | st.snoop.stage = 3) &
  (!seed_write | !st.seed_pending | seed_switch(st)) &
  (drain_ready = 0 | st.skid[0].valid) &
  (drain_ready != 1 | !st.full) &
  (drain_ready != 2 | (!st.full & st.txn[1 - st.commit_thread] = RUNNING)) &
  (commit = 0 | (!st.request.valid & running(st, commit - 1))) &
  (abort = 0 | l2_may_act(st, abort - 1)) &
  (spill = 0 | (spill_ready(st) & l2_may_act(st, (spill - 1) / 2)))
==>
var
  c: state_t;
  t: thread_t;
  l: line_t;
  spill_thread: thread_t;
  spill_line: line_t;
  seed_change: boolean;
  abort_taken: boolean;
  abort_marks: boolean;
  abort_thread: thread_t;
  l2_abort: boolean;
  commit_valid: boolean;
  commit_taken: boolean;
  commit_thread: thread_t;
  drain_thread: thread_t;
  handshake: boolean;
  head: drain_line_t;
  target: pointer_t;
  drop: boolean;
  spill_of_thread: boolean;
  d1_stall: boolean;
  d1_read: boolean;
  d0_run: boolean;
  occupancy: 0..SKID_DEPTH + 3;
  found: boolean;
  removed: line_flags_t;
  conflict: boolean;
begin
  c := st;
  t := 0;
  l := 0;
  commit_thread := 0;
  abort_thread := 0;
  drain_thread := 0;
  spill_thread := 0;
  spill_line := 0;
  for t: thread_t do
    for l: line_t do
      removed[t][l] := false;
    end;
  end;

  -- decode
  seed_change := seed_switch(c);
  handshake := drain_ready = 1;
  if spill != 0 then
    spill_thread := (spill - 1) / 2;
    spill_line := (spill - 1) % 2;
  end;
  head := c.skid[0];
  commit_valid := c.request.valid | commit != 0;
  if c.request.valid then
    commit_thread := c.request.thread;
  elsif commit != 0 then
    commit_thread := commit - 1;
  end;
  commit_taken := commit_valid & !c.active;
  if c.active then
    drain_thread := c.commit_thread;
  end;
  abort_taken := false;
  abort_marks := false;
  l2_abort := false;
  if abort != 0 then
    abort_thread := abort - 1;
    abort_taken := !(c.active & c.commit_thread = abort_thread);
    abort_marks := commit_valid & commit_thread = abort_thread;
    l2_abort := running(c, abort_thread);
  end;

  -- done pulse seen by the L2
  if c.done.valid then
    t := c.done.thread;
    if c.txn[t] != COMMITTING then
      error "done for a thread that is not committing";
    end;
    if !c.done.fail then
      for l: line_t do
        assert !c.handed[t][l] "commit done without a spilled line";
      end;
    end;
    assert !c.aborted[t] | c.done.fail "aborted transaction reported success";
    assert !c.offered | !c.done.fail "fail after a drain valid of the same commit";
    for l: line_t do
      st.handed[t][l] := false;
    end;
    st.txn[t] := RUNNING;
    st.aborted[t] := false;
    st.offered := false;
    st.commit_marked := false;
    undefine st.done;
    st.done.valid := false;
  end;

  -- abort clear, one cycle after the abort
  for t: thread_t do
    if c.abort_clear[t] then
      discard_thread(st, t);
      removed[t] := c.present[t];
    end;
    st.abort_clear[t] := abort_taken & abort_thread = t;
  end;

  -- D0 start
  d0_run := c.active & c.started;
  if c.active & !c.started then
    spill_of_thread := (c.p1.valid & c.p1.thread = drain_thread) |
                       (c.p2.valid & c.p2.thread = drain_thread) |
                       (spill != 0 & spill_thread = drain_thread);
    if !spill_of_thread then
      if c.overflow[drain_thread] | c.commit_marked then
        discard_thread(st, drain_thread);
        removed[drain_thread] := c.present[drain_thread];
        st.done.valid := true;
        st.done.thread := drain_thread;
        st.done.fail := true;
        st.active := false;
      elsif !has_lines(c, drain_thread) then
        for l: line_t do
          st.signature[drain_thread][l] := false;
        end;
        st.done.valid := true;
        st.done.thread := drain_thread;
        st.done.fail := false;
        st.active := false;
      else
        d0_run := true;
        st.started := true;
        st.lag := 0;
      end;
    end;
  end;

  -- D4 handshake
  if handshake then
    if !c.active then
      error "drain line outside a commit";
    end;
    t := c.commit_thread;
    l := head.line;
    if !c.handed[t][l] then
      error "drained a line the L2 never spilled";
    end;
    assert !head.stale "drained data is not the last spilled data";
    assert c.entry[head.way].valid & c.entry[head.way].owner = t & c.entry[head.way].line = l
      "drained entry not held";
    assert head.last = !(exists w: way_t do w != head.way & c.entry[w].valid & c.entry[w].owner = t end)
      "last flag wrong";
    if !isundefined(c.lag) then
      assert c.lag = 3 "drain slower than one line a cycle";
    end;

    clear_entry(st.entry[head.way]);
    st.present[t][l] := false;
    st.handed[t][l] := false;
    if head.last then
      for l: line_t do
        st.signature[t][l] := false;
      end;
      st.done.valid := true;
      st.done.thread := t;
      st.done.fail := false;
      st.active := false;
      st.started := false;
      undefine st.pointer;
      undefine st.lag;
    end;
  end;
  st.held := c.skid[0].valid & !handshake;
  if c.skid[0].valid then
    st.offered := true;
  end;
  if drain_ready = 2 then
    st.full := true;
  end;

  -- D1 to D3 and the skid buffer
  d1_stall := c.p1.valid | c.p2.valid;
  d1_read := c.d1.valid & !d1_stall;
  clear_line(st.d2);
  clear_line(st.d3);
  for i: 0..SKID_DEPTH-1 do
    clear_line(st.skid[i]);
  end;
  occupancy := 0;
  for i: 0..SKID_DEPTH-1 do
    if c.skid[i].valid & !(i = 0 & handshake) then
      st.skid[occupancy] := c.skid[i];
      occupancy := occupancy + 1;
    end;
  end;
  if c.d3.valid then
    st.skid[occupancy] := c.d3;
    occupancy := occupancy + 1;
  end;
  if c.d2.valid then
    st.d3 := c.d2;
    occupancy := occupancy + 1;
  end;
  if d1_read then
    assert c.entry[c.d1.way].valid & c.entry[c.d1.way].owner = c.commit_thread "drain read of an entry not held";
    st.d2.valid := true;
    st.d2.way := c.d1.way;
    st.d2.line := c.entry[c.d1.way].line;
    st.d2.stale := c.entry[c.d1.way].stale;
    st.d2.last := c.d1.last;
    occupancy := occupancy + 1;
    undefine st.d1;
    st.d1.valid := false;
  elsif c.d1.valid then
    occupancy := occupancy + 1;
  end;

  -- D0 find
  if d0_run & st.started & !st.d1.valid & occupancy < SKID_DEPTH then
    found := false;
    for w: way_t do
      if !found & w >= st.pointer & c.entry[w].valid & c.entry[w].owner = drain_thread then
        found := true;
        st.d1.valid := true;
        st.d1.way := w;
        st.d1.last := true;
        st.pointer := w + 1;
      elsif found & c.entry[w].valid & c.entry[w].owner = drain_thread then
        st.d1.last := false;
      end;
    end;
  end;

  -- drain rate, kept only while nothing holds the drain back: the first
  -- line reaches the port four cycles after D0, the next ones one a cycle
  if st.started & !isundefined(st.lag) then
    if d1_stall | (c.skid[0].valid & !handshake) then
      undefine st.lag;
    elsif c.started & !handshake then
      assert c.lag < 3 "drain slower than one line a cycle";
      st.lag := c.lag + 1;
    end;
  end;

  -- commit handshake, or the request waits
  if commit_taken then
    st.active := true;
    st.commit_thread := commit_thread;
    st.commit_marked := c.request_marked | abort_marks;
    st.started := false;
    st.pointer := 0;
    st.offered := false;
    st.txn[commit_thread] := COMMITTING;
    undefine st.request;
    st.request.valid := false;
    st.request_marked := false;
  else
    if commit_valid then
      st.request.valid := true;
      st.request.thread := commit_thread;
      st.request_marked := c.request_marked | abort_marks;
    end;
    if !st.active then
      undefine st.commit_thread;
    end;
  end;

  -- spill P2
  clear_spill(st.p2);
  if c.p2.valid then
    t := c.p2.thread;
    l := c.p2.line;
    drop := c.p2.illegal | (abort_taken & abort_thread = t);
    if !drop then
      target := 2;
      for w: way_t do
        if target = 2 & c.entry[w].valid & c.entry[w].owner = t & c.entry[w].line = l then
          target := w;
        end;
      end;
      for w: way_t do
        if target = 2 & !c.entry[w].valid then
          target := w;
        end;
      end;
      if target = 2 |
         exists w: way_t do c.entry[w].valid & c.entry[w].owner != t & c.entry[w].line = l end then
        st.overflow[t] := true;
        drop := true;
      else
        st.entry[target].valid := true;
        st.entry[target].owner := t;
        st.entry[target].line := l;
        st.entry[target].stale := c.p2.stale;
        if !c.p2.old_seed then
          st.signature[t][l] := true;
        end;
      end;
    end;

    -- A dropped spill is present up to its P2 only. A protocol error never
    -- was, and must not hide a drained line of the same thread from a snoop.
    if drop & !c.p2.illegal & !holds(c, t, l) then
      st.present[t][l] := false;
      removed[t][l] := true;
    end;
  end;

  -- spill P1 and P0
  if c.p1.valid & !(abort_taken & abort_thread = c.p1.thread) then
    st.p2 := c.p1;
  end;
  clear_spill(st.p1);
  if spill != 0 then
    t := spill_thread;
    l := spill_line;
    if running(c, t) & !(l2_abort & abort_thread = t) then
      -- every copy held, in flight or in the drain is now older than the L2's
      for w: way_t do
        if st.entry[w].valid & st.entry[w].owner = t & st.entry[w].line = l then
          st.entry[w].stale := true;
        end;
      end;
      if st.p2.valid & st.p2.thread = t & st.p2.line = l then
        st.p2.stale := true;
      end;
      if c.active & c.commit_thread = t then
        mark_stale(st.d2, l);
        mark_stale(st.d3, l);
        for i: 0..SKID_DEPTH-1 do
          mark_stale(st.skid[i], l);
        end;
      end;
      st.handed[t][l] := true;
      st.present[t][l] := true;
    end;
    if !(abort_taken & abort_thread = t) then
      st.p1.valid := true;
      st.p1.thread := t;
      st.p1.line := l;
      st.p1.stale := !running(c, t);
      st.p1.old_seed := false;
      st.p1.illegal := c.active & c.commit_thread = t;
    end;
    if c.active & t != c.commit_thread then
      st.full := false;
    end;
  end;

  -- L2 abort. The L2 refills its set, so that an abort of the other thread
  -- never makes room for a drained line (only its spill does).
  if l2_abort then
    for l: line_t do
      st.handed[abort_thread][l] := false;
    end;
    if commit_valid & commit_thread = abort_thread then
      st.aborted[abort_thread] := true;
    end;
  end;

  -- hash seeds
  if seed_change then
    -- Bits set under the old seeds need not cover any line under the new
    -- ones, so a switch leaves every signature empty and every hash in
    -- flight useless.
    for t: thread_t do
      for l: line_t do
        st.signature[t][l] := false;
      end;
    end;
    if st.p1.valid then
      st.p1.old_seed := true;
    end;
    if st.p2.valid then
      st.p2.old_seed := true;
    end;
    st.seed_pending := seed_write;
  else
    st.seed_pending := c.seed_pending | seed_write;
  end;

  -- snoop S1 to S3. S4 and S5 only carry the answer to the port, and snoops
  -- write no table, so one snoop at a time covers every timing of a snoop.
  if c.snoop.valid then
    l := c.snoop.line;
    switch c.snoop.stage
    case 1:
      st.snoop.old_seed := seed_change;
    case 2:
      st.snoop.busy := c.p1.valid | c.p2.valid | d1_read;
      for t: thread_t do
        st.snoop.hit[t] := c.signature[t][l] & !c.snoop.old_seed;
        st.snoop.spill[t] := (c.p1.valid & c.p1.thread = t & c.p1.line = l) |
                             (c.p2.valid & c.p2.thread = t & c.p2.line = l);
      end;
      undefine st.snoop.old_seed;
    case 3:
      for t: thread_t do
        conflict := c.snoop.spill[t] | c.snoop.drained[t] |
                    (c.snoop.hit[t] & (c.snoop.busy | holds(c, t, l)));
        assert !c.snoop.need[t] | conflict "false clear";
        if !c.snoop.busy & !c.snoop.spill[t] then
          assert conflict = c.snoop.need[t] "conflict without a held line";
        end;
      end;
    end;

    if c.snoop.stage = 3 then
      undefine st.snoop;
      st.snoop.valid := false;
    else
      for t: thread_t do
        st.snoop.need[t] := c.snoop.need[t] & !removed[t][l];
        st.snoop.drained[t] := c.snoop.drained[t] | (handshake & drain_thread = t & head.line = l);
      end;
      st.snoop.stage := c.snoop.stage + 1;
    end;
  end;

  -- S0 handshake. The snoop is ordered at acceptance, so a line that the L2
  -- takes in this cycle is still present for it.
  if snoop != 0 then
    undefine st.snoop;
    st.snoop.valid := true;
    st.snoop.stage := 1;
    st.snoop.line := snoop - 1;
    for t: thread_t do
      st.snoop.drained[t] := handshake & drain_thread = t & head.line = snoop - 1;
      st.snoop.need[t] := st.present[t][snoop - 1] | st.snoop.drained[t];
    end;
  end;

  -- ownership after an abort
  for t: thread_t do
    if c.abort_clear[t] then
      for w: way_t do
        assert !(st.entry[w].valid & st.entry[w].owner = t) "entry of an aborted thread";
      end;
    end;
  end;
end;
end;

-- properties
invariant "one owner per line"
  forall v: way_t do forall w: way_t do
    (v != w & st.entry[v].valid & st.entry[w].valid) -> st.entry[v].line != st.entry[w].line
  end end;

-- a re-spill in flight is newer than the stored copy, and an abort clears
-- the entries one cycle after the L2 has dropped them
invariant "stored data is the last spilled data"
  forall w: way_t do
    (st.entry[w].valid & !st.abort_clear[st.entry[w].owner]) ->
      (st.handed[st.entry[w].owner][st.entry[w].line] &
       (!st.entry[w].stale | in_flight(st, st.entry[w].owner, st.entry[w].line)))
  end;

invariant "signature covers stored lines"
  forall w: way_t do
    st.entry[w].valid -> st.signature[st.entry[w].owner][st.entry[w].line]
  end;

invariant "present line is stored or in flight"
  forall t: thread_t do forall l: line_t do
    st.present[t][l] -> (holds(st, t, l) | in_flight(st, t, l) | st.abort_clear[t])
  end end;

liveness "commit ends"
  !st.active & !st.done.valid;
