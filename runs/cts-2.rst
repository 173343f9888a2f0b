cts-2: clock trees and global route on the 768-bit netlist
==========================================================

The stages after placement, run again on the RTL of commit dc9fe8e
(``SIG_BITS`` 768), which gives the same placed database as place-2 (WNS
+30.1 ps at SS). The clock-tree script differed from commit 1aa243d in one
setting: every SRAM clock pin was hung 40 ps ahead of the register mean,
instead of on it. This run decided two changes that went into the next one,
and it was then carried on through detailed routing to try the routing and
final scripts (route-1).

Clock trees
-----------

.. code-block:: text

   clock corner  sinks   mean ps    min ps    max ps   skew ps    port regs    off ps  limit ps
   aclk  slow     102     497.6     477.6     516.3      38.7          102      20.0     117.6
   clk   slow    7954     453.0     432.7     513.5      80.8         1851      16.3      58.8
   clk   fast    7954     264.2     246.4     286.2      39.8         1851      16.8      58.8
   SRAM clock pins on clk at slow: 387.9 to 452.8 ps, -65.1 to -0.2 ps from the register mean
   aclk against clk at slow: +44.6 ps

Timing
------

.. list-table::
   :header-rows: 1

   * - Figure
     - place-2
     - after the tree
     - after global route
   * - Setup WNS, SS (ps)
     - +30.1
     - -0.4 (1 endpoint)
     - +0.6
   * - Hold WNS, FF (ps)
     - -1.6
     - +7.8
     - +7.7
   * - Worst SRAM read slack, SS (ps)
     - 80.5
     - 68.3
     - 69.1
   * - Buffers
     - 6,433
     - 14,588
     - 14,960
   * - Utilization
     - 53.1%
     - 55.1%
     - 55.2%
   * - Global-route overflow
     - 0 (estimate)
     -
     - 0 (21.9% of tracks, M3 the fullest at 40.0%)

Hold repair put in 3,792 buffers after the tree and 347 after global route.

Findings
--------

The one setup miss after the tree, and the tightest path at global route, ran
from the valid and owner read of the spill's set through the P2 way choice
into the enable of a signature bank's clock gate:

.. code-block:: text

   480.2  480.2   clock network delay (propagated)
    84.4  564.6 ^ u_entry_state.read_set_q[1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    ...
    86.0 1390.7 ^ u_signature.g_thread[0].g_bank[1].u_gate.u_icg_copy_1/ENA (ICGx1_ASAP7_75t_R)
   344.1 1520.1   clock network delay (propagated)
   -94.8 1390.3   library setup time

The gate is clocked 136 ps ahead of the flop that starts the path, because it
sits above its own subtree, and its enable setup is 95 ps. The RTL now opens
the bank gates for every spill of the thread in P2, a flop output, and the
write decision goes into the banks' data instead (commit 065e1ed, with an
assertion that a set never falls outside that window).

The SRAM clock lead helped the data SRAMs' input hold but left the tag reads at
69 to 74 ps, under the 80 ps of design review finding 10. Their input paths
had 117 to 137 ps of setup slack, so the next run hangs the tag SRAMs 70 ps
ahead of the mean and keeps 40 ps for the data SRAMs:

.. code-block:: text

   u_tag_array.g_way[0].u_tag_sram.u_macro    in setup 135.6  in hold 11.8  read 69.2
   u_tag_array.g_way[1].u_tag_sram.u_macro    in setup 137.3  in hold 11.9  read 73.5
   u_tag_array.g_way[2].u_tag_sram.u_macro    in setup 117.4  in hold 11.6  read 70.1
   u_tag_array.g_way[3].u_tag_sram.u_macro    in setup 130.2  in hold 37.4  read 70.6

These slacks are at SS with the sign-off derate of 10% on the SRAMs, read on
the tree database with placement estimates. They rest on the typical-only SRAM
model and are estimates.
