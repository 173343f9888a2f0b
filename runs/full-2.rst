full-2: the first routed block and the first whole sign-off
===========================================================

The frozen netlist (RTL commit 065e1ed) again, from the placed and clock-tree
databases of run full-1, with the flow of commits c190880 to 59e083e: new
global-route layer adjustments, the router on 14 threads capped at 10 passes,
and a repair stage for the router's last markers. This run reached GDS, and
``make signoff`` ran on it in both modes.

.. image:: full-2/final.png
   :width: 220
   :alt: routed TMOB, run full-2

The picture is ``build/tmob/reports/6_final.png`` from ``flow/scripts/image.tcl``,
halved and reduced to 64 colours with ImageMagick's ``convert``.

Global route
------------

In full-1 the router's first pass left 21,078 markers, nearly all on M2 and M3
around the cell pins (1,993 shorts and 1,328 end-of-line markers on M2, 1,561
spacing markers on M3), and its first three passes took 2 h 8 min. Global route
had left those two layers the fullest (M3 42%, M2 29%, against 4% on M7), with
a quarter of every layer held back. We now hold back 55% of M2, 45% of M3 and
20% of M4 to M7, so that the longer nets move up before the detailed route:

.. list-table::
   :header-rows: 1

   * - Layer
     - full-1 demand
     - full-2 demand
     - full-2 usage
   * - M2
     - 224,283
     - 151,682
     - 35.5%
   * - M3
     - 419,005
     - 317,313
     - 46.5%
   * - M4
     - 135,117
     - 189,778
     - 24.3%
   * - M5
     - 173,714
     - 233,368
     - 26.5%
   * - M6
     - 145,874
     - 166,794
     - 20.8%
   * - M7
     - 27,625
     - 56,514
     - 6.9%

There was no overflow. After repair, global route gave +0.2 ps of setup at SS
and +9.9 ps of hold at FF, with 61,658 cells at 55.0% utilization.

Detailed route
--------------

.. list-table::
   :header-rows: 1

   * - Pass
     - full-1 markers
     - full-1 time (min)
     - full-2 markers
     - full-2 time (min)
   * - 0
     - 21,078
     - 36.8
     - 15,515
     - 27.9
   * - 1
     - 3,630
     - 50.6
     - 2,104
     - 40.5
   * - 2
     - 2,660
     - 40.3
     - 1,311
     - 20.2
   * - 3
     - 79
     - 21.1
     - 43
     - 9.9
   * - 4 to 10
     - 18 (stopped in pass 11)
     - over 60
     - 18
     - 21

The route stage took 2 h 3 min (7,400 s) on 14 threads, with 641 mm of wire
and 688,769 vias. The same 18 M4 markers were left as in full-1, and this time
the report shows what they are (``build/tmob/reports/5_route_drc.rpt``):

.. code-block:: text

   violation type: Metal Spacing
     srcs: inst:u_data_array.g_bank\[0\].g_word\[1\].u_data_sram.u_macro
           net:u_data_array.g_bank\[0\].g_word\[3\].u_data_sram.rdata\[0\]
     bbox = (105.8500, 44.1600) - (105.8740, 44.2080) on Layer M4

Each is the ``rd_out[0]`` pin of a macro that sits directly on top of another
one in its column. The floorplan stacked the macros at a 42.0 um pitch, equal to
the 256x64 macro's height, so they abut. The pin is 48 nm above the upper
macro's edge, and the lower macro's M4 obstruction is a wide shape, which needs
72 nm on M4 (the spacing table's second row). No route can move a pin, so the
repair stage left these markers and listed them. The fix is in the floorplan:
stacked macros now stand two M4 tracks (96 nm) apart.

Final database and timing
-------------------------

After extraction (``build/tmob/reports/6_final_summary.rpt``):

.. code-block:: text

   slow setup WNS -33.0 ps  TNS -7300.4 ps  hold WNS -16.4 ps  TNS -16.7 ps
   fast setup WNS 124.6 ps  TNS 0.0 ps  hold WNS -2.5 ps  TNS -2.5 ps
   slow setup failing endpoints 699
   SRAM read worst slack 152.6 ps
   IR drop VDD 19.3 mV, 3.07% of 0.63 V
   IR drop VSS 20.1 mV, 3.18% of 0.63 V

Setup lost 33 ps from global route to extraction. The worst paths run from the
entry state's ``read_set_q`` into the signature banks, and the clock does most
of the damage: the launching flop is clocked at 498.6 ps and the signature flop
at 359.6 ps, so the path loses 139 ps to skew, OCV derates included. The
signature banks sit behind their clock gates and get the earliest clock on the
die, while the tree's latest branch is about 470 ps. The hold misses are scan
hops from a signature flop to the AXI seed register, with the same skew the
other way (-16.4 ps at SS). Global-route estimates did not show either: at
that stage setup was +0.2 ps and hold +9.9 ps.

The flow's drop estimate, with every SRAM active and the timer's default
activity on the cells (182 mW in all), is over 3% on both rails.

Clock trees after extraction, from our own report:

.. code-block:: text

   clock corner  sinks   mean ps    min ps    max ps   skew ps    port regs    off ps  limit ps
   aclk  slow     102     434.5     407.6     441.2      33.6          102      26.9     117.6
   aclk  fast     102     245.7     232.9     249.7      16.8          102      12.8     117.6
   clk   slow    8132     409.5     385.4     469.0      83.6         1854      56.3      58.8
   clk   fast    8132     238.9     210.8     269.2      58.3         1854      28.0      58.8

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` ran the command on this database in
both modes (``build/tmob/logs/signoff.log``) and then our own checks. The
verdict line and the failing items:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 723 s
           fail slew/func/SS: 246 pins over; worst u_drain.g_skid[1].u_skid_gate.u_icg/SE 0.8889 ns (at most 0.32)
   FAIL  slack        29 of 36 items passed, 727 s
           fail setup/func/SS: -0.032963 ns (at least 0), u_axi_regs.seed_active[11]$_SDFF_PP1_/QN to u_snoop.probe_index[5]$_DFF_P_/D; 699 of 18327 endpoints miss, by 7.303 ns in all
           fail hold/func/SS: -0.016374 ns (at least 0), u_signature.g_thread[1].g_bank[1].bits_q[110]$_SDFF_PP0_/QN to u_axi_regs.seed_active[102]$_SDFF_PP0_/SI
   FAIL  clocks       11 of 13 items passed, 1915 s
           fail slew/func/TT: 67.166 ps (at most 60), u_drain.g_skid[0].skid_q[597]$_DFF_P_/CLK; 1 of 8234 pins over
   FAIL  routing      5 of 6 items passed, 2114 s
           fail rules/Metal_Spacing/M4: 18 in routing/violations.txt
   FAIL  rtl          5 of 6 items passed, 2355 s
           fail registers: 96 of 8243 registers' next states differ from the RTL: u_axi_regs.axi_rdata[0], ...
           note: 32 registers of the final netlist have no partner: u_axi_regs.counter[0][32], ...
   SIGNOFF FAIL tmob (not signed off): 23 passed; failed: rtl, routing, slack, clocks, electrical;
     not applicable: frozen, antenna, rebuilt, levels, faults, record

The other 23 checks pass, among them drc (on 92 of the 459 windows that the
deck drew), lvs (ASAP7 has no LVS deck, so metal and vias were traced to the
cell pins), gatesim on the final netlist, equiv, crossings, sdc, constrained and
exceptions, power (190.8 mW, 177.5 mW of it the SRAMs at their stated power)
and ir (1.93%, 13.5 mV). The run's figures are in ``runs/signoff.csv``. Our own
checks, from ``build/tmob/reports/signoff_summary.txt``:

.. code-block:: text

   scan-sim: PASS        SCAN SHIFT PASS: 16 chains, 8234 flops
   reset-xcheck: PASS    RESET XCHECK PASS: all 25 control output bits known in every cycle
   vt-share: PASS        SLVT is 9.6% of 61658 standard cells, limit 28.0%
   floorplan: PASS       outline 164.490 x 263.184 um, utilization 53.0% of 41428 um2

Causes and fixes
----------------

``rtl``. Synthesis stored the six 32-bit error counters, an unpacked array in
the RTL, as three 64-bit words (``counter[0..2][0..63]``), so 32 netlist
registers have no partner by name and 64 more are paired with the wrong RTL
register; ``axi_rdata`` then differs because it reads them. The function is
unchanged (equiv, gatesim and the bench pass). The array is now declared
packed. That netlist, synthesized and placed, passed ``rtl`` with 7 of 7 items
and ``equiv`` with 6 of 6.

``routing``. The macro abutment described above. Stacked macros now stand two
M4 tracks (96 nm) apart, which clears the 72 nm that the wide obstruction needs
from both the pin and the M4 supply stripe at the macro's bottom edge.

``electrical``. The flow's functional SDC holds ``scan_en`` at 0, and repair
leaves a constant net alone. Placement released it for its repair, but the tree
builder then copied clock gates onto the existing scan enable nets (one BUFx2
drives 68 of them), and the later repairs ran with ``scan_en`` held. Every
stage's design repair now releases it.

``slack`` and ``clocks``. The routed block had no timing repair of its own. We
tried one as a stage after the route repair, on a copy of this database: extract
the routed wires, read them at both corners, repair slew, buffer register
clock pins over 58 ps at SS, repair setup and hold with a 10 ps margin, and
route the nets of changed cells again. It failed, and it is not in the flow:

- Repair needs the global router's state for the nets it changes. Without it,
  ``repair_timing`` stopped with ``[ERROR RSZ-0074] Failed to build tree from
  global routes for pin 'place14096/Y' and net 'net14095'``. Placement
  estimates next to the extracted values gave ``[ERROR EST-0104] inconsistent
  parasitics state``.
- With a fresh global route in the session, repair ran on wire-load models for
  the changed nets (``[WARNING EST-0027] no estimated parasitics. Using wire
  load models``) and reported -33.0 ps going to +9.8 ps with only 58 cells
  resized and 40 hold buffers, which we do not believe. The detailed route that
  followed stood at 872,621 markers at 40% of its first pass and was stopped.
  We have not found why; the fresh guides laid over the existing wires are the
  likely cause.

The next run repairs instead at global route with a margin for the 33 ps that
extraction cost here, and looks at the signature banks' early clock in the
tree, which is behind both the setup and the hold misses. The one clock pin
over the slew limit is a leaf wire of a skid-register clock gate.

After the run (place-3)
-----------------------

The RTL change for ``rtl``, the macro gap and fixed die width for ``routing``,
and the ``scan_en`` release for ``electrical`` were run from synthesis through
placement (run place-3, RTL a91ff3a):

.. code-block:: text

   floorplan: cells 7421 um2, macros 14085 um2, core 41428 um2 for 52% utilization
   floorplan: die 164.490 x 263.184 um, core 160.164 x 258.660 um
   slow setup WNS 0.5 ps  TNS 0.0 ps  hold WNS 10.7 ps
   fast setup WNS 130.3 ps  TNS 0.0 ps  hold WNS -15.3 ps
   utilization 52.8% (cells, taps and macros over the core)

On that netlist, placed without the gap and with the die from its own area,
``signoff run --only rtl,equiv`` passed both (7 of 7 and 6 of 6 items), with
2,635 of 27,050 compare points resting on 20,000 random cycles rather than a
proof.

Not run or not checked
----------------------

- The fixes above have not been through a routed run. The next full run starts
  from synthesis, because the RTL declaration changed.
- The ``record`` check compared nothing: this run wrote ``runs/signoff.csv``.
- ``make views`` wrote the hand-off views from this database afterwards (GDS,
  abstract LEF, netlist, SPEF, SDC, and Liberty at SS and FF from one session
  each). In them, ``snoop_rsp_valid`` leaves the block 485 ps after the clock at
  SS and 286 ps at FF, for the smallest load and slew. The views carry the
  misses above, so they are not for integration.
