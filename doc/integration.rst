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
those of the 1.3 layouts built from this commit, and each table names the
report or run that gave it. The few that could not be measured again are
marked as those of release 1.1, the layout built from commit ``ba3e982``.
The hand-off trials behind the pin, abstract and timing figures were run on
the 1.3 layouts, and the run record *Hand-off views of the top: pin order,
abstract and timing models* explains them. What each release changed for
the chip is given in the *STSR up-converter releases*.

Release 2.0 (in progress)
-------------------------

Release 2.0 has no layout yet, so every figure in these notes is still that
of the 1.3 layouts. Its RTL already changes the patch write port, and the
compensator's team should plan for it now (*STSR up-converter interface*,
Halves and ownership, Write register and Core reset):

* **Registered ready.** ``pw_ready`` comes from a register, which the block
  sets a cycle ahead from its read schedule. Inside the block there is no
  path from ``pw_addr``, ``pw_valid`` or any other input to ``pw_ready``, so
  ``pw_ready`` is a plain clock-to-output path in its 400 ps budget and
  ``pw_addr[7]`` a plain input in its own. The arc through the block under
  Port timing and the loop in the Do not list apply to release 1.3 only.
* **One word for an owned half is taken.** In release 1.3 ``pw_ready`` was
  low while ``pw_addr[7]`` named an owned half, and the writer could keep
  the word on offer or switch to the other half. From release 2.0
  ``pw_ready`` does not look at the address. A word for an owned half is
  taken and waits in the block's write register, with ``pw_ready`` low,
  until the half is released and then up to 12 cycles for its bank. No
  other word is taken meanwhile, whichever half it is for.
* **Reset edges.** They are those of release 1.3. ``pw_ready`` goes low
  with ``px_valid`` at the edge at which a core reset takes effect, and
  rises at cycle 0 of the first slot after it. A word taken at that edge
  is dropped.

For a writer a patch ahead this changes little in throughput. The writer
fills one half while the engine reads the other. The first word of its
next patch can be taken as early as the edge at which the patch before it
closes, and it waits in the block until the engine releases the other
half. The writer stalls then as it did in release 1.3, but with that word
already handed over, so it must not count on changing or withdrawing it.
Because the ready no longer depends on the address, the writer cannot
learn from ``pw_ready`` which half is owned. A writer that mixes words of
both halves (one that still has words of a patch to write when it starts
the next, for example) must hold back the words of an owned half itself,
because the first such word that it offers blocks the port until the
release. With both halves free, one word a cycle can go in, less the
cycles in which the read schedule holds the word's bank.

Release 1.3
-----------

Release 1.3 lowers the block's power with more clock gating in the RTL
(*STSR up-converter specification*, Implementation budgets, Power). For the
chip it changes the following:

* **Masks.** Both levels were laid out again, so the chip must take the new
  GDS whole. Compared layer by layer with the merged GDS of release 1.2.1,
  every layer that carries cells or signal wiring differs (gate, gate cut,
  active, LIG, LISD, SDT, the LVT and SLVT marks, V0 to V6 and M1 to M7).
  The well, fin and select layers and the upper supply grid (V7, M8, V8
  and M9) came out equal in shape. The outline, the pin shapes and the
  bump pattern stay as they were.
* **Pins.** No pin moves. The abstract ``stsr_top.lef`` and the pin-order
  file of the 1.3 layouts are byte-identical to those of release 1.2.1
  (commit ``748500f``). Each was compared with ``cmp`` against that
  commit's file, and neither differs.
* **Timing models and plain SDCs.** Both are new, because the clock trees
  were built again around the new gates. Every port delay of the four plain
  SDCs moved with the clock arrival that it holds, and every other statement
  of the files is unchanged. The ``clk_reg`` ports (the register port,
  ``rst_reg_n`` and chain 19) moved most. Their arrival at SS rose from
  105.97 to 130.77 ps late and from 90.85 to 112.97 ps early, so their input
  delays rise and their output delays fall by 24.80 ps (``-max``) and 22.12
  ps (``-min``) at SS, and by 16.02 and 13.77 ps at FF. The ``clk`` numbers
  moved by 1.06 and 0.70 ps at SS, and by 7.29 and 6.45 ps the other way at
  FF, where the ``clk`` arrival fell. Against release 1.1, whose arcs 1.2.1
  keeps within 0.15 ps at SS, the models' arcs moved by up to 167 ps on the
  ``clk_reg`` ports (``scan_out[19]`` late at SS), which have 4.5 ns each
  way, and by up to 73 ps on the north ports (the setup of ``pw_bank`` at
  SS). Every port still meets its budget (see Port timing).
* **Power.** The block draws 118.57 mW against 135.37 mW in 1.2.1, and the
  standard cells 94.07 mW against 102.07 mW. 8.80 mW of the saving is the
  SRAM clock gating, and that part is an estimate. The kit's fakeram
  Liberty charges a fixed energy at every clock edge, whether or not the
  bank is enabled, so what gating the SRAM clock saves in that model is
  only an estimate of what a real macro would save. Leakage at TT rose from
  88.0 to 101.8 uW.
* **Spare cells.** All 560 are free again, where 1.2 had taken ten, and
  none moved. Every spare instance of the 1.3 final DEF has the master,
  place and orientation that it has in the final DEF of release 1.2.1.
  ``spare_1_7`` is a spare again, and the register map of 1.2.1 no longer
  applies.
* **Scan.** ``frame_done`` is flop 2,570 of chain 17. In 1.2.1 chains 16
  to 18 each had 2,731 flops and inverted. Chain 18 now has 2,732 and hands
  out what was shifted in, not its complement. The test patterns must be
  written again for the new netlist.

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
any pin that the constraint does not fix. On the 1.3 layout it reports 185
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
735.2 ps instead of 772.0 ps.

The tables below give the worst arc of each port group as the models give
it, with the derate, the constraints' loads (4 fF on the patch and pixel
outputs, 10 fF on the others) and ideal input slews. Setup and hold are the
requirements of an input before and after the clock edge at the block's
pin, and a negative setup means that the input may arrive after that edge.
Outputs give the clock-to-output delay, late and early. All figures are in
ps, from the hand-off trial (``make trial-timing``) on the 1.3 layouts.

====================  =======  =========  =========  =========  =========
input                 clock    SS setup   SS hold    FF setup   FF hold
====================  =======  =========  =========  =========  =========
``pw_valid``          clk      -57.6      228.4      -69.3      166.1
``pw_addr``           clk      6.8        274.8      -33.4      183.1
``pw_frame``          clk      -0.5       267.0      -46.0      181.3
``pw_bank``           clk      -188.5     283.5      -134.0     189.7
``pw_data``           clk      -127.7     265.5      -112.1     182.7
``px_ready``          clk      2.2        225.4      -3.1       137.8
``reg_req``           clk_reg  56.5       57.9       20.9       37.8
``reg_write``         clk_reg  20.2       49.0       2.9        34.8
``reg_addr``          clk_reg  113.2      52.3       44.1       43.0
``reg_wdata``         clk_reg  97.3       52.4       35.4       43.0
``scan_in[15:0]``     clk      -113.9     284.9      -96.9      191.9
``scan_in[18:16]``    clk      -161.0     288.6      -106.6     183.1
``scan_in[19]``       clk_reg  26.3       28.4       -2.2       34.5
====================  =======  =========  =========  =========  =========

====================  =======  =========  =========  =========  =========
output                clock    SS late    SS early   FF late    FF early
====================  =======  =========  =========  =========  =========
``pw_ready``          clk      878.0      596.1      485.3      348.6
``px_data``           clk      780.1      569.3      424.8      332.1
``px_valid``          clk      772.0      648.8      426.0      365.0
``px_line``           clk      768.7      642.5      429.3      360.0
``px_frame``          clk      801.2      672.3      443.4      374.0
``reg_ack``           clk_reg  458.8      347.6      229.9      181.4
``reg_rdata``         clk_reg  462.3      256.2      231.0      137.7
``scan_out[15:0]``    clk      604.6      503.1      364.1      297.9
``scan_out[18:16]``   clk      684.8      561.2      404.1      322.1
``scan_out[19]``      clk_reg  518.7      436.1      259.1      226.5
====================  =======  =========  =========  =========  =========

The specification's budgets count from the mean clock arrival at the
block's registers. The hand-off SDCs take it at a register near that mean,
which the ``clk`` edge reaches 366.7 to 422.0 ps after the ``clk`` pin at
SS (394.3 ps midway) and 224.1 to 256.5 ps at FF (240.3 ps), and the
``clk_reg`` edge 113.0 to 130.8 ps (121.9 ps) and 68.5 to 78.9 ps (73.7 ps)
after the ``clk_reg`` pin. Take ``px_valid`` at SS: it is valid 772.0 ps
after the edge at the pin, which is 377.7 ps after the registers' clock.
Its budget of 470 ps and the 28 ps of uncertainty require it by 443 ps, so
65.3 ps are to spare. An input works the other way round. ``pw_addr`` must
arrive 6.8 ps before the next edge at the pin, which is 401.1 ps before
the registers' next clock edge. The budget of 400 ps lets it arrive 541 ps
before that edge, less the 28 ps of uncertainty, so 111.9 ps are to spare.
The chip therefore clocks the neighbours' port registers at these
insertion delays, at each corner.

In the 1.3 layouts one path crosses the block without a register.
``pw_ready`` follows ``pw_addr[7]`` through the half selection:

=============================  ========  ========
arc ``pw_addr[7]`` to          SS (ps)   FF (ps)
``pw_ready``
=============================  ========  ========
late                           84.2      48.7
early                          62.5      37.0
=============================  ========  ========

Flat timing reads 84.2 and 62.5 ps at SS and 48.6 and 37.1 ps at FF, so the
model agrees with it within 0.1 ps. Neither the models nor flat timing have
an arc from ``pw_valid`` or any other input to ``pw_ready``, or to any
other output. With a block of release 1.3 the compensator must fit its
launch of ``pw_addr[7]`` and its capture of ``pw_ready`` into the two 400 ps
budgets, which leave the block 113 ps of the period for this arc. Release
2.0 has no such arc (section Release 2.0).

The hand-off trial timed each model alone and compared it, arc by arc, with
flat timing of both levels at the same corner. Of the 592 arcs of the data
ports at each corner the median difference is at most 0.1 ps, none is
missing and none is optimistic by more than 2 ps (the worst, 1.7 ps, is
the late ``scan_out[6]`` at FF). Eight arcs are pessimistic by more: the
hold of ``pw_valid`` by 8.2 ps at SS and 8.3 ps at FF, the setup of
``pw_addr[7]``, ``pw_frame[0]``, ``pw_valid`` and ``reg_req`` by 8.0, 6.1,
5.2 and 4.4 ps at SS, and the early ``pw_ready`` by 6.0 ps at SS and
3.1 ps at FF. That costs margin at the chip level but hides nothing. The
trial also compares 24 figures of the clock, reset and scan enable pins at
each corner, as the next section explains.

Sign-off, which times the top with the tile's views, read setup +14.1 ps
at SS and hold +11.9 ps at FF for the top, and +8.3 and +8.8 ps for the
tile, in the first full sign-off runs of the 1.3 layouts (run record
*Power recovery of release 1.3*, Timing). Flat timing of both levels with
the block's own constraints (``make check-flat-timing``) meets every mode
and corner on the 1.3 layouts:

=====  ======  ==========  =========
mode   corner  setup (ps)  hold (ps)
=====  ======  ==========  =========
func   SS      +5.1        +28.7
func   FF      +60.1       +8.8
shift  SS      +176.7      +28.7
shift  FF      +575.1      +8.8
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
its budget minus it, which makes most output delays negative. The files of
the 1.3 layouts add these arrivals, in ps after the clock pin:

=========================  =====  ======  ========  =========  ============  =============
file                       mode   corner  clk late  clk early  clk_reg late  clk_reg early
=========================  =====  ======  ========  =========  ============  =============
``stsr_top.func.ss.sdc``   func   SS      421.98    366.67     130.77        112.97
``stsr_top.func.ff.sdc``   func   FF      256.53    224.08     78.91         68.50
``stsr_top.shift.ss.sdc``  shift  SS      421.98    366.67     130.77        112.97
``stsr_top.shift.ff.sdc``  shift  FF      256.53    224.08     78.91         68.50
=========================  =====  ======  ========  =========  ============  =============

Take the pixel outputs in functional mode at SS. Their budget is 470 ps
before the next clock edge at the registers, so the file sets a ``-max``
output delay of 470 - 421.98 = 48.02 ps and a ``-min`` output delay of
0 - 366.67 = -366.67 ps. The patch inputs get 400 + 421.98 = 821.98 ps
(``-max``) and 366.67 ps (``-min``). Every register is clocked in both
modes, so shift mode takes the same registers as the functional mode. The
numbers follow the layout, so every new layout brings new files. Those of
1.3 differ from those of 1.2.1 in the port delays alone (section Release
1.3).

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
and SRAM's Liberty, the SEQ cells from the copy above. It compares the
worst setup and hold slack at every one of the 306 ports, and it compares
everything that ``write_sdc`` reports of the two sessions, except the
values of the port delays, which are meant to differ. The tolerance is
0.01 ps. Rounding the numbers to 0.01 ps moves a slack by up to 0.005 ps,
and the slacks are written to 0.001 ps. On the 1.3 layouts every mode and
corner passed:

=====  ======  =======  =======  ==========  =========================
mode   corner  setup    hold     worst (ps)  where
               ports    ports
=====  ======  =======  =======  ==========  =========================
func   SS      299      297      0.005       ``reg_addr[0]`` setup
func   FF      299      297      0.004       ``px_data[6]`` hold
shift  SS      299      299      0.005       ``reg_addr[0]`` setup
shift  FF      299      299      0.004       ``px_data[9]`` hold
=====  ======  =======  =======  ==========  =========================

The setup and hold columns count the ports compared. The other ports have
no slack in either session. ``scan_en`` and ``test_mode`` are held by case
analysis, ``reg_wdata[27:31]`` drive nothing, and the resets have no hold
check in the functional mode. On the release 1.1 layout, with the kit's
own SEQ file, the shift rows read 158 ports, since ``pw_addr[0:6]``,
``pw_bank``, ``pw_data`` and the ports of chains 16 to 18 ended at
registers behind clock gates. That was not tried again on 1.3. In every
mode and corner the two sessions had the same constraints, 930 statements
in func and 928 in shift, 604 of them port delays.

The trial fails on a difference over the tolerance, on a port or a
constraint that only one session has, and on a missing or unreadable file.
``make trial-sdc-refuses`` moves the ``-max`` budget of the patch inputs
50 ps later in the functional SS file. On the release 1.1 layout the trial
then failed with ``141 slacks differ by more than 0.01 ps``, at every patch
input and at ``pw_ready`` (``pw_addr[0] setup slack differs by -50.002
ps``, for example), and it also failed on a missing SDC. This refusal case
was not run on the 1.3 layouts.

Clock, reset and test pins in the models
----------------------------------------

Besides the arcs of the data ports, the models carry figures for the clock
pins, the two resets and ``scan_en``. The hand-off trial compares each of
them with flat timing under the same constraints and with the same rule
(``make trial-timing``). The figures below are those of the trial on the
1.3 layouts, and the run record *Hand-off models: clock, reset and test
pins against flat timing* explains how each is read. All figures are in
ps.

The clock pins carry a minimum period, a minimum high and low pulse width
and the insertion delay, earliest and latest, of a rising and a falling
edge:

======================================  ========================  ========================
figure                                  SS model / flat           FF model / flat
======================================  ========================  ========================
``clk`` minimum period                  935.9 / 935.9             519.2 / 519.0
``clk`` minimum high pulse              123.2 / 39.3              99.1 / 25.3
``clk`` minimum low pulse               192.2 / 96.1              117.0 / 39.6
``clk`` insertion delay, rise           366.3 to 468.4 /          220.4 to 279.1 /
                                        366.4 to 469.4            220.4 to 280.0
``clk`` insertion delay, fall           393.4 to 488.2 /          228.6 to 289.6 /
                                        393.6 to 489.2            228.7 to 290.4
``clk_reg`` minimum period              721.6 / 721.2             356.1 / 355.8
``clk_reg`` minimum high pulse          100.7 / 54.0              50.1 / 32.5
``clk_reg`` minimum low pulse           76.1 / 61.0               36.6 / 26.5
``clk_reg`` insertion delay, rise       110.4 to 117.6 /          67.5 to 73.2 /
                                        110.5 to 117.7            67.5 to 73.2
``clk_reg`` insertion delay, fall       119.9 to 126.6 /          70.0 to 76.6 /
                                        119.9 to 126.6            70.0 to 76.6
======================================  ========================  ========================

The insertion delay is the earliest and the latest clock arrival at any
register or SRAM clock pin. Like the arcs, it carries no derate, so the
chip derates it as it derates the arcs. The pulse widths are those needed
at the block's pin with an ideal input slew, and the models ask 10 to 96 ps
more than flat timing does. Unlike the arcs, the minimum period includes
the 28 ps setup uncertainty of the constraints, because a timer checks it
as it stands. The model writer takes the minimum period from the top's own
paths, with the tiles as timing models, and so gives 931.0 ps for ``clk``
at SS where the worst path lies inside a tile and needs 935.9 ps. The view
stage (``flow/views.tcl``) therefore raises each clock's minimum period to
the longest period check on a pin of that clock, here the tile's own
935.9 ps, and the models agree with flat timing.

The resets carry a setup and a hold arc against their own clock:

========================================  ========================  ========================
figure                                    SS model / flat           FF model / flat
========================================  ========================  ========================
``rst_n`` setup against ``clk``           -202.7 / -202.9           -139.6 / -139.6
``rst_n`` hold                            311.5 / 311.7             193.2 / 193.3
``rst_n`` delay under the bound           not in the model / 159.2  not in the model / 77.5
``rst_reg_n`` setup against ``clk_reg``   15.6 / 15.6               -9.8 / -9.7
``rst_reg_n`` hold                        34.4 / 34.4               38.7 / 38.6
``rst_reg_n`` delay under the bound       not in the model / 121.0  not in the model / 55.5
========================================  ========================  ========================

The setup and hold arcs count from the clock edge at the block's pin and
hold the synchronizer's clock latency inside, and they agree with flat
timing within 0.3 ps. The constraints, however, bound each reset with a
maximum delay of 941 ps that ignores clock latency. What a timer needs for
that bound is the delay from the pin to the first synchronizer flop plus
that flop's setup, 159.2 ps for ``rst_n`` at SS, and a model can't hold
such a figure. The trial therefore prints it from flat timing and leaves it
uncompared. The chip should time the resets against the clocks with the
models' arcs, or, where it bounds them as the block does, bound its own
path to the pin by 941 ps less the figure of the table (781.8 ps for
``rst_n`` at SS). A timer that applies the 941 ps bound to the model's
setup arc would let ``rst_n`` arrive 362 ps later than the block allows.

The hold arcs come from the hold check of the resets that the layout
restores for shift mode. The functional constraints check no hold from the
resets, so in functional mode the chip leaves these arcs out as well.

``scan_en`` has no input delay in functional mode, and the models were
written with it free. They time it from the edge of each clock at the pin,
as flat timing does with a zero input delay against each clock in turn:

======================================  ========================  ========================
figure                                  SS model / flat           FF model / flat
======================================  ========================  ========================
``scan_en`` setup against ``clk``       2181.5 / 2181.8           973.4 / 973.2
``scan_en`` hold against ``clk``        292.7 / 292.9             186.2 / 186.1
``scan_en`` setup against ``clk_reg``   1126.3 / 1126.0           508.6 / 508.7
``scan_en`` hold against ``clk_reg``    -211.3 / -211.2           -95.5 / -95.6
======================================  ========================  ========================

The setup of 2,182 ps at SS is longer than the functional ``clk`` period,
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
report of the 1.3 layouts (``make check-clocks``) gives:

=====================================  =================  =================
figure                                 SS                 FF
=====================================  =================  =================
``clk``, mean arrival at the top's     393.0 ps, skew     235.9 ps, skew
8,198 registers                        41.6 ps            30.0 ps
``clk`` at the 16 tiles' clock pins    233.3 to 245.3 ps  143.8 to 155.4 ps
``clk`` at the 6 SRAMs' clock pins     464.7 to 470.6 ps  273.7 to 279.4 ps
``clk_reg``, mean arrival at 76        121.9 ps, skew     73.7 ps, skew
registers                              3.6 ps             3.9 ps
=====================================  =================  =================

Sign-off computes the same mean for the port budgets. On the release 1.1
layout it read 394.3 ps at SS and 247.2 ps at FF (97.6 and 58.4 ps for
``clk_reg``), and the figure of the 1.3 sign-off was not taken into these
notes. The hand-off SDCs take the arrival at one register near the mean,
as the section on constraints gives. The SRAM clock pins now lie behind
the bank gates and see the edge 72 to 78 ps after the registers' mean at
SS, against 20 to 28 ps in release 1.1.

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
the scan swap and the stitcher put it on one of chains 16 to 18. In the 1.3
layouts it is flop 2,570 of chain 17. The table gives the 1.3 layouts:

=========  ============  =======  ========  =========  ===============================
chain      ports on      clock    flops     output     contents
=========  ============  =======  ========  =========  ===============================
0 to 15    south edge    clk      1,246     true       tile ``k`` (the tile's one chain)
16, 17     west edge     clk      2,731     inverted   the top's ``clk`` registers
18         west edge     clk      2,732     true       the top's ``clk`` registers
19         west edge     clk_reg  70        true       the register front end
=========  ============  =======  ========  =========  ===============================

The lengths come from ``build/stsr_tile/scan_chains.rpt`` and
``build/stsr_top/scan_chains.rpt`` of the 1.3 layouts. The polarity is what
the scan shift simulation of the final netlists (``make check-scan``) saw
at each output. A chain with an odd number of flops hands out the
complement of what was shifted in, because the kit's scan flop has only an
inverted output. The simulation shifted a pattern through all 20 chains
intact. A full load takes 2,732 shift cycles, 27.3 us at the 10 ns shift
period.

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

The 1.3 layouts keep every spare where it was. Each of the 560 spare
instances of the top's final DEF has the same master, place and orientation
as in the final DEF of release 1.2.1, whose spares stand where release 1.1
put them.

The spares are fixed and marked dont_touch in the database, so no flow
step moves, resizes or rewires them, and they are on no scan chain. They
count in the top's cells and its threshold mix. The floorplan check
(``make top-check``) counts every cluster and fails if one is missing,
moved, not RVT, or has an input that is not tied or an output that is
used. A fix that takes a spare flop must also stitch it into a chain to
keep full scan. Sign-off's structure, equivalence and crossing checks
passed with the spares in place, since an output that drives nothing and a
clock held by a tie cell are neither timed nor compared.

Every spare is free in release 1.3. In the top's final netlist each of the
560 has every input on a tie net of its cluster and every output open. A
spare is free while it is dont_touch with every input on a tie net, which is
how a fix finds the spares that it can take.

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
current per bump       about 3.4 mA (VDD) and 3.5 mA (VSS) on average, the
                       118.57 mW of the 1.3 sign-off at 0.7 V shared over the
                       bumps of each rail
=====================  ==========================================================

Each bump lands on every M9 strap of its own rail that lies wholly under it.
The M9 and M8 straps are 2 um wide, with a strap of each rail every 10.8 um,
so any bump position on the pattern covers at least one strap of its rail.

The first full sign-off runs of the 1.3 layouts (run record *Power
recovery of release 1.3*) give the block 118.57 mW at TT over the
testbench's workload run, each tile 4.794 mW of it. The standard cells
draw 94.07 mW, which is the block power less the six SRAMs' Liberty power
and their 2.5 mW estimates. The SRAMs' share is an estimate (see Estimates
and what was not checked).

The static IR budget is 3 % per rail (21 mV at 0.7 V), counted from the
bumps. It is split as 2.5 % in the top's grid, from the bumps to the tiles'
M5 supply pins, and 0.5 % inside a tile, from those pins to its cells. The
two drops add. Drop in the package and bumps is the chip's own. For the drop
and the power figures, sign-off adds 2.5 mW to what each SRAM's Liberty
gives, so the grid near the SRAMs is sized for about 5.5 mW an SRAM.

The static drop per rail below is that of the recorded sign-off runs of
the 1.3 layouts (run record *Power recovery of release 1.3*).

===========  ====  ====================  =====  ================================
level        rail  drop                  share  worst point
===========  ====  ====================  =====  ================================
stsr_top     VDD   1.408 % (9.86 mV)     2.5 %  at tile 10's supply pins
stsr_top     VSS   1.369 % (9.58 mV)     2.5 %  at tile 11's supply pins
stsr_tile    VDD   0.149 % (1.04 mV)     0.5 %  a clock buffer of the tile
stsr_tile    VSS   0.183 % (1.28 mV)     0.5 %  a clock buffer of the tile
===========  ====  ====================  =====  ================================

Even added worst to worst, VDD through the top and a tile drops 1.56 % of
the 3 % (release 1.1: 1.87 %). Those figures count the SRAMs at their
Liberty power plus 2.5 mW each and every tile at the 4.794 mW of its own
workload run. In release 1.1 the worst top point was an SRAM clock buffer
on the north edge, which the bank's clock gate has replaced.

Threshold mix and leakage
-------------------------

Each level holds at most 25 % SLVT and at least 35 % RVT of its standard
cells, and the product's standby leakage budget is written against the mix
that the block ships with. After the Vt recovery stage the final netlists
of the 1.3 layouts hold (``handoff/stsr_top.vt.rpt``, from ``make
check-vt``):

==============================  =======  ======  ======  ======  ===========  ===========
level                           cells    RVT     LVT     SLVT    leakage TT   leakage FF
==============================  =======  ======  ======  ======  ===========  ===========
``stsr_tile``                   9,026    83.9 %  16.1 %  0.0 %   3.994 uW     2.315 uW
``stsr_top``, its own cells     48,380   84.4 %  13.2 %  2.4 %   37.854 uW    23.119 uW
block (top and 16 tiles)        192,796  84.0 %  15.4 %  0.6 %   101.751 uW   60.161 uW
==============================  =======  ======  ======  ======  ===========  ===========

Leakage is summed from each cell's Liberty leakage at TT (25 C, 0.70 V) and
FF (0 C, 0.77 V), with the states of each cell taken as equally likely.
Taps, fillers, decaps and the SRAMs are left out. The top's cells include
its 560 spare cells, all RVT. Before the recovery the block leaked
161.792 uW at TT, so the stage saved 37 %. Release 1.2.1 leaked 87.993 uW
at TT, with fewer LVT cells in the tile (14.8 %) and fewer SLVT cells at
the top (1.6 %).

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
ones. The files committed now are those of the 1.3 layouts. Each of the
fourteen that ``make handoff`` wrote from these layouts is byte-identical to
its committed copy, and the abstract and the pin-order file are those of
release 1.2.1 (section Release 1.3).

``make handoff-trials`` passed on the 1.3 layouts. The abstract was placed
in a die of 700 by 400 um with 300 registers around it, and all 306 signal
pins were routed without a violation. The abstract check found the LEF's
outline equal to the GDS's, 308 pins against 308 pin labels, supplies
included, and the metal of every layer from M1 to M9 inside one
obstruction. The model and SDC trials gave the figures of the sections
Port timing, Constraints and Clock, reset and test pins in the models.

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
take each SRAM's power from that Liberty plus 2.5 mW. So is what the
SRAM bank gates of release 1.3 save, since the fakeram Liberty charges
every clock edge whether or not the bank is enabled. The port arcs do not
touch an SRAM, since every port path starts or ends at a register, and the
tile's figures involve no SRAM at all.

Not checked, or checked only in part:

* The SRAMs are empty cells in the GDS, because the kit's SRAM has no
  layout. DRC and LVS took them as their LEF pins, and the abstract check
  did not compare their own metal with the obstructions.
* The kit has no antenna rules, so no antenna check ran at either level.
* DRC of the top runs on a sample of the die's windows. In release 1.1 it
  judged 226 of the 1,128, as its sign-off report notes, and two more
  draws with other seeds judged 226 windows each and found no marker, so
  about 390 different windows, a third of the die, were judged in all
  (run record *Further draws of DRC windows and mutants*). No further draw
  was made on the 1.3 layouts. The tile's DRC covers the whole tile.
  Markers of the rules that stock blocks break too are not judged. Release
  1.1 had 95,017 at the top in 16 rules and 9,104 in the tile in 9 rules,
  and the 1.3 counts were not taken into these notes.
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
* drive ``pw_ready`` of a release 1.3 block back into ``pw_addr[7]``
  through combinational logic, since that closes a loop through the block
* release a reset shorter than its minimum length without a full reset
  after it
* start traffic before both resets have been applied with the clocks
  running, at power-up and again after scan
* raise ``test_mode`` in functional operation, or leave ``scan_in`` open
* use ``reg_rdata`` while ``reg_ack`` is low
