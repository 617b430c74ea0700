..
   ----------------------------------------------------------------------
   quadrant_synth_depth.rst          Candidate depth from first synthesis
   ----------------------------------------------------------------------

================================================
Run quadrant_synth_depth: candidate depth
================================================

1 Cause
=======

The plan sizes the partition at 15,000 cells and leaves the number of
candidates kept per quadrant, ``CAND_DEPTH``, between 2 and 8 until the
first synthesis. The partition was synthesized with the flow's own
settings (``flow/trg_quadrant/config.mk``: slang front end, ``-noabc``,
``ABC_AREA = 1``, no adder map, slow and fast Liberty) at three depths, each
from a copy of the package that differs only in ``CAND_DEPTH``.

2 Result
========

The counts are given in the following table. Cells include the 47
clock gates that the RTL instantiates.

==============  ========  =============  ======
``CAND_DEPTH``  Cells     Area (um2)     Flops
==============  ========  =============  ======
2               17,559    145,392        3,818
4               18,616    152,660        3,946
8               22,301    173,782        4,186
==============  ========  =============  ======

Every depth is over the plan, so ``CAND_DEPTH`` is 2, the depth nearest
15,000 cells.

3 Not checked
=============

The counts are before scan replacement, clock tree and repair, which the
placement runs measure.
