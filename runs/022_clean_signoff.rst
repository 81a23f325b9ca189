==============================================
Run 022: make signoff from a clean checkout
==============================================

1 Build
=======

``make signoff`` ran from a fresh clone of commit 68e1077 with an empty
build folder, at 4 threads for the layout stages and ``-j 11`` for the
sign-off runs, from 22:32. The slice was built first. Its whole run then
went side by side with the top's build, and the top's whole run side by side
with the own checks, as the Makefile now orders them. Stage times in
seconds:

=========  =====  =====  =====  ====  ============  =====  =====  ===  =====
Level      Synth  Floor  Place  Tree  Global route  Route  Final  GDS  Views
=========  =====  =====  =====  ====  ============  =====  =====  ===  =====
tse_slice  3      3      11     10    n/a           n/a    n/a    n/a  n/a
tse_top    47     23     216    166   273           1,032  44     71   150
=========  =====  =====  =====  ====  ============  =====  =====  ===  =====

(The slice's later stage times were not kept in the log.) The top's final
netlist and DEF are byte for byte those of run 021, which was built from the
same sources at the same thread count, and its flow reported +19.5 ps of
setup and +6.3 ps of hold. The floorplan checks of both levels passed.

At 01:00, while the top's run was under way, the clone was fast-forwarded
to commit aa67f00. That commit changed no input of the build or of the
sign-off configuration: it holds the top's figures of run 021 in
``runs/signoff.csv`` (written by ``--record`` on the same layout), new
reasons for two pending rows (the same items) and documents. The top's
record check read that file at the end of its run.

2 Slice sign-off
================

``SIGNOFF PASS tse_slice: 29 passed; not applicable: frozen, antenna,
rebuilt, levels, faults``, in 1,647 s. The mutant check caught 26 of 30 and
the record check compared all 19 figures with run 020's. Main figures::

    setup_slack_ns=0.17088 hold_slack_ns=0.009137 power_mw=68.397
    die_area_um2=7576.9 synth_cells=8269 wire_length_um=74777

3 Top sign-off
==============

The top's whole run started at 23:08, once the slice's run had ended. Its
checks:

==============  ============================================================
Check           Result
==============  ============================================================
lock, design,   PASS
size,
structure,
bench,
coverage,
grid, equiv,
rtl,
placement,
crossings,
macros, drc,
lvs,
parasitics,
slack,
corners, power
gatesim         PASS, 24 of 24 items, 3,776 s
mutants         OPEN, 25 of 30 caught, under its pending row
electrical      FAIL: slew at the slow corner in both modes, 3 pins over,
                worst ``load_slew31787/A`` 0.3448 ns and
                ``load_slew54249/A`` 0.3283 ns against 0.32 ns
==============  ============================================================

The slew misses are buffer inputs on nets that the repair at global route
had left within the limit, and that routed longer. The flow's own final
report shows the same four pins (up to 351 ps), but its stage gate checks no
slew, so the build went on. A slew margin of 15% for the repair at global
route (commit 1873a1b) was tried on the same placement: the repair then found
1,964 slew misses, resized 7,572 cells, still left inputs up to 447 ps, and
setup fell to -95.6 ps at global route. The build was stopped and the change
taken back (commit 51dd643). A repair of the routed layout on those three
nets, as a scripted stage, and a stage gate on slew come next.

4 Own checks
============

All five passed, side by side with the top's run:

* ``check-scan``: slice 4 chains, top 8 chains, ``SCAN PASS``.
* ``check-xprop``: ``XPROP PASS`` on the slice and the top netlist.
* ``check-netlist-latency`` on the final netlists: read latency 5 cycles
  (at most 8), deskew range 262 ns (at least 250, and the 262 ns that the
  specification derives for the 256-word depth), ``LATENCY PASS``.
* ``check-flat``: clk_core insertion 506.05 ps slow, skew 63.79 ps, clk_cfg
  insertion 502.30 ps, setup +18.05 ps, hold +6.32 ps, ``FLAT TIMING PASS``.
