=========================================================
Run 026: three RTL defects, gated scan outputs, sign-off
=========================================================

1 Changes
=========

Three defects of the top's RTL were mended, each with a check in the
top-level testbench that failed before the mend and passes after it:

* a ``PMAP`` write now ends a running commit check, or one that waits for a
  strobe, without a verdict (owner map, commit f7b0431);
* a restart of alignment now drops the reported Cm of both parities, so the
  first multiframe after it uses ``CH_CM_INIT`` (Cm table, commit 8d0e47c);
* a restart that cuts the map scan now asks for the scan again, so the Cm
  slots and the ramp fields follow the active map (resize controller,
  commit 94a3d61).

The sign-off bench check on the old RTL of those three files, with the new
testbench, failed on the three runs that hold the new checks::

    fail run/test=resize_stagger: ... MAP_STATUS 00000009 after the switch of B
         and channel 2: a commit ended by a PMAP write gives neither
         pending_ready nor error until the next commit
    fail run/test=registers: ... MAP_STATUS 00000002 after a commit of a lane
         of 21 slots and a PMAP write 20 cycles later
    fail run/test=crc_errors: BENCH FAIL: 123097 errors in run crc_errors

The own checks were moved to the delivered files: the scan shift runs on the
final netlists of both levels, the four-state check on the RTL and the final
netlists, and the floorplan target check takes the SLVT share, the chains,
the cell count and the utilization figure from the final DEF. On the final
netlist of the top, built from the sources of commit d605dbc, six of the
eight ``scan_out`` bits stayed unknown after reset, because the top's chains
end on enable flops without reset. The scan stitch now drives each
``scan_out`` through an AND gate with ``test_mode`` (commit 9198ad0), so the
ports read low in functional mode as the RTL ties them. The views read-back
of both levels became the target ``views-check``, and ``make signoff`` runs it
with the other own checks.

2 Trial builds
==============

Both levels were built at 4 threads in the working tree before the release
run. The flow's own final figures of the top are below.

==========================================  ==========  ==========  =====
Build                                       Setup       Hold        DRC
==========================================  ==========  ==========  =====
RTL mended, scan outputs not gated          +26.3 ps    +6.4 ps     0
RTL mended, scan outputs gated (9198ad0)    +24.9 ps    +6.0 ps     0
==========================================  ==========  ==========  =====

On the second build the record figures were taken by a run of the bench,
size, placement, routing, power and slack checks alone (``--only``,
``--record``, -j 11, 57 minutes). All passed, and every figure lay within 2%
of ``runs/signoff.csv`` but the power, which such a run counts without the
slices (53.5 mW, against 600.6 mW for the whole block in a whole run). The
record was therefore left as it stood. The routing check took 3,446 s alone,
most of it on two tiles whose markers it checked again in smaller tiles.

CI (``.ci/run`` on a clean clone of commit 04a5cfc, empty home folder)
passed in 1,745 s beside that run.

3 Build
=======

``make signoff`` ran on a fresh clone of commit 2152803 with an empty build
folder, at 4 threads for the layouts and 11 jobs for each sign-off run, from
08:38. The commits after 04a5cfc change documents, records and the views
read-back alone, so the build inputs are those of the trial builds. A first
attempt of this run, on commit 04a5cfc, was lost with its build folder when
the machine was shut down during the top's run; nothing of it is used here.
Stage times in seconds:

=========  =====  =====  =====  ====  ============  =====  ===  =====  ===  =====
Level      Synth  Floor  Place  Tree  Global route  Route  ECO  Final  GDS  Views
=========  =====  =====  =====  ====  ============  =====  ===  =====  ===  =====
tse_slice  1      1      4      5     3             4      n/a  2      4    5
tse_top    19     8      87     59    64            262    36   16     24   42
=========  =====  =====  =====  ====  ============  =====  ===  =====  ===  =====

The files are those of the second trial build, byte for byte: the top's
``6_final.def`` ``a59fc8e3``, ``6_final.v`` ``aa90889a`` and
``6_final.spef`` ``18a4b089``, and the slice's ``6_final.v`` ``0a77e051``
(that of run 025) and ``6_final.def`` ``274e5ed2``.

The floorplan target checks of both levels passed. The figures that change
after placement were taken from the final DEF:

=========  ==========================  ==========================  =============
Level      SLVT share, final (placed)  Cells, final (placed)       Utilization,
                                                                   final (placed)
=========  ==========================  ==========================  =============
tse_slice  2.2%, 250 of 11,336 (1.7%)  11,336 (9,510)              59.2% (56.6%)
tse_top    8.2%, 14,647 of 179,600     179,600 (145,330)           spine 68.6%
           (9.4%)                                                  (61.3%), east
                                                                   strip 68.5%
                                                                   (63.7%)
=========  ==========================  ==========================  =============

The utilization window of the floorplan (slice 54% within 3 points, top 55%
within 15) is judged on the placed DEF, because it is a target of the
floorplan; the final figure counts the clock tree and the hold buffers, and
is given beside it. The cell counts leave out taps and fill.

4 Verdicts
==========

=========  ====================================================  ==============
Level      Last line                                             Time
=========  ====================================================  ==============
tse_slice  ``SIGNOFF PASS tse_slice: 29 passed; not applicable:  08:38 to 08:55
           frozen, antenna, rebuilt, levels, faults``
tse_top    ``SIGNOFF FAIL tse_top (not signed off): 27 passed;   08:56 to 11:25
           failed: record; open: mutants, exceptions; not
           applicable: frozen, antenna, rebuilt, faults``
=========  ====================================================  ==============

This is the first whole run of the top whose timing audit finished, with the
eight-fold time-outs: clocks (13 items), sdc (21) and constrained (19)
passed, and their pending rows were removed. The exceptions check failed one
item: the functional-mode bound to ``scan_out`` (top constraints, line 162)
matched no path, because the AND gate with ``test_mode`` that commit 9198ad0
put before each ``scan_out`` holds the port low in that mode. Commit 6e26e88
gives the port the flow's output delay there instead. The record check failed
because the audit's four figures (``timed_endpoints`` 162,530,
``exceptions`` 9, ``excepted_endpoints`` 24,263, ``max_delays_ns`` 11.8) were
not yet in ``runs/signoff.csv``; the other 12 figures lay within 2%. A run of
the four audit checks with ``--record`` on the same build and commit 6e26e88
was started at 14:24 and had not ended when this record was written, so both
items stay on the pending list.

The top's figures from its report:

==========================  =========================================
Figure                      Value
==========================  =========================================
Setup, slow corner          +42.1 ps (``u_resize.map_mask[1]`` to
                            ``pending_in_mask[129]`` in the owner map)
Hold, fast corner           +5.8 ps
Static drop                 1.81% on VDD at ``u_slice2``, 1.62% on VSS
                            at ``u_slice5`` (estimate)
Power on the workload       600.6 mW (estimate)
Cells                       129,462 without buffers and ties
Wire                        1,716,884 um, no open, short or rule marker
Lines and branches          98.5% and 97.6%
Mutants                     25 of 30, control 14 of 20
==========================  =========================================

5 Own checks
============

The own checks ran side by side with the top's run, each on the final
netlists or layouts, and all seven passed (status 0):

======  ==========================================  ===================================================
Step    Target                                      Result
======  ==========================================  ===================================================
own_1   ``make DESIGN=tse_slice check-scan``        ``SCAN PASS: 4 chains`` (562, 563, 562, 563)
own_2   ``make DESIGN=tse_top check-scan``          ``SCAN PASS: 8 chains`` (6,906 and 6,907)
own_3   ``make check-xprop``                        ``XPROP PASS`` on RTL and final netlists, 0 of 8
                                                    and 0 of 62 watched outputs unknown
own_4   ``make check-netlist-latency``              ``LATENCY PASS``: read 5 cycles, deskew 262 ns,
                                                    interchange 6,550.7, delivery 13, lag 1, probe 3
own_5   ``make DESIGN=tse_top check-flat``          ``FLAT TIMING PASS``: setup +24.9 ps, hold +6.0 ps
                                                    (fast), ``clk_core`` skew 95.3 ps (slow)
own_6   ``make DESIGN=tse_slice views-check``       pass, 11,344 instances, 429 signal pins
own_7   ``make DESIGN=tse_top views-check``         pass, 179,608 instances, 2,263 signal pins
======  ==========================================  ===================================================

The whole block's ``clk_core`` skew at the slow corner, 95.3 ps, lies 4.7 ps
under the limit of 100 ps; in run 025 it was 62.5 ps. The SLVT tree of the
new layout spreads the arrivals over 310.2 to 459.1 ps, and the SRAM clock
pins set both ends: among the flops alone the skew is 70.4 ps.

In the lost first attempt the top's views read-back failed, because the
paths were exported to the timer and the top's check read the slice's LEF
inside ``make signoff``. Commit c5b8024 passes them on the timer's command
line, and this run's own_7 passed.
