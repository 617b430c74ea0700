..
   ----------------------------------------------------------------------
   quadrant_place_1.rst              First partition placement
   ----------------------------------------------------------------------

=========================================
Run quadrant_place_1: first placement
=========================================

1 Set-up
========

The partition's RTL was synthesised for the first time and taken through
ORFS placement at full size on 4 cores, with scan flops from the floorplan,
the four chains stitched after global placement, and the first outline of
649.98 x 650.08 um with the core flush to the die. The synthesis gave the
figures from which the outline is sized:

.. code-block:: text

       18590 1.51E+05 cells
      Chip area for module '\trg_quadrant': 151235.046400
   scan: 3861 flops replaced by scan flops
   scan: chains of 966 966 966 963 flops

2 Result
========

The placed partition passed the constraint, supply and placement checks in
the three modes, the early sign-off run (lock, placement taps, sdc,
constrained, exceptions) and the floorplan check with 13 of 13 targets. The
figures of the placed database are given in the following table.

=================================  ====================
Figure                             Value
=================================  ====================
Setup WNS, func, slow (ns)         +1.295
Setup WNS, shift and capture (ns)  +38.795
Hold WNS, fast, unrepaired (ns)    -0.112
Global route overflow              0
Cell area                          189,509 um2 (44.9%)
=================================  ====================

The worst functional path ran from the line buffer's ``restart`` register
into the candidate sorter's list (10.15 ns with a setup time of 0.68 ns on
the ``sdfrtp_1``). The worst recovery path was the ``rst_n`` tree, at
3.13 ns of slack. A global route of the placed database used 45% of met1
and met2 and 10% of met3 and met4, with no overflow on any layer.

The clock tree, detailed routing, DRC and IR drop were not run. Hold is
shown before any hold repair, which the flow does after the tree.
