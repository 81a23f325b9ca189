===========================
Barreleye-TSE specification
===========================

1 Design
========

Barreleye-TSE is the receive-direction tributary slot and ODUflex demapping
engine for one ODUC8 line. It takes the line as eight 100G instances on eight
128-bit inputs, removes the skew between them, demaps up to ``NUM_CHANNELS``
ODUflex channels, and delivers their data words on eight 128-bit client lanes
toward the ODU switch fabric. The switch chip carries four engines, 3.2 Tb/s
of line side. The block is built in ASAP7 with a core clock of 1.0 GHz. What is
seen at its ports and registers is given in the Barreleye-TSE interface
specification.

1.1 Levels
----------

The design has two levels. The partition ``tse_slice`` handles one instance
and is hardened once and placed eight times. The top level ``tse_top`` holds
the slices, the slot interchange, the GMP demappers, the resize controller and
the AXI4-Lite slave. The planned cell counts and the synthesized counts at
``NUM_CHANNELS`` = 32 are listed below. The synthesized counts come from the
synthesis step of the flow (``make synth`` of each level, the slices as
black boxes in the top) on the RTL that builds the lane lists from one walk
of the next map (section 8.1).
The first synthesis, at 8 channels, gave 6,709 cells a slice (run 001) and
78,515 at the top (run 002).

===========  ==============================  ========  ============  ============
Level        Instances                       Planned   Synthesized   SRAM macros
===========  ==============================  ========  ============  ============
tse_slice    ``u_slice0`` to ``u_slice7``    22,000    8,277 each    8 each
tse_top      1                               16,000    127,539       none
Whole block                                  192,000   193,755       64
===========  ==============================  ========  ============  ============

The plan's bottom-up count of the top's fixed structure assumed four
resequencing entries a lane. Four entries can't carry full load at the 5-cycle
round trip (Barreleye-TSE design review, finding I1), and the ten that the
design needs, 128 bits wide on eight lanes, are 10,240 flops with their read
multiplexers. Of the top's 37,233 registers, the lane resequencers hold
15,512, the lane lists in two banks and their builders 7,680, the two
160-entry owner maps 2,880, and the demappers 2,840. The rest of the growth
from 8 to 32 channels is the channel state that each added channel needs:
eight contexts a lane, the Cm table, the resize records and the channel
registers, and the mask lookups of the switch by channel over all 320 map
entries. The slice comes to about a third of its plan, because its units are
mostly wide registers beside the two SRAM arrays. No logic was added or
removed to approach a count. Both counts are within the sign-off ceilings of
14,000 and 210,000 cells. The slice reaches its 54% utilization with each
buffer laid out as one row of macros (section 14.4).

1.2 Parameters
--------------

``NUM_CHANNELS`` sets the number of client channels (planned 16, accepted 8 to
32). It sizes the channel tag, the number of GMP contexts per lane
(``NUM_CHANNELS / 4``), the per-channel registers and the map switch mask.
It is set to 32, the top of the accepted range, so that the block carries
as many client channels as the requirements allow. Every context, state
machine and register that the value adds serves a channel that the block
then carries. At 32 channels the top synthesizes to 127,539 cells, and the
same RTL at 8 channels to 106,292, so the value adds about 21,000 cells. The
switch by channel itself added about 24,000 cells at 8 channels against the
frozen design (82,668 in run 014), most of them in the mask lookups of the
320 map entries and in the eight lane list builders, each of which queues
its lane's entries from the walk of the next map. The slice holds no channel
state and is unchanged by the value. The other sizes are fixed and stand in ``tse_pkg``.

2 Line facts used by the design
===============================

2.1 Frame and multiframe
------------------------

Each instance carries an OTUC frame of 4 rows of 3,824 bytes (ITU-T G.709,
Interfaces for the optical transport network, clause 11.3). At 16 bytes a word
a row is 239 words, of which word 0 holds columns 1 to 16 and words 1 to 238
are OPUC payload. A frame therefore has 956 words, 952 of them payload. The
frame alignment bytes and MFAS follow G.709 clause 15.6. The OMFI count of the
20-frame OPU multiframe and the tributary slot overhead follow G.709 clause
20, and the bytes that the design reads are listed in the Barreleye-TSE
interface specification, section 4.1.

Payload words are dealt to tributary slots 0 to 19 in turn, so one round of 20
payload words holds one word of every slot. A multiframe holds 952 rounds.
Frame f of the multiframe carries the overhead of slot f, so each slot's
overhead arrives once per multiframe.

2.2 Client order and GMP entities
---------------------------------

Client order is round, then slot, then instance. A channel's words within one
round form one GMP data entity (G.709 Annex D), which is either all data or
all stuff. The entity rule and the Cm encoding are given in the Barreleye-TSE
interface specification, section 4.3. A channel's Cm travels in the overhead
of its last slot in client order and applies to the following multiframe.

2.3 Line rate and framer bursts
-------------------------------

One instance of 105.26 Gb/s is 822.3 million words a second, or 822.3 words in
1,000 ``clk_core`` cycles. The 1.0 GHz clock leaves room for gapped input and
for resize ramps. Over a long run the eight instances offer 6,551 payload words
per 1,000 cycles to the interchange (8 x 822.3 x 952 / 956).

The framer's burstiness is bounded in the Barreleye-TSE interface
specification, section 4.5. The bound is 16 words of excess or deficit in any
window, and both the deskew and the reorder budgets include it (section 11).

3 Clocks, resets and modes
==========================

3.1 Clocks
----------

The block has two clocks, both entering at the southwest corner of the die.
``clk_core`` runs the datapath and control registers of both levels.
``clk_cfg`` is ``clk_core`` divided by two outside the block, with its rising
edges on every second ``clk_core`` rising edge. It runs only the AXI4-Lite
slave and the ``clk_cfg`` half of the bridge. Paths between the two are timed
as synchronous paths, so no synchronizer stands between them.

The bridge turns each AXI4-Lite access into strobes one ``clk_core`` cycle
long on the register bus (``cfg_*``), with a toggle handshake between the two
halves. An access therefore acts once, even though a ``clk_cfg`` level spans
two ``clk_core`` edges. All slice ports and configuration registers are in
the ``clk_core`` domain.

3.2 Resets
----------

Each clock has an active-low reset, ``rst_core_n`` and ``rst_cfg_n``.
Each is asserted asynchronously and released through a two-stage synchronizer
wrapper in the top. Registers reset synchronously from the synchronizer output,
because no ASAP7 scan flop has an asynchronous reset. The synchronized core
reset reaches each slice through one pipeline register in the spine and enters
it as ``rst_n``. The synchronizer's test bypass is an inverter and an AO22
cell instantiated in the wrapper, so that synthesis can't merge it into the
reset logic behind it and functional case analysis cuts the raw reset off at
that gate. What each reset alone does at the ports, and how the slave
refuses accesses during a reset, is given in the Barreleye-TSE interface
specification, section 2.2.

3.3 Clock gating and modes
--------------------------

Register banks with an enable are clock-gated by ICG cells whose test enable
is driven from ``scan_en``. Each slice also has a root clock gate controlled
by ``slice_enable``, which stops the instances that a smaller line leaves
unused (ODUCn uses slices 0 to n-1). The registers that serve the register bus
stay clocked. A disabled slice is held in reset, and its root gate stays open
for 4 cycles while that reset takes effect, so that it leaves a change of line
mode in a known state.

The block has two modes. In ``func`` both clocks run at their functional
periods. In ``shift`` both run at 10 ns with ``scan_en`` and ``test_mode``
high, all clock gates are open and the reset synchronizers are bypassed. Full
scan covers all flops.

4 Partition tse_slice
=====================

The slice processes one instance in four units, listed below in the order of
the data flow.

======================  ======================================================
Unit                    Function
======================  ======================================================
``aligner``             Input register, frame alignment, multiframe lock and
                        byte realignment into whole words
``deskew_buffer``       256 words of 128 bits, written with each aligned word
                        and read at the top's common strobe
``overhead_extractor``  Cm with its CRC-6, the MSI and the resize control
                        overhead of each frame, and the slot owner map
``reorder_buffer``      20 slot rings of 12 words, written by slot and round
                        and read at the address that the top requests
======================  ======================================================

4.1 Aligner
-----------

The aligner registers the line word and searches for the six frame alignment
bytes at all 16 byte offsets. It runs the G.709 in-frame and out-of-frame
states, locks to MFAS and to the OMFI multiframe, and rotates the byte stream
in two stages so that it puts out whole aligned words with their row and word
position. It reports each multiframe start on ``dsk_mf_start`` before the
word is written into the deskew buffer, which keeps the deskew loop short
(section 14.1).

4.2 Deskew buffer
-----------------

The deskew buffer writes each aligned word, records the address of the last
multiframe start, and moves its read pointer there on ``dsk_align``. It then
reads one word on each ``dsk_read`` and reports ``dsk_avail`` and
``dsk_overrun`` to the top. A word is never written into the slot being read,
so at most 255 of the 256 words hold unread data. The memory is a 2 x 2 array
of two-port macros (section 7).

4.3 Overhead extractor
----------------------

The overhead extractor runs on the deskewed stream. For the slot whose
overhead the frame carries, it checks the Cm against its CRC-6 and reports Cm,
II, DI and the resize control overhead on ``oh_*``. It keeps the MSI and the
payload type for the registers. It also holds the slot owner map, 20 entries
of valid bit, lane and channel, in an active and a pending copy, and swaps
them on ``map_switch``. The active copy decides which payload words are written
into the reorder buffer.

4.4 Reorder buffer
------------------

The reorder buffer writes the payload word of round r, slot s at address
``12 * s + (r mod 12)`` when the active map marks slot s valid. Each slot thus
has a ring of 12 rounds. The round count is the same in all slices, because
they all write the same slot of the same round in the same cycle. The
buffer reads the address that the top's request carries, one word per cycle,
and keeps no read pointers. The memory is a second 2 x 2 array of two-port
macros, of which 240 words are used.

5 Top level tse_top
===================

The top's units are listed below in the order of the data flow, followed by
the two control units.

=====================  =======================================================
Unit                   Function
=====================  =======================================================
``deskew_controller``  Starts the common read when all enabled slices hold
                       the same multiframe, issues ``dsk_read``, and runs the
                       recovery of section 10
``read_scheduler``     Requests words from the reorder buffers in client order
                       for each lane, one request per slice and one word per
                       lane in a cycle
``slot_interchange``   Full 8 x 8 crossbar of 128-bit words with their tags,
                       at the east end of the spine
``gmp_demapper`` (8)   One per lane. Resequences the lane's words, decides
                       data or stuff per entity, and drives the lane outputs
``resize_controller``  Follows the G.7044 resize sequences of each channel and
                       requests each switch with its channel mask, which
                       reaches the slices, the scheduler and the demappers in
                       one cycle
``axi_lite_slave``     32-bit AXI4-Lite slave on ``clk_cfg`` with a 16-bit
                       byte address, and the bridge to the register bus
=====================  =======================================================

The deskew controller waits until all enabled slices are in frame and in
multiframe lock, collects a multiframe start from each, pulses ``dsk_align``
and starts reading. It issues ``dsk_read`` in each cycle in which every enabled
slice reports at least ``DSK_AVAIL_MIN`` unread words. Because all slices then
writes the same slot of the same round in the same cycle, the scheduler knows
which words are written from ``dsk_read`` alone, without status from the
slices.

The read scheduler follows the rule of the Barreleye-TSE interface
specification, section 7.1. Each lane offers every word allocated in its
ten-entry resequencing buffer, and two passes of oldest-first matching pick
the requests. A scheduler that offers only
each lane's head word is blocked at the head of the line. A planning model of
full load (160 slots in random and structured assignments) found that such a
scheduler, with oldest-first arbitration or with a single
request-grant-accept pass, falls behind without bound. The capacity analysis
of the chosen rule on the matching logic is given in Barreleye-TSE capacity
model.

The top's owner map is read on three ports: the register read, the scan
of the commit check and the resize controller's lookup. Each port picks
the slot within every instance in one cycle and the instance in the next,
because a read across all 160 entries of both banks in one cycle missed the
clock once the map's 2,880 flops were spread over the spine and the west
strip (run 013). The register read already allowed two cycles, the commit
check carries its step along, and the resize controller waits a cycle after
each lookup. The lane lists are built from one walk of the next active map
at each switch request, shared by the eight lanes, as section 8.1 describes.

Each GMP demapper holds a context (channel and entity count) for up to
``NUM_CHANNELS / 4`` channels on its lane, and reads each channel's Cm from
the shared Cm table by the multiframe of the word. It takes returning words from a
ten-entry resequencing buffer, drains it in client order, drops stuff
entities and drives the lane with data words and the channel tag.

6 Read pipeline
===============

The read round trip runs from the scheduler's request register to the lane's
resequencing buffer entry, which is the lane register. It is fixed at 5 cycles
and may use at most 8. The stages are listed below. Cycle n is the cycle in
which the named register holds the request or the word.

=====  ===========================================  =========================
Cycle  Register                                     Location
=====  ===========================================  =========================
0      Request (``rd_req``, ``rd_addr``)            Scheduler, spine
1      Slice request input                          Slice, spine-facing edge
2      SRAM read address, inside the macro          Slice, reorder macros
3      Slice read data output (``rd_data``)         Slice, spine-facing edge
4      Spine input register                         Spine, beside the slice's
                                                    column
5      Lane resequencing buffer entry               East strip, after the
                                                    crossbar
6, 7   Reserve                                      Not used
=====  ===========================================  =========================

Cycles 6 and 7 are kept for the longest wires. They are used only if placed
timing shows a path that can't be repaired, and then for all slices alike, so
that the round trip stays the same for all columns. ``READ_LATENCY`` in
``tse_pkg`` changes with them. The deskew status and strobe paths (``dsk_*``)
get no reserve stage, because each stage there costs deskew range (section
14.1).

The wait in the resequencing buffer for earlier words of the lane is queueing,
not part of the read path. It is reported apart as the delivery latency
(``DELIVERY_LATENCY_MAX``). A bound taken at the lane output can't hold with
a look-ahead window, and without look-ahead the scheduler can't carry full
load.

7 Memories
==========

Both buffers were planned on a 256 x 128 single-port macro that is no longer
available. Each buffer is now a 2 x 2 array of ``fakeregfile_128x64``
two-port macros, eight per slice. Address bit 7 selects the bank, and each bank
is two macros side by side, holding bits 63:0 and 127:64. The macro reads
through a registered address, like the withdrawn shape, and the bank select
lies between the macro outputs and the slice's output register. The array
therefore adds no cycle to the read pipeline or to the deskew path. The
address map, the instance names and the pin timing are given in Barreleye-TSE
memory map.

The two-port macros read and write independently, and the design never reads
an address in the cycle in which it is written. The SRAM, clock gate and
synchronizer cells are instantiated only inside wrapper modules. The kit's
simulation model of the macro has single-port pins and merges each write into
the stored word, so the project's model is written from the Liberty pins,
with a registered read and an overwrite on write.

The macro has a typical Liberty view alone. Any figure that depends on its
timing or power is an estimate, and its timing arcs take a 10% derate.

Two results of the rebanking are measured in netlist simulation: the read
round trip of section 6 (at most 8 cycles, planned 5) in ``+test=workload``,
and the deskew range (section 14.1) in ``+test=skew_sweep``, which must not
fall below the range that the 256-word depth gives.

8 Map switch and its hazards
============================

8.1 Sequence
------------

Software writes the pending owner map into the top and the slices over
AXI4-Lite and commits it. The commit check of section 8.3 runs over the
active and the pending copies. When it passes, ``MAP_STATUS.pending_ready``
is set, and every channel that the pending map changes gets a switch due and
a switch outstanding (section 8.5). A channel is changed when an entry whose
active or pending owner is that channel differs between the two copies in its
valid bit, lane or channel. This is the only meaning of "changed" in the
specifications. A channel that gains or loses slots is also called resized,
and the resize controller's message tables use the added and removed slots
of a resized channel.

Each channel is resized by its own G.7044 exchange, so two channels of one
pending map may reach their agreed boundaries at different multiframes. The
switch is therefore made per channel. The resize controller judges each
multiframe M once it has processed the reports of frame 19 of M. This is the
decision, and it comes at least 159 cycles before the first word of M + 1 is
read, because the report of frame 19 is issued with 238 payload words of the
multiframe still to be read and the controller needs about 80 cycles for the
eight reports. In the decision cycle the armed channels change state as
Barreleye-TSE resize control, section 5 gives, and ``map_mask``, a register
of the resize controller, takes a bit for each of them. Two cycles later
``MAP_STATUS.switch_pending`` rises. The top then works out the next active
map with the mask, and every lane's slot list for it is built into the list
bank that the lanes are not using, all lanes in parallel.

The next map stays beside the map registers. A walk reads it in client order
(index = slot x 8 + instance), two entries a cycle (instances 2j and 2j + 1
of one slot), through a select of its own, so it meets no other reader of
the map. Each pair leaves the owner map as a registered record of both
entries (allocated, lane and channel) with their slot and instance pair, and
is registered again at each lane list builder, so that the broadcast crosses
the spine in a cycle of its own. A builder queues the entries of its own
lane, up to 20, and appends one every second cycle. The walk takes 80
cycles, and a lane of 20 entries that all arrive in its last ten cycles
drains in 40 more. The lists are therefore ready at most 120 cycles after
the decision, which leaves 39 cycles of the 159 before the boundary. In the
resize stagger run of the top-level testbench, with a probe bound into the
owner map, every build was ready 93 cycles after its switch request.

The builders once each took the whole next map (160 entries of 9 bits) and
picked their own entries from it, so 11,520 wires ran from the owner map in
the middle of the spine to the builders beside the lanes at its east end. A
trial global route of the top at 32 channels failed at the owner map's east
edge, 589% over its tracks and 78,000 gcell edges short. The walk carries 27
wires to the builders, with ``build_start`` and ``build_bank`` beside them.

At the boundary the deskew controller asserts ``map_switch``, and every copy
of the map (the slices, the scheduler's lists and the demappers' contexts)
applies the rule of section 8.2 in the same word position. Words of
multiframe M are written under the old map and words of M + 1 under the new
one. ``map_switch`` and ``map_mask`` leave registers and reach a register in
every slice in one cycle. The mask holds its value from the cycle after the
decision until the next request, so it is stable for at least 85 cycles
before the strobe. ``MAP_LAST_MASK`` takes the mask, ``switch_pending``
falls and ``MAP_STATUS.version`` toggles at the strobe.

A switch never changes the pending copy. After the last changed channel has
switched, the active copy equals the pending one, except where section 8.2
flags an error. Every switch clears ``pending_ready``, while the channels
that have not switched keep their switches due, and their exchanges go on.

Because the lanes read up to several rounds behind the write position, words
written before a switch are still read after it. The scheduler and each
demapper keep the old lists and contexts until their own read position has
passed the switch (section 8.4). A demapper context holds the channel and its
entity count. The Cm is not held in the context. It is read from the Cm
table, which holds each channel's Cm for both multiframe parities, by the
multiframe of the word read. Every lane reads the same table, so a lane that
gains a channel at a switch reads the channel's Cm for the first multiframe
after the switch, taken from the report in the multiframe before. The report
is taken from the channel's Cm slot in the active map at the time of the
report, and a channel's Cm slot moves only at its own switch.

``MAP_CONTROL.force`` requests a switch whose mask holds every channel that
has a switch due and its bit set in ``MAP_FORCE_MASK``. The register is all
ones after reset, so that a force takes every channel with a switch due, and
software clears bits to leave out channels whose exchanges run, for example
to move one channel's lane while another resizes. A force whose mask is empty
still makes a switch, in which no entry changes and the version toggles. The
switch is made at the first boundary after the lists are built, or at once
when common reading is stopped. A force is ignored while ``pending_ready`` is
low, while a switch is pending, or after a switch until the lanes have passed
it. The last condition never holds before the first switch after reset. A
resize decision that finds a forced switch pending joins it: the masks are
merged, the lists are built again, and one switch is made.

8.2 Rule for each slot
----------------------

At a switch with mask M, each of the 160 entries is updated by the rule below,
in the top and in the slices alike. The active owner is the channel of the
valid active entry, and the pending owner that of the valid pending entry.

==================================  ==================================  ==========================  =============
Active entry                        Pending entry                       New active entry            Flag
==================================  ==================================  ==========================  =============
Owner in M                          Owner in M                          The pending entry           None
Owner in M                          Unallocated                         The pending entry           None
Owner in M                          Owner not in M                      Unallocated, all zero       None
Unallocated                         Owner in M                          The pending entry           None
Owner not in M                      Owner in M                          Unallocated, all zero       Switch error
Owner not in M, or unallocated      Owner not in M, or unallocated      Unchanged                   None
==================================  ==================================  ==========================  =============

A slot that passes from channel A to channel B thus leaves A at A's switch
and joins B at B's. If B switches first, the far end has already given the
slot to B, so its words are B's and no longer A's. The slot is therefore
taken from A and left unallocated, rather than kept with A, which would
deliver B's words under A's tag and could read B's Cm as A's when the slot is
A's Cm slot. ``MAP_STATUS.switch_error`` and ``ALARM.switch_error`` are set.
The slot's words are dropped until software commits the map again and
switches B (for example by a force), and B's entities lack that slot's words
until then. A's Cm slot becomes its last remaining slot.

8.3 Commit check
----------------

Any subset of the changed channels may have switched at a given time, so the
commit check bounds every mixture of the active and the pending map. For each
lane, let the old count of a channel be its number of active entries on the
lane and the new count its number of pending entries on the lane. A pending
map passes when, on every lane:

* the sum over the lane's channels of the larger of the old and the new count
  is at most 20;
* the channels with a non-zero old or new count are at most
  ``NUM_CHANNELS / 4``;

when every valid pending entry names a channel below ``NUM_CHANNELS``, and
when no channel both gains and loses slots. No G.7044 exchange can both add
and remove slots of one channel, so such a change is made as two maps. The
check reads the active map as it stands, which may itself be a mixture. It
makes two passes over the 160 entries, one over each copy, one entry every
second cycle, and takes about 650 cycles.

A pending map that fails is refused. Software sees ``MAP_STATUS.error`` and
``ALARM.map_error``, ``pending_ready`` stays low, and the failed map gives no
channel a switch due. The switches due and outstanding that earlier commits
gave are kept. Software then splits the change into successive maps, each
committed and switched before the next is written.

The check meets other events as follows:

* a ``PMAP`` write while the check runs, or while it waits for a strobe,
  ends it without a verdict: neither ``pending_ready`` nor ``error`` is set,
  no switch due is given, and software commits again;
* a second commit while the check runs starts it again;
* a switch request (a resize decision or a force) while the check runs stops
  it, and it starts again after the strobe, so that it reads the active map
  that the switch leaves. A commit while a switch is pending waits for the
  strobe in the same way;
* a force while the check runs is ignored, because ``pending_ready`` is low.

8.4 Passing a switch
--------------------

The lanes keep two list banks. From the switch round on, a lane takes its slots
from the new bank, and it reads every earlier round from the old one. A lane
has passed the switch once it holds no word from a round before the switch
round. A lane with no word in its window, such as a lane that loses all its
channels or a lane left idle by an ODUC4 line, takes the multiframe of the
common read as its read position, so it passes within two cycles of the switch.
A flush passes every lane of a switch that awaits passing.
``MAP_STATUS.passed`` is set when every lane has passed, and the old bank is
then free for the next switch. The lanes pass within 12 rounds of a switch, or
the ring overrun restarts alignment, so a switch decided a multiframe later
always finds the old bank free. A switch requested before that is held until
every lane has passed.

8.5 Outstanding switches
------------------------

A channel has a switch outstanding from the commit that gives it a switch
due until it has switched and every lane has passed that switch.
``MAP_OUTSTANDING`` shows one bit for each channel. The bit stays set until
the lanes have passed so that software can tell from it when the last word
of the channel under its old map has been delivered, which is when the
fabric's merge stops needing the old slots (Barreleye-TSE interface
specification, section 5). The datapath itself does not need the lock in
that time: the lanes read the old map from their own list bank, and a new
list build, and with it a new switch or force, waits until they have
passed. Software may rewrite only
the pending entries of channels with none, with one exception: a channel
whose switch is due but whose exchange has not started (its resize state is
``IDLE``) and which is in no pending switch's mask may be withdrawn. A
``PMAP`` write touches the channels that own the entry in the active copy, in
the pending copy and in the written value. The write is answered with SLVERR
and ignored when a channel that it touches has a switch outstanding that
can't be withdrawn. Otherwise the write is accepted, and it clears the
switch due, and so the outstanding bit, of every channel that it touches, so
that no message of that channel is accepted until the next commit gives it a
switch due again. A write that is accepted clears ``pending_ready``, as a
switch does, and the map must be committed again before a force.

After a switch error (section 8.2), software must leave the pending entry of
the contested slot as it is until the joining channel has switched again,
and recover by a new commit and a force of that channel. The hardware does
not enforce this. A write that withdraws the joining channel or moves the
contested entry to another owner is accepted, and the joining channel's
words in that slot are then dropped with no further flag, and a later map
that gives the slot back to the old holder delivers them under its tag
(Barreleye-TSE resize control, section 10, case X6).

8.6 Restart of alignment
------------------------

A restart of alignment stops common reading. A switch that is pending is then
made at once, as soon as its lists are built, and the flush that follows
passes every lane. Channels whose switch was decided keep the states that
the decision gave them (``INC_WAIT``, or ``IDLE`` after a decrease), and a
channel in ``INC_WAIT`` or ``INC_RAMP`` keeps its state over the restart, so
the ramp that its far end sends afterwards is accepted. Channels in the
other states return to ``IDLE`` without an alarm (Barreleye-TSE resize
control, section 6).

8.7 Hazards
-----------

The hazards of the switch and the rule that removes each are listed below.

+----------------------------------------+----------------------------------------+
| Hazard                                 | Rule                                   |
+========================================+========================================+
| A slot moves from lane 0 to lane 1     | The request carries the ring address   |
| while lane 0 lags by several rounds.   | and the write address comes from the   |
| With a read pointer per slot, lane 1   | common round count, so no slice keeps  |
| would read an old-map word under the   | a read pointer. Lane 0 still reads the |
| new channel tag.                       | rounds before the switch.              |
+----------------------------------------+----------------------------------------+
| A demapper applies the new Cm to       | Cm is selected by the multiframe of    |
| old-map words still in the rings.      | the word read.                         |
+----------------------------------------+----------------------------------------+
| At A's switch a slot that passes from  | The slot becomes unallocated at A's    |
| A to B would be given to B, whose Cm   | switch and joins B at B's (section     |
| still counts its old slots.            | 8.2).                                  |
+----------------------------------------+----------------------------------------+
| B switches while a slot that it gains  | The slot is taken from A and left      |
| is still carried by A, whose lane      | unallocated, and the switch error is   |
| would deliver B's words under A's tag. | flagged.                               |
+----------------------------------------+----------------------------------------+
| Between two switches of one pending    | The commit check bounds every mixture  |
| map a lane carries the larger of two   | (section 8.3).                         |
| channels' sizes, or a ninth channel.   |                                        |
+----------------------------------------+----------------------------------------+
| A lane gains a channel at a switch     | Cm is held for each channel, so the    |
| and has no Cm for the first            | new lane reads the Cm reported in the  |
| multiframe after it.                   | multiframe before.                     |
+----------------------------------------+----------------------------------------+
| Software rewrites the pending entries  | The write is refused with SLVERR and   |
| of B after every lane has passed A's   | ignored while B has a switch           |
| switch but before B has switched.      | outstanding that can't be withdrawn    |
|                                        | (section 8.5).                         |
+----------------------------------------+----------------------------------------+
| A committed change of a channel is     | A write withdraws the switch due of a  |
| abandoned before its exchange starts,  | channel in ``IDLE`` that no pending    |
| and its entries can't be rewritten.    | switch holds (section 8.5).            |
+----------------------------------------+----------------------------------------+
| A force made for one channel's lane    | ``MAP_FORCE_MASK`` leaves out the      |
| move switches another channel of the   | channels whose exchanges run (section  |
| same map in the middle of its exchange.| 8.1).                                  |
+----------------------------------------+----------------------------------------+
| A ``PMAP`` write, or a switch, meets a | The check ends without a verdict, or   |
| running commit check, which then       | starts again after the strobe (section |
| judges a map that is no longer there.  | 8.3).                                  |
+----------------------------------------+----------------------------------------+
| A lane that loses all its channels,    | A lane with no word in its window      |
| or an idle lane, never reads the       | follows the common read, and a flush   |
| switch round and holds ``passed`` low. | passes every lane.                     |
+----------------------------------------+----------------------------------------+
| The strobe or the mask reaches one     | ``map_switch`` and ``map_mask`` are    |
| slice a cycle late, which writes one   | one-cycle paths from registers in the  |
| round of that slice under the wrong    | top to a register in each slice, with  |
| map.                                   | no reserve stage, and the mask is      |
|                                        | stable long before the strobe.         |
+----------------------------------------+----------------------------------------+
| A switch meets a ``dsk_read`` in the   | The word read in that cycle is the     |
| same cycle.                            | first word written under the new map.  |
+----------------------------------------+----------------------------------------+
| A switch arrives while common reading  | The maps switch at once, after the     |
| is stopped.                            | lists are built.                       |
+----------------------------------------+----------------------------------------+
| Alignment restarts between a switch    | The flush empties every ring, so no    |
| and ``MAP_STATUS.passed``.             | old-map word is left, and the flush    |
|                                        | passes every lane.                     |
+----------------------------------------+----------------------------------------+
| The old lane falls so far behind that  | The ring overrun alarm, its counter    |
| its ring is overwritten. At the        | and a restart of alignment catch it.   |
| boundary where the switch happens,     | Section 14.2 gives the lag that each   |
| rounds 948 to 951 are overwritten only | part of the multiframe allows.         |
| 4 rounds later.                        |                                        |
+----------------------------------------+----------------------------------------+

8.8 Model checking
------------------

Two small Murphi models were checked before the resize controller's RTL was
written. One covers the resize message exchange, in which a message that a
state does not expect is an error. The other covers the map-switch pipeline
cycle by cycle, at two slices, two lanes, two channels and two slots, with the
tables and only the stalls and bypasses stated here. Both check ownership,
data, order and deadlock, and ``make model`` runs them outside CI. Their
results, what their writer had to decide and what each model leaves out are
given in Barreleye-TSE resize control. Both models switch the whole map at
once. A third model runs the same pipeline with the switch by channel: the
rule of section 8.2, a slot passing between two channels in either order, a
force limited by ``MAP_FORCE_MASK``, the passed and outstanding status of
sections 8.4 and 8.5 with the withdrawal of a channel in ``IDLE``, and the
lane bound and the gain-and-loss check of section 8.3. It leaves out the
messages of the exchanges, the time between a decision and its switch, and
the far end's side of a restart. The exchange model has not been changed for
the switch by channel.

9 Lane bonding
==============

The owner map gives every tributary slot a channel and a lane. A lane carries
at most 20 slots and at most ``NUM_CHANNELS / 4`` channels. Twenty slots are
the lane's capacity at the line rate with 22% headroom (section 14.3).

A channel of more than 20 slots spans several lanes, each carrying a fixed
subset of its slots in client order, as the map states. A 40-slot channel,
for example, is carried on two lanes of 20 slots. Each lane that carries a
channel receives the channel's Cm reports, holds a context for it, and
makes the same data or stuff decision for each entity, because the decision
depends only on Cm and the round. The fabric merges the lanes by the slot
order that the map gives. Each lane marks the first word of an entity and the
map version of each word, so the merge also holds across a switch that
changes the channel's lanes (Barreleye-TSE interface specification, section
5). Two channels of unequal size can share a lane within
both limits. The commit of a pending map checks the limits, as given in the
Barreleye-TSE interface specification, section 8.1.

10 Deskew recovery
==================

The events that restart alignment are listed in the Barreleye-TSE interface
specification, section 6.2. On any of them the deskew controller stops the
common read and pulses ``dsk_flush`` to the slices. The scheduler drops all
outstanding word and window, which empties the slot rings without writing
them. The lanes go low, and each demapper context returns to the state it has
after reset, so the first multiframe after realignment uses ``CH_CM_INIT`` if
its valid bit is set and is otherwise discarded. The controller then waits for
a common multiframe as at start-up.

An instance that stops sending words is caught by this rule even though its
aligner may still be in frame. Common reading waits for the silent slice,
and the other slices fill their buffers until one of them overruns, within
about 310 ns. Reading starts again only when all enabled slices are back in
frame and in multiframe lock, so the returning slice is realigned with the
others.

A change of the enabled set also restarts alignment. A slice that is
disabled is held in reset with its root gate open for 4 cycles, so that its
datapath takes its reset state before its clock stops, and no stale word of
it is counted when it is enabled again. What its registers read while it is
disabled is given in the Barreleye-TSE interface specification, section 9.3.

11 Framer bursts and budgets
============================

The framer's bursts are bounded by the largest excess over the mean rate in
any window, 16 words (Barreleye-TSE interface specification, section 4.5). The
bound enters the deskew budget twice, once for the earliest instance, whose
buffer may hold 16 words more than the mean, and once for the latest, which
may be 16 words short when the read must start. Section 14.1 gives the range
that is left.

The reorder budget sees the bound through the common read, which follows the
slowest instance. A burst can raise the write rate of the rings by at most 16
words over the mean, which is under one round. The capacity model ran the
scheduling rule on fourteen slot assignments (Barreleye-TSE capacity model):
with eight entries the peak ring lag stays at one round at the
specification's bound and at four rounds after full-rate bursts of 500
cycles, which exceed the mean by about 89 words, and ten entries keep full
load even with the reserve read stages in use. The planning study's figures
hold only with eight entries or more, not with the four it assumed. The
bench measures a peak of 3 rounds with the design's ten entries. The goal
of 8 rounds (section 14.2) therefore covers the specification's bound with
margin.

12 Resize control overhead
==========================

G.709 does not fix where the G.7044 resize control overhead stands in the
OPUCn tributary slot overhead. This design carries it in JC4 and JC5 of the
tributary slot overhead of each slot that a channel occupies or is about to
occupy. The field layout is given in the Barreleye-TSE interface
specification, section 4.4.

The placement rests on three points. The G.7044 link connection resize works
slot by slot (ITU-T G.7044, Hitless adjustment of ODUflex(GFP), clauses 6.2 and
6.3), so a slot being added must carry a message before it holds data.
Each slot's overhead arrives once per multiframe, so each slot carries one
message in 23.3 us. In G.709 the JC4 to JC6 bytes carry the GMP CnD fields,
which serve client clock recovery. This block delivers words to the fabric and
recovers no client clock, so it has no use for them. The transmitting end of
the line must use the same placement. The controller's states and its response
to each message are given in Barreleye-TSE resize control.

13 Floorplan and clocking
=========================

13.1 Top
--------

The slices stand in two rows of four with a horizontal spine between them that
carries the read data from west to east. The north row (``u_slice0`` to
``u_slice3``, west to east) is placed R0, so that its line pins face the north
edge. The south row (``u_slice4`` to ``u_slice7``) is placed MX, so that its
line pins face the south edge and its read ports face the spine. Channels
between slices in a row are plain routing channels of at most 12 um. The
regions are listed below, and their sizes are derived in section 14.

====================  ======================================================
Region                Contents
====================  ======================================================
Slice                 One instance, core at 54% utilization and 1:2 aspect
Spine                 Scheduler, spine registers, deskew and resize
                      controllers
East strip            Crossbar, resequencing buffers, GMP demappers, lane
                      registers and lane pins
West strip            AXI4-Lite slave, reset synchronizers, scan ports and
                      clock entry
North, south strips   Line port buffers, 516 along each edge
====================  ======================================================

The placement scripts and pin plan of the top are described in Barreleye-TSE
top floorplan.

13.2 Slice
----------

Each buffer stands as one row of four macros, one macro high. The deskew row
lies along the north core edge, next to the line input, and the reorder row
along the south core edge, next to the read port. The logic fills the band
between the rows. The pins of a macro are on its west edge (M4), so in each
row the two macros of one half face each other across a channel. West to east
a row holds ``b0_lo`` (mirrored), ``b1_lo``, ``b0_hi`` (mirrored) and
``b1_hi``, the outer two flush with the side edges of the core. Both banks of
a half thus share the write data and the read select of that half in one
channel. Each channel keeps room for the hold buffers of both macros' inputs.
The line pins are on the slice's north edge and all other pins on its south
edge, with the clock pin at the centre of the south edge. The positions are
derived in section 14.4 and in Barreleye-TSE top floorplan.

13.3 Layers and power grid
--------------------------

Slices route on M1 to M6 and the top on M1 to M7. The top crosses a slice only
on M7. M8 and M9 carry power alone. The slice's grid ends in M6 straps, which
are its supply pins. The top's grid is an M8 and M9 mesh fed from the chip's
bumps and joined to the slices through M7. The static drop is shared between
the levels as derived in section 14.7.

13.4 Clock tree
---------------

The ``clk_core`` trunk runs from the southwest pin up the west strip to the
spine and then as a balanced tree along the spine to the clock pin of each
slice and to the top's registers, on M6 and M7 with large buffers. The top's
registers that exchange data with the slices are balanced against the slices'
internal insertion delay. The ``clk_cfg`` tree serves the west strip and is
balanced against ``clk_core`` at the bridge. The budgets are derived in
section 14.8.

14 Sizes and margins
====================

14.1 Deskew range
-----------------

The deskew range that the 256-word depth gives, with the burst bound at the
earliest and the latest instance and the 3-cycle status loop, is derived in
the Barreleye-TSE interface specification, section 6.1, as 262 ns. This leaves
12 ns over the required 250 ns. The same depth with a smooth input would reach
about 301 ns, which is why the range is measured with the worst burst. The
rebanked buffer keeps the depth and the status loop of the withdrawn one, so
its range must measure no less than this figure.

Each added cycle in the ``dsk_*`` loop takes one word, about 1.2 ns, from the
range. The multiframe report ahead of the deskew write and the absence of a
reserve stage on these paths keep the loop at 3 cycles.

14.2 Ring depth and lag
-----------------------

Twenty rings of 12 words are 240 words, the most that fit in the 256-word
depth (20 rings of 13 words would need 260). Within a multiframe, a word of
round r is overwritten when round r + 12 of its slot is written, so it must be
read at a lag of at most 11 rounds. The goal on the peak lag is 8 rounds. The
3 rounds left over, about 73 cycles at the full line rate, cover the 2 cycles
from the request register to the SRAM read and a burst beyond the
specification's bound. A lag above 8 at full load means that the scheduler falls behind.
``RING_LAG_MAX`` counts whole rounds from the write frontier to the word read,
so a word can read at a lag of 12 and still be intact if it is read before
its own slot of the later round is written.

The exact bound is set in cycles. A word leaves the candidates once the
``dsk_read`` of round r + 12 of its slot lies more than 2 cycles before the
cycle in which its request would reach the request register (Barreleye-TSE
interface specification, section 7.1). The
last request allowed puts the old word's address into the macro one cycle
before the overwrite's write, just as a new word is written one cycle before
its earliest read. The overrun check compares each payload ``dsk_read`` with
the oldest unrequested word of every lane 3 cycles later, when the requests
of the last batch allowed to read the old word are marked in the lanes. A
word that is still unrequested then can never be requested, so the alarm is
raised on the first word lost, and a word read at any lag that the ring still
holds raises none. The lane's overrun flag rises in the cycle in which the
overwrite reaches the reorder buffer's write register.

The ring round runs on across multiframe boundaries (Barreleye-TSE interface
specification, section 7), because 952 rounds are 79 turns of the ring and 4
rounds more. A round count that restarted at each multiframe would let rounds
0 to 3 overwrite rounds 948 to 951 only 4 rounds later (Barreleye-TSE design
review, finding I2), so the 11-round limit now holds at every round.

14.3 Lane capacity and interchange rate
---------------------------------------

One slot of one instance carries 822.3 x 952 / 956 / 20 = 40.9 words per 1,000
cycles. Twenty slots take 819 words per 1,000 cycles of a lane that moves
1,000, which is 22% headroom. The whole line offers 6,551 words per 1,000
cycles to the interchange. The goal of at least 6,540 leaves 0.2% for the
measurement window. At the 0.8% shortfall that a weaker goal of 6,500 allowed,
the rings' 1,920 words of slack (12 rounds of 160 slots) would overrun after
about 38,000 cycles.

14.4 Slice core size
--------------------

The slice core is sized from the placed area of the first synthesis, which is
far below the planned 22,000 cells, and set to 54% utilization at 1:2 aspect.
Utilization counts the macro, cell and tap area against the core area. The
derivation is below.

===============================  ==========================================
Item                             Value
===============================  ==========================================
Macros                           8 x 8.36 x 33.6 um = 2,247 um2
Cells and taps after placement   1,438 um2 (6,709 cells synthesized)
Placed area                      3,685 um2
Core at 54% utilization          6,824 um2, 58.4 x 116.8 um at 1:2
Core as built                    58.32 x 116.64 um (27 and 54 x 2.16 um)
Die with a 2.16 um margin        62.64 x 120.96 um, 7,577 um2
Row of four macros               33.44 um of the 58.32 um width
Two rows of macros               67.2 um of the 116.64 um height
===============================  ==========================================

Both core sides are whole multiples of 2.16 um, which is a row (0.27 um) and
an M4 track (0.048 um) at once. A column of four macros (134.4 um) would not
fit this core, and neither would two columns of two on each side with both
buffers in the same columns. The placed area is that of run 016, and the
utilization that the floorplan target check measures on it is 54.2%.

14.5 Spine height
-----------------

The spine is sized from its busiest cut, at its east end before the crossbar.
There it carries the 1,032 bits of read data and valid from the eight slices
and the reports and control bound for the east strip, about 1,100 bits east,
and about 50 bits of status west. The figures are below. Barreleye-TSE top
floorplan, section 3, counts the free tracks of the built spine.

===========================================  ==========================
Item                                         Value
===========================================  ==========================
Signals across the cut                       about 1,150
Track use at most                            55%
Free tracks needed                           2,091
Free M4 and M6 tracks per um of spine        34.8
Least spine height (2,091 / 34.8)            60.1 um
Built spine height                           66.15 um
===========================================  ==========================

The spine is built 10% above the least, because the first global route at
62.1 um left the spine's east end and the owner map's surroundings over
their share of horizontal tracks (run 017). An earlier 50 um spine with the
crossbar in the middle had 1,822 tracks for a cut of 1,576 bits plus
reports, which is why the crossbar stands at the east end.

14.6 Die size
-------------

The die size is the sum of the regions, as below, in um.

=========  ======================================================  ========
Direction  Regions                                                 Size
=========  ======================================================  ========
Width      Margin 1.08, west strip 10.15, four slices of 62.64,    366.01
           three channels of 10.37, east strip 72.04, margin 1.08
Height     Margin 1.08, south strip 5.13, slice 120.96, spine      320.49
           66.15, slice 120.96, north strip 5.13, margin 1.08
=========  ======================================================  ========

The die is 117,303 um2, against the goal of at most 135,000 um2. The east
strip is sized for the crossbar, the resequencing buffers and the demappers
at about 55% density (Barreleye-TSE top floorplan, section 4.1). The line port
buffers take strips about 5 um tall along the north and south edges, because
the slice rows would otherwise reach the die edge and leave no row for the
buffer at each of the 1,032 line ports.

14.7 IR drop split
------------------

The static drop limit of 3% per rail is shared between the levels, because the
drop inside a slice adds to the drop of the top's mesh at the slice's supply
pins. The split is below, at 2.5 mW per SRAM macro.

=========  =====  ==================================================
Level      Limit  Basis
=========  =====  ==================================================
tse_slice  0.5%   A block's own grid on this kit drops about 0.2%
tse_top    2.5%   A bump-fed top mesh drops 1.3% to 2.7% at this
                  power density
=========  =====  ==================================================

The 64 macros alone draw 160 mW over the 0.136 mm2 die, about 1.2 W/mm2
before the logic. The top's ir check takes its sources at the chip's bump
pattern. The figures in the basis column are planning figures, and the ir check
at each level gives the measured drop.

14.8 Clock insertion and skew
-----------------------------

The longest ``clk_core`` path runs from the southwest pin about 185 um up the
west strip and about 335 um along the spine to the clock pin of ``u_slice3`` or
``u_slice7``, and then up to about 185 um inside the slice. A trunk of M6 and
M7 with repeaters costs about 30 ps per 100 um at the slow corner, from the
kit's layer resistance and capacitance. The planned budget is below.

========================================  ========  ===========
Segment                                   Length    Budget
========================================  ========  ===========
Clock pin to spine (west strip)           185 um    80 ps
Spine tree to the farthest slice pin      335 um    120 ps
Slice pin to slice registers              185 um    200 ps
Total planned                                       400 ps
Limit                                               595 ps
========================================  ========  ===========

The 195 ps left covers OCV and the slow corner's spread. The east strip's
registers, the farthest of which are at the northeast corner, are balanced to
the slices' mean register arrival rather than placed on a short branch. The ``clk_cfg`` tree is set to the ``clk_core`` mean arrival at the
bridge, well under its 714 ps limit.

The 100 ps skew limit applies across all registers of both levels and is
shared as follows.

===============================================  ======
Share                                            Budget
===============================================  ======
Inside one slice                                 40 ps
Between the eight slice clock pins               25 ps
Top registers against the slices' mean arrival   35 ps
===============================================  ======

These are planned figures. The clock tree of each level gives the measured
insertion and skew.

14.9 Port budgets
-----------------

Each slice input is registered next to its pin and each slice output is
driven from a register, so each crossing between the levels is one
register-to-register path of one ``clk_core`` cycle. After the 30 ps setup
uncertainty it has 970 ps, shared between the slice's side of the pin and the
top's wire. The per-port split is given in Barreleye-TSE slice port budgets.
The block's own ports have the external budgets below, which leave the time
shown inside the block.

===================  =======  ======================  ================
Ports                Clock    External budget         Left inside
===================  =======  ======================  ================
Line inputs          1.0 ns   400 ps input delay      570 ps
Lane outputs         1.0 ns   500 ps output delay     470 ps
AXI4-Lite            2.0 ns   1,000 ps each way       970 ps
Slice and top        1.0 ns   Shared between levels   970 ps
===================  =======  ======================  ================

The top's share of each path is given in Barreleye-TSE top port budgets.

15 Figures held by the limits
=============================

The testbench prints four figures that the sign-off limits hold. They are
listed below with the run that gives each and the planned value.

=================================  ================  =========  ================
Figure                             Run               Limit      Planned
=================================  ================  =========  ================
``interchange_words_per_kcycle``   +test=workload    >= 6,540   6,551 offered
``read_latency_cycles``            +test=workload    <= 8       5
``reorder_peak_lag_rounds``        +test=workload    <= 8       under 5
``deskew_range_ns``                +test=skew_sweep  >= 250     262 (derived)
=================================  ================  =========  ================

The limit on the read latency takes the largest figure over all runs, not the
workload run alone. The workload and the skew sweep are also run on the
netlist, and those two runs give the hand-off measurements of section 7.
