Shift-mode timing in OpenSTA: clock gates under test mode
=========================================================

The flow's final timing and the hand-off SDC trial left registers behind
the clock gates untimed in shift mode, while sign-off, which also times in
OpenSTA, timed them. The run record *Hand-off SDCs of the top: port
budgets as numbers* and the integration notes put it down to OpenSTA
passing no clock through a gate whose enable is held at 1. That was wrong
in its cause and far too small in its extent. Every figure here is from the release 1.1 layout (both
levels rebuilt from global placement, with final DEFs byte for byte those
of release 1.1), with ``THREADS=4`` for timing.

Extent
------

The final timing now counts, in each mode and corner, the registers that
no clock edge of their own kind reaches and the endpoints without a timed
path, and fails on either (``flow/timing_gaps.tcl``). The stage checks of
global and detailed placement count the same in a session of each mode. On
the release 1.1 layout the functional mode was clean and shift mode was
not::

    shift slow: 6573 of 8294 registers unclocked, 14238 of 23819 endpoints unconstrained
    shift slow: 972 of 1246 registers unclocked, 1964 of 2503 endpoints unconstrained

The first line is the top, the second the tile. In the SDC trial 158 of the
306 ports had paths in shift mode, not 299 less a few chain ends.

Cause
-----

A scan flop behind one ``ICGx1_ASAP7_75t_R``, with ``test_mode`` on ``SE``
and the shift mode's case analysis, shows it (``tests/cases/clock_gate``,
``make clock-gate-case``). The gate's Liberty has a rising ``CLK`` to
``GCLK`` arc without a condition and two falling arcs with one::

    timing_type : combinational_fall;
    when : "(ENA) + (!ENA * SE)";
    ...
    timing_type : combinational_fall;
    when : "(!ENA * !SE)";

OpenSTA takes the arc without a condition for the default of the pin pair,
and drops it where case analysis makes the condition of another arc of the
pair true. With ``SE`` at 1 the first condition is true whatever ``ENA``
does, and the rising arc goes::

    CLK -> GCLK combinational
      Disabled by constant
      ^ -> ^ 14.51:15.36
    u_icg CLK GCLK constant SE=1
    clock gate case: 1 of 1 registers unclocked, 3 of 3 endpoints unconstrained (q, u_flop/D, u_flop/SI)

The clock reaches ``GCLK`` falling only, so a rising-edge register behind
the gate is never clocked. ``ENA`` held at 1 does the same. Sign-off's
shift script reads its own copy of each SEQ Liberty, in which that one
``when`` line of each of the ten clock gates is blank, and nothing else
differs. With the line removed the case is timed::

    clock gate case: 0 of 1 registers unclocked, 0 of 3 endpoints unconstrained ()

The layout tool's timer keeps the arc, so the layout and its Vt recovery,
which times shift mode too, were never affected.

Fix
---

The constraints are right, so the fix went into the flow's OpenSTA
sessions. ``make gate-liberty`` writes the copy of each SEQ Liberty
(``flow/clock_gate_liberty.py``, which refuses a file in which any clock
gate lacks exactly one such line), and the stage checks, the final timing,
flat timing, the hand-off SDC writer and its trials read the SEQ cells from
it. No layout stage reads it. The integration notes tell a chip that times
the block in OpenSTA to do the same.

=================================  ===============  ===============
figure                             before           after
=================================  ===============  ===============
top, shift, unclocked registers    6,573 of 8,294   0
tile, shift, unclocked registers   972 of 1,246     0
top final timing, shift SS hold    34.8 ps          28.6 ps
flat timing, shift SS hold         32.2 ps          28.6 ps
SDC trial, shift ports with paths  158              299
shift SDC, clk late / early at SS  420.09 / 367.50  420.62 / 366.26
shift SDC, clk late / early at FF  264.93 / 232.09  263.90 / 230.46
=================================  ===============  ===============

Sign-off's shift hold at SS on the same layout is 28.4 ps. The shift SDCs
now take the same reference register as the functional ones, since the mean
arrival counts every register, and the committed shift SDCs were written
again. The SDC trial passed in every mode and corner (worst difference
0.005 ps).

Kept as refusals: the stage checks with the kit's own SEQ Liberty
(``kit_clock_gates`` in ``make ci-flow-refuses``) and the final timing of
the tile in shift mode with it (``make final-timing-refuses``).

Not checked: no timer but OpenSTA, the layout tool and sign-off read the
clock gates. ``scripts/clock_report.tcl`` still reads the kit's own SEQ
file, since it times the functional mode only, where no gate's ``SE`` or
``ENA`` is held.
