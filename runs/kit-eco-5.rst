kit-eco-5: the kit-update ECO on the new layout of the frozen block
===================================================================

The kit-update ECO on the final database of run full-5 (RTL c45b927), with
``make eco NUM_CORES=14`` at flow commit 1364a30 and 14 router threads: the
banned-cell swap and the timing repair stage ``5_4_kit_eco`` with a detailed
route of every signal net from its global route, the flavour-swap stage, the
final stage and the GDS. The stage's hold repair now runs with ``scan_en``
free, as at every other repair stage.

A first start of ``make eco`` at flow commit 4dfcd78 went straight to the
final stage: ``FINAL_INPUT`` was exported with a default, and once
``flow/eco.mk`` no longer named it, the ECO's sub-make inherited the frozen
level's value and read ``build/tmob``'s flavour-swap database without any ECO.
It was stopped within a few minutes and its outputs were removed; flow commit
1364a30 assigns the value.

.. image:: kit-eco-5/final.png
   :width: 220
   :alt: the kit-update ECO's final layout, run kit-eco-5

Swap, repair and route
----------------------

From ``build/tmob_eco/reports/5_4_kit_eco_summary.rpt``, with the stage's
change list against the frozen final database committed as
``runs/kit-eco-5/changes.rpt`` (written by ``flow/scripts/timing_eco.tcl``):

.. code-block:: text

   timing repair on the routed block            before      after
   slow setup WNS ps                             -27.8      -12.3
   slow setup TNS ps                            -306.0      -12.3
   slow setup failing endpoints                     54          1
   fast hold WNS ps                                5.8        6.5
   max slew violations                              25          9
   cells added 15448
   cells removed 7667
   cells resized 225
   cells moved 23
   nets routed again 71484
   router markers left 0
   run time 3039 s: repair 296 s, detailed route 2626 s

The swap replaced 7,667 banned instances (8,376 in kit-eco-4, on the old
netlist). The router's markers per pass were 16,515, 1,922, 1,278, 14, 4, 4,
0, and its last line:

.. code-block:: text

   [INFO DRT-0267] cpu time = 08:29:29, elapsed time = 00:41:48, memory = 26135.93 (MB), peak = 31422.84 (MB)

Flavour-swap stage
------------------

Eight swaps that keep every wire, in 145 s (``runs/kit-eco-5/flavour_swaps.rpt``,
from ``build/tmob_eco/reports/5_4_kit_eco_vt_changes.rpt``): three on the one
setup endpoint (``u_snoop.probe_index[17]``, -12.3 to +4.9 ps) and five on
drivers of the nine slew misses.

.. code-block:: text

   flavour swaps on the routed block            before      after
   slow setup WNS ps                             -12.3        2.1
   slow setup failing endpoints                      1          0
   fast hold WNS ps                                6.5        6.5
   max slew violations                               9          0
   cells swapped 8, nets routed again 0
   SLVT share 9.7%

Final
-----

From ``build/tmob_eco/reports/6_final_summary.rpt`` and ``6_final_clock.rpt``
(final stage 299 s):

.. code-block:: text

   slow setup WNS 2.1 ps  TNS 0.0 ps  hold WNS 11.9 ps  TNS 0.0 ps
   fast setup WNS 149.0 ps  TNS 0.0 ps  hold WNS 6.5 ps  TNS 0.0 ps
   SRAM read worst slack 84.8 ps
   cells 69741, 8928 um2 (taps, fill and macros apart): 8234 flops, 15297 buffers, 5660 inverters, 371 clock gates, 40179 logic
   utilization 56.1% (cells, taps and macros over the core)
   flavour SL   6732 cells   9.7%
   IR drop VDD 25.7 mV, 4.08% of 0.63 V
   IR drop VSS 21.2 mV, 3.37% of 0.63 V

   clock corner  sinks   mean ps    min ps    max ps   skew ps    port regs    off ps  limit ps
   aclk  slow     102     420.3     403.4     429.3      26.0          102      16.9     117.6
   aclk  fast     102     236.8     231.1     242.2      11.2          102       5.7     117.6
   clk   slow    8132     420.9     392.8     466.5      73.7         1855      30.6      58.8
   clk   fast    8132     245.6     223.2     272.1      48.9         1855      20.8      58.8

The flow's own drop estimate counts the cells at the timer's default activity;
sign-off's ``ir`` check, on the bench's activity, gives the figure that counts.

Sign-off
--------

``make signoff-eco SIGNOFF_FLAGS=--record NUM_CORES=14`` ran from a clean tree
at commit 1364a30 (log ``build/tmob_eco/logs/signoff.log``, reports in
``build/signoff/tmob_eco``). It wrote the views first (``make eco-views``).

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 149 s
   PASS  frozen       2 of 2 items passed, 251 s
   PASS  slack        36 of 36 items passed, 261 s
   PASS  corners      17 of 17 items passed, 261 s
   OPEN  goals        5 of 7 items passed, 0 s
           fail setup_slack_ns: 0.002099 (at least 0.01) [open: release 1.1's goals ...]
           fail hold_slack_ns: 0.006528 (at least 0.01) [open: release 1.1's goals ...]
   figures: ... cell_area_um2=8928 wire_length_um=6.3485e+05 power_mw=192.02 period_ns=1.176 setup_slack_ns=0.002099 hold_slack_ns=0.006528 timed_endpoints=38555 ...
   SIGNOFF OPEN tmob_eco (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record

Every check of release 1.0's targets passed. The two failing items are release
1.1's goals of 10 ps setup and hold, which stand in ``signoff/pending``; the
margin ECO that is to meet them is deferred. Our own checks at this level:

.. code-block:: text

   scan-sim: PASS
   vt_share: PASS, SLVT is 9.7% of 69741 standard cells, limit 28.0%
   check_banned: PASS, 69763 instances checked, none uses a banned master
   port_hold: FAIL, 40 port holds under the limit; 752 input ports in 2 views, worst -9.3 ps at l2_spill_ecc[13] in /work/main/build/tmob_eco/views/tmob_slow.ports.rpt, limit 0.0 ps

The port check is release 1.1's target of 0 ps of hold at every input port
with ideal input edges. It fails on 5 ports at SS (worst -9.3 ps,
``l2_spill_ecc[13]``) and 35 at FF (worst -4.6 ps, ``l2_spill_data[226]``),
and stands in ``signoff/pending`` with the goals. Sign-off, with the ports'
``BUFx4_ASAP7_75t_R`` driver, finds no hold miss at those ports (+11.8 ps at SS
on ``l2_spill_ecc[13]``).

.. list-table::
   :header-rows: 1

   * - Item
     - kit-eco-5
     - kit-eco-4 (release 1.0)
   * - Setup, SS
     - +2.1 ps (``u_axi_regs.seed_active[77]`` to ``u_snoop.probe_index[18]``)
     - +1.1 ps
   * - Hold, SS and FF, both modes
     - +11.8 ps and +6.5 ps (at FF ``u_drain.g_skid[1].skid_q[155]`` to
       ``u_drain.line_check_q[5]/SI``, in both modes)
     - +17.3 ps and +5.0 ps
   * - Worst slew at SS
     - 317.6 ps of 320 (``place9864/A``)
     - 313.1 ps
   * - Register clock-pin slew at TT
     - 52.0 ps (at most 60)
     - 48.8 ps
   * - Port skew, clk at SS
     - 30.6 ps (at most 58.8)
     - 20.7 ps
   * - Equivalence with the frozen netlist
     - 691 of 691 outputs, 8,234 of 8,234 registers, 1,646 of 1,646 macro
       inputs proved equal
     - the same
   * - Frozen pins and outline
     - 0 changes each
     - the same
   * - Static IR drop
     - 1.95% on VSS, 1.80% on VDD, at 192.0 mW
     - 1.95% and 1.80% at 191.8 mW
   * - SRAM read, flow report
     - 84.8 ps (at least 80)
     - 80.5 ps
   * - Mutants caught
     - 30 of 30 and 20 of 20
     - the same
   * - DRC
     - pass on the 92 windows of 459 that the deck ran on
     - the same

Not run on this database: the ``--release`` runs, and release 1.1's margin
ECO.
