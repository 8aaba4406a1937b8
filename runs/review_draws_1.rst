Further draws of DRC windows and mutants
========================================

Sign-off's DRC judges a sample of the top's 10 um windows (226 of 1,128),
and its mutants are one draw from the RTL. To see more of both, two
more draws ran with other seeds, each in an output folder of its own, beside
the other work of this release.

DRC
---

On the top layout of commit ``ba3e982`` (the layout of release 1.1)::

    signoff run signoff/stsr_top.toml --only drc --seed 2 -j 4 --out build/signoff/drc_s2
    signoff run signoff/stsr_top.toml --only drc --seed 3 -j 4 --out build/signoff/drc_s3

=====  =========  ======================  ========================  =======
seed   windows    markers judged          markers of stock rules    time
=====  =========  ======================  ========================  =======
2      226        0                       96,903                    33 min
3      226        0                       92,557                    32 min
=====  =========  ======================  ========================  =======

Both passed all three items (wires and cells of the GDS against the
database, and the deck's 258 rules). The windows are told apart by the
centre of their active layer: seed 2 shares 133 windows with the default
draw and seed 3 shares 132, so some windows come back in every draw.
Together the three draws judged about 390 different windows, a third of the
die. No marker needed a fix.

Mutants
-------

Mutants are drawn from the RTL, which is frozen (``da0bb96``), so these
draws do not depend on the layout::

    signoff run signoff/stsr_tile.toml --only mutants --seed 2 -j 3 --out build/signoff/mut_stsr_tile_s2
    (and seed 3, and the same for signoff/stsr_top.toml)

=====  =====  ================  ===================  =========================================
level  seed   all               control              survivors
=====  =====  ================  ===================  =========================================
tile   2      29 of 30          20 of 20             7 (divider), 15 (divider)
tile   3      30 of 30          19 of 20             1 (divider), 91 (tile stage valid)
top    2      30 of 30          19 of 20             90 (patch loader), 95 (patch loader)
top    3      30 of 30          18 of 20             5 (patch loader), 94 (tile 11), 95 (tile 7)
=====  =====  ================  ===================  =========================================

Every draw met the bars (85 % and 70 %). Four of the nine survivors could
change a port under legal traffic, and each now fails a run:

* Tile 7 and 1 force one bit of the numerator as the divider loads it.
  The rounded quotient then moves only for a numerator just at or just
  below a rounding edge. Two new ``edges`` patches (frames 0 and 1 flat,
  frame 2 at temporal weight 1, ``SMOOTH`` = 100) give every output one odd
  denominator and every lane one output one below the smallest numerator
  that rounds up, with bits 10:0 all zeros, and one exactly at it, with
  bits 10:0 all ones, so that any one of the dividend's bits 11:0 forced
  in any lane moves a pixel. The case generator asserts this for all 16
  lanes.
* Top 90 keeps the frame start flag from being set by a close. The
  ``frame_size`` case now also writes ``FRAME_SIZE`` just after a frame's
  first word that comes after the close before it.
* Top 5 keeps the close flags of a half from being cleared. In the last
  pass of the ``handover`` run, halves now close by word 127 of frame 2
  bank 0 and bank 1 in turn, so each half closes by another bank than at
  its previous use.

Each new case failed on its mutant applied by hand to a copy of the RTL,
and on the drawn mutant netlist, and passes on the RTL. The other five
change nothing at the ports, and ``tb/README.rst`` gives the argument for
each: the quotient register is shifted full before it is read (tile 15),
the core reset lasts longer than the six stages that ``stage_valid``
tracks (tile 91), no half ever holds all six close flags (top 95 of seed 2),
only tile 0's ``res_valid`` is used (top 94), and lane 7 already has bit 0
set (top 95 of seed 3).

After the new cases, all six draws (default, seed 2 and seed 3 at both
levels) were run again with ``--only bench,mutants``: every bench passed,
and no survivor without an argument remained. Line and branch coverage did
not move (tile 98.4 % and 95.6 %, top 99.7 % and 98.9 %).

Not checked: the case generator's lane assertion was seen to refuse two bad
inputs by hand, and no make target repeats that. The argument for top 94
holds at the ports only. An RTL assertion that the tiles run in step would
catch that mutant, but mutant runs leave assertions out.
