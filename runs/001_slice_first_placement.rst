=================================
Run 001: first placement of slice
=================================

1 Result
========

The slice was taken from RTL through synthesis, floorplan, grid, scan swap,
a wire-length global placement, scan stitching and timed placement with
repair (``make DESIGN=tse_slice place``, 4 threads, commit fb08be2). The
placed timing at the slow corner, with ideal clocks, 5% derates and 30 ps of
uncertainty, is listed below.

================================  ==========================
Figure                            Value
================================  ==========================
Synthesized cells                 6,709 (2,218 flops)
Placed cells                      7,990, plus 1,540 taps
SLVT share                        4 cells (0.05%)
Core                              69.12 x 138.24 um (1:2)
Utilization                       38.5% (target 54%)
Worst setup slack                 +169.8 ps, TNS 0
Worst hold slack (fast corner)    -11.3 ps, before the tree
Scan                              4 chains of 554 to 555
================================  ==========================

The worst setup path runs from the in-frame flop of the frame search in the
north half to the ``dsk_in_frame`` pin on the south edge::

    u_aligner.u_frame_search.in_frame$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
    ...
    dsk_in_frame (out)                              300.20   data arrival time
                                                    470.00   data required time

2 Diagnosis
===========

The eight SRAMs stand four high along each side edge, two deskew macros and
two reorder macros to a column, which needs 134.4 um of core height. At the
1:2 aspect that fixes the core at about 69 x 138 um. The slice logic came to
about 6,700 cells at synthesis against the 22,000 planned, so the cells and
macros fill only 38.5% of that core.

3 Decision
==========

The aspect and the SRAM arrangement were kept, because they follow the data
flow (line input north, read port south) and set the top's floorplan. The
utilization miss stands in the pending list with its figure. A narrower slice
at 54% would need an aspect of about 1:2.8. Hold is left to the repair after
the clock tree, which this run did not reach.
