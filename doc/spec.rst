Mudstone-RMSC specification
===========================

Mudstone-RMSC is the multi-frame RGBW remosaic engine of an automotive
front-camera SoC. It takes RGBW RAW tiles from two front cameras, finds block
motion against earlier frames on a half-resolution white plane, fetches
motion-compensated RAW patches of those frames, uses them to fill colour sites
that the RGBW pattern lacks, and resamples the result to Bayer (RGGB) with a
white-guided 5x5 kernel. It also emits the white plane, which later frames use
as their reference, and the block vectors for the vision backend.

The design is one flat level, ``rmsc``, built on ASAP7 for 1.1 GHz under the
long-life grade. This document is the reference for verification and for the
reference model in ``model/``. The ports and registers are specified in
``doc/interface.rst``. The motion search follows Sections 2.3 and 3.2 of
"Euphrates: Algorithm-SoC Co-Design for Low-Power Mobile Continuous Vision".

Frame, stripes and block order
------------------------------

A frame of one camera is ``16*2*C`` pixels wide and ``16*R`` pixels high, where
``C`` is the number of block columns in a stripe and ``R`` the number of block
rows. Both come from the FRAME_SIZE register. The product frame is 3840x2160,
so ``C`` = 120 and ``R`` = 135 (the defaults). ``C`` must lie in 2 to 120 and
``R`` in 2 to 135.

The frame is cut into two stripes of ``C`` block columns. A frame of the engine
covers both cameras. The blocks are processed in this order, and every stream
and every output follows it:

.. code-block:: text

   for stripe s in 0, 1
     for block row r in 0 .. R-1
       for camera k in 0, 1
         for block column c in 0 .. C-1      (west to east within the stripe)

The absolute block column is ``a = s*C + c``. The block's top-left pixel is
``(X0, Y0) = (16a, 16r)``. Its top-left white plane sample is
``(Xp, Yp) = (8a, 8r)``. The white plane is ``PW = 16C`` samples wide and
``PH = 8R`` high.

Every stage takes at most 256 cycles per block, so one pixel leaves each cycle
in steady state. A frame of 3840x2160 for two cameras is 64,800 blocks.

RGBW pattern and Bayer phase
----------------------------

The RGBW pattern has a white sample wherever ``x + y`` is even. The other two
sites of each 2x2 cell (the cell whose top-left pixel has even ``x`` and ``y``)
carry one colour, given by the cell's parity ``(x/2 mod 2, y/2 mod 2)``:

===========  ======
cell parity  colour
===========  ======
(0, 0)       G
(1, 0)       R
(0, 1)       B
(1, 1)       G
===========  ======

A 4x4 tile of the pattern therefore reads::

   W G W R
   G W R W
   W B W G
   B W G W

The output is Bayer RGGB with R at pixel ``(0, 0)`` of the frame: R where
``x`` and ``y`` are both even, B where both are odd, and G elsewhere. Block
origins are multiples of 16, so a pixel's phase within the 4x4 pattern is its
position within the block modulo 4.

The white plane
---------------

Each 2x2 cell holds two white samples ``w0`` and ``w1`` (12-bit). The white
plane sample of the cell is

.. code-block:: text

   wp = min(255, (w0 + w1 + 16) >> 5)

which is the average of the two, rounded to 8 bits. The tile loader computes
the 8x8 white block of the block's own 16x16 pixels, which the matchers search
with and the white plane output carries.

Tiles
-----

A tile is the block plus a margin of two pixels: 20x20 RAW samples covering
pixels ``X0-2 .. X0+17`` and ``Y0-2 .. Y0+17``. Tile row ``i`` and column ``j``
hold pixel ``(X0-2+j, Y0-2+i)``. A tile is 40 beats of ten 12-bit samples. Beat
``b`` carries tile row ``b >> 1`` and columns ``10*(b & 1)`` to
``10*(b & 1) + 9``, sample ``m`` of the beat in bits ``12m+11 .. 12m``. Bits
127 to 120 carry nothing.

Samples outside the frame
~~~~~~~~~~~~~~~~~~~~~~~~~

At the frame edges part of the margin lies outside the frame. The output never
depends on what the DMA sends there. The tile loader replaces each such sample
by the in-frame sample of the same colour phase nearest the edge, four pixels
inward: ``x' = x + 4`` for ``x < 0``, ``x' = x - 4`` for ``x >= 16*2*C``, and
likewise in ``y``, each coordinate on its own at a corner. A plain mirror about the edge would change the sample's
colour, because the pattern repeats every four pixels. Columns are replaced
within the beat that carries them. Rows 0 and 1 of a tile in block row 0 take
rows 4 and 5, and rows 18 and 19 of a tile in the last block row take rows 14
and 15.

Tile buffer
~~~~~~~~~~~

The tile buffer (one fakeram_256x128) holds six tile slots of 40 words. Slot
``t`` uses words ``40t .. 40t+39``, one beat per word in beat order. A tile
holds its slot from its load until its resample ends: load, search, two block
times of patch wait, and fill with resample, plus one slot so that the next
load can start while the oldest resample finishes. Six slots use 240 of the
256 words.

Motion search
-------------

Vectors
~~~~~~~

A vector is in white plane samples (two pixels). Each component is 5-bit two's
complement: ``vx`` in -16 to +15 and ``vy`` in -12 to +12, which makes the
10-bit vector. The full-resolution displacement is ``(2vx, 2vy)``, so a white
site always maps onto a white site of the reference frame.

Search window
~~~~~~~~~~~~~

Each reference has a search window of six column groups of 8 plane columns by
32 plane rows, in three window banks (fakeregfile_64x64, 64 words of 64 bits).
Groups are counted per block row of a camera: group ``n`` covers plane columns
``8*(s*C + n - 2)`` to ``+7`` and plane rows ``8r - 12`` to ``8r + 19``. Group
``n`` lives in bank ``n mod 3`` and half ``(n div 3) mod 2``, one 64-bit word
per row, at address ``32*half + row``. Sample ``m`` of the word (the plane
column ``8*(s*C+n-2) + m``) is in bits ``8m+7 .. 8m``.

The search of block ``c`` reads groups ``c`` to ``c+4`` (block columns ``c-2``
to ``c+2``). While it runs, group ``c+5`` is written into the half that held
group ``c-1``. A block row needs groups 0 to ``C+3``. Before its first block,
groups 0 to 4 are loaded, and group 5 may follow at once into the sixth half.
Group ``n >= 6`` overwrites group ``n-6``, which the search of block ``n-6``
reads last, so it is written once that search has ended. Group ``c+5`` thus
arrives during the search of block ``c``. No group is written during the last
block's search.

Any 15 adjacent window columns lie in at most three adjacent groups, which sit
in three different banks, so each cycle reads one word from each bank with no
conflict.

Candidates
~~~~~~~~~~

The search is centred on ``(cx, cy)``, computed by the predictor. The
candidates are ``v = (cx + dx, cy + dy)`` for ``dx`` and ``dy`` in -7 to +7,
225 in all. The matcher runs 30 passes of 8 cycles. For each ``dy`` from -7 to
+7 there are two passes, the first for ``dx`` -7 to 0 and the second for
``dx`` +1 to +8. A pass reads one window row per cycle (block rows 0 to 7),
selects the 15 samples that its eight candidates need, forms 64 absolute
differences against the white block row and adds each candidate's eight into
its accumulator. The lane ``dx = +8`` is masked.

The SAD of a candidate is the sum of the 64 absolute differences between the
white block and the 8x8 plane samples at ``(Xp + vx, Yp + vy)``, 14 bits.

A candidate is masked when its 8x8 block leaves the white plane, that is unless
``0 <= Xp + vx``, ``Xp + vx + 7 <= PW - 1``, ``0 <= Yp + vy`` and
``Yp + vy + 7 <= PH - 1``. After the centre clamp below, only candidates in the
first and last block rows are ever masked in ``y``, and none in ``x`` while
``C >= 2``, apart from the lane ``dx = +8``, which is always masked and may
read outside the plane at the east edge. The clamp also keeps every candidate within the vector range and
within the window, so no other mask is needed.

Best candidate and ties
~~~~~~~~~~~~~~~~~~~~~~~

The best candidate is the unmasked one with the least SAD. Among equal SADs the
one with the least ``|vx| + |vy|`` wins, and among those the one reached first
(least ``dy``, then least ``dx``). The second rule keeps flat areas, where
every candidate has the same SAD, from walking the vectors to the window
corner. The zero vector and its neighbours then win, and the next block's
centre stays near zero.

Confidence
~~~~~~~~~~

The confidence is ``255 * (1 - SAD/(255*64))``, which is exactly
``255 - SAD/64``, rounded:

.. code-block:: text

   conf = 255 - ((SAD + 32) >> 6)

Next search centre
~~~~~~~~~~~~~~~~~~

The centre of block ``(r, c)`` blends the best vector ``L`` of its left
neighbour (the block before it, ``c - 1``, same row, camera and reference) with
the vector ``A`` of the block above (``r - 1``, same column, camera and
reference), after Section 3.2 of the reference document. With ``confL`` the
left neighbour's confidence and CONF_THRESHOLD from the frame's configuration:

.. code-block:: text

   w = confL            if confL > CONF_THRESHOLD
       128              otherwise
   p = (w*L + (256 - w)*A + 128) >>> 8          per component, arithmetic shift

The first block of a stripe row (``c = 0``) has no left neighbour, even in
stripe 1, and uses ``p = A``. A block in row 0 has no above neighbour and uses
``p = L``. The first block of row 0 of each camera, in both stripes, uses
``p = 0``.

The centre is then clamped to the window and moved inward at the frame edges,
in this order:

.. code-block:: text

   cx = clamp(px, -9, +8)
   cx = max(cx, min(+8, 7 - Xp))
   cx = min(cx, max(-9, PW - 15 - Xp))
   cy = clamp(py, -5, +5)
   cy = max(cy, min(+5, 7 - Yp))
   cy = min(cy, max(-5, PH - 15 - Yp))

With ``cx`` in -9 to +8 every candidate lies in the vector range and reads
window columns 0 to 39. In block rows 0 and ``R - 1`` the window cannot hold
the whole search inside the plane, and the masks do the rest. The clamp keeps
at least one candidate inside the plane in each direction, so every search has
unmasked candidates. With ``R = 2`` the two edge moves in ``y`` conflict, and
the order above decides ``cy``. The unmasked candidates are the same either
way.

Search loop budget
~~~~~~~~~~~~~~~~~~

The loop from one search to the next is the critical one, because the next
centre needs this block's best vector.

============================================================  ======
step                                                          cycles
============================================================  ======
window read to the last row's accumulate                      2
last accumulate to the next block's first window read         14
30 passes of 8 rows                                           240
total                                                         256
============================================================  ======

Reference frames
~~~~~~~~~~~~~~~~

``NUM_REFS`` (2 in this build) references are searched. The REFS_VALID
register gives for each camera how many of them are valid (references 0 to
``n-1``), because the first frames after a start have fewer. A value above
``NUM_REFS`` counts as ``NUM_REFS``. A reference that is not valid gets no
window data, no search, no patch request and no patch. Its vector beat is all zero
(SAD, confidence and vector), its row buffer entry is zero, and the fill
ignores it. The DMA sends nothing on
``refw`` or ``patch`` for it.

Vector row buffer
~~~~~~~~~~~~~~~~~

The vector row buffer (fakeram_256x64) keeps, for each camera and block column
of the stripe, the vectors of the row above. Entry ``120k + c`` holds one word
with ``{conf[7:0], vy[4:0], vx[4:0]}`` of reference ``i`` in bits ``18i+17 ..
18i``. The buffer has no write mask, so ``rmsc_vector_store`` alone owns it and
writes each block's entry as one word after all predictors have finished. It
reads the above entry of the next block as one word while the current block is
searched.

Patches
-------

After the search of block ``(s, r, k, c)``, one patch request goes out per
valid reference, in reference order. The patch of reference ``i`` is the
20x20 RAW area of that reference frame of camera ``k`` whose top-left pixel is

.. code-block:: text

   x0 = X0 - 2 + 2*vx
   y0 = Y0 - 2 + 2*vy

It comes back as 40 beats in the tile's format, in request order. A request is
issued only when a patch slot is free, and reserves it, so that a returning
patch is always accepted. Each reference has a patch buffer (fakeram_256x128)
with four slots of 40 words, one slot index per block for all references.

The fill reads only the patch cells of the block itself (patch rows and
columns 2 to 17). The chosen vector keeps the block's 8x8 plane samples inside
the plane, so these cells always lie inside the reference frame, and no
out-of-frame replacement is needed for patches. The patch's two-pixel margin
is fetched for the DMA's regular 20x20 format and is not read.

The patch slot is the block's index in the frame, in block order from 0,
modulo 4. Every block counts, including blocks of a camera with no valid
reference. The request's last flag is set on the requests of the frame's last
block in block order, so no request carries it when camera 1 has no valid
reference.

Patch latency
~~~~~~~~~~~~~

The patch latency ``L`` of a block runs from the acceptance of its first
request to the transfer of the last beat of its last patch. A block's patch
slot is held from the end of its search to the end of its fill, and a search
waits at its start for a free slot, so one turn of a slot takes ``L + 530``
cycles (run t1, ``runs/rate.rst``):

================================================  ======
step                                              cycles
================================================  ======
search, from its start to its end                 250
end of search to the first request's acceptance   3
patch latency                                     ``L``
last patch beat to the start of the fill          3
fill                                              273
end of fill to the start of the next search       1
================================================  ======

The four slots turn once in four block times, so the rate stays one block per
256 cycles while ``L + 530`` is at most 1,024, that is ``L`` at most 494
cycles. The DMA must meet this bound at every reference count. Beyond it a
block takes ``(L + 530) / 4`` cycles on average, a rate of ``1024 / (L + 530)``
of nominal.

The fill's reads of a patch buffer go ahead of the load's writes, which holds
``patch_ready`` low for 6 cycles of a block's patches with two valid
references and 12 with three. A first beat that the DMA offers ``F`` cycles
after the edge that accepts the request is taken on the next edge at the
earliest, so with gap-free beats ``L`` is ``F`` plus the block's patch beats
plus those waits, and the bound needs these first-beat latencies:

==========  ===========  ======================================
references  patch beats  first beat after the first request
==========  ===========  ======================================
2           80           at most 408 cycles
3           120          at most 362 cycles
==========  ===========  ======================================

At 60 frames a second a block row of 120 blocks may take 33,950 cycles
(1.1 GHz over 32,400 rows a second), which leaves 10% for the row start and
DRAM stalls. Counting the row start, a patch latency near 593 cycles spends
it with two references, and near 587 with three (run t5).

Fill
----

The fill works on the 8x8 cells of the block (tile cells 1 to 8 in each
direction) and, for each colour ``X`` of R, G and B, finds the best patch
value of that colour for the cell. For the cell ``q`` with absolute cell
coordinates ``(QX, QY)``:

- The tile's own white is ``wt = min(255, (w0 + w1 + 16) >> 5)`` from its two
  white samples, ``w0`` at the cell's top-left pixel and ``w1`` at its
  bottom-right.
- For each valid reference ``i``, the patch cell at the same tile position
  comes from reference cell ``(QX + vx_i, QY + vy_i)``. Its colour follows
  from that cell's parity. Its value is ``a_i = (e0 + e1 + 1) >> 1`` of its
  two colour samples, and its white ``wi`` is formed like ``wt``.
- Reference ``i`` passes the ghost test when ``|wt - wi| <= GHOST_THRESHOLD``.
- For each colour ``X``, the candidate references are the valid ones whose
  patch cell passes the ghost test and has colour ``X``.
  The one with the greatest confidence wins (the lower index on a tie), giving
  ``F_X = a_i`` and ``M_X = conf_i``. With no candidate, ``F_X = 0`` and
  ``M_X = 0``.

The fill handles two sites a cycle and keeps ahead of the resample by one cell
row.

Resample
--------

The resample emits the 256 Bayer pixels of the block in raster order, one a
cycle. For pixel ``p`` at block position ``(px, py)`` (tile position
``(px+2, py+2)``) with Bayer colour ``T``:

- If the RGBW sample at ``p`` has colour ``T`` (a colour site of a G cell), the
  output is that sample, ``B = raw(p) << 4``.
- Otherwise the output blends the fill with a white-guided spatial estimate:

.. code-block:: text

   B = (M_T(q) * F_T(q) + (256 - M_T(q)) * E + 8) >> 4

where ``q`` is the cell of ``p``. The spatial estimate ``E`` is the white of
``p``'s cell plus the mean colour difference of ``T`` in the 5x5 window
centred on ``p``:

.. code-block:: text

   Wc(t) = (w0 + w1 + 1) >> 1                 white of the cell of t, 12 bits
   S     = sum over sites t in the 5x5 window with RGBW colour T of (raw(t) - Wc(t))
   D     = (S * RECIP[n] + 32768) >>> 16      n sites, RECIP[n] = round(65536 / n)
   E     = clamp(Wc(q) + D, 0, 4095)

The count ``n`` depends only on the pixel's phase, so the division is a
multiplication by a constant from a table. For pixels that take the estimate:

==========  ======  ======  ======  ======
py mod 4    px 0    px 1    px 2    px 3
==========  ======  ======  ======  ======
0           R, 3    direct  R, 2    G, 6
1           direct  B, 3    G, 6    B, 4
2           R, 4    G, 6    R, 3    direct
3           G, 6    B, 2    direct  B, 3
==========  ======  ======  ======  ======

The table's cells read "colour, n". ``RECIP`` is 32768, 21845, 16384 and
10923 for ``n`` of 2, 3, 4 and 6.

The output pixel is 16 bits in 12.4 fixed point, so the four low bits carry
the fraction of the blend. Its largest value is 65,520.

Outputs
-------

================  =================================================  ==========================
stream            beats per block                                    beat layout
================  =================================================  ==========================
Bayer out         32                                                 beat ``b``: pixel row ``b >> 1``, columns ``8*(b & 1)`` to ``+7``; pixel ``m`` in bits ``16m+15 .. 16m``
white plane out   8                                                  beat ``b``: plane row ``b`` of the block; sample ``m`` in bits ``8m+7 .. 8m``
vectors out       ``NUM_REFS``, in reference order                    ``{SAD[13:0], conf[7:0], vy[4:0], vx[4:0]}``
patch request     one per valid reference, in reference order        see ``doc/interface.rst``
================  =================================================  ==========================

Every stream is independent: the engine never makes one stream wait on another
beyond the buffer depths below.

Units and block schedule
------------------------

A block passes these stages. Each takes at most 256 cycles, and the sequencer
starts a stage as soon as its inputs and its buffer slots are ready.

==================  ====================================  ============================
stage               unit                                  work per block
==================  ====================================  ============================
load                ``rmsc_tile_loader``                  40 tile beats, white block
window              ``rmsc_window_loader``                16 ``refw`` beats per valid reference
search              ``rmsc_matcher``, ``rmsc_predictor``  240 search cycles, at most 16 more
request             ``rmsc_patch_request``                one beat per valid reference
patch               ``rmsc_patch_loader``                 40 beats per valid reference
fill and resample   ``rmsc_fill``, ``rmsc_resample``      256 cycles
pack                ``rmsc_bayer_packer`` and the others  32, 8 and ``NUM_REFS`` beats
==================  ====================================  ============================

``rmsc_vector_store`` owns the vector row buffer. ``rmsc_sequencer`` keeps the
stripe, row and block counters of each stage, the slot ownership of every
buffer and the stall control. ``rmsc_regs`` is the AHB-Lite slave and
``rmsc_cdc`` carries the configuration and status between the clocks.

Memories
--------

==================  =================  =====  ==========================================  =========
memory              macro              count  use                                         occupancy
==================  =================  =====  ==========================================  =========
window banks        fakeregfile_64x64  6      three per reference, six groups of 32 rows  64 of 64
tile buffer         fakeram_256x128    1      six tile slots of 40 words                  240 of 256
patch buffers       fakeram_256x128    2      one per reference, four slots of 40 words   160 of 256
vector row buffer   fakeram_256x64     1      per camera and block column                 240 of 256
==================  =================  =====  ==========================================  =========

The write masks of the window banks are tied to all ones. Both ports of each
bank run on ``clk``, each through its own clock gate. The SRAM models in
``macros/`` are written from each macro's LEF and Liberty: one read or write per
cycle for the single-port buffers, and read data one cycle after the clock
edge that takes the address.

Start of a stripe row
~~~~~~~~~~~~~~~~~~~~~

Each block row of a camera starts with an empty search window. Groups 0 to 4
(80 ``refw`` beats per valid reference) must arrive before the row's first
search, and the loader writes a window bank at one row a cycle, so a beat of
two rows takes two cycles. The row start is what a row takes beyond 256 cycles
a block, counted at the ports between the first Bayer beats of the first
blocks of consecutive rows. With every reference valid and a prompt DMA, a
row of 120 blocks takes 120 x 256 + 198 cycles with two references and
120 x 256 + 358 with three, so the start costs 0.64% and 1.17% of the row,
within the 10% that the throughput allows for start-up and DRAM stalls. A
slower patch stream lengthens it: with the first patch beat 300 cycles after
its request, the start takes 207 and 414 cycles (run t5, ``runs/rate.rst``).

Clocks and resets
-----------------

==========  ======  =====================  =========================  =============================
clock       port    period                 uncertainty (setup, hold)  domain
==========  ======  =====================  =========================  =============================
``clk``     clk     0.909 ns in ``func``   27 ps, 8 ps                every datapath unit, all SRAMs
``hclk``    hclk    1.876 ns in ``func``   55 ps, 8 ps                AHB-Lite registers, interrupt
==========  ======  =====================  =========================  =============================

The two clocks are asynchronous. In mode ``shift`` both are driven at 10 ns
with ``scan_en`` and ``test_mode`` at 1. In mode ``func`` both are 0.

Each clock has its own reset, active low. Every flop uses its reset
synchronously, because ASAP7 has no scan flop with an asynchronous reset. The
clocks must run while a reset is asserted.

- ``rst_n`` is asynchronous at the pin and passes a two-flop synchronizer. The
  stream handshake flops (every ``*_ready`` and ``*_valid``) are reset from the
  synchronizer's output, and the rest of the datapath from one flop later, so
  that no port accepts a transfer on the edge where the logic behind it
  resets. In ``test_mode`` the synchronizer is bypassed, so that scan capture
  controls the reset.
- ``hresetn`` is synchronous to ``hclk`` and is timed as an input. The AHB-Lite
  bus interface flops (the address-phase capture and the response flops) reset
  from the port itself, and the register bank and the rest of the ``hclk``
  domain from one retiming flop. An access whose address phase is the first
  cycle after ``hresetn`` ends is therefore taken, and its data phase finds the
  registers out of reset.
- Each reset also reaches the other domain through a synchronizer of its own,
  which clears that domain's end of every handshake between the domains.

Configuration and START
~~~~~~~~~~~~~~~~~~~~~~~

The configuration registers live in the ``hclk`` domain. Writing START loads an
``hclk`` shadow set from FRAME_SIZE, REFS_VALID, CONF_THRESHOLD and
GHOST_THRESHOLD and sets START_PENDING. A START written while START_PENDING is
set is ignored. The request to the core is raised from START_PENDING once the
core's reset has ended as seen in both domains. The shadow stays frozen until
the acknowledge returns. The core copies the shadow when it is idle, acknowledges,
and holds its copy for the whole frame. A register write after START therefore
takes effect at the next START.

START_PENDING and the request are cleared on the edge where the ``hclk`` copy
of ``rst_n`` becomes asserted. Only a START written on or after that edge is
kept. A START written while the core is in reset, or in the first cycles after
it, therefore starts the next frame, while a START written before the reset,
or one whose acknowledge was still in flight, is dropped.

Reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~

``rst_n`` alone clears the whole datapath, its copy of the configuration and
every stream interface. The registers keep their values. FRAME_ABORTED sets
when the ``hclk`` copy of ``rst_n`` asserts while BUSY is 1, or on the edge on
which the acceptance of a START arrives. A frame that BUSY does not show, such
as one that the core finishes after ``hresetn``, ends without it. After the
reset every ``*_ready`` and ``*_valid`` stays low until the next START, because
the streams carry no start of frame and the DMA may be part way through a
tile. Software restarts in this order: stop and flush the DMA's seven
channels, write START, restart the DMA.

``hresetn`` alone returns the registers to their defaults and drops ``irq``.
The core finishes the frame that it holds with its own copy of the
configuration, then idles until a START. That frame's completion is not
reported: FRAME_DONE stays clear and FRAME_COUNT does not count it. From
release 1.1 this holds also when a START written after the reset is pending
at that frame's end, because the core sends no frame-done event for a frame
that it accepted before ``hresetn``. After ``hresetn``, restart as after
``rst_n``, because a START that was pending may have been withdrawn or may run
unreported.

End of frame
~~~~~~~~~~~~

A frame ends when the last block's Bayer, white plane and vector beats and its
last patch request have been accepted at the ports. The core then signals the
``hclk`` domain, which sets INT_STATUS.FRAME_DONE and counts FRAME_COUNT, and
from release 1.1 takes the frame's cycle count into FRAME_CYCLES. An
acceptance of the next START may reach ``hclk`` before that event or after
it, and both orders report both frames (release 1.1). A ``rst_n`` asserted
from two ``clk`` cycles before a frame's last transfer to four ``hclk`` cycles
after it may report the frame either as done or as aborted, each with its own
FRAME_COUNT and FRAME_CYCLES.

Scan and clock gating
---------------------

Every flop is a scan flop, stitched by location after the first global
placement. Chains stay within one clock domain, and none ends on a
synchronizer's first stage. There are 16 chains: 15 in the ``clk`` domain and
one in the ``hclk`` domain. With the 8,835 flops of the synthesized netlist
the ``clk`` chains hold 578 or 579 flops each and the ``hclk`` chain 162, so a
full shift at 100 MHz takes about 5.8 us. Clock gates are ICGs with their test
enable on ``scan_en``.

Release 1.1 adds 74 flops as an ECO on the routed layout: 49 in the ``clk``
domain (the frame's cycle count, its held copy and the report flag of finding
E1 of ``doc/design_review.rst``) and 25 in the ``hclk`` domain (FRAME_CYCLES
and the queued-frame flag). They are appended to the ends of their domain's
chains, each to the shortest chain, so that the ``clk`` chains hold 581 or 582
flops and the ``hclk`` chain 187, and a full shift still takes about 5.8 us.

Release 1.2 adds 24 flops in a second ECO: 16 in the ``clk`` domain (bits
31..24 of the count and of its held copy) and 8 in the ``hclk`` domain (bits
31..24 of FRAME_CYCLES). They join the ends of their domain's chains in the
same way, so that the ``clk`` chains hold 582 or 583 flops and the ``hclk``
chain 195.

Floorplan
---------

The die is a 1.6:1 rectangle, long edge north, sized so that the placed cells
and the macros fill 52% of the core. The outline was fixed at RTL freeze and
the flow takes it from its settings. The north edge carries the seven DMA
streams, west to east in the DMA's order, and the units lie under their pins:

============  ===================================  ===========================================
x from west   under the pins of                    contents
============  ===================================  ===========================================
0 to 15%      tile in                              tile buffer at the north edge; tile loader
15 to 58%     reference white in, patch request    matchers around their window bank columns; predictors and vector row buffer between them
58 to 78%     patch in                             patch buffers at the north edge
78 to 100%    Bayer, white plane and vectors out   fill, resample and packers
west, south   AHB-Lite, clocks, resets, scan       registers and crossings
============  ===================================  ===========================================

Macros stay unrotated (R0 or MY) so that their M4 pins are reached along M4. A
strip of standard-cell rows along the north edge above the tall macros carries
the port flops. North pins are on M5 and west pins on M4 and M6. Signals are
routed on M2 to M7. The power grid joins the M1/M2 followpins through M7 straps to an M8-M9
mesh, and the clock trunk runs on M6 and M7.

Main sizes
~~~~~~~~~~

The core was sized from the synthesized netlist at RTL freeze. Its 6,902 um2
of standard cells (every flop counted at its scan twin's area) were expected
to grow by about 14% through placement repair, the clock tree and the SRAM
hold cells, to about 7,870 um2. With 6,320 um2 of macros, 52% utilization
needs a core of about 27,290 um2. At 1.6:1 with a margin of 2.16 um (eight
rows) on every side, and snapped to rows and sites, this gives the outline
below, which is now fixed. The derivation left out the 126 um2 of tap cells
(0.46 points), and the routed cells grow by 16 to 17% rather than 14%, so
the routed utilization lands near 53%.

============  ===========================
figure        value
============  ===========================
core          210.384 x 129.870 um
die           214.704 x 134.190 um
rows          481 rows of 3,896 sites
north strip   10.8 um of rows above the macros
macro halo    2 um
============  ===========================

The north edge is 214.7 um long for 670 pins, a pitch of about 0.3 um on M5.
The tallest macros (the 256x128 buffers, 84 um) leave about 35 um of rows
below them for the logic between the macro columns.

Routed cells
^^^^^^^^^^^^

The routed layout of release 1.0 contains 60,726 standard cells with 8,030.7
um2, besides the ten macros, the taps and the fill. Of the 44,518 synthesized
cells, 40,938 are kept under their own names (8,835 of them flops swapped for
their scan twins). The other 3,580 (339.7 um2) were removed by the flow, 1,394
of them buffers and inverters and the rest gates in the cones of logic that
placement and timing repair rebuilt. The flow adds 19,788 cells, and most of
them are buffers and inverters of timing repair.

====================================================  ======  ========
origin                                                cells   um2
====================================================  ======  ========
synthesized cells, kept (many resized)                32,103  3,379.80
synthesized flops, swapped for scan flops             8,835   3,222.38
inverters that rebuild Q of a scan flop (``NAME_q``)  0       0.00
tie cells                                             454     19.86
clock tree buffers (``clkbuf_*``)                     235     60.84
port buffers (``input*``, ``output*``)                703     49.95
hold cells (``hold*``)                                1,245   87.77
``scan_out`` buffers (``scan_out_buffer_*``)          9       0.76
``scan_en`` and ``test_mode`` trees (973 and 1)       974     85.00
electrical repair buffers (``load_slew*``)            110     9.67
timing repair buffers and inverters (``rebuffer*``)   13,367  811.00
timing repair, rebuilt logic (``remap*``)             2,691   303.67
routed cells                                          60,726  8,030.71
====================================================  ======  ========

Areas are rounded to 0.01 um2. The count leaves out 10 macros (6,320.2 um2),
4,311 taps and end caps (125.7 um2), 28,489 fill cells (591.8 um2) and 44,730
decap cells (10,145.5 um2). The 16 clock gates come from synthesis and are
counted with the kept cells. The tie cells are found by their master and the
two trees by tracing buffers and inverters from their ports. The other added
cells are attributed by their instance names alone. The hold, clock tree, tie
and scan counts agree with the stage logs, and of the 704 port buffers that
the logs report, 703 are left. ``scripts/cell_origins.py`` prints this table
from ``build/pnr/final.def`` and ``build/synth/rmsc.v`` and fails when a cell
has no origin or the sums differ from the finish log.

Power grid
~~~~~~~~~~

The static drop limit is 3% of 0.7 V, 21 mV on each rail, fed at the SoC bump
array of the integration notes. At the workload power of about 67 mW each rail
carries 96 mA, about 8 mA for each of its twelve bumps. The grid is sized so
that its own parts add up to about 12 mV, leaving the rest of the limit for
the SRAM power, which is an estimate on abstract models.

The rails (M1 and M2 followpins, 0.018 um) climb to M7 in single-cut stacks
at every crossing with an M7 strap of their own net. Each stack blocks one M3
and one M5 track. The M7 straps (0.16 um) join a mesh of 2.0 um M8 and M9
straps, 6.0 um apart for each net, so that each net covers a third of both
layers. M8 and M9 carry no signals. The SRAMs reach M8 through 0.12 um M5
straps at 2.4 um over their M4 pins.

The M7 straps run north to south, 0.16 um wide and 6.0 um apart for each
net, so that a strap of one net or the other lies every 3.0 um. M7 has a track
every 0.064 um, which gives 46.9 tracks in 3.0 um. A strap covers three tracks,
and because M7 needs 0.072 um of spacing beside a wire wider than 0.033 um, it
keeps signals off five or six tracks (5.25 on average). The straps therefore
take 11.2% of the M7 tracks where they run. They stop at the SRAM keep-outs,
and over the whole core their 101 segments (6,325 um in all) take 7.8% of the
M7 track length (3,287 tracks, each 129.87 um long). The stacks end on M7 because M7
crosses the rails, and every rail meets a strap of its own net every 6.0 um.
M8 runs parallel to the rails, and a stack up to M8 or M9 would run under the
M8 straps of the other net. The M7 straps join the M8 straps through arrays of
V7 cuts where they cross.

===============================================  =========  ===========================================
part                                             budget     estimate
===============================================  =========  ===========================================
spread from a 16 um pad in the M8-M9 mesh        6 mV       1.2 mV inside the array, about 3 mV at the die edges
M7 straps and their vias to M8                   1 mV       0.2 mV
stacks from M2 to M7                             2 mV       0.6 mV at 66 ohm and 10 uA a stack
rails between stacks, 6 um apart                 1 mV       0.2 mV
SRAM straps and pins                             2 mV       0.5 mV at 6 mA a macro
sum                                              12 mV      about 4 mV
margin for the SRAM power estimate               9 mV
===============================================  =========  ===========================================

The mesh acts as a sheet of 1.2 ohm a square (0.40 ohm a square over a third
of each layer). The spread from a pad of radius 8 um to the edge of its 50 um
cell is then I R / 2 pi (ln(28 / 8) - 1/2), about 1.2 mV, and about twice
that where a bump column lies 40 to 50 um from the die edge (VSS on the west,
VDD on the east). The rail and strap terms assume three times the average
current density of the logic (3 uA/um2) in the densest areas. The estimate
spreads the current evenly. The sign-off measures 1.11% (7.8 mV) on VDD at a
large buffer and 1.18% (8.3 mV) on VSS at the pins of a window bank, where
the current enters the rails or the SRAM through the nearest stacks
(``runs/closure.rst``).

Three-reference level
---------------------

``rmsc_refs3`` is the level of release 2.0. It is ``rmsc`` of release 1.2
with ``NUM_REFS`` = 3 and with register clock gating, on an outline of its
own. Every function, port, pin, register, clock, reset and mode above holds
for it, and every limit of ``rmsc`` except the cell ceiling and the outline.
The ID register reads 0x524D0023. Each block carries 40 tile beats, 48
reference white beats, 3 patch requests, 120 patch beats, 32 Bayer beats, 8
white plane beats and 3 vector beats, each on its own stream within 256
cycles, so the rate stays one block per 256 cycles. The patch latency bound
and the row start are given for both reference counts under Patch latency and
Start of a stripe row.

Memories
~~~~~~~~

==================  =================  =====  ==========================================  =========
memory              macro              count  use                                         occupancy
==================  =================  =====  ==========================================  =========
window banks        fakeregfile_64x64  9      three per reference, six groups of 32 rows  64 of 64
tile buffer         fakeram_256x128    1      six tile slots of 40 words                  240 of 256
patch buffers       fakeram_256x128    3      one per reference, four slots of 40 words   160 of 256
vector row buffer   fakeram_256x64     1      per camera and block column                 240 of 256
==================  =================  =====  ==========================================  =========

The fourteen macros take 8,426.9 um2. A vector row buffer word holds the
three references' fields in bits 53..0, and bits 63..54 are written as 0.

Register clock gating
~~~~~~~~~~~~~~~~~~~~~

Every register group of eight or more bits whose load enable is low in most
cycles of a block is clocked through ``rmsc_clock_gate``, with its test enable
on ``scan_en``. Groups that load in every cycle of the search or the resample
stay on ``clk``. A group that a reset clears takes that reset into its gate's
enable, so that it is cleared while the reset is asserted. A group that no
reset clears keeps its load enable alone: the START shadow set opens on
``start_taken`` and the held cycle count on ``frame_done``, so neither changes
during ``hresetn``. Each enable comes from a flop or from a few gates after
flops, because the gate's latch closes at the clock edge at the gate, which
comes ahead of the edge at its flops.

Where the enable is the exact load condition, the flops load on every gated
edge and have no hold multiplexer. Where the exact condition runs through
another unit's handshake, the gate opens on a shallow condition that contains
it and the exact condition stays behind it as a select. That is the case for
the tile loader's entries and first white samples, the white packer's rows and
the patch loader's queue and second beat, about 1,900 flops in all.

``rmsc_gated_register`` splits a group over gates of one enable, so that no
gate drives more than 32 flops. The synthesized netlist has 267 register gates
beside the 23 gates of the SRAM wrappers, and 6,745 of its 10,804 flops
(62.4%) sit behind a register gate:

=======================  ==============  ==================  ================================================
unit                     register gates  flops behind them   groups
=======================  ==============  ==================  ================================================
``rmsc_fill``            63              1,884               tile and patch words, cell values and winners, ghost test
``rmsc_tile_loader``     40              1,246               held beat, white entries, first white samples
``rmsc_resample``        32              780                 the six row positions of both sides
``rmsc_bayer_packer``    32              512                 each pixel of each beat
``rmsc_white_packer``    16              512                 each row
``rmsc_patch_request``   17              431                 slot records, fill record, next coordinates, request
``rmsc_matcher`` (3)     18              258                 search set-up, pass set-up, running and best match
``rmsc_predictor`` (3)   12              201                 result, vector limits, centre
``rmsc_vector_packer``   6               192                 ring slots and head beat
``rmsc_patch_loader``    7               191                 queue and second beat
``rmsc_regs``            6               127                 read data, frame count and cycles, frame size, thresholds
``rmsc_sequencer``       5               124                 frame configuration and the load, search and fill positions
``rmsc_window_loader``   5               120                 beat, write and position state
``rmsc_vector_store``    5               100                 write data and address, RAM address, above word
``rmsc_cdc``             3               67                  START shadow set, held cycle count
all                      267             6,745
=======================  ==============  ==================  ================================================

The layout builds the clock tree on the clock ports alone, so that each gate
is a leaf of the tree and drives its flops with no buffer after it. A gate
whose flops span more than 30 um is cloned: its flops are halved along the
longer side until each part spans 30 um or less, and each part gets its own
gate with the same clock, enable and test enable. Each gate is then sized for
its flops (ICGx4 up to 8, ICGx5 up to 16, ICGx8DC up to 32) and placed at
their centre. The routed layout has 496 register gates. At the workload the
block then takes 70.5 mW against 79.1 mW for the same RTL without gating
through the same flow (``runs/refs3.rst``, estimates). In mode ``func``
the gated flops are clocked later than the free-running ones by the gate's
delay, which hold repair allows for.

Scan
~~~~

The 10,804 flops form 16 chains, 15 of 707 or 708 flops in the ``clk``
domain and one of 195 in the ``hclk`` domain, so a full shift at 100 MHz
takes about 7.1 us. ``scan_en`` opens every gate, so the gated flops shift on
every edge.

Floorplan
~~~~~~~~~

The order under the north pins is that of ``rmsc``:

============  ===================================  ======================================================
x from west   under the pins of                    contents
============  ===================================  ======================================================
0 to 13%      tile in                              tile buffer at the north-west corner, pins east; tile loader
13 to 57%     reference white in, patch request    three bank columns at 18%, 34% and 50% of the core width, each with its matcher around it; predictors between them; vector row buffer at the south edge
57 to 78%     patch in                             three patch buffers at the north edge, the first two facing each other across a 14 um channel, the third back to back with the second and its pins east
78 to 100%    Bayer, white plane and vectors out   fill, resample and packers
west, south   AHB-Lite, clocks, resets, scan       registers and crossings
============  ===================================  ======================================================

``flow/refs3_macros.tcl`` finds the tile buffer and the patch buffers by the
stream that writes them and the bank columns by the matcher that reads them.
Placement spreads the cells at a density of 0.45, a little above their share
of the free rows (about 0.37), so that the logic fills the core and no large
region is left empty.

The outline was sized from the first synthesis of the gated RTL and fixed at
its RTL freeze after the first full pass. Its 48,564 cells counted 8,011.4
um2 with every flop at its scan twin's area. ``rmsc`` grew by 1.18 times from
that figure to its routed cells and taps, and the ungated trial of three
references by 1.19 times, which gives about 9,530 um2 and with the macros a
core of 34,540 um2 at 52%. The first full pass on that core (241 x 150 um)
routed at 53.0%, because the gates were cloned and sized up for the clock
slew. Its 18,297 um2 of cells, taps and macros need 35,187 um2 at 52%. A die
of exactly 1.6:1 with the 2.16 um margin has ``4,416 = 8*546 + 48`` sites for
546 rows, which is the outline below. It routed at 52.00% on its first pass
and at 52.32% with the spread placement.

============  ===========================
figure        value
============  ===========================
core          238.464 x 147.420 um
die           242.784 x 151.740 um
rows          546 rows of 4,416 sites
north strip   10.8 um of rows above the macros
macro halo    2 um
============  ===========================

The north edge is 242.8 um long for 670 pins, about 0.36 um a pin. The tall
macros leave about 52 um of rows below them.

Spare cells
~~~~~~~~~~~

Release 2.1 adds spare cells to the routed layout of release 2.0, so that a
fault found after the masks are made can be mended in the metal layers alone.
No cell of release 2.0 moves or goes. A spare group holds 25 cells of flavour
R, about 2.48 um2 in all:

==========  =======================  =====  ========  ==========================================
role        cell                     count  inputs    connected to
==========  =======================  =====  ========  ==========================================
flop        SDFHx1_ASAP7_75t_R       2      D         tie-low; CLK on a leaf of ``clk``, SE on
                                                      ``scan_en``, SI and QN in a scan chain
clock gate  ICGx1_ASAP7_75t_R        1      ENA       tie-low; CLK on a leaf of ``clk``, SE on
                                                      ``scan_en``, GCLK open
inverter    INVx1_ASAP7_75t_R        4      A         tie-low, output open
buffer      BUFx2_ASAP7_75t_R        2      A         tie-low, output open
NAND2       NAND2xp5_ASAP7_75t_R     4      A, B      tie-high, output open
NOR2        NOR2xp33_ASAP7_75t_R     4      A, B      tie-low, output open
AOI22       AOI22xp5_ASAP7_75t_R     2      4         tie-high, output open
OAI22       OAI22xp5_ASAP7_75t_R     2      4         tie-low, output open
XOR2        XOR2xp5_ASAP7_75t_R      2      A, B      tie-low, output open
tie         TIELOx1, TIEHIx1 (R)     1+1              the group's own inputs
==========  =======================  =====  ========  ==========================================

The flop is the scan flop that the scan stage gives every flop of the design,
and the clock gate is the cell that ``rmsc_clock_gate`` instantiates, so that
a flop or gate taken into use needs no new cell type. The logic cells have the
smallest drive of the kit. A spare drives a local fix within 25 um, and the
smallest cells keep the 72 groups at 178.5 um2, 1.8% of the standard-cell
area, inside the utilization band. Flavour R is that of 95% of the flops and
of most logic, leaks least of the three, and adds nothing to the SLVT share.
The cells are named ``spare_gNN_ROLE`` (``spare_g07_nand2``) and set
dont_touch.

A spare flop is already scannable, as full scan requires. Its clock comes
from an ungated leaf of ``clk`` whose buffer lies within 25 um of the group
(further only where none does), the one with the least cost: its slew, plus
20 ps for each group that already takes it, plus 0.3 ps for each um of
distance, so that neighbouring groups spread over several leaves. Its scan
enable comes from a ``scan_en`` net chosen the same way among those driven by
a buffer, inverter or hold buffer of drive x2 or more. The two flops of a group sit in the nearest chain, ahead
of the chain flop nearest to the group, so the ``clk`` chains are 710 to 721
flops long and a full shift takes about 7.2 us. The spare clock gate has the
same clock and scan enable as the flops.

The groups stand on a grid of 10 x 6 points over the rows that hold logic, at
23.8 x 23.1 um, so that a cell lies at most about 23.5 um from a point. Where
a point falls on a macro, its halo or the north strip, the group goes to the
nearest free site within half a pitch, and 15 more groups go where a logic
cell is still beyond 23 um of every group, which is in the first logic rows
beside the tile buffer, the bank columns and the patch buffers. None stands
under a halo or in the north strip. Every logic cell then lies within 25 um
(Manhattan) of a group's centre.

==========================  ===========================
figure                      release 2.1
==========================  ===========================
groups                      72 (57 on the grid)
spare cells                 1,800, 178.5 um2
hold buffers added          34
routed utilization          52.83%
==========================  ===========================

The spare inventory (``spare_inventory.csv`` of the hand-off) lists every
spare cell with its group, cell and place. ``eco/README.rst`` gives the
procedure for taking spares into use.
