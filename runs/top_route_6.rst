..
   ----------------------------------------------------------------------
   top_route_6.rst                   Detailed route of the current top
   ----------------------------------------------------------------------

======================================================
Run top_route_6: diodes, halo and channels, t16 to t19
======================================================

1 Cause
=======

The detailed routes of runs t14 and t15 stalled with thousands of shorts
on met1 and met2 (run record top_route_5). The marker report of t14's
fifth pass (6,375 markers) puts every one of them within 100 um of a
partition edge, most at the cluster's outer corners and against the NE
partition's east edge, where its west-edge pins (157 on met3, every
second track) face the vertical channel:

=====================================  =======
Distance from the nearest partition    Markers
=====================================  =======
Under 5 um                             1,157
5 to 20 um                             2,272
20 to 50 um                            2,849
50 to 100 um                           95
Over 100 um                            2
=====================================  =======

Within 30 um of the partitions, t14 had about 1,100 antenna diodes,
1,180 logic cells and 650 registers, against none, 290 and 250 in the
routed top of run t13. Two changes were tested on t14's own databases
before a new run was started.

The flow's detailed route of t14's global route without the diodes (a
copy of ``5_1_grt_global.odb``) began with 18,240 violations, against
42,660 with them, and converged like run t12:

.. code-block:: text

   Number of violations = 18240, 8138, 7446, 954, 162, 63   (passes 0 to 4, t14 without diodes)
   Number of violations = 42660, 24381, 21819, 10619, 7554  (passes 0 to 4, t14 with diodes)

The diodes are therefore the main cause. Of the 1,153 nets over the rule
at the global route, only 34 end on a partition pin. The rest end on
repair buffers and registers, and the diodes stood beside those sinks.

The ECO's first round on the same global route without diodes still
began its route with 61,356 violations. The flow's detailed route of the
ECO's database gave the same 61,356, and a new global route in the
ECO's route stage gave more at the same point of the first pass (18,517
against 15,915 at half of it), so the cause lies in the ECO's database,
not in its guides. That round
added 906 repair buffers and 740 hold buffers to t14's placement, which
had been repaired with the platform's wire values. Its legalisation, with
the cluster channels blocked, moved a repeater of a net through the
column channel up to 714 um out of it, and the worst setup path went
from +0.28 ns to -0.45 ns across the legalisation (run t16, below).

2 Changes
=========

The changes are given in the following table.

===============================  ===================================================
Stage                            Change
===============================  ===================================================
Floorplan                        No rows within 30 um of the cluster's outer edges
                                 (specification, section 12.2)
Placement, tree and ECO          A buffer that the blocked channels push more than
                                 100 um goes back and is legalised with the
                                 channels open
Clock tree                       After the delay cells of about 1 ns, clock
                                 buffers of about 0.16 ns take up the rest of the
                                 balance between the top and the partitions
Global route                     Antenna jumpers only, no diodes
ECO route                        One round of diodes after the route, then the
                                 whole top routed again (``eco_antenna.tcl``)
===============================  ===================================================

3 Runs
======

Run t16 (build folder top20) had the halo and the jumpers. Its clock tree
left the partitions' registers 0.465 ns ahead of the top's, because one
delay cell adds 1.072 ns, and it was stopped in its ECO to add the fine
balance and the channel rule. Run t18 (top21) has every change. The
stages of t14 and t18 are given in the following table.

==================  ==============  ==============
Stage               t14             t18
==================  ==============  ==============
Placement, setup    +1.915 ns       +2.134 ns
Clock balance       7.346, 7.374    6.922, 6.945
GRT overflow        0               0
Antenna nets, GRT   1,154 to 3      1,099 to 522
ECO repair          906 + 740       657 + 884
ECO setup, hold     +0.66, +0.13    +0.10, +0.14
Route, pass 0       106,739         30,550
Route, pass 4       stopped         884
==================  ==============  ==============

The clock balance row gives the mean arrival of the top's registers and
of the partitions' registers at the slow corner with placement
estimates. In t14 the global route stage placed diodes (to 3 nets), and
in t18 jumpers alone (to 522 nets). The ECO repair row counts its repair
buffers and hold buffers, and its setup and hold are read on the global
route's parasitics after its incremental global route. The ECO moved 100
buffers back into the channels, and its setup held across the
legalisation (+0.10 ns before and after). The route of t18 converged in
48 minutes on 7 threads:

.. code-block:: text

   Number of violations = 30550, 13615, 12778, 2801, 884, 427, 221, 219, 218, 209, 58, 44, 32, 32, 0

4 Antennas after the route
==========================

After the route, 680 nets broke the antenna rule. The round of diodes
after the route placed 1,974 diodes, and its incremental detailed route
stopped at once:

.. code-block:: text

   [ERROR DRT-1231] Pin u_cfg_nw.cfg_offset\[57\]$_DFF_PN0_/RESET_B does not have access point

No diode stood within 3 um of that register, and the same pin failed
with padded diodes and the other cells held, so the round now takes up
every signal wire and routes the top again on its guides. Run t18 was
finished without diodes. Its routed database, with the diodes and the
whole top routed again, is run t18a: the route converged to no
violation in 55 minutes, and 198 nets still broke the rule after the
one round. A second round was not run.

5 Sign-off and flat timing
==========================

Run t18 was signed off with ``--record``. Every group passes except the
four that are given in the following table, each with its pending item.

============  ===================================================================
Group         Result
============  ===================================================================
antenna       680 nets over the rule, on met1 to met3 at repair-buffer and
              register inputs (t18a: 198 nets)
slack         setup -0.295 ns at ss, 11 of 9,173 endpoints, -2.088 ns in all;
              hold +0.095 ns at ff
electrical    20 pins over the 0.75 ns slew limit at ss, 19 of them clock pins
              (up to 3.275 ns), 17 at tt and 9 at ff;
              ``u_state_se.g_half[0].u_sram/dout1[17]`` at 30.3 fF against
              27.56 fF
clocks        port register skew 0.968 ns at ss and 0.573 ns at tt, against
              0.5 ns
============  ===================================================================

The worst setup path runs from ``u_regfile.state_addr[5]`` through 19
repeaters and 3 mm of wire, across the south-east area to the state
memories and back, to ``u_regfile.pmt_write[8]``. The slew misses are
inputs of leaf buffers behind three long level nets, one of the top's
register tree (up to 3.28 ns) and two of its clock-gate tree (up to 2.59
ns), and the late leaves also give the port-register skew. The
tree builder places its level buffers at the branch points of the sink
clusters, and the top's registers surround the partition cluster, so
some branch points fall in its channels. ``clkbuf_5_6_0_clk_top_net_regs``
stands in the column channel at (861, 647) and drives four leaf buffers
about 900 um north, in the north band, through the channel. The tree
builder's own clock-net repair (``-repair_clock_nets``, 300 um between
buffers) left that net whole. Repeaters on such nets after the tree, or
sink groups by region round the cluster, were not tried.

Flat timing of both levels on the sign-off parasitics gives the figures
in the following table (``scripts/flat_timing.py``, folder
``build/flat/t18``).

======  =======  ==========  ==========  ==========  =============
Corner  Mode     Setup (ns)  TNS (ns)    Hold (ns)   Budgets over
======  =======  ==========  ==========  ==========  =============
slow    func     -0.333      -2.510      +0.408      12
slow    shift    +2.013      0.000       +0.408      12
slow    capture  +2.013      0.000       +0.408      12
fast    func     +4.148      0.000       +0.081      5
fast    shift    +9.143      0.000       +0.081      6
fast    capture  +9.143      0.000       +0.081      6
======  =======  ==========  ==========  ==========  =============

At the slow corner, the setup budgets over are the frame controls
(``pix_sof`` up to 8.05 ns and ``pix_valid`` up to 7.48 ns into NE,
against 6.25 ns), ``pix_abort``, ``scan_in``, ``st_rd_data`` and
``st_rd_en`` of SW, ``st_wr_en`` and ``cand_done``. The others, at both
corners, are hold figures of the candidate outputs, ``st_rd_en`` and
``scan_out``, up to 0.22 ns below the budget of zero. Flat hold is met
everywhere, so those hold budgets are conservative. The frame controls
still reach NE up to 1.8 ns after their budget, with the per-quadrant
copies in place.

The routed floorplan check (59 items), the layout measurements (13
items), the scan shift of the top and the four-state reset simulation of
its final netlist pass on t18.

6 Second ECO round, t19
=======================

Run t19 is the ECO's second round on t18a, with the parasitics extracted
from its route. It put 11 repeaters on the long clock nets, among them
the register tree's ``clknet_5_6_0`` and the clock-gate tree's
``clknet_1_0_0`` and ``clknet_1_1_0``, and repaired setup from -0.65 ns
to +0.12 ns and hold to +0.06 ns on those parasitics. Its new global
route of the whole top kept 228 overflowing gcell edges (139 on met3),
and its detailed route came down to 9 violations and stayed there:

.. code-block:: text

   Number of violations = 16696, 6733, 6207, 567, 46, 16, 16, 13, ... 10, 9, 9, 18, 9

The markers are shorts of one net with the NE partition. Its guide runs
from a repeater in the column channel into the partition's area on met1
to met4, which the router cannot leave. The 50 regions of the global
route's final congestion report all lie where the two cluster channels
cross, between x = 850 and 1000 um and y = 800 and 1000 um, where the
round's clock repeaters and the buffers returned to the channels meet. The run was stopped after 23
passes and was neither finished nor signed off.

7 Not run
=========

A second round of diodes on t18a was not run, and t18a was judged by the
sign-off's antenna group alone. The clock repeaters were not tried in the
first ECO round, where an incremental global route of such nets had not
ended in runs t13 and t14.
