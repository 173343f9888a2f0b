Protocol models
===============

Spill, snoop, commit, abort and drain ordering is the part of the block that
can lose a line or answer a false clear, so we check it in Murphi before we
trust the RTL. There are two models, both at the smallest size at which
requests collide: two threads, two lines and one set of two ways. The message
model (``model/tmob_messages.m``) treats every message as one atomic event.
The pipeline model (``model/tmob_pipeline.m``) steps the spill, snoop and drain
pipelines cycle by cycle with the tables they read and write. ``make model``
runs ``model/run.sh``, which generates both verifiers with rumur, compiles them
with ``cc -O2 -mcx16`` under ``build/model/`` and prints each verdict and state
count. It exits non-zero on any error. The models run outside CI.

Message model
-------------

The buffer state is the two entries (valid, owner, line, data), the overflow
flags, both signatures as sets of lines, a pending seed, one spill between
acceptance and write, the commit request, which holds until it is taken and
carries an abort's mark, the commit phase (waiting, draining), one drain line
and the done pulse. The L2 holds one way of the colliding set and tracks, for
each thread and line, what it has handed over and the data it sent last. Data
is one bit that changes with every spill of a line, which is enough to tell the
last copy from an older one.

The events are: L2 write, spill, spill write (the outcome of P2), commit
request, commit taken, abort, drain start (D0), drain line, drain acceptance,
done, snoop and seed write and switch. A message that the state does not
expect is an error: a done
pulse for a thread that is not committing, a drained line that the L2 never
spilled, a legal spill taken as a protocol error. The L2 can accept a drained
line only when its way is free or holds a line of the committing thread. A way
full of the other thread's line is freed only by spilling it, which gives the
drain stall of design review finding 1.

Pipeline model
--------------

One Murphi rule is one clock cycle. Its inputs are chosen freely in every
cycle: a spill (thread and line), a commit request, an abort, the drain ready,
a snoop and a seed write. The request holds until it is taken, which is at once
unless the other thread's commit is active. The state holds what the block
holds: valid, owner and tag of both ways, the signatures, the overflow flags,
the pending seed and the abort's clear in the next cycle, the spills in P1 and
P2, the snoop in S1 to S3, the waiting request and the abort's mark on it or on
the active commit, the commit state and drain pointer, D1 to D3, a skid buffer
of four lines whose head drives D4 (the RTL's output register and the three
skid entries behind it), and the flop that records a cycle in which the L2
held the drain back. It has only the stalls and bypasses that the interface
specification gives, and where the RTL differs in detail the difference
is listed under What the models leave out. The model has:

- tag priority spill, then drain, then snoop (a snoop that hits while a spill
  is in P1 or P2, or D1 reads a tag, answers conflict without the exact check),
- the in-flight compare of S3 against the spills in P1 and P2 when S2 reads
  the signatures,
- the spill port during a commit, open in a cycle after one in which the L2
  held the drain back,
- the seed switch, which holds spill acceptance for its cycle,
- the abort, which drops the thread's spills in P0 to P2 and clears its entries
  and signature at the end of the next cycle,
- the abort of a thread whose commit request is up, waiting or in its
  handshake cycle, which takes effect and marks the commit, so that the commit
  fails at its start,
- the commit, whose D0 waits until no spill of the thread is in P0 to P2,
- the drained result, with which S3 answers conflict for a line of the thread
  that the L2 took on the drain port from S0 to S2.

The L2 may hold the drain back at will. It can also decide that its set is full
of the other thread's lines, and then it keeps ``l2_drain_ready`` low until it
has spilled one of them.

Properties
----------

Each check below is named by the message it prints when it fails. Both models
check ownership, stored data, signatures, presence, false clears, the order of
drained lines and done, the outcome of an aborted or failed commit, and that a
commit can always end. The checks on the drain pipeline, the exact answer and
the drain rate are in the pipeline model only, and those of a legal spill and
a running drain in the message model only. The last column names the broken variant in ``model/run.sh`` that makes
each check fail, so that every check has been seen to fail once.
``model/run.sh --broken`` builds every variant and passes only when each fails
on the property named. The variants change one
rule of the block, or of the protocol where that is the point (a rule change
is marked as such).

.. list-table::
   :header-rows: 1
   :widths: 26 40 34

   * - Check
     - Meaning
     - Fails in the variant
   * - one owner per line
     - No two valid entries hold the same line.
     - ``*_rule1_ignored``: P2 ignores a way of the other thread.
   * - entry of an aborted thread
     - After the abort's clear, no entry of the thread is valid.
     - ``messages_abort_clears_other``: the abort clears the other thread.
       ``pipeline_abort_keeps_p1``: an abort misses a spill in P1.
   * - stored data is the last spilled data
     - A valid entry holds a line the L2 handed over and its last data, unless
       a re-spill of it is in P1 or P2.
     - ``messages_abort_keeps_spill``, ``pipeline_abort_keeps_p0``: an abort
       misses a spill taken in or before its own cycle.
   * - drained data is not the last spilled data
     - The drained line carries the last data the L2 spilled.
     - ``*_respill_in_drain`` (rule change): spills of the committing thread
       during its drain are taken as ordinary.
   * - drained a line the L2 never spilled, drained entry not held, drain read
       of an entry not held
     - The drain reads and sends a valid line of the committing thread that the
       L2 handed over.
     - ``*_drain_any_owner``: D0 takes a line of either thread.
       ``pipeline_abort_after_d0``: an abort of a thread whose drain has
       started is taken. ``pipeline_abort_after_d0_rule``: the same as a rule
       change, so that the L2 drops its lines too.
   * - last flag wrong, drain line outside a commit
     - ``l2_drain_last`` is set on the final line only, and no line is offered
       outside a commit.
     - ``*_last_always``: the last flag is set on every line.
       ``pipeline_skid_keeps_head``: the skid buffer keeps a line after its
       handshake.
   * - commit done without a spilled line
     - A done pulse without fail comes only after every line the L2 handed
       over was accepted.
     - ``messages_drain_before_spill``, ``pipeline_d0_before_spill``: D0 does
       not wait for a spill of the thread in flight.
   * - done for a thread that is not committing, legal spill taken as a
       protocol error, drain running without a line
     - Messages that the state does not expect.
     - ``*_failed_commit_stays``: a failed commit stays active.
       ``messages_other_spill_dropped``: every spill during a commit is taken
       as a protocol error. ``messages_drain_other_lines``: D0 counts lines of
       either thread.
   * - signature covers stored lines
     - Every valid entry is in its thread's signature.
     - ``*_seed_switch_*``: seeds switch with a spill in flight or a
       signature not empty.
   * - present line is stored or in flight
     - A present line is held, in P1 or P2, or in its abort's clear.
     - ``messages_abort_clears_both``: an abort clears both threads.
       ``pipeline_commit_cycle_spill_dropped``: a spill in the commit handshake
       cycle is taken as a protocol error.
   * - false clear
     - A snoop answers conflict for every thread whose line was present when
       the snoop was taken. In the pipeline model a line that the L2 takes in
       that cycle or in the two after it is answered by the drained result.
     - ``*_no_spill_compare``: no in-flight compare.
       ``pipeline_s3_after_drain_clear``: S3 takes a line whose drain
       handshake falls in the same cycle as gone.
       ``pipeline_no_drained_result`` (rule change): S3 decides from the
       valid bits and signatures alone.
   * - aborted transaction reported success
     - A commit whose request was up when the L2 aborted its thread ends with
       a fail.
     - ``*_waiting_abort_unmarked``: an abort while the request waits leaves
       the commit unmarked. ``pipeline_handshake_abort_ignored``: an abort in
       the handshake cycle is ignored.
   * - fail after a drain valid of the same commit
     - A failed commit offers no line, because its outcome is settled at its
       start.
     - ``*_fail_at_end``: a marked commit drains its lines and reports the
       fail with its done pulse.
   * - conflict without a held line
     - With the tags free in S2 and no spill in flight, the answer is exact.
     - ``pipeline_no_exact_check``.
   * - drain slower than one line a cycle
     - While nothing holds the drain back, the first line is offered four
       cycles after D0 and the others one a cycle. Snoops never slow it.
     - ``pipeline_drain_yields_to_snoop``: D1 waits for a snoop that hits.
   * - commit ends (liveness)
     - From every state the active commit can still end.
     - ``*_spill_closed_in_drain``: the spill port stays closed for the whole
       drain (design review finding 1).

A present line is defined as in the interface specification. A line is present
for every snoop taken from its spill's acceptance cycle up to and including the
cycle in which the L2 takes it on the drain port, or until its thread's abort
or failed commit clears it. The snoop is ordered at its acceptance, so a line
that the L2 takes after that is still answered as conflict. A spill that is
dropped (overflow or abort) is present only until its P2, and so is a spill
whose P2 falls in the cycle of its thread's abort. A spill taken as a protocol
error is never present.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 30 18 18 34

   * - Model
     - States
     - Verifier time
     - Verdict
   * - ``tmob_messages``
     - 834,254
     - 17 s
     - No error found
   * - ``tmob_pipeline``
     - 263,926
     - 161 s
     - No error found

The times are from one ``make model`` with ``MODEL_THREADS=3`` on a shared
machine, and vary from run to run. ``model/run.sh`` takes its thread count from
``MODEL_THREADS`` and uses four without it. With generation and compilation
included, the two models took 24 s and 178 s, and about 100 s of the pipeline
model's run is the liveness proof. ``model/run.sh --broken`` builds the 38
broken variants and runs them on one thread each, three at a time, in about
six and a half minutes (388 s), and each fails on the property named. A run
prints::

   tmob_messages: PASS, 834254 states, 24 s (log build/model/tmob_messages.log)
   tmob_pipeline: PASS, 263926 states, 178 s (log build/model/tmob_pipeline.log)

Decisions
---------

The specification left these points open, and the models take them as below.

- A spill is judged a protocol error at acceptance, from the commit state in
  its P0 cycle.
- The in-flight compare captures the spills in P1 and P2 when S2 reads the
  signatures, not the one in P0, which was taken after the snoop and is not
  present for it.
- A spill takes its hash seed at acceptance, and a snoop uses the seed in force
  in S1. A seed switch empties both signatures in the model, because bits set
  under the old seeds cover no line under the new ones.
- D1 stalls while a spill is in P1 or P2 (the data and tag SRAMs are shared).
  D0 issues only when D1 is free, and the skid buffer gives D0 a credit of four
  lines, counted from D1. The RTL counts its credit of four from the D1 read,
  so it can hold one more line waiting in D1.
- In the message model the L2's own lines of the committing thread count as
  committed from the first drained line, so they never block its way.
- The L2 may start the next transaction of a thread in the thread's done cycle
  (spill, abort or commit), because the commit is not active in that cycle.
- An abort of the other thread does not make room for a drained line. The L2
  refills its way, so only a spill frees it. Otherwise an abort would hide the
  deadlock of design review finding 1 from the liveness check.
- A spill of a thread taken while its commit request waits belongs to the
  commit, even after an abort has marked it, and is discarded when the commit
  fails.
- In the message model a request may wait while no commit is active, which
  covers every order of events within the handshake cycle.
- One snoop is in flight at a time, and snoops go to line 0 only. Snoops write
  no table and the two lines are interchangeable, so this covers every timing
  of a snoop against every history. S4 and S5 only carry the answer to the
  port and are left out.

What the models leave out
-------------------------

- Tag and data errors: every tag compare is exact (*d* = 0 or *d* ≥ 3), so the
  *d* = 1 and *d* = 2 cases of the spill rules, poisoned lines, the address
  error flag and the counters are not modelled.
- Signature false hits: a signature is the exact set of the thread's lines, so
  the models never see a false hit that the exact check must clear.
- More sets, ways or lines, the drain's search across groups, and the RTL's
  start condition. In the model D0 starts once no spill of the committing
  thread is in P0 to P2. The RTL starts the commit once no spill of either
  thread has used the arrays in that cycle or the one before and the thread was
  not cleared in the one before, at most five cycles after the handshake, and
  then searches for two cycles before its first D0.
- The spill's P3. The RTL writes the tag in P2 and the data and check bits in
  P3, sets valid and owner at the end of P3, and stalls D1 for P3 as well. The
  model writes the whole entry at the end of P2. The later valid bit is still
  in time for the next spill's P2 and for every snoop that must find the line.
  A snoop whose S2 falls in P3 sees the signature bits and reads the valid bit
  in S3, after P3, and an earlier one finds the spill in flight.
- Resets, the AXI port, SPILL_EN and SIG_FILTER_EN.
- Data values in the pipeline model, where a flag marks each copy that is older
  than the L2's last spill of the line.
- A spill whose P2 falls in the cycle *a* of its thread's abort. The RTL
  writes its tag and signature bits, counts its P2 events and may set
  ``l2_overflow``, and clears the signature bits and the flag with the rest of
  the thread at the end of *a* + 1. Its valid bit is never set, because its
  P3 falls in *a* + 1. The model takes the other reading and drops the spill
  in P2, so it is never written. Both are safe. The RTL's reading shows at the
  ports only in *a* + 1, where ``l2_overflow`` may read high for that one
  cycle and a snoop whose S2 falls in *a* + 1 may hit the signature bits and
  answer a false conflict if the tags are taken.

Counterexamples
---------------

Nine counterexamples came up while the models were written and later extended.
Two were faults of the rules as first written, and two were cases the rules
did not decide. The other five were faults of the models, where the block did
as the rules say and the model's own bookkeeping was wrong. Each has a bench
case in the testbench's ``model_traces`` run. In the traces, thread 0 and
thread 1 are T0 and T1, and X and Y are lines in one set.

The models were written at the same time as the first RTL, not before it. The
first RTL had the fault of the first counterexample below too. It was found in
a reading of the RTL against the interface and fixed in commit cba5eac, before
the model's trace reached the specification, and the bench cases
``spill_with_commit_below`` and ``spill_with_commit_above`` cover it.

Spill in the commit's own cycle dropped (rule)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The Spill section first said that a spill of the committing thread is a
protocol error from the commit handshake cycle on. The pipeline model then
lost a line and answered a false clear:

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Cycle
     - Ports
     - Inside
   * - 0
     - T0 spills X, T0 commit taken.
     - P0 of X, judged a protocol error.
   * - 1
     - Snoop of X taken.
     - P1 of X.
   * - 2
     -
     - P2 drops X and counts a protocol error.
   * - 3
     -
     - D0 finds no line of T0.
   * - 4
     - ``l2_commit_done``, fail 0.
     - S3 of the snoop. In S2 (cycle 3) T0's signature had no bit for X and
       no spill was in P1 or P2.
   * - 6
     - ``snoop_rsp_conflict`` = 2'b00.
     -

The L2 believes X committed, and X was never drained. When the spill in the
commit cycle was a re-spill of a line already held, the drain sent the older
copy instead. Design review finding 2
had already made D0 wait for such a spill, so the fix was in the wording: a
spill taken in the commit handshake cycle belongs to the commit and is drained,
and the protocol-error window starts in the next cycle. The broken variant
``pipeline_commit_cycle_spill_dropped`` keeps this reading.

Presence of a dropped spill (rule)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The guarantee first said that a line is present from its spill until it is
drained or aborted. A spill dropped for overflow is neither, so it stayed
present for good:

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Cycle
     - Ports
     - Inside
   * - 0
     - T0 spills X.
     -
   * - 2
     - T1 spills X.
     - P2 writes X for T0.
   * - 3
     - Snoop of X taken.
     -
   * - 4
     -
     - P2 of T1's X finds T0's way and drops it (rule 1), ``l2_overflow[1]``
       is set.
   * - 8
     - ``snoop_rsp_conflict`` = 2'b01.
     -

No block can answer conflict for T1 here, since T1 holds nothing. The same held
for the lines of a failed commit, which were never drained. The rule now says
that a dropped spill is present only until its P2, and that a failed commit
ends the presence of its thread's lines at the end of its start cycle.

Abort in S2 and the in-flight compare (undecided)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

T0 spills X and a snoop of X is taken in cycle 0, and T0 aborts in cycle 2,
the spill's P2 and the snoop's S2. The rules did not say whether that abort
removes X from the in-flight compare. With the compare masked by the abort,
the snoop answered 2'b00 in cycle 5. Under the presence rule of the time (an
aborted line is gone for snoops whose S3 is *a* + 2 or later) X was still
present in S3 (cycle 3), so this was a false clear.

The rule now says that a spill dropped by an abort, or whose P2 falls in the
abort cycle, is present only until its P2, so both answers are safe. The RTL
masks the compare: an abort sampled in S2 or earlier removes its thread's
spills from it, and the snoop of this trace answers 2'b00. The pipeline model
follows the other safe reading, in which only an abort sampled before S2
removes a spill, and answers 2'b01. A variant of the pipeline model with the
RTL's mask, run by hand, also passes, with 138,250 states. The bench case
``abort_in_spill_s2`` expects 2'b00.

Spill in the done cycle (undecided)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

T0 spills X in cycle 0 and commits in cycle 2. X is taken in cycle 7, and the
done pulse comes in cycle 8, in which T0 spills Y. The model's L2 still counted
the commit as running and took Y as a protocol error, while the block, whose
commit had ended, stored Y as an ordinary line. The invariant on stored data
failed on an entry the L2 had not handed over. The rules did not say whether
the done cycle belongs to the commit. The model first kept the L2 quiet in that
cycle, and the rule now says that the commit is not active in its done cycle,
``l2_commit_ready`` is high then, and a spill of that thread is ordinary. The
model's L2 may start its next transaction in that cycle.

Stored copy older than a re-spill in flight (model)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

T0 spills X in cycle 0 (written in cycle 2) and again in cycle 2. At the end of
cycle 2 the entry holds the first copy while the L2 has handed over the second,
and the first form of the stored-data invariant failed. The block is right,
since the re-spill overwrites the entry in its P2 (cycle 4). The invariant now
allows an older stored copy while a re-spill of the line by its thread is in P1
or P2.

Re-spill in the abort's clear cycle (model)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

T0 spills X in cycle 0, a snoop of X is taken in cycle 3, T0 aborts in cycle 4,
and T0 spills X again in cycle 5. The model found the lines that the abort
removed by comparing presence before and after the clear cycle (5), so the new
spill of X hid the removal. The snoop, whose S3 is cycle 6 (*a* + 2), was still
expected to answer conflict, and the block answered 2'b00 from the cleared
valid bits, as the rule says. The removal is now taken from the presence at the
start of the clear cycle.

Abort clear against the L2's view (model)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

T0 spills X in cycle 0 (written in cycle 2) and aborts in cycle 3. The L2 drops
X at once, and the valid bit clears at the end of cycle 4, so in cycle 4 the
stored-data invariant failed on an entry the L2 no longer held. The block
follows the rule. The invariant now skips a thread between its abort and the
clear.

Drain rate check off by one (model)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first form of the rate check expected the first line three cycles after
D0. The pipeline offers it four cycles after D0 (D0 in cycle *n*, D1 in
*n* + 1, D2 in *n* + 2, D3 in *n* + 3, offered from the skid buffer in
*n* + 4). The check now expects four cycles and then one line a cycle. The RTL
has the same four cycles from D0, with its D0 two cycles after the commit
starts.

Protocol error against a drained line (model)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This one came up when the drained result was added to the pipeline model:

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Cycle
     - Ports
     - Inside
   * - 0
     - T0 spills X.
     -
   * - 2
     - T0 commit taken.
     -
   * - 6
     - X offered. The L2 holds ``l2_drain_ready`` low in 6 and 7.
     -
   * - 8
     - T0 spills X again.
     - Taken as a protocol error, since the spill port is open after a cycle
       in which the L2 held the drain back.
   * - 9
     - The L2 takes X. Snoop of X taken.
     - The model sets the snoop's ``need`` and ``drained`` for T0.
   * - 10
     -
     - P2 drops the protocol-error spill, and the model clears the snoop's
       ``need`` for T0.
   * - 12
     -
     - S3 answers conflict for T0 from the drained result, with ``need`` = 0.
   * - 14
     - ``snoop_rsp_conflict`` = 2'b01.
     -

The check that failed was conflict without a held line. The block was right,
since the drained X was present when the snoop was taken. When P2 dropped the
protocol-error spill, the model removed X's presence for T0 and with it the
snoop's ``need``, although that spill had never been present. The model now
skips protocol-error drops when it removes presence. The bench case ``respill_while_drain_held`` holds the drain
back in the same way, counted from the cycle the line is first offered, and
expects 2'b01 five cycles after the snoop.
