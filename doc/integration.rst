Integration
===========

The TMOB is hardened as one flat block of 164.490 x 263.184 um, 1.6 times as
tall as it is wide, with its long west edge facing the L2. Its signals route on
M1 to M7, and M8 and M9 carry only the supply mesh, whose M9 straps are the
block's supply pins. ``make views`` writes the hand-off views from the final
database into ``build/tmob/views``: the GDS, an abstract LEF, Liberty views at
the slow (SS) and fast (FF) corners, the netlist, the SPEF and the SDC. Each
Liberty view is written in a session that loads only its own corner, because
with both corners loaded the fast view took the slow clock-to-output times.
``make eco-views`` writes the same set for the kit-update ECO into
``build/tmob_eco/views``, with its SPEF extracted by the raised rules. The
kit's one set of extraction rules serves both corners, so one SPEF stands for
each.

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - View
     - File
     - Contents
   * - GDS
     - ``tmob.gds``
     - The routed layout. The 22 SRAM macros are empty cells in it, and they
       are black boxes in DRC and LVS.
   * - Abstract LEF
     - ``tmob.lef``
     - Outline, pins and obstructions, with every occupied layer bloated
       (``write_abstract_lef -bloat_occupied_layers``).
   * - Liberty
     - ``tmob_slow.lib``, ``tmob_fast.lib``
     - Timing models of the routed block in functional mode on the extracted
       parasitics, libraries ``tmob_slow`` and ``tmob_fast``. Beside each lie
       the SDC it was written from (``tmob_func_slow.sdc``,
       ``tmob_func_fast.sdc``) and a report of its worst paths.
   * - Netlist
     - ``tmob.v``
     - The final netlist without taps, fillers and decaps.
   * - Parasitics
     - ``tmob.spef``
     - One SPEF for both corners, since the kit has one set of extraction
       rules.
   * - Constraints
     - ``tmob.sdc``
     - The functional constraints as the final stage applied them.

Pins
----

Every interface has its own stretch of edge, and the east edge has no pins. The
L2 port takes the west edge, the snoop ring stop and ``clk`` the north edge,
and AXI4-Lite, ``aclk`` and scan the south edge. Spans below are in die
coordinates from the south-west corner, before ``place_pin`` snaps each pin to
its track. Each pin reaches 0.4 um into the die and is 0.024 um wide on M4 and
M5 and 0.032 um on M7.

.. list-table::
   :header-rows: 1
   :widths: 9 33 9 12 37

   * - Edge
     - Ports
     - Pins
     - Layers
     - Span (um)
   * - West
     - ``l2_spill_data``, ``l2_spill_ecc``, ``l2_drain_data``,
       ``l2_drain_ecc`` of words 2r and 2r + 1, in row *r* = 0 to 3
     - 4 x 288
     - M4
     - y from 2.160 + 42.096 r to 44.256 + 42.096 r
   * - West
     - Other ``l2_*`` ports (addresses, handshakes, transaction control) and
       ``rst_n``
     - 104
     - M4
     - y 170.544 to 258.820
   * - North
     - ``snoop_*``
     - 47
     - M5, M7
     - x 30.160 to 146.160
   * - North
     - ``clk``
     - 1
     - M5
     - x 88.160, above the gap between macro columns B and C
   * - South
     - ``scan_en``, ``scan_in``, ``scan_out``
     - 33
     - M5, M7
     - x 3.160 to 28.160
   * - South
     - ``axi_*``, ``axi_aresetn`` included
     - 107
     - M5, M7
     - x 147.880 to 161.324
   * - South
     - ``aclk``
     - 1
     - M5
     - x 146.880, beside the AXI pins

Each group is spread evenly over its span in name order. Pin *i* of *n*,
counted from 0, sits at the span's start plus (*i* + 0.5) / *n* of its length.
Names sort in dictionary order, so a bus runs from bit 0 upward and the buses
follow one another alphabetically. West spans run from south to north, and
north and south spans from west to east. A west row takes word 2r and then word
2r + 1, each as spill data, spill check byte, drain data and drain check byte.
Row 0 therefore starts with ``l2_spill_data[0]`` at its south end and ends with
``l2_drain_ecc[15]`` at its north end, one pin every 0.146 um. On the north and
south edges the layers alternate within a group, M5 for the even pins and M7
for the odd ones.

Port timing
-----------

Every budget counts from the mean clock arrival at the port registers, so the
clock insertion cancels between the block and its neighbour. The inside share
is the period less the outside delay and 35 ps of setup uncertainty, as derived
in the block plan, section "Interfaces and budgets". The minimum outside delay
is 0 ps at every port.

.. list-table::
   :header-rows: 1
   :widths: 34 18 24 24

   * - Interface
     - Clock (ps)
     - Outside in / out (ps)
     - Inside in / out (ps)
   * - L2 spill, drain, transaction and ``rst_n`` (west)
     - ``clk``, 1,176
     - 470 / 530
     - 671 / 611
   * - Snoop (north)
     - ``clk``, 1,176
     - 765 / 765
     - 376 / 376
   * - AXI4-Lite and ``axi_aresetn`` (south)
     - ``aclk``, 2,352
     - 1,176 / 1,176
     - 1,141 / 1,141
   * - Scan in functional mode (south)
     - ``clk``, 1,176
     - 470 / 530
     - 671 / 611
   * - Every port in shift mode
     - scan clock, 10,000
     - 1,176 / 1,176
     - 8,789 / 8,789

Both the SDC and the sign-off limits drive every input from a
``BUFx4_ASAP7_75t_R`` (pin Y) and load every input and output with 10 fF. The
limits apply that driver and load to the clock ports too. The snoop edge is the
tight one, so its request and response flops sit next to their pins with no
logic beside them, apart from the reset gate on ``snoop_req_ready`` and
``snoop_rsp_valid``.

Because the budgets count from the mean, each port register must stay inside
the sign-off's port-skew window of 5% of its clock's period around that mean.
That is 58.8 ps for ``clk`` and 117.6 ps for ``aclk``.

Clocks
------

``clk`` runs at 850 MHz (1,176 ps). ``aclk`` is ``clk`` divided by two in the
clock controller outside the block, and the SDC makes it a clock generated from
the ``clk`` port by division by two. Every path between the two is timed as a
synchronous path, and the block has no synchronizers. Uncertainty is 35 ps for
setup and 8 ps for hold on every clock, and OCV derates are 5% on the cells and
10% on the SRAMs. In shift mode the tester drives one 100 MHz scan clock into
both ``clk`` and ``aclk``, with ``scan_en`` held high. In functional mode
``scan_en`` is held low.

The shift-mode SDC (``flow/constraints/tmob_shift.sdc``) sets the constant on
the scan flops' SE pins, not on the ``scan_en`` port. ``scan_en`` also drives
the SE pin of every clock gate, and OpenSTA passes no clock edge through a gate
whose SE pin is held at 1. A top that sets ``scan_en`` to 1 at the block's port
would leave every register behind a gate untimed in shift, so it should hold
the block's scan flops' SE pins instead, as this SDC does.

Inside the block a chain of buffers at the ``aclk`` root brings its mean
arrival onto that of ``clk``. The clock reports of the final stages
(``build/tmob/reports/6_final_clock.rpt`` of full-5 for ``tmob``, and
``build/tmob_eco/reports/6_final_clock.rpt`` of kit-eco-5 for ``tmob_eco``)
give the latency and skew at the registers. The ECO leaves the tree as it is;
its wires on M2 to M5 carry the update's 10% more capacitance, which adds about
12 ps of insertion at SS.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure (ps)
     - ``tmob`` SS
     - ``tmob`` FF
     - ``tmob_eco`` SS
     - ``tmob_eco`` FF
   * - clk mean insertion
     - 409.3
     - 238.7
     - 420.9
     - 245.6
   * - clk skew
     - 70.8
     - 47.0
     - 73.7
     - 48.9
   * - clk port registers off their mean
     - 28.6
     - 18.4
     - 30.6
     - 20.8
   * - aclk mean against clk mean
     - +9.1
     - -2.8
     - -0.6
     - -8.8

The Liberty views are written with propagated clocks on the extracted tree, so
their arcs count from the ``clk`` and ``aclk`` pins and include this insertion.
The top must balance its tree to the block's clock pins against the latency in
the Liberty views, and bring ``clk`` and ``aclk`` to the pins edge-aligned.

The Liberty views are written from a copy of the functional SDC with its
``set_driving_cell`` lines removed, and the 10 fF loads stay in.
``write_timing_model`` would otherwise fold the port's driving cell into every
arc from the port, the clock ports included, and hide about 25 ps of hold from
the level above. The ``tmob.sdc`` view is the full functional SDC as the final
stage wrote it, so it still carries the ``BUFx4_ASAP7_75t_R`` driving cell.
There is no Liberty view of shift mode.

Supply
------

The block has two supply nets, ``VDD`` and ``VSS``. The grid runs from rails on
M1 and M2 to a mesh on M7, M8 and M9, and the M9 straps are the supply pins.
The top connects its grid to these M9 straps. Each strap pitch holds one
``VDD`` and one ``VSS`` strap.

.. list-table::
   :header-rows: 1
   :widths: 12 16 14 14 14 30

   * - Layer
     - Direction
     - Width (um)
     - Spacing (um)
     - Pitch (um)
     - Role
   * - M1, M2
     - Horizontal
     - 0.018
     -
     - 0.54
     - Rails on the rows.
   * - M5
     - Vertical
     - 0.12
     - 0.072
     - 5.4
     - Straps over the cells.
   * - M5 over SRAM
     - Vertical
     - 0.12
     - 0.072
     - 2.16
     - Straps over each macro, picking up the macro's M4 supply stripes.
   * - M6
     - Horizontal
     - 0.288
     - 0.096
     - 5.4
     - Straps.
   * - M7
     - Vertical
     - 0.544
     - 0.32
     - 10.8
     - Mesh.
   * - M8
     - Horizontal
     - 1.6
     - 1.6
     - 21.6
     - Mesh.
   * - M9
     - Vertical
     - 1.6
     - 1.6
     - 21.6
     - Mesh and supply pins.

The strap offsets are 0.3 um on M5, 0.513 um on M6, 1.0 um on M7 and on the
SRAM straps, and 4.0 um on M8 and M9. The vias from M6 to M7 and from M8 to M9
use cut pitches of 0.078 um and 0.114 um, because pdngen's default arrays there
break the kit's cut spacing.

Rules for the neighbours
------------------------

The interface page gives each of these cycle by cycle. The sections named are
those of that page.

- The first ``l2_drain_valid`` of a commit, or the done pulse of a commit with
  no line, is its commit point. From it on the commit cannot fail, and the L2
  must make its own lines of the thread non-speculative there ("Commit and
  drain").
- The L2 must not hold ``l2_drain_ready`` low until the done pulse, because
  the drain may need room in a set that the thread's own lines fill. While it
  holds the drain back, the spill port opens for lines of the other thread
  ("Commit and drain", "Spill").
- ``l2_commit_valid`` holds with ``l2_commit_thread`` until the block takes
  it. An abort is always taken and has no ready ("Ports", "Abort").
- A line sent with ``l2_drain_addr_error`` has an uncorrectable tag, so its
  address is not known. The L2 must not write it and reports a fatal error.
  ``l2_drain_poison`` marks a line with an uncorrectable data word, which is
  sent as read, and covers the data words only ("Ports", "Line code", "Tag
  code").
- ``snoop_req_ready`` is high whenever the core is out of reset, and each
  snoop gets one response five cycles later, in request order. The response
  cannot be held off ("Snoop").
- ``rst_n`` is sampled on ``aclk`` edges and must stay low for at least two
  ``aclk`` cycles. ``axi_aresetn`` must stay low for at least one and resets
  only the AXI handshake state. Either reset can be asserted alone, and with
  both asserted each does its own part. No port accepts a transfer while the
  logic behind it is in reset ("Resets").
- The rising edges of ``aclk`` fall on the even ``clk`` edges, edge-aligned at
  the ports ("Conventions").
- ``scan_en`` must be low in functional mode ("Ports").

SRAM power and static drop
--------------------------

For static drop the specification counts each SRAM at 6 mW for a 256x64 and
4 mW for a 128x64, 18 x 6 + 4 x 4 = 124 mW in all. The limit is 3% per rail,
measured from the block's own M9 pins. The flow's own drop estimate in the
final stage counts every SRAM active at those figures and the cells at the
timer's default activity, at the slow corner's 0.63 V. Sign-off's ``ir`` check
takes the power of the testbench's workload run, again with every SRAM active.

.. list-table::
   :header-rows: 1
   :widths: 30 16 34 20

   * - Estimate
     - Power (mW)
     - Worst drop
     - Run
   * - Sign-off ``ir``
     - 191.2
     - 1.94% (13.6 mV) on VSS, 1.79% on VDD
     - full-5
   * - Flow, final stage
     - 
     - 4.03% on VDD, 3.26% on VSS (25.4 and 20.5 mV of 0.63 V)
     - full-5
   * - Sign-off ``ir``, kit-update ECO
     - 192.0
     - 1.95% (13.6 mV) on VSS, 1.80% on VDD
     - kit-eco-5
   * - Flow, final stage, kit-update ECO
     - 
     - 4.08% on VDD, 3.37% on VSS (25.7 and 21.2 mV of 0.63 V)
     - kit-eco-5

The sign-off figure is an estimate, since the SRAMs have only a typical
model. In a hierarchy the drops of the levels add. The 3% counts from this block's M9
pins, so the chip's grid down to those pins takes its own share of the rail's
budget on top.

Open misses
-----------

``tmob`` is signed off (run full-5, SIGNOFF PASS) and has no row in
``signoff/pending``, so the frozen block's views carry no listed miss. Its
thinnest margins are setup at SS (+8.0 ps), hold at FF (+5.6 ps) and data slew
at SS (319.2 ps against 320 ps).

The kit-update ECO (``tmob_eco``, run kit-eco-5) meets every release 1.0
target. Sign-off reads SIGNOFF OPEN on release 1.1's goals alone (setup +2.1 ps
at SS, hold +6.5 ps at FF against 10 ps), which stand in ``signoff/pending``.
Its data slew reaches 317.6 ps against 320 ps at SS, and its worst SRAM read
has 84.8 ps of setup slack against design review 10's 80 ps (flow report,
typical-only SRAM model). A top that moves from the frozen block's views to
the ECO's must expect its clock insertion to grow by about 12 ps at SS (table
under Clocks); the pins, the outline and the function are the same.

Each view set lists every input port's worst hold with ideal input edges
(``views/tmob_slow.ports.rpt`` and ``views/tmob_fast.ports.rpt``, written by
``flow/scripts/views.tcl``), so that the top knows, port by port, what its
driver and wire must bring where a figure is negative. The views are written
without the ports' driving cell, and sign-off, with the ``BUFx4_ASAP7_75t_R``
driver, finds no hold miss at any port. With ideal edges the worst ports are:

.. list-table::
   :header-rows: 1

   * - Level
     - Ports under 0 ps
     - Worst at SS
     - Worst at FF
   * - ``tmob`` (full-5)
     - 6 at SS, 13 at FF
     - -13.3 ps, ``l2_spill_ecc[13]``
     - -4.4 ps, ``l2_spill_ecc[13]``
   * - ``tmob_eco`` (kit-eco-5)
     - 5 at SS, 35 at FF
     - -9.3 ps, ``l2_spill_ecc[13]``
     - -4.6 ps, ``l2_spill_data[226]``

Release 1.1, which is deferred, holds the ECO's figures to 0 ps or more
(``make eco-port-hold``, listed in ``signoff/pending``). Until then the top's
own driver and wire delay on these ports must cover what the table shows.
