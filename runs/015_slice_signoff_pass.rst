===========================================
Run 015: the slice signed off, SIGNOFF PASS
===========================================

1 Result
========

The whole sign-off command ran again on the slice's routed layout, whose GDS
the top's build had written again after run 012 with the same layout, with
the bench of commit 193e965 (``signoff run signoff/tse_slice.toml -j 12
--record``). It gave ``SIGNOFF PASS``: 27 checks passed and none is open. The
figures are in ``runs/signoff.csv``; the changes against run 012 are below.

==============  ==============================  ==============================
Figure          Run 012                         Run 015
==============  ==============================  ==============================
mutants         23 of 30 (76.7%), control 75%   26 of 30 (86.7%), control 80%
bench time      50 s                            57 s
power           68.49 mW (estimate)             68.47 mW (estimate)
==============  ==============================  ==============================

Setup (+183.5 ps), hold (+8.1 ps), IR drop (0.25%, estimate), coverage
(99.6% of lines, 97.4% of branches), DRC, LVS and gatesim are as in run 012.

2 Levels
========

With this run's report in place, the top's levels check was run alone on the
layout of run 014 (``--only levels``) and its item for the slice passed. The
slice's utilization target (40.8% against 54%) is the project's own item and
stays open.
