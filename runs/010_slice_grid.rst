========================
Run 010: slice grid drop
========================

1 Result
========

The sign-off ir check on the routed slice of run 003 failed at the north-east
deskew macro::

    FAIL  ir  0 of 2 items passed
        fail drop/VDD: 0.83214 % (at most 0.5), 5.82 mV at u_deskew.u_ram_b1_hi.u_macro
        fail drop/VSS: 0.74729 % (at most 0.5), 5.23 mV at u_deskew.u_ram_b1_hi.u_macro

2 Diagnosis
===========

Each SRAM draws about 8.0 mW in the workload, 5.5 mW from its typical-only
view and the 2.5 mW that the specification assumes, so the eight SRAMs are
about 94% of the slice's 68 mW and every figure here is an estimate. On the
5.4 um strap pitch exactly one M5 strap of each net crossed each 8.36 um
macro. A macro's whole current, about 11.4 mA, went through one via for each
M4 supply bar into that 0.12 um strap and up through about six M5 to M6 vias.

3 Fix
=====

Each SRAM column gets extra M5 strap pairs at 1.35 um, a quarter of the core
pitch and in phase with it, so six pairs cross every macro and meet every M6
strap above it. The straps run the full core height and also cover the halo
and the hold-buffer room. A first try with straps over the macros alone moved
the worst drop to the SRAM clock buffers in the hold room, 4.5 um from the
nearest strap, which the full-height straps then fed. The M6 supply pins are
unchanged.

==========================  ==========  ==========
Run                         VDD         VSS
==========================  ==========  ==========
Before (run 003)            0.832%      0.747%
Straps over macros only     0.876%      0.735%
Final                       0.249%      0.232%
==========================  ==========  ==========

The final layout routes with no violation, and sign-off's slack check gives
+198.7 ps setup at the slow corner and +7.6 ps hold at the fast one. The
global route has no overflow, with 9% less M5 capacity. DRC, LVS, electrical
and clock checks were not rerun on this layout in this run.
