margin-eco-1: the margin ECO stage on the kit-update level, stopped in its first route
=====================================================================================

The first run of the margin ECO stage (``flow/scripts/margin_eco.tcl``, stage
``5_4_kit_eco_margin``) on the kit-update level, flow commit cf3fb86, RTL
a91ff3a, from ``TIMING_ECO_FROM_PLACED=1 make eco NUM_CORES=14`` with the build
folder of the session before. The kit-update ECO's route and flavour-swap stage
ran first and gave kit-eco-4's figures again; the margin stage made its first
round's edits, and its detailed route was stopped by hand after two tries had
stopped on pins without access points and the third had begun, since the
remaining fallback route could not end inside the session. No database of the
stage was routed, so nothing here was extracted or signed off.

.. image:: margin-eco-1/placed.png
   :width: 220
   :alt: the margin ECO's first round, legalized, ahead of its route

The picture is the round's legalized database ahead of its route
(``build/tmob_eco/5_4_kit_eco_margin_round1_placed.odb``); the 43 new cells
are too small to see at this scale.

Ahead of the stage
------------------

The kit ECO stage's route from its saved placed database: markers per pass
17,978 and 2,505, then down to 0, 5,360 s for the stage; its summary equals
kit-eco-4's (setup -24.0 ps at SS with 13 failing endpoints, hold +5.0 ps at
FF, SRAM read 79.2 ps). The flavour-swap stage took 464 s to the same state as
kit-eco-4's (setup +1.1 ps, SRAM read 80.5 ps, no slew miss).

A first start of this route was killed by the kernel's out-of-memory handler
at its third pass: a scratch session's detailed route (25.6 GB) ran beside it
(30 GB). Nothing of it is used here.

The stage's reading of its input
--------------------------------

From ``build/tmob_eco/logs/5_4_kit_eco_margin.log`` (``margin_eco: before``
lines), which equal sign-off's figures of release 1.0 (run kit-eco-4):

.. code-block:: text

   slow setup WNS ps                             1.1
   slow setup endpoints under 10 ps               14
   SRAM read worst slack ps                     80.5
   max slew / capacitance violations           0 / 0
   register clock pins over 60 ps                  0
   slow hold WNS ps, both modes                 17.3
   fast hold WNS ps, both modes                  5.0
   fast hold endpoints under 10 ps                13
   SLVT share %                                  8.3
   input port hold ps, ideal edges               0.2  (scan_in[15], SS)

The view-mode sessions (one corner each, no driving cell) gave the worst input
ports as ``scan_in[15]`` +0.2 ps, ``l2_drain_ready`` +21.8 ps at SS and
``axi_wdata[7]`` +5.6 ps, ``axi_wdata[29]`` +5.9 ps at FF.

Round 1: edits
--------------

- Setup: 27 endpoints under 13 ps in the first pass, 2 in the second and 1 in
  the third.
- Hold: 42 endpoints under 13 ps at SS or FF with ``scan_en`` free, and the
  input port ``scan_in[15]``, whose delay cell in front of
  ``u_axi_regs.axi_rdata[2]``'s scan input had 34.0 ps of wire delay in front
  of it counted by hand (flow commit cf3fb86). No delay cell was undone and no
  endpoint was left under its goal in the stage's estimate.
- 78 changes in all, 43 of them delay cells; the legalizer moved 55 cells
  (the new and resized ones), at most 2.6 um.
- 26 minutes from the stage's start to the legalized database, on one thread
  for the timing.

Round 1: route
--------------

The stage chose 120 nets to route: the 43 new nets of the delay cells, the 42
nets in front of them, whose pins changed, and 35 nets on a resized or moved
cell, whose wires it destroyed. After ``global_route -end_incremental`` it
found 405 nets without wires. A scratch session on the saved database sorted
the 405 against the input database:

.. code-block:: text

   nets without wires after the incremental global route     405
     new nets of the delay cells                               43
     pins changed (the nets in front of the delay cells)       42
     on a resized or moved cell                                35
     only a swap of one footprint on a cell of the net         76
     no change at all                                          209
   of them clock nets                                            7

The installed OpenROAD's global router, on ``-end_incremental``, destroys the
wire of every net that its callbacks marked during the incremental mode,
whether or not its pins moved (``GlobalRouter::updateDirtyNets`` calls
``destroyNetWire`` on each). The stage tried its swaps and resizes, and kept or
undid each, inside that mode, so every cell it tried marked its nets. The 76
and the 209 nets are explained by that; the 209 were not traced one by one to
an undone trial.

The detailed route of the 405 nets (14 threads):

.. code-block:: text

   try 1   pass 0 stopped at 90% after 21 min 37 s (2,796 markers so far):
           DRT-1231 on u_drain.out_q[640]$_DFFE_PN_/SE; its net (net15351,
           a scan-enable buffer net) lost its wire too
   try 2   pass 0: 6,064 markers (19 min 36 s)
           pass 1: 4,552 markers (25 min 8 s)
           pass 2 stopped 2 min 32 s in: DRT-1231 on
           u_drain.g_skid[2].skid_q[246]$_DFF_P_/SI and
           u_signature.g_thread[0].g_bank[3].bits_q[41]$_SDFF_PP0_/SE;
           their nets lost their wires too
   try 3   stopped by hand during pin access
   peak memory 34.4 GB

Each pass went over the whole die (about 20 minutes a pass), as a full route
does, although nearly every net kept its wire. The third try would have been
followed by the stage's fallback (every signal net from its guides, about
90 minutes in run kit-eco-4), which could not end inside the session.

The tool's own lines, from ``build/tmob_eco/logs/5_4_kit_eco_margin.log``
(the stage's log, copied aside before the stop; the kit ECO stage's
``5_4_kit_eco: 5360 s`` and the flavour-swap stage's ``5_4_kit_eco_vt: 464 s``
are from their own logs):

.. code-block:: text

   margin_eco: before, slow setup WNS ps 1.1
   margin_eco: before, fast hold WNS ps, both modes 5.0
   margin_eco: before, input port hold ps, ideal edges 0.2
   margin_eco: round 1 setup pass 1, 27 endpoints under 13 ps
   margin_eco: round 1 hold pass 1, 42 endpoints under 13 ps
   margin_eco: round 1 u_axi_regs.axi_rdata[2]$_SDFF_PP0_/SI, 34.0 ps of wire delay in front of the delay cell counted by hand
   margin_eco: round 1, 78 changes, 120 nets lose their wires, 405 nets to route
   [ERROR DRT-1231] Pin u_drain.out_q\[640\]$_DFFE_PN_/SE does not have access point
   margin_eco: router stopped on pins without access, 1 more nets lose their wires: net15351
   [INFO DRT-0199]   Number of violations = 6064.
   [INFO DRT-0199]   Number of violations = 4552.
   [INFO DRT-0267] cpu time = 05:26:06, elapsed time = 00:25:08, memory = 30221.48 (MB), peak = 34387.05 (MB)
   [ERROR DRT-1231] Pin u_drain.g_skid\[2\].skid_q\[246\]$_DFF_P_/SI does not have access point
   [ERROR DRT-1231] Pin u_signature.g_thread\[0\].g_bank\[3\].bits_q\[41\]$_SDFF_PP0_/SE does not have access point
   margin_eco: router stopped on pins without access, 2 more nets lose their wires: _04012_ net15620

The corrected stage's trial ahead of its route (scratch log, same input):

.. code-block:: text

   margin_eco: round 1, 78 changes, 120 nets lose their wires, 120 nets to route
   margin_eco: stopped ahead of the route (MARGIN_PLACE_ONLY), 78 changes

What this run leaves
--------------------

- Release 1.1's targets were not reached: no round was routed or extracted.
- The stage now makes its edits with the incremental mode closed (design
  review 31), so that only the nets it chooses lose their wires and get new
  guides. That version ran ahead of its route (``MARGIN_PLACE_ONLY=1``) on the
  same input in a scratch folder, with 4 threads: the same 78 changes, 120 nets
  chosen, and 120 nets without wires after the global route, each with new
  guides and none of them a clock net (checked on its saved database by a
  scratch session). A scratch detailed route of that saved database (10
  threads, the stage's router settings) was still in its pass 0 when the
  session ended: 845 markers at 50% (13 min 54 s) and 1,262 at 70% (21 min
  33 s), against 1,283 and 1,959 at those points in this run's first try. The
  remaining markers are not yet read, and whether DRT-1231 comes back is not
  yet known.
- A frozen-block sign-off run with ``--record`` in the same session
  (``make signoff-tmob``, 3 cores, in a memory-limited group beside the route)
  failed its ``routing`` check because that group's 14 GB limit killed the
  check's router (exit -9); every other check passed. It wrote no record, and
  the frozen block's sign-off of release 1.0 (run route-timing-4) stands.
