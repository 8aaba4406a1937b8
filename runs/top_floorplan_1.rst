Top floorplan: tile channels
============================

An early floorplan trial of the top, with twelve tiles and before the top's
RTL was complete, placed the tiles 9.99 um apart. The floorplan check then
failed::

    FAIL tiles in R0 with channels of at most 10 um {10 channel 10.032 um} {4 channel 10.032 um}

``place_macro`` moves each macro onto the track grid, and it moved some
tiles by a few tens of nanometres, which widened two channels past 10 um.
Every tile corner now stands where the tile's own sites, rows and M4 and M5
tracks meet the top's: x on a multiple of 0.432 um and y on a multiple of
2.16 um. The channels are 9.504 um across and 8.64 um between the rows, and
nothing is moved any more. The SRAMs stand on multiples of 2.16 um in y for
the same reason, which puts their M4 pins on the top's M4 tracks.

===================================  ============  ============
figure                               trial 1       trial 2
===================================  ============  ============
widest channel between tiles         10.032 um     9.504 um
floorplan check                      1 failed      passed
===================================  ============  ============
