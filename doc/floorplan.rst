..
   ----------------------------------------------------------------------
   floorplan.rst                     Kylite-TRG floorplan note
   ----------------------------------------------------------------------

==================================
Kylite-TRG floorplan
==================================

1 Outline and data flow
=======================

``kylite_trg`` is an L-shaped block of 2870 x 2615 um. The north-east
notch of 956 x 1046 um (x >= 1914 um, y >= 1569 um) is left to the chip
and carries a placement blockage and obstructions on li1 and met1 to
met5. Coordinates are in um from the die's lower-left corner. The sizes
are derived in section 12 of the specification.

.. image:: images/kylite_trg_routed.png
   :width: 360
   :alt: Routed top level with the notch, the partition cluster and the SRAM arms

Pixels enter on the west edge and the trigger word leaves on the south
edge, so the four partitions form a 2 x 2 cluster in the south-west,
mirrored so that their exchange edges face each other and their clock
corners meet at the cluster centre. The SRAM pairs fill the two arms of
the L, the north arm above the cluster and the east arm below the notch.
The final merge, APB and register file keep the south-east area beside
the south pins. The picture is the routed top of run t22f.

2 Placement
===========

The partitions (649.06 x 647.36 um) and the SRAM pairs are placed as
given in the following table. Each pair's low half (bits 31:0) is in R0
and its high half in MY, so that the address pins of both face the 60 um
gap. Every macro has a 30 um register band on its north and south edges.

=====================  ===========  ==================  ==================
Instance               Orientation  Lower-left corner   Second half (MY)
=====================  ===========  ==================  ==================
``u_quad_nw``          R0           (209.76, 837.08)    --
``u_quad_ne``          MY           (898.38, 837.08)    --
``u_quad_sw``          MX           (209.76, 150.28)    --
``u_quad_se``          R180         (898.38, 150.28)    --
NW pair, north arm     R0           (209.76, 1717.68)   (749.34, 1717.68)
SW pair, north arm     R0           (209.76, 2175.32)   (749.34, 2175.32)
SE pair, east arm      R0           (1807.80, 683.40)   (2347.38, 683.40)
NE pair, east arm      R0           (1807.80, 1141.04)  (2347.38, 1141.04)
=====================  ===========  ==================  ==================

3 Regions and channels
======================

The regions are given in the following table.

================  ===========================  ==========================================
Region            Extent (x, y)                Contents
================  ===========================  ==========================================
West strip        10 to 210, 10 to 2603        Ingress data registers, NW and SW state buses
South strip       10 to 2660, 10 to 150        SW and SE frame controls, banks, first merge
Cluster           210 to 1547, 150 to 1484     Four partitions
North band        210 to 1914, 1484 to 1688    NW and NE frame controls, banks, first merge
North arm         190 to 1249, 1688 to 2603    NW and SW pairs
Vertical channel  1547 to 1808, 150 to 1569    Clock trunks, NE and SE state buses
East arm          1788 to 2847, 653 to 1569    SE and NE pairs
South-east area   1808 to 2859, 10 to 653      Final merge, APB, register file
================  ===========================  ==========================================

The channels between the partitions are 39.56 um wide between the columns
and 39.44 um between the rows, and hold only repeaters and the clock
trunk. Each frame-control copy of the ingress has an exclusive fence of
about 80 x 44 um just outside the band, centred on its partition's
frame-control pins, taken off again once the placement is legal. A 30 um band round the cluster has no rows. The partitions block
met1 to met4, so nets between the north and the south-east run along the
west strip, the vertical channel, an SRAM pair's gap or the east margin.

4 Pins
======

The pins are placed as given in the following table, on met3 on the
west edge and on met2 on the south edge. The partition's own pins are
listed in the Kylite-TRG partition pin order.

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

5 Power and clock
=================

The grid has met1 rails, met4 straps of 1.6 um every 27.14 um and met5
straps of 1.6 um every 27.2 um. Macro grids join the partitions' met4
straps and the SRAMs' met4 rings to met5. Supply pads every 217.6 um
feed the four outer edges of the L, and none feed the notch.

A ``clkbuf_16`` beside the ``clk`` pin drives two trunks up the vertical
channel and west along the channel between the partition rows. The
first drives the four partition clock pins from the cluster centre. The
second roots the tree of the top's registers near their centroid. Delay
cells ahead of the clock gates and the trunk set the top's registers
within half a cell of the partitions' registers.
