..
   ----------------------------------------------------------------------
   quadrant_cts_2.rst                Clock entry and tree balance
   ----------------------------------------------------------------------

=============================================
Run quadrant_cts_2: clock entry and balance
=============================================

1 Cause
=======

The first tree (run q6) put 3.13 ns of mean insertion on the registers at
the slow corner, and the port registers spread from 3.05 to 3.45 ns, so
the latest lay 0.32 ns from the mean and missed the 0.3 ns that the
sign-off allows. The timer showed where the time went on a free register:

.. code-block:: text

   2    0.162    0.700    0.534    0.534 ^ clk (in)
   1    0.080    0.154    0.577    1.110 ^ delaybuf_8_clk/X (sky130_fd_sc_hd__clkbuf_16)
   1    0.011    0.056    0.263    1.374 ^ clkbuf_regs_0_clk/X (sky130_fd_sc_hd__clkbuf_16)
   4    0.205    0.322    0.441    1.815 ^ clkbuf_0_clk_regs/X (sky130_fd_sc_hd__clkbuf_16)

The ``clk`` pin sits in the south-east corner and the tree's root near
the centre, so the port's ``buf_4`` drove about 470 um of wire (162 fF)
and reached the first buffer with a 0.70 ns slew. That cost 1.1 ns before
the first branch, common to every sink.

The tree builder puts the 47 clock gates on a tree of their own and
balances the registers behind them against the free ones with delay
buffers. Its estimate of a branch is made with met3 wire and no long-wire
buffers, and it placed two delay buffers above the gates of the state
read registers and the line buffer's row registers, which lie at the west
and south edges. Those port registers then came 0.3 ns after the mean:

.. code-block:: text

   3.449832 {u_state_buffer.data_background[30]$_DFF_P_/CLK}
      <- clkbuf_3_4_0_u_state_buffer.data_clk/X   3.448  (5,449) fo=10
      <- clkbuf_0_u_state_buffer.data_clk/X       3.109  (46,354) fo=8
      <- u_state_buffer.u_data_gate.u_icg/GCLK    2.732  (46,359) fo=1
      <- delaybuf_0_clk/X                         2.384  (161,405) fo=2
      <- delaybuf_1_clk/X                         2.049  (235,443) fo=2

The 2 ns of setup skew that the timer reported is the clock-gating check
of a gate's ``GATE`` pin. A gate's clock pin always arrives ahead of its
registers, by the gate and the buffers below it, and those enable paths
kept 6.6 ns of slack.

2 Fix
=====

A ``clkbuf_16`` is placed beside the ``clk`` pin once the tree is built,
before the constraints are read again, so that the pin drives one input
and the long wire has a sharp edge. Before the tree is built the clock
wire is estimated on met4, where the router takes the long branches, and
the builder inserts a buffer every 100 um on them (``CTS_BUF_DISTANCE``),
so that its estimate of each branch holds after routing.

Each setting was tried on the same placed database and judged by the
register arrivals at placement. The figures are at the slow corner, and
the offset is that of the port register farthest from the mean of all
registers.

=====================================  ==========  ===============  ==========
Tree                                   Mean (ns)   Range (ns)       Offset (ns)
=====================================  ==========  ===============  ==========
Stock (run q6)                         3.129       2.762 to 3.450   0.321
Entry buffer                           2.867       2.500 to 3.188   0.321
Entry, buffers every 60 um             3.338       3.080 to 3.513   0.210
Entry, buffers every 100 um            2.863       2.497 to 3.120   0.257
Entry, buffers every 150 um            2.980       2.530 to 3.330   0.193
Entry, met4 estimate                   2.929       2.456 to 3.200   0.342
Entry, met4, buffers every 200 um      2.878       2.667 to 3.197   0.319
Entry, met4, buffers every 100 um      2.855       2.705 to 3.122   0.267
=====================================  ==========  ===============  ==========

The last setting has the lowest insertion and the narrowest range, and
the flow now uses it. Clusters of 20 or 30 sinks changed neither the
offset nor the mean by more than 45 ps.

3 Result
========

The partition was then taken through the flow to global routing (run q7).
The figures before and after the change are given in the following table.

=====================================  ===============  ===============
Figure                                 q6, stock tree   q7
=====================================  ===============  ===============
Mean insertion, slow (ns)              3.129            2.813
Mean insertion, fast (ns)              1.206            1.103
Port register offset, slow (ns)        0.321            0.227
Port register offset, fast (ns)        0.123            0.094
Clock gate pins, slow (ns)             1.712 to 2.463   1.485 to 2.084
Hold buffers after the tree            563              363
Worst setup or recovery slack (ns)     +0.705           +0.725
=====================================  ===============  ===============

The q7 arrivals are those at global routing, and q6's are at placement.
The clock-gating skew is still 1.84 ns, which is the delay of the gate
and its two buffer levels. Eight buffer stages of about 0.3 ns at the
slow corner remain between the pin and a free register, because the
builder balances the free registers against the gated ones. The routed
arrivals are judged by the sign-off run.
