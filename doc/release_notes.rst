===============================
Barreleye-TSE release notes 1.0
===============================

1 Release
=========

Release 1.0 of Barreleye-TSE is commit a7bd191 of the main branch. It is the
commit that ``make signoff`` built and judged from a fresh clone with an
empty build folder in run 025. The commits after it change documents, run
records and the sign-off configuration, and no input of the build, so each
of them builds the same design.

The design is not signed off. The slice ``tse_slice`` is signed off, and the
top ``tse_top`` has five open items, four of them a fault of the sign-off
command.

2 Contents
==========

The release holds the sources below. Every view for chip integration is
built from them on a clean checkout, and none is committed.

====================  =========================================================
Folder                Content
====================  =========================================================
``rtl``               SystemVerilog of both levels and the SRAM wrapper
``constraints``       Constraints of both levels, modes ``func`` and ``shift``
``flow``              Floorplan, placement, clock tree, routing, repair, view
                      and check scripts, with the settings of each level
``tools``             Make include and scripts of the synthesis, layout,
                      simulation and equivalence tools, with their versions
``tb``, ``tests``     Testbench and its directed cases
``model``             Protocol and capacity models
``signoff``           Sign-off configurations, the locked limits and the
                      pending list
``doc``, ``runs``     Documents and the records of the runs
====================  =========================================================

The views, with the make target and basis of each, are listed in
Barreleye-TSE integration notes, section 8.

3 Sign-off verdicts
===================

The verdicts of run 025 are given below.

=========  ===================  =============================================
Level      Verdict              Run
=========  ===================  =============================================
tse_slice  ``SIGNOFF PASS``     Whole run, 29 checks passed, and the release
                                run (``--release``) on the same build
tse_top    ``SIGNOFF OPEN``     Whole run, 25 checks passed and 5 open, each
                                on the pending list. No release run, because
                                the release bars allow no open item
=========  ===================  =============================================

Every own check passed on the final netlists and layouts: scan,
X-propagation, the netlist latency check (read 5 cycles against at most 8,
deskew range 262 ns against at least 250 ns) and flat timing of the whole
block (setup +30.2 ps, hold +5.8 ps, clock skew 62.5 ps).

4 Open items
============

The items open at release are listed below. Each stands in
``signoff/pending`` with its full reason.

========================  ======================================================
Item                      Figure and cause
========================  ======================================================
``tse_top:clocks``,       Not judged by the whole run, whose timing audit ended
``tse_top:sdc``,          at the default time-outs after an hour, 3,389 of
``tse_top:constrained``,  4,526 searches into the functional mode. The command
``tse_top:exceptions``    traces each of the top's 2,263 ports with a search of
                          its own. Run alone with twelve times the time-outs on
                          the same build, the audits took 105 and 95 minutes
                          and all four checks passed
``tse_top:mutants``       25 of 30 mutants caught (83.3%, at least 85%) and 14
                          of 20 in control, after three rounds of better tests.
                          The survivors are the resequencer's decided mark and
                          the demapper's select reset (neither visible at a
                          port), the frame search row while hunting, the upper
                          half of ``REALIGN_COUNT``, and one slot compare of
                          lane 2's overrun check, whose alarm would come one
                          write late
========================  ======================================================

5 Known limitations
===================

* The SRAM ``fakeregfile_128x64`` has a typical-only timing view and no
  layout. Timing, power and drop figures that rest on it are estimates, and
  its 64 placements in the GDS are empty cells that the chip's assembly must
  fill.
* The drop and power checks count each SRAM at the 5.4 mW of its timing view
  plus the 2.5 mW of the limits, where the requirements assume 2.5 mW a
  macro.
