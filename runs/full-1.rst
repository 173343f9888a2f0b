full-1: the frozen netlist from synthesis to sign-off
=====================================================

The first run of the whole flow on the frozen RTL (commit 065e1ed, ``SIG_BITS``
768), with the flow scripts of commit 17d98c4: the tag SRAMs clocked 70 ps and
the data SRAMs 40 ps ahead of the register mean, detailed routing on 12
threads ahead of the fill.

Placement
---------

.. image:: full-1/placed.png
   :width: 220
   :alt: placed TMOB, run full-1

The picture is ``build/tmob/reports/3_place.png`` from ``flow/scripts/image.tcl``,
halved and reduced to 64 colours with ImageMagick's ``convert``. The frozen netlist gives a die of 164.490 x 263.184 um and a core of
160.164 x 258.660 um (7,474 um² of cells after the scan swap and 14,085 um² of
macros at 52%). After placement:

.. code-block:: text

   slow setup WNS 3.2 ps  TNS 0.0 ps  hold WNS 10.7 ps
   fast setup WNS 115.6 ps  TNS 0.0 ps  hold WNS -13.7 ps
   SRAM read worst slack 109.3 ps
   cells 53316 (taps and macros apart): 8234 flops, 6526 buffers, 5322 inverters, 163 clock gates, 33071 logic
   utilization 53.0% (cells, taps and macros over the core)

The worst placed path runs from ``core_reset_q`` to ``snoop_req_ready`` on the
north edge, since the reset register sits by the ``rst_n`` pin on the west edge
and the output is gated by it. The flow's drop estimate was 2.54% on VDD and
2.49% on VSS.

Clock trees and global route
----------------------------

.. code-block:: text

   clock corner  sinks   mean ps    min ps    max ps   skew ps    port regs    off ps  limit ps
   aclk  slow     102     442.4     417.4     449.0      31.7          102      25.1     117.6
   aclk  fast     102     249.3     237.9     252.7      14.8          102      11.5     117.6
   clk   slow    8132     442.4     428.4     501.6      73.2         1854      53.2      58.8
   clk   fast    8132     256.8     233.2     285.9      52.7         1854      24.2      58.8
   SRAM clock pins on clk at slow: 360.9 to 437.7 ps, -81.5 to -4.7 ps from the register mean
   aclk against clk at slow: -0.0 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - placed
     - after the tree
     - after global route
   * - Setup WNS, SS (ps)
     - +3.2
     - +0.1
     - +0.3
   * - Hold WNS, FF (ps)
     - -13.7
     - +8.1
     - +9.2
   * - Worst SRAM read slack, SS (ps)
     - 109.3
     - 159.0
     - 147.7
   * - Buffers
     - 6,526
     - 14,594
     - 14,797
   * - Utilization
     - 53.0%
     - 55.0%
     - 55.0%
   * - Global-route overflow
     - 0 (estimate)
     -
     - 0 (23.3% of tracks, M3 the fullest at 41.8%)

The signature clock-gate path of cts-2 is gone. The tightest paths after global
route end on the signature bank flops (+0.3 ps), whose data now carry the P2
write decision. The tag SRAM reads have 147.7 ps against the 80 ps margin. The
port registers of ``clk`` sit up to 53.2 ps from their mean at SS, inside
sign-off's 58.8 ps but with little room.

Detailed route
--------------

The router ran on 12 threads with signals on M2 to M7. Its passes, from
``build/tmob/logs/5_route.log``:

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations after it
     - Time (min)
   * - 0 (optimization)
     - 21,078
     - 36.8
   * - 1
     - 3,630
     - 50.6
   * - 2
     - 2,660
     - 40.3
   * - 3
     - 79
     - 21.1
   * - 4 and 5 (guides tiles)
     - 24
     - 4.1
   * - 6 (stubborn tiles)
     - 18
     - 15.6
   * - 7 to 10
     - 18
     - about 16
   * - 11 (stubborn tiles)
     - stopped
     -

After the first pass most violations were end-of-line keep-outs and shorts on
M2 and spacing on M3, around the standard-cell pins. From pass 4 on, what is
left is metal spacing on M4:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 18.
   Viol/Layer          M4
   Metal Spacing       18

M4 holds the SRAM pins, on the macros' west edges as drawn, so these markers
are most likely at the SRAM pin rows, where every pin sits on an M4 track. The
places were not read, because the router writes its report only when it ends.

The run was stopped in pass 11, after 3 hours 14 minutes of the route stage, because the
passes from 6 on cleared nothing and the router had not written its wires. So
this run has no routed database, extraction, GDS, views or sign-off run.

Figures not reached: routed timing, extracted parasitics, the sign-off checks
of layout, timing and decks, power and IR drop on the workload.

What follows
------------

- The router's passes are now capped at 16 (``route.tcl``), so that the stage
  ends and writes its report and wires. The 18 markers are then read from
  ``reports/5_route_drc.rpt`` and mended in place, or the SRAM pin rows get the
  keep-out that they need.
- The port registers of ``clk`` are within 5.6 ps of sign-off's window at SS,
  so the routed clock report must be read before anything else.
- The flow's drop estimate rose over 3% on the cts-2 database after repair.
  Sign-off's figure on the workload decides whether the grid below M5 needs
  denser straps.
