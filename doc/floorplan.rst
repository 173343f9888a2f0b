Floorplan
=========

The block is one flat placement of about 47,000 cells around 22 SRAM macros: 16
data and two check macros of 256x64 and four tag macros of 128x64. The macros
stand in four columns, the cells fill the channels between them and a band above
them, and the L2 port runs along the long west edge. Everything here is built by
``make floorplan`` and ``make place`` from the scripts in ``flow/scripts`` and
checked by ``make check-floorplan``. The figures quoted come from run place-1,
the first placement of the full RTL (see Results).

Outline
-------

The size comes from the netlist. ``floorplan.tcl`` adds up the cell area of the
scan netlist and the macro area from their LEF outlines, and sizes the core so
that both together fill 52% of it:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Quantity
     - Block plan
     - place-1
     - full-1, frozen
   * - Macros, 18 x 16.72 x 42.0 + 4 x 16.72 x 21.6 (um²)
     - 14,085
     - 14,085
     - 14,085
   * - Cells after scan swap (um²)
     - 7,400
     - 6,881
     - 7,474
   * - Core at 52% (um²)
     - 41,300
     - 40,287
     - 41,428
   * - Core (um)
     - 161 x 257
     - 157.896 x 255.150
     - 160.164 x 258.660
   * - Die (um)
     -
     - 162.255 x 259.608
     - 164.490 x 263.184

The die is 1.6 times as tall as it is wide, so its long side faces the L2 on the
west. The core sits 2.16 um inside the die on every side. That margin is a whole
number of rows (eight of 0.27 um) and of M4 tracks (45 of 0.048 um), so the
macros stacked from the core's south edge keep their M4 pins on track. The
script solves (W − 4.32)(1.6 W − 4.32) = core area for the die width W and
rounds it up to 5 nm, which keeps the height on the manufacturing grid.

The block plan estimated 7,400 um² of cells after repair. Sizing on the synthesized
area instead means that repair and the clock tree raise the utilization above
52% as the flow goes on. place-1 ended placement at 53.2%.

Columns and rows
----------------

The macro pins all sit on the macro's west edge as drawn, on M4. We mirror
columns A and C (orientation MY) so that their pins face east. Every macro then
faces a channel, and the two banks of one word face each other across the same
channel, where their bank mux and SEC-DED corrector sit.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - x from core edge (um)
     - Use
     - Contents
   * - 0 to 28
     - West channel
     - Spill and drain edge registers, drain output buffer.
   * - 28 to 44.72
     - Column A (MY)
     - Bank 0, words 0, 2, 4, 6; check macro of bank 0.
   * - 44.72 to 68
     - Channel AB
     - Bank mux and correctors of the even words.
   * - 68 to 84.72
     - Column B
     - Bank 1, words 0, 2, 4, 6; check macro of bank 1.
   * - 84.72 to 87
     - Gap
     - No rows (inside the halos).
   * - 87 to 103.72
     - Column C (MY)
     - Bank 0, words 1, 3, 5, 7; tags of ways 0 and 1.
   * - 103.72 to 127
     - Channel CD
     - Bank mux and correctors of the odd words.
   * - 127 to 143.72
     - Column D
     - Bank 1, words 1, 3, 5, 7; tags of ways 2 and 3.
   * - 143.72 to 157.90
     - East strip
     - Valid and owner array and drain control, AXI slave at the south end.

Rows 0 to 3 are 42.096 um high, one 256x64 macro and a gap of two M4 tracks
(96 nm) above it. Abutted macros put each upper macro's ``rd_out[0]`` pin 48 nm
from the obstruction of the macro below, and the kit wants 72 nm from so wide a
shape on M4, which gave 18 routing markers in run full-2. Row *r* holds words
2r and 2r + 1. Row 4 is 44 um high and holds
the check macros in A and B and two 21.6 um tag macros stacked in C and D
(43.296 um with the gap). The north band above row 4 is 43.2 um high in place-1 and holds the
snoop pipeline and the signatures. For example, word 5 of bank 1 is in column D,
row 2, at y = 84.192 um to 126.192 um from the core's south edge, and its pins face
channel CD.

If a later netlist grows or shrinks the core, the columns keep their x offsets
and the east strip and north band absorb the change. The script stops if the
strip falls under 10 um or the band under 30 um.

Keep-outs and taps
------------------

``tapcell`` cuts the rows 2 um around every macro, which keeps cells off the
macro edges and leaves no row at all in the 2.3 um gap between columns B and C.
That gap stays free for routing. Taps and end caps are TAPCELL_ASAP7_75t_L,
25 um apart, so every cell lies within the kit's 30 um of a tap. The shortest
rows are those in the channels, 19 um long between the cut edges, and each ends
in an end cap that also serves as a tap. place-1 has 6,622 end caps and 871
taps.

Pins
----

Each group of pins is spread evenly over its stretch of edge, in bit order, by
``place_pin``, so the result does not depend on where the placer puts the cells.

.. list-table::
   :header-rows: 1
   :widths: 14 40 30 16

   * - Edge
     - Ports
     - Span (from the core's corner)
     - Layers
   * - West
     - Data and check bytes of words 2r and 2r + 1, spill and drain
     - Row *r*, 42.096 um each
     - M4
   * - West
     - Other ``l2_*`` and ``rst_n``
     - Row 4 and the north band
     - M4
   * - North
     - ``snoop_*``
     - 28 to 144 um, over the north band
     - M5, M7
   * - South
     - ``axi_*``
     - The east strip
     - M5, M7
   * - South
     - ``scan_*``
     - The west channel
     - M5, M7
   * - North
     - ``clk``
     - Above the gap between columns B and C
     - M5
   * - South
     - ``aclk``
     - Beside the AXI pins
     - M5

A row carries 288 data and check pins in 42 um, one every 0.146 um, which is
every third M4 track. The clock enters the north edge above the B to C gap
because the largest group of flops, the signatures, lies in the north band, and
the gap is a free path south between the columns. ``aclk`` clocks only the AXI
slave and the core reset flop, so it enters next to the AXI pins.

Signals route on M1 to M7 (``set_routing_layers -signal M2-M7 -clock M4-M7``,
with M1 inside the cells). M8 and M9 carry only the supply mesh.

Power grid
----------

The grid is fed from the block's own supply pins, the M9 straps. Its target is
the specification's 3% per rail at the typical corner, 21 mV on VDD and on
VSS, with every SRAM active (6 mW for a 256x64 and 4 mW for a 128x64).

.. list-table::
   :header-rows: 1
   :widths: 12 16 14 14 44

   * - Layer
     - Direction
     - Width (um)
     - Pitch (um)
     - Role
   * - M1, M2
     - Horizontal
     - 0.018
     - 0.54
     - Rails on the rows.
   * - M5
     - Vertical
     - 0.12
     - 5.4
     - Straps over the cells (2.16 over the SRAMs, from their M4 pins).
   * - M6
     - Horizontal
     - 0.288
     - 5.4
     - Straps.
   * - M7
     - Vertical
     - 0.544
     - 10.8
     - Mesh.
   * - M8
     - Horizontal
     - 1.6
     - 21.6
     - Mesh.
   * - M9
     - Vertical
     - 1.6
     - 21.6
     - Mesh and supply pins.

We derived the pitches from the densest load, the SRAM columns. A 256x64 macro
draws 6 mW / 0.7 V = 8.6 mA over 16.72 x 42 um, which is 12.2 uA/um². Each
strap carries the current of the stripe between it and its neighbour of the same
net, and with feeds at both ends of a span L the worst drop along a strap of
resistance r per um is J·P·r·L²/8, where P is the strap pitch. The strap
resistance comes from the kit's layer resistance at minimum width, scaled to the
strap width (M7: 12.5 Ω/um x 0.032 / 0.544 = 0.74 Ω/um).

.. list-table::
   :header-rows: 1
   :widths: 16 18 18 18 30

   * - Layer
     - r (Ω/um)
     - Span L (um)
     - Current (uA/um)
     - Drop (mV)
   * - M5 over SRAM
     - 3.86
     - 5.4
     - 26
     - 0.4
   * - M6
     - 1.32
     - 10.8
     - 66
     - 1.3
   * - M7
     - 0.74
     - 21.6
     - 132
     - 5.7
   * - M8
     - 0.21
     - 21.6
     - 264
     - 3.2

The sum is about 11 mV, 1.5% of 0.7 V, before the vias. M7 takes half of it.
Halving the M7 pitch would save about 3 mV but take another 10% of the M7
tracks, which the 512-bit buses need, so we keep 10.8 um. Over the cell rows the
density is about 5 uA/um² and the drop about 5 mV. The connections above M6
take explicit cut pitches (0.078 um for M6 to M7 and 0.114 um for M8 to M9),
because pdngen's default via arrays there break the kit's cut spacing.

The placement stage checks this with OpenROAD's own analysis, with each SRAM
set to its 6 or 4 mW and the cells at the timer's default activity (149 mW in
all), fed over the M9 straps. In place-1 the worst drop was 12.5 mV (1.79%) on
VDD and 13.1 mV (1.87%) on VSS, in the SRAM columns as derived. In place-2,
at 160 mW with the 768-bit signature, it read 2.47% on VDD and 2.86% on VSS,
close enough to the 3% limit that the grid must be checked at sign-off. It is an
estimate, since sign-off measures power on the testbench's workload run and
feeds the grid as its own configuration says.

Scan
----

``scan.tcl`` swaps every flop for its scan twin before the floorplan sizes the
core, so the scan area is counted from the start. The QN flops that synthesis
maps to (DFFHQx4 is barred in ``flow/kit.mk``, since it has no scan twin) become
SDFH flops of the same drive and flavour. Every SE pin is tied to ``scan_en``,
and each SI pin loops back to its own flop's QN until the 16 chains are
stitched after placement, so no input floats and the stitch only has to move SI.

``scan_en`` is constant in functional mode, and repair leaves a constant net
alone. The placement stage therefore releases it for the electrical repair, so
that its 8,600 loads get a buffer tree that meets slew in shift.

Results
-------

Run place-1 placed the netlist synthesized from the RTL at commit eb0e700, with
the flow at commit 978e0b5 (``make place`` with ``NUM_CORES=8``). Timing is at
the slow corner (SS, 0.63 V, 100 C) with 5% OCV, 10% on the SRAMs and 35 ps of
setup uncertainty, but with ideal clocks, since the tree is not built yet.
During repair the SRAM arcs are derated to 1.4 times typical, so that their
paths keep the 80 ps that design review finding 10 asks for. The reports below
use the sign-off SDC as it is.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - place-1
   * - Cells after synthesis (macros apart)
     - 46,533: 8,493 flops, 3,409 buffers, 4,735 inverters, 163 clock gates,
       29,733 logic and tie cells
   * - SLVT share after synthesis
     - 9.1%
   * - Cells after placement (taps and macros apart)
     - 49,484, of which 6,360 buffers
   * - SLVT share after placement
     - 4.4%
   * - Utilization (cells, taps and macros over the core)
     - 53.2%
   * - Setup WNS and TNS, slow corner
     - +3.2 ps, 0 ps
   * - Hold WNS, slow and fast corner (ideal clocks)
     - +10.6 ps, −9.0 ps
   * - Worst SRAM read path, slow corner
     - +158.6 ps (tag way 0 to a signature clock gate)
   * - Global route estimate
     - 16.6% of the tracks used, M3 the fullest at 29.9%, no overflow
   * - Static drop estimate
     - 1.79% on VDD, 1.87% on VSS
   * - Run time
     - synthesis 4 min, scan 36 s, floorplan 30 s, power grid 132 s,
       placement 648 s

The setup repair started from −59.8 ps on ``l2_spill_ready``. The worst paths
left are of three kinds:

.. list-table::
   :header-rows: 1
   :widths: 40 30 12 18

   * - Path
     - Levels
     - Slack (ps)
     - Note
   * - ``core_reset_q`` to ``snoop_rsp_valid``, ``l2_spill_ready``,
       ``l2_drain_valid``
     - 1 to 2 gates behind 6 to 7 buffers of the reset fanout
     - +3.2 to +36.7
     - Output budget of 611 or 411 ps inside.
   * - ``u_entry_state.read_set_q`` to the signature clock gates and
       ``u_spill.overflow_event``
     - 10 to 11 gates and 5 buffers
     - +28.1 to +50.9
     - The clock gate's own setup is about 90 ps.
   * - ``l2_drain_ready`` to the valid array's clock gates
     - 3 gates and 3 buffers
     - +73.9
     - Input at 470 ps.

Hold is not repaired yet. The −9.0 ps at the fast corner is on flop to flop
paths with no logic, which the clock tree stage repairs with real clocks. The
scan chains are not stitched yet. The early sign-off run
(``signoff run signoff/tmob.toml --early build/tmob/3_place.odb``) passes its
lock, tap, exception, constraint and SDC checks on this database in both modes,
with 38,748 timed endpoints.

Checks
------

The checks in ``scripts/check_floorplan.tcl`` hold the placed database to this
floorplan: utilization at 52% within 3 points, the 1.6 outline within 1%, no
cell within 2 um of a macro, pins on their edges and data pins in their rows,
each macro in its column, row and orientation, on the grid and apart from the
others, every flop a scan flop driven from ``scan_en``, and signals on M7 and
below. ``make check-floorplan`` runs it on ``build/tmob/3_place.odb``, and
place-1 passes. ``make check-floorplan-selftest`` runs it on a copy with one
macro turned to R0 and ``l2_spill_valid`` moved to the north edge, and passes
only if the check finds both. On place-1 the check reported the turned macro,
its column out of line, the cells it now overlaps and the pin on the wrong edge.
