===============================
Barreleye-TSE integration notes
===============================

1 Block
=======

Barreleye-TSE receives one ODUC8 line as eight 100G instances from the framer,
removes the skew between them, demaps up to ``NUM_CHANNELS`` ODUflex channels
and delivers their data words on eight client lanes toward the ODU switch
fabric. The chip places four of these blocks. Each block is a hard macro
(``tse_top``) that contains eight placements of the hardened partition
``tse_slice``. Its ports and registers are given in the Barreleye-TSE
interface specification, and its design in the Barreleye-TSE specification.

2 Clocks
========

The block takes two clocks at its southwest corner. Their relation is below.

============  ========  ===================  =====================================
Clock         Period    Insertion at most    Relation
============  ========  ===================  =====================================
``clk_core``  1.000 ns  595 ps               Reference
``clk_cfg``   2.000 ns  714 ps               ``clk_core`` divided by two outside
                                             the block, rising edges on every
                                             second ``clk_core`` rising edge
============  ========  ===================  =====================================

The insertion limits let the chip balance the block against the framer and
the fabric. The block times all paths between the two clocks as synchronous
paths and has no synchronizer between them, so the chip's clock plan must
deliver the two clocks to the block's pins with their edges aligned.
In the ``shift`` mode both clocks must run at 10 ns and in phase, so the
divider that makes ``clk_cfg`` must be bypassed while ``test_mode`` is high.

3 Resets
========

The block has one active-low reset per clock, ``rst_core_n`` and
``rst_cfg_n``. Each may be asserted at any time without regard to its clock
and is released inside the block through a two-stage synchronizer. The
registers reset synchronously, so each reset must be held for at least 8
cycles of its own clock with that clock running. The two resets may be applied
in either order or alone. A ``clk_cfg`` reset alone leaves traffic running. A
``clk_core`` reset alone clears the whole datapath and every configuration
register, and the AXI4-Lite slave accepts no access while it lasts. The full
effect of each is given in the Barreleye-TSE interface specification, section
2.2.

With ``test_mode`` high the synchronizers are bypassed and both resets act
directly from their pins.

4 Port timing
=============

The external budgets that the block's constraints assume are below. Every
port is assumed to be driven by a ``BUFx4_ASAP7_75t_L`` and to drive a load of
10 fF.

+----------------------------+----------------+----------------+----------------+
| Ports                      | Clock          | Input delay    | Output delay   |
+============================+================+================+================+
| ``lineN_*``                | ``clk_core``   | 0 to 400 ps    |                |
+----------------------------+----------------+----------------+----------------+
| ``laneN_*``                | ``clk_core``   |                | 0 to 500 ps    |
+----------------------------+----------------+----------------+----------------+
| ``s_axi_*``                | ``clk_cfg``    | 0 to 1,000 ps  | 0 to 1,000 ps  |
+----------------------------+----------------+----------------+----------------+
| ``cfg_irq``                | ``clk_cfg``    |                | 0 to 1,000 ps  |
+----------------------------+----------------+----------------+----------------+
| ``scan_in``, ``scan_out``  | Both, in the   | 0 to 4,000 ps  | 0 to 4,000 ps  |
|                            | shift mode     |                |                |
+----------------------------+----------------+----------------+----------------+

The AXI4-Lite ports and ``cfg_irq`` are on ``clk_cfg`` and must be timed
against it, not against ``clk_core``. ``cfg_irq`` is a level from a
``clk_cfg`` register. The reset inputs are asynchronous and go only to the
synchronizers. ``scan_en`` and ``test_mode`` are static in the ``func`` mode.

5 Pin sides
===========

The pins are placed on the die edges as below. N is 0 to 7.

========================================  ==========================================
Ports                                     Edge
========================================  ==========================================
``clk_core``, ``clk_cfg``                 Southwest corner
``line0_*`` to ``line3_*``                North, each over the column of its slice
``line4_*`` to ``line7_*``                South, each under the column of its slice
``laneN_*``                               East, lane 0 northmost
``s_axi_*``, ``cfg_irq``                  West
``rst_core_n``, ``rst_cfg_n``             West
``scan_en``, ``test_mode``, ``scan_*``    West
========================================  ==========================================

The block uses M1 to M7 for signals and M8 and M9 for power, so no chip-level
signal can be routed over it. The pin positions are given in the block's LEF
view.

6 Power
=======

The block has one supply (``VDD``) and one ground (``VSS``), with no power
switch. Its grid is an M8 and M9 mesh, and its supply pins are the M9 straps,
which the chip feeds from its bumps. The slices' grids join the mesh through M7
inside the block. The static drop limit of 3% per rail is shared as 2.5% in
the top's mesh, measured from the bump sources, and 0.5% inside each slice.
The bump pattern that the top's ir check assumes is given in Barreleye-TSE top
floorplan.

Each of the 64 SRAM macros is assumed to draw 2.5 mW, 160 mW in all. The
power of the logic is taken from the sign-off power check on the full-load
workload: 68.5 mW for one slice at TT, 64.1 mW of it the SRAMs (run 012), and
44.5 mW for the top's own logic (run 014), about 0.59 W for the block.
Because the macro has a typical Liberty view alone, all power figures of the
block are estimates.

7 Views
=======

7.1 Slice views
---------------

The top uses the views of ``tse_slice`` below. All are built from the slice's
routed database by the project's Makefile.

=================  ===========================================================
View               Use in the top
=================  ===========================================================
LEF abstract       Placement and routing. Line pins on the north edge, all
                   others on the south edge, supply pins as M6 straps, M1 to
                   M6 blocked
Liberty            Timing of the top at the slow corner (SS, 0.63 V, 100 C)
                   and the fast corner (FF)
Netlist            Gate-level simulation and equivalence of the top
SPEF               Flat timing across both levels
GDS                Merged into the top's GDS
=================  ===========================================================

The slice is placed eight times, R0 in the north row (``u_slice0`` to
``u_slice3``) and MX in the south row (``u_slice4`` to ``u_slice7``).

7.2 Hand-off views
------------------

The block is handed over as GDS, LEF, Liberty at both corners, netlist, SPEF
and SDC, built by the project's Makefile. The Liberty timing of the block
rests on the typical-only SRAM view and is therefore an estimate.

8 Scan
======

All flops are on scan chains. The block has 8 chains at ``scan_in[7:0]`` and
``scan_out[7:0]``, and each slice has 4. Top-level chain N runs through the
four chains of slice N in series, and the top's own flops are stitched into
the same eight chains. The scan flops have an inverting output only, so a
chain inverts its data at every stage. Shifting runs at 100 MHz in the
``shift`` mode (``scan_en`` and ``test_mode`` high), with all clock gates open
and the reset synchronizers bypassed. The chain lengths are reported by the
scan stitch of each level.

9 Bringing up a line
====================

Both clocks must be running and both resets released. Software then brings up
the line in the following steps.

1. Read ``ID`` and check that it is 0x54534501.
2. Write ``LINE_CONFIG`` with the number of instances in use, n (8 for ODUC8,
   the reset value). Slices 0 to n-1 are enabled.
3. For each channel whose Cm is known in advance, write ``CH_CM_INIT[c]`` with
   the Cm and bit 31 set. A channel without it discards its first multiframe
   (about 23 us), because a received Cm applies to the next multiframe.
4. Write ``PMAP[32 * instance + slot]`` for each allocated slot, with the
   valid bit, the lane and the channel.
5. Write ``MAP_CONTROL`` with the commit bit, and check that ``MAP_STATUS``
   shows ``pending_ready`` set and ``error`` clear.
6. Write ``MAP_CONTROL`` with the force bit. Before common reading starts the
   maps swap at once, which ``AMAP`` then shows.
7. Write ``IRQ_ENABLE`` with the alarms that should raise ``cfg_irq``.
8. Wait until ``DESKEW_STATUS`` shows reading, and in-frame and multiframe
   lock for slices 0 to n-1.
9. Clear ``ALARM`` by writing ones, and read the clear-on-read counters once
   to start them from zero.

10 Resizing a channel
=====================

A hitless resize is driven by the G.7044 overhead that arrives on the line.
Software prepares the target map, and the resize controller switches to it
when the sequence completes. The steps are below.

1. Wait until ``MAP_STATUS.passed`` is set after the last switch.
2. Write the ``PMAP`` entries that change: slots added to the channel with its
   channel number and a lane, and slots removed with the valid bit clear.
3. Write ``MAP_CONTROL`` with the commit bit, and check that
   ``MAP_STATUS.error`` is clear.
4. Follow the channel's state in ``CH_STATUS[c]``. When the sequence completes,
   the controller switches at the agreed multiframe boundary and sets
   ``ALARM.switch_done`` and ``ALARM.resize_done``.
5. Wait for ``MAP_STATUS.passed`` before the next ``PMAP`` write.

If ``ALARM.resize_error`` is set, the channel has returned to IDLE without a
switch, and software must rewrite the pending map before it tries again. The
states of the controller and the messages that each accepts are given in
Barreleye-TSE resize control.

11 Limits
=========

11.1 Software
-------------

Software must keep the limits below. Those marked as checked are enforced by
the block, and the others are not checked.

+----------------------------------------------------------+----------------------+
| Limit                                                    | Enforcement          |
+==========================================================+======================+
| ``LINE_CONFIG`` is 0 to 8                                | Not checked          |
+----------------------------------------------------------+----------------------+
| A valid slot belongs to an enabled instance              | Not checked          |
+----------------------------------------------------------+----------------------+
| A channel number is below ``NUM_CHANNELS``               | Checked at commit    |
+----------------------------------------------------------+----------------------+
| A lane carries at most 20 slots                          | Checked at commit    |
+----------------------------------------------------------+----------------------+
| A lane carries at most ``NUM_CHANNELS / 4`` channels     | Checked at commit    |
+----------------------------------------------------------+----------------------+
| A channel on several lanes is carried by each in client  | Checked at commit    |
| order                                                    |                      |
+----------------------------------------------------------+----------------------+
| No ``PMAP`` write between a switch and                   | Refused with SLVERR  |
| ``MAP_STATUS.passed``                                    |                      |
+----------------------------------------------------------+----------------------+
| Every write has ``s_axi_wstrb`` of 4'b1111               | Refused with SLVERR  |
+----------------------------------------------------------+----------------------+
| The pending map of a slice is written through ``PMAP``,  | Refused with SLVERR  |
| not through the slice window                             |                      |
+----------------------------------------------------------+----------------------+
| The clear-on-read counters are read by one agent only    | Not checked          |
+----------------------------------------------------------+----------------------+

11.2 Line
---------

The line must keep the limits below, which the deskew range rests on.

+----------------------------------------------------+----------------------------+
| Limit                                              | Value                      |
+====================================================+============================+
| Skew between any two instances                     | At most 250 ns             |
+----------------------------------------------------+----------------------------+
| Excess or deficit of one framer input in any       | At most 16 words           |
| window, against 822.3 words per 1,000 cycles       |                            |
+----------------------------------------------------+----------------------------+
| Line mode                                          | Instances 0 to n-1 in use  |
+----------------------------------------------------+----------------------------+

The deskew range of the 256-word depth is derived as 262 ns in the
Barreleye-TSE interface specification, section 6.1. The burst bound is given
in its section 4.5.
