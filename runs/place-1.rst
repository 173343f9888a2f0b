place-1: first placement of the full block
==========================================

The first run of the whole flow through placement, on the RTL of commit eb0e700
with ``SIG_BITS`` at 1,024: ORFS synthesis, scan swap, floorplan, power grid and
timing-driven placement with repair (``make place``, eight threads). It decided
that the floorplan and the RTL's pipelining hold at 850 MHz before the clock tree.

.. image:: place-1/layout.png
   :width: 300

Cause and fix
-------------

A trial on earlier RTL ended with two SRAM paths short: the tag read to a bank-0
``ce_in`` at +12.5 ps and ``u_spill.state_read`` to a check macro's ``ce_in`` at
-19 ps, through 18 levels. The line data and check bits were then written one
cycle later, in P3, from a registered copy, which removed both. In place-1,
repair started from -59.8 ps on ``l2_spill_ready`` and ended with setup met.

``repair_design`` first turned ``scan_en`` (8,600 loads) into a chain of 45
buffers, 2.8 ns deep. The placement script now sets a fanout limit of 24 for
repair, which builds trees instead, and releases the case analysis on
``scan_en`` only for electrical repair, so that the shift mode gets a buffered
net (about 0.9 ns deep against the 10 ns scan clock).

Figures
-------

Slow corner (SS) with 5% OCV derates, 35 ps setup uncertainty, scan flops and
clock gates in, ideal clocks. From ``build/tmob/reports/3_place_summary.rpt``:

.. code-block:: text

   slow setup WNS 3.2 ps  TNS 0.0 ps  hold WNS 10.6 ps
   fast setup WNS 136.3 ps  TNS 0.0 ps  hold WNS -9.0 ps
   SRAM read worst slack 158.6 ps
   cells 49484 (taps and macros apart): 8493 flops, 6360 buffers, 4735 inverters, 163 clock gates, 29733 logic
   flavour SL   2154 cells   4.4%

.. list-table::
   :header-rows: 1

   * - Figure
     - Before repair
     - place-1
   * - Setup WNS, SS (ps)
     - -59.8
     - +3.2
   * - Setup TNS, SS (ps)
     -
     - 0
   * - Hold WNS, FF (ps), before the tree
     -
     - -9.0
   * - Worst SRAM read slack, SS (ps)
     -
     - 158.6
   * - Global-route estimate, overflow
     -
     - 0 (16.6% of tracks, M3 fullest at 29.9%)
   * - Utilization
     - 52.0% (sized)
     - 53.2%
   * - Die (um)
     - 162.255 x 259.608
     -
   * - SLVT share of cells
     - 9.1% after synthesis
     - 4.4%

Every SRAM read path keeps more than the 80 ps asked by the design review
(finding 10). Repair works to 1.4 times the SRAM's typical delay; the reports use
the sign-off constraints, which derate it by 10%.

The worst paths start at ``core_reset_q`` and end at the registered outputs that
pass one AND gate with it (``snoop_rsp_valid`` +3.2 ps, ``l2_spill_ready``
+5.9 ps). They sit inside the snoop's 411 ps and the L2's 611 ps inner budgets and
must be watched once the clock tree adds latency. The next group runs from the
valid/owner read set through the way choice to the signature clock-gate enables
(+28.1 ps, 11 gates and 5 buffers).

Not checked here: hold (repaired after the clock tree), clock skew, routing, and
static IR drop at sign-off (the flow's own estimate was 1.79% on VDD and 1.87% on
VSS at 149 mW, fed from the M9 pins).
