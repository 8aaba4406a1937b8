Release 1.3
===========

``make release THREADS=8`` ran once, from a clean clone of commit
``f869dc9`` with an empty build folder and the locked files (limits, bench
and bench cases) beside it. It rebuilds both levels from the RTL, the
tile's views and the top's hand-off, runs ``signoff run --release`` on the
tile and then on the top, holds the standard-cell power to its bound
(``make standard-cell-power``) and runs the own checks. A clean CI run of
the same commit shared the machine during the first 21 minutes.

The lines that decide::

    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  lock         3 of 3 items passed, 0 s
    PASS  power        3 of 3 items passed, 438 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS stsr_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults
    PASS  rebuilt      14 of 14 items passed, 1 s
    PASS  lock         3 of 3 items passed, 1 s
    PASS  power        4 of 4 items passed, 1441 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       1 of 1 items passed, 94 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS stsr_top: 32 passed; not applicable: frozen, antenna
    standard-cell power 94.071 mW within the bound of 97.0 mW (power_mw 118.572, 6 SRAMs: Liberty 9.501, macro_mw 15.000)
    16 passed, 0 failed

The top's goals hold the block power (118.57 mW against at most 121.8 mW)
with throughput, latency and die area. ``record`` compares every main
figure with ``runs/signoff.csv``, which the recorded runs of the same
commit wrote, and ``rebuilt`` proves all fourteen committed hand-off files
equal to the ones this build gave. ``signoff/pending`` is empty.

The final DEFs of both levels and the top's GDS are byte-identical to
those of the build in which the layouts were made and recorded, so the
layouts repeat at 8 threads from a clean checkout.

The whole command took 97 minutes and ended with status 0. The own checks
(16 of 16) include the scan shift simulation through all 20 chains, the
four-state reset simulation, flat timing in both modes and corners, the
clock checks and the refusals of every own check, that of the
standard-cell power bound among them.
