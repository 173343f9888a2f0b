Release 1.0
===========

Release 1.0 hands off two levels of the TMOB: ``tmob``, the block as frozen and
signed off on the installed kit, and ``tmob_eco``, the same block brought onto
the updated kit (banned masters, 10% more wire capacitance on M2 to M5) by the
kit-update ECO, with no RTL change. Both come from RTL a91ff3a. Release 1.0
is commit 70cabcf, the first to carry this page, on which ``signoff run
--release`` passed at both levels from a clean tree (Release runs). The
repository carries branch main only, so a release is named by its commit; a
tag ``v1.0`` was made on that commit in a local checkout and did not land. The
commit after 70cabcf adds only these runs' results to the documents.

What each level passed
----------------------

.. list-table::
   :header-rows: 1
   :widths: 14 36 50

   * - Level
     - Database
     - Sign-off
   * - ``tmob``
     - run route-timing-4 (flow commit f1cab42), built again from an empty
       build folder to the last digit as run rebuild-1 (flow commit e0d019b)
     - ``make signoff-tmob SIGNOFF_FLAGS=--record`` on rebuild-1's database
       (flow commit fcd0b7d): SIGNOFF PASS, 28 checks, figures equal to
       ``runs/signoff.csv``; our own four checks pass (scan shift through all
       16 chains, SLVT share, four-state reset check, floorplan). The flow
       commits after fcd0b7d redid only the flavour-swap stage of this level,
       which wrote its database byte for byte as before (runs kit-eco-3 and
       kit-eco-4).
   * - ``tmob_eco``
     - run kit-eco-4 (flow commit 8694b99), from rebuild-1's final database
     - ``make signoff-eco SIGNOFF_FLAGS=--record`` (flow commit 8694b99):
       SIGNOFF PASS, 29 checks, with ``[frozen]`` pins and outline, equivalence
       with the frozen netlist, and corners on the updated Liberty and
       extraction rules; our own three checks pass (scan shift, SLVT share, no
       banned master).

Figures
-------

Sign-off's figures unless the row says otherwise; SS is the slow corner with
OCV and uncertainty in.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Limit
     - ``tmob`` (route-timing-4, rebuild-1)
     - ``tmob_eco`` (kit-eco-4)
   * - Setup slack, SS, 850 MHz
     - at least 0
     - +2.8 ps
     - +1.1 ps
   * - Hold slack, SS and FF
     - at least 0
     - +15.2 ps, +4.2 ps
     - +17.3 ps, +5.0 ps
   * - Worst data slew, SS
     - at most 320 ps
     - 312.6 ps
     - 313.1 ps
   * - Register clock pin slew, TT
     - at most 60 ps
     - 48.3 ps
     - 48.8 ps
   * - Static IR drop
     - at most 3% per rail
     - 1.95%
     - 1.95%
   * - Power on the bench's workload
     - 
     - 190.8 mW
     - 191.8 mW
   * - SLVT share (our own check)
     - at most 28%
     - 8.4%
     - 8.3%
   * - Worst SRAM read setup slack (flow report)
     - at least 80 ps (design review 10)
     - 101.2 ps
     - 80.5 ps
   * - Cells placed, cell area
     - 
     - 62,438, 8,538.6 um²
     - 70,932, 9,084.7 um²
   * - Wire length
     - 
     - 650,232 um
     - 655,776 um
   * - Drain of 512 lines, snoop latency, spill interval (bench)
     - 530 cycles, 6 cycles, 2 cycles
     - 519, 5, 2
     - 519, 5, 2
   * - Die
     - 1.6:1, 52% utilization
     - 164.490 x 263.184 um
     - the same (``frozen`` outline: 0 changes)

The ECO's change count
----------------------

Sign-off's ``frozen`` figures against the frozen final database (run
kit-eco-4): 16,870 cells added, 8,376 removed, 228 resized, 22 moved and
51,134 nets rerouted. The list of the changed instances is
``runs/kit-eco-4/changes.rpt`` (written by ``flow/scripts/timing_eco.tcl``,
one line an instance) and ``runs/kit-eco-4/flavour_swaps.rpt`` (written by
``flow/scripts/flavour_swap.tcl``).

Views
-----

``make views`` and ``make eco-views`` write each level's GDS, abstract LEF,
Liberty at SS and FF (each corner in a session of its own, from an SDC without
the ports' driving cell), netlist, SPEF and SDC into ``build/tmob/views`` and
``build/tmob_eco/views``. The integration page gives what the L2, ring stop
and AXI sides need from them.

Release runs
------------

On the release commit 70cabcf, from a clean tree, side by side on 7 jobs each
(about 43 min), with the figures compared against ``runs/signoff.csv``:

.. code-block:: text

   signoff run signoff/tmob.toml --release -j 7 --out build/signoff/tmob_release
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS tmob: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   signoff run signoff/tmob_eco.toml --release -j 7 --out build/signoff/tmob_eco_release
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS tmob_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both runs gave the figures of the recorded runs (``tmob``: setup +2.82 ps,
hold +4.16 ps; ``tmob_eco``: setup +1.10 ps, hold +5.04 ps). On the same
commit our own checks of the frozen block passed again (``make scan-sim``,
``make check-floorplan``, ``make reset-xcheck`` and ``scripts/vt_share.tcl``
on its final database). The ECO's own three checks ran in
``make signoff-eco`` at flow commit 8694b99 on the same final database and
netlist, which the release commit left as they were; they were not run again
on it.

Open
----

- Release 1.0's RTL, a91ff3a, answers a snoop of a commit's last line 2'b00
  while the line still waits on the drain port, if a spill of the committing
  thread is dropped as a protocol error meanwhile (design review 34). Its
  shift-mode constraints held ``scan_en`` at 1, under which OpenSTA passes no
  clock through a clock gate, so a timing session that reads them leaves every
  register behind a gate untimed in shift (design review 28). RTL c45b927 and the
  current shift-mode SDC mend both. ``tmob`` laid out again from them is
  signed off (run full-5, SIGNOFF PASS). The kit-update ECO on it (run
  kit-eco-5) meets every release 1.0 target, and sign-off reads SIGNOFF OPEN
  on release 1.1's goals alone. No release has been cut from these databases
  yet, so the ``--release`` runs have not been made on them.
- Thin margins. ``tmob``: setup +2.8 ps, hold +4.2 ps at FF. ``tmob_eco``:
  setup +1.1 ps, hold +5.0 ps at FF, worst SRAM read 80.5 ps against 80.
  Both are signed off, but a change to the kit's models or to the top's
  port budgets has little room.
- The SRAMs have only a typical model, so every SRAM-based figure (the read
  slack, power and IR drop) is an estimate.
- DRC ran on 92 of the die's 459 windows, as sign-off draws them, and LVS
  traces metal and vias to the cell pins with no device extraction, since
  the kit has no LVS deck; the SRAMs are black boxes in both.
- The Liberty views' own path reports show -10.7 ps of hold at SS on
  ``scan_in[15]`` of ``tmob`` with ideal input edges, and +0.2 ps on
  ``tmob_eco``; sign-off, with the port's driving cell, finds no miss. The top's driver and wire on that port
  must cover it (integration page, Open misses).
- The flavour-swap stage times functional mode only, and the flow has no
  check of its own for a net with pins and no wires; sign-off's routing, lvs
  and parasitics checks found the one such fault (run kit-eco-3).

Release 1.1 (deferred)
======================

Release 1.1 is to hand off the kit-update level with margin for a top that
reads the block flat, closed by a small ECO on its routed database. It is
deferred behind the new layout of both levels from RTL c45b927. Its margin ECO
stage is not part of the build; it is kept in ``eco/margin/`` and runs at
commit ac3f236. Nothing of release 1.1 is signed off.

Targets, at ``tmob_eco``
------------------------

On the extraction with the updated rules and the updated Liberty, both modes:

1. setup at SS at least +10 ps (sign-off goal on ``setup_slack_ns``);
2. hold at SS and at FF at least +10 ps (sign-off goal on ``hold_slack_ns``);
3. hold at every input port in the ECO's own Liberty views, with ideal input
   edges, at least 0 ps (``make eco-port-hold``, whose self-test fails on a
   report with one port set to -1.0 ps);
4. every release 1.0 target still met: SRAM read at least 80 ps of setup slack
   (design review 10), slew, capacitance and clock-pin slew within sign-off's
   limits, SLVT at most 28%, IR drop at most 3%, no banned master, equivalence
   to the frozen netlist, pins and outline unchanged.

Release 1.0's database meets target 4 and misses 1 and 2 (setup +1.1 ps, hold
+5.0 ps at FF, run kit-eco-4); its views reported only their worst path, +0.2
ps on ``scan_in[15]`` at SS, so target 3 has no full figure for it.

What changed so far
-------------------

- The margin ECO stage (``eco/margin/margin_eco.tcl``, block plan section
  "Margin ECO (release 1.1)") ran after the kit-update level's flavour-swap
  stage at commit ac3f236. Its steps, guards and fallback are in the block
  plan; ``eco/margin/mode_timing.tcl`` times one mode at one corner in a
  session of its own for it.
- The views write every input port's worst hold with ideal edges
  (``views/tmob_CORNER.ports.rpt``), and ``make signoff-eco`` runs
  ``make eco-views`` and the port check with its other own checks.
- The cause of the shift-mode reading of run route-timing-4 (+11.2 ps against
  sign-off's +4.2 ps) is found and mended in the shift-mode SDC: design
  review 28.

Runs so far
-----------

The stage first ran ahead of its route (``MARGIN_PLACE_ONLY=1``), in a
scratch folder, on the frozen block's global-route database with global-route
parasitics and on its final database with its extraction (run
margin-trial-1). On the final database it read sign-off's figures of
route-timing-4 (setup +2.8 ps, hold +4.2 ps at FF, -10.7 ps at ``scan_in[15]``
with ideal edges), made 14 swaps and 50 delay cells, and left 136 nets to
route. These trials are not figures of the block.

Its first run on the kit-update level (run margin-eco-1, flow commit cf3fb86)
read release 1.0's figures (setup +1.1 ps, hold +5.0 ps at FF, +0.2 ps at
``scan_in[15]`` with ideal edges) and made its first round's edits: 78
changes, 43 of them delay cells, on 27 setup endpoints, 42 hold endpoints and
``scan_in[15]``. Its detailed route did not end: the global router's
incremental mode had destroyed the wires of 285 nets beyond the 120 that the
stage chose (design review 31), each pass went over the whole die in about
20 minutes, two passes left 6,064 and 4,552 markers, and the router stopped
three times on pins without access points. It was stopped by hand ahead of
its fallback. The stage now makes its edits with the incremental mode closed;
that version has run only ahead of its route.

Its second run (run margin-eco-2) routed the same 120 nets alone first. The
router stopped again on ``u_drain.out_q[640]/SE``, and its retry left 3,953
markers after one pass and about 3,600 in the next, so it was stopped (design
review 32). Flow commit 1c7fa1b then routes every signal net from its guides at
this level, with guards of 7 ps of setup and 5 ps of hold. The first round
made 243 changes (30 swaps, 22 resized cells, 191 delay cells) and routed
73,188 nets to zero markers in 4,922 s. One-corner sessions on that round read
setup +3.3 ps at SS (4 endpoints under 10 ps) and hold +13.9 ps at FF in both
modes. The stage's own two-corner figures read -7.5 ps of hold at FF (design
review 33), and its second round crashed in the timer, so no final database
was written.

Still to come, once the job resumes on the new layout: a round that meets the
setup target, ``make signoff`` with ``--record``, the views, the run record
with the worst paths at each mode and corner, and the ``--release`` runs.

Weak points known so far
------------------------

- Between a change of a net's pins and the round's extraction, the stage
  times that net without its wire delay (design review 30). The error can
  only add delay cells, and each round's extraction judges every figure, but
  a round may add cells that the extraction shows were not needed.
- The route of the changed nets alone has not converged on the kit-update
  level (design review 32), and the route from the guides that replaces it
  moves every wire, by more than the 7 ps setup guard on four endpoints (run
  margin-eco-2).
- The stage's in-session figures, with both corners loaded, disagree with
  one-corner sessions on hold (design review 33), and the timer crashed in its
  second round (run margin-eco-2).
- Even with only the chosen nets to route, the installed detailed router goes
  over the whole die in each pass (about 20 minutes on the kit-update level in
  run margin-eco-1), so a round costs about as much as a full route's first
  passes.
- ``eco/margin/margin_eco.tcl`` repeats procedures of
  ``flow/scripts/flavour_swap.tcl`` and ``flow/scripts/timing_eco.tcl``
  (routing shapes and footprints, flavours, cell and net states, extraction in
  a session of its own). They stay apart because an edit of either older
  script reruns the frozen block's stages.
