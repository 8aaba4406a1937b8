Integration notes
=================

``stsr_top`` is a hard block, a 2:1 rectangle of 466.56 by 233.28 um with
its long edge north. It holds the sixteen tiles, the six frame SRAMs and the
logic that all tiles use, and it is placed as one macro. What its ports
do is given in the *STSR up-converter interface*.

Floorplan
---------

The width comes from the tiles. They are 47.52 um square and stand in two
rows of eight in the south part of the block, with channels of 9.504 um
between neighbours and 8.64 um between the rows. Eight tiles and seven
channels make 446.69 um, and a margin of 9.936 um on each side gives the
width of 466.56 um. The height is half of that. Tile 0 is at the west end of
the north row, tiles 0 to 7 fill that row from west to east and tiles 8 to
15 the south row.

The tiles take the block from 4.32 um to 108 um above its south edge,
which leaves a band of about 125 um for the SRAMs and the top's own logic.
The SRAMs stand in three pairs under the patch pins, frames 2, 1 and 0 from
west to east, so that frame 0 is next to the gradient unit. The output
merger is under the pixel pins.

Placement
---------

The block is placed unrotated (R0). Its north edge abuts the upstream
motion compensator and the output formatter with no channel between them.
The 400 ps and 470 ps budgets of the patch and pixel ports assume that the
neighbours' port registers sit at that edge, with no repeaters and no
routing channel in the way.

The north pins are on M5, 1.08 um apart. The patch pins run from west to
east from x = 25.92 um to 177.12 um: ``pw_valid``, ``pw_ready``,
``pw_frame`` bits 0 and 1, ``pw_bank``, ``pw_addr`` bits 0 to 7 and
``pw_data`` bits 0 to 127. The pixel pins follow from x = 388.8 um to
435.24 um: ``px_data`` bits 0 to 39 (pixel 0 first, each pixel LSB first),
then ``px_valid``, ``px_ready``, ``px_line`` and ``px_frame``. The order and
positions are set in ``constraints/stsr_top.pins.tcl``. That file is the
handed-over pin order, and the neighbours place their pins to match it.

The register port, both clocks, both resets and the scan ports are on the
west edge, on M4. Their positions there are left to the pin placer, so the
final layout gives them. The register port has 4.5 ns each way at 100 MHz,
so it can be fed through the chip's ordinary routing with repeaters.

Hand-off views
--------------

There is no single hand-off target yet. The views that exist today come
from the final database of the last ``make top`` run and from the
repository itself:

================  ========================================  ===================
view              file                                      made by
================  ========================================  ===================
layout            ``build/stsr_top/final/stsr_top.gds``     ``make top-gds``
netlist           ``build/stsr_top/final/stsr_top.v``       ``make top-final``
tile netlist      ``build/stsr_tile/final/stsr_tile.v``     ``make tile-final``
parasitics        ``build/stsr_top/final/stsr_top.spef``    ``make top-final``
tile parasitics   ``build/stsr_tile/final/stsr_tile.spef``  ``make tile-final``
constraints       ``constraints/stsr_top.func.sdc`` and     in the repository
                  ``constraints/stsr_top.shift.sdc``
pin order         ``constraints/stsr_top.pins.tcl``         in the repository
Vt mix            ``build/vt/stsr_top.vt.rpt``              ``make check-vt``
================  ========================================  ===================

``make top`` builds the layout, the final timing reports and the layout
picture, and ``make top-final`` alone writes the netlist and parasitics.
The layout is merged with the tiles and the standard cells. The six SRAMs
stay empty cells (``fakeram_256x128``), because the kit's SRAM model has no
layout. The Vt report counts the cells of each level in its final netlist.

No make target writes the top's abstract (LEF) or its Liberty models at SS
and FF yet. ``make tile-views`` writes them for the tile only, as the top's
own inputs.

Power
-----

Signals use M1 to M7. M8 and M9 carry only power, and the block is fed
through bumps at the supply pins of its M9 mesh. The chip routes nothing
over the block.

The IR analysis assumes this bump pattern over the block, and the chip's
bump plan must match it:

=====================  ==========================================================
item                   value
=====================  ==========================================================
bumps                  99, each 16 um across, on the block's M9 straps
columns                11, 43.2 um apart, centred on the die (x = 17.28 to 449.28 um)
rows                   9, 25 um apart, centred on the die (y = 16.64 to 216.64 um)
rails                  VDD and VSS alternating along rows and columns, VDD at the
                       south-west corner (50 VDD, 49 VSS)
current per bump       about 3.9 mA (VDD) and 4.0 mA (VSS) on average, for 136 mW
                       at 0.7 V
=====================  ==========================================================

Each bump lands on every M9 strap of its own rail that lies wholly under it.
The M9 and M8 straps are 2 um wide, with a strap of each rail every 10.8 um,
so any bump position on the pattern covers at least one strap of its rail.

The static IR budget is 3% per rail, counted from the bumps, and it is
split as 2.5% in the top's grid and 0.5% inside a tile. Drop in the package
and bumps is the chip's own. For the drop and the power figures, sign-off
adds 2.5 mW to what each SRAM's Liberty gives (about 3.0 mW), so the grid
near the SRAMs is sized for about 5.5 mW an SRAM. The SRAM Liberty is
typical only, so the figures through SRAM pins are estimates.

Clocks and resets
-----------------

``clk`` runs at 1.0625 GHz (941 ps) and ``clk_reg`` at up to 100 MHz, with
no phase relation between them. The block builds its own clock trees from
the two west pins. The port budgets count from the mean clock arrival at
the block's port registers, so the chip balances the neighbours' clocks to
the block's insertion delay, which ``make check-clocks`` reports for both
levels.

``rst_n`` (core) and ``rst_reg_n`` (register front end) are asynchronous and
active low, and each is synchronized inside the block. They can be driven
together or apart. ``rst_n`` must be low for at least 16 ``clk`` cycles and
40 ns, and ``rst_reg_n`` for at least 40 ns, with both clocks running. A
reset takes effect at the second edge of its own domain's clock that sees
it. ``pw_ready`` and ``px_valid`` are therefore low from the second ``clk``
edge that sees ``rst_n`` low, and ``reg_ack`` from the second ``clk_reg``
edge that sees ``rst_reg_n`` low, or at the latest from the fourth
``clk_reg`` edge after ``rst_n`` falls. At power-up the neighbours must
ignore the block's outputs until then.

Test
----

The block has 20 scan chains, ``scan_in[19:0]`` to ``scan_out[19:0]``, with
``scan_en`` and ``test_mode`` on the west edge. Chains 0 to 15 run through
tiles 0 to 15, chains 16 to 18 hold the top's ``clk`` registers and chain
19 its ``clk_reg`` registers. The chip's test controller shifts them at
10 ns on both clocks, with 4.5 ns each way at the ports.
``test_mode`` holds both resets released and enables every clock gate, so
the tester needs no reset during scan. In functional use ``test_mode`` and
``scan_en`` are tied low and ``scan_in`` is tied off.

Do not
------

* run ``clk_reg`` faster than 100 MHz or ``clk`` faster than 1.0625 GHz
* put a channel, repeaters or any logic between the north pins and the
  neighbours' port registers
* mirror or rotate the block, or reorder the north pins
* route chip signals over the block
* start traffic before both resets have been applied with the clocks
  running, at power-up and again after scan
* raise ``test_mode`` in functional operation
* use ``reg_rdata`` while ``reg_ack`` is low
