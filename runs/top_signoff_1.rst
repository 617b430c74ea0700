..
   ----------------------------------------------------------------------
   top_signoff_1.rst                 First full sign-off run of the top
   ----------------------------------------------------------------------

=========================================
Run top_signoff_1: the routed top, t12
=========================================

1 Set-up
========

The routed top of run t12 (2870 x 2615 um, detailed route without
antenna repair, run record top_route_4) was filled, reported and streamed
to GDS with the partition's GDS of run q10 in all four placements and the
kit's SRAM GDS. ``signoff run signoff/kylite_trg.toml`` ran every check
on it, with the partition's routed views of run q10. The own checks ran
on the same layout.

2 Sign-off
==========

The run took 38 minutes, most of it the DRC deck. Routing (no open or
short), DRC (0 violations, with the partitions and SRAMs as black boxes),
LVS, the static drop (0.52%, 9.3 mV, at 145.6 mW with 4 mW per SRAM),
the grid, the macros, equivalence, the RTL match, crossings, the
constraint checks, the bench, coverage (99.8% of lines, 99.5% of
branches) and mutants passed. Structure passed in a second run limited
to it, once the two unread APB address bits were listed with their
reason. The checks that failed on the layout itself are given in the
following table. The rest of the run's failures were pending rows left
from the earlier state of the top, which no longer failed, and two items
of the project: ``levels``, because the partition's own run predated the
top RTL that its bench reads, and ``record``, because the top has no row
in the run table of sign-off figures. The partition's sign-off was then
repeated on the same layout and the frozen RTL: SIGNOFF PASS, 28 checks,
once its recorded latency was renewed from 22 to 23 cycles, so ``levels``
no longer holds the top back.

==============  ==========================================================================
Check           Finding
==============  ==========================================================================
slack           setup -5.53 ns at the slow corner, 160 of 9,023 endpoints; hold -0.88 ns,
                403 endpoints; removal -0.19 ns on one register
electrical      1,371 pins over the slew limit, 56 over the capacitance limit (slow corner)
clocks          10 of 176 port registers up to 0.671 ns from the mean (limit 0.5 ns); clock
                slew 714 ps at the typical corner on 61 SRAM address register clock pins
antenna         1,365 nets over the antenna ratio (the route was kept without repair)
gatesim         the synthesised netlist's runs stop on a partition RTL assertion from a
                random start; the final netlist passes every run
==============  ==========================================================================

The worst setup path runs from the register file's state write data to
the NE pair, on a net that the global route detoured across the die:

.. code-block:: text

    fail setup/func/ss_100C_1v60: -5.5275 ns (at least 0),
      u_regfile.state_wdata0[22]$_DFF_PN0_/Q to u_state_ne.g_half[0].din0_q[22]$_SDFF_PP0_/D;
      160 of 9023 endpoints miss, by 383.2 ns in all
    fail hold/func/ss_100C_1v60: -0.88016 ns (at least 0),
      u_quad_se/cand_list[16] to u_merge_south.east_best[16]$_DFF_P_/D; 403 of 8953 endpoints miss

The hold misses are the partitions' candidate outputs into the candidate
registers that run top_place_8 added beside each first merge. These
registers have no logic in front of them, and the tree clocks them later
than the partitions' own registers, which stand about 5.4 ns after the
partition clock pin at the slow corner, so the next launch from the
partition arrives inside their hold window. The hold repair after the
tree saw these paths with placement parasitics only.

3 Flat timing
=============

Flat timing read the top's final netlist and its sign-off SPEF, and the
partition's sign-off netlist with its SPEF on all four instances. Its
summary is given in the following block.

.. code-block:: text

    corner mode        setup       TNS     hold       TNS  over  margin   skew  time
    slow   func       -5.527  -410.862   -0.770  -170.077    14   -9.30   1.86   115
    slow   shift       1.544     0.000   -0.770  -169.888    14  -16.82   1.86   116
    slow   capture     1.544     0.000   -0.770  -169.888    14  -16.82   1.86    90
    fast   func        4.531     0.000   -0.419  -105.031     9   -0.68   0.68    89
    fast   shift       8.641     0.000   -0.419  -105.008    10  -14.75   0.68   109
    fast   capture     8.641     0.000   -0.419  -105.008    10  -14.75   0.68   111

The port groups that flat timing finds over the partition's budget of
6.25 ns (setup) and 0 ns (hold) at the slow corner in functional mode are
given in the following table, with the worst bit over the four
instances.

==============  ============  =====================================================
Port group      Worst (ns)    Over budget
==============  ============  =====================================================
``pix_sof``     13.95 max     setup on all four; the frame controls fan out from
                              the ingress to every partition
``pix_valid``   11.90 max     setup on all four
``pix_abort``   9.88 max      setup on all four
``scan_in``     8.07 max      setup on all four (a test path, timed at 12.5 ns)
``st_wr_*``     15.55 max     setup on NE and SW, hold on every instance but SW
``cand_list``   -1.72 min     hold on all four, as in sign-off
``cand_hits``   -1.42 min     hold on all four
``scan_out``    -1.33 min     hold on all four
``st_rd_*``     -0.61 min     hold on NE and SE; ``st_rd_data`` setup on SW
==============  ============  =====================================================

The exchange ports (``xh``, ``xv``, ``xd``) and the configuration inputs
stay within their budgets on every instance.

4 Own checks
============

The own checks on the routed top gave the results in the following table.

==================================  =========================================================
Check                               Result
==================================  =========================================================
``scan-shift-top``                  PASS: eight chains of 2,341 to 2,437 flops, 420 s
``xsim``                            PASS: no control output unknown from the first reset on
``check-floorplan-top-routed``      PASS: 59 targets
``measure-targets``                 10 of 13: partition 19,542 placed cells, top 17,290 and
                                    95,458 across levels, against 15,000, 12,000 and 72,000
``flat-timing``                     FAIL, as section 3 gives
==================================  =========================================================

5 Not run
=========

No ECO round was run on the routed top, so none of the timing, slew and
antenna misses has been repaired. The SRAM paths rest on its typical-only
Liberty, so their figures are estimates.
