Top placement with sixteen tiles
================================

With sixteen tiles the outline grew to 466.56 by 233.28 um, and the three
top chains hold 2,766 flops each. The first placement of this netlist
missed setup::

    pw_addr[7] -> pw_ready                                        -21.85
    px_ready -> u_merger.frame_count[15]$_DFFE_PP_                 -7.51
    u_steering.scaled_dn[0]$_DFF_P_ -> u_steering.squared_u22[11]  -6.05
    u_gradient.pair[2].gx[2]$_DFF_P_ -> u_gradient.pair[2].b_front[27]
                                 (-60.6 before the SLVT round)

``pw_ready`` depends on ``pw_addr[7]`` in the same cycle, so that path has
941 - 28 - 400 - 400 = 113 ps for the input buffer, the ownership test and
the output buffer. It used 135 ps. The ``px_ready`` paths run through the
merger's credit and frame counters, and the gradient and steering paths
through wide products. The RTL of the merger, gradient and steering units
was then changed, and run 4 met setup with all four gone or eased:

==============================  ============  ============
figure                          run 3         run 4
==============================  ============  ============
worst setup slack (SS)          -21.9 ps      +2.2 ps
total negative slack            -105.2 ps     0
worst hold slack (FF, ideal)    -4.3 ps       +2.9 ps
cells (without taps)            55,718        54,901
area with taps and macros       52,946 um2    52,735 um2
Vt mix (R / L / SL)             66 / 21 / 12  63 / 25 / 12
==============================  ============  ============

The latest path of run 4 is still ``pw_addr[7]`` to ``pw_ready``, at
+2.2 ps, and the next ones start near +40 ps. Not checked here: clock trees,
routing, parasitics and hold with real trees.
