Top clock tree and repair
=========================

The first run of the top behind the tree (on the routed tile's views) built
one tree for ``clk`` with 381 LVT BUFx12 in 6 to 12 levels, and one of 7
buffers for ``clk_reg``. The tiles' clock pins are sinks whose own latency
comes from their Liberty (152 to 198 ps at SS), so they are clocked that
much ahead of the top's registers (excerpt 1 in ``tools/logs/top_route_1.txt``).

Repair after the tree then stopped at -52.8 ps with 146 ends failing, and
freed no SLVT (excerpt 2 in ``tools/logs/top_route_1.txt``).

Two faults lay behind this.

The path from ``pw_addr[7]`` to ``pw_ready`` has 113 ps between the two port
delays. Both delays count from the same register's clock pin, but the
layout's timer takes the launch at that pin's late arrival (498.7 ps) and
the capture at its early arrival (431.3 ps) with no reconvergence credit, so
the path lost 67 ps that it does not lose in sign-off, where both ends use
the same arrival. The repair works from the worst end, so this one path
held back the repair of all the others (the gradient unit's products at
-35 ps). The layout tool's settings now have setup repair close every end
within reach, and the timing ECO leaves port-to-port paths out of its
judgement. The layout tool's own settings stand in the tool folder.

The SRAMs' clock pins had been hung on the nearest leaf of the register
tree, up to 68 um away and three on one leaf. Their clock pins sit at the
top of each SRAM, so the wire ran up the whole channel, and one SRAM was
clocked at 652 ps against about 480 ps at the registers. Each SRAM now gets
a BUFx12 of its own beside its clock pin, fed from the net that feeds the
nearest leaf. That took the latest SRAM to 576 ps, near the latest
register.

=============================  ==============  ==============
figure                         run 1           run 2
=============================  ==============  ==============
worst setup slack (SS)         -52.8 ps        -46.2 ps
total negative slack           -926.1 ps       -763.4 ps
worst hold slack (FF)          -7.0 ps         -11.0 ps
failing ends other than        gradient        none
port to port                   products,
                               scan inputs
cells (without taps)           44,421          47,482
cell area                      51,851 um2      52,121 um2
Vt mix (R / L / SL)            66 / 27 / 7     66 / 20 / 15
=============================  ==============  ==============

Both runs are at the repair stage, with placement estimates. Run 2 had the
new repair setting, and the SRAM buffers came with run 3. The hold misses
left are on ``pw_ready`` alone, where the timer's missing credit works the
other way. Run 2 went on to global routing, where the gradient paths had
+15 ps and more. Its record is the next one.
