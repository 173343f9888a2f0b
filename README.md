# TMOB: transactional-memory write-set overflow buffer

The TMOB sits beside one core's L2 in a server processor. When a hardware
transaction writes more lines than the L2 can hold, the L2 spills its speculative
64-byte lines here: 512 lines in 22 SRAM macros, two hardware threads, a
signature filter that answers remote snoops every cycle, a one-line-a-cycle
commit drain with SEC-DED correction and a one-cycle abort. It is one flat block
on ASAP7 at 850 MHz, built with OpenROAD-flow-scripts for synthesis and our own
Tcl stages after it.

<img src="runs/full-1/placed.png" width="220" alt="placed TMOB, run full-1">

The RTL is frozen at commit 065e1ed. The die is 164.490 x 263.184 um (1.6:1,
long side west), sized for 52% utilization by the frozen netlist, as the block
plan gives under RTL freeze.

The design is **not signed off**. The frozen netlist has run through
placement, clock trees and global route, with timing met at global route (run
full-1). Its detailed route did not end: the router was left with 18 M4
spacing markers and was stopped, so there is no routed database, GDS, hand-off
view or full sign-off run yet, and `make signoff` stops before its end.

## Targets

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, 0.63 V, 100 C, OCV, 850 MHz | WNS >= 0 | +0.3 ps after global route, propagated clocks, global-route parasitics | full-1 |
| Hold at SS and FF | >= 0 | +9.2 ps at FF, +12.6 ps at SS, after global route | full-1 |
| SLVT share of cells | <= 28% | 9.6% after global route | full-1 |
| Snoop response after acceptance | <= 6 cycles | 5 | sign-off bench, `bench_snoop_latency` |
| Spill acceptance interval | one spill every second cycle | 2 | sign-off bench, `bench_spill_interval` |
| Full 512-line commit drain | <= 530 cycles | 519 | sign-off bench, `bench_drain_cycles` |
| Snoop hit and drain advance on one line | ordered in one cycle | bench assertion `snoop_drain_order`, now for every snoop up to the handshake cycle; model rule 2 | bench, model |
| Static IR drop per rail | <= 3% | not measured at sign-off. Flow estimate 2.54% VDD, 2.49% VSS after placement (full-1); 3.31% and 4.00% on the earlier cts-2 database after repair | full-1, route-1 |
| Outline | 1.6:1, long side west, 52% | die 164.490 x 263.184 um, 53.0% after placement, 55.0% after global route | full-1 |
| Size | about 49,000 cells | 51,924 cells synthesized; 61,719 after the tree and repair | full-1 |
| SRAM read paths (design review 10) | >= 80 ps setup slack at SS | 147.7 ps after global route (estimate, typical-only SRAM model) | full-1 |
| Routing | no overflow, no violation | no global-route overflow; detailed route stopped at 18 violations | full-1 |
| ECO at raised wire capacitance, no banned cell | all targets | not started | |

The bench figures come from sign-off's bench check on the frozen RTL
(commit 065e1ed with the bench of commit 199bcbb), which also passes its
gate-level runs on the synthesized netlist. The layout figures are the flow's
own reports, not sign-off's; runs/ has each record.

## Using it

| Command | What it does |
|---|---|
| `make test` | the landing test: sign-off's lock, design, bench, coverage and mutants checks, the flow through placement, the early sign-off on the placed database, and the floorplan check with its self-test |
| `make synth`, `make floorplan`, `make place` | the flow stages up to placement, each redone when the content of its inputs changes |
| `make stitch`, `make cts`, `make grt`, `make route`, `make final` | scan chains, clock trees with repair, global route with repair, detailed route and fill with a second route of the nets at any marker left, then the final database, parasitics, reports and GDS |
| `make views` | the hand-off views: GDS, LEF, Liberty at the slow and fast corners, netlist, SPEF and SDC, in `build/tmob/views` |
| `make signoff` | rebuilds the block to GDS and runs `signoff run signoff/tmob.toml` and our own checks (scan shift through every chain, four-state reset check, SLVT share, floorplan targets) |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make function` | the sign-off function checks on the RTL alone |
| `make model` | the Murphi protocol models (needs Debian's `rumur`), outside CI |

Build results go to `build/`, which may be a link to a cache folder. The router
runs on 14 threads (`ROUTE_THREADS`), because its result depends on the count;
the other stages take `NUM_CORES`.

## Tools

The project needs the machine's `signoff` command, which is the project's sign-off;
only `SIGNOFF PASS` from it counts as signed off. Items that are not met yet stand
in `signoff/pending` with their figures. It also needs OpenROAD,
OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform, Yosys with
`read_slang`, Verilator 5, Icarus Verilog, KLayout and GNU make. `make model` needs
Debian's `rumur` and a C compiler.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, listed in `rtl/files.f` |
| `tb/` | testbench, reference model and the SRAM macro models |
| `model/` | Murphi protocol models and their run script |
| `flow/` | constraints by mode, ORFS synthesis settings, kit settings and our OpenROAD stages |
| `scripts/` | our own checks (floorplan, clock report, scan shift, reset check, SLVT share) and the landing test |
| `signoff/` | the sign-off configuration, the specification's limits and the pending list |
| `doc/` | plan, interface, design review, floorplan, verification and model pages |
| `runs/` | the run table and a record of each run that decided something |
| `tests/cases/` | test inputs written here |
