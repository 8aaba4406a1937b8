include = "signoff/stsr_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/stsr_top/synth/stsr_top.v"
def = "build/stsr_top/final/stsr_top.def"
gds = "build/stsr_top/final/stsr_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/stsr_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/stsr_top.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "stsr_tile"
lef = "build/stsr_tile/views/stsr_tile.lef"
gds = "build/stsr_tile/final/stsr_tile.gds"
lib = { slow = "build/stsr_tile/views/stsr_tile_ss.lib", fast = "build/stsr_tile/views/stsr_tile_ff.lib", typical = "build/stsr_tile/views/stsr_tile_tt.lib" }
report = "build/signoff/stsr_tile/report.json"

# Scan ports in functional mode: the scan flops' data arcs are timed even
# with scan_en held at 0, so the ports keep a budget against clk.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the layout flow; the RTL declares the ports with outputs tied low"
