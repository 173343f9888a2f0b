Runs
====

One row for each run of the flow that decided something. Slack is at the slow
corner (SS) with OCV and uncertainty in; hold is at the fast corner (FF). Area is
the standard-cell area without macros. A dash means the stage did not reach
that figure.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um²)
     - Record
   * - synth-1
     - 7f4528d
     - synthesis, ``SIG_BITS`` 512 to 1,536
     - -
     - -
     - -
     - -
     - -
     - -
     - synth-1.rst
   * - place-1
     - eb0e700
     - placement
     - +3.2
     - 0
     - -9.0 (before the tree)
     - 0 (estimate)
     - -
     - 7,378
     - place-1.rst
   * - place-2
     - 1e9b6f9
     - placement
     - +30.1
     - 0
     - -1.6 (before the tree)
     - 0 (estimate)
     - -
     - 7,620
     - place-2.rst
   * - cts-1
     - eb0e700
     - global route (on place-1)
     - -1.3
     - -1.3
     - +9.4
     - 0
     - -
     - 8,079
     - cts-1.rst
   * - cts-2
     - dc9fe8e
     - global route (on place-2)
     - +0.6
     - 0
     - +7.7
     - 0
     - -
     - 8,267
     - cts-2.rst
   * - route-1
     - dc9fe8e
     - detailed route stopped at 60% of the first pass (trial, on cts-2)
     - -
     - -
     - -
     - 0
     - 7,661 at the stop
     - 8,267
     - route-1.rst
   * - full-1
     - 065e1ed
     - detailed route, stopped in pass 11 with 18 violations
     - +0.3 (global route)
     - 0
     - +9.2 (global route)
     - 0
     - 18 at the stop
     - 8,491
     - full-1.rst
   * - full-2
     - 065e1ed
     - GDS and a whole sign-off (SIGNOFF FAIL, 23 checks pass, 5 fail)
     - -33.0 (extracted)
     - -7,303
     - -2.5 (extracted; -16.4 at SS)
     - 0
     - 18
     - 8,484
     - full-2.rst
   * - route-timing-1
     - 065e1ed
     - trial of timing repair on the full-2 database, stopped in the reroute
     - -
     - -
     - -
     - -
     - 872,621 at the stop
     - -
     - full-2.rst
   * - place-3
     - a91ff3a
     - placement, with the macro gap and fixed die
     - +0.5
     - 0
     - -15.3 (before the tree)
     - 0 (estimate)
     - -
     - 7,579
     - full-2.rst
   * - full-3
     - a91ff3a
     - detailed route, stopped in pass 2 for full-4
     - +2.3 (global route)
     - 0
     - +6.8 (global route)
     - 0
     - 2,242 after pass 1
     - 8,444
     - full-3.rst
   * - full-4
     - a91ff3a
     - GDS and a whole sign-off (SIGNOFF FAIL, 23 checks pass; slack, electrical and clocks miss)
     - -12.2 (extracted)
     - -12.2
     - +6.7 (extracted; met at SS)
     - 0
     - 0
     - 8,536
     - full-4.rst
   * - route-timing-2
     - 065e1ed
     - trial of the repair stage on a copy of the full-2 database, stopped in pass 2 of its reroute
     - +5.9 (resizer's estimate)
     - 0
     - +5.0 (resizer's estimate)
     - -
     - 1,509 after pass 1
     - -
     - full-4.rst
   * - kit-eco-1
     - a91ff3a
     - trial of the kit-update swap and repair on a copy of full-4's final database, stopped ahead of its route
     - +10.1 (global-route estimate, 10 ps margin)
     - 0
     - met (global-route estimate)
     - -
     - -
     - -
     - kit-eco-1.rst
   * - route-timing-3
     - a91ff3a
     - the timing repair stage on full-4, its route of 264 nets not finished (restarted twice on DRT-1231)
     - +5.1 (resizer's estimate)
     - 0
     - +6.7 (resizer's estimate)
     - -
     - 4,224 after pass 1
     - -
     - route-timing-3.rst
   * - route-timing-4
     - a91ff3a
     - the timing repair stage on full-4 routed from the guides, two flavour swaps, final and sign-off: SIGNOFF PASS
     - +2.8
     - 0
     - +4.2
     - 0
     - 0
     - 8,539
     - route-timing-4.rst
   * - kit-eco-2
     - a91ff3a
     - the kit-update ECO on route-timing-4's signed-off database: swap and repair, stopped ahead of its route
     - +15.0 (global-route estimate, 15 ps margin)
     - 0
     - met (global-route estimate)
     - -
     - -
     - -
     - kit-eco-2.rst
   * - rebuild-1
     - a91ff3a
     - route-timing-4 rebuilt from an empty build folder with ``make final``: same figures at every stage; SIGNOFF PASS
     - +2.8
     - 0
     - +4.2
     - 0
     - 0 (router)
     - 8,539
     - rebuild-1.rst
   * - kit-eco-3
     - a91ff3a
     - the kit-update ECO on the frozen block: swap, repair, route of every net, 20 flavour swaps, final; SIGNOFF FAIL on 8 nets left without wires
     - +1.7
     - 0
     - +4.6
     - 0
     - 0 (router), 8 nets unrouted
     - 9,085
     - kit-eco-3.rst
   * - kit-eco-4
     - a91ff3a
     - the kit-update ECO routed again after the fix of the unrouted buffer nets, 22 flavour swaps (one for an SRAM read), final; SIGNOFF PASS
     - +1.1
     - 0
     - +5.0
     - 0
     - 0 (router)
     - 9,085
     - kit-eco-4.rst
   * - margin-trial-1
     - a91ff3a
     - trials of the margin ECO stage ahead of its route, on the frozen block's global-route database (estimated parasitics) and final database (scratch, no route)
     - -
     - -
     - -
     - -
     - -
     - -
     - margin-trial-1.rst
   * - margin-eco-1
     - a91ff3a
     - margin ECO stage on the kit-update level: first round's edits, detailed route stopped by hand after three stops on pins without access (no routed database)
     - -
     - -
     - -
     - -
     - -
     - -
     - margin-eco-1.rst
   * - margin-eco-2
     - a91ff3a
     - margin ECO stage on the kit-update level: chosen nets' route stopped (no convergence), then round 1 routed from the guides to zero markers; round 2 crashed in the timer (no final database)
     - +3.3
     - 0
     - +13.9
     - 0
     - 0 (router)
     - -
     - margin-eco-2.rst
   * - full-5
     - c45b927
     - the frozen block laid out again from synthesis with the signature mend and the shift-mode constraints; timing repair stage, two flavour swaps, final; SIGNOFF PASS
     - +8.0
     - 0
     - +5.6
     - 0
     - 0 (router)
     - 8,437
     - full-5.rst
   * - kit-eco-5
     - c45b927
     - the kit-update ECO on full-5: swap, repair, route of every net, 8 flavour swaps, final; SIGNOFF OPEN only on release 1.1's goals, every release 1.0 target met
     - +2.1
     - 0
     - +6.5
     - 0
     - 0 (router)
     - 8,928
     - kit-eco-5.rst
