============================
Barreleye-TSE capacity model
============================

1 Design
========

The capacity model repeats the planning analysis of full load on the
scheduling rule of the Barreleye-TSE interface specification, section 7.1. It
is a cycle-level model of the read path in ``model/tse_model.py`` (class
``ReadScheduler``), driven by ``model/capacity.py``. Each cycle it takes the
common ``dsk_read`` of the deskew controller, writes the slot rings four cycles
later, builds each lane's window, runs the two-pass oldest-first matching with
one request a slice and one grant a lane, returns each word 5 cycles after its
request, and drains each lane in order at one word a cycle. The lag of a word
is the newest round written into its slot ring at its SRAM read, less the
word's own round. A lag of 12 rounds or more is a ring overrun.

The common read follows an input pattern through ``DSK_AVAIL_MIN`` (4) and a
status loop of 3 cycles. Overhead words (one in 239) are read but not
written to the rings. All eight instances share the pattern, so the model
holds no skew between them. After an overrun the model keeps reading instead
of restarting alignment, so its throughput figure is the rate that the rule
can carry.

2 Workload
==========

Every run allocates all 160 slots, 20 to each lane. The assignments are
listed below.

=====================  ==========================================================
Assignment             Rule
=====================  ==========================================================
Round-robin            The slots of instance 0, then 1 and so on, dealt to the
                       lanes in turn
Instance per lane      Lane n carries the 20 slots of instance n
Striped                Slot s of instance i goes to lane (s + i) mod 8
Client blocks          Twenty consecutive words of the round go to each lane
Random, seeds 1 to 10  A random permutation of the 160 slots, cut into eight
                       lanes of 20
=====================  ==========================================================

Each assignment runs under the three input patterns below, each at a mean of
822.3 words per 1,000 cycles. The largest excess is measured on the pattern
over every window.

=================  ============================================================  ==============
Input              Shape                                                         Largest excess
=================  ============================================================  ==============
Smooth             One word in every cycle in which the running count falls      1.0 words
                   behind the mean
Burst bound 16     Full-rate bursts and gaps that keep every window within the   16.0 words
                   framer burst bound of the interface specification, section
                   4.5
500-cycle bursts   Full-rate bursts of 500 cycles, each followed by a gap back   89.7 words
                   to the mean, as in the planning study
=================  ============================================================  ==============

Throughput is counted from 1,000 cycles after the first ``dsk_read``. The
offered rate is 6,551 words per 1,000 cycles. The goals are at least 6,540
words per 1,000 cycles and a peak lag of at most 8 of the 12 ring rounds.

3 Results for the specified rule
================================

The rule as specified falls behind in every case. The worst figures of each
input over the 14 assignments are given below, from the run of section 6.

======  =================  ===================  ===============  ===============
Window  Input              Lowest words/kcycle  Largest lag      Cases missing
                                                (rounds)         a goal
======  =================  ===================  ===============  ===============
4       Smooth             4,776.1              665              14 of 14
4       Burst bound 16     4,705.9              692              14 of 14
4       500-cycle bursts   4,705.9              695              14 of 14
======  =================  ===================  ===============  ===============

The structured assignments reach 5,333.3 words per 1,000 cycles and the
random ones 4,705.9 to 4,955.8. The first ring overrun comes between cycles
860 and 1,579 of the run, and the lag grows without bound (3,461 rounds after
300,000 cycles).

The cause is the size of the window. A resequencing entry is taken when its
word is requested and freed when the word is drained, which is 6 cycles at
the least with the 5-cycle read. Four entries therefore carry at most 4 words
in 6 cycles, 0.667 words a cycle, while a lane of 20 slots receives 0.819
words a cycle (0.8223 times 238/239). The structured assignments reach
exactly 8 times 0.667 words a cycle, and the random ones lose more to
conflicts at the slices. A lane can carry its 20 slots only with at least 5
entries, and more to absorb the conflicts.

4 Proposed fix
==============

The smallest fix that meets both goals in every case is a window and
resequencing buffer of 8 entries per lane, with window place w using entry
``(head + w) mod 8``. The matching, the read path and the ring depth are
unchanged. The cost is four more 128-bit entries and their selection in each
lane. The windows below were run to find the smallest that holds.

======  =================  ===================  ===============  ===============
Window  Input              Lowest words/kcycle  Largest lag      Cases missing
                                                (rounds)         a goal
======  =================  ===================  ===============  ===============
5       Smooth             5,614.0              351              11 of 14
5       Burst bound 16     5,517.2              388              11 of 14
6       Smooth             6,153.8              149              10 of 14
6       Burst bound 16     6,153.8              149              10 of 14
7       Smooth             6,464.6              32               2 of 14
7       Burst bound 16     6,464.6              32               2 of 14
8       Smooth             6,550.8              0                0 of 14
8       Burst bound 16     6,550.2              1                0 of 14
8       500-cycle bursts   6,547.1              4                0 of 14
======  =================  ===================  ===============  ===============

With 8 entries the lag stays at 1 round under the burst bound and at 4
rounds after 500-cycle bursts, which matches the planning study. Seven
entries fail on random seeds 1 and 3, the second only after about 45,000
cycles, so short runs can't tell 7 from 8. A run of 300,000 cycles with 4 and
8 entries (section 6) confirmed 8 entries (lowest 6,550.1 words per 1,000
cycles, lag at most 4 rounds, no overrun).

The fix holds only for the 5-cycle read. If the reserve stages 6 and 7 of the
read path are used (read latency 7), 8 entries fail again: the run of
section 6 with ``--latency 7`` gave 6,343.6 words per 1,000 cycles and a lag
of 81 rounds in the worst case, with 10 of 14 assignments missing a goal.
With the same latency, 10 entries held in every case (lowest 6,550.2 words
per 1,000 cycles, lag at most 4 rounds).

The window of 4 is fixed in the interface specification, section 7.1, so
the fix needs a change of that section and of the scheduler.

5 Reference model
=================

``model/tse_model.py`` also holds the functional reference of the datapath.
It generates OTUC frames of the eight instances from an owner map and a Cm
per channel and multiframe, with FAS, MFAS, OMFI, the Cm in JC1 to JC3 of each
channel's last slot, the resize overhead in JC4 and JC5, and GMP data and
stuff entities. It realigns each stream from an arbitrary byte offset, reads
Cm with its CRC-6 check, and returns each lane's data words with their
channel in client order. The reference takes the shared constants from
``tse_pkg``.

``python3 model/tse_model.py demap --multiframes 3`` builds four channels of
10, 6, 3 and 1 slots over two instances, shifts each instance by its own byte
offset, and compares the demapped lanes with the channel plan. It matched on
all eight lanes (28,050, 16,884, 8,469 and 2,832 words). With
``--crc-error 1`` the first Cm report of channel 1 fails its CRC, the
channel keeps its old Cm, and the comparison reports a mismatch on lane 1
(16,914 words against 16,884), which shows that the comparison can fail.
``--out DIR`` writes the line words and the expected lane words as hex files.

6 Runs
======

The figures above come from the commands below, run from ``model/``.

==========================================================================  =============  ==========
Command                                                                     Runs           Time
==========================================================================  =============  ==========
``python3 capacity.py``                                                     210 of 60,000  169 s
                                                                            cycles
``python3 capacity.py --cycles 300000 --windows 4 8``                       84 of 300,000  397 s
                                                                            cycles
``python3 capacity.py --latency 7 --windows 4 8``                           84 of 60,000   51 s
                                                                            cycles
``python3 capacity.py --latency 7 --windows 4 10 12``                       126 of 60,000  88 s
                                                                            cycles
==========================================================================  =============  ==========

The first command uses windows 4 to 8, seeds 1 to 10 and four worker
processes. Each command ends with FAIL, because the specified window of 4
misses the goals, and prints every case before the summary.

7 Limits of the model
=====================

The model leaves out skew between instances, map switches and resizes under
load, alignment restarts, and input shapes other than the three above. It
does not measure the delivery latency at the lane output. It checks the
scheduling rule, not the RTL, whose own figures come from the full-load
workload of the testbench.
