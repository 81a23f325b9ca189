===========================
Barreleye-TSE design review
===========================

1 Findings
==========

The plan of Barreleye-TSE was checked before any design work against concrete
cases worked through it step by step: ordinary operation, limits and mode
changes, and the area, track, timing and power budgets. Each fault that could
be shown with a failing case is listed below with its severity, the fix that
the specification now holds or the reason for none, and the test or run that
covers it. A serious fault breaks function or sign-off, and a moderate one
makes a margin or a measurement wrong. Section numbers in the table refer to
the Barreleye-TSE specification.

+-----+-----------+------------------------------------+--------------------------------------+----------------------------+
| ID  | Severity  | Failing case                       | Fix, or reason for none              | Covered by                 |
+=====+===========+====================================+======================================+============================+
| O1  | Serious   | A map switch moves slot 7 of       | Each request carries the ring        | ``+test=resize``, with a   |
|     |           | instance 3 from lane 0 to lane 1   | address (slot and round mod 12), and | slot moved between lanes   |
|     |           | while lane 0 lags by 3 rounds.     | the write address comes from the     | while the old lane lags by |
|     |           | With requests that carry only a    | common round count, so the slices    | several rounds             |
|     |           | slot number and a read pointer per | keep no read pointers (sections 4.4  |                            |
|     |           | ring in the slice, lane 1 reads an | and 8.2).                            |                            |
|     |           | old-map word tagged as the new     |                                      |                            |
|     |           | channel, and lane 0 later receives |                                      |                            |
|     |           | a new-map word.                    |                                      |                            |
+-----+-----------+------------------------------------+--------------------------------------+----------------------------+
| O2  | Serious   | With each channel bound to lane c  | The owner map gives each slot a      | ``+test=bonding``, with    |
|     |           | mod 8 and at most 20 slots, a      | channel and a lane. A lane carries   | one channel over two lanes |
|     |           | 40-slot ODUflex can't be carried.  | at most 20 slots and ``NUM_CHANNELS  | and two channels of        |
|     |           | With 16 channels, a lane holding a | / 4`` channels, and a larger channel | unequal size on one lane   |
|     |           | 20-slot channel 0 refuses a 2-slot | spans lanes that make the same       |                            |
|     |           | channel 8 while other lanes are    | entity decisions (section 9).        |                            |
|     |           | empty, and a hitless increase past |                                      |                            |
|     |           | 20 slots is refused.               |                                      |                            |
+-----+-----------+------------------------------------+--------------------------------------+----------------------------+
| O3  | Moderate  | With look-ahead, a word fetched    | The round trip ends at the           | ``+test=workload``, which  |
|     |           | early waits in the resequencing    | resequencing buffer entry, which is  | prints                     |
|     |           | buffer for earlier words, so a     | the lane register, and the wait      | ``READ_LATENCY_MAX`` and   |
|     |           | bound taken at the lane output     | after it is reported apart as the    | ``DELIVERY_LATENCY_MAX``   |
|     |           | exceeds 8 cycles while the printed | delivery latency. A bound at the     | separately, and the        |
|     |           | round trip stays at 5.             | lane output can't hold with          | netlist simulation of the  |
|     |           |                                    | look-ahead, and without look-ahead   | same run                   |
|     |           |                                    | full load can't be carried (section  |                            |
|     |           |                                    | 6).                                  |                            |
+-----+-----------+------------------------------------+--------------------------------------+----------------------------+
| O4  | Moderate  | The kit's simulation model of      | The project's model is written from  | ``+test=workload``, which  |
|     |           | ``fakeregfile_128x64`` has         | the Liberty pins, with a registered  | wraps both buffers many    |
|     |           | single-port pins and merges each   | read and an overwrite on write       | times on the project's     |
|     |           | write into the stored word, so     | (section 7).                         | model                      |
|     |           | each reused ring entry is corrupt  |                                      |                            |
|     |           | after the first wrap.              |                                      |                            |
+-----+-----------+------------------------------------+--------------------------------------+----------------------------+
| O5  | Moderate  | At 250 ns of skew during a         | The aligner reports the multiframe   | ``+test=skew_sweep`` with  |
|     |           | full-rate burst, with a status     | start ahead of the deskew write, the | the worst allowed burst in |
|     |           | loop of 4 to 5 cycles, the         | ``dsk_*`` paths get no reserve       | the skew window, in RTL    |
|     |           | earliest slice holds 255 of its    | stage, and the framer's burst bound  | and netlist simulation     |
|     |           | 256 words, and one more pipeline   | is stated and included in the deskew |                            |
|     |           | stage overruns it.                 | budget (sections 11 and 14.1).       |                            |
+-----+-----------+------------------------------------+--------------------------------------+----------------------------+
| L1  | Serious   | Instance 3 stops for 2 us. Reading | The deskew controller stops,         | ``+test=instance_stop``,   |
|     |           | stops on all slices and the other  | flushes, squelches and realigns on   | with one instance stopped  |
|     |           | buffers wrap. When instance 3      | loss of frame or multiframe, a       | for 1 us and for 10 us in  |
|     |           | returns, the common read resumes   | deskew overrun, a ring overrun or a  | mid-traffic                |
|     |           | with slice 3 at an arbitrary frame | change of the enabled set (section   |                            |
|     |           | position, misaligned until reset.  | 10).                                 |                            |
+-----+-----------+------------------------------------+--------------------------------------+----------------------------+
| L2  | Serious   | A change from ODUC8 to ODUC4       | A disabled slice is held in reset    | ``+test=line_mode`` (ODUC8 |
|     |           | freezes slices 4 to 7 with their   | with its root clock gate open while  | to ODUC4 and back in       |
|     |           | status set. A later reset gives    | the reset takes effect, and any      | mid-traffic), and the      |
|     |           | them no clock edge, and after the  | change of the enabled set restarts   | gate-level runs from       |
|     |           | change back the deskew counts      | alignment (sections 3.3 and 10).     | random start states        |
|     |           | their stale words with live ones.  |                                      |                            |
+-----+-----------+------------------------------------+--------------------------------------+----------------------------+
| L3  | Serious   | A bursty input overruns the deskew | The range is measured with the worst | ``+test=skew_sweep`` in    |
|     |           | buffer at 250 ns of skew while a   | burst, and the range of the 256-word | RTL and netlist simulation |
|     |           | smooth input reaches about 300 ns, | depth is derived (262 ns) for        |                            |
|     |           | so a sweep with a smooth input     | comparison with the netlist          |                            |
|     |           | passes the 250 ns floor and hides  | measurement after the rebanking. The |                            |
|     |           | the fault.                         | limit keeps the 250 ns floor,        |                            |
|     |           |                                    | because no measured figure of the    |                            |
|     |           |                                    | earlier design exists to hold        |                            |
|     |           |                                    | instead (section 14.1).              |                            |
+-----+-----------+------------------------------------+--------------------------------------+----------------------------+
| L4  | Moderate  | The offered rate is 6,551 words    | The minimum is 6,540, measured after | ``+test=workload``, with   |
|     |           | per 1,000 cycles, and a minimum of | lock, and a goal of at most 8 rounds | the interchange figure and |
|     |           | 6,500 let a scheduler 0.8% short   | holds the peak ring lag (sections    | the peak lag               |
|     |           | pass a short run. It overruns the  | 14.2 and 14.3).                      |                            |
|     |           | rings after about 38,000 cycles.   |                                      |                            |
+-----+-----------+------------------------------------+--------------------------------------+----------------------------+
| L5  | Moderate  | A strobe launched on ``clk_cfg``   | The bridge turns each access into    | ``+test=registers``, with  |
|     |           | stays high over two ``clk_core``   | one-cycle ``clk_core`` strobes       | a clear-on-read counter    |
|     |           | edges, so a write-one-to-clear or  | through a toggle handshake, and all  | and a write-one-to-clear   |
|     |           | a clear-on-read acts twice and an  | slice ports are on ``clk_core``      | alarm that each meet an    |
|     |           | event is lost.                     | (section 3.1).                       | event in the access cycle  |
+-----+-----------+------------------------------------+--------------------------------------+----------------------------+
| B1  | Serious   | A 50 um spine has 1,822 M4 and M6  | The crossbar moves to the east end,  | The first global route of  |
|     |           | tracks. With the crossbar in the   | and the spine is sized from its      | the top, with its          |
|     |           | middle, one cut carries 1,576 bits | busiest cut at no more than 55% of   | congestion map             |
|     |           | plus reports and control, and the  | the usable tracks, about 67 um       |                            |
|     |           | M6 power straps take more tracks.  | (section 14.5).                      |                            |
+-----+-----------+------------------------------------+--------------------------------------+----------------------------+
| B2  | Reported  | The cell ceilings in the locked    | No change. Each ceiling is twice the | The cell count of the      |
|     | as        | limits are 44,000 and 32,000, so   | level's planned count, because       | first synthesis of each    |
|     | serious,  | the size check admits 66,000 and   | synthesis settings alone move a      | level, recorded in section |
|     | not       | 48,000 synthesized cells.          | count by about half, and the locked  | 1.1                        |
|     | changed   |                                    | limits are not the project's to      |                            |
|     |           |                                    | edit. The planned size is held by    |                            |
|     |           |                                    | setting ``NUM_CHANNELS`` from the    |                            |
|     |           |                                    | first synthesis and by the 54%       |                            |
|     |           |                                    | utilization. The same check showed   |                            |
|     |           |                                    | that a goal on the read latency of   |                            |
|     |           |                                    | the workload run alone would miss    |                            |
|     |           |                                    | the other runs, so the goal takes    |                            |
|     |           |                                    | the largest figure over all runs     |                            |
|     |           |                                    | (section 1.1).                       |                            |
+-----+-----------+------------------------------------+--------------------------------------+----------------------------+
| B3  | Moderate  | The top's resequencing buffers,    | The bottom-up figure is stated, and  | The cell count of the      |
|     |           | spine and lane registers, crossbar | the first synthesis corrects the     | first synthesis of the     |
|     |           | and resequencing selects come to   | planned size, with no padding and no | top, recorded in section   |
|     |           | about 12,000 cells before any      | cut in function (section 1.1).       | 1.1                        |
|     |           | control, so the top will be near   |                                      |                            |
|     |           | 20,000 cells rather than 16,000.   |                                      |                            |
+-----+-----------+------------------------------------+--------------------------------------+----------------------------+
| B4  | Moderate  | The slice rows reached the north   | Strips about 5 um tall along the     | The electrical check of    |
|     |           | and south die edges, so the 1,032  | north and south edges hold the line  | the top                    |
|     |           | line ports had no row for the      | port buffers (sections 13.1 and      |                            |
|     |           | buffer that sign-off requires at   | 14.6).                               |                            |
|     |           | each port.                         |                                      |                            |
+-----+-----------+------------------------------------+--------------------------------------+----------------------------+
| B5  | Moderate  | 64 SRAM macros at 2.5 mW give a    | The split is 0.5% in the slice and   | The ir check at both       |
|     |           | power density for which a bump-fed | 2.5% in the top, with the top's      | levels                     |
|     |           | top mesh on this kit drops 1.3% to | sources taken from the bump pattern  |                            |
|     |           | 2.7% and a block's own grid about  | (section 14.7).                      |                            |
|     |           | 0.2%, against a planned split of   |                                      |                            |
|     |           | 2.0% and 1.0%.                     |                                      |                            |
+-----+-----------+------------------------------------+--------------------------------------+----------------------------+

1.1 Findings after the plan was fixed
-------------------------------------

The implementation changed the architecture in three places. Each change was
checked in the same way as the plan, with a failing case, and is listed below.

+-----+-----------+------------------------------------+--------------------------------------+----------------------------+
| ID  | Severity  | Failing case                       | Fix, or reason for none              | Covered by                 |
+=====+===========+====================================+======================================+============================+
| I1  | Serious   | A resequencing entry is held from  | Ten entries a lane, every allocated  | ``+test=workload`` and the |
|     |           | its request to its drain, at least | entry in the look-ahead window       | capacity model run of      |
|     |           | 6 cycles with the 5-cycle round    | (interface specification, section    | windows 4 to 8 (capacity   |
|     |           | trip, so the planned four entries  | 7.1). Eight entries carry full load  | model, section 3)          |
|     |           | carry at most 0.667 words a cycle  | at the burst bound. Ten keep it with |                            |
|     |           | against 0.819 for a 20-slot lane.  | the two reserve read stages in use.  |                            |
|     |           | The capacity model falls to 4,706  |                                      |                            |
|     |           | words per 1,000 cycles and the     |                                      |                            |
|     |           | rings overrun within 1,600 cycles. |                                      |                            |
+-----+-----------+------------------------------------+--------------------------------------+----------------------------+
| I2  | Serious   | The ring address took the round    | The ring round runs on across        | ``+test=workload`` and     |
|     |           | within the multiframe. 952 is not  | multiframes in the slices and the    | ``+test=resize``, which    |
|     |           | a multiple of 12, so round 948 is  | top (interface specification,        | cross multiframe           |
|     |           | overwritten by round 0 of the next | section 7).                          | boundaries under load      |
|     |           | multiframe after 4 rounds, and a   |                                      |                            |
|     |           | lane lagging 5 rounds at a map     |                                      |                            |
|     |           | switch reads wrong words.          |                                      |                            |
+-----+-----------+------------------------------------+--------------------------------------+----------------------------+
| I3  | Moderate  | The ten 128-bit entries of eight   | No cut in function. The top's count  | The cell count of the      |
|     |           | lanes are 10,240 flops, and with   | stands as an open item of the size   | first synthesis of each    |
|     |           | the maps, lists and crossbar the   | check, and the slice's as an open    | level (specification,      |
|     |           | top synthesizes to about 86,000    | item of the utilization target       | section 1.1)               |
|     |           | cells, over the ceiling of 48,000. | (specification, section 1.1).        |                            |
|     |           | The slice, at about 6,700 cells,   |                                      |                            |
|     |           | can't fill 54% of a 1:2 core that  |                                      |                            |
|     |           | its SRAM columns set.              |                                      |                            |
+-----+-----------+------------------------------------+--------------------------------------+----------------------------+

1.2 Cases from a second reading of the plan
-------------------------------------------

A second reading of the plan against the requirements gave six more cases.
Each was run as a directed test or an assertion on the design as it stood,
and each that held for the plan is listed below. R5 and R6 had already been
found during implementation as I2 and I1.

+-----+-----------+------------------------------------+--------------------------------------+----------------------------+
| ID  | Severity  | Failing case                       | Fix, or reason for none              | Covered by                 |
+=====+===========+====================================+======================================+============================+
| R1  | Serious   | A channel of 20 slots on lane 0    | Each lane word carries a             | ``+test=resize_lane``, and |
|     |           | and 4 on lane 1 gains a slot on    | first-of-entity mark and the map     | the fabric model in every  |
|     |           | lane 1. Lane words carried no      | version, which toggles at every      | run without a restart of   |
|     |           | entity boundary, and the lanes     | switch, and the interface            | alignment                  |
|     |           | pass the switch at different       | specification states how the fabric  |                            |
|     |           | times, so the fabric could not     | merges a channel by them (interface  |                            |
|     |           | tell where entities of 24 words    | specification, section 5).           |                            |
|     |           | became entities of 25.             |                                      |                            |
+-----+-----------+------------------------------------+--------------------------------------+----------------------------+
| R2  | Serious   | One pending map enlarges channels  | The switch is made by channel, with  | ``+test=resize_stagger``   |
|     |           | 3 and 5, whose far ends switch at  | a mask of the channels that switch   |                            |
|     |           | multiframes 100 and 102. The plan  | at each boundary. Each slot follows  |                            |
|     |           | swaps the whole map at 100 and     | the rule of the specification,       |                            |
|     |           | back at 102.                       | section 8.2, the commit check bounds |                            |
|     |           |                                    | every mixture of switched and        |                            |
|     |           |                                    | unswitched channels, and the lanes   |                            |
|     |           |                                    | keep the old lists until they have   |                            |
|     |           |                                    | passed (sections 8.3 and 8.4).       |                            |
+-----+-----------+------------------------------------+--------------------------------------+----------------------------+
| R3  | Serious   | A lane gains channel X at a        | None needed. The Cm table is held    | ``+test=resize_lane``,     |
|     |           | switch. In the plan the Cm reports | for each channel and multiframe      | with the lane full and one |
|     |           | reach only the lanes that carry X, | parity, not for each lane, and each  | of its channels moving     |
|     |           | so the new lane has no Cm for the  | lane keeps the contexts of the old   | away                       |
|     |           | first multiframe, nor a free       | and the new map apart, so the new    |                            |
|     |           | context if one of its channels     | lane has X's Cm and context from the |                            |
|     |           | leaves at the same switch.         | first multiframe after the switch.   |                            |
+-----+-----------+------------------------------------+--------------------------------------+----------------------------+
| R4  | Serious   | After an odd number of accesses a  | None needed. A ``clk_cfg`` reset     | ``+test=reset_cfg`` and    |
|     |           | reset of one domain alone leaves   | clears the toggle and its copy       | ``+test=reset_core``, with |
|     |           | the request toggle and its copy    | together, and a ``clk_core`` reset   | a sweep of the reset after |
|     |           | unequal, which invents or repeats  | sets the copy and the answer to the  | a write                    |
|     |           | an access, or loses a write that   | toggle and answers an accepted       |                            |
|     |           | appears complete.                  | access with SLVERR (interface        |                            |
|     |           |                                    | specification, section 2.2).         |                            |
+-----+-----------+------------------------------------+--------------------------------------+----------------------------+
| R5  | Serious   | The ring index restarts at each    | As I2. The deskew controller also    | ``+test=resize``, with a   |
|     |           | multiframe, so round 948 is        | asserts that the index runs on at    | lag of 5 rounds across a   |
|     |           | overwritten 4 rounds later.        | every boundary, and the assertion    | boundary                   |
|     |           |                                    | fired on a planted restart.          |                            |
+-----+-----------+------------------------------------+--------------------------------------+----------------------------+
| R6  | Serious   | Four resequencing entries held     | As I1, with ten entries a lane.      | ``+test=workload``, with a |
|     |           | from request to departure carry at |                                      | throughput floor on each   |
|     |           | most 667 words per 1,000 cycles    |                                      | lane                       |
|     |           | against 819.                       |                                      |                            |
+-----+-----------+------------------------------------+--------------------------------------+----------------------------+

1.3 Revision at RTL freeze
--------------------------

The plan was revised at RTL freeze with the switch by channel, 32 channels
and a slice of one macro row per buffer, and the revision was checked in the
same way. Its cases are listed below.

+-----+-----------+------------------------------------+--------------------------------------+----------------------------+
| ID  | Severity  | Failing case                       | Fix, or reason for none              | Covered by                 |
+=====+===========+====================================+======================================+============================+
| V1  | Serious   | Slot 3.7 is active for channel A   | An entry of a switching channel      | ``+test=resize_stagger``,  |
|     |           | and pending for B. A rule that     | takes its pending entry only when    | a slot handed from one     |
|     |           | takes the pending entry of every   | the pending owner also switches or   | channel to another with    |
|     |           | slot whose active or pending owner | the slot becomes free, and is freed  | the switches in both       |
|     |           | switches gives the slot to B at    | otherwise. It joins its pending      | orders, and the            |
|     |           | A's boundary, so B's lane carries  | owner at that owner's switch         | channel-switch model       |
|     |           | one more word a round than B's Cm  | (specification, section 8.2).        |                            |
|     |           | allows for a whole multiframe.     |                                      |                            |
+-----+-----------+------------------------------------+--------------------------------------+----------------------------+
| V2  | Serious   | Lane 2 carries D (16 slots) and E  | The commit check bounds every        | ``+test=registers``, with  |
|     |           | (4), and the pending map shrinks D | mixture of switched and unswitched   | a map refused by each      |
|     |           | to 10 and grows E to 10. If E      | channels: on each lane the sum of    | bound, and                 |
|     |           | switches first the lane carries 26 | the larger of old and new slot       | ``+test=resize_stagger``   |
|     |           | slots until D's switch, and its    | counts is at most 20, and the old    | with the bounds met        |
|     |           | rings overrun within about 5 us. A | and new channels together at most    |                            |
|     |           | ninth channel on a lane of eight   | NUM_CHANNELS / 4 (section 8.3).      |                            |
|     |           | contexts fails the same way.       |                                      |                            |
+-----+-----------+------------------------------------+--------------------------------------+----------------------------+
| V3  | Serious   | Channel A grows from 20 slots on   | None needed beyond the landed        | ``+test=resize_stagger``,  |
|     |           | lane 0 to 24 with 4 on lane 1. The | design. Cm is held for each channel  | with lane 2 gaining a      |
|     |           | Cm for the switch multiframe       | and multiframe parity, and every     | channel at a staggered     |
|     |           | arrives in the multiframe before,  | lane reads the same table, so a lane | switch, and                |
|     |           | when lane 1 does not carry A.      | that gains a channel has its Cm from | ``+test=resize_lane``      |
|     |           |                                    | the first multiframe after the       |                            |
|     |           |                                    | switch (section 8.1).                |                            |
+-----+-----------+------------------------------------+--------------------------------------+----------------------------+
| V4  | Serious   | A 67 um spine and a 30 um east     | The spine and the east strip are     | The top's placement and    |
|     |           | strip at a 330 um die give about   | sized for the top's cells at 32      | global route on the new    |
|     |           | 29,300 um2 for about 24,000 um2 of | channels at about 55% density, which | slice (runs 017 and 019)   |
|     |           | top cells (83%), and the east      | gives a die of 117,303 um2 against   |                            |
|     |           | strip's flops alone fill half of   | the goal of 135,000 (Barreleye-TSE   |                            |
|     |           | it.                                | floorplan, top sections).            |                            |
+-----+-----------+------------------------------------+--------------------------------------+----------------------------+
| V5  | Serious   | A lane that loses its only         | A lane passes once it holds no word  | ``+test=resize_stagger``   |
|     |           | channel, or a lane left idle by an | from before the switch, and a flush  | (a lane losing its only    |
|     |           | ODUC4 line, never reads the switch | passes every lane. A channel has a   | channel, a rewrite         |
|     |           | round, so no new pending map can   | switch outstanding until it has      | refused),                  |
|     |           | be written. With two channels in   | switched and every lane has passed,  | ``+test=line_mode`` (a     |
|     |           | one map, every lane passes A's     | and PMAP writes that touch such a    | switch at ODUC4) and       |
|     |           | switch while B's is outstanding,   | channel are refused (sections 8.4    | ``+test=registers``        |
|     |           | and a new pending map overwrites   | and 8.5).                            |                            |
|     |           | B's entries before its far end     |                                      |                            |
|     |           | switches.                          |                                      |                            |
+-----+-----------+------------------------------------+--------------------------------------+----------------------------+
| V6  | Moderate  | With the size check's ratio of     | Not changed. The ceiling is twice    | The size check at each     |
|     |           | 1.5, ceilings of 14,000 and        | each level's estimate, because       | level                      |
|     |           | 210,000 cells pass 21,000 and      | synthesis settings alone move the    |                            |
|     |           | 315,000.                           | count by about half. The synthesized |                            |
|     |           |                                    | counts at 32 channels stand in the   |                            |
|     |           |                                    | specification, section 1.1.          |                            |
+-----+-----------+------------------------------------+--------------------------------------+----------------------------+
| V7  | Moderate  | The planned 16 channels give about | Not changed. NUM_CHANNELS is the     | The synthesized counts of  |
|     |           | 149,000 cells and 32 about         | requirements' own sizing parameter,  | both levels at 32 channels |
|     |           | 161,000, which reads as logic      | 8 to 32 accepted, and every context  |                            |
|     |           | added to reach a size.             | and state machine that 32 adds       |                            |
|     |           |                                    | serves a channel that the block      |                            |
|     |           |                                    | carries (section 1.2).               |                            |
+-----+-----------+------------------------------------+--------------------------------------+----------------------------+
| V8  | Moderate  | Two columns of two macros on each  | Each buffer stands as one row of     | The slice's placement and  |
|     |           | side, with the deskew array north  | four macros, the deskew array along  | routed layout (run 016)    |
|     |           | and the reorder array south in the | the north edge and the reorder array |                            |
|     |           | same columns, stack to 134.4 um in | along the south edge, each pair      |                            |
|     |           | a 120 um core.                     | facing one channel (floorplan, slice |                            |
|     |           |                                    | section).                            |                            |
+-----+-----------+------------------------------------+--------------------------------------+----------------------------+

1.4 Cases against the switch by channel
---------------------------------------

The specification of the switch by channel was read against the
requirements alone, and fourteen cases were worked through it. The ones that
changed the specification are listed below, with the counterexample that the
channel-switch model then found on the revised rule (X6) and the fault that
the top's first global route at 32 channels showed (I4).

+-----+-----------+------------------------------------+--------------------------------------+----------------------------+
| ID  | Severity  | Failing case                       | Fix, or reason for none              | Covered by                 |
+=====+===========+====================================+======================================+============================+
| W1  | Serious   | A forced switch takes every        | MAP_FORCE_MASK selects the channels  | ``+test=resize``, a force  |
|     |           | channel with a switch due,         | that a force takes (specification,   | limited to one channel     |
|     |           | including one whose exchange is    | section 8.1).                        | beside resize switches,    |
|     |           | still in its ADD phase, so that    |                                      | and the channel-switch     |
|     |           | channel switches before its far    |                                      | model                      |
|     |           | end.                               |                                      |                            |
+-----+-----------+------------------------------------+--------------------------------------+----------------------------+
| W2  | Serious   | The documents call a channel       | One meaning of changed, for any      | ``+test=resize``, a lane   |
|     |           | changed in two ways, so a map      | difference of an entry, and resized  | move by a force            |
|     |           | whose only change is a lane move   | for added or removed slots (section  |                            |
|     |           | gives no channel a switch due.     | 8.1).                                |                            |
+-----+-----------+------------------------------------+--------------------------------------+----------------------------+
| W3  | Serious   | A committed change that is         | A PMAP write may withdraw a channel  | The channel-switch model;  |
|     |           | abandoned can't be withdrawn, so   | that is still in IDLE and in no      | no bench run               |
|     |           | only a core reset ends it.         | pending switch (section 8.5).        |                            |
+-----+-----------+------------------------------------+--------------------------------------+----------------------------+
| W4  | Serious   | When B switches first onto a slot  | The contested entry becomes          | ``+test=resize_stagger``   |
|     |           | still held by A, the far end       | unallocated and the switch error is  | and the model's planted    |
|     |           | already carries B's words in it,   | flagged (section 8.2).               | fault                      |
|     |           | so a rule that leaves the slot     |                                      |                            |
|     |           | with A delivers B's words under    |                                      |                            |
|     |           | A's tag.                           |                                      |                            |
+-----+-----------+------------------------------------+--------------------------------------+----------------------------+
| W5  | Moderate  | A restart of alignment between the | A pending switch is made at once,    | No run of its own          |
|     |           | decision and the switch, or during | and INC_WAIT and INC_RAMP are kept   |                            |
|     |           | a ramp, is not defined.            | over the restart (section 8.6).      |                            |
+-----+-----------+------------------------------------+--------------------------------------+----------------------------+
| W6  | Moderate  | The two documents give different   | One decision time, at least 159      | Every resize run, and a    |
|     |           | decision times, so the lists could | cycles before the boundary, with     | probe in                   |
|     |           | be late for the switch.            | each state change by cycle (section  | ``+test=resize_stagger``   |
|     |           |                                    | 8.1).                                | (lists ready 93 cycles     |
|     |           |                                    |                                      | after the request)         |
+-----+-----------+------------------------------------+--------------------------------------+----------------------------+
| W7  | Moderate  | A channel that both gains and      | The commit check refuses such a map  | ``+test=registers``        |
|     |           | loses slots can't complete any     | (section 8.3).                       |                            |
|     |           | exchange and stays outstanding.    |                                      |                            |
+-----+-----------+------------------------------------+--------------------------------------+----------------------------+
| W8  | Serious   | A PMAP write during the 650-cycle  | The order of the check against       | No run of its own          |
|     |           | commit check escapes the check.    | writes, commits and switches is      |                            |
|     |           |                                    | stated, and a switch request stops   |                            |
|     |           |                                    | and reruns the check (section 8.3).  |                            |
+-----+-----------+------------------------------------+--------------------------------------+----------------------------+
| W9  | Moderate  | The check ends in the cycle of a   | As W8 (section 8.3).                 | No run of its own          |
|     |           | switch strobe, and the order       |                                      |                            |
|     |           | decides whether a channel is left  |                                      |                            |
|     |           | outstanding forever.               |                                      |                            |
+-----+-----------+------------------------------------+--------------------------------------+----------------------------+
| W10 | Serious   | The map copies of a disabled slice | The specifications now state what    | No run of its own          |
|     |           | are not described, and a change    | the RTL already did.                 |                            |
|     |           | from ODUC8 to ODUC4 and back could |                                      |                            |
|     |           | leave stale copies.                |                                      |                            |
+-----+-----------+------------------------------------+--------------------------------------+----------------------------+
| W11 | Moderate  | An idle lane's read position may   | A lane with no word in its window    | ``+test=line_mode``, a     |
|     |           | never reach a new switch round.    | takes the multiframe of the common   | switch at ODUC4            |
|     |           |                                    | read as its read position (section   |                            |
|     |           |                                    | 8.4).                                |                            |
+-----+-----------+------------------------------------+--------------------------------------+----------------------------+
| W12 | Moderate  | The slice updates its map at once  | The word position of the update is   | No run of its own          |
|     |           | on the strobe, against a write     | stated (interface specification,     |                            |
|     |           | pipeline of four cycles, which     | section 10.1).                       |                            |
|     |           | reads as a dropped word.           |                                      |                            |
+-----+-----------+------------------------------------+--------------------------------------+----------------------------+
| W13 | Moderate  | The interface gave 8 as            | Corrected to 32 and ten.             | Text only                  |
|     |           | NUM_CHANNELS and four resequencing |                                      |                            |
|     |           | entries.                           |                                      |                            |
+-----+-----------+------------------------------------+--------------------------------------+----------------------------+
| W14 | Moderate  | After a CRC error the Cm of the    | The behaviour of the Cm table is     | No run of its own          |
|     |           | multiframe before is applied to    | stated, as the RTL already had it.   |                            |
|     |           | the next.                          |                                      |                            |
+-----+-----------+------------------------------------+--------------------------------------+----------------------------+
| X6  | Serious   | After a refused join, software     | Software leaves the contested entry  | The channel-switch model,  |
|     |           | recommits and a PMAP write         | alone until the joining channel has  | with the rule as a planted |
|     |           | withdraws the joining channel. Its | switched again (section 8.5). The    | fault; no bench run        |
|     |           | words in the contested slot are    | hardware does not enforce it, so the |                            |
|     |           | then dropped with no flag, and a   | case stays open as a software rule.  |                            |
|     |           | later map that gives the slot back |                                      |                            |
|     |           | to the old holder delivers them    |                                      |                            |
|     |           | under its tag.                     |                                      |                            |
+-----+-----------+------------------------------------+--------------------------------------+----------------------------+
| I4  | Serious   | The eight lane list builders each  | A walk of the next map in client     | Every map switch of the    |
|     |           | took the whole next map, 11,520    | order, two entries a cycle,          | bench, and the top's       |
|     |           | wires from the middle of the spine | broadcasts 27 wires to the builders, | global route (run 019)     |
|     |           | to the east strip. The top's first | which queue their own entries        |                            |
|     |           | global route at 32 channels        | (section 8.1).                       |                            |
|     |           | failed, 589% over the tracks at    |                                      |                            |
|     |           | the owner map's east edge.         |                                      |                            |
+-----+-----------+------------------------------------+--------------------------------------+----------------------------+

2 Tests and runs
================

The tests named above are runs of the self-checking testbench, selected with
``+test=NAME``. Each run is made on the RTL and, in the gate-level simulation
of sign-off, on the synthesized and the final netlists, each from three random
start states and from all ones. The cell counts, the global route, the
electrical check and the ir check are results of the implementation flow and
of sign-off at each level.

3 Memory release
================

The plan was checked with both buffers already moved from the withdrawn
256 x 128 single-port shape to 2 x 2 arrays of two-port 128 x 64 macros, with
no added cycle. Findings O4, O5 and L3 concern that change. Two results of it
are measured in netlist simulation: the read round trip of at most 8 cycles in
``+test=workload``, and the deskew range, which must not fall below the 262 ns
that the 256-word depth gives, in ``+test=skew_sweep``. A later change of the
architecture is checked in the same way and added to this table.
