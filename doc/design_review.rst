Mudstone-RMSC design review
===========================

The plan was reviewed before design work by reviews that had only the
requirements and the plan, each working concrete cases through it. A second
review of the plan later added the cases R1 to R3. This table keeps each
finding, its severity, the fix taken into the specification and the test or
run that covers it. Test names are the testbench runs of ``tests/bench.rst``
and the flow's checks.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 27 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - O1
     - In block row 0 the window holds plane rows -12 to 19, so a full
       search needs a centre of 5 or less while staying in the plane needs 7
       or more. Row ``R-1`` fails the same way.
     - moderate
     - Clamp to the window, move inward at the frame edges as far as the
       window allows, and mask candidates whose block leaves the plane.
     - Run ``edges`` (case ``edges_shift``: reference shifted by 3 rows,
       distinct data outside the plane, both junk patterns); the matcher's
       assertion that no unmasked candidate reads outside the plane.
   * - O2
     - At block 0 the search reads groups -2 to 2, and truncating division
       put groups -2 and 1 in the same bank half.
     - minor
     - Groups are counted from 0 at the first group of each block row.
     - The matcher's assertion that the three banks of a cycle differ, in
       every run; blocks 0, 1 and 2 of every row in every case.
   * - O3
     - The vector row buffer has no write mask, so per-reference writes
       would clear each other's fields.
     - minor
     - ``rmsc_vector_store`` writes all references' fields as one word.
     - Case ``vectors``: two references with different vectors in row ``r``,
       whose centres in row ``r+1`` decide the vectors compared.
   * - L1
     - ``rst_n`` at beat 17 of a tile shifted every later tile, and a patch
       requested before the reset answered the first new request.
     - serious
     - After either reset every ready and valid stays low until START;
       software flushes the DMA, writes START and restarts the DMA.
     - Run ``resets``: ``rst_n`` at tile beat 17 and with a patch
       outstanding, then a full frame against the model.
   * - L2
     - Ready cleared one edge after the datapath, so a beat offered on the
       reset edge was counted by the DMA and lost.
     - serious
     - Handshake flops reset from the synchronizer output, the datapath one
       flop later.
     - Run ``resets``: ``rst_n`` with every valid held high, beats counted at
       the ports.
   * - L3
     - A two-flop synchronizer on ``hresetn`` dropped a write in the first
       cycle after reset.
     - serious
     - ``hresetn`` is synchronous and timed as an input. The bus interface
       flops reset from the port, the registers from one retiming flop.
     - Run ``ahb``: write in the first cycle after ``hresetn``, read back.
   * - L4
     - ``rst_n`` reset the core's configuration copy while the registers kept
       their values.
     - serious
     - The core copies the configuration at START and holds it for the
       frame. Each reset reaches the other domain through its own
       synchronizer.
     - Run ``config``: each reset alone with non-default settings, then a
       frame against the model.
   * - L5
     - The patch latency bound and its cost were not derived.
     - moderate
     - The four patch slots set the rate: one block per 256 cycles while the
       last patch beat comes within 494 cycles of the block's first request,
       and ``(L + 530) / 4`` cycles a block beyond it. The DMA must meet the
       494-cycle bound.
     - Run ``latency``: the workload at the first-beat bound and at three
       latencies beyond it, judged on the mean block time.
   * - L6
     - Nothing said what happens with fewer valid references.
     - minor
     - REFS_VALID per camera. An invalid reference gets no data, search or
       patch, and a zero vector with confidence 0.
     - Run ``refs``: a frame with one valid reference, then one with none,
       and case ``refs_mixed``.
   * - L7
     - START written while the core was in reset, or in the first two
       ``hclk`` cycles after, was dropped.
     - serious
     - START sets START_PENDING, the request rises once the core's reset has
       ended in both domains, and STATUS has CORE_RESET.
     - Run ``resets``: START while ``rst_n`` is low and in each of the first
       four ``hclk`` cycles after release, release phase swept.
   * - L8
     - The core copied the live registers, so a write right after START tore
       the frame's configuration.
     - serious
     - START loads a shadow set, frozen until the acknowledge returns.
     - Run ``config``: START followed by a REFS_VALID or CONF_THRESHOLD
       write, and by ``hresetn`` 0 to 4 cycles later.
   * - L9
     - A slave with registered inputs cannot answer IDLE with zero wait nor
       return read data in the first data phase.
     - serious
     - The address phase decodes within the cycle into the response flops.
     - Run ``ahb``: protocol checker, read after write, IDLE with HSEL high,
       read in the first cycle after ``hresetn``.
   * - L10
     - The Bayer output depended on out-of-frame tile and patch samples.
     - moderate
     - The tile loader replaces out-of-frame samples by the in-frame sample
       of the same colour phase. Out-of-frame patch cells are not used.
     - Run ``edges`` with two junk patterns, identical output.
   * - L11
     - "No left neighbour" was ambiguous at stripe 1's west column.
     - minor
     - The first block of a stripe row has no left neighbour.
     - Case ``stripe1``: left and above vectors differ there.
   * - B1
     - One bump per rail over the block drops 13 to 51 mV, against 21 mV.
     - serious
     - The integration notes state the SoC bump array as an assumption, and
       sign-off gets those points as sources. M9 straps at most 12 um apart.
     - Sign-off IR check with those sources (first full pass).
   * - B2
     - The grade left out the SRAMs' typical-only derate, and their hold
       padding was not budgeted.
     - serious
     - 10% early and late on the macros plus aging at SS. About 2,000 hold
       cells (HB1 to HB3) are budgeted.
     - Sign-off's sdc item; the hold repair's cell count at FF (first full
       pass).
   * - B3
     - NUM_REFS = 3 gives 14 macros, which the floorplan did not fit.
     - moderate
     - Keep 2 unless the count at 3 lies nearer 50,000 cells.
     - The floorplan check script checks macro count and placement.
   * - B4
     - Utilization measured before repair hid about 1.2 points.
     - minor
     - The binding figure is the routed design's.
     - The utilization script on the routed design (first full pass).
   * - R1
     - In a saturated flat area every candidate has SAD 0, the first one
       reached wins at (-7,-7), and the centres walk to the window corner, so
       a static edge after the flat area cannot find (0,0).
     - moderate
     - On equal SAD the candidate with the least ``|vx| + |vy|`` wins, then
       the first reached.
     - Case ``flat_then_texture``: the static textured block gets (0,0).
   * - R2
     - A read in the data phase of a write to the same register loaded the
       old value into the read data flops.
     - serious
     - A read whose address phase is the data phase of an OKAY write to this
       slave gets one wait state and returns the value after the write.
     - Run ``ahb``: back-to-back write and read of CONF_THRESHOLD, and an
       INT_STATUS clear followed by a read.
   * - R3
     - A START queued during a frame survived a ``rst_n`` pulse and
       restarted the core before the DMA was flushed.
     - serious
     - START_PENDING and the request clear when the ``hclk`` copy of
       ``rst_n`` asserts. Only a START written after that is kept.
     - Run ``resets``: ``rst_n`` with a START queued, and with its
       acknowledge in flight.

Release 1.1
-----------

Release 1.1 adds FRAME_CYCLES at 0x028 and REVISION in ID bits 7..4. Before the
patch was made, the change was reviewed by a review that had no part in it and
was given only the requirements, the specification and the change. It worked
the resets alone and mid-frame, a START pending at a frame's end, the crossing
into ``hclk`` and saturation, cycle by cycle, in the project testbench and in
a testbench of ``rmsc_regs`` and ``rmsc_cdc`` whose synchronizers may pass a
changed input one cycle late, as a metastable first stage can. Its findings
E1 to E8 follow. The checks named here are in ``tests/bench.rst``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 27 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - With a START pending at a frame's end, ``ack`` and ``done_toggle``
       leave ``clk`` on one edge. If the acknowledge reaches ``hclk`` first,
       the old frame's done event clears BUSY while the new frame runs, and
       that frame's FRAME_DONE, FRAME_COUNT and FRAME_CYCLES are lost. A START
       written after ``hresetn`` that is pending at the end of a frame started
       before it gives the same loss. Present in release 1.0.
     - serious
     - ``hclk`` remembers an acceptance seen before the done event of the
       frame ahead of it and keeps BUSY over that event. ``clk`` sends no
       done toggle for a frame accepted before ``hresetn``.
     - Crossing check, cases ``pending`` and ``hreset_mid`` with the late
       synchronizer, 40 seeds each; without the fix 10 to 15 of 40 seeds
       fail. The pending START step of runs ``workload``, ``stalls`` and
       ``latency``.
   * - E2
     - A 3840x2160 frame of both cameras takes about 16.76 million cycles
       without stalls, 0.09% under the 24-bit saturation at 16,777,215,
       while the frame time at 60 fps is 18.33 million cycles. Any product
       frame with more than about 0.1% stalls reads 0xFFFFFF, so software
       cannot tell a frame within its budget from one that overran it.
     - serious
     - Release 1.1 implements the 24 bits as requested. Closed in release
       1.2, which widens FRAME_CYCLES to 32 bits, saturating at 4,294,967,295
       cycles (3.9 s).
     - Unit check at 32 bits: a frame of 2^24 + 6 cycles reads exactly (the
       same check fails on the 1.1 copy), and preloaded frames of 0xFFFFFFFE,
       0xFFFFFFFF and more cycles saturate. Release 1.1 keeps its unit
       check at 24 bits.
   * - E3
     - The outcome of ``rst_n`` near a frame's end had no stated window.
     - minor
     - The specification states the window (two ``clk`` cycles before the
       last transfer to four ``hclk`` cycles after it), inside which either
       FRAME_DONE with the new count or FRAME_ABORTED with the old one is
       reported.
     - Crossing check, case ``rst_end``: ``rst_n`` from four cycles before
       the frame's end to ten after it, both synchronizer models. Either
       outcome must come with its own count and FRAME_COUNT.
   * - E4
     - The port relation of FRAME_CYCLES did not say after what the first
       ``tile_ready`` is counted, and counted cycles where transfers are
       edges.
     - minor
     - The specification counts ``clk`` edges from the first with
       ``tile_ready`` at 1 after the previous frame's last transfer.
     - Every run: the DMA model counts each frame at the ports and compares
       FRAME_CYCLES after each frame reported done.
   * - E5
     - FRAME_CYCLES loads on every reported frame, also while FRAME_DONE is
       still set, so "the edge that sets FRAME_DONE" was not defined.
     - minor
     - The specification ties the update to the edge on which FRAME_COUNT
       counts the frame.
     - Crossing check, case ``pending``: two frames without a clear of
       FRAME_DONE, FRAME_COUNT 2 and the second frame's count.
   * - E6
     - The release 1.0 testbench fails three ID checks on the new RTL and
       lists 0x028 as an unmapped address.
     - minor
     - The testbench patch of release 1.1 updates the ID value and the
       address map.
     - Run ``ahb``.
   * - E7
     - The change adds 74 flops, one of them a second crossing of held data
       (``cycle_hold`` into ``hclk``), and leaves the scan and flop figures
       of the specification out of date.
     - minor
     - The specification gives the new figures. The ECO's sign-off
       configuration lists ``u_cdc.cycle_hold`` as qualified data, and the
       constraints of release 1.0 already bound every path between the
       clocks.
     - The sign-off's crossings and timing checks of ``rmsc_eco1``.
   * - E8
     - The change also widens the first column of the west edge port table,
       which was malformed in release 1.0. The content is unchanged.
     - note
     - Kept, as a correction of the document alone.
     - The document build reads the table without a warning.

Release 1.2
-----------

Release 1.2 widens FRAME_CYCLES to 32 bits and sets REVISION to 2, which
closes E2. Before the patch was made, the change was reviewed by a review that
had no part in it. It read the 1.1 RTL, its checks, the specification and E1
to E8, and ran the 1.1 counter widened to 32 bits in a unit testbench that
preloads the count, beside faulty variants of it. It found no fault in the
planned change. Its findings F1 to F8 follow. The checks named here are in
``tests/bench.rst``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 27 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - A counter split for timing, with the carry into bit 24 registered a
       cycle late, reads 0 for a frame of exactly 2^24 cycles. A frame of
       2^24 + 6 cycles still reads right, so that frame alone misses it.
     - risk
     - The whole 32-bit increment stays in one cycle.
     - Unit check: frames of 2^24 - 1, 2^24, 2^24 + 1 and 2^24 + 6 cycles.
   * - F2
     - No bench can run a frame to 2^32 cycles, so the new saturation is
       untested, and the unit bench kept its counts in 32-bit signed
       integers with the 24-bit limit built in.
     - risk
     - The unit bench preloads ``cycle_count`` and counts in 64 bits.
     - Unit check: preloaded frames of 2^32 - 2, 2^32 - 1, 2^32 and
       2^32 + 14 cycles, a count that must stay at 0xFFFFFFFF while busy,
       and a saturated frame with a START pending at its end.
   * - F3
     - A 24-bit declaration left on the path (five in the RTL) builds with a
       width warning only, and bits 31..24 then read 0. No frame of the
       top-level testbench reaches 2^24 cycles.
     - risk
     - Every declaration is widened, and the RTL builds without width
       warnings.
     - Top-level testbench: a frame with a preloaded count reads a value
       with every byte non-zero through the bus. Crossing check at 32 bits.
       Equivalence of the final netlist with the patched RTL.
   * - F4
     - Software written for release 1.1 that masks FRAME_CYCLES to 24 bits
       reads a long frame modulo 2^24, and one that takes 0xFFFFFF as an
       overrun misses it. One that enables the feature on ``REVISION == 1``
       turns it off.
     - risk
     - ``doc/interface.rst`` and the integration notes tell software to test
       ``REVISION >= 1`` and compare the whole word, and name the masking
       case.
     - Run ``ahb``: ID reads 0x524D0022.
   * - F5
     - The register table, the FRAME_CYCLES section, the saturation row of
       "Where requests meet", the REVISION sentence and the flop and scan
       figures describe release 1.1.
     - note
     - The documents give the 32-bit field, REVISION 2 and the new flop
       and chain figures. Every other row is unchanged.
     - The document build.
   * - F6
     - The 1.1 timing reports show no ``u_cdc.cycle_count`` endpoint, and the
       wider increment is placed into a frozen layout.
     - risk
     - The slack of the count's endpoints is reported for the ECO's
       layout (``runs/eco2.rst``).
     - Sign-off timing of ``rmsc_eco2``.
   * - F7
     - Thirteen mutants of release 1.1, the unit self-test and a crossing
       case search for or expect 24-bit text, and the ID value 0x524D0012
       stands in both benches.
     - note
     - The 1.1 checks take the count's width as a setting, and release 1.2
       has its own mutants.
     - ``tests/eco2/mutants.txt``.
   * - F8
     - The testbench's poll across the edge where FRAME_DONE sets sees old
       and new values that differ only in their low bytes.
     - note
     - None in the RTL: the register loads whole.
     - Top-level testbench: the poll follows a frame with a preloaded count.

Release 2.0
-----------

Release 2.0 adds ``rmsc_refs3``, the same RTL with three references and with
register clock gating, on an outline of its own. The plan of the derivative
was reviewed by a review that had only the requirements and the plan, which
found D1 to D3, and the plan was fixed for each. Before the patch was written,
the derivative was reviewed again by a review that had no part in it and read
the requirements, the specification and the plan. It worked a steady stream
with three references, REFS_VALID mixes, each reset alone with gated
registers, scan through the gates, gate enable and hold timing, the beats of
every stream, the memory words, the outline, the pins, the IR drop and the
hold cells, and found R3-1 to R3-3. Test names are the testbench runs of
``tests/bench.rst`` and the checks of the flow.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 27 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - About 900 register gates, one of them in front of the 128 Bayer port
       flops (about 85 fF), need buffers after the gate to meet 60 ps. The
       requirements measure the trunk from the root to the last buffer
       level, which then lies after the gate, so 2 to 6 mm of low-layer
       clock wire join a trunk of about 3 mm, while a measurement that stops
       at the gates still passes.
     - moderate
     - The trunk is measured through the gates to the last buffer level.
       No gate drives more than 32 flops, each gate is sized for its flops
       and placed at their centre, and the tree is built on the clock ports
       alone, so no buffer follows a gate.
     - The trunk check on the routed ``rmsc_refs3`` reports the buffers
       after a gate (0), and its self-test, which puts one buffer after a
       register gate, fails.
   * - D2
     - A reset in every gate's enable reloads the START shadow set, which
       has no reset, from the configuration registers on each ``hclk`` edge
       of ``hresetn``. A core that reaches its frame end in the 1.8 to 2.7
       ns before the synchronized ``hresetn`` clears its end of the
       handshake copies a changing bus and runs a frame that was never
       started.
     - moderate
     - Only gates in front of registers that a reset clears take that reset
       into their enable. The shadow set keeps its load enable alone.
     - Top-level testbench of ``rmsc_refs3``: START pending during a frame,
       ``hresetn`` swept across the frame end in ``hclk`` phase steps, the
       next frame checked against the model.
   * - D3
     - One floorplan script for 10 and 14 macros edits the file that
       rebuilds release 1.0, and a moved DEF lets the ECOs of 1.1 and 1.2
       run on a database that was never signed off.
     - minor
     - The derivative has its own settings and macro placement script. The
       stages of ``rmsc`` read them only when a level names them, and the
       macro procedures are shared.
     - ``make signoff`` compares the final DEFs of 1.0, 1.1 and 1.2 with
       their release checksums, and CI compares the placed DEF of 1.0 with
       that of run r4.
   * - R3-1
     - Three patches of 40 beats take 120 beats, so at the same bound on a
       block's last patch beat the DMA has 40 cycles less for its first
       beat. The row start (3 x 80 ``refw`` beats) and the latency at which
       the 10% allowance is used up also change.
     - moderate
     - No change to the hardware. The specification gives the first-beat
       latency for gap-free beats at both reference counts (408 and 362
       cycles), the row start (198 and 358 cycles of a 120-block row) and
       the break-even latency, and the integration notes refer to them.
     - Run ``latency`` of ``rmsc_refs3``: the workload at a first-beat
       latency of 362 cycles measures 256.00 cycles a block on average, and
       the points beyond it lie within 1% of ``(L + 530) / 4``.
   * - R3-2
     - The plan's data-flow section still gives a die of about 221 x 138 um
       at three references, whose core would be filled to 60 to 64% and
       would leave 39 um of rows under the tall macros.
     - minor
     - The specification derives the outline from the first synthesis and
       the growth of ``rmsc`` and gives only that figure.
     - The floorplan check of ``rmsc_refs3`` (utilization, ratio, long edge
       north) and the sign-off's utilization and outline figures.
   * - R3-3
     - "Every limit of ``rmsc``" includes its locked outline, on whose core
       the derivative would reach 64 to 67% utilization.
     - minor
     - The limits of ``rmsc_refs3`` are those of ``rmsc`` except the cell
       ceiling and the outline, which joins them at the derivative's RTL
       freeze.
     - ``signoff lock`` and the lock check of ``rmsc_refs3``.

Release 2.1
-----------

Release 2.1 adds spare cells to the routed ``rmsc_refs3`` of release 2.0, so
that a later fault can be mended in the metal layers alone. Before the stage
was written, the plan of the spare cells and of the metal-only change was
reviewed in one round by a review that had only the requirements, the plan and
the sign-off command's help. It recomputed the group area (25 cells, 2.48
um2), the group count and utilization, the grid distance, the outline and the
keys of the frozen table, and found S1 to S5 below. The plan was fixed for
each.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 27 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Only the DEFs of 1.0 to 1.2 were held by checksum. A change to a
       setting, a script or a shared procedure that acts only on the
       derivative would rebuild 2.0 and 2.1 differently, and the frozen
       check of a metal-only change would then compare with the rebuilt
       DEF and pass, so the metal masks would be drawn for a base that was
       never made.
     - serious
     - ``make signoff`` checks the routed DEF of 2.0 by its checksum
       (``runs/rebuild_2.0.txt``), and that of 2.1 once it is released. A
       metal-only change starts from the checked DEF of 2.1.
     - ``make refs3-def-check`` in the release run, and its self-test,
       which fails on a copy of the DEF with one cell moved by one site.
   * - S2
     - Spare flops with their clocks tied and off the chains break full
       scan as soon as one is taken into use, and neither the shift
       simulation nor the sign-off would notice.
     - serious
     - Every spare flop is clocked from an ungated leaf of ``clk``, has its
       scan enable on ``scan_en`` and sits in the nearest chain with its data
       input tied low. The spare clock gate has its test enable on
       ``scan_en``. A later change rewires only data and output pins.
     - The scan shift simulation of the 2.1 netlist through all 16 chains
       (710 to 721 flops in ``clk``), and the chain check, which finds
       10,948 of 10,948 flops on a chain once, the 144 spare flops among
       them.
   * - S3
     - The release run could not end near 150 minutes once 2.1 and 2.2 add
       a sign-off run each, since four configurations took 208 minutes one
       after the other.
     - minor
     - The builds of the ``rmsc`` chain and the ``rmsc_refs3`` chain run side
       by side, each sign-off run starts as soon as its layout is built, and
       one runs at a time, because one run of ``rmsc_refs3`` peaked at 26.7
       GB. The plan's figure is about 200 minutes.
     - The release run r7 of 2.1 took 170 minutes for five configurations,
       against 208 for four in r5, with peaks of 19.4 to 24.2 GB a sign-off
       run (``runs/release.rst``).
   * - S4
     - A plain grid of about 24 um loses the points that fall on the tall
       macros, and a tile loader cell just east of the tile buffer's halo
       lies about 29 um from the nearest group.
     - minor
     - Extra groups go where the grid leaves a logic cell beyond reach,
       which is in the first logic rows beside the tall macros.
     - The distance check (largest 23.52 um on 2.1), and its self-test, which
       removes the group whose loss hurts most and fails at 39.9 um.
   * - S5
     - The plan put the outline into the locked limits at release 2.1,
       where the requirements fix it at the derivative's RTL freeze, before
       2.0.
     - minor
     - The outline joins the locked limits of ``rmsc_refs3`` now, with the
       band that the configuration of 2.0 held, and 2.0 is signed off again
       against the lock.
     - SIGNOFF PASS of ``rmsc_refs3`` and ``rmsc_refs3_spares`` with the
       lock check and the die area goal from the locked file (36,840 um2), in
       the release run r7.
