Integration notes
=================

``stsr_top`` is a hard block, a 2:1 rectangle of 466.56 by 233.28 um with
its long edge north. It holds the sixteen tiles, the six frame SRAMs and the
logic that all tiles use, and it is placed as one macro. What its ports
do is given in the *STSR up-converter interface*. These notes give what the
chip needs to place, connect, time, test and power it.

From release 1.3 the block is built on new layouts of both levels. Its
pins are those of release 1.1 and its ports act as in release 1.2. The
``frame_done`` bit of ``STATUS``, which release 1.2 added as a change in
metal on spare cells, is now an ordinary register of the register file that
synthesis and the layout flow place with the rest. The figures below are
still those of the layout built from commit ``ba3e982``, which is release
1.1 and the base of 1.2 and 1.2.1, and each table names the report or run
that gave it. The 1.3 layouts will give new figures (@@1.3@@). The
hand-off trials behind the pin, abstract and timing figures are recorded in
the run record *Hand-off views of the top: pin order, abstract and timing
models*. What each release changed for the chip, and the figures that the
metal change of 1.2 moved, are given in the *STSR up-converter releases*.

Floorplan
---------

The width comes from the tiles. They are 47.52 um square and stand in two
rows of eight in the south part of the block, with channels of 9.504 um
between neighbours and 8.64 um between the rows. Eight tiles and seven
channels make 446.69 um, and a margin of 9.936 um on each side gives the
width of 466.56 um. The height is half of that. Tile 0 is at the west end of
the north row, tiles 0 to 7 fill that row from west to east and tiles 8 to
15 the south row, so tiles ``k`` and ``k`` + 8 share column ``k``.

The tiles take the block from 4.32 um to 108 um above its south edge,
which leaves a band of about 125 um for the SRAMs and the top's own logic.
The SRAMs stand in three pairs under the patch pins, frames 2, 1 and 0 from
west to east, so that frame 0 is next to the gradient unit. The output
merger is under the pixel pins.

Placement and pins
------------------

The block is placed unrotated (R0). Its north edge abuts the upstream
motion compensator and the output formatter with no channel between them.
The 400 ps and 470 ps budgets of the patch and pixel ports assume that the
neighbours' port registers sit at that edge, with no repeaters and no
routing channel in the way.

The block has 306 signal pins, each a shape of 0.024 by 0.084 um at the
die edge:

=====  =====  =====  =====================================================  ==================
edge   layer  pins   order, west to east or south to north                  spacing
=====  =====  =====  =====================================================  ==================
north  M5     185    ``pw_valid``, ``pw_ready``, ``pw_frame[0:1]``,         1.08 um
                     ``pw_bank``, ``pw_addr[0:7]``, ``pw_data[0:127]``
                     from x = 25.93 um to 177.13 um, then
                     ``px_data[0:39]`` (pixel 0 first, each pixel LSB
                     first), ``px_valid``, ``px_ready``, ``px_line``,
                     ``px_frame`` from x = 388.81 um to 435.23 um
south  M5     32     for each tile column ``k``: ``scan_in[k]``,            0.864 um
                     ``scan_out[k]``, ``scan_in[k+8]``, ``scan_out[k+8]``,
                     in the channel west of the column (x = 3.90 um for
                     column 0, then every 57.024 um)
west   M4     89     ports of chains 16 to 19, ``scan_en``,                 0.48 um
                     ``test_mode``, ``clk``, ``rst_n``, ``clk_reg``,
                     ``rst_reg_n``, then the register port, from
                     y = 95.05 um to 138.73 um (table below)
=====  =====  =====  =====================================================  ==================

The positions are pin centres. North pins stand on the M5 track nearest to
every 1.08 um step, so neighbouring centres are 1.056 or 1.104 um apart.
``pw_data[k]``, for example, is at position 14 + ``k`` from the west end of
the north edge, within 0.024 um of x = 39.948 + 1.08 ``k`` um. Every pin is
placed by ``constraints/stsr_top.pins.tcl``, so a new layout keeps them all
where they are.

The west pins are grouped by interface, from south to north, with one
empty slot between groups:

==================  ================================================  =================
group               pins, south to north                              y (um)
==================  ================================================  =================
scan chains 16-19   ``scan_in[16]``, ``scan_out[16]``, and so on to   95.05 to 98.41
                    ``scan_out[19]``
scan control        ``scan_en``, ``test_mode``                        99.37, 99.85
clocks and resets   ``clk``, ``rst_n``, ``clk_reg``, ``rst_reg_n``    100.81 to 102.25
register port       ``reg_req``, ``reg_write``, ``reg_addr[0:7]``,    103.21 to 138.73
                    ``reg_wdata[0:31]``, ``reg_ack``,
                    ``reg_rdata[0:31]``
==================  ================================================  =================

The register port stands by the register front end and the register file,
which lie in the west end of the band over the tiles, and it ends below the
halo of the westmost SRAM. ``clk_reg`` and ``rst_reg_n`` are next to it,
since the front end holds their registers and the register reset
synchronizer. ``clk`` and ``rst_n`` stand at the north end of the tile rows,
where the clock tree divides between the tiles and the top's registers.
``scan_en`` and ``test_mode`` reach every scan flop and clock gate in the
block, tiles included, and the top's own chains run through the band over
the tiles. The register port has 4.5 ns each way at 100 MHz, so it can
be fed through the chip's ordinary routing with repeaters.

Against release 1.0 (commit ``b87b9fa``) every west pin moved, since 1.0
left them to the pin placer (``clk`` was at y = 123.42 um, for example,
and the register port spread from 123.4 to 165.5 um with the unread
``reg_wdata[27:31]`` at both ends of the edge). The 185 north and 32 south
pins did not move. The committed pin-order files of the two releases give
every old and new centre.

``handoff/stsr_top.pin_order.txt`` lists every signal pin of the final DEF
with its edge, its position along that edge, its layer and its centre.
``make check-pin-order`` runs the pin constraint on the routed database and
holds the file to the edges, places and order that it sets, and fails on
any pin that the constraint does not fix. On this layout it reports 185
fixed pins on the north edge, 89 on the west edge and 32 on the south
edge. The neighbours place their own pins to match this file.

Signals use M1 to M7. M8 and M9 carry only power, and the chip routes
nothing over the block.

Port timing
-----------

The SS and FF models (``handoff/stsr_top_ss.lib`` at 0.63 V and 100 C,
``handoff/stsr_top_ff.lib`` at 0.77 V and 0 C) were each written from the
routed top in a session with that corner alone, in functional mode and
without input drivers. Their arcs count from the clock edge at the block's
own ``clk`` or ``clk_reg`` pin and hold no clock uncertainty. The tables
themselves carry no derate either. The block's constraints derate cells
and nets by 5 % late and early, and the chip must apply the same derate to
the block's arcs. Without it the late ``px_valid`` output at SS reads
721.8 ps instead of 757.9 ps.

The tables below give the worst arc of each port group as the models give
it, with the derate, the constraints' loads (4 fF on the patch and pixel
outputs, 10 fF on the others) and ideal input slews. Setup and hold are the
requirements of an input before and after the clock edge at the block's
pin, and a negative setup means that the input may arrive after that edge.
Outputs give the clock-to-output delay, late and early. All figures are in
ps, from the hand-off trial (``make trial-timing``) on the layout of
commit ``ba3e982``.

====================  =======  =========  =========  =========  =========
input                 clock    SS setup   SS hold    FF setup   FF hold
====================  =======  =========  =========  =========  =========
``pw_valid``          clk      -32.0      241.6      -64.7      182.8
``pw_addr``           clk      25.0       240.6      -31.5      177.7
``pw_frame``          clk      0.8        234.5      -48.0      177.6
``pw_bank``           clk      -115.4     225.9      -114.2     174.7
``pw_data``           clk      -95.2      243.3      -107.2     179.6
``px_ready``          clk      1.1        274.0      -32.6      188.7
``reg_req``           clk_reg  69.4       38.6       24.5       33.4
``reg_write``         clk_reg  71.2       1.5        24.1       12.6
``reg_addr``          clk_reg  75.5       34.6       25.0       31.4
``reg_wdata``         clk_reg  50.9       47.2       12.9       36.8
``scan_in[15:0]``     clk      -102.6     284.6      -98.4      197.7
``scan_in[18:16]``    clk      -127.5     296.5      -116.0     194.9
``scan_in[19]``       clk_reg  8.4        41.9       -5.9       35.4
====================  =======  =========  =========  =========  =========

====================  =======  =========  =========  =========  =========
output                clock    SS late    SS early   FF late    FF early
====================  =======  =========  =========  =========  =========
``pw_ready``          clk      866.2      596.3      495.8      356.8
``px_data``           clk      746.5      564.7      419.7      326.1
``px_valid``          clk      757.9      632.4      448.9      363.0
``px_line``           clk      771.1      643.9      457.3      360.0
``px_frame``          clk      781.5      642.1      462.7      364.5
``reg_ack``           clk_reg  328.6      263.2      167.2      136.0
``reg_rdata``         clk_reg  351.5      250.9      175.8      131.8
``scan_out[15:0]``    clk      629.4      507.7      376.6      305.2
``scan_out[18:16]``   clk      680.4      583.6      435.5      347.6
``scan_out[19]``      clk_reg  351.4      303.0      179.4      157.2
====================  =======  =========  =========  =========  =========

The specification's budgets count from the mean clock arrival at the
block's registers. The hand-off SDCs take it at a register near that mean,
which the ``clk`` edge reaches 366.3 to 420.6 ps after the ``clk`` pin at
SS (393.4 ps midway) and 230.5 to 263.9 ps at FF (247.2 ps), and the
``clk_reg`` edge 90.8 to 106.0 ps (98.4 ps) and 54.7 to 62.9 ps (58.8 ps)
after the ``clk_reg`` pin. Take ``px_valid`` at SS: it is valid 757.9 ps
after the edge at the pin, which is 364.5 ps after the registers' clock.
Its budget of 470 ps and the 28 ps of uncertainty require it by 443 ps, so
78.5 ps are to spare. An input works the other way round. ``pw_addr`` must
arrive 25.0 ps before the next edge at the pin, which is 418.4 ps before
the registers' next clock edge. The budget of 400 ps lets it arrive 541 ps
before that edge, less the 28 ps of uncertainty, so 94.6 ps are to spare.
The chip therefore clocks the neighbours' port registers at these
insertion delays, at each corner.

One path crosses the block without a register. ``pw_ready`` follows
``pw_addr[7]`` through the half selection:

=============================  ========  ========
arc ``pw_addr[7]`` to          SS (ps)   FF (ps)
``pw_ready``
=============================  ========  ========
late                           70.3      41.6
early                          47.8      28.8
=============================  ========  ========

Flat timing reads 70.1 and 51.8 ps at SS and 41.4 and 31.4 ps at FF, so the
model's early arc is up to 4 ps early, which is on the safe side. Neither
the models nor flat timing have an arc from ``pw_valid`` or any other input
to ``pw_ready``, or to any other output. The compensator must fit its
launch of ``pw_addr[7]`` and its capture of ``pw_ready`` into the two 400 ps
budgets, which leave the block 113 ps of the period for this arc.

The hand-off trial timed each model alone and compared it, arc by arc, with
flat timing of both levels at the same corner. Of the 592 arcs of the data
ports at each corner the median difference is 0.1 ps, none is missing and
none is optimistic by more than 2 ps. Three arcs are pessimistic by more
(``pw_addr[7]`` to ``pw_ready`` early by 4.0 ps at SS and 2.7 ps at FF,
and the setup of ``reg_req`` by 4.4 ps at SS), which costs margin at the
chip level but hides nothing. The trial also compares 24
figures of the clock, reset and scan enable pins at each corner, as the
next section explains.

Sign-off, which times the top with the tile's views, read setup +15.6 ps
at SS and hold +9.1 ps at FF for the top, and +9.1 and +9.7 ps for the tile
(``runs/signoff_3.rst``). Flat timing of both levels with the block's own
constraints (``make check-flat-timing``) meets every mode and corner:

=====  ======  ==========  =========
mode   corner  setup (ps)  hold (ps)
=====  ======  ==========  =========
func   SS      +5.0        +28.6
func   FF      +66.8       +9.4
shift  SS      +166.3      +32.2
shift  FF      +571.9      +9.4
=====  ======  ==========  =========

Constraints
-----------

The block's own SDCs (``constraints/stsr_top.func.sdc`` and
``stsr_top.shift.sdc``) count every port budget from the mean clock arrival
at the registers, which they find with a procedure of the sign-off command.
A chip timer has no such procedure, so ``make handoff`` writes the same
constraints as plain SDC, one file for each mode and corner, with that
arrival already added into the port delays. The chip should time the block
with these files and need not rebuild the budgets from the interface
document.

Each file holds the clocks, their uncertainty, the exceptions of the
register-port crossing and the resets with their reasons, the derates, the
case settings of ``scan_en`` and ``test_mode``, the input driver, the output
loads and the port delays, in the order of the block's own SDC. It sources
nothing and uses no Tcl variables or loops. The numbers of one file hold
only at its own corner, with propagated clocks (the file sets them) and with
the block's derates. The writer reads the flat routed design of both levels
at that corner and takes the arrival at the register clock pin that the
sign-off procedure picks as nearest the mean. OpenSTA takes that arrival
late for a ``-max`` delay and early for a ``-min`` delay. An input delay is
therefore its budget plus the late or early arrival, and an output delay is
its budget minus it, which makes most output delays negative. On the layout
of commit ``ba3e982`` the files add these arrivals, in ps after the clock
pin:

=========================  =====  ======  ========  =========  ============  =============
file                       mode   corner  clk late  clk early  clk_reg late  clk_reg early
=========================  =====  ======  ========  =========  ============  =============
``stsr_top.func.ss.sdc``   func   SS      420.62    366.26     105.96        90.84
``stsr_top.func.ff.sdc``   func   FF      263.90    230.46     62.88         54.72
``stsr_top.shift.ss.sdc``  shift  SS      420.62    366.26     105.96        90.84
``stsr_top.shift.ff.sdc``  shift  FF      263.90    230.46     62.88         54.72
=========================  =====  ======  ========  =========  ============  =============

Take the pixel outputs in functional mode at SS. Their budget is 470 ps
before the next clock edge at the registers, so the file sets a ``-max``
output delay of 470 - 420.62 = 49.38 ps and a ``-min`` output delay of
0 - 366.26 = -366.26 ps. The patch inputs get 400 + 420.62 = 820.62 ps
(``-max``) and 366.26 ps (``-min``). Every register is clocked in both
modes, so shift mode takes the same registers as the functional mode. The
numbers follow the layout, so the files of a new layout differ from those
of release 1.0.

In shift mode ``test_mode`` holds the ``SE`` pin of every clock gate at 1.
The kit's ``ICG`` cells give the rising arc from ``CLK`` to ``GCLK`` without
a condition, and split the falling arc into one under ``(ENA) + (!ENA * SE)``
and one under ``(!ENA * !SE)``. OpenSTA takes an arc without a condition for
the default of its pin pair and drops it wherever case analysis makes the
condition of another arc of that pair true. With ``SE`` at 1 the first
condition holds whatever ``ENA`` does, so the rising arc goes and the gate
passes the falling edge only. Every register behind a gate is then
unclocked: in the release 1.1 layout 6,573 of the top's 8,294 registers and
972 of each tile's 1,246, and in the SDC trial 141 ports lost their paths.
An ``ENA`` held at 1 does the same in any mode. The test case
``tests/cases/clock_gate`` shows it on one gate and one flop
(``make clock-gate-case``).

The constraints are right. An SDC could bring the arc back only by taking
the gates' ``SE`` pins off their true value (``set_logic_dc``, which OpenSTA
takes with a warning and which leaves those pins unconstrained), so the
flow's OpenSTA sessions read the kit's SEQ cells from a copy in which the
falling arc under ``(ENA) + (!ENA * SE)`` has no condition, as sign-off does.
``make gate-liberty`` writes it to ``build/liberty`` with
``flow/clock_gate_liberty.py``, which removes exactly one line from each of
the ten clock gates of a file. A chip that times the block in OpenSTA with
the files below must read the same copy, or it leaves those registers and
ports untimed in shift mode. The layout tool's own timer keeps the arc, and
no other timer was tried.

``make trial-sdc`` shows that the plain files give the same timing as the
block's own constraints. For each mode and corner it times the block flat
through both levels twice: once as the flow does, from the final folders
with the block's own SDC, and once in a fresh session that reads only the
hand-off folder (both netlists and SPEFs and the plain SDC) and the kit's
and SRAM's Liberty, the SEQ cells from the copy above. It compares the worst setup and hold slack at every one
of the 306 ports, and it compares everything that ``write_sdc`` reports of
the two sessions, except the values of the port delays, which are meant to
differ. The tolerance is 0.01 ps. Rounding the numbers to 0.01 ps moves a
slack by up to 0.005 ps, and the slacks are written to 0.001 ps. On the
layout of commit ``ba3e982`` every mode and corner passed:

=====  ======  =======  =======  ==========  =========================
mode   corner  setup    hold     worst (ps)  where
               ports    ports
=====  ======  =======  =======  ==========  =========================
func   SS      299      297      0.004       ``reg_ack`` hold
func   FF      299      297      0.005       ``reg_rdata[12]`` setup
shift  SS      299      299      0.004       ``rst_reg_n`` setup
shift  FF      299      299      0.005       ``reg_rdata[12]`` setup
=====  ======  =======  =======  ==========  =========================

The setup and hold columns count the ports compared. The other ports have
no slack in either session. ``scan_en`` and ``test_mode`` are held by case
analysis, ``reg_wdata[27:31]`` drive nothing, and the resets have no hold
check in the functional mode. With the kit's own SEQ file the shift rows
read 158 ports, since ``pw_addr[0:6]``, ``pw_bank``, ``pw_data`` and the
ports of chains 16 to 18 ended at registers behind clock gates. In every
mode and corner the two sessions had the same constraints, 930 statements
in func and 928 in shift, 604 of them port delays.

The trial fails on a difference over the tolerance, on a port or a
constraint that only one session has, and on a missing or unreadable file.
``make trial-sdc-refuses`` moves the ``-max`` budget of the patch inputs
50 ps later in the functional SS file. The trial then fails with ``141 slacks
differ by more than 0.01 ps``, at every patch input and at ``pw_ready``
(``pw_addr[0] setup slack differs by -50.002 ps``, for example). It also
fails on a missing SDC.

Clock, reset and test pins in the models
----------------------------------------

Besides the arcs of the data ports, the models carry figures for the clock
pins, the two resets and ``scan_en``. The hand-off trial compares each of
them with flat timing under the same constraints and with the same rule
(``make trial-timing``). The figures below are of the layout built from
commit ``ba3e982``, as recorded in the run record *Hand-off models: clock,
reset and test pins against flat timing*. All figures are in ps.

The clock pins carry a minimum period, a minimum high and low pulse width
and the insertion delay, earliest and latest, of a rising and a falling
edge:

======================================  ========================  ========================
figure                                  SS model / flat           FF model / flat
======================================  ========================  ========================
``clk`` minimum period                  936.0 / 936.0             519.0 / 518.9
``clk`` minimum high pulse              117.4 / 34.5              69.5 / 23.9
``clk`` minimum low pulse               188.6 / 99.9              97.4 / 43.0
``clk`` insertion delay, rise           361.9 to 417.8 /          227.4 to 270.2 /
                                        361.8 to 417.9            227.4 to 270.6
``clk`` insertion delay, fall           388.6 to 448.4 /          238.9 to 286.3 /
                                        388.6 to 448.7            238.9 to 286.7
``clk_reg`` minimum period              697.0 / 696.6             350.4 / 350.1
``clk_reg`` minimum high pulse          96.4 / 53.1               48.2 / 31.7
``clk_reg`` minimum low pulse           75.2 / 62.5               34.0 / 24.9
``clk_reg`` insertion delay, rise       86.7 to 93.3 /            52.7 to 57.5 /
                                        86.7 to 93.3              52.7 to 57.6
``clk_reg`` insertion delay, fall       97.3 to 103.6 /           54.1 to 59.1 /
                                        97.3 to 103.6             54.1 to 59.1
======================================  ========================  ========================

The insertion delay is the earliest and the latest clock arrival at any
register or SRAM clock pin. Like the arcs, it carries no derate, so the
chip derates it as it derates the arcs. The pulse widths are those needed
at the block's pin with an ideal input slew, and the models ask 9 to 89 ps
more than flat timing does. Unlike the arcs, the minimum period includes
the 28 ps setup uncertainty of the constraints, because a timer checks it
as it stands. The model writer takes the minimum period from the top's own
paths, with the tiles as timing models, and so gave 931.0 ps for ``clk``
at SS where the worst path lies inside a tile and needs 936.0 ps. The view
stage (``flow/views.tcl``) therefore raises each clock's minimum period to
the longest period check on a pin of that clock, here the tile's own
936.0 ps, and the models now agree with flat timing.

The resets carry a setup and a hold arc against their own clock:

========================================  ========================  ========================
figure                                    SS model / flat           FF model / flat
========================================  ========================  ========================
``rst_n`` setup against ``clk``           -115.0 / -114.9           -119.1 / -119.1
``rst_n`` hold                            222.2 / 222.1             174.8 / 174.8
``rst_n`` delay under the bound           not in the model / 233.2  not in the model / 106.6
``rst_reg_n`` setup against ``clk_reg``   19.7 / 19.7               -2.0 / -2.0
``rst_reg_n`` hold                        26.1 / 26.2               30.1 / 30.1
``rst_reg_n`` delay under the bound       not in the model / 104.1  not in the model / 49.7
========================================  ========================  ========================

The setup and hold arcs count from the clock edge at the block's pin and
hold the synchronizer's clock latency inside, and they agree with flat
timing within 0.1 ps. The constraints, however, bound each reset with a
maximum delay of 941 ps that ignores clock latency. What a timer needs for
that bound is the delay from the pin to the first synchronizer flop plus
that flop's setup, 233.2 ps for ``rst_n`` at SS, and a model can't hold
such a figure. The trial therefore prints it from flat timing and leaves it
uncompared. The chip should time the resets against the clocks with the
models' arcs, or, where it bounds them as the block does, bound its own
path to the pin by 941 ps less the figure of the table (707.8 ps for
``rst_n`` at SS). A timer that applies the 941 ps bound to the model's
setup arc would let ``rst_n`` arrive 348 ps later than the block allows.

The hold arcs come from the hold check of the resets that the layout
restores for shift mode. The functional constraints check no hold from the
resets, so in functional mode the chip leaves these arcs out as well.

``scan_en`` has no input delay in functional mode, and the models were
written with it free. They time it from the edge of each clock at the pin,
as flat timing does with a zero input delay against each clock in turn:

======================================  ========================  ========================
figure                                  SS model / flat           FF model / flat
======================================  ========================  ========================
``scan_en`` setup against ``clk``       1840.4 / 1841.1           819.7 / 819.0
``scan_en`` hold against ``clk``        230.7 / 230.4             172.5 / 172.5
``scan_en`` setup against ``clk_reg``   1069.6 / 1069.9           500.7 / 500.3
``scan_en`` hold against ``clk_reg``    -292.5 / -292.6           -140.0 / -139.8
======================================  ========================  ========================

The setup of 1,841 ps at SS is longer than the functional ``clk`` period,
because the scan enable tree reaches every scan flop of the top and the
tiles. It matters only in test, where both clocks run at 10 ns.

``test_mode`` is held at 0 by case analysis in the functional constraints
and in the models, so neither the models nor flat timing have an arc from
it, and it is not compared.

Clocks and resets
-----------------

=============  ==========================================  ============  =========================
clock          functional                                  shift mode    domain
=============  ==========================================  ============  =========================
``clk``        941 ps (1.0625 GHz) or slower               10 ns         everything but the
                                                                         register front end
``clk_reg``    10 ns (100 MHz) or slower, asynchronous     10 ns         register front end
               to ``clk``
=============  ==========================================  ============  =========================

Both clocks are used on their rising edge and timed with a 50 % duty
cycle. The block builds its own trees from the two west pins. The clock
report of the final layout (``make check-clocks``) gives:

=====================================  =================  =================
figure                                 SS                 FF
=====================================  =================  =================
``clk``, mean arrival at the top's     393.9 ps, skew     246.5 ps, skew
8,196 registers                        32.5 ps            27.0 ps
``clk`` at the 16 tiles' clock pins    230.8 to 247.1 ps  151.3 to 159.4 ps
``clk`` at the 6 SRAMs' clock pins     413.7 to 421.8 ps  262.6 to 270.8 ps
``clk_reg``, mean arrival at 76        98.4 ps, skew      58.8 ps, skew
registers                              3.5 ps             3.2 ps
=====================================  =================  =================

Sign-off computes the same mean for the port budgets, 394.3 ps at SS and
247.2 ps at FF (97.6 and 58.4 ps for ``clk_reg``). The hand-off SDCs take
the arrival at one register near it, as the section on constraints gives.

``rst_n`` resets the core and ``rst_reg_n`` the register front end. Both are
active low and asynchronous, and may be asserted and released at any time.
Each is synchronized by two flops of its own domain, so it takes effect at
the second edge of that domain's clock that sees it, and the core reset
reaches the front end through two more flops in ``clk_reg``. A reset needs
its clocks running and must be held low for at least:

=============  ======================================================
reset          minimum length
=============  ======================================================
``rst_n``      16 ``clk`` cycles and 4 ``clk_reg`` cycles (40 ns)
``rst_reg_n``  4 ``clk_reg`` cycles (40 ns)
=============  ======================================================

A shorter pulse may reset all, part or none of its domain, and must be
followed by a full reset.

A core reset alone empties the engine. Both halves become free, groups in
flight and beats in the merger are dropped, the frame position returns to
patch (0, 0) and the registers return to their reset values. The SRAM
contents are kept. ``pw_ready`` and ``px_valid`` go low at the second ``clk``
edge that sees ``rst_n`` low, and ``reg_ack`` at the latest from the fourth
``clk_reg`` edge after ``rst_n`` falls. A register access in progress is
dropped, and a ``reg_req`` still high after the reset is served again, so
that access may be done twice. After the reset ``pw_ready`` rises at cycle 0
of the first slot.

A register reset alone returns the front end to idle and holds ``reg_ack``
low. The engine and the register file are not touched, so traffic on the
patch and pixel ports goes on. Here too a request still high after the
reset is served again.

The two resets may be asserted together and released in either order. The
patch and pixel ports work once the core is out of reset, and the register
port once both domains are. At power-up the neighbours must ignore the
block's outputs until both resets have taken effect.

Test
----

The block has 20 scan chains, from ``scan_in[k]`` to ``scan_out[k]``. Every
register is on a chain except the four ``clk`` and six ``clk_reg`` flops of
the synchronizers and the 40 spare flops, which hold no state until a fix
wires them in. ``frame_done`` is a register of the top like any other, so
the scan swap and the stitcher put it on one of chains 16 to 18. The table
gives the layout of commit ``ba3e982``, which has no ``frame_done`` flop.
The lengths of release 1.3 are @@1.3@@.

=========  ============  =======  ========  =========  ===============================
chain      ports on      clock    flops     output     contents
=========  ============  =======  ========  =========  ===============================
0 to 15    south edge    clk      1,246     true       tile ``k`` (the tile's one chain)
16         west edge     clk      2,730     true       the top's ``clk`` registers
17, 18     west edge     clk      2,731     inverted   the top's ``clk`` registers
19         west edge     clk_reg  70        true       the register front end
=========  ============  =======  ========  =========  ===============================

The lengths come from ``build/stsr_tile/scan_chains.rpt`` and
``build/stsr_top/scan_chains.rpt``. The polarity is what the scan shift
simulation of the final netlists (``make check-scan``) saw at each output.
A chain with an odd number of flops hands out the complement of what was
shifted in, because the kit's scan flop has only an inverted output. The
simulation shifted a pattern through all 20 chains intact. A full load
takes 2,731 shift cycles, 27.3 us at the 10 ns shift period.

==========  =============  ===========  ==========================================
mode        ``test_mode``  ``scan_en``  clocks
==========  =============  ===========  ==========================================
``func``    0              0            functional periods, ``scan_in`` tied off
shift       1              1            both at 10 ns from their own ports
capture     1              0            both at 10 ns
==========  =============  ===========  ==========================================

With ``test_mode`` high every clock gate is enabled and both resets are held
released, so the tester needs no reset during scan. The scan ports have
4.5 ns each way in shift mode. No at-speed capture is signed off. After
scan, both resets must be applied before functional use, because the scan
load leaves every register in an arbitrary state.

Spare cells
-----------

The top carries 560 spare cells for metal-only fixes, in ten clusters of
56 along the band over the north tile row, from the register front end to
the east end of the output merger. The *STSR up-converter specification*
(Implementation budgets, Spare cells) gives the mix and its reasons. Each
cluster holds four ``SDFHx1`` scan flops, NAND2, NOR2, inverters, AOI and
OAI gates, ``AO22`` (with an inverter, the 2:1 multiplexer), XOR2, buffers
and a spare tie cell of each value, all RVT. Four more ``TIELOx1`` cells
tie the cluster's 120 inputs low, the flops' clocks included, and every
output is open, so the spares hold no state and draw only leakage.

Cell ``n`` of cluster ``k`` is ``spare_k_n`` and its tie nets are
``spare_k_tie0`` to ``spare_k_tie3``. The clusters fill rows up to 6.48 um
wide from their south-west corners:

=======  ==========  ==========  ====================================
cluster  x (um)      y (um)      near
=======  ==========  ==========  ====================================
0        22.68       130.0       register front end
1        48.60       122.0       register front end, register file
2        82.08       124.0       register file
3        111.24      128.0       read sequencer, patch loader
4        150.12      118.0       patch loader, broadcaster
5        196.56      114.0       broadcaster
6        241.92      114.0       broadcaster, output merger
7        282.96      114.0       output merger
8        324.00      114.0       output merger
9        365.04      114.0       output merger
=======  ==========  ==========  ====================================

The spares are fixed and marked dont_touch in the database, so no flow
step moves, resizes or rewires them, and they are on no scan chain. They
count in the top's cells and its threshold mix. The floorplan check
(``make top-check``) counts every cluster and fails if one is missing,
moved, not RVT, or has an input that is not tied or an output that is
used. A fix that takes a spare flop must also stitch it into a chain to
keep full scan. Sign-off's structure, equivalence and crossing checks
passed with the spares in place, since an output that drives nothing and a
clock held by a tie cell are neither timed nor compared.

Every spare is free in release 1.3. A spare is free while it is dont_touch
with every input on a tie net, which is how a fix finds the spares that it
can take.

Power
-----

The block is fed through bumps on the supply straps of its M9 mesh. The IR
analysis assumes this bump pattern over the block, and the chip's bump
plan must match it:

=====================  ==========================================================
item                   value
=====================  ==========================================================
bumps                  99, each 16 um across, on the block's M9 straps
columns                11, 43.2 um apart, centred on the die (x = 17.28 to 449.28 um)
rows                   9, 25 um apart, centred on the die (y = 16.64 to 216.64 um)
rails                  VDD and VSS alternating along rows and columns, VDD at the
                       south-west corner (50 VDD, 49 VSS)
current per bump       about 3.9 mA (VDD) and 4.0 mA (VSS) on average, for
                       135.4 mW at 0.7 V (sign-off of ``stsr_top``)
=====================  ==========================================================

Each bump lands on every M9 strap of its own rail that lies wholly under it.
The M9 and M8 straps are 2 um wide, with a strap of each rail every 10.8 um,
so any bump position on the pattern covers at least one strap of its rail.

The static IR budget is 3 % per rail (21 mV at 0.7 V), counted from the
bumps. It is split as 2.5 % in the top's grid, from the bumps to the tiles'
M5 supply pins, and 0.5 % inside a tile, from those pins to its cells. The
two drops add. Drop in the package and bumps is the chip's own. For the drop
and the power figures, sign-off adds 2.5 mW to what each SRAM's Liberty
gives, so the grid near the SRAMs is sized for about 5.5 mW an SRAM.

The static drop per rail of the final layout, from each level's sign-off
report (``build/signoff/NAME/report.json``):

===========  ====  ====================  =====  ================================
level        rail  drop                  share  worst point
===========  ====  ====================  =====  ================================
stsr_top     VDD   1.658 % (11.6 mV)     2.5 %  an SRAM clock buffer, north edge
stsr_top     VSS   1.528 % (10.7 mV)     2.5 %  the same SRAM clock buffer
stsr_tile    VDD   0.207 % (1.45 mV)     0.5 %  a clock buffer at the north edge
stsr_tile    VSS   0.182 % (1.27 mV)     0.5 %  a clock buffer at the north edge
===========  ====  ====================  =====  ================================

Even added worst to worst, VDD through the top and a tile drops 1.87 % of
the 3 %. The top's figures count the SRAMs at 5.5 mW each and every tile at
the 5.08 mW of its own workload run.

Threshold mix and leakage
-------------------------

Each level holds at most 25 % SLVT and at least 35 % RVT of its standard
cells, and the product's standby leakage budget is written against the mix
that the block ships with. After the Vt recovery stage the final netlists
hold (``handoff/stsr_top.vt.rpt``):

==============================  =======  ======  ======  ======  ===========  ===========
level                           cells    RVT     LVT     SLVT    leakage TT   leakage FF
==============================  =======  ======  ======  ======  ===========  ===========
``stsr_tile``                   9,203    85.2 %  14.8 %  0.0 %   3.697 uW     2.157 uW
``stsr_top``, its own cells     47,317   84.6 %  13.9 %  1.6 %   28.847 uW    17.356 uW
block (top and 16 tiles)        194,565  85.1 %  14.6 %  0.4 %   87.993 uW    51.876 uW
==============================  =======  ======  ======  ======  ===========  ===========

Leakage is summed from each cell's Liberty leakage at TT (25 C, 0.70 V) and
FF (0 C, 0.77 V), with the states of each cell taken as equally likely.
Taps, fillers, decaps and the SRAMs are left out. The top's cells include
its 560 spare cells, all RVT. Before the recovery the block leaked
140.205 uW at TT, so the stage saved 37 %.

Hand-off
--------

``make handoff`` gathers every hand-off file of the routed top in
``build/stsr_top/handoff``. It first builds the layout if needed, writes the
abstract and the two models, each corner in a session of its own, then
writes the pin-order file and the Vt report and runs their checks, and
writes the four plain SDCs, each in a session of its own. The files are
committed under ``handoff/``, the GDS, netlists and SPEF compressed with
``gzip -n``, which writes no name or date, so that a rebuild gives the same
bytes.

==============================  ==================================  ===============================
file                            content                             where it is kept
==============================  ==================================  ===============================
``stsr_top.lef``                abstract: pins, obstructions on     ``handoff/``, committed
                                M1 to M9, M8 and M9 supply straps
``stsr_top_ss.lib``,            timing models at SS and FF          ``handoff/``, committed
``stsr_top_ff.lib``
``stsr_top.func.ss.sdc``,       constraints of each mode at SS      ``handoff/``, committed
``stsr_top.func.ff.sdc``,       and FF, port budgets as numbers
``stsr_top.shift.ss.sdc``,
``stsr_top.shift.ff.sdc``
``stsr_top.pin_order.txt``      pin order and centres               ``handoff/``, committed
``stsr_top.vt.rpt``             Vt mix and leakage of both levels   ``handoff/``, committed
``stsr_top.gds.gz``             the top merged with the tiles and   ``handoff/``, committed
                                the standard cells
``stsr_top.v.gz``               final netlist, tiles as instances   ``handoff/``, committed
``stsr_top.spef.gz``            parasitics of the top               ``handoff/``, committed
``stsr_tile.v.gz``,             final netlist and parasitics of     ``handoff/``, committed
``stsr_tile.spef.gz``           the tile
``stsr_top.pins.tcl``           pin constraint                      ``constraints/``, committed
==============================  ==================================  ===============================

Every full sign-off of the top proves the committed files equal to the
ones that its own database gives (``[[rebuilt]]``, six entries, the four
SDCs under one and the five compressed files under one). After a layout
change ``make handoff-update`` copies the new files over the committed
ones. The files committed now are those of release 1.2.1, which the
sign-off at its own commit proves, so the top's sign-off fails on them
until the files of the 1.3 layouts replace them (@@1.3@@).

The top's netlist holds the tiles as sixteen instances of ``stsr_tile``,
so a timing session of the block reads both netlists, the top's SPEF once
and the tile's SPEF once for each instance under its path (``read_spef
-path``). The tile's committed views (``views/stsr_tile``) are proved equal
to its layout in the tile's own sign-off.

The SDC trial (``make trial-sdc``, see Constraints) is part of ``make
handoff-trials``. It does not cover the following:

* Only OpenSTA read the plain SDCs. Another timer may take the
  ``[get_lib_cells */fakeram_256x128]`` pattern of the SRAM derate, or the
  driving cell on the clock ports, otherwise.
* The numbers hold the clock arrivals under the block's own 5 % derates. A
  chip session that derates the block's clock tree otherwise will see its
  registers' clock move while the port delays stay put.
* The block was timed flat in both sessions. Timing with the tile's views,
  as sign-off does, was not compared, and neither was the TT corner, for
  which no SDC is written.
* Inside the block only the constraints were compared, and the slack at the
  two clock pins, not the slack at each register.

Estimates and what was not checked
----------------------------------

The six SRAMs are the kit's ``fakeram_256x128``, whose Liberty is typical
only (0.7 V, 25 C) and serves at every corner. So every path that touches
an SRAM is an estimate at SS and FF, timed with a 10 % derate on the SRAM's
own delays in place of the 5 % of the other cells. The top's power, the
current per bump and the top's IR drop are estimates too, because they
take each SRAM's power from that Liberty plus 2.5 mW. The port arcs do not
touch an SRAM, since every port path starts or ends at a register, and the
tile's figures involve no SRAM at all.

Not checked, or checked only in part:

* The SRAMs are empty cells in the GDS, because the kit's SRAM has no
  layout. DRC and LVS took them as their LEF pins, and the abstract check
  did not compare their own metal with the obstructions.
* The kit has no antenna rules, so no antenna check ran at either level.
* DRC of the top ran on a sample, 226 of the die's 1,128 windows, as its
  sign-off report notes. Two more draws with other seeds judged 226
  windows each and found no marker, so about 390 different windows, a
  third of the die, were judged in all (run record *Further draws of DRC
  windows and mutants*). The tile's DRC covered the whole tile. Markers of
  the rules that stock blocks break too (95,017 at the top in 16 rules,
  9,104 in the tile in 9 rules) are not judged.
* LVS traced the GDS's metal and vias to the cells' pins. The kit has no
  LVS deck, so no device was extracted, and the tiles were traced to their
  pins and checked inside only in their own sign-off.
* Equivalence was proved with ``scan_en`` and ``test_mode`` low, and the
  scan outputs were not compared. The scan chains are covered by the scan
  shift simulation through all 20 chains instead.
* The models are of the functional mode only. Shift mode, the TT corner,
  input slews other than zero and loads other than the constraints' were
  not compared with flat timing. The reset hold arcs were compared with the
  hold check restored, as in the layout, since the functional constraints
  have none. Flat timing's pulse widths were read with the bounds between
  the two clocks lifted, because OpenSTA reports no pulse width check while
  they are set.
* The models cannot give the share of the 941 ps reset bound that the block
  takes. The trial prints it from flat timing instead (see *Clock, reset
  and test pins in the models*).
* Shift mode is timed in full only with the SEQ cells read from the copy
  (see Constraints). Only OpenSTA, the layout tool and
  sign-off were seen to time the clock gates.
* Crossings were searched in functional mode only, and no at-speed capture
  was timed.

Do not
------

* run ``clk_reg`` faster than 100 MHz or ``clk`` faster than 1.0625 GHz
* put a channel, repeaters or any logic between the north pins and the
  neighbours' port registers
* mirror or rotate the block, reorder its north or south pins, or take the
  west pins' positions from anywhere but the pin-order file of the layout
  that is used
* route chip signals over the block, or use M8 and M9 above it for
  anything but the bumps
* time the block's arcs without the 5 % derate of its own constraints
* apply the block's 941 ps bound to the models' reset arcs, which hold the
  synchronizers' clock latency
* move or drop bumps of the pattern above, which the IR figures assume
* drive ``pw_ready`` back into ``pw_addr[7]`` through combinational logic,
  since that closes a loop through the block
* release a reset shorter than its minimum length without a full reset
  after it
* start traffic before both resets have been applied with the clocks
  running, at power-up and again after scan
* raise ``test_mode`` in functional operation, or leave ``scan_in`` open
* use ``reg_rdata`` while ``reg_ack`` is low
