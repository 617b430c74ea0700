..
   ----------------------------------------------------------------------
   top_route_11.rst                  Clock balance in the last ECO
   ----------------------------------------------------------------------

==========================================================================
Run top_route_11: the last ECO's clock balance, t27's sign-off, t28 to t30
==========================================================================

1 Causes and changes
====================

Sign-off of run t27's routed top ahead of its last ECO (the database of
run record top_route_10, section 3, finished to GDS) gave the following.

.. code-block:: text

   FAIL  antenna      0 of 1 items passed
         fail nets: 186 nets break an antenna rule
   FAIL  electrical   25 of 28 items passed
         fail slew/func/ss_100C_1v60: 41 pins over; worst place21102/A 0.8773 ns (at most 0.75)
   FAIL  clocks       23 of 24 items passed
         fail port_skew/func/ss_100C_1v60/clk: 0.60506 ns (at most 0.5),
              u_ingress.g_frame[0].valid_q[2]$_DFF_PN0_/CLK at 6.929, mean 6.324;
              40 of 200 port registers over
   FAIL  record       15 of 17 items passed
         fail cell_area_um2: 2.8556e+05, recorded as 3.021e+05 (within 6.04e+03)
         fail excepted_endpoints: 12262, recorded as 12132 (within 0.02)
   SIGNOFF FAIL kylite_trg (not signed off): 26 passed; failed: antenna, clocks, electrical, record

DRC, LVS, slack (setup +0.147 ns, hold +0.022 ns), IR and the other
groups passed. The antenna and slew misses are the last ECO's to mend,
as on t24. The record holds run t22f's figures, which the top of this
issue's floorplan no longer has. Two causes were read from the
database on sign-off's extraction.

- The gated registers spread from 0.63 ns early to 0.47 ns late against
  the ungated ones. The delay cells ahead of the gates each drive one
  gate alone, and a late gate's whole cell of 0.93 ns was more than it
  was late, so the last ECO, which could only take cells out, took
  none. Two of the late gates, the register file's and the SE state
  bank's, stand behind a buffer that the first ECO put in for slew; the
  north merge's snapshot gate hung on a leaf 240 um west of the tree
  buffer beside it.
- The port skew. The NW pixel registers and the NW frame-control copy,
  at the die's NW corner, hang on leaves that a repeater
  (``clk_route_3``, ``clk_route_1``) feeds from a level buffer at
  (861, 748), 1.5 mm away: on the flow's reading of the same
  extraction they came 0.58 ns after the mean of the 191 port
  registers that it finds, while the NE pixel registers came 0.32 ns
  before it. No tree buffer nearer the root lies within reach of the
  NW leaves.

The changes are in the last ECO only (``eco_final.tcl``).

- ``gate_balance.tcl``: each gate's registers are balanced again on
  sign-off's parasitics, both ways. For each gate the stage weighs
  taking out any of the delay cells and buffers that drive it alone, or
  moving its clock pin up the tree to a buffer within 100 um, together
  with up to two new delay cells and four new clock buffers ahead of its
  pin, each cell's delay as the routed top's own cells of its kind give
  it (0.935 ns and 0.209 ns on t27), and makes the choice nearest the
  gate's place, each cell counting 0.025 ns against it. The snapshot
  gates' place is 0.15 ns before the ungated registers' mean, for the
  candidates' hold-side budget (specification, section 9.1).
- ``port_balance.tcl``: the registers that take a pixel input or give a
  trigger output through logic alone are grouped by the clock buffer
  that drives them, and each group more than 0.1 ns before the latest
  group's mean less 0.25 ns gets clock buffers ahead of its buffer, or
  ahead of its registers where a delay cell or a gate drives them.
- ``eco_final_slew.tcl``, after the antenna rounds: the routed top is
  extracted at the slow corner in a session of its own
  (``eco_extract.tcl``, with the kit's cut resistances), slew is
  repaired 10% inside the limit on those wires, and only the nets that
  the repair changed are routed again, with one more antenna round if
  the rule breaks again. Tried in the antenna stage's own session
  first, the extraction rewrote that session's wires and the detailed
  router refused them (DRT-1010, non-orthogonal wires); without the
  flow's list of cells not to use the repair took a cell whose output
  pin lies above met4 (GRT-0029). On t27's first-ECO route the round's
  extraction found the same 41 pins as sign-off and the repair mended
  them with 48 cells; that test was stopped in its route.
- The last ECO's slew repair is 30% inside the limit again. At 50%
  (run record top_route_10) 17,771 pins of t27 lie over the margin
  against 2,852 at 30%: run t28 and the first try of t29 resized 3,011
  cells and added 1,056 buffers, and the incremental global route of
  t29's 7,912 changed nets had not ended after 75 minutes.
- The setup repair of the last ECO skips buffer removal: run t30's
  stopped at its first move on the incremental global route
  (GRT-0703, no segment to the pin's position), where t29's, on the
  same flow, had not.
- An ECO's detailed route may stop 8 times on a pin without access
  point (DRT-1231), each stop taking up the wires of that pin's cell,
  before every wire is taken up; t29's last ECO and the slew round's
  test each stopped three times on registers' ``RESET_B`` pins, and
  each stop costs about five minutes against an hour for the whole
  top.

2 Runs
======

Each run of this record works in a clone of main on the partition views
of run q13 (the same layout as q14).

=====  ==========================================================  =========================================
Run    Made of                                                     Outcome
=====  ==========================================================  =========================================
t28    t27's first-ECO route, the last ECO of commit 3a4de1a       stopped in the last ECO's repair, for t29
       (gate balance both ways, slew 50% inside)
t29    t27's first-ECO route, the last ECO of commit 174109e       route of the last ECO stuck at 18,040
       (gate and port balances, slew 30% inside), its antenna      violations; finished and signed off
       rounds and slew round on the stages of commit aceb018       (section 3)
t30    commit 3a4de1a from t27's placement through                 last ECO's repair stopped (GRT-0703);
       ``make signoff-top``, from its first ECO on with commits    again at 95501fe, its route stuck at
       842f725 to aceb018; its last ECO again at commit 95501fe    17,075 violations; stopped
t31    t27's first-ECO route, the last ECO of commit 95501fe       route of the last ECO as t29's, without
       with the gate and port balances off (tolerances of 99 ns)   the balances (section 3); stopped
=====  ==========================================================  =========================================

3 Results
=========

Run t30's tree stage gave t27's balance (46 delay cells, top registers
at 6.765 ns against the partitions' 6.817 ns); its setup repair there
ended at +0.081 ns against t27's +0.070 ns, so taking the fences off
ahead of the tree changed the legalisation a little. Its first ECO's
route and antenna round reached no violation. Its routed port skew read 0.493 ns on the flow's
measure, against t27's 0.575 ns.

The last ECO's balances on sign-off's extraction read as follows, the
after figures with the new nets estimated from their placement.

=====================================  ======================  ======================
Figure                                 t29 (t27's route)       t30
=====================================  ======================  ======================
Gates changed, cells out, cells in     30, 18, 73              37, 29, 76
Gated registers against ungated,       -0.630 to +0.470 ns     --
before
Gated registers, after                 -0.256 to +0.277 ns     -0.247 to +0.531 ns
Port registers from their mean,        0.575 ns                0.493 ns
before
Port registers, after                  0.438 ns (0.28 ns but   0.269 ns
                                       for one register
                                       behind a buffer of the
                                       first ECO)
Cells new or resized, changed nets     770, 1,643              778, 1,684
Setup, hold after the repair           +0.15 ns, +0.02 ns      +0.07 ns, +0.05 ns
=====================================  ======================  ======================

The last ECO's detailed route did not converge on either. t29's went
33,230, 21,954, 21,320, 19,553, 19,099 and then down to 18,040, where it
stayed, with no time spent in its last passes; 10,000 of them are
shorts, 1,711 spacing, on met1 to met4, spread over the die with the
most in the NW corner and along the north band, between 3,378 nets, most
of them not among the ECO's. t30's stopped at 17,075 the same way. Both
had stopped twice on a pin without access point (DRT-1231) before the
try that routed. Run t31, the same ECO on t27's route without the
balances (614 cells, 1,453 changed nets), went 34,054, 22,400, 21,583,
20,010, 19,387 and 19,167 in its first passes, as t29's, and was
stopped there, so the balances are not the cause. Run t24's last ECO (run record top_route_9), on a route
that had converged in 9 passes, went from 11,609 to 0 in 9. The cause
is not found in this record.

The antenna rounds of t29 left 235, 31, 8, 3, 1 and 1 nets over the
rule, each of their routes reaching no violation in its own region, and
the slew round then found 85 pins over the limit on the extracted
route, 77 of them diodes' pins on nets of up to 13 diodes, and the
pins of the NW partition up to 0.92 ns (two ``st_rd_data`` inputs and
one ``st_wr_data`` output)
(the flow's reading of that extraction); its repair mended
all but 12 with 16 cells, and 5 nets broke the antenna rule after its
route.

Run t29 was finished to GDS and signed off on 14 cores with its figures
recorded (in its clone). It gave ``SIGNOFF FAIL``, 25 groups passed,
with the following.

.. code-block:: text

   FAIL  antenna      0 of 1 items passed
         fail nets: 1 nets break an antenna rule: net138 on met1 at
              u_ingress.pix_data[30]$_DFF_P_/D (ratio 682.35, at most 400.00)
   FAIL  electrical   25 of 28 items passed
         fail slew/func/ss_100C_1v60: 12 pins over; worst ANTENNA_4963/DIODE 0.9363 ns (at most 0.75)
   PASS  slack        66 of 66 items passed
   FAIL  clocks       23 of 24 items passed
         fail port_skew/func/ss_100C_1v60/clk: 0.72369 ns (at most 0.5),
              u_ingress.pix_data[63]$_DFF_P_/CLK at 7.089, mean 6.365; 11 of 200 port registers over
   ERROR lvs          11 of 12 items passed
         error inside/trg_quadrant: no subcircuit trg_quadrant in trg_quadrant.v
   PASS  drc          3 of 3 items passed
   PASS  mutants, gatesim, grid, parasitics, corners, macros, power,
         exceptions, constrained, sdc, routing, rtl, ir and the rest

The LVS error is the clone's: its partition build, copied from t27's,
holds no partition sign-off, so the check went inside the partition with
a netlist that lacks it; the top's own LVS items passed. DRC and the
top's LVS passing mean that the violations at which the last ECO's route
had stopped did not reach the layout: the antenna rounds' routes, which
ended at no violation, cleared them, and the cost of the stuck route
was its time (about half an hour on t29).
The 12 slew pins are the diodes of one net, ``net25364``, which a
``buf_16`` of the last ECO's repair drives into one ``buf_4`` and 12
diodes. The port skew now has the NE pixel registers late: sign-off's
mean of its 200 port registers moved from 6.324 to 6.365 ns, while the
flow's measure of its 191 registers had read 0.575 ns before the
balance and 0.438 ns after it, so the balance's register set or its
measure does not match sign-off's, and it overshot by about 0.3 ns.

4 Left open
===========

- The last ECO's detailed route on t27's and t30's routes (a cost in
  time, not in the layout, on t29): its first pass starts at about 33,000 violations for some 1,500 changed nets,
  three times t24's for the same size of ECO, and its later passes
  stop working at about 18,000. The violations gather in the NW corner
  and along the north band, where the frame-control copies were
  fenced and the first ECO's route had converged slowly (17 passes
  against t24's 9). The next step is to read the first pass's markers
  against the density there, and the ECO's new cells against the old
  wires over them, before any change.
- The slew round leaves the pins whose drivers its repair cannot reach
  (12 on t29, the diodes of one net), and the diodes of the antenna
  rounds load nets with up to 13 of them.
- The port balance must work on sign-off's set of port registers and
  its mean, and leave the early groups short of the latest rather than
  level with it.
- The clean-checkout ``make signoff`` waits for a top that signs off.
