Release 2.0 layouts through sign-off
====================================

These are the final layouts of release 2.0, from the frozen RTL
(``21da1af``) and the flow of ``782e073``. The tile takes the broadcast as
changing no earlier than 30 ps after the mean clock arrival, both levels
build their trees from leaf clusters of at most 30 registers, and the top's
tree is built for balance alone with the patch loader's gate fed one level
above the register leaves (run record *Power of release 2.0 at its
causes*). The layout's constraints no longer carry a false path from the
inputs to the outputs, and the tree stage and Vt recovery no longer search
for port-to-port cells. The tile laid out again after that change came out
byte for byte as before.

Runs: ``make signoff-tile THREADS=5``, ``make handoff THREADS=8``, ``make
handoff-update``, ``make signoff-top THREADS=8`` (64 minutes, beside two
DRC draws and a CI run), ``make standard-cell-power`` and ``make
signoff-own THREADS=4``. The top's final DEF is byte for byte that of a
trial built in a worktree of its own, so the layout repeats.

=========================  ==============  ==============
sign-off figure            ``stsr_tile``   ``stsr_top``
=========================  ==============  ==============
verdict                    PASS, 28        PASS, 31
setup, ``func``, SS        +8.5 ps         +5.5 ps
hold, ``func``, FF         +10.9 ps        +8.6 ps
setup, ``shift``, SS       +5,315 ps       +101.7 ps
clock latency (SS)         165.8 ps        426.1 ps
clock skew, port skew      10.1, 4.8 ps    44.6, 26.1 ps
clock-pin slew             26.8 ps         26.0 ps
static drop                0.16 %          1.80 %
power                      5.426 mW        133.18 mW
placed cells               9,435           48,630
utilization                62.6 %          49.6 %
coverage, lines/branches   98.4 / 95.2 %   99.7 / 98.6 %
mutants                    28/30, 19/20    27/30, 20/20
=========================  ==============  ==============

::

    SIGNOFF PASS stsr_tile: 28 passed; not applicable: frozen, macros, antenna, levels, faults, record
    SIGNOFF PASS stsr_top: 31 passed; not applicable: frozen, antenna, record
    standard-cell power 107.676 mW within the bound of 108.5 mW (power_mw 133.183, 6 SRAMs: Liberty 10.507, macro_mw 15.000)

The tile's first run with the new budget failed ``sdc``, because the
configuration held every input's ``-min`` to 0 ps::

    fail input_delay/func: bc_first, bc_frame[0], bc_frame[1] and 168 more: [0.03, 0.62] ns against the mean clock arrival at SS (min at most 0, max at least 0.62)

The tile's port budget in ``signoff/stsr_tile.toml`` now starts the
broadcast 30 ps after the mean arrival, as the specification does, and
keeps 0 ps for ``lane``, ``rst_n`` and ``scan_in``. The top times the tiles'
pins through the tile's Liberty, which holds that budget, and flat timing
checks the whole path.

A first top with the tree built around the data paths (``a36aa56``) failed
``clocks`` on the patch loader's write register, 45 ps ahead of the mean;
the run record on power gives that round. The final top passes it.

Own checks, 19 of 20: flat timing at SS +5.5 ps setup and +32.6 ps hold, at
FF +167.4 and +9.2 ps (``func``); scan shift through all 20 chains of the
top and the tile's chain, none inverting; the four-state reset simulation;
the Vt mix (tile 76.4 % RVT, top 71.8 % RVT, no SLVT); the patch loader
check with its three refusals; and the refusal cases. ``check-clocks``
fails at the top at SS::

    clk             8200      403.1      429.1      448.1       44.9       42  FAIL

The tiles' clock pins lie within 14.9 ps at SS and 13.5 ps at FF, and the
tile's registers within 7.9 ps, so the targets of release 2.0 hold there.
The top's own registers spread over 44.9 ps at SS against the 42 ps that the
check holds them to (27.7 ps at FF). The earliest are the 16 registers of
the merger's frame counter in the pixel-port region, 26 ps ahead of the
mean, and the latest the gradient's first row, 19 ps after it. Sign-off's
port skew, which holds the registers on port paths to the same 5 %,
passes at 26.1 ps. The miss is listed in the README.

Leakage at TT after Vt recovery is 112.57 uW for the block (160.21 uW
before the recovery; release 1.3: 101.75 uW). The top's final netlist holds
1,110 hold buffers and its tree 722 buffers.

Not run: ``make release`` on a clean checkout, so release 2.0 is not
released. The hand-off trials of these layouts ran after the sign-off
(``make handoff-trials``, run record *Hand-off trials of release 2.0*).
