..
   ----------------------------------------------------------------------
   top_cts_1.rst                     Stock clock tree at the top
   ----------------------------------------------------------------------

======================================
Run top_cts_1: stock tree at the top
======================================

1 Set-up
========

The stock tree builder was run on the placed database of run top_place_6
in sessions of its own, with the slow corner alone and the flow's
settings (``-sink_clustering_enable -repair_clock_nets``). Each variant
took about 10 s. The latency of the top's 3,205 registers, of the 16 SRAM
clock pins and of the four partition clock pins was read with propagated
clocks. A partition's registers stand about 3.1 ns after its clock pin at
this corner (its view's clock tree path is 2.63 to 3.29 ns), so the
intended tree places the top's registers and SRAM pins about 3.1 ns after
the partition pins.

2 Result
========

No variant came near the intended tree. The figures are given in the
following table, in ns at the slow corner.

================================================  ============  ============  ============
Variant                                           Partitions    SRAM pins     Registers
================================================  ============  ============  ============
Stock                                             3.20 to 3.44  6.38 to 9.18  5.46 to 9.22
Stock, ``-no_insertion_delay``                    4.81 to 4.84  4.32 to 4.62  4.02 to 8.05
Stock, ``-balance_levels``                        3.20 to 3.44  6.38 to 9.18  5.46 to 9.22
Partitions off the tree                           (none)        6.42 to 9.55  5.61 to 9.31
Partitions and SRAMs off the tree                 (none)        (none)        5.82 to 8.84
``clkbuf_16`` beside the ``clk`` pin              3.42 to 4.71  6.47 to 8.92  5.68 to 8.41
The same, ``-no_insertion_delay``                 3.96 to 4.59  3.80 to 4.18  3.29 to 8.59
================================================  ============  ============  ============

With the stock tree the partitions' registers stand at about 6.4 ns, and
the top's registers spread over 3.8 ns around a mean of 7.3 ns. The clock
skew across the top is therefore far beyond the sign-off limit at port
registers (3% of the period, or 0.5 ns, with macros).

3 Causes
========

Three causes were seen on the clock paths. The port drives the root's
0.435 pF net directly, which costs 2.1 ns before the first buffer:

.. code-block:: text

     2    0.435    1.840    1.291   13.791 ^ clk (in)
     2    0.100    0.202    0.832   14.623 ^ clkbuf_0_clk/X (sky130_fd_sc_hd__clkbuf_16)

A ``clkbuf_16`` beside the pin removes most of that. The builder balances
each gated branch against the free ones with chains of up to ten
``clkbuf_16`` (111 to 187 delay buffers). The clock gates of the snapshot
lists and the configuration banks each drive a subtree of up to 262
registers spread across a band, and the gate itself drives its subtree's
root through 0.237 pF:

.. code-block:: text

     7    0.037    0.102    0.534   16.232 ^ clkbuf_leaf_182_clk_entry/X (sky130_fd_sc_hd__clkbuf_16)
     1    0.237    1.066    0.993   17.225 ^ u_merge_north.u_snap_gate.u_icg/GCLK (sky130_fd_sc_hd__sdlclkp_4)
     ...
                   0.099    0.000   20.504 ^ u_merge_north.east_snap_list[100]$_DFF_PN0_/CLK

4 Next
======

The top needs a tree of its own in the clock hooks: a ``clkbuf_16``
beside the ``clk`` pin, a trunk of placed buffers up the vertical channel
and along the channel between the partition rows to the cluster centre,
which drives the four partition clock pins, and a branch for the top's
registers and SRAM clock pins built with the tree builder on listed nets
(``-clk_nets``), gated nets included. Clock gates with a large or spread
subtree should stand at the centre of their registers, and the branch
for the top delayed at its root so that its mean latency is the partition
pins' arrival plus the partition's insertion delay. None of this is
written yet. Global routing was not run.
