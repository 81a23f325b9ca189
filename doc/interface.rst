=====================================
Barreleye-TSE interface specification
=====================================

1 Overview
==========

Barreleye-TSE receives one ODUC8 line as eight 100G instances on eight
128-bit line inputs, removes the skew between the instances, demaps up to
``NUM_CHANNELS`` ODUflex channels, and delivers their data words on eight
128-bit client lanes. This document gives what is seen at the ports and
registers of both levels, ``tse_top`` and the partition ``tse_slice``. Every
number that a testbench needs is stated here once.

``NUM_CHANNELS`` is a parameter of ``tse_top``, accepted from 8 to 32 and set
to 32, the most client channels that the requirements allow.
``CHANNEL_BITS`` is ``$clog2(NUM_CHANNELS)``, and a lane carries up to
``NUM_CHANNELS / 4`` channels (8 at the design's setting). Constants shared by the RTL stand
in ``tse_pkg``.

2 Clocks, resets and modes
==========================

2.1 Clocks
----------

The block has two clock inputs.

============  ===========  =================================================
Clock         Period       Domain
============  ===========  =================================================
``clk_core``  1.000 ns     Datapath, every register bank, both levels
``clk_cfg``   2.000 ns     AXI4-Lite slave and the ``clk_cfg`` half of the
                           bridge
============  ===========  =================================================

``clk_cfg`` is ``clk_core`` divided by two outside the block. Its rising edges
coincide with every second rising edge of ``clk_core``. Paths between the two
domains are timed as synchronous paths, and no synchronizer is used between
them.

2.2 Resets
----------

Each domain has an active-low reset input. The input is asserted
asynchronously and released through a two-stage synchronizer in ``tse_top``.
All registers reset synchronously from the synchronizer output. The core reset
reaches each slice through one pipeline register in the top, as the slice's
``rst_n``.

==============  ==========================================================
Reset           Effect of this reset alone
==============  ==========================================================
``rst_core_n``  Every ``clk_core`` register returns to its reset value,
                including all configuration registers, both owner maps and
                the counters. Lane outputs go low within 4 ``clk_core``
                cycles of assertion and stay low until the block has
                aligned again after release. Line words are discarded.
                The AXI4-Lite slave holds ``s_axi_awready``, ``s_axi_wready``
                and ``s_axi_arready`` low, so no access is accepted. An
                access already accepted is answered with SLVERR. Its
                strobe may have been issued before the reset, which then
                returns the register to its reset value.
``rst_cfg_n``   The AXI4-Lite slave and the ``clk_cfg`` half of the bridge
                return to idle, and the ready outputs are held low. Traffic
                and every configuration register are unaffected. An access
                whose register-bus strobe was already issued has acted
                exactly once, and its response is discarded. An access whose
                strobe was not yet issued is dropped and never acts.
==============  ==========================================================

The first access presented in the first ``clk_cfg`` cycle after both resets
are released is accepted and completes normally.

2.3 Modes
---------

=========  =================================================================
Mode       Conditions
=========  =================================================================
``func``   ``clk_core`` at 1.0 ns, ``clk_cfg`` at 2.0 ns, ``scan_en`` and
           ``test_mode`` low
``shift``  Both clocks at 10 ns, ``scan_en`` and ``test_mode`` high
=========  =================================================================

With ``test_mode`` high the reset synchronizers are bypassed, so both resets
are controlled directly from their ports. With ``scan_en`` high every clock
gate is open.

3 Top-level ports
=================

The ports of ``tse_top`` are listed below. N is 0 to 7. All ports other than
the clocks are sampled or launched on the rising edge of the clock named.

=====================================  ======  ==============  ===================================
Port                                   Dir     Clock           Function
=====================================  ======  ==============  ===================================
``clk_core``                           in                      Core clock
``clk_cfg``                            in                      Configuration clock
``rst_core_n``                         in      async           Core reset, active low
``rst_cfg_n``                          in      async           Configuration reset, active low
``lineN_data[127:0]``                  in      ``clk_core``    Line word of instance N
``lineN_valid``                        in      ``clk_core``    ``lineN_data`` holds a word
``laneN_data[127:0]``                  out     ``clk_core``    Client data word of lane N
``laneN_valid``                        out     ``clk_core``    ``laneN_data`` holds a data word
``laneN_channel[CHANNEL_BITS-1:0]``    out     ``clk_core``    Channel of the word
``laneN_first``                        out     ``clk_core``    First word of an entity on lane N
``laneN_map``                          out     ``clk_core``    Map version of the word
``s_axi_awvalid``, ``awready``         in/out  ``clk_cfg``     Write address handshake
``s_axi_awaddr[15:0]``                 in      ``clk_cfg``     Write byte address
``s_axi_awprot[2:0]``                  in      ``clk_cfg``     Ignored
``s_axi_wvalid``, ``wready``           in/out  ``clk_cfg``     Write data handshake
``s_axi_wdata[31:0]``                  in      ``clk_cfg``     Write data
``s_axi_wstrb[3:0]``                   in      ``clk_cfg``     Byte strobes
``s_axi_bvalid``, ``bready``           out/in  ``clk_cfg``     Write response handshake
``s_axi_bresp[1:0]``                   out     ``clk_cfg``     OKAY or SLVERR
``s_axi_arvalid``, ``arready``         in/out  ``clk_cfg``     Read address handshake
``s_axi_araddr[15:0]``                 in      ``clk_cfg``     Read byte address
``s_axi_arprot[2:0]``                  in      ``clk_cfg``     Ignored
``s_axi_rvalid``, ``rready``           out/in  ``clk_cfg``     Read data handshake
``s_axi_rdata[31:0]``                  out     ``clk_cfg``     Read data
``s_axi_rresp[1:0]``                   out     ``clk_cfg``     OKAY or SLVERR
``cfg_irq``                            out     ``clk_cfg``     Interrupt, active high, level
``scan_en``                            in      static          Scan shift enable
``test_mode``                          in      static          Test mode
``scan_in[7:0]``                       in      ``clk_core``    Scan chain inputs
``scan_out[7:0]``                      out     ``clk_core``    Scan chain outputs
=====================================  ======  ==============  ===================================

The ``s_axi_*`` handshake names above are abbreviated. The full names carry the
prefix, for example ``s_axi_awready``.

When ``laneN_valid`` is low, ``laneN_data``, ``laneN_channel``,
``laneN_first`` and ``laneN_map`` are zero.

4 Line input
============

4.1 Word format
---------------

Each line input carries the byte stream of one OTUC instance, 16 bytes in each
cycle in which ``lineN_valid`` is high. The first byte in time is in bits
127:120. The stream has an arbitrary byte offset with respect to the frame,
which the aligner finds and removes.

The frame of one instance is 4 rows of 3,824 bytes (ITU-T G.709, clause 20).
After alignment each row is 239 words. Word 0 of a row holds columns 1 to 16,
and words 1 to 238 hold OPUC payload. The fields that the design reads are
listed below, by row (1 to 4) and column (1 to 16) of word 0.

=====  ========  ===========  ===============================================
Row    Column    Field        Use
=====  ========  ===========  ===============================================
1      1 to 3    OA1          0xF6 each
1      4 to 6    OA2          0x28 each
1      7         MFAS         256-frame count, indexes PSI
1      15        JC4          Resize control overhead, byte 1
1      16        JC1          Cm bits 9 to 2
2      15        JC5          Resize control overhead, byte 2
2      16        JC2          Cm bits 1 and 0, II, DI
3      15        JC6          Reserved, ignored
3      16        JC3          CRC-6 of JC1 and JC2
4      15        PSI          Payload structure identifier byte, indexed by MFAS
4      16        OMFI         Bits 4:0 count the 20-frame OPU multiframe
=====  ========  ===========  ===============================================

All other overhead bytes are ignored.

4.2 Tributary slots and client order
------------------------------------

Within one multiframe of 20 frames, payload word p (0 to 19,039, counting only
payload words, in frame order) belongs to tributary slot ``p mod 20`` (0 to 19)
and round ``p div 20`` (0 to 951). Slots are numbered from 0 in this document
and in the registers (ITU-T G.709 numbers them from 1).

Frame f of the multiframe (OMFI = f) carries the tributary slot overhead of
slot f in rows 1 to 3 of columns 15 and 16.

Client order across the eight instances is round, then slot, then instance.

4.3 Cm encoding and GMP
-----------------------

The Cm of a channel is carried in the tributary slot overhead of the channel's
last slot in client order: the highest slot number, and among equal slots the
highest instance. The encoding is as follows (bit 7 is the first bit sent).

======  =========================================================
Byte    Bits
======  =========================================================
JC1     Cm[9:2]
JC2     Cm[1:0] in bits 7:6, II in bit 5, DI in bit 4, bits 3:0 zero
JC3     CRC-6 in bits 7:2, bits 1:0 zero
======  =========================================================

The CRC-6 has the generator x^6 + x^3 + x^2 + x + 1, an initial value of zero,
and covers the 16 bits of JC1 then JC2, most significant bit first. II and DI
are reported but not acted on.

The Cm carried in multiframe M applies to multiframe M + 1. A report with a
CRC mismatch is ignored, and multiframe M + 1 then uses the Cm of multiframe
M. A mismatch in any slot's report is counted in ``SL_CRC_ERRORS`` and sets
``SL_ALARM`` bit 3. ``ALARM.crc_error`` is set only for the Cm slot of a
channel. Until a channel has received its first good report, the Cm in
its ``CH_CM_INIT`` register is used if that register's valid bit is set, and
otherwise the channel's words are discarded.

One GMP data entity of a channel is all the words of the channel in one round.
Entity j (j = 1 to 952, the round number within the multiframe plus one) is
data when ``(j * Cm) mod 952 < Cm`` and stuff otherwise. Stuff entities are
discarded, and data entities are delivered.

4.4 Resize control overhead
---------------------------

ITU-T G.709 does not fix the place of the G.7044 resize control overhead in
the OPUCn tributary slot overhead. This design carries it in JC4 and JC5 of
every slot that a channel occupies or is about to occupy.

======  ========  ========================================================
Byte    Bits      Field
======  ========  ========================================================
JC4     7:6       CTRL: 00 IDLE, 01 ADD, 10 REMOVE, 11 NORM
JC4     5:0       TPID: tributary port identifier, equal to the channel
JC5     7         TSCC: tributary slot connectivity check
JC5     6         NCS: network connectivity status
JC5     5         TSGS: tributary slot group status
JC5     4         BWR_IND: bandwidth resize indication
JC5     3         RP: resize protocol carrier
JC5     2:0       Zero
======  ========  ========================================================

The receiving sequences and the map switch are given in section 8.

4.5 Framer burst bound
----------------------

Over any window of n consecutive cycles, the number of valid words on one line
input differs from ``0.8223 * n`` by at most 16. The deskew range of section
6 includes this bound at both the earliest and the latest instance.

4.6 Frame and multiframe lock
-----------------------------

Each slice finds the frame and the multiframe by the rules below, which follow
the frame alignment process of ITU-T G.798 for OTU frames.

=====================  =====================================================
State change           Condition
=====================  =====================================================
Out of frame to        The FAS is found at the same byte offset in two
in frame               consecutive frames, 956 valid words apart
In frame to            Five consecutive frames without the FAS at the
out of frame           expected place
MFAS lock              Two consecutive frames whose MFAS increments by one
MFAS lock lost         Five consecutive frames whose MFAS differs from the
                       expected value
OMFI lock              Two consecutive frames whose OMFI (0 to 19) increments
                       by one, modulo 20
OMFI lock lost         Five consecutive mismatches, as for MFAS
=====================  =====================================================

Out of frame clears both multiframe locks. When the FAS matches at several byte
offsets, the lowest offset is taken. Each false FAS match costs the search up
to one frame, so the time to frame has no bound while the payload imitates the
FAS. The byte offset is the position in the line word (0 for bits 127:120) of
the first byte of the frame. A multiframe start is reported only while both
locks are held, at the first frame with OMFI 0.

5 Client lanes
==============

Each lane carries the data words of the channels that the owner map assigns
to it, one word per cycle at most, with the channel number on
``laneN_channel``. Within a lane, words leave in client order over the lane's
slots. A channel of more than 20 slots spans several lanes, each carrying a
fixed subset of its slots, as the map states. All lanes that carry a channel
make the same data or stuff decision for each entity.

Delivery starts with the first entity of a multiframe after alignment, and
stops, with every lane output low, on any event that restarts alignment
(section 6.2).

Two sideband bits let the fabric merge a channel that spans lanes. The first
data word of each entity on a lane is delivered with ``laneN_first`` high,
so the words of one entity on one lane run from a word marked first to the
word before the next one. ``laneN_map`` gives the map version under which the
word's multiframe was written. The version is 0 after reset and toggles at
every map switch, and its current value is ``MAP_STATUS.version``.

The fabric merges a channel as follows. On each lane that carries the
channel, the entities of one version are taken in the order delivered. The
n-th entity of a version on one lane and the n-th entity of the same version
on every other lane of that version's map are one entity of the channel, and
its words are put in client order by the slots that this map gives each
lane. A lane that gains the channel at a switch delivers its first entity
with the new version, and a lane that loses it delivers its last entity with
the old one. Stuff entities are delivered on no lane. Because every lane of a
channel makes the same decision for each entity, each lane delivers the same
entities of each version, and the merge needs no other timing between lanes.
After a restart of alignment the count starts again on every lane. The lanes
carry no mark of a restart. The fabric learns of it from ``ALARM.realign``.
The version toggles at every switch, whichever channels are in its mask. A
channel's slots change only at a switch whose mask holds it, so for each
version the fabric uses the channel's slots as they stood after the last such
switch. Software reads ``MAP_LAST_MASK`` and ``AMAP`` after each
``ALARM.switch_done`` to follow them. Two switches come at least a
multiframe apart, about 23 us.
As an example, a channel of 20 slots on lane 0 and 4 on lane 1 that gains a
slot on lane 1 has entities of 20 and 4 words under the old version and 20
and 5 words under the new one, whichever lane passes the switch first.

6 Deskew
========

6.1 Normal operation
--------------------

Each enabled slice writes every aligned word into its 256-word deskew buffer.
When all enabled slices are in frame and in multiframe lock, the deskew
controller waits for a multiframe start from each of them. If all arrive
within 300 cycles of the first, every slice moves its read pointer to its own
multiframe start, and common reading begins. A word is then read from every
enabled slice in each cycle in which every enabled slice holds at least
``DSK_AVAIL_MIN`` (4) unread words as seen through the status loop.

The largest skew that this removes, with the burst bound of section 4.5 at the
earliest and the latest instance, is
``(255 - 4 - 3 - 2 * 16) / 0.8223 = 262`` ns. The depth of 255 usable words is
the 256-word buffer less one word, because a slot is never written while it is
read.

6.2 Recovery
------------

Common reading stops, the deskew buffers and slot rings are flushed, the lanes
and the GMP state are squelched, and alignment starts again at the next
common multiframe, on any of these events:

* an enabled slice goes out of frame or loses multiframe lock;
* an enabled slice's deskew buffer overruns (a write into 255 unread words);
* the set of enabled slices changes (``LINE_CONFIG`` written with a new value);
* a slot ring overruns.

Each restart increments ``REALIGN_COUNT`` and sets ``ALARM.realign``. An event
restarts alignment only from the cycle in which ``dsk_align`` is driven
(section 6.1), 3 cycles before ``DESKEW_STATUS.reading`` rises. An event
before that is not a restart, and neither ``REALIGN_COUNT`` nor
``ALARM.realign`` records it.

7 Reorder buffer and read scheduling
====================================

Each slice writes the payload word of round r, slot s into its reorder buffer
at address ``12 * s + (g mod 12)`` when its active map marks slot s valid, where
g counts rounds without restarting at multiframe boundaries, from zero at the
first round after alignment. The count must run on because 952 is not a
multiple of 12: with the round within the multiframe, round 948 would be
overwritten by round 0 of the next multiframe only 4 rounds later. The
top reads slot rings by address, one request to each slice and one word into
each lane in each cycle, in client order for each lane, by the rule of
section 7.1.

7.1 Scheduling rule
-------------------

Each lane has an ordered list of its slots for the map in force in each
multiframe: the pairs (slot, instance) that the map gives it, in client order,
up to 20. The lane's head is the next word it must deliver. Its resequencing
buffer has ten entries, and each entry is allocated to one word in client
order, from the head onward, before that word is requested. The look-ahead
window is every allocated entry, so up to ten words from the head can be in
the buffer, in flight or waiting for a request.

A window word is a candidate when it has not been requested yet, it has been
written (its ``dsk_read`` was at least ``DSK_TO_REQUEST`` cycles before the
request register), and its ring entry is not being overwritten (the
``dsk_read`` of round r + 12 of its slot was at most 2 cycles before the
request register, or has not happened). A word that misses the last bound is
never requested and raises the ring overrun of section 7.2.
The age of a candidate is its place in client order: a lower round is older,
then a lower slot. Requests are chosen by two passes of oldest-first matching:

1. Each lane proposes its oldest candidate. Each slice grants the oldest
   proposal that names it, the lower lane number first on a tie.
2. Each lane without a grant proposes its oldest candidate on a slice that
   granted nothing in pass 1. Each such slice grants the oldest of these, the
   lower lane number first.

The two passes of one batch take consecutive cycles and their requests leave
together. A word chosen in one batch is never offered to the next. A lane
receives at most one grant and a slice at most one request in a cycle. The
lane drains its buffer in order, one entry per cycle at most. A data word
leaves on the lane, and a stuff word is dropped.

Ten entries are needed because an entry stays allocated from its request to
its drain, at least 8 cycles with the 5-cycle round trip. A full lane takes
0.82 words a cycle, so about 6.6 entries are busy on average, and the rest
give the matching a choice. Four entries would carry at most 0.8 words a
cycle even with no contention.

7.2 Latency figures
-------------------

The read round trip is fixed at 5 cycles from the request register to the
lane's resequencing buffer entry. ``READ_LATENCY_MAX`` reports the longest
round trip measured in hardware since it was last read, and
``DELIVERY_LATENCY_MAX`` the longest time from the request register to the
lane output register, waiting included. ``ALARM.latency_error`` is set when a
word returns at other than 5 cycles, when a word returns with no request, or
when a request made since the last flush gets no word. ``RING_LAG_MAX``
reports the largest number of rounds between the write of a word and its read.

A slot ring overruns when a word is overwritten before it was requested. This
sets ``ALARM.ring_overrun``, increments ``RING_OVERRUNS`` and restarts
alignment. The alarm comes on the first word lost and never for a word
requested within the rule of section 7.1, whatever lag ``RING_LAG_MAX`` shows
for it. No word is read from a ring entry in the cycle in which it is written
or after it has been overwritten.

8 Owner map, map switch and resize
==================================

8.1 Owner map
-------------

The owner map gives each of the 160 slots (20 slots of 8 instances) a valid
bit, a lane and a channel. It is held in an active and a pending copy. Software
writes the pending copy through ``PMAP`` (section 9), which also writes the
pending copy inside the slice, and commits it with ``MAP_CONTROL.commit``. The
commit is checked against the active map as it stands. A pending map passes
when every valid entry names a channel below ``NUM_CHANNELS`` and, on every
lane:

* the sum over the lane's channels of the larger of the old count (active
  entries of the channel on the lane) and the new count (pending entries of
  the channel on the lane) is at most 20;
* the channels with a non-zero old or new count on the lane are at most
  ``NUM_CHANNELS / 4``;

and no channel both gains slots (pending owner and not active owner of an
entry) and loses slots (active owner and not pending owner of an entry).

The check takes about 650 cycles, after which ``MAP_STATUS.pending_ready`` or
``MAP_STATUS.error`` is set. A map that passes gives every channel that it
changes a switch due, and sets the channel's bit in ``MAP_OUTSTANDING``. A
channel is changed when an entry whose active or pending owner is that
channel differs between the two copies in its valid bit, lane or channel. A
map that fails sets ``MAP_STATUS.error`` and ``ALARM.map_error``, leaves
``pending_ready`` low and gives no channel a switch due, while the switches
due of earlier commits stay. A write to ``PMAP`` clears ``pending_ready``. A
``PMAP`` write during the check, or while it waits for a strobe, ends it
with neither ``pending_ready`` nor ``error`` set, a second commit during the check starts it again, and a switch
request during the check, or a commit while a switch is pending, makes it
run again after the strobe.

8.2 Map switch
--------------

A switch is made for the channels in its mask, at a multiframe boundary of the
deskewed stream: words of multiframe M are written under the old map and
words of M + 1 under the new one. Each active entry is updated by the rule of
the Barreleye-TSE specification, section 8.2, in the top and in every slice.
The pending copy is never changed by a switch, so ``PMAP`` and ``SL_PMAP``
read back what was written. ``MAP_STATUS.version`` and the lanes' map mark
toggle at every switch, and ``MAP_LAST_MASK`` holds the mask of the last
one. A switch that meets an entry whose pending owner is in the mask while its
active owner is another channel outside it makes that entry unallocated and
sets ``MAP_STATUS.switch_error`` and ``ALARM.switch_error``. ``AMAP`` shows
the new entries from the cycle after the strobe, and ``SL_AMAP`` from the
third cycle after it.

Words written under the old map are still read and delivered by the lanes of
the old map, with the old Cm. ``MAP_STATUS.passed`` is set when every lane's
read position has passed the switch, or by a restart of alignment while a
switch awaits it. A channel's bit in ``MAP_OUTSTANDING`` is cleared once the
channel has switched and ``passed`` has been set after that switch.

A switch is requested in one of two ways:

* the resize controller switches the channels whose G.7044 sequence of
  section 8.3 completes at the boundary, each at its own boundary;
* ``MAP_CONTROL.force`` switches every channel that has a switch due and its
  bit set in ``MAP_FORCE_MASK``, at the first boundary after the lists are
  built, or at once while common reading is stopped. A force whose mask is
  empty makes a switch in which no entry changes.

A force is ignored while ``pending_ready`` is low, while
``MAP_STATUS.switch_pending`` is high, or after a switch until ``passed`` is
set, which never holds before the first switch after reset. A resize switch
decided while a forced one is pending is merged with it into one switch. Every switch clears ``pending_ready``, so a force after a
switch needs a new commit. The switches due of the channels that have not
switched stay, and their resize sequences go on without one.

8.3 Resize sequences
--------------------

The resize controller follows, for each channel, the receiving half of the
G.7044 link connection resize and bandwidth resize protocols, as carried in
section 4.4. Its state per channel, the messages that each state accepts, and
the action on an unexpected message are given in the specification, section
"Resize control". An unexpected message sets ``ALARM.resize_error`` and
returns the channel to IDLE without a switch.

9 Registers
===========

9.1 Access rules
----------------

Registers are 32 bits wide at word-aligned byte addresses. An address whose
bits 1:0 are not zero is outside the map. A write with ``s_axi_wstrb`` other
than 4'b1111, or to an address outside the map, is answered with SLVERR and has
no effect. A write to ``PMAP[k]`` touches the active owner of entry k, its
pending owner and the channel that the written value names with its valid bit
set. It is answered with SLVERR and has no effect when a channel that it
touches has its bit in ``MAP_OUTSTANDING`` set and can't be withdrawn. A
channel can be withdrawn when its switch is due, its resize state
(``CH_STATUS[19:16]``) is 0 and no pending switch holds it. An accepted write
clears the switch due and the ``MAP_OUTSTANDING`` bit of every channel that it
touches. A read outside the map returns zero with SLVERR. Writes to read-only
and clear-on-read registers are ignored and answered OKAY. One access is
handled at a time. When a write and a read are presented in the same
``clk_cfg`` cycle, the write is served first.

Register kinds: RW (read and write), RO (read only), W1C (write one to clear),
COR (clear on read), WO (write only, reads zero).

When an event and a clear meet in one ``clk_core`` cycle, the event wins: a
W1C bit that is set by an event in the cycle of the clearing write stays set,
and a COR counter that counts an event in the cycle of the read returns the
old value and then holds 1.

9.2 Top registers
-----------------

The top's registers are listed below, at byte addresses.

==========  ========================  ====  ===========  ===========================================
Address     Name                      Kind  Reset        Fields
==========  ========================  ====  ===========  ===========================================
0x0000      ``ID``                    RO    0x54534501   Identifier
0x0004      ``LINE_CONFIG``           RW    8            [3:0] instances in use n (1 to 8): slices
                                                         0 to n-1 enabled; 0 disables all
0x0008      ``DESKEW_STATUS``         RO    0            [0] reading; [15:8] slice N in frame;
                                                         [23:16] slice N in multiframe lock
0x000C      ``ALARM``                 W1C   0            [0] ring_overrun, [1] realign,
                                                         [2] map_error, [3] resize_error,
                                                         [4] switch_done, [5] resize_done,
                                                         [6] crc_error, [7] latency_error,
                                                         [8] switch_error
0x0010      ``IRQ_ENABLE``            RW    0            Same bits as ALARM
0x0014      ``MAP_CONTROL``           WO    0            [0] commit, [1] force
0x0018      ``MAP_STATUS``            RO    0            [0] pending_ready, [1] error,
                                                         [2] switch_pending, [3] passed,
                                                         [4] version, [5] switch_error
0x001C      ``RING_OVERRUNS``         COR   0            Count of slot ring overruns
0x0020      ``REALIGN_COUNT``         COR   0            Count of alignment restarts
0x0024      ``READ_LATENCY_MAX``      COR   0            Longest read round trip, cycles
0x0028      ``DELIVERY_LATENCY_MAX``  COR   0            Longest request to lane output, cycles
0x002C      ``RING_LAG_MAX``          COR   0            Largest write-to-read lag, rounds
0x0030      ``XBAR_WORDS``            RO    0            Words through the interchange,
                                                         free running
0x0034      ``CYCLES``                RO    0            ``clk_core`` cycles, free running
0x0038      ``MAP_OUTSTANDING``       RO    0            Bit c: channel c has a switch
                                                         outstanding
0x003C      ``MAP_LAST_MASK``         RO    0            Bit c: channel c was in the mask
                                                         of the last switch
0x0040      ``MAP_FORCE_MASK``        RW    0xFFFFFFFF   Bit c: a force may switch channel c
0x0100+4c   ``CH_CM_INIT[c]``         RW    0            [9:0] initial Cm, [31] valid
0x0200+4c   ``CH_STATUS[c]``          RO    0            [9:0] Cm in use, [15] Cm valid,
                                                         [19:16] resize state
0x0400+4k   ``PMAP[k]``               RW    0            k = 32 * instance + slot;
                                                         [15] valid, [10:8] lane,
                                                         [4:0] channel
0x0800+4k   ``AMAP[k]``               RO    0            Active map, as PMAP
0x4000+     Slice windows             --    --           Slice i at 0x4000 + 0x400 * i
==========  ========================  ====  ===========  ===========================================

``CH_CM_INIT[c]`` and ``CH_STATUS[c]`` exist for c below ``NUM_CHANNELS``.
Higher channel addresses are outside the map. A write to ``CH_CM_INIT`` acts
at once, so software must not write a channel's ``CH_CM_INIT`` while its words
are demapped with it.

``cfg_irq`` is high while any bit of ``ALARM`` with its ``IRQ_ENABLE`` bit set
is high.

``MAP_STATUS.error`` is set by a commit that fails and cleared by the next
commit. ``MAP_STATUS.switch_error`` is set by a switch that meets the
conflict of section 8.2 and cleared by the next commit. ``MAP_STATUS.passed``
is low after reset until the first switch has been passed.
``MAP_STATUS.switch_pending`` is high from a switch
request until its strobe. Bits of ``MAP_OUTSTANDING``, ``MAP_LAST_MASK`` and
``MAP_FORCE_MASK`` at and above ``NUM_CHANNELS`` read as zero, so the reset
value of ``MAP_FORCE_MASK`` is 0xFFFFFFFF at 32 channels.

9.3 Slice registers
-------------------

Each slice has a window of 1 KiB at 0x4000 + 0x400 * i. The offsets below are
byte offsets within the window.

=========  ===================  ====  =====  ==========================================
Offset     Name                 Kind  Reset  Fields
=========  ===================  ====  =====  ==========================================
0x000      ``SL_STATUS``        RO    0x08   [0] in frame, [1] MFAS lock, [2] OMFI lock,
                                             [3] enabled, [7:4] byte offset (4.6)
0x004      ``SL_ALARM``         W1C   0      [0] out of frame, [1] multiframe lost,
                                             [2] deskew overrun, [3] CRC error,
                                             [4] MSI changed
0x008      ``SL_CRC_ERRORS``    COR   0      CRC-6 mismatches of every slot (4.3)
0x00C      ``SL_OOF_COUNT``     COR   0      Entries into out of frame
0x010      ``SL_DSK_PEAK``      COR   0      Largest deskew fill, words
0x014      ``SL_PT``            RO    0      [7:0] payload type, PSI[0]
0x080+4s   ``SL_PMAP[s]``       RW    0      Pending map of slot s, as PMAP
0x100+4s   ``SL_AMAP[s]``       RO    0      Active map of slot s, as PMAP
0x180+4s   ``SL_MSI[s]``        RO    0      [15:0] PSI[2+2s] and PSI[3+2s]
=========  ===================  ====  =====  ==========================================

``SL_STATUS.enabled`` follows ``LINE_CONFIG``, whose reset value enables every
slice, so ``SL_STATUS`` reads 0x08 after reset. ``SL_ALARM`` bit 1 (multiframe
lost) is set when the slice leaves multiframe lock, also by going out of
frame.

A write to the top's ``PMAP[32 * i + s]`` also writes ``SL_PMAP[s]`` of slice
i, within two cycles of the top's copy. Writes through the slice window to
``SL_PMAP`` are refused with SLVERR, so the two copies always agree. The
slice's map copies are configuration registers. They keep their contents
while the slice is disabled, and a switch is applied to them then too, so a
slice that is enabled again holds the top's maps.

A disabled slice reads ``SL_STATUS`` 0. Its ``SL_ALARM``, counters and
``SL_DSK_PEAK`` keep their values until they are cleared or read, and count
nothing while the slice is disabled.

10 Slice ports
==============

The ports of ``tse_slice`` are all on ``clk_core``. Outputs are driven from
registers, and inputs are registered before use.

===========================  ===  ==================================================
Port                         Dir  Function
===========================  ===  ==================================================
``clk_core``                 in   Core clock
``rst_n``                    in   Synchronous reset, active low
``slice_enable``             in   High while the instance is in use
``scan_en``                  in   Scan shift enable
``test_mode``                in   Test mode
``scan_in[3:0]``             in   Scan chain inputs
``scan_out[3:0]``            out  Scan chain outputs
``line_data[127:0]``         in   Line word
``line_valid``               in   Line word valid
``dsk_mf_start``             out  Pulse: the next aligned word written is a multiframe start
``dsk_in_frame``             out  Aligner in frame
``dsk_mf_lock``              out  MFAS and OMFI multiframe lock
``dsk_avail``                out  At least ``DSK_AVAIL_MIN`` unread words
``dsk_overrun``              out  Pulse: a write found 255 unread words
``dsk_align``                in   Pulse: move the read pointer to the last multiframe start
``dsk_read``                 in   Pulse: read one word
``dsk_flush``                in   Pulse: empty the deskew buffer, stop reading
``rd_req``                   in   Read request
``rd_addr[7:0]``             in   Reorder buffer address, 12 * slot + (g mod 12), section 7
``rd_data[127:0]``           out  Read word, zero when ``rd_valid`` is low
``rd_valid``                 out  ``rd_data`` holds the requested word
``oh_valid``                 out  Pulse: a slot overhead report
``oh_slot[4:0]``             out  Slot of the report (the frame's OMFI)
``oh_cm[9:0]``               out  Cm
``oh_ii``, ``oh_di``         out  II and DI
``oh_crc_err``               out  CRC-6 mismatch
``oh_ctrl[1:0]``             out  CTRL
``oh_tpid[5:0]``             out  TPID
``oh_tscc``, ``oh_ncs``      out  TSCC and NCS
``oh_tsgs``, ``oh_bwr``      out  TSGS and BWR_IND
``oh_rp``                    out  RP
``map_switch``               in   Pulse: apply the switch rule with ``map_mask``
``map_mask[31:0]``           in   Channels that switch, held from the request to
                                  the strobe
``cfg_sel``                  in   This slice is addressed
``cfg_wr``, ``cfg_rd``       in   One-cycle write and read strobes
``cfg_addr[7:0]``            in   Word offset in the slice window (byte offset / 4)
``cfg_wdata[31:0]``          in   Write data
``cfg_rdata[31:0]``          out  Read data
``cfg_rvalid``               out  ``cfg_rdata`` valid, 2 cycles after ``cfg_rd``
===========================  ===  ==================================================

The ``oh_*`` fields hold their values until the next ``oh_valid``. The report
of frame f is issued after row 3 of frame f has been read from the deskew
buffer.

10.1 Timing between slice and top
---------------------------------

Cycle 0 is the cycle in which the top's register drives a slice input high.

==================================  ==========================================
Event in cycle 0                    Consequence
==================================  ==========================================
``dsk_read``                        The word's reorder buffer write happens at
                                    the clock edge that ends cycle 4. A request
                                    for it may be driven from cycle 4.
``dsk_read`` with ``map_switch``    The word read in cycle 0 is the first word
                                    written under the new map.
``map_switch`` without reading      The words read before cycle 0 are written
                                    under the old map, whatever the stalls. The
                                    slice's active map changes at the edge that
                                    ends cycle 2.
``rd_req``                          ``rd_valid`` and ``rd_data`` are driven in
                                    cycle 3.
``cfg_rd``                          ``cfg_rvalid`` and ``cfg_rdata`` in cycle 2.
``dsk_read`` (status loop)          ``dsk_avail`` counts the read from cycle 3.
==================================  ==========================================

A disabled slice (``slice_enable`` low) holds its logic in reset, keeps its
root clock gate open for 4 cycles after ``slice_enable`` falls and then closes
it, drives every status output low, and ignores its line input. Its
configuration registers stay clocked and accessible.
