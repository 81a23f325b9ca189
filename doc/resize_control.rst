=============================
Barreleye-TSE resize control
=============================

1 Design
========

The resize controller in ``tse_top`` follows, for each channel, the receiving
half of the G.7044 link connection resize (LCR) and bandwidth resize (BWR)
protocols (ITU-T G.7044, Hitless adjustment of ODUflex(GFP), clauses 6.2 and
6.3). It reads the resize control overhead that the slices report on
``oh_*``, and checks each message against the pending owner map. At the
multiframe boundary that a channel's sequence sets, it requests a switch with
a mask of the channels that switch there, and ``map_switch`` and ``map_mask``
then reach all slices, the scheduler and the demappers in one cycle. Each
channel switches at its own boundary. The field layout is given in
the Barreleye-TSE interface specification, section 4.4.

An increase runs the LCR first and then the BWR ramp. A decrease runs the BWR
ramp first and then the LCR. The map switch happens at the end of the LCR in
both cases, at the boundary that ends the multiframe in which NORM was seen
on every affected slot.

In this document a slot is one of the 160 pairs of slot number and instance.
For a channel c, the added slots are those whose pending owner is c and whose
active owner is not c, and the removed slots are those whose active owner is c
and whose pending owner is not c. A channel is resized when it has an added
or a removed slot, and a change of lane alone does not resize it. A channel
is changed, as in Barreleye-TSE specification, section 8.1, when any of its
entries differs between the two maps, so a resized channel is always
changed, and a channel whose lane alone changes is changed but not resized.

2 Fields used
=============

The controller uses the report fields in the way listed below.

===========  ==========================  =======================================
Field        Read from                   Use
===========  ==========================  =======================================
CTRL, TPID   Every slot                  LCR messages. TPID names the channel
                                         when CTRL is not IDLE and is ignored
                                         when CTRL is IDLE
BWR_IND, RP  The channel's Cm slot only  BWR ramp phases
TSCC, NCS,   Not used                    Reported on ``oh_*`` only
TSGS
===========  ==========================  =======================================

The Cm slot of a channel is its last slot in client order under the active
map (highest slot number, then highest instance), which is the slot whose
report also carries the channel's Cm. It moves when a switch changes the last
slot. The transmitter must therefore send BWR_IND and RP on every slot of the
channel.

When a report is the Cm slot of a channel, its BWR_IND and RP are processed
before its CTRL. The reports of one frame from several instances arrive in the
same cycle and are processed in instance order. An implementation that
handles them in parallel must give the same result.

3 States
========

Each channel has the states below. The code is shown in
``CH_STATUS[19:16]``. Codes 11 to 15 are never shown.

====  ==============  ==========================================================
Code  State           Meaning
====  ==============  ==========================================================
0     ``IDLE``        No resize in progress
1     ``INC_ADD``     First multiframe of ADD on the added slots
2     ``INC_READY``   ADD seen on every added slot in one multiframe
3     ``INC_ARMED``   NORM seen on every added slot, switch at the boundary
4     ``INC_WAIT``    Switched, waiting for the ramp to start
5     ``INC_RAMP``    BWR_IND high, rate ramping up
6     ``DEC_RAMP``    BWR_IND high, rate ramping down
7     ``DEC_WAIT``    Ramp ended, waiting for REMOVE
8     ``DEC_REMOVE``  First multiframe of REMOVE on the removed slots
9     ``DEC_READY``   REMOVE seen on every removed slot in one multiframe
10    ``DEC_ARMED``   NORM seen on every removed slot, switch at the boundary
====  ==============  ==========================================================

4 Messages
==========

4.1 Control field
-----------------

A report with CTRL other than IDLE is taken as a message for channel c = TPID.
It is accepted only in the cases below and is an error in every other case.
Every case also needs a switch due for c, which a passing commit gives every
channel that the pending map changes and c's own switch removes
(Barreleye-TSE specification, section 8.1).

=======  ===============================  ====================================  =========================
CTRL     State of c                       Condition on the slot                 Action
=======  ===============================  ====================================  =========================
ADD      ``IDLE``                         Added to c, and c has no removed      Go to ``INC_ADD``, mark
                                          slot                                  ADD
ADD      ``INC_ADD``                      Added to c                            Mark ADD
ADD      ``INC_READY``, no NORM marked    Added to c                            Mark ADD
         in this multiframe
REMOVE   ``DEC_WAIT``                     Removed from c                        Go to ``DEC_REMOVE``,
                                                                                mark REMOVE
REMOVE   ``DEC_REMOVE``                   Removed from c                        Mark REMOVE
REMOVE   ``DEC_READY``, no NORM marked    Removed from c                        Mark REMOVE
         in this multiframe
NORM     ``INC_READY``                    Added to c                            Mark NORM. Go to
                                                                                ``INC_ARMED`` when NORM
                                                                                is marked on every added
                                                                                slot
NORM     ``DEC_READY``                    Removed from c                        Mark NORM. Go to
                                                                                ``DEC_ARMED`` when NORM
                                                                                is marked on every
                                                                                removed slot
=======  ===============================  ====================================  =========================

A TPID of ``NUM_CHANNELS`` or more is an error for the active owner of the
slot, or for its pending owner if the slot is not active, and sets only the
alarm if the slot has neither.

4.2 Ramp fields
---------------

The BWR_IND and RP of a channel's Cm slot are judged as below. BWR_IND high
with RP low is an error in every state.

===============================  =============================  =====================================
State                            Accepted                       Action
===============================  =============================  =====================================
``IDLE``                         BWR_IND low, any RP            None
``IDLE``                         BWR_IND high, with a switch    Go to ``DEC_RAMP``
                                 due for c and c having
                                 removed slots and no added
                                 slot
``INC_WAIT``                     RP high                        Go to ``INC_RAMP`` if BWR_IND is high
``INC_RAMP``                     Any                            Go to ``IDLE`` with ``resize_done``
                                                                if BWR_IND is low
``DEC_RAMP``                     RP high                        Go to ``DEC_WAIT`` if BWR_IND is low
``DEC_WAIT``                     RP high, BWR_IND low           None
``INC_ADD`` to ``INC_ARMED``,    BWR_IND low, any RP            None
``DEC_REMOVE`` to ``DEC_ARMED``
===============================  =============================  =====================================

5 Multiframe boundary
=====================

Each channel is judged on the marks of multiframe M once the controller has
processed the reports of frame 19 of M, and the marks are then cleared. This
cycle is the decision, and it comes at least 159 cycles before the first word
of M + 1 is read, which is the boundary at which the switch is made
(Barreleye-TSE specification, section 8.1).

===============  ===================================================  ================
State            Marks of M                                           Next state
===============  ===================================================  ================
``INC_ADD``      ADD on every added slot                              ``INC_READY``
``INC_ADD``      Any other                                            Error
``INC_READY``    ADD on every added slot and no NORM                  ``INC_READY``
``INC_READY``    Any other                                            Error
``DEC_REMOVE``   REMOVE on every removed slot                         ``DEC_READY``
``DEC_REMOVE``   Any other                                            Error
``DEC_READY``    REMOVE on every removed slot and no NORM             ``DEC_READY``
``DEC_READY``    Any other                                            Error
===============  ===================================================  ================

After these checks the switch is decided. The mask holds every channel in
``INC_ARMED`` or ``DEC_ARMED``. If it is not empty, ``map_mask`` takes it at
the end of the decision cycle, the request follows in the next cycle, and the
switch is made at the boundary. In the decision cycle itself channels in
``INC_ARMED`` go to ``INC_WAIT``, and channels in ``DEC_ARMED`` go to
``IDLE`` with ``resize_done``, whose alarm is set in the next cycle. Resized
channels that are not armed go on with their sequences and switch at their
own boundaries.

A switch of any kind clears ``MAP_STATUS.pending_ready`` and the switch due of
every channel in its mask. A commit that passes the checks of the interface
specification, section 8.1, sets ``pending_ready`` and gives every changed
channel a switch due. The map scan that finds the added and removed slots runs
again after every switch, so a channel that has switched has none.

6 Errors and completion
=======================

An error sets ``ALARM.resize_error`` and returns the channel to ``IDLE`` with
its marks cleared. An error in a report is flagged in the cycle that the
report is processed, and an error at a boundary in the boundary cycle. The
pending map is left as it is, and no switch is made for the channel. The
channel keeps its switch due. Software recovers by withdrawing it with a
``PMAP`` write to one of its entries (Barreleye-TSE specification, section
8.5) and committing a new map, or by ``MAP_CONTROL.force``.

``ALARM.resize_done`` is set when an increase leaves ``INC_RAMP`` and when a
decrease is switched. ``ALARM.switch_done`` is set by every switch.

These cases are not covered by the models and are decided as follows:

* A ``PMAP`` write that is accepted clears ``pending_ready``. It is refused
  when it touches a channel in states 1 to 10 with a switch outstanding, so
  the sequences in progress go on. A write that touches a channel in
  ``IDLE`` with a switch due withdraws it, and a later message of that
  channel is an error until a commit gives it a switch due again.
* ``MAP_CONTROL.force`` switches every channel with a switch due whose bit is
  set in ``MAP_FORCE_MASK``, at the next boundary after the lists are built,
  or at once while common reading is stopped. Channels in states 1 to 3 or 6
  to 10 that are in its mask go to ``IDLE`` with ``resize_error`` at that
  switch. Channels left out of the mask, and channels in states 4 and 5,
  continue. A forced switch and a resize switch at the same boundary are one
  switch with both masks.
* A restart of alignment returns every channel in states 1 to 3 and 6 to 10
  to ``IDLE`` without an alarm. Channels in ``INC_WAIT`` and ``INC_RAMP`` have
  switched already and keep their states, so their far ends' ramps are still
  accepted. A switch that was decided before the restart is made at once, as
  soon as its lists are built.

7 Transmitter sequences
=======================

The testbench transmitter must send the values below, which are the legal
sequences that the exchange model uses. Each step lasts whole multiframes,
and within one multiframe every slot listed carries the same values. Fields not
listed are zero, and slots not listed carry CTRL IDLE and TPID 0, with the RP
and BWR_IND of their channel.

An increase of channel c by the added slots A is sent as follows.

====  ==================  ==========================  ===========================
Step  Multiframes         Slots A                     Every slot of c
====  ==================  ==========================  ===========================
1     1 or more           CTRL ADD, TPID c            RP 1, BWR_IND 0
2     Exactly 1           CTRL NORM, TPID c           RP 1, BWR_IND 0
3     0 or more           CTRL IDLE                   RP 1, BWR_IND 0
4     1 or more           CTRL IDLE                   RP 1, BWR_IND 1
5     From then on        CTRL IDLE                   RP 0, BWR_IND 0
====  ==================  ==========================  ===========================

The switch is at the end of step 2, and the slots of A belong to c from step
3. Cm ramps up in step 4. ``resize_done`` is set at the Cm slot report of
the first multiframe of step 5.

A decrease of channel c by the removed slots R is sent as follows.

====  ==================  ==========================  ===========================
Step  Multiframes         Slots R                     Every slot of c
====  ==================  ==========================  ===========================
1     1 or more           CTRL IDLE                   RP 1, BWR_IND 1
2     1 or more           CTRL IDLE                   RP 1, BWR_IND 0
3     1 or more           CTRL REMOVE, TPID c         RP 1, BWR_IND 0
4     Exactly 1           CTRL NORM, TPID c           RP 1, BWR_IND 0
5     From then on        CTRL IDLE                   RP 0, BWR_IND 0
====  ==================  ==========================  ===========================

Cm ramps down in step 1. Step 2 must not be left out, because the ramp end is
read from the Cm slot only and a removed slot before it in the multiframe
would carry REMOVE first. The switch and ``resize_done`` are at the end of
step 4.

A slot that moves between lanes and keeps its channel is not a resize. The
transmitter sends CTRL IDLE, RP 0 and BWR_IND 0 throughout, and software
writes and commits the new map and sets ``MAP_CONTROL.force``. The lane move
takes effect only at the channel's own switch.

Several channels can be changed by one pending map, and each switches at the
boundary that its own sequence sets. A slot that moves from channel A to
channel B can be in one map if A's decrease switches before B's increase: the
slot becomes unallocated at A's switch and joins B at B's. If B switches
first, the slot is taken from A and left unallocated, and
``ALARM.switch_error`` is set.

8 Exchange model
================

8.1 Scope
---------

The exchange model (``model/murphi/resize_exchange.m``) has two channels and
four slots of one instance. One multiframe is one report from each slot in
slot order, followed by the boundary. A source process runs the sequences of
section 7 for each changed channel, with each step lasting one or two
multiframes (ADD and REMOVE longer while another channel is not ready), and
moves its own data at the boundary after it has sent NORM on all its slots.
In a run it may replace up to two reports by arbitrary values of CTRL, TPID
(including an invalid channel), BWR_IND and RP. The start maps are the five
below.

=============  =====================  =====================  ======================
Run            Active map (slots      Pending map            Change
               0 to 3)
=============  =====================  =====================  ======================
Increase       0, 1, free, free       0, 1, 0, 0             Channel 0 adds two
Decrease       0, 1, 1, 1             0, free, free, 1       Channel 1 removes two
                                                             ahead of its Cm slot
Both           0, 1, 1, free          0, free, 1, 0          Channel 0 adds one,
                                                             channel 1 removes one
Slot move      0, 1, 1, free          0, 1, 0, free          Slot 2 from channel 1
                                                             to channel 0
Two increases  0, 1, free, free       0, 1, 0, 1             Both channels add one
=============  =====================  =====================  ======================

The model checks these properties:

* ownership: after every boundary, each slot's active owner is the channel
  whose source sends data in it, unless that channel has an error;
* order: ``INC_RAMP`` is entered only after the added slots are switched, and
  removed slots leave the active map only after the ramp down;
* unexpected messages: every report that section 4 does not accept sets the
  error in that report, checked against a separate copy of the tables;
* a legal source never causes an error, except in the slot move run, in which
  an error must be raised;
* deadlock: from every state a state is reachable in which every source has
  finished and every channel is in ``IDLE``, with ``resize_done`` for every
  changed channel in legal runs.

The model leaves out several instances, the Cm values, the map checks at
commit, ``PMAP`` writes during a resize, forced switches and restarts of
alignment. It switches the whole map at once when every changed channel is
armed, which was the rule before the switch by channel, and it has not been
changed for the rule of the Barreleye-TSE specification, section 8.2. Its
"Two increases" and "Slot move" runs therefore check the earlier rule.

8.2 Results
-----------

The model explored 46,368 states and fired 394,272 rules in 6 s with no error
(``model/murphi/run_models.sh``, four threads). Each receiver change below
was checked in a copy of the model, and each was caught, which shows that the
properties can fail. The script repeats the first and the fifth, and the
others were run once outside it. The state count at which a faulty copy is
caught depends on the order in which the threads explore, in this model and
the next, so it differs from run to run.

=============================================  =====================================  ===========
Receiver change                                Property that failed                   States
=============================================  =====================================  ===========
Switch when any channel is armed               Slots removed only after ramp down     5,337
Source sends NORM of two channels apart        Legal source never raises an error     9,039
No ``pending_ready`` condition                 Unexpected ramp field flagged at once  11,985
No boundary check in ``INC_READY``             Deadlock (liveness)                    47,384
ADD accepted on a slot that is not added       Unexpected control field flagged       19
ADD accepted after NORM in one multiframe      Unexpected control field flagged       5,500
Armed at the first NORM                        Legal source never raises an error     8,084
BWR_IND accepted with RP low                   Unexpected ramp field flagged at once  198
=============================================  =====================================  ===========

9 Map-switch model
==================

9.1 Scope
---------

The map-switch model (``model/murphi/map_switch.m``) follows the read path
cycle by cycle at two slices, two slots, two lanes and two channels: the
common ``dsk_read``, the reorder buffer write four cycles later, the slot
rings, the active and pending maps in the slices and the top, the
``map_switch`` strobe, the lane windows with their resequencing entries, the
two-pass oldest-first matching of the interface specification, section 7.1,
the 5-cycle read, the in-order drain and the Cm table. It contains only the
stalls and bypasses that the specifications state. Three maps are used: the
start map, a map that moves slot 0 of slice 1 to lane 1 and slot 1 of slice 1
to lane 0, each with the channel of its new lane, and a map that frees slot 1
of slice 1. Software may commit any of them once ``MAP_STATUS.passed``
allows it, and the strobe may come at any multiframe boundary with a
committed map, with or without a read in that cycle.

The model is cut down in the ways listed below.

==========================  ===================  ===================
Quantity                    Design               Model
==========================  ===================  ===================
Slot ring depth             12 rounds            3 rounds
Multiframe                  952 rounds           4 rounds
Cm report point             Round 35 or later    Round 3
Run                         Unbounded            3 multiframes
Common read rate            Up to 1 a cycle      At most 2 in 3
==========================  ===================  ===================

The checks are these:

* ownership: every word read from a ring was written by its own round and is
  read by the lane, and tagged with the channel, that owned its slot when it
  was written;
* data: the Cm that a lane uses for a word is the Cm of the word's
  multiframe, and every word of a multiframe is written under one map;
* order: each lane drains in client order, and every word written is
  delivered once;
* no ring entry is read and written in the same cycle;
* deadlock: every run reaches the state in which all words are delivered.

The model leaves out alignment restarts, CRC errors, the resize controller
(the switch may come at any boundary), more than two slices, lanes or
channels, and the data values, Cm being a multiframe label. It swaps the
whole map at each switch. The switch by channel is checked by the model of
section 9.4.

9.2 Decisions
-------------

The model fixed the following points, which the RTL must follow.

* The scheduler reads every round before the switch round with the old map
  and the new map from the switch round on. In the design the old map is the
  lane list bank that the lanes used before the switch. A lane's window runs across the switch without a stall,
  its later places taking the new list.
* The switch round is the round of the next word that ``dsk_read`` will read
  when the strobe is asserted.
* A lane has passed when its head round is at or after the switch round. A
  lane with no word before the switch round passes as soon as that round is
  read. ``MAP_STATUS.passed`` is set when every lane has passed.
* The Cm table holds two multiframes per channel, selected by multiframe
  parity. In round 16 of multiframe m the Cm of m is copied into the entry
  of m + 1, and the report carried in m then overwrites it if its CRC-6
  holds, so a report with a CRC error leaves m + 1 with the Cm of m. Both
  writes replace the Cm of m - 1, which is safe because no lane reads m - 1
  after round 12, and the earliest report (Cm slot 0, after row 3 of
  frame 0, round 35) comes later still.

9.3 Results
-----------

The model explored 244,171 states and fired 960,213 rules in 32 s with no
error (``model/murphi/run_models.sh``, four threads). The faulty copies below
were each caught. The script repeats the first two, and the others were run
once outside it.

=============================================  ============================================  ===========
Change                                         Check that failed                             States
=============================================  ============================================  ===========
Old rounds read with the new map               Word read by a lane that did not own it       8,042
``PMAP`` committed before ``passed``           Word read by a lane that did not own it       5,854
Strobe at any round boundary                   Word written under another map than its       205
                                               multiframe
Switch round one round late                    Ring entry overwritten or not yet written     10,073
Cm chosen by the write position                Out-of-range multiframe (range check)         50,731
Request 3 cycles after ``dsk_read``            Ring entry never written                      28
Lane head stops one round early                Deadlock                                      177,654
Common read at 3 in 4 cycles                   Cm of another multiframe                      6,349
=============================================  ============================================  ===========

9.4 Switch by channel
---------------------

The channel-switch model (``model/murphi/channel_switch.m``) keeps the read
path of the map-switch model and holds the active and pending maps entry by
entry, with the switch by channel of the Barreleye-TSE specification,
sections 8.1 to 8.5. Channel A (channel 0) is carried on lane 0 and channel B
(channel 1) on lane 1. The start map gives A slot 0 of slice 0 and slot 1 of
slice 1, and B slot 1 of slice 0. The pending map passes slot 1 of slice 1
from A to B. Software commits whenever ``pending_ready`` is low, and it may
make one ``PMAP`` write in a run, to any entry but B's own slot, with the
value free, A or B. A commit is refused by the lane bound of the
specification, section 8.3, or when a channel both gains and loses slots.

At a commit that passes, each channel that gets a switch due either starts
its exchange at once or stays in ``IDLE``. A switch may be made at every
multiframe boundary once every lane has passed the previous switch. Its mask
holds any set of channels whose exchanges run (a resize switch) together
with, when ``pending_ready`` is high, the channels with a switch due that a
force takes from ``MAP_FORCE_MASK``. Software clears the bits of channels
whose exchanges run, and a force may leave every channel out. The slot thus
passes with A first, with B first, or with both in one switch. A ``PMAP``
write is refused by the rule of the Barreleye-TSE interface specification,
section 9.1, and a write that is accepted withdraws every channel that it
touches. An alignment restart may come in any cycle between a switch and
``passed``, and it returns every running exchange to ``IDLE``.

The transmitters are modelled apart from the map copies. Each channel keeps
the slots that its exchange agreed on, taken from the pending map at the
commit that gave it its switch due. The far end switches a channel at the end
of its exchange whether or not the receiver still has a switch due for it,
and at a force only when no exchange of the channel runs. At the switch the
transmitter leaves the slots that it gives up and then takes the agreed ones.
A slot that a channel outside the switch still carries in the model has been
released at the far end already, so it is taken all the same and the
conflict is noted.

The checks are these:

* ownership: a slot that the receiver holds for a channel is written for the
  owner that its transmitter uses, and every word is read by the lane, and
  tagged with the channel, that owned its slot in the round in which it was
  written;
* dropped words: a slot that the transmitter carries and the receiver holds
  unallocated waits for a join of exactly that owner in the pending map;
* refused join: a switch sets ``switch_error`` exactly when a transmitter
  took a slot from a channel outside the switch;
* order: each lane drains in client order, and every word written is
  delivered once;
* no ring entry is read and written in the same cycle;
* once every changed channel has switched without an error, the active map
  equals the committed pending map;
* deadlock: every run reaches the state in which all words are delivered, and
  there no channel without a switch due has a switch outstanding.

Cover points show that the model reaches a slot passed in one switch, a slot
left by A before B joins it, a refused join and the dropped words of its
slot, a join after the release, a switch held for a lane that has not
passed, a lane left without a slot, B waiting after A's switch has been
passed, a force that leaves a running exchange out, a force with an empty
mask, a withdrawal, and a commit refused for a channel that gains and loses
slots. A cover point that is not reached fails the run.

The model is cut down in the ways listed below, beyond those of section 9.1.

==========================  ===================  ==========================
Quantity                    Design               Model
==========================  ===================  ==========================
Multiframe                  952 rounds           2 rounds
Run                         Unbounded            3 multiframes
Channels                    32                   2, each on its own lane
``PMAP`` writes             Any number           One in a run
Exchange start              Any cycle after the  At the commit
                            commit
Alignment restarts          Any time             Between a switch and
                                                 ``passed``
==========================  ===================  ==========================

It leaves out the Cm table and the data values, which the map-switch model
covers, the channel count of the commit check, which two channels can't
exceed, the time that the commit check and the list build take, and the
messages of the resize controller. Because a decision and its switch are one
step, no channel is ever in a pending switch's mask when software writes, so
that condition of the withdrawal is not exercised. The far end's side of a
restart is not modelled: its exchange is taken as abandoned together with
the receiver's.

9.5 Decisions for the switch by channel
---------------------------------------

The channel-switch model fixed the following points.

* The slots of a channel with a switch due are those of the pending map at
  the commit that gave it the switch due. A later commit does not change
  them, which holds only because a write to any of its entries is refused
  or withdraws the channel.
* With two rounds in a multiframe, a lane can still lag a switch at the next
  boundary. The model then holds the switch to a later boundary, and the
  transmitters wait with it. In the design a multiframe is 952 rounds and the
  lanes pass within 12 rounds, so a resize switch is never held, which
  matters because a transmitter can't wait. The model does not check that
  bound.
* A restart of alignment drops every word in flight, moves every lane to the
  next multiframe start, passes every lane and frees the old bank. Rounds are
  numbered on across the restart, so the model can't show a lane that fails
  to pass because the round count started again.
* The switch error is compared with the transmitters in the cycle of the
  switch, and ``switch_error`` is cleared by a commit that passes.
* After a refused join, software leaves the pending owner of the contested
  entry as it is until the joining channel has switched again. Without this
  rule the model fails (case X6 of section 10).

9.6 Results of the switch by channel
------------------------------------

The model explored 2,417,784 states and fired 12,384,837 rules in 213 s with
no error (``make model``, four threads, on a shared machine). With the rule
of section 9.5 on the contested entry, it found no counterexample to the rule
of the Barreleye-TSE specification, section 8.2, to the force of its section
8.1, or to the status and withdrawal of its sections 8.4 and 8.5. The script
repeats each faulty copy below, and each was caught in that run.

=============================================  ============================================  ===========
Change                                         Check that failed                             States
=============================================  ============================================  ===========
First switch gives the slot to pending owner   Slot written for another owner than its       2,753
                                               transmitter
Join onto a non-switching channel's slot       Switch error differs from a refused join      352
Lane counted passed one round early            Read of a ring entry never written            22,041
``PMAP`` write with pending owner outstanding  Switch error differs from a refused join      5,592
Switch made while the old bank is held         Read of a ring entry never written            1,928
Lane without a slot never passes               Switch outstanding after every lane has       349,573
                                               passed
Outstanding status never clears                Switch outstanding after every lane has       128,544
                                               passed
Refused join leaves the entry with its holder  Slot written for another owner than its       2,310
                                               transmitter
Force ignores ``MAP_FORCE_MASK``               Switch error differs from a refused join      1,012
Channel withdrawn while its exchange runs      Switch error differs from a refused join      7,441
Contested entry rewritten after a refused      Words dropped from a slot that does not       23,681
join (case X6)                                 wait for their channel
=============================================  ============================================  ===========

Two further changes were tried once and were not caught. The first clears a
channel's bit in ``MAP_OUTSTANDING`` at its own switch instead of after
``passed`` (2,488,377 states in 235 s, no error). The held old bank already
keeps the next switch back until every lane has passed, and a rewrite of a
switched channel's pending entries changes nothing that a lane reads before
that switch. The model therefore gives no reason for the wait, which serves
software and the fabric's merge. The second drops the check that refuses a
channel that both gains and loses slots (2,531,976 states in 236 s, no
error). Such a change is harmless to the read path, and the reason for the
check lies in the G.7044 exchange, whose messages the model leaves out.

10 Counterexamples and tests
============================

Each counterexample that the models gave is listed below with what was
decided and the test that the testbench must run for it.

====  ==================================  ==================================  ==================================
Case  Counterexample                      Decision                            Test
====  ==================================  ==================================  ==================================
X1    A decrease sent REMOVE in the       The transmitter sends at least one  Decrease removing slots ahead of
      multiframe after the ramp ended.    multiframe with RP 1 and BWR_IND 0  the Cm slot, once with step 2 and
      A removed slot ahead of the Cm      before REMOVE (step 2 of the        once without, which must give
      slot gave REMOVE while the channel  decrease).                          ``resize_error`` and no switch.
      was still in ``DEC_RAMP``.
X2    Two increases in one pending map    Each channel switches at its own    Two increases in one map with NORM
      sent NORM in different              boundary with its own mask          one multiframe apart give two
      multiframes. The first armed        (Barreleye-TSE specification,       switches, each with the mask of
      channel could not be switched       section 8.1).                       one channel, two ``resize_done``
      alone.                                                                  and no error.
X3    With a switch on the first armed    A slot leaves its old channel at    Slot moved from channel 1 to
      channel, a slot moving from         that channel's switch and joins     channel 0 in one map: with the
      channel 1 to channel 0 was taken    the new one at its own switch. A    decrease of 1 switched first, no
      from channel 1 before its ramp      switch of the new channel first     error and the slot with 0 after
      down.                               takes the slot from the old one,    0's switch. With 0 switched
                                          leaves it unallocated and sets      first, ``switch_error`` and the
                                          ``switch_error``.                   slot unallocated.
X4    After a switch the pending copy     Resize messages need a switch due   After an increase, a BWR_IND of 1
      held the old map, so a stray        for the channel, which its switch   on a channel in ``IDLE`` without a
      BWR_IND of 1 looked like the start  clears and a commit sets.           new commit gives ``resize_error``.
      of a decrease.
X5    Without the boundary check, NORM    NORM on only some affected slots    NORM on one of two added slots
      on only some added slots left the   is an error at the boundary.        gives ``resize_error`` at the
      channel waiting forever.                                                boundary and no switch.
M1    At 3 reads in 4 cycles the lanes    The Cm report point must come       Full-load workload with a Cm slot
      lagged 4 rounds, and the Cm report  later than the deepest lag. The     of slot 0 and a Cm that changes in
      of multiframe 1 overwrote the Cm    design meets it by 23 rounds, and   every multiframe: every lane's
      of multiframe 0 before lane 1 had   the model holds its input to 2      data and stuff decisions match the
      drained it.                         reads in 3 cycles.                  reference model.
M2    At 3 reads in 4 cycles a lane       The window of 4 holds each entry    Full-load workload: interchange
      carrying half the words fell        for 6 cycles, so a lane takes at    throughput and peak ring lag
      behind and its ring entry was read  most 4 words in 6 cycles. Given in  against the goals (Barreleye-TSE
      and written in one cycle.           Barreleye-TSE capacity model.       capacity model).
M3    Old rounds read with the new map,   The old lane lists stay in their    Slot moved between lanes while the
      or ``PMAP`` committed before        bank until ``passed``, and a        old lane lags several rounds, with
      ``passed``, gave a word to a lane   ``PMAP`` write to an entry of a     a ``PMAP`` write to the moved
      that did not own it.                channel with a switch outstanding   channel's entry before ``passed``:
                                          is refused.                         SLVERR, and every word on its old
                                                                              lane.
X6    Channel 1 was forced first, its     Software leaves the contested       Slot moved from channel 0 to
      join was refused and the slot left  entry's pending owner as it is      channel 1, channel 1 forced first,
      unallocated while its transmitter   until the joining channel has       then ``PMAP`` of that entry
      carried it. A ``PMAP`` write then   switched again, and recovers by a   written unallocated after
      set the entry's pending owner to    new commit and a force of that      ``passed``: the write is answered
      unallocated and was accepted, so    channel. The hardware does not      OKAY, and the slot's words are
      channel 1's words were dropped      enforce this (Barreleye-TSE         dropped on every lane with no
      with nothing left to join them.     specification, section 8.5).        error flagged. A later map that
                                                                              gives the slot to channel 0
                                                                              delivers them under channel 0's
                                                                              tag from its forced switch.
====  ==================================  ==================================  ==================================
