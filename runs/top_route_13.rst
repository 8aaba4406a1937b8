Top: fixed west pins, spare cells and the test-mode slew
========================================================

Two changes went into the top at once, since both move its placement. The
89 west pins, which release 1.0 left to the pin placer, are now placed by
the pin constraint, grouped by interface from y = 95 to 139 um, and ten
clusters of 56 spare cells stand in the band over the north tile row
(``flow/spares.tcl``). The spares are fixed before placement and marked
dont_touch. The tile is unchanged: it was rebuilt from synthesis at 8
threads and gave byte-identical views.

The first layout (``top_route_13``, commit ``13aaded``) closed in the flow
as before, and a partial sign-off (``--only structure,equiv,rtl,crossings,
constrained,slack,electrical,placement,routing,clocks,gatesim``) passed
everything but one check::

    FAIL  electrical   11 of 13 items passed
          fail slew/func/SS: 4 pins over; worst max_cap17922/A 0.4492 ns (at most 0.32), rebuffer1/A 0.4409 ns (at most 0.32)
          fail slew/shift/SS: 4 pins over; ...

The four pins are the net of an ``INVx1`` that inverts ``test_mode``. The
functional constraints hold ``test_mode`` at 0 and the shift constraints at
1, so the net is constant in every mode that the layout times, and repair
never sized its driver. On the 1.0 layout the same inverter was an
``INVx2``, and with ``test_mode`` now entering at y = 99.9
instead of 115.4 um it drives a longer net. Sign-off checks slew on
constant nets too, so the fix belongs in the flow: the top's layout now
leaves ``test_mode`` free like ``scan_en`` (``layout_free_ports`` in
``flow/stsr_top.cfg.tcl``). It has no input delay, so its fan-out is still
not timed, but repair sees its slew and load.

The spares passed structure (a tied or open pin is not a port), equivalence
and the RTL comparison (an output that drives nothing is not compared),
crossings (a clock held by a tie cell can't switch) and placement in that
run. The flow's stage check now takes pins held by tie cells as needing no
clock, since OpenSTA lists the spare flops' clock pins as unclocked.

===================================  ====================  ====================
figure                               ``top_route_13``      ``top_route_14``
===================================  ====================  ====================
commit                               ``13aaded``           ``ba3e982``
top cells (spares included)          48,233                47,317
RVT / LVT / SLVT                     85.8 / 12.6 / 1.6 %   84.6 / 13.9 / 1.6 %
Vt recovery, to RVT and to LVT       9,694 and 448         9,705 and 625
global route overflow                3 gcell edges         3 gcell edges
router violations                    0                     0
flow setup, func, SS                 +10.3 ps              +10.1 ps
flow hold, func, FF                  +9.0 ps               +9.4 ps
sign-off setup, SS                   +14.8 ps              +15.6 ps
sign-off hold, FF                    +8.3 ps               +9.1 ps
sign-off electrical                  4 slew misses         pass, 13 of 13
===================================  ====================  ====================

The sign-off figures of ``top_route_14`` are from ``--only
electrical,slack,clocks``. The whole sign-off of that layout is recorded in
the run record of the release.
