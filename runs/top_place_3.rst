..
   ----------------------------------------------------------------------
   top_place_3.rst                   Test controls free in the flow
   ----------------------------------------------------------------------

============================================
Run top_place_3: test controls and pin slew
============================================

1 Cause
=======

After run top_place_2 the flow left 136 slew violations, and a check of the
sign-off view found 264 at the slow corner. The worst were on the test
controls:

.. code-block:: text

   Pin                                     Limit     Slew    Slack
   u_quad_ne/test_mode                     0.750    9.118   -8.368 (VIOLATED)
   u_cfg_ne.u_active_gate.u_icg/SCE        0.750    6.980   -6.230 (VIOLATED)
   u_quad_ne/scan_en                       0.750    2.677   -1.927 (VIOLATED)

The functional SDC holds ``scan_en`` and ``test_mode`` at 0, and repair
leaves a net with a constant alone, so the two nets and the reset bypass
multiplexers behind them were never buffered.

2 Fix
=====

The flow now reads the functional SDC with ``TOP_IN_FLOW`` set, in which
case the two controls are free inputs with a 5 ns delay, and repair treats
their nets like any other. Sign-off and the placed checks read the same
file without the variable, so the case analysis holds there. The figures
before and after are given in the following table.

===================================  ==============  ==============
Figure                               top_place_2     top_place_3
===================================  ==============  ==============
Slew violations, flow's own view     136             24
Slew violations, sign-off view       264             152
Worst slew off the SRAMs (ns)        9.118           0.995
Setup WNS, func, slow (ns)           +1.536          +1.111
Setup WNS, shift and capture (ns)    +1.536          +1.739
Hold WNS, fast (ns)                  +0.077          +0.085
Buffers added by repair              230             328
===================================  ==============  ==============

The worst functional path now starts at ``u_quad_nw/cand_list[15]`` and
ends in ``u_merge_north.sum_row[1]``. The first merge takes 9.0 ns after
the partition pin, so it relies on the stand-in's 1.68 ns clock-to-output.
It cannot close if a real partition output uses the 6.25 ns output budget.

3 SRAM pin slew
===============

128 of the 152 sign-off violations are the SRAMs' address pins, against
the kit's limit of 0.04 ns. Every inverter sits within 16 um of its pin
(median 8.9 um), and the mask pins, whose inverters have a constant input,
reach 0.0325 ns. The address pins reach 0.088 ns (median) to 0.126 ns,
because the inverters' inputs have a slew of 0.34 ns (median) to 0.56 ns.
Synthesis merges the address registers of the two halves of a pair, so one
register drives both macros' inverters across the pair through repair
buffers.

A bench of single cells at the slow corner gives the pin slew for a
``clkinv_16`` with 1 fF of wire to the pin, as in the following table.

=========================================  ===============
Driver of the inverter                     Pin slew (ns)
=========================================  ===============
Ideal input                                0.033
``buf_16`` against the inverter            0.040
``dfxtp_4`` against the inverter           0.065
=========================================  ===============

The limit is therefore met only with a ``buf_16`` against each inverter,
the inverter within about 5 um of its pin, and one register per half. The
four ``addr1`` pins on the south edge stand 0.68 um apart, so their four
inverters, 11 um wide each, cannot all be that close. This is still open.

4 Not run
=========

Global routing, the clock tree, extraction, IR drop and the sign-off
electrical check were not run. The remaining 24 violations off the SRAMs
(0.75 to 1.0 ns) are left to the repair after the clock tree.
