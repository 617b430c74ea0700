..
   ----------------------------------------------------------------------
   top_place_6.rst                   SRAM address pin drivers
   ----------------------------------------------------------------------

========================================
Run top_place_6: SRAM address drivers
========================================

1 Cause
=======

After run top_place_5 all 128 address pins still missed the kit's limit of
0.04 ns (0.0865 ns median, 0.1266 ns at worst, slow corner). Synthesis had
merged the address registers of the two halves of each pair, so one
register drove both macros' ``clkinv_16`` across the 60 um gap through
repair buffers, and the inverters' inputs were slow.

Note that the SRAM's Liberty measures slew from 10% to 90% and the cell
library from 20% to 80%. The timer scales a slew by 4/3 where it crosses
from one to the other, so the limit at the pin is 0.030 ns in the cell
library's terms:

.. code-block:: text

     1    0.0083    0.0271    0.0609    0.9708 ^ ...g_addr[3].u_addr0_drv/Y (sky130_fd_sc_hd__clkinv_16)
                    0.0362    0.0002    0.9710 ^ ...u_sram/addr0[3] (sky130_sram_1kbyte_1rw1r_32x256_8)

2 Single cells
==============

Driver chains of single cells were timed at the slow corner into the pin's
6.89 fF, with 5 fF of wire at the register, 1 fF between the two last
stages and 3 fF to the pin, and again with 20, 6 and 6 fF. The slews are
given in the following table in the cell library's terms, so the SRAM's
limit is 0.030 ns here.

===================================================  ===========  ===========
Chain to the pin                                     5, 1, 3 fF   20, 6, 6 fF
===================================================  ===========  ===========
``dfxtp_4``, ``clkinv_16``                           0.0544       0.0657
``dfxtp_4``, ``buf_16``, ``clkinv_16``               0.0318       0.0358
``dfxtp_4``, ``clkinv_16``, ``clkinv_16``            0.0304       0.0353
``dfxtp_4``, ``inv_16``, ``clkinv_16``               0.0294       0.0338
``dfxtp_2``, ``inv_16``, ``clkinv_16``               0.0306       0.0371
``dfxtp_4``, ``inv_16``, ``clkinv_8``                0.0336       0.0391
``dfxtp_4``, ``inv_16``, ``inv_16``                  0.0351       0.0394
===================================================  ===========  ===========

The register's own wire matters little once an ``inv_16`` stands between
it and the last inverter, and the wire to the pin matters most. A
``clkinv_16`` with an ideal input reaches 0.0250 ns into the pin and 1 fF
of wire (0.033 ns at the pin), which bounds what any chain of kit cells
can do.

3 Fix
=====

Each address pin of each macro now has its own ``dfxtp_4``, ``inv_16``
and ``clkinv_16``, instantiated as kit cells in ``trg_state_mem``, so that
synthesis cannot share them between the halves. The register holds the
address itself, and the two inverters restore its polarity, so the read
and write timing is that of the previous register. After the power grid,
every last inverter is fixed in the free site nearest its pin, all of them
before any other cell, so that the four ``addr1`` pins 0.68 um apart on
the south edge take the four rows nearest the macro. Each ``inv_16`` is
then fixed next to its last inverter, and each register next to its
``inv_16``. The nets between them are kept from buffering. The floorplan
check now also holds every address pin to its own register and
``inv_16`` within 20 um. The top-level testbench passed on the changed
RTL (``bench_latency_cycles=22``, ``bench_frame_cycles=200``).

4 Result
========

The slew at the 160 address and mask pins, read with the kit's SRAM view
at each corner on the placed top, is given in the following table.

===================================  ==============  ==============
Figure                               top_place_5     top_place_6
===================================  ==============  ==============
Pins over 0.04 ns, slow              128             0
Worst pin slew, slow (ns)            0.1266          0.0377
Median pin slew, slow (ns)           0.0865          0.0366
Worst pin slew, typical (ns)         (not taken)     0.0254
Worst pin slew, fast (ns)            (not taken)     0.0201
Cells after synthesis                9,278           9,489
Setup WNS, func, slow (ns)           -0.569          +0.241
Setup WNS, shift and capture (ns)    +1.126          +0.998
Hold WNS, fast, every mode (ns)      +0.091          +0.081
Standard-cell area, taps in (um2)    265,888         262,016
===================================  ==============  ==============

The worst pins are ``addr1[7]`` on the south edges, whose last inverters
stand in the fourth row below the pins, with 2.7 fF of wire. The limit is
met with 2.3 ps to spare at the slow corner, close to the bound of a
single ``clkinv_16``. The setup gain comes from a different placement and
not from the drivers, and the worst path is again the snapshot path from
``u_regfile.snap_east`` to ``u_merge_north.snap_data``.

5 Not run
=========

The pin slew was read from placement parasitics. Routing can lengthen the
wires to the pins, and sign-off's ``electrical`` check on the routed top
is the test that covers it. The top's registers are not yet scanned, so
the address registers are plain ``dfxtp_4``. Global routing, the clock
tree and IR drop were not run. The figures rest on the SRAM's typical-only
Liberty and on views of a partition that is not yet routed, so they are
estimates.
