kit-eco-3: the kit-update ECO on the signed-off block, routed and signed off
===========================================================================

``make eco`` on the frozen block's final database (run rebuild-1, equal to
route-timing-4's), RTL a91ff3a, 14 router threads. The run went through the
banned-cell swap and the timing repair stage ``5_4_kit_eco`` (the same swap and
repair as kit-eco-2), was stopped at the end of a session after the stage had
saved its database ahead of the route, and went on in the next session with
``TIMING_ECO_FROM_PLACED=1 make eco`` (flow commit 7df359b): the detailed route of
every net from its guides, then the flavour-swap stage ``5_4_kit_eco_vt``, the
final stage and the GDS. The flavour-swap stage stopped on its first start
(below) and ran through after the fix in flow commit 3a3f299. ``make signoff-eco``
then ran on the result (figures under Sign-off).

.. image:: kit-eco-3/final.png
   :width: 220
   :alt: the kit-update ECO's final layout

Swap and repair
---------------

From ``build/tmob_eco/logs/5_4_kit_eco.log`` and
``build/tmob_eco/reports/5_4_kit_eco_summary.rpt``. Before the swap, on the
frozen block extracted with the updated rules, setup missed by 24.0 ps on 104
endpoints. The swap and the repair on global-route parasitics gave kit-eco-2's
figures again:

.. code-block:: text

   kit_swap: 8376 instances of 30 banned masters replaced in 7.5 s
   [INFO RSZ-0051] Resized 403 instances: 143 up, 0 up match, 0 down, 260 VT
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0033] No hold violations found.
   [INFO RSZ-0038] Inserted 21 buffers in 11 nets.
   timing_eco: 72997 nets lose their wires

The change list of the stage, against the frozen final database, was written by
``flow/scripts/timing_eco.tcl``, one line an instance. Run kit-eco-4 wrote the
same list again, line for line, and it is committed once, as
``runs/kit-eco-4/changes.rpt``:

.. code-block:: text

   cells added   16,870
   cells removed  8,376
   cells resized    211
   cells moved       22
   nets routed again 72,997 (every signal net, from its global route)

Route
-----

The router's markers after each pass, from the stage's log:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 18465.   (pass 0, 35 min 30 s)
   [INFO DRT-0199]   Number of violations = 2637.    (pass 1, 47 min 6 s)
   [INFO DRT-0199]   Number of violations = 1747.
   [INFO DRT-0199]   Number of violations = 42.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0198] Complete detail routing.
   Total wire length = 655334 um.
   Total number of vias = 761932.
   router markers left 0
   run time 8699 s: repair 538 s, detailed route 7906 s

The router's peak memory was 30.0 GB. On the extraction with the updated rules
after the route, the stage's summary read:

.. code-block:: text

   slow setup WNS -29.0 ps  TNS -127.6 ps  hold WNS 15.8 ps  TNS 0.0 ps
   fast setup WNS 153.7 ps  TNS 0.0 ps  hold WNS 4.6 ps  TNS 0.0 ps
   SRAM read worst slack 81.0 ps
   max slew violations                              10         18

The worst slack went from +15.0 ps on the global router's estimate to -29.0 ps
extracted, where the 15 ps margin allowed for a 5% quantile of -13.6 ps (run
route-timing-4). The worst paths run from ``u_axi_regs.seed_active`` through
the snoop probe index hash into ``u_snoop.probe_index``, with four XNOR2
stages (two of them RVT) and a swapped OA211 (now an AND2 into an OA21) on
them. The 18 slew misses were 7.7 to 12.7 ps over the 320 ps limit at SS
(scratch report on the stage's database), against a worst of 312.6 ps in the
frozen block.

Flavour-swap stage
------------------

The first start, on 14 threads, stopped in its first setup round on an
assertion in the timing graph's edge table, and a start on one thread stopped
there with a segmentation fault in ``sta::Path::vertex``. A scratch copy
that logged each swap stopped when the round moved on to its next endpoint,
after nine trial swaps. The script's code gives the cause: the round took the
pin of each path end that it had found before the first swap, and a swap
updates the timing and frees those path ends. The script now keeps the endpoints' names (flow commit
3a3f299). Run in a scratch folder on the frozen block's repair database, the
fixed script wrote a flavour-swap database equal byte for byte to the signed-off
one, so ``make`` redid that stage of ``tmob`` and nothing after it.

The second start made 20 swaps in 868 s and routed nothing
(``runs/kit-eco-3/flavour_swaps.rpt``, from
``build/tmob_eco/reports/5_4_kit_eco_vt_changes.rpt``): 18 for the eleven setup
endpoints, among them two capture flops from LVT to SLVT, and two launch flops
from LVT to SLVT (``u_axi_regs.seed_active[110]``, ``u_spill.ecc_q[22]``) for
the slew misses, which took all 18 pins under the limit.

.. code-block:: text

   flavour swaps on the routed block            before      after
   slow setup WNS ps                             -29.0        1.7
   slow setup TNS ps                            -127.6        0.0
   slow setup failing endpoints                     11          0
   slow hold WNS ps                               15.8       15.8
   fast hold WNS ps                                4.6        4.6
   max slew violations                              18          0
   max capacitance violations                        0          0
   register clock pins over 60 ps                    0          0
   cells swapped 20, nets routed again 0
   SLVT share 8.3%

Final
-----

From ``build/tmob_eco/reports/6_final_summary.rpt`` and
``6_final_clock.rpt`` (final stage 491 s):

.. code-block:: text

   slow setup WNS 1.7 ps  TNS 0.0 ps  hold WNS 15.8 ps  TNS 0.0 ps
   fast setup WNS 153.7 ps  TNS 0.0 ps  hold WNS 4.6 ps  TNS 0.0 ps
   SRAM read worst slack 81.0 ps
   cells 70932, 9085 um2 (taps, fill and macros apart): 8234 flops, 15990 buffers, 5106 inverters, 358 clock gates, 41244 logic
   utilization 56.5% (cells, taps and macros over the core)
   flavour L   20106 cells  28.3%
   flavour R   44931 cells  63.3%
   flavour SL   5895 cells   8.3%
   IR drop VDD 21.9 mV, 3.47% of 0.63 V
   IR drop VSS 20.2 mV, 3.21% of 0.63 V

   clock corner  sinks   mean ps    min ps    max ps   skew ps    port regs    off ps  limit ps
   aclk  slow     102     390.4     383.4     397.3      13.9          102       7.0     117.6
   aclk  fast     102     219.8     215.6     226.8      11.2          102       7.0     117.6
   clk   slow    8132     397.7     372.0     447.5      75.6         1854      21.7      58.8
   clk   fast    8132     233.1     212.7     267.5      54.9         1854      16.0      58.8

Against the frozen block, the clock's mean insertion at SS rose from 388.2 to
397.7 ps and its skew from 71.1 to 75.6 ps, since the tree's wires on M2 to M5
carry 10% more capacitance; the tree itself was not changed. The SRAM read slack
fell from 101.2 to 81.0 ps, still over the design review's 80 ps. The flow's own
drop estimate (3.47% on VDD) counts the cells at the timer's default activity
and is above the 3% limit, as the frozen block's was (3.31%); sign-off's ``ir``
check, on the bench's activity, gives the figure that counts (under Sign-off).

Capacitance of one net
----------------------

``make eco-net-cap`` (``scripts/net_cap.tcl``) reads the frozen block's routed
database with its final SPEF (installed rules) and with the ECO stage's
extraction of the same wires ahead of any edit (updated rules), and picks its
nets by itself. Committed as ``runs/kit-eco-3/net_cap.rpt``:

.. code-block:: text

   net net9534 (only on M2 to M5)
     routed length 220.344 um
     capacitance before 28.8774 fF
     capacitance after  31.7651 fF
     ratio 1.1000

   net net18406 (mostly on M6 and M7)
     routed length 200.492 um  (M2 to M5 89.9 um, M6 43.9 um, M7 66.7 um)
     capacitance before 31.5154 fF
     capacitance after  33.2977 fF
     ratio 1.0566

Sign-off
--------

``make signoff-eco SIGNOFF_FLAGS=--record NUM_CORES=14`` (flow commit 3a3f299,
log ``build/tmob_eco/logs/signoff.log``, reports in ``build/signoff/tmob_eco``)
printed:

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed, 437 s
           fail SS: 8 of 72997 loaded nets have no or partial parasitics (unrouted or open?): net23292, net23293, net23296, net23298, net23302 and 3 more
   FAIL  lvs          6 of 7 items passed, 647 s
           fail opens: 8 of 73096 nets open: net23305 (wire23335/Y on M1 at 55.604 176.346 um does not reach wire23334/A), net23310 (u_drain.g_skid[1].skid_q[487]$_DFF_P_/SI on V1 at 24.489 164.043 um does not reach wire23340/Y), ...
   FAIL  routing      5 of 6 items passed, 1334 s
           fail opens: 8 of 73094 signal nets open: ...
   SIGNOFF FAIL tmob_eco (not signed off): 26 passed; failed: routing, lvs, parasitics; not applicable: antenna, rebuilt, levels, faults, record

**``tmob_eco`` is not signed off.** The three failures are one fault: eight
nets with no wires at all. Each runs from one of the slew buffers (``wire23328``
to ``wire23340``, ``BUFx6f``) that the repair inserted on long scan hops to a
flop's scan input or to the next buffer. A scratch session on the stage's saved
database (``5_4_kit_eco_placed.odb``) found that exactly these eight nets had
neither wires nor a global route: the slew repair runs on the placement
estimate, after the stage has closed the global router's incremental mode, so
the router never saw the new nets, and the detailed route routes only nets with
guides. Its marker count of 0 does not show an unrouted net. The other new
buffers' nets got routes because legalization moved their cells, which marked
them for the incremental route that follows.

Flow commit e961c57 keeps the incremental mode open around that repair. A
scratch run of the stage up to its saved database gave the same repair (403
cells resized, 21 buffers in 11 nets) and no net with pins but neither wires nor
a global route. The ECO has to be routed again with it (``make eco``, about
2 h 30 min), and signed off again; this run's database is not the one to hand
off.

Everything else passed, on a database whose eight unrouted nets had no
parasitics (their loads are one scan input or one buffer input each, and the
scan inputs are timed at the scan shift clock):

.. list-table::
   :header-rows: 1

   * - Item
     - Sign-off figure
   * - Setup, func, SS
     - +1.7 ps (``u_spill.inflight_addr[29]`` to ``u_spill.signature_index[14]``)
   * - Hold, func, SS and FF
     - +15.8 ps and +4.6 ps
   * - Slew, capacitance
     - no pin over; worst slew 318.8 ps against 320 ps at SS (``place11650/A``)
   * - Register clock pin slew at TT
     - 48.1 ps (at most 60)
   * - Port skew, clk at SS
     - 21.7 ps (at most 58.8)
   * - Equivalence with the frozen netlist
     - 691 of 691 outputs, 8,234 of 8,234 registers, 1,646 of 1,646 macro
       inputs proved equal
   * - Frozen pins and outline
     - 0 changes each
   * - Corners with the updated Liberty, which has no banned master
     - pass: the layout links with no cell missing
   * - Static IR drop
     - 1.95% on VSS, 1.80% on VDD, at 191.8 mW
   * - DRC
     - pass on the 92 windows of 459 that the deck ran on

Our own checks at this level, run by the same make call on the ECO's final
netlist and database, passed:

.. code-block:: text

   scan_shift: SCAN SHIFT PASS: 16 chains, 8234 flops
   vt_share: PASS, SLVT is 8.3% of 70932 standard cells, limit 28.0%
   check_banned: PASS, 70954 instances checked, none uses a banned master

Sign-off's change count against the frozen database (``frozen`` figures):

.. code-block:: text

   cells_added 16870  cells_removed 8376  cells_resized 227  cells_moved 22  nets_rerouted 50758

Its resized count takes in the stage's 211 and the 16 flavour swaps on cells
that kept their names (the other four swaps were on cells the ECO added). It
counts 50,758 nets rerouted, where the stage gave every one of its 72,997
signal nets new wires from its global route. How sign-off tells a rerouted net
from one whose new wires follow the old path was not looked into.

The ``--record`` run also wrote the 15 ``tmob_eco`` figures into
``runs/signoff.csv``. They were not committed, since they come from a run that
did not pass, and the next sign-off of the ECO records its own.

Run kit-eco-4 routed the ECO again with the fix of flow commit e961c57 and
signed it off.
