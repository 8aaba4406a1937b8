Further draws of release 2.0
============================

Sign-off's DRC judges a sample of the top's 10 um windows (226 of 1,128),
and its mutants are one draw from the RTL. Release 1.1 also ran the
draws with seeds 2 and 3 (run record *Further draws of DRC windows and
mutants*). Since then the RTL has gained the clock gates of release 1.3 and
the registered ``pw_ready`` of release 2.0, and the bench has gained
checks, so both draws were run again at both levels on the frozen 2.0 RTL
(``21da1af``), with the configuration and bench of ``e783af9`` and the
locked limits.

DRC
---

On the final top layout of release 2.0 (commit ``782e073``, hand-off
``c10ea0b``), beside the default draw of its recorded sign-off::

    signoff run signoff/stsr_top.toml --only drc --seed 2 -j 4 --out build/signoff/drc_s2
    signoff run signoff/stsr_top.toml --only drc --seed 3 -j 4 --out build/signoff/drc_s3

=======  =========  ==============  ========================  =======
seed     windows    markers judged  markers of stock rules    time
=======  =========  ==============  ========================  =======
default  226        0               (in the sign-off run)
2        226        0               103,371                   34 min
3        226        0               97,461                    36 min
=======  =========  ==============  ========================  =======

All three passed their three items (wires and cells of the GDS against the
database, and the deck's rules). Windows were told apart by the centre of
the active layer in each window's GDS, binned to 5 um. Seed 2 shares 140
windows with the default draw and seed 3 shares 141, and seeds 2 and 3
share 139, so together the three draws judged 379 different windows, a
third of the die. The count was made by hand with a short KLayout script
that is not committed. No marker needed a fix. An earlier layout of the
same part (``a36aa56``) also passed both draws, before its tree was
rebuilt.

Mutants
-------

A draw depends only on the RTL, the bench and the configuration. The
command ran ``--only mutants`` with no layout file in the build folder and
asked for none. The four draws ran one at a time, each in an output folder
of its own, while other layout jobs shared the machine::

    signoff run signoff/stsr_tile.toml --only mutants --seed 2 -j 4 --out build/signoff/mut_stsr_tile_s2
    (and seed 3, and the same for signoff/stsr_top.toml)

=====  ====  ========  ========  ============  ============  ============================================  =====
level  seed  all, 1.1  all, 2.0  control, 1.1  control, 2.0  survivors of 2.0                              time
=====  ====  ========  ========  ============  ============  ============================================  =====
tile   2     29 of 30  29 of 30  20 of 20      20 of 20      15 (divider quotient bit 9)                   204 s
tile   3     30 of 30  30 of 30  19 of 20      18 of 20      91 (stage valid reset), 94 (pixel 10's gate)  182 s
top    2     30 of 30  29 of 30  19 of 20      20 of 20      17 (frame 0 bank 1 enable)                    721 s
top    3     30 of 30  30 of 30  18 of 20      18 of 20      94 (tile 11 valid input), 95 (tile 7 lane)    798 s
=====  ====  ========  ========  ============  ============  ============================================  =====

The 1.1 figures are those of its own draws, before the cases that they
brought. Every 2.0 draw meets the bars (26 of 30 and 14 of 20), and each
run ended in ``PASS  mutants  2 of 2 items passed``. The command proved
ten mutants equivalent and redrew them: three in the control draw of tile
seed 2, two over all and one in control at tile seed 3, and two of each at
top seed 3. It also set aside one control mutant of each top draw by its
rule for RAM pins, unused reads and scan mode, and redrew it::

    note: control: set aside by rule, without proof, and redrawn: 106. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode

These are mutant 106 of seed 2 (tile 10's divider ``busy`` not cleared at
``finish``) and 110 of seed 3 (tile 0's accumulator ``row_valid``). They
are not counted in the table and were not examined further.

The draw follows the text of each expression, so the modules that changed
since 1.1 give other mutants at the same numbers. Two of the mutants that
1.1's record answered with new cases come back and are caught by them: the
dividend's bit 1 forced at the divider's load (tile seed 2, mutant 7) fails
the ``edges`` run, and the frame start flag kept from a close (top seed 2,
mutant 90) fails the ``frame_size`` run.

Six mutants survive. Each changes nothing at the ports under traffic that
the interface allows, and the testbench notes (*Top-level testbench*,
section *Mutants that no run catches*) give the reason for each. No survivor
needed a new test, so no bench file, case or RTL changed. The two new ones
read in the reports::

    note: survivor 17 (all): rtl/stsr_sram.v:16: u_sequencer.read_enable[0] stuck at 1 in 'read_enable | write_enable', in the logic of u_sram_f0_b1.access
    note: survivor 94 (control): rtl/stsr_tile.v:78: lane_input[2] stuck at 1 as the condition of 'READERS[lane_input[3:1]]', in the logic of pixel_inputs[10].u_clock_gate.enable (Yosys's $bmux, pin S, bit 1 of 3)

Both have their argument in the testbench notes now:

* Top seed 2, mutant 17 (``access`` of ``u_sram_f0_b1`` held high by
  ``read_enable[0]`` stuck at 1). The bank reads the word at
  ``write_address`` in every cycle without an access, but the broadcaster
  uses frame 0's data only in the cycle after a real read of frame 0, which
  is the same in both designs (*Frame 0 bank 1 read in every cycle*). The
  command's own analysis of unused reads (``spread17.log`` in the run's
  ``mutants/proofs``) reached its 60 s CPU limit without an answer.
* Tile seed 3, mutant 94 (``lane_input[2]`` stuck at 1 in the reader
  select of pixel 10's gate). Lanes 8 to 11 then load pixel 10, which none
  of their taps selects (*Pixel 10's gate in lanes 8 to 11*).

The other four are survivors of the 1.1 draws with the same seeds. Their
arguments were read again against the 2.0 RTL and still hold:

* Tile seed 2, mutant 15 (``quotient[9]`` stuck at 0): the quotient never
  reaches 2048 (*Divider quotient bit 9*). The divider's step gate does not
  change which digits the quotient holds at ``finish``.
* Tile seed 3, mutant 91 (reset of ``stage_valid`` lost): the core reset
  outlasts the six stages (*Tile stage valid reset*).
* Top seed 3, mutant 94 (``valid_input`` of tile 11 stuck at 1): only tile
  0's ``res_valid`` is used (*Tile 11 valid input*). The active record's
  new gate is enabled by ``!active_hold``, so the record still does not
  change between groups.
* Top seed 3, mutant 95 (``lane_input[0]`` of tile 7 stuck at 1): lane 7
  has bit 0 set (*Tile 7 lane*).

Not checked: only the mutants check ran, so the bench, coverage, gate
simulation and layout checks were not run on this configuration here. The
arguments rest on reading the RTL. No proof was run for them, and no
survivor was applied by hand and simulated, since the command's own runs
already show all twelve bench runs passing on each one. The two mutants
that the command set aside were not argued. The times are wall-clock times
on a machine that other layout jobs shared.
