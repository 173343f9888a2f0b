route-timing-3: the timing repair stage on run full-4
=====================================================

Run full-4 missed sign-off on three counts: one setup endpoint at -12.2 ps, 25
pins over the 320 ps slew limit, and 14 register clock pins at up to 79.1 ps
against 60 ps at TT. This run puts the stage ``5_3_timing_eco`` (flow commit
8a89285, then 5955679 for the route) between full-4's route repair and its
final stage, on the same database, with 14 router threads.

.. image:: route-timing-3/repaired.png
   :width: 220
   :alt: full-4 after the repair stage's changes, ahead of its route

The picture shows the repaired database that the stage writes ahead of its
detailed route (the last start, with every wire taken off), since no route of
it finished.

Repair
------

The stage reads full-4's extraction at both corners, which gives the figures
that sign-off gave, and then works in this order.

The three leaves over the clock-pin limit (60 ps at SS, which stands for about
55 ps at TT, since these wire-bound slews read 1.09 times as much at SS) each
drove nine skid-register flops. Each is split: the half of its flops farther
from the buffer moves to a copy of the buffer on the same parent net, placed at
their centre.

.. code-block:: text

   timing_eco: leaf clknet_2_0__leaf_u_drain.g_skid\[0\].skid_clock_part_11 split, 4 of its 9 loads to ... at 24.48 121.43 um (worst clock pin before 72.1 ps)
   timing_eco: leaf clknet_2_2__leaf_u_drain.g_skid\[0\].skid_clock_part_15 split, 5 of its 9 loads to ... at 51.16 161.11 um (worst clock pin before 66.5 ps)
   timing_eco: leaf clknet_2_2__leaf_u_drain.g_skid\[1\].skid_clock_part_15 split, 5 of its 9 loads to ... at 51.61 161.32 um (worst clock pin before 85.9 ps)

Setup was then met by 37 flavour swaps alone (resizer's figure +5.1 ps with the
5 ps margin). Hold on the scan hops into the split flops read -10.6 ps after the
split, and 5 hold buffers repaired it. The new nets have no parasitics until
they are routed, so these are the resizer's figures on wire-load estimates. Slew repair
buffered 12 nets with 22 buffers.

.. code-block:: text

   [INFO RSZ-0051] Resized 37 instances: 0 up, 0 up match, 0 down, 37 VT
   [INFO RSZ-0046] Found 3 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 5 hold buffers.
   [INFO RSZ-0034] Found 12 slew violations.
   [INFO RSZ-0038] Inserted 22 buffers in 12 nets.
   cells added 30   removed 0   resized 37   moved 0
   nets routed again 264, of them 110 on cells beside changed ones

Route
-----

The first route of the stage stopped after its first pass (30 minutes on 14
threads) with DRT-1231 on ``u_drain.out_q[640]$_DFFE_PN_/SE``, a pin far from
every changed cell, whose net then lost its wires, and the router started
again. That pass also left about 2,100 markers, which the router's progress
lines showed arriving in three bursts. We took them for the three clock trunks,
which were rerouted with their non-default rule, and the DRT-1231 pin for one
beside a changed cell. The stage was changed to route the trunks without the
rule and to reroute the nets of cells beside every changed cell, and run
again. Both guesses were wrong: the bursts came back at the same points, and
the pin has no changed cell within 3 um. The second run stopped on the same pin after its first
pass, with 2,462 markers. After the restart the passes went as follows.

The router's own lines from the second run (``build/tmob/logs/5_3_timing_eco.log``):

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
   [ERROR DRT-1231] Pin u_drain.out_q\[640\]$_DFFE_PN_/SE does not have access point
   [INFO DRT-0195] Start 0th optimization iteration.
   [INFO DRT-0199]   Number of violations = 5436.
   [INFO DRT-0195] Start 1st optimization iteration.
   [INFO DRT-0199]   Number of violations = 4224.
   [INFO DRT-0195] Start 2nd optimization iteration.
   [ERROR DRT-1231] Pin u_signature.g_thread\[0\].g_bank\[3\].bits_q\[41\]$_SDFF_PP0_/SE does not have access point

In short:

.. code-block:: text

   pass 0 (again)   5,436 markers
   pass 1           4,224
   pass 2           stopped with DRT-1231 on u_signature.g_thread[0].g_bank[3].bits_q[41]$_SDFF_PP0_/SE
   pass 0 (third)   running when this record was written

The router's source explains the slow fall. On a block that already has wires,
its passes 0 to 2 route only the nets without wires and treat every other wire
as fixed, so markers between a new wire and an old one can only be cleared from
pass 3 on, where it rips up any net near a marker. Each stop on DRT-1231 starts
it again from pass 0, and both stops so far were on the scan enable pin of a
flop that no change touched.

Route from the guides
---------------------

The incremental route was stopped in its third start. The stage now routes the
whole block again from the global route of every net (``ECO_ROUTE=all``,
commit 5955679), as full-4's own route did in six passes and 2 h 26 min. That
run repaired the database again with the same figures, and was stopped in the
router's pin access, because a route of that length could not end before the
landing.

Open
----

There is no extracted figure after the repair yet and no sign-off of it. The
three bursts of markers in the incremental route's pass 0 have not been
located, since the router writes its marker report only at its end. The
incremental route (``ECO_ROUTE=changed``) stays in the stage, for a change
small enough that the old wires do not stand in the way.
