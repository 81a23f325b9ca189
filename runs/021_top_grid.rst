======================================
Run 021: the top's grid for its drop
======================================

1 Cause
=======

Run 020's top failed its static drop check at 5.97% on VDD and 5.68% on
VSS against 2.5%, where run 014 had read 1.08% and 0.61%. The sign-off
command now counts each slice with the power of its own run, 68.4 mW in run
020, where run 014's top counted the slices through their views alone (its
power was 44.5 mW in all). Of each slice's 68.4 mW, 64.1 mW is the eight
SRAMs: 5.4 mW from the Liberty view and the 2.5 mW of the limits, which the
command adds to each macro. The eight slices thus draw about 0.78 A and the
top's own cells about 0.08 A (54.6 mW), from a die of 0.117 mm2.

The drop report of run 020 was read by rail and by area. The top's own cells
already dropped 3.9% near the north edge, so most of the drop was in the
M8 and M9 mesh between the bumps, whose straps of 1.6 um every 12.5 um give
3.1 ohm a square for each net at the command's 0.401 ohm a square.

2 Scratch analysis
==================

A scratch script (not kept in the repository) read run 020's routed top,
rebuilt its grid with the layout tool's grid generator, set the sheet and
via resistances that sign-off uses, each instance's power from sign-off's
power report of run 020 and each slice at 68.4 mW, and fed each rail at the
bump points under each pad. It read 5.22% and 4.59% on the grid as built
(sign-off: 5.97% and 5.68%), and then:

================================================  ========  ========
Grid                                              VDD       VSS
================================================  ========  ========
First grid (run 020)                              5.22%     4.59%
M8 and M9 at 2 um every 6 um                      2.01%     1.70%
... and M7 every 5.4 um                           1.29%     1.46%
... M7 at 1.088 um every 10.8 um instead          1.77%     not run
Bump pitch 45 um instead of 50 um (M8 and M9 as   1.31%     not run
above, M7 as built)
================================================  ========  ========

The M8 and M9 straps of 2 um every 6 um are the widest that the rules allow
(2 um) at the spacing they ask of long wide edges (1 um). The bump pitch is
the chip's, and was left at 50 um.

3 Layouts
=========

Both layouts were built from the same RTL and synthesized netlist as run
020, on the slice of run 020, at 4 threads.

* M8 and M9 at 2 um every 6 um and M7 every 5.4 um (commit 5867933): the
  router had not converged after 24 passes, at 130 to 230 violations on M2
  and M4, where run 020's had none after 12; it was stopped. Placement was
  not the same as run 020's either (the grid changes the placer's routing
  estimate slightly), so the cause was not isolated.
* M8 and M9 at 2 um every 6 um, M7 as before (commit a1d7fcd): routed with
  no violation after 17 passes, in 928 s. The flow's final report gave
  +19.5 ps of setup and +6.3 ps of hold. Flat timing of both levels
  (``make DESIGN=tse_top check-flat``) passed::

      slow  clk_core  sinks   55268 macros  128 latency  383.32 to  506.05 ps
      slow  clk_cfg   sinks     114 macros    0 latency  441.26 to  502.30 ps
      slow  clk_core  skew   63.79 ps (flops alone 59.85)
      slow  setup     slack    18.05 ps
      fast  hold      slack     6.32 ps
      FLAT TIMING PASS

4 Timing audit retried
======================

The sign-off command was at version 1.6d, and its own notes ask that every
'tool:' item be tried again. The top's functional and shift-mode timing
audit ran on run 020's layout from 20:18 (``--only
clocks,sdc,constrained,exceptions``). The six timing sessions took about 20
minutes each, two at a time. The two audits then started at 21:30. By 22:19
the functional audit had traced 1,380 of the top's 2,263 ports in its first
pass (before the exceptions), at about 14 ports a minute at the end, with a
second pass still to come, so it was stopped. The four items stay pending
with a 'tool:' reason, and flat timing stands in.

5 Sign-off figures
==================

``signoff run signoff/tse_top.toml --only
bench,size,placement,routing,power,ir,slack --record -j 11`` ran on this
layout, with the slice's whole run of run 020 beside it. Size, placement,
bench, slack and power passed. The top's own cells drew 54.6 mW on the
workload, and with the eight slices at 68.4 mW each the block drew about
602 mW (estimate). The drop check failed on both rails, under its pending
row::

    OPEN  ir           0 of 2 items passed, 8021 s
            fail drop/VDD: 3.3857 % (at most 2.5), 23.7 mV at u_slice2 (188.568, 253.077)
            fail drop/VSS: 3.3366 % (at most 2.5), 23.4 mV at u_slice5 (115.56, 67.797)

6 The drop after the new grid
=============================

The drop map of the check was read by area. The top's own cells dropped at
most 9.6 mV (1.4%), so the M8 and M9 mesh now meets its share. The slices
read 13 to 24 mV. The scratch analysis of section 2 ran in the layout tool
and gave 2.00% on this layout, with the slices at 6 to 14 mV. Run again with
the sign-off command's own solver on its database of this layout, it gave
3.38%, as the check did, so the two solvers take a hardened block's current
in differently, and the scratch figures of section 2 are the layout tool's.
With the sign-off solver, changes of the M7 straps alone gave:

==================================================  ========  ========
M7 straps (each net)                                VDD       VSS
==================================================  ========  ========
0.544 um every 10.8 um (as built)                   3.38%     not run
1.088 um every 10.8 um                              3.09%     not run
0.544 um every 10.8 um, moved by 5.4 um             3.52%     not run
0.544 um every 5.4 um                               2.37%     not run
0.544 um every 10.428 um, VDD over slice centres    1.69%     3.47%
0.544 um every 10.428 um, VSS over slice centres    3.47%     not run
==================================================  ========  ========

Moving the straps by 5.4 um moved the worst slice from ``u_slice2`` to
``u_slice0``, and the pitch of 10.428 um, the slices' pitch of 73.008 um
over 7, gave the same place over every slice. The solver thus takes each
slice's current in near its centre, and the slice's drop depends on how far
the nearest strap of each rail crosses from it. The next grid needs a strap
of each rail close to every slice's centre, for example a pair of M7 straps
of the slices' own macro grid at the centre, and then a layout and a whole
run to judge it. That was not done in this run.
