# TMOB: transactional-memory write-set overflow buffer

The TMOB sits beside one core's L2 in a server processor. When a hardware
transaction writes more lines than the L2 can hold, the L2 spills its speculative
64-byte lines here: 512 lines in 22 SRAM macros, two hardware threads, a
signature filter that answers remote snoops every cycle, a one-line-a-cycle
commit drain with SEC-DED correction and a one-cycle abort. It is one flat block
on ASAP7 at 850 MHz, built with OpenROAD-flow-scripts for synthesis and our own
Tcl stages after it.

<img src="runs/route-timing-4/final.png" width="220" alt="routed TMOB, run route-timing-4">
<img src="runs/kit-eco-4/final.png" width="220" alt="the kit-update ECO, run kit-eco-4">

The RTL is frozen at commit 065e1ed, with one later change that sign-off's RTL
check called for (a91ff3a, given in the block plan under RTL freeze). The die is
164.490 x 263.184 um (1.6:1, long side west), sized for 52% utilization by the
frozen netlist and fixed since.

**`tmob` is signed off.** Run route-timing-4 took run full-4's routed block
through the timing repair stage (three long clock leaves split, 37 flavour
swaps, 27 hold and slew buffers, every net routed again from its global route
to zero markers) and through the flavour-swap stage (two swaps that keep every
wire), and `make signoff-tmob` on the result printed SIGNOFF PASS with 28
checks passing and our own four checks passing. The figures below come from
that run, on flow commit f1cab42; `signoff/pending` has no row for `tmob`.

Run rebuild-1 built the block again from an empty build folder on a new
machine (`make final`, flow commit e0d019b). Every stage gave the figures of
full-4 and route-timing-4 to the last digit, up to the final database and its
GDS, and `make signoff-tmob` on it printed SIGNOFF PASS again with 28 checks
and the same figures (flow commit fcd0b7d). `signoff run signoff/tmob.toml
--release` on it, from a clean tree at commit f3f62bd, printed SIGNOFF PASS with
29 checks.

**`tmob_eco`, the kit-update ECO, is signed off.** Run kit-eco-4 (`make eco`
on the frozen block's final database, flow commit 8694b99) replaces the 8,376
banned instances of 30 masters with 16,870 allowed cells, sizes 403 cells and
adds 21 slew buffers on global-route parasitics at the raised capacitance,
routes every net again from its global route to zero router markers, and closes
the extracted block from -24.0 ps to +1.1 ps of setup, 29 slew misses to none
and the worst SRAM read from 79.2 to 80.5 ps with 22 flavour swaps that keep
every wire. `make signoff-eco` printed SIGNOFF PASS with 29 checks passing, at
the raised capacitance and on the updated Liberty: setup +1.1 ps at SS, hold
+5.0 ps at FF, worst slew 313.1 ps of 320, equivalence with the frozen netlist
proved, pins and outline unchanged, every net routed, IR drop 1.95%; our own
three checks (scan shift, SLVT share, no banned master) pass. Sign-off's change
count: 16,870 cells added, 8,376 removed, 228 resized, 22 moved, 51,134 nets
rerouted. The first route of the ECO (run kit-eco-3) left eight nets of new
slew buffers without wires; flow commit e961c57 fixed the cause and kit-eco-4
is its second route.

**Release 1.0 is commit 70cabcf.** On it, from a clean tree,
`signoff run signoff/tmob.toml --release` printed SIGNOFF PASS with 29 checks
and `signoff run signoff/tmob_eco.toml --release` SIGNOFF PASS with 30, each
with its record check passing 17 of 17 items against `runs/signoff.csv`. `doc/release.rst`
gives what each level passed, the run and commit behind every figure, the
ECO's change count and what is open. The README's figures come from runs
route-timing-4 and rebuild-1 (`tmob`, flow commits f1cab42 and fcd0b7d) and
kit-eco-4 (`tmob_eco`, flow commit 8694b99).

**Release 1.1 is in progress and not signed off.** It raises the kit-update
level's margins for a top that reads the block flat: at least 10 ps of setup
at SS and of hold at SS and FF in both modes, and at least 0 ps of hold at
every input port in the views, where the ports have ideal edges (Release 1.1
targets, below). A margin ECO stage after the ECO's flavour-swap stage
(`flow/scripts/margin_eco.tcl`, block plan section "Margin ECO (release 1.1)")
is in the chain that `make eco` and `make signoff` build. Routing only the
nets that it changes did not converge in three tries (runs margin-eco-1 and
margin-eco-2, design review 32), so at the kit-update level the stage routes
every signal net from its guides (`MARGIN_ROUTE = guides` in `flow/eco.mk`).
Its first round so routed to zero markers (run margin-eco-2, flow commit
1c7fa1b) and reads setup +3.3 ps at SS and hold +13.9 ps at FF in one-corner
sessions; the setup target is missed there, the stage's own two-corner
figures disagree on hold (design review 33), and its second round crashed in
the timer, so no database of release 1.1 has been finished or signed off.
`signoff/pending` lists the two timing goals. The frozen block `tmob` stays
as released, and its sign-off with `--record` passed again at flow commit
1c7fa1b (SIGNOFF PASS, 28 checks, figures equal to `runs/signoff.csv`).

Closed: the RTL, the bench and the model checks, the floorplan, the flow to
GDS, sign-off of both levels with every own check, and their hand-off views.
Open: release 1.1 (best routed round setup +3.3 ps, not signed off, run margin-eco-2 at commit 1c7fa1b), thin margins (setup +2.8 ps on `tmob` and +1.1 ps on `tmob_eco`, hold
+4.2 and +5.0 ps at FF, the ECO's worst SRAM read 80.5 ps against 80; runs route-timing-4 and kit-eco-4), and the
limits of the kit's checks listed under Targets; `doc/release.rst` lists them.

## Targets

Measured by `signoff run` in run route-timing-4 (flow commit f1cab42) unless
the row says otherwise.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, 0.63 V, 100 C, OCV, 850 MHz | WNS >= 0 | +2.8 ps, extracted, both modes | route-timing-4 |
| Hold at SS and FF | >= 0 | +15.2 ps at SS, +4.2 ps at FF, both modes | route-timing-4 |
| SLVT share of cells | <= 28% | 8.4% (our own check) | route-timing-4 |
| Snoop response after acceptance | <= 6 cycles | 5 (`bench_snoop_latency`) | route-timing-4 |
| Spill acceptance interval | one spill every second cycle | 2 (`bench_spill_interval`) | route-timing-4 |
| Full 512-line commit drain | <= 530 cycles | 519 (`bench_drain_cycles`) | route-timing-4 |
| Snoop hit and drain advance on one line | ordered in one cycle | bench assertion `snoop_drain_order` passes in every bench run; model rule 2 | route-timing-4, model |
| Static IR drop per rail | <= 3% | 1.95% (13.6 mV) at the workload's 190.8 mW, every SRAM active (estimate, typical-only SRAM model) | route-timing-4 |
| Outline | 1.6:1, long side west, 52% | die 164.490 x 263.184 um (43,291 um2), 52.8% after placement, 55.1% final | route-timing-4 |
| Size | about 49,000 cells | 51,622 cells synthesized; 62,438 final | rebuild-1, route-timing-4 |
| SRAM read paths (design review 10) | >= 80 ps setup slack at SS | 101.2 ps after extraction (flow report, typical-only SRAM model) | route-timing-4 |
| Routing | no overflow, no violation | no global-route overflow, no router marker, sign-off routing passes | route-timing-4 |
| Clock pin slew at typical | <= 60 ps (sign-off) | 48.3 ps at TT, no register clock pin over | route-timing-4 |
| Slew, capacitance and fanout | Liberty's limits | no pin over; worst slew 312.6 ps against 320 ps at SS | route-timing-4 |
| ECO at raised wire capacitance, no banned cell | all targets | SIGNOFF PASS: setup +1.1 ps at SS, hold +17.3 ps at SS and +5.0 ps at FF, worst slew 313.1 ps of 320, clock pin slew 48.8 ps at TT, IR drop 1.95%, no banned instance, equivalence to the frozen netlist proved, SRAM read 80.5 ps (flow report); 16,870 cells added, 8,376 removed, 228 resized, 22 moved, 51,134 nets rerouted (sign-off's count) | kit-eco-4 |

Release 1.1 targets, at `tmob_eco`, on the extraction with the updated rules
and the updated Liberty, both modes:

| Target | Limit | Release 1.0 (kit-eco-4) | Release 1.1 |
|---|---|---|---|
| Setup at SS (goal in `signoff/tmob_eco.toml`) | >= +10 ps | +1.1 ps | +3.3 ps, 4 endpoints under 10 ps, one-corner session on the first routed round, not signed off (margin-eco-2) |
| Hold at SS and FF (goal in `signoff/tmob_eco.toml`) | >= +10 ps | +17.3 ps at SS, +5.0 ps at FF | +32.0 ps at SS, +13.9 ps at FF, both modes, one-corner sessions, not signed off (margin-eco-2) |
| Hold at every input port, views' path reports, ideal input edges (`make eco-port-hold`) | >= 0 ps | +0.2 ps at SS on `scan_in[15]` (the views' worst path); the per-port reports are new | +5.4 ps at FF on `axi_wdata[7]`, the stage's view sessions, not from `make eco-views` (margin-eco-2) |
| Every release 1.0 target above | as above | met | not measured: no final database (margin-eco-2) |

DRC passes on the 92 windows of 459 that the deck ran on, and LVS passes as far
as ASAP7 allows (metal and vias traced to the cell pins, no device extraction).
The SRAMs are black boxes in both.

## Using it

| Command | What it does |
|---|---|
| `make test` | the landing test: sign-off's lock, design, bench, coverage and mutants checks, the flow through placement, the early sign-off on the placed database, and the floorplan check with its self-test |
| `make synth`, `make floorplan`, `make place` | the flow stages up to placement, each redone when the content of its inputs changes |
| `make stitch`, `make cts`, `make grt`, `make route`, `make timing-eco`, `make flavour-swap`, `make margin-eco`, `make final` | scan chains, clock trees with repair, global route with repair, detailed route and fill with a second route of the nets at any marker left, timing repair on the routed block with a new detailed route, flavour swaps that keep every wire for what that route leaves, the margin ECO (at the kit-update level only), then the final database, parasitics, reports and GDS |
| `make views` | the hand-off views: GDS, LEF, Liberty at the slow and fast corners, netlist, SPEF and SDC, in `build/tmob/views` |
| `make eco`, `make eco-views` | the kit-update ECO on the frozen block's final database, then the margin ECO on its routed database, in `build/tmob_eco`, and its views (with each input port's hold in `views/tmob_CORNER.ports.rpt`) |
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
The margin ECO saves each round's database ahead of its route and after it
(`<stage>_margin_roundN_placed.odb`, `<stage>_margin_roundN.odb` with its SPEF);
`MARGIN_FROM_ROUND=N` starts from round N's routed database.

## Tools

The project needs the machine's `signoff` command, which is the project's sign-off;
only `SIGNOFF PASS` from it counts as signed off. Items that are not met yet stand
in `signoff/pending` with their figures. Its one row is release 1.1's timing goals
at `tmob_eco`, which the margin ECO has not yet met. The project also needs OpenROAD,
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
| `scripts/` | our own checks (floorplan, clock report, scan shift, reset check, SLVT share, banned cells), the kit update and its replacement map with the map's check, the slack correlation and the landing test |
| `signoff/` | the sign-off configuration, the specification's limits and the pending list |
| `doc/` | plan, interface, design review, floorplan, integration, verification and model pages |
| `runs/` | the run table and a record of each run that decided something |
| `tests/cases/` | test inputs written here |
