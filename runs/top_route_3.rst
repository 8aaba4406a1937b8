Top: far scan inputs, the patch-ready path and the reference register
======================================================================

With the buffers at the clock pins of tiles 6 and 7 (run 6), the scan
input of tile 7 rose from +7.8 ps to +22.5 ps in the flow's own timing.
The final timing in OpenSTA then found the path from ``pw_addr[7]`` to
``pw_ready`` late instead::

    pw_ready (output)                    1001.64 1013.01  -11.37 (VIOLATED)

It has 113 ps between the two port delays. The layout tool's timer reads
it about 50 ps worse than sign-off, so every stage behind the tree saw it
failing and changed it at will (run 5 ended at +24 ps, run 6 at -11 ps).
Run 7 froze the cells and nets of that path at the clock tree stage, with
the sizes that placement gave them under ideal clocks. Its nets fed
registers too, and hold repair could no longer pad them::

    extracted fast: setup 176.1 hold -40.8
    pw_addr[7] -59.75 u_loader.word_address[7]$_DFF_P_

Run 8 froze the cells alone, and hold repair then put a buffer into the
path itself, since the timer also reads its hold wrongly (-1.1 ps in
OpenSTA). From run 9 on, the sessions behind the tree also leave
port-to-port paths out of their timing, and the final timing in OpenSTA
judges them. ``pw_ready`` then kept +1.3 ps, but ``pw_addr[7]`` to
``u_loader.word_valid`` read -2.0 ps in OpenSTA and +11.2 ps in the flow.
The two had taken different reference registers for the port budgets, at
418.5 ps and 432.3 ps of latency, because the flow read the constraints
before any clock wire had parasitics. Since run 10, each stage behind the
tree reads the constraints again once its wires are estimated or
extracted, and the flow and OpenSTA agree within 3 ps.

==============================  ==========  ==========  ==========  ==========
figure                          run 6       run 8       run 9       run 10
==============================  ==========  ==========  ==========  ==========
global route overflow (edges)   4           4           3           6
router violations               0           0           0           0
setup, func, SS (OpenSTA)       -11.4 ps    -1.1 ps     -2.0 ps     +21.0 ps
hold, func, FF (OpenSTA)        +8.9 ps     +8.0 ps     +8.1 ps     +8.9 ps
hold, shift, FF (OpenSTA)       +10.2 ps    +10.2 ps    +8.9 ps     +10.1 ps
ECO rounds                      0           1           0           0
cells (without taps and fill)   46,513      47,802      47,650      47,031
cell area                       52,044 um2  52,131 um2  52,109 um2  52,058 um2
Vt mix (R / L / SL)             59/34/6     62/34/5     64/30/7     62/29/10
==============================  ==========  ==========  ==========  ==========

A sign-off run of slack, electrical and clocks on run 10 passed, with
+21.8 ps of setup at SS and +8.5 ps of hold at FF. A rebuild of both
levels from the floorplan gave the same DEFs, byte for byte. Placement,
macros, grid, routing and LVS passed on it too, with the merged GDS.

Run 7 was stopped after its ECO stage, which could not mend the hold miss.
The worst paths of run 10 at SS are ``pw_ready`` (+21.0 ps) and the
steering unit's products (+23.6 ps). The fast-corner hold of +8.9 ps, on
paths between scan flops, is below the 10 ps margin that repair aims at.
Not run on the top yet: DRC, IR drop and power.
