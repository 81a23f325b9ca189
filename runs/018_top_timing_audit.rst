===============================================
Run 018: the top's functional-mode timing audit
===============================================

1 Layout
========

The top was rebuilt from a clean build folder at commit 08dc993 (``make
DESIGN=tse_top gds``, 4 threads), which built the slice first. The layout is
the one of run 014: the top's DEF and SPEF have the same MD5 sums
(``597473f5`` and ``12b79966``), and the flow's final report gives the same
setup and hold slack (+42.2 ps and +5.7 ps). The stage times are listed below.

===========  ========  ==========  ======  =======  ============  ========  ========  =====
Level        Synth     Floorplan   Place   Tree     Global route  Route     Final     GDS
===========  ========  ==========  ======  =======  ============  ========  ========  =====
tse_slice    2 s       2 s         10 s    10 s     8 s           10 s      4 s       10 s
tse_top      33 s      19 s        163 s   129 s    106 s         105 s     43 s      48 s
===========  ========  ==========  ======  =======  ============  ========  ========  =====

The slice's four views took 11 s and the top's 100 s.

2 Audit
=======

The timing audit of the top was run with the configuration's patience of 8 (``signoff run signoff/tse_top.toml --only
clocks,sdc,constrained,exceptions -j 2 --out build/signoff/audit``), while
the machine also carried other engineers' runs and this branch's CI runs
(load 10 to 25 on 15 cores). Its steps are listed below.

=========================================================  ========  ===========
Step                                                       Started   Took
=========================================================  ========  ===========
Layout export and extraction                               12:53     4 min
Six timing sessions (``func`` and ``shift``, SS, TT, FF)   12:57     42 min
``func`` audit: constraints, clock pairs, 1,122 outputs    13:39     19 min
``func`` audit: inputs before the exceptions               13:58     95 min
``func`` audit: outputs and inputs after the exceptions    15:33     stopped
=========================================================  ========  ===========

In a separate OpenROAD session on the same layout, reading the constraints,
whose mean-arrival helper runs once for each clock, took about 2.5 minutes,
and one full search under a minute. The ``func`` audit session read the constraints by 13:50, traced the four clock
pairs by 13:53 and the 1,122 outputs by 13:58, and then traced the inputs one
at a time, at 3.5 to 7 s each and 5.1 s on average. A few lines of its
findings file show the pace, one input port after the other::

    before-port  line0_data[119]  input  clocked  clk_core  clk_core
    before-hold  line0_data[11]   input  clocked  clk_core  clk_core
    before-port  line0_data[11]   input  clocked  clk_core  clk_core

3 Cause
=======

The audit traces every port of the level with a search of its own, once
before the exceptions are applied and once after, to find what each one
times. An early run groups the bits of a bus that the constraints name alike
and traces each group once, but a whole run traces every bit alone. The
early run of CI on the top's synthesized netlist traced 41 groups for the
1,125 inputs and its ``func`` audit took 5 minutes. The whole run has no
group, so it makes two searches for each of the 1,123 data inputs. An output
is traced toward its own endpoint, which takes under 10 ms, but a search from
an input visits every endpoint of the top. Stack samples of the session,
taken once a minute, were all inside the timer's path-end collection over
all endpoints (``PathGroups::makeGroupPathEnds``), 17 of 17 from 13:58 on.

The same searches were timed in a separate OpenROAD session on the exported
layout (without parasitics), as a mean over ten line inputs. The
constraints were read as committed, with the exceptions held back and then
applied, as the audit does.

==========================================  ==============  ==============
Constraints                                 Before, each    After, each
==========================================  ==============  ==============
``func``, as committed                      1.51 s          1.73 s
``func``, budgets without reference pin     1.59 s          2.08 s
``shift``, as committed                     1.88 s          1.89 s
==========================================  ==============  ==============

The cost of a search does not follow the constraints. It is the same with and
without the budgets' reference pins and in both modes. The exceptions add
little, since each is written once for its whole port list (five calls in
``func``), and their own searches took 0.01 to 22 s. The mean-arrival helper
runs twice in each session. At 1.5 to 1.9 s a search, the 2,246 searches of
the ``func`` inputs alone take 56 to 71 minutes. In the audit itself, with
the parasitics read, a search took 4.3 s once the machine was quiet after
15:00, which makes 2 hours 41 minutes. The cause therefore lies in
the sign-off command's way of tracing ports in a whole run, and no change of
the constraints removes it without removing port budgets or bounds, which the
specification requires.

The run 014 record gives about 15 minutes for the ``shift`` audit. The
searches above do not explain that figure, because ``shift`` traces the same
inputs at the same cost.

4 Result
========

The times of the functional-mode audit are listed below.

=======  ========  ========  ============================================
Run      Commit    Patience  Result
=======  ========  ========  ============================================
014      fa3867f   1         Not finished after 60 minutes
018      08dc993   8         Not finished after 2 h 58 min (stopped)
=======  ========  ========  ============================================

When it was stopped at 15:51, the ``func`` session had traced 86 of the 1,123 inputs
a second time. At the first pass's pace it would have ended near 17:05, about
3.5 hours into its own run, and the ``shift`` session would only then have
started. The four checks stay on the pending list with a ``tool:`` reason. Flat timing
of the whole block (``make DESIGN=tse_top check-flat``) stands in for the
clock figures, and CI's early run judges the constraints, exceptions and
endpoints on the synthesized netlist at every landing.

5 Not done
==========

The constraints were not changed, so ``--only slack`` was not run again. The
audit's ``shift`` session never started, so its time in a whole run was not
measured again. The audit shared the machine with other runs until about
15:00, which made most of its first pass slower than an unloaded run.
