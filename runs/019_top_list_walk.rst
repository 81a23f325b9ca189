=================================================
Run 019: top at 32 channels with the switch by channel
=================================================

1 First trial
=============

The top with the switch by channel (main at commit 9d3957a, with the outline
of run 017 merged in as it later landed at b38936f) was taken through global
routing at 4 threads. Synthesis gave 132,898 cells. Placement met timing
(+23.4 ps at the slow corner) at 75% utilization of the core, but the global
route failed::

    [INFO GRT-9038] Overflow: 222848 tracks on 123282 gcell edges, 78315 edges short of tracks.
    [INFO GRT-9011] Tightest area (194.9, 193.8) (197.2, 196.1) um: 589% of what detailed routing can fill; 16.2% of the die is above 100%.

The congestion report listed horizontal overflow along x = 198 to 199 um,
from y = 130 to 190 um, that is, across the whole height of the spine at the
east edge of the owner map's box. The placed registers showed why. The owner
map sat at x = 109 to 189 um, and the eight lane list builders spread from
x = 73 to 357 um, most of them beside their lanes in the east strip. Each
builder took the whole combinational next map (160 entries of 9 bits) and
picked its own entries from it, so 11,520 wires crossed the spine at the box's
edge, against about 2,500 horizontal tracks in its 66 um height.

2 Fix
=====

The builders now get the next map from one walk in the owner map, two entries
a cycle, as 27 registered wires (commit ff4b8fa, specification section 8.1).
The top then synthesized to 127,539 cells. No setting of the layout was
changed.

3 Second trial
==============

The same outline with the walk (the sources of commit c98940a) was taken to
GDS at 4 threads. The stages are listed below, in ps, with setup at the slow
corner and hold at the fast one. Area is the top's own cells in um2 (the
design area less the eight slices' 60,820 um2).

============  ======  =====  =====  ================  =====  ======  ========
Stage         WNS     TNS    Hold   Overflow          DRC    Area    Run time
============  ======  =====  =====  ================  =====  ======  ========
Placed        +23.4   0      -2.2   --                --     25,795  131 s
Clock tree    +54.0   0      +5.0   --                --     26,209  99 s
Global route  -42.3   -84.3  +5.7   0 edges short     --     28,513  162 s
Routed        +28.9   0      +6.5   --                0      28,529  930 s
============  ======  =====  =====  ================  =====  ======  ========

The global route first left 121 gcell edges short, at the spine's south edge
beside ``u_slice5``, and its rerouting passes cleared them all. Its repair
met setup (+50.6 ps) and then inserted 7,319 hold buffers, which left
-42.3 ps. Detailed routing gained 71 ps over the global route's estimate and
ended with no violation. The flat timing check of the whole block passed::

    slow  clk_core  sinks   55247 macros  128 latency  318.84 to  453.72 ps
    slow  clk_core  skew   82.33 ps (flops alone 78.39)
    slow  clk_cfg   sinks     114 macros    0 latency  379.76 to  434.92 ps
    slow  setup     slack    28.87 ps
    fast  hold      slack     6.46 ps
    FLAT TIMING PASS

The floorplan check (``make DESIGN=tse_top check-targets``) passed on the
placed layout, with the spine at 60.7% and the east strip at 62.7%.

4 Not done
==========

The first trial's congestion map was read from the report, not drawn.
