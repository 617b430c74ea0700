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

3 Detailed route and ECO
========================

The flow's detailed route on the global route with diodes began with
42,660 violations, nearly all shorts on met1 and met2, and came down
slowly:

.. code-block:: text

   Number of violations = 42660   (pass 0)
   Number of violations = 24381, 21819, 10619, 7554, 6375, 5414, 4959   (passes 1 to 7)

It was stopped after 70 minutes. The global route of the same
placement also showed that the SRAM driver registers' Q nets, which are
held dont-touch, carried the scan input of a flop up to a millimetre
away (128 nets, slew up to 1.7 ns at the inv_16 inputs, hold -0.18 ns on
a scan input that repair could not reach). Each such load now goes
behind a tap buffer beside the register, in the scan stitching and in
the ECO.

The ECO's first round then ran on the global route itself, since its
route replaces every wire and its repair reads the global route's
parasitics. Its figures, with those parasitics, are given in the
following table.

=====================  ==========  ==========  ==========
Step                   Setup WNS   Hold WNS    Slew pins
=====================  ==========  ==========  ==========
Global route           +0.46 ns    -0.21 ns    1,662
Repair of slew         +0.67 ns    -0.21 ns    85
Repair of hold         +0.67 ns    +0.13 ns    85
Incremental route      +0.66 ns    +0.13 ns    195
=====================  ==========  ==========  ==========

The slew count is against the flow's design-wide 0.75 ns target. What
remains is mostly the clock trees' level nets, which repair does not
touch (the clock-gate tree's leaf inputs at up to 1.65 ns), and nets
with many diodes at about 1.0 ns. The ECO's repeaters on long clock nets
(44 of them at a 0.7 ns threshold) were tried once, and the incremental
global route of their nets had not ended after 8 minutes, as in run t13,
so the round runs without them.

The ECO's detailed route began with 106,739 violations and had 85,015
after its second pass, again nearly all shorts on met1 (37,254) and met2
(38,333), and was stopped. The global route had used every track of met1
and met2 where it needed them ("Global adjustment: 0%"), so a third
attempt reserves part of them for the detailed router (0.5, 0.4, 0.2 and
0.1 on met1 to met4, set in ``route_pre.tcl`` for this attempt) and
repeats the global route,
the diodes, the ECO and its route.

With those reserves the global route no longer converged. Its overflowing
gcell edges stood at 3,298, 1,809 and 1,967 after 5, 10 and 15 extra
iterations, and the run was stopped there. The placement picture of t14
(``doc/images/kylite_trg_placed.png``) shows why: the top's logic packs
into dense patches against the partitions' north, south and east edges,
where their pins are, and neither the full tracks nor the reserved ones
give the detailed router room there. The next step is at placement, to
spread those patches (a lower target density or cell padding near the
cluster), and it was not run.

4 A lower placement density, t15
================================

Run t15 placed the same netlist at a target density of 0.40 in place of
0.55, to spread the patches. Its scan stitching first stopped on a
synchroniser whose two stages the timing-driven placement had parted by
a buffer, and the stitching now searches through buffers. The patches
came out thinner but still against the pin edges. The clock tree put the
top's registers at 6.835 ns and the partitions' at 6.474 ns, and the
global route converged to no overflow, with setup -0.64 ns and hold
-0.10 ns on its parasitics before any repair (t14: +0.41 ns and
-0.19 ns). After its diodes (1,226 nets down to 2), the flow's detailed
route began with 49,910 violations, again nearly all shorts on met1
(16,384) and met2 (15,726), against 42,660 for t14. The spreading alone
therefore does not explain the shorts. What the two placements share and
t12 (21,000 violations in its first pass) did not is about 2,500 antenna
diodes on the global routes, up to 33 on one net, each with a free site
on either side. Their share of the shorts was not measured, and the route
was stopped in its second pass.

5 Not run
=========

The top has no routed layout of the current RTL, so its sign-off, flat
timing, the reset and scan simulations of its final netlist, the layout
measurements, the routed floorplan check and the hand-off views were not
run on it. The reserves on met1 to met4 were taken out of
``route_pre.tcl`` again, since the global route converged only without
them.
