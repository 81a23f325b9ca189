===============================
Run 005: west strip trials, top
===============================

1 Result
========

Five placements of the top tried to keep logic out of the west strip beside
the slice rows, which held 80% of the congestion of run 004. Each ran through
the clock tree or the global route with ``make DESIGN=tse_top``, 4 threads,
from commit dfd45af with the flow changes of run 004. None was kept. Their
figures are listed below, in ps, with setup at the slow corner.

=========================================  ========  ==========  ===============================
Trial                                      Placed    Clock tree  Global route
=========================================  ========  ==========  ===============================
Hard blockage over the west strip beside   --        --          Placement check failed
the slices, strips at 15% density
West strip rows beside the slices removed  -207.1    -107.5      Not run
Owner map flops and their neighbours held  -119.0    +41.4       First route 61,688 edges short
in a region at the spine's west end
Chains ordered in columns toward the       -63.9     +55.6       Failed, 8,842 edges short
spine
Chains ordered in rows toward the spine    +26.1     +24.6       Failed, 774 edges short
=========================================  ========  ==========  ===============================

2 Diagnosis
===========

A placement blockage over the west strip covers its taps and end caps, and
the placement check fails on every fixed cell under a blockage (DPL-9532),
whether the blockage is hard or partial.

Removing the strip's rows beside the slices kept the logic out, but the clock
trunk then climbs 150 um of the strip with no room for a buffer. The slice
clock pins moved from about 330 ps to 444 to 461 ps and the top's registers
to 627 to 671 ps, over the specification's 595 ps insertion limit.

The placer keeps every cell outside a region out of it, so a region for the
owner map also closes the spine's west end to the scheduler and the register
bus around it. The first global route doubled its overflow.

Chains ordered in columns of 4.32 um cross a slice once for every column
that holds flops both in the spine and in a die edge strip. The router then
counted 819 nets across the mouth of the west strip at y = 216 um, against
691 tracks. Chains in rows that run toward the spine start each chain in the
die edge strip, far from its slice, and also failed, where the rows that run
away from the spine had routed in run 004.

3 Decision
==========

The floorplan stays as planned, with no keep-out in the west strip, and the
chains are ordered in rows as before, starting beside their slice's scan
output. The remaining congestion of the west strip stands as an open item of
the top (run 006).
