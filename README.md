# STSR up-converter

This block doubles 1920x1080 luma to 3840x2160 by steering-kernel
regression over three motion-aligned frames. It is the spatio-temporal
super-resolution engine of an HD-to-UHD broadcast converter, built on ASAP7.
Releases up to 1.3 run the core clock at 1.0625 GHz (941 ps), and release
2.0, the speed grade for UHD120, at 1.189 GHz (841 ps). Sixteen copies of
one hardened tile, `stsr_tile`, each compute one output lane, under a top,
`stsr_top`, that holds the six frame SRAMs, the control, the gradient and
structure-tensor unit, the steering unit, the row broadcaster and the
output merger.

<img src="doc/stsr_top.png" alt="stsr_top layout of release 2.0" width="400">

The picture is the 2.0 top. The 1.3 layouts are in `doc/stsr_top_1.3.png`
and `doc/stsr_tile_1.3.png`, and the 2.0 tile in `doc/stsr_tile.png`.

## Targets and results

The 1.3 column comes from commit `f869dc9` (its recorded sign-off runs and
own checks), at 941 ps and the targets of release 1.3. The 2.0 column comes
from the final 2.0 layouts of commit `782e073` (hand-off `c10ea0b`), with
`signoff run --record` and every check on each level, `make
standard-cell-power` and `make signoff-own` on them (`runs/speed_4.rst`).
Where a target of 2.0 differs, the 1.3 target follows it in parentheses.

| target | specification | 1.3 | 2.0 | source |
|---|---|---|---|---|
| core clock, setup at SS with 5% OCV | 841 ps (941 ps), slack >= 0 | tile +8.3 ps, top +14.1 ps, flat +5.1 ps | tile +8.5 ps, top +5.5 ps, flat +5.5 ps | sign-off slack, flat timing |
| hold at FF | slack >= 0 | tile +8.8 ps, top +11.9 ps, flat +8.8 ps | tile +10.9 ps, top +8.6 ps, flat +9.2 ps | sign-off slack, flat timing |
| shift mode (10 ns) | met at SS and FF | top setup +192.4 ps, hold +11.9 ps | top setup +101.7 ps, hold +8.6 ps | sign-off slack |
| throughput | a pixel a tile every 15 cycles | 15.000 (`tile_cycles_per_pixel`) | 15.000 | testbench, workload run |
| latency, last row read to first pixel | at most 28 cycles | 19 cycles | 19 cycles | testbench, workload run |
| tiles | 12 to 16 | 16 | 16 | `runs/tiles_choice.rst` |
| placed cells | first estimate about 306,000, planned size about 194,000 (specification, *Implementation budgets*) | 192,796 (16 x 9,026 + 48,380, of them 560 spares) | 199,590 (16 x 9,435 + 48,630, of them 560 spares) | sign-off placement |
| tile | square at 60% utilization | 47.52 um, 61.4% | 47.52 um, 62.6% | sign-off placement |
| top outline | at most 108,840 um2, 2:1, long edge north | 466.56 x 233.28 um (108,839 um2) | unchanged, pins unchanged | sign-off goals, abstract |
| static IR drop | 3% a rail (0.5% tile, 2.5% top) | tile 0.18%, top 1.41% (VDD) and 1.37% (VSS) | tile 0.16%, top 1.80% | sign-off ir |
| Vt mix at each level | SLVT at most 25%, RVT at least 35% | tile 0 / 83.9%, top 2.4 / 84.4% | tile 0 / 76.4%, top 0 / 71.8% | `make check-vt` |
| leakage after Vt recovery | as low as the margins allow | block 101.8 uW at TT (161.8 before) | block 112.6 uW at TT (160.2 before) | `make check-vt` |
| block power (`power_mw` of `stsr_top`) | at most 134.5 mW (121.8 mW) | 118.57 mW | 133.18 mW | sign-off power |
| standard-cell power (`power_mw` less the six SRAMs' Liberty power and their `macro_mw`) | at most 108.5 mW (97.0 mW) | 94.07 mW | 107.68 mW | sign-off power, `make standard-cell-power` |
| tiles' clock-pin spread | at most 42 ps (47 ps) | 12.0 ps at SS | 14.9 ps at SS, 13.5 ps at FF | `make check-clocks` |
| spread of the top's own registers | at most 42 ps (47 ps) | 41.6 ps at SS | 44.9 ps at SS, **over the limit**; 27.7 ps at FF | `make check-clocks` |
| hold buffers at the top | as few as the tree allows (release 1.2.1: 3,260) | 6,661 | 1,110 | flow report `12_final_hold_buffers.rpt` |
| RTL coverage | 90% of lines and branches | top 99.7% / 98.6%, tile 98.4% / 95.2% | top 99.7% / 98.6%, tile 98.4% / 95.2% | sign-off coverage |
| mutants | 26 of 30, 14 of 20 in control | top 28 of 30, 20 of 20; tile 28 of 30, 19 of 20 | top 27 of 30, 20 of 20; tile 28 of 30, 19 of 20 | sign-off mutants, `tb/README.rst` for the survivors |

## Status

**Release 1.3 is the last signed-off release** (commit `5c3b0a5`, with the
layouts and figures of `f869dc9`). **Main is release 2.0, frozen and laid
out but not released.** Both levels of 2.0 give `SIGNOFF PASS` on
their final layouts with every check, the locked limits beside the
checkout and no sign-off item pending: the tile with 28 checks and the top
with 31, its power goal among them (133.18 mW against 134.5 mW). The
standard cells draw 107.68 mW against their bound of 108.5 mW. The own
checks pass 19 of 20: `make check-clocks` fails on the spread of the top's
own registers at SS (44.9 ps against 42 ps), see Known limits. `make
release` has not been run on 2.0, so 2.0 is not released, and the hand-off
under `handoff/` is that of the 2.0 layouts, not of a release run.

What 2.0 holds:

- The patch write port changed: `pw_ready` comes from a register set a
  cycle ahead, gated by the core reset synchronizer, and a word for an owned
  half waits in the write register until the half is released (interface
  specification, *Halves and ownership*; integration notes). The top has no
  path from an input port to an output port.
- The testbench is locked at its 2.0 content. All twelve runs pass at 841
  ps at both levels, four fault copies of the loader (`make bench-faults`)
  each fail it, and `make check-loader-close` makes and counts the two
  ownership cases that the bench never makes, with a fault copy for each.
- Power is within both bounds at its causes (`runs/power_3.rst`). The tile
  takes the broadcast as changing no earlier than 30 ps after the mean
  clock arrival, which took its input hold buffers from 354 to 84, and both
  levels build their trees from leaf clusters of at most 30 registers. The
  top's tree is built for balance alone, with the patch loader's gate fed
  one level above the register leaves.
- The hand-off is rebuilt from the final layouts, at SS, TT and FF (models
  and plain SDCs), with the pin-order file and abstract of 1.3 (only the
  SLVT marks are gone). Release 1.3's hand-off, rebuilt once from a checkout
  of `5c3b0a5`, came out byte for byte as committed there.

**RTL freeze of release 2.0** is declared at commit `21da1af`, where the
last RTL change of the release landed. Each change from the 1.3 RTL has its
reason:

- The 841 ps clock in the design files and constraints (`4f58421`): the
  speed grade for UHD120.
- The patch loader's close test registered when a word loads (`4d94645`):
  the decode of the held address lay on `pw_ready`'s register paths, which
  missed by 19.2 ps at placement (run record *RTL and placement at 841
  ps*).
- `pw_ready` from a register decided a cycle ahead from the read schedule,
  with the word for an owned half held in the write register (`a3ab27d`),
  then gated by the core reset synchronizer's output flop (`eba0242`,
  `21da1af`): the port-to-port path that the 1.3 interface gave no budget
  at 841 ps, and the reset edges of 1.3 (design review, DR-48 and DR-55 to
  DR-61).

From the freeze on an RTL change needs a reason from a report, a review or
a failing test. The 1.3 freeze was at `19e4537`. What each release changed,
its commit and how to rebuild it are given in `doc/releases.rst`.

## Building and signing off

| target | what it does |
|---|---|
| `make tile`, `make top` | each level from synthesis to GDS, with a database after every stage in `build/` |
| `make handoff` | the top's GDS, abstract, SS, TT and FF timing models, netlists and SPEF of both levels, SDC of each mode and corner, pin-order file and Vt report in `build/stsr_top/handoff` |
| `make handoff-update` | copies the hand-off files of a new layout over those committed under `handoff/` |
| `make handoff-trials` | the abstract placed in a larger die, the models and the SDCs against flat timing at each corner, the abstract against the GDS |
| `make signoff` | rebuilds both levels, runs `signoff run --record` on the tile and then on the top, holds the standard-cell power to its bound (`make standard-cell-power`), and runs the project's own checks |
| `make release` | the same with the release bars, which compare the figures with `runs/signoff.csv` |
| `make signoff-own` | the own checks: Vt mix, scan shift through every chain, four-state reset simulation, flat timing across the hierarchy, clock skew, each with the refusal of a bad input, and the refusals of the Vt recovery stage, the final timing, the timing views, the bump feeds and the change check of a metal-only fix, and the patch loader against a model of its close rules with a refusal for each case |
| `make bench-faults` | applies each loader fault in `tb/faults` to a copy of the RTL and expects the testbench run named in its first line to fail with the line given there |
| `make path-classes` | the worst setup slack, failing ends and worst path of each class of path on both placed levels |
| `make power-breakdown`, `make power-activity` | the top's sign-off power split by level, unit, SRAM and clock tree, and the workload's activity from a copy of the bench |
| `make power-compare` | the same breakdown beside another release's sign-off runs, scaled to this clock (`BASE_SIGNOFF`, `BASE_PERIOD`) |
| `make mask-compare` | the committed GDS against an earlier release's, layer by layer |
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
DEFs, runs the sign-off command's lock, design, testbench, coverage and
mutants checks at both levels, simulates the patch loader against a model
of its ready and close rules with its three refusal cases, runs the bench
against the four loader faults, and holds the power breakdown, the power
comparison and the standard-cell bound to their refusal cases. `.ci/run`
calls it on a clean checkout with 8 threads. Each of its 17 steps runs in a
make of its own, with its log in `build/ci`, in three lanes side by side:
the top's sign-off checks, the layout steps, and the other source checks
with the tile's sign-off. A clean run of `b88eaf9` (no HOME, only PATH and
PYTHON_EXE set) passed 17 of 17 steps in 638 s, paced by the top's sign-off
checks; one of `ce4654a` passed in 680 s while a sign-off and two DRC draws
shared the machine.

## Known limits

- Release 2.0 is not released: `make release` has not been run from a
  clean checkout of it, and one own check fails. The top's own registers
  spread over 44.9 ps at SS against the 42 ps that `make check-clocks`
  holds them to. The earliest are the merger's frame counter (16 registers
  in the pixel-port region, 26 ps ahead of the mean arrival), the latest the
  gradient's first row (19 ps after it). Sign-off's port skew, which holds
  the registers on port paths to 5 % of the period, passes at 26.1 ps
  (`runs/speed_4.rst`). The miss stands in `signoff/pending` as
  `check-clocks`.
- With fewer than four `clk` cycles in a `clk_reg` cycle (`clk` slower than
  2.5 ns at 10 ns `clk_reg`), `rst_reg_n` alone may be asserted only while
  no register access is in progress (interface specification, *Resets*).
- The SRAMs have a typical-only Liberty and no layout, so timing through
  their pins, the power figures and the top's IR drop are estimates, and
  the SRAMs are empty cells in the GDS.
- The standard-cell power target is checked by the project's own script
  (`make standard-cell-power`, part of `make signoff`), not by the sign-off
  command, which judges the block power as a goal.
- The tile's broadcast hold budget (30 ps after the mean arrival) rests on
  the top: the top's sign-off times the tiles' pins through the tile's
  Liberty, which holds that budget, and flat timing checks the whole path.
  A top that drove the broadcast from a register without repeaters beside a
  tile could break it.
- The tap units' logic, sized up for 841 ps, is the largest part of the
  power over release 1.3 scaled to the new clock (about 0.2 mW a tile,
  `runs/power_compare_1.txt`). Synthesis and repair options that trade speed
  for power were tried and came out worse (`runs/power_3.rst`).
- The patch loader's write register still carries the largest group of the
  top's hold buffers. Its gate can't be fed from higher up the tree without
  failing setup from `pw_valid` to its enable (`runs/power_3.rst`).
- The clock tree's buffer count moves by a few hundred from one placement
  to the next. The leaf cluster limit of 30 was chosen by trials on one
  placement.
- Sign-off's DRC judges a sample of the top's windows (226 of 1,128). Two
  more draws on the 2.0 layout are in `runs/review_draws_2.rst`.
- The hand-off SDCs hold the port budgets as numbers of one layout and
  corner, and only OpenSTA has read them (`make trial-sdc`).
- OpenSTA drops the rising arc of the kit's clock gates wherever case
  analysis holds `SE` or `ENA` at 1. The flow's OpenSTA sessions read the
  kit's SEQ cells from a copy without the condition that causes it, as
  sign-off does, and a chip that times the hand-off SDCs in OpenSTA must
  read the same copy (integration notes, Constraints).
- Mutants that survive the draws are argued one by one in `tb/README.rst`,
  those of seeds 2 and 3 on the 2.0 RTL among them (`runs/review_draws_2.rst`).
  The steering square's survivor of the default draw changes steering
  records but no pixel of any case, and stays a listed survivor.
- Two cases of the ownership rule (a closing word that waits for its
  bank's reads, and a word for the just-closed half taken at the close
  edge) are made only by `make check-loader-close`, not by the locked
  bench.
- The bench covers some findings of the frame-end review only in part
  (design review, DR-19 to DR-31). Each timed access is tried at one phase
  of the two clocks, and bits 0 to 2 of `STATUS` are not tied to the access
  edge.
