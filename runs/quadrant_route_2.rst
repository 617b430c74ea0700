..
   ----------------------------------------------------------------------
   quadrant_route_2.rst              First sign-off of the routed partition
   ----------------------------------------------------------------------

=================================================
Run quadrant_route_2: first routed sign-off
=================================================

1 Set-up
========

Run q8 built the partition at a candidate depth of 2 from synthesis to
GDS on 5 and 6 cores, with the tree of run ``quadrant_cts_2``, global-route
adjustments of 0.6, 0.45, 0.2 and 0.15 on met1 to met4, and fill on met2
to met4. Detailed routing took 25 minutes against 40 in run q7, and
ended with no violation. The three timing views, the abstract and the
netlist were written from the routed database, and the whole sign-off
was run on it.

2 Result
========

The run ended in ``SIGNOFF FAIL`` with five checks failed:

.. code-block:: text

   FAIL  structure    5 of 6 items passed
         fail unread_input: 4 unread inputs not listed under [[allow]] what = "unread_input":
         st_rd_data[14], st_rd_data[30], st_rd_data[46], st_rd_data[62]
   FAIL  parasitics   0 of 3 items passed
         fail ss_100C_1v60: 8 of 19594 loaded nets have no or partial parasitics (unrouted or open?):
         g_lane\[0\].u_lane.sum2\[9\], scan_out[0], scan_out[1], scan_out[2], scan_out[3] and 3 more
   FAIL  electrical   12 of 19 items passed
         fail slew/func/ss_100C_1v60: 11 pins over; worst _16945_/X 2.022 ns (at most 1.486)
         fail capacitance/func/ss_100C_1v60: 2 pins over; worst _16945_/X 64.14 fF (at most 45.79),
         _15180_/Y 42.62 fF (at most 40.29)
         fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_in[1], scan_in[3]
   ERROR power        error run: the parasitics do not fit the layout
         (instance scan_port_buffer_scan_out\[1\]:A not found)
   ERROR ir           (the same)

Timing, clocks, routing, antennas, DRC, LVS, equivalence, the bench on
the RTL and both netlists, coverage and mutants passed. The figures are
given in the following table, at the slow corner unless noted.

=====================================  ==============================
Figure                                 Value
=====================================  ==============================
Setup WNS, func                        +0.420 ns (``pix_abort`` to ``st_wr_en``)
Recovery WNS, func                     +1.652 ns (``rst_n``)
Hold WNS, fast                         +0.085 ns
Mean clock arrival, slow and fast      2.584 ns and 0.971 ns
Port register offset, limit 0.3 ns     0.272 ns
Clock pin slew at typical, limit 150   149.7 ps
Router violations, DRC markers         0, 0
Cell area                              202,342 um2 (48.0%)
Mutants caught, all and control        90% and 75%
=====================================  ==============================

3 Causes
========

The four unread inputs are the stored hit flags. The partition writes each
patch's hit flag back for APB reads and never reads the stored one, which
the RTL states, so the configuration lists them.

The chain stitcher named the buffer that it adds at each scan output
after the port, brackets included (``scan_port_buffer_scan_out[1]``). The
extracted SPEF escapes them and the reader then takes the name as a bus
bit, so the eight nets on those buffers had no parasitics, and the power
and drop analyses stopped.

The flow buffers its ports during global placement, before the chains
exist, so the scan inputs had no port buffer. Hold repair happened to put
a delay cell at ``scan_in[0]`` and ``scan_in[2]``, and the other two met
their first flop directly.

An ``xor2_1`` in lane 0 drives a register 150 um away, and its detailed
route came out longer than the global router's estimate, 64 fF against a
limit of 46 fF. On a second net, seven antenna diodes added after the last
repair took a slew that had been repaired to its limit 6 ps over it.

4 Fix
=====

Port buffers of the chains are now named after the port without brackets
(``scan_out_1_buffer``), and a scan input with no port buffer gets one
beside its pin when the chains are stitched. Repair aims 30% inside the
slew limit and 20% inside the capacitance limit (``SLEW_MARGIN``,
``CAP_MARGIN``), so that routing and diodes do not push a net over. The
stored hit flags are listed under ``[[allow]]``. The partition was then
built again from synthesis (run q9).

The clock pin slew passed with 0.3 ps to spare. In the next build (q9)
the estimate after the tree already gave 138.6 ps at the typical corner,
on the line buffer's row registers at the south edge. The registers
behind that clock gate lie at three edges of the block, and one leaf net
of its tree reached seven of them over 226 x 258 um:

.. code-block:: text

   4    0.064    0.082    0.169    1.326 ^ clkbuf_0_u_line_buffer.pix_clk/X
   7    0.125    0.138    0.227    1.553 ^ clkbuf_2_2_0_u_line_buffer.pix_clk/X
                 0.139    0.008    1.561 ^ u_line_buffer.xv_out_pix[19]$_SDFF_PP0_/CLK

After the tree, each leaf net whose registers spread over 250 um or more
(width and height together) now gets a sibling ``clkbuf_16`` under the same
parent, beside its far half, so that no register gains a level. In q9 two
leaves were split, the worst register clock pin fell below 120 ps in the
estimate, and the mean arrival and the port register offsets did not
move. Run q9 was stopped at global routing and the partition was built
again from the tree (run q10).
