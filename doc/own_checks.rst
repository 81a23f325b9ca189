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
``check-scan``             Placed netlist of         Every chain returns at least 256 pattern
                           ``DESIGN``                bits after exactly its recorded length
``check-xprop``            RTL and synthesized       No watched output is X or Z from the
                           netlist of both levels    eighth ``clk_core`` edge onward
``check-netlist-latency``  Synthesized top with the  Both runs pass, read round trip at most
                           slices' netlists          8 cycles, deskew range at least 250 ns,
                                                     every slice port read in 3 cycles
=========================  ========================  ==========================================

Gate netlists run from X with no delays. The kit ships behavioural models of
its RVT cells only, so ``flow/check_sim.py models`` writes, in the run folder,
a shell for every LVT and SLVT cell that a netlist uses around its RVT twin.
The SRAM macros use the project's own model ``sim/fakeregfile_128x64.sv``.

2 Running
=========

The variables below select the level, the output folder and the fault.

===============  =========================  ================================================
Variable         Default                    Meaning
===============  =========================  ================================================
``DESIGN``       ``tse_slice``              Level of ``check-scan``
``CHECK_DIR``    ``build/DESIGN/checks``    Folder of the logs, file lists and cell shells
``PLANT_FAULT``  ``0``                      With 1, each check runs on a copy holding the
                                            fault of section 6 and must fail
===============  =========================  ================================================

``check-scan`` reads the placed netlist and chain record as they stand and
fails when one is missing. The other two synthesize a level only when its
netlist is missing. ``check-netlist-latency`` copies both netlists into its
folder and records their MD5 sums before it starts.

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
are simulated from the slice's placed netlist.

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
``+test=skew_sweep``) are simulated on the synthesized netlist of ``tse_top``
with the slice's synthesized netlist in all eight slices. The read round trip
is the bench figure ``read_latency_cycles``, which the bench reads from
``READ_LATENCY_MAX``. The deskew range is the bench figure
``deskew_range_ns``. Both limits are read from the top's sign-off limits.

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
``check-scan``             Flop 300 of chain 2 takes its scan input     Slice: chain 2 mismatched on 138 of
                           from flop 298, so flop 299 drops out         258 bits. Top: 2,692 of 5,402. Exit 2
``check-xprop``            The reset of the slice's ``rd_valid``        ``rd_valid`` X from edge 8, 26
                           register is removed                          samples. Exit 2
``check-netlist-latency``  Slice 3's ``rd_req`` and ``rd_addr`` pass    ``read_latency_cycles`` 6, both runs
                           through one more register in the top         end ``BENCH FAIL``, the skew sweep at
                                                                        the watchdog. Exit 2
=========================  ===========================================  =======================================

The verdict on the figures was also run on ``tests/cases/latency_figures_bad.txt``,
which holds figures beyond every limit, and failed on each of them::

    python3 flow/check_sim.py figures tests/cases/latency_figures_bad.txt

7 Results
=========

The results below come from one pass of the three targets on the netlists of
the current flow, with the top-level testbench of commit ec9cae7. The
synthesized netlists had MD5 sums ``cfcfa431`` (top) and ``d4ed7dc0`` (slice),
and the placed netlists ``dcaa6f6d`` (top) and ``2a0124ce`` (slice).

======================================  =========================  =========  ===============
Result                                  Run                        Value      Limit
======================================  =========================  =========  ===============
Slice chain lengths                     ``check-scan``             554, 555,  as recorded
                                                                   554, 555
Top chain lengths                       ``check-scan``             4,174 to   as recorded
                                                                   9,330
Chains shifted without mismatch         ``check-scan``             4 and 8    every chain
Watched outputs unknown                 ``check-xprop``            0          0
``read_latency_cycles``                 Workload and skew sweep    5          8 max
``deskew_range_ns``                     Skew sweep                 262        250 min
Slice port read (probe)                 Workload and skew sweep    3          3
``interchange_words_per_kcycle``        Workload                   6,551      none here
``delivery_latency_cycles``             Workload and skew sweep    13         none
======================================  =========================  =========  ===============

The four reset runs take 1 to 4 s each. The scan shift takes under 1 s on the
slice and about 8 s on the top. Each netlist latency run takes 20 to 40 s, and
the target under 90 s in all, at 4 simulator threads.

8 Limits
========

The cases below are not covered, or only in part:

* Every netlist simulation has zero delay, so timing is not exercised.
* The scan check shifts only. Capture and the clock gates' test enable in
  capture are not simulated.
* The scan check was run on the placed netlists, before the clock tree and
  routing. It must be run again on the final netlists.
* The latency runs use the synthesized netlists, not the placed ones.
* ``read_latency_cycles`` is counted by the design's own tag pipeline. The probe
  confirms only the slice's 3 cycles, not the two top registers after the slice.
  The planted fault shows this, since the probe still read 3 cycles there.
* The four-state check drives idle inputs only, and in RTL an ``if`` on an X
  condition can hide an unknown that the netlist would show.
* In the RTL and the synthesized netlists ``scan_out`` is tied low, so its
  check there is trivial.
* The cycle counts rest on the project's SRAM model, a registered read written
  from the macro's Liberty pins, not on the macro's own timing.
