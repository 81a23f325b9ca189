=================================================
Barreleye-TSE scan, reset and latency simulations
=================================================

1 Checks
========

Three simulations cover results that sign-off does not measure: the scan
chains shift end to end, the control outputs are known after reset, and the
read round trip and deskew range hold in netlist simulation. Each runs in the
four-state simulator and is a make target in ``flow/checks.mk``. The simulator
call, with its options and time limit, is in ``tools/sim_run.sh``, which passes
only on exit status 0 and the run's pass line.

The checks are listed below.

=========================  ========================  ==========================================
Target                     Design                    Passes when
=========================  ========================  ==========================================
``check-scan``             Final netlist of          Every chain returns at least 256 pattern
                           ``DESIGN``                bits after exactly its recorded length
``check-xprop``            RTL and final netlist     No watched output is X or Z from the
                           of both levels            eighth ``clk_core`` edge onward
``check-netlist-latency``  Routed top with the       Both runs pass, read round trip at most
                           slices' routed netlists   8 cycles, deskew range at least 250 ns
                                                     and at least the derived 262 ns, every
                                                     slice port read in 3 cycles
=========================  ========================  ==========================================

Gate netlists run from X with no delays. The kit ships behavioural models of
its RVT cells only, so ``flow/check_sim.py models`` writes, in the run folder,
a shell for every LVT and SLVT cell that a netlist uses around its RVT twin.
The SRAM macros use the project's own model ``sim/fakeregfile_128x64.sv``.

1.1 Files read
--------------

Hold buffers are added at the clock tree and routing stages, many of them on
scan paths, and the top's clock tree is built of SLVT cells. Every own check
that ``make signoff`` runs therefore reads the delivered netlist or layout
(``6_final``) of each level, as listed below. An earlier stage is read only
where the table says so.

=========================  ===================================  ==============================
Check in ``make signoff``  Reads                                Earlier stage, and when
=========================  ===================================  ==============================
``check-scan``             ``6_final.v`` of ``DESIGN``, and at  None
                           the top the slice's ``6_final.v``
                           in all eight slices
``check-xprop``            RTL and ``6_final.v`` of both        ``1_synth.v`` with
                           levels                               ``XPROP_STAGE=1_synth``, for
                                                                work before routing
``check-netlist-latency``  ``6_final.v`` of both levels         ``1_synth.v`` with
                                                                ``LATENCY_STAGE=1_synth``
``check-flat``             ``6_final.v`` and ``6_final.spef``   None
                           of both levels
``check-targets``          With ``TARGETS_STAGE=6_final``,      ``3_place.def`` for the
                           ``6_final.def`` for the threshold    outline, utilization, SRAMs,
                           mix, the cell count, the             slices, channels, keep-outs,
                           utilization figure, the chains and   pin edges and layers, and
                           the floorplan that it must keep      alone in CI
=========================  ===================================  ==============================

The floorplan items stay on the placed DEF because placement fixes them, and
the final layout must keep the placed die, rows, fixed cells and pins
exactly. The utilization target of the specification (54% at 1:2) sizes the
core at placement, so its window is judged on the placed DEF, and the final
utilization, with the hold buffers and the clock tree, is reported without a
limit. Routed wires above the top layer are judged by sign-off. CI runs
``check-targets`` on the placed slice alone, since it routes nothing, and
runs none of the simulations.

The read-back of the hand-off views (``make DESIGN=tse_slice views-check`` and
``make DESIGN=tse_top views-check``) is given in Barreleye-TSE integration
notes, section 8.1, and failed on its bad case, the slice abstract
``tests/cases/views_check_bad_slice.lef`` (0.27 um taller, one signal pin)
given as ``VIEWS_LEF``, in the GDS, Liberty and netlist rows.

2 Running
=========

The variables below select the level, the output folder and the fault.

=================  =========================  ================================================
Variable           Default                    Meaning
=================  =========================  ================================================
``DESIGN``         ``tse_slice``              Level of ``check-scan``
``CHECK_DIR``      ``build/DESIGN/checks``    Folder of the logs, file lists and cell shells
``PLANT_FAULT``    ``0``                      With 1, each check runs on a copy holding the
                                              fault of section 6 and must fail
``XPROP_STAGE``    ``6_final``                Netlists of ``check-xprop``, the routed ones
                                              or ``1_synth``
``LATENCY_STAGE``  ``6_final``                Netlists of ``check-netlist-latency``, the
                                              routed ones or ``1_synth``
=================  =========================  ================================================

``check-scan`` reads the final netlist and the chain record of each level as
they stand, and ``check-xprop`` the netlists of both levels at
``XPROP_STAGE``. Both fail when a file is missing, build nothing, and record
the MD5 sums of their netlists in ``netlists.md5`` of their folder.
``check-netlist-latency`` reads the netlists of both levels at
``LATENCY_STAGE`` as they stand, fails when one is missing, and copies both
into its folder and records their MD5 sums before it starts.

3 Scan shift
============

Both clocks run at 10 ns with their rising edges together. ``scan_en`` and
``test_mode`` are high, the resets are inactive and every other input is low.
A separate pseudo-random pattern enters each chain, and the bit driven before
edge k must appear at ``scan_out`` after edge k + L, where L is the chain's
length in the chain record. Every scan flop has only QN, so the expected bit
is inverted when L is odd. At least 256 bits are compared on every chain, and
an X counts as a mismatch. A chain one flop longer or shorter than its record
mismatches on about half of the bits.

At the top each chain runs from ``scan_in[n]`` through the four chains of slice
n, in order, and then through the top's own flops of chain n. Its expected
length is the sum of the four slice chains and the top chain, and the slices
are simulated from the slice's final netlist. The hold buffers on the scan
paths add no flop, so the recorded lengths, which the scan stitch writes at
placement, hold for the final netlist.

4 Four-state reset
==================

The sequence below runs with ``clk_core`` at 1 ns and ``clk_cfg`` at 2 ns. The
line inputs are idle, the AXI4-Lite valid inputs are low and its ready inputs
high, and ``scan_en`` and ``test_mode`` are low.

=====  ===========================================================  ==========
Step   Action                                                       Cycles
=====  ===========================================================  ==========
1      Both resets asserted from the start, every register at X     32
2      Both released                                                1,500
3      ``rst_core_n`` alone, then released                          32 + 500
4      ``rst_cfg_n`` alone, then released                           32 + 500
5      Slice only: ``slice_enable`` low, then high again            500 + 500
=====  ===========================================================  ==========

The outputs are sampled a quarter period after every ``clk_core`` edge from
the eighth edge to the end. The watched outputs are listed below.

=========  ============================================================================
Level      Outputs
=========  ============================================================================
Top        ``laneN_valid``, ``laneN_channel``, ``s_axi_awready``, ``s_axi_wready``,
           ``s_axi_arready``, ``s_axi_bvalid``, ``s_axi_rvalid``, ``cfg_irq``,
           ``scan_out``
Slice      ``dsk_mf_start``, ``dsk_in_frame``, ``dsk_mf_lock``, ``dsk_avail``,
           ``dsk_overrun``, ``rd_valid``, ``oh_valid``, ``cfg_rvalid``
=========  ============================================================================

The design's own assertions are held off until the eighth edge. Before the
reset reaches a register its ``disable iff`` condition is itself X, so the
assertions fail on the unknown start state alone.

5 Netlist latency
=================

The top-level testbench's workload and skew sweep runs (``+test=workload`` and
``+test=skew_sweep``) are simulated on the routed netlist of ``tse_top`` with
the slice's routed netlist in all eight slices, fill and tap cells included as
empty cells. The read round trip is the bench figure ``read_latency_cycles``,
which the bench reads from ``READ_LATENCY_MAX``. The deskew range is the bench
figure ``deskew_range_ns``. Both limits are read from the top's sign-off
limits. The deskew range must also reach the 262 ns that the Barreleye-TSE
interface specification, section 6.1, derives for the 256-word depth, because
the rebanking keeps the depth and the status loop. The sweep tries 250 and
262 ns, so a range that passes both equals the derived figure.

A probe module ``tb/read_probe.sv`` is bound into every slice and times each
``rd_req`` to its ``rd_valid`` at the slice's ports, as a measurement made
outside the design. The Barreleye-TSE interface specification, section 10.1,
fixes that time at 3 cycles. A request that gets no word within 8 cycles is counted as
lost, which is expected only at a flush that disables the slice.

6 Planted faults
================

Each check was run once with ``PLANT_FAULT=1`` and failed, as listed below.

=========================  ===========================================  =======================================
Check                      Fault, in a copy                             Result
=========================  ===========================================  =======================================
``check-scan``             Flop 300 of chain 2 takes its scan input     Final netlists, slice: chain 2
                           from flop 298, so flop 299 drops out         mismatched on 138 of 258 bits. Top:
                                                                        138 of 257. Exit 2
``check-xprop``            The reset of the slice's ``rd_valid``        Slice RTL: ``rd_valid`` X from edge 8,
                           register is removed from its RTL             26 samples. Exit 2
``check-netlist-latency``  Slice 3's ``rd_req`` and ``rd_addr`` pass    ``read_latency_cycles`` 6, both runs
                           through one more register in the top         end ``BENCH FAIL``, the skew sweep at
                                                                        the watchdog. Exit 2
=========================  ===========================================  =======================================

The four-state fault is planted in the RTL alone, and the target stops at the
first run that fails, so no netlist run has been seen to fail on it.

The latency fault was planted again once the check read the routed netlists
(commit e3956e2). The workload run ended ``BENCH FAIL`` with 55 errors and
``read_latency_cycles`` 6, the skew sweep ``BENCH FAIL`` with 38 errors and
``deskew_range_ns`` 0, and the target ended ``LATENCY FAIL``.

The verdict on the figures was also run on ``tests/cases/latency_figures_bad.txt``,
which holds figures beyond every limit, and failed on each of them, and on
``tests/cases/latency_figures_short_range.txt``, whose deskew range meets the
250 ns limit but not the derived 262 ns, and failed on that alone::

    python3 flow/check_sim.py figures tests/cases/latency_figures_bad.txt
    python3 flow/check_sim.py figures tests/cases/latency_figures_short_range.txt

7 Results
=========

The results below come from the own checks of ``make signoff`` in run 026,
on the final netlists built from the sources of commit 2152803, with MD5
sums ``aa90889a`` (top) and ``0a77e051`` (slice). The netlist latency check
copied and summed both netlists before its runs.

======================================  =========================  ===========  ===============
Result                                  Run                        Value        Limit
======================================  =========================  ===========  ===============
Slice chain lengths                     ``check-scan``             562, 563,    as recorded
                                                                   562, 563
Top chain lengths                       ``check-scan``             6,906 and    as recorded
                                                                   6,907
Chains shifted without mismatch         ``check-scan``             4 and 8      every chain
Watched outputs unknown, RTL and        ``check-xprop``            0 of 8 and   0
final netlist of the slice                                         0 of 8
Watched outputs unknown, RTL and        ``check-xprop``            0 of 62 and  0
final netlist of the top                                           0 of 62
``read_latency_cycles``                 Workload and skew sweep    5            8 max
``deskew_range_ns``                     Skew sweep                 262          250 min, 262
                                                                                derived
Slice port read (probe)                 Workload and skew sweep    3            3
``interchange_words_per_kcycle``        Workload                   6,550.7      none here
``delivery_latency_cycles``             Workload and skew sweep    13           none
``reorder_peak_lag_rounds``             Workload and skew sweep    1            none here
======================================  =========================  ===========  ===============

Each run of the top's netlist holds the AND gate with ``test_mode`` that the
scan stitch puts before every ``scan_out``, so the port reads low in
functional mode. The four-state runs sample from edge 8 to edge 3,595 at the
slice and to edge 2,595 at the top.

8 Limits
========

The cases below are not covered, or only in part:

* Every netlist simulation has zero delay, so timing is not exercised.
* The scan check shifts only. Capture and the clock gates' test enable in
  capture are not simulated.
* The skew sweep tries 250 and 262 ns alone, so no point beyond the derived
  range shows where the buffer overruns.
* ``read_latency_cycles`` is counted by the design's own tag pipeline. The probe
  confirms only the slice's 3 cycles, not the two top registers after the slice.
  The planted fault shows this, since the probe still read 3 cycles there.
* The four-state check drives idle inputs only, and in RTL an ``if`` on an X
  condition can hide an unknown that the netlist would show.
* In the RTL and the synthesized netlists ``scan_out`` is tied low, and in the
  final netlists it is gated by ``test_mode``, so the four-state check never
  sees the last flop of a chain at the port.
* The cycle counts rest on the project's SRAM model, a registered read written
  from the macro's Liberty pins, not on the macro's own timing.

9 Flat timing
=============

Sign-off times the top with each slice as its timing view. A path inside a
slice is therefore not timed together with the real clock arrival at the
slice's registers, and the top's clock figures count only its own registers.
``check-flat`` in ``flow/flat.mk`` times the whole block flat. It reads the
final netlists of the level and of the slice, links the level from Liberty
alone, and reads the level's SPEF and then the slice's SPEF once for each slice
instance, by its instance path. The level's own constraints are read in the
``func`` mode behind the built tree, clocks are propagated, and the SRAMs take
the 10% derate of the slice's constraints. Each corner runs in its own session
of the layout tool, and ``flow/check_flat.py`` gives the verdict on the two
reports.

9.1 Corners and figures
-----------------------

The two sessions are listed below. Uncertainty and the 5% derates on cells and
nets come from the level's constraints.

========  ==================  ==================  ============================
Session   Liberty             Uncertainty         Judged
========  ==================  ==================  ============================
slow      SS, 0.63 V, 100 C   30 ps setup, 8 ps   Setup and hold slack, clock
                              hold                insertion and skew
fast      FF, 0.77 V, 0 C     30 ps setup, 8 ps   Setup and hold slack, clock
                              hold                insertion and skew
========  ==================  ==================  ============================

Every register clock pin and every clock pin of an SRAM, write clock included,
is a clock sink. The insertion of a clock is its latest late arrival at any
sink, derates included. The skew is the spread of the sinks' arrivals, each
taken midway between its early and late value, so that the derates are left
out of it. The SRAM clock pins count in the skew, and the report also gives
the spread of the flops alone.

The limits are the specification's clock targets, as listed below.

========================  ==========  ==========================
Figure                    Limit       Sinks
========================  ==========  ==========================
``clk_core`` insertion    595 ps      Every sink of both levels
``clk_cfg`` insertion     714 ps      Every sink of both levels
Skew of each clock        100 ps      Every sink of both levels
========================  ==========  ==========================

The verdict fails on any of the following, at either corner:

* a setup or hold slack below zero, clock gating checks included
* an insertion or a skew over its limit
* a SPEF that is missing, a driver with loads that has no parasitics, or a net
  that is only partly annotated
* a register clock pin that no clock reaches
* a missing report, a missing section in one, or a line that it can't read.

A driver whose net reaches no other pin or port has no entry in the SPEF and is
counted apart as floating. The slice has 16 of them, unused full-adder carries
and a tie cell.

9.2 Running
-----------

``make DESIGN=tse_top check-flat`` times the top with its eight slices, and
``make DESIGN=tse_slice check-flat`` times the slice alone. The netlists and
SPEFs are read as they stand, and nothing is rebuilt. The reports, logs and
the twenty worst paths of each side go to ``FLAT_DIR``, which is
``build/DESIGN/flat`` unless it is given. With ``PLANT_FAULT=1`` the level's
SPEF is replaced by a file that does not exist.

9.3 Results
-----------

The slice timed alone must repeat its own sign-off timing, since the two runs
read the same layout (the DEF of both has MD5 sum ``5c559759``). The
comparison below is from one ``make DESIGN=tse_slice check-flat`` and the
slice's sign-off timing report.

=================================  ==============  ==============  ==========
Figure                             Sign-off        Flat, alone     Endpoint
=================================  ==============  ==============  ==========
Setup, SS, worst register or gate  202.4 ps        202.2 ps        ``clockgate$_327/ENA``
Setup, SS, ``dsk_in_frame``        209.5 ps        188.7 ps        Output port
Hold, FF                           7.0 ps          7.4 ps          ``u_reorder.request_address[4]``
Hold, SS                           13.3 ps         14.5 ps         Sign-off as at FF, flat ``u_regs.write_data[0]``
Setup, FF                          276.2 ps        275.6 ps        ``clockgate$_327/ENA``
=================================  ==============  ==============  ==========

The clock figures of that run are below.

=======  ============  ==========  =============  ===========
Corner   Sinks         Insertion   Skew, all      Skew, flops
=======  ============  ==========  =============  ===========
slow     2,234 (16     215.8 ps    31.8 ps        23.7 ps
         SRAM pins)
fast     2,234         131.5 ps    21.8 ps        17.2 ps
=======  ============  ==========  =============  ===========

The latest sink is the read clock of ``u_deskew.u_ram_b0_hi``. Each session
took 1 to 2 s.

The top was first timed flat on its layout of commit 77ad674, whose clock tree
was built of LVT buffers. Setup and hold were met, but the clock figures were
not, and the check failed on the three lines below.

::

    FAIL slow: clk_core insertion 700.08 ps at u_read_path.g_lane[0].u_lane_resequencer.channel[15]$_DFFE_PP_/CLK, limit 595
    FAIL slow: clk_core skew 161.08 ps from u_slice4/u_reorder.u_ram_b1_hi.u_macro/wclk to u_read_path.g_lane[0].u_lane_resequencer.channel[15]$_DFFE_PP_/CLK, limit 100
    FAIL fast: clk_core skew 126.96 ps from u_slice4/u_regs.pending_map[8][5]$_SDFFE_PP0P_/CLK to u_read_path.g_lane[0].u_lane_resequencer.channel[15]$_DFFE_PP_/CLK, limit 100

The tree was then rebuilt of SLVT buffers, and the check passed. Its
figures on the layout of run 026 (commit 2152803, top DEF ``a59fc8e3``, SPEF
``18a4b089``) are below, with 55,267 ``clk_core`` sinks, 128 of them SRAM
clock pins, and 114 ``clk_cfg`` sinks.

=======  ============  =============  ==========  ========================  ===========
Corner   Setup slack   Hold slack     Clock       Arrival, earliest to      Skew, all
                                                  insertion                 (flops)
=======  ============  =============  ==========  ========================  ===========
slow     +24.9 ps      +20.0 ps       clk_core    310.2 to 459.1 ps         95.3 ps
                                                                            (70.4 ps)
slow                                  clk_cfg     357.6 to 410.3 ps         5.0 ps
fast     +269.9 ps     +6.0 ps        clk_core    201.1 to 315.0 ps         79.6 ps
                                                                            (69.7 ps)
fast                                  clk_cfg     231.4 to 265.5 ps         4.7 ps
=======  ============  =============  ==========  ========================  ===========

The slow corner's ``clk_core`` skew of 95.3 ps lies 4.7 ps under the limit.
Each session of the top took about 9 s.

9.4 Planted faults
------------------

The check was run once on each bad input below and failed.

==============================================  ==========================================
Bad input                                       Result
==============================================  ==========================================
``PLANT_FAULT=1`` on the slice                  SPEF missing and 10,753 drivers without
                                                parasitics at both corners, hold at FF
                                                -6.1 ps. Exit 2
``FLAT_SKEW=20`` and a ``clk_core`` insertion   Insertion 215.8 ps over 200 at SS, skew
limit of 200 ps on the slice                    31.8 and 21.8 ps over 20. Exit 2
A netlist that does not exist                   Both sessions stop, each report lacks
                                                every section after ``corner``. Exit 2
``tests/cases/flat_bad.rpt``                    Each of its nine faults is reported,
                                                and the fast report is missing. Exit 1
==============================================  ==========================================

The case file is judged by the verdict alone::

    python3 flow/check_flat.py --skew 100 --insertion clk_core=595 \
        --insertion clk_cfg=714 tests/cases/flat_bad.rpt

9.5 Limits
----------

The cases below are not covered, or only in part:

* The ``shift`` mode is not timed flat.
* The SPEFs are the flow's own extraction, not sign-off's, which sets its own
  via resistance. Slack can differ by a few ps for that reason.
* The port budgets count from a register near the mean clock arrival, which
  the constraints choose in the session. The layout tool and sign-off's timer
  choose different registers (``u_reorder.rd_data[101]`` and
  ``u_regs.msi[4][8]`` in the slice), which moved the slice's worst output path
  from 209.5 to 188.7 ps. At the top the choice is made among all registers
  of the block, slices included, so the top's port paths are judged against
  another reference than in its own sign-off.
* The SRAMs are not marked as macros when the design is linked from Liberty
  alone, so the constraints' mean arrival includes their read clocks.
* The slice's timing view is not compared with its flat timing.
