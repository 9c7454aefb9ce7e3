Mudstone-RMSC interface
=======================

This document gives every port and register of ``rmsc`` as seen from outside,
and the outcome wherever two requests can meet on one address or resource. The
function behind the ports is in ``doc/spec.rst``. The three-reference level
``rmsc_refs3`` of release 2.0 has the same ports, pin order, registers and
outcomes, with the differences given at the end of this document.

Ports
-----

North edge, west to east
~~~~~~~~~~~~~~~~~~~~~~~~

The pins follow the DMA's order, LSB westmost, with each stream's ``valid`` and
``ready`` beside its bus. The clock is ``clk``. Every data input goes straight
to a flop, and every output comes straight from one. The handshake inputs (the
``valid`` of an input stream and the ``ready`` of an output stream) reach their
flops through the stream's accept and FIFO pointer logic only, because a
registered ``ready`` cannot tell the output flops in time that a beat has
left.

======================  =========  =====  ===========  ==============================================
port                    direction  width  budget (ps)  meaning
======================  =========  =====  ===========  ==============================================
``tile_data``           in         128    360          tile beat: ten 12-bit samples, bits 119..0
``tile_valid``          in         1      360
``tile_ready``          out        1      360
``refw_data``           in         128    360          two rows of an 8-column window group
``refw_valid``          in         1      360
``refw_ready``          out        1      360
``preq_data``           out        48     360          patch request
``preq_valid``          out        1      360
``preq_ready``          in         1      360
``patch_data``          in         128    360          patch beat, in the tile's format
``patch_valid``         in         1      360
``patch_ready``         out        1      360
``bayer_data``          out        128    360          eight 16-bit Bayer pixels
``bayer_valid``         out        1      360
``bayer_ready``         in         1      360
``wpl_data``            out        64     360          eight 8-bit white plane samples
``wpl_valid``           out        1      360
``wpl_ready``           in         1      360
``vec_data``            out        32     410          ``{SAD[13:0], conf[7:0], vy[4:0], vx[4:0]}``
``vec_valid``           out        1      410
``vec_ready``           in         1      410
======================  =========  =====  ===========  ==============================================

A transfer takes place on a rising edge of ``clk`` where both ``valid`` and
``ready`` are 1. A source never withdraws ``valid`` or changes its data before
the transfer. The engine may raise or drop ``ready`` at any time, and it raises
an output's ``valid`` only when it holds the beat. The DMA serves the seven
streams independently. Each stream carries its beats in the block order of the
specification, and the engine never makes one stream wait on another beyond
the buffer depths of the specification. No stream transfers a beat between a
frame's end and the engine's acceptance of the next START.

The ``refw`` stream carries, for each block row of each camera with at least
one valid reference, the groups 0 to ``C+3`` in order, and for each group the
16 beats of each valid reference in reference order. Beat ``b`` of a group
holds plane row ``8r - 12 + 2b`` in bits 63..0 and the next row in bits
127..64. Rows or columns outside the plane may carry any value.

The ``patch`` stream answers the requests in their order, 40 beats for each.

Patch request
~~~~~~~~~~~~~

=========  ===========================================================
bits       field
=========  ===========================================================
12..0      ``x0``, signed pixel column of the patch's top-left sample
25..13     ``y0``, signed pixel row of the patch's top-left sample
26         camera
28..27     reference index
36..29     absolute block column ``a``
44..37     block row ``r``
46..45     patch slot
47         1 on the requests of the frame's last block
=========  ===========================================================

West edge
~~~~~~~~~

==================  =========  ==================  ===========  =======================================
port                direction  width               budget (ps)  meaning
==================  =========  ==================  ===========  =======================================
``clk``             in         1                                core clock, 909 ps
``rst_n``           in         1                   none         core reset, active low, asynchronous
``hclk``            in         1                                AHB-Lite clock, 1,876 ps
``hresetn``         in         1                   1,030        AHB-Lite reset, active low, synchronous to ``hclk``
``ahb_hsel``        in         1                   1,030
``ahb_haddr``       in         12                  1,030
``ahb_htrans``      in         2                   1,030
``ahb_hwrite``      in         1                   1,030
``ahb_hsize``       in         3                   1,030
``ahb_hwdata``      in         32                  1,030
``ahb_hready``      in         1                   1,030
``ahb_hreadyout``   out        1                   1,030
``ahb_hresp``       out        1                   1,030
``ahb_hrdata``      out        32                  1,030
``irq``             out        1                   1,030        level, active high, on ``hclk``
``scan_en``         in         1                   2,000        shift enable, 0 in ``func``
``test_mode``       in         1                   static       1 in test, 0 in ``func``
``scan_in``         in         16                  2,000        scan chain inputs, in ``shift``
``scan_out``        out        16                  2,000        scan chain outputs, in ``shift``
==================  =========  ==================  ===========  =======================================

Either clock may run at any frequency up to its rated one. ``hresetn`` must
stay asserted for at least one ``hclk`` cycle and ``rst_n`` for at least
three, and each for at least two ``clk`` cycles. The scan budgets hold
against the 10 ns shift clock. Scan chain 15 is on
``hclk`` and the others on ``clk``.

AHB-Lite slave
--------------

The slave decodes the address phase within the cycle into its response flops,
so it gives a zero-wait OKAY to IDLE and BUSY transfers with ``ahb_hsel`` high
and returns read data in the first data phase. A transfer is taken when
``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are 1.

- Word transfers to a word address complete with no wait state, except that
  a read whose address phase is the data phase of an OKAY write to this slave
  gets one wait state, and returns the value after that write.
- A transfer with ``ahb_hsize`` other than word, or with ``ahb_haddr[1:0]``
  other than 0, gets the two-cycle ERROR response and changes nothing.
- Addresses that hold no register read 0 and ignore writes, with OKAY.

Registers
---------

============  ================  ======  ===============================================================
offset        name              access  fields
============  ================  ======  ===============================================================
0x000         CTRL              W       bit 0 START: writing 1 starts a frame. Reads 0
0x004         STATUS            R       bit 0 BUSY, bit 1 START_PENDING, bit 2 CORE_RESET
0x008         INT_STATUS        R/W1C   bit 0 FRAME_DONE, bit 1 FRAME_ABORTED
0x00C         INT_ENABLE        R/W     bit 0 FRAME_DONE, bit 1 FRAME_ABORTED
0x010         FRAME_SIZE        R/W     bits 6..0 C (default 120), bits 23..16 R (default 135)
0x014         REFS_VALID        R/W     bits 1..0 camera 0, bits 5..4 camera 1 (default 0)
0x018         CONF_THRESHOLD    R/W     bits 7..0 (default 0x80)
0x01C         GHOST_THRESHOLD   R/W     bits 7..0 (default 0x10)
0x020         FRAME_COUNT       R       frames completed since ``hresetn``, 32 bits, wraps
0x024         ID                R       bits 3..0 NUM_REFS, bits 7..4 REVISION, bits 31..16 0x524D
0x028         FRAME_CYCLES      R       ``clk`` cycles of the last frame reported done, 32 bits, saturating
============  ================  ======  ===============================================================

Unlisted bits read 0. ``irq`` is 1 while any bit of INT_STATUS and INT_ENABLE
is set in both.

- BUSY is 1 from the core's acceptance of a START until the end of the frame,
  as seen in the ``hclk`` domain. ``hresetn`` clears it, and it stays 0 while
  the core finishes a frame that it accepted before the reset.
- CORE_RESET is 1 while ``rst_n`` is asserted, as seen through the ``hclk``
  copy of it.
- FRAME_SIZE values outside the ranges of the specification give an undefined
  frame. REFS_VALID values above ``NUM_REFS`` count as ``NUM_REFS``.
- REVISION is 2 in release 1.2 and 1 in release 1.1. Release 1.0 has no
  FRAME_CYCLES register, reads 0 at 0x028 and 0 in REVISION. Test for
  ``REVISION >= 1`` before you use FRAME_CYCLES.

FRAME_CYCLES
~~~~~~~~~~~~

FRAME_CYCLES lets software check each frame against its cycle budget. It
holds the number of ``clk`` cycles in which the core was busy with the last
frame that FRAME_COUNT counted. The first cycle counted is the one after the
``clk`` edge on which the core accepts the frame's START, and the last is the
cycle in which the core detects the frame's end. A frame of 4,294,967,295
cycles or more (3.9 s at 1.1 GHz) reads 0xFFFFFFFF.

Release 1.1 has the same register with 24 bits, saturating at 0xFFFFFF, and
bits 31..24 read 0. A product frame of both cameras at 3840x2160 takes about
16.76 million cycles without stalls, so with stalls it reads 0xFFFFFF in
release 1.1 and its true count in release 1.2. Compare the whole word with
the frame's budget. Software that masks the register to bits 23..0, or takes
0xFFFFFF as an overrun, reads a long frame of release 1.2 wrongly.

- Seen at the ports, FRAME_CYCLES is the number of rising ``clk`` edges from
  the first edge with ``tile_ready`` at 1 to the edge of the frame's last
  transfer (the last of its Bayer, white plane and vector beats and patch
  requests), both included, plus 3. The first edge is the first after the
  previous frame's last transfer, or after START when the engine was idle,
  since ``tile_ready`` first rises in the third cycle counted and the frame's
  end is detected in the cycle after its last transfer.
- The count crosses into ``hclk`` with the frame-done event. FRAME_CYCLES takes
  the new value on the ``hclk`` edge on which FRAME_COUNT counts the frame and
  FRAME_DONE is set, and only then. A read after FRAME_DONE is seen set
  therefore returns the count of the last frame done. If software leaves
  FRAME_DONE set over several frames, FRAME_COUNT tells it how many frames
  ended since its last read.
- It reads 0 after ``hresetn``, including while the retimed reset is low.
- A frame that ``rst_n`` alone aborts leaves FRAME_CYCLES at the count of the
  last frame done, and the next frame is counted from its own acceptance.
- ``hresetn`` alone clears FRAME_CYCLES to 0. The frame that the core
  finishes after it is not reported, so FRAME_CYCLES stays 0 until the end of
  a frame started after the reset.

A frame's end and the acceptance of a START that was pending at it leave the
``clk`` domain on the same edge, and their synchronizers may deliver them to
``hclk`` in either order. Both orders give the same FRAME_DONE, FRAME_COUNT
and FRAME_CYCLES (release 1.1, finding E1 of ``doc/design_review.rst``).
Where the end arrives first, BUSY reads 0 in the ``hclk`` cycles between the
two. A START pending at a frame's end is accepted on the second ``clk`` edge
after the frame's last transfer, so the next frame's ``tile_ready`` first
rises on the fifth edge after that transfer.

Where requests meet
-------------------

==================================================================  ===========================================================
case                                                                outcome
==================================================================  ===========================================================
write to a configuration register while a frame runs                the register changes; the frame keeps the values of its START
write to a configuration register in the transfer after START       the frame uses the values present at START
START while START_PENDING is 1                                      ignored
START while ``rst_n`` is asserted, or in any cycle after it ends    kept; the frame starts once the core is out of reset
START written before ``rst_n`` is asserted, still pending           dropped when the ``hclk`` copy of ``rst_n`` asserts
``hresetn`` after START, before the core's acknowledge              the request is withdrawn; the shadow keeps START's values
read of STATUS or INT_STATUS in the cycle the core updates it       returns the old or the new value, never a mix of bits of one event
W1C write of INT_STATUS in the cycle an event sets the same bit     the bit stays set
read directly after a write to the same register                    returns the written value (one wait state)
write in the first cycle after ``hresetn`` ends                     taken
read in the first cycle after ``hresetn`` ends                      returns the reset value
read of FRAME_CYCLES in the cycle that it updates                   returns the old or the new value, never a mix of bits
START pending at a frame's end                                      both frames are reported; each FRAME_CYCLES is its own frame's count
``rst_n`` while BUSY is 1                                           FRAME_ABORTED sets; FRAME_CYCLES keeps the last frame done
``rst_n`` near a frame's end                                        from two ``clk`` cycles before its last transfer to four ``hclk`` cycles after it, either FRAME_DONE with the new count or FRAME_ABORTED with FRAME_CYCLES unchanged
``rst_n`` ends, START in the first cycle after                      the frame is counted from its acceptance, as any other
``hresetn`` while a frame runs, or before its FRAME_DONE sets       FRAME_CYCLES reads 0 until a frame started after the reset is done, also with a START pending at the old frame's end
``hresetn`` ends, read of FRAME_CYCLES in the first cycle after      returns 0
frame of 4,294,967,295 cycles or more                               FRAME_CYCLES reads 0xFFFFFFFF
tile buffer: load and fill/resample on the same cycle               the fill's read goes first; the load's write waits
patch buffers: patch load and fill on the same cycle                the fill's read goes first; the load's write waits
window banks: write of group ``c+5`` while block ``c`` is searched  the write's half is never read by that search
any stream not ready                                                that stream alone waits, and the others go on within the buffer depths
==================================================================  ===========================================================

Back-pressure
~~~~~~~~~~~~~

========  ====================================================================================
stream    what ``ready`` or a missing ``valid`` stalls
========  ====================================================================================
tile      the load stage; the search waits once both white block entries are used
refw      the window loader; the search of block ``c`` waits for group ``c+4``
preq      the patch request; the search waits once four patch slots are reserved
patch     the patch stage; the fill waits for its block's patches
bayer     the resample, once the packer's FIFO of four beats is full
wpl       the load stage, once the white packer's FIFO of eight rows is full
vec       the search, once the vector packer's FIFO of two blocks is full
========  ====================================================================================

Three references
----------------

``rmsc_refs3`` is ``rmsc`` with ``NUM_REFS`` = 3. Every port, budget and
register above holds for it, with these differences:

=====================  ==========================================================================
item                   ``rmsc_refs3``
=====================  ==========================================================================
ID                     reads 0x524D0023: NUM_REFS 3, REVISION 2
REFS_VALID             each camera's field still has two bits, so it holds 0 to 3; bits written
                       above a field are dropped, and no value above ``NUM_REFS`` can be held
``preq_data``          up to three requests per block, one per valid reference, in reference order
``vec_data``           three beats per block, one per reference, in reference order
``patch_data``         up to three patches of 40 beats per block, in request order
``refw_data``          16 beats per valid reference per block, in reference order
=====================  ==========================================================================

The patch latency bound of the specification (Patch latency) holds at three
references. Three patches take 120 beats, so with gap-free beats the first
beat must come within 362 cycles of the block's first request, where two
references allow 408.

