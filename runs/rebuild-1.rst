rebuild-1: the signed-off block rebuilt from an empty build folder
===================================================================

The build folder of run route-timing-4 was lost with its machine. This run
rebuilds ``tmob`` from the committed files alone, on a new machine of the same
kind, with ``make final NUM_CORES=14`` in an empty ``build/`` (flow commit
e0d019b, RTL a91ff3a, 14 router threads). No stage was restarted from a saved
database, so the chain from synthesis to the final database ran once, in one
make call.

Every stage gave the figures of the runs that made the signed-off database:
placement, clock tree and global route those of run full-4, the timing repair
stage and the flavour-swap stage those of run route-timing-4.

Stage by stage
--------------

.. image:: rebuild-1/final.png
   :width: 220
   :alt: routed TMOB, run rebuild-1

Stage times are from ``build/tmob/logs/*.log``, on a machine that was at
times shared with other jobs, so they are not stable figures.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Figures against the earlier run
   * - synthesis
     - about 270 (file times)
     - 51,622 cells (Yosys statistics)
   * - scan, floorplan, power grid
     - 175
     - same outline
   * - placement, scan stitching
     - 779
     - -
   * - clock tree
     - 686
     - full-4's to the last digit
   * - global route
     - 1,707
     - full-4's to the last digit
   * - detailed route, route repair
     - 7,184 and 32
     - markers per pass 16,354, 2,229, 1,453, ... 0, as full-4
   * - timing repair stage
     - 8,432 (repair 288, route 7,929)
     - route-timing-4's to the last digit
   * - flavour-swap stage
     - 232
     - the same two swaps
   * - final
     - 441
     - route-timing-4's to the last digit

Clock tree (``build/tmob/reports/4_cts_clock.rpt``), as in full-4:

.. code-block:: text

   clk   slow    8132     386.6     371.0     421.4      50.4         1854      19.5      58.8

Global route (``build/tmob/reports/5_1_grt_summary.rpt``), as in full-4:

.. code-block:: text

   slow setup WNS 10.3 ps  TNS 0.0 ps  hold WNS 28.9 ps  TNS 0.0 ps
   fast setup WNS 162.0 ps  TNS 0.0 ps  hold WNS 12.0 ps  TNS 0.0 ps
   cells 62408, 8536 um2 (taps, fill and macros apart): 8234 flops, 15939 buffers, 5106 inverters, 358 clock gates, 32771 logic

Timing repair and flavour swaps
-------------------------------

The timing repair stage read the same figures before its repair, split the
same three clock leaves and made the same changes (30 cells added, 37
resized, 64,503 nets routed again). Its route needed 2 h 12 min, against
1 h 48 min in route-timing-4, for the same markers in each pass (16,431,
2,260, 1,410, ..., 0). From ``build/tmob/reports/5_3_timing_eco_summary.rpt``:

.. code-block:: text

   timing repair on the routed block            before      after
   slow setup WNS ps                             -12.2        2.8
   fast hold WNS ps                                6.7       -2.6
   max slew violations                              25          1
   register clock pins over 60 ps                   23          0
   router markers left 0
   run time 8423 s: repair 288 s, detailed route 7929 s

The flavour-swap stage made the same two swaps (``cells swapped 2, nets
routed again 0``, 230 s).

The router's own last lines, for the first route
(``build/tmob/logs/5_route.log``) and for the timing repair stage's route
(``build/tmob/logs/5_3_timing_eco.log``):

.. code-block:: text

   [INFO DRT-0267] cpu time = 23:07:22, elapsed time = 01:54:51, memory = 23979.14 (MB), peak = 29092.42 (MB)
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 25:44:28, elapsed time = 02:08:09, memory = 26903.70 (MB), peak = 31971.89 (MB)

Final
-----

``build/tmob/reports/6_final_summary.rpt``, equal line for line to
route-timing-4's:

.. code-block:: text

   slow setup WNS 2.8 ps  TNS 0.0 ps  hold WNS 15.2 ps  TNS 0.0 ps
   fast setup WNS 171.9 ps  TNS 0.0 ps  hold WNS 4.2 ps  TNS 0.0 ps
   SRAM read worst slack 101.2 ps
   cells 62438, 8539 um2 (taps, fill and macros apart): 8234 flops, 15969 buffers, 5106 inverters, 358 clock gates, 32771 logic
   flavour SL   5257 cells   8.4%

The correlation from global route to extraction
(``build/tmob/reports/6_final_correlation.rpt``) is also the same: mean
-0.0 ps, standard deviation 9.7 ps, 5% quantile -13.6 ps, 1% quantile
-20.8 ps.

Sign-off
--------

In the next session, ``make signoff-tmob SIGNOFF_FLAGS=--record NUM_CORES=1``
ran on this database (flow commit fcd0b7d, one job beside the kit-update ECO's
route, 4 h 14 min; log ``build/tmob/logs/signoff.log``):

.. code-block:: text

   PASS  slack        36 of 36 items passed, 4783 s
   PASS  lvs          7 of 7 items passed, 1206 s
   PASS  drc          3 of 3 items passed, 14768 s
   PASS  mutants      2 of 2 items passed, 15238 s
   figures: ... cell_area_um2=8538.6 wire_length_um=6.5023e+05 power_mw=190.77 period_ns=1.176 setup_slack_ns=0.00282 hold_slack_ns=0.00416 ...
   SIGNOFF PASS tmob: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Our own four checks passed (scan shift, SLVT share, reset check, floorplan).
The run wrote its figures to ``runs/signoff.csv``, and they equal
route-timing-4's, so the file did not change. The same session fixed the
flavour-swap stage's script (flow commit 3a3f299, run kit-eco-3); ``make``
redid that stage of this block, which wrote a database equal byte for byte to
this run's, and nothing after it. ``make views`` wrote the hand-off views again
into ``build/tmob/views``.

The release bars were then run on this database from a clean tree at commit
f3f62bd (``signoff run signoff/tmob.toml --release -j 14 --out
build/signoff/tmob_release``, 33 min), with the figures compared against
``runs/signoff.csv``:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS tmob: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release 1.0 waits for the kit-update ECO, so no tag was set.

The size row of the README gave 51,924 synthesized cells, which no record
backs. The figure is now this run's 51,622.
