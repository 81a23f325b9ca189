====
Runs
====

1 Table
=======

Each run of the flow that decided something is listed below, with the commit
of the sources it was made from. WNS and TNS are setup at the slow corner and
hold is the worst hold slack at the fast corner, all in ps, with ideal clocks
before the clock tree. Overflow is the global route's, and DRC the detailed
router's count. Area is the standard-cell and macro area in um2.

========  =========  =========  =========  ======  ======  ==========  =====  ==========
Run       Commit     Level      Stage      WNS     TNS     Hold        Ovfl   Area
========  =========  =========  =========  ======  ======  ==========  =====  ==========
001       fb08be2    tse_slice  placed     +169.8  0       -11.3       --     3,331
002       5f2fa29    tse_top    placed     +28.6   0       -3.5        --     44,606
002       5f2fa29    tse_top    glob. rt.  -46.8   -317.7  -3.5        0      44,606
003       5f2fa29    tse_slice  routed     +182.7  0       +9.6        0      3,331
========  =========  =========  =========  ======  ======  ==========  =====  ==========

The top's area includes the eight slices at the area of their views.
DRC counts stand in the run records.

2 Records
=========

* ``001_slice_first_placement.rst``: the slice's first placement and its
  utilization miss.
* ``002_top_first_placement.rst``: the top's first placement on the routed
  slice's views, and its spine congestion.
* ``003_slice_routed.rst``: the slice routed, with sign-off's timing checks.
