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

Each partition takes its frame controls (``pix_valid``, ``pix_sof`` and
``pix_abort``) from a copy of its own of the ``valid`` and ``sof`` input
registers and of the state machine, placed beside its pixel pins, since
one copy cannot reach the four partitions within their input budget
(section 7.4). Each copy also holds its own ``run`` register, which the
write of the control register loads together with the register file's
``run``, so that ``run`` reaches the frame controls from beside the
partition. The four copies see the same inputs and reset, so they are
always in the same state. The first copy gives the status bits.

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
set. After ``rst_n`` the active set holds the reset values of the pending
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
snapshot of a processed frame is taken at edge ``X(143)`` + 8, together with
the candidate register beside the first merge, unless ``snap_hold`` is set.
``SNAP_FRAME`` is loaded three edges later, at ``X(143)`` + 11. An empty list
entry reads zero.

6.3 Initialisation
------------------

After ``rst_n`` is released, the four state memories are written with zero
at words 0 to 143, one word per cycle in all four in parallel. ``init_done``
is set when the pass has finished. Until then the ingress is STOPPED and
a ``STATE_CMD`` write over APB ends with PSLVERR. The partitions issue no
state access before the restart that follows the pass.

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
trigger            ``trig_valid`` high in the cycle after edge ``X(143)`` + 12
=================  ===========================================================

The top numbers edges so that a beat at the west pins in the cycle after
edge ``c`` is captured by the ingress register at edge ``c`` + 1 and by the
partition at ``P(b)`` = ``c`` + 2. Word 137 is made ready only by the last
beat, and words 138 to 143 leave the queue after it, so ``X(143)`` =
``c`` + 11 for every processed frame, whatever the gaps between beats.

The read of word ``b`` + 8 (modulo 144, across the frame boundary) is
loaded into ``st_rd_en`` and ``st_rd_addr`` at ``P(b)`` + 1. After a restart
or abort captured at ``A`` the reads of words 0 to 7 are loaded from ``A`` +
1, and beat 0 of the next frame may be captured at ``A`` + 12 or later.
Whether a read is also loaded at edge ``A`` is free. A word of a dropped
frame is written back if ``X(w)`` + 6 < ``A``. Every later word of that
frame, queued or in the lanes, is discarded.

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

7.4 Port budgets of the partition
---------------------------------

Every data port of the partition is registered inside it, so each port path
has one register inside and one at the top or in the neighbouring
partition. The top owns a budget ``D`` beyond each pin, counted from the
mean clock arrival at the partition's registers, and the partition keeps
``T - U - D`` of the period ``T`` (12.5 ns) less the setup uncertainty
``U`` (0.375 ns). One set of budgets serves all four placements, since the
mirrored layouts have the same paths inside.

The exchange sets the first budgets. An exchange path leaves one partition
by an output and enters its neighbour by an input across a channel of about
0.05 ns, so ``D_in + D_out`` must be at least ``T - U`` + 0.05 ns, which
is 12.18 ns. Half the period on each side, 6.25 ns, meets it with 0.32 ns
to spare. Every other group starts from the same 6.25 ns. A group whose
top end lies far from the pins, or behind a wide fan-out, gets a larger
``D``, set from the outside path that flat timing found on the routed top
of run t22f with about 0.6 to 1.4 ns of margin for a new build. The
partition's own side of every port then stays at least 0.45 ns inside
what ``D`` leaves it, measured on the routed partition of run q11.

The frame controls come from the quadrant's own copy of the ingress
state machine (section 5.1). Each copy classifies the beats of all four
streams, whose ``valid`` and ``sof`` pins lie at both ends of the west
edge, 1.4 mm apart, so one side of each copy crosses the die. With
``run`` held in each copy, the NW frame controls still took up to
6.21 ns at the clock-tree stage (run t23), against 7.59 ns at NE on
t22f, and 8.45 ns routed (run t24): the top's timing sees the
partition's setup at these pins and not the budget, and the placer left
the NW copy between the two west pin groups. ``pix_valid`` and
``pix_sof`` get 7.00 ns, and ``pix_abort`` 6.50 ns, because it needs
5.17 ns inside the partition. The top's flow then moves each copy, its
registers and the logic that no other copy uses, after global placement
into an exclusive fence of 2.5 times its area beside its partition's
frame-control pins, so that the crossing falls on the copy's inputs from
the far pin group, which have about 6.5 ns within the input budget. At
the clock-tree stage of run t27 the frame controls took at most
3.45 ns.

The budgets are given in the following table. The outside path is t22f's
worst over the four placements at the slow corner in ``func``, and the
inside path is q11's, both in ns.

==============  ======  ===================================  =======  ======  ========  ========
Group           Dir     Top's end of the path                Outside  Inside  ``D``     Minimum
==============  ======  ===================================  =======  ======  ========  ========
``pix_valid``,  in      the quadrant's own copy of the       7.59     4.41    7.00      0
``pix_sof``             ingress registers and state machine
``pix_abort``   in      as for ``pix_valid``                 6.47     5.17    6.50      0
``pix_data``    in      the ingress data register beside     1.36     2.42    6.25      0
                        the west pins
``cfg_*``       in      the quadrant's configuration bank    2.33     2.25    6.25      0
``cand_*``      out     the candidate register beside the    7.90     1.27    9.00      -0.25
                        first merge, and the north merge's
                        snapshot gate for ``cand_done``
``st_rd_data``  in      the read data register beside the    6.61     2.21    8.00      0
                        pair's ``dout1`` edge
``st_rd_*``,    out     the SRAM pin driver registers and    8.68     2.28    9.25      -0.15
``st_wr_*``             both halves' data registers
``x*_in_*``     in      the neighbour's output register      5.04     2.84    6.25      0
``x*_out_*``    out     the neighbour's input register       5.18     2.57    6.25      0
``rst_n``       in      the core reset synchroniser          4.32     5.32    6.25      0
``scan_in``     in      the top's ``scan_in`` port (5.0 ns)  7.85     2.40    8.50      0
                        and its wire
``scan_out``    out     the top's chain links and ports      3.32     1.76    6.25      -0.15
==============  ======  ===================================  =======  ======  ========  ========

The ``shift`` and ``capture`` modes keep these budgets at their 50 ns
period, but for ``scan_in``, whose path through the top takes up to
22.85 ns there and gets 25.0 ns. ``scan_en`` and ``test_mode`` are held by
case analysis in those modes and have no budget. The minimum delays are
zero, so each partition meets hold on its own side of every port, but for
three groups of outputs. The candidates' top end is a register whose
clock arrives up to 0.2 ns after the partition's mean arrival, so the
outside path falls to -0.15 ns, and the partition holds the candidate
outputs 0.25 ns after its clock instead. The state requests and
``scan_out`` end at the top's SRAM pin-driver and data registers and its
chain links, a few um from the pins. The top's tree is balanced to the
partitions' registers at the slow corner, and at the fast corner flat
timing put the top's side of these outputs 0.01 to 0.07 ns under a zero
minimum (runs t24, t25 and t26). The partition holds them 0.15 ns after
its clock instead, which the routed partition q13 meets with 0.11 ns to
spare at the fast corner (state requests) and 0.22 ns (``scan_out``).
Every input is driven by a ``buf_4`` and every output
carries 20 fF, a ``buf_4`` and up to 80 um of channel wire. The three SDC
files of the partition take the budgets from one file,
``constraints/trg_quadrant/budgets.tcl``. Flat timing compares each
port's delay, found across both levels in every placement, corner and
mode, with its budget.

The delays that flat timing found on the routed top of run t22f in the
``func`` mode are given in the following table, per placement NW, NE, SW
and SE: the largest at the slow corner, and the smallest at the fast
corner. They were measured against a single budget of 6.25 ns for every
group. The ``shift`` and ``capture`` modes give the same delays, but for
``scan_in``, whose delay there is 21.31, 22.85, 21.35 and 22.36 ns at the
slow corner (20.45 to 20.96 ns at the fast one), and ``rst_n``, whose path
in those modes runs through the reset synchronisers' bypass and has no
minimum delay (clean-checkout run of commit b5c2a6b, the same as t22f).

==================  ==========================  ==========================
Port                Slow maximum (ns)           Fast minimum (ns)
==================  ==========================  ==========================
``pix_valid``       6.46, 7.33, 5.31, 4.91      0.78, 0.68, 0.48, 0.45
``pix_sof``         6.33, 7.59, 4.49, 7.30      0.80, 0.69, 0.50, 0.66
``pix_abort``       5.60, 6.47, 4.81, 4.39      0.61, 0.50, 0.42, 0.43
``pix_data``        1.36, 1.07, 1.03, 1.00      0.20, 0.16, 0.14, 0.06
``cfg_gain``        1.25, 1.08, 1.04, 0.79      0.22, 0.15, 0.17, 0.07
``cand_done``       7.90, --, 2.76, --          0.78, --, 0.52, --
``cand_list``       3.17, 3.07, 3.30, 3.07      -0.05, -0.05, -0.05, -0.02
``cand_track``      2.24, 2.14, 2.11, 2.52      -0.03, -0.05, -0.03, -0.03
``st_rd_data``      3.01, 1.95, 6.61, 3.12      0.41, 0.38, 1.26, 0.65
``st_rd_en``        4.79, 4.02, 6.80, 4.38      0.51, 0.17, 0.98, 0.53
``st_wr_en``        6.95, 5.82, 8.68, 5.33      0.53, 0.24, 0.60, 0.32
``st_wr_data``      4.68, 4.58, 6.18, 3.74      0.39, 0.03, 0.42, 0.18
``xd_in_pix``       2.59, 5.04, 2.59, 4.92      0.55, 0.55, 0.55, 0.61
``xd_out_pix``      5.18, 2.71, 5.17, 2.71      0.42, 0.42, 0.42, 0.42
``xh_*``, ``xv_*``  2.79 or less                0.32 or more
``rst_n``           4.32, 3.88, 4.32, 3.51      1.28, 1.11, 1.28, 0.99
``scan_in``         6.31, 7.85, 6.35, 7.36      0.29, 0.44, 0.38, 0.44
``scan_out``        2.99, 2.75, 3.02, 3.32      0.21, 0.21, 0.21, 0.21
==================  ==========================  ==========================

Against the budgets above, only the frame controls of t22f stay over, at
NE. Their worst path started at the register file's ``run`` and crossed
the die through 11 repeaters (5.1 ns) into the quadrant's copy of the
state machine, whose output then took 2.5 ns to the NE pins. Each copy now
holds its own ``run`` register (section 5.1). Flat timing of t22f itself meets
setup (+0.002 ns) and hold (+0.058 ns) in every mode (run record
top_route_8).

On the top of run t24, built on these budgets, flat timing meets setup
(+0.092 ns) and hold (+0.045 ns) but puts five ports over: the NW frame
controls (``pix_valid`` 8.45 ns), the candidates' minimum (-1.15 ns at
the slow corner), and ``scan_out`` and ``st_wr_data`` at the fast corner
(-0.06 and -0.01 ns) (run record top_route_9).

8 Resets
=========

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain.
Both are asserted asynchronously and released through two-flop reset
synchronisers, which ``test_mode`` bypasses. Neither reset pin reaches the
other domain. Each side of the APB clock-domain handshake takes the other
domain's synchronised reset as data, through a two-flop synchroniser of its
own clock, and clears its handshake registers at an edge of that clock.
Every register that reads a handshake signal therefore sees it change only
at an edge of the signal's own clock, and all of them take the same
decision on a transfer. The register file's response registers have no
reset, so a read that was acknowledged before ``rst_n`` completes with its
data.

While ``rst_n`` is asserted, ingress beats are dropped, ``trig_valid`` is
low and every APB transfer that had not been acknowledged ends with
PSLVERR and read data zero. The ``pclk`` side's link flag rises at the
second ``pclk`` edge after the ``clk`` domain leaves reset, which is two
``clk`` edges after ``rst_n`` is released. A transfer that the slave starts
while the flag is low issues no request and ends with PSLVERR two edges
later, so transfers that the master completes up to 5 ``pclk`` edges after
the second ``clk`` edge that follows the release of ``rst_n`` may still end
with PSLVERR, which is 6 ``pclk`` edges after the release at the rated
clocks. While ``presetn`` is
asserted, ``pready`` is low and no transfer is accepted, and the core keeps
running. A transfer that either reset interrupts is performed at most once
and never after the reset is released.

Both sides of the handshake take the same decision on every transfer in
the following way. The flag's synchroniser has no reset, so it follows the
``clk`` domain's reset while ``presetn`` is asserted too, and the slave
never raises a request after ``presetn`` while the core is in reset. A
request raised in the two ``pclk`` edges before the flag falls is ended
with PSLVERR when it falls. The ``clk`` side takes a request only after
its synchroniser has shown the request low since the ``clk`` domain left
reset, so a request raised before that release is never performed. The
address, direction and write data are loaded at the edge that raises the
request and held until the next transfer starts. After ``presetn`` that is
at least the reset's minimum length later, when the ``clk`` side can no
longer take the interrupted request, so a request that it took in the two
``clk`` edges before it saw the reset is performed with the transfer's own
values. Every register and state word that a write reaches is cleared by
``rst_n`` or by the initialisation pass that follows it, so a write that
the core performed before ``rst_n`` leaves nothing after the release.

Each reset must be asserted for at least 3 cycles of ``pclk`` (120 ns).
That is one cycle more than the two-flop synchronisers of the slower clock
need to pass the assertion into both domains.

9 Clock, power and test
=======================

9.1 Clock structure
-------------------

``clk`` enters on the south edge below the vertical channel between the
partition cluster and the east arm, where one buffer takes the port's
load. A trunk runs up the channel to the centre of the cluster, where the
four partitions' clock pins meet, since the mirrored placements put every
partition's clock pin at its inner corner. A second trunk beside it ends
at the point of the cluster channel nearest the centroid of the top's
registers, where the root of the top's tree stands. The top's own
registers and the SRAM clock pins hang on that tree, which is balanced to
the partitions' internal insertion delay, so that the port registers on
both sides of every boundary see nearly the same arrival.
The tree builder places some level buffers in the cluster channels, and
the global route takes a few of their nets round a partition on met1 and
met2, up to 4.1 mm. The ECO's first round therefore puts a clkbuf_16
every 1,000 um along the global route of each clock net that runs
longer than 1,800 um, on the route itself, before timing is repaired
(run record top_route_7). Repeaters placed by distance at the tree
stage drew the clock wires into the channels, whose mouths then
overflowed, and are not used.
The 50 clock gates hang on a tree of their own below the top's root.
The builder puts that tree's upper buffers at their loads' centre, which
for gates in the north band, the south strip and the south-east area is
the middle of the cluster, and clusters gates up to 1.5 mm apart onto one
leaf. The tree stage therefore moves each upper buffer of the gate tree
to its loads' centre and, from inside the cluster's band, to the nearest
point outside it, and gives a gate more than 300 um from its leaf a leaf
of its own beside it, fed like the leaf nearest the gate. It then puts
delay cells ahead of early gates on placement parasitics, whole cells of
about 0.93 ns first and clock buffers of about 0.24 ns for the rest, up
to three. The delay cell's step is measured ahead of the earliest gate,
one that is due a whole cell. The routed top reads otherwise: on
sign-off's extraction of run t27's first ECO the gated registers came
0.63 ns early to 0.47 ns late against the ungated ones. The last ECO
therefore balances each gate again on sign-off's parasitics, both ways:
it weighs taking out any of the delay cells and buffers ahead of the gate
alone, or moving the gate's clock pin up the tree to a buffer within
200 um, together with up to two new delay cells and four new clock
buffers ahead of it, each cell's delay as the routed top's own cells of
its kind give it, and makes the choice that brings the gate's registers
nearest their place, each cell counting 0.025 ns against its choice,
leaving a gate that is within 0.10 ns of its place. A moved gate gets at
least one new cell. The balance runs twice, the second pass on the first
pass's nets estimated from the placement: the first cell ahead of a moved
gate takes the slow edge of the tree net that it hangs on (0.43 ns for a
clock buffer that takes 0.19 ns behind it, on sign-off's extraction of
run t32), which the first pass cannot know, and the second pass may take
it out, counting that the excess passes to the cell or gate behind it. A
gate's place is the ungated registers' mean arrival, but for the two
snapshot gates of the merge, whose registers capture the partitions'
candidates: they aim 0.40 ns before the partitions' registers, whose mean
arrival is that at the partitions' clock pins plus the insertion delay
of the slow view (2.59 ns, midway between its minimum and maximum
clock-tree paths), all at the slow corner and midway between early and
late. The candidate registers are clocked 0.11 ns before the partitions'
mean, and on the flat timing of runs t32 and t34 the worst candidate's
hold-side figure was -0.37 ns less the snapshot registers' arrival after
the candidate registers' (-0.32 ns at -0.05 ns, -0.55 ns at +0.13 ns).
The figure is then the aim less 0.48 ns less the gate's distance from
its place: -0.08 ns for a gate in place and -0.18 ns for one left
0.10 ns late, against the candidates' hold-side budget of -0.25 ns
(section 7.4). The ungated registers, the earlier reference, stood
0.18 ns before the partitions' registers on t32 and 0.02 ns after them
on t34 (run record top_route_13).
The same
step in the first ECO, on the global route's parasitics, stopped the
repair after it (EST-0104) and is not made (run records top_route_8,
top_route_10 and top_route_11).
The registers on a path from an input port or to an output port of
``clk`` are sign-off's port registers, held within 0.5 ns of the mean
arrival of all the clock's registers, each arrival taken midway between
early and late. The NW pixel and frame registers hang on leaves that two
repeaters on the die's west edge feed from level-5 tree buffers 0.8 mm
away, and on sign-off's extraction of run t27's first ECO they came
0.605 ns after the mean. The last ECO therefore reads every port register
against that mean as the constraints' clock-arrival helper gives it, and
edits, worst register first, until all lie within 0.35 ns of it: a late
register's nearest buffer whose driver is a clock buffer is hung on that
driver's input net, where the new wire is at most 100 um longer than the
old, which takes the driver's delay off every register below; an early
register's leaf gets delay cells and clock buffers ahead of it, so that
its earliest port register lands 0.1 ns inside the window. Each edit's
shift counts once for every register below it. On t27's route the two
west-edge repeaters moved up one level, 0.51 and 0.56 ns earlier, and
the worst port register came 0.331 ns from the mean with the new nets
estimated; sign-off read 0.355 ns (run t32, run record top_route_12). A
register that the builder hung on a branch net moves to the nearest leaf
of that net, or gets a clock buffer of its own where that leaf is more
than 450 um away.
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
the top's own registers. Every chain stays within the ``clk`` domain
except top chain 5, which ends on the 91 ``pclk`` registers of the APB
slave behind a lockup latch (``sky130_fd_sc_hd__dlxtn_1``), since the APB
domain has no scan port of its own. The latch is open while ``clk`` is
low, so a ``pclk`` edge that comes with the ``clk`` edge still takes the
previous bit. No chain ends on a synchroniser's first stage. In ``shift`` mode ``scan_en`` and
``test_mode`` are 1, in ``capture`` mode ``scan_en`` is 0 and ``test_mode``
1, and both clocks run at 50 ns. ``test_mode`` opens every clock gate and
bypasses the reset synchronisers. The sign-off constraints of the
``capture`` mode time ``scan_en`` as an asynchronous input, with a
maximum delay of 12.5 ns from its pin to every ``clk`` and ``pclk``
register (integration notes, section 7).

10 Sizing
=========

The number of candidates kept per quadrant sets the partition's size, and
the plan allows 2 to 8. The first synthesis of the partition in its own
flow gave more than the planned 15,000 cells at every depth (run record
``quadrant_synth_depth``), so ``CAND_DEPTH`` is set to 2, the depth nearest
the plan. Only the snapshot registers show the second entry, since the
trigger word carries the strongest candidate alone.

The first estimate of 15,000 cells for the partition, 12,000 for the top
and 72,000 in all was made before the RTL existed, and the frozen design
exceeds it. The corrected plan counts registers and logic from the
synthesis of the frozen RTL, and the cells that the flow adds (port and
repair buffers, hold buffers, repeaters of the long top nets and the clock
trees) from the first routed layouts of each level, runs q10 and t13. Scan
replaces every register by a scan flop one for one, so it adds only the
top's lockup latch. Fill, decap, tap and diode cells are not counted. The
plan is given in the following table.

=====================  ==========  ==========  ==========================
Kind                   Partition   Top         Source
=====================  ==========  ==========  ==========================
Registers              3,818       3,658       synthesis
Logic                  11,440      4,400       synthesis
Buffers and inverters  3,350       11,990      routed q10 and t13
Clock                  930         1,410       routed q10 and t13
Scan                   0           1           lockup latch
Total                  19,540      21,460
=====================  ==========  ==========  ==========================

With four partitions the design holds about 99,600 cells. The layout
measurements hold each level's count to its plan within 10%.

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

A second change answers a report (design review L5). In run t13 one
ingress register and state machine drove the frame controls of all four
partitions, through 9 ns of repeaters to the farthest pins, up to 11.2 ns
against the partition's 6.25 ns input budget. Each quadrant now has its
own copy of the input registers and the state machine (section 5.1). The
copies change no cycle of behaviour, and every bench run passes with a
latency of 23 cycles.

A third change answers the flat timing of run t22f (design review L16).
The copies still took ``run`` from the register file, across the die and
through their state machines, so the frame controls reached the NE
partition up to 1.34 ns after their budget. Each copy now holds its own
``run`` register, loaded by the same register write (section 5.1). It
changes no cycle of behaviour, and the bench passes with a latency of 23
cycles.

12 Floorplan derivations
========================

The floorplan itself is described in the Kylite-TRG floorplan note. The
sizes below are those of the partition outline of 649.06 x 647.36 um.

12.1 Die
--------

The die was sized for a partition of up to 669.30 x 669.12 um (1455
sites by 246 rows). The scripts read the partition's size from its
abstract, and a smaller partition leaves its spare to the vertical
channel and the north band, which carry the longest runs. The placement
script stops when the vertical channel is narrower than 200 um.

The width follows from the south row of the L, as given in the following
table.

====================================================  ==========
Item                                                  Width (um)
====================================================  ==========
Core inset, 22 sites                                  10.12
West strip                                            199.64
Cluster, two partitions and one channel               1337.68
Vertical channel                                      260.36
East arm, one SRAM pair                               1019.36
Outer halo and driver room of the east pair           32.20
Core inset                                            10.64
Die                                                   2870.00
====================================================  ==========

The height follows from the west column of the L, as given in the
following table.

====================================================  ===========
Item                                                  Height (um)
====================================================  ===========
Core inset, 4 rows                                    10.88
South strip                                           139.40
Cluster, two partitions and one channel               1334.16
North band                                            203.24
North arm, two pairs and four register bands          915.36
Core inset                                            11.96
Die                                                   2615.00
====================================================  ===========

The cluster blocks met1 to met4. The west strip therefore carries the NW
and SW state buses (146 wires each) north past the cluster, and the
vertical channel carries the NE and SE state buses from the partitions'
east pins to the SRAMs' data edges together with every net between the
north band and the south-east area. The north band holds the NW and NE
configuration banks and first merge and carries the nets from the north
arm to the vertical channel and the west strip. The widths of the three
were set by the global routes of runs t7 to t12 (run record
floorplan_history).

The notch takes a third of the width and 40% of the height. Its lower
edge at 1569 um clears the cluster, which ends at 1484.44 um, and the
east arm's upper register band ends there. The east arm is placed from
the notch downwards, which leaves the south-east area below it for the
final merge and the APB logic.

12.2 Mirroring and channels
---------------------------

A mirrored copy keeps its pins on the top's routing tracks only if the
partition is a whole number of met2 pitches (0.46 um) wide and met3
pitches (0.68 um) high, and if its origin lies on the same grids. The
outline is 1411 met2 pitches by 952 met3 pitches. The partition origins
step by whole pitches, so the channels are 39.56 um (86 met2 pitches)
between the columns and 39.44 um (58 met3 pitches) between the rows,
the widest within the 40 um limit. Each clock pin lies 10 um from the
R0 south-east corner of its partition, so the four meet at the cluster
centre.

The partition's pins stand on every met2 track of its south edge, on
every second met2 track of its north edge and on every second met3 track
of its west edge, so the wires that reach them turn in beside the edge.
The rows therefore end 30 um from the cluster's outer edges, and no
cell, tap or met1 rail stands in that band. The band takes 0.164 mm2 of
the die. With cells up to the edges, the detailed route of run t14 kept
its shorts on met1 and met2 within 100 um of the partition edges, most
of them at the cluster's outer corners (run record top_route_6).

12.3 SRAM pairs
---------------

An SRAM is 479.78 x 397.5 um. A pair stands side by side with a 60 um
gap (59.80 um on the met2 grid), which holds the port-1 address drivers
and keeps other logic out, so a pair is 1019.36 um wide. Each macro has
a 30 um register band on its ``dout1`` (north) and ``din0`` (south)
edge, so two stacked pairs need 2 x 397.5 + 4 x 30 = 915 um, or
915.36 um on the met3 grid. The outer address edges and the gap carry
20 um soft halos. Only R0, MX, MY and R180 are used, because the macros'
vertical met4 supply rings must cross the top's horizontal met5 straps.

The kit's Liberty limits the address and mask pins to 0.04 ns of slew,
measured from 10% to 90%, which is 0.030 ns in the cell library's terms.
Every address pin therefore has its own ``dfxtp_4``, ``inv_16`` and
``clkinv_16``, and every mask pin a ``clkinv_16`` with a constant input.
After the power grid the chains are traced from the pins, and every
``clkinv_16`` is fixed in the free site nearest its pin before any other
cell, so that the four ``addr1`` pins 0.68 um apart on the south edge get
the four rows nearest the macro. Each ``inv_16`` is then fixed next to
its ``clkinv_16``, and each register next to its ``inv_16``. The nets
between them are held from buffering through every repair. At placement
the worst pin sees 0.0377 ns at the slow corner (run top_place_6).

12.4 Floorplan targets
----------------------

The placed top is held to the targets given in the following table.

=====================  ========================================================
Target                 Rule
=====================  ========================================================
Notch                  Hard blockage and obstructions on met1 to met5, no row,
                       cell, wire or pin inside it
Channels               Both partition channels wider than 0 and at most 40 um
Orientation            Every macro in R0, MX, MY or R180, partitions NW R0,
                       NE MY, SW MX and SE R180
Clock corner           Every partition clock pin within 60 um of the cluster
                       centre
Pin sides              ``pix_*`` west, every other signal port south, ``clk``
                       below the vertical channel
Routing layers         Signals at most met4, no signal shape or pin on met5,
                       both supplies on met5
SRAM drivers           Every address and mask pin driven by a ``clkinv_16``
                       within 30 um
SRAM driver chains     Every address pin with its own register and ``inv_16``,
                       each within 20 um of the cell that it drives
=====================  ========================================================

12.5 Wire parasitics of the estimates
-------------------------------------

The top's placement, clock-tree and global-route repair estimate wire
parasitics from a resistance and capacitance per um of each layer and per
via, and at placement per um of each net's Steiner tree. The platform's
values were correlated on other designs. On the routed top of run t13 the
global route's estimate with those values read setup 1.05 ns better than
sign-off's extraction, as the median over the 200 worst endpoints, and the
slew of nets of 500 um and longer at 0.80 of the extracted value. The
flow's values are therefore fitted to the extraction of run t13 at the slow
and fast corners by ``scripts/wire_rc.py``, which writes
``flow/kylite_trg/wire_rc.tcl``.

Every signal and clock net with at least 20 um of routed wire, 15,931 nets,
gives its routed length on each layer and its vias from the layout, and its
total capacitance and resistance from the extraction. The capacitance
includes coupling and excludes pins. Capacitance per um of each layer, with
a share per pin for the access stubs, and resistance per um of each layer
and per via are fitted by least squares weighted to relative error. The pin
share (0.07 fF at the slow corner) is left out of the flow's values. The
resistance fit leaves 0.4% rms, and the capacitance fit 14% rms, because
coupling depends on each net's neighbours. The layers met5 and via4 carry
no signal wires and keep the platform's values.

The fitted layer values are given against the platform's in the following
table.

=====  ===========  ===========  ===========  ============  ============  ============
Layer  C slow       C fast       C platform   R slow        R fast        R platform
       (fF/um)      (fF/um)      (fF/um)      (ohm/um)      (ohm/um)      (ohm/um)
=====  ===========  ===========  ===========  ============  ============  ============
met1   0.187        0.157        0.172        1.670         0.939         0.893
met2   0.169        0.136        0.136        1.667         0.938         0.893
met3   0.227        0.190        0.215        0.234         0.128         0.157
met4   0.204        0.172        0.148        0.231         0.126         0.157
=====  ===========  ===========  ===========  ============  ============  ============

Every via on a signal net has a single cut. The via resistances are given
in the following table, in ohms per via.

=====  ==========  ==========  ==========
Via    Slow        Fast        Platform
=====  ==========  ==========  ==========
mcon   9.38        9.35        9.25
via    4.79        4.66        4.50
via2   3.57        3.49        3.37
via3   3.49        3.45        0.38
=====  ==========  ==========  ==========

The slow corner's wire resistance is about 1.8 times the fast corner's. The
platform's via3 value is a ninth of the kit's 3.41 ohm per cut, which the
extraction uses.

At placement a net's wire is estimated on its Steiner tree, which the
routed top exceeds by 9% on average. The trees are built on the pins of the
routed layout, because the ECO added and moved cells after placement. The
extracted totals of every net with a tree of 20 um or longer are fitted
against its tree length through the origin, so that the long nets weigh
most. The values are given in the following table, with the platform's met1
values for signals and the met4 values that the clock-tree stage sets for
clocks.

======  ======  ==============  ==========  ==========
Nets    Count   Values          C (fF/um)   R (ohm/um)
======  ======  ==============  ==========  ==========
Signal  15,346  Slow            0.217       1.478
Signal  15,346  Fast            0.180       0.899
Signal  15,346  Platform, met1  0.172       0.893
Clock   583     Slow            0.239       0.891
Clock   583     Fast            0.201       0.624
Clock   583     Platform, met4  0.148       0.157
======  ======  ==============  ==========  ==========

The effect was measured on the routed top of run t13 with the flow's views
and functional constraints, the slow and fast corners in one session. Each
estimate was made once with the platform's values and once with the fitted
ones, and sign-off's extraction was read in the same setting. A slack above
extraction is the estimate's slack less the extracted slack, as the median
over the 200 endpoints with the least extracted slack. The slew ratios are
the estimate's worst load slew over the extracted one, taken over the 1,531
nets of 500 um and longer. For clocks, the placement estimate with the
platform's values takes the met4 values that the clock-tree stage sets. The
results are given in the following table, in which a dash marks a figure
that does not apply.

=================================  =========  =========  =========  =========  ==========
Figure                             Global     Global     Placement  Placement  Extraction
                                   route,     route,     platform   fitted
                                   platform   fitted
=================================  =========  =========  =========  =========  ==========
Setup WNS, slow (ns)               +0.02      -1.62      +0.69      -1.54      -1.85
Setup TNS, slow (ns)               0.00       -21.68     0.00       -7.80      -19.92
Hold WNS, fast (ns)                +0.22      +0.20      -0.16      +0.08      +0.20
Setup above extraction (ns)        +1.05      +0.03      +1.42      +0.06      --
Hold above extraction (ns)         +0.05      +0.04      -0.01      -0.01      --
Pins over the slew limit           86         226        13         230        274
Worst slew (ns)                    1.37       1.92       0.99       1.33       1.55
Long-net slew ratio, median        0.80       0.95       0.70       0.92       --
Long-net slew ratio, lowest tenth  0.65       0.83       0.48       0.61       --
=================================  =========  =========  =========  =========  ==========

Hold at the fast corner needs the fast corner's own values. With the slow
corner's values at both corners, the global route's estimate read a hold
WNS of +0.07 ns against +0.20 ns extracted.

The largest misses left are long straight runs. The 15 data nets with the
highest extracted slew are repeater nets of 1.4 to 2.0 mm, mostly on met1
or met2, and the global route's estimate with the fitted values reads 0.54
to 0.82 of their extracted slew at the load (net19279, 1,513 um, 0.74 ns
against 1.34 ns). The extraction puts most of a straight segment's coupling
capacitance on one of its end nodes, 0.28 of the 0.35 pF of net19279 at its
load end behind 2.17 kohm, which no value per um can reproduce. The clock
entry net (``clk_entry_net``) reads 1.92 ns against 1.48 ns extracted.

The same fit on the partition's layout of run q10 (6,292 nets) gives 0.169,
0.162, 0.208 and 0.173 fF/um on met1 to met4 at the slow corner, with
resistances within 1% of the top's. With these values the partition's
global-route estimate reads setup 0.36 ns worse than its extraction, as the
median over the 200 worst endpoints, against 0.24 ns with the platform's
values, and its placement estimate 0.38 ns against 0.11 ns. The global
route's estimate with the fitted values counts 2.6 times the extracted
capacitance on nets under 10 um and 1.6 times on nets of 10 to 20 um, which
make up most of the partition's nets, and the platform's lower values
offset part of that excess. On the top, nets of 200 um and longer are
estimated within 2% of their extracted capacitance with the fitted values.
The partition flow therefore keeps the platform's values.
