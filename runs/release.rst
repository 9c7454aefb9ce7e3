Release run
===========

Release 1.0 of ``rmsc`` is commit 77825f1. Run r1 built it from a clean
checkout of that commit with an empty ``build/``, in one command each:

.. code-block:: text

   make signoff     28 min 34 s, from synthesis to the project's own checks
   make handoff     1 min 38 s
   signoff run signoff/rmsc.toml --release --out build/signoff/rmsc-release

The layout came out byte for byte the same as that of run c19
(``runs/closure.rst``), and every sign-off figure but the simulation time
agreed with the figures that c19 recorded in ``runs/signoff.csv``.

Results
-------

=====  ===============  ======  ======  =======  ========  ===  ========  ======  ======
run    stage            WNS ps  TNS ps  hold ps  overflow  DRC  area um2  cells   util
=====  ===============  ======  ======  =======  ========  ===  ========  ======  ======
r1     whole sign-off   23.3    0.0     4.7      18        0    8,030.7   60,726  52.98%
=====  ===============  ======  ======  =======  ========  ===  ========  ======  ======

WNS and hold are the sign-off's worst setup at SS and worst hold at FF over
both modes. Overflow counts the gcell edges over the adjusted capacity at
global routing, none of them short of tracks. DRC is the sign-off deck's
count. The flow's own stages read:

.. code-block:: text

   floorplan: die 214.704 x 134.190 um (1.6000:1), core 210.384 x 129.870 um, 481 rows of 3896 sites
   place: setup WNS 35.8 ps, TNS 0.0 ps, hold WNS -2.4 ps, 59650 cells, 7881.7 um2
   cts: setup WNS 14.1 ps, TNS 0.0 ps, hold WNS 5.2 ps, TNS 0.0 ps, 60646 cells, 8025.5 um2
   groute: 0 gcell edges short of tracks, 18 over the adjusted capacity
   final: setup WNS 18.2 ps, TNS 0.0 ps, hold WNS 5.4 ps, TNS 0.0 ps, 60726 cells, 8030.7 um2

Sign-off lines
--------------

.. code-block:: text

   PASS  slack        36 of 36 items passed, 330 s
   PASS  ir           2 of 2 items passed, 857 s
   PASS  drc          3 of 3 items passed, 913 s
   PASS  lvs          7 of 7 items passed, 557 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS rmsc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   setup/func/SS 0.023269 ns (at least 0), g_ref[0].u_matcher.samples[24]$_DFF_P_/QN to g_ref[0].u_matcher.pairs[80]$_DFF_P_/D
   hold/func/FF 0.00472 ns (at least 0), u_patch_request.next_row[5]$_DFFE_PP_/QN to u_patch_loader.data1[14]$_DFFE_PP_/SI
   drop/VDD 1.1141 % (at most 3), 7.8 mV at _073375_ (149.634, 49.95)
   drop/VSS 1.184 % (at most 3), 8.29 mV at g_window[1].u_bank.u_bank (77.89, 79.104)

The project's own checks in ``make signoff`` passed:

.. code-block:: text

   PASS: utilization 52.98%
   PASS: trunk share 99.0%
   vt_share: PASS: SLVT is 5.35 % of 60726 cells, at most 32 %
   scan: 1536 bits checked on 16 chains, 0 wrong
   fourstate: 95 passed, 0 failed
   grade_derates: 30 passed, 0 failed
   startup_cost: a row of 120 blocks takes 30720 cycles, so a start costs 1.27%

``make handoff`` wrote 81 files and their checksums into ``build/handoff/``
(``doc/handoff.rst``), with the pin order checked against the interface
tables and the views compared with the block:

.. code-block:: text

   compare: func SS, 12 group checks, largest port difference 2.5 ps (patch_data[8] hold), 0 failed at a tolerance of 4 ps
   compare: func FF, 12 group checks, largest port difference 3.1 ps (tile_ready setup), 0 failed at a tolerance of 4 ps

Release bars
------------

Nothing was open, so the release bars ran on the same build (23 min 45 s):

.. code-block:: text

   signoff run signoff/rmsc.toml --release --out build/signoff/rmsc-release
   SIGNOFF PASS rmsc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its ``report.json`` gives the verdict PASS with ``release`` true.

Release 1.1
-----------

Release 1.1 is a functional ECO on the routed database of release 1.0
(``runs/eco1.rst``). Run r3 built it from a clean checkout of 5ba6bd6 with an
empty ``build/``, and gathered the hand-off on b7b1459, which changes only the
hand-off's copy of the sign-off figures:

.. code-block:: text

   make signoff        81 min 10 s, from synthesis of both releases to the own checks of both layouts
   make handoff        the hand-off of release 1.1 into build/handoff/
   make view-check     the timing views against the block
   make eco-ir-centre  power and IR drop fed at each pad's centre

``make signoff`` gave SIGNOFF PASS for ``rmsc`` (29 checks) and for
``rmsc_eco1`` (30 checks, the frozen check and the record among them). Every
own check passed: the rebuilt 1.0 DEF (MD5 1776b70684e85175883db74522eccb04)
against the one built from 77825f1, the own checks of release 1.0, and on the
ECO's layout the floorplan and supply layers, trunk, utilization, scan shift,
four-state reset of the patched RTL, SLVT share, grade derates, drop map and
start-up cost, the equivalence of the ECO's final netlist with the patched RTL
(proved), the unit and crossing checks with their self-tests, and the mutants
of the new lines (39 of 40 killed, one equivalent). The ECO's DEF came out
byte for byte the same as that of runs x7 and x8 (MD5
cd24f5bcabc250bbd16856c9115a1b52).

Run r2, on 31abddb before it, gave the same two SIGNOFF PASS verdicts and the
same own checks of both layouts, and then stopped in the ECO's equivalence
target. With ``SYNTH_DIR`` set for the patched synthesis, its sub-make took
that netlist for release 1.0's and laid out release 1.0 again from it, which
also rewrote the chain report that the ECO reads. The steps that followed in
that tree remade the ECO on the wrong chain report, so none of them counts.
Commit 5ba6bd6 fixes the target, and run r3 repeats the release.

=====  =============  ======  ======  =======  ===  ========  ======  ======
run    configuration  WNS ps  TNS ps  hold ps  DRC  area um2  cells   util
=====  =============  ======  ======  =======  ===  ========  ======  ======
r3     ``rmsc``       23.3    0.0     4.7      0    8,030.7   60,726  52.98%
r3     ``rmsc_eco1``  24.8    0.0     4.6      0    7,982.9   61,287  52.81%
=====  =============  ======  ======  =======  ===  ========  ======  ======

The flow's own stages of the ECO read:

.. code-block:: text

   eco: 74 registers and 377 cells added, 27 registers rewired
   eco: 115 cells that drove nothing removed
   eco_edit: setup WNS -258.6 ps, TNS -5041.0 ps, hold WNS 4.9 ps, TNS 0.0 ps, 61070 cells, 8081.0 um2
   eco: utilization 53.24%, 147.5 um2 to give back for 52.70%
   eco: 4157 cells swapped to a smaller size, 859 put back, 117.8 um2 given back
   eco_repaired: setup WNS 15.0 ps, TNS 0.0 ps, hold WNS 5.3 ps, TNS 0.0 ps, 61287 cells, 7982.9 um2
   route: 0 antenna violations, 4 routing markers
   final: setup WNS 13.8 ps, TNS 0.0 ps, hold WNS 5.1 ps, TNS 0.0 ps, 61287 cells, 7982.9 um2

The four routing markers are the abutting SRAM obstructions that release 1.0
shows as well; the sign-off's DRC counts none.

Sign-off lines of ``rmsc_eco1``:

.. code-block:: text

   PASS  frozen       6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  record       24 of 24 items passed
   SIGNOFF PASS rmsc_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   setup/func/SS 0.024762 ns (at least 0), g_ref[1].u_matcher.pairs[261]$_DFF_P_/QN to g_ref[1].u_matcher.sads[110]$_DFF_P_/D
   hold/func/FF 0.004578 ns (at least 0), u_vector_packer.ring[2][17]$_DFFE_PP_/QN to u_vector_packer.ring[2][15]$_DFFE_PP_/SI
   drop/VDD 1.2037 % (at most 3), 8.43 mV at eco1_clkbuf_clk_1 (99.468, 46.17)
   drop/VSS 1.0449 % (at most 3), 7.31 mV at g_window[1].u_bank.u_bank (77.89, 79.104)

The frozen check's figures: 676 cells added, 115 removed (all listed in
``signoff/rmsc_eco1.toml``), 4,108 resized, none moved, 10,623 nets
rerouted. The views agreed with the block within 3.1 ps (tile_ready setup at
FF) against a tolerance of 4 ps, and fed at each
pad's centre the drop read 1.54% on VDD and 1.23% on VSS.

The release bars (``--release``) were not run for release 1.1: the time of
this round went to the repeat run r3, and finding E2 stays open with the
customer.

Release 1.2
-----------

Release 1.2 is a functional ECO on the routed database of release 1.1
(``runs/eco2.rst``). Run r4 built it from a clean checkout of fca010a with an
empty ``build/``:

.. code-block:: text

   make signoff        120 min 13 s, from synthesis of the three releases to the own checks of each layout
   make handoff        1 min 31 s, the hand-off of release 1.2 into build/handoff/ (81 files)
   make view-check     the timing views against the block, built within make handoff
   signoff run signoff/rmsc_eco1.toml --release --out build/signoff/rmsc_eco1-release
   signoff run signoff/rmsc_eco2.toml --release --out build/signoff/rmsc_eco2-release

``make signoff`` gave SIGNOFF PASS for ``rmsc`` (29 checks), ``rmsc_eco1``
(30 checks) and ``rmsc_eco2`` (30 checks, the frozen check against the 1.1
layout and the record among them). The rebuilt DEFs of release 1.0 (MD5
1776b70684e85175883db74522eccb04) and release 1.1 (MD5
cd24f5bcabc250bbd16856c9115a1b52) equal those of runs r1 and r3. Every own
check passed on the three layouts: floorplan and supply layers, trunk,
utilization, scan shift through every chain, the four-state reset of each
release's RTL, SLVT share, grade derates, drop map and start-up cost, and for
each ECO the equivalence of its final netlist with its patched RTL (proved),
the unit and crossing checks with their self-tests at the count's width, and
the mutants of the new lines (1.1: 39 of 40 killed and one equivalent; 1.2:
36 of 36 killed). The DEF of release 1.2 came out byte for byte the same as
that of run x10 (MD5 687da86814d27d9079306ef2c588d6ef).

=====  =============  ======  ======  =======  ===  ========  ======  ======
run    configuration  WNS ps  TNS ps  hold ps  DRC  area um2  cells   util
=====  =============  ======  ======  =======  ===  ========  ======  ======
r4     ``rmsc``       23.3    0.0     4.7      0    8,030.7   60,726  52.98%
r4     ``rmsc_eco1``  24.8    0.0     4.6      0    7,982.9   61,287  52.81%
r4     ``rmsc_eco2``  24.8    0.0     4.6      0    8,009.5   61,516  52.91%
=====  =============  ======  ======  =======  ===  ========  ======  ======

The flow's own stages of the second ECO read:

.. code-block:: text

   eco: 24 registers and 229 cells added, 34 registers rewired
   eco: 153 cells that drove nothing removed
   eco_edit: setup WNS -222.4 ps, TNS -2711.8 ps, hold WNS 4.4 ps, TNS 0.0 ps, 61390 cells, 7998.7 um2
   eco: utilization 52.91%, -25.6 um2 to give back for 53.00%
   eco: 0 cells swapped to a smaller size, 0 put back, 0.0 um2 given back
   eco_repaired: setup WNS 13.8 ps, TNS 0.0 ps, hold WNS 5.3 ps, TNS 0.0 ps, 61516 cells, 8009.5 um2
   route: 0 antenna violations, 4 routing markers
   final: setup WNS 12.7 ps, TNS 0.0 ps, hold WNS 4.6 ps, TNS 0.0 ps, 61516 cells, 8009.5 um2

Sign-off lines of ``rmsc_eco2``:

.. code-block:: text

   PASS  frozen       6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  record       24 of 24 items passed
   PASS  goals        6 of 6 items passed
   SIGNOFF PASS rmsc_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   setup/func/SS 0.024762 ns (at least 0), g_ref[1].u_matcher.pairs[261]$_DFF_P_/QN to g_ref[1].u_matcher.sads[110]$_DFF_P_/D
   hold/func/FF 0.004611 ns (at least 0), u_vector_packer.ring[2][17]$_DFFE_PP_/QN to u_vector_packer.ring[2][15]$_DFFE_PP_/SI
   drop/VDD 1.2201 % (at most 3), 8.54 mV at eco1_clkbuf_clk_1 (99.468, 46.17)
   drop/VSS 1.0449 % (at most 3), 7.31 mV at g_window[1].u_bank.u_bank (77.89, 79.104)
   cells_added 382 (at most 450), cells_removed 153 (at most 200), cells_moved 0 (at most 0)

The frozen check's figures: 382 cells added, 153 removed (all listed in
``signoff/rmsc_eco2.toml``), none resized, none moved, 1,029 nets rerouted.
The views agreed with the block within 3.1 ps (``tile_ready`` setup at FF)
against a tolerance of 4 ps. The hand-off's port groups and clock arrivals
equal those of the same sessions on the layout of x10.

Release bars
~~~~~~~~~~~~

Nothing was open, so the release bars ran on the same build, one
configuration after the other:

.. code-block:: text

   signoff run signoff/rmsc_eco1.toml --release   23 min 21 s
   SIGNOFF PASS rmsc_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff run signoff/rmsc_eco2.toml --release   23 min 49 s
   SIGNOFF PASS rmsc_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

Each ``report.json`` gives the verdict PASS with ``release`` true. These are
the first release bars of release 1.1, which run r3 did not apply.

Release 2.0
-----------

Release 2.0 adds the three-reference level ``rmsc_refs3`` (``runs/refs3.rst``)
and leaves the three releases of ``rmsc`` as they were. Run r5 built all four
configurations from a clean checkout of ca63cdb with an empty ``build/``:

.. code-block:: text

   make signoff        208 min 31 s, from synthesis of the four configurations to the own checks of each layout
   make handoff-2.0    1 min 48 s, the hand-off of rmsc_refs3 into build/handoff-2.0/ (81 files)
   make view-check-2.0 the timing views against the block, built within make handoff-2.0
   signoff run signoff/rmsc_refs3.toml --release --out build/signoff/rmsc_refs3-release

``make signoff`` gave SIGNOFF PASS for ``rmsc`` (29 checks), ``rmsc_eco1``
(30), ``rmsc_eco2`` (30) and ``rmsc_refs3`` (29), and every own check passed
on the four layouts. The sign-off figures of the three layouts of ``rmsc``
equal those of the working build's runs, the bench's time aside, and the
routed DEFs of 1.0, 1.1 and 1.2 came out with the sums of their release runs:

.. code-block:: text

   start_def: build/pnr/final.def rebuilt here        1776b70684e85175883db74522eccb04
   start_def: build/eco1/pnr/final.def rebuilt here   cd24f5bcabc250bbd16856c9115a1b52
   start_def: build/eco2/pnr/final.def rebuilt here   687da86814d27d9079306ef2c588d6ef

The DEF of ``rmsc_refs3`` came out byte for byte the same as that of run d5
on the working build (MD5 f94ebf7b1855b889c7a414c73499e3fe, placed DEF
58d08223dcdca86e650cd3d6d0f1756a), so ``doc/layout_refs3.png``, drawn from d5,
shows the released layout. Every figure of its sign-off equals that of run q2
but the bench's time (49.5 s against 52.5 s), and the record check passed 26
of 26 items.

=====  ===============  ======  ======  =======  ===  ========  ======  ======
run    configuration    WNS ps  TNS ps  hold ps  DRC  area um2  cells   util
=====  ===============  ======  ======  =======  ===  ========  ======  ======
r5     ``rmsc``         23.3    0.0     4.7      0    8,030.7   60,726  52.98%
r5     ``rmsc_eco1``    24.8    0.0     4.6      0    7,982.9   61,287  52.81%
r5     ``rmsc_eco2``    24.8    0.0     4.6      0    8,009.5   61,516  52.91%
r5     ``rmsc_refs3``   26.4    0.0     4.6      0    9,788.7   72,396  52.32%
=====  ===============  ======  ======  =======  ===  ========  ======  ======

The flow's own stages of ``rmsc_refs3`` read:

.. code-block:: text

   floorplan: die 242.784 x 151.740 um (1.6000:1), core 238.464 x 147.420 um, 546 rows of 4416 sites
   place: setup WNS 18.8 ps, TNS 0.0 ps, hold WNS -4.5 ps, 69174 cells, 9384.0 um2
   cts: 229 register clock gates cloned for flops more than 30 um apart
   cts: 496 register clock gates sized and placed at their flops
   cts: 2001 cells added by hold repair, 122 of them in front of SRAM inputs
   cts: setup WNS 7.5 ps, TNS 0.0 ps, hold WNS 5.8 ps, TNS 0.0 ps, 72317 cells, 9783.9 um2
   groute: 0 gcell edges short of tracks, 2 over the adjusted capacity
   route: 0 antenna violations, 6 routing markers
   final: setup WNS 20.6 ps, TNS 0.0 ps, hold WNS 4.1 ps, TNS 0.0 ps, 72396 cells, 9788.7 um2

Sign-off lines of ``rmsc_refs3``:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 272 s
           note: the runs took 50 s in all; over 40 s makes gatesim and mutants slow
   PASS  equiv        6 of 6 items passed, 404 s
   PASS  slack        36 of 36 items passed, 515 s
   PASS  ir           2 of 2 items passed, 1709 s
   PASS  drc          3 of 3 items passed, 1721 s
   PASS  mutants      2 of 2 items passed, 1838 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS rmsc_refs3: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   setup/func/SS 0.026356 ns (at least 0), wpl_ready to u_white_packer.wpl_valid$_DFF_P_/D
   hold/func/FF 0.004642 ns (at least 0), g_ref[2].u_matcher.samples[47]$_DFF_P_/QN to g_ref[2].u_matcher.samples[61]$_DFF_P_/SI
   setup/shift/SS 1.3662 ns (at least 0), rst_n to u_bayer_packer.pix_full$_DFF_P_/D
   drop/VDD 1.0074 % (at most 3), 7.05 mV at g_window[1].u_bank.u_bank (49.27, 96.624)
   drop/VSS 0.96386 % (at most 3), 6.75 mV at g_window[1].u_bank.u_bank (49.27, 96.624)
   mutants: all 29 of 30 caught (2 others proved equivalent); control 20 of 20 caught

The own checks of ``make signoff-refs3`` passed:

.. code-block:: text

   PASS: utilization 52.32% of the core, target 52% within one point
   PASS: 14 macros, 14 expected for NUM_REFS = 3
   PASS: window banks stand in 3 columns of [3, 3, 3]
   PASS: 670 north pins in the order of flow/north_pins.txt
   PASS: 10804 of 10804 scan flops on the 16 chains, each once
   trunk: 519 clock gates, 0 buffers after a gate
   PASS: trunk share 99.1%
   scan: 1536 bits checked on 16 chains, 0 wrong
   fourstate: 95 passed, 0 failed
   vt_share: PASS: SLVT is 9.78 % of 72396 cells, at most 32 %
   grade_derates: 30 passed, 0 failed
   drop_map: VDD worst 7.1 mV (1.01%) at g_window[1].u_bank.u_bank (49.27, 96.62) um, 32.5 um from the bump at (25, 75)
   startup_cost: a row of 120 blocks takes 30720 cycles, so a start costs 1.81%
   selftest: the trunk check failed the buffer after a clock gate, as it must
   47 of 67 mutants killed, 20 equivalent, in 1743 s
   crossing: 680 runs, 0 failed

The equivalence checker proved the synthesized netlist equal to the patched
RTL and the routed netlist equal to the synthesized one, with the cloned
gates allowed (``make refs3-equivalence``), and the unit check of the frame
count passed 22 frames at 32 bits.

``make handoff-2.0`` checked the pin order against the interface tables and
compared the views with the block:

.. code-block:: text

   pins: 0 failed
   compare: func SS, 12 group checks, largest port difference 2.6 ps (bayer_data[8] setup), 0 failed at a tolerance of 4 ps
   compare: func FF, 12 group checks, largest port difference 4.0 ps (bayer_data[31] setup), 0 failed at a tolerance of 4 ps

The FF difference lies at the tolerance, as on the working build (run h1).

Release bars
~~~~~~~~~~~~

The release bars of ``rmsc_refs3`` ran on the same build:

.. code-block:: text

   signoff run signoff/rmsc_refs3.toml --release   29 min 4 s
   SIGNOFF PASS rmsc_refs3: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its ``report.json`` gives the verdict PASS with ``release`` true. Those of the
three releases of ``rmsc`` passed in runs r1 and r4 on the same layouts.

The early sign-off on the synthesized netlist of ``rmsc_refs3`` was run again
on the working build with the same sign-off command (1.6d) while r5 ran
(``make refs3-early``). It still requires the
four scan-port exceptions to match a path before the chains are stitched, so
the row in ``signoff/pending`` stays.

Release 2.1
-----------

Release 2.1 adds the spare groups to the routed layout of 2.0
(``runs/spares.rst``). Its release run builds the two chains side by side:
the ``rmsc`` chain (1.0, then the ECOs of 1.1 and 1.2, then the check of
their DEFs) and the ``rmsc_refs3`` chain (2.0, the check of its DEF, then the
spare stage of 2.1 and the check of its DEF), each layout stage with its
pinned thread count. Each sign-off run starts as soon as its layout is built
and takes a slot that holds one sign-off run at a time, since one run of
``rmsc_refs3`` peaked at 26.7 GB of the machine's 47 GB
(``scripts/release_run.sh``). A sampler outside the runs records each
run's peak memory.

First run, r6
~~~~~~~~~~~~~

Run r6 started from a clean checkout of 7bb47ea with an empty ``build/``. The
layouts of the five configurations were built in 24 minutes, and the DEFs of
1.0, 1.1, 1.2 and 2.0 came out with their release sums. The sign-off runs of
``rmsc`` (28 min) and ``rmsc_refs3`` (36 min) passed. That of
``rmsc_refs3_spares`` passed every check but one, and every own check of the
spare layout passed:

.. code-block:: text

   PASS  goals        6 of 6 items passed, 0 s
           error run: runs/signoff.csv has no row for rmsc_refs3_spares: run once with --record, and commit it
   SIGNOFF FAIL rmsc_refs3_spares (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

The configuration had never been run with ``--record``, so the record check
had no figures to compare with. Run r6 was stopped during the sign-off of
``rmsc_eco1``, after 124 minutes, since it could no longer give a release.
Run s1 then signed off the layout of r6 with ``--record`` (SIGNOFF PASS, 29
checks, 31 min with nothing else running), and its 24 figures were committed
as the row of ``rmsc_refs3_spares`` in ``runs/signoff.csv`` (1da0719).

The routed DEF of 2.1 in r6 has the MD5 f4c92ecfe7c7720bfb6b8461fbaa8d80,
which ``runs/rebuild_2.1.txt`` holds; from commit ea8fd34 on, the release
run checks it (part ``spares-def``) with a self-test on a copy with one cell
moved. From commit ecfaf96 on, the sign-off of ``rmsc_refs3_spares`` in the
release run runs with the release bars, and the run fails unless its report
gives ``release`` true, so the release bars of 2.1 are judged on the release
run's own build without a sixth sign-off run after it.

Release run r7
~~~~~~~~~~~~~~

Run r7 built all five configurations from a clean checkout of 1da0719 with an
empty ``build/``, and the same build then gave the hand-off of 2.1:

.. code-block:: text

   make signoff          169 min 52 s, the two chains side by side, five sign-off runs one at a time
   make handoff-2.1      2 min 27 s, the hand-off of rmsc_refs3_spares into build/handoff-2.1/ (82 files)
   make view-check-2.1   the timing views against the block, built within make handoff-2.1

.. code-block:: text

   part             result    minutes
   prerequisites    pass            0
   rmsc-layout      pass            5
   signoff-rmsc     pass           30
   eco1-layout      pass            8
   signoff-eco1     pass          130
   eco2-layout      pass           12
   signoff-eco2     pass          145
   start-def        pass            0
   refs3-layout     pass            6
   signoff-refs3    pass          100
   refs3-def        pass            0
   spares-layout    pass            5
   signoff-spares   pass           98
   spares-def       pass            0

   SIGNOFF PASS rmsc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rmsc_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rmsc_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rmsc_refs3: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rmsc_refs3_spares: 30 passed; not applicable: antenna, rebuilt, levels, faults
   release: signoff/rmsc_refs3_spares.toml ran with the release bars: build/signoff/rmsc_refs3_spares/report.json gives release true

A part's minutes run from its start to the end of its own checks, and those
of a sign-off part include the wait for the slot. Every own check passed on
the five layouts. The routed DEFs kept their sums:

.. code-block:: text

   start_def: build/pnr/final.def rebuilt here   1776b70684e85175883db74522eccb04
   start_def: build/eco1/pnr/final.def rebuilt here   cd24f5bcabc250bbd16856c9115a1b52
   start_def: build/eco2/pnr/final.def rebuilt here   687da86814d27d9079306ef2c588d6ef
   start_def: build/refs3/pnr/final.def rebuilt here   f94ebf7b1855b889c7a414c73499e3fe
   start_def: build/spares/pnr/final.def rebuilt here   f4c92ecfe7c7720bfb6b8461fbaa8d80

Each self-test of the checksum failed its copy with one cell moved, as it
must. The sign-off figures of ``rmsc_refs3_spares`` equal those of r6 and s1
but the bench's time (44.8 s against 51.0 s), and the record check passed 26
of 26 items.

The sampler's table of the sign-off runs follows. The runs of
``rmsc-function``, the ``-ci`` runs and the three early runs between 14:38
and 14:52 are those of CI run ci12, which ran in another checkout beside r7
and which the sampler, watching every sign-off process of the machine, saw
too. The five sign-off runs of the release ran one at a time:

.. code-block:: text

   config                             out                                      start                end                  minutes  peak GB
   signoff/rmsc.toml                  build/signoff/rmsc                       2026-12-21 14:30:25  2026-12-21 14:59:14     28.8     19.4
   signoff/rmsc_refs3.toml            build/signoff/rmsc_refs3                 2026-12-21 14:59:19  2026-12-21 15:29:18     30.0     24.2
   signoff/rmsc_refs3_spares.toml     build/signoff/rmsc_refs3_spares          2026-12-21 15:29:23  2026-12-21 16:08:16     38.9     22.1
   signoff/rmsc_eco1.toml             build/signoff/rmsc_eco1                  2026-12-21 16:08:21  2026-12-21 16:30:35     22.2     22.0
   signoff/rmsc_eco2.toml             build/signoff/rmsc_eco2                  2026-12-21 16:30:45  2026-12-21 16:58:55     28.2     21.5
   all runs together: peak 24.2 GB with 4 at once
   machine: at most 26.6 GB of 47.2 GB in use while runs were seen

The peak of a run is the sum of the resident memory of its processes, which
counts shared pages more than once; the machine's own figure stayed at 26.6
GB. By these peaks any two of the five runs would need 40.9 to 46.3 GB
together, within 48 GB but leaving at most about 6 GB of the machine's 47.2
GB for the layouts and the rest, so the runs stay one at a time. The five
sign-off runs took 148 minutes of the 170, one after the other from the end
of the first layout.

``make handoff-2.1`` checked the pin order and compared the views with the
block:

.. code-block:: text

   pins: 0 failed
   compare: func SS, 12 group checks, largest port difference 2.6 ps (bayer_data[8] setup), 0 failed at a tolerance of 4 ps
   compare: func FF, 12 group checks, largest port difference 4.0 ps (bayer_data[23] setup), 0 failed at a tolerance of 4 ps
   handoff: 82 files in build/handoff-2.1, listed with their checksums in MANIFEST

The FF difference lies at the tolerance, as in 2.0. The early sign-off on the
synthesized netlist of ``rmsc_refs3`` ran again in CI runs ci11 and ci12 with
the same sign-off command (1.6d); it still requires the four scan-port
exceptions to match a path before the chains are stitched, so the row in
``signoff/pending`` stays.
