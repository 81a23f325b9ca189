========================================
Run 016: slice SRAMs in one row a buffer
========================================

1 Result
========

The slice was laid out again with each buffer as one row of four SRAMs, the
deskew row along the north core edge and the reorder row along the south
one, on a core of 58.32 x 116.64 um (die 62.64 x 120.96 um, 7,577 um2). It
was taken from synthesis to GDS and views (``make DESIGN=tse_slice gds
views``, 4 threads, RTL of commit 08dc993, layout scripts of commit
5b6f816). The floorplan target check passes, with a utilization of 54.2%
against 54%. The stage figures are below. Slack is setup at the slow corner
and hold at the fast one, in ps, with ideal clocks at placement.

=============  =========  =====  ======  ========  =====  ======  ========
Stage          WNS        TNS    Hold    Overflow  DRC    Area    Run time
=============  =========  =====  ======  ========  =====  ======  ========
Synthesis      --         --     --      --        --     3,331   2 s
Floorplan      --         --     --      --        --     3,599   2 s
Placement      +166.9     0      -8.1    --        --     3,685   11 s
Clock tree     +135.7     0      +10.0   --        --     3,841   10 s
Global route   +159.0     0      +10.1   0         --     3,874   7 s
Detail route   +167.6     0      +9.5    --        0      3,874   9 s
Final          +167.6     0      +9.5    --        0      3,874   5 s
=============  =========  =====  ======  ========  =====  ======  ========

The GDS took 8 s and the four views 8 s. Area is the cell, tap and macro
area in um2. The global route left no gcell edge short of tracks. One edge
over the SRAM row at x = 17.1 to 19.4 um, y = 6.8 to 9.1 um went one track
over its adjusted capacity on M6 with free tracks left::

    [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (17.1, 6.8) (19.4, 9.1) um: 93% of what detailed routing can fill; 0.0% of the die is above 100%.

The worst setup path is the out-of-frame counter's carry in the register
bank, as in run 012, and the worst hold path a scan input of the pending
owner map::

    u_regs.oof_count[0] to u_regs.oof_count[31]              167.58 slack (MET)
    u_regs.pending_map[17][8] to u_regs.pending_map[8][2]    9.49 slack (MET)

For a comparison on the same netlist, the column floorplan of commit 08dc993
was taken through global routing in a build folder of its own. The figures
are below.

=================================  ==================  ==================
Figure                             Columns (08dc993)   Rows (run 016)
=================================  ==================  ==================
Core                               69.12 x 138.24 um   58.32 x 116.64 um
Utilization by the target check    38.5%               54.2%
Setup WNS placed, global route     +167.7, +158.6 ps   +166.9, +159.0 ps
Hold buffers up to global route    2,441               2,070
Wire length at global route        89,856 um           84,851 um
=================================  ==================  ==================

2 First route
=============

The first pass placed the inner macros of each pair (``b0_hi`` and ``b1_lo``)
exactly one 6.48 um channel from the outer ones. It placed and routed
globally without a fault (setup +96.7 ps placed, +114.9 ps at global route,
overflow 0), but the detailed route ended with 544 violations, all at the pin
edge of the two ``b1_lo`` macros at x = 17.0 um::

    [WARNING DRT-9910] 544 violations are left after 7 rounds; this layout does not close.
    Violations left: 272 Metal Spacing on M4, 155 Short on M4, 102 Lef58EolKeepOut on M4, ...
      18 at ( 16.99 29.04 ) - ( 17.10 30.22 ): pins or wires hemmed in by obstructions or supply wires

The M5 tracks lie at 0.012 um plus multiples of 0.048 um. At x = 17.0 um a
track ran 4 nm inside the west end of every M4 pin. The markers lie on V4
cuts and M5 line ends centred on that track, which hang 8 nm over the
channel, and on M4 beside them among the wires of the neighbouring pins
(0.144 um apart). The outer ``b1_hi`` macro, whose pin edge lies at another
phase of the same grid, had none, and neither had the mirrored macros.

The fix moves each inner macro by up to half an M5 pitch so that its pin edge
has the track phase of the outer macro of its orientation. The inner macros
moved by 0.016 um, and the channels became 6.464 um. The second pass routed
with no violation.

==================================  ==============  ==============
Figure                              First pass      Second pass
==================================  ==============  ==============
``b1_lo`` x, ``b0_hi`` x            17.000, 37.280  16.984, 37.296
Setup WNS, placed                   +96.7 ps        +166.9 ps
Setup WNS, global route             +114.9 ps       +159.0 ps
Global route edges over capacity    5               1
Detailed route violations           544             0
==================================  ==============  ==============

Both passes placed the same netlist. The 70 ps between their placed slacks
is the spread of placement itself, because the worst placed path of the
first pass (the overhead extractor's PSI bytes into the MSI change flag) is a
path of logic and repair buffers, not a wire to a macro.

3 Sign-off checks
=================

A part of the sign-off command ran on the final layout (``signoff run
signoff/tse_slice.toml --only slack,electrical,placement,macros,grid,routing,ir
-j 4``, 9 min 11 s). It ended ``SIGNOFF PARTIAL`` with all seven checks
passed. Its results are below, against those of the whole run 012 on the
earlier column floorplan. Drop figures rest on the typical-only SRAM view and
are estimates.

==============  ===============================  ===============================
Check           Run 012 (columns)                Run 016 (rows)
==============  ===============================  ===============================
Die             73.44 x 142.56 um, 10,470 um2    62.64 x 120.96 um, 7,577 um2
Setup, SS       +183.5 ps                        +175.4 ps
Hold, FF        +8.1 ps                          +8.4 ps
IR drop         0.249% VDD, 0.232% VSS           0.316% VDD, 0.297% VSS
Placement       PASS                             PASS, 4 of 4
Grid            PASS                             PASS, 7 of 7
Routing         PASS                             PASS, 6 of 6
Macros          PASS                             PASS, 7 of 7
Electrical      PASS                             PASS, 13 of 13
==============  ===============================  ===============================

The worst drop now lies at a leaf clock buffer in the gap between the two
pairs of the deskew row, where the M5 straps keep the plain 5.4 um pitch::

    drop/VDD: 0.31571 % (at most 0.5), 2.21 mV at clkbuf_leaf_41__02731_ (27.27, 109.89)
    drop/VSS: 0.29686 % (at most 0.5), 2.08 mV at clkbuf_leaf_41__02731_ (27.27, 109.62)

The worst hold path at sign-off is a register bus input, ``cfg_wdata[8]`` to
``u_regs.write_data[8]``, at +8.4 ps at FF.

4 Other checks
==============

The slice's part of CI ran on the placed layout of the second pass and
passed: the placed netlist is equal to the RTL (``make DESIGN=tse_slice
lec``, 10 s), and sign-off's early checks on the placed DEF passed taps,
exceptions, constraints and the SDC (``make DESIGN=tse_slice early``, 72 s).
The top's floorplan (``make DESIGN=tse_top VIEW_STAGE=3_place floorplan``)
ran on the new slice's placed views and placed the eight slices with
channels of 10.37 um in a die of 324.0 x 321.57 um. The top was taken no
further.

The whole sign-off command was not run on this layout, so DRC, LVS, clocks,
gate-level simulation, power, coverage and mutants are unchecked here. The
top's floorplan document and run records, and the README's slice figures other
than utilization, still give the earlier 73.44 x 142.56 um slice.
