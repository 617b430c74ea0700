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
met5, and met5 carries power only. The regions are given in the
Kylite-TRG floorplan note, and the sizes are derived in section 12 of the
specification.

2 Views
=======

The hand-off views of both levels are built by ``make views`` from the
final databases, without hand edits, and are written to ``VIEWS_DIR``
(``build/views`` by default). The sources are given by three make
variables: ``TOP_BUILD``, the top's run (``build/kylite_trg``),
``TOP_VIEWS``, the SRAM and partition views that the top was built on
(``$(TOP_BUILD)/views``), and ``QUADRANT_RESULTS``, the partition's
results (``build/trg_quadrant/results``). The file ``manifest.txt`` gives
the commit, the source of each view and its SHA-256 sum. The views are
given in the following table, with the checks of section 2.2 that stand
for them.

=========  ==================================  ===================================================  ===========================
View       Files                               Made from                                            Checks
=========  ==================================  ===================================================  ===========================
GDS        ``kylite_trg.gds``                  the top's ``6_final.gds``, merged with the SRAM and  ``instances``, ``pins``,
                                               partition GDS                                        ``outline``
GDS        ``trg_quadrant.gds``                the partition's ``6_final.gds``                      ``pins``
LEF        ``kylite_trg.lef``                  ``write_abstract_lef`` on the top's                  ``ports``, ``pins``,
                                               ``6_final.odb``, with antenna areas and the L        ``outline``
                                               outline
LEF        ``trg_quadrant.lef``                the partition flow's abstract                        ``ports``, ``pins``,
                                                                                                    ``same``
Liberty    ``kylite_trg_CORNER.lib``           ``write_timing_model`` on the top's                  ``timing``
                                               ``6_final.odb``, one session a corner
Liberty    ``trg_quadrant_CORNER.lib``         the partition flow's views                           ``timing``, ``same``
Netlist    ``kylite_trg.v``,                   ``write_verilog`` on each ``6_final.odb``            ``ports``, ``spef``
           ``trg_quadrant.v``
SPEF       ``kylite_trg_CORNER.spef``,         OpenRCX on each ``6_final.odb``                      ``spef``, ``timing``
           ``trg_quadrant_CORNER.spef``
SDC        ``sdc/kylite_trg/MODE.sdc``,        ``constraints/``, with the partition's               ``timing`` (``func``)
           ``sdc/trg_quadrant/MODE.sdc``       ``budgets.tcl``
=========  ==================================  ===================================================  ===========================

2.1 Corners and sessions
------------------------

Each level is extracted in an OpenROAD session of its own for each
corner, with the kit's OpenRCX rules and its cut resistances (mcon 9.3,
via 4.5, via2 and via3 3.41, via4 0.38 ohm). The top's session then reads
the SPEF back and writes its Liberty view, and its slow session also
writes the LEF view and both netlists. The corners are given in the
following table.

======  ============================  ===========  ===================================
Corner  Cell library                  OpenRCX      SRAM view
======  ============================  ===========  ===================================
slow    ``sky130_fd_sc_hd__ss_100C``  ``max``      typical (``TT_1p8V_25C``)
        ``_1v60``
typ     ``sky130_fd_sc_hd__tt_025C``  ``nom``      typical
        ``_1v80``
fast    ``sky130_fd_sc_hd__ff_n40C``  ``min``      typical
        ``_1v95``
======  ============================  ===========  ===================================

The SRAM has a typical Liberty view only, so the top's slow and fast
Liberty views, and every top timing figure at those corners, are
estimates.

The top's Liberty views are timed with the ``func`` constraints and
propagated clocks. The constraints drive every input from a ``buf_4``;
no port gets that driver while the view session reads them, because the
model would count it into each arc and the chip's own driver of the pin
would be counted again. The constraints are read as before the clock
tree, with plain port delays, the clocks are then propagated, and the
ports' 20 fF loads are set to 0 before the model is written. Read as
after the tree, the constraints time the design while they are read,
and the model then kept the port loads: each output's table counted
20 fF on top of the load that it is read at (``trig_valid`` 0.18 ns late
at the slow corner on run t22f, ``apb_pready`` 48 ps at the fast one),
and each input's capacitance held them too. The arcs are written without
the 5% derates, which the user of a view applies. Each output's table is
indexed by the whole load, the wire inside the block included, and the
view gives that wire's capacitance as the pin's, so a timer that adds
the pin's capacitance to its own load reads the table as flat timing
does.

The LEF view has the pins, the power pins on met5 and one obstruction a
layer, nwell to met5, in the shape of the L. The notch is therefore free
on every layer. The outline is also given by an ``OVERLAP`` polygon in an
``OBS`` statement of its own, because ``SIZE`` can only give the bounding
rectangle. The kit's technology LEF has no ``OVERLAP`` layer, and
OpenROAD then reports ``ODB-0176`` and ignores only that statement. A
tool that is to read the outline needs ``LAYER OVERLAP TYPE OVERLAP ;
END OVERLAP`` in its technology LEF. Each input pin carries the gate
area of the pins that it drives (``ANTENNAGATEAREA``), and each pin the
diffusion area of its driver and of the antenna diodes on its net
(``ANTENNADIFFAREA``), from the cell, SRAM and partition LEFs.
``apb_paddr[1:0]`` drive nothing and carry none.

In the GDS view, the top cell's die boundary (``prBoundary.boundary``,
235/4) is the L polygon. The layout is streamed without placement
blockages, which are not mask data. ``scripts/gds_outline.py`` writes the
boundary when the top's ``6_final.gds`` is made from the merged GDS, and
it stops the finish when a shape on any layer lies in the notch.

The netlists leave out the fill, decap and tap cells. They keep the
antenna diodes, which the flow's own ``6_final.v`` omits, because the
SPEF loads the diodes' pins.

2.2 Checks
----------

``make check-views`` checks each view against what it stands for with
OpenSTA, KLayout and Yosys, and runs at the end of ``make views``. It
prints PASS or FAIL for each item and fails when an item fails or a check
cannot run. The checks are given in the following table.

===============  ============================================================================
Check            Pass condition
===============  ============================================================================
``timing``       At each corner, each Liberty view, timed as a cell in a wrapper, agrees with
                 its level's netlist and SPEF within 10 ps. The netlist is timed with the
                 view session's constraints, without derates or input drivers, with an
                 input delay of 0 on one clock at a time and the constraints' 20 fF loads,
                 which the wrapper's ports take as well. The setup and hold values of each
                 input and the clock-to-output time of each output are compared, on the first and last bit of the port groups
                 listed in ``flow/views.mk``, for ``clk`` and ``pclk``.
``spef``         Reading the SPEF on the netlist gives no warning, and no driver is
                 partially annotated.
``ports``        The LEF view's signal pins are the netlist's ports, with the same
                 directions.
``pins``         Each LEF pin rectangle is a pin shape (``metN.pin``) on the same layer in the
                 GDS's top cell, each pin has a label (``metN.label``) with its name inside
                 one of them, and the top cell has no other pin shape.
``instances``    The top cell places ``trg_quadrant`` four times and the SRAM eight times.
``outline``      The ``OVERLAP`` polygon spans ``SIZE``, each layer's obstruction is the
                 same polygon, and the GDS has no shape outside it.
``same``         The partition views that the top was built on are the handed-off ones.
===============  ============================================================================

``make check-views-bad`` damages the views with
``tests/cases/views_bad.py`` and passes only when each check fails on its
damage at the slow corner. The script moves one top pin by 5 um and
renames another, widens the outline to the whole die, scales one top
input's constraint arcs by 1.5 and one output's delays in each level by
1.2, removes one SRAM from the GDS, renames one partition pin and renames
one net in the partition's SPEF.

2.3 Results
-----------

The views of partition run q11 and top run t22f were built in about
three minutes on 3 threads (``make views``, folder ``build/views_fix``),
with the view scripts of this section. All 278 checks pass; the largest
difference between a view and its netlist is 4.9 ps (top,
``apb_prdata[0]`` clock-to-output at the slow corner), and 0.8 ps in
the partition. The clean-checkout ``make signoff`` of commit b5c2a6b
built the same Liberty, LEF and netlist views, byte for byte, and they
pass the same 278 checks (run record clean_checkout_1). The results are
given in the following table.

========================  =======  ======
Check                     Passed   Failed
========================  =======  ======
``timing``, top           144      0
``timing``, partition     117      0
``spef``                  6        0
``ports``, ``pins``       4        0
``instances``, ``same``   6        0
``outline``               1        0
========================  =======  ======

The top's earlier views of t22f (``build/views_t22f``), written with
the data inputs' drivers and with the port loads kept, pass only 212 of
the 278 checks against the same netlists under the 10 ps limit: their
input arcs hold the driver's delay, up to 0.37 ns (``pix_se_valid`` hold
at the slow corner), and their outputs are up to 0.21 ns late
(``trig_valid``). Under the former limit of 20 ps or 5% they had failed
only ``apb_pready`` at the fast corner, and the wrapper, which read each
output's table below the netlist's load where the wire inside the block
exceeded 20 fF, had also hidden part of the output error.

Earlier views of runs q10 and t13 failed the partition's input timing,
because its views were timed on one SPEF at every corner, and the
outline, because of metal fill, the die boundary and the notch's
placement blockage in the notch. Both causes are fixed in the flow.

3 Pins
======

The pixel streams enter on the west edge. The trigger word, APB, clocks,
resets and test ports are on the south edge, with ``clk`` below the
vertical channel between the partition cluster and the east arm. The port
budgets of the specification apply at these pins with a
``sky130_fd_sc_hd__buf_4`` driver and a 20 fF load.

4 Partition pins
================

The block contains four copies of one partition layout, ``trg_quadrant``,
placed NW in R0, NE in MY, SW in MX and SE in R180. Its pins are listed by
edge, in order and with their tracks, in the Kylite-TRG partition pin
order (``doc/pin_order.rst``). That table is generated by
``scripts/pin_table.py`` from the partition's abstract, together with the
edge that each R0 edge becomes under each orientation.

The outer edges of R0 are north and west. The north edge holds the
ingress, configuration and candidate pins, and faces the north band in NW
and NE and the south strip in SW and SE. The west edge holds the state
memory, reset and test pins, and faces the west strip in NW and SW and
the vertical channel in NE and SE. The inner edges hold the exchange
between neighbours: the horizontal exchange (``xh_*``) on the east edge,
the vertical exchange (``xv_*``) on the south edge, and the diagonal
exchange (``xd_*``) and ``clk`` at the south-east corner, which every
orientation puts at the centre of the cluster.

A mirror keeps every coordinate along its axis, so the two partitions on
either side of a channel present the same pin order to it. On each
exchange edge, input bit k stands one track from output bit k, and a
free track follows each pair. Each output therefore faces its
neighbour's input of the same bit one track away and crosses the channel
with a one-pitch jog, and the free track takes the vias of the two jogs
that cross. The diagonal pairs meet in the same way through the cluster
centre. The partition is a whole number of met2 pitches wide and met3
pitches high, and its origins lie on those grids, so every mirrored pin
stays on the top's routing tracks. The script checks all of this on the
abstract and writes no table when a check fails.

5 Clocks and resets
===================

``clk`` (80 MHz) and ``pclk`` (25 MHz) are asynchronous. Each reset is
asserted asynchronously and released through the block's own
synchronisers. The minimum length of each reset is given in section 8 of
the specification.

6 Power
=======

The block has one supply pair, ``VDD`` and ``VSS``, to which the cells'
``VPWR`` and ``VGND`` and the SRAMs' ``vccd1`` and ``vssd1`` are joined. The
sign-off configuration feeds the
met5 straps from supply pads every 217.6 um along the four outer edges of
the L, and none along the notch. The static drop limit at the top is 2.0%
of the supply, and the partition's own 1.0% adds to it.

7 Test
======

The block has eight scan chains from ``scan_in`` to ``scan_out``. Shift runs
at 20 MHz with ``scan_en`` and ``test_mode`` at 1. ``test_mode`` opens every
clock gate and bypasses the reset synchronisers.

``scan_en`` must change at its pin at least 12.5 ns before the next
rising edge of ``clk`` or ``pclk`` at the pins, and no earlier than 12.5 ns
after a rising edge of either clock, so with both clocks pulsed together
at the start of the 50 ns scan period it must change between 12.5 ns and
37.5 ns into the period. Its loads are clocked by both clocks, which are
unrelated, so sign-off's capture mode leaves ``scan_en`` free and times it
as an asynchronous input, with a maximum delay of 12.5 ns from the pin to
every scan flop and clock gate of both levels, ahead of each register's
capturing edge. On run c5 capture meets setup at ss everywhere, and
the worst ``scan_en`` path that sign-off reports, to a partition's pin,
meets its bound by 10.42 ns.
``test_mode`` is held at 1 in both test modes and timed in neither, so it
must be set before the first shift and stay stable through the test.

Each chain passes through two partition chains and then a segment of the
top's own registers, as section 9.3 of the specification gives. After
global placement the partition's last chain output is taken off the port
and the top's registers are inserted there. The ``clk`` registers are
ordered in rows of 30 um from north to south and cut into eight runs.
Chains 0 to 4 take the first five runs from the north, chain 7 the sixth,
chain 5 the seventh and chain 6 the southern run. Chain 5 continues
through the ``pclk`` registers to ``scan_out[5]``, which is constrained
against ``pclk``. The top segments of run c4 are given in the following
table.

=================  ====================================================
Chains             Top segment
=================  ====================================================
0 to 4, 6, 7       446 ``clk`` registers each
5                  446 ``clk`` registers, ``scan_lockup_pclk``, 91
                   ``pclk`` registers
=================  ====================================================

The lockup latch is clocked by the last ``clk`` register's clock. The
SRAM address registers are ``sdfxtp_4``, so the next register's scan
input adds a short wire to each driver chain's first net.
