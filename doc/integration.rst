Integration notes
=================

``stsr_top`` is a hard block, a 2:1 rectangle of 466.56 by 233.28 um with
its long edge north. It holds the sixteen tiles, the six frame SRAMs and the
logic that all tiles use, and it is placed as one macro. What its ports
do is given in the *STSR up-converter interface*. These notes give what the
chip needs to place, connect, time, test and power it.

Release 2.0 runs ``clk`` at 841 ps (1.189 GHz), where release 1.3 ran at
941 ps, and both levels were laid out again for it. Its outline, pins and
port budgets in time are those of release 1.3, and its ports act as in
release 1.3 except at the patch write port (section Release 2.0). The
figures below are those of the final 2.0 layouts of commit ``782e073``, from
which the hand-off files under ``handoff/`` come (``c10ea0b``), and each table names the
report or run that gave it. The hand-off trials behind the pin, abstract
and timing figures were run on these layouts, and the run record
*Hand-off trials of release 2.0* gives their results. The few figures that
were not measured again are marked with the release that they belong to.
What each release changed for the chip is given in the *STSR up-converter
releases*.

Release 2.0
-----------

Release 2.0 is the speed grade for UHD120 (*STSR up-converter
specification*, Speed grade of release 2.0). ``clk`` runs at 841 ps, and
the neighbours keep their port budgets in time, so the block's own share of
every ``clk`` port path is 100 ps shorter than in release 1.3. The patch
write port changes as follows, and the compensator must be built for it
(*STSR up-converter interface*, Halves and ownership, Write register and
Core reset):

* **Registered ready.** ``pw_ready`` comes from a register, which the block
  sets a cycle ahead from its read schedule. Inside the block there is no
  path from ``pw_addr``, ``pw_valid`` or any other input to ``pw_ready``, so
  ``pw_ready`` is a plain clock-to-output path in its 400 ps budget and
  ``pw_addr[7]`` a plain input in its own. Neither the models nor flat
  timing of the 2.0 layouts have an arc from any input to any output. The
  arc from ``pw_addr[7]`` to ``pw_ready`` belongs to release 1.3 (section
  Release 1.3).
* **One word for an owned half is taken.** In release 1.3 ``pw_ready`` was
  low while ``pw_addr[7]`` named an owned half, and the writer could keep
  the word on offer or switch to the other half. From release 2.0
  ``pw_ready`` does not look at the address. A word for an owned half is
  taken and waits in the block's write register, with ``pw_ready`` low,
  until the half is released and then up to 12 cycles for its bank. No
  other word is taken meanwhile, whichever half it is for.
* **Reset edges.** They are those of release 1.3. ``pw_ready`` goes low
  with ``px_valid`` at the edge at which a core reset takes effect, and
  rises at the edge at which the reset ends, which begins cycle 0 of the
  first slot. A word taken at the edge at which the reset takes effect is
  dropped.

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

What changed from release 1.3
-----------------------------

Besides the clock and the patch write port, release 2.0 changes the
following for the chip:

* **Masks.** Both levels were laid out again, so the chip must take the new
  GDS whole. Compared layer by layer with the GDS of release 1.3, both
  flattened from the top cell (``make mask-compare``), every layer that
  carries cells or signal wiring differs: gate, gate cut, active, LIG,
  LISD, SDT, V0 to V6, M1 to M7 and the LVT mark. The SLVT mark is empty
  in 2.0 (6,177 shapes in 1.3), since neither level holds an SLVT cell. The
  well, fin and select layers, the cell boundaries and the upper supply
  grid (V7, M8, V8 and M9) came out equal in shape, and so did the top's
  pin shapes and pin labels on M4, M5 and M9. Inside the block the tiles'
  own pins moved along the tile edges (189 of the tile's 194 pin labels on
  M5), which no chip wire reaches. The cells' pin labels on the pin
  datatypes moved with the cells.
* **Pins.** No pin moves, and the outline stays. The pin-order file of
  the 2.0 layouts is byte-identical to that of release 1.3 (commit
  ``5c3b0a5``), and the abstract ``stsr_top.lef`` differs from 1.3's only in
  the obstruction rectangles on ``SLVTN`` and ``SLVTP``, which it no longer
  carries because the 2.0 top holds no SLVT cell (``diff`` of the two
  files, four lines). A chip flow that takes its threshold marks from the
  abstract sees none over the block.
* **Timing models and plain SDCs.** All are new, and they come at three
  corners now: ``stsr_top_tt.lib``, ``stsr_top.func.tt.sdc`` and
  ``stsr_top.shift.tt.sdc`` join the SS and FF files. The functional SDCs
  change in the ``clk`` period and in the three bounds of 941 ps (the two of
  the register crossing and that of the resets), now 841 ps, and the shift
  SDCs in the two bounds of the crossing. Every port delay moves with the
  clock arrival that it holds (section Constraints). The ``clk`` arrival at
  SS rose from 421.98 to 456.00 ps late and from 366.67 to 397.29 ps early,
  and the ``clk_reg`` arrival from 130.77 to 190.25 ps and from 112.97 to
  166.95 ps. Every other statement is unchanged. The models' arcs moved with
  the new trees (section Port timing), and the ``pw_addr[7]`` to
  ``pw_ready`` arcs are gone.
* **Threshold mix.** Neither level holds an SLVT cell. The tile is 76.4 %
  RVT and the top's own cells 71.8 % (83.9 and 84.4 % in release 1.3), and
  the block leaks 112.57 uW at TT against 101.75 uW (``stsr_top.vt.rpt`` of
  each release, section Threshold mix and leakage).
* **Spare cells.** None moved, and all 560 are still free. Every spare
  instance of the 2.0 final DEF has the master, place and orientation that
  it has in the final DEF of release 1.3, and in the 2.0 final netlist
  every input of each spare is on a tie net of its cluster and every output
  is open (run record *Hand-off trials of release 2.0*, Spares and
  chains).
* **Scan.** The chains of the top were stitched again after the clock tree,
  so the lengths of chains 16 to 18 changed, and none of them inverts now
  (``scan_chains.rpt`` of each release and ``make check-scan`` on the final
  layouts, section Test). ``frame_done`` sits in another chain and place
  than in release 1.3, which the final netlist gives. The tile chains and
  chain 19 are as they were. The test patterns must be written again for
  the new netlist.

========  ==============  ==============  ==============  ==============
chain     1.3 flops       1.3 output      2.0 flops       2.0 output
========  ==============  ==============  ==============  ==============
0 to 15   1,246           true            1,246           true
16        2,731           inverted        2,732           true
17        2,731           inverted        2,744           true
18        2,732           true            2,720           true
19        70              true            70              true
========  ==============  ==============  ==============  ==============

* **Power.** The block draws 133.18 mW at the testbench's workload, against
  118.57 mW in release 1.3 at 941 ps and 130.89 mW for release 1.3 scaled
  to 841 ps at the same energy a cycle (``runs/power_compare_1.txt``). The
  standard cells draw 107.68 mW of it (1.3: 94.07 mW), each tile 5.426 mW.
  The SRAMs' part is an estimate, as in release 1.3. The current per bump
  rises with the power, to about 3.8 mA on VDD and 3.9 mA on VSS.

Release 1.3
-----------

Release 1.3 lowered the block's power with more clock gating in the RTL
(*STSR up-converter specification*, Implementation budgets, Power). Its
changes for the chip, against release 1.2.1, are kept here as they were
written for it:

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
  SS). Every port met its budget at 941 ps.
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

In the 1.3 layouts one path crosses the block without a register.
``pw_ready`` follows ``pw_addr[7]`` through the half selection. The 1.3
models give this arc, from the hand-off trial on the 1.3 layouts:

=============================  ========  ========
arc ``pw_addr[7]`` to          SS (ps)   FF (ps)
``pw_ready``, release 1.3
=============================  ========  ========
late                           84.2      48.7
early                          62.5      37.0
=============================  ========  ========

Flat timing read 84.2 and 62.5 ps at SS and 48.6 and 37.1 ps at FF, so the
model agreed with it within 0.1 ps. With a block of release 1.3 the
compensator must fit its launch of ``pw_addr[7]`` and its capture of
``pw_ready`` into the two 400 ps budgets, which leave the block 113 ps of
the 941 ps period for this arc, and it must not drive ``pw_ready`` back into
``pw_addr[7]`` through combinational logic, since that closes a loop
through the block.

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
any pin that the constraint does not fix. On the 2.0 layouts, as part of
``make handoff``, it reported 185 fixed pins on the north edge, 89 on the
west edge and 32 on the south edge, and no pin that is held only to an
edge or free. The neighbours place their own pins to match this file.

Signals use M1 to M7. M8 and M9 carry only power, and the chip routes
nothing over the block.

Port timing
-----------

The models (``handoff/stsr_top_ss.lib`` at 0.63 V and 100 C,
``handoff/stsr_top_tt.lib`` at 0.70 V and 25 C, ``handoff/stsr_top_ff.lib``
at 0.77 V and 0 C) were each written from the routed top in a session with
that corner alone, in functional mode and without input drivers. Their
arcs count from the clock edge at the block's own ``clk`` or ``clk_reg`` pin
and hold no clock uncertainty. The tables themselves carry no derate
either. The block's constraints derate cells and nets by 5 % late and
early, and the chip must apply the same derate to the block's arcs. Without
it every arc reads about 5 % short (in release 1.3 the late ``px_valid`` at
SS read 735.2 ps instead of 772.0 ps).

The tables below give the worst arc of each port group as the models give
it, without the derate, with the constraints' loads (4 fF on the patch and pixel
outputs, 10 fF on the others) and ideal input slews. Setup and hold are the
requirements of an input before and after the clock edge at the block's
pin, and a negative setup means that the input may arrive after that edge.
Outputs give the clock-to-output delay, late and early. All figures are in
ps, from the hand-off trial (``make trial-timing``) on the 2.0 layouts.

==================  =======  ======  =====  ======  =====  ======  =====
input               clock    SS      SS     TT      TT     FF      FF
                             setup   hold   setup   hold   setup   hold
==================  =======  ======  =====  ======  =====  ======  =====
``pw_valid``        clk      -58.5   276.2  -75.1   225.7  -79.1   193.8
``pw_addr``         clk      -71.5   352.2  -74.1   275.0  -70.5   228.0
``pw_frame``        clk      -62.8   318.3  -76.4   246.2  -79.1   205.3
``pw_bank``         clk      -97.7   323.6  -97.6   254.3  -94.8   212.7
``pw_data``         clk      -164.2  321.8  -149.1  256.5  -134.8  215.9
``px_ready``        clk      -147.2  346.5  -125.2  267.3  -109.6  222.5
``reg_req``         clk_reg  62.8    70.5   30.1    59.8   13.3    51.6
``reg_write``       clk_reg  87.1    9.9    44.3    18.8   24.4    22.0
``reg_addr``        clk_reg  108.1   101.6  58.8    85.9   35.9    73.7
``reg_wdata``       clk_reg  128.2   101.6  86.1    83.3   62.6    70.3
``scan_in[15:0]``   clk      -179.6  326.1  -144.0  256.4  -123.7  217.4
``scan_in[18:16]``  clk      -177.0  306.8  -156.0  246.1  -142.0  211.2
``scan_in[19]``     clk_reg  -59.8   121.9  -51.9   96.8   -49.3   82.6
==================  =======  ======  =====  ======  =====  ======  =====

===================  =======  =====  =====  =====  =====  =====  =====
output               clock    SS     SS     TT     TT     FF     FF
                              late   early  late   early  late   early
===================  =======  =====  =====  =====  =====  =====  =====
``pw_ready``         clk      808.6  670.8  584.4  491.5  462.1  384.6
``px_data``          clk      670.8  539.8  486.4  398.3  381.6  317.6
``px_valid``         clk      718.5  601.7  531.7  442.3  425.5  351.0
``px_line``          clk      736.9  614.0  539.7  450.8  432.5  357.2
``px_frame``         clk      722.6  601.2  530.2  443.1  424.7  351.5
``reg_ack``          clk_reg  570.6  440.3  394.4  310.9  295.0  236.2
``reg_rdata``        clk_reg  687.2  384.7  465.9  275.0  341.6  212.0
``scan_out[15:0]``   clk      656.9  521.3  481.2  387.0  382.6  309.7
``scan_out[18:16]``  clk      654.4  554.0  481.4  409.5  383.5  326.8
``scan_out[19]``     clk_reg  494.6  438.5  352.1  309.4  269.4  235.8
===================  =======  =====  =====  =====  =====  =====  =====

The specification's budgets count from the mean clock arrival at the
block's registers, and at 841 ps they leave the block 100 ps less than in
release 1.3:

=========================================  =======  =========  =========
ports                                      clock    outside    inside
                                                    (ps)       (ps)
=========================================  =======  =========  =========
``pw_valid``, ``pw_addr``, ``pw_frame``,   clk      400        413
``pw_bank``, ``pw_data``, ``pw_ready``
``px_ready``, ``px_valid``, ``px_data``,   clk      470        343
``px_line``, ``px_frame``
``scan_in[18:0]``, ``scan_out[18:0]``      clk      470        343
``reg_*``, ``scan_in[19]``,                clk_reg  4,500      5,472
``scan_out[19]``
=========================================  =======  =========  =========

The inside share is the period less the 28 ps of setup uncertainty and the
neighbour's share (841 - 28 - 400 = 413 ps, for example). Each reset is
bounded by 841 ps from its pin to its synchronizer, without clock latency.
Flat timing of both levels with the block's own constraints, as the SDC
trial runs it on the flow's side, gives the slack of every port against
these budgets in functional mode. The worst port of each group, in ps:

===================  ======  ======  ======  =====  =====  =====
port                 setup   setup   setup   hold   hold   hold
                     SS      TT      FF      SS     TT     FF
===================  ======  ======  ======  =====  =====  =====
``pw_valid``         18.6    146.5   214.0   107.6  63.0   40.5
``pw_addr``          23.2    138.2   200.8   39.0   18.4   9.5
``pw_frame``         20.9    146.8   213.5   66.0   43.0   29.4
``pw_bank``          54.2    166.8   228.6   61.6   35.2   22.2
``pw_data``          126.2   221.8   270.3   64.0   33.4   19.3
``px_ready``         17.5    116.4   167.4   50.6   30.0   17.6
``pw_ready``         46.1    163.8   224.2   276.6  190.4  137.1
``px_data``          113.9   191.2   234.3   145.5  97.2   70.2
``px_valid``         66.1    146.0   190.4   208.5  142.1  103.8
``px_line``          47.7    138.1   183.4   220.6  151.6  111.8
``px_frame``         61.9    147.5   191.2   208.0  142.6  105.0
``reg_req``          5173.3  5272.8  5326.6  120.0  78.7   56.6
``reg_write``        5158.5  5264.2  5318.7  171.4  114.0  82.5
``reg_addr``         5134.6  5247.2  5306.3  76.5   44.9   29.7
``reg_wdata``        5096.4  5216.7  5276.9  63.9   37.6   25.1
``reg_ack``          5081.6  5215.2  5289.6  273.3  181.5  128.5
``reg_rdata``        4965.1  5143.7  5243.2  217.5  145.6  104.4
``scan_in[15:0]``    51.9    134.9   181.8   67.7   39.4   21.9
``scan_in[18:16]``   61.1    155.4   206.4   76.4   42.2   22.7
``scan_in[19]``      5337.3  5377.1  5402.6  35.4   20.6   11.9
``scan_out[15:0]``   128.6   196.8   233.8   126.7  85.9   62.4
``scan_out[18:16]``  130.3   196.3   232.6   160.1  108.5  79.3
``scan_out[19]``     5157.8  5257.5  5315.2  271.2  179.9  128.1
``rst_n``            157.2   346.0   452.6   -      -      -
``rst_reg_n``        478.6   585.3   642.6   -      -      -
===================  ======  ======  ======  =====  =====  =====

Every port meets its budget at every corner. The tightest are ``px_ready``
(17.5 ps at SS) and the patch inputs (``pw_valid`` 18.6 ps,
``pw_frame[1]`` 20.9 ps, ``pw_addr[7]`` 23.2 ps). The constraints launch each reset at the
registers' clock arrival, so its slack is what is left of the 841 ps once
that arrival (451.23 ps for ``clk`` at SS) and the block's share of the
bound are taken off (section Clock, reset and test pins in the models).
The functional constraints check no hold from the resets. These slacks come
from the SDC trial on the 2.0 layouts (``make trial-sdc``, the flow's side
of each functional session), and the plain SDCs give the same slacks within
0.01 ps (see Constraints).

The hand-off SDCs take the clock arrival at a register near the mean, which
the ``clk`` edge reaches 393.8 to 451.2 ps after the ``clk`` pin at SS,
297.9 to 340.5 ps at TT and 243.0 to 277.4 ps at FF, and the ``clk_reg``
edge 167.0 to 190.3, 126.4 to 144.1 and 103.2 to 117.1 ps after the
``clk_reg`` pin (early to late, with the derate). Take ``px_valid`` at SS.
The SDC sets its ``-max`` output delay to 470 - 451.23 = 18.77 ps, so it
must be valid 841 - 28 - 18.77 = 794.2 ps after the ``clk`` edge at the
pin. The model gives 718.5 ps, which leaves 75.7 ps. Flat timing reads
66.1 ps, because the constraints drive every input, ``clk`` included,
through a ``BUFx2``, whose delay and slew the models, written with an
ideal input slew, leave to the chip's own clock driver. An input works the
other way round. ``pw_addr[7]`` must arrive 71.5 ps after the next edge at
the pin at the latest, less the 28 ps of uncertainty, so by 884.5 ps after
the edge that launches it. Its budget lets it arrive 451.23 + 400 = 851.23
ps after that edge, so the model leaves 33.3 ps and flat timing 23.2 ps.
The chip therefore clocks the neighbours' port registers at these insertion
delays, at each corner.

The hand-off trial timed each model alone and compared it, arc by arc, with
flat timing of both levels at the same corner. Of the 590 arcs of the data
ports at each corner the median difference is 0.2 ps at SS and TT and
0.1 ps at FF, and the trial passed at every corner, so none is optimistic
by more than its 2 ps. Two arcs are pessimistic by more than 2 ps: the
setup of ``reg_req`` by 3.8 ps at SS and 3.0 ps at TT, and the early
``px_line`` output by 2.2 ps at FF. That costs margin at the chip level but hides nothing. The trial
also compares 24 figures of the clock, reset and scan enable pins at each
corner, as the section Clock, reset and test pins in the models explains.
The two arcs from ``pw_addr[7]`` to ``pw_ready`` that the 1.3 models had
are gone from both views.

Flat timing of both levels with the block's own constraints (``make
check-flat-timing``) meets every mode and corner on the 2.0 layouts:

=====  ======  ==========  =========
mode   corner  setup (ps)  hold (ps)
=====  ======  ==========  =========
func   SS      +5.5        +32.6
func   FF      +167.4      +9.2
shift  SS      +89.9       +32.6
shift  FF      +489.4      +9.2
=====  ======  ==========  =========

The worst setup path at SS lies inside the tiles, in the tap units, as the
minimum period of the SS model shows. The tile's own sign-off of its 2.0
layout read setup +8.5 ps and hold +10.9 ps (``runs/signoff.csv``, tile
rows), and the top's setup +5.5 ps and hold +8.6 ps (run record *Release
2.0 layouts through sign-off*).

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
the 2.0 layouts add these arrivals, in ps after the clock pin, as the
``handoff sdc`` lines of the ``make handoff`` log give them:

=========================  =====  ======  ========  =========  ============  =============
file                       mode   corner  clk late  clk early  clk_reg late  clk_reg early
=========================  =====  ======  ========  =========  ============  =============
``stsr_top.func.ss.sdc``   func   SS      451.23    393.79     190.25        166.95
``stsr_top.func.tt.sdc``   func   TT      340.52    297.91     144.05        126.43
``stsr_top.func.ff.sdc``   func   FF      277.41    242.96     117.09        103.18
``stsr_top.shift.ss.sdc``  shift  SS      451.23    393.79     190.25        166.95
``stsr_top.shift.tt.sdc``  shift  TT      340.52    297.91     144.05        126.43
``stsr_top.shift.ff.sdc``  shift  FF      277.41    242.96     117.09        103.18
=========================  =====  ======  ========  =========  ============  =============

The ``clk`` arrival is taken at a register near the mean, a tap unit
register inside a tile at SS and TT
(``tiles[2].u_tile/units[0].u_tap.contribution[4]$_DFF_P_`` at SS), since
the 16 tiles hold most of the block's ``clk`` registers, and a register of
the merger at FF. The ``clk_reg`` arrival is taken in the register
front end. Take the pixel outputs in functional mode at SS. Their budget is
470 ps before the next clock edge at the registers, so the file sets a
``-max`` output delay of 470 - 451.23 = 18.77 ps and a ``-min`` output
delay of 0 - 393.79 = -393.79 ps. The patch inputs get 400 + 451.23 =
851.23 ps (``-max``) and 393.79 ps (``-min``). Every register is clocked in
both modes, so shift mode takes the same registers as the functional mode.
The numbers follow the layout, so every new layout brings new files. Those
of 2.0 differ from those of 1.3 in the clock period, the bounds of 841 ps
and the port delays (section What changed from release 1.3).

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
and the slacks are written to 0.001 ps. On the 2.0 layouts every mode and
corner passed (``make trial-sdc``, run record *Hand-off trials of release
2.0*):

=====  ======  =======  =======  ==========  =========================
mode   corner  setup    hold     worst (ps)  where
               ports    ports
=====  ======  =======  =======  ==========  =========================
func   SS      299      297      0.005       ``reg_rdata[3]`` setup
func   TT      299      297      0.005       ``pw_addr[0]`` setup
func   FF      299      297      0.005       ``reg_rdata[17]`` hold
shift  SS      299      299      0.005       ``pw_data[6]`` setup
shift  TT      299      299      0.006       ``pw_data[50]`` setup
shift  FF      299      299      0.005       ``reg_rdata[17]`` hold
=====  ======  =======  =======  ==========  =========================

The setup and hold columns count the ports compared. The other ports have no
slack in either session. ``scan_en`` and ``test_mode`` are held by case
analysis, ``reg_wdata[27:31]`` drive nothing, and the resets have no hold
check in the functional mode. On the release 1.1 layout, with the kit's own
SEQ file, the shift rows read 158 ports, since ``pw_addr[0:6]``,
``pw_bank``, ``pw_data`` and the ports of chains 16 to 18 ended at registers
behind clock gates. That was not tried again on later layouts. In every mode
and corner the two sessions had the same constraints, 930 statements in func
and 928 in shift, 604 of them port delays.

The trial fails on a difference over the tolerance, on a port or a
constraint that only one session has, and on a missing or unreadable file.
``make trial-sdc-refuses`` moves the ``-max`` budget of the patch inputs
50 ps later in the functional SS file. On an earlier 2.0 layout the trial then
failed with ``140 slacks differ by more than 0.01 ps``, at every patch
input (``pw_addr[0] setup slack differs by -49.996 ps``, for example), and
it also failed on a missing SDC. On the release 1.1 layout it failed at
141, ``pw_ready`` included, which then followed ``pw_addr[7]``. The TT
refusal (``make trial-sdc-refuses-tt``) failed as it must on the layouts of
``43ad28d`` and was not run on the final 2.0 layouts.

Clock, reset and test pins in the models
----------------------------------------

Besides the arcs of the data ports, the models carry figures for the clock
pins, the two resets and ``scan_en``. The hand-off trial compares each of
them with flat timing under the same constraints and with the same rule
(``make trial-timing``). The figures below are those of the trial on the
2.0 layouts, and the run record *Hand-off models: clock, reset and test
pins against flat timing* explains how each is read. All figures are in
ps.

The clock pins carry a minimum period, a minimum high and low pulse width
and the insertion delay, earliest and latest, of a rising and a falling
edge:

=================================  ===============  ===============  ===============
figure                             SS model / flat  TT model / flat  FF model / flat
=================================  ===============  ===============  ===============
``clk`` minimum period             835.9 / 835.5    593.7 / 592.9    466.6 / 466.5
``clk`` minimum high pulse         127.9 / 38.3     87.2 / 29.3      72.3 / 22.5
``clk`` minimum low pulse          191.4 / 92.3     134.3 / 61.6     101.9 / 44.9
``clk`` insertion delay, rise      354.7 to 446.1   266.0 to 338.2   215.7 to 277.7
                                   / 354.6 to       / 265.9 to       / 215.6 to
                                   445.9            338.0            277.6
``clk`` insertion delay, fall      366.8 to 479.8   276.2 to 359.5   224.4 to 296.6
                                   / 366.7 to       / 276.1 to       / 224.4 to
                                   479.6            359.4            296.5
``clk_reg`` minimum period         872.8 / 872.3    590.6 / 590.4    431.4 / 431.3
``clk_reg`` minimum high pulse     103.4 / 49.6     71.5 / 36.6      51.0 / 29.0
``clk_reg`` minimum low pulse      86.5 / 65.2      58.4 / 42.1      43.3 / 29.9
``clk_reg`` insertion delay, rise  165.5 to 179.7   126.1 to 139.7   103.1 to 116.2
                                   / 165.5 to       / 126.1 to       / 103.1 to
                                   179.7            139.7            116.2
``clk_reg`` insertion delay, fall  178.8 to 193.8   134.1 to 149.1   108.6 to 123.2
                                   / 178.9 to       / 134.0 to       / 108.6 to
                                   193.8            149.1            123.2
=================================  ===============  ===============  ===============

The insertion delay is the earliest and the latest clock arrival at any
register or SRAM clock pin. Like the arcs, it carries no derate, so the
chip derates it as it derates the arcs. The pulse widths are those needed
at the block's pin with an ideal input slew, and the models ask 13 to 100
ps more than flat timing does. Unlike the arcs, the minimum period includes
the 28 ps setup uncertainty of the constraints, because a timer checks it
as it stands. The model writer takes the minimum period from the top's own
paths, with the tiles as timing models, and so gives 831.0 ps for ``clk``
at SS where the worst path lies inside a tile and needs 835.9 ps. The view
stage (``flow/views.tcl``) therefore raises each clock's minimum period to
the longest period check on a pin of that clock, here the tile's own
835.9 ps, and the models agree with flat timing. Only the SS model of
``clk`` was raised on the 2.0 layouts. At 841 ps that leaves 5.1 ps
between the SS minimum period and the clock.

The resets carry a setup and a hold arc against their own clock:

=====================================  ===============  ===============  ===============
figure                                 SS model / flat  TT model / flat  FF model / flat
=====================================  ===============  ===============  ===============
``rst_n`` setup against ``clk``        -181.8 / -181.7  -156.6 / -156.5  -141.2 / -141.1
``rst_n`` hold                         284.0 / 283.8    231.7 / 231.6    201.6 / 201.5
``rst_n`` delay under the bound        - / 222.1        - / 147.8        - / 106.6
``rst_reg_n`` setup against            2.7 / 2.6        -18.8 / -18.8    -26.5 / -26.5
``clk_reg``
``rst_reg_n`` hold                     58.5 / 58.6      61.2 / 61.2      63.3 / 63.3
``rst_reg_n`` delay under the bound    - / 166.0        - / 107.6        - / 78.3
=====================================  ===============  ===============  ===============

The setup and hold arcs count from the clock edge at the block's pin and
hold the synchronizer's clock latency inside, and they agree with flat
timing within 0.3 ps. The constraints, however, bound each reset with a
maximum delay of 841 ps that ignores clock latency. What a timer needs for
that bound is the delay from the pin to the first synchronizer flop plus
that flop's setup, which is the block's share of the bound. The models
cannot hold it (the dashes above), so the trial prints it from flat timing
and leaves it uncompared. At SS the block takes 222.1 ps of the 841 ps for
``rst_n`` and 166.0 ps for ``rst_reg_n``, against 159.2 and 121.0 ps of
941 ps in release 1.3.

The chip should time the resets against the clocks with the models' arcs,
or, where it bounds them as the block does, bound its own path to the pin
by 841 ps less the block's share:

=============  ========  ========  ========
reset          SS (ps)   TT (ps)   FF (ps)
=============  ========  ========  ========
``rst_n``      618.9     693.2     734.4
``rst_reg_n``  675.0     733.4     762.7
=============  ========  ========  ========

A timer that applies the 841 ps bound to the model's setup arc would let
``rst_n`` arrive 403.9 ps later than the block allows at SS (the 181.8 ps
of the arc and the 222.1 ps share).

The hold arcs come from the hold check of the resets that the layout
restores for shift mode. The functional constraints check no hold from the
resets, so in functional mode the chip leaves these arcs out as well.

``scan_en`` has no input delay in functional mode, and the models were
written with it free. They time it from the edge of each clock at the pin,
as flat timing does with a zero input delay against each clock in turn:

=====================================  ===============  ===============  ===============
figure                                 SS model / flat  TT model / flat  FF model / flat
=====================================  ===============  ===============  ===============
``scan_en`` setup against ``clk``      2022.0 / 2022.4  1293.3 / 1293.6  900.5 / 899.8
``scan_en`` hold against ``clk``       314.3 / 314.1    245.6 / 245.6    209.0 / 209.0
``scan_en`` setup against ``clk_reg``  1282.9 / 1282.9  824.5 / 824.4    579.4 / 579.3
``scan_en`` hold against ``clk_reg``   -59.1 / -59.0    -28.3 / -28.3    -10.5 / -10.5
=====================================  ===============  ===============  ===============

The setup of 2,022 ps at SS is longer than the functional ``clk`` period,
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
``clk``        841 ps (1.189 GHz) or slower (941 ps up to  10 ns         everything but the
               release 1.3)                                              register front end
``clk_reg``    10 ns (100 MHz) or slower, asynchronous     10 ns         register front end
               to ``clk``
=============  ==========================================  ============  =========================

Both clocks are used on their rising edge and timed with a 50 % duty
cycle. The block builds its own trees from the two west pins. The clock
report of the 2.0 layouts (``make check-clocks``) gives:

=====================================  =================  =================
figure                                 SS                 FF
=====================================  =================  =================
``clk``, mean arrival at the top's     429.1 ps, skew     264.9 ps, skew
8,200 registers                        44.9 ps            27.7 ps
``clk`` at the 16 tiles' clock pins    245.4 to 260.2 ps  153.0 to 166.5 ps
``clk`` at the 6 SRAMs' clock pins     366.5 to 386.0 ps  221.8 to 235.2 ps
``clk_reg``, mean arrival at 76        178.6 ps, skew     110.3 ps, skew
registers                              10.1 ps            10.6 ps
=====================================  =================  =================

The ``clk`` skew over the top's registers at SS is over the limit of 42 ps
(5 % of the period) that the clock report holds each level to, so ``make
check-clocks`` fails on the 2.0 top at SS. The earliest registers are the
merger's frame counter under the pixel pins, the latest the gradient's
first row. It passes at FF and on the tile (7.9 ps at SS), and sign-off's
port skew, over the registers on port paths, is 26.1 ps. The skew is
already inside every arc and slack of these notes, so it changes no figure
that the chip uses. Release 1.3 read 41.6 ps at SS against its limit of 47
ps. Sign-off computes the same mean for the port budgets, and the hand-off
SDCs take the arrival at one register near it, as the section Constraints
gives. The SRAM clock pins lie behind the bank gates and are now clocked
ahead of the registers, 43 to 63 ps before their mean at SS, where release
1.3 clocked them 72 to 78 ps after it.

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
edge that sees ``rst_n`` low, and ``reg_ack``, with ``clk`` at its
functional period, at the latest from the third ``clk_reg`` edge after
``rst_n`` falls. A register access in progress is dropped, and a
``reg_req`` still high after the reset is served again, so that access may
be done twice. ``pw_ready`` rises at the edge at which the core reset ends
(the second ``clk`` edge that sees ``rst_n`` high), which begins cycle 0 of
the first slot.

A register reset alone returns the front end to idle and holds ``reg_ack``
low. The engine and the register file are not touched, so traffic on the
patch and pixel ports goes on. Here too a request still high after the
reset is served again. With fewer than four ``clk`` cycles in a ``clk_reg``
cycle (``clk`` slower than 2.5 ns at 10 ns ``clk_reg``), assert ``rst_reg_n``
alone only between the fall of ``reg_ack`` and the next rise of ``reg_req``.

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
it sits on one of chains 16 to 18. The table gives the final 2.0 layouts:

=========  ============  =======  ========  =========  ===============================
chain      ports on      clock    flops     output     contents
=========  ============  =======  ========  =========  ===============================
0 to 15    south edge    clk      1,246     true       tile ``k`` (the tile's one chain)
16         west edge     clk      2,732     true       the top's ``clk`` registers
17         west edge     clk      2,744     true       the top's ``clk`` registers
18         west edge     clk      2,720     true       the top's ``clk`` registers
19         west edge     clk_reg  70        true       the register front end
=========  ============  =======  ========  =========  ===============================

The lengths come from ``build/stsr_tile/scan_chains.rpt`` and
``build/stsr_top/scan_chains.rpt`` of the 2.0 layouts, which the tree stage
writes when it stitches the chains again leaf by leaf. The polarity is what
the scan shift simulation of the final netlists (``make check-scan``) saw
at each output. A chain with an odd number of flops hands out the
complement of what was shifted in, because the kit's scan flop has only an
inverted output (the repeaters in the chains add no inversion). The
simulation shifted a pattern through all 20 chains intact. A full load
takes 2,744 shift cycles, 27.4 us at the 10 ns shift period.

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

The 2.0 layouts keep every spare where it was. Each of the 560 spare
instances of the top's final DEF has the same master, place and orientation
as in the final DEF of release 1.3, whose spares stand where release 1.1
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

Every spare is free in release 2.0. In the top's final netlist each of the
560 has every input on a tie net of its cluster and every output open, and
no other cell uses a tie net of a cluster. A spare is free while it is
dont_touch with every input on a tie net, which is how a fix finds the
spares that it can take.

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
current per bump       the block power at 0.7 V shared over the bumps of each
                       rail, about 3.8 mA (VDD) and 3.9 mA (VSS) at the
                       133.18 mW of release 2.0
=====================  ==========================================================

Each bump lands on every M9 strap of its own rail that lies wholly under it.
The M9 and M8 straps are 2 um wide, with a strap of each rail every 10.8 um,
so any bump position on the pattern covers at least one strap of its rail.

The power of the 2.0 layouts at the testbench's workload is given in
section What changed from release 1.3. In release 1.3 the first full
sign-off runs (run record *Power recovery of release 1.3*) gave the block
118.57 mW at TT over that workload, each tile 4.794 mW of it, and the
standard cells 94.07 mW, which is the block power less the six SRAMs'
Liberty power and their 2.5 mW estimates. The SRAMs' share is an estimate
(see Estimates and what was not checked).

The static IR budget is 3 % per rail (21 mV at 0.7 V), counted from the
bumps. It is split as 2.5 % in the top's grid, from the bumps to the tiles'
M5 supply pins, and 0.5 % inside a tile, from those pins to its cells. The
two drops add. Drop in the package and bumps is the chip's own. For the drop
and the power figures, sign-off adds 2.5 mW to what each SRAM's Liberty
gives, so the grid near the SRAMs is sized for about 5.5 mW an SRAM.

The recorded sign-off runs of the final 2.0 layouts (run record *Release
2.0 layouts through sign-off*) give a static drop of 1.80 % (12.6 mV) at
the top and 0.16 % (1.12 mV) in the tile, so even added worst to worst the
drop through the top and a tile is 1.96 % of the 3 %. Those figures count
the SRAMs at their Liberty power plus 2.5 mW each and every tile at the
5.426 mW of its own workload run. The drop per rail and its worst point
below are those of release 1.3 (run record *Power recovery of release
1.3*), which the 2.0 runs do not split by rail.

===========  ====  ====================  =====  ================================
level        rail  drop in release 1.3   share  worst point
===========  ====  ====================  =====  ================================
stsr_top     VDD   1.408 % (9.86 mV)     2.5 %  at tile 10's supply pins
stsr_top     VSS   1.369 % (9.58 mV)     2.5 %  at tile 11's supply pins
stsr_tile    VDD   0.149 % (1.04 mV)     0.5 %  a clock buffer of the tile
stsr_tile    VSS   0.183 % (1.28 mV)     0.5 %  a clock buffer of the tile
===========  ====  ====================  =====  ================================

Threshold mix and leakage
-------------------------

Each level holds at most 25 % SLVT and at least 35 % RVT of its standard
cells, and the product's standby leakage budget is written against the mix
that the block ships with. After the Vt recovery stage the final netlists
of the 2.0 layouts hold (``handoff/stsr_top.vt.rpt``, from ``make
check-vt``):

==============================  =======  ======  ======  ======  ===========  ===========
level                           cells    RVT     LVT     SLVT    leakage TT   leakage FF
==============================  =======  ======  ======  ======  ===========  ===========
``stsr_tile``                   9,435    76.4 %  23.6 %  0.0 %   4.920 uW     2.809 uW
``stsr_top``, its own cells     48,630   71.8 %  28.2 %  0.0 %   33.844 uW    19.065 uW
block (top and 16 tiles)        199,590  75.3 %  24.7 %  0.0 %   112.570 uW   64.007 uW
==============================  =======  ======  ======  ======  ===========  ===========

Leakage is summed from each cell's Liberty leakage at TT (25 C, 0.70 V) and
FF (0 C, 0.77 V), with the states of each cell taken as equally likely.
Taps, fillers, decaps and the SRAMs are left out. The top's cells include
its 560 spare cells, all RVT. Before the recovery the block leaked
160.211 uW at TT, so the stage saved 30 %. Release 1.3 leaked 101.751 uW
at TT, with fewer LVT cells in the tile (16.1 %) and at the top (13.2 %),
but 2.4 % SLVT at the top. At 841 ps less slack is left for the recovery
to give cells back to RVT.

Hand-off
--------

``make handoff`` gathers every hand-off file of the routed top in
``build/stsr_top/handoff``. It first builds the layout if needed, writes the
abstract and the three models, each corner in a session of its own, then
writes the pin-order file and the Vt report and runs their checks, and
writes the six plain SDCs, each in a session of its own. The files are
committed under ``handoff/``, the GDS, netlists and SPEF compressed with
``gzip -n``, which writes no name or date, so that a rebuild gives the same
bytes.

==============================  ==================================  ===============================
file                            content                             where it is kept
==============================  ==================================  ===============================
``stsr_top.lef``                abstract: pins, obstructions on     ``handoff/``, committed
                                M1 to M9, M8 and M9 supply straps
``stsr_top_ss.lib``,            timing models at SS, TT and FF      ``handoff/``, committed
``stsr_top_tt.lib``,
``stsr_top_ff.lib``
``stsr_top.func.ss.sdc``,       constraints of each mode at SS,     ``handoff/``, committed
``stsr_top.func.tt.sdc``,       TT and FF, port budgets as numbers
``stsr_top.func.ff.sdc``,
``stsr_top.shift.ss.sdc``,
``stsr_top.shift.tt.sdc``,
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

Every full sign-off of the top proves the committed files equal to the ones
that its own database gives (``[[rebuilt]]``, six entries, the three models
under one, the six SDCs under one and the five compressed files under one).
After a layout change ``make handoff-update`` copies the new files over the
committed ones. The files committed now are those of the 2.0 layouts. Each
of the seventeen that ``make handoff`` wrote from these layouts is
byte-identical to its committed copy (``cmp`` of each), the pin-order file
is that of release 1.3, and the abstract is 1.3's without its SLVT
obstructions (section What changed from release 1.3).

``make handoff-trials`` passed on the 2.0 layouts (run record *Hand-off
trials of release 2.0*). The abstract was placed in a die of 700 by 400 um
with 300 registers around it, and all 306 signal pins were routed without a
violation. The abstract check found the LEF's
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
  as sign-off does, was not compared.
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
  was taken into these notes for the 1.3 or 2.0 layouts. The tile's DRC
  covers the whole tile. Markers of the rules that stock blocks break too
  are not judged. Release 1.1 had 95,017 at the top in 16 rules and 9,104
  in the tile in 9 rules, and the counts of later releases were not taken
  into these notes.
* LVS traced the GDS's metal and vias to the cells' pins. The kit has no
  LVS deck, so no device was extracted, and the tiles were traced to their
  pins and checked inside only in their own sign-off.
* Equivalence was proved with ``scan_en`` and ``test_mode`` low, and the
  scan outputs were not compared. The scan chains are covered by the scan
  shift simulation through all 20 chains instead.
* The models are of the functional mode only. Shift mode, input slews other
  than zero and loads other than the constraints' were not compared with
  flat timing. The reset hold arcs were compared with the hold check
  restored, as in the layout, since the functional constraints have none.
  Flat timing's pulse widths were read with the bounds between the two
  clocks lifted, because OpenSTA reports no pulse width check while they are
  set.
* The models cannot give the share of the 841 ps reset bound that the block
  takes. The trial prints it from flat timing instead (see *Clock, reset
  and test pins in the models*).
* Shift mode is timed in full only with the SEQ cells read from the copy
  (see Constraints). Only OpenSTA, the layout tool and sign-off were seen to
  time the clock gates.
* Crossings were searched in functional mode only, and no at-speed capture
  was timed.
* The static IR drop of the 2.0 top is given as a whole (1.80 %), not per
  rail, and the per-rail table is that of release 1.3.
* The refusals of the hand-off trials were run on an earlier 2.0 layout
  (``fbcabe9``), not on the final one, and the TT refusals on the layouts
  of ``43ad28d``.

Do not
------

* run ``clk_reg`` faster than 100 MHz or ``clk`` faster than 1.189 GHz
  (841 ps)
* put a channel, repeaters or any logic between the north pins and the
  neighbours' port registers
* mirror or rotate the block, reorder its north or south pins, or take the
  west pins' positions from anywhere but the pin-order file of the layout
  that is used
* route chip signals over the block, or use M8 and M9 above it for
  anything but the bumps
* time the block's arcs without the 5 % derate of its own constraints
* apply the block's 841 ps bound to the models' reset arcs, which hold the
  synchronizers' clock latency
* move or drop bumps of the pattern above, which the IR figures assume
* take ``pw_ready`` as a sign of which half is owned, or offer a word for
  an owned half unless the port may stay blocked until the release
* release a reset shorter than its minimum length without a full reset
  after it
* assert ``rst_reg_n`` alone during a register access with fewer than four
  ``clk`` cycles in a ``clk_reg`` cycle (``clk`` slower than 2.5 ns at 10 ns)
* start traffic before both resets have been applied with the clocks
  running, at power-up and again after scan
* raise ``test_mode`` in functional operation, or leave ``scan_in`` open
* use ``reg_rdata`` while ``reg_ack`` is low
