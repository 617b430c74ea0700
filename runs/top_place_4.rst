..
   ----------------------------------------------------------------------
   top_place_4.rst                   Placement with the partition abstract
   ----------------------------------------------------------------------

==============================================
Run top_place_4: the partition's own abstract
==============================================

1 Set-up
========

The top was placed with the partition's abstract in place of the
stand-in: 661.02 x 666.40 um, at the slow and the fast corner. The top now
works on its own copy of the abstract, because a partition run removed
the views in the middle of an earlier top run (``cannot read file
build/trg_quadrant/results/trg_quadrant_slow.lib``). The east arm now
stands against the core's east edge, so that a partition smaller than the
planned 669.30 x 669.12 um widens the vertical channel (116.84 um) and the
north band (105.32 um) instead of the east margin. Pins now sit on their
tracks.

2 Result
========

The floorplan check passed all 55 items, the damaged copy failed seven of
them, and the placed top passed the supply, placement and constraint
checks in every mode. Timing failed at every partition boundary:

.. code-block:: text

   12.125 ^ u_quad_nw/clk (trg_quadrant)
   -7.522    4.603   macro clock tree delay
   -2.926    1.677   library setup time
   -3.801   slack (VIOLATED)

The abstract models the partition before its clock tree: its clock pin
carries the load of every flop (2.52 pF) on one net, and the model holds
a clock tree delay of 7.5 ns. Every boundary path takes it in setup and
in hold. The figures are given in the following table, with the stand-in
of run top_place_3 for comparison.

=========================================  ==============  ==============
Figure (slow setup, fast hold, ns)         top_place_3     top_place_4
=========================================  ==============  ==============
Setup WNS, func                            +1.111          -3.977
Setup TNS, func                            0               -52.472
Setup WNS, shift and capture               +1.739          +1.237
Hold WNS, every mode                       +0.085          -7.265
Setup WNS, func, top registers only        (not taken)     +1.026
Hold WNS, top registers only               (not taken)     +0.128
Buffers added by repair                    328             742
Standard-cell area, taps in (um2)          222,098         241,179
=========================================  ==============  ==============

An earlier placement with a 649.98 um abstract left only 0.032 ns on the
snapshot path from ``u_regfile.snap_east`` in the south-east area to
``u_merge_north.snap_data[10]`` in the north band, about 2 mm and 18
repeaters apart. That path moves with the placement and is the one to
watch. The SRAM address pins show the slew of run top_place_3 (0.087 ns
median, 0.126 ns at worst, against 0.04 ns).

3 Failed or not run
===================

``make early-top`` stops, because the abstract has no view for the
typical corner, which sign-off also times:

.. code-block:: text

   Missing partition abstract build/trg_quadrant/results/trg_quadrant_typ.lib

An early run with the slow view standing in as the typical one passed
``lock``, ``constrained``, ``exceptions`` and ``placement``. Its ``sdc``
check failed only on the derate rule for a macro with a typical view
alone, which that stand-in causes. Boundary timing can be judged only once
the abstract is written from a database with a clock tree, at each corner
in a session of its own, with a typical view as well. Global routing, the
clock tree and IR drop were not run.
