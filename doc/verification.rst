=================================
Barreleye-TSE top-level testbench
=================================

1 Testbench
===========

The top-level testbench ``tse_top_tb`` instantiates ``tse_top`` as ``dut``
with its default parameters and drives it only through its ports. It was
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

The streams start at OMFI 15 of multiframe 63 (MFAS 252), four frames before
a multiframe boundary, which is the least that lets the aligner lock in time.
Every run programs ``CH_CM_INIT`` so that data flows in the first multiframe
after alignment.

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
overhead of the other slots of a channel holds a wrong Cm with a good CRC.

3 Checks
========

The lane scoreboard predicts, for every lane, the next data word from the
owner map of the word's multiframe and the Cm of its channel, and compares
data and channel tag every cycle. A lane must start at the first data word of
a multiframe, and all lanes must start at the same one. A jump to a later
multiframe is accepted only inside a window that the run opens for an expected
restart. While a lane is low its data and channel must be zero.

The checks made in every run are listed below.

================================  ==============================================================
Check                             Rule
================================  ==============================================================
Lane content                      Every word equals the prediction, so no stuff, free, missing,
                                  extra or reordered word passes
Lane progress                     At the end, every lane that carries slots is within 32 rounds
                                  of the slowest enabled instance
Slot ring overrun                 ``ALARM.ring_overrun`` clear and ``RING_OVERRUNS`` zero
Latency alarm                     ``ALARM.latency_error`` clear
Read latency                      ``READ_LATENCY_MAX`` equals ``READ_LATENCY`` (5)
Reset                             Lanes low from the fifth edge after ``rst_core_n`` falls, and
                                  no AXI ready high while either reset is held
AXI                               Every access answered within 400 ``clk_cfg`` cycles, and no
                                  response before its request was taken
================================  ==============================================================

4 Runs
======

Each run is one plusargs entry. The runs are listed below.

==================  =======================  ==========================================================
Run                 Plusargs                 What it checks
==================  =======================  ==========================================================
Workload            ``+test=workload``       Eight instances at 822.3 words per 1,000 cycles, 160
                                             slots in 16 channels of unequal size placed at random,
                                             20 slots on every lane. A whole multiframe and the next
                                             120 rounds, with every channel's Cm changed at the
                                             boundary. ``CH_STATUS`` shows the new Cm
Skew sweep          ``+test=skew_sweep``     Skew of 200, 240, 250 and 262 ns spread over the
                                             instances, each point after ``LINE_CONFIG`` 0 then 8.
                                             The earliest instance runs 16 words ahead and the latest
                                             16 behind at once. No realignment, no deskew overrun
Core reset          ``+test=reset_core``     ``rst_core_n`` alone in traffic with a slice read in
                                             flight. Lanes and AXI ready low, a write in the first
                                             ``clk_cfg`` cycle after release, reset values, then a
                                             new alignment checked again
Configuration       ``+test=reset_cfg``      ``rst_cfg_n`` alone during a write and during a slice
reset                                        read. Traffic checked throughout with no restart
                                             allowed, registers unchanged, an access in the first
                                             cycle after each release
Instance stop       ``+test=instance_stop``  Instance 3 stopped for 1 us and instance 5 for 10 us.
                                             ``REALIGN_COUNT``, ``ALARM.realign`` and the data after
                                             each realignment
Resize              ``+test=resize``         An increase of channel 2 by two slots (ADD, NORM, ramp).
                                             The same pending map moves a slot of channel 0 from lane
                                             0 to lane 1, and the switch comes after a common 500-cycle
                                             full-rate burst, so lane 0 must deliver the slot's old
                                             words while lagging. ``CH_STATUS`` states 1, 3, 5 and 0,
                                             ``AMAP``, ``switch_done``, ``resize_done``, the ramped Cm
Bonding             ``+test=bonding``        A 30-slot channel on two lanes, a 45-slot channel on
                                             three, and unequal channels sharing lanes
CRC errors          ``+test=crc_errors``     Broken Cm reports of three channels in the multiframe
                                             of a Cm change: those keep their Cm, the rest change.
                                             ``SL_CRC_ERRORS``, ``SL_ALARM``, ``ALARM``, ``cfg_irq``
                                             and their clearing
Line mode           ``+test=line_mode``      ``LINE_CONFIG`` 8, 4, 8 in traffic, on a map of
                                             instances 0 to 3. Realignment, ``DESKEW_STATUS``,
                                             ``SL_STATUS.enabled``
Registers           ``+test=registers``      ID and reset values, wstrb, unmapped read and write,
                                             read-only writes, ``PMAP`` mirror and refused
                                             ``SL_PMAP``, write and read in one cycle, commits that
                                             break each limit, ``SL_STATUS``, ``SL_PT``, ``SL_MSI``,
                                             ``PMAP`` refused while a forced switch is pending, and
                                             the clear-on-read and write-one-to-clear sweeps
==================  =======================  ==========================================================

The clear-on-read and write-one-to-clear cases of the interface specification,
section 9.1, are tested by sweeping the access across the Cm report event of
slice 7 in steps of one ``clk_cfg`` cycle, one frame per step. The run checks
that ``SL_CRC_ERRORS`` loses no event over seven frames and that
``ALARM.crc_error``, read after each clear, changes exactly once over nine
frames.

5 Figures
=========

The figures that the runs print are listed below with the values of one pass
of all ten runs on the RTL in Verilator 5.046, which took 26 s together.

===================================  =================  =========  ===========
Figure                               Run                Value      Limit
===================================  =================  =========  ===========
``interchange_words_per_kcycle``     Workload           6,550.9    6,540 min
``read_latency_cycles``              Every run          5          8 max
``reorder_peak_lag_rounds``          Every run          1          8 max
``delivery_latency_cycles``          Every run          12 to 18   none
``deskew_range_ns``                  Skew sweep         262        250 min
===================================  =================  =========  ===========

The throughput is ``XBAR_WORDS`` over ``CYCLES`` between OMFI 1 and OMFI 19
of the first multiframe after alignment. The lag figure is read at the end of
each run, so in the resize run it does not include the burst before the
switch, which reached 4 rounds.

6 Limits of the testbench
=========================

The cases below are not covered or are covered only in part:

* The resize run has no decrease, and the counterexample tests X1 to X5 of
  the resize control document are not written.
* The exact cycle of an event is not visible at the ports, so the
  clear-on-read and write-one-to-clear sweeps show that no event is lost but
  can't show that the access met the event in the same cycle.
* The burst before the resize switch is far beyond the framer bound of the
  interface specification, section 4.5. Within the bound the lag stays under
  one round.
* The interface specification doesn't say how long a commit takes or what
  sets ``ALARM.latency_error``. The testbench polls ``MAP_STATUS`` for up to
  60 reads after a commit and requires ``latency_error`` clear at the end of
  every run and after each skew point's burst.
* ``PMAP`` is rewritten in full before every commit, because the contents of
  the pending copy after a switch are not relied on.
