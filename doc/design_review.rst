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
     - The rate is ``6/(4 + L/256)`` of nominal. The DMA must return patches
       within 512 cycles.
     - Run ``latency``: the workload at 400, 600 and 800 cycles with the
       figure of each.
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
     - A read that directly follows a write gets one wait state and returns
       the value after the write.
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
