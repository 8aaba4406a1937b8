Hand-off models: clock, reset and test pins against flat timing
===============================================================

The first timing trial of the hand-off models compared 592 arcs of the data
ports at each corner and left out ``clk``, ``clk_reg``, ``rst_n``,
``rst_reg_n``, ``scan_en`` and ``test_mode``. ``scripts/port_timing.tcl``
and ``scripts/port_timing_compare.py`` now read these pins too: the minimum
period, the high and low pulse widths and the insertion delay of each
clock, the setup and hold arcs of the resets, and the setup and hold of
``scan_en`` against each clock. A port that has no arc in either view is
listed by name and not counted as compared. All runs used ``THREADS=4``.

What the models hold
--------------------

Each clock pin carries a ``minimum_period``, a ``min_pulse_width`` and a
``min_clock_tree_path`` and ``max_clock_tree_path`` group. Each reset has a
``setup_rising`` and a ``hold_rising`` group against its own clock, and
``scan_en`` has both against each clock. ``test_mode`` has no timing group.
The models were written in a layout session that frees ``scan_en`` and
restores the hold check of the resets, so the trial does the same, and
gives ``scan_en`` a zero input delay against one clock at a time. The
minimum period is read with the 28 ps setup uncertainty, which a timer
checks as it stands, and the insertion delay without derates, as the model
gives it.

First run, release 1.0 layout
-----------------------------

On the layouts of ``8011892`` the trial failed at both corners::

    model timing ss: clk clk period differs by -5.0 ps, optimistic
    model timing ss: rst_n clk setup differs by -419.3 ps, optimistic
    model timing ss: rst_reg_n clk_reg setup differs by -55.7 ps, optimistic
    MODEL TIMING ss FAIL
    model timing ff: rst_n clk setup differs by -259.8 ps, optimistic
    model timing ff: rst_reg_n clk_reg setup differs by -35.0 ps, optimistic
    MODEL TIMING ff FAIL

The reset "setup" of flat timing was read under the constraints' 941 ps
bound, which ignores clock latency, so it is the path's delay plus the
first synchronizer flop's setup (219.6 ps for ``rst_n`` at SS). The
model's arc counts from the clock edge at the pin and holds the
synchronizer's clock latency, so the two are different figures. Against
the clock with the bound lifted they agreed within 0.1 ps (-199.6 against
-199.7 ps). A model can't carry the share of the bound, so the trial now
reads each reset's setup against its clock in both views, and prints the
flat share of the bound as a figure of its own (arc ``bound``) that is
listed, not compared. The integration notes give it to the chip.

The SS model's ``clk`` period of 931.0 ps covered only the top's own paths,
with the tiles as timing models, while the worst flat path lies inside a
tile, whose own model gives 936.0 ps. The view stage (``flow/views.tcl``)
now raises each clock's minimum period to the longest period check on a
pin of that clock::

    views: clk minimum period 931.02698 raised to 936.00940 by a period check inside

Only the SS model of the top changed. The FF model and the tile's views
came out the same.

Second run, release 1.1 layout
------------------------------

On the layout of ``ba3e982`` (fixed west pins, spare cells) with the
changed views, ``make trial-timing`` passed at both corners in about 28
minutes. Of
616 figures at each corner the median difference is 0.1 ps:

=======================================  ==================  ==================
figure (ps)                              SS model / flat     FF model / flat
=======================================  ==================  ==================
``clk`` minimum period                   936.0 / 936.0       519.0 / 518.9
``clk`` latest insertion, rise           417.8 / 417.9       270.2 / 270.6
``clk`` minimum low pulse                188.6 / 99.9        97.4 / 43.0
``clk_reg`` minimum period               697.0 / 696.6       350.4 / 350.1
``rst_n`` setup against ``clk``          -115.0 / -114.9     -119.1 / -119.1
``rst_n`` hold                           222.2 / 222.1       174.8 / 174.8
``rst_n`` delay under the bound          - / 233.2           - / 106.6
``rst_reg_n`` delay under the bound      - / 104.1           - / 49.7
``scan_en`` setup against ``clk``        1840.4 / 1841.1     819.7 / 819.0
``scan_en`` hold against ``clk_reg``     -292.5 / -292.6     -140.0 / -139.8
=======================================  ==================  ==================

::

    model timing ss: clk clk pulse_low differs by 88.8 ps, pessimistic (listed)
    model timing ss: pw_addr[7] pw_ready comb_min differs by -4.0 ps, pessimistic (listed)
    model timing ss: reg_req clk_reg setup differs by 4.4 ps, pessimistic (listed)
    model timing ss: rst_n clk bound is 233.2 ps in flat timing, not in the model (listed)
    model timing ss: test_mode has no arc in the model or in flat timing (not compared)
    MODEL TIMING ss PASS
    MODEL TIMING ff PASS

The four pulse widths are pessimistic by 9 to 89 ps at both corners.
``test_mode`` and the unread ``reg_wdata[27:31]`` have no arc in either
view. In a session by hand on the 1.0 layout, flat timing found 445 path
ends from ``test_mode`` once its case analysis was lifted, and the model
none.

=======================================  ==================  ==================  ==================
figure                                   first trial (1.0)   first run here      second run (1.1)
=======================================  ==================  ==================  ==================
figures compared at each corner          592                 616                 616
optimistic by more than 2 ps, SS / FF    0 / 0               3 / 2               0 / 0
pessimistic by more than 2 ps, SS / FF   4 / 4               8 / 8               6 / 5
result, SS / FF                          PASS / PASS         FAIL / FAIL         PASS / PASS
=======================================  ==================  ==================  ==================

Bad input
---------

``make trial-timing-refuses`` still refuses the first trial's hand-made
model, and now also ``tests/cases/handoff/control_model.txt``, a model at
SS with ``scan_en`` held at 0, the ``rst_n`` hold 25 ps short and the
latest ``clk`` insertion delay taken without the SRAM clock pins::

    model timing ss: clk clk latency_max_rise differs by -12.0 ps, optimistic
    model timing ss: rst_n clk hold differs by -25.0 ps, optimistic
    model timing ss: scan_en clk_reg setup differs by - ps, only in flat timing
    model timing ss: test_mode has no arc in the model or in flat timing (not compared)
    MODEL TIMING ss FAIL

Not checked
-----------

The clock figures were compared at an ideal input slew only, the pulse
widths of flat timing with the bounds between the clocks lifted (OpenSTA
reports no pulse width check while they are set), and the reset holds with
the hold check restored, which the functional constraints do not have.
Shift mode and the TT corner were not compared. The refusals of
``scripts/port_timing.tcl`` itself, for a pulse width, latency or period
report that it cannot read, were not run on a bad input, and the FF corner
has no bad-input case.
