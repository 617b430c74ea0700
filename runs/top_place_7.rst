..
   ----------------------------------------------------------------------
   top_place_7.rst                   Depth-2 placement with top scan
   ----------------------------------------------------------------------

==============================================
Run top_place_7: depth-2 views and top scan
==============================================

1 Cause
=======

``CAND_DEPTH`` went from 4 to 2, which narrows ``cand_list`` from 120 to
60 bits at every partition port, so the views and the placement of run
top_place_6 no longer matched the RTL. No routed partition of depth 2
existed, so the partition's own flow was run unchanged up to its clock
tree in a separate build folder, and its views were written from that
``4_cts`` database, one corner a session. The clock tree path of the new
views is given in the following table.

======  ==================  ==================
Corner  Minimum (ns)        Maximum (ns)
======  ==================  ==================
slow    2.438               2.849
typ     1.374               1.621
fast    0.943               1.120
======  ==================  ==================

The partition's ``views.tcl`` ends with ``return`` at the top level when
no LEF is asked for, which OpenROAD reports as an error, so the view loop
stops after the typical corner. The fast view was written by the same
command on its own.

2 Change
========

The top's registers became scan flops after the floorplan (3,058 of
them), and the eight top segments were stitched after global placement
(specification, section 9.3, and integration notes, section 7). Synthesis gave 8,637 cells, against
9,489 at depth 4.

3 Result
========

The placed top was timed by the flow's placed check, with both corners in
one session. The figures are given in the following table.

=========================================  ==============  ==============
Figure                                     top_place_6     top_place_7
=========================================  ==============  ==============
Setup WNS, func, slow (ns)                 +0.241          -1.646
Setup TNS, func, slow (ns)                 0.000           -22.351
Setup WNS, shift and capture (ns)          +0.998          -11.204
Standard-cell area, taps in (um2)          262,016         297,123
=========================================  ==============  ==============

Placement is not within 5% of the period. The worst path is the first
merge of the north pair, 25 levels from the partition pin to the sum
register, with 7 ns of repeaters along the way:

.. code-block:: text

    0.000    0.000 ^ u_quad_nw/clk (trg_quadrant)
    1.259    1.259 ^ u_quad_nw/cand_list[23] (trg_quadrant)
    ...
    0.292   13.278 v place17318/X (sky130_fd_sc_hd__buf_12)
            13.293 v u_merge_north.sum_column[2]$_SDFF_PP0_/D (sky130_fd_sc_hd__sdfxtp_1)
   -0.479   11.646   library setup time
            -1.646   slack (VIOLATED)

The scan flop's setup (0.479 ns against about 0.3 ns for ``dfxtp_1``) and
a different placement account for the loss against top_place_6. The path
needs a shorter first merge in the RTL or a placement of the north merge
against the partitions' candidate pins.

The shift and capture misses were a constraint fault. Chain 5 now ends on
a ``pclk`` register, while ``scan_out[5]`` was still constrained against
``clk``, so the crossing's bound of 12.5 ns met a 20 ns output delay.
``scan_out[5]`` is now constrained against ``pclk`` in every mode.

4 Not run
=========

The placed check was not repeated after the constraint change. The
figures rest on the SRAM's typical-only Liberty and on views of a
partition that is not yet routed, so they are estimates.
