..
   ----------------------------------------------------------------------
   quadrant_route_3.rst              Routed partition signed off
   ----------------------------------------------------------------------

=============================================
Run quadrant_route_3: routed sign-off
=============================================

1 Set-up
========

Run q10 took the placed database of q9 (candidate depth 2, named scan port
buffers, a port buffer at every scan input, repair margins of 30% on slew
and 20% on capacitance) through the clock tree with the split of wide
leaves, global and detailed routing, fill and GDS on 6 cores. With the
layer adjustments of run q8 the global router moved wiring from met1 and
met2 to met3 and met4, with no overflow:

.. code-block:: text

   met1             40602         24260           59.75%             0 /  0 /  0
   met2             67925         36825           54.21%             0 /  0 /  0
   met3             69980         24849           35.51%             0 /  0 /  0
   met4             47690         13024           27.31%             0 /  0 /  0

Detailed routing took 19 minutes, and the antenna check after it found 10
nets, which one round of diodes and rerouting cleared. The views for the top
were written from the routed database and the whole sign-off was run.

2 Result
========

Every check passed or had nothing to judge. The five failures of the
first pass were the pending rows of run q8, which no longer matched a
miss and were removed. A second run on the same database, in the report
folder that the top's level check reads, then ended in
``SIGNOFF PASS trg_quadrant: 28 passed``. The first pass showed:

.. code-block:: text

   PASS  clocks       15 of 15 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          9 of 9 items passed
   FAIL  electrical   19 of 20 items passed
         fail pending/*: nothing fails under the pending row trg_quadrant:electrical: remove the row
   ...
   SIGNOFF FAIL trg_quadrant (not signed off): 23 passed; failed: power, ir, parasitics, electrical, record

The figures of q8 and q10 are given in the following table, at the slow
corner unless noted.

=====================================  ===============  ===============
Figure                                 q8               q10
=====================================  ===============  ===============
Setup WNS, func (ns)                   +0.420           +0.675
Hold WNS, fast (ns)                    +0.085           +0.084
Recovery WNS (ns)                      +1.652           +1.689
Mean clock arrival (ns)                2.584            2.576
Port register offset (ns)              0.272            0.254
Clock pin slew, typical (ps)           149.7            123.2
Slew and capacitance misses            13               0
Nets without parasitics                8                0
Static drop, VDD                       not run          0.015% (0.28 mV)
Power, workload, typical               not run          15.9 mW
Router violations, DRC markers         0, 0             0, 0
Cell area (um2)                        202,342 (48.0%)  201,422 (47.8%)
Antenna diodes                         1,433            1,224
=====================================  ===============  ===============

The worst setup path runs from ``pix_abort`` to the state write enable,
and the worst hold path from ``pix_valid`` to the line buffer's beat
register, both port paths that the budgets shape:

.. code-block:: text

   setup/func/ss_100C_1v60   0.6753 ns, pix_abort to u_state_buffer.st_wr_en$_DFF_PN0_/D
   hold/func/ff_n40C_1v95    0.084303 ns, pix_valid to u_line_buffer.beat_valid$_DFF_PN0_/D
   port_skew/func/ss_100C_1v60/clk  0.25445 ns (at most 0.3), u_word_pipe.offset_q[64]$_DFF_P_/CLK
                             at 2.321, mean 2.576
   drop/VDD                  0.015444 % (at most 1), 0.278 mV at hold1595 (4.14, 402.56)

3 Not checked
=============

The drop is fed at the 288 crossings of each net's straps with the top's
met5, with the phase of the NW placement, and the top's own met5 is left
to the top. The timing views use the flow's extraction at nominal RC for
all three corners. Metal density was not checked by the sign-off run.
The port register offset keeps 46 ps below its limit at the slow corner.
