..
   ----------------------------------------------------------------------
   top_route_12.rst                  Port registers against sign-off's mean
   ----------------------------------------------------------------------

==========================================================================
Run top_route_12: port balance on sign-off's measure, net splits, t32, t34
==========================================================================

1 Causes and changes
====================

Run t29's sign-off (run record top_route_11, section 3) failed on
``clocks`` (port skew 0.724 ns), ``electrical`` (12 diode pins of one
net) and ``antenna`` (one net). The causes were read from its database
and sign-off's reports.

- Port skew. Sign-off holds each register on a path from an input port
  or to an output port within 0.5 ns of the mean clock arrival of all
  the clock's registers (3,569 of ``clk``), each arrival taken midway
  between early and late, not of the port registers alone. The flow's
  balance had read late arrivals (about 0.35 ns after the midway ones,
  the 5% late derate), on 191 registers found by a trace from the pixel
  and trigger ports, and brought every group up to 0.25 ns of the latest
  group, which raised the port registers by up to 0.3 ns while the mean
  of all registers stayed. It also counted twice the delay of a group
  nested below another: ``u_ingress.pix_data[63]`` hangs on a delay
  buffer of the first ECO below the leaf ``clkbuf_leaf_84``, and both
  got cells, so that it went from 6.598 to 7.443 ns on the flow's
  reading.
- The late NW registers. On sign-off's extraction of t27's first-ECO
  route, the NW pixel and frame registers hang on leaves that the
  west-edge repeaters ``clk_route_1`` at (45, 824) and ``clk_route_3`` at
  (100, 982) feed; those hang on the level-5 buffers at (861, 642) and
  (861, 748), 0.8 mm away, whose own driver, the level-4 buffer at
  (861, 941), is as near to the repeaters. The repeater's path from the
  level-5 buffer to the registers took 1.1 ns against about 0.5 ns for
  the other groups.
- Slew. The 12 pins are one net's: a ``buf_16`` at (861, 1189) drives a
  ``buf_4`` and 12 diodes at (162, 1180), and its route runs north round
  the NW partition, along y = 1,488 um and back, about 1.4 mm (0.31 pF
  extracted), so every load sees 0.936 ns. The repair estimates the net
  by its placement, where it is 700 um, and leaves it.
- Antenna. ``net138``, from the input buffer of ``pix_data[30]`` at x =
  24 um to its register's D pin at x = 204 um, kept a met1 piece of side
  area ratio 682 at the pin through five rounds, with ten diodes on the
  net that join it on other layers.

The changes (commits be25650 to ba34aca) are in the last ECO only.

- ``port_balance.tcl`` measures as sign-off does: every register of
  ``clk`` with the constraints' clock-arrival helper (the one that gives
  the port budgets' reference), and the port registers as the registers
  that the paths from the inputs end at and that the paths to the
  outputs start from. It edits, worst register first, until every port
  register lies within 0.35 ns of the mean: a late register's nearest
  buffer whose driver is a clock buffer is hung on that driver's input
  net, where the new wire is at most 100 um longer, which takes the
  driver's delay off every register below; an early register's leaf
  gets delay cells and clock buffers, so that its earliest port
  register lands 0.1 ns inside the window. Each edit's shift counts
  once for every register below it, and for the mean.
- ``eco_final_slew.tcl`` splits each net that the slew repair leaves over
  the limit, and each pin that the antenna rounds leave over the rule,
  with a ``buf_8`` on the net's route halfway along it (the point of the
  route as far from the driver as from the loads, outside every macro),
  which then drives those loads (``eco_split_net`` in ``eco_procs.tcl``).
  Its antenna part runs up to five rounds instead of one, in the same
  procedure as the antenna stage's (``eco_antenna_rounds``).

On t27's first-ECO route with the parasitics that sign-off extracted from
it, the new measure read 200 port registers, a mean of 6.324 ns and the
worst at +0.605 ns (``g_frame[0].valid_q[2]``), which are sign-off's
figures for that route (run record top_route_11, section 1).

2 Runs
======

Each run works in a clone of main on the partition views and sign-off of
run q14.

=====  ==========================================================  =========================================
Run    Made of                                                     Outcome
=====  ==========================================================  =========================================
t29s   t29's antenna rounds' result, the slew round of commit      electrical and DRC pass; antenna one net
       df2621f, finished; sign-off's ``antenna``, ``electrical``   (a partition input, met4 ratio 3,359
       and ``drc``                                                 against 3,130), for which the slew round
                                                                   now runs up to five rounds
t32    t27's first-ECO route, the last ECO of commit be25650,      see section 3
       its antenna stage and slew round of commit ba34aca
t34    t30's first-ECO route (the committed flow from t27's        see section 3
       placement), the last ECO of commit df2621f, its antenna
       stage and slew round of commit ba34aca
t35    t27's first-ECO route, the last ECO of commit 411686a       see section 3
       (snapshot gates 0.30 ns early), on 12 cores
=====  ==========================================================  =========================================

3 Results
=========

The last ECO's own figures were as follows, the after figures with the
new nets estimated from their placement.

=====================================  ======================  ======================
Figure                                 t32 (t27's route)       t34 (t30's route)
=====================================  ======================  ======================
Port registers from the mean, before   +0.605 ns               +0.429 ns
Port balance edits                     ``clk_route_1`` and     the same two, and a
                                       ``clk_route_3`` up one  buffer of the SE read
                                       level (0.51, 0.56 ns)   gate's tree (0.34 ns)
Port registers from the mean, after    +0.331 ns               -0.250 ns
Gates changed, cells out, cells in     30, 18, 73              37, 29, 76
Gated registers against ungated,       -0.162 to +0.371 ns     -0.167 to +0.611 ns
after
Cells new or resized, changed nets     687, 1,548              719, 1,624
Setup, hold after the repair           +0.15 ns, +0.06 ns      +0.07 ns, +0.05 ns
Route's violations where it stopped    18,035                  17,117
Antenna rounds, nets over after each   240, 22, 4, 1, 1, 0     219, 32, 12, 1, 2, 1
Slew round: pins over on its own       75, 12, 3 nets split    72, 14, 1 net and 1
extraction, after its repair, splits                           antenna pin split
Its antenna rounds, nets over          6, 1, 1, 1, 0           3, 2, 1, 0
=====================================  ======================  ======================

Both runs were finished to GDS and signed off with their figures recorded
(each in its clone; runs/signoff.csv holds t32's), on 8 and 6 cores, and
both gave ``SIGNOFF PASS`` with 29 groups passed. t32's run, the top of
record, gave the following (abridged).

.. code-block:: text

   PASS  antenna      1 of 1 items passed       nets: 0 nets break an antenna rule
   PASS  electrical   28 of 28 items passed     slew/func/ss_100C_1v60: 0 pins over; worst
                                                u_state_nw.g_half[0].u_sram/addr1[6] 0.03866 ns (at most 0.04)
   PASS  slack        66 of 66 items passed     setup/func/ss_100C_1v60: 0.35946 ns,
                                                u_regfile.snap_east$_DFFE_PN0P_/Q to
                                                u_merge_south.snap_data[13]$_DFF_PN0_/D
   PASS  clocks       24 of 24 items passed     port_skew/func/ss_100C_1v60/clk: 0.35517 ns (at most 0.5),
                                                u_ingress.g_frame[0].valid_q[2]$_DFF_PN0_/CLK at 6.686,
                                                mean 6.331; 0 of 200 port registers over
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed       deck ran 236 KLayout rules
   PASS  ir           2 of 2 items passed       drop/VDD 0.42972 % (at most 2)
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS kylite_trg: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=====================================  ======================  ======================
Sign-off figure                        t32                     t34
=====================================  ======================  ======================
Setup slack, func, slow corner         +0.359 ns               +0.255 ns
Hold slack, func, fast corner          +0.060 ns               +0.057 ns
Port skew, clk, slow corner            0.355 ns                0.331 ns
Mean clock arrival, clk, slow corner   6.331 ns                6.537 ns
Cell area, placed cells                296,449 um2, 26,334     296,788 um2, 26,243
Wire length                            3.222 m                 3.229 m
Power (workload)                       148.5 mW                148.5 mW
IR drop, VDD                           0.43%                   0.43%
=====================================  ======================  ======================

The SRAM address pins' slew stands 1 ps inside the kit's 0.04 ns at the
slow corner on both runs (design review R9 asks for margin), and the top's
figures rest on the SRAM's typical-only Liberty. On t29's antenna rounds'
result, the slew round of commit df2621f split the over-slew net at
(506, 1488) on its route and the antenna pin's net at (120, 1520), and
sign-off's ``electrical`` and ``drc`` then passed on it (run t29s); its
single antenna round had left one partition input over, which the
rounds of commit ba34aca mend.

The hand-off views and the own checks (``make views``, ``make
own-checks``) were run on both clones after their sign-off, with the
sign-off folder in place of build/signoff/kylite_trg. On t32 all passed
but two.

- ``flat-timing`` failed. Both levels timed flat with the extracted
  parasitics met setup (+0.264 ns, slow corner) and hold (+0.060 ns,
  fast corner) in every mode, and put one partition budget over: NW's
  ``cand_list`` at -0.32 ns against its hold-side budget of -0.25 ns at
  the slow corner (NE at -0.25, SW and SE at -0.11). The top's registers
  reach their clock at 6.319 ns on average and the partitions' at
  6.492 ns. On t34 it put four ports over at the slow corner: the
  candidates' ``cand_list``, ``cand_hits`` and ``cand_track`` of all
  four partitions down to -0.56 ns, where both snapshot gates came late
  (the balance left the south one 0.27 ns late, with no move it could
  make), and NE's ``st_wr_data`` at -0.19 ns against -0.15 ns; there
  the top's registers reach their clock at 6.499 ns on average, the
  partitions' at 6.479 ns.
- ``check-floorplan-quadrant-routed`` failed on the partition's routed
  utilisation, 50.3% against the 45 to 50% that it still held; the
  partition's outline is sized for 50% within one point, which
  ``measure-targets`` holds. The check now holds 49 to 51% (commit
  411686a), and rerun on t32 it passes 14 of 14 items while its damaged
  partition still fails on utilisation (66.8%) and on the top layer.

The snapshot gates of the last ECO now aim 0.30 ns before the ungated
registers instead of 0.15 (commit 411686a): run t35 is that last ECO on
t27's first-ECO route.

Run t35 had not ended when this record was written; its last ECO's
balance put the north snapshot gate 0.03 ns before its new place, and
left the south one 0.16 ns after it, as no edit could move it earlier.

4 Left open
===========

- The last ECO's detailed route still stops improving at about 18,000
  violations (t32: 18,035 after its passes, its marker report the same
  from the 15th pass to the 45th; t34: 17,117), and the antenna rounds'
  routes clear them. Of t32's 11,881 reported markers, 10,000 are
  shorts and 1,861 spacing, on met1 (5,609) to met4; they gather in
  the north band between the partitions' top edge (y = 1,484 um) and
  y = 1,600 um, most at x = 180 to 260 um, the NW partition's west
  corner, where the NW pixel registers, the NW frame-control copy and
  the west-edge pixel pins meet, and at x = 1,400 to 1,600 um above
  the NE partition. The cells are not dense there: on t32's first-ECO
  route they fill 22% of the free area in the 100 um bin at (200,
  1,500) um and 11 to 15% in the bins west of it, against up to 55% in
  the north band further east and 62% in the south strip; the markers
  lie where the nets from the west-edge pixel pins meet the NW
  registers and the partition's corner pins. The cause is not found; it
  costs time (about half an hour on t32), not layout.
- Flat timing of the top of record, t32, puts NW's candidate list
  0.07 ns over its hold-side budget, so the own check ``flat-timing``
  fails. The snapshot gates' aim of 0.30 ns (commit 411686a) is meant to
  close it; t35, which carries it, had not ended.
- The SRAM address pins' slew is 1 ps inside the kit's 0.04 ns at the
  slow corner on t32 and t34 (design review R9 asks for margin).
- The last ECO's balance cannot move a late gate that has no cell of
  its own ahead of it and no tree buffer within 100 um: it left the
  south snapshot gate 0.27 ns late on t34 and 0.16 ns late of its new
  place on t35.
- The clean-checkout ``make signoff`` has not been run on these
  commits.
