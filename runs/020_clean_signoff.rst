===========================================
Run 020: make signoff from a clean checkout
===========================================

1 Build
=======

``make signoff`` ran from a fresh clone of commit ce580e2 with an empty build
folder and an empty home folder, at 4 threads for the layout stages, while
CI and other runs also loaded the machine. Both levels were built to GDS and
views first. The stage times are listed below, in seconds.

=========  =====  =====  =====  ====  ============  =====  =====  ===  =====
Level      Synth  Floor  Place  Tree  Global route  Route  Final  GDS  Views
=========  =====  =====  =====  ====  ============  =====  =====  ===  =====
tse_slice  4      3      22     21    15            20     8      13   29
tse_top    68     26     398    235   386           1,080  54     76   118
=========  =====  =====  =====  ====  ============  =====  =====  ===  =====

The top routed with no violation at +32.7 ps of setup and +5.6 ps of hold
(flow's final report), after -9.3 ps at global route with no gcell edge short
of tracks. The floorplan check passed on both levels::

    PASS     utilization  56.6% of the core, target 54% within 3 points
    PASS     utilization  spine 60.9%, east strip 63.0%, target 55% within 15 points
    PASS     vt_mix       SLVT 13939 of 144507 cells (9.6%), at most 25%

2 Slice sign-off
================

The slice's whole run gave ``SIGNOFF FAIL`` with 27 checks passed. Its main
figures are below.

=======================  ==============================================
Figure                   Value
=======================  ==============================================
Setup and hold           +170.9 ps at SS, +9.1 ps at FF, both modes
Static drop              0.30% (estimate)
Power on the workload    68.4 mW at TT, 64.1 mW of it the eight SRAMs
                         (estimate)
Coverage                 99.6% of lines, 97.5% of branches
Gate simulation          24 of 24 items
DRC                      0 markers outside the rules that stock blocks
                         break (24,366 there)
Die and cells            7,576.9 um2, 8,269 synthesized cells
=======================  ==============================================

Two checks failed::

    FAIL  mutants      1 of 2 items passed, 2458 s
    FAIL  record       13 of 19 items passed, 0 s
            fail die_area_um2: 7576.9, recorded as 10470 (within 209)
            fail synth_cells: 8269, recorded as 6701 (within 134)

The mutant check caught 24 of 30 (80%), as in CI at the same commit. The
per-channel switch drew new mutants, two of them in the slice's switch rule
for an unallocated pending entry, which the bench did not reach. The record
check compared the run with the figures recorded for the slice of run 015,
before the new floorplan and the switch by channel. The figures were
recorded again from this build (``--only bench,size,placement,routing,power,
slack --record``, which passed all six checks) into ``runs/signoff.csv``.

3 Top and own checks
====================

The Makefile at ce580e2 stopped at the slice's failure (5,081 s after the
start), so the top's whole run and the own checks were started by hand on
the same build at 17:37. The Makefile now runs every step and fails at the
end with the list (commit d0fa4ce). The top's checks that had ended by 19:45
are listed below.

==============  ============================================================
Check           Result
==============  ============================================================
design, size,   PASS
structure,
bench,
coverage,
placement,
equiv, rtl,
grid
gatesim         PASS, 24 of 24 items, in 3,678 s
crossings       PASS
drc, lvs        PASS
power           PASS
mutants         FAIL, 24 of 30 caught, as in CI at the same commit (the
                later checks of commit d2041ea catch 25, and the item is on
                the pending list)
slack           PASS, setup +44.6 ps (func, SS), hold +4.9 ps (FF)
electrical,     PASS
macros,
parasitics,
corners
ir              FAIL, 5.97% VDD at u_slice2 and 5.68% VSS at u_slice5
                against 2.5% (estimate)
==============  ============================================================

The static drop failed on the top for the first time. Run 014 read 1.08%
and 0.61% on the earlier slice and die. The worst points lie inside the
slices, so the joins between the top's M7 straps and the new slice's M6
supply pins, and the smaller die's bump pattern, are the first places to
look. It was not diagnosed in this run.

4 Not done
==========

The top's timing audit, levels and record checks, and the own checks after
it (scan shift, four-state, netlist latency and
flat timing) had not ended when this record was written.
