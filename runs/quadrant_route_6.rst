..
   ----------------------------------------------------------------------
   quadrant_route_6.rst              Partition port stubs and antenna views
   ----------------------------------------------------------------------

=====================================================
Run quadrant_route_6: port stubs and antenna figures
=====================================================

1 Set-up
========

The antenna rule of the kit holds at every gate with all the metal that
joins it, the metal inside the partition and the SRAMs included, and a
driver or diode counts only from the layer that joins it into the net.
The top's antenna check and sign-off's see only the top's own metal and
the figures of each macro pin's LEF. The partition's abstract had stated,
on every pin, the gate area of the port cells that the pin drives and
the diffusion of the cells and diodes on its net, wherever inside the
partition they joined. Measured on the GDS with the macros' metal and
gates, the top of commit f15b9c4 broke the rule on 38 nets: the worst
was the D pin of ``u_merge_north.west_best[0]`` at 1245 on met3 against
400, then the ``xv_in_pers[11]`` pin of each partition at 940 to 988 on
met3, and merge snapshot-list and ``cfg_offset`` nets at 570 to 848 on
met2 and met3.

Run q15 is the partition on the flow of commit f15b9c4 to its
routed ECO (``5_4_eco``), the inputs of run c4, and was measured
in an OpenROAD session. Run q16 is the partition with the port cells
beside their pins and the abstract's new figures. Its stages up to the
clock tree are those of q15, whose inputs differ from q16's only in the
global route's hook, and the flow ran on 8 cores.

2 Port nets of q15
==================

Each partition port has one cell inside: a ``buf_4`` on 284 ports, a
``dlygate4sd3_1`` hold cell on 302. The placer had put these cells up to
245.6 um from their pins. A port net's own metal on one layer at or above
its pin's reached a side area of 373 um2 on an output (``xh_out_pix[2]``)
and 128 um2 on an input (``xv_in_pix[6]``), and 53 inputs and 55 outputs
were routed on a layer above their pin's, ``cand_list[0]`` up to met4
with 63 um2 there. On such a net the top joins the partition's metal
above the pin's layer, where the diffusion inside does not yet count,
and an input's own metal eats into the gate area that the abstract
states.

3 Changes
=========

- ``port_cells.tcl``, the hook before global routing, places each port's
  one cell beside its pin, within 12 um where the rows allow, legalises
  and reports the longest stubs.
- ``global_route.tcl`` is the partition's own global route stage, as the
  top's is. It routes with congestion allowed, repairs design and timing
  on the global route, and hands its database to the flow's detailed
  route. The flow's own stage stops on the overflow that the moved port
  cells leave.
- ``route_post.tcl`` repairs antennas with congestion allowed.
- ``views.tcl`` writes antenna figures that hold with the partition's
  own metal, as the Kylite-TRG partition floorplan, section 1.8, gives
  them. Diffusion is stated only on a port whose
  net stays at or below its pin's layer, lowered by the stub's largest
  side area on one layer over 24 um2 (a gate of 0.06 um2 at the rule's
  lowest ratio of 400). An input's gate area is lowered by that side
  area over 400, to no less than 0.01 um2, and is 0.06 um2 where the
  input drives no gate.

4 Result
========

The stages of q16 are given in the following table, at the slow corner
in ``func``.

==============================  ==============================
Stage                           q16
==============================  ==============================
Port cells moved                372, longest stub 38.3 um, 22
                                over 30 um
Global route overflow           22 gcells left
Global route setup, hold        -0.40 ns, +0.07 ns before its
                                repair; +0.32 ns, +0.10 ns after
Detailed route                  0 violations; antenna 0
Routed ECO                      no cell changed
Sign-off setup, hold            +0.390 ns, +0.081 ns
Routed utilisation              50.3%
Wire length                     709,545 um
==============================  ==============================

The detailed route cleared the 22 gcells of global overflow. The
abstract states diffusion on no port of the 58 whose net is routed above
its pin's layer and on none of the 8 whose own metal takes it below
0.0225 um2. On 78 ports the figures cannot hold the whole net inside:
they are routed above their pin's layer or have more own metal than
their gate area covers, most of them ``cand_list`` outputs. On those the
top's check sees less than the rule counts, and only the GDS check of
the top (``make antenna-gds-top``) measures them in full.

The GDS check of the partition's own GDS, with the cells' metal and
gates (``make antenna-gds-quadrant``), found no violation in 264 s on 3
threads.

The partition's sign-off, with runs/signoff.csv holding q16's figures,
passed every group; the utilisation was 50.34%:

.. code-block:: text

   SIGNOFF PASS trg_quadrant: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   figures: ... cell_area_um2=2.0272e+05 wire_length_um=7.0954e+05 power_mw=15.936
            period_ns=12.5 setup_slack_ns=0.39003 hold_slack_ns=0.081299
