Verification
============

The testbench (``tmob_tb``) drives the block only at its ports and judges it
only at its ports. It was written from the interface specification, not from
the RTL. A reference model in SystemVerilog keeps what the block should hold,
and three scoreboards compare every cycle of the ports with it. Directed cases
place requests on the cycles where the design review found faults, and random
runs mix all traffic. Every run ends with ``BENCH PASS`` only when no check
failed.

Structure
---------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``tb/tmob_tb.sv``
     - Top module: clocks, the block as ``dut``, run selection, the checker
       loop, watchdog and verdict. Also the port assertions
       ``snoop_drain_order``, ``commit_request_held`` and
       ``fail_after_offer``.
   * - ``tb/tmob_tb_ports.sv``
     - Interface with every port and the bench's drive, observe and sync
       points.
   * - ``tb/tmob_tb_pkg.sv``
     - SRAM error hooks, line and tag SEC-DED codes, set fold, signature hash
       and the stimulus random generator.
   * - ``tb/tmob_ref.sv``
     - Reference model.
   * - ``tb/tmob_tb_log.sv``
     - Port samples and the error, case and figure report.
   * - ``tb/tmob_tb_l2_check.sv``, ``tb/tmob_tb_snoop_check.sv``,
       ``tb/tmob_tb_axi_check.sv``
     - Scoreboards of the L2, snoop and AXI ports.
   * - ``tb/tmob_tb_l2.sv``, ``tb/tmob_tb_snoop.sv``, ``tb/tmob_tb_axi.sv``
     - Drivers: L2 spills, commits, aborts and drain ready; snoop requests;
       AXI4-Lite master.
   * - ``tb/tmob_tb_cases*.sv``
     - Common steps, directed cases and runs.

``clk`` runs at ``+period_ns`` (1.176 ns by default) and ``aclk`` is derived
from it, rising on every even ``clk`` edge, so cycle *n* of the bench is cycle
*n* of the interface specification. Inputs change 10% of a period after the
rising edge and every process observes the ports at 75%, so no input or output
moves near an edge. The AXI master drives on the even cycles and observes at
the end of the odd ones. The L2 driver records a done pulse before a commit
handshake in the same cycle, because the next commit can be taken in the done
cycle of the one before.

The scoreboards run eight cycles behind the ports. A done pulse in cycle
*d* tells us that a failed commit cleared its thread at the end of *d* − 1, and
a snoop answered in *c* + 5 is judged from the state of *c* + 2 and *c* + 3, so
looking a few cycles ahead keeps the model exact instead of tolerant. Each
cycle is judged in two steps: first every output against the state at the
start of the cycle, then every state change at its end.

Reference model
---------------

The model (``tmob_ref``) keeps the 512 entries (valid, owner, line address,
stored tag word, data and check bits), both signatures as four banks of
``SIG_BITS`` / 4 bits, the overflow flags, the registers and the counters. The
scoreboard calls it at the cycle where each change happens:

- P2 of a spill (two cycles after its handshake) decides the outcome from the
  four ways of the set, with the five rules of the specification, and writes
  the entry with the error masks that the SRAM models applied.
- A drain handshake takes the lowest valid entry of the committing thread. The
  model decodes the stored tag and the eight words as the block must, and
  gives the address, data, check bits, poison and address error to expect.
- An abort in cycle *a* clears its thread at the end of *a* + 1 and drops its
  spills whose P2 falls in *a* + 1 or *a* + 2. An abort sampled while a commit
  request of its thread is valid, waiting or taken in *a*, also marks that
  commit failed, and the scoreboard then expects the done pulse with
  ``l2_commit_fail`` and no line. An abort after the handshake cycle of its
  thread's commit is ignored and counted in PROTOCOL_ERRORS.
- Register writes take effect at the end of clk cycle W + 2, where W is the
  aclk edge that ends the handshake, and reads return the value of W + 1.

The codes, fold and hash were checked against the examples of the interface
specification: the word 0x1 has the check byte 0x07, LA 0x123_4567_89AB has
tcheck 0x56, set 0x1D and the bank indices 101, 251, 16 and 122.

Counters are counted by the block in one cycle of a short window. The model
keeps each counter as a range: an event enters the upper bound when its window
opens and the lower bound when it closes, and a clear inside a window leaves it
in the upper bound only. While a commit runs, the upper bound also holds the
counts of the lines still to drain, because their correction may already have
been counted. Since ``l2_drain_poison`` marks only uncorrectable data words,
DATA_UNCORRECTABLE must count exactly those words, also on a line sent with
``l2_drain_addr_error``.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Port
     - Checked in every cycle
   * - L2 spill
     - ``l2_spill_ready`` is high only out of reset, with SPILL_EN set, outside
       the P1 cycle of a spill, and during a commit only after a cycle in which
       the L2 held the drain back.
   * - L2 drain
     - Every line against the model, in order: address, thread, data, check
       bits, poison, address error and last. Valid and payload hold until the
       handshake. Valid only during a commit of the same thread, and never in
       a commit that an abort marked failed.
   * - Transaction
     - ``l2_commit_ready`` is low exactly while a commit is active. The done
       pulse comes in the cycle after the last handshake, or within seven
       cycles of a commit without lines, with the right thread and fail bit
       (fail after an overflow or an abort's mark).
       ``l2_overflow`` equals the model in every cycle.
   * - Snoop
     - ``snoop_req_ready`` is high out of reset. One response per request, in
       order, five cycles after acceptance. Each answer lies within bounds from
       the model (below).
   * - AXI
     - Address and data accepted together, no access accepted while the
       response of the one before is owed, one response per access, OKAY or
       SLVERR as the register map gives, read data equal to the model (a range
       for counters).
   * - Resets
     - Ready outputs, drain valid, snoop response, done and overflow low in
       every cycle of a core reset. AXI ready and response valid low in an AXI
       reset. Accesses and responses dropped as the specification gives.
   * - All outputs
     - No unknown bit on a control output after the first reset, or on a
       payload under its valid.

For each snoop taken in cycle *c* and each thread, the scoreboard forms a lower
and an upper bound. The lower bound is 1 when the thread's line is present in
S3 (no false clear), when a spill of the thread to the line was taken in *c* or
*c* + 1 and not dropped by an abort by *c* + 2, or when the L2 took a line of
the thread with that address on the drain port from *c* to *c* + 2 (the
drained result). The L2 scoreboard keeps the lines taken on the drain port for
this. The upper bound is the signature hit in S2, that spill or that drained
line. When no spill was taken in *c* or *c* + 1 and no commit is active in
*c* + 2, the tags were free, and the answer must be exact: the signature hit
and a way of the thread within distance 2, or the drained result. When a spill
that goes on holds the tags, the answer must be the signature hit, or 1 for
the spill in flight or the drained line. A line sent with
``l2_drain_addr_error`` may answer either way, because its address is not
known.

Three assertions watch the ports alone. ``snoop_drain_order`` (module
``tmob_tb_order``) checks that a snoop taken in the cycle of a line's drain
handshake or earlier answers conflict for the draining thread. Lines sent with
``l2_drain_addr_error`` are left out. The module ``tmob_tb_commit_rules``
holds the other two. ``commit_request_held`` checks that the bench's L2 holds a
waiting commit request and its thread until the block takes it, and
``fail_after_offer`` checks that a commit that offered a line never ends with
a fail. Each failure is printed and fails the run.

Runs and cases
--------------

The runs are selected with ``+test=NAME`` (and ``+seed=N`` for the random
runs). Each case prints ``CASE name PASS`` when it reached its scenario and no
check failed while it ran.

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - Run
     - Cases
     - What the cases do
   * - ``workload``
     - ``fill_and_drain``, ``mixed_traffic``
     - Fills all 512 entries of thread 0 back to back with a snoop every
       cycle, then commits them with the L2 always ready and no snoops. Then
       3,000 cycles of both threads spilling, committing and aborting, with
       stored errors, random back-pressure and register reads, for the power
       activity.
   * - ``drain_snoop``
     - ``drain_with_snoops``
     - A full 512-line commit with a snoop every cycle, half of them to the
       lines around the drain pointer (design review 6).
   * -
     - ``drained_result_example``, ``drained_result_before``,
       ``drained_result_same_cycle``, ``drained_result_last_1``,
       ``drained_result_last_2``, ``drained_result_valid_3``
     - A line held back on the drain port and one snoop of it, with the
       handshake from one cycle before the snoop to three cycles after it.
       In the before, same_cycle and last cases the line is the commit's
       only one, so its thread's signature clears at the handshake. The
       example is the one of the interface specification (design review 12).
   * - ``ordering``
     - ``spill_with_commit_below``, ``spill_with_commit_above``,
       ``spill_with_abort_below``, ``spill_with_abort_above``
     - A spill in the cycle of its own thread's commit or abort, below and
       above the other line of the thread (design review 2).
   * -
     - ``overflow_then_commit_1``, ``overflow_then_commit_2``,
       ``overflow_then_commit_3``, ``overflow_in_commit_cycle``
     - The fifth spill to a full set, and a commit one, two and three cycles
       after it or in its cycle, which must fail without a line (design
       review 3 and 13).
   * -
     - ``snoop_meets_spill_p1``, ``snoop_meets_spill_p2``
     - A snoop in S2 while the spill of its line is in P1 or P2 (design
       review 7).
   * -
     - ``respill_same_line``, ``snoop_drain_same_cycle``
     - A line overwritten by its own thread and refused to the other. Then
       three snoops taken three, two and one cycles before their line's
       drain handshake, so that the first one's S3 falls in the handshake
       cycle.
   * -
     - ``abort_waiting_commit``, ``abort_before_commit_request``,
       ``abort_after_commit_cycle``
     - An abort of a thread whose commit request waits while the other
       thread drains, which must fail that commit without a line. An abort
       in the cycle before the request rises, after which the commit ends
       without fail or lines. An abort in the cycle after the handshake,
       which is ignored and counted (design review 14).
   * -
     - ``respill_while_last_line_held``
     - A commit's only line held on the drain port while the committing
       thread spills again, which is dropped as a protocol error. A snoop of
       the held line taken after that spill must still answer conflict, and
       the line drains and the commit ends without fail.
   * - ``deadlock``
     - ``drain_held_for_other_spill``
     - The L2 holds the drain until it has spilled a line of the other thread;
       a spill and an abort of the committing thread meanwhile count as
       protocol errors (design review 1).
   * - ``tag_errors``
     - ``tag_one_bit``, ``tag_two_bits``, ``data_one_bit``, ``data_two_bits``
     - Stored tag and data errors through the SRAM error hooks: snoop,
       re-spill and commit of the line, and the counters (design review 4).
       A line with two flipped tag bits answers conflict and is drained with
       ``l2_drain_addr_error`` set, and poisoned only when its words are bad
       too (design review 15). The tag cases also sweep one, two and three
       flipped bits over all 49 bit positions of every way, and the drain
       corrects a flip at every tag, data and check bit.
   * - ``seeds``
     - ``seed_write_p0``, ``seed_write_p1``, ``seed_write_p2``,
       ``seed_all_terms``
     - A seed write applied while a spill is in P0, P1 or P2, then snoops of
       the line, SEED_PENDING, and a line spilled after the switch (design
       review 5). ``seed_all_terms`` runs two seed sets, each the complement
       of the other, and spills, snoops and aborts 1,000 lines alone under
       each, so that every term of every bank hash can move a snoop's index
       onto a clear bit.
   * - ``core_reset``
     - ``reset_phase0``, ``reset_phase1``, ``first_cycle_access``
     - ``rst_n`` asserted and released on an even and on an odd cycle in
       mid-traffic with AXI accesses pending and a line in every set. The
       reset starts in the cycle of a done pulse, or while the L2 holds a
       drained line back. Then a spill, snoop, commit and AXI read in the
       first cycle after the reset (design review 8).
   * - ``axi_reset``
     - ``axi_reset_mid_traffic``, ``first_cycle_access``
     - ``axi_aresetn`` alone with accesses in flight while the L2 and snoop
       traffic goes on, then accesses in the first aclk cycle after it.
   * - ``registers``
     - ``register_map``, ``wstrb``, ``slverr``, ``counters``, ``status``
     - Reset values, byte strobes, SPILL_EN and SIG_FILTER_EN, SLVERR cases,
       counters after ECC, overflow and protocol events, a clear with no
       strobe and a read that meets it, and the STATUS fields.
   * - ``random`` (seeds 1, 2)
     - ``random_traffic``
     - Both threads on a few crowded sets, a snoop every cycle, commits and
       aborts at random cycles, stored errors, back-pressure on the drain and
       the AXI responses, and random register accesses, each presented while
       the response of the one before is still owed.
   * - ``model_traces``
     - ``spill_in_commit_cycle``, ``respill_in_commit_cycle``,
       ``dropped_spill_presence``, ``abort_in_spill_s2``,
       ``spill_in_done_cycle``, ``respill_before_commit``,
       ``respill_after_abort``, ``abort_cycle_before_commit``,
       ``drain_first_line``, ``respill_while_drain_held``
     - One case per protocol-model counterexample, each on a block just out
       of reset with requests on the cycles of the trace, and the answers,
       drained lines, done pulse and counters that the trace gives. A further
       case, ``abort_in_commit_cycle``, holds an abort in the cycle of its
       thread's commit handshake, which must fail the commit without a line
       (design review 14).

Figures
-------

The workload run prints the figures, and the drain_snoop run also holds its
full commit to the same bound.

.. list-table::
   :header-rows: 1
   :widths: 22 48 15 15

   * - Figure
     - Definition
     - Limit
     - Measured
   * - ``drain_cycles``
     - Commit handshake to the last line's handshake, both counted, for 512
       lines with the L2 always ready and no snoops
     - 530
     - 519
   * - ``spill_interval``
     - Longest gap between acceptances of back-to-back spills with a snoop
       every cycle
     - 2
     - 2
   * - ``snoop_latency``
     - Longest acceptance-to-response distance in the run
     - 6
     - 5

Choices where the specification leaves room
-------------------------------------------

- During an active commit the bench does not model which cycles the drain
  reads a tag, so a snoop with a signature hit may answer either way unless
  the line is present.
- A pending seed set is taken as possibly switched once a cycle has had both
  signatures empty, no spill in P0 to P2 and the spill port closed. The next
  spill then uses the new seeds, and SEED_PENDING may read either value until
  then.
- A snoop of a line sent with ``l2_drain_addr_error``, by the line's own
  address or by the one sent, may answer either way where the drained result
  would apply, because the block cannot know the line's address.
- A spill taken in *c* whose P2 meets an abort in *c* + 2 does not count as
  present for a snoop taken in *c*. The interface specification removes it
  from that snoop's in-flight compare, so the block answers 0 for it. The
  scoreboard accepts either answer there, and the case ``abort_in_spill_s2``
  checks the exact answer, 2'b00.

What is not checked
-------------------

- The exact answer of a snoop whose S2 meets a spill in P1 or P2 that an abort
  or a protocol error drops. The tags are taken then, but the scoreboard
  accepts either answer.
- That ``l2_spill_ready`` is high whenever the rules allow it. Only the
  spill_interval figure measures it.
- The drain pipeline's internal timing (D0 to D4) and the exact cycle of a
  seed switch.
- The latency of AXI responses, beyond their order and count.
- Counter saturation, which needs 2^32 events.
- An abort of a thread after its own commit's handshake while a second commit
  request of that thread waits. The specification ignores such an abort and
  leaves the second request unmarked, but no bench traffic raises a second
  request of a thread during its own commit.
- Scan (``scan_en`` stays low) and any ``SIG_BITS`` other than 768, since
  the bench does not override parameters.

Each check was seen to fail once: a copy of the block built under build/ with
a fault forced at one port at a time (a cleared conflict bit, a late response,
a flipped drain data, check or address bit, a missing last, poison or fail bit,
a wrong done thread, a cleared overflow, a ready high in P1 or during a drain
or a reset, an AXI ready high while a response is owed, a flipped read data
bit, a wrong response code, a payload changed while held back) failed at least
one run, with the error naming the check.

Own sign-off checks
-------------------

The signoff command does not flush scan chains, look for unknown outputs
after reset or count threshold-voltage flavours, so we cover these with three
short scripts of our own. ``make signoff`` runs them after the command on the
final build, and each one prints a line per item and a verdict and exits
non-zero on any miss.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Target
     - Script and input
     - What it checks
   * - ``scan-sim``
     - ``scripts/scan_shift.sh`` on ``6_final.v`` and
       ``reports/scan_chains.txt``
     - A Verilator model of the netlist is shifted with ``scan_en`` high and
       one 10 ns clock on both ``clk`` and ``aclk``. Each of the 16 chains
       takes 0110 and 124 random bits at ``scan_in``, and the pattern must
       appear at ``scan_out`` after exactly as many shifts as the chain list
       gives flops. SDFH has only QN, so the pattern comes out inverted when
       that count is odd.
   * - ``reset-xcheck``
     - ``scripts/reset_xcheck.sh`` on the RTL of ``rtl/files.f``
     - A four-state Icarus run from power-up. Both resets are asserted at
       time zero and held for their minimum (``rst_n`` for two aclk edges,
       ``axi_aresetn`` for one), with every other input at 0. For 64 clk
       cycles after each reset ends, no ready, valid, done, fail, last,
       poison, address error, thread, overflow or snoop response bit, and no
       AXI response bit, may be X or Z (25 bits in all).
   * - ``vt-share``
     - ``scripts/vt_share.tcl`` on ``6_final.odb``
     - SLVT cells over all standard cells must not exceed 28%. Taps, fill,
       decap and the SRAM macros are not counted.

The scan model takes its cells from the kit's slow-corner Liberty through
Yosys ``read_liberty``. That leaves out the clock gate, so
``tests/cases/clock_gate_cell.sv`` models ``ICGx1_ASAP7_75t_R`` as a latch
open while the clock is low. The SRAMs are our models in ``tb/sram``. We build
without Verilator's DFG pass and with unoptimized C++, which brings the build
of the 52,000-cell netlist down to under two minutes and also avoids the DFG
fault described under Known weaknesses. The reset run uses
``tests/cases/icarus_tb_pkg.sv`` in place of the testbench package, which
Icarus cannot compile, because the SRAM models need only its three error
masks.

Each check has a self-test that must fail:

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Target
     - Damaged input and the expected miss
   * - ``scan-sim-selftest``
     - The netlist with the SI nets of the 11th and 16th flops of chain 5
       swapped. Five flops then close on themselves, and only chain 5 may be
       reported, as five flops short.
   * - ``reset-xcheck-selftest``
     - A copy of the RTL without the reset of ``s4_valid_q`` in the snoop
       pipeline. ``snoop_rsp_valid`` must be reported unknown.
   * - ``vt-share-selftest``
     - The final database against a limit of 0%.

What these checks leave out:

- Scan capture and the timing of shift. The model has no delays, and the
  shift-mode timing is judged by the signoff command. Verilator is
  two-state, so a floating scan input shows up only as a wrong pattern.
- Which flops each chain holds and in what order. Only the length and the
  path from ``scan_in`` to ``scan_out`` are checked.
- Reset in mid-traffic, each reset alone, and the first access after it.
  The testbench's ``core_reset`` and ``axi_reset`` runs cover these. The
  reset check also reads only the RTL, not the netlist, and leaves out the
  data and address buses, which may stay unknown until a transfer.
- A reset shorter than its minimum. With ``rst_n`` sampled low by one aclk
  edge the check still passes, because the block clears its state at the end
  of the first reset cycle. With no core reset at all it reports 15 of the 16
  core-reset bits unknown.
- Area or leakage by flavour. The SLVT limit is a share of cells.

The final netlist has not been built yet. The scan and SLVT checks were run
on a netlist written from a development database after scan stitching, from
an earlier netlist than place-2 (51,109 standard cells and 8,493 scan flops,
no clock tree), and again on that database after the clock tree (59,095
cells, with clock and hold buffers on the scan paths). The reset check and its
self-test last ran on the RTL of commit 065e1ed. Cycles count the first clk
edge as 0, and times are on three cores.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Check
     - Result
     - Time
   * - ``scan-sim``, stitched
     - 16 of 16 chains pass, 8,493 flops (15 chains of 559 or 560 on clk,
       one of 102 on aclk)
     - 114 s to build, under 1 s to run
   * - ``scan-sim``, after the tree
     - 16 of 16 chains pass
     - 106 s to build, under 1 s to run
   * - ``scan-sim-selftest``
     - ``MISS chain 5 (clk, 559 flops): pattern out after 554 shifts``
     - 104 s
   * - ``reset-xcheck``
     - Pass. All 25 bits are unknown before the first clock edge and known
       from cycle 4 (core) and cycle 2 (AXI) on
     - 77 s to compile, 1 s to run
   * - ``reset-xcheck-selftest``
     - ``MISS snoop_rsp_valid is x in cycle 5, 1 after the core reset ended``
     - 75 s
   * - ``vt-share``
     - Pass, SLVT 4.8% of 51,109 standard cells (4.9% of 59,095 after the
       tree)
     - 3 s
   * - ``vt-share-selftest``
     - ``vt_share: FAIL, SLVT is 4.8% of 51109 standard cells, above 0.0%``
     - 2 s

Known weaknesses
----------------

These were found by probes of the bench and are not fixed yet.

- Mutant runs: with the default draw one mutant survived, in the snoop's
  bank-3 hash (``u_snoop.g_hash[3].u_hash.high_fold[7]`` stuck at 0 in one
  term). A low hash bit moves the bank index only through the scaling carry,
  in about 0.5% of lines, and the seed must have that term's bit set. The
  case ``seed_all_terms`` was added for it: on a copy of the RTL with that
  fault built by hand under build/, it reported four false clears in 2,000
  lines, and it passes on the RTL. The sign-off mutant run on commit 396e5f4
  then caught every mutant of both groups, with no survivor.
- With ``signoff run ... --only mutants --seed 2`` the run with no mutant on
  fails six runs (every AXI write times out). The cause is in the simulator,
  not in the block or the bench: in that draw Yosys writes the term
  ``axi_awvalid & axi_wvalid`` twice, Verilator 5.046's DFG pass merges the two
  copies into one variable that is set only at time zero, and awready and
  wready never rise. The same file built with ``-fno-dfg`` passes all twelve
  runs, and the default draw, whose mutant 91 makes the two terms differ,
  passes. The RTL passes the bench directly. The gate-level runs on the
  synthesized netlist of commit 065e1ed met the same fault: every run with an
  AXI write failed, and the netlist passed all 48 runs when built with
  ``-fno-dfg``. The term then read only inputs that the bench writes through
  its virtual interface, so the model left them out of its run-time code. The
  bench now also writes every such input at its idle value from the reset
  block, which changes no stimulus and keeps them in that code.
- Some checks are looser than the block: a commit without lines may take seven
  cycles (the block takes six), several counter windows are wider than the
  interface gives, the case ``drain_first_line`` accepts the first line from
  cycle 9 to 14 after the commit (the block gives 13), and random runs accept
  either answer for a spill whose P2 meets an abort in the snoop's S2 (only the
  directed case checks the exact answer).
