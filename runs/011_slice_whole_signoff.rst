======================================
Run 011: whole sign-off run of slice
======================================

1 Result
========

The slice was rebuilt to GDS with the grid of run 010 and the design checks
that start at the first reset (``make DESIGN=tse_slice gds views``, 4
threads, commit 917de3e for the grid, RTL of commit 873fd6c), and the whole
sign-off command was run on it (``signoff run signoff/tse_slice.toml -j 4
--record``). The session ended before the run's gate-level simulation and
mutant check had finished, so the run gave no verdict and wrote no record.
The checks that had finished are listed below.

==============  ======================================================
Check           Result
==============  ======================================================
size            PASS, 6,695 of the 44,000 cells planned
structure       PASS, 24 unread register-bus inputs listed
design, bench   PASS, the twelve runs take 44 s together
equiv, rtl      PASS, compared with ``scan_en`` at 0
crossings       PASS
placement       PASS
grid, routing   PASS
lvs             PASS, the SRAMs as black boxes
drc             PASS, 13,777 markers in rules that stock blocks break
corners         PASS
slack           PASS, SRAM paths estimated on the typical-only view
clocks          PASS
electrical      PASS
sdc             PASS
exceptions      PASS
power           PASS (estimate: SRAM power from Liberty and 2.5 mW)
ir              PASS (estimate)
coverage        PASS
==============  ======================================================

2 Open
======

The earlier whole run on the layout of run 003 failed gatesim on the design's
own assertions, which fired on the random start state. Since commit 873fd6c
the checks wait for the first reset, and a gate-level run of the slice from
three random starts and from all ones passed 22 of 22 items. The mutant check
stands at 23 of 30 in CI and is on the pending list. The record of this run's
figures (``runs/signoff.csv``) is still to be written by a whole run that
finishes.
