..
   ----------------------------------------------------------------------
   top_route_3.rst                   Global route of the wider die
   ----------------------------------------------------------------------

======================================================
Run top_route_3: read chain, wider die, clear channels
======================================================

1 Cause
=======

Runs top_route_1 and top_route_2 spilled several hundred nets over the
partitions, the SRAMs and the notch. A congestion survey of those runs
found the west strip and the vertical channel full at y = 1189 um (about
230 and 246 wires against about 235 and 245 tracks after derating), and
on the wider die of top_route_2 hundreds of repair buffers in the 40 um
cluster channels, whose nets then had no route but the channel. The
partition's abstract was not at fault: routed alone, the 2,007 nets on
partition pins converged with no overflow.

2 Change
========

- The four state memories return APB reads through one registered
  64-bit chain (design review, L3), and the configuration banks return
  16 wires each (L2).
- The die is 2820 x 2555 um: the west strip is 150 um and the vertical
  channel 236.44 um. The notch keeps its height and a third of the width.
- Each legalisation after placement and after the clock tree runs once
  with hard blockages over the cluster channels and holds the clock
  cells, so that repair buffers leave the channels.
- The clock nets lose their non-default rules before global routing, and
  global-route repair is skipped.

3 Result
========

Placement, clock tree and global route ran in build folder top13 (run
t10). The figures are given in the following table.

=========================================  ==============  ==============
Figure                                     top_route_1     top_route_3
=========================================  ==============  ==============
Die (um)                                   2670 x 2555     2820 x 2555
Setup WNS placed, func, slow (ns)          -1.646          +1.957
Setup after the tree (ns)                  -1.668          met, no repair
Hold buffers after the tree                --              583
Overflow at extra iteration 5              50,988          7,533
Overflow at extra iteration 30             not reached     7,121
Of which in gcells of zero capacity        41,186          6,059 of 6,667
=========================================  ==============  ==============

The router's final report shows the use of each layer:

.. code-block:: text

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1            714062        198601           27.81%             4 /  0 / 2249
    met2            609523        213598           35.04%             0 /  4 / 3893
    met3            453953         85246           18.78%             5 /  1 / 529
    met4            280614         39528           14.09%             1 /  2 / 450

The overflow left the vertical channel and the east arm. About 120 nets
still cross macros, and those sampled are two-pin nets between the north
band (y = 1526 to 1613 um) and the vertical channel or the west strip,
for example a buffer at (938, 1526) driving one at (1529, 1137), routed
straight over ``u_quad_ne``. The legal path runs along the north band,
whose 105 um carry the NW and NE ingress, configuration banks and first
merge, and the NW pair's data band. The north band is now the bottleneck.

4 Run t11: a taller die
=======================

A die 60 um taller (2820 x 2615 um) widens the north band to 165 um and
moves the notch up by 36 um, keeping 40% of the height. Placement gave
+1.031 ns, and the tree met setup with 453 hold buffers. The stock global
route stage ended with 668 overflowing gcell edges:

.. code-block:: text

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1            749825        248954           33.20%             2 /  0 / 156
    met2            639865        261958           40.94%             0 /  3 / 229
    met3            476777         92730           19.45%            12 /  0 / 223
    met4            294684         45580           15.47%             0 /  2 / 60

The rest lies in two spots: the west strip just above the NW partition's
north-west corner (y = 1450 to 1550 um), where the NW and SW state buses
turn north past the NW and NE ingress, and the cluster centre, where the
diagonal exchange nets (``xd_pix``, ``xd_pers``) of both pairs cross the
clock trunk's last buffer. The stock stage stops on any overflow, and its
incremental pass after power recovery stops again even with
``-allow_congestion``, so the top now runs its own global route stage,
which writes the guides with the overflow and leaves it to the detailed
router.
