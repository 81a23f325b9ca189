=============
Barreleye-TSE
=============

Barreleye-TSE is the receive-direction tributary slot and ODUflex demapping
engine for one ODUC8 line, built in ASAP7 at a core clock of 1.0 GHz. It takes
the line as eight 100G instances on 128-bit inputs, removes up to 250 ns of
skew between them, and delivers the data words of up to ``NUM_CHANNELS``
ODUflex channels in client order on eight 128-bit lanes toward the ODU switch
fabric. Channels are resized hitlessly under G.7044. The block consists of the
partition ``tse_slice``, which handles one instance and is placed eight times,
and the top level ``tse_top``, which holds the slot interchange, the GMP
demappers, the resize controller and the AXI4-Lite slave.

The documents of the block are listed below.

======================================  ======================================================
Title                                   Contents
======================================  ======================================================
Barreleye-TSE specification             Design, floorplan, clocking, and the derivation of
                                        the main sizes and margins
Barreleye-TSE interface specification   Ports, registers and their behaviour at both levels
Barreleye-TSE memory map                Address map and timing of the two buffers over their
                                        macro arrays
Barreleye-TSE design review             Faults found in the plan, their fixes and the tests
                                        that cover them
Barreleye-TSE integration notes         Clocks, resets, port timing, power, views, scan and
                                        software bring-up for the chip team
Barreleye-TSE resize control            Resize controller states and the checked models
Barreleye-TSE capacity model            Reference model of the read scheduling at full load
Barreleye-TSE top floorplan             Placement of the slices, strips and pins of the top,
                                        and the slice's SRAM rows, channels and grid
Barreleye-TSE top port budgets          Timing budgets of the top's ports and paths
Barreleye-TSE slice port budgets        Timing budgets of the slice's ports
Barreleye-TSE verification              Testbench runs and what each checks
Barreleye-TSE release notes 1.0         Release commit, contents, sign-off verdicts and open
                                        items
======================================  ======================================================
