diff --git a/tb/README.rst b/tb/README.rst
index 3ec232a..b27c06f 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -58,25 +58,52 @@ run               case          what it adds
 ``reset_core``    resets        A core reset in mid-traffic just before an edge, with a beat
                                 waiting, a word offered and a register access open, one at its
                                 minimum length at another phase, and one at every ``clk`` cycle
-                                of a register transfer. Lost patches are written again and their
-                                beats checked. A core reset at its minimum length also comes in
-                                each of the 15 cycles of a slot while the tensor side reads a
-                                patch. At the functional period a last core reset ends so that
-                                the first ``clk_reg`` edge after it comes less than a ``clk``
-                                cycle after the reset leaves ``clk``. The first access after it
-                                writes ``FRAME_SIZE``, and the frame's first word is taken at the
-                                fifth ``clk`` edge after the third ``clk_reg`` edge, so the frame
-                                must have the new size.
+                                of a register transfer, in which at least one write and one read
+                                must be acknowledged inside the reset. Lost patches are written
+                                again and their beats checked. A core reset at its minimum
+                                length also comes in each of the 15 cycles of a slot while the
+                                tensor side reads a patch. At the functional period a last core
+                                reset ends so that the first ``clk_reg`` edge after it comes
+                                less than a ``clk`` cycle after the reset leaves ``clk``. The
+                                first access after it writes ``FRAME_SIZE``, and the frame's
+                                first word is taken at the fifth ``clk`` edge after the third
+                                ``clk_reg`` edge, so the frame must have the new size.
 ``reset_reg``     resets        The register reset in mid-traffic, at its minimum length and at
                                 every ``clk`` cycle of a register transfer, with the traffic
                                 going on, and an access in the first ``clk_reg`` cycle after it.
 ``reset_both``    resets        Both resets together at their minimum length, first from a
                                 random state left by unchecked random traffic, then in
-                                mid-traffic and at every cycle of a register transfer.
+                                mid-traffic and at every cycle of a register transfer, with
+                                writes and reads acknowledged inside the reset as in
+                                ``reset_core``.
 ``reset_core``    resets        As ``reset_core`` above, with ``+core_period_ns=7.3``. The minimum
                                 core reset is then 16 ``clk`` cycles, fewer than the 19 cycles
                                 for which the gradient unit times a group, so a unit that kept
                                 its timing through the reset would send a stale steering record.
+``frame_done``    resets        The frame-end bit of ``STATUS``, with each frame-end beat held
+                                until the run takes it (see below). The bit must stay clear
+                                through a frame's other beats and be set by its last one. Writes
+                                of ``STATUS`` with bit 3 clear, writes of 0x05, 0x09 and 0x81
+                                with all ones and a read with ``reg_wdata`` all ones leave it
+                                set, and a write with bit 3 set clears it. A clearing write then
+                                meets a frame end one cycle before its access (bit clear), in
+                                its cycle with the bit clear and with it set (bit set both
+                                times) and one cycle after (bit set). A read meets one in the
+                                cycle of its access (bit 3 and frame count from before it) and
+                                one cycle before it (both from after it). A read held three
+                                ``clk_reg`` edges past ``reg_ack`` meets a frame end while
+                                ``reg_ack`` is high. Clearing writes are cut by a register reset
+                                at each ``clk_reg`` edge from the one that raises ``reg_req`` to
+                                the one before ``reg_ack``, once with ``reg_req`` held and once
+                                with it dropped. A frame end at the first ``clk`` edge at which
+                                the clear may no longer act must then stay in bit 3. A frame-end
+                                beat is offered at the edge at which a core reset takes effect
+                                and must be taken. Reads and clears of ``STATUS`` at random then
+                                meet frame ends at random. Last, the bit must survive a register
+                                reset, a ``STATUS`` read is cut by a core reset at each ``clk``
+                                cycle from ``reg_req`` to ``reg_ack``, each time after a frame,
+                                and both resets together clear the bit. The first access after
+                                each reset is raised at the first ``clk_reg`` edge after it.
 ================  ============  ================================================================
 
 The port rules, checked in every cycle of every run:
@@ -89,16 +116,33 @@ The port rules, checked in every cycle of every run:
 * ``pw_ready``, ``px_valid`` and ``reg_ack`` change only on their own clock
   edge (``pw_ready`` also when ``pw_addr`` changes). ``pw_ready`` and
   ``px_valid`` are low from the second ``clk`` edge of a core reset, and
-  ``reg_ack`` from the second ``clk_reg`` edge of a register reset and the
-  fourth of a core reset.
+  ``reg_ack`` from the second ``clk_reg`` edge of a register reset.
+* In a core reset ``reg_ack`` is low from the second ``clk_reg`` edge after
+  the ``clk`` edge at which the reset takes effect, or from the third when
+  the first of them comes less than 10.3 ps after it. With ``clk`` at its
+  functional period it is also low from the third ``clk_reg`` edge after
+  ``rst_n`` falls.
 * ``reg_ack`` follows the four phases, rises within the specified number of
   ``clk_reg`` edges, falls at the first edge that sees ``reg_req`` low, keeps
-  ``reg_rdata`` while high, and answers each request once. Reads must match a
-  model of the register file that follows the reset rules.
+  ``reg_rdata`` while high (also between edges), and answers each request
+  once. Reads must match a model of the register file that follows the reset
+  rules.
+* With both clocks at their functional periods, a request that is high at
+  the third ``clk_reg`` edge after the later of ``rst_n`` and ``rst_reg_n``
+  rises is acknowledged by the ninth.
 * With ``px_ready`` high since the last reset, every group's first beat comes
   1 to 28 cycles after its last window read in the schedule that the bench
   rebuilds from the ports, and ``STATUS`` agrees with the halves the bench
   knows to be owned or free.
+* ``STATUS`` bit 3 (``frame_done``) is set by each beat taken with
+  ``px_frame`` high, cleared by a core reset and by a write of ``STATUS``
+  with bit 3 set, and kept by a register reset. A read during which a frame
+  ends is not judged by this rule, and neither is the bit after a clearing
+  write during which a frame ended, until the next frame end or reset.
+* Of two ``STATUS`` reads with no clearing write or reset between them, the
+  second has bit 3 set if its frame count differs from that of the first.
+  Firmware tells release 1.2 from 1.1 by this rule, and it also judges the
+  reads during which a frame ends.
 
 The figures come from the ``workload`` run. ``tile_cycles_per_pixel`` is
 ``TILES`` times the cycles from the first beat of the first group to the
@@ -133,6 +177,22 @@ DR-16   ``reset_core``, ``reset_reg`` (request pending across each reset, access
         first cycle after each)
 DR-17   ``frame_size``
 DR-18   ``workload``
+DR-19   ``frame_done`` (a ``STATUS`` read cut by a core reset at each cycle), ``reset_core``
+        and ``reset_both`` (``SMOOTH`` accesses acknowledged inside the reset), the
+        ``reg_ack`` bound of a core reset in every run
+DR-20   ``frame_done`` (a clear and a read one cycle before and in the cycle of a frame end)
+DR-21   ``frame_done`` (reads in the cycle of a frame end and one cycle after it), the
+        frame count rule in every run
+DR-22   ``frame_done`` (bit 3 and the frame count kept by a register reset), ``reset_reg``
+        (``SMOOTH`` kept)
+DR-23   ``frame_done`` (clears cut by a register reset, ``reg_req`` held and dropped)
+DR-24   ``frame_done``, ``reset_core``, ``reset_reg``, ``reset_both`` (the ninth-edge bound
+        after each reset)
+DR-25   ``frame_done`` (a clear in the cycle of a frame end, with bit 3 clear and set)
+DR-26   ``frame_done`` (a frame end while ``reg_ack`` of a read is high), the ``reg_rdata``
+        rule in every run
+DR-27   ``frame_done`` (reads and clears at random), the frame count rule in every run
+DR-31   ``frame_done`` (a frame-end beat at the edge at which a core reset takes effect)
 ======  ===========================================================================
 
 How it runs
@@ -142,8 +202,10 @@ The bench reads its case with ``$readmemh`` from ``tests/cases/<case>``, so
 it runs from the top of the repository. It takes the ``clk`` period from
 ``+period_ns`` (``clk_reg`` is 10 ns), unless ``+core_period_ns`` gives a
 slower one, an optional ``+seed=N``, and nothing else. With a ``clk`` slower
-than 0.95 ns the register timing is not checked, because the interface
-gives it for the functional period only. It writes no file. With Verilator, from the top of the repository:
+than 0.95 ns the bench leaves out the ``reg_ack`` times that the interface
+gives for the functional period only, and keeps the one that holds at any
+period, the core reset reaching ``reg_ack`` through two ``clk_reg`` flops. It
+writes no file. With Verilator, from the top of the repository:
 
 .. code-block:: text
 
@@ -153,8 +215,37 @@ gives it for the functional period only. It writes no file. With Verilator, from
 
 The kit's clock gate cell needs a simulation model on that command line.
 The team's simulator runs the same file list through the ``simulate`` macro
-of ``tools/tools.mk``, with the same plusargs. All eleven runs take about 6
-seconds of processor time on RTL.
+of ``tools/tools.mk``, with the same plusargs. All twelve runs take about 6
+seconds of processor time on RTL. Twelve is also the most that the sign-off
+command accepts, so a new test must extend one of these runs.
+
+Placing a frame end against a register access
+---------------------------------------------
+
+The ``frame_done`` run drives ``px_ready`` low in every cycle in which
+``px_frame`` is high, so each frame-end beat waits, and raises it for exactly
+the cycle in which the beat must be taken. That cycle is counted from the
+register access, which the bench cannot see but can time from the ports.
+With the front end idle (the run leaves six ``clk_reg`` cycles after the
+previous access), the request level rises at the first ``clk_reg`` edge that
+sees ``reg_req`` high. The register file's synchronizer takes it at the next
+two ``clk`` edges, and the access is served in the ``clk`` cycle that begins
+at the second one. The beat and the access then act together at the end of
+that cycle. A run on RTL with the register file's access printed agreed
+with this count for all six timed accesses.
+
+The resets are timed from the ports as well. A reset input falls 10.3 ps
+before a clock edge, which is then the first edge that sees it. A clearing
+write cut by a register reset acts before the fourth ``clk_reg`` edge after
+``rst_reg_n`` falls, so with ``reg_req`` dropped the held beat is taken at the
+first ``clk`` edge after that one. With ``reg_req`` held through the reset it
+is taken at the second ``clk`` edge after the repeated ``reg_ack`` rose,
+because the bench sees ``reg_ack`` only after the edge that begins the cycle
+in which ``px_ready`` would have to be raised for the first. The same run on
+RTL showed each clear acting before its beat, the held ones twice. For the
+beat at the edge at which a core reset takes effect, ``rst_n`` falls just
+before the edge that begins the cycle in which the beat is released, so the
+edge that ends that cycle is the second to see ``rst_n`` low.
 
 How the bench uses a case
 -------------------------
@@ -184,9 +275,12 @@ Mutants that no run catches
 The mutants below survive every run. Each one changes nothing at the ports
 under any traffic that the specification allows, so we give the reason
 instead of a test. The draw is the default one or the one with ``--seed 2``
-or ``--seed 3``. ``s`` is the cycle of a slot as in the specification's
-Group schedule, and ``t`` counts cycles from a group's row 0 on the gradient
-unit's input, as in ``stsr_gradient.v``.
+or ``--seed 3``. The release 1.2 ECO's configuration draws only in
+``stsr_reg_file`` and ``stsr_top``, the modules that its RTL patch changes,
+and its draws are marked ECO (default), ECO s3 (``--seed 3``) and ECO s6
+(``--seed 6``). ``s`` is the cycle of a slot as in the
+specification's Group schedule, and ``t`` counts cycles from a group's row 0
+on the gradient unit's input, as in ``stsr_gradient.v``.
 
 =====  =======  ===========================================================  ===========================================
 level  draw     mutant                                                       reason
@@ -209,8 +303,60 @@ tile   default  ``stsr_divider.v``, ``step[2]`` inverted at the flop output  the
 tile   default  ``stsr_accumulator.v``, ``row_valid`` stuck at 1             the rows of a group come without a gap
 tile   seed 2   ``stsr_divider.v``, ``quotient[9]`` stuck at 0               the quotient never reaches 2048
 tile   seed 3   ``stsr_tile.v``, reset of ``stage_valid`` lost               the reset outlasts the six stages
+top    ECO      ``stsr_top.v``, ``test_mode`` stuck at 0 at                  ``test_mode`` is low in every run
+                ``u_core_reset_sync``
+top    ECO      ``stsr_top.v``, ``test_mode`` stuck at 0 at ``u_merger``     ``test_mode`` is low in every run
+top    ECO      ``stsr_top.v``, ``core_reset`` stuck at 1 in                 ``checking`` only enables assertions
+                ``checking``
+top    ECO      ``stsr_top.v``, ``!core_reset`` stuck at 1 in                ``checking`` only enables assertions
+                ``checking`` (control draw)
+top    ECO s3   ``stsr_reg_file.v``, clock inverted at the clock gate of     no reader of half 1's settings in the cycle
+                ``snapshots[1]``                                             of its snapshot
+top    ECO s3   ``stsr_top.v``, ``scan_in[4]`` stuck at 0 at ``tiles[4]``    the tile's RTL does not read ``scan_in``
+top    ECO s3   ``stsr_top.v``, ``core_reset`` stuck at 0 in ``checking``    ``checking`` only enables assertions
+top    ECO s6   ``stsr_top.v``, ``scan_in[3]`` stuck at 0 at ``tiles[3]``    the tile's RTL does not read ``scan_in``
+top    ECO s6   ``stsr_top.v``, ``scan_en`` stuck at 0 at ``tiles[9]``       the tile's RTL does not read ``scan_en``
+top    ECO s6   ``stsr_top.v``, ``checking`` inverted at ``u_sram_f0_b1``    ``checking`` only enables assertions
+top    ECO s6   ``stsr_top.v``, ``checking`` inverted at ``u_sram_f1_b1``    ``checking`` only enables assertions
+top    ECO s6   ``stsr_top.v``, ``checking`` stuck at 1 at ``u_loader``      ``checking`` only enables assertions
+top    ECO s6   ``stsr_top.v``, ``test_mode`` stuck at 1 at ``u_steering``   power only
 =====  =======  ===========================================================  ===========================================
 
+**Test mode and assertion enable.** Found by the ECO's draw. Every run
+holds ``test_mode`` low, as functional use does (*STSR up-converter
+interface*, Modes and scan), so a mutant that changes only what ``test_mode``
+high does has nothing to show here. ``checking`` enables the assertions of
+the top and its units and drives nothing else, and the mutant runs leave the
+assertions out. The draws with ``--seed 3`` and ``--seed 6`` found four more
+mutants of ``checking``, which are equivalent for the same reason.
+
+**Tile scan pins.** Found by the ECO's draws with ``--seed 3`` and
+``--seed 6``. The tile's scan chain is stitched in layout, so its RTL ties
+``scan_out`` low and reads neither ``scan_in`` nor ``scan_en``. A mutant on
+those pins of a tile changes nothing in the RTL. The chains themselves are
+checked by the scan shift simulation of the netlist.
+
+**Snapshot clock of half 1.** Found by the ECO's draw with ``--seed 3``. With
+its clock inverted, the clock gate of half 1's snapshot loads at the falling
+edge in the middle of the cycle in which the tensor side starts a patch in
+half 1, instead of at the rising edge that ends it. The settings registers
+change only at rising edges, so the snapshot takes the same values half a
+cycle early. A difference would need a reader of half 1's settings in that
+cycle. The half was released at the end of the window slot of its previous
+patch's last group and closed again by six writes or more, so that patch's
+rows were weighted and its tensors steered at least a slot earlier. The new
+patch's first tensor reaches the steering unit through the gradient unit,
+and its first window row comes five slots later, both after that cycle. The
+mutant is equivalent.
+
+**Steering unit in test mode.** Found by the ECO's draw with ``--seed 6``.
+With ``test_mode`` stuck at 1 at the steering unit, its datapath clock gate
+stays open and the pipeline also loads in cycles without a tensor. The gate's
+enable covers every stage that holds a tensor, so each tensor passes the same
+stages at the same edges as before, and only the outputs between records
+change. The broadcaster takes them only with ``record_valid``, which is not
+gated. Only power changes.
+
 **Gradient row move.** Without ``timing[9]``, ``row_2`` loads the unit's
 input at ``t`` = 9 instead of ``row_3``. Both hold pixel row 6 then.
 ``row_3`` took it from ``row_4`` at ``t`` = 7. The input register is loaded
diff --git a/tb/stsr_tb.sv b/tb/stsr_tb.sv
index 87598ef..7df7aed 100644
--- a/tb/stsr_tb.sv
+++ b/tb/stsr_tb.sv
@@ -36,6 +36,7 @@ module stsr_tb;
   localparam [7:0] ADDRESS_LAMBDA = 8'h04;
   localparam [7:0] ADDRESS_CONF_WEIGHT = 8'h10;
   localparam [31:0] ID_VALUE = 32'h5354_5352;
+  localparam [31:0] FRAME_DONE = 32'h0000_0008;
 
   localparam integer STEP_WORDS = 0;
   localparam integer STEP_CLOSE = 1;
@@ -53,6 +54,7 @@ module stsr_tb;
   localparam integer PX_RANDOM = 1;
   localparam integer PX_LOW = 2;
   localparam integer PX_MANUAL = 3;
+  localparam integer PX_FRAME_HOLD = 4;
 
   localparam integer RESET_CORE = 1;
   localparam integer RESET_REGISTER = 2;
@@ -209,6 +211,10 @@ module stsr_tb;
   int out_beat = 0;
   int beats_delivered = 0;
   int frames_finished = 0;
+  int last_frame_beat_cycle = -FAR;
+  int frame_release_cycle = -FAR;
+  bit frame_done_model = 1'b0;
+  bit frame_done_known = 1'b1;
   int last_beat_cycle = -FAR;
   bit pending_beat = 1'b0;
   reg [41:0] pending_value = 42'd0;
@@ -232,6 +238,11 @@ module stsr_tb;
   bit register_reset_at_edge = 1'b1;
   int register_reset_edges = 0;
   int core_reset_register_edges = 0;
+  realtime core_reset_effective_time = 0.0;
+  int front_end_reset_edges = 0;
+  bit front_end_reset_window = 1'b0;
+  int released_edges = 0;
+  bit first_request_pending = 1'b0;
   int last_reset_register_cycle = 0;
   int request_first_edge = 0;
   int acknowledge_fall_edge = -FAR;
@@ -256,6 +267,12 @@ module stsr_tb;
   bit register_traffic_running = 1'b0;
   int boundary_writes = 0;
   int register_accesses = 0;
+  bit acknowledged_in_core_reset = 1'b0;
+  int resets_at_acknowledge = 0;
+  int writes_in_core_reset = 0;
+  int reads_in_core_reset = 0;
+  bit status_reference_valid = 1'b0;
+  reg [31:0] status_reference = 32'd0;
 
   //--------------------------------------------------------------------------
   // reporting
@@ -605,6 +622,8 @@ module stsr_tb;
     else
       core_reset_edges = 0;
     core_reset_effective = core_reset_edges >= 2;
+    if (core_reset_edges == 2)
+      core_reset_effective_time = $realtime;
   end
 
   always @(negedge clk) begin
@@ -634,6 +653,9 @@ module stsr_tb;
     burst_deadline = -1;
     ready_low_run = 0;
     frames_finished = 0;
+    frame_done_model = 1'b0;
+    frame_done_known = 1'b1;
+    status_reference_valid = 1'b0;
     last_accept_cycle = -FAR;
     for (int h = 0; h < 2; h++) begin
       word_last[h] = 6'd0;
@@ -776,8 +798,12 @@ module stsr_tb;
     beats_delivered = beats_delivered + 1;
     last_beat_cycle = cycle;
     last_progress_cycle = cycle;
-    if (px_frame === 1'b1)
+    if (px_frame === 1'b1) begin
       frames_finished = frames_finished + 1;
+      frame_done_model = 1'b1;
+      frame_done_known = 1'b1;
+      last_frame_beat_cycle = cycle;
+    end
     if (burst_deadline >= 0)
       burst_beats = burst_beats + 1;
   endtask
@@ -902,6 +928,12 @@ module stsr_tb;
     if (checks_on && !finished && $realtime != clk_reg_rise_time)
       fail($sformatf("reg_ack changed to %b away from a clk_reg edge", reg_ack));
 
+  // The register port monitor compares reg_rdata at each clk_reg edge, and
+  // this catches a change between two edges.
+  always @(reg_rdata)
+    if (checks_on && !finished && reg_ack === 1'b1 && reg_write === 1'b0 && $realtime != clk_reg_rise_time)
+      fail($sformatf("reg_rdata changed to %h away from a clk_reg edge while reg_ack was high after a read", reg_rdata));
+
   //--------------------------------------------------------------------------
   // clk_reg side monitor
 
@@ -915,6 +947,21 @@ module stsr_tb;
       core_reset_register_edges = core_reset_register_edges + 1;
     else
       core_reset_register_edges = 0;
+
+    // The core reset reaches the front end through two clk_reg flops, and
+    // an edge this close behind the clk edge may miss it.
+    if (core_reset_effective) begin
+      if (front_end_reset_edges == 0)
+        front_end_reset_window = $realtime - core_reset_effective_time < EDGE_LEAD_NS;
+      front_end_reset_edges = front_end_reset_edges + 1;
+    end else
+      front_end_reset_edges = 0;
+
+    if (rst_n === 1'b1 && rst_reg_n === 1'b1) begin
+      if (released_edges < FAR)
+        released_edges = released_edges + 1;
+    end else
+      released_edges = 0;
   end
 
   always @(negedge clk_reg) begin
@@ -938,12 +985,27 @@ module stsr_tb;
     excused = register_reset_at_edge || core_reset_register_edges > 0 || in_core_reset || rst_n !== 1'b1;
     if (excused)
       last_reset_register_cycle = register_cycle;
+    if (register_reset_at_edge)
+      status_reference_valid = 1'b0;
     timed = register_cycle - last_reset_register_cycle > 12 && period_ns < 0.95;
+
+    // A request that is high at the third edge after the later of the two
+    // resets rose is taken there and acknowledged by the ninth edge.
+    if (released_edges == 2)
+      first_request_pending = request && !ack;
+    else if (ack || !request)
+      first_request_pending = 1'b0;
+
     if (checks_on) begin
+      if (released_edges == 9 && first_request_pending && period_ns < 0.95)
+        fail("no reg_ack by the ninth clk_reg edge after the resets rose, for a request high from the third");
       if (register_reset_edges >= 2 && reg_ack !== 1'b0)
         fail("reg_ack is not low after the second clk_reg edge that saw rst_reg_n low");
-      if (core_reset_register_edges >= 4 && reg_ack !== 1'b0)
-        fail("reg_ack is not low from the fourth clk_reg edge after rst_n fell");
+      if (core_reset_register_edges >= 3 && period_ns < 0.95 && reg_ack !== 1'b0)
+        fail("reg_ack is not low from the third clk_reg edge after rst_n fell");
+      if (front_end_reset_edges >= (front_end_reset_window ? 3 : 2) && reg_ack !== 1'b0)
+        fail($sformatf("reg_ack is not low from the %s clk_reg edge after the core reset took effect in clk",
+                       front_end_reset_window ? "third" : "second"));
       if (!register_reset_at_edge && $isunknown(reg_ack))
         fail("reg_ack is unknown");
 
@@ -1007,10 +1069,12 @@ module stsr_tb;
                               input int closes_before, input int out_before, input int last_beat_before);
     bit any_owned;
     bit all_free;
-    if (value[15:3] != 0)
+    if (value[15:4] != 0)
       fail($sformatf("STATUS %h has bits set outside its fields", value));
     if (frames_before == frames_finished && value[31:16] != frames_before[15:0])
       fail($sformatf("STATUS counts %0d frames where %0d have ended", value[31:16], frames_before));
+    if (frames_before == frames_finished && frame_done_known && value[3] !== frame_done_model)
+      fail($sformatf("STATUS %h has frame_done %b, expected %b", value, value[3], frame_done_model));
     any_owned = 1'b0;
     all_free = 1'b1;
     for (int h = 0; h < 2; h++) begin
@@ -1030,6 +1094,18 @@ module stsr_tb;
       fail($sformatf("STATUS %h is busy with the engine empty", value));
   endtask
 
+  // Two STATUS reads with no clear or reset between them: if the frame
+  // count moved, a frame ended after the first read and nothing cleared
+  // it, so the second read must have frame_done set. The firmware tells
+  // release 1.1 from 1.2 by this.
+  task automatic check_frame_count_rule(input [31:0] value);
+    if (status_reference_valid && value[31:16] != status_reference[31:16] && value[3] !== 1'b1)
+      fail($sformatf("STATUS %h has a frame count other than the read of %h with no clear between, but frame_done clear",
+                     value, status_reference));
+    status_reference = value;
+    status_reference_valid = 1'b1;
+  endtask
+
   // An acknowledge seen while rst_n is still low answers an access done
   // before that reset, and an access whose reg_req outlived a reset was
   // served again after it. A same-value write takes the value that the
@@ -1077,10 +1153,21 @@ module stsr_tb;
     register_accesses = register_accesses + 1;
     last_progress_cycle = cycle;
     before_reset = (core_reset_count != resets_before) && rst_n !== 1'b1;
+    acknowledged_in_core_reset = before_reset;
+    resets_at_acknowledge = core_reset_count;
+    if (before_reset && write)
+      writes_in_core_reset = writes_in_core_reset + 1;
+    if (before_reset && !write)
+      reads_in_core_reset = reads_in_core_reset + 1;
 
     if (write) begin
       if (!before_reset)
         mirror[address] = data & register_mask(address);
+      if (address == ADDRESS_STATUS && data[3]) begin
+        frame_done_model = 1'b0;
+        frame_done_known = frames_before == frames_finished;
+        status_reference_valid = 1'b0;
+      end
     end else begin
       if (address == ADDRESS_ID)
         expected = ID_VALUE;
@@ -1089,9 +1176,11 @@ module stsr_tb;
       else
         expected = mirror[address];
       if (address == ADDRESS_STATUS) begin
-        if (core_reset_count == resets_before && rst_n === 1'b1)
+        if (core_reset_count == resets_before && rst_n === 1'b1) begin
           check_status(read_data, request_cycle, acknowledge_cycle, frames_before, closes_before, out_before,
                        last_beat_before);
+          check_frame_count_rule(read_data);
+        end
       end else if (read_data !== expected)
         fail($sformatf("register %h read %h, expected %h", address, read_data, expected));
     end
@@ -1492,6 +1581,7 @@ module stsr_tb;
       case (px_mode)
         PX_HIGH: px_ready = 1'b1;
         PX_LOW: px_ready = 1'b0;
+        PX_FRAME_HOLD: px_ready = px_frame !== 1'b1 || cycle == frame_release_cycle;
         PX_RANDOM: begin
           if (low_left > 0) begin
             px_ready = 1'b0;
@@ -1668,6 +1758,8 @@ module stsr_tb;
     length = acknowledge_cycle - request_cycle;
     register_read(ADDRESS_SMOOTH);
     length = length + (acknowledge_cycle - request_cycle);
+    writes_in_core_reset = 0;
+    reads_in_core_reset = 0;
     for (int offset = 0; offset <= length; offset++) begin
       reg [31:0] value;
       value = (offset * 37 + 5) & 32'h3ff;
@@ -1681,6 +1773,12 @@ module stsr_tb;
       end
     end
     $display("%s: resets at %0d cycle offsets of a register transfer", test_name, length + 1);
+    if ((kind & RESET_CORE) != 0) begin
+      $display("%s: %0d writes and %0d reads acknowledged inside the core reset", test_name, writes_in_core_reset,
+               reads_in_core_reset);
+      if (writes_in_core_reset == 0 || reads_in_core_reset == 0)
+        fail("no write or no read of the sweep was acknowledged inside the core reset, for an access done before it");
+    end
   endtask
 
   // resets while a beat waits, a word is offered and a register access is open
@@ -2155,6 +2253,428 @@ module stsr_tb;
     wait_cycles(100);
   endtask
 
+  //--------------------------------------------------------------------------
+  // frame-end bit
+
+  // A read of STATUS whose bit 3 must be as given, which the model then takes.
+  task automatic expect_frame_done(input bit expected, input string situation);
+    reg [31:0] value;
+    register_access(1'b0, ADDRESS_STATUS, 32'd0, 1'b0, value);
+    if (value[3] !== expected)
+      fail($sformatf("STATUS %h has frame_done %b %s, expected %b", value, value[3], situation, expected));
+    frame_done_model = expected;
+    frame_done_known = 1'b1;
+  endtask
+
+  // With px_mode PX_FRAME_HOLD every frame-end beat waits until its release.
+  task automatic wait_frame_beat_held();
+    int waited;
+    waited = 0;
+    forever begin
+      @(negedge clk);
+      if (px_valid === 1'b1 && px_frame === 1'b1 && px_ready === 1'b0)
+        break;
+      waited = waited + 1;
+      if (waited > 20000 || finished) begin
+        fail("no frame-end beat came to be held");
+        stop_requested = 1'b1;
+        wait (finished);
+      end
+    end
+  endtask
+
+  task automatic check_frame_beat_taken(input string when);
+    while (cycle <= frame_release_cycle)
+      @(negedge clk);
+    if (last_frame_beat_cycle != frame_release_cycle)
+      fail($sformatf("the held frame-end beat was not taken in cycle %0d%s, when px_ready was high",
+                     frame_release_cycle, when));
+  endtask
+
+  task automatic release_frame_beat();
+    frame_release_cycle = cycle + 1;
+    check_frame_beat_taken("");
+  endtask
+
+  // A STATUS access whose held frame-end beat is taken offset cycles after
+  // the cycle in which the register file serves the access. With the front
+  // end idle, it raises its request level at the first clk_reg edge that
+  // sees reg_req, and the register file serves it in the cycle that begins
+  // at the second clk edge after that, behind its two-flop synchronizer.
+  task automatic status_access_at_beat(input bit write, input [31:0] data, input int offset,
+                                       output [31:0] value);
+    int access_cycle;
+    repeat (6) next_register_cycle();
+    fork
+      register_access(write, ADDRESS_STATUS, data, 1'b0, value);
+      begin
+        wait (request_raised);
+        @(posedge clk_reg);
+        @(posedge clk);
+        if ($realtime - clk_reg_rise_time < EDGE_LEAD_NS)
+          fail("the request level rose too close before a clk edge for the bench to time its access");
+        access_cycle = cycle + 1;
+        frame_release_cycle = access_cycle + offset;
+      end
+    join
+    check_frame_beat_taken($sformatf(", %0d after the access in cycle %0d", offset, access_cycle));
+  endtask
+
+  // port driven by hand
+  task automatic wait_acknowledge(input bit level);
+    int waited;
+    waited = 0;
+    while (reg_ack !== level) begin
+      @(posedge clk_reg);
+      #(0.1);
+      waited = waited + 1;
+      if (waited > 200 || finished) begin
+        fail($sformatf("reg_ack did not go to %b within 200 clk_reg cycles", level));
+        stop_requested = 1'b1;
+        wait (finished);
+      end
+    end
+  endtask
+
+  task automatic end_request();
+    next_register_cycle();
+    reg_req = 1'b0;
+    wait_acknowledge(1'b0);
+    register_accesses = register_accesses + 1;
+  endtask
+
+  // A STATUS read whose master holds reg_req for three clk_reg edges after
+  // reg_ack, with a frame-end beat taken at the second clk edge after
+  // reg_ack rose. The read keeps the word of its access, and the next read
+  // shows the frame end.
+  task automatic status_read_over_frame_end();
+    reg [31:0] value;
+    int frames;
+    wait_frame_beat_held();
+    frames = frames_finished;
+    take_register_port();
+    repeat (2) next_register_cycle();
+    reg_write = 1'b0;
+    reg_addr = ADDRESS_STATUS;
+    reg_wdata = 32'd0;
+    reg_req = 1'b1;
+    wait_acknowledge(1'b1);
+    value = reg_rdata;
+    @(posedge clk);
+    frame_release_cycle = cycle;
+    check_frame_beat_taken(" while reg_ack of a read was high");
+    repeat (2) @(posedge clk_reg);
+    end_request();
+    register_port_busy = 1'b0;
+    if (value[3] !== 1'b0 || value[31:16] != frames[15:0])
+      fail($sformatf("STATUS %h read before a frame end that came with reg_ack high, expected frame_done 0 and %0d frames",
+                     value, frames));
+    check_frame_count_rule(value);
+    expect_frame_done(1'b1, "after a frame end while reg_ack of a read was high");
+  endtask
+
+  // A clearing write from an idle port, and the number of clk_reg edges
+  // from the one at which reg_req rises to the one at which reg_ack rises
+  task automatic time_clear(output int edges);
+    take_register_port();
+    repeat (6) next_register_cycle();
+    reg_write = 1'b1;
+    reg_addr = ADDRESS_STATUS;
+    reg_wdata = FRAME_DONE;
+    reg_req = 1'b1;
+    frame_done_model = 1'b0;
+    status_reference_valid = 1'b0;
+    edges = 0;
+    while (reg_ack !== 1'b1 && edges < 20) begin
+      @(posedge clk_reg);
+      #(0.1);
+      edges = edges + 1;
+    end
+    if (reg_ack !== 1'b1) begin
+      fail("no reg_ack for a clearing write within 20 clk_reg edges");
+      edges = 0;
+    end
+    end_request();
+    register_port_busy = 1'b0;
+  endtask
+
+  // A clearing write cut by a register reset that falls just before the
+  // clk_reg edge fall_edge edges after the one at which reg_req rises. With
+  // hold, reg_req stays high until reg_ack comes after the reset. Without,
+  // it falls at the edge at which the reset takes effect, and a read of ID
+  // follows, which a stale acknowledge would answer with the write's 0.
+  // The clear can act only before the fourth clk_reg edge after rst_reg_n
+  // fell, or again before reg_ack of the held request, so a frame end taken
+  // after that must stay in bit 3.
+  task automatic clear_across_register_reset(input int fall_edge, input bit hold);
+    realtime deadline;
+    wait_frame_beat_held();
+    take_register_port();
+    repeat (5) next_register_cycle();
+    fork
+      begin
+        #(10.0 * (fall_edge + 1) - register_drive_delay - EDGE_LEAD_NS);
+        assert_resets(RESET_REGISTER, 0.0, MINIMUM_REGISTER_RESET_NS);
+      end
+    join_none
+    next_register_cycle();
+    reg_write = 1'b1;
+    reg_addr = ADDRESS_STATUS;
+    reg_wdata = FRAME_DONE;
+    reg_req = 1'b1;
+    frame_done_model = 1'b0;
+    frame_done_known = 1'b1;
+    status_reference_valid = 1'b0;
+    deadline = clk_reg_rise_time + 10.0 * (fall_edge + 3);
+
+    if (hold) begin
+      wait_acknowledge(1'b1);
+      @(posedge clk);
+    end else begin
+      repeat (fall_edge + 1) @(posedge clk_reg);
+      #(register_drive_delay);
+      reg_req = 1'b0;
+      @(posedge clk);
+      while ($realtime + period_ns < deadline)
+        @(posedge clk);
+    end
+    frame_release_cycle = cycle;
+    check_frame_beat_taken($sformatf(" after a clear cut by a register reset before edge %0d, reg_req %s",
+                                     fall_edge, hold ? "held" : "dropped"));
+    if (hold)
+      end_request();
+    wait (rst_reg_n === 1'b1);
+    register_port_busy = 1'b0;
+    if (!hold)
+      register_read(ADDRESS_ID);
+    expect_frame_done(1'b1, $sformatf("after a frame end that followed a clear cut by a register reset before edge %0d, reg_req %s",
+                                      fall_edge, hold ? "held" : "dropped"));
+  endtask
+
+  // The held frame-end beat is offered at the clk edge at which a core reset
+  // takes effect. It is taken, and the reset then clears what it set.
+  task automatic frame_end_at_core_reset();
+    reg [31:0] value;
+    wait_frame_beat_held();
+    frame_release_cycle = cycle + 3;
+    while (cycle < frame_release_cycle - 1)
+      next_cycle();
+    #(period_ns - drive_delay - EDGE_LEAD_NS);
+    assert_resets(RESET_CORE, minimum_core_reset(), 0.0);
+    fork
+      write_through_core_reset();
+      begin
+        check_frame_beat_taken(" at the edge at which the core reset takes effect");
+        wait (rst_n === 1'b1);
+        register_access(1'b0, ADDRESS_STATUS, 32'd0, 1'b0, value);
+        if (value !== 32'd0)
+          fail($sformatf("STATUS %h after a core reset that took a frame end as it took effect, expected 0", value));
+      end
+    join
+  endtask
+
+  // STATUS reads and clears at random beside frames and px_ready at random
+  task automatic status_traffic();
+    while (!(step_next >= step_count && !writer_running && out_close == close_count) && !finished) begin
+      if (pick(4) == 0)
+        register_write(ADDRESS_STATUS, pick(2) == 0 ? FRAME_DONE : 32'hffff_ffff);
+      else
+        register_read(ADDRESS_STATUS);
+      repeat (pick(3)) next_register_cycle();
+    end
+  endtask
+
+  // One frame of case patch p, after a core reset or after the frames
+  // before it, delivered in full with the engine idle after it.
+  task automatic one_more_frame(input int p);
+    int first;
+    first = entry_count;
+    add_entry(p, 0, 0);
+    add_sequential_steps(first, first);
+    restart_after_core_reset();
+    wait_delivered();
+    check_all_delivered();
+    wait_cycles(60);
+  endtask
+
+  // A STATUS read cut by a core reset at each clk cycle from reg_req to
+  // reg_ack. An acknowledge inside the reset answers an access from before
+  // it, with the word from before the reset, and one after the reset
+  // answers the request served again, with the word that the reset left.
+  task automatic status_read_across_core_reset();
+    reg [31:0] value;
+    reg [31:0] word_before;
+    int length;
+    int resets_before;
+    int inside_count;
+    int after_count;
+    repeat (6) next_register_cycle();
+    register_access(1'b0, ADDRESS_STATUS, 32'd0, 1'b0, value);
+    length = acknowledge_cycle - request_cycle;
+    inside_count = 0;
+    after_count = 0;
+    for (int offset = 0; offset <= length; offset++) begin
+      one_more_frame(offset % patch_count);
+      word_before = {frames_finished[15:0], 12'd0, 4'b1000};
+      register_access(1'b0, ADDRESS_STATUS, 32'd0, 1'b0, value);
+      if (value !== word_before)
+        fail($sformatf("STATUS %h with the engine idle after a frame end, expected %h", value, word_before));
+      resets_before = core_reset_count;
+      repeat (6) next_register_cycle();
+      fork
+        register_access(1'b0, ADDRESS_STATUS, 32'd0, 1'b0, value);
+        begin
+          wait (request_raised);
+          repeat (offset) @(posedge clk);
+          before_clk_edge();
+          assert_resets(RESET_CORE, minimum_core_reset(), 0.0);
+        end
+      join
+      if (resets_at_acknowledge == resets_before) begin
+        if (value !== word_before)
+          fail($sformatf("STATUS %h read before a core reset, expected %h", value, word_before));
+      end else if (acknowledged_in_core_reset) begin
+        inside_count = inside_count + 1;
+        if (value !== word_before)
+          fail($sformatf("STATUS read acknowledged inside a core reset %0d cycles after reg_req: %h, expected %h from before it",
+                         offset, value, word_before));
+      end else begin
+        after_count = after_count + 1;
+        if (value !== 32'd0)
+          fail($sformatf("STATUS read acknowledged after a core reset %0d cycles after reg_req: %h, expected 0",
+                         offset, value));
+      end
+      wait (rst_n === 1'b1);
+    end
+    $display("%s: STATUS reads cut by a core reset at %0d cycle offsets, %0d acknowledged inside the reset and %0d after it",
+             test_name, length + 1, inside_count, after_count);
+    if (inside_count == 0 || after_count == 0)
+      fail("the core resets across a STATUS read did not give both outcomes");
+  endtask
+
+  task automatic run_frame_done();
+    reg [31:0] value;
+    int frames;
+    int first;
+    int edges;
+    cycle_limit = 600000;
+    power_on_reset();
+    expect_frame_done(1'b0, "after the power-on reset");
+    for (int r = 0; r < 6; r++)
+      add_case_pass(0, (r * patch_count) % 2);
+    add_sequential_steps(0, entry_count - 1);
+    px_mode = PX_FRAME_HOLD;
+    start_traffic();
+
+    // set by the frame-end beat alone
+    wait_frame_beat_held();
+    expect_frame_done(1'b0, "after every beat of a frame but its last");
+    release_frame_beat();
+    expect_frame_done(1'b1, "after the frame-end beat");
+
+    // writes with bit 3 clear, writes of other addresses and a read with
+    // write data all ones change nothing
+    register_write(ADDRESS_STATUS, ~FRAME_DONE);
+    register_write(ADDRESS_STATUS, 32'd0);
+    register_write(ADDRESS_STATUS | 8'h08, 32'hffff_ffff);
+    register_write(ADDRESS_STATUS | 8'h80, 32'hffff_ffff);
+    register_write(ADDRESS_STATUS | 8'h04, 32'hffff_ffff);
+    register_access(1'b0, ADDRESS_STATUS, 32'hffff_ffff, 1'b0, value);
+    expect_frame_done(1'b1, "after writes without bit 3 and accesses that are no STATUS write");
+
+    // cleared by a write with bit 3 set
+    register_write(ADDRESS_STATUS, FRAME_DONE);
+    expect_frame_done(1'b0, "after a write with bit 3 set");
+
+    // a frame end one cycle before, in and one cycle after the clearing
+    // access, the one in its cycle with the bit clear and with it set
+    wait_frame_beat_held();
+    status_access_at_beat(1'b1, FRAME_DONE, -1, value);
+    expect_frame_done(1'b0, "after a frame end one cycle before the clearing access");
+    wait_frame_beat_held();
+    status_access_at_beat(1'b1, FRAME_DONE, 0, value);
+    expect_frame_done(1'b1, "after a frame end in the cycle of the clearing access");
+    register_write(ADDRESS_STATUS, FRAME_DONE);
+    expect_frame_done(1'b0, "after a write with bit 3 set");
+    wait_frame_beat_held();
+    status_access_at_beat(1'b1, FRAME_DONE, 1, value);
+    expect_frame_done(1'b1, "after a frame end one cycle after the clearing access");
+    wait_frame_beat_held();
+    status_access_at_beat(1'b1, FRAME_DONE, 0, value);
+    expect_frame_done(1'b1, "after a frame end in the cycle of the clearing access, with the bit set before");
+    register_write(ADDRESS_STATUS, FRAME_DONE);
+    expect_frame_done(1'b0, "after a write with bit 3 set");
+
+    // A read served in the cycle of the frame end sees STATUS from before
+    // it, and one served a cycle later sees the frame end.
+    wait_frame_beat_held();
+    frames = frames_finished;
+    status_access_at_beat(1'b0, 32'd0, 0, value);
+    if (value[3] !== 1'b0 || value[31:16] != frames[15:0])
+      fail($sformatf("STATUS %h read in the cycle of a frame end, expected frame_done 0 and %0d frames", value, frames));
+    expect_frame_done(1'b1, "after a frame end that met a read");
+    register_write(ADDRESS_STATUS, FRAME_DONE);
+    expect_frame_done(1'b0, "after a write with bit 3 set");
+    wait_frame_beat_held();
+    frames = frames_finished;
+    status_access_at_beat(1'b0, 32'd0, -1, value);
+    if (value[3] !== 1'b1 || value[31:16] != frames[15:0] + 16'd1)
+      fail($sformatf("STATUS %h read in the cycle after a frame end, expected frame_done 1 and %0d frames", value, frames + 1));
+    register_write(ADDRESS_STATUS, FRAME_DONE);
+    expect_frame_done(1'b0, "after a write with bit 3 set");
+
+    // a frame end while reg_ack of a read is high
+    status_read_over_frame_end();
+
+    // clears cut by a register reset at each edge up to the one before
+    // reg_ack, with reg_req held and dropped
+    time_clear(edges);
+    for (int fall_edge = 0; fall_edge < edges; fall_edge++) begin
+      clear_across_register_reset(fall_edge, 1'b1);
+      register_write(ADDRESS_STATUS, FRAME_DONE);
+      clear_across_register_reset(fall_edge, 1'b0);
+      register_write(ADDRESS_STATUS, FRAME_DONE);
+    end
+
+    // a frame end at the edge at which a core reset takes effect
+    frame_end_at_core_reset();
+
+    // reads and clears at random against frame ends at random
+    first = entry_count;
+    for (int r = 0; r < 2; r++)
+      add_case_pass(0, r % 2);
+    add_sequential_steps(first, entry_count - 1);
+    restart_after_core_reset();
+    px_mode = PX_RANDOM;
+    status_traffic();
+    px_mode = PX_HIGH;
+    wait_delivered();
+    check_all_delivered();
+
+    // kept by a register reset alone
+    one_more_frame(0);
+    expect_frame_done(1'b1, "after the last frame");
+    take_register_port();
+    before_clk_reg_edge();
+    assert_resets(RESET_REGISTER, 0.0, MINIMUM_REGISTER_RESET_NS);
+    wait (rst_reg_n === 1'b1);
+    register_port_busy = 1'b0;
+    expect_frame_done(1'b1, "after a register reset");
+
+    // a read cut by a core reset, at each cycle of the read
+    status_read_across_core_reset();
+
+    // cleared by both resets
+    one_more_frame(1);
+    take_register_port();
+    before_clk_edge();
+    assert_resets(RESET_BOTH, minimum_core_reset(), MINIMUM_REGISTER_RESET_NS);
+    wait (rst_n === 1'b1 && rst_reg_n === 1'b1);
+    register_port_busy = 1'b0;
+    expect_frame_done(1'b0, "after both resets");
+    wait_cycles(100);
+  endtask
+
   //--------------------------------------------------------------------------
   // main
 
@@ -2188,7 +2708,7 @@ module stsr_tb;
 
     case (test_name)
       "workload", "backpressure", "handover", "registers", "frame_size", "edges": case_name = test_name;
-      "reset_core", "reset_reg", "reset_both": case_name = "resets";
+      "reset_core", "reset_reg", "reset_both", "frame_done": case_name = "resets";
       default: setup_error({"unknown test ", test_name});
     endcase
     load_case();
@@ -2204,6 +2724,7 @@ module stsr_tb;
       "reset_core": run_reset_core();
       "reset_reg": run_reset_reg();
       "reset_both": run_reset_both();
+      "frame_done": run_frame_done();
       default: run_plain();
     endcase
     stop_requested = 1'b1;
