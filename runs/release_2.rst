Release 1.1
===========

``make release THREADS=8`` ran on a clean clone of commit c609e7b with an
empty build folder and the locked limits beside it. It rebuilt both levels
from the RTL, built the tile views and the hand-off (the four plain SDCs
included), ran ``signoff run --release`` on the tile and then the top, and
ran the project's own checks. It took 79 minutes, on a
machine shared with a CI run for part of it. The last lines of its log::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS stsr_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      9 of 9 items passed, 0 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       1 of 1 items passed, 77 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS stsr_top: 32 passed; not applicable: frozen, antenna
    12 passed, 0 failed

Every figure equals the one recorded from the clean build of 55b1f47
(``runs/signoff_3.rst``), since the layout flow is deterministic at a
fixed thread count:

==============================  ==============  ==============
figure                          stsr_tile       stsr_top
==============================  ==============  ==============
setup slack, SS                 +9.1 ps         +15.6 ps
hold slack, FF                  +9.7 ps         +9.1 ps
power                           5.08 mW         135.4 mW
timed endpoints                 5,008           40,560
wire length                     32,083 um       485,092 um
==============================  ==============  ==============

The committed tile views and the nine committed hand-off files (abstract,
two models, pin-order file, Vt report and four SDCs) equalled the ones that
the run built. The flat timing, scan shift, reset, Vt and clock checks
passed, and each refused its bad input. Not judged by the release:
antenna rules, which the kit does not have, and DRC outside the 226 of the
top's 1,128 windows that the deck ran on (two more draws on the same
layout are in *Further draws of DRC windows and mutants*).
