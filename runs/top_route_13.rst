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

The changes (commit 5904476) are in the last ECO only.

- The gate and port balance runs twice (``ECO_GATE_PASSES``), each pass
  followed by the placement estimate of its new nets and sign-off's
  parasitics read again, so that the second pass reads the first's
  nets. Cells are made in the database (``eco_insert_cell`` in
  ``eco_procs.tcl``), which the timer follows, instead of by
  ``insert_buffer``.
- The snapshot gates aim 0.33 ns before the partitions' registers
  (``ECO_GATE_PARTITION_EARLY``), whose mean arrival is that at the
  partitions' clock pins plus the insertion delay of the partition's
  slow view, 2.586 ns, midway between its ``min_clock_tree_path`` and
  ``max_clock_tree_path``; the ungated registers' mean is taken midway
  between early and late with the constraints' clock-arrival helper, at
  the slow corner. By the relation above the aim gives a figure of about
  -0.15 ns. Flat timing of t34 read the partitions' registers at
  6.479 ns and the balance at 6.484 ns on the same route.
- A chain's first cell keeps its excess over its kind's median for the
  cell behind it when it is taken out, and a way that leaves a gate's
  clock pin on a slow tree net (a move, or the slow first cell taken
  out) keeps or puts in at least one cell.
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
(EST-0104). Commit 5904476's balance on t30's route is the
one of run c2 (section 4).
