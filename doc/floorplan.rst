..
   ----------------------------------------------------------------------
   floorplan.rst                     Kylite-TRG floorplan note
   ----------------------------------------------------------------------

==================================
Kylite-TRG floorplan
==================================

1 Die
=====

The top level ``kylite_trg`` is an L-shaped block of 2870 x 2615 um in
sky130hd. The chip's high-voltage control and housekeeping ADC take the
north-east notch, 956 x 1046 um (a third of the width and 40% of the
height), which lies above y = 1569 um and east of x = 1914 um. The flow
sees a rectangular die, so the notch carries a hard placement blockage and
a routing obstruction on li1 and met1 to met5, and no row reaches into it.
The core is inset by 22 sites (10.12 um) and four rows (10.88 um) at the
lower-left corner, and by about 10 um at the others.

The four partitions sit as a 2 x 2 cluster in the south-west. The SRAM
pairs stand in two arms, the north arm above the cluster and the east arm
below the notch. All coordinates below are in um from the die's lower-left
corner.

2 Regions
=========

The regions and what they hold are given in the following table, for the
current partition abstract of 661.02 x 666.40 um.

=================  ==============================  ====================================================
Region             Extent (x, y)                   Contents
=================  ==============================  ====================================================
West strip         10 to 210, 10 to 2603           Ingress registers beside the pixel pins, NW and SW
                                                   state buses running north
South strip        10 to 2660, 10 to 150           SW and SE ingress, configuration banks, candidate
                                                   runs and first merge, test and clock pins
Cluster            210 to 1571, 150 to 1523        Four partitions with 40 um plain channels
North band         210 to 1914, 1523 to 1688       NW and NE configuration banks, NW plus NE first merge,
                                                   routing band for the north-edge nets of NW and NE
North arm          190 to 1249, 1688 to 2603       NW pair (lower) and SW pair (upper) with their
                                                   register bands
Vertical channel   1571 to 1808, 150 to 1569       clk trunk, NW plus NE summary, NE and SE state buses
East arm           1788 to 2847, 653 to 1569       SE pair (lower) and NE pair (upper) with their
                                                   register bands
South-east area    1808 to 2859, 10 to 653         Final merge, APB, register file, trigger output
                                                   registers next to the south pins
Notch              1914 to 2870, 1569 to 2615      Blocked for placement and every routing layer
=================  ==============================  ====================================================

3 Main sizes
============

The die is sized for the planned partition of 669.30 x 669.12 um (1455
sites by 246 rows, at 50% utilisation when frozen). The scripts read the
partition's size from its abstract, and a smaller partition leaves its
spare to the vertical channel and the north band, which carry the longest
runs.

Mirrored pins stay on their tracks only if a partition's origin steps by
the met2 pitch (0.46 um) in x and the met3 pitch (0.68 um) in y. The
channels are therefore 39.56 um (86 met2 pitches) between the columns and
39.44 um (58 met3 pitches) between the rows.

An SRAM is 479.78 x 397.5 um. A pair stands side by side with a 60 um gap
(59.80 um on the met2 grid), which holds the port-1 address drivers and
keeps the placer's logic out of the gap, so a pair is 1019.36 um wide. Each
macro has a 30 um register band on its ``dout1`` (north) edge and on its
``din0`` (south) edge, so two stacked pairs need 2 x 397.5 + 4 x 30 =
915 um.

The width of the die follows from the south row of the L, as given in the
following table.

====================================================  ==========
Item                                                  Width (um)
====================================================  ==========
Core inset                                            10.12
West strip                                            199.64
Cluster, two planned partitions and one channel       1378.16
Vertical channel                                      219.88
East arm, one pair                                    1019.36
Outer halo and driver room of the east pair           32.20
Core inset                                            10.64
Die                                                   2870.00
====================================================  ==========

The height follows from the west column of the L, as given in the
following table.

====================================================  ===========
Item                                                  Height (um)
====================================================  ===========
Core inset                                            10.88
South strip                                           139.40
Cluster, two planned partitions and one channel       1377.68
North band                                            159.72
North arm, two pairs and four register bands          915.36
Core inset                                            11.96
Die                                                   2615.00
====================================================  ===========

With the current abstract the cluster is 1361.60 x 1372.24 um, the
vertical channel 236.44 um and the north band 165.16 um. The cluster
blocks met1 to met4, so every net between the north of the die and its
south-east runs along the west strip, the vertical channel, the gap of an
SRAM pair or the east margin. The west strip carries the NW and SW state
buses (146 wires each) north past the cluster, and the vertical channel
the NE and SE state buses from the partitions' east pins to the SRAMs'
data edges together with the nets between the north band and the
south-east area.

The first die, 2670 um wide with a 120 um west strip and a 117 um
vertical channel, did not route. Its global routes spilled several
hundred nets over the partitions, the SRAMs and the notch, because the
west strip and the vertical channel were full: about 230 and 246 wires
crossed them at y = 1189 um, each against about 235 and 245 tracks after
derating (runs top_route_1 and top_route_2). The largest groups were the
four 64-bit state read buses to the register file and the configuration
read-back. Both now return through one narrow path (design review, L2
and L3), and the die was made 150 um wider: 30 um for the west strip and
120 um for the vertical channel. The global route of that die left about 7,000
overflowing gcell edges, mostly two-pin nets from the north band to the
vertical channel or the west strip routed over the NW partition and the
NE partition, because the 105 um north band was full (run top_route_3).
The die is therefore also 60 um taller, which widens the north band to
165 um. That die's global route left 668 overflowing edges, and its
detailed route kept about 100 shorts over the NW partition's north-west
corner, where the NW and SW state buses turn north past the NW and NE
ingress (run top_route_4). The west strip is therefore 200 um, and the
die 50 um wider again. The notch keeps a third of the width and 40% of the
height.

The notch's lower edge at 1569 um clears the cluster, and the east arm's
upper register band ends there. The east arm's pairs are placed from the
notch downwards, which leaves the south-east area for the final merge and
the APB logic.

4 Partitions and channels
=========================

The partitions are placed as given in the following table, for the
current abstract. Each is mirrored
so that its inner edges face its neighbours, and so that its south-east
corner in R0, which holds the clock pin and the diagonal exchange, lies at
the centre of the cluster.

=============  ===========  ======================
Instance       Orientation  Lower-left corner
=============  ===========  ======================
``u_quad_nw``  R0           (209.76, 856.12)
``u_quad_ne``  MY           (910.34, 856.12)
``u_quad_sw``  MX           (209.76, 150.28)
``u_quad_se``  R180         (910.34, 150.28)
=============  ===========  ======================

The two channels carry soft placement blockages, so that only repeaters
and the clock trunk are placed there. Each clock pin lies about 50 um from
the centre of the cluster.

5 SRAM pairs
============

Each SRAM is matched to its quadrant and word half by tracing its
``dout1`` pins to the ``st_rd_data`` pins of a partition, and no instance
name is assumed. The low half (bits 31:0) is placed in R0 and the high
half in MY, so that both port-0 address edges face outwards and the port-1
address pins of both macros face the gap. Only R0, MX, MY and R180 are
used, because the macros' vertical met4 supply rings must cross the top's
horizontal met5 straps. The pairs are placed as given in the following
table.

=========  ==================  =====================  =====================
Quadrant   Arm                 Low half (R0)          High half (MY)
=========  ==================  =====================  =====================
NW         North, lower        (209.76, 1717.68)      (749.34, 1717.68)
SW         North, upper        (209.76, 2175.32)      (749.34, 2175.32)
SE         East, lower         (1807.80, 683.40)      (2347.38, 683.40)
NE         East, upper         (1807.80, 1141.04)     (2347.38, 1141.04)
=========  ==================  =====================  =====================

The outer address edges and the gap carry 20 um soft halos, while the
``dout1`` and ``din0`` edges are left open for the register bands.

The kit's Liberty limits the address and mask pins to 0.04 ns of slew,
measured from 10% to 90%, which is 0.030 ns in the cell library's terms.
Every address pin therefore has its own ``dfxtp_4``, ``inv_16`` and
``clkinv_16``, and every mask pin a ``clkinv_16`` with a constant input.
After the power grid the chains are traced from the pins, and every
``clkinv_16`` is fixed in the free site nearest its pin before any other
cell, so that the four ``addr1`` pins 0.68 um apart on the south edge get
the four rows nearest the macro. Each ``inv_16`` is then fixed next to its
``clkinv_16``, and each register next to its ``inv_16``. The nets between
them are kept from buffering. At placement the worst pin sees 0.0377 ns
at the slow corner (run top_place_6).

6 Pins
======

The top's pins are placed as given in the following table, for the
current abstract. Pins on the west edge are on met3 and pins on the south
edge on met2.

=========================================  =====  ========================
Ports                                      Edge   Position (um)
=========================================  =====  ========================
``pix_se_*``, ``pix_sw_*``                 West   y = 19 to 139
``pix_nw_*``, ``pix_ne_*``                 West   y = 1528 to 1614
``scan_en``, ``test_mode``, ``scan_*``     South  x = 250 to 450
``rst_n``, ``clk``                         South  x = 1678, 1690
``trig_valid``, ``trig_word``              South  x = 1848 to 2108
``pclk``, ``presetn``                      South  x = 2168, 2180
``apb_*``                                  South  x = 2208 to 2768
=========================================  =====  ========================

``clk`` enters at the middle of the vertical channel, where the trunk
starts on its way to the cluster centre.

7 Power grid
============

The standard-cell grid has met1 rails, met4 straps of 1.6 um every
27.14 um and met5 straps of 1.6 um every 27.2 um for each net. met5
carries power alone, and signals route on met1 to met4. The partitions'
met4 straps and the SRAMs' met4 rings (``vccd1`` and ``vssd1``) are joined
by macro grids wherever the top's met5 straps cross them. The
specification's static drop limit of 3% per rail is shared as 1.0% inside
the partition and 2.0% at the top, with 4 mW per SRAM. The top is fed from the chip's supply pads,
one every 217.6 um (every eighth strap of each net) on the four outer
edges of the L. The notch's edges carry no feed.

8 Clock tree
============

The top's clock tree is built by the flow's clock hooks and has four
parts. A ``clkbuf_16`` (``clk_entry``) beside the ``clk`` pin takes the
port's load. From it a trunk of eight ``clkbuf_16``, at most 220 um apart,
runs up the vertical channel and west along the channel between the
partition rows to the cluster centre, where the last one drives the four
partition clock pins. A second ``clkbuf_16`` (``clk_top``) beside the
entry buffer is the root of the tree for the top's registers, which the
tree builder makes on listed nets only: the root's net, the output of
every clock gate, and the net of a ``clkbuf_8`` beside the ``pclk`` pin.
The trunk is not listed, so it stays as placed. The SRAM clock pins are
taken off the clock before the builder runs, because it would give the
macros a tree of their own, and are then joined to the nearest ungated
leaf of the register tree.

The builder gives the clock gates a shallower tree than the registers, so
gated registers come early. A partition's registers stand after its clock
pin by the mean of its view's minimum and maximum clock tree path. Delay
cells (``clkdlybuf4s50_2``, about 1.0 ns each at the slow corner) are
therefore inserted ahead of every clock gate whose registers come more
than 0.25 ns early, and ahead of the top root, or of the trunk where the
top is late, until the top's ungated registers stand within half a cell
of the partitions' registers. The arrivals after the tree at the slow
corner, with placement parasitics, are given in the following table.

=========================================  ===================
Sinks                                      Arrival (ns)
=========================================  ===================
Partition clock pins                       2.91
Partition registers, pin plus view         5.55
Top registers of ``clk``, 2,965            4.73 to 6.89, mean 5.36
SRAM clock pins                            4.92 to 5.60
=========================================  ===================

The widest spread is in the first merge of the north pair, whose snapshot
registers stand up to 1.3 ns after the mean.

9 Scan
======

Every register of the top is a scan flop from the floorplan on, and its
scan enable is ``scan_en``. The RTL wires each ``scan_in`` port through
two partition chains to a ``scan_out`` port. After global placement the
partition's last chain output is taken off the port and the top's
registers are inserted between the two, so that each of the eight chains
ends with a segment of top registers. The ``clk`` registers are ordered
in rows of 30 um from north to south and cut into eight runs, and the
southern run goes to ``scan_out[5]``. A synchroniser's first stage is
always followed by its own second stage, so no chain ends on it and its
output feeds nothing else. The segments are given in the following table.

=================  ====================================================
Chains             Top segment
=================  ====================================================
0 to 4, 6, 7       368 to 371 ``clk`` registers each
5                  371 ``clk`` registers, ``scan_lockup_pclk``, 93 ``pclk``
                   registers
=================  ====================================================

The ``pclk`` domain has no scan port of its own, so its registers end
chain 5 behind a lockup latch (``dlxtn_1``) clocked by the last ``clk``
register's clock. The latch is open while ``clk`` is low, so a ``pclk``
edge that the tester gives together with the ``clk`` edge still takes the
previous bit. ``scan_out[5]`` is constrained against ``pclk``. The SRAM
address registers are ``sdfxtp_4``, so the next register's scan input
adds a short wire to each driver chain's first net.

10 Floorplan checks
===================

The placed top is held to the targets given in the following table.

=====================  ========================================================
Target                 Rule
=====================  ========================================================
Notch                  Hard blockage and obstructions on met1 to met5, no row,
                       cell, wire or pin inside it
Channels               Both partition channels wider than 0 and at most 40 um
Orientation            Every macro in R0, MX, MY or R180, partitions as in
                       section 4
Clock corner           Every partition clock pin within 60 um of the cluster
                       centre
Pin sides              ``pix_*`` west, every other signal port south, ``clk``
                       below the vertical channel
Routing layers         Signals at most met4, no signal shape or pin on met5,
                       both supplies on met5
SRAM drivers           Every address and mask pin driven by a ``clkinv_16``
                       within 30 um
SRAM driver chains     Every address pin with its own register and ``inv_16``,
                       each within 20 um of the cell that it drives
=====================  ========================================================

11 Routing and closure
======================

The top is routed by its own global-route stage, which keeps the few
hundred overflowing gcell edges that remain around the cluster centre and
the north-west corner for the detailed router to clear, and then by the
flow's detailed route without antenna repair. Timing, electrical and
clock misses of the routed top are then repaired by an ECO on the routed
database, a scripted stage of the top flow that saves a database after
each of its steps.

The ECO reads the global route's parasitics, which see the detours that
the detailed route followed. It moves the register clock pins that the
tree builder hung on the nets between its levels to the nearest leaf,
gives the far clock pins of the long leaves a ``clkbuf_8`` of their own
and the clk port registers more than 0.3 ns ahead of their mean a
``clkbuf_4``, and repairs slew and capacitance 20% inside their limits,
setup with 0.2 ns and hold with 0.3 ns to spare. Only the new and resized
cells are legalised, with the cluster channels blocked. The nets that
changed are routed globally again, and the whole top is then routed again
in detail on the guides, because the detailed router stops on pins of
untouched nets whose old wires leave no access point.

The margins follow from the routed top of run t12, where the global
route's parasitics read hold 0.26 to 0.38 ns better, and the longest
nets' slew up to half as large, as extraction does. A second round that
reads extracted parasitics, takes out the delay cell ahead of the top
root and buffers the long clock nets cleared every clock check, but its
new global route detoured other nets across the die, so it is not part
of the flow (run record top_eco_1). The routed top keeps the antenna
misses of its detailed route.
