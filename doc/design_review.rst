Design review
=============

Before any design work the plan was checked against the specification by
working concrete cases through it: ordinary traffic, limits, errors and mode
changes, and the timing, area and power budgets. Rows 1 to 11 come from that
check. Rows 12 to 15 came from a later review of the plan and the requirements,
and are listed in the order they were found. Rows 16 to 24 came from reading
the records of the first routed run, full-2, against its sign-off misses.
Rows 25 to 33 came from release 1.1's job on the kit-update level's margins,
and row 34 from a failing bench case after release 1.0. Each numbered row is a
fault shown by a failing case, with the fix and the test or run that covers
it. The last two rows were examined and are not faults.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Thread 1 fills L2 set S, and thread 0 commits a line X that maps to S.
       The L2 can only make room by spilling a thread 1 line, but the spill
       port was closed for the whole drain, so the L2 holds
       ``l2_drain_ready`` low forever.
     - High
     - During a commit the spill port is ready in a cycle after the L2 has
       held the drain back. A spill of the committing thread in that window is
       dropped and counted as a protocol error.
     - ``test=deadlock``, case ``drain_held_for_other_spill``
   * - 2
     - A thread 0 spill and a thread 0 commit complete their handshakes in
       cycle *c*. D0 starts at *c* + 1 above entry 10, and P2 writes entry 5
       at *c* + 2, below the pointer. The line is never drained, the signature
       clears, and snoops answer clear. With an abort in *c*, the spill
       survives and is drained at the next commit.
     - High
     - The commit starts only once no spill has held the arrays in that cycle
       or the one before, so a spill taken in the commit's own cycle is
       written and then drained. An abort drops every spill of its thread in
       P0 and P1, including one taken in its own cycle, and clears a spill in
       P2 with the rest of the thread.
     - ``test=ordering``, cases ``spill_with_commit_below``,
       ``spill_with_commit_above``, ``spill_with_abort_below``,
       ``spill_with_abort_above``
   * - 3
     - The last spill of thread A meets a full set in P2 at *t* + 2, while its
       commit was presented at *t* + 1 and is taken at *t* + 3. Overflow was
       cleared at commit, and the L2's later abort is ignored because A is
       draining, so A commits without the dropped line.
     - High
     - ``l2_overflow`` clears only on abort or on a failed commit. A commit of
       a thread with overflow set ends at once with ``l2_commit_fail``, and its
       lines are discarded as on abort.
     - ``test=ordering``, cases ``overflow_then_commit_1``,
       ``overflow_then_commit_2``, ``overflow_then_commit_3``
   * - 4
     - One bit of line X's stored tag flips. A snoop to X matches no way and
       answers clear. A re-spill of X takes a free way, so X has two entries
       and the drain sends the stale one after the new one. With two flipped
       bits the drain cannot recover the address at all.
     - High
     - A stored codeword within one bit of the looked-up one matches. At two
       bits S3 answers conflict and P2 drops the spill as an overflow. Both
       cases are counted. D3 first sent such a line poisoned, which row 15
       replaced.
     - ``test=tag_errors``, cases ``tag_one_bit``, ``tag_two_bits``
   * - 5
     - Both signatures are empty and a seed write is waiting. Thread 0's first
       spill is in P2 with bank indices from the old seeds, and the seeds
       switch on the same edge. Every later snoop to the line hashes with the
       new seeds, misses and answers clear. If the write waited on the bus
       instead, back-to-back transactions could hang the AXI port.
     - High
     - Seeds take effect only in a cycle with both signatures empty and no
       spill in P0 to P2, and spill acceptance is held for that cycle. The AXI
       write completes at once into a pending register with a status bit.
     - ``test=seeds``, cases ``seed_write_p0``, ``seed_write_p1``,
       ``seed_write_p2``
   * - 6
     - The drain yields the tags to every snoop that hits a signature. A full
       signature (each 256-bit bank about 86% set at 1,024 bits) gives a false
       hit on about 56% of snoops. At one snoop a cycle the drain takes about
       1,170 cycles, its rate depends on ``SIG_BITS``, and a remote core that
       retries one line stops it outright.
     - High
     - Spills, then the drain, own the tags. A snoop that hits a signature
       while the tags are taken answers conflict for the threads that hit,
       without the exact check.
     - ``test=drain_snoop``, case ``drain_with_snoops``: a full 512-line
       commit with a snoop every cycle and every response checked, drained
       within 530 cycles. ``test=workload``, case ``fill_and_drain``:
       ``FIGURE drain_cycles`` 519 for 512 lines
   * - 7
     - A spill could start P1 only with no snoop in S1 or S2. With one snoop a
       cycle, each spill waited four cycles and then closed the snoop port for
       four more, so spills ran at one in eight cycles. The guard held
       ``snoop_req_ready`` low until the spill's write, which never comes when
       an abort drops the spill.
     - Medium
     - The guard is gone (finding 6). S3 also compares against every spill
       whose signature bits were not yet set when S2 read the signatures.
     - ``test=workload``, case ``fill_and_drain``: 512 spills with a snoop
       every cycle give ``FIGURE spill_interval`` 2, and the run gives
       ``FIGURE snoop_latency`` 5. ``test=ordering``, cases
       ``snoop_meets_spill_p1``, ``snoop_meets_spill_p2``
   * - 8
     - ``rst_n`` is first sampled low on a clk edge between two aclk edges.
       The clk logic is in reset at once, but the AXI ready outputs, launched
       from aclk flops, fall only at the next aclk edge, so a write handshake
       in between is accepted and lost.
     - Medium
     - ``rst_n`` is registered on aclk edges (``core_reset_q``), and that copy
       resets the clk domain and gates the AXI ready outputs.
     - ``test=core_reset``, cases ``reset_phase0``, ``reset_phase1``,
       ``first_cycle_access``
   * - 9
     - The scan ports in ``func`` had 1,176 ps outside against the aclk edge
       one clk period after launch. That left the last flop of a clk chain 0 ps
       to reach ``scan_out`` before uncertainty and clock-to-Q, and about
       −100 ps after them, before any clock insertion.
     - High
     - Scan ports are budgeted in ``shift`` against the scan clock. In
       ``func``, ``scan_en`` is held at 0, and ``scan_in`` and ``scan_out``
       take the 470 ps and 530 ps budget against clk, with chains that start
       and end near the south edge.
     - Sign-off timing checks ``sdc``, ``constrained`` and ``slack`` in
       ``func`` and ``shift``, in the early run on the placed database and in
       the full run
   * - 10
     - The typical-only SRAM model was derated by 10%, but the kit's own slow
       to typical ratio for cells is 1.33 to 1.47. At 1.4 times typical
       (305 ps clock to Q, 70 ps setup) and with the one-bit-tolerant compare,
       P2 needs about 1,060 ps of 1,176, not 710.
     - Medium
     - SRAM paths are budgeted at 1.4 times typical, with the compare in P2
       and S3. Figures that rest on the SRAM model are marked as estimates.
     - Runs place-1 and place-2 in runs/, with the placed setup slack of
       every SRAM read path at the slow corner against the 80 ps margin
       (worst 158.6 ps and 80.5 ps), and the routed timing after it
   * - 11
     - Two stacked 128x64 tag macros are 43.2 um high, against a 42 um row.
     - Medium
     - Row 4 is 44 um high, and the north band takes the rest of the outline.
     - scripts/check_floorplan.tcl in CI (macro legality, orientation,
       keep-outs) and the sign-off ``macros`` check
   * - 12
     - Line X of thread T waits on the drain port with ``l2_drain_ready``
       low. A snoop of X is taken in cycle 10 and misses in the L2's own
       tags, and the L2 takes X in cycle 11. The snoop's S3 in cycle 13 finds
       X's valid bit clear and answers clear as well, so the requester reads
       stale memory.
     - High
     - S3 also compares the snoop's address with the lines that the L2 took
       on the drain port in the snoop's S0, S1 and S2 cycles (the drained
       result). Every line the block held when the snoop was taken then
       answers conflict.
     - ``test=drain_snoop``, cases ``drained_result_example``,
       ``drained_result_before``, ``drained_result_same_cycle``,
       ``drained_result_last_1``, ``drained_result_last_2``,
       ``drained_result_valid_3``. The assertion ``snoop_drain_order``, now on
       every snoop taken up to the handshake cycle. The pipeline model's
       check false clear, which fails in ``pipeline_no_drained_result``
   * - 13
     - No commit point was defined. An L2 that keeps its own lines of T
       speculative until the done pulse can fill the set that a drained line
       needs, and then holds ``l2_drain_ready`` low for good. An L2 that makes
       them non-speculative at the commit handshake can still receive
       ``l2_commit_fail`` after part of the transaction was visible, when a
       spill taken in that cycle overflows in P2.
     - High
     - The block already settled the outcome at the commit start, before any
       line is offered, so the fix is in the specification. The first
       ``l2_drain_valid`` of a commit, or the done pulse of a commit with no
       line, is its commit point, after which the commit cannot fail. There
       the L2 must make its own lines of T non-speculative, and it must not
       hold ``l2_drain_ready`` low until the done pulse.
     - ``test=ordering``, case ``overflow_in_commit_cycle``. The assertion
       ``fail_after_offer``. The models' check fail after a drain valid of
       the same commit, which fails in ``*_fail_at_end``
   * - 14
     - Thread A drains while the L2 holds it back, and thread B's commit
       request waits. The L2 aborts B, and B's commit, taken later, finds no
       line and reports success. An abort in the cycle of B's commit
       handshake was ignored, so B's lines went to an L2 that had discarded
       its own part of the transaction.
     - High
     - An abort of T while ``l2_commit_valid`` is high for T, waiting or in
       the handshake cycle, takes effect and marks that commit failed. Only
       an abort after the handshake cycle is ignored. ``l2_commit_valid``
       must hold with its thread until the block takes it.
     - ``test=ordering``, cases ``abort_waiting_commit``,
       ``abort_before_commit_request``, ``abort_after_commit_cycle``.
       ``test=model_traces``, case ``abort_in_commit_cycle``, which now
       expects a failed commit. The assertion ``commit_request_held``. The
       models' check aborted transaction reported success, which fails in
       ``*_waiting_abort_unmarked`` and ``pipeline_handshake_abort_ignored``
   * - 15
     - Two bits of line X's stored tag flip. The review expected a false
       clear, from S3 matching only within one bit, and a drain to a wrong
       address. The snoop half was already handled, because S3 counts a way
       at distance 2 as conflict (row 4). The drain half was a fault. An
       uncorrectable tag only poisoned the line, so the L2 would write its
       data under a wrong address.
     - High
     - A new output, ``l2_drain_addr_error``, is set for a line whose tag was
       uncorrectable. The L2 must not write that line and reports a fatal
       error. ``l2_drain_poison`` now covers the data words only.
     - ``test=tag_errors``, case ``tag_two_bits``: conflict at *d* = 2, and
       the drained line with the address error set and poison clear, and
       the counters
   * - 16
     - After extraction the signature banks' gated clocks came about 110 ps
       before the latest branch (run full-2), for -33.0 ps of setup at SS
       and -16.4 ps of hold on the scan hops out of those banks.
     - High
     - Two faults of the tree script. The balance chain of a buffer that
       drove registers and further leaves delayed those leaves twice, and
       gate groups were split by count only. Registers on such buffers are
       now a group of their own, and groups are also split at 40 um across.
     - Run full-3 (the diagnosis) and run full-4: skew at SS after the tree
       50.4 ps against 95.8, 72.7 ps after extraction (83.6 in full-2), and the port registers within 21.6 ps of their mean (56.3) after extraction. Run route-timing-4: skew 71.1 ps and insertion 388.8 ps at SS after extraction, port registers within 21.8 ps of their mean (limit 58.8)
   * - 17
     - Setup read +0.2 ps at global route and -33.0 ps after extraction
       (run full-2).
     - High
     - The clock wire estimate came 33.0 ps late on average over the 8,132
       registers (7.5 ps standard deviation). It is now fitted to the
       extracted arrivals (1.5 ps and 6.8 ps), and global route repairs with
       a margin of 10 ps of setup and 15 ps of hold for what is left.
       Global route and the final stage write every endpoint's slack, and
       ``scripts/slack_correlation.tcl`` compares them.
     - Run full-4: setup after extraction 5.0 ps below global route on average (11.8 ps standard deviation, 2,870 endpoints), against 33 ps at the worst endpoint of full-2. Run route-timing-4: 0.0 ps on average, 9.7 ps standard deviation, 5% quantile -13.6 ps
   * - 18
     - Timing repair on the routed block laid a new global route over the
       existing wires and left 872,621 router markers (trial on full-2).
     - Medium
     - The stage ``5_3_timing_eco`` repairs on extracted parasitics, locks
       every unchanged cell, and gives new global routes only to the nets
       whose pins changed, between ``global_route -start_incremental`` and
       ``-end_incremental``. The detailed route then starts from the guides of
       every net, because with the old wires kept the router could not clear
       its markers in time. What that route leaves is closed by the
       flavour-swap stage, whose swaps keep every wire.
     - Run route-timing-3 on full-4: with the old wires kept, 4,224 markers
       after pass 1 and two restarts on DRT-1231. Run route-timing-4: from the
       guides, zero markers after pass 6 in 1 h 48 min; setup +2.8 ps at SS
       after extraction against -12.2 before, and two flavour swaps for the
       one hold endpoint (-2.6 ps at FF) and one slew pin the route left;
       SIGNOFF PASS
   * - 19
     - Hold missed by 16.4 ps at SS on scan hops while the flow showed hold
       met at FF (run full-2).
     - High
     - Hold is repaired at both corners with 15 ps of margin at global route
       and again on the routed block, and the row 16 skew that caused the
       miss is removed.
     - Sign-off ``slack`` on run full-4: hold met at SS and FF in both modes. Run route-timing-4: the new route took one endpoint to -2.6 ps at FF, a flavour swap on its launch flop took it to +4.2 ps, and sign-off's hold passes at SS (+15.2 ps) and FF in both modes
   * - 20
     - 246 scan enable pins over the slew limit (run full-2): the tree
       builder's clock-gate copies joined the scan enable nets after the
       last repair that saw them.
     - Medium
     - Every stage repairs with ``scan_en`` released, after the copies exist.
     - Sign-off ``electrical`` on run full-4: no scan enable pin over the limit, 25 other pins over it, up to 408.9 ps, on long scan hops and flop outputs. Run route-timing-4 (repair stage buffers and one flavour swap): no pin over, worst 312.6 ps at SS
   * - 21
     - 67.2 ps at one register clock pin at TT against 60 (run full-2), on
       a leaf net of 131 um below a gate copy of a spread group.
     - Medium
     - Gate groups are split at 40 um across (row 16). A leaf whose register
       clock pins still read over 60 ps at SS after the route is split in two
       by the timing repair stage, each half on a copy of the leaf buffer
       under the same parent.
     - Sign-off ``clocks`` on run full-4: 14 pins over, up to 79.1 ps, on three
       leaf nets of nine skid flops each, the worst with 105 um of wire. Run
       route-timing-4, with the three leaves split: no pin over, worst
       48.3 ps at TT
   * - 22
     - 18 M4 spacing markers between an ``rd_out[0]`` pin and the macro
       abutting below (run full-2).
     - Medium
     - Stacked macros stand two M4 tracks apart.
     - Sign-off ``routing`` on runs full-4 and route-timing-4: no router marker and no routing failure
   * - 23
     - 96 of 8,243 registers' names did not match the RTL (run full-2),
       because synthesis stored the unpacked counter array as three words.
     - Low
     - The array is declared packed (RTL commit a91ff3a).
     - Sign-off ``rtl`` on runs full-4 and route-timing-4: every register matches
   * - 24
     - The worst SRAM read had 76.8 ps of slack at global route (run full-3)
       against row 10's 80 ps.
     - Low
     - The gate groups and balance of row 16 changed placement and clock lead, and the figure recovered without a change aimed at it.
     - Run full-4: 79.4 ps at global route and 99.0 ps after extraction; run route-timing-4: 101.2 ps after extraction; run kit-eco-3 (kit-update ECO, raised capacitance, not signed off): 81.0 ps after extraction; run kit-eco-4 (kit-update ECO, signed off): 79.2 ps after its route, and 80.5 ps after one flavour swap on the path, made by the flavour-swap stage's step for SRAM reads under 80 ps (flow commit 8694b99)
   * - 25
     - Release 1.0's kit-update level has +1.1 ps of setup at SS (run
       kit-eco-4, ``u_spill.inflight_addr[29]`` to
       ``u_spill.signature_index[4]``; 8 endpoints under +5 ps, 14 under
       +10 ps), which leaves a top that reads the block flat nothing.
     - Medium
     - The margin ECO stage raises every setup endpoint to 13 ps in its own
       timing (10 ps and a 3 ps guard) by faster flavours of one footprint,
       then larger cells, on each endpoint's worst path. Sign-off's goal on
       ``setup_slack_ns`` is 10 ps.
     - Sign-off ``goals`` at ``tmob_eco``: listed in ``signoff/pending``,
       since the stage has not yet run on that level; tried ahead of its route
       (run margin-trial-1) on the frozen block's global-route database, where
       131 flavour swaps took all 80 endpoints under 13 ps to the goal in the
       stage's timing, and on its final database (+2.8 ps), where 14 swaps took
       all 16
   * - 26
     - Release 1.0's kit-update level has +5.0 ps of hold at FF in both modes
       (13 endpoints under +10 ps in each, worst ``u_spill.data_q[210]`` to
       ``u_spill.data_write_data[210]``), and hold inside a block reads 4 to
       6 ps worse in a top's flat timing than alone (kit notes,
       'signoff help closing', asap7 section).
     - Medium
     - Delay cells (RVT ``BUFx2``) in front of each endpoint's pin, placed at
       the pin, up to 13 ps at SS and FF with ``scan_en`` free; sign-off's
       goal on ``hold_slack_ns`` is 10 ps.
     - Sign-off ``goals`` at ``tmob_eco``: listed in ``signoff/pending``, not
       yet run on that level; tried ahead of the route (run margin-trial-1) on
       the global-route database with a goal of 14 ps, and on the frozen
       block's final database (+4.2 ps at FF), where 50 delay cells went in
       front of 49 endpoints under 13 ps
   * - 27
     - The views' own path reports give hold at the input ports with ideal
       edges, which sign-off, with the ports' drivers, does not read:
       -10.7 ps on ``scan_in[15]`` of ``tmob`` and +0.2 ps on ``tmob_eco``
       (release 1.0). The views reported only their worst path, so no other
       port's figure was known.
     - Medium
     - The views write every input port's worst hold
       (``views/tmob_CORNER.ports.rpt``). The margin stage times the ports
       without their drivers, one corner a session, and adds the hold that a
       port lacks of 3 ps in front of the endpoints of its worst paths.
     - ``make eco-port-hold`` (0 ps at every port in both views), which
       fails on a report with one port set to -1.0 ps
       (``make eco-port-hold-selftest``); not yet run on the kit-update
       level
   * - 28
     - A shift-mode read of run route-timing-4 gave +11.2 ps of hold at FF
       where sign-off read +4.2 ps.
     - Medium
     - Cause: with ``scan_en`` held at 1, OpenSTA passes no clock edge through
       a clock gate whose SE pin is at 1, so every register behind one of the
       163 gates is untimed (on the floorplan database, "No paths found" to
       or from such a register in shift mode, against timed paths in
       functional mode). Sign-off's worst path, ``u_spill.data_q[210]`` to
       ``u_spill.data_write_data[210]``, has both registers behind gate copies
       (``u_spill.u_input_gate.u_icg_copy_4`` and
       ``u_spill.u_copy_gate.u_icg_copy_5`` on the tree database), and it read
       the same hold in both modes, so sign-off appears to have timed gated
       registers in its own way. Any other session that
       reads the SDC as written, a top's included, leaves about 7,300 of the
       8,245 register bits and most scan hops untimed. The flow's hold repair, with
       ``scan_en`` held low, timed each scan hop through the kit's
       unconditioned SI hold check, but not through its checks conditioned
       on SE. The shift-mode SDC now holds the scan flops' SE pins at 1 and
       leaves the port and the gates' SE pins free, and the clock tree, global
       route and timing repair stages repair hold with ``scan_en`` free.
     - Scratch sessions on the floorplan and tree databases (the fault).
       Sign-off's shift mode on the new layout (runs full-5 and kit-eco-5)
       reads the same worst hold as the functional mode, +5.6 and +6.5 ps at
       FF on a scan hop between gated registers, and its report times hops
       through the AXI capture gate
   * - 29
     - Both post-route stages route every signal net again from its global
       route (72,997 nets in the kit ECO), which no hand-off expects of a
       small ECO.
     - Low
     - The margin stage destroys the wires of the nets whose pins changed or
       whose cells moved or changed footprint, routes them incrementally, and
       reports the nets routed, the markers per pass and the time. If the
       router leaves markers or stops three times on pins without access, the
       round's nets are routed from the guides with the rest, and the summary
       says so.
     - Not met at the kit-update level: the chosen nets' route did not
       converge in three tries (design review 32), so that level routes every
       signal net from its guides (run margin-eco-2)
   * - 30
     - In trials of the margin stage, a delay cell's change of a net's pins
       dropped the net's extracted parasitics in the timer, so its other
       loads read hold without their wire delay (an SRAM input 13.9 ps read
       3.7 ps), and ``remove_buffers`` on one new delay cell took out a
       second buffer.
     - Low
     - A rejected delay cell is undone pin by pin. The net keeps its
       extracted wire capacitance as a load until the round's extraction,
       which judges every figure; the error can only add delay cells. The
       stage extracts after each route and starts another round while a
       target is missed. The pin itself gets back by hand the wire delay in
       front of the new cell that the timer drops (flow commit cf3fb86): on
       ``scan_in[15]``'s first scan flop that wire is 31 ps on the frozen
       block and 34.0 ps on the kit-update level, more than a delay cell adds,
       so without it the timer read a loss.
     - Trials on the global-route and final databases (run margin-trial-1);
       the kit-update level's first round ahead of its route (run
       margin-eco-1), where one delay cell raised that pin from 0.2 ps of
       hold with ideal edges to its goal in the stage's estimate
   * - 31
     - The margin stage's first round on the kit-update level chose 120 nets
       to route, and 405 had no wires after ``global_route
       -end_incremental``: 76 whose only change was a swap of one footprint,
       209 with no change at all, 7 of the 405 clock nets. The installed
       global router destroys the wire of every net that its callbacks mark
       in incremental mode, and each swap or resize that the stage tried and
       undid there marked its nets. The detailed route then covered the whole
       die in each pass (about 20 minutes), left 6,064 and 4,552 markers, and
       stopped three times on pins without access points (DRT-1231).
     - High
     - The stage makes its edits with the incremental mode closed, destroys
       the wires of the nets it chose and unhooks one load of each ahead of
       it, reads the guides and opens the mode after the edits, and hooks the
       loads back inside it, so that the router marks those nets alone with a
       changed pin set; a net outside the choice without wires after the
       global route stops the stage.
     - Run margin-eco-1 (the fault); the change tried ahead of its route on
       the kit-update level's database in a scratch folder
       (``MARGIN_PLACE_ONLY=1``): the same 78 changes, 120 nets chosen and
       120 nets without wires after the global route, each with new guides,
       no clock net among them; its detailed route has not run
   * - 32
     - With only its 120 chosen nets to route (run margin-eco-2), the margin
       stage's detailed route on the kit-update level stopped at 85% of its
       first pass with DRT-1231 on ``u_drain.out_q[640]/SE``, the same pin as
       in run margin-eco-1. That flop neither moved nor changed, and no
       changed cell stands in its row or the rows beside it. With that net's
       wire destroyed, the second try left 3,953 markers after its first pass
       and about 3,600 in its second, 8% a pass, while each pass covered the
       whole die in about 23 minutes at 33 GB.
     - High
     - At the kit-update level the stage routes every signal net from its
       guides (``MARGIN_ROUTE = guides`` in ``flow/eco.mk`` at commit ac3f236), as the kit ECO's
       own route did to zero markers, with guards of 7 ps of setup and 5 ps of
       hold, because every wire then moves. The route of the chosen nets
       alone stays the stage's default. Its cause is not found: the count of
       the second try began at the first try's 1,840 markers, and the same
       parts of the die added the same counts again.
     - Runs margin-eco-1 and margin-eco-2 (three tries of the chosen nets'
       route, then the route from the guides)
   * - 33
     - After the route from the guides (run margin-eco-2), the margin stage's
       own figures, with both corners in one session and ``scan_en`` free,
       read hold of -6.4 ps at SS and -7.5 ps at FF (20 endpoints under
       10 ps), while ``eco/margin/mode_timing.tcl`` on the same database,
       one mode and corner a session, read +32.0 ps and +13.9 ps in both
       modes. The kit's notes warn that a session with several corners mixes
       their delays.
     - High
     - Not fixed yet. The stage's round figures should come from one-corner
       sessions, as its final mode reports do.
     - Run margin-eco-2 (scratch one-corner sessions on its routed round)
   * - 34
     - Thread 0 commits its only line X and the L2 holds the drain. In the
       cycle after the hold, the L2 spills another line of thread 0, which the
       block drops as a protocol error. Snoops of X taken from that spill's
       P2 until the L2 takes X answer 2'b00, although X is present.
     - High
     - The drain arms the signature wipe on the bank flops' data while the
       commit's last line waits, and the bank's clock gate also opened for
       every spill of the thread in P2, so the dropped spill cleared the
       signature early. The gate now opens for a spill only while no wipe is
       armed (commit c45b927), and the assertion ``wipe_only_at_clear``
       checks the open gate against the clear.
     - Bench case ``respill_while_last_line_held`` (fails on the RTL before
       the fix with "false clear", passes after it)
   * - N1
     - The snoop budget leaves 376 ps inside the block, which seemed to leave
       no room for about 300 ps of clock insertion at the output flops.
     - None
     - Not a fault. Sign-off counts port budgets from the mean clock arrival
       at the registers, so insertion cancels, and the port flops need only
       stay within the port-skew window of 5% of the period.
     - Sign-off ``clocks`` check
   * - N2
     - The kit gives M8 and M9 no resistance for the flow's own drop
       analysis, which stops with PSM-0021.
     - None
     - Not a plan fault. Sign-off takes its own values, and the flow sets
       ``set_layer_rc`` on M8 and M9 before its analysis runs.
     - The flow's power-grid stage and the sign-off ``ir`` check
