Trial of release 1.3 at 841 ps
==============================

Both levels were synthesized and placed from the RTL of release 1.3 with
``clk`` at 841 ps, at commit ``4f58421``: ``make tile-place THREADS=4`` and
``make top-place THREADS=8``, then ``make path-classes`` on the two placed
databases. Scan flops, clock gates, 5 % OCV and the locked uncertainty
(28 ps setup) are in. Clocks are ideal and wires are estimated from the
placement, so the figures are those of the placement stage, which repairs
setup with RVT and LVT and frees SLVT only where paths are still late.

==========================  ==============  ==============
figure                      ``stsr_tile``   ``stsr_top``
==========================  ==============  ==============
synthesis, worst slack      -50.6 ps        -188.8 ps
placement, worst slack      +28.8 ps        -89.8 ps
total negative slack        0               -550.8 ps
failing endpoints           0               42
worst hold (FF, ideal)      +1.9 ps         -6.4 ps
cells, taps left out        9,262           44,982
cell area                   1,357 um2       51,911 um2
Vt mix (R / L / SL)         56 / 44 / 0 %   56 / 28 / 16 %
==========================  ==============  ==============

Paths by class
--------------

Each class is the worst path into each endpoint, taken by the first class
whose patterns match (``flow/stsr_tile.classes.tcl`` and
``flow/stsr_top.classes.tcl``). Slacks are in ps.

Tile:

====================  ======  =======  ===================================================
class                 worst   failing  worst path
====================  ======  =======  ===================================================
tap pixel product     +28.8   0        ``units[4].u_tap.scale_weight`` to ``contribution``
outputs (663 ps)      +29.9   0        ``u_divider.result_valid`` to ``res_valid``
tap weight product    +41.6   0        ``table_weight`` to ``units[3].u_tap.scale_weight``
tap form              +43.2   0        ``row_cross`` to ``units[0].u_tap.form_scaled``
row terms             +47.3   0        ``first_input`` to ``row_square``
adder tree            +49.2   0        ``units[2].u_tap.contribution`` to ``u_accumulator.row_numerator``
divider steps         +67.5   0        ``u_divider.dividend`` to ``u_divider.remainder``
accumulators          +96.0   0        ``u_accumulator.denominator`` to itself
input ports (620 ps)  +100.5  0        ``bc_valid`` to ``valid_input``
tap table             +137.2  0        ``form_scaled`` to ``table_fraction``
clock-gate enables    +319.0  0        ``stage_valid[6]`` to the datapath gate
====================  ======  =======  ===================================================

Top:

====================  ======  =======  ===================================================
class                 worst   failing  worst path
====================  ======  =======  ===================================================
port inputs           -89.8   42       ``pw_addr[7]`` to ``pw_ready`` (port to port)
steering products     +32.4   0        ``scale`` to ``product_11``
gradient and tensor   +32.6   0        ``u_broadcaster.tensor_pixels`` to ``u_gradient.pair[0].gx``
steering roots        +32.9   0        spread root, stage 3 to stage 4
steering reciprocal   +34.5   0        reciprocal, stage 2 to stage 3
steering squares      +38.3   0        ``scaled_dn`` to ``squared_x``
resets                +19.0   0        core reset synchronizer to ``px_frame``
port outputs          +59.0   0        ``u_merger.out_data`` to ``px_data``
broadcast             +65.7   0        ``u_broadcaster.bc_east_word`` to ``tiles[15]`` pins
control               +70.8   0        register front end to the read holding register
broadcaster           +104.9  0        record queue to the east broadcast register
merger                +201.0  0        credits to the flag queue
SRAM writes           +289.2  0        write register to the SRAM address pins
clock-gate enables    +319.1  0        read sequencer to a bank's gate
tile results          +409.4  0        ``res_valid`` to the merger's flag queue
====================  ======  =======  ===================================================

The read of an SRAM is nowhere the worst path into its endpoint. Timed from
the macros' pins alone, it reaches the read registers with +363 ps
(239.8 ps of the fakeram's clock to output with its 10 % derate, then two
levels of alignment logic).

Causes
------

Every class inside the two levels closes at placement. The tile needs no
SLVT at all. At the top, synthesis left the steering unit's squares 189 ps
short and the roots, the reciprocal and the products 150 ps short, and
placement repair brought all of them to about +32 ps with 16 % of the top's
cells in SLVT, under the cap of 25 %.

The 42 failing endpoints are port paths. Forty-one start at ``px_ready``
and end in the merger (``frame_count`` down to -32.4 ps, ``out_data`` and
``read_beat`` at -0.8 ps, ``credits``). ``px_ready`` enters at 470 ps and
leaves 841 - 28 - 470 = 343 ps. Its pin is at x = 433 um, but the placer
put the frame counter at x = 100 um and the merger's output register at
x = 299 um, next to the register file and the tiles' results that also
load them. The path is seven inverters of wire and one gate. At 941 ps it
had 100 ps more. The cure is placement, not logic.

The last endpoint is ``pw_ready``, reached from ``pw_addr[7]`` in the same
cycle, because the ready must be low while the address names a half that
the engine owns (interface specification, *Halves and ownership*). Both port budgets
count from the same clock, so the path has
841 - 28 - 400 - 400 = 13 ps for an input buffer, the half select and an
output buffer. It takes 102.8 ps as placed::

    400.0  input external delay
    406.3  pw_addr[7] (in)
    427.4  rebuffer6774/Y (BUFx6f_ASAP7_75t_SL)
    453.4  _42843_/Y (AOI21x1_ASAP7_75t_SL)
    481.8  _42844_/Y (OA21x2_ASAP7_75t_SL)
    501.0  output7328/Y (BUFx6f_ASAP7_75t_SL)
    502.8  pw_ready (out)        required 413.0, slack -89.8

Three SLVT cells at their best take about 40 ps, so no sizing, threshold or
placement can meet 13 ps, and no logic change can either while the ready
follows the address in the same cycle. At 941 ps the same path had 113 ps
and used 111 ps (``top_placement_3.rst``). The core reset's synchronizer
also gates ``pw_ready`` through the reset tree and arrives 4.6 ps late
there, which is the second path into that port.

Not checked in this trial: clock trees, routing, extracted parasitics,
hold with real trees, shift mode and the tile's own views at 841 ps (the
top read the committed views of the 1.3 tile).
