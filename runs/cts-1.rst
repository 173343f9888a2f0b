cts-1: clock trees and global route on the place-1 database
===========================================================

The first run of the stages after placement: scan stitching into 16 chains,
clock trees for ``clk`` and ``aclk`` with the SRAM clock pins hung on the
register tree, timing repair with the SDC sourced again after the tree, hold
repair at the fast corner, and global routing with repair. It ran on the
place-1 database (RTL of commit eb0e700, ``SIG_BITS`` 1,024), not on place-2,
because it was started before the signature size changed. The clock-tree
script is the one of commit 1aa243d; the global-route script was still being
written and is not committed with this record.

Clock trees
-----------

From ``build/tmob/reports/4_cts_clock.rpt`` (``scripts/clock_report.tcl``), which
measures each register's clock arrival and the port registers against their
mean:

.. code-block:: text

   clock corner  sinks   mean ps    min ps    max ps   skew ps    port regs    off ps  limit ps
   aclk  slow     102     449.3     443.2     457.5      14.2          102       8.1     117.6
   clk   slow    8391     437.6     418.7     530.6     111.8         1849      24.9      58.8
   clk   fast    8391     252.1     237.9     298.5      60.6         1849      25.7      58.8
   SRAM clock pins on clk at slow: 356.6 to 462.5 ps, -81.0 to +24.8 ps from the register mean
   aclk against clk at slow: +11.7 ps

Both trees land within 12 ps of each other at the slow corner, so the
synchronous ``clk`` to ``aclk`` paths keep hold. The port registers sit within
26 ps of their mean. That is inside the 5% window (58.8 ps) and close to
sign-off's 30 ps alternative. The skew over all ``clk`` registers is 111.8 ps
at SS, because the gated branches are balanced only coarsely.

Timing
------

.. list-table::
   :header-rows: 1

   * - Figure
     - place-1
     - after the tree
     - after global route
   * - Setup WNS, SS (ps)
     - +3.2
     - -4.3 (6 endpoints)
     - -1.3 (1 endpoint)
   * - Hold WNS, FF (ps)
     - -9.0
     - +9.8
     - +9.4
   * - Worst SRAM read slack, SS (ps)
     - 158.6
     - 66.3
     - 65.9
   * - Buffers
     - 6,360
     - 14,520
     - 15,627
   * - Utilization
     - 53.2%
     - 55.4%
     - 55.6%
   * - Global-route overflow
     - 0 (estimate)
     -
     - 0 (20.6% of tracks)

Hold repair added about 3,900 buffers after the tree and 1,072 after global
route, mostly on scan and skid-buffer inputs. The one setup miss at global
route runs from the valid/owner read set through the way choice to a signature
clock-gate enable (-1.3 ps). The worst SRAM read path fell below the design
review's 80 ps (finding 10) once the SRAM clock pins sat up to 81 ps ahead of
the register mean.

What follows: rerun from place-2 (the 768-bit netlist) through the same
stages, and take the clock-gate enable path and the SRAM read margin into
account before detailed routing. Not run: detailed routing, fill, GDS, the
sign-off's layout, timing and deck checks, power and IR drop.
