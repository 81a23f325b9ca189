===============================
Run 002: first placement of top
===============================

1 Result
========

The top was synthesized with the slices as hard blocks and placed on the
views of the routed slice (``make DESIGN=tse_top place``, 4 threads, commit
5f2fa29, ``NUM_CHANNELS`` = 8). The figures are listed below. Setup is at the
slow corner and hold at the fast one, with ideal clocks.

================================  ==========================
Figure                            Value
================================  ==========================
Synthesized cells                 78,515 (27,688 flops)
Die                               367.20 x 364.77 um
Worst setup slack, placed         +28.6 ps, TNS 0
Worst hold slack, placed          -3.5 ps, before the tree
Global route, no repair           -46.8 ps, TNS -317.7 ps
Global route overflow             0
Hottest spot                      121% of routable, 1.8% of
                                  the die over 100%
Spine's busiest cut               83% of free M4 and M6
                                  tracks (sized for 55%)
================================  ==========================

The worst path after global route is a register-bus read across the die,
from ``u_regs.access_index[1]`` to ``u_read_path.u_owner_map.pmap_rdata[5]``.
With views of the placed slice in place of the routed one the top placed at
-53.8 ps and -2,181 ps of TNS, so the slice views must come from the routed
slice.

2 Diagnosis
===========

The top is about four times its planned size. Its lane logic (ten
resequencing entries of 128 bits on each of eight lanes, with their read
multiplexers) holds about 2,200 flops a lane and spills some 70 um west from
the east strip into the spine, where it meets the 1,024 read-data bits that
run east. That crowding, not the spine's height, sets the congestion: spines
of 60 to 88 um and east strips of 30 to 60 um gave no better global route in
the floorplan trials.

3 Decision
==========

The planned floorplan stays. The register-bus read is a path of the
configuration interface, which has four cycles for each access, and is left
to the repair after the clock tree or one more register in the read path.
The top's size stands as an open item of the size check.
