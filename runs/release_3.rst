Release 1.2
===========

``make release THREADS=8`` ran on a clean clone of commit ``f39267b`` with
an empty build folder and the locked limits beside it. It rebuilt both
levels from the RTL, the tile views, the 1.1 top, its hand-off, the ECO on
the rebuilt top and the ECO's hand-off, ran ``signoff run --release`` on the
tile, then on the 1.1 top and the ECO side by side, and ran the own checks
of both tops. It took 6,690 s (112 minutes), on a machine shared with a CI
run and a sign-off run for part of it. The lines that decide::

    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS stsr_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults
    PASS  rebuilt      2 of 2 items passed, 0 s
    PASS  lock         2 of 2 items passed, 0 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       1 of 1 items passed, 108 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS stsr_top: 32 passed; not applicable: frozen, antenna
    SIGNOFF FAIL stsr_top_eco (not signed off): 28 passed; failed: gatesim, size, equiv, goals, record; not applicable: antenna
    14 passed, 0 failed
    16 passed, 0 failed

The tile and the 1.1 top gave the figures of their record (the top's final
DEF is byte-identical to that of 1.1). The own checks passed 14 of 14 on the
1.1 top and 16 of 16 on the ECO'd top, the ECO change check and its refusal
included.

The ECO's run failed three checks for one cause: a clean build had made
the ECO's layout without the patched RTL's netlist, which its equiv, size
and gate simulation read as ``files.synth`` (``error run: files.synth:
there is no file build/eco/synth/stsr_top.v``). The earlier builds had it
from ``make eco-synth``. Commit ``b3dcd8b`` makes ``make eco`` build it. Its
record check had no rows yet, and its goals failed as listed in
``signoff/pending``.

In the same clone, fast-forwarded to ``b3dcd8b`` for the fix and then to
``caf1174`` for the ECO's record (the two commits change the ECO's build
dependency and ``runs/signoff.csv`` only, and no built file of the release
run depends on either), ``make signoff-eco SIGNOFF_FLAGS=--release
THREADS=8`` built the patched RTL's netlist, found every other file up to
date, and signed the ECO off again at the release bars in 2,627 s::

    PASS  lock         1 of 1 items passed, 1 s
    PASS  rebuilt      14 of 14 items passed, 1 s
    PASS  frozen       14 of 14 items passed, 217 s
    PASS  levels       1 of 1 items passed, 0 s
    FAIL  goals        5 of 7 items passed, 0 s
            fail cells_added: 1 (at most 0) [open: tool: ...]
            fail cells_removed: 1 (at most 0) [open: tool: ...]
    PASS  faults       1 of 1 items passed, 140 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL stsr_top_eco (not signed off): 32 passed; failed: goals; not applicable: antenna

Every check of the ECO passed but the two goals that ``signoff/pending``
lists as tool rows: the frozen figures count the spare flop renamed to the
patched RTL's register as one cell added and one removed, while the frozen
``base_layers`` item finds the same cells in the same places, and the ECO
change check (``make eco-changes``, in the ECO's own checks that passed)
counts 0 added, 0 removed and 1 renamed. The release bars allow nothing
open, so the ECO's configuration is not signed off at them. The hand-off
files of release 1.2 (fourteen files under six ``[[rebuilt]]`` entries)
equalled the ones that the clean build made, the compressed GDS included.

Not judged by the release: antenna rules, which the kit does not have, and
DRC outside the windows that the deck samples.
