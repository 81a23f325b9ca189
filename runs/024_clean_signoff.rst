=================================================
Run 024: make signoff of commit 734e783, alone
=================================================

1 Build
=======

``make signoff`` ran on a fresh clone of commit 734e783 with an empty build
folder, at 4 threads for the layouts and 11 jobs for each sign-off run, from
09:56, with nothing else running on the machine. Stage times in seconds:

=========  =====  =====  =====  ====  ============  =====  ===  =====  ===  =====
Level      Synth  Floor  Place  Tree  Global route  Route  ECO  Final  GDS  Views
=========  =====  =====  =====  ====  ============  =====  ===  =====  ===  =====
tse_slice  3      2      11     10    6             10     n/a  3      6    13
tse_top    47     22     172    150   297           642    25   46     57   123
=========  =====  =====  =====  ====  ============  =====  ===  =====  ===  =====

The slice took about 4 minutes and the top about 24. The top's final DEF and
netlist are byte for byte those of run 023 (the same sources at the same
thread count). The floorplan target checks of both levels passed: slice
56.6% at 1:2 with 1.7% SLVT, top spine 60.7% and east strip 63.2% with 10.6%
SLVT, channels 10.37 um.

2 Slice sign-off
================

``SIGNOFF PASS tse_slice``, 29 checks passed (not applicable: frozen,
antenna, rebuilt, levels, faults), in 1,667 s, beside the top's build. Its
figures are those of runs 022 and 023: setup +170.9 ps, hold +9.1 ps,
68.4 mW, 8,269 cells, 7,576.9 um2, 74,777 um of wire; the record check
compared 19 of 19 figures.

3 Own checks
============

All five passed beside the top's run: scan (slice 4 chains, top 8 chains),
X-propagation (4 runs), the netlist latency check on the final netlists
(read 5 cycles, deskew range 262 ns) and flat timing of the whole block:

======  ===========================  ===========================  =====  ======  ======
Corner  clk_core insertion (ps)      clk_cfg insertion (ps)       Skew   Setup   Hold
======  ===========================  ===========================  =====  ======  ======
slow    313.93 to 428.27             374.79 to 431.88             62.45  +30.18  n/a
fast    211.27 to 290.27             246.13 to 284.21             44.10  n/a     +5.84
======  ===========================  ===========================  =====  ======  ======

(The slow corner's hold was +21.24 ps; the skew among the registers alone
was 58.50 ps at the slow corner.)

4 Top sign-off
==============

The top's whole run started at 10:25, when the slice's run had ended. These
checks ended, with the time since the run's start:

==================================  ===========  =============================
Checks                              Ended at     Result
==================================  ===========  =============================
lock, size, design, structure,      124 s and    PASS
bench, coverage, equiv, crossings   after
rtl                                 1,838 s      PASS
placement, lvs                                   PASS
gatesim                             3,429 s      PASS, 24 of 24
grid                                3,996 s      PASS
electrical                          5,237 s      PASS, 13 of 13
parasitics, slack, corners, macros               PASS, slack 36 of 36
drc                                 5,521 s      PASS, 3 of 3
power                               9,731 s      PASS, 4 of 4
mutants                                          OPEN, 25 of 30, under its
                                                 pending row
clocks, sdc, constrained,           9,348 s      OPEN, under their pending
exceptions                                       rows: "openroad had not
                                                 finished after 60 minutes"
==================================  ===========  =============================

This is the first whole run whose DRC check ended: it passed on the layout
that run 023 had judged by single checks.

The functional-mode timing audit started at 12:01 and had read its
constraints by 12:15. In its hour it traced 1,652 of the top's 2,263 ports
before the exceptions, about 1.6 s a port once the machine's other checks
had ended. At that rate both traces, before and after the exceptions, take
about 2 h 15 min beyond the reading. The shift-mode audit started at 11:53
and had written its tables by 12:12.

At 13:10 the drop check was running, and the levels, record and goals
checks had not yet reported. The machine was then restarted, which ended
the run and emptied ``/var/cache``, where the build folder stood. The top's
verdict for this commit is therefore unknown; every check that had ended
had passed, but for those on the pending list.
