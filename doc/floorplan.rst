..
   ----------------------------------------------------------------------
   floorplan.rst                     Kylite-TRG floorplan note
   ----------------------------------------------------------------------

==================================
Kylite-TRG floorplan
==================================

1 Outline
=========

``kylite_trg`` is an L-shaped block of 2870 x 2615 um. The north-east
notch of 956 x 1046 um (x >= 1914 um, y >= 1569 um) is left to the
chip's high-voltage control and housekeeping ADC. The flow sees a
rectangle, so the notch carries a hard placement blockage and
obstructions on li1 and met1 to met5, and no row reaches into it.
Coordinates are in um from the die's lower-left corner, and the sizes
are derived in section 12 of the specification.

.. image:: images/kylite_trg_routed.png
   :width: 420
   :alt: Routed top level with the notch, the partition cluster and the SRAM arms

The picture shows the routed top of run t22f, built on the partition of
run q11 (649.06 x 647.36 um), whose outline the positions below are
given for.

2 Data flow and placement
=========================

Pixels enter on the west edge, and the trigger word leaves on the south
edge. The four partitions form a 2 x 2 cluster in the south-west,
mirrored so that their exchange edges face each other and their clock
corners meet at the cluster centre. The L leaves room for the SRAMs only
above the cluster and below the notch, so the NW and SW state buses run
up the west strip to the north arm, and the NE and SE buses cross the
vertical channel to the east arm. The NW pair is the lower, nearer one
in the north arm. The east arm is filled from the notch downwards, so
the final merge and register file keep the south-east area beside the
south pins. The north pair's candidates merge in the north band, and the
south pair's in the south strip.

The partitions are placed as given in the following table.

=============  ===========  ==================
Instance       Orientation  Lower-left corner
=============  ===========  ==================
``u_quad_nw``  R0           (209.76, 837.08)
``u_quad_ne``  MY           (898.38, 837.08)
``u_quad_sw``  MX           (209.76, 150.28)
``u_quad_se``  R180         (898.38, 150.28)
=============  ===========  ==================

Each SRAM is matched to its quadrant and word half by tracing its
``dout1`` pins to a partition's ``st_rd_data`` pins. The low half
(bits 31:0) is placed in R0 and the high half in MY, so the port-1
address pins of both face the 60 um gap. Every macro has a 30 um
register band on its ``dout1`` (north) and ``din0`` (south) edges. The
pairs are placed as given in the following table.

========  ============  ==================  ==================
Quadrant  Arm           Low half (R0)       High half (MY)
========  ============  ==================  ==================
NW        North, lower  (209.76, 1717.68)   (749.34, 1717.68)
SW        North, upper  (209.76, 2175.32)   (749.34, 2175.32)
SE        East, lower   (1807.80, 683.40)   (2347.38, 683.40)
NE        East, upper   (1807.80, 1141.04)  (2347.38, 1141.04)
========  ============  ==================  ==================

Every SRAM address and mask pin has its own ``clkinv_16`` fixed against
it, to meet the macro's slew limit.

3 Regions and channels
======================

The regions are given in the following table.

================  ===========================  ==========================================
Region            Extent (x, y)                Contents
================  ===========================  ==========================================
West strip        10 to 210, 10 to 2603        Ingress registers, NW and SW state buses
South strip       10 to 2660, 10 to 150        SW and SE ingress, configuration banks and
                                               first merge, test and clock pins
Cluster           210 to 1547, 150 to 1484     Four partitions
North band        210 to 1914, 1484 to 1688    NW and NE configuration banks and first
                                               merge
North arm         190 to 1249, 1688 to 2603    NW and SW pairs with their register bands
Vertical channel  1547 to 1808, 150 to 1569    Clock trunks, NE and SE state buses
East arm          1788 to 2847, 653 to 1569    SE and NE pairs with their register bands
South-east area   1808 to 2859, 10 to 653      Final merge, APB, register file
================  ===========================  ==========================================

The channels between the partitions are 39.56 um wide between the
columns and 39.44 um between the rows, and soft blockages keep all but
repeaters and the clock trunk out of them. A band of 30 um round the
cluster's outer edges has no rows, so that the wires to the partition
pins turn in free of cells (specification, section 12.2). The partitions block met1 to
met4, so every net between the north of the die and its south-east runs
along the west strip, the vertical channel (260.36 um), the gap of an
SRAM pair or the east margin.

4 Pins
======

The pins are placed as given in the following table, on met3 on the
west edge and on met2 on the south edge.

======================================  =====  ==================
Ports                                   Edge   Position (um)
======================================  =====  ==================
``pix_se_*``, ``pix_sw_*``              West   y = 19 to 139
``pix_nw_*``, ``pix_ne_*``              West   y = 1490 to 1576
``scan_en``, ``test_mode``, ``scan_*``  South  x = 250 to 450
``rst_n``, ``clk``                      South  x = 1666, 1678
``trig_valid``, ``trig_word``           South  x = 1848 to 2108
``pclk``, ``presetn``                   South  x = 2168, 2180
``apb_*``                               South  x = 2208 to 2768
======================================  =====  ==================

The partition's own pins are listed in the Kylite-TRG partition pin
order.

5 Power grid
============

The grid has met1 rails and, for each net, met4 straps of 1.6 um every
27.14 um and met5 straps, which carry power alone, of 1.6 um every
27.2 um. The partitions' met4 straps and the SRAMs' met4 rings are joined
by macro grids wherever the met5 straps cross them, in all four
orientations. The top is fed from supply pads every 217.6 um (every
eighth met5 strap of each net) along the four outer edges of the L, and
not along the notch. The drop limit is shared between the levels as
section 9.2 of the specification gives.

6 Clock tree
============

A ``clkbuf_16`` (``clk_entry``) beside the ``clk`` pin drives two
trunks of ``clkbuf_16``, at most 220 um apart, up the vertical channel
and west along the channel between the partition rows. The first ends at
the cluster centre and drives the four partition clock pins, each within
50 um of it. The second stops at the point of that channel nearest the
centroid of the top's registers, where ``clk_top`` roots their tree. The
tree builder works on listed nets only: the ``clk_top`` net, every clock
gate's output and the net of a ``clkbuf_8`` beside the ``pclk`` pin. The
SRAM clock pins are joined to the nearest ungated leaf once the tree is
built.

Delay cells (``clkdlybuf4s50_2``) go ahead of every clock gate whose
registers come more than 0.25 ns early, and ahead of ``clk_top`` or the
trunk, until the top's registers stand within half a cell of the
partitions' registers. Run record top_cts_2 gives the arrivals.
