Mudstone-RMSC units
===================

This document gives each RTL unit's job and its signals towards the other
units, so that each can be written and tested on its own. The behaviour that
the ports show is in ``doc/spec.rst`` and ``doc/interface.rst``.

Conventions
-----------

- Every unit in the ``clk`` domain has ``clk``, ``rst_port_n`` and
  ``rst_core_n``. Flops that drive or take a stream handshake (a port's
  ``ready`` or ``valid``, and the flops that count its beats) reset on
  ``rst_port_n``, the rest on ``rst_core_n``, which follows one cycle later.
  Both are synchronous and active low.
- A pulse is one cycle wide. A held value is stable from the pulse that starts
  a job until the pulse that ends it.
- Signals of reference ``i`` in a flattened bus sit at ``[W*i +: W]``.
- Signed values are two's complement. ``vx`` and ``vy`` are 5 bits.
- The frame configuration (``cfg_*``) comes from the sequencer and is stable
  for the whole frame.
- An SRAM's read data is used only in the cycle after its read.

Configuration from the sequencer
--------------------------------

=============================  =====  ==========================================
signal                         width  meaning
=============================  =====  ==========================================
``cfg_cols``                   7      ``C``
``cfg_rows``                   8      ``R``
``cfg_refs0``, ``cfg_refs1``   2      valid references of cameras 0 and 1, at most ``NUM_REFS``
``cfg_conf_threshold``         8
``cfg_ghost_threshold``        8
=============================  =====  ==========================================

Block position
--------------

Units that need a block's position get ``*_stripe`` (1), ``*_row`` (8),
``*_camera`` (1), ``*_col`` (7) and ``*_abscol`` (8), where ``*`` names the
stage, and the edge flags ``*_top`` (row 0), ``*_bottom`` (row ``R-1``),
``*_left`` (absolute column 0) and ``*_right`` (absolute column ``2C-1``).

rmsc_tile_loader
----------------

Takes a tile from the ``tile`` port into the tile buffer, replaces the
out-of-frame margin, and forms the block's 8x8 white block.

=======================  ===  =====  ================================================================
signal                   dir  width  meaning
=======================  ===  =====  ================================================================
``tile_data``            in   128    port
``tile_valid``           in   1      port
``tile_ready``           out  1      port, from a flop
``load_start``           in   1      pulse: load the next tile
``load_slot``            in   3      tile slot, held
``load_white_entry``     in   1      white block entry to fill, held
``load_top`` ...         in   1      edge flags ``load_top``, ``load_bottom``, ``load_left``, ``load_right``, held
``load_done``            out  1      pulse: 40 beats written, white rows pushed
``tile_wr_req``          out  1      tile buffer write request
``tile_wr_addr``         out  8
``tile_wr_data``         out  128
``tile_wr_grant``        in   1      the write is done on this cycle's edge
``white_read_entry``     in   1      entry that ``white_block`` shows
``white_block``          out  512    row ``i`` sample ``m`` at bits ``64i + 8m``, from flops
``wpl_push``             out  1      push one white plane row
``wpl_row``              out  64
``wpl_full``             in   1      the white packer takes no push this cycle
=======================  ===  =====  ================================================================

rmsc_white_packer, rmsc_bayer_packer, rmsc_vector_packer
--------------------------------------------------------

Each is a FIFO in front of its port, with its ``valid`` from a flop.

==================  ===========================================  ====================================================
unit                push side                                    depth
==================  ===========================================  ====================================================
white packer        ``wpl_push``, ``wpl_row[63:0]``, ``wpl_full`` 8 rows   
Bayer packer        ``pix_push``, ``pix_data[15:0]``, ``pix_full`` eight pixels a beat, 4 beats; ``pix_full`` while 
                                                                 fewer than eight pixels of room are left
vector packer       ``vec_push``, ``vec_sad``, ``vec_conf``,     two blocks of ``NUM_REFS`` beats; ``vec_full``  
                    ``vec_vy``, ``vec_vx`` (flattened by ref),
                    ``vec_full``
==================  ===========================================  ====================================================

Each also gives ``*_empty``, 1 when it holds nothing, for the end of frame.

rmsc_window_loader
------------------

Walks the frame's block rows in order and fills the window banks from the
``refw`` port. It skips rows of cameras with no valid reference.

==================  ===  ==========  ==================================================================
signal              dir  width       meaning
==================  ===  ==========  ==================================================================
``refw_data``       in   128         port
``refw_valid``      in   1           port
``refw_ready``      out  1           port, from a flop
``frame_start``     in   1           pulse: the frame's configuration is valid
``search_done``     in   1           pulse: a search of the current row ended
``groups_ready``    out  8           groups of the current row wholly written, all valid references
``win_wen``         out  3*NUM_REFS  bank ``3i + b`` of reference ``i``
``win_waddr``       out  6 each      ``32*half + row``
``win_wdata``       out  64 each
==================  ===  ==========  ==================================================================

Group ``n >= 6`` is written only after ``n - 5`` searches of the row have
ended. Groups 0 to 5 need none. The loader moves to the next row after it has written all ``C+4``
groups of its row and ``C`` searches of the row have ended. A search of block
``c`` may start when ``groups_ready >= min(c+5, C+4)``.

rmsc_matcher (one per reference)
--------------------------------

Runs the 30 passes of one search and keeps the best candidate.

====================  ===  =====  ==================================================================
signal                dir  width  meaning
====================  ===  =====  ==================================================================
``search_start``      in   1      pulse
``search_enable``     in   1      held: the reference is valid. With 0 the bank reads stay off
``search_col``        in   7      ``c``, held
``centre_x``          in   5      ``cx``, signed, held
``centre_y``          in   5      ``cy``, signed, held
``vx_lo``, ``vx_hi``  in   6      unmasked ``vx`` range in the plane, signed, held
``vy_lo``, ``vy_hi``  in   6      unmasked ``vy`` range in the plane, signed, held
``white_block``       in   512    held for the search
``win_ren``           out  3      bank read enables, bank ``b``
``win_raddr``         out  18     ``6b +: 6``
``win_rdata``         in   192    ``64b +: 64``, the cycle after the read
``match_done``        out  1      pulse
``best_vx``           out  5      held from ``match_done`` until the next
``best_vy``           out  5
``best_sad``          out  14
====================  ===  =====  ==================================================================

rmsc_predictor (one per reference)
----------------------------------

Turns the matcher's best candidate into the block result and computes the
next block's centre and masks.

=========================  ===  =====  ================================================================
signal                     dir  width  meaning
=========================  ===  =====  ================================================================
``match_done``             in   1      pulse from the matcher
``best_vx`` ...            in          ``best_vx``, ``best_vy``, ``best_sad``
``ref_valid``              in   1      the reference is valid for the block just searched
``result_valid``           out  1      pulse
``res_vx``, ``res_vy``     out  5      zero for an invalid reference, held
``res_conf``               out  8
``res_sad``                out  14
``pred_start``             in   1      pulse: compute the centre of the next block
``next_has_left``          in   1      held
``next_has_above``         in   1      held
``next_xp``, ``next_yp``   in   11     ``Xp``, ``Yp`` of the next block, held
``plane_width``            in   11     ``PW``
``plane_height``           in   11     ``PH``
``above_vx``, ``above_vy`` in   5      this reference's entry of the above word, held
``cfg_conf_threshold``     in   8
``centre_valid``           out  1      pulse
``centre_x``, ``centre_y`` out  5      held until the next ``centre_valid``
``vx_lo`` ... ``vy_hi``    out  6      held
=========================  ===  =====  ================================================================

``L`` and ``confL`` are the last result of this predictor. The sequencer sets
``next_has_left`` only when that result is the left neighbour.

rmsc_vector_store
-----------------

Owns the vector row buffer (``rmsc_sram_vector``).

================  ===  ==========  =============================================================
signal            dir  width       meaning
================  ===  ==========  =============================================================
``rd_start``      in   1           pulse: read the entry of ``rd_camera``, ``rd_col``
``rd_camera``     in   1
``rd_col``        in   7
``rd_valid``      out  1           pulse: ``above_word`` holds the entry
``above_word``    out  18*NUM_REFS held until the next ``rd_valid``
``wr_start``      in   1           pulse: write ``wr_word`` to ``wr_camera``, ``wr_col``
``wr_camera``     in   1
``wr_col``        in   7
``wr_word``       in   18*NUM_REFS ``{conf, vy, vx}`` of reference ``i`` at ``18i``
================  ===  ==========  =============================================================

A read and a write started on one cycle are both done, the read first.

rmsc_patch_request
------------------

Keeps a ring of four block records, one per patch slot. A record is pushed
when a search ends, sends one request per valid reference, is marked arrived
when the patch loader has all its patches, and is popped when its fill ends.

==================  ===  ============  ====================================================
signal              dir  width         meaning
==================  ===  ============  ====================================================
``preq_data``       out  48            port
``preq_valid``      out  1             port, from a flop
``preq_ready``      in   1             port
``rec_push``        in   1             pulse
``rec_abscol``      in   8             with ``rec_row``, ``rec_camera``, ``rec_last``
``rec_refs``        in   2             valid references of the block
``rec_vx``          in   5*NUM_REFS    and ``rec_vy``, ``rec_conf``
``ring_full``       out  1             four records held
``exp_push``        out  1             pulse: a request was accepted at the port
``exp_ref``         out  2
``exp_slot``        out  2
``exp_last``        out  1             the block's last request
``arrived``         in   1             pulse: the patches of the oldest unarrived record are in
``fill_rec_valid``  out  1             the oldest record has arrived
``fill_slot``       out  2             and its ``fill_refs``, ``fill_vx``, ``fill_vy``, ``fill_conf``
``fill_pop``        in   1             pulse: the fill of the oldest record ended
``idle``            out  1             no request waits
==================  ===  ============  ====================================================

A record with no valid reference sends nothing and is arrived at once.

rmsc_patch_loader
-----------------

Takes the patches in request order into the patch buffers.

=================  ===  ============  ========================================================
signal             dir  width         meaning
=================  ===  ============  ========================================================
``patch_data``     in   128           port
``patch_valid``    in   1             port
``patch_ready``    out  1             port, from a flop; low while no accepted request waits
``exp_push`` ...   in                 ``exp_push``, ``exp_ref``, ``exp_slot``, ``exp_last``
``arrived``        out  1             pulse after the last beat of a block's last patch is written
``pbuf_wr_req``    out  NUM_REFS      write request to patch buffer ``i``
``pbuf_wr_addr``   out  8             ``40*slot + beat``
``pbuf_wr_data``   out  128
``pbuf_wr_grant``  in   NUM_REFS      the write is done on this cycle's edge
=================  ===  ============  ========================================================

rmsc_fill and rmsc_resample
---------------------------

``rmsc_fill`` reads the tile and its patches cell row by cell row and forms
``F`` and ``M`` for the block's cells. ``rmsc_resample`` forms the spatial
estimate and the output pixels. They share the block's job.

========================  ===  ============  =================================================
signal                    dir  width         meaning
========================  ===  ============  =================================================
``fill_start``            in   1             pulse, to ``rmsc_fill``
``fill_tile_slot``        in   3             held
``fill_patch_slot``       in   2             held
``fill_abscol``           in   8             with ``fill_row``, held
``fill_refs`` ...         in                 ``fill_refs``, ``fill_vx``, ``fill_vy``, ``fill_conf``, held
``cfg_cols``, ``cfg_rows``, ``cfg_ghost_threshold``
``fill_ready``            out  1             the fill can take a start
``fill_done``             out  1             pulse from ``rmsc_resample``: the block's last pixel is pushed
``tile_rd_req``           out  1             tile buffer read, always granted
``tile_rd_addr``          out  8
``tile_rd_data``          in   128           the cycle after the read
``pbuf_rd_req``           out  NUM_REFS
``pbuf_rd_addr``          out  8             one address for all references
``pbuf_rd_data``          in   128 each
``pix_push`` ...          out                to the Bayer packer, with ``pix_full`` in
========================  ===  ============  =================================================

SRAM wrappers
-------------

=====================  ==================  ============================================================
wrapper                macro               signals
=====================  ==================  ============================================================
``rmsc_sram_window``   fakeregfile_64x64   ``clk``, ``scan_en``, ``ren``, ``raddr[5:0]``, ``rdata[63:0]``,
                                           ``wen``, ``waddr[5:0]``, ``wdata[63:0]``; each port through its
                                           own ``rmsc_clock_gate``
``rmsc_sram_tile``     fakeram_256x128     ``clk``, ``scan_en``, ``rd_req``, ``rd_addr``, ``rd_data``,
                                           ``wr_req``, ``wr_addr``, ``wr_data``, ``wr_grant``; the read
                                           wins, and the clock is gated off when neither asks
``rmsc_sram_vector``   fakeram_256x64      ``clk``, ``scan_en``, ``ce``, ``we``, ``addr[7:0]``,
                                           ``wdata[63:0]``, ``rdata[63:0]``
=====================  ==================  ============================================================

``rmsc_clock_gate`` has ``clk``, ``enable``, ``test_enable`` and ``gclk`` and
instantiates the kit's ICG. ``rmsc_sync`` is a two-flop synchronizer with a
synchronous reset value.

rmsc_sequencer
--------------

Copies the configuration at ``frame_go``, keeps the block position of the
load, search and fill stages, the tile slot ring of six and the white block
entries, issues each stage's start, and ends the frame.

- Load of block ``n`` starts when a tile slot is free and ``n`` minus the
  number of ended searches is below 2.
- The predictor's ``pred_start`` for block ``n`` follows the end of search
  ``n-1`` and the vector store's read of ``n``'s above entry, which starts
  with search ``n-1``. Block 0 of the frame needs no read.
- Search of block ``n`` starts when its tile is loaded, every predictor has
  given ``centre_valid``, ``groups_ready`` covers the block (or the camera has
  no valid reference), ``ring_full`` is 0 and ``vec_full`` is 0.
- At the end of a search the sequencer writes the block's result word into
  the vector store, pushes the record and pushes the vectors.
- Fill of block ``n`` starts when ``fill_rec_valid`` and ``fill_ready`` are 1.
  At ``fill_done`` its tile slot is freed and ``fill_pop`` is given.
- The frame ends when the last fill has ended, the patch request is idle and
  the three packers are empty. ``frame_done`` then pulses.

rmsc_regs and rmsc_cdc
----------------------

``rmsc_regs`` holds the AHB-Lite slave, the registers and ``irq`` in the
``hclk`` domain. ``rmsc_cdc`` holds the START shadow, START_PENDING, the
request and acknowledge, the done and abort events, and the reset crossings,
with one end in each domain. Towards the sequencer it gives ``frame_go``
(pulse) with the shadow's values held, and it takes ``frame_done`` (pulse)
and ``busy``.

From release 1.1 on, ``rmsc_cdc`` also counts the busy cycles of each frame
on ``clk`` (``cycle_count``, cleared by ``frame_go`` and the core reset,
saturating at 32 bits in release 1.2 and at 24 bits in release 1.1) and holds the count of the frame that ended
(``cycle_hold``, loaded on ``frame_done``, no reset) for ``rmsc_regs``, which
copies it into FRAME_CYCLES (``frame_cycles``) on ``done_event``. The
``hclk`` end remembers an acceptance that arrives before the done event of the
frame ahead of it (``frame_queued``), and the ``clk`` end sends a done toggle
only for a frame accepted since the last ``hresetn`` (``report_frame``).

Register clock gating of rmsc_refs3
-----------------------------------

In ``rmsc_refs3`` every unit that has a gated register group also takes
``scan_en``, which the top level routes to it as it routes it to the SRAM
wrappers. A group is one ``rmsc_gated_register``:

==========  =====  ===========================================================
signal      width  meaning
==========  =====  ===========================================================
``clk``     1      the unit's clock
``scan_en`` 1      test enable of every gate of the bank
``enable``  1      the gate's enable, taken from flops or a few gates after them
``d``       W      the next value, loaded on every edge that the gate passes
``q``       W      the bank's flops
==========  =====  ===========================================================

The bank splits its ``W`` flops into slices of at most 32, each behind its own
``rmsc_clock_gate`` with the same enable. Where the unit's reset clears the
group, ``enable`` includes that reset and ``d`` is the reset value while it is
asserted. The gated groups of each unit are listed in ``doc/spec.rst``
(Three-reference level).
