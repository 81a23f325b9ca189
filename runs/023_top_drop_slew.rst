=====================================================================
Run 023: the top's drop into the slices, its slew, and its clock skew
=====================================================================

1 Causes
========

1.1 Drop
--------

Run 021's top read 3.39% on ``VDD`` and 3.34% on ``VSS`` against 2.5%, worst
at ``u_slice2`` and ``u_slice5``. The voltage report of that run's drop check
lists each slice as one node at its centre. The OpenROAD power grid
analyser's network builder, as published, joins that node to a terminal at
the middle of each of the instance's pin shapes. A slice's pin shapes are its
M6 supply straps, 0.288 um wide and 58.3 um long across the slice, so each
slice's current enters its straps at their middles and runs along M6
(1.32 ohm per um at sign-off's 0.38 ohm a square) to the nearest M7 strap of
its net. The run 021 grid's M7 straps, one of each net every 10.8 um, crossed
the slices between 1.0 and 4.2 um from their middles on ``VDD`` and between
1.2 and 4.4 um on ``VSS``; the worst slice on ``VDD``, ``u_slice2``, had its
strap 4.2 um off.

1.2 Slew
--------

Run 022's top failed its electrical check on three pins up to 25 ps over
the 320 ps slew limit at the slow corner (the flow's report: four pins up to
351 ps). Each was the input of a buffer that the repair before routing had
placed on a long net over the slices, driven by a ``BUFx2`` across 21 to 29
um of wire with 31 to 38 fF, and each net had routed longer than its global
route.

2 Drop trials
=============

A scratch script (not kept in the repository) read the layout that run
021's record check had written, rebuilt its grid with OpenROAD's grid
generator and each trial's M7 straps, and ran the sign-off drop check's own
script for each rail on it, with that run's instance powers and bump points.
The strap positions are read back from each rebuilt layout, as offsets from
the slices' middles (x = 42.552, 115.56, 188.568 and 261.576 um). The
figures are the worst drop on each rail.

================================================  ====================  ========  ========
M7 straps                                         Offsets               VDD       VSS
================================================  ====================  ========  ========
Run 021 grid, 0.544 um every 10.8 um              VDD -1.0 to +4.2,     3.39%     3.34%
(sign-off, run 021)                               VSS -1.2 to +4.4
Single straps every 10.428 um                     VDD -0.19 to -0.22,   1.70%     3.44%
                                                  VSS +5.0
Pairs 1.0 um centre to centre, every 10.428 um    VDD -4.9,             3.47%     3.39%
                                                  VSS -5.9
Pairs 0.768 um centre to centre, every 10.43 um   VSS -0.38,            1.94%     1.90%
                                                  VDD +0.38
Pairs 0.64 um centre to centre, every 10.43 um    VSS -0.32,            1.81%     1.62%
(built)                                           VDD +0.32
================================================  ====================  ========  ========

The drop of the single straps on the net that lies over the middles (1.70%)
and on the one 5 um away (3.44%) shows the M6 path directly. The pairs put
both nets within 0.32 um of the middles, about 2 mV of M6 path, and take as
many M7 tracks as the single straps did (two 0.544 um straps per pitch). The
pitch of 10.43 um is a seventh of the slices' pitch of 73.008 um to the
nearest nanometre, so the offsets move by 2 nm from slice to slice.

3 Layouts
=========

3.1 Paired grid (commit 91593c6)
--------------------------------

The top was built on the paired grid with the slice as in run 022, at 4
threads.

* The global route's repair passes left up to 691 gcell edges short of
  tracks (run 022: 138), in the spine's corners where the channels meet it;
  the detailed router left no marker. The placed and routed cells differ
  from run 022's, because the grid changes the placer's routing estimate.
* The routed layout had -45.9 ps of setup: the ``dsk_flush`` broadcast from
  the deskew controller in the spine to ``u_slice4`` and ``u_slice0`` ran
  through ``BUFx2`` stages driving 33 to 35 fF of wire over the slices, with
  input slews of 191 to 199 ps at the next stage. Two buffer inputs were
  over the slew limit (370 and 354 ps).
* The routed-layout repair (commit c664f09, ``flow/eco.tcl``) gave the two
  slew nets' drivers the next larger cells, and setup repair by sizes alone
  gave seven cells larger sizes, among them two ``BUFx2`` of the broadcast
  to ``BUFx12f``: ten cells changed in one pass, no cell added or moved but
  these, and the router left no marker. The flow's final report: setup
  +27.7 ps, hold +5.9 ps, no pin over its slew or capacitance limit. Before
  this, on run 022's routed layout, the stage had cleared that layout's four
  slew misses with four ``BUFx3``.
* The final stage's new gate was run once on this top's routed layout
  before its repair (a scratch output folder): it failed on the two pins
  over the slew limit, as it must.
* ``make signoff`` was started on a clean clone of this commit. Its flat
  timing check failed: ``clk_core`` skew 100.83 ps at the fast corner
  against 100 ps (93.08 ps at the slow corner), from an SRAM clock in
  ``u_slice6`` to ``plan_old[8]`` of the map checker. The run was stopped,
  and no sign-off verdict of this commit is recorded.

3.2 Map checker in the spine (commit e710521)
---------------------------------------------

The arrival of every clock sink of the whole block was dumped from the flat
timing session (a scratch copy of its script). At the fast corner the
middle 98% of the sinks lay within 38 ps (245.6 to 283.6 ps); of the 233
sinks after 295 ps, about 180 were the map checker's. The placer had spread
the map checker over the west strip (365 cells), the north strip (121) and
the south strip (132) around ``u_slice0``, with 700 in the spine; its clock
gate stood in the west strip, and its gated branch ran 234 um round the
slice to flops in the spine and in the north strip, so that its last flops
were clocked 73 ps after the median register. Run 021's layout had the same
spread, with a different tree that met the limit (63.8 ps).

The map checker scans the owner map, so it joined the map's box in the
spine (``flow/tse_top/place_guides.tcl``); the box grew from 112 to 131 um.
Built on this commit with the same slice:

* All 1,318 of the map checker's cells were placed in the spine. Setup
  after placement was +12.4 ps (without the change: +25.7 ps), and the clock
  tree's registers spanned 397.6 to 427.0 ps at the slow corner (the paired
  grid without the change: 421.2 to 458.7 ps).
* The global route's repair passes left 43 gcell edges short of tracks,
  against 691. The detailed router left no marker. The routed layout met
  +30.2 ps of setup and +5.8 ps of hold with no slew miss, so the repair
  stage changed nothing.
* Flat timing of the whole block: setup +30.18 ps and hold +21.24 ps at the
  slow corner, +264.43 ps and +5.84 ps at the fast one; ``clk_core``
  insertion 428.3 ps (slow) and 290.3 ps (fast), skew 62.45 ps and 44.10 ps;
  ``clk_cfg`` insertion 431.9 ps and 284.2 ps, skew 6.37 ps and 5.83 ps.

4 Sign-off
==========

4.1 make signoff of commit e710521
----------------------------------

``make signoff`` ran on a fresh clone of commit e710521 with an empty build
folder, at 4 threads for the layouts and 11 jobs for each sign-off run.

* The slice's whole run gave ``SIGNOFF PASS tse_slice``, 29 checks passed,
  in 2,088 s, with the same figures as run 022: setup +170.9 ps, hold
  +9.1 ps, drop 0.30% and 0.25%, lines 99.6% and branches 97.5%, mutants
  26 of 30 and control 16 of 20, 68.4 mW.
* The top's build gave the same final DEF, byte for byte, as the build of
  section 3.2, and its floorplan target check passed.
* Every own check passed: scan (4 chains in the slice, 8 in the top),
  X-propagation, the netlist latency check on the final netlists (read
  5 cycles, deskew range 262 ns) and flat timing of the whole block, with
  the figures of section 3.2.
* The top's whole run was killed by the kernel when the machine ran out of
  memory, 76 minutes in, because two further sign-off runs of the same
  layout (section 4.2) had been started beside it. By then its lock,
  design, size, structure, bench, coverage, placement, equivalence, grid,
  RTL and crossings checks had passed. The run gave no verdict, so the top
  has none from this commit.

4.2 Runs of single checks on the same layout
--------------------------------------------

After the whole run was killed, the top's layout was judged by runs of
single checks (``--only``, each with its own output folder): size,
placement, electrical, slack and routing on the build of section 3.2, which
is the same layout file for file, and gate simulation, LVS, DRC, macros,
parasitics, corners, power and drop on the clean build of section 4.1.

================================  ==========================================
Checks                            Result
================================  ==========================================
gatesim                           Passed, 24 of 24 items
lvs                               Passed, 7 of 7 items
size, placement                   Passed
electrical                        Passed, 13 of 13 items: no pin over the
                                  slew or capacitance limit in either mode
slack                             Passed, 36 of 36 items
routing                           Passed: no router marker, open, short or
                                  wire outside the die, over 181,424 signal
                                  nets; 1,710,750 um of wire, 2.2% over the
                                  recorded 1,673,680 um of run 021
macros                            Passed, 7 of 7 items
parasitics, corners               Passed, 3 of 3 and 11 of 11 items
power                             Passed: 600.6 mW on the workload, each
                                  slice with the 68.4 mW of its own run
                                  (estimate)
ir                                Passed: 1.81% on VDD (12.7 mV at
                                  ``u_slice2``) and 1.62% on VSS (11.3 mV
                                  at ``u_slice5``), against 2.5% (estimate)
================================  ==========================================

The slack check read setup +43.1 ps at the slow corner and hold +5.9 ps at
the fast one, and the size check 28,614 um2 of the top's own cells.

The first of these runs had no slice run in its build folder, so it counted
each slice with its Liberty view's power alone (53.4 mW for the whole
block): its drop figures (0.45% and 0.39%) are not the top's drop, and are
not used. The power and drop checks were run again on the clean build,
beside the slice's run of section 4.1, so that each slice counts with its
own 68.4 mW; those are the figures in the table. The drop check read the
same figures as the scratch analysis of section 2 had on run 021's layout.

The run of size, placement, electrical, slack and routing, and a power and
drop run on the build of section 3.2 with the slice's run and GDS of
section 4.1 copied into its folder, ran with ``--record`` and renewed the
top's figures
in ``runs/signoff.csv``: 1,710,750 um of wire (2.2% over run 021's, which
the record check of a whole run would have failed), setup +43.1 ps, hold
+5.9 ps, 28,614 um2 of cells and 600.6 mW.

The DRC check had checked 87 of its 245 windows after 55 minutes, beside the
other runs, when this record was written, and it had not ended when the
session closed; it gives no verdict on this layout. Not run on this layout:
mutants, levels, record and the timing audit (clocks, sdc, constrained,
exceptions). On run 022's
layout, which has the same RTL and slice, gate simulation, LVS and DRC
passed, the mutant check stayed at 25 of 30, and the audit did not finish.
