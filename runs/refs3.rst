Release 2.0: the three-reference level
======================================

``rmsc_refs3`` was built from release 1.2's RTL with three references and
register clock gating (``eco/release-2.0``), through the layout stages of
``rmsc`` with its own settings (``flow/refs3_settings.tcl``) and macro script
(``flow/refs3_macros.tcl``). The runs below decided its size, its clock gating
in the layout and its floorplan. They are the rows d1 to d5 and q1 of
``runs.csv``.

First synthesis
---------------

The ungated RTL of release 1.2 at three references and the gated RTL were
synthesized with the script of ``rmsc`` (``make refs3-synth`` for the gated
one). The count of commit a0d1751, the RTL of release 1.0 at three
references, is given beside them.

==============================  =========  ==============  ==============
figure                          a0d1751    1.2, ungated    1.2, gated
==============================  =========  ==============  ==============
cells with macros               53,704     54,274          48,578
cell area (um2)                 7,691.7    7,739.1         7,223.8
flops                           10,706     10,804          10,804
register clock gates            0          0               267
flops behind a register gate    0          0               6,745 (62.4%)
cell area with scan twins       .          8,526.7         8,011.4
==============================  =========  ==============  ==============

Gating takes 10.5% of the cells and 6.7% of the cell area away. About 1,900
gated flops keep a select behind a gate that opens on a wider condition, so
they save clock power but no area. The plan's estimate of 61,000 to 75,000
placed cells holds: the routed layout has 72,396 cells besides the taps and
the macros.

Trial and first gated passes
----------------------------

The ungated RTL went through every stage first (d1), on a provisional die of
240 x 150 um, to try the macro script and the stages at 14 macros. It routed
with no overflow and 6 router markers, as ``rmsc`` does, and met timing at
sign-off (+37.2 ps setup, +5.4 ps hold), at 54.1% utilization.

The first gated pass (d2) sized each register gate by its flop count and built
the tree on the clock ports alone. 2,911 clock pins then had more than 60 ps of
slew, up to 137.8 ps, behind 97 of the 267 gates:

.. code-block:: text

   u_fill.g_cell_slot[0].g_half[1].u_cells.g_slice[1].value[28]$_DFF_P_/CLK   60.0  137.8  -77.8 (VIOLATED)

A gate's flops follow their data, not their clock, so a group of 32 flops can
spread over the core: the worst gates' flops spanned 170 um. Even compact
groups of 32 flops read 61 to 64 ps behind an ICGx5. The next pass (d3) cloned
each gate whose flops span more than 30 um, halving its flops along the longer
side until each part fits, and sized the gates up to ICGx8DC for 32 flops. No
pin then exceeded the limit, and no buffer followed a gate. The clones and the
larger gates took the utilization to 53.01%, over the band.

=========================  ======  ======  ======  ======  ======
figure                     d1      d2      d3      d4      d5
=========================  ======  ======  ======  ======  ======
register gates             0       267     435     498     496
clock pins over 60 ps      0       2,911   0       0       0
hold cells at the tree     1,374   2,070   2,089   2,177   2,001
setup, final (ps)          +31.3   +28.7   +17.5   +17.2   +20.6
hold, final (ps)           +2.7    +0.8    +4.4    +3.3    +4.1
routed cells               75,305  71,163  71,383  70,793  72,396
utilization                54.10%  52.61%  53.01%  52.00%  52.32%
=========================  ======  ======  ======  ======  ======

The setup and hold figures are the layout flow's own at the slow and fast
corners. The gated flops are clocked later than the free-running ones by the
gate's delay (the tree's registers spread over about 88 ps), which costs about
700 more hold cells than the ungated trial.

Outline
-------

The provisional outline of d2 and d3 (240.624 x 150.390 um) came from the
first synthesis and the growth of ``rmsc``. d3's cells, taps and macros took
18,297 um2, which needs 35,187 um2 of core at 52%. The outline was therefore
fixed at 546 rows of 4,416 sites, a die of 242.784 x 151.740 um at exactly
1.6:1, which routed at 52.00% in d4 (the derivation is in ``doc/spec.rst``).

Spread of the logic
-------------------

At a placement density of 0.56, d4 left the east 7% of the core and the
south-east corner empty, as releases 1.x leave about 20%. The cells take only
about 37% of the rows that the macros leave free, so a density well above
that lets the placer pack them against the data flow's centre. d5 places at
0.45, and the logic then fills the core up to the east edge
(``doc/layout_refs3.png``). Timing improved as well, because the output logic
now sits under the output pins.

Sign-off of d5
--------------

The first whole sign-off run of d5 (q1) passed 27 checks. Timing, slew, clock
and port skew, power, IR drop, DRC, LVS, equivalence, the gate-level runs,
coverage and mutants passed:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  mutants      2 of 2 items passed
   FAIL  crossings    4 of 7 items passed
   ERROR record       0 of 1 items passed
   figures: ... power_mw=70.452 period_ns=0.909 setup_slack_ns=0.026356 hold_slack_ns=0.004642

Two checks failed. The crossing entries of ``rmsc`` name the START shadow and
the held cycle count as ``u_cdc.shadow_*`` and ``u_cdc.cycle_hold*``, but in
the gated RTL they sit in banks of ``rmsc_gated_register`` as
``u_cdc.u_shadow.*`` and ``u_cdc.u_cycle_hold.*``. The shadow's entry moved
from the shared settings into ``signoff/rmsc_shadow.toml``, which the
configurations of ``rmsc`` include, and ``signoff/rmsc_refs3.toml`` names the
banks. The crossings check then passed alone. ``record`` needs the
level's row in ``runs/signoff.csv`` from a run with ``--record``.

Among the project's own checks, the floorplan check found only one of the
three patch buffers from the ``patch_data`` pins, because repair buffers put
the other two's write data deeper than the eight levels it traced, and deeper
still it reached a patch buffer from ``tile_data`` through the scan chains.
It now traces sixteen levels, without following scan inputs, and finds the
three patch buffers of the derivative and the two of every ``rmsc`` layout.
The other own checks passed: 1,536 scan bits shifted through the 16 chains
with 0 wrong, the four-state check 95 of 95, the trunk 99.1% on M6 and M7
with 0 buffers after the 519 gates, SLVT 9.78%, utilization 52.32%, the IR
map 7.1 mV (1.01%) on VDD and 6.7 mV (0.96%) on VSS at a window bank, and the
row start 1.81%.

Sign-off run q2
---------------

With the crossing entries named by their banks, the floorplan check mended
and the routed netlist proved in two steps, the whole sign-off of d5 was run
again with ``--record`` on the inputs of commit 43cb7d6 (q2), and the level's
figures went into ``runs/signoff.csv``:

.. code-block:: text

   PASS  crossings    7 of 7 items passed
   PASS  slack        36 of 36 items passed
   figures: ... synth_cells=48564 die_area_um2=36840 core_area_um2=35154 cell_area_um2=9788.7 ...
            power_mw=70.452 period_ns=0.909 setup_slack_ns=0.026356 hold_slack_ns=0.004642
   SIGNOFF PASS rmsc_refs3: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

It took 38 minutes. The own checks of ``make signoff-refs3`` passed on the
same layout: the floorplan check, the trunk with its self-test, utilization,
the scan shift, the four-state check, SLVT, the grade derates, the drop map,
the row start, the equivalence checker in two steps (the synthesized netlist
against the RTL, the routed netlist against the synthesized one, about a
minute each), the unit and crossing checks of the frame count at 32 bits and
the 67 mutants of the new lines.

=======================  ========================================================
figure                   q2
=======================  ========================================================
setup, SS / TT / FF      +26.4 / +197.1 / +257.5 ps
hold, FF / TT / SS       +4.6 / +12.7 / +20.2 ps
shift, setup and hold    +1,366 ps, +4.6 ps
clock skew, port skew    34.1 ps, 17.2 ps
clock slew               33.5 ps at TT, 0 of 10,804 clock pins over 60 ps
power at the workload    70.5 mW, 48.8 mW of it the SRAMs (estimate)
IR drop                  1.01% VDD, 0.96% VSS (estimate)
mutants                  29 of 30, and 20 of 20 in control logic
coverage                 98.9% of lines, 98.0% of branches
=======================  ========================================================

The clean-checkout release run of all four configurations, the hand-off of
``rmsc_refs3`` and its release bars were not run in it.

Released DEFs on the changed scripts
------------------------------------

The stages of ``rmsc`` now read a level's settings, macro script and clock
gate steps when a level names them. In a worktree of its own, release 1.0 was
placed and routed on the first of these changes (commit b455889), and
``make start-def`` then rebuilt it from the clock tree on, and releases 1.1
and 1.2 from their ECO plans, on commit 9fe3ebb (run v1):

.. code-block:: text

   PASS: the rebuilt DEF equals the one built from 77825f1
   PASS: the rebuilt DEF equals the one built from 5ba6bd6
   PASS: the rebuilt DEF equals the one built from fca010a

The placed DEF of 1.0 from commit b455889 had the MD5 sum
3a429875659a4a7831f5656100ad11e0 of run r4, and the routed DEFs of 1.0, 1.1
and 1.2 are byte for byte those of their release runs.

Power against the ungated design
--------------------------------

``make refs3-ungated-power`` builds release 1.2's RTL at three references,
without register gating, with the same testbench, outline, settings and
stages, and runs only the sign-off's power check on its routed layout (run
u1). Both figures are the workload run of the testbench in mode ``func`` at
TT, with the specification's SRAM figures added, and are estimates.

==================================  ===============  ==========================
figure                              ``rmsc_refs3``   ungated, same flow (u1)
==================================  ===============  ==========================
routed cells                        72,396           76,470
flops behind a register gate        6,745 (62.4%)    0
register clock gates in the layout  496              0
power in all                        70.5 mW          79.1 mW
SRAMs                               48.8 mW          48.9 mW
flops                               7.6 mW           15.4 mW
clock network                       4.9 mW           6.1 mW
combinational logic                 9.1 mW           8.6 mW
leakage                             1.9 mW           1.9 mW
energy of the workload run          4,039 nJ         4,532 nJ
==================================  ===============  ==========================

Gating saves 8.6 mW, 11% of the block's power and 29% of the power outside the
SRAMs, almost all of it in the flops' clock pins and the clock network. The
comparison is between two netlists of the same RTL, gated and ungated, each
synthesized and laid out by the same flow, and not one netlist with its gates
held open. The ungated layout routed at 53.14%, over the band of the
derivative's outline, which is immaterial to the comparison.

Release bars on the working build
---------------------------------

``signoff run signoff/rmsc_refs3.toml --release`` on the same layout and
build (run q3) gave ``SIGNOFF PASS rmsc_refs3: 29 passed`` with the release
bars in force, its figures within 2% of those recorded from q2, in 34 minutes.

Hand-off on the working build
-----------------------------

``make handoff-2.0`` gathered the hand-off of ``rmsc_refs3`` from the layout
and sign-off output of q2 (run h1): 81 files in ``build/handoff-2.0`` with
their checksums. The pin check found the 670 north pins in the
specification's order on M5, the west pins on M4 and M6 and the LEF's pins
where the layout has them. The view check timed each port group through the
SS and FF views against the routed block:

.. code-block:: text

   # func SS: ... tolerance 4 ps; largest difference at one port 2.6 ps (bayer_data[8] setup)
   # func FF: ... tolerance 4 ps; largest difference at one port 4.0 ps (bayer_data[31] setup)

The FF difference reaches the tolerance at one port of the Bayer outputs,
whose flops sit behind register gates, against 3.1 ps in ``rmsc``. The
release run r5 gave the same two figures (``runs/release.rst``).

Two later changes share code between the levels and were checked the same
way: the clock gate procedures (the clock tree stage of ``rmsc_refs3``, rerun
from placement in a worktree, wrote the same DEF, MD5 4eb63f50...) and the
search for the stream buffers in both macro scripts (the placed DEFs of
release 1.0 and of ``rmsc_refs3`` kept their sums 3a429875... and
58d08223...). The later stages of ``rmsc`` do not read either change.
