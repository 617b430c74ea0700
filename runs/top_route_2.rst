..
   ----------------------------------------------------------------------
   top_route_2.rst                   Global route with a wider channel
   ----------------------------------------------------------------------

==============================================
Run top_route_2: a 347 um vertical channel
==============================================

1 Set-up
========

Run top_route_1 blamed the 117 um vertical channel. To judge that at
global route, the die was widened by 230 um (2900 x 2555 um) on the make
command line alone, with the notch's west edge moved to 1933 um so that
it stays a third of the width. The east arm then stands at x = 1838.16 um
and the vertical channel is 346.84 um. To save time, placement was not
timing-driven, and the global route made no repair. The scripts, the
netlist and the partition views were those of run top_cts_2.

2 Result
========

The router saw about 19% more tracks than in run top_route_1, but the
route did not converge either. The figures are given in the following
table. The reports list at most 20,000 cells, so the totals are lower
bounds.

=========================================  ==============  ==============
Figure                                     top_route_1     top_route_2
=========================================  ==============  ==============
Die (um)                                   2670 x 2555     2900 x 2555
Vertical channel (um)                      116.84          346.84
Overflow at extra iteration 5              50,988          35,560
Of which in cells of zero capacity         41,186          32,743
Overflow in the vertical channel           1,982 (it. 10)  not among the first ten regions
Setup WNS after the tree (ns)              -1.668          -3.117
=========================================  ==============  ==============

The overflow left the vertical channel, and now lies almost wholly in
cells of zero capacity over the four partitions, in both directions
(7,930 over ``u_quad_se`` horizontally, 5,043 over ``u_quad_nw``
vertically). The channel was one cause, and the wider die removes it,
but the remaining overflow is of another kind.

3 Open
======

Overflow over the partitions in every direction, with the channels
themselves no longer short, points at the partitions' abstract rather
than at the top's channels. The abstract is written with
``-bloat_occupied_layers``, so met1 to met4 are blocked over the whole
partition, and its pins stand on that blocked edge. Whether the router
can reach those pins from the channels, and how many of the 1,100 or so
partition pins it reaches only through the blockage, was not measured.
That is the next check, on the pin access report of the global route,
before the die or the RTL is changed. The run was stopped at extra
iteration 7. The figures rest on the SRAM's typical-only Liberty and on
views of a partition that is not yet routed, so they are estimates.
