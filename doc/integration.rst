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
figures below are those of the 2.0 layouts of commit ``fbcabe9``, from
which the hand-off files under ``handoff/`` come, and each table names the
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
* **Layer 31/0.** The 2.0 GDS carries one box on layer 31/0, which is no
  layer of the kit. It is the placement region of the merger's output
  stage under the pixel pins (x = 380.16 to 462.24 um, y = 200.34 to
  231.12 um), which the GDS merge took over from the final DEF. It is no
  mask, and the chip must drop the layer before DRC and mask making.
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
  and the ``clk_reg`` arrival from 130.77 to 183.39 ps and from 112.97 to
  160.14 ps. Every other statement is unchanged. The models' arcs moved with
  the new trees (section Port timing), and the ``pw_addr[7]`` to
  ``pw_ready`` arcs are gone.
* **Threshold mix.** Neither level holds an SLVT cell. The tile is 76.4 %
  RVT and the top's own cells 73.8 % (83.9 and 84.4 % in release 1.3), and
  the block leaks 110.41 uW at TT against 101.75 uW (``stsr_top.vt.rpt`` of
  each release, section Threshold mix and leakage).
* **Spare cells.** None moved, and all 560 are still free. Every spare
  instance of the 2.0 final DEF has the master, place and orientation that
  it has in the final DEF of release 1.3, and in the 2.0 final netlist
  every input of each spare is on a tie net of its cluster and every output
  is open (run record *Hand-off trials of release 2.0*, Spares and
  chains).
* **Scan.** The chains of the top were stitched again after the clock tree,
  so the lengths of chains 16 to 18 and the polarity of two of them changed
  (``scan_chains.rpt`` of each release and ``make check-scan``, section
  Test). ``frame_done`` is now flop 1,420 of chain 18, where it was flop
  2,570 of chain 17. The tile chains and chain 19 are as they were. The
  test patterns must be written again for the new netlist.

========  ==============  ==============  ==============  ==============
chain     1.3 flops       1.3 output      2.0 flops       2.0 output
========  ==============  ==============  ==============  ==============
0 to 15   1,246           true            1,246           true
16        2,731           inverted        2,738           true
17        2,731           inverted        2,729           inverted
18        2,732           true            2,729           inverted
19        70              true            70              true
========  ==============  ==============  ==============  ==============

POWER FIGURES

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
it, with the derate, the constraints' loads (4 fF on the patch and pixel
outputs, 10 fF on the others) and ideal input slews. Setup and hold are the
requirements of an input before and after the clock edge at the block's
pin, and a negative setup means that the input may arrive after that edge.
Outputs give the clock-to-output delay, late and early. All figures are in
ps, from the hand-off trial (``make trial-timing``) on the 2.0 layouts.

====================  =======  ======  ======  ======  ======  ======  ======
input                 clock    SS      SS      TT      TT      FF      FF
                               setup   hold    setup   hold    setup   hold
====================  =======  ======  ======  ======  ======  ======  ======
``pw_valid``          clk      -64.6   293.3   -70.4   227.9   -72.4   192.6
``pw_addr``           clk      -58.2   320.3   -67.6   252.0   -71.0   213.6
``pw_frame``          clk      -60.4   291.7   -67.6   228.0   -70.1   193.2
``pw_bank``           clk      -92.9   287.9   -93.3   230.4   -92.8   197.2
``pw_data``           clk      -130.3  291.9   -125.9  235.2   -120.5  202.0
``px_ready``          clk      -135.3  315.6   -117.2  246.7   -104.9  206.8
``reg_req``           clk_reg  79.9    57.5    39.9    51.5    19.7    46.3
``reg_write``         clk_reg  80.0    14.7    38.7    23.1    18.6    27.0
``reg_addr``          clk_reg  113.7   92.2    61.5    78.5    33.3    67.7
``reg_wdata``         clk_reg  178.7   96.9    107.9   81.2    73.4    69.2
``scan_in[15:0]``     clk      -183.4  328.4   -151.3  259.7   -130.0  221.3
``scan_in[18:16]``    clk      -154.5  291.6   -137.8  239.4   -127.7  207.1
``scan_in[19]``       clk_reg  -54.8   115.0   -48.0   91.0    -46.1   79.6
====================  =======  ======  ======  ======  ======  ======  ======

====================  =======  ======  ======  ======  ======  ======  ======
output                clock    SS      SS      TT      TT      FF      FF
                               late    early   late    early   late    early
====================  =======  ======  ======  ======  ======  ======  ======
``pw_ready``          clk      766.2   622.4   551.1   454.7   426.3   358.5
``px_data``           clk      670.8   528.7   484.6   390.1   378.8   311.2
``px_valid``          clk      690.0   576.2   505.3   424.4   398.7   337.5
``px_line``           clk      712.8   591.5   520.7   432.9   410.3   342.5
``px_frame``          clk      721.6   590.3   524.4   432.4   410.7   341.2
``reg_ack``           clk_reg  561.5   434.3   386.8   307.2   288.9   232.8
``reg_rdata``         clk_reg  669.4   375.3   452.1   268.1   332.2   205.9
``scan_out[15:0]``    clk      650.8   516.6   482.5   382.4   385.8   304.6
``scan_out[18:16]``   clk      639.2   501.1   473.1   378.5   378.1   308.3
``scan_out[19]``      clk_reg  477.7   423.3   337.5   296.9   256.7   225.2
====================  =======  ======  ======  ======  ======  ======  ======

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

====================  ======  ======  ======  ======  ======  ======
port                  setup   setup   setup   hold    hold    hold
                      SS      TT      FF      SS      TT      FF
====================  ======  ======  ======  ======  ======  ======
``pw_valid``          15.6    135.6   202.8   97.2    66.2    46.2
``pw_addr``           15.5    136.5   202.3   76.6    46.5    28.3
``pw_frame``          10.8    132.1   199.7   99.2    66.7    46.3
``pw_bank``           26.9    149.0   217.4   113.7   71.0    46.6
``pw_data``           86.5    193.6   252.2   99.3    59.4    37.1
``pw_ready``          93.4    200.5   262.8   224.5   150.1   107.6
``px_ready``          7.1     106.2   160.9   83.9    53.2    36.2
``px_valid``          99.4    176.4   220.4   179.3   120.5   86.7
``px_data``           118.6   197.0   240.2   131.0   85.7    60.4
``px_line``           76.6    160.7   208.6   193.8   128.6   91.8
``px_frame``          67.8    157.0   208.1   192.9   128.1   90.6
``reg_req``           5167.9  5270.0  5324.5  122.6   81.2    58.0
``reg_write``         5172.1  5274.5  5327.6  160.2   105.7   74.5
``reg_addr``          5143.7  5253.2  5313.8  79.8    48.8    33.4
``reg_wdata``         5109.8  5225.2  5284.5  69.6    43.4    30.3
``reg_ack``           5084.4  5218.2  5293.0  274.0   181.7   127.8
``reg_rdata``         4976.6  5152.9  5249.8  214.8   142.6   101.0
``scan_in[15:0]``     52.3    144.7   189.3   69.1    39.0    21.4
``scan_in[18:16]``    41.2    136.5   190.4   94.9    52.2    30.0
``scan_in[19]``       5339.0  5377.8  5402.1  35.7    22.5    12.3
``scan_out[15:0]``    138.8   199.0   233.2   118.5   77.9    54.0
``scan_out[18:16]``   150.3   208.3   240.7   103.0   73.8    57.5
``scan_out[19]``      5167.8  5267.7  5325.2  262.8   171.5   120.2
``rst_n``             110.8   317.3   433.1   -       -       -
``rst_reg_n``         497.5   597.7   650.4   -       -       -
====================  ======  ======  ======  ======  ======  ======

Every port meets its budget at every corner. The tightest are ``px_ready``
(7.1 ps at SS) and the patch inputs (``pw_frame[1]`` 10.8 ps,
``pw_addr[7]`` 15.5 ps). The constraints launch each reset at the
registers' clock arrival, so its slack is what is left of the 841 ps once
that arrival (456.00 ps for ``clk`` at SS) and the block's share of the
bound are taken off (section Clock, reset and test pins in the models).
The functional constraints check no hold from the resets. These slacks come
from the SDC trial on the 2.0 layouts (``make trial-sdc``, the flow's side
of each functional session), and the plain SDCs give the same slacks within
0.01 ps (see Constraints).

The hand-off SDCs take the clock arrival at a register near the mean, which
the ``clk`` edge reaches 397.3 to 456.0 ps after the ``clk`` pin at SS,
301.4 to 344.2 ps at TT and 246.3 to 280.2 ps at FF, and the ``clk_reg``
edge 160.1 to 183.4, 122.4 to 139.4 and 100.5 to 114.3 ps after the
``clk_reg`` pin (early to late, with the derate). Take ``px_valid`` at SS.
The SDC sets its ``-max`` output delay to 470 - 456.00 = 14.00 ps, so it
must be valid 841 - 28 - 14.00 = 799.0 ps after the ``clk`` edge at the
pin. The model gives 690.0 ps, which leaves 109.0 ps. Flat timing reads
99.4 ps, because the constraints drive every input, ``clk`` included,
through a ``BUFx2``, whose delay and slew the models, written with an
ideal input slew, leave to the chip's own clock driver. An input works the
other way round. ``pw_addr[7]`` must arrive 58.2 ps after the next edge at
the pin at the latest, less the 28 ps of uncertainty, so by 871.2 ps after
the edge that launches it. Its budget lets it arrive 456.00 + 400 = 856.00
ps after that edge, so the model leaves 15.2 ps and flat timing 15.5 ps.
The chip therefore clocks the neighbours' port registers at these insertion
delays, at each corner.

The hand-off trial timed each model alone and compared it, arc by arc, with
flat timing of both levels at the same corner. Of the 590 arcs of the data
ports at each corner the median difference is 0.2 ps at SS and TT and
0.1 ps at FF, none is missing and none is optimistic by more than 0.3 ps
(the setup of ``scan_in[2]`` at SS and the late ``scan_out[0]`` at FF).
Two arcs are pessimistic by more than 2 ps: the setup of ``pw_addr[7]`` by
5.4 ps at SS and 3.4 ps at TT, and the setup of ``reg_req`` by 3.8 and
2.9 ps. That costs margin at the chip level but hides nothing. The trial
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
func   FF      +160.9      +11.0
shift  SS      +70.6       +32.6
shift  FF      +477.4      +11.0
=====  ======  ==========  =========

The worst setup path at SS lies inside the tiles, in the tap units, as the
minimum period of the SS model shows. The tile's own sign-off of its 2.0
layout read setup +8.5 ps and hold +10.9 ps (``runs/signoff.csv``, tile
rows). The top's sign-off figures of the 2.0 layouts are not in these notes
(see Estimates and what was not checked).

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
``stsr_top.func.ss.sdc``   func   SS      456.00    397.29     183.39        160.14
``stsr_top.func.tt.sdc``   func   TT      344.15    301.39     139.43        122.39
``stsr_top.func.ff.sdc``   func   FF      280.18    246.29     114.32        100.45
``stsr_top.shift.ss.sdc``  shift  SS      456.00    397.29     183.39        160.14
``stsr_top.shift.tt.sdc``  shift  TT      344.15    301.39     139.43        122.39
``stsr_top.shift.ff.sdc``  shift  FF      280.18    246.29     114.32        100.45
=========================  =====  ======  ========  =========  ============  =============

The ``clk`` arrival is taken at a tap unit register inside a tile
(``tiles[13].u_tile/units[0].u_tap.form_pixel[9]$_DFF_P_`` at SS, a
register of tile 14 at TT and FF), since the 16 tiles hold most of the
block's ``clk`` registers. The ``clk_reg`` arrival is taken in the register
front end. Take the pixel outputs in functional mode at SS. Their budget is
470 ps before the next clock edge at the registers, so the file sets a
``-max`` output delay of 470 - 456.00 = 14.00 ps and a ``-min`` output
delay of 0 - 397.29 = -397.29 ps. The patch inputs get 400 + 456.00 =
856.00 ps (``-max``) and 397.29 ps (``-min``). Every register is clocked in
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
50 ps later in the functional SS file. On the 2.0 layouts the trial then
failed with ``140 slacks differ by more than 0.01 ps``, at every patch
input (``pw_addr[0] setup slack differs by -49.996 ps``, for example), and
it also failed on a missing SDC. On the release 1.1 layout it failed at
141, ``pw_ready`` included, which then followed ``pw_addr[7]``. The TT
refusal (``make trial-sdc-refuses-tt``) was not run on the 2.0 layouts.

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
``clk`` minimum period             835.9 / 835.5    595.4 / 595.3    467.6 / 467.2
``clk`` minimum high pulse         131.7 / 41.1     89.0 / 29.0      74.2 / 22.1
``clk`` minimum low pulse          187.3 / 93.8     123.8 / 63.1     101.5 / 47.9
``clk`` insertion delay, rise      345.9 to 445.6   260.5 to 339.3   212.4 to 279.1
                                   / 345.7 to       / 260.4 to       / 212.3 to
                                   445.4            339.2            279.0
``clk`` insertion delay, fall      354.6 to 475.5   270.7 to 360.0   222.2 to 296.1
                                   / 354.6 to       / 270.6 to       / 222.1 to
                                   475.2            359.9            296.0
``clk_reg`` minimum period         869.1 / 868.5    586.2 / 585.9    427.2 / 427.1
``clk_reg`` minimum high pulse     102.2 / 49.0     71.0 / 36.4      51.0 / 29.1
``clk_reg`` minimum low pulse      86.4 / 65.5      58.1 / 42.2      42.9 / 29.8
``clk_reg`` insertion delay, rise  156.5 to 174.6   119.8 to 136.8   98.9 to 114.7
                                   / 156.5 to       / 119.8 to       / 98.9 to
                                   174.6            136.8            114.7
``clk_reg`` insertion delay, fall  170.4 to 189.2   127.9 to 146.4   104.3 to 121.7
                                   / 170.4 to       / 127.9 to       / 104.2 to
                                   189.2            146.4            121.7
=================================  ===============  ===============  ===============

The insertion delay is the earliest and the latest clock arrival at any
register or SRAM clock pin. Like the arcs, it carries no derate, so the
chip derates it as it derates the arcs. The pulse widths are those needed
at the block's pin with an ideal input slew, and the models ask 13 to 94 ps
more than flat timing does. Unlike the arcs, the minimum period includes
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
``rst_n`` setup against ``clk``        -126.5 / -126.2  -126.2 / -126.1  -124.9 / -124.9
``rst_n`` hold                         236.5 / 236.2    204.5 / 204.3    188.0 / 187.9
``rst_n`` delay under the bound        - / 265.1        - / 173.7        - / 123.3
``rst_reg_n`` setup against            0.2 / 0.2        -19.0 / -18.9    -25.4 / -25.4
``clk_reg``
``rst_reg_n`` hold                     57.8 / 57.8      60.0 / 60.0      61.5 / 61.5
``rst_reg_n`` delay under the bound    - / 154.0        - / 99.9         - / 73.3
=====================================  ===============  ===============  ===============

The setup and hold arcs count from the clock edge at the block's pin and
hold the synchronizer's clock latency inside, and they agree with flat
timing within 0.3 ps. The constraints, however, bound each reset with a
maximum delay of 841 ps that ignores clock latency. What a timer needs for
that bound is the delay from the pin to the first synchronizer flop plus
that flop's setup, which is the block's share of the bound. The models
cannot hold it (the dashes above), so the trial prints it from flat timing
and leaves it uncompared. At SS the block takes 265.1 ps of the 841 ps for
``rst_n`` and 154.0 ps for ``rst_reg_n``, against 159.2 and 121.0 ps of
941 ps in release 1.3.

The chip should time the resets against the clocks with the models' arcs,
or, where it bounds them as the block does, bound its own path to the pin
by 841 ps less the block's share:

=============  ========  ========  ========
reset          SS (ps)   TT (ps)   FF (ps)
=============  ========  ========  ========
``rst_n``      575.9     667.3     717.7
``rst_reg_n``  687.0     741.1     767.7
=============  ========  ========  ========

A timer that applies the 841 ps bound to the model's setup arc would let
``rst_n`` arrive 391.6 ps later than the block allows at SS (the 126.5 ps
of the arc and the 265.1 ps share).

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
``clk``, mean arrival at the top's     422.2 ps, skew     259.2 ps, skew
8,200 registers                        64.7 ps            41.7 ps
``clk`` at the 16 tiles' clock pins    252.3 to 278.4 ps  156.4 to 179.1 ps
``clk`` at the 6 SRAMs' clock pins     358.1 to 378.9 ps  218.8 to 235.5 ps
``clk_reg``, mean arrival at 76        171.8 ps, skew     107.4 ps, skew
registers                              14.3 ps            13.3 ps
=====================================  =================  =================

The ``clk`` skew over the top's registers at SS is over the limit of 42 ps
(5 % of the period) that the clock report holds each level to, so ``make
check-clocks`` fails on the 2.0 top at SS. It passes at FF and on the tile
(7.9 ps at SS). The skew is already inside every arc and slack of these
notes, so it changes no figure that the chip uses. Release 1.3 read
41.6 ps at SS against its limit of 47 ps. Sign-off computes the same mean
for the port budgets, and the hand-off SDCs take the arrival at one
register near it, as the section Constraints gives. The SRAM clock pins lie
behind the bank gates and are now clocked ahead of the registers, 43 to
64 ps before their mean at SS, where release 1.3 clocked them 72 to 78 ps
after it.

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
it sits on one of chains 16 to 18. In the 2.0 layouts it is flop 1,420 of
chain 18, counted from ``scan_in[18]``. The table gives the 2.0 layouts:

=========  ============  =======  ========  =========  ===============================
chain      ports on      clock    flops     output     contents
=========  ============  =======  ========  =========  ===============================
0 to 15    south edge    clk      1,246     true       tile ``k`` (the tile's one chain)
16         west edge     clk      2,738     true       the top's ``clk`` registers
17, 18     west edge     clk      2,729     inverted   the top's ``clk`` registers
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
takes 2,738 shift cycles, 27.4 us at the 10 ns shift period.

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
                       rail, about 3.4 mA (VDD) and 3.5 mA (VSS) at the
                       118.57 mW of release 1.3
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

The static drop per rail below is that of the recorded sign-off runs of
the 1.3 layouts (run record *Power recovery of release 1.3*). The drop of
the 2.0 layouts is not in these notes, since no sign-off of the 2.0 top had
been recorded when they were written.

===========  ====  ====================  =====  ================================
level        rail  drop                  share  worst point
===========  ====  ====================  =====  ================================
stsr_top     VDD   1.408 % (9.86 mV)     2.5 %  at tile 10's supply pins
stsr_top     VSS   1.369 % (9.58 mV)     2.5 %  at tile 11's supply pins
stsr_tile    VDD   0.149 % (1.04 mV)     0.5 %  a clock buffer of the tile
stsr_tile    VSS   0.183 % (1.28 mV)     0.5 %  a clock buffer of the tile
===========  ====  ====================  =====  ================================

Even added worst to worst, VDD through the top and a tile dropped 1.56 %
of the 3 % in release 1.3 (release 1.1: 1.87 %). Those figures count the SRAMs at their
Liberty power plus 2.5 mW each and every tile at the 4.794 mW of its own
workload run. In release 1.1 the worst top point was an SRAM clock buffer
on the north edge, which the bank's clock gate has replaced.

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
``stsr_top``, its own cells     48,541   73.8 %  26.2 %  0.0 %   31.688 uW    17.919 uW
block (top and 16 tiles)        199,501  75.8 %  24.2 %  0.0 %   110.413 uW   62.861 uW
==============================  =======  ======  ======  ======  ===========  ===========

Leakage is summed from each cell's Liberty leakage at TT (25 C, 0.70 V) and
FF (0 C, 0.77 V), with the states of each cell taken as equally likely.
Taps, fillers, decaps and the SRAMs are left out. The top's cells include
its 560 spare cells, all RVT. Before the recovery the block leaked
160.679 uW at TT, so the stage saved 31 %. Release 1.3 leaked 101.751 uW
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
* The static IR drop and the sign-off timing of the 2.0 top are not in
  these notes, because no sign-off of the 2.0 top had been recorded when
  they were written. Flat timing of both levels (section Port timing)
  stands in for the timing, and the IR figures are those of release 1.3.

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
* take layer 31/0 of the GDS into DRC or a mask, since it holds only a
  placement region
* take ``pw_ready`` as a sign of which half is owned, or offer a word for
  an owned half unless the port may stay blocked until the release
* release a reset shorter than its minimum length without a full reset
  after it
* start traffic before both resets have been applied with the clocks
  running, at power-up and again after scan
* raise ``test_mode`` in functional operation, or leave ``scan_in`` open
* use ``reg_rdata`` while ``reg_ack`` is low
