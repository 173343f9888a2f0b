route-1: trial of the routing and final stages on the cts-2 database
====================================================================

A trial of the detailed-route, fill, final and GDS steps on the cts-2
global-route database (RTL of commit dc9fe8e), before the frozen netlist
reached routing. It did not finish a detailed route. It was stopped on
purpose, and nothing in it is a sign-off figure.

Detailed route
--------------

The router ran on 6 threads with signals on M2 to M7. Pin access took 5.7
minutes. The first pass had reached 60% after 26 minutes and 20 GB:

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 50% with 4002 violations.
       elapsed time = 00:17:59, memory = 19266.07 (MB).
       Completing 60% with 7661 violations.
       elapsed time = 00:26:03, memory = 20075.50 (MB).

At that rate the first pass alone would have taken about 45 minutes. The run
was stopped there, so that the frozen netlist's run (full-1) could route on 12
threads, and the router now saves its wires before the steps that follow it.

Steps after the router
----------------------

The fill, placement check, antenna check and supply connection steps of
``route.tcl`` then ran on the same global-route database without the router,
and ``final.tcl`` ran on the result with placement estimates in place of
extraction (there were no detailed wires to extract). Both ran to their end,
and the GDS streamed with every standard cell found in the kit's GDS and the
SRAMs left as empty cells:

.. code-block:: text

   route: 0 router violations, 0 antenna nets
   [INFO] No orphan cells in the final layout

The flow's own static drop estimate on that database, at the slow corner's
0.63 V with the timer's default activity and every SRAM active, was over the
3% of the specification:

.. code-block:: text

   IR drop VDD 20.9 mV, 3.31% of 0.63 V
   IR drop VSS 25.2 mV, 4.00% of 0.63 V

place-2 had estimated 2.47% and 2.86% before the clock tree and repair added
about 8,500 buffers. Sign-off's own figure comes from the workload's activity at
the typical corner (see full-1).

Not run: extraction, the view stage and every sign-off check.
