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
stand-in: 649.98 x 655.52 um, written from the partition's placed database
at the slow and the fast corner. The east arm now stands against the
core's east edge, so that the smaller partition widens the vertical
channel (138.92 um) and the north band (127.08 um) instead of the east
margin.

2 Result
========

The floorplan check passed all 55 items, and the placed top passed the
supply, placement and constraint checks in every mode. Timing failed at
every partition boundary:

.. code-block:: text

   12.125 ^ u_quad_nw/clk (trg_quadrant)
   -7.522    4.603   macro clock tree delay
   -2.926    1.677   library setup time
   -3.801   slack (VIOLATED)

The abstract was written before the partition's clock tree, so its clock
pin carries the load of every flop (2.5076 pF) on one net, and the model
holds a clock tree delay of 7.5 ns. Every boundary path takes it in setup
and in hold. The figures are given in the following table, with the
stand-in of run top_place_3 for comparison.

=========================================  ==============  ==============
Figure (slow setup, fast hold, ns)         top_place_3     top_place_4
=========================================  ==============  ==============
Setup WNS, func                            +1.111          -4.206
Setup TNS, func                            0               -54.961
Setup WNS, shift and capture               +1.739          +1.113
Hold WNS, every mode                       +0.085          -7.253
Setup WNS, func, top registers only        (not taken)     +0.032
Hold WNS, top registers only               (not taken)     +0.131
Buffers added by repair                    328             990
Standard-cell area, taps in (um2)          222,098         253,529
=========================================  ==============  ==============

Between top registers, the worst path runs from ``u_regfile.snap_east`` in
the south-east area to ``u_merge_north.snap_data[10]`` in the north band,
about 2 mm, through 18 repeaters, with 0.032 ns to spare. The SRAM address
pins show the slew of run top_place_3 (0.0875 ns median, 0.127 ns at
worst, against 0.04 ns).

3 Failed or not run
===================

The early sign-off run on this database stopped in ``sdc``,
``constrained`` and ``exceptions``, because the abstract has no view for
the typical corner:

.. code-block:: text

   error run: corner tt_025C_1v80: there is no file build/trg_quadrant/results/trg_quadrant_typ.lib

The early run of the top_place_3 database, placed with the stand-in views,
which have a typical view, gave SIGNOFF PARTIAL with ``lock``,
``constrained``, ``exceptions``, ``sdc`` and ``placement`` passed.
Boundary timing can be judged only once the abstract is written from a
database with a clock tree, at each corner in a session of its own, with
a typical view as well. Global routing, the clock tree and IR drop were
not run.
