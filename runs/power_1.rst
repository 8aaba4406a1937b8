Power breakdown of release 1.2
==============================

This record splits the 135.37 mW that the release 1.2 sign-off gives the
ECO'd top into its parts: the sixteen tiles and their units, the top's own
units, the SRAMs and the clock tree of each level. It changes nothing in the
design. It is meant as the starting point of a power-recovery job, so it
ends with a ranked list of targets.

How sign-off computes power
---------------------------

The power check of the sign-off command runs the workload (``+test=workload``
of ``tb/stsr_tb.sv``) on the final netlist in a simulation without cell
delays, with ``clk`` at 0.941 ns and ``clk_reg`` at 10 ns, and annotates the
toggle rate and duty of every pin (100 % of 182,165 pins at the top). It then
computes each instance's internal, switching and leakage power in OpenROAD at
the typical corner (TT, 0.7 V, 25 C) in mode ``func``, with the parasitics
extracted from the final layout. Glitches are not counted, because the
simulation has no delays. The power window is the whole run, 27,093 ns or
28,792 ``clk`` cycles, reset and start-up included.

Two parts of the total do not come from the top's own netlist:

* Each tile is a macro at the top and counts with the 5.0794 mW of its own
  sign-off run. That run takes the activity of tile 0 (``dut.tiles[0].u_tile``)
  in the same workload, and all sixteen copies count with it.
* Each SRAM counts with what its fakeram Liberty gives plus 2.5 mW from
  ``power.macro_mw`` in the top's locked limits, a constant estimate.

So the report's ``internal_``, ``switching_`` and ``leakage_power_mw``
(29.19, 9.12 and 0.79 mW) cover the top's own cells and the SRAM Liberty
alone, 39.10 mW. The other 96.27 mW are 16 x 5.0794 mW of tiles and
6 x 2.5 mW of SRAM estimate.

Runs
----

==============  ===============================================================
run             what it gave
==============  ===============================================================
signoff-top     sign-off power check of ``stsr_top_eco`` in the release run
                recorded in *Release 1.2* (1,719 s): ``report.json`` and
                ``power/instances.tsv``, every top-level figure below
signoff-tile    the tile's sign-off power check in the same release run
                (254 s): every tile figure below
clock-pins      ``scripts/clock_pin_power.tcl`` in OpenROAD on each run's own
                database, parasitics and pin activity (110 s top, 31 s tile):
                the register clock pin power
monitor         ``make power-activity``, the workload in the simulator with
                ``tb/activity_monitor.sv`` in a copy of the bench, seed 1:
                cycle counts of the tiles, broadcast and SRAMs
==============  ===============================================================

The tables come from

.. code-block:: text

   make power-breakdown SIGNOFF_RUNS=<release 1.2 build>/signoff THREADS=4
   make power-activity

which runs ``scripts/power_breakdown.py`` on both sign-off folders and writes
``build/power/breakdown.txt``.

The script charges every instance with power to one class. Registers and
clock gates carry their RTL names, so they go by name (``u_steering.*`` is
the steering unit, ``units[2].u_tap.*`` tap unit 2 of the tile). The cells
that synthesis and repair named (``_123_``, ``rebuffer*``, ``hold*`` and so
on, 37,875 at the top and 7,911 in the tile) go to the unit whose registers
and pins they feed, followed through other such cells. A cell that feeds a
tile's ``bc_*`` pins is a broadcast repeater, a cell that feeds only scan
inputs is scan and test, and a cell in front of an SRAM goes by what drives
it. At the top 790 such cells (0.341 mW) feed more than one unit and went to
the majority; in the tile 410 (0.163 mW). The register clock pins are then
moved out of each unit into the clock tree: clock-pins recomputes each
register with its clock pin stopped, and the difference is the clock pin's
internal power.

Whole top
---------

=========================  =======  ==========  ==========  =========  =======
part                       mW       % of total  internal %  switch. %  leak. %
=========================  =======  ==========  ==========  =========  =======
16 tiles                   81.270   60.0        61.3        38.7       0.0
6 SRAMs, Liberty           18.299   13.5        93.8        2.0        4.2
6 SRAMs, macro_mw          15.000   11.1        -           -          -
top logic by unit          9.635    7.1         32.8        67.0       0.2
top clock tree             11.163   8.2         79.4        20.6       0.0
sum                        135.368  100.0
=========================  =======  ==========  ==========  =========  =======

The clock tree at each level holds its clock buffers, its clock gates and the
internal power at its registers' clock pins. Over both levels it takes
51.15 mW, 37.8 % of the total.

Top level by unit
-----------------

The last column is the register clock pin power of the unit, which the unit's
row leaves out and the clock tree rows count.

===================  ======  ==========  ==========  ====  ====  ====  ========
unit                 mW      % of top    % of total  int.  sw.   leak  reg. clk
===================  ======  ==========  ==========  ====  ====  ====  ========
gradient             3.233   15.5        2.4         37.6  62.2  0.2   1.607
steering             2.500   12.0        1.8         41.4  58.2  0.3   3.183
broadcast repeaters  2.410   11.6        1.8         13.4  86.6  0.0
broadcaster          0.927   4.5         0.7         35.6  64.3  0.1   1.246
patch loader         0.161   0.8         0.1         33.9  65.8  0.2   0.114
read sequencer       0.129   0.6         0.1         31.9  68.0  0.1   0.314
merger               0.112   0.5         0.1         34.1  65.5  0.4   0.331
register front end   0.000   0.0         0.0         2.0   6.3   91.8  0.009
register file        0.002   0.0         0.0         13.4  75.5  11.1  0.271
scan and test        0.161   0.8         0.1         76.6  23.1  0.3
spares               0.000   0.0         0.0         0.0   0.2   99.8
resets, tie cells    0.000   0.0         0.0
clock buffers        4.038   19.4        3.0         43.2  56.8  0.1
clock gates          0.044   0.2         0.0         81.7  17.7  0.5
register clock pins  7.081   34.0        5.2         100   0     0
sum                  20.798  100.0       15.4
===================  ======  ==========  ==========  ====  ====  ====  ========

Scan and test is mostly hold buffers on scan paths (1,723 cells). They switch
in functional mode because each scan input follows the output of the register
before it in the chain.

One tile by unit
----------------

===================  =====  ======  ==========  ==========  ====  ====  ====  ========
unit                 mW     x16 mW  % of tile   % of total  int.  sw.   leak  reg. clk
===================  =====  ======  ==========  ==========  ====  ====  ====  ========
tap unit 0           0.439  7.030   8.6         5.2         36.7  63.2  0.1   0.189
tap unit 1           0.371  5.939   7.3         4.4         38.5  61.4  0.1   0.193
tap unit 2           0.362  5.795   7.1         4.3         37.8  62.2  0.1   0.193
tap unit 3           0.363  5.807   7.1         4.3         38.5  61.5  0.1   0.191
tap unit 4           0.305  4.885   6.0         3.6         39.1  60.8  0.1   0.184
accumulator          0.245  3.915   4.8         2.9         40.7  59.2  0.1   0.176
input register       0.222  3.551   4.4         2.6         56.4  43.6  0.1   0.267
row terms            0.139  2.222   2.7         1.6         44.3  55.5  0.1   0.180
divider              0.119  1.908   2.3         1.4         38.2  61.7  0.2   0.156
steering record      0.010  0.166   0.2         0.1         30.5  69.2  0.3   0.078
row control          0.002  0.037   0.0         0.0         27.4  72.3  0.3   0.026
scan and test        0.002  0.031   0.0         0.0         72.2  26.9  0.9
clock buffers        0.659  10.545  13.0        7.8         36.2  63.8  0.0
clock gates          0.008  0.122   0.2         0.1         53.6  46.3  0.1
register clock pins  1.832  29.318  36.1        21.7        100   0     0
sum                  5.079  81.270  100.0       60.0
===================  =====  ======  ==========  ==========  ====  ====  ====  ========

The input register holds the broadcast word at the tile edge, the row terms
are the stage that forms the row parts of the quadratic form, and the row
control is the valid, first and last pipeline. Tap unit 0 takes 0.07 mW more
than units 1 to 3 in tile 0's activity. The cause was not looked into.

Clock tree
----------

=====================  ======  ========  ========  ==========
part                   top     one tile  16 tiles  % of total
=====================  ======  ========  ========  ==========
clock buffers          4.038   0.659     10.545    10.8
clock gates            0.044   0.008     0.122     0.1
register clock pins    7.081   1.832     29.318    26.9
sum                    11.163  2.499     39.985    37.8
% of the level         53.7    49.2      49.2
=====================  ======  ========  ========  ==========

A register of the tile takes 1.47 uW at its clock pin (1.832 mW over 1,246
registers), which is 0.69 fJ at each clock edge. The registers by what clocks
them, where the edges column is the clock edges at the pins against those of
a free-running ``clk``:

=========  =====================  =========  =======  ======  ===============  ======
level      clock                  registers  share %  mW      mW, all copies   edges
=========  =====================  =========  =======  ======  ===============  ======
top        ``clk``, free running  1,624      19.5     2.308   2.308            1.0000
top        behind a clock gate    6,573      79.1     4.764   4.764            0.4894
top        ``clk_reg``            76         0.9      0.009   0.009            0.0941
top        not clocked (spares)   39         0.5      0.000   0.000            0
tile       ``clk``, free running  274        22.0     0.394   6.309            1.0000
tile       behind a clock gate    972        78.0     1.438   23.008           0.9591
=========  =====================  =========  =======  ======  ===============  ======

The gates and how long they were open in the power window (rising edges at
``GCLK`` against those at ``CLK``, from signoff-top's and signoff-tile's pin
activity):

=======  =============================================  =====  =========  ======  ======
level    gate                                           gates  registers  open    clk mW
=======  =============================================  =====  =========  ======  ======
top      ``u_steering.u_datapath_gate``                 1      2,308      0.9592  3.149
top      ``u_gradient.u_sum_gate``                      1      984        0.6391  0.992
top      ``u_gradient.u_step_gate``                     1      156        0.6391  0.193
top      ``u_gradient.u_tensor_gate``                   1      89         0.5113  0.071
top      ``u_gradient.u_row_0_gate`` to ``row_3``       4      560        0.3195  0.275
top      ``u_gradient.u_row_4_gate``                    1      141        0.0639  0.015
top      ``u_loader.u_clock_gate``                      1      139        0.1067  0.025
top      ``u_broadcaster.records[*].u_clock_gate``      40     1,240      0.0128  0.027
top      ``u_merger.slots[*].u_clock_gate``             4      648        0.0160  0.018
top      ``u_reg_file.snapshots[*].u_clock_gate``       2      308        0.0001  0.000
tile     ``u_clock_gate``                               1      972        0.9591  1.438
=======  =============================================  =====  =========  ======  ======

The last column is the clock pin power of the registers behind the gates.
The top's free-running registers are mostly in the broadcaster (790, 1.219
mW), the merger (252, 0.314 mW), the read sequencer (240, 0.314 mW) and the
register file (210, 0.271 mW). In the tile they are the input register (176,
0.267 mW), the steering record (64, 0.078 mW), the row control (19) and 15
divider registers.

SRAMs
-----

=============  ======  ======  ==========  ================  =========
bank           read    write   Liberty mW  of it at clk pin  macro_mw
=============  ======  ======  ==========  ================  =========
f0, b0 and b1  0.7669  0.0178  3.113 and   2.859 each        2.5 each
                               3.118
f1, b0 and b1  0.3195  0.0178  3.005 each  2.859 each        2.5 each
f2, b0 and b1  0.3195  0.0178  3.029 each  2.859 each        2.5 each
=============  ======  ======  ==========  ================  =========

The fakeram Liberty charges 1.345 pJ at every edge of ``clk``, whether or not
``ce_in`` is high, and next to nothing for an access. So 17.15 of the SRAMs'
18.30 mW are the clock pin, and in this model the SRAM power does not follow
the reads and writes at all. A real macro's power would follow its accesses.

Workload activity
-----------------

The power window is the whole run (28,792 cycles). The bench's sustained
window runs from the first beat of the first timed group to that of the last
(cycles 1,103 to 28,688 of the monitor's count, 27,585 cycles), so it leaves
out the reset, the 75-cycle prologue and the time before the first patch has
closed.

===============================================  ============  ==========  ==========================================
fraction of ``clk`` cycles                       power window  sustained   measured by
===============================================  ============  ==========  ==========================================
tiles compute (tile datapath gate enabled)       0.9591        0.9999      signoff-tile's GCLK against CLK edges,
                                                                           and the monitor
rows broadcast (``bc_valid`` at the tile)        0.9586        0.9994      duty of tile 0's ``bc_valid`` pin, and
                                                                           the monitor
frame 0 SRAM reads, each bank                    0.7669        0.7982      duty of ``ce_in`` less that of ``we_in``
                                                                           in signoff-top, and the monitor
frame 1 and 2 SRAM reads, each bank              0.3195        0.3332      the same
SRAM writes, each bank                           0.0178        0.0120 to   duty of ``we_in``, and the monitor
                                                               0.0139
===============================================  ============  ==========  ==========================================

The monitor counts, at every rising ``clk`` edge, tile 0's gate enable,
tile 0's ``bc_valid`` and each bank's read and write enable, and checks that
the sixteen tiles' gate enables are equal in every cycle (they were, in all
28,792). Its power-window figures equal those of the sign-off pin activity
to four places. In the sustained window the schedule shows through: frame 0
banks are read in 12 of every 15 cycles and frame 1 and 2 banks in 5, and a
patch is written once for its 6,900 cycles of groups.

Of the clocked registers of both levels with all sixteen tiles, 22,125 of
28,209 (78.4 %) sit behind a clock gate that is off in some cycles (every
gate above was off in some). The gates are found by following the clock nets
from each gate's output through the clock buffers in the final netlist. In
the workload most of those gates are open nearly all the time, so gating
keeps 96 % of the tile's edges and 49 % of the top's gated edges.

Where the power goes
--------------------

Parts of at least 1 mW, the tile's for all sixteen tiles:

====  ==========================================  ======  ==========  =========
rank  part                                        mW      % of total  running %
====  ==========================================  ======  ==========  =========
1     tile register clock pins                    29.318  21.7        21.7
2     SRAM clock pins (Liberty)                   17.152  12.7        34.3
3     SRAM ``macro_mw`` estimate                  15.000  11.1        45.4
4     tile clock buffers                          10.545  7.8         53.2
5     top register clock pins                     7.081   5.2         58.4
6     tile tap units 0 to 4                       29.456  21.8        80.2
7     top clock buffers                           4.038   3.0         83.2
8     tile accumulator                            3.915   2.9         86.1
9     tile input register                         3.551   2.6         88.7
10    top gradient                                3.233   2.4         91.1
11    top steering                                2.500   1.8         92.9
12    top broadcast repeaters                     2.410   1.8         94.7
13    tile row terms                              2.222   1.6         96.3
14    tile divider                                1.908   1.4         97.8
15    SRAM other pins and leakage (Liberty)       1.147   0.8         98.6
====  ==========================================  ======  ==========  =========

The script ranks each tap unit alone (7.030 down to 4.885 mW); they stand
together here.

Candidates for recovery, with the figures behind them:

1. Register clock pins, 36.4 mW over both levels. Clock gating covers 78 %
   of the registers already, but the workload keeps the engine busy, so the
   tile's gate is open 95.9 % of the power window and 99.99 % of the
   sustained window. More gating of the tile will not lower the workload's
   power. Fewer clocked bits in the tap pipeline, or a flop with a cheaper
   clock pin, would. The top's steering gate is also open 95.9 % while it
   clocks 2,308 registers (3.149 mW). The unit takes eight tensors in every
   15-cycle slot, so a stage gated by its own valid bit would keep about 8 of
   15 edges, which bounds that saving near 1.5 mW. The gradient's sum gate
   (984 registers, 0.992 mW) is open 63.9 %.
2. SRAM clock, 17.15 mW in the Liberty model. Gating each bank's clock when
   ``ce_in`` is low would, in this model, remove the clock pin energy of its
   idle cycles, 2.859 mW x (2 x 0.2153 + 4 x 0.6627) = 8.8 mW in the power
   window. What a real macro saves depends on its own power, which neither
   the Liberty nor the 2.5 mW estimate gives.
3. Clock buffers, 14.58 mW (10.545 in the tiles, 4.038 at the top), of
   which 64 % in the tile and 57 % at the top is switching of the clock nets.
4. Tap units, 29.46 mW for sixteen tiles, 61 to 63 % switching. Rows are
   valid 99.9 % of the sustained window, so operand isolation has no idle
   rows to use. Glitches are not in these figures and will add to them.
5. The broadcast, 4.58 mW at the top: 2.410 mW of repeaters (86.6 %
   switching), 0.927 mW of broadcaster logic and 1.246 mW at its registers'
   clock pins.
6. Leakage is 0.83 mW at TT and 25 C, 0.6 % of the total, and 773 uW of it
   is the SRAMs' Liberty. It is no workload target. The standard cells' share
   by threshold:

   ==============  ====  =======  ==========  ==========  ============
   level           Vt    cells    % of cells  leakage uW  % of leakage
   ==============  ====  =======  ==========  ==========  ============
   top             RVT   40,019   84.6        5.0         25.0
   top             LVT   6,554    13.9        8.1         40.1
   top             SLVT  744      1.6         7.1         35.0
   16 tiles        RVT   125,472  85.2        13.9        39.0
   16 tiles        LVT   21,776   14.8        21.8        61.0
   16 tiles        SLVT  0        0.0         0.0         0.0
   ==============  ====  =======  ==========  ==========  ============

7. Hold buffers on scan paths, 0.161 mW at the top and 0.031 mW in the
   tiles, switch with the data in functional mode.

Checks
------

The script's own checks passed::

    check stsr_top clock: 4.0825 mW here, 4.0825 mW reported
    check stsr_top sequential: 8.2430 mW here, 8.2430 mW reported
    check stsr_top combinational: 8.4729 mW here, 8.4729 mW reported
    check stsr_tile clock: 0.6667 mW here, 0.6667 mW reported
    check stsr_tile sequential: 2.2346 mW here, 2.2346 mW reported
    check stsr_tile combinational: 2.1781 mW here, 2.1781 mW reported
    check stsr_tile total: classes 5.0794 mW, report 5.0794 mW
    check stsr_top total: classes 135.3677 mW, report 135.3677 mW
    power breakdown: classes add up at both levels

Every one of the 8,312 top and 1,246 tile registers has the same total
power in clock-pins as in the sign-off table, which the script checks before
it uses the clock pin figures. ``make check-power-breakdown-refuses`` runs
the script on the hand-written case in ``tests/cases/power``, whose top holds
one register of no known unit, and passes only if the script stops with::

    power breakdown: stsr_top: 1 instances with power fall into no class: u_mystery.flag$_DFF_P_ (SDFHx1_ASAP7_75t_R)

The monitor's run passed the bench (``BENCH PASS``, 15.000 cycles a pixel a
tile, latency 19).

Not measured or uncertain
-------------------------

* The power check was not run again. Every figure is from signoff-top and
  signoff-tile of the release run, and their method holds: TT at 25 C, no
  glitches, and the SRAMs as estimates.
* All sixteen tiles count with tile 0's run. Their clock gates agree in
  every cycle, but the data that each lane sees differs, and no other tile's
  power was computed.
* The split of the tool-named cells follows what they feed, so logic between
  two units lands in the receiving one. 790 top cells (0.341 mW) and 410
  tile cells (0.163 mW a tile) had ends in several units and went to the
  majority.
* The top's clock buffers are not split by what they drive (tile clock
  ports, SRAM clocks, registers).
* The SRAM saving under candidate 2 and the steering bound under candidate 1
  are arithmetic on these figures, not runs.
* Idle and standby power, and power at the SS and FF corners, were not
  measured.
