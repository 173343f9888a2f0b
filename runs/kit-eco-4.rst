kit-eco-4: the kit-update ECO routed again and signed off
=========================================================

The kit-update ECO on the frozen block's final database (run rebuild-1, equal
to route-timing-4's), RTL a91ff3a, 14 router threads, after the fix of flow
commit e961c57: the slew repair of the ECO's edit script now runs with the
global router's incremental mode open, so that each net it makes gets a global
route. The stage ``5_4_kit_eco`` had saved its database ahead of the route in
the session of that commit (``5_4_kit_eco_placed.odb``, no net with pins but
neither wires nor a global route); this run started from it with
``TIMING_ECO_FROM_PLACED=1 make eco NUM_CORES=14``: the detailed route of every
net from its guides, the flavour-swap stage, the final stage and the GDS.

A sign-off run on that result, without ``--record`` (log
``build/tmob_eco/logs/signoff.log`` of that run, since overwritten), passed
every check but four: routing, lvs and parasitics failed only because their
pending rows for the eight unrouted nets of run kit-eco-3 no longer had
anything to excuse, and record because ``runs/signoff.csv`` had no ``tmob_eco``
figures. Its flow report gave the worst SRAM read 79.2 ps of setup slack,
under design review 10's 80 ps. Flow commit 8694b99 removed the pending rows
and gave the flavour-swap stage a step for SRAM read paths under that margin;
``make signoff-eco SIGNOFF_FLAGS=--record NUM_CORES=14`` then redid the
flavour-swap stage of both levels (the frozen block's wrote its database byte
for byte as before, so nothing after it was redone there), the ECO's final
stage and GDS, and ran sign-off (figures under Sign-off).

.. image:: kit-eco-4/final.png
   :width: 220
   :alt: the kit-update ECO's final layout, run kit-eco-4

Swap and repair
---------------

From ``build/tmob_eco/reports/5_4_kit_eco_summary.rpt``, as kit-eco-3: 8,376
instances of 30 banned masters replaced, 403 cells resized, 21 slew buffers in
11 nets. The stage's change list against the frozen final database is equal
line for line to kit-eco-3's and is committed as ``runs/kit-eco-4/changes.rpt``
(written by ``flow/scripts/timing_eco.tcl``, one line an instance):

.. code-block:: text

   cells added   16,870
   cells removed  8,376
   cells resized    211
   cells moved       22
   nets routed again 72,997 (every signal net, from its global route)

Route
-----

From the stage's log (``build/tmob_eco/logs/5_4_kit_eco.log``):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 17978.   (pass 0, 27 min 0 s)
   [INFO DRT-0199]   Number of violations = 2505.    (pass 1, 37 min 59 s)
   [INFO DRT-0199]   Number of violations = 1625.
   [INFO DRT-0199]   Number of violations = 32.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0198] Complete detail routing.
   Total wire length = 655775 um.
   Total number of vias = 763270.
   router markers left 0
   run time 7072 s: repair 548 s, detailed route 6339 s

The router's peak memory was 30.5 GB. The extraction with the updated rules
covered 73,094 nets, against 73,086 with wires in kit-eco-3 (the eight nets of
the slew buffers now have wires). On it the stage's summary read:

.. code-block:: text

   slow setup WNS -24.0 ps  TNS -128.8 ps  hold WNS 17.3 ps  TNS 0.0 ps
   fast setup WNS 160.3 ps  TNS 0.0 ps  hold WNS 5.0 ps  TNS 0.0 ps
   slow setup failing endpoints 13
   SRAM read worst slack 79.2 ps
   max slew violations 29 (table of the stage, after its repair and route)

Flavour-swap stage
------------------

22 swaps that keep every wire, in 351 s (``runs/kit-eco-4/flavour_swaps.rpt``,
from ``build/tmob_eco/reports/5_4_kit_eco_vt_changes.rpt``): 18 on the
thirteen setup endpoints, one for the SRAM read path (``place9325``, BUFx3 from
LVT to SLVT, on the read of ``u_tag_array.g_way[3].u_tag_sram``: 79.2 to
80.5 ps), and three drivers of the slew misses, which took all 29 pins under
the limit.

.. code-block:: text

   flavour swaps on the routed block            before      after
   slow setup WNS ps                             -24.0        1.1
   slow setup TNS ps                            -128.8        0.0
   slow setup failing endpoints                     13          0
   slow hold WNS ps                               17.3       17.3
   fast hold WNS ps                                5.0        5.0
   max slew violations                              29          0
   max capacitance violations                        0          0
   register clock pins over 60 ps                    0          0
   cells swapped 22, nets routed again 0
   SLVT share 8.3%
   SRAM read worst slack 80.5 ps

Final
-----

From ``build/tmob_eco/reports/6_final_summary.rpt`` and
``6_final_clock.rpt`` (final stage 392 s):

.. code-block:: text

   slow setup WNS 1.1 ps  TNS 0.0 ps  hold WNS 17.3 ps  TNS 0.0 ps
   fast setup WNS 160.3 ps  TNS 0.0 ps  hold WNS 5.0 ps  TNS 0.0 ps
   SRAM read worst slack 80.5 ps
   cells 70932, 9085 um2 (taps, fill and macros apart): 8234 flops, 15990 buffers, 5106 inverters, 358 clock gates, 41244 logic
   utilization 56.5% (cells, taps and macros over the core)
   flavour L   20107 cells  28.3%
   flavour R   44930 cells  63.3%
   flavour SL   5895 cells   8.3%
   IR drop VDD 21.8 mV, 3.47% of 0.63 V
   IR drop VSS 20.2 mV, 3.21% of 0.63 V

   clock corner  sinks   mean ps    min ps    max ps   skew ps    port regs    off ps  limit ps
   aclk  slow     102     390.4     383.4     397.6      14.1          102       7.1     117.6
   aclk  fast     102     219.8     215.6     226.9      11.3          102       7.1     117.6
   clk   slow    8132     397.5     372.5     448.2      75.7         1854      20.7      58.8
   clk   fast    8132     232.9     212.8     268.1      55.2         1854      15.4      58.8

The clock figures are within 0.7 ps of kit-eco-3's. The flow's own drop
estimate (3.47% on VDD) counts the cells at the timer's default activity, as
for the frozen block (3.31%); sign-off's ``ir`` check, on the bench's activity,
gives the figure that counts (under Sign-off).

Sign-off
--------

``make signoff-eco SIGNOFF_FLAGS=--record NUM_CORES=14`` (flow commit 8694b99,
log ``build/tmob_eco/logs/signoff.log``, reports in ``build/signoff/tmob_eco``,
25 min 37 s of sign-off) printed:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 239 s
   PASS  frozen       2 of 2 items passed, 393 s
   PASS  parasitics   3 of 3 items passed, 461 s
   PASS  electrical   13 of 13 items passed, 462 s
   PASS  slack        36 of 36 items passed, 470 s
   PASS  corners      17 of 17 items passed, 475 s
   PASS  lvs          7 of 7 items passed, 590 s
   PASS  ir           2 of 2 items passed, 1001 s
   PASS  routing      6 of 6 items passed, 1200 s
   PASS  drc          3 of 3 items passed, 1208 s
   PASS  clocks       13 of 13 items passed, 1534 s
   figures: ... synth_cells=95200 ... cell_area_um2=9084.7 wire_length_um=6.5578e+05 power_mw=191.76 period_ns=1.176 setup_slack_ns=0.001097 hold_slack_ns=0.005036 timed_endpoints=38136 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS tmob_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

**``tmob_eco`` is signed off.** Our own checks at this level, run by the same
make call on the ECO's final netlist and database, passed:

.. code-block:: text

   scan_shift: SCAN SHIFT PASS: 16 chains, 8234 flops
   vt_share: PASS, SLVT is 8.3% of 70932 standard cells, limit 28.0%
   check_banned: PASS, 70954 instances checked, none uses a banned master

.. list-table::
   :header-rows: 1

   * - Item
     - Sign-off figure
   * - Setup, func, SS
     - +1.1 ps (``u_spill.inflight_addr[29]`` to ``u_spill.signature_index[4]``)
   * - Hold, func, SS and FF
     - +17.3 ps and +5.0 ps (at FF ``u_spill.data_q[210]`` to
       ``u_spill.data_write_data[210]``)
   * - Slew, capacitance
     - no pin over; worst slew 313.1 ps against 320 ps at SS
       (``u_drain.line_data_q[248]/SI``)
   * - Register clock pin slew at TT
     - 48.8 ps (at most 60)
   * - Port skew, clk at SS
     - 20.7 ps (at most 58.8)
   * - Equivalence with the frozen netlist
     - 691 of 691 outputs, 8,234 of 8,234 registers, 1,646 of 1,646 macro
       inputs proved equal
   * - Frozen pins and outline
     - 0 changes each
   * - Corners with the updated Liberty, which has no banned master
     - pass: no arc or check missing at SS, TT or FF
   * - Routing, LVS, parasitics
     - 0 of 73,094 signal nets open, 0 shorts, 0 rule violations; every loaded
       net has parasitics at SS, TT and FF
   * - Static IR drop
     - 1.95% on VSS, 1.80% on VDD, at 191.8 mW
   * - DRC
     - pass on the 92 windows of 459 that the deck ran on

Sign-off's change count against the frozen database (``frozen`` figures):

.. code-block:: text

   cells_added 16870  cells_removed 8376  cells_resized 228  cells_moved 22  nets_rerouted 51134

Its resized count is the stage's 211 and the 17 cells of the frozen block among
the 18 instances that the 22 flavour swaps changed (the 18th, ``_58242__kit1``,
is a cell that the swap added). Its
rerouted count (51,134) is below the 72,997 nets that the stage routed again
from their global routes; how sign-off tells a rerouted net from one whose new
wires follow the old path was not looked into. Its ``synth_cells`` figure
(95,200) counts the frozen netlist as sign-off reads it for equivalence, with
each banned master written as gates of its Liberty function, so it is no count
of the ECO's cells (70,932 placed, above).

The ``--record`` run wrote the 15 ``tmob_eco`` figures into
``runs/signoff.csv``, committed with this record.

Release
-------

On commit 70cabcf (release 1.0), from a clean tree, ``signoff run
signoff/tmob_eco.toml --release -j 7 --out build/signoff/tmob_eco_release``
printed SIGNOFF PASS with 30 checks, its record check passing 17 of 17 items
against this run's figures in ``runs/signoff.csv``. The frozen block's release run
beside it printed SIGNOFF PASS with 29 (``doc/release.rst``).
