Release 1.0
===========

``make release THREADS=8`` ran on a clean clone of commit b87b9fa with an
empty build folder and the locked limits beside it. It rebuilt both levels
from the RTL, built the tile views and the hand-off, ran ``signoff run
--release`` on the tile and then the top, and ran the project's own checks.
It took 77 minutes. The last lines of its log::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS stsr_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults
    PASS  rebuilt      5 of 5 items passed, 0 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       1 of 1 items passed, 59 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS stsr_top: 32 passed; not applicable: frozen, antenna
    12 passed, 0 failed

Every figure equals the one recorded from the clean build of 8011892
(``runs/signoff_2.rst``), since the layout flow is deterministic:

==============================  ==============  ==============
figure                          stsr_tile       stsr_top
==============================  ==============  ==============
setup slack, SS                 +9.1 ps         +12.3 ps
hold slack, FF                  +9.7 ps         +9.4 ps
power                           5.08 mW         135.8 mW
timed endpoints                 5,008           40,560
wire length                     32,083 um       490,120 um
==============================  ==============  ==============

The committed tile views and hand-off views equalled the ones that the run
built. The flat timing, scan shift, reset, Vt and clock checks passed, and
each refused its bad input. Not judged by the release: antenna rules,
which the kit does not have, and DRC outside the 226 of the top's 1,128
windows that the deck ran on.
