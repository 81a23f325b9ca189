=========================================
Run 012: whole sign-off run of the slice
=========================================

1 Result
========

The whole sign-off command was run on the slice of run 011 (``signoff run
signoff/tse_slice.toml -j 6 --record``, commit 50d323f, routed layout of RTL
commit 873fd6c and grid commit 917de3e). It finished with ``SIGNOFF OPEN``:
26 checks passed and the mutant check is open. The figures are in
``runs/signoff.csv``. The results are listed below.

==============  ============================================================
Check           Result
==============  ============================================================
size            PASS, 6,695 cells against the 44,000 planned
slack           PASS, setup +183.5 ps at SS, hold +8.1 ps at FF, both modes
clocks          PASS, insertion 184 ps at SS, skew 22 ps, port skew 11 ps
electrical      PASS
lvs, drc        PASS, 0 opens and shorts, 0 markers outside the 11 rules that
                stock blocks break (13,777 markers there)
ir              PASS (estimate), 0.249% VDD and 0.232% VSS against 0.5%
power           PASS (estimate), 68.5 mW on the workload at TT, 64.1 mW of
                it the SRAMs at 2.5 mW each
coverage        PASS, 99.6% of lines and 97.4% of branches
gatesim         PASS, 24 of 24 items, twelve runs on both netlists
mutants         OPEN, 23 of 30 caught (77%, at least 85), control 75%
others          PASS: structure, design, bench, equiv, rtl, crossings,
                placement, grid, routing, corners, parasitics, sdc,
                constrained, exceptions, macros
==============  ============================================================

The worst setup path is the out-of-frame counter's carry in the register
bank, and the worst hold path a scan input of the MSI registers::

    slack | setup/func/SS | 0.18353 ns (at least 0), u_regs.oof_count[0] to u_regs.oof_count[31]
    slack | hold/func/FF  | 0.008147 ns (at least 0), u_deskew.write_address[0] to u_deskew.mf_address[0]/SI

2 Open
======

The survivors of the mutant draw drive the II, TSGS and TSCC report fields,
which the top does not read, the MSI change flag, the multiframe lock's
count compare, the slice's pending map writes and its ring write enable. The
item stays on the pending list. The slice's utilization of 40.8% against 54%
is the open target of run 001. The bench of this run is that of commit
50d323f, before the runs of the second review's cases were added.
