====
Runs
====

1 Table
=======

Each run of the flow that decided something is listed below, with the commit
of the sources it was made from. WNS and TNS are setup at the slow corner and
hold is the worst hold slack at the fast corner, all in ps, with ideal clocks
before the clock tree. Overflow is the number of gcell edges that the global
route leaves short of tracks, and DRC the detailed router's count. Area is the
standard-cell and macro area in um2.

========  =========  =========  =========  ======  =========  ======  ======  =====  ==========
Run       Commit     Level      Stage      WNS     TNS        Hold    Ovfl    DRC    Area
========  =========  =========  =========  ======  =========  ======  ======  =====  ==========
001       fb08be2    tse_slice  placed     +169.8  0          -11.3   --      --     3,331
002       5f2fa29    tse_top    placed     +28.6   0          -3.5    --      --     44,606
002       5f2fa29    tse_top    glob. rt.  -46.8   -317.7     -3.5    0       --     44,606
003       5f2fa29    tse_slice  routed     +182.7  0          +9.6    0       0      3,331
004       dfd45af    tse_top    placed     -82.9   -4,977.5   -3.5    --      --     44,770
004       dfd45af    tse_top    tree       +0.4    0          +9.9    --      --     45,840
004       dfd45af    tse_top    glob. rt.  -133.8  -807.3     +10.0   3       --     46,875
005       dfd45af    tse_top    tree       -107.5  -5,213.2   +1.3    --      --     --
006       dfd45af    tse_top    tree       +9.8    0          +5.0    --      --     45,416
006       dfd45af    tse_top    glob. rt.  -70.9   -157.9     +6.5    4       --     46,616
006       dfd45af    tse_top    routed     +35.6   0          +6.5    --      0      46,671
012       50d323f    tse_slice  signoff    +183.5  0          +8.1    0       0      3,856
013       b4f19bc    tse_top    glob. rt.  -234.8  -3,992.2   +6.9    4       --     --
013       b4f19bc    tse_top    routed     -140.6  -382.8     +6.7    --      0      --
013       b4f19bc    tse_top    rt. ECO    -724.8  -17,397.8  +6.7    --      0      --
014       fa3867f    tse_top    tree       +17.6   0          +5.0    --      --     --
014       fa3867f    tse_top    glob. rt.  +49.0   0          +5.6    14      --     --
014       fa3867f    tse_top    signoff    +55.0   0          +5.6    --      0      20,276
015       193e965    tse_slice  signoff    +183.5  0          +8.1    0       0      3,856
016       --         tse_slice  placed     +96.7   0          -8.9    --      --     3,681
016       --         tse_slice  glob. rt.  +114.9  0          +10.0   0       --     --
016       --         tse_slice  routed     --      --         --      --      544    --
016       5b6f816    tse_slice  placed     +166.9  0          -8.1    --      --     3,685
016       5b6f816    tse_slice  tree       +135.7  0          +10.0   --      --     3,841
016       5b6f816    tse_slice  glob. rt.  +159.0  0          +10.1   0       --     3,874
016       5b6f816    tse_slice  routed     +167.6  0          +9.5    --      0      3,874
016       5b6f816    tse_slice  signoff    +175.4  0          +8.4    --      0      3,813
017       f0feb0b    tse_top    glob. rt.  -67.1   -117.8     +6.8    37      --     --
017       3686cb7    tse_top    placed     +25.7   0          -2.1    --      --     21,639
017       3686cb7    tse_top    tree       +24.0   0          +5.0    --      --     22,015
017       3686cb7    tse_top    glob. rt.  +31.8   0          +6.3    0       --     23,644
017       3686cb7    tse_top    routed     +61.5   0          +6.4    --      0      23,655
018       08dc993    tse_top    routed     +42.2   0          +5.7    --      0      --
019       9d3957a    tse_top    placed     +23.4   0          -2.2    --      --     --
019       9d3957a    tse_top    glob. rt.  --      --         --      78,315  --     --
019       c98940a    tse_top    placed     +23.4   0          -2.2    --      --     25,795
019       c98940a    tse_top    tree       +54.0   0          +5.0    --      --     26,209
019       c98940a    tse_top    glob. rt.  -42.3   -84.3      +5.7    0       --     28,513
019       c98940a    tse_top    routed     +28.9   0          +6.5    --      0      28,529
020       ce580e2    tse_slice  signoff    +170.9  0          +9.1    --      0      1,717
020       ce580e2    tse_top    routed     +32.7   0          +5.6    --      0      --
022       68e1077    tse_top    routed     +19.5   0          +6.3    --      0      --
023       e710521    tse_top    signoff    +43.1   0          +5.9    --      0      28,614
025       a7bd191    tse_slice  signoff    +170.9  0          +9.1    --      0      1,717
025       a7bd191    tse_top    signoff    +43.1   0          +5.9    --      0      28,614
026       2152803    tse_slice  signoff    +170.9  0          +9.1    --      0      1,717
026       2152803    tse_top    signoff    +42.1   0          +5.8    --      0      28,775
========  =========  =========  =========  ======  =========  ======  ======  =====  ==========

The top's area includes the eight slices at the area of their views up to
run 006, and counts the top's own cells alone from run 014 on. Runs
004 to 006 were made from the commit shown with the flow changes that their
records describe. The row of run 005 is its trial without rows in the west
strip. The first three rows of run 016 are its first pass, made before commit
c2ea631 from its scripts without the move of the inner SRAMs, whose detailed
route stopped with 544 violations. The area of its sign-off row is the cell
and macro area that sign-off reports.
The first row of run 017 is its trial B, at 32 channels on the slice of
run 015 with a 62.1 um spine and a 72 um east strip. Its other rows are its
final trial, on the slice of run 016. Run 018 built the layout of run 014
again, with the same DEF and SPEF, and its row gives the flow's own final
figures.
The first two rows of run 019 were made from commit 9d3957a with the top
outline of run 017 merged in, as it later landed at commit b38936f. Its other
rows were made from the sources of commit c98940a.
The row of run 022 gives the flow's own final figures, and the sign-off rows
of runs 023 and 025 the slack check's. Run 024 built the layout of run 023
again, byte for byte, as did run 025.

2 Records
=========

* ``001_slice_first_placement.rst``: the slice's first placement and its
  utilization miss.
* ``002_top_first_placement.rst``: the top's first placement on the routed
  slice's views, and its spine congestion.
* ``003_slice_routed.rst``: the slice routed, with sign-off's timing checks.
* ``004_top_clock_tree.rst``: the top's first clock tree, balanced chains and
  the congestion of the west strip.
* ``005_top_west_strip.rst``: floorplan and chain trials against the west
  strip's congestion, none kept.
* ``006_top_routed.rst``: the top routed to GDS, with sign-off's timing
  checks.
* ``010_slice_grid.rst``: the slice's static drop, from 0.83% to 0.25%.
* ``011_slice_whole_signoff.rst``: the slice's whole sign-off run on the
  new grid, cut short before gatesim and mutants finished.
* ``012_slice_whole_signoff.rst``: the slice's whole sign-off run,
  ``SIGNOFF OPEN`` with the mutant check the only open item.
* ``013_top_map_reads.rst``: the top's setup miss on the owner map's read
  ports, and a repair of the routed layout that made it worse.
* ``014_top_whole_signoff.rst``: the top routed with pipelined map reads and
  an SLVT clock tree, its flat timing and its whole sign-off run.
* ``015_slice_signoff_pass.rst``: the slice's whole sign-off run with the
  improved bench, ``SIGNOFF PASS``.
* ``016_slice_rows.rst``: the slice with one row of SRAMs a buffer, at 54%
  utilization, routed clean after the inner SRAMs were moved onto the M5
  track phase.
* ``017_top_outline.rst``: the top at 32 channels on an outline for the new
  slice, the owner map box in the spine and the strips held to 20% during
  placement, routed clean with flat clock figures.
* ``018_top_timing_audit.rst``: the top's functional-mode timing audit with
  eight times the time-outs, and why it does not finish.
* ``019_top_list_walk.rst``: the top at 32 channels with the switch by
  channel, a global route failed by the lane list builders' wires, and the
  shared walk that routed it.
* ``020_clean_signoff.rst``: ``make signoff`` from a clean checkout, the
  slice's whole run and the top's routed layout.
* ``021_top_grid.rst``: the top's drop traced to its M8 and M9 mesh once the
  slices' current is counted, the wider straps, and the timing audit tried
  again with the newer sign-off command.
* ``022_clean_signoff.rst``: ``make signoff`` from a clean checkout with the
  runs side by side, the slice's ``SIGNOFF PASS``, and the top's whole run.
* ``023_top_drop_slew.rst``: the top's drop traced to the way the drop check
  feeds each slice, the paired M7 straps, the repair of the routed layout by
  cell sizes, the map checker moved into the spine for the clock skew, and
  ``make signoff`` of commit e710521 (the slice's ``SIGNOFF PASS``; the top's
  whole run killed when the machine ran out of memory) with runs of single
  checks on the same layout.
* ``024_clean_signoff.rst``: ``make signoff`` of commit 734e783 with nothing
  beside it, the slice's ``SIGNOFF PASS``, the top's first whole run whose
  DRC check ended, and a verdict lost when the machine was restarted.
* ``025_release_signoff.rst``: ``make signoff`` of commit a7bd191, release
  1.0: the slice's ``SIGNOFF PASS`` and release run, the top's
  ``SIGNOFF OPEN`` with only pending items open, and the top's timing audit
  passing when run alone with longer time-outs.
* ``026_defects_signoff.rst``: three RTL defects mended with tests, the own
  checks moved to the delivered files, gated scan outputs, and ``make
  signoff`` of commit 2152803: the slice's ``SIGNOFF PASS``, and the top's
  first whole run whose timing audit finished, failed on a dead scan output
  bound and on four unrecorded audit figures.
* ``027_scan_out_signoff.rst``: the functional-mode ``scan_out`` constraint
  that the early and whole runs both accept, the audit's figures recorded,
  and ``make signoff`` of commit bc28bdf: the slice's ``SIGNOFF PASS`` and
  the top's ``SIGNOFF OPEN`` with only the mutants open.
