Integration notes
=================

``stsr_top`` is a hard block, a 2:1 rectangle of about 520 by 260 um with
its long edge north. It holds the twelve tiles, the six frame SRAMs and the
logic that all tiles use, and it is placed as one macro. What its ports
do is given in the *STSR up-converter interface*.

Placement
---------

The block is placed unrotated (R0). Its north edge abuts the upstream
motion compensator and the output formatter with no channel between them.
The 400 ps and 470 ps budgets of the patch and pixel ports assume that the
neighbours' port registers sit at that edge, with no repeaters and no
routing channel in the way.

The north pins run from west to east: ``pw_valid``, ``pw_ready``,
``pw_frame``, ``pw_bank``, ``pw_addr`` bits 0 to 7, ``pw_data`` bits 0 to
127, ``px_data`` bits 0 to 39 (pixel 0 first, each pixel LSB first), then
``px_valid``, ``px_ready``, ``px_line`` and ``px_frame``. The order, with
pin layers and positions, is in ``constraints/stsr_top.pins.tcl``. That file
is the handed-over pin order, and the neighbours place their pins to
match it.

The register port, both clocks, both resets and the scan ports are on the
west edge. The register port has 4.5 ns each way at 100 MHz, so it can be
fed through the chip's ordinary routing with repeaters.

Hand-off views
--------------

``make handoff`` builds the views from the routed database of the last
``make signoff`` run into ``build/stsr_top/handoff/``. The file names may
still be refined by the flow.

=====================  ============================  ==============================
view                   file                          content
=====================  ============================  ==============================
layout                 ``stsr_top.gds``              merged with the tiles and SRAMs
abstract               ``stsr_top.lef``              outline, pins, blockages, M9
                                                     supply pins
timing, slow           ``stsr_top_ss.lib``           SS, 0.63 V, 100 C
timing, fast           ``stsr_top_ff.lib``           FF, 0.77 V, 0 C
netlist                ``stsr_top.v``                final, with the tile netlists
parasitics             ``stsr_top.spef``             extracted from the final layout
constraints            ``stsr_top.func.sdc``,        both modes, as signed off
                       ``stsr_top.shift.sdc``
Vt mix                 ``stsr_top.vt.rpt``           count per level
=====================  ============================  ==============================

The Liberty models cover the functional mode. Their arcs include the clock
insertion delay from ``clk`` and ``clk_reg`` to the port registers.

Power
-----

Signals use M1 to M7. M8 and M9 carry only power, and the block is fed
through bumps on its M9 mesh, at the supply pins that the LEF gives. The
chip routes nothing over the block.

The static IR budget is 3% per rail, counted from the bumps, and it is
split as 2% in the top's grid and 1% inside a tile. Drop in the package
and bumps is the chip's own. For the drop and the power figures, sign-off
adds 2.5 mW to what each SRAM's Liberty gives (about 3.0 mW), so the grid
near the SRAMs is sized for about 5.5 mW an SRAM. The SRAM Liberty is
typical only, so the figures through SRAM pins are estimates.

Clocks and resets
-----------------

``clk`` runs at 1.0625 GHz (941 ps) and ``clk_reg`` at up to 100 MHz, with
no phase relation between them. The block builds its own clock trees from
the two west pins. The port budgets count from the mean clock arrival at
the block's port registers, so the chip balances the neighbours' clocks to
the insertion delay in the Liberty.

``rst_n`` (core) and ``rst_reg_n`` (register front end) are asynchronous and
active low, and each is synchronized inside the block. They can be driven
together or apart. ``rst_n`` must be low for at least 16 ``clk`` cycles and
40 ns, and ``rst_reg_n`` for at least 40 ns, with both clocks running. The
ports reach their reset state only once the clocks have run for a few
cycles of the reset, so at power-up the neighbours must ignore the block's
outputs until then.

Test
----

The block has 16 scan chains, ``scan_in[15:0]`` to ``scan_out[15:0]``, with
``scan_en`` and ``test_mode`` on the west edge. The chip's test controller
shifts them at 10 ns on both clocks, with 4.5 ns each way at the ports.
``test_mode`` holds both resets released and enables every clock gate, so
the tester needs no reset during scan. In functional use ``test_mode`` and
``scan_en`` are tied low and ``scan_in`` is tied off.

Do not
------

* run ``clk_reg`` faster than 100 MHz or ``clk`` faster than 1.0625 GHz
* put a channel, repeaters or any logic between the north pins and the
  neighbours' port registers
* mirror or rotate the block, or reorder the north pins
* route chip signals over the block
* start traffic before both resets have been applied with the clocks
  running, at power-up and again after scan
* raise ``test_mode`` in functional operation
* use ``reg_rdata`` while ``reg_ack`` is low
