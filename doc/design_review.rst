Design review
=============

The plan was reviewed before design work by working concrete cases through
it step by step: area and pin counts against the floorplan, timing budgets
across boundaries and corners, the clock and power plans, and the design's
own hazards. Each finding below is a case that failed, and the plan was
fixed where the table says so. A later change of the plan was reviewed the
same way and gave DR-15 to DR-18. The speed plan of release 2.0 (841 ps) was
reviewed the same way and gave DR-46 to DR-54, and the registered
``pw_ready`` that resolved DR-48 gave DR-55 to DR-61, worked against the
requirements and the interface specification alone. The cases were worked at the planned 12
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

Release 1.2 frame end bit
-------------------------

The change that adds ``frame_done`` to ``STATUS`` was reviewed once on paper
before the ECO was written, by working the cases of a setting beat, a
clearing write, a read and each reset through the requirements, the *STSR
up-converter interface* and the text of the change. The documents were then
corrected as each row says. The tests are runs of the testbench, which
took them from the ECO's patch in release 1.2 and holds them itself from
release 1.3, and a rule "in every run" is one of the port rules that the
bench checks throughout.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - ID
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - DR-19
     - A core reset falls while a register access is in progress. The
       interface said that the access is dropped and that ``reg_ack`` is
       low from the fourth ``clk_reg`` edge after ``rst_n`` falls. The front
       end learns of the reset through two ``clk_reg`` flops after the
       ``clk`` domain, so ``reg_ack`` can still rise at the first or second
       edge. A read then returns the word from before the reset (bit 3 set,
       the old frame count), and a write that was acknowledged is undone by
       the reset and never repeated.
     - serious
     - The interface (Core reset, Where requests meet) now says that
       ``reg_ack`` can rise at the first or second ``clk_reg`` edge after
       ``rst_n`` falls, for an access that acted before, with the word from
       before the reset, that such a write is undone and not repeated, and
       that ``reg_ack`` is held low from the third edge with ``clk`` at its
       functional period. Any other request still high is served again
       after the reset. The specification's Resets section agrees.
     - ``frame_done`` (a ``STATUS`` read cut by a core reset at each
       ``clk`` cycle from ``reg_req`` to ``reg_ack``, each after a frame,
       with the word from before the reset when ``reg_ack`` comes inside it
       and 0 after it), ``reset_core`` and ``reset_both`` (``SMOOTH``
       writes and reads acknowledged inside the reset), and the ``reg_ack``
       bound in every run, also at ``+core_period_ns=7.3``. The ``STATUS``
       sweep runs at the functional period only.
   * - DR-20
     - A clear that meets a frame end in the same cycle could not be checked
       at the ports, because the access was tied to no port event in
       ``clk`` cycles. A design in which the clear wins passed every port
       check.
     - minor
     - Handshake now says that each access acts at one ``clk`` edge, the
       third after the ``clk_reg`` edge that takes the request, or the fourth
       within the synchronizer window, and that reads and writes act at the
       same offset. Frame end defines the same cycle as the same edge.
     - ``frame_done``, in part. Timed from the ports, a frame end comes one
       cycle before, in and one cycle after the access of a clear, and one
       cycle before and in the cycle of a read, so the first edge that a
       read does not see and the first that a clear does not clear are both
       the edge of the access. Each access is timed at one phase of the two
       clocks, not swept over the phases, and no assertion was added to the
       register file.
   * - DR-21
     - Two rows gave different outcomes for a read that meets a frame end,
       "before or after, the order is free" and "bit 3 and the frame count
       from before the frame end". Nothing said that bits 0 to 2 come from
       the same cycle.
     - minor
     - The row for a read that meets a change now names ``busy`` and the
       owned bits only, and says that the read returns every field as it
       was before the edge of its access. Handshake says that a read takes
       all 32 bits at that edge.
     - ``frame_done`` (reads in the cycle of a frame end and one cycle after
       it, and reads and clears at random) and the frame count rule in every
       run, in part. Bits 0 to 2 are checked only where the bench knows the
       halves to be owned or free, not against the edge of the access.
   * - DR-22
     - The register map's reset column did not name its reset, so a
       register reset alone could be read as clearing ``STATUS``.
     - minor
     - The column is now the core reset column. Every register takes that
       value at a core reset, a register reset alone leaves the register
       file as it is, and ``STATUS`` has a table of its fields.
     - ``frame_done`` (bit 3 and the frame count kept by a register reset
       of exactly four ``clk_reg`` cycles, read at the first edge after it),
       ``reset_reg`` (``SMOOTH`` kept across register resets)
   * - DR-23
     - A clearing write caught by a register reset had no time limit. The
       interface gave neither the last ``clk`` cycle at which the dropped
       clear can act nor that a stale acknowledge never completes a new
       request, and with ``clk`` slower than functional the ``clk`` side can
       act after a register reset of four ``clk_reg`` cycles.
     - serious
     - Register reset now says that the front end can take a request at the
       edge at which the reset takes effect, that the request acts once,
       before the fourth ``clk_reg`` edge after ``rst_reg_n`` falls, that
       nothing of it acts later and its acknowledge completes no later
       request, and that with fewer than four ``clk`` cycles in one
       ``clk_reg`` cycle ``rst_reg_n`` alone may be asserted only while no
       register access is in progress (interface, *Resets*). A request
       still high after the reset is served again, and one dropped during
       it is not.
     - ``frame_done``, in part. Clearing writes are cut by a register reset
       before each ``clk_reg`` edge from the one that raises ``reg_req`` to
       the one before ``reg_ack``, with ``reg_req`` held and dropped. A frame
       end at the first ``clk`` edge after the bound, or at the second after
       the repeated ``reg_ack``, must stay set, and a read of ``ID`` after a
       dropped request must return ``ID``. One frame end is placed at the
       bound instead of one at every edge up to 60 cycles later, so an
       action of the clear after the next read would go unseen, and no
       slower ``clk`` is run.
   * - DR-24
     - Nothing gave the timing of an access in the first cycle after a
       reset, that is when the front end samples ``reg_req`` again and by
       when ``reg_ack`` comes.
     - minor
     - Both resets now says that the front end takes requests again from the
       third ``clk_reg`` edge after the later reset input rises, or the
       fourth when the first of those edges falls within a synchronizer
       window or, for ``rst_n``, comes before the core reset has ended in
       ``clk``, that for ``rst_n`` this assumes ``clk`` at its functional
       period, and that such a request has ``reg_ack`` by the ninth edge.
     - The ninth-edge rule in every run at the functional period, met by the
       first access after each reset in ``frame_done`` (``rst_n`` alone,
       ``rst_reg_n`` alone and both, each raised at the first ``clk_reg``
       edge after the reset) and by the requests held across resets in
       ``reset_core``, ``reset_reg`` and ``reset_both``. Not checked at
       ``+core_period_ns=7.3``, where no bound is given.
   * - DR-25
     - Cycle and edge were not defined, and "the bit stays set" for a frame
       end in the cycle of a clear was wrong when the bit was 0.
     - minor
     - Frame end says that a frame end and an access are in the same cycle
       when they act at the same edge, and that the frame end wins, so bit 3
       is 1 after that edge whatever it was before.
     - ``frame_done`` (a clear in the cycle of a frame end, with bit 3 clear
       and with it set before)
   * - DR-26
     - "``reg_rdata`` stays valid while ``reg_ack`` is high" did not say that
       it does not change, so a front end that passed the register through
       while a frame end came met the text.
     - minor
     - Handshake now says that ``reg_rdata`` is loaded at the edge at which
       ``reg_ack`` rises and does not change while ``reg_ack`` is high.
     - The ``reg_rdata`` rule in every run, at and between ``clk_reg``
       edges, and ``frame_done`` (a read held three edges past ``reg_ack``
       with a frame end two ``clk`` edges after ``reg_ack`` rose, which
       must keep its word, while the next read shows the frame end)
   * - DR-27
     - Firmware cannot tell release 1.1, whose bit 3 reads 0 and whose
       ``ID`` is the same, from release 1.2, so it can wait for bit 3
       forever.
     - serious
     - Frame end now gives the frame count as the test. Once a read in
       step 2 shows a count other than that of the first read after the
       clear, bit 3 of that read is 1 in release 1.2, so a 0 means release
       1.1.
     - The frame count rule in every run, which a release 1.1 block fails,
       met by the clears and reads of ``frame_done`` and its reads and
       clears at random. The time-out that firmware needs when no frame ends
       is not a block function and is not tested.
   * - DR-28
     - The italic section names were said to refer to the specification,
       but Frame end and When settings take effect are sections of the
       interface.
     - minor
     - An italic name refers to the specification unless "above" or "below"
       follows it, and the interface's own sections carry those words.
     - document
   * - DR-29
     - The register map gave RO/W1C for the whole of ``STATUS``, the
       counter had three names, "new in release 1.2" stood inside a field,
       and the core reset row said the bit stays 0 until the reset is over.
     - minor
     - ``STATUS`` has a table with the access of each field, the counter is
       the frame count throughout, the release is named in the text, and
       the bit reads 0 until the first frame end after the reset.
     - document
   * - DR-30
     - Rules were given twice, in Frame end and in Where requests meet, and
       four pairs already disagreed.
     - minor
     - Each rule is given once. The frame-end outcomes stand in Frame end
       and the reset rules in Core reset, Register reset and Both resets,
       and Where requests meet points to them.
     - document
   * - DR-31
     - It was not said whether a beat is taken at the edge at which the core
       reset takes effect, where ``px_valid`` goes low.
     - minor
     - Core reset now says that both ports act at that edge on their values
       from before it, so a beat can still be taken there, and Frame end
       says that such a frame end sets the bit and is counted, and that the
       reset clears both at the next edge.
     - ``frame_done`` (a held frame-end beat released for the cycle that
       ends at that edge must be taken, and ``STATUS`` reads 0 after the
       reset), in part. The bit and the count set at that edge are cleared
       at the next one, so the ports cannot show them.

Release 1.3 power plan
----------------------

The power plan of release 1.3 (*STSR up-converter specification*, section
*Power*) was reviewed on paper before the RTL changes landed, with only the
requirements and the specification to hand, by working the faults that
gating can bring through it: hold and skew on new gated clocks, the enable
of a gate in front of an SRAM, test mode and scan, resets and mode changes,
the latency bound, and a gate that is off when a reader needs its data.
Tests named by a single word are runs of the testbench as before.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - ID
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - DR-32
     - If a steering stage's gate also clocked the stage's valid bit, the
       bit would never clear after the last tensor before a bubble, the
       next stage would load the same tensor every cycle, and the record
       queue would fill with copies. A core reset could not clear a valid
       bit behind a closed gate either.
     - serious
     - The valid bits (``busy``) stay on the free clock and only the stage
       registers are gated, each by the valid bit of the tensor that
       enters the stage. The specification states the rule.
     - ``workload``, ``backpressure``, ``reset_core``, ``reset_both``, and
       the RTL's record assertions
   * - DR-33
     - A configuration register behind a gate that opens only on a write
       would keep its value through a core reset, and would stay unknown
       after power-up.
     - serious
     - Every gate of the register file also opens at the synchronized
       reset, so the registers take their reset values through it.
     - ``registers``, ``reset_core`` (reset values read after the reset),
       four-state reset simulation (``make check-reset-x``)
   * - DR-34
     - The plan allowed gated branches anywhere within the 47 ps spread,
       which is more than the tile's 9 ps of setup slack, and more skew
       between flop-to-flop stages means more hold buffers, whose power the
       plan did not count.
     - serious
     - The gated branches are balanced with the rest of the tree, hold is
       repaired at both corners, and sign-off's setup at SS and hold at FF
       in both modes decide. The run record counts the hold buffers against
       1.2.1.
     - sign-off ``slack`` and ``clocks`` at both levels, flat timing
       (``make check-flat-timing``), hold buffer count in the run record
   * - DR-35
     - A record that arrives in the same cycle as ``bc_first`` goes into
       the shadow while the active record takes the old shadow. With the
       hold multiplexers gone, the active record's input is the shadow's
       output through little logic, on two gated branches, so a late
       active clock would take the new record.
     - moderate
     - None in the RTL. It is an ordinary register-to-register hold check,
       which the flow repairs and sign-off times at FF in both modes.
     - sign-off ``slack`` (hold at FF, func and shift); the testbench runs
       without cell delays and cannot show it
   * - DR-36
     - Records travel with or without a row. A shadow gate qualified by
       ``bc_valid`` would drop the records of the first group after an
       idle stretch.
     - serious
     - The shadow gate opens on the slot match alone. The specification
       states the rule.
     - ``workload``, ``handover``, ``edges`` (first groups of each patch), in
       part: no run sends a record in an idle cycle with a record that
       differs from the last patch's
   * - DR-37
     - An SRAM gate's enable must arrive before the gate's clock edge,
       which comes before the SRAM's own. A late enable loses that cycle's
       access, and an enable that is not timed at all would go unnoticed.
     - serious
     - The gate's enable is the bank's chip enable, timed at SS as the
       gate's setup check like every gate enable. The flow counts
       unconstrained endpoints and fails on one.
     - sign-off ``slack`` and ``constrained`` at the top, the flow's final
       timing in each mode and corner
   * - DR-38
     - The plan relied on the read data staying on the SRAM output while
       the gate is closed, without saying why that holds.
     - minor
     - The SRAM model keeps its output until the next read, and only the
       read register takes it, at the edge after the read. A real macro's
       output on idle cycles is not modelled.
     - every testbench run compares every pixel with the model
   * - DR-39
     - "Tighter gating in the gradient unit" named no enable. A gate keyed
       to rows entering would stop the unit from emitting the last group's
       tensors before a bubble.
     - moderate
     - Only the half-column sums changed: each half's sums have registers
       of their own, gated by that half's steps. The step, tensor and row
       gates stay as they were.
     - ``workload``, ``backpressure`` (groups before and after stalls), RTL
       tensor and record assertions
   * - DR-40
     - The plan's savings added up to 3.7 mW against the 5.07 mW that the
       standard-cell target needs.
     - serious
     - Two changes in the tile were added (divider gates and pixel input
       gates, measured on a tile layout) and the top's load-only gates were
       widened; the expected total is 6.8 mW. The final sign-off decides.
     - sign-off ``power`` and ``goals`` at the top, ``make
       standard-cell-power``
   * - DR-41
     - Larger leaf clusters came without limits on slew, skew or the tile's
       insertion delay, which moves the port timing that the top uses.
     - moderate
     - Not kept: the routed trial tile gained nothing.
     - none needed
   * - DR-42
     - Downsizing and Vt recovery compete for the same slack, and the order
       was not given.
     - minor
     - Not kept: the trial at placement gained 0.01 mW. Vt recovery runs as
       before.
     - ``make check-vt``
   * - DR-43
     - With ``test_mode`` on every test enable, a functional enable stuck at
       1 changes neither function nor scan, so neither scan test nor the
       testbench can see it, and mutants of an enable survive.
     - moderate
     - Accepted. Such a fault costs power only. The survivors are listed in
       the bench notes, and ``make power-activity`` prints each gate's duty
       in the workload, without a bound.
     - scan shift simulation on both final netlists (``make check-scan``),
       in part
   * - DR-44
     - "The top's configuration registers" were not listed. A gate on
       ``frame_done`` or on a register loaded from a port would break the
       frame-end rules or the enable rule.
     - minor
     - The gated registers are listed in the specification's clock gating
       paragraph. ``frame_done`` keeps its free clock.
     - ``frame_done``, ``registers``
   * - DR-45
     - A write that the core reset drops in the write register now also
       closes the SRAM's gate, and the plan did not say what happens to it.
     - minor
     - The gate's enable equals the chip enable, so every access reaches
       the macro exactly when it did in 1.2.1, and a dropped write is
       dropped as before.
     - ``reset_core`` at several phases, in part
   * - DR-46
     - The close test registered at the load of a word missed a close when
       the previous word went to its SRAM at the same edge. Word 127 of
       frame 2 bank 0 goes while word 127 of frame 2 bank 1 loads, the test
       sees bank 0 still open, and ``pw_ready`` stays high for half 0 in the
       cycle of the close.
     - serious
     - The test reads the close flags as they will be after the edge,
       counting a departing word 127 of the same half, and a departing word
       that closes the half clears them.
     - ``make check-loader-close``: the loader against a model that decodes
       the held address in the cycle in which it goes, in 200,000 cycles of
       random traffic with 727 such loads, and its refusal case without the
       departing word; every testbench run checks ``pw_ready`` against the half's
       ownership
   * - DR-47
     - The plan did not say how the new close test is reset and scanned. A
       core reset while the closing word waits would leave it set and hold
       ``pw_ready`` low for that half.
     - serious
     - The test acts only while the write register holds a word, so it
       needs no reset, and it is scanned with the write register.
     - ``make check-loader-close`` (41 core resets of 16 to 24 cycles),
       ``reset_core``, ``reset_both``, scan shift simulation (``make
       check-scan``)
   * - DR-48
     - ``pw_addr[7]`` to ``pw_ready`` has 841 - 28 - 400 - 400 = 13 ps, and
       three cells need about 40 ps. Neither way out that the plan names
       keeps both the locked budgets and the interface of release 1.3. A
       ready that only looks ahead at the write register still needs the
       address for the owned half.
     - serious
     - The interface changed in release 2.0: ``pw_ready`` comes from a
       register set a cycle ahead, and a word for an owned half waits in
       the write register (DR-55 to DR-61 review that change). The locked
       budgets stay.
     - trial placements (run records *Trial of release 1.3 at 841 ps* and
       *RTL and placement at 841 ps*), sign-off ``slack`` of the top at
       841 ps (run record *Both levels through sign-off at 841 ps*)
   * - DR-49
     - The ``px_ready`` cure moved the output register and counters but not
       the FIFO's occupancy, which ``px_ready`` also decides in the same
       cycle, so one path of 300 um stayed.
     - serious
     - The merger's occupancy count joins the region under the pixel pins,
       with the beat counter (the FIFO's read pointer).
     - placement run of the top at 841 ps
   * - DR-50
     - The plan gave 9 spare cycles of latency. The credits of group G come
       back at cycle 33 + L and G + 4 is admitted at cycle 60, so L may be
       at most 27, which leaves 8.
     - minor
     - The plan gave 8. Corrected since: a beat returns its credits when
       it moves into the output register, so those of ``G`` are back in
       cycle 32 + L, L may be 28 (the latency bound), and the plan gives 9
       (specification, *Output merger*).
     - none needed
   * - DR-51
     - "One more stage in that unit" did not exclude the accumulators, and
       did not say what a tap or steering stage must carry along.
     - minor
     - The plan names the accumulators' cures (sizing, SLVT, placement),
       and says that a tile stage delays the group's control bits and the
       datapath gate's span with the data, and that a steering stage gets
       its gate and valid bit from the stage numbering.
     - none needed while no stage is added
   * - DR-52
     - The scan ports keep 470 ps in ``func`` and now have 343 ps inside,
       and the plan had no row for them.
     - minor
     - Rows added with the trial's slacks (+49.8 and +67.7 ps). Vt
       recovery keeps their cells.
     - sign-off ``slack`` in ``func``
   * - DR-53
     - The synchronizers have 100 ps less to settle, and no failure rate is
       given.
     - minor
     - The kit has no metastability data, so none is computed. A third
       flop would move the reset edges of the interface, so the
       synchronizers keep two.
     - none
   * - DR-54
     - The registers moved under the pixel pins leave the spare clusters
       behind.
     - minor
     - The spares stay as placed since release 1.1, by the targets. The
       easternmost cluster stands at x = 365 um, 15 to 95 um from the new
       region.
     - none needed
   * - DR-55
     - The interface's example of a writer a patch ahead had the closing
       word of half 0 wait in ``s`` = 12 to 14 and go in at ``s`` = 0. A
       read is taken at the edge that starts its cycle, so frame 2 holds a
       write only in the cycles that end with its reads, 9 to 13, and the
       word goes in at ``s`` = 14. A bench built from the example would
       expect the close a cycle late and the tensor slot a slot late.
     - serious
     - The example follows the RTL, and *Write register* gives the cycles
       in which a word waits for each frame (``s`` = 14 and 0 to 10 for
       frame 0, 4 to 8 for frame 1, 9 to 13 for frame 2).
     - ``workload`` (the bench's model of the write register gives
       ``pw_ready`` exactly in every cycle with a held word),
       ``make check-loader-close``
   * - DR-56
     - The edge-case table said that a word accepted before a core reset
       is written if it goes in before the edge at which the reset takes
       effect. The RTL also writes it at that edge, and a close taken
       there is undone at the next edge.
     - minor
     - The table says "at that edge or before it" and that such a close is
       undone.
     - ``make check-loader-close`` (writes compared in every cycle around
       random core resets)
   * - DR-57
     - With the core reset taken after its test mode gate, ``test_mode``
       still reached ``pw_ready`` within the cycle, so the top kept a path
       from an input port to an output port.
     - serious
     - ``pw_ready`` is the ready register ANDed with the core reset
       synchronizer's output flop, taken before ``test_mode`` joins the
       reset.
     - sign-off ``slack`` of the top (no path from an input to an output
       port in either mode)
   * - DR-58
     - ``pw_ready``'s output path ran from the reset synchronizer through
       the whole core reset tree to the north pins, within the 400 ps
       budget of the port.
     - minor
     - As DR-57. The flop drives the AND gate of ``pw_ready`` directly.
     - sign-off ``slack`` of the top (``output_setup``)
   * - DR-59
     - The assertions stayed armed in test mode, where the core reset is
       forced off, so a capture from a scan-loaded state fired the new
       write register assertion.
     - minor
     - ``checking`` is low in test mode.
     - none (no simulation of the RTL runs in test mode)
   * - DR-60
     - A word for an owned half now holds the whole port until the
       release, including words of the free half and ``pw_frame`` = 3
       words. A writer that interleaves the halves can stall for a patch
       (about 6,900 cycles at full width), where release 1.3 let it offer
       a word of the free half.
     - minor
     - None in the block. The interface and the integration notes say so,
       and a writer in patch order loses nothing (its next patch's first
       word is taken at the close).
     - ``workload`` and both ``registers`` runs (a writer a patch ahead
       reaches an owned half)
   * - DR-61
     - The ready register alone was high in the first cycle of a core
       reset, so a word could be taken while the loader was in reset,
       where no port may take a transfer while the logic behind it is in
       reset.
     - serious
     - ``pw_ready`` is gated by the synchronized core reset (as DR-57), so
       it goes low at the edge at which the reset takes effect, as in
       release 1.3.
     - ``reset_core``, ``reset_both``, ``make check-loader-close``
