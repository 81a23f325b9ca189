=================================
Barreleye-TSE top-level testbench
=================================

1 Testbench
===========

The top-level testbench ``tse_top_tb`` instantiates ``tse_top`` as ``dut``
with its default parameters and drives it only through its ports. It is built
for ``NUM_CHANNELS`` of 32, held as ``CHANNELS`` in ``tse_tb_pkg``, which must
equal the default of ``tse_top``. The workload run delivers channels 0 to 31,
so a channel tag narrower than 5 bits fails it. It was
written from the Barreleye-TSE interface specification, the shared constants
in ``tse_pkg`` and the Barreleye-TSE resize control document. It uses no DPI,
writes no files and reads no inputs other than its plusargs.

The testbench files are listed below in compile order.

===============================  ==========================================================
File                             Contents
===============================  ==========================================================
``tb/tse_tb_pkg.sv``             Word format, CRC-6, GMP rule, owner map, line plan
``tb/tse_line_gen.sv``           Paced OTUC stream of one instance
``tb/tse_lane_scoreboard.sv``    Expected client order of one lane
``tb/tse_axi_master.sv``         AXI4-Lite master
``tb/tse_top_tb.sv``             Clocks, resets, the runs and the end-of-run checks
===============================  ==========================================================

``clk_core`` takes its period from ``+period_ns`` (1.0 ns when absent).
``clk_cfg`` is made in the same process, with its rising edge on every second
rising edge of ``clk_core``. Every bench action, sampling included, happens a
quarter period after a clock edge, so that the result does not depend on the
simulator's event order. A watchdog ends every run after 400,000 cycles with
``BENCH FAIL``.

2 Stimulus
==========

2.1 Line streams
----------------

Each instance sends OTUC frames per the interface specification, sections 4.1
to 4.4: FAS, MFAS, OMFI, JC1 to JC3 with Cm and its CRC-6 in the tributary
slot overhead of the channel's last slot, JC4 and JC5, and PSI with the payload
type and the MSI. The stream of each instance has its own byte offset and its
own start delay, which is its skew. Words are paced at exactly 822.3 per 1,000
cycles by a credit accumulator. A burst is made by moving an instance a set
number of words ahead of or behind that mean. During an outage an instance
keeps its timing and its words are lost.

The base byte offsets of instances 0 to 7 place the first frame byte at line
word bytes 0, 11, 5, 13, 2, 9, 7 and 15. Each run adds 4 times its turn,
modulo 16, to every offset: turn 0 for workload, registers and ring
overwrite, 1 for skew sweep, instance stop, CRC errors and line faults, 2 for
resets, core reset, resize, lane resize and line mode, and 3 for
configuration reset, bonding, resize errors and staggered resize. Every slice therefore meets all four coarse shifts of the rotator
(byte offsets 0 to 3, 4 to 7, 8 to 11 and 12 to 15), and the runs together
use all 16 offsets.

The plan can also break the overhead of chosen frames of chosen instances. A
broken FAS has 0x29 in column 4, a broken MFAS is the inverted count, a broken
OMFI is 31 (outside 0 to 19), and a broken CRC-6 has bits 7 and 2 of JC3
flipped. No two broken frames in a row can agree with each other.

The streams start at OMFI 15 of multiframe 63 (MFAS 251), five frames before
a multiframe boundary, which is the least that lets the aligner lock in time.
They start before the block is configured, because configuring takes about
2,800 cycles and locking about 5,800. Every run programs ``CH_CM_INIT`` so
that data flows in the first multiframe after alignment, and a force that met
common reading would wait for a boundary and fail the run. In the workload
run the MFAS starts at 243 in place of 251, so it wraps from 255 to 0 in
frame 8 of the first multiframe after alignment while every lock is held.

PSI byte n is sent in the frame whose MFAS is n. PSI[0] is the payload type,
0x22 + 16i for instance i. The MSI of slot s of instance i, PSI[2 + 2s] and
PSI[3 + 2s], is 20i + s in the first byte and 0x20 + 3i + s in the second,
plus 0x80 on the odd instances. Every slot of every instance therefore has
its own value, and bit 7 of each byte is set on some slices and clear on
others. The plan can move the MFAS from a chosen frame on and change PSI[30]
of the even instances and PSI[31] of the odd ones (four bits inverted), which
the registers run uses.

2.2 Payload words
-----------------

Every payload word names its instance, slot, channel, multiframe and round,
and carries a 28-bit check field. A data word also carries its channel
sequence number, ``floor(r * Cm / 952) * ts + k`` for round r and place k of
the slot among the channel's ts slots. Stuff words and words of free slots
have their own tags, so any of them on a lane is a failure. Every payload byte
is below 0x80, so no payload can imitate the frame alignment bytes.

The Cm of every channel and multiframe is decided once, when the stream first
needs it, and the reported Cm of multiframe M is that of M + 1. A report sent
with a broken CRC leaves the next multiframe at the previous Cm. Reserved slot
overhead of the other slots of a channel holds a wrong Cm with a good CRC. In
the second part of the CRC errors run every channel's Cm moves at every
boundary, by 1 to 23 below its ``CH_CM_INIT`` value.

A run can also set the Cm that the receiver must use in a chosen multiframe,
where it differs from the Cm sent, or mark the channel discarded there. This
models ``CH_CM_INIT`` after a restart of alignment.

3 Checks
========

The lane scoreboard predicts, for every lane, the next data word from the
owner map of the word's multiframe and the Cm of its channel, and compares
data and channel tag every cycle. Where a run sets the receiver's own Cm, the
scoreboard expects the words at the receiver's data places as they were
sent, stuff included, skips a discarded channel, and names the rule in its
fault message. A lane must start at the first data word of
a multiframe, and all lanes must start at the same one. A jump to a later
multiframe is accepted only inside a window that the run opens for an expected
restart. While a lane is low its data, channel, ``laneN_first`` and
``laneN_map`` must be zero.

In the workload, lane resize, resize, resize errors and staggered resize runs,
in the first part of the CRC errors run, and in the bonding run, a fabric model also merges every channel from
the lane outputs alone, by the rule of the interface specification, section
5. It cuts each lane's words of a channel into entities at ``laneN_first``,
takes the map of each entity from ``laneN_map``, joins the n-th entity of a
version on every lane of that version's map in client order, and checks the
merged stream against the channel's sequence numbers, so a missing, extra or
misplaced mark fails the run. The model counts map versions from the first
word delivered, so it is left out of the runs that restart alignment.

The checks made in every run are listed below.

================================  ==============================================================
Check                             Rule
================================  ==============================================================
Lane content                      Every word equals the prediction, so no stuff, free, missing,
                                  extra or reordered word passes
Lane progress                     At the end, every lane that carries slots is within 32 rounds
                                  of the slowest enabled instance
Fabric merge                      In the runs named above, every merged entity holds the next
                                  sequence numbers of its channel, and every channel that spans
                                  lanes in some map is merged
Slot ring overrun                 ``ALARM.ring_overrun`` clear and ``RING_OVERRUNS`` zero
Latency alarm                     ``ALARM.latency_error`` clear
Resize alarm                      ``ALARM.resize_error`` clear, except in the resize and resize
                                  errors runs
Read latency                      Every read of ``READ_LATENCY_MAX`` gives 0 or
                                  ``READ_LATENCY`` (5), and the largest of the run is 5
Ring lag                          The largest ``RING_LAG_MAX`` of the run is at most 8 rounds
Reset                             Lanes low from the fifth edge after ``rst_core_n`` falls, and
                                  no AXI ready high while either reset is held
AXI                               Every access answered within 400 ``clk_cfg`` cycles, and no
                                  response before its request was taken
================================  ==============================================================

4 Runs
======

Each run is one plusargs entry. The runs are listed below.

==================  =========================  ==========================================================
Run                 Plusargs                   What it checks
==================  =========================  ==========================================================
Workload            ``+test=workload``         Eight instances at 822.3 words per 1,000 cycles, 160
                                               slots in 32 channels of 1 to 32 slots placed at
                                               random, 20 slots on every lane, eight channels on
                                               lanes 2 and 5, channels 0 and 26 on two lanes and
                                               channel 14 on three. A whole
                                               multiframe and the next 40 rounds, with every
                                               channel's Cm changed at the boundary. ``CH_STATUS``
                                               shows the new Cm. Each lane must pass at least
                                               817.5 slot places per 1,000 cycles (section 4.6),
                                               and every line runs 16 words ahead of its mean
                                               across the boundary. The MFAS wraps from 255 to
                                               0 in m0, and ``SL_ALARM[1:0]`` of every slice must
                                               read clear at the end
Skew sweep          ``+test=skew_sweep``       Skew of 250 and 262 ns spread over the instances, the
                                               second point after ``LINE_CONFIG`` 0 then 8. The
                                               earliest instance runs 16 words ahead and the latest
                                               16 behind at once. No realignment, no deskew overrun
Resets              ``+test=resets``           The core reset sequence, then the configuration reset
                                               sequence on the traffic that follows. Core reset:
                                               ``rst_core_n`` alone in traffic with a slice read in
                                               flight. Lanes and AXI ready low, a write in the first
                                               ``clk_cfg`` cycle after release, reset values, then a
                                               new alignment checked again. Every ``PMAP``, ``AMAP``,
                                               ``SL_PMAP`` and ``SL_AMAP`` entry, all set by the
                                               workload map before the reset, must read 0 after it.
                                               Before traffic, the two core reset cases of section
                                               4.7. Configuration reset: ``rst_cfg_n`` alone during a
                                               write and during a slice read. Traffic checked
                                               throughout with no restart allowed, registers
                                               unchanged, an access in the first cycle after each
                                               release. First, the idle case of section 4.7
Instance stop       ``+test=instance_stop``    Instance 3 stopped for 1 us and instance 5 for 10 us.
                                               ``REALIGN_COUNT``, ``ALARM.realign`` and the data after
                                               each realignment. Then the slot ring overwrite probe
                                               (section 4.9)
Resize              ``+test=resize``           Channels 1 and 2 each gain a slot and channel 6 loses two
                                               slots ahead of its Cm slot, in one pending map, with
                                               NORM in one multiframe. The same map moves a slot of
                                               channel 0 from lane 0 to lane 2, by a force limited to
                                               channel 0 that the resize decision joins, after a
                                               common full-rate burst across the switch (section
                                               4.6). A force with ``pending_ready`` low, a stray ramp
                                               and X4 afterwards (section 4.1)
Lane resize         ``+test=resize_lane``      A 30-slot channel 0 on lanes 0 and 1, a 45-slot channel
                                               2 on lanes 2 to 4, and unequal channels sharing lanes
                                               1, 4 and 6. Channel 0 gains slot 17 of instance 3 on
                                               lane 1, and channel 3, which holds 20 slots on lane 5,
                                               gains slot 16 of instance 5 on lane 6, which already
                                               carries channels 5 and 6. The same map moves channel 5
                                               to lane 7 by a force limited to channel 5, which the
                                               resize decision joins. ADD in m0, NORM in m0 + 1, one
                                               switch with ``MAP_LAST_MASK`` of channels 0, 3 and 5. Both
                                               added slots come after the old Cm slots, and the Cm of
                                               channels 0 and 3 changes in m0 + 1 and m0 + 2, on
                                               both sides of the switch. Every lane word, the merge
                                               of every channel by the fabric model,
                                               ``MAP_STATUS.version`` and ``AMAP`` through the first
                                               60 rounds of m0 + 2
CRC errors          ``+test=crc_errors``       Broken Cm reports of three channels in the multiframe
                                               of a Cm change: those keep their Cm, the rest change.
                                               The broken reports reach slices 0, 1 and 7.
                                               ``SL_CRC_ERRORS``, ``SL_ALARM``, ``ALARM``, ``cfg_irq``
                                               and their clearing. Then, on a new map, a Cm that moves
                                               at every boundary and two restarts of alignment:
                                               ``CH_CM_INIT`` or discarding after each restart, also
                                               after a first report with a CRC error, and the Cm slot
                                               and the ramp of an increase under the active map after
                                               a restart during the map scan (section 4.12)
Line mode           ``+test=line_mode``        ``LINE_CONFIG`` 8, 4, 8 in traffic, on a map of
                                               instances 0 to 3. Realignment, ``DESKEW_STATUS``,
                                               ``SL_STATUS.enabled``. At ODUC4, with lanes 6 and 7 idle
                                               and slices 4 to 7 disabled, a forced switch moves
                                               channel 7 from lane 5 to lane 6 and must be passed
                                               (section 4.10)
Registers           ``+test=registers``        ID and reset values, wstrb, unmapped read and write,
                                               read-only writes, ``PMAP`` mirror and refused
                                               ``SL_PMAP``, write and read in one cycle,
                                               ``CH_CM_INIT[32]`` and ``CH_STATUS[32]`` outside the
                                               map, commits that break each limit (nine channels on
                                               lane 3 and on lane 7), a slot of channel 31 accepted
                                               at commit, three maps refused only by the mixture
                                               with the active map (section 4.10), a switch of an
                                               owner in the mask to an unallocated pending entry
                                               with lane and channel set, read in ``AMAP`` and
                                               ``SL_AMAP``,
                                               ``SL_STATUS`` with the exact byte offset, ``PMAP`` of a
                                               channel refused while its forced switch is pending, the
                                               clear-on-read and write-one-to-clear sweeps, the
                                               MSI capture (section 4.4), and commits ended by a
                                               ``PMAP`` write, one of them while it waits for a
                                               forced switch (section 4.11)
Resize errors       ``+test=resize_errors``    X1 without step 2, X2 with NORM a multiframe apart, X3,
                                               X5, REMOVE in ``INC_READY``, TPID 32 and an increase
                                               with ADD missing on one added slot, all in one pending
                                               map. Only the two channels of X2 and the channel of
                                               X3 switch, and X3's join of a slot that its old owner
                                               still holds leaves it unallocated with
                                               ``switch_error``. A force written before a commit
                                               check ends (section 4.1)
Staggered resize    ``+test=resize_stagger``   One pending map changes seven channels, each switched at
                                               its own boundary: a slot passed between channels in
                                               both orders, a lane that gains a channel, a lane that
                                               loses its only channel, a refused and an accepted
                                               ``PMAP`` rewrite, two increases on one lane a
                                               multiframe apart (section 4.10), and commits ended by
                                               a ``PMAP`` write just before a decision and after one
                                               (section 4.11)
Line faults         ``+test=line_faults``      Loss of frame, MFAS lock and OMFI lock on every slice, a
                                               slot ring overrun, and four faults of each kind with CRC
                                               errors on every slice that must cost no lock (section
                                               4.3)
==================  =========================  ==========================================================

The clear-on-read and write-one-to-clear cases of the interface specification,
section 9.1, are tested by sweeping the access across the Cm report event of
slice 7, one report per step. The registers run uses a map in which channel c
holds slots 4 + 2c and 5 + 2c of every instance, so slice 7 carries a report
with a broken CRC in every odd frame from 5 to 19, and the sweep takes the
reports of two multiframes. The run checks that ``SL_CRC_ERRORS``, read in
steps of one ``clk_cfg`` cycle, loses no event over seven reports, and that
``ALARM.crc_error``, read after each clear, changes exactly once over nine
reports. The clear moves by three ``clk_cfg`` cycles per step, because the
event moves by up to 4 cycles against the line from report to report with the
deskew read rhythm, and steps of one ``clk_cfg`` cycle gave a pattern with
three edges on a correct sequence.

4.1 Resize tests
----------------

The two resize runs send the transmitter sequences of the Barreleye-TSE
resize control document, section 7, and read ``CH_STATUS[19:16]`` of each
channel between reports. A report of frame f is expected from frame f + 2 of
line 0, and not yet at frame f, because line 0 leads the deskewed stream by
less than 150 cycles and a report is processed after row 3 of its frame.
``ALARM.resize_error`` is cleared after each time it is seen, so every read of
it covers only the reports and boundaries named for that point. The first
multiframe after alignment is m0 (multiframe 64), and both runs commit their
pending map before it.

The resize run sends the sequences below. Channel 6 gives up slot 15 of
instances 0 and 1, which come ahead of its Cm slot (slot 17, instance 2).
Channels 1 and 2 gain slot 4 of instances 5 and 6.

==========  =========================  ==========================  =====================================
Multiframe  Channel 6                  Channels 1 and 2            Checked
==========  =========================  ==========================  =====================================
m0          BWR_IND 1, RP 1            CTRL IDLE                   Channel 6 in ``DEC_RAMP``
m0 + 1      RP 1                       ADD, RP 1                   ``INC_ADD``, then ``DEC_WAIT``
m0 + 2      REMOVE                     ADD                         ``INC_READY``, then ``DEC_REMOVE``
m0 + 3      NORM                       NORM                        ``DEC_READY``, ``INC_ARMED``,
                                                                   ``DEC_ARMED``, ``AMAP`` unchanged
m0 + 4      RP 0                       BWR_IND 1, RP 1             One switch with ``switch_done`` and
                                                                   ``resize_done``, ``IDLE`` and
                                                                   ``INC_WAIT``, then ``INC_RAMP``
m0 + 5      RP 0                       RP 0                        ``resize_done`` at the Cm slot of
                                                                   channel 1 (frame 5), then at that
                                                                   of channel 2 (frame 7), new Cm
m0 + 6      RP 0                       Channel 1 BWR_IND 1, RP 1   X4: ``resize_error``, channel 1 stays
                                                                   in ``IDLE``
==========  =========================  ==========================  =====================================

The lane scoreboard takes the new map from m0 + 4, so every word of m0 + 3 must
be delivered under the old map and every word of m0 + 4 under the new one. In
m0 + 4 the run also checks that ``pending_ready`` is low, writes a force that
must not set ``switch_pending`` or switch at the next boundary, sends a stray
ramp on channel 0 (which has no changed slot) and expects ``resize_error``,
reads back the pending copy, which a switch leaves as written, and, once the
lanes have passed the switch and ``MAP_OUTSTANDING`` reads 0, writes the next
map into it as a change while channels 1 and 2 are in ``INC_WAIT``. That map
is not committed, so X4 in m0 + 6 meets ``pending_ready`` low. The lane move
of channel 0 is no resize, so the run forces it in m0 + 3 with
``MAP_FORCE_MASK`` holding channel 0 alone, and the resize decision at the
end of m0 + 3 joins that force. ``MAP_LAST_MASK`` then reads channels 0, 1,
2 and 6.

The resize errors run holds the cases below in one pending map. The
scoreboard takes the maps that the switches of channels 3 and 5 at the end
of m0 + 1 and of channel 2 at the end of m0 + 2 give by the rule for each
slot, and at the end ``MAP_OUTSTANDING`` must hold the five channels whose
exchanges failed (0, 1, 4, 6 and 7), which keep their switches due.

================  =======  ==========================================  ===========================================
Case              Channel  Messages                                    Expected
================  =======  ==========================================  ===========================================
X1, no step 2     1        BWR_IND 1 in m0, REMOVE on slot 3 of        Error at the REMOVE, ``DEC_RAMP`` to
                           instances 0 and 1 in m0 + 1                 ``IDLE``. ``pending_ready`` stays set
X2, NORM apart    3, 2     ADD in m0. Channel 3 NORM in m0 + 1.        Channel 3 switched at the boundary of
                           Channel 2 ADD in m0 + 1, NORM in m0 + 2     m0 + 1, channel 2 at that of m0 + 2,
                                                                       each to ``INC_WAIT``, no error
X3                5        ADD and NORM on slot 4 of instance 0,       Switched at the boundary of m0 + 1, and
                           which channel 1 holds                       the slot left unallocated with
                                                                       ``switch_error``
X5                6        ADD on slot 11 of instances 6 and 7, then   ``INC_READY`` until the boundary of
                           NORM on instance 6 alone                    m0 + 1, then error
Unexpected CTRL   7        REMOVE on its added slot in ``INC_READY``   Error at the report
Invalid TPID      0        NORM with TPID 32 on its added slot in      Error for the slot's pending owner
                           ``INC_READY``
ADD missing       4        ADD on slot 17 of instance 4 in m0, none    ``INC_ADD`` at frame 19 of m0, error at
                           on slot 18 of instance 7, then NORM on      the boundary of m0 and ``IDLE``. The
                           both in m0 + 1                              NORM is an error at the report and
                                                                       no switch follows
================  =======  ==========================================  ===========================================

Before alignment the same run writes the commit and then at once the force, so
that the force is written while the commit is still being checked and
``pending_ready`` reads low. With common reading stopped an accepted force
would switch at once, so the run checks ``AMAP`` and ``switch_done`` after
``pending_ready`` rises.

The X1 test of the resize control document, section 10, is split between the
two runs (with step 2 in the resize run, without it in the resize errors run).

4.2 Faults that the resize tests catch
--------------------------------------

Each receiver fault below was put into a scratch copy of the RTL with
``NUM_CHANNELS`` of 8, and the run named failed on it. The copies are not
kept. The unchanged RTL passed the same build. The last fault was checked on
the present runs. The others were checked on the runs before this revision
and were not run again.

+------------------------------------------+-----------------+--------------------------------------------+
| Fault                                    | Run             | First failing check                        |
+==========================================+=================+============================================+
| ``BWR_IND`` in ``IDLE`` taken without    | Resize          | X4: no ``resize_error``, channel 1 in      |
| ``pending_ready``                        |                 | ``DEC_RAMP``                               |
+------------------------------------------+-----------------+--------------------------------------------+
| Switch when any channel is armed         | Resize errors   | Lanes see the pending map from m0 + 2      |
+------------------------------------------+-----------------+--------------------------------------------+
| No boundary check in ``INC_READY``       | Resize errors   | X5: channel 6 stays in ``INC_READY``       |
+------------------------------------------+-----------------+--------------------------------------------+
| REMOVE taken in ``DEC_RAMP``             | Resize errors   | X1: no ``resize_error``                    |
+------------------------------------------+-----------------+--------------------------------------------+
| TPID of 8 or more taken as a channel     | Resize errors   | TPID 8: no ``resize_error``                |
+------------------------------------------+-----------------+--------------------------------------------+
| A ``PMAP`` write or a switch also ends   | Resize          | ``resize_error`` at the switch             |
| ``INC_WAIT`` and ``INC_RAMP``            |                 |                                            |
+------------------------------------------+-----------------+--------------------------------------------+
| Force held until ``pending_ready`` rises | Resize errors   | ``pending_ready`` not set after the        |
|                                          |                 | commit, ``AMAP`` switched by the early     |
|                                          |                 | force                                      |
+------------------------------------------+-----------------+--------------------------------------------+
| Force taken without ``pending_ready``    | Resize, resize  | ``switch_pending`` set by the force after  |
|                                          | errors          | the switch, ``AMAP`` switched by the early |
|                                          |                 | force                                      |
+------------------------------------------+-----------------+--------------------------------------------+
| ``SL_STATUS[7:4]`` as 16 less the        | Registers       | Byte offset of slices 1 to 7               |
| position                                 |                 |                                            |
+------------------------------------------+-----------------+--------------------------------------------+
| No channel range check at commit         | Registers       | ``MAP_STATUS.error`` low after the commit  |
|                                          |                 | of a slot of channel 8                     |
+------------------------------------------+-----------------+--------------------------------------------+
| Channel registers decoded past channel 7 | Registers       | Write to ``CH_CM_INIT[8]`` answered OKAY   |
+------------------------------------------+-----------------+--------------------------------------------+
| No boundary check in ``INC_ADD``         | Resize errors   | ADD missing: channel 4 in ``INC_READY``    |
|                                          |                 | and no ``resize_error`` at m0 + 1          |
+------------------------------------------+-----------------+--------------------------------------------+

At 32 channels the 5-bit channel field of ``PMAP`` can't name a channel
outside the range, so the range check of a commit has no failing case and the
fault in the table that drops it can't be caught. The registers run now
writes ``CH_CM_INIT[32]``, and the core reset run and the registers run refuse
commits by a lane of nine channels. The faults were put in before the switch
by channel, and the second one belongs to the rule that it replaced. None of
them was put in again at 32 channels or on the switch by channel.

4.3 Line faults
---------------

The interface specification, section 4.6, gives the lock rules. Where it is
silent, the run follows the frame alignment process of ITU-T G.798, and these
readings are assumed:

* A frame counts toward loss of frame when its FAS is missing at the expected
  offset, and the fifth such frame in a row ends the in-frame state at its
  FAS word.
* The first MFAS or OMFI after the frame is found only seeds the count, and
  a lock needs the next frame to agree with it.
* After a loss of multiframe lock, the frame that caused it seeds the count.
* ``SL_OOF_COUNT`` counts one entry into out of frame however long it lasts.
* A loss of frame sets both ``SL_ALARM.out_of_frame`` and
  ``SL_ALARM.multiframe_lost``, because it clears both locks.

The run uses a block map shifted by one slot, so the Cm slots of channels 0,
2, 4 and 6 lie on instance 4 and the others on instances 0 and 7. Every fault
is applied to all eight instances in the same frames. ``SL_STATUS[3:0]`` of
every slice is read 400 cycles into frame n of line 0, which is after the
row 1 word and before the row 4 word of frame n reaches any slice. Frame q
below has OMFI 12, so frame q + 8 has OMFI 0.

First, in the multiframe in which delivery starts, four frames have no FAS, a
bad MFAS and a bad OMFI at once, and slice i receives ``(i mod 4) + 1``
broken CRC-6 on slots that carry no Cm. Every slice must keep both locks and
frame, ``REALIGN_COUNT`` must read 0, ``SL_OOF_COUNT`` 0, ``SL_CRC_ERRORS``
exactly its count and then 0, and ``SL_ALARM[3:0]`` only the CRC bit.
``ALARM.resize_error`` must stay clear to the end, so a wrong ``BWR_IND`` from
slice 4 at a Cm slot fails the run. The faults that cost the lock follow from
frame 12 of the same multiframe.

==============================  ===============================  ==========================================
Frames                          Fault                            Checked
==============================  ===============================  ==========================================
q to q + 6                      No FAS                           In frame at q + 3, out of frame with both
                                                                 locks clear at q + 5
q + 8                           Bad MFAS                         At q + 10 and q + 11 in frame with MFAS
q + 9                           Bad OMFI                         lock only. At q + 13 both locks.
                                                                 ``SL_OOF_COUNT`` 1 then 0,
                                                                 ``SL_ALARM`` bits 0 and 1
q + 11 to q + 15                Bad MFAS                         Lock held at q + 14, lost at q + 16,
                                                                 ``SL_ALARM.multiframe_lost``
q + 18 to q + 22                Bad OMFI                         Lock held at q + 22, lost at q + 23
==============================  ===============================  ==========================================

The slice is in frame again from q + 8, so the MFAS lock takes the samples
of q + 8 to q + 10, an odd number, and the bad MFAS start in the next frame. A lock
counter that counted misses while hunting and did not clear them at the lock
would lose the lock two frames early. After these faults the run expects one
realignment, with ``REALIGN_COUNT`` nonzero, ``ALARM.realign`` and clean data
from the next common multiframe.

A slot ring overrun is then forced by sending all eight instances at one word
per cycle, 300 cycles after the lanes restart, until ``ALARM.ring_overrun``
reads set. The run expects ``ALARM.realign``, ``RING_LAG_MAX`` of at least 12
rounds, ``RING_OVERRUNS`` 1 and then 0, and clean data after the next
realignment. The lag registers are read directly here, so the run's lag
figure leaves out the burst.

4.4 MSI capture
---------------

The registers run reads ``SL_PT`` and all 20 ``SL_MSI`` registers of every
slice against the values of section 2.1 once PSI[0] to PSI[41] have passed,
which is frame 1 of m0 + 2, and expects ``SL_ALARM[4]`` clear on every slice.
Because a byte comes again only 256 frames later, the MFAS of every
instance then jumps from frame 2 of m0 + 2 on, so that frame 0 of m0 + 3
carries MFAS 28. The five frames that lose the MFAS lock carry MFAS 10 to 14
in place of 42 to 46. Those PSI bytes are sent unchanged, so the stored MSI
is the same whichever of the two counts indexes PSI. The slices take the
overhead from the deskewed stream, so the first bytes taken after the
realignment at m0 + 3 are PSI[28] and PSI[29], which are unchanged.
``SL_ALARM[4]`` must read clear on every slice 500 cycles into frame 2 of
m0 + 3, before the deskewed row that carries PSI[30]. Every instance then
sends one changed byte of ``SL_MSI[14]`` in frame 2 or 3. The run expects
``SL_ALARM[4]`` set on every slice 400 cycles into frame 4, clear after a
write of one, and every ``SL_PT`` and ``SL_MSI`` register at its new value.

4.5 Runs outside the sign-off list
----------------------------------

The four runs below are built into the same testbench but are not in the
plusargs list of ``designs/tse_top.json``. The sign-off bench takes twelve
runs at most and the list is full. The bonding run holds the map shapes that
the lane resize run now also holds, without a resize, and is started by hand.
The two reset runs are the halves of the resets run, and the ring overwrite
run is the end of the instance stop run, each on its own.

==================  ===========================  ==========================================================
Run                 Plusargs                     What it checks
==================  ===========================  ==========================================================
Bonding             ``+test=bonding``            A 30-slot channel on two lanes, a 45-slot channel on
                                                 three, and unequal channels sharing lanes 1, 4 and 6,
                                                 merged by the fabric model
Core reset          ``+test=reset_core``         The core reset sequence of the resets run
Configuration       ``+test=reset_cfg``          The configuration reset sequence of the resets run,
reset                                            after bring-up on the workload map
Ring overwrite      ``+test=ring_overwrite``     The probe of section 4.9 after bring-up on the workload
                                                 map. ``+burst_delay`` sets the cycles before the first
                                                 burst (300 when absent)
==================  ===========================  ==========================================================

4.6 Throughput and ring lag
---------------------------

A lane of 20 slots receives 0.8223 x 238/239 = 0.8189 words per cycle. The
workload run counts the slot places that each lane passes, stuff included,
between OMFI 1 and OMFI 19 of m0, and requires at least 817.5 per 1,000
cycles on every lane, which is the interchange minimum of 6,540 shared over
eight lanes. A resequencing buffer that overflowed would show as a lost or
reordered word on the lane.

Because 952 is not a multiple of 12, a ring index that restarted at each
multiframe would let round 0 overwrite round 948 four rounds later. Two
checks cross a boundary with the lanes behind. In the workload run every
line runs 16 words ahead of its mean, the framer bound, from about 260
cycles before the deskewed boundary of m0 + 1, with the random map giving
contention at the slices. In the resize run a common full-rate burst of
1,300 cycles starts at frame 19 of m0 + 3 and runs past the switch. There
``RING_LAG_MAX`` is cleared when the lanes reach round 940 and read when
they reach round 0 of the next multiframe, and the run requires a lag of 5
to 11 rounds. Both runs also report how far each lane is behind the slowest
line when it delivers its first word after the boundary. The resize run
reads the lag register directly around the burst, so its lag figure leaves
the burst out.

The lags reached are listed below.

==============  ==========================  ===========================  ===========================
Run             Traffic at the boundary     ``RING_LAG_MAX`` (rounds)    Lanes behind the slowest
                                                                         line (rounds)
==============  ==========================  ===========================  ===========================
Workload        Framer bound, contention    1                            1
Resize          Full-rate burst             5                            5
==============  ==========================  ===========================  ===========================

With traffic within the framer bound no lag above 1 round was reached at
a boundary. Both runs passed the lane checks through the boundary.

4.7 Reset of one domain after an odd number of accesses
-------------------------------------------------------

The bridge toggles a request bit once for each access, so after an odd
number of accesses the toggles differ from their reset values. The cases
below follow the interface specification, section 2.2, with the bridge
idle except in the sweep. The testbench counts the accesses that the access
rules accept and makes the count odd before each idle reset.

==========================  =============================================  ==========================================
Case                        Sequence                                       Expected
==========================  =============================================  ==========================================
``rst_cfg_n`` alone         In traffic, the last read clears               ``ALARM.crc_error`` set and
(configuration reset run)   ``SL_CRC_ERRORS`` of a slice and the last      ``SL_CRC_ERRORS`` equal to the broken
                            write clears ``ALARM.crc_error``. Broken Cm    reports sent, so no access was repeated
                            reports then reach that slice, and             or invented
                            ``rst_cfg_n`` is held for 40 cycles
``rst_core_n`` alone        Before traffic, the last access writes 0x55    ``IRQ_ENABLE`` reads 0 200 cycles after
(core reset run)            to ``IRQ_ENABLE``, and ``rst_core_n`` is held  the release
                            for 30 cycles
``rst_core_n`` in a write   Before traffic, ``ALARM.map_error`` is set     One response each, SLVERR, or OKAY only
(core reset run)            by a refused commit (nine channels on one      with ``cfg_irq`` seen high. ``IRQ_ENABLE``
                            lane), and a write to ``IRQ_ENABLE`` enables   and ``ALARM`` read 0 after the release
                            it. ``rst_core_n`` is asserted 0 to 13 cycles
                            after the write's handshake edge
==========================  =============================================  ==========================================

In the sweep the answer was SLVERR with the reset 0 to 6 cycles after the
handshake, and OKAY from 7 cycles on. ``cfg_irq`` rose for every OKAY
answer and for the SLVERR answers at 3 to 6 cycles, where the write acted
before the reset cleared it, which the interface specification allows. A
write that acted and was then cleared by the reset can't be told apart at
the ports from one that never acted, so for the SLVERR answers the
sweep shows only that nothing acted after the release.

4.8 Mutants
-----------

The sign-off mutant check draws 30 mutants at each level and 20 more in
control logic. The survivors of the latest draws are answered by the checks
below. Each slice mutant was put into a scratch copy of the RTL behind a
plusarg, so that one build held them all, and the run named failed on it.
With no mutant selected, the build before the last change of the registers
run passed all twelve listed runs and the last build passed the registers
run. Every mutant was then run on the mutated netlist of the latest draw of
its level, built with the present testbench. There each failed the run
named, every mutant of that draw that was caught before failed the run that
caught it (or the skew sweep, for those that the bonding run caught first),
and every run passed with no mutant selected. The sign-off bench check passed
all twelve runs on the unchanged RTL.

+-----------------------------------------------+----------------+-----------------------------------------------+
| Mutant                                        | Run            | First failing check                           |
+===============================================+================+===============================================+
| MSI, bit 7 of the stored second byte of slot  | Registers      | ``SL_ALARM.msi_changed`` after PSI[28] and    |
| 13 read as 1 in the change compare            |                | PSI[29] came again                            |
+-----------------------------------------------+----------------+-----------------------------------------------+
| Slice pending map, reset of slot 12 written   | Core reset     | ``SL_PMAP[12]`` after ``rst_core_n``          |
| to slot 13                                    |                |                                               |
+-----------------------------------------------+----------------+-----------------------------------------------+
| Slice pending map, slot 19 not reset          | Core reset     | ``SL_PMAP[19]`` after ``rst_core_n``          |
+-----------------------------------------------+----------------+-----------------------------------------------+
| Slice active map not reset (control draw)     | Core reset     | ``SL_AMAP[0]`` after ``rst_core_n``           |
+-----------------------------------------------+----------------+-----------------------------------------------+
| Reorder buffer of slice 5 writes slots 0 to 6 | CRC errors     | Lane 1 data of instance 5, slot 0, because    |
| only while slot 7 is owned                    |                | slot 7 of instance 5 is free                  |
+-----------------------------------------------+----------------+-----------------------------------------------+
| Cm table takes the CRC flag of instance 1     | CRC errors     | Lane 1 data of channel 1 in m0 + 1            |
| when instance 1 does not report               |                |                                               |
+-----------------------------------------------+----------------+-----------------------------------------------+
| MFAS lock of slice 6 toggles its miss count   | Line faults    | Lock bits at q + 13                           |
| while hunting                                 |                |                                               |
+-----------------------------------------------+----------------+-----------------------------------------------+

A survivor of the top level held the ``test_mode`` input (pin A1) of the
AO22 bypass cell of the reset synchronizers at 1, so each reset was released
as soon as its input rose instead of after the two stages. The reset monitor
counts the edges of each clock from the first one after its reset input rises
and fails when ``s_axi_awready``, ``s_axi_wready`` or ``s_axi_arready`` is
high at the first or second edge of either domain, because the synchronizer
output rises at the second edge and no register leaves reset before the
third. The core reset is seen through the ``clk_cfg`` ready registers. The
testbench releases each reset just after a ``clk_cfg`` edge, so the first
``clk_cfg`` edge after the release is the second ``clk_core`` edge. With this
fault put into a scratch copy of the RTL, the core reset run failed at each of
its 16 releases ("AXI ready high 2 clk_core and 38 clk_cfg edges after a
reset release") and the configuration reset run at the first and second
``clk_cfg`` edges of each of its three releases, with no other error in
either run. The unchanged RTL passed all twelve runs of the bench check. The
check adds no cycle to either run, and it was not run on a netlist.

Three survivors of the latest draws are answered in the
registers run. A lane of nine channels is refused on lane 7 as well as on
lane 3, using channels 23 to 31, because the commit check keeps a channel
count for each lane and a fault of lane 7's count (its bit 3 held at 0, a top
mutant) let nine channels pass. After the mixture cases, the switch to the
empty map carries two unallocated pending entries with lane and channel set
(0x00000305 at slot 12 and 0x00000610 at slot 16 of instance 0), whose
active owner, channel 0, is in the mask. By the rule of section 8.2 of the
specification the new active entry is the pending entry as written, so
``AMAP`` and ``SL_AMAP`` of slice 0 must read these values at both slots. Two
slice mutants dropped the ``!pending_valid`` term of the rule, one at slot 12
and one at slot 16, and wrote an all-zero entry instead. Each
fault was put by hand into a scratch copy of the RTL and the registers run
was built against it, with the results below. The registers run took 7 to 9 s
of processor time on the unchanged RTL and passed there. The other eleven
runs do not reach the changed code.

========================================  ============================================================
Fault in the scratch copy                 First failing check of the registers run
========================================  ============================================================
Bit 3 of lane 7's channel count held      ``MAP_STATUS`` 00000001 after the commit of lane 7 with
at 0 in the commit check                  nine channels, error expected
``!pending_valid`` replaced by 0 in the   ``SL_AMAP[12]`` of slice 0 read 00000000, 00000305 expected
slice's switch rule, every slot
The same at slot 16 only                  ``SL_AMAP[16]`` of slice 0 read 00000000, 00000610 expected
========================================  ============================================================

The sign-off mutant check was run at both levels with the slot 12 entry alone
(before the slot 16 entry was added), and the bench check passed there at
both levels. The slice caught 25 of 30 of its main draw, with the slot 16
mutant among the survivors, and the top 25 of 30, with the lane 7 count
fault caught. The control draws gave 16 of 20 at the slice and 14 of 20 at
the top. The slot 16 entry was checked only by hand as above, so the slice
is expected at 26 of 30, which the check has not confirmed. The top's check
was run again with the present testbench (lock, design, bench and mutants
only), and gave the same result, 25 of 30 with one more proved equivalent
and 14 of 20 in control logic, with its twelve runs taking 97 s of processor
time in all. The top stays below its bar of 26. Its five survivors are the row count of slice 5's frame
search, the upper half of ``REALIGN_COUNT``, the reset of lane 2's first GMP
stage, the decided mark of lane 3's resequencer and one slot compare of lane
2's overrun check. No test was found for any of them. The first four are
argued below, together with survivors of the slice draws. The last changes
only the timing and count of an overrun alarm, and it is listed as a
weakness in section 6.

* The II, DI, TSCC, NCS and TSGS fields of the slice's report (``oh_ii``,
  ``oh_di``, ``oh_tscc``, ``oh_ncs`` and ``oh_tsgs``) are driven by every
  slice and read by nothing in ``tse_top``, so no port or register of the
  block can see a mutant on them. Five survivors of the slice draws are of
  this kind.
* A reorder buffer that writes every payload word, owned slot or not, only
  adds writes to the ring entries of free slots. A slot's entries are read
  only in rounds in which the active map owns it, and each of those entries
  is written in that round, 12 rounds before it can be overwritten. The
  extra writes can show only at a ring lag of 12 rounds, which is an overrun.
* In the frame search, bit 0 of the row count forced to 0 while hunting with
  no match changes a count that is read only while a candidate is held or
  the slice is in frame, and every candidate starts from a match that sets
  the row to 0.
* The upper half of the 32-bit ``REALIGN_COUNT`` changes only after 65,536
  realignments.
* In a lane's GMP demapper, a first pipeline stage that the core reset no
  longer clears (only the flush does) carries one stale refill across a core
  reset of exactly one cycle, and none across a longer one, because the
  resequencer's tail waits from the first reset cycle on. The stale word can
  only mark an entry decided that is unallocated after the reset, which its
  next refill clears, and write the accumulator of its context, which the
  first round of the next multiframe overwrites. Delivery after a core reset
  starts only at a multiframe boundary after a new alignment, so no lane word
  can differ.
* In a lane's resequencer, an entry marked decided in every cycle after its
  refill drains no earlier than before, because its word always arrives after
  its GMP decision. The decision passes the select, lookup, reduce and decide
  stages and marks the entry at the fifth ``clk_core`` edge after the refill.
  The word becomes a candidate at the first edge, the scheduler registers its
  grant at the second and the request register takes it at the third. With
  the read round trip of 5 cycles the word is written at the eighth edge at
  the earliest. An entry drains only once written, and by then the decision
  has stored its data flag and channel. A scratch build of the RTL with a
  monitor bound into every lane's resequencer ran the workload and lane
  resize runs, and of 162,877 and 287,376 words written to allocated
  entries none came before its decision. The shortest margin was 3 edges,
  as above.
* In lane 2's overrun check, the compare of the write's slot with slot 14
  inverted matters only while lane 2 carries slot 14 in the map of the
  overwritten round and is 12 rounds behind. A lost word of slot 14 is then
  flagged one payload write late, and the payload writes of slots that lane 2
  does not carry are flagged as well, which moves ``ALARM.ring_overrun`` by
  one write and can raise ``RING_OVERRUNS``. The interface specification
  ties the alarm to the first word lost but gives it no cycle at the ports,
  and other lanes behind at the same time flag the same cycles. The ring
  overwrite run was repeated on the mutated build of the last top mutant
  check with burst delays of 100 to 700 cycles (seven runs). The lane
  furthest behind at the alarm was lane 0 or lane 3,
  and in each run the alarm cycle and ``RING_OVERRUNS`` (3) were the same
  with and without the mutant.

The MFAS wrap of the workload run fails a lock whose count after a held lock
wraps at 251 (put into the RTL copy, where the run fails on its throughput).
The drawn mutant of the slice level makes that error only in the count after
a hunting sample, so the lock is seeded one frame late when it first samples
MFAS 251. The lane resize run was tried on the slice's mutated netlist with
the streams starting 0 to 5 below MFAS 251, and it passed in every case,
because the later lock still aligns at m0. This mutant stays a survivor.

4.9 Slot ring overwrite probe
-----------------------------

Within the framer bound no lane falls more than a round behind (section
4.6), so the probe fills the rings with common full-rate bursts on all eight
lines, the case that the 3 rounds between the lag goal and the ring depth
cover (Barreleye-TSE specification, section 14.2). A word of round r is
overwritten when round r + 12 of its slot is written. ``RING_LAG_MAX`` counts
whole rounds from the write frontier, so a word read at a lag of 12 is still
intact if its slot of the later round has not been written, and it is the
last round that its ring holds. ``ALARM.ring_overrun`` is enabled onto
``cfg_irq`` for the probe, which runs in two steps:

1. The first burst runs until ``RING_LAG_MAX``, read back to back, shows 12
   (``+ring_stop`` sets another value). The lines then stay silent until
   their mean catches up, and the lanes drain the rings. For the next 2,000
   cycles ``cfg_irq`` must stay low, and ``ALARM``, ``RING_OVERRUNS`` and
   ``REALIGN_COUNT`` must read clear.
2. The second burst runs until ``cfg_irq`` rises, which is looked at after
   every ``clk_core`` edge. ``RING_LAG_MAX`` must have shown at least 11
   before the alarm and 12 by the read after it. Every lane must be low
   within 64 cycles of the alarm, a bound of the testbench, because the
   interface specification gives none. ``ALARM.ring_overrun`` and
   ``ALARM.realign`` must be set, ``RING_OVERRUNS`` nonzero and then 0,
   ``REALIGN_COUNT`` nonzero after the realignment, and
   ``ALARM.ring_overrun`` still set with ``cfg_irq`` high after the lanes
   restart, until it is cleared.

The lane scoreboard checks every word throughout, so a word that was
overwritten before its read and then delivered fails the run. The probe's
lag readings leave the run's lag figure. The results of the two runs that
hold the probe, with the present testbench on the RTL at 32 channels, are
below. The lane named is the one furthest behind the slowest line at the
alarm, by its last delivered word.

==============  ===========  ========  ===========  ================  =========  ================
Run             First burst  Lag read  Second       Lane furthest     Lanes low  ``RING_OVERRUNS``
                (cycles)     (rounds)  burst        behind at the     after
                                       (cycles)     alarm (rounds)
==============  ===========  ========  ===========  ================  =========  ================
Instance stop   1,638        12        1,775        Lane 0, 12        3 cycles   2
Ring overwrite  1,652        12        1,855        Lane 0, 13        7 cycles   3
==============  ===========  ========  ===========  ================  =========  ================

``RING_OVERRUNS`` counts every cycle in which a lane's check finds a word
overwritten, and the deskew read goes on for a few cycles after the first
one, until the flush, so one event counted 2 and 3. The interface
specification does not say whether those later overwrites count, so the run
accepts 1 to 64. The ring overwrite run also passes with ``+burst_delay`` at
0, 700, 1,000, 1,500, 2,500 and 4,000, with the reorder buffer's
``read_not_written`` assertion silent. With
``+ring_stop=13`` the first burst runs past the overwrite point, and the first
step fails as it must, on ``ALARM`` 0x03, ``RING_OVERRUNS`` 1,
``REALIGN_COUNT`` 1 and lanes that stopped.

4.10 Switch by channel
----------------------

The switch by channel of the Barreleye-TSE specification, sections 8.1 to
8.5, is tested by the staggered resize run, by three commits of the
registers run and by a switch at ODUC4 in the line mode run. For every
switch the testbench works out the next active map from the one before, the
pending map and the mask, by the rule for each slot of the specification,
section 8.2, and the lane scoreboard and the fabric model take that map from
the multiframe after the switch. ``MAP_LAST_MASK``, ``AMAP`` of the slots
that change, ``MAP_OUTSTANDING`` once the lanes have passed, and the alarms
are read after each switch.

The staggered resize run starts from a map of 120 slots. Lanes 0 to 3 carry
channels 0 to 3, lane 4 carries channel 20 (A), lane 5 carries channels 21 to
23 (B, C and D), lane 6 carries channels 30 (E) and 31, and lane 7 carries
three slots of E alone. One pending map changes seven channels, and each
switches at its own boundary, as listed below.

=============  ====================  =======  ==================================================
Boundary       Switch                Mask     Expected
=============  ====================  =======  ==================================================
End of m0      Force, with           A, E     A leaves slot 10 of instance 0 (X), which stays
               ``MAP_FORCE_MASK``             unallocated until B joins it. E leaves lane 7, which
               holding A and E                then carries no channel, and the lanes pass
End of m0 + 1  Resize                1, D     Lane 2 gains channel 1 on slot 3 of instance 6,
                                              ahead of its Cm slot, with a new Cm from m0 + 2. D
                                              joins slot 11 of instance 5 (Y), which C still
                                              holds, so Y is left unallocated, with
                                              ``ALARM.switch_error`` and
                                              ``MAP_STATUS.switch_error``
In m0 + 2      ``PMAP`` writes                A write to an entry of channel 2, in
                                              ``INC_READY``, is refused with SLVERR and leaves
                                              the entry. A write for channel 25, with no switch
                                              outstanding, is accepted
End of m0 + 2  Resize                B, 2     B joins X, and channel 2 gains a slot on lane 2,
                                              a multiframe after channel 1, within the mixture
                                              bound
=============  ====================  =======  ==================================================

``ALARM.resize_error`` must stay clear throughout, and at the end
``MAP_OUTSTANDING`` holds C alone, which never switches. The resized channels
hold RP 1 to the end, because their ramps are not run. The far end is taken
to follow the receiver's map, so in the case of D it sends nothing in Y after
D's switch. The lanes then show whether the receiver dropped Y, but D's words
in Y, which a far end that had given Y to D would send, are not modelled.

The findings V1, V2, V3 and V5 of the revision at RTL freeze in the
Barreleye-TSE design review are covered as below.

=======  =================================================  ===========================================
Finding  Case                                               Run
=======  =================================================  ===========================================
V1       Slot passed from A to B with A first (X) and from  Staggered resize
         C to D with D first (Y)
V2       Maps refused only by the mixture with the active   Registers
         map: nine channels on a lane over both maps,
         24 slots on a lane over both maps, and a channel
         that gains and loses slots. Two increases on one
         lane a multiframe apart within the bound           Staggered resize
V3       Lane 2 gains channel 1 at a staggered switch,      Staggered resize
         with the new Cm from the first multiframe
V5       Lane 7 loses its only channel                      Staggered resize
V5       ODUC4 line with lanes 6 and 7 idle: a forced       Line mode
         switch of channel 7 from lane 5 to lane 6
V5       ``PMAP`` refused for a channel in its exchange     Staggered resize, registers (a channel
         and accepted for one with none                     whose forced switch is pending)
=======  =================================================  ===========================================

In the registers run the active map for the mixture commits is set by forces
while common reading is stopped, where a force acts at once, and each refused
map is legal on its own. After them a commit of the empty map must give
channels 0 to 5 a switch due and its force must clear the active copy.

The present testbench was also built on the RTL from before the switch by
channel, where each of these runs failed. The registers run failed at its
first mixture commit (``MAP_STATUS 00000019 after commit, error expected
1``), the staggered resize run after its commit (``MAP_OUTSTANDING`` unmapped)
and at the first word of lane 2 in m0 + 1, which the whole-map force had
given channel 1 a multiframe early, the resize errors run at the first word
of m0 + 2, which carried no new version, and the line mode run at
``MAP_OUTSTANDING`` and ``MAP_LAST_MASK``.

4.11 Commit check ended by a PMAP write
---------------------------------------

A ``PMAP`` write while the commit check runs, or while it waits for a
strobe, ends it without a verdict: ``pending_ready``, ``error`` and
``ALARM.map_error`` stay clear and no channel gets a switch due until
software commits again (Barreleye-TSE specification, section 8.3). Every
write below keeps the entry's value and is answered OKAY. The cases are
listed below.

====================  ===================================================  ===========================
Run                   Case                                                 Read after the check time
====================  ===================================================  ===========================
Registers             A map with 21 slots on lane 0, which fails, written  ``MAP_STATUS[1:0]``,
                      20, 140 and 270 cycles after its commit              ``ALARM.map_error``,
                                                                           ``MAP_OUTSTANDING`` all 0
Registers             A map with one slot of channel 31, which passes,     The same
                      written 100 cycles after its commit
Registers             Slot 14 of instance 0 passed from channel 5 to       ``MAP_STATUS[1:0]``,
                      channel 6, which fails with 21 slots on lane 5.      ``ALARM.map_error`` 0,
                      Committed while a forced switch of channel 3 is      and ``MAP_OUTSTANDING`` 0
                      pending and written 100 cycles later                 once passed
Staggered resize      Channel 25 gains a slot on lane 7. Its commit comes  ``MAP_STATUS[1:0]`` 0 and
                      426 cycles before the decision of B and channel 2    channel 25 not in
                      in m0 + 2, and the write 34 cycles after the commit  ``MAP_OUTSTANDING`` at
                                                                           frame 2 of m0 + 3
Staggered resize      The pending map, which passes, committed about 300   ``MAP_STATUS[1:0]`` 0 at
                      cycles before the decision of channel 1 and D in     frame 2 of m0 + 2
                      m0 + 1. A free entry is written once
                      ``switch_pending`` is seen
====================  ===================================================  ===========================

Each check is read at least 1,000 cycles after the write, or after the
strobe in the cases that wait for one, past the 650 cycles of the check. In
the staggered resize cases the switch request falls where the check would
still run, so a check that is only stopped by the request and run again
after the strobe gives a verdict that must not come. The run fails when the
decision, seen as ``MAP_STATUS.switch_pending``, is not 300 to 600 cycles
after the commit in m0 + 2, or 100 to 600 in m0 + 1, and when the write of
a waiting case finds ``switch_pending`` low. On the RTL before the check
could be ended, the registers run read ``MAP_STATUS`` 00000002 with
``ALARM.map_error`` for every delay of the failing map and 0000000A with
``ALARM.map_error`` after the forced switch, and the staggered resize run
read 00000019 after the switch of channel 1 and D and 00000009 after that
of B and channel 2, with channels 22, 23 and 25 in ``MAP_OUTSTANDING``.

4.12 Restart of alignment and the Cm
------------------------------------

After a restart of alignment each channel uses its ``CH_CM_INIT``, or
discards its words when the valid bit is clear, until its first good report
(Barreleye-TSE specification, section 10). From then on its Cm comes from its
Cm slot under the active map (Barreleye-TSE interface specification, section
4.3). The CRC errors run tests this after its own checks. It stops reading
with ``LINE_CONFIG`` 0, empties the active map and sets a new one by two
forces while reading is stopped, because a commit is checked against every
mixture with the map in force, and starts the streams again two multiframes
later with ``LINE_CONFIG`` 8. The new map has 140 slots on instances 0 to 6. Channel
0 holds slots 12 and 13 of instances 0 to 5 and its Cm slot, slot 19 of
instance 5, on lane 0, and channels 1 to 14 fill the other slots except slot
19 of instance 6, so that every lane carries a channel whose ``CH_CM_INIT``
is valid. Channel 4 holds slots 3 to 5 on lane 2, and its Cm slot is slot 5
of instance 3. The odd channels lose the valid bit once m0, the first
multiframe read on the new map, has been read with ``CH_CM_INIT``. One
commit in m0 + 2 frees slot 19 of instance 5 from channel 0 and adds slot 19
of instance 6 to channel 4, which becomes its Cm slot. The sequence is
listed below.

===========  ===============================================  ==========================================
Multiframe   Stimulus                                         Expected
===========  ===============================================  ==========================================
m0 + 1       Frames 4 to 8 of instance 3 without FAS          Restart, reading again from m0 + 2
m0 + 2       ADD of channel 4 on slot 19 of instance 6        Even channels on ``CH_CM_INIT``, odd
                                                              channels discarded. ``CH_STATUS`` of
                                                              channels 0 to 3 agrees
m0 + 3       NORM of channel 4. A force of channel 0 alone,   Channel 4 in ``INC_READY`` at frame 2.
             written in frame 2, which channel 4's decision   One switch with ``MAP_LAST_MASK``
             joins. ``LINE_CONFIG`` 7 is written 40 cycles    0x11
             after ``MAP_STATUS.version`` is seen to toggle
             at the switch
m0 + 4       Not read                                         Restart, reading again from m0 + 5.
                                                              Channel 4 stays in ``INC_WAIT``
m0 + 5       Reports of channels 2, 3, 6, 7, 10, 11 and 14    As in m0 + 2. Channel 4 in ``INC_WAIT``
             sent with a CRC error. BWR_IND and RP 1 on       at frame 17, before its new Cm slot
             every slot of channel 4                          reports the ramp
m0 + 6       Slot 19 of instance 5, now unallocated, sends    Channels with a broken report as in
             Cm 0 with a good CRC and BWR_IND and RP 1 from   m0 + 2, the rest on their reports.
             m0 + 4 on. Channel 4 ramps on                    Channel 0 on the Cm of slot 13 of
                                                              instance 5, in its lane and
                                                              ``CH_STATUS``, state ``IDLE`` and no
                                                              ``ALARM.resize_error``. Channel 4 in
                                                              ``INC_RAMP``
===========  ===============================================  ==========================================

The LINE_CONFIG write falls in the map scan that follows the switch, about
165 cycles. ``+restart_delay`` moves it (40 cycles when absent), and delays
of 0 and 90, which put the write 14 and 104 cycles after the toggle was
seen, passed as well. The lanes are checked to round 300 of m0 + 6.

On the RTL before the restart cleared the Cm table, the lanes already failed
in m0, with stuff entities delivered by the Cm of the first part of the run,
and in m0 + 2 they delivered the odd channels and followed the Cm from before
the restart. ``CH_STATUS`` of channels 0 to 3 read 000083AE, 00008390,
00008378 and 00008380 there, and ``CH_STATUS[4]`` read 00058394
(``INC_RAMP``) at frame 17 of m0 + 5. With the Cm table mended but the map
scan still dropped by the restart, channel 0 delivered nothing in m0 + 6 and
``CH_STATUS[0]`` read 00008000, the Cm of its old Cm slot. The restart cut
the scan at slot 8 with the default delay and at slot 14 with a delay of 90,
after channel 4's old Cm slot, and ``CH_STATUS[4]`` read 00058398 at frame
17 of m0 + 5. With a delay of 0 the cut came at slot 3, before channel 4's
slots, so no ramp was taken and ``CH_STATUS[4]`` read 00048123
(``INC_WAIT``) in m0 + 6. The ``BWR_IND`` on the slot that channel 0 gave
up raised no alarm on either RTL, because that slot has no active owner.

5 Figures
=========

The figures that the runs print are listed below with the values of one pass
of the twelve listed runs on the RTL with the switch by channel and
``NUM_CHANNELS`` of 32 in Verilator 5.046, four at a time. Each run prints the largest value of every read of the
clear-on-read register behind the figure, because each read clears it.

===================================  =================  =========  ===========
Figure                               Run                Value      Limit
===================================  =================  =========  ===========
``interchange_words_per_kcycle``     Workload           6,550.8    6,540 min
``read_latency_cycles``              Every run          5          8 max
``reorder_peak_lag_rounds``          Every run          1          8 max
``delivery_latency_cycles``          Every run          12 to 17   none
``deskew_range_ns``                  Skew sweep         262        250 min
===================================  =================  =========  ===========

The throughput is ``XBAR_WORDS`` over ``CYCLES`` between OMFI 1 and OMFI 19
of the first multiframe after alignment. The slowest lane of the workload run
passed 818.8 slot places per 1,000 cycles. The delivery latency of 17 cycles
comes from the resize runs. The full-rate bursts of the resize, line faults
and instance stop runs go beyond the framer bound, so their lag is read
directly and left out of the figure (sections 4.6 and 4.9), and every run
stays at a lag of 1 round.

5.1 Run time
------------

The runs were last timed in a pass of the twelve listed runs on the RTL with
the switch by channel and ``NUM_CHANNELS`` of 32, four at a time, on the
shared machine while its load average was about 15 on 15 cores. The times
below are the simulator's own wall and processor times from the logs of that
pass. The earlier figures at 8 channels come from the sign-off bench check of
the revision before the port, under another load.

=====================  ==========  ==========  ==========  ==========  ==========
Run                    Simulated   Simulated   Wall time   Wall time   Processor
                       at 8 (us)   at 32 (us)  at 8 (s)    at 32 (s)   at 32 (s)
=====================  ==========  ==========  ==========  ==========  ==========
Resize                 154         154         14.8        19.5        18.0
Registers              89          93          7.4         9.7         9.0
Resize errors          78          78          8.0         10.1        9.2
Staggered resize                   78                      9.8         9.4
Line faults            76          76          7.1         8.1         7.7
Instance stop          53          76          4.3         8.0         7.8
Line mode              53          76          4.7         7.6         7.0
Lane resize            77          54          6.9         7.5         7.0
Resets                 58          51          4.7         5.7         4.9
CRC errors             33          33          2.8         3.9         3.5
Workload               31          31          2.8         4.8         4.2
Skew sweep             16          16          1.3         2.0         1.7
Total                  718         816         64.8        96.7        89.3
=====================  ==========  ==========  ==========  ==========  ==========

The figures at 8 channels of the resets run are the sums of the core and the
configuration reset runs. The ring overwrite probe adds 23 us to the
instance stop run, and the switch at ODUC4 adds 23 us to the line mode run.
Joining the two reset runs saves one bring-up, and the lane resize run now
ends in the multiframe after its switch. The staggered resize run takes the
place of the second reset run in the list. The list is ordered with the
longest runs first, so that four jobs end close together.

The checks of sections 4.11 and 4.12 came later and are not in the table
above. They add 21 us to the registers run (115 us in all), 159 us to the
CRC errors run (192 us in all) and nothing to the staggered resize run, whose
cases fall in waits that it already had. The commit that waits for a forced
switch accounts for 16 us of the registers run, because the strobe comes at
the end of the multiframe, and the increase of channel 4 for one multiframe
(23 us) of the CRC errors run. In one pass of the twelve runs on
the mended RTL, four at a time with one thread each while the load average
rose from 6 to 17, the CRC errors run took 6 s of wall time, against 2 to 4 s
for its first part alone in the passes before, and the registers run 6 s.

The sign-off bench check reports the processor time of all runs. It gave
58 s for the port to 32 channels with the earlier list, while the load
average was above 20, and 100 s for the present list with a load between 6
and 15, in which all twelve runs passed. The check of the slice's
configuration, which runs the same list through the top, passed as well and
reported 104 s. On the RTL whose lane lists are built from one walk of the
next map, the top's check passed again and reported 92 s with a load near 5,
and the sixteen runs of the testbench gave the same figures and the same
probe results. The processor time moves with the state of the shared machine, so
the two lists were also run one after the other from the same builds under
the same load (about 8). The earlier list took 56.3 s for 734 us, and the
present one 80.1 s for 816 us. One run alone, from the builds before and
after the switch by channel, took 6.5 s and 8.5 s (resize errors), 14.1 s
and 16.6 s (resize) and 3.1 s and 3.6 s (workload), so the RTL of the switch
by channel costs about a sixth more per simulated microsecond, and the
longer list about a ninth more simulated time.

The 40 s guideline is not met, and the present list takes about 40% more
processor time than the earlier one. A multiframe is 23,250 cycles, and most
runs are set by the multiframes that their sequence needs: six after
alignment for the resize run, three for the staggered resize and resize
errors runs, two for the lane resize run, and one for each realignment or
switch in the instance stop, line mode, line faults and registers runs. A
profile of the resize errors run before the port showed no part of the
testbench above 4% of the time, so further savings must come from the
sequences themselves, and each sequence left holds a case that the plan or
the design review names.

6 Limits of the testbench
=========================

The cases below are not covered or are covered only in part:

* The negative resize cases share one pending map, and ``resize_error``, one
  bit, shows the errors of several channels at one boundary as one event.
  Each channel's state and ``AMAP`` tell them apart.
* The exact cycle of a resize error, at the report or at the boundary, is only
  placed within a frame.
* Not tested: a restart of alignment in resize states 1 to 3 or 6 to 10 or
  between a switch decision and its strobe, a forced switch whose mask holds a channel in its
  exchange, a ``PMAP`` write in states 1, 3 or 6 to 10, the withdrawal of a
  channel's switch due by a ``PMAP`` write, a commit or force while a
  commit check runs, a new commit and force that give a refused slot
  to its new owner after a switch error, BWR_IND 1 with RP 0, and a TPID of
  32 or more on an active slot or on a slot with no owner. The forces of the
  resize and lane resize runs leave armed channels out of ``MAP_FORCE_MASK``,
  and the resize decision joins them, so a force that leaves out a channel in
  an earlier state of its exchange is not run.
* M1 of the resize control document, section 10, is not covered as written.
  The workload run changes Cm at one boundary only, and its maps keep every
  Cm slot at slot 4 or later.
* M3 is covered for the lane move under lag. ``PMAP`` is refused in the
  registers run while a forced switch of the entry's channel waits, and in
  the staggered resize run for a channel in ``INC_READY``. No write lands
  between a switch and ``MAP_STATUS.passed``, which follows the switch by a
  few rounds.
* The exact cycle of an event is not visible at the ports, so the
  clear-on-read and write-one-to-clear sweeps show that no event is lost but
  can't show that the access met the event in the same cycle.
* The burst before the resize switch is far beyond the framer bound of the
  interface specification, section 4.5. Within the bound the lag stays under
  one round.
* ``ALARM.latency_error`` is required clear at the end of every run and after
  each skew point's burst, but no run provokes it.
* ``PMAP`` is rewritten in full before every commit, except for the resize
  run's last map, the limit and mixture commits and the last map of the
  registers run, and the map of the line mode run, which are written as
  changes to the pending copy.
* The line faults run starts its full-rate burst 300 cycles after the lanes
  restart. Starts of 0 and 1,500 cycles (``+burst_delay``) pass too, but are
  not in the run table.
* The lock rules are checked at the frame, not the cycle, and only with the
  same faults on all eight instances at once.
* The MSI is captured and changed only in traffic with every slice enabled.
  Whether ``SL_MSI`` keeps its value across a disable of the slice is not
  tested, and no run decides which count indexes PSI in a frame with a bad
  MFAS, because the interface specification does not say.
* Every slice gets one changed MSI byte in the same frames, so a change that
  sets ``SL_ALARM[4]`` of another slice is not told apart.
* Only PSI[28] and PSI[29] are taken a second time unchanged before the
  changed byte, so a false ``SL_ALARM[4]`` from a repeated byte of another
  slot is not tested. Each further byte costs a frame of the registers run.
* No run checks a strict ring lag at full load, so a change of the
  scheduler's order of grants that keeps the lag within 8 rounds passes.
* The bonding run passes but is not in the sign-off list, because that list
  holds its limit of twelve runs. The lane resize run holds its map shapes.
* Mutants not answered (section 4.8). An overrun check with the slot compare
  inverted for one slot raises the alarm one payload write late when the
  first word lost is of that slot, and counts writes of slots that the lane
  does not carry in ``RING_OVERRUNS``. No run checks the alarm to the cycle
  or the count exactly, because the probe can't choose the lane or slot that
  is lost first and other lanes behind count the same cycles.
  In the slice's control draw, the report's CTRL field loaded in every cycle
  differs only if a report waits past the first row of the next frame, and
  no stimulus for that was tried.
* The CRC errors run moves two Cm slots at one switch and restarts once
  during the map scan, with the write 40 cycles after the toggle is seen.
  Only an increase is ramped after the cut. Whether the early ``INC_RAMP``
  or a missing one shows depends on where the cut falls, and no run
  decides that it falls after channel 4's slots. Channels with no slot are
  not read in ``CH_STATUS`` after a restart.
* Only 32 channels are run. ``CHANNELS`` is a constant of ``tse_tb_pkg`` and
  the maps of several runs use channels above 7, so a run at 8 channels
  needs a second build with other maps.
* The fabric model is not used in the runs that restart alignment (skew
  sweep, resets, instance stop, line mode, registers and line faults, and
  the second part of CRC errors),
  because it counts map versions from the first word delivered.
  Those runs check only that ``laneN_first`` and ``laneN_map`` are zero
  while a lane is low.
* With traffic within the framer bound the ring lag at a boundary stays at
  1 round, so the lag of 5 rounds across a boundary is reached only with the
  full-rate burst of the resize run. A longer burst of 2,200 cycles, tried
  once with ``+resize_burst=2200`` on the previous form of the run, gave
  ``RING_LAG_MAX`` 12 with no ``ALARM.ring_overrun`` and no lane fault (the
  run failed on its lag limit and a late check). The overwrite probe now
  reads a lag of 12 with no alarm in both runs that hold it (section 4.9).
* The probe can't aim at one chosen ring. Which ring is overwritten first,
  and in which cycle, is set by the scheduler's choices under the burst, so
  the probe judges the first overwrite through the lag readings around the
  alarm and through the lane data, in which an overwritten word that was
  delivered fails the run. It names the lane furthest behind from the lane
  outputs, not the ring that overran. Every burst that fills a ring is far
  beyond the framer bound, because within the bound the lag stays at 1 round.
* The per-lane throughput is taken at the lane output from the last word
  delivered, so it is not a count at the resequencing buffer.
