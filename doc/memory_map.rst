========================
Barreleye-TSE memory map
========================

1 Arrays
========

Each slice holds two buffers of 256 words of 128 bits, the deskew buffer and
the reorder buffer. Each buffer is a 2 x 2 array of ``fakeregfile_128x64``
macros, four per buffer and eight per slice. The macro holds 128 words of 64
bits and has a separate read port (``rclk``, ``ren_in``, ``raddr_in[6:0]``,
``rdata_out[63:0]``) and write port (``wclk``, ``wen_in``, ``waddr_in[6:0]``,
``wdata_in[63:0]``, ``wmask_in[63:0]``). It measures 8.36 x 33.6 um, with its
signal pins on M4 along its west edge.

The macros of both buffers are listed below. Instance names are given within
the slice, so the full name of the first is ``u_slice0/u_deskew/u_ram_b0_lo``
in slice 0. Each name is an SRAM wrapper, and the macro is the only cell
inside it.

==========================  ====  =============  ========  ==========================
Instance                    Bank  Addresses      Bits      Place, west to east
==========================  ====  =============  ========  ==========================
``u_deskew/u_ram_b0_lo``    0     0 to 127       63:0      North row, first (MY)
``u_deskew/u_ram_b0_hi``    0     0 to 127       127:64    North row, third (MY)
``u_deskew/u_ram_b1_lo``    1     128 to 255     63:0      North row, second
``u_deskew/u_ram_b1_hi``    1     128 to 255     127:64    North row, fourth
``u_reorder/u_ram_b0_lo``   0     0 to 127       63:0      South row, first (MY)
``u_reorder/u_ram_b0_hi``   0     0 to 127       127:64    South row, third (MY)
``u_reorder/u_ram_b1_lo``   1     128 to 255     63:0      South row, second
``u_reorder/u_ram_b1_hi``   1     128 to 255     127:64    South row, fourth
==========================  ====  =============  ========  ==========================

The deskew macros stand in one row along the north edge of the slice and the
reorder macros in one row along the south edge. The two macros of each half
face each other across a channel, the bank 0 macro mirrored, so that both
banks of a half share its write data and read select. The positions are given
in Barreleye-TSE top floorplan, section 10.2.

2 Address and data bits
=======================

A buffer address A[7:0] and a word D[127:0] are split over the macros as
below. Both macros of a bank are always read together and written together.

=============  ================================================================
Bits           Use
=============  ================================================================
A[7]           Bank: 0 selects ``u_ram_b0_*``, 1 selects ``u_ram_b1_*``
A[6:0]         Word within the macro, on ``raddr_in`` or ``waddr_in``
D[63:0]        Held in ``u_ram_b*_lo``
D[127:64]      Held in ``u_ram_b*_hi``
=============  ================================================================

3 Deskew buffer
===============

The deskew buffer is a ring over all 256 addresses. The write pointer
advances by one with each aligned word written and wraps from 255 to 0, so
the bank changes every 128 words. The read pointer advances on each ``dsk_read``, and
``dsk_align`` moves it to the recorded address of the last multiframe start. At
most 255 words are unread. A word that arrives when 255 are unread is not
written, and ``dsk_overrun`` reports it. ``dsk_flush`` stops reading and
clears the count of unread words, and the stored words stay as they are until
they are written again.

4 Reorder buffer
================

The reorder buffer holds one ring of 12 words for each of the 20 tributary
slots. The word of round r, slot s is at address ``12 * s + (r mod 12)``. The
slots fall into the banks as below.

=============  ==========  ====================================================
Slots          Addresses   Macro words
=============  ==========  ====================================================
0 to 9         0 to 119    Bank 0, words 0 to 119
10             120 to 131  Bank 0, words 120 to 127 (rounds 0 to 7 mod 12),
                           and bank 1, words 0 to 3 (rounds 8 to 11 mod 12)
11 to 19       132 to 239  Bank 1, words 4 to 111
Unused         240 to 255  Bank 1, words 112 to 127
=============  ==========  ====================================================

Slot 10 is split over both banks. This costs nothing, because each macro has
its own read and write ports and one read and one write reach the buffer in a
cycle at most. The 16 unused words are never written and never requested, and
their contents after power-up reach no output.

5 Software view
===============

No AXI4-Lite address reaches a word of either buffer. The buffers can't be
read or written by software, have no test access of their own, and are not on
the scan chains, so their contents after power-up are unknown and stay
unseen until the design writes them. Software sees the buffers only through
the status registers below, which are specified in the Barreleye-TSE
interface specification, section 9.

==========================  ==============================  ===================================
Register                    Byte address                    Buffer figure
==========================  ==============================  ===================================
``SL_DSK_PEAK`` of slice i  0x4000 + 0x400 * i + 0x010      Largest deskew fill, words
``RING_OVERRUNS``           0x001C                          Count of slot ring overruns
``RING_LAG_MAX``            0x002C                          Largest write-to-read lag, rounds
``READ_LATENCY_MAX``        0x0024                          Longest read round trip, cycles
==========================  ==============================  ===================================

6 Macro connections
===================

The pins of each macro are connected as below. Enables are active high.

===================  ==========================================================
Pin                  Connection
===================  ==========================================================
``rclk``, ``wclk``   ``clk_core`` after the slice's root clock gate
``ren_in``           Read request, when A[7] of the read selects this bank
``raddr_in[6:0]``    A[6:0] of the read
``rdata_out[63:0]``  Bank select, then the slice's output register
``wen_in``           Write request, when A[7] of the write selects this bank
``waddr_in[6:0]``    A[6:0] of the write
``wdata_in[63:0]``   The half of the word that the macro holds
``wmask_in[63:0]``   All ones, because each write is a whole word
===================  ==========================================================

7 Read and write timing
=======================

7.1 Read
--------

The read is registered at the macro's address, as in the withdrawn 256 x 128
shape. The bank select lies between the macro outputs and the slice's output
register, so the array adds no cycle. The cycles of a read from the reorder
buffer are below, counted from the cycle in which the top drives ``rd_req``.

=====  ========================================================================
Cycle  Action
=====  ========================================================================
0      The top drives ``rd_req`` and ``rd_addr``
1      The slice's request register drives ``ren_in`` and ``raddr_in`` of the
       bank that A[7] selects, and the macro takes the address at the end of
       the cycle. A[7] passes into the bank select register at the same edge
2      Both macros of the bank drive ``rdata_out``, the bank select register
       picks the bank, and the word reaches the slice's output register
3      ``rd_data`` and ``rd_valid`` are driven at the slice's port
=====  ========================================================================

A read of the deskew buffer follows the same steps from ``dsk_read``, with the
read pointer in place of ``rd_addr``. The deskewed word is registered in
cycle 3, and the reorder buffer write of section 7.2 follows in cycle 4.

7.2 Write
---------

A write presents ``wen_in``, ``waddr_in`` and ``wdata_in`` during one cycle,
and the word is stored at the clock edge that ends it. A read whose address
the macro takes at a later edge returns the new word. The reorder buffer write
of a word read from the deskew buffer in cycle 0 is stored at the edge that
ends cycle 4, and the word may be requested from cycle 4. Its read address
then reaches the macro at the end of cycle 5 at the earliest, one edge after
the write.

7.3 Collisions
--------------

The design never reads a word in the cycle in which it is written, so the
result of such a collision is not specified. In the deskew buffer the read
starts only when at least ``DSK_AVAIL_MIN`` unread words are seen, and a word
that arrives when 255 are unread is dropped as an overrun, so no write reaches
the word under the read pointer. In the reorder buffer a word is requested
only after its write, and its ring entry is written again 12 rounds later, or
4 rounds later for the last 4 rounds of a multiframe (Barreleye-TSE
specification, section 14.2). A read that would come after that write is a
ring overrun, which the top detects and which restarts alignment. Both buffers
carry simulation assertions against a read of the address being written.

8 Macro timing
==============

The macro has a typical Liberty view alone, so the figures below are
estimates. Its timing arcs take the 10% derate.

===============================  ===============  ============
Arc                              Typical view     With derate
===============================  ===============  ============
``rclk`` to ``rdata_out``        218 ps           240 ps
Setup of each input              50 ps            55 ps
Hold of each input               50 ps            55 ps
===============================  ===============  ============

Cycle 2 of the read must fit the macro's 240 ps, the bank select and the wire
to the output register in the 970 ps left after the setup uncertainty. The
hold time of 50 ps at each input is larger than that of a standard flop, so
each macro keeps room beside its input pins for hold buffers.

9 Measurements of the release
=============================

The rebanking is checked by two results measured in netlist simulation, on
the routed netlists of both levels (``make check-netlist-latency``). They are
listed below with the bench run that gives each, the planned value and the
measured one. The measurement was made in run 026, the ``make signoff`` of
commit 2152803, on its final netlists, with MD5 sums ``aa90889a`` (top) and
``0a77e051`` (slice). The top's sign-off run of that layout gives +42.1 ps
setup and +5.8 ps hold.

===============================  ====================  ===========  ===============  ==========
Result                           Run                   Limit        Planned          Measured
===============================  ====================  ===========  ===============  ==========
Read request to lane register    ``+test=workload``    <= 8 cycles  5 cycles         5 cycles
Deskew range                     ``+test=skew_sweep``  >= 250 ns    262 ns, derived  262 ns
===============================  ====================  ===========  ===============  ==========

The read round trip is defined in the Barreleye-TSE specification, section 6,
and the deskew range of the 256-word depth is derived in the Barreleye-TSE
interface specification, section 6.1. The range must measure no less than the
derived figure, because the rebanking keeps the depth and the status loop.
The skew sweep tries 250 ns and 262 ns alone, so the measured range is the
derived figure and no point beyond it was tried. At 262 ns the largest
deskew fill of slice 0 was 254 words, one below the 255 that the buffer
accepts. The probe in every slice read each request in 3 cycles, as section
7.1 gives.
