Tile placement at 47.52 um
==========================

The first synthesis of the tile gave about 8,400 cells and 1,170 um2 at
941 ps, a third of the planned 24,000 cells. With the scan flops a quarter
larger than the plain ones and the repair still to come, a square of
47.52 um (176 rows of 880 sites) puts the placed cells near 60% of the core,
so the tile is that size and not the 72 um that the plan expected.

The first floorplan at that size, on the twelve-tile netlist with 171
signal ports, stopped while placing the pins (excerpt 1 in ``tools/logs/tile_placement_1.txt``).

Every port must stand on the north edge, and at a spacing of 0.288 um (six
M5 tracks) that edge holds only 160. The spacing is now 0.24 um (five
tracks). That also holds the 191 ports of the sixteen-tile netlist, which
widened ``bc_pixels`` and ``bc_steer``.

The second run went through global placement, stitching and detailed
placement with repair. Setup met at the slow corner with the 5% derates and
the 28 ps uncertainty under ideal clocks, and repair needed no SLVT.

==============================  ============  ============
figure                          run 1         run 2
==============================  ============  ============
stage reached                   pins          placement
worst setup slack (SS)                        +50.7 ps
total negative slack                          0
worst hold slack (FF, ideal)                  +2.8 ps
placement overflow                            0.099
cells (without taps)                          8,820
cell area with taps                           1,321 um2
utilization                                   59.8 %
scan chain                                    1,246 flops
Vt mix (R / L / SL)                           61 / 39 / 0 %
==============================  ============  ============

The latest paths at the slow corner::

    u_divider.result[8]$_DFFE_PP_ -> res_pixel[8]                           50.74
    u_divider.result_valid$_DFF_P_ -> res_valid                             53.71
    table_weight[5]$_DFF_P_ -> units[4].u_tap.scale_weight[19]$_DFF_P_      57.59

Not checked here: the clock tree, routing, parasitics and hold with a real
tree. The hold figure rests on ideal clocks and means little yet.
