..
   ----------------------------------------------------------------------
   floorplan_history.rst             Die size and routing closure of the top
   ----------------------------------------------------------------------

================================================
Floorplan history: die size and routing closure
================================================

1 Die size
==========

The die grew from 2670 x 2555 um (run t7) to 2870 x 2615 um (run t12) in
three steps, each set by the global route of the die before it. The
partition's abstract was not at fault at any step: routed alone, the
2,007 nets on partition pins converged with no overflow (run record
top_route_3). The dies are given in the following table.

=====  ===========  ===========  ==========  ==========  ==================  ==================
Run    Die (um)     West strip   Vertical    North band  Global route        Record
                    (um)         channel     (um)
                                 (um)
=====  ===========  ===========  ==========  ==========  ==================  ==================
t7     2670 x 2555  120          116.84      --          not converged,      ``top_route_1``
                                                         35,615 or more at
                                                         iteration 10
t10    2820 x 2555  150          236.44      105         7,121 edges         ``top_route_3``
t11    2820 x 2615  150          236.44      165.16      668 edges           ``top_route_3``
t12    2870 x 2615  200          236.44      165.16      299 edges           ``top_route_4``
=====  ===========  ===========  ==========  ==========  ==================  ==================

The widths are those with the partition of 661.02 x 666.40 um. A dash
marks a width that the run records do not give.

1.1 West strip and vertical channel
-----------------------------------

The global route of t7 spilled several hundred nets over the partitions,
the SRAMs and the notch, because the west strip and the vertical channel
were full. About 230 and 246 wires crossed them at y = 1189 um, against
about 235 and 245 tracks after derating (run records top_route_1 and
top_route_2). The largest groups were the four 64-bit state read buses
to the register file and the configuration read-back. Both now return
through one narrow path (design review, L2 and L3), and the die was made
150 um wider, 30 um for the west strip and 120 um for the vertical
channel.

1.2 North band
--------------

The global route of t10 left about 7,000 overflowing gcell edges, mostly
two-pin nets from the north band to the vertical channel or the west
strip routed over the NW and NE partitions, because the 105 um north band
was full. The die was therefore made 60 um taller, which widened the
north band to 165 um and moved the notch up by 36 um, keeping 40% of the
height.

1.3 North-west corner
---------------------

The global route of t11 left 668 overflowing edges, and its detailed
route was stopped at iteration 45 with 58 violations. At iteration 15
all 186 violations were shorts over the NW partition's north-west
corner, where the NW and SW state buses turn north past the NW and NE
ingress:

.. code-block:: text

    (('Short', 'met4'), 81), (('Short', 'met3'), 45), (('Short', 'met2'), 39), (('Short', 'met1'), 21)

The west strip was therefore widened to 200 um, and the die by 50 um. The
detailed route of t12 reached 0 violations.

2 Routing and closure
=====================

The top is routed by its own global-route stage, which keeps the few
hundred overflowing gcell edges left around the cluster centre and the
north-west corner for the detailed router to clear, and then by the
flow's detailed route without antenna repair. Timing, electrical and
clock misses of the routed top are repaired by an ECO on the routed
database, a scripted stage of the top flow that saves a database after
each of its steps (run record top_eco_1).

The ECO reads the global route's parasitics, which see the detours that
the detailed route followed. It moves the register clock pins that the
tree builder hung on the nets between its levels to the nearest leaf,
gives the far clock pins of the long leaves a ``clkbuf_8`` of their own
and the ``clk`` port registers more than 0.3 ns ahead of their mean a
``clkbuf_4``, and repairs slew and capacitance 20% inside their limits,
setup with 0.2 ns and hold with 0.3 ns to spare. Only the new and resized
cells are legalised, with the cluster channels blocked. The nets that
changed are routed globally again, and the whole top is then routed again
in detail on the guides, because the detailed router stops on pins of
untouched nets whose old wires leave no access point.

The margins follow from the routed top of run t12, where the global
route's parasitics read hold 0.26 to 0.38 ns better, and the longest
nets' slew up to half as large, as extraction does. The figures before
and after the ECO are given in the following table, from the sign-off
checks on each detailed route.

=================================  ===============  ===============
Figure                             t12              t13
=================================  ===============  ===============
Setup WNS                          -5.53 ns         -1.659 ns
Hold WNS, worst corner             -0.88 ns         +0.201 ns
Pins over the slew limit           1,371            301
Nets over the antenna rule         1,365            1,268 (router)
=================================  ===============  ===============

A second round that read extracted parasitics, took out the delay cell
ahead of the top root and buffered the long clock nets cleared every
clock check, but its new global route detoured other nets across the
die, so it is not part of the flow. The routed top keeps the antenna
misses of its detailed route.

3 Open
======

The widths for the partition of 649.06 x 647.36 um, a vertical channel
of 260.36 um and a north band of 203.24 um, are computed from the
placement scripts. No run in this record was made with them.
