..
   ----------------------------------------------------------------------
   clean_checkout_1.rst              make signoff from a clean checkout
   ----------------------------------------------------------------------

===================================================================
Run clean_checkout_1: make signoff from a clean checkout of b5c2a6b
===================================================================

1 Run
=====

``make signoff`` was run on a clean clone of commit b5c2a6b, with an
empty home folder, only the machine's ``PATH`` and kit variables, and
``NUM_CORES=8``. The target builds the partition from RTL to GDS, its
views and its sign-off, then the top from RTL through its ECO round,
finish and last ECO to its sign-off, then the hand-off views and the own
checks. The stages and their times are given in the following table.

==================================================  ========  =======
Stage                                               Ended     Minutes
==================================================  ========  =======
Start                                               21:47     --
Partition, RTL to GDS and views                     23:01     74
Partition sign-off, ``SIGNOFF PASS``                23:10     9
Top, RTL to global route                            23:50     40
Top, first ECO round and its detailed route         01:04     74
Top, antenna round with the whole top routed again  02:01     57
Top finish                                          02:08     7
Sign-off parasitics and the last ECO's route        02:30     22
Last ECO's antenna rounds and the finish            03:06     36
Top sign-off, ``SIGNOFF PASS``                      03:53     47
Hand-off views and own checks                       04:31     38
==================================================  ========  =======

2 Result
========

Both levels sign off, each with 29 groups passed. Every database of the
partition that the flow writes has the SHA-1 of run q11's, but
``5_1_grt.odb``, whose instances, placement and route guides are those
of q11 (compared by OpenROAD) while 3,100 of its bytes differ. Every
database of the top up to its finish has the SHA-1 of run t22c's build,
and every database of the last ECO and of the second finish that of run
t22f. The GDS files of both levels equal those of q11 and t22f once the
dates in their library and structure records are set to zero. The
top's sign-off passes 30 groups here, because its record group applies
in this folder. The sign-off figures are given in the following table,
against those of q11 and t22f.

============================  ===============  ===============  ===============  ===============
Figure                        q11              Partition here   t22f             Top here
============================  ===============  ===============  ===============  ===============
Verdict                       PASS, 29         PASS, 29         PASS, 29         PASS, 30
Setup WNS, ss (ns)            +0.564           +0.564           +0.002           +0.002
Hold WNS, ff (ns)             +0.081           +0.081           +0.062           +0.062
Cell area (um2)               201,100          201,100          302,100          302,100
Wire length (um)              691,330          691,330          3,151,700        3,151,700
Power (mW)                    15.885           15.885           148.25           148.25
============================  ===============  ===============  ===============  ===============

3 Views and own checks
======================

The hand-off views pass all 278 of their checks, and their Liberty, LEF
and netlist files equal, byte for byte, those built from t22f by the
same scripts. The own checks are given in the following table. Every
one passes but ``flat-timing``, whose summary equals t22f's but for the
run times, so ``make signoff`` ended with exit status 2 at 04:31, after
6 hours and 44 minutes.

==========================================  ======  ===================================
Own check                                   Result  Note
==========================================  ======  ===================================
``scan-shift-quadrant``, ``scan-shift-top`` PASS
``xsim``                                    PASS
``flat-timing``                             FAIL    11 port budgets over at ss, 3 to 4
                                                    at ff; setup +0.002 ns, hold
                                                    +0.058 ns
``measure-targets``                         PASS
``check-floorplan-quadrant-routed``,        PASS
``check-floorplan-top-routed``
``bench-extra``, ``pin-order-check``        PASS
Each damaged input (``*-bad``)              PASS    every one rejected
==========================================  ======  ===================================

4 Port budgets over
===================

Flat timing of t22f gives 11 partition ports over their budget (run
record top_route_8). The worst path through each was read from the flat
netlists at the slow corner in the ``func`` mode, and the causes are
given in the following table. The partition's own side of each path is
short, and the flat paths meet setup by 0.2 to 3.7 ns.

==============  ==========  ========================================================  =========
Port            Over (ns)   Worst path and cause                                      Slack (ns)
==============  ==========  ========================================================  =========
``pix_sof``,    up to 1.34  From ``u_regfile.run``, not from the quadrant's own       2.03,
``pix_valid``,  (NE)        frame-control copy. The run enable crosses the die        0.20
``pix_abort``               through 11 repeaters (5.1 ns) into the copy's state       (NE)
                            machine, whose output then takes 2.5 ns of repeaters to
                            the NE pins.
``st_wr_en``    2.43 (SW)   Into ``u_state_sw.g_half[1].din0_q``. The pair's write    1.83
                            enable selects the data registers of both halves, an
                            inverter and three buffers drive 32 loads, and the path
                            then takes about 2 ns of ``buf_16`` repeaters to the far
                            half.
``st_rd_en``,   0.55, 0.36  The SW pair's address and read-data registers, as for     3.66,
``st_rd_data``  (SW)        ``st_wr_en`` with fewer loads.                            3.12
``cand_done``   1.65 (NW)   Into the north merge's snapshot clock gate, through       3.03
                            5.0 ns of repeaters from NW.
``scan_in``     1.60 (NE)   The top's ``scan_in`` port budget (5.0 ns) and its wire   1.75
                            to the partition, timed in ``func`` too, since the scan
                            flops' SCD check stands whatever ``scan_en`` is. In
                            ``shift`` the path takes 22.85 ns of the 50 ns period
                            against a budget of 6.25 ns.
``cand_*``      -0.15       The minimum delay of the candidate outputs to the top's   +0.058
(hold)                      registers beside the merges, against a minimum budget     (hold)
                            of zero.
==============  ==========  ========================================================  =========

The fixes that these paths support are a registered copy of ``run`` and
``init_done`` in each frame-control copy, a registered write enable at
each half of the SW pair, a ``cand_done`` register beside each partition
ahead of the merge's gate (the bench's worst latency is 23 of the 24
cycles allowed), budgets by mode for ``scan_in`` (the top's port budget
and its wire in ``func``, most of the period in ``shift``) and a
negative minimum budget for the candidates. Each changes the RTL of the
top or the partition's constraints and needs a new build of both
levels, so none was made in this run.
