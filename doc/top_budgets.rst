===============================
Barreleye-TSE top port budgets
===============================

1 Clocks
========

The top has two clocks, each declared on its own port. ``clk_cfg`` is
``clk_core`` divided by two outside the block, with its rising edges on every
second rising edge of ``clk_core``, so the two are declared with a common
origin and no clock group, and every path between them is timed as a
synchronous path. The clocks of each mode are listed below.

============  =========  ==========  ===========  ================  ==========
Clock         Port       ``func``    ``shift``    Insertion limit   Skew limit
============  =========  ==========  ===========  ================  ==========
``clk_core``  clk_core   1,000 ps    10,000 ps    595 ps            100 ps
``clk_cfg``   clk_cfg    2,000 ps    10,000 ps    714 ps            100 ps
============  =========  ==========  ===========  ================  ==========

Both clocks carry an uncertainty of 30 ps for setup and 8 ps for hold. Cells
and nets are derated by 5% early and late. Setup is timed at the slow corner
(SS, 0.63 V, 100 C) and hold at the fast corner as well. The share of the
insertion and skew limits between the trunk, the spine tree and the slices is
derived in the Barreleye-TSE specification, section 14.8.

2 Modes
=======

The constraints read the mode from sign-off and hold the test inputs by case
analysis, as below. The flow reads the same file without a mode.

=========  ===================================  =========================================
Mode       Case analysis                        Purpose
=========  ===================================  =========================================
``func``   ``scan_en`` = 0, ``test_mode`` = 0   Functional timing
``shift``  ``scan_en`` = 1, ``test_mode`` = 1   Scan shift at 100 MHz, reset bypassed
Flow       ``test_mode`` = 0                    Functional clocks, with ``scan_en`` free,
                                                so that shift paths are repaired for hold
=========  ===================================  =========================================

3 Port budgets
==============

Every input is driven by a BUFx4_ASAP7_75t_L and every output carries 10 fF.
Port delays count from the mean clock arrival at the registers once the tree
is built, and from the ideal clock before it. A port carries a delay only in a
mode for which the specification gives it a budget. The budgets are listed
below, with the time that each leaves inside the top after the setup
uncertainty.

=========================================  ==========  =======  ==========  ========  ===========
Ports                                      Clock       Mode     Max delay   Min       Left inside
=========================================  ==========  =======  ==========  ========  ===========
``lineN_data``, ``lineN_valid``            clk_core    func     400 ps in   0         570 ps
``laneN_data``, ``laneN_valid``,           clk_core    func     500 ps out  0         470 ps
``laneN_channel``
``s_axi_*`` inputs                         clk_cfg     func     1,000 ps    0         970 ps
``s_axi_*`` outputs                        clk_cfg     func     1,000 ps    0         970 ps
``scan_en``, ``scan_in``                   clk_core    shift    4,000 ps    0         5,970 ps
``scan_out``                               clk_core    shift    4,000 ps    0         5,970 ps
=========================================  ==========  =======  ==========  ========  ===========

The ports that have no budget in a mode are bounded by a maximum delay, as
below, so that every port that a path reaches is timed in every mode.
``scan_out`` takes neither a delay nor a bound in the functional mode once
the chains are stitched: an AND gate with ``test_mode``, which that mode
holds low, drives it, so it is constant and no path reaches it. In the
synthesized netlist, before the stitch, it is the last slice's chain output,
and it is bounded to 800 ps as ``scan_in`` is.

=================================  =======  ============  ==========================================
Ports                              Mode     Bound         Reason
=================================  =======  ============  ==========================================
``cfg_irq``                        Both     1,000 ps      Held to the AXI4-Lite output budget
``rst_core_n``, ``rst_cfg_n``      Both     One clk_core  Asynchronous, into two-stage
                                            period        synchronizers, or straight into the reset
                                                          tree in shift mode
``scan_in``                        func     800 ps        No data in functional mode
Line, lane and AXI4-Lite ports     shift    10,000 ps     No data while the chains shift
=================================  =======  ============  ==========================================

The resets also have no hold check, because an unclocked input has no
launching edge. ``scan_en`` and ``test_mode`` are constant in both sign-off
modes.

The flow times every port with a delay, because its stage check refuses an
untimed one. It uses the functional budgets above, and gives the scan and test
ports 200 ps, ``cfg_irq`` 1,000 ps and the resets no outside delay. The scan
ports take 20% of the period, not the 40% of shift mode, because
``scan_in[3]`` and ``scan_in[7]`` cross about 350 um from the west edge to
``u_slice3`` and ``u_slice7`` and must still meet the slices' own port budget
of 500 ps there. The resets carry no outside delay, because synthesis merges
the test bypass of the synchronizers into the reset logic, and the timer then
follows the port into the whole reset tree even with ``test_mode`` held low.

The constraints hold no multicycle path and no clock group. The only false
path is the hold check of the two resets.

4 Paths between the top and the slices
======================================

Each slice input is registered next to its pin and each slice output leaves
a register, so every crossing is one register-to-register path of one
``clk_core`` cycle. The slice's constraints give the top's share of each path
as the slice's port delay, and the top's layout must deliver within it. The
shares are listed below by slice port group.

=================================================  =========  =========================================
Slice ports                                        Top share  Top path
=================================================  =========  =========================================
``line_data``, ``line_valid``                      450 ps     Line port (400 ps outside), port buffer
                                                              and strip wire
``dsk_align``, ``dsk_read``, ``dsk_flush``         600 ps     Deskew controller register in the spine
                                                              to all eight slices
``map_switch``                                     600 ps     Resize controller register to all eight
                                                              slices
``rd_req``, ``rd_addr``                            550 ps     Scheduler request register to the slice
``cfg_sel``, ``cfg_wr``, ``cfg_rd``,               600 ps     Bridge in the west strip to all slices
``cfg_addr``, ``cfg_wdata``
``rst_n``, ``slice_enable``                        500 ps     Register in the spine beside the slice
``scan_en``, ``test_mode``, ``scan_in``            500 ps     West edge ports, 200 ps outside in the
                                                              flow
``dsk_mf_start``, ``dsk_in_frame``,                500 ps     Slice pin to the deskew controller
``dsk_mf_lock``, ``dsk_avail``, ``dsk_overrun``
``rd_data``, ``rd_valid``                          500 ps     Slice pin to the spine input register
``oh_*``                                           500 ps     Slice pin to the resize controller and
                                                              Cm table
``cfg_rdata``, ``cfg_rvalid``                      550 ps     Slice pin through the eight-way select to
                                                              the bridge
``scan_out``                                       500 ps     Slice pin to the first top flop of its
                                                              chain
=================================================  =========  =========================================

For a slice input the top share is the time from the clock edge to the slice
pin. For a slice output it is the time from the slice pin to the capturing
register, setup included. The broadcast strobes (``dsk_*`` inputs,
``map_switch`` and the register bus) reach all eight slices from one register,
so their share covers the longest branch, to ``u_slice3`` or ``u_slice7``.

5 Checks
========

The constraints were read in both sign-off modes and in the flow on the first
placement of the top, which was made on the slice's first abstract, whose
arcs are the budgets of section 4. In the flow the placement stage's
constraint check reported nothing once the chains were stitched. The early
sign-off run on the synthesized netlist judged the constraints, as listed with
the flow's runs.
