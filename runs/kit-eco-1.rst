kit-eco-1: the kit-update swap and repair on full-4, without the route
=====================================================================

A trial of the kit-update ECO's first half on a copy of run full-4's final
database (RTL a91ff3a, the frozen block before its own timing repair), to see
what the update costs in timing and how much of the block it touches. The
timing repair stage ran with the updated kit (``build/kit_update/kit.mk``),
``flow/scripts/kit_eco_edits.tcl`` as its edit script,
``ECO_PARASITICS=global_route`` and 10 ps of setup margin, and was stopped
ahead of its detailed route. The first sessions ran a working copy of the
stage; the committed stage (commit 5955679, the make invocation of ``make eco``
pointed at the copy) then gave the same figures to the last digit, in 544 s of
repair, and went on into a detailed route of all 72,955 nets on 6 threads.
That route had reached 60% of its first pass after 38 minutes, with 7,929
markers, when it was stopped at the landing.

.. image:: kit-eco-1/swapped.png
   :width: 220
   :alt: full-4 after the banned-cell swap and repair, ahead of its route

The picture shows the trial's database after swap, repair and legalization,
ahead of its detailed route.

What the update does to the frozen block
----------------------------------------

Before any change, with the raised capacitance in the layer RC and in the
extraction rules:

.. list-table::
   :header-rows: 1

   * - At SS, extracted
     - full-4, kit as installed
     - full-4, kit updated
   * - Setup WNS (ps)
     - -12.2
     - -39.0
   * - Setup TNS (ps)
     - -12.2
     - -1,597.4
   * - Failing endpoints
     - 1
     - 167
   * - Pins over the slew limit
     - 25
     - 70
   * - Register clock pins over 60 ps at SS
     - 23
     - 23

Hold (15.5 ps at SS, 6.7 ps at FF) did not move.

The swap
--------

``flow/scripts/kit_swap.tcl`` found 8,376 banned instances of 30 masters and
replaced them in 7 s with 16,858 cells. Nearly all are OA211x2 (5,756, now an
AND2x2 into an OA21x2), AO32x1 (1,477) and AO221x1 (723); the 51 SLVT INVx1
became INVx2. The map is generated from the Liberty functions by
``scripts/kit_swap_map.py``, and ``make kit-swap-check`` proves every entry
over its whole truth table and fails on a copy with two pins of one entry
swapped. With the unchanged cells locked, legalization moved the new cells by
at most 1.2 um.

Repair on global-route parasitics
---------------------------------

The swap puts a second stage on every replaced path. On the global router's
estimate, with the 10 ps margin, setup stood at -129.0 ps on 965 endpoints.
Repair brought it to +10.1 ps by resizing 366 cells (139 up, 227 by flavour),
with pin swaps on 42, then found no hold miss and buffered 3 nets for slew.
The whole repair took 644 s.

.. code-block:: text

   kit_swap: 8376 instances of 30 banned masters replaced in 8.8 s
   [INFO RSZ-0094] Found 965 endpoints with setup violations.
   [INFO RSZ-0051] Resized 366 instances: 139 up, 0 up match, 0 down, 227 VT
   [INFO RSZ-0033] No hold violations found.
   [INFO RSZ-0034] Found 3 slew violations.
   [INFO RSZ-0038] Inserted 6 buffers in 3 nets.
   cells added 16858   removed 8376   resized 210   moved 17
   nets that lose their wires 27202 of 73046

Sign-off items on the trial
---------------------------

Two checks of ``tmob_eco`` were run on the trial's repaired database, with its
paths pointed at the copies (``--only``, so no sign-off). ``equiv`` compared
the netlist after swap and repair with full-4's final netlist, read with the
gate models of ``scripts/banned_models.py``, and passed in 49 s.

.. code-block:: text

   outputs    691 of 691 outputs proved equal to the synthesised netlist
   registers  8234 of 8234 registers' next states proved equal to the synthesised netlist
   macros     1646 of 1646 macro inputs proved equal to the synthesised netlist

Its first attempt, with the frozen netlist as it is, stopped because the
updated Liberty has no banned master, and that is why the models exist.
``frozen`` gave the change count below (cells moved and resized as in our own
count) and failed its logic item on 15,601 changes, which is why the
configuration keeps only the pins and the outline.

.. code-block:: text

   cells_added 16858  cells_removed 8376  cells_resized 210  cells_moved 17  nets_rerouted 18725

What was not run
----------------

The detailed route of the 27,202 nets, the extraction after it and sign-off.
Routing this many nets is close to a full route of the block (2 h 26 min on
14 threads in run full-4), and the figures above are on the global router's
estimate, so a second round of the repair stage on extracted parasitics is
expected. The ECO that counts starts from the frozen block's signed-off
database, not from this copy.
