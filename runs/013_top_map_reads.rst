========================================
Run 013: top map reads and routed repair
========================================

1 Result
========

The top was rebuilt with the lane marks of commit b4f19bc on the slice of
run 012 (``make DESIGN=tse_top gds views``, 4 threads). It routed with no
marker but missed setup, and a repair stage on the routed layout made it
worse. The figures are listed below, in ps, with setup at the slow corner.

===========================  ========  ===========  ======  =======================
Stage                        WNS       TNS          Hold    Worst slew (limit 320)
===========================  ========  ===========  ======  =======================
Global route, repaired       -234.8    -3,992.2     +6.9    573
Detailed route               -140.6    -382.8       +6.7    770
Routed repair (``eco.tcl``)  -724.8    -17,397.8    +6.7    1,463
===========================  ========  ===========  ======  =======================

2 Diagnosis
===========

Every failing path ends at a read port of the owner map: the list build's
scan into ``fetch_entry`` (-140.6 ps), the resize controller's lookup into
``active_entry`` and ``pending_entry`` (-41.1 ps) and the register read
into ``pmap_rdata`` (-2.0 ps). The worst one runs through an AND5x1 at the
north end of the west strip whose 48 fF net detours round it::

    1   47.64  541.48  152.94 1030.37 ^ _115105_/Y (AND5x1_ASAP7_75t_SL)
    1    8.34   81.70  312.19 1342.56 ^ remap41122/Y (AND3x2_ASAP7_75t_SL)

A count of the placed cells by region found 2,004 of the owner map's cells
in the 10 um west strip beside the slices and 390 in the north edge strip,
against 458 in the spine. Each read port was one AND-OR over all 160 entries
of both banks, so its tree ran the height of the die.

The repair stage on the routed layout (``flow/eco.tcl``) added 67 buffers and
19 hold buffers, resized 107 cells and kept 115,228 cells locked. Its detailed
route took 27 minutes and ended with no marker, but the repaired nets were
routed again round the crowded strip and came out longer. On the slice, which
met timing at routing, the same stage added no cell.

3 Decision
==========

The owner map reads in two registered steps since commit eb2183b, the slot of
each instance first and then the instance, and the three consumers take the
answer a cycle later (specification, section 5). The repair stage stays in
the flow for a level whose settings set ``ROUTE_ECO``, and is off at both
levels.
