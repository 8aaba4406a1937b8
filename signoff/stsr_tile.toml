include = "signoff/stsr_tile.limits.toml"
design = "designs/stsr_tile.json"

[files]
synth = "build/stsr_tile/synth/stsr_tile.v"
def = "build/stsr_tile/final/stsr_tile.def"
gds = "build/stsr_tile/final/stsr_tile.gds"

[[mode]]
name = "func"
sdc = ["constraints/stsr_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/stsr_tile.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

# The top is built against committed copies of the tile's views, which must
# equal the views of this layout.
[[rebuilt]]
committed = "views/stsr_tile/stsr_tile.lef"
built = "build/stsr_tile/views/stsr_tile.lef"

[[rebuilt]]
committed = "views/stsr_tile/stsr_tile_*.lib"
built = "build/stsr_tile/views/stsr_tile_*.lib"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the layout flow; the RTL declares the ports with the output tied low"

# Port budgets of the tile. Every port is registered at the tile edge, so the
# top's transport gets most of the cycle; the derivation is in the tile SDC.
# The broadcast changes no earlier than 30 ps after the mean arrival, since
# it leaves a top register through repeaters, and the top's own sign-off
# holds it to that through the tile's timing views. The other inputs keep
# 0 ps.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.030, 0.620]
output_ns = [0.0, 0.663]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.030, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "lane*"
modes = ["func"]
input_ns = [0.0, 0.620]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "lane*"
modes = ["shift"]
input_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.620]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "scan_in"
modes = ["func"]
input_ns = [0.0, 0.620]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "scan_in"
modes = ["shift"]
input_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0
