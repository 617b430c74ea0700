..
   ----------------------------------------------------------------------
   quadrant_cts_1.rst                First clock tree and the outline
   ----------------------------------------------------------------------

==============================================
Run quadrant_cts_1: tree, hold and the outline
==============================================

1 Cause
=======

The outline of run q5 was sized for 8.5 points of taps, tree and repair.
The placed database of q5 was taken once through the clock tree and the
flow's timing repair after it, to measure what the tree and hold repair
really add. The tree used ``clkbuf_16`` at its root and at its sinks:

.. code-block:: text

   [INFO CTS-0050] Root buffer is sky130_fd_sc_hd__clkbuf_16.
   [INFO CTS-0051] Sink buffer is sky130_fd_sc_hd__clkbuf_16.
   [INFO RSZ-0046] Found 660 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 640 hold buffers.

2 Result
========

The cell area before and after the tree is given in the following table,
in points of the q5 core (422,539 um2).

=================================  =============  ==========
Cells                              Area (um2)     Points
=================================  =============  ==========
Placed database of q5              191,380        45.3
Clock buffers and inverters        +15,891        +3.8
Hold buffers (``dlygate4sd3``)     +6,376         +1.5
Other repair                       +2,766         +0.7
After the tree and repair          216,413        51.2
=================================  =============  ==========

Taps, port buffers, placement repair, the tree and hold repair added
9.2 points over the synthesised and scan cells, and the RTL had grown by
1.1% since the first synthesis. With routing repair still to come, the
freeze would have been above 50%. The outline now takes the upper end of
the plan's range, 10 points, and is 661.02 x 666.40 um (run q6). The
figures of the two outlines are given in the following table.

=================================  ===============  ===============
Figure                             q5, 8.5 points   q6, 10 points
=================================  ===============  ===============
Die (um)                           649.98 x 655.52  661.02 x 666.40
Utilisation placed                 45.3%            43.8%
Utilisation after tree and hold    51.2%            49.4%
Hold buffers                       640              563
Setup WNS placed, func (ns)        +2.223           +2.272
Setup WNS after the tree (ns)      +0.487           +0.705
Hold WNS after repair (ns)         +0.100           +0.099
=================================  ===============  ===============

In q5, with clocks propagated, the setup slack fell from +2.223 ns to
+0.487 ns, and hold was +0.100 ns at the fast corner. The timer reported
2.07 ns of setup skew between a lane register (3.12 ns of latency) and the
clock pin of a clock gate (1.42 ns), and q6 showed the same (1.99 ns), so
the gated branches are not yet balanced against the free ones. The tree's
buffer list, the insertion delay and that skew are the next work on the
tree. Routing, DRC and the drop were not run.
