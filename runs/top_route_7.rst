..
   ----------------------------------------------------------------------
   top_route_7.rst                   Clock repeaters, detours and margins
   ----------------------------------------------------------------------

==================================================================
Run top_route_7: clock repeaters, detours and margins, t20 to t22c
==================================================================

1 Causes
========

Run t18 signed off open on four groups (run record top_route_6). Three
of them were read back to their causes on t18's own databases before
any new run.

- Clock slew and port skew. The three clock nets behind the slew misses
  are routed far beyond their loads' distance. ``clknet_5_6_0`` of the
  register tree runs 3,658 um, 1,223 um of it on met1 and 2,007 um on
  met2, from its driver in the column channel round the SW partition by
  the die's west edge. The clock-gate tree's ``clknet_1_0_0`` and
  ``clknet_1_1_0`` run 4,088 and 3,935 um. The global route put them
  there (55 met1 and 28 met2 guides of ``clknet_5_6_0``), and with the
  wire values of the specification, section 12.5, the global route's
  own estimate already gives their loads 3.73 ns of slew at the slow
  corner.
- Setup. The worst path, ``u_regfile.state_addr[5]`` to
  ``u_regfile.pmt_write[8]``, passes an ``inv_8`` (``_06893_``) that
  stands at (168, 1017), 1.5 mm west of both its driver and the rest of
  the path, beside the north SRAMs' address loads that it also drives.
  The path goes there and back through 5 ns of repeaters.
- Antenna. Of the 198 nets that t18a left over the rule after one round
  of diodes, half were within 1.29 times the limit and a quarter within
  1.1 times, on met2 (86), met3 (53), met1 (39) and met4 (20), most at
  buffer inputs and 23 at partition pins. The whole top is routed again
  after the diodes, so the routes that the diodes were sized for change.

2 Changes
=========

The changes are given in the following table.

=====================  ==============================================================
Stage                  Change
=====================  ==============================================================
Clock tree             Repeaters on clock nets whose loads lie further than a reach
                       by a path round the macros (``clock_repeaters.tcl``); tried in
                       t20 and t21, then turned off
ECO, first round       A clkbuf_16 every 1,000 um along the global route of each clock
                       net whose route runs longer than 1,800 um, placed on the route
                       (``clock_guides.tcl``, run t22c only)
ECO, first round       A gate more than 1,000 um off the straight way between the
                       gates before and after it on a setup path within the margin is
                       copied onto the way (``detours.tcl``)
ECO, first round       Setup margin 0.3 ns (was 0.1), capacitance margin 35% (was 20%)
Global route, ECO      Antenna ratio margin 30% (was 10%) for the jumpers and the
                       diodes
=====================  ==============================================================

3 Clock repeaters after the tree, t20 and t21
=============================================

Runs t20 and t21 start from t18's placed database. Their tree stage
splits every net of the top's trees whose loads lie further than 350 um
(t20) or 700 um (t21) from the driver, by a path on a 20 um grid round
the macros and the notch, with a clkbuf_16 280 um (t20) or 450 um (t21)
along that path towards each group of far loads. The stages are given
in the following table, beside t18.

=====================  ==============  ==============  ==============
Stage                  t18             t20             t21
=====================  ==============  ==============  ==============
Repeaters              none            76              18
Clock balance          6.922, 6.945    7.496, 7.524    6.761, 6.785
Hold buffers, tree     731             495             460
GRT overflow           0               300             275
GRT setup, hold        -0.89, -1.97    -1.77, -3.16    -2.08, -2.51
ECO setup, hold        +0.10, +0.14    -0.31, +0.13    stopped
Route, pass 0          30,550          37,610          not run
Route, pass 9          209             448             not run
=====================  ==============  ==============  ==============

The clock balance row gives the mean arrival at the top's registers and
at the partitions' registers, at the slow corner with placement
estimates. With the repeaters the global route kept 300 and 275
overflowing gcell edges, nearly all at the two mouths of the column
channel (x = 800 to 1,000 um, y = 0 to 200 and 1,300 to 1,600 um) and at
the cluster's north-west corner; three repair nets were routed across
the NW partition through edges of no capacity. Several of the repeaters
stood in the column channel, on the shortest path round the partitions,
and their nets now had to use it. t20's detailed route was stopped at
448 violations after 9 passes, with its markers at the same channel
mouths. t21's ECO stopped at its first repair on a parasitics error
(EST-0104) after the copies of ``detours.tcl``, and was not restarted.
Copies made after a parasitics estimate in the session stopped the
repair whether they were made through the database or through the
timer's commands; they are now made with the clock edits, before any
estimate (``eco_clone``).

Two more global routes place the overflow. t18's clock-tree database
routed again on the current flow gives 0 overflow and the same met1 and
met2 guides for ``clknet_5_6_0``, so the overflow comes with the
repeaters' database. t20's database routed with the clock layers opened
to met1 to met4 gives 162 overflowing edges, against 300: t20's global
route kept its clock nets on met3 and met4 (``clknet_5_6_0``: 28 of 37
guides), where t18's had routed that net on met1 and met2, and this
accounts for about half. Why the global route held t20's clock nets to
the clock layers and not t18's was not found. Keeping the
repeaters and their paths out of the channels does not serve: the tree's
level buffers stand in the channels, and a trial on t18's tree put the
first repeater of ``clknet_1_1_0`` about 1.1 mm away at the cluster's west
edge. The step stays in the flow, turned off (``TOP_CLOCK_REACH = 0``).

4 Repeaters on the global route and copies off detours, t22 and t22c
====================================================================

Runs t22 and t22c start from t18's global route (``5_1_grt_global.odb``)
and put the antenna jumpers on it again with the 30% margin. Both copy
detoured gates in the ECO. t22c also puts the clock repeaters on the
global routes of the long clock nets, where they follow the route that
the net already has, in the ECO's incremental global route before the
repair. A trial of that step on t18's global route, with a repeater
every 1,200 um, put 8 repeaters on four nets, and the worst clock slew at the slow corner on the global
route's parasitics fell from 3.73 ns to 0.77 ns, with the incremental
global route ending in seconds.

The stages are given in the following table, beside t18.

=====================  ==============  ==============  ==============
Stage                  t18             t22             t22c
=====================  ==============  ==============  ==============
Antenna nets, GRT      1,099 to 522    1,099 to 521    1,099 to 521
Gates copied           none            3               3
Clock repeaters        none            none            11 on 4 nets
ECO repair             657 + 884       692 + 133       692 + 924
ECO setup, hold        +0.10, +0.14    +0.22, +0.14    +0.25, +0.14
Slew misses, ECO       --              19              0
Route, pass 0          30,550          31,227          31,250
Route, passes          15, 48 min      17, 42 min      19, 42 min
Antenna nets, route    680             650             670
Diodes                 1,974 (t18a)    3,714           3,724
=====================  ==============  ==============  ==============

Both ECOs copied the same three inverters: ``_06893_`` and ``_06896_``,
which take the state address bits 5 and 6 to the north SRAMs and to
``_07081_`` of the write-strobe decode, and ``_05535_`` on the
snapshot path from ``u_regfile.snap_east``, each 3.0 to 3.6 mm off the
way. The ECO repair row counts the repair buffers and the hold buffers.
t22c's repeaters went on ``clknet_1_0_0`` and ``clknet_1_1_0`` of the
clock-gate tree, ``clknet_5_6_0`` of the register tree and the gate
tree's ``clknet_leaf_12``, three each on the first three and two on the
last. The slew misses on the global route's parasitics after the ECO
were 19 in t22, at the loads of those nets, and none in t22c. Both
detailed routes converged to no violation:

.. code-block:: text

   t22:  31227, 14581, 13737, 2586, 919, 451, 314, 221, 218, 214, 91, 58, 58, 1, 1, 1, 0
   t22c: 31250, 14509, 13546, 2762, 1001, 461, 197, 182, 182, 182, 87, 73, 73, 7, 6, 6, 1, 1, 0

5 Sign-off and flat timing
==========================

Both were finished to GDS and signed off; t22c with ``--record``. The
groups that are not passed are given in the following table, beside
t18.

============  ====================  ====================  ====================
Group         t18                   t22                   t22c
============  ====================  ====================  ====================
antenna       680 nets              177 nets              208 nets
slack         setup -0.295 ns,      setup -0.784 ns, 14   setup -0.101 ns, 1
              11 endpoints; hold    endpoints; hold       endpoint; hold met
              met                   -0.058 ns at ff, 8
                                    endpoints
electrical    20 pins at ss, 19 on  85 pins at ss, 19 on  53 pins at ss, none
              the clock; 1 SRAM     the clock, 54 diode   on the clock, 39
              output over its       pins; 11 at tt, 3 at  diode pins; tt, ff
              capacitance           ff                    and capacitance pass
clocks        port skew 0.968 ns    passes                port skew 1.033 ns
              at ss                                       at ss, 0.583 ns at tt
drc, lvs      pass                  pass                  pass
============  ====================  ====================  ====================

In t22 the long clock nets are as in t18, and its worst setup path is
launched from a register-file leaf behind ``clknet_5_6_0`` 2.79 ns late
(``u_regfile.pmt_read[6]`` to ``u_regfile.reg_rdata[20]``). The
repeaters of t22c remove every clock pin from the slew misses and that
path from the setup misses. Its one setup miss runs from the SW state
memory's ``init_active`` to the ingress's ``idle`` across the die.

The copies of the detoured inverters took out the path that had been
t18's worst: none of the 20 setup paths in the sign-off reports of t22
and t22c at ss passes ``_06893_`` or ``_06896_``. ``_05535_`` is still
on paths of t22c's report to its other loads, which the copy does not
serve.

The round of diodes adds what the ECO did not repair for. The slew
misses of both runs are signal nets whose far loads now include diodes
(54 and 39 diode pins among them), on nets that the ECO had repaired
with 20% of slew margin; none was over at tt or ff in t22c. The 30%
ratio margin left 177 and 208 nets over the rule, against 198 in t18a
with 10%: half of t22c's are within 1.35 times the limit, 131 of them at
repair-buffer inputs and 31 at partition pins.

t22c's port-register skew comes from the clock-gate tree. Its repeaters
went on ``clknet_1_0_0`` and ``clknet_1_1_0`` after the tree had been
balanced, and the latest port registers are gated register-file
registers (``u_regfile.state_rdata[62]`` at 7.638 ns against a mean of
6.605 ns at ss). t22, without the repeaters, passes the skew.

Flat timing of both levels on t22c's sign-off parasitics gives the
figures in the following table (``scripts/flat_timing.py``, folder
``build/flat/t22c``). The top's netlist is the sign-off's export of the
layout, since the flow's ``6_final.v`` leaves out the diodes that the
SPEF connects, and 433 nets were then only partly annotated.

======  =======  ==========  ==========  ==========  =============
Corner  Mode     Setup (ns)  TNS (ns)    Hold (ns)   Budgets over
======  =======  ==========  ==========  ==========  =============
slow    func     -0.101      -0.101      +0.318      12
slow    shift    +2.018      0.000       +0.318      12
slow    capture  +2.018      0.000       +0.318      12
fast    func     +4.402      0.000       +0.059      4
fast    shift    +9.120      0.000       +0.059      5
fast    capture  +9.120      0.000       +0.059      5
======  =======  ==========  ==========  ==========  =============

The budgets over are those of t18, slightly smaller: the frame controls
into NE (``pix_sof`` 7.74 ns against 6.25 ns), ``scan_in``, SW's state
read and write, and the hold figures of the candidate outputs and
``scan_out`` down to 0.22 ns below zero where flat hold is met.

6 Next
======

- Repair slew in the ECO with 50% margin, so that the diodes' load keeps
  within the limit.
- Balance the clock-gate tree again after the repeaters on the long
  clock nets (``ECO_BALANCE`` in the first round), against the port
  skew.
- A second round of diodes, or diodes sized from the route rather than
  before it, for the antenna nets.
- The frame-control budgets into NE, where the copies of the controls
  still arrive 1.5 ns after the budget.
