RTL and placement at 841 ps
===========================

The trial of the 1.3 RTL at 841 ps (run record *Trial of release 1.3 at
841 ps*) left every class inside both levels met at placement and failed
only port paths at the top. Three changes followed, each judged at
placement of the top with ``make top-place THREADS=8`` and ``make
path-classes``. The tile's RTL did not change, and it places as in the
trial.

1. The patch loader takes its close test when a word loads into the write
   register (commit ``4d94645``). The decode of the held address left the
   ready's register paths: the worst one from a register to ``pw_ready``
   went from ``u_loader.word_address[3]`` at -19.2 ps to the reset tree at
   -13.2 ps.
2. A placement region under the pixel pins (x 380 to 462 um, the top
   31 um of the die) holds the merger's output register, beat counter,
   occupancy, credits and frame counter and the register file's
   ``frame_done`` (76 cells). The 41 ``px_ready`` ends, down to -32.4 ps,
   all met.
3. The SLVT round of placement repair now changes only the cells of late
   paths, with no setup margin (``-few_cells``). The trial's 16 % SLVT was
   not needed. The one path that no cell can mend triggered the round in
   every run, and the round, sizing all cells together with the 10 ps
   margin, moved 12 to 27 % of the top's cells to SLVT on paths that RVT
   and LVT had met. A run with the round switched off (outside the flow)
   showed that: worst slack -98.7 ps, total -113.1 ps, of which only two
   reset paths into ``px_line`` and ``px_frame`` beside ``pw_ready``.

Runs of the top:

==============================  =========  ==========  ========  =======
run                             worst      total       failing   SLVT
==============================  =========  ==========  ========  =======
trial, 1.3 RTL and flow         -89.8 ps   -550.8 ps   42        15.8 %
1: close test registered        -119.3     -868.3      16        23.6 %
2: and the region               -81.1      -81.1       1         26.5 %
3: SLVT round without margin    -81.2      -81.2       1         12.3 %
no SLVT round (trial only)      -98.7      -113.1      3         0 %
4: SLVT round on few cells      -98.7      -98.7       1         0.1 %
==============================  =========  ==========  ========  =======

The worst path of every run is ``pw_addr[7]`` to ``pw_ready``. It moves
between -81 and -119 ps with the cells that repair gives it, and no run
brought it near the 13 ps that the two 400 ps budgets leave. Run 4 leaves
it in LVT, because repair spends nothing on an end that it can't bring in.

Classes before and after
------------------------

Worst setup slack at SS in ``func`` (ps), trial against run 4:

====================  =======  =======
class                 trial    run 4
====================  =======  =======
port inputs           -89.8    -98.7
resets                +19.0    +42.5
port outputs          +59.0    +45.0
steering products     +32.4    +28.0
gradient and tensor   +32.6    +32.1
steering squares      +38.3    +32.4
steering reciprocal   +34.5    +39.8
steering roots        +32.9    +43.5
broadcast             +65.7    +79.1
broadcaster           +104.9   +93.0
control               +70.8    +126.8
merger                +201.0   +187.8
SRAM writes           +289.2   +217.3
clock-gate enables    +319.1   +291.5
tile results          +409.4   +251.4
====================  =======  =======

The port inputs class holds the ``px_ready`` ends too. In the trial 41 of
its 42 failing ends were those, at -32.4 ps and better. In run 4 the only
failing end is ``pw_ready``. The port outputs' worst end is now a scan
output of the steering unit's chain, +45.0 ps against the 470 ps budget.

The tile places at +28.8 ps of setup with no SLVT (56 % RVT, 44 % LVT),
worst hold +1.9 ps before the tree, in both runs. Its classes are those of
the trial.

=======================  ==============  ==============
figure (run 4)           ``stsr_tile``   ``stsr_top``
=======================  ==============  ==============
worst setup slack        +28.8 ps        -98.7 ps
total negative slack     0               -98.7 ps
failing endpoints        0               1
worst hold (ideal)       +1.9 ps         -6.5 ps
cells, taps left out     9,262           44,018
cell area                1,357 um2       51,904 um2
Vt mix (R / L / SL)      56 / 44 / 0 %   49 / 51 / 0.1 %
=======================  ==============  ==============

So both levels are placed within 5 % of the period (no worse than -42 ps)
in every path but one. The path from ``pw_addr[7]`` to ``pw_ready`` is
-98.7 ps, and no change inside the block can close it, as the
specification's speed plan explains. It stands in ``signoff/pending``.

A look past placement
---------------------

To see what the tree costs at 841 ps, both run-4 databases also went
through the clock tree and the repair after it (``make tile-repair
THREADS=4`` and ``make top-repair THREADS=8`` at commit ``dba9173``, the
flow of run 4). The stage reports leave out port-to-port paths, which the
flow judges only in its final timing.

=======================  ==============  ==============
figure after the repair  ``stsr_tile``   ``stsr_top``
=======================  ==============  ==============
worst setup (SS)         +21.0 ps        +1.2 ps
worst hold (FF)          +10.2 ps        +9.8 ps
hold buffers inserted    365             2,688
Vt mix (R / L / SL)      56 / 44 / 0 %   54 / 46 / 0.1 %
=======================  ==============  ==============

At FF, with the wires estimated from the placement, the top's 952 free
registers of ``clk`` arrive at 266.5 ps on average (255.6 to 283.8 ps) and
its 7,247 gated ones at 261.7 ps (256.1 to 276.1 ps). The hold buffers,
counted by the pin that each feeds, are about 1,470 on scan inputs
(``u_gradient`` 820, ``u_broadcaster`` 335, ``u_merger`` 117,
``u_steering`` 111), 505 on data inputs of ``u_loader`` (the write
register behind its own gate, clocked at 302.7 ps against the 262.5 ps of
the register that gives the port budgets' mean arrival) and about 190 at
SRAM pins. These counts come from short scripts run on the database in a
layout session, which are not part of the flow.

The top's worst setup path is ``px_ready`` into ``u_merger.frame_count``.
Its hold buffers at this stage are far fewer than the 6,661 of release
1.3's final netlist, but that figure also counts the later stages, so the
two are not yet comparable. No routing, extraction or sign-off was run.

The whole flow at 841 ps
------------------------

Both levels then went through routing, the timing ECO, Vt recovery and the
final stage with the RTL and flow of commit ``3cb6ed1`` (``make tile-gds
tile-timing THREADS=4`` and ``make top-gds top-timing THREADS=8``, 1.5 and
7.3 minutes). The figures are the flow's final timing on its own
extraction, which has stood within a few picoseconds of sign-off's, and
not a sign-off. The top still reads the tile views of release 1.3.

=========================  ==============  ==============
final stage (flow timing)  ``stsr_tile``   ``stsr_top``
=========================  ==============  ==============
setup, ``func``, SS        +5.0 ps         -88.9 ps, only ``pw_ready``
setup, ``func``, FF        +91.0 ps        -41.6 ps, only ``pw_ready``
hold, ``func``, FF         +9.5 ps         +12.5 ps
setup, ``shift``, SS       +5,298.8 ps     +127.9 ps
hold, ``shift``, FF        +9.5 ps         +12.5 ps
router violations          0               0
cells, taps left out       9,720           54,363
Vt mix (R / L / SL)        77 / 23 / 0 %   79 / 21 / 0.0 %
=========================  ==============  ==============

Every register is clocked and every endpoint constrained in both modes.
The tile's setup is the 5 ps that Vt recovery keeps, and its hold is again
under the 10 ps that repair aims at.

The top's hold buffers grow from stage to stage: 2,665 after the repair
that follows the tree, 5,041 after global routing and 7,488 after the
timing ECO, against 6,661 in release 1.3's final netlist. Of the 7,488,
5,390 feed scan inputs, 1,057 SRAM pins, 624 the patch loader's write
register and 236 the merger. Counted with the same short scripts as above.

The sign-off command then timed both layouts (``signoff run
signoff/NAME.toml --only slack,electrical,clocks``, 4 and 8 jobs, with the
extraction and timing of a sign-off). ``electrical`` and ``clocks`` passed
at both levels, and the tile's ``slack`` passed with +8.5 ps of setup and
+9.3 ps of hold. The top's ``slack`` failed only where this plan expects::

    PASS setup/func/SS          +0.006404 ns  u_broadcaster.bc_east_word[116] to tiles[15].u_tile/bc_pixels[116]
    FAIL output_setup/func/SS   -0.08872 ns   pw_addr[7] to pw_ready; 1 of 97 endpoints miss
    FAIL min_period/func/SS     -0.094927 ns  tiles[0].u_tile/clk; 16 of 16 endpoints miss
    FAIL output_setup/func/TT   -0.058057 ns  pw_addr[7] to pw_ready
    FAIL output_setup/func/FF   -0.041493 ns  pw_addr[7] to pw_ready
    PASS hold/func/FF           +0.012413 ns
    PASS setup/shift/SS         +0.14083 ns

The minimum period fails because the top reads the committed tile views of
release 1.3, whose model gives the tile the period checks of its 941 ps
layout. Both misses stand in ``signoff/pending``. The top's clock latency
was 395 ps and its clock-pin slew 29.4 ps.

Not checked here: the rest of sign-off at either level (testbench on the
netlists, equivalence, layout, DRC, LVS, IR drop, power), flat timing, the
tile's views at 841 ps (the top read the committed 1.3 views) and the
hand-off views. The SRAM figures rest on the fakeram's
typical view and are estimates.
