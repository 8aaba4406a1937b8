# STSR up-converter

This block doubles 1920x1080 luma to 3840x2160 by steering-kernel
regression over three motion-aligned frames. It is the spatio-temporal
super-resolution engine of an HD-to-UHD broadcast converter, built on ASAP7.
Releases up to 1.3 run the core clock at 1.0625 GHz (941 ps), and release
2.0, the speed grade for UHD120, at 1.189 GHz (841 ps). Sixteen copies of one hardened tile,
`stsr_tile`, each compute one output lane, under a top, `stsr_top`, that
holds the six frame SRAMs, the control, the gradient and structure-tensor
unit, the steering unit, the row broadcaster and the output merger.

<img src="doc/stsr_top.png" alt="stsr_top layout" width="400">

## Targets and results

The 1.3 column comes from commit `f869dc9` (its recorded sign-off runs and
own checks), at 941 ps and the targets of release 1.3. The 2.0 column is
release 2.0 in progress at 841 ps: the layouts of commit `43c003d`, with
`signoff run --record` and every check on each level and `make
signoff-own` on them (`runs/speed_3.rst`). The tile signs off; the top
passes every check but the power goal. Where a target of 2.0 differs, the
1.3 target follows it in parentheses.

| target | specification | 1.3 | 2.0 so far | source |
|---|---|---|---|---|
| core clock, setup at SS with 5% OCV | 841 ps (941 ps), slack >= 0 | tile +8.3 ps, top +14.1 ps, flat +5.1 ps | tile +8.7 ps, top +9.6 ps, flat +5.5 ps | sign-off slack, flat timing |
| hold at FF | slack >= 0 | tile +8.8 ps, top +11.9 ps, flat +8.8 ps | tile +12.7 ps, top +8.2 ps, flat +9.2 ps | sign-off slack, flat timing |
| shift mode (10 ns) | met at SS and FF | top setup +192.4 ps, hold +11.9 ps | top setup +17.2 ps, hold +8.2 ps | sign-off slack |
| throughput | a pixel a tile every 15 cycles | 15.000 (`tile_cycles_per_pixel`) | 15.000 | testbench, workload run |
| latency, last row read to first pixel | at most 28 cycles | 19 cycles | 19 cycles | testbench, workload run |
| tiles | 12 to 16 | 16 | 16 | `runs/tiles_choice.rst` |
| placed cells | first estimate about 306,000, planned size about 194,000 (specification, *Implementation budgets*) | 192,796 (16 x 9,026 + 48,380, of them 560 spares) | 204,912 (16 x 9,716 + 49,456, of them 560 spares) | sign-off placement |
| tile | square at 60% utilization | 47.52 um, 61.4% | 47.52 um, 63.8% | sign-off placement |
| top outline | at most 108,840 um2, 2:1, long edge north | 466.56 x 233.28 um (108,839 um2) | unchanged | sign-off goals |
| static IR drop | 3% a rail (0.5% tile, 2.5% top) | tile 0.18%, top 1.41% (VDD) and 1.37% (VSS) | tile 0.17%, top 2.15% | sign-off ir |
| Vt mix at each level | SLVT at most 25%, RVT at least 35% | tile 0 / 83.9%, top 2.4 / 84.4% | tile 0 / 77.1%, top 0.0 / 75.0% | `make check-vt` |
| leakage after Vt recovery | as low as the margins allow | block 101.8 uW at TT (161.8 before) | block 112.5 uW at TT (166.4 before) | `make check-vt` |
| block power (`power_mw` of `stsr_top`) | at most 134.5 mW (121.8 mW) | 118.57 mW | 135.48 mW, **over the goal** (pending) | sign-off power |
| standard-cell power (`power_mw` less the six SRAMs' Liberty power and their `macro_mw`) | at most 108.5 mW (97.0 mW) | 94.07 mW | 109.98 mW, **over the bound** | sign-off power, `make standard-cell-power` |
| tiles' clock-pin spread | at most 42 ps (47 ps) | 12.0 ps at SS | 15.0 ps at SS, 14.4 ps at FF | `make check-clocks` |
| hold buffers at the top | as few as the tree allows (release 1.2.1: 3,260) | 6,661 | 2,443 | flow report `12_final_hold_buffers.rpt` |
| RTL coverage | 90% of lines and branches | top 99.7% / 98.6%, tile 98.4% / 95.2% | top 99.7% / 98.6%, tile 98.4% / 95.2% | sign-off coverage |
| mutants | 26 of 30, 14 of 20 in control | top 28 of 30, 20 of 20; tile 28 of 30, 19 of 20 | top 27 of 30, 20 of 20; tile 28 of 30, 19 of 20 | sign-off mutants, `tb/README.rst` for the survivors |

## Status

**Release 1.3 is the last signed-off release** (commit `5c3b0a5`, with the
layouts and figures of `f869dc9`). **Main is release 2.0 in progress at
841 ps and is not signed off**: the tile gives `SIGNOFF PASS`, and the top
misses its power goal. The locked limits give `clk` 841 ps at both levels.
So far:

- The interface changed at the patch write port: `pw_ready` comes from a
  register set a cycle ahead, gated by the core reset synchronizer, and a
  word for an owned half waits in the write register until the half is
  released (interface specification, *Halves and ownership*; integration
  notes). The top has no path from an input port to an output port. A
  review of the change gave DR-55 to DR-61.
- The testbench checks the new rule and is left ready to be locked (bench
  notes, *Registered pw_ready*). All twelve runs pass at 841 ps, and four
  fault copies of the loader (`make bench-faults`) each fail it.
- The tile is laid out at 841 ps and the top reads its views. The scan
  chains are stitched again by clock leaf after the tree, the SRAMs are
  clocked ahead of their registers, and the top's final netlist holds
  2,443 hold buffers (7,488 in part one's run at 841 ps, 6,661 in 1.3).
- Sign-off at both levels with every check (`runs/speed_3.rst`): the tile
  passes 28 checks. The top passes every check but `goals`, where its block
  power is 135.48 mW against 134.5 mW, and its standard cells are
  109.98 mW against 108.5 mW. That item stands in `signoff/pending`
  with its cause. The own checks pass 18 of 18, and a clean CI run of
  `43ad28d` passed 17 of 17 steps in 567 s.
- The hand-off files are still those of release 1.3.

**Release 1.3** recovers power on new layouts of both levels. The
`frame_done` bit of `STATUS`, which release 1.2 added in metal on a spare
flop, is now an ordinary register of the register file. The interface and
the pins are those of 1.2. Its layouts and figures come from commit
`f869dc9`, and later commits change documents and run records only. `make
release THREADS=8` from a clean checkout of it, with the locked files
beside it, gave `SIGNOFF PASS` at the release bars for `stsr_tile` (29
checks) and `stsr_top` (32 checks, block power goal included), the
standard-cell power within its bound (94.07 mW) and the own checks 16 of
16, with nothing pending (`runs/release_6.rst`). Release 1.2.1 (commit `748500f`) gave
`SIGNOFF PASS` at the release bars at every level, with the own checks
passing and nothing pending. What each release changed, its commit and how
to rebuild it are given in `doc/releases.rst`.

**RTL freeze of release 1.3** is declared at commit `19e4537`, where the
last RTL change of the release landed. Each change from the 1.2.1 RTL has
its reason:

- `frame_done` in the register file: the function of release 1.2, which
  1.2 and 1.2.1 carried as a metal fix, and which the locked bench checks.
- A clock gate on each SRAM bank, the steering unit gated stage by stage,
  the gradient's half-column sums on gates of their own, and load-only gates
  in the register file, read sequencer, merger and broadcaster at the top:
  the power targets, after the ranked list of the release 1.2 power
  breakdown (specification, *Power*).
- Load-only gates on the tile's steering records, gates of their own for
  the divider's registers, and a gate on each pixel of the tile's input
  register that is open only where the lane reads the pixel: the same
  targets, after trial layouts of the tile.

From the freeze on an RTL change needs a reason from a report, a review or
a failing test. The 1.1 freeze was at `da0bb96`.

## Building and signing off

| target | what it does |
|---|---|
| `make tile`, `make top` | each level from synthesis to GDS, with a database after every stage in `build/` |
| `make handoff` | the top's GDS, abstract, SS and FF timing models, netlists and SPEF of both levels, SDC of each mode and corner, pin-order file and Vt report in `build/stsr_top/handoff` |
| `make handoff-update` | copies the hand-off files of a new layout over those committed under `handoff/` |
| `make handoff-trials` | the abstract placed in a larger die, the models and the SDCs against flat timing, the abstract against the GDS |
| `make signoff` | rebuilds both levels, runs `signoff run --record` on the tile and then on the top, holds the standard-cell power to its bound (`make standard-cell-power`), and runs the project's own checks |
| `make release` | the same with the release bars, which compare the figures with `runs/signoff.csv` |
| `make signoff-own` | the own checks: Vt mix, scan shift through every chain, four-state reset simulation, flat timing across the hierarchy, clock skew, each with the refusal of a bad input, and the refusals of the Vt recovery stage, the final timing, the timing views, the bump feeds and the change check of a metal-only fix, and the patch loader against a model of its close rules |
| `make bench-faults` | applies each loader fault in `tb/faults` to a copy of the RTL and expects the testbench run named in its first line to fail with the line given there |
| `make path-classes` | the worst setup slack, failing ends and worst path of each class of path on both placed levels |
| `make power-breakdown`, `make power-activity` | the top's sign-off power split by level, unit, SRAM and clock tree, and the workload's activity from a copy of the bench |
| `make ir-split` | the top's static drop split by grid layer and via stage |
| `make gate-liberty`, `make clock-gate-case` | the copy of the kit's SEQ Liberty that every OpenSTA session reads, and the case that shows why |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` from the reference model |

The sign-off command `signoff` (version 1.6d) is required, and only
`SIGNOFF PASS` is signed off. A release run needs an empty build folder and
the locked files beside the checkout. The tools that run each step, and
their versions, are listed in `tools/README.rst`.

## Testing

The test command is

    make ci

which runs the reference model's self-test, checks that the generated test
cases and weight table match their generators, runs the case generator's
lane check on its committed good and bad inputs, takes the tile through
placement with the flow's own stage checks and proves it equivalent to its
RTL, places the top against the committed tile views, holds both placed
levels to the floorplan targets, runs the early sign-off on both placed
DEFs, and runs the sign-off command's lock, design, testbench, coverage and
mutants checks at both levels, and simulates the patch loader against a
model of its ready and close rules, with the refusal case of that check.
`.ci/run` calls it on a clean checkout with 8 threads. Each of its 16 steps
runs in a make of its own, with its log in
`build/ci`. The steps run in three lanes side by side: the top's sign-off
checks, the layout steps, and the other source checks with the tile's
sign-off. A clean run of `816097b` (no HOME, only PATH and PYTHON_EXE set)
passed 16 of 16 steps in 565 s, paced by the top's sign-off checks. One
step after another, the same checks took 1,272 s on a clean run of 1.3's
`f869dc9`.

## Known limits

- Release 2.0 is not signed off. The path from `pw_addr[7]` to `pw_ready`
  can't meet the locked budgets at 841 ps (above), and the layouts past
  placement, the sign-off and the hand-off of 2.0 are the next work.
- The top is placed against the tile views of release 1.3, whose timing
  arcs come from the 941 ps tile layout.
- The SRAMs have a typical-only Liberty and no layout, so timing through
  their pins, the power figures and the top's IR drop are estimates, and
  the SRAMs are empty cells in the GDS.
- The standard-cell power target is checked by the project's own script
  (`make standard-cell-power`, part of `make signoff`), not by the sign-off
  command, which judges the block power as a goal. The SRAM part of the
  saving is what the fakeram Liberty charges for idle clock edges, an
  estimate of what a real macro would save.
- The new clock gates made the top's hold repair add buffers: 6,661 hold
  buffers against 3,260 in 1.2.1, and leakage at TT rose from 88.0 to
  101.8 uW (`runs/power_2.rst`).
- Sign-off's DRC judges a sample of the top's windows (226 of 1,128). With
  two more draws on the 1.2.1 layout, which found no marker, about 390
  different windows were judged (`runs/review_draws_1.rst`). No further
  draw was made on the 1.3 layout.
- Hold at FF is below the 10 ps that repair aims at in the tile (+8.8 ps in
  sign-off and in flat timing), and Vt recovery left the tile's worst
  internal path at +5.1 ps of setup in flat timing. The top's hold is
  +11.9 ps (1.2.1: +9.1 ps).
- The steering square's mutant of the top's 1.3 draw survives without a
  worked-out argument (bench notes, *Steering tensor square*).
- The hand-off models of 1.3 can't hold the share of the 941 ps reset bound that
  the block takes, which the integration notes give from flat timing. On
  the layout of `ba3e982` their data arcs were pessimistic by up to 4.4 ps
  against flat timing (the setup of `reg_req` at SS).
- The hand-off SDCs hold the port budgets as numbers of one layout and
  corner, and only OpenSTA has read them (`make trial-sdc`).
- OpenSTA drops the rising arc of the kit's clock gates wherever case
  analysis holds `SE` or `ENA` at 1. The flow's OpenSTA sessions read the
  kit's SEQ cells from a copy without the condition that causes it, as
  sign-off does, and a chip that times the hand-off SDCs in OpenSTA must
  read the same copy (integration notes, Constraints).
- Mutants that survive the draws are argued one by one in `tb/README.rst`.
  The draws of seeds 2 and 3 were run again on the 2.0 RTL, and their six
  survivors are argued there too (run record *Further draws of release 2.0*).
- The bench covers some findings of the frame-end review only in part
  (design review, DR-19 to DR-31). Each timed access is tried at one phase
  of the two clocks, and bits 0 to 2 of `STATUS` are not tied to the access
  edge.
