Hand-off views of the top: pin order, abstract and timing models
================================================================

Every figure here comes from the final layout of both levels, built from
commit ``8011892``: the routed top and tile, the top's abstract and its SS
and FF models (``make top-views``), and the final DEF, GDS, netlists and
SPEF of both levels. The top's final DEF has the MD5 sum ``8f1a3ecb9299...``
and the tile's ``d7000e701105...``. That commit was built twice in separate
trees, and the two builds gave byte-identical final databases, DEF,
netlists and SPEF of both levels, abstract, models and pin-order file. The
GDS files differ only in their date records. The abstract, the models, the
pin-order file and the Vt report under ``handoff/`` equal the built ones.
The full sign-off of that commit passed at both levels, and its check of
the committed views found all five equal to those of the signed-off
database::

    PASS  rebuilt      5 of 5 items passed, 1 s
    SIGNOFF PASS stsr_top: 30 passed; not applicable: lock, frozen, antenna, record

The trials ran on the built layout with ``THREADS=4``, and make was told
with ``-o`` not to remake the final databases, layout files and views, so
no layout stage ran again:

==========================  ==========================  ========
command                     result                      time
==========================  ==========================  ========
``make trial-place``        PLACE TRIAL PASS            3 s
``make trial-timing``       MODEL TIMING PASS, SS, FF   512 s
``make check-abstract``     ABSTRACT PASS               8 s
``make check-pin-order``    PIN ORDER PASS              1 s
``make check-flat-timing``  FLAT TIMING PASS, 4 runs    556 s
``make check-clocks``       CLOCKS PASS, 4 runs         185 s
==========================  ==========================  ========

Since the first trials
----------------------

The first trials ran on an earlier layout of the top (``12_final.odb``
with the MD5 sum ``30c52610f6e0...``), and three things changed after them.

The views in the build folder had been written before the scan ports moved
south and the grid changed, and ``make top`` did not rebuild them. The
abstract check and the timing comparison both caught it at once::

    abstract: 99 of 308 LEF pins disagree with the GDS
    abstract:   VDD M9 (444.56,2.151;446.16,231.129) is not all over metal
    model timing ss: 540 arcs differ by more than 5.0 ps

The trial targets now depend on the views, which are written again whenever
the final database changes.

With the views rebuilt, five pins still disagreed with the GDS. They were
the write-data bits that no register reads::

    abstract: 5 of 308 LEF pins disagree with the GDS
    abstract:   reg_wdata[27] M4 (0,232.272;0.084,232.296) is not all over metal
    abstract:   reg_wdata[31] M4 (0,3.024;0.084,3.048) is not all over metal

These ports have no wire, and the GDS step drew a pin's shape only on the
pin datatype, so no metal stood under them and a chip wire landing there
would have ended on nothing. ``flow/gds.py`` now draws every pin shape on its
metal layer too, and the check passes.

The first comparison failed on any arc more than 5 ps off, so it also
failed the rebuilt views on four arcs that were all pessimistic. A model is
pessimistic where it asks more setup or hold of an input, or makes a late
arc later or an early arc earlier. That costs the chip margin but hides
nothing. ``scripts/port_timing_compare.py`` now fails only on an arc that is
missing or optimistic by more than 2 ps, and lists the pessimistic ones.

==================================  ==================  ==================  ==================
figure                              earlier layout,     earlier layout,     ``8011892``
                                    views as found      views rebuilt
==================================  ==================  ==================  ==================
LEF pins that disagree with GDS     99 of 308           5 of 308            0 of 308
port arcs over 5 ps off flat, SS    540 of 592          4 of 592            3 of 592
port arcs over 5 ps off flat, FF                        1 of 592            1 of 592
largest difference, SS              181.5 ps            13.7 ps             14.0 ps
                                    (``scan_in[14]``)   (``reg_req``)       (``reg_req``)
optimistic arcs over 2 ps                                                   0 at SS and FF
==================================  ==================  ==================  ==================

Pin order
---------

The pin-order file lists 306 signal pins: 185 on the north edge, 32 on the
south edge and 89 on the west edge. The check runs the pin constraint on
the routed database with the pin commands only recording their arguments,
so it follows the constraint as written, loops and settings included::

    pin order: 185 fixed pins on the north edge, from pw_valid to px_frame
    pin order: 32 fixed pins on the south edge, from scan_in[0] to scan_out[15]
    pin order: 306 pins, 217 fixed, 89 held to an edge, 0 free of the east, north, south edges
    PIN ORDER PASS

Held to the rules of this layout, the cut-down DEF with ``pw_data[0]`` and
``pw_data[1]`` swapped is refused::

    pin order: north edge out of order: pw_data[1] stands at position 14, where the constraint puts pw_data[0]
    PIN ORDER FAIL

Placement and routing of the abstract
-------------------------------------

The trial places the abstract as a fixed macro at (116.64, 82.08) um in a die of
700 x 400 um, with a register on each of its 300 data ports and the
wrapper's ports placed on the die edges. The corner sits on the 0.432 x
2.16 um grid, so the block's M4 and M5 pins fall on the die's own tracks.
The registers were placed around the block and all 606 nets routed on M2
to M7, with 37,810 um of wire::

    place trial: cells placed around the block: 300, overlapping it: 0
    place trial: block pins connected: 306, not reached after detailed routing: 0
    place trial: routing violations: 0
    PLACE TRIAL PASS

The obstructions cover the whole outline on M1 to M9, so every wire reaches
its pin from outside the block, on the pin's own layer. On the earlier
layout, with ``pw_valid`` moved onto the metal of ``pw_ready``, the router
reported a short between the two nets and the trial failed. That refusal
was not run again here, since its input is a fixed case.

Timing models against flat timing
---------------------------------

Each model was timed alone in a wrapper and compared with flat timing of
both levels at the same corner, read in OpenSTA with the same functional
constraints, no drivers, propagated clocks and no uncertainty. An input's
setup and hold are the arcs that its figure in the model stands for: the
period less the slack with the input at the clock edge, and the hold
requirement from that edge. Outputs are the arrival from the clock edge at
the clock port. Of 592 arcs at each corner, none is missing, the median
difference is 0.1 ps, and none is optimistic by more than 2 ps::

    model timing ss: px_ready clk hold differs by 6.4 ps, pessimistic (listed)
    model timing ss: reg_req clk_reg hold differs by 14.0 ps, pessimistic (listed)
    MODEL TIMING ss PASS
    model timing ff: reg_req clk_reg hold differs by 7.0 ps, pessimistic (listed)
    MODEL TIMING ff PASS

==============  =======================  =====================  =====================
port            arc                      SS model / flat (ps)   FF model / flat (ps)
==============  =======================  =====================  =====================
pw_valid        setup                    -67.5 / -67.4          -78.0 / -78.0
pw_valid        hold                     280.8 / 280.7          207.2 / 207.2
pw_addr[7]      setup                    -29.1 / -29.2          -55.5 / -55.7
pw_addr[7]      to pw_ready, late        67.1 / 66.9            39.9 / 39.7
pw_addr[7]      to pw_ready, early       44.7 / 48.7            27.2 / 29.9
pw_data[9]      setup                    -153.3 / -153.3        -132.9 / -132.9
pw_ready        clock to output, late    928.5 / 928.6          524.6 / 524.5
pw_ready        clock to output, early   625.1 / 625.8          362.1 / 362.4
px_ready        setup                    -73.4 / -73.5          -59.5 / -59.8
px_ready        hold                     310.9 / 304.6          201.1 / 198.2
px_data[0]      clock to output, late    844.6 / 844.7          470.4 / 470.0
px_valid        clock to output, late    870.3 / 870.5          510.4 / 510.3
px_valid        clock to output, early   679.9 / 680.0          386.3 / 386.3
px_line         clock to output, late    876.6 / 876.8          515.6 / 515.6
reg_req         setup                    133.4 / 125.1          55.0 / 51.4
reg_req         hold                     -8.6 / -22.6           8.8 / 1.8
reg_wdata[4]    setup                    82.1 / 82.1            31.8 / 31.8
reg_ack         clock to output, late    323.0 / 322.6          160.7 / 160.6
reg_rdata[6]    clock to output, late    321.2 / 321.0          153.7 / 153.6
==============  =======================  =====================  =====================

Only ``pw_addr[7]`` reaches ``pw_ready`` without a register, in both models
and in flat timing at both corners. ``pw_valid`` has no such path, and no
other input reaches any output.

Four arcs at each corner differ by more than 2 ps, all pessimistic: the
early ``pw_addr[7]`` arc (4.0 ps at SS, 2.7 ps at FF), the hold of
``px_ready`` (6.4 and 2.9 ps) and the setup and hold of ``reg_req`` (8.3 and
14.0 ps at SS, 3.6 and 7.0 ps at FF). On the earlier layout the
same database was timed in a session of the layout tool. It read the early
``pw_addr[7]`` arc as the model does and the ``reg_req`` hold as OpenSTA
does, which put the first difference in the timers and the second in the
writing of the model. That cross-check was not repeated here. The
``reg_req`` hold has the same form as before: the model's falling-data hold
table starts at -8.6 ps, where flat timing reads -22.6 ps.

Neither trap of model writing shows. Apart from ``reg_req`` and
``px_ready``, the hold arcs of the inputs agree within 0.7 ps at SS and
0.3 ps at FF, so no driver was counted into them, and the FF model's early
outputs agree within 0.5 ps, so it did not take the slow clock-to-output.
The comparison still refuses the hand-made model with both traps in it::

    model timing ff: pw_data[0] clk hold differs by -22.9 ps, optimistic
    model timing ff: px_valid clk out_min differs by 239.6 ps, optimistic
    MODEL TIMING ff FAIL

The model's arcs carry no derating. Timed without the constraints' 5 %
derates (``NO_DERATE=1`` on ``scripts/port_timing.tcl``), the SS model gives
828.9 ps for the late ``px_valid`` output against 870.5 ps flat, so the chip
must derate the block's arcs as the block's own constraints do.

The arcs count from the clock at the block's pin, while the port budgets of
the specification count from the mean arrival at the registers. The top's
sign-off puts that 471.2 ps after the pin at SS and 287.0 ps at FF. The
late pixel outputs at SS thus come 845 to 877 ps after the edge at the
pin, which is 373 to 405 ps after the registers' clock, against the 443 ps
that the 470 ps budget and the 28 ps of uncertainty leave.

Abstract against GDS
--------------------

The abstract is 466.56 x 233.28 um, as is the GDS outline, and on every
layer from M1 to M9 all metal of the GDS lies within one obstruction that
covers the outline. All 308 LEF pins lie on metal of their own net and hold
their own label::

    abstract: 308 LEF pins, 308 GDS pin labels
    abstract: M9 metal within (2.86,2.151;463.86,231.66) lies inside one obstruction
    ABSTRACT PASS

With ``pw_valid`` moved 1.056 um east, onto the metal of ``pw_ready``, the
check refuses the abstract::

    abstract: 1 of 308 LEF pins disagree with the GDS
    abstract:   pw_valid M5 (26.976,233.196;27,233.28) lies on metal of pw_ready
    abstract:   pw_valid holds no GDS label of its name
    ABSTRACT FAIL

Flat timing and clocks
----------------------

Flat timing of both levels with the block's own constraints meets both
modes at both corners, and the clock report passes at both levels:

=====================================  ==================  ==================
figure                                 SS                  FF
=====================================  ==================  ==================
flat setup, func / shift               +5.0 / +165.7 ps    +68.5 / +576.6 ps
flat hold, func / shift                +30.8 / +32.2 ps    +11.0 / +11.0 ps
top ``clk`` mean arrival, skew         463.7 ps, 43.2 ps   280.9 ps, 31.1 ps
tiles' clock pins                      301.2 to 317.7 ps   181.1 to 197.8 ps
tile ``clk`` skew                      5.8 ps              5.6 ps
=====================================  ==================  ==================

The flat setup of +5.0 ps is a path inside a tile, where the tile's own
flow timing also reads +5.0 ps and its sign-off +9.1 ps.

Not checked
-----------

The supply pins were not connected in the placement trial, and it ran no
DRC beyond the router's own, and no antenna check. The SRAMs are empty
cells in the GDS, so their own metal was not compared with the
obstructions, and via layers were not compared at all. The models are of
the functional mode only. Shift mode, the TT corner, input slews other than
zero and loads other than those of the constraints were not compared.
Neither were the arcs of the clocks, the resets, ``scan_en`` and
``test_mode``, whose paths the constraints bound by exceptions or case
analysis. The refusals of the pin-order, timing and abstract checks were
run with their scripts on the same inputs as their make targets, outside
make, and the placement trial's refusal was not run on this layout.

Release 1.1 layout
------------------

On the layout of commit ``ba3e982`` (every pin fixed, spare cells) the
placement trial and the abstract check ran again with ``THREADS=4`` (2 min
20 s together) and passed, and so did their refusals::

    place trial: cells placed around the block: 300, overlapping it: 0
    place trial: block pins connected: 306, not reached after detailed routing: 0
    place trial: routing violations: 0
    PLACE TRIAL PASS
    abstract: 308 LEF pins, 308 GDS pin labels
    ABSTRACT PASS

The timing comparison of the models is recorded in *Hand-off models:
clock, reset and test pins against flat timing*, and that of the plain
SDCs in *Hand-off SDCs of the top: port budgets as numbers*.
