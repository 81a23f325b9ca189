===============================
Barreleye-TSE release notes 1.2
===============================

1 Release
=========

Release 1.2 of Barreleye-TSE is the latest commit of the main branch. ``make
signoff`` built and judged commit bc28bdf from a fresh clone with an empty
build folder in run 027; the top's run was made on commit e0ea089, which
changes only the pending list and ``runs/signoff.csv``. The commits after it
change documents and run records alone. Release 1.2 differs from 1.1 in the
top's functional-mode constraint on ``scan_out`` (none once the chains are
stitched, the 800 ps bound before), which no layout step reads, and in the
recorded audit figures; the layout files are those of release 1.1.

The design is not signed off. The slice ``tse_slice`` is signed off, and the
top ``tse_top`` has one item open: the mutants.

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

=========  ===================  =============================================
Level      Verdict              Run
=========  ===================  =============================================
tse_slice  ``SIGNOFF PASS``     Run 027, whole run, 29 checks passed
tse_top    ``SIGNOFF OPEN``     Run 027, whole run, 29 checks passed; open:
                                mutants
=========  ===================  =============================================

Every own check passed on the final netlists and layouts of run 027: scan
through every chain, X-propagation, the netlist latency check (read 5
cycles, deskew range 262 ns) and flat timing of the whole block (setup
+24.9 ps, hold +6.0 ps, clock skew 95.3 ps against 100 ps).

4 Open items
============

Each stands in ``signoff/pending`` with its full reason.

========================  ======================================================
Item                      Figure and cause
========================  ======================================================
``tse_top:mutants``       25 of 30 mutants caught (83.3%, at least 85%) and 14
                          of 20 in control, after three rounds of better tests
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
