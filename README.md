# TMOB: transactional-memory write-set overflow buffer

The TMOB sits beside one core's L2 in a server processor. When a hardware
transaction writes more lines than the L2 can hold, the L2 spills its speculative
64-byte lines here: 512 lines in 22 SRAM macros, two hardware threads, a
signature filter that answers remote snoops every cycle, a one-line-a-cycle
commit drain with SEC-DED correction and a one-cycle abort. It is one flat block
on ASAP7 at 850 MHz, built with OpenROAD-flow-scripts for synthesis and our own
Tcl stages after it.

<img src="runs/full-5/final.png" width="220" alt="routed TMOB, run full-5">
<img src="runs/kit-eco-5/final.png" width="220" alt="the kit-update ECO, run kit-eco-5">

The RTL is frozen at commit 065e1ed, with two later changes given in the block
plan under RTL freeze: a91ff3a, which sign-off's RTL check called for, and
c45b927, which keeps a signature bank's clock gate shut for a spill while the
bank's wipe is armed (design review 34). Both levels are built from the RTL at
c45b927: `tmob` is laid out from it, and `tmob_eco` is the kit update's ECO on
`tmob`'s final database. The die is 164.490 x 263.184 um (1.6:1, long side
west), sized for 52% utilization by the frozen netlist and fixed since.

The signed-off databases of release 1.0 (commit 70cabcf; runs route-timing-4,
rebuild-1 and kit-eco-4) were built from RTL a91ff3a. That RTL answers a snoop
of a commit's last line 2'b00 while the line still waits on the drain port, when
a spill of the committing thread is dropped as a protocol error meanwhile
(design review 34). Their shift-mode constraints held `scan_en` at 1, and
OpenSTA passes no clock through a clock gate whose SE pin is held at 1, so a
timing session that reads them leaves every register behind a gate untimed in
shift (design review 28). The shift-mode SDC now holds the scan flops' SE pins
at 1 and gives each clock port its own scan clock, and the flow repairs hold
with `scan_en` free. Run full-5 lays out `tmob` again from RTL c45b927 with
these constraints, and `tmob_eco` follows on its final database.

**`tmob` is signed off at RTL c45b927.** Run full-5 (`make final` from an empty
build folder, flow commit 97422ec) routed it to zero markers, and
`make signoff-tmob SIGNOFF_FLAGS=--record` on it printed SIGNOFF PASS with 28
checks passing and our own four checks passing: setup +8.0 ps at SS, hold +5.6
ps at FF in both modes, with every register and scan hop timed in shift mode.

**`tmob_eco` is not signed off: at RTL c45b927 it meets every release 1.0
target and misses only release 1.1's deferred goals.** Run kit-eco-5 (`make eco`, flow commit 1364a30)
replaced 7,667 banned instances on full-5's final database, routed every net
again to zero markers and closed setup with eight flavour swaps.
`make signoff-eco SIGNOFF_FLAGS=--record` printed SIGNOFF OPEN with 28 checks
passing: the only failing items are release 1.1's goals of 10 ps (setup +2.1 ps
at SS, hold +6.5 ps at FF), which stand in `signoff/pending`. Our own scan
shift, SLVT share and banned-cell checks pass; the port check, release 1.1's
0 ps of hold at every input port with ideal edges, fails with -9.3 ps at SS on
`l2_spill_ecc[13]` and is listed there too.

**Release 1.1 is deferred.** It would raise the kit-update level's margins to
10 ps of setup and hold for a top that reads the block flat. Its margin ECO
stage is not part of the build of either level. The stage and the one-corner
timing script that it used are kept in `eco/margin/`; they run at commit
ac3f236, where `make eco` builds the stage after the kit ECO's flavour-swap
stage (runs margin-eco-1 and margin-eco-2). Its best routed round read setup
+3.3 ps at SS on the old layout, and `signoff/pending` keeps the two goals.

Closed: the RTL (c45b927) with the bench, model and own checks, the floorplan,
the flow to GDS at both levels, `tmob`'s sign-off (run full-5), every release
1.0 target at `tmob_eco` (run kit-eco-5), and the frozen block's views.
Open: release 1.1 (its goals and port check at `tmob_eco`), and the limits of
the kit's checks listed under Targets; `doc/release.rst` lists them.

## Targets

`tmob` as laid out from RTL c45b927 (run full-5, flow commit 97422ec), against
release 1.0's database on RTL a91ff3a (run route-timing-4, flow commit f1cab42).
Figures are sign-off's (`make signoff-tmob`) unless the row says otherwise.

| Target (specification) | Limit | full-5 | Release 1.0 |
|---|---|---|---|
| Setup at SS, 0.63 V, 100 C, OCV, 850 MHz | WNS >= 0 | +8.0 ps, extracted, both modes | +2.8 ps |
| Hold at SS and FF | >= 0 | +11.4 ps at SS, +5.6 ps at FF, both modes, every register timed in shift | +15.2 ps at SS, +4.2 ps at FF |
| SLVT share of cells | <= 28% | 8.5% (our own check) | 8.4% |
| Snoop response after acceptance | <= 6 cycles | 5 (`bench_snoop_latency`) | 5 |
| Spill acceptance interval | one spill every second cycle | 2 (`bench_spill_interval`) | 2 |
| Full 512-line commit drain | <= 530 cycles | 519 (`bench_drain_cycles`) | 519 |
| Snoop hit and drain advance on one line | ordered in one cycle | bench assertion `snoop_drain_order` passes in every bench run; model rule 2 | the same |
| Static IR drop per rail | <= 3% | 1.94% on VSS (13.6 mV), 1.79% on VDD, at the workload's 191.2 mW, every SRAM active (estimate, typical-only SRAM model) | 1.95% at 190.8 mW |
| Outline | 1.6:1, long side west, 52% | die 164.490 x 263.184 um (43,291 um2), 52.6% after placement, 54.9% final (flow reports) | 52.8%, 55.1% |
| Size | about 49,000 cells | 52,558 cells synthesized; 61,960 final | 51,600; 62,438 |
| SRAM read paths (design review 10) | >= 80 ps setup slack at SS | 141.3 ps after extraction (flow report, typical-only SRAM model) | 101.2 ps |
| Routing | no overflow, no violation | no global-route overflow, no router marker, sign-off routing passes | the same |
| Clock pin slew at typical | <= 60 ps (sign-off) | 50.5 ps at TT, no register clock pin over | 48.3 ps |
| Slew, capacitance and fanout | Liberty's limits | no pin over; worst slew 319.2 ps against 320 ps at SS | 312.6 ps |
| ECO at raised wire capacitance, no banned cell | all targets | every check of these targets passes (kit-eco-5): setup +2.1 ps at SS, hold +11.8 ps at SS and +6.5 ps at FF in both modes, worst slew 317.6 ps of 320, clock pin slew 52.0 ps at TT, IR drop 1.95%, no banned instance, equivalence to the frozen netlist proved, pins and outline unchanged, SRAM read 84.8 ps (flow report); sign-off's verdict is SIGNOFF OPEN on release 1.1's goals alone | SIGNOFF PASS (kit-eco-4): setup +1.1 ps at SS, hold +17.3 ps at SS and +5.0 ps at FF, worst slew 313.1 ps of 320, clock pin slew 48.8 ps at TT, IR drop 1.95%, no banned instance, equivalence to the frozen netlist proved, SRAM read 80.5 ps (flow report); 16,870 cells added, 8,376 removed, 228 resized, 22 moved, 51,134 nets rerouted (sign-off's count) |

Release 1.1 targets (deferred), at `tmob_eco`, on the extraction with the
updated rules and the updated Liberty, both modes:

| Target | Limit | kit-eco-5 (RTL c45b927) | Release 1.0 (kit-eco-4) | Margin ECO's best round on release 1.0's layout (margin-eco-2, not signed off) |
|---|---|---|---|---|
| Setup at SS (goal in `signoff/tmob_eco.toml`) | >= +10 ps | +2.1 ps (sign-off) | +1.1 ps | +3.3 ps, one-corner session |
| Hold at SS and FF (goal in `signoff/tmob_eco.toml`) | >= +10 ps | +11.8 ps at SS, +6.5 ps at FF (sign-off) | +17.3 ps at SS, +5.0 ps at FF | +32.0 ps at SS, +13.9 ps at FF, one-corner sessions |
| Hold at every input port, views' port reports, ideal input edges (`make eco-port-hold`) | >= 0 ps | 40 of 752 under 0, worst -9.3 ps at SS on `l2_spill_ecc[13]`, -4.6 ps at FF on `l2_spill_data[226]` | +0.2 ps at SS on `scan_in[15]` (the views' worst path) | +5.4 ps at FF on `axi_wdata[7]`, the stage's view sessions |
| Every release 1.0 target above | as above | met | met | not measured |

DRC passes on the 92 windows of 459 that the deck ran on, and LVS passes as far
as ASAP7 allows (metal and vias traced to the cell pins, no device extraction).
The SRAMs are black boxes in both.

## Using it

| Command | What it does |
|---|---|
| `make test` | the landing test: sign-off's lock, design, bench, coverage and mutants checks, the flow through placement, the early sign-off on the placed database, and the floorplan check with its self-test |
| `make synth`, `make floorplan`, `make place` | the flow stages up to placement, each redone when the content of its inputs changes |
| `make stitch`, `make cts`, `make grt`, `make route`, `make timing-eco`, `make flavour-swap`, `make final` | scan chains, clock trees with repair, global route with repair, detailed route and fill with a second route of the nets at any marker left, timing repair on the routed block with a new detailed route, flavour swaps that keep every wire for what that route leaves, then the final database, parasitics, reports and GDS |
| `make views` | the hand-off views: GDS, LEF, Liberty at the slow and fast corners, netlist, SPEF and SDC, in `build/tmob/views` |
| `make eco`, `make eco-views` | the kit-update ECO on the frozen block's final database, in `build/tmob_eco`, and its views (with each input port's hold in `views/tmob_CORNER.ports.rpt`) |
| `make eco-port-hold` | holds every input port's hold in the ECO's views to 0 ps or more; `make eco-port-hold-selftest` shows it failing on a report with one port set to -1.0 ps |
| `make signoff` | rebuilds both levels and runs `signoff run` on `signoff/tmob.toml` and `signoff/tmob_eco.toml` with our own checks (scan shift through every chain, SLVT share, and at the first level the four-state reset check and the floorplan targets, at the second the banned-cell check); `make signoff-tmob` and `make signoff-eco` run one level |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make function` | the sign-off function checks on the RTL alone |
| `make model` | the Murphi protocol models (needs Debian's `rumur`), outside CI |
| `make kit-update`, `make check-banned` | the kit update derived from the installed kit into `build/kit_update`, and the check for banned masters in the final netlist (`make check-banned-selftest` shows it failing on one swapped cell) |
| `make eco-net-cap` | the extracted capacitance of one net routed only on M2 to M5 and one mostly on M6 and M7, with the installed and the updated extraction rules, in `build/tmob_eco/reports/net_cap.rpt` |
| `make kit-swap-check` | proves each entry of the banned-cell replacement map over its whole truth table, and shows the proof failing on a map with two pins swapped |

Build results go to `build/`, which may be a link to a cache folder. The router
runs on 14 threads (`ROUTE_THREADS`), because its result depends on the count;
the other stages take `NUM_CORES`. Each stage is redone when the content of its
inputs changes, and `ROUTE_THREADS` counts as an input of every routing stage.
The timing repair stage saves its database ahead of its detailed route
(`<stage>_placed.odb`); `TIMING_ECO_FROM_PLACED=1` with `make timing-eco` or
`make eco` starts from it and runs the route and what follows again.

## Tools

The project needs the machine's `signoff` command, which is the project's sign-off;
only `SIGNOFF PASS` from it counts as signed off. Items that are not met yet stand
in `signoff/pending` with their figures. Its two rows are release 1.1's timing goals
and port check at `tmob_eco`, which wait for the deferred margin ECO. The project also needs OpenROAD,
OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform, Yosys with
`read_slang`, Verilator 5, Icarus Verilog, KLayout and GNU make. `make model` needs
Debian's `rumur` and a C compiler, and `make kit-update` needs Python 3.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, listed in `rtl/files.f` |
| `tb/` | testbench, reference model and the SRAM macro models |
| `model/` | Murphi protocol models and their run script |
| `flow/` | constraints by mode, ORFS synthesis settings, kit settings and our OpenROAD stages |
| `eco/margin/` | the deferred margin ECO stage of release 1.1, outside the build; it runs at commit ac3f236 |
| `scripts/` | our own checks (floorplan, clock report, scan shift, reset check, SLVT share, banned cells), the kit update and its replacement map with the map's check, the slack correlation and the landing test |
| `signoff/` | the sign-off configuration, the specification's limits and the pending list |
| `doc/` | plan, interface, design review, floorplan, integration, verification and model pages |
| `runs/` | the run table and a record of each run that decided something |
| `tests/cases/` | test inputs written here |
