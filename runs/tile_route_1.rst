Tile from clock tree to GDS
===========================

The placed tile (8,820 cells, +50.7 ps under ideal clocks) went through the
new stages in one pass: clock tree, repair with the constraints read again
behind the tree, global route, detailed route, the timing ECO, fill and the
GDS merge. The whole tile takes about 35 seconds on eight threads.

The tree is 41 LVT BUFx12 in five levels behind the tile's clock gate, with
a latency of 165 to 169 ps at SS and 4 ps of skew between the registers
(31 ps by the timer, with the derates) (excerpt 1 in ``tools/logs/tile_route_1.txt``).

Once the port budgets count from the mean clock arrival, the inputs missed
hold by up to 21 ps at the fast corner (excerpt 2 in ``tools/logs/tile_route_1.txt``).

An input delay of 0 from the mean arrival, taken early and derated by 0.95,
arrives at a register whose clock is taken late and derated by 1.05, so
every registered input needs about 20 ps of delay ahead of its flop besides
the 10 ps hold margin. Hold repair added 362 buffers there, and 7 more at
global route, for about 3% of cell area. Global routing used 24% of M2 to
M5 with no overflow, and the router ended with no violation after five
iterations. No ECO round was needed.

The figures below are from the flow as it stands after the top's runs,
which changed the shared scripts: the constraints are read again once the
clock wires have parasitics, so that the reference register of the port
budgets is the one nearest the mean arrival on real wires. The layout
tool's timer reads the tile's output ports about 17 ps worse than OpenSTA
(+9.5 ps against +26.2 ps), for the reason given in *Tools*, section
Layout.

==============================  ==============  ==============
figure                          placement       final
==============================  ==============  ==============
worst setup slack (SS)          +50.7 ps ideal  +26.2 ps
worst hold slack (FF)           +2.8 ps ideal   +9.7 ps
global route overflow                           0
router violations                               0
cells (without taps and fill)   8,820           9,203
cell area                       1,321 um2       1,361 um2
utilization                     59.8 %          62 %
Vt mix (R / L / SL)             61 / 39 / 0     69 / 31 / 0
==============================  ==============  ==============

Final slacks are from the flow's own extraction, timed in OpenSTA one mode
and corner a session. A sign-off run of slack, electrical and clocks passed
with +27.3 ps of setup at SS and +9.7 ps of hold at FF. On the first
version of the layout it had passed with +35.9 ps and +10.4 ps, 4 ps of
port skew and 26 ps of clock slew, and placement, grid, routing and LVS
passed too. Not run yet: power and IR drop, and the checks of the function
and the netlist.
