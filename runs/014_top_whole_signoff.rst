========================================
Run 014: top routed and signed off whole
========================================

1 Layout
========

The top was rebuilt with the two-step owner map reads (commit eb2183b), the
reset bypass of kit cells (commit 77ad674) and a clock tree of SLVT buffers
(commit fa3867f) on the slice of run 012 (``make DESIGN=tse_top gds views``,
4 threads). The stages are listed below, in ps, with setup at the slow corner
and hold at the fast one.

============  ======  =====  =====  ===================================
Stage         WNS     TNS    Hold   Notes
============  ======  =====  =====  ===================================
Clock tree    +17.6   0      +5.0   registers at 467 to 504 ps
Global route  +49.0   0      +5.6   14 gcell edges short of tracks
Routed        +42.2   0      +5.7   0 router markers
============  ======  =====  =====  ===================================

The same layout with an LVT tree (commit 77ad674) routed at +19.1 ps and
+6.9 ps, but its registers sat at 602 to 636 ps after the tree, and the flat
timing check failed on a ``clk_core`` insertion of 700.1 ps and a skew of
161.1 ps, against 595 and 100 ps.

2 Flat timing and own checks
============================

Flat timing of the whole block with every slice's SPEF passed (Barreleye-TSE
own checks, section 9.3): setup +42.2 ps, hold +5.7 ps, ``clk_core``
insertion 492.5 ps and skew 88.8 ps at the slow corner, ``clk_cfg``
insertion 504.0 ps. The scan shift through all chains, the four-state reset
check and the netlist latency check passed on the same netlists.

3 Sign-off
==========

The whole sign-off command ran on this layout (``signoff run
signoff/tse_top.toml -j 12 --record``, commit fa3867f) and gave ``SIGNOFF
FAIL`` with 22 checks passed. The results are listed below.

==============  ============================================================
Check           Result
==============  ============================================================
slack           PASS, setup +55.0 ps at SS, hold +5.6 ps at FF, both modes
electrical      PASS, worst slew 158 ps against 320
lvs, drc        PASS, 0 opens and shorts, 0 markers outside the rules that
                stock blocks break (287,223 markers there)
ir              PASS (estimate), 1.08% VDD and 0.61% VSS against 2.5%
power           PASS (estimate), 44.5 mW on the workload at TT, the slices
                counted only through their views
coverage        PASS, 98.3% of lines and 96.9% of branches
gatesim         PASS, 24 of 24 items, twelve runs on both netlists
crossings       PASS, with the reset bypass of commit 77ad674
size            OPEN, 82,668 cells against 48,000
mutants         OPEN, 25 of 30 caught (83.3%), control 85%
levels          FAIL, no run of the slice has judged its present GDS
clocks, sdc,    ERROR, the functional-mode timing audit had not finished
constrained,    after 60 minutes
exceptions
others          PASS: lock, structure, design, bench, equiv, rtl, placement,
                macros, grid, routing, corners, parasitics, goals
==============  ============================================================

The worst setup path runs from the AXI4-Lite slave into the slice register
bus, and the worst hold path is a scan input in the slave::

    slack | setup/func/SS | 0.054975 ns (at least 0), u_axi.request_write to u_regs.slice_cfg_sel[5]
    slack | hold/func/FF  | 0.005581 ns (at least 0), u_axi.s_axi_awready to u_axi.aw_addr[10]/SI

4 Open
======

The slice's GDS was written again after run 012 by the top's build, with the
same layout, so the levels check found no slice run on it; a whole run of
the slice on it was started after this one. The timing audit is given eight
times the default time-outs from commit 193e965 on. The bench that the
mutant check used here was improved after the run: a sign-off mutant run on
commit 4b60510 caught 26 of 30 (86.7%), control 85%. The top's size stays
open.
