# STSR up-converter

This block doubles 1920x1080 luma to 3840x2160 by steering-kernel
regression over three motion-aligned frames. It is the spatio-temporal
super-resolution engine of an HD-to-UHD broadcast converter, built on ASAP7
for a 1.0625 GHz core clock (941 ps). Sixteen copies of one hardened tile,
`stsr_tile`, each compute one output lane, under a top, `stsr_top`, that
holds the six frame SRAMs, the control, the gradient and structure-tensor
unit, the steering unit, the row broadcaster and the output merger.

![stsr_top layout](doc/stsr_top.png)

**Status: not signed off.** The tile signs off (`SIGNOFF PASS`). The top is
routed to GDS and meets timing in both modes at both corners, but its static
IR drop is 4.1% against its 2% share, so its sign-off fails on that check
alone (`runs/signoff_1.rst`). This and the other open items stand in
`signoff/pending` with their figures. Hand-off views are built by
`make handoff` from the same top database.

## Targets and results

Figures come from the sign-off runs of this commit's layouts (`signoff run`
on `signoff/stsr_tile.toml` and `signoff/stsr_top.toml`, recorded in
`runs/signoff.csv`) and from `make signoff-own`, unless the last column
names another run.

| target | specification | measured | source |
|---|---|---|---|
| core clock, setup at SS with 5% OCV | 941 ps, slack >= 0 | tile +27.3 ps, top +21.8 ps, flat +21.0 ps | sign-off slack, flat timing |
| hold at FF | slack >= 0 | tile +9.7 ps, top +8.5 ps, flat +8.9 ps | sign-off slack, flat timing |
| shift mode (10 ns) | met at SS and FF | flat setup +190.7 ps, hold +10.1 ps | flat timing |
| throughput | a pixel a tile every 15 cycles | 15.000 (`tile_cycles_per_pixel`) | testbench, workload run |
| latency, last row read to first pixel | at most 28 cycles | 19 cycles | testbench, workload run |
| tiles | 12 to 16, nearest 306,000 placed cells | 16 | `runs/tiles_choice.rst` |
| placed cells | about 306,000 | 194,279 (16 x 9,203 + 47,031), not met | sign-off placement |
| tile | square at 60% utilization | 47.52 um, 61.7% | sign-off placement |
| top outline | 2:1, long edge north, channels at most 10 um | 466.56 x 233.28 um, channels 9.504 and 8.64 um | `flow/stsr_top.cfg.tcl` |
| static IR drop | 3% a rail (1% tile, 2% top) | tile 0.21%; top 4.12% (VDD) and 3.75% (VSS), not met | sign-off ir |
| Vt mix at each level | SLVT at most 25%, RVT at least 35% | tile 0 / 69.4%, top 9.9 / 61.6% | `make check-vt` |
| RTL coverage | 90% of lines and branches | met | sign-off coverage |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30, 18 of 20 | sign-off mutants |

**RTL freeze** is declared at commit `da0bb96`. From there on an RTL change
needs a reason from a report, a review or a failing test.

## Building and testing

The test command is

    make ci

which runs the reference model's self-test, checks that the generated test
cases and weight table match their generators, runs the sign-off command's
lock, design and testbench checks at both levels, takes both levels through
placement with the flow's own stage checks, proves the placed tile
equivalent to its RTL, runs the early sign-off on both placed databases and
holds the placed design to the floorplan and scan targets. `.ci/run` calls
it on a clean checkout.

Other targets:

| target | what it does |
|---|---|
| `make tile`, `make top` | each level from synthesis to GDS, a database after every stage in `build/` |
| `make signoff` | rebuilds both levels, runs `signoff run` on the tile and then the top, and the project's own checks |
| `make signoff-own` | the project's own checks: Vt mix, scan shift through every chain, four-state reset simulation, flat timing across the hierarchy, clock skew |
| `make handoff` | the top's GDS, abstract, SS and FF timing models, netlist, SPEF, SDC, pin-order file and Vt report in `build/stsr_top/handoff` |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` from the reference model |

The project needs the installed `signoff` command (version 1.6d), which is
its sign-off: only `SIGNOFF PASS` is signed off. The tools that run each
step, and their versions, are listed in `tools/README.rst`.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | the specification, the interface, the design review table, integration notes |
| `rtl/` | the Verilog, one module per file |
| `model/` | the bit-exact reference model and the case generator |
| `tb/`, `tests/cases/` | the self-checking testbench and its generated cases |
| `constraints/` | the SDC of each level and mode, and the pin-order file |
| `flow/` | one layout script per stage and the settings of each level |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | how the tools are called |
