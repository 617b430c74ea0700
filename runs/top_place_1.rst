..
   ----------------------------------------------------------------------
   top_place_1.rst                   First top-level placements
   ----------------------------------------------------------------------

====================================
Run top_place_1: first placements
====================================

1 Set-up
========

The top was taken through ORFS placement at full size (2670 x 2555 um, 12
macros) on 4 cores. The partition abstract did not exist yet, so a
stand-in LEF and Liberty of the partition's planned size and pin table
were used, with a clock-to-output of 1.6 ns and a setup of 0.6 ns at the
slow corner. Every figure of this run rests on that stand-in and on the
SRAM's typical-only Liberty, and is an estimate.

2 Faults and fixes
==================

The first placements stopped or passed with four faults of the flow set-up.

Global placement stopped on the SRAM address drivers, which had been
marked do-not-touch:

.. code-block:: text

   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin '...u_drv_csb1/A' is dont_touch. Cannot insert a buffer.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net ...csb1_n

Only the inverter's output net (to the SRAM pin) is now kept from
buffering, and the inverter itself is left free.

The pins placed in the floorplan were placed again at random by the I/O
placer, because the stage variables of the placement step drop
``FOOTPRINT_TCL``, so ``clk`` ended on the north edge. The pins are now
placed with status FIXED, which the placer leaves alone (``Number of I/O
0``).

Rows reached into the notch, and about 12,000 taps stood there unconnected
(``PSM-0038 Unconnected shape on net VDD at (1786.180um, 1656.240um)``).
The floorplan now ends every row at the notch's west edge, and the taps
fell from 44,423 to 32,409.

Repair buffers had no supply (``FAIL 20868 supply pins are not on a supply
net``), since the flow connects supplies only at the power grid. The
placement hook now runs ``global_connect`` ahead of detailed placement.

3 Result
========

With the fixes, and the top RTL, the placed top passed the supply,
placement and constraint checks in every mode. The figures before and
after the fixes are given in the following table.

=================================  ===============  ===============
Figure                             Before           After
=================================  ===============  ===============
``clk`` on the south edge          no (north)       yes
Taps in the notch                  about 12,000     0
Supply pins off a supply net       20,868           0
Setup WNS, func, slow (ns)         (stopped)        -0.277
Hold WNS, fast (ns)                (stopped)        0.069
=================================  ===============  ===============

The worst path was the 32-bit frame counter of the final merge, mapped as
a chain of 27 half adders (run top_place_2). Global routing, the clock
tree and the IR drop were not run.
