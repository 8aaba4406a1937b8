Sign-off of both levels for release 1.1
=======================================

``make signoff THREADS=8`` ran on a clean clone of commit ``55b1f47`` with
an empty build folder and the locked limits beside it. It rebuilt both
levels from synthesis (fixed west pins, spare cells, ``test_mode`` free in
the top's layout), built the hand-off with the four plain SDCs, recorded
the figures in ``runs/signoff.csv`` and ran the project's own checks::

    SIGNOFF PASS stsr_tile: 28 passed; not applicable: frozen, macros, antenna, levels, faults, record
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      9 of 9 items passed, 0 s
    PASS  drc          3 of 3 items passed, 1571 s
    PASS  routing      6 of 6 items passed, 2673 s
    SIGNOFF PASS stsr_top: 31 passed; not applicable: frozen, antenna, record
    12 passed, 0 failed

The ``rebuilt`` check compared the committed LEF, both models, the
pin-order file, the Vt report and the four SDCs with the ones built, and
the ``min_period`` item of the top's slack reads the tile's clock pin at
SS with 5.0 ps to spare, the figure that the raised model period now
carries. The tile's layout and views are those of release 1.0.

=====================================  ==============  ==============
figure                                 signoff_top_3   signoff_top_5
                                       (release 1.0)   (release 1.1)
=====================================  ==============  ==============
setup, SS (top)                        +12.3 ps        +15.6 ps
hold, FF (top)                         +9.4 ps         +9.1 ps
shift setup, SS (top)                  +181.9 ps       +184.2 ps
static drop VDD / VSS (top)            1.56 / 1.45 %   1.66 / 1.53 %
setup, hold (tile)                     +9.1, +9.7 ps   +9.1, +9.7 ps
placed cells (top)                     50,028          47,317
top utilization                        49.4 %          49.2 %
power (top, all levels)                135.8 mW        135.4 mW
DRC markers judged (226 windows)       0               0
=====================================  ==============  ==============

The top has 2,711 fewer cells with the 560 spares in it. Counted by
instance name in the two final netlists, the hold buffers fell from 6,298
to 3,260 and the clock tree's leaf buffers from 512 to 410, while the
other kinds stayed within a few cells. Which change saved the hold
buffers (the ``clk`` pin moved from y = 123.4 to 100.8 um, the register
port next to the front end, ``test_mode`` free in repair) was not traced.
The worst hold path at FF is now
``u_loader.word_data[31]`` to the write data of a frame 2 SRAM (+9.1 ps).
The worst drop moved to the clock buffer of the frame 0 bank 0 SRAM on the
north edge (11.6 mV on VDD).

The own checks on the same layout: flat timing across both levels (func
setup +5.0 ps at SS and hold +9.4 ps at FF; shift setup +166.3 ps and hold
+9.4 ps), scan shift through all 20 chains, the four-state reset
simulation, the Vt mix (tile RVT 85.2 % SLVT 0 %, top RVT 84.6 % SLVT
1.6 %) and clock skew (the tiles' clock pins spread 16.3 ps at SS, the
top's registers 32.5 ps, against 47 ps). Each refused its bad input.
