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

The regions of the die are listed below with their extent as built on the
slice's first abstract (73.44 x 142.56 um). Coordinates are in um from the
die's lower left corner.

====================  =====================  =====================  =========================================
Region                x                      y                      Contents
====================  =====================  =====================  =========================================
West strip            1.08 to 11.23          1.08 to 363.69         AXI4-Lite slave, owner map, reset
                                                                    synchronizers, scan ports, clock entry
South strip           11.23 to 336.10        1.08 to 6.21           Line port buffers of instances 4 to 7
South slice row       11.23 to 336.10        6.21 to 148.77         ``u_slice4`` to ``u_slice7``
Spine                 11.23 to 336.10        148.77 to 216.00       Scheduler, lane lists, spine registers,
                                                                    deskew and resize controllers
North slice row       11.23 to 336.10        216.00 to 358.56       ``u_slice0`` to ``u_slice3``
North strip           11.23 to 336.10        358.56 to 363.69       Line port buffers of instances 0 to 3
East strip            336.10 to 366.12       1.08 to 363.69         Crossbar, resequencing buffers, GMP
                                                                    demappers, lane registers
====================  =====================  =====================  =========================================

The core is inset 1.08 um (four rows) from the die edge on every side. The
supply straps end at the core, so the pins on the die edge never meet them.

2 Die size
==========

Every size in the die follows from the slice's outline, which the floorplan
script reads from the slice's LEF. Slice columns step by a multiple of
0.432 um, which is a whole number of placement sites (0.054 um) and of M5
tracks (0.048 um), so that every slice pin on M5 lands on a track of the top.
Row areas are whole numbers of rows (0.27 um). The derivation is below.

==========  ==========================================================  ==========
Direction   Terms                                                       Size
==========  ==========================================================  ==========
Width       Margin 1.08, west strip 10.15, four slices of 73.44,        367.20 um
            three channels of 10.37, east strip 30.02, margin 1.08
Height      Margin 1.08, south strip 5.13, slice 142.56, spine 67.23,   364.77 um
            slice 142.56, north strip 5.13, margin 1.08
==========  ==========================================================  ==========

The die takes 0.134 mm2. The slices fill 62.5% of it.

3 Spine height
==============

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
M4 tracks (0.048 um pitch)                 1,400
M4 free at a cut                           1,379
M6 tracks (0.064 um pitch)                 1,049
M6 clear of straps                         953
Free tracks per um of spine                34.7
Free tracks needed (1,150 / 0.55)          2,091
Least spine height (2,091 / 34.7)          60.3 um
Built spine height                         67.23 um (249 rows)
Planned cut against the built spine        49%
=========================================  ==================

The spine keeps the planned 67 um rather than the least 60.3 um, because the
cut of 1,150 is a planning count. Section 9 gives what the first global route
found.

4 Strips
========

4.1 East strip
--------------

The east strip holds the crossbar and everything after it: eight resequencing
buffers of four 133-bit entries, the GMP demappers with their contexts and the
1,064 lane registers. The plan sized it at 30 um for the planned top of about
20,000 cells. In the first full synthesis (section 9) the lane units'
registers alone take 6,350 um2 as scan flops and the crossbar's 570 um2, more
than the 4,900 um2 that a 30 um strip holds at the placement density of 0.45.
The placer therefore spreads the lane logic up to 70 um west into the spine.
A trial with a 60 um strip left the spread and the spine's busiest cut as
they were and lost 52 ps of setup, so the strip stays at 30 um.

4.2 West strip
--------------

The west strip holds the AXI4-Lite slave, the register bus bridge, the reset
synchronizers, the scan and test ports and the clock entry. The placer also
draws the owner map there, because its pending copy is written from the
bridge. The strip is 10 um wide, 3,680 um2, and its pin column of 141 ports at
0.48 um needs 68 um of its edge.

4.3 North and south strips
--------------------------

Each strip holds the port buffers of 516 line bits, in the column under or
over the slice pin that each feeds. A strip of 19 rows (5.13 um) has room for
the port buffer and up to four hold buffers of every bit within the 0.57 um
that separates neighbouring line pins, at under 25% utilization.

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
Lanes 0 to 7      East    M4     1,064  0.34 um     Lane 0 northmost, each lane with valid, channel,
                                                    then data from bit 127 down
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

=====  ==========  =========  =======  ===============================================
Layer  Direction   Width      Pitch    Extent
=====  ==========  =========  =======  ===============================================
M1     Horizontal  0.018 um   Rows     Rails of the top's rows
M2     Horizontal  0.018 um   Rows     Rails of the top's rows
M5     Vertical    0.12 um    2.16 um  Top's rows, cut at the slices' 1 um halo
M6     Horizontal  0.288 um   8.64 um  Top's rows, cut at the slices' 1 um halo
M7     Vertical    0.544 um   10.8 um  Whole core, over the slices too
M8     Horizontal  1.6 um     12.5 um  Whole core
M9     Vertical    1.6 um     12.5 um  Whole core, supply pins of the top
=====  ==========  =========  =======  ===============================================

Each pitch holds one VDD and one VSS strap. The M6 to M7 vias use a cut pitch
of 0.078 um and the M8 to M9 vias 0.114 um, because the default arrays break
the cut spacing rules. Over a slice the only connection is from the top's M7
to the slice's M6 straps, so the slice's own grid carries the rest.

7.2 Bumps
---------

The chip feeds each rail from bumps 50 um apart in both directions, with the
VSS array offset by 25 um in x and y from the VDD array. On this die that is
49 bumps on each rail. Each bump is modelled as points on the M9 straps of its
rail under its 16 um pad, three points on each strap, 6 um apart. The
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
none.

8 Clock entry
=============

Both clock pins are on the south edge at the southwest corner, inside the
west strip, on M7. The ``clk_core`` trunk climbs the west strip about 180 um
to the middle of the spine, and the tree then runs east along the spine to the
clock pin at the centre of each slice's spine-facing edge and to the top's
registers. The farthest slice clock pin, that of ``u_slice3`` or ``u_slice7``
at x = 299.4 um, lies about 510 um of trunk from the clock pin. The insertion
and skew budgets are derived in the Barreleye-TSE specification, section 14.8.

9 First placement
=================

The first placement of the top ran through the flow's synthesis, floorplan
and placement stages on the slice's first abstract, whose timing arcs are the
slice's port budgets, so its figures are estimates until the flow repeats them
on the slice's own views. The netlist had 84,168 cells, 29,244 of them
registers, far above the planned 16,000 to 20,000 cells. The chains were
stitched by the top's own splice after the slices.

The figures of that run are below. Slack is at the slow corner with ideal
clocks. The global route is the first one of the top.

================================================  ==============================
Figure                                            Value
================================================  ==============================
Run time: synthesis, floorplan, placement         33 s, 17 s, 110 s
Setup WNS, TNS after placement                    +6.4 ps, 0 ps
Hold WNS at the fast corner, before the tree      -18.0 ps
Setup WNS, TNS on global route parasitics         -19.2 ps, -274.6 ps
Global route overflow, final                      0
Tightest place (x = 338.6, y = 147.1)             117% of routable
Die above 100% of routable                        2.3%
M4 and M6 use over the die                        30.8%, 28.0%
Busiest M4 and M6 cut of the spine (x = 250)      1,942 wires, 83% of free
M4 and M6 cut at the spine's east end             1,785 wires, 77% of free
================================================  ==============================

After placement the worst setup paths are the links between a slice's four
chains, which leave and re-enter the slice and get only the 30 ps that the two
port budgets leave them. The real views will carry the slice's true delays
there. On global route parasitics the worst paths are the lane resequencers'
own logic (20 to 26 gates, 625 to 730 ps of cells), and two long wires: the
lane list builder's fetch (633 um, 347 ps of wire) and lane 7's data select
(495 um, 271 ps of wire).

The placement before this one, on a slightly larger netlist, ended its global
route with 80 tracks over on 80 gcell edges, in the column of gcells that
straddles the west edge of ``u_slice0`` and ``u_slice4`` (x = 10.8 to
12.0 um), where the west strip's logic meets the slice obstruction.

The busiest cut of the spine is not the planned through traffic. It lies
where the lane logic spreads from the east strip into the spine, and most of
its wires join cells of the spine to each other, so it exceeds the 55% that
the spine height was derived for. Three trials changed one size each, as
below. They ran on earlier netlists, the first with a stand-in for the resize
controller while its RTL was unfinished.

======================================  =============  ================  ==========================
Trial                                   Setup WNS      Spine cut peak    Global route
======================================  =============  ================  ==========================
Spine 88 um (partial netlist)           met            74% of free       Routed
East strip 60 um                        -52.0 ps       96% of free       Routed
West strip 16 um                        -86.9 ps       not counted       Failed, 2,235 edges over
======================================  =============  ================  ==========================

None improved on the planned sizes, because the logic spreads into whatever
room is added. The top's size, over four times the plan, is the cause, and
detailed routing of the spine and of the west strip is the open risk.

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
