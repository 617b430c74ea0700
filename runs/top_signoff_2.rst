..
   ----------------------------------------------------------------------
   top_signoff_2.rst                 Sign-off run of the top after the ECO
   ----------------------------------------------------------------------

=========================================
Run top_signoff_2: the routed top, t13
=========================================

1 Set-up
========

The detailed route of the ECO's first round (run t13, run record
top_eco_1) was filled, reported and streamed to GDS with the partition's
GDS of run q10 in all four placements and the kit's SRAM GDS.
``signoff run signoff/kylite_trg.toml -j 8 --record`` ran every check on
it with the partition's routed views of run q10, after the partition had
signed off again on the guarded assertions and the extended bench (run
record quadrant_signoff_1).

2 Result
========

The run took 38 minutes and ended in
``SIGNOFF OPEN kylite_trg (not signed off): 25 passed; open: antenna,
slack, clocks, electrical``. Every miss is on the pending list, and the
run's figures are the top's first row in the table of sign-off figures.
Gate-level simulation now passes its 24 runs. The figures against those
of run top_signoff_1 are given in the following table, at the slow
corner where no corner is named.

=================================  ===============  ===============
Figure                             t12              t13
=================================  ===============  ===============
Setup WNS                          -5.53 ns         -1.659 ns
Setup endpoints missing            160              34
Hold WNS                           -0.88 ns         +0.201 ns
Removal WNS                        -0.19 ns         met
Pins over the slew limit           1,371            301
Pins over the capacitance limit    56               0
Port registers over 0.5 ns         10               1 (0.549 ns)
Clock pins over 150 ps, typical    61               5 (180 ps)
Nets over the antenna rule         1,365            1,268
Routing, DRC, LVS                  clean            clean
Static drop, VSS                   0.52%            0.32%
Power, typical, workload           145.6 mW         82.6 mW
gatesim                            fails            passes
=================================  ===============  ===============

The worst setup path runs from the ingress's frame controls to the
partitions' inputs:

.. code-block:: text

   fail setup/func/ss_100C_1v60: -1.659 ns (at least 0),
     u_ingress.valid_q[1]$_DFF_PN0_/Q to u_quad_nw/pix_valid; 34 of 9023 endpoints miss
   fail port_skew/func/ss_100C_1v60/clk: 0.54881 ns (at most 0.5),
     u_cfg_sw.cfg_offset[13]$_DFF_PN1_/CLK at 8.017, mean 7.468; 1 of 176 port registers over
   fail slew/func/ss_100C_1v60: 301 pins over; worst clkbuf_leaf_6_clk_top_net/A 1.555 ns

The power fell with the activity of the workload run, which the
sign-off's own simulation gives; the difference from t12 was not traced.

3 Own checks
============

The own checks ran on the same layout. Scan shift passes through every
chain of the top. The routed floorplan check passes 58 of 59 items:
the ECO's repair buffered the driver chains of the SRAM address pins,
whose nets lose their dont-touch marks before detailed routing, so 79 of
128 address pins no longer have their own register and ``inv_16`` within
20 um. The layout measurements pass 10 of 13, with the cell counts over
the plan as before (21,237 placed at the top, 99,405 across levels).
Flat timing across both levels, with the sign-off run's extracted
parasitics, is given in the following table.

.. code-block:: text

   corner mode        setup       TNS     hold       TNS  over  margin   skew
   slow   func       -2.101   -32.255    0.106     0.000     8   -4.93   2.01
   slow   shift       2.146     0.000    0.106     0.000     8  -16.33   2.01
   fast   func        4.136     0.000   -0.065    -0.931     5   -0.20   0.70
   fast   shift       9.155     0.000   -0.065    -0.931     6  -14.66   0.70

Flat setup is 0.44 ns worse than sign-off's on the same frame-control
paths, and flat hold misses by 65 ps at the fast corner where the
partition's views see none. Eight port budgets are over at the slow
corner, against 14 in run t12: the frame controls (``pix_valid``,
``pix_sof``, ``pix_abort``, up to 11.2 ns against 6.25 ns), ``scan_in``,
and the state memory ports (``st_rd_data``, ``st_wr_addr``,
``st_wr_data``, ``st_wr_en``) of some placements.
