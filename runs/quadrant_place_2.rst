..
   ----------------------------------------------------------------------
   quadrant_place_2.rst              Synthesis script for timing
   ----------------------------------------------------------------------

==============================================
Run quadrant_place_2: stock synthesis script
==============================================

1 Cause
=======

The flow synthesises with ``SYNTH_ARGS = -noabc``, ``ABC_AREA = 1`` (whose
script maps for delay) and an empty ``ADDER_MAP_FILE``, which costs cells.
The same RTL was placed once with the stock settings (ABC's speed script
and the kit's adder map) to see what that setting buys. The stock netlist
maps the lanes' sums to ripple chains of full adders, each about 0.85 ns at
the slow corner:

.. code-block:: text

   1    0.008    0.136    0.801    4.130 v _16084_/COUT (sky130_fd_sc_hd__fa_2)
   ...
   1    0.005    0.160    1.028   12.105 v _16085_/COUT (sky130_fd_sc_hd__fa_1)
   1    0.003    0.104    0.663   12.768 v _16591_/SUM (sky130_fd_sc_hd__ha_1)
                                 -1.128   slack (VIOLATED)

2 Decision
==========

The flow keeps its settings. They give 52% more cells and 5.5% more
synthesised area, and 2.4 ns of slack that the stock script does not have.
The figures of the two placed databases are given in the following table.

=================================  ===============  ===============
Figure                             Stock            Flow settings
=================================  ===============  ===============
Synthesised cells                  12,200           18,590
Synthesised area (um2)             143,327          151,235
Setup WNS, func, slow (ns)         -1.128           +1.295
Setup TNS, func, slow (ns)         -12.534          0.000
Hold WNS, fast, unrepaired (ns)    -0.137           -0.112
Placed cell area (um2)             183,460 (43.4%)  189,509 (44.9%)
=================================  ===============  ===============

Only the functional mode was timed on the stock netlist, and it was not
given to the floorplan check or the early sign-off run.
