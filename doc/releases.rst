STSR up-converter releases
==========================

Each release of ``stsr_top`` is one commit of this repository. ``make
release`` rebuilds both levels from that commit, writes the hand-off views
and signs every level off at the release bars, which compare the figures
with ``runs/signoff.csv``. The layout flow is deterministic at a fixed
thread count (8), so later commits that touch only documents, records and
checks give the same layouts.

An older release is rebuilt from its own commit, with its own committed
views and records, in a checkout that has the locked files of its own time
beside it, as every release run had. Today's locked bench holds the
``frame_done`` checks, which the older commits keep in a patch or lack, so
``signoff lock`` fails in an older checkout against today's lock. Release
1.1, for example, is rebuilt with

.. code-block:: text

   git worktree add ../stsr-1.1 c609e7b
   cd ../stsr-1.1 && ln -s /path/to/an/empty/folder build
   make release THREADS=8

============  ===========  ====================  ==========================================
release       commit       layouts and figures   what changed for the chip
============  ===========  ====================  ==========================================
2.0           not yet      ``782e073``           the 841 ps speed grade for UHD120,
                                                 registered ``pw_ready``
1.3           see below    ``f869dc9``           power recovery on new layouts of both
                                                 levels, masks of cells and wiring
1.2.1         ``748500f``  ``099077a``           instance names of 1.1 kept, masks of 1.2
1.2           ``365fe17``  ``f39267b``           ``STATUS.frame_done``, in metal only
1.1           ``c609e7b``  ``ba3e982``           fixed west pins, spare cells, plain SDCs
1.0           ``b87b9fa``  ``b87b9fa``           first signed-off release
============  ===========  ====================  ==========================================

Release 2.0 (laid out, not released)
------------------------------------

Release 2.0 runs ``clk`` at 841 ps for the UHD120 part and keeps the port
budgets in time, the outlines and the pins of release 1.3. Its interface
changes at the patch write port only: ``pw_ready`` comes from a register
set a cycle ahead, and a word for an owned half waits in the block's write
register (interface specification, *Halves and ownership*, and the
integration notes). Its RTL is frozen at ``21da1af`` and differs from
1.3's in the patch loader, the read sequencer and the top's reset wiring
of ``pw_ready``. Its testbench runs at 841 ps and is locked. Its placement
puts the merger's output stage under the pixel pins, its tree stage
stitches the scan chains again by clock leaf and clocks the SRAMs ahead of
their registers, both levels build their trees from leaf clusters of at
most 30 registers, the top's tree is built for balance alone, and the tile
takes the broadcast as changing no earlier than 30 ps after the mean clock
arrival (run record *Power of release 2.0 at its causes*).

Its final layouts come from commit ``782e073``, and the hand-off files
under ``handoff/`` from them (``c10ea0b``), now with timing models and
plain SDCs at TT as well. The run record *Release 2.0 layouts through
sign-off* gives their sign-off. Both levels give ``SIGNOFF PASS`` on them
with every check and no sign-off item pending (tile 28 checks, top 31,
block power 133.18 mW, standard cells 107.68 mW). One own check fails, the
spread of the top's own registers at SS (44.9 ps against 42 ps), listed in
``signoff/pending``, and ``make release`` has not been run from a clean
checkout, so release 2.0 is not released yet and has no release commit.
Release 1.3 stays the last signed-off release.

Once released it is rebuilt as any release, from its release commit with
the locked files beside it and ``make release THREADS=8`` in an empty build
folder, as release 1.1 above.

Release 1.3 stays buildable. Its hand-off was rebuilt once with ``make
handoff THREADS=4`` from a checkout of ``5c3b0a5`` in a build folder of its
own, in 15 minutes, and all fourteen files came out byte for byte as those
committed under ``handoff/`` there (the compressed ones compared both
packed and unpacked).

Release 1.3
-----------

Release 1.3 recovers power on new layouts of both levels. The RTL holds
``frame_done`` as an ordinary register of the register file, which
synthesis and the layout flow place like any other, and its clock gating
changes to save power. Every mask that carries cells or signal wiring
changes (the gate, active and local interconnect layers, the threshold
marks, V0 to V6 and M1 to M7). The well, fin and select layers, V7, M8, V8
and M9 have the same shapes as in 1.2.1. The interface, the register map
and the pins are those of release 1.2, and every spare cell is free again,
derived and placed as in 1.1.

Release 1.3's layouts and figures come from commit ``f869dc9``. The
release is the commit that lands with this section, and the commits between
the two change documents and run records only. The block power is 118.57
mW (135.37 mW in 1.2.1), and the standard-cell power, the block power less
the six SRAMs' Liberty power and their ``macro_mw``, is 94.07 mW (102.07
mW in 1.2.1). The SRAMs' part of the saving (8.80 mW) is what the fakeram
Liberty charges for idle clock edges, an estimate of what a real macro
would save. ``make release THREADS=8`` from a clean checkout of
``f869dc9``, with an empty build folder and the locked files beside it,
passed in one go in 97 minutes: ``SIGNOFF PASS`` at the release bars for
``stsr_tile`` (29 checks) and ``stsr_top`` (32 checks), the standard-cell
power within its bound and the own checks 16 of 16 (``runs/release_6.rst``).
The hand-off files under ``handoff/`` come from the 1.3 layouts, and the
abstract and pin-order file are byte-identical to those of 1.2.1. What each
change saved is in ``runs/power_2.rst``.

Release 1.2.1
-------------

Release 1.2.1 is release 1.2 with every instance under its 1.1 name. For
the chip only instance names change, since the spare flop ``spare_1_7``,
which 1.2 renamed to the patched RTL's register, keeps its name. The masks are
those of 1.2 (the GDS equals that of 1.2 in every shape, and only the
instance-name properties differ), and so are the function, timing, power
and hand-off views. A chip-level netlist or SPEF that names the flop by its
1.2 name must use ``spare_1_7``.

The map from each register that the patched RTL adds to the spare flop that
holds it was handed off as ``stsr_top.register_map.tsv``, with the cell and
clock net of each:

=========================  ===================================  =============  ====================
register                   synthesized as                       instance       scan chain
=========================  ===================================  =============  ====================
``u_reg_file.frame_done``  ``u_reg_file.frame_done$_DFFE_PP_``  ``spare_1_7``  16, output inverted
=========================  ===================================  =============  ====================

The flop's ``QN`` carries the register inverted, so a chip that follows the
register by name in a gate-level simulation or a formal check must map it
to ``spare_1_7`` and invert it. With the name kept, the ECO's sign-off
counts no cell added or removed, and its equivalence and RTL checks match
the register to the spare by its logic. The ECO's change check also fails
on a renamed cell (``runs/eco_2.rst``).

Release 1.2.1 is commit ``748500f``, and its layouts and figures come from
commit ``099077a``. Later commits changed documents, records and comments
only. ``make release THREADS=8`` from a clean checkout of ``099077a``, with
an empty build folder and the locked files beside it, passed in one go in
114 minutes. It gave ``SIGNOFF PASS`` at the release bars for ``stsr_tile``
(29 checks), ``stsr_top`` (32 checks) and ``stsr_top_eco`` (33 checks,
frozen, goals, faults, record and all 15 committed hand-off files
included), and the own checks on both tops (14 of 14 and 16 of 16). An
earlier run from ``383cf62``, which builds the same layouts, passed the
same after its ECO sign-off had been run again, since the out-of-memory
killer had stopped it while other runs shared the machine. The final DEFs
of the tile and the 1.1 top were byte-identical to those of the release 1.1
build, and ``signoff/pending`` was empty (``runs/release_5.rst``). The
recorded sign-off of the ECO gave the figures of 1.2 (``runs/eco_2.rst``).

The bench gained checks for the survivors of the ECO's mutant draws at
seeds 3 and 6 (``runs/eco_draws_1.rst``). The ECO's mutants were drawn in
the two modules that its patch changes, and the other modules were kept as
in 1.1. The default draw and the draw of seed 3 met the bars (27 of 30
each). The draw of seed 6 missed 26 of 30 at 24. One of its survivors was
caught by a new run, and the six left change nothing at the ports (scan pins
that the tile's RTL never reads, the bench's assertion enable, a clock
gate's test enable), as the bench notes argue. The 1.1 configurations'
draws of seeds 2 and 3 were not run again with the new bench checks.
``runs/power_1.rst`` splits the ECO'd top's sign-off power (135.37 mW) by
level, unit, SRAM and clock tree, as the starting point of the power
recovery that release 1.3 is.

Release 1.2
-----------

Release 1.2 adds one register bit to the released 1.1 layout, as a change in
metal only:

* **Function.** ``STATUS`` (0x01) bit 3, ``frame_done``, is set by the beat
  that the frame count counts and cleared by a write of ``STATUS`` with bit
  3 set. A setting beat in the cycle of the clearing write keeps it set,
  and the core reset clears it. The firmware clears it and waits for it
  before it changes ``FRAME_SIZE`` or the settings (*STSR up-converter
  interface*, Frame end). A firmware that never writes ``STATUS`` sees bit
  3 only as a new status bit. Nothing else changed. The RTL stayed that of
  the freeze, and the change stood as an RTL patch and a bench patch that
  make applied to a copy of the sources.
* **Masks.** No cell was added, removed, moved or resized, so the base
  layers, pins, outline and clock tree are those of 1.1, but for one new
  clock sink (``spare_1_7`` on ``clknet_leaf_63_clk``). The change respins
  M1 (only the landings of the new V1 vias on cell pins), V1 to V4 and M2
  to M5, in 24 signal nets. V5 to V8 and M6 to M9 are unchanged.
* **Spares.** Ten of the 560 spares were taken, in clusters 1 and 2. They
  are the scan flop ``spare_1_7`` (the new register), ``spare_1_8``,
  ``spare_1_15``, ``spare_1_23``, ``spare_1_24``, ``spare_1_25``,
  ``spare_1_31``, ``spare_1_36``, ``spare_1_39`` and ``spare_2_32``. 1.2
  renamed ``spare_1_7`` to the register's synthesized name
  ``u_reg_file.frame_done$_DFFE_PP_``. It is the 2,731st flop of scan chain
  16, between ``u_reg_file.conf_weight[4][6]`` and
  ``u_reg_file.conf_weight[12][6]``, whose output is then the complement of
  what was shifted in. 510 spares were left, 43 in cluster 1, 51 in
  cluster 2 and 52 in each other cluster, 39 of them flops.
* **Timing.** Sign-off gives the functional setup and hold of 1.1 at every
  corner (setup +15.6 ps at SS, hold +9.1 ps at FF). Shift-mode setup at SS
  fell from +184.2 to +155.2 ps, because the bound on the front end's held
  address into ``read_register[3]`` passes two more gates. The flat figures
  of the 616 port arcs of the timing trial moved by at most 0.15 ps at SS.
  At FF the setup asked of ``px_ready`` rose by 3.8 ps (from -32.9 to
  -29.1 ps), since the frame counter's enable, which ``px_ready`` drives,
  gained the new register's gate as a load, and every other arc moved by at
  most 0.06 ps.
* **Hand-off.** The models, plain SDCs and Vt report were written again
  from the ECO'd top, and the abstract and pin-order file are those of 1.1.
  They are committed under ``handoff/`` with the GDS, netlists and SPEF of
  both levels, compressed with ``gzip -n``.

.. figure:: stsr_top_eco.png
   :alt: the region of the release 1.2 change

   The change of release 1.2, with the spares taken (orange) and the
   changed wiring, by layer. The picture is drawn by the ECO's picture step of
   release 1.2.1's commit (``make eco`` at ``748500f``), on the ECO'd top
   whose masks are those of 1.2.

``make eco`` built the ECO on the top's rebuilt 1.1 database. It applied
the patches to a copy of the sources, synthesized the patched RTL, mapped
the difference onto the spares, routed the changed nets on M2 to M5 and
wrote the final views. The ECO's own sign-off configuration held it to the
unchanged limits, with a ``[frozen]`` table for the base layers, pins, pin
order, outline, clock tree and the masks V5 to M9, and goals of no cell
added, removed or resized and at most 24 rerouted nets
(``runs/eco_1.rst``). The patch names nets of the 1.1 database, which hold
only because make rebuilds that database exactly, so it applies to no other
layout.

Release 1.2 is commit ``365fe17``, and its layouts and figures come from
commit ``f39267b``. Later commits changed the build only by a dependency
(``b3dcd8b``) besides documents and records. ``make release THREADS=8``
from a clean checkout of ``f39267b`` rebuilt everything in 112 minutes and
gave ``SIGNOFF PASS`` at the release bars for ``stsr_tile`` (29 checks) and
``stsr_top`` (32 checks), with the figures of their record, and the own
checks passed on both tops (14 of 14 and 16 of 16). The ECO's sign-off in
that run failed equivalence, size and gate simulation because a clean build
made no netlist of the patched RTL, which ``b3dcd8b`` mends, and had no
record rows yet. In the same checkout, fast-forwarded to the fix and to the
ECO's record (``caf1174``), the ECO's sign-off passed 32 checks, the record
and all fourteen committed hand-off files included, and failed only the two
goals of the tool rows, so it is not signed off at those bars
(``runs/release_3.rst``). The recorded sign-off of the ECO, on the same
layout, gave ``SIGNOFF OPEN`` with only those goals open. Release 1.2.1
closes them.

Release 1.1
-----------

Release 1.1 changes the hand-off, not the function. The RTL is that of the
freeze, and no limit or margin changed. For the chip:

* **Pins.** Every pin is placed by ``constraints/stsr_top.pins.tcl``. The
  89 west pins, which 1.0 left to the pin placer, moved. They stand every
  0.48 um on M4 from y = 95.05 to 138.73 um, in groups from south to north
  (ports of chains 16 to 19, ``scan_en`` and ``test_mode``, the clocks and
  resets, then the register port with each bus in bit order). The 185 north
  and 32 south pins did not move.
* **Spare cells.** 560 spare cells (about 1 % of the top) in ten clusters
  of 56 over the north tile row, from the register front end to the output
  merger. Each holds 4 scan flops and the gates of a small fix, RVT, with
  inputs tied low and outputs open, named ``spare_<cluster>_<n>``. The tile
  has none.
* **SDCs.** ``stsr_top.{func,shift}.{ss,ff}.sdc`` hold the block's
  constraints with the port budgets as plain numbers, one file for each
  mode and corner, and read in any SDC timer without the sign-off command's
  procedure.
* **Models.** The SS model's ``clk`` minimum period is 936.0 ps (931.0 in
  1.0), the tile's own figure, and the models' clock, reset and scan enable
  figures were compared with flat timing. The resets' share of their
  941 ps bound (233.2 ps for ``rst_n`` at SS) is not in the models and is
  given in the integration notes.
* **Layout.** ``test_mode`` is left free in the top's repair, so its
  inverter tree meets the kit's slew limit. The top has 47,317 cells
  (50,028 in 1.0), setup +15.6 ps and hold +9.1 ps in sign-off.

Release 1.1 is commit ``c609e7b``, and its layouts come from commit
``ba3e982``. ``make release THREADS=8`` from a clean checkout of it, with
an empty build folder and the locked files beside it, rebuilt both levels
and gave ``SIGNOFF PASS`` at the release bars for ``stsr_tile`` (29 checks)
and ``stsr_top`` (32 checks, lock, record, faults and all nine committed
hand-off files included), with the figures of the recorded run, and the own
checks passed 12 of 12 (``runs/release_2.rst``). For release 1.2.1 that
rebuild ran once more. ``make release THREADS=8`` on a clean clone of
``c609e7b`` took 82 minutes and gave ``SIGNOFF PASS`` at the release bars
for both levels, with own checks 12 of 12, final DEFs byte-identical to
those of the 1.1 release run and every sign-off figure equal to its record
(``runs/release_4.rst``).

Release 1.0
-----------

Release 1.0 is commit ``b87b9fa``. Both levels are signed off, with the Vt
recovery stage in the flow and the hand-off views committed. ``make
release`` from a clean checkout of that commit, with an empty build folder
and the locked files beside it, gave ``SIGNOFF PASS`` at the release bars
for ``stsr_tile`` (29 checks) and ``stsr_top`` (32 checks), with the
figures of its recorded run (``runs/release_1.rst``). That rebuild was
last run for the 1.0 release itself.
