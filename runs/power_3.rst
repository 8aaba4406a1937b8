Power of release 2.0 at its causes
==================================

The layouts of ``43c003d`` missed both power bounds of release 2.0: 135.48
mW of block power against 134.5 mW, and 109.98 mW of standard cells against
108.5 mW. This record finds where the excess over release 1.3 lies, what
causes it, and what was changed.

Where the excess lies
---------------------

``make power-compare`` splits the sign-off power runs of the ``43c003d``
layouts beside those of the 1.3 layouts (rebuilt from ``5c3b0a5``, power
check alone), with 1.3 scaled to 841 ps at the same energy a cycle. Its
output is committed as ``runs/power_compare_1.txt``.

=======================  =======  =============  ===========
part (mW)                2.0      1.3 at 841 ps  difference
=======================  =======  =============  ===========
16 tiles                 88.360   85.820         +2.541
top logic by unit        11.912   10.941         +0.971
top clock tree           9.704    8.496          +1.208
SRAMs, Liberty           10.505   10.631         -0.126
block                    135.481  130.887        +4.594
=======================  =======  =============  ===========

In the tiles nearly all of it is combinational logic (+0.200 mW a tile),
most of it in the tap units' pixel product (+1.92 mW over the 16 tiles) and
quadratic form (+0.59 mW). Repair sized these cones up for the shorter
period, and the tap units hold 5,467 such cells against 4,914. The tiles'
registers, clock tree and hold buffers each came out slightly under 1.3's
scaled figure. At the top the clock buffers added 1.07 mW (877 tree buffers
against 388, 231 of them behind the steering unit's gates against 119),
and the steering and gradient logic 0.59 and 0.58 mW.

Causes and changes
------------------

Three causes were found and changed. Each change was judged by the
sign-off power check on a trial layout, or by the layout tool's power
report with the sign-off run's pin activity (``scripts/power_estimate.tcl``)
where only the clock tree moved.

**The tile's hold buffers at its broadcast inputs.** The tile took the
broadcast as changing at the mean clock arrival (input delay ``-min 0``), so
repair put 354 hold buffers between its pins and its input registers, 0.115
mW a tile, all switching with the pixels. In the top the broadcast leaves a
register and runs through repeaters, and it reached the tiles' pins at least
62 ps later than their Liberty asked (``bc_phase`` at FF). The tile's
constraints now take the broadcast as changing no earlier than 30 ps after
the mean arrival, in both modes (specification, *Speed grade of release
2.0*). This cause was there in 1.3 as well.

**The tile's clock tree.** With the new budget the first trial took the
tile from 354 to 39 hold buffers but built its tree with 90 buffers instead
of 67, so its power fell only from 5.523 to 5.503 mW. The tree builder's
own leaf clusters change with the placement. Clusters of at most 30
registers built 66 buffers on that placement.

**The top's clock tree.** The builder's own clusters gave 843 and 866 tree
buffers on the two placements of this record. On the second, clusters of
at most 30 registers gave 527. Why one trial of part two built 523 with the
builder's own clusters was not found. Other cluster limits moved the count
both ways, so the limit is given outright and chosen by trial. Built
around the data paths, that tree clocked the patch loader's write register
45 ps ahead of the mean arrival and a few of the broadcast's registers 30
ps ahead, and sign-off's port skew failed (below). The tree is now built
for balance alone, with the loader's gate fed one level up instead of two.
It has 722 buffers, and the final netlist 1,110 hold buffers.

Trials
------

Tile, each from the placement of the row before it unless it says so. The
power is the sign-off power check of the trial layout where a figure has
three decimals, and the layout tool's estimate with the sign-off activity
(which read 5.572 mW on the ``43c003d`` tile) otherwise.

=============================================  ==========  ===========  ============  =============
tile trial                                     power (mW)  tree bufs    hold bufs     kept
=============================================  ==========  ===========  ============  =============
``43c003d``                                    5.523       67           354
repair spends slack on area and power          est. 5.601                             no
placement and repair priced for power          est. 5.621                             no
repair's price of speed lowered                est. 5.683                             no
clusters of 40 within 80 um                    est. 5.684  86                         no
tree built without data paths                  est. 5.620  69                         no
synthesis priced for power                     5.543                                  no
synthesis at high effort                       5.618                                  no
broadcast ``-min 30``                          5.503       90           39            yes
and clusters of 30                             5.426       66           84            yes
and leaf slew of 50 ps instead                 5.431       63           23            no
and tree built without data paths instead      est. 5.563  88           89            no
and no skew on purpose instead                 est. 5.573  90           39            no
=============================================  ==========  ===========  ============  =============

The options of the first three rows and of synthesis belong to the tools
(``tools/README.rst``). Their trials were laid out from placement or from
synthesis, so their placement moved as well.

Top, from its placement to global routing. The first block is on the
placement of the ``43c003d`` flow, the second on the placement with the new
tile views. Setup is the flow's judged slack at SS.

=============================================  ===========  ==========  ===========
top trial                                      tree bufs    hold bufs   setup (ps)
=============================================  ===========  ==========  ===========
``43c003d`` flow                               843          2,443       +20.7
tree built without data paths                  796          2,113       +12.5
clusters of 40 within 80 um                    546          2,193       +17.8
clusters of 64 within 120 um                   863          1,364       +19.6
clusters of 40 within 80 um, without data      736          1,380       +3.9
the same with BUFx4 to BUFx12                  1,004        2,665       +18.9
builder's own clusters                         866          2,457       -27.9
clusters of 40 within 80 um                    805          2,764       +19.6
clusters of 40 within 80 um, without data      733          1,225       +21.2
tree built without data paths                  766          1,411       -4.0
clusters of 30                                 527          1,494       +15.2
=============================================  ===========  ==========  ===========

The layout tool's estimate of the top's own power at global routing fell
from 32.93 to 32.38 mW with clusters of 40 within 80 um on the first
placement. On the second placement the top was synthesized again with the
new tile views, and the estimate then leaves most combinational cells
without the sign-off activity, so it was not used to choose.

What stays
----------

The tap units' logic, sized up for 841 ps, is the largest part of the
excess and stays. Synthesis priced for power or at high effort, and
repair options that trade speed for area or power, all came out worse in
trial layouts. Stage balancing in the tap units was looked at and not
tried. The long stages are the pixel product (20 by 10 bits) and the
quadratic form, their neighbours are the weight table and the temporal
weight product, and moving a register between them adds more flops, whose
clock pins cost more than the sizing saves.

The patch loader's write register (R15) is still clocked after the mean
arrival, and carries the largest group of the top's hold buffers. Its gate
is fed two levels above the register leaves. Fed three levels up, the
write register moved ahead and the hold buffers on the inputs fell from 223
to 16 in one trial and from 445 to 118 in another, but the path from
``pw_valid`` to the gate's enable then failed setup by 42.7 ps at global
routing (and a trial with another tree by 35 ps). The enable has the 400 ps
input budget and the gate's own setup, so the gate can't be clocked much
earlier. It stays at two levels.

Sign-off
--------

The layouts with the broadcast budget, 30-register leaves at both levels
and the top's tree built around the data paths (``a36aa56``) went through
sign-off with every check (``make signoff-tile``, ``make signoff-top``,
``make signoff-own``). The tile gave ``SIGNOFF PASS`` (28 checks, setup
+8.5 ps, hold +10.9 ps, 5.426 mW, 62.6 % utilization in its outline). The
top passed 30 checks, its power goal among them (133.26 mW), and failed
``clocks``::

    fail port_skew/func/SS/clk: 0.04363 ns (at most 0.04205), u_loader.word_closes$_SDFF_PP0_/CLK at 0.3828, mean 0.4264; 66 of 223 port registers

The own clock check failed the same way (the top's registers over 64.7 ps
at SS, the loader's write register the earliest at 376.7 ps). The tree
built for balance alone, with the loader's gate one level up, took the top's
registers to 44.9 ps at SS and its block power to 133.18 mW in a power
check of the trial layout. The remaining spread is 16 registers of the
merger's frame counter in the pixel-port region, clocked 26 ps ahead of the
mean, against the gradient's first row registers 19 ps after it.

=============================  ============  ============  =================
figure                         ``43c003d``   ``a36aa56``   tree for balance
=============================  ============  ============  =================
block power (mW)               135.48        133.26        133.18
tile (mW)                      5.523         5.426         5.426
top tree buffers               843           527           722
top hold buffers               2,443         1,494         1,110
top registers' spread at SS    37.1 ps       64.7 ps       44.9 ps
=============================  ============  ============  =================

The sign-off of the final layouts is in the run record *Release 2.0
layouts through sign-off*.
