Release 1.2.1
=============

The release ran twice from clean clones, each with an empty build folder
and the locked limits beside it (``signoff lock`` passed in each clone
first). ``make release THREADS=8`` rebuilds both levels from the RTL, the
tile views, the 1.1 top and its hand-off, the ECO on the rebuilt top and
the ECO's hand-off, runs ``signoff run --release`` on the tile, then on the
1.1 top and the ECO side by side, and runs the own checks of both tops.

Second run, commit 099077a
--------------------------

On commit ``099077a``, alone on the machine, the whole command passed in
one go in 114 minutes. The lines that decide::

    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS stsr_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults
    PASS  rebuilt      2 of 2 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       1 of 1 items passed, 125 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS stsr_top: 32 passed; not applicable: frozen, antenna
    PASS  rebuilt      15 of 15 items passed, 1 s
    PASS  frozen       14 of 14 items passed, 263 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       1 of 1 items passed, 150 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS stsr_top_eco: 33 passed; not applicable: antenna
    14 passed, 0 failed
    16 passed, 0 failed

Commit ``099077a`` differs from ``383cf62`` below only in run records and
the power breakdown script, which the release does not run.
The final DEFs and GDS of all three layouts are byte-identical to those of
the first run.

First run, commit 383cf62
-------------------------

The first run took 112 minutes, on a machine shared with the recorded ECO
sign-off of ``runs/eco_2.rst`` and the release 1.1 rebuild of
``runs/release_4.rst``.
The lines that decide::

    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  lock         2 of 2 items passed, 1 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS stsr_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults
    PASS  rebuilt      2 of 2 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       1 of 1 items passed, 144 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS stsr_top: 32 passed; not applicable: frozen, antenna
    14 passed, 0 failed
    16 passed, 0 failed

The ECO's sign-off in that run was stopped by the machine's out-of-memory
killer after eight checks had passed (exit status 137), when three
sign-off runs shared its 47 GB (this run's two and the recorded ECO
sign-off of ``runs/eco_2.rst``); each takes up to 14 GB.
Everything it reads had been built, so the same command ran again in the
same clone, alone with the own checks of the run::

    nice signoff run signoff/stsr_top_eco.toml --release -j 8 --out build/signoff/stsr_top_eco

    PASS  lock         1 of 1 items passed, 1 s
    PASS  rebuilt      15 of 15 items passed, 1 s
    PASS  frozen       14 of 14 items passed, 288 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       1 of 1 items passed, 143 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS stsr_top_eco: 33 passed; not applicable: antenna

It took 45 minutes. ``signoff/pending`` is empty.

The final DEFs of the tile and the 1.1 top are byte-identical to those of
the release 1.1 build, and the ECO's final DEF and GDS to those of the
project build that the recorded sign-off of ``runs/eco_2.rst`` judged. All
15 committed hand-off files equalled the ones that the run built, the
register map included. Every figure equalled the record:

==============================  ==============  ==============  ==============
figure                          stsr_tile       stsr_top        stsr_top_eco
==============================  ==============  ==============  ==============
setup slack, SS                 +9.1 ps         +15.6 ps        +15.6 ps
hold slack, FF                  +9.7 ps         +9.1 ps         +9.1 ps
power                           5.08 mW         135.4 mW        135.4 mW
timed endpoints                 5,008           40,560          40,564
cells added, removed, resized                                   0, 0, 0
nets rerouted                                                   24 (at most 24)
==============================  ==============  ==============  ==============

Not judged by the release: antenna rules, which the kit does not have, and
DRC outside the sampled windows. The mutants of the three configurations
ran in their default draws only; the ECO's draws at seeds 3 and 6 are in
``runs/eco_draws_1.rst``.
