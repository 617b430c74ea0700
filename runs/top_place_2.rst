..
   ----------------------------------------------------------------------
   top_place_2.rst                   Synthesis settings of the top
   ----------------------------------------------------------------------

========================================
Run top_place_2: adders and ABC script
========================================

1 Cause
=======

In run top_place_1 the worst functional path at the slow corner ran from
``u_merge.frame_count[0]`` to ``u_merge.frame_count[27]`` through 27
half adders in a row:

.. code-block:: text

     1    0.009    0.136    0.513    1.521 v _6686_/COUT (sky130_fd_sc_hd__ha_1)
     ...
     1    0.004    0.118    0.707   12.087 v _6320_/X (sky130_fd_sc_hd__mux2_1)
                                    -0.277   slack (VIOLATED)

The kit's adder map and the stock ABC script had mapped the 32-bit counter
as a ripple chain.

2 Fix
=====

The top now synthesises as the partition does: ``SYNTH_ARGS = -noabc``,
``ABC_AREA = 1`` and an empty ``ADDER_MAP_FILE``, so that Yosys builds the
adders from its own carry-lookahead map. The cell count grew, as the
following table shows, and stays well within the specification's 24,000.

==================================  ==============  ==============
Figure                              top_place_1     top_place_2
==================================  ==============  ==============
Cells after synthesis               6,874           9,278
Buffers added by repair             663             230
Setup WNS, func, slow (ns)          -0.277          +1.536
Setup WNS, shift and capture (ns)   +1.969          +1.536
Hold WNS, fast (ns)                 +0.069          +0.077
Standard-cell area, taps in (um2)   218,153         212,027
==================================  ==============  ==============

The worst path is now the APB address (``u_apb.reg_addr``) through the
register file's read multiplexer into ``u_regfile.reg_rdata``, under the
12.5 ns bound of the clock crossing. The figures rest on the stand-in
partition abstract and are estimates.

3 Left open
===========

The flow still reported 136 slew violations at the slow corner. Their
cause was found in run top_place_3.
