..
   ----------------------------------------------------------------------
   top_place_5.rst                   Partition views with the clock tree
   ----------------------------------------------------------------------

==================================================
Run top_place_5: partition views with its tree
==================================================

1 Cause
=======

In run top_place_4 every boundary path failed by several nanoseconds. The
partition's views had been written from its placed database, before its
clock tree. OpenSTA holds the clock tree path of a block's Liberty
(``min_clock_tree_path`` and ``max_clock_tree_path``) to be part of the
block's arcs, and takes it out again while the clock is ideal. Those views
gave 7.52 and 10.78 ns of tree, taken from the unbuffered clock net, while
their arcs held none of it. A path out of the partition therefore started
before the clock edge, and a path into it had to arrive 7.5 ns early:

.. code-block:: text

    0.000    0.000 ^ u_quad_nw/clk (trg_quadrant)
   -9.004   -9.004 ^ u_quad_nw/cand_done (trg_quadrant)
   ...
           12.125 ^ u_quad_nw/clk (trg_quadrant)
   -7.522    4.603   macro clock tree delay
   -3.091    1.512   library setup time

A latency on the top's own registers and SRAM clock pins, equal to the
partition's insertion delay, was tried on the same database. It moved the
top's side of every boundary path by the latency (``3.000 15.500 clock
network delay (ideal)``) and left the partition's side as it was, so it
does not cancel the fault. With views that do contain the tree it would
count the tree twice.

2 Fix
=====

The views were written again from the partition's database after its
clock tree (``4_cts``, propagated clocks), one corner a session. Their
arcs now hold the tree (``cand_done`` 4.47 ns at the slow corner) and the
clock tree path is 2.63 to 3.29 ns. With ideal clocks the timer places
the partition's registers on the ideal edge at each corner, which is where
the intended tree places the top's registers, so the top's SDC sets no
latency before the tree:

.. code-block:: text

    0.000    0.000 ^ u_quad_nw/clk (trg_quadrant)
    1.668    1.668 ^ u_quad_nw/cand_done (trg_quadrant)
   ...
           12.125 ^ u_quad_nw/clk (trg_quadrant)
   -2.631    9.494   macro clock tree delay
   -1.479    8.015   library setup time

The views of a placed partition cannot serve boundary timing at the top.
Until the partition's routed views exist, the top is placed with views
from its clock-tree database (``QUAD_VIEWS`` pointed at that copy).

3 Result
========

The top was placed again with the same RTL and floorplan, and timed with
one corner a session. The figures are given in the following table.

=========================================  ==============  ==============
Figure                                     top_place_4     top_place_5
=========================================  ==============  ==============
Clock tree path in the slow view (ns)      7.52 to 10.78   2.63 to 3.29
Setup WNS, func, slow (ns)                 -3.977          -0.569
Setup TNS, func, slow (ns)                 -52.472         -9.367
Setup WNS, shift and capture, slow (ns)    +1.237          +1.126
Hold WNS, fast, every mode (ns)            -7.265          +0.091
Standard-cell area, taps in (um2)          241,179         265,888
=========================================  ==============  ==============

The worst functional path runs from ``u_quad_ne/cand_list[26]`` through
the first merge into ``u_merge_north.sum_pers[2]``, 11.1 ns after the
partition's pin. The snapshot path from ``u_regfile.snap_east`` to
``u_merge_north.snap_data`` follows at -0.481 ns. Both are within the 5%
of the period (0.63 ns) that placement may leave to the clock tree and
routing stages.

The flow's own placed check times both corners in one session, and there
the fast corner takes the slow view's clock tree path (hold -1.229 ns on
``u_quad_se/cand_list[102]``, whose fast arc is 1.48 ns). Hold is
therefore judged in a session with the fast corner alone, as sign-off
times it.

4 Not run
=========

The SRAM address pins were not changed in this run (0.1266 ns at worst,
median 0.0865 ns). The clock tree, global routing and IR drop were not
run. The figures rest on the SRAM's typical-only Liberty and on views of
a partition that is not yet routed, so they are estimates.
