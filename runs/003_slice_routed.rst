=========================
Run 003: slice routed
=========================

1 Result
========

The slice was taken from its placement through the clock tree, repair,
global and detailed routing, filler and GDS (``make DESIGN=tse_slice``,
4 threads, commit 5f2fa29). Sign-off's timing checks were run on the final
DEF (``signoff run signoff/tse_slice.toml --only slack,electrical,clocks``).
The stage figures are listed below, in ps.

==============  ======  =====  =====  ==========  =====
Stage           WNS     TNS    Hold   Overflow    DRC
==============  ======  =====  =====  ==========  =====
Clock tree      +119.2  0      +10.0  --          --
Global route    +170.1  0      +10.0  0           --
Routed          +182.7  0      +9.6   --          0
==============  ======  =====  =====  ==========  =====

Sign-off gave these lines::

    PASS  slack        36 of 36 items passed
    PASS  electrical   13 of 13 items passed
    PASS  clocks       10 of 10 items passed

Setup is +202.4 ps at the slow corner and hold +7.0 ps at the fast one.
Clock insertion is 182 ps at the slow corner, skew 23.3 ps, port skew
11.4 ps and clock slew 26.4 ps. Paths through the SRAMs rest on their
typical-only view with the 10% derate, so those figures are estimates.

2 Notes
=======

The tree has 88 buffers and one BUFx12f for each SRAM clock pin. About
1,950 hold buffers were added, most of them on scan shift paths between
neighbouring flops. DRC, LVS, power and IR drop were not part of this run.
