..
   ----------------------------------------------------------------------
   interface.rst                     Kylite-TRG ports and registers
   ----------------------------------------------------------------------

==================================
Kylite-TRG ports and registers
==================================

1 Top-level ports
=================

The ports of ``kylite_trg`` are given in the following table. Every input
is registered at its pin and every output leaves a register.

=====================================  ====  =====  =======  =====================================
Port                                   Dir   Width  Clock    Function
=====================================  ====  =====  =======  =====================================
``clk``                                in    1               core clock, 80 MHz
``rst_n``                              in    1               core reset, active low
``pclk``                               in    1               APB clock, 25 MHz
``presetn``                            in    1               APB reset, active low
``pix_nw_valid`` .. ``pix_se_valid``   in    1      clk      beat valid, one per quadrant stream
``pix_nw_sof`` .. ``pix_se_sof``       in    1      clk      first beat of a frame
``pix_nw_data`` .. ``pix_se_data``     in    32     clk      four pixel counts (section 2.2 of the specification)
``trig_valid``                         out   1      clk      one cycle per trigger word
``trig_word``                          out   32     clk      trigger word
``apb_paddr``                          in    12     pclk     byte address, bits [1:0] ignored
``apb_psel``                           in    1      pclk     select
``apb_penable``                        in    1      pclk     access phase
``apb_pwrite``                         in    1      pclk     write
``apb_pwdata``                         in    32     pclk     write data
``apb_prdata``                         out   32     pclk     read data
``apb_pready``                         out   1      pclk     transfer complete
``apb_pslverr``                        out   1      pclk     transfer error, with ``apb_pready``
``scan_en``                            in    1               scan shift enable, held at 0 in operation
``test_mode``                          in    1               test mode (clock gates open, reset synchronisers bypassed),
                                                             held at 0 in operation
``scan_in``                            in    8               scan chain inputs
``scan_out``                           out   8               scan chain outputs
=====================================  ====  =====  =======  =====================================

The streams are in quadrant order NW, NE, SW, SE. Beats of the four streams
are aligned by the concentrator, and every beat of a frame may follow the
previous one in the next cycle.

2 APB transfers
===============

The APB slave follows APB3 with wait states. A transfer is captured in the
access phase, passed to the ``clk`` domain by a four-phase request and
acknowledge, and completes with ``apb_pready`` high for one cycle. The
number of wait states is not fixed; it is at least 4 ``pclk`` cycles.
``apb_prdata`` is zero on writes and on errors. A read of a write-only
register returns zero without an error.

A transfer ends with ``apb_pslverr`` and changes nothing in these cases:
an address that no register decodes, a write to a read-only register, a
``STATE_CMD`` write while the state memories are not idle or while
``STATE_ADDR`` holds a word address above 143, a ``STATE_CMD`` value other
than 1 or 2, and every transfer while ``rst_n`` is asserted. A write to
``STATE_ADDR`` itself is accepted with any value, whether or not the state
memories are idle.

3 Registers
===========

The register map is given in the following table. Offsets are byte
addresses. Reset values are those after ``rst_n``. Fields not listed read
zero and ignore writes.

=========================  ==========  ====  ==========================================================
Register                   Offset      Type  Fields
=========================  ==========  ====  ==========================================================
``ID``                     0x000       RO    [31:8] 0x4B5401, [7:0] ``CAND_DEPTH``
``CTRL``                   0x004       RW    [0] ``run`` (0), [1] ``snap_hold`` (0)
``STATUS``                 0x008       RO    [0] ``init_done``, [1] ``running``, [2] ``idle``,
                                             [3] ``commit_pending``, [8] ``frame_error``, [9] ``stray``
``STATUS_CLEAR``           0x00C       WO    [8] clears ``frame_error``, [9] clears ``stray``
``COMMIT``                 0x010       WO    [0] 1 marks the pending configuration
``GLOBAL``                 0x014       RW    [3:0] ``track_len`` (5), [6:4] ``bg_shift`` (4), pending set
``FRAME_COUNT``            0x018       RO    [31:0] trigger words sent
``ERROR_COUNT``            0x01C       RO    [15:0] dropped frames, saturating
``STATE_ADDR``             0x020       RW    [7:0] word address, [9:8] quadrant ``q``
``STATE_WDATA0``           0x024       RW    [31:0] state word bits [31:0]
``STATE_WDATA1``           0x028       RW    [31:0] state word bits [63:32]
``STATE_CMD``              0x02C       WO    [31:0] 1 writes the word, 2 reads the word
``STATE_RDATA0``           0x030       RO    [31:0] bits [31:0] of the last word read
``STATE_RDATA1``           0x034       RO    [31:0] bits [63:32] of the last word read
``SNAP_FRAME``             0x040       RO    [31:0] frame number of the snapshot
``PMT_CFG[n]``             0x100       RW    [7:0] gain ``G`` (64), [15:8] offset ``O`` (32), pending set,
                           + 4 n             ``n`` = 0 to 35 (module photomultiplier)
``SNAP_CAND[q][i]``        0x200       RO    [31:16] ``X``, [15:10] module row, [9:4] module column,
                           + 0x40 q          [3:0] ``P``; ``i`` = 0 to ``CAND_DEPTH`` - 1
                           + 4 i
``SNAP_SUM[q]``            0x220       RO    [9:0] hits, [16] track bit
                           + 0x40 q
=========================  ==========  ====  ==========================================================

Snapshot entries beyond ``CAND_DEPTH`` - 1 and the offsets between
``SNAP_SUM[q]`` and the next quadrant's block decode no register. After
``rst_n`` every ``SNAP_*`` register reads zero until the first snapshot.
``STATUS.running`` is set while the ingress is not STOPPED. ``STATUS.idle``
is set while the state memories are idle (section 5.4 of the
specification). After the initialisation pass ``idle`` rises one cycle after
``init_done``, so for one cycle ``STATUS`` reads ``init_done`` set and
``idle`` clear.

4 Outcomes where requests meet
==============================

The following table gives the outcome wherever two requests can meet on
one register, memory or frame.

==============================================  ==============================================================
Case                                            Outcome
==============================================  ==============================================================
``STATE_CMD`` write while not idle              PSLVERR; memory and ``STATE_RDATA`` unchanged
``STATE_CMD`` write during initialisation       PSLVERR
``run`` set while the memories are idle         restart, then the first frame reads the memory as written
``run`` cleared in mid-frame                    the frame completes; ``idle`` follows 32 cycles after it closes
``run`` set after a close, before ``idle``      the closed frame completes and writes back its state, and the
                                                restart applies to the next frame
``COMMIT`` written in mid-frame                 the open frame keeps its set; the next frame that opens
                                                uses the new set
``COMMIT`` written twice before a frame opens   one copy, of the pending set as it then stands
``PMT_CFG`` written after ``COMMIT``            if before the frame opens, the copy takes the value
                                                written last
Snapshot read with ``snap_hold`` clear          each register holds the latest completed frame; registers
                                                read in different frames may differ
Snapshot read with ``snap_hold`` set            every ``SNAP_*`` register holds the last frame completed
                                                before ``snap_hold`` was set
A frame dropped while the previous frame's      the previous frame, whose words are still in the pipeline,
                                                completes and is sent normally
Two errors in one frame                         one dropped frame, one invalid trigger word
``rst_n`` during an APB transfer                the transfer ends with PSLVERR, or completes if it had been
                                                acknowledged; it is never performed after release
``presetn`` during an APB transfer              no response; the write may have been performed once
==============================================  ==============================================================

Each reset, alone or together with the other, must be asserted for at
least 3 cycles of ``pclk`` (120 ns), the length derived in section 8 of
the specification.

5 Partition ports
=================

The ports of ``trg_quadrant`` are given in the following table. Every data
input and output is registered inside the partition; ``clk``, ``rst_n`` and
the test inputs are not. Edges are those of section 7.2 of the
specification.

===================  ====  ============  =================================================================
Port                 Dir   Width         Function
===================  ====  ============  =================================================================
``clk``              in    1             core clock
``rst_n``            in    1             synchronised core reset, active low
``scan_en``          in    1             scan shift enable
``test_mode``        in    1             test mode
``scan_in``          in    4             scan chain inputs
``scan_out``         out   4             scan chain outputs
``pix_valid``        in    1             beat valid, common to the four partitions
``pix_sof``          in    1             beat 0 of a frame
``pix_abort``        in    1             drop the open frame and restart
``pix_data``         in    32            four pixel counts
``cfg_gain``         in    72            gain ``G`` of local photomultiplier ``p`` in bits [8p+7:8p]
``cfg_offset``       in    72            offset ``O`` of local photomultiplier ``p`` in bits [8p+7:8p]
``cfg_track_len``    in    4             track length
``cfg_bg_shift``     in    3             background shift
``cand_done``        out   1             list valid, one cycle per processed frame
``cand_list``        out   30 x depth    entry ``i`` in bits [30i+29:30i], strongest first
``cand_hits``        out   10            hits of the frame
``cand_track``       out   1             track bit of the frame
``st_rd_en``         out   1             state read
``st_rd_addr``       out   8             state read address
``st_rd_data``       in    64            state read data, four edges after the read
``st_wr_en``         out   1             state write
``st_wr_addr``       out   8             state write address
``st_wr_data``       out   64            state write data
``xh_out_pix``       out   8             column 23 pixel of the beat in the input register
``xh_out_pers``      out   12            previous-frame persistence of column 23, rows r-1, r, r+1
                                         (bits [3:0] row r-1), for word (r, 5)
``xh_in_pix``        in    8             horizontal neighbour's ``xh_out_pix``
``xh_in_pers``       in    12            horizontal neighbour's ``xh_out_pers``
``xv_out_pix``       out   32            row 23 pixels of the beat in the input register
``xv_out_pers``      out   24            previous-frame persistence of row 23, columns 4k-1 to 4k+4
                                         (bits [3:0] column 4k-1), for word (23, k)
``xv_in_pix``        in    32            vertical neighbour's ``xv_out_pix``
``xv_in_pers``       in    24            vertical neighbour's ``xv_out_pers``
``xd_out_pix``       out   8             pixel (23, 23) of beat 143, bits [31:24] of the input register
``xd_out_pers``      out   4             previous-frame persistence of (23, 23), for word 143
``xd_in_pix``        in    8             diagonal neighbour's ``xd_out_pix``
``xd_in_pers``       in    4             diagonal neighbour's ``xd_out_pers``
===================  ====  ============  =================================================================

Exchanged pixels are masked by the sender, since the sender's input
register already holds masked counts. Exchanged persistence values outside
the module, and all of them in the first frame after a restart, are zero.
Position (24, 24) comes only from ``xd_in_pers``, so bits [11:8] of
``xh_out_pers`` for row 23 and bits [23:20] of ``xv_out_pers`` for word
(23, 5) are zero. Between the words for which they are defined, the
exchange persistence ports hold values that the receiver ignores.
