..
   ----------------------------------------------------------------------
   top_place_8.rst                   Placement after the first-merge fix
   ----------------------------------------------------------------------

======================================================
Run top_place_8: candidate register and bank read-back
======================================================

1 Cause
=======

Run top_place_7 missed placed timing by 1.646 ns on the north first merge,
and run top_route_1 found 302 read-back wires of the NW and NE
configuration banks among the nets that overload the vertical channel.
Two RTL changes answer both (design review, findings L1 and L2):

- ``trg_merge_pair`` registers the strongest entry of each candidate list,
  the hit counts and the track bits before the merge. The latency grows
  from 22 to 23 cycles of the 24 allowed.
- ``trg_cfg_bank`` selects the ``PMT_CFG`` word that the register file
  reads and registers it, so each bank returns 16 wires in place of 151.

2 Result
========

The flow, the floorplan and the partition's routed views (run q10) were
those of run top_place_7. The placed top was timed by the flow's placed
check at the slow corner, with scan flops, clock gates, 5% derates and
0.375 ns of uncertainty, ideal clocks. The figures are given in the
following table.

=========================================  ==============  ==============
Figure                                     top_place_7     top_place_8
=========================================  ==============  ==============
Setup WNS, func, slow (ns)                 -1.646          +2.033
Setup TNS, func, slow (ns)                 -22.351         0.000
Setup WNS, shift and capture (ns)          -11.204         +2.176
Standard-cell area, taps in (um2)          297,123         239,576
Scan flops                                 3,058           3,280
=========================================  ==============  ==============

The worst path now runs from the ingress's beat register to the NW
partition's ``pix_abort`` pin, which the partition's view charges with
its clock tree path and setup:

.. code-block:: text

    0.000    0.000 ^ u_ingress.valid_q[0]$_DFF_PN0_/CLK (sky130_fd_sc_hd__sdfrtp_2)
    ...
    0.013    5.856 ^ u_quad_nw/pix_abort (trg_quadrant)
   -2.210    9.915   macro clock tree delay
   -2.026    7.889   library setup time
             2.033   slack (MET)

Placement is within 5% of the period in every mode. The standard cells
shrank by a fifth, because the repeaters of the long first merge and of
the 302 read-back wires are gone, and the logic now gathers in the north
band, the vertical channel and the south strip.

3 Not run
=========

Hold is not judged before the clock tree (-1.040 ns with ideal clocks).
The figures rest on the SRAM's typical-only Liberty.
