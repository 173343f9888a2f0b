full-5: the frozen block laid out again with the signature mend and the shift-mode constraints
==============================================================================================

Two faults of release 1.0 change what the layout is built from, so ``tmob`` is
laid out again from synthesis (``make final NUM_CORES=14`` in an empty build
folder, 14 router threads):

- RTL c45b927 keeps a signature bank's clock gate shut for a spill while the
  bank's wipe is armed (design review 34). Its one change of logic is an AND
  term at each gate's enable.
- Flow commit 97422ec holds the scan flops' SE pins at 1 in the shift-mode
  SDC in place of the ``scan_en`` port, writes the tester's clock as one scan
  clock on each clock port, and repairs hold with ``scan_en`` free at the
  clock tree, global route and timing repair stages (design review 28).

A first start of the same chain was stopped at the detailed route's first
pass, because a comment in ``flow/scripts/load.tcl`` had to be corrected and
every stage's content stamp covers that file. The stages it had finished gave
this run's figures to the last digit.

.. image:: full-5/final.png
   :width: 220
   :alt: routed TMOB, run full-5

Shift mode on the tree database
-------------------------------

Before the route we timed the tree database (``4_cts.odb``, placement
estimates, FF) in scratch sessions with each version of the shift-mode SDC.
These are not sign-off figures.

.. list-table::
   :header-rows: 1

   * - Shift-mode SDC
     - Timed hold endpoints
     - SI pins among them
     - Hold misses at FF
     - Worst (ps)
   * - ``scan_en`` port held at 1 (release 1.0)
     - 2,178
     - 818
     - 0
     - +7.2
   * - scan flops' SE pins held at 1, one scan clock on both ports
     - 19,463
     - 8,234
     - 515 (462 from input ports)
     - -16.1
   * - the same with one scan clock on each port (this run)
     - 19,463
     - 8,234
     - 39, all register to register
     - -8.3

With one clock on both ports, the port budgets' reference register came from
both trees and sat 17 ps earlier at FF than the functional one, so every input
read 17 ps less hold than in the functional mode that the flow repairs
(``l2_spill_data[120]`` to ``u_spill.data_q[120]``: reference arrival 221.2 ps
against 238.3 ps). With a clock on each port the shift-mode misses equal the
functional ones with ``scan_en`` free, endpoint for endpoint, and the global
route stage's hold repair takes them: on its database the same session found
no shift-mode hold miss at FF (worst +5.3 ps, an SRAM data input).

The kit's scan flop (``SDFHx1``) has an SI hold check without a condition next
to the ones conditioned on SE, so the functional mode already timed the scan
hops into every flop, the gated ones included, and the flow repaired them.

Stage by stage
--------------

Times are from ``build/tmob/logs/*.log`` on a machine shared with other jobs.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Figures (rebuild-1 in brackets)
   * - synthesis
     - 151 (Yosys steps)
     - 52,580 cells (51,622)
   * - scan, floorplan, power grid
     - 99
     - same outline
   * - placement, scan stitching
     - 417
     - -
   * - clock tree
     - 375
     - 2,894 hold buffers with ``scan_en`` free
   * - global route
     - 794
     - setup +10.6 ps (+10.3), hold +13.2 ps at FF (+12.0), no overflow
   * - detailed route, route repair
     - 2,668 and 16
     - markers per pass 15,583, 2,108, 1,248, 28, 4, 4, 0
   * - timing repair stage
     - 2,944 (repair 150, route 2,680)
     - setup +11.1 to +8.0 ps (-12.2 to +2.8)
   * - flavour-swap stage
     - 102
     - two swaps, no net routed again
   * - final
     - 269
     - setup +8.0 ps (+2.8), hold +5.6 ps at FF (+4.2)

Global route (``build/tmob/logs/5_1_grt.log``), with M2 at 35.2% and M3 at
46.0% and no overflow; its hold repair to 15 ps at both corners inserted 1,391
buffers.

The timing repair stage found setup already met after the first route, split
five clock leaves for 44 register clock pins over 60 ps, and added 4 hold and
9 slew buffers (``build/tmob/reports/5_3_timing_eco_summary.rpt``):

.. code-block:: text

   slow setup WNS ps                              11.1        8.0
   fast hold WNS ps                                6.2        5.6
   max slew violations                              19          1
   register clock pins over 60 ps                   44          2
   nets routed again 63703
   router markers left 0
   run time 2938 s: repair 150 s, detailed route 2680 s

The router's last lines, for the first route and for the timing repair stage's:

.. code-block:: text

   [INFO DRT-0267] cpu time = 08:52:09, elapsed time = 00:42:17, memory = 23580.84 (MB), peak = 28749.37 (MB)
   [INFO DRT-0267] cpu time = 09:12:28, elapsed time = 00:43:20, memory = 25789.53 (MB), peak = 31129.89 (MB)

Final
-----

``build/tmob/reports/6_final_summary.rpt``:

.. code-block:: text

   slow setup WNS 8.0 ps  TNS 0.0 ps  hold WNS 10.3 ps  TNS 0.0 ps
   fast setup WNS 157.7 ps  TNS 0.0 ps  hold WNS 5.6 ps  TNS 0.0 ps
   SRAM read worst slack 141.3 ps
   cells 61960, 8437 um2 (taps, fill and macros apart): 8234 flops, 15272 buffers, 5660 inverters, 371 clock gates, 32423 logic
   flavour SL   5291 cells   8.5%
   IR drop VDD 25.4 mV, 4.03% of 0.63 V
   IR drop VSS 20.5 mV, 3.26% of 0.63 V

The flow's own drop analysis reads 4.03% on VDD, against 3.31% in full-4; it
uses the flow's power estimate, not the workload's, and sign-off's ``ir``
check is the figure that counts (below).

Clock trees after extraction (``build/tmob/reports/6_final_clock.rpt``):

.. code-block:: text

   clock corner  sinks   mean ps    min ps    max ps   skew ps    port regs    off ps  limit ps
   aclk  slow     102     418.4     401.1     426.1      24.9          102      17.2     117.6
   aclk  fast     102     235.9     229.8     240.5      10.7          102       6.1     117.6
   clk   slow    8132     409.3     385.0     455.8      70.8         1855      28.6      58.8
   clk   fast    8132     238.7     218.6     265.7      47.0         1855      18.4      58.8

Setup slack from global route to extraction, endpoint by endpoint
(``build/tmob/reports/6_final_correlation.rpt``): mean +4.8 ps, standard
deviation 13.6 ps, 5% quantile -15.6 ps, 1% quantile -20.4 ps.

Sign-off
--------

``make signoff-tmob SIGNOFF_FLAGS=--record NUM_CORES=6`` ran on this database
from a clean tree at commit c2beb15 (flow commit 97422ec), beside the start of
the kit-update ECO (log ``build/tmob/logs/signoff.log``):

.. code-block:: text

   PASS  slack        36 of 36 items passed, 421 s
   PASS  drc          3 of 3 items passed, 1328 s
   PASS  mutants      2 of 2 items passed, 1364 s
   figures: ... synth_cells=52558 ... cell_area_um2=8436.7 wire_length_um=6.291e+05 power_mw=191.16 period_ns=1.176 setup_slack_ns=0.008027 hold_slack_ns=0.00564 timed_endpoints=38555 ...
   SIGNOFF PASS tmob: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Our own four checks passed (scan shift through all 16 chains, SLVT share,
four-state reset check, floorplan). The run wrote its figures to
``runs/signoff.csv``.

Sign-off's worst paths by mode (``build/signoff/tmob/report.json``, slack
items):

.. list-table::
   :header-rows: 1

   * - Check
     - Slack (ps)
     - Path
   * - setup, func, SS
     - +8.0
     - ``u_axi_regs.seed_active[77]`` to ``u_snoop.probe_index[18]``
   * - hold, func, SS
     - +11.4
     - ``l2_spill_ecc[13]`` to ``u_spill.ecc_q[13]``
   * - hold, func, FF
     - +5.6
     - ``u_drain.g_skid[1].skid_q[155]`` to ``u_drain.line_check_q[5]/SI``
   * - setup, shift, SS
     - +7,465.7
     - ``scan_en`` to an SRAM's ``ce_in``
   * - hold, shift, SS
     - +11.4
     - ``l2_spill_ecc[13]`` to ``u_spill.ecc_q[13]``
   * - hold, shift, FF
     - +5.6
     - ``u_drain.g_skid[1].skid_q[155]`` to ``u_drain.line_check_q[5]/SI``

Shift mode now reads the same worst hold as the functional mode, on a scan hop
between two gated registers (the skid entries and the drain's read register
sit behind clock gates). Its FF report (``timing/shift/FF/hold.rpt``) opens
with the worst ``scan_aclk`` path, a hop between two AXI capture registers
clocked through ``u_axi_regs.u_write_capture_gate.u_icg``:

.. code-block:: text

   Startpoint: u_axi_regs.write_address_q[6]$_DFF_P_
               (rising edge-triggered flip-flop clocked by scan_aclk)
   Endpoint: u_axi_regs.write_address_q[0]$_DFF_P_
   ...
        1    0.8982    0.0080    0.0116    0.1912 ^ u_axi_regs.u_write_capture_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
   ...
                       0.0137    0.0001    0.2542 v u_axi_regs.write_address_q[0]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
   ...
                                           0.0145   slack (MET)

With release 1.0's SDC an OpenSTA session passes no clock through that gate in
shift mode. Release 1.0's sign-off read the same worst hold in both modes
(+4.2 ps at FF), on a path that design review 28 places between gated
registers, so it appears to have timed them in its own way. Its reports went
with that build folder and were not read again here.

Other sign-off figures: static IR drop 1.79% on VDD and 1.94% on VSS (limit
3%), worst slew 319.2 ps of 320 at SS (``u_drain.u_read_gate.u_icg_copy_43/ENA``),
register clock-pin slew 50.5 ps at TT (limit 60), port skew 28.6 ps of 58.8
for ``clk`` at SS, 100% of 30 and 20 mutants caught. DRC ran on the 92 windows
of 459 that the deck draws.

Against release 1.0's ``tmob`` (route-timing-4, rebuild-1):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (RTL a91ff3a)
     - full-5 (RTL c45b927)
   * - Setup, SS
     - +2.8 ps
     - +8.0 ps
   * - Hold, FF (both modes)
     - +4.2 ps
     - +5.6 ps, every register timed in shift
   * - Timed endpoints
     - 38,136
     - 38,555
   * - Cells synthesized (sign-off's count)
     - 51,600
     - 52,558
   * - Cell area
     - 8,538.6 um²
     - 8,436.7 um²
   * - Wire length
     - 650,232 um
     - 629,095 um
   * - Power, workload
     - 190.8 mW
     - 191.2 mW
   * - IR drop, VSS
     - 1.95%
     - 1.94%

Not run on this database: ``make views`` (the hand-off views), and the
``--release`` run. The kit-update ECO on its final database is run kit-eco-5.
