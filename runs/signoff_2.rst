Sign-off of both levels after the grid, scan-port and Vt changes
================================================================

Two full sign-off runs of the top decided this round. The first ran on the
layout of ``top_route_11`` (commit e0e4504: the wider M8 and M9 grid, the
tiles' scan ports on the south edge, no useful skew), against the tile of
the first sign-off. It passed every check, IR drop included::

    PASS  ir           2 of 2 items passed, 2437 s
    PASS  slack        36 of 36 items passed, 1270 s
    SIGNOFF PASS stsr_top: 31 passed; not applicable: frozen, antenna, rebuilt

The second is ``make signoff THREADS=8`` from a clean clone of commit
8011892 with an empty build folder. It rebuilt both levels with Vt recovery,
the ECO's hold round and the committed tile and hand-off views, recorded
the figures in ``runs/signoff.csv``, and ran the project's own checks::

    SIGNOFF PASS stsr_tile: 27 passed; not applicable: lock, frozen, macros, antenna, levels, faults, record
    PASS  rebuilt      5 of 5 items passed, 1 s
    PASS  drc          3 of 3 items passed, 2195 s
    PASS  ir           2 of 2 items passed, 2293 s
    SIGNOFF PASS stsr_top: 30 passed; not applicable: lock, frozen, antenna, record
    12 passed, 0 failed

The clone has no locked limits beside it, so its lock check had nothing to
compare. ``signoff lock`` in the project's own checkout compares them.

=====================================  ==============  ==============  ==============
figure                                 signoff_top_1   signoff_top_2   signoff_top_3
=====================================  ==============  ==============  ==============
setup, SS (top)                        +21.8 ps        +30.4 ps        +12.3 ps
hold, FF (top)                         +8.5 ps         +8.5 ps         +9.4 ps
static drop VDD / VSS (top)            4.12 / 3.75 %   1.51 / 1.54 %   1.56 / 1.45 %
setup, SS (tile)                       +27.3 ps        +27.3 ps        +9.1 ps
hold, FF (tile)                        +9.7 ps         +9.7 ps         +9.7 ps
static drop (tile)                     0.21 %          0.21 %          0.21 %
placed cells (top, tile)               47,031, 9,203   46,803, 9,203   50,028, 9,203
power (top, all levels)                136.3 mW        136.4 mW        135.8 mW
=====================================  ==============  ==============  ==============

The own checks on the same layout: flat timing across both levels (func at
SS setup +5.0 ps, at FF hold +11.0 ps; shift met at both corners), scan
shift through all 20 chains, four-state reset simulation, Vt mix (tile RVT
85.2 % SLVT 0 %, top RVT 85.2 % SLVT 2.5 %) and clock skew (the tiles' clock pins spread 16.5 ps
at SS against the 47 ps limit). Each refused its bad input. In the
project's own checkout ``signoff lock`` gives ``LOCK PASS``.

Setup fell at both levels because Vt recovery gives slack back down to its
margins (5 ps in the tile, 10 ps at the top), and sign-off reads it 4 ps
and 2 ps better than the flow there. Flat timing reads the tile's worst
internal path at +5.0 ps, as the flow does. Top hold is 2.7 ps worse in
sign-off than in the flow (+9.4 against +12.1 ps). DRC ran the deck on
226 of the top's 1,128 windows, as sign-off draws them.
