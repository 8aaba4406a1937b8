# STSR up-converter

This block doubles 1920x1080 luma to 3840x2160 by steering-kernel
regression over three motion-aligned frames. It is the spatio-temporal
super-resolution engine of an HD-to-UHD broadcast converter, built on ASAP7
for a 1.0625 GHz core clock (941 ps). Sixteen copies of one hardened tile,
`stsr_tile`, each compute one output lane, under a top, `stsr_top`, that
holds the six frame SRAMs, the control, the gradient and structure-tensor
unit, the steering unit, the row broadcaster and the output merger.

![stsr_top layout](doc/stsr_top.png)

![release 1.2 change: the spares taken (orange) and the changed wiring, by layer](doc/stsr_top_eco.png)

**Status: release 1.2.1.** The tile, the 1.1 top and the ECO'd top of
release 1.2.1 give `SIGNOFF PASS` at the release bars, with the own checks
passing and nothing pending (see *Release 1.2.1*). The figures are those
of the release run of `runs/release_5.rst`.

## Targets and results

The figures come from the layouts of release 1.1 (built from commit
`ba3e982`, the same at every later commit, releases 1.2 and 1.2.1
included) and the sign-off run named above, unless the last column names
another run or the row gives the figure of 1.2, whose ECO changes metal
only (1.2.1 has the same figures). The layout flow
is deterministic at a fixed thread count (8), so later commits that touch
only documents, records and checks give the same layouts.

| target | specification | measured | source |
|---|---|---|---|
| core clock, setup at SS with 5% OCV | 941 ps, slack >= 0 | tile +9.1 ps, top +15.6 ps, flat +5.0 ps | sign-off slack, flat timing |
| hold at FF | slack >= 0 | tile +9.7 ps, top +9.1 ps, flat +9.4 ps | sign-off slack, flat timing |
| shift mode (10 ns) | met at SS and FF | top setup +184.2 ps (1.2: +155.2 ps), hold +9.1 ps | sign-off slack |
| throughput | a pixel a tile every 15 cycles | 15.000 (`tile_cycles_per_pixel`) | testbench, workload run |
| latency, last row read to first pixel | at most 28 cycles | 19 cycles | testbench, workload run |
| tiles | 12 to 16 | 16 | `runs/tiles_choice.rst` |
| placed cells | first estimate about 306,000; planned size about 194,000 (specification, *Implementation budgets*) | 194,565 (16 x 9,203 + 47,317, of them 560 spares) | sign-off placement |
| tile | square at 60% utilization | 47.52 um, 61.7% | sign-off placement |
| top outline | at most 108,840 um2, 2:1, long edge north | 466.56 x 233.28 um (108,839 um2) | sign-off goals |
| static IR drop | 3% a rail (0.5% tile, 2.5% top) | tile 0.21%; top 1.66% (VDD) and 1.53% (VSS) | sign-off ir |
| Vt mix at each level | SLVT at most 25%, RVT at least 35% | tile 0 / 85.2%, top 1.6 / 84.6% | `make check-vt` |
| leakage after Vt recovery | as low as the margins allow | block 88.0 uW at TT (140.2 before) | `make check-vt` |
| tiles' clock-pin spread | at most 47 ps | 16.3 ps at SS | `make check-clocks` |
| RTL coverage | 90% of lines and branches | met | sign-off coverage |
| mutants | 26 of 30, 14 of 20 in control | default draw: top 26 of 30, 19 of 20; tile 30 of 30, 18 of 20; seeds 2 and 3 in `runs/review_draws_1.rst`; 1.2 ECO (drawn in the changed modules) 27 of 30, 19 of 20, seeds 3 and 6 in `runs/eco_draws_1.rst` | sign-off mutants, `tb/README.rst` (and its patched copy) for the survivors |

**RTL freeze** is declared at commit `da0bb96`. From there on an RTL change
needs a reason from a report, a review or a failing test. None was needed.

## Release 1.2.1

Release 1.2.1 is release 1.2 with every instance under its 1.1 name. For
the chip, only instance names change: the spare flop `spare_1_7`, which
1.2 renamed to the patched RTL's register, keeps its name. The masks are
those of 1.2 (the GDS equals that of 1.2 in every shape; only the
instance-name properties differ), and so are the function, timing, power
and hand-off views. The map from each register that the patched RTL adds
to the spare flop that holds it is `handoff/stsr_top.register_map.tsv`
(one row: `u_reg_file.frame_done`, synthesized as
`u_reg_file.frame_done$_DFFE_PP_`, is `spare_1_7`, scan chain 16, output
inverted); the integration notes give it with the scan chains. The
netlists and SPEF under `handoff/` name it `spare_1_7`.

With the name kept, the ECO's sign-off counts no cell added or removed, and
the two `tool:` rows of 1.2 are gone. equiv and rtl match the register to
the spare by its logic. `make eco-changes` now fails on a renamed cell as
well (`runs/eco_2.rst`).

Release 1.2.1's layouts and figures come from commit `099077a`; later
commits change documents, records and comments only. `make release
THREADS=8` from a clean checkout of it, with an empty build folder and the
locked limits beside it, passed in one go: `SIGNOFF PASS` at the release
bars for `stsr_tile` (29 checks), `stsr_top` (32 checks) and
`stsr_top_eco` (33 checks, frozen, goals, faults, record and all 15
committed hand-off files included), and the own checks on both tops (14
of 14 and 16 of 16). An earlier run from `383cf62`, which builds the same
layouts, passed the same after its ECO sign-off had been run again, since
the out-of-memory killer had stopped it while other runs shared the
machine. `signoff/pending` is empty (`runs/release_5.rst`). The recorded
sign-off of the ECO gave the figures of 1.2, so its rows in
`runs/signoff.csv` stand unchanged (`runs/eco_2.rst`).

The bench gained checks for the survivors of the ECO's mutant draws at
seeds 3 and 6 (`runs/eco_draws_1.rst`), and `runs/power_1.rst` splits the
ECO'd top's sign-off power by level, unit, SRAM and clock tree for a
later power-recovery job.

## Release 1.2

Release 1.2 adds one register bit to the released layout, as a change in
metal only. For the chip:

- **Function.** `STATUS` (0x01) bit 3, `frame_done`, is set by the beat that
  the frame count counts and cleared by a write of `STATUS` with bit 3 set;
  a setting beat in the cycle of the clearing write keeps it set, and the
  core reset clears it. The firmware clears it and waits for it before it
  changes `FRAME_SIZE` or the settings (interface, *Frame end*). Nothing
  else changed, and the RTL stays that of the freeze: the change is
  `eco/rtl.patch`, with `eco/tb.patch` for the bench.
- **Masks.** No cell was added, removed, moved or resized, so the base
  layers, pins, outline and clock tree are those of 1.1. The change respins
  M1 (only the landings of the new V1 vias on cell pins), V1 to V4 and M2 to
  M5; V5 to V8 and M6 to M9 are unchanged.
- **Spares.** Ten of the 560 spares, in clusters 1 and 2: nine gates and
  the scan flop `spare_1_7`, which 1.2 renamed to the patched RTL's
  register `u_reg_file.frame_done$_DFFE_PP_` (1.2.1 keeps the spare's
  name), sits on an ungated `clk` leaf and is the 2,731st flop of scan
  chain 16, whose output is now inverted. 510 spares are left
  (integration notes, *Spare cells*).
- **Timing.** Sign-off gives the functional setup and hold of 1.1 at every
  corner (setup +15.6 ps at SS, hold +9.1 ps at FF); shift-mode setup at SS
  is +155.2 ps (+184.2 in 1.1). Of the 616 port arcs of the flat timing
  trial, at FF the setup asked of `px_ready` rose by 3.8 ps and every other
  moved by at most 0.15 ps (`make eco-port-timing`).
- **Hand-off.** The models, plain SDCs and Vt report come from the ECO'd
  top; the abstract and pin-order file are unchanged. They are committed
  under `handoff/` with the GDS, netlists and SPEF of both levels,
  compressed with `gzip -n`.

`make eco` builds the ECO on the top's rebuilt 1.1 database: it applies the
patches to a copy of the sources, synthesizes the patched RTL, maps the
difference onto the spares (`flow/eco_patch.tcl`, patch in
`eco/frame_done.tcl`), routes the changed nets on M2 to M5 and writes the
final views. `signoff/stsr_top_eco.toml` signs it off against the
unchanged limits, with `[frozen]` holding the base layers, pins, pin order,
outline, clock tree and the masks V5 to M9, and goals of no cell added,
removed or resized and at most 24 rerouted nets (`runs/eco_1.rst`).

Release 1.2 is commit `365fe17`; its layouts and figures come from commit
`f39267b`, and the later commits change the build only by
a dependency (`b3dcd8b`) besides documents and records. `make release
THREADS=8` from a clean checkout of `f39267b`, with an empty build folder
and the locked limits beside it, rebuilt everything in 112 minutes and gave
`SIGNOFF PASS` at the release bars for `stsr_tile` (29 checks) and
`stsr_top` (32 checks), with the figures of their record, and the own
checks passed on both tops (14 of 14 and 16 of 16). The ECO's sign-off in
that run failed equiv, size and gate simulation because a clean build made
no netlist of the patched RTL, which `b3dcd8b` mends, and had no record
rows yet. In the same checkout, fast-forwarded to the fix and to the ECO's
record (`caf1174`), the ECO's sign-off at the release bars passed 32
checks, the record and all fourteen committed hand-off files included, and
failed only the two goals of the tool rows, so it is not signed off at those
bars (`runs/release_3.rst`). The recorded sign-off of the ECO, on the same
layout, gave `SIGNOFF OPEN`: 31 checks passed and only the goals are
open (`runs/eco_1.rst`). Release 1.2 stays buildable from `365fe17` as
1.1 does from its commit (below), and its ECO's sign-off there keeps the
two open goals that 1.2.1 closes.

## Release 1.1

Release 1.1 changes the hand-off, not the function. The RTL is that of the
freeze, and no limit or margin changed. For the chip:

- **Pins.** Every pin is now placed by `constraints/stsr_top.pins.tcl`.
  The 89 west pins, which 1.0 left to the pin placer, moved: they stand
  every 0.48 um on M4 from y = 95.05 to 138.73 um, in groups from south to
  north (ports of chains 16 to 19, `scan_en` and `test_mode`, the clocks
  and resets, then the register port with each bus in bit order). The 185
  north and 32 south pins did not move. The pin-order check fails on any
  pin that the constraint does not fix.
- **Spare cells.** 560 spare cells (about 1% of the top) in ten clusters
  of 56 over the north tile row, from the register front end to the output
  merger: 4 scan flops and the gates of a small fix each, RVT, inputs tied
  low, outputs open, named `spare_<cluster>_<n>`. The tile has none
  (specification, *Implementation budgets*).
- **SDCs.** `handoff/stsr_top.{func,shift}.{ss,ff}.sdc` hold the block's
  constraints with the port budgets as plain numbers, one file for each
  mode and corner, and read in any SDC timer without the sign-off
  command's procedure.
- **Models.** The SS model's `clk` minimum period is now 936.0 ps (931.0
  in 1.0), the tile's own figure, and the models' clock, reset and scan
  enable figures were compared with flat timing. The resets' share of
  their 941 ps bound (233.2 ps for `rst_n` at SS) is not in the models and
  is given in the integration notes.
- **Layout.** `test_mode` is left free in the top's repair, so its
  inverter tree meets the kit's slew limit. The top has 47,317 cells
  (50,028 in 1.0), setup +15.6 ps and hold +9.1 ps in sign-off.

Release 1.1 is commit `c609e7b`. `make release THREADS=8` from a clean
checkout of it, with an empty build folder and the locked limits beside
it, rebuilt both levels and gave `SIGNOFF PASS` at the release bars for
`stsr_tile` (29 checks) and `stsr_top` (32 checks, lock, record, faults and
all nine committed hand-off files included), with the same figures as the
recorded run, and the own checks passed 12 of 12 (`runs/release_2.rst`).
Later commits change documents, records and the shared input checks of
the timing scripts, whose outputs stayed byte-identical, not the layout. `doc/integration.rst` gives the pins, port timing,
constraints, clocks, resets, scan chains, spare cells, bump pattern and
what was not checked.

The chip team takes the block from `make handoff`, which builds in
`build/stsr_top/handoff` the GDS, the LEF abstract, the Liberty models at
SS and FF, the netlists and SPEF of both levels, a plain SDC for each mode
and corner, the pin-order file and the Vt report. The abstract, the two
models, the SDCs, the pin-order file and the Vt report are also committed
under `handoff/`, and every full sign-off proves them equal to the ones
built (`make handoff-update` refreshes them after a layout change).
`make handoff-trials` places the abstract in a larger die, compares the
models and the SDCs with flat timing, and compares the abstract with the
GDS.

Release 1.1 stays buildable from its own commit, with its own committed
views and records:

    git worktree add ../stsr-1.1 c609e7b
    cd ../stsr-1.1 && ln -s /path/to/an/empty/folder build
    make release THREADS=8

The checkout must sit where the locked limits are beside it. Since the
locked files now include `rtl/` at the freeze, which 1.1 has unchanged,
`signoff lock` passes in a checkout of it. For release 1.2.1 that rebuild
ran once: `make release THREADS=8` on a clean clone of `c609e7b` took 82
minutes and gave `SIGNOFF PASS` at the release bars for `stsr_tile` (29
checks) and `stsr_top` (32 checks), with own checks 12 of 12, final DEFs
byte-identical to those of the 1.1 release run and every sign-off figure
equal to its record (`runs/release_4.rst`). The current build makes the
same 1.1 top database, whose final DEF is byte-identical too.

## Release 1.0

Release 1.0 is commit `b87b9fa`: both levels signed off, with the Vt
recovery stage in the flow and the hand-off views committed. `make
release` from a clean checkout of that commit, with an empty build folder
and the locked limits beside it, gave `SIGNOFF PASS` at the release bars
for `stsr_tile` (29 checks) and `stsr_top` (32 checks), with the same
figures as its recorded run (`runs/release_1.rst`). It stays buildable
from its own commit, with its own committed views and records:

    git worktree add ../stsr-1.0 b87b9fa
    cd ../stsr-1.0 && ln -s /path/to/an/empty/folder build
    make release THREADS=8

The checkout must sit where the locked limits are beside it, as for any
release run. That rebuild was last run for the 1.0 release itself, and not
again for 1.1.

## Known limits

- The SRAMs have a typical-only Liberty and no layout, so timing through
  their pins, the top's power and its IR drop are estimates, and the SRAMs
  are empty cells in the GDS.
- Sign-off's DRC judges a sample of the top's 1,128 windows (226). With
  two more draws (seeds 2 and 3, no marker) about 390 different windows
  were judged (`runs/review_draws_1.rst`).
- The top's hold at FF is +9.1 ps in sign-off, below the 10 ps that repair
  aims at, and 0.3 ps worse than the flow reads it. Vt recovery leaves the
  tile's worst internal path at +5.0 ps in flat timing.
- The hand-off models' data arcs are pessimistic by up to 4.4 ps (the
  setup of `reg_req` at SS) against flat timing. They can't hold the share
  of the 941 ps reset bound that the block takes, which the integration
  notes give from flat timing.
- The hand-off SDCs hold the port budgets as numbers of one layout and
  corner, and only OpenSTA has read them (`make trial-sdc`, against the
  flow's own constraints).
- OpenSTA drops the rising arc of the kit's clock gates wherever case
  analysis holds `SE` or `ENA` at 1, which in shift mode left most
  registers of both levels unclocked. The flow's OpenSTA sessions read the
  kit's SEQ cells from a copy without the condition that causes it, as
  sign-off does (`runs/shift_timing_1.rst`), and a chip that times the
  hand-off SDCs in OpenSTA must read the same copy (integration notes,
  Constraints).
- Twelve mutants of the three draws survive, each with its argument in
  `tb/README.rst`.
- The ECO's mutants are drawn in the two modules that its patch changes;
  the others are kept as in 1.1. The default draw and the draw of seed 3
  meet the bars (27 of 30 each). The draw of seed 6 misses 26 of 30 at 24:
  one of its survivors is caught by a new run, but the six left change
  nothing at the ports (scan pins that the tile's RTL never reads, the
  bench's assertion enable, a clock gate's test enable), and the bench
  notes argue each (`runs/eco_draws_1.rst`). The 1.1 configurations' draws
  of seeds 2 and 3 were not run again with the new bench checks.
- The ECO's patch names nets of the 1.1 database, which hold only because
  `make` rebuilds that database exactly. A new layout needs its taps
  chosen again.
- The bench covers some findings of the frame-end review only in part
  (design review, DR-19 to DR-31): each timed access is tried at one phase
  of the two clocks, and bits 0 to 2 of `STATUS` are not tied to the
  access edge.

## Building and testing

The test command is

    make ci

which runs the reference model's self-test, checks that the generated test
cases and weight table match their generators, runs the case generator's
lane check on its committed good and bad inputs, takes the tile through
placement with the flow's own stage checks and proves it equivalent to its
RTL, places the top against the committed tile views, holds both placed
levels to the floorplan targets, runs the early sign-off on both placed
DEFs, and runs the sign-off command's lock, design, testbench, coverage and
mutants checks at both levels and on the release 1.2 ECO's patched design.
`.ci/run` calls it on a clean checkout. A clean run of commit `099077a` at
8 threads, with no HOME and only PATH and PYTHON_EXE set, on a machine
shared with a sign-off run, passed 15 of 15 steps in 1,088 s:

| step | s |
|---|---|
| tools, model, cases, lane check, weight table | 6 |
| tile to placement, stage-check refusals, equivalence | 116 |
| top to placement against the committed tile views | 99 |
| floorplan checks, spare clusters and their refusal included | 21 |
| early sign-off, tile and top | 93 |
| lock, design, bench, coverage and mutants, tile | 86 |
| the same at the top (mutants most of it) | 595 |
| the same for the release 1.2 ECO's patched design | 72 |

Other targets:

| target | what it does |
|---|---|
| `make tile`, `make top` | each level from synthesis to GDS, a database after every stage in `build/` |
| `make signoff` | rebuilds both levels and the ECO, runs `signoff run --record` on the tile, then on the 1.1 top and the ECO side by side, and the project's own checks on both tops |
| `make release` | the same with the release bars, which compare the figures with `runs/signoff.csv` |
| `make signoff-own` | the project's own checks: Vt mix and the Vt recovery stage's refusal, scan shift through every chain, four-state reset simulation, flat timing across the hierarchy, clock skew, and the refusals of the final timing and the timing views |
| `make gate-liberty` | the copy of the kit's SEQ Liberty that every OpenSTA session of the flow reads, in `build/liberty` |
| `make clock-gate-case` | one flop behind one clock gate in shift mode, timed with the kit's SEQ Liberty and with the copy |
| `make ir-split` | the top's static drop split by grid layer and via stage |
| `make eco` | the release 1.2 ECO: patched sources, their synthesis, the patch on the rebuilt 1.1 top, final views, GDS, timing, the change report and the region's picture, in `build/eco` |
| `make eco-changes` | the ECO against the 1.1 layout: fails on a cell added, removed, renamed, resized or moved, more than 24 changed nets, or wiring outside M1 to M5 |
| `make eco-own`, `make eco-handoff` | the own checks and the hand-off of the ECO'd top (`LAYOUT=eco` points any hand-off or own-check target at it) |
| `make eco-gatesim` | every bench run on the patched RTL's synthesized netlist |
| `make power-breakdown`, `make power-activity` | the ECO'd top's sign-off power split by level, unit, SRAM and clock tree, and the workload's activity from a copy of the bench (`runs/power_1.rst`) |
| `make eco-port-timing` | the port arcs of the ECO'd top against those of 1.1, from the flat timing trial |
| `make handoff` | the top's GDS, abstract, SS and FF timing models, netlists and SPEF of both levels, SDC of each mode and corner, pin-order file and Vt report in `build/stsr_top/handoff` |
| `make handoff-trials` | the trials of the hand-off views: placement of the abstract, the models and the SDCs against flat timing, the abstract against the GDS |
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
| `constraints/` | the SDC of each level and mode, and the pin constraints |
| `eco/` | the release 1.2 change: the RTL and bench patches, the ECO's design description and the patch's gates and taps |
| `views/`, `handoff/` | the committed tile views that the top is built against, and the committed hand-off views |
| `flow/` | one layout script per stage and the settings of each level |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | how the tools are called |
