===========================
Barreleye-TSE top floorplan
===========================

1 Design
========

The top level ``tse_top`` places the eight slices as hard macros in two rows
of four. The north row (``u_slice0`` to ``u_slice3``, west to east) stands in
orientation R0 with its line pins on the north edge. The south row
(``u_slice4`` to ``u_slice7``) is mirrored (MX), so that its line pins face the
south edge and its read ports face the spine, as those of the north row do.
The read data runs west to east along the spine between the rows and leaves
through the crossbar and lane registers in the east strip.

The regions of the die are listed below with their extent on the slice of
62.64 x 120.96 um. Coordinates are in um from the die's lower left corner.

====================  =====================  =====================  =========================================
Region                x                      y                      Contents
====================  =====================  =====================  =========================================
West strip            1.08 to 11.23          1.08 to 319.41         AXI4-Lite slave, reset synchronizers,
                                                                    scan ports, clock entry
South strip           11.23 to 292.90        1.08 to 6.21           Line port buffers of instances 4 to 7
South slice row       11.23 to 292.90        6.21 to 127.17         ``u_slice4`` to ``u_slice7``
Spine                 11.23 to 292.90        127.17 to 193.32       Scheduler, lane lists, owner map, spine
                                                                    registers, deskew and resize controllers
North slice row       11.23 to 292.90        193.32 to 314.28       ``u_slice0`` to ``u_slice3``
North strip           11.23 to 292.90        314.28 to 319.41       Line port buffers of instances 0 to 3
East strip            292.90 to 364.93       1.08 to 319.41         Crossbar, resequencing buffers, GMP
                                                                    demappers, lane registers
====================  =====================  =====================  =========================================

The core is inset 1.08 um (four rows) from the die edge on every side. The
supply straps end at the core, so the pins on the die edge never meet them.

2 Die size
==========

Every size in the die follows from the slice's outline, which the floorplan
script reads from the slice's LEF, and from the strip sizes in the top's
settings, which are derived in sections 3 and 4. Slice columns step by a
multiple of 0.432 um, which is a whole number of placement sites (0.054 um)
and of M5 tracks (0.048 um), so that every slice pin on M5 lands on a track
of the top. Row areas are whole numbers of rows (0.27 um). The sums are below.

==========  ==========================================================  ==========
Direction   Terms                                                       Size
==========  ==========================================================  ==========
Width       Margin 1.08, west strip 10.15, four slices of 62.64,        366.01 um
            three channels of 10.37, east strip 72.04, margin 1.08
Height      Margin 1.08, south strip 5.13, slice 120.96, spine 66.15,   320.49 um
            slice 120.96, north strip 5.13, margin 1.08
==========  ==========================================================  ==========

The die takes 117,303 um2, against the specification's goal of at most
135,000 um2. The slices fill 51.7% of it.

The top's cells were counted at 32 channels on the floorplan database of
the first trial of run 017, each combinational cell with the unit whose
registers it drives. The counts are below. The growth to the routed layout is
that of the final trial of the same run, in which the top's cells grew by 18%
from the floorplan to the global route, with the port buffers, the clock
tree, and the repair and hold buffers.

======================================================  ===========  ============
Unit group                                              Floorplan    Routed, est.
======================================================  ===========  ============
Crossbar, resequencing buffers, GMP demappers (east)    10,958 um2   12,900 um2
Scheduler, lane lists, owner map, controllers (spine)   7,432 um2    8,750 um2
AXI4-Lite slave and register bus (west)                 409 um2      480 um2
Port buffers, taps and the rest                         1,298 um2    1,530 um2
Whole top                                               20,097 um2   23,660 um2
======================================================  ===========  ============

3 Spine height
==============

3.1 Busiest cut
---------------

The spine is sized from its busiest cut, which lies at its east end where all
eight read ports have joined, at no more than 55% of the M4 and M6 tracks that
the power grid leaves free. The planned cut, broken down in the Barreleye-TSE
specification (section 14.5), is about 1,150 signals.

The free tracks were counted on the floorplan database by
``flow/tse_top/spine_tracks.tcl``. M6 straps cover whole tracks for the length
of the spine. The via stacks between the M2 rails and the M5 straps take short
stretches of M4, which the router passes around, so M4 counts by the tracks
free at an average point of the spine. The counts for the built spine are
below.

=========================================  ==================
Item                                       Value
=========================================  ==================
M4 tracks (0.048 um pitch)                 1,377
M4 free at a cut                           1,354
M6 tracks (0.064 um pitch)                 1,032
M6 clear of straps                         948
Free tracks per um of spine                34.8
Free tracks needed (1,150 / 0.55)          2,091
Least spine height (2,091 / 34.8)          60.1 um
Built spine height                         66.15 um (245 rows)
Planned cut against the built spine        50%
=========================================  ==================

3.2 Cells
---------

The spine's units take about 8,750 um2 in the routed layout (section 2). At
55% they need 15,910 um2 of rows, which over the spine's length of
281.66 um is a height of 56.5 um. The cut therefore sets the least height.

The spine is built 10% above the least, at 66.15 um, because the first global
route at 62.1 um (run 017, on the earlier slice) left 379 of the spine's
gcell edges over their horizontal share, at its east end before the crossbar
and around the owner map. At 66.15 um the spine holds 18,020 um2 of rows
beside the slices' halos, so its planned cells sit at 49%, and the room left
takes the lane logic that spreads west from the east strip.

The counts above are those of run 017, before the switch by channel. With it
and the shared walk of the next map, the top's routed cells grew to
28,529 um2, 21% more (run 019). The outline was kept. The placed spine and
east strip then stood at 60.7% and 62.7%, within the floorplan check's
window of 15 points around 55%, and the global route left no gcell edge
short of tracks.

3.3 Read path wires
-------------------

The 8-cycle read is built in 5 cycles (Barreleye-TSE specification,
section 6), and each of its register-to-register steps must cross its wire in
one ``clk_core`` cycle, because the reserve cycles are used only for all
slices alike. The longest wire of each step on this outline is below, with
the crossbar and scheduler at the spine's east end and the lane registers in
the east strip. The delay is taken at about 55 ps per 100 um of repeated wire
at the slow corner, as measured on the routed top of run 006.

====================================  =====================================  ========  ========
Step                                  Longest wire                           Length    Delay
====================================  =====================================  ========  ========
Request (0) to slice request input    Scheduler to ``u_slice0`` or           285 um    157 ps
(1)                                   ``u_slice4``, half the spine across
Slice read data (3) to spine input    Slice pin to the register beside its   65 um     36 ps
register (4)                          column, half the slice along
Spine input register (4) to lane      Column 0 through the crossbar to       480 um    264 ps
register (5)                          lane 0 in the northeast corner
====================================  =====================================  ========  ========

The longest step leaves about 700 ps of the 970 ps after the setup
uncertainty for the crossbar select, the clock-to-output delay and the setup
time, so the read needs no reserve cycle on this outline. The routed figures
are in section 9.

4 Strips
========

4.1 East strip
--------------

The east strip holds the crossbar and everything after it: eight resequencing
buffers of ten entries, the GMP demappers with their contexts for 32 channels
and the lane registers. Its units take about 12,900 um2 in the routed layout
(section 2). At 55% they need 23,450 um2 of rows, which over the core height
of 318.33 um is a width of 73.7 um. The strip is built at 72.04 um, with
22,680 um2 of rows, so its planned cells sit at 57%, and the spine's spare
room takes the rest.

The busiest cut of the strip is horizontal, at the spine, where the words of
lanes 0 to 3 turn north and those of lanes 4 to 7 south. Each lane carries
136 bits (128 data, valid, five tag bits and two marks), so the cut holds
544 signals. M5 and M7 give about 32 free vertical tracks per um after their
straps, so 55% of them holds the cut in 31 um. The cells, not the cut, set
the width.

The first full pass built a 30 um strip, which at 32 channels would hold the
strip's 19,700 registers alone at 75% and its cells at 135%.

4.2 West strip and owner map
----------------------------

The west strip holds the AXI4-Lite slave, the register bus bridge, the reset
synchronizers, the scan and test ports and the clock entry. The strip is
10 um wide, 3,230 um2, and its pin column of 141 ports at 0.48 um needs 68 um
of its edge.

The owner map is written from the bridge and read by the lane list builder,
the resize controller and the register read. Left to itself, the placer drew
a third of the map's 3,305 registers into the west strip and most of the rest
into the spine's west end (run 017), 200 um from the lane list builder, and
the west strip was the most congested place of the earlier layouts (runs 005
and 014). The placement script ``flow/tse_top/place_guides.tcl`` therefore
finds the map's registers, and every cell whose outputs reach only them, by
query and holds them during global placement to a box in the middle of the
spine, beside the lane list builder. The box spans the spine's height and is
as wide as the members need at 55% (``MAP_GUIDE_DENSITY``), about 62 um.

The map checker scans the same map for the commit check. Left free, the placer
spread about 620 of its 1,320 cells over the west, north and south strips
around the first slice, some 60 um from their clock gates, and the clock
branches around that slice reached them up to 73 ps after the median
register, which took the skew across the whole block to 100.8 ps at the fast
corner (run 023). The checker and the cells that feed only it therefore join
the map in the box, which grows to about 131 um (4,781 um2 of members); all
its cells then sit in the spine, the skew falls to 44.1 ps at the fast corner
and 62.5 ps at the slow one, and the global route leaves fewer gcell edges
short of tracks during its repair (43 against 691).

The placer keeps every other cell out of a region, so the box pushes the
spine's other cells outward, and in a trial with a wider box they filled the
west, north and south strips to about 50% and the global route failed at the
north end of the west strip (run 017). The same script therefore holds the
three strips beside the slices to 20% of their rows (``STRIP_GUIDE_DENSITY``)
with partial blockages. Wires leave these strips only past the ends of the
slice rows, so their cells are limited by tracks rather than rows. The box
and the blockages are removed after global placement, so that the port
buffers, the clock tree and the repair and hold buffers can use every row.

4.3 North and south strips
--------------------------

Each strip holds the port buffers of 516 line bits, beside the slice pins
that they feed. A slice's 129 line pins stand 0.096 um apart over 12.3 um of
its edge, so the buffers of one slice spread over the 19 rows (5.13 um) of
the strip along that span. The strips held their cells at about 4% after
placement (section 9), which leaves room for hold buffers.

5 Channels
==========

No signal of the top runs north to south between slices, because every slice
pin faces either a die edge or the spine. The channels are therefore plain
routing channels. The rows that the cut around the slices leaves in them are
removed, so no cell, tap or filler is placed there. Their width of 10.37 um,
within the 12 um limit, keeps the die close to square for the chip's bump
array.

6 Pins
======

Pins are placed by a script from the data flow, so that no port is left to
the pin placer. The groups are listed below.

================  ======  =====  =====  ==========  ===================================================
Group             Edge    Layer  Count  Pitch       Order
================  ======  =====  =====  ==========  ===================================================
Line 0 to 3       North   M5     516    As slice    Each bit straight over the slice pin it feeds
Line 4 to 7       South   M5     516    As slice    Each bit straight under the slice pin it feeds
Lanes 0 to 7      East    M4     1,088  0.29 um     Lane 0 northmost, each lane with valid, marks,
                                                    channel, then data from bit 127 down
AXI4-Lite, irq    West    M4     121    0.48 um     Write address, write data, write response, read
                                                    address, read data, ``cfg_irq``
Test and resets   West    M4     20     0.48 um     ``scan_en``, ``test_mode``, ``scan_in``,
                                                    ``scan_out``, ``rst_core_n``, ``rst_cfg_n``
Clocks            South   M7     2      2.0 um      ``clk_core`` at x = 3.1 um, then ``clk_cfg``,
                                                    inside the west strip
================  ======  =====  =====  ==========  ===================================================

A line port is traced through its net, and through any port buffer, to the
slice pin that it feeds, and it is placed at that pin's x position. The script
fails if a line port feeds a slice other than its own instance. The west
column is centred on the spine, where the register bus leaves the bridge.

7 Power grid
============

7.1 Straps
----------

The top's grid is a mesh of M9 and M8 under the supply bumps, joined to the
slices' M6 supply straps through M7, with its own rows fed by M5 and M6 in the
strips and the spine. The straps are listed below.

=====  ==========  =========  ========  ===============================================
Layer  Direction   Width      Pitch     Extent
=====  ==========  =========  ========  ===============================================
M1     Horizontal  0.018 um   Rows      Rails of the top's rows
M2     Horizontal  0.018 um   Rows      Rails of the top's rows
M5     Vertical    0.12 um    2.16 um   Top's rows, cut at the slices' 1 um halo
M6     Horizontal  0.288 um   8.64 um   Top's rows, cut at the slices' 1 um halo
M7     Vertical    0.544 um   10.43 um  Whole core, over the slices too, in pairs
M8     Horizontal  2.0 um     6.0 um    Whole core
M9     Vertical    2.0 um     6.0 um    Whole core, supply pins of the top
=====  ==========  =========  ========  ===============================================

Each pitch holds one VDD and one VSS strap. On M7 the two form a pair 0.096
um apart (0.64 um centre to centre), VSS to the west. The M6 to M7 vias use a
cut pitch of 0.078 um and the M8 to M9 vias 0.114 um, because the default
arrays break the cut spacing rules. Over a slice the only connection is from
the top's M7 to the slice's M6 straps, so the slice's own grid carries the
rest.

The sizes follow from the current. The drop check counts each slice with the
power of its own run, 68.4 mW in run 020 (64.1 mW of it the SRAMs: the
Liberty view's 5.4 mW and the 2.5 mW of the limits for each macro), so the
eight slices draw about 0.78 A and the top's own cells about 0.08 A, from a
die of 0.117 mm2. Run 014 had counted the slices through their views alone
and read 1.08%; with their current counted, the first grid of this outline
(M8 and M9 straps of 1.6 um every 12.5 um, M7 every 10.8 um) read 5.97% in
run 020. Sign-off takes 0.401 ohm a square on M7 to M9. M8 and M9 carry no
signal, so each holds a strap of each net every 6 um at 2 um, the widest
strap that the rules allow, 1 um apart as they ask of long wide edges: 1.2 ohm
a square for each net in each direction, against 3.1 before. With that mesh
the drop check read 3.39% on VDD and 3.34% on VSS (run 021), worst at
``u_slice2`` and ``u_slice5``.

The rest of that drop lay between the top's M7 and each slice. A slice's
supply straps are M6 lines 0.288 um wide (1.32 ohm per um) across the whole
slice, and the drop check takes a slice's current in at the middle of each
of them, so the current runs along M6 to the nearest M7 strap of its net.
With single M7 straps every 10.8 um, which crossed the slices between 1.0
and 4.2 um from their middle, that path alone cost up to about 14 mV. M7
therefore holds its two straps as a pair and repeats the pairs every 10.43
um, a seventh of the slices' pitch of 73.008 um, placed so that a pair
straddles the middle of every slice: VSS 0.32 um west of it and VDD 0.32 um
east, about 2 mV of M6 path. The first pair's VSS strap lies 9.862 um plus
three pitches from the core's edge at 1.08 um, that is at 42.232 um, and the
pitch's 2 nm excess over a seventh moves the pairs 6 nm off over the four
slices of a row. The pairs take as many M7 tracks as the single straps did.
A second pair in each pitch (straps every 5.4 um) would lower the drop
further, but with it the router had not converged after 24 passes (130 to
230 violations on M2 and M4, against none after 12 in run 020).

Scratch drop analyses chose the grid: the routed top of an earlier run with
its grid rebuilt each way, the sign-off solver's script with the sign-off
run's instance powers, and bump points under each pad. They are not sign-off
figures. The first three rows were read on run 020's layout and bump points
(the scratch analysis read 5.22% and 4.59% where sign-off read 5.97% and
5.68% on the first grid), the last four on run 021's layout with the sign-off
run's own script (run 023).

================================================  ========  ========
Grid                                              VDD       VSS
================================================  ========  ========
First grid (run 020)                              5.22%     4.59%
M8 and M9 at 2 um every 6 um                      2.01%     1.70%
... and M7 every 5.4 um (not routable)            1.29%     1.46%
M7 single straps every 10.428 um, VDD over the    1.70%     3.44%
middles, VSS 5.0 um off
M7 pairs 1.0 um apart, 4.9 and 5.9 um off         3.47%     3.39%
M7 pairs 0.768 um apart over the middles          1.94%     1.90%
M7 pairs 0.64 um apart over the middles (built)   1.81%     1.62%
================================================  ========  ========

On the layout built with the pairs, the sign-off drop check read the same
1.81% on VDD and 1.62% on VSS, worst at ``u_slice2`` and ``u_slice5``
(run 023, the drop check run alone on the final layout).

7.2 Bumps
---------

The chip feeds each rail from bumps 50 um apart in both directions, with the
VSS array offset by 25 um in x and y from the VDD array. On this die that is
42 bumps on each rail. Each bump is modelled as points on the M9 straps of its
rail under its 16 um pad (two or three straps of the rail), three points on
each strap, 6 um apart. The
generated list (``power_sources.toml`` in the top's build folder) is the
sources table for the drop check. The script fails if a bump has no strap of
its rail under the pad.

7.3 Drop budget
---------------

The static drop limit of 3% per rail is shared as 0.5% in the slice and 2.5%
in the top (Barreleye-TSE specification, section 14.7). The top's 2.5% is
split along the path from a bump to a cell, as below. These are planning
figures for this kit's meshes, not measurements of this grid.

=====================================================  ======
Segment                                                Budget
=====================================================  ======
Bump points to the M8 and M9 crossings over a cell     1.5%
M7 and the V6 to V8 stacks to a slice's M6 strap       0.5%
M6, M5 and rails to a top cell                         0.5%
=====================================================  ======

A slice cell sees the first two segments and the slice's own 0.5%. A top cell
sees all three. The M8 and M9 layers get the extraction rules' resistance
(0.0084 and 0.0089 ohm per um) in the grid script, because the kit gives them
none; that setting serves the layout tools' own analysis, and the sign-off
drop check takes the kit's sheet resistance whatever the script sets.

8 Clock entry
=============

Both clock pins are on the south edge at the southwest corner, inside the
west strip, on M7. The ``clk_core`` trunk climbs the west strip about 160 um
to the middle of the spine, and the tree then runs east along the spine to the
clock pin at the centre of each slice's spine-facing edge and to the top's
registers. The farthest slice clock pin, that of ``u_slice3`` or ``u_slice7``
at x = 261.6 um, lies about 410 um of trunk from the clock pin. The insertion
and skew budgets are derived in the Barreleye-TSE specification, section 14.8.

9 Placement at 32 channels
==========================

The outline of sections 2 to 4 was built on the slice of 62.64 x 120.96 um
in the final trial of run 017 (``make DESIGN=tse_top gds``, 4 threads). The
netlist had 98,259 cells besides the slices, 32,540 of them registers. The
placed layout is pictured in ``doc/images/tse_top_placed.png``. The
utilization of each region is listed below, as the cells' area over the
region's rows.

============  ==========  ===============  ==================
Region        Rows        After placement  After global route
============  ==========  ===============  ==================
Spine         18,020 um2  54.2%            59.6%
East strip    22,680 um2  51.0%            55.4%
West strip    2,980 um2   6.8%             8.6%
North strip   1,140 um2   4.2%             3.5%
South strip   1,140 um2   4.2%             3.6%
============  ==========  ===============  ==================

Every register of the owner map was placed in the spine. The global route
left no gcell edge short of tracks, and 423 edges used one track of the
quarter kept back for detailed routing, most of them in the spine around the
owner map and at the spine's east end. The detailed router left no marker.

The stage figures are below, in ps, with setup at the slow corner and hold at
the fast one, and ideal clocks before the tree.

=============  =======  =====  =====  ===========
Stage          WNS      TNS    Hold   Run time
=============  =======  =====  =====  ===========
Placed         +25.7    0      -2.1   135 s
Clock tree     +24.0    0      +5.0   130 s
Global route   +31.8    0      +6.3   102 s
Routed         +61.5    0      +6.4   225 s
=============  =======  =====  =====  ===========

The worst path after the global route is inside a lane, from the
resequencer's tail index to the GMP demapper's Cm lookup across the lane's
eight channel contexts, 25 gates deep. The read steps of section 3.3 were
timed on the routed layout with its extracted wires at the slow corner, as
below. Every step meets the cycle, so the read stays at 5 cycles.

=====================================  ========  =================================================
Step                                   Slack     Worst path
=====================================  ========  =================================================
Request (0) to slice request input     +162 ps   ``rd_req[0]`` to ``u_slice0/rd_req``
Slice read data (3) to spine input     +125 ps   ``u_slice0/rd_data[73]`` to ``spine_data[73]``
Spine input register (4) to lane       +142 ps   ``spine_valid[7]`` to lane 0's resequencing
register (5)                                     entry
=====================================  ========  =================================================

The flat timing of the whole block on the routed netlists and extractions of
both levels passed, with ``clk_core`` registers clocked at 308.9 to 418.5 ps,
``clk_cfg`` registers at 381.1 to 437.0 ps and a skew of 58.4 ps at the slow
corner, against 595 ps, 714 ps and 100 ps. The figures through the slices rest
on the slice's SRAM view, which is typical only, so they are estimates.

10 Slice
========

10.1 Outline
------------

The slice ``tse_slice`` has its deskew SRAMs in one row along the north core
edge and its reorder SRAMs in one row along the south core edge, with the logic
in the band between them. Its core size is derived from the placed area in
the Barreleye-TSE specification (section 14.4). The build-up of the die is
below.

==========  ===========================================================  ==========
Direction   Terms                                                        Size
==========  ===========================================================  ==========
Width       Margin 2.16, macro 8.36, channel 6.464, macro 8.36,          62.64 um
            gap 11.952, macro 8.36, channel 6.464, macro 8.36,
            margin 2.16
Height      Margin 2.16, reorder row 33.6, halo 1.08, logic band 47.28,   120.96 um
            halo 1.08, deskew row 33.6, margin 2.16
==========  ===========================================================  ==========

The die takes 7,577 um2, against the goal of at most 8,100 um2. The margin is
2.16 um (eight rows) on every side, and the pin placer keeps the same distance
clear at each corner.

The placed slice of run 016 is shown below, north up, with the deskew row at
the top and the reorder row at the bottom.

.. image:: images/tse_slice_placed.png

10.2 SRAM rows
--------------

A macro is 8.36 x 33.6 um with every signal pin on its west edge, on M4. In
each row the macros of one half (``lo`` for bits 63:0, ``hi`` for bits
127:64) form a pair, the bank 0 macro mirrored (MY) so that the pin edges of
both banks face each other across one channel. The pair that holds a half
shares its write data and its read select there. The lower left corners of
the macros, in um from the die's lower left corner, are listed below.

==========================  =======  =======  ======  ==========
Instance                    x        y        Orient  Pin edge x
==========================  =======  =======  ======  ==========
``u_deskew/u_ram_b0_lo``    2.160    85.200   MY      10.520
``u_deskew/u_ram_b1_lo``    16.984   85.200   R0      16.984
``u_deskew/u_ram_b0_hi``    37.296   85.200   MY      45.656
``u_deskew/u_ram_b1_hi``    52.120   85.200   R0      52.120
``u_reorder/u_ram_b0_lo``   2.160    2.160    MY      10.520
``u_reorder/u_ram_b1_lo``   16.984   2.160    R0      16.984
``u_reorder/u_ram_b0_hi``   37.296   2.160    MY      45.656
``u_reorder/u_ram_b1_hi``   52.120   2.160    R0      52.120
==========================  =======  =======  ======  ==========

The outer macros are flush with the core's side edges, so that no short row
is left between a macro and the core edge. The inner macros start from a
channel of 6.48 um and are moved by up to half an M5 pitch (0.024 um), so that
each pin edge has the M5 track phase of the outer macro of its orientation.
Without that move the pin edge of ``b1_lo`` stood 4 nm west of an M5 track,
and the router left 544 spacing faults at its pins (run 016). The channels
are therefore 6.464 um wide.

The deskew row sits flush with the north core edge, where the line input
enters, and the reorder row flush with the south core edge, where the read
port leaves. The script finds the macros by their cell name and fails unless
it finds all eight, each a bank and half of one buffer.

10.3 Channels and hold room
---------------------------

Each channel holds a row halo of 1.08 um beside each pin edge and 4.304 um
between them, where rows of 79 sites (4.266 um) run the height of the macros
and open into the logic band at the channel's inner end. Each macro has 80
timed inputs (write data, both addresses and both enables), and each input
needs about five hold buffers, because the macro's timing view sets 50 ps of
hold on it. A pair then needs about 800 buffers of 0.0875 um2 (BUFx2), some
70 um2, against 143 um2 of rows in the channel beside the macros. A soft
blockage over those rows keeps global placement out, and hold repair fills
them. After routing, 796 of the slice's 2,070 hold buffers stand in the four
channels (run 016).

10.4 Rows
---------

The core has 432 rows of 0.27 um. The 174 rows of the logic band run the
full core width. Beside the macro rows the rows are cut at the halo and
remain in the channels and in the 11.952 um gap between the two pairs of each
row, where they are 180 sites (9.72 um) long. Tap cells stand at both ends of
every row segment and within the full rows at the 25 um tap distance.

10.5 Pins
---------

The line input (``line_data``, ``line_valid``) is on the north edge and every
other signal pin on the south edge, on M5. The clock pin is at the centre of
the south edge, at x = 31.32 um. The pin script sorts ports by name prefix
alone, so a new port of the slice goes to the south edge unless its name
starts with ``line_``. The pins are spread by the pin placer within their edge
after the first global placement, with 2.16 um kept clear at each corner.

10.6 Power grid
---------------

The slice grid has M1 and M2 rails, M5 straps north to south and M6 straps
east to west, which are its supply pins. The M5 straps stand at a pitch of
5.4 um, and at a quarter of it (1.35 um) over each pair of SRAMs with its
channel (x = 2.16 to 25.34 um and 37.30 to 60.48 um), because the macros draw
most of the slice's power through their M4 supply bars. The script finds
those spans from the placed macros, widening each macro on its pin side by
the halo and the hold room. The dense straps run the full core height and
also feed the logic band.
