=======================================
Run 017: top outline for the new slice
=======================================

1 Result
========

The top was rebuilt at 32 channels (commit b92b504) on an outline sized for
the slice of run 016 (62.64 x 120.96 um), with a 66.15 um spine and a
72.04 um east strip. The final trial ran from commit 3686cb7
(``make DESIGN=tse_top gds``, 4 threads), and ``make DESIGN=tse_top
check-flat`` and ``make DESIGN=tse_top check-targets`` passed on it. The die
is 366.01 x 320.49 um (117,303 um2). Synthesis gave 98,259 cells besides the
eight slices, 32,540 of them registers. The stages are listed below, in ps,
with setup at the slow corner, hold at the fast one and ideal clocks before
the tree. Area is the top's own cells in um2.

============  ======  =====  =====  ==================  =====  ======  ========
Stage         WNS     TNS    Hold   Overflow            DRC    Area    Run time
============  ======  =====  =====  ==================  =====  ======  ========
Synthesis     --      --     --     --                  --     17,504  37 s
Placed        +25.7   0      -2.1   --                  --     21,639  135 s
Clock tree    +24.0   0      +5.0   --                  --     22,015  130 s
Global route  +31.8   0      +6.3   0 edges short       --     23,644  102 s
Routed        +61.5   0      +6.4   --                  0      --      225 s
Final         +61.5   0      +6.4   --                  0      23,655  32 s
============  ======  =====  =====  ==================  =====  ======  ========

The GDS merge took 42 s. The flat timing check of the whole block read::

    slow  clk_core  sinks   50298 macros  128 latency  308.89 to  418.47 ps
    slow  clk_cfg   sinks     114 macros    0 latency  381.13 to  437.00 ps
    slow  clk_core  skew   58.39 ps (flops alone 55.33)
    slow  setup     slack    55.20 ps
    fast  hold      slack     6.39 ps
    FLAT TIMING PASS

Sign-off's timing checks were run on the final DEF (``signoff run
signoff/tse_top.toml --only slack,electrical -j 4``, 54 minutes), which times
the slices by their Liberty views as given and not flat. Both passed, with
these lines::

    PASS  electrical   13 of 13 items passed, 3241 s
    PASS  slack        36 of 36 items passed, 3249 s
    setup/func/SS  0.06145 ns (at least 0), u_read_path.u_read_scheduler.busy_1[2]$_SDFF_PP0_/QN to clockgate$_1379/ENA
    hold/func/FF   0.006278 ns (at least 0), u_read_path.g_lane[5].u_gmp_demapper.accumulator[53]$_DFFE_PP_/QN
                   to u_read_path.g_lane[5].u_gmp_demapper.reduce_step_wrap[10]$_DFF_P_/SI
    slew/func/SS   0 pins over; worst _119418_/A1 0.1295 ns (at most 0.32)

2 Trials
========

Five trials were made, the first two on the slice of run 015 (73.44 x
142.56 um) before the new slice's abstract was ready. Each changed the
settings of the one before it as below. Timing is at the last stage reached.

=====  =====================================  =======  =======================  ==============================
Trial  Settings                               Die um2  Placed regions           Last stage
=====  =====================================  =======  =======================  ==============================
A      Old slice, spine 62.1 um, east strip   147,169  West strip 28.7%, map    Placed, +33.0 ps
       72.04 um, density 0.55, no guides               1,099 of 3,305 in it
B      A with the owner map box at 55%        147,169  West 7.7%, spine 53.3%,  Global route, -67.1 ps,
                                                       east 43.9%               37 edges short
C      New slice, spine 66.15 um, box at 40%  117,303  West 48.6%, north 50.6%  Global route failed
D      C with the box in the first            117,303  West 14.1%, north 53.8%  Placed, -201.4 ps
       placement alone and the west strip
       at 20%
E      New slice, box at 55%, all three       117,303  West 6.8%, north 4.2%,   Final, +61.5 ps
       strips at 20%                                   spine 54.2%, east 51.0%
=====  =====================================  =======  =======================  ==============================

3 Diagnosis
===========

In trial A the placer drew a third of the owner map's registers into the
west strip and 2,257 of them west of x = 40 um, about 200 um from the lane
list builder that reads the map every cycle of a list build. The box of
trial B, which holds the map and every cell that only feeds it in the middle
of the spine, took all 3,305 registers into the spine. Its global route then
left the spine short of horizontal tracks around the box and at its east end
before the crossbar::

    [INFO GRT-9038] Overflow: 679 tracks on 672 gcell edges, 37 edges short of tracks.
    [INFO GRT-9011] Tightest area (343.1, 201.8) (345.4, 204.1) um: 109% of what detailed routing can fill

The spine was raised from 62.1 to 66.15 um for trial C, 10% above the least
height of its cut, and the box was widened to 40% density. Because the
placer keeps every other cell out of a region, the wider box pushed about
2,200 um2 of the spine's cells into the west, north and south strips, and the
global route failed where the west strip's wires leave it past the north
slice row::

    [WARNING GRT-1285] 762 nets must cross the edge of the area from (0.0, 223.4) to (11.4, 320.5) um,
      but at these settings the router counts 676 tracks across it
    [ERROR GRT-0116] Global routing finished with congestion.

Trial D held the box for the first placement alone and started the
timing-driven placement from that placement. The map stayed in the spine and
a partial blockage kept the west strip at 14%, but the lanes' Cm lookups came
out of placement at -407.6 ps and the repair stopped early::

    [INFO RSZ-9960] The target was taken to be out of reach: at the pace of the first steps
      over 10 % of the period would stay missed.

It was stopped before the clock tree, and the timing-driven placement was
given its own start again. Trial E keeps the box through both placements at
55% and holds the west, north and south strips to 20% of their rows with
partial blockages, which are removed before legalization. Its placement kept
the strips under 7%, the global route left no edge short of tracks, and the
423 edges that use one track of the share kept for detailed routing lie in
the spine around the box and at its east end. The worst path after the global
route is inside lane 0, from the resequencer's tail index to the demapper's
Cm lookup over its eight channel contexts (+31.8 ps).

4 Against run 014
=================

The figures of run 014 (8 channels, old slice, old outline) and of this run
are compared below.

===================================  =====================  =====================
Figure                               Run 014                Run 017, trial E
===================================  =====================  =====================
Channels                             8                      32
Die                                  367.20 x 364.77 um     366.01 x 320.49 um
Die area                             133,944 um2            117,303 um2
Spine, east strip                    67.23 um, 30.02 um     66.15 um, 72.04 um
Top cells                            82,668 (sign-off)      98,259 (synthesis)
Top cell area, final                 20,276 um2             23,655 um2
Setup and hold, clock tree           +17.6 and +5.0 ps      +24.0 and +5.0 ps
Setup and hold, global route         +49.0 and +5.6 ps      +31.8 and +6.3 ps
Gcell edges short, global route      14                     0
Setup and hold, routed               +42.2 and +5.7 ps      +61.5 and +6.4 ps
Router markers                       0                      0
Flat clk_core insertion, skew        492.5 ps, 88.8 ps      418.5 ps, 58.4 ps
Flat clk_cfg insertion               504.0 ps               437.0 ps
===================================  =====================  =====================

5 Not run
=========

Of sign-off, only the slack and electrical checks were run on this layout.
The scan shift, four-state and netlist latency checks, the equivalence check
and the top's views were not run. The drop
of the top's grid on the smaller die is unchecked. Figures through the slices
rest on the slice's timing view and its SRAM's typical-only view, so they are
estimates. The per-channel map switch of the RTL work is not in this netlist,
and its few thousand cells will need this outline checked again.
