Release 1.2: the frame-end bit as a metal-only ECO
==================================================

Release 1.2 adds bit 3 of ``STATUS``, ``frame_done`` (interface, *Frame
end*), to the routed release 1.1 top without touching its base layers. The
RTL change is ``eco/rtl.patch``: a register in the register file, set by
the beat that the frame counter counts, cleared by a write of ``STATUS``
with bit 3 set, kept set when both fall in one cycle, and cleared by the
core reset. ``make eco`` applies it to a copy of the sources, synthesizes
the patched RTL as the top is synthesized, and runs the patch on the top's
``12_final.odb``, which ``make`` rebuilds from the release 1.1 inputs. With
the stage checks of this round, global and detailed placement of both
levels ran again and gave the same databases, and the final DEFs of both
levels are byte-identical to those of release 1.1.

Mapping the difference
----------------------

The patched RTL's synthesis is the reference: one new register,
``u_reg_file.frame_done$_DFFE_PP_``, and a new term in the next state of
``read_register[3]``. The patch (``eco/frame_done.tcl``) writes the
difference as nine gates of the spare mix over nets of the 1.1 database,
each net one that already carries the signal beside the logic that the
gate joins, and leaves the proof of every choice to the equivalence check
against the patched synthesis. Two choices came from the first trials:

* The clear first used the register file's ``access``, its latest signal
  (about 1,180 ps after the edge at SS), and the new register missed setup
  by 86 ps in the layout's timing. The gates now take the inverse of
  ``access`` one buffer earlier and use it in the gate next to the
  register. Its one new load still costs the worst 1.1 path (reset
  synchronizer to ``read_register[12]``) 3.8 ps in the layout's timing.
* The held write-data bit 3 is tapped ahead of its buffer. The buffered net
  runs on M6 and M7 from the front end, and tapping it made the router
  route the whole net again on M2 to M5, which changed M6 and M7.

``flow/eco_patch.tcl`` places each gate on the nearest free spare of its
kind to the drivers of the 1.1 nets that it taps (a spare is free while it
is dont_touch with its inputs on tie nets), takes it out of dont_touch and
off its tie net, and wires it. The spare flop is renamed to the patched
RTL's register, put on the nearest ungated ``clk`` leaf and stitched into
the nearest chain after a flop whose output feeds the next scan input
straight.

=====================  ===========================  ====================================
spare                  used as                      function
=====================  ===========================  ====================================
``spare_1_7`` SDFHx1   ``u_reg_file.frame_done``    the register, on ``clknet_leaf_63_clk``
``spare_1_8`` NAND2    ``clear_data_n``             not (STATUS selected and data bit 3)
``spare_1_23`` NOR2    ``clear_select``             a write of STATUS with bit 3 set
``spare_1_25`` INV     ``clear_select_n``
``spare_1_24`` INV     ``frame_done``               the register's output, true
``spare_1_39`` OAI21   ``keep_n``                   not (set and neither cleared)
``spare_2_32`` AOI21   ``frame_done_next``          not reset and (counted beat or kept)
``spare_1_15`` NAND2   ``status_read_n``            not (STATUS selected and a read)
``spare_1_31`` INV     ``read_bit3_n``              the 1.1 read value's bit 3, inverted
``spare_1_36`` OAI21   ``read_bit3_new``            bit 3 of the read value, into the
                                                    AO32 ``_43376_`` of ``read_register[3]``
=====================  ===========================  ====================================

The register is the 2,731st flop of chain 16 (2,730 before), between
``u_reg_file.conf_weight[4][6]`` and ``u_reg_file.conf_weight[12][6]``,
on the scan enable net of the first.

Nets and masks
--------------

Routing is incremental: nets that lost a pin lose their wire and are
routed again, nets that only gained one keep it and get a branch, and
every changed net is held to M2 to M5 (the layout session's
``keep_to_layers``). The detailed route left 0 violations and moved no
other net. ``make eco-changes`` compares the two final DEFs:

::

    cells: 1594491 after, 1594491 before; added 0, removed 0, renamed 1, resized 0, moved 0
      renamed spare_1_7 -> u_reg_file.frame_done$_DFFE_PP_ (SDFHx1_ASAP7_75t_R)
    nets: 26 changed
    special nets: 0 changed
    ECO CHANGES PASS

Of the 26, VDD and VSS change only by the renamed flop's name in their pin
lists. The bound of 24 signal nets is derived from the patch: 10 new nets
(nine gate outputs and the register's output), six tapped nets, the net of
the 1.1 read value's bit 3 (one load moves off it), the ``clk`` leaf, the
scan enable net and the chain link that the register now takes, and the
four tie nets whose spares were taken (three of cluster 1, one of
cluster 2). Sign-off counted 24 rerouted nets.

=====  =====================================================================
mask   why it changed
=====  =====================================================================
M1     only the landings of the new V1 vias on the pins of the spares and
       of the cells whose nets gained a load (sign-off's frozen check
       counts them on M1)
V1     the vias onto those pins
M2     new wiring, and the tie nets routed again without the freed pins
V2     vias between the new M2 and M3 wiring
M3     new wiring
V3     vias up to M4 for the runs between clusters 1 and 2
M4     the runs between clusters 1 and 2 and to the tapped nets
V4     vias up to M5 on five nets
M5     five nets (``_09742_``, ``frame_done_next``, ``keep_n``, ``net11068``
       and ``net3997``) cross the register file's logic on M5
=====  =====================================================================

V5 to V8 and M6 to M9 are unchanged; sign-off's ``[frozen]`` holds them,
with ``base_layers``, ``pins``, ``pin_order``, ``outline`` and
``clock_tree`` (the renamed flop under ``except``). M1 could not be left
alone: every pin of the kit's cells is on M1, so a new connection puts a
new via landing there.

Timing before and after
-----------------------

Sign-off of release 1.1 (the release run, ``runs/release_2.rst``) against
sign-off of the ECO on the same base (run ``eco_full1``):

======  ======  ================  ================  ==============  ==============
mode    corner  setup 1.1 (ps)    setup 1.2 (ps)    hold 1.1 (ps)   hold 1.2 (ps)
======  ======  ================  ================  ==============  ==============
func    SS      +15.6             +15.6             +28.4           +28.4
func    TT      +55.3             +55.3             +16.7           +16.7
func    FF      +67.2             +67.2             +9.1            +9.1
shift   SS      +184.2            +155.2            +28.4           +28.4
shift   TT      +439.8            +420.8            +16.7           +16.7
shift   FF      +579.3            +565.5            +9.1            +9.1
======  ======  ================  ================  ==============  ==============

The shift-mode worst setup is the 941 ps bound on a path from the front
end's held address to ``read_register[3]``, which now passes the inverter
and the OAI21 of the new read term. Hold needed no repair, so no spare
buffer was used for it. Flat timing with the tiles (``make eco-own``)
gives func SS setup +5.0 ps and func FF hold +9.4 ps, as in 1.1, and shift
SS setup +136.8 ps with hold +28.6 ps. Power stayed at 135.37 mW, and the
register count rose from 8,272 to 8,273.

Hand-off trials
---------------

``make LAYOUT=eco handoff-trials`` on the ECO'd top, with the hand-off of
this layout:

::

    PLACE TRIAL PASS
    MODEL TIMING ss PASS
    MODEL TIMING ff PASS
    sdc trial func SS: 306 ports, setup compared at 299 and hold at 297, worst difference 0.005 ps (pw_data[16] setup), tolerance 0.01 ps
    sdc trial func FF: 306 ports, setup compared at 299 and hold at 297, worst difference 0.005 ps (reg_addr[0] setup), tolerance 0.01 ps
    sdc trial shift SS: 306 ports, setup compared at 299 and hold at 299, worst difference 0.006 ps (pw_addr[0] setup), tolerance 0.01 ps
    sdc trial shift FF: 306 ports, setup compared at 299 and hold at 299, worst difference 0.005 ps (reg_ack setup), tolerance 0.01 ps
    ABSTRACT PASS

``make eco-port-timing`` runs the timing trial on both tops and compares
their flat port figures, arc by arc (1.1 against 1.2):

::

    port timing diff SS: 616 arcs, 182 changed, 7 by 0.05 ps or more (before, after, change in ps)
      reg_wdata[4]   clk_reg    setup                40.53     40.68   +0.15  asks more, setup
      reg_wdata[4]   clk_reg    hold                 24.50     24.38   -0.12  asks less, hold
      reg_rdata[5]   clk_reg    out_max             338.29    338.40   +0.11  asks more, clock to output, late
      reg_rdata[5]   clk_reg    out_min             281.83    281.93   +0.10  asks less, clock to output, early
      scan_en        clk_reg    hold               -292.55   -292.65   -0.10  asks less, hold
      reg_addr[3]    clk_reg    setup                65.56     65.64   +0.08  asks more, setup
      reg_addr[3]    clk_reg    hold                  4.74      4.67   -0.07  asks less, hold
    port timing diff FF: 616 arcs, 148 changed, 6 by 0.05 ps or more (before, after, change in ps)
      px_ready       clk        setup               -32.92    -29.11   +3.81  asks more, setup
      reg_wdata[4]   clk_reg    hold                 24.46     24.40   -0.06  asks less, hold
      reg_wdata[4]   clk_reg    setup                 9.36      9.42   +0.06  asks more, setup
      reg_rdata[5]   clk_reg    out_max             166.53    166.58   +0.05  asks more, clock to output, late
      reg_rdata[5]   clk_reg    out_min             144.75    144.80   +0.05  asks less, clock to output, early
      scan_en        clk_reg    hold               -139.79   -139.84   -0.05  asks less, hold

The only change over 0.15 ps is the setup asked of ``px_ready`` at FF: the
frame counter's enable, which ``px_ready`` drives, gained the AOI21 of
``frame_done_next`` as a load on ``net11068``.

Sign-off
--------

The first whole run of ``signoff run signoff/stsr_top_eco.toml`` (run
``eco_full1``, on this layout) passed 30 checks, among them equiv and rtl against the patched
RTL, bench, gate simulation (24 of 24), coverage, mutants, electrical,
slack in every mode and corner, DRC, LVS, grid, IR, power, clocks and
levels. It failed two checks whose causes are mended in the configuration
that followed: frozen held M1, which the V1 landings change, and the record
had no rows for the ECO yet. The goals ``cells_added`` and
``cells_removed`` read 1 each, because the frozen figures match cells by
name and so count the renamed spare flop as one cell removed and one
added. The frozen ``base_layers`` item finds the same cells in the same
places, and ``make eco-changes`` stands in (``signoff/pending``, tool rows).
With the configuration mended, ``signoff run signoff/stsr_top_eco.toml
--record`` on the same layout, rebuilt at ``b3dcd8b``, gave ``SIGNOFF OPEN
stsr_top_eco (not signed off): 31 passed; open: goals; not applicable:
antenna, record``, and wrote the ECO's 15 figures to ``runs/signoff.csv``.
The release run is recorded in its own run record.

What was not checked
--------------------

* Sign-off has no antenna rules for the kit, so the new wires' antennas
  were not judged.
* The own scan shift check shifts every chain of the ECO'd netlist, but
  no capture pattern reaches the new register.
* The mutants are drawn in the register file and the top only (the other
  modules are those of 1.1 and are kept). The draws at seeds 3 and 6, which
  missed the bar of 26 of 30, are followed up in the run record *ECO mutant
  draws at seeds 3 and 6*. Seed 3 now passes. Seed 6 stays open at 24 of
  30, because its other six survivors are equivalent at the ports.
* The patch names 1.1 nets (``net3052`` and so on) that are stable only
  because the 1.1 layout is rebuilt exactly; a new layout needs the taps
  chosen again.
