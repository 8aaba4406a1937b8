STSR up-converter specification
===============================

The STSR engine doubles 1920x1080 luma to 3840x2160 by steering-kernel
regression over three frames. Frame 0 is the current frame, and frames 1
and 2 are two past frames that the upstream motion compensator has already
aligned to it. Every output pixel is a weighted mean of a 5x5 input window
in each of the three frames. The weights follow the local edge direction,
which comes from a structure tensor of frame 0, and they are scaled by a
per-frame temporal weight that comes from the compensator's alignment
confidence.

The engine is built as one hardened tile, ``stsr_tile``, placed ``TILES``
times under a top, ``stsr_top``. The top holds the six frame SRAMs, the
control, and the arithmetic that all tiles share. Each tile computes one
output lane. ``TILES`` is 16, so a group of 16 adjacent output pixels of one
output row is finished every 15 cycles. Release 2.0 runs the core clock at
841 ps (1.189 GHz), which gives 1,268 Mpixel/s against the 1,188 MHz raster
clock of UHD120, and releases up to 1.3 ran it at 941 ps (1,133 Mpixel/s at
1.0625 GHz against the 594 MHz UHD60 raster). The plan allowed 12 to 16
tiles. The first synthesis gave about 8,400 cells a tile, so 16 tiles bring
the placed total nearest the size target, and the runs record the count.
Everything below is written for ``TILES`` = 16. Where 12 or 14 would differ,
the text says so.

Numbers in this document are exact. The reference model
(``model/stsr_model.py``) implements them and is the judge for every output
pixel.

Data flow
---------

The compensator writes patches through the patch write port. The engine
reads each patch out of the SRAMs one window row a cycle, and broadcasts
that row to every tile. Ahead of the broadcast, the gradient and tensor
unit reads frame 0 of the same patch and the steering unit turns each
tensor into the coefficients of a quadratic form. The coefficients reach
the tiles through the same broadcast word. The tiles compute their pixels,
and the output merger packs the results into beats of four pixels.

.. code-block:: text

   pw_* --> patch loader --> 6 SRAMs --> read registers
                                            |        |
                                            |        +--> gradient/tensor --> steering --> record queue
                                            |                                                 |
                                            +--> row alignment and weight --> broadcast register
                                                                                   |
                                                              16 x stsr_tile <-----+
                                                                   |
                                                              output merger --> px_*

Patches and SRAM layout
-----------------------

A patch is 16 input rows by 16 words of each frame. A word carries 12
pixels and one confidence byte:

=============  ========================================
bits           content
=============  ========================================
10*i+9:10*i    pixel i of the word (i = 0 to 11, pixel 0 is leftmost)
127:120        alignment confidence of the word
=============  ========================================

So a patch row is 192 pixels wide. Word column ``w`` (0 to 15) of patch row
``r`` (0 to 15) of frame ``f`` lives in SRAM bank ``w mod 2`` of frame ``f``
at address ``{half, r*8 + w div 2}``. Each frame therefore has two SRAMs
(``fakeram_256x128``, 256 words of 128 bits), and a run of up to 13
pixels at any offset in a row is one read of each bank.

Address bit 7 selects the half. The writer fills one half of all six banks
while the engine reads the other.

The valid area of a patch is the part that produces output. It starts at
patch column 3 and patch row 3, so that the window (two pixels each side)
and the tensor (three pixels each side) never leave the patch. A full patch
has a valid width of ``VW`` = 184 columns and a valid height of 10 rows.
``VW`` is 23 groups of ``TILES/2`` = 8 input columns (at 12 tiles it is
186 = 31 x 6, and at 14 tiles 182 = 26 x 7).

Frame tiling
~~~~~~~~~~~~

Patches are written in raster order over the frame. The frame size comes
from the register ``FRAME_SIZE``: a width ``WG`` in groups of ``TILES/2``
input columns and a height ``H`` in input rows (1920x1080 is ``WG`` = 240,
``H`` = 1080). A value of 0 in either field acts as 1. The frame has
``ceil(WG/23)`` patch columns and ``ceil(H/10)`` patch rows. Patch column
``pc`` has a valid width of ``min(23, WG - 23*pc)`` groups, and patch row
``pr`` has ``min(10, H - 10*pr)`` valid rows. For 1920x1080 this gives 11
patch columns (ten of 23 groups and one of 10 groups) and 108 patch rows,
which is 1,188 patches.

The patch at ``(pc, pr)`` holds frame pixels from column ``184*pc - 3`` and
row ``10*pr - 3`` onward. The engine never looks at frame coordinates.
Pixels that fall outside the frame are the writer's business. The model
replicates the nearest edge pixel, and the testbench writes them that way.
Columns and rows past the valid area of a short patch are read (they feed
windows and tensors at its edge) but produce no output.

The frame size is latched once a frame. The loader keeps the position
``(pc, pr)`` of the next patch to close. The first write that the loader
accepts while that position is ``(0, 0)`` latches ``FRAME_SIZE`` for the
whole frame. A write accepted in the cycle in which the last patch of a
frame closes already counts as the first write of the next frame. A register write after that point takes effect at the next
frame. The latched size travels with each half to the units that use it.

Half ownership
~~~~~~~~~~~~~~

A half closes when word 127 of that half (address bits 6:0 all ones) has
been written into every one of the six banks, in any order. The close is
taken when the last of those six writes reaches its SRAM. Halves are
processed in the order in which they close.

From its close until the end of the slot that reads the window rows of its
last group, the engine owns the half. A word for an owned half is taken
into the write register and waits there, with ``pw_ready`` low, until the
half is released, so a writer that runs ahead is held rather than dropped,
and no word reaches a half while the engine owns it. ``pw_ready`` is a
register and does not depend on any input within the cycle (see *Speed
grade of release 2.0*, Changes). Both halves can be owned at once: the
tensor side of the engine may already work on the next patch while the
window side finishes the current one.

Other write orders are accepted as they come. Words of a half can be
written in any order and more than once, and the last write of a word
wins. A word that was not written since the half was last released keeps
its old contents. Writing word 127 of every bank closes the half whether or
not the other words were written. A write with ``pw_frame`` = 3 is accepted
under the same ``pw_ready`` rule and discarded without any effect.

Write buffer
~~~~~~~~~~~~

An accepted write is registered and reaches its SRAM in the next cycle,
unless the read schedule uses that bank in that cycle or the engine owns
its half. It then waits in the write register, which is the one-word
buffer, and goes in the first cycle in which its bank is free and its half
is not owned. ``pw_ready`` is low in every cycle in which the write
register holds a word that cannot go in that cycle, and in every cycle of a
core reset. The schedule leaves each bank at least 3 free cycles in
every 15, so a write waits at most 12 cycles for its bank, after the
release if its half was owned.

Group schedule
--------------

Time is divided into slots of 15 cycles, numbered ``s`` = 0 to 14. Slots
run back to back from the end of the core reset, whether or not there is
work. The first cycle after the core reset in which ``pw_ready`` is high is
cycle ``s`` = 0 of a slot.

A group is the 16 output pixels ``u = 2*x0 - 6 + 0..15`` of one output row
``v`` of a patch, where ``x0 = 3 + 8*gi`` is the first input column of group
``gi`` and ``v = 2*(y - 3) + phase`` for input row ``y`` of the patch. Lane
``l`` of the group computes output pixel ``2*x0 + l`` in patch output
coordinates. Its window is centred on input pixel ``(x0 + l div 2, y)``. Its
horizontal phase is ``l mod 2`` and its vertical phase is ``phase``.

Groups of a patch run in raster order over its valid area: for ``y`` = 3
to ``3 + rows - 1``, for ``phase`` = 0 and 1, for ``gi`` = 0 to
``groups - 1``. A full patch has 460 groups (6,900 cycles).

Each group has two slots of its own. Its tensor slot reads the seven
frame 0 rows that its tensors need. Its window slot, exactly ``L`` = 5 slots
later when nothing stalls, reads its fifteen window rows. In every slot the
read side therefore serves the window rows of one group and the tensor
rows of the group five places later in the stream:

=====  ===========================  ============================
s      window read (both banks)     tensor read (frame 0 banks)
=====  ===========================  ============================
0-4    frame 0, rows y-2 to y+2
5-9    frame 1, rows y-2 to y+2     rows y'-3 to y'+1
10     frame 2, row y-2             row y'+2
11     frame 2, row y-1             row y'+3
12-14  frame 2, rows y to y+2
=====  ===========================  ============================

The free cycles for writes are ``s`` = 12 to 14 for frame 0, 0 to 4 and 10
to 14 for frame 1, and 0 to 9 for frame 2, counting a write by the edge
that starts its cycle, as the reads are counted. A bank is only busy in a
cycle in which the schedule actually reads it.

The window row of a group starts at patch column ``c = x0 - 2 = 1 + 8*gi``
and is 12 pixels wide. It starts in word ``c div 12`` at offset ``c mod 12``
(1, 9 or 5) and always continues into the next word. The tensor run of a
group starts at column ``x0 - 3 = 8*gi`` and is 14 pixels wide, at offset 0,
8 or 4, so it too is one read of each bank. (At 12 tiles the window run is
10 pixels at offset 1 or 7 and the tensor run 12 pixels at offset 0 or 6.)

Stream, stalls and prologue
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tensor side walks the groups of the patch stream and issues one
group's tensor reads in each slot. When the next half has not closed it
issues a bubble instead. The window side runs, in each slot, the group (or
bubble) that the tensor side issued five slots earlier. At the end of a
patch the tensor side moves straight on to the next closed half, so
back-to-back patches run without a gap. After an idle period or a reset the
first group of a patch appears five slots after its tensor slot. This is the
prologue of 75 cycles. The tensor side takes a closed half in the first
slot that begins after the close. A half that closes at the edge that
begins a slot is taken in that slot.

The lead of five slots pays for the record pipeline. The gradient and
tensor unit gets a group's last tensor row two cycles after its read (the
run is aligned on its way into the unit's input register) and delivers the
eight tensors, one a cycle, within 14 cycles of that row. The steering unit
takes one tensor a cycle and has a latency budget of 36 cycles (the design
takes 26). So the last record of a group is queued at most 53 cycles after
its last tensor read, and the first at most 46, while the first record is
sent 50 cycles and the last 57 cycles after it. A queue of 40 records holds
the results until they are sent. A run of stalls can leave five groups
computed but not admitted, which is 40 records.

A group may only start when the output merger has room for its pixels. The
decision for the group at the head of the window side is taken at ``s`` = 0
of the slot before its window slot. If the merger lacks credits, the next
slot is a stall: neither side reads, and both wait one slot. Stalls only
happen while ``px_ready`` is held low.

Steering records travel in the slot before the group's window slot, in
cycles ``s`` = 1 to 8 (record ``k`` at ``s = 1 + k``). This slot is the
window slot of the previous group, or a bubble. The records of a group are
therefore always in the tiles before its first row. An assertion checks
that every record of a group has been sent before that group's first row.

Arithmetic
----------

Gradient and structure tensor
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``p(x, y)`` is the frame 0 pixel in patch coordinates. The 3x3 Sobel
gradients are

.. code-block:: text

   gx(x,y) = p(x+1,y-1) + 2 p(x+1,y) + p(x+1,y+1) - p(x-1,y-1) - 2 p(x-1,y) - p(x-1,y+1)
   gy(x,y) = p(x-1,y+1) + 2 p(x,y+1) + p(x+1,y+1) - p(x-1,y-1) - 2 p(x,y-1) - p(x+1,y-1)

(13-bit signed). The tensor at input pixel ``(x, y)`` sums exactly over the
5x5 window around it:

.. code-block:: text

   a = sum gx^2      b = sum gx*gy      c = sum gy^2      over (x+i, y+j), i, j = -2..2

``a`` and ``c`` are below 2^29 and ``b`` is a signed value with ``|b|``
below 2^29. Each group needs eight tensors, at ``(x0 + k, y)`` for lane pair
``k`` = 0 to 7. One tensor serves both lanes of a pair and both phases.

Steering
~~~~~~~~

The steering unit turns a tensor into the coefficients ``C11``, ``C12`` and
``C22`` of the quadratic form of the steering kernel. It takes the
smoothing constant ``K`` (``SMOOTH``, 10 bits) and the regularization
``Lr`` (``LAMBDA``, 16 bits) from the register snapshot of the patch.

The idea is the usual one. The regularized tensor ``T + Lr*I`` has
eigenvalues ``l1 >= l2`` with the dominant gradient direction ``theta``.
The kernel is squeezed across the edge and stretched along it with
elongation ``sigma = sqrt(l1/l2)``, and scaled by ``K``, so
``C = K (sigma u1 u1' + u2 u2' / sigma)``. In the double-angle form this is
``C11 = K (P + M cos 2theta)``, ``C22 = K (P - M cos 2theta)`` and
``C12 = K M sin 2theta`` with ``P = (sigma + 1/sigma)/2`` and
``M = (sigma - 1/sigma)/2``. With ``r = l1 - l2 = sqrt(d^2 + e^2)``,
``cos 2theta = d/r`` and ``sin 2theta = e/r``, the ``r`` in ``M`` cancels
against the ``r`` in the angle, so the hardware never divides by ``r``. For
``r`` = 0 the form has no rotation and an elongation of 1.

Exactly, in integers:

1. ``ap = a + Lr``, ``cp = c + Lr``, ``t = ap + cp``, ``d = ap - cp``,
   ``e = 2*b``. Note that ``d^2 + e^2 <= t^2``.
2. ``n`` is the smallest integer from 0 with ``t >> n`` below 2^15.
   ``tn = t >> n``, ``dn = d >>> n`` and ``en = e >>> n`` (arithmetic
   shifts, which round toward minus infinity).
3. ``r = rsqrt(dn^2 + en^2)``, where ``rsqrt(x)`` is the square root rounded
   to nearest: with ``q = isqrt(x)``, it is ``q + 1`` if ``x - q^2 > q``,
   else ``q``. ``r`` fits 16 bits.
4. ``l1 = tn + r`` and ``l2 = tn - r``, or 0 if ``r > tn``. These are twice
   the regularized eigenvalues.
5. ``g = rsqrt(l1 * l2)``, which is twice the geometric mean of the
   eigenvalues. ``g`` fits 16 bits.
6. Reciprocal, 16-bit and rounded to nearest. For ``g`` > 0, ``z`` is the
   shift (0 to 15) that puts ``gm = g << z`` in [2^15, 2^16), and
   ``ig = min(65535, floor((2^32 + gm) / (2*gm)))``. For ``g`` = 0 the
   reciprocal saturates: ``ig = 65535`` and ``z = 15``, which is the value
   for ``g`` = 1. Then ``1/g`` is ``ig * 2^z / 2^31``.
7. ``u11 = max(0, tn + dn)`` and ``u22 = max(0, tn - dn)``.
   ``C11 = min(1023, floor((K*u11*ig + 2^(30-z)) / 2^(31-z)))``, and the same
   for ``C22`` with ``u22`` (round half up, saturate).
8. ``v = K*en*ig`` (signed). ``C12`` is ``v / 2^(31-z)`` rounded toward zero
   and clamped to [-1023, 1023].
9. Limit. ``m = isqrt(C11*C22)``. If ``|C12| > m``, ``C12`` becomes ``m``
   with the sign of ``C12``. This keeps ``C12^2 <= C11*C22``, so the rounded
   form stays positive semidefinite.

For a flat patch ``C11 = C22 = K`` and ``C12 = 0``. Example: a tensor of
``a = 4000``, ``b = 0``, ``c = 0`` with ``Lr = 1000`` and ``K = 64`` (a
vertical edge) gives ``C11 = 143``, ``C12 = 0`` and ``C22 = 29``. The
model's tests list more cases.

Tap units
~~~~~~~~~

A tap's offset from the output pixel is measured in quarter input pixels.
Output pixel ``2k + h`` sits at input position ``k - 1/4 + h/2``, so for
tap ``dx`` = -2 to 2 of a lane with horizontal phase ``h``,
``ox = 4*dx + 1 - 2*h``, and for window row ``dy`` = -2 to 2 with vertical
phase ``phase``, ``oy = 4*dy + 1 - 2*phase``. Both are odd numbers from -9
to 9.

Each tap computes the quadratic form

.. code-block:: text

   Q = C11*ox^2 + 2*C12*ox*oy + C22*oy^2          (signed, exact, 20 bits)

clamps it at 0 and scales it to a table index
``i = min(255, max(0, Q) >> 6)``. The table holds 256 fixed 12-bit
fractions ``W[i] = min(4095, round(4096 * exp(-i/16)))`` (``W[0]`` = 4095,
and every entry from 145 on is 0). The tap weight is ``W[i]`` times the
row's temporal weight (8 bits), and that product times the pixel is the
tap's contribution. Both products are exact (20 and 30 bits).

Example: ``C = (2, 3, 4)`` at ``(ox, oy) = (5, -3)`` gives ``Q = -4``, which
is clamped to 0 and so reads ``W[0]``. Without the limit step, rounding could
make such forms negative at many offsets.

Temporal weight
~~~~~~~~~~~~~~~

Frame 0 rows have weight 255. A frame 1 or frame 2 row has the weight
``CONF_WEIGHT[cmin >> 4]``, where ``cmin`` is the lower confidence of the
words that its window run touches. At 16 tiles every run touches two
words. At 12 tiles a run at offset 1 touches one word, and the other word
that is read then has no influence.

Accumulation and division
~~~~~~~~~~~~~~~~~~~~~~~~~

Per row, a tile adds its five tap contributions into the numerator and its
five tap weights into the denominator. Over the 15 rows of a group these
are exact sums of at most 37 and 27 bits. Both accumulators close in one
cycle and load instead of adding at the first row of a group.

The result is the quotient rounded to nearest with ties up, clamped to
1023: ``q2 = min(2047, floor(2*num/den))``, ``result = min(1023, (q2 + 1) >> 1)``.
A zero denominator gives ``q2 = 2047`` and so 1023. It cannot happen with
the table above, because frame 0 has weight 255 and the centre taps of
frame 0 always read an index below 64.

Broadcast word
--------------

The broadcaster drives a registered 171-bit word to every tile each cycle.
Its output register is duplicated, one copy for the west half of the tile
array and one for the east half.

==========  ====  =====================================================
field       bits  content
==========  ====  =====================================================
bc_pixels   120   12 pixels of the window row, pixel ``j`` at bits ``10*j+9:10*j``
bc_weight   8     temporal weight of the row
bc_frame    2     frame of the row
bc_row      3     window row, 0 to 4 for ``dy`` = -2 to +2
bc_first    1     first row of a group (frame 0, row 0)
bc_valid    1     the row fields are valid
bc_phase    1     vertical phase of the group, taken with ``bc_first``
bc_steer    35    steering record: slot (34:31), C11 (30:21), C12 (20:10, signed), C22 (9:0)
==========  ====  =====================================================

A record with slot 15 is no record. Records travel with or without a row.
Lane ``l`` uses pixels ``l div 2`` to ``l div 2 + 4`` of ``bc_pixels`` and the
record of slot ``l div 2``. A tile keeps the last record of its slot in a
shadow register. At ``bc_first`` it moves the shadow into its active
record and takes ``bc_phase``, and all 15 rows of the group use that
record and phase. A record that arrives in the same cycle as ``bc_first``
belongs to the next group. The plan had a 3-bit slot with 7 meaning no
record, which cannot name eight lane pairs, so the slot has four bits.

Tile
----

The tile's ports are ``clk``, ``rst_n``, ``lane[3:0]``, the ``bc_`` fields,
``res_valid``, ``res_pixel[9:0]``, and ``scan_en``, ``test_mode``,
``scan_in`` and ``scan_out``. ``lane`` is tied at the top. Every tile port
is registered at the tile edge. ``rst_n`` is a synchronous reset that the
top has already synchronized and registered, and the tile registers it
again.

``res_valid`` is high for one cycle with the result of a group, exactly 14
cycles after the tile's input register took the group's last row.

Latency
-------

The bound is 28 cycles from the clock edge that reads a group's last row
(``s`` = 14 of its window slot) to the first cycle in which its first beat is
on ``px_data`` with ``px_valid`` high, with ``px_ready`` high. The design
takes 19:

=====================================================================  ======
step                                                                   cycles
=====================================================================  ======
SRAM read to read register                                             1
word-pair alignment and weight lookup to broadcast register            1
transport to the tile input register                                   1
tap pipeline (form, table, two products, adder tree)                   6
accumulator                                                            1
divider (11 quotient bits at 2 a cycle) and result register            7
transport to the merger and its output register                        2
total                                                                  19
=====================================================================  ======

Any stage added later is entered in this table.

Output merger
-------------

The merger packs the 16 results of each group, lane 0 first, into beats of
four pixels. Pixel ``j`` of a beat is at ``px_data[10*j+9:10*j]``. Beats run
across group boundaries, which matters at 14 tiles. Each output row of a
patch ends on a whole beat because the valid width is even. ``px_line`` is
high on the last beat of every output row of a patch, and ``px_frame`` is
high on the last beat of the last patch of a frame.

The merger's FIFO holds four groups, 64 pixels at 16 tiles (48 at 12, 56
at 14). Admission is by credits. A group takes 16 credits when it is
admitted, one slot before its window slot, and every beat that moves from
the FIFO into the output register returns 4. Take ``G``'s admission as
cycle 0. Its last read is at cycle 29, and with ``px_ready`` high its four
beats are on ``px_data`` in cycles 29 + 19 to 29 + 22, each moved into the
output register at the edge that begins its cycle, so its credits are back
in cycle 51. The admission of ``G + 3`` is at cycle 45 and still finds
``G``, ``G + 1`` and ``G + 2`` holding theirs, so three groups would stall
every fourth slot. The admission of ``G + 4`` is at cycle 60, so four groups
are enough while the latency stays within its bound of 28, which leaves 9
cycles for stages that closure may add. Back-pressure on
``px_ready`` never reaches the tiles, and no result is lost.

Registers
---------

The register file lives in the ``clk`` domain. Addresses are word
addresses on ``reg_addr``.

=======  ============  ========  ========================  ===========================================
address  name          access    core reset                fields
=======  ============  ========  ========================  ===========================================
0x00     ID            RO        0x53545352                constant
0x01     STATUS        by field  0                         0: busy (RO), 1: half 0 owned (RO), 2: half 1 owned (RO), 3: frame_done (W1C), 31:16: frame count (RO)
0x02     FRAME_SIZE    RW        0x0438_00F0 at 16 tiles,  8:0: WG (groups of TILES/2 columns), 26:16: H (rows)
                                 0x0438_0140 at 12 and
                                 0x0438_0113 at 14 (1920
                                 columns rounded up to
                                 whole groups)
0x03     SMOOTH        RW        64                        9:0: K
0x04     LAMBDA        RW        1024                      15:0: Lr
0x10+i   CONF_WEIGHT   RW        17*i                      7:0: weight for confidences 16*i to 16*i+15
=======  ============  ========  ========================  ===========================================

``i`` runs from 0 to 15. Other addresses read 0 and ignore writes, as do
bits outside the fields. Every register is loaded with its reset value by
the core reset, and the register reset leaves the register file alone.
``busy`` is high while any half is owned or any result is still in the
merger. The frame count counts beats with ``px_frame`` and wraps.

``frame_done`` lets the firmware wait for the end of a frame without
keeping the last frame count. Release 1.2 added it as a change in metal on
a spare flop. From release 1.3 it is an ordinary ``clk`` register of the
register file, which synthesis and the layout flow place like any other,
and it acts at the ports as in release 1.2. It is set at the edge at which
a beat is taken with ``px_frame`` high (``px_frame`` and ``px_ready``),
which is the beat that the frame count counts. A write access to ``STATUS``
with bit 3 set clears it, and a write with bit 3 clear changes nothing. If
the setting beat is taken at the edge of a clearing access, the beat wins
and the bit is 1 after that edge, so a clear never discards a frame end
that it meets. A read takes every ``STATUS`` field at the edge of its
access, as it was before that edge. The other ``STATUS`` fields ignore
writes. The *STSR up-converter interface* gives the outcomes seen at the
ports, in its section *Frame end*.

``SMOOTH``, ``LAMBDA`` and ``CONF_WEIGHT`` are copied into a snapshot when
the tensor side starts a patch. The snapshot travels with the patch, so
every unit works on a patch with that patch's settings and no patch mixes
two. ``FRAME_SIZE`` is latched as described under Frame tiling. Reads
return the register file, not a snapshot. No register has a side effect on
read, so a repeated access does no harm, with one exception. A clear of
``frame_done`` that is done twice also clears a frame end taken between the
two accesses.

Clocks, resets and modes
------------------------

==========  ========  ==================================  ============================
clock       port      period                              domain
==========  ========  ==================================  ============================
clk         clk       841 ps (941 ps up to release 1.3)   everything but the front end
clk_reg     clk_reg   10 ns, asynchronous to ``clk``      register port front end
==========  ========  ==================================  ============================

The register port is a four-phase level handshake in the ``clk_reg``
domain. The front end passes a request to the ``clk`` domain as a level
through a two-flop synchronizer, together with address, data and
direction, which it holds stable. The ``clk`` side does the access,
captures read data into a holding register and returns an acknowledge
level through a two-flop synchronizer. The front end then raises
``reg_ack`` with ``reg_rdata``, waits for ``reg_req`` to fall, drops
``reg_ack`` and starts no new request until the ``clk`` side has dropped
its acknowledge.

Resets
~~~~~~

``rst_n`` resets the core and ``rst_reg_n`` the register front end. Both are
asynchronous inputs that are asserted and released through two flops of
the receiving domain, and no flop in the design has an asynchronous reset.
So ``pw_ready``, ``px_valid`` and ``reg_ack`` change only on a clock edge of
their own domain, including when a reset starts. The synchronized core
reset is also synchronized into ``clk_reg``. The control registers have a
synchronous reset from these outputs, and datapath registers have none.
The tiles get the core reset through a register in the top and one in the
tile.

=============  ==========================================================
reset          minimum length (both clocks running)
=============  ==========================================================
``rst_n``      16 cycles of ``clk`` and 4 cycles of ``clk_reg`` (40 ns)
``rst_reg_n``  4 cycles of ``clk_reg`` (40 ns)
=============  ==========================================================

A core reset alone empties the engine. Both halves become free, groups in
flight and results in the merger are dropped, the frame position returns to
patch 0, and the registers return to their reset values. SRAM contents are
kept. The core reset is the reset that clears the frame count, and it
clears ``frame_done`` with it. ``px_valid`` goes low at the second ``clk``
edge that sees ``rst_n`` low (the synchronizer's two flops), and so does
``pw_ready``, which is the ready register gated by that synchronized reset.
Both stay low until the reset is over. The pixel port acts at that edge on
its values from before it, so a beat taken there is delivered and counted,
and the reset clears the count and ``frame_done`` at the next edge. A word
taken at that edge is dropped with the write register. The front
end gets the core reset through two more flops in ``clk_reg``, so
``reg_ack`` can still rise early in the reset for an access that acted
before ``rst_n`` fell, and the reset then undoes such a write although it
was acknowledged. After that the front end drops any access in progress and
holds ``reg_ack`` low. A ``reg_req`` that is still high when the reset ends
is served as a new request, so an access that was in progress may be done
twice, the second time after the reset. The *STSR up-converter interface*
gives the edges in its section *Core reset*.

A register reset alone returns the front end to idle and holds ``reg_ack``
low. The engine and the register file are not touched, so traffic on the
patch and pixel ports goes on, and ``frame_done`` keeps its value while
beats with ``px_frame`` high go on setting it. A request that the front end
took before the reset took effect still reaches the ``clk`` side and is done
there once, a few ``clk`` cycles later. A clearing write that is in progress
when the register reset arrives therefore acts once or not at all during
the reset, and it is served again if its ``reg_req`` is still high when the
reset ends. With fewer than four ``clk`` cycles in a ``clk_reg`` cycle
(``clk`` slower than 2.5 ns at 10 ns ``clk_reg``), assert ``rst_reg_n`` alone
only while no register access is in progress, that is between the fall of
``reg_ack`` and the next rise of ``reg_req``. Otherwise the dropped access
can act later on whatever the port then holds. The interface gives the
bounds in its section *Register reset*.

Modes, scan and clock gating
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The modes are ``func`` and ``shift``. In ``shift`` both clocks run at 10 ns
from their own ports, ``test_mode`` is high, every clock gate is enabled and
both resets are held released. Full scan covers both levels. Only the
synchronizer flops are left out of the chains.

The top has ``scan_in[19:0]`` and ``scan_out[19:0]``. Chains 0 to 15 run
through tiles 0 to 15 (each tile has one chain). Chains 16 to 18 hold the
top's own ``clk`` registers and chain 19 its ``clk_reg`` registers.

Clock gates sit in a wrapper around the kit's integrated clock gate. In
the tile, the datapath registers are gated off while no row is in the
pipeline and the divider is idle. In the top, the gradient, tensor and
steering registers are gated off while they hold no work, and every entry
of the record queue, every slot of the merger, each snapshot and the write
register is clocked through a gate that opens only when it loads, in place
of a hold multiplexer.

From release 1.3 more registers are clocked only when they load. Each SRAM
bank has a gate enabled by its own chip enable (a read or a write in that
cycle). The steering unit has a gate for each of its 26 stages, enabled by
the valid bit of the tensor that enters the stage, and its valid bits stay
on the free clock. The gradient unit keeps the two half-column sums of a
pair in registers of their own, each gated by the steps of its half. In the
top, the register file's registers, the read sequencer's walker and field
registers, the merger's input and frame registers and the broadcaster's
tensor run are clocked through gates that open when they load. In the tile,
the shadow and active steering records load through gates, the divider's
divisor and step registers have gates of their own, and each pixel of the
input register has a gate that is open only in the tiles whose lane reads
that pixel. Every gate takes ``test_mode`` on its test enable, so in
``shift`` every register and SRAM sees every clock edge.

Implementation budgets
----------------------

Size
~~~~

The first estimate of the block was about 306,000 placed cells, with about
24,000 in a tile. The first routed layouts show what the function needs:
a tile holds 9,203 cells (8,452 from synthesis, the rest scan, clock tree
and repair buffers), and the top's own logic 47,031 (39,132 from
synthesis), both without taps and fill. The planned size is therefore
about 9,200 cells a tile and about 47,000 at the top, which is about
194,000 for 16 tiles. No logic is added to reach the first estimate. The
tile's cell limit of 18,400 is twice its planned size.
Release 1.3 places 9,026 cells a tile and 48,380 at the top (192,796 with
16 tiles). Its clock gates add cells, and the skew between gated branches
adds hold buffers at the top.

Static IR drop
~~~~~~~~~~~~~~

Each rail may drop 3% of the 0.7 V supply (21 mV) from the bumps to any
cell. The drop inside a tile is counted from the tile's own supply pins
and adds to the top's drop at those pins. The first routed tile dropped
0.21% (1.5 mV at 5.1 mW), so the
tile's share is 0.5%, more than twice that, which leaves room for a later
change of the tile. The top keeps the remaining 2.5% (17.5 mV) from the
bumps through M9 to M5, where it carries 136 mW of which the tiles draw
82 mW.

Power
~~~~~

Power is measured as sign-off measures it: the ``workload`` run of the
testbench on the final netlist, at TT in mode ``func``, over the whole run,
with the parasitics of the final layout. Each SRAM counts with its Liberty
power plus a constant estimate of 2.5 mW. Each tile counts with its own
sign-off figure, taken from tile 0's activity.

Release 1.2.1 drew 135.37 mW, of which 81.27 mW in the sixteen tiles,
18.30 mW of SRAM Liberty power, 15.00 mW of SRAM estimate, 9.64 mW of top
logic and 11.16 mW of top clock tree. The clock trees of both levels take
51.15 mW of it, and the register clock pins 36.4 mW. The split is in the
run record *Power breakdown of release 1.2*. Release 1.3 has two power
targets:

====================================================  ===========  ========
figure                                                 at most      1.2.1
====================================================  ===========  ========
block power (``power_mw`` of ``stsr_top``)             121.8 mW     135.37
standard-cell power (block power less the six SRAMs'   97.0 mW      102.07
Liberty power and their estimate)
====================================================  ===========  ========

The second target exists because the fakeram Liberty charges 1.345 pJ at
every clock edge whether or not ``ce_in`` is high, and next to nothing for
an access. What gating an SRAM clock saves in that model is only an
estimate of what a real macro would save, so the standard cells must reach
their own target without it. Leakage at TT is recorded beside release
1.2's 88.0 uW, and the threshold mix below still holds, since the standby
budget is written against it.

The workload keeps the engine busy. The tile's datapath gate is open in
95.9 % of the cycles, and rows are valid in 99.9 % of the sustained window,
so more gating of the tap units buys nothing. The plan goes after
registers that are clocked without new data, after the bubbles that a
whole-unit gate lets through a pipeline, and after the SRAM clocks. The
figures it goes after are those of *Power breakdown of release 1.2*. The
expected savings are the registers times their clock-pin power (1.47 uW a
register in the tile, 1.36 uW at the top) times the drop in the share of
cycles in which their clock runs, from the workload in RTL simulation,
less about two registers' worth for each new gate. The tile's three
changes were also measured, one after another, by the sign-off power check
of a tile layout:

===  ==========================================  ==========================  ================
#    change                                      1.2.1 figure it goes after  saving
===  ==========================================  ==========================  ================
1    a clock gate on each SRAM bank, enabled by  17.15 mW at the SRAM clock  8.8 mW in the
     the bank's chip enable                      pins; open 78.5 % (frame    model, expected
                                                 0) and 33.7 % (frames 1     (an estimate of
                                                 and 2)                      a real macro)
2    the steering unit gated stage by stage      3.149 mW at 2,308 clock     1.34 mW expected
                                                 pins; each stage gate open
                                                 51.1 % against 95.9 %
3    the gradient's half-column sums in          0.992 mW at 984 clock       0.43 mW expected
     registers of their own, gated by half       pins; open 32.0 % against
                                                 63.9 %
4    load-only gates at the top: register        free-running registers      0.27, 0.24, 0.22
     file, read sequencer, merger, tensor run    (0.271, 0.314, 0.314 mW     and 0.11 mW
                                                 at their clock pins)        expected
5    load-only gates on the tile's shadow and    0.078 mW a tile at 64       0.102 mW a tile,
     active steering records                     free-running clock pins     1.63 mW over 16
                                                                             tiles, measured
                                                                             (1.24 expected)
6    the tile's divisor and step registers on    105 registers behind the    0.061 mW a tile,
     gates of their own (start, and start or     datapath gate (96 %); they  0.97 mW over 16
     busy)                                       load in 1 and 7 of 15       tiles, measured
                                                 cycles
7    each pixel of the tile's input register     120 free-running input      0.124 mW a tile,
     gated by whether the tile's lane reads it   registers; a lane reads 50  1.98 mW over 16
                                                                             tiles, measured
===  ==========================================  ==========================  ================

Together the standard cells were expected to save about 6.8 mW, against
the 5.07 mW that their target needs. The release 1.3 sign-off gives 8.0 mW
(*Power recovery of release 1.3*).

Three more candidates were tried and not kept. A placement-stage power
recovery pass on the 1.2.1 tile gained 0.01 mW, because the tile's paths
have little slack to give. Leaf clusters of up to 64 registers took the
1.2.1 tile's clock buffers from 0.705 to 0.663 mW at clock-tree synthesis,
but the routed tile came out 0.02 mW higher in an estimate with the
workload's activity, as the longer tree (latency 195 ps against 165 ps) cost
more repair in the logic. Fewer pipeline stages
in the tap units (1,246 registers a tile, 29.3 mW at their clock pins over
sixteen tiles) would save most, but each stage is there for the 941 ps
period and the tile closed with 9 ps of setup slack at SS. That change
needs a new split of the arithmetic and is left for a later release.

Rules for the new gates:

* Every new gate is an instance of the clock gate wrapper, so it takes
  ``test_mode`` on its test enable and is open in ``shift``.
* A new gate's enable comes from a register or from the logic that already
  decided the register's load, never from a port of the level. The
  register file's gates also open at a reset, since its registers take
  their reset values through them.
* Valid bits stay on the free clock. A stage gate closes once its tensor
  has moved on, and a core reset clears the valid bits whatever the gates
  do.
* The shadow record loads when the record's slot is the tile's own,
  whether or not the row fields are valid, because records travel with or
  without a row.
* An SRAM's gate is enabled by exactly the chip enable that the bank sees,
  so an access reaches the macro exactly when it did before, including
  accesses that a core reset drops. The gate's enable is timed at SS as
  the gate's own setup check, like every gate enable. A bank that is not
  read keeps its read data on its output, and only the read register takes
  that data, at the edge after the read.
* The gated branches are balanced with the rest of the tree. The flow
  repairs hold at both corners on every branch, and sign-off judges setup
  at SS and hold at FF in both modes. The spread limit of 47 ps (5 % of
  the period) still holds for each level.

Threshold mix
~~~~~~~~~~~~~

Each level holds at most 25% SLVT and at least 35% RVT of its standard
cells, and the product's standby leakage budget is written against the mix
that the block ships with. The flow closes timing with all three
thresholds and then, on the routed database, gives cells back to RVT (and
SLVT cells that cannot go to RVT to LVT) wherever the slack allows. Clock
cells keep their threshold, because they set the skew.

The stage must leave setup at SS and hold at FF, in both modes and as the
flow times them on its own extraction, at a margin, or at the input's own
slack where that is less already. The margins come from the gap between
the flow's timing and sign-off's on the same layout. On the first
signed-off layouts sign-off read setup better than the flow by 1.1 ps at
the tile (+27.3 against +26.2 ps) and 0.8 ps at the top (+21.8 against
+21.0 ps), and hold worse by at most 0.4 ps. Long wires go the other way.
Sign-off read the scan input of tile 7, then a wire of about 400 um from
the west edge, 10.2 ps later than the flow in one top run. So the top keeps 10 ps of setup and
the tile, which has no wire that long, keeps 5 ps. Hold keeps 10 ps at
both levels, the margin that hold repair aims at. A slower cell only
delays its own data path, so in practice hold stays at the input's value.

Two kinds of path keep their cells. At the tile every cell between a port
and its register stays, because the top is timed with the tile's port
timing. At the top the scan port paths stay, because sign-off read one of
them 19 ps slower than the flow once its inverters were RVT, in a trial
made while those ports still stood on the west edge.

Spare cells
~~~~~~~~~~~

A late fix should need new metal only, so the top carries spare cells that
a fix can wire in. Most late functional changes land in the register file,
the control (read sequencer, patch loader, resets) and the output merger,
which all sit in the band between the north tile row and the SRAMs. The
datapath is checked bit-exact against the model in every test, and a fix
there would need more than a few gates.

A typical small fix inverts or gates a condition, adds a term to a next
state or selects between two values, and it may add one to four state
bits. One cluster is sized for one such fix with room to spare:

==========  =====  =============================================
cell        count  for
==========  =====  =============================================
SDFHx1      4      new state bits, scanned once they are wired in
NAND2x1     8      conditions and enables
NOR2x1      8      conditions and enables
INVx1       8      polarity, and the select of a multiplexer
AOI21x1     4      next-state terms
OAI21x1     4      next-state terms
AOI22x1     2      wider terms
OAI22x1     2      wider terms
AO22x1      4      2:1 multiplexer with an inverter (the kit has
                   no multiplexer cell)
XOR2x1      2      compares and parity
BUFx2       4      a longer wire after a fix
TIEHIx1     1      a new constant
TIELOx1     1      a new constant
TIELOx1     4      ties the cluster's 120 inputs, 32 each
==========  =====  =============================================

A cluster has 56 cells and 6.2 um2, about 23 um of row. At 1 % of the
top's 47,000 planned cells about 470 are needed, so ten clusters (560 cells)
are placed, about 40 um apart from the register front end in the west to
the east end of the output merger. Most cells of the register front end,
the register file and the output merger then have a cluster within about
25 um, and the read sequencer, which runs north in the channel of the
frame 1 SRAMs, has one at its south end. Every input is tied low and every output
is open, so a spare holds no state and switches nothing. Spares are RVT,
which leaks least while they wait, and they count in the threshold mix.
Note that a spare can't change its threshold in a metal-only fix, since
the threshold is set by the base layers. Spares are fixed before placement
and marked dont_touch, so placement, repair, the clock tree, Vt recovery
and the scan stitching leave them alone, and they join no scan chain until
a fix wires them in.

The tile gets no spares. Its logic is the datapath, and its size follows
from the 60 % utilization that this specification sets for it. Any change
of the tile, even in metal only, changes all sixteen copies and needs new
tile views and a new sign-off of the top, so a tile fix is planned as a
new tile layout.

Speed grade of release 2.0
--------------------------

Release 2.0 is the speed grade for UHD120. Its raster clock is 1,188 MHz,
so with 16 tiles at one pixel a tile every 15 cycles the core clock must
be at least 15 x 1,188 / 16 = 1,113.75 MHz. The block runs ``clk`` at
841 ps (1.189 GHz) at both levels. The port budgets in time, the size,
the outlines, the pins and the other targets stay those of release 1.3,
and the neighbours' delays at the ports do not shrink with our clock. The
interface changes only at the patch write port, where ``pw_ready`` is now a
register and a word for an owned half waits in the block (see Changes
below).

Both levels were first synthesized and placed from the 1.3 RTL at 841 ps
(run record *Trial of release 1.3 at 841 ps*). The tile placed at +28.8 ps
of setup at SS without any SLVT. Every class of path inside the top placed
at +32 ps or better, with 16 % of its cells in SLVT. The only failing
paths were port paths.

Budgets at 841 ps
~~~~~~~~~~~~~~~~~

Every budget below is at SS with 5 % OCV on cells and wires and the 28 ps
setup uncertainty, so a register-to-register path has 813 ps less the
setup time of its register.

=========================  =========================================  ===========
path                       budget and where it comes from             trial
=========================  =========================================  ===========
broadcast, top side        the top's register to a tile pin, timed    +65.7 ps
                           against the tile's Liberty across up to
                           350 um
broadcast, tile side       the top delivers 620 ps after the mean     +100.5 ps
                           clock arrival, so the tile keeps
                           841 - 28 - 620 = 193 ps for its input
                           buffer and register
tile results               the tile's register leaves them 150 ps     +29.9 ps
                           after the clock (output delay
                           841 - 28 - 150 = 663 ps)
patch write inputs         400 ps outside, 413 ps inside              +62.8 ps
``px_ready``               470 ps outside, 343 ps inside              -32.4 ps
``pw_ready``               413 ps from the clock                      -19.2 ps
``px_valid``, ``px_data``  343 ps from the clock                      +19.0 ps
``pw_addr[7]`` to          841 - 28 - 400 - 400 = 13 ps with the      -89.8 ps
``pw_ready``               1.3 interface, and no path since
                           ``pw_ready`` is a register
scan ports in ``func``     470 ps outside, 343 ps inside              +49.8 ps
                           (``scan_in`` into a tile), and 343 ps      +67.7 ps
                           from the clock (``scan_out``)
register port              4.5 ns each way in ``clk_reg``             +5.1 ns
register crossing          one ``clk`` period, 841 ps, without        +70.8 ps
                           clock latency
resets                     841 ps from ``rst_n`` and ``rst_reg_n``    +780 ps
                           to their synchronizers, without clock
                           latency
SRAM read                  240 ps of clock to output (typical view,   +363 ps
                           10 % derate), 573 ps to the read register
clock-pin spread           5 % of the period, 42 ps, at each level    after the
                           over its own registers and the tiles'      tree
                           clock pins
=========================  =========================================  ===========

Hold at the tile's broadcast inputs has a budget of its own. The
broadcast leaves a top register, whose clock to output is over 15 ps at
FF, and runs through repeaters, so the tile takes it as changing no earlier
than 30 ps after the mean clock arrival, in both modes. The layouts of
``43c003d`` delivered it at least 62 ps after the time that the tile's
Liberty asks for (``bc_phase`` at FF). With the earlier budget of 0 ps the
tile's repair put about 315 hold buffers on its input paths, 0.11 mW in
each of the 16 copies.

The register crossing keeps its rule at the new ratio of the clocks. The
front end holds address, data and direction stable from the request until
the acknowledge returns, which takes at least two ``clk`` cycles of
synchronizer and an access, so a bound of one ``clk`` period on each bus's
skew is still well inside the time that the bus is stable. Shift mode
keeps its 10 ns. The two flops of each synchronizer now have 100 ps less
to settle. The kit gives no figures for metastability, so no failure rate
is computed, and the synchronizers keep two flops, since a third would move
the reset edges that the interface specification gives for ``pw_ready``
and ``px_valid``.

Thresholds
~~~~~~~~~~

Synthesis maps to RVT and LVT. Placement repair frees SLVT only where paths
are still late once the cells are legal, and only as a change of
threshold on the cells of those paths. The trial left the tile with no
SLVT and the top with 16 %, under the cap of 25 % at each level. Most of
the top's share went to paths that RVT and LVT had met, because the SLVT
round sized every cell with a margin while one port path (below) kept it
running. Limited to the cells of late paths, the round leaves the top with
0.1 % SLVT and every class met (run record *RTL and placement at
841 ps*). The tile may now use SLVT in repair
after the tree, which it never needed at 941 ps, if the tree and the
wires take more than the 28.8 ps it had at placement. Vt recovery then
gives cells back to RVT on the routed database with the margins of
*Threshold mix* above, and the mix must hold 35 % RVT at each level.

Faster cells shorten hold paths too. Hold repair keeps its 10 ps margin
at FF, and the count of hold buffers at the top is watched against
release 1.3's 6,661 (see *Clock tree and hold* below).

Changes
~~~~~~~

No datapath RTL change. Each class inside a level closes by sizing and
threshold within the cap at placement, so no stage is added, the tap units
keep their stages (stage balancing is not needed while the tap pixel
product has +28.8 ps) and the latency stays at the 19 cycles of *Latency*.
The merger's four groups of credits therefore still suffice. Should a class
fall short after the tree and routing, the order of cures is SLVT under
the cap, then one more stage in that unit, entered in the latency table.
The steering unit has 10 cycles of its 36-cycle budget left, and its stage
gates and valid bits follow from its stage numbering. A tile stage costs
one of the 9 spare cycles of latency (the merger's credits hold while the
latency is at most 28, its bound), and the group's first, last and valid
bits and the datapath gate's span must be delayed with the data. The accumulators are
never split, because each closes in one cycle by the architecture. Their
cures are sizing, SLVT and placement beside the adder tree.

Two control changes and two layout changes follow from the port paths:

=====================================  ==========================================  ================
change                                 path class                                  gain expected
=====================================  ==========================================  ================
the merger's output register, beat     ``px_ready`` into the merger and the        about 300 um of
counter, occupancy, credits and frame  frame-end bit (-32.4 ps)                    wire, 120 ps or
counter, and the register file's                                                   more
``frame_done`` bit placed under the
pixel pins
the patch loader registers its close   write register to ``pw_ready`` through      two to three
test (word 127 of a half in the last   the address decode and close flags          levels of logic,
open bank) when the write register     (-19.2 ps)                                  about 50 ps
loads, in place of decoding the held
address in every cycle
``pw_ready`` from a register, set a    ``pw_addr[7]`` to ``pw_ready`` (-89.8 ps)   the path is
cycle ahead                                                                        removed, and
                                                                                   every output
                                                                                   meets its
                                                                                   budget at
                                                                                   sign-off
the branch of the core reset tree      reset to ``pw_ready`` and ``px_valid``      the 4.6 ps
that gates the ports kept short and    (-4.6 ps), ``pw_ready`` in 1.3 only         missing
repaired ahead of the rest
=====================================  ==========================================  ================

Release 1.3's ``pw_addr[7]`` to ``pw_ready`` could not be closed inside
the block. Its ready was low in the same cycle in which the address named
an owned half, and the two port budgets left 13 ps for an input buffer,
the half select and an output buffer, which take about 40 ps as three SLVT
cells at their best and took 103 ps in the trial. Of the two ways out, we
changed the interface and kept the locked budgets. (The other was an
output budget of 300 ps on ``pw_ready``, which would have given the path
the 113 ps it had at 941 ps.)

``pw_ready`` now comes from a register. It is high in a cycle when the
write register can take a word at the edge that ends it, because the
register will be empty in that cycle or its word will go into its SRAM at
that edge. The read sequencer hands the loader the read enables of the next
cycle along with those of the present one, and the loader sets the ready
from them, from what the write register will hold and from the ownership
after the edge, with a close or a release at that edge counted. So words
still go one a cycle. The ready no longer looks at the address. A word for
an owned half is taken into the write register and waits there, with
``pw_ready`` low, until the half is released, and it never reaches an SRAM
half that the engine reads. The rule of release 1.3 that held the ready low
between the acceptance of a closing word and the close is gone, because
the one-word register now holds every later word back by itself. The
interface specification gives the rule at the ports in *Halves and
ownership* and *Write register*, and the reset edges of ``pw_ready``,
which are those of release 1.3, in *Core reset*.

The loader's simulation (``make check-loader-close``) checks the new rule
against a model in random traffic, with resets and releases, and flags any
word written into an owned half. The testbench's check that ``pw_ready`` is
low while the address names an owned half became a check that no such word
is written (bench notes, *Registered pw_ready*). In the sign-off of the
841 ps layouts the top has no path from an input port to an output port,
and every output meets its budget, the worst at SS by 57.5 ps
(``px_frame``), so the pending item is gone.

The reset branch needed no change of its own in the runs so far. The SLVT
round, limited to the cells of late paths, mended the reset paths into
``px_line`` and ``px_frame`` at placement (+42.5 ps), and sign-off's timing
of the whole flow's layout found no reset path among the misses. It stays
planned should the tree or the routing bring them back.

The close test of the patch loader is taken when a word loads into the
write register. The close flags change only when the held word goes to its
SRAM, which can be in the same edge at which the next word loads, so the
test reads the flags as they will be after that edge. A departing word 127
of the same half counts as written, and a departing word that closes the
half leaves the flags clear. The test acts only while the write register
holds a word, so a core reset or a release never leaves a stale result, and
the test's register is scanned with the write register. A word that waits
for an owned half loaded after that half's close had emptied its flags,
and nothing else changes them before the word goes, so its result still
holds when it goes.

Clock tree and hold
~~~~~~~~~~~~~~~~~~~

Release 1.3's clock gates split the top's tree into gated and free
branches, and its final netlist held 6,661 hold buffers against 3,260 in
release 1.2.1. A first tree at 841 ps (run record *RTL and placement at
841 ps*, after the repair that follows the tree) shows where they go. At FF
the 952 free registers of ``clk`` arrive at 266.5 ps on average (255.6 to
283.8 ps) and the 7,247 gated ones at 261.7 ps (256.1 to 276.1 ps), so the
gated branches are balanced as a whole. Of the 2,688 hold buffers of that
repair about 1,470 sit on scan inputs (820 in the gradient unit, 335 in the
broadcaster), 505 on the data inputs of the patch loader's write register,
and about 190 at SRAM pins. The whole flow at 841 ps ends with 7,488 (5,390
on scan inputs, 1,057 at SRAM pins, 624 on the write register), more than
release 1.3's 6,661, so the cost grows with the clock as feared.

So the cause is in two places. The chains are stitched by location before
the tree exists, so neighbours in a chain often hang on different leaf
buffers, and a shift path, which has no logic, needs hold delay wherever its
capture flop is clocked later than its launch flop by more than a
clock-to-output. The write register hangs below its own gate and a buffer
after it. At FF its clock comes 40 ps after the mean arrival that the port
budgets count from (302.7 against 262.5 ps at the reference register), and
24 ps of that is the 5 % OCV on the part of the tree that both share, for
which an input port gets no credit. Each of its 139 inputs then needs about
four hold buffers.

Release 2.0 meets both in the tree stage, and the flow's own stage report
(``reports/STAGE_hold_buffers.rpt`` of each level) counts the hold buffers
by the pins at the end of their chains, by where the chains start and by
unit, and gives the early clock arrival of the free and gated registers, the
SRAMs and the tiles at FF:

* The chains are stitched again once the tree stands (``flow/scan_restitch.tcl``),
  leaf net by leaf net. Each chain runs out from its ports along one band
  of leaves and back along the next, so that it ends beside its ports. At
  the top about 620 links of the 8,196 flops of ``clk`` join two leaves, where
  5,640 of 7,965 flop-to-flop links did in the order that placement gave.
* The SRAM gates are fed three levels above the register leaves and the
  patch loader's gate one level above its own, each through a buffer of
  its own placed beside the driver of the net that feeds it. Fed straight
  from those nets, the gates' long wires slowed the nets and everything
  below them, and their inputs slewed at 85 to 90 ps. The banks are then
  clocked ahead of the gated registers at FF (236.0 against 244.9 ps in
  the last layout), which their setup slack of over 350 ps allows.
* Repair after the tree fixes only failing hold. The 10 ps margin applies
  from global routing on, where the clock nets have their routes.

A copy of a gate was not needed. Balancing every gated branch to the free
registers' mean at the tree stage was tried and dropped, because the routed
clock nets moved the arrivals again (run record *Both levels through
sign-off at 841 ps*). Both trees are now built from leaf clusters of at
most 30 registers, and the top's tree for balance alone, since built
around the data paths it clocked the write register 45 ps ahead of the
mean arrival with its gate two levels up (run record *Power of release 2.0
at its causes*). The final top holds 722 tree buffers and 1,110 hold
buffers, against release 1.3's 6,661 and release 1.2.1's 3,260. The write
register still carries the largest group of them, since its gate can't be
fed from higher up without failing setup from ``pw_valid`` to its enable.

Power
~~~~~

The bounds are 134.5 mW of block power and 108.5 mW of standard-cell
power, release 1.3's at the same energy a pixel. Scaled by 941/841 from
the release 1.3 sign-off, the standard cells come to 105.3 mW and the block
to 105.3 + 10.6 (SRAMs' Liberty) + 15.0 (``macro_mw``) = 130.9 mW, which
leaves 3.2 and 3.6 mW. That margin pays for the larger cells that repair
puts in at 841 ps. Fewer hold buffers (see above) give some of
it back, and no new clock gate is planned. Leakage at TT is recorded beside
release 1.3's 101.8 uW.

The first layouts at 841 ps came out over both bounds: 135.48 mW of block
power and 109.98 mW of standard cells (run record *Both levels through
sign-off at 841 ps*). The tiles drew 5.52 mW each, 3 % over 1.3's 4.79 mW
scaled to 841 ps, and the top's tree held about 850 buffers against 1.3's
388. Three causes were then taken out (run record *Power of release 2.0 at
its causes*): the tile's hold buffers at the broadcast inputs, which the
broadcast budget above removed, and the leaf clusters of both trees, now
at most 30 registers. The final layouts draw 133.18 mW of block power and
107.68 mW of standard cells, each tile 5.426 mW, within both bounds (run
record *Release 2.0 layouts through sign-off*). The tap units' logic, sized
up for 841 ps, still holds most of the excess over release 1.3 scaled to
the new clock. Leakage at TT is 112.6 uW.
