..
   ----------------------------------------------------------------------
   top_route_1.rst                   First global route of the top
   ----------------------------------------------------------------------

======================================
Run top_route_1: first global route
======================================

1 Set-up
========

The clock-tree database of run top_cts_2 was routed globally by the
flow's own step, on met1 to met4 with the platform's layer adjustment of
0.2, on 4 cores. Repair at global route was limited to the worst tenth
of the endpoints, as after the tree. The resources that the router saw
are given in the following table.

=====  ===========  ==========  ==========  =========
Layer  Direction    Original    Derated     Reduction
=====  ===========  ==========  ==========  =========
met1   horizontal   813,363     631,206     22.40%
met2   vertical     701,406     540,785     22.90%
met3   horizontal   513,265     401,532     21.77%
met4   vertical     347,482     249,867     28.09%
=====  ===========  ==========  ==========  =========

2 Result
========

The route did not converge. The router's congestion reports, written
every fifth extra iteration, give the overflow in the following table.
Each report lists at most 20,000 cells, so the totals are lower bounds.

==========  ================  ========================================
Iteration   Overflow          Overflow in cells of zero capacity
==========  ================  ========================================
5           50,988 or more    41,186
10          35,615 or more    29,461
==========  ================  ========================================

Most of the overflow lies in cells of zero capacity, where the router
has pushed wires over a macro because no free track was left around it.
Sorted by region with the extents of that run's floorplan, the overflow of
iteration 10 is given in the following table.

=====================================  ===========  ========
Region                                 Direction    Overflow
=====================================  ===========  ========
Over ``u_quad_ne``                     vertical     9,826
Over the SRAMs                         both         9,378
Over ``u_quad_se``                     both         4,203
Vertical channel                       vertical     1,982
South strip                            horizontal   1,768
North band                             horizontal   1,142
=====================================  ===========  ========

3 Diagnosis
===========

The channel check of design review finding R12 holds: the channels
between the partitions carry almost nothing (66). The shortage is
between the north of the die and its south-east. The partition cluster
blocks met1 to met4, so every net from the north band or the north arm
to the east arm, the south-east area or the south strip must run along
the west strip or the vertical channel. Of the placed nets, 434 join
the north (above y = 1523 um) to the east or the south, and 334 of those
join only unnamed logic, which is the read-back and write logic between
the register file in the south-east and the NW and NE configuration
banks and state pairs in the north. The NE and SE state buses (146 wires
each) also need a vertical run in the channel from the partitions' east
pins to the SRAMs' north and south edges. That is about 730 vertical
tracks, against about 290 that the 117 um channel offers on met2 and met4
after derating and the met4 straps.

The floorplan note had judged that the vertical channel could be narrow
because the state buses cross it. That was wrong: the north-to-south
traffic needs about 2.5 times its capacity.

4 Next
======

Two fixes were identified. The vertical channel can be widened to about
350 um, which moves the east arm and the notch and changes the die, and
run top_route_2 tried it. The traffic can be cut in the RTL, by reading back each
configuration bank's pending set through a 16-bit multiplexer inside the
bank, so that the 576 read-back wires become 64. Detailed routing, fill
and the GDS were not run, because the global route did not converge and
setup still failed by 1.67 ns.
