Both levels through sign-off at 841 ps
======================================

Part one left two items between the top and sign-off at 841 ps: the path
from ``pw_addr[7]`` to ``pw_ready``, and the 941 ps tile views that the top
read. Here the first goes at its cause (a registered ``pw_ready``), the tile
is laid out again at 841 ps and its views written from it, and the hold
buffers that 841 ps had doubled at the top are taken back at their cause.
Both levels then went through ``signoff run`` with every check.

A registered pw_ready
---------------------

``pw_ready`` is now the loader's ready register, set a cycle ahead from the
sequencer's read enables of the next cycle and ANDed with the core reset
synchronizer's output flop. A word for an owned half waits in the write
register. The commits are ``a3ab27d`` (the register), ``eba0242`` (gated by
the core reset, since the register alone was high in the first cycle of a
reset) and ``f246594`` (the reset taken ahead of ``test_mode``, so that no
input reaches ``pw_ready``). The review of the change gave DR-55 to DR-61.

The layout finds no path from an input port to an output port: the tree
stage's search for them keeps no cell (``port-to-port paths: 0 cells
kept``), where part one's kept the cells of ``pw_addr[7]`` to ``pw_ready``.

The tile at 841 ps (R2)
-----------------------

The tile's RTL did not change. Its sign-off hold in part one was +9.3 ps,
under the 10 ps that repair aims at before routing, on the link from
``scan_in`` to the first flop of the chain, which the routed wires had
taken from 10.2 to 9.5 ps in the flow. The timing ECO ran only under 0 ps
of hold, so nothing brought it back. It now runs a round under 10 ps and
repairs to 11 ps, and the chain is stitched again after the tree (below).
The extracted hold after routing came out at +12.0 ps, so no round was
needed, and the flow's final timing gave +11.5 ps (``make tile THREADS=8``
at ``1a53484``). The tile was laid out twice more for power (below), and
its last layout signs off with +12.7 ps of hold. The views of each are
committed in ``views/stsr_tile``, and the top reads them.

Hold buffers at the top (R1, R10)
---------------------------------

Part one's whole flow ended with 7,488 hold buffers at the top, 5,390 of
them on scan inputs and 1,057 at SRAM pins. Each stage now writes
``reports/STAGE_hold_buffers.rpt``, which counts the hold buffers by the
pins at the end of their chains, by where the chains start and by unit,
and gives the early clock arrival of each class of clock pin at FF. Three
causes were found from it and from the paths that it points to.

1. Scan chains stitched by location before the tree. Of 7,965 links from
   one flop to the next, 5,640 joined flops on different leaves, and 1,349
   of those had less than 10 ps of hold after the tree. The chains are now
   stitched again after the tree, leaf by leaf, out along one band of leaves
   and back along the next so that each ends beside its ports. 623 links
   cross between leaves.
2. SRAM gates clocked after the registers that write them. The banks'
   gates stood at leaf level and added 35 to 77 ps (their inputs slewed at
   85 to 90 ps on a long wire), so the banks were clocked up to 87 ps after
   the write register, against a 50 ps hold time at every pin. They are now
   fed three levels above the register leaves through a buffer placed at
   the feeding net's driver, and clocked 14 ps ahead of the gated registers.
3. Hold repaired twice. Repair after the tree aimed at 10 ps on estimated
   clock wires, and global routing moved the leaves' arrivals, so paths came
   back under 10 ps and took a second buffer (2,665 and then 2,376 more in
   part one). Repair after the tree now fixes only what fails.

Each idea was judged at global route from one placement of the top (runs of
the tree, repair and global route stages with a settings copy, outside
make, 3 threads each):

=========================================================  =======  ===========  ============
variant                                                    hold     SRAM-pin     setup, SS
                                                           buffers  buffers
=========================================================  =======  ===========  ============
banks at the leaf net, no loader change                    2,877    776          +22.5 ps
banks 2 levels up, loader gate 1 level up, repair at 10    2,117    260          +20.6 ps
banks 3 levels up                                          2,099    1            +19.7 ps
banks 3 levels up, loader gate 2 levels up                 1,945    76           +22.6 ps
as above, loader gate 4 levels up                          2,564    --           -37.8 ps
as above, loader gate 2 levels up and sized ICGx8DC        1,919    103          +20.1 ps
every gated branch balanced at the tree stage              2,290    110          +23.8 ps
=========================================================  =======  ===========  ============

The loader's gate four levels up clocks it so early that its enable, which
comes from the ports, misses its setup. The larger gate saved 26 buffers
and was not kept. Balancing each gated branch to the free registers' mean
(buffers ahead of early gates, late gates fed from further up) reached -11
to +10 ps at the tree stage on estimated wires, but the routed clock nets
spread the branches again and the count rose, so it was dropped. The fourth
row is the flow of ``4a02b39``.

Stage by stage, in the top's whole flow (``make top-final THREADS=8``),
part one against the flow of ``4a02b39`` and the last layout of this record
(``43c003d``, below):

==================  =============  =============  =============
stage               part one       ``4a02b39``    last layout
==================  =============  =============  =============
repair after tree   2,665          783            641
global route        5,041          1,945          2,443
timing ECO          7,488          1,945          2,443
final               7,488          1,945          2,443
==================  =============  =============  =============

The timing ECO ran no round in either, since the extracted hold stayed
over its floor of 8 ps. The count moves with the placement by a few
hundred: the three layouts of this record gave 1,945, 1,815 and 2,443.
From ``12_final_hold_buffers.rpt`` of ``4a02b39``::

    12_final: 1945 hold buffers
    pins at the end of the chain buffers
      register data                 1388
      scan input                     347
      logic                          121
      SRAM pin                        76
    start of the chain           buffers
      logic                          732
      input port                     631
      register                       437
      tile                           145
    Early clock arrival (ps), the least over the loaded corners, which is the fast one's
    class                           pins    mean   least    most
      tile clock pins                 16   152.5   147.0   157.7
      free registers                1029   236.3    97.5   257.2
      SRAM clock pins                  6   234.0   224.7   244.7
      gated registers               7247   247.5   237.1   257.4

So the top holds 1,945 hold buffers, against 6,661 in release 1.3 and the
3,260 of release 1.2.1 that the plan aimed at. The largest group left is
the patch loader's (601), where the write register still arrives 38 ps
after the register that gives the port budgets' mean arrival (281.7
against 243.2 ps at FF), because its ICGx2 gate and the small tree below
it take 59 ps.

Final stage
-----------

The flow's final timing of the last layout (``43c003d``, ``make top-gds
top-timing``), on its own extraction:

=========================  ==============  ==============
final stage (flow timing)  ``stsr_tile``   ``stsr_top``
=========================  ==============  ==============
setup, ``func``, SS        +5.5 ps         +8.1 ps
hold, ``func``, FF         +12.7 ps        +9.2 ps
setup, ``shift``, SS       +5,299.8 ps     +16.1 ps
hold, ``shift``, FF        +12.7 ps        +9.2 ps
router violations          0               0
hold buffers               354             2,443
Vt mix (R / L / SL)        77 / 23 / 0 %   75 / 25 / 0.0 %
=========================  ==============  ==============

Sign-off, first round
---------------------

``signoff run signoff/NAME.toml --record`` with every check (tile 4 jobs,
top 8 jobs, on the layouts of ``d5a6339``):

* The tile: ``SIGNOFF PASS``, 28 checks, with setup +8.1 ps at SS and hold
  +11.2 ps at FF in ``func`` (R2 met), 5.592 mW.
* The top: ``SIGNOFF FAIL`` on three checks, with 28 passing.

  * ``slack``: every path met (setup +2.5 ps at SS, hold +8.9 ps at FF,
    shift +60.8 ps), and the two pending rows failed because nothing
    failed under them. ``pw_addr[7]`` to ``pw_ready`` is no longer a path,
    and the top's minimum period of the tile, now read from the 841 ps
    views, is met. Both rows are gone from ``signoff/pending``.
  * ``goals``: 136.57 mW against the 121.8 mW of release 1.3, which the
    configuration still held. The goal of release 2.0 is 134.5 mW, and
    the standard cells came to 111.06 mW against 108.5 mW
    (``make standard-cell-power``), so both bounds of 2.0 were missed too.
  * ``ir``: 2.645 % of VDD (18.5 mV) at ``u_sram_f0_b1_u_macro_clock_source``
    (157.5, 206.0 um), against 2.5 %.

Power (``make power-breakdown``) put the excess over release 1.3 scaled to
841 ps in the tiles (89.47 mW against 85.8, their cells 4 % larger for the
shorter period) and in the top's clock buffers (4.05 mW against 2.97). The
top's tree had 886 buffers, where release 1.3's had 388. The drop's worst
points all lay in one cluster at the west end of the rows beside the
frame 0 SRAMs, where two of the new feed buffers had been placed at the
driver of the net that they take the clock from, beside that tree buffer.

Three changes followed (``385c9dd``):

* The top's tree is built with its leaf slew given outright (``-max_slew
  37.5``), the builder's own default. With the same target it built the
  tree with 523 buffers instead of 865, and global routing then needed
  1,197 hold buffers instead of 1,945 (setup +12.9 ps at SS). A target of
  55 ps gave 703 and 1,736, and smaller buffer sizes in the list gave
  1,055 tree buffers.
* The tile's tree may use BUFx4 to BUFx8 as well as BUFx12, which took the
  tile from 5.592 to 5.550 mW in sign-off power with setup +8.8 ps and hold
  +10.9 ps. A leaf slew of 55 ps at the tile saved 0.002 mW.
* Each feed buffer stands a third of the way from the feeding net's driver
  to its gate, not at the driver.

Sign-off, second round
----------------------

The same runs on the layouts of ``385c9dd`` (views and pictures
``ac26e16``):

* The tile: ``SIGNOFF PASS``, 28 checks, with setup +8.8 ps and hold +10.9
  ps, 5.550 mW, static drop 0.22 %.
* The top: 29 checks passed, ``slack`` and ``goals`` failed. The top's
  tree came out with 831 buffers, not the 523 of the trial, since the new
  tile views moved the placement, and global routing left 1,815 hold
  buffers. Static drop fell to 1.69 % (it was 2.65 %). Block power fell to
  135.54 mW (standard cells 110.03 mW), still over 134.5 and 108.5 mW.

::

    FAIL setup/func/SS  -0.003074 ns  u_broadcaster.bc_east_word[3]$_DFF_P_/QN to tiles[15].u_tile/bc_pixels[3]; 1 of 20234 endpoints miss
    PASS hold/func/FF   +0.007521 ns
    FAIL goals          power_mw: 135.54 (at most 134.5)

The failing path is the broadcast to the farthest tile: five repeaters and
490 ps of wire. Vt recovery had moved all five from LVT to RVT, where the
flow's own extraction still read +10.0 ps, the margin that recovery keeps,
and sign-off's read 13 ps less. This is the cause that part one met on the
scan ports' long wires. Vt recovery now keeps the cells between the tiles'
``bc_*`` pins and the broadcaster's registers, as it keeps the scan ports'
(``vt_kept_block_pins``).

For power, the tile's repair now keeps 5 ps of setup in hand instead of
10 ps, which sized fewer cells up: 5.523 mW against 5.550 mW, with sign-off
setup +8.7 ps and hold +12.7 ps in a trial (``--only power,clocks,slack``).

Sign-off, third round
---------------------

The layouts of ``43c003d`` (flow ``b1b9e4b``): ``make tile tile-views
THREADS=8``, ``make tile-views-update``, ``make top-gds top-timing
THREADS=8``, then ``signoff run signoff/NAME.toml --record`` (tile 4 jobs,
top 9 jobs) and ``make signoff-own THREADS=4``.

=========================  ==============  ==============
sign-off figure            ``stsr_tile``   ``stsr_top``
=========================  ==============  ==============
verdict                    PASS, 28        FAIL, 30 pass, ``goals`` fails
setup, ``func``, SS        +8.7 ps         +9.6 ps
hold, ``func``, FF         +12.7 ps        +8.2 ps
setup, ``shift``, SS       +5,299 ps       +17.2 ps
clock latency (SS)         164.5 ps        438.7 ps
clock skew, port skew      9.2, 4.0 ps     38.7, 22.4 ps
clock-pin slew             25.6 ps         24.2 ps
static drop                0.17 %          2.15 %
power                      5.523 mW        135.48 mW
placed cells               9,716           49,456
coverage, lines/branches   98.4 / 95.2 %   99.7 / 98.6 %
mutants                    28/30, 19/20    27/30, 20/20
=========================  ==============  ==============

::

    SIGNOFF PASS stsr_tile: 28 passed; not applicable: frozen, macros, antenna, levels, faults, record
    SIGNOFF FAIL stsr_top (not signed off): 30 passed; failed: goals; not applicable: frozen, antenna, record
    FAIL  goals  power_mw: 135.48 (at most 134.5)
    standard-cell power 109.976 mW over the bound of 108.5 mW (power_mw 135.481, 6 SRAMs: Liberty 10.505, macro_mw 15.000)

The own checks passed 18 of 18: flat timing at SS +5.5 ps setup and at FF
+9.2 ps hold in ``func`` (shift +16.1 and +9.2 ps), the tiles' clock pins
within 15.0 ps at SS and 14.4 ps at FF, the top's registers within 37.1 ps
at SS, scan shift through all 20 chains of the top and the tile's chain
(restitched), the four-state reset simulation, the Vt report (tile 77.1 %
RVT and no SLVT, top 75.0 % RVT and 2 SLVT cells) and the refusal cases.
Leakage at TT is 112.5 uW for the block (release 1.3: 101.8 uW), with 166.4
uW before Vt recovery. The top's final netlist holds 2,443 hold buffers.

What still fails is the top's power, listed in ``signoff/pending``. The
tiles draw 5.523 mW each (4.794 mW at 941 ps in release 1.3, 5.36 mW at
the same energy a cycle), because repair sized their cells about 4 % up for
the shorter period, and the top's tree holds 843 buffers where release
1.3's held 388. Smaller leaf buffers and a 5 ps repair margin at the tile
took back 1.1 mW over the two rounds, and the rest, 1.0 mW of block power
and 1.5 mW of standard cells, needs work on the tiles' datapath power or on
the top's tree. No layout change of this record closed it.

Not run here: the hand-off views of 2.0 and their trials, the release bars
(``make release``), the DRC draws on the release layout (R6), and
``gatesim`` of the netlists at 941 ps. The clock tree's buffer count moved
between 831 and 886 from one placement to the next, and the hold buffers
between 1,815 and 2,443, so one more placement can move both.
