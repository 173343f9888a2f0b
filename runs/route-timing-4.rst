route-timing-4: the timing repair stage routed from the guides, flavour swaps, SIGNOFF PASS
==========================================================================================

This run takes run full-4's routed block through the timing repair stage
``5_3_timing_eco`` to the end of its route, then through the new flavour-swap
stage ``5_3_timing_eco_vt``, the final stage and sign-off. RTL a91ff3a, stage
script of commit 5955679 (unchanged since), flavour-swap stage and final
stage of commit f1cab42, 14 threads for the route.

``make signoff-tmob`` on the result printed **SIGNOFF PASS** for ``tmob``
(28 checks passed, 6 not applicable) and our own four checks passed.

.. image:: route-timing-4/final.png
   :width: 220
   :alt: routed TMOB, run route-timing-4

Repair
------

The repair is that of route-timing-3's last start, whose database the stage
writes ahead of its detailed route (``5_3_timing_eco_placed.odb``, every
signal net without wires and with its global route). This run started from it
with ``TIMING_ECO_FROM_PLACED=1``. From ``build/tmob/reports/5_3_timing_eco_repair.rpt``:
three clock leaves split, 37 flavour swaps, 5 hold buffers and 22 slew
buffers; 30 cells added, 37 resized, none moved or removed. The change list is
``build/tmob/reports/5_3_timing_eco_changes.rpt`` (68 lines).

Route
-----

The router's own lines (``build/tmob/logs/5_3_timing_eco.log``), 64,503 nets
from their global routes, against full-4's own route of the same block:

.. list-table::
   :header-rows: 1

   * - Pass
     - full-4 markers
     - route-timing-4 markers
     - route-timing-4 time (min)
   * - 0
     - 16,354
     - 16,431
     - 30.4
   * - 1
     - 2,229
     - 2,260
     - 39.7
   * - 2
     - 1,453
     - 1,410
     - 22.4
   * - 3
     - 20
     - 19
     - 11.9
   * - 4 to 6
     - 2, 2, 0
     - 3, 3, 0
     - 3.1

.. code-block:: text

   [INFO DRT-0267] cpu time = 22:41:27, elapsed time = 01:47:43, memory = 23965.32 (MB), peak = 29186.90 (MB)
   5_3_timing_eco: 6944 s

Zero markers after pass 6, in 1 h 48 min of routing and 6,944 s for the
stage. The machine was not shared with other jobs during this route, unlike
full-4's, which took 2 h 21 min for the same passes.

After the route
---------------

The stage extracts its routed database in a session of its own and reports
(``build/tmob/reports/5_3_timing_eco_summary.rpt``):

.. code-block:: text

   timing repair on the routed block            before      after
   slow setup WNS ps                             -12.2        2.8
   slow setup TNS ps                             -12.2        0.0
   slow setup failing endpoints                      1          0
   slow hold WNS ps                               15.5        8.3
   fast hold WNS ps                                6.7       -2.6
   max slew violations                              25          1
   max capacitance violations                        0          0
   register clock pins over 60 ps                   23          0
   nets routed again 64503
   router markers left 0

Sign-off on the final stage of this database (before the flavour-swap stage
existed, ``build/signoff/tmob`` of that run, kept aside) gave SIGNOFF FAIL
with 25 checks passing. Clock slew passed; two items failed, with the same
figures as ours to the last digit:

.. code-block:: text

   fail hold/func/FF: -0.002642 ns (at least 0), u_spill.data_q[210]$_DFF_P_/QN to u_spill.data_write_data[210]$_DFF_P_/D; 1 of 18390 endpoints miss
   fail slew/func/SS: 1 pins over; worst u_drain.g_skid[2].skid_q[188]$_DFF_P_/SI 0.3313 ns (at most 0.32)

The hold path is a flop, one INVx1 and the next flop, with the capture clock
39.7 ps later than the launch clock; the 5 ps hold margin of the repair was
spent by the new route. The slew pin ends a long scan hop.

Flavour swaps
-------------

Routing the block again for two pins would cost another two hours. The kit
draws each cell in its three flavours on one footprint (the LEF macros differ
only in the threshold-implant obstruction layers), so a swap between flavours
keeps every wire and the extraction stands. The stage ``5_3_timing_eco_vt``
(``flow/scripts/flavour_swap.tcl``) reads the repair stage's SPEF and closes
setup, hold, slew and clock-pin slew by such swaps alone, each kept only if
its figure improves and no other figure falls below the 1 ps margins; it
checks each pair of masters for equal pins and routing-layer obstructions,
and the number of nets with wires before and after.

.. code-block:: text

   u_spill.data_q[210]$_DFF_P_ | SDFHx1_ASAP7_75t_L | SDFHx1_ASAP7_75t_R | hold u_spill.data_write_data[210]$_DFF_P_/D | -2.6 | 4.2
   u_drain.g_skid[2].skid_q[574]$_DFF_P_ | SDFHx1_ASAP7_75t_L | SDFHx1_ASAP7_75t_SL | slew u_drain.g_skid[2].skid_q[188]$_DFF_P_/SI | -11.3 | 29.4

   flavour swaps on the routed block            before      after
   slow setup WNS ps                               2.8        2.8
   slow hold WNS ps                                8.3       15.2
   fast hold WNS ps                               -2.6        4.2
   max slew violations                               1          0
   register clock pins over 60 ps                    0          0
   cells swapped 2, nets routed again 0
   SLVT share 8.4%
   run time 220 s

Setup stayed at +2.8 ps. Shift mode, which this stage does not time, was read
in a scratch session on the swapped database with the same SPEF and our shift
constraints: hold 11.2 ps at FF and 37.3 ps at SS. Sign-off's shift mode reads
4.2 ps at FF, on the functional path above, which our scratch read did not
time; we did not find out why the two differ. Sign-off's shift-mode hold
passes (below).

Final and sign-off
------------------

``build/tmob/reports/6_final_summary.rpt``:

.. code-block:: text

   slow setup WNS 2.8 ps  TNS 0.0 ps  hold WNS 15.2 ps  TNS 0.0 ps
   fast setup WNS 171.9 ps  TNS 0.0 ps  hold WNS 4.2 ps  TNS 0.0 ps
   SRAM read worst slack 101.2 ps
   cells 62438, 8539 um2 (taps, fill and macros apart): 8234 flops, 15969 buffers, 5106 inverters, 358 clock gates, 32771 logic
   flavour L   20091 cells  32.2%
   flavour R   37090 cells  59.4%
   flavour SL   5257 cells   8.4%
   IR drop VDD 20.9 mV, 3.31% of 0.63 V
   IR drop VSS 19.3 mV, 3.06% of 0.63 V

Sign-off (``make signoff-tmob SIGNOFF_FLAGS=--record``, log
``build/tmob/logs/signoff.log``):

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 674 s
   PASS  slack        36 of 36 items passed, 681 s
   PASS  routing      6 of 6 items passed, 1337 s
   PASS  ir           2 of 2 items passed, 1364 s
   PASS  drc          3 of 3 items passed, 1493 s
   PASS  clocks       13 of 13 items passed, 1899 s
   SIGNOFF PASS tmob: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... setup_slack_ns=0.00282 hold_slack_ns=0.00416 timed_endpoints=38136 ...
   tmob: signed off   (scan-sim, vt-share, reset-xcheck, floorplan: PASS)

A run with the release bars on the same database, in a folder of its own
(``signoff run signoff/tmob.toml --release -j 6 --out build/signoff/tmob_release_trial``),
also passed, now comparing the figures with ``runs/signoff.csv``:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS tmob: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

It is not release 1.0, which waits for the kit-update ECO.

Worst paths at each corner and mode, from sign-off's reports
(``build/signoff/tmob/timing/MODE/CORNER/``):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ps)
     - Hold (ps)
   * - func SS
     - +2.8, u_spill.inflight_addr[14] to u_spill.signature_index[29]
     - +15.2, u_entry_state.summary_q[48] to u_entry_state.g_set[28].owner_q[1]
   * - func TT
     - +127.3, core_reset_q to snoop_req_ready
     - +13.1, same as SS
   * - func FF
     - +172.2, core_reset_q to snoop_req_ready
     - +4.2, u_spill.data_q[210] to u_spill.data_write_data[210]
   * - shift SS, TT, FF
     - over 8 ns (scan clock)
     - +15.2, +13.1, +4.2, the same paths as func

Other sign-off figures of this run: register clock pin slew 48.3 ps at TT
(limit 60), worst data slew 312.6 ps at SS (limit 320), clock latency 388.8 ps
and skew 71.1 ps at SS, clk port registers 21.8 ps off their mean (limit
58.8 ps), IR drop 1.95% on VSS and 1.80% on VDD at the workload's 190.8 mW,
650 mm of wire, 701,215 vias, no router marker, no DRC marker on the 92 windows
that the deck ran on.

The flow's own IR estimate (3.31%) has every SRAM active at once at the
Liberty's default activity; sign-off drives the workload's activity, with the
SRAMs at what their typical-only model states, so its 1.95% is the figure the
target is judged on and the flow's the margin kept for the kit update.

Correlation
-----------

Global route against extraction, endpoint by endpoint
(``build/tmob/reports/6_final_correlation.rpt``): mean 0.0 ps, standard
deviation 9.7 ps, 5% quantile -13.6 ps, 1% quantile -20.8 ps, over 2,871
endpoints. The kit-update ECO repairs on global-route estimates with a 15 ps
setup margin from these figures.

Open
----

Setup at SS has 2.8 ps and hold at FF 4.2 ps to spare; the kit update's raised
capacitance takes setup to a miss before the ECO (run kit-eco-1). The
flavour-swap stage times functional mode only; shift mode was read once by
hand here and is judged by sign-off.
