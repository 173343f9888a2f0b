include = "signoff/tmob.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/tmob/1_synth.v"
odb = "build/tmob/6_final.odb"
gds = "build/tmob/6_final.gds"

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
stage = "layout"
reason = "scan flops are swapped in and the 16 chains stitched by the layout flow; the RTL declares the ports and ties scan_out low"

[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the register interface answers only OKAY (2'b00) or SLVERR (2'b10), as the interface page gives under AXI4-Lite, so bit 0 of each response is always 0"
