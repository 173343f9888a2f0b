# TMOB: transactional-memory write-set overflow buffer

The TMOB sits beside one core's L2 in a server processor. When a hardware
transaction writes more lines than the L2 can hold, the L2 spills its speculative
64-byte lines here: 512 lines in 22 SRAM macros, two hardware threads, a
signature filter that answers remote snoops every cycle, a one-line-a-cycle
commit drain with SEC-DED correction and a one-cycle abort. It is one flat block
on ASAP7 at 850 MHz, built with OpenROAD-flow-scripts for synthesis and our own
Tcl stages after it.

<img src="runs/place-2/layout.png" width="220" alt="placed TMOB, run place-2">

The design is **not signed off**. The flow is complete through placement. The
clock trees and global routing have run once, on an earlier netlist (run cts-1).
Detailed routing, GDS, the hand-off views and the full sign-off run are the
next work, so `make signoff` does not run to its end yet.

## Targets

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, 0.63 V, 100 C, OCV, 850 MHz | WNS >= 0 | +30.1 ps, placed, ideal clocks | place-2 |
| Hold at SS and FF | >= 0 | +9.4 ps at FF after global route, on the 1,024-bit netlist | cts-1 |
| SLVT share of cells | <= 28% | 6.5% | place-2 |
| Snoop response after acceptance | <= 6 cycles | 5 | bench, `bench_snoop_latency` |
| Spill acceptance interval | one spill every second cycle | 2 | bench, `bench_spill_interval` |
| Full 512-line commit drain | <= 530 cycles | 519 | bench, `bench_drain_cycles` |
| Snoop hit and drain advance on one line | ordered in one cycle | bench check `snoop_drain_order`; protocol model rule 2 | bench, model |
| Static IR drop per rail | <= 3% | 2.47% VDD, 2.86% VSS (flow estimate, not sign-off) | place-2 |
| Outline | 1.6:1, long side west, 52% | die 163.510 x 261.616 um, 53.1% after placement | place-2 |
| Size | about 49,000 cells | 50,254 standard cells at first synthesis | synth-1 |
| SRAM read paths (design review 10) | >= 80 ps setup slack at SS | 80.5 ps | place-2 |
| ECO at raised wire capacitance, no banned cell | all targets | not started | |

Placement figures come from run place-2 and the bench figures from sign-off's
bench check, both on the RTL of commit 1e9b6f9 (`SIG_BITS` 768); runs/ has each
record.

## Using it

| Command | What it does |
|---|---|
| `make test` | the landing test: sign-off's lock, design, bench and mutants checks, the flow through placement, the early sign-off on the placed database, and the floorplan check with its self-test |
| `make synth`, `make floorplan`, `make place` | the flow stages, each redone when the content of its inputs changes |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make stitch`, `make cts` | scan chains, then clock trees with timing and hold repair |
| `make scan-sim`, `make reset-xcheck`, `make vt-share` | the project's own sign-off scripts: scan shift through every chain, four-state reset check, SLVT share |
| `make model` | the Murphi protocol models (needs Debian's `rumur`), outside CI |
| `make function` | the sign-off function checks on the RTL alone |

Build results go to `build/`, which may be a link to a cache folder.

## Tools

The project needs the machine's `signoff` command, which is the project's sign-off;
only `SIGNOFF PASS` from it counts as signed off. It also needs OpenROAD,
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
| `scripts/` | the floorplan check and the landing test |
| `signoff/` | the sign-off configuration and the specification's limits |
| `doc/` | plan, interface, design review, floorplan, verification and model pages |
| `runs/` | the run table and a record of each run that decided something |
| `tests/cases/` | test inputs written here |
