Release 1.1 rebuilt from its commit
===================================

Release 1.1 is meant to stay buildable from its own commit. ``make release
THREADS=8`` ran on a clean clone of commit c609e7b with an empty build
folder and the locked limits beside it (``signoff lock`` passed in the
clone first), on a machine shared with sign-off runs of the release 1.2.1
ECO. It rebuilt both levels from the RTL, built the tile views and the
hand-off, ran ``signoff run --release`` on the tile and then the top, and
ran the project's own checks, in 82 minutes. The last lines of its log::

    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS stsr_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults
    PASS  rebuilt      9 of 9 items passed, 1 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       1 of 1 items passed, 60 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS stsr_top: 32 passed; not applicable: frozen, antenna
    12 passed, 0 failed

The final DEFs of both levels are byte-identical to those of the release
run of 1.1 (*Release 1.1*), and every figure of both sign-off reports
equals that run's, but for the seconds that the RTL simulation took:

==============================  ==============  ==============
figure                          stsr_tile       stsr_top
==============================  ==============  ==============
setup slack, SS                 +9.1 ps         +15.6 ps
hold slack, FF                  +9.7 ps         +9.1 ps
power                           5.08 mW         135.4 mW
timed endpoints                 5,008           40,560
wire length                     32,083 um       485,092 um
==============================  ==============  ==============

The nine committed hand-off files of 1.1 and its tile views equalled the
ones that the run built (``rebuilt``), and the figures equalled the
committed record (``record``). Not judged, as in the release run of 1.1:
antenna rules, which the kit does not have, and DRC outside the sampled
windows.
