..
   ----------------------------------------------------------------------
   design_review.rst                 Review findings and their coverage
   ----------------------------------------------------------------------

==================================
Kylite-TRG design review
==================================

1 Findings
==========

The plan was read against the requirements with concrete cases worked
through its budgets, floorplan, clocking and hazards (R1 to R12). A second
reading of the plan added the cases S1 to S6, and the layout runs of the
top added L1 to L23. Verification of the RTL and constraints added V1 to
V4. Each finding, the fix that the specification now
carries and the test or run that covers it are given in the following
table. The bench runs are those
of the top-level testbench (``+test=NAME``).

=====  ============  ==========================================  ==========================================  ==================================
ID     Severity      Failing case                                Fix                                         Test or run
=====  ============  ==========================================  ==========================================  ==================================
R1     latency       Row 23 leaves 7 words, not 6; draining      Lanes take a word in every cycle from an    ``workload``, ``burst``, ``gaps``;
                     them in the next frame's beats waits for    8-word queue; exchange outputs straight     ``FIGURE latency_cycles`` and
                     the next ``sof``; separate exchange         from the input register; budget of 23       ``frame_cycles``
                     registers cost one more edge                cycles
R2     reset         An APB write in flight when ``rst_n``       Four-phase handshake; each side reset by    ``resets_core``, ``resets_apb``,
                     falls hangs PREADY or is performed late;    both resets; minimum lengths from the       ``resets_both``
                     ``presetn`` alone starts a phantom write    synchroniser depths
R3     data loss     A mask written after reset is erased by     State access only while idle, otherwise     ``state_access``; SRAM
                     the initialisation pass; write-back         PSLVERR; indirect access                    same-address assertion in
                     overwrites an APB write after a stop                                                    ``trg_state_mem``
R4     function      One stream drops a beat: the exchange       One common ``valid`` and ``sof``; frames    ``errors``
                     pairs wrong beats; a 143-beat frame         of exactly 144 beats; ``pix_abort`` on any
                     never ends                                  mismatch
R5     function      Gains written 16 cycles apart give a        Pending and active sets, copied at the      ``config``
                     frame mixed gains; stale persistence        first ``sof`` after a commit; persistence
                     after a restart fires too early             zero in the first frame after a restart
R6     function      A masked hot pixel still enters its eight   The mask zeroes the pixel before any sum    ``mask``
                     neighbouring patches
R7     function      A flash fills the list and hides a track    Track bit per hit, OR at the top            ``flash_track``
R8     function      A list read takes a third of a frame;       Per-frame snapshot with its frame number;   ``snapshot``
                     direct state mapping exceeds 4 KB           indirect state access
R9     sign-off      The SRAM's 0.04 ns pin slew was to be       A ``clkinv_16`` against every address and   sign-off ``electrical`` on the
                     waived on 160 pins                          mask pin; ``wmask0`` tied                   routed top
R10    reset         ``sof`` right after reset meets the         Trigger starts after the pass and ``run``   ``resets_core``, ``state_access``
                     initialisation pass
R11    floorplan     The partition and die were too small for    Partition about 670 x 670 um, die about     first placement; own floorplan
                     50% at freeze and for the east arm          2,650 x 2,550 um                            check
R12    floorplan     A mirror puts ``xv_out[k]`` opposite        Bit k of an input one track from bit k of   global route of the top
                     ``xv_out[k]``; 96 nets along one channel    its output
S1     data loss     Words read ahead before a stop are used     Every restart and abort discards the        ``state_access``, ``errors``
                     after APB changed the memory                read-ahead words and re-reads words 0 to
                                                                 7; a frame opens only after 12 cycles
S2     function      An abort early in frame N+1 destroys the    Entries carry their frame; the abort        ``errors``
                     complete frame N                            affects only the open frame
S3     function      Masked pixels at inner edges still reach    The sender's input register holds masked    ``mask``
                     the neighbours' sums                        counts
S4     function      A commit changes the configuration for      Configuration captured when a frame's       ``config``
                     the last words of the previous frame        first word enters the lanes
S5     function      Lists read over APB are torn                ``snap_hold`` holds all four lists and      ``snapshot``
                                                                 the frame number
S6     function      Restart and words after a framing error     Early ``sof`` opens no frame; one invalid   ``errors``
                     are undefined                               word per dropped frame, 23 cycles after
                                                                 the offending beat
L1     timing        The first merge of the north pair runs      The strongest entry of each list is         ``workload``, ``errors``; top
                     from the partitions' candidate pins to      registered beside the pair, one cycle of    placement with scan
                     summary registers placed near their         the latency reserve
                     readers: 25 levels and 7 ns of repeaters,
                     -1.646 ns placed (run top_place_7)
L2     floorplan     The register file reads 151 bits of each    Each bank selects the word and registers    ``config``; global route of the
                     configuration bank, so 302 wires from the   it, so 16 wires per bank return; a          top
                     NW and NE banks run to the south-east and   ``PMT_CFG`` read waits two more ``clk``
                     overload the vertical channel (run          cycles, as a snapshot read does
                     top_route_1)
L3     floorplan     Global routes of the top spilled hundreds   The four state memories return APB reads    ``state_access``; global route of
                     of nets over the partitions, the SRAMs and  through one registered 64-bit chain (SW,    the top
                     the notch: the west strip and the 117 um    NW, NE, SE); the die is 2870 x 2615 um,
                     vertical channel were full, and the four    with a 200 um west strip, a 236 um
                     64-bit state read buses to the register     vertical channel and a 165 um north band;
                     file and the configuration read-back were   repair buffers are kept out of the cluster
                     the largest groups (runs top_route_1,       channels
                     top_route_2)
L4     verification  Gate-level runs of the top start from       Every assertion of the partition is         sign-off ``gatesim`` of both
                     random register states, and the             disabled while ``rst_n`` is low             levels
                     partition's assertion ``prime_done_a``
                     fires before reset (run top_signoff_1)
L5     timing        One ingress register and frame state        One copy of the input registers and the     every bench run; flat timing of
                     machine drive the frame controls of all     frame state machine per quadrant, placed    the routed top
                     four partitions: 9 ns from ``valid_q`` to   beside its pixel pins and kept through
                     the NW pins, up to 11.2 ns against the      synthesis; copy 0 drives the status, and
                     partition's 6.25 ns input budget (run t13)  the latency stays 23 cycles
L6     timing        The routed tree clocks the top's            A trunk of its own from the entry buffer    flat timing's clock arrival by
                     registers 1.0 ns and its gated registers    to the registers' centroid, clock-net       sink group; sign-off ``clocks``
                     1.4 ns after the partitions' registers;     repair in the tree builder, and balance
                     the tree's root stood 1.26 mm from the      on estimates set from the routed
                     entry buffer, whose net slewed 1.23 ns      extraction
                     (run t13)
L7     sign-off      The ECO's repair buffered 79 of 128 SRAM    The chain nets are marked dont-touch        routed floorplan check; sign-off
                     address chains, because the marks came      again by every stage that repairs           ``electrical``
                     off before detailed routing (run t13)
L8     sign-off      With the partition's netlist given for      The partition's own power is given to       sign-off ``power`` and ``ir`` of
                     gate-level runs, the top's power and drop   the top's sign-off as a macro figure        the top
                     count each partition at 0 mW, since its
                     Liberty states no power (82.6 mW in run
                     t13 against 145.6 mW in run t12)
L9     layout        Antenna diodes put on the global routes     Jumpers only on the global routes, and      detailed route of the top
                     (2,500 for 1,150 nets, beside the long      diodes after the detailed route; no rows
                     nets' sinks) and cells up to the            within 30 um of the cluster's outer edges
                     partitions' pin edges kept the detailed
                     route of the top at about 5,000 shorts on
                     met1 and met2 (run t14)
L10    timing        Legalising with the cluster channels        A buffer pushed more than 100 um goes       ECO setup across its legalisation;
                     blocked moved a repeater on a net through   back and is legalised with the channels     detailed route of the top
                     the column channel 714 um out of it, and    open
                     the ECO lost 0.73 ns of setup (run t16)
L11    timing        Three clock nets whose drivers stand in     A clkbuf_16 every 1,000 um along the        sign-off ``electrical`` and
                     the cluster channels were routed round a    global route of each clock net longer       ``clocks`` of the top
                     partition on met1 and met2, 3.7 to 4.1      than 1,800 um, in the ECO's first round
                     mm, and their loads saw up to 3.28 ns of
                     slew (run t18)
L12    timing        An inverter that drives the north SRAMs'    In the ECO, a gate more than 1,000 um off   sign-off ``slack`` of the top
                     address and the register file's write       the way of a setup path within the margin
                     strobes stood 1.5 mm from both ends of      is copied onto it
                     the worst path, which missed setup by
                     0.295 ns (run t18)
L13    timing        The repeaters on the long clock nets made   The last ECO takes delay cells out ahead    sign-off ``clocks`` of the top
                     31 of the 50 clock gates' registers 0.50    of late clock gates, on sign-off's
                     to 1.54 ns late against the ungated ones,   parasitics
                     and the port registers spread 1.033 ns
                     about the mean (run t22c)
L14    layout        One round of diodes with the whole top      Diode rounds on the routed wires, each      sign-off ``antenna``, ``drc`` and
                     routed again left 208 nets over the         routing only the nets that the diodes       ``lvs`` of the top
                     antenna rule, 162 of them without a diode,  join
                     whose routes had changed (run t22c)
L15    views         The top's Liberty views kept the SDC's      The view session reads the SDC as before    ``make check-views`` and
                     20 fF port loads in their output tables     the tree, with no port driver, and sets     ``check-views-bad``
                     and the inputs' ``buf_4`` in their setup    the port loads to 0; the check reads each
                     and hold (``trig_valid`` 0.18 ns late at    table at the netlist's whole load, within
                     ss), and the check, within 20 ps or 5%,     10 ps
                     failed only ``apb_pready`` (run t22f)
L16    timing        Flat timing of run t22f: 11 partition       Each frame-control copy holds its own       every bench run; flat timing
                     ports over a single budget of 6.25 ns.      ``run`` register; budgets by group from     (``make flat-timing``) on both
                     ``run`` crossed the die into the copies     the outside paths of t22f and the inside    routed levels
                     (NE frame controls 1.34 ns over); the       paths of q11 (specification, section 7.4),
                     state bus, ``cand_done`` and ``scan_in``    a minimum of -0.25 ns for the candidates
                     paths are long by the floorplan; on t24     and -0.15 ns for the state requests and
                     the placer left the NW copy 750 um from     ``scan_out``; each copy fenced beside its
                     its partition (8.45 ns)                     partition's pins in the top's placement
L17    timing        The clock-gate tree's upper buffers stood   They move out of the cluster to their       sign-off ``clocks`` of the top;
                     in the cluster channel and their nets       loads' centre; a gate more than 300 um      flat timing's candidate minimum
                     were routed round a partition; one leaf     from its leaf gets its own; the delay
                     drove gates 1.5 mm apart; the gated         step is measured on a gate due a whole
                     registers came 1.4 to 2.9 ns late (run      cell, and clock buffers of 0.24 ns take
                     t24)                                        up the rest (specification, section 9.1)
L18    sign-off      The first ECO moved a register 1,492 um     A register whose leaf is over 450 um away   sign-off ``electrical`` of the top
                     to a leaf (1.12 ns of clock slew), and      gets its own clock buffer; the last ECO
                     diodes after the last repair left 42        repairs slew after the diodes (L20)
                     pins up to 0.80 ns (run t24)
L19    timing        On sign-off's extraction of t27's first     The last ECO balances each gate both ways:  sign-off ``clocks`` of the top;
                     ECO the gated registers came 0.63 ns early  cells out or in ahead of it, or its clock   flat timing's candidate minimum
                     to 0.47 ns late, and the NW port            pin moved up the tree; the snapshot gates
                     registers 0.6 ns after the port             as L23 gives; the port registers as L21
                     registers' mean (sign-off port skew         gives (specification, 9.1)
                     0.605 ns, run record top_route_11)
L20    sign-off      At 50% inside the limit, the last ECO's     30% inside the limit; then, in the session  sign-off ``electrical`` of the top
                     slew repair changed 4,159 cells and its     of the whole top's route, each net with a
                     incremental global route had not ended      pin over the limit less 5% on that route's
                     after 75 minutes (run t29)                  extraction is split halfway and routed
                                                                 there (eco_route.tcl)
L21    timing        Run t29's port balance brought the early    The port registers are those of the port    sign-off ``clocks`` of the top
                     groups up to the latest one and counted a   paths as timed, each read against the mean
                     nested group's delay twice: sign-off read   of all the clock's registers, midway
                     a pixel register 0.724 ns after the mean    between early and late; a late one's
                     of all the clock's registers, which is the  buffer is hung one level up the tree, an
                     mean that it holds port registers to (run   early one's leaf gets delay, each shift
                     record top_route_11)                        counted once for every register below it
                                                                 (specification, 9.1)
L22    sign-off      After t29's slew round the 12 diode pins    Each net left over the slew limit is split  sign-off ``electrical`` and
                     of one net stayed at 0.936 ns, its route    with a buffer halfway along its route, and  ``antenna`` of the top
                     running round the NW partition, and one     up to three rounds of one diode beside
                     register's D pin kept a met1 side ratio of  each pin over the antenna rule follow, all
                     682 through five antenna rounds, its ten    in the session of the whole top's route
                     diodes joining on other layers
L23    timing        Flat timing of t32 and t34 put the          The snapshot gates aim 0.40 ns before the   flat timing's candidate minimum;
                     candidates' hold-side figure at -0.32 and   partitions' registers (their clock pins     sign-off ``clocks`` of the top
                     -0.56 ns against -0.25: the snapshot gates  plus the slow view's insertion delay); the
                     aimed at the top's ungated registers,       balance runs twice, the second pass on the
                     which stood 0.18 ns before the partitions'  first's nets estimated, with cells made in
                     on t32 and 0.02 ns after on t34, and the    the database (specification, 9.1)
                     first buffer ahead of a moved gate took
                     0.43 ns on a level-1 net's slow edge, not
                     0.21 (run record top_route_13)
V1     reset         ``presetn`` falling between two ``clk``     Neither reset pin reaches the other         ``resets_core``, ``resets_apb``,
                     edges in the cycle of an accepted CTRL      domain. Each handshake side takes the       ``resets_both`` with the handshake
                     write cleared ``reg_valid`` at once, so     other's synchronised reset as data          assertions; sign-off ``crossings``
                     the four frame-control copies and the       through a two-flop synchroniser and         of the top
                     register file could take different          clears itself at its own clock edge; the
                     decisions; ``rst_n`` during an              response registers have no reset
                     acknowledged read cleared the
                     acknowledge and the response under the
                     ``pclk`` side's sampling edge
V2     timing        ``scan_en`` had no setup or hold figure     Sign-off's capture mode leaves ``scan_en``  sign-off ``slack`` of the top,
                     in any sign-off mode: the flow cut its      free and bounds it as an asynchronous       capture mode
                     setup, and every sign-off mode held it      input, 12.5 ns from the pin to every
                     constant                                    load ahead of its capturing edge; the
                                                                 flow repairs it to the same bound
V3     reset         ``rst_n`` at its minimum length just        The ``pclk`` side's link synchroniser has   ``resets_core`` and ``resets_both``
                     before a write's start edge, or both        no reset and follows the core reset         with the start-edge and release
                     resets with ``presetn`` released first:     through ``presetn``; the ``clk`` side       sweeps
                     the ``pclk`` side raised a request while    takes a request only after it has seen
                     the core was in reset and ended it with     the request low since leaving reset
                     PSLVERR, and the core performed it after
                     its release
V4     reset         ``presetn`` a few ``clk`` cycles after a    Address, direction and write data are       ``resets_apb`` with the moved-pins
                     write's start edge: the transfer            loaded only at the edge that starts a       sweep
                     registers loaded the master's moved pins    transfer
                     while the ``clk`` side could still take
                     the request, and the core wrote a value
                     that no master issued
=====  ============  ==========================================  ==========================================  ==================================

2 Results
=========

The result of each test or run named in the table above is given in the
following table. Bench results are those of the twelve runs of the
top-level testbench at the commit of this table, all of which pass.

=====  ====================================================================================
ID     Result
=====  ====================================================================================
R1     ``workload``, ``burst`` and ``gaps`` pass; worst latency 23 cycles, 200 cycles per
       frame
R2     ``resets_core``, ``resets_apb`` and ``resets_both`` pass
R3     ``state_access`` passes; the same-address assertion never fires in any run
R4     ``errors`` passes
R5     ``config`` passes
R6     ``mask`` passes
R7     ``flash_track`` passes
R8     ``snapshot`` passes
R9     the SRAM pin slew is 0.0377 ns at placement (run top_place_6) and at most
       0.0394 ns at ss on the routed top of run t22f, whose ``electrical`` check passes
R10    ``resets_core`` and ``state_access`` pass
R11    the partition is 649.06 x 647.36 um at 49.9% when routed (run q11); the floorplan
       checks pass on the placed levels in continuous integration
R12    no ``xh`` or ``xv`` exchange net appears in the final congestion report of run t11;
       the diagonal exchange nets (``xd_pix``, ``xd_pers``) overflow at the cluster centre
       (run top_route_3)
S1     ``state_access`` and ``errors`` pass
S2     ``errors`` passes
S3     ``mask`` passes
S4     ``config`` passes
S5     ``snapshot`` passes
S6     ``errors`` passes
L1     placed top at +2.033 ns with scan (run top_place_8)
L2     ``config`` passes; the read-back group left the channel (run top_route_3)
L3     ``state_access`` passes; global-route overflow fell from 50,988 to 668 (runs
       top_route_1 and top_route_3)
L4     the partition's ``gatesim`` passes its 24 runs (run record quadrant_signoff_1)
L5     every bench run passes with the copies, latency 23 cycles; flat timing of run t18
       still finds ``pix_sof`` and ``pix_valid`` up to 8.05 ns into NE against 6.25 ns
       (run record top_route_6)
L6     routed arrival by sink group at ss (run t18): top registers 6.466 ns mean,
       partitions 6.634 ns, SRAMs 6.418 ns, gated top registers 7.136 ns; a few top
       registers up to 8.98 ns behind long level nets, so sign-off ``clocks`` is open
L7     the routed floorplan check passes its 59 items on run t18, and the SRAM chains'
       pins are not among sign-off's ``electrical`` misses
L8     the partition's own 15.89 mW is given to the top's sign-off; ``power`` and ``ir``
       pass on run t18 (drop 1.10% on VDD and 0.56% on VSS)
L9     the detailed route of run t18 converged to no violation in 48 minutes; 680 nets
       break the antenna rule without diodes, and 198 after one round (run t18a)
L10    the ECO of run t18 held setup across its legalisation (+0.10 ns), with 100 buffers
       returned to the channels
L11    run t22c: no clock pin is among sign-off's slew misses (t18: 19, up to 3.28 ns);
       port-register skew 1.033 ns at ss, from the clock-gate tree's repeaters (run
       record top_route_7), which L13 closes
L12    runs t22 and t22c copied three inverters, and none of the 20 setup paths in
       their sign-off reports passes the two on t18's worst path; t22c misses setup by
       0.101 ns on one other endpoint (run record top_route_7); after the last ECO,
       run t22f meets setup by 0.002 ns (run record top_route_8)
L13    run t22f: 28 delay cells out; port-register skew 0.369 ns at ss, 0.218 ns at tt;
       ``clocks`` passes (run record top_route_8)
L14    run t22f: 247 nets over the rule after the ECO's route, 21, 2 and 0 after three
       incremental rounds; ``antenna``, ``drc`` and ``lvs`` pass (run record
       top_route_8)
L15    views of run t22f: 278 of 278 checks pass, the largest difference 4.9 ps; the former
       views fail 66 of them under the same check (integration notes, section 2.3)
L16    open. Top bench 16 of 16 pass with the ``run`` registers, latency 23 cycles. Run t24
       on partition q13: flat timing +0.092 ns setup, +0.045 ns hold, 5 ports over (NW
       frame controls 8.45 ns against 7.00 ns, candidates' minimum -1.15 ns against -0.25
       ns), against 11 on t22f; t24 itself signs off open on clocks and electrical (run
       record top_route_9). With the copies fenced, run t27's frame controls take at most
       3.45 ns at the clock tree and 4.52 ns on its first ECO's route, where flat timing
       puts 3 ports over in each corner; partition q14 passes sign-off on the new minimum
       and is the same layout as q13 (run record top_route_10). Run t32 (run record
       top_route_12): flat timing meets setup (+0.264 ns) and hold (+0.060 ns) and puts one
       port over, NW's candidate list at -0.32 ns; run t34 puts four over, the candidates
       of all four partitions down to -0.56 ns and NE's state write data at -0.19 ns
       against -0.15 ns; the snapshot gates now aim 0.30 ns early (run t35)
L17    open. Run t27's tree stage leaves the gated registers from 0.46 ns late to 0.19 ns
       early on placement parasitics, against up to 0.92 ns late on t25 (run record
       top_route_10); runs t32 and t34 pass sign-off's ``clocks`` after the last ECO, and
       flat timing's candidate minimum is open as in L16 (run record top_route_12)
L18    run t32: sign-off's ``electrical`` passes, no pin over the slew limit at any corner;
       the worst, an SRAM address pin, at 0.03866 ns against 0.04 (run record top_route_12)
L19    open. On sign-off's extraction of t27's route the last ECO's balance reads the gated
       registers from -0.16 to +0.37 ns against the ungated ones (0.63 ns early to 0.47 ns
       late before it), with the new nets estimated (run t32); its detailed route still
       stops at about 18,000 violations, which the antenna rounds' routes clear; runs t32
       and t34 pass sign-off's ``clocks``, and the candidate minimum of flat timing is open
       as in L16 (run record top_route_12)
L20    run t32: the slew round found 75 pins over the limit on its own extraction, its
       repair left 12 and three splits (L22) mended them; sign-off's ``electrical`` passes
       (run record top_route_12)
L21    run t32: the balance reads sign-off's 200 port registers and its mean (0.605 ns
       worst on t27's route, as sign-off), moves two west-edge repeaters up one level, and
       sign-off reads 0.355 ns (t34: 0.331 ns) (run record top_route_12)
L22    run t32: three nets split in its slew round, and its antenna rounds after the route
       left 1, 1, 1 and 0 nets; sign-off's ``electrical`` and ``antenna`` pass on t32 and
       t34, and on t29's result the split nets routed with DRC clean (run t29s, run record
       top_route_12)
V1     ``resets_core`` and ``resets_apb`` fail on the earlier RTL (``response_on_clk_a``,
       ``valid_on_clk_a``) and pass on the repaired one, as does ``resets_both``; sign-off
       ``crossings`` finds nine unlisted reset crossings in the earlier synthesized netlist
       and none in the new one, and passes its 12 items on the top of run c4 (run records
       top_route_14 and top_route_15)
V2     ``capture`` of run c5 meets setup at ss on every path; the worst ``scan_en`` path
       in sign-off's report, to a partition pin, meets its 12.5 ns bound by 10.42 ns, and
       after the tree stage the ``pclk`` registers met it by 7.77 ns; on run c4, with
       the 20 ns input delay and the flow's setup false path, ``scan_en`` missed by
       5.46 ns at the ``clk`` scan flops and by 39.07 ns at the ``pclk`` registers (run
       records top_route_15 and top_route_16)
V3     ``resets_core`` and ``resets_both`` fail on the earlier RTL (the ``rst_n`` sweep at
       quarter -8 before the start edge for PMT_CFG[12] and CTRL, the release sweep at
       leads of 140 to 190 ns) and pass on the present one. At the bench's 40 ns ``pclk``
       the earlier RTL fails at one quarter point only, and a second performance of a
       write of the same value would not show. Sign-off ``crossings`` does not judge
       reset-domain crossings, so it passes on both RTLs (13 items on run c5)
V4     ``resets_apb`` fails on the earlier RTL in ``clk`` cycles 1 to 3 after the start
       edge at four of its five phases (12 of 55 steps) and passes on the present one;
       ``crossings`` passes on both, as in V3
=====  ====================================================================================

3 Surviving mutants
===================

The bench was extended until each mutant that sign-off left alive was
either caught or checked against the design by a formal equivalence. A
directed frame after the ``mask`` case reads back the mask bits of words
16 to 31 of every quadrant, one after the ``burst`` case checks a
persistence of 2 that only the south neighbour's persistence can give, and
the restart right after a close (``restart_close``) now also runs after
the ``gaps`` case. In ``resets_core``, ``rst_n`` at its minimum length is
asserted 20 ps after the ``pclk`` edge that ends a write's setup phase and
released 20 ps before a ``clk`` edge, at each of the five ``pclk`` phases,
so that the request is still high two ``clk`` edges after the core leaves
reset. The write must end with PSLVERR and leave its register at the reset
value. Each of them catches a former survivor, the last one a ``clk``
side whose ``armed`` flag toggles while the request is shown high, which
takes the stale request at phase 4.

Two faults in the reset branches of the ``clk`` side, the register
file's access state and the handshake's acknowledge each left without
its reset value, passed every earlier run, and two sweeps in
``resets_core`` now catch them at the APB ports. The first asserts
``rst_n`` at its minimum length in each of the 33 ``clk`` cycles of a
state read and requires the next transfer to be answered and the word
to read zero after the initialisation pass. The second holds ``rst_n``
for 32 ``pclk`` cycles from each of the 27 ``clk`` cycles of a
``GLOBAL`` read, up to the cycles after ``apb_pready`` while the
acknowledge is still high, and requires every transfer started inside
the reset to end with PSLVERR and ``GLOBAL`` to keep its reset value.
With the access state unreset, ``apb_pready`` never rises again from
step 13 of the first sweep; with the acknowledge unreset, a transfer
started inside the reset completes without PSLVERR after the release
from step 14 of the second.

The other survivors are checked by ``scripts/mutant_equivalence.py``. Each
mutant is a patch in ``tests/cases/mutants``, listed in ``mutants.txt``
there with its claim. The script places the design and the mutant each in
one partition behind the top's ingress (``quadrant_world.sv``), with the
pins, the configuration, the state read data and the neighbours' exchange
inputs free. Every output is compared in every cycle, except that the
state memory's address and write data count only with their enables,
because the memory takes them only then. Both copies start from zeros.
Each mutant is first searched for a difference at the outputs over 20
cycles, and then proved by a k-induction (Yosys ``sat -tempinduct``)
whose invariant is that every signal with the same name in both copies is
equal, apart from the few listed signals that the mutant may change, and
that each word's address agrees with its row and column. A partition with
equal outputs gives its neighbours equal exchange inputs, so a proof on
one partition covers all four copies. A mutant whose induction does not
close within the listed steps stays unproven, and the bounded search is
never taken as a proof. The list also holds mutant 105 of the partition,
which the bench catches, as one that must differ. Its outputs differ in
cycle 12, and claimed equivalent it makes the script fail, so the check
is seen to find a difference.

The status of each survivor is given in the following table, with the
run or command that shows it. Mutant numbers are those of the sign-off
``mutants`` check of each level, and the commands are
``python3 scripts/mutant_equivalence.py NAME`` with the name given.

========  ============================================  ====================================================  ==============================
Mutant    Fault                                         Status                                                Shown by
========  ============================================  ====================================================  ==============================
1         ``trg_patch_queue`` line 130, bit 44 of       Unproven. The faulty path is the stored path of       ``queue_stored_bit44``
          ``stored_sum`` stuck at 0                     entry 7, which is taken only when that entry holds
                                                        a word as it becomes next. With the streams that the
                                                        ingress delivers every such word enters stage 1 by
                                                        the bypass, which the induction from an arbitrary
                                                        state does not establish within 3 steps.
92        ``trg_line_buffer`` line 141, ``~abort_q``    Unproven. ``frame_open`` stays set from an abort to   ``line_abort_kept``
          stuck at 1                                    the next start, so a restart in between drops the
                                                        aborted frame's tag, which no word holds, and the
                                                        word FIFO counts the words read after the restart
                                                        as those of a following frame, a count that the
                                                        next frame replaces before it closes. The
                                                        induction does not close within 3 steps.
97        ``trg_state_buffer`` line 193, ``write_ptr``  Unproven. The pointer keeps its value through a       ``state_write_ptr_no_reset``
          never reset                                   reset and is loaded by the first restart, before any
                                                        state word returns. The induction does not know that
                                                        no word returns before that restart, and does not
                                                        close within 3 steps.
101       ``trg_line_buffer`` line 119, ``valid_q &     Caught. The restart after a close drops the closed    sign-off ``mutants``, run
          sof_q`` stuck at 1                            frame's words, and its trigger word is missing        ``gaps``
107       ``trg_patch_queue`` line 205, ``head_valid``  Unproven. The partition's outputs do change. At the   ``queue_head_valid_no_reset``
          never reset                                   first edge of a reset that finds a word at the head,
                                                        the mutant can load ``x*_out_pers`` and shifts the
                                                        persistence history. A neighbour captures
                                                        ``x*_in_pers`` only at ``X(w)`` + 2 of a new word
                                                        (specification, section 7.2), so the top's pins
                                                        are not expected to change, but a check of one
                                                        partition cannot show it.
112       ``trg_line_buffer`` line 261, ``corner_pix``  Proved equivalent by an induction of 2 steps, with    ``line_corner_always``
          load condition stuck at 1                     ``corner_pix``, ``row_below``, ``lower_sum`` and the
                                                        queue's ``entry_data`` free
96 (top)  ``trg_state_buffer`` line 345,                Unproven. The mutant also loads ``corner_pers``       ``state_corner_always``
          ``stage2_valid`` stuck at 1 in the            while word 143 stays at the end of stage 2, and
          ``corner_pers`` load                          only stage 3 of word 143 reads it, after the load
                                                        of that word in both copies. The induction must
                                                        follow that word to the write-back and did not
                                                        close within 4 steps. A run to 7 steps was stopped
                                                        after 95 minutes in step 5.
========  ============================================  ====================================================  ==============================

The sign-off ``mutants`` check with these runs catches 29 of 30 mutants and
16 of 20 in control logic in the partition, and 30 of 30 and 19 of 20 at the
top. The formal runs take 1 to 25 minutes each and are run by hand, outside
continuous integration.
