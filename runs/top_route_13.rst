..
   ----------------------------------------------------------------------
   top_route_13.rst                  Snapshot gates against the partitions
   ----------------------------------------------------------------------

==========================================================================
Run top_route_13: snapshot gates against the partitions' registers, c2
==========================================================================

1 Causes and changes
====================

Flat timing of runs t32 and t34 (run record top_route_12, section 3) put
the candidates' hold-side figures over their budget of -0.25 ns at the
slow corner: NW's ``cand_list`` at -0.32 ns on t32, and all four
partitions' candidates down to -0.56 ns on t34. The causes were read
from the flat timing's sink groups and port clocks, from sign-off's
extraction of t32 and t34 and from the last ECO's own logs.

- The figure follows the snapshot registers against the partitions'
  candidate registers. The candidate registers are clocked 0.11 ns
  before the partitions' mean (6.37 against 6.48 ns on t34). The worst
  candidate's hold-side figure was -0.37 ns less the snapshot registers'
  arrival after the candidate registers': on t32 the north snapshot
  registers came at 6.333 ns, 0.05 ns before the NW candidate registers,
  and the figure was -0.32 ns; on t34 they came at 6.504 ns, 0.13 ns
  after, and it was -0.55 ns.
- The balance aimed at the wrong reference. It placed the snapshot gates
  against the top's ungated registers, which stood 0.18 ns before the
  partitions' registers on t32 (6.319 against 6.492 ns) and 0.02 ns
  after them on t34 (6.499 against 6.479 ns). The same aim thus left
  the snapshot registers 0.17 ns later against the candidates on t34.
- The estimate of a moved gate was short. On both routes the balance
  moved the north snapshot gate up to the level-1 tree net
  ``clknet_1_1_0_clk_top_net`` and put clock buffers ahead of it, each
  counted at the 0.21 ns that the buffers of the gates' own chains take.
  On sign-off's extraction of t32 the first of the three took 0.43 ns
  and the next two 0.17 and 0.19 ns: the first is fed by the far end of
  the level-1 net, whose edge is slow. With the new nets estimated from
  the placement, the ECO's own reading put the north gate's registers
  0.17 ns after their place, and sign-off's extraction 0.16 ns after
  (+0.019 and +0.014 ns against the ungated registers, for a place of
  -0.15 ns), so the estimate knew it; it came after the last edit.
- A second pass could not edit. Run on the estimate, ``insert_buffer``
  stopped with EST-0104 (inconsistent parasitics state), as the first
  ECO's edits after an estimate had (run records top_route_7 and
  top_route_10); taking cells out, which edits the database directly,
  did not.
- The south gate was out of reach. On t30's first-ECO route the south
  snapshot gate at (876, 59) um hangs on a ``clkbuf_8`` of the first
  ECO beside it, fed by the leaf ``clkbuf_leaf_9`` 261 um away, whose
  driver, the level-1 buffer ``clkbuf_1_0_0``, stands 195 um from the
  gate; the balance moved a gate only to a buffer within 100 um, and
  left the gate 0.27 ns late.

The changes (commits 5904476 and 0b0990d) are in the last ECO only.

- The gate and port balance runs twice (``ECO_GATE_PASSES``), each pass
  followed by the placement estimate of its new nets and sign-off's
  parasitics read again, so that the second pass reads the first's
  nets. Cells are made in the database (``eco_insert_cell`` in
  ``eco_procs.tcl``), which the timer follows, instead of by
  ``insert_buffer``.
- The snapshot gates aim before the partitions' registers
  (``ECO_GATE_PARTITION_EARLY``), whose mean arrival is that at the
  partitions' clock pins plus the insertion delay of the partition's
  slow view, 2.586 ns, midway between its ``min_clock_tree_path`` and
  ``max_clock_tree_path``; the ungated registers' mean is taken midway
  between early and late with the constraints' clock-arrival helper, at
  the slow corner. On t30's first-ECO route the balance read the
  partitions' registers at 6.454 ns; flat timing of t34, whose last ECO
  started from that route, read them at 6.479 ns. By the relation
  above, the figure is the aim less 0.48 ns less the gate's distance
  from its place. Commit 5904476 aimed 0.33 ns early (-0.15 ns in
  place), commit 0b0990d 0.40 ns (-0.08 ns in place, -0.18 ns for a gate
  that the balance leaves 0.10 ns late, its tolerance).
- A chain's first cell keeps its excess over its kind's median for the
  cell or gate behind it when it is taken out. A move puts in at least
  one cell; in commit 5904476 a way that left a gate on a slow net's
  edge had to keep one too, which commit 0b0990d drops, so that the
  second pass can take out the slow cell ahead of a moved gate.
- A gate moves to a buffer within 200 um (``ECO_GATE_REACH``).

2 Balance on the first-ECO routes
=================================

The last ECO's balance was run alone, up to its slew repair, on t27's
and t30's first-ECO routes with the parasitics that sign-off extracted
from them, on one core. The figures are the snapshot registers' mean
arrival against their place, as the balance reads it, with the new nets
estimated from the placement.

=======================================  ==================  ==================
Step                                     North               South
=======================================  ==================  ==================
t27's route, place 0.30 ns before the    +0.485 ns           +0.156 ns
ungated registers (commit 411686a),
before the balance
after one pass, as in run t35            +0.161 ns           +0.187 ns
after a second pass with                 +0.004 ns           +0.187 ns
``insert_buffer``
t27's route, commit 5904476 (place       +0.294 ns           -0.035 ns
-0.109 ns), before the balance
after its first pass                     +0.117 ns           -0.015 ns
after its second pass                    -0.041 ns           -0.015 ns
=======================================  ==================  ==================

The second pass with ``insert_buffer`` passed on t27's route because it
only took a cell out; on t30's route it stopped at its first new cell
(EST-0104). On t30's route, the route of run c2 (section 3), the
balances of both commits gave the following.

=======================================  ==================  ==================
Step                                     North               South
=======================================  ==================  ==================
commit 5904476 (place -0.311 ns),        +0.666 ns           +0.427 ns
before the balance
after its first pass, both gates moved   +0.162 ns           +0.098 ns
to level-1 nets
after its second pass, both left         +0.162 ns           +0.098 ns
commit 0b0990d (place -0.381 ns),        +0.736 ns           +0.497 ns
before the balance
after its first pass                     +0.232 ns           +0.168 ns
after its second pass, the cell ahead    +0.023 ns           +0.011 ns
of each moved gate taken out
=======================================  ==================  ==================

The ungated registers' mean moves in the balance, as the port balance
hangs their buffers higher (6.435 ns before it and 6.423 ns after its
first pass on t30's route), and each pass reads it again. Commit 5904476's balance on t30's route is the
one of run c2 (section 4).

3 Run c2: make signoff from a clean checkout
============================================

``make signoff`` was run on a clean clone of commit a5c7fdd, with an
empty home folder, only the machine's ``PATH`` and kit variables, and
``NUM_CORES=14 TOP_CORES=14 TOP_ECO_CORES=14``. At 07:40, while the
first ECO's antenna stage ran, the clone was moved to commit 5904476,
whose changes are read only by the last ECO's stages (its
``config.mk`` differs from a5c7fdd's in the ``ECO_GATE_*`` settings
alone), so that the last ECO of the run is 5904476's. The run is thus
not the clean-checkout run of one commit that closure asks for. Its
stages and their times are given in the following table.

==================================================  ========  =======
Stage                                               Ended     Minutes
==================================================  ========  =======
Start                                               05:25     --
Partition, RTL to GDS and views                     06:18     53
Partition sign-off, ``SIGNOFF PASS``, 29 groups     06:25     7
Top, RTL to global route                            06:49     24
Top, first ECO round and its detailed route         07:27     38
Top, antenna round and finish                       08:06     39
Sign-off parasitics                                 08:08     2
Last ECO and its detailed route                     08:40     32
Last ECO's antenna stage                            09:11     31
Slew round and the finish                           09:25     14
Top sign-off, ``SIGNOFF FAIL``                      09:54     29
Hand-off views and own checks                       10:15     21
==================================================  ========  =======

Every database of the partition equals run q14's (SHA-1 of the
floorplan, placement, clock tree, global route, detailed route and final
databases, and of its LEF, Liberty and netlist views), although q14 ran
on 8 cores. Every database of the top up to the first finish's
``6_final.odb`` equals run t30's, the committed flow from t27's
placement, also built on 8 cores: the thread count does not change the
result, and the whole run took 4 hours 50 minutes on 14 cores.

The top's sign-off failed on two groups of 33.

.. code-block:: text

   FAIL  electrical   25 of 28 items passed
         fail slew/func/ss_100C_1v60: 13 pins over; worst wire22770/A 0.7935 ns (at most 0.75),
         ANTENNA_3360/DIODE 0.7853 ns (at most 0.75)
   PASS  slack        66 of 66 items passed
   PASS  clocks       24 of 24 items passed
   PASS  antenna      1 of 1 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
   FAIL  record       16 of 17 items passed
         fail excepted_endpoints: 12236, recorded as 12394 (within 0.02)
   SIGNOFF FAIL kylite_trg (not signed off): 28 passed; failed: electrical, record

- ``electrical``: the 13 pins are one net's, ``net25447``, which drives
  the NW frame register ``g_frame[0].valid_q[2]``, a ``buf_16`` and 12
  antenna diodes, as on t29 (run record top_route_12, section 1). The
  slew round found 104 pins over on its extraction, left 25 after its
  repair and split three nets, not this one; its antenna rounds then
  routed again with diodes, after which slew was not read again.
- ``record``: runs/signoff.csv holds run t32's figures, and t32 was
  built on t27's first-ECO route, which the committed flow does not
  give (it gives t30's). The record must come from a run of the
  committed flow.

Setup was met by 0.276 ns and hold by 0.069 ns. The hand-off views
passed their checks, and every own check passed but ``flat-timing``:
setup +0.276 ns, hold +0.069 ns in every mode, and four ports over at
the slow corner, the candidates' lists of all four partitions (NW
-0.53 ns, the others -0.31 and -0.32 ns), hits and track down to
-0.30 ns, and NE's ``st_wr_data`` at -0.23 ns against -0.15 ns. Both
snapshot gates' registers came at 6.383 ns, 0.10 ns before the
partitions' registers (6.486 ns), against their place 0.33 ns before:
the balance of commit 5904476 left them 0.16 and 0.10 ns late on its
estimate, and sign-off's extraction read them about 0.07 ns later
still.

4 Run t36: the balance of commit 0b0990d on t30's route
=======================================================

Run t36 is the last ECO of commit 0b0990d, its antenna stage, slew round
and finish on t30's first-ECO route (the route of c2), in a clone of
main on 8 cores for the last ECO and 14 for the rest, signed off on 15
cores (not recorded) and timed flat. Its balance is the last rows of
section 2's second table.

- Sign-off: ``SIGNOFF FAIL``, 28 groups passed; failed ``electrical``
  (12 diode pins of one net at 0.7556 ns against 0.75 ns at the slow
  corner) and ``record`` (``excepted_endpoints`` 12,224 against t32's
  12,394). Setup +0.269 ns, hold +0.055 ns.
- Flat timing: setup +0.269 ns, hold +0.055 ns, three ports over at the
  slow corner: ``cand_list`` at NW -0.52 ns, NE and SE -0.29 ns,
  ``cand_hits`` at SE -0.27 ns, and NE's ``st_wr_data`` at -0.19 ns.
  The snapshot registers now stand 0.23 to 0.26 ns (north) and 0.11 to
  0.13 ns (south) before the candidate registers, against 0.20 ns after
  to 0.03 ns before on t34, and the figures moved by less than that:
  NW's ``cand_list`` from -0.55 to -0.52 ns. The relation of section 1,
  read off two runs, does not hold, so the snapshot gates' arrival is
  not the whole cause of the candidates' minimum; NW's ``cand_list``
  stands 0.2 ns below the other partitions' in every run and its path
  has not been read.

5 Left open
===========

- Flat timing's candidate minimum (three or four ports over at the slow
  corner on c2 and t36, NW's ``cand_list`` down to -0.52 ns): the cause
  beyond the snapshot gates is not found.
- The slew of the NW frame net with 12 antenna diodes (0.79 ns on c2,
  0.76 ns on t36, against 0.75 ns): the slew round reads slew before
  its antenna rounds add diodes, and not after.
- runs/signoff.csv holds t32's figures, which the committed flow does
  not give; the record is to be written by a run of the committed flow.
- The last ECO's detailed route still stops at about 18,000 to 19,000
  violations (c2 18,324, t36 19,140), cleared by the antenna stage.
