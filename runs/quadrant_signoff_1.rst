..
   ----------------------------------------------------------------------
   quadrant_signoff_1.rst            Partition sign-off on the guarded assertions
   ----------------------------------------------------------------------

==================================================
Run quadrant_signoff_1: partition sign-off again
==================================================

1 Set-up
========

Every assertion of the partition (``trg_state_buffer``,
``trg_patch_queue`` and ``trg_quadrant``) was given ``disable iff
(!rst_n)``, for design review finding L4: the top's gate-level runs on
its synthesised netlist start from random register states and stopped
on ``prime_done_a`` before reset (run record top_signoff_1). Synthesis
ignores assertions, so the layout of run q10 was kept, and the whole
sign-off of the partition was run on it with 4 cores
(``signoff run signoff/trg_quadrant.toml -j 4``), in the report folder
that the top's level check reads.

2 Result
========

The run took 12 minutes and ended in a pass:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 553 s
   PASS  mutants      2 of 2 items passed, 734 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_frame_cycles=200 bench_latency_cycles=23 synth_cells=17559 ...
            setup_slack_ns=0.6753 hold_slack_ns=0.084303 timed_endpoints=28807 ...
   SIGNOFF PASS trg_quadrant: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults

The mutant check passed with eight survivors named in its notes:
stuck-at faults on a FIFO mask bit, a partial sum bit and a persistence
bit of the state buffer, and control faults on the line buffer's framing
and on registers without reset. The bench then gained two directed
frames (design review, section 3), and the whole sign-off was run again
on the same layout. It passed once more, with the mask and persistence
mutants caught:

.. code-block:: text

   all      96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
   control  75 % (at least 70), 15 of 20 caught (3 others proved equivalent)
   SIGNOFF PASS trg_quadrant: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults

The six survivors left are given with their reasons in the design
review, section 3.
