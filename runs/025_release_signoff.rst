=====================================================
Run 025: make signoff of commit a7bd191, release 1.0
=====================================================

1 Build
=======

``make signoff`` ran on a fresh clone of commit a7bd191 with an empty build
folder, at 4 threads for the layouts and 11 jobs for each sign-off run, from
13:30 to 16:27 (2 h 57 min), on a machine that ran the layout stages about
twice as fast as the one of run 024. Stage times in seconds:

=========  =====  =====  =====  ====  ============  =====  ===  =====  ===  =====
Level      Synth  Floor  Place  Tree  Global route  Route  ECO  Final  GDS  Views
=========  =====  =====  =====  ====  ============  =====  ===  =====  ===  =====
tse_slice  2      1      6      4     4             5      n/a  2      4    6
tse_top    23     9      97     76    153           386    13   22     40    65
=========  =====  =====  =====  ====  ============  =====  ===  =====  ===  =====

The top's final DEF and netlist are byte for byte those of runs 023 and 024.
The floorplan target checks of both levels passed with the figures of run
024.

2 Verdicts
==========

The two whole runs ended as below.

=========  ====================================================  ==============
Level      Last line                                             Time
=========  ====================================================  ==============
tse_slice  ``SIGNOFF PASS tse_slice: 29 passed; not applicable:  13:31 to 13:49
           frozen, antenna, rebuilt, levels, faults``
tse_top    ``SIGNOFF OPEN tse_top (not signed off): 25 passed;   13:50 to 16:27
           open: mutants, clocks, sdc, constrained, exceptions;
           not applicable: frozen, antenna, rebuilt, faults``
=========  ====================================================  ==============

Every item that failed at the top is on the pending list. This is the first
whole run of the top with a verdict since the layout of run 023, and its
levels, goals and record checks passed (16 of 16 figures within 2% of the
record). The slice's figures are those of runs 022 to 024. The top's, from
its report:

==========================  =========================================
Figure                      Value
==========================  =========================================
Setup, slow corner          +43.1 ps (``won_1[1]`` to ``lag_rounds[16]``
                            in the read scheduler)
Hold, fast corner           +5.9 ps
Static drop                 1.81% on VDD at ``u_slice2``, 1.62% on VSS
                            at ``u_slice5`` (estimate)
Power on the workload       600.6 mW (estimate)
Cells                       127,930 without buffers and ties
Wire                        1,710,750 um, no open, short or rule marker
                            over 181,424 signal nets
Lines and branches          98.3% and 97.2%
Mutants                     25 of 30, control 14 of 20
==========================  =========================================

The top's checks ended at these times after its start: size 52 s, bench
161 s, equivalence 403 s, RTL 2,312 s, gate simulation 2,936 s, electrical,
slack and corners 3,751 s, LVS 3,876 s, power 3,920 s, grid 4,041 s, DRC
4,223 s, mutants 4,424 s, the timing audit 7,667 s, drop 7,980 s and routing
9,409 s. The drop and routing checks waited for the audit's time-out before
they started.

3 Own checks
============

All five passed beside the top's run, with the figures of run 024: scan
(slice 4 chains, top 8 chains of 6,906 or 6,907 flops), X-propagation, the
netlist latency check (read 5 cycles, deskew range 262 ns, delivery 13
cycles) and flat timing of the whole block (clk_core insertion 313.9 to
428.3 ps, clk_cfg 374.8 to 431.9 ps, skew 62.5 ps slow and 44.1 ps fast,
setup +30.2 ps, hold +5.8 ps).

4 Timing audit
==============

The whole run's audits of both modes started at 14:54 and read their
constraints by 15:04. The default time-outs ended both at 15:54 ("openroad
had not finished after 60 minutes"), and clocks, sdc, constrained and
exceptions stayed open under their pending rows. The functional-mode audit
had by then traced all 2,234 of its ports before the exceptions and 1,155
after them, 3,389 of 4,526 searches.

The same four checks were run alone (``--only``, ``-j 2``, own output
folder) on a copy of this build, with ``patience = 12`` in a configuration
that included the top's (the file of commit bb609e4, since removed). The functional-mode audit ran
from 14:30 to 16:15 (105 minutes) and the shift-mode audit from 16:15 to
17:50 (95 minutes), one after the other. All four checks passed::

    PASS  exceptions   3 of 3 items passed, 14498 s
    PASS  clocks       13 of 13 items passed, 14500 s
    PASS  sdc          21 of 21 items passed, 14502 s
    PASS  constrained  19 of 19 items passed, 14506 s
          note: timed by set_max_delay alone, with no port budget:
                cfg_irq, rst_cfg_n, rst_core_n
    figures: timed_endpoints=1.6254e+05 exceptions=9
             excepted_endpoints=24273 max_delays_ns=11.8

The cause of the length stays in the command, which searches once a port,
so the rows keep their ``tool:`` reason. The top's configuration now gives
eight times the time-outs (160 minutes), which covers both audits side by
side, and makes ``make signoff`` about 3 h 40 min on this machine by the
times above (commit 30129aa). No whole run has used it yet, so the rows stay
until one passes them.

5 Release run of the slice
==========================

``signoff run signoff/tse_slice.toml --release``, with its own output folder,
ran on the same build from 16:36 to 16:56, alone but for the audit of
section 4. It gave ``SIGNOFF PASS tse_slice: 29 passed`` with the release
bars applied (``release`` true in its report) and the same figures as the
whole run. No release run was made of the top, because its release bars
allow no open item.
