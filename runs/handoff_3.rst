Hand-off trials of release 2.0
==============================

The hand-off files of release 2.0 come from the final layouts of both levels
at commit ``fbcabe9`` (``make handoff-update``). We ran the trials on a copy
of those layouts: the stage results, content stamps and hand-off checks of
the build folder were copied into a fresh build folder of a second checkout
of the same commit. The stamps were up to date, so make laid nothing out. It
wrote the SEQ Liberty copies that the OpenSTA sessions read and went
straight to the trials. Every run used at most three threads.

==============================  ==========================================  ========
command                         result                                      time
==============================  ==========================================  ========
``make handoff-trials``         PLACE TRIAL PASS, MODEL TIMING PASS at SS,  58 min
(``THREADS=3``)                 TT and FF, SDC TRIAL PASS in both modes at
                                SS, TT and FF, ABSTRACT PASS
``make check-flat-timing``      FLAT TIMING PASS, 4 runs                    11 min
(``THREADS=2``)
``make check-clocks``           CLOCKS FAIL, top at SS                      4 min
(``THREADS=2``)
``make check-scan``             20 chains, 0 faults: PASS                   20 s
``make mask-compare``           45 layers, 17 equal, 28 differ              26 min
==============================  ==========================================  ========

The summary lines of the trials::

    place trial: block pins connected: 306, not reached after detailed routing: 0
    place trial: routing violations: 0
    PLACE TRIAL PASS
    MODEL TIMING ss PASS
    MODEL TIMING tt PASS
    MODEL TIMING ff PASS
    sdc trial func SS: 306 ports, setup compared at 299 and hold at 297, worst difference 0.005 ps (reg_rdata[3] setup), tolerance 0.01 ps
    SDC TRIAL func SS PASS
    sdc trial func TT: 306 ports, setup compared at 299 and hold at 297, worst difference 0.005 ps (pw_addr[0] setup), tolerance 0.01 ps
    SDC TRIAL func TT PASS
    sdc trial func FF: 306 ports, setup compared at 299 and hold at 297, worst difference 0.005 ps (reg_rdata[17] hold), tolerance 0.01 ps
    SDC TRIAL func FF PASS
    sdc trial shift SS: 306 ports, setup compared at 299 and hold at 299, worst difference 0.005 ps (pw_data[6] setup), tolerance 0.01 ps
    SDC TRIAL shift SS PASS
    sdc trial shift TT: 306 ports, setup compared at 299 and hold at 299, worst difference 0.006 ps (pw_data[50] setup), tolerance 0.01 ps
    SDC TRIAL shift TT PASS
    sdc trial shift FF: 306 ports, setup compared at 299 and hold at 299, worst difference 0.005 ps (reg_rdata[17] hold), tolerance 0.01 ps
    SDC TRIAL shift FF PASS
    abstract: LEF size 466.56 x 233.28 um, GDS outline (0,0;466.56,233.28)
    abstract: 308 LEF pins, 308 GDS pin labels
    ABSTRACT PASS

Models against flat timing
--------------------------

Each corner compares 614 figures: 590 arcs of the data ports and 24 of the
clock, reset and scan enable pins, two of which (the reset bounds) are
listed and not compared. The 1.3 models had 592 data arcs. The two that
went are the arcs from ``pw_addr[7]`` to ``pw_ready``, since ``pw_ready``
is now a register, and neither view has an arc from any input to any
output. Outside the clock pins, the only arcs pessimistic by more than
2 ps are the setups of ``pw_addr[7]`` and ``reg_req`` at SS and TT. The
lines at SS that list a figure, the pulse widths of the clock pins left
out::

    model timing ss: pw_addr[7] clk setup differs by 5.4 ps, pessimistic (listed)
    model timing ss: reg_req clk_reg setup differs by 3.8 ps, pessimistic (listed)
    model timing ss: rst_n clk bound is 265.1 ps in flat timing, not in the model (listed)
    model timing ss: rst_reg_n clk_reg bound is 154.0 ps in flat timing, not in the model (listed)

====================================  ==================  ==================
figure                                1.3 layouts         2.0 layouts
====================================  ==================  ==================
``clk`` period                        941 ps              841 ps
data arcs compared at each corner     592                 590
corners compared                      SS, FF              SS, TT, FF
median difference of the data arcs    0.1 ps or less      0.2, 0.2, 0.1 ps
worst optimistic data arc             1.7 ps              0.3 ps
pessimistic data arcs over 2 ps       6 at SS, 2 at FF    2 at SS, 2 at TT,
                                                          none at FF
``clk`` minimum period at SS          935.9 ps            835.9 ps
``rst_n`` share of the bound at SS    159.2 ps of 941     265.1 ps of 841
``rst_reg_n`` share at SS             121.0 ps of 941     154.0 ps of 841
====================================  ==================  ==================

The share of the reset bound grew by about 100 ps. The report of ``make
check-flat-timing`` at SS in functional mode shows why. The path from
``rst_n`` to the first flop of its synchronizer holds the input buffer and
five hold buffers, 276 ps from the pin at SS with the constraints' input
driver::

    0.00  456.00 v input external delay
   49.48  509.83 v input8176/Y (BUFx2_ASAP7_75t_R)
   59.02  568.85 v hold38969/Y (BUFx4_ASAP7_75t_R)
   ...
   40.74  732.11 v hold33529/Y (BUFx4_ASAP7_75t_R)
  110.85   slack (MET)

The chip keeps 575.9 ps of the 841 ps for its own path to ``rst_n`` at SS.
The integration notes give the figure at each corner.

Port budgets
------------

The flow's side of the SDC trial is flat timing with the project's own
constraints, so it gives the slack of every port against its budget. Every
port meets its budget in both modes at all three corners. The tightest at
SS are ``px_ready`` (setup +7.1 ps), ``pw_frame[1]`` (+10.8 ps) and
``pw_addr[7]`` (+15.5 ps), and the tightest hold at a data port is
``scan_in[19]`` at FF (+12.3 ps). The plain SDCs reproduce every slack within 0.006 ps.

Clock skew
----------

``make check-clocks`` fails on the top at SS::

    clk             8200      376.7      422.2      441.4       64.7       42  FAIL
    clock report: clk: skew 64.7 ps over the limit of 42 ps
    CLOCKS FAIL

At FF the skew is 41.7 ps and passes, and the tile passes at both corners
(7.9 and 10.0 ps). The 1.3 top read 41.6 ps at SS against its limit of
47 ps, 5 % of 941 ps. Flat timing, the models and the SDC trial all time
the routed tree as it stands, so the skew costs no port budget or slack
that these runs report. The skew limit itself is missed, though, and the
trials did not touch the layout. The next layout of the top must bring the
spread back under 42 ps, or the limit must be argued again.

Masks against release 1.3
-------------------------

``make mask-compare`` flattens the committed GDS and that of ``5c3b0a5``
from the top cell and takes the XOR of every layer, and it compares the
labels of every layer as text and position. Some lines of its table::

    layer    name                 old shapes   new shapes    xor (um2) ...  result
       2/0   fin drawing              22290040     22145440        0.000 ...  equal
       7/0   Gate drawing              6031541      6035265        0.197 ...  differs
      19/0   M1 drawing                7757337      7798122     9955.505 ...  differs
      31/0                                   0            1     2526.422 ...  differs
      70/0   M7 drawing                  17510        19038     3207.962 ...  differs
      80/0   M8 drawing                   2838         2838        0.000 ...  equal
      97/0   SLVT drawing                 6177            0      298.380 ...  differs

As between 1.2.1 and 1.3, every layer of cells and signal wiring differs,
and the wells, fins, selects, cell boundaries, V7, M8, V8 and M9 are equal.
The labels that differ are those of the cells' pins, which move with the
cells, and 189 of the tile's own pin labels on M5, since the tile's pins
moved along its edges. The top's pin labels are equal.

Layer 31/0 is new and is no layer of the kit. It holds one box, the DEF
region ``pixel_port`` that places the merger's output stage under the pixel
pins, which the DEF reader of the GDS merge turned into a shape. The GDS
of 1.3 had no region and so no such layer. The integration notes tell the
chip to drop the layer. The merge should leave regions out, which needs a
new GDS and a new hand-off, so it was not changed here.

The script reads each file whole and took 26 minutes and about 3 GB on one
thread. It refuses a missing file (``gds compare: cannot run: ...: no such
file``, exit 1). It has no verdict of its own, since a new layout is meant
to differ.

Spares and chains
-----------------

The final DEF of release 1.3 comes from a rebuild of ``5c3b0a5``, whose
compressed GDS, netlists and SPEF equal the committed 1.3 files byte for
byte. All 560 instances named ``spare_*`` in the two final DEFs have the
same master, placement status (``FIXED``), place and orientation. In the
2.0 final netlist every input of a spare is on a ``spare_K_tie*`` net of its
own cluster and every output is open, and no other instance uses one of
those nets (1,240 connections: 1,200 spare inputs and 40 tie cell outputs).
Both checks were sessions by hand on the two DEFs and the netlist.

The chain lengths come from the two ``scan_chains.rpt`` files and the
polarity from ``make check-scan`` on the 2.0 netlists::

    scan_in[16] -> scan_out[16]: 2738 flops, 0 inverting links, true (clk)
    scan_in[17] -> scan_out[17]: 2729 flops, 0 inverting links, inverting (clk)
    scan_in[18] -> scan_out[18]: 2729 flops, 0 inverting links, inverting (clk)
    scan_in[19] -> scan_out[19]: 70 flops, 0 inverting links, true (clk_reg)
    stsr_top: 20 chains, 0 faults: PASS

Tracing the chains of both final netlists from their ports with the
tracer of the scan shift check puts ``u_reg_file.frame_done`` at flop 2,570
of chain 17 in 1.3 and at flop 1,420 of chain 18 in 2.0. This trace was a
session by hand and is not a make target.

Bad input
---------

The refusal cases of the timing and SDC trials and of the abstract check
were run again on these layouts (``make trial-timing-refuses
check-abstract-refuses trial-sdc-refuses THREADS=2``), and each failed as
it must. The moved patch budget in the functional SS file now fails at
140 ports, where the 1.1 layout failed at 141, because ``pw_ready`` no
longer depends on an input::

    sdc trial func SS: 140 slacks differ by more than 0.01 ps, setup at pw_addr[*] pw_bank pw_data[*] pw_frame[*] pw_valid
    sdc trial func SS: pw_addr[0] setup slack differs by -49.996 ps (flow 69.578, hand-off 19.582)
    SDC TRIAL func SS FAIL

Not checked
-----------

The trials say nothing of power or IR drop, and no sign-off of the 2.0 top
had been recorded. ``make trial-place-refuses``, ``make
trial-timing-refuses-tt`` and ``make trial-sdc-refuses-tt`` were not run on
these layouts. The hand-off SDCs were read by OpenSTA only, and the GDS
with its extra layer was not put through a chip-level DRC.

Final layouts
-------------

The records above are those of an earlier 2.0 layout (``fbcabe9``). The
top was then laid out again with its tree built for balance alone and the
patch loader's gate one level up, and the GDS merge no longer streams the
placement region (run record *Release 2.0 layouts through sign-off*). The
hand-off was rebuilt from those layouts (``make handoff THREADS=8``, ``make
handoff-update``, ``c10ea0b``), and the top's sign-off proved all 17
committed files equal to the built ones (``rebuilt``). ``make
handoff-trials THREADS=4`` then ran in the same build folder, beside the
own checks, in 57 minutes::

    PLACE TRIAL PASS
    MODEL TIMING ss PASS
    MODEL TIMING tt PASS
    MODEL TIMING ff PASS
    SDC TRIAL func SS PASS
    SDC TRIAL func TT PASS
    SDC TRIAL func FF PASS
    SDC TRIAL shift SS PASS
    SDC TRIAL shift TT PASS
    SDC TRIAL shift FF PASS
    ABSTRACT PASS

The models agree with flat timing within a median of 0.2 ps at SS and TT
and 0.1 ps at FF, and the setup of ``reg_req`` (3.8 ps at SS) and the early
``px_line`` (2.2 ps at FF) are the only arcs more than 2 ps pessimistic.
``make port-tables`` draws the integration notes' port tables from these
figures. The tightest ports in flat timing at SS are ``px_ready`` (17.5 ps)
and the patch inputs (``pw_valid`` 18.6 ps). The block takes 222.1 ps of
the 841 ps reset bound for ``rst_n`` and 166.0 ps for ``rst_reg_n`` at SS.
The refusals of the trials were not run again on these layouts.
