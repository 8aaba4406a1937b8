Hand-off SDCs of the top: port budgets as numbers
=================================================

The block's SDCs take every port budget from ``at_mean_arrival``, which the
sign-off command installs, so no chip timer can read them. ``make handoff``
now writes a plain SDC for each mode and corner with the reference pin's
clock arrival added into the port delays, and ``make trial-sdc`` holds each
one to the block's own constraints on the same layout. Every figure here is
from the layout of commit ``8011892`` (the 1.0 build), with ``THREADS=4``.

How OpenSTA uses the reference pin
----------------------------------

A first session on the flat SS design with the functional SDC showed which
arrival at the reference pin (``tiles[1].u_tile/row_pixels[23]$_DFF_P_/CLK``,
492.727 ps late and 430.097 ps early) each delay takes. An input ``-max``
delay starts from the late arrival and a ``-min`` delay from the early one::

      2.601  492.727 ^ tiles[1].u_tile/row_pixels[23]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
    400.000  892.727 v input external delay
      1.836  430.097 ^ tiles[1].u_tile/row_pixels[23]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
      0.000  430.097 ^ input external delay

Output delays do the same, late for ``-max`` and early for ``-min``, and
the reconvergence line stays at zero, so no pessimism removal depends on
the reference pin::

      2.601 1433.727 ^ tiles[1].u_tile/row_pixels[23]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
    -28.000 1405.727   clock uncertainty
      0.000 1405.727   clock reconvergence pessimism
   -470.000  935.727   output external delay

The writer therefore adds the late arrival to a ``-max`` input budget and
the early one to a ``-min`` budget, and subtracts them from output budgets.
The reset's ``set_max_delay -ignore_clock_latency`` keeps the reference
arrival in its launch, so the reset inputs take the same rule.

What the trial turned up
------------------------

The first full trial failed in shift mode on five ports only::

    sdc trial shift ff: reg_wdata[27] setup is none under the flow's SDC and -4552.170 under the hand-off SDC

``reg_wdata[27:31]`` drive nothing. OpenSTA gives such a port's vertex a
slack of minus its input delay when the delay has no reference pin, and
none when it has one. On a small test netlist ``worst_slack`` left such a
port out, so this is no path of the block. The trial now writes these ports
as unconnected in both sessions.

The same trial found no path from ``scan_in[17:18]`` or to
``scan_out[16:17]`` in shift mode, under both SDCs alike. A session on the
shift FF design showed why for ``scan_in[17]``::

    u_gradient.u_sum_gate.u_icg/GCLK clocks clk sim X arrival -INF
    u_gradient.u_sum_gate.u_icg/CLK clocks clk sim X arrival 214.495270
    u_gradient.u_sum_gate.u_icg/SE clocks  sim 1 arrival -INF

Its path ends at ``u_gradient.pair[4].b_front[5]``, behind this gate, and
is unconstrained. In shift mode ``test_mode`` holds the gate's test enable
at 1, and OpenSTA passes no clock edge through a clock gate whose enable is
held at 1, so neither session times these chain ends. Sign-off times them:
its shift-mode report of the release 1.1 layout (``--only
electrical,slack,clocks``) gives the path from ``scan_in[17]`` 5.2 ns of
setup slack and 58.6 ps of hold at SS.

Results
-------

The four SDCs were written in 80 to 132 s a session and came out byte for
byte the same when written again. ``make trial-sdc`` took 783 s, and
905 s when run again after the last change to the comparison's messages,
with the same figures:

=====  ======  ==============  =============  ================  ===========
mode   corner  setup compared  hold compared  worst difference  constraints
=====  ======  ==============  =============  ================  ===========
func   SS      299             297            0.005 ps          930, same
func   FF      299             297            0.002 ps          930, same
shift  SS      159             159            0.006 ps          928, same
shift  FF      159             159            0.003 ps          928, same
=====  ======  ==============  =============  ================  ===========

``make trial-sdc-refuses`` took 256 s and saw the trial fail on the moved
budget and on a missing SDC::

    sdc trial func SS: 141 slacks differ by more than 0.01 ps, setup at pw_addr[*] pw_bank pw_data[*] pw_frame[*] pw_ready pw_valid
    sdc trial func SS: pw_addr[0] setup slack differs by -50.002 ps (flow 189.889, hand-off 139.887)
    sdc trial: cannot run: SDC 'build/handoff_trials/sdc/missing.sdc' does not exist

Release 1.1 layout
------------------

On the layout of commit ``ba3e982`` (fixed west pins, spare cells) the SDCs
were written again at 8 threads and the trial passed every mode and
corner. The reference pins moved with the placement, and with them the
arrivals: ``clk`` at SS 420.62 ps late and 366.26 ps early (492.73 and
430.10 before), ``clk_reg`` 105.96 and 90.84 ps.

=====  ======  ==============  =============  ======================================
mode   corner  setup compared  hold compared  worst difference
=====  ======  ==============  =============  ======================================
func   SS      299             297            0.004 ps (``reg_ack`` hold)
func   FF      299             297            0.005 ps (``reg_rdata[12]`` setup)
shift  SS      158             158            0.004 ps (``px_ready`` setup)
shift  FF      158             158            0.005 ps (``px_data[21]`` setup)
=====  ======  ==============  =============  ======================================

Both sessions read the same 930 constraints in func and 928 in shift, 604
of them port delays. Shift mode now has one port fewer with a path than on
the 1.0 layout, in both sessions alike. The refusal failed as before::

    sdc trial func SS: 141 slacks differ by more than 0.01 ps, setup at pw_addr[*] pw_bank pw_data[*] pw_frame[*] pw_ready pw_valid
    sdc trial func SS: pw_addr[0] setup slack differs by -49.999 ps (flow 195.239, hand-off 145.240)
    sdc trial: cannot run: SDC 'build/handoff_trials/sdc/missing.sdc' does not exist

Not run or not checked: any timer other than OpenSTA, timing with the
tile's views, and the TT corner. The full sign-off of the release checks
the committed SDCs against the built ones (``[[rebuilt]]``). In the 1.0
build folder the tile's ``11_eco.odb`` looked older than its stamps by a
fraction of a second, because the ECO stage copies its input when no round
runs and the copy kept the input's time, so make was run there with ``-o
build/stsr_tile/11_eco.odb``. The ECO stage now gives the copy the current
time.
