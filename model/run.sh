#!/usr/bin/env bash
# Protocol models of the TMOB in Murphi, checked with rumur
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/model
threads=${MODEL_THREADS:-4}
mkdir -p "$out"

# Generate and compile one verifier
build() {
    local source=$1 binary=$2 run_threads=$3
    rumur --quiet --threads "$run_threads" --pack-state off --deadlock-detection off \
        --output "$binary.c" "$source"
    cc -O2 -mcx16 -o "$binary" "$binary.c" -lpthread
}

# Models
if [[ ${1:-} != --broken ]]; then
    failed=0
    for model in tmob_messages tmob_pipeline; do
        start=$SECONDS
        build "model/$model.m" "$out/$model" "$threads"
        if "$out/$model" >"$out/$model.log" 2>&1; then
            verdict=PASS
        else
            verdict=FAIL
            failed=1
        fi
        states=$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' "$out/$model.log" | cut -d' ' -f1 || true)
        echo "$model: $verdict, ${states:-no} states, $((SECONDS - start)) s (log $out/$model.log)"
        if [[ $verdict == FAIL ]]; then
            sed -n '/error trace for/,/^$/p;/liveness property/p' "$out/$model.log" | head -n 5
        fi
    done
    exit "$failed"
fi

# Broken variants. Each one changes a rule of the block (or of the protocol)
# and must fail on the property named, which shows that the property can
# fail. The verifiers run on one thread each, so that the first error found
# is always the same one.
broken_dir=$out/broken
rm -rf "$broken_dir"
mkdir -p "$broken_dir"

broken() {
    local name=$1 model=$2 expect=$3
    shift 3
    local text
    text=$(<"model/$model.m")
    while (( $# )); do
        if [[ $text != *"$1"* ]]; then
            echo "broken $name: text to change not found in model/$model.m"
            exit 1
        fi
        text=${text/"$1"/"$2"}
        shift 2
    done
    printf '%s\n' "$text" >"$broken_dir/$name.m"
    printf '%s\n' "$expect" >"$broken_dir/$name.expect"
}

check_broken() {
    local name=$1
    local expect
    expect=$(<"$broken_dir/$name.expect")
    build "$broken_dir/$name.m" "$broken_dir/$name" 1
    if "$broken_dir/$name" >"$broken_dir/$name.log" 2>&1; then
        echo "FAIL $name: passes" >"$broken_dir/$name.result"
    elif grep -qF -- "$expect" "$broken_dir/$name.log"; then
        echo "ok   $name: fails on $expect" >"$broken_dir/$name.result"
    else
        local found
        found=$(grep -A2 'error trace for' "$broken_dir/$name.log" | tail -n 1 | sed 's/^[[:space:]]*//')
        echo "FAIL $name: fails on ${found:-an error without a trace}, not on $expect" >"$broken_dir/$name.result"
    fi
}

# message model
broken messages_rule1_ignored tmob_messages 'invariant "one owner per line"' \
    '  elsif exists w: way_t do entry[w].valid & entry[w].owner != t & entry[w].line = l end then' \
    '  elsif false then'
broken messages_abort_keeps_spill tmob_messages 'invariant "stored data is the last spilled data"' \
    '  if spill.valid & spill.thread = t then' \
    '  if false then'
broken messages_seed_switch_not_empty tmob_messages 'invariant "signature covers stored lines"' \
    '  forall t: thread_t do forall l: line_t do !signature[t][l] end end' \
    '  true'
broken messages_abort_clears_both tmob_messages 'invariant "present line is stored or in flight"' \
    '    if entry[w].valid & entry[w].owner = t then' \
    '    if entry[w].valid then'
broken messages_no_spill_compare tmob_messages 'false clear' \
    '        (spill.valid & spill.thread = t & spill.line = l);' \
    '        false;'
broken messages_abort_clears_other tmob_messages 'entry of an aborted thread' \
    '    if entry[w].valid & entry[w].owner = t then' \
    '    if entry[w].valid & entry[w].owner != t then'
broken messages_other_spill_dropped tmob_messages 'legal spill taken as a protocol error' \
    $'  spill.illegal := phase != IDLE & commit_thread = slot.thread;\n  assert' \
    $'  spill.illegal := phase != IDLE;\n  assert'
broken messages_failed_commit_stays tmob_messages 'done for a thread that is not committing' \
    $'    done.fail := true;\n    phase := IDLE;\n    undefine commit_thread;' \
    '    done.fail := true;'
broken messages_drain_any_owner tmob_messages 'drained a line the L2 never spilled' \
    '    if !found & entry[w].valid & entry[w].owner = commit_thread then' \
    '    if !found & entry[w].valid then'
broken messages_respill_in_drain tmob_messages 'drained data is not the last spilled data' \
    $'  spill.illegal := phase != IDLE & commit_thread = slot.thread;\n  clear_slot();' \
    $'  spill.illegal := false;\n  handed[slot.thread][slot.line] := true;\n  present[slot.thread][slot.line] := true;\n  sent[slot.thread][slot.line] := slot.data;\n  clear_slot();'
broken messages_last_always tmob_messages 'last flag wrong' \
    '      drain.last := false;' \
    '      drain.last := true;'
broken messages_drain_other_lines tmob_messages 'drain running without a line' \
    '  elsif !has_lines(commit_thread) then' \
    '  elsif !(exists w: way_t do entry[w].valid end) then'
broken messages_drain_before_spill tmob_messages 'commit done without a spilled line' \
    '  phase = WAITING & !done.valid & !(spill.valid & spill.thread = commit_thread)' \
    '  phase = WAITING & !done.valid'
broken messages_spill_closed_in_drain tmob_messages 'liveness property "commit ends"' \
    '  return !spill.valid & (phase = IDLE | drain.valid);' \
    '  return !spill.valid & phase = IDLE;'
broken messages_waiting_abort_unmarked tmob_messages 'aborted transaction reported success' \
    $'      request.marked := true;\n      aborted[t] := true;' \
    '      aborted[t] := true;'
broken messages_fail_at_end tmob_messages 'fail after a drain valid of the same commit' \
    '  if overflow[commit_thread] | commit_marked then' \
    '  if overflow[commit_thread] then' \
    $'    done.thread := commit_thread;\n    done.fail := false;' \
    $'    done.thread := commit_thread;\n    done.fail := commit_marked;' \
    $'    done.thread := t;\n    done.fail := false;' \
    $'    done.thread := t;\n    done.fail := commit_marked;'

# pipeline model
broken pipeline_rule1_ignored tmob_pipeline 'invariant "one owner per line"' \
    '         exists w: way_t do c.entry[w].valid & c.entry[w].owner != t & c.entry[w].line = l end then' \
    '         false then'
broken pipeline_abort_keeps_p0 tmob_pipeline 'invariant "stored data is the last spilled data"' \
    '    if !(abort_taken & abort_thread = t) then' \
    '    if true then'
broken pipeline_seed_switch_in_flight tmob_pipeline 'invariant "signature covers stored lines"' \
    '  return s.seed_pending & !s.p1.valid & !s.p2.valid &' \
    '  return s.seed_pending &'
broken pipeline_commit_cycle_spill_dropped tmob_pipeline 'invariant "present line is stored or in flight"' \
    '      st.p1.illegal := c.active & c.commit_thread = t;' \
    '      st.p1.illegal := (c.active & c.commit_thread = t) | (commit != 0 & commit_thread = t);'
broken pipeline_s3_after_drain_clear tmob_pipeline 'false clear' \
    'holds(c, t, l)));' \
    '(holds(c, t, l) & !(handshake & c.commit_thread = t & head.line = l))));'
broken pipeline_no_spill_compare tmob_pipeline 'false clear' \
    $'        st.snoop.spill[t] := (c.p1.valid & c.p1.thread = t & c.p1.line = l) |\n                             (c.p2.valid & c.p2.thread = t & c.p2.line = l);' \
    '        st.snoop.spill[t] := false;'
broken pipeline_no_exact_check tmob_pipeline 'conflict without a held line' \
    '(c.snoop.hit[t] & (c.snoop.busy | holds(c, t, l)))' \
    '(c.snoop.hit[t])'
broken pipeline_drain_yields_to_snoop tmob_pipeline 'drain slower than one line a cycle' \
    '  d1_read := c.d1.valid & !d1_stall;' \
    '  d1_read := c.d1.valid & !d1_stall & !(c.snoop.valid & c.snoop.stage = 2 & (c.signature[0][c.snoop.line] | c.signature[1][c.snoop.line]));'
broken pipeline_d0_before_spill tmob_pipeline 'commit done without a spilled line' \
    '    if !spill_of_thread then' \
    '    if true then'
broken pipeline_abort_keeps_p1 tmob_pipeline 'entry of an aborted thread' \
    '  if c.p1.valid & !(abort_taken & abort_thread = c.p1.thread) then' \
    '  if c.p1.valid then'
broken pipeline_drain_any_owner tmob_pipeline 'drain read of an entry not held' \
    '      if !found & w >= st.pointer & c.entry[w].valid & c.entry[w].owner = drain_thread then' \
    '      if !found & w >= st.pointer & c.entry[w].valid then'
broken pipeline_abort_after_d0 tmob_pipeline 'drained entry not held' \
    '    abort_taken := !(c.active & c.commit_thread = abort_thread);' \
    '    abort_taken := !(c.active & c.commit_thread = abort_thread & !c.started);'
broken pipeline_abort_after_d0_rule tmob_pipeline 'drained a line the L2 never spilled' \
    '    abort_taken := !(c.active & c.commit_thread = abort_thread);' \
    '    abort_taken := !(c.active & c.commit_thread = abort_thread & !c.started);' \
    '    l2_abort := running(c, abort_thread);' \
    '    l2_abort := !(c.active & c.commit_thread = abort_thread & !c.started);'
broken pipeline_last_always tmob_pipeline 'last flag wrong' \
    '        st.d1.last := false;' \
    '        st.d1.last := true;'
broken pipeline_skid_keeps_head tmob_pipeline 'drain line outside a commit' \
    '    if c.skid[i].valid & !(i = 0 & handshake) then' \
    '    if c.skid[i].valid then'
broken pipeline_failed_commit_stays tmob_pipeline 'done for a thread that is not committing' \
    $'        st.done.fail := true;\n        st.active := false;' \
    '        st.done.fail := true;'
broken pipeline_respill_in_drain tmob_pipeline 'drained data is not the last spilled data' \
    '      st.p1.illegal := c.active & c.commit_thread = t;' \
    '      st.p1.illegal := false;' \
    '    if running(c, t) & !(l2_abort & abort_thread = t) then' \
    '    if l2_may_act(c, t) & !(l2_abort & abort_thread = t) then' \
    '      st.p1.stale := !running(c, t);' \
    '      st.p1.stale := false;'
broken pipeline_spill_closed_in_drain tmob_pipeline 'liveness property "commit ends"' \
    '  return !s.p1.valid & !seed_switch(s) & (!s.active | s.held);' \
    '  return !s.p1.valid & !seed_switch(s) & !s.active;'
broken pipeline_no_drained_result tmob_pipeline 'false clear' \
    'c.snoop.spill[t] | c.snoop.drained[t] |' \
    'c.snoop.spill[t] |'
broken pipeline_handshake_abort_ignored tmob_pipeline 'aborted transaction reported success' \
    $'    abort_taken := !(c.active & c.commit_thread = abort_thread);\n    abort_marks := commit_valid & commit_thread = abort_thread;' \
    $'    abort_taken := !(c.active & c.commit_thread = abort_thread) & !(commit_taken & commit_thread = abort_thread);\n    abort_marks := c.request.valid & !commit_taken & commit_thread = abort_thread;'
broken pipeline_waiting_abort_unmarked tmob_pipeline 'aborted transaction reported success' \
    '    abort_marks := commit_valid & commit_thread = abort_thread;' \
    '    abort_marks := commit_taken & commit_thread = abort_thread;'
broken pipeline_fail_at_end tmob_pipeline 'fail after a drain valid of the same commit' \
    '    if !spill_of_thread then' \
    '    if !spill_of_thread & !c.abort_clear[drain_thread] then' \
    '      if c.overflow[drain_thread] | c.commit_marked then' \
    '      if c.overflow[drain_thread] then' \
    $'        st.done.thread := drain_thread;\n        st.done.fail := false;' \
    $'        st.done.thread := drain_thread;\n        st.done.fail := c.commit_marked;' \
    $'      st.done.thread := t;\n      st.done.fail := false;' \
    $'      st.done.thread := t;\n      st.done.fail := c.commit_marked;'

# model/run.sh --broken NAME... checks only the variants named
shift
if (( $# )); then
    for source in "$broken_dir"/*.m; do
        name=$(basename "$source" .m)
        if [[ " $* " != *" $name "* ]]; then
            rm "$source" "$broken_dir/$name.expect"
        fi
    done
fi

start=$SECONDS
for source in "$broken_dir"/*.m; do
    check_broken "$(basename "$source" .m)" &
    while (( $(jobs -rp | wc -l) >= threads )); do
        wait -n || true
    done
done
wait

failed=0
for result in "$broken_dir"/*.result; do
    cat "$result"
    if grep -q '^FAIL' "$result"; then
        failed=1
    fi
done
count=$(ls "$broken_dir"/*.m | wc -l)
results=$(ls "$broken_dir"/*.result 2>/dev/null | wc -l)
if (( results != count )); then
    echo "FAIL: $((count - results)) broken variants gave no result"
    failed=1
fi
echo "broken variants: $count, $((SECONDS - start)) s"
exit "$failed"
