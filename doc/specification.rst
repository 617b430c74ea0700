..
   ----------------------------------------------------------------------
   specification.rst                 Kylite-TRG functional specification
   ----------------------------------------------------------------------

==================================
Kylite-TRG track trigger
==================================

1 Design
========

Kylite-TRG is the track trigger of one photodetector module of 48 x 48
pixels (36 photomultipliers of 8 x 8 pixels). Every 2.5 us frame of 200
cycles at 80 MHz it receives one 8-bit photon count per pixel, forms 3 x 3
patch sums, subtracts a running background, tests the excess against a gain
and offset per photomultiplier, follows spots that move by one pixel per
frame with a persistence count, and sends one 32-bit trigger word per frame
to the acquisition board.

The design is built as two levels. The partition ``trg_quadrant`` processes
one 24 x 24 quadrant and is hardened once and placed four times
(``u_quad_nw``, ``u_quad_ne``, ``u_quad_sw``, ``u_quad_se``). The top level
``kylite_trg`` holds the ingress registers, the boundary exchange wiring,
eight state SRAMs, the candidate merge, the trigger output and the APB
register file.

The following table gives the main figures.

=============================  ============================================
Item                           Value
=============================  ============================================
Core clock ``clk``             80 MHz (12.5 ns), ss, 1.60 V, 100 C
APB clock ``pclk``             25 MHz (40 ns), asynchronous to ``clk``
Scan shift and capture         20 MHz (50 ns) on both clocks
Frame                          144 beats of 4 pixels per quadrant, 200 cycles
Latency                        23 cycles, limit 24 (section 7)
Candidates per quadrant        ``CAND_DEPTH`` = 2 (section 10)
State memory                   8 x ``sky130_sram_1kbyte_1rw1r_32x256_8``
=============================  ============================================

2 Coordinates
=============

2.1 Module and quadrant coordinates
-----------------------------------

Module pixel (``R``, ``C``) has ``R`` = 0 at the north edge and ``C`` = 0 at
the west edge, both 0 to 47. Photomultiplier ``n`` = (``R`` / 8) * 6 +
(``C`` / 8) covers 8 x 8 pixels.

Each quadrant has local coordinates (``r``, ``c``), 0 to 23, in which row 0
is the module's outer row and column 0 its outer column. The quadrants are
numbered ``q`` = 0 (NW), 1 (NE), 2 (SW) and 3 (SE). The mapping is given in
the following table.

=======  =========  ==============  ==============
``q``    Quadrant   ``R``           ``C``
=======  =========  ==============  ==============
0        NW         ``r``           ``c``
1        NE         ``r``           47 - ``c``
2        SW         47 - ``r``      ``c``
3        SE         47 - ``r``      47 - ``c``
=======  =========  ==============  ==============

The local photomultiplier index is ``p`` = (``r`` / 8) * 3 + (``c`` / 8),
0 to 8. The top wires module photomultiplier ``n`` to the local index of its
quadrant with the same mapping.

2.2 Beats and words
-------------------

A quadrant frame is 144 beats. Beat ``b`` = 6 ``r`` + ``k`` carries pixels
(``r``, 4 ``k`` + ``j``) for ``j`` = 0 to 3 in data bits [8 ``j`` + 7 : 8
``j``]. The patch word with address ``w`` = ``b`` holds the four patches
centred on the same four pixels, and lane ``j`` processes patch
(``r``, 4 ``k`` + ``j``).

A patch is centred on its pixel. Its 3 x 3 neighbourhood takes pixels
outside the module as zero. Pixels and persistence values in row 24 or
column 24 of a quadrant belong to its neighbours: column 24 is column 23 of
the horizontal neighbour, row 24 is row 23 of the vertical neighbour, and
(24, 24) is (23, 23) of the diagonal neighbour.

3 Patch processing
==================

3.1 Arithmetic
--------------

The following quantities are computed for every patch of every frame. All
are integers; ``>>`` is an arithmetic shift to the right (floor).

===============  ==========================================================
Quantity         Definition
===============  ==========================================================
``m(r,c)``       mask bit of the patch state of pixel (``r``, ``c``)
``x(r,c)``       pixel count, or 0 when ``m`` = 1 (own quadrant or neighbour)
``S``            sum of ``x`` over the 3 x 3 neighbourhood, 0 to 2295
``B``            background from the state word, quarter counts, 0 to 1023
``E``            4 ``S`` - ``B``, -1023 to 9180
``X``            scaled excess, ((``E`` > 0 ? ``E`` : 0) * ``G``) >> 6, 0 to 36576
``G``, ``O``     gain and offset of the patch's photomultiplier, 0 to 255
``hit``          ``m`` = 0 and ``X`` > 4 ``O``
``M``            highest previous-frame persistence over the 3 x 3 neighbourhood
``P``            ``hit`` ? min(15, ``M`` + 1) : 0
``T``            min(4 ``S``, 1023)
``B'``           ``B`` + ((``T`` - ``B``) >> ``bg_shift``)
``track``        ``hit`` and ``P`` >= ``track_len``
===============  ==========================================================

``G`` = 64 is unit gain. ``X`` and ``B`` are in quarter counts at unit gain,
and ``O`` is in counts. ``B'`` needs no clamp, because the shift moves
``B`` towards ``T`` by no more than ``T`` - ``B``. ``M`` takes previous-frame
persistence of patches outside the module as zero, and takes every
persistence as zero in the first frame after a restart (section 5.3).

3.2 State word
--------------

Each patch has a 16-bit state, and four patches form the 64-bit state word
of address ``w``. Lane ``j`` uses bits [16 ``j`` + 15 : 16 ``j``]. The first
SRAM of a pair holds bits [31:0] and the second bits [63:32]. The fields are
given in the following table.

=========  =================  ==================================================
Bits       Field              Written back
=========  =================  ==================================================
[9:0]      background ``B``   ``B'``
[13:10]    persistence        ``P``
[14]       hit                ``hit``
[15]       mask ``m``         unchanged
=========  =================  ==================================================

Every word is read once and written once per processed frame. After
``rst_n`` every word of every quadrant is written to zero (section 6.3).

3.3 Candidates
--------------

Each quadrant keeps the ``CAND_DEPTH`` strongest hits of the frame in a list
ordered by ``X``, highest first. A hit enters the list when its ``X`` is
greater than that of the last entry. At equal ``X`` the earlier patch stays
ahead, with patches ordered by word address and then by lane. An empty entry
has ``X`` = 0, which no hit can have. Each entry is 30 bits, as given in the
following table.

=========  ======================================
Bits       Field
=========  ======================================
[29:14]    scaled excess ``X``
[13:9]     local row ``r``
[8:4]      local column ``c``
[3:0]      persistence ``P``
=========  ======================================

The quadrant also counts its hits (0 to 576) and sets its track bit when any
patch of the frame meets ``track``, whether or not that patch is kept in the
list.

4 Trigger word
==============

The trigger word is sent on ``trig_word`` with ``trig_valid`` high for one
cycle per frame, for processed and for dropped frames alike. The strongest
candidate is the first entry of the quadrant lists with the highest ``X``;
at equal ``X`` the order NW, NE, SW, SE decides. Its fields are given in the
following table.

=========  ==================  ==================================================
Bits       Field               Value
=========  ==================  ==================================================
[31]       ``fire``            OR of the four track bits
[30]       ``frame_valid``     1 for a processed frame, 0 for a dropped frame
[29:28]    ``frame``           frame number, bits [1:0] (section 6.2)
[27:24]    ``hits``            hits of the four quadrants, saturated at 15
[23:20]    ``persistence``     ``P`` of the strongest candidate
[19:14]    ``row``             module row ``R`` of the strongest candidate
[13:8]     ``column``          module column ``C`` of the strongest candidate
[7:0]      ``excess``          min(255, ``X`` >> 2) of the strongest candidate
=========  ==================  ==================================================

With no hit in the frame the candidate fields are zero. A dropped frame has
every field zero except ``frame``.

5 Frames
========

5.1 Ingress checks
------------------

The four streams are registered at the west pins. A stream's ``sof`` counts
only with its ``valid``. In each cycle the registered bits are classified as
given in the following table.

===============  ===============================================================
Class            Condition
===============  ===============================================================
none             no ``valid``
beat             all four ``valid``, no ``sof``
start            all four ``valid``, all four ``sof``
mismatch         some ``valid`` but not all, or all ``valid`` with some ``sof``
                 but not all
===============  ===============================================================

The ingress is in one of four states. Its transitions are given in the
following table; a cell that is not listed keeps the state.

==========  ============  ==================================================
State       Class         Action
==========  ============  ==================================================
STOPPED     any           the beat is dropped
PRIMING     any           the beat is dropped
ARMED       start         a frame opens with this beat as beat 0 (OPEN)
ARMED       beat,         the beat is dropped and ``stray`` is set
            mismatch
OPEN        beat          next beat; after beat 143 the frame closes (ARMED,
                          or STOPPED when ``run`` is clear)
OPEN        start,        the frame is dropped (section 5.2), PRIMING
            mismatch
==========  ============  ==================================================

Clearing ``run`` moves ARMED to STOPPED at once, and PRIMING when its
wait has passed. A frame is
exactly 144 beats. A 145th beat finds no frame open and is a stray beat. An early ``sof`` drops the open frame and does not open one, so
the beats that follow it are stray until the next ``sof`` that finds the
ingress ARMED.

5.2 Dropped frames
------------------

When a frame is dropped the top drives ``pix_abort`` to the four partitions
in the same cycle, sets the sticky status bit ``frame_error``, counts the
frame in ``ERROR_COUNT`` and sends one trigger word with ``frame_valid``
clear 23 cycles after the cycle in which the offending beat was at the west
pins. The dropped frame produces no candidate list and no snapshot.

The abort affects only the open frame. A frame that has received its 144
beats completes normally even when the next frame is dropped while the
first frame's words are still in the partition pipeline.

5.3 Restart and read lead
-------------------------

A restart is an abort with no frame open. The ingress issues one when it
leaves STOPPED, which it does when ``run`` is set and the initialisation
pass has finished. On every restart and abort a partition discards the
state words that it has read ahead for the open or next frame, reads words
0 to 7 again, and takes previous-frame persistence as zero for the next
frame that opens. The ingress stays in PRIMING after a restart or abort,
so that a start can open a frame only when it is at the west pins 12 cycles
or more after the offending beat (or after the cycle in which the restart
was issued at the pins' timing).

5.4 Start and stop
------------------

Clearing ``run`` stops the trigger at the next frame boundary: an open frame
completes and no new frame opens. The state memories are idle when the
ingress is STOPPED, the initialisation pass has finished, and 32 cycles have
passed since the closing or offending beat was in the ingress register,
which retires every write-back.

5.5 Configuration commit
------------------------

Gains, offsets, ``track_len`` and ``bg_shift`` are written over APB into a
pending set. A write to ``COMMIT`` marks the pending set, and the next frame
that opens copies it to the active set of all four quadrants in the same
cycle. That frame and every later frame use the new set in every patch. A
partition captures its configuration inputs when the first word of a frame
enters its lanes, so the last words of the previous frame keep the previous
set.

6 Top level
===========

6.1 State memory
----------------

Each quadrant has an SRAM pair behind ``trg_state_mem``. Port 1 serves the
partition's reads and APB reads, and port 0 serves the partition's
write-back, the initialisation pass and APB writes. ``wmask0`` is held at
all ones. The partition's request is registered at the partition's output,
again beside the SRAM address and data pins, and the read data is
registered beside ``dout1`` and again at the partition's input. A read
issued in a cycle returns its data in a partition register four edges
later. The partition never reads and writes the same address in one cycle.

6.2 Frame number
----------------

The frame number counts trigger words from zero after ``rst_n``, dropped
frames included. It is read in ``FRAME_COUNT``, and its two low bits are
sent in each word.

The frame number of a frame is the count of trigger words sent before its
own. ``FRAME_COUNT`` counts up in the cycle in which a word is sent, and
``ERROR_COUNT`` in the cycle after the offending beat is registered. The
snapshot of a processed frame is taken at edge ``X(143)`` + 8, in the first
merge, unless ``snap_hold`` is set. An empty list entry reads zero.

6.3 Initialisation
------------------

After ``rst_n`` is released, the four state memories are written with zero
at words 0 to 143, one word per cycle in all four in parallel. ``init_done``
is set when the pass has finished. Until then the ingress is STOPPED and
state access over APB ends with PSLVERR. The partitions issue no state
access before the restart that follows the pass.

7 Timing
========

7.1 Latency budget
------------------

Cycle 0 is the cycle in which a frame's last beat is at the west pins. The
trigger word is at the south pins in the cycle after the edge that loads
the trigger output register. The stages are given in the following table.

====================================================  ======  ==========
Stage                                                 Edges   Cumulative
====================================================  ======  ==========
West pins to ingress register                         1       1
Ingress register to partition input register          1       2
Exchange input registers and line buffers             1       3
Patch sums into the queue                             1       4
Queue drain of the last 7 words                       7       11
Lane pipeline, stages 1 to 6                          5       16
Write-back and sorter insertion                       1       17
Candidate output register                             1       18
Candidate register beside the first merge             1       19
First merge                                           1       20
Transport register                                    1       21
Final merge                                           1       22
Trigger output register                               1       23
====================================================  ======  ==========

The limit is 24 cycles, so 1 cycle remains in reserve. The candidate
register beside the first merge took the other reserve cycle, because the
candidate pins of a pair face each other across the channel, far from the
summary's readers in the south-east of the die.

7.2 Partition timing
--------------------

The partition's cycle-level behaviour is fixed, so that the four
partitions run in the same cycle and the reference model can predict which
state words a dropped frame has written. Edges are numbered in the
partition's clock.

=================  ===========================================================
Event              Edge
=================  ===========================================================
``P(b)``           beat ``b`` is captured in the partition's input register
exchange inputs    neighbours' pixels of beat ``b`` captured at ``P(b)`` + 1
``Q(w)``           ``P(b)`` + 2, where ``b`` is the beat that makes word ``w``
                   ready (section 7.3)
``X(w)``           max(``Q(w)``, ``X(w-1)`` + 1): ``w`` enters lane stage 1;
                   words enter in address order, frames in order
stage ``s``        ``X(w)`` + ``s`` - 1, for ``s`` = 1 to 6
write-back         ``st_wr_en`` loaded at ``X(w)`` + 6
exchange out       ``x*_out_pers`` for word ``w`` loaded at ``X(w)`` + 1
exchange in        ``x*_in_pers`` for word ``w`` captured at ``X(w)`` + 2
``cand_done``      loaded at ``X(143)`` + 7, high for one cycle
``A``              ``pix_abort`` captured in the partition's input register
trigger            ``trig_valid`` high in the cycle after edge ``X(143)`` + 11
=================  ===========================================================

The top numbers edges so that a beat at the west pins in the cycle after
edge ``c`` is captured by the ingress register at edge ``c`` + 1 and by the
partition at ``P(b)`` = ``c`` + 2. Word 137 is made ready only by the last
beat, and words 138 to 143 leave the queue after it, so ``X(143)`` =
``c`` + 11 for every processed frame, whatever the gaps between beats.

The read of word ``b`` + 8 (modulo 144, across the frame boundary) is
loaded into ``st_rd_en`` and ``st_rd_addr`` at ``P(b)`` + 1. After a restart
or abort captured at ``A`` the reads of words 0 to 7 are loaded from ``A`` +
1, and beat 0 of the next
frame may be captured at ``A`` + 12 or later. A word of a dropped frame is
written back if ``X(w)`` + 6 < ``A``. Every later word of that frame,
queued or in the lanes, is discarded.

7.3 Word readiness
------------------

Word (``r``, ``k``) needs pixel column 4 ``k`` + 4 of row ``r`` + 1. Beat
(``r`` + 1, ``k`` + 1) therefore makes word (``r``, ``k``) ready for ``k``
< 4, and beat (``r`` + 1, 5) makes words (``r``, 4) and (``r``, 5) ready.
Row 23 takes row 24 from the vertical neighbour in the same beats, so beat
(23, ``k`` + 1) also makes word (23, ``k``) ready, and beat (23, 5) makes
words (22, 4), (22, 5), (23, 4) and (23, 5) ready. Row 0's beats and beat
(1, 0) make no word. With beats back to back the queue holds 7 words after
the last beat, which leave in the next 7 cycles, while the next frame's
first 7 beats make no word.

8 Resets
=========

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain.
Both are asserted asynchronously and released through two-flop reset
synchronisers, which ``test_mode`` bypasses. Each side of the APB
clock-domain handshake is also reset by the other domain's reset, through a
synchroniser of its own clock.

While ``rst_n`` is asserted, ingress beats are dropped, ``trig_valid`` is
low and every APB transfer completes with PSLVERR and read data zero. Transfers still end with PSLVERR for up to 4
``pclk`` edges after ``rst_n`` is released, the depth of the synchroniser
that carries the release. While
``presetn`` is asserted, ``pready`` is low and no transfer is accepted, and
the core keeps running. A transfer that either reset interrupts is
performed at most once and never after the reset is released.

Each reset must be asserted for at least 3 cycles of ``pclk`` (120 ns).
That is one cycle more than the two-flop synchronisers of the slower clock
need to pass the assertion into both domains.

9 Clock, power and test
=======================

9.1 Clock structure
-------------------

``clk`` enters on the south edge below the vertical channel between the
partition cluster and the east arm. A trunk runs up the channel to the
centre of the cluster, where the four partitions' clock pins meet, since
the mirrored placements put every partition's clock pin at its inner
corner. The top's own registers and the SRAM clock pins hang on branches
balanced to the partitions' internal insertion delay, so that the port
registers on both sides of every boundary see nearly the same arrival.
``pclk`` serves only the APB slave. Wide register banks with one enable are
clock-gated by the kit's integrated gate, whose test enable is
``test_mode``.

9.2 Power
---------

The partitions route met1 to met4 and have their supply pins on met4
straps. The top adds met5, which carries power only and joins the
partitions' and the SRAMs' met4 pins in macro grids. The static drop limit
of 3% per rail is shared out as 1.0% inside the partition and 2.0% at the
top, because the drops of the two levels add. Each SRAM counts 4 mW.

9.3 Test
--------

Every register is scanned. The partition has four chains and the top eight
scan ports, and each top chain passes through two partition chains before
the top's own registers. Chains stay within one clock domain and never end
on a synchroniser's first stage. In ``shift`` mode ``scan_en`` and
``test_mode`` are 1, in ``capture`` mode ``scan_en`` is 0 and ``test_mode``
1, and both clocks run at 50 ns. ``test_mode`` opens every clock gate and
bypasses the reset synchronisers.

10 Sizing
=========

The number of candidates kept per quadrant sets the partition's size, and
the plan allows 2 to 8. The first synthesis of the partition in its own
flow gave more than the planned 15,000 cells at every depth (run record
``quadrant_synth_depth``), so ``CAND_DEPTH`` is set to 2, the depth nearest
the plan. Only the snapshot registers show the second entry, since the
trigger word carries the strongest candidate alone.

11 RTL freeze
=============

The RTL is frozen at commit 06a7c30, the state read chain of design
review finding L3. A later RTL change needs a reason from a report, a
review finding or a failing test, and is recorded with it in the design
review. One change has been made since, for a failing test (design
review L4): the partition's assertion ``prime_done_a`` had no reset
guard and fired from a random start in the top's gate-level runs on its
synthesised netlist (run record top_signoff_1), so every assertion of
the partition is now disabled while ``rst_n`` is low. It changes no
logic, and the partition signed off again on it (run record
quadrant_signoff_1).
