..
   ----------------------------------------------------------------------
   quadrant_place_3.rst              Outer rails inside the outline
   ----------------------------------------------------------------------

=============================================
Run quadrant_place_3: rails and the outline
=============================================

1 Cause
=======

The partition's first abstract view for the top, written from the placed
database of a later RTL, showed its met1 obstruction 0.24 um beyond the
block on the south and north:

.. code-block:: text

   SIZE 649.98 BY 650.08 ;
   ...
     LAYER met1 ;
      RECT  0 -0.24 649.98 650.32 ;

With the core flush to the die, the outer rails are centred on the die's
edge and half of each lies in the top's channel, where a rail of the top
at the same height could short to it.

2 Fix
=====

A first attempt set the core 0.68 um (two met1 tracks) inside the die on
the south and north. The floorplan starts rows only on multiples of the
row height, so it moved the core up by a full row and dropped one, which
the floorplan check caught:

.. code-block:: text

   FAIL core_edges             core 0.00 2.72 649.98 650.08 um

The core now stands one row inside the die on the south and north, and
stays flush on the west and east. The die grew from 650.08 to 655.52 um in
height, which is 964 met3 pitches, so mirrored copies keep their pins on
the top's tracks. The abstract's obstructions now end at the block's edge:

.. code-block:: text

   SIZE 649.98 BY 655.52 ;
     LAYER nwell ;
      RECT  0 0 649.98 655.52 ;

3 Result
========

The figures of the three placed databases are given in the following
table. The RTL changed between the runs, from 18,906 to 18,616 cells.

=================================  ===============  ===============  ===============
Figure                             Flush core       0.68 um inset    One-row inset
=================================  ===============  ===============  ===============
Rows                               239              238              239
Die height (um)                    650.08           651.44           655.52
Floorplan check                    13 of 13         12 of 13         13 of 13
Setup WNS, func, slow (ns)         +2.384           +2.182           +2.223
Hold WNS, fast, unrepaired (ns)    -0.092           -0.176           -0.066
Global route overflow              0                not run          0
Cell area (um2)                    192,279 (45.5%)  192,482 (46%)    191,380 (45.3%)
=================================  ===============  ===============  ===============

The last run also passed the early sign-off run in the three modes. The
floorplan check did not test the grid against the outline, and only the
abstract view showed the fault, so the check now holds every supply shape
within the die. The clock tree, routing and DRC were not run.
