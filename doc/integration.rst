..
   ----------------------------------------------------------------------
   integration.rst                   Notes for chip integration
   ----------------------------------------------------------------------

==================================
Kylite-TRG integration notes
==================================

1 Block
=======

``kylite_trg`` is delivered as one hard block on an L-shaped outline of
2870 x 2615 um. The north-east notch of 956 x 1046 um (x >= 1914 um,
y >= 1569 um) is kept free of cells and of wiring on every layer for the
chip's high-voltage control and housekeeping ADC. The block routes met1 to
met5, and met5 carries power only. The floorplan note gives the regions and
the derivation of the sizes.

2 Views
=======

The hand-off views are built by make from the committed sources. They are
given in the following table.

==================  ===================================================  ==========================
View                Content                                              Level
==================  ===================================================  ==========================
GDS                 assembled layout, one partition GDS in four places   top
LEF                 abstract with pins, obstructions and supply pins     partition and top
Liberty             one file per corner (slow, typical, fast), each      partition and top
                    written in a session of its own
Verilog netlist     final netlist with scan                              partition and top
SPEF                extracted parasitics per corner                      partition and top
SDC                 constraints by mode (``func``, ``shift``,            partition and top
                    ``capture``)
==================  ===================================================  ==========================

The SRAM views are the kit's. Their Liberty is typical only, so timing
across the SRAM pins is an estimate at the slow and fast corners.

3 Pins
======

The pixel streams enter on the west edge. The trigger word, APB, clocks,
resets and test ports are on the south edge, with ``clk`` below the
vertical channel between the partition cluster and the east arm. The port
budgets of the specification apply at these pins with a
``sky130_fd_sc_hd__buf_4`` driver and a 20 fF load.

4 Clocks and resets
===================

``clk`` (80 MHz) and ``pclk`` (25 MHz) are asynchronous. Each reset is
asserted asynchronously and released through the block's own
synchronisers. The minimum length of each reset is given in section 8 of
the specification.

5 Power
=======

The block has one supply pair, ``VDD`` and ``VSS``, to which the cells'
``VPWR`` and ``VGND`` and the SRAMs' ``vccd1`` and ``vssd1`` are joined. The
sign-off configuration feeds the
met5 straps from supply pads every 217.6 um along the four outer edges of
the L, and none along the notch. The static drop limit at the top is 2.0%
of the supply, and the partition's own 1.0% adds to it.

6 Test
======

The block has eight scan chains from ``scan_in`` to ``scan_out``. Shift runs
at 20 MHz with ``scan_en`` and ``test_mode`` at 1. ``test_mode`` opens every
clock gate and bypasses the reset synchronisers.
