..
   ----------------------------------------------------------------------
   top_route_5.rst                   Top rebuilt on the q11 partition
   ----------------------------------------------------------------------

=============================================
Run top_route_5: the top at its causes, t14
=============================================

1 Set-up
========

Run t14 built the top from synthesis on the partition of run q11 (649.06 x
647.36 um), so that the cluster shrank by 23.9 um in x and 38.1 um in y
and the scripts gave the room to the vertical channel and the north band.
Each miss of run t13 was taken to the stage that made it:

=================================  ===============================================
Miss of t13                        Change for t14
=================================  ===============================================
Frame controls, setup -1.66 ns     one copy of the ingress's input registers and
                                   frame state machine per quadrant (design
                                   review L5)
Top registers 1.0 ns late, entry   a trunk of its own from the entry buffer to the
net slew 1.23 ns                   registers' centroid, clock-net repair in the
                                   tree builder (L6)
Estimates 1.05 ns optimistic       layer and wire RC fitted to t13's extraction
                                   (specification, section 12.5)
SRAM address chains buffered       chain nets held dont-touch by every repair (L7)
1,268 antenna nets                 diodes on the global routes in a session of
                                   their own, 10% ratio margin
=================================  ===============================================

Placement used the platform's wire values, and the clock tree onwards the
fitted ones. The clock tree was built three times on the same placement.
The first used the partition views written without wires (run record
quadrant_route_4). The second, on the corrected views, hung each SRAM
clock pin on the nearest leaf net: a pin 390 um from its leaf buffer was
clocked 2 ns after the leaf's registers, and the global route showed
hold -0.50 ns at the SRAM address pins:

.. code-block:: text

   u_state_nw.g_half[1].u_sram/addr1[7] (sky130_sram_1kbyte_1rw1r_32x256_8)    8.614    8.115   -0.499 (VIOLATED)
   clkbuf_leaf_66_clk_top_net_regs/X    0.051 pF   2.142 ns   9.248 ^ u_state_nw.g_half[1].u_sram/clk1

The third gave every SRAM clock pin a ``clkbuf_8`` of its own beside the
pin, fed from the net that feeds the nearest leaf buffer.

2 Result
========

The balance put the top's registers at 7.346 ns and the partitions'
registers at 7.374 ns (slow corner, placement estimates), with 50 delay
cells, most of them ahead of the partitions' trunk. The stages are given
in the following table.

==================  ==========  ==========  ==========  ========
Stage               Setup WNS   Hold WNS    Antenna     Overflow
==================  ==========  ==========  ==========  ========
Placement           +1.915 ns   +0.146 ns   --          --
Clock tree          met         -0.016 ns   --          --
Global route        +0.41 ns    -0.19 ns    1,154 nets  0
Diodes              +0.46 ns    -0.21 ns    3 nets      0
==================  ==========  ==========  ==========  ========

Placement is timed with ideal clocks, in every mode and corner one corner
a session. The clock tree row is the repair's own, with placement
estimates, and the global route rows use the fitted layer values on the
global routes. The global route of t12 had kept 299 overflowing edges.
This one converged to none in 30 extra iterations. The diode stage placed
2,450 diodes and 797 jumpers in its first round and 111 diodes in its
second, in two minutes.
