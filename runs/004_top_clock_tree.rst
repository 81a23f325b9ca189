================================
Run 004: first clock tree of top
================================

1 Result
========

The top was taken from the netlist through placement, the clock tree and the
global route with its repair (``make DESIGN=tse_top grt``, 4 threads, from
commit dfd45af with the flow changes below, on the routed slice's views). Two
changes were new in this run. The top's chains were cut into eight groups of
equal flop count, and the slices stayed on the clock tree as sinks, so that
the tree builder balanced their clock pins by the insertion delay in the
slice's timing views. The figures are listed below, in ps, with setup at the
slow corner and hold at the fast one.

==========================  ========  =========  =======  =======================
Stage                       WNS       TNS        Hold     Overflow
==========================  ========  =========  =======  =======================
Placed                      -82.9     -4,977.5   -3.5     --
Clock tree, repaired        +0.4      0          +9.9     --
Global route, no repair     -64.6     -478.3     -60.5    9 gcell edges short
Global route, repaired      -133.8    -807.3     +10.0    3 gcell edges short
==========================  ========  =========  =======  =======================

The insertion at the slow corner, late, is listed below.

=====================================  ==================
Clock pins                             Arrival
=====================================  ==================
``clk_core``, top registers            505 to 540 ps
``clk_core``, slice clock pins         328 to 335 ps
``clk_cfg``, registers                 157 to 162 ps
=====================================  ==================

The chains now hold 3,461 top flops each, against 1,817 to 6,780 before.

2 Diagnosis
===========

The tree builder read the slices' insertion delay (``max_clock_tree_path``
of about 187 to 192 ps) and clocked their pins about 185 ps ahead of the
top's registers, as the plan asks, so no hand balancing of the slices is
needed.

``clk_cfg`` was built as a tree of its own at about 160 ps, some 360 ps ahead
of ``clk_core``. Hold repair met -353.6 ps on scan hops from ``clk_cfg`` flops
into ``clk_core`` flops, and added 9,760 hold buffers after the tree and 5,179
more after the global route, most of them on scan hops between neighbouring
flops at the 10 ps hold margin.

The global route left 785 congested gcell edges in its report. Of their
excess, 80% lay in the west strip beside the slice rows (909 of 1,139
tracks), 19% in the north and south strips and under 1% in the spine. The
placer had put about 1,300 um2 of cells in the west strip beside the slices,
mostly owner map flops and their logic. The strip is 10 um wide and meets the
spine only at its ends, because the slices leave only M7 above them.

After repair the worst path runs from ``u_resize.sequence_state[3]`` to
``u_resize.active_entry[3]``, with two long wires (173 ps and 135 ps) and a
launch clock 71 ps later than the capture clock.

3 Fix
=====

``clk_cfg`` is now delayed at its port by a chain of buffers until its
registers' mean arrival reaches that of ``clk_core`` (``CTS_ALIGN_CLOCKS``),
as the Barreleye-TSE specification, section 14.8, plans. The top's hold margin before
routing is 5 ps, because detailed routing repairs hold again on extracted
wires and the top's registers don't carry the flat-timing allowance of the
slice. The west strip was taken up in run 005.
