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
========  =========  =========  =========  ======  ======  ==========  =====  ==========

No run has reached global or detailed routing yet, so the overflow and DRC
columns are empty.

2 Records
=========

* ``001_slice_first_placement.rst``: the slice's first placement and its
  utilization miss.
