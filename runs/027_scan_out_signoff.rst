====================================================================
Run 027: functional-mode scan_out constraint, audit record, sign-off
====================================================================

1 Changes
=========

Commit 6e26e88 had given ``scan_out`` the flow's 200 ps output delay in the
functional mode, after the timing audit of run 026 found the 800 ps bound
there matching no path. The CI run of commit 7a9125c then failed in the top's
early sign-off run on the synthesized netlist::

    FAIL  sdc          20 of 21 items passed, 450 s
            fail output_delay/func: scan_out[0], scan_out[1], scan_out[2] and
            5 more: no [[timing.port]] gives output_ns (the SDC has [0, 0.2] ns
            as written at SS)

The specification gives ``scan_out`` a budget only in the shift mode. Two
further forms of the constraint were tried on the build of commit 7a9125c
before one was committed:

==============================  =================================  ==========================
Functional-mode ``scan_out``    Early run, synthesized netlist     Audit, final layout
==============================  =================================  ==========================
No constraint                   constrained failed: "8 outputs     clocks, sdc, constrained
                                have no set_output_delay"          passed; exceptions failed
                                                                   only on its pending row
800 ps bound before the         lock, sdc, constrained and         the same SDC as above in
stitch, none after (bc28bdf)    exceptions passed                  the final layout; all four
                                                                   passed in run 027
==============================  =================================  ==========================

In the synthesized netlist ``scan_out`` is still the last slice's chain
output, so a path reaches it; in the stitched netlists the AND gate with
``test_mode`` holds it constant. Commit bc28bdf keeps the 800 ps bound where
the stitch's gates (``scan_out_gate_N``) are absent and sets nothing where
they are present, so the final layout is constrained as in the audit above.

The audit run on the final layout (``--only clocks,sdc,constrained,exceptions
--record``, -j 14, 16:53 to 18:39, 6,332 s, beside the release run below)
gave::

    FAIL  exceptions   3 of 4 items passed, 6325 s
            fail pending/*: nothing fails under the pending row
            tse_top:exceptions: remove the row
    PASS  clocks       13 of 13 items passed, 6326 s
    PASS  sdc          21 of 21 items passed, 6328 s
    PASS  constrained  19 of 19 items passed, 6332 s
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row
            tse_top:record: remove the row
            note: 4 figures were written to runs/signoff.csv, not compared
    figures: timed_endpoints=1.6253e+05 exceptions=8 excepted_endpoints=24263
             max_delays_ns=11.8

Both failures are the pending rows themselves. Commit e0ea089 commits the
recorded figures and removes the two rows.

2 Build
=======

``make signoff`` ran on a fresh clone of commit bc28bdf with an empty build
folder, at 4 threads for the layouts and 11 jobs for each sign-off run, from
18:00. Stage times in seconds:

=========  =====  =====  =====  ====  ============  =====  ===  =====  ===  =====
Level      Synth  Floor  Place  Tree  Global route  Route  ECO  Final  GDS  Views
=========  =====  =====  =====  ====  ============  =====  ===  =====  ===  =====
tse_slice  1      1      4      4     2             4      n/a  1      3    6
tse_top    19     8      77     54    66            362    45   20     23   57
=========  =====  =====  =====  ====  ============  =====  ===  =====  ===  =====

The files equal those of run 026 byte for byte: the top's ``6_final.def``
``a59fc8e3``, ``6_final.v`` ``aa90889a`` and ``6_final.spef`` ``18a4b089``,
and the slice's ``6_final.v`` ``0a77e051`` and ``6_final.def`` ``274e5ed2``.
The floorplan target checks of both levels passed.

The top's first run started at 18:17 with the pending list of commit bc28bdf,
whose exceptions and record rows the audit above had shown to fail by
themselves. It was stopped at 18:55, the clone was moved to commit e0ea089,
which changes only the pending list and ``runs/signoff.csv``, and the top's
run was started again on the same build at 18:56, as ``make signoff`` runs
it. The file sums that ``make signoff`` took after the build were checked
after that run.

3 Verdicts
==========

=========  ====================================================  ==============
Level      Last line                                             Time
=========  ====================================================  ==============
tse_slice  ``SIGNOFF PASS tse_slice: 29 passed; not applicable:  18:01 to 18:17
           frozen, antenna, rebuilt, levels, faults``
tse_top    ``SIGNOFF OPEN tse_top (not signed off): 29 passed;   18:56 to 21:31
           open: mutants; not applicable: frozen, antenna,
           rebuilt, faults``
=========  ====================================================  ==============

In the top's run the timing audit ended at 7,992 s: exceptions (3 items),
clocks (13), sdc (21) and constrained (19) passed. The record check passed
its 20 items, the four audit figures among them. The mutant check, on the
pending list, caught 25 of 30 (one more proved equivalent) and 14 of 20 in
control, with the survivors of run 026. The routing check ended last, at
9,284 s. The file sums taken after the build held after the run.

The top's figures from its report equal those of run 026 within the
rounding of the report: setup +42.1 ps, hold +5.8 ps, power 600.6 mW
(estimate), 129,880 synthesized cells, 1,716,900 um of wire.

4 Own checks
============

The own checks ran after the top's build, each on the final netlists or
layouts, and all seven passed (status 0), with the figures of run 026:

======  ==========================================  ===================================================
Step    Target                                      Result
======  ==========================================  ===================================================
own_1   ``make DESIGN=tse_slice check-scan``        ``SCAN PASS: 4 chains``
own_2   ``make DESIGN=tse_top check-scan``          ``SCAN PASS: 8 chains``
own_3   ``make check-xprop``                        ``XPROP PASS``
own_4   ``make check-netlist-latency``              ``LATENCY PASS``: read 5 cycles, deskew 262 ns,
                                                    interchange 6,550.7, delivery 13, lag 1
own_5   ``make DESIGN=tse_top check-flat``          ``FLAT TIMING PASS``: setup +24.9 ps, hold +6.0 ps
                                                    (fast), ``clk_core`` skew 95.3 ps (slow; 70.4
                                                    among flops)
own_6   ``make DESIGN=tse_slice views-check``       pass, 11,344 instances, 429 signal pins
own_7   ``make DESIGN=tse_top views-check``         pass, 179,608 instances, 2,263 signal pins; the
                                                    hand-off functional-mode SDC of the new
                                                    constraints gives the same slack as the own one
======  ==========================================  ===================================================
