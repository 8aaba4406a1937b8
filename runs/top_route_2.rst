Top routing and the first sign-off runs
=======================================

Global routing of the top ends with a few gcell edges over the capacity
that the 25% adjustment leaves, all at the mouth of the channel between
the frame 1 SRAMs, where the read data pins start at the SRAMs' bottom
corners (excerpt 1 in ``tools/logs/top_route_2.txt``).

Every such edge still had free tracks, and overall use was 8%. More rounds
of the router and an adjustment of 0.20 left 9 and 3 edges. The run went on to
detailed routing, which ended with no violation in under 10 s, and the
stage now prints the count (3 to 10 edges in the runs below). A keep-out at
the SRAM corners in the floorplan would be the proper cure, and it is not
done.

Run 3 was the first to reach the GDS. The flow's final timing in OpenSTA
met the functional mode at both corners (+0.04 ps of setup at SS), but shift
mode missed hold, and sign-off failed the same two ways::

    fail setup/func/SS: -0.019928 ns (at least 0), scan_in[7] to tiles[7].u_tile/scan_in
    fail hold/shift/SS: -0.033301 ns (at least 0), rst_n to u_core_reset_sync.u_level_sync.meta$_DFF_P_/D

The functional constraints leave the hold of the reset inputs to shift
mode, which the layout never loaded. The layout sessions now lift that
exception for ``rst_n`` and ``rst_reg_n``, so repair pads those paths too.
The scan inputs of tiles 6 and 7 come from the west edge and cross about
420 um to the far end of the north row within the 470 ps port budget, on a
chain of eleven SLVT inverters. The tool's setting for long late nets now
gives such nets double width on M4 and up. Run 3 also showed one SRAM
hung on the ``clk_reg`` tree, because the search for the nearest leaf did
not check the clock. The search now keeps to the SRAM's own clock.

Run 4 passed timing in sign-off, but one ECO hold buffer drove a long wire
with 347 ps of slew against the 320 ps limit. The ECO now also runs when a
slew or load limit is broken, and repairs those first. Run 4 also carried
23% SLVT. The SLVT round after the tree had swapped 7,200 cells and gained
nothing, since the paths still failing were port paths whose gates were SLVT
already (-44.6 ps on ``scan_in[7]`` with and without the round). The round
is gone from the repair stage, and run 5 ended with 6% SLVT.

Run 5 met every view in the flow's own timing, but ``scan_in[7]`` kept only
+7.8 ps at SS, where sign-off had read run 4's +17.1 ps as +6.9 ps. Tiles 6
and 7 now get one BUFx4 at their clock pins after the tree, which clocks
them about 20 ps later. Their outputs have 60 ps of setup and 30 ps of hold
to spare.

==============================  ===========  ===========  ===========
figure                          run 3        run 4        run 5
==============================  ===========  ===========  ===========
global route overflow (edges)   10           3            7
router violations               0            0            0
setup, func, SS (OpenSTA)       +0.0 ps      +17.1 ps     +7.8 ps
hold, func, FF (OpenSTA)        +7.2 ps      +10.2 ps     +9.0 ps
hold, shift, FF (OpenSTA)       -29.4 ps     +10.2 ps     +10.5 ps
sign-off setup (func, SS)       -19.9 ps     +6.9 ps
sign-off hold                   -33.3 ps     +9.9 ps
sign-off electrical             pass         1 slew
cells (without taps and fill)   46,636       46,602       46,453
cell area                       52,105 um2   52,023 um2   52,036 um2
Vt mix, % (R, L, SL)            59, 32, 9    59, 17, 23   60, 34, 6
==============================  ===========  ===========  ===========

The flow's figures are from its own extraction. The layout tool's timer
reads ``pw_addr[7]`` to ``pw_ready`` about 50 ps worse than OpenSTA
(*Tools*, section Layout, says why), so those figures leave that path out
and the OpenSTA run covers it (+3.7 ps in run 3, +24.1 ps in run 5). Not
run on the top yet: DRC, LVS, IR drop and power.
