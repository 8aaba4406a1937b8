Power recovery of release 1.3
=============================

Release 1.3 lays out both levels again from an RTL that clocks fewer
registers for nothing. The sign-off power check of the new top (TT, mode
``func``, the ``workload`` run over the whole run, as in release 1.2.1)
gives 118.57 mW against 135.37 mW, and the standard-cell power, which is
that less the six SRAMs' Liberty power and their ``macro_mw``, is 94.07 mW
against 102.07 mW. Both targets are met:

==========================================  ========  ========  ========
figure                                      bound     1.2.1     1.3
==========================================  ========  ========  ========
block power (``power_mw`` of ``stsr_top``)  121.8     135.37    118.57
standard-cell power                         97.0      102.07    94.07
one tile                                    -         5.079     4.794
SRAMs, Liberty                              -         18.299    9.501
SRAMs, ``macro_mw``                         -         15.000    15.000
top's own cells                             -         20.798    17.371
==========================================  ========  ========  ========

The figures come from the first full sign-off runs of the 1.3 layouts
(``signoff_tile_13a`` and ``signoff_top_13a`` in ``runs.csv``), whose only
failures were the record of 1.2.1's figures, the tile's verdict that the
top reads, and the DR-10 fault patch, which no longer applied to the new
merger and was rebased. The recorded runs on the same layouts gave the
same power. The split comes from ``make power-breakdown`` on those runs,
with the classes of ``runs/power_1.rst``. The 1.2.1 column of every table
below is that record's.

Changes
-------

Seven RTL changes were kept, each planned in the specification's section
*Power* and each with a run of the twelve bench runs passing. The tile's
three changes were measured one by one by the sign-off power check of a
tile layout (the tile's own configuration, ``--only power``), and the
top's by the final run alone. Where one part of the breakdown serves
several changes, the change is named once.

======================================  ===============================  ========  ========
change                                  part                             1.2.1     1.3
======================================  ===============================  ========  ========
SRAM bank gates                         SRAM clock pins, Liberty         17.152    8.343
                                        SRAM Liberty, all                18.299    9.501
steering stage gates                    steering register clock pins     3.183     1.976
                                        steering logic                   2.500     2.547
gradient half-sum gates                 gradient register clock pins     1.607     1.128
                                        gradient logic                   3.233     3.214
load-only gates at the top              register file clock pins         0.271     0.006
                                        read sequencer clock pins        0.314     0.160
                                        merger clock pins                0.331     0.130
                                        broadcaster clock pins           1.246     1.131
(all top changes)                       top clock buffers                4.038     2.658
                                        top clock gates                  0.044     0.277
                                        top scan and test                0.161     0.266
tile divider gates (one tile)           divider logic                    0.119     0.114
                                        divider clock pins               0.156     0.070
tile pixel input gates (one tile)       input register logic             0.222     0.198
                                        input register clock pins        0.267     0.159
tile steering record gates (one tile)   steering record logic            0.010     0.009
                                        steering record clock pins       0.078     0.010
(all tile changes, one tile)            tile clock buffers               0.659     0.599
                                        tile clock gates                 0.008     0.046
======================================  ===============================  ========  ========

The tile's power after each change, from its own sign-off power check:

================================================  ========  ==========  ================
tile layout                                       mW        step        step x 16 tiles
================================================  ========  ==========  ================
release 1.2.1                                     5.0794
divisor and step registers on their own gates     5.0188    -0.0606     -0.97
pixel input registers gated by the lane           4.8953    -0.1235     -1.98
shadow and active records on load-only gates      4.7937    -0.1016     -1.63
================================================  ========  ==========  ================

The divider saved about half of what the plan expected (0.061 against
0.11 mW a tile). The two new gates cost 0.006 mW, and the tile's trial
layouts moved other cells too. The top's changes together took its own
cells from 20.80 to 17.37 mW, and the SRAM gates took 8.80 mW off the
Liberty figure, which is what the plan expected.

Costs
-----

The new gates cost power of their own (top clock gates 0.044 to 0.277 mW,
tile 0.008 to 0.046 mW), and more skew between gated branches cost hold
buffers. The top's final netlist holds 6,661 hold buffers against 3,260 in
1.2.1, and the tile 385 against 369. The breakdown charges them to the
units that they feed, so they sit inside the figures above. Scan and test
at the top, which is mostly hold buffers on scan paths, rose from 0.161 to
0.266 mW. The top's clock tree has 388 buffers against 479.

Leakage at TT (``make check-vt``, cells of both levels, SRAMs left out)
rose from 88.0 to 101.8 uW. Vt recovery left more LVT cells in the tile
(16.1 % against 14.8 %) and more SLVT cells at the top (2.4 % against
1.6 %). The mix still holds at both levels: the tile has 0 % SLVT and
83.9 % RVT, the top 2.4 % SLVT and 84.4 % RVT.

Changes that did not pay
------------------------

* A power-recovery pass of the layout tool (``repair_timing
  -recover_power 100``) at placement on the 1.2.1 tile changed the tile's
  estimated workload power by 0.01 mW.
* The same pass on the routed 1.3 tile, in a round of the ECO stage, resized
  675 cells (140 down, 438 to another threshold) and left the workload
  estimate at 4.83 mW, as before. The estimate is the layout tool's power
  report at TT with the pin activity of the tile's sign-off run and the
  routed parasitics (``scripts/power_estimate.tcl``, run by hand in a
  layout session). It reads 5.12 mW on the 1.2.1 tile, whose sign-off
  figure is 5.079 mW. The trials ran an earlier copy of that script; the
  committed one gives the same 5.12 mW on the 1.2.1 tile and stops on an
  activity file from which it reads nothing.
* Leaf clusters of up to 64 registers in the tile's clock tree (in place of
  the tree builder's default) took the 1.2.1 tile's clock power from 0.705
  to 0.663 mW in the estimate at clock-tree synthesis, but the routed tile
  came out at 5.14 mW against 5.12 mW, and the tree's latency rose from 165
  to 195 ps. The same setting at the 1.2.1 top took its clock power from
  4.31 to 4.09 mW at clock-tree synthesis. Neither was kept.
* Fewer pipeline stages in the tap units were not tried (specification,
  *Power*).

Timing
------

Both levels closed in the first layout of the 1.3 RTL. Sign-off gives the
tile +8.3 ps of setup at SS and +8.8 ps of hold at FF, and the top +14.1 ps
and +11.9 ps (1.2.1: tile +9.1 and +9.7 ps, top +15.6 and +9.1 ps). Flat
timing over the top with all sixteen tiles gives +5.1 ps of setup at SS
and +8.8 ps of hold at FF in ``func``.

Hand-off
--------

``make handoff-update`` copied the views of the new layouts over those of
1.2.1. The abstract (``stsr_top.lef``) and the pin-order file came out
byte-identical to those of 1.2.1, so its outline, signal pins, supply pins
and obstructions are unchanged and the chip's floorplan need not change.
The GDS, both timing models, the four plain SDCs (new port budgets), the
netlists and SPEF of both levels and the Vt report changed. The recorded
top sign-off proved all fourteen committed files equal to the build
(``rebuilt``, 14 of 14).

Final breakdown
---------------

Whole top (mW):

=========================  =======  ==========  ==========  =========  =======
part                       mW       % of total  internal %  switch. %  leak. %
=========================  =======  ==========  ==========  =========  =======
16 tiles                   76.700   64.7        60.7        39.2       0.1
6 SRAMs, Liberty           9.501    8.0         87.9        3.9        8.1
6 SRAMs, macro_mw          15.000   12.7        -           -          -
top logic by unit          9.778    8.2         33.5        66.2       0.3
top clock tree             7.593    6.4         78.1        21.9       0.0
sum                        118.572  100.0
=========================  =======  ==========  ==========  =========  =======

Top level by unit:

===================  ======  ==========  ==========  ====  ====  ====  ========
unit                 mW      % of top    % of total  int.  sw.   leak  reg. clk
===================  ======  ==========  ==========  ====  ====  ====  ========
gradient             3.214   18.5        2.7         37.0  62.6  0.3   1.128
steering             2.547   14.7        2.1         42.1  57.5  0.4   1.976
broadcast repeaters  2.325   13.4        2.0         13.6  86.4  0.0
broadcaster          0.960   5.5         0.8         34.8  65.1  0.1   1.131
scan and test        0.266   1.5         0.2         74.6  25.2  0.2
patch loader         0.194   1.1         0.2         38.0  61.8  0.3   0.114
read sequencer       0.154   0.9         0.1         36.6  63.3  0.1   0.160
merger               0.117   0.7         0.1         33.7  65.5  0.8   0.130
register file        0.000   0.0         0.0         5.3   5.8   88.9  0.006
register front end   0.000   0.0         0.0         2.5   8.4   89.1  0.009
resets, spares, ties 0.000   0.0         0.0
clock buffers        2.658   15.3        2.2         42.5  57.5  0.1
clock gates          0.277   1.6         0.2         51.4  48.3  0.2
register clock pins  4.659   26.8        3.9         100   0     0
sum                  17.371  100.0       14.7
===================  ======  ==========  ==========  ====  ====  ====  ========

One tile by unit:

===================  =====  ======  ==========  ==========  ====  ====  ====  ========
unit                 mW     x16 mW  % of tile   % of total  int.  sw.   leak  reg. clk
===================  =====  ======  ==========  ==========  ====  ====  ====  ========
tap unit 0           0.428  6.842   8.9         5.8         37.2  62.7  0.1   0.189
tap unit 1           0.373  5.971   7.8         5.0         38.4  61.5  0.1   0.195
tap unit 3           0.369  5.909   7.7         5.0         38.3  61.6  0.1   0.194
tap unit 2           0.365  5.842   7.6         4.9         37.4  62.5  0.1   0.197
tap unit 4           0.299  4.788   6.2         4.0         39.8  60.1  0.1   0.187
accumulator          0.242  3.869   5.0         3.3         39.7  60.2  0.1   0.177
input register       0.198  3.174   4.1         2.7         71.2  28.7  0.1   0.159
row terms            0.149  2.379   3.1         2.0         44.2  55.6  0.2   0.193
divider              0.114  1.820   2.4         1.5         44.3  55.5  0.2   0.070
steering record      0.009  0.143   0.2         0.1         48.9  50.8  0.3   0.010
scan and test        0.005  0.080   0.1         0.1         70.3  29.3  0.4
row control          0.002  0.035   0.0         0.0         33.0  66.7  0.3   0.026
clock buffers        0.599  9.578   12.5        8.1         39.0  60.9  0.0
clock gates          0.046  0.740   1.0         0.6         45.2  54.7  0.1
register clock pins  1.596  25.528  33.3        21.5        100   0     0
sum                  4.794  76.700  100.0       64.7
===================  =====  ======  ==========  ==========  ====  ====  ====  ========

Clock tree:

=====================  ======  ========  ========  ==========
part                   top     one tile  16 tiles  % of total
=====================  ======  ========  ========  ==========
clock buffers          2.658   0.599     9.578     10.3
clock gates            0.277   0.046     0.740     0.9
register clock pins    4.659   1.596     25.528    25.5
sum                    7.593   2.240     35.846    36.6
=====================  ======  ========  ========  ==========

Of the clocked registers of both levels with all sixteen tiles, 23,790 of
28,210 (84.3 %) now sit behind a gate that is off in some cycles (1.2.1:
22,125 of 28,209). At the top the gated registers see 27 % of the clock's
edges (1.2.1: 49 %), and in the tile 79 % (1.2.1: 96 %). The SRAM gates are
open 78.5 % (frame 0 banks) and 33.7 % (frames 1 and 2) of the cycles,
which is their reads and writes.

What was not measured
---------------------

* As in 1.2.1, the SRAM figures are the fakeram Liberty and a constant
  estimate. The 8.80 mW that the SRAM gates save is what that Liberty
  charges for idle clock edges, an estimate of what a real macro would
  save, and the standard-cell target is met without it.
* All sixteen tiles count with tile 0's activity. Each lane reads other
  pixels, so the pixel gates are open in other registers of other tiles,
  but in each tile five of twelve.
* The top's changes were not measured one by one. Their expected savings
  (specification, *Power*) add up to 2.61 mW, and the top's own cells fell
  by 3.43 mW, clock buffers included.
* Glitches, other corners, idle and standby power were not measured.
