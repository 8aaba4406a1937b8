Choice of the tile count
========================

The plan left ``TILES`` at 12, 14 or 16, to be fixed after the first
synthesis at whichever count brings the placed total nearest 306,000 cells.
The first synthesis of the tile at 941 ps gave 8,421 cells (8,452 in the
flow's own synthesis, 1,246 registers), a third of the 24,000 that the plan
expected. The tap units came out at about 1,300 cells instead of 3,500,
because the row terms of the quadratic form are shared by the five taps of
a lane and the taps' horizontal offsets are constants.

The placed tile then had 8,820 cells (``tile_placement_1``) and the routed
tile 9,246 (``tile_route_1``). The top's own logic at 16 tiles placed at
54,901 cells (``top_placement_4``), most of it in the gradient and steering
units, which grow a little with the tile count.

=======  ===================  ===================  ============
tiles    tiles' cells          top's own cells      total
=======  ===================  ===================  ============
12       12 x 9,246            about 52,000         about 163,000
14       14 x 9,246            about 53,500         about 183,000
16       16 x 9,246            54,901               about 203,000
=======  ===================  ===================  ============

The top's figures at 12 and 14 tiles are estimates from the 16-tile
placement less the gradient unit's columns and the broadcast width. Every
count falls far short of 306,000, and 16 comes nearest, so ``TILES`` is 16.
No logic was added to reach a size. The throughput becomes 16 pixels every
15 cycles (1,133 Mpixel/s), and the outline shrinks from the planned 520 x
260 um to 466.56 x 233.28 um because the tile is 47.52 um square instead of
72 um.
