..
   ----------------------------------------------------------------------
   top_route_8.rst                   Last ECO on the routed top
   ----------------------------------------------------------------------

=============================================================
Run top_route_8: last ECO on the routed top, t22d to t22f
=============================================================

1 Causes
========

Run t22c signed off open on four groups (run record top_route_7). Each
was read back to its cause on t22c's sign-off reports and layout.

- Port register skew (1.033 ns at ss). Sign-off holds the port
  registers within 0.5 ns of the mean arrival of all the clock's
  registers, gated ones included. The tree stage had put one
  ``clkdlybuf4s50_2`` ahead of each early clock gate (``cts.tcl``,
  about 1.0 ns at ss), on placement parasitics. The ECO's repeaters
  on the long clock nets came after that, and three of them sit ahead
  of the register file's gates, 0.63 ns each at ss. The registers of
  31 of the 50 gates then stood 0.50 to 1.54 ns after the ungated
  registers (mean 6.28 ns of sign-off's sink arrivals at ss, against
  6.61 ns for all sinks). This pulled the mean 0.3 ns late, left 34
  ungated port registers (32 trigger-word bits, ``trig_valid`` and one
  state-read register) more than 0.5 ns early, and put the
  port register ``u_regfile.state_rdata[62]``, behind the register
  file's read-data gate, 1.03 ns late.
- Slew (53 pins at ss, 39 of them diode pins). Signal nets that the
  first ECO had repaired with 20% margin, whose diodes came after.
- Setup (-0.101 ns, one endpoint). ``u_state_sw.init_active`` to
  ``u_ingress.idle`` across the die, 11.3 ns of data path of which
  most is repeaters and wire.
- Antenna (208 nets). 162 of them carry no diode: their routes changed
  when the antenna round took up every wire and routed the top again,
  so that the diodes were sized for routes that no longer stood.

2 Changes
=========

A last ECO stage works on the routed database and the parasitics that
sign-off extracted from it (``eco_final.tcl``, ``eco_final_antenna.tcl``,
``make eco-top-final``), as the following table gives.

=====================  ==============================================================
Step                   Change
=====================  ==============================================================
Clock gates            A delay cell ahead of a clock gate is taken out while that
                       brings the gate's registers nearer the ungated registers'
                       mean arrival (``gate_balance.tcl``)
Repair                 Slew (30% margin) and capacitance, setup (0.05 ns) and hold
                       (0.05 ns) on sign-off's parasitics; the nets that the repair
                       makes are estimated from the placement
Legalisation           New and resized cells only; every other cell held
Route                  Only nets whose pins changed or moved lose their wires; an
                       incremental global route and an incremental detailed route
                       (on a DRT-1231 stop the nets at the named pins lose their
                       wires too and the route starts again)
Antenna                Up to five rounds of diodes sized on the routed wires, each
                       routed incrementally; a net that has diodes and still breaks
                       the rule gets a diode beside each failing pin
=====================  ==============================================================

3 Runs
======

All three start from t22c's routed database before its filler cells
(``5_5_eco1_routed.odb``) and read t22c's sign-off parasitics.

t22d
   The first try. The resizer had no estimate beside the extracted
   parasitics, so the nets that it made had no wire at all
   (EST-0027). Its repair put ``clkbuf_1`` repeaters at one end of
   nets of 800 um, which the antenna rounds then loaded with up to 28
   diodes each. Sign-off: 464 pins over the slew limit at ss (worst a
   diode pin at 5.57 ns), 40 over capacitance, setup -1.380 ns on 8
   endpoints, 1 antenna net; the port skew passed (only the stale
   pending row failed the group), and DRC, LVS and routing passed on
   the incrementally routed layout. Its first antenna try took the
   diodes off the failing nets that had diodes before the repair, and
   stopped with signal 11 in ``RepairAntennas::setDiodeLoc``; the stage
   now puts a diode beside each failing pin of such a net instead.
t22e
   t22d's result with one more antenna round (1 net to 0). Finished to
   GDS, not signed off.
t22f
   As t22d, with the placement estimate made after the clock-gate
   edits and the extracted parasitics read again over it. Its first try
   made the estimate before the edits, and the repair stopped with
   EST-0104, as in run t21 (run record top_route_7).

The last ECO's own figures on t22f are given in the following table,
with t22c's sign-off parasitics for the nets that the ECO left alone
and the placement estimate for the rest.

======================  ===========================================================
Step                    t22f
======================  ===========================================================
Read                    setup -0.10 ns, hold +0.06 ns, 53 slew misses
Clock gates             28 delay cells out; hold then -0.15 ns
Slew and capacitance    417 cells resized, 164 buffers on 184 nets; no slew miss at
                        30% margin; setup -0.11 ns
Setup, hold             1 buffer, setup +0.06 ns; 69 hold buffers for 73 endpoints,
                        hold +0.05 ns
Legalisation            651 new or resized cells, 19,947 held
Route                   1,439 changed nets, 1,206 wires taken up; the incremental
                        route converged in 7 passes (12,710, 2,999, 2,659, 455,
                        188, 21, 0) in about 8 minutes, with no DRT-1231 stop
Antenna                 247 nets over the rule, then 21, 2 and 0 after three rounds;
                        1,598 diodes from the repair and 68 beside failing pins
======================  ===========================================================

The DRT-1231 restart of ``eco_detailed_route`` did not come into play
in any of the three runs, so it has not been seen to work.

4 Sign-off
==========

t22f was finished to GDS and signed off with ``--record``
(``build/signoff_t22f``): ``SIGNOFF PASS``, 29 groups passed, and
frozen, rebuilt, levels, faults and record not applicable (record
because the run wrote its figures). Its figures beside t22c's are given
in the following table.

=======================  ======================  ======================
Figure                   t22c                    t22f
=======================  ======================  ======================
Setup, func, ss          -0.101 ns, 1 endpoint   +0.002 ns
Hold, ff                 +0.059 ns               +0.062 ns
Port skew, ss / tt       1.033 / 0.583 ns        0.369 / 0.218 ns
Clock slew, tt           passes                  124 ps (limit 150)
Slew pins over, ss       53                      0
Antenna nets             208                     0
IR drop, VDD / VSS       1.01% / 0.55%           1.02% / 0.55%
Cell area                293,679 um2             302,097 um2
Power                    148.3 mW                148.3 mW
DRC, LVS                 clean                   clean
Verdict                  OPEN, 4 groups          PASS
=======================  ======================  ======================

The partition's sign-off (run q11) was run again on the same commit
(``build/signoff_q11_s7``): ``SIGNOFF PASS``, 29 groups passed, with setup
+0.564 ns and hold +0.081 ns as before.

Flat timing of both levels on t22f's sign-off export and parasitics
(``build/flat/t22f``) meets setup (+0.002 ns) and hold (+0.058 ns) in
every mode and fails on 11 port budgets at the slow corner (3 at the
fast corner in ``func``): the frame controls into NW, NE and SE,
``scan_in``, SW's state read and write, ``cand_done`` of NW, and the
candidate outputs' hold down to 0.15 ns below zero. The specification's
budget table (section 7.4) now gives t22f's delays.

The own checks on t22f pass: the routed floorplan check (59 of 59),
measure-targets (top cells 21,014, of which 5,390 diodes are counted
apart), scan shift of both levels, the four-state simulation,
bench-extra, the pin order, and each damaged input is rejected. The
views (``build/views_t22f``) pass 277 of their 278 checks; the miss is
``apb_pready``'s fast clock-to-output, as on t18 and t22c.

5 Clean checkout
================

``make signoff`` was started on a clean clone of commit 11fec8a with an
empty home folder and 8 cores (``NUM_CORES=8``). The partition level
finished in about an hour with ``SIGNOFF PASS`` (28 groups; lock not
applicable outside the project's folder), and its figures equal run
q11's: setup +0.564 ns, hold +0.081 ns, cell area 201,104 um2, wire
length 691,328 um, power 15.88 mW. The top level's databases up to
the first ECO round's detailed route are byte for byte those of t22c's
build (``3_place.odb``, ``4_cts.odb``, ``5_1_grt_global.odb``,
``5_1_grt.odb``, the ECO's clock edits, ``5_4_eco1.odb`` and
``5_4_eco1_route.odb``, by their SHA-1), and its detailed route took the
same passes to no violation. The run was then in the first round's
antenna stage, and it stops with the session: the antenna round, the
finish, the last ECO, the top's sign-off, the views and the own checks
did not run from the clean checkout.

6 Next
======

- The partition port budgets that flat timing finds over: the frame
  controls into NE (7.59 ns against 6.25 ns), ``st_wr_en`` of SW
  (8.68 ns) and the candidate outputs' hold.
- ``make signoff`` from a clean checkout to its end, which now runs the
  parasitics-only sign-off and the last ECO after the finish; the top
  level is expected to take about four and a half hours of it, by the
  stage times of t22c and t22f.
