..
   ----------------------------------------------------------------------
   quadrant_route_4.rst              Partition on the locked outline
   ----------------------------------------------------------------------

=============================================
Run quadrant_route_4: the 649 x 647 um outline
=============================================

1 Set-up
========

The specification's outline for the frozen partition is at most
421,000 um2, the area that 50% utilisation at freeze gives. Run q11 built
the partition from synthesis to GDS on 649.06 x 647.36 um (1411 met2 and
952 met3 pitches, 420,175 um2), against 661.02 x 666.40 um for q10. The
RTL, the synthesis netlist (17,559 cells) and every flow setting were
those of q10, and the port budgets came from their new single file with
the same written constraints. The flow ran on 8 cores.

The views for the top were first written without wires: extraction in the
view session does not reach the timer until its SPEF is read back, and the
clock tree path read 1.74 to 2.02 ns instead of 2.33 to 2.78 ns. The view
script now reads the extracted wires back, and the views were written
again before the top's clock tree was built on them.

2 Result
========

The stages are given in the following table, at the slow corner.

==================  ==========  ==========  ==============  ========
Stage               Setup WNS   Hold WNS    Area (um2)      Overflow
==================  ==========  ==========  ==============  ========
Placement           +2.293 ns   -0.055 ns   182,914 (44%)   --
Clock tree          +0.83 ns    repaired    201,483 (48%)   --
Global route        +0.32 ns    --          206,563 (50%)   0
Routed              +0.65 ns    --          208,095 (50%)   --
==================  ==========  ==========  ==============  ========

Hold at placement is the fast corner's before hold repair. The global
router used met1 and met2 at 62% and 56%, and the detailed route took 26
minutes with no violation and no antenna left. The routed cells with taps
fill 49.9% of the core.

The sign-off run on this layout passed 27 checks and failed two.
``electrical`` found one enable net over its limits at the slow corner, a
``nor2_1`` that drives a clock gate's GATE pin 127 um away:

.. code-block:: text

   fail slew/func/ss_100C_1v60: 2 pins over; worst _26524_/Y 1.586 ns (at most 1.479)
   fail capacitance/func/ss_100C_1v60: 1 pins over; worst _26524_/Y 54.7 fF (at most 50.36)

The global route had read the net well inside the 20% capacitance margin.
``record`` failed on the die and core areas, which the new outline
changes on purpose. A repair stage on the routed partition's own
extraction (``flow/trg_quadrant/eco.tcl``, ``make eco-quadrant``) now
follows the detailed route: it extracts both corners, repairs slew and
capacitance 10% inside the limits, legalises only the new and resized
cells, and routes the partition again on its guides. The detailed router
read some of the flow's own routed wires as non-orthogonal (DRT-1010) in
an incremental route, so every signal wire is taken up first.

The repair found the same two pins over their limits on the extraction,
and one new cell cleared them (worst setup +0.52 ns, hold +0.08 ns on the
extraction). The full detailed route after it ended with no violation and
no antenna. The finishing stage and the views for the top were run again.

3 Sign-off
==========

``signoff run signoff/trg_quadrant.toml --record`` on the repaired layout
ended in ``SIGNOFF PASS trg_quadrant: 28 passed``, and its figures replace
those of q10 in the table of sign-off figures. The figures of q10 and q11
are given in the following table, at the slow corner unless noted.

=====================================  ===============  ===============
Figure                                 q10              q11
=====================================  ===============  ===============
Die area (um2)                         440,504          420,175
Core utilisation with taps             47.8%            49.9%
Setup WNS, func (ns)                   +0.675           +0.564
Hold WNS, fast (ns)                    +0.084           +0.081
Port register offset (ns)              0.254            0.259
Clock pin slew, typical (ps)           123.2            99.9
Static drop, VDD                       0.015%           0.020%
Power, workload, typical               15.9 mW          15.9 mW
Clock tree path in the view (ns)       2.21 to 2.69     2.34 to 2.77
=====================================  ===============  ===============

The worst setup path runs from ``rst_n`` to a clock gate's enable, and
the worst output path leaves 3.31 ns of the 6.25 ns budget:

.. code-block:: text

   setup/func/ss_100C_1v60         0.56389 ns (at least 0), rst_n to u_cand_sorter.u_list_gate.u_icg/GATE
   output_setup/func/ss_100C_1v60  3.3077 ns (at least 0), u_line_buffer.xv_out_pix[29]$_SDFF_PP0_/Q to xd_out_pix[5]
   drop/VDD                        0.020222 % (at most 1), 0.364 mV at clkbuf_entry_clk (639.86, 5.44)

The feed points of the sign-off's power check are those of the top's
floorplan of run t14, written by ``scripts/quadrant_power_sources.py``.

After the bench's ``gaps`` run gained the restart right after a frame
closes, the same layout signed off again with the same figures
(``SIGNOFF PASS trg_quadrant: 28 passed``).
