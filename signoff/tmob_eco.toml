include = "signoff/tmob.limits.toml"
design = "design.json"
patience = 3

# The frozen final netlist is the reference for equivalence, so the ECO must leave every
# register and the scan chains as they are. The updated Liberty has no banned master, so the
# reference carries a gate model of each one it uses (scripts/banned_models.py, make eco).
[files]
synth = "build/tmob_eco/frozen_netlist.v"
odb = "build/tmob_eco/6_final.odb"
gds = "build/tmob_eco/6_final.gds"

# Logic is not kept: the kit update bans masters, and each banned instance becomes two to
# four allowed cells, which is none of the changes that the logic item allows. On a trial
# swap of full-4 it counted 15,601 changes and printed only the first five names, so no
# except list can be written. Equivalence with the frozen netlist (files.synth) proves the
# function instead.
[frozen]
start = "build/tmob/6_final.odb"
keep = ["pins", "outline"]
reason = "the kit update replaces every banned instance by cells of the same function, which the logic item counts as changed logic; equiv proves the ECO netlist equal to the frozen one"

# Corners of the kit update
# The Liberty has no banned master, so a layout that still holds one fails to link.
[[corner]]
name = "SS"
lib = ["build/kit_update/lib/asap7sc7p5t_*_SS_nldm_*"]
rcx = "build/kit_update/rcx_patterns.rules"

[[corner]]
name = "TT"
lib = ["build/kit_update/lib/asap7sc7p5t_*_TT_nldm_*"]
rcx = "build/kit_update/rcx_patterns.rules"

[[corner]]
name = "FF"
lib = ["build/kit_update/lib/asap7sc7p5t_*_FF_nldm_*"]
rcx = "build/kit_update/rcx_patterns.rules"

[[mode]]
name = "func"
sdc = ["flow/constraints/tmob_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/tmob_shift.sdc"]

# Macros: our own behavioural models, because the kit's fakeram_256x64 model ORs each
# write into the old word and fakeram7_128x64 ships an empty stub.
[[macro]]
name = "fakeram_256x64"
model = ["tb/sram/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/sram/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "synthesis"
reason = "the 16 scan chains come from the layout flow and are already in the frozen netlist, so equivalence compares them too; the RTL declares the ports and ties scan_out low"

[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the register interface answers only OKAY (2'b00) or SLVERR (2'b10), as the interface page gives under AXI4-Lite, so bit 0 of each response is always 0"

# Release 1.1 targets for the level above, which reads the block flat: at least 10 ps of setup
# at SS and of hold at SS and FF, in both modes. Flat timing at a top read hold inside a block
# 4 to 6 ps worse than the block alone, so the block keeps that margin and more.
[[goal]]
figure = "setup_slack_ns"
min = 0.010

[[goal]]
figure = "hold_slack_ns"
min = 0.010
