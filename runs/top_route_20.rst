..
   ----------------------------------------------------------------------
   top_route_20.rst                  Run c9: antenna and slew repair in the route's session
   ----------------------------------------------------------------------

=================================================================================
Run top_route_20: partition q17 and top run c9, repair in the session of the route
=================================================================================

1 Set-up
========

The build folder held nothing at the start, so both levels were built
from RTL. Partition run q17 is ``make signoff-quadrant`` on the flow of
commit 077ccfd, whose partition inputs are those of run q16 (run record
quadrant_route_6), on 8 threads. Top run c9 is ``make signoff-top`` on
the views of q17, on 12 threads, started on the flow of commit 5c0f788
and, from the first ECO's detailed route on, on the flow of commit
47cc5d8 (section 3).

The antenna rounds and the touch-up of run c8 routed their changed nets
in a new OpenROAD session on the routed top, and stopped on register
``RESET_B`` pins without access point (DRT-1231); their later tries did
not converge (run record top_route_19). In the detailed-route stage of
the stock flow and in the partition's own ECO, antenna diodes are
routed in the session whose route laid the wires, and neither stops.
The top's flow now does the same: ``eco_route.tcl`` routes the whole
top and then, in the same session, repairs antennas on the detailed
wires and splits nets over the slew limit on an extraction made by a
child process, routing each change there (``eco_antenna_in_session``
and ``eco_slew_in_session`` in ``eco_procs.tcl``). The last ECO's
edits end at their guides and the same stage routes them. The touch-up
is no longer part of ``signoff-top``.

2 Partition q17
===============

``make signoff-quadrant`` ended in ``SIGNOFF PASS``, 29 groups passed,
with the figures of q16: setup +0.390 ns, hold +0.081 ns, cell area
202,724 um2, wire length 709,545 um, power 15.936 mW, the same as runs/signoff.csv holds for q16. Its databases and
GDS were not compared byte by byte with q16's, which were not kept.
``make antenna-gds-quadrant`` (2 threads) found no violation on q17's
GDS with its cells' metal and gates.

3 Top c9
========

3.1 First ECO round on the flow of commit 5c0f788
--------------------------------------------------

The top ran from synthesis to the first ECO's route in about 35 minutes. The
route of the whole top took 48.7 minutes and ended at 0 violations after
20 passes, with 698 nets (722 pins) over the antenna rule. In the same
session ``repair_antennas`` on the detailed wires found 808 violations
and put in 2,277 diodes, which the legaliser moved beside their pins.
Their route began at 24,476 violations and stood at 703 after ten
passes and 353 after eleven, each pass taking 6 to 8 minutes. Of the
1,108 violations after the fifth pass, 892 were shorts and 213 metal
spacing, and 1,021 lay at the north-west and north-east corners of the
partition cluster (x 0 to 400 um and 1400 to 1600 um, y 1400 to
1600 um). The stage was stopped.

3.2 First ECO round on the flow of commit 47cc5d8
--------------------------------------------------

The in-session repair now puts one diode beside each failing pin, with
a free site on each side and every other cell held (``eco_diodes_at``),
as the last ECO does before its route, and gives the joined nets guides
by an incremental global route. The round's route was started again
from its saved input.

The route of the whole top gave the same counts pass by pass as in
section 3.1 and ended at 0 violations after 20 passes, with 698 nets
(722 pins) over the antenna rule. The 722 diodes, one beside each pin,
were placed with every other cell held and their nets routed in the
same session: 8,065 violations after the first pass, 1,654, 1,339 and
299 after the next three, 132 after the ninth, 2 from the 14th to the
18th, and 0 after the 19th, in about 55 minutes. No pass stopped on a
pin without access point. Of the 185 violations after the fifth pass,
161 were shorts and 24 metal spacing, and 150 lay within x 100 to
300 um, y 1400 to 1600 um, at the north-west corner of the partition
cluster. After that route 184 nets (185 pins) were still over the rule.
The second iteration put 185 diodes beside those pins; its route began
at 2,021 violations after its first pass and stood at 343 after its
second, and the run was stopped there
when this record was written, so c9 has no routed database after its
repair, no finish and no sign-off.

Of the pins over the rule after the whole route, as the antenna report
lists them, 131 are partition pins (42 on the north-west partition,
33, 33 and 23 on the others); the rest are spread over the die, no
100 um square holding more than 20.

4 Test of the in-session steps on the partition
===============================================

Both steps were run on the partition's global route of q17 in one
session, outside the flow: the route of the whole partition (0
violations after 7 passes, 6 nets over the antenna rule), then the
repair, on 3 and 4 threads beside the flow's runs.

- ``repair_antennas`` and its route: 15 diodes, route at 0 violations,
  no net over the rule.
- The slew step with a margin of 55% (a target of 0.337 ns, to make it
  act): 3,077 nets found, 3,075 split, 2 left without a free point; the
  route of the changed nets began at 13,237 violations and ended at 0;
  the antenna repair after it took 18 nets over the rule to 2 and then
  to 0, each route ending at 0 violations.
- One diode beside each failing pin (the step as it now stands), in a
  second session on the same global route: 6 diodes, route at 0
  violations after 4 passes, 1 net left over the rule; one more diode
  beside its pin, route at 0 violations, no net over the rule.

No step stopped on a pin without access point. These runs show that the
router accepts such changes in the session of its route; they do not
show why a new session's route finds no access point on the top's
``RESET_B`` pins, which was not found.

5 Left open
===========

- The top is not signed off, and no top of this flow has finished. The
  in-session repair routes its diodes to 0 violations and stops on no
  pin without access point, but one diode beside each pin left 184 of
  698 nets over the rule on the first round, and each iteration of it
  on the top takes about an hour. Whether the second and third
  iterations clear the rule, and what the slew step finds on the top,
  was not seen.
- Why a route in a new session finds no access point on the top's
  ``RESET_B`` pins was not found. On the partition, pin access in a new
  session on its routed database gave the same output with its wires as
  without them, and, with its wires, left no signal pin without a
  preferred access point; neither was tried on the top.
- Flat timing, the hand-off views and the own checks other than the
  partition's GDS antenna check were not run.
- The last ECO was not run on this flow, so its diodes before its route,
  its whole route and its in-session repair are untried on the top.
