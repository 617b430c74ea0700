..
   ----------------------------------------------------------------------
   top_route_10.rst                  Frame-control copies and gate tree
   ----------------------------------------------------------------------

======================================================================
Run top_route_10: frame-control copies and clock-gate tree, t25 to t27
======================================================================

1 Causes and changes
====================

Run t24 (run record top_route_9) left three causes open, each read from
its databases in this record's runs.

- NW frame controls 8.45 ns against 7.00 ns. After global placement the
  NW copy's input registers stood at (700, 70) in the south strip, its
  state registers at (1,772, 664) beside the status logic, and its
  ``run`` register at (1,625, 707), while the NW partition's
  frame-control pins are at (230, 1,484). The top's timing sees the
  partition's setup at those pins, not the budget, so nothing drew the
  copy to them.
- Gated registers 1.4 to 2.9 ns late before the last ECO. The 50 clock
  gates hang on a tree of their own below ``clk_top``. The builder put
  that tree's root and both of its second-level buffers in the channel
  between the partition rows, at (1,103, 830) and (804, 830). Their nets
  were routed out of the channel: in t24 the root net ran 3,064 um for
  the 300 um between its pins, and the two nets below it 3,491 and
  3,629 um. The first ECO put eight repeaters on them, two more than on
  t22f, and each gated path went through five of them (2.8 ns at ss),
  which the delay cells sized at the tree stage had not allowed for. The
  tree stage's figures were the same on both runs: only the route
  differed.
- One leaf of the gate tree in the channel drove the north merge's
  snapshot gate in the north band and a south configuration gate in the
  south strip, 1.5 mm apart. The snapshot registers then came late, which
  is the cause of the candidates' minimum of -1.15 ns. The delay step
  was measured with a cell put ahead of the first gate found 0.25 ns
  early, which left that gate 0.5 to 0.7 ns late on t22f, t24 and t25.
- Clock slew at ``u_cfg_nw.read_data[5]``: the first ECO moved it 1,492 um
  to a leaf of its branch net. The diodes of the last ECO's antenna
  rounds came after its slew repair, which kept 30% inside the limit.

The changes, in the top's flow only, are the following. Runs t25 to
t27 each took some of them, as section 2 gives.

- ``flow/kylite_trg/frame_copies.tcl``, after global placement: each
  copy's registers and the logic that no other copy uses, 111 to 129
  cells, move beside its partition's frame-control pins, just outside
  the band round the cluster. The 120 buffers that timing-driven
  placement had put on the copies' own nets are taken out first. From
  t27 on, the cells go into an exclusive fence of 2.5 times their area,
  spread evenly, and the detailed placement moves the other cells out;
  its improver, which ignores the fences, is off.
- ``flow/kylite_trg/gate_tree.tcl``, at the tree stage: the gate tree's
  upper buffers move to their loads' centre and out of the cluster's
  band. From t26 on, a gate more than 300 um from its leaf gets a leaf
  of its own, fed like the leaf nearest it, the delay step is measured
  on a gate due a whole cell, and what is left of an early gate is taken
  up by up to three ``clkbuf_2`` of about 0.24 ns (``cts.tcl``).
- ``eco_clock.tcl``: a register on a branch net whose nearest leaf is
  more than 450 um away gets a ``clkbuf_4`` of its own instead of the
  move. The last ECO repairs slew 50% inside the limit instead of 30%,
  for the diodes that come after it.
- The partition's minimum for the state requests and ``scan_out`` is
  -0.15 ns instead of zero (specification, section 7.4), for flat timing
  on the routed levels; the top's flow does not read it.

Each run was built with the targets of ``make signoff-top`` in a clone
of main, on the partition views of run q13, from the same synthesised
netlist.

2 Runs t25 and t26
==================

Run t25 (commit 0db81ee) moved the copies without a fence and moved the
gate tree's upper buffers. The placed top met setup by 1.872 ns at ss
against 0.382 ns on t24. The tree stage put 16 delay cells in the tree
against 47 on t24, but three gates stayed 0.57 to
0.92 ns late: the north merge's snapshot gate and a south configuration
gate shared one leaf in the channel, and the delay step had been
measured ahead of a third. Flat timing at the tree stage on placement
parasitics (``scripts/flat_timing.py --top-odb``) put the frame controls
at 3.35 ns at most, against 8.45 ns routed on t24, and left seven ports
over, all on the hold side: the north configuration inputs by up to
0.04 ns and the candidates' minimum by up to 0.46 ns. The first ECO's
global route put three repeaters on the gate tree against eight on t24.
Its detailed route then converged slowly round the copies, which stood
at about 1.5 times the density round them, as the following table
gives against t24.

=========  ==========================================================
Run        Violations after each pass of the first ECO's route
=========  ==========================================================
t24        28,896, 12,840, 12,164, 1,464, 292, 142, 77, 77, 0
t25        34,428, 17,777, 15,249, 4,897, 3,045, 2,169, 1,639, 1,202,
           1,187, 1,141, 812, 420 (stopped)
=========  ==========================================================

The violations of the tenth pass lay in the 50 um squares of the four
copies, 237 of them at the NW copy on met1. t25 was stopped there.

Run t26 took t25's placement with the tree stage of commit 4f3b968: 12
gates got a leaf of their own, 2 leaves went, and after the delay cells
and clock buffers (62 in the tree) all but 10 gates stood within
0.18 ns of the ungated
registers; the nine pattern gates of the SW configuration bank and one
of the SE bank stayed 0.35 to 0.46 ns late. Flat timing at the tree stage put no port over at ss, and
at ff three outputs under a zero minimum: ``scan_out`` at SE by
0.07 ns, ``st_wr_data`` at NE by 0.05 ns and ``st_wr_addr`` at SE by
0.00 ns, the groups that t24's routed flat timing had put under it,
which the new minimum of section 1 answers. The first ECO of commit 4f3b968 took
four delay cells out ahead of late gates on the global route's
parasitics and then stopped in its repair (EST-0104, inconsistent
parasitics); done inside the incremental route on placement parasitics
it took out 40 and stopped the same way. That balance was taken out of
the flow again (commit 3939549), and t26 was stopped in its first ECO,
since its placement carried t25's crowding.

3 Run t27
=========

Run t27 carries the fences. Its first try put them in place ahead of
global placement, and the placer stopped at its first step (GPL-0304,
divergence, with the fences' own density read as zero). Its second try
moved the copies into the fences after global placement, and the flow's
check after the detailed placement's improver found three cells across
a fence (DPL-0008), so the improver was switched off. The third try is
the run of this section, from commit 32895ff: its stages to the first
ECO's route are given in the following table beside t24.

==========================================  ======================  ======================
Stage                                       t24                     t27
==========================================  ======================  ======================
Placement setup, ss                         +0.382 ns               +1.786 ns
Placement hold, ff, before repair           +0.119 ns               +0.120 ns
Delay cells and buffers in the tree         47                      46
Gated registers against ungated, tree       --                      0.46 ns late to
stage                                                               0.19 ns early
Global route overflow                       0                       0
Repeaters on clock nets, first ECO          8                       6
ECO on the global route                     +0.04 ns, -0.05 ns      +0.33 ns, +0.02 ns
First ECO's detailed route                  0 after 9 passes,       0 after 17 passes,
                                            32 min                  62 min
==========================================  ======================  ======================

The ECO row gives setup at ss and hold at ff after the repair, on the
global route's parasitics. At the tree stage, flat timing on placement
parasitics put the frame controls at 3.45 ns at most (NW ``pix_valid``)
against 7.00 ns, the candidates within their minimum, and one port over
in each corner: ``st_rd_data`` at NE on its hold side, by 0.14 ns at ss
and 0.01 ns at ff, before the top's hold repair. Three gates got a leaf
of their own. The first ECO's route converged more slowly than t24's,
with its last violations round the NW and SE fences and in the vertical
channel: 30,265, 14,098, 12,727, 2,478, 1,026, 711, 564, 400, 274, 242,
134, 46, 46, 2, 2, 2 and 0.

The ECO's antenna round, with 632 nets over the rule after the route,
then stopped on signal 11 inside the detailed placer that the antenna
repair calls to legalise its diodes, with the fences in place (the
groups and their cells were whole). The flow now takes the fences off
ahead of the clock tree (commit bf32874). Run t27 went on from its
routed database with the fences taken off by that same script, which is
the only step of the continuation that the committed flow makes
elsewhere. The antenna round's legalisation then passed, and its
route reached no violation after 15 passes, with 29,527, 13,461, 12,641,
2,758, 1,122, 796, 420, 316, 301, 300, 77, 27, 22, 22 and 0 (t24: 0
after 11), leaving 186 nets over the antenna rule for the last ECO (194
on t24). Sign-off's extraction of that routed database (the
parasitics step ahead of the last ECO) and flat timing on it, with q13,
gave the following at ``func``.

.. code-block:: text

   corner mode        setup       TNS     hold       TNS  over  margin   skew  time
   slow   func        0.147     0.000    0.122     0.000     3   -0.20   0.68   165
   fast   func        4.020     0.000    0.022     0.000     3   -0.02   0.28   166

The frame controls took at most 4.52 ns (NW ``pix_valid``) against
7.00 ns, and ``scan_out`` and ``st_wr_data`` kept their new minimum
(-0.04 ns at worst against -0.15 ns). Over their budgets were the
candidates at NW and NE on the hold side at ss (``cand_list`` -0.45 ns
against -0.25 ns) and three configuration inputs at SE on the hold side
at ff (0.01 to 0.02 ns under zero). On the same parasitics the last ECO
read the gated registers from 0.63 ns early to 0.47 ns late against the
ungated ones, 20 gates more than 0.25 ns late and 9 more than 0.25 ns
early, and took out no delay cell. It was in its legalisation when the
run was stopped with this record, so t27 has no sign-off and no views,
and its flat timing is that of the first ECO's route.

4 Partition run q14
===================

Run q14 is the partition built from a clean clone of commit a3a134a,
with the new minimum of -0.15 ns on the state requests and
``scan_out``, on 8 threads, in 1 h 19 min to sign-off beside t27. Its
netlist, DEF, abstract and the three timing views are the same bytes as
q13's, so no repair acted on the new minimum, and it gives
``SIGNOFF PASS``, 29 groups, with setup +0.401 ns and hold +0.080 ns,
as q13. The top runs on q13's views therefore stand for the new
commit's partition.

.. code-block:: text

   SIGNOFF PASS trg_quadrant: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults

5 Left open
===========

Each of the following needs the top built again, from its placement
or its clock tree on, with the flow of commit bf32874 or later.

- Sign-off of the top with the fences taken off ahead of the clock
  tree, its routed flat timing on the new minimum, and its views and own
  checks. Nothing of the top's sign-off was run in this record.
- The routes near the north copies converged in 17 passes where t24
  took 9, with their last violations on met1 and met2 beside the NW and
  NE partitions' north pin rows. A fence further from the pin rows, or
  of more than 2.5 times the copies' area, would leave the pins'
  access more room; the frame controls had 3.5 ns to spare against
  their budget at the tree stage (section 3).
- The nine pattern gates of the SW configuration bank stay 0.35 to
  0.46 ns late after the tree stage, since their whole delay cell
  overshoots; these registers are no port registers, so sign-off's port
  skew does not see them. A coarse cell only up to the gate's early
  figure, with the clock buffers for the rest, would balance them.
- The candidates' minimum at NW and NE (-0.45 ns against -0.25 ns) and
  the gated registers' spread after the route (0.63 ns early to 0.47 ns
  late): the tree stage's balance on placement parasitics does not hold
  through the route, and the last ECO can only take cells out. A
  balance on the first ECO's extracted route, adding as well as taking
  out delay, is the next step for both.

