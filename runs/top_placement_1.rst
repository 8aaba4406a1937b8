Top placement: where SLVT may help
==================================

The first placement of the top with its complete RTL (twelve tiles, 36,658
instances at the floorplan) missed setup at the slow corner after repair
with RVT and LVT alone, by 21.8 ps on the path from
``u_gradient.pair[2].gx[3]`` to ``u_gradient.pair[2].b_front[25]``.

The second repair round frees SLVT. Run 1 let it change only the cells of
failing paths, one at a time, and it changed nothing, so detailed placement
ended at -29.3 ps with the merger's ``px_ready`` paths and ``pw_addr[7]`` to
``pw_ready`` worst::

    px_ready -> u_merger.credits[5]$_DFF_P_          -27.87
    u_gradient.pair[2].gx[3] -> pair[2].b_front[25]  -13.89

The round then ran on the same database with other sets of moves:

======================================  ==========  ==========  =============
second round                            WNS         TNS         SLVT share
======================================  ==========  ==========  =============
failing paths' cells only               -29.3 ps    -271.6 ps   0.0 %
threshold and size (``vt_swap,size``)   +17.6 ps    0           22.2 %
threshold only (``vt_swap``)            +13.4 ps    0           12.6 %
======================================  ==========  ==========  =============

Sizing in that round resizes the whole block and takes SLVT close to the
cap of 25%. A change of threshold alone meets setup with half that share,
so the flow uses ``-sequence vt_swap`` there. The hold figures (-4.2 ps at
an SRAM write data pin) rest on ideal clocks.
