margin-eco-2: the margin ECO on the kit-update level, routed from the guides
=============================================================================

The second run of the margin ECO stage (``flow/scripts/margin_eco.tcl``, stage
``5_4_kit_eco_margin``) on the kit-update level, RTL a91ff3a, with
``make eco NUM_CORES=14`` on the build folder of run margin-eco-1. The kit
ECO's route and flavour-swap stage were not redone, since their inputs had not
changed. The stage ran twice in this run. The first start (flow commit be11f31)
routed its chosen nets alone and was stopped by hand in its second try. The
second start (flow commit 1c7fa1b) routed every signal net from its guides.

.. image:: margin-eco-2/routed.png
   :width: 220
   :alt: the margin ECO's first round, routed from the guides

The picture is the first round's routed database
(``build/tmob_eco/5_4_kit_eco_margin_round1.odb``). No final database was
written, and nothing of this run was signed off.

First start: the chosen nets alone
----------------------------------

The first round made the same 78 changes as in run margin-eco-1 (43 delay
cells), and the global router left exactly the 120 chosen nets without wires.
The detailed route (14 threads) went as follows, from the stage's log (copied
aside before the stop):

.. code-block:: text

   try 1   pass 0 stopped at about 85% after 24 min 26 s (1,840 markers so far):
           DRT-1231 on u_drain.out_q[640]$_DFFE_PN_/SE, the pin of margin-eco-1;
           its net (net15351, a scan-enable buffer net) lost its wire too
   try 2   pass 0: 3,953 markers (22 min 51 s)
           pass 1: 3,826 at 30%, 3,743 at 60%, 3,632 at 80% (22 min 32 s);
           stopped by hand
   peak memory 33.3 GB

That flop neither moved nor changed, and no delay cell of the round stands
within 2 um of it in its row or in the rows beside it (a scratch session on the
saved placed database of that start; resized cells were not looked for). The
count of the second try began at the first try's 1,840 markers, and the same
parts of the die added the same counts as in the first try (853, 423 and 564
markers at 30%, 60% and 80%), so the markers come from the same places each
time. At 8% fewer markers a pass, the ten passes that the stage allows could
not reach zero, and each pass took about 23 minutes. Together with the three
tries of run margin-eco-1, that made three tries of the chosen nets' route that
did not converge (design review 32). The stage was stopped, and flow commit
1c7fa1b set the kit-update level to route every signal net from its guides
(``MARGIN_ROUTE = guides``), the route that brought the kit ECO's 72,997 nets
to zero markers in run kit-eco-4. Since every wire then moves, and the kit's
notes give slack within 7 ps after such a route, the setup guard went from 3 to
7 ps. Delays at FF are about 0.6 times those at SS here, so the hold guard
went from 3 to 5 ps.

.. code-block:: text

   [ERROR DRT-1231] Pin u_drain.out_q\[640\]$_DFFE_PN_/SE does not have access point
   margin_eco: router stopped on pins without access, 1 more nets lose their wires: net15351
   [INFO DRT-0199]   Number of violations = 3953.
   [INFO DRT-0267] cpu time = 04:58:49, elapsed time = 00:22:51, memory = 29568.58 (MB), peak = 33297.74 (MB)
       Completing 80% with 3632 violations.

Second start: edits
-------------------

From ``build/tmob_eco/logs/5_4_kit_eco_margin.log``. The input reads as in
margin-eco-1 (setup +1.1 ps, 14 endpoints under 10 ps; hold +17.3 ps at SS and
+5.0 ps at FF, 13 endpoints under 10 ps at FF; SRAM read 80.5 ps; SLVT 8.3%;
+0.2 ps at ``scan_in[15]`` with ideal edges).

.. code-block:: text

   margin_eco: round 1 setup pass 1, 86 endpoints under 17 ps
   margin_eco: round 1 setup pass 2, 4 endpoints under 17 ps
   margin_eco: round 1 setup pass 3, 2 endpoints under 17 ps
   margin_eco: round 1 setup endpoint u_spill.signature_index[4]$_DFF_P_/D left at 14.4 ps
   margin_eco: round 1 setup endpoint u_spill.signature_index[14]$_DFF_P_/D left at 14.5 ps
   margin_eco: round 1 hold pass 1, 188 endpoints under 15 ps
   margin_eco: round 1 hold pass 2, 2 endpoints under 15 ps
   margin_eco: round 1, 243 changes, 437 nets lose their wires, 437 nets to route
   margin_eco: round 1 route ended 'not tried' (MARGIN_ROUTE = guides), routing every signal net from its guides

The legalizer moved only the new and resized cells, at most 4.7 um (113.9 um in
all). The edits took 54 minutes.

243 changes in all: 30 flavour swaps, 22 resized cells and 191 delay cells
(from the round's saved state, ``5_4_kit_eco_margin_round1_state.tcl``).

Second start: route and extraction
----------------------------------

Every signal net from its guides, 14 threads, from the round's saved state:

.. code-block:: text

   nets 73,188, markers per pass 18,183, 2,669, 1,668, 29, 8, 8, 0; 4,922 s; clean

After the extraction, the stage's own figures (both corners in one session,
``scan_en`` free) read:

.. code-block:: text

   margin_eco: after round 1, slow setup WNS ps 3.3
   margin_eco: after round 1, slow setup endpoints under 10 ps 4
   margin_eco: after round 1, SRAM read worst slack ps 86.8
   margin_eco: after round 1, max slew violations 1
   margin_eco: after round 1, slow hold WNS ps, both modes -6.4
   margin_eco: after round 1, fast hold WNS ps, both modes -7.5
   margin_eco: after round 1, fast hold endpoints under 10 ps 20
   margin_eco: after round 1, SLVT share % 8.3
   margin_eco: after round 1, input port hold ps, ideal edges 5.4
   margin_eco: round 1 took 7837 s

Its second round then crashed in its first setup pass, inside the timer
(``std::vector<sta::TableBlock<sta::Edge>*>`` index assertion, signal 6), so
the stage wrote no database of its own and final did not run.

``flow/scripts/mode_timing.tcl`` on the round's routed database and its
extraction, each mode and corner in a session of its own with one corner
loaded, as the stage does at its end (scratch sessions, 3 threads each):

.. code-block:: text

   mode_timing: func slow setup WNS 3.3 ps, 4 endpoints under 10 ps
   mode_timing:   setup u_spill.signature_index[21]$_DFF_P_/D 3.3 ps from u_spill.inflight_addr[40]$_DFF_P_/QN
   mode_timing: func slow hold WNS 32.0 ps, 0 endpoints under 10 ps
   mode_timing: func fast hold WNS 13.9 ps, 0 endpoints under 10 ps
   mode_timing: shift slow hold WNS 32.0 ps, 0 endpoints under 10 ps
   mode_timing: shift fast hold WNS 13.9 ps, 0 endpoints under 10 ps

So the one-corner sessions find no hold endpoint under 10 ps in either mode,
while the stage's two-corner session reads -7.5 ps at FF (design review 33).
Which paths that session reads is not yet traced. The view sessions (no
driving cell) give the worst input ports as ``l2_drain_ready`` +21.0 ps at SS
and ``axi_wdata[7]`` +5.4 ps at FF.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (kit-eco-4)
     - Round 1 here (one-corner sessions)
   * - Setup at SS
     - +1.1 ps, 14 under 10 ps
     - +3.3 ps, 4 under 10 ps (``u_spill.signature_index[21]``)
   * - Hold at SS, both modes
     - +17.3 ps
     - +32.0 ps
   * - Hold at FF, both modes
     - +5.0 ps, 13 under 10 ps
     - +13.9 ps, none under 10 ps
   * - Input port hold, ideal edges
     - +0.2 ps (``scan_in[15]``)
     - +5.4 ps (``axi_wdata[7]``, FF)
   * - SRAM read (stage's session)
     - 80.5 ps
     - 86.8 ps
   * - Slew misses (stage's session)
     - 0
     - 1
   * - SLVT share
     - 8.3%
     - 8.3%

What this run leaves
--------------------

- Target 1 (setup at SS of at least 10 ps) is missed on this database: the
  route from the guides moved the four endpoints of ``u_spill.signature_index``
  that start at ``u_spill.inflight_addr[40]`` by more than the 7 ps guard.
- Targets 2 and 3 are met in the one-corner sessions of this scratch reading,
  but not by sign-off: no final database exists.
- The stage's in-session hold figure disagrees with the one-corner sessions
  by 21 ps at FF, and a second round would have added delay cells for it.
- The timer crashed in the second round; ``MARGIN_FROM_ROUND=1`` restarts from
  the saved routed round.
- One slew miss after the route, seen by the stage's session only; not read
  further.

Frozen block sign-off in the same session
-----------------------------------------

``make signoff-tmob SIGNOFF_FLAGS=--record NUM_CORES=10`` at flow commit
1c7fa1b, during the stage's edits, on the frozen block's final database of
release 1.0 (its inputs unchanged, so nothing was rebuilt; about 25 minutes).
The figures it wrote equal those already in ``runs/signoff.csv``, which
therefore has no change. From its log:

.. code-block:: text

   PASS  routing      6 of 6 items passed, 1193 s
   PASS  ir           2 of 2 items passed, 1280 s
   PASS  drc          3 of 3 items passed, 1390 s
   PASS  clocks       13 of 13 items passed, 1498 s
   SIGNOFF PASS tmob: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   scan-sim: PASS
   vt-share: PASS
   reset-xcheck: PASS
   floorplan: PASS
   tmob: signed off

Not run in this session: the ECO level's final stage, ``make eco-views``,
``make signoff-eco`` and the ``--release`` runs, since the stage wrote no
database.
