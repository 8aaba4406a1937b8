include = "signoff/stsr_top.limits.toml"
design = "eco/design.json"
patience = 4

[files]
synth = "build/eco/synth/stsr_top.v"
def = "build/eco/final/stsr_top.def"
gds = "build/eco/final/stsr_top.gds"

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
lef = "views/stsr_tile/stsr_tile.lef"
gds = "build/stsr_tile/final/stsr_tile.gds"
lib = { slow = "views/stsr_tile/stsr_tile_ss.lib", fast = "views/stsr_tile/stsr_tile_ff.lib", typical = "views/stsr_tile/stsr_tile_tt.lib" }
report = "build/signoff/stsr_tile/report.json"

# Scan ports in functional mode: the scan flops' data arcs are timed even
# with scan_en held at 0, so the ports keep a budget against clk.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

# clock-domain crossings
# The register port's request and acknowledge are levels, each passed
# through a two-flop synchronizer of the receiving domain.
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_file.acknowledge", "u_reg_frontend.requesting"]
reason = "four-phase request and acknowledge levels between clk_reg and clk"

# Both reset pins, and the core reset on its way into clk_reg, are asserted
# and released through two flops of the receiving domain.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.u_level_sync.meta"]
modes = ["func"]
reason = "asynchronous core reset pin into its clk synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_reg_n"]
to = ["u_reg_reset_sync.u_level_sync.meta"]
modes = ["func"]
reason = "asynchronous register reset pin into its clk_reg synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.u_level_sync.stable"]
modes = ["func"]
reason = "the synchronized core reset, synchronized again into clk_reg for the front end"

# Address, data and direction are held by the front end while its request
# is high, and the read holding register is held while the acknowledge is
# high, so each is sampled only after the synchronized level.
[[crossing]]
scheme = "qualified"
from = ["u_reg_frontend.held_data", "u_reg_frontend.held_address", "u_reg_frontend.held_write"]
reason = "held by the front end while the request level is high; taken after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_file.read_register"]
to = ["u_reg_frontend.read_data"]
reason = "held by the register file while the acknowledge level is high; taken after the synchronized acknowledge"

# The register port is 32 bits wide, but no register field reaches above
# bit 26 (the frame height in FRAME_SIZE), so the top write-data bits drive
# nothing.
[[allow]]
what = "unread_input"
names = ["reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no register field uses write-data bits 31 to 27"

# The committed hand-off views must equal what the signed-off database gives.
[[rebuilt]]
committed = "handoff/stsr_top.lef"
built = "build/eco/handoff/stsr_top.lef"

[[rebuilt]]
committed = "handoff/stsr_top_*.lib"
built = "build/eco/handoff/stsr_top_*.lib"

[[rebuilt]]
committed = "handoff/stsr_top.pin_order.txt"
built = "build/eco/handoff/stsr_top.pin_order.txt"

[[rebuilt]]
committed = "handoff/stsr_top.vt.rpt"
built = "build/eco/handoff/stsr_top.vt.rpt"

# One plain SDC for each mode and corner. The pattern leaves out the copies
# of the project's own SDCs that earlier builds put in the hand-off folder.
[[rebuilt]]
committed = "handoff/stsr_top.*.*.sdc"
built = "build/eco/handoff/stsr_top.*.*.sdc"

# The map from the patched RTL's new register to the spare flop that holds it
[[rebuilt]]
committed = "handoff/stsr_top.register_map.tsv"
built = "build/eco/handoff/stsr_top.register_map.tsv"

# The layout: GDS, and the netlists and parasitics of both levels
[[rebuilt]]
committed = "handoff/*.gz"
built = "build/eco/handoff/*.gz"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the layout flow; the RTL declares the ports with outputs tied low"

# Release 1.2 is a metal-only change of the routed release 1.1 top: the
# patch takes spare cells, so no cell is added, removed, moved or resized.
# Its wiring runs on M2 to M5, and M1 changes only where its new V1 vias land
# on the cells' pins. The masks named here stay as in 1.1.
[frozen]
start = "build/stsr_top/final/stsr_top.def"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
except = ["spare_1_7"]
reason = "the frame_done register of STATUS is the spare scan flop spare_1_7, which keeps its name and is newly on a clk leaf and in scan chain 16; all else is rewired in metal"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# Nets whose pins change: 10 new ones, six tapped nets, the read value's bit 3,
# the clk leaf, scan enable and the chain link, and one tie net of each of
# the four groups of spare inputs that the patch frees (runs/eco_1.rst).
[[goal]]
figure = "nets_rerouted"
max = 24

# Mutants are drawn only in the two modules that the ECO's RTL patch
# changes. The others are those of release 1.1, whose sign-off drew mutants
# over all modules with the same runs, which the bench patch only adds to.
# Keeping the tile and the steering unit keeps the modules inside them.
[mutants]
keep = [
  {module = "stsr_clock_gate",     reason = "unchanged since release 1.1, whose sign-off drew mutants over it"},
  {module = "stsr_synchronizer",   reason = "unchanged since release 1.1, whose sign-off drew mutants over it"},
  {module = "stsr_reset_sync",     reason = "unchanged since release 1.1, whose sign-off drew mutants over it"},
  {module = "stsr_sram",           reason = "unchanged since release 1.1, whose sign-off drew mutants over it"},
  {module = "stsr_tile",           reason = "unchanged since release 1.1, whose sign-off drew mutants over it"},
  {module = "stsr_gradient",       reason = "unchanged since release 1.1, whose sign-off drew mutants over it"},
  {module = "stsr_steering",       reason = "unchanged since release 1.1, whose sign-off drew mutants over it"},
  {module = "stsr_patch_loader",   reason = "unchanged since release 1.1, whose sign-off drew mutants over it"},
  {module = "stsr_read_sequencer", reason = "unchanged since release 1.1, whose sign-off drew mutants over it"},
  {module = "stsr_broadcaster",    reason = "unchanged since release 1.1, whose sign-off drew mutants over it"},
  {module = "stsr_merger",         reason = "unchanged since release 1.1, whose sign-off drew mutants over it"},
  {module = "stsr_reg_frontend",   reason = "unchanged since release 1.1, whose sign-off drew mutants over it"},
]

# Bump feed points on the M9 straps, generated by scripts/bumps.py (make bumps) from the final top DEF:
# 99 bumps of 16 um in 11 columns 43.2 um apart and 9 rows 25 um apart,
# centred on a die of 466.56 x 233.28 um, VDD and VSS alternating, each feeding its rail's straps under it.
[power]
sources.VDD = [
  ["M9", 20.060, 10.640],
  ["M9", 20.060, 16.640],
  ["M9", 20.060, 22.640],
  ["M9", 20.060, 60.640],
  ["M9", 20.060, 66.640],
  ["M9", 20.060, 72.640],
  ["M9", 20.060, 110.640],
  ["M9", 20.060, 116.640],
  ["M9", 20.060, 122.640],
  ["M9", 20.060, 160.640],
  ["M9", 20.060, 166.640],
  ["M9", 20.060, 172.640],
  ["M9", 20.060, 210.640],
  ["M9", 20.060, 216.640],
  ["M9", 20.060, 222.640],
  ["M9", 63.260, 35.640],
  ["M9", 63.260, 41.640],
  ["M9", 63.260, 47.640],
  ["M9", 63.260, 85.640],
  ["M9", 63.260, 91.640],
  ["M9", 63.260, 97.640],
  ["M9", 63.260, 135.640],
  ["M9", 63.260, 141.640],
  ["M9", 63.260, 147.640],
  ["M9", 63.260, 185.640],
  ["M9", 63.260, 191.640],
  ["M9", 63.260, 197.640],
  ["M9", 106.460, 10.640],
  ["M9", 106.460, 16.640],
  ["M9", 106.460, 22.640],
  ["M9", 106.460, 60.640],
  ["M9", 106.460, 66.640],
  ["M9", 106.460, 72.640],
  ["M9", 106.460, 110.640],
  ["M9", 106.460, 116.640],
  ["M9", 106.460, 122.640],
  ["M9", 106.460, 160.640],
  ["M9", 106.460, 166.640],
  ["M9", 106.460, 172.640],
  ["M9", 106.460, 210.640],
  ["M9", 106.460, 216.640],
  ["M9", 106.460, 222.640],
  ["M9", 149.660, 35.640],
  ["M9", 149.660, 41.640],
  ["M9", 149.660, 47.640],
  ["M9", 149.660, 85.640],
  ["M9", 149.660, 91.640],
  ["M9", 149.660, 97.640],
  ["M9", 149.660, 135.640],
  ["M9", 149.660, 141.640],
  ["M9", 149.660, 147.640],
  ["M9", 149.660, 185.640],
  ["M9", 149.660, 191.640],
  ["M9", 149.660, 197.640],
  ["M9", 192.860, 10.640],
  ["M9", 192.860, 16.640],
  ["M9", 192.860, 22.640],
  ["M9", 192.860, 60.640],
  ["M9", 192.860, 66.640],
  ["M9", 192.860, 72.640],
  ["M9", 192.860, 110.640],
  ["M9", 192.860, 116.640],
  ["M9", 192.860, 122.640],
  ["M9", 192.860, 160.640],
  ["M9", 192.860, 166.640],
  ["M9", 192.860, 172.640],
  ["M9", 192.860, 210.640],
  ["M9", 192.860, 216.640],
  ["M9", 192.860, 222.640],
  ["M9", 236.060, 35.640],
  ["M9", 236.060, 41.640],
  ["M9", 236.060, 47.640],
  ["M9", 236.060, 85.640],
  ["M9", 236.060, 91.640],
  ["M9", 236.060, 97.640],
  ["M9", 236.060, 135.640],
  ["M9", 236.060, 141.640],
  ["M9", 236.060, 147.640],
  ["M9", 236.060, 185.640],
  ["M9", 236.060, 191.640],
  ["M9", 236.060, 197.640],
  ["M9", 279.260, 10.640],
  ["M9", 279.260, 16.640],
  ["M9", 279.260, 22.640],
  ["M9", 279.260, 60.640],
  ["M9", 279.260, 66.640],
  ["M9", 279.260, 72.640],
  ["M9", 279.260, 110.640],
  ["M9", 279.260, 116.640],
  ["M9", 279.260, 122.640],
  ["M9", 279.260, 160.640],
  ["M9", 279.260, 166.640],
  ["M9", 279.260, 172.640],
  ["M9", 279.260, 210.640],
  ["M9", 279.260, 216.640],
  ["M9", 279.260, 222.640],
  ["M9", 322.460, 35.640],
  ["M9", 322.460, 41.640],
  ["M9", 322.460, 47.640],
  ["M9", 322.460, 85.640],
  ["M9", 322.460, 91.640],
  ["M9", 322.460, 97.640],
  ["M9", 322.460, 135.640],
  ["M9", 322.460, 141.640],
  ["M9", 322.460, 147.640],
  ["M9", 322.460, 185.640],
  ["M9", 322.460, 191.640],
  ["M9", 322.460, 197.640],
  ["M9", 365.660, 10.640],
  ["M9", 365.660, 16.640],
  ["M9", 365.660, 22.640],
  ["M9", 365.660, 60.640],
  ["M9", 365.660, 66.640],
  ["M9", 365.660, 72.640],
  ["M9", 365.660, 110.640],
  ["M9", 365.660, 116.640],
  ["M9", 365.660, 122.640],
  ["M9", 365.660, 160.640],
  ["M9", 365.660, 166.640],
  ["M9", 365.660, 172.640],
  ["M9", 365.660, 210.640],
  ["M9", 365.660, 216.640],
  ["M9", 365.660, 222.640],
  ["M9", 408.860, 35.640],
  ["M9", 408.860, 41.640],
  ["M9", 408.860, 47.640],
  ["M9", 408.860, 85.640],
  ["M9", 408.860, 91.640],
  ["M9", 408.860, 97.640],
  ["M9", 408.860, 135.640],
  ["M9", 408.860, 141.640],
  ["M9", 408.860, 147.640],
  ["M9", 408.860, 185.640],
  ["M9", 408.860, 191.640],
  ["M9", 408.860, 197.640],
  ["M9", 452.060, 10.640],
  ["M9", 452.060, 16.640],
  ["M9", 452.060, 22.640],
  ["M9", 452.060, 60.640],
  ["M9", 452.060, 66.640],
  ["M9", 452.060, 72.640],
  ["M9", 452.060, 110.640],
  ["M9", 452.060, 116.640],
  ["M9", 452.060, 122.640],
  ["M9", 452.060, 160.640],
  ["M9", 452.060, 166.640],
  ["M9", 452.060, 172.640],
  ["M9", 452.060, 210.640],
  ["M9", 452.060, 216.640],
  ["M9", 452.060, 222.640],
]
sources.VSS = [
  ["M9", 14.660, 35.640],
  ["M9", 14.660, 41.640],
  ["M9", 14.660, 47.640],
  ["M9", 14.660, 85.640],
  ["M9", 14.660, 91.640],
  ["M9", 14.660, 97.640],
  ["M9", 14.660, 135.640],
  ["M9", 14.660, 141.640],
  ["M9", 14.660, 147.640],
  ["M9", 14.660, 185.640],
  ["M9", 14.660, 191.640],
  ["M9", 14.660, 197.640],
  ["M9", 57.860, 10.640],
  ["M9", 57.860, 16.640],
  ["M9", 57.860, 22.640],
  ["M9", 57.860, 60.640],
  ["M9", 57.860, 66.640],
  ["M9", 57.860, 72.640],
  ["M9", 57.860, 110.640],
  ["M9", 57.860, 116.640],
  ["M9", 57.860, 122.640],
  ["M9", 57.860, 160.640],
  ["M9", 57.860, 166.640],
  ["M9", 57.860, 172.640],
  ["M9", 57.860, 210.640],
  ["M9", 57.860, 216.640],
  ["M9", 57.860, 222.640],
  ["M9", 101.060, 35.640],
  ["M9", 101.060, 41.640],
  ["M9", 101.060, 47.640],
  ["M9", 101.060, 85.640],
  ["M9", 101.060, 91.640],
  ["M9", 101.060, 97.640],
  ["M9", 101.060, 135.640],
  ["M9", 101.060, 141.640],
  ["M9", 101.060, 147.640],
  ["M9", 101.060, 185.640],
  ["M9", 101.060, 191.640],
  ["M9", 101.060, 197.640],
  ["M9", 144.260, 10.640],
  ["M9", 144.260, 16.640],
  ["M9", 144.260, 22.640],
  ["M9", 144.260, 60.640],
  ["M9", 144.260, 66.640],
  ["M9", 144.260, 72.640],
  ["M9", 144.260, 110.640],
  ["M9", 144.260, 116.640],
  ["M9", 144.260, 122.640],
  ["M9", 144.260, 160.640],
  ["M9", 144.260, 166.640],
  ["M9", 144.260, 172.640],
  ["M9", 144.260, 210.640],
  ["M9", 144.260, 216.640],
  ["M9", 144.260, 222.640],
  ["M9", 187.460, 35.640],
  ["M9", 187.460, 41.640],
  ["M9", 187.460, 47.640],
  ["M9", 187.460, 85.640],
  ["M9", 187.460, 91.640],
  ["M9", 187.460, 97.640],
  ["M9", 187.460, 135.640],
  ["M9", 187.460, 141.640],
  ["M9", 187.460, 147.640],
  ["M9", 187.460, 185.640],
  ["M9", 187.460, 191.640],
  ["M9", 187.460, 197.640],
  ["M9", 230.660, 10.640],
  ["M9", 230.660, 16.640],
  ["M9", 230.660, 22.640],
  ["M9", 230.660, 60.640],
  ["M9", 230.660, 66.640],
  ["M9", 230.660, 72.640],
  ["M9", 230.660, 110.640],
  ["M9", 230.660, 116.640],
  ["M9", 230.660, 122.640],
  ["M9", 230.660, 160.640],
  ["M9", 230.660, 166.640],
  ["M9", 230.660, 172.640],
  ["M9", 230.660, 210.640],
  ["M9", 230.660, 216.640],
  ["M9", 230.660, 222.640],
  ["M9", 273.860, 35.640],
  ["M9", 273.860, 41.640],
  ["M9", 273.860, 47.640],
  ["M9", 273.860, 85.640],
  ["M9", 273.860, 91.640],
  ["M9", 273.860, 97.640],
  ["M9", 273.860, 135.640],
  ["M9", 273.860, 141.640],
  ["M9", 273.860, 147.640],
  ["M9", 273.860, 185.640],
  ["M9", 273.860, 191.640],
  ["M9", 273.860, 197.640],
  ["M9", 317.060, 10.640],
  ["M9", 317.060, 16.640],
  ["M9", 317.060, 22.640],
  ["M9", 317.060, 60.640],
  ["M9", 317.060, 66.640],
  ["M9", 317.060, 72.640],
  ["M9", 317.060, 110.640],
  ["M9", 317.060, 116.640],
  ["M9", 317.060, 122.640],
  ["M9", 317.060, 160.640],
  ["M9", 317.060, 166.640],
  ["M9", 317.060, 172.640],
  ["M9", 317.060, 210.640],
  ["M9", 317.060, 216.640],
  ["M9", 317.060, 222.640],
  ["M9", 360.260, 35.640],
  ["M9", 360.260, 41.640],
  ["M9", 360.260, 47.640],
  ["M9", 360.260, 85.640],
  ["M9", 360.260, 91.640],
  ["M9", 360.260, 97.640],
  ["M9", 360.260, 135.640],
  ["M9", 360.260, 141.640],
  ["M9", 360.260, 147.640],
  ["M9", 360.260, 185.640],
  ["M9", 360.260, 191.640],
  ["M9", 360.260, 197.640],
  ["M9", 403.460, 10.640],
  ["M9", 403.460, 16.640],
  ["M9", 403.460, 22.640],
  ["M9", 403.460, 60.640],
  ["M9", 403.460, 66.640],
  ["M9", 403.460, 72.640],
  ["M9", 403.460, 110.640],
  ["M9", 403.460, 116.640],
  ["M9", 403.460, 122.640],
  ["M9", 403.460, 160.640],
  ["M9", 403.460, 166.640],
  ["M9", 403.460, 172.640],
  ["M9", 403.460, 210.640],
  ["M9", 403.460, 216.640],
  ["M9", 403.460, 222.640],
  ["M9", 446.660, 35.640],
  ["M9", 446.660, 41.640],
  ["M9", 446.660, 47.640],
  ["M9", 446.660, 85.640],
  ["M9", 446.660, 91.640],
  ["M9", 446.660, 97.640],
  ["M9", 446.660, 135.640],
  ["M9", 446.660, 141.640],
  ["M9", 446.660, 147.640],
  ["M9", 446.660, 185.640],
  ["M9", 446.660, 191.640],
  ["M9", 446.660, 197.640],
]

# Review finding DR-10: with credits for three groups the merger stalls the
# engine even with px_ready high. The workload run must fail on it, since
# its groups then miss the latency bound and its tile cycles per pixel rise
# to 20.
[[fault]]
patch = "tests/faults/merger_three_groups.patch"
build = "make eco-src"
fails = "bench:run/test=workload"
