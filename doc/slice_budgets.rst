==================
Slice port budgets
==================

1 Budgets
=========

Every slice port is on ``clk_core``, and every slice input and output is
registered inside the slice, so each path between the top and a slice holds
one register on each side. The period of 1,000 ps, less the 30 ps setup
uncertainty, is split between the top and the slice at the slice pin. The
slice constraints state the top's share as an input or output delay that
counts from the mean clock arrival at the slice registers. The top's
constraints must leave each path at least the slice's remaining share.

The budgets below are given in the slice constraints and repeated as port
limits in the slice's sign-off configuration. All times are in ps at the slow
corner.

==========================================  ===  ===============  =====  ===
Ports                                       Dir  Top estimate     Max    Min
==========================================  ===  ===============  =====  ===
``line_data``, ``line_valid``               in   434              450    0
``dsk_align``, ``dsk_read``, ``dsk_flush``  in   330              600    20
``rd_req``, ``rd_addr``                     in   240              550    20
``map_switch``                              in   330              600    20
``cfg_*`` inputs                            in   420              600    20
``rst_n``, ``slice_enable``                 in   240              500    20
``scan_en``, ``test_mode``, ``scan_in``     in   static           500    20
``dsk_*`` status                            out  280              500    0
``rd_data``, ``rd_valid``                   out  118              500    0
``oh_*``                                    out  280              500    0
``cfg_rdata``, ``cfg_rvalid``               out  410              550    0
``scan_out``                                out  static           500    0
==========================================  ===  ===============  =====  ===

2 Derivation
============

2.1 Figures
-----------

The top is not placed yet, so its side rests on the planning figures below.
They are estimates, to be replaced by the top's placed timing.

==========================================  =========  =====================================
Figure                                      Value      Source
==========================================  =========  =====================================
Register clock to output                    75 ps      SDFHx1 at SS in the slice placement
Buffered signal wire                        0.9 ps/um  Platform wire values (32 ohm and
                                                       0.17 fF per um) with BUFx4 at SS
Port register offset from the mean arrival  30 ps      Sign-off bound on port registers
Capture setup at the top                    25 ps      SDFHx1 at SS
Top line input delay                        400 ps     The specification's line budget
Port buffer and strip wire (line input)     34 ps      BUFx4 and 10 um of wire
==========================================  =========  =====================================

2.2 Inputs
----------

An input delay is the top register's clock to output, the wire from the
register to the slice pin and the register's offset from the mean arrival.
The wire lengths come from the floorplan of the specification: the spine
runs between the two slice rows, and each column of slices is about 85 um
wide.

* The request registers of the scheduler reach a slice's south edge across
  at most 150 um: 75 + 135 + 30 = 240 ps.
* The deskew strobes and ``map_switch`` leave one register in the spine and
  reach all eight slices, the farthest about 250 um away: 75 + 225 + 30 =
  330 ps.
* The register bus starts at the bridge in the west strip, about 350 um from
  the eastern slices: 75 + 315 + 30 = 420 ps.
* The line input is the top's own 400 ps budget at its line port, a port
  buffer and a wire across the 5 um line strip: 434 ps, set to 450 ps.

Apart from the line input, whose budget is the specification's, the maximum
delays leave the top at least 140 ps beyond these estimates, because the
spine carries the longest wires of the block. The minimum delays
are a top register's clock to output at the fast corner, except on the line
input, where the specification gives 0.

2.3 Outputs
-----------

An output delay is the wire from the slice pin to the top register, its
setup and its offset from the mean arrival. The spine input registers stand
beside each slice's column, about 70 um from the pin (63 + 25 + 30 = 118 ps).
Status and overhead reports travel up to 250 um to the controllers
(225 + 25 + 30 = 280 ps). Register bus read data crosses 350 um and the top's
eight-way select of about 40 ps (315 + 40 + 25 + 30 = 410 ps).

3 Slice side
============

The slice's remaining share covers its own pin-to-register and
register-to-pin paths. The worst slack of each group, at the slow corner with
ideal clocks, estimated wires, 5% derates and 30 ps of uncertainty, was read
from the slice placement of the committed flow (``make place``).

===================================  =====================================  ===========
Group                                Worst endpoint                         Slack (ps)
===================================  =====================================  ===========
Line input                           Aligner input register                 438
Deskew strobes                       Deskew align strobe register           250
Read requests                        Reorder request register               333
Map switch                           Switch pipeline, first stage           299
Register bus inputs                  Clock gate enable in the registers     272
Reset and enable                     Root gate hold counter                 305
Test inputs                          Scan enable of a deskew flop           186
Deskew status outputs                ``dsk_in_frame``                       170
Read data outputs                    ``rd_data[63]``                        318
Overhead report outputs              ``oh_crc_err``                         307
Register bus outputs                 ``cfg_rdata[13]``                      287
Scan outputs                         ``scan_out[2]``                        351
===================================  =====================================  ===========

Every group has at least 170 ps in hand before the clock tree is built, so
the split can move toward the top once its placement shows where it is short.
``dsk_in_frame`` has the least, because it is driven from the aligner near
the north edge to a pin on the south edge.
