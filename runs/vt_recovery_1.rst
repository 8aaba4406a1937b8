Both levels: Vt recovery on the routed databases
================================================

The new stage (``flow/vt_recovery.tcl``) runs between the timing ECO and
finish. It moves LVT and SLVT cells to RVT in batches of the most setup
slack first, re-extracts and times both modes at both corners after every
batch, and puts back the batch cells on any path that fell under its
margin (setup 5 ps at the tile and 10 ps at the top, hold 10 ps, or the
input's own slack where lower). SLVT cells that RVT refused are then tried
at LVT. Clock cells, the frozen port-to-port paths, the tile's port paths
and the top's scan port paths keep their threshold. The figures are from
the layouts of commit 8011892 (``tile_route_2`` and ``top_route_12``), the
stage's log lines and ``make check-vt``.

A first trial on copies of the earlier signed-off layouts moved the top's
scan input inverters too, and sign-off then failed one path that the flow
read at +16.7 ps::

    fail setup/func/SS: -0.002729 ns ... scan_in[7] to tiles[7].u_tile/scan_in

So the top's scan port paths keep their cells (``vt_kept_ports``).

The stage on the final layouts::

    tile: 1457 of 2734 cells to RVT (from each threshold: L 1457), 906 refused, 59 timing checks
    top:  9506 of 16140 cells to RVT (from each threshold: SL 2953 L 6553), 4872 refused, 135 timing checks
    top:  741 of 1951 cells to LVT (from each threshold: SL 741), 572 refused, 51 timing checks
    top:  router violations: 0 before, 0 after

==================================  =====================  =====================
figure                              stsr_tile              stsr_top
==================================  =====================  =====================
cells (R / L / SL %) before         69.4 / 30.6 / 0.0      66.2 / 23.9 / 9.9
cells (R / L / SL %) after          85.2 / 14.8 / 0.0      85.2 / 12.3 / 2.5
leakage at TT before, after         5.36, 3.70 uW          77.3, 37.6 uW
leakage at FF before, after         3.04, 2.16 uW          47.5, 22.9 uW
flow setup, func, SS                +9.5 to +5.0 ps        +33.4 to +10.0 ps
flow hold, func, FF                 +9.7 to +9.7 ps        +12.1 to +12.1 ps
==================================  =====================  =====================

For the whole block (16 tiles and the top's own cells, SRAMs left out)
leakage falls from 163.1 to 96.7 uW at TT and from 96.1 to 57.4 uW at FF.
The report takes every state of a cell's conditional leakage as equally
likely, so its figures differ from the timer's, which weights states by
signal probability. The sign-off figures after the stage are in
``runs/signoff_2.rst``.

Not checked here: leakage of the SRAMs, which the stage does not touch,
and leakage at SS.
