Release 1.2.1: the spare flop keeps its name
============================================

Release 1.2 took the spare scan flop ``spare_1_7`` for the new
``frame_done`` register and renamed it to the patched RTL's synthesized
name, ``u_reg_file.frame_done$_DFFE_PP_``. Sign-off's frozen figures match
cells by name, so the rename counted as one cell added and one removed, and
the goals ``cells_added`` and ``cells_removed`` (both at most 0) failed.
The masks never needed the new name, and a metal-only change keeps every
instance of its base, spares included. Release 1.2.1 therefore keeps the
name ``spare_1_7`` and hands the chip a map from the register to the spare.

Change
------

``flow/eco_patch.tcl`` no longer renames the spare. It writes
``build/eco/register_map.tsv``, one row for each register that the patched
RTL adds: the RTL name, the synthesized name, the instance, its cell, clock
net, scan chain and output polarity. ``make eco-handoff`` copies it into
the hand-off as ``stsr_top.register_map.tsv``; the committed copy under
``handoff/`` has its own ``[[rebuilt]]`` entry, and the ECO's
configuration no longer lists the register's name under ``[frozen]``
``except``. The patch now takes the base scan chain report from ``make``
(``BASE_CHAINS``), not from a path built inside the script.
``scripts/eco_changes.py --check`` fails on a renamed cell as well, and
``make check-eco-changes-refuses`` expects that failure on the committed
case (``spare_0_1 -> u_frame_done``).

``make eco`` on the rebuilt 1.1 database gave::

    cells: 1594491 after, 1594491 before; added 0, removed 0, renamed 0, resized 0, moved 0
    nets: 24 changed
    special nets: 0 changed
    ECO CHANGES PASS

In 1.2 the report listed 26 changed nets, because the supply nets' pin
lists carried the renamed flop; with the name kept only the 24 signal nets
change. The final DEF equals that of 1.2 but for the spare's name and its
place in the component list. The GDS equals that of 1.2 in every cell,
shape and layer (klayout's layout comparison without properties, on
``build/eco/final/stsr_top.gds`` against the release 1.2 build); only the
instance-name properties differ. The final timing reports of the flow read
the same slack in every mode and corner, with ``spare_1_7/D`` in place of
the register's name. The models, plain SDCs, Vt report, abstract and
pin-order file came out byte-identical to those of 1.2; the compressed
GDS, netlist and SPEF of the top changed by the name only.

Sign-off
--------

A first run of the logic checks on the new layout (``signoff run
signoff/stsr_top_eco.toml --only equiv,rtl,frozen,goals``, run
``eco121_logic``)::

    PASS  equiv        6 of 6 items passed, 68 s
    PASS  frozen       14 of 14 items passed, 192 s
            note: clock_tree: frozen.except allows 1 changes
    PASS  rtl          7 of 7 items passed, 638 s

and the goals ``cells_added`` 0, ``cells_removed`` 0, ``cells_resized`` 0
and ``nets_rerouted`` 24 (at most 24) passed. Both equiv and rtl matched
``spare_1_7`` to the register by its logic, with no setting, so no
smallest case was needed and no ``tool:`` row stands.

The whole sign-off with ``--record`` on the same layout, in the project's
build at the commit of the new bench checks (run ``signoff_eco_2``, 54
minutes on a shared machine), gave::

    PASS  rebuilt      15 of 15 items passed, 1 s
    PASS  frozen       14 of 14 items passed, 381 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       1 of 1 items passed, 139 s
    SIGNOFF PASS stsr_top_eco: 32 passed; not applicable: antenna, record

Its figures are those of the 1.2 record (setup +15.6 ps at SS, hold
+9.1 ps at FF, 135.368 mW, 40,564 timed endpoints, 485,307 um of wire), so
the rows of ``stsr_top_eco`` in ``runs/signoff.csv`` came out unchanged.
A first try of that run was stopped by the machine's out-of-memory killer,
with two other sign-off runs and a release build on the same 47 GB; it
had passed 13 checks. The release run of 1.2.1 is recorded in its own
run record.

What was not checked
--------------------

* The chip's own netlist and any formal check that names the register
  were not tried with the map.
* Antenna rules, as in 1.2: the kit has none.
