STSR up-converter interface
===========================

Seen from outside, ``stsr_top`` is a patch sink and a pixel source on the
core clock, with a slow register port on a clock of its own. The upstream
compensator writes patches of three aligned frames into the block through
the patch write port, and the output formatter takes the doubled luma from
the pixel out port, four pixels a beat. Both sit on the north edge and
abut the block. The register port, the clocks, the resets and the scan
controls are on the west edge. The scan ports of the tiles' chains stand
on the south edge, each pair in the channel west of its tile column.

How the engine computes its pixels, and the numbers behind its schedule,
are in the *STSR up-converter specification*. A section name in italics
refers to that document, unless it is followed by "above" or "below", which
point to a section of this one. Everything here is written for ``TILES`` =
16.

Ports
-----

A budget is the part of the clock period that is used outside the block.
An input arrives up to that long after the clock edge, and an output is
needed that long before the next edge. Both count from the mean clock
arrival at the block's registers. The minimum delay outside is 0 for every
port, so an input may change right after an edge and an output changes no
earlier than the edge.

====================  =====  =====  ==========================  ======  ===========
port                  dir    width  clock                       edge    budget
====================  =====  =====  ==========================  ======  ===========
``pw_valid``          in     1      ``clk``                     north   400 ps
``pw_ready``          out    1      ``clk``                     north   400 ps
``pw_addr``           in     8      ``clk``                     north   400 ps
``pw_frame``          in     2      ``clk``                     north   400 ps
``pw_bank``           in     1      ``clk``                     north   400 ps
``pw_data``           in     128    ``clk``                     north   400 ps
``px_valid``          out    1      ``clk``                     north   470 ps
``px_ready``          in     1      ``clk``                     north   470 ps
``px_data``           out    40     ``clk``                     north   470 ps
``px_line``           out    1      ``clk``                     north   470 ps
``px_frame``          out    1      ``clk``                     north   470 ps
``reg_req``           in     1      ``clk_reg``                 west    4.5 ns
``reg_ack``           out    1      ``clk_reg``                 west    4.5 ns
``reg_write``         in     1      ``clk_reg``                 west    4.5 ns
``reg_addr``          in     8      ``clk_reg``                 west    4.5 ns
``reg_wdata``         in     32     ``clk_reg``                 west    4.5 ns
``reg_rdata``         out    32     ``clk_reg``                 west    4.5 ns
``clk``               in     1                                  west
``clk_reg``           in     1                                  west
``rst_n``             in     1      asynchronous                west
``rst_reg_n``         in     1      asynchronous                west
``test_mode``         in     1      static                      west
``scan_en``           in     1      ``clk`` and ``clk_reg``     west    4.5 ns
``scan_in[15:0]``     in     16     ``clk``                     south   4.5 ns
``scan_in[18:16]``    in     3      ``clk``                     west    4.5 ns
``scan_in[19]``       in     1      ``clk_reg``                 west    4.5 ns
``scan_out[15:0]``    out    16     ``clk``                     south   4.5 ns
``scan_out[18:16]``   out    3      ``clk``                     west    4.5 ns
``scan_out[19]``      out    1      ``clk_reg``                 west    4.5 ns
====================  =====  =====  ==========================  ======  ===========

The scan budgets apply in shift mode. In functional mode ``scan_en`` and
``test_mode`` are held low, ``scan_in`` is ignored and ``scan_out`` may
toggle.

Every output is driven from registers, and in functional mode none depends
on an input within the cycle. ``pw_ready`` is the AND of two registers,
the ready that the block sets a cycle ahead (see *Halves and ownership*
below) and the output flop of the core reset synchronizer, so it does not
follow ``pw_valid``, ``pw_addr``, ``test_mode`` or any other input of the
same cycle.

Patch write
-----------

A write is a transfer of one 128-bit word. It takes place at a rising edge
of ``clk`` at which ``pw_valid`` and ``pw_ready`` are both high. Nothing is
taken from a word that is offered and not accepted, so the writer may keep
it, change it or withdraw it. A writer may also wait for ``pw_ready``
before it raises ``pw_valid``.

Word format and addressing
~~~~~~~~~~~~~~~~~~~~~~~~~~

A word carries twelve 10-bit pixels and the compensator's alignment
confidence for them:

=================  ============================================
bits               content
=================  ============================================
``10*i+9:10*i``    pixel ``i``, ``i`` = 0 (leftmost) to 11
``127:120``        alignment confidence of the word
=================  ============================================

A patch is 16 rows of 16 words in each of the three frames. Word column
``w`` of patch row ``r`` of frame ``f`` is written with:

=================  ============================================
port               value
=================  ============================================
``pw_frame``       ``f`` (0 is the current frame, 1 and 2 the past frames)
``pw_bank``        ``w mod 2``
``pw_addr[7]``     the half
``pw_addr[6:0]``   ``8*r + w div 2``
=================  ============================================

For example, word column 5 of patch row 2 of frame 1, in half 1, is
``pw_frame`` = 1, ``pw_bank`` = 1 and ``pw_addr`` = 0x92. Every one of the
128 addresses of a half holds a word, so a half is 768 words over the six
banks. Which pixels of the frame a patch must hold, and how the writer
fills those outside the frame, is given in *Frame tiling*.

Halves and ownership
~~~~~~~~~~~~~~~~~~~~

The writer fills one half of all six banks while the engine reads the
other. A half closes when word 127 (``pw_addr[6:0]`` all ones) has been
written into every one of the six banks since the half was last released,
or since the core reset. The close is taken in the cycle in which the last
of those six writes goes into its SRAM. Every half that closes is the next
patch of the frame in raster order, and halves are processed in the order
in which they close.

From its close the engine owns the half, until the end of the slot that
reads the window rows of its last group. The half is then released, and the
close tracking of that half starts empty. ``STATUS`` shows which halves are
owned. Both halves can be owned at once.

``pw_ready`` says that the write register (*Write register* below) can
take a word at the edge that ends the cycle, because it will be empty in
that cycle or its word will go into its SRAM at that edge. The block decides
this a cycle ahead from its own read schedule, so words still go one a
cycle. ``pw_ready`` is high in a cycle unless one of these holds:

* the core is in reset
* the write register holds a word, and in this cycle the read schedule
  reads that word's bank or the engine owns its half

``pw_ready`` does not look at ``pw_addr``. A word for an owned half is
taken like any other, and then waits in the write register with
``pw_ready`` low until the half is released. No word reaches an SRAM half
while the engine owns it.

At the edge at which the closing word goes into its SRAM, the half becomes
owned and the next word can be taken. If that word is for the half that
has just closed, it waits for the release. For example, take a writer a
patch ahead. It finishes half 0 with word 127 of frame 2 bank 1 (``W``)
while the engine still reads the previous patch from half 1, and goes on
with the next patch in half 1, starting with a frame 2 word ``X``:

==================================  ===========  ============  ================================================
cycle                               offered      ``pw_ready``  at the edge that ends the cycle
==================================  ===========  ============  ================================================
``s`` = 11                          ``W``        1             ``W`` is taken
``s`` = 12 and 13                   ``X``        0             ``W`` waits, because frame 2 is read there
``s`` = 14                          ``X``        1             ``W`` goes in and half 0 closes, ``X`` is taken
``s`` = 0 until the release         next word    0             ``X`` waits, because half 1 is owned
``s`` = 0 after the release         next word    1             ``X`` goes in, the next word is taken
==================================  ===========  ============  ================================================

Half 1 is released at the end of the window slot of its last group, and
frame 2 is not read at the edge that ends ``s`` = 0, so ``X`` goes in the
first cycle after the release.

Write register
~~~~~~~~~~~~~~

An accepted word goes into its SRAM in the next cycle, unless the read
schedule reads that bank in that cycle or the engine owns the word's half.
The word then waits in the write register, which holds one word, and goes
in at the first cycle in which its bank is free and its half is not owned.
A read is taken by its SRAM at the edge that starts its cycle of the
*Group schedule*, so a word waits in every cycle that ends with a read of
its frame. In a slot whose reads run, that is ``s`` = 14 and 0 to 10 for
frame 0, 4 to 8 for frame 1 and 9 to 13 for frame 2. Writes
reach the SRAMs in the order in which they were accepted, and with both
halves free one word a cycle can go in.

The schedule leaves every bank at least 3 free cycles in every 15, so a
word that waits only for its bank waits at most 12 cycles. A word for an
owned half waits as long as the half stays owned, and then up to 12 cycles
more for its bank. ``pw_ready`` is low all that time, so a writer that
offers a word for an owned half blocks the port until the release. It
cannot write the other half meanwhile.

A read and a write never touch the same half, because the engine reads
only owned halves and no word goes into an owned half. A waiting write
changes when its word lands, never what a read returns.

Pixel out
---------

A beat is a transfer of four pixels. It takes place at a rising edge of
``clk`` at which ``px_valid`` and ``px_ready`` are both high. Once
``px_valid`` is high it stays high, and ``px_data``, ``px_line`` and
``px_frame`` stay unchanged, until the beat is taken. A core reset is the
only exception. ``px_valid`` does not depend on ``px_ready``. ``px_line`` and
``px_frame`` are low in every cycle in which ``px_valid`` is low, and
``px_data`` is not defined then.

Pixel order
~~~~~~~~~~~

Pixel ``j`` of a beat is at ``px_data[10*j+9:10*j]``, with pixel 0 leftmost.
The engine emits pixels in patch order, in the order in which the halves
closed. Within a patch it emits output rows from the top, and each row
from left to right, over the valid area of the patch (*Group schedule*).
Pixel ``u`` of output row ``v`` of patch ``(pc, pr)`` is output pixel
``(368*pc + u, 20*pr + v)`` of the frame. The output formatter puts the
patches' rows back into raster lines.

``px_line`` is high on the last beat of every output row of a patch.
``px_frame`` is high on the last beat of the last patch of a frame, which is
also a ``px_line`` beat. Every output row of a patch ends on a whole beat.

For example, in a 1920x1080 frame a full patch has output rows of 368
pixels (92 beats) and 20 output rows. The first beat of a frame holds
output pixels 0 to 3 of row 0. Beat 92 holds pixels 364 to 367 of row 0 and
has ``px_line`` high, and beat 93 holds pixels 0 to 3 of row 1 of the same
patch. In the last patch column the output rows are 160 pixels wide (10
groups), and ``px_frame`` comes once every 1,188 patches.

Back-pressure
~~~~~~~~~~~~~

``px_ready`` may be low in any cycle and for any number of cycles. No pixel
is lost or repeated. The output merger holds up to four groups (16 beats)
and the beat on ``px_data``.
A group is admitted only when the merger has room for it, one slot before
its window slot, and the engine stalls a whole slot at a time when it has
not. Stalls follow only from ``px_ready`` held low, and a stall delays
the release of the halves, so it can hold ``pw_ready`` low for longer. With
``px_ready`` high the merger never holds a group back, and the engine
delivers 16 pixels (4 beats) every 15 cycles, 1,268 Mpixel/s at 1.189 GHz
(1,133 Mpixel/s at 1.0625 GHz up to release 1.3), while it has closed halves
to work on.

Latency
~~~~~~~

Slots of 15 cycles run back to back from the end of the core reset. The
first cycle after the core reset in which ``pw_ready`` is high is cycle 0 of
a slot, so a bench can number the slots from the ports. The tensor side
takes a closed half in the first slot that begins after the close (a half
that closes at the edge that begins a slot is taken in that slot), or, if
it is still busy with earlier patches then, in the slot after the tensor
slot of their last group. The first group's window slot is five slots
after its tensor slot, the later groups follow one a slot, and each stall
adds one slot (*Stream, stalls and prologue*).

With ``px_ready`` high, the first beat of every group is on ``px_data`` with
``px_valid`` high no more than 28 cycles after the clock edge that reads the
group's last window row (cycle 14 of its window slot). The design takes 19
cycles (*Latency*). A verifier should check the bound, not the 19 cycles,
because timing closure may add stages.

Register port
-------------

Handshake
~~~~~~~~~

The register port is a four-phase level handshake, sampled on rising edges
of ``clk_reg``:

1. The master sets ``reg_addr``, ``reg_write`` and, for a write,
   ``reg_wdata``, and raises ``reg_req``.
2. The block does the access in the ``clk`` domain and raises ``reg_ack``.
   For a read, ``reg_rdata`` is valid from the edge at which ``reg_ack``
   rises. A write is in the register file before ``reg_ack`` rises.
3. The master drops ``reg_req``.
4. The block drops ``reg_ack``.

The master holds ``reg_addr``, ``reg_write`` and ``reg_wdata`` stable while
``reg_req`` is high. It keeps ``reg_req`` high until it sees ``reg_ack``
high, and keeps it low until it sees ``reg_ack`` low. After a read,
``reg_rdata`` is loaded at the edge at which ``reg_ack`` rises and does not
change while ``reg_ack`` is high. It is not defined at other times. Every
access is acknowledged, whatever its address.

With both clocks at their functional periods and neither domain in reset,
the port times as follows:

* ``reg_ack`` rises no later than the fifth ``clk_reg`` edge after the first
  edge that samples ``reg_req`` high.
* ``reg_ack`` falls at the first edge that samples ``reg_req`` low.
* The front end then needs up to four more edges before it serves the next
  request. A request raised at once after ``reg_ack`` falls is therefore
  acknowledged no later than the eighth edge after the first edge that
  samples it.

Each access acts at one ``clk`` edge, the first at which the synchronized
request is high. A read takes all 32 bits at that edge, as they were before
it, and a write changes the register at that edge. The front end takes a
request at the first ``clk_reg`` edge that samples ``reg_req`` high once it
is ready for it, which is the first such edge when ``reg_ack`` fell at least
four edges before. The access then acts at the third ``clk`` edge after that
``clk_reg`` edge, or at the fourth when the first synchronizer flop samples
the request within its setup and hold window. Reads and writes act at the
same offset.

A master that wants a time-out should allow ten ``clk_reg`` cycles, plus
the rest of any reset of either domain that is in progress.

Register map
~~~~~~~~~~~~

The register file is in the ``clk`` domain. ``reg_addr`` is a word address.

=============  ===============  ========  =============  ======================================
address        name             access    core reset     fields
=============  ===============  ========  =============  ======================================
0x00           ``ID``           RO        0x5354_5352    31:0 the constant ("STSR" in ASCII)
0x01           ``STATUS``       by field  0              given below
0x02           ``FRAME_SIZE``   RW        0x0438_00F0    8:0 ``WG``, width in groups of 8 input
                                                         columns, 26:16 ``H``, height in input
                                                         rows
0x03           ``SMOOTH``       RW        0x0000_0040    9:0 ``K``, smoothing constant
0x04           ``LAMBDA``       RW        0x0000_0400    15:0 ``Lr``, regularization
0x10 + ``i``   ``CONF_WEIGHT``  RW        ``17*i``       7:0 temporal weight for confidences
                                                         ``16*i`` to ``16*i + 15``
=============  ===============  ========  =============  ======================================

``i`` runs from 0 to 15. Every register takes the value of the core reset
column at a core reset (``rst_n``). A register reset (``rst_reg_n``) alone
leaves the register file as it is. The reset value of ``FRAME_SIZE`` is
1920x1080 (``WG`` = 240, ``H`` = 1080), and a field of 0 acts as 1. Bits
outside the fields read 0 and ignore writes. What the fields do is given in
*Steering*, *Temporal weight* and *Frame tiling*.

``STATUS`` has these fields:

=======  ================  ======  ==========  ==============================================
bits     field             access  core reset  content
=======  ================  ======  ==========  ==============================================
0        ``busy``          RO      0           high while a half is owned or an admitted group
                                               still has beats to send
1        half 0 owned      RO      0           high while the engine owns half 0
2        half 1 owned      RO      0           high while the engine owns half 1
3        ``frame_done``    W1C     0           set by every frame end, cleared by a write
                                               with bit 3 set
15:4                       RO      0           reads 0
31:16    frame count       RO      0           beats taken with ``px_frame`` high, wrapping
                                               at 2^16
=======  ================  ======  ==========  ==============================================

A write changes ``frame_done`` only. A write with bit 3 set clears it (write
one to clear, W1C), and a write with bit 3 clear has no effect.
``frame_done`` came with release 1.2, acts the same in every later
release, and is described under *Frame end* below.

When settings take effect
~~~~~~~~~~~~~~~~~~~~~~~~~

``SMOOTH``, ``LAMBDA`` and ``CONF_WEIGHT`` are copied into a snapshot in
cycle 0 of the tensor slot of the first group of each patch. That patch
uses the snapshot throughout, so a patch never mixes two settings, and the
settings change only between patches. Seen from the ports:

* A write whose ``reg_ack`` rose before the closing write of patch ``P`` was
  accepted applies to ``P`` and to every later patch.
* A write whose ``reg_req`` rose after the first beat of ``P`` was taken does
  not apply to ``P``.
* Between the two, either outcome is correct.

``FRAME_SIZE`` is latched once a frame, by the first write that the block
accepts while the next patch to close is patch ``(0, 0)`` of a frame (the
first write after a core reset, or the first after the last patch of the
previous frame closed). A write accepted at the edge at which the last
patch of a frame closes is the first write of the next frame. The size is
latched at the edge at which that write is accepted, even when the word
then waits in the write register for an owned half. A write with
``pw_frame`` = 3 does not count. The latched size sets how many patches
make up the frame, how wide and high each is, and where ``px_frame``
falls. Seen from the ports, a ``FRAME_SIZE`` write whose ``reg_ack`` rose
before that first write was accepted applies to that frame, and one whose
``reg_req`` rose after it applies from the next frame on. Between the two,
either outcome is correct.

Reads return the register file, not a snapshot or a latched size. No
register has a side effect on read.

Frame end
~~~~~~~~~

``frame_done`` (``STATUS`` bit 3) lets the firmware wait for the end of a
frame without keeping the last frame count. Below, a frame end is a beat
taken with ``px_frame`` high, which is the beat that the frame count in bits
31:16 counts. Every frame end sets the bit. It stays set until a write to
``STATUS`` with bit 3 set clears it, or until a core reset. A read does not
clear it, and the bit does not count, so two frame ends since the last
clear read the same as one.

The firmware changes ``FRAME_SIZE`` or the settings between frames in three
steps:

1. Write ``STATUS`` with bit 3 set (0x0000_0008). This clears the bit.
2. Read ``STATUS`` until bit 3 reads 1.
3. Write ``FRAME_SIZE`` or the settings.

The bit that step 2 finds set was set by a frame whose last beat was taken
after the clear. It stays set however late it is read, so the firmware may
poll at any rate.

Note that the bit only says that the last beat of a frame has left the
pixel port. It does not stop the engine or the compensator, and by then the
compensator may have begun the next frame and the tensor side may have
started its first patch. The writes of step 3 take effect as given in *When
settings take effect* above. If the next frame has begun, a ``FRAME_SIZE``
write can miss it and apply from the frame after, and a settings write can
miss the first patches of the next frame. A change is certain to start with
the next frame only if the compensator holds back that frame's first write
until ``reg_ack`` of the firmware's last write has risen.

A frame end acts at the ``clk`` edge at which its beat is taken. It sets the
bit and raises the frame count at that edge. A read or a clearing write acts
at the one ``clk`` edge of its access (see *Handshake* above). A frame end
and an access are in the same cycle when they act at the same edge. Because
a read and a clear act at the same offset from their request, a frame end
that a read does not see is one that a clear taken at the same phase of the
two clocks does not clear. Seen from the ports:

* A frame end taken before ``reg_req`` of a read rose is seen by that read,
  unless a clearing write cleared it first.
* A frame end taken after ``reg_ack`` of a read rose is not seen by that
  read.
* A frame end taken before ``reg_req`` of a clearing write rose is cleared by
  it.
* A frame end taken after ``reg_ack`` of a clearing write rose is not
  cleared by it.
* For a frame end taken between the rise of ``reg_req`` and the rise of
  ``reg_ack`` of an access, either outcome is correct.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - A frame end in the same cycle as the access of a clearing write
     - The frame end wins, so bit 3 is 1 after that edge, whatever it was
       before. The frame end is kept for the next read.
   * - A frame end in an earlier cycle than the access of a clearing write
     - The write clears the bit. This holds for a frame end taken after
       ``reg_req`` of the write rose, up to the edge before its access, so
       such a frame end is cleared before the firmware can see it. The frame
       count still counts it.
   * - A frame end after the access of a clearing write
     - The bit is set, and a read whose access comes later returns 1.
   * - A frame end in the same cycle as the access of a read
     - The read returns bit 3 and the frame count from before the frame
       end. The next read shows the frame end in both.
   * - A read and a clearing write
     - They never meet, because the port serves one access at a time. A
       read that follows the clear returns bit 3 as 0, unless a frame end
       has set it since.
   * - Several frame ends with no clear between them
     - Bit 3 reads 1. The frame count gives their number.
   * - A write to ``STATUS`` with bit 3 and other bits set
     - Only bit 3 acts, and clears the bit. Writing back a value that was
       read from ``STATUS`` with bit 3 set therefore clears the bit, and
       with it any frame end taken since that read.
   * - A core reset
     - The bit and the frame count are cleared, and the bit reads 0 until
       the first frame end after the reset. A frame end at the edge at which
       the core reset takes effect (*Core reset* below) sets the bit and is
       counted, and the reset clears both at the next edge, as it does for
       every earlier frame end.
   * - A register reset alone
     - The bit keeps its value, and frame ends go on setting it. After a
       register reset alone the firmware can find bit 3 set by a frame end
       from before the reset, so it begins with a clear.

A frame end taken after ``reg_ack`` of a clear rose stays in bit 3 until the
next clear or core reset, so the firmware loses a frame end only through a
clear or a reset. To avoid that, it clears bit 3 only to start a wait as in
step 1, and writes bit 3 as 0 in every other write to ``STATUS``. How a clear
that is caught by a reset acts is given in *Where requests meet* below.

A frame end can still be cleared unseen when it is taken between the
firmware's last read and the access of its clear, and that access can come
at any point before ``reg_ack`` of the clear rises. In the three steps
above this only costs time, because the firmware then waits for the frame
after. Bit 3 alone cannot close this window. To account for every
frame end, the firmware reads ``STATUS`` before the clear and again after
it. The difference of bits 31:16 between the two reads (modulo 2^16) is the
number of frame ends taken in between. If it is not 0 while bit 3 of the
second read is 0, they were all cleared unseen.

In release 1.1 bit 3 reads 0 and writes to ``STATUS`` have no effect, and
``ID`` reads the same in both releases. The frame count tells them apart.
Once a read in step 2 returns a frame count other than that of the first
read after the clear, a frame has ended since the clear, so in release 1.2
and later bit 3 of that read is 1. If it is 0, the block is release 1.1. The firmware
can therefore end step 2 on either condition, and it does not wait forever
for a bit that a release 1.1 block never sets. Step 2 still waits as long as
no frame ends, so it needs a time-out wherever the pixel stream can stop.

Clocks
------

=============  ==============================================  ========================
clock          functional                                      shift mode
=============  ==============================================  ========================
``clk``        841 ps (1.189 GHz) or slower, 941 ps up to      10 ns
               release 1.3
``clk_reg``    10 ns (100 MHz) or slower, asynchronous to      10 ns
               ``clk``
=============  ==============================================  ========================

Both clocks are used on their rising edge only, and both are timed with a
50% duty cycle. Only the register front end runs on ``clk_reg``. The
register timing above is counted in ``clk_reg`` cycles and assumes ``clk`` at
its functional period. A ``clk`` slower than 2.5 ns at 10 ns ``clk_reg`` puts
a condition on the register reset (*Resets* below).

Resets
------

``rst_n`` resets the core and ``rst_reg_n`` the register front end. Both are
active low and asynchronous, and may be asserted and released at any time
relative to either clock. Each is asserted and released through two flops
of its own domain, so a reset takes effect at the second edge of that
domain's clock that sees the change of the reset input. An edge within the
synchronizer's setup and hold window may or may not see the change, so the
reset can take effect one edge later. A reset therefore reaches every
output only at an edge of that output's own clock. The core reset reaches
the front end through a further two flops in ``clk_reg``.

A reset needs its clocks running. It must be held low for at least:

=============  ======================================================
reset          minimum length
=============  ======================================================
``rst_n``      16 ``clk`` cycles and 4 ``clk_reg`` cycles (40 ns)
``rst_reg_n``  4 ``clk_reg`` cycles (40 ns)
=============  ======================================================

A shorter pulse may reset all, part or none of the domain, and must be
followed by a full reset. While a domain is in reset its inputs are
ignored.

With fewer than four ``clk`` cycles in a ``clk_reg`` cycle (``clk`` slower
than 2.5 ns at 10 ns ``clk_reg``), assert ``rst_reg_n`` alone only while no
register access is in progress, that is between the fall of ``reg_ack`` and
the next rise of ``reg_req``. Otherwise the dropped access can act later on
whatever the port then holds.

Core reset
~~~~~~~~~~

A core reset alone empties the engine. Both halves become free and their
close tracking starts empty, groups in flight and beats in the merger are
dropped, the frame position returns to patch ``(0, 0)``, and the registers
return to their reset values, which clears the frame count and
``frame_done``. The SRAM contents are kept.

``pw_ready`` and ``px_valid`` go low at the edge at which the core reset
takes effect, and ``px_line`` and ``px_frame`` with them. ``pw_ready`` is
the ready register gated by the synchronized core reset, which is a
register too, so no word is taken in any cycle of the reset. Both ports act
at that edge on their values from before it, so a patch write or a beat can
still be taken there. A word taken at that edge is dropped with the
engine's state and never written. Both outputs stay low until the reset is
over.

The front end learns of the core reset through its own two flops, so
``reg_ack`` follows later. With ``clk`` at its functional period, ``reg_ack``
can still rise at the first or second ``clk_reg`` edge after ``rst_n`` falls,
for an access that acted before ``rst_n`` fell. From the third edge at the
latest, ``reg_ack`` is held low and any access in progress is dropped, until
the front end is out of reset. An access in progress can still act in
``clk`` up to the edge at which the core reset takes effect, and the reset
undoes a write at the next edge. The outcome for the access is given in *Where
requests meet* below.

``pw_ready`` rises at the edge at which the core reset ends (the second
``clk`` edge that sees ``rst_n`` high), and the cycle that this edge begins
is cycle 0 of the first slot. The first beats come after the prologue of
the first patch that closes.

Register reset
~~~~~~~~~~~~~~

A register reset alone returns the front end to idle and holds ``reg_ack``
low from the edge at which it takes effect until the front end is out of
reset. The engine and the register file are not touched, so traffic on the
patch and pixel ports goes on and ``frame_done`` keeps its value.

The front end can still take a request at the edge at which the reset takes
effect, which is the third ``clk_reg`` edge after ``rst_reg_n`` falls at the
latest. A request that it has taken acts once in ``clk``, as given in
*Handshake* above, and so before the fourth ``clk_reg`` edge after
``rst_reg_n`` falls. Nothing of it acts later, and its acknowledge completes
no later request, because the front end takes a new request only once the
``clk`` side has dropped the old acknowledge. The outcome for the access is
given in *Where requests meet* below.

These bounds hold while four ``clk`` cycles fit in one ``clk_reg`` cycle, as
they do at the functional periods. With fewer, assert ``rst_reg_n`` alone
only while no register access is in progress (*Resets* above), because
otherwise the dropped access can act later on whatever the port then holds.

Both resets
~~~~~~~~~~~

Asserted together, the two resets do what each does alone. They may be
released in either order. The patch and pixel ports work once the core is
out of reset, and the register port once both domains are.

The front end takes requests again from the third ``clk_reg`` edge after the
later of ``rst_n`` and ``rst_reg_n`` rises, or from the fourth when the first
of those edges falls within a synchronizer's window or, for ``rst_n``, comes
before the core reset has ended in ``clk`` (two ``clk`` edges after the rise,
three within a window). For ``rst_n`` this assumes ``clk`` at its
functional period, because the core reset leaves the ``clk`` domain first.
A request that is high by then is taken at that edge, so its ``reg_ack``
rises no later than the ninth ``clk_reg`` edge after that reset input rose.

Modes and scan
--------------

==========  =============  ===========  ==========================================
mode        ``test_mode``  ``scan_en``  clocks
==========  =============  ===========  ==========================================
``func``    0              0            functional periods
``shift``   1              1            both at 10 ns from their own ports
==========  =============  ===========  ==========================================

With ``test_mode`` high every clock gate is enabled and both resets are
held released. The block has 20 scan chains, from ``scan_in[k]`` to
``scan_out[k]``. Chains 0 to 15 run through tiles 0 to 15, chains 16 to 18
hold the top's ``clk`` registers and chain 19 its ``clk_reg`` registers. Only
the synchronizer flops are left out of the chains. Capture cycles
(``scan_en`` low, ``test_mode`` high) run at the shift period, and no
at-speed capture is signed off. After leaving shift mode, both resets must
be applied before functional use, because the scan load leaves every
register in an arbitrary state.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - A write meets a read of the same bank
     - The word waits in the write register and goes in at the first free
       cycle of its bank. The read is from the other half and returns the
       contents that the half had at its close.
   * - A write into an owned half
     - Accepted when ``pw_ready`` is high, which it can be as early as the
       edge of the close. The word waits in the write register with
       ``pw_ready`` low until the half is released, and goes in at the first
       free cycle of its bank after that. It is never written while the
       engine owns the half, and no other word, of either half, is taken
       while it waits.
   * - ``pw_frame`` = 3
     - Accepted when ``pw_ready`` is high and discarded. It writes no SRAM
       and does not occupy the write register, so ``pw_ready`` in the next
       cycle is as if nothing had been taken. It does not count towards a
       close and does not latch ``FRAME_SIZE``.
   * - Words out of order, or written more than once
     - Accepted. The last write of a word before the close wins. A word
       that was not written since the last release keeps its old
       contents.
   * - Word 127 written first
     - It counts towards the close at once. The half closes at the sixth
       bank's word 127, whatever else has been written, and a later word
       for that half waits in the write register until it is released.
       Writing word 127 of one bank again counts once.
   * - Writes alternate between halves while both are free
     - Accepted. Each half keeps its own close tracking. Two halves never
       close in the same cycle, because one word a cycle reaches the SRAMs.
   * - ``px_ready`` low in any cycle
     - The beat on ``px_data`` stays until it is taken. The engine stalls
       by whole slots once the merger has no room for the next group.
       Nothing is lost.
   * - A settings write (``SMOOTH``, ``LAMBDA``, ``CONF_WEIGHT``) during
       operation
     - Applies from the patch whose tensor side starts after the write,
       within the bounds of *When settings take effect* above.
   * - A ``FRAME_SIZE`` write during a frame
     - Applies from the next frame, or to the coming frame if it is done
       before that frame's first write, within the bounds above.
   * - A ``STATUS`` read while the engine changes ``busy`` or an owned bit
     - The read returns every field as it was before the ``clk`` edge of its
       access (*Handshake* above). A change at that edge shows in the next
       read.
   * - A register access across a core reset
     - If ``reg_ack`` rises before the core reset reaches the front end
       (*Core reset* above), the access acted before ``rst_n`` fell. A read
       then returns the register as it was before the reset. A write is
       undone by the reset although it was acknowledged, and it is not
       repeated, because the master has seen ``reg_ack``. Otherwise
       ``reg_ack`` stays low until the front end is out of reset, and a
       request still high then is served as a new request. It acts after
       the reset, whether or not it also acted before, so a read returns
       the register as the reset left it and a write takes effect.
   * - A register access across a register reset
     - The front end drops it and holds ``reg_ack`` low. The access acts
       once or not at all before the front end is out of reset, within the
       bounds of *Register reset* above. A request still high after the
       reset is served as a new request, so the access may act twice, and a
       request dropped during the reset is not served again. A repeated write
       writes the same value and no read has a side effect. The exception
       is a clear of ``frame_done``, which, done again, also clears a frame
       end taken between the two accesses.
   * - An access in the first cycle after a reset
     - Taken at the edge given in *Both resets* above, and then timed as
       any access. A read returns the register file as the reset left it
       (*Register map* above).
   * - A write to a read-only or unmapped address, or to ``STATUS`` with
       bit 3 clear
     - Acknowledged, with no effect. A read of an unmapped address returns
       0.
   * - A frame end meets a read or a clear of ``frame_done``, or a reset
     - As given in *Frame end* above.
   * - ``reg_req`` dropped before ``reg_ack`` (a protocol fault)
     - The access may or may not be done, and ``reg_ack`` may be high for
       one cycle. The port then returns to idle.
   * - A transfer at the edge at which a core reset takes effect, or
       earlier
     - A write accepted at that edge is never written. A
       write accepted earlier is written if it goes in at that edge or
       before it, and is dropped otherwise. A close taken at that edge is
       undone at the next one. None of
       them counts towards a close after the reset. A beat taken at the
       edge at which the reset takes effect, or earlier, is delivered.
       Beats not yet taken are lost.
