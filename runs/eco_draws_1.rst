ECO mutant draws at seeds 3 and 6
=================================

The release 1.2 ECO's sign-off configuration draws its mutants only in
``stsr_reg_file`` and ``stsr_top``, the two modules that its RTL patch
changes. Its default draw passes both bars, but the draws with ``--seed 3``
and ``--seed 6`` caught only 25 and 23 of the 30 mutants over all, against
a bar of 26. Both control draws caught 20 of 20. Of the twelve survivors,
three could change a port under traffic that the specification allows, and
each now fails a run. The other nine change nothing at the ports, and the
testbench README (Mutants that no run catches) gives the reason for each.
The new tests hold for the release 1.1 RTL as well, so they are in
``tb/stsr_tb.sv``, and ``eco/tb.patch`` was made again on top of them.

==========  ===========  =============  ===========  =============  =====================
draw        all, before  control,       all, after   control,       survivors after
                         before                      after
==========  ===========  =============  ===========  =============  =====================
default     27 of 30     19 of 20       27 of 30     19 of 20       0, 3, 23, 105
seed 3      25 of 30     20 of 20       27 of 30     20 of 20       9, 11, 19
seed 6      23 of 30     20 of 20       24 of 30     20 of 20       2, 4, 7, 24, 27, 29
==========  ===========  =============  ===========  =============  =====================

The bars are 26 of 30 over all and 14 of 20 in control logic. The default
draw and the draw at seed 3 now pass both. The draw at seed 6 still fails
over all, and stays open (see below).

Survivors that now fail a run
-----------------------------

**Seed 3, mutant 3: half 0's snapshot retaken at every patch start.** With
``start_half`` stuck at 0 in half 0's compare, the settings snapshot of half
0 is also taken when a patch starts in half 1. The last five groups of a
half 0 patch are still read then, so a difference needs a half 1 patch with
other settings that starts straight after it. No run had one. The
``registers`` run ran each patch twice, half 0 then half 1, with the same
settings, and the other runs write a patch only after the first beat of the
one before, so it closes after that one has left. The ``registers`` run now
adds two pairs, patches 0 and 1 in halves 0 and 1 and patches 2 and 3 in
halves 1 and 0, so that either half starts while the other still holds a
patch with other settings. ``px_ready`` is held low while the second patch
of a pair gets its settings and closes. A first form of this failed on the
correct RTL, because the stall moved the tensor side away from the bench's
schedule model and the next pair's settings were written before the stalled
patch had started. In the pairs the settings now wait for the first beat of
the patch before. On the mutant, the last five groups of patch 0 come out
with patch 1's settings::

    ERROR cycle 84578 (79589.368 ns): patch 0 beat 140 (group 35): expected px_data 32ccb32ccb line 0 frame 0, seen 350d4350d4 line 0 frame 0
    registers: 1920 beats, 9216 writes, 916 register accesses, 20 errors

**Seed 3, mutant 26: addresses 0x50 to 0x5f decoded as the confidence
table.** With bit 6 of the address stuck at 0 in the table's select, a
write to 0x5i changes ``CONF_WEIGHT`` ``i``. The run wrote addresses 0 to
31, 0x80 and 0xff only. It now writes all ones to every address from 0x20
to 0xff and reads each back::

    ERROR cycle 14062 (13233.345 ns): register 50 read 000000ff, expected 00000000
    registers: 1920 beats, 9216 writes, 916 register accesses, 16 errors

**Seed 6, mutant 12: the acknowledge level high in a core reset.** With the
reset value of the register file's ``acknowledge`` inverted, the level stays
high for one ``clk`` cycle after the core reset leaves ``clk``. The front end
takes no request while its synchronized copy is high, so when the first
``clk_reg`` edge after the reset comes within that cycle, the first request
after the reset is taken one ``clk_reg`` edge late. Every bound on
``reg_ack`` still holds then. The interface gives the edge exactly, though:
the third ``clk_reg`` edge after ``rst_n`` rises, with the access at the
third or fourth ``clk`` edge after it (*STSR up-converter interface*, Both
resets and Handshake). At the functional period the ``reset_core`` run now
ends with a core reset released at such a phase, writes ``FRAME_SIZE`` as
the first access, and has the frame's first word taken at the fifth ``clk``
edge after the third ``clk_reg`` edge, which must give the frame the new
size. On the mutant the write acts after the word, the frame keeps the
reset size, and the line markers are wrong::

    ERROR cycle 67332 (63360.882 ns): patch 0 beat 19 (group 4): expected px_data 575625b57c line 1 frame 0, seen 575625b57c line 0 frame 0
    reset_core: 905 beats, 21667 writes, 671 register accesses, 40 errors

The run at ``+core_period_ns=7.3`` leaves this step out, because the
interface gives the edge for the functional period only.

Each new check was seen to fail on its mutant, applied by hand to a copy
of ``rtl/`` built with ``tb/stsr_tb.sv`` and to a copy of the ECO's patched
RTL built with the patched bench, with the errors above in both. The
previous bench passed on the same copies. In the new draws the command
reports mutants 3 and 26 caught by ``test=registers,core_period_ns=7.3`` and
mutant 12 by ``test=reset_core``.

Survivors argued as equivalent
------------------------------

=======  ======  ============================================================  ==========================================
draw     number  mutant                                                        reason
=======  ======  ============================================================  ==========================================
seed 3   9       ``stsr_reg_file.v``, clock inverted at the clock gate of      no reader of half 1's settings in the
                 ``snapshots[1]``                                              cycle of its snapshot
seed 3   11      ``stsr_top.v``, ``scan_in[4]`` stuck at 0 at ``tiles[4]``     the tile's RTL does not read ``scan_in``
seed 6   2       ``stsr_top.v``, ``scan_in[3]`` stuck at 0 at ``tiles[3]``     the tile's RTL does not read ``scan_in``
seed 6   29      ``stsr_top.v``, ``scan_en`` stuck at 0 at ``tiles[9]``        the tile's RTL does not read ``scan_en``
seed 3   19      ``stsr_top.v``, ``core_reset`` stuck at 0 in ``checking``     ``checking`` only enables assertions
seed 6   4, 27   ``stsr_top.v``, ``checking`` inverted at ``u_sram_f0_b1``     ``checking`` only enables assertions
                 and ``u_sram_f1_b1``
seed 6   7       ``stsr_top.v``, ``checking`` stuck at 1 at ``u_loader``       ``checking`` only enables assertions
seed 6   24      ``stsr_top.v``, ``test_mode`` stuck at 1 at ``u_steering``    power only
=======  ======  ============================================================  ==========================================

The command's proof cuts out the instances of the kept modules and counts
their input pins as outputs, so it cannot replace these mutants, although
none of those pins reaches a port. Six of them are in the draw at seed 6,
which leaves 24 of 30 as the most that any bench can catch there, below the
bar of 26. That draw is therefore open. The default draw's survivors are
the ones already argued for the ECO.

Base configuration and the ECO's bench
--------------------------------------

The three configurations that use this bench were run again. Every run passed,
and coverage stayed where the earlier records have it:

===================================  =========  ===========  ==========  ==============
configuration                        bench      lines        branches    mutants (all,
                                                                         control)
===================================  =========  ===========  ==========  ==============
``stsr_top`` (release 1.1)           11 runs    99.7 %       98.9 %      26 of 30,
                                                                         19 of 20
``stsr_top_eco``                     12 runs    99.7 %       98.9 %      (draws above)
``stsr_tile`` (same bench)           11 runs    not run      not run     not run
===================================  =========  ===========  ==========  ==============

The five survivors of the base configuration's default draw are the ones
that the testbench README already argues (gradient row move, record queue
entry 39, read data load, frame bank enable and tile clock gate). The
``bench_tile_cycles_per_pixel`` and ``bench_latency_cycles`` figures stayed
at 15 and 19.

Commands
--------

From the top of the worktree, with ``make eco-src`` first. ``make -n``
shows that the bench, coverage and mutants checks need no built netlist,
and the ECO's only the patched copy of the sources::

    signoff run signoff/stsr_top_eco.toml --only mutants --seed 3 -j 4 --out build/signoff/mut_s3_before
    signoff run signoff/stsr_top_eco.toml --only mutants --seed 6 -j 4 --out build/signoff/mut_s6_before
    signoff run signoff/stsr_top_eco.toml --only mutants -j 4 --out build/signoff/mut_s0_before
    signoff run signoff/stsr_top_eco.toml --only mutants --seed 3 -j 4 --out build/signoff/mut_s3
    signoff run signoff/stsr_top_eco.toml --only mutants --seed 6 -j 4 --out build/signoff/mut_s6
    signoff run signoff/stsr_top_eco.toml --only mutants -j 4 --out build/signoff/mut_s0
    signoff run signoff/stsr_top.toml --only bench,coverage,mutants -j 4 --out build/signoff/base_bench
    signoff run signoff/stsr_top_eco.toml --only bench,coverage -j 4 --out build/signoff/eco_bench
    signoff run signoff/stsr_tile.toml --only bench -j 4 --out build/signoff/tile_bench

The runs on hand-made mutants used the bench built with Verilator as the
testbench README shows, with ``+test=registers`` (both periods) and
``+test=reset_core`` (both periods).

What was not checked
--------------------

* Only the bench, coverage and mutants checks were run. Gate simulation,
  equivalence and every check that needs a layout were not, so the new runs
  have not been seen on the synthesized or final netlists.
* The draw at seed 6 still misses the bar over all (24 of 30), and no bench
  can lift it, since its six survivors are equivalent at the ports.
* The arguments for the nine equivalent survivors rest on reading the RTL.
  No proof was run for them.
* Once ``px_ready`` is held low in the ``registers`` run's pairs, the rules
  that need ``px_ready`` high since the last reset (group latency, and
  ``STATUS`` against the owned halves) are no longer checked in that run.
* The ``FRAME_SIZE`` step after a core reset runs only at the functional
  period, and only at one release phase. A late take of the first request
  after a register reset, or after both resets, is not timed this way.
* The tile configuration's coverage and mutants were not run again, only its
  bench.
* The draws at seeds 2 and 3 of the release 1.1 configurations were not run
  again with the new bench.
