Top: static IR drop, tile clock balance and the patch-ready path
================================================================

The first full sign-off of the top failed only its static drop, 4.12 % on
VDD and 3.75 % on VSS against 2.5 %::

    Worstcase IR drop: 2.89e-02 V
    Percentage drop  : 4.12 %

Before the grid changed, the drop was split by stage with
``scripts/ir_split.py``. It solves the rail as sign-off does (the same bump
feed points and the same power per instance, from sign-off's power report
and the tile's own figure), once as it stands and once for each layer or
via stage made ideal. On the layout of ``top_route_10`` it gave exactly
sign-off's 28.9 mV, and the drop that each ideal stage saved:

==============  =============  =============
stage           before (mV)    after (mV)
==============  =============  =============
M9              8.8            1.9
V8              0.9            0.2
M8              9.6            2.5
V7              0.5            0.1
M7              10.4           1.3
V6              0.7            0.8
M6              3.9            2.1
V5              0.1            0.1
M5              6.6            2.5
M1 to M4        0.3            0.0
whole rail      28.9           10.5
==============  =============  =============

The shares overlap, since an ideal stage also moves the worst point, but
M7, M8 and M9 each held about a third of the drop. M8 and M9 had a strap of
each rail every 43.2 um, so the 0.544 um M7 straps carried the current 43.2
um between two M8 straps, and each M9 strap fed a band 43.2 um wide. M8 and
M9 carry no signals, so both now have 2 um straps (the rule deck's widest)
with one of each rail every 10.8 um. M7 keeps its density, since the first
trial that doubled it cost 24 ps of setup. The span that M7 carries falls
to 10.8 um, which alone takes its share from 10.4 mV to 1.3 mV. The bump
pattern stays as it was (99 bumps, 11 columns 43.2 um apart, rows 25 um
apart, VDD and VSS alternating). ``scripts/bumps.py`` now places it centred
on the die and feeds every strap of the bump's rail that lies wholly under
it, instead of deriving the columns from the strap pairs. The "after"
column comes from the layout of ``top_route_11`` with the old run's power
report, in which 3.1 mW of renamed buffers found no instance, so it reads
10.5 mV where sign-off reads 10.6 mV.

Sign-off's ir check on ``top_route_11`` (``--only ir``)::

    VDD  Worstcase IR drop: 1.06e-02 V   Percentage drop  : 1.51 %
    VSS  Worstcase IR drop: 1.08e-02 V   Percentage drop  : 1.54 %

The same run removed the useful skew at tiles 6 and 7. Their scan inputs
had crossed the die from the west edge within the 470 ps that functional
mode gives a scan port, and a buffer on each of their clock pins had bought
the time, at the cost of a 47.6 ps spread over the tiles' clock pins. The
scan ports of chains 0 to 15 now stand on the south edge in the channel
west of their tile column, so no chain crosses more than one tile row. The
tiles' clock pins now spread 13.8 ps at SS (``make check-clocks``), and the
scan shift simulation passes through all 20 chains.

The new placement put the gates of the combinational ``pw_addr[7]`` and
``pw_valid`` to ``pw_ready`` path 40 um east of the pins, beside the
ownership registers that also feed them, and the final timing found that
path at +6.0 ps of its 113 ps::

    pw_ready (output)                     954.55  948.59    5.96 (MET)

The clock-tree stage now moves every cell of a port-to-port path to the
middle of its two ports before legalizing, and the path came back to
+30.1 ps, the worst in the design.

==========================================  ================  ================
figure                                      top_route_10      top_route_11
==========================================  ================  ================
static drop VDD / VSS (sign-off)            4.12 % / 3.75 %   1.51 % / 1.54 %
tiles' clock-pin spread, SS                 47.6 ps           13.8 ps
setup, func, SS (OpenSTA)                   +21.0 ps          +30.1 ps
hold, func, FF (OpenSTA)                    +8.9 ps           +9.2 ps
hold, shift, FF (OpenSTA)                   +10.1 ps          +11.1 ps
global route overflow (gcell edges)         6                 5
router violations                           0                 0
cells (without taps and fill)               47,031            46,803
Vt mix (R / L / SL)                         62/29/10          58/37/5
==========================================  ================  ================

Not run on ``top_route_11`` yet: the full sign-off, and the VSS split
(VSS had the same grid and a drop within 10 % of VDD's in both runs).
