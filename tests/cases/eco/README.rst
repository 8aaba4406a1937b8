ECO change check cases
======================

``before.def`` and ``after.def`` are written by hand for
``make check-eco-changes-refuses``. Between them ``u_b`` is removed,
``u_a`` is moved, the spare flop ``spare_0_1`` takes the name
``u_frame_done`` at the same master and place, and net ``n1`` loses its M3
wire for one on M6. The check must fail on the removed, the moved and the
renamed cell, on two changed nets where one is allowed, and on the M6 wire.
