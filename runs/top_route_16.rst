..
   ----------------------------------------------------------------------
   top_route_16.rst                  Handshake decisions, scan_en and run c5
   ----------------------------------------------------------------------

==========================================================================
Run top_route_16: shared handshake decisions, scan_en bound, run c5
==========================================================================

1 Causes
========

Three findings of run c4 (run record top_route_15) and of verification
of the repaired APB handshake led to this run.

- The two sides of the handshake decided on a transfer from different
  views of the other domain's reset. With ``rst_n`` at its minimum length
  just before a write's start edge, or with both resets and ``presetn``
  released first, the ``pclk`` side raised a request while the core was
  in reset, ended it with PSLVERR, and the core performed it after its
  release. Under ``presetn`` alone the transfer registers reloaded from
  the master's moved pins while the ``clk`` side could still take the
  request (design review V3 and V4).
- ``scan_en`` was timed against ``clk`` with a 20 ns input delay, which
  its 91 ``pclk`` loads could never meet under the 12.5 ns crossing
  bound, and the flow cut its setup, so placement's repair strung its
  loads on a chain of about 50 buffers (design review V2).
- Every partial route of the top stalled in the SE corner, where the 50
  um tile at (1,500, 50) um went from 65.7% of cells at placement to
  83.9% after the tree stage and 94.0% after the first ECO.

2 Fixes
=======

- RTL (commit 6717d63): the ``pclk`` side's link synchroniser has no
  reset and follows the core reset through ``presetn``; the ``clk`` side
  takes a request only after its synchroniser has shown it low since the
  core left reset; the transfer registers load only when a transfer
  starts. Three new bench sweeps (commit 9096443) fail on the earlier
  RTL and pass on this one.
- Constraints (commit d456094): ``scan_en`` is an asynchronous input in
  ``capture`` and in the flow, with a maximum-only input delay of zero
  and ``set_max_delay 12.5`` to every ``clk`` and ``pclk`` register.
- Tree stage (commit c724d9a): a clock gate whose builder tree holds at
  most 24 registers drives them directly (``gate_leaves.tcl``). The
  builder has only ``clkbuf_16`` and split each 16-register
  photomultiplier gate into a root and two level buffers with dummy
  loads.
- Last ECO (commit 28a315f): after its repair, every signal wire is
  taken up and the whole top is routed again, as in the first ECO's
  antenna stage. The route of the 1,887 changed nets alone stood at
  45,363, 32,246, 31,223, 28,983 and 28,461 violations after its first
  five passes and was stopped.

3 Run c5
========

Run c5 is the top from commit 28a315f on 14 cores, with the partition's
databases, views and sign-off of run c4 copied in: no input of the
partition changed between the two commits (``rtl/quadrant``,
``rtl/common``, its constraints, flow and configuration). The top was
built from synthesis in a clone of commit c724d9a and took the last
ECO's script of 28a315f for that stage. The last ECO's antenna rounds
were not run (``make eco-top-final-antenna ECO_FINAL_ANTENNA_ROUNDS=0``),
since each of them routes only the diode nets, and every partial route
of this top has stalled. The slew round was started and stopped: it
splits each of the 340 nets that still broke the antenna rule, and its
route of the split nets stood at 11,232 violations after the first pass.
``make eco-top-final-fill`` of commit 41f5256 then placed the filler
cells on the last ECO's result, and ``make finish-top-stages`` and
``signoff run`` followed.

The tile at (1,500, 50) um and the stages compare with run c4 as the
following table gives.

==========================================  ====================  ====================
Step                                        c4                    c5
==========================================  ====================  ====================
Tile (1,500, 50), placement                 65.7%                 64.4%
Tile (1,500, 50), after the tree stage      83.9%                 69.9%
Tile (1,500, 50), after the first ECO       94.0%                 77.8%
Placement, setup func / capture at ss       +1.962 ns / --        +2.008 / +2.910 ns
First ECO on the global route, setup        -1.20 ns              -0.91 ns
First ECO, hold after repair                -0.25 ns (34 cells)   +0.15 ns (672 cells)
First ECO's route                           47 min                24 min
First ECO's antenna stage, full route       55 min, 308 nets      25 min, 298 nets
                                            over after it         over after it
Last ECO, setup after repair                +0.10 ns              -1.32 ns
Last ECO, route                             changed nets,         whole top, 2 after
                                            stalled at 24,627     after 66 minutes
==========================================  ====================  ====================

The tree stage took down 36 gated trees (124 buffers) and the balance
put one delay cell ahead of each gate instead. The first ECO's hold
repair on the global route then met hold where run c4's left -0.25 ns,
with 672 delay cells, most on shift paths into the configuration banks'
gated registers.

After the tree stage, ``scan_en`` meets its bound in ``capture`` at ss
by +7.77 ns at the ``pclk`` registers and by +10.90 ns at the partition
pins (a session of its own on the tree stage's database).

The last ECO's repair on sign-off's parasitics of the first finish left
21 endpoints of ``func`` setup, the worst -1.32 ns at
``u_merge_south.snap_data[13]``. That path runs from
``u_regfile.snap_entry[0]`` across the die through 14 repeaters, six of
them ``buf_16`` wire repeaters of 0.5 to 0.6 ns each, and takes 12.8 ns
against 11.3 ns.

Sign-off of run c5 gives ``SIGNOFF FAIL`` with 23 groups passed, among
them DRC, crossings (13 items), the bench, gate-level simulation,
equivalence, IR drop, ``sdc``, ``constrained`` and ``exceptions``.

.. code-block:: text

   OPEN  antenna      nets: 340 nets break an antenna rule
   OPEN  electrical   slew/func/ss_100C_1v60: 17 pins over; worst clk_gate_leaf_1/A 0.8679 ns
   OPEN  slack        setup/func/ss_100C_1v60: -1.221 ns, u_regfile.snap_entry[0] to
                      u_merge_south.snap_data[12]; 21 of 9178 endpoints miss
                      hold/func/ff_n40C_1v95: -0.003086 ns, u_cfg_sw.g_pmt[0].gain_q[6] to
                      u_cfg_sw.cfg_gain[6]; 4 of 9107 endpoints miss
   OPEN  clocks       port_skew/func/ss_100C_1v60/clk: 1.2092 ns, u_state_se.st_rd_data[36]
                      slew/func/tt_025C_1v80: 184.23 ps (at most 150), u_cfg_se.g_pmt[1].gain_q[7]/CLK;
                      139 of 3661 pins over
   FAIL  routing      rules/Short/met2: 2, inst:u_quad_nw and net17795 at 820.410 1407.735 um
   FAIL  lvs          macro/trg_quadrant: 3 faults at the macro's edge
   OPEN  record       setup_slack_ns: -1.221, recorded as 0.35946, and 3 more

Capture meets setup at ss on every path (worst +0.728 ns, a crossing
path), and the worst ``scan_en`` path in the report, to ``u_quad_ne``,
meets its bound by 10.42 ns.

4 Left open
===========

- The clock pin slew at tt (184 ps against 150 ps on 139 pins) comes
  from ``gate_leaves.tcl``: a photomultiplier gate now drives its 16
  registers, spread over up to 210 um, on one net. One ``clkbuf_8`` or
  ``clkbuf_16`` at the registers' centre in place of the builder's three
  buffers would keep the tile's gain and the slew; it is not built. The
  hold miss of -0.003 ns at ff inside ``u_cfg_sw`` is on the same
  registers.
- The snapshot-select paths from ``u_regfile.snap_entry`` to
  ``u_merge_south`` miss by up to 1.221 ns across the die; the last
  ECO's repair did not mend them. Their cause in placement is not read.
- The last ECO's antenna rounds and slew round do not converge in this
  top as partial routes. A round of diodes beside the failing pins with
  a full route, as in the first ECO, is the next step; each full route
  takes 25 to 66 minutes here.
- The full route ended with two met2 shorts of one repair-buffer net
  against the NW partition's edge, which ``routing`` and ``lvs`` report.
  An ECO that takes up that net and routes it again is not written.
- The port register skew (1.209 ns at ss) is still led by the SE state
  buffer's read registers, which the port balance cannot reach.
- The top's views, flat timing and own checks were not run on this RTL,
  and ``runs/signoff.csv`` still holds run t32's figures.
