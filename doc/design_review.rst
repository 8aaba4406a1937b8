Design review
=============

The plan was reviewed before design work by working concrete cases through
it step by step: area and pin counts against the floorplan, timing budgets
across boundaries and corners, the clock and power plans, and the design's
own hazards. Each finding below is a case that failed, and the plan was
fixed where the table says so. A later change of the plan was reviewed the
same way and gave DR-15 to DR-18. The cases were worked at the planned 12
tiles. The design now has 16, and a row gives the figures at 16 tiles where
the count changes them. Every serious finding has a test or run that
covers it. Tests named by a single word are runs of the top-level
testbench, selected with ``+test=NAME``, and the model self-test is
``python3 model/stsr_model.py --selftest``.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - ID
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - DR-1
     - Output rows 2y and 2y+1 ran with the same window, lane, steering
       record and row index, so every odd output row was a copy of the row
       above it.
     - serious
     - The broadcast carries the vertical phase (``bc_phase``), which each
       tile takes with ``bc_first``. The record field needs no valid bit,
       because slot 15 of its four-bit slot means no record.
     - ``edges`` (diagonal edge, rows 2y and 2y+1 differ), model self-test
   * - DR-2
     - A writer fills the free half in about 2,000 of a patch's 6,900
       cycles and then sends the next patch's word 0 into the half still
       being read. ``pw_ready`` only reflected the write buffer, so the
       word was taken and the patch corrupted.
     - serious
     - The engine owns a half from its close until the window rows of its
       last group have been read, and ``pw_ready`` is low while
       ``pw_addr[7]`` names an owned half.
     - ``handover`` (writer a whole patch ahead), ownership rule checked
       in every run
   * - DR-3
     - With two groups of lookahead, the tensor reads of group g+2 ended
       near cycle 15g+11 and its records were due by 15g+31. That left the
       steering unit about 10 cycles for work that takes 14 to 19 at SS.
     - serious
     - The tensor side runs ahead of the window side, and records wait in a
       queue. The lookahead was set to three groups here and raised by DR-18.
     - ``workload`` (``tile_cycles_per_pixel`` of 15), RTL assertion that
       every record of a group is sent before its first row
   * - DR-4
     - With an output FIFO of three groups empty and ``px_ready`` falling
       at cycle c, the groups starting at c, c+15 and c+30 were all
       admitted. Two thirds of their beats had no room, and the tiles
       cannot stall.
     - serious
     - Admission by credits: a group takes room for its pixels when it is
       admitted and gets it back as its beats leave. The FIFO depth is
       derived from the final latency (four groups, 64 pixels).
     - ``backpressure``
   * - DR-5
     - A writer at raster rate closes a half every 14,900 cycles against
       6,900 of work, so the engine goes idle before most patches. No
       group then carried the records for the next patch's first group,
       and after reset the tiles' record registers held X.
     - serious
     - Records are tagged with their group and travel with or without a
       row, and a group starts only when all its records have been sent.
       Every idle is therefore followed by a prologue.
     - ``handover`` (writer closing halves after idle), ``reset_core``
       (first patch after reset)
   * - DR-6
     - The tensor side starts patch P+1 about 45 cycles before the
       broadcaster and 80 before the merger (75 and 110 since DR-18), so a
       register write at "the next patch start" split a patch between two
       settings, and a frame size write re-tiled a frame halfway.
     - serious
     - A snapshot of the settings is taken when the tensor side starts a
       patch and travels with it. The frame size takes effect at a frame
       start only (made exact by DR-17).
     - ``registers`` (settings that land after a snapshot while the older
       patch is broadcast), ``frame_size``
   * - DR-7
     - On a vertical edge (b = 0, c = 0) the eigenvector (b, l1 - a) is
       zero, and normalizing it divides by zero. A flat patch fails the
       same way. Rounding C = (2.4, 3.24, 4.4) to (2, 3, 4) made the form
       indefinite, and Q = -4 at offset (5, -3) wrapped to table index 255.
     - serious
     - Double-angle form with an explicit case for r = 0, a saturating
       reciprocal, C12 rounded toward zero and limited to
       C12^2 <= C11*C22, and Q computed signed and clamped at 0.
     - ``edges``, model self-test
   * - DR-8
     - No ASAP7 scan flop has an asynchronous reset. Either hundreds of
       control flops left the chains, or with a synchronous clear a word
       offered just before an edge during reset was accepted and then
       dropped.
     - serious
     - Control flops are scan flops with a synchronous reset, and the ports
       are held idle while the logic behind them is in reset. How the reset
       is asserted was changed again by DR-15.
     - ``reset_core``, ``reset_reg``, ``reset_both`` (resets just before an
       edge with every port mid-transfer), scan shift simulation
   * - DR-9
     - The tiles' supply pins are vertical M5 straps, and the only layers
       above them were M7 (also vertical), M8 and M9, so nothing crossed
       them. Repeaters in the channels sat on rows without rails.
     - serious
     - M1 and M2 rails on every row of the top, and horizontal M6 straps
       over the whole die, joined to the tiles' M5 straps and to M7.
     - grid and ir checks of ``stsr_top``, floorplan check in CI
   * - DR-10
     - The cycles of a group are fixed by the schedule, so a figure taken
       from it read 15 even with a FIFO too small to keep up, or with
       partial groups (15.48 at 16 tiles with the plan's valid width of
       186).
     - serious
     - ``tile_cycles_per_pixel`` is ``TILES`` times the cycles of the
       sustained window over the pixels delivered at ``px_data`` in it.
     - ``workload`` (figure from delivered pixels, which a merger of three
       groups would raise to 20), ``backpressure`` (a full merger holds
       more than three groups)
   * - DR-11
     - At 12 tiles half of the 10-pixel window runs lie in one word, yet
       the row weight took the lower confidence of both words read, so an
       occluded neighbour word zeroed good rows.
     - minor
     - The weight takes the lower confidence of the words that the run
       touches. At 16 tiles every 12-pixel run touches both words it
       reads, so a word that is read but not touched exists only at 12
       tiles. The rule is kept, and at 16 tiles it takes the lower
       confidence of both words.
     - ``edges`` (confidence 0 in one of the two words a run reads, where
       the lower confidence of both words must count)
   * - DR-12
     - A core reset during a read's acknowledge left ``reg_ack`` high for up
       to 20 ns, and the request, still high, was served again after the
       reset.
     - minor
     - The core reset is synchronized into ``clk_reg`` and drops
       ``reg_ack``. A repeated access is harmless because no register has a
       read side effect (the rule added here to prevent it was withdrawn
       by DR-16).
     - ``reset_core``, ``reset_reg``
   * - DR-13
     - At 14 tiles a group makes 3.5 beats, and the claim that a window run
       is one read of each bank fails for runs longer than 13 pixels.
     - minor
     - Beats are packed across groups. The valid width is even and a
       multiple of ``TILES/2`` (186, 182, 184). At 16 tiles, the count the
       design now runs at, the 12-pixel window run starts at offset 1, 9
       or 5 and the 14-pixel tensor run at offset 0, 8 or 4, so each is one
       read of each bank.
     - model self-test at ``TILES`` 12, 14 and 16, every bench run at 16
   * - DR-14
     - The SRAM Liberty already gives about 3.0 mW at this clock, and
       sign-off adds 2.5 mW to it, so each SRAM counts as about 5.5 mW.
     - minor
     - None. The figure never falls below the specification's 2.5 mW, and
       the grid in the band is sized for 5.5 mW an SRAM.
     - ir check of ``stsr_top``
   * - DR-15
     - Reset assertion was asynchronous and drove ``pw_ready``,
       ``px_valid`` and ``reg_ack``, which the neighbours sample on their
       clock. With ``rst_n`` falling 20 ps before a ``clk`` edge, they fell
       inside the neighbours' setup window, and a neighbour's address
       counter and data queue could disagree.
     - serious
     - Every reset is asserted as well as released through two flops of
       its receiving domain, and no flop has an asynchronous reset. A reset
       takes effect at the second edge of its own domain that sees it, so
       the ports change only on their own clock's edges, and the minimum
       reset lengths include the delay.
     - ``reset_core``, ``reset_reg``, ``reset_both`` (ports change only on
       clock edges)
   * - DR-16
     - After a reset the front end served nothing until it had seen
       ``reg_req`` low, while a master with a request pending across the
       reset held ``reg_req`` high waiting for ``reg_ack``. The port hung,
       also for a master that started an access in the first cycle after a
       reset.
     - serious
     - The seen-low rule is removed. A ``reg_req`` still high after a reset
       is served as a new request, so an access may repeat. No register
       has a read side effect and a repeated write writes the same value.
     - ``reset_core``, ``reset_reg`` (request pending across each reset,
       access in the first cycle after each)
   * - DR-17
     - The frame size was latched when the tensor side started a patch, so
       a size written for frame N+2 after the compensator had begun frame
       N+1 was applied to N+1, and the engine lost frame alignment until
       reset.
     - serious
     - ``FRAME_SIZE`` is latched by the first write accepted while the next
       patch to close is patch (0, 0) of a frame, and travels with the
       halves.
     - ``frame_size``
   * - DR-18
     - A three-group tensor lookahead was too short. With group g first
       read at cycle 0, the tensor reads of g+3 end at 11 and the first
       tensor is ready at about 15. At 12 tiles the last of six enters
       steering at about 27 and leaves at 52, after g+3's first row is due
       at 47, so every group took about 17 cycles instead of 15. The eight
       records of a 16-tile group are later still.
     - serious
     - The tensor side runs five slots (75 cycles) ahead of the window
       side, the steering latency budget is 36 cycles, and the record queue
       holds 40 records (five groups of eight).
     - ``workload`` (``tile_cycles_per_pixel`` of 15), record assertion
