..
   ----------------------------------------------------------------------
   top_cts_2.rst                     Top clock tree built by the hooks
   ----------------------------------------------------------------------

==========================================
Run top_cts_2: trunk, roots and balance
==========================================

1 Set-up
========

The tree of run top_cts_1 was replaced by the structure of section 6 of
the floorplan note, built in the clock hooks on the placed database of
run top_place_7: an entry buffer at the ``clk`` pin, a trunk of eight
``clkbuf_16`` to the cluster centre for the four partition pins, a root
for the top's registers, and the tree builder on listed nets only. Each
attempt took about 5 minutes with repair. Arrivals are at the slow corner
with placement parasitics.

2 Attempts
==========

The first build spaced the builder's buffers 100 um apart and moved every
clock gate to the centre of its registers. The register tree then took
6.5 ns, while the builder gave the 50 clock gates a separate, shallower
tree of their own (``Clock net "clk_top_net" for macros has 50 sinks``),
so the top's registers spread from 3.8 to 9.3 ns:

.. code-block:: text

    u_cfg_nw                       295  min 3.833  mean 4.542  max 4.940
    u_ingress                      195  min 6.330  mean 6.843  max 6.991
    u_merge_north                  211  min 6.444  mean 8.179  max 9.329

Every clock gate's enable then arrived 3 ns late against its early clock
(WNS -7.5 ns before repair, ``u_cfg_ne.g_pmt[7].u_gate.u_icg/GATE``), and
repair made no headway over 1,124 endpoints. The run was stopped.

The second build spaced buffers 300 um apart, left the gates where
placement had put them, and balanced after the builder: one
``clkdlybuf4s50_2`` (1.018 ns measured) ahead of each gate whose
registers were more than 0.25 ns early (31 gates), and then whole cells
ahead of the top root until the top's ungated registers stood within half
a cell of the partitions' registers (2 more). Its figures are given in
the following table.

=========================================  ==============  ==============
Figure                                     First build     Second build
=========================================  ==============  ==============
Partition clock pins (ns)                  2.92            2.91
Partition registers, pin plus view (ns)    5.56            5.55
Top registers, range (ns)                  3.83 to 9.33    4.73 to 6.89
Top registers, mean (ns)                   5.94            5.36
Delay cells in the tree                    0               33
Setup WNS before repair (ns)               -7.516          -2.413
Setup endpoints failing before repair      1,124           775
=========================================  ==============  ==============

3 Repair
========

Repair over every endpoint stayed at -2.09 ns on the north first merge
for ten minutes, so the flow repairs the worst tenth only. After the tree
and repair, with both corners in one session:

.. code-block:: text

    final |       9 |     336 |       73 |     17 |     6 |    +0.1% |   -1.668 |      -40.0 |     -206.3 |    189 | u_apb.u_link_sync.meta$_DFF_PN0_/D
    final |       3 |     364 |            0 |    +0.1% |  -0.453 |  -1.111 | u_merge_north.east_snap_list[4]$_DFF_PN0_/SCD

The ``u_link_sync`` path runs from the ``rst_n`` pin through the reset
bypass to a synchroniser's data input. The flow leaves ``test_mode``
free, so it sees that path, which the functional mode holds off by case
analysis. Standard-cell area rose from 297,123 to 314,620 um2.

4 Open
======

The delay cell is coarse, so gated groups are level only to about half a
nanosecond. The north merge's snapshot registers stand up to 1.5 ns after
the mean, because its gate drives registers spread along the north band.
The tree was not timed at the typical and fast corners here, which is
left to sign-off.
