=====================
Run 006: top routed
=====================

1 Result
========

The top was taken from the netlist to GDS (``make DESIGN=tse_top gds``,
4 threads, from commit dfd45af with the flow changes of runs 004 and 005, on
the views of the routed slice of run 003). The floorplan is the planned one,
the chains hold 3,461 top flops each, ``clk_cfg`` is aligned to ``clk_core``
and the hold margin before routing is 5 ps. The stage figures are listed
below, in ps, with setup at the slow corner and hold at the fast one.

================  ======  =======  ======  ======================  =====  ========
Stage             WNS     TNS      Hold    Overflow                DRC    Run time
================  ======  =======  ======  ======================  =====  ========
Placed            -82.9   -4,977   -3.5    --                      --     155 s
Clock tree        +9.8    0        +5.0    --                      --     106 s
Global route      -70.9   -157.9   +6.5    4 gcell edges short     --     113 s
Routed            +35.6   0        +6.5    --                      0      136 s
Final, extracted  +35.6   0        +6.5    --                      0      33 s
================  ======  =======  ======  ======================  =====  ========

The GDS merge with the slice's GDS took 42 s. The layout checks of the
placement stage passed, with 3,461 top flops on each of the eight chains.

The insertion of the final layout at the slow corner, late, on the extracted
wires, is listed below. The slices' own insertion is taken from the
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of their slow view
at the slew of their clock pins, so it rests on the slice's abstract and is
an estimate.

=====================================  ==================
Clock pins                             Arrival
=====================================  ==================
``clk_core``, top registers            478 to 540 ps
``clk_core``, slice clock pins         312 to 324 ps
``clk_core``, registers in the slices  460 to 517 ps
``clk_cfg``, registers                 539 to 544 ps
=====================================  ==================

Every register of ``clk_core`` in both levels is therefore clocked between
460 and 540 ps, a spread of 80 ps against the specification's limit of 100 ps
and a largest insertion of 540 ps against 595 ps. ``clk_cfg`` reaches 544 ps
against 714 ps. The tree builder's own ``report_clock_skew`` reads 268 ps,
because it counts the slice clock pins as registers.

2 Sign-off
==========

Sign-off's timing checks were run on the final DEF (``signoff run
signoff/tse_top.toml --only slack,electrical,clocks``), which times the
slices by their Liberty views as given and not flat. They gave these lines::

    PASS  electrical   13 of 13 items passed, 1919 s
            note: neither Liberty nor the SDC limits fanout
    PASS  slack        36 of 36 items passed, 1923 s
            note: timed by the project's Liberty views as given, not flat: tse_slice

Setup is +226.6 ps at the slow corner in the functional mode, on the bound of
``scan_out[3]``, and hold +7.7 ps at the fast corner. The clocks check had
not ended when this record was written, 85 minutes into the run, and is
unchecked here. Paths through the slices rest on the slice's views and its
SRAMs' typical-only view, so these figures are estimates.

3 Notes
=======

The tree holds 15 buffers at the ``clk_cfg`` port, which bring its mean
arrival from 159 to 541 ps against the 518 ps of ``clk_core``. The loop stops
at the first buffer past the target, so it overshoots by up to one buffer.
Hold repair added 5,652 buffers after the tree, 5,435 after the global route
and 685 after detailed routing, most of them on scan hops between
neighbouring flops.

The global route's repair moved the worst path to ``u_resize.sequence_state[3]``
to ``u_resize.active_entry[5]``, -70.9 ps on estimated wires, with one wire
of 181 ps across the die and a launch clock 72 ps later than the capture
clock. On extracted wires it met timing.

4 Open items
============

The global route left 4 gcell edges short of tracks, with the tightest place
at 105% near the south strip's west end, and the router 448 tracks over the
share kept back for detailed routing. The router accepted this without an
error, so the stage passed although the flow's description says that it fails
on overflow. Detailed routing then ended with no violation. The congestion of
the west strip (run 005) remains the top's weakest point.
