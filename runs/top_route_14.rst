..
   ----------------------------------------------------------------------
   top_route_14.rst                  Reset crossings and scan enable, c3
   ----------------------------------------------------------------------

==========================================================================
Run top_route_14: reset crossings of the APB handshake, scan enable, c3
==========================================================================

1 Causes and changes
====================

The APB handshake was reset on each side by ``rst_n && presetn`` through
a reset synchroniser of that side's clock, which asserts at once. A
``presetn`` that fell between two ``clk`` edges therefore cleared
``u_apb.reg_valid`` in mid-cycle, while the registers that take it (the
register file's ``run``, ``commit_pending``, ``access_state`` and the
``run`` register of each of the four frame-control copies) are reset by
``rst_n`` alone. Each load sees the fall after its own path delay, so in
the cycle in which the clk side accepts a write the loads could take
different decisions. On the ``pclk`` side, ``rst_n`` cleared the
acknowledge synchroniser and the register file's response in the same
way under the APB state machine's sampling edge. Zero-delay simulation
shows neither, since every load sees the clear at the same instant.

The changes (commits 0624d0b, fe44b6b and db660d1) are the following.

- Neither reset pin reaches the other domain. Each side of the handshake
  takes the other domain's synchronised reset as data through a two-flop
  synchroniser (``u_link_sync`` in ``pclk``, ``u_apb_up_sync`` in
  ``clk``) and clears its handshake registers at its own clock edge. The
  ``pclk`` side's synchroniser is set by ``presetn``, since the core
  keeps running through it. A transfer that starts while the link is
  down issues no request and ends with PSLVERR.
- The register file's response registers have no reset, so a read
  acknowledged before ``rst_n`` completes with its data.
- Three assertions in ``trg_apb`` require ``reg_valid``, the response
  and the acknowledge to change only at a rising edge of their own
  clock. They sample at both edges and fail at the next rising edge on
  a change while the clock is low.
- The bench's ``resets_apb`` run asserts ``presetn`` in each ``clk`` low
  phase of a CTRL write that clears ``run``, and ``resets_core`` asserts
  ``rst_n`` with both clocks low in each ``pclk`` cycle of a read.
- The crossing entries name each reset pin with its own synchroniser
  alone (``to``), and the synchronised resets as synchronisers.
- The top's ``capture`` constraints leave ``scan_en`` free with 20 ns of
  input delay at the 50 ns scan period, so that sign-off times it to
  every scan flop and clock gate of both levels (design review V2).

2 Checks before the layout
==========================

The bench and the crossing check were run on the earlier RTL (commit
547d857) with the new assertions and entries, and on the repaired RTL.
The crossing check read each level's synthesized netlist, linked with
the partition's abstract, since the check needs a database.

===========================================  ==============================  ==============
Check                                        Earlier RTL                     Repaired RTL
===========================================  ==============================  ==============
``resets_core`` (rst_n in a read's pclk      fails: ``response_on_clk_a``    passes
cycles, both clocks low)
``resets_apb`` (presetn in a CTRL write's    fails: ``valid_on_clk_a``       passes
clk low phases)
Other ten bench runs                         pass                            pass
Crossings in ``func``: raw resets into the   9, unlisted                     0
other domain's registers
===========================================  ==============================  ==============

The earlier netlist's unlisted crossings, as the check printed them:

.. code-block:: text

   fail unlisted/func: 9 crossings with no [[crossing]] entry: presetn (asynchronous) to
   u_apb_link_reset.meta (pclk), presetn (asynchronous) to u_core_link_reset.meta (clk),
   rst_n (asynchronous) to u_apb_link_reset.meta (pclk) and 2 more
   fail synchroniser/u_core_reset.held: u_core_reset.held, u_apb_reset.held: matches no
   crossing that an earlier entry has not taken

Both netlists also showed a crossing from the partition's chain output
to ``scan_out[5]``, which exists only before the top's chains are
stitched. The top's mutants (49 caught, one survivor as before) and
coverage pass on the repaired RTL, and the continuous-integration run
on a clean clone of commit fe44b6b passed its 14 steps in 10 minutes.

Gate-level runs from random starts at first failed the assertions at
time zero in the partition's sign-off, where the sampled history is the
random start. Commit db660d1 checks a rising edge only after a falling
one, which leaves the top's synthesized netlist unchanged byte for byte.

3 Run c3
========

The partition was built by ``make signoff-quadrant`` on a clean clone of
commit 547d857, with an empty home folder and 12 cores; its inputs are
those of every later commit here. The clone was then moved to commit
0624d0b and the top built on 14 cores (``make signoff-top``), while the
partition's sign-off was run again at commit db660d1. The later commits
that the clone took during the run change only the bench, the documents,
the assertions (synthesized netlist unchanged) and the last ECO, which
the run did not reach.

================================================  ==========================================
Step                                              Result
================================================  ==========================================
Partition sign-off, commit db660d1                ``SIGNOFF PASS``, 29 groups; setup
                                                  +0.401 ns, hold +0.080 ns; crossings,
                                                  gatesim and bench with the new RTL pass
Top placement, ``func`` at the slow corner        setup +1.962 ns, hold +0.493 ns
First ECO, setup on the global route              -1.202 ns at ``scan_out[3]``, 2 endpoints
First ECO's antenna stage, detailed route         12 violations after more than three hours,
                                                  not converged; stopped at the end of the
                                                  session
================================================  ==========================================

The ``scan_out[3]`` miss comes from the stitching: chain 3's run ends on
``u_state_se.st_rd_data[31]`` in the east arm, 2.4 mm from the port, and
its placement repeaters (buf_16 stages of 0.17 pF, 0.5 ns each) were
beyond the first ECO's repair. Commit bd6fb02 lets the last ECO take
those repeaters out and buffer the net again (``scan_tail.tcl``); on the
first-ECO route with placement estimates the port went from -0.91 ns to
+2.19 ns. No layout has run it yet.

4 Left open
===========

- The top has not been laid out and signed off on the repaired RTL. The
  first ECO's antenna route of run c3 did not converge, where run c2's
  did on the earlier RTL; its cause was not read.
- The top's ``capture`` mode timing of ``scan_en`` has no figure yet, so
  the integration notes give the settling time as constrained (20 ns
  after a clock edge) without a measured slack.
- Flat timing, the hand-off views and the own checks were not run on a
  top with the repaired RTL.
- The slew round's reading before its antenna rounds (run record
  top_route_13) is unchanged.
