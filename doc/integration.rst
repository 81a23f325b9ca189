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

Every measured figure below names the run that made it. The run records are
kept with the implementation, and a figure is replaced when a later run
measures it again. Figures that rest on the SRAM's typical-only view, or on
the slice's timing view at the top, are estimates.

2 Clocks
========

2.1 Pins and relation
---------------------

The block takes two clocks on M7 pins at the southwest corner of the die,
placed there by the chip's clock plan. Their relation is below.

============  ========  ===================  =====================================
Clock         Period    Insertion at most    Relation
============  ========  ===================  =====================================
``clk_core``  1.000 ns  595 ps               Reference
``clk_cfg``   2.000 ns  714 ps               ``clk_core`` divided by two outside
                                             the block, rising edges on every
                                             second ``clk_core`` rising edge
============  ========  ===================  =====================================

The block times all paths between the two clocks as synchronous paths and has
no synchronizer between them, so the chip's clock plan must deliver the two
clocks to the block's pins with their edges aligned. In the ``shift`` mode both
clocks must run at 10 ns and in phase, so the divider that makes ``clk_cfg``
must be bypassed while ``test_mode`` is high.

2.2 Measured insertion and skew
-------------------------------

The chip balances the framer and the fabric against the insertion below. The
insertion is the latest arrival, derates included, at any register or SRAM
clock pin of either level, counted from the block's clock pin. The skew is
the spread of those arrivals, each taken midway between early and late. The
figures come from the flat timing check of the whole block on the extracted
wires of the final layout, at the slow corner (SS, 0.63 V, 100 C) and the
fast corner (FF, 0.77 V, 0 C), in run 023 (the layout with the paired M7
straps and the map checker in the spine). Runs 024 and 025 built the same
layout and read the same figures. The slice's own figures come from
the slice's sign-off run 020.

=========================  ==========  ==========  ====================================
Figure                     Slow        Fast        Run
=========================  ==========  ==========  ====================================
``clk_core`` insertion     428.3 ps    290.3 ps    Run 023, flat timing
``clk_cfg`` insertion      431.9 ps    284.2 ps    Run 023, flat timing
``clk_core`` skew          62.5 ps     44.1 ps     Run 023, flat timing
``clk_cfg`` skew           6.4 ps      5.8 ps      Run 023, flat timing
Slice's own insertion      169.3 ps                Run 020, slice sign-off clocks
Slice's own skew           15.9 ps                 Run 020, slice sign-off clocks
=========================  ==========  ==========  ====================================

The top's tree brings ``clk_cfg`` to the mean arrival of the ``clk_core``
registers, so the two clocks stay aligned at the registers when they are
aligned at the pins.
The slice's insertion is held in its timing views, which the top's tree
balances against.

3 Resets
========

The block has one active-low reset per clock, ``rst_core_n`` and
``rst_cfg_n``. Each passes through a two-stage synchronizer in the west strip
of the top, which carries both the assertion and the release, because every
register resets synchronously. A reset therefore acts two edges of its own
clock after the pin changes, and the core reset reaches the slices one
``clk_core`` edge later through a pipeline register beside each slice. Each
clock must run while its reset is asserted. The shortest pulses that the
top-level testbench applies are 20 ``clk_core`` cycles on ``rst_core_n``
(``+test=reset_core``) and 40 ``clk_cfg`` cycles on ``rst_cfg_n``
(``+test=reset_cfg``), so the chip must hold each reset at least that long.
Shorter pulses are not tested.

The sequence of each domain is below. The two resets may be applied in
either order or alone.

==============  ==============================================================
Reset           Sequence
==============  ==============================================================
``rst_core_n``  Asserted at any time. Lane outputs go low within 4
                ``clk_core`` cycles, line words are discarded, and the
                AXI4-Lite slave holds its ready outputs low. Every
                ``clk_core`` register, including the configuration registers
                and both owner maps, returns to its reset value. After
                release the block aligns again and software must configure
                it again (section 9).
``rst_cfg_n``   Asserted at any time. The AXI4-Lite slave and its half of the
                register bus bridge return to idle and hold their ready
                outputs low. Traffic and every configuration register are
                unaffected. No reconfiguration is needed after release.
==============  ==============================================================

The first AXI4-Lite access presented in the first ``clk_cfg`` cycle after both
resets are released is accepted. The effect of each reset on an access in
flight is given in the Barreleye-TSE interface specification, section 2.2.
With ``test_mode`` high the synchronizers are bypassed and both resets act
directly from their pins.

4 Port timing
=============

4.1 Budgets
-----------

The external budgets that the block's constraints assume are below. Every
input is assumed to be driven by a ``BUFx4_ASAP7_75t_L`` and every output to
drive 10 fF. Port delays count from the mean clock arrival at the block's
registers, not from the clock pin. The block's timing views and its written
SDC of each mode carry that reference, so the chip's timing of these ports
takes it from them.

+----------------------------+----------------+----------------+----------------+
| Ports                      | Clock          | Input delay    | Output delay   |
+============================+================+================+================+
| ``lineN_*``                | ``clk_core``   | 0 to 400 ps    |                |
+----------------------------+----------------+----------------+----------------+
| ``laneN_*``                | ``clk_core``   |                | 0 to 500 ps    |
+----------------------------+----------------+----------------+----------------+
| ``s_axi_*``                | ``clk_cfg``    | 0 to 1,000 ps  | 0 to 1,000 ps  |
+----------------------------+----------------+----------------+----------------+
| ``scan_en``, ``scan_in``,  | ``clk_core``,  | 0 to 4,000 ps  | 0 to 4,000 ps  |
| ``scan_out``               | ``shift`` mode |                |                |
+----------------------------+----------------+----------------+----------------+

The ports without a budget are bounded inside the block instead. The wire
from the interrupt register to ``cfg_irq`` is held to 1,000 ps, the reset
inputs to one ``clk_core`` period, and ``scan_in`` in the ``func`` mode to
800 ps. In the ``func`` mode ``scan_out`` of the stitched netlist is
constant, because its AND gate with ``test_mode`` holds it low, and it
carries no constraint.
``scan_en`` and ``test_mode`` are static in the ``func`` mode. The
derivation of each bound is given in Barreleye-TSE top port budgets.

4.2 Port registers
------------------

The first or last register behind each port group is listed below.

====================================  ==================================================
Ports                                 Register
====================================  ==================================================
``lineN_*``                           Input register of slice N's aligner, at the
                                      slice's north edge. The top holds only a port
                                      buffer and the strip wire
``laneN_*``                           Lane output registers in the east strip, beside
                                      the lane pins
``s_axi_*``                           AXI4-Lite slave registers in the west strip
``cfg_irq``                           Interrupt register of the ``clk_cfg`` domain, in
                                      the west strip
``rst_core_n``, ``rst_cfg_n``         First stage of the reset synchronizers, in the
                                      west strip
``scan_in[n]``                        First flop of slice n's first chain
``scan_out[n]``                       Last top flop of chain n, through an AND gate
                                      with ``test_mode``, so the port reads low in
                                      functional mode
====================================  ==================================================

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

6.1 Supply straps
-----------------

The block has one supply (``VDD``) and one ground (``VSS``), with no power
switch. Each level's grid ends in supply pins on its top power layer, as
below.

==========  ==========================================  ========================
Level       Straps                                      Supply pins
==========  ==========================================  ========================
Top         M9 vertical and M8 horizontal, 2 um wide    M9 straps
            at a 6 um pitch over the whole core,
            M7 strap pairs at 10.43 um joining the
            slices, one pair over each slice's middle
Slice       M5 vertical at 5.4 um, denser over the      M6 straps
            SRAM columns, M6 horizontal at 5.4 um
==========  ==========================================  ========================

The chip feeds the M9 straps from its bumps. The top's drop check assumes each
rail's bumps 50 um apart in both directions, with the ``VSS`` array offset by
25 um in x and y, as derived in Barreleye-TSE top floorplan. A different bump
pattern must be checked again.

6.2 Static drop
---------------

The static drop limit of 3% per rail is shared as 0.5% inside each slice and
2.5% in the top's mesh, because the drops of the two levels add. The measured
drops are below, each from its level's sign-off drop check. The check counts
each SRAM macro at its Liberty view's power plus the 2.5 mW of the limits
(8.0 mW in all), and each slice at its own run's power. They rest on the
SRAM's typical-only view and are estimates.

============  ==========  =============  =============  ==================
Level         Share       ``VDD``        ``VSS``        Run
============  ==========  =============  =============  ==================
Slice         0.5%        0.30%          0.25%          Run 026
Top           2.5%        1.81%          1.62%          Run 026
Sum           3%          2.11%          1.87%
============  ==========  =============  =============  ==================

The top's figures come from its whole sign-off run of commit 2152803 (run
026), with each slice at its own run's power. The worst
points are at the slices' nodes, where the drop check takes each slice's
current in at the middle of its M6 supply straps.

6.3 Power
---------

The power on the full-load workload at the typical corner is 68.4 mW for one
slice (run 026, the slice's sign-off), 64.1 mW of it the eight SRAMs, and
600.6 mW for the whole block (run 026, the top's sign-off), of
which 53.4 mW is the top's own logic at 32 channels. Because the SRAM has a
typical Liberty view alone, these figures are estimates.

7 Scan
======

All flops are on scan chains. The block has 8 chains at ``scan_in[7:0]`` and
``scan_out[7:0]``, and each slice has 4. Top-level chain n runs through the
four chains of slice n in series, and then through the top's own flops on
that slice's side of the spine to ``scan_out[n]``. The SRAM macros are not
scanned and have no test access.

The chains are shifted in the ``shift`` mode as follows:

1. Drive ``test_mode`` and ``scan_en`` high. Every clock gate opens and both
   reset synchronizers are bypassed, so ``rst_core_n`` and ``rst_cfg_n`` must be
   held high.
2. Run both clocks at 10 ns with their rising edges together.
3. Present each bit on ``scan_in[n]`` within the input budget of section 4.1.
   A bit shifts one flop on each rising edge of ``clk_core``.
4. Read ``scan_out[n]`` within the output budget of section 4.1. The bit
   presented before edge k leaves after edge k + L, where L is the chain's
   length. Every scan flop has an inverting output alone, so the bit is
   inverted when L is odd.

The chain lengths are below. The scan stitch of each level writes them, and
the scan shift check confirms them on the final netlists.

============  =======================  ========================================
Level         Length                   Run
============  =======================  ========================================
Slice         562, 563, 562, 563       Scan shift check, final netlists of
                                       run 026 (commit 2152803)
Top           6,906 (chains 0, 4 and   Scan shift check, final netlists of
              6) and 6,907             run 026 (commit 2152803)
============  =======================  ========================================

8 Views
=======

8.1 Hand-off views
------------------

Each level's views are built from its routed database by
``make DESIGN=tse_slice gds views`` and ``make DESIGN=tse_top gds views``,
the slice first, and are written to ``build/DESIGN/views``. The top's build
takes the slice's views by itself. The views are below. DESIGN is
``tse_slice`` or ``tse_top``.

=======================  ======================  =========================================
File                     Corner or mode          Content and basis
=======================  ======================  =========================================
``DESIGN.gds``           None                    Final layout merged with the cell layouts
                                                 and, at the top, the slice's GDS. The
                                                 kit ships no layout of
                                                 ``fakeregfile_128x64``, so its 64
                                                 placements are empty cells of that name
                                                 that the chip's assembly must fill
``DESIGN.lef``           None                    Abstract with the pins, and every layer
                                                 that the level uses blocked over the
                                                 whole block (M1 to M6 in the slice, M1
                                                 to M9 at the top). The supply pins are
                                                 the slice's M6 and the top's M9 straps
``DESIGN_slow.lib``      SS, 0.63 V, 100 C       Timing model on the extracted wires,
``DESIGN_typical.lib``   TT, 0.70 V, 25 C        each corner written in a session of its
``DESIGN_fast.lib``      FF, 0.77 V, 0 C         own, from the constraints without the
                                                 input driver. Estimates, because the SRAM
                                                 view is typical only, and at the top
                                                 because the slices enter by their own
                                                 timing views
``DESIGN.v``             None                    Routed netlist without fill and tap
                                                 cells. At the top the slices are
                                                 instances of ``tse_slice``
``DESIGN.spef``          Slow and fast           Extraction of the final layout. The kit
                                                 has one rule set, so one file serves
                                                 both corners. The top's file holds the
                                                 top's wires alone, and the slice's file
                                                 is read once for each slice instance
``DESIGN_func.sdc``      ``func``                Constraints of the level read in that
``DESIGN_shift.sdc``     ``shift``               mode on the routed layout and written in
                                                 plain commands. Port delays refer to the
                                                 register clock pin nearest the mean
                                                 arrival (``-reference_pin``)
=======================  ======================  =========================================

The Liberty views are written in the flow's own mode, in which ``scan_en`` is
free and ``test_mode`` low, at the ``func`` periods.

The views of each level are read back by ``make DESIGN=tse_slice
views-check`` and ``make DESIGN=tse_top views-check``, which print one line
for each row below and fail when a row does not hold. ``VIEWS_BUILD`` names
the build folder whose views are read (``build`` unless it is given). The
figures come from that check on the build of commit 2152803 in run 026.

==================  ==========================================================
View                Read back
==================  ==========================================================
GDS                 Opened with KLayout's Python module. Top cell and outline
                    equal the LEF's (62.64 x 120.96 um and 366.012 x
                    320.49 um), eight ``tse_slice`` cells with their layout
                    in the top, and eight empty SRAM cells in each slice
LEF                 Read by the layout tool with the kit's technology LEF.
                    431 pins in the slice and 2,265 in the top, ``VDD`` and
                    ``VSS`` included
Liberty             All three corners of each level read by the layout tool,
                    with the same 429 and 2,263 signal pins as the LEF
Netlist, SPEF,      Linked from Liberty (11,344 and 179,608 instances, every
SDC                 one with a Liberty cell), the SPEF read, and each mode's
                    SDC read and timed without error. The ports equal the
                    LEF's signal pins. Every loaded driver is annotated, and
                    only drivers without a load are not (14 in the slice and
                    120 in the top). The written ``func`` SDC gave the slack
                    of the level's own constraints read in that mode, within
                    the check's 0.05 ps
==================  ==========================================================

The worst slack of those sessions is below. Each session loads the slow
corner alone, with the ``shift`` mode at its 10 ns period, so these are not
sign-off figures.

==========  ==========================  ============  ============
Level       Constraints                 Setup         Hold
==========  ==========================  ============  ============
Slice       Written ``func`` SDC        167.54 ps     17.23 ps
Slice       Own, ``func`` mode          167.54 ps     17.23 ps
Slice       Written ``shift`` SDC       9,167.54 ps   17.23 ps
Top         Written ``func`` SDC        24.90 ps      19.96 ps
Top         Own, ``func`` mode          24.90 ps      19.96 ps
Top         Written ``shift`` SDC       916.90 ps     19.96 ps
==========  ==========================  ============  ============

8.2 Views that the top's build reads
------------------------------------

The slice's abstract and timing views also stand in ``build/tse_slice``
(``tse_slice.lef`` and ``tse_slice_slow.lib``, ``_typical.lib`` and
``_fast.lib``), where the top's flow and sign-off read them. ``make
DESIGN=tse_slice block-views`` builds them alone, from the database that
``VIEW_STAGE`` names. CI takes them from the placed database
(``VIEW_STAGE=3_place``), and views from a placed database are estimates and
are never handed off. The slice is placed eight times, R0 in the north row
(``u_slice0`` to ``u_slice3``) and MX in the south row (``u_slice4`` to
``u_slice7``).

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

11 Bonded channels at the fabric
================================

A channel of more than 20 slots is carried on several lanes, each with a
fixed subset of its slots, and every lane of the channel makes the same data
or stuff decision for each entity. The fabric rebuilds the channel from two
sideband outputs of each lane. ``laneN_first`` is high on the first data word
of each entity on lane N, and ``laneN_map`` gives the map version under which
the word's multiframe was written (0 after reset, toggled at every map
switch, and shown in ``MAP_STATUS.version``).

The fabric takes the entities of one version on each lane in the order
delivered. The n-th entity of a version on one lane and the n-th entity of
the same version on every other lane of that version's map form one entity of
the channel, whose words are put in client order by the slots that this map
gives each lane. Stuff entities are delivered on no lane, and after a restart
of alignment the count starts again on every lane. The lanes carry no mark of
a restart. The fabric learns of it from ``ALARM.realign``.

A switch is made for the channels in its mask, each at its own G.7044
boundary, but the version toggles at every switch, whatever channels it
moves. Every lane of a channel passes each switch at the same multiframe
boundary, so a channel that a switch does not move carries on under the new
version on the same lanes, and the count of entities stays aligned across its
lanes. The map of a version is therefore the active map that the switch
leaves, which can differ from the pending map that software wrote while other
channels have switches outstanding. ``AMAP`` reads the active map, and
``MAP_LAST_MASK`` names the channels of the last switch. The rule, with an
example of a switch that changes a channel's lanes, is specified in the
Barreleye-TSE interface specification, section 5, and the switch in its
section 8.2, which govern where this summary differs.

12 Limits
=========

12.1 Software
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
| No ``PMAP`` write touches a channel whose bit in         | Refused with SLVERR  |
| ``MAP_OUTSTANDING`` is set and that can't be withdrawn   |                      |
| (interface specification, section 9.1)                   |                      |
+----------------------------------------------------------+----------------------+
| Every write has ``s_axi_wstrb`` of 4'b1111               | Refused with SLVERR  |
+----------------------------------------------------------+----------------------+
| The pending map of a slice is written through ``PMAP``,  | Refused with SLVERR  |
| not through the slice window                             |                      |
+----------------------------------------------------------+----------------------+
| The clear-on-read counters are read by one agent only    | Not checked          |
+----------------------------------------------------------+----------------------+

12.2 Line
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
