First full sign-off of both levels
==================================

Both levels were signed off in full on the routed layouts of the
``top_route_10`` and ``tile_route_1`` runs, the tile first because the
top's levels check reads its report.

The tile signs off. The last lines of its run::

    PASS  slack        30 of 30 items passed, 29 s
    PASS  drc          3 of 3 items passed, 414 s
    PASS  ir           2 of 2 items passed, 423 s
    PASS  mutants      2 of 2 items passed, 455 s
    SIGNOFF PASS stsr_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Its first full run had failed gate-level simulation from random starts,
because the top's assertions ran before the core reset had reached them::

    fail synth/test=workload: fails from seed1, seed3, ones: %Error: stsr_top.v:559: Assertion failed in stsr_tb.dut: tiles out of step

The assertions now hold only while the raw reset pin is high and the
synchronized reset has been released, and the rerun passed.

The top passed 26 checks, timing included, and failed four::

    FAIL  structure    5 of 6 items passed, 54 s
            fail unread_input: 5 unread inputs not listed under [[allow]] what = "unread_input": reg_wdata[27], ...
    FAIL  crossings    1 of 2 items passed, 1231 s
            fail unlisted/func: 2065 crossings with no [[crossing]] entry: rst_n (asynchronous) to u_core_reset_sync.u_level_sync.meta (clk), ...
    FAIL  ir           0 of 2 items passed, 2549 s
            fail drop/VDD: 4.1234 % (at most 2), 28.9 mV at tiles[10].u_tile (147.726, 27.54)
            fail drop/VSS: 3.7489 % (at most 2), 26.2 mV at tiles[15].u_tile (432.84, 27.54)
    ERROR faults       0 of 1 items passed, 0 s
            error merger_three_groups: fails = 'goals' is not a check that can catch a fault

Structure and crossings wanted configuration, not design changes. No
register field uses write-data bits 31 to 27, and every crossing is one of
the specification's: the two request and acknowledge levels through
two-flop synchronizers, the reset pins into their synchronizers, and the
register address, data and read-back words held while their level is high.
With those listed, a run of structure and crossings on the same layout
passed (7 of 7 and 8 of 8 items). The fault now names the workload run,
which fails on the short merger.

The IR drop is a real miss. Over the south half of the die every tile pin
sits 20 to 29 mV below the supply, and the band's west half, where the
gradient and steering units are placed, 16 to 23 mV. A drop this even
points at the upper grid rather than at any one strap. M7 carries each rail
at a 21.6 um pitch and M8 and M9 at 43.2 um, so each covers only 2.5 to
3.7 % of its layer, for 136 mW at the top (115 mW of it in the tiles and
SRAMs). It stays listed in ``signoff/pending``.

A first trial of a denser grid (M7 straps every 10.8 um, M8 and M9 every
21.6 um, in a scratch copy, not committed) placed and routed, but lost
24 ps of setup (the flow's own timing read -3.1 ps at SS against +21.0 ps),
and the bump script refused its M9 straps because 21 VDD and 22 VSS straps
do not pair across the die. Its drop was therefore not measured. The next
grid needs strap offsets that pair across the core width, and a timing ECO
after it.

The fault entry was then run alone and passed: the short merger fails the
workload run (``group 3 of patch 0 took 34 cycles from its last window
read ..., over 28``).

=====================  ==================  ==================
figure                 stsr_tile           stsr_top
=====================  ==================  ==================
verdict                PASS                FAIL (ir)
setup slack, SS        +27.3 ps            +21.8 ps
hold slack, FF         +9.7 ps             +8.5 ps
clock skew             5.8 ps              30.8 ps
placed cells           9,203               47,031
utilization            61.7 %              49.2 %
power                  5.1 mW              136.3 mW
static IR drop         0.21 % (of 1 %)     4.12 % (of 2 %)
=====================  ==================  ==================

Not run in this pass: the top's hand-off views were written afterwards
from the same database, and the Vt give-back stage was not needed, since
both levels already hold the mix (RVT 69.4 % and 61.6 %, SLVT 0 and 9.9 %).

The top was synthesized again from the RTL at the freeze, whose only change
since the signed-off layout was the gating of assertions, and the netlist
came out byte for byte the same; a rebuild of the tile gave the same final
DEF. The sign-off figures above therefore stand for that RTL.
