kit-eco-2: the kit-update ECO on the signed-off block, up to its route
======================================================================

``make eco`` on route-timing-4's final database (``tmob`` signed off), flow
commit 4283d62: the banned-cell swap, then the timing repair stage
``5_4_kit_eco`` on global-route parasitics at the raised capacitance with a
15 ps setup margin. The run reached the database that the stage writes ahead
of its detailed route (``build/tmob_eco/5_4_kit_eco_placed.odb``) and was then
stopped, because the route (about 1 h 50 min on 14 threads, as in
route-timing-4), the flavour-swap stage, the final stage and sign-off could
not end before the landing. Nothing of ``tmob_eco`` is signed off.

.. image:: kit-eco-2/repaired.png
   :width: 220
   :alt: the kit-update ECO after its repair, ahead of the route

The picture shows that database: cells and macros, every signal net without
wires.

The first start
---------------

The first ``make eco`` (flow commit f1cab42) stopped in the stage's slew
repair:

.. code-block:: text

   [WARNING EST-0026] Missing route to pin wire23314/A in net _07791_.
   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_drain.g_skid\[2\].skid_q\[484\]$_DFF_P_/QN' and net '_07791_' at grid (25935, 153615): found route to 1 pins, expected 2

Scratch sessions on route-timing-4's final database, each up to the same
``repair_design``:

.. list-table::
   :header-rows: 1

   * - Session
     - Result
   * - guides taken up, no swap
     - ran through in 38 s
   * - swap, incremental global route
     - RSZ-0074 on ``net9318`` (driver ``place9318``, three OAI22 loads), a
       net that the swap does not touch
   * - swap, then a fresh global route of every net (46 s, no EST-0026)
     - RSZ-0074 on ``net9318`` again
   * - swap, ``repair_design`` inside ``global_route -start_incremental`` and
       ``-end_incremental``
     - RSZ-0074 on ``net9318`` again
   * - swap, ``repair_design`` on the placement estimate
     - 11 nets over the limit, repaired with 21 buffers in 48 s

The cause inside the resizer was not found. The ECO's edit script
(``flow/scripts/kit_eco_edits.tcl``) now runs the slew and capacitance repair
on the placement estimate with the updated kit's layer RC and returns to the
global-route parasitics afterwards; slew is judged again on the extracted
block by the flavour-swap stage and by sign-off. The timing repair stage
itself is unchanged, so ``tmob``'s signed-off database still follows from the
committed files.

Repair
------

From ``build/tmob_eco/logs/5_4_kit_eco.log`` and
``build/tmob_eco/reports/5_4_kit_eco_repair.rpt``.

Before the swap, at the raised capacitance on route-timing-4's extraction:

.. code-block:: text

   timing_eco: before, slow setup WNS ps -24.0
   timing_eco: before, slow setup TNS ps -700.7
   timing_eco: before, slow setup failing endpoints 104
   timing_eco: before, slow hold WNS ps 15.2
   timing_eco: before, fast hold WNS ps 4.4
   timing_eco: before, max slew violations 10

Against run full-4 (kit-eco-1: -39.0 ps on 167 endpoints, 70 slew pins), the
signed-off block starts 15 ps closer.

Swap and repair:

.. code-block:: text

   kit_swap: 8376 instances of 30 banned masters replaced in 7.5 s
   max displacement            1.2 u
   [INFO RSZ-0094] Found 1194 endpoints with setup violations.
       final |       0 |     403 |        0 |      0 |    42 |    +0.0% |   15.021 |     -937.7 |        0.0 |      0 | u_entry_state.g_set\[109\].u_gate.u_icg/ENA
   [INFO RSZ-0051] Resized 403 instances: 143 up, 0 up match, 0 down, 260 VT
   [INFO RSZ-0043] Swapped pins on 42 instances.
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0033] No hold violations found.
   [INFO RSZ-0034] Found 11 slew violations.
   [INFO RSZ-0038] Inserted 21 buffers in 11 nets.
   max displacement           19.4 u
   timing_eco: 72997 nets lose their wires

On global-route parasitics after the swap, setup stood at -115.7 ps on 1,194
endpoints under the 15 ps margin; sizing alone reached +15.0 ps. Hold needed
nothing at the 5 ps margin on those parasitics. The change list
(``build/tmob_eco/reports/5_4_kit_eco_changes.rpt``, written by the stage):

.. code-block:: text

   cells added   16,870
   cells removed  8,376
   cells resized    211
   cells moved       22
   repair 650 s

The resized count is of cells that kept their names; the cells that the swap
created and the resizer then sized count as added. The 22 moved cells were
moved by the legalization after the repair, which reported 19.4 um as its
largest move; which cell that was has not been looked up.

Open
----

The route, the flavour-swap stage, the final stage, sign-off of ``tmob_eco``
with its frozen and equivalence checks, and its views. The stage restarts from
the saved database with ``TIMING_ECO_FROM_PLACED=1 make eco``, as long as the
stage's inputs keep their content.
